=====================
Sacele-MGT interface
=====================

Sacele-MGT (mgt_top) takes four streams of group lookups and returns, for
each lookup, the 192-bit link mask of its multicast group. A driver loads
the tables through an AXI4-Lite slave. Four lookup pipes (mgt_lookup) each
hold a copy of the tables, and the top keeps the master copy, writes every
change to all four copies and repairs words whose parity fails.

This document gives what can be seen at the ports and registers. The design
behind it is in *Sacele-MGT specification*, and timing budgets and pin
placement are in *Sacele-MGT integration notes*.

Clocks and edges
================

core_clk runs at 1.0625 GHz (941.18 ps). cfg_clk is core_clk passed through a
clock gate whose enable is the cfg_phase pin. The gate latches cfg_phase
while core_clk is low, so a core_clk rising edge is also a cfg_clk rising
edge when cfg_phase was high in the cycle that ends at that edge. The chip
drives cfg_phase high in every second cycle, which gives cfg_clk at
531.25 MHz in phase with every other block on cfg_clk. A testbench must do
the same. With test_mode high the gate is held open and cfg_clk equals
core_clk, which is only used for scan.

In this document an edge is a rising edge of core_clk unless it is called a
cfg edge. An input is sampled at an edge, and a registered output changes
just after the edge that loads it, so a receiver samples it at the next edge.
In functional operation scan_en and test_mode are held low.

Ports of mgt_top
================

p runs from 0 to 3. Every output is driven from a register. Every s_axi
output then passes one AND gate that holds it at 0 in a cfg reset, see
`Configuration reset`_.

.. list-table::
   :header-rows: 1
   :widths: 24 6 7 10 53

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - core_clk
     - in
     - 1
     -
     - Core clock
   * - cfg_phase
     - in
     - 1
     - core_clk
     - Enable of the cfg_clk gate, high in every second cycle
   * - core_rst_n
     - in
     - 1
     - none
     - Core reset, active low, synchronized inside
   * - cfg_rst_n
     - in
     - 1
     - none
     - Configuration reset, active low, synchronized inside on cfg_clk
   * - hdr<p>_valid
     - in
     - 1
     - core_clk
     - A lookup for pipe p is present
   * - hdr<p>_group
     - in
     - 10
     - core_clk
     - Group ID, 0 to 1,023
   * - hdr<p>_tag
     - in
     - 16
     - core_clk
     - Cell tag, returned with the mask
   * - mask<p>_valid
     - out
     - 1
     - core_clk
     - A result for pipe p is present
   * - mask<p>_tag
     - out
     - 16
     - core_clk
     - Tag of the lookup, 0 while valid is low
   * - mask<p>_links
     - out
     - 192
     - core_clk
     - Link mask (bit l is link l), 0 while valid is low
   * - mask<p>_err
     - out
     - 1
     - core_clk
     - The lookup met a table error, 0 while valid is low
   * - link_up
     - in
     - 192
     - core_clk
     - Link status, bit l high when link l may carry cells
   * - s_axi_awvalid, s_axi_awready
     - in, out
     - 1, 1
     - cfg_clk
     - Write address handshake
   * - s_axi_awaddr
     - in
     - 12
     - cfg_clk
     - Write byte address
   * - s_axi_wvalid, s_axi_wready
     - in, out
     - 1, 1
     - cfg_clk
     - Write data handshake
   * - s_axi_wdata, s_axi_wstrb
     - in
     - 32, 4
     - cfg_clk
     - Write data and byte strobes
   * - s_axi_bvalid, s_axi_bready
     - out, in
     - 1, 1
     - cfg_clk
     - Write response handshake
   * - s_axi_bresp
     - out
     - 2
     - cfg_clk
     - 0 OKAY, 2 SLVERR, 0 while bvalid is low
   * - s_axi_arvalid, s_axi_arready
     - in, out
     - 1, 1
     - cfg_clk
     - Read address handshake
   * - s_axi_araddr
     - in
     - 12
     - cfg_clk
     - Read byte address
   * - s_axi_rvalid, s_axi_rready
     - out, in
     - 1, 1
     - cfg_clk
     - Read data handshake
   * - s_axi_rdata, s_axi_rresp
     - out
     - 32, 2
     - cfg_clk
     - Read data and response, 0 while rvalid is low
   * - irq
     - out
     - 1
     - cfg_clk
     - Interrupt, active high, level
   * - scan_en
     - in
     - 1
     - core_clk
     - Scan shift enable, also the test enable of every clock gate
   * - test_mode
     - in
     - 1
     - core_clk
     - Holds the cfg_clk gate open
   * - scan_in
     - in
     - 22
     - core_clk
     - Chain inputs, [4p+3:4p] to pipe p, [21:16] to the top's own chains
   * - scan_out
     - out
     - 22
     - core_clk
     - Chain outputs, same mapping, tied to 0 in the RTL

