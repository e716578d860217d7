# Hand-off views of both levels

# inputs: the signed-off routed databases and sign-off's figures
HANDOFF_TILE_DIR ?= $(TILE)
HANDOFF_TOP_DIR ?= $(TOP)
HANDOFF_TILE_REPORT ?= $(BUILD)/signoff/wga_tile/report.json
HANDOFF_TOP_REPORT ?= $(BUILD)/signoff/wga_top/report.json
HANDOFF_TOLERANCE_PS ?= 3

HANDOFF ?= $(BUILD)/handoff
HANDOFF_LOGS := $(HANDOFF)/logs
HANDOFF_TILE := $(HANDOFF)/wga_tile
HANDOFF_TOP := $(HANDOFF)/wga_top
HANDOFF_OPENROAD := openroad -no_init -no_splash -threads $(THREADS) -exit
HANDOFF_READBACK_STA := sta -no_init -no_splash -threads 1 -exit
HANDOFF_CELL_LEFS := TECH_LEF=$(TECH_LEF) SC_LEF="$(SC_LEF)"
export TT_LIB_FILES := $(foreach vt,LVT SLVT RVT,$(call asap7_libs,$(vt),TT))

# Run a step with its log in a file, and tell its time and peak memory.
# $(call handoff_step,NAME,LOG,COMMAND), where COMMAND may begin with
# variable settings.
handoff_step = mkdir -p $(dir $(2)); \
  if ! /usr/bin/time -o $(2).time -f '%e %M' env $(3) > $(2) 2>&1; then \
    echo "$(1): FAILED, see $(2)"; tail -n 20 $(2); exit 1; fi; \
  read seconds kilobytes < <(tail -n 1 $(2).time); \
  echo "$(1): done in $$seconds s, peak $$(( kilobytes / 1024 )) MB, log $(2)"

HANDOFF_VIEWS = $(foreach level,wga_tile wga_top,$(addprefix $(HANDOFF)/$(level)/$(level),\
  .gds .lef .v .pg.v .ss.lib .tt.lib .ff.lib .ss.spef .tt.spef .ff.spef .func.sdc .shift.sdc) \
  $(HANDOFF)/$(level)/README.txt)

.PHONY: handoff handoff-views handoff-readback
handoff: handoff-readback

handoff-views: $(HANDOFF_VIEWS)

# GDS and netlists as signed off
$(HANDOFF_TILE)/wga_tile.gds: $(HANDOFF_TILE_DIR)/6_final.gds
	@mkdir -p $(@D) && cp $< $@ && echo "handoff-gds-wga_tile: copied $<"
$(HANDOFF_TOP)/wga_top.gds: $(HANDOFF_TOP_DIR)/6_final.gds
	@mkdir -p $(@D) && cp $< $@ && echo "handoff-gds-wga_top: copied $<"
$(HANDOFF_TILE)/wga_tile.v: $(HANDOFF_TILE_DIR)/6_final.v
	@mkdir -p $(@D) && cp $< $@ && echo "handoff-netlist-wga_tile: copied $<"
$(HANDOFF_TOP)/wga_top.v: $(HANDOFF_TOP_DIR)/6_final.v
	@mkdir -p $(@D) && cp $< $@ && echo "handoff-netlist-wga_top: copied $<"

# abstracts and netlists with supply pins
$(HANDOFF_TILE)/wga_tile.lef $(HANDOFF_TILE)/wga_tile.pg.v &: $(HANDOFF_TILE_DIR)/6_final.odb flow/handoff/layout.tcl
	@$(call handoff_step,handoff-lef-wga_tile,$(HANDOFF_LOGS)/wga_tile_lef.log,\
	  HANDOFF_ODB=$< HANDOFF_MAX_LAYER=$(MAX_ROUTING_LAYER) HANDOFF_LEF=$(HANDOFF_TILE)/wga_tile.lef \
	  HANDOFF_PG_NETLIST=$(HANDOFF_TILE)/wga_tile.pg.v $(call layout,flow/handoff/layout.tcl))

$(HANDOFF_TOP)/wga_top.lef $(HANDOFF_TOP)/wga_top.pg.v &: $(HANDOFF_TOP_DIR)/6_final.odb flow/handoff/layout.tcl
	@$(call handoff_step,handoff-lef-wga_top,$(HANDOFF_LOGS)/wga_top_lef.log,\
	  HANDOFF_ODB=$< HANDOFF_MAX_LAYER=$(TOP_MAX_ROUTING_LAYER) HANDOFF_LEF=$(HANDOFF_TOP)/wga_top.lef \
	  HANDOFF_PG_NETLIST=$(HANDOFF_TOP)/wga_top.pg.v $(call layout,flow/handoff/layout.tcl))

