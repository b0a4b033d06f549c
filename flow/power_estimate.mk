# power of the tracker from its placement and the workload's activity of one instance
include tools/power_estimate.mk

ifndef RELEASE2_LEVEL

POWER_ESTIMATE := $(BUILD)/power_estimate
POWER_INSTANCE := receiver_tb.dut.u_tracker_0
POWER_SCOPE := $(subst .,/,$(POWER_INSTANCE))

# the workload with every tracker instance taken from a netlist: tree, receiver and bench
# sources without the tracker's RTL, netlist, output folder
# the bench must pass, since the activity of a failed run describes another workload
define power_workload
	rm -rf $(4) && mkdir -p $(4)
	@echo "workload with $(3): log in $(4)/bench.log"
	@$(POWER_SIMULATE) --top receiver_tb -I$(1)/tb -I$(1)/rtl/common $(KIT_MODELS) $(2) $(3) \
		+test=workload $(call power_activity,$(4)/workload.saif,$(POWER_INSTANCE)) > $(4)/bench.log 2>&1 \
		|| { tail -5 $(4)/bench.log; exit 1; }
	@grep -q '^BENCH PASS' $(4)/bench.log || { echo "the workload did not pass with $(3)"; tail -5 $(4)/bench.log; exit 1; }
	@grep -h -e '^FIGURE symbol_cycles' -e 'workload: .* MEAS due' $(4)/bench.log
endef

# one estimate: layout, activity file, report, wires (estimate or extract), name of the run
define power_calculation
	@echo "power of $(1): log in $(basename $(3)).log"
	@POWER_LAYOUT=$(1) POWER_ACTIVITY=$(2) POWER_SCOPE=$(POWER_SCOPE) POWER_SDC=constraints/tracker.sdc \
		POWER_REPORT=$(3) POWER_WIRES=$(4) POWER_RUN="$(5)" \
		$(POWER_CALCULATE) scripts/power_estimate.tcl > $(basename $(3)).log 2>&1 \
		|| { tail -5 $(basename $(3)).log; exit 1; }
	@cat $(3)
endef

.PHONY: power-estimate-2 power-estimate-2-routed power-estimate-1x

# release 2.0: its placed tracker, and its routed tracker with the same activity, once with wires
# estimated as at placement and once with extracted wires
POWER_ESTIMATE_2 := $(POWER_ESTIMATE)/release2
RELEASE2_TRACKER := $(RELEASE2_BUILD)/flow/tracker

power-estimate-2: release2-place-tracker
	$(call power_workload,$(RELEASE2_TREE),$(filter-out $(RELEASE2_TREE)/rtl/tracker/%,$(RELEASE2_DESIGN_FILES)),$(RELEASE2_TRACKER)/place/tracker.v,$(POWER_ESTIMATE_2))
	$(call power_calculation,$(RELEASE2_TRACKER)/place/place.def,$(POWER_ESTIMATE_2)/workload.saif,$(POWER_ESTIMATE_2)/place.txt,estimate,$@ placed)

power-estimate-2-routed: release2-finish-tracker
	@[ -f $(POWER_ESTIMATE_2)/workload.saif ] || { echo "no activity of release 2.0: make power-estimate-2 first"; exit 1; }
	$(call power_calculation,$(RELEASE2_TRACKER)/final/tracker.def,$(POWER_ESTIMATE_2)/workload.saif,$(POWER_ESTIMATE_2)/final_estimate.txt,estimate,$@ routed with estimated wires)
	$(call power_calculation,$(RELEASE2_TRACKER)/final/tracker.def,$(POWER_ESTIMATE_2)/workload.saif,$(POWER_ESTIMATE_2)/final_extract.txt,extract,$@ routed with extracted wires)

# the clock-tree plan (Power, section Clock-tree plan): the tracker of 2.0 at its tree stage, with
# the stage's own tree and with the trial's tree of the three smallest buffers, and the trial's
# routed tracker with extracted wires, all with the activity of power-estimate-2
.PHONY: power-estimate-2-tree
power-estimate-2-tree: release2-cts-tracker release2-trial-finish-tracker
	@[ -f $(POWER_ESTIMATE_2)/workload.saif ] || { echo "no activity of release 2.0: make power-estimate-2 first"; exit 1; }
	$(call power_calculation,$(RELEASE2_TRACKER)/cts/cts.def,$(POWER_ESTIMATE_2)/workload.saif,$(POWER_ESTIMATE_2)/cts_estimate.txt,estimate,$@ tree stage of 2.0)
	$(call power_calculation,$(RELEASE2_TRIAL_BUILD)/flow/tracker/cts/cts.def,$(POWER_ESTIMATE_2)/workload.saif,$(POWER_ESTIMATE_2)/trial_cts_estimate.txt,estimate,$@ tree stage of the trial)
	$(call power_calculation,$(RELEASE2_TRIAL_BUILD)/flow/tracker/final/tracker.def,$(POWER_ESTIMATE_2)/workload.saif,$(POWER_ESTIMATE_2)/trial_final_extract.txt,extract,$@ trial routed with extracted wires)

