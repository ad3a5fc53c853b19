THREADS := 6
PYTHON ?= python3
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),$(PYTHON))

# SPEED GRADE
# A grade is the same block built again from a patched copy of the RTL, on the
# updated kit, with constraints, flow settings and sign-off configurations of
# its own name and everything it builds under build/GRADE. Release 1.0 has no
# grade: `make GRADE=130 TARGET` builds the grade of 130 MHz.
GRADE ?=
GRADE_SUFFIX := $(if $(GRADE),_$(GRADE))
BUILD := build$(if $(GRADE),/$(GRADE))

# The updated kit is a platform that eco/kit_update.py writes from the stock one.
STOCK_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
KIT := build/kit/ihp-sg13g2
KIT_PLATFORM := $(abspath $(KIT))
PLATFORM_DIR := $(if $(GRADE),$(KIT_PLATFORM),$(STOCK_PLATFORM))
KIT_DEPENDENCY := $(if $(GRADE),$(KIT)/config.mk)
# Synthesis of a grade leaves out the cells that the update bans.
SYNTH_BANNED = $(if $(GRADE),$(file < $(KIT)/banned_cells.txt))
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

include tools/tools.mk
include tools/port_proofs.mk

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

# GRADE RTL
# A grade's RTL is release 1.0's with the grade's patches applied in name
# order to a copy, so that release 1.0's files and netlists stay as they are.
# Its design files name the copy.
# A revision may take another grade's patches (RTL_GRADE in its settings), and
# a grade may take single patches of other grades or ECOs ahead of its own
# (GRADE_SHARED_PATCHES in its settings).
GRADE_PATCHES = $(strip $(GRADE_SHARED_PATCHES) $(sort $(wildcard grades/$(or $(RTL_GRADE),$(GRADE))/*.patch)))
GRADE_RTL := $(if $(GRADE),$(BUILD)/rtl/patched.txt)
SLICE_GRADE_SETTINGS := $(if $(GRADE),flow/grade_$(GRADE).mk flow/chn_slice/grade_$(GRADE).mk)
TOP_GRADE_SETTINGS := $(if $(GRADE),flow/grade_$(GRADE).mk flow/chn_top/grade_$(GRADE).mk)

ifneq ($(GRADE),)
include flow/grade_$(GRADE).mk

# The list of patches is a prerequisite of its own, so that a patch added to
# or taken from the list remakes the copy.
GRADE_PATCH_LIST := $(BUILD)/patch_list.txt
$(GRADE_PATCH_LIST): FORCE
	@mkdir -p $(dir $@)
	@echo $(GRADE_PATCHES) > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(GRADE_RTL): $(GRADE_PATCH_LIST) $(call content,$(wildcard rtl/*.sv) $(GRADE_PATCHES))
	rm -rf $(BUILD)/rtl && mkdir -p $(BUILD)/rtl
	cp rtl/*.sv $(BUILD)/rtl/
	rm -f $@.new && touch $@.new
	for patch in $(GRADE_PATCHES); do \
	  patch --quiet --no-backup-if-mismatch -d $(BUILD) -p1 < $$patch || exit 1; \
	  echo $$patch >> $@.new; \
	done
	mv $@.new $@
$(BUILD)/rtl/%.sv: $(GRADE_RTL) ;
.PRECIOUS: $(BUILD)/rtl/%.sv
endif

# A revision of a grade keeps that grade's constraints and top scripts, and a
# grade at release 1.0's clock (RELEASE_CONSTRAINTS in its settings) keeps
# release 1.0's constraints.
FLOW_GRADE := $(or $(BASE_GRADE),$(GRADE))
SDC_SUFFIX := $(if $(GRADE),$(if $(RELEASE_CONSTRAINTS),,_$(FLOW_GRADE)))

# KIT VIEWS
CELL_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
CELL_SLOW := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SLICE_SRAMS := $(or $(GRADE_SLICE_SRAMS),RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist)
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
SLICE := $(BUILD)/chn_slice
SLICE_RESULTS := $(abspath $(SLICE))/orfs/results
SLICE_DESIGN := designs/chn_slice$(GRADE_SUFFIX).json
SLICE_FILES ?= $(call design_files,$(SLICE_DESIGN))
SLICE_SDC := constraints/chn_slice$(SDC_SUFFIX)_func.sdc
SLICE_SHIFT_SDC := constraints/chn_slice$(SDC_SUFFIX)_shift.sdc
SLICE_FLOW_SDC := constraints/chn_slice$(SDC_SUFFIX)_flow.sdc
SLICE_LIBS := $(CELL_SLOW) $(call sram_slow,$(SLICE_SRAMS))
SLICE_LEFS := $(CELL_LEFS) $(call sram_lefs,$(SLICE_SRAMS))
SLICE_NETLIST := $(SLICE)/synth/chn_slice.v
SLICE_RESETS := rst_n

synth-slice: $(SLICE_NETLIST)
$(SLICE)/synth/files.txt: FORCE
	$(call file_list,$(SLICE_FILES))
$(SLICE_NETLIST): $(SLICE)/synth/files.txt $(KIT_DEPENDENCY) $(call content,$(SLICE_FILES) $(SLICE_SDC) $(SYNTH_SCRIPT))
	$(call synthesize,chn_slice,$(SLICE_FILES),$(SLICE_SDC),$(SLICE)/synth,,$(SLICE_LIBS),$(SLICE_LEFS),$(SLICE_RESETS))

# TOP SYNTHESIS
# The slice is a black box with the timing view of its routed layout.
TOP := $(BUILD)/chn_top
TOP_DESIGN := $(if $(GRADE),designs/chn_top$(GRADE_SUFFIX).json,design.json)
TOP_FILES ?= $(call design_files,$(TOP_DESIGN))
TOP_FUNC_SDC := constraints/chn_top$(SDC_SUFFIX)_func.sdc
TOP_SHIFT_SDC := constraints/chn_top$(SDC_SUFFIX)_shift.sdc
SLICE_VIEWS := $(SLICE)/views
TOP_SLICE_VIEW := $(SLICE_VIEWS)/chn_slice_slow.lib
TOP_LIBS := $(CELL_SLOW) $(call sram_slow,$(SLICE_SRAMS) $(TOP_SRAMS)) $(TOP_SLICE_VIEW)
TOP_LEFS := $(CELL_LEFS) $(call sram_lefs,$(SLICE_SRAMS) $(TOP_SRAMS))
TOP_NETLIST := $(TOP)/synth/chn_top.v
TOP_RESETS := rst_n axi_rst_n

synth-top: $(TOP_NETLIST)
$(TOP)/synth/files.txt: FORCE
	$(call file_list,$(TOP_FILES) $(TOP_SLICE_VIEW))
$(TOP_NETLIST): $(TOP)/synth/files.txt $(TOP_SLICE_VIEW) $(KIT_DEPENDENCY) $(call content,$(TOP_FILES) $(TOP_FUNC_SDC) $(SYNTH_SCRIPT))
	$(call synthesize,chn_top,$(TOP_FILES),$(TOP_FUNC_SDC),$(TOP)/synth,chn_slice,$(TOP_LIBS),$(TOP_LEFS),$(TOP_RESETS))

# SLICE FLOORPLAN
SLICE_FLOORPLAN := $(SLICE)/floorplan/floorplan.mk

slice-floorplan: $(SLICE_RESULTS)/2_floorplan.odb
$(SLICE_FLOORPLAN): $(SLICE_NETLIST) $(call content,flow/floorplan/slice_floorplan.py)
	$(PYTHON) flow/floorplan/slice_floorplan.py --netlist $(SLICE_NETLIST) $(SLICE_FLOORPLAN_ARGS) \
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
  NUM_CORES=$(THREADS) $(ORFS_TOOLS) $(GRADE_FLOW)
slice_views = $(SLICE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/stage_views.tcl RUN_LOG_NAME_STEM=views_$(1) \
  STAGE=$(1) STAGE_OUT=$(abspath $(SLICE))/$(2) STAGE_SDC=$(CURDIR)/$(SLICE_SDC) > /dev/null

# A grade's flow reads the updated kit and its own settings and build folder.
GRADE_FLOW = $(if $(GRADE),PLATFORM_DIR=$(KIT_PLATFORM) CHN_GRADE=$(GRADE) SLICE_BUILD=$(abspath $(SLICE)))

SLICE_FLOORPLAN_SOURCES := flow/chn_slice/config.mk $(SLICE_GRADE_SETTINGS) \
  $(SLICE_FLOW_SDC) $(SLICE_SDC) \
  flow/chn_slice/floorplan.tcl flow/chn_slice/tracks.tcl flow/chn_slice/fastroute.tcl \
  flow/chn_slice/pdn.tcl flow/chn_slice/rows.tcl flow/chn_slice/post_floorplan.tcl \
  flow/chn_slice/sram_registers.tcl flow/scripts/scan_swap.tcl tools/parasitics.tcl \
  $(if $(GRADE),flow/scripts/dont_use.tcl)

$(SLICE_RESULTS)/2_floorplan.odb: $(SLICE_NETLIST) $(SLICE_FLOORPLAN) $(call content,$(SLICE_FLOORPLAN_SOURCES))
	rm -rf $(SLICE)/orfs && mkdir -p $(SLICE_RESULTS)
	cp $(SLICE_NETLIST) $(SLICE_RESULTS)/1_2_yosys.v
	cp $(SLICE_FLOW_SDC) $(SLICE_RESULTS)/1_2_yosys.sdc
	$(SLICE_FLOW) do-1_synth do-floorplan
	$(call slice_views,2_floorplan,2_floorplan)

slice-global-place: $(SLICE_RESULTS)/3_3_place_gp.odb
$(SLICE_RESULTS)/3_3_place_gp.odb: $(SLICE_RESULTS)/2_floorplan.odb $(call content,flow/scripts/scan_stitch.tcl $(SPARE_HOOKS) $(SLICE_SPARE_HOOKS))
	$(SLICE_FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(call slice_views,3_3_place_gp,3_3_place_gp)

slice-place: $(SLICE_RESULTS)/3_place.odb
$(SLICE_RESULTS)/3_place.odb: $(SLICE_RESULTS)/3_3_place_gp.odb
	$(SLICE_FLOW) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(call slice_views,3_place,3_place)
	cat $(SLICE)/3_place/summary.txt

slice-cts: $(SLICE_RESULTS)/4_cts.odb
$(SLICE_RESULTS)/4_cts.odb: $(SLICE_RESULTS)/3_place.odb $(call content,flow/chn_slice/cts_sram_detach.tcl \
  flow/chn_slice/cts_sram_clock.tcl flow/chn_slice/post_cts.tcl tools/tools.mk $(SPARE_CTS_HOOKS))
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
	grep -v set_driving_cell $(SLICE_SDC) > $(3)/chn_slice_views.sdc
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
	$(PYTHON) eco/kit_update.py --platform $(STOCK_PLATFORM) --out $(CORNER_RULES) --rules-only

# A grade's views are extracted with the updated kit's rules at the same spread.
VIEW_RULES := $(if $(GRADE),$(KIT),$(CORNER_RULES))

slice-views: $(SLICE_VIEWS)/chn_slice.lef
$(TOP_SLICE_VIEW): $(SLICE_VIEWS)/chn_slice.lef ;
$(SLICE_VIEWS)/chn_slice.lef: $(SLICE_FINAL)/chn_slice.def $(VIEW_RULES)/rcx_patterns.max.rules \
  $(call content,flow/scripts/slice_views.tcl flow/scripts/corner_parasitics.tcl $(SLICE_SDC))
	rm -f $@
	$(call slice_view_corners,$(SLICE_FINAL)/chn_slice.odb,$(VIEW_RULES),$(SLICE_VIEWS))


# The picture in runs/img is made here and reduced to a small palette.
slice-image: $(SLICE_RESULTS)/3_place.odb
	QT_QPA_PLATFORM=offscreen IMAGE_LEFS='$(SLICE_LEFS)' IMAGE_DEF=$(SLICE)/3_place/chn_slice.def \
	  IMAGE_PNG=$(SLICE)/3_place/chn_slice.png IMAGE_WIDTH=640 \
	  openroad -no_init -no_splash -exit flow/scripts/layout_image.tcl > $(SLICE)/3_place/image.log 2>&1
	convert $(SLICE)/3_place/chn_slice.png -colors 32 PNG8:runs/img/chn_slice$(GRADE_SUFFIX)_place.png

slice-route-image: $(SLICE_FINAL)/chn_slice.def
	QT_QPA_PLATFORM=offscreen IMAGE_LEFS='$(SLICE_LEFS)' IMAGE_DEF=$(SLICE_FINAL)/chn_slice.def \
	  IMAGE_PNG=$(SLICE_FINAL)/chn_slice.png IMAGE_WIDTH=640 \
	  openroad -no_init -no_splash -exit flow/scripts/layout_image.tcl > $(SLICE_FINAL)/image.log 2>&1
	convert $(SLICE_FINAL)/chn_slice.png -colors 32 PNG8:runs/img/chn_slice$(GRADE_SUFFIX)_route.png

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
	cp -r $(SLICE)/synth/$(EQUIVALENCE_HINTS) $(SLICE_EQUIVALENCE)/in/$(EQUIVALENCE_HINTS)
	$(call equivalence,$(SLICE_EQUIVALENCE),chn_slice,$(SLICE_LIBS),scan_en: 0)

# EARLY SIGN-OFF
SLICE_CONFIG := signoff/chn_slice$(GRADE_SUFFIX).toml
TOP_CONFIG := signoff/chn_top$(GRADE_SUFFIX).toml

early-slice: $(SLICE_RESULTS)/3_place.odb $(KIT_DEPENDENCY)
	signoff run $(SLICE_CONFIG) --early $(SLICE)/3_place/chn_slice.def

# The top is judged on its placed DEF once its own flow has one.
TOP_EARLY = $(firstword $(wildcard $(TOP)/place/chn_top.def) $(TOP_NETLIST))
early-top: $(TOP_NETLIST) $(KIT_DEPENDENCY)
	signoff run $(TOP_CONFIG) --early $(TOP_EARLY)

# BENCH AND MODEL
bench-slice: $(GRADE_RTL) $(KIT_DEPENDENCY)
	signoff run $(SLICE_CONFIG) --only lock,design,bench

# Coverage and mutants are drawn from the top's bench, which tests every slice.
bench-top: $(GRADE_RTL) $(KIT_DEPENDENCY)
	signoff run $(TOP_CONFIG) -j $(THREADS) --only lock,design,bench,coverage,mutants

# pytest exits 5 when it collects nothing, which fails here as any other code.
test:
	$(PYTHON) -m pytest -q tests/

# CI
# Every step runs, and the target fails at the end if any of them failed. The
# grade's steps run the same targets with GRADE set, and its residue test;
# release 1.2 adds its slice flow, port proofs, duties and gate openings, and
# release 1.3 the spare inventory's bad inputs. The half-rate derivative adds
# its bench before layout (and without the watchdog scale, which must fail),
# the one-SRAM branch store's unit bench, and its slice through placement with
# the floorplan check and equivalence. Release 1.3.1 adds its bench, which
# must fail on its RTL without the reset-crossing mend, the reset-crossing
# check on both mended RTLs and on releases 1.3 and 1.0, which must fail, and
# the lead and lag summary's bad inputs. Release 1.3's metal-only ECO, which
# the chip no longer takes, is outside CI (make meco-bench, meco-bench-bad).
CI_STEPS := bench-slice bench-top test slice-place slice-checks slice-equivalence early-slice early-top \
  grade-residue-test grade-unit-equivalence \
  $(addprefix grade-130-,bench-slice bench-top slice-place slice-checks slice-equivalence early-slice early-top)
CI_STEPS += $(addprefix grade-130lp-,bench-slice slice-place slice-checks slice-equivalence early-top) \
  lp-port-proofs lp-port-proofs-bad lp-port-proofs-survivor duty-130 duty-130-bad duty-130lp lp-gate-openings lp-gate-openings-bad
CI_STEPS += spare-inventory-bad
CI_STEPS += half-bench half-bench-bad half-store-test $(addprefix grade-half-,slice-place slice-checks slice-equivalence)
CI_STEPS += rs-bench rs-bench-bad rdc-check rdc-check-bad clock-lead-lag-bad
grade-130-%:
	$(MAKE) --no-print-directory GRADE=130 $*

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
SIGNOFF_MISSES := build/signoff/misses$(GRADE_SUFFIX).txt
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

# SPEED GRADE OF 130 MHZ
# The grade's two levels are rebuilt to GDS on the updated kit, signed off
# with --release, and then checked by the own checks, the ban check and the
# hand-off timing, as release 1.0 after its ECO; the clock spread of each
# level is measured last.
.PHONY: signoff-130 handoff-130 grade-signoff
signoff-130:
	$(MAKE) --no-print-directory GRADE=130 grade-signoff
handoff-130:
	$(MAKE) --no-print-directory GRADE=130 handoff

grade-signoff: slice-gds slice-views top-final handoff
	@mkdir -p $(dir $(SIGNOFF_MISSES)) && rm -f $(SIGNOFF_MISSES)
	$(call signoff_run,chn_slice$(GRADE_SUFFIX))
	$(call signoff_run,chn_top$(GRADE_SUFFIX))
	$(MAKE) --no-print-directory -k own-checks banned-cells gatesim-test-mode$(GRADE_CHECKS) || echo own-checks >> $(SIGNOFF_MISSES)
	$(MAKE) --no-print-directory handoff-timing || echo handoff-timing >> $(SIGNOFF_MISSES)
	$(MAKE) --no-print-directory grade-skew || echo grade-skew >> $(SIGNOFF_MISSES)
	@if [ -f $(SIGNOFF_MISSES) ]; then echo "sign-off missed: $$(cat $(SIGNOFF_MISSES))"; exit 1; fi

# POWER REVISION OF THE 130 MHZ GRADE
# Release 1.2 is the grade with clock gates, built and signed off as the
# grade is, in build/130lp. Its own checks add the gate openings: every
# clock gate of the synthesized slice opens no more often than its register
# group's load duty allows.
GRADE_CHECKS := $(if $(filter 130lp,$(GRADE)), lp-gate-openings)$(if $(filter 130sp 130rs half,$(GRADE)), spare-inventory-levels)$(if \
  $(filter half,$(GRADE)), half-feeds)
.PHONY: signoff-130lp handoff-130lp
signoff-130lp:
	$(MAKE) --no-print-directory GRADE=130lp grade-signoff
handoff-130lp:
	$(MAKE) --no-print-directory GRADE=130lp handoff
grade-130lp-%:
	$(MAKE) --no-print-directory GRADE=130lp $*

# SPARE CELLS AND THE METAL-ONLY ECO (RELEASE 1.3)
# Release 1.3's base is release 1.2 with spare clusters in both levels,
# built and signed off as release 1.2 is, with the spare inventory of both
# levels among its own checks. Its metal-only ECO of the top then gets a
# sign-off run of its own, the own checks and the ban check on its netlist,
# the test_mode run with the ECO's bench, and its hand-off views with their
# timing. The ECO keeps the base slice, whose GDS is the same file.
.PHONY: signoff-130sp handoff-130sp meco-signoff meco-handoff spare-inventory-levels
MECO_MISSES := build/signoff/misses_130sp_meco.txt
MECO_CHECK_VARIABLES = CHECKS=build/130sp_meco/checks SIGNOFF_TOP=build/signoff/chn_top_130sp_meco \
  TOP_GDS=build/130sp_meco/chn_top/final/chn_top.gds TOP_NETLIST=build/130sp_meco/chn_top/synth/chn_top.v \
  TOP_FILES='$(call design_files,designs/chn_top_130sp_meco.json)' \
  GATE_BENCH='tb/chn_ref_pkg.sv tb/chn_scoreboard_pkg.sv build/130sp_meco/tb/chn_top_tb.sv'
MECO_HANDOFF_VARIABLES = HANDOFF=build/130sp_meco/handoff HANDOFF_FINAL=build/130sp_meco/chn_top/final \
  HANDOFF_RESULTS=$(CURDIR)/build/130sp_meco/chn_top/orfs/results HANDOFF_FLOW='$$(TOP_MECO_FLOW)' \
  HANDOFF_TIMING=build/130sp_meco/checks/handoff_timing HANDOFF_REPORT=build/signoff/chn_top_130sp_meco/report.json

signoff-130sp:
	status=0; $(MAKE) --no-print-directory GRADE=130sp grade-signoff || status=1; \
	  $(MAKE) --no-print-directory GRADE=130sp meco-signoff || status=1; exit $$status
handoff-130sp:
	$(MAKE) --no-print-directory GRADE=130sp meco-handoff

meco-signoff: SIGNOFF_MISSES = $(MECO_MISSES)
meco-signoff: meco-rtl meco-synth meco-top meco-handoff
	@mkdir -p build/signoff && rm -f $(MECO_MISSES)
	$(call signoff_run,chn_top_130sp_meco)
	$(MAKE) --no-print-directory -k own-checks banned-cells gatesim-test-mode $(MECO_CHECK_VARIABLES) \
	  || echo own-checks >> $(MECO_MISSES)
	$(MAKE) --no-print-directory handoff-timing $(MECO_HANDOFF_VARIABLES) || echo handoff-timing >> $(MECO_MISSES)
	@echo "slice GDS of the base, which the ECO keeps: $$(md5sum < $(SLICE)/final/chn_slice.gds)"
	@if [ -f $(MECO_MISSES) ]; then echo "sign-off missed: $$(cat $(MECO_MISSES))"; exit 1; fi

meco-handoff: meco-top
	$(MAKE) --no-print-directory handoff $(MECO_HANDOFF_VARIABLES)

# Pictures of the placed levels with their spare clusters ringed, for
# runs/img: the whole slice placed, and the top's hub with slice 3's margins
# after the clock tree.
.PHONY: spare-images
spare_image = QT_QPA_PLATFORM=offscreen IMAGE_LEFS='$(1)' IMAGE_DEF=$(2) IMAGE_AREA='$(3)' IMAGE_WIDTH=900 \
  IMAGE_PNG=$(dir $(2))spares.png openroad -no_init -no_splash -exit flow/scripts/spare_image.tcl > $(dir $(2))spares.log 2>&1; \
  $(PYTHON) flow/scripts/spare_image.py --def $(2) --picture $(dir $(2))spares.png --area $(3) --out $(4)
spare-images:
	$(call spare_image,$(SLICE_LEFS),$(SLICE)/3_place/chn_slice.def,0 0 1480.8 1047.06,runs/img/chn_slice_130sp_spares.png)
	$(call spare_image,$(TOP_LEFS) $(TOP_VIEWS)/chn_slice.lef,$(TOP)/stages/4_cts/chn_top.def,1500 0 3103 1645,runs/img/chn_top_130sp_spares.png)

spare-inventory-levels:
	$(MAKE) --no-print-directory -k spare-inventory LEVEL=chn_slice
	$(MAKE) --no-print-directory -k spare-inventory LEVEL=chn_top

-include flow/chn_top/rules.mk
-include checks/rules.mk
-include eco/rules.mk
-include eco/meco_flow.mk
-include tools/unit_sizes.mk
-include tests/grade_130/rules.mk
-include tests/half/rules.mk
-include checks/grade_units.mk
-include power/rules.mk
-include tools/activity.mk
-include power/duty.mk
-include tests/lp_gates/rules.mk
-include flow/decks.mk
-include checks/port_proofs.mk
-include checks/spares.mk
-include checks/reset_crossings.mk
-include flow/half.mk
-include flow/reset_crossings.mk

# PATH CLASSES
# Worst setup slack of each class of path at one saved stage of a level, as
# `make path-classes LEVEL=chn_slice STAGE=3_place`.
LEVEL ?= chn_slice
STAGE ?= 3_place
.PHONY: path-classes
CLASS_DIR = $(BUILD)/$(LEVEL)/$(if $(filter chn_top,$(LEVEL)),stages/)$(STAGE)
path-classes:
	$(if $(filter chn_top,$(LEVEL)),$(TOP_FLOW),$(SLICE_FLOW)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/endpoint_slacks.tcl \
	  RUN_LOG_NAME_STEM=endpoints_$(STAGE) STAGE=$(STAGE) STAGE_OUT=$(abspath $(CLASS_DIR)) \
	  STAGE_SDC=$(CURDIR)/$(if $(filter chn_top,$(LEVEL)),$(TOP_FUNC_SDC),$(SLICE_SDC)) > /dev/null
	$(PYTHON) flow/scripts/path_classes.py $(CLASS_DIR)/endpoints_slow.txt --level $(LEVEL) \
	  $(if $(GATES),--gates $(GATES)) --period $$(sed -n 's/^create_clock .*-period \([0-9.]*\).*/\1/p' $(if $(filter chn_top,$(LEVEL)),$(TOP_FUNC_SDC),$(SLICE_SDC)))
