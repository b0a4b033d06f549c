# hand-off views for chip integration, from the routed levels and their sign-off folders
HANDOFF ?= $(BUILD)/handoff
HANDOFF_TRACKER_FINAL ?= $(BUILD)/flow/tracker/final
HANDOFF_RECEIVER_FINAL ?= $(BUILD)/flow_receiver/final
HANDOFF_TRACKER_SIGNOFF ?= $(BUILD)/signoff/tracker
HANDOFF_RECEIVER_SIGNOFF ?= $(BUILD)/signoff/receiver
HANDOFF_THREADS ?= 2
PYTHON_EXE ?= python3

HANDOFF_WORK = $(HANDOFF).work
HANDOFF_STAGE = $(HANDOFF_WORK)/stage
HANDOFF_LOGS = $(HANDOFF_WORK)/logs
HANDOFF_ORIGINS = $(HANDOFF_WORK)/origins.txt
HANDOFF_LAYOUT = $(PNR) -threads $(HANDOFF_THREADS) -exit
HANDOFF_MODES := func shift
HANDOFF_CORNERS := slow typ fast
HANDOFF_INSTANCES := u_tracker_0 u_tracker_1 u_tracker_2 u_tracker_3
HANDOFF_STEPS := copies constraints models abstract pins

# a session's log, and its tail when it fails
handoff_session = $(2) > $(HANDOFF_LOGS)/$(1).log 2>&1 || { tail -5 $(HANDOFF_LOGS)/$(1).log; exit 1; }

.PHONY: handoff handoff-1.0 handoff-1.1 handoff-1.2 handoff-views handoff-bad $(addprefix handoff-,$(HANDOFF_STEPS))

# release 2.3 from its own layouts; the earlier releases from theirs
HANDOFF_RELEASE ?= 2.3

handoff: release2-finish-tracker release2-finish-receiver
	$(MAKE) --no-print-directory handoff-views HANDOFF_RELEASE=2.3 \
		HANDOFF_TRACKER_FINAL=$(BUILD)/release2/flow/tracker/final HANDOFF_RECEIVER_FINAL=$(BUILD)/release2/flow_receiver/final \
		HANDOFF_TRACKER_SIGNOFF=$(BUILD)/signoff/tracker_2 HANDOFF_RECEIVER_SIGNOFF=$(BUILD)/signoff/receiver_2

handoff-1.2: finish-tracker-eco finish-receiver-metal
	$(MAKE) --no-print-directory handoff-views HANDOFF_RELEASE=1.2 HANDOFF=$(BUILD)/handoff-1.2 \
		HANDOFF_TRACKER_FINAL=$(BUILD)/eco/tracker/final HANDOFF_RECEIVER_FINAL=$(BUILD)/metal/receiver/final \
		HANDOFF_TRACKER_SIGNOFF=$(BUILD)/signoff/tracker_eco HANDOFF_RECEIVER_SIGNOFF=$(BUILD)/signoff/receiver_metal

handoff-1.1: finish-tracker-eco finish-receiver-eco
	$(MAKE) --no-print-directory handoff-views HANDOFF_RELEASE=1.1 HANDOFF=$(BUILD)/handoff-1.1 \
		HANDOFF_TRACKER_FINAL=$(BUILD)/eco/tracker/final HANDOFF_RECEIVER_FINAL=$(BUILD)/eco/receiver/final \
		HANDOFF_TRACKER_SIGNOFF=$(BUILD)/signoff/tracker_eco HANDOFF_RECEIVER_SIGNOFF=$(BUILD)/signoff/receiver_eco

handoff-1.0: finish-tracker finish-receiver
	$(MAKE) --no-print-directory handoff-views HANDOFF_RELEASE=1.0 HANDOFF=$(BUILD)/handoff-1.0

