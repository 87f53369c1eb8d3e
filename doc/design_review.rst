Design review
=============

The plan was reviewed by working concrete cases through it. Each row below is
a fault that a case showed, with its severity, the fix now in the
specification, and the test or run that covers it. Results of those tests go
into the runs records.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A get on bucket X follows a set on X by four requests, with a
       same-macro replace between them. The get's S4 is frozen while the bank
       output changes and the write buffer drains, so it misses the stored
       key, and the replace reads the old word of its own slot.
     - high
     - S3 presents its bank read only in the cycle in which it advances. S4
       merges in its first cycle and holds the merged row through a freeze. A
       same-macro replace writes first and reads second.
     - Directed testbench case of this sequence and a same-macro replace of a
       present key. Bucket pipeline model with the freeze.
   * - DR-2
     - The kit's fakeram simulation models OR the write data into the word.
       The clear leaves unknowns, a delete cannot clear a valid bit, a reused
       slot holds two keys ORed, and March C- fails on all macros.
     - high
     - The project's own model of each macro, in which a write replaces the
       word, a read returns the old word, the output is unknown after a cycle
       without ``ce_in``, and a stuck-at cell can be injected.
     - Testbench delete then get, slot reuse, and ``mbist_all`` on RTL and
       the final netlist.
   * - DR-3
     - ``rst_n`` falls just before an edge while ``req_valid`` and
       ``req_ready`` are high. Ready stays high through the edge, and the
       parser retires a request that the reset of the queue then loses (and
       likewise for ``rsp_valid`` and ``ring_out_valid``).
     - high
     - Ready and valid outputs fall from flops before the logic behind them
       resets. The first fix, gating with an asynchronously asserted reset,
       failed in DR-12 and was replaced.
     - Reset run asserting each reset in every phase of a handshake.
       Four-state reset check.
   * - DR-4
     - The controller reads a counter's low word and its high word in the
       next ring slot while the node's single handshake is still busy, so the
       second request is lost and the controller waits forever. A ring reset
       of one slice alone also drops the flits of other slices.
     - high
     - 8-entry request and response queues in the ring node, one entry for
       each controller tag. ``ring_rst_n`` is asserted on every slice
       together, and the controller stays silent for 8 ring cycles after
       release.
     - Ring run with back-to-back requests to one node, eight outstanding,
       and a ring reset in mid-traffic. Model of the node and handshake with
       resets.
   * - DR-5
     - The fakeram Liberty charges 1.345 pJ on every clock edge of every size,
       so each macro draws 2.42 mW whatever it does. The IR check would run
       at about 2.25 times the stated macro load, with the TAP set-up
       diluting the BIST window.
     - high
     - Run-time copies of the fakeram Liberty without internal power.
       Sign-off adds the stated 3.0, 1.8 and 1.0 mW a macro over the March run
       alone.
     - Sign-off power and IR on ``mbist_all``. A script shows that the macro
       power equals the stated figures.
   * - DR-6
     - A ``trst_n`` released through a synchronizer holds the TAP in
       Test-Logic-Reset for two TCK edges, so TMS 0, 1, 1, 0, 0 from the
       first edge does not reach Shift-IR and BIST does not start.
     - medium
     - The TAP state and instruction registers are reset directly by
       ``trst_n``, with recovery and removal timed against ``tck``.
     - TAP run driving TMS from the first TCK edge after ``trst_n`` rises.
   * - DR-7
     - BIST is done and ``rst_n`` asserts just before Capture-DR of
       BIST_RESULT. The records clear while the ``tck`` copy of done is still
       high, so a good die reads as failing or bits go metastable.
     - medium
     - The records are cleared only when BIST starts. Done is cleared by
       ``rst_n``.
     - Reset run asserting ``rst_n`` during BIST readout.
   * - DR-8
     - With 1,024 keys, replace double cycles (8.9), same-bucket waits (7.8)
       and full 2-entry bank buffers (2.6) cost 19.3 requests per 1,000 and
       leave 981, or 977 with 512 keys. The goal of 980 has no margin, and the
       buffer loss was not budgeted.
     - medium
     - A follower may issue while its holder is in S6. Bank write buffers have
       4 entries. The key population is fixed at 1,024, and each loss is
       budgeted in the specification.
     - Workload run, with the rate and the stall cycles of each cause. Bucket
       pipeline model with the release at S6.
   * - DR-9
     - One in-flight entry is 35 to 40 instances, so 12 to 24 entries move the
       total by under 1%, and only a few entries are ever live. The instance
       count is set by flops, hold buffers and BIST collars, which the plan
       did not break down.
     - medium
     - The specification gives a size breakdown by unit. The entry count is
       set within 12 to 24 after the first synthesis, and the planned size is
       corrected without padding or cutting.
     - First-synthesis cell report by unit in the runs records, compared with
       the breakdown.
   * - DR-10
     - In service the board holds ``trst_n`` low and TCK still. A start bit
       that powers up at 1 and resets only in Test-Logic-Reset is not
       cleared, so after ``rst_n`` the slice runs BIST with a random mask and
       may stop serving requests for good.
     - high
     - The start bit is reset asynchronously by ``trst_n``, kept out of the
       scan chains, and clears itself after one TCK cycle.
     - TAP run of the testbench, powering up with TCK stopped and ``trst_n``
       low from a random start state.
   * - DR-11
     - Shift drives random enables, addresses and data into the macros, so
       their read data is unknown at capture. A BIST comparator bit stuck at
       equal, or a fault in the key compare, bucket merge or tag compare, is
       not detected, and BIST then passes a bad cell behind it.
     - high
     - Every macro's chip enable is held low while ``scan_en`` is high, so
       contents survive shift. Release 1.1 adds the macro bypass: with
       ``scan_mode`` high and TEST bit 0 at 1 each collar answers from a
       one-word shadow of its last write, so one capture controls the logic
       behind the macros and observes their inputs (DR-14 to DR-17).
     - Scan bypass run of the testbench: off in service (functional answers
       with ``scan_mode`` low, and the shadow registers hold still), on in
       scan mode (one-word answers), and off again with TEST bit 0 at 0.
       Three broken copies of the bypass fail it. Scan capture run 9 on the
       1.1 netlist loads the select with 0, writes a word into a key, a
       metadata and a bucket macro by capture and reads it back. Fault
       coverage with the bypass: runs 19 and 21, with no unknown captured
       bit; the full pattern set passes on the routed netlist (run 21).
   * - DR-12
     - ``rst_n`` falls 300 ps before an edge with ``req_valid`` and
       ``req_ready`` high. The parser has seen ready high and retires the
       request, while the asynchronously asserted reset clears the ingress
       queue on the same edge.
     - high
     - Reset synchronizers assert and release synchronously. Ready and valid
       outputs fall from flops on an edge, and the logic behind them resets
       one edge later.
     - Reset run of the testbench sweeping ``rst_n`` over every handshake
       phase.
   * - DR-13
     - After a failing run the start bit stays 1 in the ``tck`` domain, so
       the start synchronizer fills with 1 again after a core reset. BIST
       restarts and clears the records during readout, and each later core
       reset costs another run.
     - medium
     - Start clears itself after one TCK cycle, and the minimum ``rst_n``
       length (64 cycles, 75 ns) exceeds one TCK period plus synchronizer
       latency. A reset aborts BIST with busy and done low, and the records
       are not reset by ``rst_n``.
     - TAP and BIST reset run of the testbench.

