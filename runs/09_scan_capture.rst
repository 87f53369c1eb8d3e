Run 9: scan capture through the macros
======================================

Commit 1b9c637, ``make scan-capture`` and ``make scan-capture-bad`` with
``SIM_THREADS=2`` on the routed netlist ``build/kvs_slice/final/kvs_slice.v``
and its chain list, whose lengths and inversions are the ones the test note
tables. The check answers review item DR-11 in part. It shows that a word
written into a macro by capture survives shift and comes back through the
logic behind the macro into scan flops, and that a stuck comparator shows up
at ``scan_out``. It is no fault coverage figure.

Two patterns are loaded through all 16 chains at 100 MHz, each followed by
four ``clk`` capture pulses at 1.176 ns with ``scan_mode`` 1, ``scan_en`` 0
and ``trst_n`` 0. Every flop outside the directed registers takes a random
bit. Pattern 1 holds a set of item slot 602 in S5 and one buffered row of
bucket 601 for B1, so the first pulse writes the key into K2, the metadata
into M2 and the bucket row into B1, all at row 150. The other nine collars
write all-0 or all-1 words into row 150 from their own registers. Pattern 2
holds a get of slot 602 in S5 and a get of bucket 601 in S3. The first
pulse reads all three words, so the key compare hits and the response carries
the metadata, while the bucket row passes the merge and the tag compare picks
way 2. The BIST sequencer is loaded idle with a BIST read of row 150 on its
broadcast, so every collar reads that row from the second pulse on, every
macro output is known at the last pulse, and the collar records take the
lowest failing bit of each word.

The expected states come from the RTL, which has no chains. The script
``checks/capture_map.py`` turns the chain list into a module whose tasks
write and read each chain register of the RTL by name, and a flop table for
the netlist bench. The RTL bench gives the same shift and capture pulses,
deposits the load state by name before capture and reads all 10,191 flop
states after it. The netlist bench loads that state through ``scan_in``,
applying each flop's inversion, and compares what it unloads.

::

    scan-capture-rtl: key compare hit, response status 0x0
    scan-capture: pattern 1 unloaded, 10127 flop states compared, 0 differ, 64 unknown in the RTL not compared
    scan-capture: pattern 2 unloaded, 10191 flop states compared, 0 differ, 0 unknown in the RTL not compared
    scan-capture: pattern 2 B1 word through the tag compare, S5 lookup, u_core.u_item.s5_lookup: 144 bits match, ...
    stuck_compare: OR5x1_ASAP7_75t_R _45207_ in the key compare of K2, 3 levels after rd_out[100], ...
    scan-capture: FAIL, 33 of 20318 flop states differ from the RTL, 1 watched registers wrong

====================================  ==============  ==================  ===================
Netlist                               Flops compared  Flops that differ   Verdict
====================================  ==============  ==================  ===================
Routed                                20,318          0                   pass
K2 collar group 0 stuck at equal      20,318          4                   fails as it must
K2 key compare OR gate stuck at 1     20,318          33                  fails as it must
====================================  ==============  ==================  ===================

With the collar fault, the K2 record reports bit 35 instead of bit 3, so
BIST would miss a failing cell in bits 0 to 31 of K2. With the key compare
fault, the get of pattern 2 answers miss instead of hit, with no metadata.
Each make target takes under 10 s. Background seeds 1, 2 and 3 passed, and
the stitched netlist ``3_3_stitch.v`` passed with the same chain list.

What was not covered
--------------------

- One early run on the stitched netlist reported 8,059 differing flops
  including TAP flops that capture does not clock, and its log had been
  overwritten. It was not reproduced with the same inputs. The bench has
  not changed since it was added (221ade3), and the commit named at the top
  of this record is not in the repository. The tries are listed in "Stale
  chain list" below, together with the cause they point to and the checks
  that now catch it.
- The simulation has zero delay, so the capture pulses are at speed in
  spacing only. Capture timing rests on the capture mode of sign-off.
- Only ``clk`` pulses in capture. The ``tck`` and ``ring_clk`` flops keep
  their loaded states and only check the load and unload.
- The key compare and metadata path are exercised for K2 and M2 alone, and
  the bucket merge takes the bank data alone, not the write buffer or the
  write-back forward. The other nine macros are read only through their
  collars.
- The 64 unknown states of pattern 1 are the metadata that S7 takes from the
  old word of a macro written for the first time.
- 326 RTL bits of the chain registers have no flop, the ring request queue
  bits and write data bits that synthesis removed and the unused diagonal of
  the write buffer age matrix, so they are not loaded.
- No ATPG had run at this record's commit, so DR-11's fault coverage of
  the logic behind the macros was not measured. Run 10 has the coverage of
  the project's fault simulation. Both targets of this record have run in
  ``make checks`` and ``make signoff-checks`` since commit 1a5f41a.

Stale chain list
----------------

The simulation gives the same result from run to run. The unloaded states
of the stitched netlist had the same checksums in 160 runs: simulator seeds
1 to 60 on one and on two threads, and 1 to 40 on three threads. The RTL
reference wrote the same load and expected states for seeds 1 to 20 on one
and on two threads. The netlist also passed from other start states
(``-initreg 0``, ``1`` and ``random:3``, ``--x-initial 0``, and two states
from random seeds 7 and 8 in ``kvs_slice``), and with cell models whose
flop and latch outputs have no delay. ``make -j2 scan-capture
scan-capture-bad`` passed 16 times, 8 in each order of the targets, and a
run after one with another chain list passed, because each target empties
its own folder first.

