kvs_slice test note
===================

The slice is tested in two ways. Full scan covers its logic in 16 chains,
with a stuck-at pattern set and an at-speed set for the ``clk`` domain, and
a memory BIST runs March C- on all 12 SRAM macros at core speed. BIST is
started and read through the slice's own IEEE 1149.1 TAP, so you need only
the five TAP pins and a running ``clk`` to test the macros. The ports are
specified in the interface specification.

This note is written for the chip's test program, and it covers both parts
built from this repository, the 850 MHz part and the 1 GHz grade, in
release 1.6. They have the same ports, TAP instructions, 16 scan chains and
BIST.
They differ in the following, and elsewhere the note holds for both.

============================  ===========================  ===========================
Part                          850 MHz part                 1 GHz grade
============================  ===========================  ===========================
``PART``                      kvs_slice                    kvs_slice_1g
IDCODE                        0x34B56001                   0x24B57001
ID register                   0x4B565303                   0x4B565382
``clk``, BIST and capture     850 MHz                      1,000 MHz
Chain tables                  Chains of the 850 MHz part   Chains of the 1 GHz grade
============================  ===========================  ===========================

Every figure that the test procedure needs is given once, in a table or a
sentence of this note. The procedure testbench (``make test-procedure``, with
``PART=kvs_slice_1g`` for the grade) reads them from this file for the part
that make builds and runs the steps below on that part's netlist, so a wrong
figure here makes it fail. Run 11 in ``runs/`` records its results on the
850 MHz part's routed netlist, and run 50 on the grade's.

Pin levels and clocks
---------------------

Hold the inputs as follows in each phase. A dash means that the level does not
matter.

==================================  ===========================  ===========================  ===========================
Input                               BIST                         Shift                        Capture
==================================  ===========================  ===========================  ===========================
``scan_mode``                       0                            1                            1
``scan_en``                         0                            1                            0
``trst_n``                          0, then 1 before the first   0                            0
                                    TAP edge
``rst_n``                           0 for at least 64 ``clk``    either level                 from the pattern
                                    cycles, then 1
``ring_rst_n``                      0 for at least 16            either level                 from the pattern
                                    ``ring_clk`` cycles, then 1
``tms``, ``tdi``                    from the TAP tables          \-                           \-
``scan_in``                         \-                           chain data                   from the pattern
``req_valid``, ``ring_in_valid``    0                            \-                           from the pattern
other inputs                        \-                           \-                           from the pattern
==================================  ===========================  ===========================  ===========================

Run the clocks at these frequencies.

==============  ======================  ==============  ==============  ==================
Clock           BIST                    Shift           Capture         At-speed capture
==============  ======================  ==============  ==============  ==================
``clk``         850 MHz or 1 GHz, at    100 MHz         850 MHz or      two pulses,
                least 80 MHz and at                     1 GHz           1.176 or 1.000 ns
                least 1.1 times the                                     apart
                TCK frequency
``ring_clk``    200 MHz                 100 MHz         200 MHz         no pulse
``tck``         50 MHz                  100 MHz         50 MHz          no pulse
==============  ======================  ==============  ==============  ==================

The part's frequency in the parts table is the at-speed BIST run. In shift,
pulse the three clocks together, in one phase. The lockup latches cover the
skew between the block's three clock trees, but only if the three clocks rise
together at the pins. Keep ``ring_clk`` running while ``rst_n`` is low,
because the core reset waits on the ring handshake.

Scan chains
-----------

Each part's chain tables are generated from the chain list
``scan_chains.txt`` of its layout by ``checks/test_note_tables.py``.
``make test-note-tables`` fails when this note and the layout's chain list
disagree, and ``make test-note-tables-update`` writes the tables again. Give
``PART=kvs_slice_1g`` to either for the grade. The chains are stitched in
placement order, so a new layout changes them, and its tables must be
written again. The tables also give the flop of TEST bit 0 (see Macro
bypass), numbered from 1 at ``scan_in``.

A chain of N flops delivers the first bit shifted in at ``scan_in`` on
``scan_out`` after N shift pulses. The lockup latch, which is clocked by the
clock of the flop before it, adds no pulse. Where a chain is marked inverted,
the bit comes out complemented. Every flop passes its bit on from QN, so the
polarity of the stored bit changes from one flop to the next, except between
the two stages of a synchronizer, where the second stage takes the first
stage's true output. The chain list gives each flop's position, clock and the
inversion of the bit it holds relative to ``scan_in``, which is what pattern
generation needs.

Chain 0 starts with the TAP's data and instruction shift registers and ends
in the ring node, and chain 1 runs on from the ring node into the core.
Chains 2 to 15 hold only ``clk`` flops. Sixteen flops are outside the
chains: the TAP state and instruction registers, the BIST start bit and the
TDO flop (all reset by ``trst_n``), and the six flops of the two reset
synchronizers.

In both parts the ``tck`` and ``ring_clk`` flops are ordered in columns
1.62 um wide from west to east. The TAP's registers lie in the central column
(``scan_in[0]`` runs 236 um to the first of them in run 13), and chain 0
reaches the ring node over the west macro group. The ``clk`` flops are dealt
into 16 horizontal bands, and each chain runs east along its band and
returns west, so that it ends near its ``scan_out`` pin on the west edge.
The tables of both parts are those of the layouts of run 65, whose routed
netlists keep the chains of their stitch.

Chains of the 850 MHz part
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. begin generated chain tables of kvs_slice: checks/test_note_tables.py writes this block from the chain list, do not edit it

