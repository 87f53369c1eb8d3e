Run 22: sign-off of release 1.1
================================

This run signs off the layout of run 20 with the figures of release 1.1, on
a new machine with an empty ``build/``. ``make final`` at commit f9fad7b
rebuilt every stage from synthesis in about five minutes, and the sign-off
gave the same figures as run 20 (setup +45.0 ps, hold +7.5 ps, 40.443 mW,
811,790 um of wire), so the layout is the one of run 20. The stitched DEF of
a clean clone's CI run has the same md5 (aa375ff4) as the local build.

Equivalence in CI
-----------------

CI on the commits of run 20 failed at ``make equiv``. The proof of the
stitched netlist against the RTL ran out of its budget::

    equiv: no answer within the budget: the search for a relation used up its share at 1311 s; no relation between the registers was found
    equiv: expected EQUIVALENT (exit 0), got INCONCLUSIVE (exit 2)

The netlist is the same as that of run 20, whose sign-off proved it equal
to the RTL with its own check, so the cause was the search and not a
difference. Release 1.0's proof found the relation between the registers
alone. The macro bypass adds 1,901 flops without a reset, on gated clocks,
and the search no longer found it. Starting both designs from their resets
did not help either (still searching at 660 s of 900).

Synthesis now writes its inner stages beside the netlist (the netlist is
byte for byte the same), and the proof takes them as hints, which it checks
and does not believe. The proof then passed in 9 s from any power-up, the
claim of release 1.0, and the flipped-gate case still fails in 38 s.
``tools/README.rst`` gives the job. A clean clone's ``.ci/run`` with an
empty HOME then passed in 12 minutes 49 seconds.

Sign-off
--------

``signoff run signoff/kvs_slice.toml --record`` at commit f9fad7b gave
SIGNOFF PASS with 29 checks passed, and wrote the 1.1 figures into
``signoff.csv`` (commit 0d7783a)::

    PASS  slack        96 of 96 items passed, 710 s
    PASS  drc          3 of 3 items passed, 999 s
            note: the deck ran on 104 of the die's 517 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 1043 s
    PASS  ir           2 of 2 items passed, 1233 s
    figures: ... synth_cells=40533 ... cell_area_um2=8848 wire_length_um=8.1179e+05 power_mw=40.443 period_ns=1.176 setup_slack_ns=0.044986 hold_slack_ns=0.007536 ...
    SIGNOFF PASS kvs_slice: 29 passed; not applicable: frozen, antenna, levels, faults, record

