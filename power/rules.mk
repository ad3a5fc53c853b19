# POWER WINDOW OF THE 130 MHZ GRADE
# Included by the root Makefile. Release 1.1's power over the workload's
# frames 12 to 28 comes from study runs of its released configurations, and
# is split by class, unit and register group beside the whole-run power of
# the grade's sign-off runs.
.PHONY: power-window-130

POWER_STUDY := build/study
POWER_SPLIT_OUT := $(POWER_STUDY)/power_window_130
POWER_GROUPS := power/groups_130.toml
POWER_THREADS ?= 4
POWER_WHOLE_SLICE ?= build/signoff/chn_slice_130
POWER_WHOLE_TOP ?= build/signoff/chn_top_130

# The window configurations hold the window in ns, worked out from these
# cycles, so the run stops if the workload prints another window.
POWER_WINDOW_LINE := steady state from cycle 12384 to 18528

# $(call power_split,RUN,TITLE,OUT,SLICE_RUN)
power_split = $(PYTHON) power/power_split.py $(1) --groups $(POWER_GROUPS) --netlist $(1)/layout/final.v \
  $(if $(4),--block chn_slice=$(4)) --title '$(2)' > $(3) || { rm -f $(3); exit 1; }

# The top's window configuration gives each slice the slice's window power
# as a number. The split of the top fails if that number and the slice's
# window run disagree.
power-window-130:
	mkdir -p $(POWER_SPLIT_OUT)
	signoff run signoff/chn_slice_130_window.toml --only power -j $(POWER_THREADS) --out $(POWER_STUDY)/chn_slice_130_window
	grep -q '^$(POWER_WINDOW_LINE):' $(POWER_STUDY)/chn_slice_130_window/activity/run.log \
	  || { echo "the workload no longer prints '$(POWER_WINDOW_LINE)'"; exit 1; }
	signoff run signoff/chn_top_130_window.toml --only power -j $(POWER_THREADS) --out $(POWER_STUDY)/chn_top_130_window
	$(call power_split,$(POWER_STUDY)/chn_slice_130_window,chn_slice over frames 12 to 28,$(POWER_SPLIT_OUT)/chn_slice_window.rst)
	$(call power_split,$(POWER_STUDY)/chn_top_130_window,chn_top over frames 12 to 28,$(POWER_SPLIT_OUT)/chn_top_window.rst,$(POWER_STUDY)/chn_slice_130_window)
	$(call power_split,$(POWER_WHOLE_SLICE),chn_slice over the whole workload,$(POWER_SPLIT_OUT)/chn_slice_whole.rst)
	$(call power_split,$(POWER_WHOLE_TOP),chn_top over the whole workload,$(POWER_SPLIT_OUT)/chn_top_whole.rst,$(POWER_WHOLE_SLICE))
	cat $(POWER_SPLIT_OUT)/*.rst

# RELEASE 1.2 BY CLASS
# After make signoff-130lp: the whole-run studies of both levels, and the
# split by class, unit and register group over the window and the whole
# run. The top's whole-run study counts its slices at zero, because the
# slice's study runs the power check alone, so the top's whole-run total is
# its own split plus four times the slice's study.
.PHONY: power-130lp drop-spots
POWER_LP_OUT := $(POWER_STUDY)/power_130lp

power-130lp:
	mkdir -p $(POWER_LP_OUT)
	signoff run signoff/chn_slice_130lp_whole.toml --only power -j $(POWER_THREADS) --out build/signoff/chn_slice_130lp_whole
	signoff run signoff/chn_top_130lp_whole.toml --only power -j $(POWER_THREADS) --out build/signoff/chn_top_130lp_whole
	$(call power_split,build/signoff/chn_slice_130lp,chn_slice over frames 12 to 28,$(POWER_LP_OUT)/chn_slice_window.rst)
	$(call power_split,build/signoff/chn_top_130lp,chn_top over frames 12 to 28,$(POWER_LP_OUT)/chn_top_window.rst,build/signoff/chn_slice_130lp)
	$(call power_split,build/signoff/chn_slice_130lp_whole,chn_slice over the whole workload,$(POWER_LP_OUT)/chn_slice_whole.rst)
	$(call power_split,build/signoff/chn_top_130lp_whole,chn_top over the whole workload,$(POWER_LP_OUT)/chn_top_whole.rst,zero)
	cat $(POWER_LP_OUT)/*.rst

# DROP SPOTS
# The top's worst static drop of each supply in releases 1.1 and 1.2, and
# the rails under the worst current densities that the current-density
# check reported on each (release 1.1: VDD Metal1 pins at 2323.5, 1239.6 and
# Metal1 at 2348.6, 1111.3; release 1.2: VSS Metal1 at 1559.9, 1122.7 and
# Metal1 pins at 2243.9, 1273.9), with the pins and cells that draw there,
# and the cells in the pocket between the TopMetal1 strap at x = 2309 and
# the west edge of coefficient SRAM set 1.
# Both sign-off runs and their current-density checks must have run.
DROP_SPOTS_11 ?= build/signoff/chn_top_130
DROP_SHAPES_11 ?= build/130/checks/current_density/chn_top/shapes.txt
DROP_SPOTS_12 ?= build/signoff/chn_top_130lp
DROP_SHAPES_12 ?= build/130lp/checks/current_density/chn_top/shapes.txt
DROP_POINTS := --point VDD 2323.5 1239.6 --point VDD 2348.6 1111.32 --point VSS 1559.9 1122.66 --point VSS 2243.87 1273.86 \
  --box VDD 2307.5 1111.32 2334.72 1239.84

drop-spots:
	mkdir -p $(POWER_LP_OUT)
	$(PYTHON) power/drop_spots.py --ir $(DROP_SPOTS_11)/ir --shapes $(DROP_SHAPES_11) $(DROP_POINTS) \
	  > $(POWER_LP_OUT)/drop_spots_130.txt || { cat $(POWER_LP_OUT)/drop_spots_130.txt; exit 1; }
	$(PYTHON) power/drop_spots.py --ir $(DROP_SPOTS_12)/ir --shapes $(DROP_SHAPES_12) $(DROP_POINTS) \
	  > $(POWER_LP_OUT)/drop_spots_130lp.txt || { cat $(POWER_LP_OUT)/drop_spots_130lp.txt; exit 1; }
	grep -v '^pin' $(DROP_SHAPES_11) | sort > $(POWER_LP_OUT)/grid_130.txt
	grep -v '^pin' $(DROP_SHAPES_12) | sort > $(POWER_LP_OUT)/grid_130lp.txt
	if cmp -s $(POWER_LP_OUT)/grid_130.txt $(POWER_LP_OUT)/grid_130lp.txt; then \
	  echo "the supply wires and vias of both tops are the same shapes"; \
	else echo "the supply wires and vias of the two tops differ in $$(diff $(POWER_LP_OUT)/grid_130.txt $(POWER_LP_OUT)/grid_130lp.txt | grep -c '^[<>]') lines"; fi
	cat $(POWER_LP_OUT)/drop_spots_130.txt $(POWER_LP_OUT)/drop_spots_130lp.txt
