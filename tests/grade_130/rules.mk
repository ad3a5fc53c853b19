# RESIDUE TEST OF THE 130 MHZ GRADE
BUILD_RESIDUE := build/130/residue_test
RESIDUE_GRADE := $(BUILD_RESIDUE)/grade
RESIDUE_BAD := $(BUILD_RESIDUE)/operand_residue
RESIDUE_PATCHES = $(sort $(wildcard grades/130/*.patch))
RESIDUE_BAD_PATCH := tests/cases/grade_130/operand_residue.patch

# Release 1.0's butterfly raises mismatch one cycle ahead of its words, the grade's with them.
GRADE_MISMATCH_LEAD ?= 0
GRADE_LANE_DEPTH ?= 4

RESIDUE_TIMEOUT := timeout 120

.PHONY: grade-residue-test grade-residue-copy grade-residue-bad-copy \
        grade-residue-butterfly grade-residue-lane grade-residue-bad

grade-residue-test: grade-residue-butterfly grade-residue-lane grade-residue-bad

# PATCHED COPIES
# $(call residue_copy,DIR,PATCHES)
define residue_copy
	$(if $(RESIDUE_PATCHES),,$(error grades/130 holds no patch))
	rm -rf $(1) && mkdir -p $(1)/rtl
	cp rtl/*.sv $(1)/rtl/
	for patch in $(2); do \
	  echo "$(1): $$patch"; \
	  patch -d $(1) -p1 --batch --forward --no-backup-if-mismatch --quiet -i $(CURDIR)/$$patch || exit 1; \
	done
endef

grade-residue-copy:
	$(call residue_copy,$(RESIDUE_GRADE),$(RESIDUE_PATCHES))

grade-residue-bad-copy:
	$(call residue_copy,$(RESIDUE_BAD),$(RESIDUE_PATCHES) $(RESIDUE_BAD_PATCH))

# BENCH RUNS
residue_butterfly_files = $(1)/rtl/chn_pkg.sv $(1)/rtl/chn_butterfly.sv tests/grade_130/butterfly_tb.sv
residue_lane_files = $(1)/rtl/chn_pkg.sv $(1)/rtl/chn_clock_gate.sv checks/clock_gate.v \
  $(1)/rtl/chn_mac_lane.sv tests/grade_130/mac_lane_tb.sv
residue_summary = grep -E '^(normal operation|bit flips|[0-9]+ passed|BENCH)' $(1)

# $(call residue_pass,TOP,FILES,DEFINES,LOG) requires the bench to end in BENCH PASS.
define residue_pass
	$(if $(value simulate),,$(error tools/tools.mk defines no simulate))
	$(RESIDUE_TIMEOUT) $(call simulate,$(1),$(2),$(3),$(4)) || { grep -v warning $(4) | tail -20; exit 1; }
	$(call residue_summary,$(4))
	tail -n 1 $(4) | grep -q '^BENCH PASS$$'
endef

grade-residue-butterfly: grade-residue-copy
	$(call residue_pass,butterfly_tb,$(call residue_butterfly_files,$(RESIDUE_GRADE)),MISMATCH_LEAD=$(GRADE_MISMATCH_LEAD),$(BUILD_RESIDUE)/butterfly.log)

grade-residue-lane: grade-residue-copy
	$(call residue_pass,mac_lane_tb,$(call residue_lane_files,$(RESIDUE_GRADE)),LANE_DEPTH=$(GRADE_LANE_DEPTH),$(BUILD_RESIDUE)/mac_lane.log)

# The bad copy must run to the bench's own verdict and fail on unseen flips,
# so a crash or a time-out does not count as the expected failure.
RESIDUE_BAD_LOG := $(BUILD_RESIDUE)/operand_residue.log

grade-residue-bad: grade-residue-bad-copy
	$(if $(value simulate),,$(error tools/tools.mk defines no simulate))
	if $(RESIDUE_TIMEOUT) $(call simulate,butterfly_tb,$(call residue_butterfly_files,$(RESIDUE_BAD)),MISMATCH_LEAD=$(GRADE_MISMATCH_LEAD),$(RESIDUE_BAD_LOG)); then \
	  $(call residue_summary,$(RESIDUE_BAD_LOG)); echo "operand residue: the bench passed, so it cannot see a fault after the adder"; exit 1; \
	fi
	$(call residue_summary,$(RESIDUE_BAD_LOG))
	grep -Eq '^[0-9]+ passed, [1-9][0-9]* failed$$' $(RESIDUE_BAD_LOG)
	grep -q 'not seen' $(RESIDUE_BAD_LOG)
	grep -q '^BENCH FAIL$$' $(RESIDUE_BAD_LOG)
	@echo "operand residue: the bench fails as required"
