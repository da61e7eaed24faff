include = "signoff/dlc_metal.toml"

# POWER AT FF
# The revision's configuration with the power check at FF. Run with
# --only power.
[power]
corner = "FF"
