# Block top of revision D: revision B's top laid out again with three
# repairs of its RTL, on revision B's floorplan, pins, spare islands,
# revision cell and chains, over four copies of revision C's partition. The
# SRAM macros' setup and hold checks are derated in both modes. It runs the
# patched testbench on the block's sources and measures power in the
# traffic window.
include = ["signoff/mgt_top.limits.toml"]
name = "mgt_top_1125d"
design = "designs/mgt_top_1125d.json"

[vars]
kit = "build/kit/asap7"
lookup_views = "build/mgt_lookup_1125c/views"
lookup_results = "build/mgt_lookup_1125c/results/asap7/mgt_lookup/base"

[files]
synth = "build/mgt_top_1125d/synth/mgt_top.v"
def = "build/mgt_top_1125d/results/asap7/mgt_top/base/6_final.def"
gds = "build/mgt_top_1125d/results/asap7/mgt_top/base/6_final.gds"


# Activity from the testbench's sustained workload, in the traffic window
# (the partition's), so that IR is judged at that power. IR is fed at the bumps:
# each rail has its own 50 um lattice, VSS offset from VDD by 25 um in both
# directions, and each bump is fed at points 4 um apart on its rail's M9
# straps under a 16 um pad. The list is written by scripts/bump_sources.py
# from the final DEF.
[power]
workload = "test=workload"
from_ns = 26037.492
to_ns = 28718.364
sources.VDD = [
    ["M9", 6.160, 6.000],  # bump at (0, 0)
    ["M9", 54.160, 6.000], ["M9", 46.160, 6.000],  # bump at (50, 0)
    ["M9", 102.160, 6.000], ["M9", 94.160, 6.000],  # bump at (100, 0)
    ["M9", 150.160, 6.000], ["M9", 142.160, 6.000],  # bump at (150, 0)
    ["M9", 206.160, 6.000], ["M9", 198.160, 6.000],  # bump at (200, 0)
    ["M9", 254.160, 6.000], ["M9", 246.160, 6.000],  # bump at (250, 0)
    ["M9", 6.160, 44.000], ["M9", 6.160, 48.000], ["M9", 6.160, 52.000], ["M9", 6.160, 56.000],  # bump at (0, 50)
    ["M9", 54.160, 44.000], ["M9", 54.160, 48.000], ["M9", 54.160, 52.000], ["M9", 54.160, 56.000], ["M9", 46.160, 44.000], ["M9", 46.160, 48.000], ["M9", 46.160, 52.000], ["M9", 46.160, 56.000],  # bump at (50, 50)
    ["M9", 102.160, 44.000], ["M9", 102.160, 48.000], ["M9", 102.160, 52.000], ["M9", 102.160, 56.000], ["M9", 94.160, 44.000], ["M9", 94.160, 48.000], ["M9", 94.160, 52.000], ["M9", 94.160, 56.000],  # bump at (100, 50)
    ["M9", 150.160, 44.000], ["M9", 150.160, 48.000], ["M9", 150.160, 52.000], ["M9", 150.160, 56.000], ["M9", 142.160, 44.000], ["M9", 142.160, 48.000], ["M9", 142.160, 52.000], ["M9", 142.160, 56.000],  # bump at (150, 50)
    ["M9", 206.160, 44.000], ["M9", 206.160, 48.000], ["M9", 206.160, 52.000], ["M9", 206.160, 56.000], ["M9", 198.160, 44.000], ["M9", 198.160, 48.000], ["M9", 198.160, 52.000], ["M9", 198.160, 56.000],  # bump at (200, 50)
    ["M9", 254.160, 44.000], ["M9", 254.160, 48.000], ["M9", 254.160, 52.000], ["M9", 254.160, 56.000], ["M9", 246.160, 44.000], ["M9", 246.160, 48.000], ["M9", 246.160, 52.000], ["M9", 246.160, 56.000],  # bump at (250, 50)
    ["M9", 6.160, 94.000], ["M9", 6.160, 98.000], ["M9", 6.160, 102.000], ["M9", 6.160, 106.000],  # bump at (0, 100)
    ["M9", 54.160, 94.000], ["M9", 54.160, 98.000], ["M9", 54.160, 102.000], ["M9", 54.160, 106.000], ["M9", 46.160, 94.000], ["M9", 46.160, 98.000], ["M9", 46.160, 102.000], ["M9", 46.160, 106.000],  # bump at (50, 100)
    ["M9", 102.160, 94.000], ["M9", 102.160, 98.000], ["M9", 102.160, 102.000], ["M9", 102.160, 106.000], ["M9", 94.160, 94.000], ["M9", 94.160, 98.000], ["M9", 94.160, 102.000], ["M9", 94.160, 106.000],  # bump at (100, 100)
    ["M9", 150.160, 94.000], ["M9", 150.160, 98.000], ["M9", 150.160, 102.000], ["M9", 150.160, 106.000], ["M9", 142.160, 94.000], ["M9", 142.160, 98.000], ["M9", 142.160, 102.000], ["M9", 142.160, 106.000],  # bump at (150, 100)
    ["M9", 206.160, 94.000], ["M9", 206.160, 98.000], ["M9", 206.160, 102.000], ["M9", 206.160, 106.000], ["M9", 198.160, 94.000], ["M9", 198.160, 98.000], ["M9", 198.160, 102.000], ["M9", 198.160, 106.000],  # bump at (200, 100)
    ["M9", 254.160, 94.000], ["M9", 254.160, 98.000], ["M9", 254.160, 102.000], ["M9", 254.160, 106.000], ["M9", 246.160, 94.000], ["M9", 246.160, 98.000], ["M9", 246.160, 102.000], ["M9", 246.160, 106.000],  # bump at (250, 100)
    ["M9", 6.160, 144.000], ["M9", 6.160, 148.000], ["M9", 6.160, 152.000], ["M9", 6.160, 156.000],  # bump at (0, 150)
    ["M9", 54.160, 144.000], ["M9", 54.160, 148.000], ["M9", 54.160, 152.000], ["M9", 54.160, 156.000], ["M9", 46.160, 144.000], ["M9", 46.160, 148.000], ["M9", 46.160, 152.000], ["M9", 46.160, 156.000],  # bump at (50, 150)
    ["M9", 102.160, 144.000], ["M9", 102.160, 148.000], ["M9", 102.160, 152.000], ["M9", 102.160, 156.000], ["M9", 94.160, 144.000], ["M9", 94.160, 148.000], ["M9", 94.160, 152.000], ["M9", 94.160, 156.000],  # bump at (100, 150)
    ["M9", 150.160, 144.000], ["M9", 150.160, 148.000], ["M9", 150.160, 152.000], ["M9", 150.160, 156.000], ["M9", 142.160, 144.000], ["M9", 142.160, 148.000], ["M9", 142.160, 152.000], ["M9", 142.160, 156.000],  # bump at (150, 150)
    ["M9", 206.160, 144.000], ["M9", 206.160, 148.000], ["M9", 206.160, 152.000], ["M9", 206.160, 156.000], ["M9", 198.160, 144.000], ["M9", 198.160, 148.000], ["M9", 198.160, 152.000], ["M9", 198.160, 156.000],  # bump at (200, 150)
    ["M9", 254.160, 144.000], ["M9", 254.160, 148.000], ["M9", 254.160, 152.000], ["M9", 254.160, 156.000], ["M9", 246.160, 144.000], ["M9", 246.160, 148.000], ["M9", 246.160, 152.000], ["M9", 246.160, 156.000],  # bump at (250, 150)
]
sources.VSS = [
    ["M9", 26.160, 19.000], ["M9", 26.160, 23.000], ["M9", 26.160, 27.000], ["M9", 26.160, 31.000], ["M9", 18.160, 19.000], ["M9", 18.160, 23.000], ["M9", 18.160, 27.000], ["M9", 18.160, 31.000],  # bump at (25, 25)
    ["M9", 82.160, 19.000], ["M9", 82.160, 23.000], ["M9", 82.160, 27.000], ["M9", 82.160, 31.000], ["M9", 74.160, 19.000], ["M9", 74.160, 23.000], ["M9", 74.160, 27.000], ["M9", 74.160, 31.000],  # bump at (75, 25)
    ["M9", 130.160, 19.000], ["M9", 130.160, 23.000], ["M9", 130.160, 27.000], ["M9", 130.160, 31.000], ["M9", 122.160, 19.000], ["M9", 122.160, 23.000], ["M9", 122.160, 27.000], ["M9", 122.160, 31.000],  # bump at (125, 25)
    ["M9", 178.160, 19.000], ["M9", 178.160, 23.000], ["M9", 178.160, 27.000], ["M9", 178.160, 31.000], ["M9", 170.160, 19.000], ["M9", 170.160, 23.000], ["M9", 170.160, 27.000], ["M9", 170.160, 31.000],  # bump at (175, 25)
    ["M9", 226.160, 19.000], ["M9", 226.160, 23.000], ["M9", 226.160, 27.000], ["M9", 226.160, 31.000], ["M9", 218.160, 19.000], ["M9", 218.160, 23.000], ["M9", 218.160, 27.000], ["M9", 218.160, 31.000],  # bump at (225, 25)
    ["M9", 26.160, 69.000], ["M9", 26.160, 73.000], ["M9", 26.160, 77.000], ["M9", 26.160, 81.000], ["M9", 18.160, 69.000], ["M9", 18.160, 73.000], ["M9", 18.160, 77.000], ["M9", 18.160, 81.000],  # bump at (25, 75)
    ["M9", 82.160, 69.000], ["M9", 82.160, 73.000], ["M9", 82.160, 77.000], ["M9", 82.160, 81.000], ["M9", 74.160, 69.000], ["M9", 74.160, 73.000], ["M9", 74.160, 77.000], ["M9", 74.160, 81.000],  # bump at (75, 75)
    ["M9", 130.160, 69.000], ["M9", 130.160, 73.000], ["M9", 130.160, 77.000], ["M9", 130.160, 81.000], ["M9", 122.160, 69.000], ["M9", 122.160, 73.000], ["M9", 122.160, 77.000], ["M9", 122.160, 81.000],  # bump at (125, 75)
    ["M9", 178.160, 69.000], ["M9", 178.160, 73.000], ["M9", 178.160, 77.000], ["M9", 178.160, 81.000], ["M9", 170.160, 69.000], ["M9", 170.160, 73.000], ["M9", 170.160, 77.000], ["M9", 170.160, 81.000],  # bump at (175, 75)
    ["M9", 226.160, 69.000], ["M9", 226.160, 73.000], ["M9", 226.160, 77.000], ["M9", 226.160, 81.000], ["M9", 218.160, 69.000], ["M9", 218.160, 73.000], ["M9", 218.160, 77.000], ["M9", 218.160, 81.000],  # bump at (225, 75)
    ["M9", 26.160, 119.000], ["M9", 26.160, 123.000], ["M9", 26.160, 127.000], ["M9", 26.160, 131.000], ["M9", 18.160, 119.000], ["M9", 18.160, 123.000], ["M9", 18.160, 127.000], ["M9", 18.160, 131.000],  # bump at (25, 125)
    ["M9", 82.160, 119.000], ["M9", 82.160, 123.000], ["M9", 82.160, 127.000], ["M9", 82.160, 131.000], ["M9", 74.160, 119.000], ["M9", 74.160, 123.000], ["M9", 74.160, 127.000], ["M9", 74.160, 131.000],  # bump at (75, 125)
    ["M9", 130.160, 119.000], ["M9", 130.160, 123.000], ["M9", 130.160, 127.000], ["M9", 130.160, 131.000], ["M9", 122.160, 119.000], ["M9", 122.160, 123.000], ["M9", 122.160, 127.000], ["M9", 122.160, 131.000],  # bump at (125, 125)
    ["M9", 178.160, 119.000], ["M9", 178.160, 123.000], ["M9", 178.160, 127.000], ["M9", 178.160, 131.000], ["M9", 170.160, 119.000], ["M9", 170.160, 123.000], ["M9", 170.160, 127.000], ["M9", 170.160, 131.000],  # bump at (175, 125)
    ["M9", 226.160, 119.000], ["M9", 226.160, 123.000], ["M9", 226.160, 127.000], ["M9", 226.160, 131.000], ["M9", 218.160, 119.000], ["M9", 218.160, 123.000], ["M9", 218.160, 127.000], ["M9", 218.160, 131.000],  # bump at (225, 125)
    ["M9", 26.160, 169.000], ["M9", 26.160, 173.000], ["M9", 26.160, 177.000], ["M9", 26.160, 181.000], ["M9", 18.160, 169.000], ["M9", 18.160, 173.000], ["M9", 18.160, 177.000], ["M9", 18.160, 181.000],  # bump at (25, 175)
    ["M9", 82.160, 169.000], ["M9", 82.160, 173.000], ["M9", 82.160, 177.000], ["M9", 82.160, 181.000], ["M9", 74.160, 169.000], ["M9", 74.160, 173.000], ["M9", 74.160, 177.000], ["M9", 74.160, 181.000],  # bump at (75, 175)
    ["M9", 130.160, 169.000], ["M9", 130.160, 173.000], ["M9", 130.160, 177.000], ["M9", 130.160, 181.000], ["M9", 122.160, 169.000], ["M9", 122.160, 173.000], ["M9", 122.160, 177.000], ["M9", 122.160, 181.000],  # bump at (125, 175)
    ["M9", 178.160, 169.000], ["M9", 178.160, 173.000], ["M9", 178.160, 177.000], ["M9", 178.160, 181.000], ["M9", 170.160, 169.000], ["M9", 170.160, 173.000], ["M9", 170.160, 177.000], ["M9", 170.160, 181.000],  # bump at (175, 175)
    ["M9", 226.160, 169.000], ["M9", 226.160, 173.000], ["M9", 226.160, 177.000], ["M9", 226.160, 181.000], ["M9", 218.160, 169.000], ["M9", 218.160, 173.000], ["M9", 218.160, 177.000], ["M9", 218.160, 181.000],  # bump at (225, 175)
]