# the whole hand-off is written aside and takes the place of the last one only when every step passed
handoff-views:
	rm -rf $(HANDOFF) $(HANDOFF_WORK)
	mkdir -p $(HANDOFF_STAGE)/tracker $(HANDOFF_STAGE)/receiver $(HANDOFF_LOGS)
	touch $$HANDOFF_REPORT
	@for step in $(HANDOFF_STEPS); do \
		start=$$EPOCHREALTIME; seen=$$(wc -l < $$HANDOFF_REPORT); status=0; \
		$(MAKE) --no-print-directory handoff-$$step || status=$$?; \
		tail -n +$$((seen + 1)) $$HANDOFF_REPORT; \
		[ $$status -eq 0 ] || exit $$status; \
		echo "$$step: $$(awk "BEGIN { printf \"%.1f\", $$EPOCHREALTIME - $$start }") s"; \
	done
	@echo "checks.txt scripts/handoff.mk" >> $(HANDOFF_ORIGINS)
	python3 scripts/handoff_manifest.py $(HANDOFF_STAGE) $(HANDOFF_ORIGINS) $(HANDOFF_STAGE)/manifest.txt $(HANDOFF_RELEASE) \
		tracker=$(HANDOFF_TRACKER_FINAL) receiver=$(HANDOFF_RECEIVER_FINAL) tracker_signoff=$(HANDOFF_TRACKER_SIGNOFF) receiver_signoff=$(HANDOFF_RECEIVER_SIGNOFF)
	mv $(HANDOFF_STAGE) $(HANDOFF)

HANDOFF_TARGETS := handoff-views $(addprefix handoff-,$(HANDOFF_STEPS))
$(HANDOFF_TARGETS): export HANDOFF_REPORT = $(abspath $(HANDOFF_STAGE))/checks.txt
$(HANDOFF_TARGETS): export HANDOFF_TRACKER_NETLIST = $(HANDOFF_TRACKER_SIGNOFF)/layout/final.v
$(HANDOFF_TARGETS): export HANDOFF_RECEIVER_NETLIST = $(HANDOFF_RECEIVER_SIGNOFF)/layout/final.v

# the sign-off's extraction at each corner
handoff_parasitics = declare -A parasitics=([slow]=slow_1p08V_125C [typ]=typ_1p20V_25C [fast]=fast_1p32V_m40C)

# layouts, abstracts, netlists, timing views and parasitics as built
# the sign-off extracts the tracker once on its own, so each instance's parasitics are links to
# that file, which the integration reads with read_spef -path for the instance
handoff-copies:
	@copy() { \
		[ -s "$$1" ] || { echo "fail  copy: $$1 is missing or empty" >> $$HANDOFF_REPORT; exit 1; }; \
		cp "$$1" $(HANDOFF_STAGE)/$$2; echo "$$2 $$1" >> $(HANDOFF_ORIGINS); \
	}; \
	link() { ln $(HANDOFF_STAGE)/$$1 $(HANDOFF_STAGE)/$$2; echo "$$2 $$3" >> $(HANDOFF_ORIGINS); }; \
	$(handoff_parasitics); \
	copy $(HANDOFF_TRACKER_FINAL)/tracker.gds tracker/tracker.gds; \
	copy $(HANDOFF_TRACKER_FINAL)/tracker.lef tracker/tracker.lef; \
	copy $$HANDOFF_TRACKER_NETLIST tracker/tracker.v; \
	for corner in $(HANDOFF_CORNERS); do copy $(HANDOFF_TRACKER_FINAL)/tracker_$$corner.lib tracker/tracker_$$corner.lib; done; \
	for corner in slow fast; do \
		copy $(HANDOFF_TRACKER_SIGNOFF)/parasitics/$${parasitics[$$corner]}.spef tracker/tracker_$$corner.spef; \
	done; \
	copy $(HANDOFF_RECEIVER_FINAL)/receiver.gds receiver/receiver.gds; \
	copy $$HANDOFF_RECEIVER_NETLIST receiver/receiver.v; \
	link tracker/tracker.v receiver/tracker.v $$HANDOFF_TRACKER_NETLIST; \
	for corner in slow fast; do \
		copy $(HANDOFF_RECEIVER_SIGNOFF)/parasitics/$${parasitics[$$corner]}.spef receiver/receiver_$$corner.spef; \
		for instance in $(HANDOFF_INSTANCES); do \
			link tracker/tracker_$$corner.spef receiver/$${instance}_$$corner.spef \
				$(HANDOFF_TRACKER_SIGNOFF)/parasitics/$${parasitics[$$corner]}.spef; \
		done; \
	done; \
	echo "pass  copies: $$(wc -l < $(HANDOFF_ORIGINS)) files copied or linked, none empty" >> $$HANDOFF_REPORT

