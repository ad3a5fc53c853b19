# OWN CHECKS
# Included by the root Makefile, whose kit, netlist and tool variables they use.
# They read what synthesis and the sign-off runs leave in build/ and rebuild
# nothing, so a missing input fails the check that needs it.
CHECKS ?= $(BUILD)/checks
SIGNOFF_SLICE ?= build/signoff/chn_slice$(GRADE_SUFFIX)
SIGNOFF_TOP ?= build/signoff/chn_top$(GRADE_SUFFIX)
CHECK_VIEWS ?= $(SLICE_VIEWS)
SLICE_GDS ?= $(SLICE)/final/chn_slice.gds
TOP_GDS ?= $(TOP)/final/chn_top.gds
TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
LAYER_MAP := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map

OWN_CHECKS := scan-shift x-after-reset butterfly-loop coef-broadcast ir-split current-density \
  topmetal2 clock-slew flat-timing
LEVEL_CHECKS := scan-shift-slice scan-shift-top current-density-slice current-density-top \
  clock-slew-slice clock-slew-top
.PHONY: own-checks eco-checks banned-cells ir-sparse $(OWN_CHECKS) $(LEVEL_CHECKS)

# The machine is shared, so the checks' timing runs take three threads.
$(OWN_CHECKS) $(LEVEL_CHECKS): THREADS = 3

# $(call run_each,TARGETS,WHAT) runs every target and fails at the end if any failed.
define run_each
	@failed=""; for target in $(1); do \
	  echo "=== $$target"; \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "$(2) failed:$$failed"; exit 1; fi; echo "$(2) passed"
endef

# $(call need,VARIABLE) stops the check where tools/tools.mk lacks a command.
need = $(if $(filter undefined,$(origin $(1))),$(error tools/tools.mk defines no $(1), which this check needs))

own-checks:
	$(call run_each,$(OWN_CHECKS),own checks)

# KIT UPDATE
# The same checks on the ECO's sign-off files, and no banned cell at either level.
ECO_CHECK_VARIABLES := CHECKS=build/checks_eco SIGNOFF_SLICE=build/signoff/chn_slice_eco \
  SIGNOFF_TOP=build/signoff/chn_top_eco CHECK_VIEWS=build/chn_slice_eco/views \
  SLICE_GDS=build/chn_slice_eco/final/chn_slice.gds TOP_GDS=build/chn_top_eco/final/chn_top.gds

eco-checks:
	$(MAKE) --no-print-directory -k own-checks banned-cells $(ECO_CHECK_VARIABLES)

banned-cells:
	$(PYTHON) checks/banned_cells.py --banned $(KIT)/banned_cells.txt \
	  --netlist $(SIGNOFF_SLICE)/layout/final.v $(SIGNOFF_TOP)/layout/final.v

