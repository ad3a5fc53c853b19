# RESET CROSSINGS MENDED (RELEASE 1.3.1)
# Flow settings of release 1.3.1's top: release 1.3's base top.
include $(CHN_TOP_FLOW)/grade_130sp.mk
