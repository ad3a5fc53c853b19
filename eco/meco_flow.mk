# METAL-ONLY ECO OF THE TOP
# Included by the root Makefile after the top's rules. It starts from the
# grade's own top, build/130sp/chn_top, and without GRADE each target calls
# make again with GRADE=130sp.
.PHONY: meco-top meco-clock-arrivals

ifneq ($(GRADE),)

TOP_MECO ?= $(BUILD)_meco/chn_top
TOP_MECO_MAP ?= eco/irq_mask_map.tcl
TOP_MECO_THREADS ?= 4
# 1 lets loads move to nets that no spare drives, for a trial on a layout
# without spares.
TOP_MECO_ANY_DRIVER ?= 0
# 1 keeps new wires at the clock wires' own spacing rule too. On release
# 1.3's base the router then found no access to spare pins beside clock wires
# (spare11_nand2_1, spare17_nor2_0), so new wires keep the minimum spacing
# alone, and the clock arrivals moved by at most 2.2 ps at the fast corner.
TOP_MECO_CLOCK_SPACING ?= 0
# Largest change of a clock arrival, in ns: a fifteenth of the margin that
# the corner guards, the top's fast-corner hold of 0.073 ns and its
# slow-corner setup of 0.772 ns in release 1.2.
TOP_MECO_ARRIVAL_LIMIT_fast ?= 0.005
TOP_MECO_ARRIVAL_LIMIT_slow ?= 0.050
# The spare flip-flop that the ECO clocks is a new sink.
TOP_MECO_USED_SPARES ?= spare21_flop/CLK

TOP_MECO_EDIT := $(TOP_MECO)/edit
TOP_MECO_ROUTE := $(TOP_MECO)/route
TOP_MECO_ORFS := $(abspath $(TOP_MECO))/orfs
TOP_MECO_RESULTS := $(TOP_MECO_ORFS)/results
TOP_MECO_FINAL := $(TOP_MECO)/final
TOP_MECO_CHANGED := $(TOP_MECO_EDIT)/changed_nets.txt
TOP_MECO_RUN = $(call pnr_session,$(TOP_MECO_THREADS))
TOP_MECO_LEFS = $(CELL_LEFS) $(call sram_lefs,$(TOP_SRAMS)) $(abspath $(TOP_VIEWS))/chn_slice.lef
TOP_MECO_FLOW = $(TOP_FLOW) FLOW_VARIANT=meco WORK_HOME=$(TOP_MECO_ORFS) RESULTS_DIR=$(TOP_MECO_RESULTS) \
  LOG_DIR=$(TOP_MECO_ORFS)/logs REPORTS_DIR=$(TOP_MECO_ORFS)/reports OBJECTS_DIR=$(TOP_MECO_ORFS)/objects \
  CHN_REPORTS=$(abspath $(TOP_MECO))/stages NUM_CORES=$(TOP_MECO_THREADS)

# $(call top_meco_session,SCRIPT,LOG,ENVIRONMENT)
define top_meco_session
	$(3) $(TOP_MECO_RUN) $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }
	grep '^eco:' $(2)
endef

meco-top: $(TOP_MECO_FINAL)/chn_top.gds $(TOP_MECO)/clock_arrivals/summary.txt

# EDIT
$(TOP_MECO_EDIT)/patched.def: $(TOP_FINAL)/chn_top.gds $(call content,eco/meco_edit.tcl $(TOP_MECO_MAP))
	rm -rf $(TOP_MECO_EDIT) && mkdir -p $(TOP_MECO_EDIT)
	$(call top_meco_session,eco/meco_edit.tcl,$(TOP_MECO_EDIT)/session.log,ECO_DB=$(TOP_RESULTS)/6_final.odb \
	  ECO_MAP=$(abspath $(TOP_MECO_MAP)) ECO_OUT=$(abspath $(TOP_MECO_EDIT)) ECO_ANY_DRIVER=$(TOP_MECO_ANY_DRIVER))

