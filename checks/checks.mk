# Project checks

CHECKS := $(BUILD)/checks
CHECK_STA := sta -no_init -no_splash -threads $(THREADS) -exit
CHECK_OPENROAD := openroad -no_init -no_splash -threads $(THREADS) -exit

# Inputs of each level. Every check reads the routed views by default. Set
# CHECK_TILE_DIR and CHECK_TOP_DIR to check another build's views, or point
# one variable at an earlier view, such as CHECK_TOP_LAYOUT=$(TOP)/3_place.def.
CHECK_TILE_DIR ?= $(TILE)
CHECK_TOP_DIR ?= $(TOP)
CHECK_TILE_NETLIST ?= $(CHECK_TILE_DIR)/6_final.v
CHECK_TOP_NETLIST ?= $(CHECK_TOP_DIR)/6_final.v
CHECK_TILE_LAYOUT ?= $(CHECK_TILE_DIR)/6_final.def
CHECK_TOP_LAYOUT ?= $(CHECK_TOP_DIR)/6_final.def
CHECK_TILE_SPEF ?= $(CHECK_TILE_DIR)/6_final.spef
CHECK_TOP_SPEF ?= $(CHECK_TOP_DIR)/6_final.spef
TILE_ABSTRACT_LEF ?= $(CHECK_TILE_DIR)/abstract/wga_tile.lef
TILE_ABSTRACT_LIB ?= $(CHECK_TILE_DIR)/abstract/wga_tile.ss.lib

# Stage delays. A routed layout is timed with the extracted parasitics
# beside it, an earlier layout with wires estimated from the placement, and
# a netlist without wires. The top holds the tile as its routed abstract.
STAGE_TILE ?= $(CHECK_TILE_LAYOUT)
STAGE_TOP ?= $(CHECK_TOP_LAYOUT)
stage_spef = $(patsubst %/6_final.def,%/6_final.spef,$(filter %/6_final.def,$(1)))
STAGE_TILE_SPEF ?= $(call stage_spef,$(STAGE_TILE))
STAGE_TOP_SPEF ?= $(call stage_spef,$(STAGE_TOP))
STAGE_SPREAD_LIMIT ?= 143
# The figures run from the launching clock pin, so they hold the flop's
# clock-to-output too: 500 ps of logic plus 84 ps for an LVT scan flop at SS.
# They also carry the constraints' 5% late derate, which the plan's budget
# leaves out, so that budget is taken 5% larger (584 ps x 1.05).
STAGE_LOGIC_LIMIT ?= 613

# Pick the timer for a design file: OpenROAD reads a layout, the plain
# timer a netlist.
check_tool = $(if $(filter %.def,$(1)),$(CHECK_OPENROAD),$(CHECK_STA))

# Run one check, keep its log, and pass only on its own PASS line.
# $(call run_check,NAME,COMMAND)
run_check = mkdir -p $(CHECKS); \
  ( $(2) ) 2>&1 | tee $(CHECKS)/$(1).log | { grep -v -e 'STA-1212' -e '^Warning 1212' -e '^\[INFO' || true; }; \
  tail -n 1 $(CHECKS)/$(1).log | grep -q '^CHECK $(1) PASS$$'

.PHONY: checks check-stage-delay check-fanout check-floorplan check-vt-share check-xprop \
  check-fanout-tile check-fanout-top check-floorplan-tile check-floorplan-top \
  check-vt-share-tile check-vt-share-top

checks: check-stage-delay check-fanout check-floorplan check-vt-share check-xprop check-flat-timing \
  check-scan-shift

