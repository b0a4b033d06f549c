# release 2.0: the function of 1.2 with its power cut at the causes, drawn again from RTL

ifndef RELEASE2_LEVEL

RELEASE2_BUILD := $(BUILD)/release2
RELEASE2_TREE := $(RELEASE2_BUILD)/tree
RELEASE2_PATCHES := $(METAL_PATCHES) release2/release.patch release2/rtl.patch \
	$(filter-out release2/release.patch release2/rtl.patch,$(sort $(wildcard release2/*.patch)))

.PHONY: release2-tree

# the tree of 1.2 with the patches of 2.0 applied
release2-tree: $(RELEASE2_TREE)/applied

$(RELEASE2_TREE)/digest: FORCE
	$(call digest,$(ECO_SOURCES) $(RELEASE2_PATCHES))

$(RELEASE2_TREE)/applied: $(RELEASE2_TREE)/digest
	rm -rf $(RELEASE2_TREE)/rtl $(RELEASE2_TREE)/tb $(RELEASE2_TREE)/model $(RELEASE2_TREE)/tests $(RELEASE2_TREE)/designs $@
	@tar cf - $(ECO_SOURCES) | tar xf - -C $(RELEASE2_TREE)
	@for patch in $(RELEASE2_PATCHES); do patch -p1 -s -d $(RELEASE2_TREE) < $$patch || exit 1; done
	touch $@

# the stages of 1.0 on the tree of 2.0, in a build folder of its own, with the spare groups
# placed after the first global placement: make release2-place-tracker, release2-finish-receiver
RELEASE2_SPARES := flow/spares.tcl flow/eco/spares.tcl
RELEASE2_MAKE = FLOW_SPARES=1 $(MAKE) --no-print-directory RELEASE2_LEVEL=1 BUILD=$(RELEASE2_BUILD) \
	TRACKER_RTL="$(sort $(wildcard $(RELEASE2_TREE)/rtl/common/*.sv $(RELEASE2_TREE)/rtl/tracker/*.sv))" \
	RECEIVER_RTL="$(sort $(wildcard $(RELEASE2_TREE)/rtl/common/*.sv $(RELEASE2_TREE)/rtl/receiver/*.sv)) $(RELEASE2_TREE)/rtl/tracker/tracker.sv" \
	TRACKER_FLOW="$(TRACKER_FLOW) $(RELEASE2_SPARES)" RECEIVER_SETUP="$(RECEIVER_SETUP) $(RELEASE2_SPARES)"

release2-%: $(RELEASE2_TREE)/applied
	$(RELEASE2_MAKE) $*

endif

ifndef RELEASE2_LEVEL

# the synthesized netlists of 2.0 against the RTL of 1.2, their release number taken as 2.0: the
# clock gates of 2.0 stand for the enables of the registers behind them, and every output is
# compared from any power-up of the netlist
RELEASE2_EQUIVALENCE := $(RELEASE2_BUILD)/equivalence
define newline


endef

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

.PHONY: release2-equivalence release2-equivalence-tracker release2-equivalence-receiver
release2-equivalence: release2-equivalence-tracker release2-equivalence-receiver
release2-equivalence-tracker: $(RELEASE2_EQUIVALENCE)/tracker/passed
release2-equivalence-receiver: $(RELEASE2_EQUIVALENCE)/receiver/passed

# the reference: the RTL of 1.2 with the release number of 2.0, which is all that 2.0 changes in
# function
$(RELEASE2_EQUIVALENCE)/reference/applied: $(METAL_TREE)/applied release2/release.patch
	rm -rf $(@D) && mkdir -p $(@D)
	@tar cf - -C $(METAL_TREE) rtl | tar xf - -C $(@D)
	patch -p1 -s -d $(@D) < release2/release.patch
	touch $@

$(RELEASE2_EQUIVALENCE)/tracker/passed: $(RELEASE2_EQUIVALENCE)/reference/applied $(RELEASE2_BUILD)/flow/tracker/synth/tracker.v
	$(shell mkdir -p $(@D))rm -rf $(@D)/in $(@D)/run.log $@ && mkdir -p $(@D)/in
	$(REFERENCE) --top tracker -o $(@D)/in/reference.v \
		$(abspath $(sort $(wildcard $(RELEASE2_EQUIVALENCE)/reference/rtl/common/*.sv $(RELEASE2_EQUIVALENCE)/reference/rtl/tracker/*.sv))) > $(@D)/reference.log 2>&1
	python3 tools/without_port.py $(RELEASE2_BUILD)/flow/tracker/synth/tracker.v $(@D)/in/netlist.v scan_out
	$(file > $(@D)/job.yaml,$(call release2_equivalence_job,tracker,'clk_sys'))
	cd "$$(realpath $(@D))" && $(EQUIVALENCE) job.yaml > run.log 2>&1 || { tail -5 run.log; exit 1; }
	@grep -h "Verdict" $(@D)/run.log
	touch $@

$(RELEASE2_EQUIVALENCE)/receiver/passed: $(RELEASE2_EQUIVALENCE)/reference/applied $(RELEASE2_BUILD)/flow/receiver/synth/receiver.v
	$(shell mkdir -p $(@D))rm -rf $(@D)/in $(@D)/run.log $@ && mkdir -p $(@D)/in
	$(REFERENCE) --top receiver --blackbox tracker -o $(@D)/in/reference.v \
		$(abspath $(sort $(wildcard $(RELEASE2_EQUIVALENCE)/reference/rtl/common/*.sv $(RELEASE2_EQUIVALENCE)/reference/rtl/receiver/*.sv)) $(RELEASE2_EQUIVALENCE)/reference/rtl/tracker/tracker.sv) > $(@D)/reference.log 2>&1
	python3 tools/without_port.py $(RELEASE2_BUILD)/flow/receiver/synth/receiver.v $(@D)/in/netlist.v scan_out
	$(file > $(@D)/job.yaml,$(call release2_equivalence_job,receiver,'clk_sys'$(comma) 'clk_nav',$(newline)control_rule: off))
	cd "$$(realpath $(@D))" && $(EQUIVALENCE) job.yaml > run.log 2>&1 || { tail -5 run.log; exit 1; }
	@grep -h "Verdict" $(@D)/run.log
	touch $@

endif

ifndef RELEASE2_LEVEL

# power by unit and kind and the clock-gating report of each sign-off run that measured power
POWER_REPORTS := $(BUILD)/power
.PHONY: power-report
power-report:
	@for run in tracker_eco receiver_metal tracker_2 receiver_2; do \
		[ -f $(BUILD)/signoff/$$run/power/instances.tsv ] || { echo "power-report: no power check in $(BUILD)/signoff/$$run"; exit 1; }; \
		python3 scripts/power_report.py $(BUILD)/signoff/$$run $(POWER_REPORTS)/$$run $$run || exit 1; \
	done

endif
