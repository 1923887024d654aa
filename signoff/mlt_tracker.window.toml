# Power at the sensor rate
# The sign-off configuration reads power over the whole sustained workload, whose rows come back to back. This
# one reads it over the bench's 64 rows at the sensor rate of 332 cycles each, between the two figures that the
# workload run prints. Run it with --only power and its own --out; it is never recorded.
include = ["signoff/mlt_tracker.toml"]
name = "mlt_tracker-window"

[power]
from_ns = "power_start_ns"
to_ns = "power_end_ns"