# $(call stage_delay,FOLDER,TABLE) runs the check, keeps the full path of
# each stage in FOLDER, and writes its table to TABLE if one is named.
stage_delay = STAGE_TILE=$(STAGE_TILE) STAGE_TOP=$(STAGE_TOP) \
  STAGE_TILE_SPEF=$(STAGE_TILE_SPEF) STAGE_TOP_SPEF=$(STAGE_TOP_SPEF) \
  STAGE_TOP_MACRO_LEFS=$(TILE_ABSTRACT_LEF) STAGE_TOP_MACRO_LIBS=$(TILE_ABSTRACT_LIB) \
  STAGE_TILE_PATHS=$(1)/stage_delay_wga_tile.paths STAGE_TOP_PATHS=$(1)/stage_delay_wga_top.paths \
  STAGE_SPREAD_LIMIT=$(STAGE_SPREAD_LIMIT) STAGE_LOGIC_LIMIT=$(STAGE_LOGIC_LIMIT) \
  STAGE_THREADS=$(THREADS) STAGE_TABLE=$(2) $(CHECK_STA) checks/stage_delay.tcl

check-stage-delay: $(STAGE_TILE) $(STAGE_TOP) $(STAGE_TILE_SPEF) $(STAGE_TOP_SPEF) $(TILE_ABSTRACT_LEF) \
  $(TILE_ABSTRACT_LIB)
	@$(call run_check,stage_delay,$(call stage_delay,$(CHECKS),))

# Fan-out reads netlists, the top's with the tile's inside it, so that the
# loads behind each tile pin are counted.
FANOUT_LIMIT ?= 24
check-fanout: check-fanout-tile check-fanout-top

# $(call fanout_tile,TABLE) and $(call fanout_top,TABLE) run the check of
# one level, and write its table to TABLE if one is named.
fanout_tile = FANOUT_LEVEL=wga_tile FANOUT_DESIGN=$(CHECK_TILE_NETLIST) FANOUT_LIMIT=$(FANOUT_LIMIT) \
  FANOUT_TABLE=$(1) $(call check_tool,$(CHECK_TILE_NETLIST)) checks/fanout.tcl
fanout_top = FANOUT_LEVEL=wga_top FANOUT_DESIGN=$(CHECK_TOP_NETLIST) FANOUT_NETLISTS=$(CHECK_TILE_NETLIST) \
  FANOUT_LIMIT=$(FANOUT_LIMIT) FANOUT_TABLE=$(1) $(CHECK_STA) checks/fanout.tcl

check-fanout-tile: $(CHECK_TILE_NETLIST)
	@$(call run_check,fanout_wga_tile,$(call fanout_tile,))

check-fanout-top: $(CHECK_TOP_NETLIST) $(CHECK_TILE_NETLIST)
	@$(call run_check,fanout_wga_top,$(call fanout_top,))

# floorplan, pins, layers, keep-outs and scan chains of the layouts
FLOOR_HALO ?= 0.54
check-floorplan: check-floorplan-tile check-floorplan-top

check-floorplan-tile: $(CHECK_TILE_LAYOUT)
	@$(call run_check,floorplan_wga_tile,\
	  FLOOR_LEVEL=wga_tile FLOOR_DEF=$< FLOOR_MAX_LAYER=$(MAX_ROUTING_LAYER) \
	  $(CHECK_OPENROAD) checks/floorplan.tcl)

check-floorplan-top: $(CHECK_TOP_LAYOUT) $(TILE_ABSTRACT_LEF)
	@$(call run_check,floorplan_wga_top,\
	  FLOOR_LEVEL=wga_top FLOOR_DEF=$< FLOOR_MACRO_LEFS=$(TILE_ABSTRACT_LEF) \
	  FLOOR_MAX_LAYER=$(TOP_MAX_ROUTING_LAYER) FLOOR_HALO=$(FLOOR_HALO) \
	  $(CHECK_OPENROAD) checks/floorplan.tcl)

# SLVT share of each level's own cells
VT_SLVT_LIMIT ?= 25
check-vt-share: check-vt-share-tile check-vt-share-top

check-vt-share-tile: $(CHECK_TILE_LAYOUT)
	@$(call run_check,vt_share_wga_tile,\
	  VT_LEVEL=wga_tile VT_DESIGN=$< VT_SLVT_LIMIT=$(VT_SLVT_LIMIT) \
	  $(call check_tool,$<) checks/vt_share.tcl)

