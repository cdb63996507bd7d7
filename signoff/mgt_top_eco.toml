# Block top after the kit update's ECO, with the ECO'd partition
include = ["signoff/mgt_top.limits.toml", "signoff/mgt_top_common.toml"]
name = "mgt_top_eco"

[vars]
kit = "build/kit/asap7"
lookup_views = "build/mgt_lookup/eco_views"
lookup_results = "build/mgt_lookup/results/asap7/mgt_lookup/eco"

[files]
synth = "build/mgt_top/synth/mgt_top.v"
def = "build/mgt_top/results/asap7/mgt_top/eco/6_final.def"
gds = "build/mgt_top/results/asap7/mgt_top/eco/6_final.gds"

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

# The ECO keeps the frozen ports, pins, outline and logic. Cells move to
# close the one-site gaps and repair adds and resizes cells, so placement,
# the netlist and the base layers are not kept.
# The start is the frozen final layout as the ECO's first step writes it
# with the fill taken out, since the frozen fill (FILLERxp5) no longer exists
# in the updated kit that sign-off reads. Nothing else of it is changed.
[frozen]
start = "build/mgt_top/results/asap7/mgt_top/eco/5_eco_unfilled.def"
keep = ["ports", "pins", "pin_order", "outline", "logic", "clock_tree"]
except = ["clkbuf_9_3_0_core_clk", "clkbuf_leaf_20_core_clk", "clkbuf_leaf_2__05007_"]
reason = "three one-site gaps lay between two clock buffers, and only moving the buffer east of each closes it"

# The ECO'd partition, placed four times
[[macro]]
name = "mgt_lookup"
lef = "$lookup_views/mgt_lookup.lef"
lib = { slow = "$lookup_views/mgt_lookup_slow.lib", typical = "$lookup_views/mgt_lookup_typical.lib", fast = "$lookup_views/mgt_lookup_fast.lib" }
gds = "$lookup_results/6_final.gds"
report = "build/signoff/mgt_lookup_eco_full/report.json"
