Run 65: release 1.6 laid out again with its three project checks met, and signed off from a clean checkout
==========================================================================================================

Run 64 laid out both parts of release 1.6 and signed them off on main, but
three of the project's checks failed on those layouts: the 850 MHz part's
``clk`` spread (45.4 ps at SS against the derived 40 ps), the grade's spare
reach (a clock buffer 26.84 um from the nearest AOI22 spare, against 25 um)
and one port of the 850 MHz part's timing views (``req_data[194]``, 30.6 ps
against the stated 30 ps). This run finds the cause of each, mends it in the
flow of both parts, lays both parts out again in every layer and signs them
off. The RTL, the die, the bumps and the grid are those of run 64, and so is
the identity of each part.

Causes and fixes
----------------

``req_data[194]`` in the 850 MHz part's views
   The port's first cell was a hold buffer (HB1xp67) 85 um from the pin,
   kept there because the route stage leaves a port with a lone buffer,
   inverter or delay cell as it is. A timing view lumps the pin's wire into
   one capacitance (18.7 fF in the view), and the flat block drives it as a
   distributed wire (102.8 ps slew at the pin, 134.7 ps at the buffer). The
   gap followed that wire in both parts: ``tms`` (INVx2, 100 um) read
   27.7 ps off, ``tdi`` (BUFx4f, 83 um) 26.0 ps, ``req_data[9]`` (INVx1,
   55 um) 15.2 ps; in the grade ``tdi`` (BUFx3, 91 um) 28.1 ps. That is
   about 0.3 ps for each um of the pin's wire. The route stage now puts a
   BUFx4 at the pin of an input whose lone cell lies more than 40 um away
   (``port_cell_reach``), 151 ports in the 850 MHz part and 127 in the
   grade. At 20 um (254 and 228 ports) the final global route overflowed M2
   above the bucket macros (1 and 18 gcells), so 40 um was taken, which
   leaves at most about 12 ps to the wire.

``clk`` spread of the 850 MHz part
   Two groups of leaves set it, as the flow's extraction at the clock-ECO
   stage showed. The tree stage's trim had put delay cells in front of five
   leaves of the ``s4`` gate's subtree (``u_core.u_bucket.u_s4_gate``),
   chosen on the placement estimate; once routed these leaves were 14 to
   20 ps late, and the threshold swaps could not help, since the leaves and
   delay cells were SLVT already. One leaf of 16 registers
   (``clkbuf_leaf_88_clk``) stayed 19 to 20 ps early after its swap to RVT.
   The clock ECO now trims on the routed wires after its swaps: a late leaf
   behind a delay cell of the trim loses the cell where that brings it
   closer to the mean, and an early leaf gets the delay cell that brings it
   closest, placed and routed as an ECO. In the 850 MHz part it took out
   four delay cells (15.6 to 18.0 ps each) and delayed two early leaves
   (``clkbuf_leaf_88_clk`` by a BUFx16f, to +0.6 ps, and the bypass access
   gate of ``u_key_mem_1`` by a BUFx12f). The spread at that stage fell from
   41.1 to 21.6 ps. The grade needed no trim (23.4 ps after its swaps).

Spare reach of the grade
   The grade's islands kept 1.5 um of their 25 um reach for cells that later
   stages add, the 850 MHz part's 3.0 um since run 64. Both parts now keep
   3.0 um (``spare_reach_margin`` in ``flow/settings.tcl``). The grade's
   placement changed with it: 66 islands with 924 spares (1.91% of the logic
   cells) in place of 59 with 826.

Two faults found on the way
---------------------------

Padding in the timing ECO
   On the grade's new base, which met hold by 10.0 ps, the ECO's hold repair
   at a margin of 0 still padded 11 endpoints that met hold narrowly. Five
   of the buffers landed in the pin channel beside ``u_bucket_mem_1``, the
   575 nets around them went back to the router, and it left 388 markers on
   M6 there (shorts, end-of-line and cut spacing, x 180 to 182 um, y 0 to
   40 um), so the extraction refused the layout. The ECO now repairs hold to
   a margin just under 0 (-0.001 ps), where the repair pads nothing; it
   still repairs any real hold miss.

Port buffer and dont_touch
   The first form of the port buffer step marked the lone cell dont_touch
   before moving it behind the new buffer, and the database refused to
   disconnect it. The mark is now set after the move.

Two check faults, found by the checks on the new layouts
--------------------------------------------------------

``make scan-capture`` on the grade
   The capture map follows each chain through buffers and inverters, and
   failed at chain 1 position 135 with "0 chain elements follow": the
   grade's route repair had put a CKINVDCx20 (a clock inverter) on that hop,
   which the map did not take for an inverter. The map and the floorplan
   check's chain tracing now follow CKINV cells as inverters; the capture
   then passed (24,120 flop states of 2 patterns match the RTL).

