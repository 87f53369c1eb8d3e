Run 29: rehearsal of a metal-only ECO
=====================================

Release 1.2 has spare islands and metal-programmable revision bits so that
a late fix can be made by metal and vias alone. This run rehearses such a
fix on the release layout of 1.2, which ``make final`` built at main commit
3b09a77. Its routed database (``6_final.odb``, md5
``46866e0c99f6319181e998f441f54814``) and the SS and FF parasitics of its
sign-off were copied to ``build/start_1_2``. The trial ran at commit
7ed465b, in the steps that ``make eco-trial`` takes, with the sign-off in a
folder of its own::

    make eco ECO_START=build/start_1_2/6_final.odb ECO_SPEF_DIR=build/start_1_2/parasitics \
        ECO_START_SYNTH=build/kvs_slice_eco/plain/1_synth.v
    signoff run signoff/kvs_slice_eco_trial.toml -D eco=trial --only logic,timing --out <folder>

``build/kvs_slice_eco/plain/1_synth.v`` is the synthesis of the unpatched
sources (``make eco-synth ECO_NAME=plain ECO_PATCH=``), whose RTL and
synthesis script are those of 3b09a77. Without the three settings, the
trial starts from ``build/kvs_slice/6_final.odb``,
``build/kvs_slice/1_synth.v`` and ``build/signoff/kvs_slice/parasitics``,
which ``make final`` and ``make signoff-run`` write. The trial is not
released, and main's layout is not changed: the ECO writes its own
database, DEF and GDS under ``build/kvs_slice_eco/trial``.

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
                                    ``eco_parity_n``, CLK left on
                                    ``clknet_leaf_55_clk``
spare_03_inv_0    INVx2             A on ``eco_parity_n``, Y on ``eco_parity``,
                                    which the read multiplexer takes for bit 7
================  ================  ===========================================

The registers have only QN outputs, and the parity of the two complements
equals that of the true values, so the inverter restores the polarity of
the flop's QN. The spare flop is already on the leaf that the tree stage
gave it, so the edit leaves the clock network alone, and it stops with an
error on a layout whose spare flop has no clock. The RTL of the same change
and the bench's new ID value are ``eco/trial.patch``, which ``make
eco-trial`` applies to a copy of ``rtl/`` and ``tb/`` in the ECO's folder.
The edit on the database is ``eco/trial.tcl``, and ``eco/trial_netlist.py``
makes the same edit on the start's synthesis for the equivalence check.

The nine rerouted nets are shown below (``make eco-picture``, run 29). The
two long ones are the snapshot registers' QN nets, which run 20 um down to
the island. ``_58676_`` and ``_58628_`` are the read multiplexer's gates for
bits 1 and 7.

.. image:: images/29_eco_nets.png
   :width: 50%

The ECO stage
-------------

``flow/eco.tcl`` reads the routed database and the sign-off's SPEF for each
corner, times the start, and edits inside an incremental global route. It
then destroys the wires of every touched net, closes the incremental route,
routes in detail and fills. The DEF is written before extraction, as in
the final stage, and the GDS is streamed by ``flow/stream_gds.py``. Fill
comes out only when the edit adds a cell, so that a metal-only change keeps
every filler. The steps took these times on four cores, beside other runs:

=====================================  ========
Step                                   Time
=====================================  ========
Patch and synthesis of the copy        31 s
Edit of the start's synthesis          1 s
Read, write the start DEF              11 s
Timing before, sign-off parasitics     2 s
Edit                                   1 s
Incremental global route               1 s
Detailed route (0 violations)          3 s
Fill and supplies                      0 s
DEF and netlist                        2 s
Extraction and timing after            7 s
GDS merge                              73 s
``make eco`` in all                    136 s
Sign-off, logic and timing groups      27 min
Sign-off, bench on the patched RTL     188 s
=====================================  ========

The router needed no second pass, so the DRT-1231 workaround in the stage
(destroy the wires of the nets that it names and route again) did not run.

Frozen check
------------

``signoff/kvs_slice_eco_trial.toml`` has the limits of the main
configuration, files in the ECO's folder and a ``[frozen]`` table whose
start is the DEF written from the start database. It keeps the base layers,
placement, clock tree, ports, pins, pin order and outline. Its ``layers``
key names the layers that must stay as they are, which is how the sign-off
reads it, and not those that the ECO may change. It holds the supply layers V7, M8, V8 and M9, and leaves M1 to M7
free, because the router's V1 vias count on M1 too (seen on an added buffer
in the 1.1 layout). The table has no exception, because no clock pin moves.
``signoff run ... --only logic,timing`` gave::

    PASS  frozen       11 of 11 items passed, 229 s
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=9

A second frozen run held every layer from V0 to Pad
(``build/eco_layers.toml``, a copy with the longer list), to show which
layers the nine nets changed:

=======================  =====================================================
Layers                   Nets changed
=======================  =====================================================
M1, V1                   7 (by their VIA12 pin access)
M2                       9 (every touched net)
V2, M3                   8
V3, M4, V4, M5           3 (the two snapshot nets and ``eco_parity``)
V5, M6                   1 (``_07325_``, the QN net of ``snapshot[0]``)
V0, V6 to Pad            none
=======================  =====================================================

No neighbouring net was rerouted. ``make eco-trial-bad`` runs the same edit
with a buffer added on a short net of the counters (``eco/trial_bad.tcl``),
and its frozen check fails, so the target exits with an error after
8.7 minutes::

    FAIL  frozen       10 of 11 items passed, 266 s
            fail base_layers: 1007 changes: FILLER_105_4839 (FILLER_ASAP7_75t_L gone from 263.466 30.51 MX), ...
    figures: cells_added=1 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=11

