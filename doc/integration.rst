kvs_slice integration notes
===========================

The slice is a hard block of 466.020 x 106.920 um, built flat in ASAP7 with
its 12 SRAM macros inside. The chip places eight of them, each as a strip
between the request parser on its north edge and the response builder on its
south edge, and links their ring nodes into one ring, the east output of each
node feeding the west input of the next. The ports and
registers are specified in the interface specification, and the scan and
BIST procedures in the test note. This note gives what the parent level must
provide and what it can expect at the boundary.

Clocks
------

===============  ==========  ==========  ========================================
Clock            Frequency   Pin         Domain
===============  ==========  ==========  ========================================
``clk``          850 MHz     south       request pipeline, counters, memory BIST
``ring_clk``     200 MHz     west        control ring node
``tck``          50 MHz      west        TAP
===============  ==========  ==========  ========================================

The three clocks are asynchronous to each other, so the parent need not
relate their phases in service. The block builds its own clock trees from the
pins, and every crossing inside it passes a synchronizer or a held bus with a
synchronized control. The block has no divided or generated clock at its
boundary.

The block is timed in four modes, and the parent must hold the test inputs
accordingly.

=========  =============  ===========  ==================================================
Mode       ``scan_mode``  ``scan_en``  Clocks
=========  =============  ===========  ==================================================
func       0              0            as above
bist       0              0            as above, BIST started through the TAP
capture    1              0            as above, at-speed capture pulses
shift      1              1            all three at 10 ns, in one phase, from the tester
=========  =============  ===========  ==================================================

In shift the three clock pins must rise together. The lockup latches where
chains change clock cover the skew between the block's own trees, not a phase
offset between the pins. Tie ``scan_mode`` and ``scan_en`` low in service.

Resets
------

=================  ===========  ==============================  ======================================
Reset              Domain       Minimum assertion               Release
=================  ===========  ==============================  ======================================
``rst_n``          clk          64 ``clk`` cycles (75.3 ns)     any time, synchronized inside
``ring_rst_n``     ring_clk     16 ``ring_clk`` cycles (80 ns)  on every slice of the ring together
``trst_n``         tck          20 ns                           recovery and removal to a rising TCK
                                                                edge
=================  ===========  ==============================  ======================================

``rst_n`` and ``ring_rst_n`` may fall and rise at any time, because each
passes a reset synchronizer in its own domain. Their minimum lengths hold
only while ``clk`` and ``ring_clk`` both run, since each side of the ring
handshake must see the other side's reset. Keep both clocks running during
either reset. The outputs of a domain fall within four edges of its reset,
and ``req_ready`` stays low for 256 ``clk`` cycles after ``rst_n`` is released
while the bucket table is cleared.

``ring_rst_n`` must be asserted on every slice of the ring at once, because a
node in reset passes no flit and would drop its neighbours' traffic. After
release the ring controller must stay silent for 8 ``ring_clk`` cycles, so
that no flit reaches a node whose reset synchronizer has not yet released it.
Drive ``ring_rst_n`` of all eight slices from one source.

``trst_n`` acts on the TAP asynchronously. Hold it low in service, or keep TCK
running with TMS high, so that BIST cannot start. If the chip TAP drives the
block's TAP, give ``trst_n`` a path from the chip's test reset.

Port budgets
------------

The block is timed with the external delays below, counted from the mean
clock arrival at its registers, so they exclude the block's insertion delay.
The parent must clock its own port registers in step with the block's,
balancing its tree against that insertion delay. The parent must then meet
the same figures from its side. An input must reach the block pin within the
external delay after the clock edge, and the external delay of an output is
what the parent has for its path from the block pin to its capturing
register. Every minimum delay is 0 ps, so the block closes hold at its pins by
itself against a zero external delay.

==========================================  =========  ================  ==========================
Ports                                       Clock      External (ps)     Period share
==========================================  =========  ================  ==========================
``req_valid``, ``req_data`` (in)            clk        470               \-
``req_ready`` (out)                         clk        470               \-
``rsp_ready`` (in)                          clk        410               \-
``rsp_valid``, ``rsp_data`` (out)           clk        410               \-
``ring_in_valid``, ``ring_in_data`` (in)    ring_clk   2,500             \-
``ring_out_valid``, ``ring_out_data``       ring_clk   2,500             \-
(out)
``tms``, ``tdi``, ``trst_n`` (in)           tck        9,000             45% of 20 ns
``tdo`` (out)                               tck        9,000             45% of 20 ns
``scan_en``, ``scan_mode``, ``scan_in``     clk        529               45% of 1.176 ns
(in, outside shift)
``scan_out`` (out, outside shift)           clk        529               45% of 1.176 ns
every input and output in shift             10 ns      4,500             45% of 10 ns
==========================================  =========  ================  ==========================

