ifndef PNR
SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
BUILD ?= build
include tools/tools.mk
endif
include tools/checks.mk

CHECKS := $(BUILD)/checks
CHECK_CASES := tests/cases/checks

# final layouts and partition views, as the sign-off reads them
export CHECK_TRACKER_LAYOUT ?= $(BUILD)/flow/tracker/final/tracker.def
export CHECK_RECEIVER_LAYOUT ?= $(BUILD)/flow_receiver/final/receiver.def
export CHECK_TRACKER_LEF ?= $(BUILD)/flow/tracker/final/tracker.lef
export CHECK_TRACKER_LIB_slow ?= $(BUILD)/flow/tracker/final/tracker_slow.lib
export CHECK_TRACKER_LIB_fast ?= $(BUILD)/flow/tracker/final/tracker_fast.lib
export CHECK_TRACKER_SDC ?= constraints/tracker.sdc
export CHECK_RECEIVER_SDC ?= constraints/receiver.sdc

# the sign-off's final netlists, extracted parasitics and reports
export CHECK_TRACKER_NETLIST ?= $(BUILD)/signoff/tracker/layout/final.v
export CHECK_RECEIVER_NETLIST ?= $(BUILD)/signoff/receiver/layout/final.v
export CHECK_TRACKER_SPEF_slow ?= $(BUILD)/signoff/tracker/parasitics/slow_1p08V_125C.spef
export CHECK_TRACKER_SPEF_fast ?= $(BUILD)/signoff/tracker/parasitics/fast_1p32V_m40C.spef
export CHECK_RECEIVER_SPEF_slow ?= $(BUILD)/signoff/receiver/parasitics/slow_1p08V_125C.spef
export CHECK_RECEIVER_SPEF_fast ?= $(BUILD)/signoff/receiver/parasitics/fast_1p32V_m40C.spef
CHECK_TRACKER_REPORT ?= $(BUILD)/signoff/tracker/report.json
CHECK_RECEIVER_REPORT ?= $(BUILD)/signoff/receiver/report.json

CLOCK_FORMS ?= tracker receiver flat
# the clock budget of Clocking that the windows come from: 1.x, or 2.0 for the trees behind its gates
CLOCK_BUDGET ?= 1.x
CHECK_CORNERS ?= slow fast
CHECK_MODES ?= func shift

