# =============================================================================
# Makefile  build and check targets of the ddrc block
# =============================================================================

QUEUE_DEPTH ?= 4
NUM_CORES   ?= 8
FLOW_HOME   ?= /opt/orfs/flow

export NUM_CORES

COMMA := ,

RTL_FILES := rtl/ddrc_pkg.sv $(filter-out rtl/ddrc_pkg.sv,$(sort $(wildcard rtl/*.sv)))
# Speed grade: 3600 for releases 1.0.1 and 1.1, or 3733. Another grade builds
# into a folder of its own from its own constraints, which
# scripts/grade_sdc.py writes from those of the 3600 grade; the 3600 grade's
# commands stay as they were.
GRADE ?= 3600
ifeq ($(GRADE),3600)
SDC_STEM   := constraints/ddrc
BUILD      := $(CURDIR)/build/ddrc
GRADE_FLOW :=
else
SDC_STEM   := constraints/ddrc_$(GRADE)
BUILD      := $(CURDIR)/build/ddrc_$(GRADE)
GRADE_FLOW := SDC_FILE=$(CURDIR)/$(SDC_STEM)_func.sdc DDRC_SDC=$(CURDIR)/$(SDC_STEM)_func.sdc \
              $(if $(GRADE_PINS),FOOTPRINT_TCL=$(GRADE_PINS))
endif
SYNTH_SDC := $(SDC_STEM)_func.sdc
SHIFT_SDC := $(SDC_STEM)_shift.sdc

RESULTS := $(BUILD)/results/asap7/ddrc/base
REPORTS := $(BUILD)/reports/asap7/ddrc/base
LOGS    := $(BUILD)/logs/asap7/ddrc/base

include tools/tools.mk

# -----------------------------------------------------------------------------
# Layout flow
# -----------------------------------------------------------------------------

# The platform list, then every flop without a scan twin, asynchronous flops
# and latches. It is given on the command line because the platform sets it.
LAYOUT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* \
                   DFFHQx4* DFFLQx4* DFFLQN* DFFASRHQN* DHL* DLL*

# The netlist comes from our own synthesis, so the stock synthesis step is
# held back with -o on its two results. Make then no longer sees a new
# netlist, so synthesis removes 1_synth.odb and every later stage follows.
FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(BUILD) \
       FLOW_VARIANT=base NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(LAYOUT_DONT_USE)" \
       -o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc$(if $(GRADE_FLOW), $(GRADE_FLOW))

.PHONY: synth floorplan place cts route final gds eco views image clock-report signoff early ci-flow \
        check-floorplan equivalence model sim clean

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

$(RESULTS)/1_2_yosys.v: $(RTL_FILES) $(SYNTH_SDC) $(SYNTH_SCRIPT)
	mkdir -p $(RESULTS) $(REPORTS) $(LOGS)
	rm -f $(REPORTS)/synth_record.json
	rm -rf $(RESULTS)/stages
	$(call synthesize,$@,$(REPORTS),$(RESULTS)/stages) > $(LOGS)/1_2_synth.log 2>&1 || (tail -20 $(LOGS)/1_2_synth.log; exit 1)
	grep -E "FLOW-04[0-6]" $(LOGS)/1_2_synth.log
	cp $(SYNTH_SDC) $(RESULTS)/1_2_yosys.sdc
	rm -f $(RESULTS)/1_synth.odb

$(RESULTS)/1_2_yosys.sdc: $(RESULTS)/1_2_yosys.v

synth: $(RESULTS)/1_2_yosys.v
	$(FLOW) synth

# -----------------------------------------------------------------------------
# Layout stages
# -----------------------------------------------------------------------------

floorplan: synth
	$(FLOW) floorplan

place: floorplan
	$(FLOW) place

cts: place
	$(FLOW) cts

route: cts
	$(FLOW) route

# The final stage writes the database and the DEF before extraction.
final: route
	$(FLOW) finish

gds: final

# -----------------------------------------------------------------------------
# ECO: timing repair on the routed database, as a variant of its own
# -----------------------------------------------------------------------------

ECO_RESULTS     := $(BUILD)/results/asap7/ddrc/eco
ECO_LOGS        := $(BUILD)/logs/asap7/ddrc/eco
ECO_REPORTS     := $(BUILD)/reports/asap7/ddrc/eco
ECO_FLOW         = $(subst FLOW_VARIANT=base,FLOW_VARIANT=eco,$(FLOW))
ECO_HOLD_MARGIN ?= 5
ECO_SETUP_MARGIN ?= 15

ECO_INPUTS      := $(RESULTS)/6_final.odb flow/eco.tcl $(SYNTH_SDC) $(SHIFT_SDC)

eco: final
	$(MAKE) --no-print-directory $(ECO_RESULTS)/6_final.gds

$(ECO_RESULTS)/6_final.gds: $(ECO_INPUTS)
	mkdir -p $(ECO_RESULTS) $(ECO_LOGS) $(ECO_REPORTS)
	DB_IN=$< SDC_IN=$(CURDIR)/$(SYNTH_SDC) SPEF_IN=$(RESULTS)/6_final.spef \
	    SHIFT_SDC_IN=$(CURDIR)/$(SHIFT_SDC) DB_OUT=$(ECO_RESULTS)/6_1_fill.odb REPORTS_DIR=$(ECO_REPORTS) \
	    ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) DONT_USE_CELLS="$(LAYOUT_DONT_USE)" \
	    $(OPENROAD_EXE) -threads $(NUM_CORES) -no_init -exit flow/eco.tcl > $(ECO_LOGS)/7_eco.log 2>&1 \
	    || (tail -20 $(ECO_LOGS)/7_eco.log; exit 1)
	grep -E "^(before|after|ECO)" $(ECO_LOGS)/7_eco.log
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	$(ECO_FLOW) do-6_report do-gds

# Hand-off views of the database after the ECO, in one folder: database,
# DEF, GDS, abstract LEF, both netlists, SPEF, a Liberty model for each
# corner and the SDC of both modes. Each timing view is written in a session
# of its own corner. The models come from the SDC without set_driving_cell,
# whose slow cell would enter every arc from a clock port.
# VIEWS_RESULTS names the layout, the release's by default.
VIEWS         ?= $(CURDIR)/build/views
LAYOUT_RUN    ?= release-1.3
VIEWS_RESULTS ?= $(ECO_RESULTS)
VIEWS_COMMIT  ?= $$(git describe --always --dirty)
VIEWS_INPUT    = DB_IN=$(VIEWS_RESULTS)/6_final.odb SPEF_IN=$(VIEWS_RESULTS)/6_final.spef \
                 VIEWS_DIR=$(VIEWS) LAYOUT_RUN=$(LAYOUT_RUN)
VIEWS_TIMER  = $(OPENROAD_EXE) -threads $(NUM_CORES) -no_init -exit flow/views.tcl
PLATFORM_LEF = $(FLOW_HOME)/platforms/asap7/lef

views: eco
	$(MAKE) --no-print-directory views-write

.PHONY: views-write
views-write:
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS)/logs
	grep -v set_driving_cell $(SYNTH_SDC) > $(VIEWS)/logs/ddrc_func_no_driver.sdc
	for corner in slow fast; do \
	    tag=$$(echo $$corner | sed -e s/slow/ss/ -e s/fast/ff/); \
	    for mode in func shift; do \
	        log=$(VIEWS)/logs/sdc_$${mode}_$$corner.log; \
	        CORNER=$$corner MODE=$$mode SDC_IN=$(SDC_STEM)_$$mode.sdc SOURCE_SDC=$(SDC_STEM)_$$mode.sdc \
	        HANDOFF_SDC=$(VIEWS)/ddrc_$${mode}_$$tag.sdc $(VIEWS_INPUT) $(VIEWS_TIMER) > $$log 2>&1 \
	            || { tail -5 $$log; exit 1; }; \
	    done; \
	    log=$(VIEWS)/logs/model_$$corner.log; \
	    CORNER=$$corner MODE=func SDC_IN=$(VIEWS)/logs/ddrc_func_no_driver.sdc SOURCE_SDC=$(SYNTH_SDC) \
	    LIB_OUT=$(VIEWS)/ddrc_$$corner.lib MODEL_SDC=$(VIEWS)/ddrc_$${corner}_model.sdc \
	    $(VIEWS_INPUT) $(VIEWS_TIMER) > $$log 2>&1 || { tail -5 $$log; exit 1; }; \
	done
	DB_IN=$(VIEWS_RESULTS)/6_final.odb VIEWS_DIR=$(VIEWS) $(OPENROAD_EXE) -no_init -exit flow/views_physical.tcl \
	    > $(VIEWS)/logs/physical.log 2>&1 || { tail -5 $(VIEWS)/logs/physical.log; exit 1; }
	cp $(VIEWS_RESULTS)/6_final.odb $(VIEWS)/ddrc.odb
	# The flow's GDS holds the SRAMs as empty cells, since the platform has no
	# layout of them. Their LEF abstracts are drawn into those cells.
	python3 scripts/merge_macro_abstracts.py --gds-in $(VIEWS_RESULTS)/6_final.gds --gds-out $(VIEWS)/ddrc.gds \
	    --tech-lef $(PLATFORM_LEF)/asap7_tech_1x_201209.lef --lyt $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	    --work $(VIEWS)/logs $(PLATFORM_LEF)/fakeram_256x128.lef $(PLATFORM_LEF)/fakeram7_256x32.lef
	# ASAP7 has one RC set, so both extraction corners get the flow's SPEF.
	cp $(VIEWS_RESULTS)/6_final.spef $(VIEWS)/ddrc_slow.spef
	cp $(VIEWS_RESULTS)/6_final.spef $(VIEWS)/ddrc_fast.spef
	cp $(SYNTH_SDC) $(VIEWS)/ddrc_func.sdc
	cp $(SHIFT_SDC) $(VIEWS)/ddrc_shift.sdc
	python3 scripts/check_views.py --views $(VIEWS) --run $(LAYOUT_RUN) --commit $(VIEWS_COMMIT) \
	    --macro-lef $(PLATFORM_LEF)/fakeram_256x128.lef --macro-lef $(PLATFORM_LEF)/fakeram7_256x32.lef

# Each view read back in a plain timer at its corner, against the slacks of
# the sign-off run of the same layout
SIGNOFF_REPORT ?= $(CURDIR)/build/signoff/ddrc/report.json
VIEWS_CHECK    ?= $(VIEWS)
VIEWS_CORNERS  ?= slow fast
VIEWS_CHECKS   ?= netlist:func netlist:shift model:func

.PHONY: views-check
views-check:
	mkdir -p $(VIEWS_CHECK)/logs
	failed=0; \
	for corner in $(VIEWS_CORNERS); do \
	    for check in $(VIEWS_CHECKS); do \
	        view=$${check%%:*}; mode=$${check##*:}; log=$(VIEWS_CHECK)/logs/check_$${view}_$${mode}_$$corner.log; \
	        ports=$$([ $$mode = func ] && echo PORTS_OUT=$(VIEWS_CHECK)/logs/port_hold_$${view}_$$corner.txt); \
	        env $$ports VIEW=$$view MODE=$$mode CORNER=$$corner VIEWS_DIR=$(VIEWS_CHECK) WORK_DIR=$(VIEWS_CHECK)/logs \
	        REPORT_JSON=$(SIGNOFF_REPORT) sta -threads $(NUM_CORES) -no_splash -exit flow/views_readback.tcl \
	            > $$log 2>&1 || failed=1; \
	        grep -E "^VIEWS CHECK" $$log || tail -5 $$log; \
	        [ $$(grep -c -E "^VIEWS CHECK .* (agrees|DIFFERS)$$" $$log) -eq 2 ] || failed=1; \
	    done; \
	    if echo "$(VIEWS_CHECKS)" | grep -q model:func; then \
	        python3 scripts/port_gaps.py --title "Port hold, model against netlist, func $$corner (ps)" \
	            --netlist $(VIEWS_CHECK)/logs/port_hold_netlist_$$corner.txt \
	            --model $(VIEWS_CHECK)/logs/port_hold_model_$$corner.txt \
	            > $(VIEWS_CHECK)/logs/port_gaps_$$corner.txt || failed=1; \
	        cat $(VIEWS_CHECK)/logs/port_gaps_$$corner.txt; \
	    fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "VIEWS CHECK FAIL"; exit 1; fi; echo "VIEWS CHECK PASS"

# Two builds of the views compared: every file by the checksum in its
# MANIFEST, and the GDS record by record without its header dates, which
# views written before the GDS merge left them out still carry.
VIEWS_A ?= $(VIEWS)
VIEWS_B ?=
.PHONY: views-compare
views-compare:
	@test -n "$(VIEWS_B)" || { echo "VIEWS COMPARE FAIL no VIEWS_B"; exit 1; }
	@for side in $(VIEWS_A) $(VIEWS_B); do \
	    test -s $$side/MANIFEST || { echo "VIEWS COMPARE FAIL no $$side/MANIFEST"; exit 1; }; \
	done; \
	work=$$(mktemp -d); \
	for side in a b; do \
	    dir=$$([ $$side = a ] && echo $(VIEWS_A) || echo $(VIEWS_B)); \
	    awk 'NF >= 3 && $$3 ~ /^[0-9a-f]+$$/ && length($$3) == 16 && $$1 != "ddrc.gds" { print $$1, $$2, $$3 }' \
	        $$dir/MANIFEST > $$work/$$side; \
	done; \
	[ -s $$work/a ] || { echo "VIEWS COMPARE FAIL no file read from $(VIEWS_A)/MANIFEST"; exit 1; }; \
	diff $$work/a $$work/b || { echo "VIEWS COMPARE FAIL"; exit 1; }; \
	echo "VIEWS COMPARE $$(wc -l < $$work/a) files equal by checksum"; rm -rf $$work; \
	python3 scripts/gds_same.py $(VIEWS_A)/ddrc.gds $(VIEWS_B)/ddrc.gds || { echo "VIEWS COMPARE FAIL"; exit 1; }; \
	echo "VIEWS COMPARE PASS"

# Picture of the routed layout for the README, drawn by OpenROAD's own viewer.
# The ECO's picture marks the patch's cells in place of the crossbar's.
define layout_image
	QT_QPA_PLATFORM=offscreen DEF_IN=$(1)/6_final.def IMAGE_OUT=$(CURDIR)/$(2) MARK_PATTERNS="$(3)" \
	    openroad -no_init -exit flow/layout_image.tcl > $(4)/layout_image.log 2>&1 \
	    || (tail -5 $(4)/layout_image.log; exit 1)
endef

image: eco
	$(call layout_image,$(ECO_RESULTS),doc/layout.png,,$(ECO_LOGS))

# Clock tree figures at SS and FF from the routed database, kept as a
# committed report. A missed limit at either corner fails the target.
# $(call clock_report,RESULTS,REPORTS,REPORT,LAYOUT)
define clock_report
	failed=0; for corner in slow fast; do \
	    CORNER=$$corner DB_IN=$(1)/6_final.odb SDC_IN=$(CURDIR)/$(SYNTH_SDC) SPEF_IN=$(1)/6_final.spef \
	    $(OPENROAD_EXE) -threads $(NUM_CORES) -no_init -exit flow/report_clock_tree.tcl > $(2)/clock_tree_$$corner.txt 2>&1 || failed=1; \
	done; \
	{ echo "Generated by make $@ (flow/report_clock_tree.tcl) from $(4)."; \
	  for corner in slow fast; do \
	      echo; grep -v -E "^(read |generated-by|\[INFO)" $(2)/clock_tree_$$corner.txt; \
	  done; } > $(3); \
	cat $(3); exit $$failed
endef

CLOCK_REPORT_OUT ?= $(CURDIR)/runs/clock-tree-report.txt

clock-report: eco
	$(call clock_report,$(ECO_RESULTS),$(ECO_REPORTS),$(CLOCK_REPORT_OUT),layout run $(LAYOUT_RUN)$(COMMA) database after the ECO)

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------

# The whole sign-off of each configuration in SIGNOFF_CONFIGS, side by side,
# with the own scripts on each layout run meanwhile: signoff/ddrc.toml on
# the release layout after the timing ECO, signoff/ddrc_3733.toml on the
# LPDDR4-3733 grade's layout. All run to the end, and any failing fails the
# target. SIGNOFF_FLAGS=--release applies the release bars, --record renews
# the record of the configurations named. SIGNOFF_JOBS is for each run.
SIGNOFF_JOBS    ?= 6
SIGNOFF_FLAGS   ?=
SIGNOFF_CONFIGS ?= ddrc ddrc_3733
SIGNOFF_LOGS    := $(CURDIR)/build/signoff-logs

SIGNOFF_BUILD_ddrc := eco eco-source
SIGNOFF_OWN_ddrc   := check-floorplan clock-report own-checks

# The grade's [frozen] start is the release layout's DEF, so both are built.
SIGNOFF_BUILD_ddrc_3733 := eco eco-source grade-3733-source grade-3733
SIGNOFF_OWN_ddrc_3733   := grade-3733-own-checks

signoff: $(foreach config,$(SIGNOFF_CONFIGS),$(SIGNOFF_BUILD_$(config)))
	rm -rf $(SIGNOFF_LOGS)
	mkdir -p $(SIGNOFF_LOGS)
	status=0; pids=""; \
	for config in $(SIGNOFF_CONFIGS); do \
	    test -f signoff/$$config.toml || { echo "SIGNOFF no configuration signoff/$$config.toml"; exit 1; }; \
	    signoff run signoff/$$config.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) > $(SIGNOFF_LOGS)/$$config.log 2>&1 & \
	    pids="$$pids $$!"; \
	done; \
	$(MAKE) --no-print-directory -k $(foreach config,$(SIGNOFF_CONFIGS),$(SIGNOFF_OWN_$(config))) \
	    > $(SIGNOFF_LOGS)/own-checks.log 2>&1 || status=1; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for config in $(SIGNOFF_CONFIGS); do echo "== signoff/$$config.toml"; cat $(SIGNOFF_LOGS)/$$config.log; done; \
	echo "== own scripts"; cat $(SIGNOFF_LOGS)/own-checks.log; \
	exit $$status

$(BUILD)/placed.def: $(RESULTS)/3_place.odb
	DB_IN=$< DEF_OUT=$@ $(OPENROAD_EXE) -no_init -exit flow/write_def.tcl

early: $(BUILD)/placed.def
	signoff run signoff/ddrc.toml --early $(BUILD)/placed.def

# -----------------------------------------------------------------------------
# CI: synthesis through global placement, then the flow's own checks
# -----------------------------------------------------------------------------

# Placement runs on to legal positions (repair and detailed placement take
# under a minute), so the halo and tap checks see real rows.
$(RESULTS)/3_place.odb: $(RESULTS)/1_2_yosys.v
	$(FLOW) synth
	$(FLOW) place

# A constraint that matches nothing is only a warning of the timer, so the
# log is searched for those.
ci-flow: $(RESULTS)/3_place.odb
	DB_IN=$< SDC_IN=$(CURDIR)/$(SYNTH_SDC) $(OPENROAD_EXE) -no_init -exit flow/ci_checks.tcl \
	    > $(LOGS)/ci_checks.log 2>&1; status=$$?; tail -5 $(LOGS)/ci_checks.log; \
	    if grep -E "WARNING STA-[0-9]+\].*(not found|does nothing|is empty)" $(LOGS)/ci_checks.log; then \
	        echo "CI-FLOW FAIL constraints that match nothing"; exit 1; fi; \
	    exit $$status

check-floorplan: $(BUILD)/placed.def
	python3 scripts/check_floorplan.py --def $(BUILD)/placed.def --config flow/config.mk \
	    --chains $(REPORTS)/scan_chains.txt

# -----------------------------------------------------------------------------
# Patched copies: the sources with the crossbar's bench patch applied
# -----------------------------------------------------------------------------

# The bench's crossbar checker, reference model and bench package are kept as
# release 1.0 had them, and eco/crossbar/bench.patch brings them to the
# crossbar arbiter of release 1.1, which the RTL holds. The sign-off reads the
# patched copies. They are made again on every call, and only files whose
# content changed are written over, so the simulators and synthesis rebuild
# only after a change. A subset of ECO_PATCHES needs an ECO_DIR of its own.
ECO_DIR     ?= $(CURDIR)/build/eco-crossbar
ECO_PATCHES ?= eco/crossbar/bench.patch
ECO_SOURCE  := $(ECO_DIR)/src
ECO_TREE    := $(ECO_DIR)/tree
ECO_SIM      = $(MAKE) --no-print-directory -C $(ECO_SOURCE) -f $(CURDIR)/tools/sim.mk SIM_DIR=$(ECO_DIR)/sim

# $(call eco_copy,FOLDER,FILES): FILES copied to a staging folder, patched
# there without fuzz, and synchronized into FOLDER, whose build/ is kept
define eco_copy
	rm -rf $(1).stage
	mkdir -p $(1).stage $(1)
	tar -cf - $(2) | tar -xf - -C $(1).stage
	for patch in $(abspath $(ECO_PATCHES)); do \
	    patch --batch --quiet --fuzz=0 --no-backup-if-mismatch -p1 -d $(1).stage -i $$patch \
	        || { echo "ECO FAIL $$patch does not apply"; exit 1; }; \
	done
	rsync -r --checksum --delete --exclude=/build $(1).stage/ $(1)/
	rm -rf $(1).stage
endef

.PHONY: eco-source eco-sim eco-sim-verilator eco-tree eco-synth

# The design description of the patched copy names its files by their path
# from the root, as the sign-off configurations read it.
ECO_DESIGN := $(ECO_DIR)/design.json

eco-source:
	$(call eco_copy,$(ECO_SOURCE),rtl tb design.json)
	python3 scripts/eco_design.py --design design.json --folder $(patsubst $(CURDIR)/%,%,$(ECO_SOURCE)) \
	    --out $(ECO_DESIGN)

eco-sim: eco-source
	$(ECO_SIM) sim

eco-sim-verilator: eco-source
	$(ECO_SIM) sim-verilator

# Every tracked file, for the steps that read design.json and rtl/ from the
# root they run in
eco-tree:
	$(call eco_copy,$(ECO_TREE),$$(git ls-files))

eco-synth: eco-tree
	$(MAKE) --no-print-directory -C $(ECO_TREE) synth NUM_CORES=$(NUM_CORES)

# -----------------------------------------------------------------------------
# LPDDR4-3733 grade
# -----------------------------------------------------------------------------

# The grade lays out the release's RTL in the patched tree, by the same
# flow at its own periods (GRADE=3733), into the tree's build/ddrc_3733. Its
# constraints are written from the 3600 grade's by scripts/grade_sdc.py and
# kept in the repository; grade-3733-sdc-check finds them current.
GRADE_3733_PERIOD  := 0.53572
GRADE_3733_DIR     := $(CURDIR)/build/grade-3733
GRADE_3733_DESIGN  := $(GRADE_3733_DIR)/design.json
GRADE_3733_BUILD   := $(ECO_TREE)/build/ddrc_3733
GRADE_3733_RESULTS := $(GRADE_3733_BUILD)/results/asap7/ddrc
GRADE_3733_REPORTS := $(GRADE_3733_BUILD)/reports/asap7/ddrc
GRADE_3733_PINS    := $(GRADE_3733_DIR)/pins.tcl
GRADE_3733         = $(MAKE) --no-print-directory -C $(ECO_TREE) GRADE=3733 NUM_CORES=$(NUM_CORES) \
                     GRADE_PINS=$(GRADE_3733_PINS)

.PHONY: grade-3733-sdc grade-3733-sdc-check grade-3733-sdc-test grade-3733-source grade-3733-sim \
        grade-3733-synth grade-3733-floorplan grade-3733-place grade-3733-cts grade-3733-route \
        grade-3733-final grade-3733

grade-3733-sdc:
	python3 scripts/grade_sdc.py --grade 3733

grade-3733-sdc-check:
	python3 scripts/grade_sdc.py --grade 3733 --check

# A 3600 SDC whose ctl_clk period line was changed must stop the script, and
# a grade SDC edited by hand must fail the check.
GRADE_3733_STALE := $(GRADE_3733_DIR)/sdc-stale

grade-3733-sdc-test:
	if python3 scripts/grade_sdc.py --grade 3733 --out $(GRADE_3733_DIR)/sdc-test \
	    --source constraints/ddrc_func.sdc=tests/cases/grade_sdc_no_period.sdc; then \
	    echo "GRADE SDC TEST FAIL a changed period line passed"; exit 1; fi
	rm -rf $(GRADE_3733_STALE)
	mkdir -p $(GRADE_3733_STALE)/constraints
	cp constraints/ddrc_func.sdc constraints/ddrc_shift.sdc constraints/ddrc_3733_shift.sdc \
	    $(GRADE_3733_STALE)/constraints/
	sed 's/^set ctl_period .*/set ctl_period     1111.111/' constraints/ddrc_3733_func.sdc \
	    > $(GRADE_3733_STALE)/constraints/ddrc_3733_func.sdc
	if python3 scripts/grade_sdc.py --grade 3733 --check --root $(GRADE_3733_STALE); then \
	    echo "GRADE SDC TEST FAIL an edited grade SDC passed the check"; exit 1; fi
	echo "GRADE SDC TEST PASS"

# Design description of the grade: the release's patched copy at the grade's
# ck_root period, with the grade's constraints
grade-3733-source: eco-source
	python3 scripts/eco_design.py --design design.json --folder $(patsubst $(CURDIR)/%,%,$(ECO_SOURCE)) \
	    --clock ck_root=$(GRADE_3733_PERIOD) --flow-sdc constraints/ddrc_3733_func.sdc --out $(GRADE_3733_DESIGN)

# The release's bench at the grade's period, in the simulator
grade-3733-sim: eco-source
	$(ECO_SIM) sim SIM_PERIOD=$(GRADE_3733_PERIOD) SIM_DIR=$(GRADE_3733_DIR)/sim

# The grade keeps the 3600 grade's pins: every signal pin is placed where
# the release layout's DEF has it, in the floorplan, and the pin placer then
# has nothing to place.
.PHONY: grade-3733-pins
grade-3733-pins: eco
	mkdir -p $(GRADE_3733_DIR)
	python3 scripts/pin_placement.py --def $(ECO_RESULTS)/6_final.def --out $(GRADE_3733_PINS).new
	if cmp -s $(GRADE_3733_PINS).new $(GRADE_3733_PINS); then rm $(GRADE_3733_PINS).new; \
	else mv $(GRADE_3733_PINS).new $(GRADE_3733_PINS); fi

# Layout stages, each from the stages before it
grade-3733-synth grade-3733-floorplan grade-3733-place grade-3733-cts grade-3733-route grade-3733-final: eco-tree grade-3733-pins
	$(GRADE_3733) $(patsubst grade-3733-%,%,$@)

# The routed database after the timing ECO
grade-3733: eco-tree grade-3733-pins
	$(GRADE_3733) eco

# Own scripts on the grade's layout, run in the patched tree: floorplan
# checks, the clock report at SS and FF (runs/clock-tree-report-3733.txt),
# scan shift, four-state reset and divider phase at the grade's ck_root
# period, and the SLVT share
GRADE_3733_LAYOUT_RUN ?= release-1.3-3733

.PHONY: grade-3733-clock-report grade-3733-own-checks grade-3733-views grade-3733-views-check grade-3733-image
grade-3733-clock-report: eco-tree
	$(GRADE_3733) clock-report LAYOUT_RUN=$(GRADE_3733_LAYOUT_RUN) \
	    CLOCK_REPORT_OUT=$(CURDIR)/runs/clock-tree-report-3733.txt

grade-3733-own-checks: grade-3733-clock-report
	$(GRADE_3733) -k check-floorplan own-checks CHECK_PERIOD=$(GRADE_3733_PERIOD) \
	    CHECK_DIR=$(GRADE_3733_DIR)/own-checks

# Hand-off views of the grade into build/views-3733; the LEF abstract must be
# the 3600 grade's, byte for byte
grade-3733-views: eco-tree
	$(GRADE_3733) views VIEWS=$(CURDIR)/build/views-3733 LAYOUT_RUN=$(GRADE_3733_LAYOUT_RUN) \
	    VIEWS_COMMIT=$$(git describe --always --dirty)
	cmp build/views-3733/ddrc.lef build/views/ddrc.lef \
	    && echo "GRADE VIEWS LEF the same as the 3600 grade's" \
	    || { echo "GRADE VIEWS FAIL the LEF differs from the 3600 grade's"; exit 1; }

grade-3733-views-check:
	$(MAKE) --no-print-directory views-check VIEWS_CHECK=$(CURDIR)/build/views-3733 \
	    SIGNOFF_REPORT=$(CURDIR)/build/signoff/ddrc_3733/report.json

grade-3733-image:
	mkdir -p $(GRADE_3733_DIR)
	$(call layout_image,$(GRADE_3733_RESULTS)/eco,doc/layout-3733.png,,$(GRADE_3733_DIR))

# Worst setup paths by class at one stage of the grade's layout, at SS:
# GRADE_STAGE=place (ideal clocks), cts (after the tree and its repair,
# placement estimates), grt (after global route, estimated) or final (the
# database after the timing ECO, with its SPEF)
GRADE_STAGE ?= place

.PHONY: grade-3733-report path-classes-test
grade-3733-report:
	mkdir -p $(GRADE_3733_DIR)/reports
	case $(GRADE_STAGE) in \
	    place) db=base/3_place.odb; parasitics=placement;; \
	    cts)   db=base/4_cts.odb; parasitics=placement; tree=1;; \
	    grt)   db=base/5_1_grt.odb; parasitics=global_route;; \
	    final) db=eco/6_final.odb; parasitics=spef;; \
	    *) echo "GRADE REPORT FAIL unknown stage $(GRADE_STAGE)"; exit 1;; \
	esac; \
	DB_IN=$(GRADE_3733_RESULTS)/$$db PARASITICS=$$parasitics CLOCK_TREE=$${tree:-0} SPEF_IN=$(GRADE_3733_RESULTS)/eco/6_final.spef \
	    SDC_IN=$(CURDIR)/constraints/ddrc_3733_func.sdc REPORT_OUT=$(GRADE_3733_DIR)/reports/$(GRADE_STAGE).rpt \
	    $(OPENROAD_EXE) -threads $(NUM_CORES) -no_init -exit flow/report_classes.tcl \
	    > $(GRADE_3733_DIR)/reports/$(GRADE_STAGE).log 2>&1 \
	    || { tail -5 $(GRADE_3733_DIR)/reports/$(GRADE_STAGE).log; exit 1; }
	grep -E "^(cells|corner|worst|tns)" $(GRADE_3733_DIR)/reports/$(GRADE_STAGE).log
	python3 scripts/path_classes.py $(GRADE_3733_DIR)/reports/$(GRADE_STAGE).rpt --period-ps 1071.43

