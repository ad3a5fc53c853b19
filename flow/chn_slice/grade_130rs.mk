# RESET CROSSINGS MENDED (RELEASE 1.3.1)
# Flow settings of release 1.3.1's slice: release 1.3's base slice.
include $(PROJECT_DIR)/flow/chn_slice/grade_130sp.mk
