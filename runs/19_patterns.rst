Run 19: scan patterns of release 1.1
====================================

Release 1.1 adds the macro bypass. Register TEST bit 0 in the counters
(``u_core.u_counters.macro_bypass_q``, chain 6 position 526) selects it, and
with ``scan_mode`` high and the bit at 1 every collar answers reads from its
shadow registers and observes the macro inputs. This run graded the stitched
netlist of the 1.1 build for stuck-at faults with that flop held at 1 in
every pattern, wrote the compacted pattern set, and shifted every pattern of
it through the 16 chains of the routed netlist. The netlists, chain list and
kit were copied from the 1.1 build into ``build/r18/``, so no flow stage
reran. The coverage ran at commit dc7a2e4 and the rest at 00197c8, on four
processors or fewer between them.

.. code-block:: text

   make fault-coverage FAULT_NETLIST=build/r18/3_3_stitch.v FAULT_CHAINS=build/r18/scan_chains.txt \
        FAULT_THREADS=3 TOPOFF_S=2400 TOPOFF_CONTROLLED_S=1200
   make scan-pattern-set FAULT_NETLIST=build/r18/3_3_stitch.v FAULT_CHAINS=build/r18/scan_chains.txt
   make scan-patterns-all FAULT_CHAINS=build/r18/scan_chains.txt PATTERN_NETLIST=build/r18/final/kvs_slice.v
   make scan-patterns-all-bad FAULT_CHAINS=build/r18/scan_chains.txt PATTERN_NETLIST=build/r18/final/kvs_slice.v PATTERN_JOBS=2
   make -j2 scan-patterns-sdf PROCEDURE_NETLIST=build/r18/final/kvs_slice.v PROCEDURE_SPEF_DIR=build/r18/router_parasitics \
        PROCEDURE_SDF=build/checks/sdf_router FAULT_CHAINS=build/r18/scan_chains.txt STA_THREADS=1

Changes to the checks
---------------------

``checks/fault_model.py`` takes ``--pin NAME=VALUE`` (``FAULT_PINS``, by
default ``u_core.u_counters.macro_bypass_q=1``). The name is matched against
the chain flops' instance names with or without the register suffix, or as a
glob, and a pin that matches no chain flop stops the model. The value is the
register's value, so the model stores its complement for the kit's QN flops.
The fault simulator and the solver hold a pinned flop in every pattern.

The report now judges two figures in total, with floors
``FAULT_TEST_FLOOR`` (95%) and ``FAULT_FLOOR`` (90%):

- Fault coverage is detected faults over all faults.
- Test coverage is detected faults over all faults less those proved
  untestable with the macros controlled, by the solver or for want of a
  structural path.

Detection is always graded with the macro outputs unknown, and aborted and
untried faults count as undetected. A fault detected with the macros unknown
is detected whatever they read, so the solver run with the macros controlled
targets only the faults that the first run left, and the report fails if a
fault is both detected and proved untestable. The simulator also counts the
unknown values at the chain flops and outputs, traced back to the kind of
source (macro output, flop outside the chains, latch, clock gate, undriven
net).

``make fault-coverage-bad`` gained a third netlist,
``tests/cases/fault_coverage/pinned.v``, in which flop ``hold`` feeds a NAND3.
Unpinned, every fault is detected. With ``hold=1`` exactly the ten faults of
``pinned_untestable.txt`` must be proved untestable, and a pin named
``missing_flop`` must stop the model. The whole target took 75 s.

Coverage
--------

From ``build/fault_coverage/report.txt`` (61 minutes). The solver ran three
times 2,400 s with the macros unknown and three times 1,200 s with them
controlled, at 1,000 conflicts a fault. The 8,192 random patterns captured no
unknown value in any chain flop or output, against 408 a pattern in run 10,
all from macro read data.

