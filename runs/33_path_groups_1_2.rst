Run 33: slack by path group on the 1.2 layout
=============================================

This record measures run 30's layout and changes nothing in it.
``make path-groups PATH_GROUPS_DIR=build/timing_1_2`` read run 30's sign-off
folder (its database, its SPEF of each corner and its Liberty copies) and
timed each mode at SS for setup and at FF for hold, two runs at a time, in
24 minutes on a shared machine. In every mode and corner the worst slack
equalled the sign-off's within 0.5 ps::

    path-groups: func SS: macro_out                48.93 ps  setup      u_bucket_mem_1.g_macro.u_sram/rd_out[70] to u_core.u_item.s5_lookup[128]$_DFF_P_/D
    path-groups: func SS: scan_in                  54.90 ps  max_delay  scan_in[0] to u_tap.dr_shift[175]$_DFFE_PP_/SI
    path-groups: capture FF: worst min slack 7.12 ps, sign-off 7.12 ps, difference 0.000 ps

Release 1.1 was signed off without a path-group table, and the
specification cited run 20 for what the macro bypass costs the groups into
and out of the macros. The table below sets the functional mode of this run
beside run 13, the layout of release 1.0, which had no bypass.

=============================  ==================  ==================  ==========
Group, func mode (ps)          Run 13 (1.0)        Run 33 (1.2)        Change
=============================  ==================  ==================  ==========
clk register to register       145.51              84.34               -61.17
Into the macros                167.15              175.15              +8.00
Out of the macros              127.08              48.93               -78.15
Request in                     161.07              124.58              -36.49
Response in                    161.44              171.49              +10.05
Scan in                        67.08               54.90               -12.18
All paths, setup at SS         67.08               48.93               -18.15
All paths, hold at FF          10.44               7.12                -3.32
=============================  ==================  ==================  ==========

Into the macros held its slack. The bypass adds shadow flop and gate loads
to each macro input net, and the pin channels' hold buffers drive them. Out
of the macros lost 78 ps, of which the bypass's read-data gate on every bit
is one part. The rest comes with a layout that changed too: the shadow flops
and their 1,888 clock sinks in the collars, and 1,312 um2 more cells in the
same outline (7,602 to 8,914 um2). The register-to-register group lost 61 ps
in the same layouts, so this run does not separate the gate from the
placement. Both groups still close with margin at SS on the fakeram's
typical-only view (derated by 10%), and every mode meets setup and hold.

The full tables of every mode are in ``build/timing_1_2/path_groups.rst``,
which the command writes. The shift mode's groups gained the shadow flops
behind the write gates (run 28).
