# Block top: four lookup partitions, the master tables, table controller, scrubber and registers
include = "signoff/mgt_top.limits.toml"
design = "design.json"

[vars]
lookup_views = "build/mgt_lookup/views"
lookup_results = "build/mgt_lookup/results/asap7/mgt_lookup/base"

[files]
synth = "build/mgt_top/synth/mgt_top.v"
def = "build/mgt_top/results/asap7/mgt_top/base/6_final.def"
gds = "build/mgt_top/results/asap7/mgt_top/base/6_final.gds"

# Activity from the testbench's sustained workload. IR is fed at the bumps:
# each rail has its own 50 um lattice, VSS offset from VDD by 25 um in both
# directions, and each bump is fed at points 4 um apart on its rail's M9
# straps under a 16 um pad. The list is written by scripts/bump_sources.py
# from the final DEF.
[power]
workload = "test=workload"
sources.VDD = [
    ["M9", 56.160, 6.000], ["M9", 48.160, 6.000],  # bump at (50, 0)
    ["M9", 104.160, 6.000], ["M9", 96.160, 6.000],  # bump at (100, 0)
    ["M9", 152.160, 6.000], ["M9", 144.160, 6.000],  # bump at (150, 0)
    ["M9", 200.160, 6.000], ["M9", 192.160, 6.000],  # bump at (200, 0)
    ["M9", 256.160, 6.000], ["M9", 248.160, 6.000],  # bump at (250, 0)
    ["M9", 56.160, 44.000], ["M9", 56.160, 48.000], ["M9", 56.160, 52.000], ["M9", 56.160, 56.000], ["M9", 48.160, 44.000], ["M9", 48.160, 48.000], ["M9", 48.160, 52.000], ["M9", 48.160, 56.000],  # bump at (50, 50)
    ["M9", 104.160, 44.000], ["M9", 104.160, 48.000], ["M9", 104.160, 52.000], ["M9", 104.160, 56.000], ["M9", 96.160, 44.000], ["M9", 96.160, 48.000], ["M9", 96.160, 52.000], ["M9", 96.160, 56.000],  # bump at (100, 50)
    ["M9", 152.160, 44.000], ["M9", 152.160, 48.000], ["M9", 152.160, 52.000], ["M9", 152.160, 56.000], ["M9", 144.160, 44.000], ["M9", 144.160, 48.000], ["M9", 144.160, 52.000], ["M9", 144.160, 56.000],  # bump at (150, 50)
    ["M9", 200.160, 44.000], ["M9", 200.160, 48.000], ["M9", 200.160, 52.000], ["M9", 200.160, 56.000], ["M9", 192.160, 44.000], ["M9", 192.160, 48.000], ["M9", 192.160, 52.000], ["M9", 192.160, 56.000],  # bump at (200, 50)
    ["M9", 256.160, 44.000], ["M9", 256.160, 48.000], ["M9", 256.160, 52.000], ["M9", 256.160, 56.000], ["M9", 248.160, 44.000], ["M9", 248.160, 48.000], ["M9", 248.160, 52.000], ["M9", 248.160, 56.000],  # bump at (250, 50)
    ["M9", 56.160, 94.000], ["M9", 56.160, 98.000], ["M9", 56.160, 102.000], ["M9", 56.160, 106.000], ["M9", 48.160, 94.000], ["M9", 48.160, 98.000], ["M9", 48.160, 102.000], ["M9", 48.160, 106.000],  # bump at (50, 100)
    ["M9", 104.160, 94.000], ["M9", 104.160, 98.000], ["M9", 104.160, 102.000], ["M9", 104.160, 106.000], ["M9", 96.160, 94.000], ["M9", 96.160, 98.000], ["M9", 96.160, 102.000], ["M9", 96.160, 106.000],  # bump at (100, 100)
    ["M9", 152.160, 94.000], ["M9", 152.160, 98.000], ["M9", 152.160, 102.000], ["M9", 152.160, 106.000], ["M9", 144.160, 94.000], ["M9", 144.160, 98.000], ["M9", 144.160, 102.000], ["M9", 144.160, 106.000],  # bump at (150, 100)
    ["M9", 200.160, 94.000], ["M9", 200.160, 98.000], ["M9", 200.160, 102.000], ["M9", 200.160, 106.000], ["M9", 192.160, 94.000], ["M9", 192.160, 98.000], ["M9", 192.160, 102.000], ["M9", 192.160, 106.000],  # bump at (200, 100)
    ["M9", 256.160, 94.000], ["M9", 256.160, 98.000], ["M9", 256.160, 102.000], ["M9", 256.160, 106.000], ["M9", 248.160, 94.000], ["M9", 248.160, 98.000], ["M9", 248.160, 102.000], ["M9", 248.160, 106.000],  # bump at (250, 100)
    ["M9", 56.160, 144.000], ["M9", 56.160, 148.000], ["M9", 56.160, 152.000], ["M9", 56.160, 156.000], ["M9", 48.160, 144.000], ["M9", 48.160, 148.000], ["M9", 48.160, 152.000], ["M9", 48.160, 156.000],  # bump at (50, 150)
    ["M9", 104.160, 144.000], ["M9", 104.160, 148.000], ["M9", 104.160, 152.000], ["M9", 104.160, 156.000], ["M9", 96.160, 144.000], ["M9", 96.160, 148.000], ["M9", 96.160, 152.000], ["M9", 96.160, 156.000],  # bump at (100, 150)
    ["M9", 152.160, 144.000], ["M9", 152.160, 148.000], ["M9", 152.160, 152.000], ["M9", 152.160, 156.000], ["M9", 144.160, 144.000], ["M9", 144.160, 148.000], ["M9", 144.160, 152.000], ["M9", 144.160, 156.000],  # bump at (150, 150)
    ["M9", 200.160, 144.000], ["M9", 200.160, 148.000], ["M9", 200.160, 152.000], ["M9", 200.160, 156.000], ["M9", 192.160, 144.000], ["M9", 192.160, 148.000], ["M9", 192.160, 152.000], ["M9", 192.160, 156.000],  # bump at (200, 150)
    ["M9", 256.160, 144.000], ["M9", 256.160, 148.000], ["M9", 256.160, 152.000], ["M9", 256.160, 156.000], ["M9", 248.160, 144.000], ["M9", 248.160, 148.000], ["M9", 248.160, 152.000], ["M9", 248.160, 156.000],  # bump at (250, 150)
]
sources.VSS = [
    ["M9", 28.160, 19.000], ["M9", 28.160, 23.000], ["M9", 28.160, 27.000], ["M9", 28.160, 31.000], ["M9", 20.160, 19.000], ["M9", 20.160, 23.000], ["M9", 20.160, 27.000], ["M9", 20.160, 31.000],  # bump at (25, 25)
    ["M9", 76.160, 19.000], ["M9", 76.160, 23.000], ["M9", 76.160, 27.000], ["M9", 76.160, 31.000], ["M9", 68.160, 19.000], ["M9", 68.160, 23.000], ["M9", 68.160, 27.000], ["M9", 68.160, 31.000],  # bump at (75, 25)
    ["M9", 132.160, 19.000], ["M9", 132.160, 23.000], ["M9", 132.160, 27.000], ["M9", 132.160, 31.000], ["M9", 124.160, 19.000], ["M9", 124.160, 23.000], ["M9", 124.160, 27.000], ["M9", 124.160, 31.000],  # bump at (125, 25)
    ["M9", 180.160, 19.000], ["M9", 180.160, 23.000], ["M9", 180.160, 27.000], ["M9", 180.160, 31.000], ["M9", 172.160, 19.000], ["M9", 172.160, 23.000], ["M9", 172.160, 27.000], ["M9", 172.160, 31.000],  # bump at (175, 25)
    ["M9", 228.160, 19.000], ["M9", 228.160, 23.000], ["M9", 228.160, 27.000], ["M9", 228.160, 31.000], ["M9", 220.160, 19.000], ["M9", 220.160, 23.000], ["M9", 220.160, 27.000], ["M9", 220.160, 31.000],  # bump at (225, 25)
    ["M9", 28.160, 69.000], ["M9", 28.160, 73.000], ["M9", 28.160, 77.000], ["M9", 28.160, 81.000], ["M9", 20.160, 69.000], ["M9", 20.160, 73.000], ["M9", 20.160, 77.000], ["M9", 20.160, 81.000],  # bump at (25, 75)
    ["M9", 76.160, 69.000], ["M9", 76.160, 73.000], ["M9", 76.160, 77.000], ["M9", 76.160, 81.000], ["M9", 68.160, 69.000], ["M9", 68.160, 73.000], ["M9", 68.160, 77.000], ["M9", 68.160, 81.000],  # bump at (75, 75)
    ["M9", 132.160, 69.000], ["M9", 132.160, 73.000], ["M9", 132.160, 77.000], ["M9", 132.160, 81.000], ["M9", 124.160, 69.000], ["M9", 124.160, 73.000], ["M9", 124.160, 77.000], ["M9", 124.160, 81.000],  # bump at (125, 75)
    ["M9", 180.160, 69.000], ["M9", 180.160, 73.000], ["M9", 180.160, 77.000], ["M9", 180.160, 81.000], ["M9", 172.160, 69.000], ["M9", 172.160, 73.000], ["M9", 172.160, 77.000], ["M9", 172.160, 81.000],  # bump at (175, 75)
    ["M9", 228.160, 69.000], ["M9", 228.160, 73.000], ["M9", 228.160, 77.000], ["M9", 228.160, 81.000], ["M9", 220.160, 69.000], ["M9", 220.160, 73.000], ["M9", 220.160, 77.000], ["M9", 220.160, 81.000],  # bump at (225, 75)
    ["M9", 28.160, 119.000], ["M9", 28.160, 123.000], ["M9", 28.160, 127.000], ["M9", 28.160, 131.000], ["M9", 20.160, 119.000], ["M9", 20.160, 123.000], ["M9", 20.160, 127.000], ["M9", 20.160, 131.000],  # bump at (25, 125)
    ["M9", 76.160, 119.000], ["M9", 76.160, 123.000], ["M9", 76.160, 127.000], ["M9", 76.160, 131.000], ["M9", 68.160, 119.000], ["M9", 68.160, 123.000], ["M9", 68.160, 127.000], ["M9", 68.160, 131.000],  # bump at (75, 125)
    ["M9", 132.160, 119.000], ["M9", 132.160, 123.000], ["M9", 132.160, 127.000], ["M9", 132.160, 131.000], ["M9", 124.160, 119.000], ["M9", 124.160, 123.000], ["M9", 124.160, 127.000], ["M9", 124.160, 131.000],  # bump at (125, 125)
    ["M9", 180.160, 119.000], ["M9", 180.160, 123.000], ["M9", 180.160, 127.000], ["M9", 180.160, 131.000], ["M9", 172.160, 119.000], ["M9", 172.160, 123.000], ["M9", 172.160, 127.000], ["M9", 172.160, 131.000],  # bump at (175, 125)
    ["M9", 228.160, 119.000], ["M9", 228.160, 123.000], ["M9", 228.160, 127.000], ["M9", 228.160, 131.000], ["M9", 220.160, 119.000], ["M9", 220.160, 123.000], ["M9", 220.160, 127.000], ["M9", 220.160, 131.000],  # bump at (225, 125)
    ["M9", 28.160, 169.000], ["M9", 28.160, 173.000], ["M9", 28.160, 177.000], ["M9", 28.160, 181.000], ["M9", 20.160, 169.000], ["M9", 20.160, 173.000], ["M9", 20.160, 177.000], ["M9", 20.160, 181.000],  # bump at (25, 175)
    ["M9", 76.160, 169.000], ["M9", 76.160, 173.000], ["M9", 76.160, 177.000], ["M9", 76.160, 181.000], ["M9", 68.160, 169.000], ["M9", 68.160, 173.000], ["M9", 68.160, 177.000], ["M9", 68.160, 181.000],  # bump at (75, 175)
    ["M9", 132.160, 169.000], ["M9", 132.160, 173.000], ["M9", 132.160, 177.000], ["M9", 132.160, 181.000], ["M9", 124.160, 169.000], ["M9", 124.160, 173.000], ["M9", 124.160, 177.000], ["M9", 124.160, 181.000],  # bump at (125, 175)
    ["M9", 180.160, 169.000], ["M9", 180.160, 173.000], ["M9", 180.160, 177.000], ["M9", 180.160, 181.000], ["M9", 172.160, 169.000], ["M9", 172.160, 173.000], ["M9", 172.160, 177.000], ["M9", 172.160, 181.000],  # bump at (175, 175)
    ["M9", 228.160, 169.000], ["M9", 228.160, 173.000], ["M9", 228.160, 177.000], ["M9", 228.160, 181.000], ["M9", 220.160, 169.000], ["M9", 220.160, 173.000], ["M9", 220.160, 177.000], ["M9", 220.160, 181.000],  # bump at (225, 175)
]

[[mode]]
name = "func"
sdc = ["constraints/mgt_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mgt_top.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by placement"

[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "the registers are 32 bits wide at word-aligned byte addresses, and address bits [1:0] are ignored, as the interface's register map states"

[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n", "cfg_rst_n"]
reason = "asynchronous reset pins, each sampled by a three-flop synchronizer on its own clock"

# The hardened partition, placed four times
[[macro]]
name = "mgt_lookup"
lef = "$lookup_views/mgt_lookup.lef"
lib = { slow = "$lookup_views/mgt_lookup_slow.lib", typical = "$lookup_views/mgt_lookup_typical.lib", fast = "$lookup_views/mgt_lookup_fast.lib" }
gds = "$lookup_results/6_final.gds"
report = "build/signoff/mgt_lookup_full/report.json"
