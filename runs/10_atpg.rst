Run 10: stuck-at fault coverage
===============================

The stitched netlist of the run 13 layout (``build/kvs_slice/3_3_stitch.v``,
written by ``make netlist`` from the stitch stage's database) was graded for
single stuck-at faults in the full-scan view. The 16 chains are taken as
stitched (``build/kvs_slice/scan_chains.txt``) and the 12 macros as black
boxes. The open ATPG package (fault-dft 0.9.4) did not finish at this size in
three attempts, so the coverage figures below come from the project's own
fault simulation, ``make fault-coverage``. A sample of its patterns was then
shifted through the chains of the routed netlist
(``build/kvs_slice/final/kvs_slice.v``). The package and the fault simulation
were pinned to four processors between them with ``taskset``.

Open ATPG package
-----------------

``make atpg`` installs the package in a Python 3.11 venv under
``build/atpg/``, cuts the scan flops into pseudo inputs and outputs with the
macros as port shells, describes the cells by assignments from the Liberty
functions and generates patterns within a time limit. The package compiles
one Icarus Verilog testbench per test vector and starts one per processor of
the machine (15 here), whatever ``taskset`` allows.

=========  ==================================  =========  ============================================
Attempt    Netlist                             Limit      Result
=========  ==================================  =========  ============================================
1          whole netlist, 41,942 cells         1,500 s    cut in 136 s, stopped at 879 s for memory
2          ``u_ring_node.u_request_queue``,    900 s      91.53% of 1,228 fault sites with 100
           338 cells                                      vectors in 103 s, compacted to 8
3          ``u_core.u_keycmp``, 1,301 cells    1,800 s    first 100 vectors not graded in time
=========  ==================================  =========  ============================================

Attempt 1 was the whole netlist, as the plan asks (``make atpg ATPG_UNIT=all
ATPG_CPUS=14``). The package read the netlist and cut 10,207 flops. Pattern
generation then started 15 testbench compilers of about 1.2 GB each on the one
allowed processor. After 731 s none had finished compiling, and the 18.4 GB
they held was stopped because a sign-off run shared the machine. The run
script now stops a run whose processes hold ``ATPG_MEMORY_GB`` (8 by default).

::

    atpg: cut done in 136 s, 10648 input and 10419 output declarations
    atpg: generating patterns with the cell models cells.v for at most 1352 s, log in build/atpg/all/atpg.log
    atpg: FAIL, exit 137 after 879 s

Attempt 2 checked that the package reads ASAP7 cells and the cut units at
all, on a small unit cut out with its edge nets as ports
(``ATPG_UNIT=u_ring_node.u_request_queue ATPG_MEMORY_GB=6``). It passed, so
the package's readers and cell models are not the obstacle::

    Found 1228 fault sites in 226 gates and 389 ports.
    Simulations concluded: Coverage 91.530945%
    atpg: PASS, Coverage 91.530945% after 123 s, patterns in build/atpg/u_ring_node.u_request_queue/patterns.json

Attempt 3 measured how the time grows, on a unit four times larger with the
vector count held at 100 (``ATPG_UNIT=u_core.u_keycmp ATPG_OPTIONS="--ceiling
100"``). The first try with ``-m 0``, which asks for one batch only, ended
with an illegal-instruction trap after 24 s and printed nothing. With
``--ceiling 100`` the first batch was not graded after 1,772 s, at least 17
times attempt 2's time for four times the cells. The whole netlist is 32 times
this unit, so the package was not tried again.

::

    atpg: generating patterns with the cell models cells.v for at most 1772 s, log in build/atpg/u_core.u_keycmp/atpg.log
    atpg: FAIL, no result within 1800 s

Project fault simulation
------------------------

``make fault-coverage`` reads the cell functions from the kit's Liberty files
and builds a one-cycle capture model. Every chained flop is a pseudo input and
a pseudo output, the inputs are random except ``scan_en`` 0, ``scan_mode`` 1,
``trst_n`` 0 and the clocks, and clock gates decide which flops capture. The
faults are stuck-at 0 and 1 on every cell pin outside the scan and clock
paths, uncollapsed (285,326). The 732 cells that only serve shift or the
clocks are left to the chain integrity test. Latches, the 16 flops outside
the chains (the reset synchronizers, and the TAP controller, instruction,
start and ``tdo`` flops) and undriven
nets are unknown (X), except that a flop held by its clear or preset is
known. Values are three-valued, so an X never detects a fault.

The macros are graded in two ways. With their outputs unknown (the X model)
every read data bit is an X source and their inputs are not observed. This
is the figure that one capture after shift can claim. With their outputs
controlled, read data is a free input and their inputs are observed, which
bounds what patterns that write and read the macros around capture could
reach.

8,192 random patterns come first. The faults left are then targeted by a
solver (python-sat, in ``build/fault_venv``) on a two-rail encoding of the
fault's cone. A solution is a pattern that is fault-simulated against every
fault left, and no solution proves the fault untestable in that model. A site
that is X under every pattern is proved so first. Three solver runs share the
faults for 900 s, at 1,000 conflicts a fault.

The command was ``make fault-coverage`` (defaults, 31 minutes on three
processors). The columns count the X model: untestable is proved by the
solver, undetected holds the faults aborted or not tried in the time, and no
path means no structural path to a scan flop or output. Coverage is over all
faults and over the faults that are neither untestable nor without a path,
for each macro treatment.

==================  ========  =========  ===========  ==========  ========  =======  =========  =======  ==========
Unit                Faults    Detected   Untestable   Undetected  No path   X all    X tested   Ctl all  Ctl tested
==================  ========  =========  ===========  ==========  ========  =======  =========  =======  ==========
u_core              150,156   110,449    13,106       25,539      1,062     73.56    81.22      83.12    83.72
u_ring_node         14,856    13,754     6            1,096       0         92.58    92.62      92.58    92.62
u_key_mem_2         14,360    1,422      7,224        1,474       4,240     9.90     49.10      68.55    68.61
u_key_mem_0         13,480    1,273      6,822        1,531       3,854     9.44     45.40      67.66    67.73
u_key_mem_3         12,692    1,179      7,638        1,505       2,370     9.29     43.93      67.13    67.19
u_key_mem_1         11,608    1,170      6,608        1,484       2,346     10.08    44.08      59.92    59.95
u_bucket_mem_0      9,286     1,104      2,896        638         4,648     11.89    63.38      78.96    80.31
u_bucket_mem_2      8,946     1,002      2,874        602         4,468     11.20    62.47      84.18    85.23
u_bucket_mem_3      8,886     942        2,820        630         4,494     10.60    59.92      85.52    86.52
u_bucket_mem_1      8,826     921        2,852        601         4,452     10.44    60.51      82.86    83.94
u_tap               8,730     4,520      71           3,911       228       51.78    53.61      51.78    53.66
top level           6,216     5,644      228          328         16        90.80    94.51      90.80    96.25
u_meta_mem_0        3,992     855        1,322        267         1,548     21.42    76.20      75.20    75.50
u_meta_mem_2        3,764     843        1,336        361         1,224     22.40    70.02      76.28    76.40
u_meta_mem_1        3,724     835        1,324        273         1,292     22.42    75.36      76.10    76.78
u_meta_mem_3        3,346     849        1,352        451         694       25.37    65.31      69.19    69.31
u_mbist             1,472     1,213      0            257         2         82.40    82.52      87.98    88.10
u_ring_bridge       906       881        0            25          0         97.24    97.24      97.24    97.24
u_rst_sync_ring     44        13         8            17          6         29.55    43.33      29.55    43.33
u_rst_sync_core     36        13         8            9           6         36.11    59.09      36.11    59.09
total               285,326   148,882    58,495       40,999      36,950    52.18    78.41      79.27    79.93
==================  ========  =========  ===========  ==========  ========  =======  =========  =======  ==========

In the X model, 58,495 faults are untestable and 36,950 have no path, nearly
all in the macro collars and the buffers at the macro pins. They sit behind
read data or feed only macro inputs, so they are untestable in one capture
and are not shown redundant. With the macros controlled only 1,040 are
untestable and 1,320 without a path. The random patterns alone reached 51.87%
(X model) and 73.94% (controlled). The solver's 202 patterns detected 892
more faults in the X model, and its 471 patterns 15,203 more in the
controlled model. 39,741 faults of the X model and 56,035
of the controlled model were not tried before the time limit, so both figures
are lower bounds. In ``u_tap`` 3,883 faults are left. Capture holds ``trst_n``
low, as the test note does, so the TAP controller stays in Test-Logic-Reset
and its data register paths are not enabled, but these faults were not
proved untestable.

``make fault-coverage-bad`` grades two small netlists at a floor of 100%
(``tests/cases/fault_coverage``). Every fault of ``detectable.v`` is
detected. ``redundant.v`` adds the term ``a & !a``, and exactly its seven
faults must be proved untestable while every other fault is detected, so the
floor fails at 84.09%. It takes 45 s.

Patterns on the routed netlist
------------------------------

``make scan-patterns`` shifts the first 16 random patterns of the X model
through all 16 chains of the routed netlist in the simulator, applies the
inputs, compares the outputs, pulses every clock once with ``scan_en`` 0 and
compares all flops as they shift out. Bits that the model leaves X are not
compared. ``make scan-patterns-bad`` ties the data input of a scan flop that
pattern 0 tests in a copy of the netlist, and must fail.

::

    scan-pattern: PASS, 16 patterns, 10829 shifts, 159148 bits compared
    tie_tested_pin: u_bucket_mem_0.u_collar.addr_q[0]$_DFF_P_ pin D tied to 0, in place of net7524, written to ...
    scan-pattern: FAIL, 10 of 159148 bits differ in 16 patterns

=============================  ========  =============  ===========================
Netlist                        Patterns  Bits compared  Verdict
=============================  ========  =============  ===========================
Routed                         16        159,148        pass
Routed, one flop input tied    16        159,148        10 differ, fails as it must
=============================  ========  =============  ===========================

What was not covered
--------------------

- The open ATPG package gave no figure for the slice or for any unit larger
  than 338 cells, so ATPG pattern counts and the package's own coverage are
  not known.
- The coverage figures are for one capture cycle with full scan and come
  from the project's own simulator and solver. No other tool has checked
  which faults they detect. Only their fault-free responses were checked, on
  the routed netlist for 16 patterns. The ATPG package's 91.53% on ``u_ring_node.u_request_queue`` counts
  other fault sites, with the unit's edges as ports, and is no cross-check of
  the 99.67% that the project simulation gives the same unit in place.
- Faults are uncollapsed, so the figures do not compare directly with a
  collapsed figure from an ATPG tool.
- No sequential patterns were generated. DR-11 stays open: the logic behind
  the macros reaches 9% to 25% in the X model, and only the controlled bound
  of 60% to 86% suggests what write-and-read patterns could reach.
- The solver runs stop at a time limit, so the undetected counts and the
  figures vary from run to run. The target is not part of ``make ci``.
- Only 16 random patterns were simulated on the routed netlist, without
  delays, and none of the solver's patterns.
- Transition and other delay faults were not graded.
