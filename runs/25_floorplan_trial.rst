Run 25: a macro row spread over the whole strip (tried, not kept)
==================================================================

In release 1.1 the two row ends take 2 x 5,740 um\ :sup:`2`, about 23% of
the core, while the central column's cells use 55% of its area, and its
gcells reached 100% in release 1.0. This run spreads the macro row from
edge to edge, so that the width of the ends goes to the pin channels and
the central column, and compares it with the row of release 1.1 at
placement and global route. The outline, the pin edges and the layers stay
as ``flow/settings.tcl`` freezes them.

The row is now a setting of the floorplan stage. ``macro_row ends`` (the
default) builds release 1.1's row. ``macro_row spread`` widens the three
pin channels and the central column by one factor until each end keeps
``row_end_width`` (5.4 um) for the wires and port buffers of its edge pins.
Both layouts were built at commit e0c1963 in their own folders::

    make final RESULTS_DIR=<trial>/row/kvs_slice
    make final RESULTS_DIR=<trial>/spread/kvs_slice FLOW_SETTINGS=<file holding "set macro_row spread">

The figures come from ``make route-usage``, ``make route-timing``, ``make
bus-length`` and ``make unit-regions``, each pointed at the database or DEF
that the route stage saves after global routing (``5_1_global_route``).

The two floorplans
------------------

=========================  ===============  ===============
Figure (floorplan log)     Row (1.1)        Spread
=========================  ===============  ===============
K0 at x                    58.212 um        7.452 um
Key pin channel            7.992 um         15.228 um
Metadata pin channel       3.780 um         7.128 um
Bucket pin channel         5.184 um         9.828 um
Central column (built)     77.888 um        148.952 um
Each row end               56.052 um        5.292 um
=========================  ===============  ===============

