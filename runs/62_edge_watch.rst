Run 62: the workload fault, a dropped clock edge
=================================================

Run 61 left the grade unsigned: its gate-level workload run failed from the
third random start with "bench gave referenced slot 968 to a set or
replace", and the RTL bench of both parts failed the same way from some of
Verilator's random starts, always at the start of the measured window.
This run found the cause, fixed the bench, added a watch that fails any run
in which a clock edge reaches no process, and ran the sign-off's bench,
gate-level, coverage and mutant checks of both parts again.

Cause
-----

A copy of the grade's bench with a trace of one slot's life, built with
Verilator as the sign-off builds it and run from start 3 at 1.000 ns
(``+verilator+rand+reset+2 +verilator+seed+3 +test=workload``), gave::

    TRACE 7531.500 free slot 968 was_free=0
    phase: measured window, 20000 cycles, 709 items live
    TRACE 8586.000 alloc slot 968
    TRACE 8586.500 accept op=1 slot=968 tag=8148
    TRACE 8587.500 accept op=1 slot=968 tag=8148
    BENCH FAIL host: model: bench gave referenced slot 968 to a set or replace (at 8587.500 ns)

The same request, tag 8148, was taken on two rising edges in a row: the
host's process on the falling edge between them, which takes the offer
down or replaces it, never ran. The slice took the request twice too, so
every response still matched the model, and only a set or replace, whose
second copy finds its own slot already in the table, showed it.

The window's start had become, in release 1.5, a timed wait of half a
period after a rising edge (ending on the falling edge), and then a wait
on the next rising edge. Under Verilator 5.046, when the process that
makes ``clk`` and another process resume from timed waits at the same
instant, and the other one then waits at once on the opposite edge of
``clk``, that edge reaches no process at all. The window's end had the
same form. The smallest case, now ``tests/cases/edge_watch/edge_wait.sv``,
shows it in both directions (``make edge-watch-bad``)::

    edge-watch-bad: bad_fall, a timed wait that ends on the opposite edge
      edge-watch-bad: BENCH FAIL edge watch: clk made 2 edges but the bench saw 1 (at 1.500 ns)
    edge-watch-bad: bad_rise, a timed wait that ends on the opposite edge
      edge-watch-bad: BENCH FAIL edge watch: clk made 3 edges but the bench saw 2 (at 2.000 ns)
      edge-watch-bad: edge-wait-case: a flop counted 1 of 2 rising edges made
    edge-watch-bad: good, the waits on the edges themselves
      edge-watch-bad: edge-wait-case: a flop counted 200 of 200 rising edges made
    edge-watch-bad: PASS, the watch failed on both dropped edges and passed with every edge seen

The dropped rising edge is lost to the case's flop as well, so the fault
can reach the design, not only the bench. Scratch forms of the case, not
kept, found no drop when the timed wait is followed by another timed wait,
by a wait on another signal, or by a wait on the same edge, nor between
two clock processes whose edges meet (a 5.000 ns clock started on a
1.000 ns clock's edges). The simulator, given the same case, sees every
edge in all three forms (its flop line reads 199 of 200 in two of them
because the run ends on a rising edge before that edge's flop update).

Why the failure came from some starts only: the window drops one falling
edge at its start and one at its end, and only a repeated set or replace
(30% of the workload's requests) trips the model's check. From Verilator's
random starts 1 to 12, 4 failed at 1.000 ns and 5 at 1.176 ns (run 61).
The same drop gave the 850 MHz part's recorded throughput of 988 requests
per 1,000 cycles, one request more in the window than the slice served
once each; with the fix it reads 987, as the grade does.

Fix and watch
-------------

The window now waits on the falling ``clk`` edge at both ends and still
counts 20,000 cycles (commit a9ad561). The new ``tb/kvs_edge_watch.sv``
counts the edges that the processes making ``clk``, ``ring_clk`` and TCK
make, and the edges that two processes of its own see, and fails the run
half a period after an edge that nobody saw. It is in every run of both
parts, in the sign-off's bench and gate-level runs and in ``make bench``.
With the old window form and the watch, the grade's bench failed the watch
at the window's first edge from every start tried::

    default start, 1.000 ns   BENCH FAIL edge watch: clk made 17134 edges but the bench saw 17133 (at 8567.500 ns)
    start 2, 1.000 ns         BENCH FAIL edge watch: clk made 17174 edges but the bench saw 17173 (at 8587.500 ns)
    start 5, 1.000 ns         BENCH FAIL edge watch: clk made 17124 edges but the bench saw 17123 (at 8562.500 ns)
    default start, 1.176 ns   BENCH FAIL edge watch: clk made 17124 edges but the bench saw 17123 (at 10069.500 ns)

(starts 1, 3 and 4 at 1.000 ns likewise). With the fix, all 12 runs of
each part passed from the default start and from random starts 1 to 12:
156 of 156 Verilator runs at 1.000 ns for the grade and 156 of 156 at
1.176 ns for the 850 MHz part, with no edge watch failure. ``make bench``
(the simulator, with the shadow and invariant watches) passed all 12 runs.

Sign-off
--------

On the files of commit b0ed80d, which took both workload rows out of
``tb/pending``, each ``--only`` run with its own ``--out``:

=============================================  ========================  ========================
Run                                            ``kvs_slice``             ``kvs_slice_1g``
=============================================  ========================  ========================
``--only bench,gatesim``                       17 of 17, 24 of 24 items  17 of 17, 24 of 24 items
``--only lock,design,bench,coverage,mutants``  all five pass             all five pass
Mutants, default draw                          28 of 30, 17 of 20        28 of 30, 17 of 20
``--only mutants --seed 1``                    27 of 30, 20 of 20        27 of 30, 20 of 20
Bench runs' wall time (``rtl_simulation_s``)   26.9 s (of 40)            28.0 s (of 40)
Requests per 1,000 cycles                      987                       987
March window (ns)                              1,077.5 to 4,177.5        1,021.8 to 3,661.8
=============================================  ========================  ========================

The gate-level runs of the grade now pass from every start::

    PASS  bench        17 of 17 items passed, 91 s
    PASS  gatesim      24 of 24 items passed, 238 s
    figures: bench_requests_per_kcycle=987 bench_march_start_ns=1021.8 bench_march_end_ns=3661.8

The survivors are those of run 57 in both draws (default: 4, 11 and control
94, 101, 103; seed 1: 4, 8, 19), so the mutant figures did not move. The
850 MHz part's throughput was recorded again (``--only bench --record``,
commit 021d365): 987 in place of 988. The March window and power figures
did not move.

What this run did not do
------------------------

- The watch catches a dropped edge in the runs that the bench makes; it
  does not prove that no other timed wait of the bench can meet a clock
  edge at another period or seed. The bench's other timed waits were
  not each shown to avoid the edges; the watch stands in every run.
- The scratch cases named above were run once and not kept.
