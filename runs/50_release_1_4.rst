Runs 50 to 56: release 1.4, the 1 GHz grade signed off
========================================================

The grade was built again from synthesis with the grid of run 49, the spare
islands laid out by cell area (DR-23), the chains that return west and the
margin blockage of run 47, and signed off. Its layout comes from the files
of commit dacc1f0::

    make PART=kvs_slice_1g final
    signoff run signoff/kvs_slice_1g.toml --out build/signoff/kvs_slice_1g

.. image:: images/50_grade_layout.png

Layout
------

The placement put 58 spare islands (812 spare cells, 1.72% of the 47,079
logic cells at placement) first where the reach needs them. The tree stage
met setup by 6.0 ps and hold at FF by 8.0 ps in the flow's estimate, and the
router's rounds ended with no overflow::

    spares: 58 islands (6 narrow, 1.62 um wide), 812 spares, 1.72% of the logic cells
    route: first global route has 0 overflows
    route: final global routes, slow corner, worst setup slack 24.6 ps, total 0.0 ps, worst hold slack 37.5 ps
    route: 0 router violations, 0 antenna violations

The first try of the timing ECO on this base exposed two faults of its
script. With the fill in the rows, the hold repair found no room (RSZ-9913)
and took the detailed wires off 126 nets, which the ECO then left unrouted.
With the fill taken out first, a 10 ps hold margin asked for 2,551 hold
buffers and 10,302 rerouted nets, though the base met hold at FF by 4.4 ps
in the flow's extraction. The script now takes the fill out, reroutes every
net that a repair left without wires, and repairs hold to no margin (commit
dacc1f0). It then found no cone within 10 ps of setup to swap and added 16
cells::

    eco: 0 cells swapped in place, 16 cells added or resized, 17 nets left without wires
    eco: 16 instances added, 32 removed, 385 resized or moved, 193 nets rerouted
    eco: after, slow corner, worst setup slack 35.3 ps, total 0.0 ps, worst hold slack 34.8 ps
    eco: after, fast corner, worst setup slack 236.7 ps, total 0.0 ps, worst hold slack 4.4 ps

The 32 removed and 385 moved instances are fill cells, which the ECO places
again.

Sign-off
--------

The whole sign-off took 20.6 minutes beside a coverage grading and passed
every check but the record, which ``--record`` writes (run 51)::

    PASS  rebuilt      1 of 1 items passed, 0 s
    PASS  slack        96 of 96 items passed, 798 s
    PASS  ir           2 of 2 items passed, 1039 s
    PASS  clocks       44 of 44 items passed, 1226 s
    SIGNOFF FAIL kvs_slice_1g (not signed off): 29 passed; failed: record

=============================  ===========  ===========  ===========  ===========
Slack (sign-off, run 50)       func         capture      bist         shift
=============================  ===========  ===========  ===========  ===========
Setup at SS                    +32.1 ps     +32.2 ps     +32.1 ps     +310.8 ps
Hold at FF                     +10.9 ps     +10.9 ps     +10.9 ps     +10.9 ps
=============================  ===========  ===========  ===========  ===========

The grade has 40,705 logic cells from synthesis and 59,684 placed cells with
the tree, repair, hold and spare cells (taps apart), 8,854 um2 of cell area
(the sign-off gives 60.5% utilisation), 813,869 um of signal wire and 664,815 vias, with no
router marker and no DRC violation. No retiming in the RTL and no SLVT swap
was needed: the SLVT cells, 4.4% of the cells, come from synthesis and the
repairs.

Worst paths
-----------

The paths behind the slack table come from the path reports of run 52
(``timing/<mode>/SS/setup.rpt`` and ``timing/<mode>/FF/hold.rpt`` of its
sign-off folder). Run 52 signed off the same layout, and its reports are
those of run 50 byte for byte. A report holds the five worst paths of each
path group.

