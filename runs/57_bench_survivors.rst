Run 57: the bench's mutant survivors
====================================

The sign-off's mutant check left the same eight survivors in both parts:
survivor 4, survivor 11 and control survivors 94, 101 and 103 of the
default draw, and survivors 4, 8 and 19 of the review draw ``--seed 1``.
Each one was traced to the condition that it needs before an output can
differ. A legal bench run reaches two of them, the counter survivors, but
only after 2^20 events of one counter. The other six need a condition that
the RTL never reaches, or that only a ring write to TEST under scan-mode
traffic would reach. This run records the checks and proofs that answer
them, and the sign-off of both parts on the bench merged with the walking
clocks of ``bench_clk``.

Survivors
---------

==================  ===========================================  ==============================================  ==============================
Survivor            Mutant                                       Condition for a changed output                  Answer
==================  ===========================================  ==============================================  ==============================
4 (default)         ``kvs_write_buffer.sv:157``, bit 81 of the   a forward select that names entry 2 of bank 3   ``forward_select`` proof,
                    row ORed before entry 2 of bank 3 stuck at   and an earlier entry at once                    invariant watch
                    0
11 (default)        ``kvs_clock_gate.sv:10``, the access gate    with the bypass off, none. In scan mode, a      proof with the bypass off,
                    enable of ``u_meta_mem_1`` stuck at 1        read in flight as the bypass switches on        shadow watch, invariant watch
94 (control)        ``kvs_counters.sv:108``, the high half of    the low half at 2^20 - 1, or a high half        ``make counter-carry``
                    the delete counter enabled in every cycle,   that is not 0 at a clear
                    reset or not
101 (control)       ``kvs_mbist.sv:175``, the BIST address       a collar access with an address taken outside   ``bist_address`` proof,
                    stepped outside RUN                          CLEAR and RUN                                   invariant watch
103 (control)       ``kvs_ring_bridge.sv:79``, the register      ring write data that moves in the cycle         ``ring_request`` proof,
                    write data loaded in every cycle but the     before the synchronized request is seen         invariant watch
                    one that takes the request
4 (``--seed 1``)    ``kvs_counters.sv:108``, the clear           a clear or reset in a stall cycle while the     ``make counter-carry``
                    condition of the ingress_full counter's      high half is not 0
                    high half stuck at 0
8 (``--seed 1``)    ``kvs_issue.sv:66``, bit 8 of the release    an in-flight entry of 8 released                ``inflight_entries`` proof,
                    mask stuck at 0 in the lock                                                                  invariant watch
19 (``--seed 1``)   ``kvs_item.sv:79``, bit 3 of the entry in    an entry of 8 or more in S5                     ``inflight_entries`` proof,
                    S5 stuck at 0                                                                                invariant watch
==================  ===========================================  ==============================================  ==============================

The write buffer's age order makes its lookup name the newest entry that
holds the row, and a push of the row names the tail alone, so the forward
select of S4 has one bit at most. S3 takes the lowest free in-flight entry,
and a writer holds its entry from issue until it leaves S6, so at most
three entries are held and none above 3 is taken. The sequencer loads the
BIST address in CLEAR and steps it in RUN, and a collar takes it only into
an access two cycles after either, so the stepping outside the run reaches
the macro address pins alone, while the chip enable is low. The ring node
loads write, address and data only as it raises its request, and raises
none until the bridge has dropped its acknowledge, which it does only after
its synchronized request has fallen.

Survivor 11 clocks the match flop of ``u_meta_mem_1`` in service, where the
read multiplexer ignores it. The flop's value reaches an output only in the
first cycle with the bypass on, and only for a read issued in the cycle
before, with the bypass off. The interface specification does not define
the answer of such a read, and no bench run switches the bypass on with a
read in flight.

Both counter survivors need the high half of a counter to move. The
counters have no preset, and the fastest events, the stall cycles of
ingress_full and response_stall, count once a cycle. A trial build of the
sign-off's bench took 5.3 s for 100,000 stall cycles, so the 2^20 cycles
that a carry needs would take over 50 s, more than the 40 s that all twelve
runs share. The checks of these two therefore run outside the design file's
runs.

Checks and proofs
-----------------

Invariant watch (``make bench``)
   ``checks/invariant_watch.sv`` and ``tb/kvs_collar_monitor.sv`` run beside
   every bench run of ``make bench``, since the sign-off's bench may not
   reach inside dut. They fail a run on a write buffer select of more than
   one entry, an in-flight entry above 3 in the table or in S4, S5 or S6, a
   ring request that changes in a cycle whose synchronized request is high,
   a collar's BIST access whose address was not taken in CLEAR or RUN, and
   a bypass that switches on with a read of the collar in flight. ``make
   invariant-watch-bad`` applies five broken copies of the RTL or the bench
   (``tests/cases/invariant_watch/``), and each fails on its own line.

Proofs of the conditions (``make property-proof``)
   ``checks/property_proof.mk`` proves four properties on the RTL with
   SymbiYosys and PDR, from three edges of reset with every other input
   free: ``forward_select`` on the write buffer, ``inflight_entries`` on
   the issue, bucket, item and key compare stages, ``bist_address`` on the
   sequencer with one collar, and ``ring_request`` on the ring node and the
   bridge with two free clocks and a clk edge between any two ring edges.
   ``scan_en`` is held at 0 for the stages and the BIST collar, as the
   sign-off holds it, since a shift reloads stage registers without their
   valid bits. ``make property-proof-bad`` runs each proof on the broken
   copy of the invariant watch's case, and each finds a counterexample.

