RECEIVER_FLOW := $(BUILD)/flow_receiver
RECEIVER_THREADS ?= 5
RECEIVER_NETLIST ?= $(BUILD)/flow/receiver/synth/receiver.v
RECEIVER_SETUP := flow/receiver/settings.tcl flow/receiver/setup.tcl constraints/receiver.sdc tools/tools.mk

# the partition's abstract and timing views from its own flow
RECEIVER_PARTITION ?= $(BUILD)/flow/tracker/final
TRACKER_LEF ?= $(RECEIVER_PARTITION)/tracker.lef
TRACKER_LIBS ?= $(foreach corner,slow typ fast,$(RECEIVER_PARTITION)/tracker_$(corner).lib)

GDS_MERGE_RECEIVER = $(PYTHON_EXE) flow/receiver/gds.py

RECEIVER_LAYOUT = FLOW_THREADS=$(RECEIVER_THREADS) TRACKER_LEF=$(abspath $(TRACKER_LEF)) \
	TRACKER_VIEWS=$(abspath $(RECEIVER_PARTITION)) $(PNR) -threads $(RECEIVER_THREADS) -exit

.PHONY: floorplan-receiver place-receiver groute-receiver cts-receiver route-receiver eco-receiver finish-receiver \
	signoff-receiver

# a stage's digest is rewritten only when the content of its inputs changes, and its results
# depend on the digest alone; as in flow/flow.mk, each make checks it with a temporary file of
# its own
define receiver_digest
	@mkdir -p $(@D)
	@next=$@.next.$$$$; sha256sum $(1) > $$next && if cmp -s $$next $@; then rm $$next; else mv $$next $@; fi
endef

define receiver_stage
	@echo "receiver $(1): log in $(@D)/log.txt"
	@FLOW_IN=$(2) FLOW_OUT=$(@D) $(RECEIVER_LAYOUT) flow/receiver/$(1).tcl > $(@D)/log.txt 2>&1 \
		|| { tail -25 $(@D)/log.txt; exit 1; }
endef

define receiver_picture
	@FLOW_IN=$(1) FLOW_OUT=$(@D) FLOW_THREADS=$(RECEIVER_THREADS) TRACKER_LEF=$(abspath $(TRACKER_LEF)) \
		IMAGE_PNG=$(2) IMAGE_POWER=$(3) QT_QPA_PLATFORM=offscreen \
		$(LAYOUT_VIEWER) -exit flow/receiver/image.tcl > $(basename $(2)).log 2>&1
endef

# floorplan and power grid
floorplan-receiver: $(RECEIVER_FLOW)/pdn/pdn.odb

$(RECEIVER_FLOW)/floorplan/digest: $(RECEIVER_NETLIST) $(TRACKER_LEF) $(TRACKER_LIBS) FORCE
	$(call receiver_digest,$(RECEIVER_NETLIST) $(TRACKER_LEF) $(TRACKER_LIBS) $(RECEIVER_SETUP) flow/scan.tcl flow/receiver/floorplan.tcl)

# the layout keeps the netlist that it starts from, which synthesis may write anew meanwhile
$(RECEIVER_FLOW)/floorplan/floorplan.odb: $(RECEIVER_FLOW)/floorplan/digest
	@mkdir -p $(@D) && cp $(RECEIVER_NETLIST) $(@D)/receiver_synth.v
	$(call receiver_stage,floorplan,$(@D)/receiver_synth.v)
	@grep -h "^die \|^column:\|^macros:\|^scan flops:" $(@D)/log.txt

$(RECEIVER_FLOW)/pdn/digest: $(RECEIVER_FLOW)/floorplan/floorplan.odb FORCE
	$(call receiver_digest,$< $(RECEIVER_SETUP) flow/receiver/pdn.tcl)

$(RECEIVER_FLOW)/pdn/pdn.odb: $(RECEIVER_FLOW)/pdn/digest
	$(call receiver_stage,pdn,$(RECEIVER_FLOW)/floorplan/floorplan.odb)
	@grep -h "PSM-0040" $(@D)/log.txt
	$(call receiver_picture,$(@D)/pdn.def,$(@D)/floorplan.png,1)

# placement
place-receiver: $(RECEIVER_FLOW)/place/place.odb

