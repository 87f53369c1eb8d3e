kvs_slice integration notes
===========================

The slice is a hard block of 473.508 x 105.224 um, built flat in ASAP7 with
its 12 SRAM macros inside. The chip places eight of them, each as a strip
between the request parser on its north edge and the response builder on its
south edge, and links their ring nodes into one ring, the east output of each
node feeding the west input of the next. The ports and registers are
specified in the interface specification, and the scan and BIST procedures
in the test note. Unless a figure names another source, it comes from the
layout of run 13 (``runs/13_tree_lift.rst``) and was measured by ``make
views-check`` on the sign-off's parasitics of that layout.

Clocks
------

===============  ==========  ==========  ========================================
Clock            Frequency   Pin         Domain
===============  ==========  ==========  ========================================
``clk``          850 MHz     south       request pipeline, counters, memory BIST
``ring_clk``     200 MHz     west        control ring node
``tck``          50 MHz      west        TAP
===============  ==========  ==========  ========================================

The three clocks are asynchronous to each other, so you need not relate
their phases in service. The block builds its own clock trees from the pins,
and every crossing inside it passes a synchronizer or a held bus with a
synchronized control. The block has no divided or generated clock at its
boundary.

The block is timed in four modes, and you must hold the test inputs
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
chains change clock cover the skew between the block's own trees, not a
phase offset between the pins. Tie ``scan_mode`` and ``scan_en`` low in
service.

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
and ``req_ready`` stays low for 256 ``clk`` cycles after ``rst_n`` is
released while the bucket table is cleared.

``trst_n`` acts on the TAP asynchronously. Hold it low in service, or keep
TCK running with TMS high, so that BIST cannot start.

Port budgets
------------

The block is timed with the external delays below, counted from the mean
clock arrival at its registers, so they exclude the block's insertion delay.
You must clock your own port registers in step with the block's, balancing
your tree against that insertion delay (see `Clock insertion`_), and then
meet the same figures from your side. An input must reach the block pin
within the external delay after the clock edge, and the external delay of an
output is what you have for the path from the block pin to your capturing
register. Every minimum delay is 0 ps, so the block closes hold at its pins
by itself against a zero external delay.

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
``rst_n``, ``ring_rst_n`` (in)              none       1,176 from the    one ``clk`` period,
                                                       pin, no latency   no hold check
==========================================  =========  ================  ==========================

The timing assumes a BUFx4 (RVT) driving every input, clocks included, and
5 fF of load on every output. A stronger driver or a lighter load only helps.
A longer wire on your side must be counted in the external delay.

``tdo`` changes on the falling edge of TCK, so a chip TAP samples it on the
next rising edge. ``scan_out`` follows the last flop of each chain in service
and is unknown until the chains are shifted, so connect it to test logic
only.

Pins
----

Every signal pin lies on the die edge. The request and response pins are on
M5, the ring, TAP and scan pins on M4. Positions are from the lower left
corner of the die.

.. Generated by flow/views_notes.py (make views-check) from build/kvs_slice/views/kvs_slice.lef

=====  ====  =====  ==========  =============================  ================================================
Edge   Pins  Layer  Pitch (um)  First pin                      Order
=====  ====  =====  ==========  =============================  ================================================
north  354   M5     1.296       ``req_valid`` at x 7.068       ``req_valid``, ``req_ready``,
                                                               ``req_data[0:351]``, west to east
south  100   M5     0.576       ``rsp_valid`` at x 208.092     ``rsp_valid``, ``rsp_ready``,
                                                               ``rsp_data[0:47]``, ``clk``, ``rst_n``,
                                                               ``rsp_data[48:95]``, west to east
west   90    M4     1.104       ``ring_clk`` at y 3.180        ``ring_clk``, ``ring_rst_n``, ``ring_in_valid``,
                                                               ``ring_in_data[0:47]``, ``tck``, ``tms``,
                                                               ``tdi``, ``tdo``, ``trst_n``, ``scan_en``,
                                                               ``scan_mode``, ``scan_in[0:15]``,
                                                               ``scan_out[0:15]``, south to north
east   49    M4     2.064       ``ring_out_valid`` at y 3.180  ``ring_out_valid``, ``ring_out_data[0:47]``,
                                                               south to north
=====  ====  =====  ==========  =============================  ================================================

The positions are those of the floorplan of run 64, which the abstract
keeps, and ``make views-check`` writes the table to
``build/views_check/pins.rst``. ``clk`` lies at x 236.892 um on the south
edge, below the centre of the core and 0.138 um east of the die's centre.

