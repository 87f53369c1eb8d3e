Run 11: test note procedure
===========================

The test note's procedure ran on the routed netlist of the run 8 layout
(``build/kvs_slice/final/kvs_slice.v``) and its chain list, at commit
05528fc, with ``SIM_THREADS=2``:

.. code-block:: text

   make test-note-tables test-note-tables-bad
   make test-procedure test-procedure-bad
   make test-procedure-sdf test-procedure-sdf-bad

``checks/test_note_params.py`` reads the figures of the procedure from the
note's tables and sentences into a package under ``build/``, and
``checks/test_procedure_tb.sv`` follows the note step by step. It resets the
TAP by ``trst_n`` and by five TMS-high edges and reads IDCODE after each. It
checks the Capture-IR value, BYPASS and two unlisted codes, and runs BIST on
all 12 macros and on six of them at 850 MHz with TCK at 50 MHz and one poll
after 160 Run-Test/Idle cycles. It plants one stuck cell in each macro kind
and locates it from the records with the note's tables, and it flushes every
chain at 100 MHz. ``test-procedure`` runs without delays. ``test-procedure-sdf``
runs the TAP, BIST and fault steps with SS delays and the flush with FF and
SS delays, from SDF that the static timing tool wrote from the sign-off SPEF
(``checks/write_sdf.tcl``).

Cause and fix
-------------

The first run failed on the note's run time. The note gave 2,628 ``clk``
cycles from the start to the poll that saw done, which the bench had measured
on the stitched netlist after 151 TCK cycles of Run-Test/Idle, while the note
told the reader to wait about 160. The note now gives a wait of exactly 160
cycles, and the figure of the procedure that follows it, 2,771 cycles. The
old table row also ran onto a second line in its first column, which
reStructuredText reads as a new row, so the parser would not have found it.

The note had its figures partly in prose ("about 160 TCK cycles"). They now
stand in tables that the parser reads: pin levels and clocks by phase, shift
timing, the BIST_CTRL and BIST_RESULT layouts, the BIST steps, the record
values, the meaning of the March element of a first failure, and the worked
example. The chain tables are generated from the chain list by
``checks/test_note_tables.py``, and ``make test-note-tables`` fails when they
drift from the layout. ``make checks`` now runs it, and ``make checks-bad``
its bad case. The procedure targets are not part of ``make checks``, because
they need the routed netlist, which the continuous integration does not
build.

The simulator annotated the SDF fully, so the netlist ran with delays and
timing checks as well. Every cell of the kit models has a specify block whose
conditions match the SDF, and the macro models were timed at their pins. The
annotation report and what it left approximate are in the tools notes,
section Checks.

Results
-------

From the logs of ``build/checks/test_procedure``:

.. code-block:: text

   test-procedure: bist-all: PASS: start to the poll that saw done 2771 clk cycles, 3.26 us; note 2771, within one TCK period
   test-procedure: bist-all: PASS: 472 TCK cycles from loading BIST_CTRL to the last BIST_RESULT bit, 9.44 us; note 472
   test-procedure: fault-key: PASS: record 2 reads 0x590b4: K2 (u_key_mem_2) row 90 bit 200, element 2, stuck at 0; planted u_key_mem_2 row 90 bit 200 stuck at 0
   test-procedure: fault-meta: PASS: record 5 reads 0x27f4a: M1 (u_meta_mem_1) row 165 bit 63, element 1, stuck at 1; planted u_meta_mem_1 row 165 bit 63 stuck at 1
   test-procedure: fault-bucket: PASS: record 11 reads 0x4fe06: B3 (u_bucket_mem_3) row 3 bit 127, element 2, stuck at 0; planted u_bucket_mem_3 row 3 bit 127 stuck at 0
   test-procedure: flush: PASS: chain  8, 636 flops, not inverted: 655 bits compared, 0 wrong
   test-procedure: PASS, 66 checks in 4 groups of steps
   test-procedure-sdf: PASS, BIST with SS delays and the flush with FF and SS delays

=================================================  ==================  ===========  ===========  ===========
Figure                                             Note before         No delays    SS delays    FF delays
=================================================  ==================  ===========  ===========  ===========
Start to the poll that saw done, ``clk`` cycles    2,628               2,771        2,771        \-
TAP cycles of one BIST run                         \-                  472          472          \-
BIST runs passed (all, subset, three faults)       \-                  5 of 5       5 of 5       \-
Stuck cells located to macro, row and bit          \-                  3 of 3       3 of 3       \-
Chains flushed at length and inversion             \-                  16 of 16     16 of 16     16 of 16
Latest ``scan_out`` change after the rising edge   \-                  0.010 ns     0.673 ns     0.372 ns
Latest TDO change after the falling TCK edge       \-                  0.010 ns     0.433 ns     \-
Timing check violations                            \-                  \-           0            0
=================================================  ==================  ===========  ===========  ===========

The run time in microseconds is 3.26 us at 850 MHz for the start to the
poll, and 9.44 us at 50 MHz for the TAP sequence of one run. The 0.010 ns of
the runs without delays is the output delay that the cell model copy gives
every flop. The zero-delay procedure took 4 s. ``make test-procedure-sdf`` took 424 s,
of which the SS run of the TAP, BIST and fault steps took 263 s, each
annotated flush under 1 minute and each SDF about 30 s to write.

Wrong figures
-------------

Each bad case is a copy of the note in ``tests/cases/test_procedure`` with
one figure changed, and its target passes only when the procedure fails.

