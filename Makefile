SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.DEFAULT_GOAL := help

BUILD := build
JOBS ?= 8

-include tools/tools.mk
-include tools/equivalence.mk
-include flow/flow.mk
-include flow/receiver.mk
-include flow/eco.mk
-include flow/metal.mk
-include flow/release2.mk
-include tests/tracker/tracker_bench.mk
-include flow/congestion.mk
-include eco/function.mk
-include eco/metal/function.mk
-include model/model.mk
-include scripts/checks.mk
-include scripts/antenna.mk
-include scripts/top_metal2.mk
-include scripts/handoff.mk
-include scripts/size.mk
-include scripts/hold_views.mk
-include flow/power_estimate.mk

.PHONY: help ci ci-1x ci-function ci-early ci-function-2 ci-function-tracker-2 ci-function-receiver-2 ci-flow-2 ci-early-2 lock

help:
	@echo "make ci          the checks that run on every landing"
	@echo "make model       the protocol models (outside CI)"
	@echo "make signoff     every level from a clean checkout to GDS, then sign-off"

lock:
	signoff lock

# function checks of both levels, each in its own report folder
ci-function:
	signoff run signoff/tracker.toml -j $(JOBS) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci/tracker
	signoff run signoff/receiver.toml -j $(JOBS) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci/receiver

# constraints of both levels before routing: the placed tracker and the receiver's netlist
ci-early: $(BUILD)/flow/tracker/place/place.odb $(BUILD)/flow/receiver/synth/receiver.v
	signoff run signoff/tracker.toml -j $(JOBS) --early $(BUILD)/flow/tracker/place/place.def --out $(BUILD)/signoff/ci/tracker_early
	signoff run signoff/receiver.toml -j $(JOBS) --early $(BUILD)/flow/receiver/synth/receiver.v --out $(BUILD)/signoff/ci/receiver_early

# the checks of every landing, on release 2.3
# The trees come first; then four groups run side by side, each into a log of its own: the
# tracker's function checks with mutants; the receiver's, the model and the bench's bad input;
# the RTL bench from random power-up states, the tracker's own bench, the tests of the mends of
# 2.1 to 2.3 on the trees without them, the reset checks' bad copy, the stop of a search and the
# search tests' bad copies, with their bad inputs; the flow through placement with the placed
# tracker's proof against its RTL, the early sign-off and the bad inputs of the own checks. Every
# group runs to its end, and the target fails if any of them failed.
# The proofs of 2.0 against the RTL of 1.2 (release2-equivalence) apply to 2.0 alone and run at
# 604dbee.
# The receiver's mutants are the longest step (2,214 s at 4 threads on an idle machine, against
# 1,728 s for the tracker's), so the receiver's group takes the larger share of the 15 cores; on
# an idle machine CI took 1,594 s on release 2.3 at 23d85b2, with 1,537 s and 1,372 s for the two
# groups' mutants (1,337 s at 7a951c0; 1,519 s on 2.2)
CI_TRACKER_JOBS ?= 5
CI_RECEIVER_JOBS ?= 7
ci:
	$(MAKE) release2-tree metal-tree
	@status=0; \
	( $(MAKE) ci-function-tracker-2 JOBS=$(CI_TRACKER_JOBS) > $(BUILD)/ci_tracker.log 2>&1 ) & tracker=$$!; \
	( $(MAKE) ci-function-receiver-2 release2-model-test release2-bench-bad JOBS=$(CI_RECEIVER_JOBS) > $(BUILD)/ci_receiver.log 2>&1 ) & receiver=$$!; \
	( $(MAKE) release2-powerup release2-powerup-bad tracker-bench tracker-bench-bad release2-timing-delay release2-mends-bad release2-reset-bench-bad release2-search-stop release2-search-bad \
	  > $(BUILD)/ci_powerup.log 2>&1 ) & powerup=$$!; \
	( $(MAKE) ci-flow-2 ci-early-2 \
	  && $(MAKE) checks-bad antenna-bad top-metal2-space-bad CHECK_BAD_PLACED=$(RELEASE2_BUILD)/flow/tracker/place/place.def ) \
	  > $(BUILD)/ci_flow.log 2>&1 & flow=$$!; \
	wait $$tracker || { status=1; echo "ci: the tracker's function group failed"; }; \
	wait $$receiver || { status=1; echo "ci: the receiver's function group failed"; }; \
	wait $$powerup || { status=1; echo "ci: the power-up group failed"; }; \
	wait $$flow || { status=1; echo "ci: the flow group failed"; }; \
	for log in tracker receiver powerup flow; do echo "==== $$log"; cat $(BUILD)/ci_$$log.log; done; \
	exit $$status

