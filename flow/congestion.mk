# global-route overflow of the finished layouts, from a full route of each in memory
# the stages read the finished databases as they stand and never build them

CONGESTION := $(BUILD)/congestion
CONGESTION_TRACKER_FLOW := $(TRACKER_FLOW) flow/parasitics.tcl flow/groute.tcl flow/congestion.tcl
CONGESTION_RECEIVER_FLOW := $(RECEIVER_SETUP) flow/receiver/parasitics.tcl flow/congestion.tcl
METAL_RECEIVER_DATABASE := $(METAL_BUILD)/receiver/final/receiver.odb

.PHONY: congestion congestion-tracker congestion-receiver congestion-tracker-eco congestion-receiver-eco \
	congestion-receiver-metal

congestion: congestion-tracker congestion-receiver congestion-tracker-eco congestion-receiver-eco congestion-receiver-metal

define congestion_stage
	@echo "congestion, $(1): log in $(@D)/log.txt"
	@FLOW_LEVEL=$(2) FLOW_IN=$(3) FLOW_OUT=$(@D) $(4) flow/congestion.tcl > $(@D)/log.txt 2>&1 \
		|| { tail -25 $(@D)/log.txt; exit 1; }
	@grep -h -e "^signal nets unwired" -e "GRT-9010" -e "^overflow" $(@D)/log.txt
endef

# release 1.0
congestion-tracker: $(CONGESTION)/tracker/layers.txt

$(CONGESTION)/tracker/digest: $(TRACKER_FINAL)/tracker.odb FORCE
	$(call digest,$< $(CONGESTION_TRACKER_FLOW))

$(CONGESTION)/tracker/layers.txt: $(CONGESTION)/tracker/digest
	$(call congestion_stage,tracker 1.0,tracker,$(TRACKER_FINAL)/tracker.odb,$(LAYOUT))

congestion-receiver: $(CONGESTION)/receiver/layers.txt

$(CONGESTION)/receiver/digest: $(RECEIVER_FINAL)/receiver.odb FORCE
	$(call digest,$< $(TRACKER_LEF) $(TRACKER_LIBS) $(CONGESTION_RECEIVER_FLOW))

$(CONGESTION)/receiver/layers.txt: $(CONGESTION)/receiver/digest
	$(call congestion_stage,receiver 1.0,receiver,$(RECEIVER_FINAL)/receiver.odb,$(RECEIVER_LAYOUT))

# release 1.1
congestion-tracker-eco: $(CONGESTION)/tracker-eco/layers.txt

$(CONGESTION)/tracker-eco/digest: $(ECO_TRACKER_FINAL)/tracker.odb FORCE
	$(call digest,$< $(CONGESTION_TRACKER_FLOW))

$(CONGESTION)/tracker-eco/layers.txt: $(CONGESTION)/tracker-eco/digest
	$(call congestion_stage,tracker 1.1,tracker,$(ECO_TRACKER_FINAL)/tracker.odb,$(LAYOUT))

congestion-receiver-eco: $(CONGESTION)/receiver-eco/layers.txt

$(CONGESTION)/receiver-eco/digest: $(ECO_RECEIVER_FINAL)/receiver.odb FORCE
	$(call digest,$< $(ECO_TRACKER_FINAL)/tracker.lef $(ECO_TRACKER_VIEWS) $(CONGESTION_RECEIVER_FLOW))

$(CONGESTION)/receiver-eco/layers.txt: $(CONGESTION)/receiver-eco/digest
	$(call congestion_stage,receiver 1.1,receiver,$(ECO_RECEIVER_FINAL)/receiver.odb,$(ECO_RECEIVER_LAYOUT))

# release 1.2, a metal change around the trackers of 1.1
congestion-receiver-metal: $(CONGESTION)/receiver-metal/layers.txt

$(CONGESTION)/receiver-metal/digest: $(METAL_RECEIVER_DATABASE) FORCE
	$(call digest,$< $(ECO_TRACKER_FINAL)/tracker.lef $(ECO_TRACKER_VIEWS) $(CONGESTION_RECEIVER_FLOW))

$(CONGESTION)/receiver-metal/layers.txt: $(CONGESTION)/receiver-metal/digest
	$(call congestion_stage,receiver 1.2,receiver,$(METAL_RECEIVER_DATABASE),$(ECO_RECEIVER_LAYOUT))
