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

``make views-check`` writes this table again from the LEF abstract, as
``build/views_check/pins.rst``. The positions above are those of the layout
of run 8, the sign-off pass.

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

Eight slices on one chip
------------------------

Placement
~~~~~~~~~

Place all eight slices in the R0 orientation. A mirrored slice puts its bump
points off the 50 um grid, because the die is 466.020 um wide and 106.920 um
high, neither a multiple of 50 um. Step the slices by a multiple of 50 um,
such as 500 um in x, which leaves a channel of 33.98 um between the east edge
of one slice and the west edge of the next. ``make views-check`` gives the
smallest steps on the bump grid in ``build/views_check/bumps.rst`` (500 um in
x and 150 um in y for this die).

Ring
~~~~

Connect ``ring_out_valid`` and ``ring_out_data`` on the east edge of slice
*i* to ``ring_in_valid`` and ``ring_in_data`` on the west edge of slice
*i* + 1, bit for bit. The ring controller takes the ring output of the last
slice and drives the ring input of the first. A request with hop count *n*
leaves the ring at the *n*-th node after the controller, so the 3-bit hop
count reaches exactly eight slices. The east pins have a pitch of 2.064 um
and the west pins 1.104 um, so the channel must fan the 49 wires between the
two pitches.

In run 8 at the slow corner a ring output leaves the block at most 923 ps
after the ``ring_clk`` edge, against its budget of 2,500 ps, and every ring
input keeps at least 1,285 ps of setup slack at its own 2,500 ps budget. A hop between
neighbouring slices therefore has more than 1.5 ns for its wire. The wire
from the last slice back to the controller crosses the chip and needs
repeaters. Keep the ``ring_clk`` pins of neighbouring slices within 300 ps of
each other, which the hold slack of a hop, about 370 ps, covers.

TAPs
~~~~

Chain the eight TAPs. Join ``tdo`` of slice *i* to ``tdi`` of slice *i* + 1,
and drive ``tck``, ``tms`` and ``trst_n`` of all eight from the chip's test
port. The chain then has an instruction register of 32 bits, and after
Test-Logic-Reset a data register of 256 bits that holds the IDCODE
0x14B56001 of every slice. The slice nearest the chain's ``tdo`` shifts out
first, so the position in the chain tells the slices apart. To run BIST on
all slices at once, load BIST_CTRL into every instruction register and
shift a start bit into each.

``tdo`` changes on the falling edge of TCK, so a chained ``tdi`` arrives
about 10.5 ns after the rising edge, 1.5 ns later than the 9 ns budget of
``tdi``. The ``tdi`` path keeps 10,113 ps of setup slack at that budget in
run 8 (func mode, slow corner), so the chain keeps more than 8.5 ns. Hold on
a chained ``tdi`` has half a TCK period.

Reset sequence
~~~~~~~~~~~~~~

1. Start ``clk`` and ``ring_clk`` on every slice, and keep them running.
2. Assert ``rst_n``, ``ring_rst_n`` and ``trst_n`` of all slices. Drive
   ``ring_rst_n`` of the eight slices from one source.
3. Hold them for the minimum lengths in the reset table above, 64 ``clk``
   cycles, 16 ``ring_clk`` cycles and 20 ns.
4. Release ``ring_rst_n`` on all slices together, and keep the ring
   controller silent for 8 ``ring_clk`` cycles.
5. Release ``rst_n``. Each slice raises ``req_ready`` 256 ``clk`` cycles
   later, once its bucket table is cleared.
6. Keep ``trst_n`` low in service, unless the chip's test port drives the
   chain.

Clock insertion
~~~~~~~~~~~~~~~

The parent clocks its port registers at the block's mean clock arrival, and
in shift mode it must bring the three clock pins of each slice to the same
edge. The table gives the arrivals of run 8 from the clock port through the
BUFx4 driver, on the sign-off's parasitics, as ``make views-check`` measures
them (``build/views_check/clocks.rst``).

======  =====  =====================  =====================  =====================
Corner  Mode   ``clk`` (ps)           ``ring_clk`` (ps)      ``tck`` (ps)
======  =====  =====================  =====================  =====================
slow    func   268.3 (245.2, 291.5)   270.8 (249.0, 291.7)   272.1 (254.2, 290.0)
fast    func   153.0 (142.0, 163.9)   155.6 (143.8, 167.3)   173.8 (162.8, 184.8)
fast    shift  152.8 (141.5, 164.1)   155.6 (143.8, 167.3)   173.8 (162.8, 184.8)
======  =====  =====================  =====================  =====================

Each entry is the mean arrival, and in brackets the early and late arrival of
the register that the port budgets count from. At the fast corner the
``tck`` tree arrives 21 ps after the other two, inside the block, so the
parent must not correct for it at the pins.

