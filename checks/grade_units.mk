# GRADE UNIT EQUIVALENCE
# The 130 MHz grade's butterfly takes its residue compare one stage later, so
# its new registers feed mismatch alone, and every other output keeps release
# 1.0's registers. The equivalence check takes a netlist as its second design,
# so the grade's butterfly is synthesized alone and proved equal to the grade's
# RTL, and then to release 1.0's RTL with mismatch removed on both sides. Both
# proofs pair the registers one to one.
UNIT_GRADE := 130
UNIT_GRADE_RTL ?= build/$(UNIT_GRADE)/rtl
UNIT_EQUIVALENCE ?= build/$(UNIT_GRADE)/unit_equivalence
UNIT_LIBS := $(CELL_SLOW)
BUTTERFLY_EQUIVALENCE := $(UNIT_EQUIVALENCE)/chn_butterfly
BUTTERFLY_NETLIST := $(BUTTERFLY_EQUIVALENCE)/synth/chn_butterfly.v
butterfly_files = $(1)/chn_pkg.sv $(1)/chn_butterfly.sv

.PHONY: grade-unit-equivalence
grade-unit-equivalence: EQUIVALENCE_MODE := strict
grade-unit-equivalence:
	$(MAKE) --no-print-directory GRADE=$(UNIT_GRADE) build/$(UNIT_GRADE)/rtl/patched.txt
	rm -rf $(BUTTERFLY_EQUIVALENCE)
	mkdir -p $(BUTTERFLY_EQUIVALENCE)/grade/in $(BUTTERFLY_EQUIVALENCE)/release/in
	grep '^create_clock' constraints/chn_slice_$(UNIT_GRADE)_func.sdc > $(BUTTERFLY_EQUIVALENCE)/clock.sdc

# Grade netlist
	$(call synthesize,chn_butterfly,$(call butterfly_files,$(UNIT_GRADE_RTL)),$(BUTTERFLY_EQUIVALENCE)/clock.sdc,$(BUTTERFLY_EQUIVALENCE)/synth,,$(UNIT_LIBS),$(CELL_LEFS),rst_n)

# Against the grade's RTL
	$(call reference,chn_butterfly,$(call butterfly_files,$(UNIT_GRADE_RTL)),$(BUTTERFLY_EQUIVALENCE)/grade/in,$(UNIT_LIBS))
	cp $(BUTTERFLY_NETLIST) $(BUTTERFLY_EQUIVALENCE)/grade/in/net.v
	cp -r $(BUTTERFLY_EQUIVALENCE)/synth/stages $(BUTTERFLY_EQUIVALENCE)/grade/in/stages
	$(call equivalence,$(BUTTERFLY_EQUIVALENCE)/grade,chn_butterfly,$(UNIT_LIBS),)

# Against release 1.0's RTL
	$(call reference,chn_butterfly,$(call butterfly_files,rtl),$(BUTTERFLY_EQUIVALENCE)/release/in,$(UNIT_LIBS),mismatch)
	$(PYTHON) flow/scripts/remove_ports.py $(BUTTERFLY_NETLIST) $(BUTTERFLY_EQUIVALENCE)/release/in/net.v --ports mismatch
	cp -r $(BUTTERFLY_EQUIVALENCE)/synth/stages $(BUTTERFLY_EQUIVALENCE)/release/in/stages
	$(call equivalence,$(BUTTERFLY_EQUIVALENCE)/release,chn_butterfly,$(UNIT_LIBS),)
