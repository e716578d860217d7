# Release 1.3: the supply grids designed again for electromigration
#
# Both grades are laid out again from release 1.1's RTL with release 1.3's
# grids in the tile and the top. Each grade's sources are a patched copy of
# the release sources: release 1.1's patches, then for the 1.6 GHz grade the
# grade's own, then release 1.3's. The 1.4 GHz copy also holds release 1.1's
# outline. Each copy's own Makefile builds both levels into its folder,
# build/r13 or build/1g6_r13, and sign-off runs from here on
# signoff/wga_tile_r13.toml, wga_top_r13.toml, wga_tile_1g6_r13.toml and
# wga_top_1g6_r13.toml.

R13_PATCHES := $(filter-out r13/outline.patch,$(sort $(wildcard r13/*.patch)))
R13_BASE := $(GRADE_BASE)

# The grades: r13 at 714 ps and 1g6-r13 at 625 ps, the latter with a patch
# of its own for the tile's clock leaves. Each has its folder, its level
# suffix, its groups of patches, the variables that its copy's make
# takes, its power ceilings in mW and its clock period in ns.
R13_GRADES := r13 1g6-r13
R13_DIR_r13 := $(BUILD)/r13
R13_DIR_1g6-r13 := $(BUILD)/1g6_r13
R13_SUFFIX_r13 := _r13
R13_SUFFIX_1g6-r13 := _1g6_r13
R13_GROUPS_r13 := $(GRADE_ECO_PATCHES) -- r13/outline.patch -- $(R13_PATCHES)
R13_GROUPS_1g6-r13 := $(GRADE_ECO_PATCHES) -- $(GRADE_PATCHES) -- $(R13_PATCHES) -- \
  $(sort $(wildcard r13/grade_1g6/*.patch))
R13_VARS_r13 :=
R13_VARS_1g6-r13 := SYNTH_AIM_wga_tile=$(GRADE_SYNTH_AIM_wga_tile) SYNTH_AIM_wga_top=$(GRADE_SYNTH_AIM_wga_top)
R13_CHECK_VARS_r13 :=
R13_CHECK_VARS_1g6-r13 := $(GRADE_CHECK_VARS)
R13_TILE_CEILING_r13 := 8.3
R13_TOP_CEILING_r13 := 123
R13_TILE_CEILING_1g6-r13 := 9.5
R13_TOP_CEILING_1g6-r13 := 140
R13_PERIOD_r13 := 0.714
R13_PERIOD_1g6-r13 := 0.625
R13_TILE_NAME_r13 := wga_tile
R13_TOP_NAME_r13 := wga_top
R13_TILE_NAME_1g6-r13 := wga_tile_1g6
R13_TOP_NAME_1g6-r13 := wga_top_1g6
R13_HANDOFF_NAMES_r13 := HANDOFF_TILE_NAME=wga_tile HANDOFF_TOP_NAME=wga_top
R13_HANDOFF_NAMES_1g6-r13 := HANDOFF_TILE_NAME=wga_tile_1g6 HANDOFF_TOP_NAME=wga_top_1g6

# The tile's drop and currents are taken fed where the top's M7 straps land
# on its M6 pins, and the top's fed at 50 um bumps and over its M9 pins.
R13_TILE_IR_LIMIT := 1.0
R13_EM := python3 checks/em.py --tech-lef $(TECH_LEF) --rules $(PLATFORM_DIR)/rcx_patterns.rules
R13_IR_CHECKS := grid,power,ir
R13_TT_LIBS := $(foreach vt,LVT SLVT RVT,$(call asap7_libs,$(vt),TT))

# Run a target of a grade's own Makefile on its build folder.
# $(call r13_make,GRADE,TARGETS,VARIABLES)
r13_make = $(MAKE) --no-print-directory -C $(R13_DIR_$(1))/src BUILD=$(abspath $(R13_DIR_$(1))) THREADS=$(THREADS) \
  $(R13_VARS_$(1)) $(3) $(2)

# $(call r13_rules,GRADE) gives every rule of one grade.
define r13_rules
.PHONY: sources-$(1) place-tile-$(1) route-tile-$(1) place-top-$(1) route-top-$(1) equiv-tile-$(1) \
  equiv-top-$(1) early-tile-$(1) early-top-$(1) bench-$(1) signoff-tile-$(1) signoff-top-$(1) checks-$(1) \
  ir-landings-$(1) ir-bumps-$(1) em-tile-$(1) em-top-$(1) em-$(1) handoff-$(1) images-$(1) reports-$(1) \
  reports-commit-$(1) release-$(1) lef-views-$(1) check-lef-$(1)
sources-$(1): $(R13_DIR_$(1))/src/Makefile

$(R13_DIR_$(1))/apply.stamp: FORCE
	@flow/stamp.sh $$@ "$(R13_SUFFIX_$(1))" flow/apply_patches.sh $(filter-out --,$(R13_GROUPS_$(1))) $(R13_BASE)

$(R13_DIR_$(1))/src/Makefile: $(R13_DIR_$(1))/apply.stamp
	@$$(call run,sources-$(1),$(R13_DIR_$(1))/apply.log,\
	  flow/apply_patches.sh $(R13_DIR_$(1))/src $(R13_SUFFIX_$(1)) $(R13_GROUPS_$(1)))

# layout of both levels
place-tile-$(1) route-tile-$(1) place-top-$(1) route-top-$(1) equiv-tile-$(1) equiv-top-$(1): \
  $(R13_DIR_$(1))/src/Makefile
	@$$(call r13_make,$(1),$$(patsubst %-$(1),%,$$@))

# constraints and taps of each placed level
early-tile-$(1): place-tile-$(1)
	@$$(call run,early-tile-$(1),$(R13_DIR_$(1))/wga_tile/logs/early.log,\
	  signoff run signoff/wga_tile$(R13_SUFFIX_$(1)).toml --early $(R13_DIR_$(1))/wga_tile/3_place.def)

early-top-$(1): place-top-$(1)
	@$$(call run,early-top-$(1),$(R13_DIR_$(1))/wga_top/logs/early.log,\
	  signoff run signoff/wga_top$(R13_SUFFIX_$(1)).toml --early $(R13_DIR_$(1))/wga_top/3_place.def)

# The released testbench on the grade's RTL, which is release 1.1's
bench-$(1): $(R13_DIR_$(1))/src/Makefile
	@$$(call run,bench-tile-$(1),$(BUILD)/signoff/wga_tile$(R13_SUFFIX_$(1)).bench.log,\
	  signoff run signoff/wga_tile$(R13_SUFFIX_$(1)).toml --only $$(GRADE_BENCH_CHECKS) \
	    --out $(BUILD)/signoff/wga_tile$(R13_SUFFIX_$(1)).bench)
	@$$(call run,bench-top-$(1),$(BUILD)/signoff/wga_top$(R13_SUFFIX_$(1)).bench.log,\
	  signoff run signoff/wga_top$(R13_SUFFIX_$(1)).toml --only $$(GRADE_BENCH_CHECKS) \
	    --out $(BUILD)/signoff/wga_top$(R13_SUFFIX_$(1)).bench)

# Sign off each level, one whole run at a time.
signoff-tile-$(1): route-tile-$(1)
	@while pgrep -f '/opt/[s]ignoff run' > /dev/null; do \
	  echo "signoff-tile-$(1): waiting for another sign-off to end"; sleep 60; done
	@$$(call run,signoff-tile-$(1),$(BUILD)/signoff/wga_tile$(R13_SUFFIX_$(1)).log,\
	  signoff run -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) signoff/wga_tile$(R13_SUFFIX_$(1)).toml)

signoff-top-$(1): route-top-$(1)
	@while pgrep -f '/opt/[s]ignoff run' > /dev/null; do \
	  echo "signoff-top-$(1): waiting for another sign-off to end"; sleep 60; done
	@$$(call run,signoff-top-$(1),$(BUILD)/signoff/wga_top$(R13_SUFFIX_$(1)).log,\
	  signoff run -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) signoff/wga_top$(R13_SUFFIX_$(1)).toml)

# The project's own checks on the routed databases, through the copy's
# Makefile
checks-$(1): $(R13_DIR_$(1))/src/Makefile
	@$$(call r13_make,$(1),checks,$(R13_CHECK_VARS_$(1)))

# The tile's static drop fed at the top's M7 landings, at its ceiling. It
# needs the routed top, whose straps give the landings, and the tile's
# sign-off run.
ir-landings-$(1): route-top-$(1)
	@$$(call run_check,ir_landings,\
	  python3 checks/ir_landings.py config --def $(R13_DIR_$(1))/wga_top/6_final.def \
	    --lef $(R13_DIR_$(1))/wga_tile/abstract/wga_tile.lef --base signoff/wga_tile$(R13_SUFFIX_$(1)).toml \
	    --out $(R13_DIR_$(1))/ir_landings/wga_tile.landings.toml && \
	  rm -f $(BUILD)/so_landings/wga_tile$(R13_SUFFIX_$(1))/report.json && \
	  { signoff run $(R13_DIR_$(1))/ir_landings/wga_tile.landings.toml --only $$(R13_IR_CHECKS) \
	      --out $(BUILD)/so_landings/wga_tile$(R13_SUFFIX_$(1)) -j $(THREADS) || true; } && \
	  python3 checks/ir_landings.py verdict --report $(BUILD)/so_landings/wga_tile$(R13_SUFFIX_$(1))/report.json \
	    --layout $(R13_DIR_$(1))/ir_landings/wga_tile.landings.json \
	    --ceiling-mw $(R13_TILE_CEILING_$(1)) --limit-pct $(R13_TILE_IR_LIMIT))
ir-landings-$(1): CHECKS := $(R13_DIR_$(1))/checks

# The tile's analysis abstract, whose supply pins hold only the landings of
# the top's straps, for the top's runs of a grade that draws each tile's
# current where it enters (R13_ANALYSIS_GRADE set)
R13_TILE_LEF_$(1) := $(R13_DIR_$(1))/wga_tile/abstract/wga_tile.lef
R13_ANALYSIS_LEF_$(1) := $(R13_DIR_$(1))/ir_bumps/wga_tile.analysis.lef
R13_TOP_LEF_$(1) := $(if $(R13_ANALYSIS_$(1)),$$(R13_ANALYSIS_LEF_$(1)),$$(R13_TILE_LEF_$(1)))
R13_ANALYSIS_DEF_$(1) := $(R13_DIR_$(1))/ir_bumps/wga_top.analysis.def
R13_TOP_DEF_$(1) := $(if $(R13_ANALYSIS_$(1)),$$(R13_ANALYSIS_DEF_$(1)),$(R13_DIR_$(1))/wga_top/6_final.def)
R13_LANDING_CURRENTS_$(1) := $(R13_DIR_$(1))/checks/wga_tile.landing_currents.tsv
.PHONY: analysis-$(1) landing-currents-$(1)

# Each landing's current in the tile's own run fed at the landings, which
# the EM check of the tile writes whatever its verdict; the table must be
# there.
landing-currents-$(1): ir-landings-$(1)
	@rm -f $$(R13_LANDING_CURRENTS_$(1))
	@$$(call run_check,landing_currents,\
	  { $(R13_EM) --name wga_tile --run $(BUILD)/so_landings/wga_tile$(R13_SUFFIX_$(1)) \
	      --def $(R13_DIR_$(1))/wga_tile/6_final.def --ceiling-mw $(R13_TILE_CEILING_$(1)) \
	      --landings $(R13_DIR_$(1))/wga_top/6_final.def --landing-currents $$(R13_LANDING_CURRENTS_$(1)) || true; } && \
	  test -s $$(R13_LANDING_CURRENTS_$(1)) && echo "CHECK landing_currents PASS")
landing-currents-$(1): CHECKS := $(R13_DIR_$(1))/checks

# The analysis abstract of the tile, one pin for each share of a landing's
# current, and the top's layout joining those pins
analysis-$(1): route-top-$(1) landing-currents-$(1)
	@$$(call run_check,analysis_abstract,\
	  python3 checks/ir_landings.py abstract --def $(R13_DIR_$(1))/wga_top/6_final.def \
	    --lef $$(R13_TILE_LEF_$(1)) --weights $$(R13_LANDING_CURRENTS_$(1)) --out $$(R13_ANALYSIS_LEF_$(1)) \
	    --out-def $$(R13_ANALYSIS_DEF_$(1)) && echo "CHECK analysis_abstract PASS")
analysis-$(1): CHECKS := $(R13_DIR_$(1))/checks

# The top's static drop fed at 50 um bumps, at its ceiling, with each tile
# at its own sign-off run's power
ir-bumps-$(1): route-top-$(1) $(if $(R13_ANALYSIS_$(1)),analysis-$(1))
	@$$(MAKE) --no-print-directory ir-bumps TILE=$(R13_DIR_$(1))/wga_tile \
	  $(if $(R13_ANALYSIS_$(1)),IR_BUMP_REPLACE="$$(R13_TILE_LEF_$(1))=$$(R13_ANALYSIS_LEF_$(1)) \
	    $(R13_DIR_$(1))/wga_top/6_final.def=$$(R13_ANALYSIS_DEF_$(1))") \
	  IR_BUMP_DEF=$$(R13_TOP_DEF_$(1)) IR_BUMP_BASE=signoff/wga_top$(R13_SUFFIX_$(1)).toml \
	  IR_BUMP_TILE_REPORT=$(BUILD)/signoff/wga_tile$(R13_SUFFIX_$(1))/report.json \
	  IR_BUMP_CONFIG=$(R13_DIR_$(1))/ir_bumps/wga_top.bumps.toml IR_BUMP_OUT=$(BUILD)/so_bumps/wga_top$(R13_SUFFIX_$(1)) \
	  IR_BUMP_CEILING_MW=$(R13_TOP_CEILING_$(1)) CHECKS=$(R13_DIR_$(1))/checks

# Electromigration of the supply grids at the ceilings: the tile fed at
# the landings, and the top fed at bumps and over its M9 pins
em-$(1): em-tile-$(1) em-top-$(1)

em-tile-$(1):
	@$$(call run_check,em_wga_tile,\
	  $(R13_EM) --name wga_tile --run $(BUILD)/so_landings/wga_tile$(R13_SUFFIX_$(1)) \
	    --def $(R13_DIR_$(1))/wga_tile/6_final.def --ceiling-mw $(R13_TILE_CEILING_$(1)) \
	    --landings $(R13_DIR_$(1))/wga_top/6_final.def --clock --spef $(R13_DIR_$(1))/wga_tile/6_final.spef \
	    $(addprefix --liberty ,$(R13_TT_LIBS)) --clock-period-ns $(R13_PERIOD_$(1)) \
	    --json $(R13_DIR_$(1))/checks/em_wga_tile.json)
em-tile-$(1): CHECKS := $(R13_DIR_$(1))/checks

em-top-$(1):
	@$$(call run_check,em_wga_top_bumps,\
	  $(R13_EM) --name wga_top_bumps --run $(BUILD)/so_bumps/wga_top$(R13_SUFFIX_$(1)) \
	    --def $$(R13_TOP_DEF_$(1)) --macro-lef $$(R13_TOP_LEF_$(1)) \
	    --ceiling-mw $(R13_TOP_CEILING_$(1)) --clock --spef $(R13_DIR_$(1))/wga_top/6_final.spef \
	    $(addprefix --liberty ,$(R13_TT_LIBS) $(R13_DIR_$(1))/wga_tile/abstract/wga_tile.tt.lib) \
	    --clock-period-ns $(R13_PERIOD_$(1)) --json $(R13_DIR_$(1))/checks/em_wga_top_bumps.json)
	@$$(call run_check,em_wga_top_ideal,\
	  $(R13_EM) --name wga_top_ideal --run $(BUILD)/signoff/wga_top$(R13_SUFFIX_$(1)) \
	    --def $(R13_DIR_$(1))/wga_top/6_final.def --macro-lef $(R13_DIR_$(1))/wga_tile/abstract/wga_tile.lef \
	    --ceiling-mw $(R13_TOP_CEILING_$(1)) --json $(R13_DIR_$(1))/checks/em_wga_top_ideal.json)
em-top-$(1): CHECKS := $(R13_DIR_$(1))/checks

# hand-off views of both levels and their read-back
handoff-$(1): $(R13_DIR_$(1))/src/Makefile
	@$$(call r13_make,$(1),handoff,$(R13_HANDOFF_NAMES_$(1)) \
	  HANDOFF_TILE_REPORT=$(abspath $(BUILD)/signoff/wga_tile$(R13_SUFFIX_$(1))/report.json) \
	  HANDOFF_TOP_REPORT=$(abspath $(BUILD)/signoff/wga_top$(R13_SUFFIX_$(1))/report.json))

# LEF abstracts of both levels, alone, as the hand-off writes them. The
# release's LEF rules expect their folders.
R13_LEF_TILE_$(1) := $(R13_DIR_$(1))/handoff/$(R13_TILE_NAME_$(1))/$(R13_TILE_NAME_$(1)).lef
R13_LEF_TOP_$(1) := $(R13_DIR_$(1))/handoff/$(R13_TOP_NAME_$(1))/$(R13_TOP_NAME_$(1)).lef
lef-views-$(1): $(R13_DIR_$(1))/src/Makefile
	@mkdir -p $(R13_DIR_$(1))/handoff/work/wga_tile $(R13_DIR_$(1))/handoff/work/wga_top \
	  $$(dir $$(R13_LEF_TILE_$(1))) $$(dir $$(R13_LEF_TOP_$(1)))
	@$$(call r13_make,$(1),$$(abspath $$(R13_LEF_TILE_$(1))) $$(abspath $$(R13_LEF_TOP_$(1))),$(R13_HANDOFF_NAMES_$(1)))

# Every signal pin and the outline of both levels against release 1.1's
# abstracts; the supply pins and the obstructions may differ.
# A grade may name committed copies of release 1.1's abstracts
# (R13_LEF_R11_GRADE) in place of building release 1.1.
R13_LEF_R11_$(1) ?= lef-views-r11
R13_LEF_TILE_REF_$(1) ?= $$(LEF_MATCH_TILE_REFERENCE)
R13_LEF_TOP_REF_$(1) ?= $$(LEF_MATCH_TOP_REFERENCE)
check-lef-$(1): lef-views-$(1) $(R13_LEF_R11_$(1))
	@$$(call run_check,lef_match_wga_tile,\
	  python3 checks/lef_match.py compare --check lef_match_wga_tile --signal-pins-only \
	    --reference $$(R13_LEF_TILE_REF_$(1)) --candidate $$(R13_LEF_TILE_$(1)))
	@$$(call run_check,lef_match_wga_top,\
	  python3 checks/lef_match.py compare --check lef_match_wga_top --signal-pins-only \
	    --reference $$(R13_LEF_TOP_REF_$(1)) --candidate $$(R13_LEF_TOP_$(1)))
check-lef-$(1): CHECKS := $(R13_DIR_$(1))/checks

# routed pictures, copied into the run records
images-$(1): $(R13_DIR_$(1))/src/Makefile
	@$$(call r13_make,$(1),$(abspath $(R13_DIR_$(1)))/wga_tile/final.png $(abspath $(R13_DIR_$(1)))/wga_top/final.png)
	cp $(R13_DIR_$(1))/wga_tile/final.png runs/images/wga_tile$(R13_SUFFIX_$(1))_routed.png
	cp $(R13_DIR_$(1))/wga_top/final.png runs/images/wga_top$(R13_SUFFIX_$(1))_routed.png

# hand-over reports of the grade, as for the 1.6 GHz grade of release 1.2
reports-$(1): $(R13_DIR_$(1))/src/Makefile
	@$$(call r13_make,$(1),reports,$(R13_CHECK_VARS_$(1)) RUN=$$(RUN) DESIGN_COMMIT=$$(DESIGN_COMMIT) \
	  'report_commit=$$(report_commit)' 'report_command=make reports-$(1) RUN=$$(RUN)')

reports-commit-$(1):
	@for name in stage_delay fanout; do \
	  if ! grep -q '^Run $$(RUN), ' $(R13_DIR_$(1))/reports/$$$$name.txt 2>/dev/null; then \
	    echo "reports-commit-$(1): $(R13_DIR_$(1))/reports/$$$$name.txt is not of run $$(RUN); run make reports-$(1) RUN=$$(RUN) first"; \
	    exit 1; fi; \
	  sed 's|$$(CURDIR)/||g' $(R13_DIR_$(1))/reports/$$$$name.txt > runs/$$$${name}$(R13_SUFFIX_$(1)).txt; \
	  echo "reports-commit-$(1): runs/$$$${name}$(R13_SUFFIX_$(1)).txt"; done

# Judge both levels against the release bars.
release-$(1):
	@$$(call run,release-tile-$(1),$(BUILD)/signoff/release/wga_tile$(R13_SUFFIX_$(1)).log,\
	  signoff run -j $(SIGNOFF_JOBS) --release signoff/wga_tile$(R13_SUFFIX_$(1)).toml \
	    --out $(BUILD)/signoff/release/wga_tile$(R13_SUFFIX_$(1)))
	@$$(call run,release-top-$(1),$(BUILD)/signoff/release/wga_top$(R13_SUFFIX_$(1)).log,\
	  signoff run -j $(SIGNOFF_JOBS) --release signoff/wga_top$(R13_SUFFIX_$(1)).toml \
	    --out $(BUILD)/signoff/release/wga_top$(R13_SUFFIX_$(1)))
endef

$(foreach grade,$(R13_GRADES),$(eval $(call r13_rules,$(grade))))


# The released levels on release 1.3's basis: sign-off's power and drop
# over the workload's stream on release 1.1's and release 1.2's routed
# databases, the tiles fed at the M7 landings and the tops at 50 um bumps,
# and the EM check of each at release 1.3's ceilings. Each top takes twelve
# tiles at their stream power, which signoff/wga_top_*_stream.toml name.
RELEASED_LEVELS := wga_tile_stream wga_top_eco_stream wga_tile_1g6_stream wga_top_1g6_stream
RELEASED_TILE_r11 := $(TILE)
RELEASED_TOP_r11 := $(ECO)
RELEASED_TILE_r12 := $(GRADE_TILE)
RELEASED_TOP_r12 := $(GRADE_TOP)
RELEASED_CHECKS := $(BUILD)/checks_released

.PHONY: power-released $(addprefix power-,$(RELEASED_LEVELS)) ir-released em-released
power-released: $(addprefix power-,$(RELEASED_LEVELS))

$(addprefix power-,$(RELEASED_LEVELS)):
	@$(call run,$@,$(BUILD)/signoff/$(patsubst power-%,%,$@).log,\
	  signoff run signoff/$(patsubst power-%,%,$@).toml --only power,ir -j $(THREADS))

# $(call released_release,RELEASE,TILE_CONFIG,TOP_CONFIG,TILE_CEILING,TOP_CEILING,PERIOD)
define released_rules
.PHONY: ir-landings-$(1) ir-bumps-$(1) em-$(1)
ir-landings-$(1):
	@$$(call run_check,ir_landings,\
	  python3 checks/ir_landings.py config --def $(RELEASED_TOP_$(1))/6_final.def \
	    --lef $(RELEASED_TILE_$(1))/abstract/wga_tile.lef --base signoff/$(2).toml \
	    --out $(RELEASED_CHECKS)/$(1)/wga_tile.landings.toml && \
	  rm -f $(BUILD)/so_landings/$(2)/report.json && \
	  { signoff run $(RELEASED_CHECKS)/$(1)/wga_tile.landings.toml --only $$(R13_IR_CHECKS) \
	      --out $(BUILD)/so_landings/$(2) -j $(THREADS) || true; } && \
	  python3 checks/ir_landings.py verdict --report $(BUILD)/so_landings/$(2)/report.json \
	    --layout $(RELEASED_CHECKS)/$(1)/wga_tile.landings.json --ceiling-mw $(4) --limit-pct $(R13_TILE_IR_LIMIT))
ir-landings-$(1): CHECKS := $(RELEASED_CHECKS)/$(1)

ir-bumps-$(1):
	@$$(MAKE) --no-print-directory ir-bumps TILE=$(RELEASED_TILE_$(1)) IR_BUMP_DEF=$(RELEASED_TOP_$(1))/6_final.def \
	  IR_BUMP_BASE=signoff/$(3).toml IR_BUMP_TILE_REPORT= IR_BUMP_CONFIG=$(RELEASED_CHECKS)/$(1)/wga_top.bumps.toml \
	  IR_BUMP_OUT=$(BUILD)/so_bumps/$(3) CHECKS=$(RELEASED_CHECKS)/$(1)

# The released grids are expected to fail, so each check's verdict is kept
# and the next one runs.
em-$(1):
	-@$$(call run_check,em_wga_tile,\
	  $(R13_EM) --name wga_tile --run $(BUILD)/so_landings/$(2) --def $(RELEASED_TILE_$(1))/6_final.def \
	    --ceiling-mw $(4) --landings $(RELEASED_TOP_$(1))/6_final.def \
	    --json $(RELEASED_CHECKS)/$(1)/em_wga_tile.json)
	-@$$(call run_check,em_wga_top_bumps,\
	  $(R13_EM) --name wga_top_bumps --run $(BUILD)/so_bumps/$(3) --def $(RELEASED_TOP_$(1))/6_final.def \
	    --macro-lef $(RELEASED_TILE_$(1))/abstract/wga_tile.lef --ceiling-mw $(5) \
	    --json $(RELEASED_CHECKS)/$(1)/em_wga_top_bumps.json)
	-@$$(call run_check,em_wga_top_ideal,\
	  $(R13_EM) --name wga_top_ideal --run $(BUILD)/signoff/$(3) --def $(RELEASED_TOP_$(1))/6_final.def \
	    --macro-lef $(RELEASED_TILE_$(1))/abstract/wga_tile.lef --ceiling-mw $(5) \
	    --json $(RELEASED_CHECKS)/$(1)/em_wga_top_ideal.json)
em-$(1): CHECKS := $(RELEASED_CHECKS)/$(1)
endef

$(eval $(call released_rules,r11,wga_tile_stream,wga_top_eco_stream,8.3,123,0.714))
$(eval $(call released_rules,r12,wga_tile_1g6_stream,wga_top_1g6_stream,9.5,140,0.625))

ir-released: ir-landings-r11 ir-bumps-r11 ir-landings-r12 ir-bumps-r12
em-released: em-r11 em-r12

# release 1.1's abstracts, the reference of every release 1.3 LEF check
.PHONY: lef-views-r11 check-lef-grades-r13
lef-views-r11:
	@mkdir -p $(dir $(LEF_MATCH_TILE_REFERENCE)) $(dir $(LEF_MATCH_TOP_REFERENCE))
	@$(MAKE) --no-print-directory HANDOFF=$(BUILD)/handoff_eco HANDOFF_TOP_DIR=$(ECO) \
	  $(LEF_MATCH_TILE_REFERENCE) $(LEF_MATCH_TOP_REFERENCE)

# The 1.6 GHz grade's abstracts against the 1.4 GHz grade's of a release,
# whole but for the macro names, since both grades have the same grids.
# $(call lef_grades_rules,RELEASE) for the grades RELEASE and 1g6-RELEASE
define lef_grades_rules
check-lef-grades-$(1): lef-views-$(1) lef-views-1g6-$(1)
	@$$(call run_check,lef_match_grades_wga_tile,\
	  python3 checks/lef_match.py compare --check lef_match_grades_wga_tile \
	    --reference $$(R13_LEF_TILE_$(1)) --candidate $$(R13_LEF_TILE_1g6-$(1)))
	@$$(call run_check,lef_match_grades_wga_top,\
	  python3 checks/lef_match.py compare --check lef_match_grades_wga_top \
	    --reference $$(R13_LEF_TOP_$(1)) --candidate $$(R13_LEF_TOP_1g6-$(1)))
check-lef-grades-$(1): CHECKS := $(BUILD)/1g6_$(1)/checks
endef
$(eval $(call lef_grades_rules,r13))