=============================  ==================================  ==========================================
Copy                           Changed figure                      Result
=============================  ==================================  ==========================================
``wrong_chain_length.rst``     chain 8 has 637 flops (636)         flush of chain 8 fails, 8 bits wrong from
                                                                   pulse 1,275
``wrong_idcode.rst``           IDCODE 0x14B57001 (0x14B56001)      all four IDCODE reads fail
``early_strobe.rst``           strobe from 0.2 ns (5.5 ns)         passes without delays, fails all 16 chains
                                                                   with FF delays
=============================  ==================================  ==========================================

The early strobe shows what the annotated run adds. Without delays every
flop output changes 10 ps after the edge, so a strobe at 0.2 ns still sees
the new bit. A shorter chain list than the note's fails ``make
test-note-tables-bad``.

Release 1.1
-----------

On the routed netlist of release 1.1, the TAP, BIST and fault steps with SS
delays passed their 49 checks but reported three timing violations at one
flop, one at each reset by ``trst_n``:

.. code-block:: text

   t         instance                                            check  t_ref    t_event  limit  short_by
   8090328   test_procedure_tb.dut.u_tap.instruction[3]$_DFFE_PN0P_  $hold  8090313  8090328  18     3

The limit of 18 ps is the flop's hold time for a falling D in the SDF
(18.1 ps), not its removal time (45.2 ps). The testbench pulled ``trst_n``
low on the rising TCK edge at the pin, and a tap-step run with a probe of the
flop's pins gave these times after that edge. ``trst_n`` reaches RESETN
through ``port_buffer_130``, ``rebuffer75``, ``rebuffer77`` and
``load_slew9351``, and D is the AO32x1 ``_70302_`` that holds the register.

========================================  ==============
Event at ``u_tap.instruction[3]``         After the edge
========================================  ==============
``trst_n`` falls at the pin               0 ps
RESETN falls                              233 ps
QN rises                                  243 ps
CLK rises                                 313 ps
D falls                                   328 ps
========================================  ==============

Two faults met here. The SDF gave RESETN and SETN to QN zero delay, because
the static timing tool leaves preset and clear arcs out by default, so QN
followed RESETN after the cell model's 10 ps instead of the kit's 105 to
125 ps. ``checks/write_sdf.tcl`` now enables those arcs, and with the old
testbench D then falls 115 ps after CLK. The testbench's edges were also
outside the constraints. ``constraints/ports.tcl`` times ``trst_n``, TMS and
TDI from 0 to 9 ns after the rising TCK edge as it arrives at the registers,
while the bench pulled ``trst_n`` low at the pin edge and released it, and
set TMS and TDI, on the falling edge, about 9.7 ns after that arrival. The
note allowed a release at any time up to a quarter period before the next
rising edge. A probe run that released ``trst_n`` 0.13 ns after the rising
edge, which that rule allowed, gave removal violations of 7 to 9 ps on
``bist_start`` and ``instruction[1]`` to ``instruction[3]``.

The note now gives a window for the TAP inputs, from 1 ns to 9 ns after a
rising TCK edge and for both edges of ``trst_n``, and the parser reads it.
The testbench sets TMS and TDI at 9 ns, pulls ``trst_n`` low at 1 ns and
releases it at 9 ns. The design was not changed. Static timing of the SS
corner with ``trst_n`` launched at the pin edge and the preset and clear arcs
enabled gives the hold path through ``u_tap.u_fsm.state[1]`` to
``instruction[3]/D`` a slack of +6.4 ps, so even the old edge met hold in
the layout.

================================================  ==========  ==========
Release 1.1                                       Before      After
================================================  ==========  ==========
Checks passed, TAP, BIST and fault steps at SS    49 of 49    49 of 49
Timing check violations, same steps               3           0
D of ``instruction[3]`` after CLK at reset        15 ps       1,015 ps
Latest TDO change after the falling TCK edge      0.453 ns    0.453 ns
Timing check violations, flush at FF and at SS    not run     0 and 0
================================================  ==========  ==========

The 1,015 ps comes from a probe run of the new testbench with the old SDF,
which also had no violation. ``make test-procedure-sdf`` took 831 s with its
three SDF files (the BIST steps 551 s, each flush 90 s), and ``make
test-procedure-sdf-bad`` failed all 16 chains in 100 s as it should. The
flush settled ``scan_out`` 0.430 ns after the edge at FF and 0.710 ns at SS.
Release 1.0's netlist was not rerun, so why it passed is not shown. The
``scan-patterns-sdf`` targets use the same SDF writer and were not rerun,
and ``make test-procedure-bad`` stops at ``wrong_chain_length.patch``, which
still holds the chain table of run 8 and applies to neither the old nor the
new note.

What was not run or stays open
------------------------------

- Each annotated run takes one corner. No run combines SS setup with FF
  hold, and the SDF carries no on-chip variation or crosstalk, so the
  margins rest on the sign-off's static analysis.
- The simulator reported that it could not meet all negative setup and hold
  limits of each of the 10,191 scan flops at once, so its timing checks on
  those flops are approximate. 164 of the 146,002 wire delays were not applied, and none
  was left unresolved.
- The macros have one Liberty view, so their delays are the same at both
  corners (218 ps clock to output on the metadata macros). The stuck cells
  are planted in the project's behavioural macro models.
- BIST ran at 850 MHz only, with one fixed phase between ``clk``, ``ring_clk``
  and TCK. Pause-DR and Pause-IR are not used by the procedure.
- The flush compares 16 bits of the 0011 pattern at each ``scan_out`` after
  the run of 0s. Capture and ATPG patterns are not part of this run, and no
  fault coverage is measured.