The floorplan log used to print 58.3 um for each end, because it left out
the two halos between the backs of K1 and M0. It now prints the width that
is built. The row's macros stand exactly where release 1.1 put them, and its
routed layout reproduces release 1.1 (+34.8 ps setup and +9.0 ps hold on
the flow's extraction, 811,792 um of wire, ``clk`` spread 32.3 ps).

.. image:: images/25_row_place.png

.. image:: images/25_spread_place.png

The placement density above shows the row and then the spread row. With the
ends gone, the placer moved the band above the outer macros into the wide
central column as well. The ring node and the counters, which fill the west
end of release 1.1, went into the west channels and the column.

==============  ==================  ==================
Region          Row, used %         Spread, used %
==============  ==================  ==================
West end        16.8 (934 um2)      4.4 (3 um2)
West band       44.5                2.1
West channels   29.3                27.4
Central column  54.7 (4,344 um2)    45.6 (6,911 um2)
East channels   30.1                30.2
East band       52.6                13.7
East end        5.5 (283 um2)       3.9 (0.3 um2)
==============  ==================  ==================

Note that in release 1.1 the ends hold 1,217 um\ :sup:`2`, or 14% of the
cell area, since the west end took the ring node and the counters. The
figure of under 3% is that of release 1.0 (run 18).

Results
-------

The spread row places better but routes worse. Its first global route is
0.65 ns further from closure, its wire grows by about a third, and the route
stage stops on one overflow after the full second route::

    route: first global route has 0 overflows
    route: global routes, worst setup slack -717.3 ps, worst hold slack -40.7 ps
    route: repair round 1, worst setup slack -255.9 ps, worst hold slack 9.8 ps, overflow 1
    route: repair round 2, worst setup slack -139.1 ps, worst hold slack 9.8 ps, overflow 16
    Error: route.tcl, 122 route: global route has 1 overflows

=======================================================  ================  ================
Figure                                                   Row (1.1)         Spread
=======================================================  ================  ================
Placement, worst setup (ideal clocks)                    -114.2 ps         -65.1 ps
Clock tree stage, worst setup after repair               -33.9 ps          +3.7 ps
First global route, worst setup                          -67.0 ps          -717.3 ps
After the repair rounds, worst setup                     +20.2 ps          -139.1 ps
Overflow after the second full route                     0                 1 (stage stops)
Global route wire, last route                            960,720 um        1,258,722 um
Global route demand, all layers (tracks)                 1,444,116         1,928,034
``clk`` spread at the tree stage, slow and fast          37.8 and 34.8 ps  43.5 and 37.7 ps
``ring_clk`` and ``tck`` spread at the tree stage, slow  1.8 and 5.6 ps    7.2 and 9.1 ps
=======================================================  ================  ================

The placement and tree-stage slack come from each stage's log, the route
figures from ``flow/route.tcl``'s log and the demand from ``make
route-usage``. The spread's tree and route were not routed in detail, so its
clock spread is the tree stage's estimate only. The row's spread after
routing and the clock ECO is 32.3 ps.

Route usage
~~~~~~~~~~~

``make route-usage`` gives each region's demand over its free capacity, in
percent. The central column is no emptier
in the spread row, because it took the band's cells with it. Its M2, M4 and
M6 rise. The bucket channels, which now hold logic of the key and bucket
groups that talks to the column across B1 and B2, become the fullest region
of the strip, as in run 14.

=========================  ====  ====  ====  ====  ====  ====
Region and floorplan       M2    M3    M4    M5    M6    M7
=========================  ====  ====  ====  ====  ====  ====
Core, row                  17.1  21.3  27.2  13.9  34.0  12.8
Core, spread               24.0  29.7  35.2  19.8  41.5  18.8
North band, row            30.9  15.0  41.0  8.2   38.0  4.2
North band, spread         19.3  11.9  26.3  8.4   22.4  6.2
Over the macros, row       \-    0.2   \-    10.8  45.4  11.0
Over the macros, spread    \-    25.0  \-    14.7  51.4  16.3
Key channels, row          19.5  78.0  20.7  67.7  21.4  67.3
Key channels, spread       12.4  41.1  23.9  33.8  23.4  32.3
Bucket channels, row       14.5  62.7  26.8  50.5  41.5  52.3
Bucket channels, spread    24.9  83.0  36.6  69.9  45.2  69.3
Metadata channels, row     14.3  41.9  19.6  32.9  30.9  33.9
Metadata channels, spread  15.5  54.5  28.5  45.7  40.2  43.3
Central column, row        25.2  31.4  42.6  25.3  41.7  23.2
Central column, spread     32.9  32.9  46.4  24.8  44.5  21.2
Row ends, row              2.4   7.4   6.4   4.8   3.4   3.3
Row ends, spread           0.1   0.6   1.9   0.4   2.2   0.0
=========================  ====  ====  ====  ====  ====  ====

The share of bucket-channel gcells at 90% of their M3 or more rises from
6.0% to 37.4%, while that of the key channels falls from 22.1% to 2.4%.

.. image:: images/25_row_congestion_m3.png

.. image:: images/25_spread_congestion_m3.png

Worst slack by path group
~~~~~~~~~~~~~~~~~~~~~~~~~

``make route-timing`` routes each saved database again and times it on the
global routes, with the groups of ``checks/path_groups.tcl``. Its figures
differ from the route stage's, whose last repair acted on routes held in
memory, and the spread's database is the one saved before the last repair
round. The sign-off's own path groups (``make path-groups``) need a routed
layout and were not run.

==================  =====================  =====================
Group               Row, setup / hold ps   Spread, setup / hold ps
==================  =====================  =====================
``clk`` registers   -83.7 / +6.6           -381.6 / -22.4
Into the macros     -15.0 / +6.1           -116.6 / +12.0
Out of the macros   -43.1 / +222.8         -28.6 / +203.6
Request in          +107.1 / +12.2         +118.3 / +20.8
Request out         +187.9 / +201.3        +226.6 / +141.9
Response in         +209.3 / +29.6         +206.9 / +29.2
Response out        +158.2 / +29.4         +130.7 / +34.6
Ring in             +1553.0 / +16.7        +1096.7 / +27.8
Ring out            +1745.3 / +253.0       +1596.7 / +134.1
TAP in              +877.8 / +47.9         +901.5 / +100.0
TAP out             +784.0 / +10040.6      +764.0 / +10051.0
==================  =====================  =====================

The ``ring_clk`` and ``tck`` register groups have more than 2 ns of slack
in both. The spread's worst path stays inside the K1 collar, whose cells the
placer drew 50 to 130 um east of K1, into the B0/B1 channel and the column.
Its nets cross B1 and the full bucket channel, and the global router takes
them round, so a net of two loads carries 36 fF::

    2   36.4  589.0  286.3  688.3 ^ u_key_mem_1.u_collar.group_found_q[6]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
    1   38.4  323.1  167.1 1516.3 ^ _63705_/Y (OA332x2_ASAP7_75t_R)
                             -381.6   slack (VIOLATED)

The same path has +321.8 ps on the placement's wire estimate.

Bus length
~~~~~~~~~~

``make bus-length`` follows each bus from the output pins of its source
registers or macros, through any logic, to the data pins of its target
registers or macros, and sums the nets on the way. The longest span is the
Manhattan distance from a source pin to the farthest target pin that it
reaches. The item-store read bus starts at the key and metadata macros and
their collars' bypass flops and ends in ``u_core``, mostly at the key
compare's result in write-back. Its address and data bus runs the other way.
The figures are the half-perimeter wire of the placed nets (both layouts
before detailed routing). The row's routed wire is given in parentheses.

===========================  =====  =================  ==============  ==============  =================
Bus                          Bits   Row HPWL um        Spread HPWL um  Row longest um  Spread longest um
===========================  =====  =================  ==============  ==============  =================
Item store read              2,568  133,829 (142,457)  150,816         382.2           361.2
Item store address and data  347    163,107 (172,810)  209,024         308.9           290.9
BIST sequencer to collars    29     3,478 (3,795)      2,341           131.2           144.1
Collar records to TAP        252    2,344 (2,361)      1,845           65.7            48.8
===========================  =====  =================  ==============  ==============  =================

The longest item-store spans shrink by about 20 um, since the key compare
now sits nearer the key macros, but the buses' total wire grows by 13% and
28%. The BIST buses are short in both and shrink in the spread row.

Decision
--------

The row of release 1.1 stays the default. The spread row gives the central
column more area, but the placer fills it with the band's cells, so the
column's routing does not ease (M4 42.6% to 46.4%). The wire of the whole
layout grows by a third, the bucket channels fill to 83% of their M3, and
the global routes miss setup by 139 ps after repair and overflow, where the
row closes at +13.8 ps with no overflow. The longer item-store buses and
the wider ``clk`` spread at the tree stage point the same way. The ends are
not idle in release 1.1: they hold the ring node and the counters beside
the west edge pins.

A spread row would need the groups' logic bound to its own macros (region
constraints for the collars and the band) before it could be judged again,
and run 14 found the same for wider bucket channels.

What was not run
----------------

- The spread row was not routed in detail, since its global route
  overflowed, so it has no routed timing, clock spread, sign-off or power.
- Neither layout went through the sign-off or ``make path-groups``. The row's
  routed figures are those of release 1.1 (run 22).
- ``make route-timing`` re-routes from the saved database, so its slack is
  a comparison between the two layouts, not the route stage's figure.
- No region or fence constraints were tried. Only one spread was built,
  with one factor for all channels and the column.