# The pin placement must stop on a pin of two shapes.
.PHONY: pin-placement-test
pin-placement-test:
	mkdir -p $(GRADE_3733_DIR)
	if python3 scripts/pin_placement.py --def tests/cases/pin_placement_two_shapes.def \
	    --out $(GRADE_3733_DIR)/pins-test.tcl; then \
	    echo "PIN PLACEMENT TEST FAIL a pin of two shapes passed"; exit 1; fi
	echo "PIN PLACEMENT TEST PASS"

# The port comparison of the views must stop on a line it cannot read, and
# the GDS comparison must pass a change of dates only and stop on a moved
# shape or a file cut short.
.PHONY: port-gaps-test gds-same-test
port-gaps-test:
	python3 scripts/port_gaps.py --netlist tests/cases/port_hold_netlist.txt --model tests/cases/port_hold_model.txt
	if python3 scripts/port_gaps.py --netlist tests/cases/port_hold_netlist.txt \
	    --model tests/cases/port_hold_unparsed.txt; then \
	    echo "PORT GAPS TEST FAIL a line without slack passed"; exit 1; fi
	echo "PORT GAPS TEST PASS"

gds-same-test:
	rm -rf build/gds-same-test
	python3 tests/cases/gds_same_cases.py build/gds-same-test
	python3 scripts/gds_same.py build/gds-same-test/base.gds build/gds-same-test/dated.gds
	for other in moved cut; do \
	    if python3 scripts/gds_same.py build/gds-same-test/base.gds build/gds-same-test/$$other.gds; then \
	        echo "GDS SAME TEST FAIL $$other.gds passed"; exit 1; fi; \
	done
	echo "GDS SAME TEST PASS"

# The class report must stop on a path without its slack line.
path-classes-test:
	python3 scripts/path_classes.py tests/cases/path_classes_two.rpt
	if python3 scripts/path_classes.py tests/cases/path_classes_no_slack.rpt; then \
	    echo "PATH CLASSES TEST FAIL a path without slack passed"; exit 1; fi
	echo "PATH CLASSES TEST PASS"

# -----------------------------------------------------------------------------
# Model, simulation, equivalence and own checks
# -----------------------------------------------------------------------------

-include model/model.mk
-include tools/equivalence.mk
-include tools/checks.mk

# The testbench runs on the patched copy, whose bench files hold release 1.1's
# crossbar rule. The locked files as they stand hold release 1.0's.
.PHONY: sim sim-verilator sim-verilator-random sim-netlist
sim sim-verilator sim-verilator-random sim-netlist: eco-source
	$(ECO_SIM) $@

clean:
	rm -rf $(BUILD)
