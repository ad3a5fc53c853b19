The command's gate-level test_mode fault, tried again
======================================================

The four ``tool:`` rows of ``signoff/pending`` name the same fault: on the
130 MHz tops the command's gate-level simulator keeps the term
``rst_n & test_mode`` at its start value, so both netlists stay in reset for
the whole ``test_mode`` run while the RTL passes it. Each row was tried
again with the installed command (signoff 1.6d), on the layouts of the
release run of release 1.3 (run 2026-12-26-release-1.3), which rebuilt
releases 1.1 to 1.3 with their GDS MD5 sums. Each ran alone with
``--only gatesim`` on two threads and an output folder of its own.

=================== ======================================================= ==========
row                 result                                                  verdict
=================== ======================================================= ==========
chn_top_130         synth and final ``test=test_mode`` fail from every      still open
                    seed: "watchdog: test test_mode still running after
                    40001 cycles"; the other 22 items pass
chn_top_130lp       the same two items fail the same way                    still open
chn_top_130sp       the same two items fail the same way                    still open
chn_top_130sp_meco  the same two items fail the same way                    still open
=================== ======================================================= ==========

Every run ended in SIGNOFF PARTIAL with ``gatesim`` open on its row, so the
rows stay, and the own check ``gatesim-test-mode`` still stands in for them.
The derivative's top (run 2026-12-26-half-first-pass), whose RTL has no
test-mode bypass of the slice reset registers, passes all 24 ``gatesim``
items, its ``test_mode`` runs included.