==========  ===============  =============================  ==========  ==========
Setup, SS   Startpoint       Endpoint                       Group       Slack
==========  ===============  =============================  ==========  ==========
func        ``scan_in[0]``   ``u_tap.ir_shift[3]``, pin SI  path delay  +32.1 ps
capture     ``scan_in[0]``   ``u_tap.ir_shift[3]``, pin SI  path delay  +32.2 ps
bist        ``scan_in[0]``   ``u_tap.ir_shift[3]``, pin SI  path delay  +32.1 ps
shift       ``u_tap.tdo``    ``tdo``                        tck         +310.8 ps
==========  ===============  =============================  ==========  ==========

In func, capture and bist the worst path runs from ``scan_in[0]`` to the
first flop of chain 0, a ``tck`` flop of the TAP. It is timed by the bound of
one core period on crossings from ``clk`` to ``tck``
(``constraints/crossings.tcl``), and it starts at the scan ports' budget of
450 ps (``constraints/ports.tcl``), counted from the clock's arrival at the
reference flop ``u_core.u_hash.s1_request[120]``. The bound ignores the
capture clock's arrival, so nothing offsets the launch side's. In shift the
worst path is ``tdo``, launched on the falling edge of ``tck`` and given half
of the 10 ns shift period, of which the output budget takes 4.5 ns.

Hold at FF is worst in every mode on one scan hop in bank 2 of the write
buffer, from ``u_core.u_write_buffer.g_bank[2].g_entry[3].stored_data[47]``
to pin SI of ``g_entry[0].stored_data[9]`` (group clk, +10.9 ps).

The table splits each setup path over its window. The reports list output
pins only, so the line of a cell holds the wire into that cell as well as
the cell's own delay. The split therefore counts as wire only the last net,
into the endpoint pin, and the wires between cells fall in the cells'
share, which also holds a flop's clock-to-output. Macro access would be the
line of a macro's clock-to-output arc, and none of these paths passes a
macro. The middle column is the worst path of group clk, from
``req_valid`` to the clock gate of ingress entry 2, in the same reports.

==================================  =====================  =====================  =====================
Part of the window                  ``scan_in[0]`` to the  ``req_valid`` to an    ``tdo`` in shift
                                    TAP                    ingress clock gate
==================================  =====================  =====================  =====================
Window                              1,000 ps               1,000 ps               5,000 ps
Clock arrival, launch less capture  337.1 ps (33.7%)       204.0 ps (20.4%)       8.1 ps (0.2%)
Port budget outside the block       450.0 ps (45.0%)       470.0 ps (47.0%)       4,500.0 ps (90.0%)
Port drive                          20.3 ps (2.0%)         11.5 ps (1.2%)         \-
Macro access                        0                      0                      0
Cells                               130.3 ps (13.0%)       178.2 ps (17.8%)       145.2 ps (2.9%)
Wires                               0.1 ps (0.0%)          5.7 ps (0.6%)          0.9 ps (0.0%)
Setup time and uncertainty          30.1 ps (3.0%)         90.0 ps (9.0%)         35.0 ps (0.7%)
Slack                               32.1 ps (3.2%)         40.5 ps (4.1%)         310.8 ps (6.2%)
==================================  =====================  =====================  =====================

The hold path has no cell and no macro. Its data path is the launch flop's
clock-to-output of 39.3 ps and 0.2 ps of wire. Against it stand 28.6 ps: the
capture flop's clock arrives 32.3 ps after the launch flop's, since each
entry has its own clock gate, less 16.1 ps of common-path pessimism, plus
8.0 ps of uncertainty and a hold time of 4.4 ps.

The reports give the stages of five paths a group only. The next paths of
other kinds therefore come from the slack of each endpoint, which the
sign-off writes beside the reports (``timing/func/SS/sta.tsv`` of run 52),
and they have no split. Bist reads the same, and capture within 0.2 ps.

