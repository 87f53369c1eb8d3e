Run 37: release 1.3, a metal-only change of release 1.2
========================================================

Release 1.3 adds STATUS bit 4, "BIST failed", and moves the revision to 2
(IDCODE 0x24B56001, ID 0x4B565302). It is made in metal and vias alone on
release 1.2's routed database, from the spare cells and revision pairs that
1.2 placed. The RTL change and its reason are DR-22, and
``eco/release_1_3.patch`` is that change of ``rtl/``.

``make final`` builds both layouts. Synthesis reads ``rtl/`` with the patch
taken out, so the base stages rebuild release 1.2, and stage ``6_5_eco``
applies ``eco/release_1_3.edits`` to the base's routed database
(``flow/eco.tcl`` with ``eco/release_1_3.tcl``). The layout of this run was
built from the files of commit 6171b78 and the GDS writer of 4901b19, and
the sign-off ran at commit 4901b19.

.. image:: images/37_eco_nets.png

The rebuilt start
-----------------

``make check-start`` compares the rebuilt base with release 1.2's recorded
layout and fails on any difference. The GDS writer now leaves the dates of
the GDS headers at zero, so the same DEF always gives the same bytes, and
the base's GDS is compared with run 30's GDS whose header dates were set to
zero::

    start: build/kvs_slice/base/kvs_slice.def has md5 a45f22f24955c736051940ce873e0cb6, as release 1.2
    start: build/kvs_slice/6_1_base.odb has md5 46866e0c99f6319181e998f441f54814, as release 1.2
    start: build/kvs_slice/base/kvs_slice.gds has md5 3264acda4ec21719bcbdf029a45edffe, as release 1.2
    start: PASS, the rebuilt DEF, database and GDS are release 1.2's byte for byte

``make check-start-bad`` runs the check on the routed DEF before the clock
ECO stage (``5_2_route.def``, a start built otherwise) and on a missing
database, and both are refused.

The edit
--------