=====  =====  ==============================  =========================================  ========
Chain  Flops  Clocks, scan_in to scan_out     DLLx1 lockup latch                         Inverted
=====  =====  ==============================  =========================================  ========
0      756    ``tck`` 265, ``ring_clk`` 491   ``tck`` to ``ring_clk``, after flop 265    yes
1      756    ``ring_clk`` 48, ``clk`` 708    ``ring_clk`` to ``clk``, after flop 48     no
2      755    ``clk``                         \-                                         yes
3      756    ``clk``                         \-                                         no
4      756    ``clk``                         \-                                         yes
5      756    ``clk``                         \-                                         no
6      755    ``clk``                         \-                                         yes
7      756    ``clk``                         \-                                         no
8      756    ``clk``                         \-                                         no
9      756    ``clk``                         \-                                         no
10     755    ``clk``                         \-                                         yes
11     756    ``clk``                         \-                                         yes
12     756    ``clk``                         \-                                         no
13     756    ``clk``                         \-                                         no
14     755    ``clk``                         \-                                         yes
15     756    ``clk``                         \-                                         no
=====  =====  ==============================  =========================================  ========

======================  ======
Chain list totals       Count
======================  ======
Chains                  16
Flops in the chains     12,092
Lockup latches          2
======================  ======

====================================  =====  ===========  ========
TEST bit 0 flop                       Chain  Flop number  Inverted
====================================  =====  ===========  ========
``u_core.u_counters.macro_bypass_q``  9      725          no
====================================  =====  ===========  ========

.. end generated chain tables of kvs_slice

Chains of the 1 GHz grade
~~~~~~~~~~~~~~~~~~~~~~~~~

.. begin generated chain tables of kvs_slice_1g: checks/test_note_tables.py writes this block from the chain list, do not edit it

=====  =====  ==============================  =========================================  ========
Chain  Flops  Clocks, scan_in to scan_out     DLLx1 lockup latch                         Inverted
=====  =====  ==============================  =========================================  ========
0      756    ``tck`` 265, ``ring_clk`` 491   ``tck`` to ``ring_clk``, after flop 265    yes
1      756    ``ring_clk`` 48, ``clk`` 708    ``ring_clk`` to ``clk``, after flop 48     no
2      755    ``clk``                         \-                                         yes
3      756    ``clk``                         \-                                         no
4      756    ``clk``                         \-                                         no
5      756    ``clk``                         \-                                         yes
6      755    ``clk``                         \-                                         yes
7      756    ``clk``                         \-                                         no
8      756    ``clk``                         \-                                         no
9      756    ``clk``                         \-                                         no
10     755    ``clk``                         \-                                         no
11     756    ``clk``                         \-                                         no
12     756    ``clk``                         \-                                         no
13     756    ``clk``                         \-                                         no
14     755    ``clk``                         \-                                         yes
15     756    ``clk``                         \-                                         no
=====  =====  ==============================  =========================================  ========

======================  ======
Chain list totals       Count
======================  ======
Chains                  16
Flops in the chains     12,092
Lockup latches          2
======================  ======

====================================  =====  ===========  ========
TEST bit 0 flop                       Chain  Flop number  Inverted
====================================  =====  ===========  ========
``u_core.u_counters.macro_bypass_q``  8      657          no
====================================  =====  ===========  ========

.. end generated chain tables of kvs_slice_1g

Shift
~~~~~

The shift mode is timed with every clock at 100 MHz and with 45% of the
period on every port.

=====================  =======================================================
Tester event           Time after a rising clock edge
=====================  =======================================================
``scan_in`` changes    from 0 ns up to 4.5 ns
``scan_out`` strobe    from 5.5 ns up to the next rising edge
=====================  =======================================================

In the 850 MHz part's flush with the routed delays annotated (run 11),
``scan_out`` settled at most 0.67 ns after the rising clock edge at the SS
corner and 0.37 ns at the FF corner, so the strobe time leaves about 4.8 ns
of margin.

With ``scan_en`` high every scan flop takes its scan input, every clock gate
is open through its test enable, and every macro has its chip enable held low.
The macros therefore keep their contents through shift. Before the first full
shift, ``scan_out`` follows the last flop of each chain, whose value is
unknown in service, so compare only the bits that have passed the whole
chain.

Chain integrity test
~~~~~~~~~~~~~~~~~~~~

Run the chain integrity test before any pattern. It checks each chain's
length and inversion and that every flop passes both values and both
transitions.

1. Set the shift levels and pulse the three clocks together.
2. Into each chain, shift as many 0s as the chain has flops, then 0011
   repeated, until the longest chain has had twice its length of pulses and
   16 more.
3. From pulse N of a chain of N flops on, ``scan_out`` must give the bits
   shifted in N pulses before, complemented where the chain is inverted.

The 0s mark where the 0011 flush begins, so a chain that is shorter or longer
than the table says fails at that point. The outputs of the first N pulses
come from the chain's old contents and are not compared.

Capture
~~~~~~~

For capture, hold ``scan_mode`` at 1 and drop ``scan_en`` to 0, then give the
capture pulses. In both parts, ``scan_en`` must be low for at least 10 ns,
one shift period, before the first capture pulse.

The capture mode is timed with each clock at its functional frequency, so
capture may run at speed, but ``scan_en`` is not timed at that speed. The
at-speed modes of sign-off hold it by case analysis, and the layout
constraints of both parts drop its setup at the core period. Its only budget
is that of shift mode, where every scan port may change up to 4.5 ns after a
rising edge at 100 MHz and must reach its flops and clock gates by the next
rising edge.
That leaves the ``scan_en`` buffer tree 5.5 ns. Shift mode holds ``scan_en``
at 1 by case analysis, so no sign-off check times that delay either, and the
note therefore asks for a whole shift period rather than 5.5 ns.

The procedure testbench delivers ``scan_en`` to the netlist 5.5 ns late, the
budget that ``checks/scan_en_budget.py`` derives from the part's sign-off
limits. Its capture step loads TEST bit 0 (see Macro bypass) with 0, drops
``scan_en`` the time above before one capture pulse at the part's ``clk``
frequency with ``rst_n`` low, and must unload a 1 from the bit's place in the
chain tables. With a shorter settle time the pulse shifts instead, and the
step fails.

