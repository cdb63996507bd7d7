========================
Sacele-MGT specification
========================

Sacele-MGT is the multicast group table of our 192-link fabric element. It
turns a 10-bit group ID into a 192-bit link mask, four lookups per core cycle,
on ASAP7 at 1.0625 GHz. Four ingress link groups of 48 links each feed it, one
header per core cycle each, so it runs 4.25 G lookups/s. That covers
300-byte cells at 53.125 Gb/s on every link.

The block (mgt_top) contains four identical lookup pipes (mgt_lookup,
instances u_lookup0 to u_lookup3). The pipe is hardened once and placed four
times, and each keeps its own copy of the tables for 1,024 groups. The top
holds the master copy of the tables, a table controller that writes every
change to the master and all four copies, a scrubber that repairs copy words
whose parity fails, the AXI4-Lite registers, and the link-state masking of
the four output masks. What is seen at the pins and registers is specified
in *Sacele-MGT interface*, and the notes for chip integration are in
*Sacele-MGT integration notes*.

Data flow
=========

A header (valid, group, tag) enters at the south edge under its pipe. The
pipe reads the group's 16-bit pointer entry, which gives the format of the
group's entry and where its data sits. A run-list or bitmap group has a
record of up to seven 32-bit half-words in a four-bank record store, which
returns up to four 64-bit words in one cycle. The words are rotated into
order, and run decoders or the bitmap expander build the mask from them. A
group too dense to compress has its full mask in a dense store instead. The
pipe's mask goes north into the top, which ANDs it with the link status and
drives it out at the north edge above the pipe.

The driver writes the tables through AXI4-Lite commands. The table
controller writes each word to the master macros in the top and, on four
table-write buses, to the same word of all four copies in the same cycle.
When a lookup finds a parity error, its pipe sends an error report to the
scrubber, which copies the word again from the master.

Tables
======

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - Table
     - Organization
     - Protection
   * - Pointer
     - 1,024 entries of 16 bits, four to a 64-bit word, 256 words in two
       128x64 macros (ptr0 holds words 0 to 127, ptr1 words 128 to 255)
     - Even parity bit in each entry
   * - Record
     - 512 words of 64 bits, addressed as 1,024 half-words of 32 bits. Word
       w sits in bank w mod 4 at row w/4
     - Bit 31 of each half-word is even parity over bits 30:0
   * - Dense
     - 64 rows of 192 bits. Word k of a row (links 64k to 64k+63) is in
       dense macro k
     - One parity bit per word, in a 64 x 3 flop array beside the macros

A pointer entry holds a parity bit, a 2-bit format (empty, run list, bitmap,
dense), a 3-bit record length in half-words minus one, and a 10-bit first
half-word or, for a dense group, a 6-bit row. A record's payload is the 31
data bits of each of its half-words taken in order. A run list is a 4-bit run
count followed by 16-bit runs (first link, last link), so a one-run record
fits in one half-word and 12 runs take seven. A two-level bitmap is a 24-bit
summary, one bit for each non-zero byte of the mask, followed by the non-zero
bytes in order. All 24 bytes take 216 bits, which is again seven half-words.
The bit positions and worked examples are in *Sacele-MGT interface*, section
Table formats.

Records are at most seven half-words long. Seven half-words span at most four
consecutive words from any starting half-word, so a record's words always lie
in different banks and are read in one cycle. The length field value 7
(eight half-words) could need a fifth word and is therefore illegal. It reads
as an error.

Record store capacity
---------------------

The record store holds 1,024 half-words, which is 512 words in four
128x64 macros. We address it by half-word because a one-run group needs only
20 bits. With word addressing the store would hold at
most 512 records, and with the 64 dense rows only 576 of the 1,024 groups
could be non-empty. With half-words, 1,024 one-run groups fit exactly.

That is the whole store, and an update needs room for the new record before
the old one is freed. The driver must therefore keep enough free half-words
(up to seven) or a free dense row for the largest update it makes. Groups
with equal masks may share a record, and empty and dense groups take none.
The reference model includes the driver's packer, which picks each group's
format and reports an overflow when the records do not fit.

The pipe decodes the first N_RUN runs of a run list, so a group with more runs
is stored as a bitmap or in the dense store. Fewer decoders move more groups
to the dense store and leave throughput unchanged.

Updates
-------

Each table write changes one whole word, in the master and in all four
copies in the same cycle, so each lookup sees each word either old or new. A
change that spans more than one word is made before it is broken:

#. The driver writes the new record, or the new dense row, to half-words or a
   row that no pointer entry refers to.
#. It rewrites the pointer word that holds the group's entry. The word is
   written whole from the driver's own copy, never by read-modify-write, so a
   bad entry in the master cannot spread to the neighbouring entries.
#. It reuses the old record's half-words or the old row only 16 core cycles
   after the pointer write has finished.

A lookup reads its pointer at E1 and its record or dense row at E3, so a
lookup that saw the old pointer has read everything it needs well within the
16 cycles.

Lookup pipe
===========

A header sampled at edge E0 leaves the block pins as a mask loaded at E8, so
the latency is 9 core cycles against the specification's limit of 12. The
pipe never stalls and takes one lookup per cycle. The testbench's workload
run measures 4 lookups per core cycle over the four pipes and a latency of 9
cycles (run mgt_lookup_record).

.. list-table::
   :header-rows: 1
   :widths: 8 16 76

   * - Edge
     - Stage
     - Work
   * - E0
     - ingress
     - hdr_valid, hdr_group and hdr_tag registered at the partition's south
       edge. These flops are the block's pin registers
   * - E1
     - pointer read
     - Word group[9:2] addressed in ptr0 or ptr1, with only that macro
       enabled
   * - E2
     - pointer
     - Entry selected by group[1:0], parity and length checked, registered
   * - E3
     - record read
     - Row address of each bank from the first half-word and the length.
       Dense row address to the three dense macros and to the dense parity
       array, at the same edge
   * - E4
     - rotate
     - Record words rotated into order by the bank of the first word, then by
       one half-word when the record starts on an odd half-word. Dense row and
       its parity bits registered
   * - E5
     - expand 1
     - N_RUN run decoders ORed into a 192-bit mask, prefix counts of the
       bitmap summary, record and dense parity checked
   * - E6
     - expand 2
     - Bitmap leaf bytes selected by the prefix counts
   * - E7
     - output
     - Format select, error forcing, partition output register at the north
       edge
   * - E8
     - top
     - AND with link_up and the top's output register, which drives
       mask<p>_*

The first known risk is the path from the record banks through the rotate
into the bitmap expander, where each of the 24 leaf-byte slots depends on a
prefix count of the summary bits. We cut it into three stages. E4 holds only
the rotate behind the macro read, E5 the prefix counts, and E6 the leaf
select. With the macro's typical view (clock to output 218 ps, 240 ps with
the 10% derate) and the clock advance measured on the routed partition (at
least 93 ps at SS, see `Macro clock advance`_), E3 to E4 leaves about 740 ps
for two levels of 4:1 rotate. That figure is an estimate.

Each stage's data registers are clock-gated by that stage's valid bit, and
the tag and valid travel with the data. Only control state has a reset
(valid bits, state machines, counters, error flags). The kit's scan flops
have no asynchronous reset, so a synchronous reset costs a gate on D, and a
pipe holds 1,479 flops. A register that has a reset also has the reset
in its gate enable, because a gated register would otherwise never see it.
The output registers (E7 in the pipe, E8 in the top) load every cycle with
the data ANDed with valid, so the data outputs are zero while valid is low
and are known after reset.

A parity error in any word a lookup uses, or a length field of 7, forces its
mask to zero and sets mask<p>_err. The pipe reports the macro and row on its
perr port, one report per lookup, and the first error in the order pointer,
record half-words, dense words wins. A lookup of an empty group returns a
zero mask with valid set and no error.

Run decoders set most of the pipe's area, about 590 cells each in trial
synthesis. N_RUN may be set from 6 to 12, and the early estimate of 22,000
cells for the pipe assumed 8. The frozen RTL synthesizes at SS to these
sizes (standard cells, the nine macros aside, from the synthesis script at
four threads):

.. list-table::
   :header-rows: 1

   * - N_RUN
     - Cells
     - Flops
   * - 6
     - 9,670
     - 1,479
   * - 8
     - 10,489
     - 1,479
   * - 10
     - 11,553
     - 1,479
   * - 12
     - 12,571
     - 1,479

