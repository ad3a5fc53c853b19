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
