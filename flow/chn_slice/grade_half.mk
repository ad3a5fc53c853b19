# HALF-RATE DERIVATIVE (RELEASE 1.4)
# Flow settings of the derivative's slice, read after the slice's own. It
# keeps release 1.0's flow constraints.

# MEMORIES
SRAMS := RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist

# KIT
# The updated kit's banned cells are barred from the floorplan's repair on.
export PRE_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scripts/dont_use.tcl

# SCAN
# The lockup latches hang on the root clock net, so that none sits behind a
# clock gate.
export CHN_LOCKUP_ROOT_CLOCK = 1

# SPARE CLUSTERS
# Spare clusters go in after detailed placement. Their clock gates leave
# the clock nets while the tree is built and go onto its leaves once it
# exists. HALF_SPARES=0 leaves them out.
ifneq ($(HALF_SPARES),0)
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/chn_slice/grade_half_spares.tcl
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/chn_slice/grade_half_pre_cts.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/chn_slice/grade_half_cts.tcl
endif
