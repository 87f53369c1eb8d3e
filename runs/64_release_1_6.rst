Run 64: release 1.6, both parts laid out again on a 4.5:1 die and a 50 um bump array
====================================================================================

Release 1.6 changes both parts in every layer. Two RTL faults around memory
BIST are mended (a request taken on the edge on which the sequencer left
HOLD was served while the March held the macros, and STATUS read serving for
one cycle when a run ended), so the identity moves to revision 3 of the
850 MHz part (IDCODE 0x34B56001, ID 0x4B565303) and version 2 and revision
byte 0x82 of the grade (0x24B57001, 0x4B565382). The 850 MHz part is no
longer release 1.2's base layers with release 1.3's metal-only edit: both
parts are full-layer layouts of ``rtl/`` with one set of flow settings. The
same pass makes the die 4.5:1 and puts the supply on a 50 um bump array.

Outline
-------

The die was 466.020 x 106.920 um around the frozen 4.5:1 core, which is
4.359:1. The core stays at 461.700 x 102.600 um, and the die is now the
4.5:1 strip of the specification's die area, 473.508 x 105.224 um
(49,824.4 um2, goal 49,820 to 49,830). The core's corner stands at
(6.048, 2.160) um, on the pitches of the sites, tracks and macro pins, which
leaves 6.048 um west, 5.760 um east, 2.160 um south and 0.464 um north. The
floorplan check now holds the die's ratio and size::

    PASS  frozen outline: die 473.508 x 105.224 um, settings 473.508 x 105.224 um, core 461.700 x 102.600 um at (6.048, 2.160)
    PASS  aspect: die 473.508 x 105.224 um is 4.500:1 (core 4.500:1), target 4.5:1 within 1%

Bumps and grid
--------------

The old feed points put VDD at (12.5 + 50i, 12.5 + 50j) and VSS at
(37.5 + 50i, 37.5 + 50j), 20 and 18 points with a VDD bump 35.4 um from its
nearest VSS bump, which is no 50 um array. The bumps are now one 50 um array
from (12.5, 12.5), VDD and VSS in alternate columns, 10 of each. Each rail's
columns stand 100 um apart, so the supply runs up to 50 um along x, on M8 and
on the thin M6 straps.

The grid was found at placement with ``make ir-place`` (BIST power, typical
libraries, no clock tree), and checked by the sign-off on the routed layouts:

======================================================  ============  ===========  ===========
Grid (M9 under the bump columns in every row)           Part          VDD          VSS
======================================================  ============  ===========  ===========
M8 single straps, alternate rails 12.5 um apart         850 MHz       2.29%        2.94%
M8 pairs every 25 um, 0.5 um apart, channel M9 straps   850 MHz       2.40%        2.05%
the same, 1.0 um apart                                  850 MHz       2.43%        2.08%
the same, sign-off on the routed layout                 850 MHz       2.13%        1.99%
the same, sign-off on the routed layout                 1 GHz grade   3.01%        3.27%
M8 pairs every 12.5 um                                  850 MHz       2.03%        1.95%
M8 pairs every 12.5 um                                  1 GHz grade   2.56%        2.51%
and M7 every 5.4 um                                     1 GHz grade   2.35%        2.33%
and M5 every 2.7 um                                     1 GHz grade   1.86%        1.79%
and M6 every 2.7 um                                     1 GHz grade   2.06%        1.78%
and M5 and M6 every 2.7 um                              1 GHz grade   1.58%        1.75%
M8 pairs every 6.25 um                                  1 GHz grade   2.22%        2.25%
M8 pairs every 6.25 um and M6 every 2.7 um              1 GHz grade   1.78%        1.54%
======================================================  ============  ===========  ===========

