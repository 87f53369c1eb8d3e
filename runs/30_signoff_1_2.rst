Run 30: layout and sign-off of release 1.2
==========================================

Release 1.2 adds 55 islands of spare cells and 12 revision bits, each a pair
of tie cells that a metal change can swap, to the function and floorplan of
release 1.1. ``make final`` at commit 3b09a77 built the layout from an empty
folder in 5 minutes 30 seconds, and ``make final`` in a second folder gave
the same DEF byte for byte. The outline, pins, rows and macro row are those
of 1.1 (run 25 kept the row).

.. image:: images/30_layout.png

Spares and revision cells
-------------------------

``flow/spares.tcl`` adds the islands after the placement's repair, from the
macro boxes, and pairs the revision cells. ``make check-spares`` on the
routed DEF lists them and measures the distance from every placed logic cell
to the nearest spare of each type::

    spares: 770 spares in 55 islands tied and open, 12 revision pairs read as expected
    spares: spare flops by cells between them and the port clk: 4 at 6, 74 at 7, 32 at 8, on 40 nets of which 40 are marked USE CLOCK
    spares: revision u_tap.u_version: 0x1 from 4 pairs, as expected
    spares: revision u_core.u_counters.u_id: 0x01 from 8 pairs, as expected
    spares: reach inv    max  28.43 um  99th percentile  24.52 um  407 cells beyond 25 um  (straight: max  20.11 um, 99th percentile  17.40 um)
    spares: reach flop   max  27.59 um  99th percentile  24.38 um  374 cells beyond 25 um  (straight: max  19.51 um, 99th percentile  17.35 um)

.. image:: images/30_spare_islands.png

The picture (``make spares-picture``) marks the islands in green over the
placed cells and numbers them. Islands 00 to 05 and 33 to 38 stand in the
row ends, which hold little logic apart from the ring node and counters in
the west end, and 39 to 54 along the band above the macros.

======================================  ===================  ===================
Figure                                  1.1 (run 22)         1.2 (this run)
======================================  ===================  ===================
Synthesized cells                       40,533               40,647
Starting utilization (floorplan)        54.92%               54.94%
Placed standard cells (taps aside)      60,078               60,774
Spare cells and their ties              none                 770 and 55 (1.36%)
Spare cell area                         none                 103 um2, 0.22 points
Revision tie cells                      none                 24 (12 pairs)
======================================  ===================  ===================

The revision pairs add 114 synthesized cells: the 24 tie cells, and the
gates of the IDCODE capture and the ID read that synthesis no longer folds
into constants. They add 0.02 points of starting utilization (6,426 against
6,419 um2 of cells at the floorplan stage).

Three faults of the first builds
--------------------------------

The first build left all 110 spare flops without a clock. The island script
skipped every pin that is not a signal pin, and a flop's CLK is a clock pin.
The sign-off's structure and constrained checks failed on them in a
sign-off run of that build (commit 4e14b04).

Joined to ``clk`` through the tree stage, the spare flops became sinks of
the tree builder, which gave the ``clk`` tree a tenth level and 68 ps more
insertion (mean 356 ps against 288). The port budgets count from the mean
insertion, so the flow-only ``scan_en`` paths into the TAP missed by 70 ps.
The tree stage now takes the spare flops off ``clk`` while the tree is
built, as it does the macros, and hangs each on the nearest ungated leaf
net (at most 73.8 um from its buffer).

Even then the insertion stayed 35 ps above the build without spare flops.
The islands had been added before the placement's repair, which then timed
the spare flops as endpoints and chose two cells differently, and the tree
builder came out otherwise. The islands now come after the repair, and the
revision pairs are kept (dont_touch) before it, since it removed one unloaded
tie cell. Every logic cell then leaves the placement stage where it stood
in the build without spares, and the tree came out with 288 to 319 ps of
insertion at SS.

Sign-off
--------

