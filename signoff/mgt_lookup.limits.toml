# Sacele-MGT lookup partition (mgt_lookup): the specification's limits.
kind = "block"
kit = "asap7"

# Planned size 12,600 cells at N_RUN = 12, as first synthesized (the early
# estimate was 22,000); synthesis settings alone move the count by half.
cells = 26000

[limits]
# 3% per rail in all, shared between the levels.
ir_drop_pct = 0.7

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_128x64 = 1.5
macro_mw.fakeregfile_64x64 = 1.0

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.94118
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Outline at RTL freeze: a 1:2 core at 56% starting utilization
# (die 62.478 x 123.120 um).
[[goal]]
figure = "die_area_um2"
max = 7700
