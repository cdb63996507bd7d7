# Sacele-MGT lookup partition (mgt_lookup): the specification's limits.
kind = "block"
kit = "asap7"

# Planned size 22,000 cells; synthesis settings alone move the count by half.
cells = 44000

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
