# Revision B's lookup partition measured in the traffic window of the
# workload run: the released configuration with the power window added
include = ["signoff/mgt_lookup_1125b.toml"]

# Edges 29322 and 32341 of the workload run, the first and the last at which
# all four partitions take a header (scripts/traffic_window.sh)
[power]
from_ns = 26037.492
to_ns = 28718.364
