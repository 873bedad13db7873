# Power study: the sign-off power of dir_bank in the bench's latency run (+test=latency, light
# load) instead of the throughput workload. Not a sign-off configuration; see runs/14_clock_gating.rst.
include = ["signoff/dir_bank.toml"]
name = "dir_bank_latency"

[power]
workload = "test=latency"
