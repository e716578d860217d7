# Team tool command lines

GATESYN := gatesyn
LAYPNR := laypnr

# RTL rules check: $(call rtl_lint,TOP,FILES)
rtl_lint = $(GATESYN) lint --rules chip --top $(1) --ours tb/models/ICGx1_ASAP7_75t_R.sv $(2)

# Synthesis: $(call synthesize,TOP,FILES,SDC,BLACKBOXES,FOLDER,STAGES)
synthesize = SYNTH_TOP=$(1) SYNTH_RTL="$(2)" SYNTH_SDC=$(3) SYNTH_BLACKBOX="$(4)" \
  SYNTH_OUT=$(5) SYNTH_REPORTS=$(5)/reports SYNTH_THREADS=$(THREADS) \
  SYNTH_LIBS="$(SS_LIB_FILES)" SYNTH_TECH_LEF=$(TECH_LEF) SYNTH_CELL_LEFS="$(SC_LEF)" \
  SYNTH_DONT_USE="$(PLATFORM_DONT_USE)" SYNTH_STAGES=$(6) SYNTH_AIM=$(SYNTH_AIM_$(1)) \
  $(GATESYN) tools/synth.tcl

# Layout stage: $(call layout,SCRIPT)
layout = $(LAYPNR) -no_init -no_splash -threads $(THREADS) -exit $(1)

# Timer of the flat timing check's sessions, one a corner and mode. laypnr
# read release 1.3's 1.4 GHz layouts as OpenSTA did (run 21), hold within 0.1 ps and setup
# 0.8 ps lower, in 6 s a session against 145 to 191 s.
FLAT_TIMER := $(LAYPNR) -no_init -no_splash

# Versions, for the stage stamps
tool_versions := $(shell $(GATESYN) --version 2>/dev/null) $(shell $(LAYPNR) --version 2>/dev/null)

# Equivalence of a netlist with the RTL: $(call equivalence,TOP,FILES,NETLIST,STAGES,FOLDER)
# The reference and a copy of the netlist lose scan_out, and scan_en is held
# at 0. eqcheck refuses paths through links and inputs in its working folder,
# so it runs in the real folder with its inputs one folder below.
# EQ_BOXES names modules kept as black boxes, and EQ_CLOCKS the clocks; with
# two clocks the job turns the control rule off, so crossings stay unchecked.
EQCHECK := eqcheck
EQ_BOXES ?=
EQ_CLOCKS ?= core_clk
equivalence_job = printf '%s\n' 'input_paths:' \
  "  - ['inputs/reference.v', 'inputs/reference.v.boxes']" \
  "  - ['inputs/netlist.v', 'inputs/reference.v.boxes']" \
  'verilog_design1_top: $(1)' 'verilog_design2_top: $(1)' \
  "liberty_files: [$(subst $(eq_space),$(eq_comma) ,$(patsubst %,'%',$(SS_LIB_FILES)))]" \
  'mode: replace' 'golden_x: free' 'coarse_cells: true' \
  'clock: [$(subst $(eq_space),$(eq_comma) ,$(strip $(EQ_CLOCKS)))]' 'constants: {scan_en: 0}' \
  $(if $(word 2,$(EQ_CLOCKS)),'control_rule: off') \
  "hints: ['inputs/stages']" 'budget_wall_s: 1800' 'threads: $(THREADS)' \
  'report_json: report.json' 'log_file: eqcheck.log'
eq_comma := ,
eq_space := $(eq_empty) $(eq_empty)
equivalence = folder=$$(realpath -m $(5)); rm -rf $$folder; mkdir -p $$folder/inputs; \
  $(GATESYN) ref --top $(1) $(addprefix --lib ,$(SS_LIB_FILES)) --remove-port scan_out \
    $(addprefix --blackbox ,$(EQ_BOXES)) \
    --findings $$folder/inputs/findings.txt -o $$folder/inputs/reference.v $(2); \
  perl -0pe 's/,\s*scan_out(?=\s*[,)])//; s/^(\s*)output (\[[0-9:]+\] )?scan_out;/$$1wire $$2scan_out;/m' \
    $(3) > $$folder/inputs/netlist.v; \
  cp -r $(4) $$folder/inputs/stages; \
  $(equivalence_job) > $$folder/job.yaml; \
  cd $$folder && $(EQCHECK) --config job.yaml

# Four-state simulation: $(call SIM,TOP,FILES,PLUSARGS)
POPPY := poppy
SIM = $(POPPY) sim --top $(1) --seed 1 $(2) $(3)

# Start the design from a random two-state value: $(call SIM_RANDOM_START,SEED,MODULE)
SIM_RANDOM_START = --two-state=random:$(1) --two-state-module $(2)

# Four-state simulation of a netlist with the kit's cell models: $(call SIM_NETLIST,TOP,FILES,PLUSARGS)
SIM_NETLIST = $(POPPY) sim --top $(1) --seed 1 -nospecify --threads $(THREADS) --build-threads $(THREADS) $(2) $(3)
