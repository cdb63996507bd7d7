# Lookup partition, hardened once and placed four times in the top
include = ["signoff/mgt_lookup.limits.toml", "signoff/mgt_lookup_common.toml"]

[files]
synth = "build/mgt_lookup/synth/mgt_lookup.v"
def = "build/mgt_lookup/results/asap7/mgt_lookup/base/6_final.def"
gds = "build/mgt_lookup/results/asap7/mgt_lookup/base/6_final.gds"
