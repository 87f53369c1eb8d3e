Run 6: first whole sign-off
===========================

Commit 0508e66, ``make final``, then ``signoff run signoff/kvs_slice.toml``
(16 minutes). 25 checks passed, among them bench, coverage (99.7% of lines
and branches), mutants (26 of 30 and 17 of 20), equiv, rtl, crossings,
structure, lvs, drc, grid, power and ir (1.45% at the BIST power). Five
failed:

======================  ==================================================================
Check                   What it printed
======================  ==================================================================
gatesim                 ``BENCH FAIL host: rsp_valid dropped before the response was taken (at 1.764 ns)``
slack                   ``hold/shift/FF: -0.002431 ns, u_mbist.busy$_DFFE_PP_/QN to u_tap.u_busy_sync.first_stage$_DFF_P_/D``
electrical              ``slew/func/SS: 8 pins over; worst hold21129/Y 0.4846 ns (at most 0.32)``
exceptions              six reasons missing at ``constraints/crossings.tcl``
record                  ``runs/signoff.csv has no row for kvs_slice``
======================  ==================================================================

Gate simulation starts the netlist from random and all-ones states, and
the bench's monitors judged the response and ring outputs in the first
edges of the power-up reset. They now start in reset (commit 74cf893), and
gatesim passed 20 of 20.

The shift-mode hold miss is the core to TAP crossing, which the flow's
constraints still excused from hold. The exceptions failure came from
editing ``crossings.tcl`` while the run read it, when the hold drops moved
to ``crossings_hold.tcl``. The slew misses sit on nets that weak hold cells
drive (run 7).
