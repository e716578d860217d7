# Testbench runs in the simulator

include tools/tools.mk

TB_FILES := -f tb/files.f

# Run one bench run: make -f tb/tb.mk simulate RUN="+test=workload" START=N
# START, when given, draws the design's start state from seed N.
simulate:
	@$(if $(value SIM),,$(error simulate: SIM is not set in tools/tools.mk))
	@$(if $(START),$(if $(value SIM_RANDOM_START),,$(error simulate: SIM_RANDOM_START is not set in tools/tools.mk)))
	$(call SIM,wga_tb,$(TB_FILES) $(if $(START),$(call SIM_RANDOM_START,$(START),wga_top)),$(RUN))

.PHONY: simulate