===============  =======  ========  ==========  =======  =======  =======  ==========  =======  ======
Unit             Faults   Detected  Untestable  Aborted  Untried  No path  Ctl proved  Fault %  Test %
===============  =======  ========  ==========  =======  =======  =======  ==========  =======  ======
u_core           151,180  136,220   1,734       178      11,986   1,062    2,459       90.10    91.59
u_key_mem_0      16,790   14,493    535         1,027    559      176      23          86.32    86.44
u_key_mem_2      16,588   14,196    550         762      1,012    68       33          85.58    85.75
u_key_mem_3      15,574   13,020    553         1,025    732      244      33          83.60    83.78
u_key_mem_1      15,546   13,123    534         1,030    647      212      23          84.41    84.54
u_ring_node      14,156   12,972    34          8        1,142    0        34          91.64    91.86
u_bucket_mem_0   11,760   9,244     711         46       1,715    44       498         78.61    82.08
u_bucket_mem_3   11,092   8,991     725         152      1,140    84       462         81.06    84.58
u_bucket_mem_2   11,080   8,988     664         64       1,360    4        418         81.12    84.30
u_bucket_mem_1   10,984   8,827     712         73       1,368    4        471         80.36    83.96
u_tap            8,588    4,528     0           0        3,864    196      196         52.72    53.96
top level        5,924    5,232     670         0        2        20       690         88.32    99.96
u_meta_mem_0     4,326    3,617     70          0        379      260      70          83.61    84.99
u_meta_mem_2     4,018    3,399     55          0        524      40       55          84.59    85.77
u_meta_mem_1     3,992    3,228     102         2        512      148      99          80.86    82.92
u_meta_mem_3     3,742    3,171     59          3        509      0        59          84.74    86.10
u_mbist          1,458    1,301     0           0        155      2        2           89.23    89.35
u_ring_bridge    838      814       0           0        24       0        0           97.14    97.14
u_rst_sync_core  36       13        8           0        9        6        14          36.11    59.09
u_rst_sync_ring  20       5         8           0        1        6        14          25.00    83.33
total            307,692  265,382   7,724       4,370    27,640   2,576    5,653       86.25    87.86
===============  =======  ========  ==========  =======  =======  =======  ==========  =======  ======

Untestable, aborted, untried and no path are of the macros-unknown run. Ctl
proved is what the test coverage leaves out: 4,361 faults proved by the
solver with the macros controlled and 1,292 without a path.

Both targets were missed, test coverage by 7.1 points and fault coverage by
3.8. The misses are nearly all faults that the solver did not reach or gave
up on, 32,010 of the 42,310 left undetected, not faults shown untestable:

- 27,640 faults were untried at the time limit, most in
  ``u_core.u_counters`` (4,633), ``u_tap`` (3,864),
  ``u_core.u_bucket`` (2,565), the bucket collars (5,583),
  ``u_core.u_hash`` (1,890) and ``u_core.u_issue`` (1,643).
- 4,370 faults were aborted past 1,000 conflicts, 3,826 of them in the four
  key collars, whose address compare of the shadow registers meets wide
  equality cones.
- The solver run with the macros controlled reached only about 2,600 of its
  12,283 faults in each of its three shares in 1,200 s and left 29,026
  untried, so few proofs came off the test coverage's denominator.

In ``u_tap`` the 3,864 untried faults are those that run 10 proved
untestable, because capture holds ``trst_n`` low and the TAP controller stays
in Test-Logic-Reset. The solver sorted them last and did not reach them, so
they count against both figures here. The reset synchronizers are low for the
same reason as in run 10, because ``scan_mode`` bypasses them. Of the 7,724
faults proved untestable, 1,638 are in ``u_core.u_writeback`` and 1,788
are on the macro read-data buffers of the bucket collars (``g_macro``), which
the bypass cuts off in capture. That read path is for the patterns with the
select at 0 (run 9).

If every untried and aborted fault were detected, fault coverage would be at
most 96.6%. Reaching the floors therefore needs longer solver runs, as in run
10 (four of 2,400 s with the macros controlled, or more), and sorting the TAP
faults under reset first, where the proofs are cheap. Neither was run in the
time of this run.