$(RECEIVER_FLOW)/place/digest: $(RECEIVER_FLOW)/pdn/pdn.odb FORCE
	$(call receiver_digest,$< $(RECEIVER_SETUP) flow/receiver/parasitics.tcl flow/receiver/reports.tcl \
		flow/reports.tcl flow/clocks.tcl flow/scan.tcl flow/receiver/scan.tcl flow/receiver/reset.tcl flow/receiver/place.tcl)

$(RECEIVER_FLOW)/place/place.odb: $(RECEIVER_FLOW)/place/digest
	$(call receiver_stage,place,$(RECEIVER_FLOW)/pdn/pdn.odb)
	@sed -n '/^after repair/,/^shift_slow/p' $(@D)/log.txt
	@grep -h "^scan segments:\|^reset tree:\|^column:\|^channels:\|^keep-out:" $(@D)/log.txt
	$(call receiver_picture,$(@D)/place.def,$(@D)/place.png,0)

# detailed routes, fill and extraction
route-receiver: $(RECEIVER_FLOW)/route/route.odb

$(RECEIVER_FLOW)/route/digest: $(RECEIVER_FLOW)/groute/groute.odb FORCE
	$(call receiver_digest,$< $(RECEIVER_LATE) flow/receiver/route.tcl)

$(RECEIVER_FLOW)/route/route.odb: $(RECEIVER_FLOW)/route/digest
	$(call receiver_stage,route,$(RECEIVER_FLOW)/groute/groute.odb)
	@grep -h "^detailed route:\|DRT-0199\|^wiring faults\|^antenna violations" $(@D)/log.txt
	@sed -n '/^routed:/,/^Design area/p' $(@D)/log.txt

# the last repair on the extracted wires, and the routes of what it changed
eco-receiver: $(RECEIVER_FLOW)/eco/eco.odb

$(RECEIVER_FLOW)/eco/digest: $(RECEIVER_FLOW)/route/route.odb FORCE
	$(call receiver_digest,$< $(RECEIVER_LATE) flow/receiver/eco.tcl)

$(RECEIVER_FLOW)/eco/eco.odb: $(RECEIVER_FLOW)/eco/digest
	$(call receiver_stage,eco,$(RECEIVER_FLOW)/route/route.odb)
	@grep -h "DRT-0199\|^wiring faults\|^antenna violations" $(@D)/log.txt | tail -3
	@sed -n '/^after the change:/,/^Design area/p' $(@D)/log.txt

# final layout, netlist and parasitics, and the assembled GDS
RECEIVER_FINAL := $(RECEIVER_FLOW)/final

finish-receiver: $(RECEIVER_FINAL)/receiver.gds

$(RECEIVER_FINAL)/digest: $(RECEIVER_FLOW)/eco/eco.odb FORCE
	$(call receiver_digest,$< $(RECEIVER_FLOW)/floorplan/receiver_synth.v $(RECEIVER_SETUP) flow/checks.tcl flow/receiver/finish.tcl flow/receiver/straps.tcl)

$(RECEIVER_FINAL)/receiver.def: $(RECEIVER_FINAL)/digest
	$(call receiver_stage,finish,$(RECEIVER_FLOW)/eco/eco.odb)
	@cp $(RECEIVER_FLOW)/floorplan/receiver_synth.v $(@D)/receiver_synth.v

$(RECEIVER_FINAL)/receiver.v: $(RECEIVER_FINAL)/receiver.def

# the kit's cell and SRAM layouts and the trackers' own merged into the routed DEF
$(RECEIVER_FINAL)/gds.digest: $(RECEIVER_FINAL)/receiver.def $(RECEIVER_PARTITION)/tracker.gds FORCE
	$(call receiver_digest,$(RECEIVER_FINAL)/receiver.def $(TRACKER_LEF) $(RECEIVER_PARTITION)/tracker.gds flow/receiver/gds.py)

$(RECEIVER_FINAL)/receiver.gds: $(RECEIVER_FINAL)/gds.digest
	$(GDS_MERGE_RECEIVER) receiver $(RECEIVER_FINAL)/receiver.def $(TRACKER_LEF) $(RECEIVER_PARTITION)/tracker.gds $@ \
		> $(@D)/gds.log 2>&1 || { tail -5 $(@D)/gds.log; exit 1; }
	@cat $(@D)/gds.log

