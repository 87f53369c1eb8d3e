Run 35: where the cells beyond the spares' reach lie (release 1.2)
===================================================================

Run 30 found 407 cells of release 1.2 farther than 25 um from the nearest
spare inverter, measured along x and y from centre to centre. This record
finds where they are and sets the islands against the cell area of each
floorplan region. It measures run 30's routed layout (DEF md5 a45f22f2) and
changes nothing in it. Release 1.3 changes metal only and keeps the islands,
so the figures serve the next full-layer release.

``make spare-reach`` at commit 9ba05b7 runs ``checks/spare_list.py`` with the
arguments of ``make check-spares`` and hands its listing of the spares to
``checks/unit_regions.py``. That script gives each cell its unit (a gate with
a made-up name takes the unit of the register that it feeds) and its region,
and counts the cells beyond the reach. It took 36 seconds::

    make spare-reach SPARE_REACH_DEF=<run 30's final/kvs_slice.def> SPARE_REACH_DIR=build/spare_reach_1_2

    spares: reach inv    max  28.43 um  99th percentile  24.52 um  407 cells beyond 25 um  (straight: max  20.11 um, 99th percentile  17.40 um)
    unit-regions: 407 of 59922 cells lie beyond 25 um of a spare inv

``make spare-reach-bad`` then refused a listing with an unreadable line and
one without inverters, each for its own reason.

From commit 639df6f the target measures release 1.3's layout by default,
with the edit list and revision 2 of ``make check-spares``. The 1.2 layout
then needs the start's revision, and the run at 639df6f gave the same
figures::

    make spare-reach SPARE_REACH_DEF=<run 30's final/kvs_slice.def> SPARE_REACH_DIR=build/spare_reach_1_2 \
      SPARE_REACH_OPTIONS="--revision u_tap.u_version:4=0x1 u_core.u_counters.u_id:8=0x01"

By region
---------

The regions are those of ``make unit-regions`` (run 18). The west end runs
from x 2.160 to 58.212 um, the central column from 194.056 to 271.944 um and
the east end from 407.794 to 463.860 um, each over the full height of the
core. The bands lie above the macro row (y 87.36 um and up), and the
channels between its macros. An island counts in the region that holds its
centre, so the central column's 11 are its own 9 and islands 46 and 47 of
the band line, and each row end's 8 are its own 6 and two of the band line.
The spares and all tie cells are left out of the cells. "x of 90%" and "y of
90%" give the span of the middle 90% of a region's cell area, and "um2
each" its cell area for each island.

==============  ======  ========  ======  ==============  =============  =======  ========  ======  ==============  ===========
Region          Cells   Area um2  Area %  x of 90% um     y of 90% um    Islands  um2 each  Beyond  Their x um      Their y um
==============  ======  ========  ======  ==============  =============  =======  ========  ======  ==============  ===========
West end        5,918   887.2     10.1    21.7 to 55.4    7.4 to 51.4    8        111       185     2.5 to 56.9     2.3 to 62.2
West band       6,506   958.8     10.9    91.5 to 188.6   88.2 to 103.5  5        192       0       \-              \-
West channels   3,936   473.6     5.4     93.3 to 175.7   5.8 to 82.5    9        53        0       \-              \-
Central column  27,641  4,262.2   48.4    198.6 to 266.9  7.7 to 99.0    11       387       194     195.3 to 270.7  2.3 to 61.4
East channels   3,768   450.1     5.1     290.5 to 372.7  6.3 to 82.2    9        50        0       \-              \-
East band       9,243   1,359.1   15.4    282.2 to 402.2  88.4 to 103.5  5        272       0       \-              \-
East end        2,910   418.6     4.8     409.3 to 422.0  4.7 to 100.3   8        52        28      409.1 to 410.9  2.3 to 60.6
All             59,922  8,809.7   100.0   \-              \-             55       160       407     \-              \-
==============  ======  ========  ======  ==============  =============  =======  ========  ======  ==============  ===========

The central column holds 48% of the cell area with a fifth of the islands,
387 um\ :sup:`2` of cells for each, while the channels and the east end have
one island for about 50 um\ :sup:`2`. The east end's cells stand along its
west edge: 95% of its cell area lies at x 422 um or less, so the islands at
x 450 um (36 to 38 and 54) are more than 25 um from nearly all of it. In the
west end, islands 02 and 05 (y 74 um) and 39 and 40 (the band, y 97 um)
stand above its logic, 95% of whose cell area lies below y 52 um.

By unit
-------

=====================  ========  ==============  ========  =====
Unit                   West end  Central column  East end  All
=====================  ========  ==============  ========  =====
u_ring_node            74        \-              \-        74
u_ring_bridge          6         \-              \-        6
u_core.u_counters      62        \-              \-        62
u_core.u_write_buffer  \-        48              \-        48
u_core.u_writeback     25        13              6         44
u_bucket_mem_2         \-        43              \-        43
u_core.u_bucket        \-        23              \-        23
u_key_mem_2            \-        2               16        18
u_core.u_keycmp        2         14              \-        16
u_bucket_mem_1         \-        13              \-        13
(top)                  1         12              \-        13
u_key_mem_0            12        \-              \-        12
(clock tree)           2         7               \-        9
u_bucket_mem_0         \-        8               \-        8
u_bucket_mem_3         \-        7               \-        7
u_key_mem_3            \-        \-              6         6
u_core.u_item          \-        4               \-        4
u_core.u_ingress       1         \-              \-        1
All                    185       194             28        407
=====================  ========  ==============  ========  =====

No cell of the bands or the channels lies beyond the reach. The list of the
407 (``beyond.txt``) shows them in the pockets halfway between two islands.
All lie below y 63 um: 260 between the first two island rows (y 25 to
40 um, the rows stand at 16.5, 45.3 and 74.0 um), 101 between the second and
third (y 50 to 65 um) and 46 below the first (y under 10 um). Along x, the
central column's lie at 195 to 200, 215 to 225, 240 to 250 and 265 to 271 um,
between its island columns at 207, 233 and 258 um and the channels' at 174
and 291 um. The west end's lie at 25 to 35 um, between its columns at 16 and
43 um, and at 50 to 57 um, against K0, with two port buffers at the west
edge. The east end's lie at 409 to 411 um, between the channel islands at
370 um and its own at 422 um.

Decision
--------

The islands of release 1.2 stay, since 1.3 is a metal-only release. The
specification now asks the next full-layer release to place islands by
placed cell area, with as many as the reach needs in each region first, and
to pass ``make check-spares`` with ``--hold-reach`` (section "Spare cells",
review row DR-23).

What was not run
----------------

Only the inverter's reach was counted by region. The listing's log gives
the other types' totals (152 to 468 cells). The distance runs from cell centre to
island cell centre and does not count the routes an ECO would need. No
layout with islands placed by cell area was built, so the counts that the
specification proposes are not measured.
