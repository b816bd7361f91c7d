# ==============================================================================
# capelin_uoc_power_ss.toml   The workload's power at SS, for the integration notes
# ==============================================================================

# The sign-off configuration with the power check at SS (0.63 V, 100 C)
# instead of its default TT. It is run with --only power and its own --out
# (make power-ss); the sign-off verdict comes from capelin_uoc.toml alone.

include = "signoff/capelin_uoc.toml"
name    = "capelin_uoc_power_ss"

[power]
corner = "SS"
