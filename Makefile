THREADS := 6
PYTHON ?= python3
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),$(PYTHON))

PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

include tools/tools.mk

.PHONY: all ci signoff test synth-slice synth-top slice-floorplan slice-global-place slice-place \
        slice-checks slice-equivalence early-slice early-top bench-slice bench-top clean-slice slice-image slice-cts \
        slice-grt slice-route slice-final slice-gds slice-views slice-route-image
all: slice-place

.DELETE_ON_ERROR:
FORCE:

# CONTENT STAMPS
# A stage depends on the stamps of its source files, not on the files, so it
# is redone when their content changes and not when a checkout dates them.
# Each stamp holds a checksum and is rewritten only when that changes.
STAMPS := build/stamps
content = $(patsubst %,$(STAMPS)/%.sum,$(1))
$(STAMPS)/%.sum: % FORCE
	@mkdir -p $(dir $@)
	@sha256sum $< > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# KIT VIEWS
CELL_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
CELL_SLOW := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SLICE_SRAMS := RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
TOP_SRAMS := RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist
sram_lefs = $(foreach sram,$(1),$(SRAM_DIR)/lef/$(sram).lef)
sram_slow = $(foreach sram,$(1),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)

# A file list is kept beside each netlist and rewritten only when it changes,
# so that a netlist from another list is rebuilt.
define file_list
	mkdir -p $(dir $@)
	echo '$(1)' > $@.new
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@
endef

design_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

# SLICE SYNTHESIS
SLICE := build/chn_slice
SLICE_RESULTS := $(abspath $(SLICE))/orfs/results
SLICE_FILES ?= $(call design_files,designs/chn_slice.json)
SLICE_LIBS := $(CELL_SLOW) $(call sram_slow,$(SLICE_SRAMS))
SLICE_LEFS := $(CELL_LEFS) $(call sram_lefs,$(SLICE_SRAMS))
SLICE_NETLIST := $(SLICE)/synth/chn_slice.v
SLICE_RESETS := rst_n

synth-slice: $(SLICE_NETLIST)
$(SLICE)/synth/files.txt: FORCE
	$(call file_list,$(SLICE_FILES))
$(SLICE_NETLIST): $(SLICE)/synth/files.txt $(call content,$(SLICE_FILES) constraints/chn_slice_func.sdc $(SYNTH_SCRIPT))
	$(call synthesize,chn_slice,$(SLICE_FILES),constraints/chn_slice_func.sdc,$(SLICE)/synth,,$(SLICE_LIBS),$(SLICE_LEFS),$(SLICE_RESETS))

# TOP SYNTHESIS
# The slice is a black box with the timing view of its routed layout.
TOP := build/chn_top
TOP_FILES ?= $(call design_files,design.json)
SLICE_VIEWS := $(SLICE)/views
TOP_SLICE_VIEW := $(SLICE_VIEWS)/chn_slice_slow.lib
TOP_LIBS := $(CELL_SLOW) $(call sram_slow,$(SLICE_SRAMS) $(TOP_SRAMS)) $(TOP_SLICE_VIEW)
TOP_LEFS := $(CELL_LEFS) $(call sram_lefs,$(SLICE_SRAMS) $(TOP_SRAMS))
TOP_NETLIST := $(TOP)/synth/chn_top.v
TOP_RESETS := rst_n axi_rst_n

synth-top: $(TOP_NETLIST)
$(TOP)/synth/files.txt: FORCE
	$(call file_list,$(TOP_FILES) $(TOP_SLICE_VIEW))
$(TOP_NETLIST): $(TOP)/synth/files.txt $(TOP_SLICE_VIEW) $(call content,$(TOP_FILES) constraints/chn_top_func.sdc $(SYNTH_SCRIPT))
	$(call synthesize,chn_top,$(TOP_FILES),constraints/chn_top_func.sdc,$(TOP)/synth,chn_slice,$(TOP_LIBS),$(TOP_LEFS),$(TOP_RESETS))

# SLICE FLOORPLAN
SLICE_FLOORPLAN := $(SLICE)/floorplan/floorplan.mk

slice-floorplan: $(SLICE_RESULTS)/2_floorplan.odb
$(SLICE_FLOORPLAN): $(SLICE_NETLIST) $(call content,flow/floorplan/slice_floorplan.py)
	$(PYTHON) flow/floorplan/slice_floorplan.py --netlist $(SLICE_NETLIST) \
	  --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(call sram_lefs,$(SLICE_SRAMS)) --out $(SLICE)/floorplan

