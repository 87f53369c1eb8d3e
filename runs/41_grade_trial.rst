Run 41: trial placement of the 1 GHz grade
==========================================

This run places ``kvs_slice_1g`` for the first time and measures where it
stands against its limits at 1.0 ns, before any routing. The grade is
``rtl/`` with the define ``KVS_GRADE_1G``, synthesized with the grade's
constraints and placed on release 1.2's floorplan, which the grade shares
with the 850 MHz part (same outline, pins, macro positions, rows and grid).
The chains are stitched as for the 850 MHz part. The run then puts in one
round of fixes that the paths call for, and ranks what remains for the
grade's closure. No RTL changed beyond the identity, and nothing was routed.

Each layout was built from an empty folder with four threads, and its
path groups were read with ``make place-groups`` (``checks/place_groups.tcl``).
That check times one stage in one sign-off mode with the committed SDC, at SS
for setup and at FF for hold, with scan flops, clock gates, 5% OCV and the
35 ps and 8 ps of uncertainty, on wires estimated from the placement. On
the stitched placement the clocks are ideal. On the clock-tree stage they
are propagated through the built trees, and the wires are estimated by the
extraction rules::

    make cts PART=kvs_slice_1g NUM_THREADS=4
    make place-groups PART=kvs_slice_1g PLACE_GROUPS_STAGE=3_3_stitch
    make place-groups PART=kvs_slice_1g PLACE_GROUPS_STAGE=4_1_cts PLACE_GROUPS_MODE=func   # and capture, shift

The 850 MHz part was timed the same way on its rebuilt release 1.2 layout at
the same stages, so the two parts stand side by side stage for stage. Run
33's column is release 1.2's routed sign-off, for reference.

.. image:: images/41_grade_place.png

The picture is the grade's global placement (``make picture
PART=kvs_slice_1g``), drawn as cell density. The macro row, the central
column and the band above the row are those of release 1.2.

Synthesis and placement
-----------------------

Synthesis at 1.0 ns gave 40,759 cells, 12,108 of them registers, and
6,450 um\ :sup:`2` of cells beside 19,599 um\ :sup:`2` of macros, against
6,426 um\ :sup:`2` for the 850 MHz part. The starting utilization is
54.99% in the frozen outline (54.94% for the 850 MHz part). Placement gave
48,020 cells, and the tree stage 53,692 cells of 8,502 um\ :sup:`2`
beside 7,538 taps (54,588 cells of 8,540 um\ :sup:`2` for the 850 MHz part
at the same stage). The 16 chains hold 755 to 756 flops each.

Where the grade stands
----------------------

The first build of the grade (commit a781fcc) used the 850 MHz part's
layout constraints at 1.0 ns. At the tree stage the layout flow reported
-152.2 ps of setup and -62.5 ns of total negative slack, and func mode read
-123.3 ps. The flow's worst endpoints were scan enable pins::

    max_delay/setup group path delay
    u_tap.dr_shift[60]$_DFFE_PP_/SE (SDFHx1_ASAP7_75t_R)  939.75 1091.96 -152.20 (VIOLATED)
    max_delay/setup group clk
    u_core.u_bucket.u_s4_gate.u_icg/SE (ICGx1_ASAP7_75t_R) 1020.81 1114.53  -93.73 (VIOLATED)
    u_key_mem_0.u_collar.u_bypass_write_gate.u_icg/ENA (ICGx1_ASAP7_75t_R) 1060.88 1148.99  -88.11 (VIOLATED)

The layout constraints leave ``scan_en`` free, so that shift paths get hold
repair, and time its input at 45% of the core period. At 1.176 ns that
cost the 850 MHz part little. At 1.0 ns the scan enable pins of the flops
and the clock gates' test pins missed setup by up to 152 ps, -62.5 ns in
all, and the repair spent itself there, while no
sign-off mode times that setup: func, capture and bist hold ``scan_en`` by
case analysis, and shift times it at 10 ns. The real paths it left behind
show in func mode, such as the write data of a metadata macro, which ran
through a hold delay cell and three INVx1 over 321 um::

    u_core.u_item.s5_command[79]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)   92.0  432.2
    rebuffer514/Y (HB2xp67_ASAP7_75t_R)                             168.1  600.3
    rebuffer516/Y (INVx1_ASAP7_75t_R)                               137.9  738.2
    ...
    u_meta_mem_0.g_macro.u_sram/wd_in[24] (fakeram_256x64)           1.0 1258.8   slack -31.5

Three fixes were tried in one round, each on the paths that called for it:

- F1, constraints: ``constraints/flow_1g.sdc`` adds to the layout
  constraints a false path for setup from ``scan_en`` (hold kept). Synthesis
  reads it too, and the ``scan_en`` buffer tree fell from 2,918 cells to
  1,002.
