# EXTRA DRC RULES
# The kit's extra rules, latch-up included, on each release's layouts, in
# study runs of their own: the slice, the top with the slices as black boxes,
# and, once, the merged top. A black-box run takes the slice's sign-off run
# as the record of the slice's main rules and LVS. Each run takes one to
# four and a half hours on four threads, and passes only with its drc line
# passed. The run's time and peak memory go to a .time file beside it.
DECKS := build/decks
DECK_THREADS ?= 4
.PHONY: decks-130 decks-130-merged

define deck_run
	mkdir -p $(DECKS)
	/usr/bin/time -v -o $(DECKS)/$(2).time signoff run signoff/$(1).toml --only drc -j $(DECK_THREADS) --out $(DECKS)/$(2) 2>&1 | tee $(DECKS)/$(2).out
	grep -q '^PASS  drc ' $(DECKS)/$(2).out
endef

decks-130:
	$(MAKE) --no-print-directory GRADE=130 slice-gds top-final
	$(call deck_run,chn_slice_130_decks,chn_slice_130)
	$(call deck_run,chn_top_130_decks,chn_top_130)

decks-130-merged:
	$(MAKE) --no-print-directory GRADE=130 slice-gds top-final
	$(call deck_run,chn_top_130_decks_merged,chn_top_130_merged)

# Release 1.2: the slice, and the top with the slices as black boxes after
# the top's sign-off run (make signoff-130lp); the merged top once, on the
# layout that the release hands off.
.PHONY: decks-130lp decks-130lp-top decks-130lp-merged
decks-130lp:
	$(MAKE) --no-print-directory GRADE=130lp slice-gds
	$(call deck_run,chn_slice_130lp_decks,chn_slice_130lp)
decks-130lp-top:
	$(MAKE) --no-print-directory GRADE=130lp top-final
	$(call deck_run,chn_top_130lp_decks,chn_top_130lp)
decks-130lp-merged:
	$(MAKE) --no-print-directory GRADE=130lp top-final
	$(call deck_run,chn_top_130lp_decks_merged,chn_top_130lp_merged)

# Release 1.0 after the kit update, which is what the chip takes for 1.0: the
# ECO slice, and the ECO top with the ECO slices as black boxes after the
# slice ECO's sign-off run (make signoff).
.PHONY: decks-eco
decks-eco:
	$(MAKE) --no-print-directory eco
	$(call deck_run,chn_slice_eco_decks,chn_slice_eco)
	$(call deck_run,chn_top_eco_decks,chn_top_eco)

# Release 1.0's slice, frozen (115 MHz).
.PHONY: decks-115
decks-115:
	$(MAKE) --no-print-directory slice-gds
	$(call deck_run,chn_slice_decks,chn_slice)

# Release 1.3: the base slice, the base top and the metal-only ECO of the top,
# each top with the base slices as black boxes after the slice's sign-off run
# (make signoff-130sp).
.PHONY: decks-130sp decks-130sp-top decks-130sp-meco
decks-130sp:
	$(MAKE) --no-print-directory GRADE=130sp slice-gds
	$(call deck_run,chn_slice_130sp_decks,chn_slice_130sp)
decks-130sp-top:
	$(MAKE) --no-print-directory GRADE=130sp top-final
	$(call deck_run,chn_top_130sp_decks,chn_top_130sp)
decks-130sp-meco:
	$(MAKE) --no-print-directory meco
	$(call deck_run,chn_top_130sp_meco_decks,chn_top_130sp_meco)

# The half-rate derivative (release 1.4): the slice, the top with the slices
# as black boxes after the slice's sign-off run (make signoff-half), and the
# merged top once, alone, with the command's time-out.
.PHONY: decks-half decks-half-top decks-half-merged
decks-half:
	$(MAKE) --no-print-directory GRADE=half slice-gds
	$(call deck_run,chn_slice_half_decks,chn_slice_half)
decks-half-top:
	$(MAKE) --no-print-directory GRADE=half top-final
	$(call deck_run,chn_top_half_decks,chn_top_half)
decks-half-merged:
	$(MAKE) --no-print-directory GRADE=half top-final
	$(call deck_run,chn_top_half_decks_merged,chn_top_half_merged)

# Release 1.3.1: the top with the slices as black boxes after the slice's
# sign-off run (make signoff-130rs). Its slice is release 1.3's base slice,
# whose own run is decks-130sp.
.PHONY: decks-130rs-top
decks-130rs-top:
	$(MAKE) --no-print-directory GRADE=130rs top-final
	$(call deck_run,chn_top_130rs_decks,chn_top_130rs)