# the same checks on releases 1.0 to 1.2
ci-1x: ci-function ci-function-metal eco-model-test eco-bench-bad metal-model-test metal-bench-bad ci-flow ci-early checks-bad antenna-bad

ci-function-2: ci-function-tracker-2 ci-function-receiver-2

ci-function-tracker-2: release2-tree
	signoff run signoff/tracker_2.toml -j $(JOBS) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci/tracker_2

ci-function-receiver-2: release2-tree
	signoff run signoff/receiver_2.toml -j $(JOBS) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci/receiver_2

ci-flow-2: release2-ci-flow

ci-early-2: release2-place-tracker release2-synth-receiver
	signoff run signoff/tracker_2.toml -j $(JOBS) --early $(RELEASE2_BUILD)/flow/tracker/place/place.def --out $(BUILD)/signoff/ci/tracker_2_early
	signoff run signoff/receiver_2.toml -j $(JOBS) --early $(RELEASE2_BUILD)/flow/receiver/synth/receiver.v --out $(BUILD)/signoff/ci/receiver_2_early

# release 2.3 from a clean checkout to GDS at both levels, with the layouts of 1.1 and 1.2 that its
# frozen checks compare with; both sign-offs with the figures recorded, the checks beside the
# sign-off, the scan shift, the strict antenna deck and the hand-off. The function of 2.3 differs
# from that of 1.2 by the mends of 2.1 to 2.3, so the proofs against 1.2 (release2-equivalence) are
# not part of it
signoff: SIGNOFF_FLAGS = --record
signoff:
	@status=0; \
	$(MAKE) finish-tracker-eco finish-receiver-metal release2-finish-tracker release2-finish-receiver || status=1; \
	( $(MAKE) antenna-receiver-2 > $(BUILD)/antenna_receiver_2.log 2>&1 ) & antenna=$$!; \
	$(call SIGNOFF_RUN,tracker_2,$(FLOW_THREADS)) || status=1; \
	$(call SIGNOFF_RUN,receiver_2,$(RECEIVER_THREADS)) || status=1; \
	$(MAKE) -k checks-2 || status=1; \
	$(MAKE) release2-scan-shift || status=1; \
	$(MAKE) power-report-2 || status=1; \
	$(MAKE) handoff || status=1; \
	wait $$antenna || status=1; \
	cat $(BUILD)/antenna_receiver_2.log; \
	exit $$status

# releases 1.0 to 1.2 at every level from their sources to GDS, the sign-off of each with its figures
# recorded in runs/, then the project's own checks on each release, the strict antenna check of
# the assembled GDS of 1.1 and 1.2, the scan shift through every chain and the hand-off of 1.2;
# every step runs, and the target fails if any of them failed
# The trackers of 1.0 and 1.1 are signed off side by side, and then the three receivers, with
# the antenna decks beside them. The makes started side by side check the same stages' digests,
# which each checks with a temporary file of its own (flow/flow.mk).
SIGNOFF_RUN = signoff run signoff/$(1).toml -j $(2) --out $(BUILD)/signoff/$(1) $(SIGNOFF_FLAGS)

.PHONY: signoff signoff-1x release release-1x release-trial release-tracker-2-tree release-receiver-2-tree release-tracker release-receiver release-tracker-eco release-receiver-eco \
	release-receiver-metal release-tracker-2 release-receiver-2
