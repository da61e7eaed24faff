include = "signoff/dlc.toml"
name = "dlc-power-ff"

# POWER AT FF
# The block's own configuration with the power check at FF, for the
# integration notes' power table. Run with --only power.
[power]
corner = "FF"
