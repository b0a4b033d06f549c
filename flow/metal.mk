# release 1.2: the tracking capacity and minor number 2 in STATUS, made in metal on the routed
# receiver of 1.1 from its spare cells and release-bit tie cells

METAL_BUILD := $(BUILD)/metal
METAL_TREE := $(METAL_BUILD)/tree
METAL_PATCHES := $(ECO_PATCHES) eco/metal/rtl.patch $(filter-out eco/metal/rtl.patch,$(sort $(wildcard eco/metal/*.patch)))

.PHONY: metal-tree

# the tree of 1.0 with the patches of 1.1 and then those of 1.2 applied
metal-tree: $(METAL_TREE)/applied

$(METAL_TREE)/digest: FORCE
	$(call digest,$(ECO_SOURCES) $(METAL_PATCHES))

$(METAL_TREE)/applied: $(METAL_TREE)/digest
	rm -rf $(METAL_TREE)/rtl $(METAL_TREE)/tb $(METAL_TREE)/model $(METAL_TREE)/tests $(METAL_TREE)/designs $@
	@tar cf - $(ECO_SOURCES) | tar xf - -C $(METAL_TREE)
	@for patch in $(METAL_PATCHES); do patch -p1 -s -d $(METAL_TREE) < $$patch || exit 1; done
	touch $@

# the patched RTL of 1.2, synthesized as 1.0 was; the metal change is proved equal to it
METAL_RECEIVER_RTL = $(sort $(wildcard $(METAL_TREE)/rtl/common/*.sv $(METAL_TREE)/rtl/receiver/*.sv)) $(METAL_TREE)/rtl/tracker/tracker.sv
METAL_SYNTH := $(METAL_BUILD)/synth

$(METAL_SYNTH)/digest: $(METAL_TREE)/applied FORCE
	$(call digest,$(METAL_RECEIVER_RTL) constraints/receiver.sdc tools/synth.tcl tools/tools.mk)

$(METAL_SYNTH)/receiver.v: $(METAL_SYNTH)/digest
	rm -rf $(@D)/stages
	SYNTH_BLACKBOX=tracker $(SYNTHESIZE) receiver $(@D) constraints/receiver.sdc $(FLOW_THREADS) $(METAL_RECEIVER_RTL) > $(@D)/log.txt 2>&1 \
		|| { tail -25 $(@D)/log.txt; exit 1; }
	@grep -h "FLOW-040" $(@D)/log.txt

# the metal change on the finished receiver of 1.1, around the trackers of 1.1
METAL_RECEIVER := $(METAL_BUILD)/receiver
METAL_RECEIVER_FINAL := $(METAL_RECEIVER)/final

.PHONY: metal-receiver finish-receiver-metal signoff-receiver-metal

metal-receiver: $(METAL_RECEIVER)/eco/eco.odb
finish-receiver-metal: $(METAL_RECEIVER_FINAL)/receiver.gds

$(METAL_RECEIVER)/eco/digest: $(ECO_RECEIVER_FINAL)/receiver.def $(ECO_TRACKER_FINAL)/tracker.lef $(ECO_TRACKER_VIEWS) FORCE
	$(call digest,$(ECO_RECEIVER_FINAL)/receiver.odb $(ECO_TRACKER_FINAL)/tracker.lef $(ECO_TRACKER_VIEWS) $(RECEIVER_SETUP) \
		flow/receiver/parasitics.tcl flow/receiver/reports.tcl flow/reports.tcl flow/clocks.tcl flow/checks.tcl \
		$(ECO_SPARES) flow/eco/release.tcl flow/eco/capacity.tcl flow/eco/metal.tcl)

$(METAL_RECEIVER)/eco/eco.odb: $(METAL_RECEIVER)/eco/digest
	@echo "receiver metal change: log in $(@D)/log.txt"
	@FLOW_IN=$(ECO_RECEIVER_FINAL)/receiver.odb FLOW_OUT=$(@D) $(ECO_RECEIVER_LAYOUT) flow/eco/metal.tcl > $(@D)/log.txt 2>&1 \
		|| { tail -25 $(@D)/log.txt; exit 1; }
	@grep -h -e "^release bit" -e "^release number" -e "^capacity" -e "^nets rewired" -e "^cells changed" \
		-e "^wiring faults" -e "^antenna violations" -e "^changed paths" -e "^worst slack" $(@D)/log.txt

$(METAL_RECEIVER_FINAL)/digest: $(METAL_RECEIVER)/eco/eco.odb $(METAL_SYNTH)/receiver.v FORCE
	$(call digest,$< $(METAL_SYNTH)/receiver.v $(RECEIVER_SETUP) flow/checks.tcl flow/receiver/finish.tcl)

$(METAL_RECEIVER_FINAL)/receiver.def: $(METAL_RECEIVER_FINAL)/digest
	@FLOW_IN=$(METAL_RECEIVER)/eco/eco.odb FLOW_OUT=$(@D) $(ECO_RECEIVER_LAYOUT) flow/receiver/finish.tcl > $(@D)/log.txt 2>&1 \
		|| { tail -25 $(@D)/log.txt; exit 1; }
	@cp $(METAL_SYNTH)/receiver.v $(@D)/receiver_synth.v

$(METAL_RECEIVER_FINAL)/gds.digest: $(METAL_RECEIVER_FINAL)/receiver.def $(ECO_TRACKER_FINAL)/tracker.gds FORCE
	$(call digest,$(METAL_RECEIVER_FINAL)/receiver.def $(ECO_TRACKER_FINAL)/tracker.lef $(ECO_TRACKER_FINAL)/tracker.gds flow/receiver/gds.py)

$(METAL_RECEIVER_FINAL)/receiver.gds: $(METAL_RECEIVER_FINAL)/gds.digest
	$(GDS_MERGE_RECEIVER) receiver $(METAL_RECEIVER_FINAL)/receiver.def $(ECO_TRACKER_FINAL)/tracker.lef $(ECO_TRACKER_FINAL)/tracker.gds $@ \
		> $(@D)/gds.log 2>&1 || { tail -5 $(@D)/gds.log; exit 1; }
	@cat $(@D)/gds.log

signoff-receiver-metal: finish-receiver-metal metal-tree
	signoff run signoff/receiver_metal.toml -j $(RECEIVER_THREADS) --out $(BUILD)/signoff/receiver_metal $(SIGNOFF_FLAGS)

# wires and vias that the change drew, by layer, against the routed receiver of 1.1
.PHONY: route-diff-metal checks-metal scan-shift-receiver-metal antenna-receiver-metal picture-metal

route-diff-metal: $(METAL_RECEIVER_FINAL)/route_diff.txt

$(METAL_RECEIVER_FINAL)/route_diff.txt: $(METAL_RECEIVER_FINAL)/receiver.def scripts/route_diff.py
	python3 scripts/route_diff.py $(ECO_RECEIVER_FINAL)/receiver.def $< $@ | head -16

# checks beside the sign-off on the layout of 1.2, with the windows and limits of 1.0; the spare
# check takes out the cells that the change used
METAL_CHECKS := $(BUILD)/checks_metal
METAL_CHECK_VARIABLES = $(ECO_CHECK_VARIABLES) CHECKS=$(METAL_CHECKS) CLOCK_NOTE_RUN="release 1.2" \
	CHECK_RECEIVER_LAYOUT=$(METAL_RECEIVER_FINAL)/receiver.def \
	CHECK_RECEIVER_NETLIST=$(BUILD)/signoff/receiver_metal/layout/final.v \
	CHECK_RECEIVER_SPEF_slow=$(BUILD)/signoff/receiver_metal/parasitics/slow_1p08V_125C.spef \
	CHECK_RECEIVER_SPEF_fast=$(BUILD)/signoff/receiver_metal/parasitics/fast_1p32V_m40C.spef \
	CHECK_RECEIVER_REPORT=$(BUILD)/signoff/receiver_metal/report.json \
	CHECK_RECEIVER_DEF=$(BUILD)/signoff/receiver_metal/layout/final.def \
	CHECK_RTL="$(sort $(wildcard $(METAL_TREE)/rtl/common/*.sv $(METAL_TREE)/rtl/receiver/*.sv $(METAL_TREE)/rtl/tracker/*.sv))" \
	CHECK_SPARES_RECEIVER=$(METAL_RECEIVER_FINAL)/receiver.def CHECK_SPARES_USED_RECEIVER=$(METAL_RECEIVER)/eco/spares_used.txt

checks-metal: metal-tree
	$(MAKE) --no-print-directory -k -f scripts/checks.mk checks spares $(METAL_CHECK_VARIABLES)

# every chain of the netlist of 1.2; the chains are those of 1.0
scan-shift-receiver-metal: $(METAL_RECEIVER_FINAL)/receiver.def
	$(MAKE) --no-print-directory scan-shift-receiver RECEIVER_SCAN_NETLIST=$(METAL_RECEIVER_FINAL)/receiver.v \
		RECEIVER_PARTITION=$(ECO_TRACKER_FINAL) RECEIVER_SCAN_LOG=$(METAL_RECEIVER)/scan_shift.log

# the strict antenna deck on the assembled GDS of release 1.2
antenna-receiver-metal: $(METAL_RECEIVER_FINAL)/receiver.gds
	$(MAKE) --no-print-directory antenna-receiver ANTENNA=$(BUILD)/antenna_metal ANTENNA_GDS=$(METAL_RECEIVER_FINAL)/receiver.gds

# the metal layers around the change on the assembled GDS of 1.2, with its new wires drawn over them
picture-metal: $(METAL_RECEIVER_FINAL)/receiver.gds
	$(PYTHON_EXE) scripts/metal_picture.py $(ECO_RECEIVER_FINAL)/receiver.def $(METAL_RECEIVER_FINAL)/receiver.def \
		$(METAL_RECEIVER_FINAL)/receiver.gds receiver $(METAL_RECEIVER_FINAL)/receiver_metal.png
