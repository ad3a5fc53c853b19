CHN_TOP_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
CHN_ROOT := $(abspath $(CHN_TOP_FLOW)/../..)
CHN_BUILD ?= $(CHN_ROOT)/build/chn_top
CHN_SLICE_VIEWS ?= $(CHN_BUILD)/slice_views
CHN_TOP_SDC ?= $(firstword $(wildcard $(CHN_ROOT)/constraints/chn_top_flow.sdc) $(CHN_ROOT)/constraints/chn_top_func.sdc)
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# DESIGN
export DESIGN_NAME = chn_top
export PLATFORM = ihp-sg13g2
export SYNTH_NETLIST_FILES = $(CHN_BUILD)/synth/chn_top.v
export SDC_FILE = $(CHN_TOP_SDC)
export CHN_CONSTRAINTS = $(CHN_ROOT)/constraints
export WORK_HOME ?= $(CHN_BUILD)/orfs
export CHN_TOP_FLOW_DIR = $(CHN_TOP_FLOW)
export CHN_REPORTS = $(CHN_BUILD)/stages

# MACROS
TOP_SRAMS = RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach sram,$(TOP_SRAMS),$(SRAM_DIR)/lef/$(sram).lef) \
                         $(CHN_SLICE_VIEWS)/chn_slice.lef
export ADDITIONAL_SLOW_LIBS = $(foreach sram,$(TOP_SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib) \
                              $(CHN_SLICE_VIEWS)/chn_slice_slow.lib
export ADDITIONAL_FAST_LIBS = $(foreach sram,$(TOP_SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib) \
                              $(CHN_SLICE_VIEWS)/chn_slice_fast.lib
export ADDITIONAL_TYP_LIBS = $(foreach sram,$(TOP_SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib) \
                             $(CHN_SLICE_VIEWS)/chn_slice_typ.lib
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# FLOORPLAN
# The outline is derived from the slice abstract by floorplan.py.
include $(CHN_BUILD)/floorplan/outline.mk
export CHN_OUTLINE_TCL = $(CHN_BUILD)/floorplan/outline.tcl
export MAKE_TRACKS = $(CHN_TOP_FLOW)/tracks.tcl
# Channels are 40 um at most, so macros get a small halo.
export MACRO_PLACE_HALO = 2 2
export MACRO_PLACEMENT_TCL = $(CHN_TOP_FLOW)/macro_place.tcl
export POST_MACRO_PLACE_TCL = $(CHN_TOP_FLOW)/pins.tcl
export TAPCELL_TCL = $(CHN_TOP_FLOW)/rows.tcl
export POST_FLOORPLAN_TCL = $(CHN_ROOT)/flow/scripts/scan_swap.tcl
export PDN_TCL = $(CHN_TOP_FLOW)/pdn.tcl
export POST_PDN_TCL = $(CHN_TOP_FLOW)/slice_supply.tcl
export REMOVE_ABC_BUFFERS = 1

# PLACE
export PLACE_DENSITY = 0.55
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(CHN_TOP_FLOW)/scan_stitch.tcl
export POST_RESIZE_TCL = $(CHN_TOP_FLOW)/place_repair.tcl
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export DONT_BUFFER_PORTS = 0
export SKIP_REPORT_METRICS = 1

# CLOCK TREE
# The kit's fanout limit of 8 binds the tree too.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export PRE_CTS_TCL = $(CHN_TOP_FLOW)/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(CHN_TOP_FLOW)/post_cts.tcl
export CHN_FLOW_SDC = $(CHN_TOP_SDC)

# REPAIR
# Hold into the SRAMs needs a margin at the fast corner.
export HOLD_SLACK_MARGIN = 0.1
export SETUP_SLACK_MARGIN = 0.0

# ROUTE
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export FASTROUTE_TCL = $(CHN_TOP_FLOW)/fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL = $(CHN_TOP_FLOW)/slice_antennas.tcl
export POST_GLOBAL_ROUTE_TCL = $(CHN_TOP_FLOW)/post_grt.tcl

# FILL
# Decap cells break the kit's rule M1.b, so only fill cells are used.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# FINAL
# The GDS takes in the slice's own GDS and the SRAMs'.
CHN_SLICE_GDS ?= $(CHN_ROOT)/build/chn_slice/final/chn_slice.gds
export ADDITIONAL_GDS = $(foreach sram,$(TOP_SRAMS),$(SRAM_DIR)/gds/$(sram).gds) $(CHN_SLICE_GDS)

# SPEED GRADE
# A grade's settings follow the top's own and may replace them.
ifneq ($(CHN_GRADE),)
include $(CHN_TOP_FLOW)/grade_$(CHN_GRADE).mk
endif
