Testbench
=========

The testbench ``tb/kvs_slice_tb.sv`` drives the slice through its ports
alone. A host model (``tb/kvs_host.sv``) offers requests, takes responses and
compares each one with the reference model, a ring controller model
(``tb/kvs_ring_controller.sv``) reads and writes the registers over the
control ring, and a TAP driver (``tb/kvs_tap_driver.sv``) runs BIST and reads
its records. Both design files name the same 12 runs (``+test=NAME``), the
sign-off's most. Each is one test, except ``bist_reset``, which goes on with
the tests ``bist_ingress`` and ``bist_status``, each from a fresh power-up
(``+test=bist_ingress`` and ``+test=bist_status`` run them alone). The bench takes the period of ``clk`` from
``+period_ns``: 1.176 ns for ``kvs_slice`` and 1.000 ns for ``kvs_slice_1g``.

You run the bench in two ways. The sign-off builds it with Verilator (``signoff
run signoff/kvs_slice.toml --only design,bench``), and ``make bench`` runs it
in the simulator with the collar shadow watch and the invariant watch beside
it. Add ``PART=kvs_slice_1g`` for the grade.

Clocks
------

``ring_clk`` runs at 5 ns and TCK at 20 ns. At 1.000 ns both are whole
multiples of ``clk``, so the bench starts them off the ``clk`` edges, the ring
clock three eighths and TCK a quarter of a core cycle after one. Each then
keeps one phase against ``clk`` for the whole run. At 1.176 ns the ring clock
is 2 ps short of 4.25 core cycles, so it shows four phases that move by 8 ps
every four ring cycles, and TCK moves by 8 ps a cycle.

Seven runs give both clocks a period a few picoseconds off, so that their
phase against ``clk`` walks through the whole core period:

=============  ==============  ==========================  ==========================
Clock          Walking period  Step at 1.176 ns            Step at 1.000 ns
=============  ==============  ==========================  ==========================
``ring_clk``   5.004 ns        24 ps every 4 ring cycles   4 ps every ring cycle
TCK            20.064 ns       72 ps every TCK cycle       64 ps every TCK cycle
=============  ==============  ==========================  ==========================

The walking runs are ``ring``, ``reset_ring``, ``tap``, ``bist_reset`` and
``mbist_fault``. The others keep 5 ns
and 20 ns, since ``workload`` and ``mbist_all`` give the figures of the
sign-off (throughput, and the March window of the power check).

A walking clock has half periods of an even number of picoseconds and starts
on an odd one. Every ``clk`` edge falls on an even picosecond in both parts
(half periods of 588 ps and 500 ps), so no walking edge ever meets a ``clk``
edge, where the order of the two would be up to the simulator.
``+lock_clocks`` sets both clocks to the whole number of core cycles nearest
to their own period, which the bad cases below use.

Crossing phases
---------------

The bench notes each event of a crossing and bins its time after the last
rising ``clk`` edge in sixteenths of the core period:

==============================  ======================================================
Crossing                        Event
==============================  ======================================================
Ring request and acknowledge    the ``ring_clk`` edge that first samples the access's
                                acknowledge, four ring cycles before the controller
                                takes the response
BIST start                      the TCK edge that leaves Update-DR with the start bit
BIST done                       the first TCK edge after done, which rises a fixed
                                number of core cycles before ``req_ready`` rises
                                after the clear
``rst_n``, ``ring_rst_n``,      each edge
``trst_n``
==============================  ======================================================

At the end of each run the bench prints a ``phases:`` line for every crossing
that it saw, and fails when a crossing that the run walks shows fewer
sixteenths than the run requires. Before each BIST start of a walking run,
the bench idles TCK in Run-Test/Idle until the start's Update-DR edge falls in
a sixteenth not yet seen, the nearest one, so 16 starts reach all sixteen.
The other crossings fall where the walking clocks happen to be. BIST done
follows its start by a fixed number of core cycles, and a TCK edge more or
less between the two folds pairs of starts onto one sixteenth.

The table gives the required sixteenths and those seen in the sign-off's
runs ``build/so_final_kvs_slice`` and ``build/so_final_kvs_slice_1g``
(``signoff run ... --only lock,design,bench,coverage``).

