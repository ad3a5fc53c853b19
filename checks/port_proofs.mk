# PORT PROOFS OF RELEASE 1.2
# Every module that the register-enable patch of release 1.2 changes is proved
# equal at its ports to release 1.1's module, from reset, with the registers of
# both free. The modules are taken from the patch itself. A module that is not
# proved, for a difference, for no answer or for an error, fails the target and
# is listed as a gap.
LP_ENABLES_PATCH := grades/130lp/0003-register-enables.patch
PORT_PROOFS := build/130lp/port_proofs
PORT_PROOF_GOLDEN := build/130/rtl
PORT_PROOF_CANDIDATE := build/130lp/rtl
PORT_PROOF_MODULES = $(shell sed -n 's|^+++ b/rtl/\(chn_[a-z_0-9]*\)\.sv.*|\1|p' $(LP_ENABLES_PATCH))
PORT_PROOF_LIBS = $(CELL_SLOW) $(call sram_slow,$(SLICE_SRAMS) $(TOP_SRAMS))
PORT_PROOF_LEFS = $(CELL_LEFS) $(call sram_lefs,$(SLICE_SRAMS) $(TOP_SRAMS))

# Sources of each module, its package and submodules first
port_sources_chn_input_stage := chn_pkg chn_input_stage
port_sources_chn_sequencer := chn_pkg chn_sequencer
port_sources_chn_filter := chn_pkg chn_clock_gate chn_mac_lane chn_filter
port_sources_chn_merger := chn_pkg chn_clock_gate chn_sram_1p_256x16 chn_merger
port_sources_chn_core_regs := chn_pkg chn_clock_gate chn_core_regs

# Asynchronous resets, held low for the first tick
port_resets = $(or $(port_resets_$(1)),rst_n)
port_resets_chn_core_regs := rst_n joint_rst_n

# scan_en is held low: the RTL has no scan chains, and a gate that shift
# opens would load registers that release 1.1 holds by a multiplexer.
port_constants_chn_filter := scan_en: 0
port_constants_chn_merger := scan_en: 0
port_constants_chn_core_regs := scan_en: 0

port_files = $(foreach source,$(port_sources_$(1)),$(2)/$(source).sv)

# $(call port_proof_module,MODULE,CANDIDATE_RTL,DIR,SUMMARY)
define port_proof_module
	test -n "$(port_sources_$(1))" || { echo "$(1): no source list in checks/port_proofs.mk"; exit 1; }
	rm -rf $(3) && mkdir -p $(3)/in
	$(call reference,$(1),$(call port_files,$(1),$(PORT_PROOF_GOLDEN)),$(3)/in,$(PORT_PROOF_LIBS))
	$(call synthesize,$(1),$(call port_files,$(1),$(2)),$(PORT_PROOFS)/clock.sdc,$(3)/synth,,$(PORT_PROOF_LIBS),$(PORT_PROOF_LEFS),$(call port_resets,$(1)))
	cp $(3)/synth/$(1).v $(3)/in/net.v
	cp -r $(3)/synth/stages $(3)/in/stages
	$(call port_proof,$(3),$(1),$(PORT_PROOF_LIBS),$(call port_resets,$(1)),$(port_constants_$(1)))
	echo "$(1) $$(cat $(3)/verdict) $$(cat $(3)/seconds) s" | tee -a $(4)

endef

.PHONY: lp-port-proofs lp-port-proofs-bad port-proof-inputs
lp-port-proofs lp-port-proofs-bad port-proof-inputs: SYNTH_CLOCK_GATE :=
lp-port-proofs lp-port-proofs-bad port-proof-inputs: THREADS := 4

port-proof-inputs:
	test -f $(LP_ENABLES_PATCH)
	test -n "$(PORT_PROOF_MODULES)"
	$(MAKE) --no-print-directory GRADE=130 $(PORT_PROOF_GOLDEN)/patched.txt
	$(MAKE) --no-print-directory GRADE=130lp $(PORT_PROOF_CANDIDATE)/patched.txt
	grep -q $(LP_ENABLES_PATCH) $(PORT_PROOF_CANDIDATE)/patched.txt
	mkdir -p $(PORT_PROOFS)
	grep '^create_clock' constraints/chn_slice_130_func.sdc > $(PORT_PROOFS)/clock.sdc

lp-port-proofs: port-proof-inputs
	rm -f $(PORT_PROOFS)/summary.txt
	$(foreach module,$(PORT_PROOF_MODULES),$(call port_proof_module,$(module),$(PORT_PROOF_CANDIDATE),$(PORT_PROOFS)/$(module),$(PORT_PROOFS)/summary.txt))
	@echo "port proofs: $$(grep -c ' PASS ' $(PORT_PROOFS)/summary.txt) of $(words $(PORT_PROOF_MODULES)) proved"
	@if grep -v ' PASS ' $(PORT_PROOFS)/summary.txt; then echo "gaps: the modules above are not proved"; exit 1; fi

