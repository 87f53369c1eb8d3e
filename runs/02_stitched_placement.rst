Run 2: stitched placement
=========================

Commit 11d1f70, ``make check-floorplan``. The core height now snaps to the
0.27 um row height, and the scan chains are stitched after global
placement.

The floorplan check failed on run 1's outline, at 51.83% utilization
against 53 +- 1 points. With the height on the row grid the core is
461.700 x 102.600 um, 4.500:1, at 52.93%::

    PASS  utilization at floorplan: 52.93% (5474 um2 of cells and 19599 um2 of macros in 461.700 x 102.600 um)
    PASS  chain balance: 636 to 637 flops, spread 1, limit 2
    PASS  lockup latches: 2 clock changes, each through one latch on the launching clock
    floorplan check: 19 checks, 0 failed

The 10,191 scan flops form 16 chains of 636 and 637 flops, with lockup
latches at tck to ring_clk (chain 0) and ring_clk to clk (chain 1). The
denser core cost placed slack:

==================  ========  ========
Figure              Run 1     Run 2
==================  ========  ========
Utilization         51.8%     52.9%
WNS after place     +30.8 ps  +10.1 ps
WNS after stitch    \-        +10.0 ps
==================  ========  ========

The worst path moved to the S4 freeze decision
(``u_core.u_item.freeze``). The placement picture of the flow is
``runs/images/place.png``.

.. image:: images/place.png
