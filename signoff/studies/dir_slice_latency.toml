# Power study: the sign-off power of dir_slice in the bench's latency run (+test=latency, light
# load) instead of the throughput workload. Not a sign-off configuration; see runs/14_clock_gating.rst.
include = ["signoff/dir_slice.toml"]
name = "dir_slice_latency"

[power]
workload = "test=latency"