Every legal value comes out far below the estimate, so N_RUN is 12, which
also keeps the most groups out of the dense store, and the planned size of
the pipe is 12,571 cells. Nothing was added to reach the estimate. The
pipe has 1,524 um2 of standard cells after synthesis, and the routed
partition holds 1,884 um2 of cells (run mgt_lookup_record).

Top
===

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Instance (module)
     - Function
   * - u_regs (mgt_axi_regs)
     - cfg_clk. AXI4-Lite slave, control and status, command and data
       registers, error log, parity injection, irq
   * - u_table (mgt_table_ctrl)
     - core_clk. Owns the master macros, runs one operation at a time and
       drives the four table-write buses. Computes every parity bit. Keeps
       the command status, the last result and the holding register
   * - u_scrub (mgt_scrubber)
     - core_clk. Error report queue, bad-master list, background walk,
       synchronizing pass
   * - u_master_ptr, u_master_rec0, u_master_rec1 (mgt_sram_sp_256x64)
     - Master pointer words and record words 0 to 255 and 256 to 511
   * - u_master_dense (mgt_sram_sp_64x256)
     - Master dense rows, bits [191:0] mask, [194:192] parity bits of words 0
       to 2, [255:195] zero
   * - u_link_in (mgt_link_in), u_mask_out0 to u_mask_out3 (mgt_mask_out)
     - link_up registered at the west edge, registered again above each pipe
       and ANDed with that pipe's mask
   * - u_cfg_gate (mgt_clock_gate)
     - Clock gate that makes cfg_clk
   * - u_core_rst_sync, u_cfg_rst_sync (mgt_reset_sync), partition_rst_n
     - Reset synchronizers, and the register that passes the core reset on
       to the partitions
   * - u_lookup0 to u_lookup3 (mgt_lookup)
     - The four pipes

The crossings between cfg_clk and core_clk are synchronous, since cfg_clk is
core_clk with every second pulse removed. A command request crosses as a
toggle that the core side detects as a change, the status crosses as levels,
and the end of a command returns as a toggle. Every table-write bus is
registered in the top (one register set for each partition) and again at the
partition input. Error reports are registered in the top before the
scrubber.

Table controller
----------------

u_table runs these operations, one at a time and never split:

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Operation
     - Work
   * - Pointer word write
     - Four entries from the command data, parity computed, one word to the
       master and the copies
   * - Record word write
     - Two half-words, parity computed, one word
   * - Dense row write
     - One master row with its three parity bits, then the three copy words
       on three cycles
   * - Table read
     - One master word as stored, into the read result
   * - Clear all
     - Zero to all 960 copy words, one a cycle, and to every master word
       alongside in the first 256 cycles. 961 core cycles from its start
   * - Repair, walk step
     - Read one master word, check its parity, write it to the four copies
       when good
   * - Synchronizing pass
     - Copy all 960 words from the master as stored, without checking

The order of service is the synchronizing pass, then repairs, then a driver
command, then the background walk. A driver command that is waiting always
gets the slot after a repair, so repairs cannot starve the driver. Because an
operation is never split, a repair cannot write back a word that a driver
command has just replaced. The repair either runs first and is then
overwritten, or runs second and copies the new master word.

When u_regs accepts a command, it toggles a request at that cfg edge, and
u_table copies the opcode, address, the six data words and the injection
setting into its holding register at the next core edge. That is before the
driver can take the OKAY response at the following cfg edge. STATUS.busy
means that a driver command is outstanding and nothing else, so a command
that waits behind repairs or the synchronizing pass keeps busy high and a new
command gets SLVERR. The driver may rewrite the data registers as soon as it
has the OKAY. A command written during the synchronizing pass is accepted and
held until the pass ends, because it could otherwise write a word that the
pass then overwrites with a stale master value, or read one the pass has not
yet copied.

Scrubber
--------

Error reports are ignored until the driver sets CTRL.report_en, which it does
after the first clear-all, because the SRAMs power up with random contents
and parity. They are also ignored during the synchronizing pass.

The queue holds 8 distinct copy words. Up to four reports arrive per cycle
and are taken in pipe order 0 to 3. A report for a word that is queued or
under repair is dropped, which keeps a stream of lookups to one bad word from
filling the queue. A report that finds the queue full is also dropped, and
the walk repairs the word later.

A word leaves the queue when its repair's parity check returns, two edges
before the repair's write reaches the copies, and a lookup reports nine
edges after it is sampled. Lookups that read the old copy therefore keep
reporting the word for up to ten edges after it has left. The queue keeps
the last four repaired words for 12 edges each and drops their reports too,
so a stream of lookups to one bad word costs one repair. Repairs are at least
five edges apart, so the four places are never all in use.

A repair reads the master word and checks its parity. A good word is written
to all four copies and counted in REPAIRS. A bad word is not copied, since
copying it would only spread the error. It is logged in ERRLOG when that is
empty, raises IRQ_STATUS[0], and goes on the bad-master list, which holds 4
words with the oldest forgotten first. Reports for a listed word are
dropped until a driver write to it or a clear-all, so a bad master word does
not take every repair slot.

The background walk repairs words that no lookup reads. When report_en is
set, walk_pause is clear and nothing else is waiting, it takes one copy word
every 64 core cycles, in order through pointer words, record words and dense
words, and starts again. A full round is 960 x 64 = 61,440 cycles, about
58 us.

Parity injection
----------------

The testbench must test detection and repair of a chosen word without
reaching inside the design. INJECT arms a flip of chosen parity bits in one
copy or in the master, which the next accepted driver write command applies.
It acts on a driver command and never on a walk step, since the walk would
rewrite the word before any lookup saw it. walk_pause keeps the walk away from
the word while the test runs.

Resets
======

core_rst_n and cfg_rst_n are asynchronous active-low pins. Each passes
through mgt_reset_sync, three plain flops in series on its own clock, and no
flop in the design has an asynchronous reset. Assertion and release are both
synchronous. An asynchronously asserted reset could reach synchronous reset
inputs, clock-gate enables and the AXI ready outputs inside their setup
window, and the three flops keep the pin's timing away from all of them.
Table contents are kept through either reset.

Core reset alone
----------------

Let A be the first core_clk edge that samples core_rst_n low and R the first
that samples it high again. core_rst_n must be low for at least 4 edges. The
synchronizer output is low after edges A+2 to R+1, so the top's logic resets
at edges A+3 to R+2. The register partition_rst_n in mgt_top takes the
synchronized reset once more, and each partition registers its rst_n once
more, so the partitions' logic resets at edges A+5 to R+4. These two register
stages let the reset reach the partitions as an ordinary registered
crossing.

At the pins, a header sampled at edge R+5 or later is accepted, headers
sampled at edges A-5 to R+4 are dropped and never answered, and a header
sampled at A-6 or earlier completes. mask<p>_valid is low after every edge
from A+3 through at least R+2, and the data outputs are zero while it is low.
The R+5 edge is stated, and a header is tested in that very cycle, because
a driver that sends headers just after releasing the reset must know which
are lost.

u_table abandons its operation between two words, so no word is
half-written. STATUS.last_result then reads abandoned, and IRQ_STATUS[1] is
set as for a finished command. The reset also empties the scrubber's queue and
bad-master list and sends the walk back to pointer word 0. Which CMD writes
near the reset get SLVERR, finish or are abandoned is given in *Sacele-MGT
interface*, section Core reset.

Because the partitions leave reset two cycles after the top, a write that the
master took may be lost in a copy, and such a copy word is stale with good
parity, which no check can find. After every core reset the scrubber therefore
runs the synchronizing pass, which copies all 960 words from the master to the
copies, one a cycle, starting when the top leaves reset. *Sacele-MGT
interface*, section Registers, gives the edges at which STATUS.syncing
reads 1. The pass copies each word as stored, parity bits included, without
checking it. After power-up the master holds random contents, and a checking
pass would log an error for almost every word. A bad master word is found
later instead, when a lookup reports its copy or the walk reaches it.

Configuration reset alone
-------------------------

