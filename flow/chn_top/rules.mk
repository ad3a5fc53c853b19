# TOP LEVEL
# Included by the root Makefile, whose slice and synthesis variables it uses.
TOP_THREADS ?= 4
TOP_CTS_MAX_SKEW ?= $(CTS_MAX_SKEW)
TOP_ORFS := $(abspath $(TOP))/orfs
TOP_RESULTS := $(TOP_ORFS)/results
TOP_PLACE := $(TOP)/place
TOP_SDC ?= $(firstword $(wildcard constraints/chn_top$(SDC_SUFFIX)_flow.sdc) $(TOP_FUNC_SDC))

# The top and its sign-off read the slice's views from TOP_VIEWS.
TOP_VIEWS := $(TOP)/slice_views

TOP_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/chn_top/config.mk \
  CHN_TOP_SDC=$(abspath $(TOP_SDC)) \
  CHN_SLICE_VIEWS=$(abspath $(TOP_VIEWS)) \
  WORK_HOME=$(TOP_ORFS) \
  RESULTS_DIR=$(TOP_RESULTS) \
  LOG_DIR=$(TOP_ORFS)/logs \
  REPORTS_DIR=$(TOP_ORFS)/reports \
  OBJECTS_DIR=$(TOP_ORFS)/objects \
  NUM_CORES=$(TOP_THREADS) $(call orfs_tools,$(TOP_CTS_MAX_SKEW)) $(GRADE_TOP_FLOW)

# A grade's top reads the updated kit, its own settings and its own slice.
GRADE_TOP_FLOW = $(if $(GRADE),PLATFORM_DIR=$(KIT_PLATFORM) CHN_GRADE=$(GRADE) CHN_BUILD=$(abspath $(TOP)) \
  CHN_SLICE_GDS=$(abspath $(SLICE))/final/chn_slice.gds)

.PHONY: top-slice-views top-floorplan top-place top-cts top-grt top-route top-final top-channels top-route-image top-image

# SLICE VIEWS
# The top reads the routed slice's hand-off views.
top-slice-views: $(TOP_VIEWS)/chn_slice.lef
$(TOP_VIEWS)/chn_slice.lef: $(SLICE_VIEWS)/chn_slice.lef
	rm -rf $(TOP_VIEWS) && mkdir -p $(TOP_VIEWS)
	cp $(SLICE_VIEWS)/chn_slice*.lib $(SLICE_VIEWS)/source.txt $(TOP_VIEWS)/
	cp $(SLICE_VIEWS)/chn_slice.lef $@

# TOP FLOORPLAN
top-floorplan: $(TOP_RESULTS)/2_floorplan.odb
$(TOP)/floorplan/outline.mk: $(TOP_NETLIST) $(TOP_VIEWS)/chn_slice.lef $(call content,flow/chn_top/floorplan.py)
	mkdir -p $(TOP)/floorplan
	$(PYTHON) flow/chn_top/floorplan.py --slice-lef $(TOP_VIEWS)/chn_slice.lef \
	  --gain-lef $(SRAM_DIR)/lef/RM_IHPSG13_1P_256x16_c2_bm_bist.lef \
	  --coef-lef $(SRAM_DIR)/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef \
	  --netlist $(TOP_NETLIST) --out $(TOP)/floorplan | tee $(TOP)/floorplan/outline.txt

TOP_FLOORPLAN_SOURCES := $(TOP_SDC) $(TOP_FUNC_SDC) flow/chn_top/config.mk $(TOP_GRADE_SETTINGS) \
  flow/chn_top/tracks.tcl flow/chn_top/fastroute.tcl flow/chn_top/macro_place.tcl flow/chn_top/pins.tcl \
  flow/chn_top/rows.tcl flow/chn_top/pdn.tcl flow/chn_top/slice_supply.tcl flow/scripts/scan_swap.tcl \
  $(if $(GRADE),flow/scripts/dont_use.tcl)

$(TOP_RESULTS)/2_floorplan.odb: $(TOP)/floorplan/outline.mk $(call content,$(TOP_FLOORPLAN_SOURCES))
	rm -rf $(TOP_ORFS) $(TOP_PLACE) && mkdir -p $(TOP_RESULTS)
	cp $(TOP_NETLIST) $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	$(TOP_FLOW) do-1_synth do-floorplan

# TOP PLACEMENT
# Placement ends with a global route, whose congestion and guides the
# channel count reads.
top-place: $(TOP_PLACE)/chn_top.def
$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/2_floorplan.odb $(call content,flow/chn_top/scan_stitch.tcl flow/chn_top/place_repair.tcl \
  $(if $(GRADE),flow/chn_top/grade_$(FLOW_GRADE)_place.tcl flow/chn_top/slice_reset_place.tcl \
  flow/chn_top/axi_reset_delay.tcl) \
  $(if $(BASE_GRADE),flow/chn_top/grade_$(or $(HOOK_GRADE),$(GRADE))_place.tcl flow/chn_top/sample_buffers_place.tcl) $(SPARE_HOOKS) $(TOP_SPARE_HOOKS))
	$(TOP_FLOW) do-place