The request pins follow the parser's bit order, so the parser's outputs can
run straight down to them. The response pins sit below the block's central
column, around the core clock and reset. The ring output on the east edge of
one node feeds the ring input on the west edge of the next.

Layers and power
----------------

The block routes signals on M1 to M7 and uses M8 and M9 for its supply mesh
alone. It fills every layer up to M9, so route none of your signals over it.

The supply comes from bumps straight over the block, in one 50 um array
from (12.5, 12.5) um, measured from the lower left corner of the die, with
VDD and VSS in alternate columns. ``signoff/kvs_slice.power.toml`` gives
the points, and both parts use them. A 2.0 um M9 strap runs under every bump
column, and the bumps land on it.

.. Generated by flow/views_notes.py (make views-check) from signoff/kvs_slice.power.toml

====  ======  =====  ======================  =======  ======================
Rail  Points  Layer  x from lower left (um)  Columns  y from lower left (um)
====  ======  =====  ======================  =======  ======================
VDD   10      M9     12.5 to 412.5           5        12.5, 62.5
VSS   10      M9     62.5 to 462.5           5        12.5, 62.5
====  ======  =====  ======================  =======  ======================

Place the block so that each of its bump points falls on a chip bump of the
same rail. The rails alternate by column, so this fixes the block's origin
modulo 100 um in x and 50 um in y.

The block's static drop, from its bump points to its cells, must stay within
2.4% of each rail at the power of BIST on all 12 macros. This is the
specification's 3% at 1.25 times that power. The sign-off checks it on the
routed layout, and the README's table gives the figure of the current
layout. The drops of the levels of a hierarchy add, so any drop that you put
in front of the block's bump points, such as bump, redistribution or grid
resistance, must fit within the chip's limit less the block's share. If you
need a larger share, the block's limit must be lowered and the block checked
again.

The 1 GHz grade
---------------

The grade, ``kvs_slice_1g``, is a second hard block of the same function,
ports, outline, pin positions, power grid and bump points, so it drops into
the same place as the 850 MHz part. Build each part from the same checkout:
``make views`` writes the 850 MHz part's views in
``build/kvs_slice/views``, and ``make PART=kvs_slice_1g views`` the grade's
in ``build/kvs_slice_1g/views``, with the same file names. These points
differ.

=====================================  =============================  =============================
Item                                   ``kvs_slice``                  ``kvs_slice_1g``
=====================================  =============================  =============================
``clk``                                850 MHz (1.176 ns)             1 GHz (1.000 ns)
Bound on crossings and async inputs    1.176 ns                       1.000 ns
Scan ports outside shift (45%)         529.2 ps                       450 ps
IDCODE, ID register                    0x34B56001, 0x4B565303         0x24B57001, 0x4B565382
Release                                1.6                            1.6
Sign-off configuration                 ``signoff/kvs_slice.toml``     ``signoff/kvs_slice_1g.toml``
Scan chain tables                      the test note's, per part      the test note's, per part
=====================================  =============================  =============================

The request and response budgets (470 and 410 ps), the ring's 2.5 ns and
the TAP and scan ports' 45% are the same. The grade's stated macro powers
are 1000/850 of the 850 MHz part's, and its drop at BIST power is 1.63% of
0.63 V on VDD and 1.53% on VSS at SS (run 65).

Each part has its own chains. Take the grade's chain tables and TEST bit
position from the test note's section for the grade, not from the 850 MHz
part's.

The grade's timing views passed the integration check (``make
PART=kvs_slice_1g views views-bad views-check views-check-bad``) on the
layout of run 65, written on its sign-off extraction. Outside the listed
ports every port agrees within 27.9 ps at the slow corner (``tms`` hold,
which the model reads pessimistic) and 23.8 ps at the fast corner, and a
model reads hold up to 9.2 ps optimistic (``ring_out_valid``). The listed
differences are those of the 850 MHz part, with the 1.000 ns bounds, except
``scan_out[0]`` setup, which differs by 48.4 ps at the slow corner and
agrees within the tolerance at the fast one
(``tests/cases/integration_top/listed_differences_kvs_slice_1g.tsv``).

Eight slices on one chip
------------------------

Placement
~~~~~~~~~

Place all eight slices in the R0 orientation. The bumps stand 12.5 um
inside the west and south edges of the die but 11.008 um inside the east
edge and 42.724 um inside the north edge (modulo 50 um), so a mirrored slice
puts its bump points off the chip's array. Step the slices by a multiple of
100 um in x and of 50 um in y, so that every bump point meets a chip bump of
its own rail. ``make views-check`` gives the smallest such steps that clear
the die in ``build/views_check/bumps.rst``, 500 um in x and 150 um in y. A
step of 500 um in x leaves a channel of 26.492 um between the east edge of
one slice and the west edge of the next.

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

