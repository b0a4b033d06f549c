METAL_SIGNOFF ?= signoff/receiver_metal.toml
METAL_BENCH_BAD := $(BUILD)/metal/bench_bad
METAL_BAD_RUN := reset_nav

.PHONY: ci-function-metal metal-bench-bad metal-model-test

ci-function-metal: metal-tree
	signoff run $(METAL_SIGNOFF) -j $(JOBS) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci/receiver_metal

metal-model-test: metal-tree
	cd $(METAL_TREE) && for test in model/test_*.py; do python3 $$test || exit 1; done

# the bench of 1.2 on the RTL of 1.1, whose STATUS word 4 has release 1.1 and 0 in bits 15:8
# The run passes the design check and must fail in the bench on the release number and the capacity
# alone, both in every reply. Any other failure, a failure past those the bench prints, or a run that
# does not fail, fails the target.
metal-bench-bad: eco-tree metal-tree
	rm -rf $(METAL_BENCH_BAD)
	mkdir -p $(METAL_BENCH_BAD)
	sed -e 's#"build/metal/tree/rtl/#"$(ECO_TREE)/rtl/#' -e 's#"build/metal/tree/#"$(METAL_TREE)/#' \
	  -e '/"+test=/{/"+test=$(METAL_BAD_RUN)"/!d;s/,$$//}' eco/metal/receiver.json > $(METAL_BENCH_BAD)/receiver.json
	@grep -q '"$(ECO_TREE)/rtl/receiver/link_assembler.sv"' $(METAL_BENCH_BAD)/receiver.json \
	  && grep -q '"$(METAL_TREE)/tb/receiver_tb.sv"' $(METAL_BENCH_BAD)/receiver.json \
	  && ! grep -q '"$(METAL_TREE)/rtl/' $(METAL_BENCH_BAD)/receiver.json \
	  || { echo "metal-bench-bad: the design description does not pair the RTL of 1.1 with the bench of 1.2"; exit 1; }
	printf '%s\n' 'include = ["signoff/receiver.limits.toml", "signoff/receiver.ports.toml"]' \
	  'design = "$(METAL_BENCH_BAD)/receiver.json"' '' \
	  '[[macro]]' 'name = "RM_IHPSG13_1P_512x64_c2_bm_bist"' '' \
	  '[[macro]]' 'name = "tracker"' > $(METAL_BENCH_BAD)/receiver.toml
	@status=0; \
	signoff run $(METAL_BENCH_BAD)/receiver.toml -j $(JOBS) --only design,bench --out $(METAL_BENCH_BAD)/out \
	  > $(METAL_BENCH_BAD)/signoff.log 2>&1 || status=$$?; \
	log=$(METAL_BENCH_BAD)/out/bench/run.test=$(METAL_BAD_RUN).log; \
	release_message='STATUS release 1\.1, expected 1\.2$$'; \
	capacity_message='STATUS capacity 0 cells by 0 trackers, expected 2 by 4$$'; \
	cat $(METAL_BENCH_BAD)/signoff.log; \
	if [ $$status -ne 1 ]; then echo "metal-bench-bad: the sign-off ended with $$status, not 1"; exit 1; fi; \
	grep -q '^PASS  design' $(METAL_BENCH_BAD)/signoff.log || { echo "metal-bench-bad: the design check did not pass"; exit 1; }; \
	[ -f "$$log" ] || { echo "metal-bench-bad: no log of the run $(METAL_BAD_RUN)"; exit 1; }; \
	total=$$(sed -n 's/^BENCH FAIL \([0-9]*\) failures$$/\1/p' "$$log"); \
	[ -n "$$total" ] || { echo "metal-bench-bad: the run did not end with BENCH FAIL"; exit 1; }; \
	release=$$(grep -c "BENCH FAIL \[.*$$release_message" "$$log" || true); \
	capacity=$$(grep -c "BENCH FAIL \[.*$$capacity_message" "$$log" || true); \
	other=$$(grep 'BENCH FAIL \[' "$$log" | grep -v -e "$$release_message" -e "$$capacity_message" | wc -l || true); \
	replies=$$(sed -n 's/.*STATUS replies checked for release 1\.2 and 2 cells by 4 trackers: \([0-9]*\)$$/\1/p' "$$log"); \
	[ -n "$$replies" ] || { echo "metal-bench-bad: no count of STATUS replies in $$log"; exit 1; }; \
	if [ "$$release" -eq 0 ] || [ "$$capacity" -eq 0 ] || [ "$$other" -ne 0 ]; then \
	  echo "metal-bench-bad: $$release release failures, $$capacity capacity failures and $$other others in $$log"; exit 1; fi; \
	if [ "$$release" -ne "$$replies" ] || [ "$$capacity" -ne "$$replies" ] || [ "$$total" -ne $$((release + capacity)) ]; then \
	  echo "metal-bench-bad: $$replies STATUS replies, $$release release and $$capacity capacity failures of $$total in $$log"; exit 1; fi; \
	grep -m 1 'STATUS release' "$$log"; \
	grep -m 1 'STATUS capacity' "$$log"; \
	echo "metal-bench-bad: the run $(METAL_BAD_RUN) failed on the release number and the capacity of all $$replies STATUS replies, as it must"
