First synthesis: cell counts and the choice of LANES
====================================================

The specification sizes the slice by its MAC lanes and estimates 17,000
instances per slice and 13,000 for the top of its own. The slice was
synthesized with each value of ``LANES`` from the same RTL, with no constraint file
and the same library set, so that only the lanes differ:

=========== ============ ========== =================
LANES       cells        registers  against 17,000
=========== ============ ========== =================
1           14,581       1,951      -14.2%
2           17,205       2,216      +1.2%
=========== ============ ========== =================

Two lanes come nearest the estimate and keep the full beam rate, so
``LANES`` stays at 2. With the project's synthesis script (registers kept,
functional SDC) the slice gives 17,102 cells, 2,235 registers, and the top
9,133 cells of its own, 1,698 registers, against its estimate of 13,000.
Neither level was padded or cut to reach a size.

The one-lane build was synthesized only; it was not simulated at the top or
placed.
