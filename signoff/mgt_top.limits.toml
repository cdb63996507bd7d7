# Sacele-MGT top level (mgt_top): the specification's limits.
kind = "block"
kit = "asap7"

# The top's own cells: planned size 11,100 as first synthesized (the early
# estimate was 14,000); synthesis settings alone move the count by half.
cells = 23000

[limits]
# 3% per rail in all, shared between the levels.
ir_drop_pct = 2.3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64 = 2.0
macro_mw.fakeram7_64x256 = 3.0

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.94118
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 1.88236
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.port]]
name = ["hdr*"]
modes = ["func"]
input_ns = [0.0, 0.376]

[[timing.port]]
name = ["link_up*", "cfg_phase"]
modes = ["func"]
input_ns = [0.0, 0.470]

[[timing.port]]
name = ["s_axi_*", "irq"]
modes = ["func"]
input_ns = [0.0, 0.940]
output_ns = [0.0, 0.940]

[[timing.port]]
name = ["mask*"]
modes = ["func"]
output_ns = [0.0, 0.423]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.423]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Throughput: one lookup per cycle per pipe at 1.0625 GHz.
[[goal]]
figure = "lookups_gps"
value = "bench_lookups_per_cycle * 1.0625"
min = 4.25

# Latency from group ID at the pins to mask at the pins, in core cycles.
[[goal]]
figure = "bench_latency_cycles"
max = 12

# Outline at RTL freeze: four partitions in a row, 5 um channels and the
# north strip (die 269.298 x 188.190 um).
[[goal]]
figure = "die_area_um2"
max = 50700
