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
# placed after the first global placement, and the receiver in the outline and pins of the finished
# receiver of 1.2: make release2-place-tracker, release2-finish-receiver
RELEASE2_SPARES := flow/spares.tcl flow/eco/spares.tcl
RELEASE2_KEEP_OUTLINE := $(BUILD)/metal/receiver/final/receiver.def
RELEASE2_MAKE = FLOW_SPARES=1 FLOW_SETTINGS=flow/release2.tcl RECEIVER_SETTINGS=flow/receiver/release2.tcl FLOW_KEEP_OUTLINE_DEF=$(abspath $(RELEASE2_KEEP_OUTLINE)) $(MAKE) --no-print-directory RELEASE2_LEVEL=1 BUILD=$(RELEASE2_BUILD) \
	TRACKER_SYNTH_EFFORT=$(RELEASE2_TRACKER_SYNTH_EFFORT) \
	TRACKER_RTL="$(sort $(wildcard $(RELEASE2_TREE)/rtl/common/*.sv $(RELEASE2_TREE)/rtl/tracker/*.sv))" \
	RECEIVER_RTL="$(sort $(wildcard $(RELEASE2_TREE)/rtl/common/*.sv $(RELEASE2_TREE)/rtl/receiver/*.sv)) $(RELEASE2_TREE)/rtl/tracker/tracker.sv" \
	TRACKER_FLOW="$(TRACKER_FLOW) $(RELEASE2_SPARES) flow/release2.tcl" RECEIVER_SETUP="$(RECEIVER_SETUP) $(RELEASE2_SPARES) $(RELEASE2_KEEP_OUTLINE) flow/receiver/release2.tcl"

# the clock-tree plan's trial (Power, section Clock-tree plan): the stages of 2.0 in a build folder
# of their own, with the tracker's tree built by flow/cts_power.tcl and the top's by its own
# stage: make release2-trial-finish-tracker release2-trial-finish-receiver. The top's tree from
# the three smallest buffers (RELEASE2_TRIAL_RECEIVER_CTS=cts_power) was tried and is not used
RELEASE2_TRIAL_BUILD := $(BUILD)/release2_trial
RELEASE2_TRIAL_RECEIVER_CTS ?= cts
RELEASE2_TRIAL_MAKE = $(subst BUILD=$(RELEASE2_BUILD),BUILD=$(RELEASE2_TRIAL_BUILD) TRACKER_CTS=cts_power RECEIVER_CTS=$(RELEASE2_TRIAL_RECEIVER_CTS),$(RELEASE2_MAKE))

release2-trial-%: $(RELEASE2_TREE)/applied
	$(RELEASE2_TRIAL_MAKE) $*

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

# a job in its folder, which the checker takes by its real path; the verdict and the points that
# it names are printed either way, and only a proof passes
define release2_equivalence_run
cd "$$(realpath $(@D))" && { $(EQUIVALENCE) job.yaml > run.log 2>&1 && status=0 || status=$$?; }; \
	  $(call release2_equivalence_verdict,run.log); \
	  if [ $$status != 0 ]; then echo "$(@D): no proof, exit $$status"; exit 1; fi
endef


.PHONY: release2-equivalence release2-equivalence-tracker release2-equivalence-receiver release2-equivalence-tracker-steps
release2-equivalence: release2-equivalence-tracker release2-equivalence-tracker-steps release2-equivalence-receiver
release2-equivalence-tracker: $(RELEASE2_EQUIVALENCE)/tracker/passed
release2-equivalence-tracker-steps: $(RELEASE2_EQUIVALENCE)/gate_resets.tsv $(RELEASE2_EQUIVALENCE)/tracker_without_terms/passed \
	$(RELEASE2_EQUIVALENCE)/tracker_reset_terms/passed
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
	$(file > $(@D)/job.yaml,$(call release2_equivalence_job,tracker,'clk_sys',$(RELEASE2_EQUIVALENCE_RACE)))
	$(call release2_equivalence_run)
	touch $@

# The same proof in two steps, which name what the proof above leaves open: the tracker of 2.0
# with the reset term taken out of its ten gates again, synthesized, against the RTL of 1.2; then
# the netlist of 2.0 against that netlist. Each power-up of a candidate acting as one of its
# golden, the two steps together prove the netlist of 2.0 against the RTL of 1.2.
RELEASE2_WITHOUT_TERMS := $(RELEASE2_EQUIVALENCE)/without_reset_terms
RELEASE2_RESET_TERM_GATES := u_cell_context.u_flag_gate.u_cell u_cell_context.u_mode_gate.u_cell \
	u_chain_port.u_pass_gate.u_cell u_chain_port.u_lead_gate.u_cell u_chain_port.u_expect_gate.u_cell \
	u_correlator.u_accumulate_gate.u_cell u_correlator.u_power_gate.u_cell u_loop_filter.u_sequence_gate.u_cell \
	u_carrier_nco.u_advance_gate.u_cell u_timing_nco.u_advance_gate.u_cell

# the registers behind those ten gates in the netlist of 2.0, by the net on their reset pin: the
# reset synchronizer's output, or a tie for a register without a reset
$(RELEASE2_EQUIVALENCE)/gate_resets.tsv: $(RELEASE2_BUILD)/flow/tracker/synth/tracker.v scripts/gate_resets.py
	@mkdir -p $(@D)
	python3 scripts/gate_resets.py $< u_reset_sync.u_bypass $@ $(RELEASE2_RESET_TERM_GATES)
	@column -t $@

