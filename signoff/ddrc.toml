# ==============================================================================
# ddrc.toml  sign-off configuration of the ddrc block, release 1.3
# ==============================================================================
#
# The RTL is the repository's. The bench is the patched copy that make
# eco-source writes under build/eco-crossbar/src, since the locked bench
# files keep release 1.0's crossbar rule.

include = ["signoff/ddrc.limits.toml", "signoff/ddrc.common.toml"]
design  = "build/eco-crossbar/design.json"

# Modes: the constraints of the LPDDR4-3600 grade
[[mode]]
name = "func"
sdc  = ["constraints/ddrc_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ddrc_shift.sdc"]

# The layout is the routed database after the timing ECO (make eco).
[files]
synth = "build/ddrc/results/asap7/ddrc/base/1_2_yosys.v"
def   = "build/ddrc/results/asap7/ddrc/eco/6_final.def"
gds   = "build/ddrc/results/asap7/ddrc/eco/6_final.gds"
