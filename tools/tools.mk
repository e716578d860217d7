# Team tool command lines

GATESYN := gatesyn
LAYPNR := laypnr

# RTL rules check: $(call rtl_lint,TOP,FILES)
rtl_lint = $(GATESYN) lint --rules chip --top $(1) --ours tb/models/ICGx1_ASAP7_75t_R.sv $(2)

# Synthesis: $(call synthesize,TOP,FILES,SDC,BLACKBOXES,FOLDER,STAGES)
synthesize = SYNTH_TOP=$(1) SYNTH_RTL="$(2)" SYNTH_SDC=$(3) SYNTH_BLACKBOX="$(4)" \
  SYNTH_OUT=$(5) SYNTH_REPORTS=$(5)/reports SYNTH_THREADS=$(THREADS) \
  SYNTH_LIBS="$(SS_LIB_FILES)" SYNTH_TECH_LEF=$(TECH_LEF) SYNTH_CELL_LEFS="$(SC_LEF)" \
  SYNTH_DONT_USE="$(PLATFORM_DONT_USE)" SYNTH_STAGES=$(6) \
  $(GATESYN) tools/synth.tcl

# Layout stage: $(call layout,SCRIPT)
layout = $(LAYPNR) -no_init -no_splash -threads $(THREADS) -exit $(1)

# Versions, for the stage stamps
tool_versions := $(shell $(GATESYN) --version 2>/dev/null) $(shell $(LAYPNR) --version 2>/dev/null)
