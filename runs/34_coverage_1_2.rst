Run 34: coverage and pattern set of release 1.2
===============================================

This run grades the stitched netlist of run 30's layout for stuck-at faults,
writes the compacted pattern set from that grading and simulates it on the
routed netlist of the same layout. The method is that of run 21, with the
spare cells (instances ``spare_*``) graded on a line of their own outside
the total. Every command ran in the main build at commit b65288d::

    make fault-coverage
    make scan-pattern-set
    make scan-patterns-all scan-patterns-all-bad PATTERN_JOBS=4
    make -j2 scan-patterns-sdf

``make fault-coverage`` took 45 minutes on 4 threads on a machine that two
sign-off runs shared (run 21 took 20 minutes on a quiet one)::

    fault-sim: 8192 patterns, 72117 faults left
    fault-coverage: fault coverage 90.70% meets the floor of 90.00%
    fault-coverage: PASS, test coverage 98.62% and fault coverage 90.70%, report in build/fault_coverage/report.txt

=================================  ==================  ==================
Figure                             Run 21 (1.1)        Run 34 (1.2)
=================================  ==================  ==================
Faults, block's logic              307,692             308,526
Detected                           279,120             279,821
Fault coverage                     90.71%              90.70%
Test coverage                      98.83%              98.62%
Aborted past the conflict limit    5                   10
Spare faults, apart                none                2,750, no path
=================================  ==================  ==================

The block gained 834 faults: the revision pairs' tie cells and the capture
and read gates behind them, which synthesis no longer folds, and the
placement's repair cells. The 24 revision tie cells stay in their units
(``u_tap.u_version_N`` and ``u_core.u_counters``). The TAP's version pairs
have no detected fault, because the TAP stays in Test-Logic-Reset during
capture, as for the rest of the TAP. The spares' 2,750 faults have no path
to a scan flop or output. Counted with the block they would take fault
coverage to 89.90%.

Pattern set
-----------

::

    pattern-set: 11995 cubes of 15 to 522 care bits merged into 1246 patterns, 13 s
    pattern-set: every one of the 11995 targeted faults is detected by its merged pattern, 21 s
    pattern-set: PASS, 2498 patterns, 18.917 ms at 100 MHz, 191 s
    scan-patterns-all: PASS, 2498 patterns in 4 jobs, 30575520 bits compared, 0 differ, longest job 65 s
    scan-patterns-sdf-ff: PASS, 4 patterns in 1 jobs, 48960 bits compared, 0 differ, longest job 398 s
    scan-patterns-sdf-ss: PASS, 4 patterns in 1 jobs, 48960 bits compared, 0 differ, longest job 392 s

==============================  ==================  ==================
Figure                          Run 21 (1.1)        Run 34 (1.2)
==============================  ==================  ==================
Patterns                        2,562               2,498 (1,052
                                                    merged, 805 solver,
                                                    641 random)
Faults detected by the set      279,120             279,821
Test cycles                     1,940,190           1,891,742
Test time at 100 MHz shift      19.40 ms            18.92 ms
Unload and output bits masked   0                   0
Routed netlist, bits compared   31,358,880, 0       30,575,520, 0
and differing                   differ              differ
==============================  ==================  ==================

The set detects exactly the faults of the grading. Its own report counts
the spares' faults with the rest (89.89% of 311,276), since it detects none
of them. The 110 spare flops are outside the chains, so the chains keep 755
and 756 flops and the test time does not grow with the spares.
``scan-patterns-all-bad`` ties the D input of
``u_bucket_mem_0.u_collar.addr_q[0]`` in the routed netlist, and the check
failed on it as it should, with 1,212 bits differing in all four jobs.

What was not run
----------------

Delay faults are not graded. The timed sample is patterns 0 to 3 at FF and
SS. The solver's proofs of untestable faults were checked on samples, as in
run 21, not one by one.
