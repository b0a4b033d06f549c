# the tracker's own bench on the tree of 2.1, for rules of its ports that reach no port of the
# receiver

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
	  echo "tracker-bench: pass on the RTL of 2.1"; \
	else \
	  tail -12 $(TRACKER_BENCH)/good.log; \
	  echo "tracker-bench: fail on the RTL of 2.1, exit $$code ($(TRACKER_BENCH)/good.log)"; exit 1; \
	fi

# mutants and the message each must raise
TRACKER_MUTANTS := coast_flag reset_sync busy_window output_reset grid_word
tracker_message_coast_flag := coasting bit of slot 1 .* is [01], expected [01]$$
tracker_message_reset_sync := word offered at the second edge after the release of rst_sys_n .* left res_out
tracker_message_busy_window := cycle after a PASS_START with pilots of disabled slot 1 answered with opcode 4, expected 3
tracker_message_output_reset := res_out_valid still high 1 ns after rst_sys_n fell
tracker_message_grid_word := RE of slot 1 at antenna 1 subcarrier [0-9]* left res_out as

# one mutant on its own copy of the tree: name
define tracker_bench_bad_run
dir=$(TRACKER_BENCH)/$(1); rm -rf $$dir && mkdir -p $$dir/tree; \
tar cf - -C $(RELEASE2_TREE) rtl | tar xf - -C $$dir/tree; \
patch -p1 -s -d $$dir/tree < tests/tracker/$(1)_mutant.patch || exit 1; \
$(call tracker_bench_run,$$dir/tree,$$dir/bad.log); \
failed='$(tracker_message_$(1))'; \
if [ $$code -ne 0 ] && grep -q "$$failed" $$dir/bad.log; then \
  grep -o "$$failed" $$dir/bad.log | sed 's/^/  /'; \
  echo "tracker-bench-bad: $(1) fails the bench, exit $$code, as it must"; \
else \
  tail -12 $$dir/bad.log; \
  echo "tracker-bench-bad: $(1) did not fail the bench with its own message, exit $$code ($$dir/bad.log)"; status=1; \
fi
endef

# Each mutant runs on its own copy of the tree, one after the other, and every one must fail.
tracker-bench-bad: $(RELEASE2_TREE)/applied
	@status=0; \
	$(foreach mutant,$(TRACKER_MUTANTS),$(call tracker_bench_bad_run,$(mutant)); ) \
	exit $$status

endif
