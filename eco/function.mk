BUILD ?= build
ECO_SIGNOFF ?= signoff/receiver_eco.toml
ECO_BENCH_BAD := $(BUILD)/eco/bench_bad
ECO_BAD_RUN := reset_nav

.PHONY: ci-function-eco eco-bench-bad eco-model-test

ci-function-eco: eco-tree
	signoff run $(ECO_SIGNOFF) -j $(JOBS) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci/receiver_eco

eco-model-test: eco-tree
	cd $(ECO_TREE) && for test in model/test_*.py; do python3 $$test || exit 1; done

# the patched bench on the RTL of 1.0, whose STATUS word 4 has 0 above the enabled positions
# The run passes the sign-off's design check and must fail in the bench on the release number alone, so any
# other failure, or a run that does not fail, fails the target.
eco-bench-bad: eco-tree
	rm -rf $(ECO_BENCH_BAD)
	mkdir -p $(ECO_BENCH_BAD)
	sed -e 's#"tb/#"$(ECO_TREE)/tb/#' -e 's#"tb"#"$(ECO_TREE)/tb"#' \
	  -e 's#"tests/cases"#"$(ECO_TREE)/tests/cases"#' -e 's#"model/#"$(ECO_TREE)/model/#' \
	  -e '/"+test=/{/"+test=$(ECO_BAD_RUN)"/!d;s/,$$//}' design.json > $(ECO_BENCH_BAD)/receiver.json
	printf '%s\n' 'include = ["signoff/receiver.limits.toml", "signoff/receiver.ports.toml"]' \
	  'design = "$(ECO_BENCH_BAD)/receiver.json"' '' \
	  '[[macro]]' 'name = "RM_IHPSG13_1P_512x64_c2_bm_bist"' '' \
	  '[[macro]]' 'name = "tracker"' > $(ECO_BENCH_BAD)/receiver.toml
	@status=0; \
	signoff run $(ECO_BENCH_BAD)/receiver.toml -j $(JOBS) --only design,bench --out $(ECO_BENCH_BAD)/out \
	  > $(ECO_BENCH_BAD)/signoff.log 2>&1 || status=$$?; \
	log=$(ECO_BENCH_BAD)/out/bench/run.test=$(ECO_BAD_RUN).log; \
	cat $(ECO_BENCH_BAD)/signoff.log; \
	if [ $$status -ne 1 ]; then echo "eco-bench-bad: the sign-off ended with $$status, not 1"; exit 1; fi; \
	grep -q '^PASS  design' $(ECO_BENCH_BAD)/signoff.log || { echo "eco-bench-bad: the design check did not pass"; exit 1; }; \
	[ -f "$$log" ] || { echo "eco-bench-bad: no log of the run $(ECO_BAD_RUN)"; exit 1; }; \
	release=$$(grep -c 'BENCH FAIL \[.*STATUS release 0\.0, expected ' "$$log" || true); \
	other=$$(grep 'BENCH FAIL \[' "$$log" | grep -vc 'STATUS release 0\.0, expected ' || true); \
	grep -q '^BENCH FAIL [0-9]* failures$$' "$$log" || { echo "eco-bench-bad: the run did not end with BENCH FAIL"; exit 1; }; \
	if [ "$$release" -eq 0 ] || [ "$$other" -ne 0 ]; then \
	  echo "eco-bench-bad: $$release release failures and $$other others in $$log"; exit 1; fi; \
	grep -m 1 'STATUS release' "$$log"; \
	echo "eco-bench-bad: the run $(ECO_BAD_RUN) failed on the release number of $$release STATUS replies, as it must"