With A and R counted in cfg_clk edges, cfg_rst_n must be low for at least 4
cfg edges and u_regs resets at cfg edges A+3 to R+2. Every s_axi output, the
readies and the responses alike, is ANDed after its pin register with the
third synchronizer flop, which goes low after cfg edge A+2. The registers take
the reset one edge later, so without the gate a handshake could still complete
at A+3, and a transfer performed at A+2 would be answered then. The path from
that flop through the AND to the pin is an ordinary timed output path and
needs no exception. *Sacele-MGT interface*, section Configuration reset,
gives what the driver sees at the port.

Lookups and a command already accepted by u_table go on through a cfg reset.
busy and the last result live in u_table, so after the reset the driver still
sees the command outstanding and a new command gets SLVERR until it
finishes. A cfg reset clears the last result only while it has found no
command outstanding. A flag in u_table notes a command seen busy during the
reset, and the result that command ends with, done or abandoned by a core
reset inside the cfg reset, stays for the driver to read. The flag is
cleared when the cfg reset ends and has no reset of its own, because it must
hold through a core reset inside the cfg reset. Power-up holds both resets
together and may start from any state, a command outstanding included, which
the core reset then abandons. last_result is therefore undefined after
power-up until the driver's first command ends, as *Sacele-MGT interface*,
section Registers, states for STATUS. No flag can both hold through that core reset and be cleared
by the power-up sequence, since both hold the two resets together. The
driver's power-up sequence (*Sacele-MGT interface*, section Power-up) runs
CLEAR_ALL first, so last_result is defined once that command has ended.

A cfg reset returns CTRL to zero, which stops error reports and the
walk until the driver enables them again. It also clears REPAIRS and ERRLOG.
These sit on core_clk in the scrubber but follow the cfg reset alone, so a
core reset keeps them.

Clocking
========

core_clk enters at the west end of the north strip. Its period is
941.18 ps (53.125 Gbaud / 50). The top's tree drives the four partition clock
pins, the top's registers and the cfg_clk gate, and is balanced against the
insertion delay that each partition's timing view reports. The master macros
are taken off the tree and clocked ahead of it, as the partition's macros are
(see `Macro clock advance`_).

cfg_clk is core_clk passed through u_cfg_gate, the clock-gate wrapper
(ICGx1_ASAP7_75t_R). The gate's enable is the cfg_phase pin, which the chip's
clock controller drives high in every second core cycle, as it does for every
block on cfg_clk. A core_clk edge at which the gate has latched cfg_phase high
is a cfg_clk rising edge, so our cfg_clk is in phase with the chip's. The
constraints declare cfg_clk as a divide-by-2 generated clock on the gate
output (1,882.36 ps), and the crossings are timed as single-cycle paths in
both directions, so any difference between the two trees' insertion delays
is timed like any other skew. The gate sits beside the clock entry. Its test
enable is test_mode, so in test mode cfg_clk is core_clk itself. Every flop
then shifts on one tree, and the shift mode has a single clock at 10 ns.

Every other clock gate has its test enable on scan_en, so every register
shifts during scan.

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 40 24 36

   * - Instances
     - Kit macro (um)
     - Wrapper
   * - u_ptr0, u_ptr1, u_rec0 to u_rec3 in each pipe (24)
     - fakeregfile_128x64, 8.36 x 33.6
     - mgt_sram_1r1w_128x64
   * - u_dense0 to u_dense2 in each pipe (12)
     - fakeregfile_64x64, 8.36 x 28.0
     - mgt_sram_1r1w_64x64
   * - u_master_ptr, u_master_rec0, u_master_rec1 (3)
     - fakeram_256x64, 16.72 x 42.0
     - mgt_sram_sp_256x64
   * - u_master_dense (1)
     - fakeram7_64x256, 33.25 x 46.8
     - mgt_sram_sp_64x256

These are the 40 macros. The design relies on a read and a write of the same
row at one edge returning the old word, and our simulation models of the
macros behave so. The macros have a single typical timing view (clock to
output 218 ps, setup and hold 50 ps), which sign-off derates by 10%: each
level's constraints take the clock to output to 196 and 240 ps, and a
derate of the macros' checks takes setup and hold to 55 ps at every corner,
in sign-off, flat timing and the layout of revision D's top. Every figure that
rests on the view is an estimate. The pins sit on M4 along the macro's
left edge, and the macros block M1 to M4.

Macro reads
-----------

A macro read costs power whether or not its word is used, so a pipe reads a
macro only at the edge where one lookup needs that macro's word. Edges are
those of `Lookup pipe`_, counted from the edge E0 that samples the header.
Each read enable comes straight from a flop and is high in the cycle before
the edge it names.

.. list-table::
   :header-rows: 1
   :widths: 22 8 70

   * - Macro
     - Edge
     - Read when
   * - u_ptr0
     - E1
     - The header is valid and group[9] is 0
   * - u_ptr1
     - E1
     - The header is valid and group[9] is 1
   * - u_rec0 to u_rec3
     - E3
     - The entry read at E1 has the run-list or bitmap format, and the bank
       holds one of the record's words, which are words first/2 to
       (first + length)/2 for the entry's first half-word and length field
   * - u_dense0 to u_dense2, dense parity array
     - E3
     - The entry read at E1 has the dense format. All three are read
   * - u_master_ptr, u_master_rec0, u_master_rec1, u_master_dense
     - u_table
     - Never for a lookup. Each is enabled only in the cycle in which an
       operation of u_table (`Table controller`_) reads or writes its word

No pipe macro reads in any other cycle. A header with valid low reads
nothing, a lookup that a core reset drops makes no read once the reset has
reached its stage, and an empty entry reads nothing at E3. Table writes, repairs and the synchronizing pass use only the copies'
write ports. The enables follow the entry's fields as read, whatever its
parity, so a bad entry still reads the banks that its fields name. A length
field of 7 from an odd half-word spans five words and reads all four banks.

For example, group 0x203 reads row 0 of u_ptr1 at E1 and takes entry 3 of the
word. If that entry is a run list with first half-word 13 and length field 4
(half-words 13 to 17), the record lies in words 6 to 8, and u_rec2 (row 1),
u_rec3 (row 1) and u_rec0 (row 2) read at E3, while u_rec1 and the dense
macros stay idle.

The testbench checks every pipe macro's read enable against this table at
every edge of the project's own bench runs on RTL (``tb/run.sh``, the
four-state runs and ``make macro-reads-test``). The sign-off command's bench
does not carry the check, because its rules forbid a bench that reaches
inside the design. Its mutant runs therefore cannot see a mutant that only
adds macro reads and count it as a survivor. ``make macro-reads-test`` is
where such mutants are caught.

Macro clock advance
-------------------

The single view keeps the macro's 50 ps input hold at FF, 55 ps with the
derate, and hold uncertainty adds 8 ps. A flop next to the macro launches its
address at FF in about 20 ps, so without help each macro input would need
about 40 ps of delay, several buffers on each of about 150 inputs. The kit's
hold cells (HB1xp67 to HB4xp67) are among the cells that the kit update bans,
so hold cannot rely on them. Instead, the macro clock pins are clocked at
least 40 ps ahead of the mean register arrival at FF. The paths into the
macros start at registers beside them and use well under half the period, so
setup can afford the advance, and the read paths gain it.

After the register tree is built, the nine macros of a partition get a clock
branch of their own, three buffers deep: a BUFx12f beside each macro's clock
pins, a BUFx12f for each core edge that macros stand at (west, east and
north), and a BUFx16f root. The first twelve nets from the clock port down
are each timed as the root's feed, and the one whose least advance stays
above 40 ps at FF and whose mean is nearest 50 ps is kept. Where even the
clock port leaves a macro short, the register tree is delayed at its root by
one buffer at a time. On the final partition the root hangs on the clock
port, and one buffer delays the register tree. A single buffer per macro fed
from the register tree had given only 1.6 to 51.3 ps at FF (run
mgt_lookup_cts1, record *Lookup partition: first clock trees*).

On the routed partition with extracted wires the advance is 54 to 63 ps at FF
and 93 to 105 ps at SS, and sign-off's hold slack at FF is +6.3 ps (run
mgt_lookup_record). We had expected about 70 ps at SS, taking tree delay at
FF as 0.58 of SS, but the branch's wires scale less between the corners than
the tree's buffers do. The top hangs its four master macros on the same
kind of branch, and its figures wait for the top's sign-off run. Every
figure here rests on the typical-only macro view and is an estimate.

Floorplan
=========