# ROUTE OF THE CHANGED NETS
$(TOP_MECO_ROUTE)/scratch.def: $(TOP_MECO_EDIT)/patched.def $(call content,eco/meco_route.tcl flow/chn_top/fastroute.tcl)
	rm -rf $(TOP_MECO_ROUTE) && mkdir -p $(TOP_MECO_ROUTE)
	$(call top_meco_session,eco/meco_route.tcl,$(TOP_MECO_ROUTE)/session.log,ECO_LEFS='$(TOP_MECO_LEFS)' \
	  ECO_DEF=$(abspath $(TOP_MECO_EDIT))/patched.def ECO_CHANGED=$(abspath $(TOP_MECO_CHANGED)) \
	  ECO_OUT=$(abspath $(TOP_MECO_ROUTE)) ECO_FASTROUTE_TCL=$(CURDIR)/flow/chn_top/fastroute.tcl \
	  ECO_CLOCK_SPACING=$(TOP_MECO_CLOCK_SPACING))

$(TOP_MECO_ROUTE)/spliced.def: $(TOP_MECO_ROUTE)/scratch.def $(call content,eco/splice_def.py)
	$(PYTHON) eco/splice_def.py splice --base $(TOP_FINAL)/chn_top.def --patched $(TOP_MECO_EDIT)/patched.def \
	  --scratch $(TOP_MECO_ROUTE)/scratch.def --changed $(TOP_MECO_CHANGED) --out $@

# FLOW VARIANT
# The spliced DEF becomes the variant's filled database, with the base's SDC.
# Written back, it must give the spliced DEF again.
$(TOP_MECO_RESULTS)/6_1_fill.odb: $(TOP_MECO_ROUTE)/spliced.def
	rm -rf $(TOP_MECO_ORFS) && mkdir -p $(TOP_MECO_RESULTS)
	cp $(TOP_RESULTS)/6_final.sdc $(TOP_MECO_RESULTS)/6_1_fill.sdc
	cp $(TOP_RESULTS)/6_final.sdc $(TOP_MECO_RESULTS)/6_final.sdc
	ECO_LEFS='$(TOP_MECO_LEFS)' ECO_SPLICED=$(abspath $<) ECO_ODB=$@ ECO_OUT=$(abspath $(TOP_MECO_ROUTE)) \
	  $(TOP_MECO_RUN) eco/meco_route.tcl > $(TOP_MECO_ROUTE)/database.log 2>&1 || { tail -20 $(TOP_MECO_ROUTE)/database.log; exit 1; }
	grep -v '^#' $< > $(TOP_MECO_ROUTE)/spliced.body
	grep -v '^#' $(TOP_MECO_ROUTE)/database.def | cmp - $(TOP_MECO_ROUTE)/spliced.body
	rm $(TOP_MECO_ROUTE)/spliced.body $(TOP_MECO_ROUTE)/database.def

# FINAL
# The stock flow's final report and GDS, then the copies that sign-off reads.
# Every net but the changed ones must come out as in the base's final DEF.
$(TOP_MECO_FINAL)/chn_top.gds: $(TOP_MECO_RESULTS)/6_1_fill.odb $(SLICE)/final/chn_slice.gds \
  $(call content,flow/scripts/gds_fixed_dates.py)
	$(TOP_MECO_FLOW) do-6_report do-gds
	mkdir -p $(TOP_MECO_FINAL)
	cp $(TOP_MECO_RESULTS)/6_final.odb $(TOP_MECO_FINAL)/chn_top.odb
	cp $(TOP_MECO_RESULTS)/6_final.def $(TOP_MECO_FINAL)/chn_top.def
	cp $(TOP_MECO_RESULTS)/6_final.v $(TOP_MECO_FINAL)/chn_top.v
	cp $(TOP_MECO_RESULTS)/6_final.spef $(TOP_MECO_FINAL)/chn_top.spef
	cp $(TOP_MECO_RESULTS)/6_final.sdc $(TOP_MECO_FINAL)/chn_top_flow.sdc
	$(PYTHON) eco/splice_def.py check --base $(TOP_FINAL)/chn_top.def --eco $(TOP_MECO_FINAL)/chn_top.def \
	  --changed $(TOP_MECO_CHANGED)
	$(KLAYOUT_PYTHON) flow/scripts/gds_fixed_dates.py $(TOP_MECO_RESULTS)/6_final.gds $@