The stuck-at pattern set below pulses the three clocks together once, and
the at-speed set pulses ``clk`` alone twice (see At-speed patterns). With
``scan_mode`` high the registers take ``rst_n`` and ``ring_rst_n`` straight
from the pins through the synchronizer bypass, so the resets are controllable
from the tester. Keep ``trst_n`` low, so that the TAP flops outside the chains
stay in reset.

Macro bypass
~~~~~~~~~~~~

In capture the collars answer from their shadow registers instead of the
macros, so that the logic behind the macros is controlled and the macro
inputs are observed. The bypass is on while ``scan_mode`` is high and bit 0
of register TEST is 1. The bit is held by the flop
``u_core.u_counters.macro_bypass_q``, whose chain and number each part's
chain tables give. Where they mark it inverted, the flop holds the
complement of the bit shifted in at ``scan_in``. ``rst_n`` sets it to 1, and
a ring write to TEST (address 0x08) changes it in service, where it has no
effect.

==================================  ==========================  ==========================
Setting                             Scan patterns               Service and BIST
==================================  ==========================  ==========================
``scan_mode``                       1                           0
TEST bit 0                          1, loaded by every pattern  any, no effect
Collar read data                    shadow word on an address   macro output
                                    match, else 0
Shadow registers                    written by every write,     hold still, clocks gated
                                    clocked in shift            off
==================================  ==========================  ==========================

A write in capture stores the word and address on the macro pins, and a read
in the next capture cycle returns the stored word on an address match and 0
otherwise. The macros keep their contents through shift, because their chip
enables are low while ``scan_en`` is high. A write in capture also writes the
macro, whose read data the bypass then ignores. A pattern that loads the bit
with 0 reads the macros themselves, whose contents are then unknown to the
pattern (run 9), and the set below has no such pattern.

Scan patterns
~~~~~~~~~~~~~

Each part has two pattern sets, a stuck-at set and an at-speed set, both
graded on the part's own stitched netlist (``3_3_stitch.v``), which no metal
change edits. ``make scan-pattern-set`` writes the compacted stuck-at
set from the grading of ``make fault-coverage``, and ``make
atspeed-pattern-set`` the at-speed set from that of ``make atspeed-coverage``.
``make scan-patterns-all`` and ``make atspeed-patterns-all`` shift every
pattern of a set through the 16 chains of the routed netlist and compare
every unloaded bit. Give ``PART=kvs_slice_1g`` to each for the grade.

=====================  =========================================================
Tester file            Path
=====================  =========================================================
850 MHz, stuck-at      ``build/fault_coverage/pattern_set/kvs_slice.patterns``
850 MHz, at speed      ``build/atspeed_coverage/pattern_set/kvs_slice.patterns``
1 GHz, stuck-at        ``build/kvs_slice_1g/fault_coverage/pattern_set/kvs_slice.patterns``
1 GHz, at speed        ``build/kvs_slice_1g/atspeed_coverage/pattern_set/kvs_slice.patterns``
=====================  =========================================================

A tester file begins with a header that gives the shift cycles of a load
(``shift_cycles``), each chain's length and ``scan_out`` inversion, and the
order of the inputs and outputs. For each pattern it then gives the 16 loads
as ``scan_in`` levels, the levels of the other inputs in capture
(``capture_inputs``), the expected outputs after capture
(``expect_outputs``), and the 16 unloads as ``scan_out`` levels with a mask,
which is 1 where the bit must be compared. Levels are in time order, first
bit shifted first, with each chain's inversion applied. A load of a chain
shorter than 756 flops begins with filler 0s.

Apply each pattern of the stuck-at set as follows:

1. Set the shift levels and shift the load in 756 pulses, while the unload
   of the pattern before comes out.
2. Set the capture levels, with the pattern's levels on the other inputs,
   and give one pulse to the three clocks together, as in shift. Drop
   ``scan_en`` 0 ns after the rising edge of the last shift pulse, at the
   start of the window that the shift table gives an input, and give the
   capture pulse one shift period after that edge, so that ``scan_en`` is
   low for the time that Capture asks. The set targets stuck-at faults, so
   this pulse need not come at speed.
3. Compare the outputs after capture, then shift the next load while
   comparing the unload.

At-speed patterns
~~~~~~~~~~~~~~~~~

The at-speed set tests the ``clk`` domain for transition faults by launch on
capture. Its loads and unloads are shifted at 100 MHz as in the stuck-at
set, but between them ``clk`` alone is pulsed, twice and one core period
apart. The first pulse (launch) takes each ``clk`` flop from its loaded
value to the value that the logic computes from the load, and the second
(capture) takes the effect of those transitions one period later.
``ring_clk`` and ``tck`` get no pulse, so their flops hold what was loaded.
The faults are slow-to-rise and slow-to-fall faults at every cell pin of the
``clk`` domain, unused spares apart.

The chip's clock controller must give this waveform at the block's pins.
Times are from the rising edge of the launch pulse, and each ``clk`` pulse
is high for half the period.

=================================  =========================  =========================
Event at the block pins            850 MHz part               1 GHz grade
=================================  =========================  =========================
``scan_en`` falls                  10 ns or more before       10 ns or more before
``clk`` launch pulse rises         0                          0
``clk`` launch pulse falls         0.588 ns                   0.500 ns
``clk`` capture pulse rises        1.176 ns                   1.000 ns
``clk`` capture pulse falls        1.764 ns                   1.500 ns
``scan_en`` rises                  6.176 ns                   6.000 ns
First shift pulse of the unload    11.176 ns                  11.000 ns
=================================  =========================  =========================