# SCAN SHIFT
# Cell models come from the typical Liberty, the clock gate's from checks/.
SCAN := $(CHECKS)/scan_shift
SCAN_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(foreach sram,$(SLICE_SRAMS) $(TOP_SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib)
SCAN_MODELS := $(SCAN)/cells.v checks/clock_gate.v

scan-shift:
	$(call run_each,scan-shift-slice scan-shift-top,scan shift)

$(SCAN)/cells.v:
	$(call need,cell_models)
	mkdir -p $(SCAN)
	$(call cell_models,$(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib,$@)

scan-shift-slice: $(SCAN)/cells.v
	$(call need,simulate)
	$(PYTHON) checks/scan_shift.py prepare --netlist $(SIGNOFF_SLICE)/layout/final.v --top chn_slice \
	  --liberty $(SCAN_LIBS) --models $(SCAN_MODELS) --out $(SCAN)/chn_slice
	$(call simulate,scan_tb,$$(cat $(SCAN)/chn_slice/sources.txt),,$(SCAN)/chn_slice/sim.log)
	$(PYTHON) checks/scan_shift.py judge --out $(SCAN)/chn_slice --log $(SCAN)/chn_slice/sim.log

scan-shift-top: $(SCAN)/cells.v
	$(call need,simulate)
	$(PYTHON) checks/scan_shift.py prepare --netlist $(SIGNOFF_TOP)/layout/final.v --top chn_top \
	  --block-netlist $(SIGNOFF_SLICE)/layout/final.v --liberty $(SCAN_LIBS) --models $(SCAN_MODELS) \
	  --clocks clk axi_clk --high rst_n axi_rst_n scan_en test_mode --out $(SCAN)/chn_top
	$(call simulate,scan_tb,$$(cat $(SCAN)/chn_top/sources.txt),,$(SCAN)/chn_top/sim.log)
	$(PYTHON) checks/scan_shift.py judge --out $(SCAN)/chn_top --log $(SCAN)/chn_top/sim.log

# FOUR-STATE RUN AFTER RESET
X_RUN := $(CHECKS)/x_after_reset
SRAM_MODELS := $(foreach sram,$(SLICE_SRAMS) $(TOP_SRAMS),$(SRAM_DIR)/verilog/$(sram).v) \
  $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

x-after-reset:
	$(call need,simulate)
	mkdir -p $(X_RUN)
	$(call simulate,x_after_reset_tb,$(SRAM_MODELS) checks/clock_gate.v $(TOP_FILES) checks/x_after_reset_tb.sv,FUNCTIONAL,$(X_RUN)/sim.log) \
	  || { grep -v warning $(X_RUN)/sim.log | tail -20; exit 1; }
	grep '^XCHECK' $(X_RUN)/sim.log
	grep -q '^XCHECK PASS$$' $(X_RUN)/sim.log

# LATENCIES
butterfly-loop:
	$(PYTHON) checks/butterfly_loop.py --netlist $(SLICE_NETLIST) --liberty $(SLICE_LIBS)

coef-broadcast:
	$(PYTHON) checks/coef_broadcast.py --top-netlist $(TOP_NETLIST) --slice-netlist $(SLICE_NETLIST) \
	  --liberty $(CELL_SLOW) $(call sram_slow,$(SLICE_SRAMS) $(TOP_SRAMS))

# POWER GRID
ir-split:
	$(PYTHON) checks/ir_split.py --slice-report $(SIGNOFF_SLICE)/report.json --top-report $(SIGNOFF_TOP)/report.json

# The ECO top fed at a quarter of the assumed crossings. The feed file must
# still be what feed_points.py writes from the ECO's DEF.
IR_SPARSE ?= build/signoff/chn_top_sparse_feeds
ir-sparse:
	$(PYTHON) flow/chn_top/feed_points.py --def build/chn_top_eco/final/chn_top.def --every 2 \
	  | cmp - signoff/chn_top_quarter_feeds.toml
	signoff run signoff/chn_top_sparse_feeds.toml --only power,ir -j 4 --out $(IR_SPARSE)

current-density:
	$(call run_each,current-density-slice current-density-top,current density)

current-density-slice:
	$(PYTHON) checks/current_density.py --level chn_slice --def $(SIGNOFF_SLICE)/layout/final.def \
	  --currents $(SIGNOFF_SLICE)/ir --tech-lef $(TECH_LEF) \
	  --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(call sram_lefs,$(SLICE_SRAMS)) \
	  --shell '$(PNR_RUN)' --work $(CHECKS)/current_density/chn_slice

current-density-top:
	$(PYTHON) checks/current_density.py --level chn_top --def $(SIGNOFF_TOP)/layout/final.def \
	  --currents $(SIGNOFF_TOP)/ir --tech-lef $(TECH_LEF) \
	  --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(call sram_lefs,$(TOP_SRAMS)) $(CHECK_VIEWS)/chn_slice.lef \
	  --shell '$(PNR_RUN)' --work $(CHECKS)/current_density/chn_top

# TOPMETAL2
# The top's GDS must hold the slices' own shapes, so its chn_slice cell may not be empty.
topmetal2:
	$(KLAYOUT_PYTHON) checks/topmetal2.py --gds $(SLICE_GDS) $(TOP_GDS) \
	  --layer-map $(LAYER_MAP) --merged chn_slice

# CLOCK-PATH SLEW
# Measured only where an SDC in constraints/ sets set_max_transition
# -clock_path. Without one, the script says so and the target passes.
clock-slew:
	$(call run_each,clock-slew-slice clock-slew-top,clock-path slew)

clock-slew-slice:
	$(PYTHON) checks/clock_slew.py --constraints constraints --level chn_slice --top chn_slice \
	  --netlist $(SIGNOFF_SLICE)/layout/final.v --parasitics $(SIGNOFF_SLICE)/parasitics \
	  --sdc func=$(SLICE_SDC) shift=$(SLICE_SHIFT_SDC) \
	  --platform $(PLATFORM_DIR) --sram-dir $(SRAM_DIR) --shell '$(PNR_RUN)' --work $(CHECKS)/clock_slew/chn_slice

clock-slew-top:
	$(PYTHON) checks/clock_slew.py --constraints constraints --level chn_top --top chn_top \
	  --netlist $(SIGNOFF_TOP)/layout/final.v --parasitics $(SIGNOFF_TOP)/parasitics \
	  --sdc func=$(TOP_FUNC_SDC) shift=$(TOP_SHIFT_SDC) \
	  --views '$(CHECK_VIEWS)/chn_slice_{role}.lib' \
	  --platform $(PLATFORM_DIR) --sram-dir $(SRAM_DIR) --shell '$(PNR_RUN)' --work $(CHECKS)/clock_slew/chn_top

# FLAT TIMING
flat-timing:
	$(PYTHON) checks/flat_timing.py --top-netlist $(SIGNOFF_TOP)/layout/final.v \
	  --slice-netlist $(SIGNOFF_SLICE)/layout/final.v \
	  --top-parasitics $(SIGNOFF_TOP)/parasitics --slice-parasitics $(SIGNOFF_SLICE)/parasitics \
	  --sdc func=$(TOP_FUNC_SDC) shift=$(TOP_SHIFT_SDC) \
	  --platform $(PLATFORM_DIR) --sram-dir $(SRAM_DIR) --shell '$(PNR_RUN)' --work $(CHECKS)/flat_timing

# GATE-LEVEL TEST-MODE RUN
# Stands in for the sign-off command's gate-level run of the testbench's
# test_mode test on the 130 MHz grade, whose simulator keeps a term of the
# netlists at its start value (signoff/pending). The same run goes through
# the simulator on the top's synthesized and final netlists, the slices as
# RTL and the cells from the typical Liberty, and must end in BENCH PASS.
GATE_RUN := $(CHECKS)/gatesim_test_mode
GATE_PERIOD = $(shell sed -n 's/^create_clock .*-period \([0-9.]*\).*/\1/p' $(TOP_FUNC_SDC))
GATE_BENCH := tb/chn_ref_pkg.sv tb/chn_scoreboard_pkg.sv tb/chn_top_tb.sv
.PHONY: gatesim-test-mode
gatesim-test-mode: $(SCAN)/cells.v
	$(call need,simulate)
	mkdir -p $(GATE_RUN)
	failed=""; for netlist in synth=$(TOP_NETLIST) final=$(SIGNOFF_TOP)/layout/final.v; do \
	  name=$${netlist%%=*}; file=$${netlist#*=}; \
	  test -f $$file || { echo "FAIL gatesim_test_mode: missing $$file"; exit 1; }; \
	  $(call simulate,chn_top_tb,$(SCAN_MODELS) $(SRAM_MODELS) $$file $(SLICE_FILES) $(GATE_BENCH) \
	    +test=test_mode +period_ns=$(GATE_PERIOD),,$(GATE_RUN)/$$name.log); \
	  if tail -n 1 $(GATE_RUN)/$$name.log | grep -q '^BENCH PASS$$'; then echo "PASS test_mode on the $$name netlist"; \
	  else echo "FAIL test_mode on the $$name netlist"; grep -v -i warning $(GATE_RUN)/$$name.log | tail -5; failed=1; fi; \
	done; test -z "$$failed"

# CLOCK LEAD AND LAG
# Worst setup and hold slack of the paths between axi_clk and clk at each
# corner, on the top's sign-off layout, parasitics and libraries, and the skew
# of axi_clk against clk at the pins that they leave (integration notes).
LEAD_LAG := $(CHECKS)/clock_lead_lag
LEAD_LAG_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
.PHONY: clock-lead-lag
clock-lead-lag:
	rm -rf $(LEAD_LAG) && mkdir -p $(LEAD_LAG)
	for corner in $(LEAD_LAG_CORNERS); do \
	  script=$(SIGNOFF_TOP)/timing/func/$$corner/sta.tcl; \
	  test -f $$script || { echo "clock-lead-lag: no sign-off timing of $$corner in $(SIGNOFF_TOP)"; exit 1; }; \
	  LEAD_LAG_LIBS="$$(sed -n 's/^set ::so::libs \[list \(.*\)\]$$/\1/p' $$script | tr -d '"')" \
	  LEAD_LAG_ODB=$(SIGNOFF_TOP)/layout/final.odb LEAD_LAG_SPEF=$(SIGNOFF_TOP)/parasitics/$$corner.spef \
	  LEAD_LAG_ROOT=$(CURDIR) LEAD_LAG_SDC=$(TOP_FUNC_SDC) LEAD_LAG_OUT=$(LEAD_LAG)/$$corner.tsv \
	  openroad -no_splash -no_init -threads 4 -exit checks/clock_lead_lag.tcl > $(LEAD_LAG)/$$corner.log 2>&1 \
	    || { tail -20 $(LEAD_LAG)/$$corner.log; exit 1; }; \
	done
	$(PYTHON) checks/clock_lead_lag.py --level chn_top$(GRADE_SUFFIX) \
	  $(foreach corner,$(LEAD_LAG_CORNERS),$(corner)=$(LEAD_LAG)/$(corner).tsv) | tee $(LEAD_LAG)/summary.txt

# The summary must fail on a corner that lacks a check and on a negative slack.
LEAD_LAG_BAD := build/checks/clock_lead_lag_bad
.PHONY: clock-lead-lag-bad
clock-lead-lag-bad:
	rm -rf $(LEAD_LAG_BAD) && mkdir -p $(LEAD_LAG_BAD)
	printf 'axi_clk\tclk\tsetup\t1.000\ta\tb\naxi_clk\tclk\thold\t0.100\ta\tb\nclk\taxi_clk\tsetup\t1.000\ta\tb\n' \
	  > $(LEAD_LAG_BAD)/missing.tsv
	printf 'axi_clk\tclk\tsetup\t1.000\ta\tb\naxi_clk\tclk\thold\t-0.010\ta\tb\nclk\taxi_clk\tsetup\t1.000\ta\tb\nclk\taxi_clk\thold\t0.100\ta\tb\n' \
	  > $(LEAD_LAG_BAD)/negative.tsv
	for case in missing negative; do \
	  if $(PYTHON) checks/clock_lead_lag.py --level bad fast=$(LEAD_LAG_BAD)/$$case.tsv > $(LEAD_LAG_BAD)/$$case.out 2>&1; then \
	    echo "clock-lead-lag passed the $$case input"; exit 1; \
	  else echo "$$case: $$(tail -n 1 $(LEAD_LAG_BAD)/$$case.out)"; fi; \
	done
