# Tool commands

# Simulator
SIM ?= poppy sim
SIM_THREADS ?= 4

# Synthesis
# tools/synth.tcl takes the level, its output folder and its sources.
SYNTH ?= gatesyn
SYNTH_THREADS ?= 4
SYNTH_RUN = SYNTH_THREADS=$(SYNTH_THREADS) $(SYNTH) tools/synth.tcl
SYNTH_VERSION = $(SYNTH) --version

# Place and route
# A stage script runs from the project root, with LEVEL naming the level.
PNR ?= laypnr
PNR_THREADS ?= 4
# The stages read the router's own settings from PNR_SETTINGS.
PNR_SETTINGS_FILE := tools/pnr_settings.tcl
PNR_RUN = PNR_SETTINGS=$(PNR_SETTINGS_FILE) $(PNR) -exit -no_init -no_splash -threads $(PNR_THREADS)
PNR_VERSION = $(PNR) --version

# Equivalence
# The checker refuses inputs in its working folder and paths through links,
# so a job runs in the real folder of the level's build with its inputs one
# folder below. The scan outputs come off both sides, and scan_en is held
# low, so the functional logic alone is compared.
EQUIV ?= eqcheck
EQUIV_THREADS ?= 4
EQUIV_WALL_S ?= 3600
EQUIV_VERSION = $(EQUIV) --version
EQUIV_LIBS = $(foreach vt,LVT SLVT,$(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_, \
  SEQ_$(vt)_SS_nldm_220123.lib INVBUF_$(vt)_SS_nldm_220122.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  AO_$(vt)_SS_nldm_211120.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz)) \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib

# Verdict of a job that found a difference
EQUIV_DIFFERENCE = Verdict: NOT-EQUIVALENT

# Boxes and clocks of a level's job
# A level's hardened partitions (EQUIV_BOXES_<level>) are black boxes on
# both sides and are proved on their own. A level with several clocks
# (EQUIV_CLOCKS_<level>) lists them all and turns the control rule off, which
# leaves glitches and crossings unchecked.
equiv_clocks = $(or $(EQUIV_CLOCKS_$1),clk)

# Prove one netlist against the RTL
# $(call equiv_run,LEVEL,JOB_DIR,NETLIST,SOURCES,HINTS_DIR)
define equiv_run
rm -rf $2 && mkdir -p $2/inputs
$(SYNTH) ref --top $1 $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out $(addprefix --blackbox ,$(EQUIV_BOXES_$1)) \
  -o $2/inputs/reference.v --findings $2/inputs/reference.findings $4
perl -0pe '$(EQUIV_DROP_SCAN_OUT)' $3 > $2/inputs/netlist.v
cp -r $5 $2/inputs/hints
printf '%s\n' \
  "input_paths:" \
  "  - ['inputs/reference.v', 'inputs/reference.v.boxes']" \
  "  - ['inputs/netlist.v', 'inputs/reference.v.boxes']" \
  "verilog_design1_top: '$1'" \
  "verilog_design2_top: '$1'" \
  "liberty_files: [$(subst $(space),$(comma)$(space),$(foreach lib,$(EQUIV_LIBS),'$(lib)'))]" \
  "mode: replace" \
  "golden_x: free" \
  "coarse_cells: true" \
  "clock: [$(subst $(space),$(comma)$(space),$(foreach clock,$(call equiv_clocks,$1),'$(clock)'))]" \
  $(if $(word 2,$(call equiv_clocks,$1)),"control_rule: off") \
  "constants: {scan_en: 0}" \
  "hints: ['inputs/hints']" \
  "threads: $(EQUIV_THREADS)" \
  "budget_wall_s: $(EQUIV_WALL_S)" \
  "report_json: report.json" \
  "log_file: equiv.log" > $2/job.yaml
cd $$(realpath $2) && $(EQUIV) --config job.yaml
endef

# Turn scan_out into a wire of the netlist's copy
EQUIV_DROP_SCAN_OUT = s{^(module\s+\w+\s*\()(.*?)(\)\s*;)}{$$1 . join(", ", grep { $$_ ne "scan_out" } map { s/^\s+|\s+$$//gr } split(/,/, $$2)) . $$3}sme; s{^\s*output\s+\[7:0\]\s*scan_out\s*;}{  wire [7:0] scan_out;}m

comma := ,
space := $(subst ,, )