With single M8 straps 12.5 um apart, each VSS bump sat between its rail's
straps and fed them through 12.5 um of M9, which carries all of the bump's
current; pairs with one strap of each rail on every bump row took VSS from
2.94% to 2.05%. A 0.5 um gap between the pair's straps left four router
markers (M8 needs 1.0 um beside a strap wider than 1.0 um). The grade's
first sign-off failed the drop at 3.01% and 3.27%, at a slew buffer and a
clock buffer at the ends of the key pin channels, where the grade draws 18%
more than the 850 MHz part. The denser signal-layer straps all cost routes:
M5 at 2.7 um overflowed M2 in global routing (11 gcells), M5 and M7 together
19, M5 and M6 133 and 177, and M7 at 5.4 um left shorts in the timing ECO's
routes. M8, which carries no signal, went to pairs every 6.25 um (80%
metal), and M5 to M7 keep 5.4 and 10.8 um.

Placement density
-----------------

At the old density of 0.60 both parts overflowed M2 in global routing in the
rows above ``u_bucket_mem_1`` (18 and 2 gcells, in two gcell columns at x
184.4 and 195.2 um under M5 supply straps, among about 230 hold buffers of
the bank inputs). At 0.56 the 850 MHz part routed; the grade kept one
overflow and 9 ps of setup at global routing, and at 0.58 it routed with
13 ps. The 850 MHz part keeps 0.56 and the grade takes 0.58. Once the
spares reached the port buffers (below), the same rows overflowed again in
the grade (17 gcells, and 4 at 0.56) and by one gcell in the 850 MHz part,
so both parts keep a reserve of 12% of M2 in global routing where they kept
15%.

Flow faults found on the way
----------------------------

- The clock ECO buffered six nets over their slew limit on the 850 MHz
  part and then stopped on a seventh that the new extraction showed. It now
  repairs in up to three rounds (``slew_eco_rounds``).

- ``make check-spares`` found four port buffers in the 850 MHz part's
  north-east corner 46 to 51 um from every spare type. The islands are
  placed after global placement, before the route stage adds those buffers
  beside their pins. The island layout now counts a buffer at every signal
  port, and the 850 MHz part got 62 islands where it had 58. The check then
  found a buffer of the route repair 26.19 um from the nearest inverter
  spare, with three more types just beyond 25 um, since the islands kept
  only 1.5 um of their reach for cells that later stages add. The 850 MHz
  part now keeps 3.0 um and has 69 islands (966 spares).
- With the hold margin of the grade's timing ECO at zero on the layout with
  a 15% M2 reserve, the ECO's seven hold buffers sent 1,208 nets back to
  the router, which left 96 markers and shorts. A margin just under zero
  padded nothing but left a hold miss of 1.7 ps on ``u_tap.dr_shift[39]``'s
  scan input at the flow's FF corner. With the 12% reserve the ECO at zero
  margin reroutes 120 nets without markers, so the margin stays zero. The
  setup repair of the ECO swaps no pins in both parts.
- The grade's sign-off found ``rst_n`` meeting logic with no buffer
  (``electrical``, ``port_buffers``). The route stage had left the port's
  lone hold buffer in place, and a later repair took it out. Such buffers
  are now kept from later repairs, like the new port buffers.

Result
------

Both parts passed the sign-off on main with ``--record``, which wrote their
figures into ``runs/signoff.csv``. The layouts are those of commit ace5c80
(850 MHz part) and be0948b (grade)::

    PASS  ir           2 of 2 items passed, 2272 s
    figures: bench_requests_per_kcycle=987 bench_march_start_ns=1077.5 bench_march_end_ns=4177.5 synth_cells=40613 die_area_um2=49824 core_area_um2=47370 cell_area_um2=8993.4 wire_length_um=8.3135e+05 power_mw=37.038 period_ns=1.176 setup_slack_ns=0.047898 hold_slack_ns=0.009908 timed_endpoints=97402 exceptions=23 excepted_endpoints=4748 max_delays_ns=1.176
    SIGNOFF PASS kvs_slice: 29 passed; not applicable: frozen, antenna, levels, faults, record

    PASS  ir           2 of 2 items passed, 1734 s
    figures: bench_requests_per_kcycle=987 bench_march_start_ns=1021.8 bench_march_end_ns=3661.8 synth_cells=40815 die_area_um2=49824 core_area_um2=47370 cell_area_um2=8957.5 wire_length_um=8.4276e+05 power_mw=44.348 period_ns=1 setup_slack_ns=0.00034 hold_slack_ns=0.009122 timed_endpoints=97238 exceptions=23 excepted_endpoints=4748 max_delays_ns=1
    SIGNOFF PASS kvs_slice_1g: 29 passed; not applicable: frozen, antenna, levels, faults, record