The TAP flops narrow the cause. They hold their loaded state through
capture, so a chain list whose flops stand in another order only moves the
differences to the ``clk`` flops, where load and unload take the same wrong
position. A TAP flop differs only where the list and the netlist disagree
on a chain's length or on the inversion to ``scan_out``, or where the shift
itself is wrong. A list of another stitch does both. Such a list has the
same lengths and inversions in ``scan-shift``'s table, so that check passes
it. Before 1a5f41a, ``scan-capture`` did not rebuild the netlist, so a
stitched netlist named on the command line was taken as found, beside the
chain list of the latest stitch. This is the likely cause, but it was not
shown on the original files.

The check now covers it in three ways:

- ``checks/capture_map.py`` traces every chain in the netlist from
  ``scan_in`` through buffers, inverters and lockup latches to
  ``scan_out``, and fails at the first flop or inversion that differs from
  the chain list.
- The netlist bench unloads the first load once without capture and
  compares it with the load, and counts the differing flops by clock, so a
  load or unload failure is told apart from a capture difference.
- ``scan-capture`` keeps the log of a failing run in
  ``build/checks/scan_capture_failed``.

``scan-capture-bad`` takes a chain list with the flops of each chain segment
in reverse order and one flop moved from chain 1 to the end of chain 0. The
trace refuses it, and without the trace the netlist fails as the early run
did::

    capture map: chain 0 position 1: the netlist build/kvs_slice/3_3_stitch.v has flop u_tap.dr_shift[97]$_DFFE_PP_, the chain list has flop u_tap.dr_shift[151]$_DFFE_PP_; the two come from different stitches
    scan-capture: shift check, pattern 1 unloaded without capture, 10191 flop states compared, 634 differ
    scan-capture: shift check, differing flops by clock: clk 225, ring_clk 269, tck 140
    scan-capture: FAIL, 6898 of 20318 flop states differ from the RTL, 18 watched registers wrong, 634 differ in the shift check

The simulator seed (``SIM_SEED``) and the background seed
(``CAPTURE_SEED``) were already pinned at 1, so neither was changed.

Release 1.1 netlists
--------------------

From release 1.1, each collar can answer from a shadow word in scan mode
when ``u_core.u_counters.macro_bypass_q`` is set, which the core reset does.
The capture test must read through the macros, so both patterns load that
flop with 0. ``CAPTURE_DIRECTED`` lists such registers. The RTL reference
deposits them after each pattern's own registers and fails when one has
left its value after capture. A directed register that neither the RTL nor
the chain list has is skipped with a note, and one that the RTL declares
without a scan flop fails the map. The shadow flops take random bits like
the other flops. Left to its random bit, the select was 1 in pattern 1 of
seed 1, where the collars answer from the shadow words, and the check still
passed.

In this netlist the key compare is built from XOR bit compares and AND
gates, so ``stuck_compare.py`` holds the first AND gate behind the bit
compare low where it finds no OR gate. The run was made at commit e8278a6
with ``SIM_THREADS=3``, ``CAPTURE_NETLIST`` and ``CAPTURE_CHAINS`` set to
the release 1.1 build's stitched netlist, routed netlist and chain list (16
chains of 755 to 756 flops)::

    capture map: 12092 flops and 2 lockup latches of the chain list traced in .../3_3_stitch.v, in the same order and with the same inversions
    capture map: u_core.u_counters.macro_bypass_q directed to 0 in both patterns, 1 flops
    scan-capture: shift check, pattern 1 unloaded without capture, 12092 flop states compared, 0 differ
    scan-capture: pattern 2 K2 and M2 words through the key compare, hit response, u_core.u_rspq.g_entry[0].stored: 96 bits match, 0x123405e6f708190a5a807b2
    scan-capture: PASS, 24120 flop states of 2 patterns match the RTL (64 unknown in the RTL not compared); ...
    stuck_compare: AND4x1_ASAP7_75t_SL _51551_ in the key compare of K2, 3 levels after rd_out[100], ...
    capture map: u_core.u_counters.macro_bypass_q is declared in the RTL but has no flop in the chain list, so capture cannot load it

============================  ===========  ===========  ===========  ===========
Case                          Run 13       Run 13       1.1          1.1
                              stitched     routed       stitched     routed
============================  ===========  ===========  ===========  ===========
Flops compared                20,318       20,318       24,120       24,120
Netlist as built              0 differ     0 differ     0 differ     0 differ
K2 collar stuck at equal      4            4            4            4
K2 key compare stuck          33           33           36           36
Stale chain list              6,898        6,898        5,560        5,560
Stale list, shift check       634          634          749          749
Select left out of the list   skipped      skipped      map fails    map fails
============================  ===========  ===========  ===========  ===========

Run 13's netlists were checked with their own RTL and the checks of
e8278a6. Every case that must fail did, and each target took under 30 s.
Sign-off, ``make checks`` and the other checks were not run on the 1.1
netlists here. Neither was the routed netlist's timing in capture, and the
routed netlist may still be replaced by a later routing fix.
