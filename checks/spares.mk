# SPARE INVENTORY
# Included by the root Makefile, whose kit and SRAM variables it uses. The
# inventory reads a level's final DEF and rebuilds nothing, so a missing DEF
# fails it. It runs on release 1.3's base unless GRADE names another build.
# `make spare-inventory LEVEL=chn_top` writes build/130sp/checks/spares_chn_top.txt and .json.
SPARE_GRADE := $(or $(GRADE),130sp)
LEVEL ?= chn_slice
SPARE_LEVEL = build/$(SPARE_GRADE)/$(LEVEL)
SPARE_DEF ?= $(SPARE_LEVEL)/final/$(LEVEL).def
SPARE_REPORT = build/$(SPARE_GRADE)/checks/spares_$(LEVEL)
SPARE_SRAM_LEFS := $(foreach sram,$(SLICE_SRAMS) $(TOP_SRAMS),$(SRAM_DIR)/lef/$(sram).lef)

# The slice's floorplan values give its core box, over which the utilization
# counts the SRAMs as the starting utilization does, and the bands along the
# SRAM pin edges, which are keep-outs for spares. The top's outline is an L,
# so its figure is taken over the rows alone.
SPARE_OPTIONS_chn_slice = --floorplan-tcl $(SPARE_LEVEL)/floorplan/floorplan_values.tcl
SPARE_OPTIONS_chn_top = --outline-tcl $(SPARE_LEVEL)/floorplan/outline.tcl --exception-in 'channel E' --exception-in "channel E'"

.PHONY: spare-inventory spare-inventory-bad
spare-inventory:
	$(if $(filter chn_slice chn_top,$(LEVEL)),,$(error LEVEL must be chn_slice or chn_top))
	rm -f $(SPARE_REPORT).txt $(SPARE_REPORT).json
	$(PYTHON) checks/spare_inventory.py --def $(SPARE_DEF) --lef $(KIT)/lef/sg13g2_stdcell.lef \
	  --macro-lef $(SPARE_SRAM_LEFS) --banned $(KIT)/banned_cells.txt $(SPARE_OPTIONS_$(LEVEL)) $(SPARE_INVENTORY_OPTIONS) \
	  --text $(SPARE_REPORT).txt --json $(SPARE_REPORT).json

# BAD INPUTS
# A small generated level with four clusters must pass, and its copies with a
# banned spare and with a cluster in channel A must fail for that reason. The
# good level's gates hang on the root clock, so it fails where their clocks
# must be leaves of a built tree.
SPARE_FIXTURE := build/checks/spare_fixture
spare_fixture = $(PYTHON) checks/spare_inventory.py --def $(SPARE_FIXTURE)/$(1).def \
  --lef $(SPARE_FIXTURE)/cells.lef --macro-lef $(SPARE_FIXTURE)/sram.lef \
  --banned $(SPARE_FIXTURE)/banned_cells.txt --outline-tcl $(SPARE_FIXTURE)/outline.tcl \
  --exception '^slice_reset_release\[' > $(SPARE_FIXTURE)/$(1).txt

spare-inventory-bad:
	rm -rf $(SPARE_FIXTURE)
	$(PYTHON) tests/spares/make_fixture.py $(SPARE_FIXTURE)
	$(call spare_fixture,good)
	grep -qx 'PASS spare_inventory' $(SPARE_FIXTURE)/good.txt
	! $(call spare_fixture,banned)
	grep -qF 'FAIL banned spare: spare01_inv_0 is sg13g2_inv_1' $(SPARE_FIXTURE)/banned.txt
	! $(call spare_fixture,channel)
	grep -qF 'FAIL keep-out: spare02_flop (sg13g2_sdfrbpq_2) overlaps channel A' $(SPARE_FIXTURE)/channel.txt
	! $(PYTHON) checks/spare_inventory.py --def $(SPARE_FIXTURE)/good.def --lef $(SPARE_FIXTURE)/cells.lef \
	  --macro-lef $(SPARE_FIXTURE)/sram.lef --banned $(SPARE_FIXTURE)/banned_cells.txt \
	  --outline-tcl $(SPARE_FIXTURE)/outline.tcl --exception '^slice_reset_release\[' --gate-clock leaf \
	  > $(SPARE_FIXTURE)/root_clock.txt
	grep -qE '^FAIL spare clock: spare[0-9]+_gate CLK is on clk, which no tree buffer drives$$' $(SPARE_FIXTURE)/root_clock.txt
	@echo "spare inventory: the good level passes, the banned spare and the cluster in channel A fail, and so do gates on the root clock where leaves are asked for"
