BUILD ?= build
PNR ?= $(error PNR is not set: the tools include gives the place-and-route command)
LAYOUT_VIEWER ?= openroad
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2

RECEIVER_BUILD := $(BUILD)/flow_receiver
RECEIVER_SCRIPTS := flow/receiver
RECEIVER_THREADS ?= 4
RECEIVER_NETLIST ?= $(BUILD)/receiver/synth/receiver.v
RECEIVER_SDC ?= constraints/receiver.sdc
TRACKER_VIEWS ?= $(BUILD)/tracker/final
TRACKER_LIB ?= $(wildcard $(TRACKER_VIEWS)/tracker_slow.lib)

# the partition's own abstract once it exists, else the outline from the plan
ifneq ($(wildcard $(TRACKER_VIEWS)/tracker.lef),)
TRACKER_LEF ?= $(TRACKER_VIEWS)/tracker.lef
else
TRACKER_LEF ?= $(RECEIVER_BUILD)/tracker_outline.lef
endif

RECEIVER_ENV = PLATFORM_DIR=$(abspath $(PLATFORM_DIR)) \
	RESULTS_DIR=$(abspath $(RECEIVER_BUILD)/results) \
	REPORTS_DIR=$(abspath $(RECEIVER_BUILD)/reports) \
	RECEIVER_NETLIST=$(abspath $(RECEIVER_NETLIST)) \
	RECEIVER_SDC=$(abspath $(RECEIVER_SDC)) \
	TRACKER_LEF=$(abspath $(TRACKER_LEF)) \
	TRACKER_LIB=$(if $(TRACKER_LIB),$(abspath $(TRACKER_LIB))) \
	THREADS=$(RECEIVER_THREADS)

# stage runner
# a stage runs again only when the content of its inputs changes; its stamp holds their digest
define receiver_stage
	@mkdir -p $(RECEIVER_BUILD)/results $(RECEIVER_BUILD)/reports $(RECEIVER_BUILD)/logs
	@digest=$$(cat $(2) | sha1sum | cut -d' ' -f1); \
	stamp=$(RECEIVER_BUILD)/$(1).stamp; \
	if [ -f $$stamp ] && [ "$$(cat $$stamp)" = "$$digest" ]; then \
		echo "receiver $(1): inputs unchanged"; \
	else \
		echo "receiver $(1): running, log in $(RECEIVER_BUILD)/logs/$(1).log"; \
		rm -f $$stamp; \
		$(RECEIVER_ENV) $(PNR) -exit $(RECEIVER_SCRIPTS)/$(1).tcl > $(RECEIVER_BUILD)/logs/$(1).log 2>&1 \
			|| { tail -20 $(RECEIVER_BUILD)/logs/$(1).log; exit 1; }; \
		echo $$digest > $$stamp; \
	fi
endef

define receiver_image
	@$(RECEIVER_ENV) IMAGE_DEF=$(abspath $(RECEIVER_BUILD)/results/$(1).def) \
		IMAGE_PNG=$(abspath $(RECEIVER_BUILD)/reports/$(2).png) IMAGE_WIDTH=1600 IMAGE_POWER=$(3) \
		QT_QPA_PLATFORM=offscreen $(LAYOUT_VIEWER) -exit $(RECEIVER_SCRIPTS)/image.tcl \
		> $(RECEIVER_BUILD)/logs/$(2)_image.log 2>&1
	@echo "receiver picture: $(RECEIVER_BUILD)/reports/$(2).png"
endef

.PHONY: floorplan-receiver place-receiver

$(RECEIVER_BUILD)/tracker_outline.lef: $(RECEIVER_SCRIPTS)/tracker_outline.py
	@mkdir -p $(RECEIVER_BUILD)
	python3 $< $@

floorplan-receiver: $(RECEIVER_NETLIST) $(TRACKER_LEF)
	$(call receiver_stage,floorplan,$(RECEIVER_SCRIPTS)/settings.tcl $(RECEIVER_SCRIPTS)/floorplan.tcl \
		$(RECEIVER_NETLIST) $(RECEIVER_SDC) $(TRACKER_LEF) $(TRACKER_LIB))
	$(call receiver_stage,pdn,$(RECEIVER_SCRIPTS)/settings.tcl $(RECEIVER_SCRIPTS)/pdn.tcl \
		$(RECEIVER_BUILD)/floorplan.stamp)
	$(call receiver_image,2_2_pdn,floorplan,1)

place-receiver: floorplan-receiver
	$(call receiver_stage,place,$(RECEIVER_SCRIPTS)/settings.tcl $(RECEIVER_SCRIPTS)/place.tcl \
		$(RECEIVER_BUILD)/pdn.stamp)
	$(call receiver_image,3_place,place,0)
	$(call receiver_stage,groute,$(RECEIVER_SCRIPTS)/settings.tcl $(RECEIVER_SCRIPTS)/groute.tcl \
		$(RECEIVER_BUILD)/place.stamp)
