FLOW_THREADS ?= 6
FLOW_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
SLOW_LIBS := $(FLOW_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(FLOW_PLATFORM)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib

# synthesis: top, output folder, constraints, threads, sources
SYNTHESIZE = gatesyn tools/synth.tcl

# place and route, also for the receiver's stages
PNR := laypnr
LAYOUT = laypnr -threads $(FLOW_THREADS) -exit
LAYOUT_VIEWER := openroad

# gate-level simulation without delays: sources and plusargs
SIMULATE = poppy sim -nospecify

# reference and proof: the RTL as words, the netlist without its scan outputs
REFERENCE = gatesyn ref $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out
EQUIVALENCE = eqcheck --config

# equivalence job for a level: top, clock, netlist, reference, stages, threads
define equivalence_job
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: '$(1)'
verilog_design2_top: '$(1)'
liberty_files: [$(subst $(space),$(comma) ,$(SLOW_LIBS))]
mode: replace
golden_x: free
coarse_cells: true
clock: ['$(2)']
constants: {scan_en: 0, test_mode: 0}
hints: ['in/stages']
threads: $(FLOW_THREADS)
budget_wall_s: 900
report_json: report.json
log_file: log.txt
endef
space := $(subst ,, )
comma := ,