The chains are stitched in layout, so in the netlist scan_out carries the
last flop of each chain and toggles in functional operation. A functional
testbench must not check it.

Lookups
=======

Timing
------

A lookup is a cycle in which hdr<p>_valid is high. There is no back-pressure
and every pipe takes one lookup per cycle. A header sampled at edge s is
answered by mask<p>_* loaded at edge s+8, which a receiver samples at edge
s+9, so the latency is 9 cycles. Results come out in the order their headers
went in, and each pipe answers only its own headers. In every cycle with no
result, mask<p>_valid is low and the other mask<p>_* outputs are 0.

The mask is ANDed with link_up. The link_up value applied to the lookup
sampled at edge s is the one sampled at edge s+6. In general a change of
link_up sampled at edge t affects the masks loaded at edge t+2 and later.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 30 40 10 20

   * - Pointer entry of the group
     - mask<p>_links
     - mask<p>_err
     - Error report
   * - Empty
     - 0
     - 0
     - none
   * - Run list, bitmap or dense, no error
     - The group's mask AND link_up
     - 0
     - none
   * - Any word read with a parity error, or length field 7
     - 0
     - 1
     - one, see `Lookup errors`_

mask<p>_valid is high and mask<p>_tag carries the header's tag in every case.

Table formats
=============

The tables hold 1,024 groups. Every parity bit is even, so the XOR of the
protected bits including the parity bit is 0. Table commands compute every
parity bit, so the driver writes only data.

Pointer table
-------------

The pointer table has 256 words of 64 bits. Word w holds the entries of
groups 4w to 4w+3, with the entry of group 4w+i at bits [16i+15:16i].

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Bits
     - Field
     - Meaning
   * - [15]
     - parity
     - Even parity over the 16-bit entry
   * - [14:13]
     - format
     - 0 empty, 1 run list, 2 bitmap, 3 dense
   * - [12:10]
     - length
     - Record length in half-words minus 1. The value 7 is illegal in every
       format and makes the lookup an error
   * - [9:0]
     - first
     - Run list and bitmap: first half-word of the record, 0 to 1,023
   * - [5:0]
     - row
     - Dense: dense row, 0 to 63 (bits [9:6] are ignored)

For an empty entry the length and first fields are ignored, apart from the
check for length 7.

Record store
------------

The record store has 512 words of 64 bits, which are 1,024 half-words of 32
bits. Half-word h is bits [32(h mod 2)+31 : 32(h mod 2)] of word h/2 (integer
division). Bit 31 of each half-word is even parity over its bits 30:0.

A record of length L (1 to 7) starting at half-word f is made of half-words
f, f+1, ..., f+L-1, taken modulo 1,024. Its payload is the 31 data bits of
each half-word in order, so payload[31j+30:31j] is bits 30:0 of half-word
f+j. Payload bits beyond 31L read as 0. Only the record's own half-words are
parity checked.

The record store holds 1,024 half-words and no more. Records may be shared by
groups with equal masks, and an empty or dense group uses no record.

Run list (format 1)
-------------------

payload[3:0] is the run count c. Run i sits at payload[16i+19:16i+4], with
its first link in the low byte and its last link in the high byte. Links
first to last, both included, are set. A run whose first link is greater
than its last link sets nothing, and link numbers from 192 to 255 set
nothing. Only runs 0 to min(c, N_RUN)-1 are decoded, where N_RUN is the
number of run decoders in a pipe, 12 in this design. A run past the end of
the record reads as first 0, last 0 and sets link 0. A record of L
half-words holds at most (31L-4)/16 runs, so seven half-words hold 13.

