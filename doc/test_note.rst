kvs_slice test note
===================

The slice is tested in two ways. Full scan covers its logic in 16 chains, and
a memory BIST runs March C- on all 12 SRAM macros at core speed. BIST is
started and read through the slice's own IEEE 1149.1 TAP, so you need only
the five TAP pins and a running ``clk`` to test the macros. The ports are
specified in the interface specification.

Scan chains
-----------

The figures below are read from the layout that passed sign-off (run 8 in
``runs/``), from its chain list ``scan_chains.txt`` and the summary
``reports/scan_chains.rpt``. The scan shift simulation of its routed netlist
(``make signoff-checks``) shifted every chain at the length and with the
inversion shown.
The chains are stitched in placement order, so a new layout changes them. The
final routed netlist gets its own shift check, and you must read the figures
again from the chain list of every new layout.

=====  =====  ==============================  =========================================  ========
Chain  Flops  Clocks, scan_in to scan_out     DLLx1 lockup latch                         Inverted
=====  =====  ==============================  =========================================  ========
0      637    ``tck`` 265, ``ring_clk`` 372   ``tck`` to ``ring_clk``, after flop 265    yes
1      637    ``ring_clk`` 167, ``clk`` 470   ``ring_clk`` to ``clk``, after flop 167    yes
2      637    ``clk``                         \-                                         yes
3      637    ``clk``                         \-                                         yes
4      637    ``clk``                         \-                                         yes
5      637    ``clk``                         \-                                         yes
6      637    ``clk``                         \-                                         yes
7      637    ``clk``                         \-                                         no
8      636    ``clk``                         \-                                         no
9      637    ``clk``                         \-                                         yes
10     637    ``clk``                         \-                                         yes
11     637    ``clk``                         \-                                         yes
12     637    ``clk``                         \-                                         yes
13     637    ``clk``                         \-                                         yes
14     637    ``clk``                         \-                                         yes
15     637    ``clk``                         \-                                         yes
=====  =====  ==============================  =========================================  ========

The chains hold 10,191 flops. A chain of N flops delivers the first bit
shifted in at ``scan_in`` on ``scan_out`` after N shift pulses. The lockup
latch, which is clocked by the clock of the flop before it, adds no pulse.
Where a chain is marked inverted, the bit comes out complemented. Every flop
passes its bit on from QN, so the polarity of the stored bit changes from one
flop to the next, except between the two stages of a synchronizer, where the
second stage takes the first stage's true output. The chain list gives each
flop's position, clock and the inversion of the bit it holds relative to
``scan_in``, which is what pattern generation needs.

Chain 0 starts at the west end with the TAP's data and instruction shift
registers and ends in the ring node, and chain 1 runs on from the ring node
into the core. Chains 2 to 15 follow the ``clk`` flops from west to east in
columns 1.62 um wide. Sixteen flops are outside the chains: the TAP state and
instruction registers, the BIST start bit and the TDO flop (all reset by
``trst_n``), and the six flops of the two reset synchronizers.

Shift
-----

==============================  ====================================================
Input                           Level during shift
==============================  ====================================================
``scan_mode``                   1
``scan_en``                     1
``trst_n``                      0
``clk``, ``ring_clk``, ``tck``  pulsed together, in one phase, at up to 100 MHz
``rst_n``, ``ring_rst_n``       either level (the shift simulation holds them low)
other inputs                    any level
==============================  ====================================================

The shift mode is timed with every clock at 10 ns and 45% of the period on
every port. Drive ``scan_in`` within 4.5 ns after a rising edge, and strobe
``scan_out`` from 5.5 ns after a rising edge up to the next rising edge. The
lockup latches cover the skew between the three clock trees, but only if the
three clocks rise together at the pins.

With ``scan_en`` high every scan flop takes its scan input, every clock gate
is open through its test enable, and every macro has its chip enable held low.
The macros therefore keep their contents through shift. Before the first full
shift, ``scan_out`` follows the last flop of each chain, whose value is
unknown in service, so compare only the bits that have passed the whole
chain.

Capture
~~~~~~~

For capture, hold ``scan_mode`` at 1 and drop ``scan_en`` to 0, then give the
capture pulses at speed, each clock at its functional frequency. With
``scan_mode`` high the registers take ``rst_n`` and ``ring_rst_n`` straight
from the pins through the synchronizer bypass, so the resets are controllable
from the tester. Keep ``trst_n`` low, so that the TAP flops outside the chains
stay in reset. Because the macros survive shift, a pattern can write a known
word in one capture and read it in a later one to test the logic behind the
macros. No ATPG patterns have been generated for the slice yet, so its fault
coverage is not known.

TAP
---

The TAP has a 4-bit instruction register. Capture-IR loads 0b0001, and
Test-Logic-Reset selects IDCODE. Registers shift in at TDI and out at TDO, bit
0 first. TDO changes on the falling edge of TCK and is 0 outside Shift-IR and
Shift-DR, so you sample it on the rising edge.