[[mode]]
name = "func"
sdc = ["constraints/mgt_top_1125.sdc", "constraints/macro_checks.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mgt_top_1125.sdc", "constraints/macro_checks.sdc"]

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

# The updated kit, derived at build time: no banned cell in any view, and
# M1 to M5 wire capacitance 12% up in the extraction rules
[platform]
lef = ["$FLOW_HOME/platforms/asap7/lef/asap7_tech_1x_201209.lef",
       "$kit/lef/asap7sc7p5t_28_R_1x_220121a.lef",
       "$kit/lef/asap7sc7p5t_28_L_1x_220121a.lef",
       "$kit/lef/asap7sc7p5t_28_SL_1x_220121a.lef"]
gds = ["$kit/gds/asap7sc7p5t_28_R_220121a.gds",
       "$kit/gds/asap7sc7p5t_28_L_220121a.gds",
       "$kit/gds/asap7sc7p5t_28_SL_220121a.gds"]

[[corner]]
name = "SS"
role = "slow"
lib = ["build/kit/asap7sc7p5t_*_SS_nldm_*.lib"]
rcx = "$kit/rcx_patterns.rules"

[[corner]]
name = "TT"
role = "typical"
lib = ["build/kit/asap7sc7p5t_*_TT_nldm_*.lib"]
rcx = "$kit/rcx_patterns.rules"

[[corner]]
name = "FF"
role = "fast"
lib = ["build/kit/asap7sc7p5t_*_FF_nldm_*.lib"]
rcx = "$kit/rcx_patterns.rules"

# Revision C's partition, placed four times
[[macro]]
name = "mgt_lookup"
lef = "$lookup_views/mgt_lookup.lef"
lib = { slow = "$lookup_views/mgt_lookup_slow.lib", typical = "$lookup_views/mgt_lookup_typical.lib", fast = "$lookup_views/mgt_lookup_fast.lib" }
gds = "$lookup_results/6_final.gds"
report = "build/signoff/mgt_lookup_1125c_full/report.json"

[[goal]]
figure = "period_ns"
max = 0.88889

# One lookup a cycle in each pipe at 1.125 GHz
[[goal]]
figure = "lookups_gps_1125"
value = "bench_lookups_per_cycle * 1.125"
min = 4.5
