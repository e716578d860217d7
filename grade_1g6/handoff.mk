# Hand-off views of the 1.6 GHz grade

# The views name the grade's macros wga_tile_1g6 and wga_top_1g6, so that a
# die cannot link one grade's views in place of the other's. The RTL, the
# databases and sign-off keep wga_tile and wga_top.
GRADE_HANDOFF := $(GRADE)/handoff
GRADE_HANDOFF_VARS := HANDOFF_TILE_NAME=wga_tile_1g6 HANDOFF_TOP_NAME=wga_top_1g6 \
  HANDOFF_TILE_REPORT=$(abspath $(BUILD)/signoff/wga_tile_1g6/report.json) \
  HANDOFF_TOP_REPORT=$(abspath $(BUILD)/signoff/wga_top_1g6/report.json)

.PHONY: handoff-1g6 handoff-views-1g6 handoff-readback-1g6
handoff-1g6: $(GRADE_SRC)/Makefile
	@$(call grade_make,handoff,$(GRADE_HANDOFF_VARS))

handoff-views-1g6: $(GRADE_SRC)/Makefile
	@$(call grade_make,handoff-views,$(GRADE_HANDOFF_VARS))

handoff-readback-1g6: $(GRADE_SRC)/Makefile
	@$(call grade_make,handoff-readback,$(GRADE_HANDOFF_VARS))

# The grade's LEF abstracts against the 1.4 GHz grade's: the tile's against
# release 1.0's, which release 1.1 keeps, and the top's against release
# 1.1's, as make handoff-eco writes them. make lef-views-1g6 builds the four
# abstracts alone, as CI does, from the routed databases.
LEF_MATCH_TILE_REFERENCE ?= $(BUILD)/handoff_eco/wga_tile/wga_tile.lef
LEF_MATCH_TOP_REFERENCE ?= $(BUILD)/handoff_eco/wga_top/wga_top.lef
LEF_MATCH_TILE ?= $(GRADE_HANDOFF)/wga_tile_1g6/wga_tile_1g6.lef
LEF_MATCH_TOP ?= $(GRADE_HANDOFF)/wga_top_1g6/wga_top_1g6.lef

.PHONY: check-lef-1g6 check-lef-tile-1g6 check-lef-top-1g6 check-lef-faults-1g6
check-lef-1g6 check-lef-tile-1g6 check-lef-top-1g6 check-lef-faults-1g6: CHECKS := $(GRADE)/checks
check-lef-1g6: check-lef-tile-1g6 check-lef-top-1g6

# Build the four abstracts. The release's LEF rules expect their folders.
.PHONY: lef-views-1g6
lef-views-1g6: $(GRADE_SRC)/Makefile
	@mkdir -p $(dir $(LEF_MATCH_TILE_REFERENCE)) $(dir $(LEF_MATCH_TOP_REFERENCE)) \
	  $(GRADE_HANDOFF)/work/wga_tile $(GRADE_HANDOFF)/work/wga_top $(dir $(LEF_MATCH_TILE)) $(dir $(LEF_MATCH_TOP))
	@$(MAKE) --no-print-directory HANDOFF=$(BUILD)/handoff_eco HANDOFF_TOP_DIR=$(ECO) \
	  $(LEF_MATCH_TILE_REFERENCE) $(LEF_MATCH_TOP_REFERENCE)
	@$(call grade_make,$(abspath $(LEF_MATCH_TILE)) $(abspath $(LEF_MATCH_TOP)),$(GRADE_HANDOFF_VARS))

check-lef-tile-1g6 check-lef-top-1g6: lef-views-1g6

check-lef-tile-1g6:
	@$(call run_check,lef_match_wga_tile,\
	  python3 checks/lef_match.py compare --check lef_match_wga_tile \
	    --reference $(LEF_MATCH_TILE_REFERENCE) --candidate $(LEF_MATCH_TILE))

check-lef-top-1g6:
	@$(call run_check,lef_match_wga_top,\
	  python3 checks/lef_match.py compare --check lef_match_wga_top \
	    --reference $(LEF_MATCH_TOP_REFERENCE) --candidate $(LEF_MATCH_TOP))

# The check on copies of the 1.4 GHz grade's tile abstract with one fault
# each, which must all fail, and on a copy with only the macro renamed,
# which must pass.
check-lef-faults-1g6:
	@$(call run_check,lef_match_faults,\
	  python3 checks/lef_match.py faults --check lef_match_faults --lef $(LEF_MATCH_TILE_REFERENCE) \
	    --out $(CHECKS)/lef_match_faults)
