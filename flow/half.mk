# HALF-RATE DERIVATIVE (RELEASE 1.4)
# The derivative's bench is a copy of the locked bench with the IRQ_MASK
# change's checks and the derivative's own bench patches (grades/half/bench),
# under build/half/tb. The other bench files are read from tb/ as they are.
HALF := build/half
HALF_BENCH_PATCHES = eco/0002-irq-mask-bench.patch $(sort $(wildcard grades/half/bench/*.patch))
.PHONY: half-bench-copy signoff-half

half-bench-copy: $(HALF)/tb/chn_top_tb.sv
$(HALF)/tb/chn_top_tb.sv: $(call content,tb/chn_top_tb.sv $(HALF_BENCH_PATCHES))
	rm -rf $(HALF)/tb && mkdir -p $(HALF)/tb
	cp tb/chn_top_tb.sv $(HALF)/tb/
	for patch in $(HALF_BENCH_PATCHES); do \
	  patch --quiet --no-backup-if-mismatch -d $(HALF) -p1 < $$patch || exit 1; \
	done

ifeq ($(GRADE),half)
bench-slice bench-top: $(HALF)/tb/chn_top_tb.sv
endif