==================================  =================  =================
Figure                              Run 10 (1.0)       Run 19 (1.1)
==================================  =================  =================
Faults                              285,326            307,692
Detected by 8,192 random patterns   147,990 (51.87%)   232,237 (75.48%)
Detected                            157,535            265,382
Proved untestable, macros unknown   86,570             7,724
No structural path                  36,950             2,576
Fault coverage                      55.21%             86.25%
Test coverage                       57.95%             87.86%
Unknown captured bits a pattern     408                0
Solver runs                         4 x 2,400 s twice  3 x 2,400 s and
                                                       3 x 1,200 s
==================================  =================  =================

Run 10's test coverage was worked out again with the definition above, from
its 12,156 controlled proofs and 1,320 faults without a path.

Pattern set
-----------

``make scan-pattern-set`` (77 s) reads the macros-unknown results. It merges
the solver's cubes, which keep only the inputs that the detection needs
(found by justifying the detecting output back through the good and faulty
circuits), then fills them at random and checks that each merged pattern
still detects every fault of its cubes. The solver's own patterns, the random
patterns that first detected a fault and the merged patterns are then
compacted by fault simulation in reverse order, forward and in reverse again,
each pass dropping every pattern that is first to detect nothing. The final
set is graded from scratch and must detect every fault that the coverage run
detected.

::

    pattern-set: 4488 cubes of 15 to 526 care bits merged into 2061 patterns, 5 s
    pattern-set: pass 1 in reverse order: 8443 patterns, 3050 kept, 18 s
    pattern-set: pass 2 forward: 3050 patterns, 2229 kept, 22 s
    pattern-set: the final 2229 patterns detect 266104 faults, the coverage run 265382, 29 s

================================  ====================================
Figure                            Value
================================  ====================================
Patterns                          2,229 (1,009 merged, 634 solver,
                                  586 random)
Faults detected by the set        266,104, fault coverage 86.48%
Shift cycles a load               756
Test cycles                       2,229 x (756 + 1) + 756 = 1,688,109
Test time at 100 MHz shift        16.88 ms
Unload bits masked as unknown     0 of 26,953,068
================================  ====================================

The set detects 722 faults more than the coverage run, from the new fill of
the merged patterns. The test time counts one 10 ns cycle for each capture,
with the unload of each pattern overlapped with the next load and one last
unload. It leaves out the chain integrity test and the tester's set-up.

The tester file ``build/fault_coverage/pattern_set/kvs_slice.patterns``
(83 MB, not committed) gives for each pattern the 16 loads as ``scan_in``
levels, the capture inputs, the expected outputs, and the 16 unloads as
``scan_out`` levels with a mask. Levels are in time order, first bit shifted
first, and each chain's inversion from the chain list is already applied. A
shorter chain's load begins with filler 0s. For the first three patterns the
loads and unloads were compared with what the testbench drove and expected,
and they agree.

Patterns on the routed netlist
------------------------------

``make scan-patterns-all`` shifts every pattern of the set through all 16
chains of the routed netlist in ``PATTERN_JOBS`` jobs of one thread, without
delays, compares every known output and unload bit and passes only with no
mismatch in any job. ``make scan-patterns-all-bad`` ties the data input of a
scan flop that the set's first pattern tests and runs the whole set, which
must fail.

::

    scan-patterns-all: PASS, 2229 patterns in 4 jobs, 27282960 bits compared, 0 differ, longest job 78 s
    tie_tested_pin: u_bucket_mem_0.u_collar.addr_q[0]$_DFF_P_ pin D tied to 1, in place of _26439_, ...

===============================  ========  ===========  ===============  ==========  ==============
Netlist                          Patterns  Jobs         Bits compared    Differ      Wall time
===============================  ========  ===========  ===============  ==========  ==============
Routed                           2,229     4            27,282,960       0           156 s
Routed, one flop input tied      2,229     2            27,282,960       1,101       250 s
===============================  ========  ===========  ===============  ==========  ==============

Every output and unload bit was compared, because capture with the bypass
leaves no unknown. The 16-pattern sample of ``make scan-patterns`` and its
bad case still pass and fail as before (195,840 bits, 7 differ when tied).

Routed delays
-------------