=============================================  ===============================================  =========
Startpoint, func at SS                         Endpoint                                         Slack
=============================================  ===============================================  =========
``scan_in[1]``                                 ``u_ring_node.u_response_queue.entries[3][9]``   +37.9 ps
``req_valid``                                  ``u_core.u_ingress.g_entry[2].u_gate.u_icg``     +40.5 ps
``u_bucket_mem_1``, pin ``rd_out[107]``        ``u_core.u_item.s5_lookup[128]``                 +76.3 ps
``u_key_mem_1.u_collar.group_found_q[2]``      ``u_key_mem_1.u_collar.first_bit[1]``            +83.7 ps
``u_core.u_hash.s2_chunk_crc[32]``             ``u_core.u_issue.s3_match[3]``                   +101.3 ps
=============================================  ===============================================  =========

The first row is the ``ring_clk`` head of chain 1 under the crossing bound,
like ``scan_in[0]``. On the bucket macro's path the macro access alone is
218 ps in the macro's Liberty view, or 239.8 ps with the late derate of 1.10
that ``constraints/environment.tcl`` puts on the macros, 24.0% of the
period. The worst paths out of the other eleven macros have more than 160 ps
of slack.

What limits the grade
~~~~~~~~~~~~~~~~~~~~~

The grade is held by its port budgets, not by the macros or the logic
between registers. Before the block's own cells begin, the budget outside
the block and the clock arrival take 78.7% of the period on the scan path
and 67.4% on the request path. Of the scan path's 130.4 ps of cells and
wires, two hold buffers (``hold17526`` and ``hold17748``) take 74.2 ps. They
keep the hold of ``scan_in[0]`` in shift (+19.6 ps at FF in run 52), so
they cannot simply go. The ingress clock gates sit near the root of the
tree, and their clock arrives at 133.1 ps, 204.0 ps ahead of the reference
flop's.

Read at a shorter period on the same layout, as arithmetic on these figures
and not a run, the paths run out in this order. The request budget is fixed
at 470 ps (GR-3), so that path's slack falls picosecond for picosecond and
reaches 0 at about 959 ps. The scan budget is 45% of the period, so the
scan path's slack falls 0.55 ps a picosecond and reaches 0 at about 942 ps.
The bucket macro's path reaches 0 at about 924 ps and the key collar's at
about 916 ps. The request port therefore limits a faster grade first, near
1.04 GHz. Hold does not depend on the period.

For a faster grade, these would be tried next (none has been tried):

- Clone each ingress entry's clock gate down the tree toward its flops, so
  that the gate's clock arrives later and its enable gains up to the 204 ps
  by which it now comes ahead of the reference flop.
- Head chains 0 and 1 with ``clk`` flops, so that ``scan_in[0]`` and
  ``scan_in[1]`` meet the scan port budget against ``clk`` as chains 2 to 15
  do, in place of the crossing bound. In the grade's chain list
  (``scan_chains.txt`` of this layout) chain 1 holds 708 ``clk`` flops after
  its 49 ``ring_clk`` flops, and chain 0 holds none.
- Then the first register paths: out of the bucket macros into the item
  stage, where the macro access takes 24% of the period, and the key
  collars' first-bit encoders.

Static drop, before and after the grid
--------------------------------------

Power and drop at SS come from this sign-off, and at TT from the same
layout with a temporary copy of the configuration whose ``[power]`` corner
is TT (``--only power,ir``). Both are on the BIST workload over the March
run, with the grade's stated macro powers.

=====================  ==================  ==================  ==================
Grade (BIST workload)  Run 48, SS          Run 50, SS          Run 50, TT
=====================  ==================  ==================  ==================
Power                  44.3 mW             44.7 mW             48.1 mW
Leakage                1.94 mW             1.97 mW             1.60 mW
Drop on VDD            11.8 mV (1.88%)     9.7 mV (1.54%)      10.1 mV (1.44%)
Drop on VSS            11.0 mV (1.75%)     8.5 mV (1.35%)      8.6 mV (1.23%)
=====================  ==================  ==================  ==================

Percentages are of the corner's supply, 0.63 V at SS and 0.7 V at TT. The
worst VSS pin is still at the south end of the channel between
``u_key_mem_2`` and ``u_key_mem_3`` (373.3, 3.8 um), where the drop fell
from 11.0 to 7.8 mV at run 48's worst pin. The worst VDD pin moved from the
north end of the ``u_key_mem_0`` channel (11.8 mV in run 48, 9.1 mV now) to
that of the ``u_key_mem_2`` channel (9.7 mV). The placement estimate of run
49 read 12.2 mV on both rails for this grid, so it reads 1.26 times over on
VDD and 1.43 times over on VSS here.