The macro bypass of release 1.1 changed the test logic around the macros,
and its plan was reviewed the same way (DR-14 to DR-17).

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-14
     - A shadow word that answers every read whatever its address leaves the
       eight address inputs of each macro, with their hold buffers, without
       an observation point, and a read after a cycle without an access
       would return the macro's unknown output in the fakeram model.
     - high
     - The shadow stores the write's address with its word. A read returns
       the word on an address match and zero otherwise, and zero after a
       cycle without a read.
     - Fault coverage by unit of the macro wrappers (run 19). Scan bypass
       run of the testbench (a get whose row is not the last written misses).
       Shadow watch of ``make bench`` (no collar's shadow register changes
       in service).
   * - DR-15
     - The BIST comparator reads the macro output directly. In capture its
       compare and encoders (about 1,800 gates over the 12 collars) stay
       behind unknown read data, so a comparator stuck at equal is still
       missed by one capture.
     - high
     - The comparator takes the same bypassed read data as the pipeline.
     - Fault coverage of the collars (run 19).
   * - DR-16
     - A bypass that is always on in scan mode stops every capture from
       reading a macro, so the read path from the macro output through the
       new gate, and the sequential capture of run 9, can no longer be
       tested by scan.
     - medium
     - Register TEST bit 0 selects the bypass. It is 1 after ``rst_n``, and
       a pattern loads it through its chain. Run 9's capture patterns load
       it 0 and read the macros.
     - Scan capture run on the 1.1 netlist. Scan bypass run of the
       testbench (bit 0 gives the service answers in scan mode).
   * - DR-17
     - A select register that only a reset sets to 1 is constant from reset
       on, and synthesis replaces it by a tie. A chain then has no bit that
       turns the bypass off.
     - medium
     - The TEST register can be written through the ring, so the select is
       a real register and keeps its scan flop.
     - Scan bypass run of the testbench (TEST written 0 and 1 and read
       back). The fault model fails when the pinned select flop is missing.