A macro has failed when its collar's record has the macro selected, pass
low and a nonzero first March element. Each collar's term is built from the
QN outputs of its record flops by an AOI22, a NOR2 and an OAI22 of the
island nearest to them. A NAND2 and NOR2 tree joins the eight collars of
the central column, and another the four at x = 322 and 385 um. Three
inverters carry the result over the 200 um to the counters, and three
buffers carry done's QN. In island 03, beside the read data register of
bit 4, a NAND2, two NOR2s and two inverters decode a read of STATUS with
done high, and an AOI22 takes the whole term into the register's load gate
``_58714_``. ``make eco-report`` lists the spares, the net that each drives
and its routed length::

    Spare                Island Type      x um    y um  Net                        Length um  Layers
    spare_03_aoi22_0         03 aoi22    42.44   16.20  eco_read_4_n                    19.0  M2 M3 M4 M5 M6 M7
    spare_03_inv_0           03 inv      42.17   15.93  eco_status_read_n                0.4  M2 M3
    spare_03_inv_1           03 inv      42.39   15.93  eco_read_4                       0.3  M2 M3
    spare_03_nand2_0         03 nand2    43.42   16.20  eco_status_request_n             0.5  M2
    spare_03_nor2_0          03 nor2     44.17   16.20  eco_status_read                  2.5  M2 M3 M4
    spare_03_nor2_1          03 nor2     42.01   16.20  eco_status_done                  0.6  M2 M3
    spare_07_buf_0           07 buf      94.66   44.82  eco_done_n                      81.3  M2 M3 M4 M5 M6
    spare_07_inv_0           07 inv      94.39   45.09  eco_fail_all                    80.5  M2 M3 M4 M5 M6 M7
    spare_10_buf_0           10 buf     152.82   43.20  eco_done_n_2                    60.5  M2 M3 M4 M5 M6 M7
    spare_13_inv_0           13 inv     173.50   44.55  eco_pass_all_2                  83.3  M2 M3 M4 M5 M6 M7
    spare_16_buf_0           16 buf     207.14   45.09  eco_done_n_1                    59.8  M2 M3 M4 M5 M6 M7
    spare_17_aoi22_0         17 aoi22   206.71   73.98  eco_key_0_low_elements           0.9  M2 M3
    spare_17_nand2_0         17 nand2   207.74   73.44  eco_fail_b                       1.9  M2 M3
    spare_17_nor2_0          17 nor2    208.55   73.44  eco_key_0_high_element           1.6  M2 M3
    spare_17_nor2_1          17 nor2    206.39   73.98  eco_pass_ab                     29.9  M2 M3 M4 M5 M6
    spare_17_oai22_0         17 oai22   207.52   74.25  eco_key_0_not_failed             1.1  M2 M3 M4 M5
    spare_19_aoi22_0         19 aoi22   231.98   45.36  eco_bucket_0_low_elements        0.5  M2
    spare_19_nor2_0          19 nor2    233.77   44.82  eco_bucket_0_high_element        1.4  M2 M3
    spare_19_oai22_0         19 oai22   232.69   45.36  eco_bucket_0_not_failed         54.2  M2 M3 M4 M5 M6 M7
    spare_20_aoi22_0         20 aoi22   232.09   73.98  eco_meta_0_low_elements          0.4  M2
    spare_20_inv_0           20 inv     231.82   73.44  eco_fail_all_1                  91.0  M2 M3 M4 M5 M6 M7
    spare_20_nand2_0         20 nand2   233.17   73.98  eco_fail_c                      24.7  M2 M3 M4 M5 M6
    spare_20_nand2_1         20 nand2   233.28   73.71  eco_fail_middle                  1.8  M2 M3 M4
    spare_20_nor2_0          20 nor2    233.66   73.71  eco_meta_0_high_element          1.0  M2 M3
    spare_20_nor2_1          20 nor2    231.61   73.98  eco_pass_all                     0.6  M2 M3
    spare_20_oai22_0         20 oai22   232.63   73.98  eco_meta_0_not_failed            0.1  M2
    spare_23_aoi22_0         23 aoi22   257.31   73.98  eco_bucket_2_low_elements        0.7  M2 M3
    spare_23_nand2_0         23 nand2   258.17   73.71  eco_fail_d                       1.6  M2 M3
    spare_23_nor2_0          23 nor2    258.88   73.71  eco_bucket_2_high_element        1.2  M2 M3
    spare_23_nor2_1          23 nor2    256.82   73.98  eco_pass_cd                     24.7  M2 M3 M4 M5 M6 M7
    spare_23_oai22_0         23 oai22   257.90   74.25  eco_bucket_2_not_failed          0.7  M2 M3
    spare_45_aoi22_0         45 aoi22   189.00   96.39  eco_meta_1_low_elements          0.5  M2 M3
    spare_45_nor2_0          45 nor2    190.51   96.39  eco_meta_1_high_element          1.2  M2 M3
    spare_45_oai22_0         45 oai22   189.43   96.66  eco_meta_1_not_failed           31.3  M2 M3 M4 M5 M6
    spare_46_aoi22_0         46 aoi22   217.62   96.93  eco_key_1_low_elements           0.7  M2 M3
    spare_46_nand2_0         46 nand2   218.70   96.39  eco_fail_a                      35.2  M2 M3 M4 M5 M6 M7
    spare_46_nor2_0          46 nor2    219.46   96.12  eco_key_1_high_element           1.6  M2 M3 M4
    spare_46_oai22_0         46 oai22   218.21   96.66  eco_key_1_not_failed             0.2  M2 M3
    spare_47_aoi22_0         47 aoi22   246.67   96.39  eco_bucket_1_low_elements        0.4  M2
    spare_47_nor2_0          47 nor2    248.18   96.12  eco_bucket_1_high_element        1.0  M2 M3
    spare_47_oai22_0         47 oai22   247.21   96.39  eco_bucket_1_not_failed         36.8  M2 M3 M4 M5 M6 M7
    spare_48_aoi22_0         48 aoi22   275.40   96.66  eco_bucket_3_low_elements        0.4  M2
    spare_48_buf_0           48 buf     275.67   96.39  eco_fail_east                   67.4  M2 M3 M4 M5 M6 M7
    spare_48_nor2_0          48 nor2    276.86   96.12  eco_bucket_3_high_element        1.3  M2 M3
    spare_48_oai22_0         48 oai22   275.94   96.66  eco_bucket_3_not_failed         41.0  M2 M3 M4 M5 M6 M7
    spare_49_aoi22_0         49 aoi22   304.18   96.66  eco_meta_3_low_elements          0.5  M2
    spare_49_nor2_0          49 nor2    305.91   96.12  eco_meta_3_high_element          1.4  M2 M3
    spare_49_oai22_0         49 oai22   304.83   96.66  eco_meta_3_not_failed           30.9  M2 M3 M4 M5
    spare_50_aoi22_0         50 aoi22   333.13   96.66  eco_meta_2_low_elements          0.6  M2
    spare_50_inv_0           50 inv     333.07   96.39  eco_fail_east_1                 59.3  M2 M3 M4 M5 M6 M7
    spare_50_nand2_0         50 nand2   333.88   96.12  eco_fail_meta_east               1.7  M2 M3
    spare_50_nor2_0          50 nor2    334.85   96.39  eco_meta_2_high_element          1.0  M2 M3
    spare_50_nor2_1          50 nor2    332.75   96.39  eco_pass_east                    0.1  M2
    spare_50_oai22_0         50 oai22   333.88   96.66  eco_meta_2_not_failed            0.9  M2 M3
    spare_51_aoi22_0         51 aoi22   362.02   96.39  eco_key_3_low_elements           0.6  M2 M3
    spare_51_nand2_0         51 nand2   362.88   95.85  eco_fail_key_east               33.2  M2 M3 M4 M5
    spare_51_nor2_0          51 nor2    363.96   96.12  eco_key_3_high_element           1.9  M2 M3 M4
    spare_51_oai22_0         51 oai22   362.56   96.66  eco_key_3_not_failed             0.8  M2 M3
    spare_52_aoi22_0         52 aoi22   390.80   96.39  eco_key_2_low_elements           1.3  M2 M3
    spare_52_nor2_0          52 nor2    392.69   96.39  eco_key_2_high_element           0.7  M2 M3
    spare_52_oai22_0         52 oai22   391.99   96.66  eco_key_2_not_failed            31.4  M2 M3 M4 M5 M6 M7
    eco-report: 307 signal nets rerouted, 0 of them clock nets

