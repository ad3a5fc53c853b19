Runs
====

One row per run that decided something. Slack is at the slow corner for
setup and at the fast corner for hold, with the functional mode's sign-off
SDC. Before the clock tree, clocks are ideal and hold is not yet repaired.
Area is that of the standard cells. The pictures of the placed and the
routed slice, ``img/chn_slice_place.png`` and ``img/chn_slice_route.png``,
are made by ``make slice-image`` and ``make slice-route-image``, and that of
the routed top of the 130 MHz grade, ``img/chn_top_130_route.png``, by
``make GRADE=130 top-route-image``; release 1.2's, ``img/chn_top_130lp_route.png``,
by ``make GRADE=130lp top-route-image``; release 1.3's spare clusters,
``img/chn_slice_130sp_spares.png`` and ``img/chn_top_130sp_spares.png``, by
``make GRADE=130sp spare-images``; the derivative's placed and routed levels,
``img/chn_slice_half_*.png`` and ``img/chn_top_half_*.png``, by ``make
GRADE=half slice-image top-image slice-route-image top-route-image``; the
routed tops of release 1.3.1 and of the derivative with the mend,
``img/chn_top_130rs_route.png`` and ``img/chn_top_half_route.png``, by the
routed top's picture script from the final DEFs of run
2026-12-27-reset-crossings, as ``make GRADE=130rs top-route-image`` draws
them. Sign-off rows give the command's own
figures, at its RC corners. Rows of the 130 MHz grade are timed at 7.692 ns.

================================== ============== ========= ======== ========= ========= ===== ==============
run                                stage          WNS       TNS      hold      overflow  DRC   area
================================== ============== ========= ======== ========= ========= ===== ==============
2026-12-25-slice-grid              floorplan      not timed not run  not run   not run   n/a   stand-in
2026-12-25-slice-pin-registers     placement      +1.088 ns 0        -0.247 ns not run   n/a   300,621 um2
  (partial blockage, before)
2026-12-25-slice-pin-registers     placement      +1.106 ns 0        -0.240 ns not run   n/a   300,657 um2
  (exclusive regions, after)
2026-12-25-slice-place             placement      +1.053 ns 0        -0.240 ns not run   n/a   300,544 um2
2026-12-25-slice-cts               clock tree     +1.204 ns 0        +0.100 ns not run   n/a   not counted
  (skew unbounded, before)
2026-12-25-slice-cts               clock tree     +1.193 ns 0        +0.101 ns not run   n/a   not counted
  (skew at most 0.2 ns, after)
2026-12-25-slice-sram-clock        clock tree     not run   not run  not run   not run   n/a   not counted
  (latencies on the SRAM pins)
2026-12-25-slice-sram-clock        clock tree     +1.225 ns 0        +0.102 ns not run   n/a   310,357 um2
  (SRAMs off the tree, after)
2026-12-25-slice-route             global route   +1.324 ns 0        +0.100 ns 0         n/a   312,046 um2
  (layer values, before)
2026-12-25-slice-route             detailed route +1.133 ns 0        +0.086 ns 0         0     311,117 um2
  (extraction rules, after)
2026-12-25-slice-signoff           sign-off       +1.254 ns 0        +0.076 ns 0         error 309,274 um2
  (first whole run)
2026-12-25-slice-signoff           sign-off       +1.120 ns 0        +0.061 ns 0         0     311,117 um2
  (final, recorded)
2026-12-25-top-channel-c           global route   not timed not run  not run   n/a       n/a   stand-in
2026-12-25-top-place               global route   +0.620 ns 0        -0.071 ns 47        n/a   163,327 um2
2026-12-25-top-route               global route   +0.989 ns 0        +0.100 ns 0         0     204,220 um2
2026-12-25-top-signoff             sign-off       +1.059 ns 0        +0.086 ns 0         0     204,274 um2
2026-12-25-levels-signoff          sign-off       +1.120 ns 0        +0.061 ns 0         0     311,117 um2
  (slice, GDS without dates)