The review of release 1.1 looked at what a late fix would cost once the block
is in a chip (DR-18 and DR-19).

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-18
     - The IDCODE version and the ID register are constants that synthesis
       folds into gates of the base layers. A die with a metal fix reads the
       same values as one without it, and a new value needs a full mask set.
     - medium
     - IDCODE bits 31:28 and ID register bits 7:0 each come from a pair of
       tie cells (``kvs_revision_bit``, one high and one low) that synthesis
       and layout keep. A metal and via change moves a bit's net from one
       cell of its pair to the other. The values of release 1.1 stay.
     - Tap run of the testbench (IDCODE 0x14B56001) and ring run (ID
       0x4B565301). Spare and revision listing of the routed DEF.
   * - DR-19
     - The layout has no spare cells, so a logic fix after the base layers
       are made needs new base layers.
     - medium
     - Islands of spare gates and flops, inputs on tie cells, spread over
       the logic as ``doc/spec.rst`` plans (section "Spare cells").
     - Spare and revision listing of the routed DEF. Rehearsal of a
       metal-only change on the routed database.

The review of release 1.1's layout and constraints added two rows.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-20
     - In shift, logic from ``scan_en`` holds the enable of each macro
       bypass write gate at 0 while its test enable is 1. The timer then
       ties the gate's output to 0, so the 1,888 shadow flops behind the 12
       write gates are not timed in shift.
     - medium
     - ``constraints/shift.sdc`` holds the write gates' enable pins at 1,
       which the open test enable makes true of the gate's output.
     - ``make shift-gate-case`` (one gate and one flop, run 28). The
       sign-off's shift mode times all 1,888 (run 30).
   * - DR-21
     - The row ends take 23% of the core and hold little logic, while the
       central column is the fullest region, so a wider central column and
       wider pin channels might route better.
     - low
     - None: the macro row spread over the whole strip lost 160 ps of setup
       and overflowed at global route, so the row stays.
     - Floorplan trial (run 25), ``macro_row`` setting.

The change of release 1.3 adds one row.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-22
     - STATUS shows that BIST is busy (bit 2) or done (bit 3) but not its
       outcome, which sits only in the TAP's 244-bit BIST_RESULT. Whatever
       polls STATUS over the control ring cannot tell a failed run from a
       passing one without a test controller on the TAP.
     - medium
     - STATUS bit 4, "BIST failed": 1 while done is high and a macro of
       the run's mask has a record with pass low and a nonzero March
       element, from the collars' record flops. Made in metal and vias on
       release 1.2's routed database from spare gates (release 1.3).
     - Testbench runs mbist_fault (1 after done), mbist_all and an
       empty-mask run (0). Equivalence of the ECO layout with the edited
       synthesis, and of its netlist with the RTL.

