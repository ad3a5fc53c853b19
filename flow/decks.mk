# EXTRA DRC RULES
# The kit's extra rules, latch-up included, on release 1.1's layouts, in
# study runs of their own: the slice, the top with the slices as black boxes,
# and the merged top. The black-box run takes the slice's sign-off run of
# `make signoff-130` as the record of the slice's main rules and LVS. Each
# run takes one to four hours on four cores, and a run passes only with its
# drc line passed.
DECKS := build/decks
DECK_THREADS ?= 4
.PHONY: decks-130 decks-130-merged

define deck_run
	mkdir -p $(DECKS)
	signoff run signoff/$(1).toml --only drc -j $(DECK_THREADS) --out $(DECKS)/$(2) 2>&1 | tee $(DECKS)/$(2).out
	grep -q '^PASS  drc ' $(DECKS)/$(2).out
endef

decks-130:
	$(MAKE) --no-print-directory GRADE=130 slice-gds top-final
	$(call deck_run,chn_slice_130_decks,chn_slice_130)
	$(call deck_run,chn_top_130_decks,chn_top_130)

decks-130-merged:
	$(MAKE) --no-print-directory GRADE=130 slice-gds top-final
	$(call deck_run,chn_top_130_decks_merged,chn_top_130_merged)

# Release 1.2's slice, ahead of its release.
.PHONY: decks-130lp
decks-130lp:
	$(MAKE) --no-print-directory GRADE=130lp slice-gds
	$(call deck_run,chn_slice_130lp_decks,chn_slice_130lp)

# Release 1.0's slice, frozen (115 MHz).
.PHONY: decks-115
decks-115:
	$(MAKE) --no-print-directory slice-gds
	$(call deck_run,chn_slice_decks,chn_slice)
