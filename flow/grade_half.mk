# HALF-RATE DERIVATIVE (RELEASE 1.4)
# Make settings of the derivative, read by the root Makefile when GRADE is
# half: the block's one-lane configuration at release 1.0's clock of 115 MHz,
# on the updated kit, with each slice's branch state in one 1024x32 SRAM.

# RTL
# Release 1.0's RTL with release 1.2's register enables, the IRQ_MASK change
# and the reset-crossing mend ahead of the derivative's own patches (one
# lane, one-SRAM branch store). The 130 MHz grade's butterfly and slice reset
# patches are not taken.
GRADE_SHARED_PATCHES := grades/130lp/0003-register-enables.patch eco/0001-irq-mask.patch eco/0003-reset-crossings.patch

# CONSTRAINTS
# The derivative runs at release 1.0's clocks and port budgets, so it keeps
# release 1.0's constraint files.
RELEASE_CONSTRAINTS := 1

# MEMORIES
GRADE_SLICE_SRAMS := RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist

# CLOCK GATING
# As release 1.2: synthesis gates groups of at least this many flip-flops
# that share an enable, on the kit's gate with a scan test enable.
SYNTH_CLOCK_GATE := sg13g2_slgcp_1
SYNTH_GATE_MIN_BITS := 8

# FLOORPLAN
# The slice keeps release 1.0's width; its height comes from the netlist at
# the starting utilization, with the one 1024x32 on the north edge.
SLICE_FLOORPLAN_ARGS := --core-width 1460.64 --branch-sram RM_IHPSG13_2P_1024x32_c2_bm_bist --branch-count 1

# SPARE CLUSTERS
# Placement and the clock tree of each level are redone when these change.
# HALF_SPARES=0 builds the derivative without spares, to compare each
# level's clock latency and spread with.
HALF_SPARES ?= 1
ifeq ($(HALF_SPARES),1)
# The spare clock gates are hung on the tree's leaves once it is built, so
# each leaf keeps a load slot under the kit's fanout limit of 8.
CTS_SINK_CLUSTER := 7
SPARE_HOOKS := flow/scripts/spare_cells.tcl flow/scripts/spare_sites.py flow/scripts/spare_small_cluster.tcl
SPARE_CTS_HOOKS := flow/scripts/spare_detach.tcl flow/scripts/spare_leaves.tcl
SLICE_SPARE_HOOKS := flow/chn_slice/grade_half_spares.tcl flow/chn_slice/grade_half_pre_cts.tcl \
  flow/chn_slice/grade_half_cts.tcl
TOP_SPARE_HOOKS := flow/chn_top/grade_half_spares.tcl flow/chn_top/grade_half_pre_cts.tcl \
  flow/chn_top/grade_half_cts.tcl flow/chn_top/grade_130sp_stitch.tcl
endif

# THREADS
# Both levels' flows run on eight threads, so that a rebuild repeats them.
THREADS := 8
TOP_THREADS := 8

# SPARE INVENTORY
# The derivative's cluster content, its clock gates on leaves, and the share
# that the reach needs, which is stated and not planned.
SPARE_INVENTORY_OPTIONS := --content nand2=2,nor2=1,inv=2,mux2=1,aoi=1,delay=1,gate=1,flop=1,tielo=1,tiehi=1 \
  --gate-clock leaf --share-range 0.0 2.5