At the slow corner in func mode the ring outputs keep at least 1,727 ps of
setup slack at their 2,500 ps budget (``ring_out_data[2]``) and the ring
inputs at least 1,598 ps (``ring_in_data[47]``), so a hop between
neighbouring slices has about 3.3 ns for its wire. At the fast corner a hop
without wire keeps 234 ps of hold (222.2 ps at the outputs and 12.0 ps at the
inputs; run 65). Keep the ``ring_clk`` pins of neighbouring slices within 150 ps of
each other, which that hold covers. The wire from the last slice back to the
controller crosses the chip and needs repeaters.

TAPs
~~~~

Every slice has its own TAP with a 4-bit instruction register, and every
slice returns the same IDCODE, 0x34B56001 (version 3, part number 0x4B56,
manufacturer field 0). The 1 GHz grade reads IDCODE 0x24B57001 and ID
0x4B565382, and it gets its own chain tables and pattern set with its layout.
The chip TAP owns the chip's own code. You can chain the eight TAPs or select
one at a time.

To chain them, join ``tdo`` of slice *i* to ``tdi`` of slice *i* + 1, and
drive ``tck``, ``tms`` and ``trst_n`` of all eight from the chip's test
port. The chain then has an instruction register of 32 bits, and after
Test-Logic-Reset a data register of 256 bits that holds the IDCODE of every
slice. The slice nearest the chain's ``tdo`` shifts out first, so the
position in the chain tells the slices apart. To run BIST on all slices at
once, load BIST_CTRL into every instruction register and shift a start bit
into each.

``tdo`` changes on the falling edge of TCK and leaves the block at most
10,149 ps after the rising edge at the slow corner (815.8 ps of slack at its
9 ns budget), so a chained ``tdi`` arrives about 1.1 ns later than its own
9 ns budget plus the wire between the slices. The ``tdi`` path keeps
10,323 ps of setup slack at that budget, so the chain keeps about 9.2 ns for
its wires (run 65). Hold on a chained ``tdi`` has half a TCK period.

To select one TAP, drive ``tck`` and ``tdi`` of all eight in parallel, give
each slice its own ``tms`` or hold the others' ``tms`` high, and take
``tdo`` through a multiplexer set by the chip's own select register. A slice
whose ``tms`` stays high remains in Test-Logic-Reset, and its ``tdo`` is 0
outside Shift-IR and Shift-DR, so it cannot disturb the selected one. All
eight return the same IDCODE, so the select value tells the slices apart.
The timing of a selected TAP is that of the chip port alone, with the
budgets above.

Revision and BIST status
~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.6 is revision 3 of the 850 MHz part and revision 2 of the grade,
each a full-layer layout of its own. Your software can tell the releases
apart by the IDCODE through the TAP or by the ID register (ring address
0x00).

===========  ==========  ==========  ==============================
Release      IDCODE      ID          STATUS bit 4
===========  ==========  ==========  ==============================
1.1, 1.2     0x14B56001  0x4B565301  reads 0
1.3          0x24B56001  0x4B565302  BIST failed
1.6          0x34B56001  0x4B565303  BIST failed
1.4, grade   0x14B57001  0x4B565381  BIST failed
1.6, grade   0x24B57001  0x4B565382  BIST failed
===========  ==========  ==========  ==============================

STATUS (ring address 0x01) reads bit 2 BIST busy, bit 3 BIST done and, from
release 1.3, bit 4 BIST failed. Bit 4 reads 1 while done is high and at
least one macro of the run's mask has failed, which means that its
BIST_RESULT record has pass 0 and a nonzero March element. It reads 0 before
the first run, while BIST is busy, after a run in which every tested macro
passed and after a run with an empty mask. After you start BIST on all eight
slices through the TAPs, the ring controller can therefore poll each slice's
STATUS for the end and the outcome of its run. You need BIST_RESULT only to
find the failing address and bit.

Release 1.3 differs from release 1.2 only in the masks of metal layers M1 to
M7 and via layers V1 to V6 (run 37). Release 1.6 has new masks on every
layer and its own outline, pin positions and bump points.

Reset sequence
~~~~~~~~~~~~~~

1. Start ``clk`` and ``ring_clk`` on every slice, and keep them running.
2. Assert ``rst_n``, ``ring_rst_n`` and ``trst_n`` of all slices. Drive
   ``ring_rst_n`` of the eight slices from one source, because a node in
   reset passes no flit and would drop its neighbours' traffic.
3. Hold them for at least the minimum lengths in the reset table above, 64
   ``clk`` cycles (75.3 ns), 16 ``ring_clk`` cycles (80 ns) and 20 ns.