Proof of survivor 11 in service (``make mutant-proof``)
   The equivalence checker proves the collar with its access gate held open
   equal to the RTL with the bypass held at 0, in 5 s. With the bypass free
   (``make mutant-proof-bad``) it finds the difference at ``func_rdata`` in
   frame 6. The shadow watch of ``make bench`` fails on the same mutant in
   the scan_bypass run (``bypass_match_q changed in service``), kept as the
   bench-bad case ``meta_1_access_gate_open``.

Counter carry (``make counter-carry``)
   The bench test ``counter_carry`` sends 2^20 - 1 deletes of length 0,
   parks the delete and error counters there, carries them with one more,
   stalls both stall counters past their carry, and clears them with a
   CONTROL write under a stall. It takes 2.1 million cycles, 16 s in the
   project's simulator. ``make counter-carry-bad`` fails on the mutant of
   control survivor 94 (``counter 3 reads 0, model 1048576``), on that of
   survivor 4 of the review draw (``ingress_full counter reads 1048606
   after a clear under a stall of 41 cycles``) and on a response_stall
   counter that loses its carry.

The equivalence checker gave no answer on the other survivors within its
budget, because they need a reachable-state invariant (300 s on the write
buffer with its select register, 300 s on the sequencer with one collar,
600 s on ``kvs_core`` for S5's entry bit, runs by hand with the job of
``make mutant-proof``). With ``scan_en`` free it found survivor 101's
difference in the shadow address of a collar, which a shift during BIST
loads through the open clock gate. The sign-off sets such a mutant aside as
scan mode.

Sign-off
--------

Before, at commit df433f7, and after, at commit b8f2648 (the bench merged
with ``bench_clk``), each part ran these, with the folders ``build/so_base_*``
before and ``build/so_final2_*`` after::

    signoff run signoff/kvs_slice.toml --only lock,design,bench,coverage,mutants --out build/so_final2_850
    signoff run signoff/kvs_slice.toml --only mutants --seed 1 --out build/so_final2_850_seed1
    signoff run signoff/kvs_slice_1g.toml --only lock,design,bench,coverage,mutants --out build/so_final2_1g
    signoff run signoff/kvs_slice_1g.toml --only mutants --seed 1 --out build/so_final2_1g_seed1

Every run ended in SIGNOFF PARTIAL with design, bench, coverage and mutants
passed and ``lock`` not applicable, since there is no lock to compare. The
later commits change documents alone. The mutant counts and survivors did
not move:

================  ============  ==========================  ==========================  ======================
Part              Draw          Caught, before              Caught, after               Survivors, both
================  ============  ==========================  ==========================  ======================
``kvs_slice``     default       28 of 30, control 17 of 20  28 of 30, control 17 of 20  4, 11, 94, 101, 103
``kvs_slice``     ``--seed 1``  27 of 30, control 20 of 20  27 of 30, control 20 of 20  4, 8, 19
``kvs_slice_1g``  default       28 of 30, control 17 of 20  28 of 30, control 17 of 20  4, 11, 94, 101, 103
``kvs_slice_1g``  ``--seed 1``  27 of 30, control 20 of 20  27 of 30, control 20 of 20  4, 8, 19
================  ============  ==========================  ==========================  ======================

In each part the default draw proved 2 mutants equivalent, and the review
draw set one aside in each group, before and after.

Coverage stayed at 99.74% of lines and 99.70% of branches, and the
workload at 988 and 987 requests per 1,000 cycles. The four runs took 1,127,
560, 1,413 and 564 s before, beside the proof trials of this run, and 598,
382, 620 and 373 s after.

The bench time is the sum of the simulator's wall times of the twelve
runs, each run alone on one core from the sign-off's own build
(``bench/run.*.log.cmd``), measured twice in turn for the builds before and
after on a shared machine. The sign-off's own figure ``rtl_simulation_s``
runs two at a time:

================  ====================  ====================  ======================  ======================
Part              One core, before      One core, after       ``rtl_simulation_s``,   ``rtl_simulation_s``,
                                                              before                  after
================  ====================  ====================  ======================  ======================
``kvs_slice``     22.4 s, 22.7 s        23.2 s, 26.5 s        29.4 s                  25.7 s
``kvs_slice_1g``  22.8 s, 25.8 s        25.6 s, 25.4 s        28.2 s                  28.7 s
================  ====================  ====================  ======================  ======================

This run adds nothing to the twelve runs. Their growth is that of the
walking clocks of ``bench_clk``. The test ``counter_carry`` is built into the
bench but is not one of its runs, and ``make bench`` now takes 12.5 s for
the 850 MHz part and 11.4 s for the grade with both watches (simulator, two
threads).

Open
----

- The survivors stay in the sign-off's count, whose bench sees the ports
  alone and runs in 40 s. The answers above run in ``make`` targets.
- Survivor 11 in scan mode is watched and not proved. A ring write of TEST
  bit 0 with 1 under scan-mode traffic would show it, and the interface
  specification leaves the answer of the read in flight undefined.
- ``make counter-carry`` and its bad cases run outside ``make ci``, 16 s and
  45 s. ``make ci`` gains the two proofs and the bad cases of the watch and
  the proofs, 73 s in all at two threads (8, 28, 14, 6 and 16 s).
- The watch and the proofs cover the conditions in the RTL. The
  ``ring_request`` proof assumes a clk edge between any two ring edges, and
  the ``inflight_entries`` and ``bist_address`` proofs hold ``scan_en`` at 0.
