# ==============================================================================
# ddrc_3733.toml  sign-off configuration of the LPDDR4-3733 grade, release 1.3
# ==============================================================================
#
# The grade's locked limits and the implementation settings shared with the
# 3600 grade. The RTL and the bench are the patched copies that make
# eco-source writes, described at the grade's ck_root period
# by make grade-3733-source. The layout is the grade's routed database after
# its timing ECO (make grade-3733), built in the patched tree.

include = ["signoff/ddrc_3733.limits.toml", "signoff/ddrc.common.toml"]
design  = "build/grade-3733/design.json"

# Modes: the grade's constraints, written by scripts/grade_sdc.py
[[mode]]
name = "func"
sdc  = ["constraints/ddrc_3733_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ddrc_3733_shift.sdc"]

[files]
synth = "build/eco-crossbar/tree/build/ddrc_3733/results/asap7/ddrc/base/1_2_yosys.v"
def   = "build/eco-crossbar/tree/build/ddrc_3733/results/asap7/ddrc/eco/6_final.def"
gds   = "build/eco-crossbar/tree/build/ddrc_3733/results/asap7/ddrc/eco/6_final.gds"

# ------------------------------------------------------------------------------
# The start: the 3600 grade's routed database
# ------------------------------------------------------------------------------

# The grade is a drop-in for the 3600 grade: ports, pins, pin order and
# outline stay those of its layout. Placement, clock tree and routing are
# the grade's own.
[frozen]
start  = "build/ddrc/results/asap7/ddrc/eco/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "the LPDDR4-3733 grade keeps the footprint of the 3600 grade so that the SoC's floorplan takes either grade"
