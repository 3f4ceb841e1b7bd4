# =============================================================================
# checks.mk  scan, reset, divider phase and cell checks
# =============================================================================

CHECK_DIR := $(CURDIR)/build/own-checks

# -----------------------------------------------------------------------------
# Inputs, each of which can be pointed at a copy
# -----------------------------------------------------------------------------

CHECK_RTL_FILES     ?= $(RTL_FILES)
CHECK_SYNTH_NETLIST ?= $(RESULTS)/1_2_yosys.v
CHECK_FINAL_NETLIST ?= $(ECO_RESULTS)/6_final.v
CHECK_PLACED_DB     ?= $(RESULTS)/3_place.odb
CHECK_CHAINS        ?= $(REPORTS)/scan_chains.txt
CHECK_FINAL_DEF     ?= $(ECO_RESULTS)/6_final.def
# ck_root period of the four-state and divider phase runs, in ns
CHECK_PERIOD        ?= 0.55556

# -----------------------------------------------------------------------------
# Simulator and models
# -----------------------------------------------------------------------------

# Poppy starts every register at X. The kit has Verilog models for RVT cells
# only, so each netlist copy names the RVT twin of every SLVT cell, which has
# the same function.
CHECK_SIM := poppy sim --timescale 1ns/1ps --threads 1 --build-threads 2 +incdir+$(CURDIR)/tests

CHECK_KIT_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CHECK_MODELS    := $(CURDIR)/tb/models/fakeram_256x128.v $(CURDIR)/tb/models/fakeram7_256x32.v
CHECK_RTL_CELLS := $(foreach group,SEQ_RVT_TT_220101 INVBUF_RVT_TT_201020 AO_RVT_TT_201020, \
                     -v $(CHECK_KIT_CELLS)/asap7sc7p5t_$(group).v)
CHECK_NET_CELLS := $(foreach file,$(sort $(wildcard $(CHECK_KIT_CELLS)/asap7sc7p5t_*_RVT_*.v)),-v $(file))

# -----------------------------------------------------------------------------
# Procedures
# -----------------------------------------------------------------------------

# $(call check_netlist,TAG,NAME,NETLIST): copy of a netlist with RVT cells
# only, in $(CHECK_DIR)/NAME/netlist.v
define check_netlist
	rm -rf $(CHECK_DIR)/$(2)
	mkdir -p $(CHECK_DIR)/$(2)
	test -s $(3) || { echo "CHECK-$(1) FAIL $(2): no netlist $(3)"; exit 1; }
	sed -E 's/_ASAP7_75t_SL\b/_ASAP7_75t_R/g' $(3) > $(CHECK_DIR)/$(2)/netlist.v
endef

# $(call check_run,TAG,NAME,SOURCES,TOP,PLUSARGS): one bench run. It passes
# only when the simulator exits 0 and the log closes with the PASS line.
define check_run
	mkdir -p $(CHECK_DIR)/$(2)
	cd $(CHECK_DIR)/$(2) && $(CHECK_SIM) $(3) $(CURDIR)/tests/$(4).sv --top $(4) $(5) > run.log 2>&1; \
	    status=$$?; \
	    grep -E "^(chain|clock|release|unknown|control|PHY) " run.log | sed 's/^/  /'; \
	    verdict=$$(grep -E "^CHECK-$(1) (PASS|FAIL)" run.log | tail -1); \
	    if [ $$status -eq 0 ] && echo "$$verdict" | grep -q "^CHECK-$(1) PASS"; then \
	        echo "$$verdict ($(2))"; \
	    else \
	        echo "$${verdict:-CHECK-$(1) FAIL no verdict, exit $$status} ($(2), log $(CHECK_DIR)/$(2)/run.log)"; \
	        exit 1; \
	    fi
endef

# $(call scan_shift,NAME): scan flops of the netlist copy against the chain
# list, the bench's flop probes written from the list, then the shift run
define scan_shift
	test -s $(CHECK_CHAINS) || { echo "CHECK-SCAN FAIL $(1): no chain list $(CHECK_CHAINS)"; exit 1; }
	flops=$$(grep -cE '^\s*SDFH' $(CHECK_DIR)/$(1)/netlist.v); \
	    listed=$$(awk '/^chain /{total += $$4} END {print total + 0}' $(CHECK_CHAINS)); \
	    echo "  $$flops scan flops in the netlist, $$listed in the chain list"; \
	    if [ "$$flops" -ne "$$listed" ]; then echo "CHECK-SCAN FAIL $(1): the chain list does not cover every scan flop"; exit 1; fi
	awk '/^chain / { for (field = 5; field <= NF; field++) { name = $$field; gsub(/\\/, "", name); \
	    printf "flop_qn[%d][%d] = dut.\\%s .QN;\n", $$2, field - 4, name } }' \
	    $(CHECK_CHAINS) > $(CHECK_DIR)/$(1)/chain_flops.svh
	$(call check_run,SCAN,$(1),-nospecify +incdir+$(CHECK_DIR)/$(1) $(CHECK_NET_CELLS) $(CHECK_MODELS) $(CHECK_DIR)/$(1)/netlist.v,scan_shift_tb,+chains=$(abspath $(CHECK_CHAINS)))
