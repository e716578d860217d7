# Top layout and tile abstract

OPENROAD ?= openroad

# tile abstract, from the stage that ABSTRACT_STAGE names
ABSTRACT := $(TILE)/abstract
TILE_VIEWS := $(ABSTRACT)/wga_tile.lef $(ABSTRACT)/wga_tile.ss.lib $(ABSTRACT)/wga_tile.ff.lib \
  $(ABSTRACT)/wga_tile.tt.lib
ABSTRACT_ENV = $(TILE_ENV) ABSTRACT_STAGE=$(ABSTRACT_STAGE) ABSTRACT_DIR=$(ABSTRACT)

.PHONY: abstract-tile place-top route-top signoff-top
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

# The typical view serves sign-off's power and clock slew at that corner.
$(ABSTRACT)/wga_tile.tt.lib: $(ABSTRACT)/abstract.stamp
	@$(call run,abstract-tile-tt,$(TILE)/logs/abstract_tt.log,\
	  $(ABSTRACT_ENV) ABSTRACT_CORNER=tt TT_LIB_FILES="$(foreach vt,LVT SLVT RVT,$(call asap7_libs,$(vt),TT))" \
	  $(call layout,flow/wga_tile/abstract.tcl))

# top stages, routed on M2 to M7
TOP_MAX_ROUTING_LAYER := M7
TOP_ENV := DESIGN_NAME=wga_top RESULTS_DIR=$(TOP) REPORTS_DIR=$(TOP)/reports SDC_FILE=$(TOP_SDC) \
  MAX_ROUTING_LAYER=$(TOP_MAX_ROUTING_LAYER) TILE_LEF=$(ABSTRACT)/wga_tile.lef \
  TILE_SS_LIB=$(ABSTRACT)/wga_tile.ss.lib TILE_FF_LIB=$(ABSTRACT)/wga_tile.ff.lib
TOP_FLOORPLAN_TCL := $(addprefix flow/wga_top/,floorplan.tcl pins.tcl pdn.tcl) \
  $(addprefix flow/common/,libraries.tcl scan.tcl)
TOP_PLACE_TCL := $(addprefix flow/wga_top/,place.tcl scan.tcl fences.tcl stages.tcl) $(LAYOUT_TCL)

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

# clock tree, routing and final views
TOP_CLOCK_TCL := $(addprefix flow/wga_top/,clocks.tcl fences.tcl stages.tcl) $(LAYOUT_TCL)
TOP_FINAL := $(addprefix $(TOP)/6_final.,odb def v gds spef sdc)

$(TOP)/4_cts.stamp: $(TOP)/3_place.odb FORCE
	@flow/stamp.sh $@ "$(STAMP_SETTINGS) $(TOP_MAX_ROUTING_LAYER)" $< $(TILE_VIEWS) flow/wga_top/cts.tcl \
	  $(TOP_CLOCK_TCL) $(TOP_SDC_FILES)

$(TOP)/4_cts.odb $(TOP)/4_cts.def &: $(TOP)/4_cts.stamp
	@$(call run,cts-top,$(TOP)/logs/4_cts.log,\
	  $(TOP_ENV) $(call layout,flow/wga_top/cts.tcl))

$(TOP)/5_route.stamp: $(TOP)/4_cts.odb FORCE
	@flow/stamp.sh $@ "$(STAMP_SETTINGS) $(TOP_MAX_ROUTING_LAYER)" $< $(TILE_VIEWS) flow/wga_top/route.tcl \
	  $(TOP_CLOCK_TCL) $(TOP_SDC_FILES)

$(TOP)/5_route.odb $(TOP)/5_route.def &: $(TOP)/5_route.stamp
	@$(call run,route-top,$(TOP)/logs/5_route.log,\
	  $(TOP_ENV) $(call layout,flow/wga_top/route.tcl))

$(TOP)/6_final.stamp: $(TOP)/5_route.odb $(TILE)/6_final.gds FORCE
	@flow/stamp.sh $@ "$(STAMP_SETTINGS) $(TOP_MAX_ROUTING_LAYER) $(PYTHON_EXE)" $< $(TILE)/6_final.gds \
	  $(TILE_VIEWS) flow/wga_top/finish.tcl flow/common/merge_gds.py $(TOP_CLOCK_TCL) $(TOP_SDC_FILES)

$(TOP_FINAL) &: $(TOP)/6_final.stamp
	@$(call run,finish-top,$(TOP)/logs/6_final.log,\
	  $(TOP_ENV) TILE_GDS=$(TILE)/6_final.gds PYTHON_EXE=$(PYTHON_EXE) $(call layout,flow/wga_top/finish.tcl))

route-top: $(TOP_FINAL) $(TOP)/final.png

# Sign off the routed top. Only one whole sign-off fits the machine at a
# time, so wait for any other to end first.
signoff-top: $(TOP)/1_synth.v $(TOP_FINAL) $(TILE)/6_final.gds $(TILE_VIEWS)
	@while pgrep -f '/opt/[s]ignoff run' > /dev/null; do \
	  echo "signoff-top: waiting for another sign-off to end"; sleep 60; done
	@$(call run,signoff-top,$(BUILD)/signoff/wga_top.log,signoff run -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) signoff/wga_top.toml)

# layout pictures, each kept under 300 KB
image = $(call run,$(1),$(2),QT_QPA_PLATFORM=offscreen IMAGE_LEFS="$(4)" \
  IMAGE_DEF=$(abspath $(3)) IMAGE_PNG=$(abspath $@) IMAGE_RESOLUTION=$(5) \
  $(OPENROAD) -no_init -exit flow/image.tcl)

$(TOP)/place.png: $(TOP)/3_place.def flow/image.tcl $(TILE_VIEWS)
	@$(call image,image-top,$(TOP)/logs/place_image.log,$<,$(ABSTRACT)/wga_tile.lef,0.4)

$(TOP)/final.png: $(TOP)/6_final.def flow/image.tcl $(TILE_VIEWS)
	@$(call image,image-final-top,$(TOP)/logs/final_image.log,$<,$(ABSTRACT)/wga_tile.lef,0.4)

$(TILE)/final.png: $(TILE)/6_final.def flow/image.tcl
	@$(call image,image-final-tile,$(TILE)/logs/final_image.log,$<,,0.16)

# Copy both routed pictures into the run records
.PHONY: images
images: $(TILE)/final.png $(TOP)/final.png
	cp $(TILE)/final.png runs/images/wga_tile_routed.png
	cp $(TOP)/final.png runs/images/wga_top_routed.png
