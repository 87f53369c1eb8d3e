Run 8: sign-off pass
====================

The layout of commit 5a92af9, built with ``make final NUM_THREADS=7`` (now
the Makefile's default), then ``signoff run signoff/kvs_slice.toml --record``
(16 minutes) and ``make signoff-checks``. The DEF was byte for byte the one
of run 7's iter2 build.

The sign-off ended::

    PASS  slack        96 of 96 items passed, 559 s
    PASS  electrical   25 of 25 items passed, 556 s
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed, 660 s
    PASS  lvs          7 of 7 items passed, 324 s
    SIGNOFF PASS kvs_slice: 29 passed; not applicable: frozen, antenna, levels, faults, record

=================================  ===========  ===========
Figure                             Run 6        Run 8
=================================  ===========  ===========
Setup slack, SS                    +51.3 ps     +61.7 ps
Hold slack, worst mode and corner  -2.4 ps      +4.1 ps
Slew misses                        8            0
Gate simulation runs passed        0 of 20      20 of 20
IR drop at the BIST power          1.45%        1.43%
Power, BIST window                 37.4 mW      37.4 mW
Standard cells                     53,051       53,426
=================================  ===========  ===========

The worst setup path at SS is ``scan_in[0]`` into the first TAP flop of
chain 0, a test path bounded by one core period. The worst hold path is
in shift mode at FF. Clock skew is 48.5 ps on clk at SS, and port skew
35.5 ps.

The project's checks on the routed netlist and DEF all passed: the shift
of all 16 chains at their lengths, the four-state reset check, BIST on the
routed netlist (all 12 macros pass and six injected faults are located),
SLVT 5.1% of 53,426 cells, the 19 floorplan and scan checks, and the clock
report at both corners.

``make signoff`` in a clean checkout of commit 726e50e rebuilt the same
DEF byte for byte, and the sign-off passed again with the record check
comparing its figures to ``signoff.csv``::

    SIGNOFF PASS kvs_slice: 30 passed; not applicable: frozen, antenna, levels, faults
    signoff: the sign-off and every check passed on build/kvs_slice/final/kvs_slice.def

The layout picture is ``doc/images/layout.png``.

.. image:: ../doc/images/layout.png

What was not run or stays open
------------------------------

- The DRC deck ran on 104 of the die's 517 windows, the sign-off default,
  and 64,895 markers in 16 rules that stock blocks also break were not
  judged. The macros are black boxes with no layout in the GDS.
- Every path through a fakeram macro is an estimate, since the macros have
  a typical view only.
- Global routing over the bucket macros stays close to capacity (run 7).
- No ATPG has run, so the fault coverage of the logic behind the macros is
  not measured.
- The power of the functional workload was measured after this run on
  the same layout by ``make func-power`` (commit 8449b6c): 31.2 mW at the
  typical corner, with all 202,195 pins annotated.
