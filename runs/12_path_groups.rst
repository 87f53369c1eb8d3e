Run 12: slack by path group and global-route usage
==================================================

This record measures run 8's layout and changes nothing in it. The timing
comes from run 8's sign-off folder (its database, its SPEF for each corner
and its own Liberty copies), and the route usage from the DEF that the flow
wrote after global routing of the same layout. Both commands take their
inputs as make variables, so you can run them again on a newer layout with
``make path-groups PATH_GROUPS_SIGNOFF=FOLDER`` and
``make route-usage ROUTE_USAGE_DESIGN=DEF``.

Slack by path group
-------------------

``make path-groups`` (checks/path_groups.tcl, checks/path_groups_table.py,
checks/timing.mk) times each mode in two openroad runs of its own, one
with the SS libraries and SPEF for setup and one with the FF ones for
hold, and reads the sign-off folder named by PATH_GROUPS_SIGNOFF, by
default build/signoff/kvs_slice. The eight runs took four minutes with
three at a time. In each run the worst slack over all paths matched the
sign-off's figure in report.json to within 0.001 ps::

    path-groups: func SS: worst max slack 61.69 ps, sign-off 61.69 ps, difference -0.000 ps
    path-groups: shift SS: worst max slack 286.62 ps, sign-off 286.62 ps, difference 0.000 ps
    path-groups: func FF: worst min slack 4.14 ps, sign-off 4.14 ps, difference 0.000 ps
    path-groups: PASS, table in build/timing/path_groups.rst

The tables below are copied from build/timing/path_groups.rst, which that
command generated. Slacks are in ps, and none means that the mode has no
path in the group.

Setup slack at SS
~~~~~~~~~~~~~~~~~

=============================  =======  =======  =======  =======
Group                          func     shift    capture  bist
=============================  =======  =======  =======  =======
clk register to register       152.47   8976.47  152.47   152.47
ring_clk register to register  2316.34  4816.34  2316.34  2316.34
tck register to register       9430.51  4430.51  9430.51  9430.51
Into the macros                126.20   8950.20  126.20   126.20
Out of the macros              91.70    8915.70  91.70    91.70
Request in                     164.36   4958.36  164.36   164.36
Request out                    379.86   5173.86  379.86   379.86
Response in                    137.37   4871.37  137.37   137.37
Response out                   159.87   4893.88  159.87   159.87
Ring in                        1285.10  4285.10  1285.10  1285.10
Ring out                       1809.21  4809.21  1809.21  1809.21
TAP in                         922.98   422.98   922.98   922.98
TAP out                        786.62   286.62   786.62   786.62
Scan in                        61.69    5089.63  61.69    61.69
Scan out                       182.03   5035.23  182.03   182.03
Reset in                       911.81   4981.55  728.40   911.81
clk to ring_clk                128.84   5200.44  128.84   128.84
ring_clk to clk                417.40   4623.13  417.40   417.40
clk to tck                     61.69    5149.91  61.69    61.69
tck to clk                     810.55   9557.14  810.55   810.55
tck to ring_clk                775.49   4515.62  775.49   775.49
All paths                      61.69    286.62   61.69    61.69
Sign-off's worst               61.69    286.62   61.69    61.69
=============================  =======  =======  =======  =======

Hold slack at FF
~~~~~~~~~~~~~~~~

=============================  ========  =======  ========  ========
Group                          func      shift    capture   bist
=============================  ========  =======  ========  ========
clk register to register       9.84      9.84     9.84      9.84
ring_clk register to register  10.47     10.47    10.47     10.47
tck register to register       15.20     15.20    15.20     15.20
Into the macros                18.44     18.44    18.44     18.44
Out of the macros              203.36    203.36   203.36    203.36
Request in                     4.14      4.14     4.14      4.14
Request out                    123.28    123.28   123.28    123.28
Response in                    34.28     34.28    34.28     34.28
Response out                   57.76     57.76    57.76     57.76
Ring in                        16.61     16.61    16.61     16.61
Ring out                       179.48    179.48   179.48    179.48
TAP in                         79.45     79.45    79.45     79.45
TAP out                        10083.17  5083.17  10083.17  10083.17
Scan in                        26.10     26.10    26.10     26.10
Scan out                       97.02     97.02    97.02     97.02
Reset in                       none      12.17    none      none
clk to ring_clk                none      27.75    none      none
ring_clk to clk                none      23.98    none      none
clk to tck                     none      19.68    none      none
tck to clk                     none      46.64    none      none
tck to ring_clk                none      5177.04  none      none
All paths                      4.14      4.14     4.14      4.14
Sign-off's worst               4.14      4.14     4.14      4.14
=============================  ========  =======  ========  ========

