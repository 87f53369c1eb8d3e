Runs 60 and 61: release 1.5
============================

Release 1.5 changes the bench and adds the at-speed sets, on the layouts of
releases 1.3 and 1.4. The walking clocks moved the first BIST poll 20 ns
later, and with it the end of the March window that the power check reads,
so both parts' bench and power figures were recorded again with ``signoff
run signoff/NAME.toml --only bench,power --record`` (run 60). Then ``make
signoff SIGNOFF_OPTIONS=--release`` ran on a clean clone of fb3398f with the
lock beside it (run 61): both layouts rebuilt, each part's sign-off under the
release bars, and each part's checks.

Record
------

==========================  ==========  ==========  ==========  ==========
Figure                      850 MHz     850 MHz     1 GHz       1 GHz
                            before      after       before      after
==========================  ==========  ==========  ==========  ==========
March window end (ns)       4,157.48    4,177.48    3,641.75    3,661.75
Power at SS (mW)            38.5037     38.4458     44.6943     44.6194
Requests per 1,000 cycles   988         988         987         987
==========================  ==========  ==========  ==========  ==========

Clean clone
-----------

The 850 MHz part passed whole. Its layout rebuilt byte for byte (DEF
1ce1bbb5, GDS 98395178), and the sign-off gave::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS kvs_slice: 31 passed; not applicable: antenna, levels, faults

with ``release`` true in its report. Its at-speed grading and set ran beside
the back end and sign-off (79.20% fault, 99.997% test coverage, 5,177
patterns, 39.249 ms), and ``make signoff-checks`` passed all 25 checks in
1,024 s, among them::

    atspeed-patterns-all: PASS, 5177 patterns in 2 jobs, 62600284 bits compared, 0 differ, longest job 233 s
    atspeed-patterns-sdf-ss: PASS, 4 patterns in 1 jobs, 48368 bits compared, 0 differ, longest job 350 s
    atspeed-patterns-sdf-ff: PASS, 4 patterns in 1 jobs, 48368 bits compared, 0 differ, longest job 338 s

The grade's layout also rebuilt byte for byte (DEF e7877cfd, GDS bda42212),
and its sign-off passed 29 checks under the release bars but failed one::

    FAIL  gatesim      22 of 24 items passed, 559 s
            fail synth/test=workload: fails from seed3: BENCH FAIL host: model: bench gave referenced slot 968 to a set or replace (at 8587.500 ns), after: phase: measured window, 20000 cycles, 709 items live
            fail final/test=workload: fails from seed3: ...
    SIGNOFF FAIL kvs_slice_1g (not signed off): 29 passed; failed: gatesim; not applicable: frozen, antenna, levels, faults

The third random start of the gate-level runs gives the workload run a
start state and random stream that the RTL bench checks never use. The
failure repeats on the RTL from the same start (``+verilator+rand+reset+2
+verilator+seed+3``), and the bench of release 1.4 (commit df433f7), built
the same way, passes it with 987 requests per 1,000 cycles. No response
differed from the model before the failure, and the host's check is on its
own choice of slot, so this is taken as a bench fault, but a design fault
is not ruled out. Its cause was not found within this release: the host frees the slots that responses hand
back, and a slot that is freed twice, or handed back while the model still
holds it, would give this message. The 850 MHz part passes all its starts.

The RTL bench of the grade was then run from Verilator's random starts 1
to 12 (``+verilator+rand+reset+2 +verilator+seed+N``, ``+test=workload``).
The bench of fb3398f fails from starts 3, 4, 6 and 7, each time at the
first request of the measured window (8,547.5 to 8,587.5 ns, slots 968,
161, 1 and 400), and release 1.4's bench passes from all twelve. The 850 MHz part's RTL bench of fb3398f fails the same way from starts 2,
7, 8, 10 and 11 of twelve at 1.176 ns (10,049.5 to 10,069.5 ns), where
release 1.4's bench, built for the grade and run at 1.176 ns, passes from
all twelve, so the 850 MHz part's sign-off passed only because its own
starts miss the fault. The host
frees the slots of the model's expected responses, not of the design's,
so the design sets only when a slot comes back. The workload code of the
host and the model did not change in this release. From start 3 at
1.000 ns the failure moves with the window: with ``+warmup=6000`` it comes
at 6,562.5 ns, at the window's start again, and with 7,000 and 9,000 the run
passes. The prime suspect is therefore this release's change at the start
of the window, which waits for a rising ``clk`` edge and half a period
before it reads the host's counts, and whose wake-up between edges may
change the order in which Verilator runs the host and the design at the
next edge. A trial copy of the bench that waits for the falling ``clk``
edge there instead, built apart from the project, passed the workload
from all 24 starts (12 at each period) and still counts a window of
20,000 cycles. It is not on main: its first form broke the Verilator
build, because a wrapped comment line began with the word Verilator,
which Verilator reads as a pragma, and no whole sign-off or CI run of the
corrected form fitted in this release.
The miss stands in ``tb/pending`` as ``kvs_slice_1g:gatesim:*test=workload``,
so the grade's sign-off now reads OPEN on it, and release 1.5 is not signed
off for the grade.
Run 62 later found the cause, a falling ``clk`` edge that Verilator
dropped at that wait, fixed the bench and took the rows out, and run 63
signed off both parts.

``make signoff`` stopped at that failure after 63.7 minutes, 42 of them for
the 850 MHz part. The grade's checks were then run on their own in the same
clone (``make PART=kvs_slice_1g signoff-checks``), and all 23 passed in
1,067 s, among them::

    atspeed-patterns-all: PASS, 5698 patterns in 2 jobs, 68900216 bits compared, 0 differ, longest job 271 s
    atspeed-patterns-sdf-ss: PASS, 4 patterns in 1 jobs, 48368 bits compared, 0 differ, longest job 370 s
    atspeed-patterns-sdf-ff: PASS, 4 patterns in 1 jobs, 48368 bits compared, 0 differ, longest job 365 s
    clocks: clk skew 36.4 ps at the slow corner, budget 40.0 ps

A passing ``make signoff`` of both parts is therefore estimated at 42
minutes for each part plus its sign-off, about 80 to 100 minutes in all.

Other figures of the grade's run, all as release 1.4: setup +32.1 ps at SS,
hold +10.9 ps at FF, power 44.62 mW at SS with 1.97 mW of leakage, drop
1.54% (9.67 mV) on VDD and 1.35% (8.5 mV) on VSS, mutants 28 of 30 and 17 of
20. The 850 MHz part: setup +48.9 ps, hold +7.1 ps, power 38.45 mW with
2.09 mW of leakage, drop 1.96% (12.4 mV) on VDD and 1.61% (10.1 mV) on VSS,
mutants 28 of 30 and 17 of 20.

CI (``.ci/run`` with an empty HOME) passed on clean clones in 15 minutes 38
seconds at ea1c933 and 16 minutes 8 seconds at 376917e, the latter beside
run 61.
