Run 58: crossings at every phase, and four checks off one period
=================================================================

At 1.000 ns the ring clock (5 ns) and TCK (20 ns) are whole multiples of
``clk``, so every crossing of the grade's bench was seen at one phase of the
core cycle (three eighths and a quarter). At 1.176 ns the ring clock showed
four phases. Four checks also held only by a coincidence of one period.

Five runs (``ring``, ``reset_ring``, ``tap``, ``bist_reset`` and
``mbist_fault``) now run ``ring_clk`` at 5.004 ns and TCK at 20.064 ns, so
that their phase against ``clk`` walks through the whole core period. The
bench bins each crossing event in sixteenths of the core period, prints a
``phases:`` line and fails a run that shows fewer sixteenths than it claims.
``doc/testbench.rst`` gives the clocks, the claims and the events.
``make bench-crossings-bad`` runs five broken cases (clocks locked to
``clk`` again, and three patches of the bench), and each fails on its own
line in both parts.

Phases seen
-----------

Sixteenths of the core period seen at each crossing, from the sign-off's
bench (Verilator) on the merged bench of commit b8f2648:

============  =========================  ========  ==========  ==========
Run           Crossing                   Claimed   1.176 ns    1.000 ns
============  =========================  ========  ==========  ==========
ring          ring request/acknowledge   14        16          16
reset_ring    ring request/acknowledge   14        16          16
reset_ring    ``rst_n``                  12        16          16
reset_ring    ``ring_rst_n``             14        16          16
tap           BIST start                 16        16          16
tap           ``trst_n``                 16        16          16
mbist_fault   BIST start                 16        16          16
mbist_fault   BIST done                  8         11          14
bist_reset    BIST start                 8         11          11
============  =========================  ========  ==========  ==========

Before, each of these was seen at one sixteenth at 1.000 ns. Under ``make
bench`` (the simulator, seed 1) the figures are the same except the ring
crossing of ``reset_ring`` at 1.176 ns (15) and BIST done at 1.000 ns (13).

Checks that rested on one period
--------------------------------

===============================  ============================================  ============================================
Check                            Cause                                         Fix
===============================  ============================================  ============================================
Stall counter, 34 against its    the bound came from the spacing of an         the bound is the time between the two
spacing limit of 35 at 1.0 ns    earlier pair of reads, which matched only     responses, within one ring cycle of the
                                 because both pairs took 7 ring cycles         accesses at any phase; the pair runs 16
                                 (29 against 34 at 1.176 ns)                   times
BIST done 7 cycles ahead of the  the idle count left 28 core cycles less one   the bench idles ceil(2573 T / TCK) cycles,
first poll's last chance         TCK cycle                                     one TCK cycle to spare at any period
Workload window 19,999 cycles    the cycle count was read on the rising edge   it is read half a cycle later; both
(Verilator), 20,000 (simulator)  that increments it, so the order of two       simulators count 20,000
                                 processes decided it
``ring_rst_n`` sweep, every      steps of 1.25 ns from a falling edge          steps start an eighth of a ring cycle in
fourth step on a ring edge                                                     and advance a quarter period
===============================  ============================================  ============================================

The first BIST poll now comes 20 ns later, so the March window of the
power check ends 20 ns later (4,157.48 to 4,177.48 ns, and 3,641.75 to
3,661.75 ns). Both parts' bench and power figures were recorded again
(run 60).

Cost and what is left
---------------------

The twelve runs took 22.1 and 24.3 s before and 28.7 and 27.0 s after by
the sign-off's figure (850 MHz part and grade), single runs on a shared
machine. Instruction counts under Valgrind, which the load does not move,
grew 3.2% and 2.9%, mostly in ``tap`` (+35%) and ``ring`` (+8%). Line and
branch coverage stayed at 99.74% and 99.70%, and the mutant figures of both
draws did not move (run 57).

The other seven runs keep 5 ns and 20 ns, so at 1.000 ns their crossings
are still seen at one phase. BIST done claims only 8 sixteenths, because a
TCK edge more or less between start and done puts pairs of starts in one
bin. The claims of 14 and 12 were checked with Verilator seeds 1 to 4 and
the simulator's seed 1 only, and the gate-level runs of the sign-off use
other random starts. The ring crossing is counted once an access, at the
ring edge that first samples the acknowledge, not at each of the four
handshake transitions.
