# KIT UPDATE AND ECO
# Included by the root Makefile after the top's rules. The frozen databases
# stay as make builds them; the ECO runs on copies under build/*_eco with the
# updated kit, which a script writes as a platform of its own.
.PHONY: kit eco eco-slice eco-top eco-slice-views

kit: $(KIT)/config.mk
$(KIT)/config.mk: $(call content,eco/kit_update.py)
	$(PYTHON) eco/kit_update.py --platform $(STOCK_PLATFORM) --out $(KIT)

# $(call eco_flow,FLOW,DIR) points a level's flow at the kit and the ECO's folders.
eco_flow = $(1) PLATFORM_DIR=$(KIT_PLATFORM) WORK_HOME=$(abspath $(2))/orfs \
  RESULTS_DIR=$(abspath $(2))/orfs/results LOG_DIR=$(abspath $(2))/orfs/logs \
  REPORTS_DIR=$(abspath $(2))/orfs/reports OBJECTS_DIR=$(abspath $(2))/orfs/objects

# $(call eco_swap,FLOW,DIR,FROZEN_RESULTS,FROZEN_ODB) swaps the banned cells of
# the frozen database and leaves it as the clock tree stage's database of the ECO.
define eco_swap
	rm -rf $(2)/orfs $(2)/stages && mkdir -p $(2)/orfs/results
	cp $(3)/4_cts.sdc $(2)/orfs/results/4_cts.sdc
	$(call eco_flow,$(1),$(2)) run RUN_SCRIPT=$(CURDIR)/eco/swap_banned.tcl RUN_LOG_NAME_STEM=4_eco_swap \
	  ECO_START=$(abspath $(4)) ECO_OUT=$(abspath $(2))/orfs/results/4_cts.odb > $(2)/swap.log 2>&1 \
	  || { tail -20 $(2)/swap.log; exit 1; }
	grep -E '^swapped|^resized|^kit update' $(2)/swap.log
endef

