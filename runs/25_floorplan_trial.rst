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
pin channels and the central column by one factor (1.908) until each end
keeps ``row_end_width`` (5.4 um) for the wires and port buffers of its edge
pins. After the spread row had failed, a second spread gave all of the ends'
width to the central column and kept release 1.1's channels (column in the
tables), to tell the wider channels from the wider column. It needs no new code
(``central_column_share`` 0.9223 with the default row). The three layouts
were built at commit e0c1963, each in its own folder::

    make final RESULTS_DIR=<trial>/row/kvs_slice
    make final RESULTS_DIR=<trial>/spread/kvs_slice FLOW_SETTINGS=<file holding "set macro_row spread">
    make final RESULTS_DIR=<trial>/column/kvs_slice FLOW_SETTINGS=<file holding "set central_column_share 0.9223">

The figures come from ``make route-usage``, ``make route-timing``, ``make
bus-length`` and ``make unit-regions``, each pointed at the database or DEF
that the route stage saves after global routing (``5_1_global_route``).

The floorplans
--------------

======================  =========  ==========  ==========
Figure (floorplan log)  Row (1.1)  Spread      Column
======================  =========  ==========  ==========
K0 at x                 58.212 um  7.452 um    7.452 um
Key pin channel         7.992 um   15.228 um   7.992 um
Metadata pin channel    3.780 um   7.128 um    3.780 um
Bucket pin channel      5.184 um   9.828 um    5.184 um
Central column (built)  77.888 um  148.952 um  179.408 um
Each row end            56.052 um  5.292 um    5.292 um
======================  =========  ==========  ==========

