ifndef BUILD
SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
BUILD ?= build
endif

ANTENNA ?= $(BUILD)/antenna
ANTENNA_GDS ?= $(BUILD)/flow_receiver/final/receiver.gds
ANTENNA_TOP ?= receiver
ANTENNA_CELLS ?= tracker RM_IHPSG13_1P_512x64_c2_bm_bist
ANTENNA_THREADS ?= 2
ANTENNA_TIMEOUT ?= 3h
ANTENNA_STANDING ?= 220
ANTENNA_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_CASE := tests/cases/checks/antenna_bad.py
ANTENNA_CASE_FINDING := ^fail  antenna: 6 gate shapes with markers, 2 of them
KLAYOUT ?= klayout

.PHONY: antenna-receiver antenna-bad

# The kit's deck takes a gate as protected when a diode joins its net at any level, even one
# that only a higher metal reaches. The strict copy counts each layer's ratio until a diode is
# joined by that layer or below, and judges every gate against the unprotected limit.
# KLayout takes a relative report path from the input's folder and only logs a failed save,
# with exit code 0, so the paths are absolute and its ERROR lines fail the check.
define antenna_check
	@mkdir -p $(4)
	@rm -f $(4)/strict.drc $(4)/antenna.lyrdb $(4)/antenna.log $(4)/klayout.log $(4)/usage.txt
	@sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
		-e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $(ANTENNA_DECKS)/antenna.drc > $(4)/strict.drc
	@grep -q "put('has_diode', 0)" $(4)/strict.drc && grep -q '{ "d" => diode, var => ' $(4)/strict.drc \
		&& grep -q 'area(d) > 0.16 ? 0 : area(#{var})' $(4)/strict.drc && grep -q "^script_dir = '$(ANTENNA_DECKS)'" $(4)/strict.drc \
		|| { echo "fail  antenna: the kit's antenna.drc no longer takes the strict edit"; exit 1; }
	@echo "antenna: strict deck on $(1), top $(2)"
	@code=0; /usr/bin/time -v -o $(4)/usage.txt timeout $(ANTENNA_TIMEOUT) $(KLAYOUT) -b -r $(abspath $(4))/strict.drc \
		-rd input=$(abspath $(1)) -rd topcell=$(2) -rd report=$(abspath $(4))/antenna.lyrdb -rd log=$(abspath $(4))/antenna.log \
		-rd threads=$(ANTENNA_THREADS) -rd run_mode=deep > $(4)/klayout.log 2>&1 || code=$$?; \
	grep -h -e 'Elapsed (wall' -e 'Maximum resident' $(4)/usage.txt | sed 's/^\s*/  /' || true; \
	if [ $$code -eq 124 ]; then echo "fail  antenna: no result within $(ANTENNA_TIMEOUT)"; exit 1; fi; \
	if [ $$code -ne 0 ]; then tail -5 $(4)/klayout.log; echo "fail  antenna: the deck stopped with code $$code"; exit 1; fi; \
	if grep -q '^ERROR' $(4)/klayout.log; then grep -m 3 '^ERROR' $(4)/klayout.log; echo "fail  antenna: the deck reported an error"; exit 1; fi
	@$(PYTHON_EXE) scripts/antenna_report.py --report $(4)/antenna.lyrdb --log $(4)/antenna.log --top $(2) \
		--gds $(1) --cells $(3) --standing $(ANTENNA_STANDING) | tee $(4)/antenna.txt
endef

antenna-receiver:
	$(call antenna_check,$(ANTENNA_GDS),$(ANTENNA_TOP),$(ANTENNA_CELLS),$(ANTENNA)/receiver)

antenna-bad:
	@mkdir -p $(ANTENNA)/bad
	@$(PYTHON_EXE) $(ANTENNA_CASE) $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(ANTENNA)/bad/antenna_bad.gds
	@if $(MAKE) -s -f scripts/antenna.mk antenna-receiver ANTENNA=$(ANTENNA)/bad ANTENNA_GDS=$(ANTENNA)/bad/antenna_bad.gds \
		ANTENNA_TOP=antenna_bad ANTENNA_CELLS=sg13g2_inv_1 > $(ANTENNA)/bad/check.log 2>&1; then \
		cat $(ANTENNA)/bad/check.log; echo "antenna check passed a bad input"; exit 1; fi
	@cat $(ANTENNA)/bad/check.log
	@grep -q -e '$(ANTENNA_CASE_FINDING)' $(ANTENNA)/bad/check.log || { echo "antenna check failed without the expected finding"; exit 1; }
	@echo "antenna check failed its bad input with the expected finding"