- F2, threshold: before the tree stage's repair, the cells on every setup
  path within 60 ps of failing were swapped to SLVT
  (``flow/vt_swap.tcl``, 2,211 cells, 7.1% of cells SLVT).
- F3, capture mode: with F1 in, func mode met by 9.4 ps but capture mode
  missed by 31.8 ps on the collars' failing-bit encoders. It is the same
  path as in func mode, and the AND4 and OA331 cells take slower
  conditional arcs with ``scan_mode`` held at 1 (181 ps against 148 ps for
  ``_64116_``), which the flow's constraints never hold. The tree stage
  now repairs setup once more with ``scan_mode`` 1 and ``scan_en`` 0 held
  (``repair_case_sets``) before it repairs hold::

      clock tree: with scan_mode 1 scan_en 0, worst setup slack -3.4 ps before its repair
      clock tree: with scan_mode 1 scan_en 0, worst setup slack 29.2 ps after its repair

F1 and F3 are the grade's settings now. F2 made the tree stage's repair
worse (func -35.3 ps against +9.4 ps with F1 alone), since the repair then
starts from a netlist with slower slews on the swapped cells' loads. It
stays as a trial setting (``flow/parts/trials/vt_swap.tcl``). The builds of
the table::

    make cts PART=kvs_slice_1g VARIANT=base FLOW_SETTINGS=flow/parts/trials/flow_sdc.tcl NUM_THREADS=4   # before, as a781fcc
    make cts PART=kvs_slice_1g VARIANT=f1 NUM_THREADS=4                                                   # F1, at commit 7411da2
    make cts PART=kvs_slice_1g VARIANT=f12 FLOW_SETTINGS=flow/parts/trials/vt_swap.tcl NUM_THREADS=4      # F1 and F2, at 7411da2
    make cts PART=kvs_slice_1g NUM_THREADS=4                                                              # F1 and F3, the grade

The rebuilt "before" layout gave the tree-stage figures of a781fcc exactly,
and the grade's own build gave the same DEF as its trial folder (md5
c86b865c).

Setup at SS by path group, func mode (ps). The 850 MHz columns are at
1.176 ns and the grade's at 1.0 ns:

======================  ========  =========  ========  =======  ========  ========
Group                   Run 33    850 MHz    Before    F1       F1 + F2   F1 + F3
                        routed    tree       tree      tree     tree      tree
======================  ========  =========  ========  =======  ========  ========
clk register to reg.    84.34     -5.80      -123.29   9.41     -35.32    -1.11
Out of the macros       48.93     25.21      -90.23    61.58    54.97     37.31
Into the macros         175.15    135.18     -31.54    54.24    33.71     61.00
Request in              124.58    113.11     37.59     54.46    50.20     59.69
``req_ready`` out       \-        170.32     106.22    169.62   148.67    171.82
``rsp_ready`` in        171.49    153.16     94.83     107.36   99.15     71.24
Response out            \-        135.98     17.46     87.99    103.10    104.95
Scan in (bound)         54.90     98.29      50.85     41.97    45.24     30.99
Scan out                \-        127.27     31.21     50.42    104.81    127.99
BIST collars            \-        79.75      -27.65    11.73    -16.80    28.13
Ring in                 \-        1689.91    1602.82   1645.78  1645.21   1645.20
Ring out                \-        1779.47    1760.72   1768.76  1669.81   1791.71
TAP in                  \-        935.78     939.93    935.69   934.79    936.02
TAP out                 \-        783.18     773.00    779.31   780.16    787.25
Capture mode, worst     \-        -5.80      \-        -31.75   \-        -1.11
Hold at FF, worst       7.12      -2.2       4.3       4.0      3.3       4.5
======================  ========  =========  ========  =======  ========  ========

Run 33's table names only the groups shown; its other groups were not kept
in a committed file. The 850 MHz part's tree stage is release 1.2's layout
before routing, whose router and final repair took it to +48.9 ps and
+7.1 ps at sign-off. Shift mode meets setup by 287.3 ps and hold by 4.5 ps
at the grade's tree stage.

On the stitched placement, before any timing repair (the placement stage
repairs slew and load only), the grade reads -187.0 ps against the 850 MHz
part's -103.0 ps. Its worst groups there are register to register
(-187.0 ps), the collars (-153.8 ps), out of the macros (-61.9 ps) and scan
out (-32.6 ps). Hold at FF reads +0.8 ps on the
request input with ideal clocks. These paths are the ones that the tree
stage's repair took up.

Worst paths after the fixes
---------------------------

The worst path of each group at the tree stage, F1 and F3 in, read stage by
stage from ``build/kvs_slice_1g/place_groups/4_1_cts_func_max.rpt``. Wire
lengths are summed along the path, and x is the extent along the strip
(the central column spans about x 195 to 271 um):