$(TOP_PLACE)/chn_top.def: $(TOP_RESULTS)/3_place.odb $(call content,flow/chn_top/place_report.tcl)
	mkdir -p $(TOP_PLACE)
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/chn_top/place_report.tcl RUN_LOG_NAME_STEM=3_place_report \
	  PLACE_OUT=$(abspath $(TOP_PLACE)) > $(TOP_PLACE)/report.log 2>&1 || { tail -20 $(TOP_PLACE)/report.log; exit 1; }
	cat $(TOP_PLACE)/summary.txt

# TOP CLOCK TREE
top-cts: $(TOP_RESULTS)/4_cts.odb
$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/3_place.odb $(call content,flow/chn_top/pre_cts.tcl flow/chn_top/post_cts.tcl \
  flow/chn_top/stage_report.tcl $(SPARE_CTS_HOOKS))
	$(TOP_FLOW) do-cts
	cat $(TOP)/stages/4_cts/summary.txt

# TOP GLOBAL ROUTE
# Diodes go beside the slices' pins first. The route is judged here, before
# any detailed routing: overflow, timing and the channels' track use.
top-grt: $(TOP_RESULTS)/5_1_grt.odb
$(TOP_RESULTS)/5_1_grt.odb: $(TOP_RESULTS)/4_cts.odb $(call content,flow/chn_top/slice_antennas.tcl flow/chn_top/post_grt.tcl \
  flow/chn_top/fastroute.tcl flow/chn_top/stage_report.tcl \
  $(if $(GRADE),flow/chn_top/grade_$(FLOW_GRADE)_global_route.tcl flow/chn_top/slice_clock_antennas.tcl))
	$(TOP_FLOW) do-5_1_grt
	cat $(TOP)/stages/5_1_grt/summary.txt
	$(PYTHON) checks/channel_tracks.py --def $(TOP)/stages/5_1_grt/chn_top.def --guides $(TOP)/stages/5_1_grt/chn_top.guide \
	  --slice-lef $(TOP_VIEWS)/chn_slice.lef

# TOP DETAILED ROUTE AND FILL
top-route: $(TOP_RESULTS)/5_route.odb
$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/5_1_grt.odb
	$(TOP_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# TOP FINAL
# Reports, the final DEF and netlist, and the GDS with the slices' and SRAMs'
# layouts merged in. Sign-off reads the copies in build/chn_top/final.
TOP_FINAL := $(TOP)/final
top-final: $(TOP_FINAL)/chn_top.gds
$(TOP_FINAL)/chn_top.gds: $(TOP_RESULTS)/5_route.odb $(SLICE)/final/chn_slice.gds $(call content,flow/scripts/gds_fixed_dates.py)
	$(TOP_FLOW) do-finish do-gds
	mkdir -p $(TOP_FINAL)
	cp $(TOP_RESULTS)/6_final.def $(TOP_FINAL)/chn_top.def
	cp $(TOP_RESULTS)/6_final.v $(TOP_FINAL)/chn_top.v
	cp $(TOP_RESULTS)/6_final.sdc $(TOP_FINAL)/chn_top_flow.sdc
	$(KLAYOUT_PYTHON) flow/scripts/gds_fixed_dates.py $(TOP_RESULTS)/6_final.gds $(TOP_FINAL)/chn_top.gds

top-channels: $(TOP_PLACE)/chn_top.def
	$(PYTHON) checks/channel_tracks.py --def $(TOP_PLACE)/chn_top.def --guides $(TOP_PLACE)/chn_top.guide \
	  --slice-lef $(TOP_VIEWS)/chn_slice.lef

top-image: $(TOP_PLACE)/chn_top.def
	mkdir -p runs/img
	IMAGE_LEFS="$(CELL_LEFS) $(call sram_lefs,$(TOP_SRAMS)) $(abspath $(TOP_VIEWS))/chn_slice.lef" \
	IMAGE_DEF=$(abspath $(TOP_PLACE))/chn_top.def IMAGE_WIDTH=1100 IMAGE_PNG=$(CURDIR)/runs/img/chn_top$(GRADE_SUFFIX)_place.png \
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/chn_top/place_image.tcl > $(TOP_PLACE)/image.log 2>&1

# The routed top is drawn from the final DEF and reduced to a small palette.
# $(call top_route_image,VIEWS,FINAL,PNG)
define top_route_image
	mkdir -p runs/img
	IMAGE_LEFS="$(CELL_LEFS) $(call sram_lefs,$(TOP_SRAMS)) $(abspath $(1))/chn_slice.lef" \
	IMAGE_DEF=$(abspath $(2))/chn_top.def IMAGE_WIDTH=900 IMAGE_PNG=$(abspath $(2))/chn_top_route.png \
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/chn_top/route_image.tcl > $(2)/image.log 2>&1
	convert $(2)/chn_top_route.png -colors 32 PNG8:$(3)
endef

top-route-image: $(TOP_FINAL)/chn_top.gds
	$(call top_route_image,$(TOP_VIEWS),$(TOP_FINAL),runs/img/chn_top$(GRADE_SUFFIX)_route.png)
