Run 4: clean route, first timing sign-off
=========================================

Commit a229135, ``make final``, then ``signoff run --only slack,electrical,clocks``
and ``--only crossings,structure`` on the routed DEF.

The route ended with 0 markers and 0 antenna violations. Sign-off found
three faults that the flow had not shown.

Shift-mode hold at the ring handshake::

    fail hold/shift/SS: -0.0504 ns, u_ring_node.handshake_req$_DFFE_PP_/QN to u_ring_bridge.u_req_sync.first_stage$_DFF_P_/D

In shift mode the three clocks come from the tester in one phase. The
ring_clk tree reached its registers at 146 ps, clk's at 262 ps, and the
flow had dropped hold on the crossing. The fix balances the trees (run 5).

Loops and fighting drivers::

    fail loop: 82 combinational loops not listed: (_39184_), (_39188_) ...
    fail drivers: 82 nets with drivers that can fight: rsp_data[14], rsp_data[15] ...

The port buffers moved each output port to a new net and left the old
net, named like the port, on the driver, and the DEF was read back as a
loop. The buffer now takes the driver side, and the port keeps its net
(commit ab16c65).

The raw reset in functional mode::

    fail reset/rst_n: rst_n to u_core.u_bucket.s4_first: stage 1 of 2 ... must feed one flip-flop

Synthesis had folded the scan_mode bypass of the reset synchronizer into an
OA222 with the downstream logic. Case analysis on scan_mode does not cut
the rst_n arc of that cell, so 760 core flops saw the raw reset. The bypass
is now an AND2 cell of the raw reset and scan_mode, kept through synthesis
(commit 2b814dc). On the next netlist the crossing check passed 14 of 14.
