Runs 47 to 49: the 1 GHz grade routed and signed off on release 1.2's grid
==========================================================================

The grade was taken past the tree stage of run 44 for the first time, on
release 1.2's floorplan and grid, with the chains cut into bands that return
west (commit 6d2ab3d). Its stages ran with the default seven threads::

    make PART=kvs_slice_1g route
    make PART=kvs_slice_1g final
    signoff run signoff/kvs_slice_1g.toml --out build/signoff/kvs_slice_1g

Run 47: global route overflow
-----------------------------

The tree stage met setup by 6.0 ps, and the router's repair rounds reached
+41.6 ps on the global routes. The second full global route then ended with
25 overflows on M2, all in the 2.16 um die margin below the macro row::

    route: repair round 2, worst setup slack 41.6 ps, worst hold slack 9.5 ps, overflow 3
    Error: route.tcl, 122 route: global route has 25 overflows

The congestion report put every overflow at y 0 to 2.2 um, at x 177 to 192
and 287. Its nets join cells on both sides of ``u_bucket_mem_1``: the key
compare's ``s6_key`` registers at x 195 to 214 and their repair buffers at
x 153 to 176. The macros obstruct M1 to M4, so the margin below them is the
only M1 to M4 way past, and the router crowded its M2 there.

Fix (commit e998246): the grade's route stage puts an obstruction on M2 and
M3 over the south and north die margins (``route_margin_layers``), so that
these nets cross the macros on M6, as the other crossings do. The 850 MHz
part sets no layers.

Run 48: routed grade and its first whole sign-off
-------------------------------------------------

With the margins blocked the first global route had no overflow, and the
routed database had no router marker. The last stage (commit e8d4167, the
timing ECO on the routed base) found nothing to swap and added one hold
buffer. The layout at commit ccaf002, signed off whole in 19.2 minutes:

.. image:: images/48_grade_layout.png

::

    route: first global route has 0 overflows
    route: 0 router violations, 0 antenna violations
    PASS  slack        96 of 96 items passed, 701 s
    PASS  ir           2 of 2 items passed, 1043 s
    PASS  clocks       44 of 44 items passed, 1143 s
    FAIL  rebuilt      0 of 1 items passed, 0 s
            fail signoff/kvs_slice.power.toml: differs from build/kvs_slice_1g/final/power_sources.toml
    SIGNOFF FAIL kvs_slice_1g (not signed off): 28 passed; failed: rebuilt, record

=============================  ===========  ===========  ===========  ===========
Figure (sign-off, run 48)      func         capture      bist         shift
=============================  ===========  ===========  ===========  ===========
Setup slack at SS              +31.7 ps     +29.1 ps     +31.7 ps     +305.0 ps
Hold slack at FF               +8.7 ps      +8.7 ps      +8.7 ps      +8.7 ps
=============================  ===========  ===========  ===========  ===========

Power on the BIST workload at SS was 44.3 mW (macros 28.9 mW, leakage
1.94 mW), and the static drop 11.8 mV on VDD (1.88% of 0.63 V) and 11.0 mV
on VSS (1.75%). The grade had 40,705 logic cells from synthesis, 59,795
placed cells (taps apart) and a cell area of 8,853 um2.

The only failures were the generated feed points, whose header line named
the grade's build folder (commit b242e5e names none), and the record, which
needs ``--record``.

Where the drop comes from
~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off's per-segment currents (``ir/VDD.current.csv`` and
``ir/VSS.current.csv``) give each segment's current, and with the sheet
resistances of the sign-off and the strap widths, each strap's share of the
drop. The worst VSS pin lies at (372.7, 4.3) um, at the south end of the pin
channel between ``u_key_mem_2`` and ``u_key_mem_3``. The worst VDD pin lies
at (97.9, 87.2) um, at the north end of the channel between ``u_key_mem_0``
and ``u_key_mem_1``, just above the macro row. The 850 MHz part at SS
(below) peaks at the same two channel ends.

=====================================  =============================  ========
Segment (run 48)                       Path                           Drop
=====================================  =============================  ========
VSS M8 bump row, y 37.5                x 387.5 (bump) to 371.5        4.7 mV
VSS M7 straps in the channel           y 37.5 down to the south edge  2.1 to 3.9 mV
VDD M8 bump row, y 62.5                x 112.5 (bump) to 89.6         4.7 mV
VDD M7 straps in the channel           y 62.5 up to the channel end   4.1 to 5.5 mV
=====================================  =============================  ========

The rest of each worst drop lies in the V7 cuts and in the 0.12 um M5 and
0.29 um M6 straps of the channel, which carry the collar and hold logic of
two macros. The bump rows are 50 um apart, so the VSS rows leave the south
edge 35 um away and the VDD rows leave the north edge 44 um away, and the
channel ends draw their current along the M7 straps over that distance.

Run 49: grid trials at placement
--------------------------------

Grid changes were judged at placement with ``make ir-place`` (grade, stitched
placement, BIST power at 0.63 V), side by side in their own build folders.
On release 1.2's grid the estimate read 16.0 and 18.6 mV, against the
sign-off's 11.8 and 11.0 mV on the routed layout of run 48, so it reads 1.36
times over on VDD and 1.69 times over on VSS. It is used here to rank the
trials, not for the figure.

===================================================  ========  ========
Grid (estimate at placement, 0.63 V)                 VDD       VSS
===================================================  ========  ========
Release 1.2's grid, 1.6 um M8 and M9                 16.0 mV   18.6 mV
VSS strap on the south edge, VDD on the north edge   14.0 mV   14.7 mV
Edge straps, M8 and M9 at 2.0 um                     12.3 mV   12.6 mV
Edge straps, 2.0 um, M9 over four pin channels       12.2 mV   12.2 mV
===================================================  ========  ========

Two wider designs were not built. M8 and M9 take no strap wider than 2.0 um
(PDN-0107 at 3.2 um). A bundle of three 2.0 um straps in each bump row and
column lost straps in pdngen: a strap of a later ``add_pdn_stripe`` call
that falls between straps of an earlier one is dropped without a message,
and a channel strap at the same x as another rail's is dropped likewise.

The last row was kept (commit eb93ab9): edge straps for the rail whose rows
leave the edge far away, M8 and M9 at 2.0 um, and M9 straps over the pin
channels at x 95.5, 174.7 and 293.5 (VDD) and 370.5 (VSS). The 850 MHz
part's grid did not change, and ``make check-start`` found release 1.2 byte
for byte after it.

The 850 MHz part at SS
----------------------

Release 1.3's layout was measured with the power corner at SS (commit
bac703c) by ``signoff run signoff/kvs_slice.toml --only power,ir``: 38.5 mW
on ``mbist_all`` (macros 24.8 mW, leakage 2.09 mW), and a static drop of
12.4 mV on VDD (1.97% of 0.63 V, at (373.0, 86.7) um) and 10.2 mV on VSS
(1.62%, at (373.2, 2.7) um). Release 1.3 therefore meets 2.4% at SS, and its
grid does not change.