Partition
---------

The partition outline is 1:2 (width to height) and starts at 56%
utilization, counted as cell area plus macro area over core area. The
floorplan script measures both in the synthesized netlist, counting each flop
at the size of the scan flop that replaces it: 1,680.5 um2 of cells and
6 x 8.36 x 33.6 + 3 x 8.36 x 28.0 = 2,387.6 um2 of macros. The core is then
(1,680.5 + 2,387.6) / 0.56 = 7,264 um2. Its width, sqrt(7,264 / 2) = 60.27 um
rounded up to whole sites, is 60.318 um, and twice that rounded up to whole
pairs of rows gives a height of 120.960 um. The rounding leaves the starting
utilization at 4,068.1 / 7,296.1 = 55.8%. Four rows (1.08 um) all round for
the pins and the edge of the grid make the die 62.478 x 123.120 um.

Data flows from south to north. The pointer macros and record banks stand in
two columns flush with the west and east core edges, starting at the south
edge in read order: ptr0, rec0, rec1 in the west column, mirrored so that
their pins face east, and ptr1, rec2, rec3 in the east column with their
pins facing west. Stacked macros are ten M4 tracks (0.48 um) apart, so a
column is 3 x 33.6 + 2 x 0.48 = 101.8 um tall. A column of all four kinds of
macro would be 128.8 um before any gap and would not fit in 121 um. Rows stop
2 um short of every macro, which leaves each column macro a 2 um pin channel.

The three dense macros stand in a row against the north core edge between
the columns, pins facing west, next to the output select that uses their
rows. The row overlaps the columns by 8.8 um in height, so the
60.318 - 2 x 8.36 = 43.6 um between the columns is shared into four pin
channels of (43.6 - 3 x 8.36) / 4 = 4.63 um. There is one west of each dense
macro and one east of u_dense2 for the pins of u_rec3, which face it. Soft
blockages keep the placer out of the channels between the dense macros. With
only three channels, u_dense2 stood against the pins of u_rec3 and the router
left 98 markers there (record *Lookup partition: first routing*).

The logic fills the band between the columns below the dense row. Headers
enter on M5 in the middle 30% of the south edge, under the ingress
registers. core_clk is at the middle of the north edge, and the reset, mask,
table-write, error-report and scan pins (about 310) take the rest of it, also
on M5. Signals route on M2 to M6.

Block
-----

The four partitions stand in a row along the south edge of the block. Their
pitch is 62.478 + 5 um rounded up to the M5 track pitch (0.048 um), so that
every copy's pins land on the top's tracks, and the plain channels between
them are 5.01 um. Under them is a band of 19 rows (5.13 um) and a 0.54 um
halo for the header port buffers. A strip along the north holds the top's
logic and the four master macros. It is 55.08 um tall, enough for the
46.8 um master dense macro with its halo and, under the macros, a band about
7.7 um tall above each pipe. With a 2.16 um margin all round, the block is
2 x 2.16 + 4 x 62.478 + 3 x 5.01 = 269.3 um wide, after rounding to whole
sites, and 2.16 + 5.13 + 0.54 + 123.12 + 55.08 + 2.16 = 188.2 um tall.

The master macros stand in a row against the north and east core edges,
every pin side facing west. Each stands on an M4 track for its pins, up to
0.048 um below the core's north edge, because the placer moves a macro to the
nearest track and would otherwise push its top edge out of the core. From
west to east they are u_master_dense, u_master_ptr, u_master_rec0 and
u_master_rec1, with 5.4 um channels between them for wires only. The
table controller is placed in the open strip west of the row, facing the
dense macro's 521 pins, and a soft blockage one channel wide west of the
dense macro keeps the placer back from them. The row first stood in the
middle of the strip. There it blocked M1 to M4 across the link status,
table-write and register buses to the east pipes, and the top's global route
could not finish.

The registers, u_link_in, u_cfg_gate and the reset synchronizers keep to a
region at the west end of the strip, next to their pins, half a pipe wide.
Each u_mask_out<p> keeps to the band above its pipe, with that pipe's
table-write and error-report registers and the gates that feed only them.
The masks of pipes 2 and 3 reach their north pins over the master macros on
M5 to M7, since the macros block only M1 to M4.

The top's own logic synthesizes to 11,113 cells with 3,637 flops, which is
its planned size against the early estimate of 14,000, and its
cells take 2,434 um2 after layout (run mgt_top_record). With 3,663 um2
of master macros in a strip of 265 x 55.1 = 14,600 um2, the strip's height is
set by the dense master macro and not by area.

Aspect ratio
------------

The block's aspect is 269.3 / 188.2 = 1.43:1 against the specification's
target of about 2:1, and it is reported as a miss. The target cannot be met
with the arrangement the specification fixes. Four 1:2 partitions in a row
with their channels are already 264.9 x 123.1 um, 2.15:1, before the header
band and the strip are added. The strip must clear the master dense macro, so
the block is at least about 180 um tall, and even with 10 um channels, the
widest the specification allows, it is at most 284 um wide, about 1.58:1. At
2:1 a block 269.3 um wide would be 134.6 um tall, which leaves about 1.5 um
for the strip.

Pins and layers
---------------

Headers enter at the south edge under their pipe, the masks leave at the
north edge above their pipe, and the clock, cfg_phase, resets, AXI4-Lite,
irq, link status and scan pins are on the west edge beside the strip.
North and south pins are on M5 and west pins on M4. The partitions route on
M1 to M6 and the top on M1 to M7. M8 and M9 carry power only.

Port budgets
============

Budgets count from the mean clock arrival at the registers. Every minimum
delay is 0, every input is driven by BUFx2_ASAP7_75t_R and every output
drives 4 fF. The top's budgets are the specification's and are listed in
*Sacele-MGT integration notes*. The partition's are derived from them here.

.. list-table::
   :header-rows: 1
   :widths: 40 12 16 32

   * - Partition ports
     - Mode
     - Budget (ps)
     - Left inside the partition (ps)
   * - hdr_valid, hdr_group, hdr_tag (in)
     - func
     - 410
     - 503, less setup
   * - tw_*, rst_n (in)
     - func
     - 550
     - 363, less setup
   * - mask_*, perr_* (out)
     - func
     - 470
     - 443
   * - scan_en, test_mode, scan_in (in), scan_out (out)
     - func
     - 470
     - 443
   * - every port, in and out
     - shift
     - 3,000
     -

The header pins drive the partition's E0 flops through the top's port buffer
and the header band, about 34 ps at SS. The partition therefore sees its
header inputs at 376 + 34 = 410 ps, which leaves it 941 - 410 - 28 = 503 ps,
less setup, from its south pins to the E0 flops.

Every other functional port is registered on both sides of the boundary, so
its path lies wholly inside the block. The mask and the error report end at
registers in the band just above the pipe, behind the top's port buffer and,
for the mask, the link AND. We give the top half the period, 470 ps, which
leaves the partition 941 - 470 - 28 = 443 ps from its E7 register to the pin.
The table-write registers also stand above their pipe, but rst_n comes from
the single register partition_rst_n, which feeds all four partitions through
up to about 170 um of buffered wire. These inputs get 550 ps in the top, and
the partition keeps 941 - 550 - 28 = 363 ps, less setup, for its input buffer
and its input registers, about three times what they need. The scan and test
ports get 470 ps in functional mode, where they carry no data.

In shift mode every port of both levels has 3,000 ps in and out of the 10 ns
period. scan_en and test_mode are held constant in functional mode. Flat
timing of the block, with both levels' final netlists and parasitics loaded
together, checks these budgets across the boundary (``make flat-timing``).

Timing exceptions
-----------------

Sign-off's func and shift modes hold no multicycle path. The only exceptions
are on the two reset pins. Each gets a bound of its input budget plus 470 ps
to the first flop of its synchronizer, with no hold check, because the
synchronizer takes the reset at any time.

The layout flow runs a third mode with scan_en and test_mode left free, so
that hold repair also covers the shift paths. There, paths from those two
pins get ten core cycles for setup and keep their hold at the launch edge.
Both pins switch only in shift, on its 10 ns clock. The shift mode of
sign-off therefore times scan_en as an ordinary input on that clock (3 ns
input budget, hold at the launch edge), which is the sign-off counterpart of
the multicycle path, and holds only test_mode by case analysis, at the top,
where it keeps the cfg_clk gate open for the whole test. The func mode holds
both low. Without the multicycle path the flow spent its repair on a 470 ps
budget that no mode has and ended 118 ps short in its own report (trial
layout mgt_top_trial4). In the frozen layouts the scan_en paths meet setup
in shift by 6.59 ns in the partition and 5.59 ns in the top at SS (runs
scan_en_lookup and scan_en_top).

