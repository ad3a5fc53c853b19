# POWER REVISION OF THE 130 MHZ GRADE
# Flow settings of release 1.2's top, read after the top's own.
include $(CHN_TOP_FLOW)/grade_130.mk
