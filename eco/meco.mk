# METAL-ONLY ECO OF RELEASE 1.3
# IRQ_MASK is patched into a copy of release 1.3's base RTL, and its tests into
# a copy of the locked bench, both under build/130sp_meco. The other bench
# files are read from tb/ as they are. The rules need the base grade's
# variables, so without GRADE=130sp each target calls make again with it.
MECO := build/130sp_meco
MECO_BASE := build/130sp
MECO_RTL_PATCH := eco/0001-irq-mask.patch
MECO_BENCH_PATCH := eco/0002-irq-mask-bench.patch
MECO_CONFIG := signoff/chn_top_130sp_meco.toml
MECO_TARGETS := meco-rtl meco-bench meco-bench-bad meco-synth
.PHONY: $(MECO_TARGETS)

ifeq ($(GRADE),130sp)

# RTL AND BENCH COPIES
meco-rtl: $(MECO)/rtl/patched.txt $(MECO)/tb/chn_top_tb.sv

$(MECO)/rtl/patched.txt: $(GRADE_RTL) $(call content,$(MECO_RTL_PATCH))
	rm -rf $(MECO)/rtl && mkdir -p $(MECO)/rtl
	cp $(MECO_BASE)/rtl/*.sv $(MECO)/rtl/
	patch --quiet --no-backup-if-mismatch -d $(MECO) -p1 < $(MECO_RTL_PATCH)
	{ cat $(GRADE_RTL); echo $(MECO_RTL_PATCH); } > $@
$(MECO)/rtl/%.sv: $(MECO)/rtl/patched.txt ;
.PRECIOUS: $(MECO)/rtl/%.sv

$(MECO)/tb/chn_top_tb.sv: $(call content,tb/chn_top_tb.sv $(MECO_BENCH_PATCH))
	rm -rf $(MECO)/tb && mkdir -p $(MECO)/tb
	cp tb/chn_top_tb.sv $(MECO)/tb/
	patch --quiet --no-backup-if-mismatch -d $(MECO) -p1 < $(MECO_BENCH_PATCH)

# BENCH
# The run's output goes through tee, so the bench line and the verdict are
# read from it.
meco-bench: meco-rtl $(KIT_DEPENDENCY)
	signoff run $(MECO_CONFIG) --only lock,design,bench -j 4 2>&1 | tee $(MECO)/bench.out
	grep -q '^PASS  *bench ' $(MECO)/bench.out
	tail -n 1 $(MECO)/bench.out | grep -q -E '^SIGNOFF (PASS|PARTIAL) '

# BENCH ON CUT COPIES
# Each patch in eco/cut takes one part of the change out of a further copy of
# the patched RTL, and the bench must fail on every such copy. The failing
# runs and their first errors are printed.
MECO_CUT := $(MECO)/cut
MECO_CUT_CONFIG := signoff/chn_top_130sp_meco_cut.toml
MECO_CUTS := $(sort $(wildcard eco/cut/*.patch))

meco-bench-bad: meco-rtl $(KIT_DEPENDENCY)
	@test -n "$(MECO_CUTS)" || { echo "no cut copies in eco/cut"; exit 1; }
	@missed=""; for cut in $(MECO_CUTS); do \
	  name=$$(basename $$cut .patch); \
	  rm -rf $(MECO_CUT)/rtl && mkdir -p $(MECO_CUT) && cp -r $(MECO)/rtl $(MECO_CUT)/rtl; \
	  patch --quiet --no-backup-if-mismatch -d $(MECO_CUT) -p1 < $$cut || exit 1; \
	  signoff run $(MECO_CUT_CONFIG) --only lock,design,bench -j 4 --out $(MECO_CUT)/$$name \
	    > $(MECO_CUT)/$$name.out 2>&1; \
	  if grep -q '^FAIL  *bench ' $(MECO_CUT)/$$name.out && tail -n 1 $(MECO_CUT)/$$name.out | grep -q '^SIGNOFF FAIL '; then \
	    echo "$$name: bench failed"; \
	    grep -E '^ +(FAIL|fail)' $(MECO_CUT)/$$name.out | sed 's/^ */  /'; \
	    for log in $(MECO_CUT)/$$name/bench/*.log; do \
	      grep -m 2 '^ERROR' $$log | sed "s|^|  $$(basename $$log .log): |"; \
	    done; \
	  else \
	    echo "$$name: bench did not fail"; tail -n 3 $(MECO_CUT)/$$name.out; missed="$$missed $$name"; \
	  fi; \
	done; \
	rm -rf $(MECO_CUT)/rtl; \
	test -z "$$missed" || { echo "cut copies that the bench passed:$$missed"; exit 1; }

# SYNTHESIS
# The patched top is synthesized as the top's own netlist is, with the base
# grade's libraries and the slice's timing view, to serve as the ECO's files.synth.
MECO_FILES = $(call design_files,designs/chn_top_130sp_meco.json)
MECO_NETLIST := $(MECO)/chn_top/synth/chn_top.v

meco-synth: $(MECO_NETLIST)
$(MECO)/chn_top/synth/files.txt: FORCE
	$(call file_list,$(MECO_FILES) $(TOP_SLICE_VIEW))
$(MECO_NETLIST): $(MECO)/chn_top/synth/files.txt $(MECO)/rtl/patched.txt $(TOP_SLICE_VIEW) $(KIT_DEPENDENCY) \
  $(call content,$(MECO_FILES) $(TOP_FUNC_SDC) $(SYNTH_SCRIPT))
	$(call synthesize,chn_top,$(MECO_FILES),$(TOP_FUNC_SDC),$(MECO)/chn_top/synth,chn_slice,$(TOP_LIBS),$(TOP_LEFS),$(TOP_RESETS))

else
$(MECO_TARGETS):
	$(MAKE) --no-print-directory GRADE=130sp $@
endif
