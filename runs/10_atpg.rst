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
that is X under every pattern is proved so first. Four solver runs share the
faults for at most 2,400 s, at 1,000 conflicts a fault.

The figures below come from ``make fault-coverage
FAULT_DIR=build/fault_coverage_long`` with the defaults of commit 3212f60
(77 minutes on four processors). The folder was set only to keep the first
run's results. The columns count the X model: untestable is proved by the
solver, undetected holds the faults aborted past the conflict limit or not
tried in the time, and no path means no structural path to a scan flop or
output. Coverage is over all faults and over the faults that are neither
untestable nor without a path, for each macro treatment.

==================  ========  =========  ===========  ==========  ========  =======  =========  =======  ==========
Unit                Faults    Detected   Untestable   Undetected  No path   X all    X tested   Ctl all  Ctl tested
==================  ========  =========  ===========  ==========  ========  =======  =========  =======  ==========
u_core              150,156   118,689    26,219       4,186       1,062     79.04    96.59      94.95    97.84
u_ring_node         14,856    13,754     1,095        7           0         92.58    99.95      92.58    99.94
u_key_mem_2         14,360    1,459      8,661        0           4,240     10.16    100.00     98.32    100.00
u_key_mem_0         13,480    1,359      8,267        0           3,854     10.08    100.00     98.20    100.00
u_key_mem_3         12,692    1,241      9,081        0           2,370     9.78     100.00     98.01    99.99
u_key_mem_1         11,608    1,205      8,057        0           2,346     10.38    100.00     98.04    100.00
u_bucket_mem_0      9,286     1,111      3,523        4           4,648     11.96    99.64      93.94    99.94
u_bucket_mem_2      8,946     1,007      3,465        6           4,468     11.26    99.41      95.12    99.92
u_bucket_mem_3      8,886     955        3,431        6           4,494     10.75    99.38      95.13    99.93
u_bucket_mem_1      8,826     929        3,445        0           4,452     10.53    100.00     95.16    100.00
u_tap               8,730     4,520      3,947        35          228       51.78    99.23      51.78    97.14
top level           6,216     5,644      556          0           16        90.80    100.00     90.80    99.98
u_meta_mem_0        3,992     855        1,589        0           1,548     21.42    100.00     97.82    100.00
u_meta_mem_2        3,764     843        1,697        0           1,224     22.40    100.00     98.38    100.00
u_meta_mem_1        3,724     835        1,597        0           1,292     22.42    100.00     96.27    100.00
u_meta_mem_3        3,346     849        1,801        2           694       25.37    99.76      98.18    99.94
u_mbist             1,472     1,373      97           0           2         93.27    100.00     93.27    100.00
u_ring_bridge       906       881        25           0           0         97.24    100.00     97.24    100.00
u_rst_sync_ring     44        13         9            16          6         29.55    44.83      29.55    43.33
u_rst_sync_core     36        13         8            9           6         36.11    59.09      36.11    59.09
total               285,326   157,535    86,570       4,271       36,950    55.21    97.36      94.11    98.77
==================  ========  =========  ===========  ==========  ========  =======  =========  =======  ==========

In the X model every fault was tried. The solver's 5,828 patterns detected
9,545 faults more than the random patterns, 86,570 faults were proved
untestable and 4,271 were aborted, 3,469 of them in ``u_core.u_bucket``.
The proved faults are untestable in one capture with X read
data, and are not shown redundant. Most sit behind read data, in the macro
collars and in ``u_core.u_writeback`` (21,048). The 36,950 faults without a
path are nearly all in the buffers at the macro pins, which feed only macro
inputs. In ``u_tap`` 3,933 faults are untestable because capture holds
``trst_n`` low, as the test note does, so the TAP controller stays in
Test-Logic-Reset and never enables its data register paths.

With the macros controlled, the solver's 23,869 patterns detected 57,542
faults more than the random patterns. 12,156 faults were proved untestable,
1,320 have no path, 3,178 were aborted and 163 were not tried in the time,
so this figure is a lower bound.

The first run used three solver runs of 900 s (``TOPOFF_S=900
FAULT_THREADS=3``, 31 minutes) and left most of the hard faults untried.

======================  =======  ========  =======  ==========  =========  ===========
Solver runs             X all    X tested  Ctl all  Ctl tested  Untried X  Untried Ctl
======================  =======  ========  =======  ==========  =========  ===========
random patterns only    51.87    59.58     73.94    74.28       \-         \-
three of 900 s          52.18    78.41     79.27    79.93       39,741     56,035
four of 2,400 s         55.21    97.36     94.11    98.77       0          163
======================  =======  ========  =======  ==========  =========  ===========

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
  the routed netlist for 16 patterns. The ATPG package's 91.53% on
  ``u_ring_node.u_request_queue`` counts other fault sites, with the unit's edges as ports, and is no cross-check of
  the 99.67% that the project simulation gives the same unit in place.
- Faults are uncollapsed, so the figures do not compare directly with a
  collapsed figure from an ATPG tool.
- No sequential patterns were generated. DR-11 stays open because the macro
  units reach only 9.78% to 25.37% of their faults in the X model. The
  controlled bound of 93.94% to 98.38% only suggests what patterns that
  write and read the macros could reach.
- The solver runs stop at a time limit, so the controlled figure and the
  aborted counts can vary from run to run. The 4,271 aborted faults of the
  X model are neither detected nor proved untestable. The target is not part of ``make ci``.
- Only 16 random patterns were simulated on the routed netlist, without
  delays, and none of the solver's patterns.
- Transition and other delay faults were not graded.
