Run 59: at-speed pattern sets of both parts
===========================================

Both parts closed capture at the core period, but their pattern sets
targeted stuck-at faults with one slow capture pulse. The project's fault
simulator and solver now grade transition faults by launch on capture, and
each part has a compacted at-speed set that runs through its routed netlist.

What was built
--------------

``fault_model.py --launch-clock clk`` writes a two-frame model: only flops
whose clock traces to ``clk`` capture, flops of ``ring_clk`` and TCK hold
their load, inputs hold their levels and outputs are not observed. The
fault list is the stuck-at sites of the ``clk`` domain (the ``clk`` flops,
the logic cells on a path from or to them, and their clock gates), each
taken as slow-to-rise and slow-to-fall, unused spares apart.
``fault_sim --launch`` simulates the good first frame and injects each
fault in the second only where the first frame set the site to its initial
value. ``fault_topoff.py --launch`` encodes both frames for the solver,
with budgets in conflicts and a fixed order, so a rerun gives the same set.
``scan_pattern_tb.sv`` gives ``clk`` alone two pulses one core period apart
after ``scan_en`` has been low for 10 ns, and fails a run whose pulses are
not exactly the part's period apart.

The make targets are ``atspeed-coverage``, ``atspeed-pattern-set``,
``atspeed-patterns-all`` and ``atspeed-patterns-sdf-ss`` / ``-ff``, each
with its ``-bad`` twin, and ``PART=kvs_slice_1g`` for the grade. ``make
signoff`` runs the grading beside each part's back end and sign-off, and
the pattern runs join ``make signoff-checks``.

Figures
-------

=========================================  ===================  ===================
Figure                                     850 MHz part         1 GHz grade
=========================================  ===================  ===================
Netlist graded                             ``3_3_stitch_eco.v``  ``3_3_stitch.v``
Transition faults, unused spares apart     293,934 (+110)       290,234 (+116)
Detected                                   232,802              229,975
Fault coverage                             79.20%               79.24%
Test coverage                              99.997%              99.997%
Proved untestable, no path                 44,425, 16,700       44,489, 15,762
Undecided past the conflict limit          7                    8
Patterns                                   5,177                5,698
Test time at 100 MHz shift                 39.249 ms            43.198 ms
Grading, pattern set (4 solver processes)  1,052 s, 129 s       1,108 s, 161 s
All patterns, routed netlist, no delays    62,600,284 bits,     68,900,216 bits,
                                           0 differ, 216 s      0 differ, 221 s
Patterns 0 to 3, SS and FF SDF             48,368 bits each,    48,368 bits each,
                                           0 differ, 0 timing   0 differ, 0 timing
                                           check violations     check violations
=========================================  ===================  ===================

The grade's grading and set were run twice (986 and 151 s the second time),
and every status file, the tester file, ``expected.txt``, ``first.txt`` and
``patterns.rows`` came out identical. Two separate gradings of each part,
in two build folders, gave the same reports. Without the new options the
model, simulator, solver and report give the same results as before on the
grade's stuck-at grading and on the stuck-at bad cases.

The test note gives the coverage by unit, the causes of the faults left
and what the set leaves out. Every unit meets 80% test coverage. The fault
coverage of 79.2% is short of 80% by the faults proved untestable in two
frames (30,756 and 30,976), the crossings with ``ring_clk`` and TCK (8,484
and 8,494), the faults behind the macro bypass (7,885 and 8,019), those
that reach only outputs (6,924 and 6,646) and those fed only by inputs
(4,014 and 3,732).

Bad cases
---------

==============================  ==========================================  ==========================================
Case                            850 MHz part                                1 GHz grade
==============================  ==========================================  ==========================================
Launch pulse dropped            6,558,348 bits differ                       7,190,935 bits differ
Data pin of a tested flop tied  4,918 bits differ                           6,300 bits differ
Capture pulse late              every bit matches, fails on the spacing     same
SS SDF, pulses 294 ps apart     1,171 bits differ, 127 setup violations     (250 ps) 1,457 differ, 237 violations
FF SDF, one flop's clock        its chain fails most (274 of 735)           its chain fails most (413 of 480)
200 ps late
==============================  ==========================================  ==========================================

``make atspeed-coverage-bad`` grades small netlists with known answers: a
set graded as one frame loses its transition detections, a fault that only
a ``ring_clk`` flop observes stays undetected, and a case under the floor
fails.

Not run or weak
---------------

A TEST write over the ring that completes at the launch would clear the
bypass bit, and the model lets the launch change it. The grading counts
nothing for such a pattern (3 of the 8,192 random patterns of each part),
and every pattern of both sets was checked to keep the bit at 1. The sets
are about twice the stuck-at sets' size, because cubes with up to 876 care
bits merge poorly. The late-clock case on FF delays is judged by its chain
having the most mismatches, because the late flop's own timing checks see
no violation. Launch from shift, which would test more of the collars and
the logic that the load's next state blocks, is not possible while no
sign-off mode times ``scan_en`` at the core period.