4. Release ``ring_rst_n`` on all slices together, and keep the ring
   controller silent for 8 ``ring_clk`` cycles (40 ns), so that no flit
   reaches a node whose reset synchronizer has not yet released it.
5. Release ``rst_n``. Each slice raises ``req_ready`` 256 ``clk`` cycles
   (301 ns) later, once its bucket table is cleared.
6. Keep ``trst_n`` low in service, unless the chip's test port drives the
   TAPs. In that case give ``trst_n`` a path from the chip's test reset.

``rst_n`` and ``ring_rst_n`` are bounded to 1,176 ps from the pin, without
clock latency. Of that bound the block leaves 717 ps to ``rst_n`` and 812 ps
to ``ring_rst_n`` in capture mode at the slow corner, where the resets reach
the registers through the synchronizer bypass (963 ps and 1,024 ps in func
mode). Bound your path to each reset pin within these figures, because the
timing models cannot carry the bound (see `Differences the models cannot
carry`_).

Clock insertion
~~~~~~~~~~~~~~~

Clock your port registers at the block's mean clock arrival, and in shift
bring the three clock pins of each slice to the same edge. The table gives
the arrivals from the clock pin, through the assumed BUFx4 driver, to the
block's registers.

.. Generated by flow/views_notes.py (make views-check), build/views_check/clocks.rst, run 65

======  =====  ======================  ======================  ======================  ===========
Corner  Mode   clk (ps)                ring_clk (ps)           tck (ps)                Spread (ps)
======  =====  ======================  ======================  ======================  ===========
slow    func   352.3 (324.8 to 379.7)  339.2 (308.5 to 369.9)  360.2 (333.0 to 385.9)  21.0
slow    shift  351.8 (324.5 to 379.2)  339.2 (308.5 to 369.9)  360.2 (333.0 to 385.9)  21.0
fast    func   209.5 (193.8 to 225.2)  172.3 (157.9 to 186.7)  218.6 (203.5 to 233.6)  46.3
fast    shift  209.2 (193.8 to 224.6)  172.3 (157.9 to 186.7)  218.6 (203.5 to 233.6)  46.3
======  =====  ======================  ======================  ======================  ===========

Each entry is the mean arrival over the clock's registers, and in brackets
the early and late arrival of the register that the port budgets count from.
The arrivals include the BUFx4 that the constraints assume at the pin (about
40 ps for ``clk`` and 16 ps for the others at the slow corner), so subtract
your own driver's delay into the pin. At the fast corner the ``ring_clk``
tree arrives 37.2 ps before ``clk`` inside the block and the ``tck`` tree
9.1 ps after it. Do not correct for it at the pins, since the block's own
crossings already include it.

In shift the hold slack between the registers of two clocks bounds how far
one clock pin may rise after another. The fast corner sets the limits.
The table is the flat block's in shift mode on the sign-off's parasitics.

.. Generated by flow/views_notes.py (make views-check), build/views_check/crossings.rst, run 65

======  ========  ========  ==========  =========  ====================================
Corner  From      To        Setup (ps)  Hold (ps)  Offset allowed at the pins
======  ========  ========  ==========  =========  ====================================
slow    clk       ring_clk  9635.97     56.75      ring_clk at most 56.8 ps after clk
slow    clk       tck       9449.63     62.95      tck at most 63.0 ps after clk
slow    ring_clk  clk       4583.86     167.42     clk at most 167.4 ps after ring_clk
slow    tck       clk       9604.85     84.78      clk at most 84.8 ps after tck
slow    tck       ring_clk  4232.22     5496.43    ring_clk at most 5496.4 ps after tck
fast    clk       ring_clk  9763.3      56.6       ring_clk at most 56.6 ps after clk
fast    clk       tck       9709.98     27.8       tck at most 27.8 ps after clk
fast    ring_clk  clk       4826.18     29.95      clk at most 29.9 ps after ring_clk
fast    tck       clk       9791.8      30.23      clk at most 30.2 ps after tck
fast    tck       ring_clk  4507.07     5319.32    ring_clk at most 5319.3 ps after tck
======  ========  ========  ==========  =========  ====================================

Bring the three clock pins of each slice within 25 ps of each other in
shift. The fast corner allows 27.8 ps and the slow corner 56.8 ps, and the
setup slack of these crossings is above 4.2 ns at both corners.

Hand-off views
--------------

