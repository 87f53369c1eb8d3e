Run 21: stuck-at coverage of release 1.1, third grading
=======================================================

This run grades the stitched netlist of release 1.1 again, with the macro
bypass select (``u_core.u_counters.macro_bypass_q``) held at 1 in every
pattern as in run 19. The netlist and chain list are those of run 19's
grading, copied outside the tree. It is the third attempt at the targets of
90% fault coverage and 95% test coverage, after run 19's first grading and
its six-run grading. Run 10's grading of release 1.0 is not counted. Both
targets are met, with fault coverage 90.71% and test coverage 98.83%.

Cause
-----

Run 19's six-run grading left 11,783 faults untried at the time limit and
7,856 aborted at 1,000 conflicts. The solver was measured on the model of
this netlist, where the 8,192 random patterns leave 72,879 faults, before
anything was changed.

The solver time was spent on work that other parts had already done. Each
of the six parts simulated only its own patterns, and a batch of 64 patterns
detected between 798 and 5,346 faults across the whole list. A part dropped
only its own sixth of these, so the other five parts targeted the rest again.
One part of six, profiled for 420 s, targeted 1,944 faults and wrote 429
patterns. Of that time the solver took 196 s, and building the clauses in
Python and loading them into the solver took 171 s, because every net was encoded in two rails for three
values although capture has no unknown. The simulation of a batch took
0.34 s.

Aborted faults were few but costly. In a random sample of 150 faults left by
the random patterns, 99 were detected in 0.09 s each, 37 were proved
untestable in 3 ms each and 14 were aborted in 1.6 s each, which is 72% of
the sample's 31 s. At 10,000 conflicts 4 of the 14 were detected and 5
proved untestable, all instances of about 40,000 clauses that needed 1,400
to 4,200 conflicts. The 5 left had 160,000 to 1.6 million clauses.

The TAP faults were cheap. The seven in the sample were proved untestable in
1 ms or less each. They were untried in run 19 only because ``u_tap`` comes
last in the netlist, and so last in each part's queue.

More random patterns would not pay for themselves. 32,768 patterns leave
68,249 faults and 131,072 leave 64,279, at 20 s and 147 s more. The reworked
solver below removes faults at about 240 a second in its first minutes, so
``FAULT_PATTERNS`` stays at 8,192.

Changes to the checks
---------------------

``checks/fault_topoff.py`` now works in this order:

1. It simulates the model with every free input unknown to find the nets
   that constants hold (``scan_mode``, ``scan_en``, ``trst_n``, the clocks,
   the pinned select and the flops that reset clears). A fault whose site
   holds its stuck value, or whose every path to a chain flop or output
   passes a gate that constants hold, is proved untestable without the
   solver. A site that constants hold at the other value is left to the
   solver, since the fault can release the constants it drives.
2. It targets the faults left at ``TOPOFF_BUDGET`` conflicts in rounds of 32
   faults for each of ``FAULT_THREADS`` processes. After each round the
   round's patterns are simulated over the whole fault list, so every process
   skips what another's patterns detected. A net that can never be unknown
   takes one variable in place of two rails.
3. It targets the aborted faults again at ``TOPOFF_RETRY_BUDGET`` conflicts
   (10,000 by default), smallest instance first.

Each fault's random fill is seeded from ``FAULT_SEED`` and the fault's
number, and a round is a fixed run of the queue, so the result depends on
the seed and ``FAULT_THREADS`` but not on which process finishes first. A
second run of the solver with the macros unknown, on six processes, wrote the
same status and the same 376 pattern, cube and status files. The
make rule runs one solver command for each macro treatment and writes
``topoff_unknown.txt`` and ``topoff_controlled.txt`` with their pattern
folders, and ``make scan-pattern-set`` reads those.

The proofs were checked three ways. No fault proved untestable in either
model is detected by 131,072 random patterns. Of 240 faults proved by the
solver with the macros controlled, picked at random, the earlier two-rail
encoding at 10,000 conflicts proved 204 and aborted 36, and detected none.
Of 33 faults proved by constants, 32 were proved again by the earlier
solver and the last was aborted at 100,000 conflicts.

``make fault-coverage-bad`` passes (49 s). The planted term of
``redundant.v`` is still proved by the solver, and the ten faults behind the
pinned flop of ``pinned.v`` are now proved by constants. A fourth netlist,
``wide.v``, is an AND of 24 inputs whose 80 faults that random patterns miss
the solver must detect with patterns of its own. It passes with 80 solver
patterns, and with no solver time it grades 11.11% and fails.

Coverage
--------

The grading ran at commit 1b1eb71 on six processes and took 18 minutes 11
seconds. Neither solver run reached its time limit.