The 61 new nets hold 1,013 um of wire, the longest 91 um. Every other spare
stays on its tie, and ``make check-spares`` lists the 61 as used from the
edit's own list (``spares: PASS, 709 spares in 55 islands tied and open, 61
used spares connected as the edit list gives, 12 revision pairs read as
expected``). No flop is needed: the collars hold the records and ``done``,
and the register ``reg_rdata[4]`` already samples the read.

Three edits before this one failed, and each changed the next:

- The first fed the term into the inverter ``_58709_`` ahead of the read
  multiplexer, with x1 gates driving the long wires. It missed setup by
  233 ps at SS in the flow's timing: ten spare stages, each 85 to 150 ps
  into 6 to 12 fF, then the multiplexer's 211 ps.
- The second drove each long wire from an INVx2 or a BUFx2 and kept the x1
  gates on short wires (-1.5 ps).
- The third took the term into ``_58714_``, after the multiplexer, and met
  setup by 169 ps. Its sign-off failed equivalence and the RTL check on
  ``reg_rdata[4]`` alone. The edit had taken reg_req from ``_43545_``,
  which drives reg_req in the synthesis; repair after synthesis had
  rebuffered reg_req and left ``_43545_`` driving its inverse. A simulation
  of the register's input cone in both netlists, with 1,000 STATUS reads,
  found the difference. The edit now takes reg_req from ``_58714_``'s own
  pin A2, and the same simulation finds none.

Masks
-----

``make eco-report`` compares the wiring of every signal net with the
start's, statement by statement. The edit connects 151 nets, and the router
moved 156 neighbours as well; no clock net was rerouted, and the supply nets
are unchanged on every layer. A DEF with one M8 strap moved makes the report
fail.

=======================  ==================================================
Layers                   Signal nets changed
=======================  ==================================================
M1, V1                   156 (pin access by VIA12, whose enclosures are M1)
M2, V2                   163, 155
M3, V3                   162, 107
M4, V4                   116, 94
M5, V5                   205, 178
M6, V6                   193, 132
M7                       133
V7, M8, V8, M9           none (supply only, held by the frozen check)
=======================  ==================================================

The change touches the masks M1 to M7 and V1 to V6. Routing the edit on
fewer layers was tried in the same stage: with the signal layers limited to
M2 to M5, setup missed by 128 ps and the router still moved 26 nets on M6
and M7; with M2 to M6, setup was met but 974 nets were rerouted and M7 still
changed on 625. M2 to M7 gives the fewest changed nets and meets timing.

Sign-off
--------

``signoff/kvs_slice.toml`` now judges the edited layout, with the edited
synthesis (``1_synth_eco.v``) as the equivalence reference and a
``[frozen]`` table whose start is the rebuilt base. It keeps base layers,
placement, clock tree, ports, pins, pin order and outline, and holds V7 to
M9, with no exception::

    PASS  equiv        6 of 6 items passed, 288 s
    PASS  frozen       11 of 11 items passed, 312 s
    PASS  rtl          7 of 7 items passed, 574 s
    PASS  drc          3 of 3 items passed, 863 s
    PASS  record       18 of 18 items passed, 0 s
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=307
    SIGNOFF PASS kvs_slice: 31 passed; not applicable: antenna, levels, faults

The new logic's worst path at sign-off ends at ``reg_rdata[4]``, +186.0 ps
at SS in the func, capture and bist modes (from ``reg_addr[2]``, through
the STATUS decode), and its hold is +37.1 ps at FF. The path from the
collars, through all spare stages, has +188.4 ps at SS and +198.8 ps of
hold at FF in a timing session of the flow's constraints on the sign-off's
parasitics (start ``u_key_mem_2.u_collar.selected``). No exception was added.