The review of release 1.2's spare islands adds one row.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-23
     - The islands stand in the free strips of the macro row, not where the
       logic is. The central column holds 48% of the cell area with 11 of
       the 55 islands, and each row end has 8, though the east end holds 5%
       of the cell area. For 407 cells, 194 in the central column, 185 in
       the west end and 28 at the east end's west edge, an ECO finds no
       spare inverter within 25 um along x and y.
     - low
     - None in release 1.3, which changes metal only, so the 850 MHz part
       keeps its strips. The 1 GHz grade is a full-layer layout and places
       its islands by cell area (``spare_layout area``), 54 for the reach
       and 3 more where the cell area is densest, 57 in all. No cell of its
       stitched placement lies beyond 25 um of a spare of any type along x
       and y, and the farthest is 23.81 um from a spare inverter
       (``doc/spec.rst``, section "Spare cells").
     - ``make spare-reach`` on the 1.2 layout (run 35). ``make
       PART=kvs_slice_1g check-spares
       SPARES_DEF=build/kvs_slice_1g/3_3_stitch.def
       SPARES_OPTIONS=--hold-reach`` on the grade's stitched placement, and
       the same without ``SPARES_DEF`` once the grade is routed.

The review of the 1 GHz grade adds five rows.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - GR-1
     - A pipeline stage between S4 and S5 would ease the path from the macro
       read, but it changes the lock-wait counts that the pipeline run of the
       testbench checks cycle for cycle (2, 1 and 0 become 3, 2 and 1). A
       same-macro replace frozen behind two others would then hold its
       bucket for 9 cycles, one over the specification's limit of 8.
     - high
     - No stage is added. The grade is the same function cycle for cycle,
       and its timing is closed by threshold, sizing, placement, the clock
       tree and retiming within the existing stages.
     - Pipeline and workload runs of the testbench at 1.0 ns on the grade's
       design file. ``make lock-bound`` on the grade's RTL, and on its final
       netlist at its closure, where it passed (run 50). The grade closed
       with no stage added and no retiming.
   * - GR-2
     - The design file has no key for an RTL parameter, so a parameter
       switched for the grade would leave the testbench, coverage, the
       mutants and the rtl check on the 850 MHz RTL. An edit inside the
       lines that release 1.3's patch touches would stop the rebuild of
       release 1.2.
     - high
     - The define ``KVS_GRADE_1G`` in the grade's design file
       (``design_1g.json``) selects the grade's RTL. Without it the 850 MHz
       netlist is unchanged. Edits for the grade stay out of the patch's
       lines.
     - ``make check-start`` (byte for byte) at every commit that touches
       ``rtl/``. The grade's sign-off runs its bench, coverage and mutants
       on the grade's own design file in CI, and its rtl check at its
       closure, which passed (run 50).
   * - GR-3
     - Port budgets scaled with the period (400 and 349 ps) assume that the
       parser and the response builder get faster in the same proportion.
       With their delays as for the 850 MHz part (470 and 410 ps), the
       request input would miss by about 51 ps and ``rsp_ready`` by about
       5 ps once the block is in the chip.
     - high
     - The specification's limits for the grade keep 470 and 410 ps.
     - The request and response path groups of the grade's trial placement.
       The sdc and slack checks of the grade's sign-off at its closure,
       which passed with 470 and 410 ps (run 50).
   * - GR-4
     - SLVT flops launch about 10 ps earlier at FF. This takes up the
       +7.1 ps hold margin of the 850 MHz part and the scan hops' tolerance
       of late capture, from which the 40 ps budget of the ``clk`` spread
       was derived. The hold buffers that follow would land on the group
       into the macros, estimated at about -1 ps of setup slack at 1.0 ns
       (175.2 ps in release 1.2's layout, run 33, less the 176 ps of the
       shorter period).
     - medium
     - Hold at FF and the spread budget are checked at placement with the
       threshold swaps in. If flops change threshold, the spread budget is
       derived again.
     - The path-group table at placement and after the clock tree, at SS
       and FF (run 41). ``make check-clocks`` on the grade at its closure:
       ``clk`` spread 36.4 ps at SS and 30.1 ps at FF within 40 ps, and
       hold +10.9 ps at FF in the sign-off (run 50).
   * - GR-5
     - The testbench fixed IDCODE 0x24B56001 and ID 0x4B565302. A bench
       locked to these values would force the grade, which has its own
       chains, pattern set and macro positions, to read as release 1.3. A
       tester or a failure analysis that picks the layout by its IDCODE
       would then use the wrong chain lengths and map a BIST record to the
       wrong place.
     - medium
     - The testbench takes the expected IDCODE and ID from its design file
       (``KVS_EXPECTED_IDCODE`` and ``KVS_EXPECTED_ID``). The grade has its
       own values, IDCODE 0x14B57001 and ID 0x4B565381.
     - Tap, ring and reset runs of the testbench on both design files.
       ``make bench-defines-bad``, in which the bench build fails without
       the defines.

