# Revision B's ECO'd block measured in the traffic window of the workload
# run: the released configuration with the power window added, and each
# partition counted at revision B's own power in the same window (measurement
# run mgt_lookup_1125b_window), in place of its whole-run figure
include = ["signoff/mgt_top_1125b_eco.toml"]

# Edges 29322 and 32341 of the workload run, the first and the last at which
# all four partitions take a header (scripts/traffic_window.sh)
[power]
from_ns = 26037.492
to_ns = 28718.364
macro_mw.mgt_lookup = 77.884