check-vt-share-top: $(CHECK_TOP_LAYOUT) $(TILE_ABSTRACT_LEF)
	@$(call run_check,vt_share_wga_top,\
	  VT_LEVEL=wga_top VT_DESIGN=$< VT_MACRO_LEFS=$(TILE_ABSTRACT_LEF) VT_SLVT_LIMIT=$(VT_SLVT_LIMIT) \
	  $(call check_tool,$<) checks/vt_share.tcl)

# Four-state runs from an unknown start through the specified resets: the
# top's RTL, and each level's synthesized and routed netlist with the kit's
# cell models. The top runs take the tile netlist of the same stage.
# XPROP_ARGS takes plusargs for the top runs, such as
# +unknown_input=core_rst_n to see the check fail, and XPROP_TILE_ARGS for
# the tile runs.
XPROP := $(BUILD)/xprop
XPROP_FILES := $(TOP_RTL) tb/models/ICGx1_ASAP7_75t_R.sv checks/xprop/wga_xprop_tb.sv
XPROP_KIT_MODELS := $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_*.v)
XPROP_OWN_MODELS := tb/models/ICGx1_ASAP7_75t_R.sv
XPROP_ARGS ?=
XPROP_TB_DIR ?= checks/xprop
XPROP_TILE_ARGS ?=
XPROP_TILE_SYNTH ?= $(TILE)/1_synth.v
XPROP_TOP_SYNTH ?= $(TOP)/1_synth.v
XPROP_TILE_FINAL ?= $(CHECK_TILE_NETLIST)
XPROP_TOP_FINAL ?= $(CHECK_TOP_NETLIST)

# Run one testbench on netlists.
# $(call xprop_netlist,NAME,TESTBENCH,NETLISTS,PLUSARGS)
xprop_empty :=
xprop_space := $(xprop_empty) $(xprop_empty)
xprop_comma := ,
xprop_netlist = python3 checks/xprop/cell_models.py --check $(1) --models $(XPROP_KIT_MODELS) \
    --own $(XPROP_OWN_MODELS) --out $(XPROP)/$(1)/cell_models.v && \
  $(call SIM_NETLIST,$(2),$(XPROP)/$(1)/cell_models.v $(XPROP_OWN_MODELS) $(3) rtl/wga_pkg.sv \
    $(XPROP_TB_DIR)/$(2).sv,+check=$(1) +design=$(subst $(xprop_space),$(xprop_comma),$(strip $(3))) $(4))

.PHONY: check-xprop-rtl check-xprop-tile check-xprop-top check-xprop-tile-final check-xprop-top-final
check-xprop: check-xprop-rtl check-xprop-tile check-xprop-top check-xprop-tile-final check-xprop-top-final

check-xprop-rtl: $(XPROP_FILES)
	@$(if $(value SIM),,$(error check-xprop: SIM is not set in tools/tools.mk))
	@$(call run_check,xprop,$(call SIM,wga_xprop_tb,$(XPROP_FILES),$(XPROP_ARGS)))

check-xprop-tile: $(XPROP_TILE_SYNTH) checks/xprop/wga_tile_xprop_tb.sv checks/xprop/cell_models.py
	@$(if $(value SIM_NETLIST),,$(error check-xprop: SIM_NETLIST is not set in tools/tools.mk))
	@$(call run_check,xprop_wga_tile,\
	  $(call xprop_netlist,xprop_wga_tile,wga_tile_xprop_tb,$(XPROP_TILE_SYNTH),$(XPROP_TILE_ARGS)))

check-xprop-top: $(XPROP_TOP_SYNTH) $(XPROP_TILE_SYNTH) checks/xprop/wga_xprop_tb.sv checks/xprop/cell_models.py
	@$(if $(value SIM_NETLIST),,$(error check-xprop: SIM_NETLIST is not set in tools/tools.mk))
	@$(call run_check,xprop_wga_top,\
	  $(call xprop_netlist,xprop_wga_top,wga_xprop_tb,$(XPROP_TILE_SYNTH) $(XPROP_TOP_SYNTH),$(XPROP_ARGS)))