===========  ======  ===============  ======  ===============================================
Instruction  Code    Register         Width   Captures
===========  ======  ===============  ======  ===============================================
IDCODE       0x1     device ID        32      0x14B56001 (version 1, part 0x4B56,
                                              manufacturer field 0)
BIST_CTRL    0x8     BIST control     16      bit 0 busy, bits 12:1 mask, bit 13 done
BIST_RESULT  0x9     BIST results     244     bit 0 valid, bit 1 busy, records from bit 4
BYPASS       0xF     bypass           1       0
other        \-      bypass           1       0
===========  ======  ===============  ======  ===============================================

BIST_CTRL takes a start bit in bit 0 and the macro mask in bits 12:1 (bit
1 + i for macro i). It is applied on the rising TCK edge that leaves
Update-DR, and the start bit is then high for one TCK period. A start while
busy is ignored.

Running BIST
------------

Before BIST, hold ``scan_mode`` and ``scan_en`` at 0, run ``clk`` at the
speed you want to test (850 MHz for the at-speed run), and release ``rst_n``
after at least 64 ``clk`` cycles low. You need not wait for the bucket clear
that follows the reset, nor for requests in flight, because BIST waits for
both before it starts. Then release ``trst_n``.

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
gives 1, 0, 0, 0 during edges 6 to 9, which checks the TAP connection. From
Run-Test/Idle, leave out edge 1.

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

W is the register width. TDO gives captured bit k at edge 4 + k. The
register is applied on edge 5 + W.

To run BIST on all 12 macros:

1. Load BIST_CTRL.
2. Shift BIST_CTRL with 0x1FFF (TDI 1, then twelve 1s, then 0, 0, 0). For
   other macros, shift 1 + 2 x mask, for example 0x1F for the four key
   macros alone.
3. Stay in Run-Test/Idle (TMS 0) for about 160 TCK cycles at 50 MHz.
4. Poll by shifting BIST_CTRL with the start bit 0 and the same mask (0x1FFE
   for all macros). Bit 13 on TDO (edge 17) is done. Repeat until done is
   high. The captured value is then 0x3FFE for all macros (busy 0, mask,
   done 1).
5. Load BIST_RESULT.
6. Shift BIST_RESULT (W = 244) with TDI at 0 and keep the 244 TDO bits.
7. Return to Test-Logic-Reset with five edges at TMS 1, or with ``trst_n``
   low.

Shift the same mask in every poll, because each Update-DR also loads the mask
register. A run keeps the mask that it started with, but BIST_CTRL captures
the mask register.

Run time
~~~~~~~~

March C- makes 10 operations on each of the 256 addresses, 2,560 operation
cycles. With ``clk`` at another speed, scale the times by its period.

====================================================  ============  ===============
Interval                                              clk cycles    At 850 MHz
====================================================  ============  ===============
March C- operations                                   2,560         3.01 us
Start bit to done, RTL simulation of an idle slice    2,572         3.03 us
Start to the poll that saw done (testbench            2,628         3.09 us
``mbist_all`` run on the stitched netlist)
Bucket clear after done                               256           0.30 us
====================================================  ============  ===============

The testbench figure runs from the Update-DR of the start to the Capture-DR
of the poll that saw done. It includes the synchronizers in both directions
and the waiting time of a single poll after 151 TCK cycles of Run-Test/Idle.

Reading the records
-------------------

BIST_RESULT bit 0 is valid (done is high), bit 1 is busy, and bits 3:2 are
zero. The record of macro i sits at bits 4 + 20i to 23 + 20i. While done is
low every bit but busy captures 0. The hexadecimal values below are written
with bit 0 at the right.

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

A passing macro reads 0x00001. A macro left out of the mask reads all 20 bits
0. A failing macro reads pass 0 and a nonzero element. The first failure is
the first failing read in March order, which need not be the lowest failing
address. A full pass of all 12 macros reads
0x100001000010000100001000010000100001000010000100001000011.

Worked example
~~~~~~~~~~~~~~

The testbench's ``mbist_fault`` run sticks bit 200 of row 90 of K2 at 0 and
runs all 12 macros. Record 2 then reads 0x590B4, at BIST_RESULT bits 44 to 63,
which leave TDO in this order:

==========  =====================  ==========================  =====================
Bits        TDO, in shift order    Field                       Value
==========  =====================  ==========================  =====================
44          0                      pass                        0, failing
45 to 52    0 1 0 1 1 0 1 0        first failing address       0x5A = 90
53 to 60    0 0 0 1 0 0 1 1        failing bit                 0xC8 = 200
61 to 63    0 1 0                  March element               2
==========  =====================  ==========================  =====================

Every other record reads 0x00001, and the whole register reads
0x10000100001000010000100001000010000100001590B400001000011. The failing cell
is K2 (``u_key_mem_2``), row 90, bit 200. The cell read 0 correctly in
element 1, whose reads expect 0, and first failed in element 2, the first to
read 1 after writing it, which marks a cell stuck at 0. Slot 4 x 90 + 2 = 362
of the item store lies in that word.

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
