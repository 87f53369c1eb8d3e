Run 14: wider bucket channels (failed, dropped)
===============================================

Run 13's route usage put the bucket channels' M3 at 73.7% of its free
capacity, the fullest region of the strip, with 18% of their gcells at 90%
or more. The bucket channels carry each bank's row to the central column as
well as the hold buffers that their width was sized for, so a trial spread
their buffers at a density of 0.25 in place of 0.4. That widens each bucket
channel from 5.184 to 7.020 um inside the frozen outline.

Two layouts were built, each through global routing:

==================================  ==========  ==========  ==========
Figure                              Run 13      14a         14b
==================================  ==========  ==========  ==========
Bucket channel (um)                 5.184       7.020       7.020
Central column (um)                 77.868      76.356      77.868
Row ends (um)                       58.300      57.220      56.464
Placement setup slack (ideal)       +37.1 ps    -53.6 ps    -75.2 ps
First global route overflow         0           55          78
Overflow after the repair rounds    0           46          108
Setup slack after repair            +23.1 ps    -128.0 ps   -130.7 ps
==================================  ==========  ==========  ==========

In 14a the central column lost 1.5 um, since it takes 40% of the width that
the macro groups leave. The overflow stood on M2 along the central column's
east edge beside B2 (x 270 to 278 um) at the north and south edges of the
core, where the response pins and the north band's cells meet the column::

    violation type: Horizontal congestion
        comment: capacity:26 usage:28 congestion:2
        bbox = (270.7500, 1.7100) - (271.3200, 2.2800) on Layer -
    violation type: Horizontal congestion
        comment: capacity:24 usage:26 congestion:2
        bbox = (277.5900, 98.0400) - (278.1600, 98.6100) on Layer -

14b held the central column at run 13's 77.868 um and took the width from
the row ends, which hold under 80 cells. The placement then missed its
setup budget of -59 ps, and 66 gcells overflowed at the column's east edge
(x 282 to 288 um). The macro groups moved outwards by 1.8 to 3.7 um, and
the placer no longer found run 13's arrangement of the central column,
whose cells are half of the design.

The change was dropped. Run 13's floorplan stays, with every region under
90% of its free capacity on every layer. A wider bucket channel needs the
central column's placement studied first, at the global-route stage, and is
not needed for the margin that the specification asks for.
