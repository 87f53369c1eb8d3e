Run 18: where the units of run 13 sit
=====================================

The specification drew the TAP, the BIST registers and the ring node in the
west row end, and the route usage of run 13 counted only 77 cells in both
row ends below the macro row top while the central column's gcells reached
100%. This run measures run 13's routed layout again and changes nothing in
the flow or the placement. It was made by::

    make unit-regions UNIT_REGIONS_DEF=<run 13 build>/kvs_slice/final/kvs_slice.def
    make unit-regions-picture UNIT_REGIONS_DEF=<run 13 build>/kvs_slice/final/kvs_slice.def

``checks/unit_regions.py`` takes the regions from the macros in the DEF. The
row ends lie outside the outermost macros, the central column in the widest
gap between macro columns, each group's band above its macro tops and its
pin channels between its macros. A gate with a made-up name is counted with
the named register or macro whose data it feeds, and a gate that drives a
clock net with the clock tree. ``make unit-regions-bad`` shows that a DEF
without macros and a missing DEF fail.

Regions
-------

==============  ========  ===========  ==========  ======  ===========
Region          Area um2  Cells um2    Cells       Used %  Free um2
==============  ========  ===========  ==========  ======  ===========
West end        5,739.9   12.9         160         0.8     5,695.5
West band       2,500.2   1,014.0      6,698       40.8    1,480.6
West channels   1,676.9   299.1        2,506       21.1    1,323.1
Central column  8,000.3   4,452.7      31,225      56.1    3,512.4
East channels   1,622.2   351.5        3,016       25.0    1,215.9
East band       2,500.5   1,344.1      9,041       54.0    1,149.9
East end        5,739.9   128.0        877         2.8     5,580.3
==============  ========  ===========  ==========  ======  ===========

Used counts the taps with the cells. The channels' area holds the macro
halos, so their free area is smaller than shown, and the west end's free
area holds the 1.08 um halo west of K0 (92 um2). Below the macro row top the
ends hold 71 and 6 cells, the 77 of the route usage.

Test and ring units
-------------------

=================  ========  =======  =========  ========  ========  =========  =======  =====
Unit               West end  West     West       Central   East      East band  East     All
                             band     channels             channels             end
=================  ========  =======  =========  ========  ========  =========  =======  =====
``u_tap``          8         10       10         1,084     157       400        \-       1,669
``u_mbist``        \-        1        1          95        \-        118        \-       215
``u_ring_node``    49        1,050    1,061      21        \-        2          \-       2,183
``u_ring_bridge``  \-        68       56         65        \-        \-         \-       189
=================  ========  =======  =========  ========  ========  =========  =======  =====

=================  =====  ============  ==============  ========
Unit               Flops  Centre (um)   x range (um)    Median x
=================  =====  ============  ==============  ========
``u_tap``          275    260.8, 74.3   3.2 to 373.0    237.1
``u_mbist``        43     276.9, 89.5   209.8 to 342.2  270.4
``u_ring_node``    539    136.7, 70.2   89.5 to 212.1   140.7
``u_ring_bridge``  48     180.2, 60.6   101.8 to 200.6  177.3
=================  =====  ============  ==============  ========

The TAP controller (state, instruction register and start bit) sits at x
210 to 214 um near the top of the central column, and the 244-bit data
register follows the collars whose records it captures, out to the K2/K3
channel. The TDO flop is the only TAP flop in the west end. The ring node
fills the band and channels of the west group, and 663 of the 1,077 cells in
the B0/B1 bucket channel are its own. The picture shows the TAP in green,
the BIST sequencer in yellow, the ring node in cyan and the ring bridge in
magenta.

.. image:: images/13_unit_regions.png

Finding: the test logic in the west end
---------------------------------------

This was not built. The TAP, BIST sequencer, ring node and ring bridge
together hold 4,256 cells and 634 um2, about 11% of the west end's free
5,695 um2, so they would fit there. Of these, 1,265 cells and 172.5 um2
stand in the central column, 3.9% of its cell area, and moving them would
take its use from 56.1% to about 53.9%. The relief of the central column is
small, because the ring node is already outside it. Moving the ring node
would relieve the west group instead, most of all its B0/B1 bucket channel.

The cost is wire. The report sums the nets that join each unit to the
others, and for each the distance from the west end (x 58.2 um) to its
farthest pin outside the unit, which is the least wire such a net would
need with the unit in the west end.

=================  ====  ===============  ==============================
Unit               Nets  Routed now (um)  Least from the west end (um)
=================  ====  ===============  ==============================
``u_tap``          334   2,708            67,267
``u_mbist``        167   2,879            35,366
``u_ring_node``    146   2,730            15,568
``u_ring_bridge``  134   2,593            16,316
=================  ====  ===============  ==============================

Most of the TAP's nets go to the 12 collars, which carry the 240 record
bits, and most of the BIST sequencer's are its broadcasts to them. All of
these would then run from the collars along the row to the west end. The TAP and BIST sequencer share 26
of these nets, so together they would need at least 94 mm, against 5.4 mm
now and 840 mm of routed wire in the whole layout. The ring node alone would
need at least 15.6 mm, and its 49 ring output wires, which run 397 um on the
median to the east edge today, would each grow by the 80 to 110 um that the
node moves west.

What was not run
----------------

No layout was built with the units moved, so the routing demand of the
central column and of the band that the moved wires would cross is not
known. The least wire is a bound from pin positions, not a route. The
sharing of nets between units beyond the TAP and the BIST sequencer was not
subtracted. The key compare (``u_core.u_keycmp``) was also found in the
central column (412 of its 442 flops) rather than beside each key macro,
and the specification's sentence on it was left as it stands.