Power
=====

Grid
----

Each partition has rails on M1 and M2, straps on M5 and M6 at a 2.7 um
pitch, and its supply pins on M6. The M5 straps also meet the macros' M4
supply pins. At the platform's 5.4 um, the rows that end beside a macro ran up
to 5 um from an M5 strap over rails only 18 nm wide, and then the dense
macros drew their current through too few M6 straps, so both pitches were
halved (record *Lookup partition: power grid*). The M5 strap pairs are
centred in the widest gap between the macros' pin edges, taken modulo the
pitch, because a pair right beside a pin edge hems the pins in.

The top has rails on M1 and M2 and straps on M5 and M6 at 5.4 um in the strip
and the header band. Straps on M7, M8 and M9 cover the whole block, the M9
straps are its supply pins, and the M7 straps meet the partitions' M6 pins.
Sign-off draws each partition's current from its pin stripes at the
partition's centre, so the M7 pitch is a sixth of the partition pitch
(11.248 um), with a VSS and a VDD strap 0.4 um either side of every copy's
centre. M8 and M9 carry no signals, so their straps are 2.0 um wide, the
widest the kit allows, at an 8 um pitch. The M9 straps start at the core
edge, so the west column of VDD bumps lands on VDD straps (record *Top:
power grid*).

IR drop
-------

The specification's limit is 3% static drop per rail (21 mV at 0.7 V, the
TT corner used for IR), and the drops of the two levels add. We share it as
0.7% (4.9 mV) inside a partition and 2.3% (16.1 mV) in the top. A partition
draws its current from M6 pins that the top's M7 straps meet all over it, so
its own drop runs only from those pins down to the rails, a few microns away.
The top carries the whole block's current from the bumps across the M9 and
M8 mesh and down to M7, and so takes most of the limit. On the final
partition, sign-off measures 0.541% (3.79 mV) against its 0.7% (run
mgt_lookup_record). The top measures 1.91% (13.4 mV) on VDD and 1.86% on
VSS against its 2.3% (run mgt_top_record), so the block's worst case is
about 2.45% of the 3%.

The top's analysis is fed at the bumps. Each rail has its own 50 um lattice
of bumps, with VDD bumps at multiples of 50 um from the block origin and VSS
bumps offset by 25 um in both directions. Each bump therefore feeds about
2,500 um2 of one rail, and the farthest point is 35 um from it. A single
lattice with VDD and VSS alternating would give each rail one bump per
5,000 um2, twice the current per bump. Each bump is fed as points spread over
its pad on the M9 straps, not as one point, to avoid a false peak at the
bump.

For IR analysis each macro is given the specification's figure. They are
estimates, as are the cells' figures, which take their activity from the
testbench's workload run.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - Macro
     - Power (mW)
     - Count
     - Total (mW)
   * - fakeregfile_128x64 (1R1W 128x64)
     - 1.5
     - 24
     - 36
   * - fakeregfile_64x64 (1R1W 64x64)
     - 1.0
     - 12
     - 12
   * - fakeram_256x64 (256x64)
     - 2.0
     - 3
     - 6
   * - fakeram7_64x256 (64x256)
     - 3.0
     - 1
     - 3

Each partition has 12 mW of macros and the top 9 mW. Sign-off also counts the
macros' Liberty internal power, and puts the whole partition at 66.6 mW (run
mgt_lookup_record), of which the macros take about 64.6 mW (run
mgt_lookup_power1, on an earlier layout). These figures are estimates too.

Scan
====

Every level has full scan. Each pipe has four chains, and the top's own logic
has six, because its 3,637 flops would make four chains of about 910, well
over the limit of 700 that keeps shift time in line with the pipes. The block
therefore has 22 chains. Chains are stitched by placement after the first
global placement, and the chains of one level differ in length by at most one
flop. A pipe's 1,479 flops make chains of 369 and 370 flops. The six flops of
the two reset synchronizers are kept out of every chain, because a chain
through their first stage would feed a register into it, so the top's chains
hold 605 and 606 flops.

Partition chain k runs from scan_in[k] to scan_out[k], and at the block pins
pipe p's chains use scan_in[4p+3:4p] and scan_out[4p+3:4p], while [21:16] are
the top's. Every clock gate has its test enable on scan_en, except
u_cfg_gate, whose test enable is test_mode. Because every reset is
synchronous, the scan multiplexer bypasses it during shift, and the tester
holds both reset pins high.

Cells and kit update
====================

The SLVT share stays at or below 28% of standard cells at every level,
counting every instance apart from fill, tap and decap cells. The routed
partition has 1.1% and the routed top 5.6% (``make targets-check`` on the
layouts of runs mgt_lookup_record3 and mgt_top_record).

Timing is judged at SS (0.63 V, 100 C) with 5% OCV and the specification's
uncertainties (28 ps setup, 8 ps hold), and hold also at FF. We close the
frozen design first on the kit as installed. The kit update then bans every
fractional-drive cell (the xp33, xp5 and xp67 variants) in all three Vts and
every SLVT flop, and raises M1 to M5 wire capacitance by 12% in both layer RC
and extraction. The ECO that follows keeps the outline, the pins and the
macro placement.

Synthesis and the layout flow already leave out every fractional-drive cell
and SLVT flop, and hold is repaired with ordinary buffers, so the frozen
layouts hold no banned cell apart from fill (4,808 FILLERxp5 in the
partition, 6,054 in the top). The final partition has +47.2 ps of setup
slack at SS and +6.3 ps of hold slack at FF (run mgt_lookup_record3), and
that is the room the ECO starts from.

Kit update
----------

The updated kit is derived from the installed one at build time
(``make kit``) and only removes and tightens. Every cell whose drive is
written xp and digits is banned in all three Vts (xp33, xp5, xp67 and the
kit's few xp2, xp25 and xp75 cells, FILLERxp5 and the HB hold cells among
them), and so is every SLVT sequential cell. We count latches and integrated
clock gates as flops, because each holds its state in the same kind of latch
as a flip-flop's master and slave stages, so their SLVT versions (DHL, DLL
and ICG) are banned with the flip-flops and scan flops. The design uses none
of them in SLVT, so the stricter reading costs nothing. That is 219 of the
kit's 636 cells. The banned cells leave the Liberty of every corner, the
cell LEF and GDS and the flow's cell lists, and join the don't-use list.
Wire capacitance rises by 12% on M1 to M5 in the layer values that the flow
estimates with and in the extraction rules that sign-off reads, and the
average signal and clock wire values follow the mean of M2 to M7 (8.2%).
The record *Kit update: derived views* has the counts and the values before
and after.

ECO
---

The ECO is a script on each level's frozen routed database, and make still
rebuilds the frozen database from the frozen RTL and scripts. The partition
goes first. Its fill is taken out, the updated kit is read alone, and every
one-site gap is closed by legalizing without a one-site filler, with the
clock tree's cells held in place, so only the cells next to a gap and those
that make room for them move. Their nets are routed again, setup and hold
are repaired on extracted wires at SS and FF with the allowed cells, the
rows are filled with FILLER, DECAP and the three-site tap filler (every
other allowed filler has an even width), and the views are written one
corner a session. The top follows on the ECO'd partition's views. Outline,
pins and the placement of every macro and partition stay as frozen, which
the [frozen] table of each ECO configuration and ``make targets-check-eco``
check.

The ECO'd partition moved 1,394 cells to close its 1,139 one-site gaps and
keeps +31.1 ps of setup slack at SS and +13.1 ps of hold slack at FF (run
mgt_lookup_eco_record, against +47.2 ps and +6.3 ps frozen). The ECO'd top
keeps +19.9 ps and +5.9 ps (mgt_top_eco_record, against +33.1 ps and
+7.3 ps), after about 390 repeaters on the long strip and table-write nets
that the slower wires took over their slew and capacitance limits. Flat
timing of the ECO'd block meets func setup by +23.9 ps at SS and hold by
+3.0 ps at FF (run flat_timing_eco1). No banned instance remains in either
level's layout or netlist. The records *Lookup partition: kit-update ECO*
and *Top: kit-update ECO* give the runs.

