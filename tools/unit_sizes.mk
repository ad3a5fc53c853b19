# UNIT SIZES
# Each level is synthesized again with every module kept, so that its cells
# can be counted by RTL instance. The tables are tied to the flat netlists.
UNIT_SIZES := build/unit_sizes

# $(call unit_cells,TOP,FILES,SDC,OUT,BLACKBOXES,LIBS,LEFS,RESETS)
define unit_cells
	mkdir -p $(4)
	SYNTH_TOP='$(1)' SYNTH_FILES='$(2)' SYNTH_SDC='$(3)' SYNTH_SDC_DIR=/opt/signoff \
	SYNTH_OUT='$(4)' SYNTH_BLACKBOX='$(5)' SYNTH_LIBS='$(6)' SYNTH_LEFS='$(7)' \
	SYNTH_DONT_USE='$(SYNTH_DONT_USE)' SYNTH_ALLOWED='$(SYNTH_ALLOWED)' SYNTH_RESETS='$(8)' SYNTH_THREADS=$(THREADS) \
	$(GATESYN) tools/unit_sizes.tcl > $(4)/synth.log 2>&1 || { tail -20 $(4)/synth.log; exit 1; }
	grep -E 'FLOW-040|PROOF-001' $(4)/synth.log
endef

.PHONY: unit-sizes
unit-sizes: synth-slice synth-top
	rm -rf $(UNIT_SIZES)
	$(call unit_cells,chn_slice,$(SLICE_FILES),constraints/chn_slice_func.sdc,$(UNIT_SIZES)/chn_slice,,$(SLICE_LIBS),$(SLICE_LEFS),$(SLICE_RESETS))
	$(call unit_cells,chn_top,$(TOP_FILES),constraints/chn_top_func.sdc,$(UNIT_SIZES)/chn_top,chn_slice,$(TOP_LIBS),$(TOP_LEFS),$(TOP_RESETS))
	$(PYTHON) flow/scripts/unit_sizes.py --level chn_slice --kept $(UNIT_SIZES)/chn_slice \
	  --flat $(SLICE_NETLIST) --cell-lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef --out $(UNIT_SIZES)/chn_slice.rst
	$(PYTHON) flow/scripts/unit_sizes.py --level chn_top --kept $(UNIT_SIZES)/chn_top \
	  --flat $(TOP_NETLIST) --hardened chn_slice --cell-lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef --out $(UNIT_SIZES)/chn_top.rst
