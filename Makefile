# Catamarca-WGA build

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

THREADS := 4
SIGNOFF_JOBS := 6
SIGNOFF_FLAGS ?=
BUILD := build
TILE := $(BUILD)/wga_tile
TOP := $(BUILD)/wga_top

# ASAP7 platform
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
asap7_libs = $(LIB_DIR)/asap7sc7p5t_AO_$(1)_$(2)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_$(2)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(1)_$(2)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_$(2)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_$(2)_nldm_220123.lib
export SS_LIB_FILES := $(foreach vt,LVT SLVT RVT,$(call asap7_libs,$(vt),SS))
export FF_LIB_FILES := $(foreach vt,LVT SLVT RVT,$(call asap7_libs,$(vt),FF))
export TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEF := $(foreach vt,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# The platform bars the smallest cells, whose pins crowd the router. Layout
# adds no plain flop, latch or clock gate, no RVT cell and no SLVT register.
PLATFORM_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7*
export DONT_USE_CELLS := $(PLATFORM_DONT_USE) *_ASAP7_75t_R DFF* DHL* DLL* ICG* SDF*_SL
export NUM_CORES := $(THREADS)
export MIN_ROUTING_LAYER := M2
export MIN_CLK_ROUTING_LAYER := M4
export MAX_ROUTING_LAYER := M6

# sources
TILE_RTL := $(addprefix rtl/,wga_pkg.sv wga_clock_gate.sv wga_csa_tree.sv wga_bf16_mul.sv \
  wga_fp32_prepare.sv wga_fp32_align.sv wga_fp32_add.sv wga_fp32_normalize.sv wga_fp32_round.sv \
  wga_lane.sv wga_tile.sv)
TOP_RTL := rtl/wga_pkg.sv $(filter-out rtl/wga_pkg.sv,$(sort $(wildcard rtl/*.sv)))
TILE_SDC := constraints/wga_tile.flow.sdc
TILE_SDC_FILES := $(TILE_SDC) constraints/wga_tile.ports.sdc
TOP_SDC := constraints/wga_top.flow.sdc
TOP_SDC_FILES := $(TOP_SDC) constraints/wga_top.clocks.sdc constraints/wga_top.budgets.sdc
LAYOUT_TCL := $(wildcard flow/common/*.tcl)
FLOORPLAN_TCL := $(addprefix flow/common/,libraries.tcl settings.tcl scan.tcl)

include tools/tools.mk

STAMP_SETTINGS = $(tool_versions) $(THREADS) $(SS_LIB_FILES) $(FF_LIB_FILES) $(DONT_USE_CELLS) \
  $(MIN_ROUTING_LAYER) $(MIN_CLK_ROUTING_LAYER) $(MAX_ROUTING_LAYER)

# Run a step quietly: its log goes to a file, and one line tells the result.
# $(call run,NAME,LOG,COMMAND)
run = mkdir -p $(dir $(2)); start=$$(date +%s); \
  if ! ( $(3) ) > $(2) 2>&1; then echo "$(1): FAILED, see $(2)"; tail -n 20 $(2); exit 1; fi; \
  echo "$(1): done in $$(( $$(date +%s) - start )) s, log $(2)"

.PHONY: all lint synth-tile synth-top place-tile route-tile views-tile equiv-tile equiv-top signoff-tile \
  early-tile early-top model-test bench-tile bench-top bench-rtl signoff ci FORCE
all: route-tile synth-top

lint:
	@$(call run,lint-tile,$(BUILD)/lint/wga_tile.log,$(call rtl_lint,wga_tile,$(TILE_RTL)))
	@$(call run,lint-top,$(BUILD)/lint/wga_top.log,$(call rtl_lint,wga_top,$(TOP_RTL)))

# tile
synth-tile: $(TILE)/1_synth.v
place-tile: $(TILE)/3_place.def

$(TILE)/1_synth.stamp: FORCE
	@flow/stamp.sh $@ "$(STAMP_SETTINGS)" $(TILE_RTL) $(TILE_SDC_FILES) tools/synth.tcl flow/wga_tile/stages.tcl

$(TILE)/1_synth.v: $(TILE)/1_synth.stamp
	@$(call run,synth-tile,$(TILE)/logs/1_synth.log,\
	  $(call synthesize,wga_tile,$(TILE_RTL),$(TILE_SDC),,$(TILE),flow/wga_tile/stages.tcl))

$(TILE)/2_floorplan.stamp: $(TILE)/1_synth.v FORCE
	@flow/stamp.sh $@ "$(STAMP_SETTINGS)" $< flow/wga_tile/floorplan.tcl $(FLOORPLAN_TCL) $(TILE_SDC_FILES)

$(TILE)/2_floorplan.odb $(TILE)/2_floorplan.def &: $(TILE)/2_floorplan.stamp
	@$(call run,floorplan-tile,$(TILE)/logs/2_floorplan.log,\
	  $(TILE_ENV) $(call layout,flow/wga_tile/floorplan.tcl))

$(TILE)/3_place.stamp: $(TILE)/2_floorplan.odb FORCE
	@flow/stamp.sh $@ "$(STAMP_SETTINGS)" $< flow/wga_tile/place.tcl flow/wga_tile/stages.tcl \
	  $(LAYOUT_TCL) $(TILE_SDC_FILES)

$(TILE)/3_place.odb $(TILE)/3_place.def &: $(TILE)/3_place.stamp
	@$(call run,place-tile,$(TILE)/logs/3_place.log,\
	  $(TILE_ENV) $(call layout,flow/wga_tile/place.tcl))

$(TILE)/4_cts.stamp: $(TILE)/3_place.odb FORCE
	@flow/stamp.sh $@ "$(STAMP_SETTINGS)" $< flow/wga_tile/cts.tcl flow/wga_tile/stages.tcl \
	  $(LAYOUT_TCL) $(TILE_SDC_FILES)

$(TILE)/4_cts.odb $(TILE)/4_cts.def &: $(TILE)/4_cts.stamp
	@$(call run,cts-tile,$(TILE)/logs/4_cts.log,\
	  $(TILE_ENV) $(call layout,flow/wga_tile/cts.tcl))

$(TILE)/5_route.stamp: $(TILE)/4_cts.odb FORCE
	@flow/stamp.sh $@ "$(STAMP_SETTINGS)" $< flow/wga_tile/route.tcl flow/wga_tile/stages.tcl \
	  $(LAYOUT_TCL) $(TILE_SDC_FILES)

$(TILE)/5_route.odb $(TILE)/5_route.def &: $(TILE)/5_route.stamp
	@$(call run,route-tile,$(TILE)/logs/5_route.log,\
	  $(TILE_ENV) $(call layout,flow/wga_tile/route.tcl))

# final checks, netlist, parasitics and GDS
PYTHON_EXE ?= python3
TILE_FINAL := $(addprefix $(TILE)/6_final.,odb def v gds spef sdc)

$(TILE)/6_final.stamp: $(TILE)/5_route.odb FORCE
	@flow/stamp.sh $@ "$(STAMP_SETTINGS) $(PYTHON_EXE)" $< flow/wga_tile/finish.tcl flow/wga_tile/stages.tcl \
	  flow/common/merge_gds.py $(LAYOUT_TCL) $(TILE_SDC_FILES)

$(TILE_FINAL) &: $(TILE)/6_final.stamp
	@$(call run,finish-tile,$(TILE)/logs/6_final.log,\
	  $(TILE_ENV) PYTHON_EXE=$(PYTHON_EXE) $(call layout,flow/wga_tile/finish.tcl))

route-tile: $(TILE_FINAL)

TILE_ENV := DESIGN_NAME=wga_tile RESULTS_DIR=$(TILE) REPORTS_DIR=$(TILE)/reports SDC_FILE=$(TILE_SDC)

# Prove the final netlist, scan stitched, equal to the RTL.
equiv-tile: $(TILE)/6_final.v $(TILE)/1_synth.v
	@$(call run,equiv-tile,$(TILE)/logs/equiv.log,\
	  $(call equivalence,wga_tile,$(TILE_RTL),$(TILE)/6_final.v,$(TILE)/stages,$(TILE)/equiv))

# the top's own logic, with the tiles as black boxes
equiv-top: EQ_BOXES := wga_tile
equiv-top: EQ_CLOCKS := core_clk cfg_clk
equiv-top: $(TOP)/6_final.v $(TOP)/1_synth.v
	@$(call run,equiv-top,$(TOP)/logs/equiv.log,\
	  $(call equivalence,wga_top,$(TOP_RTL),$(TOP)/6_final.v,$(TOP)/stages,$(TOP)/equiv))

# Sign off the routed tile, one whole run at a time. SIGNOFF_FLAGS takes
# --record.
signoff-tile: $(TILE)/1_synth.v $(TILE)/6_final.def $(TILE)/6_final.gds
	@$(call run,signoff-tile,$(BUILD)/signoff/wga_tile.log,\
	  signoff run -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) signoff/wga_tile.toml)

early-tile: $(TILE)/3_place.def
	@$(call run,early-tile,$(TILE)/logs/early.log,signoff run signoff/wga_tile.toml --early $<)

# top
synth-top: $(TOP)/1_synth.v

# Aim the top's synthesis below the tile's. At the common aim its
# regeneration stages came out at 554 to 585 ps of clock-to-data delay.
SYNTH_AIM_wga_top := 0.80

$(TOP)/1_synth.stamp: FORCE
	@flow/stamp.sh $@ "$(STAMP_SETTINGS) $(SYNTH_AIM_wga_top)" $(TOP_RTL) $(TOP_SDC_FILES) tools/synth.tcl

$(TOP)/1_synth.v: $(TOP)/1_synth.stamp
	@$(call run,synth-top,$(TOP)/logs/1_synth.log,\
	  $(call synthesize,wga_top,$(TOP_RTL),$(TOP_SDC),wga_tile,$(TOP)))

# The top reads the routed tile's views. ABSTRACT_STAGE=3_place gives
# early views from the placed tile.
ABSTRACT_STAGE ?= 6_final
-include flow/wga_top/top.mk

views-tile: $(TILE_VIEWS)

early-top: $(TOP)/3_place.def $(TILE_VIEWS)
	@$(call run,early-top,$(TOP)/logs/early.log,signoff run signoff/wga_top.toml --early $<)

# model and its cases
model-test:
	@$(call run,model-test,$(BUILD)/model/test.log,\
	  python3 -m pytest -q -p no:cacheprovider tests/test_model.py tests/test_analysis.py && python3 model/gen_cases.py --check)

# testbench on the RTL, each level in its own sign-off folder
BENCH_CHECKS := lock,design,bench,mutants,coverage
bench-tile:
	@$(call run,bench-tile,$(BUILD)/signoff/wga_tile.bench.log,\
	  signoff run signoff/wga_tile.toml --only $(BENCH_CHECKS) --out $(BUILD)/signoff/wga_tile.bench)
bench-top:
	@$(call run,bench-top,$(BUILD)/signoff/wga_top.bench.log,\
	  signoff run signoff/wga_top.toml --only $(BENCH_CHECKS) --out $(BUILD)/signoff/wga_top.bench)

# every bench run in Verilator and the simulator, the reset runs also from
# random start states
bench-rtl:
	@$(call run,bench-rtl,$(BUILD)/tb/run.log,tb/run.sh all)

# Release 1.4 from a clean checkout: both levels of both grades to GDS, then
# the whole sign-off of each, with the project's own checks, the tile's drop
# fed at the M7 landings, the top's fed at bumps through the tile's analysis
# abstract, the hand-off views and the LEF match checks, and last the EM
# check of every level at its ceiling and the count of the V1 cuts of the
# cells' stacks in the same runs. make -k signoff runs every other step
# whatever the EM checks find.
# Releases 1.0 to 1.3 keep their own targets: make signoff-1.0, signoff-1.1,
# signoff-1.2 and signoff-1.3.
.PHONY: checks-tile signoff-1.0 signoff-1.1 signoff-1.2 signoff-1.3 em-faults-r13
signoff: signoff-tile-r14 signoff-top-r14 checks-r14 ir-landings-r14 ir-bumps-r14 handoff-r14 \
  signoff-tile-1g6-r14 signoff-top-1g6-r14 checks-1g6-r14 ir-landings-1g6-r14 ir-bumps-1g6-r14 \
  handoff-1g6-r14 check-lef-r14 check-lef-1g6-r14 check-lef-grades-r14 em-faults-r14 em-r14 em-1g6-r14 \
  stack-cuts-r14 stack-cuts-1g6-r14
signoff-1.3: signoff-tile-r13 signoff-top-r13 checks-r13 ir-landings-r13 ir-bumps-r13 handoff-r13 \
  signoff-tile-1g6-r13 signoff-top-1g6-r13 checks-1g6-r13 ir-landings-1g6-r13 ir-bumps-1g6-r13 \
  handoff-1g6-r13 check-lef-r13 check-lef-1g6-r13 check-lef-grades-r13 em-faults-r13 em-r13 em-1g6-r13
signoff-1.0: signoff-top checks ir-bumps handoff
signoff-1.1: signoff-tile checks-tile signoff-eco checks-eco ir-bumps-eco handoff-eco
signoff-1.2: signoff-tile-1g6 signoff-top-1g6 checks-1g6 ir-bumps-1g6 handoff-1g6 check-lef-1g6 \
  check-lef-faults-1g6

# The EM check on faulty copies of release 1.3's tile run, which must all
# fail, and on the intact run at far more power than the grid carries
em-faults-r13:
	@$(MAKE) --no-print-directory check-em-faults EM_RUN=$(BUILD)/so_landings/wga_tile_r13 \
	  EM_DEF=$(BUILD)/r13/wga_tile/6_final.def EM_SPEF=$(BUILD)/r13/wga_tile/6_final.spef EM_CEILING_MW=100 \
	  CHECKS=$(BUILD)/r13/checks

# the tile's own checks, which checks-eco leaves out
checks-tile: check-fanout-tile check-floorplan-tile check-vt-share-tile check-xprop-tile check-xprop-tile-final \
  check-scan-shift-tile

# Judge the four release 1.4 levels against the release bars, release 1.3's
# with release-1.3, release 1.1's tile and top with release-1.1 and the
# release 1.0 top with release-1.0. A
# release run compares its figures with runs/signoff.csv, so record them
# first with make signoff SIGNOFF_FLAGS=--record.
.PHONY: release release-1.0 release-1.1 release-1.3
release: release-r14 release-1g6-r14
release-1.3: release-r13 release-1g6-r13
release-1.1:
	@$(call run,release-tile,$(BUILD)/signoff/release/wga_tile.log,\
	  signoff run -j $(SIGNOFF_JOBS) --release signoff/wga_tile.toml --out $(BUILD)/signoff/release/wga_tile)
	@$(call run,release-eco,$(BUILD)/signoff/release/wga_top_eco.log,\
	  signoff run -j $(SIGNOFF_JOBS) --release signoff/wga_top_eco.toml --out $(BUILD)/signoff/release/wga_top_eco)
release-1.0:
	@$(call run,release-top,$(BUILD)/signoff/release/wga_top.log,\
	  signoff run -j $(SIGNOFF_JOBS) --release signoff/wga_top.toml --out $(BUILD)/signoff/release/wga_top)

# the README's test command
ci:
	@tests/run_ci.sh
include checks/checks.mk
include flow/handoff/handoff.mk
include eco/eco.mk

# The 1.6 GHz grade. A copy of the sources made by the grade's own rules
# holds this Makefile too, without the grade's folder.
ifneq ($(wildcard grade_1g6/grade.mk),)
  include grade_1g6/grade.mk
endif

# Release 1.3, which needs the grade's rules
ifneq ($(wildcard r13/r13.mk),)
  include r13/r13.mk
endif

# Release 1.4, which needs release 1.3's rules
ifneq ($(wildcard r14/r14.mk),)
  include r14/r14.mk
endif