In shift mode the hold slack between registers of different clocks bounds
the offset between the clock pins. At the fast corner ``tck`` may rise at
most 19.7 ps after ``clk``, ``ring_clk`` at most 27.8 ps after ``clk``, and
``clk`` at most 24.0 ps after ``ring_clk`` or 46.6 ps after ``tck``. Bring
the three pins of each slice within 19 ps of each other. The slow corner
allows 73 ps. The setup slack of these crossings is above 4.5 ns.

Hand-off views
--------------

The hand-off views are the GDS, the LEF abstract, a Liberty timing model for
each mode (func, shift, capture and bist) and corner, the netlist, the SPEF
and the SDC of each mode. ``make views`` builds them once the release flow is
complete, and the README lists what is still open. The GDS leaves the fakeram
macros as empty cells under their own names, because the kit gives them no
layout, so the chip's GDS merge must supply them. Timing that involves a
macro rests on the kit's typical-only fakeram model and is an estimate.

Corrections to the timing models
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The router's model writer leaves the derates out of its clock-to-output and
clock tree delays, and indexes each output's load from the block's own net,
so that a top reads the output pin at its lumped capacitance plus the
outside load. Read as written, an output arc fell below its table and read
up to 355 ps optimistic (``ring_out_data[5]``, func mode, slow corner).
``flow/views_model.py`` therefore derates these delays by the mode's 0.95
and 1.05 and counts each output's load from the pin. Do not derate the
block instance again in the parent.

Integration check
~~~~~~~~~~~~~~~~~

``make views-check`` builds a top that instantiates the slice from its LEF
abstract and timing view, with a launch register and a BUFx4 on every input
and a capture register on every output, clocked by the same three clocks. It
clocks each register so that its data leaves or is due where the block's
port budget puts it, gives each BUFx4 the delay it has into the routed port,
and times the top with OpenROAD in each mode and corner. It then compares
the slack through every port with that of the flat routed block, timed with
the sign-off's parasitics and the same constraints, and fails on any port
that differs by more than 35 ps. ``make views-check-bad`` slows one arc of
``rsp_valid`` by 40 ps and expects the check to fail there.

The tolerance covers three effects. A driver sees each clock pin as a lumped
capacitance in the view, and as the routed port in sign-off, which moves the
block's clock by about 8 ps. The model writer derates its port checks only in
part, and the clock-to-output delays carry one derate over clock and data
alike. The tables interpolate between 3 loads and 8 slews. On the layout of
run 8, at commit 09b01da, the largest gap outside the listed ports was 34 ps
at the slow corner (``ring_out_data`` hold and ``rsp_data`` setup) and 19 ps
at the fast corner. The view reads output hold up to 34 ps better than the
block, so keep that much hold margin at the parent's capture registers.

A BUFx4 takes up to 28 ps longer into the view's lumped input pin than into
the routed port, which makes the view read input setup pessimistic and input
hold optimistic by that much. The check gives each driver its routed delay,
so it compares the views alone. A parent that drives the inputs from the view
must keep that hold margin as well. ``build/views_check/drivers.rst`` gives
the figure for each port group.

Differences the views cannot carry
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The model writer leaves out exceptions with ``-to`` or ``-through``, and it
cannot express a bound without clock latency. The ports below therefore read
differently through the views in func, capture and bist mode, at both
corners. ``tests/cases/integration_top/listed_differences.tsv`` lists them,
and the check fails if one of them stops differing. Shift mode has no such
port.

=====================  ======  =====================================  ===============================================
Port                   Check   Through the view, slow (fast)          Why
=====================  ======  =====================================  ===============================================
``scan_in[0]``         setup   930 (1,025) ps tighter                 captured on ``tck``, where the view drops the
                                                                      one-period bound of the crossing
``scan_in[1]``         setup   943 (1,055) ps tighter                 captured on ``ring_clk``, likewise
``scan_out[0]``        setup   1,216 (1,207) ps tighter               launched on ``ring_clk`` into a ``clk`` budget
``scan_in[0:1]``,      hold    checked, where sign-off drops the      the crossings' hold exceptions are left out
``scan_out[0]``                check
``rst_n``              setup   229 (114) ps looser                    timed against ``clk`` with the clock insertion,
                                                                      not bounded to 1,176 ps without latency
``ring_rst_n``         setup   4,033 (3,929) ps looser                timed against the 5 ns ``ring_clk`` period
=====================  ======  =====================================  ===============================================

The tighter scan ports are pessimistic and need no action, since the scan
ports carry test data only. The resets read optimistic, so bound the
parent's path to ``rst_n`` and ``ring_rst_n`` by itself, within 1,176 ps less
the block's own delay to its reset synchronizers (up to 265 ps in run 8).
