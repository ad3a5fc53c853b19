# HALF-RATE DERIVATIVE (RELEASE 1.4)
# The derivative's bench is a copy of the locked bench with the IRQ_MASK
# change's checks and the derivative's own bench patches (grades/half/bench),
# under build/half/tb. The other bench files are read from tb/ as they are.
HALF := build/half
HALF_BENCH_PATCHES = eco/0002-irq-mask-bench.patch eco/0004-reset-crossings-bench.patch eco/0005-mask-race-steady-event.patch $(sort $(wildcard grades/half/bench/*.patch))
.PHONY: half-bench-copy signoff-half

half-bench-copy: $(HALF)/tb/chn_top_tb.sv
$(HALF)/tb/chn_top_tb.sv: $(call content,tb/chn_top_tb.sv $(HALF_BENCH_PATCHES))
	rm -rf $(HALF)/tb && mkdir -p $(HALF)/tb
	cp tb/chn_top_tb.sv $(HALF)/tb/
	for patch in $(HALF_BENCH_PATCHES); do \
	  patch --quiet --no-backup-if-mismatch -d $(HALF) -p1 < $$patch || exit 1; \
	done

ifeq ($(GRADE),half)
bench-slice bench-top: $(HALF)/tb/chn_top_tb.sv
endif

# BENCH
# The run's output goes through tee, so the bench line and the verdict are
# read from it.
HALF_CONFIG := signoff/chn_top_half.toml
HALF_TARGETS := half-bench half-bench-bad
.PHONY: $(HALF_TARGETS)

ifeq ($(GRADE),half)
half-bench: $(GRADE_RTL) $(HALF)/tb/chn_top_tb.sv
	signoff run $(HALF_CONFIG) --only lock,design,bench -j 4 --out $(HALF)/bench 2>&1 | tee $(HALF)/bench.out
	grep -q '^PASS  *bench ' $(HALF)/bench.out
	tail -n 1 $(HALF)/bench.out | grep -q -E '^SIGNOFF (PASS|PARTIAL) '

# BENCH WITHOUT THE WATCHDOG SCALE
# A further copy of the bench takes every patch but the watchdog scale. At one
# lane the recompute run outlasts its two-lane limit, so the bench must fail
# there with the watchdog's message. The failing runs are printed.
HALF_UNSCALED := $(HALF)/unscaled
HALF_UNSCALED_CONFIG := signoff/chn_top_half_unscaled.toml
HALF_UNSCALED_PATCHES = $(filter-out grades/half/bench/0001-watchdog-scale.patch,$(HALF_BENCH_PATCHES))
HALF_WATCHDOG := watchdog: test recompute still running after 50001 cycles

half-bench-bad: $(GRADE_RTL)
	rm -rf $(HALF_UNSCALED) && mkdir -p $(HALF_UNSCALED)/tb
	cp tb/chn_top_tb.sv $(HALF_UNSCALED)/tb/
	for patch in $(HALF_UNSCALED_PATCHES); do \
	  patch --quiet --no-backup-if-mismatch -d $(HALF_UNSCALED) -p1 < $$patch || exit 1; \
	done
	sed 's|"$(HALF)/tb/chn_top_tb.sv"|"$(HALF_UNSCALED)/tb/chn_top_tb.sv"|' designs/chn_top_half.json > $(HALF_UNSCALED)/design.json
	grep -q '"$(HALF_UNSCALED)/tb/chn_top_tb.sv"' $(HALF_UNSCALED)/design.json
	signoff run $(HALF_UNSCALED_CONFIG) --only lock,design,bench -j 4 --out $(HALF_UNSCALED)/signoff \
	  > $(HALF_UNSCALED)/bench.out 2>&1 || true
	grep -E '^ +fail ' $(HALF_UNSCALED)/bench.out | sed 's/; see .*//'
	grep -q '^FAIL  *bench ' $(HALF_UNSCALED)/bench.out
	tail -n 1 $(HALF_UNSCALED)/bench.out | grep -q '^SIGNOFF FAIL '
	grep -q '$(HALF_WATCHDOG)' $(HALF_UNSCALED)/signoff/bench/run.test=recompute.log

else
$(HALF_TARGETS):
	$(MAKE) --no-print-directory GRADE=half $@
endif

# SPARES AGAINST NONE
# Clock latency and spread of each level's own registers at the slow corner,
# from the final databases of this build and of the same commit built with
# HALF_SPARES=0 in another clone, whose build folder HALF_PLAIN names. Each
# database is extracted with the corner's rules.
HALF_PLAIN ?= $(HALF)_plain
HALF_LATENCY := $(HALF)/checks/clock_latency
half_latency_libs = $(KIT)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach sram,$(if $(filter chn_slice,$(1)),$(SLICE_SRAMS),$(TOP_SRAMS)),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib) \
  $(if $(filter chn_top,$(1)),$(abspath $(2))/chn_top/slice_views/chn_slice_slow.lib)

# $(call half_arrivals,LEVEL,BUILD,CASE)
define half_arrivals
	ARRIVAL_CORNER=slow ARRIVAL_SIGNOFF_CORNER=slow_1p08V_125C ARRIVAL_LIBS='$(call half_latency_libs,$(1),$(2))' \
	  ARRIVAL_DB=$(abspath $(2))/$(1)/orfs/results/6_final.odb ARRIVAL_RULES=$(KIT_PLATFORM)/rcx_patterns.max.rules \
	  ARRIVAL_PARASITICS_TCL=$(CURDIR)/flow/scripts/corner_parasitics.tcl TECH_LEF=$(KIT_PLATFORM)/lef/sg13g2_tech.lef \
	  ARRIVAL_SDC_HELPER=/opt/signoff/sdc.tcl ARRIVAL_SDC=$(CURDIR)/constraints/$(1)_func.sdc CHN_CONSTRAINTS=$(CURDIR)/constraints \
	  ARRIVAL_OUT=$(abspath $(HALF_LATENCY))/$(1)_$(3).txt \
	  $(call pnr_session,4) eco/clock_arrivals.tcl > $(HALF_LATENCY)/$(1)_$(3).log 2>&1 \
	  || { tail -20 $(HALF_LATENCY)/$(1)_$(3).log; exit 1; }
endef

.PHONY: half-spare-latency
half-spare-latency:
	rm -rf $(HALF_LATENCY) && mkdir -p $(HALF_LATENCY)
	for level in chn_slice chn_top; do \
	  test -f $(HALF)/$$level/orfs/results/6_final.odb && test -f $(HALF_PLAIN)/$$level/orfs/results/6_final.odb \
	    || { echo "half-spare-latency: $$level lacks a final database in $(HALF) or $(HALF_PLAIN)"; exit 1; }; \
	done
	$(call half_arrivals,chn_slice,$(HALF),spares)
	$(call half_arrivals,chn_slice,$(HALF_PLAIN),plain)
	$(call half_arrivals,chn_top,$(HALF),spares)
	$(call half_arrivals,chn_top,$(HALF_PLAIN),plain)
	for level in chn_slice chn_top; do \
	  $(PYTHON) flow/scripts/clock_latency.py --level $$level --with-spares $(HALF_LATENCY)/$${level}_spares.txt \
	    --without-spares $(HALF_LATENCY)/$${level}_plain.txt || exit 1; \
	done | tee $(HALF_LATENCY)/summary.txt

# SIGN-OFF
# Both levels rebuilt to GDS and signed off as the 130 MHz grades are, with
# the spare inventory and the feed points among the own checks.
signoff-half:
	$(MAKE) --no-print-directory GRADE=half grade-signoff
handoff-half:
	$(MAKE) --no-print-directory GRADE=half handoff
grade-half-%:
	$(MAKE) --no-print-directory GRADE=half $*
ifeq ($(GRADE),half)
grade-signoff: $(HALF)/tb/chn_top_tb.sv
endif

# The top's assumed feed points must be what feed_points.py writes from its
# final DEF.
.PHONY: half-feeds handoff-half
half-feeds:
	$(PYTHON) flow/chn_top/feed_points.py --def $(HALF)/chn_top/final/chn_top.def | cmp - signoff/chn_top_half.feeds.toml