``make test-procedure-sdf-bist_ss`` on the 850 MHz part
   One timing check violation: the SI of ``u_core.u_counters.counter[4][3]``
   changed 21 ps before its clock edge, at 10.6 ns, with SE low. That flop
   is the first ``clk`` flop of chain 1, behind the lockup latch on
   ``ring_clk``, which in the BIST procedure passes the ring flops' values at
   ``ring_clk``'s phase. The kit's scan flop models check D, SE and SI under
   conditions that cover every state in which the pin is selected and again
   without a condition; the unconditional check fired on a pin that the
   flop ignores. The cell models now keep only the conditional checks of a
   pin that has them, and the same run reports no violation. ``make
   scan-flop-checks`` shows with one flop and SDF limits that a change of the
   selected pin 10 ps before the edge is reported (SI with SE high, D with SE
   low) and one of the other pin is not, and ``make scan-flop-checks-bad``
   sees the kit's model report SI with SE low.

Layout
------

====================================  ========================  ========================
Stage figure                          ``kvs_slice``             ``kvs_slice_1g``
====================================  ========================  ========================
Port buffers (far input ports)        265 (151)                 232 (127)
First global route                    0 overflow                24 overflow
Final global route                    0 overflow, +22.8 ps      0 overflow, -2.4 ps
Detailed route                        0 markers                 0 markers
``clk`` spread at the clock ECO       41.1 -> 21.6 ps           37.4 -> 23.4 ps
ECO base, router's extraction         +48.8 ps / +7.3 ps        +12.0 ps / +10.0 ps
ECO edits                             none                      none
====================================  ========================  ========================

.. image:: images/65_layout.png

.. image:: images/65_grade_layout.png

Sign-off
--------

