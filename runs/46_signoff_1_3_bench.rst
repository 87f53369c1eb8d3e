Run 46: release 1.3 signed off again with the bench of both parts
==================================================================

The testbench changed so that it serves the 850 MHz part and the 1 GHz grade
(commit fdfcc2f), and the flow, the constraints and the design file now
take a part (``PART``). Release 1.3 stays the release, so its layout was
rebuilt by make from those files and signed off whole again at commit
33bab15::

    make check-start NUM_THREADS=6
    make final NUM_THREADS=6
    signoff run signoff/kvs_slice.toml --out build/signoff/kvs_slice

``make check-start`` found the rebuilt start byte for byte release 1.2's::

    start: build/kvs_slice/base/kvs_slice.def has md5 a45f22f24955c736051940ce873e0cb6, as release 1.2
    start: build/kvs_slice/6_1_base.odb has md5 46866e0c99f6319181e998f441f54814, as release 1.2
    start: build/kvs_slice/base/kvs_slice.gds has md5 3264acda4ec21719bcbdf029a45edffe, as release 1.2
    start: PASS, the rebuilt DEF, database and GDS are release 1.2's byte for byte

The edited layout came out as in run 37: its DEF, GDS and database have
md5 1ce1bbb5, 98395178 and 613ce2c1. The sign-off took 17.7 minutes on the
15-core machine and ended::

    PASS  bench        17 of 17 items passed, 137 s
    PASS  coverage     3 of 3 items passed, 244 s
    PASS  frozen       11 of 11 items passed, 312 s
    PASS  slack        96 of 96 items passed, 540 s
    PASS  gatesim      24 of 24 items passed, 596 s
    PASS  mutants      2 of 2 items passed, 777 s
    PASS  ir           2 of 2 items passed, 925 s
    PASS  record       18 of 18 items passed, 0 s
    figures: bench_requests_per_kcycle=988 bench_march_start_ns=1077.5 bench_march_end_ns=4157.5 synth_cells=40708 die_area_um2=49827 core_area_um2=47370 cell_area_um2=8914.3 wire_length_um=8.3833e+05 power_mw=41.335 period_ns=1.176 setup_slack_ns=0.048902 hold_slack_ns=0.00712 timed_endpoints=97336 exceptions=23 excepted_endpoints=4748 max_delays_ns=1.176
    SIGNOFF PASS kvs_slice: 31 passed; not applicable: antenna, levels, faults

Every figure equals run 39's record, the bench's too: the workload still
accepts 988 requests per 1,000 cycles and the March window is the same to
the picosecond. At 1.176 ns the bench's changes move events only in the
reset_core and ring runs, where they were meant to (a reset timed from its
fall, and a phase of sixteen back-to-back reads). Coverage is 99.74% of lines and 99.70% of branches, and 28 of
30 and 17 of 20 mutants were caught (93.3% and 85%), as in run 37.

The static drop is 12.95 mV, which the sign-off gives as 1.85% of the
typical corner's 0.7 V. Of the specification's 0.63 V the same drop is
2.06%, under the limit of 2.4% too.

Not run here: the project's checks of ``make signoff-checks`` on the routed
layout, which is the same byte for byte as run 37's, where they passed.