The capture edge must come one core period after the launch edge, rising
edge to rising edge. A later capture edge does not test the part at its
speed, so a run with one does not stand in for this test. Hold ``ring_clk``
and ``tck`` low from the last shift pulse of the load to the first shift
pulse of the unload. ``scan_en`` rises 5 ns after the capture edge, and the
unload starts 10 ns after it, back on the 100 MHz grid of shift.

Apply each pattern of the at-speed set as follows:

1. Set the shift levels and shift the load in 756 pulses, while the unload
   of the pattern before comes out.
2. Drop ``scan_en`` after the rising edge of the last shift pulse, as for the
   stuck-at set, and set the pattern's levels on the other inputs at the
   same time. Keep ``scan_mode`` at 1 and ``trst_n`` at 0, and take
   ``rst_n`` and ``ring_rst_n`` from the pattern. Hold every input from then
   until after the capture pulse.
3. Give ``clk`` the launch and capture pulses of the table, with no pulse on
   ``ring_clk`` or ``tck``.
4. Compare no output. Raise ``scan_en`` and shift the next load in while
   comparing every bit of the unload.

The at-speed tester file has the stuck-at file's format with two more header
lines, which mark the pulses: ``capture_pulses clk launch capture`` and
``capture_period_ps 1176`` (1000 in the grade). Its ``capture_inputs`` hold
from the fall of ``scan_en`` until after the capture pulse, its
``expect_outputs`` are all x, and every unload mask is all 1s.

Every pattern loads TEST bit 0 with 1 and keeps it at 1 through the launch,
so the collars' shadow registers stand in for the macros in both frames. A
ring write to TEST that completes at the launch could clear the bit, so the
grading counts no fault for a pattern whose launch would change it (3 of the
8,192 random patterns of each part's grading). The macros' own read and
write timing at speed is left to BIST.

``make atspeed-patterns-all`` runs this waveform on the routed netlist
without delays, and ``make atspeed-patterns-sdf-ss`` and
``atspeed-patterns-sdf-ff`` run patterns 0 to 3 with the sign-off's SS and
FF delays of the capture mode from SDF. Each run fails unless every capture
gave ``clk`` two pulses exactly the part's period apart and half a period
wide, ``scan_en`` was low for 10 ns before the launch, ``ring_clk`` and
``tck`` stayed low, every unloaded bit was known and matched, and, with SDF,
every cell was annotated and no timing check failed.

In run 65, on each part's routed netlist, every at-speed pattern matched in
every unloaded bit, 65,901,400 bits in the 850 MHz part and 61,463,636 in the
grade (``make atspeed-patterns-all``), and patterns 0 to 3 matched with the
SS and with the FF delays, with no timing check violation (``make
atspeed-patterns-sdf-ss`` and ``atspeed-patterns-sdf-ff``).

Pattern sets
~~~~~~~~~~~~

==================================  ============  ============  ============  ============
Figure                              850 MHz       850 MHz       1 GHz         1 GHz
                                    stuck-at      at speed      stuck-at      at speed
==================================  ============  ============  ============  ============
Patterns                            2,618         5,450         2,510         5,083
Shift cycles a load                 756           756           756           756
Cycles a capture                    1             2             1             2
Test cycles                         1,982,582     4,131,856     1,900,826     3,853,670
Test time at 100 MHz shift          19.826 ms     41.319 ms     19.008 ms     38.537 ms
Faults, unused spares apart         309,028       293,512       308,562       293,436
Fault coverage                      90.98%        79.49%        90.90%        79.32%
Test coverage                       98.98%        99.998%       98.66%        99.997%
Unload bits compared                31,656,856    65,901,400    30,350,920    61,463,636
Output bits compared                429,352       none          411,640       none
Bits masked                         none          none          none          none
==================================  ============  ============  ============  ============

The figures of this section and of At-speed coverage are those of the
stitched netlists of release 1.6's layouts: ``make fault-coverage`` and
``make scan-pattern-set`` in run 65, and the at-speed sets that ``make
signoff`` built on a clean clone of ec3fb50 in the same run. The grade's
at-speed set came out byte for byte as in the working build of run 65; the
850 MHz part's set of run 64 had 5,491 patterns at the same coverage.

Test cycles count the cycles of each load and capture, with each unload
overlapped with the next load and one last unload. An at-speed capture
takes two 10 ns cycles, for the settle time of ``scan_en`` and the return to
the shift grid. The test time leaves out the chain integrity test and the
tester's set-up. Capture with the bypass has no unknown at any chain flop or
output, so the tester masks nothing.

Fault coverage is detected faults over all faults, and test coverage leaves
out the faults proved untestable with the macros controlled. The at-speed
floor is a test coverage of 80% (``make atspeed-coverage``). Of the
at-speed faults left, 4 in the 850 MHz part and 6 in the grade stay
undecided past the solver's conflict limit. Every other one is proved
untestable by launch on capture, by the solver or for want of a path to a
``clk`` flop.

The stuck-at coverage by unit follows, from ``make fault-coverage`` on each
part's stitched netlist (run 65).

=========================  ========  ========  ===============  ===============  ========  ========  ===============  ===============
Unit                       850 MHz   850 MHz   850 MHz          850 MHz          1 GHz     1 GHz     1 GHz            1 GHz
                           faults    detected  fault %          test %           faults    detected  fault %          test %
=========================  ========  ========  ===============  ===============  ========  ========  ===============  ===============
``u_core``                 151,976   143,796   94.62            99.75            156,104   146,895   94.10            99.59
``u_key_mem_0`` to 3       64,266    56,642    86.65 to 89.24   95.95 to 97.93   64,272    56,501    86.86 to 89.05   95.77 to 97.87
``u_bucket_mem_0`` to 3    44,664    39,595    88.23 to 89.28   98.13 to 98.73   40,590    36,789    88.86 to 91.77   98.75 to 99.30
``u_meta_mem_0`` to 3      16,482    15,729    92.30 to 97.05   95.31 to 99.71   16,448    15,044    85.84 to 97.00   88.13 to 100
``u_ring_node``            14,340    13,130    91.56            100              14,284    13,144    92.02            100
``u_tap``                  8,740     4,524     51.76            100              8,680     4,525     52.13            100
top level                  6,180     5,522     89.35            100              5,840     5,392     92.33            100
``u_mbist``                1,478     1,383     93.57            100              1,460     1,358     93.01            100
``u_ring_bridge``          846       815       96.34            100              836       811       97.01            100
reset synchronizers        56        18        25.00 to 36.11   100              48        14        25.00 to 32.14   100
total                      309,028   281,154   90.98            98.98            308,562   280,473   90.90            98.66
=========================  ========  ========  ===============  ===============  ========  ========  ===============  ===============

The TAP stays in Test-Logic-Reset during capture, because ``trst_n`` is held
low, so most of its faults cannot be tested by scan. The chain integrity
test and the TAP procedures below test it. The reset synchronizers are
bypassed in scan mode for the same reason.

The spare cells (instances ``spare_*``) are graded on a line of their own
below the total, and the floors of 90% fault coverage and 95% test coverage
apply to the total without them. The spares keep their inputs on tie cells
and their outputs open, so scan cannot test them. The revision tie cells
stay in their units. Neither part has a metal change, so every spare is
graded apart and ``make check-spares`` checks every spare as unused.

A spare that a metal change puts to use is graded with the block, in the
unit of the logic that it feeds. The part's make settings then name the
change's edit list (``FAULT_EDITS``), and the grading reads the stitched
netlist with the change applied (``3_3_stitch_eco.v``). In the grading of
release 1.3 (run 36) the 61 spares that its change used for STATUS bit 4
counted in the row of ``u_core``. Their 446 faults included 50 that the
solver proved untestable, because the change drove both inputs of a pair
in an AOI22 or OAI22 gate from one signal.

The unused spares' faults, 3,450 in the 850 MHz part and 3,300 in the grade
(run 65), have no path to a scan flop or output. Counted with the block they
would take its fault coverage from 90.98% to 89.98% and from 90.90% to
89.93%. The pattern set's own report counts them with the rest (281,154 of
312,478 and 280,473 of 311,862 faults), since the set detects none of
them.