.. code-block:: text

   make fault-coverage FAULT_NETLIST=/var/cache/kvs_slice/cov3/in/3_3_stitch.v \
        FAULT_CHAINS=/var/cache/kvs_slice/cov3/in/scan_chains.txt FAULT_THREADS=6 \
        TOPOFF_S=3600 TOPOFF_CONTROLLED_S=2400

::

    fault-topoff: 13290 patterns, 25991 faults proved untestable (4005 by constants), 5 aborted past 10000 conflicts, 0 untried at the limit of 3600 s, 585 s
    fault-topoff: 2 patterns, 23978 faults proved untestable (4005 by constants), 2 aborted past 10000 conflicts, 0 untried at the limit of 2400 s, 462 s
    fault-coverage: total                                307692   279120   232237    25991        5        0     2576    23978     1292        2    90.71    98.83
    fault-coverage: unknown captured bits 0 of 99057664 (0.000%), unknown output bits 0 of 1343488, flops that capture an unknown 0 of 12092
    fault-coverage: PASS, test coverage 98.83% and fault coverage 90.71%, report in build/fault_coverage/report.txt

The first solver run (macros unknown) took 133 faults to the second budget
and left 5 aborted. The second run (macros controlled) took the 23,982
faults that the first left and proved all but 4 of them untestable.

====================  =======  ===============  ===============  ==========================================
Unit                  Faults   Run 19, fault %  Run 21, fault %  Held back in run 21 by
                               and test %       and test %
====================  =======  ===============  ===============  ==========================================
u_core                151,180  93.99, 95.59     94.48, 99.76     7,278 untestable, 1,062 without a path
u_key_mem_0 to 3      64,498   86.1 to 88.2,    87.07 to 88.71,  1,745 to 1,805 untestable in each, about
                               86.3 to 88.5     96.21 to 97.56   300 of them only with the macros unknown
u_bucket_mem_0 to 3   44,916   82.8 to 84.2,    87.65 to 88.64,  1,255 to 1,381 untestable in each
                               86.5 to 87.5     97.92 to 98.67
u_meta_mem_0 to 3     16,078   80.7 to 88.8,    91.12 to 96.93,  115 to 165 untestable and up to 260
                               82.8 to 90.3     93.81 to 100.00  without a path in each
u_ring_node           14,156   \-               91.64, 100.00    1,184 untestable
u_tap                 8,588    52.72, 53.96     52.72, 100.00    3,864 untestable under Test-Logic-Reset
top level             5,924    \-               88.32, 100.00    672 untestable
u_mbist               1,458    \-               93.42, 100.00    94 untestable
u_ring_bridge         838      \-               97.14, 100.00    24 untestable
u_rst_sync_core       36       \-               36.11, 100.00    17 untestable, 6 without a path
u_rst_sync_ring       20       \-               25.00, 100.00    9 untestable, 6 without a path
total                 307,692  89.19, 90.90     90.71, 98.83     25,991 untestable, 5 aborted, 0 untried
====================  =======  ===============  ===============  ==========================================

Run 19's record gives only the rows with a figure in its first column.
Untestable counts the faults proved with the macros unknown. The test
coverage leaves out the 23,978 faults proved untestable with the macros
controlled and the 1,292 without a path.

What the solver proves and aborts
---------------------------------

Every fault was tried. Of the 25,991 faults proved untestable with the macros
unknown, 4,005 were proved by constants and 21,986 by the solver. Freeing
one held input at a time in the model shows which constant carries the
4,005. ``trst_n`` low carries 1,751 of them, 1,744 in ``u_tap``. The bypass
select carries 2,128, in ``u_core`` (357) and the key and bucket collars
(about 300 and 145 in each), and ``scan_en`` low carries 104.

With the macros controlled, 5,123 of the solver's proofs are of faults on
the read path downstream of a macro output, which the bypass cuts off in
capture. They sit in the key collars (2,536 over four), the bucket collars
(1,285), ``u_core.u_writeback`` (546), ``u_core.u_bucket`` (504),
``u_core.u_item`` (115) and the meta collars (137). The remaining proofs
were not sorted by cause.

The faults aborted at 10,000 conflicts are 5 with the macros unknown, 2 in
``u_core.u_bucket`` and 3 in ``u_core.u_writeback``, and 2 with the macros
controlled, both in ``u_core.u_bucket``. They count as undetected.

Test coverage is held back by 3,302 faults that only the macros controlled
make detectable: 2,011 proved untestable with the macros unknown and 1,284
whose only path leads to a macro input. Most are in the four key memory units (1,872)
and ``u_core`` (343).

