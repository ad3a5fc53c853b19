# RESET CROSSINGS MENDED (RELEASE 1.3.1)
# Release 1.3.1's bench is a copy of the locked bench with the IRQ_MASK
# change's checks and the reset-crossing tests, under build/130rs/tb. The
# other bench files are read from tb/ as they are. The derivative's bench
# takes the same two patches (flow/half.mk).
RS := build/130rs
RS_BENCH_PATCHES := eco/0002-irq-mask-bench.patch eco/0004-reset-crossings-bench.patch
RS_CONFIG := signoff/chn_top_130rs.toml
.PHONY: signoff-130rs handoff-130rs rs-bench

$(RS)/tb/chn_top_tb.sv: $(call content,tb/chn_top_tb.sv $(RS_BENCH_PATCHES))
	rm -rf $(RS)/tb && mkdir -p $(RS)/tb
	cp tb/chn_top_tb.sv $(RS)/tb/
	for patch in $(RS_BENCH_PATCHES); do \
	  patch --quiet --no-backup-if-mismatch -d $(RS) -p1 < $$patch || exit 1; \
	done

# SIGN-OFF
# Both levels rebuilt to GDS and signed off as release 1.3's base is, with the
# spare inventory among the own checks. The slice must come out as release
# 1.3's base slice, with the same GDS MD5 sum.
signoff-130rs:
	$(MAKE) --no-print-directory GRADE=130rs grade-signoff
handoff-130rs:
	$(MAKE) --no-print-directory GRADE=130rs handoff
grade-130rs-%:
	$(MAKE) --no-print-directory GRADE=130rs $*

ifeq ($(GRADE),130rs)
bench-slice bench-top grade-signoff: $(RS)/tb/chn_top_tb.sv

# BENCH
# The run's output goes through tee, so the bench line and the verdict are
# read from it.
rs-bench: $(GRADE_RTL) $(RS)/tb/chn_top_tb.sv
	signoff run $(RS_CONFIG) --only lock,design,bench -j 4 --out $(RS)/bench 2>&1 | tee $(RS)/bench.out
	grep -q '^PASS  *bench ' $(RS)/bench.out
	tail -n 1 $(RS)/bench.out | grep -q -E '^SIGNOFF (PASS|PARTIAL) '
else
rs-bench:
	$(MAKE) --no-print-directory GRADE=130rs $@
endif
