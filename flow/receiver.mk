RECEIVER_FLOW := $(BUILD)/flow_receiver
RECEIVER_THREADS ?= 5
RECEIVER_NETLIST ?= $(BUILD)/flow/receiver/synth/receiver.v
RECEIVER_SETUP := flow/receiver/settings.tcl flow/receiver/setup.tcl constraints/receiver.sdc tools/tools.mk

# the partition's abstract and timing views from its own flow
TRACKER_FINAL ?= $(BUILD)/flow/tracker/final
TRACKER_LEF ?= $(TRACKER_FINAL)/tracker.lef
TRACKER_LIBS ?= $(foreach corner,slow typ fast,$(TRACKER_FINAL)/tracker_$(corner).lib)

RECEIVER_LAYOUT = FLOW_THREADS=$(RECEIVER_THREADS) TRACKER_LEF=$(abspath $(TRACKER_LEF)) \
	TRACKER_VIEWS=$(abspath $(TRACKER_FINAL)) $(PNR) -threads $(RECEIVER_THREADS) -exit

.PHONY: floorplan-receiver place-receiver groute-receiver cts-receiver

# a stage's digest is rewritten only when the content of its inputs changes, and its results
# depend on the digest alone
define receiver_digest
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.next
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; fi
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

$(RECEIVER_FLOW)/floorplan/floorplan.odb: $(RECEIVER_FLOW)/floorplan/digest
	$(call receiver_stage,floorplan,$(RECEIVER_NETLIST))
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

# global routing of the placement, for its overflow
groute-receiver: $(RECEIVER_FLOW)/groute/groute.odb

$(RECEIVER_FLOW)/groute/digest: $(RECEIVER_FLOW)/place/place.odb FORCE
	$(call receiver_digest,$< $(RECEIVER_SETUP) flow/receiver/groute.tcl)

$(RECEIVER_FLOW)/groute/groute.odb: $(RECEIVER_FLOW)/groute/digest
	$(call receiver_stage,groute,$(RECEIVER_FLOW)/place/place.odb)
	@grep -h "GRT-9011\|GRT-9010\|^worst slack\|^tns\|^functional\|^both" $(@D)/log.txt

FORCE:

# clock trees and repair at both corners in both modes
cts-receiver: $(RECEIVER_FLOW)/cts/cts.odb

RECEIVER_LATE := $(RECEIVER_SETUP) flow/receiver/parasitics.tcl flow/receiver/reports.tcl \
	flow/reports.tcl flow/clocks.tcl flow/checks.tcl

$(RECEIVER_FLOW)/cts/digest: $(RECEIVER_FLOW)/place/place.odb FORCE
	$(call receiver_digest,$< $(RECEIVER_LATE) flow/receiver/cts.tcl)

$(RECEIVER_FLOW)/cts/cts.odb: $(RECEIVER_FLOW)/cts/digest
	$(call receiver_stage,cts,$(RECEIVER_FLOW)/place/place.odb)
	@sed -n '/^after repair/,/^Design area/p' $(@D)/log.txt