# constraints of each mode and corner as the timer resolved them, each read back in a session of its own
handoff-constraints:
	@$(handoff_parasitics); \
	for level in tracker receiver; do for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
		name=$${level}_$${mode}_$$corner; \
		export HANDOFF_LEVEL=$$level HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner \
			HANDOFF_TRACKER_SPEF=$(HANDOFF_TRACKER_SIGNOFF)/parasitics/$${parasitics[$$corner]}.spef \
			HANDOFF_RECEIVER_SPEF=$(HANDOFF_RECEIVER_SIGNOFF)/parasitics/$${parasitics[$$corner]}.spef \
			HANDOFF_SDC=$(HANDOFF_STAGE)/$$level/$$name.sdc HANDOFF_FIGURES=$(HANDOFF_WORK)/$$name.figures; \
		$(call handoff_session,sdc_$$name,HANDOFF_STEP=write $(HANDOFF_LAYOUT) scripts/handoff_sdc.tcl); \
		$(call handoff_session,sdc_check_$$name,HANDOFF_STEP=check $(HANDOFF_LAYOUT) scripts/handoff_sdc.tcl); \
		echo "$$level/$$name.sdc scripts/handoff_sdc.tcl" >> $(HANDOFF_ORIGINS); \
	done; done; done

# the receiver's timing model at each corner, from flat timing in functional mode
handoff-models:
	@$(handoff_parasitics); \
	for corner in $(HANDOFF_CORNERS); do \
		export HANDOFF_LEVEL=receiver HANDOFF_CORNER=$$corner \
			HANDOFF_TRACKER_SPEF=$(HANDOFF_TRACKER_SIGNOFF)/parasitics/$${parasitics[$$corner]}.spef \
			HANDOFF_RECEIVER_SPEF=$(HANDOFF_RECEIVER_SIGNOFF)/parasitics/$${parasitics[$$corner]}.spef \
			HANDOFF_SDC=$(HANDOFF_STAGE)/receiver/receiver_func_$$corner.sdc \
			HANDOFF_MODEL_SDC=$(HANDOFF_WORK)/receiver_model_$$corner.sdc \
			HANDOFF_LIBERTY=$(HANDOFF_STAGE)/receiver/receiver_$$corner.lib; \
		$(call handoff_session,model_$$corner,$(HANDOFF_LAYOUT) scripts/handoff_liberty.tcl); \
		echo "receiver/receiver_$$corner.lib scripts/handoff_liberty.tcl" >> $(HANDOFF_ORIGINS); \
	done

# the receiver's abstract, open over the keep-out, and the keep-out checked empty in the assembled layout
handoff-abstract:
	@$(call handoff_session,abstract,HANDOFF_DATABASE=$(HANDOFF_RECEIVER_FINAL)/receiver.odb HANDOFF_KEEPOUT=$(HANDOFF_WORK)/keepout.txt \
		HANDOFF_ABSTRACT=$(HANDOFF_WORK)/receiver_abstract.lef HANDOFF_PINS=$(HANDOFF_WORK)/pins.csv \
		$(HANDOFF_LAYOUT) scripts/handoff_layout.tcl)
	@python3 scripts/handoff_abstract.py open $(HANDOFF_WORK)/receiver_abstract.lef $(HANDOFF_WORK)/keepout.txt \
		$(HANDOFF_STAGE)/receiver/receiver.lef >> $$HANDOFF_REPORT 2>&1
	@echo "receiver/receiver.lef scripts/handoff_abstract.py" >> $(HANDOFF_ORIGINS)
	@$(PYTHON_EXE) scripts/handoff_keepout.py $(HANDOFF_STAGE)/receiver/receiver.gds $(HANDOFF_WORK)/keepout.txt \
		>> $$HANDOFF_REPORT 2>&1