# SLICE FLOW
# The stock flow runs stage by stage; each rule restarts it at the first stage
# whose inputs changed, and keeps the database, DEF and reports of the stage.
SLICE_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/chn_slice/config.mk \
  WORK_HOME=$(abspath $(SLICE))/orfs \
  RESULTS_DIR=$(SLICE_RESULTS) \
  LOG_DIR=$(abspath $(SLICE))/orfs/logs \
  REPORTS_DIR=$(abspath $(SLICE))/orfs/reports \
  OBJECTS_DIR=$(abspath $(SLICE))/orfs/objects \
  NUM_CORES=$(THREADS) $(ORFS_TOOLS)
slice_views = $(SLICE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/stage_views.tcl RUN_LOG_NAME_STEM=views_$(1) \
  STAGE=$(1) STAGE_OUT=$(abspath $(SLICE))/$(2) STAGE_SDC=$(CURDIR)/constraints/chn_slice_func.sdc > /dev/null

SLICE_FLOORPLAN_SOURCES := flow/chn_slice/config.mk \
  constraints/chn_slice_flow.sdc constraints/chn_slice_func.sdc \
  flow/chn_slice/floorplan.tcl flow/chn_slice/tracks.tcl flow/chn_slice/fastroute.tcl \
  flow/chn_slice/pdn.tcl flow/chn_slice/rows.tcl flow/chn_slice/post_floorplan.tcl \
  flow/chn_slice/sram_registers.tcl flow/scripts/scan_swap.tcl tools/parasitics.tcl

$(SLICE_RESULTS)/2_floorplan.odb: $(SLICE_NETLIST) $(SLICE_FLOORPLAN) $(call content,$(SLICE_FLOORPLAN_SOURCES))
	rm -rf $(SLICE)/orfs && mkdir -p $(SLICE_RESULTS)
	cp $(SLICE_NETLIST) $(SLICE_RESULTS)/1_2_yosys.v
	cp constraints/chn_slice_flow.sdc $(SLICE_RESULTS)/1_2_yosys.sdc
	$(SLICE_FLOW) do-1_synth do-floorplan
	$(call slice_views,2_floorplan,2_floorplan)

slice-global-place: $(SLICE_RESULTS)/3_3_place_gp.odb
$(SLICE_RESULTS)/3_3_place_gp.odb: $(SLICE_RESULTS)/2_floorplan.odb $(call content,flow/scripts/scan_stitch.tcl)
	$(SLICE_FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(call slice_views,3_3_place_gp,3_3_place_gp)

slice-place: $(SLICE_RESULTS)/3_place.odb
$(SLICE_RESULTS)/3_place.odb: $(SLICE_RESULTS)/3_3_place_gp.odb
	$(SLICE_FLOW) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(call slice_views,3_place,3_place)
	cat $(SLICE)/3_place/summary.txt

slice-cts: $(SLICE_RESULTS)/4_cts.odb
$(SLICE_RESULTS)/4_cts.odb: $(SLICE_RESULTS)/3_place.odb $(call content,flow/chn_slice/cts_sram_detach.tcl \
  flow/chn_slice/cts_sram_clock.tcl flow/chn_slice/post_cts.tcl tools/tools.mk)
	$(SLICE_FLOW) do-cts
	$(call slice_views,4_cts,4_cts)
	cat $(SLICE)/4_cts/summary.txt

# Routing is judged at global route, and detailed routing starts from it.
slice-grt: $(SLICE_RESULTS)/5_1_grt.odb
$(SLICE_RESULTS)/5_1_grt.odb: $(SLICE_RESULTS)/4_cts.odb $(call content,flow/chn_slice/fastroute.tcl flow/chn_slice/post_grt.tcl)
	$(SLICE_FLOW) do-5_1_grt
	$(call slice_views,5_1_grt,5_1_grt)
	cat $(SLICE)/5_1_grt/summary.txt

slice-route: $(SLICE_RESULTS)/5_route.odb
$(SLICE_RESULTS)/5_route.odb: $(SLICE_RESULTS)/5_1_grt.odb $(call content,flow/chn_slice/post_drt.tcl)
	$(SLICE_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call slice_views,5_route,5_route)
	cat $(SLICE)/5_route/summary.txt

# The final stage writes the database, DEF, netlist and parasitics that
# sign-off and the top read, under final/ with the level's name.
SLICE_FINAL := $(SLICE)/final
slice-final: $(SLICE_FINAL)/chn_slice.def
$(SLICE_FINAL)/chn_slice.def: $(SLICE_RESULTS)/5_route.odb
	$(SLICE_FLOW) do-finish
	mkdir -p $(SLICE_FINAL)
	cp $(SLICE_RESULTS)/6_final.odb $(SLICE_FINAL)/chn_slice.odb
	cp $(SLICE_RESULTS)/6_final.v $(SLICE_FINAL)/chn_slice.v
	cp $(SLICE_RESULTS)/6_final.sdc $(SLICE_FINAL)/chn_slice_flow.sdc
	cp $(SLICE_RESULTS)/6_final.spef $(SLICE_FINAL)/chn_slice.spef
	cp $(SLICE_RESULTS)/6_final.def $(SLICE_FINAL)/chn_slice.def
	$(call slice_views,6_final,6_final)
	cat $(SLICE)/6_final/summary.txt

slice-gds: $(SLICE_FINAL)/chn_slice.gds
$(SLICE_FINAL)/chn_slice.gds: $(SLICE_FINAL)/chn_slice.def $(call content,flow/scripts/gds_fixed_dates.py)
	$(SLICE_FLOW) do-gds
	$(KLAYOUT_PYTHON) flow/scripts/gds_fixed_dates.py $(SLICE_RESULTS)/6_final.gds $@

# Views for the top and the hand-off, one corner a session, from the
# functional SDC without its driving cells, so that the port's driver is not
# counted into every arc.
define slice_view_corners
	mkdir -p $(3)
	grep -v set_driving_cell constraints/chn_slice_func.sdc > $(3)/chn_slice_views.sdc
	echo "$(1)" > $(3)/source.txt
	for corner in fast typ slow; do \
	  $(or $(4),$(SLICE_FLOW)) LOG_DIR=$(abspath $(3)) \
	    run RUN_SCRIPT=$(CURDIR)/flow/scripts/slice_views.tcl RUN_LOG_NAME_STEM=views_$$corner \
	    CORNERS=$$corner VIEW_DB=$(abspath $(1)) VIEW_RULES_DIR=$(abspath $(2)) \
	    VIEW_SDC=$(abspath $(3))/chn_slice_views.sdc VIEW_OUT=$(abspath $(3)) \
	    > $(3)/$$corner.log 2>&1 || { tail -20 $(3)/$$corner.log; exit 1; }; \
	done
endef

# The kit's extraction rules at each sign-off corner's spread, for the views.
CORNER_RULES := build/kit/corner_rules
$(CORNER_RULES)/rcx_patterns.max.rules: $(call content,eco/kit_update.py)
	$(PYTHON) eco/kit_update.py --platform $(PLATFORM_DIR) --out $(CORNER_RULES) --rules-only

slice-views: $(SLICE_VIEWS)/chn_slice.lef
$(TOP_SLICE_VIEW): $(SLICE_VIEWS)/chn_slice.lef ;
$(SLICE_VIEWS)/chn_slice.lef: $(SLICE_FINAL)/chn_slice.def $(CORNER_RULES)/rcx_patterns.max.rules \
  $(call content,flow/scripts/slice_views.tcl flow/scripts/corner_parasitics.tcl constraints/chn_slice_func.sdc)
	rm -f $@
	$(call slice_view_corners,$(SLICE_FINAL)/chn_slice.odb,$(CORNER_RULES),$(SLICE_VIEWS))


# The picture in runs/img is made here and reduced to a small palette.
slice-image: $(SLICE_RESULTS)/3_place.odb
	QT_QPA_PLATFORM=offscreen IMAGE_LEFS='$(SLICE_LEFS)' IMAGE_DEF=$(SLICE)/3_place/chn_slice.def \
	  IMAGE_PNG=$(SLICE)/3_place/chn_slice.png IMAGE_WIDTH=640 \
	  openroad -no_init -no_splash -exit flow/scripts/layout_image.tcl > $(SLICE)/3_place/image.log 2>&1
	convert $(SLICE)/3_place/chn_slice.png -colors 32 PNG8:runs/img/chn_slice_place.png

slice-route-image: $(SLICE_FINAL)/chn_slice.def
	QT_QPA_PLATFORM=offscreen IMAGE_LEFS='$(SLICE_LEFS)' IMAGE_DEF=$(SLICE_FINAL)/chn_slice.def \
	  IMAGE_PNG=$(SLICE_FINAL)/chn_slice.png IMAGE_WIDTH=640 \
	  openroad -no_init -no_splash -exit flow/scripts/layout_image.tcl > $(SLICE_FINAL)/image.log 2>&1
	convert $(SLICE_FINAL)/chn_slice.png -colors 32 PNG8:runs/img/chn_slice_route.png

clean-slice:
	rm -rf $(SLICE)/orfs $(SLICE)/floorplan $(SLICE)/2_floorplan $(SLICE)/3_3_place_gp $(SLICE)/3_place $(SLICE)/equivalence \
	  $(SLICE)/4_cts $(SLICE)/5_1_grt $(SLICE)/5_route $(SLICE)/6_final $(SLICE)/final $(SLICE)/views

# SLICE CHECKS
slice-checks: $(SLICE_RESULTS)/3_place.odb
	$(PYTHON) checks/floorplan_check.py --def $(SLICE)/3_place/chn_slice.def \
	  --floorplan $(SLICE)/floorplan/floorplan.json --config flow/chn_slice/config.mk \
	  --lef $(SLICE_LEFS) --reports $(SLICE)/3_place

# SLICE EQUIVALENCE
# The placed netlist holds scan, so its scan outputs are removed on both sides
# and scan_en is held at 0.
SLICE_EQUIVALENCE := $(SLICE)/equivalence
slice-equivalence: $(SLICE_RESULTS)/3_place.odb
	rm -rf $(SLICE_EQUIVALENCE) && mkdir -p $(SLICE_EQUIVALENCE)/in
	$(call reference,chn_slice,$(SLICE_FILES),$(SLICE_EQUIVALENCE)/in,$(SLICE_LIBS),scan_out)
	$(PYTHON) flow/scripts/remove_ports.py $(SLICE)/3_place/chn_slice.v $(SLICE_EQUIVALENCE)/in/net.v \
	  --ports scan_out
	cp -r $(SLICE)/synth/stages $(SLICE_EQUIVALENCE)/in/stages
	$(call equivalence,$(SLICE_EQUIVALENCE),chn_slice,$(SLICE_LIBS),scan_en: 0)

# EARLY SIGN-OFF
early-slice: $(SLICE_RESULTS)/3_place.odb
	signoff run signoff/chn_slice.toml --early $(SLICE)/3_place/chn_slice.def

# The top is judged on its placed DEF once its own flow has one.
TOP_EARLY = $(firstword $(wildcard $(TOP)/place/chn_top.def) $(TOP_NETLIST))
early-top: $(TOP_NETLIST)
	signoff run signoff/chn_top.toml --early $(TOP_EARLY)

# BENCH AND MODEL
bench-slice:
	signoff run signoff/chn_slice.toml --only lock,design,bench

# Coverage and mutants are drawn from the top's bench, which tests every slice.
bench-top:
	signoff run signoff/chn_top.toml -j $(THREADS) --only lock,design,bench,coverage,mutants

# pytest exits 5 when it collects nothing, which fails here as any other code.
test:
	$(PYTHON) -m pytest -q tests/

# CI
# Every step runs, and the target fails at the end if any of them failed.
CI_STEPS := bench-slice bench-top test slice-place slice-checks slice-equivalence early-slice early-top
ci:
	@failed=""; passed=0; count=0; for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed="$$failed $$step"; count=$$((count + 1)); fi; \
	done; \
	if [ -n "$$failed" ]; then echo "failed steps:$$failed"; fi; \
	echo "ci: $$passed passed, $$count failed"; \
	test -z "$$failed"

# SIGN-OFF
# Both levels are rebuilt to GDS, and the kit-update ECO is run on copies of
# their databases. Each slice run comes before its top's, because the top's
# run needs the slice's run to have passed on the same GDS. The own checks
# run even when a sign-off run fails, and the target fails at the end if
# anything did. They stand on lines of their own, because make -n runs every
# line that calls make and must not start a sign-off run.
# The command exits 0 on SIGNOFF OPEN too, so a run counts as passed only
# when its last line is SIGNOFF PASS. A release run may not record its
# figures, so runs/signoff.csv is written by runs of its own. The hand-off
# views are timed against the ECO's run, and the sparse-feed drop and the
# clock-skew study are taken from the same runs.
SIGNOFF_MISSES := build/signoff/misses.txt
SIGNOFF_FLAGS := --release -j 8
define signoff_run
	signoff run signoff/$(1).toml $(SIGNOFF_FLAGS) 2>&1 | tee build/signoff/$(1).out; \
	  tail -n 1 build/signoff/$(1).out | grep -q '^SIGNOFF PASS ' || echo $(1) >> $(SIGNOFF_MISSES)
endef

signoff: slice-gds slice-views top-final eco handoff
	@mkdir -p $(dir $(SIGNOFF_MISSES)) && rm -f $(SIGNOFF_MISSES)
	$(call signoff_run,chn_slice)
	$(call signoff_run,chn_top)
	$(MAKE) --no-print-directory own-checks || echo own-checks >> $(SIGNOFF_MISSES)
	$(call signoff_run,chn_slice_eco)
	$(call signoff_run,chn_top_eco)
	$(MAKE) --no-print-directory eco-checks || echo eco-checks >> $(SIGNOFF_MISSES)
	$(MAKE) --no-print-directory handoff-timing || echo handoff-timing >> $(SIGNOFF_MISSES)
	$(MAKE) --no-print-directory ir-sparse eco-skew || echo studies >> $(SIGNOFF_MISSES)
	@if [ -f $(SIGNOFF_MISSES) ]; then echo "sign-off missed: $$(cat $(SIGNOFF_MISSES))"; exit 1; fi

-include flow/chn_top/rules.mk
-include checks/rules.mk
-include eco/rules.mk
-include tools/unit_sizes.mk