# BAD INPUT
# One enable in each module of the patch is made wrong, so that a port
# changes, and each proof must then end in a difference (FAIL). The target
# passes only if every one of them does.
PORT_PROOF_BAD := $(PORT_PROOFS)/bad
PORT_PROOF_BAD_EDITS := \
  -e 's@(frame_admit | window_advance)@(frame_admit)@' \
  -e 's@fft_launch | fft_done;@fft_launch;@' \
  -e 's@coef_load = |valid_pipe\[4:1\]@coef_load = |valid_pipe[4:2]@' \
  -e 's@(start_register | read_done)@(start_register)@' \
  -e 's@(deliver & ~out_take)@(deliver \& out_take)@'

lp-port-proofs-bad: port-proof-inputs
	rm -rf $(PORT_PROOF_BAD) && mkdir -p $(PORT_PROOF_BAD)/rtl
	sed $(PORT_PROOF_BAD_EDITS) $(LP_ENABLES_PATCH) > $(PORT_PROOF_BAD)/bad.patch
	cp rtl/*.sv $(PORT_PROOF_BAD)/rtl/
	for patch in $(sort $(wildcard grades/130lp/*.patch)); do \
	  case $$patch in $(LP_ENABLES_PATCH)) patch=$(PORT_PROOF_BAD)/bad.patch ;; esac; \
	  patch --quiet --no-backup-if-mismatch -d $(PORT_PROOF_BAD) -p1 < $$patch || exit 1; \
	done
	for module in $(PORT_PROOF_MODULES); do \
	  ! cmp -s $(PORT_PROOF_CANDIDATE)/$$module.sv $(PORT_PROOF_BAD)/rtl/$$module.sv \
	    || { echo "$$module: no bad edit applies"; exit 1; }; \
	done
	rm -f $(PORT_PROOF_BAD)/summary.txt
	$(foreach module,$(PORT_PROOF_MODULES),$(call port_proof_module,$(module),$(PORT_PROOF_BAD)/rtl,$(PORT_PROOF_BAD)/$(module),$(PORT_PROOF_BAD)/summary.txt))
	@if grep -v ' FAIL ' $(PORT_PROOF_BAD)/summary.txt; then echo "bad input: the proofs above did not find the difference"; exit 1; fi
	@echo "bad input: every proof found its difference"

# SURVIVING MUTANT
# The mutant draw of sign-off leaves one survivor in the patch: bit 5 of
# ~launch_hit stuck at 1 in done_hit. No port of the block shows it, since
# the slice never launches the buffer that completes. The sequencer's port
# proof must end in a difference on it.
PORT_PROOF_SURVIVOR := $(PORT_PROOFS)/survivor
PORT_PROOF_SURVIVOR_EDIT := s@\(assign done_hit = .*\)& ~launch_hit : 8'd0;@\1\& (~launch_hit | 8'h20) : 8'd0;@

.PHONY: lp-port-proofs-survivor
lp-port-proofs-survivor: SYNTH_CLOCK_GATE :=
lp-port-proofs-survivor: THREADS := 4
lp-port-proofs-survivor: port-proof-inputs
	rm -rf $(PORT_PROOF_SURVIVOR) && mkdir -p $(PORT_PROOF_SURVIVOR)/rtl
	sed "$(PORT_PROOF_SURVIVOR_EDIT)" $(LP_ENABLES_PATCH) > $(PORT_PROOF_SURVIVOR)/mutant.patch
	! cmp -s $(LP_ENABLES_PATCH) $(PORT_PROOF_SURVIVOR)/mutant.patch || { echo "the mutant's edit does not apply"; exit 1; }
	cp rtl/*.sv $(PORT_PROOF_SURVIVOR)/rtl/
	for patch in $(sort $(wildcard grades/130lp/*.patch)); do \
	  case $$patch in $(LP_ENABLES_PATCH)) patch=$(PORT_PROOF_SURVIVOR)/mutant.patch ;; esac; \
	  patch --quiet --no-backup-if-mismatch -d $(PORT_PROOF_SURVIVOR) -p1 < $$patch || exit 1; \
	done
	rm -f $(PORT_PROOF_SURVIVOR)/summary.txt
	$(call port_proof_module,chn_sequencer,$(PORT_PROOF_SURVIVOR)/rtl,$(PORT_PROOF_SURVIVOR)/chn_sequencer,$(PORT_PROOF_SURVIVOR)/summary.txt)
	@grep -q ' FAIL ' $(PORT_PROOF_SURVIVOR)/summary.txt || { echo "the sequencer's port proof missed the surviving mutant"; exit 1; }
	@echo "the sequencer's port proof finds the surviving mutant"