Worst setup path of each group in func mode
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=============================  =======  ===========  =======================================================  =======================================================
Group                          Slack    Check        Start                                                    End
=============================  =======  ===========  =======================================================  =======================================================
clk register to register       152.47   setup        u_core.u_bucket.s4_command[0]$_DFF_P_/QN                 u_core.u_item.s5_lookup[128]$_DFF_P_/D
ring_clk register to register  2316.34  latch setup  u_ring_node.ring_out_data[6]$_DFF_P_/QN                  scan_lockup_1_0/D
tck register to register       9430.51  setup        u_tap.u_fsm.state[3]$_DFF_PN1_/QN                        u_tap.tdo$_DFF_NN0_/D
Into the macros                126.20   setup        u_core.u_keycmp.s6_valid$_DFF_P_/QN                      u_bucket_mem_1.g_macro.u_sram/addr_in[6]
Out of the macros              91.70    setup        u_key_mem_0.g_macro.u_sram/rd_out[97]                    u_core.u_writeback.s7_result[192]$_DFF_P_/D
Request in                     164.36   setup        req_valid                                                u_core.u_ingress.count[2]$_DFF_P_/D
Request out                    379.86   output       u_core.u_ingress.req_ready$_DFF_P_/QN                    req_ready
Response in                    137.37   setup        rsp_ready                                                u_core.u_issue.owed[3]$_DFF_P_/D
Response out                   159.87   output       u_core.u_rspq.read_pointer[1]$_DFFE_PP_/QN               rsp_data[43]
Ring in                        1285.10  setup        ring_in_data[44]                                         u_ring_node.ring_out_data[6]$_DFF_P_/D
Ring out                       1809.21  output       u_ring_node.ring_out_data[34]$_DFF_P_/QN                 ring_out_data[34]
TAP in                         922.98   recovery     trst_n                                                   u_tap.tdo$_DFF_NN0_/RESETN
TAP out                        786.62   output       u_tap.tdo$_DFF_NN0_/QN                                   tdo
Scan in                        61.69    max_delay    scan_in[0]                                               u_tap.dr_shift[97]$_DFFE_PP_/SI
Scan out                       182.03   output       u_core.u_ingress.g_entry[2].stored[277]$_DFF_P_/QN       scan_out[14]
Reset in                       911.81   max_delay    rst_n                                                    u_rst_sync_core.first_stage$_DFF_P_/D
clk to ring_clk                128.84   max_delay    scan_in[1]                                               u_ring_node.u_response_queue.entries[1][9]$_DFFE_PP_/SI
ring_clk to clk                417.40   max_delay    u_ring_node.u_response_queue.entries[2][9]$_DFFE_PP_/QN  scan_out[0]
clk to tck                     61.69    max_delay    scan_in[0]                                               u_tap.dr_shift[97]$_DFFE_PP_/SI
tck to clk                     810.55   max_delay    u_tap.bist_mask[7]$_DFFE_PP_/QN                          u_mbist.bist_mask[7]$_DFFE_PP_/D
tck to ring_clk                775.49   max_delay    scan_lockup_0_0/Q                                        u_ring_node.u_request_queue.entries[0][38]$_DFFE_PP_/SI
=============================  =======  ===========  =======================================================  =======================================================

The register groups start at a register's clock pin and end at a register's
data pin of the same clock, macros left out. The macro groups end on a
macro's input pins or start at its clock pin, whatever is at the other end.
A port group starts or ends at the named ports. The clock pairs hold every
path launched by one clock and captured by the other, ports included. In
func, capture and bist these are the set_max_delay bounds of one core
period, and their hold checks are dropped. shift mode has no bounds, so
there the pairs show the scan chains' hops at the tester period, which
also keep their hold checks. tck is a clock, so the TAP group holds tms,
tdi, trst_n and tdo only.

In the functional mode the worst setup slack is a test path: scan_in[0]
into the TAP's dr_shift[97], under the clk to tck bound. The worst
functional paths are the macro read paths (91.7 ps, out of u_key_mem_0)
and the macro inputs (126.2 ps). The hold slack is the same in every mode,
since every mode gives the input ports a minimum delay of zero. Its worst
is req_data[203] into the ingress buffer (4.1 ps).

The worst clk register path
---------------------------