# the routed receiver's picture, as the records show it
.PHONY: picture-receiver-final
picture-receiver-final: $(RECEIVER_FINAL)/receiver.def
	$(call receiver_picture,$(RECEIVER_FINAL)/receiver.def,$(RECEIVER_FINAL)/receiver_final.png,0)

# the whole sign-off of the assembled layout
signoff-receiver: finish-receiver
	signoff run signoff/receiver.toml -j $(RECEIVER_THREADS) --out $(BUILD)/signoff/receiver $(SIGNOFF_FLAGS)

FORCE:

# clock trees and repair at both corners in both modes
cts-receiver: $(RECEIVER_FLOW)/cts/cts.odb

RECEIVER_LATE := $(RECEIVER_SETUP) flow/receiver/parasitics.tcl flow/receiver/reports.tcl \
	flow/reports.tcl flow/clocks.tcl flow/checks.tcl

# the tree stage's script: flow/receiver/cts.tcl, or flow/receiver/cts_power.tcl in the clock-tree
# plan's trial
RECEIVER_CTS ?= cts

$(RECEIVER_FLOW)/cts/digest: $(RECEIVER_FLOW)/place/place.odb FORCE
	$(call receiver_digest,$< $(RECEIVER_LATE) flow/receiver/$(RECEIVER_CTS).tcl)

$(RECEIVER_FLOW)/cts/cts.odb: $(RECEIVER_FLOW)/cts/digest
	$(call receiver_stage,$(RECEIVER_CTS),$(RECEIVER_FLOW)/place/place.odb)
	@sed -n '/^after repair/,/^Design area/p' $(@D)/log.txt

# global routes, repair on them and antennas
groute-receiver: $(RECEIVER_FLOW)/groute/groute.odb

$(RECEIVER_FLOW)/groute/digest: $(RECEIVER_FLOW)/cts/cts.odb FORCE
	$(call receiver_digest,$< $(RECEIVER_LATE) flow/receiver/groute.tcl)

$(RECEIVER_FLOW)/groute/groute.odb: $(RECEIVER_FLOW)/groute/digest
	$(call receiver_stage,groute,$(RECEIVER_FLOW)/cts/cts.odb)
	@grep -h "^tracker pin diodes\|GRT-9010\|GRT-9011\|ANT-0002" $(@D)/log.txt
	@sed -n '/^global route:/,/^shift_fast hold/p' $(@D)/log.txt
	@sed -n '/^after repair/,/^Design area/p' $(@D)/log.txt

# every chain shifts a random stream through the tracker's chain and the top's segment
RECEIVER_SCAN_NETLIST ?= $(RECEIVER_FLOW)/final/receiver.v
RECEIVER_SCAN_LOG ?= $(RECEIVER_FLOW)/scan_shift.log
RECEIVER_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
RECEIVER_MODELS := $(RECEIVER_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(RECEIVER_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(RECEIVER_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	$(RECEIVER_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

.PHONY: scan-shift-receiver

# chain k holds the tracker's chain k mod 2 and the top's segment k
scan-shift-receiver: $(RECEIVER_SCAN_NETLIST)
	@tracker=$$(sed -n 's/^scan chains: //p' $(BUILD)/flow/tracker/place/log.txt); \
	segments=$$(cat $(RECEIVER_FLOW)/place/scan_segments.txt); \
	lengths=$$(echo $$tracker $$segments | awk 'NF == 10 { for (k = 0; k < 8; k++) printf "+chain%d=%d ", k, $$(1 + k % 2) + $$(3 + k) }'); \
	[ -n "$$lengths" ] || { echo "no chain lengths from the tracker's placement and the top's segments"; exit 1; }; \
	$(SIMULATE) --top receiver_scan_shift_tb flow/receiver/scan_shift_tb.sv $(RECEIVER_SCAN_NETLIST) \
		$(RECEIVER_PARTITION)/tracker.v $(RECEIVER_MODELS) $$lengths > $(RECEIVER_SCAN_LOG) 2>&1 \
		|| { tail -5 $(RECEIVER_SCAN_LOG); exit 1; }
	@grep -h "shifts through" $(RECEIVER_SCAN_LOG)