======================================  ===============  ===============
Figure                                  1.2 (run 31)     1.3 (this run)
======================================  ===============  ===============
Setup slack, SS, every mode             +48.9 ps         +48.9 ps
Hold slack, FF, every mode              +7.1 ps          +7.1 ps
Static IR drop, BIST power              1.85% (13.0 mV)  1.85% (13.0 mV)
Power in the BIST window                41.33 mW         41.34 mW
Wire length                             835,984 um       838,331 um
clk register spread, SS and FF          34.9, 35.0 ps    35.0, 35.1 ps
SLVT share of cells                     4.3%             4.3%
Route usage, routed database again      86.6%            86.7%
Placed standard cells                   60,774           60,774
Router markers, DRC                     0, 0             0, 0
======================================  ===============  ===============

Route usage here is ``make route-usage`` run on each routed database
(``6_1_base.odb`` and ``6_final.odb``): the fullest region and layer is the
key channels' M5 in both, and every region stays under 90%. Release 1.2's
own figure, 75.8% in the key channels' M3, is measured on its global-route
database, before the later repairs, which an edit of the routed database
does not have. The clock figures are from ``make check-clocks`` and the
SLVT share from ``make slvt-share`` on this layout.

DRC windows
-----------

The deck draws 104 of the die's 517 windows (a grid of 47 by 11). The
rerouted wires cross 267 windows, and 75 of the 104 drawn ones hold some of
them, in columns 4 to 42 (``make eco-report`` with the run's window clips).
The deck found no violation in any of them.

Review draw
-----------

``signoff run signoff/kvs_slice.toml --seed 1`` (run 38, commit 6de6346, on
the same layout) draws other mutants, sampled points and DRC windows. It
gave SIGNOFF PASS with 31 checks::

    PASS  drc          3 of 3 items passed, 1207 s
    PASS  mutants      2 of 2 items passed, 1254 s
            note: survivor 4 (all): rtl/kvs_counters.sv:101: '!rst_n || clear_all' stuck at 0 as the condition of 'counter[index] <= '0;', in the logic of u_core.u_counters.counter
            note: survivor 8 (all): rtl/kvs_issue.sv:66: u_core.u_issue.release_mask[8] stuck at 0 in '~release_mask', in the logic of u_core.u_issue.locked (Yosys's $not, pin A, bit 8 of 16)
            note: survivor 19 (all): rtl/kvs_item.sv:79: u_core.u_item.s5_entry[3] stuck at 0 (Yosys's $dff, pin Q, bit 3 of 4)
            note: survivor 28 (all): rtl/kvs_write_buffer.sv:162: u_core.u_write_buffer.bank_empty[0] stuck at 1
            note: survivor 97 (control): rtl/kvs_ring_bridge.sv:61: bit 0 of a constant inverted in 'if (!req_synced) begin', in the logic of u_ring_bridge.reg_req
    SIGNOFF PASS kvs_slice: 31 passed; not applicable: antenna, levels, faults

The draw caught 26 of 30 mutants (86.7%, limit 85%) and 19 of 20 control
mutants (95%). Release 1.2 had no review draw; release 1.1's caught 26 of
30 after new bench phases (run 22). The deck's windows of this draw, of which
78 hold rerouted wires, also showed no violation. Together the two draws
checked 166 of the 517 windows (41 in both).

Record, release and clean clone
-------------------------------

``signoff run signoff/kvs_slice.toml --record`` (run 39, commit baaf02b,
with the new bench checks of the review draw's survivors) gave SIGNOFF PASS
and wrote the figures of this layout into ``runs/signoff.csv``: setup
+48.902 ps, hold +7.12 ps, 40,708 synthesized cells, 838,331 um of wire,
41.335 mW. ``signoff run signoff/kvs_slice.toml --release`` (run 40, commit
d18dbf9) applied the release bars and compared the figures with that
record::

    PASS  frozen       11 of 11 items passed, 260 s
    PASS  equiv        6 of 6 items passed, 278 s
    PASS  mutants      2 of 2 items passed, 754 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS kvs_slice: 31 passed; not applicable: antenna, levels, faults

``make signoff`` on a clean clone of commit 5e1d93b with an empty HOME
rebuilt the base and the edit with the same DEF, GDS and database as this
run (md5 1ce1bbb5, 98395178 and 613ce2c1), gave SIGNOFF PASS and passed all
19 project checks in 2,706 s, 962 s of them for the checks, beside the
record run and a coverage grading. ``make ci`` passed in clean clones with
an empty HOME in 8.1 minutes (commit dcb1081) and 9.8 minutes (d18dbf9).

Not checked on the edited layout: delay faults, the open ATPG package, and a
proof of the edited stitched netlist against ``rtl/`` by the project's own
equivalence run, which came out inconclusive with the synthesis hints of
the base. CI proves the base's stitched netlist against release 1.2's RTL,
and the sign-off's ``equiv`` and ``rtl`` checks judge the edited layout.