Example: links 0 to 47 as one run give payload 0x0002_F001 (count 1, first 0,
last 0x2F). Its parity bit is 0, so the half-word is 0x0002_F001 and the
record has length 1 (length field 0).

Two-level bitmap (format 2)
---------------------------

payload[23:0] is the summary, in which bit k stands for mask byte k (links
8k to 8k+7). Leaf j sits at payload[24+8j+7:24+8j]. Byte k of the mask is
leaf number popcount(summary[k-1:0]) when summary bit k is set, and 0 when it
is clear, so the leaves are the non-zero bytes in ascending order. Bit b of
byte k is link 8k+b. A full bitmap (24 leaves) takes 216 payload bits, which
fit in seven half-words.

Example: links 3, 17, 18 and 100 give summary 0x00_1005 (bytes 0, 2 and 12)
and leaves 0x08, 0x06 and 0x10. The payload is 48 bits long and fills two
half-words, 0x0800_1005 and 0x8000_200C (the second has parity bit 1). Stored
from half-word 0x123, the pointer entry is 0x4523.

Dense (format 3)
----------------

The dense store has 64 rows of 192 bits. Row r holds the mask itself, link l
at bit l. It is kept as three words of 64 bits (word k holds links 64k to
64k+63), each with its own even parity bit. The pointer entry of a dense group
stored in row 5 is 0x6005.

Lookup errors
=============

A lookup checks the parity of the pointer entry it uses, of every half-word
of its record and, for a dense group, of the three words of its row. A
failed check, or a length field of 7, sets mask<p>_err, forces the mask to 0
and sends one error report to the scrubber. When several checks fail, the
report names the first in this order: the pointer entry (or its length
field), then the record's half-words in record order, then dense words 0, 1
and 2. The report names the word that holds the failing entry or half-word.

The scrubber repairs the word in all four copies from the master, see `Table
maintenance`_. A lookup of the same word before the repair may fail again,
and those reports are merged with the first.

Registers
=========

The registers sit on cfg_clk. They are 32 bits wide at word-aligned byte
addresses. Address bits [1:0] are ignored.

.. list-table::
   :header-rows: 1
   :widths: 9 14 13 16 48

   * - Offset
     - Name
     - Access
     - Reset value
     - Content
   * - 0x000
     - ID
     - RO
     - see `Revisions`_
     - Block identifier and revision
   * - 0x004
     - CTRL
     - RW
     - 0 (cfg)
     - Error reports and walk
   * - 0x008
     - STATUS
     - RO
     - see below
     - Command and table state
   * - 0x00C
     - CMD
     - RW
     - 0 (cfg)
     - A write starts a table command, a read returns the last accepted one
   * - 0x010 to 0x024
     - WDATA0 to WDATA5
     - RW
     - 0 (cfg)
     - Command data
   * - 0x030 to 0x048
     - RDATA0 to RDATA6
     - RO
     - undefined
     - Result of the last read command
   * - 0x050
     - INJECT
     - RW
     - 0 (cfg)
     - Parity injection
   * - 0x054
     - ERRLOG
     - RO, a write clears
     - 0 (cfg)
     - First master parity error
   * - 0x058
     - REPAIRS
     - RO
     - 0 (cfg)
     - Repairs made for error reports
   * - 0x05C
     - IRQ_STATUS
     - W1C
     - 0 (cfg)
     - Interrupt causes
   * - 0x060
     - IRQ_ENABLE
     - RW
     - 0 (cfg)
     - Interrupt enables

"(cfg)" means the value is set by the cfg reset alone, and a core reset keeps
it. RDATA is not reset and is defined only once a read command has finished.
Every bit that the field tables below do not list reads as 0 and ignores
writes. Any other offset is unmapped.

.. list-table:: CTRL
   :header-rows: 1
   :widths: 10 20 70

   * - Bits
     - Field
     - Meaning
   * - [0]
     - report_en
     - Error reports are taken and the background walk runs. Set it after the
       first CLEAR_ALL
   * - [1]
     - walk_pause
     - Stops the background walk where it is

