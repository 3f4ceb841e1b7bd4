# =============================================================================
# sim.mk  testbench runs in Poppy and in Verilator
# =============================================================================

FLOW_HOME ?= /opt/orfs/flow

SIM_DIR     := $(CURDIR)/build/sim
SIM_TOP     := ddrc_tb
SIM_PERIOD  := 0.55556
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

$(SIM_DIR)/files.f: design.json $(SIM_RTL) $(SIM_BENCH)
	mkdir -p $(SIM_DIR)
	printf '%s\n' $(SIM_RTL) $(SIM_MODELS) $(SIM_BENCH) > $@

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
