# SIMULATION ON A SET NUMBER OF THREADS
# poppy takes every core unless told otherwise, and it compiles in a second
# process beside the run, so a run of THREADS takes up to twice that many.
# $(call simulate_threads,TOP,FILES,DEFINES,LOG,THREADS)
simulate_threads = $(POPPY) sim --threads $(5) --build-threads $(5) --top $(1) \
  $(foreach define,$(3),+define+$(define)) $(2) > $(4) 2>&1