# the plan's variants of the tracker's tree on the placed tracker of 2.0, each priced by the
# estimate: name, gate rule, cells (empty: the builder's own choice, as the stage of 2.0)
CLOCK_PLAN := $(POWER_ESTIMATE_2)/clock_plan
CLOCK_PLAN_SMALL := sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4
clock_plan_builder := as_placed
clock_plan_builder_centroid := centroid
clock_plan_small := as_placed $(CLOCK_PLAN_SMALL)
clock_plan_small_centroid := centroid $(CLOCK_PLAN_SMALL)
clock_plan_small_and_8 := as_placed $(CLOCK_PLAN_SMALL) sg13g2_buf_8
CLOCK_PLAN_NAMES := builder builder_centroid small small_centroid small_and_8
CLOCK_PLAN_THREADS := 4
CLOCK_PLAN_JOBS ?= 2

.PHONY: clock-plan-variants clock-plan-table
clock-plan-variants: release2-place-tracker
	@$(MAKE) --no-print-directory -j $(CLOCK_PLAN_JOBS) clock-plan-table

clock-plan-table: $(foreach name,$(CLOCK_PLAN_NAMES),$(CLOCK_PLAN)/$(name)/power.txt)
	@for name in $(CLOCK_PLAN_NAMES); do \
	  printf '%-17s %s\n' $$name "$$(grep -h 'CTS-0901' $(CLOCK_PLAN)/$$name/log.txt | sed 's/.*Latency/latency/')"; \
	  grep -h -e '^clock tree  ' -e '^total ' $(CLOCK_PLAN)/$$name/power.txt | sed 's/^/    /'; done

$(CLOCK_PLAN)/%/power.txt: $(RELEASE2_TRACKER)/place/place.odb flow/clock_plan.tcl
	@[ -f $(POWER_ESTIMATE_2)/workload.saif ] || { echo "no activity of release 2.0: make power-estimate-2 first"; exit 1; }
	@[ -n "$(clock_plan_$*)" ] || { echo "no clock-plan variant $*"; exit 1; }
	@rm -rf $(@D) && mkdir -p $(@D)
	@echo "clock-plan variant $*: log in $(@D)/log.txt"
	@FLOW_LEVEL=tracker FLOW_IN=$< FLOW_OUT=$(@D) CLOCK_PLAN_GATES=$(firstword $(clock_plan_$*)) \
		CLOCK_PLAN_BUFFERS="$(wordlist 2,9,$(clock_plan_$*))" $(PNR) -threads $(CLOCK_PLAN_THREADS) -exit flow/clock_plan.tcl \
		> $(@D)/log.txt 2>&1 || { tail -25 $(@D)/log.txt; exit 1; }
	$(call power_calculation,$(@D)/cts.def,$(POWER_ESTIMATE_2)/workload.saif,$@,estimate,clock-plan variant $*)

# release 1.0's placed tracker in the receiver and bench of 1.2, whose tracker has the same function
POWER_ESTIMATE_1X := $(POWER_ESTIMATE)/release1x
POWER_SOURCES_1X = $(sort $(wildcard $(METAL_TREE)/rtl/common/*.sv $(METAL_TREE)/rtl/receiver/*.sv)) \
	$(METAL_TREE)/tb/receiver_tb_pkg.sv $(METAL_TREE)/tb/receiver_tb.sv

power-estimate-1x: $(TRACKER)/place/place.odb metal-tree
	$(call power_workload,$(METAL_TREE),$(POWER_SOURCES_1X),$(TRACKER)/place/tracker.v,$(POWER_ESTIMATE_1X))
	$(call power_calculation,$(TRACKER)/place/place.def,$(POWER_ESTIMATE_1X)/workload.saif,$(POWER_ESTIMATE_1X)/place.txt,estimate,$@ placed)

endif