.. list-table:: STATUS
   :header-rows: 1
   :widths: 10 16 74

   * - Bits
     - Field
     - Meaning
   * - [0]
     - busy
     - A driver command is accepted and not yet finished. Work of the
       scrubber never sets it. 0 after a core reset
   * - [1]
     - syncing
     - 1 in reads performed from edge A+4 of a core reset (see `Core
       reset`_) until the synchronizing pass after it has finished
   * - [2]
     - core_reset
     - 1 in reads performed at edges A+3 to R+2 of a core reset
   * - [5:4]
     - last_result
     - Outcome of the most recent driver command: 0 none, 1 done, 2 abandoned
       by a core reset. A cfg reset sets it to 0 unless a command is
       outstanding, which then ends with 1, or 2 if a core reset abandons
       it, and keeps that value after the cfg reset (from revision 0x03;
       earlier revisions read 0 after such a reset). After power-up it is
       undefined until the first command ends

.. list-table:: CMD
   :header-rows: 1
   :widths: 10 16 74

   * - Bits
     - Field
     - Meaning
   * - [3:0]
     - opcode
     - See `Table commands`_
   * - [24:16]
     - address
     - Word or row of the command

.. list-table:: INJECT
   :header-rows: 1
   :widths: 10 16 74

   * - Bits
     - Field
     - Meaning
   * - [0]
     - armed
     - The next accepted write command stores wrong parity. Clears when that
       command is accepted
   * - [3:1]
     - target
     - 0 to 3 select the copy in pipe 0 to 3, 4 the master, and 5 to 7
       nothing
   * - [7:4]
     - bits
     - Bit i selects the parity bit of entry i (PTR_WRITE), half-word i
       (REC_WRITE, i = 0, 1) or word i (DENSE_WRITE, i = 0 to 2)

.. list-table:: ERRLOG
   :header-rows: 1
   :widths: 10 16 74

   * - Bits
     - Field
     - Meaning
   * - [31]
     - valid
     - A master parity error is logged. Later errors are not logged until a
       write to ERRLOG (any data, any strobes) clears it
   * - [17:16]
     - table
     - 0 pointer, 1 record, 2 dense
   * - [8:0]
     - word
     - Pointer word 0 to 255, record word 0 to 511 or dense row 0 to 63

.. list-table:: Other registers
   :header-rows: 1
   :widths: 18 10 72

   * - Register
     - Bits
     - Meaning
   * - REPAIRS
     - [15:0]
     - Words repaired in answer to error reports, held at 0xFFFF when it
       would overflow. Walk steps and the synchronizing pass are not counted
   * - IRQ_STATUS
     - [0]
     - A master parity error was found (every time, logged or not)
   * - IRQ_STATUS
     - [1]
     - STATUS.busy fell (a command finished or was abandoned)
   * - IRQ_STATUS
     - [2]
     - lookup_error: a lookup in some pipe ended with mask<p>_err = 1
       (revision 0x02 and later, see `Lookup-error interrupt`_)
   * - IRQ_ENABLE
     - [1:0], and [2] from revision 0x02
     - Enable of each IRQ_STATUS bit

irq is a register loaded with the OR of IRQ_STATUS AND IRQ_ENABLE, so it
follows a change of either one cfg edge later.

Lookup-error interrupt
----------------------

From revision 0x02, IRQ_STATUS[2] is set for every lookup that ends with
mask<p>_err = 1 in any pipe, errors in consecutive core cycles included, and
whether or not CTRL.report_en is 1. Let E be the edge that loads
mask<p>_err = 1. The bit is set at the first cfg edge X among E+2 and E+3, so
a read performed after X returns 1, and irq follows at the next cfg edge when
IRQ_ENABLE[2] is 1. A write of 1 to IRQ_STATUS[2] clears it, and a new error
at the same cfg edge leaves it set. The cfg reset clears IRQ_STATUS[2] and
IRQ_ENABLE[2], and a core reset keeps both, as for the other bits marked
(cfg). Errors of lookups loaded while the cfg reset holds the registers (cfg
edges A+3 to R+2) are lost.

Revisions
---------

