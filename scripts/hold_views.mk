# hold slack of release 1.0 in the receiver ECO's view before its repair, against the sign-off's,
# and in views that each take one factor as the sign-off takes it
# the views read the finished databases and sign-off reports and depend on no layout stage
HOLD_VIEWS := $(BUILD)/hold_views
HOLD_VIEWS_SIGNOFF := $(BUILD)/signoff/receiver
HOLD_VIEWS_START := $(RECEIVER_FINAL)/receiver.odb
HOLD_VIEWS_THREADS := 2
HOLD_VIEWS_LIMIT := 0.020
HOLD_VIEWS_SPREAD := 0.3
# two sessions at a time, each on cores of its own
HOLD_VIEWS_CORES_FIRST ?= 10,11
HOLD_VIEWS_CORES_SECOND ?= 12,13

HOLD_VIEWS_PARTITION_FILES := $(ECO_TRACKER_FINAL)/tracker.lef $(ECO_TRACKER_FINAL)/tracker_slow.lib \
	$(ECO_TRACKER_FINAL)/tracker_fast.lib $(RECEIVER_PARTITION)/tracker_slow.lib $(RECEIVER_PARTITION)/tracker_fast.lib
HOLD_VIEWS_SIGNOFF_TIMING := $(foreach mode,func shift,$(foreach corner,slow_1p08V_125C fast_1p32V_m40C,\
	$(HOLD_VIEWS_SIGNOFF)/timing/$(mode)/$(corner)/sta.tsv))
HOLD_VIEWS_INPUTS := $(HOLD_VIEWS_START) flow/eco/hold_views.tcl $(RECEIVER_SETUP) flow/receiver/parasitics.tcl \
	flow/receiver/reports.tcl flow/reports.tcl flow/clocks.tcl flow/eco/spares.tcl flow/eco/release.tcl \
	$(HOLD_VIEWS_SIGNOFF)/parasitics/slow_1p08V_125C.spef $(HOLD_VIEWS_SIGNOFF)/parasitics/fast_1p32V_m40C.spef \
	$(HOLD_VIEWS_SIGNOFF_TIMING) $(foreach mode,func shift,$(HOLD_VIEWS_SIGNOFF)/timing/$(mode)/fast_1p32V_m40C/effective.sdc)

# view settings
# the stage's view also repairs at 0.1 ns, to show that the repair's cells are seen where some
# endpoints are under the margin
hold_view_stage := HOLD_REPAIR_MARGINS="0 0.1"
hold_view_corners := HOLD_CORNERS=fast
hold_view_parasitics := HOLD_SPEF_FOLDER=$(HOLD_VIEWS_SIGNOFF)/parasitics
hold_view_resistance := HOLD_EXTRACT_OPTIONS=-lef_res
hold_view_analysis := HOLD_ANALYSIS=signoff
hold_view_partition := TRACKER_VIEWS=$(abspath $(RECEIVER_PARTITION))
hold_view_references := HOLD_CONSTRAINTS=$(HOLD_VIEWS_SIGNOFF)/timing
hold_view_all := $(hold_view_corners) $(hold_view_parasitics) $(hold_view_analysis) $(hold_view_partition) $(hold_view_references)
hold_view_change := HOLD_CHANGE=1 HOLD_REPAIR_MARGINS=0

HOLD_VIEW_FIRST := stage corners resistance analysis change
HOLD_VIEW_SECOND := parasitics partition references all
HOLD_VIEW_NAMES := stage corners parasitics resistance analysis partition references all change
HOLD_VIEW_FILES := $(foreach view,$(HOLD_VIEW_NAMES),$(HOLD_VIEWS)/$(view)/hold.tsv)

# view, cores
define hold_view_session
	@mkdir -p $(@D)
	@for file in $(HOLD_VIEWS_PARTITION_FILES); do [ -f $$file ] || { echo "missing $$file"; exit 1; }; done
	@echo "hold view $(1): log in $(@D)/log.txt"
	@FLOW_IN=$(HOLD_VIEWS_START) FLOW_OUT=$(@D) FLOW_THREADS=$(HOLD_VIEWS_THREADS) \
		TRACKER_LEF=$(abspath $(ECO_TRACKER_FINAL)/tracker.lef) TRACKER_VIEWS=$(abspath $(ECO_TRACKER_FINAL)) \
		HOLD_SIGNOFF=$(HOLD_VIEWS_SIGNOFF) HOLD_LIMIT=$(HOLD_VIEWS_LIMIT) HOLD_SPREAD=$(HOLD_VIEWS_SPREAD) \
		$(if $(filter stage,$(1)),,HOLD_ENDPOINTS=$(HOLD_VIEWS)/stage/endpoints.txt) $(hold_view_$(1)) \
		taskset -c $(2) $(PNR) -threads $(HOLD_VIEWS_THREADS) -exit flow/eco/hold_views.tcl > $(@D)/log.txt.next 2>&1 \
		|| { tail -25 $(@D)/log.txt.next; rm -f $@; exit 1; }
	@mv $(@D)/log.txt.next $(@D)/log.txt
	@rm -f $(@D)/extracted*.spef