===============  ============================  ========  ==========  ==========
Run              Crossing                      Required  1.176 ns    1.000 ns
===============  ============================  ========  ==========  ==========
``ring``         ring request and acknowledge  14        16          16
``reset_ring``   ring request and acknowledge  14        16          16
``reset_ring``   ``rst_n``                     12        16          16
``reset_ring``   ``ring_rst_n``                14        16          16
``tap``          BIST start                    16        16          16
``tap``          ``trst_n``                    16        16          16
``mbist_fault``  BIST start                    16        16          16
``mbist_fault``  BIST done                     8         11          14
``bist_reset``   BIST start                    8         11          11
===============  ============================  ========  ==========  ==========

``make bench`` and ``make PART=kvs_slice_1g bench`` gave the same, but for
``reset_ring``'s ring request and acknowledge at 15 sixteenths at 1.176 ns
and ``mbist_fault``'s BIST done at 13 at 1.000 ns. The simulator draws other
random numbers than Verilator, and the requests and their timing differ.

The ``tap`` run adds a phase for ``trst_n`` against the start pulse. At each
of the sixteen phases of the start edge, ``trst_n`` falls a quarter core
cycle after it and clears the start bit. BIST must start exactly when a
rising ``clk`` edge fell in that quarter cycle, which four of the sixteen
phases give, and ``rst_n`` then aborts the run. With TCK locked to ``clk`` the
bench leaves this phase out, since the cut could fall on a ``clk`` edge.

Checks that depend on the phase
-------------------------------

Four checks had held at 1.000 ns because of the one phase that locked clocks
give. Each now holds at any phase.

Stall counter after a CONTROL clear
   The ``ring`` run clears the counters under a response stall and reads the
   stall counter right behind the clear. A clear and a read both act on the
   core edge of their access, so the read returns the core cycles between the
   two accesses, less one. The check had compared it with the spacing of an
   earlier pair of reads, and allowed 0 to 9 under it. At 1.000 ns the two
   pairs took the same time, so the read gave 34 against a spacing of 35, and
   at 1.176 ns they took one ring cycle apart (29 against 34). A phase at
   which the pair behind the clear took one ring cycle more would have failed.
   Each access raises its acknowledge on the core edge after it, and its
   response reaches the controller four ring cycles after the first ring edge
   that samples the acknowledge. The check therefore takes the distance
   between the two responses, which lies within one ring cycle of the distance
   between the accesses at any phase, and fails outside it. The pair is sent
   16 times, so the walking ring clock shows it at several phases.