============================================  ========================================
Item                                          Value
============================================  ========================================
Start                                         u_core.u_bucket.s4_command[0]$_DFF_P_/QN
End                                           u_core.u_item.s5_lookup[128]$_DFF_P_/D
Slack (ps)                                    152.47
Clock to output (ps)                          71.08
Cells after the launching register            20
Cell delay after the launching register (ps)  792.31
Wire delay (ps)                               54.02
Launch clock latency (ps)                     288.30
Capture clock latency (ps)                    242.20
Skew, launch minus capture (ps)               46.10
Clock reconvergence credit (ps)               10.47
Start to end, Manhattan (um)                  16.6
Start at (um)                                 251.791 90.045
End at (um)                                   248.112 77.085
============================================  ========================================

Its five slowest wires follow. The length is the Manhattan distance
between the driver's and the load's pins.

==========  ===========  ===============  ===============
Delay (ps)  Length (um)  From             To
==========  ===========  ===============  ===============
11.56       29.5         rebuffer7110/Y   rebuffer2263/A
10.78       46.5         rebuffer2263/Y   rebuffer2268/A
9.22        21.8         rebuffer14833/Y  rebuffer4131/A
5.29        27.0         _37684_/Y        rebuffer14833/A
4.33        25.6         _38533_/Y        _47348_/C
==========  ===========  ===============  ===============

The path runs from the command register of the bucket stage, in the north
band above the central column, down to the item stage's lookup register
16.6 um away. Logic depth limits it, not a wire and not a macro. Of the
917.4 ps from the launching clock pin to the D pin, the cells take 863.4 ps
and the wires 54.0 ps. The first six stages after the register
(rebuffer7110, rebuffer2263, rebuffer2268 at a fanout of 35, an AND2 at
13, rebuffer14833 at 29 and rebuffer4131 at 20) take 353 ps, wires
included, to spread the one command bit over the lookup logic. Fourteen
logic stages follow. Clock skew costs another 46.1 ps, of which the
reconvergence credit gives back 10.5 ps. The launching register's clock
passes a leaf buffer, the stage 4 clock gate and three tree levels
(288.3 ps), the capturing register's the stage 5 clock gate and four faster
levels (242.2 ps).

Global-route usage by region
----------------------------

``make route-usage`` (checks/route_usage.tcl, checks/route_usage.mk) reads
the layout named by ROUTE_USAGE_DESIGN, by default
build/kvs_slice/5_1_global_route.def, routes it globally with OpenROAD's
router and the flow's layers, reserves and congestion iterations, then
routes it again without its signal nets. The second route leaves only what
the macros, the supply grid and the reserves take, so the difference per
gcell is the nets' own demand. The regions follow the macros found in the
layout. The pin channels run from each macro's pin edge to the facing
macro, the central column lies between the two innermost bucket macros, and
the row ends lie outside the outer key macros. The command took under
three minutes on one thread. The tables are copied from its output. Each
figure sums the gcells whose centre lies in the region, and the standard
cells are counted by their centres too.

Nets' demand over the capacity left free, % (fullest gcell, %)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================ ========= ============ ============ ============ ============ ============ ============
Region           Std cells           M2           M3           M4           M5           M6           M7
================ ========= ============ ============ ============ ============ ============ ============
core                 53426   22.1 (100)   24.2 (100)   22.8 (100)   17.1 (100)   32.1 (100)    6.7 (100)
macro_row            32745   17.5 (100)   27.1 (100)   15.5 (100)   19.3 (100)   31.0 (100)    7.6 (100)
over_macros              0     0.7 (18)      no room     1.2 (67)   12.8 (100)   42.4 (100)     3.1 (88)
north_band           20681   34.6 (100)   17.4 (100)   40.4 (100)    9.3 (100)   37.0 (100)     2.6 (89)
key_channels          2035   14.2 (100)   36.4 (100)     8.7 (80)   32.4 (100)   22.5 (100)   22.9 (100)
bucket_channels       2328   14.4 (100)   67.5 (100)     8.5 (55)   63.5 (100)   63.7 (100)   62.5 (100)
meta_channels         1314   11.1 (100)   70.3 (100)    8.6 (100)   70.8 (100)   53.9 (100)   46.4 (100)
central_column       26863   49.6 (100)   57.2 (100)   39.4 (100)   43.2 (100)   31.1 (100)   16.7 (100)
row_ends                75     0.5 (20)     0.2 (25)     0.4 (22)     0.0 (25)     2.5 (25)      0.0 (0)
================ ========= ============ ============ ============ ============ ============ ============