$(RELEASE2_WITHOUT_TERMS)/synth/tracker.v: $(RELEASE2_TREE)/applied
	rm -rf $(RELEASE2_WITHOUT_TERMS) && mkdir -p $(@D)
	@tar cf - -C $(RELEASE2_TREE) rtl | tar xf - -C $(RELEASE2_WITHOUT_TERMS)
	sed -i 's/\(\.enable *(\)!rst_n || /\1/' $(RELEASE2_WITHOUT_TERMS)/rtl/tracker/*.sv
	@taken=$$({ diff -r $(RELEASE2_TREE)/rtl $(RELEASE2_WITHOUT_TERMS)/rtl || true; } | grep -c '^>' || true); \
	  if [ "$$taken" != 10 ]; then echo "the reset term was taken from $$taken gates, not from the tracker's ten"; exit 1; fi
	SYNTH_BLACKBOX= $(SYNTHESIZE) tracker $(@D) constraints/tracker.sdc $(FLOW_THREADS) \
		$(RELEASE2_WITHOUT_TERMS)/rtl/common/*.sv $(RELEASE2_WITHOUT_TERMS)/rtl/tracker/*.sv > $(@D)/log.txt 2>&1 \
		|| { tail -25 $(@D)/log.txt; exit 1; }

$(RELEASE2_EQUIVALENCE)/tracker_without_terms/passed: $(RELEASE2_EQUIVALENCE)/reference/applied $(RELEASE2_WITHOUT_TERMS)/synth/tracker.v
	$(shell mkdir -p $(@D))rm -rf $(@D)/in $(@D)/run.log $@ && mkdir -p $(@D)/in
	$(REFERENCE) --top tracker -o $(@D)/in/reference.v \
		$(abspath $(sort $(wildcard $(RELEASE2_EQUIVALENCE)/reference/rtl/common/*.sv $(RELEASE2_EQUIVALENCE)/reference/rtl/tracker/*.sv))) > $(@D)/reference.log 2>&1
	python3 tools/without_port.py $(RELEASE2_WITHOUT_TERMS)/synth/tracker.v $(@D)/in/netlist.v scan_out
	$(file > $(@D)/job.yaml,$(call release2_equivalence_job,tracker,'clk_sys'))
	$(call release2_equivalence_run)
	touch $@

$(RELEASE2_EQUIVALENCE)/tracker_reset_terms/passed: $(RELEASE2_WITHOUT_TERMS)/synth/tracker.v $(RELEASE2_BUILD)/flow/tracker/synth/tracker.v
	$(shell mkdir -p $(@D))rm -rf $(@D)/in $(@D)/run.log $@ && mkdir -p $(@D)/in
	$(REFERENCE) --top tracker -o $(@D)/in/reference.v $(abspath $(RELEASE2_WITHOUT_TERMS)/synth/tracker.v) > $(@D)/reference.log 2>&1
	python3 tools/without_port.py $(RELEASE2_BUILD)/flow/tracker/synth/tracker.v $(@D)/in/netlist.v scan_out
	$(file > $(@D)/job.yaml,$(call release2_equivalence_job,tracker,'clk_sys',$(RELEASE2_EQUIVALENCE_RACE)))
	$(call release2_equivalence_run)
	touch $@

$(RELEASE2_EQUIVALENCE)/receiver/passed: $(RELEASE2_EQUIVALENCE)/reference/applied $(RELEASE2_BUILD)/flow/receiver/synth/receiver.v
	$(shell mkdir -p $(@D))rm -rf $(@D)/in $(@D)/run.log $@ && mkdir -p $(@D)/in
	$(REFERENCE) --top receiver --blackbox tracker -o $(@D)/in/reference.v \
		$(abspath $(sort $(wildcard $(RELEASE2_EQUIVALENCE)/reference/rtl/common/*.sv $(RELEASE2_EQUIVALENCE)/reference/rtl/receiver/*.sv)) $(RELEASE2_EQUIVALENCE)/reference/rtl/tracker/tracker.sv) > $(@D)/reference.log 2>&1
	python3 tools/without_port.py $(RELEASE2_BUILD)/flow/receiver/synth/receiver.v $(@D)/in/netlist.v scan_out
	$(file > $(@D)/job.yaml,$(call release2_equivalence_job,receiver,'clk_sys'$(comma) 'clk_nav',$(newline)control_rule: off$(RELEASE2_EQUIVALENCE_RACE)))
	$(call release2_equivalence_run)
	touch $@

endif

ifndef RELEASE2_LEVEL

# power by unit and kind and the clock-gating report of each sign-off run that measured power
POWER_REPORTS := $(BUILD)/power
.PHONY: power-report power-report-2
POWER_RUNS ?= tracker_eco receiver_metal tracker_2 receiver_2

power-report-2:
	$(MAKE) --no-print-directory power-report POWER_RUNS="tracker_2 receiver_2"

# with each run's clock tree split into the part that every cycle reaches and the branches behind
# the gates (scripts/clock_tree_split.py)
power-report:
	@for run in $(POWER_RUNS); do \
		[ -f $(BUILD)/signoff/$$run/power/instances.tsv ] || { echo "power-report: no power check in $(BUILD)/signoff/$$run"; exit 1; }; \
		python3 scripts/power_report.py $(BUILD)/signoff/$$run $(POWER_REPORTS)/$$run $$run || exit 1; \
		case $$run in receiver*) clocks="clk_sys clk_nav";; *) clocks=clk_sys;; esac; \
		python3 scripts/clock_tree_split.py $(BUILD)/signoff/$$run $(POWER_REPORTS)/$$run $$clocks || exit 1; \
	done

# the map of the tracker's tree, as signed off in 2.0 and in the clock-tree plan's trial
.PHONY: clock-tree-map-2
clock-tree-map-2:
	$(MAKE) --no-print-directory power-report POWER_RUNS="tracker_2 tracker_2_tree"
	python3 scripts/clock_tree_map.py doc/clock_tree_tracker.svg \
		"tracker_2, run 019: the builder's cells" $(BUILD)/signoff/tracker_2/layout/final.def $(POWER_REPORTS)/tracker_2/tree.tsv \
		"tracker_2_tree, run 021: 1x to 4x buffers" $(BUILD)/signoff/tracker_2_tree/layout/final.def $(POWER_REPORTS)/tracker_2_tree/tree.tsv

# the clock-tree plan's trial: the sign-off's clock, timing and power checks of the trial's layouts
.PHONY: release2-trial-signoff-tracker release2-trial-signoff-receiver
release2-trial-signoff-tracker: release2-trial-finish-tracker
	signoff run signoff/tracker_2_tree.toml -j $(JOBS) --only clocks,slack,electrical,power --out $(BUILD)/signoff/tracker_2_tree_quick
	$(MAKE) --no-print-directory power-report POWER_RUNS=tracker_2_tree_quick

# the whole sign-offs of the trial, recorded: the tracker first, since the receiver's levels check
# reads its passing report
.PHONY: release2-trial-signoff-full
release2-trial-signoff-full: release2-trial-finish-receiver
	signoff run signoff/tracker_2_tree.toml -j $(FLOW_THREADS) --record --out $(BUILD)/signoff/tracker_2_tree
	signoff run signoff/receiver_2_tree.toml -j $(RECEIVER_THREADS) --record --out $(BUILD)/signoff/receiver_2_tree

release2-trial-signoff-receiver: release2-trial-finish-receiver
	signoff run signoff/receiver_2_tree.toml -j $(JOBS) --only clocks,slack,electrical,power --out $(BUILD)/signoff/receiver_2_tree_quick
	$(MAKE) --no-print-directory power-report POWER_RUNS=receiver_2_tree_quick

endif

ifndef RELEASE2_LEVEL

# the bench of 2.3 on the RTL of 2.3 with the release number of 1.2 (release2/release.patch taken
# out again), whose STATUS word 4 gives release 1.2: the run passes the design check and must fail
# in the bench on the release number of every reply and on nothing else; any other failure, or a
# run that does not fail, fails the target. The RTL of 1.2 itself would fail on the mends of 2.x.
RELEASE2_BENCH_BAD := $(RELEASE2_BUILD)/bench_bad
RELEASE2_BAD_RUN := reset_nav
.PHONY: release2-bench-bad release2-model-test release2-loop-draws

release2-model-test: $(RELEASE2_TREE)/applied
	cd $(RELEASE2_TREE) && for test in model/test_*.py; do python3 $$test || exit 1; done

# the timing loop of the reference model on weak cells beside strong ones and on the delay draws,
# outside CI
release2-loop-draws: $(RELEASE2_TREE)/applied
	cd $(RELEASE2_TREE)/model && python3 loop_draws.py $(JOBS)

release2-bench-bad: $(RELEASE2_TREE)/applied
	rm -rf $(RELEASE2_BENCH_BAD)
	mkdir -p $(RELEASE2_BENCH_BAD)/tree
	tar cf - -C $(RELEASE2_TREE) rtl | tar xf - -C $(RELEASE2_BENCH_BAD)/tree
	patch -R -p1 -s -d $(RELEASE2_BENCH_BAD)/tree < release2/release.patch
	sed -e 's#"$(RELEASE2_TREE)/rtl/#"$(RELEASE2_BENCH_BAD)/tree/rtl/#' \
	  -e '/"+test=/{/"+test=$(RELEASE2_BAD_RUN)"/!d;s/,$$//}' release2/receiver.json > $(RELEASE2_BENCH_BAD)/receiver.json
	@grep -q '"$(RELEASE2_BENCH_BAD)/tree/rtl/receiver/link_assembler.sv"' $(RELEASE2_BENCH_BAD)/receiver.json \
	  && grep -q '"$(RELEASE2_TREE)/tb/receiver_tb.sv"' $(RELEASE2_BENCH_BAD)/receiver.json \
	  && ! grep -q '"$(RELEASE2_TREE)/rtl/' $(RELEASE2_BENCH_BAD)/receiver.json \
	  && grep -q "RELEASE_MINOR *= 8'd2;" $(RELEASE2_BENCH_BAD)/tree/rtl/receiver/link_assembler.sv \
	  || { echo "release2-bench-bad: the design description does not pair the RTL with release 1.2 with the bench of 2.3"; exit 1; }
	printf '%s\n' 'include = ["signoff/receiver.limits.toml", "signoff/receiver.ports.toml"]' \
	  'design = "$(RELEASE2_BENCH_BAD)/receiver.json"' '' \
	  '[[macro]]' 'name = "RM_IHPSG13_1P_512x64_c2_bm_bist"' '' \
	  '[[macro]]' 'name = "tracker"' > $(RELEASE2_BENCH_BAD)/receiver.toml
	@status=0; \
	signoff run $(RELEASE2_BENCH_BAD)/receiver.toml -j $(JOBS) --only design,bench --out $(RELEASE2_BENCH_BAD)/out \
	  > $(RELEASE2_BENCH_BAD)/signoff.log 2>&1 || status=$$?; \
	log=$(RELEASE2_BENCH_BAD)/out/bench/run.test=$(RELEASE2_BAD_RUN).log; \
	release_message='STATUS release 1\.2, expected 2\.3$$'; \
	cat $(RELEASE2_BENCH_BAD)/signoff.log; \
	if [ $$status -ne 1 ]; then echo "release2-bench-bad: the sign-off ended with $$status, not 1"; exit 1; fi; \
	grep -q '^PASS  design' $(RELEASE2_BENCH_BAD)/signoff.log || { echo "release2-bench-bad: the design check did not pass"; exit 1; }; \
	[ -f "$$log" ] || { echo "release2-bench-bad: no log of the run $(RELEASE2_BAD_RUN)"; exit 1; }; \
	total=$$(sed -n 's/^BENCH FAIL \([0-9]*\) failures$$/\1/p' "$$log"); \
	[ -n "$$total" ] || { echo "release2-bench-bad: the run did not end with BENCH FAIL"; exit 1; }; \
	release=$$(grep -c "BENCH FAIL \[.*$$release_message" "$$log" || true); \
	replies=$$(sed -n 's/.*STATUS replies checked for release 2\.3 and 2 cells by 4 trackers: \([0-9]*\)$$/\1/p' "$$log"); \
	[ -n "$$replies" ] || { echo "release2-bench-bad: no count of STATUS replies in $$log"; exit 1; }; \
	if [ "$$release" -eq 0 ] || [ "$$release" -ne "$$replies" ] || [ "$$total" -ne "$$release" ]; then \
	  echo "release2-bench-bad: $$replies STATUS replies, $$release release failures of $$total in $$log"; exit 1; fi; \
	grep -m 1 'STATUS release' "$$log"; \
	echo "release2-bench-bad: the run $(RELEASE2_BAD_RUN) failed on the release number of all $$replies STATUS replies, as it must"

endif

ifndef RELEASE2_LEVEL

# The bench's tests of the mends of 2.x, each on the tree of 2.3 with its mend taken out again:
# the three tests of the ports on the tree without release2/port_faults.patch, timing_delay on the
# tree without the three patches of the timing loop, weak_beside_strong on the tree without
# release2/timing_loop_ramp.patch and release2/timing_loop_gate.patch, which is the loop of 2.1, and
# the two tests of weak cells beside strong ones on the tree without release2/timing_loop_ramp.patch
# alone, which is the loop of 2.2. Each run must end with BENCH FAIL and print its fault's message; a run that passes or
# ends without a verdict fails the target. release2-reset-bench-bad runs reset_sys on a copy whose link_rx_ready follows the reset
# a cycle late (tests/cases/checks/ready_late_bad.patch), which must fail on that check alone.
RELEASE2_MENDS_BAD := $(RELEASE2_BUILD)/mends_bad
RELEASE2_PORT_TESTS := status_collision cell_late counter_wrap
release2_mend_message_status_collision := no request left to answer
release2_mend_message_cell_late := MEAS position 2 .* cell 52/81
release2_mend_message_counter_wrap := MEAS for position 0 at symbol counter 1 was not due
release2_mend_message_timing_delay := timing slope off by
release2_mend_message_weak_beside_strong := weak cell lost
release2_mend_message_weak_delay_beside_strong := weak cell lost or delay missed:
release2_mend_message_weak_held_beside_strong := weak cell disturbed:
release2_mend_message_reset_sys := link_rx_ready is not low during rst_sys_n
release2_mend_message_search := no SEARCH_RESULT packet
release2_mend_message_search_stop := SEARCH_RESULT after the search was stopped

# runs of one tree: tree, output folder, tests; each leaves its log and exit code
define release2_bench_runs
	printf '%s\n' $(3) | xargs -P 4 -I TEST sh -c '$(SIMULATE) --top receiver_tb \
	  -I$(1)/tb -I$(1)/rtl/common $(KIT_MODELS) $(subst $(RELEASE2_TREE)/,$(1)/,$(RELEASE2_DESIGN_FILES)) \
	  +test=TEST > $(2)/TEST.log 2>&1; echo $$? > $(2)/TEST.code'
endef

# the verdict of each run in a folder: folder, tests
define release2_bench_bad_verdict
	@status=0; \
	for test in $(2); do \
	  log=$(1)/$$test.log; \
	  verdict=$$(grep '^BENCH \(PASS\|FAIL\)' $$log | tail -1); \
	  case "$$test" in \
	    status_collision) message='$(release2_mend_message_status_collision)';; \
	    cell_late) message='$(release2_mend_message_cell_late)';; \
	    counter_wrap) message='$(release2_mend_message_counter_wrap)';; \
	    timing_delay) message='$(release2_mend_message_timing_delay)';; \
	    weak_beside_strong) message='$(release2_mend_message_weak_beside_strong)';; \
	    weak_delay_beside_strong) message='$(release2_mend_message_weak_delay_beside_strong)';; \
	    weak_held_beside_strong) message='$(release2_mend_message_weak_held_beside_strong)';; \
	    reset_sys) message='$(release2_mend_message_reset_sys)';; \
	    search) message='$(release2_mend_message_search)';; \
	    search_stop) message='$(release2_mend_message_search_stop)';; \
	  esac; \
	  if [ "$${verdict%% *}" = BENCH ] && [ "$$verdict" != "BENCH PASS" ] && grep -q "^BENCH FAIL \[[0-9]*\] .*$$message" $$log; then \
	    echo "$$test fails on its bad tree, as it must:"; grep -m 1 "^BENCH FAIL \[[0-9]*\] .*$$message" $$log; \
	  else \
	    echo "$$test: $${verdict:-no verdict} on its bad tree, and no failure '$$message' ($$log)"; tail -3 $$log; status=1; \
	  fi; \
	done; exit $$status
endef

# The sign-off's bench takes at most 12 runs, so the timing loop's own tests run here: they must
# pass on the tree of 2.3, and release2-mends-bad runs them on the trees without the mends.
RELEASE2_WEAK_TESTS := weak_delay_beside_strong weak_held_beside_strong
RELEASE2_LOOP_TESTS := timing_delay weak_beside_strong $(RELEASE2_WEAK_TESTS)
.PHONY: release2-mends-bad release2-reset-bench-bad release2-search-bad release2-search-stop release2-timing-delay
release2-timing-delay: $(RELEASE2_TREE)/applied
	rm -rf $(RELEASE2_MENDS_BAD)/good && mkdir -p $(RELEASE2_MENDS_BAD)/good
	$(call release2_bench_runs,$(RELEASE2_TREE),$(RELEASE2_MENDS_BAD)/good,$(RELEASE2_LOOP_TESTS))
	@status=0; \
	for test in $(RELEASE2_LOOP_TESTS); do \
	  log=$(RELEASE2_MENDS_BAD)/good/$$test.log; \
	  grep -h "^\[[0-9]*\] $$test: \|^\[[0-9]*\] cell 289 from" $$log || true; \
	  if grep -q '^BENCH PASS$$' $$log; then echo "release2-timing-delay: $$test BENCH PASS"; \
	  else tail -5 $$log; echo "release2-timing-delay: $$test did not pass"; status=1; fi; \
	done; exit $$status

# the stop of a search, outside the sign-off's twelve runs for the same reason
release2-search-stop: $(RELEASE2_TREE)/applied
	rm -rf $(RELEASE2_MENDS_BAD)/search_good && mkdir -p $(RELEASE2_MENDS_BAD)/search_good
	$(call release2_bench_runs,$(RELEASE2_TREE),$(RELEASE2_MENDS_BAD)/search_good,search_stop)
	@log=$(RELEASE2_MENDS_BAD)/search_good/search_stop.log; \
	grep -h "^\[[0-9]*\] no SEARCH_RESULT in \|^\[[0-9]*\] SEARCH_RESULT " $$log || true; \
	if grep -q '^BENCH PASS$$' $$log; then echo "release2-search-stop: search_stop BENCH PASS"; \
	else tail -5 $$log; echo "release2-search-stop: search_stop did not pass"; exit 1; fi

release2-mends-bad: $(RELEASE2_TREE)/applied
	rm -rf $(RELEASE2_MENDS_BAD)
	for bad in ports timing gate ramp; do mkdir -p $(RELEASE2_MENDS_BAD)/$$bad/tree; \
	  tar cf - -C $(RELEASE2_TREE) rtl tb tests model | tar xf - -C $(RELEASE2_MENDS_BAD)/$$bad/tree; done
	patch -R -p1 -s -d $(RELEASE2_MENDS_BAD)/ports/tree < release2/port_faults.patch
	for mend in timing_loop_ramp timing_loop_gate timing_loop; do \
	  patch -R -p1 -s -d $(RELEASE2_MENDS_BAD)/timing/tree < release2/$$mend.patch || exit 1; done
	for mend in timing_loop_ramp timing_loop_gate; do \
	  patch -R -p1 -s -d $(RELEASE2_MENDS_BAD)/gate/tree < release2/$$mend.patch || exit 1; done
	patch -R -p1 -s -d $(RELEASE2_MENDS_BAD)/ramp/tree < release2/timing_loop_ramp.patch
	$(call release2_bench_runs,$(RELEASE2_MENDS_BAD)/ports/tree,$(RELEASE2_MENDS_BAD)/ports,$(RELEASE2_PORT_TESTS))
	$(call release2_bench_runs,$(RELEASE2_MENDS_BAD)/timing/tree,$(RELEASE2_MENDS_BAD)/timing,timing_delay)
	$(call release2_bench_runs,$(RELEASE2_MENDS_BAD)/gate/tree,$(RELEASE2_MENDS_BAD)/gate,weak_beside_strong)
	$(call release2_bench_runs,$(RELEASE2_MENDS_BAD)/ramp/tree,$(RELEASE2_MENDS_BAD)/ramp,$(RELEASE2_WEAK_TESTS))
	$(call release2_bench_bad_verdict,$(RELEASE2_MENDS_BAD)/ports,$(RELEASE2_PORT_TESTS))
	$(call release2_bench_bad_verdict,$(RELEASE2_MENDS_BAD)/timing,timing_delay)
	$(call release2_bench_bad_verdict,$(RELEASE2_MENDS_BAD)/gate,weak_beside_strong)
	$(call release2_bench_bad_verdict,$(RELEASE2_MENDS_BAD)/ramp,$(RELEASE2_WEAK_TESTS))

release2-reset-bench-bad: $(RELEASE2_TREE)/applied
	rm -rf $(RELEASE2_MENDS_BAD)/reset && mkdir -p $(RELEASE2_MENDS_BAD)/reset/tree
	tar cf - -C $(RELEASE2_TREE) rtl tb tests model | tar xf - -C $(RELEASE2_MENDS_BAD)/reset/tree
	patch -p1 -s -d $(RELEASE2_MENDS_BAD)/reset/tree < tests/cases/checks/ready_late_bad.patch
	$(call release2_bench_runs,$(RELEASE2_MENDS_BAD)/reset/tree,$(RELEASE2_MENDS_BAD)/reset,reset_sys)
	$(call release2_bench_bad_verdict,$(RELEASE2_MENDS_BAD)/reset,reset_sys)
	@total=$$(sed -n 's/^BENCH FAIL \([0-9]*\) failures$$/\1/p' $(RELEASE2_MENDS_BAD)/reset/reset_sys.log); \
	  others=$$(grep '^BENCH FAIL \[' $(RELEASE2_MENDS_BAD)/reset/reset_sys.log | grep -vc '$(release2_mend_message_reset_sys)' || true); \
	  if [ "$$others" != 0 ]; then echo "release2-reset-bench-bad: $$others other failures of $$total"; exit 1; fi

# The search tests on two copies whose SEARCH packet shows, with its valid pulse, the start flag of
# another packet: that of the configuration packet applied before it (tests/cases/checks/search_start_bad.patch),
# and that of the SEARCH packet before it (tests/cases/checks/search_flag_late_bad.patch). In search the
# restart after the repeated ALIGN then stops the search, and the run must fail on the missing
# SEARCH_RESULT. In search_stop, which runs on both copies, the stop starts a search, and the run must
# fail on its result.
release2-search-bad: $(RELEASE2_TREE)/applied
	rm -rf $(RELEASE2_MENDS_BAD)/search_start $(RELEASE2_MENDS_BAD)/search_late
	for bad in search_start search_late; do mkdir -p $(RELEASE2_MENDS_BAD)/$$bad/tree; \
	  tar cf - -C $(RELEASE2_TREE) rtl tb tests model | tar xf - -C $(RELEASE2_MENDS_BAD)/$$bad/tree; done
	patch -p1 -s -d $(RELEASE2_MENDS_BAD)/search_start/tree < tests/cases/checks/search_start_bad.patch
	patch -p1 -s -d $(RELEASE2_MENDS_BAD)/search_late/tree < tests/cases/checks/search_flag_late_bad.patch
	$(call release2_bench_runs,$(RELEASE2_MENDS_BAD)/search_start/tree,$(RELEASE2_MENDS_BAD)/search_start,search search_stop)
	$(call release2_bench_runs,$(RELEASE2_MENDS_BAD)/search_late/tree,$(RELEASE2_MENDS_BAD)/search_late,search_stop)
	$(call release2_bench_bad_verdict,$(RELEASE2_MENDS_BAD)/search_start,search search_stop)
	$(call release2_bench_bad_verdict,$(RELEASE2_MENDS_BAD)/search_late,search_stop)

endif

ifndef RELEASE2_LEVEL

# every chain of both finished netlists of 2.0, spare flops included
.PHONY: release2-scan-shift release2-scan-shift-tracker release2-scan-shift-receiver
release2-scan-shift: release2-scan-shift-tracker release2-scan-shift-receiver

release2-scan-shift-tracker: release2-finish-tracker
	@lengths=$$(sed -n 's/^scan chains: //p' $(RELEASE2_BUILD)/flow/tracker/place/log.txt); \
	set -- $$lengths; [ $$# -eq 2 ] || { echo "no chain lengths in the placement log"; exit 1; }; \
	$(SIMULATE) --top scan_shift_tb scripts/scan_shift_tb.sv $(RELEASE2_BUILD)/flow/tracker/final/tracker.v $(KIT_MODELS) \
		+chain0=$$1 +chain1=$$2 > $(RELEASE2_BUILD)/flow/tracker/scan_shift.log 2>&1 \
		|| { tail -5 $(RELEASE2_BUILD)/flow/tracker/scan_shift.log; exit 1; }
	@grep -h "shifts through" $(RELEASE2_BUILD)/flow/tracker/scan_shift.log

release2-scan-shift-receiver: release2-finish-receiver
	$(RELEASE2_MAKE) scan-shift-receiver

# the same shifts through the chains of the clock-tree plan's trial
.PHONY: release2-trial-scan-shift
release2-trial-scan-shift: release2-trial-finish-receiver
	@lengths=$$(sed -n 's/^scan chains: //p' $(RELEASE2_TRIAL_BUILD)/flow/tracker/place/log.txt); \
	set -- $$lengths; [ $$# -eq 2 ] || { echo "no chain lengths in the placement log"; exit 1; }; \
	$(SIMULATE) --top scan_shift_tb scripts/scan_shift_tb.sv $(RELEASE2_TRIAL_BUILD)/flow/tracker/final/tracker.v $(KIT_MODELS) \
		+chain0=$$1 +chain1=$$2 > $(RELEASE2_TRIAL_BUILD)/flow/tracker/scan_shift.log 2>&1 \
		|| { tail -5 $(RELEASE2_TRIAL_BUILD)/flow/tracker/scan_shift.log; exit 1; }
	@grep -h "shifts through" $(RELEASE2_TRIAL_BUILD)/flow/tracker/scan_shift.log
	$(RELEASE2_TRIAL_MAKE) scan-shift-receiver

endif

ifndef RELEASE2_LEVEL

# the checks beside the sign-off on the layouts of 2.0, with the spare check of its groups
RELEASE2_CHECKS := $(BUILD)/checks_2
RELEASE2_TRACKER_FINAL := $(RELEASE2_BUILD)/flow/tracker/final
RELEASE2_RECEIVER_FINAL := $(RELEASE2_BUILD)/flow_receiver/final
RELEASE2_CHECK_VARIABLES = CHECKS=$(RELEASE2_CHECKS) CLOCK_NOTE_RUN="release 2.3" CLOCK_BUDGET=2.3 \
	CHECK_TRACKER_LAYOUT=$(RELEASE2_TRACKER_FINAL)/tracker.def CHECK_RECEIVER_LAYOUT=$(RELEASE2_RECEIVER_FINAL)/receiver.def \
	CHECK_TRACKER_LEF=$(RELEASE2_TRACKER_FINAL)/tracker.lef \
	CHECK_TRACKER_LIB_slow=$(RELEASE2_TRACKER_FINAL)/tracker_slow.lib CHECK_TRACKER_LIB_fast=$(RELEASE2_TRACKER_FINAL)/tracker_fast.lib \
	CHECK_TRACKER_NETLIST=$(BUILD)/signoff/tracker_2/layout/final.v CHECK_RECEIVER_NETLIST=$(BUILD)/signoff/receiver_2/layout/final.v \
	CHECK_TRACKER_SPEF_slow=$(BUILD)/signoff/tracker_2/parasitics/slow_1p08V_125C.spef \
	CHECK_TRACKER_SPEF_fast=$(BUILD)/signoff/tracker_2/parasitics/fast_1p32V_m40C.spef \
	CHECK_RECEIVER_SPEF_slow=$(BUILD)/signoff/receiver_2/parasitics/slow_1p08V_125C.spef \
	CHECK_RECEIVER_SPEF_fast=$(BUILD)/signoff/receiver_2/parasitics/fast_1p32V_m40C.spef \
	CHECK_TRACKER_REPORT=$(BUILD)/signoff/tracker_2/report.json CHECK_RECEIVER_REPORT=$(BUILD)/signoff/receiver_2/report.json \
	CHECK_TRACKER_DEF=$(BUILD)/signoff/tracker_2/layout/final.def CHECK_RECEIVER_DEF=$(BUILD)/signoff/receiver_2/layout/final.def \
	CHECK_RTL="$(sort $(wildcard $(RELEASE2_TREE)/rtl/common/*.sv $(RELEASE2_TREE)/rtl/receiver/*.sv $(RELEASE2_TREE)/rtl/tracker/*.sv))" \
	RESET_FANOUT_NETLIST=$(RELEASE2_TRACKER_FINAL)/tracker.v \
	CHECK_SPARES_TRACKER=$(RELEASE2_TRACKER_FINAL)/tracker.def CHECK_SPARES_RECEIVER=$(RELEASE2_RECEIVER_FINAL)/receiver.def \
	CHECK_SPARES_TRACKER_LEF=$(RELEASE2_TRACKER_FINAL)/tracker.lef

.PHONY: checks-2
checks-2: release2-tree
	$(MAKE) --no-print-directory -k -f scripts/checks.mk checks spares $(RELEASE2_CHECK_VARIABLES)

# the clock-tree plan's trial: the checks beside the sign-off and the spare check against the budget of 2.0,
# from the trial's layouts and the sign-off runs named here
RELEASE2_TRIAL_TRACKER_RUN ?= tracker_2_tree
RELEASE2_TRIAL_RECEIVER_RUN ?= receiver_2_tree
RELEASE2_TRIAL_CHECK_VARIABLES = $(subst $(BUILD)/signoff/receiver_2/,$(BUILD)/signoff/$(RELEASE2_TRIAL_RECEIVER_RUN)/,$(subst \
	$(BUILD)/signoff/tracker_2/,$(BUILD)/signoff/$(RELEASE2_TRIAL_TRACKER_RUN)/,$(subst $(RELEASE2_BUILD)/flow,$(RELEASE2_TRIAL_BUILD)/flow,$(subst \
	CHECKS=$(RELEASE2_CHECKS),CHECKS=$(BUILD)/checks_2_trial,$(RELEASE2_CHECK_VARIABLES)))))
.PHONY: release2-trial-checks
release2-trial-checks: release2-tree
	$(MAKE) --no-print-directory -k -f scripts/checks.mk checks spares $(RELEASE2_TRIAL_CHECK_VARIABLES)

endif

ifndef RELEASE2_LEVEL

# the strict antenna deck on the assembled GDS of 2.0
.PHONY: antenna-receiver-2
antenna-receiver-2: release2-finish-receiver
	$(MAKE) --no-print-directory antenna-receiver ANTENNA=$(BUILD)/antenna_2 ANTENNA_GDS=$(RELEASE2_BUILD)/flow_receiver/final/receiver.gds

# the same deck on the assembled GDS of the clock-tree plan's trial
.PHONY: release2-trial-antenna
release2-trial-antenna: release2-trial-finish-receiver
	$(MAKE) --no-print-directory antenna-receiver ANTENNA=$(BUILD)/antenna_2_trial ANTENNA_GDS=$(RELEASE2_TRIAL_BUILD)/flow_receiver/final/receiver.gds

endif

ifndef RELEASE2_LEVEL

# The RTL bench of 2.0 from random power-up states of the receiver and its trackers: every
# register, latch and memory below the receiver starts from values drawn from the seed, as in the
# sign-off's gate-level runs, and each run must end with BENCH PASS and exit 0. A register behind
# a clock gate that stays shut through the reset takes an asynchronous reset only on an edge of the
# reset in simulation, so it keeps its drawn value when the reset starts low; the bench from its
# single start does not see that, and the gate-level runs see it only after layout.
# release2-powerup-bad takes the reset term out of the enable of one tracker gate
# (tests/cases/checks/powerup_bad.patch) and passes only if a run of its seeds ends with BENCH FAIL
# on a measurement and no run ends without a verdict.
RELEASE2_POWERUP := $(RELEASE2_BUILD)/powerup
RELEASE2_POWERUP_SEEDS ?= 1 2 3 4
RELEASE2_POWERUP_BAD_SEEDS ?= 2 3
RELEASE2_POWERUP_TEST ?= requests
# one period of the system clock in the bench's picoseconds
RELEASE2_POWERUP_SETTLE_PS := 8138
RELEASE2_DESIGN_FILES := $(shell python3 -c "import json; d = json.load(open('release2/receiver.json')); print(' '.join(d['files'] + d['bench']['files']))")

# runs of one tree: tree, output folder, seeds; each run leaves its log and exit code
define release2_powerup_runs
	rm -rf $(2) && mkdir -p $(2)
	printf '%s\n' $(3) | xargs -P 4 -I SEED sh -c '$(call simulate_powerup,SEED,receiver) --top receiver_tb \
	  -I$(1)/tb -I$(1)/rtl/common $(KIT_MODELS) $(subst $(RELEASE2_TREE)/,$(1)/,$(RELEASE2_DESIGN_FILES)) \
	  +test=$(RELEASE2_POWERUP_TEST) > $(2)/seedSEED.log 2>&1; echo $$? > $(2)/seedSEED.code'
endef

# the figures of a run's log: exit code, last verdict, assertion failures up to the first clock
# period of the system clock (before the reset has acted, judged by no check) and after it, and
# errors of any other kind; a failure whose time cannot be read counts as late
define release2_powerup_verdict
code=$$(cat $${log%.log}.code 2>/dev/null || echo none); \
verdict=$$(grep '^BENCH \(PASS\|FAIL\)' $$log | tail -1); \
set -- $$(awk -v settle=$(RELEASE2_POWERUP_SETTLE_PS) '/\[ProcAssertFail\]/ {failed = 1; next} \
  failed { failed = 0; if (match($$0, /Time: [0-9]+/)) { t = substr($$0, RSTART + 6, RLENGTH - 6) + 0; if (t <= settle) early++; else late++ } else late++ } \
  END { if (failed) late++; print early + 0, late + 0 }' $$log); early=$$1; late=$$2; \
other=$$(grep '^ERROR:' $$log | grep -vc 'ProcAssertFail' || true)
endef

.PHONY: release2-powerup release2-powerup-bad
release2-powerup: $(RELEASE2_TREE)/applied
	$(call release2_powerup_runs,$(RELEASE2_TREE),$(RELEASE2_POWERUP)/good,$(RELEASE2_POWERUP_SEEDS))
	@status=0; \
	for seed in $(RELEASE2_POWERUP_SEEDS); do \
	  log=$(RELEASE2_POWERUP)/good/seed$$seed.log; $(call release2_powerup_verdict); \
	  if [ "$$code" = 0 -o "$$code" = 1 ] && [ "$$verdict" = "BENCH PASS" ] && [ "$$late" = 0 ] && [ "$$other" = 0 ]; then \
	    echo "pass power-up seed $$seed, $(RELEASE2_POWERUP_TEST): $$verdict, $$early assertion failures before the reset acted"; \
	  else \
	    echo "fail power-up seed $$seed, $(RELEASE2_POWERUP_TEST): exit $$code, $${verdict:-no verdict}, $$late assertion failures after the reset acted, $$other other errors ($$log)"; \
	    grep -m 3 '^BENCH FAIL \[' $$log; tail -3 $$log; status=1; \
	  fi; \
	done; exit $$status

release2-powerup-bad: $(RELEASE2_TREE)/applied
	rm -rf $(RELEASE2_POWERUP)/bad_tree && mkdir -p $(RELEASE2_POWERUP)/bad_tree
	tar cf - -C $(RELEASE2_TREE) rtl tb | tar xf - -C $(RELEASE2_POWERUP)/bad_tree
	patch -p1 -s -d $(RELEASE2_POWERUP)/bad_tree < tests/cases/checks/powerup_bad.patch
	$(call release2_powerup_runs,$(RELEASE2_POWERUP)/bad_tree,$(RELEASE2_POWERUP)/bad,$(RELEASE2_POWERUP_BAD_SEEDS))
	@failed=0; status=0; \
	for seed in $(RELEASE2_POWERUP_BAD_SEEDS); do \
	  log=$(RELEASE2_POWERUP)/bad/seed$$seed.log; $(call release2_powerup_verdict); \
	  echo "bad case, seed $$seed: exit $$code, $${verdict:-no verdict}, $$late assertion failures after the reset acted, $$other other errors"; \
	  case "$$verdict" in \
	    "BENCH PASS") ;; \
	    "BENCH FAIL"*) grep -m 1 '^BENCH FAIL \[' $$log; \
	      if grep -q '^BENCH FAIL \[[0-9]*\] .*MEAS' $$log; then failed=1; fi;; \
	    *) tail -3 $$log; status=1;; \
	  esac; \
	  [ "$$code" = 0 -o "$$code" = 1 ] || status=1; \
	done; \
	[ $$status -eq 0 ] || { echo "release2-powerup-bad: a run of the bad case ended without a verdict"; exit 1; }; \
	[ $$failed -eq 1 ] || { echo "release2-powerup-bad: no run of the bad case failed on a measurement"; exit 1; }; \
	echo "release2-powerup-bad: the gate without its reset term fails the bench from a random power-up, as it must"

endif
