# release 2.0: the function of 1.2 with its power cut at the causes, drawn again from RTL

RELEASE2_BUILD := $(BUILD)/release2
RELEASE2_TREE := $(RELEASE2_BUILD)/tree
RELEASE2_PATCHES := $(METAL_PATCHES) release2/rtl.patch $(filter-out release2/rtl.patch,$(sort $(wildcard release2/*.patch)))

.PHONY: release2-tree

# the tree of 1.2 with the patches of 2.0 applied
release2-tree: $(RELEASE2_TREE)/applied

$(RELEASE2_TREE)/digest: FORCE
	$(call digest,$(ECO_SOURCES) $(RELEASE2_PATCHES))

$(RELEASE2_TREE)/applied: $(RELEASE2_TREE)/digest
	rm -rf $(RELEASE2_TREE)/rtl $(RELEASE2_TREE)/tb $(RELEASE2_TREE)/model $(RELEASE2_TREE)/tests $(RELEASE2_TREE)/designs $@
	@tar cf - $(ECO_SOURCES) | tar xf - -C $(RELEASE2_TREE)
	@for patch in $(RELEASE2_PATCHES); do patch -p1 -s -d $(RELEASE2_TREE) < $$patch || exit 1; done
	touch $@
