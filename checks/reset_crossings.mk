# RESET CROSSINGS
# Included by the root Makefile, whose SRAM variables it uses. Each run reads
# one top's RTL in functional mode and writes its netlist and report under
# build/checks/reset_crossings. The kit's Liberty files give only the port
# directions of the SRAM macros and the clock gate.
RDC := build/checks/reset_crossings
RDC_CHECK = $(PYTHON) checks/reset_crossings.py \
  --cell-lib $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  --sram-lib-dir $(SRAM_DIR)/lib
.PHONY: rdc-check rdc-check-bad

# MENDED RTL
# Release 1.3.1 and the derivative must show no fault. Both run, and the
# target fails at the end if either failed. A copy made before a grade took
# the mend is not remade when the patch list alone changes, so each copy must
# list the mend.
rdc-check:
	$(MAKE) --no-print-directory GRADE=130rs build/130rs/rtl/patched.txt
	$(MAKE) --no-print-directory GRADE=half build/half/rtl/patched.txt
	@for grade in 130rs half; do \
	  grep -qx eco/0003-reset-crossings.patch build/$$grade/rtl/patched.txt || \
	    { echo "build/$$grade/rtl lacks the mend: remove build/$$grade/rtl and run again"; exit 1; }; \
	done
	@failed=""; \
	$(RDC_CHECK) --design designs/chn_top_130rs.json --name 130rs --out $(RDC)/130rs || failed="$$failed 130rs"; \
	$(RDC_CHECK) --design designs/chn_top_half.json --name half --out $(RDC)/half || failed="$$failed half"; \
	if [ -n "$$failed" ]; then echo "reset crossings failed:$$failed"; exit 1; fi

# BAD INPUTS
# Release 1.3's RTL without the mend and release 1.0's RTL must fail with
# faults alone, among them each of these pairs of source and sink.
RDC_KNOWN := u_axi_regs.core_live:u_axi_regs.state \
  u_core_regs.ack:u_axi_regs.state u_core_regs.ack:u_axi_regs.ack_seen \
  u_core_regs.ack_rdata:u_axi_regs.s_axi_rdata u_core_regs.irq_status:u_axi_regs.irq \
  u_axi_regs.req:u_core_regs.access u_axi_regs.req:u_core_regs.req_seen \
  u_axi_regs.req_write:u_core_regs.access u_axi_regs.req_addr:u_core_regs.access \
  u_axi_regs.req_wdata:u_core_regs.cfg_inject \
  u_axi_regs.req_addr:u_coef_store.u_sram_set0.u_macro u_axi_regs.req_wdata:u_coef_store.u_sram_set1.u_macro \
  u_axi_regs.req_write:u_merger.u_gain_sram.u_macro u_axi_regs.req_wdata:u_merger.u_gain_sram.u_macro \
  u_axi_regs.beam_enable:u_slice0 u_axi_regs.beam_enable:u_slice1 \
  u_axi_regs.beam_enable:u_slice2 u_axi_regs.beam_enable:u_slice3 \
  u_axi_reset.stages:u_core_regs.access u_axi_reset.stages:u_core_regs.read_late
RDC_RELEASE_FILES = rtl/chn_pkg.sv $(filter-out rtl/chn_pkg.sv,$(sort $(wildcard rtl/*.sv)))

define rdc_bad
	@if $(RDC_CHECK) --name $(1) --out $(RDC)/$(1) $(2) > /dev/null; then \
	  cat $(RDC)/$(1)/report.txt; echo "reset crossings of $(1) passed, but must fail"; exit 1; \
	fi
	@sed -n '/^FAULTS/,/^$$/p' $(RDC)/$(1)/report.txt
	@tail -n 1 $(RDC)/$(1)/report.txt
	@! grep -A 20 '^UNCLASSIFIED' $(RDC)/$(1)/report.txt
	@for pair in $(RDC_KNOWN); do \
	  awk -F '\t' -v source=$${pair%%:*} -v sink=$${pair#*:} '$$1 == source && $$3 == sink { found = 1 } END { exit !found }' \
	    $(RDC)/$(1)/faults.tsv || { echo "$(1): no fault from $${pair%%:*} to $${pair#*:}"; exit 1; }; \
	done
	@echo "reset crossings of $(1) failed as expected"
endef

rdc-check-bad:
	$(MAKE) --no-print-directory GRADE=130sp meco-rtl
	$(call rdc_bad,130sp_meco,--design designs/chn_top_130sp_meco.json)
	$(call rdc_bad,release_1.0,--design design.json --files $(RDC_RELEASE_FILES))
