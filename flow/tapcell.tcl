# =============================================================================
# tapcell.tcl  well taps and end caps
# =============================================================================

# Taps every 25 um keep each cell within 13 um of one, well inside the 30 um
# rule. Rows within 2 um of a macro are left empty.
tapcell \
    -distance         25 \
    -tapcell_master   TAPCELL_ASAP7_75t_R \
    -endcap_master    TAPCELL_ASAP7_75t_R \
    -halo_width_x     $::env(MACRO_ROWS_HALO_X) \
    -halo_width_y     $::env(MACRO_ROWS_HALO_Y)