# pin tables of the modem's and the navigation link's ports
handoff-pins:
	@order() { \
		python3 scripts/pin_order.py --pins $(HANDOFF_WORK)/pins.csv --boxes $(HANDOFF_WORK)/keepout.txt \
			--database $(HANDOFF_RECEIVER_FINAL)/receiver.odb --team $$1 --ports "$$3" \
			--func $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_STAGE)/receiver/receiver_func_$(corner).sdc) \
			--shift $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_STAGE)/receiver/receiver_shift_$(corner).sdc) \
			--out $(HANDOFF_STAGE)/receiver/$$2 >> $$HANDOFF_REPORT 2>&1; \
		echo "receiver/$$2.csv scripts/pin_order.py" >> $(HANDOFF_ORIGINS); \
		echo "receiver/$$2.rst scripts/pin_order.py" >> $(HANDOFF_ORIGINS); \
	}; \
	order modem pin_order_modem "fft_* smp_* clk_sys rst_sys_n"; \
	order navigation pin_order_navigation "link_* clk_nav rst_nav_n"

# each check of the hand-off must fail its bad input, and for the reason given
HANDOFF_BAD = $(HANDOFF).bad

define handoff_expect
	echo "$(1)"; \
	if { $(2); } > $(HANDOFF_BAD)/$(1).log 2>&1; then \
		echo "  passed a bad input"; status=1; \
	elif grep -q -e '$(3)' $(HANDOFF_BAD)/$(1).log; then \
		grep -h -m 2 -e '$(3)' $(HANDOFF_BAD)/$(1).log | sed 's/^/  /'; \
	else \
		echo "  failed without the finding '$(3)'"; tail -3 $(HANDOFF_BAD)/$(1).log; status=1; \
	fi
endef

handoff_sdc_check = HANDOFF_LEVEL=$(1) HANDOFF_MODE=func HANDOFF_CORNER=slow HANDOFF_STEP=check \
	HANDOFF_TRACKER_SPEF=$(HANDOFF_TRACKER_SIGNOFF)/parasitics/slow_1p08V_125C.spef \
	HANDOFF_RECEIVER_SPEF=$(HANDOFF_RECEIVER_SIGNOFF)/parasitics/slow_1p08V_125C.spef \
	HANDOFF_FIGURES=$(HANDOFF_WORK)/$(1)_func_slow.figures HANDOFF_SDC=$(HANDOFF_BAD)/$(2).sdc \
	$(HANDOFF_LAYOUT) scripts/handoff_sdc.tcl

handoff-bad: export HANDOFF_REPORT = $(abspath $(HANDOFF_BAD))/checks.txt
handoff-bad: export HANDOFF_TRACKER_NETLIST = $(HANDOFF_TRACKER_SIGNOFF)/layout/final.v
handoff-bad: export HANDOFF_RECEIVER_NETLIST = $(HANDOFF_RECEIVER_SIGNOFF)/layout/final.v

