include = "signoff/dlc_metal.toml"

# POWER AT SS
# The revision's configuration with the power check at SS. Run with
# --only power.
[power]
corner = "SS"
