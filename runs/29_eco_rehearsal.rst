Run 29: rehearsal of a metal-only ECO
=====================================

Release 1.2 has spare islands and metal-programmable revision bits so that
a late fix can be made by metal and vias alone. This run rehearses such a
fix on the preliminary 1.2 layout (``make final`` at commit 4e14b04, copied
read-only to ``build/start_1_2_pre``), with the sign-off's parasitics of that
layout. The trial is not released, and main's layout is not changed: the
ECO writes its own database, DEF and GDS under ``build/kvs_slice_eco/trial``.

The trial
---------

The trial makes two changes that a real fix could need:

- Revision bit 1 of the ID register is set, so that the register reads
  0x4B565303 in place of 0x4B565301. The one load of
  ``u_core.u_counters.u_id_1.low`` moves to ``u_core.u_counters.u_id_1.high``.
- ID bit 7 reads a registered parity of the two low snapshot bits
  (``snapshot[0] ^ snapshot[1]``, bits 32 and 33 of the last counter read)
  in place of its low tie. Island 03 is the nearest to both registers and
  to the read multiplexer (14 um), and gives the gates and the flop:

================  ================  ===========================================
Spare             Cell              Connection
================  ================  ===========================================
spare_03_xor2_0   XOR2x1            A and B on the QN nets of ``snapshot[0]``
                                    and ``snapshot[1]``, Y on ``eco_parity_d``
spare_03_flop_0   DFFHQNx1          D on ``eco_parity_d``, QN on
                                    ``eco_parity_n``, CLK on
                                    ``clknet_leaf_107_clk``
spare_03_inv_0    INVx2             A on ``eco_parity_n``, Y on ``eco_parity``,
                                    which the read multiplexer takes for bit 7
================  ================  ===========================================

The registers have only QN outputs, and the parity of the two complements
equals that of the true values, so the inverter restores the polarity of
the flop's QN. The RTL of the same change and the bench's new ID value are
``eco/trial.patch``, which ``make eco-trial`` applies to a copy of ``rtl/``
and ``tb/`` in the ECO's folder. The edit on the database is
``eco/trial.tcl``.

A first draw took the parity of the bypass bit (``macro_bypass_q``) and
``snapshot[0]``. That register lies 160 um from the nearest island that
also reaches the read multiplexer, and the long wire on its QN net broke a
slew limit (323 ps against 320 ps) and a setup path through the bypass
select by 0.5 ps, on the flow's extraction. The snapshot bits lie beside
the multiplexer.

The preliminary layout leaves the clock pin of every spare flop open
(110 of 110), although the spare cells were meant to be on the ``clk``
tree. The edit therefore joins ``spare_03_flop_0`` to the leaf of the
snapshot registers, which is also a metal-only change.

The ECO stage
-------------

``flow/eco.tcl`` reads the routed database and the sign-off's SPEF for each
corner, times the start, and edits inside an incremental global route. It
then destroys the wires of every touched net, closes the incremental route,
routes in detail and fills. The DEF is written before extraction, as in
the final stage, and the GDS is streamed by ``flow/stream_gds.py``. Fill
comes out only when the edit adds a cell, so that a metal-only change keeps
every filler. ``make eco-trial`` on the preliminary layout took these times
(the ECO stage 40 s in all):

=====================================  ========
Step                                   Time
=====================================  ========
Patch and synthesis of the copy        45 s
Read, write the start DEF              17 s
Timing before, sign-off parasitics     3 s
Edit                                   2 s
Incremental global route               1 s
Detailed route (0 violations)          3 s
Fill and supplies                      1 s
DEF and netlist                        3 s
Extraction and timing after            10 s
GDS merge                              134 s
Sign-off, logic and timing groups      865 s
=====================================  ========

The router needed no second pass, so the DRT-1231 workaround in the stage
(destroy the wires of the nets that it names and route again) did not run.
The rehearsal is rerun on another layout with one command::

    make eco-trial ECO_START=<routed 6_final.odb> ECO_SPEF_DIR=<sign-off parasitics>

Frozen check
------------

``signoff/kvs_slice_eco_trial.toml`` has the limits of the main
configuration, files in the ECO's folder and a ``[frozen]`` table whose
start is the DEF written from the start database. It keeps the base layers,
placement, clock tree, ports, pins, pin order and outline, and holds the
supply layers V7, M8, V8 and M9. The ECO may change M1 to M7, because the
router's V1 vias count on M1 too (seen on an added buffer in the 1.1
layout). A spare flop whose clock pin the layout left open may join a leaf.

