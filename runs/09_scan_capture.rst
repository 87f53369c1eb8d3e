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
  including TAP flops that capture does not clock. Over 120 repeats of the
  same commands passed, and the cause was not found because the log had
  been overwritten.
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