check-xprop-tile-final: $(XPROP_TILE_FINAL) checks/xprop/wga_tile_xprop_tb.sv checks/xprop/cell_models.py
	@$(if $(value SIM_NETLIST),,$(error check-xprop: SIM_NETLIST is not set in tools/tools.mk))
	@$(call run_check,xprop_wga_tile_final,\
	  $(call xprop_netlist,xprop_wga_tile_final,wga_tile_xprop_tb,$(XPROP_TILE_FINAL),$(XPROP_TILE_ARGS)))

check-xprop-top-final: $(XPROP_TOP_FINAL) $(XPROP_TILE_FINAL) checks/xprop/wga_xprop_tb.sv checks/xprop/cell_models.py
	@$(if $(value SIM_NETLIST),,$(error check-xprop: SIM_NETLIST is not set in tools/tools.mk))
	@$(call run_check,xprop_wga_top_final,\
	  $(call xprop_netlist,xprop_wga_top_final,wga_xprop_tb,$(XPROP_TILE_FINAL) $(XPROP_TOP_FINAL),$(XPROP_ARGS)))

# Flat timing of the top with every tile inside it, from the routed
# netlists and their extracted parasitics, in both modes.
FLAT_TILE_SPEF ?= $(CHECK_TILE_SPEF)
FLAT_TOP_SPEF ?= $(CHECK_TOP_SPEF)
FLAT_CORNERS ?= SS FF
FLAT_MODES ?= func shift
FLAT_SKEW_LIMIT ?= 120
FLAT_BOUNDARY_SKEW_LIMIT ?= 40
# The timer of each corner and mode's session, which tools/tools.mk sets;
# without it the check times in OpenSTA.
FLAT_TIMER ?=
.PHONY: check-flat-timing
check-flat-timing: $(CHECK_TOP_NETLIST) $(CHECK_TILE_NETLIST) $(FLAT_TOP_SPEF) $(FLAT_TILE_SPEF)
	@$(call run_check,flat_timing,\
	  FLAT_TOP_NETLIST=$(CHECK_TOP_NETLIST) FLAT_TILE_NETLIST=$(CHECK_TILE_NETLIST) \
	  FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_TILE_SPEF=$(FLAT_TILE_SPEF) \
	  FLAT_CORNERS="$(FLAT_CORNERS)" FLAT_MODES="$(FLAT_MODES)" FLAT_THREADS=$(THREADS) FLAT_LOG_DIR=$(CHECKS) \
	  FLAT_TIMER="$(FLAT_TIMER)" \
	  FLAT_SKEW_LIMIT=$(FLAT_SKEW_LIMIT) FLAT_BOUNDARY_SKEW_LIMIT=$(FLAT_BOUNDARY_SKEW_LIMIT) \
	  $(CHECK_STA) checks/flat_timing.tcl)

# Scan shift simulation of each level's netlist from an unknown start.
# Each chain's length comes from its walk in the netlist, and the walks
# together must hold the flops of the synthesized netlists by clock domain,
# one lockup latch for each tile chain and one re-register flop for each
# chain through tiles.
SCAN_SHIFT := $(BUILD)/scan_shift
SCAN_MODELS := $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_*.v)
SCAN_TILE_SYNTH ?= $(TILE)/1_synth.v
SCAN_TOP_SYNTH ?= $(TOP)/1_synth.v
scan_shift_files = $(SCAN_MODELS) $(SCAN_SHIFT)/$(1)/threshold_copies.v $(2) \
  $(SCAN_SHIFT)/$(1)/scan_shift_design.sv checks/scan_shift/scan_shift_tb.sv

.PHONY: check-scan-shift check-scan-shift-tile check-scan-shift-top
check-scan-shift: check-scan-shift-tile check-scan-shift-top

