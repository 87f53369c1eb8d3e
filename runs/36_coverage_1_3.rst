Run 36: coverage and pattern set of release 1.3
===============================================

Release 1.3 is a metal-only change of release 1.2's layout, so the stitched
netlist and the chains are those of run 34. This run grades the stitched
netlist with the change applied, writes the pattern set from that grading
and simulates it on the routed netlist of the 1.3 layout. ``make
fault-coverage`` now writes ``3_3_stitch_eco.v`` from the stitched netlist
and ``eco/release_1_3.edits``, and grades the 61 spare cells that the edit
names with the block. The stitched netlist, its chain list and the routed
1.3 netlist were copied from a build of the 1.3 layout, and ``-o netlist``
kept make from rebuilding the layout. The commands ran at commit 6b37ee1::

    make -o netlist fault-coverage FAULT_THREADS=4
    make scan-pattern-set
    make scan-patterns-all scan-patterns-all-bad PATTERN_JOBS=4

``make fault-coverage`` took 20 minutes on 4 threads on a shared machine::

    eco: build/kvs_slice/3_3_stitch_eco.v written, 228 pins moved, 0 spare cells added
    fault model: 61 cells of eco/release_1_3.edits graded with the block
    fault-sim: 8192 patterns, 72507 faults left
    fault-coverage: fault coverage 90.69% meets the floor of 90.00%
    fault-coverage: PASS, test coverage 98.62% and fault coverage 90.69%, report in build/fault_coverage/report.txt

``make fault-coverage-bad`` passed, including its new case, in which
``spare.v`` fails against the edit's list because it lacks the edit's
spares. A one-off script compared the 62 cells that the edit connects in the edited
netlist with the same cells of the routed 1.3 netlist, and every pin is on
the same net.

=================================  ==================  ==================
Figure                             Run 34 (1.2)        Run 36 (1.3)
=================================  ==================  ==================
Faults, block's logic              308,526             308,972
Detected                           279,821             280,217
Fault coverage                     90.70%              90.69%
Test coverage                      98.62%              98.62%
Aborted past the conflict limit    10                  10
Used spares, with the block        none                61 cells, 446
                                                       faults, 396
                                                       detected
Spare faults, apart                2,750, no path      2,426, no path
=================================  ==================  ==================

Every row of the test note's unit table but ``u_core`` keeps the figures of
run 34. ``u_core`` gains the 446 faults of the used spares (152,390 faults,
94.53% and 99.75%), because the fault model gives a used spare the unit of
the logic that it feeds, here ``u_core.u_counters``. By their own names the
spares would stand at the top level and pull 298 faults of the gates that
they read there too. Of the 446, 50 are proved untestable, because the
change drives both inputs of an AND pair of each AOI22, or of an OR pair of
each OAI22, from one signal. The units under 90% fault coverage are those of
run 34: the key and bucket macro units (87.10% to 89.37%), ``u_meta_mem_0``
and 1 (86.22% and 86.33%), ``u_tap`` (51.80%), the top level (89.77%) and
the reset synchronizers. Only ``u_meta_mem_0`` and 1 are under 95% test
coverage (87.72% and 89.80%). Counted with the block, the tied spares would
take fault coverage to 89.99%.

Pattern set
-----------

The first grading and pattern set (commit 6b37ee1) used the edit list before
its fix of ``reg_req`` (run 37), in which one spare NAND2 of island 03 took
the inverse of ``reg_req``. Graded again on the stitched netlist with the
released edit (``make fault-coverage`` at commit 5e1d93b, 3 threads), the
coverage figures above came out the same, fault for fault (308,972 faults,
280,217 detected). The pattern set below is that grading's::

    pattern-set: 11677 cubes of 15 to 522 care bits merged into 1216 patterns, 6 s
    pattern-set: every one of the 11677 targeted faults is detected by its merged pattern, 9 s
    pattern-set: PASS, 2498 patterns, 18.917 ms at 100 MHz, 126 s
    scan-patterns-all: PASS, 2498 patterns in 4 jobs, 30575520 bits compared, 0 differ, longest job 69 s

==============================  ====================  ====================
Figure                          Run 34 (1.2)          Run 36 (1.3)
==============================  ====================  ====================
Patterns                        2,498 (1,052 merged,  2,498 (1,044 merged,
                                805 solver, 641       803 solver, 651
                                random)               random)
Faults detected by the set      279,821               280,217
Test cycles                     1,891,742             1,891,742
Test time at 100 MHz shift      18.92 ms              18.92 ms
Unload and output bits masked   0                     0
Routed netlist, bits compared   30,575,520, 0 differ  30,575,520, 0 differ
and differing
==============================  ====================  ====================

The two sets happen to have the same length, with a different mix. The first
set of 1.3 had 2,514 patterns (19.04 ms) and also passed through the routed
chains with no mismatch.

The set detects exactly the faults of the grading, and its own report gives
89.99% of 311,398 faults, with the tied spares counted. The capture of every
pattern on the routed 1.3 netlist, with the change routed in metal, matched
the grading's expected values. ``scan-patterns-all-bad`` ties the D input of
``u_bucket_mem_0.u_collar.addr_q[0]`` in the routed netlist, and the check
failed on it as it should, with 1,232 bits differing in all four jobs.

The test note takes these figures and IDCODE 0x24B56001. At commit 72750cc,
``make test-note-tables`` and ``make test-procedure`` passed on the 1.3
routed netlist (66 checks, IDCODE 0x24b56001 read after ``trst_n``, after the
instruction and after both resets), and the bad inputs of
``test-note-tables-bad`` and ``test-procedure-bad`` failed as they should. The wrong IDCODE note
(0x24B57001) failed 4 of 66 checks.

What was not run
----------------

On the layout of run 37, with its sign-off extraction, the first four
patterns of the set passed through the routed netlist with FF delays in
shift and SS delays in capture (``make scan-patterns-sdf``: 48,960 bits
compared at each corner, none differ), and ``make signoff-checks`` passed the
note's procedure with routed delays (run 37). Delay faults are not graded.
The open ATPG target (``make atpg``) still reads the stitched netlist without
the change and was not run.
