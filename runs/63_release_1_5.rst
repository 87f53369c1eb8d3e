Run 63: release 1.5 signed off, both parts
==========================================

``make signoff SIGNOFF_OPTIONS=--release`` on a clean clone of commit
021d365, with the lock beside it, as a new user would run it: both layouts
built from the committed files, each part's sign-off under the release
bars, each part's at-speed grading and set beside its back end and
sign-off, and each part's ``make signoff-checks``. CI (``.ci/run`` with an
empty HOME, on another clean clone of 021d365) ran beside its first 20
minutes.

Result
------

The whole run passed in 4,380 s (73.0 minutes of wall time)::

    signoff: kvs_slice kvs_slice_1g built, signed off and checked in 4380 s

The 850 MHz part took about 38 minutes (its last check ended 38.4 minutes
after the start), the grade the other 35. Both layouts rebuilt byte for
byte:

============================  ==============  ==============  ============
Part                          DEF             GDS             Database
============================  ==============  ==============  ============
``kvs_slice`` (release 1.3)   1ce1bbb5        98395178        613ce2c1
``kvs_slice_1g`` (1.4)        e7877cfd        bda42212        4938975d
============================  ==============  ==============  ============

so the pictures of runs 37 and 50 (``runs/images/37_layout.png`` and
``50_grade_layout.png``) are those of these layouts.

Sign-off, 850 MHz part, with ``release`` true in its report::

    PASS  gatesim      24 of 24 items passed, 587 s
    PASS  mutants      2 of 2 items passed, 891 s
    PASS  ir           2 of 2 items passed, 925 s
    PASS  record       18 of 18 items passed, 0 s
    figures: bench_requests_per_kcycle=987 bench_march_start_ns=1077.5 bench_march_end_ns=4177.5 synth_cells=40708 die_area_um2=49827 core_area_um2=47370 cell_area_um2=8914.3 wire_length_um=8.3833e+05 power_mw=38.446 period_ns=1.176 setup_slack_ns=0.048902 hold_slack_ns=0.00712 timed_endpoints=97336 exceptions=23 excepted_endpoints=4748 max_delays_ns=1.176
    SIGNOFF PASS kvs_slice: 31 passed; not applicable: antenna, levels, faults

Sign-off, 1 GHz grade, with ``release`` true in its report::

    PASS  gatesim      24 of 24 items passed, 440 s
    PASS  mutants      2 of 2 items passed, 690 s
    PASS  ir           2 of 2 items passed, 789 s
    PASS  record       18 of 18 items passed, 0 s
    figures: bench_requests_per_kcycle=987 bench_march_start_ns=1021.8 bench_march_end_ns=3661.8 synth_cells=40747 die_area_um2=49827 core_area_um2=47370 cell_area_um2=8854.5 wire_length_um=8.1387e+05 power_mw=44.619 period_ns=1 setup_slack_ns=0.03209 hold_slack_ns=0.010938 timed_endpoints=97294 exceptions=23 excepted_endpoints=4748 max_delays_ns=1
    SIGNOFF PASS kvs_slice_1g: 30 passed; not applicable: frozen, antenna, levels, faults

Every gate-level item passed from all four starts on both netlists of both
parts ("passes from seed1, seed2, seed3, ones"), among them the grade's
workload run that failed in run 61.

=====================================  ====================  ====================
Figure                                 ``kvs_slice``         ``kvs_slice_1g``
=====================================  ====================  ====================
Setup slack at SS                      +48.9 ps              +32.1 ps
Hold slack at FF                       +7.1 ps               +10.9 ps
Power at SS, BIST workload             38.45 mW              44.62 mW
Leakage at SS                          2.09 mW               1.97 mW
Static drop at SS, VDD                 1.96% (12.4 mV)       1.54% (9.67 mV)
Static drop at SS, VSS                 1.61% (10.1 mV)       1.35% (8.5 mV)
Requests per 1,000 cycles              987                   987
Mutants, all and control               28 of 30, 17 of 20    28 of 30, 17 of 20
Bench runs' wall time                  24.9 s                26.5 s
=====================================  ====================  ====================

Checks and at-speed sets
------------------------

Each part's at-speed grading and set gave the figures of run 59 again, and
its checks all passed:

=====================================  ===============================  ===============================
Item                                   ``kvs_slice``                    ``kvs_slice_1g``
=====================================  ===============================  ===============================
At-speed fault coverage                79.20%                           79.24%
At-speed patterns, test time           5,177, 39.249 ms                 5,698, 43.198 ms
Every at-speed pattern, zero delay     0 of 62,600,284 bits differ      0 of 68,900,216 bits differ
Patterns 0 to 3, SS and FF delays      0 of 48,368 bits differ each     0 of 48,368 bits differ each
``make signoff-checks``                25 checks passed in 924 s        23 checks passed in 863 s
clk skew at SS                         35.0 ps (budget 40.0)            36.4 ps (budget 40.0)
=====================================  ===============================  ===============================

The test coverage reads 100.00% in the grading's summary line, which
rounds the 99.997% of the test note's table.

CI
--

CI on its own clean clone of 021d365 passed in 19 minutes 37 seconds beside
this run (``ci: every step passed``), with the grade's steps
(``ci-grade: every step of the 1 GHz grade passed``).