check-scan-shift-tile: $(CHECK_TILE_NETLIST) $(SCAN_TILE_SYNTH) checks/scan_shift/scan_chains.py \
  checks/scan_shift/scan_shift_tb.sv
	@$(if $(value SIM_NETLIST),,$(error check-scan-shift: SIM_NETLIST is not set in tools/tools.mk))
	@$(call run_check,scan_shift_wga_tile,\
	  python3 checks/scan_shift/scan_chains.py --level wga_tile --netlist $(CHECK_TILE_NETLIST) \
	    --synthesized $(SCAN_TILE_SYNTH) --models $(SCAN_MODELS) --out $(SCAN_SHIFT)/wga_tile && \
	  $(call SIM_NETLIST,scan_shift_tb,$(call scan_shift_files,wga_tile,$(CHECK_TILE_NETLIST))))

check-scan-shift-top: $(CHECK_TOP_NETLIST) $(CHECK_TILE_NETLIST) $(SCAN_TOP_SYNTH) $(SCAN_TILE_SYNTH) \
  checks/scan_shift/scan_chains.py checks/scan_shift/scan_shift_tb.sv
	@$(if $(value SIM_NETLIST),,$(error check-scan-shift: SIM_NETLIST is not set in tools/tools.mk))
	@$(call run_check,scan_shift_wga_top,\
	  python3 checks/scan_shift/scan_chains.py --level wga_top --netlist $(CHECK_TOP_NETLIST) \
	    --tile-netlist $(CHECK_TILE_NETLIST) --synthesized $(SCAN_TOP_SYNTH) \
	    --tile-synthesized $(SCAN_TILE_SYNTH) --models $(SCAN_MODELS) --out $(SCAN_SHIFT)/wga_top && \
	  $(call SIM_NETLIST,scan_shift_tb,\
	    $(call scan_shift_files,wga_top,$(CHECK_TILE_NETLIST) $(CHECK_TOP_NETLIST))))

# The check on netlists with one scan fault each, which must all fail.
.PHONY: check-scan-shift-faults
check-scan-shift-faults: $(CHECK_TOP_NETLIST) $(CHECK_TILE_NETLIST) $(SCAN_TOP_SYNTH) $(SCAN_TILE_SYNTH)
	@$(call run_check,scan_shift_faults,\
	  TILE_NETLIST=$(CHECK_TILE_NETLIST) TOP_NETLIST=$(CHECK_TOP_NETLIST) TILE_SYNTH=$(SCAN_TILE_SYNTH) \
	  TOP_SYNTH=$(SCAN_TOP_SYNTH) MODELS="$(SCAN_MODELS)" OUT=$(SCAN_SHIFT)/faults checks/scan_shift/faults.sh)

# Static IR drop of the top fed at bumps instead of over all of its M9
# pins. The bumps form a square array, VDD and VSS alternating, and each
# bump feeds the strap crossings of its rail under its pad. Sign-off runs
# its grid, power and ir checks on a configuration that adds these feed
# points to the top's own. Each tile draws the power of its own sign-off
# run, named outright, so that a tile GDS written since that run cannot
# silently drop it. The target reads the routed layout and never rebuilds
# it.
IR_BUMP_DEF ?= $(TOP)/6_final.def
IR_BUMP_PITCH ?= 50
IR_BUMP_PAD ?= 25
IR_BUMP_BASE ?= signoff/wga_top.toml
IR_BUMP_X0 ?=
IR_BUMP_Y0 ?=
IR_BUMP_TILE_REPORT ?= $(BUILD)/signoff/wga_tile/report.json
IR_BUMP_CONFIG ?= $(BUILD)/ir_bumps/wga_top.bumps.toml
IR_BUMP_OUT ?= $(BUILD)/so_bumps
IR_BUMP_TILE_GDS ?= $(TILE)/6_final.gds
IR_BUMP_CEILING_MW ?=
IR_BUMP_REPLACE ?=
IR_BUMP_CHECKS := grid,power,ir
.PHONY: ir-bumps
ir-bumps:
	@$(call run_check,ir_bumps,\
	  python3 checks/ir_bumps.py config --def $(IR_BUMP_DEF) --pitch $(IR_BUMP_PITCH) --pad $(IR_BUMP_PAD) --base $(IR_BUMP_BASE) \
	    $(if $(IR_BUMP_X0),--x0 $(IR_BUMP_X0)) $(if $(IR_BUMP_Y0),--y0 $(IR_BUMP_Y0)) \
	    $(if $(IR_BUMP_TILE_REPORT),--macro-report $(IR_BUMP_TILE_REPORT) --macro-gds $(IR_BUMP_TILE_GDS)) \
	    $(addprefix --replace ,$(IR_BUMP_REPLACE)) --out $(IR_BUMP_CONFIG) && \
	  rm -f $(IR_BUMP_OUT)/report.json && \
	  { signoff run $(IR_BUMP_CONFIG) --only $(IR_BUMP_CHECKS) --out $(IR_BUMP_OUT) -j $(THREADS) || true; } && \
	  python3 checks/ir_bumps.py verdict --report $(IR_BUMP_OUT)/report.json \
	    --layout $(basename $(IR_BUMP_CONFIG)).json $(if $(IR_BUMP_CEILING_MW),--ceiling-mw $(IR_BUMP_CEILING_MW)))