Gcells whose nets take 90 % or more of their free capacity, %
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================ ========= ============ ============ ============ ============ ============ ============
Region           Std cells           M2           M3           M4           M5           M6           M7
================ ========= ============ ============ ============ ============ ============ ============
core                 53426          7.0          4.0          3.1          3.0          3.1          0.7
macro_row            32745          5.6          5.5          1.5          3.6          2.1          0.9
over_macros              0          0.0      no room          0.0          2.3          3.2          0.0
north_band           20681         10.4          0.4          7.1          0.5          7.9          0.0
key_channels          2035          1.7          7.0          0.0         12.8          0.4          5.1
bucket_channels       2328          2.7         17.5          0.0         14.3          5.0         12.5
meta_channels         1314          0.5         30.1          0.1         31.0          0.6          5.1
central_column       26863         15.3          9.8          2.6          6.1          1.4          1.6
row_ends                75          0.0          0.0          0.0          0.0          0.0          0.0
================ ========= ============ ============ ============ ============ ============ ============

Capacity taken by the macros, the supply grid and the reserves, %
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================ ========= ============ ============ ============ ============ ============ ============
Region           Std cells           M2           M3           M4           M5           M6           M7
================ ========= ============ ============ ============ ============ ============ ============
core                 53426         61.6         51.2         42.5         26.3         12.4         10.8
macro_row            32745         66.1         58.4         50.9         30.7         12.6         11.2
over_macros              0         99.0        100.0         99.1         55.4         12.8         11.5
north_band           20681         40.0         16.3          2.1          5.5         11.5          8.4
key_channels          2035         31.3         19.8          6.7          6.1         12.8          7.3
bucket_channels       2328         37.1         23.7          7.9         11.9         12.8          9.4
meta_channels         1314         37.6         30.1         16.7         15.0         12.9         12.0
central_column       26863         41.0         16.5          1.9          5.3         12.7         10.9
row_ends                75         28.7         16.5          2.0          5.7         12.4         11.4
================ ========= ============ ============ ============ ============ ============ ============

Over the macros, M2 to M4 are blocked, so every net across the macro row
passes on M5 to M7, and M6 is the only horizontal layer there. The nets
take 42 % of M6's free capacity over the macros, against 13 % of M5 and
3 % of M7. The busiest regions are the meta and bucket pin channels, where
the nets take 63 % to 71 % of M3 and M5 and 30 % of the meta channels'
gcells on those layers are at least 90 % full. The central column holds
26,863 of the 53,426 standard cells in about 78 by 85 um and uses half of
M2 and M3. The north band holds another 20,681. The row ends, two areas of
about 56 by 85 um outside the key macros, hold 75 cells and carry almost no
routes.

The picture shows the M6 congestion map of the same run, in
runs/images/12_route_congestion_m6.png (``make route-usage``, reduced to 64
colors). The router counts blocked tracks as used, so the supply straps
show as full stripes there.

.. image:: images/12_route_congestion_m6.png

The router here is not the flow's own. On the same placement OpenROAD's
router puts more on M2 and M3 and less on M7 than the flow's router did in
run 8 (its last full global route, from build/kvs_slice/logs/5_2_route.log).
Each figure is the demand over the capacity that the router's own report
gives for the whole die.

=====  ==============  ===================
Layer  Flow's router   OpenROAD's router
=====  ==============  ===================
M2     17.16 %         22.62 %
M3     19.91 %         22.83 %
M4     25.92 %         23.58 %
M5     14.74 %         16.38 %
M6     36.30 %         31.68 %
M7     15.64 %         6.40 %
=====  ==============  ===================

What failed or was not checked
------------------------------

- The flow's databases are written in the place-and-route tool's schema,
  which openroad refuses (incompatible database schema revision 0.139 >
  0.129). route-usage therefore reads the DEF of the global-route stage.
- The SS, TT and FF SPEF files of run 8's sign-off are the same file, so a
  wrong corner's SPEF cannot be a bad input. ``make path-groups-bad``
  instead gives the func SS run a missing SPEF, which fails with
  "cannot read", and tests/cases/path_groups/one_net.spef, a SPEF of the
  tdo net alone, which fails with a worst slack of 236.49 ps against the
  sign-off's 61.69 ps. ``make route-usage-bad`` gives route-usage
  tests/cases/route_usage/no_macros.def, which fails for want of macros.
- Setup was timed at SS and hold at FF only. TT was not run.
- Removing the nets changes the M4 capacity of 687 gcells by 1,858 tracks
  (0.1 % of the layer). The sums take each gcell's capacity from the first
  route.
- The heat map keeps the layer it was first drawn with, so each run of
  route-usage draws one layer (ROUTE_USAGE_LAYER, by default M6).