========================  =====================================================  =======================================
Group                     Path                                                   Cells and wire
========================  =====================================================  =======================================
clk register to reg.      ``u_hash.s2_chunk_crc[36]`` to                         15 cells (11 RVT, 3 LVT, 1 SLVT), 787 ps,
                          ``u_issue.s3_match[7]`` (S2 fold, S3 lock check)       15 ps of wire over 110 um, x 167 to 261
Out of the macros         ``u_bucket_mem_1`` ``rd_out[65]`` to                   19 cells (12 SLVT, 7 LVT), 594 ps after
                          ``u_item.s5_lookup[128]`` (S4 merge, tag compare)      the 240 ps access, x 177 to 243
Into the macros           ``u_write_buffer.g_bank[3].head[0]`` to                10 cells (7 RVT, 3 LVT), 662 ps, 46 ps
                          ``u_bucket_mem_3`` ``wd_in[10]``                       over 177 um, x 225 to 294
BIST collars              ``u_key_mem_2.u_collar.read_expect_q`` to              14 cells (12 RVT, 2 LVT), 758 ps, 37 ps
                          ``group_index_q[0][2]`` (expected word to compare)     over 152 um, x 354 to 409
Request in                ``req_valid`` to an ingress entry's clock gate         4 SLVT cells, 94 ps, 36 ps over 251 um
Scan in (bound)           ``scan_in[0]`` to ``u_tap.ir_shift[2]`` (clk to tck)   6 cells, 106 ps, 30 ps over 217 um
Response out              ``u_rspq.read_pointer[0]`` to ``rsp_data[47]``         8 cells (5 SLVT), 335 ps, 14 ps over 29 um
========================  =====================================================  =======================================

The paths are logic, not wire: no worst path spends more than 50 ps in its
wires. The cells left at RVT on the register and collar paths are the room
that a threshold swap has, done by the router's repair once the wires are
real.

Threshold mix and hold
----------------------

SLVT is 2.42% of the grade's cells at the tree stage (4,483 LVT, 47,909
RVT, 1,300 SLVT), against the specification's 25%. The 29 endpoints within
50 ps of failing in func mode have 444 cells on their worst paths: 70.9%
RVT, 22.5% LVT and 6.3% SLVT. In capture mode the 38 such paths are 67.7%
RVT, 18.5% LVT and 13.7% SLVT.

Of 12,218 flops, 12 are SLVT and 33 LVT at the grade's tree stage (15 and
18 in the 850 MHz part), so the flops did not change threshold, and the
spread budget of 40 ps stands as derived. The ``clk`` registers spread by
32.0 ps at SS and 39.3 ps at FF there (35.8 and 38.8 ps for the 850 MHz part
at the same stage). Hold at FF is +4.5 ps in every mode, the worst on
``ring_in_data`` into the ring node (+4.54 ps) and ``req_data`` into the
ingress queue (+4.65 ps), and into the macros +16.7 ps.

Static drop at placement
------------------------

``make ir-place PART=kvs_slice_1g`` simulates ``+test=mbist_all`` on the
stitched netlist at 1.0 ns, dumps its nets over the March run alone, adds the
stated macro powers as constant currents at the macros, and analyses both
rails on the placed grid with the sign-off's bump feed points at 0.63 V::

    ir-place: window 1021.750 to 3641.750 ns, the bench's March run: 2620.000 ns, 2620 core cycles of 1.0 ns
    ir-place: activity on 197301 of 197301 pins (100.0%), vcd 197301, unannotated 0
    ir-place: total 42.184 mW: macros 27.320 mW, cells and nets 14.864 mW (0.007 mW of it on nets the macros drive)
    ir-place: VDD: worst static drop 16.00 mV, 2.54% of 0.63 V (average 5.44 mV), limit 2.4%
    ir-place: VSS: worst static drop 20.30 mV, 3.22% of 0.63 V (average 4.44 mV), limit 2.4%
    ir-place: VSS: worst pin _47186_ at (373.2, 2.7) um, 20.32 mV; hottest 25 um square x 350-375, y 0-25 um, mean 11.66 mV over 757 pins

The check fails on both rails. Three things must be read with it:

- The sign-off measures the drop at its typical corner, whose supply is
  0.7 V. Release 1.3's 1.85% is 13.0 mV of 0.7 V, and the same 13.0 mV is
  2.06% of 0.63 V. This check takes the currents and the percentage at the
  specification's 0.63 V.
- The method reads high. On release 1.2's routed layout and SPEF it gave
  18.2 mV at 0.63 V, which is 16.4 mV at 0.7 V, 27% over the sign-off's
  12.95 mV there. About 12 points of that come from M1 and M2, whose
  resistance in the platform's ``setRC.tcl`` is 2.25 and 1.56 times the
  extraction rules'. The rest was not explained.
