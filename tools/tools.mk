# SYNTHESIS
GATESYN ?= gatesyn
SYNTH_SCRIPT := tools/synth.tcl

# Liberty and LEF of the standard cells first, macros last: the first library sets the units.
# SYNTH_BANNED names the cells that a kit update bans, where a build reads that kit.
SYNTH_DONT_USE := sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2
SYNTH_ALLOWED := sg13g2_slgcp_1

# A level that sets SYNTH_CLOCK_GATE gets clock gates on that cell from the
# RTL's own enables, for groups of at least SYNTH_GATE_MIN_BITS flip-flops,
# and hints for the proof of the gated netlist under OUT/hints.
SYNTH_GATING_ENV = $(if $(SYNTH_CLOCK_GATE), SYNTH_CLOCK_GATE='$(SYNTH_CLOCK_GATE)' SYNTH_GATE_MIN_BITS='$(SYNTH_GATE_MIN_BITS)')

# $(call synthesize,TOP,FILES,SDC,OUT,BLACKBOXES,LIBS,LEFS,RESETS)
define synthesize
	mkdir -p $(4)
	SYNTH_TOP='$(1)' SYNTH_FILES='$(2)' SYNTH_SDC='$(3)' SYNTH_SDC_DIR=/opt/signoff \
	SYNTH_OUT='$(4)' SYNTH_BLACKBOX='$(5)' SYNTH_LIBS='$(6)' SYNTH_LEFS='$(7)' \
	SYNTH_DONT_USE='$(strip $(SYNTH_DONT_USE) $(SYNTH_BANNED))' SYNTH_ALLOWED='$(SYNTH_ALLOWED)' SYNTH_RESETS='$(8)' SYNTH_THREADS=$(THREADS)$(SYNTH_GATING_ENV) \
	$(GATESYN) $(SYNTH_SCRIPT) > $(4)/synth.log 2>&1 || { tail -20 $(4)/synth.log; exit 1; }
	grep -E 'FLOW-04[0-2]|PROOF-001' $(4)/synth.log
endef

# REFERENCE FOR EQUIVALENCE
# $(call reference,TOP,FILES,OUT,LIBS,REMOVED_PORTS)
define reference
	mkdir -p $(3)
	$(GATESYN) ref --top $(1) $(foreach lib,$(4),--lib $(lib)) $(foreach port,$(5),--remove-port $(port)) \
	  --threads $(THREADS) --findings $(3)/ref.findings -o $(3)/ref.v $(2) > $(3)/ref.log 2>&1 \
	  || { tail -20 $(3)/ref.log; exit 1; }
endef

# PLACE AND ROUTE
# The stock flow runs on laypnr, which takes OpenROAD's commands and Tcl.
LAYPNR ?= /usr/local/bin/laypnr
PNR_RUN = $(LAYPNR) -no_init -threads $(THREADS) -exit
# $(call pnr_session,THREADS) runs a script with a thread count of its own.
pnr_session = $(LAYPNR) -no_init -threads $(1) -exit
# The tree builder spends skew on timing unless -max_skew bounds it; the port
# registers must stay within 300 ps of the mean. The arguments replace the
# flow's own, so the cluster size that the kit's fanout limit needs is repeated.
# $(call orfs_tools,MAX_SKEW) lets a level bound its tree's skew on its own.
CTS_MAX_SKEW ?= 0.2
# The kit's fanout limit of 8; a level that hangs further loads on the
# tree's leaves after it is built asks for fewer.
CTS_SINK_CLUSTER ?= 8
orfs_tools = OPENROAD_EXE=$(LAYPNR) \
  LAYER_PARASITICS_FILE=$(CURDIR)/tools/parasitics.tcl \
  CTS_ARGS='-sink_clustering_size $(CTS_SINK_CLUSTER) -distance_between_buffers 100 -repair_clock_nets -max_skew $(1)'
ORFS_TOOLS = $(call orfs_tools,$(CTS_MAX_SKEW))

# EQUIVALENCE
EQCHECK ?= eqcheck

# $(call equivalence,DIR,TOP,LIBS,CONSTANTS)
# The job runs in the real folder, because eqcheck refuses paths through links.
# EQUIVALENCE_MODE strict pairs the registers one to one.
EQUIVALENCE_MODE ?= replace
EQUIVALENCE_BUDGET ?= 1200
# A gated netlist is proved with the hints that its synthesis wrote.
EQUIVALENCE_HINTS = $(if $(SYNTH_CLOCK_GATE),hints,stages)
# The hints of a gated netlist ask that its gates be taken as the registers'
# enables (clock_gates: as_enables); the job says so.
EQUIVALENCE_GATES = $(if $(SYNTH_CLOCK_GATE), echo "clock_gates: as_enables";)
define equivalence
	cd $$(realpath $(1)) && { \
	  echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(2)'"; \
	  echo "verilog_design2_top: '$(2)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(3),'$(lib)'))]"; \
	  echo "mode: $(EQUIVALENCE_MODE)"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; \
	  echo "constants: {$(4)}"; \
	  echo "hints: ['in/$(EQUIVALENCE_HINTS)']";$(EQUIVALENCE_GATES) \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(EQUIVALENCE_BUDGET)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; \
	} > job.yaml && $(EQCHECK) --config job.yaml > result.txt 2>&1; status=$$?; \
	tail -5 result.txt; exit $$status
endef

# SIMULATION
POPPY ?= poppy

# $(call simulate,TOP,FILES,DEFINES,LOG)
simulate = $(POPPY) sim --top $(1) $(foreach define,$(3),+define+$(define)) $(2) > $(4) 2>&1

# Cell models from Liberty, for gate-level runs of the layout's netlists.
# $(call cell_models,LIBS,OUT)
cell_models = $(GATESYN) models $(foreach lib,$(1),--lib $(lib)) -o $(2) > $(2).log 2>&1

empty :=
space := $(empty) $(empty)
comma := ,