ID[31:8] reads 0x4D47_54 in every revision, and ID[7:0] gives the revision.
The revision field names what software sees at the AXI4-Lite port and the
registers, not the mask set, and moves only when that changes. Revision C
re-hardens the partition for power and changes only the partition's masks,
so it reads 0x02 as the ECO'd revision B does, and a driver for 0x02 needs
nothing new.

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - Database
     - ID
     - Register fields
   * - Release 1.0, release 1.1 and revision B
     - 0x4D47_5401
     - IRQ_STATUS[1:0] and IRQ_ENABLE[1:0]. Bit 2 of both reads 0 and
       ignores writes
   * - Revision B with the lookup-error interrupt (metal-only ECO)
     - 0x4D47_5402
     - IRQ_STATUS[2:0] and IRQ_ENABLE[2:0]
   * - Revision C (revision B's ECO'd top with the power-recovered
       partition)
     - 0x4D47_5402
     - As the ECO'd revision B
   * - Revision D (a new top over revision C's partition)
     - 0x4D47_5403
     - As 0x02, with the repairs below

Revision 0x03 holds every s_axi output at 0 in a cfg reset, as `Configuration
reset`_ states, whereas earlier revisions still answer a transfer performed at
cfg edge A+2 at cfg edge A+3. Revision 0x03 also keeps a repaired word merged
with the reports of lookups that read it before the repair, and keeps
last_result through a cfg reset in which the outstanding command ends.

AXI4-Lite behaviour
===================

The slave holds one write and one read. AW and W are taken independently, in
either order or together. An AW, W or AR is held from the cfg edge after its
handshake. awready is low while an AW is held and wready while a W is held.
The write is performed at the first cfg edge after both its handshakes and
after the previous write's B handshake, and both readies rise again after that
edge. arready is low while a read is held. The read is performed at the first
cfg edge after its AR handshake and after the previous read's R handshake, and
arready then rises again. Reads and writes run independently of each other,
and responses come in order. A testbench waits for bvalid and rvalid rather
than counting cycles.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Access
     - Response and effect
   * - Read or write of an unmapped offset
     - SLVERR, no effect, read data 0
   * - Write of a RO register (ID, STATUS, RDATA, REPAIRS)
     - OKAY, ignored
   * - Write of a RW register
     - OKAY, each byte written where its strobe is set
   * - Write of IRQ_STATUS
     - OKAY, bits written as 1 in strobed bytes are cleared
   * - Write of ERRLOG
     - OKAY, ERRLOG cleared whatever the data and strobes
   * - Write of CMD with wstrb other than 4'hF
     - SLVERR, nothing starts, CMD unchanged
   * - Write of CMD otherwise
     - See `Table commands`_

Table commands
==============

Opcodes
-------

A command is started by writing CMD. Its data is taken from WDATA0 to WDATA5
when the command is accepted. An address beyond the table named (a pointer
word above 255 or a dense row above 63) gets SLVERR like an unknown opcode,
and CLEAR_ALL ignores the address. Every parity bit is computed by the
block, and the parity bit positions of the data given are ignored.

.. list-table::
   :header-rows: 1
   :widths: 6 16 16 62

   * - Op
     - Name
     - Address
     - Data and result
   * - 1
     - PTR_WRITE
     - Pointer word 0 to 255
     - WDATA0[15:0] entry 4w, WDATA0[31:16] entry 4w+1, WDATA1[15:0] entry
       4w+2, WDATA1[31:16] entry 4w+3. All four entries are written
   * - 2
     - REC_WRITE
     - Record word 0 to 511
     - WDATA0[30:0] half-word 2w, WDATA1[30:0] half-word 2w+1
   * - 3
     - DENSE_WRITE
     - Dense row 0 to 63
     - WDATAj holds links 32j to 32j+31, j = 0 to 5
   * - 4
     - READ_PTR
     - Pointer word
     - RDATA0 = master word bits 31:0, RDATA1 = bits 63:32
   * - 5
     - READ_REC
     - Record word
     - RDATA0 = half-word 2w, RDATA1 = half-word 2w+1
   * - 6
     - READ_DENSE
     - Dense row
     - RDATA0 to RDATA5 = links 32j to 32j+31, RDATA6[2:0] = parity bits of
       words 0 to 2
   * - 7
     - CLEAR_ALL
     - ignored
     - Writes 0 to every master and copy word, and empties the list of bad
       master words. 0 has good parity and is an empty pointer entry
   * - other
     -
     -
     - SLVERR, nothing starts (as for an address out of range)

Read commands return the master word as stored, parity bits included, and do
not check it. RDATA words that a read command does not name are undefined.

Acceptance
----------

A CMD write with a legal opcode and address and full strobes is answered as
follows.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - State when the write is performed
     - Outcome
   * - STATUS.busy = 1
     - SLVERR. Nothing starts, and CMD, WDATA and INJECT are unchanged
   * - Core side in reset (STATUS.core_reset = 1)
     - SLVERR. Nothing starts
   * - Synchronizing pass running
     - OKAY and busy. The command runs when the pass has finished
   * - Otherwise
     - OKAY and busy

Before the OKAY response can be taken, the block copies the command, its data
and the INJECT setting into a holding register, so the driver may rewrite
WDATA and INJECT as soon as the response arrives. CMD then reads back the
accepted command. busy stays 1 until the command has finished, and last_result
then reads 1. A read command's RDATA is valid once busy reads 0 with
last_result 1.

A command never takes effect in part. A write command changes whole 64-bit
words (a dense row is three words), and every word reaches the master and
all four copies.

When the command has finished, a lookup whose header is sampled 8 or more
edges after the R handshake that returned busy = 0 reads the new words. A
lookup sampled at or before the edge of the last handshake of the CMD write
reads only old words. A lookup in between reads each word either old or new.
The words of a dense row are written to the copies on three successive
cycles, so such a lookup can see some of the row's 64-link words new and the
others old. Repair and CLEAR_ALL writes follow the same rule. After a
synchronizing pass, a lookup sampled 8 or more edges after the R handshake
that returned syncing = 0 reads every word as the pass copied it.

Without repairs waiting and outside a synchronizing pass, a command finishes
within 64 edges of acceptance. CLEAR_ALL runs for 961 edges, in which it
writes the 960 copy words one an edge and every master word alongside, and
finishes within 1,000 edges of acceptance.

Updates by the driver
---------------------

A group whose record or dense row changes is updated make-before-break. The
driver writes the new record, or dense row, into half-words or a row that no
pointer entry refers to, and then writes the pointer word. It may reuse the
old words 16 core cycles after the pointer write has finished. A pointer
word is always written whole, from the driver's own copy of the table, so the
other three entries are rewritten with their current values. Each lookup then
sees its group either entirely old or entirely new.

Parity injection
----------------

While INJECT.armed is 1, the next write command (PTR_WRITE, REC_WRITE or
DENSE_WRITE) to be accepted stores the selected parity bits inverted, in the
chosen copy only or in the master only. Every other copy, and the rest of the
word, is written correctly. armed reads 0 from the acceptance on. Read
commands, CLEAR_ALL and commands answered with SLVERR neither use nor clear
it.

An inverted bit in a copy is seen by the first lookup in that pipe that uses
the entry, half-word or dense word. An inverted bit in the master is seen by
the next repair or walk step that reads the word, and READ_PTR, READ_REC or
READ_DENSE return it as stored.

Table maintenance
=================

Priorities
----------

The table controller runs one operation at a time and never splits one. A
repair or walk step reads the master word, checks its parity and writes it
to all four copies as one operation. The order is:

#. the synchronizing pass,
#. repairs,
#. a driver command,
#. the background walk.

A waiting driver command always runs in the slot after a repair, so a
stream of repairs slows commands down but cannot hold them off.

Error reports and repairs
-------------------------

Each pipe sends at most one report per cycle. Reports are ignored while
CTRL.report_en is 0 and during the synchronizing pass. The report of a lookup
sampled at edge s reaches the scrubber at edge s+9 and is ignored unless
report_en, as written by CTRL writes performed at edge s+8 or earlier, is 1.
Words already queued when report_en is cleared are still repaired. The
scrubber queues up to 8 distinct copy words. Reports arriving in one cycle are
taken in pipe order 0 to 3. A report is dropped when its word is already
queued or being repaired, when its word is on the bad-master list, or when the
queue is full. A dropped word is repaired later by the walk or by a later
report.

A word counts as being repaired from the report that queues it until 12
edges after the edge C of its repair's parity check (the edge at which
REPAIRS counts it), or until a driver write of the word, if that comes
first. The repair's write reaches the copies by C+2, so a lookup sampled at
C+2 or later reads the repaired word, and the reports of every lookup that
read the old one arrive by C+10 and are merged with the first. This holds
from revision 0x03; earlier revisions forget the word at C.