The review of release 1.4 adds four rows.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-24
     - A test program takes the grade's figures from the test note. Its list
       of limits says that the grade has no routed netlist, SDF run or
       pattern set yet, and its section on scan patterns gives the 850 MHz
       part's set alone, while run 50 made the grade's set (2,479 patterns,
       18.774 ms at 100 MHz shift) and passed it through the grade's routed
       netlist.
     - medium
     - The note gives each part's stuck-at figures and at-speed figures side
       by side, and its list of limits says what each part has.
     - ``make test-procedure`` and ``make test-note-tables``, each with
       ``PART=kvs_slice_1g`` for the grade, and ``make atspeed-pattern-set``
       for the at-speed figures.
   * - DR-25
     - S3 takes the lowest free in-flight entry, and at most three entries
       are live when it allocates, so it never allocates above entry 3.
       Entries 4 to 15 and their comparators never serve a request, and the
       mutants in them survive (survivors 8 and 18 of the review draw in
       run 23, 8 and 19 of those in runs 38 and 53).
     - low
     - None in the released layouts. The next full-layer revision allocates
       by a pointer that steps through all 16 entries, which keeps the free
       search off the issue path and puts every entry to use
       (``doc/spec.rst``, section "Issue and in-flight table", with its
       estimate).
     - Review draws of runs 23, 38 and 53. With the fix, the pipeline and
       workload runs, ``make lock-bound``, ``make model`` and a review draw
       that catches survivors 8 and 19.
   * - DR-26
     - Run 50's record gives the grade's slack by mode but names no path, so
       it does not show whether the macros, the cells, the wires or the port
       budgets set the 32.1 ps, or what a faster grade would have to change.
     - low
     - The record names the worst setup path at SS and hold path at FF of
       each mode, with group and slack, splits each setup path into macro
       access, cells and wires, and says what limits the grade and what
       would be tried next.
     - ``runs/50_release_1_4.rst``, section "Worst paths", from the path
       reports of run 52, which are run 50's byte for byte.
   * - DR-27
     - With an at-speed set beside the stuck-at set, the README's test rows
       and the test note can easily call verified, or tested at speed, logic
       that neither set reaches. The stuck-at set captures with one slow
       pulse, and the at-speed set gives ``ring_clk`` and ``tck`` no pulse,
       does not target their faults or the receiving side of a crossing,
       compares no primary output after capture, and leaves the macros' own
       timing to BIST.
     - medium
     - A result is said to be tested at speed only where the at-speed set
       reaches it, and every test row names the set, procedure or run that
       gives it. The README and the release notes keep to this, and the test
       note's wording follows with its at-speed figures.
     - ``make atspeed-coverage``, ``atspeed-pattern-set``,
       ``atspeed-patterns-all``, ``atspeed-patterns-sdf-ss`` and
       ``atspeed-patterns-sdf-ff`` for each part, and ``make
       test-procedure`` and ``make test-note-tables`` for the note.