The spare flops are plain flops outside the chains, so the chains keep
their 755 and 756 flops and the pattern count and test time do not grow with
the spares. A spare flop that an ECO puts to use is not scanned.

At-speed coverage
~~~~~~~~~~~~~~~~~

The at-speed coverage by unit follows, from ``make atspeed-coverage`` on
each part's stitched netlist, in the release run of run 65 (the same
report, line for line, as run 64's for the 850 MHz part and the working
build's for the grade). A unit's faults are those of its cells in the
``clk`` domain, which lie on a path from or to a ``clk`` flop, so ``u_tap``
and ``u_ring_node`` count only the cells that their crossings with ``clk``
pass through.

=========================  ========  ===============  ========  ========  ===============  ========
Unit                       850 MHz   850 MHz          850 MHz   1 GHz     1 GHz            1 GHz
                           faults    fault %          test %    faults    fault %          test %
=========================  ========  ===============  ========  ========  ===============  ========
``u_core``                 151,960   87.61            99.997    156,088   86.58            99.996
``u_key_mem_0`` to 3       64,266    72.94 to 76.70   100       64,272    73.18 to 75.95   100
``u_bucket_mem_0`` to 3    44,664    78.78 to 79.74   100       40,590    79.71 to 84.62   100
``u_meta_mem_0`` to 3      16,482    88.30 to 93.12   100       16,448    81.26 to 92.91   100
``u_mbist``                1,478     62.31            100       1,460     61.16            100
``u_ring_bridge``          846       84.52            100       836       85.41            100
``u_ring_node``            3,294     0.12             100       3,344     0.12             100
``u_tap``                  5,106     0.08             100       5,078     0.12             100
top level                  5,380     0                \-        5,292     0                \-
core reset synchronizer    36        0                \-        28        0                \-
total                      293,512   79.49            99.998    293,436   79.32            99.997
=========================  ========  ===============  ========  ========  ===============  ========