# Hand-over reports: the stage-delay table and the fan-out of both levels,
# from the same checks on the same inputs. RUN names the run whose databases
# are read, and DESIGN_COMMIT the commit that they were built from. A report
# holds the check's verdict, so a failing check still gives one; a check
# that makes no table fails the target.
REPORTS := $(BUILD)/reports
RUN ?=
ifneq ($(filter reports reports-commit,$(MAKECMDGOALS)),)
  ifeq ($(RUN),)
    $(error reports: name the run whose databases are read, such as RUN=10)
  endif
endif
DESIGN_COMMIT ?= $(shell git rev-parse --short HEAD)
report_commit = $(shell git rev-parse --short HEAD)$(if $(shell git status --porcelain -- checks constraints), with uncommitted changes to checks/ or constraints/)
report_command = $(strip make reports $(sort $(filter-out -%,$(MAKEOVERRIDES))))

# $(call report_header,TITLE)
report_header = printf '%s\n' '$(1)' '' \
  'Generated by `$(report_command)`' \
  'at commit $(report_commit). Do not edit.' \
  'Run $(RUN), from the routed databases of the design at commit $(DESIGN_COMMIT).'

# $(call report_table,NAME,COMMAND) runs a check and keeps its table only if
# it ends in a verdict.
report_table = echo "reports: $(1)"; ( $(2) ) > $(REPORTS)/$(1).log 2>&1 || true; \
  if ! tail -n 1 $(REPORTS)/$(1).table 2>/dev/null | grep -q '^CHECK '; then \
    echo "reports: $(1) made no table, see $(REPORTS)/$(1).log"; tail -n 5 $(REPORTS)/$(1).log; exit 1; fi; \
  tail -n 1 $(REPORTS)/$(1).table

.PHONY: reports reports-commit
reports: $(STAGE_TILE) $(STAGE_TOP) $(STAGE_TILE_SPEF) $(STAGE_TOP_SPEF) $(TILE_ABSTRACT_LEF) \
  $(TILE_ABSTRACT_LIB) $(CHECK_TILE_NETLIST) $(CHECK_TOP_NETLIST)
	@rm -rf $(REPORTS); mkdir -p $(REPORTS)
	@$(call report_table,stage_delay,$(call stage_delay,$(REPORTS),$(REPORTS)/stage_delay.table))
	@{ $(call report_header,Stage delays of the routed layouts); cat $(REPORTS)/stage_delay.table; } \
	  > $(REPORTS)/stage_delay.txt
	@$(call report_table,fanout_wga_tile,$(call fanout_tile,$(REPORTS)/fanout_wga_tile.table))
	@$(call report_table,fanout_wga_top,$(call fanout_top,$(REPORTS)/fanout_wga_top.table))
	@{ $(call report_header,Register fan-out of the routed netlists); echo; \
	  cat $(REPORTS)/fanout_wga_tile.table; echo; cat $(REPORTS)/fanout_wga_top.table; } > $(REPORTS)/fanout.txt
	@echo "reports: $(REPORTS)/stage_delay.txt $(REPORTS)/fanout.txt"