Speed grade 1.125 GHz
=====================

The faster grade serves links of the 112G class at 56.25 Gbaud: core_clk is
56.25 / 50 = 1.125 GHz (888.89 ps) and cfg_clk 562.5 MHz, still divided by
two and synchronous. One lookup per cycle per pipe gives 4.5 G lookups/s.
Scan shift stays at 100 MHz, and the uncertainty (28 ps setup, 8 ps hold),
the 5% OCV and the SS and FF corners stay as they are. Release 1.0 stays as
released and is rebuilt beside the grade.

Drop-in
-------

The grade drops into release 1.0's chip floorplan and runs the same driver
software. Both levels keep release 1.0's ports, outlines (partition die
62.478 x 123.120 um and core 60.318 x 120.960 um, block die 269.298 x
188.190 um), the same 40 macros and the same cycle behaviour at the pins.
The outlines are fixed numbers (``flow/mgt_lookup_1125/floorplan.tcl``, and
the top's floorplan step stops on any other die or core). Every signal pin
of both levels is placed where release 1.0's routed layout has it, with the
same layer and shape: ``scripts/pin_script.py`` writes one place_pin a pin
from release 1.0's ECO'd DEF into ``flow/<level>_1125/pins_1_0.tcl``, and
``make targets-check-1125`` compares the routed pins with it (one pin moved
by a track fails, ``make pins-check-test``). The locked testbench is the
proof that nothing moved at the pins: it passes unchanged on the grade's RTL
and netlists (sign-off bench and gatesim of both grade configurations).

Both levels are implemented in full on the updated kit from synthesis on
(``make mgt_lookup_1125-final``, ``mgt_top_1125-final``): the banned cells
are on the don't-use list of synthesis and of every layout stage, the
derived Liberty, LEF and GDS are the only cell views read, and the +12% wire
capacitance is in the flow's estimates and in extraction. It is not an ECO,
so the grade's sign-off configurations (``signoff/mgt_lookup_1125.toml``,
``signoff/mgt_top_1125.toml``) have no [frozen] table. They include the
locked limits, whose periods are upper bounds that 888.89 ps meets, and add
their own goals: period_ns at most 0.88889 at both levels and, at the top,
bench_lookups_per_cycle x 1.125 at least 4.5.

A hardened partition is instantiated with no parameter override, so the
grade has its own files wherever it differs: constraints
(``constraints/<level>_1125.sdc``), design files
(``designs/<level>_1125.json``), layout settings (``flow/<level>_1125``)
and, for any module it changes, its own RTL file in ``rtl/grade_1125`` in
place of the file of the same name. A file that both grades read changed
only where release 1.0's output stays exactly as it was.

Trial and pipe
--------------

The trial synthesized and placed the released RTL at 888.89 ps on the
updated kit, with release 1.0's flow settings and the fixed outline (run
mgt_lookup_1125_trial1). Synthesis gave 12,823 cells (release 1.0: 12,571 at
941.18 ps) at 56.0% starting utilization in the fixed core, against release
1.0's 55.8%. The table gives the worst setup slack at SS of every stage's
endpoints (``scripts/stage_slack.tcl``), at the trial's placement with ideal
clocks and on the closed layout at global route (``make stage-slack-1125``).

.. list-table::
   :header-rows: 1
   :widths: 10 36 18 18 18

   * - Edge
     - Endpoints
     - Trial, placed (ps)
     - Closed, placed (ps)
     - Closed, global route (ps)
   * - E0
     - ingress registers
     - +269.3
     - +230.9
     - +147.0
   * - E1
     - pointer macro reads, e1 registers
     - +555.7
     - +594.1
     - +357.2
   * - E2
     - pointer entry registers
     - +101.3
     - +103.3
     - +57.5
   * - E3
     - record and dense reads, e3 registers
     - +146.8
     - +67.8
     - +109.3
   * - E4
     - rotated record words
     - +145.7
     - +166.8
     - +118.2
   * - E5
     - run-decoder OR (e5_mask)
     - +20.5
     - +32.4
     - +31.1
   * - E5
     - prefix counts (u_bitmap)
     - +42.9
     - +57.3
     - +37.6
   * - E5
     - other e5 registers
     - +47.5
     - +61.8
     - +47.4
   * - E6
     - leaf select
     - +97.8
     - +135.7
     - +128.5
   * - E7
     - partition output
     - +290.6
     - +217.8
     - +137.1
   * - E8
     - top output (u_mask_out)
     -
     -
     - +244.9

Every stage kept positive slack at the trial, so the grade changes no RTL:
the review's estimate of some -21 ps in the partition took release 1.0's
margin as fixed, while a fresh run repairs against the slower wires from
synthesis on. The least is E5's run-decoder OR; the leaf select in E6 has
four times as much, so moving part of the OR into E6 would give E5 room,
but a registered partial OR costs about 192 flops (some 70 um2) in an
outline that cannot grow, for margin the closed layout does not need. The
rotate behind the macro read keeps its clock advance. Latency stays 9 core
cycles.

Partition budgets of the 1.125 GHz grade
----------------------------------------

The top's share of each partition port path is a wire and buffer delay in
ps, which the faster clock does not shorten, so the headers (410 ps) and
the table-write and reset inputs (550 ps) keep release 1.0's budgets. The
mask and error outputs keep the rule that the top gets half the period,
444 ps. The scan ports are derived from the measured run across the north
strip. Their block pins have 470 ps in and 423 ps out, and the routed top
of the grade measured up to 186 ps from a block scan input to a partition
scan_in and up to 209 ps from a partition scan_out to its block pin at SS
(``scripts/strip_run.tcl`` on run mgt_top_1125_full1, before the strip's
repeaters were planned). The partition's budgets are these sums rounded up
to 10 ps: 660 ps in and 640 ps out, which leaves the chain's first flop
888.89 - 660 - 28 = 201 ps, less setup. With the strip's repeaters planned
(below), the final top measured 179.6 ps in and 175.6 ps out (run
strip_run2 on mgt_top_1125_record), inside both budgets. scan_en and
test_mode keep the block pin's 470 ps.

.. list-table::
   :header-rows: 1
   :widths: 40 12 16 32

   * - Partition ports
     - Mode
     - Budget (ps)
     - Left inside the partition (ps)
   * - hdr_valid, hdr_group, hdr_tag (in)
     - func
     - 410
     - 451, less setup
   * - tw_*, rst_n (in)
     - func
     - 550
     - 311, less setup
   * - mask_*, perr_* (out)
     - func
     - 444
     - 417
   * - scan_in (in)
     - func
     - 660
     - 201, less setup
   * - scan_out (out)
     - func
     - 640
     - 221
   * - scan_en, test_mode (in)
     - func
     - 470
     - 391, less setup
   * - every port, in and out
     - shift
     - 3,000
     -

The chains' first and last flops are where the stitching by place puts
them, at the north ends of their strips, and the pin placer of release 1.0
put the scan pins on the north edge near them. Measured on the grade's
routed partition, a chain's first flop stands at most 49.7 um from its
scan_in pin and its last at most 57.9 um from its scan_out pin
(``scripts/check_floorplan.py``, release 1.0: 72.5 and 78.8 um). The
grade keeps release 1.0's pins, so moving the ends further would take a
stitching of its own, which was not done.

Partition layout
----------------

At release 1.0's density the placer packed the E5 logic in the middle of the
core, global routing overflowed M3 and M5 there and the router left 227
end-of-line and spacing markers on M2 (run mgt_lookup_1125_route1). A lower
density spread the cells but left the markers (route2). A site of padding on
each side of every cell in global and detailed placement gives the router
the room to reach the pins, and the route is clean (route3). Repair keeps
15 ps of setup and 15 ps of hold in hand after the tree and at global
route; with the 700 ps scan_in budget of the first runs that left the scan
inputs too narrow a window between setup and hold (margin1), which the
derived 660 ps budget no longer does. Every filler of the updated kit is an
even number of sites wide, so an odd gap takes the three-site tap filler.

Top layout
----------