``make views`` writes the views below to ``build/kvs_slice/views`` from the
routed database of the final stage, with a manifest that names the commit
and the source of each file. Resolving the mean-arrival registers takes
about 2 minutes a mode. Set the thread count of the views and
of their check with ``VIEWS_THREADS``, which otherwise takes
``CHECK_THREADS``, the thread count of every check session. Do not pass
``NUM_THREADS`` for them, because the layout stages hash it into their
stamps and would run again.

==================================  =====================================================
View                                Contents
==================================  =====================================================
``kvs_slice.gds``                   the layout, with the fakeram macros as empty cells
``kvs_slice.lef``                   the abstract, every used layer blocked, pins excepted
``kvs_slice_<mode>_<corner>.lib``   a timing model for each of func, shift, capture and
                                    bist at the slow and the fast corner
``kvs_slice.v``                     the routed netlist
``kvs_slice.spef``                  the router's extraction of the routed layout
``sdc/kvs_slice_<mode>.sdc``        the constraints of each mode, with the files they
                                    source inlined, standing alone
==================================  =====================================================

Each ``sdc/kvs_slice_<mode>.sdc`` sources no file and reads no environment
variable. The ``clk`` period is written as a number, 1176 ps for the 850 MHz
part and 1000 ps for the 1 GHz grade, and the crossing and reset bounds and
the scan ports' 45% follow it. Every port delay counts from the clock pin of
one register per clock, named with ``-reference_pin``, which is the register
nearest the mean clock arrival at both the slow and the fast corner of the
routed layout. With propagated clocks the delays therefore count from the
block's mean arrival, and with ideal clocks from the clock edge. ``make
views-check`` reads each file with ``sta`` alone, with the sign-off install
out of reach and ``CLK_PERIOD_PS`` unset, and compares the periods, port
delays, bounds and drivers with the part's figures. ``make views-bad`` shows
this check refusing a ``source`` line, the other part's period, a test of
the environment and a proc that the file does not define.

The GDS leaves the fakeram macros as empty cells under their own names,
because the kit gives them no layout, so the chip's GDS merge must supply
them. Timing that involves a macro rests on the kit's typical-only fakeram
model and is an estimate.

Writing the timing models
~~~~~~~~~~~~~~~~~~~~~~~~~

The router's model writer has two traps, and the flow avoids both.

- With several corners loaded, the fast model takes the slow corner's
  clock-to-output, which hides hold misses at the top. Each model is
  therefore written in a session of its own with one corner loaded, and
  ``make views`` fails unless every output of each fast model is faster than
  0.9 of its slow arc (``flow/views_corners.py``). In run 13 the closest
  output reads 0.77 of its slow arc.
- The writer counts the clock port's driving cell into every arc, about
  25 ps. The models are therefore written from a copy of each mode's
  constraints without ``set_driving_cell`` (``flow/views_sdc.tcl``), which
  stops if a file that the copy still sources sets a driver.

The writer also leaves the derates out of its clock-to-output and clock tree
delays, and indexes each output's load from the block's own net.
``flow/views_model.py`` derates these delays by the mode's 0.95 and 1.05 and
counts each output's load from the pin. Do not derate the block instance
again. ``make views-bad`` shows each of these checks failing on a bad input.

Integration check
-----------------

``make views-check`` builds a top that instantiates the slice from its LEF
abstract and timing model, with a launch register and a BUFx4 on every input,
a capture register on every output, and a BUFx4 on each clock pin. It clocks
each register so that its data leaves or is due where the block's port
budget puts it, and times the top with OpenROAD in each mode and corner. The
top takes the block's clocks, uncertainty, case settings and loads, and the
hold false paths between clocks, which your constraints need as well. It
then times the flat routed block with ``sta`` on the sign-off's parasitics
and the same constraints, and compares the slack through every port. It
fails when a port differs by more than the tolerance and is not listed
below, when a listed port stops differing, or when a port, a group or a
report is missing. ``make views-check-bad`` slows one arc of ``rsp_valid`` by
40 ps and expects the check to fail there, and it gives the top a flat table
without the early driver delays and expects the top to stop.

Each mode and corner is a target of its own, ``views-top-<mode>_<corner>``,
which times the flat block (``views-flat-<mode>_<corner>``) and then the top
with that view, so ``make -j`` runs the eight side by side, for example
``make -j4 views-check CHECK_THREADS=2``. The flat timing of a view is kept
while its inputs are unchanged.

A timing model lumps the net behind each pin into one capacitance, so a
driver reads slower into it than into the routed port. The top therefore
gives each BUFx4 the late and early delay and slew that it has into the
routed port in the flat timing of the same mode and corner, and the
comparison measures the models alone. A port has an early path only in the
modes that time its hold, so the figures must come from that mode. The top
stops if the flat block times a side of a port for which it gives no driver
delay. ``build/views_check/drivers.rst`` gives how much slower each driver
reads into the model, in any mode.

