# POWER REVISION OF THE 130 MHZ GRADE
# Flow settings of release 1.2's slice, read after the slice's own.
include $(PROJECT_DIR)/flow/chn_slice/grade_130.mk

# SCAN
# The lockup latches hang on the root clock net, so that none sits behind a
# clock gate.
export CHN_LOCKUP_ROOT_CLOCK = 1
