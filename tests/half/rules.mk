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

.PHONY: half-store-test half-store-rtl half-store-test-good half-store-test-bad half-store-test-residue-bad

half-store-test: half-store-test-good half-store-test-bad half-store-test-residue-bad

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

# BAD COPIES
# A bad copy must run to the bench's own verdict and fail, so a crash or a
# time-out does not count as the expected failure.
# $(call half_store_bad,NAME,PATCH) leaves the log in $(HALF_STORE)/NAME/store.log.
define half_store_bad
	$(if $(value simulate),,$(error tools/tools.mk defines no simulate))
	rm -rf $(HALF_STORE)/$(1) && mkdir -p $(HALF_STORE)/$(1)/rtl
	cp $(HALF_STORE_RTL)/chn_sram_2p_1024x32.sv $(HALF_STORE_RTL)/chn_branch_store.sv $(HALF_STORE)/$(1)/rtl/
	patch -d $(HALF_STORE)/$(1) -p1 --batch --forward --no-backup-if-mismatch --quiet -i $(CURDIR)/$(2)
	if $(HALF_STORE_TIMEOUT) $(call simulate,branch_store_tb,$(call half_store_files,$(HALF_STORE)/$(1)/rtl),FUNCTIONAL,$(HALF_STORE)/$(1)/store.log); then \
	  $(call half_store_summary,$(HALF_STORE)/$(1)/store.log); echo "$(1): the bench passed a bad store"; exit 1; \
	fi
	$(call half_store_summary,$(HALF_STORE)/$(1)/store.log)
	grep -Eq '^[0-9]+ passed, [1-9][0-9]* failed$$' $(HALF_STORE)/$(1)/store.log
	grep -q '^BENCH FAIL$$' $(HALF_STORE)/$(1)/store.log
endef

# The slot's parity bit tied to 0 in both addresses: words come back from the
# neighbouring slot, and the write port meets the read port once.
half-store-test-bad: half-store-rtl
	$(call half_store_bad,slot_parity,tests/half/slot_parity_dropped.patch)
	grep -q ', written [0-9a-f]*$$' $(HALF_STORE)/slot_parity/store.log
	grep -Eq '^ports: .*, [1-9][0-9]* on one address$$' $(HALF_STORE)/slot_parity/store.log
	@echo "slot parity: the bench fails as required, on the words and on the ports"

# Bit 0 of rI stuck at 0 in the read register: the residue check must see it.
half-store-test-residue-bad: half-store-rtl
	$(call half_store_bad,read_residue,tests/half/read_residue_stuck.patch)
	grep -Eq '^residues: [1-9][0-9]* read words disagree' $(HALF_STORE)/read_residue/store.log
	@echo "read residue: the bench fails as required, on the residues"
