# =============================================================================
# layout_image.tcl  picture of the routed block
# =============================================================================

set lef_dir /opt/orfs/flow/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $lef_dir/fakeram_256x128.lef
read_lef $lef_dir/fakeram7_256x32.lef
read_def $::env(DEF_IN)

# The mesh, the reserved M7 bands and the lowest layers are hidden, which
# leaves the macros, the pins and the routing on M4 to M6.
set options {}
foreach layer {M1 M2 M3 M7 M8 M9 V1 V2 V3 V6 V7 V8} {
    lappend options -display_option [list "Layers/$layer" false]
}
save_image -width 800 {*}$options $::env(IMAGE_OUT)