``make scan-patterns-sdf`` runs patterns 0 to 3 of the set with the routed
delays, as run 11 did for BIST: FF delays of the shift mode for hold, and SS
delays of the capture mode (``constraints/capture.sdc``) for setup. Shift and
capture both run at 100 MHz with the three clocks in one phase, and a pass
needs every cell and macro annotated and no timing check violation.

The sign-off parasitics of the 1.1 layout had not been copied by the end of
this run, so the SDF was written from the router's own parasitics
(``final/kvs_slice.spef``), which hold one extraction for both corners.
Both runs annotated 59,643 of 59,643 cells and the 12 macro shells, and
``make -j2`` ran them side by side in 9 minutes 47 seconds.

==========================  ==========  ===========  ======  =================  =========
Delays                      Patterns    Bits         Differ  Timing violations  Time
==========================  ==========  ===========  ======  =================  =========
FF, shift mode              0 to 3      48,960       0       0                  584 s
SS, capture mode            0 to 3      48,960       0       0                  585 s
==========================  ==========  ===========  ======  =================  =========

On run 13's layout, with its sign-off parasitics, the FF run of 8 patterns of
a trial set passed in 939 s (79,703 bits, no violation).

What was not covered
--------------------

- Test coverage (87.86%) and fault coverage (86.25%) miss their floors of 95%
  and 90%. ``make fault-coverage`` fails on them, as it must. 27,640 faults
  were untried and 4,370 aborted, and a longer solver run was not made.
- The SDF runs used the router's parasitics, not the sign-off extraction, and
  only 4 patterns at each corner. Capture was pulsed at 100 MHz, not at the
  functional frequencies of the test note, and all three clocks in one
  phase.
- The patterns hold the bypass select at 1, so the macro read path and the
  macros themselves are left to BIST and to run 9's capture with the select
  at 0.
- The test note does not yet name the select flop or the pattern set.
- Faults are uncollapsed and graded by the project's own simulator and
  solver only, and delay faults were not graded.

Six solver runs
---------------

The coverage was graded again on the same stitched netlist with six solver
runs of 2,400 s and six of 1,200 s with the macros controlled
(``FAULT_THREADS=6``, 66 minutes), at commit 3e9f607. It still fails both
floors::

    fault-coverage: total  307692  274439  232237  11038  7856  11783  2576  4475  1292  6788  89.19  90.90
    fault-coverage: unknown captured bits 0 of 99057664 (0.000%), unknown output bits 0 of 1343488, flops that capture an unknown 0 of 12092
    fault-coverage: FAIL, test coverage 90.90% and fault coverage 89.19%, report in build/fault_coverage/report.txt

==================  =========  ======  ======  ======================================
Unit                Faults     Fault   Test    Held back by
==================  =========  ======  ======  ======================================
u_core              151,180    93.99   95.59   3,110 untried, 1,825 aborted
u_key_mem_0 to 3    64,498     86.1    86.3    about 1,030 aborted in each collar
                               to 88.2 to 88.5
u_bucket_mem_0 to 3 44,916     82.8    86.5    590 to 840 untried in each collar
                               to 84.2 to 87.5
u_tap               8,588      52.72   53.96   2,675 untried, the Test-Logic-Reset
                                               cone that run 10 proved untestable
u_meta_mem_0 to 3   16,078     80.7    82.8    150 to 540 untried in each collar
                               to 88.8 to 90.3
total               307,692    89.19   90.90   11,783 untried, 7,856 aborted
==================  =========  ======  ======  ======================================

The capture is free of unknowns at every chain flop and output, so no
masking is needed. The targets are missed because the solver runs stop at
their time limit and at 1,000 conflicts a fault, not because of faults shown
untestable: 11,783 faults were never tried, 7,856 were aborted, and the TAP's
2,675 untried faults are the cone that ``trst_n`` low holds in reset, which
the solver sorts last. The next attempt is to try the TAP faults first, raise
the conflict limit on the key collars and give the solver more time. The
pattern set and its simulation on the routed netlist above come from the
first grading and were not written again for this one.
