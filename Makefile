SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.DEFAULT_GOAL := help

BUILD := build
JOBS ?= 8

-include tools/tools.mk
-include flow/flow.mk
-include flow/receiver.mk
-include flow/eco.mk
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

ci: ci-function ci-flow ci-early checks-bad antenna-bad

# every level from its sources to GDS, the sign-off of each with its figures recorded in runs/,
# then the project's own checks, the strict antenna check of the assembled GDS, the scan shift
# through every chain of both levels and the hand-off; every step runs, and the target fails if
# any of them failed
# The antenna deck takes about as long as the receiver's sign-off, so it runs beside it.
.PHONY: signoff release release-tracker release-receiver
signoff:
	@status=0; \
	$(MAKE) signoff-tracker SIGNOFF_FLAGS=--record || status=1; \
	$(MAKE) finish-receiver || status=1; \
	( $(MAKE) antenna-receiver > $(BUILD)/antenna_receiver.log 2>&1 ) & antenna=$$!; \
	$(MAKE) signoff-receiver SIGNOFF_FLAGS=--record || status=1; \
	$(MAKE) -k checks || status=1; \
	$(MAKE) scan-shift-tracker scan-shift-receiver || status=1; \
	$(MAKE) handoff || status=1; \
	wait $$antenna || status=1; \
	cat $(BUILD)/antenna_receiver.log; \
	exit $$status

# the release bars on the layouts of the last make signoff, once its record is committed; the
# receiver reads the tracker's passing report of that run, so both may run at once
release: release-tracker release-receiver

release-tracker:
	signoff run signoff/tracker.toml -j $(FLOW_THREADS) --release --out $(BUILD)/signoff/release/tracker

release-receiver:
	signoff run signoff/receiver.toml -j $(RECEIVER_THREADS) --release --out $(BUILD)/signoff/release/receiver