endef

$(HOLD_VIEWS)/stage/hold.tsv: $(HOLD_VIEWS_INPUTS)
	$(call hold_view_session,stage,$(HOLD_VIEWS_CORES_FIRST))

$(foreach view,$(filter-out stage,$(HOLD_VIEW_FIRST)),$(HOLD_VIEWS)/$(view)/hold.tsv): $(HOLD_VIEWS)/%/hold.tsv: \
		$(HOLD_VIEWS)/stage/hold.tsv $(HOLD_VIEWS_INPUTS)
	$(call hold_view_session,$*,$(HOLD_VIEWS_CORES_FIRST))

$(foreach view,$(HOLD_VIEW_SECOND),$(HOLD_VIEWS)/$(view)/hold.tsv): $(HOLD_VIEWS)/%/hold.tsv: \
		$(HOLD_VIEWS)/stage/hold.tsv $(HOLD_VIEWS_INPUTS)
	$(call hold_view_session,$*,$(HOLD_VIEWS_CORES_SECOND))

# one session at a time on each set of cores
$(HOLD_VIEWS)/resistance/hold.tsv: | $(HOLD_VIEWS)/corners/hold.tsv
$(HOLD_VIEWS)/analysis/hold.tsv: | $(HOLD_VIEWS)/resistance/hold.tsv
$(HOLD_VIEWS)/change/hold.tsv: | $(HOLD_VIEWS)/analysis/hold.tsv
$(HOLD_VIEWS)/partition/hold.tsv: | $(HOLD_VIEWS)/parasitics/hold.tsv
$(HOLD_VIEWS)/references/hold.tsv: | $(HOLD_VIEWS)/partition/hold.tsv
$(HOLD_VIEWS)/all/hold.tsv: | $(HOLD_VIEWS)/references/hold.tsv