signoff-1x: SIGNOFF_FLAGS = --record
signoff-1x:
	@status=0; \
	$(MAKE) finish-tracker finish-receiver finish-tracker-eco finish-receiver-eco eco-tree \
		finish-receiver-metal metal-tree route-diff-metal || status=1; \
	( $(call SIGNOFF_RUN,tracker,$(FLOW_THREADS)) > $(BUILD)/signoff_tracker.log 2>&1 ) & first=$$!; \
	$(call SIGNOFF_RUN,tracker_eco,$(FLOW_THREADS)) || status=1; \
	wait $$first || status=1; \
	cat $(BUILD)/signoff_tracker.log; \
	( $(MAKE) antenna-receiver-eco > $(BUILD)/antenna_receiver.log 2>&1 ) & antenna=$$!; \
	( $(MAKE) antenna-receiver-metal > $(BUILD)/antenna_receiver_metal.log 2>&1 ) & antenna_metal=$$!; \
	( $(call SIGNOFF_RUN,receiver,$(RECEIVER_THREADS)) > $(BUILD)/signoff_receiver.log 2>&1 ) & first=$$!; \
	( $(call SIGNOFF_RUN,receiver_eco,$(RECEIVER_THREADS)) > $(BUILD)/signoff_receiver_eco.log 2>&1 ) & second=$$!; \
	$(call SIGNOFF_RUN,receiver_metal,$(RECEIVER_THREADS)) || status=1; \
	wait $$first || status=1; \
	wait $$second || status=1; \
	cat $(BUILD)/signoff_receiver.log $(BUILD)/signoff_receiver_eco.log; \
	$(MAKE) -k checks || status=1; \
	$(MAKE) checks-eco || status=1; \
	$(MAKE) checks-metal || status=1; \
	$(MAKE) scan-shift-tracker scan-shift-receiver scan-shift-tracker-eco scan-shift-receiver-eco \
		scan-shift-receiver-metal || status=1; \
	$(MAKE) handoff-1.2 || status=1; \
	wait $$antenna || status=1; \
	wait $$antenna_metal || status=1; \
	cat $(BUILD)/antenna_receiver.log $(BUILD)/antenna_receiver_metal.log; \
	exit $$status

# the release bars on the layouts of the last make signoff, once its record is committed; each
# receiver reads the passing report of its tracker of that run, so both levels may run at once,
# and the five configurations of 1.x likewise after make signoff-1x
release: release-tracker-2 release-receiver-2

release-1x: release-tracker release-receiver release-tracker-eco release-receiver-eco release-receiver-metal

release-tracker-2: release2-tree
	signoff run signoff/tracker_2.toml -j $(FLOW_THREADS) --release --out $(BUILD)/signoff/release/tracker_2

release-receiver-2: release2-tree
	signoff run signoff/receiver_2.toml -j $(RECEIVER_THREADS) --release --out $(BUILD)/signoff/release/receiver_2

# the same bars on the clock-tree plan's trial, after its sign-offs (make release2-trial-signoff-full)
release-trial: release-tracker-2-tree release-receiver-2-tree

release-tracker-2-tree: release2-tree
	signoff run signoff/tracker_2_tree.toml -j $(FLOW_THREADS) --release --out $(BUILD)/signoff/release/tracker_2_tree

release-receiver-2-tree: release2-tree
	signoff run signoff/receiver_2_tree.toml -j $(RECEIVER_THREADS) --release --out $(BUILD)/signoff/release/receiver_2_tree

release-tracker:
	signoff run signoff/tracker.toml -j $(FLOW_THREADS) --release --out $(BUILD)/signoff/release/tracker

release-receiver:
	signoff run signoff/receiver.toml -j $(RECEIVER_THREADS) --release --out $(BUILD)/signoff/release/receiver

release-tracker-eco:
	signoff run signoff/tracker_eco.toml -j $(FLOW_THREADS) --release --out $(BUILD)/signoff/release/tracker_eco

release-receiver-eco: eco-tree
	signoff run signoff/receiver_eco.toml -j $(RECEIVER_THREADS) --release --out $(BUILD)/signoff/release/receiver_eco

release-receiver-metal: metal-tree
	signoff run signoff/receiver_metal.toml -j $(RECEIVER_THREADS) --release --out $(BUILD)/signoff/release/receiver_metal