handoff-bad:
	rm -rf $(HANDOFF_BAD)
	mkdir -p $(HANDOFF_BAD)/manifest/tracker
	sed 's/\[get_ports {res_in_valid}\]/[get_ports {res_in_none}]/' $(HANDOFF)/tracker/tracker_func_slow.sdc > $(HANDOFF_BAD)/unmatched.sdc
	sed 's/^set_clock_uncertainty -setup 0.25/set_clock_uncertainty -setup 0.35/' $(HANDOFF)/tracker/tracker_func_slow.sdc > $(HANDOFF_BAD)/uncertainty.sdc
	{ echo "source /opt/signoff/sdc.tcl"; cat $(HANDOFF)/tracker/tracker_func_slow.sdc; } > $(HANDOFF_BAD)/sourcing.sdc
	for mode in func shift; do for corner in $(HANDOFF_CORNERS); do \
		grep -v '{fft_valid}' $(HANDOFF)/receiver/receiver_$${mode}_$$corner.sdc > $(HANDOFF_BAD)/unbudgeted_$${mode}_$$corner.sdc; \
	done; done
	{ cat $(HANDOFF)/receiver/receiver_func_slow.sdc; echo "set_case_analysis 0 [get_ports {clk_sys clk_nav}]"; } \
		> $(HANDOFF_BAD)/stopped_clocks.sdc
	printf 'die 0 0 3792 2370\nkeepout 0 0 450 450\n' > $(HANDOFF_BAD)/keepout_west.txt
	: > $(HANDOFF_BAD)/manifest/tracker/tracker.lef
	echo "tracker/tracker.lef scripts/handoff.mk" > $(HANDOFF_BAD)/origins.txt
	@status=0; \
	$(call handoff_expect,sdc-unmatched,$(call handoff_sdc_check,tracker,unmatched),do not match); \
	$(call handoff_expect,sdc-slack,$(call handoff_sdc_check,tracker,uncertainty),setup slack .* read back); \
	$(call handoff_expect,sdc-sourcing,$(call handoff_sdc_check,tracker,sourcing),read other files); \
	$(call handoff_expect,model,HANDOFF_LEVEL=receiver HANDOFF_CORNER=slow \
		HANDOFF_TRACKER_SPEF=$(HANDOFF_TRACKER_SIGNOFF)/parasitics/slow_1p08V_125C.spef \
		HANDOFF_RECEIVER_SPEF=$(HANDOFF_RECEIVER_SIGNOFF)/parasitics/slow_1p08V_125C.spef \
		HANDOFF_SDC=$(HANDOFF_BAD)/stopped_clocks.sdc HANDOFF_MODEL_SDC=$(HANDOFF_BAD)/model.sdc \
		HANDOFF_LIBERTY=$(HANDOFF_BAD)/receiver_slow.lib $(HANDOFF_LAYOUT) scripts/handoff_liberty.tcl,0 setup checks); \
	$(call handoff_expect,abstract,python3 scripts/handoff_abstract.py check $(HANDOFF_WORK)/receiver_abstract.lef \
		$(HANDOFF_WORK)/keepout.txt,shapes lie in the keep-out); \
	$(call handoff_expect,keep-out,$(PYTHON_EXE) scripts/handoff_keepout.py $(HANDOFF)/receiver/receiver.gds \
		$(HANDOFF_BAD)/keepout_west.txt,reach into); \
	$(call handoff_expect,pin-order,python3 scripts/pin_order.py --pins $(HANDOFF_WORK)/pins.csv --boxes $(HANDOFF_WORK)/keepout.txt \
		--database bad --team modem --ports fft_valid \
		--func $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_BAD)/unbudgeted_func_$(corner).sdc) \
		--shift $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_BAD)/unbudgeted_shift_$(corner).sdc) \
		--out $(HANDOFF_BAD)/pin_order,fft_valid has no budget); \
	$(call handoff_expect,manifest,python3 scripts/handoff_manifest.py $(HANDOFF_BAD)/manifest $(HANDOFF_BAD)/origins.txt \
		$(HANDOFF_BAD)/manifest/manifest.txt $(HANDOFF_RELEASE),tracker.lef is empty); \
	if [ $$status -eq 0 ]; then echo "every hand-off check failed its bad input"; fi; \
	exit $$status
