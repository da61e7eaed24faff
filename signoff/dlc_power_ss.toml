include = "signoff/dlc.toml"
name = "dlc-power-ss"

# POWER AT SS
# The block's own configuration with the power check at SS, for the
# integration notes' power table. Run with --only power.
[power]
corner = "SS"
