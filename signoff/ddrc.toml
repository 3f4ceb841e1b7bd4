# ==============================================================================
# ddrc.toml  sign-off configuration of the ddrc block
# ==============================================================================

include = "signoff/ddrc.limits.toml"
design  = "design.json"

[files]
synth = "build/ddrc/results/asap7/ddrc/base/1_2_yosys.v"
def   = "build/ddrc/results/asap7/ddrc/base/6_final.def"
gds   = "build/ddrc/results/asap7/ddrc/base/6_final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/ddrc_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ddrc_shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

# ------------------------------------------------------------------------------
# Scan, added by the layout flow
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and chains are stitched after the first global placement"

# ------------------------------------------------------------------------------
# Asynchronous inputs
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["rst_n"]
modes  = ["func"]
reason = "controller reset pin, synchronized into ck_root by two flops"

[[crossing]]
scheme = "synchroniser"
from   = ["apb_presetn"]
modes  = ["func"]
reason = "APB reset pin, synchronized into the APB clock by two flops"