# CLOCK ARRIVALS
# Every register, SRAM and slice clock pin of the ECO against the base, one
# corner a session, each layout extracted with the corner's rules.
TOP_MECO_ARRIVALS := $(TOP_MECO)/clock_arrivals
top_meco_cell_corner = $(if $(filter slow,$(1)),slow_1p08V_125C,fast_1p32V_m40C)
top_meco_sram_corner = $(if $(filter slow,$(1)),slow_1p08V_125C,fast_1p32V_m55C)
top_meco_rules = $(if $(filter slow,$(1)),max,min)
top_meco_arrival_libs = $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(call top_meco_cell_corner,$(1)).lib \
  $(foreach sram,$(TOP_SRAMS),$(SRAM_DIR)/lib/$(sram)_$(call top_meco_sram_corner,$(1)).lib) \
  $(abspath $(TOP_VIEWS))/chn_slice_$(1).lib

# $(call top_meco_arrivals,CORNER,CASE,DATABASE)
define top_meco_arrivals
	ARRIVAL_CORNER=$(1) ARRIVAL_SIGNOFF_CORNER=$(call top_meco_cell_corner,$(1)) ARRIVAL_LIBS='$(call top_meco_arrival_libs,$(1))' \
	  ARRIVAL_DB=$(3) ARRIVAL_RULES=$(KIT_PLATFORM)/rcx_patterns.$(call top_meco_rules,$(1)).rules \
	  ARRIVAL_PARASITICS_TCL=$(CURDIR)/flow/scripts/corner_parasitics.tcl TECH_LEF=$(PLATFORM_DIR)/lef/sg13g2_tech.lef \
	  ARRIVAL_SDC_HELPER=/opt/signoff/sdc.tcl ARRIVAL_SDC=$(CURDIR)/$(TOP_FUNC_SDC) CHN_CONSTRAINTS=$(CURDIR)/constraints \
	  ARRIVAL_OUT=$(abspath $(TOP_MECO_ARRIVALS))/$(2)_$(1).txt \
	  $(TOP_MECO_RUN) eco/clock_arrivals.tcl > $(TOP_MECO_ARRIVALS)/$(2)_$(1).log 2>&1 \
	  || { tail -20 $(TOP_MECO_ARRIVALS)/$(2)_$(1).log; exit 1; }
endef

meco-clock-arrivals: $(TOP_MECO_ARRIVALS)/summary.txt
$(TOP_MECO_ARRIVALS)/summary.txt: $(TOP_MECO_FINAL)/chn_top.gds $(call content,eco/clock_arrivals.tcl eco/clock_arrivals.py)
	rm -rf $(TOP_MECO_ARRIVALS) && mkdir -p $(TOP_MECO_ARRIVALS)
	$(call top_meco_arrivals,slow,base,$(TOP_RESULTS)/6_final.odb)
	$(call top_meco_arrivals,slow,eco,$(TOP_MECO_RESULTS)/6_final.odb)
	$(call top_meco_arrivals,fast,base,$(TOP_RESULTS)/6_final.odb)
	$(call top_meco_arrivals,fast,eco,$(TOP_MECO_RESULTS)/6_final.odb)
	status=0; for corner in slow fast; do \
	  limit=$(TOP_MECO_ARRIVAL_LIMIT_fast); test $$corner = slow && limit=$(TOP_MECO_ARRIVAL_LIMIT_slow); \
	  $(PYTHON) eco/clock_arrivals.py --corner $$corner --base $(TOP_MECO_ARRIVALS)/base_$$corner.txt \
	    --eco $(TOP_MECO_ARRIVALS)/eco_$$corner.txt --limit $$limit \
	    $(addprefix --used-spare ,$(TOP_MECO_USED_SPARES)) || status=1; \
	done > $@.new; cat $@.new; test $$status = 0 && mv $@.new $@

else
meco-top meco-clock-arrivals:
	$(MAKE) --no-print-directory GRADE=130sp $@
endif