The central column (x 194 to 272 um) between the two macro groups, which
held 48% of the cell area in release 1.2 (DR-23), lies under bump columns
of both rails 25 um apart. Its worst drop stayed under that of the channel
ends, 9.8 mV on VDD and 7.9 mV on VSS in run 48 and 7.2 and 7.1 mV in run
50, so it got no strap of its own.

The 850 MHz part, for comparison, on release 1.3's layout: 38.5 mW at SS
(leakage 2.09 mW, VDD 12.4 mV or 1.97%, VSS 10.2 mV or 1.62%) and 41.3 mW at
TT (leakage 1.62 mW, VDD 13.0 mV or 1.85%, VSS 10.3 mV or 1.47%).

Record, release bars and review draw
------------------------------------

``signoff run signoff/kvs_slice_1g.toml --record`` (run 51) passed on the
same layout in 22.8 minutes beside the project's checks and wrote the
grade's 16 figures into ``runs/signoff.csv`` (commit 2c654fd)::

    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS kvs_slice_1g: 29 passed; not applicable: frozen, antenna, levels, faults, record

``signoff run signoff/kvs_slice_1g.toml --release`` (run 52) then passed
under the release bars at commit 2c654fd, in 20.6 minutes, with every figure
within the record::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS kvs_slice_1g: 30 passed; not applicable: frozen, antenna, levels, faults

