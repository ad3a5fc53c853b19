# PORT PROOFS
# A module that a patch changes is proved equal at its ports to the module that
# it replaces, from reset, with the registers of both free: what a register
# holds may change, what reaches a port may not. The golden is the reference of
# the earlier RTL, the candidate the patched RTL synthesized without clock
# gates, so that no key lets a gate stand for an enable. SRAM macros are boxes
# compared at their pins.
PORT_PROOF_THREADS := 4
PORT_PROOF_BUDGET ?= 900

# $(call port_proof,DIR,TOP,LIBS,RESETS,CONSTANTS)
# DIR holds in/ref.v with its boxes, in/net.v and the synthesis stages in
# in/stages. RESETS are active-low inputs, held low together for the first
# clock tick. The job runs in the real folder, because eqcheck refuses paths
# through links. DIR/verdict gets PASS (exit 0), FAIL (exit 1, a difference
# with its trace in trace.vcd), UNDECIDED (exit 2, no answer in the budget) or
# ERROR (anything else), and DIR/seconds the wall time.
define port_proof
	cd $$(realpath $(1)) && { \
	  echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(2)'"; \
	  echo "verilog_design2_top: '$(2)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(3),'$(abspath $(lib))'))]"; \
	  echo "mode: reset"; \
	  echo "registers: free"; \
	  echo "reset: {$(subst :,: ,$(subst $(space),$(comma) ,$(foreach reset,$(4),$(reset):0)))}"; \
	  echo "reset_cycles: 1"; \
	  echo "clock: ['clk']"; \
	  $(if $(5),echo "constants: {$(5)}";) \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(PORT_PROOF_THREADS)"; \
	  echo "budget_wall_s: $(PORT_PROOF_BUDGET)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; \
	  echo "trace_vcd: 'trace.vcd'"; \
	} > job.yaml && start=$$(date +%s) && \
	{ $(EQCHECK) --config job.yaml > result.txt 2>&1; status=$$?; } ; \
	echo $$(( $$(date +%s) - start )) > seconds; \
	case $$status in 0) echo PASS ;; 1) echo FAIL ;; 2) echo UNDECIDED ;; *) echo ERROR ;; esac > verdict; \
	{ grep 'Verdict:' result.txt || tail -n 3 result.txt; } | cut -c1-240
endef