First BIST poll
   The ``mbist_all`` run idles the TAP until done is due, and its first poll
   must see done. The idle count came from 2,600 core cycles and two TCK
   cycles, less four TCK cycles, so the capture saw done only if done rose
   within 28 core cycles less one TCK cycle of its due time (2,572 core
   cycles after the start). At 1.000 ns that left 7 core cycles. Done rises
   within 2,573 core cycles of the start edge (2,572 from the specification,
   and one for the start edge's phase), and a capture sees it from the second
   TCK edge after the edge that samples it. The bench now idles
   ``ceil(2573 * T / 20 ns)`` TCK cycles, which leaves one TCK cycle to spare
   at any period: at least 27 core cycles at 1.000 ns and 29 at 1.176 ns. The
   first poll comes one TCK cycle later than before, so the March window of
   the power check ends 20 ns later in both parts, 3,100 ns after the start
   at 1.176 ns and 2,640 ns at 1.000 ns.

Workload window
   The ``workload`` run counts its measured window from the host's cycle
   count. The host adds to it on the rising ``clk`` edge, and the test read it
   on the same edge, so the count depended on which process the simulator ran
   first (19,999 cycles under Verilator and 20,000 under the simulator). The
   test now reads the counts on the falling ``clk`` edge at both ends of the
   window, and both simulators count 20,000 cycles. Release 1.5's first form
   waited half a period after a rising edge with a timed wait; that wait met
   the fault of Verilator that the edge watch below describes, and gave the
   workload failure of run 61 (run 62).

``ring_rst_n`` sweep
   The ``reset_ring`` run asserts ``ring_rst_n`` in 64 steps of 1.25 ns from a
   falling ``ring_clk`` edge, so every fourth step fell on a rising edge and
   every fourth on a falling one. The steps now start an eighth of a ring
   cycle past the falling edge and take a quarter of the ring period each, so
   every reset edge stays an eighth of a ring cycle from the ``ring_clk``
   edges. The four resets of the phase before it fall on an odd hundredth of a
   ring cycle, never on an edge.

Edge watch
----------

Under Verilator 5.046 a clock edge can reach no process at all: when the
process that makes a clock and another process resume from timed waits at
the same instant, and the other one then waits at once on the opposite edge
of that clock, every process waiting on the edge of that instant misses it,
the design's flops among them. The simulator does not do this. The bench
therefore counts edges (``tb/kvs_edge_watch.sv``): the processes that make
``clk``, ``ring_clk`` and TCK count each edge they make, two processes count
each rising and falling edge they see, and half a period later the run fails
with ``BENCH FAIL edge watch`` when the counts differ. Every run of both
parts, in the sign-off, the gate-level runs and ``make bench``, keeps it.
Waits that must end on a clock edge wait on the edge itself, never for a
time.

``make edge-watch-bad`` builds the smallest case
(``tests/cases/edge_watch/edge_wait.sv``) with Verilator, as the sign-off
builds the bench, three ways. A wait of half a period after a rising edge,
then a wait on the next rising edge, must fail the watch at the first
dropped falling edge; the same after a falling edge must fail it at the
first dropped rising edge, which a flop of the case does not count either;
and the twin that waits on the edges themselves must pass. The bench with
release 1.5's first window form fails the watch at the window's first edge
from every start tried (run 62).

Bad cases
---------

``make bench-crossings-bad`` runs each case in ``tests/cases/bench_crossings``
in the simulator, and passes only when the run fails with the message that
the case names:

==================  ==============  ==========================================
Case                Run             Change
==================  ==============  ==========================================
``ring_locked``     ``reset_ring``  ``+lock_clocks``
``tck_locked``      ``tap``         ``+lock_clocks``
``clear_held``      ``ring``        a CONTROL clear that acts until the next
                                    access
``start_kept``      ``tap``         a start bit that ``trst_n`` does not clear
``done_late``       ``mbist_all``   done 40 core cycles later
==================  ==============  ==========================================

Invariant watch
---------------

The sign-off's bench may not reach inside dut, so the conditions inside the
slice that its mutant survivors need are watched by ``make bench`` alone
(``checks/invariant_watch.sv`` with ``tb/kvs_collar_monitor.sv``). Each run
fails on the first of these:

- a write buffer forward select in S4 that names more than one entry,
- an in-flight entry above 3, in the table or held in S4, S5 or S6,
- ring write, address or data that change in a cycle whose synchronized
  request is high at the bridge,
- a collar's BIST access whose address the sequencer did not take in CLEAR
  or RUN two cycles before,
- a bypass that switches on with a read of the collar in flight.

A run also fails when the watch sampled no cycle out of reset or saw no ring
access, and it must print ``invariant-watch: PASS``. ``make
invariant-watch-bad`` applies the five cases of
``tests/cases/invariant_watch`` to copies of ``rtl/`` and ``tb/``, and each
run must fail on its own line. ``make property-proof`` proves the first four
conditions on the RTL (run 57).

BIST entry
----------

The ``bist_ingress`` test checks that a request taken while a BIST start comes
in is served on the table as it stood before the run. Key K is stored in way 3
of its bucket with slot 919, behind three other keys of the bucket. The bench
then starts BIST through the TAP with all 12 macros in the mask and offers one
request, first on a chosen core edge. Six starts carry a get of K and six more
a set of K.

E1 is the last core edge that samples ``req_ready`` high before the BIST gap.
The run offers each request first on one edge from E1 - 3 to E1 + 2, and fails
unless it reached all six edges with both opcodes. It finds E1 at the ports, so
it needs no signal inside the slice. In RTL simulation E1 is the fourth core
edge after the TCK edge that applies the start.

==================  ==============================================================
First offered on    Response due
==================  ==============================================================
E1 - 3 to E1        taken on that edge and answered from the table before BIST,
                    a get as hit and a set as stored with ``slot_valid`` 1, both
                    with slot 919 and way 3 (and the get with K's metadata)
E1 + 1, E1 + 2      taken on the first edge that sees ``req_ready`` high after the
                    bucket clear, with no response before it, and answered from
                    an empty table, a get as miss and a set as stored in way 0
                    with ``slot_valid`` 0
==================  ==============================================================

After each start a get of K must miss, and the bench stores K again. At the
end the run reads STATUS and compares every counter with the model.

To put the start after a chosen core edge, the bench stops TCK and starts it
again a quarter core cycle and a picosecond after that edge. The host holds
its queue until the cycle before the edge on which the request is due
(``release_cycle``). With ``+verilator+seed+1`` the run takes 12 BIST starts in
both parts.

With ``rtl/kvs_core.sv`` of 275814b, whose ``drained`` leaves out a transfer in
the same cycle, the get on E1 fails in both parts::

   BENCH FAIL host: response 22 mismatch
     expected tag=22 op=0 status=hit sv=1 slot=919 way=3 ...
     seen     tag=22 op=0 status=miss sv=0 slot=0 way=0 ...

In a copy of the run that sweeps the sets first, the set on E1 came back
stored with ``slot_valid`` 0, slot 0 and way 0 (850 MHz part).

BIST end in STATUS
------------------

The ``bist_status`` test reads STATUS over the ring in every core cycle from the
one before done rises to the first with ``req_ready`` high again, 260 cycles
in all. Cycle 0 is the cycle in which done rises, and the bench places it
``DONE_TO_READY`` (259) core edges before the first edge that samples
``req_ready`` high. Every odd run has a stuck cell in B1 (macro 9, row 0x33,
bit 5 at 1), so that failed reads 1 after it.

===========  ==================================================================
Cycle        STATUS
===========  ==================================================================
-1           0x04 (busy)
0 to 256     0x0A, or 0x1A after a run with the stuck cell
257, 258     0x09, or 0x19 after a run with the stuck cell (``req_ready`` rises
             on the edge that ends cycle 257)
===========  ==================================================================

The bench takes the cycle of each read's access from the ring timing. A read
sent on ring edge m is taken by the node on m + 1, which raises its request
on m + 2. After the two-flop synchronizer the bridge reads STATUS in the cycle
after the third core edge from there. The acknowledge rises two core edges
later, and the response reaches the controller four ring edges after the first
ring edge that samples it. Every edge time is a whole number of picoseconds,
so the bench computes these edges exactly, and it fails when a response comes
on any other ring edge. Both clocks walk, so no ring or TCK edge meets a
``clk`` edge, where their order would be up to the simulator.

One access takes seven or eight ring cycles, so a BIST run covers at most
eight cycles of the window. Before each run the bench plans the ring edges of
its reads to cover the most cycles still open, and picks the next start among
eight core edges so that the next run covers the most. That start is scanned
in while the window is read, and it is applied at least 260 core edges after
done. After each run the bench prints the cycles it read and the count
covered. The run fails on a wrong value, and when 60 runs leave a cycle of
the window unread. With ``+verilator+seed+1`` it took 34 BIST runs at
1.176 ns and 39 at 1.000 ns, with one read for each cycle.

With ``rtl/kvs_core.sv`` of 275814b the run fails on its first read of cycle 0,
at 1.176 ns with::

   BENCH FAIL bist_status: run 2: STATUS read in core cycle 0 after done reads 0x09, expected 0x0a

and at 1.000 ns on a run with the stuck cell (0x19, expected 0x1a).

Counter carry
-------------

The counters carry into their high half only after 2^20 events, which the
design files' runs don't reach in their time. The test ``counter_carry``,
which no design file names, sends 2^20 - 1 deletes of length 0 and checks the delete
and error counters parked there and one delete later, stalls past the carry
of both stall counters, and clears them with a CONTROL write under a stall.
``make counter-carry`` runs it in the simulator in 2.1 million cycles, and
``make counter-carry-bad`` runs it on the three broken copies of
``tests/cases/counter_carry``.

Run time
--------

All runs of a design file must take under 40 s together. The sign-off's
figure ``rtl_simulation_s`` (the runs' wall time, on a machine whose load from
other jobs moves it by a quarter or more) was:

=================  ================  ===================
Part               Before (df433f7)  With walking clocks
=================  ================  ===================
``kvs_slice``      22.1 s            28.7 s
``kvs_slice_1g``   24.3 s            27.0 s
=================  ================  ===================

Counted in instructions under Valgrind (callgrind), which the load does not
move, the 12 runs grew by 3.2% in the 850 MHz part (159.6 to 164.7 billion)
and by 2.9% in the grade (169.2 to 174.0 billion). The ``tap`` run grew most,
by 35% and 31%, for the cut start pulses, then ``ring`` by 8.3% and 6.5% for
the 16 clears, and ``reset_ring`` by 2.6% and 2.1%. The others moved by
under 1%.

The tests ``bist_ingress`` and ``bist_status`` add a quarter to the count. On
the sign-off's Verilator build of this release (``+verilator+seed+1``), the
12 runs without them take 186.9 billion instructions in the 850 MHz part and 198.3
billion in the grade. ``bist_ingress`` adds 14.2 and 14.0 billion, and
``bist_status`` 32.9 and 36.7 billion, which is 25% more in both parts. Almost
all of it is the 2,572 cycles of each BIST run (12 in ``bist_ingress``, 34 and
39 in ``bist_status``), so a shorter run needs fewer BIST starts.
