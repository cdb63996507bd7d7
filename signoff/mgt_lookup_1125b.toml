# Lookup partition of revision B of the 1.125 GHz grade: release 1.1's
# partition with spare-cell islands and its chains stitched again through
# them, implemented in full on the updated kit. It keeps release 1.0's
# outline and pins, so it has the same locked limits, and release 1.1's
# period as a goal.
include = ["signoff/mgt_lookup.limits.toml"]
name = "mgt_lookup_1125b"
design = "designs/mgt_lookup_1125b.json"

# Activity from the testbench's sustained workload. IR is fed at the
# partition's M6 supply pins, where the top's M7 straps meet it.
[power]
workload = "test=workload"

[[mode]]
name = "func"
sdc = ["constraints/mgt_lookup_1125.sdc", "constraints/macro_checks.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mgt_lookup_1125.sdc", "constraints/macro_checks.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]

# The top's master macros, which the testbench instantiates around the partition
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

# Port budgets of the 1.125 GHz grade, derived from the top's in the
# specification's section Partition budgets of the 1.125 GHz grade
[[timing.port]]
name = ["hdr*"]
modes = ["func"]
input_ns = [0.0, 0.41]

[[timing.port]]
name = ["tw*", "rst_n"]
modes = ["func"]
input_ns = [0.0, 0.55]

[[timing.port]]
name = ["mask*", "perr*"]
modes = ["func"]
output_ns = [0.0, 0.444]

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.66]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.64]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition's clock gates are opened in shift by scan_en, so test_mode has no load here; the port keeps the partition's scan controls the same as the top's"

[vars]
kit = "build/kit/asap7"

[files]
synth = "build/mgt_lookup_1125b/synth/mgt_lookup.v"
def = "build/mgt_lookup_1125b/results/asap7/mgt_lookup/base/6_final.def"
gds = "build/mgt_lookup_1125b/results/asap7/mgt_lookup/base/6_final.gds"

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

[[goal]]
figure = "period_ns"
max = 0.88889
