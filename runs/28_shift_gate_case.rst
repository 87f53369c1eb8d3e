Run 28: the macro bypass write gate in shift mode
=================================================

Each memory collar clocks its shadow flops (``bypass_addr_q`` and
``bypass_data_q``, 1,888 flops over the 12 collars) through the bypass write
gate, an ``ICGx1_ASAP7_75t_R`` whose enable is ``bypass && sram_ce &&
sram_we`` and whose test enable is ``scan_en``. In shift mode
``constraints/shift.sdc`` holds ``scan_en`` at 1, so ``sram_ce`` and with it
the enable are 0, while the test enable is 1 and the gate passes the clock.
``tb/pending`` held these flops as untimed in shift, with the timer tying the
gate's output to 0. That rested on the full design only. This run asks
whether one gate and one flop show the same, and how the flops can be timed.

The case
--------

``tests/cases/shift_gate`` holds the case: the gate, its enable from
``write_req`` and an inverted ``scan_en`` through an AND, its test enable
from ``scan_en`` through a buffer, and one flop on its output. Its SDC has
the case analysis of ``constraints/shift.sdc`` (``scan_mode`` and
``scan_en`` at 1) and the same period, uncertainty, derates, driving cell
and load. ``shift_gate.toml`` gives the case to the sign-off with two
modes: ``shift`` as the design has it, and ``shift_fixed`` with the fix
below. ``make shift-gate-layout`` lays the case out for it.

A first survey put six gates side by side, one flop on each, to separate
the ways an enable can reach a gate. It was timed in OpenSTA with the kit's
Liberty and by the sign-off (``signoff run --only slack``), which reads its
own copy of the SEQ library with the enable condition taken off the gate's
clock arc. The survey netlist was not kept. Its first gate is the case.

=====================================  ===  ===  =====================  ==================
Gate                                   ENA  SE   OpenSTA, kit Liberty   Sign-off
=====================================  ===  ===  =====================  ==================
enable 0 through logic (write gate)    0    1    output tied to 0       untimed
enable held at 0 by case analysis      0    1    output tied to 0       untimed
enable from a flop                     X    1    no rising edge         timed
enable from a port (access gate)       X    1    no rising edge         timed
enable held at 1 by case analysis      1    1    no rising edge         timed
enable 0 and test enable 0             0    0    output tied to 0       untimed (correct)
=====================================  ===  ===  =====================  ==================

The sign-off's timer times a gate whose ENA or SE is at 1 as
``signoff help closing`` says, except where ENA is a constant 0. There the
constant propagation gives the output 0 as if SE were 0, although the cell's
state table opens the gate on SE alone (row ``L L H : - : H``). The flop
then has no clock. The one-gate case reproduces this in the sign-off
itself::

    fail setup/shift/SS: no path is timed
    fail hold/shift/SS: no path is timed
    pass setup/shift_fixed/SS: 5.4665 ns (at least 0), data_in to u_shadow/D
    pass hold/shift_fixed/SS: 0.045659 ns (at least 0), data_in to u_shadow/D

The same holds at TT and FF, and ``--only timing`` passed the exceptions
and constrained checks of ``shift_fixed``. The row of ``tb/pending`` is
therefore a fault of the timer and not of the design or the constraints.
The enable is 0 through ``sram_ce`` from ``scan_en``, the test enable is
``scan_en`` through buffers, and ``constraints/shift.sdc`` and
``environment.tcl`` hold nothing else at the gate.

The full design
---------------

The 1.1 snapshot (``snap_1_1/final/kvs_slice.def``, with
``signoff_parasitics/SS.spef`` and ``FF.spef``) was timed in OpenROAD 26Q2
with the sign-off's SEQ copy, the macro views of ``build/kit`` and
``constraints/shift.sdc``, with clocks propagated. The snapshot's ODB was
written by a newer database schema and could not be read, so the DEF was.
``u_bucket_mem_0.u_collar.u_bypass_write_gate.u_icg`` showed the case's
behaviour::

    gate ENA: sim 0   gate SE: sim 1   gate CLK: clocks 1   gate GCLK: sim 0, clocks 0
    shadow flops: 1888, clocked 0
    Warning: There are 1888 unconstrained endpoints.

All 12 write gates had ENA 0, SE 1 and their output at 0. The 12 flops
behind the access gates (``bypass_match_q``), whose enable is free, were
clocked.

Fix
---

