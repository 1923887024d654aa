# Power of revision 2 at the sensor rate
# As for release 1.4, power is read over the bench's 64 rows at the sensor rate, between the two figures that the
# workload run prints. Run it with --only power and its own --out; it is never recorded.
include = ["signoff/mlt_tracker.reacquire.toml"]
name = "mlt_tracker-reacquire-window"

[power]
from_ns = "power_start_ns"
to_ns = "power_end_ns"