``make signoff-run`` at 3b09a77 (run 30) failed only the record, whose
figures were those of 1.1. ``signoff run signoff/kvs_slice.toml --record``
at fc24d16 (run 31) gave SIGNOFF PASS with 29 checks passed and wrote the
1.2 figures into ``signoff.csv``::

    PASS  structure    7 of 7 items passed, 50 s
    PASS  equiv        6 of 6 items passed, 191 s
    PASS  slack        96 of 96 items passed, 972 s
    PASS  drc          3 of 3 items passed, 1086 s
    PASS  mutants      2 of 2 items passed, 1133 s
    PASS  ir           2 of 2 items passed, 1215 s
    PASS  routing      6 of 6 items passed, 1358 s
    PASS  constrained  33 of 33 items passed, 1434 s
    figures: ... synth_cells=40647 ... cell_area_um2=8914.3 wire_length_um=8.3598e+05 power_mw=41.333 period_ns=1.176 setup_slack_ns=0.048932 hold_slack_ns=0.00712 timed_endpoints=97336 exceptions=23 ...
    SIGNOFF PASS kvs_slice: 29 passed; not applicable: frozen, antenna, levels, faults, record

=============================  =================  =================
Figure                         1.1 (run 22)       1.2 (run 31)
=============================  =================  =================
Setup slack, SS                +45.0 ps           +48.9 ps
Hold slack, FF                 +7.5 ps            +7.1 ps
Static IR drop, BIST power     1.86%              1.85% (12.95 mV)
BIST window power              40.44 mW           41.33 mW
Routed wire                    811,790 um         835,984 um
Cell area                      8,848 um2          8,914 um2
Timed endpoints                93,351             97,336
Exceptions                     22                 23
Mutants, all and control       28 of 30, 17/20    28 of 30, 17/20
=============================  =================  =================

The worst setup path is now out of the macros (``u_bucket_mem_1`` read data
into the item stage), and the ``scan_in[0]`` path into the TAP follows at
+54.9 ps (run 33). The timed endpoints rose by 3,985 because the shift mode
now times the 1,888 shadow flops behind the bypass write gates
(``constraints/shift.sdc``, run 28). A timer run with the sign-off's
database, SPEF and shift constraints found all 1,792 data shadow flops'
D pins timed, with a worst hold slack of +37.7 ps at FF. The extra exception
is the case on the write gates' enable pins. Power and wire grew with the
spare flops on the clock leaves and the islands' tie nets.

Project checks
--------------

``make signoff-checks`` ran on the same layout with run 30's extraction, four
jobs at a time beside the record run, in 34 minutes. Every check passed but
two, which were fixed and passed when run again:

- ``test-procedure-bad``: its bad case, a patch of the test note's chain
  table, no longer applied, because the 1.2 stitch flips the parity of
  chains 5 and 8. The patch now has the new context.
- ``views-check`` in shift mode: the integration top replays the block's
  shift constraints at its boundary and had no ``get_pins`` for the new
  case on the write gates. A case on the block's own pins is inside its
  view already, so the top now skips it.

=========================================  ==========================================
Check                                      Result
=========================================  ==========================================
clk register spread (sign-off extraction)  34.9 ps SS, 35.0 ps FF, budget 40 ps
Route usage                                fullest key channels M3 at 75.8%, under 90%
SLVT share                                 4.3% of 60,774 cells
Functional power                           33.0 mW
Lock bound                                 7 cycles, limit 8
Test procedure with routed delays          BIST at SS, flush at FF and SS, passed
=========================================  ==========================================

A clean clone
-------------

``make signoff`` on a clean clone of commit cf8343a, with the machine
otherwise idle, rebuilt the layout (its DEF has the same md5, a45f22f2, as
the build above), gave SIGNOFF PASS with the figures of run 31 and passed
all 16 checks, in 2,219 s::

    SIGNOFF PASS kvs_slice: 29 passed; not applicable: lock, frozen, antenna, levels, faults
    signoff-checks: every check passed in 791 s
    signoff: the sign-off and every check passed on build/kvs_slice/final/kvs_slice.def

Another ``make signoff`` on a clean clone of release 1.2, on an idle
15-core machine, also rebuilt the DEF byte for byte and passed with the
figures of run 31, in 69.5 minutes, of which the checks took 28. The time of
a whole ``make signoff`` is therefore given as 37 to 69.5 minutes, and that of
the checks as 13 to 28 minutes.

The lock is not applicable there, since the clone stands outside the
project's working copy. ``.ci/run`` in a clean clone of f3e058b with an
empty HOME passed in 7 minutes 34 seconds.

What was not run
----------------

The DRC deck ran on 104 of the die's 517 windows. No review draw with
``--seed 1`` was run for 1.2. The distance to a spare is measured from cell
centre to island cell centre and does not count the routes an ECO would
need.