The review draw ``signoff run signoff/kvs_slice_1g.toml --only mutants
--seed 1`` (run 53) caught 27 of 30 mutants (90%) and 20 of 20 control
mutants (100%), against 85% and 70%. Its survivors are those of release
1.3's review draw after its fixes: 4 (the counters' clear condition), 8 (an
issue entry of 8 or more, never reached with three requests in flight) and
19 (bit 3 of the item stage's entry index). The bench is locked in this
release, so no check was added for them.

Test
----

The grade's test ran on its own netlists (commit 93ce046 for the grading):

=======================================  ============================================================
Item                                     Result
=======================================  ============================================================
Chains                                   16 of 755 to 756 flops, 2 lockup latches, each ending 26 to
                                         117 um from the west edge
Stuck-at coverage                        90.84% fault, 98.75% test, unused spares apart
                                         (``make PART=kvs_slice_1g fault-coverage``, 20 minutes)
Pattern set                              2,479 patterns, 18.774 ms at 100 MHz shift, 756 shift cycles
                                         a load (``make PART=kvs_slice_1g scan-pattern-set``)
Patterns through the routed netlist      2,479 of 2,479, 30,342,960 bits compared, 0 differ
                                         (``make PART=kvs_slice_1g scan-patterns-all``)
BIST at 1.0 ns, SS and FF delays         every macro passes, 0 timing-check violations
                                         (``make PART=kvs_slice_1g test-procedure-sdf``)
BIST fault location                      each planted fault read back by macro, row and bit
=======================================  ============================================================

The first run of the BIST procedure with SS delays at 1.0 ns passed every
functional step but reported 1,570 timing-check violations, all between
0.647 and 0.823 ns of simulated time. The clocks started at time 0, so the
first ``clk`` edge reached the registers (0.5 ns plus 0.31 ns of insertion)
while the power-up levels of time 0 were still rippling through the SS
delays. At 1.176 ns the first edge comes after that. The procedure's
power-up step now lets the levels settle 5 ns before it starts the clocks
(``checks/test_procedure_tb.sv``). All clocks start together, so no phase
between them changes.

Project checks
--------------

``make PART=kvs_slice_1g signoff-checks CHECK_JOBS=4`` ran every project
check on the grade but release 1.2's start check, which belongs to the
850 MHz part. It took 24 minutes beside a sign-off run and failed two checks,
which were then mended and passed:

- ``views-check``: ``scan_out[0]``, listed as differing in setup, agreed
  within 30 ps at the fast corner (-19.5 ps). The grade now has its own list
  of differences, where that port is listed at the slow corner alone
  (-46.7 ps), and its own check folder, since both parts had shared
  ``build/views_check``.
- ``test-procedure-sdf-bist_ss``: the start-up violations above.

Figures of the checks: SLVT 4.4% of the 59,684 cells; ``clk`` register
spread 36.4 ps at SS and 30.1 ps at FF against 40 ps, with hold +10.9 ps at
FF (GR-4); route usage under 90% everywhere, fullest the key channels' M3 at
79.2%; spares 812 in 58 islands, the farthest cell 23.92 um from a spare
inverter; views within 26.8 ps of the flat block outside the 15 listed
differences; functional power, scan shift, scan capture, reset, BIST and
lock bound on the routed netlist, and the test note's tables and procedure,
all passing with their bad cases.

Release 1.3 at SS
-----------------

Judged at SS, release 1.3's BIST power (38.50 mW) lies 6.9% under the
record's 41.34 mW, which was measured at TT, and the record allows 2%. Its
layout, rebuilt byte for byte on main, was therefore signed off whole with
``signoff run signoff/kvs_slice.toml --record`` at commit cbdf54e (run 54),
in 20.6 minutes beside the grade's CI run. It passed 30 checks, ``frozen``
among them, and the record changed in that figure alone::

    PASS  frozen       11 of 11 items passed, 326 s
    PASS  slack        96 of 96 items passed, 833 s
    SIGNOFF PASS kvs_slice: 30 passed; not applicable: antenna, levels, faults, record

    -kvs_slice,power_mw,41.3354
    +kvs_slice,power_mw,38.5037

Setup stays +48.9 ps at SS and hold +7.1 ps at FF, and the drop at SS is
1.97% on VDD (12.4 mV) and 1.62% on VSS.

make signoff on a clean clone
-----------------------------

``make signoff`` now builds, signs off and checks both parts in turn. Its
first clean-clone run (run 55, commit 0c7b579) took 66.5 minutes on the
15-core machine with nothing else running. It rebuilt release 1.2's start
and release 1.3's layout byte for byte (DEF, GDS and database md5 1ce1bbb5,
98395178 and 613ce2c1) and the grade's layout byte for byte as run 50 (DEF,
GDS and database md5 e7877cfd, bda42212 and 4938975d). Both sign-offs gave
SIGNOFF PASS, and the 850 MHz part's 19 checks passed in 816 s. Of the
grade's 17 checks, ``check-clocks`` alone failed::

    clocks: clk      slow  11407 registers, insertion min  213.8 max  325.9 mean  269.5 ps, skew 112.1 ps
    Error: clock_check.tcl, 22 clocks: clk skew 112.1 ps at the slow corner is over the budget of 40.0 ps

Its log named ``build/signoff/kvs_slice/parasitics/SS.spef``: the first
part's make had exported ``CLOCK_SPEF_DIR``, and the grade's make, started
from it, kept that value. On the grade's own extraction the same check reads
36.4 ps. The folder now goes to the check on its command line (commit
eee2a75), and the check then passed in the clone of run 55.

The second clean-clone run (run 56, commit eee2a75) passed whole in 61.5
minutes (3,687 s), with nothing else running, and rebuilt the same three
layouts byte for byte::

    start: PASS, the rebuilt DEF, database and GDS are release 1.2's byte for byte
    SIGNOFF PASS kvs_slice: 30 passed; not applicable: lock, antenna, levels, faults
    signoff-checks: every check passed in 702 s
    SIGNOFF PASS kvs_slice_1g: 29 passed; not applicable: lock, frozen, antenna, levels, faults
    clocks: clk skew 36.4 ps at the slow corner, budget 40.0 ps
    signoff-checks: every check passed in 689 s
    signoff: kvs_slice kvs_slice_1g built, signed off and checked in 3687 s

The clone has no lock beside it, so ``lock`` was not applicable there; the
lock passes on main (runs 52 and 54).