# Copy the reports of run RUN into runs/, to be committed.
reports-commit:
	@for name in stage_delay fanout; do \
	  if ! grep -q '^Run $(RUN), ' $(REPORTS)/$$name.txt 2>/dev/null; then \
	    echo "reports-commit: $(REPORTS)/$$name.txt is not of run $(RUN); run make reports RUN=$(RUN) first"; \
	    exit 1; fi; \
	  cp $(REPORTS)/$$name.txt runs/$$name.txt; echo "reports-commit: runs/$$name.txt"; done

# Electromigration of the supply grids, from the branch currents of one
# sign-off IR-drop run. EM_RUN is the run's output folder, EM_DEF the layout
# that the run judged, EM_MACRO_LEFS the abstracts of the blocks placed in it
# and EM_CEILING_MW the power that the currents are scaled to. The clock nets
# are screened too, from EM_SPEF and the typical Liberty, and listed. The
# target reads the run and the layout and never rebuilds them. For the
# bump-fed top, for example:
#   make check-em EM_RUN=build/so_bumps_eco EM_DEF=build/wga_top_eco/6_final.def \
#     EM_MACRO_LEFS=build/wga_tile/abstract/wga_tile.lef EM_CEILING_MW=123 EM_NAME=wga_top_eco
EM_RUN ?= $(BUILD)/signoff/wga_tile
EM_DEF ?= $(CHECK_TILE_LAYOUT)
EM_MACRO_LEFS ?=
EM_CEILING_MW ?= 8.3
EM_NAME ?= wga_tile
EM_SPEF ?= $(patsubst %.def,%.spef,$(EM_DEF))
EM_LIBS ?= $(foreach vt,LVT SLVT RVT,$(call asap7_libs,$(vt),TT)) $(patsubst %.lef,%.tt.lib,$(EM_MACRO_LEFS))
EM_CLOCK_PERIOD_NS ?= 0.714
EM_RULES ?= $(PLATFORM_DIR)/rcx_patterns.rules
EM_FAULT_CEILING_MW ?= 1

.PHONY: check-em check-em-faults
check-em:
	@$(call run_check,em_$(EM_NAME),\
	  python3 checks/em.py --run $(EM_RUN) --def $(EM_DEF) --tech-lef $(TECH_LEF) \
	    $(addprefix --macro-lef ,$(EM_MACRO_LEFS)) --rules $(EM_RULES) --ceiling-mw $(EM_CEILING_MW) \
	    --name $(EM_NAME) --json $(CHECKS)/em_$(EM_NAME).json --clock --spef $(EM_SPEF) \
	    $(addprefix --liberty ,$(EM_LIBS)) --clock-period-ns $(EM_CLOCK_PERIOD_NS))

# The check on faulty copies of the same inputs, which must all fail. The
# intact inputs must pass first, at a ceiling low enough for the grid.
check-em-faults:
	@$(call run_check,em_faults,\
	  EM_RUN=$(EM_RUN) EM_DEF=$(EM_DEF) EM_MACRO_LEFS="$(EM_MACRO_LEFS)" EM_SPEF=$(EM_SPEF) EM_LIBS="$(EM_LIBS)" \
	  EM_CLOCK_PERIOD_NS=$(EM_CLOCK_PERIOD_NS) EM_RULES=$(EM_RULES) TECH_LEF=$(TECH_LEF) \
	  EM_CEILING_MW=$(EM_CEILING_MW) EM_FAULT_CEILING_MW=$(EM_FAULT_CEILING_MW) \
	  OUT=$(CHECKS)/em_faults checks/em_faults.sh)
