# Block top: four lookup partitions, the master tables, table controller, scrubber and registers
include = ["signoff/mgt_top.limits.toml", "signoff/mgt_top_common.toml"]

[vars]
lookup_views = "build/mgt_lookup/views"
lookup_results = "build/mgt_lookup/results/asap7/mgt_lookup/base"

[files]
synth = "build/mgt_top/synth/mgt_top.v"
def = "build/mgt_top/results/asap7/mgt_top/base/6_final.def"
gds = "build/mgt_top/results/asap7/mgt_top/base/6_final.gds"

# The hardened partition, placed four times
[[macro]]
name = "mgt_lookup"
lef = "$lookup_views/mgt_lookup.lef"
lib = { slow = "$lookup_views/mgt_lookup_slow.lib", typical = "$lookup_views/mgt_lookup_typical.lib", fast = "$lookup_views/mgt_lookup_fast.lib" }
gds = "$lookup_results/6_final.gds"
report = "build/signoff/mgt_lookup_full/report.json"