# Extract as sign-off does. The kit has one rule set, so the TT and FF
# files hold the same extraction as the SS one.
$(HANDOFF_TILE)/wga_tile.ss.spef: $(HANDOFF_TILE_DIR)/6_final.def flow/handoff/parasitics.tcl
	@$(call handoff_step,handoff-spef-wga_tile,$(HANDOFF_LOGS)/wga_tile_spef.log,\
	  $(HANDOFF_CELL_LEFS) HANDOFF_MACRO_LEFS= HANDOFF_DEF=$< HANDOFF_SPEF=$@ \
	  $(HANDOFF_OPENROAD) flow/handoff/parasitics.tcl)

$(HANDOFF_TOP)/wga_top.ss.spef: $(HANDOFF_TOP_DIR)/6_final.def $(HANDOFF_TILE)/wga_tile.lef flow/handoff/parasitics.tcl
	@$(call handoff_step,handoff-spef-wga_top,$(HANDOFF_LOGS)/wga_top_spef.log,\
	  $(HANDOFF_CELL_LEFS) HANDOFF_MACRO_LEFS=$(HANDOFF_TILE)/wga_tile.lef HANDOFF_DEF=$< HANDOFF_SPEF=$@ \
	  $(HANDOFF_OPENROAD) flow/handoff/parasitics.tcl)

$(HANDOFF)/%.tt.spef $(HANDOFF)/%.ff.spef: $(HANDOFF)/%.ss.spef
	@cp $< $(HANDOFF)/$*.tt.spef && cp $< $(HANDOFF)/$*.ff.spef && \
	  echo "handoff-spef: $(*F).tt.spef and $(*F).ff.spef copied from $(<F)"

# Write the timing views one corner a session. The tile's view extracts its
# own wires, as the abstract that the top was signed off with.
$(HANDOFF_TILE)/wga_tile.%.lib: $(HANDOFF_TILE_DIR)/6_final.odb $(TILE_SDC_FILES) flow/handoff/liberty.tcl
	@$(call handoff_step,handoff-lib-wga_tile-$*,$(HANDOFF_LOGS)/wga_tile_$*_lib.log,\
	  HANDOFF_LEVEL=wga_tile HANDOFF_CORNER=$* HANDOFF_ODB=$< HANDOFF_SPEF= HANDOFF_MACRO_LIBS= \
	  HANDOFF_VIEW_SDC=$(TILE_SDC) HANDOFF_LIB=$@ $(call layout,flow/handoff/liberty.tcl))

$(HANDOFF_TOP)/wga_top.%.lib: $(HANDOFF_TOP_DIR)/6_final.odb $(HANDOFF_TOP)/wga_top.%.spef \
  $(HANDOFF_TILE)/wga_tile.%.lib constraints/wga_top.views.sdc flow/handoff/liberty.tcl
	@$(call handoff_step,handoff-lib-wga_top-$*,$(HANDOFF_LOGS)/wga_top_$*_lib.log,\
	  HANDOFF_LEVEL=wga_top HANDOFF_CORNER=$* HANDOFF_ODB=$< HANDOFF_SPEF=$(HANDOFF_TOP)/wga_top.$*.spef \
	  HANDOFF_MACRO_LIBS=$(HANDOFF_TILE)/wga_tile.$*.lib HANDOFF_VIEW_SDC=constraints/wga_top.views.sdc \
	  HANDOFF_LIB=$@ $(call layout,flow/handoff/liberty.tcl))

# Resolve each mode's constraints on the routed design at every corner
$(HANDOFF_TILE)/wga_tile.%.sdc: $(HANDOFF_TILE_DIR)/6_final.def $(HANDOFF_TILE)/wga_tile.ss.spef \
  $(HANDOFF_TILE)/wga_tile.tt.spef $(HANDOFF_TILE)/wga_tile.ff.spef constraints/wga_tile.%.sdc $(TILE_SDC_FILES) \
  flow/handoff/sdc.tcl
	@$(call handoff_step,handoff-sdc-wga_tile-$*,$(HANDOFF_LOGS)/wga_tile_$*_sdc.log,\
	  $(HANDOFF_CELL_LEFS) HANDOFF_LEVEL=wga_tile HANDOFF_MODE=$* HANDOFF_DEF=$< HANDOFF_MACRO_LEFS= \
	  HANDOFF_CORNERS="ss tt ff" HANDOFF_MACRO_LIBS_SS= HANDOFF_MACRO_LIBS_TT= HANDOFF_MACRO_LIBS_FF= \
	  HANDOFF_SPEF_SS=$(HANDOFF_TILE)/wga_tile.ss.spef HANDOFF_SPEF_TT=$(HANDOFF_TILE)/wga_tile.tt.spef \
	  HANDOFF_SPEF_FF=$(HANDOFF_TILE)/wga_tile.ff.spef \
	  HANDOFF_MODE_SDC=constraints/wga_tile.$*.sdc HANDOFF_SDC=$@ HANDOFF_BUDGETS=$(HANDOFF_LOGS)/wga_tile_$*.budgets \
	  $(HANDOFF_OPENROAD) flow/handoff/sdc.tcl)

