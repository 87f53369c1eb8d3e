Runs
====

Each row is a run of the flow that decided something. Slack figures are
from the slow corner (SS, 0.63 V, 100 C, 5% OCV) for setup and from the fast
corner for hold. Rows before routing use ideal clocks. "Markers" counts the
router's design-rule markers. Area is standard-cell area without fill and
taps. Each run has its record beside this file.

===  ========================  =========  ============  ==========  ========  ===========  ========  =======  ===========  =======
Run  Record                    Commit     Stage         WNS (ps)    TNS (ps)  Hold (ps)    Overflow  Markers  Area (um2)   Cells
===  ========================  =========  ============  ==========  ========  ===========  ========  =======  ===========  =======
1    01_trial_placement        a9513ab    placement     +30.8       0         \-           \-        \-       5,474        49,313
2    02_stitched_placement     11d1f70    scan stitch   +10.0       0         \-           \-        \-       5,474        49,480
3    03_first_route            a1d13c9    final         +81.1       0         +12.4        0         10       \-           62,498
4    04_clean_route            a229135    sign-off      +132.7      0         -50.4 shift  0         0        \-           63,499
5    05_tree_balance           fec996a    sign-off      +118.8      0         -4.9 shift   0         0        \-           60,629
6    06_first_signoff          0508e66    sign-off      +51.3       0         -2.4 shift   0         0        7,559        60,601
7    07_repair_trials          fe9a9ae    sign-off      +61.7       0         +4.1         0         0        7,588        60,976
8    08_signoff_pass           5a92af9    sign-off      +61.7       0         +4.1         0         0        7,588        60,976
9    09_scan_capture           595f25f    check         \-          \-        \-           \-        \-       \-           \-
10   10_atpg                   c0a94d9    check         \-          \-        \-           \-        \-       \-           \-
11   11_test_procedure         800ccc8    check         \-          \-        \-           \-        \-       \-           \-
12   12_path_groups            830a677    sign-off      +61.7       0         +4.1         0         0        7,588        60,976
13   13_tree_lift              0a1191c    sign-off      +67.1       0         +10.4        0         0        7,602        61,073
14   14_bucket_channel         2f87803    global route  -128.0      \-        \-           46        \-       \-           \-
15   15_release                2f87803    sign-off      +67.1       0         +10.4        0         0        7,602        61,073
16   15_release                b6a9eda    release       +67.1       0         +10.4        0         0        7,602        61,073
17   15_release                c750037    release       +67.1       0         +10.4        0         0        7,602        61,073
18   18_unit_regions           9629102    check         \-          \-        \-           \-        \-       7,602        \-
19   19_patterns               00197c8    check         \-          \-        \-           \-        \-       \-           \-
20   20_bypass_layout          22853d7    sign-off      +45.0       0         +7.5         0         0        8,848        \-
21   21_coverage               1b1eb71    check         \-          \-        \-           \-        \-       \-           \-
22   22_signoff_1_1            f9fad7b    sign-off      +45.0       0         +7.5         0         0        8,848        67,628
23   22_signoff_1_1            f9fad7b    review draw   +45.0       0         +7.5         0         0        8,848        67,628
24   22_signoff_1_1            b8413ee    release       +45.0       0         +7.5         0         0        8,848        67,628
25   25_floorplan_trial        e0c1963    final         +34.8       0         +9.0         0         0        \-           \-
26   25_floorplan_trial        e0c1963    global route  -139.1      \-        \-           1         \-       \-           \-
27   25_floorplan_trial        e0c1963    global route  -193.1      \-        \-           18        \-       \-           \-
28   28_shift_gate_case        275cf32    check         \-          \-        \-           \-        \-       \-           \-
29   29_eco_rehearsal          7ed465b    ECO trial     +48.9       0         +7.1         \-        0        \-           \-
30   30_signoff_1_2            3b09a77    sign-off      +48.9       0         +7.1         0         0        8,914        68,324
31   30_signoff_1_2            fc24d16    record        +48.9       0         +7.1         0         0        8,914        68,324
32   30_signoff_1_2            b65288d    release       +48.9       0         +7.1         0         0        8,914        68,324
33   33_path_groups_1_2        b65288d    check         +48.9       0         +7.1         \-        \-       \-           \-
34   34_coverage_1_2           b65288d    check         \-          \-        \-           \-        \-       \-           \-
35   35_spare_reach_1_2        9ba05b7    check         \-          \-        \-           \-        \-       \-           \-
36   36_coverage_1_3           5e1d93b    check         \-          \-        \-           \-        \-       \-           \-
37   37_release_1_3            4901b19    sign-off      +48.9       0         +7.1         0         0        8,914        68,324
38   37_release_1_3            6de6346    review draw   +48.9       0         +7.1         0         0        8,914        68,324
39   37_release_1_3            baaf02b    record        +48.9       0         +7.1         0         0        8,914        68,324
40   37_release_1_3            d18dbf9    release       +48.9       0         +7.1         0         0        8,914        68,324
41   41_grade_trial            a781fcc    clock tree    -123.3      -1,267    +4.3         \-        \-       8,766        64,676
42   41_grade_trial            7411da2    clock tree    +9.4        0         +4.0         \-        \-       8,493        61,275
43   41_grade_trial            7411da2    clock tree    -35.3       -53       +3.3         \-        \-       8,496        61,319
44   41_grade_trial            75cf02d    clock tree    -1.1        -1        +4.5         \-        \-       8,502        61,242
45   41_grade_trial            7f6224c    placement     \-          \-        \-           \-        \-       \-           \-
46   46_signoff_1_3_bench      33bab15    sign-off      +48.9       0         +7.1         0         0        8,914        68,324
47   47_grade_first_route      6d2ab3d    global route  +41.6       0         +9.5         25        \-       \-           \-
48   47_grade_first_route      ccaf002    sign-off      +29.1       0         +8.7         0         0        8,853        59,795
49   47_grade_first_route      eb93ab9    placement     \-          \-        \-           \-        \-       \-           \-
50   50_release_1_4            dacc1f0    sign-off      +32.1       0         +10.9        0         0        8,854        59,684
51   50_release_1_4            dacc1f0    record        +32.1       0         +10.9        0         0        8,854        59,684
52   50_release_1_4            2c654fd    release       +32.1       0         +10.9        0         0        8,854        59,684
53   50_release_1_4            2c654fd    review draw   +32.1       0         +10.9        0         0        8,854        59,684
54   50_release_1_4            cbdf54e    record        +48.9       0         +7.1         0         0        8,914        68,324
55   50_release_1_4            0c7b579    make signoff  +32.1       0         +10.9        0         0        8,854        59,684
56   50_release_1_4            eee2a75    make signoff  +32.1       0         +10.9        0         0        8,854        59,684
57   57_bench_survivors        b8f2648    check         \-          \-        \-           \-        \-       \-           \-
58   58_bench_phases           b8f2648    check         \-          \-        \-           \-        \-       \-           \-
59   59_atspeed                8106aef    check         \-          \-        \-           \-        \-       \-           \-
60   60_release_1_5            fb3398f    record        +48.9       0         +7.1         0         0        8,914        68,324
61   60_release_1_5            fb3398f    make signoff  +32.1       0         +10.9        0         0        8,854        59,684
62   62_edge_watch             021d365    check         \-          \-        \-           \-        \-       \-           \-
63   63_release_1_5            021d365    make signoff  +32.1       0         +10.9        0         0        8,854        59,684
64   64_release_1_6            ace5c80    sign-off      +47.9       0         +9.9         0         0        8,993        61,075
64   64_release_1_6            be0948b    sign-off      +0.3        0         +9.1         0         0        8,957        60,938
65   65_release_1_6_signoff    0aefaae    sign-off      +44.1       0         +6.3         0         0        8,970        60,958
65   65_release_1_6_signoff    f8dd7bb    sign-off      +6.4        0         +9.8         0         0        9,035        61,975
===  ========================  =========  ============  ==========  ========  ===========  ========  =======  ===========  =======

