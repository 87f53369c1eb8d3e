Run 5: balanced clock trees
===========================

Commit fec996a. After the clock trees are built, delay cells at the roots
of ring_clk and tck bring each tree's mean insertion within 10 ps of clk's
at the slow corner. The HB3 and HB4 delay cells joined the hold repair,
and the hold margin fell from 15 to 8 ps.

==================================  ===========  ===========
Figure (extracted)                  Run 4        Run 5
==================================  ===========  ===========
ring_clk insertion, SS              146.2 ps     264.6 ps
clk insertion, SS                   262.9 ps     262.9 ps
Shift hold, SS                      -50.4 ps     +4.7 ps
Shift hold, FF                      -28.6 ps     -4.9 ps
Hold delay cells                    11,433       8,751
Setup, SS                           +132.7 ps    +118.8 ps
==================================  ===========  ===========

Two shift-mode endpoints still missed at the fast corner::

    ring_rst_n to u_rst_sync_ring.first_stage/D           -4.9 ps
    scan_in[1] to u_ring_node.u_response_queue.entries/SI  -0.6 ps

The flow's constraints dropped hold on the reset ports and timed scan_in
against clk alone, so it never padded these paths. The flow now keeps hold
on both resets and gives the scan inputs a delay on ring_clk and tck too
(commit 63868a4).