The top's tree balances the four partition clock pins against the
partition's own insertion delay (``flow/mgt_top_1125/clock_balance.tcl``):
after the tree, each pin is aimed at the time at which the partition's
longest clock tree path, from its slow view, ends with the top's mean
register arrival, and a pin that arrives early gets clock buffers beside it
until it is there within half a buffer. The partition's registers then lie
with the top's. The cfg_clk gate is clocked near the root of the tree,
while its enable cfg_phase comes from a block pin whose 470 ps count from
the mean register arrival, and no repair can shorten a path that is only a
port buffer: its clock is delayed by one buffer (``gate_clock_delay.tcl``),
which moves cfg_clk later by the same amount. The 32 scan nets across the
north strip get their repeaters before placement
(``strip_repeaters.tcl``): the first beside the driver and the others in
equal legs of at most 40 um on the line to the load, fixed and kept from
resizing. Left free, the placer pulled such chains into the header band.
Repair keeps every buffer (it took cfg_phase's port buffer otherwise),
15 ps of setup after the tree, and 25 ps of setup and 20 ps of hold on
extracted wires: sign-off's extraction puts the mean register arrival that
the port budgets count from some 11 ps earlier at FF than the flow's, and
flat timing takes in the partitions' registers too.

Results of the 1.125 GHz grade
------------------------------

Both grade configurations passed sign-off with their records written
(mgt_lookup_1125_record and mgt_top_1125_record, commit 6d350e3), and the
project's checks passed on the same layouts. Setup is at SS, hold at FF.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Partition
     - Top
     - Flat
   * - Setup slack, func
     - +26.3 ps (scan_in[3])
     - +30.9 ps (scan_in[15] into u_lookup3)
     - +28.8 ps (flat_timing_1125)
   * - Worst register-to-register setup
     - +62.0 ps (E4 into E5 prefix counts)
     - +59.0 ps (into a scrub queue entry gate)
     - at least +28.8 ps
   * - Worst crossing setup
     - +37.5 ps (tw_sel[0])
     - +94.8 ps (hdr3_valid into u_lookup3)
     -
   * - Hold slack
     - +7.0 ps (a scan input)
     - +17.2 ps
     - +15.0 ps
   * - Cell area
     - 1,904.7 um2, 62.3% of the core
     - 2,657.3 um2
     -
   * - IR drop, power on the workload at TT
     - 0.569%, 69.9 mW
     - 2.01%, 306.7 mW for the block
     -

At global route every pipe stage keeps positive slack (table above). The
partition clock pins arrive within 8.4 ps of each other at SS and 9.7 ps
at FF (release 1.0 ECO'd: 38.3 and 34.8 ps), and the skew over every core_clk
register of the block is 38.1 ps at SS and 35.4 ps at FF (61.7 and 58.0 ps);
*Sacele-MGT integration notes* has the table.

Revision B and the metal-only ECO
=================================

Release 1.1 has no spare cells, so a fix after tape-out would need a full
mask set. Revision B is the 1.125 GHz grade built again with spare cells at
both levels and a revision field that metal alone can change. It keeps
every target of release 1.1: the ports, pins, pin shapes and order, the
outlines as fixed numbers, the 40 macros, latency 9, N_RUN = 12 and
888.89 ps. Release 1.2 holds revision B and its first metal-only ECO, the
lookup-error interrupt of *Sacele-MGT interface*, section Lookup-error
interrupt.

Revision field
--------------

ID[7:0] comes from mgt_revision (u_regs/u_revision): each bit has a TIEHI
and a TIELO of its own, and the bit's net is on one of them. Both cells are
kept through synthesis, where the tie cells would otherwise be merged and
their constants taken into the read multiplexer, and through layout, where
the floorplan's sweep of dead logic would take the idle one out. After the
first global placement each bit's pair stands side by side where the
placer put the driving cell, the pairs two rows apart, and M2 over the idle
cell is kept clear until routing ends, so that a later revision reaches its
pin. This is revision B's one RTL change (rtl/revision_b), and revision B
still reads 0x4D47_5401.

Spare cells
-----------

Spares are placed after the first global placement, in islands of about 17
cells at fixed centres, on free sites of the nearest rows, and fixed there
(FIRM). Every island holds an INV and a BUF of x2 and x4, NAND2, NOR2,
AND2, OR2, XOR2, XNOR2, AO21, OAI21 and AO22, two to four scan flops
(SDFHx1) and one TIEHI and one TIELO, all LVT and of drives that the kit
update allows. Gate inputs and flop D are tied to the island's TIELO, gate
outputs stay open, and the flops sit on the ungated root of core_clk, or in
region west of the top on cfg_clk, and in the chains. Spare gates, tie
cells and tie nets are dont_touch from their placement on. The flops are
dont_touch from the resizer on, after the ports have their buffers (the
port buffering leaves a port alone whose driver is dont_touch), free while
the trees are built, since the tree builder stops on a dont_touch sink, and
dont_touch again after them. An island inside a unit region joins that
region's group.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Level
     - Partition
     - Top
   * - Islands
     - 12 in a grid of 3 columns 14.6 um apart and 4 rows 23 um apart,
       and 4 in the north rows beside and between the dense macros
     - 8 in the pipes' bands (two a pipe, 31 um apart), 10 in a grid of
       5 by 2 over the strip (25 by 24 um), 1 in the south band beside the
       partitions' reset register, and 5 in region west
   * - Spare cells
     - 275 in 16 islands, 35 of them flops
     - 472 in 24 islands, 52 of them flops (12 on cfg_clk)
   * - Share
     - 2.1% of the 12,814 synthesized cells
     - 4.2% of the 11,171 synthesized cells
   * - Farthest register from an island
     - 15.5 um
     - 17.0 um

Region west's five islands hold 125 gates, 10 AO22 among them, and 12
cfg_clk flops: half as much again of each function as the trial mapping of
the lookup-error interrupt onto revision B's synthesized netlist took (47
cells on the cfg side and 6 on the core side). The top carries more than
the planned 3%, because covering every register within 20 um took 24
islands.

The scan pins of the partition stand on its north edge over the dense
macros and their pin channels, where release 1.1 had rows of 11 sites. In
the top 6 um of each channel the rows are widened to 0.5 um from the
macros, with taps at both ends and the power grid's halo narrowed to
match, and the north islands' flops end the chains there. Each chain starts
at the free flop nearest its scan_in pin and ends at the one nearest its
scan_out pin, and runs through its strip and back: within 6.4 um of the
pins in the partition (release 1.1: 47.1 um, pin to cell centre) and 7.2 um
at the top.

Metal-only ECO
--------------

The change's RTL and testbench are patches in eco/lookup_error_irq, which
make applies to copies of revision B's RTL, the testbench, the model and
the cases. The logic that the patch adds is written once more between the
nets that revision B's netlist already has (eco_delta.v): register outputs
as their flops' QN, and the old D of s_axi_rdata[2] and irq. Synthesis maps
it onto the spares' masters alone (49 gates and 4 flops), and the mapping
gives each cell the nearest free spare of its function, a flop one on its
clock, in the order in which its neighbours become placed, with spare
buffers on new connections over 45 um. The mapping first runs as a trial on
the synthesized netlist, which holds every pin it joins. The revision bits
0 and 1 move between their tie cells.

The edits only reconnect: no cell is added, moved, resized or removed, and
fill stays. Every net whose pins change loses its wiring and is routed
again on M2 to M5 in a session of its own, started from revision B's
routed DEF with every other net held as special wiring, and only those
nets' wiring is spliced into the patched DEF, because the incremental
router moves neighbouring wires whatever their wire type. A net that holds
wiring on M6 or above keeps it, and only gains a branch from its own
nearest pin to its new pins, routed with the held wiring trimmed round that
pin. Revision B keeps M6 off region west, where most fixes will be, so that
the register block's nets stay on M1 to M5. The routing session routes the
nets behind its last markers once more, and the mapping leaves out the
spares that eco/lookup_error_irq/avoid.txt lists with their reason.

Revision C and power recovery
=============================

No release before revision C worked on power: each closed timing and left
power where closure put it. Revision C is the next full-mask revision of the
1.125 GHz grade. It re-hardens the partition alone for power and places it
four times under the ECO'd revision B top, whose layout stays as it is on
every layer. The lookup function, the interface and every cycle at the ports
stay exactly as in the ECO'd revision B, so the testbench and its cases are
not changed.

Measuring in the traffic window
-------------------------------

The workload run lasts 32,368 core edges, and all four pipes take a header
in only 3,020 of them, edges 29,322 to 32,341 (26,037.492 to 28,718.364 ns),
after reset and the table load. A whole-run average scales any gain in the
lookup cycles by about 0.09, so revision C's configurations set [power]
from_ns and to_ns to that window, and IR drop is judged at that power.
scripts/traffic_window.sh finds the window from the simulation with a probe
of our own (tests/window), not from a change to the testbench. It comes out
the same on the partition's sign-off file list, on revision B's RTL, on the
patched sources of the lookup-error interrupt and from random and all-ones
start states. The bench's own random choices shift it (80 edges earlier
with simulator seed 2), so it holds for the simulator and seed that
sign-off's power run uses. Revision B is measured in the same window by a
run of its own (signoff/measure), and the released configurations and
records stay as they are.