Cells counts standard cells, macros and taps, without fill. Area in rows 1
and 2 is the synthesized cell area. The WNS of rows 4 to 8 is sign-off's,
on extracted parasitics, and row 3's the flow's. Rows 9 and 11 are
simulation checks of the routed netlist of run 8, row 10 grades the
stitched netlist of run 13's layout for stuck-at faults, and row 12 measures run
8's layout again, and row 18 counts run 13's units by floorplan region. Row 14 is the worse of two trial floorplans, stopped at
global routing. Rows 13 and 15 to 17 are one layout, rebuilt byte for
byte. Run 16 failed the release bar on mutants, and run 17 passed it.
Row 19 grades the stitched netlist of release 1.1 with the macro bypass and
simulates its compacted pattern set on the routed netlist. Row 20 is the
layout of release 1.1, whose sign-off failed only the record of release 1.0.
Row 21 grades the same stitched netlist again with the reworked solver,
meets both coverage targets, and simulates the new pattern set on the routed
netlist of run 22. Rows 22 to 24 are the layout of run 20, rebuilt on a new
machine with the same figures: its recorded sign-off, the review draw with
``--seed 1``, which failed on mutants, and the release run. Rows 25 to 27
compare release 1.1's macro row (rebuilt, with the flow's own figures) with
two rows spread over the whole strip, both stopped at global routing.
Row 28 is a timer case of one clock gate and one flop. Row 29 is a
metal-only ECO on the release 1.2 layout, with the sign-off's logic and
timing groups only, and is not released. Rows 30 to 32 are the layout of
release 1.2 with spare cells and revision bits: its first sign-off, which
failed only the record of 1.1, the recorded sign-off and the release run.
Row 33 measures its path groups and row 34 grades its stitched netlist and
simulates its pattern set on its routed netlist. Row 35 counts the cells of
its layout beyond the spares' reach by unit and region. Row 36 grades the
stitched netlist of release 1.2 with release 1.3's metal change applied and
simulates the new pattern set on the routed netlist of the 1.3 layout. Rows
37 and 38 are the layout of release 1.3, a metal-only edit of the rebuilt 1.2
layout: its first sign-off, the review draw with ``--seed 1``, the
recorded sign-off and the release run. The full
sign-off figures of run 39 are in ``signoff.csv``, which ``signoff run
--record`` writes and a release run compares against.