$(HANDOFF_TOP)/wga_top.%.sdc: $(HANDOFF_TOP_DIR)/6_final.def $(HANDOFF_TOP)/wga_top.ss.spef \
  $(HANDOFF_TOP)/wga_top.tt.spef $(HANDOFF_TOP)/wga_top.ff.spef $(HANDOFF_TILE)/wga_tile.lef \
  $(HANDOFF_TILE)/wga_tile.ss.lib $(HANDOFF_TILE)/wga_tile.tt.lib $(HANDOFF_TILE)/wga_tile.ff.lib \
  constraints/wga_top.%.sdc $(TOP_SDC_FILES) flow/handoff/sdc.tcl
	@$(call handoff_step,handoff-sdc-wga_top-$*,$(HANDOFF_LOGS)/wga_top_$*_sdc.log,\
	  $(HANDOFF_CELL_LEFS) HANDOFF_LEVEL=wga_top HANDOFF_MODE=$* HANDOFF_DEF=$< \
	  HANDOFF_MACRO_LEFS=$(HANDOFF_TILE)/wga_tile.lef \
	  HANDOFF_CORNERS="ss tt ff" HANDOFF_MACRO_LIBS_SS=$(HANDOFF_TILE)/wga_tile.ss.lib \
	  HANDOFF_MACRO_LIBS_TT=$(HANDOFF_TILE)/wga_tile.tt.lib HANDOFF_MACRO_LIBS_FF=$(HANDOFF_TILE)/wga_tile.ff.lib \
	  HANDOFF_SPEF_SS=$(HANDOFF_TOP)/wga_top.ss.spef HANDOFF_SPEF_TT=$(HANDOFF_TOP)/wga_top.tt.spef \
	  HANDOFF_SPEF_FF=$(HANDOFF_TOP)/wga_top.ff.spef \
	  HANDOFF_MODE_SDC=constraints/wga_top.$*.sdc HANDOFF_SDC=$@ HANDOFF_BUDGETS=$(HANDOFF_LOGS)/wga_top_$*.budgets \
	  $(HANDOFF_OPENROAD) flow/handoff/sdc.tcl)

# notes for the chip team, with the port budgets' reference
handoff_readme = $(PYTHON_EXE) flow/handoff/readme.py --level $(1) --source $(2) --lef $(dir $(3))$(1).lef \
  --budgets $(HANDOFF_LOGS)/$(1)_func.budgets $(HANDOFF_LOGS)/$(1)_shift.budgets --out $(3) && \
  echo "handoff-readme-$(1): wrote $(3)"

$(HANDOFF_TILE)/README.txt: $(HANDOFF_TILE)/wga_tile.func.sdc $(HANDOFF_TILE)/wga_tile.shift.sdc \
  $(HANDOFF_TILE)/wga_tile.lef flow/handoff/readme.py
	@$(call handoff_readme,wga_tile,$(HANDOFF_TILE_DIR),$@)

$(HANDOFF_TOP)/README.txt: $(HANDOFF_TOP)/wga_top.func.sdc $(HANDOFF_TOP)/wga_top.shift.sdc \
  $(HANDOFF_TOP)/wga_top.lef flow/handoff/readme.py
	@$(call handoff_readme,wga_top,$(HANDOFF_TOP_DIR),$@)

# Read the views back as the chip team will, and compare the slack with
# sign-off's. The timing sessions share the threads.
handoff-readback: $(HANDOFF_VIEWS)
	@mkdir -p $(HANDOFF_LOGS)
	@status=0; /usr/bin/time -o $(HANDOFF_LOGS)/readback.log.time -f '%e %M' \
	  $(PYTHON_EXE) flow/handoff/readback.py --folder $(HANDOFF) --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --sta "$(HANDOFF_READBACK_STA)" --jobs $(THREADS) --logs $(HANDOFF_LOGS) \
	  --report wga_tile $(HANDOFF_TILE_REPORT) --report wga_top $(HANDOFF_TOP_REPORT) \
	  --tolerance-ps $(HANDOFF_TOLERANCE_PS) 2>&1 | tee $(HANDOFF_LOGS)/readback.log || status=$$?; \
	read seconds kilobytes < <(tail -n 1 $(HANDOFF_LOGS)/readback.log.time); \
	echo "handoff-readback: done in $$seconds s, peak $$(( kilobytes / 1024 )) MB, log $(HANDOFF_LOGS)/readback.log"; \
	tail -n 1 $(HANDOFF_LOGS)/readback.log | grep -q '^CHECK handoff_readback PASS$$' && exit $$status