Both parts with ``signoff run ... --record`` on main, the 850 MHz part at
0aefaae and the grade at f8dd7bb, which changed only the specification (the
850 MHz part's record was then not yet committed)::

    SIGNOFF PASS kvs_slice: 29 passed; not applicable: frozen, antenna, levels, faults, record
    figures: ... cell_area_um2=8970.1 wire_length_um=8.3328e+05 power_mw=37.221 period_ns=1.176 setup_slack_ns=0.044148 hold_slack_ns=0.006323 ...
    PASS  ir  drop/VDD 1.5027 % (at most 2.4), 9.47 mV; drop/VSS 1.4503 %, 9.14 mV
    SIGNOFF PASS kvs_slice_1g: 29 passed; not applicable: frozen, antenna, levels, faults, record
    figures: ... cell_area_um2=9034.9 wire_length_um=8.4842e+05 power_mw=44.663 period_ns=1 setup_slack_ns=0.006427 hold_slack_ns=0.009772 ...
    PASS  ir  drop/VDD 1.6259 % (at most 2.4), 10.2 mV; drop/VSS 1.526 %, 9.61 mV

=====================================  ====================  ====================  ====================  ====================
Figure                                 ``kvs_slice`` 64      ``kvs_slice`` 65      ``kvs_slice_1g`` 64   ``kvs_slice_1g`` 65
=====================================  ====================  ====================  ====================  ====================
Setup slack at SS                      +47.9 ps              +44.1 ps (capture)    +0.3 ps               +6.4 ps (capture)
Setup slack at SS, func and bist       +47.9 ps              +44.6 ps              +0.3 ps               +9.3 ps
Hold slack at FF                       +9.9 ps               +6.3 ps               +9.1 ps               +9.8 ps
Power at SS, BIST workload             37.04 mW              37.22 mW              44.35 mW              44.66 mW
Drop, VDD / VSS                        1.50% / 1.42%         1.50% / 1.45%         1.78% / 1.58%         1.63% / 1.53%
Placed cells                           61,075                60,958                60,938                61,975
``clk`` spread at SS (check-clocks)    45.4 ps               23.9 ps               33.0 ps               25.7 ps
Spare reach, largest                   24.52 um              24.52 um              26.84 um              22.63 um
Views, largest unlisted gap            30.6 ps               18.5 ps (tdi)         28.1 ps               27.9 ps (tms hold)
=====================================  ====================  ====================  ====================  ====================

The grade's worst setup path is an input path, ``scan_in[0]`` to the SI of
``u_tap.dr_shift[39]`` (+9.3 ps in func), and in capture mode +6.4 ps.

Project checks
--------------

``make signoff-checks`` on each working layout: the grade's passed but for
the capture map (above), which then passed alone; the 850 MHz part's failed
on the BIST procedure's timing check (above) and passed whole once the cell
models were mended. The three checks of run 64's misses::

    clocks: clk skew 23.9 ps at the slow corner, budget 40.0 ps           (kvs_slice)
    clocks: clk skew 25.7 ps at the slow corner, budget 40.0 ps           (kvs_slice_1g)
    spares: PASS, 924 spares in 66 islands tied and open, 12 revision pairs read as expected   (kvs_slice_1g)
    views-check: every port of 8 views within 30 ps of the flat block, 15 listed differences seen   (both parts)

The grade's ``tms`` hold reads 27.9 ps pessimistic through the views at the
slow corner (212.0 against 239.9 ps flat), as close to the 30 ps as run 64's
worst port (28.1 ps). Its port buffer stands 6.2 um from the pin, so the
pin's wire is not the cause, and the cause was not found. No view reads
hold more than 4.7 ps optimistic in the 850 MHz part or 9.2 ps in the grade
(``ring_out_valid``), both at the slow corner.

Test figures
------------

``make fault-coverage`` and ``make scan-pattern-set`` on each part's
stitched netlist in the working build, and the at-speed sets of the release
run below (the grade's also in the working build, byte for byte the same;
the working build's 850 MHz set was run 64's, 5,491 patterns, every one of
which matched this run's routed netlist):

=====================================  ====================  ====================
Figure                                 ``kvs_slice``         ``kvs_slice_1g``
=====================================  ====================  ====================
Stuck-at faults, spares apart          309,028               308,562
Stuck-at fault / test coverage         90.98% / 98.98%       90.90% / 98.66%
Stuck-at patterns, time at 100 MHz     2,618, 19.826 ms      2,510, 19.008 ms
Transition faults, spares apart        293,512               293,436
At-speed fault / test coverage         79.49% / 99.998%      79.32% / 99.997%
At-speed patterns, time at 100 MHz     5,450, 41.319 ms      5,083, 38.537 ms
=====================================  ====================  ====================

Review draw of the mutants
--------------------------

``signoff run signoff/<part>.toml --only mutants --seed 1`` on release 1.6's
RTL, each with its own ``--out``: 26 of 30 and 20 of 20 in both parts (27 of
30 and 20 of 20 on release 1.5's RTL, run 62). Survivors 4, 8 and 19 are
those of earlier draws. Survivor 22 is new: ``rtl/kvs_core.sv:344``, the
write buffers' empty flag stuck at 1 in ``drained``, whose expression
release 1.6 changed. With it the BIST sequencer may leave HOLD while a write
buffer still holds a row; the bench's runs around a BIST start did not show
it, and it is not answered.

Release run
-----------

``make signoff SIGNOFF_OPTIONS=--release`` on a clean clone of ec3fb50 with
the lock beside it passed whole in 6,110 s (101.8 minutes), 54 minutes for
each part; CI, the review draw of the mutants and the 850 MHz part's checks
ran beside its first 40 minutes. Both layouts came out byte for byte as in
the working build (``final/kvs_slice.def``, ``.gds`` and ``.v`` of each
part), and so did both stitched netlists::

    SIGNOFF PASS kvs_slice: 30 passed; not applicable: frozen, antenna, levels, faults
      atspeed-coverage: PASS, test coverage 100.00% and fault coverage 79.49%, report in build/atspeed_coverage/report.txt
      pattern-set: PASS, 5450 patterns, 41.319 ms at 100 MHz, 155 s
    signoff-checks: every check passed in 1178 s
    signoff: the sign-off and every check passed on build/kvs_slice/final/kvs_slice.def
    SIGNOFF PASS kvs_slice_1g: 30 passed; not applicable: frozen, antenna, levels, faults
      atspeed-coverage: PASS, test coverage 100.00% and fault coverage 79.32%, report in build/kvs_slice_1g/atspeed_coverage/report.txt
      pattern-set: PASS, 5083 patterns, 38.537 ms at 100 MHz, 147 s
    signoff-checks: every check passed in 1350 s
    signoff: kvs_slice kvs_slice_1g built, signed off and checked in 6110 s

Under the release bars the record check compares the figures with
``runs/signoff.csv`` and passed in both parts. The at-speed reports are the
same, line for line, as the working build's; the grade's set is byte for
byte the same, and the 850 MHz part's has 5,450 patterns where run 64's set
had 5,491.

What was not run
----------------

- The stuck-at grading (``make fault-coverage``) is not part of ``make
  signoff``; it ran once on each working build, whose stitched netlists the
  release run rebuilt byte for byte.
- The routed netlists were not simulated with the kit's unconditional scan
  flop checks and the conditional ones side by side.
