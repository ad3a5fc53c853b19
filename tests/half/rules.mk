# ONE-SRAM BRANCH STORE OF THE HALF-RATE DERIVATIVE
# The store runs from the derivative's own patched copy of the RTL, with the
# kit's functional model of the 1024x32 macro.
HALF_STORE := build/half/store_test
HALF_STORE_RTL := build/half/rtl
HALF_STORE_MODELS := $(SRAM_DIR)/verilog/RM_IHPSG13_2P_1024x32_c2_bm_bist.v \
  $(SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
HALF_STORE_TIMEOUT := timeout 60

half_store_files = $(HALF_STORE_MODELS) $(1)/chn_sram_2p_1024x32.sv $(1)/chn_branch_store.sv tests/half/branch_store_tb.sv
half_store_summary = grep -E '^(writes|reads|residues|ports|[0-9]+ passed|BENCH|watchdog)' $(1)

.PHONY: half-store-test half-store-rtl half-store-test-good

half-store-test: half-store-test-good

half-store-rtl:
	$(MAKE) --no-print-directory GRADE=half $(HALF_STORE_RTL)/patched.txt

# BENCH RUNS
half-store-test-good: half-store-rtl
	$(if $(value simulate),,$(error tools/tools.mk defines no simulate))
	mkdir -p $(HALF_STORE)
	$(HALF_STORE_TIMEOUT) $(call simulate,branch_store_tb,$(call half_store_files,$(HALF_STORE_RTL)),FUNCTIONAL,$(HALF_STORE)/store.log) \
	  || { grep -v -i warning $(HALF_STORE)/store.log | tail -20; exit 1; }
	$(call half_store_summary,$(HALF_STORE)/store.log)
	tail -n 1 $(HALF_STORE)/store.log | grep -q '^BENCH PASS$$'
