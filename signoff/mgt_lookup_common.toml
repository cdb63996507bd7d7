# Lookup partition: what the frozen and the ECO'd layouts share
design = "designs/mgt_lookup.json"

# Activity from the testbench's sustained workload. IR is fed at the
# partition's M6 supply pins, where the top's M7 straps meet it.
[power]
workload = "test=workload"

[[mode]]
name = "func"
sdc = ["constraints/mgt_lookup.sdc", "constraints/macro_checks.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mgt_lookup.sdc", "constraints/macro_checks.sdc"]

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

# Port budgets, derived from the top's in the specification's partition budget section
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
output_ns = [0.0, 0.47]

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