# the table; a value that no file gave fails it
define hold_table
BEGIN { FS = "\t"; nviews = split(views, order, " "); nmodes = split("func shift", modes, " "); width = 8 }
FILENAME ~ /\/sta\.tsv$$/ {
    n = split(FILENAME, part, "/")
    label = part[n - 2] "_" (part[n - 1] ~ /^fast/ ? "fast" : "slow")
    if ($$1 == "slack" && $$2 == "min") {
        key = label SUBSEP $$6
        if (!(key in signoff) || $$5 + 0 < signoff[key]) signoff[key] = $$5 + 0
        signoff_labels[key] = label
    }
    else if ($$1 == "worst" && $$2 == "min") signoff_worst[label] = $$3
    else if ($$1 == "sink") sink[label SUBSEP $$3] = $$4
    else if ($$1 == "reference") reference_time[label SUBSEP $$2] = $$4
    next
}
{ n = split(FILENAME, part, "/"); view = part[n - 1] }
$$1 == "worst" { worst[view SUBSEP $$2] = sprintf("%7.4f %3d %3d", $$3, $$4, $$5) }
$$1 == "slack" {
    key = view SUBSEP $$2 SUBSEP $$3
    slack[key] = $$4; capture_pin[key] = $$5; capture[key] = $$6
    kind[key] = $$7; launch_clock[key] = $$8; launch_pin[key] = $$9; launch[key] = $$10
    if (view == "stage" && !($$3 in listed)) {
        listed[$$3] = 1; endpoints[++nendpoints] = $$3
        if (length($$3) > width) width = length($$3)
    }
}
$$1 == "spread" { spread[view SUBSEP $$2 SUBSEP $$3] = $$4; spread_count[view SUBSEP $$2]++; spread_name[view SUBSEP $$2 SUBSEP spread_count[view SUBSEP $$2]] = $$3 }
$$1 == "repair" { repairs[++nrepairs] = sprintf("repair in the view %s at a hold margin of %s ns: %d cells added, before %d pins of 1.0", view, $$2, $$3, $$4) }
function cell(value) {
    if (value == "") { missing++; return sprintf(" %9s", "?") }
    return value == "-" ? sprintf(" %9s", "-") : sprintf(" %9.4f", value)
}
END {
    name_format = "%-" width "s"
    for (key in signoff) {
        if (signoff[key] < 0) signoff_below[signoff_labels[key]]++
        if (signoff[key] < limit) signoff_limit[signoff_labels[key]]++
    }
    printf "Worst hold slack in ns, and the endpoints below 0 and below %s ns\n\n%-11s", limit, "view"
    for (m = 1; m <= nmodes; m++) printf "  %-19s  %-19s", modes[m] "_slow", modes[m] "_fast"
    printf "\n%-11s", "sign-off"
    for (m = 1; m <= nmodes; m++) for (c = 1; c <= 2; c++) {
        label = modes[m] (c == 1 ? "_slow" : "_fast")
        if (!(label in signoff_worst)) missing++
        printf "  %7.4f %3d %3d    ", signoff_worst[label], signoff_below[label], signoff_limit[label]
    }
    printf "\n"
    for (v = 1; v <= nviews; v++) {
        printf "%-11s", order[v]
        for (m = 1; m <= nmodes; m++) for (c = 1; c <= 2; c++) {
            key = order[v] SUBSEP modes[m] (c == 1 ? "_slow" : "_fast")
            if (c == 2 && !(key in worst)) missing++
            printf "  %-19s", (key in worst) ? worst[key] : "-"
        }
        printf "\n"
    }
    for (m = 1; m <= nmodes; m++) {
        mode = modes[m]
        printf "\nHold slack in ns, mode %s, at the fast corner where no corner is named\n\n", mode
        printf name_format " %9s %9s %9s %9s", "endpoint", "stage", "stage", "sign-off", "sign-off"
        for (v = 2; v <= nviews; v++) printf " %9s", substr(order[v], 1, 9)
        printf "\n" name_format " %9s %9s %9s %9s\n", "", "slow", "fast", "slow", "fast"
        for (e = 1; e <= nendpoints; e++) {
            name = endpoints[e]
            printf name_format "%s%s", name, cell(slack["stage" SUBSEP mode "_slow" SUBSEP name]), cell(slack["stage" SUBSEP mode "_fast" SUBSEP name])
            printf "%s%s", cell(signoff[mode "_slow" SUBSEP name]), cell(signoff[mode "_fast" SUBSEP name])
            for (v = 2; v <= nviews; v++) printf "%s", cell(slack[order[v] SUBSEP mode "_fast" SUBSEP name])
            printf "\n"
        }
        printf "\nMean clock arrival in ns at the capture and launch clock pins, mode %s, fast corner;\n", mode
        printf "a port launches at its clock's reference pin\n\n"
        printf name_format " %29s   %29s\n", "", "capture", "launch"
        printf name_format " %9s %9s %9s   %9s %9s %9s\n", "endpoint", "stage", "sign-off", substr(clock_view, 1, 9), "stage", "sign-off", substr(clock_view, 1, 9)
        label = mode "_fast"
        for (e = 1; e <= nendpoints; e++) {
            name = endpoints[e]
            key = "stage" SUBSEP label SUBSEP name
            other = clock_view SUBSEP label SUBSEP name
            if (kind[key] == "reference") signoff_launch = reference_time[label SUBSEP launch_clock[key]]
            else signoff_launch = sink[label SUBSEP launch_pin[key]]
            printf name_format "%s%s%s  %s%s%s%s\n", name, cell(capture[key]), cell(sink[label SUBSEP capture_pin[key]]), cell(capture[other]),
                cell(launch[key]), cell(signoff_launch), cell(launch[other]), kind[key] == "reference" ? "  port" : ""
        }
    }
    printf "\nEndpoints under %s ns in the view and at the sign-off, fast corner: the view's slack less\n", spread_limit
    printf "the sign-off's, in ns\n\n%-11s %-6s %9s %9s %9s %9s %12s %12s\n", "view", "mode", "endpoints", "least", "mean", "most", "over +0.005", "under -0.005"
    for (v = 1; v <= nviews; v++) for (m = 1; m <= nmodes; m++) {
        label = modes[m] "_fast"
        compared = 0; total = 0; over = 0; under = 0
        for (i = 1; i <= spread_count[order[v] SUBSEP label]; i++) {
            name = spread_name[order[v] SUBSEP label SUBSEP i]
            if (!((label SUBSEP name) in signoff) || signoff[label SUBSEP name] >= spread_limit) continue
            gap = spread[order[v] SUBSEP label SUBSEP name] - signoff[label SUBSEP name]
            if (!compared || gap < least) least = gap
            if (!compared || gap > most) most = gap
            compared++; total += gap; over += gap > 0.005; under += gap < -0.005
        }
        if (!compared) { missing++; printf "%-11s %-6s %9d\n", order[v], modes[m], 0; continue }
        printf "%-11s %-6s %9d %9.4f %9.4f %9.4f %12d %12d\n", order[v], modes[m], compared, least, total / compared, most, over, under
    }
    printf "\n"
    for (r = 1; r <= nrepairs; r++) print repairs[r]
    if (!nrepairs) missing++
    if (!nendpoints) missing++
    if (missing) { printf "\n%d values were missing from the views or the sign-off's reports\n", missing; exit 1 }
}
endef

.PHONY: hold-views hold-views-run

hold-views-run: $(HOLD_VIEW_FILES)

$(HOLD_VIEWS)/table.awk: scripts/hold_views.mk | $(HOLD_VIEWS)
	$(file > $@,$(hold_table))

$(HOLD_VIEWS):
	mkdir -p $@

hold-views: $(HOLD_VIEWS)/table.awk
	$(MAKE) --no-print-directory -j2 hold-views-run
	@awk -v views="$(HOLD_VIEW_NAMES)" -v limit=$(HOLD_VIEWS_LIMIT) -v spread_limit=$(HOLD_VIEWS_SPREAD) -v clock_view=parasitics \
		-f $(HOLD_VIEWS)/table.awk $(HOLD_VIEWS_SIGNOFF_TIMING) $(HOLD_VIEW_FILES) > $(HOLD_VIEWS)/table.txt \
		|| { cat $(HOLD_VIEWS)/table.txt; exit 1; }
	@cat $(HOLD_VIEWS)/table.txt