Rows 41 to 45 are the first layouts of the 1 GHz grade, ``kvs_slice_1g``,
at a 1.0 ns period, taken to the clock-tree stage and not routed. Their
slack is func mode's from ``make place-groups`` on the tree stage, with
propagated clocks and estimated wires. Row 41 is the grade with the 850 MHz
part's layout constraints, row 42 with its own (scan enable's setup
dropped), row 43 adds an SLVT swap of the critical cones (tried, not kept),
and row 44 repairs capture mode's case analysis as well, the grade as it
stands. Row 45 measures the static drop of a grid with M8 straps every 25 um
at placement (tried, not kept). Row 46 is release 1.3's layout rebuilt byte for byte and signed
off again with the bench that serves both parts.

Rows 47 to 49 are the grade's first routes on release 1.2's grid: the
global route that overflowed in the die margin (47), the routed layout and
its first whole sign-off (48, slack from the sign-off), and the grid trials
judged at placement by ``make ir-place`` (49).

Rows 50 to 56 are release 1.4, the grade's first release, on its own grid,
spare islands and chains: its sign-off (50), record (51), release bars
(52) and review draw ``--seed 1`` (53), release 1.3 recorded again with the
power corner at SS (54), and ``make signoff`` of both parts on a clean clone
(55, whose grade clock check read the other part's extraction, and 56).
Rows 55 and 56 give the grade's figures; the 850 MHz part's are those of row
54.

Row 57 answers the bench's mutant survivors with proofs and checks outside
the sign-off's bench, and signs off the sources, bench, coverage and mutants
of both parts on the bench merged with the walking clocks, in both draws.
Row 58 walks the bench's ring and TCK clocks through the whole core period
and takes four checks off one period. Row 59 grades both parts' transition
faults by launch on capture and runs their at-speed sets through the routed
netlists, with and without routed delays.
Row 60 records both parts' bench and power figures again, and row 61 is
``make signoff`` with the release bars on a clean clone of release 1.5, in
which the 850 MHz part passed whole and the grade failed only a gate-level
workload run from one random start. Row 60 gives the 850 MHz part's
figures and row 61 the grade's.
Row 62 finds that failure's cause, a clock edge that Verilator dropped at
the bench's window start, fixes the bench, adds a watch that fails any
dropped clock edge, and runs both parts' bench, gate-level, coverage and
mutant checks again.
Row 63 is ``make signoff`` with the release bars on a clean clone of
021d365, which passed whole for both parts in 73.0 minutes. It gives the
grade's figures; the 850 MHz part's (+48.9 ps, +7.1 ps, 8,914 um2, 68,324
cells) are those of row 60 again.
Row 64 lays out both parts again on the 4.5:1 die with the 50 um bump array
and the mended BIST hand-over, the first row the 850 MHz part and the
second the grade, each signed off on main with ``--record``.
Row 65 lays both parts out again to meet three project checks that run 64's
layouts failed (views, ``clk`` spread, the grade's spare reach), the first
row the 850 MHz part and the second the grade, each signed off on main with
``--record``.