A repair whose master word has good parity writes it to all four copies and
adds one to REPAIRS. When the master word is bad, the repair writes nothing,
sets IRQ_STATUS[0], logs the word in ERRLOG if ERRLOG is empty, and puts the
master word on the bad-master list. The list holds 4 words, and a fifth
replaces the oldest. A driver write to a listed master word, or CLEAR_ALL,
takes it off. For the dense store the list holds the dense word that failed,
since a repair checks only the parity of the word it copies, and a driver
write of the row takes all three of its words off.

Background walk
---------------

While report_en is 1, walk_pause is 0 and nothing else is waiting, the walk
repairs one copy word every 64 edges, whether or not it is damaged. It runs
through pointer words 0 to 255, record words 0 to 511 and then dense rows 0 to
63 (words 0, 1 and 2 of each row), and starts again. A full round takes
61,440 edges. The walk finds master errors as a repair does and is not
counted in REPAIRS. A walk step on a word that is on the bad-master list
writes no copy, and whether it reports the error again is free. A core reset
sends it back to pointer word 0, and walk_pause keeps its place.

Synchronizing pass
------------------

After every core reset the controller copies every master word to all four
copies (256 pointer words, 512 record words and 192 dense words). The pass
copies words as stored, parity bits included, without checking them. The
master holds random contents after power-up, and the pass must not log them.
A bad master word therefore reaches every copy as it is, and is found later,
when a lookup reports it or the walk reaches it. The pass copies one word an
edge and ends within 1,000 edges after the reset ends (edge R below), and
STATUS.syncing then reads 0.

