SIZE := $(BUILD)/size
SIZE_THREADS := 2
TRACKED_VALUES := 1 2 3
SIZE_INPUTS := constraints/tracker.sdc tools/synth.tcl tools/tools.mk scripts/size.mk

.PHONY: size size-synth size-check size-check-bad

# one synthesis at a time, since the machine is shared
.NOTPARALLEL: size-synth

# the seven counts of a synthesis folder, or a failure
define read_counts
	counts="$$($(call synth_counts,$(1)))"; \
	[ $$(wc -w <<< "$$counts") -eq 7 ] || { echo "unread counts in $(1): '$$counts'"; exit 1; }
endef

# tracker at each value of TRACKED_CELLS, settings as in the flow
$(SIZE)/tracked_%/tracker.v: $(TRACKER_RTL) $(SIZE_INPUTS)
	rm -rf $(@D)
	mkdir -p $(@D)
	start=$$(date +%s); \
	SYNTH_BLACKBOX= SYNTH_PARAMETERS=TRACKED_CELLS=$* $(SYNTHESIZE) tracker $(@D) constraints/tracker.sdc $(SIZE_THREADS) $(TRACKER_RTL) > $(@D)/log.txt 2>&1 \
		|| { tail -25 $(@D)/log.txt; exit 1; }; \
	echo $$(( $$(date +%s) - start )) > $(@D)/seconds.txt
	@$(call read_counts,$(@D)); echo "$$counts" > $(@D)/counts.txt
	@echo "TRACKED_CELLS=$*: $$(cat $(@D)/counts.txt) in $$(cat $(@D)/seconds.txt) s"

# the receiver's own logic holds the trackers as black boxes and takes no TRACKED_CELLS
$(SIZE)/receiver/receiver.v: $(RECEIVER_RTL) constraints/receiver.sdc $(SIZE_INPUTS)
	rm -rf $(@D)
	mkdir -p $(@D)
	start=$$(date +%s); \
	SYNTH_BLACKBOX=tracker $(SYNTHESIZE) receiver $(@D) constraints/receiver.sdc $(SIZE_THREADS) $(RECEIVER_RTL) > $(@D)/log.txt 2>&1 \
		|| { tail -25 $(@D)/log.txt; exit 1; }; \
	echo $$(( $$(date +%s) - start )) > $(@D)/seconds.txt
	@$(call read_counts,$(@D)); echo "$$counts" > $(@D)/counts.txt
	@echo "receiver: $$(cat $(@D)/counts.txt) in $$(cat $(@D)/seconds.txt) s"

size-synth: $(foreach value,$(TRACKED_VALUES),$(SIZE)/tracked_$(value)/tracker.v) $(SIZE)/receiver/receiver.v

# the run at 2 must give the flow's own counts at both levels
define same_counts
	@$(call read_counts,$(1)); first="$$counts"; \
	$(call read_counts,$(2)); second="$$counts"; \
	[ "$$first" = "$$second" ] || { echo "$(1): $$first"; echo "$(2): $$second"; echo "the counts differ"; exit 1; }; \
	echo "$(1) and $(2) agree: $$first"
endef

size-check: size-synth
	$(call same_counts,$(SIZE)/tracked_2,$(TRACKER)/synth)
	$(call same_counts,$(SIZE)/receiver,$(RECEIVER)/synth)

# the comparison must fail on the run at 1
size-check-bad: $(SIZE)/tracked_1/tracker.v
	@if $(MAKE) --no-print-directory size-compare-bad > $(SIZE)/check_bad.log 2>&1; then \
		cat $(SIZE)/check_bad.log; echo "the comparison passed counts that differ"; exit 1; fi
	@grep -q "^the counts differ" $(SIZE)/check_bad.log || { cat $(SIZE)/check_bad.log; exit 1; }
	@echo "the comparison failed the run at 1 against the flow's synthesis"

.PHONY: size-compare-bad
size-compare-bad:
	$(call same_counts,$(SIZE)/tracked_1,$(TRACKER)/synth)

# tables for the specification, section Size
# cells held are counted by the grid SRAMs, one for each cell that a tracker's netlist holds
define size_tables
	group() { printf "%.0f" "$$1" | sed ':a;s/\B[0-9]\{3\}\>/,&/;ta'; }; \
	read -r _ _ _ own_cells own_area own_srams own_sram_area < $(SIZE)/receiver/counts.txt; \
	rule="=============  ==============  =========  ========================  =====  ===============  ========"; \
	echo "$$rule"; \
	echo "TRACKED_CELLS  Standard cells  Registers  Standard-cell area (um2)  SRAMs  SRAM area (um2)  Time (s)"; \
	echo "$$rule"; \
	for value in $(TRACKED_VALUES); do \
		read -r _ registers _ cells area srams sram_area < $(SIZE)/tracked_$$value/counts.txt; \
		printf "%-13s  %-14s  %-9s  %-24s  %-5s  %-15s  %s\n" $$value $$(group $$cells) $$(group $$registers) \
			$$(group $$area) $$srams $$(group $$sram_area) $$(cat $(SIZE)/tracked_$$value/seconds.txt); \
	done; \
	echo "$$rule"; \
	echo; \
	rule="=============  ==========  ============  ==============  ========================"; \
	echo "$$rule"; \
	echo "TRACKED_CELLS  Cells held  SRAMs placed  Standard cells  Standard-cell area (um2)"; \
	echo "$$rule"; \
	for value in $(TRACKED_VALUES); do \
		read -r _ _ _ cells area srams _ < $(SIZE)/tracked_$$value/counts.txt; \
		printf "%-13s  %-10s  %-12s  %-14s  %s\n" $$value $$((4 * srams)) $$((4 * srams + own_srams)) \
			$$(group $$((4 * cells + own_cells))) $$(group $$(awk "BEGIN {printf \"%.1f\", 4 * $$area + $$own_area}")); \
	done; \
	echo "$$rule"; \
	echo; \
	echo "Receiver's own logic at every value: $$(group $$own_cells) standard cells, $$(group $$own_area) um2," \
		"$$own_srams SRAMs ($$(group $$own_sram_area) um2), $$(cat $(SIZE)/receiver/seconds.txt) s."; \
	for first in $(TRACKED_VALUES); do for second in $(TRACKED_VALUES); do \
		if [ $$first -lt $$second ] && cmp -s $(SIZE)/tracked_$$first/tracker.v $(SIZE)/tracked_$$second/tracker.v; then \
			echo "The tracker's netlists at $$first and $$second are identical."; fi; \
	done; done
endef

$(SIZE)/size.rst: size-check
	@commit=$$(git rev-parse --short HEAD); \
	[ -z "$$(git status --porcelain -- $(TRACKER_RTL) $(RECEIVER_RTL) constraints $(SIZE_INPUTS))" ] \
		|| commit="$$commit with uncommitted changes to the synthesis inputs"; \
	{ echo "Written by make size at $$commit."; echo; $(size_tables); } > $@
	@cat $@

size: $(SIZE)/size.rst size-check-bad