Timing
------

The sign-off's figures before the change are those of the release layout's
own sign-off. The flow's figures are the ECO stage's, on the sign-off's
parasitics before the edit and on the flow's extraction after it. Its worst
setup path over all groups is a ``set_max_delay`` path of the flow's merged
constraints into the TAP's shift register, which the edit does not touch,
so its 1.5 ps loss is the difference between the two extractions.

=====================================  ==========  ==========
Figure                                 Before      After
=====================================  ==========  ==========
Sign-off, setup (SS)                   +48.9 ps    +48.9 ps
Sign-off, hold (FF)                    +7.1 ps     +7.1 ps
Flow, SS setup, every group            +23.2 ps    +21.7 ps
Flow, SS setup, ``clk``                +40.5 ps    +39.3 ps
Flow, FF hold                          +7.2 ps     +8.7 ps
Flow, new flop's D, setup / hold       \-          +930 / +27 ps
Flow, new flop to ``reg_rdata[7]``     \-          +779 / +95 ps
=====================================  ==========  ==========

The sign-off's worst setup is +48.9 ps in the func, capture and bist modes
and its worst hold +7.1 ps in every mode, both as on the release layout.
The last two rows come from a timing session on the ECO's database and its
extraction. The ECO stage found no slew, load or fanout violation.

Sign-off of the trial
---------------------

``signoff run signoff/kvs_slice_eco_trial.toml --only logic,timing`` proved
the changed netlist equal to the start's synthesis with the edit written
into it, matched it to the patched RTL, and passed every check that it
ran::

    PASS  size         2 of 2 items passed, 50 s
    PASS  structure    7 of 7 items passed, 53 s
    PASS  crossings    14 of 14 items passed, 189 s
    PASS  frozen       11 of 11 items passed, 229 s
    PASS  equiv        6 of 6 items passed, 347 s
    PASS  rtl          7 of 7 items passed, 598 s
    PASS  electrical   25 of 25 items passed, 865 s
    PASS  parasitics   3 of 3 items passed, 867 s
    PASS  corners      17 of 17 items passed, 869 s
    PASS  slack        96 of 96 items passed, 870 s
    PASS  exceptions   3 of 3 items passed, 1585 s
    PASS  clocks       44 of 44 items passed, 1585 s
    PASS  constrained  33 of 33 items passed, 1586 s
    PASS  sdc          44 of 44 items passed, 1587 s
    figures: synth_cells=40650 period_ns=1.176 setup_slack_ns=0.048932 hold_slack_ns=0.00712 timed_endpoints=97340
    SIGNOFF PARTIAL kvs_slice_eco-trial (not signed off): 14 passed

The first run took the patched sources' synthesis as ``files.synth``, as
the run on the preliminary layout had done. It passed every check but
equivalence, which left one register undecided at the prover's conflict
limit, and gave the same verdict when run again alone::

    ERROR equiv        5 of 6 items passed, 570 s
            error registers: 1 of 12109 registers' next states are undecided: u_core.u_hash.s2_chunk_crc[2]

The register is in the hash unit, which the patch does not touch. Flat
synthesis of the patched sources maps the whole block anew (the cell counts
of most types and threshold flavours differ), so the CRC cones of the two
netlists no longer match gate for gate. The unpatched sources' synthesis
against the start's netlist passed 6 of 6 items in 101 s. The
configuration therefore compares the layout with the start's synthesis plus
the same edit (``make eco-reference``), and the rtl check compares the
layout with the patched RTL. That check proves all but 111 of its 38,399
compare points, and the 111 (the hash unit's CRC registers) rest on 20,000
random cycles, as its note says. A real ECO needs such a netlist edit in
any case, because its gates are copied by hand.

``--only bench`` on the patched RTL passed 17 of 17 items, the ring and tap
runs expecting ID 0x4B565303.

The preliminary layout
----------------------

The rehearsal first ran on the preliminary 1.2 layout (``make final`` at
commit 4e14b04), whose tree stage left the clock pin of every spare flop
open. The edit then had to join ``spare_03_flop_0`` to the snapshot
registers' leaf, and the frozen table needed an exception for spare flops to
pass clock_tree (12 of 12 items, 10 nets rerouted). Its structure and
constrained checks failed on the 109 other spare flops, whose clock pins
were undriven and which no mode clocked, as the preliminary layout's own
sign-off did on all 110. Sign-off setup was +49.1 ps and hold +7.4 ps.

A first draw there took the parity of the bypass bit (``macro_bypass_q``)
and ``snapshot[0]``. That register lies 160 um from the nearest island that
also reaches the read multiplexer, and the long wire on its QN net broke a
slew limit (323 ps against 320 ps) and a setup path through the bypass
select by 0.5 ps, on the flow's extraction. The snapshot bits lie beside
the multiplexer.

What the real ECO needs
-----------------------

- An RTL patch in ``eco/``, an edit script that copies the changed cones
  from its synthesis into spares by hand, and the same edit on the start's
  synthesis as ``files.synth``.
- Spares near the signals that the fix uses. A source 160 um from an island
  costs slew and setup, so a far one needs a spare buffer near it first.
- A way out for new state. The ID register's revision bits are the only
  register bits that a metal change can reach, so the trial spent bit 7,
  which a real revision then no longer has. A few spare read bits, each a
  tie pair on a register that the bench can read, would leave the revision
  byte whole.
- The whole sign-off on the changed layout, the DRC and LVS decks included.

What was not run
----------------

- The layout, decks, function (apart from the bench) and project groups on
  the trial. The GDS was written but not checked.
- A bench run that sees ID bit 7 at 1: the snapshot bits stay 0 in every
  bench run, because no counter reaches 2^32.
