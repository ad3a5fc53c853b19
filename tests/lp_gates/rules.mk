# CLOCK GATE OPENINGS OF RELEASE 1.2
# The workload runs on the top's RTL with release 1.2's synthesized slice in
# all four places, and every clock gate of u_slice0 counts the edges that it
# passes over the first frame of the duty window. A gate may open at most on
# its register group's load duty plus LP_GATE_TOLERANCE of the frame's edges.
LP_GATES := build/130lp/gates
LP_GATE_THREADS := 2
LP_GATE_TOLERANCE := 0.2
LP_GATE_NETLIST := build/130lp/chn_slice/synth/chn_slice.v
LP_GATE_PERIOD = $(shell sed -n 's/^create_clock .*-period \([0-9.]*\).*/\1/p' constraints/chn_slice_130_func.sdc)
LP_GATE_MODELS := $(foreach sram,$(SLICE_SRAMS) $(TOP_SRAMS),$(SRAM_DIR)/verilog/$(sram).v) \
  $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(LP_GATES)/cells.v checks/clock_gate.v
LP_GATE_BENCH := tb/chn_ref_pkg.sv tb/chn_scoreboard_pkg.sv tb/chn_top_tb.sv tests/lp_gates/gate_openings.sv
LP_GATE_JUDGE = $(PYTHON) tests/lp_gates/gate_openings.py --groups power/groups_130.toml --duties power/duties_130lp.tsv \
  --tolerance $(LP_GATE_TOLERANCE)

# $(call lp_gate_run,NETLIST,LOG) runs the workload with NETLIST as every slice.
define lp_gate_run
	$(call simulate_threads,chn_top_tb,$(LP_GATE_MODELS) $(1) \
	  $(filter-out %/chn_slice.sv,$(call design_files,designs/chn_top_130lp.json)) $(LP_GATE_BENCH) \
	  +test=workload +period_ns=$(LP_GATE_PERIOD) \
	  +gate_from=$$(cut -d' ' -f1 $(LP_GATES)/frame.txt) +gate_to=$$(cut -d' ' -f2 $(LP_GATES)/frame.txt),FUNCTIONAL,$(2),$(LP_GATE_THREADS)) \
	  || { grep -v -i warning $(2) | tail -5; exit 1; }
endef

.PHONY: lp-gate-inputs lp-gate-openings lp-gate-openings-bad

# Synthesis takes four threads here; its netlist does not depend on the count.
lp-gate-inputs:
	$(call need,simulate_threads)
	$(MAKE) --no-print-directory GRADE=130lp THREADS=4 synth-slice
	mkdir -p $(LP_GATES)
	$(call cell_models,$(KIT)/lib/sg13g2_stdcell_typ_1p20V_25C.lib,$(LP_GATES)/cells.v)
	$(LP_GATE_JUDGE) --netlist $(LP_GATE_NETLIST) frame > $(LP_GATES)/frame.txt

lp-gate-openings: lp-gate-inputs
	$(call lp_gate_run,$(LP_GATE_NETLIST),$(LP_GATES)/openings.log)
	$(LP_GATE_JUDGE) --netlist $(LP_GATE_NETLIST) judge --log $(LP_GATES)/openings.log --tsv $(LP_GATES)/openings.tsv

# HELD GATE
# A copy of the netlist with one gate's GATE tied to 1 must fail the count on
# that gate alone. The gate is one of the RTL's own: an inferred gate held
# open loads its registers on every edge, because synthesis took out their
# hold multiplexer, and most of those runs already fail the testbench.
LP_GATE_HELD := $(LP_GATES)/held
LP_GATE_HELD_GATE := u_filter.g_mac[0].u_lane.u_clock_gate.u_cell

lp-gate-openings-bad: lp-gate-inputs
	mkdir -p $(LP_GATE_HELD)
	$(LP_GATE_JUDGE) --netlist $(LP_GATE_NETLIST) hold --gate '$(LP_GATE_HELD_GATE)' --out $(LP_GATE_HELD)/chn_slice.v
	$(call lp_gate_run,$(LP_GATE_HELD)/chn_slice.v,$(LP_GATE_HELD)/openings.log)
	$(LP_GATE_JUDGE) --netlist $(LP_GATE_HELD)/chn_slice.v judge --log $(LP_GATE_HELD)/openings.log \
	  > $(LP_GATE_HELD)/judge.txt 2>&1; status=$$?; grep -v '^blind: ' $(LP_GATE_HELD)/judge.txt; \
	if [ $$status -ne 1 ]; then echo "lp-gate-openings-bad: the count ended with $$status, not with a failed gate"; exit 1; fi
	test "$$(grep -c '^FAIL: ' $(LP_GATE_HELD)/judge.txt)" -eq 1
	grep -qF 'FAIL: $(LP_GATE_HELD_GATE) (' $(LP_GATE_HELD)/judge.txt
	@echo "lp-gate-openings-bad: the count fails on the held gate $(LP_GATE_HELD_GATE) alone"

# EVERY GATE HELD
# Each gate of the slice is held open in turn, about eight minutes on six
# cores, so it is run by hand and not in CI. The testbench or the count must
# catch every one.
.PHONY: lp-gate-openings-all
lp-gate-openings-all: lp-gate-inputs
	tests/lp_gates/hold_every_gate.sh $(LP_GATE_NETLIST) $(LP_GATES)/held_all

# A tolerance of 0.9 makes the limit of the filter's coefficient word every
# edge of the frame, so its gate held open is missed and the run must fail.
LP_GATE_MISSED := $(LP_GATES)/held_missed
.PHONY: lp-gate-openings-all-bad
lp-gate-openings-all-bad: lp-gate-inputs
	mkdir -p $(LP_GATE_MISSED)
	grep -F 'sg13g2_slgcp_1 clockgate$$_111 ' $(LP_GATE_NETLIST) > $(LP_GATE_MISSED)/one_gate.v
	if LP_GATE_TOLERANCE=0.9 tests/lp_gates/hold_every_gate.sh $(LP_GATE_MISSED)/one_gate.v $(LP_GATE_MISSED)/run; then \
	  echo "lp-gate-openings-all-bad: a gate held open past every limit was not reported"; exit 1; fi
	grep -x 'clockgate$$_111 missed' $(LP_GATE_MISSED)/run/summary.txt