Resets
======

Core reset
----------

Let A be the first edge at which core_rst_n is sampled low and R the first
edge at which it is sampled high again. core_rst_n must stay low for at least
4 edges (R ≥ A+4). For a pin that changes away from the edges these numbers
are exact, and an asynchronous change may move A or R by one edge.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Header sampled at edge s
     - Result
   * - s ≤ A-6
     - Completes normally
   * - A-5 ≤ s ≤ R+4
     - Dropped, no result ever appears
   * - s ≥ R+5
     - Accepted

mask<p>_valid is low after every edge from A+3 to R+12. The first accepted
header, sampled at R+5, is answered at edge R+13.

A core reset abandons the driver command in progress between two words, so no
word is half-written. last_result then reads 2, and IRQ_STATUS[1] is set as
for a finished command. A CMD write performed at edges A+3 to R+2 gets SLVERR.
A command accepted at edge A+2 or earlier either finishes before the reset
acts (last_result 1) or is abandoned (last_result 2). The reset empties the
scrubber's queue and its bad-master list and sends the walk back to its start.
After it, the synchronizing pass makes every copy equal to the master, since a
write that reached the master may have missed a copy. Until the pass ends, a
lookup of a word that was being written when the reset came may return its old
value. Table contents are kept, and so is every register marked (cfg) in the
register table, ERRLOG and REPAIRS included.

Configuration reset
-------------------

Let A and R be the first cfg edges at which cfg_rst_n is sampled low and high
again. cfg_rst_n must stay low for at least 4 cfg edges. The registers take
their reset values at cfg edges A+3 to R+2.

The s_axi outputs (s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid,
s_axi_bresp, s_axi_rvalid, s_axi_rdata and s_axi_rresp) are 0 from just after
cfg edge A+2 until the registers leave reset, so no handshake completes at cfg
edge A+3 or later while the registers are in reset. The readies rise again
after cfg edge R+2 or R+3. A transfer whose handshake completed at cfg edge
A+2 or earlier and whose response had not been given by then may or may not
have taken effect, and its response is lost. A transfer presented in the first
cycle after cfg_rst_n rises waits for ready and is then served normally.

A cfg reset never starts a command. Lookups, and a command already accepted,
go on through it. STATUS.busy stays 1 until that command finishes, and a CMD
write meanwhile gets SLVERR. Because CTRL returns to 0, error reports are
ignored and the walk stops until the driver sets report_en again.

Power-up
--------