=====================================  ====================  ====================  ====================
Figure                                 ``kvs_slice`` 1.5     ``kvs_slice`` 1.6     ``kvs_slice_1g`` 1.6
=====================================  ====================  ====================  ====================
Die                                    466.020 x 106.920 um  473.508 x 105.224 um  473.508 x 105.224 um
Setup slack at SS                      +48.9 ps              +47.9 ps              +0.3 ps
Hold slack at FF                       +7.1 ps               +9.9 ps               +9.1 ps
Power at SS, BIST workload             38.45 mW              37.04 mW              44.35 mW
Drop, VDD                              1.96%                 1.50% (9.43 mV)       1.78% (11.2 mV)
Drop, VSS                              1.61%                 1.42% (8.97 mV)       1.58% (9.96 mV)
Placed standard cells                  60,774                61,075                60,938
Spare islands (spares)                 55 (825)              69 (966)              59 (826)
=====================================  ====================  ====================  ====================

The grade's setup closes with no margin to spare (+0.3 ps in func and bist,
+0.9 ps in capture), where release 1.4's layout had +32.1 ps; its timing
ECO aims at 5 ps on the router's extraction, which read 10.7 ps.

``make signoff-checks`` ran on both layouts while the at-speed sets were
still being built, so their pattern checks failed for want of a set and were
run again once the sets were in. Its views check failed on the grade with
every port about 340 ps off the flat block: the hand-off constraints no
longer call the sign-off helper, which had set every clock propagated as a
side effect, so the timing models were written with ideal clocks. With the
clocks propagated in ``flow/views.tcl`` the grade's eight views are within
30 ps of the flat block (28.1 ps outside the listed ports). Three misses
remain and stand in ``tb/pending``:

=============================  ==========================================  =====================
Check                          Seen                                        Target
=============================  ==========================================  =====================
grade, ``check-spares``        clkbuf_2_1__f__13946_ 26.84 um from the     25 um
                               nearest AOI22 spare
850 MHz, ``check-clocks``      clk spread 45.4 ps at SS, 28.6 ps at FF     40 ps (derived)
850 MHz, ``views-check``       req_data[194] setup 30.6 ps off the flat    30 ps
                               block at the slow corner
=============================  ==========================================  =====================

Beside the other jobs, the grade's first run of ``make
atspeed-patterns-sdf-ff`` stopped before its simulation finished ("job_0
has 0 closing lines"); run again alone it passed (0 of 48,368 bits differ,
537 s). The 850 MHz part's at-speed pattern checks, run once its set was in,
all passed with their bad twins (every pattern through the routed netlist,
0 of 66,397,172 bits differ; patterns 0 to 3 with SS and FF delays, 0 of
48,368).

At-speed sets of run 64 (``make atspeed-set``):

=====================================  ====================  ====================
Figure                                 ``kvs_slice``         ``kvs_slice_1g``
=====================================  ====================  ====================
Transition faults, spares apart        293,512               293,436
Fault coverage                         79.49%                79.32%
Test coverage, as the report rounds    100.00% (4 aborted)   100.00% (6 aborted)
Patterns, time at 100 MHz shift        5,491, 41.629 ms      5,059, 38.355 ms
=====================================  ====================  ====================


What was not run
----------------

- ``make signoff`` on a clean clone, and the sign-off under the release
  bars (``--release``), were not run for release 1.6.
- Stuck-at coverage (``make fault-coverage``) was not graded on the new
  netlists.
- The review draw of the mutants (``--seed 1``) was not run on release
  1.6's RTL.
- The grade was not laid out again with the 850 MHz part's spare reach
  margin, so its ``make check-spares`` fails on one clock buffer 26.84 um
  from the nearest AOI22 spare (listed in ``tb/pending``).
- The new bench tests were run with Verilator seed 1 and in the simulator,
  and in the sign-off's gate-level runs from four starts.
