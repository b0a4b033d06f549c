FLOW_BUILD := $(BUILD)/flow
TRACKER := $(FLOW_BUILD)/tracker
RECEIVER := $(FLOW_BUILD)/receiver

TRACKER_RTL := $(sort $(wildcard rtl/common/*.sv rtl/tracker/*.sv))
RECEIVER_RTL := $(sort $(wildcard rtl/common/*.sv rtl/receiver/*.sv)) rtl/tracker/tracker.sv
TRACKER_FLOW := flow/libraries.tcl flow/setup.tcl flow/tracker.tcl flow/checks.tcl flow/scan.tcl constraints/tracker.sdc tools/tools.mk
RECEIVER_NETLIST := $(RECEIVER)/synth/receiver.v

.PHONY: synth-tracker synth-receiver floorplan-tracker place-tracker equivalence-tracker \
	check-floorplan-tracker check-floorplan-bad scan-shift-tracker picture-tracker ci-flow FORCE

# a stage runs again only when the content of its inputs changes: its digest file is
# rewritten only then, and the stage's results depend on that file alone
# each make writes its own temporary file and renames it in one step, so that makes started side
# by side may check the same digest at once
define digest
	@mkdir -p $(@D)
	@next=$@.next.$$$$; sha256sum $(1) > $$next && if cmp -s $$next $@; then rm $$next; else mv $$next $@; fi
endef

define layout_stage
	@echo "$(1): log in $(@D)/log.txt"
	@FLOW_LEVEL=$(2) FLOW_IN=$(3) FLOW_OUT=$(@D) $(LAYOUT) flow/$(1).tcl > $(@D)/log.txt 2>&1 \
		|| { tail -25 $(@D)/log.txt; exit 1; }
endef

# synthesis
synth-tracker: $(TRACKER)/synth/tracker.v
synth-receiver: $(RECEIVER_NETLIST)

$(TRACKER)/synth/digest: FORCE
	$(call digest,$(TRACKER_RTL) constraints/tracker.sdc tools/synth.tcl tools/tools.mk)

$(TRACKER)/synth/tracker.v: $(TRACKER)/synth/digest
	rm -rf $(@D)/stages
	SYNTH_BLACKBOX= SYNTH_EFFORT=$(TRACKER_SYNTH_EFFORT) $(SYNTHESIZE) tracker $(@D) constraints/tracker.sdc $(FLOW_THREADS) $(TRACKER_RTL) > $(@D)/log.txt 2>&1 \
		|| { tail -25 $(@D)/log.txt; exit 1; }
	@grep -h "FLOW-040" $(@D)/log.txt

$(RECEIVER)/synth/digest: FORCE
	$(call digest,$(RECEIVER_RTL) constraints/receiver.sdc tools/synth.tcl tools/tools.mk)

$(RECEIVER_NETLIST): $(RECEIVER)/synth/digest
	rm -rf $(@D)/stages
	SYNTH_BLACKBOX=tracker $(SYNTHESIZE) receiver $(@D) constraints/receiver.sdc $(FLOW_THREADS) $(RECEIVER_RTL) > $(@D)/log.txt 2>&1 \
		|| { tail -25 $(@D)/log.txt; exit 1; }
	@grep -h "FLOW-040" $(@D)/log.txt

# tracker layout
floorplan-tracker: $(TRACKER)/floorplan/floorplan.odb
place-tracker: $(TRACKER)/place/place.odb

$(TRACKER)/floorplan/digest: $(TRACKER)/synth/tracker.v FORCE
	$(call digest,$< $(TRACKER_FLOW) flow/floorplan.tcl)

$(TRACKER)/floorplan/floorplan.odb: $(TRACKER)/floorplan/digest
	$(call layout_stage,floorplan,tracker,$(TRACKER)/synth/tracker.v)

$(TRACKER)/place/digest: $(TRACKER)/floorplan/floorplan.odb FORCE
	$(call digest,$< $(TRACKER_FLOW) flow/place.tcl)

$(TRACKER)/place/place.odb: $(TRACKER)/place/digest
	$(call layout_stage,place,tracker,$(TRACKER)/floorplan/floorplan.odb)
	@grep -h -e "^worst slack" -e "^tns" -e "^functional mode" $(@D)/log.txt

# equivalence of the placed netlist with the RTL, in functional mode
# the checker refuses paths through links and inputs in its own folder, so it runs in the real folder
EQUIVALENCE_DIR = $(TRACKER)/equivalence

equivalence-tracker: $(TRACKER)/equivalence/passed

$(TRACKER)/equivalence/digest: $(TRACKER)/place/place.odb FORCE
	$(call digest,$(TRACKER)/place/tracker.v $(TRACKER_RTL) tools/tools.mk tools/without_port.py)

$(TRACKER)/equivalence/passed: $(TRACKER)/equivalence/digest
	rm -rf $(EQUIVALENCE_DIR)/in $@
	mkdir -p $(EQUIVALENCE_DIR)/in
	$(REFERENCE) --top tracker -o $(EQUIVALENCE_DIR)/in/reference.v $(abspath $(TRACKER_RTL)) > $(EQUIVALENCE_DIR)/reference.log 2>&1
	python3 tools/without_port.py $(TRACKER)/place/tracker.v $(EQUIVALENCE_DIR)/in/netlist.v scan_out
	cp -r $(TRACKER)/synth/stages $(EQUIVALENCE_DIR)/in/stages
	$(file > $(EQUIVALENCE_DIR)/job.yaml,$(call equivalence_job,tracker,clk_sys))
	cd "$$(realpath $(EQUIVALENCE_DIR))" && $(EQUIVALENCE) job.yaml > run.log 2>&1 || { tail -5 run.log; exit 1; }
	@grep -h "Verdict" $(EQUIVALENCE_DIR)/run.log
	touch $@

# floorplan rules on the placed tracker, and once on a floorplan that breaks them
check-floorplan-tracker: $(TRACKER)/place/place.odb
	FLOW_LEVEL=tracker FLOW_IN=$< $(LAYOUT) scripts/check_floorplan.tcl

# every rule that the bad floorplan breaks must be reported as failed
BAD_FLOORPLAN_RULES := macro_orientation macro_pair north_band pin_side pin_order pin_mirror layers scan_chains

check-floorplan-bad: $(TRACKER)/place/place.odb
	@status=0; FLOW_LEVEL=tracker FLOW_IN=$< FLOORPLAN_EDIT=tests/cases/floorplan_bad.tcl \
		$(LAYOUT) scripts/check_floorplan.tcl > $(TRACKER)/check_bad.log 2>&1 || status=$$?; \
	grep -h "^fail" $(TRACKER)/check_bad.log || true; \
	for rule in $(BAD_FLOORPLAN_RULES); do \
		grep -q "^fail  $$rule:" $(TRACKER)/check_bad.log || { echo "the check missed the broken rule $$rule"; exit 1; }; \
	done; \
	[ $$status -ne 0 ] || { echo "the check passed a bad floorplan"; exit 1; }; \
	echo "the floorplan check failed the bad floorplan on every broken rule"

# both chains shift a random stream through every scan flop of the placed netlist
KIT_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

scan-shift-tracker: $(TRACKER)/place/place.odb
	@lengths=$$(sed -n 's/^scan chains: //p' $(TRACKER)/place/log.txt); \
	set -- $$lengths; [ $$# -eq 2 ] || { echo "no chain lengths in the placement log"; exit 1; }; \
	$(SIMULATE) --top scan_shift_tb scripts/scan_shift_tb.sv $(TRACKER)/place/tracker.v $(KIT_MODELS) \
		+chain0=$$1 +chain1=$$2 > $(TRACKER)/scan_shift.log 2>&1 || { tail -5 $(TRACKER)/scan_shift.log; exit 1; }
	@grep -h "shifts through" $(TRACKER)/scan_shift.log

picture-tracker: $(TRACKER)/place/place.odb
	FLOW_LEVEL=tracker FLOW_STAGE=place FLOW_IN=$(TRACKER)/place/place.def FLOW_OUT=$(TRACKER)/place \
		QT_QPA_PLATFORM=offscreen $(LAYOUT_VIEWER) -exit flow/picture.tcl > $(TRACKER)/place/picture.log 2>&1

ci-flow: place-tracker equivalence-tracker check-floorplan-tracker check-floorplan-bad scan-shift-tracker

FORCE:

# tracker clock tree, routes and views
TRACKER_LATE_FLOW := $(TRACKER_FLOW) flow/clocks.tcl flow/reports.tcl flow/parasitics.tcl
TRACKER_FINAL := $(TRACKER)/final
TRACKER_VIEWS := $(foreach corner,slow typ fast,$(TRACKER_FINAL)/tracker_$(corner).lib)
PYTHON_EXE ?= python3
GDS_MERGE = $(PYTHON_EXE) flow/gds.py

.PHONY: cts-tracker groute-tracker route-tracker finish-tracker picture-tracker-final signoff-tracker

cts-tracker: $(TRACKER)/cts/cts.odb
groute-tracker: $(TRACKER)/groute/groute.odb
route-tracker: $(TRACKER)/route/route.odb
finish-tracker: $(TRACKER_FINAL)/tracker.gds $(TRACKER_FINAL)/tracker.lef $(TRACKER_VIEWS)

# the tree stage's script: flow/cts.tcl, or flow/cts_power.tcl in the clock-tree plan's trial
TRACKER_CTS ?= cts

$(TRACKER)/cts/digest: $(TRACKER)/place/place.odb FORCE
	$(call digest,$< $(TRACKER_LATE_FLOW) flow/$(TRACKER_CTS).tcl)

$(TRACKER)/cts/cts.odb: $(TRACKER)/cts/digest
	$(call layout_stage,$(TRACKER_CTS),tracker,$(TRACKER)/place/place.odb)
	@sed -n '/^after repair/,/^hold buffers/p' $(@D)/log.txt

$(TRACKER)/groute/digest: $(TRACKER)/cts/cts.odb FORCE
	$(call digest,$< $(TRACKER_LATE_FLOW) flow/groute.tcl)

$(TRACKER)/groute/groute.odb: $(TRACKER)/groute/digest
	$(call layout_stage,groute,tracker,$(TRACKER)/cts/cts.odb)
	@grep -h "GRT-9010" $(@D)/log.txt | tail -1
	@sed -n '/^after repair/,/^hold buffers/p' $(@D)/log.txt

$(TRACKER)/route/digest: $(TRACKER)/groute/groute.odb FORCE
	$(call digest,$< $(TRACKER_LATE_FLOW) flow/route.tcl)

$(TRACKER)/route/route.odb: $(TRACKER)/route/digest
	$(call layout_stage,route,tracker,$(TRACKER)/groute/groute.odb)
	@grep -h -e "^detailed route:" -e "DRT-0199" -e "^wiring faults" $(@D)/log.txt
	@sed -n '/^corner check/,/^hold buffers/p' $(@D)/log.txt

# final layout, netlist and abstract
$(TRACKER_FINAL)/digest: $(TRACKER)/route/route.odb FORCE
	$(call digest,$< $(TRACKER_FLOW) flow/finish.tcl)

$(TRACKER_FINAL)/tracker.lef: $(TRACKER_FINAL)/digest
	$(call layout_stage,finish,tracker,$(TRACKER)/route/route.odb)

# the kit's layouts of the cells and SRAMs merged into the routed DEF
$(TRACKER_FINAL)/gds.digest: $(TRACKER_FINAL)/tracker.lef FORCE
	$(call digest,$(TRACKER_FINAL)/tracker.def flow/gds.py)

$(TRACKER_FINAL)/tracker.gds: $(TRACKER_FINAL)/gds.digest
	$(GDS_MERGE) tracker $(TRACKER_FINAL)/tracker.def $@ > $(@D)/gds.log 2>&1 || { tail -5 $(@D)/gds.log; exit 1; }
	@cat $(@D)/gds.log

# one timing view a session, so that no corner takes another's delays
$(TRACKER_FINAL)/views.digest: $(TRACKER_FINAL)/tracker.lef FORCE
	$(call digest,$(TRACKER_FINAL)/tracker.odb $(TRACKER_FLOW) flow/parasitics.tcl flow/views.tcl)

$(TRACKER_FINAL)/tracker_%.lib: $(TRACKER_FINAL)/views.digest
	@echo "views, $* corner: log in $(@D)/views_$*.log"
	@FLOW_CORNER=$* FLOW_LEVEL=tracker FLOW_IN=$(TRACKER_FINAL)/tracker.odb FLOW_OUT=$(@D) \
		$(LAYOUT) flow/views.tcl > $(@D)/views_$*.log 2>&1 || { tail -25 $(@D)/views_$*.log; exit 1; }

picture-tracker-final: $(TRACKER_FINAL)/tracker.lef
	FLOW_LEVEL=tracker FLOW_STAGE=final FLOW_IN=$(TRACKER_FINAL)/tracker.def FLOW_OUT=$(TRACKER_FINAL) \
		QT_QPA_PLATFORM=offscreen $(LAYOUT_VIEWER) -exit flow/picture.tcl > $(TRACKER_FINAL)/picture.log 2>&1

signoff-tracker: finish-tracker
	signoff run signoff/tracker.toml -j $(FLOW_THREADS) --out $(BUILD)/signoff/tracker $(SIGNOFF_FLAGS)
