# Top layout and tile abstract

OPENROAD ?= openroad

# tile abstract, from the placed tile until a routed one exists
ABSTRACT_STAGE ?= 3_place
ABSTRACT := $(TILE)/abstract
TILE_VIEWS := $(ABSTRACT)/wga_tile.lef $(ABSTRACT)/wga_tile.ss.lib $(ABSTRACT)/wga_tile.ff.lib
ABSTRACT_ENV = $(TILE_ENV) ABSTRACT_STAGE=$(ABSTRACT_STAGE) ABSTRACT_DIR=$(ABSTRACT)

.PHONY: abstract-tile place-top
abstract-tile: $(TILE_VIEWS)

$(ABSTRACT)/abstract.stamp: $(TILE)/$(ABSTRACT_STAGE).odb FORCE
	@flow/stamp.sh $@ "$(STAMP_SETTINGS) $(ABSTRACT_STAGE)" $< flow/wga_tile/abstract.tcl \
	  flow/common/settings.tcl $(TILE_SDC_FILES)

$(ABSTRACT)/wga_tile.lef $(ABSTRACT)/wga_tile.ss.lib &: $(ABSTRACT)/abstract.stamp
	@$(call run,abstract-tile-ss,$(TILE)/logs/abstract_ss.log,\
	  $(ABSTRACT_ENV) ABSTRACT_CORNER=ss $(call layout,flow/wga_tile/abstract.tcl))

$(ABSTRACT)/wga_tile.ff.lib: $(ABSTRACT)/abstract.stamp
	@$(call run,abstract-tile-ff,$(TILE)/logs/abstract_ff.log,\
	  $(ABSTRACT_ENV) ABSTRACT_CORNER=ff $(call layout,flow/wga_tile/abstract.tcl))

# top stages, routed on M2 to M7
TOP_MAX_ROUTING_LAYER := M7
TOP_ENV := DESIGN_NAME=wga_top RESULTS_DIR=$(TOP) REPORTS_DIR=$(TOP)/reports SDC_FILE=$(TOP_SDC) \
  MAX_ROUTING_LAYER=$(TOP_MAX_ROUTING_LAYER) TILE_LEF=$(ABSTRACT)/wga_tile.lef \
  TILE_SS_LIB=$(ABSTRACT)/wga_tile.ss.lib TILE_FF_LIB=$(ABSTRACT)/wga_tile.ff.lib
TOP_FLOORPLAN_TCL := $(addprefix flow/wga_top/,floorplan.tcl pins.tcl pdn.tcl) \
  $(addprefix flow/common/,libraries.tcl scan.tcl)
TOP_PLACE_TCL := $(addprefix flow/wga_top/,place.tcl stages.tcl) $(LAYOUT_TCL)

place-top: $(TOP)/3_place.def $(TOP)/place.png

$(TOP)/2_floorplan.stamp: $(TOP)/1_synth.v $(TILE_VIEWS) FORCE
	@flow/stamp.sh $@ "$(STAMP_SETTINGS) $(TOP_MAX_ROUTING_LAYER)" $< $(TILE_VIEWS) $(TOP_FLOORPLAN_TCL)

$(TOP)/2_floorplan.odb $(TOP)/2_floorplan.def &: $(TOP)/2_floorplan.stamp
	@$(call run,floorplan-top,$(TOP)/logs/2_floorplan.log,\
	  $(TOP_ENV) $(call layout,flow/wga_top/floorplan.tcl))

$(TOP)/3_place.stamp: $(TOP)/2_floorplan.odb FORCE
	@flow/stamp.sh $@ "$(STAMP_SETTINGS) $(TOP_MAX_ROUTING_LAYER)" $< $(TILE_VIEWS) $(TOP_PLACE_TCL) \
	  $(TOP_SDC_FILES)

$(TOP)/3_place.odb $(TOP)/3_place.def &: $(TOP)/3_place.stamp
	@$(call run,place-top,$(TOP)/logs/3_place.log,\
	  $(TOP_ENV) $(call layout,flow/wga_top/place.tcl))

# layout picture
$(TOP)/place.png: $(TOP)/3_place.def flow/wga_top/image.tcl $(TILE_VIEWS)
	@$(call run,image-top,$(TOP)/logs/place_image.log,\
	  QT_QPA_PLATFORM=offscreen TILE_LEF=$(ABSTRACT)/wga_tile.lef \
	  IMAGE_DEF=$(abspath $<) IMAGE_PNG=$(abspath $@) \
	  $(OPENROAD) -no_init -exit flow/wga_top/image.tcl)
