# Jobs of the equivalence checker (eqcheck) for the proofs of release 2.0 against the RTL of 1.2,
# which flow/release2.mk runs (make release2-equivalence).
#
# release2_equivalence_job: top, clocks as a quoted list, further lines of the job
# The golden is in/reference.v, written from RTL or from a netlist by $(REFERENCE), and the
# candidate in/netlist.v; a library clock gate stands for the enable of the registers behind it,
# and every output is compared from any power-up of the candidate (mode replace).
define release2_equivalence_job
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: '$(1)'
verilog_design2_top: '$(1)'
liberty_files: [$(subst $(space),$(comma) ,$(SLOW_LIBS))]
mode: replace
golden_x: free
coarse_cells: true
clock_gates: as_enables
clock: [$(2)]$(3)
constants: {scan_en: 0, test_mode: 0}
threads: $(FLOW_THREADS)
budget_wall_s: 3600
report_json: report.json
log_file: log.txt
endef

# The reset of each level ends at a clock edge, from its synchronizer's flop, and the sign-off
# times removal on every register that the reset clears, so the edge at which a clear ends does
# not load the register. The checker by default lets that edge load it (race: free): a gate that
# the reset opens then loads the registers behind it at that edge, which no layout that passes
# the removal check does. The proofs of 2.0, whose gates open while the reset is held, therefore
# take race: hold, which the checker names in its verdict.
RELEASE2_EQUIVALENCE_RACE = $(newline)race: hold

# the verdict and what the checker names as left open, from its log
define release2_equivalence_verdict
{ grep -h -e "Verdict" -e "diagnosis: points that differ" -e "diagnosis: suspect" $(1) || echo "$(1): the checker gave no verdict"; }
endef