- The placement has no clock tree, repair or hold buffers (clock power
  0.01 mW, against 2.2 mW routed), and reads about 14% under the routed
  layout by the same method on the 850 MHz part.

On the 850 MHz part's stitched placement the same check reads 2.48% on VDD
and 2.22% on VSS at 36.3 mW. Scaled by power and supply from the
sign-off's own figure, the grade comes to about 16.9 mV, 2.7% of 0.63 V, and
about 2.2% on the sign-off's basis, the plan's estimate. The grade is
therefore within the 2.4% limit only as the sign-off reads it now, at
0.7 V, and not at the specification's 0.63 V.

Both hot spots are far from their rail's M8 straps, which lie under the
bump rows only. VDD's is the north band above ``u_key_mem_3`` (44 um from
the strap at y 62.5 um) and VSS's the south edge at the left side of
``u_key_mem_3`` (35 um from the strap at y 37.5 um). A trial with M8 straps
of each rail every 25 um (``flow/parts/trials/m8_pitch_25.tcl``, VDD at
12.5, 37.5, 62.5 and 87.5 um, VSS at 25, 50, 75 and 100 um) took VDD to
11.9 mV (1.89%) and left VSS at 20.8 mV (3.30%), whose worst pin stays at
the key macro's corner (373.2, 2.7 um). The grade keeps the 850 MHz part's
grid until the closure finds the cause of the VSS spot::

    make stitch netlist ir-place PART=kvs_slice_1g VARIANT=m8 FLOW_SETTINGS=flow/parts/trials/m8_pitch_25.tcl NUM_THREADS=4

What remains for the closure
----------------------------

At the tree stage every group but one meets setup, and hold meets by
4.5 ps. Register to register misses by 1.1 ps, on S2's CRC fold into the S3
lock check, whose remedy within the stages is item 2 below. On the stitched
placement, before the
tree stage's timing repair, four groups missed, and each has a remedy within
the existing stages should the repair fall short once the wires are routed:

- Register to register (-187.0 ps), ``u_core.u_writeback.s7_result[192]``
  through the S4 merge, whose forward select from the S7 write drives 88
  loads, and the tag compare to ``u_core.u_item.s5_lookup[128]``. A one-hot
  select registered in S3, as in item 4 below, takes the S7 row compare out
  of the path.
- Out of the macros (-61.9 ps), ``u_key_mem_1`` ``rd_out[116]`` to
  ``s7_result[192]``: the S6 key compare, carried 547 um from the key
  macro's pins to the write-back. The plan's compare beside each key macro,
  with only the match bit travelling, is the remedy within S6.
- BIST collars (-153.8 ps), ``u_key_mem_1.u_collar.group_found_q[3]`` to
  ``first_bit[3]``, the lowest-failing-bit encoder, which picks the index of
  the lowest group that found a miss. Registering that group's one-hot
  beside ``group_found_q``, from the same compare results, leaves
  ``first_bit`` a one-hot mux of the registered group indices.
- Scan out (-32.6 ps), a chain whose last flop stands at the east end
  (x 422 um) while ``scan_out`` lies on the west edge. This is the stitch
  order's, not the RTL's: ending each chain on a flop near the west edge
  closes it.

The route stage's repair took the 850 MHz
part from -5.8 ps at this stage to +48.9 ps at sign-off, which the grade may
not repeat with 176 ps less period. In order of risk:

1. Static drop: 2.54% and 3.22% at 0.63 V on the placed grid. Whether the
   sign-off should judge it at SS and 0.63 V is for the closure to settle
   first, and the VSS spot at ``u_key_mem_3``'s corner needs its cause.
2. The S2 to S3 lock check (-1.1 ps). If routing loses it, S1 can apply
   each 64-bit chunk's position shift, a fixed linear map, to its partial
   CRC, so that S2 only XORs the partials before it compares the bucket
   index with the in-flight table.
3. The collars' compare (+28.1 ps func, +14.7 ps capture). ``read_expect_q``
   drives the expected word of 256 compares. Registering the expected
   polarity once per compare group inside the collar, from the same March
   state one cycle earlier, cuts that fanout from the path within the BIST
   stage.
4. Out of the macros (+37.3 ps). The S4 merge chooses among the S7 write,
   four buffer entries and the bank word after the read. The choice depends
   only on row and age compares whose operands S3 already holds, so S3 can
   register a one-hot select, and S4 keeps a mux and the tag compare after
   the 240 ps access.
5. Scan in's bound (+31.0 ps) and ``rsp_ready`` in (+71.2 ps): ports on
   the west and south edges, placement alone.
6. Hold at FF (+4.5 ps) and the ``clk`` spread at FF (39.3 ps against the
   40 ps budget) at the tree stage, before the router's clock trim.

Not done in this run: routing, extraction, sign-off timing, the grade's
spare islands by the rule of DR-23 (the trial places the islands of release
1.2's rule), and the grade's views.
