# RESET CROSSINGS MENDED (RELEASE 1.3.1)
# Release 1.3.1's bench is a copy of the locked bench with the IRQ_MASK
# change's checks, the reset-crossing tests and a steady event edge for the
# IRQ_MASK race, under build/130rs/tb. The other bench files are read from
# tb/ as they are. The derivative's bench takes the same three patches
# (flow/half.mk).
RS := build/130rs
RS_BENCH_PATCHES := eco/0002-irq-mask-bench.patch eco/0004-reset-crossings-bench.patch eco/0005-mask-race-steady-event.patch
RS_CONFIG := signoff/chn_top_130rs.toml
.PHONY: signoff-130rs handoff-130rs rs-bench rs-bench-bad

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
# read from it. Its corners read the updated kit's extraction rules.
rs-bench: $(GRADE_RTL) $(RS)/tb/chn_top_tb.sv $(KIT_DEPENDENCY)
	signoff run $(RS_CONFIG) --only lock,design,bench -j 4 --out $(RS)/bench 2>&1 | tee $(RS)/bench.out
	grep -q '^PASS  *bench ' $(RS)/bench.out
	tail -n 1 $(RS)/bench.out | grep -q -E '^SIGNOFF (PASS|PARTIAL) '

# BENCH WITHOUT THE MEND
# Release 1.3.1's RTL without the reset-crossing mend is release 1.3's, on
# which a core-domain access transferred after the fall of rst_n ends SLVERR.
# The resets run alone must fail there with the message of its reset-phase
# cases. The design file names that RTL, which has no level synchroniser. The
# failing runs and the test's lines are printed.
RS_UNMENDED := $(RS)/unmended
RS_UNMENDED_CONFIG := signoff/chn_top_130rs_unmended.toml
RS_UNMENDED_PATCHES := $(filter-out eco/0003-reset-crossings.patch,$(GRADE_SHARED_PATCHES))
RS_PHASE_FAULT := rst_n fell before the transfer edge but the access answered SLVERR

rs-bench-bad: $(RS)/tb/chn_top_tb.sv
	rm -rf $(RS_UNMENDED) && mkdir -p $(RS_UNMENDED)/rtl
	cp rtl/*.sv $(RS_UNMENDED)/rtl/
	for patch in $(RS_UNMENDED_PATCHES); do \
	  patch --quiet --no-backup-if-mismatch -d $(RS_UNMENDED) -p1 < $$patch || exit 1; \
	done
	test ! -e $(RS_UNMENDED)/rtl/chn_level_sync.sv
	sed -e 's|"$(RS)/rtl/|"$(RS_UNMENDED)/rtl/|' -e '\|/chn_level_sync.sv"|d' \
	  -e '/"+test=/{/"+test=resets"/!d;s/,$$//}' designs/chn_top_130rs.json > $(RS_UNMENDED)/design.json
	$(PYTHON) -m json.tool $(RS_UNMENDED)/design.json > /dev/null
	test "$$(grep -c '"$(RS_UNMENDED)/rtl/' $(RS_UNMENDED)/design.json)" = "$$(ls $(RS_UNMENDED)/rtl | wc -l)"
	test "$$(grep -c '"+test=' $(RS_UNMENDED)/design.json)" = 1
	signoff run $(RS_UNMENDED_CONFIG) --only lock,design,bench -j 4 --out $(RS_UNMENDED)/signoff \
	  > $(RS_UNMENDED)/bench.out 2>&1 || true
	grep -E '^ +fail ' $(RS_UNMENDED)/bench.out | sed 's/; see .*//'
	grep '$(RS_PHASE_FAULT)' $(RS_UNMENDED)/signoff/bench/run.test=resets.log
	grep -q '^FAIL  *bench ' $(RS_UNMENDED)/bench.out
	tail -n 1 $(RS_UNMENDED)/bench.out | grep -q '^SIGNOFF FAIL '
else
rs-bench rs-bench-bad:
	$(MAKE) --no-print-directory GRADE=130rs $@
endif
