Released layouts rebuilt beside the derivative
==============================================

The derivative changed scripts that the released levels also run: the slice
floorplan, grid and outline scripts now take the SRAM masters from the flow
settings, the spare script takes optional cluster contents, the tree
builder's cluster size became a variable with the old value as its default,
and the grade RTL rule takes shared patches. To show that no released layout
moved, every released layout was rebuilt on a clean clone of commit
``2453c29`` with an empty build folder, one make after another::

    make slice-gds top-final && make eco && make GRADE=130 top-final &&
    make GRADE=130lp top-final && make GRADE=130sp top-final &&
    make GRADE=130sp meco-top

The whole chain took about 16 minutes beside other runs. Every GDS has its
release MD5 sum:

======================== ==================================== ====================================
layout                   slice                                top
======================== ==================================== ====================================
1.0 frozen               ``ba709ddecf3e6407d19a09edc6e4ea99`` ``fde2eb35c937fd6b1b48cc438f26bdd8``
1.0 after the kit update ``b51fb6bca9ceb1ab0ad17cba684c1b37`` ``1d2ef0a44b8e0a45deb61685de0ecc16``
1.1                      ``fcb3062ff61634ce16c7be8b8f43cd31`` ``90ac261dc5f68066f0081d05129891d1``
1.2                      ``57d011dbb3b8ece56bef1f27e07106c8`` ``50cd5d517a3e562e6982de971bfdc321``
1.3 base                 ``0d3d2d5b4e7ba714c0d6d2f89358a419`` ``39f9584c854a79b7ba56f15f8824efcc``
1.3 IRQ_MASK ECO         the base's                           ``cd7fca286bbcdb781132594bdcb7a087``
======================== ==================================== ====================================

Only the layouts were rebuilt; their sign-off runs were not repeated, since
the command reads the same files as in the release runs. The ``make -n``
output of the released sign-off targets differs from that before the
derivative only by a space in the spare inventory's command line.