2026-12-25-levels-signoff          sign-off       +1.183 ns 0        +0.061 ns 0         0     201,150 um2
  (top, on the current views)
2026-12-25-kit-update-eco          sign-off       +0.839 ns 0        +0.060 ns 0         0     322,374 um2
  (slice ECO, kit update)
2026-12-25-kit-update-eco          sign-off       +1.111 ns 0        +0.084 ns 0         0     210,352 um2
  (top ECO, kit update)
2026-12-25-make-signoff            sign-off       all four  0        all four  0         0     as above
  (clean checkout, one command)
2026-12-25-unit-sizes              synthesis      not timed not run  not run   not run   n/a   251,846 um2
  (slice, every module kept)
2026-12-25-unit-sizes              synthesis      not timed not run  not run   not run   n/a   153,617 um2
  (top, every module kept)
2026-12-25-release                 sign-off       +1.120 ns 0        +0.061 ns 0         0     311,117 um2
  (slice, release bars)
2026-12-25-release                 sign-off       +1.120 ns 0        +0.051 ns 0         0     201,964 um2
  (top, release bars)
2026-12-25-release                 sign-off       +0.839 ns 0        +0.060 ns 0         0     322,374 um2
  (slice ECO, release bars)
2026-12-25-release                 sign-off       +1.166 ns 0        +0.036 ns 0         0     211,127 um2
  (top ECO, release bars)
2026-12-25-release                 sign-off       +1.036 ns 0        +0.032 ns 0         0     211,100 um2
  (top ECO, tree resize trial)