The floorplan log used to print 58.3 um for each end, because it left out
the two halos between the backs of K1 and M0. It now prints the width that
is built. The row's macros stand exactly where release 1.1 put them, and its
routed layout reproduces release 1.1 (+34.8 ps setup and +9.0 ps hold on
the flow's extraction, 811,792 um of wire, ``clk`` spread 32.3 ps).
``make check-floorplan`` passes on the spread row's stitched DEF, so the
frozen outline, pin edges, facing pairs and keep-outs hold in it, and the
regions of ``make unit-regions`` and ``make route-usage`` follow the macros
of each DEF.

.. image:: images/25_row_place.png

.. image:: images/25_spread_place.png

The placement density above shows the row and then the spread row. With the
ends gone, the placer moved the band above the outer macros into the wide
central column as well. The ring node and the counters, which fill the west
end of release 1.1, went into the west channels and the column. ``make
unit-regions`` gives the regions' use:

==============  ================  ================  ================
Region          Row, used %       Spread, used %    Column, used %
==============  ================  ================  ================
West end        16.8 (934 um2)    4.4 (3 um2)       4.2 (2 um2)
West band       44.5              2.1               3.1
West channels   29.3              27.4              30.7
Central column  54.7 (4,344 um2)  45.6 (6,911 um2)  42.1 (7,699 um2)
East channels   30.1              30.2              30.1
East band       52.6              13.7              15.0
East end        5.5 (283 um2)     3.9 (0.3 um2)     3.8 (0.1 um2)
==============  ================  ================  ================

Note that in release 1.1 the ends hold 1,217 um\ :sup:`2`, or 14% of the
cell area, since the west end took the ring node and the counters. The
figure of under 3% is that of release 1.0 (run 18).

Results
-------

Up to the clock trees both spreads have as much worst slack as the row or
more, but they route far worse. Their first global routes are 0.65 ns
further from closure, their wire grows by a third, and the route stage
stops on overflow after the full second route. The spread row's log::

    route: first global route has 0 overflows
    route: global routes, worst setup slack -717.3 ps, worst hold slack -40.7 ps
    route: repair round 1, worst setup slack -255.9 ps, worst hold slack 9.8 ps, overflow 1
    route: repair round 2, worst setup slack -139.1 ps, worst hold slack 9.8 ps, overflow 16
    Error: route.tcl, 122 route: global route has 1 overflows

==========================================  ==============  ==============  ==============
Figure                                      Row (1.1)       Spread          Column
==========================================  ==============  ==============  ==============
Placement, worst setup (ideal clocks)       -114.2 ps       -65.1 ps        -112.5 ps
Clock tree stage, worst setup after repair  -33.9 ps        +3.7 ps         +0.8 ps
First global route, worst setup             -67.0 ps        -717.3 ps       -720.8 ps
After the repair rounds, worst setup        +20.2 ps        -139.1 ps       -193.1 ps
Overflow after the second full route        0               1 (stops)       18 (stops)
Global route wire, last route               960,720 um      1,258,722 um    1,331,354 um
Global route demand, all layers (tracks)    1,444,116       1,928,034       2,055,564
``clk`` spread at the tree stage, slow      37.8 ps         43.5 ps         70.6 ps
``clk`` spread at the tree stage, fast      34.8 ps         37.7 ps         45.2 ps
``ring_clk`` and ``tck`` spread, slow       1.8 and 5.6 ps  7.2 and 9.1 ps  5.0 and 6.7 ps
==========================================  ==============  ==============  ==============

The placement and tree-stage figures come from each stage's log, the route
figures from the route stage's log and the demand from ``make route-usage``.
Neither spread was routed in detail, so their clock spread is the tree
stage's estimate only. The row's spread after routing and the clock ECO is
32.3 ps.

Route usage
~~~~~~~~~~~

``make route-usage`` gives each region's demand over its free capacity, in
percent. The central column is no emptier in either spread, because it took
the band's cells with it, and its M2, M4 and M6 rise. The bucket channels
become the fullest region of the strip in both, as in run 14, since they
now hold logic that talks to the column across B1 and B2. The share of
their gcells at 90% of M3 or more rises from 6.0% (row) to 37.4% (spread)
and 58.7% (column). Every overflow of the two spreads lies on M2 in the
2.16 um margin below the macro row, beside a bucket macro, where wires run
east and west under the macros.

=========================  ====  ====  ====  ====  ====  ====
Region and floorplan       M2    M3    M4    M5    M6    M7
=========================  ====  ====  ====  ====  ====  ====
Core, row                  17.1  21.3  27.2  13.9  34.0  12.8
Core, spread               24.0  29.7  35.2  19.8  41.5  18.8
Core, column               25.5  30.5  36.4  22.4  43.1  21.9
North band, row            30.9  15.0  41.0  8.2   38.0  4.2
North band, spread         19.3  11.9  26.3  8.4   22.4  6.2
North band, column         21.1  12.9  26.5  8.9   22.5  6.5
Over the macros, row       \-    0.2   \-    10.8  45.4  11.0
Over the macros, spread    \-    25.0  \-    14.7  51.4  16.3
Over the macros, column    \-    14.3  \-    20.5  53.9  23.4
Key channels, row          19.5  78.0  20.7  67.7  21.4  67.3
Key channels, spread       12.4  41.1  23.9  33.8  23.4  32.3
Key channels, column       19.6  71.2  27.1  60.6  31.4  61.1
Bucket channels, row       14.5  62.7  26.8  50.5  41.5  52.3
Bucket channels, spread    24.9  83.0  36.6  69.9  45.2  69.3
Bucket channels, column    21.0  89.5  33.6  73.6  52.0  75.3
Metadata channels, row     14.3  41.9  19.6  32.9  30.9  33.9
Metadata channels, spread  15.5  54.5  28.5  45.7  40.2  43.3
Metadata channels, column  18.7  71.8  27.7  56.0  50.5  60.7
Central column, row        25.2  31.4  42.6  25.3  41.7  23.2
Central column, spread     32.9  32.9  46.4  24.8  44.5  21.2
Central column, column     31.2  33.8  45.3  26.0  43.2  22.2
Row ends, row              2.4   7.4   6.4   4.8   3.4   3.3
Row ends, spread           0.1   0.6   1.9   0.4   2.2   0.0
Row ends, column           0.1   0.3   1.9   0.2   1.9   0.0
=========================  ====  ====  ====  ====  ====  ====

.. image:: images/25_row_congestion_m3.png

.. image:: images/25_spread_congestion_m3.png

The pictures show M3 of the row and of the spread row.

Worst slack by path group
~~~~~~~~~~~~~~~~~~~~~~~~~

``make route-timing`` routes each saved database again and times it on the
global routes, with the groups of ``checks/path_groups.tcl``. Its figures
differ from the route stage's, whose last repair acted on routes held in
memory, and a spread's database is the one saved before the last repair
round. The sign-off's path groups (``make path-groups``) need a routed
layout and were not run.

=================  ====================  =======================  =======================
Group              Row, setup / hold ps  Spread, setup / hold ps  Column, setup / hold ps
=================  ====================  =======================  =======================
``clk`` registers  -83.7 / +6.6          -381.6 / -22.4           -617.2 / -18.2
Into the macros    -15.0 / +6.1          -116.6 / +12.0           -371.3 / +2.5
Out of the macros  -43.1 / +222.8        -28.6 / +203.6           -410.8 / +248.8
Request in         +107.1 / +12.2        +118.3 / +20.8           +114.7 / +3.8
Request out        +187.9 / +201.3       +226.6 / +141.9          +138.7 / +203.7
Response in        +209.3 / +29.6        +206.9 / +29.2           +180.3 / +32.1
Response out       +158.2 / +29.4        +130.7 / +34.6           +131.8 / +34.9
Ring in            +1553.0 / +16.7       +1096.7 / +27.8          +1081.1 / +47.4
Ring out           +1745.3 / +253.0      +1596.7 / +134.1         +1681.2 / +174.4
TAP in             +877.8 / +47.9        +901.5 / +100.0          +902.8 / +122.8
TAP out            +784.0 / +10040.6     +764.0 / +10051.0        +766.1 / +10065.2
=================  ====================  =======================  =======================

The ``ring_clk`` and ``tck`` register groups have more than 2 ns of slack
in all three. The spread's worst path stays inside the K1 collar, whose
cells the placer drew 50 to 130 um east of K1, into the B0/B1 channel and
the column. Its nets cross B1 and the full bucket channel, and the global
router takes them round, so a net of two loads carries 36 fF::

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
The figures are the half-perimeter wire of the placed nets, since the
spreads were not routed in detail. The row's routed wire is 142,457,
172,810, 3,795 and 2,361 um for the four buses.

=========================================  ==========  ==========  ==========
Bus (bits)                                 Row         Spread      Column
=========================================  ==========  ==========  ==========
Item store read (2,568), HPWL              133,829 um  150,816 um  193,181 um
Item store read, longest span              382.2 um    361.2 um    312.6 um
Item store address and data (347), HPWL    163,107 um  209,024 um  218,781 um
Item store address and data, longest span  308.9 um    290.9 um    336.1 um
BIST sequencer to collars (29), HPWL       3,478 um    2,341 um    2,239 um
BIST sequencer to collars, longest span    131.2 um    144.1 um    132.3 um
Collar records to TAP (252), HPWL          2,344 um    1,845 um    1,928 um
Collar records to TAP, longest span        65.7 um     48.8 um     48.4 um
=========================================  ==========  ==========  ==========

The item-store buses grow by 13% to 44% in total. Their longest spans
move by 18 to 70 um either way, since the key compare follows the macros
outwards. The BIST buses are short in all three.

Decision
--------

The row of release 1.1 stays the default. Neither spread relieves the
central column, because the placer fills the wider column with the band's
cells (its M4 rises from 42.6% to 45% or 46%). The wire of the whole layout
grows by a third, the bucket channels fill to 83% and 90% of their M3, and
the global routes miss setup by 139 and 193 ps after repair and overflow,
where the row closes at +13.8 ps with no overflow. The longer item-store
buses and the wider ``clk`` spread at the tree stage point the same way.
The column-only spread fails as well, so the wider channels are not the
cause alone: the macros at the strip's edges pull the key groups' logic
across the bucket macros. The ends are not idle in release 1.1, since they
hold the ring node and the counters beside the west edge pins.

A spread row would need each group's logic held beside its own macros
(region constraints for the collars and the band) before it could be judged
again, and run 14 found the same for wider bucket channels.

What was not run
----------------

- Neither spread was routed in detail, since their global routes
  overflowed, so they have no routed timing, clock spread, sign-off or
  power.
- None of the three layouts went through the sign-off or ``make
  path-groups``. The row's routed figures are those of release 1.1 (run 22).
- ``make route-timing`` routes again from the saved database, so its slack
  compares the layouts with each other and is not the route stage's figure.
- No region or fence constraints were tried, and only the two spreads were
  built.
