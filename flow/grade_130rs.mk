# RESET CROSSINGS MENDED (RELEASE 1.3.1)
# Make settings of release 1.3.1, read by the root Makefile when GRADE is
# 130rs: release 1.3's base with IRQ_MASK and the reset-crossing mend in the
# RTL. The mend changes only the top's own modules, so the slice is release
# 1.3's base slice again, and the top is a new run with release 1.3's
# settings, spares, constraints, die and scripts.
include flow/grade_130sp.mk

# The top's placement hook is release 1.3's.
HOOK_GRADE := 130sp

# RTL
# Release 1.2's patches, then the IRQ_MASK change and the mend, in this order.
RTL_GRADE :=
GRADE_SHARED_PATCHES := grades/130lp/0001-butterfly-residue-compare.patch grades/130lp/0002-slice-reset-register.patch \
  grades/130lp/0003-register-enables.patch eco/0001-irq-mask.patch eco/0003-reset-crossings.patch
