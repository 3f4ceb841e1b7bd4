# ==============================================================================
# ddrc_eco_crossbar.toml  sign-off configuration of the crossbar ECO, release 1.1
# ==============================================================================
#
# The same limits and the same implementation settings as release 1.0.1
# (signoff/ddrc.toml). The RTL and the bench are the patched copies that
# make eco-source writes under build/eco-crossbar/src; the layout is the
# variant eco-crossbar that make eco-crossbar-layout writes from the routed
# database of release 1.0.1.

include = ["signoff/ddrc.limits.toml", "signoff/ddrc.common.toml"]
design  = "build/eco-crossbar/design.json"

# Modes: the constraints of the LPDDR4-3600 grade
[[mode]]
name = "func"
sdc  = ["constraints/ddrc_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ddrc_shift.sdc"]

[files]
synth = "build/eco-crossbar/tree/build/ddrc/results/asap7/ddrc/base/1_2_yosys.v"
def   = "build/ddrc/results/asap7/ddrc/eco-crossbar/6_final.def"
gds   = "build/ddrc/results/asap7/ddrc/eco-crossbar/6_final.gds"

# ------------------------------------------------------------------------------
# The start: release 1.0.1's routed database after its timing ECO
# ------------------------------------------------------------------------------

[frozen]
start  = "build/ddrc/results/asap7/ddrc/eco/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "functional ECO of the crossbar's line request arbiter on the routed layout of release 1.0.1"

# Every name below belongs to the crossbar's line request arbiter, and each is
# excepted for the reason given above its group. The cell names are those of
# the patch that make eco-crossbar-patch writes (patch.json, removed_cells and
# flops). A name that matches nothing, or a change that no name covers, fails
# the check.
except = [
    # The six flops of the old arbiter, removed: req_last[1:0] (the pointer
    # shared by all banks) and req_waiting[3:0] (ports that lost a grant).
    # Their sites, clock leaf, scan enable and chain positions go to the new
    # flops, so they are changes of the clock tree's sinks and of placement.
    "u_crossbar.req_last*", "u_crossbar.req_waiting*",
    # The six new flops req_low_first[5:0] (least-recently-granted order),
    # each a new sink of the same ctl_clk leaf net as the flop it replaces.
    "u_crossbar.req_low_first*",
    # 115 logic cells of the old grant logic, the next state of the removed
    # flops and their drivers of port_req_ready, req_port, bank_req and
    # bank_req_valid, removed by the patch.
    "_096085_", "_096841_", "_096842_", "_107441_", "_107444_", "_107445_", "_107446_", "_107447_",
    "_107502_", "_107504_", "_107508_", "_107513_", "_107514_", "_114002_", "_114003_", "_114004_",
    "_114005_", "_114006_", "_114007_", "_114085_", "_114086_", "_119898_", "_119899_", "_119901_",
    "_119903_", "_119904_", "_119905_", "_119906_", "_119907_", "_119908_", "_119909_", "_119910_",
    "_119911_", "_119913_", "_119914_", "_119915_", "_119916_", "_119917_", "_119918_", "_119919_",
    "_119920_", "_119921_", "_119922_", "_119923_", "_119924_", "_119925_", "_119926_", "_119927_",
    "_119928_", "_119929_", "_119930_", "_119932_", "_119934_", "_119936_", "_119938_", "_119941_",
    "_119998_", "_120001_", "_120004_", "_120007_", "_120013_", "_120019_", "_120020_", "_120022_",
    "_120023_", "_120025_", "_120026_", "_120027_", "_120028_", "_120029_", "_120031_", "_120032_",
    "_120034_", "_120036_", "_120037_", "_120039_", "_120040_", "_120041_", "_120042_", "_120043_",
    "_120044_", "_120045_", "_120046_", "_120090_", "_120093_", "_120096_", "_120105_", "_123141_",
    "_123142_", "_123236_", "_123237_", "_123296_", "_123298_", "_123299_", "_123300_", "_123301_",
    "_123302_", "_123303_", "_123304_", "_123305_", "_123306_", "_123307_", "_123308_", "_123309_",
    "_123310_", "_123311_", "_123312_", "_123313_", "_123314_", "_123315_", "_123317_", "_123318_",
    "_132230_", "_137885_", "_140674_",
    # 26 cells that the release's timing repair added on the same old
    # grant nets (named rebuffer by the repair), removed with them.
    "rebuffer10428", "rebuffer10654", "rebuffer11265", "rebuffer11869", "rebuffer12085", "rebuffer12630", "rebuffer3463", "rebuffer3464",
    "rebuffer3465", "rebuffer3466", "rebuffer3475", "rebuffer3476", "rebuffer3481", "rebuffer3482", "rebuffer5650", "rebuffer5931",
    "rebuffer6082", "rebuffer6979", "rebuffer6980", "rebuffer8658", "rebuffer9601", "rebuffer9843", "rebuffer9844", "rebuffer9845",
    "rebuffer9846", "rebuffer9847",
]

# ------------------------------------------------------------------------------
# Size of the change, derived from the patch and the confined repair
# ------------------------------------------------------------------------------
#
# The patch adds 117 logic cells and 6 flops and removes 141 logic cells and
# 6 flops. The repair may resize or buffer only the patch's cells and nets
# (every other cell and net is dont_touch in its session), so no start cell
# is resized, and none is moved, since new cells go to free sites. Rerouted
# nets are the 107 nets that only removed cells touch, the 294 nets that the
# patch connects anew, and at most the 11 nets that the repair routes again.
# Run record of the crossbar ECO gives the derivation.

[[goal]]
figure = "cells_added"
min = 123
max = 123

[[goal]]
figure = "cells_removed"
min = 147
max = 147

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
min = 401
max = 412