# SLICE
SLICE_ECO := build/chn_slice_eco
SLICE_ECO_RESULTS := $(abspath $(SLICE_ECO))/orfs/results
SLICE_ECO_FLOW = $(call eco_flow,$(SLICE_FLOW),$(SLICE_ECO))
SLICE_ECO_FINAL := $(SLICE_ECO)/final
SLICE_ECO_VIEWS := $(SLICE_ECO)/views
eco_slice_stage = $(SLICE_ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/stage_views.tcl RUN_LOG_NAME_STEM=views_$(1) \
  STAGE=$(1) STAGE_OUT=$(abspath $(SLICE_ECO))/$(1) STAGE_SDC=$(CURDIR)/constraints/chn_slice_func.sdc > /dev/null

eco-slice: $(SLICE_ECO_FINAL)/chn_slice.gds
$(SLICE_ECO_RESULTS)/4_cts.odb: $(SLICE_FINAL)/chn_slice.def $(KIT)/config.mk $(call content,eco/swap_banned.tcl)
	$(call eco_swap,$(SLICE_FLOW),$(SLICE_ECO),$(SLICE_RESULTS),$(SLICE_FINAL)/chn_slice.odb)

# The flow's routing stages run again under the kit, with their repairs.
$(SLICE_ECO_RESULTS)/5_route.odb: $(SLICE_ECO_RESULTS)/4_cts.odb
	$(SLICE_ECO_FLOW) do-5_1_grt
	$(call eco_slice_stage,5_1_grt)
	cat $(SLICE_ECO)/5_1_grt/summary.txt
	$(SLICE_ECO_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(SLICE_ECO_FINAL)/chn_slice.gds: $(SLICE_ECO_RESULTS)/5_route.odb $(call content,flow/scripts/gds_fixed_dates.py)
	$(SLICE_ECO_FLOW) do-finish do-gds
	mkdir -p $(SLICE_ECO_FINAL)
	cp $(SLICE_ECO_RESULTS)/6_final.odb $(SLICE_ECO_FINAL)/chn_slice.odb
	cp $(SLICE_ECO_RESULTS)/6_final.v $(SLICE_ECO_FINAL)/chn_slice.v
	cp $(SLICE_ECO_RESULTS)/6_final.sdc $(SLICE_ECO_FINAL)/chn_slice_flow.sdc
	cp $(SLICE_ECO_RESULTS)/6_final.spef $(SLICE_ECO_FINAL)/chn_slice.spef
	cp $(SLICE_ECO_RESULTS)/6_final.def $(SLICE_ECO_FINAL)/chn_slice.def
	$(call eco_slice_stage,6_final)
	cat $(SLICE_ECO)/6_final/summary.txt
	$(KLAYOUT_PYTHON) flow/scripts/gds_fixed_dates.py $(SLICE_ECO_RESULTS)/6_final.gds $@

eco-slice-views: $(SLICE_ECO_VIEWS)/chn_slice.lef
$(SLICE_ECO_VIEWS)/chn_slice.lef: $(SLICE_ECO_FINAL)/chn_slice.gds $(KIT)/config.mk \
  $(call content,flow/scripts/slice_views.tcl flow/scripts/corner_parasitics.tcl constraints/chn_slice_func.sdc)
	rm -f $@
	$(call slice_view_corners,$(SLICE_ECO_FINAL)/chn_slice.odb,$(KIT),$(SLICE_ECO_VIEWS),$(SLICE_ECO_FLOW))

# TOP
# The top reads the ECO slice's views and GDS. The diodes beside the slices'
# pins are in the frozen database already, so the hook that adds them is left out.
TOP_ECO := build/chn_top_eco
TOP_ECO_RESULTS := $(abspath $(TOP_ECO))/orfs/results
TOP_ECO_VIEWS := $(TOP_ECO)/slice_views
TOP_ECO_FINAL := $(TOP_ECO)/final
TOP_ECO_FLOW = $(call eco_flow,$(TOP_FLOW),$(TOP_ECO)) CHN_SLICE_VIEWS=$(abspath $(TOP_ECO_VIEWS)) \
  CHN_SLICE_GDS=$(abspath $(SLICE_ECO_FINAL))/chn_slice.gds CHN_REPORTS=$(abspath $(TOP_ECO))/stages \
  PRE_GLOBAL_ROUTE_TCL=

eco-top: $(TOP_ECO_FINAL)/chn_top.gds
$(TOP_ECO_VIEWS)/chn_slice.lef: $(SLICE_ECO_VIEWS)/chn_slice.lef
	rm -rf $(TOP_ECO_VIEWS) && mkdir -p $(TOP_ECO_VIEWS)
	cp $(SLICE_ECO_VIEWS)/chn_slice*.lib $(SLICE_ECO_VIEWS)/source.txt $(TOP_ECO_VIEWS)/
	cp $(SLICE_ECO_VIEWS)/chn_slice.lef $@

# TOP_ECO_RESIZE may name a list of clock-tree cells to resize with the swaps.
# None is used: the trial of eco/chn_top_tree.resize lost setup slack (run
# 2026-12-25-release, Clock skew). The name is kept in a file of its own, so
# that a change of list redoes the ECO.
TOP_ECO_RESIZE ?=
$(TOP_ECO)/resize.txt: FORCE
	$(call file_list,$(TOP_ECO_RESIZE))

$(TOP_ECO_RESULTS)/4_cts.odb: $(TOP_FINAL)/chn_top.gds $(TOP_ECO_VIEWS)/chn_slice.lef $(KIT)/config.mk \
  $(TOP_ECO)/resize.txt $(call content,eco/swap_banned.tcl $(TOP_ECO_RESIZE))
	$(call eco_swap,$(TOP_ECO_FLOW) ECO_RESIZE=$(if $(TOP_ECO_RESIZE),$(CURDIR)/$(TOP_ECO_RESIZE)),$(TOP_ECO),$(TOP_RESULTS),$(TOP_RESULTS)/6_final.odb)

$(TOP_ECO_RESULTS)/5_route.odb: $(TOP_ECO_RESULTS)/4_cts.odb
	$(TOP_ECO_FLOW) do-5_1_grt
	cat $(TOP_ECO)/stages/5_1_grt/summary.txt
	$(TOP_ECO_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(TOP_ECO_FINAL)/chn_top.gds: $(TOP_ECO_RESULTS)/5_route.odb $(SLICE_ECO_FINAL)/chn_slice.gds \
  $(call content,flow/scripts/gds_fixed_dates.py)
	$(TOP_ECO_FLOW) do-finish do-gds
	mkdir -p $(TOP_ECO_FINAL)
	cp $(TOP_ECO_RESULTS)/6_final.def $(TOP_ECO_FINAL)/chn_top.def
	cp $(TOP_ECO_RESULTS)/6_final.v $(TOP_ECO_FINAL)/chn_top.v
	cp $(TOP_ECO_RESULTS)/6_final.sdc $(TOP_ECO_FINAL)/chn_top_flow.sdc
	$(KLAYOUT_PYTHON) flow/scripts/gds_fixed_dates.py $(TOP_ECO_RESULTS)/6_final.gds $@

eco: eco-slice eco-slice-views eco-top

.PHONY: eco-top-route-image
eco-top-route-image: $(TOP_ECO_FINAL)/chn_top.gds
	$(call top_route_image,$(TOP_ECO_VIEWS),$(TOP_ECO_FINAL),runs/img/chn_top_eco_route.png)

# HAND-OFF VIEWS
# The views that chip integration takes, from the top after the kit update:
# GDS with the slices and SRAMs merged in, abstract LEF, routed netlist, and
# Liberty, SPEF and an SDC for each mode at each corner, one corner a session.
# The Liberty comes from the functional SDC without its driving cells, and each
# mode's SDC is written back from a session of its own on the corner's SPEF.
# A grade, built on the updated kit, hands off its own top.
HANDOFF := $(BUILD)/handoff
HANDOFF_FLOW = $(if $(GRADE),$(TOP_FLOW),$(TOP_ECO_FLOW))
HANDOFF_RESULTS := $(if $(GRADE),$(TOP_RESULTS),$(TOP_ECO_RESULTS))
HANDOFF_FINAL := $(if $(GRADE),$(TOP_FINAL),$(TOP_ECO_FINAL))
HANDOFF_VIEWS := $(if $(GRADE),$(TOP_VIEWS),$(TOP_ECO_VIEWS))
HANDOFF_SDCS := $(foreach mode,func shift,$(foreach corner,fast typ slow,$(HANDOFF)/chn_top_$(mode)_$(corner).sdc))
.PHONY: handoff
handoff: $(HANDOFF)/chn_top.lef
$(HANDOFF)/chn_top.lef: $(HANDOFF_FINAL)/chn_top.gds $(call content,flow/scripts/top_views.tcl flow/scripts/corner_parasitics.tcl \
  $(TOP_FUNC_SDC) $(TOP_SHIFT_SDC))
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)
	grep -v set_driving_cell $(TOP_FUNC_SDC) > $(HANDOFF)/chn_top_views.sdc
	for view in fast:min typ:nom slow:max; do \
	  corner=$${view%%:*}; rules=$${view##*:}; \
	  $(HANDOFF_FLOW) LOG_DIR=$(abspath $(HANDOFF)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/top_views.tcl \
	    RUN_LOG_NAME_STEM=views_$$corner CORNERS=$$corner VIEW_DB=$(HANDOFF_RESULTS)/6_final.odb \
	    VIEW_RULES=$(KIT_PLATFORM)/rcx_patterns.$$rules.rules VIEW_SDC=$(abspath $(HANDOFF))/chn_top_views.sdc \
	    VIEW_OUT=$(abspath $(HANDOFF)) > $(HANDOFF)/$$corner.log 2>&1 || { tail -20 $(HANDOFF)/$$corner.log; exit 1; }; \
	  for mode in func shift; do \
	    $(HANDOFF_FLOW) LOG_DIR=$(abspath $(HANDOFF)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/top_views.tcl \
	      RUN_LOG_NAME_STEM=views_$${mode}_$$corner CORNERS=$$corner VIEW_DB=$(HANDOFF_RESULTS)/6_final.odb \
	      VIEW_MODE=$$mode VIEW_SDC=$(CURDIR)/constraints/chn_top$(SDC_SUFFIX)_$$mode.sdc VIEW_OUT=$(abspath $(HANDOFF)) \
	      > $(HANDOFF)/$${mode}_$$corner.log 2>&1 || { tail -20 $(HANDOFF)/$${mode}_$$corner.log; exit 1; }; \
	  done; \
	done
	cp $(HANDOFF_FINAL)/chn_top.gds $(HANDOFF)/
	rm $(HANDOFF)/chn_top_views.sdc
	# Nothing of the sign-off helper may be left in a hand-off SDC.
	grep -n -E '^[[:space:]]*source[[:space:]]|at_mean_arrival|mean_clock_arrival|/opt/signoff' $(HANDOFF_SDCS); \
	  test $$? -eq 1
	ls $(HANDOFF)

# HAND-OFF TIMING
# The top is timed in a fresh session for each mode and corner from the
# hand-off files, the slice's Liberty view and the kit's and SRAMs' Liberty
# alone, and held to the ECO's sign-off figures. It rebuilds nothing, so a
# missing file fails it.
HANDOFF_TIMING := $(if $(GRADE),$(BUILD)/checks,build/checks_eco)/handoff_timing
HANDOFF_REPORT := build/signoff/chn_top$(if $(GRADE),$(GRADE_SUFFIX),_eco)/report.json
HANDOFF_TIMING_RUNS := $(addprefix handoff-timing-,func-slow func-fast shift-slow shift-fast)

.PHONY: handoff-timing $(HANDOFF_TIMING_RUNS)
handoff-timing:
	$(call run_each,$(HANDOFF_TIMING_RUNS),hand-off timing)

$(HANDOFF_TIMING_RUNS): handoff_mode = $(word 1,$(subst -, ,$*))
$(HANDOFF_TIMING_RUNS): handoff_corner = $(word 2,$(subst -, ,$*))
$(HANDOFF_TIMING_RUNS): cell_corner = $(if $(filter slow,$(handoff_corner)),slow_1p08V_125C,fast_1p32V_m40C)
$(HANDOFF_TIMING_RUNS): sram_corner = $(if $(filter slow,$(handoff_corner)),slow_1p08V_125C,fast_1p32V_m55C)
$(HANDOFF_TIMING_RUNS): handoff_libs = $(KIT)/lib/sg13g2_stdcell_$(cell_corner).lib \
  $(foreach sram,$(TOP_SRAMS),$(SRAM_DIR)/lib/$(sram)_$(sram_corner).lib) $(HANDOFF_VIEWS)/chn_slice_$(handoff_corner).lib
$(HANDOFF_TIMING_RUNS): handoff-timing-%:
	mkdir -p $(HANDOFF_TIMING)
	HANDOFF_DIR=$(HANDOFF) HANDOFF_MODE=$(handoff_mode) HANDOFF_CORNER=$(handoff_corner) \
	  HANDOFF_SIGNOFF_CORNER=$(cell_corner) HANDOFF_REPORT=$(HANDOFF_REPORT) HANDOFF_PATHS=$(HANDOFF_TIMING)/$*.rpt \
	  HANDOFF_LIBS='$(handoff_libs)' \
	  sta -no_init -no_splash -threads 4 -exit checks/handoff_timing.tcl > $(HANDOFF_TIMING)/$*.log 2>&1; \
	  status=$$?; grep '^handoff' $(HANDOFF_TIMING)/$*.log || tail -20 $(HANDOFF_TIMING)/$*.log; exit $$status

# CLOCK SKEW AFTER THE KIT UPDATE
# Clock spread at the slow corner on the sign-off runs' layouts, frozen and
# ECO, and with the ECO's tree resized three ways. Reads the four sign-off
# runs and changes no database.
ECO_SKEW := build/eco_skew
SKEW_LIBS = $(CELL_SLOW) $(call sram_slow,$(SLICE_SRAMS) $(TOP_SRAMS))
SKEW_TOP_LIBS = $(SKEW_LIBS) $(TOP_VIEWS)/chn_slice_slow.lib
SKEW_TOP_ECO_LIBS = $(SKEW_LIBS) $(TOP_ECO_VIEWS)/chn_slice_slow.lib
# $(call skew_case,LEVEL,RUN,CASE,LIBS,RESIZE,GREEDY) starts one case in the background.
skew_case = { SKEW_RUN=build/signoff/$(2) SKEW_SDC=constraints/$(1)_func.sdc SKEW_LIBS='$(4)' \
  SKEW_RESIZE='$(5)' SKEW_GREEDY=$(6) SKEW_OUT=$(ECO_SKEW)/$(1)/$(3).tree \
  openroad -no_splash -no_init -threads 1 -exit eco/clock_skew.tcl > $(ECO_SKEW)/$(1)/$(3).log 2>&1 \
  || { tail -5 $(ECO_SKEW)/$(1)/$(3).log; exit 1; }; } & pids="$$pids $$!";
skew_wait = failed=0; for pid in $$pids; do wait $$pid || failed=1; done; test $$failed = 0

.PHONY: eco-skew
eco-skew:
	rm -rf $(ECO_SKEW) && mkdir -p $(ECO_SKEW)/chn_slice $(ECO_SKEW)/chn_top
	pids=""; \
	$(call skew_case,chn_slice,chn_slice,frozen,$(SKEW_LIBS),,0) \
	$(call skew_case,chn_slice,chn_slice_eco,eco,$(SKEW_LIBS),,0) \
	$(call skew_case,chn_top,chn_top,frozen,$(SKEW_TOP_LIBS),,0) \
	$(call skew_case,chn_top,chn_top_eco,eco,$(SKEW_TOP_ECO_LIBS),,0) \
	$(skew_wait)
	for level in chn_slice chn_top; do \
	  $(PYTHON) eco/clock_skew.py policies --frozen $(ECO_SKEW)/$$level/frozen.tree \
	    --eco $(ECO_SKEW)/$$level/eco.tree --out $(ECO_SKEW)/$$level || exit 1; \
	done
	pids=""; \
	$(call skew_case,chn_slice,chn_slice_eco,siblings,$(SKEW_LIBS),$(ECO_SKEW)/chn_slice/siblings.resize,0) \
	$(call skew_case,chn_slice,chn_slice_eco,same_level,$(SKEW_LIBS),$(ECO_SKEW)/chn_slice/same_level.resize,0) \
	$(call skew_case,chn_slice,chn_slice_eco,greedy,$(SKEW_LIBS),,1) \
	$(call skew_case,chn_top,chn_top_eco,siblings,$(SKEW_TOP_ECO_LIBS),$(ECO_SKEW)/chn_top/siblings.resize,0) \
	$(call skew_case,chn_top,chn_top_eco,same_level,$(SKEW_TOP_ECO_LIBS),$(ECO_SKEW)/chn_top/same_level.resize,0) \
	$(call skew_case,chn_top,chn_top_eco,greedy,$(SKEW_TOP_ECO_LIBS),,1) \
	$(skew_wait)
	$(PYTHON) eco/clock_skew.py summary --work $(ECO_SKEW) | tee $(ECO_SKEW)/summary.txt

# CLOCK SKEW OF A GRADE
# The spread of each level's registers at the slow corner, from the grade's
# sign-off runs, with its earliest and latest registers: `make GRADE=130 grade-skew`.
GRADE_SKEW := $(BUILD)/skew
.PHONY: grade-skew
grade-skew:
	rm -rf $(GRADE_SKEW) && mkdir -p $(GRADE_SKEW)
	for level in chn_slice chn_top; do \
	  SKEW_RUN=build/signoff/$${level}$(GRADE_SUFFIX) SKEW_SDC=constraints/$${level}$(SDC_SUFFIX)_func.sdc \
	    SKEW_LIBS='$(SKEW_LIBS) $(if $(GRADE),$(TOP_VIEWS)/chn_slice_slow.lib)' SKEW_RESIZE= SKEW_GREEDY=0 \
	    SKEW_OUT=$(GRADE_SKEW)/$$level.tree \
	    openroad -no_splash -no_init -threads 1 -exit eco/clock_skew.tcl > $(GRADE_SKEW)/$$level.log 2>&1 \
	    || { tail -5 $(GRADE_SKEW)/$$level.log; exit 1; }; \
	  grep '^clock_skew' $(GRADE_SKEW)/$$level.log; \
	  sort -g -k3 $(GRADE_SKEW)/$$level.tree | awk 'NR == 1 {print "  earliest", $$3, $$1} END {print "  latest  ", $$3, $$1}'; \
	done
-include eco/meco.mk