``constraints/shift.sdc`` now holds the enable pin of each write gate at 1
(``set_case_analysis 1 [get_pins
u_*_mem_*.u_collar.u_bypass_write_gate.u_icg/ENA]``, 12 pins). With the
test enable at 1 the gate passes the clock whatever its enable, so the clock
is the one the silicon sees, and the timer then takes the gate as in the
survey's fifth row. The timer warns once for each pin that the propagated 0
differs from the constraint's 1 (STA-1521). The enable has no check of its
own in shift, since it is a constant either way.

On the snapshot every shadow flop was then clocked, with no unconstrained
endpoint left, and the worst slack of the mode did not move:

========================  =========  =============  =========  =============
Shift mode                SS before  SS after       FF before  FF after
========================  =========  =============  =========  =============
Shadow flops clocked      0          1,888          0          1,888
Setup into shadow flops   none       +5,026.1 ps    none       +5,165.3 ps
Hold into shadow flops    none       +33.3 ps       none       +10.2 ps
Setup from shadow flops   none       +5,027.1 ps    none       +5,186.0 ps
Hold from shadow flops    none       +46.0 ps       none       +14.4 ps
Worst setup of the mode   +315.8 ps  +315.8 ps      +394.5 ps  +394.5 ps
Worst hold of the mode    +27.9 ps   +27.9 ps       +7.5 ps    +7.5 ps
Unconstrained endpoints   1,888      0              1,888      0
========================  =========  =============  =========  =============

At both corners the worst setup into a shadow flop runs from ``scan_in[15]``
to ``u_key_mem_3.u_collar.bypass_data_q[255]/SI``, the worst hold into one
ends at ``u_key_mem_3.u_collar.bypass_data_q[215]/SI``, and the worst setup
from one ends at ``scan_out[14]``. The worst hold from a shadow flop ends at
``u_bucket_mem_0.u_collar.bypass_data_q[77]/SI`` at SS and at
``u_key_mem_1.u_collar.bypass_data_q[99]/SI`` at FF, both shadow flops.

The clock of the hold path at SS runs through the gate, for example::

    39.7  234.2 ^ u_key_mem_3.u_collar.u_bypass_write_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
    33.8  268.0 ^ clkbuf_0__13946_/Y (BUFx16f_ASAP7_75t_L)
     0.3  329.5 ^ u_key_mem_3.u_collar.bypass_data_q[215]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
            33.3   slack (MET)

This clocks the flops with the insertion delay up to and through the gate,
which the generated clock tried in run 22 did not.

Check
-----

``make shift-gate-case`` times the case in OpenSTA at SS, from a copy of the
SEQ library without the gate's enable condition as the flat views check
makes it, in about two seconds. It passes while the shift constraints leave
the flop unclocked and the fix times it, and prints the gate's constants,
the flop's clock and its setup and hold slack::

    shift-gate-case: tests/cases/shift_gate/shift_gate.sdc: gate ENA 0, SE 1, GCLK 0
    shift-gate-case: tests/cases/shift_gate/shift_gate.sdc: flop clock pin carries no clock
    shift-gate-case: tests/cases/shift_gate/shift_gate_fix.sdc: gate ENA 1, SE 1, GCLK X
    shift-gate-case: tests/cases/shift_gate/shift_gate_fix.sdc: flop D slack: setup 5465.9 ps, hold 46.7 ps

It fails where the fix leaves the flop untimed. ``make shift-gate-case-bad``
puts the case analysis on the test enable instead
(``tests/cases/shift_gate/bad/shift_gate_fix.sdc``) and passes only if that
fails so. The check also fails once the timer times the flop without the
fix, and the fix can then go.

What was not run
----------------

- No whole sign-off run was made with the fix, so the sign-off's own shift
  report of the full design has not yet clocked the shadow flops. Its
  exceptions count (22 in ``runs/signoff.csv``) and timed endpoints will
  move, so the record check needs a run with ``--record``.
- The views check was not run. Its flat timing reads
  ``constraints/shift.sdc`` and will now time ``scan_in[4]``,
  ``scan_in[15]``, ``scan_out[3]`` and ``scan_out[14]`` in shift, so the
  eight rows for them in ``tests/cases/integration_top/listed_differences.tsv``
  and the paragraph on them in ``doc/integration.rst`` are expected to go
  once the check shows those ports agree.
- The SDF of ``make test-procedure-sdf`` is written with
  ``constraints/shift.sdc`` and was not written again.
- The timer's fault itself stays. The case stands for it.