A dash marks a unit with no testable fault. The unused spares have 138
transition faults in the 850 MHz part and 132 in the grade, graded apart.
The stuck-at sites outside the ``clk`` domain, 7,758 in the 850 MHz part and
7,563 in the grade, are not graded at speed. Every fault that the sets do
not detect has one of the causes below, which the grading names for each
fault (``report.txt`` in each part's ``atspeed_coverage`` folder).

=====================================================  ========  ========
Cause of the faults not detected                       850 MHz   1 GHz
=====================================================  ========  ========
Proved untestable in two frames                        30,769    30,733
Crossing: reach only flops of ``ring_clk`` or          8,550     8,572
``tck``, or are fed only by them
Bypass: fed only by macro outputs, which the bypass    8,071     8,220
leaves unread, or by TEST bit 0, or reach only it
Outputs: reach only outputs, which are not compared    6,896     6,780
Inputs: fed only by inputs, which hold their levels    3,876     3,822
Macro inputs: reach only macro inputs                  840       1,620
No path to a ``clk`` flop                              1,090     842
Non-scan flops and latches                             50        38
Tie cells                                              32        32
Clock gate enables, proved untestable                  12        14
Undecided past the solver's conflict limit             4         6
total                                                  60,190    60,679
=====================================================  ========  ========

The at-speed set therefore does not test at speed, in either part:

- the ``ring_clk`` and ``tck`` domains, which get no pulse, and every
  crossing between them and ``clk``, on either side,
- paths from the inputs, which hold their levels, and paths to the outputs,
  which are not compared,
- the macros: their read data, which the bypass leaves unread, the paths
  that end at their inputs, and their own read and write timing, which is
  BIST's at the ``clk`` frequency of its run,
- the scan path, the clock trees and the change of ``scan_en``, which are
  left to the shift test and are not in the fault list,
- the resets, which come from the pins through the synchronizer bypass,
- and the faults proved untestable by launch on capture, for which no load
  both sets the site and carries its transition to a captured bit.

Every unit meets the aim of 80% test coverage. These units fall short of
80% fault coverage, for the causes that the grading gives (the 850 MHz part
first, then the grade). The last column names the design change that would
test more of them.

==================================  =================  =========================================================
Unit                                Fault %            Cause, and the design change it would take
==================================  =================  =========================================================
top level                           0, 0               5,360 and 5,244 faults reach only outputs. Capture flops
                                                       at the outputs, in the chains, would observe them.
``u_tap``                           0.08, 0.12         5,102 and 5,070 faults lie on crossings with ``tck``. A
                                                       ``clk`` flop in the chains at each crossing would observe
                                                       them.
``u_ring_node``                     0.12, 0.12         3,290 and 3,340 faults lie on crossings with
                                                       ``ring_clk``. The same change, or ``ring_clk`` pulses of
                                                       its own in capture.
``u_core.u_ingress``                48.50, 48.96       Faults fed only by the request inputs. Scan flops at the
                                                       inputs would launch them.
``u_core.u_rspq``                   63.49, 65.23       Faults that reach only the response outputs. Capture
                                                       flops at the outputs.
``u_mbist``                         62.31, 61.16       451 and 465 faults proved untestable by launch on
                                                       capture, 72 in each part on crossings with ``tck``.
``u_core.u_clear``                  70.37, 73.96       Faults proved untestable by launch on capture.
``u_key_mem_0`` to 3 collars        68.84 to 69.33,    In each key macro unit, 2,764 to 2,784 and 2,690 to
                                    68.23 to 69.92     2,735 faults proved untestable by launch on capture, and
                                                       1,094 to 1,144 and 1,142 to 1,222 behind the bypass.
                                                       Capture with the bypass off and known macro contents
                                                       would reach the latter.
``u_bucket_mem_0`` to 3 collars     70.23 to 72.67,    In each bucket macro unit, 1,668 to 1,892 and 1,222 to
                                    72.55 to 79.85     1,718 proved untestable, 484 to 578 and 248 to 434 behind
                                                       the bypass.
``g_macro`` of ``u_meta_mem_1``     77.05;             184 faults of ``u_meta_mem_1`` reach only macro inputs,
in the 850 MHz part, of             13.80 and 54.71    whose timing is BIST's; in the grade 508 of
``u_meta_mem_0`` and 1 in the                          ``u_meta_mem_0`` and 340 of ``u_meta_mem_1``.
grade
``u_rst_sync_core``                 0, 0               22 and 14 faults fed only by inputs, 14 in each part by
                                                       flops outside the chains, which scan mode bypasses.
==================================  =================  =========================================================

The figures of the table come from each part's at-speed ``report.txt``:
fault % by unit and sub-unit, and the causes by unit.

A fault proved untestable by launch on capture lies on a path from a
launching flop to a capturing one, but the state after the launch is the
design's own next state of the load, and no load both sets the fault's site
and carries its transition to a captured bit. Launch from shift would free
that state from the load, but it needs ``scan_en`` timed at the core period,
which no sign-off mode times now.

TAP
---

The TAP has a 4-bit instruction register. Capture-IR loads 0b0001, and
Test-Logic-Reset selects IDCODE. Registers shift in at TDI and out at TDO, bit
0 first. TDO changes on the falling edge of TCK and is 0 outside Shift-IR and
Shift-DR, so you sample it on the rising edge. With the 850 MHz part's routed
delays at the SS corner, TDO settled at most 0.43 ns after the falling edge
(run 11).

===========  ======  ===============  ======  ===============================================
Instruction  Code    Register         Width   Captures
===========  ======  ===============  ======  ===============================================
IDCODE       0x1     device ID        32      the part's IDCODE in the parts table
BIST_CTRL    0x8     BIST control     16      see the BIST_CTRL table
BIST_RESULT  0x9     BIST results     244     see the BIST_RESULT table
BYPASS       0xF     bypass           1       0
other        \-      bypass           1       0
===========  ======  ===============  ======  ===============================================

The IDCODE holds the version in bits 31:28, the part number in bits 27:12
(0x4B56 for the 850 MHz part, 0x4B57 for the grade) and a manufacturer field
of 0.

The TAP returns to Test-Logic-Reset when ``trst_n`` is low, without a TCK
edge, or after five rising TCK edges with TMS at 1 from any state. Hold
``trst_n`` low for at least 20 ns.

While TCK runs, change the TAP inputs only in the window of the table below,
which holds for both edges of ``trst_n``. The BIST mode times these inputs
against the rising TCK edge as it arrives at the registers, with 45% of the
TCK period. The window starts 1 ns after the edge at the pin to stay clear of
the delay of the TCK tree. A ``trst_n`` edge outside it can reach the TAP
flops within the hold, recovery or removal time of a TCK edge.

============================  ============================================
Tester event                  Time after a rising TCK edge
============================  ============================================
``tms`` and ``tdi`` change    from 1 ns up to 9 ns
``trst_n`` falls or rises     from 1 ns up to 9 ns
============================  ============================================

The tables give TMS and TDI for each rising TCK edge. A dash means that the
level does not matter.

Load an instruction, starting from Test-Logic-Reset:

=========  ===========  =================================  =========================
Edges      TMS          TDI                                State after the edges
=========  ===========  =================================  =========================
1          0            \-                                 Run-Test/Idle
2, 3       1, 1         \-                                 Select-IR-Scan
4, 5       0, 0         \-                                 Shift-IR
6 to 9     0, 0, 0, 1   instruction bits 0 to 3            Exit1-IR
10         1            \-                                 Update-IR
11         0            \-                                 Run-Test/Idle
=========  ===========  =================================  =========================

For BIST_CTRL, TDI is 0, 0, 0, 1, and for BIST_RESULT it is 1, 0, 0, 1. TDO
gives the Capture-IR value, 1, 0, 0, 0, during edges 6 to 9, which checks the
TAP connection. From Run-Test/Idle, leave out edge 1.

Shift a data register, starting from Run-Test/Idle:

=============  ======================  ========================  =========================
Edges          TMS                     TDI                       State after the edges
=============  ======================  ========================  =========================
1              1                       \-                        Select-DR-Scan
2, 3           0, 0                    \-                        Shift-DR
4 to 3 + W     0, and 1 on the last    bits 0 to W - 1           Exit1-DR
4 + W          1                       \-                        Update-DR
5 + W          0                       \-                        Run-Test/Idle
=============  ======================  ========================  =========================

W is the register width. TDO gives captured bit k at edge 4 + k. The register
is applied on edge 5 + W. With BYPASS selected, TDO gives at edge 5 the TDI
bit of edge 4, one edge of delay.

BIST_CTRL takes a start bit and the macro mask, and captures busy, the mask
register and done:

=======  ===============================  ===============================
Bits     Shifted in                       Captured
=======  ===============================  ===============================
0        start                            busy
12:1     mask, bit 1 + i for macro i      mask register
13       ignored                          done
15:14    ignored                          0
=======  ===============================  ===============================

It is applied on the rising TCK edge that leaves Update-DR, and the start bit
is then high for one TCK period. A start is ignored when busy is still high as
it reaches ``clk``, two or three ``clk`` cycles after that edge. Each
Update-DR also loads the mask register, so shift the same mask in every poll.
A run keeps the mask that it started with, but BIST_CTRL captures the mask
register.

BIST_RESULT captures the records:

=============  ===================================================================
Bits           Captured
=============  ===================================================================
0              valid: done is high
1              busy
3:2            0
243:4          the records of macros 0 to 11, see the record tables
=============  ===================================================================

While done is low every bit but busy captures 0.

Running BIST
------------

Set the BIST pin levels, run ``clk`` at the speed you want to test within the
clock table's BIST column, and release ``rst_n`` and ``ring_rst_n`` after
their low time. You need not wait for the bucket clear that follows the reset,
nor for requests in flight, because BIST waits for both before it starts. Then
release ``trst_n``.

==================================================  =====================================================
Step                                                Value
==================================================  =====================================================
BIST_CTRL shifted in to start all 12 macros         0x1FFF
BIST_CTRL shifted in to poll all 12 macros          0x1FFE
Run-Test/Idle before the first poll                 160 TCK cycles
BIST_CTRL captured when done, all 12 macros         0x3FFE
BIST_RESULT after a pass of all 12 macros           0x100001000010000100001000010000100001000010000100001000011
==================================================  =====================================================

To run BIST on all 12 macros:

1. Load BIST_CTRL.
2. Shift BIST_CTRL with the start value. For other macros, shift
   1 + 2 x mask, for example 0x1F for the four key macros alone.
3. Stay in Run-Test/Idle (TMS 0) for the cycles in the table.
4. Poll by shifting BIST_CTRL with the start bit 0 and the same mask. Bit 13
   on TDO (edge 17) is done. Repeat until done is high. The captured value is
   then the one in the table for all macros (busy 0, mask, done 1).
5. Load BIST_RESULT.
6. Shift BIST_RESULT (W = 244) with TDI at 0 and keep the 244 TDO bits.
7. Return to Test-Logic-Reset with five edges at TMS 1, or with ``trst_n``
   low.

Run time
~~~~~~~~

March C- makes 10 operations on each of the 256 addresses. The sequencer
counts ``clk`` cycles, so a run takes as many cycles in both parts and less
time in the grade. With ``clk`` at another speed, scale the times by its
period.

====================================================  ========================  ========================
Interval                                              850 MHz part              1 GHz grade
====================================================  ========================  ========================
March C- operations                                   2,560 cycles, 3.01 us     2,560 cycles, 2.56 us
Start bit to done, RTL simulation of an idle slice    2,572 cycles, 3.03 us     2,572 cycles, 2.57 us
Start to the poll that saw done                       2,771 cycles, 3.26 us     3,260 cycles, 3.26 us
Bucket clear after done                               256 cycles, 0.30 us       256 cycles, 0.26 us
====================================================  ========================  ========================

The RTL figure is from the RTL simulation that the design specification
quotes, at 850 MHz. The poll figures are from the procedure, which waits the
Run-Test/Idle cycles of the BIST table and sees done in its first poll. It
ran on each part's routed netlist, the 850 MHz part's in run 11 and the
grade's in run 50. The poll
time runs from the rising TCK edge that applies the start (edge 5 + W) to the
capture edge of the poll (edge 3). TCK sets it, so it is the same time in
both parts and more ``clk`` cycles in the grade.

Done reaches the TAP two or three TCK edges after it rises, which is 34 to 51
``clk`` cycles at 850 MHz and 40 to 60 at 1 GHz. By the RTL figure, done
rises about 200 cycles before the poll's capture at 850 MHz and about 690 at
1 GHz, so the wait leaves some 150 cycles of margin in the 850 MHz part and
some 630 in the grade.

TCK runs at 50 MHz in both parts, so the TAP times are the same. The wait in
Run-Test/Idle before the first poll takes 3.20 us, and one run on all 12
macros, with one poll, takes:

====================================================  ============  ===============
TAP sequence                                          TCK cycles    At 50 MHz
====================================================  ============  ===============
From loading BIST_CTRL to the last BIST_RESULT bit    472           9.44 us
====================================================  ============  ===============

It counts the rising TCK edges from Test-Logic-Reset, and the return to
Test-Logic-Reset adds five.

Reading the records
-------------------

The record of macro i sits at BIST_RESULT bits 4 + 20i to 23 + 20i. The
hexadecimal values below are written with bit 0 at the right.

=======  =========  ==================  ===========  ===============
Record   Macro      Instance            Word width   Result bits
=======  =========  ==================  ===========  ===============
0 to 3   K0 to K3   ``u_key_mem_i``     256          4 to 83
4 to 7   M0 to M3   ``u_meta_mem_i``    64           84 to 163
8 to 11  B0 to B3   ``u_bucket_mem_i``  128          164 to 243
=======  =========  ==================  ===========  ===============

The instance of record 5, for example, is ``u_meta_mem_1``.

=====  ==========================================================
Bit    Record field
=====  ==========================================================
0      pass: the macro was tested and every read matched
8:1    first failing address (row 0 to 255)
16:9   failing bit: the lowest failing bit of that word
19:17  March element of the first failure (1 to 5), 0 for none
=====  ==========================================================

============================  ===============================
Macro                         Record
============================  ===============================
tested and passed             0x00001
left out of the mask          0x00000
failed                        pass 0, element 1 to 5
============================  ===============================

The first failure is the first failing read in March order, which need not be
the lowest failing address. The element of the first failure tells a single
stuck cell from other faults.

=======  ===============  ========================================
Element  Reads            A first failure here marks
=======  ===============  ========================================
1        0, rows up       a cell stuck at 1
2        1, rows up       a cell stuck at 0
3        0, rows down     another fault, such as a coupling fault
4        1, rows down     another fault, such as a coupling fault
5        0, rows up       another fault, such as a coupling fault
=======  ===============  ========================================

A stuck cell fails in element 1 or 2, because those elements read both values
at every row. A first failure in element 3, 4 or 5 means that every row read
right in elements 1 and 2, so the cell was disturbed by a later write.

Worked example
~~~~~~~~~~~~~~

The procedure testbench plants this fault in the key macro model and runs all
12 macros.

=========================  ========================================================================
Item                       Value
=========================  ========================================================================
Planted fault              K2 (``u_key_mem_2``), row 90, bit 200, stuck at 0
Record 2                   0x590B4
BIST_RESULT                0x10000100001000010000100001000010000100001590B400001000011
=========================  ========================================================================

Record 2 sits at BIST_RESULT bits 44 to 63, which leave TDO in this order:

==========  =====================  ==========================  =====================
Bits        TDO, in shift order    Field                       Value
==========  =====================  ==========================  =====================
44          0                      pass                        0, failing
45 to 52    0 1 0 1 1 0 1 0        first failing address       0x5A = 90
53 to 60    0 0 0 1 0 0 1 1        failing bit                 0xC8 = 200
61 to 63    0 1 0                  March element               2
==========  =====================  ==========================  =====================

Every other record reads 0x00001. The failing cell is K2 (``u_key_mem_2``),
row 90, bit 200. The cell read 0 correctly in element 1, whose reads expect 0,
and first failed in element 2, the first to read 1 after writing it, which
marks a cell stuck at 0. Slot 4 x 90 + 2 = 362 of the item store lies in that
word.

Resets during BIST
------------------

A core reset (``rst_n``) during a run aborts it with busy and done low. The
run does not start again after the reset, because the start bit is a single
pulse. The records are not reset by ``rst_n``, but BIST_RESULT captures
zeros while done is low, so after any core reset the records of the last run
cannot be read. Keep ``rst_n`` high from the start until you have shifted
BIST_RESULT out, or start a new run.

A TAP reset (``trst_n`` low or Test-Logic-Reset) does not touch the run, done
or the records. The mask register in the TAP clears, but the run keeps its
own mask. After the TAP reset you can load BIST_RESULT and read the records
as usual.

What the procedures do not cover
--------------------------------

========================================  ==================================================================
Item                                      Status
========================================  ==================================================================
Scan fault coverage                       graded by the project's own fault simulation and solver, not by a
                                          commercial ATPG. Faults are uncollapsed stuck-at faults of the
                                          whole block and transition faults of the ``clk`` domain. Both
                                          sets hold TEST bit 0 at 1, so the macro read path is left to BIST
                                          and to run 9's capture with the bit at 0.
Faults inside the macros beyond March C-  not tested. March C- with solid backgrounds finds stuck cells,
                                          transition faults, address faults and most coupling faults
                                          between words. It does not find coupling between bits of one
                                          word, data retention faults or pattern-sensitive faults, and
                                          BIST fault coverage is not measured yet.
Macro read and write timing               tested only at the ``clk`` frequency of the run.
Stuck cells in simulation                 planted in the project's behavioural macro models, which read
                                          the planted cell at a fixed value. The cells of the real macros
                                          are not modelled.
Netlist timing in simulation              checked at one corner at a time. ``make test-procedure`` runs the
                                          routed netlist without delays, and ``make test-procedure-sdf``
                                          runs it with the sign-off delays from SDF, BIST at SS and the
                                          flush at FF and SS, with no timing check violation (run 11 for
                                          the 850 MHz part, run 50 for the grade). ``make
                                          atspeed-patterns-sdf-ss`` and ``-ff`` run four at-speed patterns
                                          with SS and FF delays. Timing margins rest on the static analysis
                                          of sign-off.
``scan_en`` delay                         not timed by sign-off in any mode, since every mode holds
                                          ``scan_en`` by case analysis. The settle time of Capture rests on
                                          the 5.5 ns shift budget, which the testbench models as one delay
                                          at the port.
At-speed test                             transition faults of the ``clk`` domain alone, launch on capture,
                                          with the gaps that At-speed coverage lists. The procedure's
                                          capture step gives one ``clk`` pulse and observes TEST bit 0
                                          alone.
========================================  ==================================================================
