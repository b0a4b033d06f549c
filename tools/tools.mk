FLOW_THREADS ?= 6
FLOW_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
SLOW_LIBS := $(FLOW_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(FLOW_PLATFORM)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib

# synthesis: top, output folder, constraints, threads, sources
# black boxes in SYNTH_BLACKBOX, top-level parameters in SYNTH_PARAMETERS (name=value), the search
# effort in SYNTH_EFFORT (TRACKER_SYNTH_EFFORT for the tracker)
SYNTHESIZE = gatesyn tools/synth.tcl
TRACKER_SYNTH_EFFORT ?=

# release 2 builds its tracker at high effort: 0.8% less area than the default, which keeps the
# routed tracker inside the floorplan's utilization band
RELEASE2_TRACKER_SYNTH_EFFORT := high

# counts of a synthesis folder on one line: cells, registers and area of the summary, then
# standard cells, their area, SRAMs and their area from the cell usage
# an empty or partial line means that a report was missing or unread
define synth_counts
{ sed -n 's/.*\[FLOW-040\] \([0-9]*\) cells, \([0-9]*\) of them registers, area \([0-9.]*\);.*/\1 \2 \3/p' $(1)/log.txt; \
  awk '$$3 ~ /^sg13g2_/ {cells += $$1; area += $$2; seen = 1} $$3 ~ /^RM_IHPSG13_/ {srams += $$1; sram_area += $$2} \
    END {if (seen) printf "%d %.1f %d %.1f\n", cells, area, srams, sram_area}' $(1)/cells.txt; } | paste -s -d ' '
endef

# place and route, also for the receiver's stages
PNR := laypnr
LAYOUT = laypnr -threads $(FLOW_THREADS) -exit
LAYOUT_VIEWER := openroad

# gate-level simulation without delays: sources and plusargs
SIMULATE = poppy sim -nospecify

# the RTL bench from a random power-up state of one module and all below it (registers, latches,
# memories): seed, module; one thread a run, so that runs go side by side
simulate_powerup = poppy sim -nospecify --threads 1 --build-threads 1 --seed $(1) --two-state=random:$(1) --two-state-module $(2)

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
