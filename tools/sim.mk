# =============================================================================
# sim.mk  testbench runs in Poppy and in Verilator
# =============================================================================

FLOW_HOME ?= /opt/orfs/flow

SIM_DIR     := $(CURDIR)/build/sim
SIM_TOP     := ddrc_tb
SIM_PERIOD  ?= 0.55556
SIM_SEED    ?= 1
SIM_THREADS ?= 2

# Poppy starts every register at X. SIM_XINIT=0 starts them at 0 instead,
# which hides X pessimism on data paths while other failures are chased.
SIM_XINIT ?=
POPPY_FLAGS := --timescale 1ns/1ps --threads 1 --build-threads 1 $(if $(SIM_XINIT),--x-initial $(SIM_XINIT))

VERILATOR_FLAGS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
                   -j $(SIM_THREADS) --top $(SIM_TOP)

# -----------------------------------------------------------------------------
# Sources: design and bench from design.json, macro and cell models for our
# own runs only (sign-off brings its own)
# -----------------------------------------------------------------------------

KIT_CELLS  := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SIM_MODELS := tb/models/fakeram_256x128.v \
              tb/models/fakeram7_256x32.v \
              -v $(KIT_CELLS)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
              -v $(KIT_CELLS)/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
              -v $(KIT_CELLS)/asap7sc7p5t_AO_RVT_TT_201020.v

json_list = $(shell python3 -c 'import json; d = json.load(open("design.json")); print(" ".join($(1)))')

SIM_RTL   := $(call json_list,d["files"])
SIM_BENCH := $(call json_list,d["bench"]["files"])

# Checkers and the buffer error injector look inside the RTL, which the
# sign-off bench may not do
SIM_CHECKERS := tb/crossbar_wait_check.sv tb/apb_hold_check.sv tb/buffer_error_inject.sv

$(SIM_DIR)/files.f: design.json $(SIM_RTL) $(SIM_BENCH) $(SIM_CHECKERS)
	mkdir -p $(SIM_DIR)
	printf '%s\n' $(SIM_RTL) $(SIM_MODELS) $(SIM_BENCH) $(SIM_CHECKERS) > $@

$(SIM_DIR)/runs.txt: design.json
	mkdir -p $(SIM_DIR)
	python3 -c 'import json; [print(run) for run in json.load(open("design.json"))["bench"]["plusargs"]]' > $@

# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------

# $(call bench_runs,COMMAND,LOG_PREFIX): every run of design.json, passed when
# the command exits 0 and its last bench line is BENCH PASS
define bench_runs
	@failed=0; \
	while read -r args; do \
	  name=$$(echo "$$args" | tr -d '+' | tr ' =' '_-'); \
	  log=$(2)$$name.log; \
	  $(1) $$args +period_ns=$(SIM_PERIOD) > $$log 2>&1; status=$$?; \
	  last=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -n 1); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    echo "PASS  $$args"; \
	  else \
	    echo "FAIL  $$args  ($$log)"; failed=$$((failed + 1)); \
	  fi; \
	  grep -E '^FIGURE' $$log || true; \
	done < $(SIM_DIR)/runs.txt; \
	echo "$$failed runs failed"; \
	test $$failed -eq 0
endef

.PHONY: sim sim-verilator

sim: $(SIM_DIR)/files.f $(SIM_DIR)/runs.txt
	$(call bench_runs,poppy sim $(POPPY_FLAGS) -f $(SIM_DIR)/files.f --top $(SIM_TOP) --seed $(SIM_SEED),$(SIM_DIR)/poppy_)

$(SIM_DIR)/verilator/V$(SIM_TOP): $(SIM_DIR)/files.f
	verilator $(VERILATOR_FLAGS) -Mdir $(SIM_DIR)/verilator -f $(SIM_DIR)/files.f > $(SIM_DIR)/verilator_build.log 2>&1 \
	  || (grep -E '%Error' $(SIM_DIR)/verilator_build.log | head -20; exit 1)

sim-verilator: $(SIM_DIR)/verilator/V$(SIM_TOP) $(SIM_DIR)/runs.txt
	$(call bench_runs,$(SIM_DIR)/verilator/V$(SIM_TOP),$(SIM_DIR)/verilator_)

# -----------------------------------------------------------------------------
# Random start in Verilator: registers, memories and bench variables are drawn
# from SIM_START, and the bench keeps its assertions off until the first reset
# -----------------------------------------------------------------------------

SIM_START ?= 1

$(SIM_DIR)/verilator-random/V$(SIM_TOP): $(SIM_DIR)/files.f
	verilator $(VERILATOR_FLAGS) --x-initial unique --x-assign unique -Mdir $(SIM_DIR)/verilator-random \
	  -f $(SIM_DIR)/files.f > $(SIM_DIR)/verilator_random_build.log 2>&1 \
	  || (grep -E '%Error' $(SIM_DIR)/verilator_random_build.log | head -20; exit 1)

.PHONY: sim-verilator-random sim-netlist

sim-verilator-random: $(SIM_DIR)/verilator-random/V$(SIM_TOP) $(SIM_DIR)/runs.txt
	$(call bench_runs,$(SIM_DIR)/verilator-random/V$(SIM_TOP) +verilator+rand+reset+2 +verilator+seed+$(SIM_START),$(SIM_DIR)/verilator_start$(SIM_START)_)

# -----------------------------------------------------------------------------
# Netlist runs in Poppy
# -----------------------------------------------------------------------------
# The bench takes the design's sizes from ddrc_pkg, and the checkers that look
# inside the RTL stay out. The kit gives RVT cell models only,
# so SLVT copies are made by renaming. SIM_NETLIST_START=N starts every
# register and table at random values drawn from N, empty starts them at X.

SIM_NETLIST       ?= build/ddrc/results/asap7/ddrc/eco/6_final.v
SIM_NETLIST_NAME  ?= final
SIM_NETLIST_START ?=
SIM_NETLIST_DIR   := $(SIM_DIR)/netlist_$(SIM_NETLIST_NAME)
SIM_CELL_FILES    := $(wildcard $(KIT_CELLS)/asap7sc7p5t_*_RVT_*.v)
SIM_START_FLAGS   := $(if $(SIM_NETLIST_START),--two-state=random:$(SIM_NETLIST_START) --two-state-module ddrc \
                     -initreg random:$(SIM_NETLIST_START))

$(SIM_DIR)/cells_slvt.v: $(SIM_CELL_FILES)
	mkdir -p $(SIM_DIR)
	cat $(SIM_CELL_FILES) | sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' > $@

$(SIM_NETLIST_DIR)/files.f: design.json $(SIM_BENCH) $(SIM_DIR)/cells_slvt.v
	mkdir -p $(SIM_NETLIST_DIR)
	printf '%s\n' $(SIM_NETLIST) tb/models/fakeram_256x128.v tb/models/fakeram7_256x32.v \
	  $(addprefix -v ,$(SIM_CELL_FILES)) -v $(SIM_DIR)/cells_slvt.v \
	  rtl/ddrc_pkg.sv $(SIM_BENCH) > $@

sim-netlist: $(SIM_NETLIST_DIR)/files.f $(SIM_DIR)/runs.txt
	$(call bench_runs,poppy sim $(POPPY_FLAGS) -nospecify $(SIM_START_FLAGS) -f $(SIM_NETLIST_DIR)/files.f --top $(SIM_TOP) --seed $(SIM_SEED),$(SIM_NETLIST_DIR)/poppy$(SIM_NETLIST_START)_)