endef

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------

# None of these rebuilds its input: each reads what the flow left in the
# results folder and fails when that is missing.
.PHONY: own-checks check-scan check-scan-final check-scan-placed \
        check-xstate check-xstate-rtl check-xstate-synth check-xstate-final \
        check-phase check-phase-rtl check-phase-synth check-phase-final check-slvt

own-checks: check-scan check-xstate check-phase check-slvt

# Scan shift through every chain: the final netlist, and the placed netlist
# of the CI flow written from its database
check-scan: check-scan-final check-scan-placed

check-scan-final:
	@$(call check_netlist,SCAN,scan_final,$(CHECK_FINAL_NETLIST))
	@$(call scan_shift,scan_final)

check-scan-placed:
	@test -s $(CHECK_PLACED_DB) || { echo "CHECK-SCAN FAIL scan_placed: no database $(CHECK_PLACED_DB)"; exit 1; }
	@mkdir -p $(CHECK_DIR)
	@DB_IN=$(CHECK_PLACED_DB) NETLIST_OUT=$(CHECK_DIR)/placed.v REMOVE_CELLS="TAPCELL_ASAP7_75t_R" \
	    $(OPENROAD_EXE) -no_init -exit tools/write_netlist.tcl > $(CHECK_DIR)/placed_netlist.log 2>&1 \
	    || { tail -5 $(CHECK_DIR)/placed_netlist.log; echo "CHECK-SCAN FAIL scan_placed: netlist not written"; exit 1; }
	@$(call check_netlist,SCAN,scan_placed,$(CHECK_DIR)/placed.v)
	@$(call scan_shift,scan_placed)

# Four-state reset from unknown registers: RTL and synthesized netlist
check-xstate: check-xstate-rtl check-xstate-synth

check-xstate-rtl:
	@$(call check_run,XSTATE,xstate_rtl,$(CHECK_RTL_CELLS) $(CHECK_MODELS) $(abspath $(CHECK_RTL_FILES)),xstate_tb,+ck_period_ns=$(CHECK_PERIOD))

check-xstate-synth:
	@$(call check_netlist,XSTATE,xstate_synth,$(CHECK_SYNTH_NETLIST))
	@$(call check_run,XSTATE,xstate_synth,-nospecify $(CHECK_NET_CELLS) $(CHECK_MODELS) $(CHECK_DIR)/xstate_synth/netlist.v,xstate_tb,+ck_period_ns=$(CHECK_PERIOD))

check-xstate-final:
	@$(call check_netlist,XSTATE,xstate_final,$(CHECK_FINAL_NETLIST))
	@$(call check_run,XSTATE,xstate_final,-nospecify $(CHECK_NET_CELLS) $(CHECK_MODELS) $(CHECK_DIR)/xstate_final/netlist.v,xstate_tb,+ck_period_ns=$(CHECK_PERIOD))

# Divider restart phase over sixteen resets: synthesized and final netlists
check-phase: check-phase-synth check-phase-final

check-phase-rtl:
	@$(call check_run,PHASE,phase_rtl,$(CHECK_RTL_CELLS) $(CHECK_MODELS) $(abspath $(CHECK_RTL_FILES)),divider_phase_tb,+ck_period_ns=$(CHECK_PERIOD))

check-phase-synth:
	@$(call check_netlist,PHASE,phase_synth,$(CHECK_SYNTH_NETLIST))
	@$(call check_run,PHASE,phase_synth,-nospecify $(CHECK_NET_CELLS) $(CHECK_MODELS) $(CHECK_DIR)/phase_synth/netlist.v,divider_phase_tb,+ck_period_ns=$(CHECK_PERIOD))

check-phase-final:
	@$(call check_netlist,PHASE,phase_final,$(CHECK_FINAL_NETLIST))
	@$(call check_run,PHASE,phase_final,-nospecify $(CHECK_NET_CELLS) $(CHECK_MODELS) $(CHECK_DIR)/phase_final/netlist.v,divider_phase_tb,+ck_period_ns=$(CHECK_PERIOD))

# SLVT share of the logic cells and utilization of the routed layout
check-slvt:
	@python3 scripts/check_cells.py --def $(CHECK_FINAL_DEF)