CHECK_RTL = $(sort $(wildcard rtl/common/*.sv rtl/receiver/*.sv rtl/tracker/*.sv))
CHECK_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CHECK_KIT_MODELS := $(CHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(CHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(CHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	$(CHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

.PHONY: spares checks clock-report flat-timing hold-share utilization channels ir-share reset-fanout xcheck checks-bad \
	clock-note worst-paths

checks: clock-report flat-timing hold-share utilization channels ir-share reset-fanout xcheck clock-note worst-paths

# one session of a check: its log, its report on the screen, and a pass only when it
# exits with 0, reports a pass and reports no failure
define session
	rm -f $(2).txt; code=0; CHECK_REPORT=$(2).txt $(1) > $(2).log 2>&1 || code=$$?; \
	touch $(2).txt; cat $(2).txt; \
	if [ $$code -ne 0 ] && ! grep -q '^fail ' $(2).txt; then tail -5 $(2).log; fi; \
	[ $$code -eq 0 ] && grep -q '^pass ' $(2).txt && ! grep -q '^fail ' $(2).txt
endef

clock-report:
	@mkdir -p $(CHECKS)/clock
	@status=0; \
	for form in $(CLOCK_FORMS); do for corner in $(CHECK_CORNERS); do \
		echo "clock report, $$form, $$corner corner"; \
		( $(call session,CLOCK_FORM=$$form CHECK_CORNER=$$corner CLOCK_BUDGET=$(CLOCK_BUDGET) $(CHECK_LAYOUT) scripts/clock_report.tcl,$(CHECKS)/clock/$$form-$$corner) ) || status=1; \
	done; done; \
	exit $$status

flat-timing:
	@mkdir -p $(CHECKS)/flat
	@status=0; \
	for mode in $(CHECK_MODES); do for corner in $(CHECK_CORNERS); do \
		echo "flat timing, $$mode mode, $$corner corner"; \
		( $(call session,CHECK_MODE=$$mode CHECK_CORNER=$$corner $(CHECK_LAYOUT) scripts/flat_timing.tcl,$(CHECKS)/flat/$$mode-$$corner) ) || status=1; \
	done; done; \
	exit $$status

hold-share:
	@mkdir -p $(CHECKS)/hold
	@status=0; \
	for level in tracker receiver; do \
		echo "hold share, $$level"; \
		( $(call session,CHECK_LEVEL=$$level $(CHECK_LAYOUT) scripts/hold_share.tcl,$(CHECKS)/hold/$$level) ) || status=1; \
	done; \
	exit $$status

# the clock note of Clocking from the flat clock reports and the hold shares; CLOCK_NOTE_RUN
# names the run, and doc/clock_note.rst takes the note once the run is recorded
CLOCK_NOTE_RUN ?= the last checks
clock-note: clock-report hold-share
	@python3 scripts/clock_note.py $(CHECKS) "$(CLOCK_NOTE_RUN)" $(CHECKS)/clock_note.rst

# the ten worst setup paths at the slow corner and hold paths at the fast corner of each level,
# with what limits each
export CHECK_TRACKER_DEF ?= $(BUILD)/signoff/tracker/layout/final.def
export CHECK_RECEIVER_DEF ?= $(BUILD)/signoff/receiver/layout/final.def
worst-paths:
	@mkdir -p $(CHECKS)/paths
	@status=0; \
	for level in tracker receiver; do for side in max:slow min:fast; do \
		echo "worst paths, $$level, $${side#*:} corner"; \
		( $(call session,CHECK_LEVEL=$$level CHECK_SIDES=$${side%:*} CHECK_CORNER=$${side#*:} $(CHECK_LAYOUT) scripts/worst_paths.tcl,$(CHECKS)/paths/$$level-$${side%:*}) ) || status=1; \
	done; done; \
	exit $$status

utilization:
	@mkdir -p $(CHECKS)
	@$(call session,$(CHECK_LAYOUT) scripts/utilization.tcl,$(CHECKS)/utilization)

channels:
	@mkdir -p $(CHECKS)
	@$(call session,$(CHECK_LAYOUT) scripts/channels.tcl,$(CHECKS)/channels)

ir-share:
	@mkdir -p $(CHECKS)
	@python3 scripts/ir_share.py $(CHECK_TRACKER_REPORT) $(CHECK_RECEIVER_REPORT) | tee $(CHECKS)/ir_share.txt

# the receiver's RTL from X: both release orders with idle inputs, then each reset alone in mid-traffic
XCHECK_SCENARIOS := release_sys_first release_nav_first reset_sys_alone reset_nav_alone
XCHECK_SOURCES = scripts/xcheck_tb.sv $(CHECK_RTL) $(CHECK_KIT_MODELS)

xcheck:
	@mkdir -p $(CHECKS)
	@status=0; \
	for scenario in $(XCHECK_SCENARIOS); do \
		log=$(CHECKS)/xcheck-$$scenario.log; \
		code=0; $(CHECK_SIMULATE) --top xcheck_tb $(XCHECK_SOURCES) +scenario=$$scenario > $$log 2>&1 || code=$$?; \
		grep -h "^xcheck $$scenario:" $$log || true; \
		if [ $$code -eq 0 ] && grep -q "^xcheck $$scenario: .*, 0 unknown values" $$log; then \
			echo "pass xcheck $$scenario"; \
		else \
			echo "fail xcheck $$scenario"; tail -8 $$log; status=1; \
		fi; \
	done; \
	exit $$status

# the tracker's reset pin reaches only its reset synchronizer, which the hold exception on it needs
RESET_FANOUT := tracker rst_sys_n 'u_reset_sync.u_sync.*/RESET_B' 'u_reset_sync.u_bypass/A1'

RESET_FANOUT_NETLIST ?= $(BUILD)/flow/tracker/final/tracker.v

reset-fanout:
	python3 scripts/reset_fanout.py $(RESET_FANOUT_NETLIST) $(RESET_FANOUT)

# spare groups of an ECO: complete, tied, open, and within reach of every free point
export CHECK_SPARES_TRACKER ?= $(BUILD)/eco/tracker/final/tracker.def
export CHECK_SPARES_RECEIVER ?= $(BUILD)/eco/receiver/final/receiver.def
export CHECK_SPARES_TRACKER_LEF ?= $(BUILD)/eco/tracker/final/tracker.lef
export CHECK_SPARES_USED_RECEIVER ?=

spares:
	@mkdir -p $(CHECKS)/spares
	@status=0; \
	echo "spares, tracker"; \
	( $(call session,CHECK_SPARES_LAYOUT=$(CHECK_SPARES_TRACKER) CHECK_SPARES_LEF= $(CHECK_LAYOUT) scripts/spares.tcl,$(CHECKS)/spares/tracker) ) || status=1; \
	echo "spares, receiver"; \
	( $(call session,CHECK_SPARES_LAYOUT=$(CHECK_SPARES_RECEIVER) CHECK_SPARES_LEF=$(CHECK_SPARES_TRACKER_LEF) CHECK_SPARES_USED=$(CHECK_SPARES_USED_RECEIVER) $(CHECK_LAYOUT) scripts/spares.tcl,$(CHECKS)/spares/receiver) ) || status=1; \
	exit $$status

# each check on its bad input must fail, and for the reason given
BAD := $(CHECKS)/bad

define expect_failure
	echo "$(1)"; \
	if { $(2); } > $(BAD)/$(1).log 2>&1; then \
		echo "  passed a bad input"; status=1; \
	elif grep -q -e '$(3)' $(BAD)/$(1).log; then \
		grep -h -m 3 -e '$(3)' $(BAD)/$(1).log | sed 's/^/  /'; \
	else \
		echo "  failed without the expected finding '$(3)'"; tail -5 $(BAD)/$(1).log; status=1; \
	fi
endef

# a placed tracker for the cases that edit one
CHECK_BAD_PLACED ?= $(BUILD)/flow/tracker/place/place.def

checks-bad:
	@mkdir -p $(BAD)
	@status=0; \
	$(call expect_failure,clock-report,$(MAKE) -s -f scripts/checks.mk clock-report CLOCK_FORMS=tracker CHECK_CORNERS=slow CHECK_TRACKER_SPEF_slow= \
		CHECK_TRACKER_LAYOUT=$(CHECK_CASES)/clock_bad.def CHECK_TRACKER_SDC=$(CHECK_CASES)/clock_bad.sdc CHECKS=$(BAD)/clock,^fail  insertion); \
	$(call expect_failure,clock-window,$(MAKE) -s -f scripts/checks.mk clock-report CLOCK_FORMS=tracker CHECK_CORNERS=slow CHECK_TRACKER_SPEF_slow= \
		CHECK_TRACKER_LAYOUT=$(CHECK_CASES)/clock_bad.def CHECK_TRACKER_SDC=$(CHECK_CASES)/clock_bad.sdc CHECKS=$(BAD)/clock,^fail  window flops); \
	$(call expect_failure,flat-timing,$(MAKE) -s -f scripts/checks.mk flat-timing CHECK_MODES=func CHECK_CORNERS=slow \
		CHECK_RECEIVER_NETLIST=$(CHECK_CASES)/flat_receiver.v CHECK_TRACKER_NETLIST=$(CHECK_CASES)/flat_tracker.v \
		CHECK_RECEIVER_SPEF_slow=$(CHECK_CASES)/flat_receiver.spef CHECK_TRACKER_SPEF_slow=$(CHECK_CASES)/flat_tracker.spef \
		CHECKS=$(BAD)/flat,^fail  setup u_tracker_0 to u_tracker_1); \
	$(call expect_failure,worst-paths,CHECK_LEVEL=tracker CHECK_SIDES=max CHECK_CORNER=slow CHECK_TRACKER_SPEF_slow= \
		CHECK_TRACKER_DEF=$(CHECK_BAD_PLACED) CHECK_TRACKER_SDC=$(CHECK_CASES)/worst_paths_bad.sdc \
		$(CHECK_LAYOUT) scripts/worst_paths.tcl,^fail  setup); \
	$(call expect_failure,hold-share,CHECK_LEVEL=tracker CHECK_TRACKER_LAYOUT=$(CHECK_CASES)/hold_bad.def \
		$(CHECK_LAYOUT) scripts/hold_share.tcl,^fail  hold_share); \
	$(call expect_failure,utilization,CHECK_TRACKER_LAYOUT=$(CHECK_CASES)/utilization_bad.def \
		$(CHECK_LAYOUT) scripts/utilization.tcl,^fail  utilization); \
	$(call expect_failure,channels,CHECK_RECEIVER_LAYOUT=$(CHECK_CASES)/channels_bad.def CHECK_TRACKER_LEF=$(CHECK_CASES)/tracker_outline.lef \
		$(CHECK_LAYOUT) scripts/channels.tcl,^fail  channel u_tracker_2 u_tracker_3); \
	$(call expect_failure,ir-share,python3 scripts/ir_share.py $(CHECK_CASES)/ir_tracker.json $(CHECK_CASES)/ir_receiver.json,^fail  drop/VDD); \
	$(call expect_failure,reset-fanout,python3 scripts/reset_fanout.py $(CHECK_CASES)/reset_fanout_bad.v $(RESET_FANOUT),^fail  rst_sys_n reaches u_datapath); \
	$(call expect_failure,spares-tied,CHECK_SPARES_LAYOUT=$(CHECK_BAD_PLACED) CHECK_SPARES_EDIT=$(CHECK_CASES)/spares_bad.tcl \
		$(CHECK_LAYOUT) scripts/spares.tcl,^fail  tied: .*spare_0_inv/A); \
	$(call expect_failure,spares-open,CHECK_SPARES_LAYOUT=$(CHECK_BAD_PLACED) CHECK_SPARES_EDIT=$(CHECK_CASES)/spares_bad.tcl \
		$(CHECK_LAYOUT) scripts/spares.tcl,^fail  open: 1 outputs reach other cells: spare_1_buf/X); \
	$(call expect_failure,spares-complete,CHECK_SPARES_LAYOUT=$(CHECK_BAD_PLACED) CHECK_SPARES_EDIT=$(CHECK_CASES)/spares_bad.tcl \
		$(CHECK_LAYOUT) scripts/spares.tcl,^fail  complete: missing: spare_2_mux); \
	$(call expect_failure,spares-used,CHECK_SPARES_LAYOUT=$(CHECK_BAD_PLACED) CHECK_SPARES_EDIT=$(CHECK_CASES)/spares_bad.tcl \
		CHECK_SPARES_USED=$(CHECK_CASES)/spares_used_bad.txt $(CHECK_LAYOUT) scripts/spares.tcl,^fail  used: spare_3_nor/A tied.*spare_3_nor drives nothing); \
	if grep -q ' spare_0_flop ' $(CHECK_BAD_PLACED); then \
		$(call expect_failure,spares-registers,CHECK_SPARES_LAYOUT=$(CHECK_BAD_PLACED) CHECK_SPARES_EDIT=$(CHECK_CASES)/spares_registers_bad.tcl \
			$(CHECK_LAYOUT) scripts/spares.tcl,^fail  registers: 2 faults: spare_0_gate/GATE not on its flop.s output; spare_1_flop/CLK not on its own gate alone); \
	fi; \
	for scenario in $(XCHECK_SCENARIOS); do \
		$(call expect_failure,xcheck-$$scenario,$(CHECK_SIMULATE) --top xcheck_tb --top xcheck_force \
			$(CHECK_CASES)/xcheck_force.sv $(XCHECK_SOURCES) +scenario=$$scenario,link_tx_valid is x .* in scenario); \
	done; \
	if [ $$status -eq 0 ]; then echo "every check failed its bad input"; fi; \
	exit $$status
