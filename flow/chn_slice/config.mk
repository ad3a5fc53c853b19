export DESIGN_NAME = chn_slice
export DESIGN_NICKNAME = chn_slice
export PLATFORM = ihp-sg13g2

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
SLICE_BUILD := $(PROJECT_DIR)/build/chn_slice
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
CELL_LIB_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
SRAMS := RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist

# SYNTHESIS
# The netlist comes from the project's own synthesis; the flow only copies it.
export SYNTH_NETLIST_FILES = $(SLICE_BUILD)/synth/chn_slice.v
export SDC_FILE = $(PROJECT_DIR)/constraints/chn_slice_flow.sdc
export CHN_CONSTRAINTS = $(PROJECT_DIR)/constraints

# LIBRARIES
# The SRAM masters, branch-state first, for the floorplan and grid scripts.
export CHN_SLICE_SRAMS = $(SRAMS)
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(CELL_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(CELL_LIB_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)
export TYP_LIB_FILES = $(CELL_LIB_DIR)/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib)

# FLOORPLAN
# Die and core come from the outline generator, which sizes them from the netlist.
include $(SLICE_BUILD)/floorplan/floorplan.mk
export SLICE_FLOORPLAN_VALUES = $(SLICE_BUILD)/floorplan/floorplan_values.tcl
export FOOTPRINT_TCL = $(PROJECT_DIR)/flow/chn_slice/floorplan.tcl
export MAKE_TRACKS = $(PROJECT_DIR)/flow/chn_slice/tracks.tcl
export FASTROUTE_TCL = $(PROJECT_DIR)/flow/chn_slice/fastroute.tcl
export TAPCELL_TCL = $(PROJECT_DIR)/flow/chn_slice/rows.tcl
export PDN_TCL = $(PROJECT_DIR)/flow/chn_slice/pdn.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/chn_slice/post_floorplan.tcl
export SLICE_FLOW_SCRIPTS = $(PROJECT_DIR)/flow/scripts
export SLICE_FLOOR_DIR = $(PROJECT_DIR)/flow/chn_slice
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal2

# PLACEMENT
export PLACE_DENSITY = 0.55
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/scripts/scan_stitch.tcl

# CLOCK TREE
# The kit's fanout limit of 8 binds the tree too.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/chn_slice/cts_sram_detach.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/chn_slice/post_cts.tcl
export SLICE_FLOW_SDC = $(SDC_FILE)

# ROUTING
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/chn_slice/post_grt.tcl
export POST_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/flow/chn_slice/post_drt.tcl

# REPAIR
# Hold into the SRAMs needs a margin at the fast corner.
export HOLD_SLACK_MARGIN = 0.1
export SETUP_SLACK_MARGIN = 0.0

# FILL
# Plain fill cells alone, because the kit's decap cells break its Metal1 rule
# M1.b.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# SPEED GRADE
# A grade's settings follow the slice's own and may replace them.
ifneq ($(CHN_GRADE),)
include $(PROJECT_DIR)/flow/chn_slice/grade_$(CHN_GRADE).mk
endif
