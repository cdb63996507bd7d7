# Block top: four lookup partitions, the master tables, table controller, scrubber and registers
include = "signoff/mgt_top.limits.toml"
design = "design.json"

[vars]
lookup_views = "build/mgt_top/lookup_views"

[files]
synth = "build/mgt_top/synth/mgt_top.v"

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

[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n", "cfg_rst_n"]
reason = "asynchronous reset pins, each sampled by a three-flop synchronizer on its own clock"

# The hardened partition, placed four times
[[macro]]
name = "mgt_lookup"
lef = "$lookup_views/mgt_lookup.lef"
lib = { slow = "$lookup_views/mgt_lookup_slow.lib", typical = "$lookup_views/mgt_lookup_typical.lib", fast = "$lookup_views/mgt_lookup_fast.lib" }
