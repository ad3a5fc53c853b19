# TOP LEVEL
# Included by the root Makefile, whose slice and synthesis variables it uses.
TOP_THREADS ?= 4
TOP_ORFS := $(abspath $(TOP))/orfs
TOP_RESULTS := $(TOP_ORFS)/results
TOP_VIEWS := $(TOP)/slice_views
TOP_PLACE := $(TOP)/place
TOP_SDC ?= $(firstword $(wildcard constraints/chn_top_flow.sdc) constraints/chn_top_func.sdc)
TOP_SLICE_STAGE ?= 3_place
TOP_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/chn_top/config.mk \
  CHN_TOP_SDC=$(abspath $(TOP_SDC)) \
  WORK_HOME=$(TOP_ORFS) \
  RESULTS_DIR=$(TOP_RESULTS) \
  LOG_DIR=$(TOP_ORFS)/logs \
  REPORTS_DIR=$(TOP_ORFS)/reports \
  OBJECTS_DIR=$(TOP_ORFS)/objects \
  NUM_CORES=$(TOP_THREADS) $(ORFS_TOOLS)

.PHONY: top-slice-views top-floorplan top-place top-channels top-image

# SLICE VIEWS
# Abstract and timing views of the placed slice, one corner a session, from
# an SDC without set_driving_cell so that the port's driver is not counted
# into every arc. The slice database is not a prerequisite, so that asking for
# the views never rebuilds the slice. They are written again when it is newer.
TOP_SLICE_DB := $(SLICE_RESULTS)/$(TOP_SLICE_STAGE).odb
top-slice-views:
	@test -f $(TOP_SLICE_DB) || { echo "no slice database $(TOP_SLICE_DB): make slice-place first"; exit 1; }
	@if [ -f $(TOP_VIEWS)/chn_slice.lef ] && [ $(TOP_VIEWS)/chn_slice.lef -nt $(TOP_SLICE_DB) ] \
	  && [ $(TOP_VIEWS)/chn_slice.lef -nt flow/chn_top/slice_views.tcl ]; then \
	  echo "slice views are newer than $(TOP_SLICE_DB)"; exit 0; fi; \
	mkdir -p $(TOP_VIEWS) && rm -f $(TOP_VIEWS)/chn_slice.lef && \
	grep -v set_driving_cell constraints/chn_slice_func.sdc > $(TOP_VIEWS)/chn_slice_views.sdc && \
	for corner in fast typ slow; do \
	  echo "writing the $$corner view of $(TOP_SLICE_DB)"; \
	  $(SLICE_FLOW) NUM_CORES=$(TOP_THREADS) run RUN_SCRIPT=$(CURDIR)/flow/chn_top/slice_views.tcl \
	    RUN_LOG_NAME_STEM=top_views_$$corner CORNERS=$$corner VIEW_STAGE=$(TOP_SLICE_STAGE) \
	    VIEW_SDC=$(abspath $(TOP_VIEWS))/chn_slice_views.sdc VIEW_OUT=$(abspath $(TOP_VIEWS)) \
	    > $(TOP_VIEWS)/$$corner.log 2>&1 || { tail -20 $(TOP_VIEWS)/$$corner.log; exit 1; }; \
	done

$(TOP_VIEWS)/chn_slice.lef:
	@echo "no slice views in $(TOP_VIEWS): make top-slice-views first"; exit 1

# TOP FLOORPLAN
top-floorplan: $(TOP_RESULTS)/2_floorplan.odb
$(TOP)/floorplan/outline.mk: $(TOP_NETLIST) $(TOP_VIEWS)/chn_slice.lef flow/chn_top/floorplan.py
	mkdir -p $(TOP)/floorplan
	$(PYTHON) flow/chn_top/floorplan.py --slice-lef $(TOP_VIEWS)/chn_slice.lef \
	  --gain-lef $(SRAM_DIR)/lef/RM_IHPSG13_1P_256x16_c2_bm_bist.lef \
	  --coef-lef $(SRAM_DIR)/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef \
	  --netlist $(TOP_NETLIST) --out $(TOP)/floorplan | tee $(TOP)/floorplan/outline.txt

TOP_FLOORPLAN_INPUTS := $(TOP)/floorplan/outline.mk $(TOP_SDC) flow/chn_top/config.mk \
  flow/chn_top/tracks.tcl flow/chn_top/fastroute.tcl flow/chn_top/macro_place.tcl flow/chn_top/pins.tcl \
  flow/chn_top/rows.tcl flow/chn_top/pdn.tcl flow/chn_top/slice_supply.tcl

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_FLOORPLAN_INPUTS)
	rm -rf $(TOP_ORFS) $(TOP_PLACE) && mkdir -p $(TOP_RESULTS)
	cp $(TOP_NETLIST) $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	$(TOP_FLOW) do-1_synth do-floorplan

# TOP PLACEMENT
# Placement ends with a global route, whose congestion and guides the
# channel count reads.
top-place: $(TOP_PLACE)/chn_top.def
$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/2_floorplan.odb flow/chn_top/place_repair.tcl
	$(TOP_FLOW) do-place

$(TOP_PLACE)/chn_top.def: $(TOP_RESULTS)/3_place.odb flow/chn_top/place_report.tcl
	mkdir -p $(TOP_PLACE)
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/chn_top/place_report.tcl RUN_LOG_NAME_STEM=3_place_report \
	  PLACE_OUT=$(abspath $(TOP_PLACE)) > $(TOP_PLACE)/report.log 2>&1 || { tail -20 $(TOP_PLACE)/report.log; exit 1; }
	cat $(TOP_PLACE)/summary.txt

top-channels: $(TOP_PLACE)/chn_top.def
	$(PYTHON) checks/channel_tracks.py --def $(TOP_PLACE)/chn_top.def --guides $(TOP_PLACE)/chn_top.guide \
	  --slice-lef $(TOP_VIEWS)/chn_slice.lef

top-image: $(TOP_PLACE)/chn_top.def
	mkdir -p runs/img
	IMAGE_LEFS="$(CELL_LEFS) $(call sram_lefs,$(TOP_SRAMS)) $(abspath $(TOP_VIEWS))/chn_slice.lef" \
	IMAGE_DEF=$(abspath $(TOP_PLACE))/chn_top.def IMAGE_WIDTH=1100 IMAGE_PNG=$(CURDIR)/runs/img/chn_top_place.png \
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/chn_top/place_image.tcl > $(TOP_PLACE)/image.log 2>&1
