# Balaton-SGM derivative respin sign-off limits: the derivative's limits, with power recovered on the same workload.
include = "signoff/balaton_sgm_w8.limits.toml"

# Power of the functional mode at tt, on the workload run
[power]
corner = "tt_025C_1v80"
mode = "func"

# At most 130.0 mW, 8% below revision 1's 141.67 mW; the macros count at
# their Liberty clock energy and the 5 mW assumed for each
[[goal]]
figure = "power_mw"
max = 130.0

# The workload's length within 0.5% of revision 1's 212,416 ns, so that
# power is compared on the same run
[[goal]]
figure = "workload_ns"
min = 211354
max = 213478