2026-12-25-grade-130-first-place   placement      +0.204 ns 0        -0.243 ns not run   n/a   306,296 um2
  (130 MHz, release 1.0's RTL)
2026-12-25-grade-130-first-place   placement      +0.186 ns 0        -0.249 ns not run   n/a   307,659 um2
  (130 MHz, grade's RTL)
2026-12-25-grade-130-signoff       sign-off       +0.425 ns 0        +0.060 ns 0         0     317,130 um2
  (slice, first run)
2026-12-25-grade-130-signoff       sign-off       +0.740 ns 0        +0.079 ns 0         0     207,230 um2
  (top, first run, gatesim failed)
2026-12-25-grade-130-signoff       sign-off       +0.858 ns 0        -0.125 ns 0         0     207,960 um2
  (top, removal in shift failed)
2026-12-25-grade-130-signoff       sign-off       +0.583 ns 0        +0.059 ns 0         0     322,437 um2
  (slice, no banned cell)
2026-12-25-grade-130-signoff       sign-off       +0.672 ns 0        +0.085 ns 0         0     209,843 um2
  (top, no banned cell)
2026-12-25-grade-130-signoff       sign-off       +0.631 ns 0        +0.016 ns 0         0     211,769 um2
  (top, test-mode bypass, open)
2026-12-25-grade-130-signoff       sign-off       +0.450 ns 0        +0.046 ns 0         0     212,056 um2
  (top, latches on root, open)
2026-12-25-release-1.1             sign-off       +0.583 ns 0        +0.059 ns 0         0     322,437 um2
  (grade slice, release bars)
2026-12-25-release-1.1             sign-off       +0.450 ns 0        +0.046 ns 0         0     212,056 um2
  (grade top, gatesim failed)
2026-12-26-power-window-130        power study    n/a       n/a      n/a       n/a       n/a   release 1.1
  (38.291 and 174.844 mW)
2026-12-26-extra-drc-130           extra DRC      n/a       n/a      n/a       n/a       0     release 1.1
  (slice and black-box top)
2026-12-26-release-1.2-first       placement      +0.188 ns 0        not run   not run   n/a   302,499 um2
  (slice, 124 gates, ideal)
2026-12-26-release-1.2-first       global route   +0.829 ns 0        +0.101 ns 0         n/a   202,108 um2
  (top, channel C 49.2%)
2026-12-26-release-1.2-first       sign-off       +0.589 ns 0        +0.032 ns 0         0     312,536 um2
  (slice, 34.017 mW)
2026-12-26-release-1.2-first       sign-off       +0.772 ns 0        +0.073 ns 0         0     202,168 um2
  (top, 156.272 mW, open)
2026-12-26-release-1.2             sign-off       +0.589 ns 0        +0.032 ns 0         0     312,536 um2
  (slice, release bars, 34.017 mW)
2026-12-26-release-1.2             sign-off       +0.772 ns 0        +0.073 ns 0         0     202,168 um2
  (top, gatesim failed, 156.27 mW)
2026-12-26-extra-drc-1.2           extra DRC      n/a       n/a      n/a       n/a       0     1.2, 1.0 ECO
  (black-box tops, ECO slice)
2026-12-26-release-1.3-base        sign-off       +0.622 ns 0        +0.069 ns 0         0     318,331 um2
  (slice with spares, 34.301 mW)
2026-12-26-release-1.3-base        sign-off       +0.731 ns 0        +0.070 ns 0         0     209,347 um2
  (top, spares, 157.514 mW, open)
2026-12-26-release-1.3-base        sign-off       +0.731 ns 0        +0.068 ns 0         0     209,347 um2
  (IRQ_MASK metal ECO, open)
2026-12-26-release-1.3             sign-off       +0.622 ns 0        +0.069 ns 0         0     318,331 um2
  (slice, release bars, 34.301 mW)
2026-12-26-release-1.3             sign-off       +0.731 ns 0        +0.070 ns 0         0     209,347 um2
  (top, gatesim failed, 157.51 mW)
2026-12-26-release-1.3             sign-off       +0.731 ns 0        +0.068 ns 0         0     209,347 um2
  (ECO, run again, gatesim failed)
2026-12-26-extra-drc-1.3           extra DRC      n/a       n/a      n/a       n/a       0     1.3 slice; tops
  (black-box tops not ended)                                                                   not ended
2026-12-26-half-bench              RTL bench      n/a       n/a      n/a       n/a       n/a   derivative,
  (12 of 12 pass, 768 cycles)                                                                  no layout
2026-12-26-half-first-pass         placement      -0.091 ns -0.642   -0.270 ns not run   n/a   257,501 um2
  (derivative slice, spares)
2026-12-26-half-first-pass         sign-off       +0.468 ns 0        +0.073 ns 0         0     269,027 um2
  (derivative slice, 16.235 mW)
2026-12-26-half-first-pass         sign-off       +1.341 ns 0        +0.028 ns 0         0     208,090 um2
  (derivative top, 77.777 mW)
2026-12-26-tool-rows-retry         gate-level     n/a       n/a      n/a       n/a       n/a   1.1 to 1.3
  (gatesim test_mode, still open)                                                              tops
2026-12-26-released-rebuild        layouts        n/a       n/a      n/a       n/a       n/a   1.0 to 1.3
  (every release MD5 again)
2026-12-26-half-extra-drc          extra DRC      n/a       n/a      n/a       n/a       0     derivative
  (slice, black-box top)                                                                       slice, top
2026-12-27-reset-crossings         RTL checks     n/a       n/a      n/a       n/a       n/a   1.3.1 and
  (reset crossings, 0 faults)                                                                  derivative
2026-12-27-reset-crossings         sign-off       +0.622 ns 0        +0.069 ns 0         0     318,331 um2
  (1.3.1 slice, 34.294 mW)
2026-12-27-reset-crossings         sign-off       +0.720 ns 0        +0.072 ns 0         0     211,360 um2
  (1.3.1 top, 157.84 mW, gatesim)
2026-12-27-reset-crossings         sign-off       +1.338 ns 0        +0.083 ns 0         0     211,020 um2
  (derivative top, 78.37 mW)
2026-12-27-reset-crossings         layouts        n/a       n/a      n/a       n/a       n/a   1.0 to 1.3
  (every release MD5 again)
2026-12-27-reset-crossings         extra DRC      n/a       n/a      n/a       n/a       0     1.3.1 and
  (black-box tops, 76 and 67 min)                                                              derivative tops
================================== ============== ========= ======== ========= ========= ===== ==============
