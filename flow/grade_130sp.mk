# SPARE CELLS OF RELEASE 1.3
# Release 1.3's base is release 1.2 with spare cells in the layout. It keeps
# release 1.2's RTL patches, clock gating, constraints, die and top scripts.
include flow/grade_130lp.mk
RTL_GRADE := 130lp

# SPARE CLUSTERS
# The placement stage of each level is redone when these change.
SPARE_HOOKS := flow/scripts/spare_cells.tcl flow/scripts/spare_sites.py
SLICE_SPARE_HOOKS := flow/chn_slice/grade_130sp_place.tcl
TOP_SPARE_HOOKS := flow/chn_top/grade_130lp_place.tcl flow/chn_top/grade_130sp_stitch.tcl
