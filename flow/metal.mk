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