The timing assumes a BUFx4 (RVT) driving every input, clocks included, and
5 fF of load on every output. A stronger driver or a lighter load only helps.
A longer parent wire must be counted in the external delay.

``tdo`` changes on the falling edge of TCK, so a chip TAP samples it on the
next rising edge. ``scan_out`` follows the last flop of each chain in service
and is unknown until the chains are shifted, so connect it to test logic
only.

Pins
----

Every signal pin lies on the die edge. The request and response pins are on
M5, the ring, TAP and scan pins on M4. Positions are from the lower left
corner of the die.

=====  ======  =====  ==========  =============================  ================================================
Edge   Pins    Layer  Pitch (um)  First pin                      Order
=====  ======  =====  ==========  =============================  ================================================
north  354     M5     1.296       ``req_valid`` at x 3.180       ``req_valid``, ``req_ready``, ``req_data[0]``
                                                                 to ``req_data[351]``, west to east
south  100     M5     0.576       ``rsp_valid`` at x 204.204     ``rsp_valid``, ``rsp_ready``,
                                                                 ``rsp_data[0:47]``, ``clk`` (x 233.004),
                                                                 ``rst_n``, ``rsp_data[48:95]``, west to east
west   90      M4     1.104       ``ring_clk`` at y 3.180        ``ring_clk``, ``ring_rst_n``,
                                                                 ``ring_in_valid``, ``ring_in_data[0:47]``,
                                                                 ``tck``, ``tms``, ``tdi``, ``tdo``,
                                                                 ``trst_n``, ``scan_en``, ``scan_mode``,
                                                                 ``scan_in[0:15]``, ``scan_out[0:15]``,
                                                                 south to north
east   49      M4     2.064       ``ring_out_valid`` at y 3.180  ``ring_out_valid``, ``ring_out_data[0:47]``,
                                                                 south to north
=====  ======  =====  ==========  =============================  ================================================

The request pins follow the parser's bit order, so the parser's outputs can
run straight down to them. The response pins sit below the block's central
column, around the core clock and reset at the centre of the south edge.
The ring output on the east edge of one node feeds the ring input on the
west edge of the next, and the wire between them counts against the 2.5 ns
budgets of both.

Layers and power
----------------

The block routes signals on M1 to M7 and uses M8 and M9 for its supply mesh
alone. It thus fills every layer up to M9, so route no parent signal over
it.

The supply comes from bumps straight over the block. VDD and VSS each have
bump points at a 50 um pitch, the two rails offset by 25 um in x and in y.
VDD points lie at (12.5 + 50i, 12.5 + 50j) um and VSS points at (37.5 + 50i,
37.5 + 50j) um from the lower left corner of the die, 20 VDD and 18 VSS
points in all. An M9 strap of 1.6 um runs under every bump column and an M8
strap under every bump row, and the bumps land on the M9 straps. Place the
block so that these points fall on the chip's bump array, which fixes its
origin modulo 50 um in both directions.

IR drop
~~~~~~~

The block's static drop, from its bump points to its cells, must stay within
2.4% of each rail at the power of BIST on all 12 macros. This is the
specification's 3% at 1.25 times that power. The drops of the levels of a
hierarchy add, so the parent's limit is shared out between the levels. Any
drop that the parent puts in front of the block's bump points, such as bump,
redistribution or parent grid resistance, must fit within the parent's limit
less the block's share. If the parent needs a larger share for itself, the
block's limit must be lowered and the block checked again. The block's own
drop has not yet been checked on a routed database.

Hand-off views
--------------

The hand-off views are the GDS, the LEF abstract, a Liberty timing model for
each mode (func, shift, capture and bist), the netlist, the SPEF and the SDC
of each mode. ``make views`` builds them once the release flow is complete,
and the README lists what is still open. The GDS leaves the fakeram macros as
empty cells under their own names, because the kit gives them no layout, so
the chip's GDS merge must supply them. Timing that involves a macro rests on
the kit's typical-only fakeram model and is an estimate.
