# release 1.1: the functional change and the spare cells, made on the routed databases of 1.0

ECO_BUILD := $(BUILD)/eco
ECO_TREE := $(ECO_BUILD)/tree
ECO_PATCHES := eco/rtl.patch $(filter-out eco/rtl.patch,$(sort $(wildcard eco/*.patch)))
ECO_SOURCES = $(sort $(shell find rtl tb model tests designs -type f -not -name '*.pyc') design.json)

.PHONY: eco-tree

# the tree of 1.0 with the patches of 1.1 applied, in a copy of its own
eco-tree: $(ECO_TREE)/applied

$(ECO_TREE)/digest: FORCE
	$(call digest,$(ECO_SOURCES) $(ECO_PATCHES))

$(ECO_TREE)/applied: $(ECO_TREE)/digest
	rm -rf $(ECO_TREE)/rtl $(ECO_TREE)/tb $(ECO_TREE)/model $(ECO_TREE)/tests $(ECO_TREE)/designs $@
	@tar cf - $(ECO_SOURCES) | tar xf - -C $(ECO_TREE)
	@for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_TREE) < $$patch || exit 1; done
	touch $@

# the patched RTL, synthesized as 1.0 was; the ECO's netlist is proved equal to it
ECO_RECEIVER_RTL = $(sort $(wildcard $(ECO_TREE)/rtl/common/*.sv $(ECO_TREE)/rtl/receiver/*.sv)) $(ECO_TREE)/rtl/tracker/tracker.sv
ECO_SYNTH := $(ECO_BUILD)/synth

$(ECO_SYNTH)/digest: $(ECO_TREE)/applied FORCE
	$(call digest,$(ECO_RECEIVER_RTL) constraints/receiver.sdc tools/synth.tcl tools/tools.mk)

$(ECO_SYNTH)/receiver.v: $(ECO_SYNTH)/digest
	rm -rf $(@D)/stages
	SYNTH_BLACKBOX=tracker $(SYNTHESIZE) receiver $(@D) constraints/receiver.sdc $(FLOW_THREADS) $(ECO_RECEIVER_RTL) > $(@D)/log.txt 2>&1 \
		|| { tail -25 $(@D)/log.txt; exit 1; }
	@grep -h "FLOW-040" $(@D)/log.txt

# tracker: spare groups on the routed database of 1.0
ECO_TRACKER := $(ECO_BUILD)/tracker
ECO_TRACKER_FINAL := $(ECO_TRACKER)/final
ECO_TRACKER_VIEWS := $(foreach corner,slow typ fast,$(ECO_TRACKER_FINAL)/tracker_$(corner).lib)
ECO_SPARES := flow/eco/spares.tcl

.PHONY: eco-tracker finish-tracker-eco signoff-tracker-eco

eco-tracker: $(ECO_TRACKER)/eco/eco.odb
finish-tracker-eco: $(ECO_TRACKER_FINAL)/tracker.gds $(ECO_TRACKER_FINAL)/tracker.lef $(ECO_TRACKER_VIEWS)

$(ECO_TRACKER)/eco/digest: $(TRACKER_FINAL)/tracker.lef FORCE
	$(call digest,$(TRACKER_FINAL)/tracker.odb $(TRACKER_LATE_FLOW) $(ECO_SPARES) flow/eco/tracker.tcl)

$(ECO_TRACKER)/eco/eco.odb: $(ECO_TRACKER)/eco/digest
	@echo "tracker ECO: log in $(@D)/log.txt"
	@FLOW_LEVEL=tracker FLOW_IN=$(TRACKER_FINAL)/tracker.odb FLOW_OUT=$(@D) $(LAYOUT) flow/eco/tracker.tcl > $(@D)/log.txt 2>&1 \
		|| { tail -25 $(@D)/log.txt; exit 1; }
	@grep -h -e "^spare" -e "^wiring faults" -e "^antenna violations" $(@D)/log.txt
	@sed -n '/^after the change:/,/^hold buffers/p' $(@D)/log.txt

$(ECO_TRACKER_FINAL)/digest: $(ECO_TRACKER)/eco/eco.odb FORCE
	$(call digest,$< $(TRACKER_FLOW) flow/finish.tcl)

$(ECO_TRACKER_FINAL)/tracker.lef: $(ECO_TRACKER_FINAL)/digest
	@FLOW_LEVEL=tracker FLOW_IN=$(ECO_TRACKER)/eco/eco.odb FLOW_OUT=$(@D) $(LAYOUT) flow/finish.tcl > $(@D)/log.txt 2>&1 \
		|| { tail -25 $(@D)/log.txt; exit 1; }

$(ECO_TRACKER_FINAL)/gds.digest: $(ECO_TRACKER_FINAL)/tracker.lef FORCE
	$(call digest,$(ECO_TRACKER_FINAL)/tracker.def flow/gds.py)

$(ECO_TRACKER_FINAL)/tracker.gds: $(ECO_TRACKER_FINAL)/gds.digest
	$(GDS_MERGE) tracker $(ECO_TRACKER_FINAL)/tracker.def $@ > $(@D)/gds.log 2>&1 || { tail -5 $(@D)/gds.log; exit 1; }
	@cat $(@D)/gds.log

# one timing view a session, as for 1.0
$(ECO_TRACKER_FINAL)/views.digest: $(ECO_TRACKER_FINAL)/tracker.lef FORCE
	$(call digest,$(ECO_TRACKER_FINAL)/tracker.odb $(TRACKER_FLOW) flow/parasitics.tcl flow/views.tcl)

$(ECO_TRACKER_FINAL)/tracker_%.lib: $(ECO_TRACKER_FINAL)/views.digest
	@FLOW_CORNER=$* FLOW_LEVEL=tracker FLOW_IN=$(ECO_TRACKER_FINAL)/tracker.odb FLOW_OUT=$(@D) \
		$(LAYOUT) flow/views.tcl > $(@D)/views_$*.log 2>&1 || { tail -25 $(@D)/views_$*.log; exit 1; }

signoff-tracker-eco: finish-tracker-eco
	signoff run signoff/tracker_eco.toml -j $(FLOW_THREADS) --out $(BUILD)/signoff/tracker_eco $(SIGNOFF_FLAGS)

# receiver: the release number and spare groups on the routed database of 1.0, around the
# trackers of the tracker's ECO
ECO_RECEIVER := $(ECO_BUILD)/receiver
ECO_RECEIVER_FINAL := $(ECO_RECEIVER)/final
ECO_RECEIVER_LAYOUT = FLOW_THREADS=$(RECEIVER_THREADS) TRACKER_LEF=$(abspath $(ECO_TRACKER_FINAL)/tracker.lef) \
	TRACKER_VIEWS=$(abspath $(ECO_TRACKER_FINAL)) $(PNR) -threads $(RECEIVER_THREADS) -exit

.PHONY: eco-receiver-release finish-receiver-eco signoff-receiver-eco

eco-receiver-release: $(ECO_RECEIVER)/eco/eco.odb
finish-receiver-eco: $(ECO_RECEIVER_FINAL)/receiver.gds

$(ECO_RECEIVER)/eco/digest: $(RECEIVER_FINAL)/receiver.def $(ECO_TRACKER_FINAL)/tracker.lef $(ECO_TRACKER_VIEWS) FORCE
	$(call digest,$(RECEIVER_FINAL)/receiver.odb $(ECO_TRACKER_FINAL)/tracker.lef $(ECO_TRACKER_VIEWS) $(RECEIVER_SETUP) \
		flow/receiver/parasitics.tcl flow/receiver/reports.tcl flow/reports.tcl flow/clocks.tcl flow/checks.tcl \
		$(ECO_SPARES) flow/eco/release.tcl flow/eco/receiver.tcl)

$(ECO_RECEIVER)/eco/eco.odb: $(ECO_RECEIVER)/eco/digest
	@echo "receiver ECO: log in $(@D)/log.txt"
	@FLOW_IN=$(RECEIVER_FINAL)/receiver.odb FLOW_OUT=$(@D) $(ECO_RECEIVER_LAYOUT) flow/eco/receiver.tcl > $(@D)/log.txt 2>&1 \
		|| { tail -25 $(@D)/log.txt; exit 1; }
	@grep -h -e "^release number" -e "^spare" -e "^wiring faults" -e "^antenna violations" $(@D)/log.txt
	@sed -n '/^after the change:/,/^Design area/p' $(@D)/log.txt

$(ECO_RECEIVER_FINAL)/digest: $(ECO_RECEIVER)/eco/eco.odb $(ECO_SYNTH)/receiver.v FORCE
	$(call digest,$< $(ECO_SYNTH)/receiver.v $(RECEIVER_SETUP) flow/checks.tcl flow/receiver/finish.tcl)

$(ECO_RECEIVER_FINAL)/receiver.def: $(ECO_RECEIVER_FINAL)/digest
	@FLOW_IN=$(ECO_RECEIVER)/eco/eco.odb FLOW_OUT=$(@D) $(ECO_RECEIVER_LAYOUT) flow/receiver/finish.tcl > $(@D)/log.txt 2>&1 \
		|| { tail -25 $(@D)/log.txt; exit 1; }
	@cp $(ECO_SYNTH)/receiver.v $(@D)/receiver_synth.v

$(ECO_RECEIVER_FINAL)/gds.digest: $(ECO_RECEIVER_FINAL)/receiver.def $(ECO_TRACKER_FINAL)/tracker.gds FORCE
	$(call digest,$(ECO_RECEIVER_FINAL)/receiver.def $(ECO_TRACKER_FINAL)/tracker.lef $(ECO_TRACKER_FINAL)/tracker.gds flow/receiver/gds.py)

$(ECO_RECEIVER_FINAL)/receiver.gds: $(ECO_RECEIVER_FINAL)/gds.digest
	$(GDS_MERGE_RECEIVER) receiver $(ECO_RECEIVER_FINAL)/receiver.def $(ECO_TRACKER_FINAL)/tracker.lef $(ECO_TRACKER_FINAL)/tracker.gds $@ \
		> $(@D)/gds.log 2>&1 || { tail -5 $(@D)/gds.log; exit 1; }
	@cat $(@D)/gds.log

signoff-receiver-eco: finish-receiver-eco eco-tree
	signoff run signoff/receiver_eco.toml -j $(RECEIVER_THREADS) --out $(BUILD)/signoff/receiver_eco $(SIGNOFF_FLAGS)

# checks beside the sign-off on the ECO's layouts, with the windows and limits of 1.0
ECO_CHECKS := $(BUILD)/checks_eco
ECO_CHECK_VARIABLES = CHECKS=$(ECO_CHECKS) CLOCK_NOTE_RUN="release 1.1" \
	CHECK_TRACKER_LAYOUT=$(ECO_TRACKER_FINAL)/tracker.def CHECK_RECEIVER_LAYOUT=$(ECO_RECEIVER_FINAL)/receiver.def \
	CHECK_TRACKER_LEF=$(ECO_TRACKER_FINAL)/tracker.lef \
	CHECK_TRACKER_LIB_slow=$(ECO_TRACKER_FINAL)/tracker_slow.lib CHECK_TRACKER_LIB_fast=$(ECO_TRACKER_FINAL)/tracker_fast.lib \
	CHECK_TRACKER_NETLIST=$(BUILD)/signoff/tracker_eco/layout/final.v CHECK_RECEIVER_NETLIST=$(BUILD)/signoff/receiver_eco/layout/final.v \
	CHECK_TRACKER_SPEF_slow=$(BUILD)/signoff/tracker_eco/parasitics/slow_1p08V_125C.spef \
	CHECK_TRACKER_SPEF_fast=$(BUILD)/signoff/tracker_eco/parasitics/fast_1p32V_m40C.spef \
	CHECK_RECEIVER_SPEF_slow=$(BUILD)/signoff/receiver_eco/parasitics/slow_1p08V_125C.spef \
	CHECK_RECEIVER_SPEF_fast=$(BUILD)/signoff/receiver_eco/parasitics/fast_1p32V_m40C.spef \
	CHECK_TRACKER_REPORT=$(BUILD)/signoff/tracker_eco/report.json CHECK_RECEIVER_REPORT=$(BUILD)/signoff/receiver_eco/report.json \
	CHECK_TRACKER_DEF=$(BUILD)/signoff/tracker_eco/layout/final.def CHECK_RECEIVER_DEF=$(BUILD)/signoff/receiver_eco/layout/final.def \
	CHECK_RTL="$(sort $(wildcard $(ECO_TREE)/rtl/common/*.sv $(ECO_TREE)/rtl/receiver/*.sv $(ECO_TREE)/rtl/tracker/*.sv))" \
	RESET_FANOUT_NETLIST=$(ECO_TRACKER_FINAL)/tracker.v

.PHONY: checks-eco scan-shift-tracker-eco scan-shift-receiver-eco antenna-receiver-eco

checks-eco: eco-tree
	$(MAKE) --no-print-directory -k -f scripts/checks.mk checks spares $(ECO_CHECK_VARIABLES)

# every chain of both ECO netlists; the chains are those of 1.0
scan-shift-tracker-eco: $(ECO_TRACKER_FINAL)/tracker.lef
	@lengths=$$(sed -n 's/^scan chains: //p' $(TRACKER)/place/log.txt); \
	set -- $$lengths; [ $$# -eq 2 ] || { echo "no chain lengths in the placement log"; exit 1; }; \
	$(SIMULATE) --top scan_shift_tb scripts/scan_shift_tb.sv $(ECO_TRACKER_FINAL)/tracker.v $(KIT_MODELS) \
		+chain0=$$1 +chain1=$$2 > $(ECO_TRACKER)/scan_shift.log 2>&1 || { tail -5 $(ECO_TRACKER)/scan_shift.log; exit 1; }
	@grep -h "shifts through" $(ECO_TRACKER)/scan_shift.log

scan-shift-receiver-eco: $(ECO_RECEIVER_FINAL)/receiver.def
	$(MAKE) --no-print-directory scan-shift-receiver RECEIVER_SCAN_NETLIST=$(ECO_RECEIVER_FINAL)/receiver.v \
		RECEIVER_PARTITION=$(ECO_TRACKER_FINAL) RECEIVER_SCAN_LOG=$(ECO_RECEIVER)/scan_shift.log

# the strict antenna deck on the assembled GDS of release 1.1
antenna-receiver-eco: $(ECO_RECEIVER_FINAL)/receiver.gds
	$(MAKE) --no-print-directory antenna-receiver ANTENNA=$(BUILD)/antenna_eco ANTENNA_GDS=$(ECO_RECEIVER_FINAL)/receiver.gds

# the routed receiver of 1.1, and maps of each level's spare groups and new cells
.PHONY: picture-eco
SPARE_MAP_LEFS := $(FLOW_PLATFORM)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef

picture-eco: $(ECO_RECEIVER_FINAL)/receiver.def
	@FLOW_IN=$(ECO_RECEIVER_FINAL)/receiver.def FLOW_OUT=$(ECO_RECEIVER_FINAL) FLOW_THREADS=$(RECEIVER_THREADS) \
		TRACKER_LEF=$(abspath $(ECO_TRACKER_FINAL)/tracker.lef) IMAGE_PNG=$(ECO_RECEIVER_FINAL)/receiver_eco.png \
		QT_QPA_PLATFORM=offscreen $(LAYOUT_VIEWER) -exit flow/eco/image.tcl > $(ECO_RECEIVER_FINAL)/picture.log 2>&1
	python3 scripts/spare_map.py $(ECO_TRACKER_FINAL)/tracker.def $(SPARE_MAP_LEFS) $(ECO_TRACKER_FINAL)/spares_tracker.svg
	python3 scripts/spare_map.py $(ECO_RECEIVER_FINAL)/receiver.def $(SPARE_MAP_LEFS),$(ECO_TRACKER_FINAL)/tracker.lef \
		$(ECO_RECEIVER_FINAL)/spares_receiver.svg