Both resets are asserted together for at least 4 cfg edges, with core_clk
running and cfg_phase toggling, and released in either order. The SRAMs power
up with random contents, so lookups return undefined results until the first
CLEAR_ALL has finished. The driver then waits for syncing = 0, runs
CLEAR_ALL, waits for busy = 0, sets CTRL.report_en and loads the tables.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Requests
     - Outcome
   * - A lookup reads a copy word at the edge a table write lands on it
     - The lookup gets the old word
   * - A lookup reads a dense row at the edge its parity bit is written
     - The lookup gets the old parity bit, with the old word
   * - Lookups in different pipes, same group, same cycle
     - Independent, each sees the word its own copy holds
   * - An AXI read and a write performed at the same cfg edge on one
       register (for example, the AR handshake at the same edge as the
       write's last handshake, with no responses waiting)
     - The read returns the value from before the write
   * - A read performed at a later edge than the write
     - The read returns the written value (RW registers)
   * - A W1C write to IRQ_STATUS and a new event on the same bit at one edge
     - The bit stays set
   * - An ERRLOG clear and a new master error at one edge
     - Order free. The error may or may not be logged, and IRQ_STATUS[0]
       is set in both cases
   * - CMD written while busy
     - SLVERR, nothing changes
   * - CMD written while the core side is in reset
     - SLVERR
   * - CMD written during the synchronizing pass
     - OKAY, held until the pass ends
   * - Four pipes report in one cycle
     - Taken in pipe order 0 to 3. A duplicate of a queued word or of the
       word under repair is dropped, and so is a report that finds the queue
       full
   * - A repair and a waiting driver command
     - The repair runs first, then the command, then the next repair
   * - A walk step and anything else
     - The walk waits
   * - INJECT armed, then several commands
     - The first accepted write command is hit. Reads, CLEAR_ALL and
       rejected commands are not
   * - INJECT written while a command is running
     - Applies to the next command accepted
   * - A report for a word on the bad-master list
     - Dropped until a driver write to that word or CLEAR_ALL
   * - A driver write and a repair of the same word
     - Whichever runs second leaves the master value in every copy

Ports of mgt_lookup
===================

The partition is placed four times. The top connects u_lookup<p> to the
header and scan pins of pipe p. Every input except the headers comes from a
register in the top, and every output goes to one.

.. list-table::
   :header-rows: 1
   :widths: 18 6 7 69

   * - Port
     - Dir
     - Width
     - Function
   * - core_clk
     - in
     - 1
     - Core clock
   * - rst_n
     - in
     - 1
     - Core reset from the top, synchronous, active low, registered once more
       inside
   * - hdr_valid, hdr_group, hdr_tag
     - in
     - 1, 10, 16
     - Header, sampled at E0 by the block's pin registers
   * - mask_valid, mask_tag, mask_links, mask_err
     - out
     - 1, 16, 192, 1
     - Result, loaded at E7 every cycle, data 0 while valid is low
   * - tw_valid
     - in
     - 1
     - Table write present
   * - tw_sel
     - in
     - 4
     - Macro to write, encoded as below
   * - tw_row
     - in
     - 7
     - Row in that macro
   * - tw_data
     - in
     - 64
     - Word to write, parity bits included
   * - tw_dpar
     - in
     - 1
     - Parity bit of a dense word, ignored for other macros
   * - perr_valid, perr_sel, perr_row
     - out
     - 1, 4, 7
     - Error report, one cycle, same encoding as the table-write bus
   * - scan_en, test_mode
     - in
     - 1, 1
     - Scan enable (test enable of every clock gate) and test mode
   * - scan_in, scan_out
     - in, out
     - 4, 4
     - Chains 0 to 3, stitched in layout, scan_out tied to 0 in the RTL

The table-write bus is registered at the partition input and written to the
macro at the next edge. The parameter N_RUN (6 to 12, default 12) sets the
number of run decoders.

.. list-table:: tw_sel and perr_sel
   :header-rows: 1
   :widths: 12 22 66

   * - Value
     - Macro
     - Row
   * - 0, 1
     - ptr0, ptr1
     - Pointer word w is in ptr(w/128) at row w mod 128
   * - 2 to 5
     - Record bank 0 to 3
     - Record word w is in bank w mod 4 at row w/4
   * - 6 to 8
     - Dense word 0 to 2
     - Row r (tw_row[6] = 0). tw_dpar goes to parity bit [r][k] for word k
