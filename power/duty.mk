# LOAD DUTY OF THE 130 MHZ GRADE
# Release 1.1's RTL runs the workload once for the window that the testbench
# prints, and then once for each dump: the flip-flops of u_slice0 and the
# top's own, each listed from the grade's synthesized netlist. Neither
# netlist is rebuilt here (make GRADE=130 synth-slice synth-top).
# duty-130lp measures release 1.2's RTL the same way, for the gate-opening
# test: its enables load some groups less often than release 1.1 did.
DUTY := build/130lp/duty
DUTY_GRADE := 130
DUTY_THREADS := 2
DUTY_PERIOD = $(shell sed -n 's/^create_clock .*-period \([0-9.]*\).*/\1/p' constraints/chn_slice_130_func.sdc)
DUTY_GROUPS := power/groups_130.toml
DUTY_TSV := power/duties_130.tsv
DUTY_SLICE_NETLIST := build/130/chn_slice/synth/chn_slice.v
DUTY_TOP_NETLIST := build/130/chn_top/synth/chn_top.v
DUTY_MODELS := $(foreach sram,$(SLICE_SRAMS) $(TOP_SRAMS),$(SRAM_DIR)/verilog/$(sram).v) \
  $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v checks/clock_gate.v
DUTY_BENCH := tb/chn_ref_pkg.sv tb/chn_scoreboard_pkg.sv tb/chn_top_tb.sv
duty_files = $(DUTY_MODELS) $(call design_files,designs/chn_top_$(DUTY_GRADE).json) $(DUTY_BENCH) +test=workload +period_ns=$(DUTY_PERIOD)
DUTY_WINDOW = --from $$(cut -d' ' -f1 $(DUTY)/window.txt) --to $$(cut -d' ' -f2 $(DUTY)/window.txt) \
  --unit cycle --period $(DUTY_PERIOD)

# The layout adds the scan lockup latches, which the RTL does not hold.
DUTY_ABSENT := 'scan_lockup_*'

# $(call duty_dump,NAME,NETLIST,SCOPE) dumps the flip-flops of one level.
define duty_dump
	$(PYTHON) power/load_duty.py probe --netlist $(2) --scope $(3) --clock chn_top_tb.clk \
	  --module duty_probe_$(1) --vcd $(DUTY)/$(1).vcd --out $(DUTY)/probe_$(1).sv
	rm -f $(DUTY)/$(1).vcd
	$(call simulate_threads,chn_top_tb,$(duty_files) $(DUTY)/probe_$(1).sv \
	  +duty_from=$$(cut -d' ' -f1 $(DUTY)/window.txt) +duty_to=$$(cut -d' ' -f2 $(DUTY)/window.txt),FUNCTIONAL,$(DUTY)/$(1).log,$(DUTY_THREADS)) \
	  || { grep -v -i warning $(DUTY)/$(1).log | tail -5; exit 1; }
	grep -qx 'BENCH PASS' $(DUTY)/$(1).log
	grep -qxF "$$(grep '^steady state' $(DUTY)/workload.log)" $(DUTY)/$(1).log
endef

.PHONY: duty-130 duty-130lp duty-130-bad

duty-130lp: DUTY := build/130lp/duty_130lp
duty-130lp: DUTY_GRADE := 130lp
duty-130lp: DUTY_TSV := power/duties_130lp.tsv
duty-130lp: DUTY_SLICE_NETLIST := build/130lp/chn_slice/synth/chn_slice.v
duty-130lp: DUTY_TOP_NETLIST := build/130lp/chn_top/synth/chn_top.v

duty-130 duty-130lp:
	$(call need,simulate_threads)
	$(MAKE) --no-print-directory GRADE=$(DUTY_GRADE) build/$(DUTY_GRADE)/rtl/patched.txt
	for netlist in $(DUTY_SLICE_NETLIST) $(DUTY_TOP_NETLIST); do \
	  test -f $$netlist || { echo "$@: $$netlist is missing"; exit 1; }; \
	done
	mkdir -p $(DUTY)

# WINDOW
	$(call simulate_threads,chn_top_tb,$(duty_files),FUNCTIONAL,$(DUTY)/workload.log,$(DUTY_THREADS)) \
	  || { grep -v -i warning $(DUTY)/workload.log | tail -5; exit 1; }
	grep -qx 'BENCH PASS' $(DUTY)/workload.log
	sed -n 's/^steady state from cycle \([0-9]*\) to \([0-9]*\):.*/\1 \2/p' $(DUTY)/workload.log > $(DUTY)/window.txt
	grep -Eqx '[0-9]+ [0-9]+' $(DUTY)/window.txt

# DUMPS
	$(call duty_dump,slice,$(DUTY_SLICE_NETLIST),chn_top_tb.dut.u_slice0)
	$(call duty_dump,top,$(DUTY_TOP_NETLIST),chn_top_tb.dut)

# DUTIES
	$(PYTHON) power/load_duty.py measure --dump chn_slice $(DUTY)/slice.vcd chn_top_tb.dut.u_slice0 \
	  --dump chn_top $(DUTY)/top.vcd chn_top_tb.dut --clock chn_top_tb.clk $(DUTY_WINDOW) \
	  --groups $(DUTY_GROUPS) --absent $(DUTY_ABSENT) --tsv $(DUTY_TSV)

# BAD INPUTS
# Each case must end in the script's own message; any other ending fails.
DUTY_BAD := $(DUTY)/bad
duty_bad_case = if $(PYTHON) power/load_duty.py measure --dump chn_slice $(DUTY)/slice.vcd chn_top_tb.dut.u_slice0 \
	  --groups $(DUTY_BAD)/$(1).toml --absent $(DUTY_ABSENT) $(2) > $(DUTY_BAD)/$(1).log 2>&1; then \
	  echo "duty-130-bad: the script passed $(1)"; exit 1; fi; \
	grep -q '$(3)' $(DUTY_BAD)/$(1).log || { cat $(DUTY_BAD)/$(1).log; exit 1; }; \
	echo "$(1): $$(grep -m 1 '$(3)' $(DUTY_BAD)/$(1).log)"

duty-130-bad:
	test -f $(DUTY)/slice.vcd -a -f $(DUTY)/window.txt || $(MAKE) --no-print-directory duty-130
	mkdir -p $(DUTY_BAD)
	cp $(DUTY_GROUPS) $(DUTY_BAD)/window.toml
	cp $(DUTY_GROUPS) $(DUTY_BAD)/clock.toml
	{ cat $(DUTY_GROUPS); printf '\n[chn_slice."FFT queue entry 0"]\n"u_fft.queue_entry[0]*" = 41\n'; } > $(DUTY_BAD)/twice.toml
	{ cat $(DUTY_GROUPS); printf '\n[chn_slice."removed unit"]\n"u_removed.*" = 8\n'; } > $(DUTY_BAD)/unmatched.toml
	@$(call duty_bad_case,twice,--clock chn_top_tb.clk $(DUTY_WINDOW),is in the groups)
	@$(call duty_bad_case,unmatched,--clock chn_top_tb.clk $(DUTY_WINDOW),matches no signal)
	@$(call duty_bad_case,window,--clock chn_top_tb.clk --from $$(cut -d' ' -f1 $(DUTY)/window.txt) --to 30000 --unit cycle --period $(DUTY_PERIOD),outside the dump)
	@$(call duty_bad_case,clock,--clock chn_top_tb.dut.u_slice0.sts_saturate $(DUTY_WINDOW),never toggles)
	@echo "duty-130-bad: the script fails on each bad input"
