# Lookup partition, hardened once and placed four times in the top
include = "signoff/mgt_lookup.limits.toml"
design = "designs/mgt_lookup.json"

[files]
synth = "build/mgt_lookup/synth/mgt_lookup.v"

[[mode]]
name = "func"
sdc = ["constraints/mgt_lookup.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mgt_lookup.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by placement"
