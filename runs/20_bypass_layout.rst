Run 20: the layout of release 1.1
=================================

Release 1.1 adds the macro bypass (``doc/spec.rst``, "Macro bypass") at the
frozen outline. Synthesis gives 41,045 cells with 1,901 more flops than
release 1.0, and the starting utilization rises from 52.95% to 54.92%. This
record covers the layouts that led to the one built by ``make final`` at
commit f6605cf, and its sign-off (``make signoff-run`` at commit 22853d7,
report in ``build/signoff/kvs_slice``).

Scan mode port paths
--------------------

The first layout read -230.7 ps at the tree stage, on paths from the
``scan_mode`` port through the bypass select into write-back::

    The worst path runs from scan_mode to u_core.u_writeback.s7_result\[192\]$_DFF_P_/D, with slack -230.716.

No sign-off mode has these paths, since each holds ``scan_mode`` by case
analysis. The flow's constraints now cut them
(``set_false_path -from [get_ports scan_mode]`` in ``constraints/flow.sdc``),
and the next layout routed at +14.5 ps on the flow's estimate.

Clock spread
------------

A sign-off of that layout (slack, clocks and electrical only) passed, but
``make check-clocks`` read 52.3 ps of ``clk`` register spread at SS against
the derived budget of 40 ps. The late side was one subtree under a loaded
level-5 buffer beside K0 (+25 to +28 ps at the tree stage) and the single
flops behind the bypass match gates (+20 to +28 ps). The early side was
leaves that the lift had taken a whole level too far (-17 to -25 ps). The
tree stage's estimate predicts each leaf's routed arrival within 4.6 ps (one
standard deviation), but single leaves moved by up to 15 ps.

=============================================  ==========  ===========  ================
Trial                                          Tree stage  Routed, SS   Result
=============================================  ==========  ===========  ================
no trim                                        46.3 ps     52.3 ps      over budget
trim before the repairs                        41.0 ps     43.1 ps      over budget
trim after the repairs                         35.1 ps     \-           43 route overflows
trim after the repairs, then hold repair       35.1 ps     42.3 ps      over budget
lift at twice the lateness                     48.4 ps     \-           route failed
lift at 1.5 times, else size up                37.8 ps     46.6 ps      over budget
the same, then threshold swaps when routed     37.8 ps     32.3 ps      kept
=============================================  ==========  ===========  ================

The kept flow trims after the tree repairs and adds a stage on the routed
layout, ``5_3_clock_eco``, that swaps late leaf buffers to SLVT and early ones
to RVT on the flow's own extraction, with no cell or wire moved. Applied to the
"hold repair" trial it also reached 34.7 ps, but left 0.8 ps of hold at FF.
The same stage found ``ring_out_data[41]`` at 439 ps of slew against 320 ps,
which the router's estimate had missed on the wire across the strip, and
buffered it as a routed ECO (2.6 s of detailed routing, no marker).

::

    clock eco: 54 cells swapped, margin 10 ps
    clocks: clk      slow  11291 registers, insertion min  291.1 max  323.4 mean  300.3 ps, skew  32.3 ps
    clocks: clk      fast  11291 registers, insertion min  164.4 max  197.7 mean  173.2 ps, skew  33.4 ps
    clock eco: load_slew18982/A over its slew limit, buffered by eco_slew_126181 69.8 um from its driver
    final: 0 slew, 0 load and 0 fanout violations

Sign-off
--------

``make signoff-run`` gave 29 checks passed and failed only ``record``, whose
figures are those of release 1.0 (``runs/signoff.csv``), so the run is not a
SIGNOFF PASS until ``signoff run --record`` writes the 1.1 figures::

    fail cell_area_um2: 8848, recorded as 7602.4 (within 152)
    fail power_mw: 40.443, recorded as 37.792 (within 0.756)
    fail synth_cells: 40533, recorded as 35266 (within 705)
    SIGNOFF FAIL kvs_slice (not signed off): 29 passed; failed: record

=====================================  ===============  ===============
Figure                                 1.0 (run 17)     1.1 (this run)
=====================================  ===============  ===============
Setup slack, SS                        +67.1 ps         +45.0 ps
Hold slack, FF                         +10.4 ps         +7.5 ps
Cell area                              7,602 um2        8,848 um2
Synthesized cells                      35,266           40,533
Power in the BIST window               37.79 mW         40.44 mW
Wire length                            840,161 um       811,790 um
Mutants caught                         29 of 30         passed, survivors 4 and 11
=====================================  ===============  ===============

The mutant draw left two survivors of all mutants and three control
survivors (94, 101 and 103, as in release 1.0). Survivor 4 is the write buffer's forward
bit of release 1.0. Survivor 11 holds the enable of a bypass match gate at 1,
which only clocks that one flop in functional mode, where its input is 0, and
in scan mode the gate is open anyway, so no bench run tells it apart. A test
for it is open.

What was not run
----------------

- ``make signoff-checks`` on this layout (the project's checks, route usage,
  ``make check-clocks`` on the sign-off's extraction, functional power, the
  views and their check), ``signoff run --record``, ``--release`` and the
  review run with ``--seed 1``.
- The 32.3 ps spread is the flow's extraction. The sign-off's own extraction
  of the first layout read 1.2 ps more than the flow's, so ``make
  check-clocks`` is expected near 33 ps, but was not run.
