# command lines of the power estimate, within their own thread count
POWER_THREADS ?= 2

# the bench with a placed netlist in place of one RTL module, writing the activity of one
# instance: activity file, instance (dotted path)
POWER_SIMULATE = $(SIMULATE) --threads $(POWER_THREADS) --build-threads $(POWER_THREADS)
power_activity = --activity $(1) --activity-scope $(2)

# poppy writes the nets of the instance alone, and read_saif annotates cell pins alone, so the
# script reads the file itself and sets the activity of every pin of each net
# laypnr weighs a clock pin's internal power by the condition that holds, and takes the group
# without a condition only where none holds. openroad adds that group as well. On the routed
# tracker of 2.0 (power-estimate-2-routed, extracted wires) openroad gave 0.82 mW more sequential
# power than laypnr, and came within 0.4% of the sign-off's figures.
POWER_CALCULATE = $(PNR) -threads $(POWER_THREADS) -exit
