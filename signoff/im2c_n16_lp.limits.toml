# Almandine-IM2C im2c_n16 low-power release limits
# The derivative's limits, and the canceller's power budget in steady
# operation: the reference workload's steps with a full window, from the
# 65th step to one step interval after the 100th

include = "signoff/im2c_n16.limits.toml"

[power]
from_ns = 334059
to_ns = 521700

[[goal]]
figure = "power_mw"
max = 83.0
