# Taps every 25 um keep every cell within the kit's 30 um of one. Rows stop
# 2 um short of a memory, and every memory is flush with a core edge, so no
# short row is left beside one.
tapcell \
    -distance 25 \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x 2.0 \
    -halo_width_y 2.0