The mutant draw left survivors 4 (the write buffer's forward bit) and 11
(a bypass access gate's enable held at 1) and the control survivors 94, 101
and 103, as in run 20.

Review draw
-----------

``signoff run signoff/kvs_slice.toml --seed 1 --out build/signoff_seed1``
drew other DRC windows, mutants and sampled points. Every check passed but
``mutants``::

    FAIL  mutants      1 of 2 items passed, 935 s
            fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent, 1 set aside)

===========  ===================================================================
Survivor     Mutant
===========  ===================================================================
4            counters never cleared (``kvs_counters.sv``, reset or clear condition
             stuck at 0)
8            issue lock release of entry 8 lost (``kvs_issue.sv``)
17           TAP data register bit 64 inverted in shift (``kvs_tap.sv``)
18           item stage 5 entry bit 3 stuck at 0 (``kvs_item.sv``)
21           core drained flag ignores stage 1 (``kvs_core.sv``)
28           write buffer bank 0 always empty (``kvs_write_buffer.sv``)
29           key collar 0's bypass match stuck at 0 (``kvs_bist_collar.sv``)
97, 98       control: ring bridge request condition, BIST mask capture
===========  ===================================================================

Better tests followed for each survivor (commits af26fc3 to 3f038aa). The
bench already has the 12 runs that the sign-off allows, so the new checks are
phases inside existing runs, and every earlier check stays as it was:

- ``scan_bypass`` puts the one-word sequence through every bank and every
  key and metadata macro (29).
- ``mbist_all`` reads BIST_RESULT a second time with a two-cycle pause in
  Shift-DR and compares the reads (17).
- ``mbist_fault`` sends a lone get of a stored key that the slice takes two
  or three core edges after a BIST start, which must hit (21), and starts
  BIST again while the first start waits for the slice to drain, which must
  be ignored (98).

Survivors 8 and 18 cannot differ at the ports: an in-flight entry lives
only from S4 to S6, so at most three are valid when S3 allocates, and the
lowest free entry is never above 3, so ``s5_entry[3]`` and
``release_mask[8]`` are always 0. Survivor 28 lets BIST start up to three
cycles early while bank 0 still holds rows, which either reach the macro or
are wiped by the bucket clear after every BIST run. Survivor 4 shows only
when counter 11 reaches 2^20 - 1 before a clear, about 1.2 ms of simulated
time. Control survivor 97 repeats a ring access, which changes only its
latency. ``signoff run --only bench,coverage,mutants`` on both draws then
gave:

=============  ==============================  ==============================
Draw           Before                          After
=============  ==============================  ==============================
``--seed 1``   23 of 30 (76.7%, fail),         26 of 30 (86.7%), controls
               controls 18 of 20               19 of 20
default        28 of 30, controls 17 of 20     28 of 30, controls 17 of 20
                                               (the same survivors)
=============  ==============================  ==============================

The DRC deck ran on another 104 windows and found nothing. Counted from
the positions of the windows that the two draws cut, they checked 164 of
the die's 517 windows (44 in both).

Project checks
--------------

The targets of ``make signoff-checks`` ran on the same layout with the
sign-off's extraction, first in one call, which stopped at the test
procedure with routed delays, then one by one, and again after the fixes
below. Every one passed in the end:

==========================  ==========================================================
Check                       Result
==========================  ==========================================================
Scan shift, reset X, BIST   pass on the routed netlist
netlist, lock bound, scan
capture, test note tables
SLVT share                  4.0% of 60,078 cells (limit 25%)
Test procedure              pass, 66 checks; its bad case failed to apply (the patch
                            still named release 1.0's chain table) and was renewed
Test procedure with SDF     first 3 timing checks at ``u_tap.instruction[3]`` at SS in
                            the BIST run, short by 3 ps; after the fix below, pass
                            with no violation at SS and in the flush at FF and SS
Floorplan                   pass on the routed DEF
Route usage                 fullest region key_channels M3 at 78.0% (limit 90%)
Clocks                      clk skew 36.6 ps at SS and 38.2 ps at FF (budget 40 ps)
Functional power            32.993 mW in the workload window
Views and their check       16 checks of four shift ports unread in flat timing; after
                            listing them, every port within 30 ps (29.3 ps at most)
==========================  ==========================================================

The timing checks at ``u_tap.instruction[3]`` were hold checks of a falling
D, 15 ps after the clock, where the flop's reset had changed Q. The SDF
written for the procedure carried zero delay on every set and reset arc,
because the timer leaves those arcs out unless asked, and the testbench
pulled ``trst_n`` low on the rising TCK edge at the pin, 327 ps before that
edge reaches the registers, where the constraints start the TAP inputs. The
SDF writer now enables the arcs, and the test note gives a window for the
TAP inputs (1 ns to 9 ns after a rising TCK edge) that the testbench keeps.
Static timing of that path with the pin edge as launch still gives +6.4 ps,
so the design was not at fault. Run 11 has the edge table.

Four shift ports of the views check had no flat path. Their chains begin
or end on shadow flops of the macro bypass, whose write clock gate has its
enable at 0 and its test enable at 1 in shift. The timer ties the gate's
output to 0, leaving out the test enable in the cell's state table, so the
1,888 shadow flops of the write gates have no clock in shift, in the flat
timing and in the sign-off alike (its shift report marks their clock pins
unclocked), while the models keep the clock. The eight checks are listed in
the views check with this reason, and ``tb/pending`` holds the untimed
shift of those flops as a fault of the timer. The gate-level flush with
routed delays at FF and SS shifts through every chain with no timing check
violation and stands in for it. A generated clock at each gate output was
tried in a timer run and clocked the flops, but without the insertion delay
up to the gate, so it was not kept.

Release
-------

With the new bench checks merged, ``signoff run signoff/kvs_slice.toml
--release --out build/signoff_release`` at commit b8413ee gave SIGNOFF PASS
under the release bars in 18 minutes, with the figures of the record::

    PASS  bench        17 of 17 items passed, 112 s
    PASS  gatesim      24 of 24 items passed, 652 s
    PASS  mutants      2 of 2 items passed, 818 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS kvs_slice: 30 passed; not applicable: frozen, antenna, levels, faults

The only row of ``tb/pending`` is the project's own, under a key that the
sign-off does not judge.

What was not run
----------------

- The whole review draw was not run again after the new bench checks. Only
  its bench, coverage and mutants checks were, and the layout did not
  change.
- The new bench phases ran on the synthesized and routed netlists only in
  the release run's gate-level check.
- The timed simulations cover 4 patterns and the test procedure, not the
  whole pattern set.

.. image:: images/22_layout.png

The routed layout, drawn by ``flow/layout_picture.tcl`` (``make final``) and
scaled by ``make readme-picture``.
