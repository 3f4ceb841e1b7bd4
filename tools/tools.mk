# =============================================================================
# tools.mk  tool commands behind the project make targets
# =============================================================================

# -----------------------------------------------------------------------------
# Synthesis: gatesyn
# -----------------------------------------------------------------------------

SYNTH_TOOL   := gatesyn
SYNTH_SCRIPT := $(CURDIR)/tools/synth.tcl

# $(call synthesize,NETLIST,REPORT_DIR,STAGES)
synthesize = RTL_FILES="$(RTL_FILES)" QUEUE_DEPTH=$(QUEUE_DEPTH) SDC_FILE=$(SYNTH_SDC) \
             NETLIST=$(1) REPORTS=$(2) STAGES=$(3) NUM_CORES=$(NUM_CORES) \
             $(SYNTH_TOOL) --run-record $(2)/synth_record.json $(SYNTH_SCRIPT)

# -----------------------------------------------------------------------------
# Place and route: laypnr under the ORFS make flow
# -----------------------------------------------------------------------------

export OPENROAD_EXE := $(shell command -v laypnr)

# -----------------------------------------------------------------------------
# Equivalence: eqcheck
# -----------------------------------------------------------------------------

EQ_TOOL     := eqcheck
EQ_REF_TOOL := gatesyn