.. Generated by flow/views_notes.py (make views-check), build/views_check/drivers.rst, run 65

======  ============  =========  ==========
Corner  Ports         Late (ps)  Early (ps)
======  ============  =========  ==========
slow    request in    26.0       27.9
slow    ring in       26.0       27.2
slow    resets        26.0       27.1
slow    response in   26.0       26.4
slow    scan in       26.0       27.1
slow    TAP in        25.1       27.1
slow    ``clk``       15.0       16.4
slow    ``ring_clk``  14.0       16.3
slow    ``tck``       14.9       16.3
fast    request in    13.7       14.2
fast    ring in       13.6       14.1
fast    resets        13.6       14.2
fast    response in   13.6       14.0
fast    scan in       13.6       14.1
fast    TAP in        13.6       14.1
fast    ``clk``       8.9        9.6
fast    ``ring_clk``  7.6        8.7
fast    ``tck``       8.8        9.5
======  ============  =========  ==========

A top timed with the models alone therefore reads input setup up to 26.0 ps
pessimistic and input hold up to 27.9 ps optimistic at the slow corner. Keep
that much hold margin at the block's inputs, or time them at the fast
corner, where the figure is 14.2 ps.

Tolerance
~~~~~~~~~

The check allows 30 ps (``VIEWS_TOLERANCE``). The models and the flat
timing read the same extraction and constraints, so what remains is how a
model stands for the block. It lumps the net behind each pin into one
capacitance and interpolates its tables between 3 loads and 8 slews, and
the writer derates its port checks only in part. These errors are largest
on the west-edge ring inputs, which run 130 to 260 um with a few buffers to
their registers in the ring node, so that the pin's own wire is most of the
path. An error of 30 ps is 2.6% of the
``clk`` period and below the 35 ps setup uncertainty. A slower or faster arc
of 40 ps, as ``make views-check-bad`` makes, fails. Note that the tolerance
does not detect the writer's driver trap on its own (about 25 ps on every
arc), which is why ``make views`` checks the constraints for it directly.

Results
~~~~~~~

``make views views-bad views-check views-check-bad`` passed on the layouts
of release 1.6 (run 65), with the models and the flat timing written on the
sign-off's extraction. The table gives the largest gap outside the listed
ports, view minus flat, over the ports that both time. It is the same in
func, capture and bist; shift differs in the ports that it times.

=======  ======  ==================================  ==================================  ===============
Part     Corner  Most pessimistic (ps)               Most optimistic (ps)                99% of ports
=======  ======  ==================================  ==================================  ===============
850 MHz  slow    -18.5 ``tdi`` setup                 +4.7 ``req_data[256]`` hold         6.0 ps
850 MHz  fast    -10.3 ``ring_in_data[13]`` hold     +4.3 ``req_data[256]`` hold         4.3 ps
1 GHz    slow    -27.9 ``tms`` hold                  +9.4 ``ring_in_data[21]`` setup     11.4 ps
1 GHz    fast    -23.8 ``scan_out[0]`` setup         +7.8 ``ring_in_data[36]`` setup     9.3 ps
=======  ======  ==================================  ==================================  ===============

A model reads hold up to 4.7 ps optimistic in the 850 MHz part and 9.2 ps in
the grade (``ring_out_valid``), so keep 10 ps of hold margin at your
registers on the block's ports. In run 64 the 850 MHz part's
``req_data[194]`` read 30.6 ps pessimistic: its first cell, a hold buffer,
stood 85 um from the pin, and a model lumps that wire into the pin. The flow
now puts a buffer at the pin of every input whose lone first cell lies more
than 40 um away (see the specification, Port buffers).

The sections below are the results of earlier layouts, kept for the causes
that they found.

Run 13
~~~~~~

``make views views-check views-check-bad`` passed on the layout of run 13
at commit 885d733, with the models written on the sign-off's extraction.
The models themselves were kept from the earlier build, because none of
their inputs changed, and the flat timing ran again. The table gives the largest gap outside the listed ports, view minus flat, over
the ports that both time (1,166 to 1,176 checks in each mode and corner).
``build/views_check/slack.rst`` holds the same table, written by the check.