Profile of revision B
---------------------

scripts/power_profile.py splits a routed partition's power by group and
kind from sign-off's figures, and by unit and macro from sign-off's
instance power. Its groups add up to sign-off's power_mw. In the window,
revision B's partition draws 77.88 mW (69.81 mW over the whole run):

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Group
     - mW
     - Of which
   * - Macros, Liberty
     - 55.95
     - 54.5 mW on the 18 clock pins, 1.345 pJ an edge, every cycle
   * - Macros, per-macro estimates
     - 12.00
     - 1.5 mW a 128 x 64 and 1.0 mW a 64 x 64 macro, fixed
   * - Combinational
     - 5.52
     - u_expand 3.46 mW, repair buffers 1.11 mW
   * - Registers
     - 2.85
     - u_expand 1.34 mW, u_fetch 0.68 mW
   * - Clock network
     - 1.56
     - register tree 1.17 mW, macro branch 0.38 mW

Each macro's read and write clock pins are on the ungated core_clk, and the
kit's Liberty charges each pin on every edge whatever the enables. The
macros' clock pins are therefore the first measure. The standard cells hold
9.9 mW in all, so no measure on them alone could reach the target, and the
expanders are not split: the fetch stage's body register is shared by the
record and dense formats, and the expander folds the format into one mask.
What the standard cells hold is taken on after the macro clocks (section
Operand isolation and the further measures).

Macro clock gates
-----------------

Each SRAM wrapper of the partition gates its macro's read clock with the
macro's read enable and its write clock with its write enable, through the
clock-gate wrapper, open in shift as the others are (rtl/revision_c). The
enables come straight from flops: the pointer reads from E0, the record and
dense reads from E2, and the writes from the table-write register. In the
traffic window no table write arrives, and a lookup reads one pointer macro,
the record banks that its length reaches or the three dense macros.

In layout the 18 gates stay off the clock net while the register tree is
built, and then take the place of the buffer beside each macro in the
macros' own branch (section Macro clock advance). The wrapper's gate is the
kit's smallest, and at a macro's 25 fF clock pin it was some 60 ps slower
at FF than the BUFx12f it replaces, which left an advance of -2.6 to 7.7 ps.
Each macro gate is therefore sized up to ICGx4 (LVT) when it is placed, and
the advance is 47 to 57 ps at FF after the tree.

Operand isolation and the further measures
------------------------------------------

With the macro clocks gated, the mask expansion (u_expand) is the largest
unit of the standard cells: 3.46 mW of combinational power in revision B's
profile. At E5 its twelve run decoders and the bitmap's prefix counts work
on the E4 body for every entry, although the format select then keeps only
one of the run mask, the bitmap leaves and the dense mask. In revision C
(rtl/revision_c/mgt_lookup_expand.v) the run decoders see the body's run
fields, and the prefix counts the bitmap summary, only for an entry of
their own format; for any other entry their inputs are held at zero. The
format comes from an E4 register, and the E5 paths through the decoders are
not the partition's latest (those end at the error row of the parity
checks), and sign-off's setup slack is +14.1 ps against +10.0 ps before
the 220 AND gates. The function at every port
and register that the format keeps is unchanged. A check bound into the
project's bench (tests/revision_c) fails when run fields or a summary reach
a unit of another format, since no output shows it.

Each further measure is a scripted stage of the partition's layout, judged
at placement or at global routing with the traffic window's activity before
routing: the stage's netlist is simulated in the workload run, its nets'
activity in the window is read by the layout tool, and the power is
estimated from the placement or the global routes at TT
(flow/stage_power). The trials and their figures are in the run record
*Revision C: power recovery of the partition*. Operand isolation took the
standard cells from 10.12 to 8.07 mW at global routing. Power recovery in
repair (downsizing and higher threshold voltages on spare setup slack)
saved nothing at TT, where leakage is a few microwatts, and took setup slack;
it is not used. Larger or smaller register clusters, other slew aims and
the tree's non-default rules lowered the clock network's power by 0.01 mW
at best (and raised it by up to 0.13 mW) but moved the insertion delay by
up to 30 ps, so the tree keeps its settings.

What stays fixed
----------------

The partition keeps revision B's outline, pins, pin shapes and order,
obstructions and routing layers, so its abstract is revision B's
(scripts/lef_compare.py: 340 pins, 428 pin shapes and 12 obstruction shapes
compared, no difference), and every timing target of revision B.

The top is frozen, so the partition must look to it as revision B did. The
tree is built on revision B's root cell (a BUFx8 beside the macros' BUFx16f
root at the clock port), given to the tree builder as its root. A first
build that swapped the root after the tree was built came out 9.0 ps later
at SS and 3.2 ps at FF than revision B. Operand isolation changed the
placement, and the register tree came out with 440 um less wire and 5 to
7 ps earlier than before. The tree's own settings move SS about twice as
far as FF, but the wire into and out of the trunk buffer delays both
corners alike, so the trunk buffer is moved 16 um west after the tree is
built (flow/revision_c/clock_trunk_shift.tcl), before the port budgets are
counted from the tree's mean arrival. Every port keeps revision B's cell
beside it (flow/revision_c/port_cells_b.txt, from revision B's DEF), and
the port nets are held from repair, so hold buffers go behind the port
cell. One port, mask_tag[4], had an inverter there in revision B and a
buffer in revision C, and keeps its own. Without this step the top's net
from u_lookup0/mask_tag[1] broke the 320 ps slew limit by 3 ps.

Results of revision C
---------------------

Both revision C configurations passed sign-off (runs mgt_lookup_1125c_full
and mgt_top_1125c_full of release 1.3). The partition draws 31.66 mW in the
traffic window, 40.7% of revision B's 77.88 mW, against the goal of 75%.
The macros' Liberty power fell from 55.95 to 11.81 mW and the standard
cells' from 9.94 to 7.86 mW, most of that by operand isolation, so 44.14 mW
of the 46.22 mW gain rests on the macros' model. Setup is +14.1 ps and hold
+13.8 ps in the partition.

The mean register insertion delay is 252.0 ps at SS and 141.8 ps at FF,
against revision B's 250.5 and 144.3 ps: +1.5 and -2.5 ps, within the 3 ps
bound. Revision B's tree has a late tail of registers at FF that revision
C's lacks, which keeps FF the nearer corner to the bound.

Revision D: repairs of the top
==============================

Revision D repairs three faults of the top that every earlier release
carries, and is the database for tape-out. The partition is revision C's,
unchanged. The repairs are in u_regs (every AXI4-Lite output gated by the
synchronized reset, section Configuration reset alone), in the scrub queue
(the list of repaired words, section Scrubber) and in u_table (the flag
that keeps last_result, section Configuration reset alone). The ID reads
revision 0x03.

The top is laid out again rather than changed by metal. The queue's list
of repaired words alone adds 62 flops (four 11-bit words, four 4-bit counts
and a pointer) and 16 word compares beside the report path into the
queue's entry gates, a path that once read -8.6 ps in the grade's sign-off
(flow/mgt_top_1125/config.mk). The new layout runs revision B's top flow as it
stands (floorplan, pins, spare islands, revision cell and chains), with the
grade's constraints joined to the macros' check derates, over revision C's
partition views. Its spare islands are all free again for a later
metal-only fix.

The block passes sign-off with setup +27.0 ps at SS and hold +16.2 ps at
FF, and flat timing through the partitions with +20.8 and +13.8 ps, all
with the macros' checks at 55 ps.