Units under 90%
---------------

Every top-level unit is above 93% test coverage. These units are under 90% fault
coverage, because of faults proved untestable, not faults left aside:

- ``u_tap`` (52.72%). Capture holds ``trst_n`` low, so the TAP controller
  stays in Test-Logic-Reset and never enables its data register paths, as
  run 10 found. 1,744 of its 3,864 untestable faults are proved by that
  constant alone.
- ``u_rst_sync_core`` and ``u_rst_sync_ring`` (36.11% and 25.00%).
  ``scan_mode`` bypasses the reset synchronizers.
- The key collars (87.07% to 88.71%) and bucket collars (87.65% to 88.64%).
  The bypass cuts off the macro read data in capture, and its select holds
  parts of the collar logic. About 300 faults in each key collar are
  detectable only with the macros controlled.
- The top level (88.32%). 672 faults proved by the solver, not sorted by
  cause.
- ``u_core.u_hash`` (89.77%, inside ``u_core``). 1,890 faults proved by the
  solver and 950 without a path.

Pattern set
-----------

The pattern set was written again from this grading and simulated on the
routed netlist of run 22 (the layout of run 20, rebuilt), with the
grading's folder copied into the main build, whose stitched netlist and
chain list are the same files::

    make scan-pattern-set
    make scan-patterns-all scan-patterns-all-bad PATTERN_NETLIST=build/kvs_slice/final/kvs_slice.v PATTERN_JOBS=4
    make -j2 scan-patterns-sdf PROCEDURE_NETLIST=build/kvs_slice/final/kvs_slice.v \
         PROCEDURE_SPEF_DIR=build/signoff/kvs_slice/parasitics STA_THREADS=1

::

    pattern-set: 13290 cubes of 15 to 524 care bits merged into 1240 patterns, 5 s
    pattern-set: the final 2562 patterns detect 279120 faults, the coverage run 279120, 33 s
    pattern-set: PASS, 2562 patterns, 19.402 ms at 100 MHz, 71 s
    scan-patterns-all: PASS, 2562 patterns in 4 jobs, 31358880 bits compared, 0 differ, longest job 68 s
    scan-patterns-all-bad: PASS, the check failed as it should: 2562 patterns in 4 jobs, 31358880 bits compared, 1273 differ, longest job 69 s, in job_0, job_1, job_2, job_3

================================  ==================  ==================
Figure                            Run 19              Run 21
================================  ==================  ==================
Patterns                          2,229               2,562 (1,085
                                                      merged, 796 solver,
                                                      681 random)
Faults detected by the set        266,104 (86.48%)    279,120 (90.71%)
Test cycles                       1,688,109           1,940,190
Test time at 100 MHz shift        16.88 ms            19.40 ms
Unload bits masked                0                   0
Routed netlist, bits compared     27,282,960, 0       31,358,880, 0
and differing                     differ              differ
One flop input tied               1,101 differ        1,273 differ
================================  ==================  ==================

The set detects exactly the faults of the grading. The bad case ties the D
input of ``u_bucket_mem_0.u_collar.addr_q[0]``, which the first pattern
tests, and every job then differs. ``doc/test_note.rst`` gives the set's
figures and the order of events for the tester.

Patterns 0 to 3 of the set ran on the routed netlist with delays from the
sign-off's parasitics, written by the SDF writer that now carries the set
and reset arcs (run 22): FF delays of the shift mode and SS delays of the
capture mode, shift and capture at 100 MHz with the three clocks in one
phase. Both annotated every cell and the 12 macro shells::

    scan-patterns-sdf-ff: PASS, 4 patterns in 1 jobs, 48960 bits compared, 0 differ, longest job 400 s
    scan-patterns-sdf-ss: PASS, 4 patterns in 1 jobs, 48960 bits compared, 0 differ, longest job 393 s
    [tchk] timing checks (report-only, unit 1ps): 0 violation(s) on 0 instance(s)

The simulator's annotation line also reports 12,092 negative timing check
windows as infeasible, one for each scan flop, which it then checks against
a looser limit. Their effect on these runs was not examined.

What was not covered
--------------------

- Fault coverage clears its floor by 0.71 points, and every fault left is
  proved untestable in this capture model but 5. More margin would need the
  macro read path or the remaining macro inputs observed in capture, which is
  a design change.
- The pattern set's timed sample is 4 patterns at each corner, and capture
  was pulsed with the three clocks together at 100 MHz.
- Most of the solver's proofs were not traced to a cause. The proofs were
  checked on samples and against random patterns, not one by one.
- The retry budget is exercised only by the full grading. No small netlist
  has a fault that aborts at 1,000 conflicts.