=======  ======  ===============================  ===============================  =================
Mode     Corner  Most pessimistic (ps)            Most optimistic (ps)             99% of ports (ps)
=======  ======  ===============================  ===============================  =================
func     slow    -27.1 ``ring_in_data[6]`` setup  +16.2 ``ring_in_data[10]`` hold  17.2
func     fast    -19.1 ``ring_in_data[6]`` setup  +14.1 ``ring_in_data[10]`` hold  12.7
shift    slow    -27.1 ``ring_in_data[6]`` setup  +16.2 ``ring_in_data[10]`` hold  17.2
shift    fast    -19.1 ``ring_in_data[6]`` setup  +14.1 ``ring_in_data[10]`` hold  12.7
capture  slow    -27.1 ``ring_in_data[6]`` setup  +16.2 ``ring_in_data[10]`` hold  17.2
capture  fast    -19.1 ``ring_in_data[6]`` setup  +14.1 ``ring_in_data[10]`` hold  12.7
bist     slow    -27.1 ``ring_in_data[6]`` setup  +16.2 ``ring_in_data[10]`` hold  17.2
bist     fast    -19.1 ``ring_in_data[6]`` setup  +14.1 ``ring_in_data[10]`` hold  12.7
=======  ======  ===============================  ===============================  =================

``build/views_check/slack.rst`` also gives the worst slack of every port
group in each mode and corner, flat and through the models. A model reads
hold up to 16.2 ps optimistic at the slow corner and 14.1 ps at the fast
corner, so keep that much hold margin at your registers on the block's
ports.

Before commit 7e4fde8 the shift-mode hold of ``scan_in[0:1]`` and
``ring_rst_n`` read up to 35.7 ps optimistic at the slow corner and was
listed as a difference of unknown cause. The cause was the check, not the
models. The top took its driver delays from the func-mode flat timing, where
these ports and ``rst_n`` have no hold path (their hold is a false path
there), so in shift each of their BUFx4 kept its own early delay into the
lumped pin. The path reports of ``scan_in[0]`` at the slow corner show it:

==========================================  ==========  ==========
``scan_in[0]`` hold, shift, slow (ps)       Flat        Top before
==========================================  ==========  ==========
Driver delay into the pin                   14.8        48.0
Arrival at the pin                          262.7       295.8
Hold arc from the pin, flat path and model  87.7        87.8
Slack                                       151.1       184.1
==========================================  ==========  ==========

The model's hold arc equals the flat path's clock insertion to
``u_tap.dr_shift[97]``, its hold time and the data delay from the pin, so
neither the ``tck`` crossing, the derates nor the slews account for the gap.
The top now takes the driver delays of its own mode, and the clock drivers'
from a rising edge, since in shift the worst path from ``ring_clk`` starts at
a falling edge.

===============  =======  ====================  ====================
Port (hold)      Corner   Before (ps)           After (ps)
===============  =======  ====================  ====================
``scan_in[0]``   slow     +33.0                 +0.0
``scan_in[1]``   slow     +34.7                 +6.9
``ring_rst_n``   slow     +35.7                 +9.2
``rst_n``        slow     +27.3                 -1.3
``scan_in[0]``   fast     +14.9                 +0.0
``scan_in[1]``   fast     +16.3                 +6.0
``ring_rst_n``   fast     +17.0                 +7.6
``rst_n``        fast     +9.3                  -1.8
===============  =======  ====================  ====================

The gaps are view minus flat slack in shift mode. The flat slacks did not
change, for example 86.9 ps for ``scan_in[1]`` and 39.7 ps for
``ring_rst_n`` at the slow corner.

Run time on 3 threads (``VIEWS_THREADS=3``, ``-j1``), with the layout and
the sign-off's parasitics in place and the models kept: ``make views``
17 s, and ``make views views-check views-check-bad`` about 36 minutes with
seven of the eight flat timings to run (``sta`` runs of 4.3 to 5.1 minutes
each, one at a time, on a shared machine). Each run of the top takes about
25 s.

Release 1.2
~~~~~~~~~~~

``make views views-bad views-check views-check-bad`` passed on the layout of
release 1.2 (run 30), with the models and the flat timing written on the
sign-off's extraction. Every port of the eight views agrees within 30 ps
outside the listed ports.

=======  ======  =============================  ==============================  =================
Mode     Corner  Most pessimistic (ps)          Most optimistic (ps)            99% of ports (ps)
=======  ======  =============================  ==============================  =================
func     slow    -26.6 ``tdi`` setup            +21.1 ``req_data[4]`` hold      14.4
func     fast    -17.7 ``req_data[4]`` setup    +15.5 ``req_data[4]`` hold      10.9
shift    slow    -26.6 ``tdi`` setup            +21.1 ``req_data[4]`` hold      14.4
shift    fast    -17.7 ``req_data[4]`` setup    +15.5 ``req_data[4]`` hold      10.9
capture  slow    -26.6 ``tdi`` setup            +21.1 ``req_data[4]`` hold      14.4
capture  fast    -17.7 ``req_data[4]`` setup    +15.5 ``req_data[4]`` hold      10.9
bist     slow    -26.6 ``tdi`` setup            +21.1 ``req_data[4]`` hold      14.4
bist     fast    -17.7 ``req_data[4]`` setup    +15.5 ``req_data[4]`` hold      10.9
=======  ======  =============================  ==============================  =================

