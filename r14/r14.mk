# Release 1.4: electromigration closure of both grades
#
# Both grades are laid out again from release 1.3's sources with release
# 1.4's patches on top: the lane and short-chunk mends of the RTL
# (r14/rtl.patch) with the bench's cases at two and three lanes
# (r14/bench.patch), via stacks of their own for the cells that draw the
# most current, each with its own V1 cuts (r14/stacks.patch, with the
# 1.6 GHz grade's settings in r14/grade_1g6/), and M7 straps half as far
# apart again over the control strip (r14/grid.patch); the 1.4 GHz grade's
# own patches, in r14/grade_1g4/, come last. The top's bump-fed
# drop and EM check draw each tile's current at its landings, from the
# tile's analysis abstract. Every rule
# is release 1.3's, made for the grades r14 and 1g6-r14 with their own
# folders, build/r14 and build/1g6_r14, and sign-off configurations,
# signoff/wga_tile_r14.toml, wga_top_r14.toml, wga_tile_1g6_r14.toml and
# wga_top_1g6_r14.toml.

R14_PATCHES := $(sort $(wildcard r14/*.patch))
R14_GRADE_PATCHES := $(sort $(wildcard r14/grade_1g6/*.patch))
R14_BASE_GRADE_PATCHES := $(sort $(wildcard r14/grade_1g4/*.patch))
R14_GRADES := r14 1g6-r14

R13_DIR_r14 := $(BUILD)/r14
R13_DIR_1g6-r14 := $(BUILD)/1g6_r14
R13_SUFFIX_r14 := _r14
R13_SUFFIX_1g6-r14 := _1g6_r14
R13_GROUPS_r14 := $(R13_GROUPS_r13) -- $(R14_PATCHES) -- $(R14_BASE_GRADE_PATCHES)
R13_GROUPS_1g6-r14 := $(R13_GROUPS_1g6-r13) -- $(R14_PATCHES) -- $(R14_GRADE_PATCHES)
R13_VARS_r14 := $(R13_VARS_r13)
R13_VARS_1g6-r14 := $(R13_VARS_1g6-r13)
R13_CHECK_VARS_r14 := $(R13_CHECK_VARS_r13)
R13_CHECK_VARS_1g6-r14 := $(R13_CHECK_VARS_1g6-r13)
R13_ANALYSIS_r14 := yes
R13_ANALYSIS_1g6-r14 := yes

# Every signal pin is held to release 1.1's abstracts, committed in
# signoff/reference as the hand-off wrote them in run 22 (make lef-views-r11
# writes them again), so that release 1.4 builds no earlier release.
R14_LEF_TILE_R11 := signoff/reference/wga_tile.r11.lef
R14_LEF_TOP_R11 := signoff/reference/wga_top.r11.lef
$(foreach grade,$(R14_GRADES),\
  $(eval R13_LEF_R11_$(grade) :=)\
  $(eval R13_LEF_TILE_REF_$(grade) := $(R14_LEF_TILE_R11))\
  $(eval R13_LEF_TOP_REF_$(grade) := $(R14_LEF_TOP_R11)))
$(foreach name,TILE_CEILING TOP_CEILING PERIOD TILE_NAME TOP_NAME HANDOFF_NAMES,\
  $(eval R13_$(name)_r14 := $(R13_$(name)_r13))\
  $(eval R13_$(name)_1g6-r14 := $(R13_$(name)_1g6-r13)))

$(foreach grade,$(R14_GRADES),$(eval $(call r13_rules,$(grade))))

# The EM check on faulty copies of release 1.4's tile run, which must all
# fail, and on the intact run at far more power than the grid carries
.PHONY: em-faults-r14 check-lef-grades-r14
em-faults-r14:
	@$(MAKE) --no-print-directory check-em-faults EM_RUN=$(BUILD)/so_landings/wga_tile_r14 \
	  EM_DEF=$(BUILD)/r14/wga_tile/6_final.def EM_SPEF=$(BUILD)/r14/wga_tile/6_final.spef EM_CEILING_MW=100 \
	  CHECKS=$(BUILD)/r14/checks

# The 1.6 GHz grade's abstracts against the 1.4 GHz grade's
$(eval $(call lef_grades_rules,r14))

# The committed abstracts of release 1.1 against the ones that release
# 1.1's layouts give now, which needs releases 1.0 and 1.1 laid out
.PHONY: check-lef-reference
check-lef-reference: lef-views-r11
	@$(call run_check,lef_reference,\
	  cmp $(LEF_MATCH_TILE_REFERENCE) $(R14_LEF_TILE_R11) && cmp $(LEF_MATCH_TOP_REFERENCE) $(R14_LEF_TOP_R11) && \
	  echo "CHECK lef_reference PASS")
check-lef-reference: CHECKS := $(BUILD)/checks

# The testbench on release 1.4's RTL, with sign-off's mutant and coverage
# checks at both levels of the 1.4 GHz grade; the 1.6 GHz grade's RTL is
# the same, so its run reads the bench alone.
.PHONY: bench-mutants-r14
bench-mutants-r14: sources-r14
	@$(call run,bench-tile-mutants-r14,$(BUILD)/signoff/wga_tile_r14.mutants.log,\
	  signoff run signoff/wga_tile_r14.toml --only $(BENCH_CHECKS) --out $(BUILD)/signoff/wga_tile_r14.mutants)
	@$(call run,bench-top-mutants-r14,$(BUILD)/signoff/wga_top_r14.mutants.log,\
	  signoff run signoff/wga_top_r14.toml --only $(BENCH_CHECKS) --out $(BUILD)/signoff/wga_top_r14.mutants)

# The bench at two and three lanes, in Verilator and the simulator, on
# release 1.4's RTL with LANES set in a copy of the package and the model's
# cases for that lane count
.PHONY: bench-lanes-r14
bench-lanes-r14: sources-r14
	@$(call run,bench-lanes-r14,$(BUILD)/bench_lanes/r14.log,tests/bench_lanes.sh $(BUILD)/r14/src)

# The V1 cuts of the cells' own stacks as the EM check counts them, in the
# tile's run fed at the landings and in the top's bump-fed run: every V1
# element into a stack's M2 node holds at least the cuts that the layouts'
# route stage gives each stack (draw_cell_stack_cuts)
R14_STACK_CUTS := 10
define r14_stack_cuts_rules
.PHONY: stack-cuts-$(1) stack-cuts-tile-$(1) stack-cuts-top-$(1)
stack-cuts-$(1): stack-cuts-tile-$(1) stack-cuts-top-$(1)

stack-cuts-tile-$(1):
	@$$(call run_check,stack_cuts_wga_tile,\
	  python3 checks/stack_cuts.py --name wga_tile --run $(BUILD)/so_landings/wga_tile$(R13_SUFFIX_$(1)) \
	    --def $(R13_DIR_$(1))/wga_tile/6_final.def --tech-lef $(TECH_LEF) --min-cuts $(R14_STACK_CUTS))
stack-cuts-tile-$(1): CHECKS := $(R13_DIR_$(1))/checks

stack-cuts-top-$(1):
	@$$(call run_check,stack_cuts_wga_top_bumps,\
	  python3 checks/stack_cuts.py --name wga_top_bumps --run $(BUILD)/so_bumps/wga_top$(R13_SUFFIX_$(1)) \
	    --def $$(R13_TOP_DEF_$(1)) --macro-lef $$(R13_TOP_LEF_$(1)) --tech-lef $(TECH_LEF) \
	    --min-cuts $(R14_STACK_CUTS))
stack-cuts-top-$(1): CHECKS := $(R13_DIR_$(1))/checks
endef
$(foreach grade,$(R14_GRADES),$(eval $(call r14_stack_cuts_rules,$(grade))))