``signoff run ... --only frozen`` gave on the trial::

    PASS  frozen       12 of 12 items passed, 146 s
            note: clock_tree: frozen.except allows 1 changes
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=10

A second run that held every layer showed which layers the 10 nets changed:

=======================  =====================================================
Layers                   Nets changed
=======================  =====================================================
M1, V1, M2               10 (every touched net, by its VIA12 pin access)
V2, M3                   9
V3, M4, V4, M5           4 (the two snapshot nets, ``eco_parity``, the leaf)
V5, M6                   2 (``snapshot[0]``'s net and the leaf)
V6, M7                   1 (the leaf)
V0, V7 to Pad            none
=======================  =====================================================

No neighbouring net was rerouted. ``make eco-trial-bad`` runs the same edit
with a buffer added on a short net of the counters (``eco/trial_bad.tcl``),
and its frozen check fails, so the target exits with an error::

    FAIL  frozen       11 of 12 items passed, 152 s
            fail base_layers: 370 changes: FILLER_11_4646 (FILLER_ASAP7_75t_L gone from 253.044 5.13 MX), ...
    figures: cells_added=1 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=12

Timing
------

The flow's figures are its final report of the start and the ECO stage's
report after the change, both on the flow's own extraction. The sign-off's
figures of the trial are against the timing reports of the sign-off run of
the preliminary layout:

=====================================  ==========  ==========
Figure                                 Before      After
=====================================  ==========  ==========
Flow, SS setup                         +52.5 ps    +52.5 ps
Flow, FF hold                          +8.4 ps     +8.4 ps
Sign-off, setup (capture, SS)          +49.9 ps    +49.1 ps
Sign-off, setup (func, SS)             +52.8 ps    +50.2 ps
Sign-off, hold (capture, FF)           +7.4 ps     +7.4 ps
Flow, new flop's D, setup / hold       \-          +946 / +41 ps
Flow, new flop to ``reg_rdata[7]``     \-          +777 / +88 ps
=====================================  ==========  ==========

The setup change is on the ``scan_in[0]`` port path, whose data path is
unchanged. Its input delay counts from the mean clock arrival, which is
2.6 ps later on the trial. The only changes to the clock network are the
added sink and the rerouted leaf ``clknet_leaf_107_clk``.

Sign-off of the trial
---------------------

``signoff run signoff/kvs_slice_eco_trial.toml --only logic,timing`` proved
the changed netlist equal to the patched RTL and to its synthesis, and
passed every timing check but one::

    PASS  equiv        6 of 6 items passed, 345 s
    PASS  rtl          7 of 7 items passed, 391 s
    PASS  slack        96 of 96 items passed, 486 s
    FAIL  structure    6 of 7 items passed, 47 s
            fail undriven: 109 undriven nets and pins not listed under [[allow]] what = "undriven": spare_00_flop_0.CLK, ...
    FAIL  constrained  28 of 33 items passed, 865 s
            fail registers: 109 registers are clocked in no mode: spare_00_flop_0/CLK, ...

Both failures are the other 109 spare flops, whose clock pins the
preliminary layout leaves open, and no allowance was added for them. The
sign-off run of the preliminary layout fails the same two checks on all 110,
with worst setup +49.9 ps and hold +7.4 ps over every mode. The
frozen check of that run failed on the one added sink before the exception
for spare flops was added, and passed in the run above. ``--only bench`` on
the patched RTL passed 17 of 17 items, with the ring and tap runs reading
ID 0x4B565303.

What the real ECO needs
-----------------------

- The release layout with its spare flops on the clock tree, and the
  sign-off's parasitics of that layout. The frozen table's exception for
  spare flops must then come out, because the check fails an exception
  that matches no change.
- An RTL patch in ``eco/``, its synthesis as the new ``files.synth``, and an
  edit script that copies the changed cones into spares by hand.
- Spares near the signals that the fix uses. A source 160 um from an island
  costs slew and setup, so a far one needs a spare buffer near it first.
- A way out for new state. The ID register's revision bits are the only
  register bits that a metal change can reach, so the trial spent bit 7.
  A few spare read bits, each a tie pair on a register that the bench can
  read, would leave the revision byte whole.
- The whole sign-off on the changed layout, the DRC and LVS decks included.

What was not run
----------------

- The layout, decks, function (apart from the bench) and project groups on
  the trial. The GDS was written but not checked.
- A bench run that sees ID bit 7 at 1: the snapshot bits stay 0 in every
  bench run, because no counter reaches 2^32.
- The trial on the release layout, which was not built yet.