Keep 21 ps of hold margin at your registers on the block's ports, since a
model reads hold up to 21.1 ps optimistic at the slow corner.

In release 1.1 the flat timing had no path in shift mode for ``scan_in[4]``,
``scan_in[15]``, ``scan_out[3]`` and ``scan_out[14]``, whose chains begin or
end on shadow flops of the macro bypass. Those flops take their clock through
a write gate whose enable logic holds at 0 in shift while its test enable is
1, and the timer tied the gate's output to 0. The shift constraints now hold
the gates' enable pins at 1, so the flat timing clocks those flops, and the
four ports agree with the models in shift at both corners. Their eight rows
were taken out of the listed differences. The integration top replays only
the block's constraints on its ports, so it leaves that case out, which the
models already hold.

Release 1.3
~~~~~~~~~~~

``make views views-bad views-check views-check-bad`` passed on the layout of
release 1.3 (run 37), with the models and the flat timing written on that
layout's sign-off extraction. In every mode and corner the most pessimistic
and most optimistic port gaps are those of release 1.2 in the table above
(-26.6 and +21.1 ps at the slow corner, -17.7 and +15.5 ps at the fast one),
and the same 15 listed differences are seen. The metal change adds no port path: its
logic lies between registers of the ``clk`` domain.

Differences the models cannot carry
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The model writer leaves out exceptions with ``-to`` or ``-through``, and it
cannot express a bound without clock latency. The ports below therefore read
differently through the models in func, capture and bist mode, at both
corners. ``tests/cases/integration_top/listed_differences.tsv`` lists them,
and the check fails if one of them stops differing. Shift mode has no such
port, and every port in it agrees within the tolerance.

=====================  =====  ========================================  ==============================================
Port                   Check  Through the models, slow (fast)           Why
=====================  =====  ========================================  ==============================================
``scan_in[0]``         setup  932 (1,024) ps tighter                    captured on ``tck``, where the model drops the
                                                                        one-period bound of the crossing
``scan_in[1]``         setup  957 (1,066) ps tighter                    captured on ``ring_clk``, likewise
``scan_out[0]``        setup  1,208 (1,207) ps tighter                  launched on ``ring_clk`` into a ``clk`` budget
``rst_n``              setup  207 (102) ps looser                       timed against ``clk`` with the clock insertion,
                                                                        not bounded to 1,176 ps without latency
``ring_rst_n``         setup  4,025 (3,924) ps looser                   timed against the 5 ns ``ring_clk`` period
=====================  =====  ========================================  ==============================================

The tighter scan ports are pessimistic and need no action, since the scan
ports carry test data only. The resets read optimistic, so bound your paths
to ``rst_n`` and ``ring_rst_n`` as `Reset sequence`_ gives. The figures are
those of func mode. In capture mode ``rst_n`` reads 212 (104) ps looser and
``ring_rst_n`` 4,024 (3,924) ps, since the resets reach the registers there
through the synchronizer bypass.

The top carries the block's hold false paths between clocks, so the hold
checks of the crossing scan ports agree in the other modes. Carrying the
one-period bounds (``set_max_delay -ignore_clock_latency``) in the same way
would not close the setup gaps, because the models fold the capture clock's
insertion into their setup arcs and the bound then ignores it.

What was not checked
--------------------

- The typical corner has no timing model, and the check covers the slow and
  fast corners only.
- The models are written on the sign-off's extraction, which exists only
  after the sign-off has run. Before that ``make views`` writes them on the
  router's extraction. On run 13 that put up to 40 ps between the models and
  the flat block at the slow corner, on the long west-edge ring inputs, and
  the check fails at 30 ps.
- The remaining shift-mode hold gaps of ``scan_in[1]`` (6.9 ps) and
  ``ring_rst_n`` (9.2 ps) at the slow corner lie within the tolerance and
  were not traced into the models' tables.
- Paths through the SRAM macros rest on their typical-only model, in the
  flat timing and the models alike, so the check cannot see an error there.
- The sign-off of run 13's layout (``signoff run``, report in
  ``build/signoff/kvs_slice``) was read for its parasitics and its record of
  the DEF only. The figures above come from ``sta`` on those parasitics.
  Its port slacks equal those of run 13's path-group tables, such as
  1,269.49 ps for the ring inputs and 923.34 ps for the TAP inputs (func,
  slow corner).
