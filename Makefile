SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.DEFAULT_GOAL := help

BUILD := build
JOBS ?= 8

-include tools/tools.mk
-include flow/flow.mk
-include flow/receiver.mk
-include flow/eco.mk
-include flow/metal.mk
-include eco/function.mk
-include model/model.mk
-include scripts/checks.mk
-include scripts/antenna.mk
-include scripts/handoff.mk
-include scripts/size.mk

.PHONY: help ci ci-function ci-early lock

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

ci: ci-function ci-function-eco eco-model-test eco-bench-bad ci-flow ci-early checks-bad antenna-bad

# both releases of every level from their sources to GDS, the sign-off of each with its figures
# recorded in runs/, then the project's own checks on both releases, the strict antenna check of
# the assembled GDS of 1.1, the scan shift through every chain and the hand-off of 1.1; every
# step runs, and the target fails if any of them failed
# The levels of 1.0 and 1.1 are signed off side by side, each level's pair once its partition is
# built, and the antenna deck runs beside the receivers. The runs are started directly, so that
# no two makes check the same stage's digest at once.
SIGNOFF_RUN = signoff run signoff/$(1).toml -j $(2) --out $(BUILD)/signoff/$(1) $(SIGNOFF_FLAGS)

.PHONY: signoff release release-tracker release-receiver release-tracker-eco release-receiver-eco
signoff: SIGNOFF_FLAGS = --record
signoff:
	@status=0; \
	$(MAKE) finish-tracker finish-receiver finish-tracker-eco finish-receiver-eco eco-tree || status=1; \
	( $(call SIGNOFF_RUN,tracker,$(FLOW_THREADS)) > $(BUILD)/signoff_tracker.log 2>&1 ) & first=$$!; \
	$(call SIGNOFF_RUN,tracker_eco,$(FLOW_THREADS)) || status=1; \
	wait $$first || status=1; \
	cat $(BUILD)/signoff_tracker.log; \
	( $(MAKE) antenna-receiver-eco > $(BUILD)/antenna_receiver.log 2>&1 ) & antenna=$$!; \
	( $(call SIGNOFF_RUN,receiver,$(RECEIVER_THREADS)) > $(BUILD)/signoff_receiver.log 2>&1 ) & first=$$!; \
	$(call SIGNOFF_RUN,receiver_eco,$(RECEIVER_THREADS)) || status=1; \
	wait $$first || status=1; \
	cat $(BUILD)/signoff_receiver.log; \
	$(MAKE) -k checks || status=1; \
	$(MAKE) checks-eco || status=1; \
	$(MAKE) scan-shift-tracker scan-shift-receiver scan-shift-tracker-eco scan-shift-receiver-eco || status=1; \
	$(MAKE) handoff || status=1; \
	wait $$antenna || status=1; \
	cat $(BUILD)/antenna_receiver.log; \
	exit $$status

# the release bars on the layouts of the last make signoff, once its record is committed; each
# receiver reads the passing report of its tracker of that run, so all four may run at once
release: release-tracker release-receiver release-tracker-eco release-receiver-eco

release-tracker:
	signoff run signoff/tracker.toml -j $(FLOW_THREADS) --release --out $(BUILD)/signoff/release/tracker

release-receiver:
	signoff run signoff/receiver.toml -j $(RECEIVER_THREADS) --release --out $(BUILD)/signoff/release/receiver

release-tracker-eco:
	signoff run signoff/tracker_eco.toml -j $(FLOW_THREADS) --release --out $(BUILD)/signoff/release/tracker_eco

release-receiver-eco: eco-tree
	signoff run signoff/receiver_eco.toml -j $(RECEIVER_THREADS) --release --out $(BUILD)/signoff/release/receiver_eco
