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

# -----------------------------------------------------------------------------
# Presence of the four tools
# -----------------------------------------------------------------------------
.PHONY: tools-check
tools-check:
	@for tool in gatesyn laypnr poppy eqcheck; do \
	    command -v $$tool > /dev/null || { echo "required tool not found: $$tool"; exit 1; }; \
	done
	@echo "tools present: gatesyn laypnr poppy eqcheck"
