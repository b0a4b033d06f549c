# the tracker's own bench on the tree of 2.0, for the coasting bit of state word 0, which reaches
# no port of the receiver

ifndef RELEASE2_LEVEL

TRACKER_BENCH := $(BUILD)/tracker_bench
TRACKER_BENCH_SEED ?= 1

# one run from a random power-up of the tracker: tree, log
# The tree's sources are shell patterns, since the bad tree is written in the same recipe.
define tracker_bench_run
code=0; $(call simulate_powerup,$(TRACKER_BENCH_SEED),tracker) --top tracker_tb tests/tracker/tracker_tb.sv \
	  $(KIT_MODELS) $(1)/rtl/common/*.sv $(1)/rtl/tracker/*.sv > $(2) 2>&1 || code=$$?
endef

.PHONY: tracker-bench tracker-bench-bad

tracker-bench: $(RELEASE2_TREE)/applied
	@mkdir -p $(TRACKER_BENCH)
	@$(call tracker_bench_run,$(RELEASE2_TREE),$(TRACKER_BENCH)/good.log); \
	if [ $$code -eq 0 ] && grep -q '^TRACKER BENCH PASS$$' $(TRACKER_BENCH)/good.log; then \
	  echo "tracker-bench: pass on the RTL of 2.0"; \
	else \
	  tail -12 $(TRACKER_BENCH)/good.log; \
	  echo "tracker-bench: fail on the RTL of 2.0, exit $$code ($(TRACKER_BENCH)/good.log)"; exit 1; \
	fi

# the coast flag of slot 1 loaded from the last PASS_START at every edge of the flag gate, which
# must fail the bench on that flag
tracker-bench-bad: $(RELEASE2_TREE)/applied
	rm -rf $(TRACKER_BENCH)/bad_tree && mkdir -p $(TRACKER_BENCH)/bad_tree
	tar cf - -C $(RELEASE2_TREE) rtl | tar xf - -C $(TRACKER_BENCH)/bad_tree
	patch -p1 -s -d $(TRACKER_BENCH)/bad_tree < tests/tracker/coast_flag_mutant.patch
	@$(call tracker_bench_run,$(TRACKER_BENCH)/bad_tree,$(TRACKER_BENCH)/bad.log); \
	failed='coasting bit of slot 1 .* is [01], expected [01]$$'; \
	grep -o "$$failed" $(TRACKER_BENCH)/bad.log || true; \
	if [ $$code -eq 0 ] || ! grep -q "$$failed" $(TRACKER_BENCH)/bad.log; then \
	  tail -12 $(TRACKER_BENCH)/bad.log; \
	  echo "tracker-bench-bad: the bench did not fail on the coasting bit of slot 1, exit $$code ($(TRACKER_BENCH)/bad.log)"; exit 1; \
	fi; \
	echo "tracker-bench-bad: the changed coast flag fails the bench, exit $$code, as it must"

endif
