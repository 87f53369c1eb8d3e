Runs 15 to 17: recorded sign-off and release
============================================

These runs judge run 13's layout, which ``make final`` rebuilt byte for
byte each time (DEF md5 69f37cc3). Each was one whole sign-off with ``-j 8``:

.. code-block:: text

   signoff run signoff/kvs_slice.toml --record -j 8     run 15
   signoff run signoff/kvs_slice.toml --release -j 8    runs 16 and 17

Run 15 wrote ``runs/signoff.csv``, which a release run compares with. It
passed with 29 checks. Run 16, the first release run, failed on one check
and passed the other 29, the record among them::

    FAIL  mutants      1 of 2 items passed, 2299 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
    SIGNOFF FAIL kvs_slice (not signed off): 29 passed; failed: mutants

Cause and fix
-------------

Five mutants of the drawn 30 survived the bench. Three were behaviour that
the bench did not check, and the bench now checks it:

- The ports' early reset. ``reset_core`` now requires ``req_ready`` and
  ``rsp_valid`` low right after the third ``clk`` edge of every ``rst_n``
  fall, one edge before the logic behind them, as the specification gives.
  It caught the port reset tied to the logic stage.
- The lowest failing bit of a collar record across a group boundary.
  ``mbist_fault`` plants stuck cells at bits 180 and 183 of K0 and checks the
  decoded records. It caught a wrong branch of the lowest-one encoder.
- A full bank write buffer and rows read back from it. The new
  ``write_buffer`` test rewrites each way of one bucket per bank and reads
  it back behind up to seven gets of the same bank, then sends 12 writers to
  one bank back to back, up to the issue stall. It caught the credit update
  of one bank written at another bank's place.

The workload and ``mbist_all`` tests were not changed, so the recorded
figures stand (988 requests per 1,000 cycles, March from 1,077.5 to
4,157.5 ns). ``signoff run --only bench,mutants`` on the new bench caught
28 of the 30 (93.3%) and 17 of the 20 control mutants (85%).

The two survivors of the 30 are not reachable by a legal bench. The write
buffer's forward select is one-hot, so a stuck bit in the OR of two
entries' data is never seen. The ring response queue cannot be full on a
push, because the controller keeps at most eight requests outstanding. Of the
three control survivors, a counter's upper bits need about a million deletes,
and the ring write data loaded a cycle early is held stable through the
handshake. The BIST address stepping outside its run was not shown to be
unobservable.

Result
------

Run 17, at commit c750037 with the three bench changes, gave SIGNOFF PASS
under the release bars, with 30 checks passed and none open::

    PASS  mutants      2 of 2 items passed, 2018 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS kvs_slice: 30 passed; not applicable: frozen, antenna, levels, faults

In this run sign-off also proved the ring response queue's mutant
equivalent, so 29 of the 30 were caught and two proved equivalent. The write
buffer's forward bit survives, as listed above.

=============================  ==========  ==========  ==========
Figure                         Run 15      Run 16      Run 17
=============================  ==========  ==========  ==========
Setup slack, SS                +67.1 ps    +67.1 ps    +67.1 ps
Hold slack, FF                 +10.4 ps    +10.4 ps    +10.4 ps
Clock skew (sign-off)          42.9 ps     42.9 ps     42.9 ps
Static IR drop, BIST           \-          1.44%       1.44%
Power, BIST window             37.79 mW    37.79 mW    37.79 mW
Mutants, all                   \-          83.3%       96.7%
Mutants, control               \-          85.0%       85.0%
Checks passed                  29          29 of 30    30 of 30
=============================  ==========  ==========  ==========

Run 15's log was not kept, so its IR and mutant figures are not given here.
The DRC deck ran on sign-off's default 104 of the die's 517 windows, and the
macros' paths rest on their typical-only timing view.
