Slice: registers at the SRAM pins
=================================

Every SRAM output is captured by a register that must sit at the SRAM's
pins. The first placements of the real slice RTL (17,102 cells after
synthesis) kept the rows along the SRAM pin edges free with a partial
placement blockage of 50%. The floorplan check then showed that the
blockage kept everything out, the pin-side registers too::

    FAIL  keepout_band        [10.08, 151.2, 712.91, 173.88]: fence missing, 0 cells, ..., filled 0.0% of at most 50%
    FAIL  sram_read_registers 88 of 120 read registers within 40 um of their SRAM's pin edge;
                              far: ['u_fft.bank_word[0][0]$_DFF_PN0_ 94 um', 'u_fft.bank_word[0][1]$_DFF_PN0_ 181 um', ...]

The FFT's ``bank_word`` registers feed both the butterfly and the unload
buffers, and the placer pulled them up to 181 um into the logic. A soft
blockage failed at once, because the placer counts it as no room for a
region (GPL-0303).

The bands are now exclusive regions that hold only the registers whose data
input an SRAM output drives (found by connection, 28 or 32 per SRAM). The
rest of each band stays empty until the tree is built, and the regions are
removed before hold repair so that its delay cells for the SRAM inputs can
use the rows. A first version matched bands to SRAMs by their west side
alone, which gave the 512x32 at the west the FFT's band, and detailed
placement failed on 38 registers (DPL-0036). Bands are now matched by side
and distance.

================================ ========== ============ ============ ==========
bands                            farthest   FFT read     branch read  worst
                                 register   slack (slow) slack (slow) slack
================================ ========== ============ ============ ==========
partial blockage 50%             181 um     1.66 ns      1.09 ns      1.088 ns
exclusive region per SRAM        under 40   1.93 ns      1.15 ns      1.106 ns
================================ ========== ============ ============ ==========

Both runs are at placement with ideal clocks, the sign-off SDC of the
functional mode, 5% derates and 0.26 ns of setup uncertainty. Hold repair
has not run yet, so the band's room for delay cells is not proven.
