ifndef BUILD
SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
BUILD ?= build
endif

TOP_METAL2 ?= $(BUILD)/top_metal2
TOP_METAL2_CASES := tests/cases/checks/top_metal2_space.py
KLAYOUT ?= klayout

.PHONY: top-metal2-space top-metal2-space-bad

# the sign-off runs scripts/top_metal2_space.drc as a deck of its own; these run it alone, on a GDS
# (TOP_METAL2_GDS, TOP_METAL2_TOP) and on the cases of tests/cases/checks/top_metal2_space.py
define top_metal2_run
	@mkdir -p $(3) && rm -f $(3)/top_metal2.lyrdb $(3)/klayout.log
	@code=0; $(KLAYOUT) -b -r scripts/top_metal2_space.drc -rd input=$(abspath $(1)) -rd top_cell=$(2) \
		-rd report=$(abspath $(3))/top_metal2.lyrdb > $(3)/klayout.log 2>&1 || code=$$?; \
	if [ $$code -ne 0 ] || grep -q '^ERROR' $(3)/klayout.log || [ ! -s $(3)/top_metal2.lyrdb ]; then \
	  tail -5 $(3)/klayout.log; echo "fail  top metal space: the deck stopped on $(1)"; exit 1; fi
endef

top-metal2-space:
	$(call top_metal2_run,$(TOP_METAL2_GDS),$(TOP_METAL2_TOP),$(TOP_METAL2)/layout)
	@$(PYTHON_EXE) $(TOP_METAL2_CASES) count $(TOP_METAL2)/layout/top_metal2.lyrdb

top-metal2-space-bad:
	@mkdir -p $(TOP_METAL2)/bad
	@$(PYTHON_EXE) $(TOP_METAL2_CASES) write $(TOP_METAL2)/bad/cases.gds
	$(call top_metal2_run,$(TOP_METAL2)/bad/cases.gds,top_metal2_space_bad,$(TOP_METAL2)/bad)
	@$(PYTHON_EXE) $(TOP_METAL2_CASES) judge $(TOP_METAL2)/bad/top_metal2.lyrdb
	@if $(PYTHON_EXE) $(TOP_METAL2_CASES) count $(TOP_METAL2)/bad/top_metal2.lyrdb; then \
	  echo "top metal space check passed a bad input"; exit 1; fi
	@echo "top metal space check failed its bad input with a marker at each forbidden pair"

# TopMetal1 and TopMetal2 above the trackers' channel, in the receiver of 1.2 and in that of 2.3
.PHONY: top-metal2-pictures
TOP_METAL2_VIEW := 1200 2200 1560 2362.2
top-metal2-pictures:
	@mkdir -p $(TOP_METAL2)
	QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) scripts/strap_picture.py $(BUILD)/metal/receiver/final/receiver.gds \
		$(TOP_METAL2)/straps_1_2.png $(TOP_METAL2_VIEW)
	QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) scripts/strap_picture.py $(BUILD)/release2/flow_receiver/final/receiver.gds \
		$(TOP_METAL2)/straps_2.png $(TOP_METAL2_VIEW)
