# Budgerigar-SEG build
SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := place

# Design
RTL ?= rtl/seg_pkg.sv $(filter-out rtl/seg_pkg.sv,$(sort $(wildcard rtl/*.sv)))
BUILD ?= build/seg

# Tools
NUM_CORES := 4
OPENROAD := openroad -threads $(NUM_CORES) -no_init -exit
PYTHON ?= python3
STAMP := $(PYTHON) flow/stamp.py

# Kit views: every Vt at the slow corner, and the macros' one typical view
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
MACROS := fakeram7_2048x39 fakeregfile_64x64 fakeram_256x128
MACRO_LIBS := $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
export SEG_PLATFORM := $(PLATFORM_DIR)
export SEG_SLOW_LIBS := $(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_*VT_SS_nldm_2*)) $(MACRO_LIBS)

# Synthesis by OpenROAD-flow-scripts. The platform sets DONT_USE_CELLS itself, so the
# list is given here on the command line, with DFFHQx4 added because it has no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(CURDIR)/$(BUILD)/orfs NUM_CORES=$(NUM_CORES) SEG_ROOT=$(CURDIR) \
	SEG_RTL="$(abspath $(RTL))" DONT_USE_CELLS="$(DONT_USE)"
ORFS_RESULTS := $(BUILD)/orfs/results/asap7/seg/base
ORFS_REPORTS := $(BUILD)/orfs/reports/asap7/seg/base
export SEG_DONT_USE := $(DONT_USE)

# Wall time and peak resident memory of each step that runs, a line each in $(MEMORY) (flow/peak_memory.py)
MEMORY := $(BUILD)/reports/memory.tsv
MEASURE = $(PYTHON) flow/peak_memory.py run $(MEMORY)
WATCH = $(PYTHON) flow/peak_memory.py watch $(MEMORY)

# $(call stage,NAME,INPUTS,COMMAND): runs COMMAND unless the stamp of INPUTS is unchanged
define stage
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	@if $(STAMP) $(BUILD)/$(1).sha256 $@ $(2); then echo "$(1): up to date"; else \
	  echo "$(1): running, log in $(BUILD)/logs/$(1).log"; start=$$(date +%s); \
	  ( $(3) ) > $(BUILD)/logs/$(1).log 2>&1 & step=$$!; $(WATCH) $(1) $$step & watch=$$!; \
	  wait $$step || { wait $$watch || true; tail -40 $(BUILD)/logs/$(1).log; exit 1; }; wait $$watch || true; \
	  echo "$(1): done in $$(( $$(date +%s) - start )) s, peak $$(awk -F'\t' '$$1 == "$(1)" {peak = $$3} END {print peak}' $(MEMORY)) GB"; \
	  $(STAMP) --write $(BUILD)/$(1).sha256 $@ $(2); fi
endef

# $(call openroad_stage,NAME,EXTRA INPUTS): a project Tcl stage on the previous database
define openroad_stage
	$(call stage,$(1),$< flow/$(1).tcl flow/setup.tcl flow/settings.tcl $(2),\
	  SEG_INPUT=$< SEG_OUTPUT=$@ SEG_BUILD=$(BUILD) $(OPENROAD) flow/$(1).tcl)
endef

# The flow's stages read the functional constraints alone, with the scan enable free (flow/setup.tcl), and never
# the shift constraints: shift paths get hold repair through the functional clocks, under which every register is
# clocked (tests/flow_clocks.tcl).
CONSTRAINTS := constraints/seg_func.sdc constraints/seg_common.sdc

.PHONY: synth floorplan place ci-flow check-floorplan FORCE

# Synthesis
synth: $(BUILD)/synth.odb

$(BUILD)/synth.odb: FORCE
	$(call stage,synth,$(RTL) flow/config.mk flow/unit_cells.tcl,\
	  $(ORFS) clean_synth && $(ORFS) synth \
	  && cp $(ORFS_RESULTS)/1_synth.odb $@ && cp $(ORFS_RESULTS)/1_2_yosys.v $(BUILD)/synth.v \
	  && cp $(ORFS_REPORTS)/synth_stat.txt $(BUILD)/reports/synth_stat.txt \
	  && SEG_RTLIL=$(ORFS_RESULTS)/1_1_yosys_canonicalize.rtlil SEG_LIBS="$(SEG_SLOW_LIBS)" SEG_REPORT=$(BUILD)/reports/synth_units.txt \
	     yosys -q -c flow/unit_cells.tcl)

# Floorplan: outline, macros, pins, scan flops, taps and power grid
floorplan: $(BUILD)/power.odb

$(BUILD)/floorplan.odb: $(BUILD)/synth.odb FORCE
	$(call openroad_stage,floorplan)

$(BUILD)/macros.odb: $(BUILD)/floorplan.odb FORCE
	$(call openroad_stage,macros)

$(BUILD)/pins.odb: $(BUILD)/macros.odb FORCE
	$(call openroad_stage,pins)

$(BUILD)/scan.odb: $(BUILD)/pins.odb FORCE
	$(call openroad_stage,scan)

$(BUILD)/power.odb: $(BUILD)/scan.odb FORCE
	$(call openroad_stage,power)

# Placement
place: $(BUILD)/place.odb $(BUILD)/reports/place_cells.png

$(BUILD)/global_place.odb: $(BUILD)/power.odb FORCE
	$(call openroad_stage,global_place,$(CONSTRAINTS))

# Spare cells for metal-only fixes, placed before legalisation
$(BUILD)/spares.odb: $(BUILD)/global_place.odb FORCE
	$(call openroad_stage,spares,flow/clock_plan.tcl $(CONSTRAINTS))

$(BUILD)/place.odb: $(BUILD)/spares.odb FORCE
	$(call openroad_stage,place,$(CONSTRAINTS))

$(BUILD)/reports/place_cells.png: $(BUILD)/place.odb FORCE
	$(call stage,images,$< flow/images.tcl,\
	  SEG_INPUT=$< SEG_IMAGE=$(CURDIR)/$(BUILD)/reports/place QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -gui -exit flow/images.tcl)

# Stages after placement: both corners, eight threads. Own checks on a final layout take four. The base's
# detailed route and routed buffering run alone and take fourteen: detailed route is most of a clean run.
# The ECO stage's route takes eleven, since the base's views and own checks (four) run beside it.
BACKEND_CORES := 8
ROUTE_CORES := 14
ECO_CORES := 11
CHECK_CORES := 4
# The kit has a second, later FF view of the RVT SIMPLE cells, and the fast corner takes the one of the slow view's date.
export SEG_FAST_LIBS := $(sort $(filter-out %_250407.lib.gz,$(wildcard $(LIB_DIR)/asap7sc7p5t_*VT_FF_nldm_2*))) $(MACRO_LIBS)

# $(call backend_stage,NAME,EXTRA INPUTS)
define backend_stage
	$(call stage,$(1),$< flow/$(1).tcl flow/corners.tcl flow/setup.tcl flow/settings.tcl $(2),\
	  SEG_INPUT=$< SEG_OUTPUT=$@ SEG_BUILD=$(BUILD) openroad -threads $(BACKEND_CORES) -no_init -exit flow/$(1).tcl)
endef

.PHONY: stitch cts route final signoff clock-report scan-shift

# Scan chains, clock tree and repair
stitch: $(BUILD)/stitch.odb
cts: $(BUILD)/cts.odb

$(BUILD)/stitch.odb: $(BUILD)/place.odb FORCE
	$(call openroad_stage,stitch,$(CONSTRAINTS))

$(BUILD)/cts.odb: $(BUILD)/stitch.odb FORCE
	$(call backend_stage,cts,flow/clock_plan.tcl $(CONSTRAINTS))

# Routing, fill and the layout
route: $(BUILD)/route.odb
final: $(BUILD)/final.gds

$(BUILD)/global_route.odb: $(BUILD)/cts.odb FORCE
	$(call backend_stage,global_route,$(CONSTRAINTS))

$(BUILD)/route.odb: $(BUILD)/global_route.odb FORCE
	$(call stage,route,$< flow/route.tcl flow/corners.tcl flow/setup.tcl flow/settings.tcl $(CONSTRAINTS),\
	  SEG_INPUT=$< SEG_OUTPUT=$@ SEG_BUILD=$(BUILD) openroad -threads $(ROUTE_CORES) -no_init -exit flow/route.tcl)

# The swaps are found on extracted parasitics and applied in a second session to the database as routed
$(BUILD)/route_repair.odb: $(BUILD)/route.odb FORCE
	$(call stage,route_repair,$< flow/route_repair.tcl flow/route_repair_apply.tcl flow/corners.tcl flow/setup.tcl flow/settings.tcl $(CONSTRAINTS),\
	  export SEG_INPUT=$< SEG_OUTPUT=$@ SEG_BUILD=$(BUILD) SEG_SWAPS=$(BUILD)/route_repair_swaps.tcl; \
	  openroad -threads $(BACKEND_CORES) -no_init -exit flow/route_repair.tcl \
	  && openroad -threads $(BACKEND_CORES) -no_init -exit flow/route_repair_apply.tcl)

# Where the swaps leave misses, buffers and sizes change and only the touched nets are routed again. The
# repair stage's extraction serves, since swaps keep every wire.
$(BUILD)/route_buffer.odb: $(BUILD)/route_repair.odb FORCE
	$(call stage,route_buffer,$< $(BUILD)/route_repair.spef flow/route_buffer.tcl flow/incremental_route.tcl flow/corners.tcl flow/setup.tcl flow/settings.tcl $(CONSTRAINTS),\
	  SEG_INPUT=$< SEG_OUTPUT=$@ SEG_BUILD=$(BUILD) SEG_SPEF=$(BUILD)/route_repair.spef \
	  openroad -threads $(ROUTE_CORES) -no_init -exit flow/route_buffer.tcl)

$(BUILD)/final.odb: $(BUILD)/route_buffer.odb FORCE
	$(call backend_stage,finish,$(CONSTRAINTS))

$(BUILD)/final.gds: $(BUILD)/final.odb FORCE
	$(call stage,stream,$< flow/stream.sh,flow/stream.sh $(BUILD)/final.def $@)

# Hand-off views of each revision's final layout for chip integration, in $(BUILD)/views/REVISION. A
# revision's rule names its database. An existing database is taken as it is, so that the views never
# start the flow again, and a fresh checkout builds it first.
VIEW_CORNERS := slow fast
VIEW_NAMES := .lef .v $(foreach corner,$(VIEW_CORNERS),_$(corner).spef _$(corner)_max.lib _$(corner)_min.lib) _func.sdc _shift.sdc
VIEW_FOLDER = $(BUILD)/views/$(VIEW_REVISION)
VIEW_REPORTS = $(BUILD)/reports/views_$(VIEW_REVISION)
VIEW_ENV = SEG_INPUT=$(VIEW_INPUT) SEG_REVISION=$(VIEW_REVISION) SEG_VIEWS=$(VIEW_FOLDER) SEG_REPORTS=$(VIEW_REPORTS) \
  SEG_FUNC_SDC=$(VIEW_FUNC_SDC) SEG_SHIFT_SDC=constraints/seg_shift.sdc

# $(call view_step,LOG,COMMAND)
define view_step
	echo "views $(VIEW_REVISION): $(1), log in $(BUILD)/logs/views_$(VIEW_REVISION)_$(1).log"; \
	  ( $(2) ) > $(BUILD)/logs/views_$(VIEW_REVISION)_$(1).log 2>&1 || { tail -40 $(BUILD)/logs/views_$(VIEW_REVISION)_$(1).log; exit 1; }
endef

# Layout views, timing models and constraints, then the models against flat timing at each corner. Both
# checks run, and each must end in a pass.
define views_recipe
	@rm -rf $(VIEW_FOLDER) $(VIEW_REPORTS)
	@mkdir -p $(VIEW_FOLDER) $(VIEW_REPORTS) $(BUILD)/logs
	@$(call view_step,layout,$(VIEW_ENV) $(OPENROAD) flow/views.tcl)
	@for corner in $(VIEW_CORNERS); do \
	  $(call view_step,$$corner,$(VIEW_ENV) SEG_CORNER=$$corner $(OPENROAD) flow/views_timing.tcl); \
	done
	@for mode in func shift; do \
	  $(call view_step,$$mode,$(VIEW_ENV) SEG_MODE=$$mode $(OPENROAD) flow/views_sdc.tcl); \
	done
	@for corner in $(VIEW_CORNERS); do \
	  log=$(BUILD)/logs/views_$(VIEW_REVISION)_check_$$corner.log; \
	  $(VIEW_ENV) SEG_CORNER=$$corner sta -no_splash -exit flow/views_check.tcl > $$log 2>&1 || true; \
	  sed -n '/^Model against flat timing/,$$p' $$log; \
	done | tee $(VIEW_REPORTS)/check.txt
	@test $$(grep -c '^VIEWS CHECK PASS$$' $(VIEW_REPORTS)/check.txt) -eq $(words $(VIEW_CORNERS)) \
	  || { echo "views $(VIEW_REVISION): the model check failed, logs in $(BUILD)/logs"; exit 1; }
	@for view in $(addprefix $(VIEW_FOLDER)/seg_top,$(VIEW_NAMES)); do \
	  test -s $$view || { echo "views $(VIEW_REVISION): $$view is missing or empty"; exit 1; }; \
	done
	@echo "views $(VIEW_REVISION): $(words $(VIEW_NAMES)) files written in $(VIEW_FOLDER)"
endef

.PHONY: views views-base views-eco
views: views-base views-eco

views-base: VIEW_REVISION := base
views-base: VIEW_INPUT := $(BUILD)/final.odb
views-base: VIEW_FUNC_SDC := constraints/seg_func.sdc
views-base: | $(if $(wildcard $(BUILD)/final.odb),,$(BUILD)/final.odb)
	$(views_recipe)

views-eco: VIEW_REVISION := eco
views-eco: VIEW_INPUT := $(BUILD)/eco_final.odb
views-eco: VIEW_FUNC_SDC := constraints/seg_eco_func.sdc
views-eco: | $(if $(wildcard $(BUILD)/eco_final.odb),,$(BUILD)/eco_final.odb)
	$(views_recipe)

# Sign-off of both revisions once the base layout is streamed, in three phases ordered by memory so that a clean
# run fits in 48 GB unattended: the ECO stage's detailed route (about 25 GB) never runs beside a sign-off run,
# and the two sign-off runs never run side by side. Each phase keeps a second branch of lighter steps beside its
# largest step.
#   1. the ECO revision's layout (ECO stage, finish, stream), beside the base's views and own checks
#   2. the base's sign-off, beside the ECO's views and own checks
#   3. the ECO's sign-off, alone, on more cores
# Each revision's views are built before its sign-off run, which compares them with the committed ones.
# RECORD=--record writes each run's figures to runs/signoff.csv, and RELEASE=--release applies the release bars,
# under which nothing may be open. A failure in one revision does not stop the other. The whole recipe's tree is
# watched too (the line 'signoff' in $(MEMORY)), and every step's wall time and peak memory are printed at the end.
SIGNOFF_CORES := 7
SIGNOFF_ALONE_CORES := 14
RECORD ?=
RELEASE ?=
signoff: $(BUILD)/final.gds
	@mkdir -p $(BUILD)/logs $(BUILD)/reports; status=0; \
	$(WATCH) signoff $$$$ & machine=$$!; \
	echo "signoff: phase 1, the ECO revision's layout beside the base's views and own checks (ECO log: $(BUILD)/logs/signoff_eco_layout.log)"; \
	$(MAKE) --no-print-directory eco > $(BUILD)/logs/signoff_eco_layout.log 2>&1 & eco=$$!; \
	$(MEASURE) views_base -- $(MAKE) --no-print-directory views-base || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	wait $$eco || status=1; cat $(BUILD)/logs/signoff_eco_layout.log; \
	echo "signoff: phase 2, the base's sign-off beside the ECO revision's views and own checks (ECO log: $(BUILD)/logs/signoff_eco_checks.log)"; \
	$(MAKE) --no-print-directory eco-checks > $(BUILD)/logs/signoff_eco_checks.log 2>&1 & checks=$$!; \
	$(MEASURE) signoff_base -- signoff run signoff/seg.toml -j $(SIGNOFF_CORES) $(RECORD) $(RELEASE) || status=1; \
	wait $$checks || status=1; cat $(BUILD)/logs/signoff_eco_checks.log; \
	echo "signoff: phase 3, the ECO revision's sign-off"; \
	$(MEASURE) signoff_eco -- signoff run signoff/seg_eco.toml -j $(SIGNOFF_ALONE_CORES) $(RECORD) $(RELEASE) || status=1; \
	kill $$machine; wait $$machine || true; \
	echo "signoff: each step's wall time and peak resident memory of its process tree ($(MEMORY))"; \
	awk -F'\t' 'BEGIN {printf "%-20s %8s %8s %12s\n", "step", "wall s", "peak GB", "largest GB"} \
	  {printf "%-20s %8s %8s %12s\n", $$1, $$2, $$3, $$4}' $(MEMORY); \
	exit $$status

# The ECO revision on the base's final layout: the event link on the east edge at 555 ps, its own sign-off
# configuration, and the own checks that apply to it
ECO_CONSTRAINTS := $(CONSTRAINTS) constraints/seg_eco_func.sdc
.PHONY: eco signoff-eco
eco: $(BUILD)/eco_final.gds

$(BUILD)/eco.odb: $(BUILD)/final.odb FORCE
	$(call stage,eco,$< flow/eco.tcl flow/eco_pins.tcl flow/incremental_route.tcl flow/corners.tcl flow/setup.tcl flow/settings.tcl $(ECO_CONSTRAINTS),\
	  mkdir -p $(BUILD)/eco/reports \
	  && SEG_INPUT=$< SEG_OUTPUT=$@ SEG_BUILD=$(BUILD)/eco openroad -threads $(ECO_CORES) -no_init -exit flow/eco.tcl)

$(BUILD)/eco_final.odb: $(BUILD)/eco.odb FORCE
	$(call stage,eco_finish,$< flow/finish.tcl flow/corners.tcl flow/setup.tcl flow/settings.tcl $(ECO_CONSTRAINTS),\
	  mkdir -p $(BUILD)/eco/reports \
	  && SEG_INPUT=$< SEG_OUTPUT=$@ SEG_BUILD=$(BUILD)/eco openroad -threads $(BACKEND_CORES) -no_init -exit flow/finish.tcl)

$(BUILD)/eco_final.gds: $(BUILD)/eco_final.odb FORCE
	$(call stage,eco_stream,$< flow/stream.sh,flow/stream.sh $(BUILD)/eco_final.def $@)

# The ECO's own checks: its views, the clock report with its constraints, the spare cells, the flow's registers,
# scan shift through its netlist, the floorplan and scan check against the ECO's pin sides, its failing run against
# the base's, scan enable and SLVT share. Each runs, and any failure fails the target.
.PHONY: eco-checks floorplan-test
eco-checks: $(BUILD)/eco_final.gds
	@status=0; \
	$(MEASURE) views_eco -- $(MAKE) --no-print-directory views-eco || status=1; \
	$(MEASURE) eco_clock_report -- $(MAKE) --no-print-directory clock-report CLOCK_INPUT=$(BUILD)/eco_final.odb \
	  CLOCK_FUNC_SDC=constraints/seg_eco_func.sdc CLOCK_REPORTS=$(BUILD)/eco/reports || status=1; \
	$(MEASURE) eco_spares -- $(MAKE) --no-print-directory spares SPARES_INPUT=$(BUILD)/eco_final.odb \
	  SPARES_REPORTS=$(BUILD)/eco/reports || status=1; \
	$(MEASURE) eco_spares_test -- $(MAKE) --no-print-directory spares-test SPARES_INPUT=$(BUILD)/eco_final.odb \
	  SPARES_REPORTS=$(BUILD)/eco/reports || status=1; \
	$(MEASURE) eco_spares_used_test -- $(MAKE) --no-print-directory spares-used-test SPARES_INPUT=$(BUILD)/eco_final.odb \
	  SPARES_REPORTS=$(BUILD)/eco/reports || status=1; \
	$(MEASURE) eco_flow_clocks -- $(MAKE) --no-print-directory flow-clocks FLOW_INPUT=$(BUILD)/eco_final.odb \
	  FLOW_SDC=constraints/seg_eco_func.sdc FLOW_REPORTS=$(BUILD)/eco/reports || status=1; \
	$(MEASURE) eco_scan_shift -- tb/scan_shift.sh $(BUILD)/eco_final.v || status=1; \
	$(MEASURE) eco_floorplan -- $(MAKE) --no-print-directory check-floorplan PLACED=$(BUILD)/eco_final.odb REVISION=eco || status=1; \
	$(MEASURE) floorplan_test -- $(MAKE) --no-print-directory floorplan-test || status=1; \
	openroad -no_init -exit -python flow/vt_mix.py $(BUILD)/eco_final.odb 2>&1 | grep -v '^\[INFO' | tee $(BUILD)/eco/reports/vt_mix.txt; \
	grep -qx 'VT MIX PASS' $(BUILD)/eco/reports/vt_mix.txt || status=1; \
	openroad -python -no_init -exit flow/check_scan_enable.py $(BUILD)/eco_final.odb 2>&1 | grep -v '^\[INFO' | tee $(BUILD)/eco/reports/scan_enable.txt; \
	grep -qx 'SCAN ENABLE PASS' $(BUILD)/eco/reports/scan_enable.txt || status=1; \
	echo "eco-checks: $$([ $$status = 0 ] && echo PASS || echo FAIL)"; exit $$status

# The ECO revision alone: its own checks, then its sign-off run
.PHONY: signoff-eco
signoff-eco: eco-checks
	signoff run signoff/seg_eco.toml -j $(SIGNOFF_ALONE_CORES) $(RECORD) $(RELEASE)

# The targets from here to the metal fix's sign-off were written for the layout of commit a3a1ef1 and are part of
# neither make signoff nor make ci. They run at that commit.
#
# Release 1.2's function change (STATUS register, new ID) as a patch on a copy of the frozen RTL, model, bench and
# cases in $(FIX_SOURCE). The copy's cases are generated again by its own model, and its design.json names its own
# files, so that signoff/seg_fix.toml judges the patched function. The copy is made again when the patch or a
# frozen input changes.
FIX_PATCH ?= eco/status_register.patch
FIX_CASE ?= status
FIX_SOURCE := $(BUILD)/fix_source
FIX_FROZEN := design.json $(sort $(wildcard rtl/*.sv model/*.py tb/*.sv tb/*.sh tb/models/*.sv tests/cases/*))
# The locked goal of the workload's burst rate (signoff/seg.limits.toml)
FIX_BURST_CYCLES := 68
.PHONY: fix-source fix-test-model fix-bench fix-case-frozen-rtl
fix-source: $(FIX_SOURCE)/design.json

$(FIX_SOURCE)/design.json: FORCE
	$(call stage,fix_source,$(FIX_PATCH) flow/fix_source.py $(FIX_FROZEN),\
	  rm -rf $(FIX_SOURCE) && mkdir -p $(FIX_SOURCE)/tests \
	  && cp -r rtl model tb design.json $(FIX_SOURCE) && cp -r tests/cases $(FIX_SOURCE)/tests \
	  && rm -rf $(FIX_SOURCE)/model/__pycache__ \
	  && patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(FIX_SOURCE) < $(FIX_PATCH) \
	  && $(PYTHON) $(FIX_SOURCE)/model/gen_cases.py \
	  && { diff -rq tests/cases $(FIX_SOURCE)/tests/cases || true; } \
	  && $(PYTHON) flow/fix_source.py design $(FIX_SOURCE))

# The patched model's unit tests, with the copy's cases checked against a fresh generation
fix-test-model: $(FIX_SOURCE)/design.json
	$(PYTHON) -m pytest -q -p no:cacheprovider $(FIX_SOURCE)/model

# Every run of the patched bench on the patched RTL, then each run's time and the workload's burst rate
fix-bench: $(FIX_SOURCE)/design.json
	signoff run signoff/seg_fix.toml --only design,bench -j 2 --out $(FIX_SOURCE)/bench
	$(PYTHON) flow/fix_source.py bench $(FIX_SOURCE)/bench $(FIX_BURST_CYCLES)

# The new case on release 1.1's frozen RTL, with the copy's bench and cases: every run of it must fail on its
# records. Sign-off's own verdict is FAIL here by design, so the recipe judges its report instead.
fix-case-frozen-rtl: $(FIX_SOURCE)/design.json
	@rm -rf $(FIX_SOURCE)/frozen_rtl
	$(PYTHON) flow/fix_source.py frozen $(FIX_SOURCE) $(FIX_CASE) $(FIX_SOURCE)/design_frozen_rtl.json
	signoff run signoff/seg_fix.toml --only bench -j 2 -D design_json=$(FIX_SOURCE)/design_frozen_rtl.json \
	  --out $(FIX_SOURCE)/frozen_rtl > $(FIX_SOURCE)/frozen_rtl.log 2>&1 || true
	@cat $(FIX_SOURCE)/frozen_rtl.log
	$(PYTHON) flow/fix_source.py frozen-verdict $(FIX_SOURCE)/frozen_rtl $(FIX_CASE)

# The patched copy synthesised with the base's settings, into $(FIX_SYNTH): the fixed revisions' synthesis netlist
FIX_SYNTH := $(BUILD)/fix_synth
.PHONY: fix-synth
fix-synth: $(FIX_SOURCE)/design.json
	$(MAKE) --no-print-directory synth BUILD=$(FIX_SYNTH) \
	  RTL="$(FIX_SOURCE)/rtl/seg_pkg.sv $$(ls $(FIX_SOURCE)/rtl/*.sv | grep -v '/seg_pkg.sv$$' | sort | tr '\n' ' ')"

# Release 1.2's metal fix plan (Release 1.2 metal fix plan), on a base layout and its synthesis netlist in
# PLAN_LAYOUT, sign-off's parasitics of that layout in PLAN_PARASITICS and the patched copy's synthesis netlist in
# PLAN_SYNTH. fix-plan-compare pairs the registers of the two synthesis netlists by function and proves every pair's
# next state equal or different; the rest take the plan's spare logic, connections and timing.
PLAN_FOLDER ?= build/fixplan
PLAN_LAYOUT ?= $(BUILD)
PLAN_PARASITICS ?= build/signoff/seg/parasitics
PLAN_SYNTH ?= $(FIX_SYNTH)/synth.v
PLAN_FIX ?= flow/fix_plan/status_register.tcl
PLAN_DATABASE ?= $(PLAN_LAYOUT)/final.odb
PLAN_MODES ?= func shift
PLAN_MAP ?= flow/fix_plan/status_register.map
PLAN_LIBERTY := $(sort $(filter-out %_250407.lib.gz,$(wildcard $(LIB_DIR)/asap7sc7p5t_*VT_TT_nldm_2*)))
PLAN_NETS ?= net5893 net4542 _049960_ _049958_ _050000_ net6055 _056193_ _052217_ _004721_ _052242_ _018144_ \
	_018148_ spare_c097_sdfhx1_0_scan_out
PLAN_PINS ?= u_config.response_data\[80\]$$_SDFFE_PP0P_/D u_config.response_data\[84\]$$_SDFFE_PP0P_/D \
	spare_c097_sdfhx1_0/D spare_c097_sdfhx1_0/SI spare_c097_sdfhx1_1/SI
.PHONY: fix-plan-compare fix-plan-compare-layout fix-plan-logic fix-plan-spares fix-plan-timing
fix-plan-compare:
	@mkdir -p $(PLAN_FOLDER)
	$(PYTHON) flow/fix_plan/compare_netlists.py $(PLAN_FOLDER) $(PLAN_LAYOUT)/synth.v $(PLAN_SYNTH) $(PLAN_LIBERTY)

# The planned connections made on the base (fix-plan-spares) against the patched synthesis netlist
fix-plan-compare-layout:
	@mkdir -p $(PLAN_FOLDER)/layout
	PLAN_INPUT=$(PLAN_FOLDER)/planned/final_planned.odb PLAN_VERILOG=$(PLAN_FOLDER)/planned/final_planned.v \
	  openroad -threads 1 -no_init -exit flow/fix_plan/write_netlist.tcl
	$(PYTHON) flow/fix_plan/compare_netlists.py --layout --map $(PLAN_MAP) $(PLAN_FOLDER)/layout \
	  $(PLAN_FOLDER)/planned/final_planned.v \
	  $(PLAN_SYNTH) $(PLAN_LIBERTY) $(MACRO_LIBS)
	@grep -q "differing with a witness 0," $(PLAN_FOLDER)/layout/compare.txt \
	  || { echo "fix-plan-compare-layout: the planned netlist differs from the patched synthesis"; exit 1; }

fix-plan-logic:
	@mkdir -p $(PLAN_FOLDER)
	$(PYTHON) flow/fix_plan/spare_liberty.py $(PLAN_FOLDER)/spare_ss.lib \
	  $(filter %INVBUF_LVT_SS_nldm_220122.lib.gz %SIMPLE_LVT_SS_nldm_211120.lib.gz %AO_LVT_SS_nldm_211120.lib.gz \
	  %OA_LVT_SS_nldm_211120.lib.gz,$(SEG_SLOW_LIBS))
	yosys -q -l $(PLAN_FOLDER)/prove_logic.log \
	  -p "read_liberty -ignore_miss_func $(PLAN_FOLDER)/spare_ss.lib; script flow/fix_plan/prove_logic.ys"
	@grep -q "SAT proof finished - no model found: SUCCESS" $(PLAN_FOLDER)/prove_logic.log && echo "fix-plan-logic: PASS"

fix-plan-spares:
	@mkdir -p $(PLAN_FOLDER)/planned
	PLAN_INPUT=$(PLAN_LAYOUT)/final.odb PLAN_FIX=$(PLAN_FIX) PLAN_OUTPUT=$(PLAN_FOLDER)/planned/final_planned.odb \
	  PLAN_USED=$(PLAN_FOLDER)/planned/spares_used.txt openroad -threads 2 -no_init -exit flow/fix_plan/apply_plan.tcl
	$(MAKE) --no-print-directory spares CHECK_CORES=2 SPARES_INPUT=$(PLAN_FOLDER)/planned/final_planned.odb \
	  SPARES_REPORTS=$(PLAN_FOLDER)/planned SPARES_USED="$$(tr '\n' ' ' < $(PLAN_FOLDER)/planned/spares_used.txt)"

fix-plan-timing:
	@mkdir -p $(PLAN_FOLDER)
	for mode in $(PLAN_MODES); do \
	  SEG_INPUT=$(PLAN_DATABASE) PLAN_MODE=$$mode PLAN_FIX=$(PLAN_FIX) \
	  PLAN_SPEF_SLOW=$(PLAN_PARASITICS)/SS.spef PLAN_SPEF_FAST=$(PLAN_PARASITICS)/FF.spef \
	  PLAN_NETS="$(PLAN_NETS)" PLAN_PINS='$(PLAN_PINS)' \
	  openroad -threads 2 -no_init -exit flow/fix_plan/plan_timing.tcl > $(PLAN_FOLDER)/timing_$$mode.txt 2>&1; \
	done

# A metal-only fix of the base's final layout from its spare cells (specification, Spare cells): FIX names the
# fix, which rewires spare cells and changes no cell, then fill and stream; signoff-fix runs the spare check with
# the used cells listed, the scan shift simulation through its netlist and its sign-off against the frozen base.
# Not part of make signoff: the fix revision rehearses how a fix is made and signed off.
FIX ?= flow/fixes/scan_hop_hold.tcl
.PHONY: fix signoff-fix
fix: $(BUILD)/fix_final.gds

$(BUILD)/fix.odb: $(BUILD)/final.odb FORCE
	$(call stage,fix,$< flow/metal_fix.tcl $(FIX) flow/incremental_route.tcl flow/corners.tcl flow/setup.tcl flow/settings.tcl $(CONSTRAINTS),\
	  mkdir -p $(BUILD)/fix/reports \
	  && SEG_INPUT=$< SEG_OUTPUT=$@ SEG_FIX=$(FIX) SEG_BUILD=$(BUILD)/fix openroad -threads $(BACKEND_CORES) -no_init -exit flow/metal_fix.tcl)

$(BUILD)/fix_final.odb: $(BUILD)/fix.odb FORCE
	$(call stage,fix_finish,$< flow/finish.tcl flow/corners.tcl flow/setup.tcl flow/settings.tcl $(CONSTRAINTS),\
	  mkdir -p $(BUILD)/fix/reports \
	  && SEG_INPUT=$< SEG_OUTPUT=$@ SEG_BUILD=$(BUILD)/fix openroad -threads $(BACKEND_CORES) -no_init -exit flow/finish.tcl)

$(BUILD)/fix_final.gds: $(BUILD)/fix_final.odb FORCE
	$(call stage,fix_stream,$< flow/stream.sh,flow/stream.sh $(BUILD)/fix_final.def $@)

# Each bad fix in tests/fixes must stop the fix stage before routing, with its own message
FIX_TESTS := not_spare:is_not_a_spare taken_twice:is_taken_twice in_use:is_in_use wrong_load:is_not_a_load nothing:takes_no_spare
.PHONY: fix-test
fix-test: | $(if $(wildcard $(BUILD)/final.odb),,$(BUILD)/final.odb)
	@mkdir -p $(BUILD)/fix/test/reports; status=0; \
	for case in $(FIX_TESTS); do \
	  name=$${case%%:*}; expected=$$(echo $${case#*:} | tr _ ' '); log=$(BUILD)/fix/test/$$name.log; \
	  rm -f $(BUILD)/fix/test/$$name.odb; \
	  if SEG_INPUT=$(BUILD)/final.odb SEG_OUTPUT=$(BUILD)/fix/test/$$name.odb SEG_FIX=tests/fixes/$$name.tcl SEG_BUILD=$(BUILD)/fix/test \
	    openroad -threads 2 -no_init -exit flow/metal_fix.tcl > $$log 2>&1; then \
	    echo "fix-test $$name: FAIL, the stage did not stop"; status=1; \
	  elif ! grep -q "Fix: .*$$expected" $$log || [ -e $(BUILD)/fix/test/$$name.odb ]; then \
	    echo "fix-test $$name: FAIL, stopped without '$$expected' or wrote a database"; status=1; \
	  else echo "fix-test $$name: stopped as it must ($$(grep -o "Fix: .*$$expected[^\"]*" $$log | head -1))"; fi; \
	done; \
	[ $$status = 0 ] && echo "FIX TEST PASS" || echo "FIX TEST FAIL"; exit $$status

signoff-fix: $(BUILD)/fix_final.gds $(FIX_SOURCE)/design.json
	@status=0; \
	$(MEASURE) fix_spares -- $(MAKE) --no-print-directory spares SPARES_INPUT=$(BUILD)/fix_final.odb \
	  SPARES_REPORTS=$(BUILD)/fix/reports SPARES_USED="$$(tr '\n' ' ' < $(BUILD)/fix/reports/fix_spares_used.txt)" || status=1; \
	$(MEASURE) fix_scan_shift -- tb/scan_shift.sh $(BUILD)/fix_final.v || status=1; \
	$(MEASURE) signoff_fix -- signoff run signoff/seg_fix.toml -j $(SIGNOFF_ALONE_CORES) $(RECORD) || status=1; \
	exit $$status

# The floorplan check on the ECO layout held to the base's pin sides must fail, and only on the event link ports.
floorplan-test: $(BUILD)/eco_final.odb
	@mkdir -p $(BUILD)/eco/reports; \
	if $(MAKE) --no-print-directory check-floorplan PLACED=$< REVISION=base > $(BUILD)/eco/reports/floorplan_test.txt 2>&1; then \
	  echo "floorplan-test: FAIL, the ECO layout passed against the base's pin sides"; exit 1; fi; \
	failed=$$(grep -c '^FAIL' $(BUILD)/eco/reports/floorplan_test.txt || true); \
	others=$$(grep '^FAIL' $(BUILD)/eco/reports/floorplan_test.txt | grep -vc '^FAIL port ev_' || true); \
	echo "floorplan-test: the ECO layout against the base's pin sides failed $$failed checks, $$others of them not on an event link port"; \
	test "$$failed" -gt 0 -a "$$others" -eq 0 && echo "FLOORPLAN TEST PASS"

# The project's own checks of the targets that sign-off does not measure
.PHONY: own-checks final-floorplan vt-mix clock-report-test
own-checks:
	@status=0; for check in clock-report clock-report-test spares spares-test spares-used-test spares-stages flow-clocks scan-shift xcheck final-floorplan scan-enable vt-mix rtl-hold-test; do \
	  $(MEASURE) $$check -- $(MAKE) --no-print-directory $$check || { echo "own check $$check: FAIL"; status=1; }; \
	done; exit $$status

# The sign-off configurations hold every scan master's SI at 0 with scan_en in the rtl check, and list delay-line
# registers under [[retimed]]. Each faulted copy of the final layout (tests/rtl_hold_fault.tcl) must still fail that
# check: one functional register's scan enable tied high, and a spare flop's QN on a functional register's D pin,
# each on the registers item and naming the faulted register; and an inverter before a register of a listed delay
# line, on the registers or macros item, since no proof names a listed register. Sign-off's report of each run is
# kept in $(BUILD)/rtl_fault/NAME/signoff.
RTL_FAULTS := se_high spare_qn line_d
RTL_FAULT_REGISTER := u_config.burst_count[1]
.PHONY: rtl-hold-test
rtl-hold-test: | $(if $(wildcard $(BUILD)/final.odb),,$(BUILD)/final.odb)
	@mkdir -p $(BUILD)/rtl_fault; status=0; \
	for fault in $(RTL_FAULTS); do \
	  copy=$(BUILD)/rtl_fault/$$fault; rm -rf $$copy.odb $$copy.gds $$copy; \
	  SEG_FAULT=$$fault SEG_INPUT=$(BUILD)/final.odb SEG_OUTPUT=$$copy.odb openroad -threads 1 -no_init -exit \
	    tests/rtl_hold_fault.tcl > $$copy.log 2>&1 || { echo "rtl-hold-test $$fault: FAIL, no faulted copy ($$copy.log)"; status=1; continue; }; \
	  ln -s $(abspath $(BUILD)/final.gds) $$copy.gds; \
	done; \
	for fault in $(RTL_FAULTS); do \
	  [ -e $(BUILD)/rtl_fault/$$fault.odb ] || continue; \
	  signoff run signoff/seg.toml --only rtl -D layout=rtl_fault/$$fault --out $(BUILD)/rtl_fault/$$fault/signoff \
	    >> $(BUILD)/rtl_fault/$$fault.log 2>&1 & \
	done; wait; \
	for fault in $(RTL_FAULTS); do \
	  report=$(BUILD)/rtl_fault/$$fault/signoff/report.json; \
	  [ -e $(BUILD)/rtl_fault/$$fault.odb ] || continue; \
	  if [ $$fault = line_d ]; then want=registers,macros; name=; else want=registers; name='$(RTL_FAULT_REGISTER)'; fi; \
	  $(PYTHON) -c 'import json, sys; items = {i["name"]: i for i in json.load(open(sys.argv[1]))["checks"]["rtl"]["items"]}; \
	    sys.exit(0 if any(items[w]["status"] == "fail" and sys.argv[3] in items[w]["text"] for w in sys.argv[2].split(",")) else 1)' \
	    $$report $$want "$$name" \
	    && echo "rtl-hold-test $$fault: rtl fails as it must ($$(grep -o 'fail [a-z]*: [^:]*: [^,]*' $(BUILD)/rtl_fault/$$fault.log | head -1))" \
	    || { echo "rtl-hold-test $$fault: FAIL, the rtl check did not fail on $$want $$name ($$report)"; status=1; }; \
	done; \
	[ $$status = 0 ] && echo "RTL HOLD TEST PASS" || echo "RTL HOLD TEST FAIL"; exit $$status

# The functional constraints cut scan_in and scan_out on the claim that scan_en alone drives every test enable.
# scan-enable-test shows the check failing on databases with one connection broken.
.PHONY: scan-enable scan-enable-test
scan-enable: $(BUILD)/final.odb scan-enable-test
	openroad -python -no_init -exit flow/check_scan_enable.py $< 2>&1 | grep -v '^\[INFO' | tee $(BUILD)/reports/scan_enable.txt; \
	grep -qx 'SCAN ENABLE PASS' $(BUILD)/reports/scan_enable.txt

scan-enable-test: $(BUILD)/final.odb
	openroad -python -no_init -exit tests/scan_enable_bad.py $< $(BUILD)/tests/scan_enable 2>&1 | grep -v '^\[INFO' \
	  | tee $(BUILD)/reports/scan_enable_test.txt; grep -qx 'SCAN ENABLE TEST PASS' $(BUILD)/reports/scan_enable_test.txt

final-floorplan: $(BUILD)/final.odb
	$(MAKE) --no-print-directory check-floorplan PLACED=$<

vt-mix: $(BUILD)/final.odb
	openroad -no_init -exit -python flow/vt_mix.py $< 2>&1 | grep -v '^\[INFO' | tee $(BUILD)/reports/vt_mix.txt; \
	grep -qx 'VT MIX PASS' $(BUILD)/reports/vt_mix.txt

# Insertion delay, port register skew and clock slew at each corner and mode. Every session runs,
# and the report's last line decides. CLOCK_INPUT, CLOCK_FUNC_SDC and CLOCK_REPORTS name another revision's.
CLOCK_INPUT ?= $(BUILD)/final.odb
CLOCK_FUNC_SDC ?= constraints/seg_func.sdc
CLOCK_REPORTS ?= $(BUILD)/reports
clock-report: $(CLOCK_INPUT)
	@mkdir -p $(CLOCK_REPORTS); status=0; for corner in slow fast; do for mode in func shift; do \
	  sdc=$$([ $$mode = func ] && echo $(CLOCK_FUNC_SDC) || echo constraints/seg_shift.sdc); \
	  SEG_INPUT=$< SEG_CORNER=$$corner SEG_MODE=$$mode SEG_SDC=$$sdc \
	    openroad -threads $(CHECK_CORES) -no_init -exit flow/clock_report.tcl 2>&1 \
	    | grep -v '^\[INFO' | tee $(CLOCK_REPORTS)/clock_$${corner}_$$mode.txt || true; \
	  grep -qx 'CLOCK REPORT PASS' $(CLOCK_REPORTS)/clock_$${corner}_$$mode.txt || status=1; \
	done; done; exit $$status

# The clock report must fail on release 1.0's shift constraints, which held scan_en at 1 on the port: the clock
# gates' test enables then passed no edge in the timer and left 11,361 register clock pins without an arrival.
clock-report-test: $(CLOCK_INPUT)
	@mkdir -p $(CLOCK_REPORTS); \
	SEG_INPUT=$< SEG_CORNER=slow SEG_MODE=shift SEG_SDC=tests/seg_shift_release_1_0.sdc \
	  openroad -threads $(CHECK_CORES) -no_init -exit flow/clock_report.tcl 2>&1 \
	  | grep -v '^\[INFO' > $(CLOCK_REPORTS)/clock_report_test.txt || true; \
	grep '^FAIL: .* register clock pins have no clock arrival' $(CLOCK_REPORTS)/clock_report_test.txt \
	  && grep -qx 'CLOCK REPORT FAIL' $(CLOCK_REPORTS)/clock_report_test.txt && echo "CLOCK REPORT TEST PASS"

# Spare cells against the specification's figures: clusters and their mix, ties, keep flags, spare registers on the
# tree and the chains, and the largest distance from a row to a cluster with no cell in use. The report's last line
# decides.
# SPARES_INPUT and SPARES_REPORTS name another revision's, and an existing database is taken as it is.
SPARES_INPUT ?= $(BUILD)/final.odb
SPARES_REPORTS ?= $(BUILD)/reports
# Spare cells that a metal-only fix has taken into use (none on the base and the ECO revision)
SPARES_USED ?=
SPARES_CHECK := openroad -threads $(CHECK_CORES) -no_init -exit flow/check_spares.tcl 2>&1 | grep -v '^\[INFO'
.PHONY: spares spares-test spares-used-test spares-stages
spares: | $(if $(wildcard $(SPARES_INPUT)),,$(SPARES_INPUT))
	@mkdir -p $(SPARES_REPORTS); \
	SEG_INPUT=$(SPARES_INPUT) SEG_SPARE_USED="$(SPARES_USED)" $(SPARES_CHECK) | tee $(SPARES_REPORTS)/spares_check.txt || true; \
	test "$$(tail -1 $(SPARES_REPORTS)/spares_check.txt)" = "SPARE CHECK PASS"

# With one whole cluster removed in the session, the check must fail and name that cluster as missing.
SPARES_DROP ?= spare_c010
spares-test: | $(if $(wildcard $(SPARES_INPUT)),,$(SPARES_INPUT))
	@mkdir -p $(SPARES_REPORTS); \
	SEG_INPUT=$(SPARES_INPUT) SEG_SPARE_DROP=$(SPARES_DROP) $(SPARES_CHECK) > $(SPARES_REPORTS)/spares_test.txt || true; \
	grep '^Removed cluster $(SPARES_DROP): ' $(SPARES_REPORTS)/spares_test.txt \
	  && grep '^FAIL: cluster $(SPARES_DROP) is missing' $(SPARES_REPORTS)/spares_test.txt \
	  && test "$$(tail -1 $(SPARES_REPORTS)/spares_test.txt)" = "SPARE CHECK FAIL" && echo "SPARE CHECK TEST PASS"

# With an INVx2 and a BUFx2 of each cluster of SPARES_TAKE taken into use and listed in the session, the check must
# fail on the distance alone and name the row point, while the same layout as it is passes. The two clusters stand
# one above the other in the south tier's west channel, so that without them part of the channel's rows lies more
# than 30 um from any cluster.
SPARES_TAKE ?= spare_c020 spare_c026
spares-used-test: | $(if $(wildcard $(SPARES_INPUT)),,$(SPARES_INPUT))
	@mkdir -p $(SPARES_REPORTS); report=$(SPARES_REPORTS)/spares_used_test.txt; \
	SEG_INPUT=$(SPARES_INPUT) $(SPARES_CHECK) > $(SPARES_REPORTS)/spares_used_test_clean.txt || true; \
	SEG_INPUT=$(SPARES_INPUT) SEG_SPARE_TAKE="$(SPARES_TAKE)" $(SPARES_CHECK) > $$report || true; \
	status=0; \
	for prefix in $(SPARES_TAKE); do \
	  grep -q "^Taken in cluster $$prefix: " $$report && grep -q "^Unused: .*left out of the distance: .*$$prefix (" $$report \
	    || { echo "spares-used-test: $$prefix was not taken or not left out"; status=1; }; \
	done; \
	grep '^FAIL: row point at [0-9.]* [0-9.]* is [0-9.]* um from the nearest unused complete cluster ' $$report || status=1; \
	grep -qx 'Faults: distance 1' $$report || { echo "spares-used-test: faults other than the distance, or none"; status=1; }; \
	test "$$(tail -1 $$report)" = "SPARE CHECK FAIL" || status=1; \
	test "$$(tail -1 $(SPARES_REPORTS)/spares_used_test_clean.txt)" = "SPARE CHECK PASS" \
	  || { echo "spares-used-test: the layout without spares taken did not pass"; status=1; }; \
	[ $$status = 0 ] && echo "SPARE USED TEST PASS" || { echo "SPARE USED TEST FAIL"; exit 1; }

# Clusters and keep flags on every saved stage database from the spares stage on, with the spare count and the
# checksum of the spares' masters and places of each against the first. Chains and the tree are left out, since the
# early stages have neither.
SPARES_STAGES := spares place stitch cts global_route route route_repair route_buffer final
SPARES_FOLDER ?= $(BUILD)
spares-stages:
	@mkdir -p $(SPARES_REPORTS); summary=$(SPARES_REPORTS)/spares_stages.txt; : > $$summary; status=0; first=; first_places=; \
	for stage in $(SPARES_STAGES); do \
	  database=$(SPARES_FOLDER)/$$stage.odb; report=$(SPARES_REPORTS)/spares_stage_$$stage.txt; \
	  if [ ! -f $$database ]; then echo "$$stage: no database $$database, SPARE CHECK FAIL" | tee -a $$summary; status=1; continue; fi; \
	  SEG_INPUT=$$database SEG_SPARE_SCOPE=keep $(SPARES_CHECK) > $$report || true; \
	  kept=$$(grep -m1 '^Kept: ' $$report || echo "Kept: no count, the check did not run"); \
	  cells=$$(echo "$$kept" | awk '{print $$2}'); first=$${first:-$$cells}; verdict=$$(tail -1 $$report); \
	  places=$$(echo "$$kept" | sed -n 's/.*, places \([0-9a-f]*\)$$/\1/p'); first_places=$${first_places:-$$places}; \
	  if [ "$$cells" != "$$first" ]; then verdict="SPARE CHECK FAIL, $$first cells at the first stage"; fi; \
	  if [ "$$places" != "$$first_places" ]; then verdict="SPARE CHECK FAIL, spares changed or moved since the first stage"; fi; \
	  [ "$$verdict" = "SPARE CHECK PASS" ] || status=1; \
	  printf '%-13s %s, %s\n' $$stage "$${kept#Kept: }" "$$verdict" | tee -a $$summary; \
	done; \
	test -s $$summary || { echo "No stage database in $(SPARES_FOLDER)" | tee -a $$summary; status=1; }; \
	echo "SPARES STAGES $$([ $$status = 0 ] && echo PASS || echo FAIL)" | tee -a $$summary; exit $$status

# Registers as the flow's stages see them: every register clock pin has an arrival under the functional
# constraints as read_constraints reads them, and the same constraints with scan_en held at 1 stop read_constraints.
FLOW_INPUT ?= $(BUILD)/final.odb
FLOW_SDC ?= constraints/seg_func.sdc
FLOW_REPORTS ?= $(BUILD)/reports
.PHONY: flow-clocks
flow-clocks: $(FLOW_INPUT)
	@mkdir -p $(FLOW_REPORTS) $(BUILD)/tests; held=$(BUILD)/tests/$(basename $(notdir $(FLOW_SDC)))_scan_held.sdc; \
	printf '%s\n' "source $(FLOW_SDC)" "set_case_analysis 1 [get_ports scan_en]" > $$held; \
	SEG_INPUT=$< SEG_FLOW_SDC=$(FLOW_SDC) openroad -no_init -exit tests/flow_clocks.tcl 2>&1 | grep -v '^\[INFO' \
	  | tee $(FLOW_REPORTS)/flow_clocks.txt | tail -2; \
	SEG_INPUT=$< SEG_FLOW_SDC=$$held SEG_EXPECT_STOP=1 openroad -no_init -exit tests/flow_clocks.tcl 2>&1 | grep -v '^\[INFO' \
	  | tee $(FLOW_REPORTS)/flow_clocks_test.txt | tail -2 | cut -c1-300; \
	grep -qx 'FLOW CLOCKS PASS' $(FLOW_REPORTS)/flow_clocks.txt && grep -qx 'FLOW CLOCKS TEST PASS' $(FLOW_REPORTS)/flow_clocks_test.txt

scan-shift:
	tb/scan_shift.sh

# Arrival of clk at each level of its tree at SS, for the run records
.PHONY: clock-levels
clock-levels: $(BUILD)/final.odb
	SEG_INPUT=$< SEG_CORNER=slow openroad -threads $(BACKEND_CORES) -no_init -exit flow/clock_levels.tcl 2>&1 \
	  | grep -v '^\[' | tee $(BUILD)/reports/clock_levels_slow.txt

# CI: synthesis through global placement, then the floorplan check on that database, and the supply model
ci-flow: $(BUILD)/global_place.odb
	$(MAKE) --no-print-directory check-floorplan PLACED=$<
	$(MAKE) --no-print-directory supply-model-check

# Sign-off's bump array over the M9 straps, generated into signoff/seg_supply.toml
.PHONY: supply-model supply-model-check
supply-model: $(BUILD)/power.odb
	openroad -no_init -exit -python flow/supply_model.py $< signoff/seg_supply.toml

supply-model-check: $(BUILD)/power.odb
	openroad -no_init -exit -python flow/supply_model.py $< $(BUILD)/seg_supply.toml
	diff -u signoff/seg_supply.toml $(BUILD)/seg_supply.toml || { echo "signoff/seg_supply.toml is out of date: make supply-model"; exit 1; }

PLACED ?= $(BUILD)/place.odb
REVISION ?= base
check-floorplan:
	$(OPENROAD) -python flow/check_floorplan.py $(PLACED) $(REVISION)

FORCE:

# Continuous integration, the README's test command: model, bench with coverage and mutants,
# four-state check, the flow through global placement and the early sign-off run
.PHONY: ci test-model bench xcheck early
ci: test-model bench xcheck ci-flow early
	@echo "ci: 5 passed, 0 failed"

test-model:
	$(PYTHON) -m pytest -q -p no:cacheprovider model

bench:
	signoff run signoff/seg.toml --only lock,design,bench,coverage,mutants --out build/signoff/bench

xcheck:
	tb/xcheck.sh

early: $(BUILD)/global_place.odb
	signoff run signoff/seg.toml --early $< --out build/signoff/early
