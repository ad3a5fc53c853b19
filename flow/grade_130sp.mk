# SPARE CELLS OF RELEASE 1.3
# Release 1.3's base is release 1.2 with spare cells in the layout. It keeps
# release 1.2's RTL patches, clock gating, constraints, die and top scripts.
include flow/grade_130lp.mk
RTL_GRADE := 130lp

# SPARE CLUSTERS
# The placement stages of both levels are redone when these change.
SPARE_HOOKS := flow/scripts/spare_cells.tcl flow/scripts/spare_sites.py flow/chn_slice/grade_130sp_place.tcl \
  flow/chn_top/grade_130lp_place.tcl
