Release notes
=============

Two parts are built from this repository: the 850 MHz part ``kvs_slice``
and the 1 GHz grade ``kvs_slice_1g``. Release 1.6 is the current release of
both, with a new full-layer layout of each. Each section below says what a release changed, how it
was signed off and what it closed, newest first. The README gives both
parts' current figures and what stays open, and ``runs/`` holds the record
of each run named here.

Release 1.6, BIST hand-over, outline and bumps, both parts
-----------------------------------------------------------

Release 1.6 (runs 64 and 65) changes both parts in every layer.

RTL. A request that the port took on the clock edge on which the BIST
sequencer left HOLD passed S1 to S7 while the March held the macros, so it
was answered on a table that no longer served it: a set of a present key
came back stored with ``slot_valid`` 0 and its slot lost, and a get of a
present key as a miss. The sequencer now counts the pipeline as drained only
when no request transfers in that cycle. STATUS read serving 1 and clearing
0 in the cycle in which done rose and the bucket clear started; serving now
follows the request accept enable and clearing includes the clear's start,
so STATUS reads 0x0A (0x1A after a failure) from done until the clear ends.
Both are in both parts. The bench's ``bist_reset`` run goes on with two
tests that fail on the old RTL: a request on each clock edge around a BIST
start, on a table that holds its key, and a STATUS read in every cycle from
done to the end of the clear. A full-layer revision moves the identity: the
850 MHz part reads IDCODE 0x34B56001 and ID 0x4B565303 (revision 3), the
grade 0x24B57001 and 0x4B565382.

Outline and supply. The die was 466.020 x 106.920 um, 4.359:1, around the
4.5:1 core. It is now the 4.5:1 strip of the frozen die area, 473.508 x
105.224 um, with the core unchanged. The bumps were 20 VDD and 18 VSS points
with a VDD bump 35.4 um from its nearest VSS bump. They are now one 50 um
array, VDD and VSS in alternate columns, 10 of each, over a grid of M9
straps under the bump columns and over the pin channels and M8 straps in
pairs every 6.25 um. The specification, the integration notes and
``signoff/kvs_slice.power.toml`` give the new points.

Flow. The 850 MHz part is a full-layer layout of ``rtl/`` like the grade,
with the same settings, which were the grade's (west-return chains, spares by
area within reach, capture-mode setup repair, M2 and M3 kept out of the die
margins, the timing ECO on the routed base, ``eco/timing.tcl``). Release
1.3's metal-only edit and release 1.2's start check left the build and CI
and run at 275814b. Placement density went from 0.60 to 0.56 (0.58 for the
grade), since the rows above ``u_bucket_mem_1`` overflowed M2 on the new
die. The clock ECO repairs slew in rounds, and the timing ECO swaps no pins.
Run 65 laid both parts out again: an input port whose lone first cell lies
more than 40 um from its pin gets a buffer at the pin, since a timing view
lumps that wire into the pin; the clock ECO trims the ``clk`` leaves on the
routed wires, taking out delay cells of the tree's trim that routed late and
delaying leaves that stay early; both parts' spare islands keep 3.0 um of
their reach for later cells; and the timing ECO no longer pads endpoints
that meet hold.

Hand-off. Each part's hand-off SDC holds its own ``clk`` period as a number
and the reference pins of the port budgets as words, and sources nothing.
``make views-check`` reads it with the timer alone, without
``CLK_PERIOD_PS`` and without the sign-off install.

Documents. The specification, the interface and the models note no longer
say that a freeze stops S0 to S4, and they answer what a reader of the
ports had to guess (the lowest ``clk``, the writable registers, what
CONTROL and TEST read, the ring access time, BIST with ``scan_mode`` high,
when a start near the end of a run is ignored, when a bucket row counts as
written, ``scan_in`` in service and a read request's data).

Sign-off. Run 64's layouts passed the sign-off but failed three of the
project's checks (the grade's spare reach, 26.84 um against 25 um; the
850 MHz part's ``clk`` spread, 45.4 ps against the derived 40 ps; one port
of its timing views, 30.6 ps against 30 ps). Run 65's layouts pass them
(22.63 um; 23.9 ps, and 25.7 ps in the grade; every unlisted port within
30 ps) and passed the sign-off on main with ``--record``: the 850 MHz part
at +44.1 ps setup and +6.3 ps hold, 1.50% drop on VDD and 1.45% on VSS, the
grade at +6.4 ps setup and +9.8 ps hold, 1.63% and 1.53%. Stuck-at coverage
of the new netlists is 90.98% and 90.90%, with pattern sets of 2,618 and
2,510 patterns. ``make signoff SIGNOFF_OPTIONS=--release`` on a clean clone
of ec3fb50 passed whole in 101.8 minutes with both layouts byte for byte as
on main (run 65), so release 1.6 is signed off at ec3fb50.

Release 1.5, at-speed test of both parts
----------------------------------------

Release 1.5, at commit 021d365 (runs 57 to 63), adds an at-speed pattern
set to each part, answers the bench's mutant survivors and walks the bench's
clock crossings through the whole core period. It changes no RTL,
constraint or layout file, so both layouts are those of releases 1.3 and
1.4, byte for byte.

At-speed test
~~~~~~~~~~~~~

The project's fault simulator and solver now grade slow-to-rise and
slow-to-fall faults of the ``clk`` domain by launch on capture (run 59).
The load is shifted at 100 MHz, ``scan_en`` is low for 10 ns, ``clk`` alone
gets two pulses one core period apart, and the unload follows at 100 MHz.
The test note gives the waveform that the chip's clock controller must
deliver, the tester file's format and what the sets leave out.

=========================================  ===================  ===================
Figure                                     850 MHz part         1 GHz grade
=========================================  ===================  ===================
Transition faults, unused spares apart     293,934              290,234
Fault coverage                             79.20%               79.24%
Test coverage                              99.997%              99.997%
Patterns                                   5,177                5,698
Test time at 100 MHz shift                 39.249 ms            43.198 ms
=========================================  ===================  ===================

Every at-speed pattern of each part matched in every unloaded bit on its
routed netlist without delays, and patterns 0 to 3 matched with the
sign-off's SS and FF delays at the core period, with no timing check
violation. Each check has a bad twin: a dropped launch pulse, a tied data
pin, a late capture pulse, pulses closer than the SS delays allow and a
clock made late on FF delays.

Bench
~~~~~

The eight mutant survivors of the two draws are answered outside the
sign-off's bench, which sees the ports alone and keeps to 40 seconds (run
57). Four property proofs (``make property-proof``) show that the
conditions of six of them never arise, and an invariant watch checks the
same conditions in every run of ``make bench``. ``make mutant-proof``
proves that a collar's access gate held open changes no collar output with
the bypass off. ``make counter-carry`` takes the delete, error and stall
counters past their carry in 2.1 million cycles and fails on both counter
survivors. The sign-off's mutant figures did not move: 28 of 30 and 17 of
20 in the default draw, 27 of 30 and 20 of 20 in the review draw, in both
parts.

Five bench runs walk ``ring_clk`` and TCK through the whole core period,
and the bench fails a run whose crossings show fewer phases than it claims
(run 58). The stall counter's spacing check, the first BIST poll, the
workload window and the ``ring_rst_n`` sweep no longer rest on one period.
The first BIST poll comes 20 ns later, so both parts' bench and power
figures were recorded again (run 60).

Review of release 1.4
~~~~~~~~~~~~~~~~~~~~~

Four findings (DR-24 to DR-27) were fixed in the documents. The test note
gives both parts' stuck-at and at-speed sets side by side and no longer
says that the grade lacks a routed netlist, SDF run or pattern set. The
specification states that both layouts never allocate an in-flight entry
above 3, with the pointer allocation of the next full-layer revision and
its estimate. Run 50's record names the grade's worst path in each mode,
split into port budget, clock, cells and wires, and says that the port
budgets limit a faster grade first. Test results name the set or run that
gives them, and the at-speed set's gaps are listed. The ``tb/pending`` row
of the grade's drop at placement was taken out.

Sign-off
~~~~~~~~

Both parts' bench and power figures were recorded again (run 60), and
``make signoff SIGNOFF_OPTIONS=--release`` ran on a clean clone of fb3398f
(run 61). Both layouts rebuilt byte for byte, and the 850 MHz part gave
SIGNOFF PASS under the release bars, but the grade failed ``gatesim``: its
workload run from the sign-off's third random start stopped when the
bench's host handed out a slot that the reference model still held, and
the RTL bench of both parts failed the same way from some of Verilator's
random starts.

The cause was in the bench and in Verilator (run 62). This release's bench
started the workload's measured window with a timed wait of half a period
after a rising ``clk`` edge and then waited on the next rising edge. Under
Verilator 5.046 the falling edge between them then reaches no process, so
the host's falling-edge process did not take down a request that the
slice had just accepted, and the slice took it a second time. Responses
still matched the model; only a repeated set or replace tripped the
model's slot check. The window now waits on the falling edge at both ends,
and a new edge watch (``tb/kvs_edge_watch.sv``) fails every run in which an
edge of ``clk``, ``ring_clk`` or TCK reaches no process, with a bad case of
its own (``make edge-watch-bad``). The same drop had given the 850 MHz
part's recorded throughput of 988 requests per 1,000 cycles; it reads 987,
as the grade does, and was recorded again. The workload rows left
``tb/pending``. Mutant figures did not move in either draw.

Then ``make signoff SIGNOFF_OPTIONS=--release`` ran again on a clean clone
of 021d365 (run 63) and passed whole in 73.0 minutes. Both layouts rebuilt
byte for byte: release 1.3's DEF 1ce1bbb5 and GDS 98395178, release 1.4's
DEF e7877cfd and GDS bda42212. The 850 MHz part gave SIGNOFF PASS under the
release bars (31 checks) and the grade too (30 checks), every gate-level
run passing from all four starts, and all 25 and 23 of their ``make
signoff-checks`` passed, the at-speed pattern runs among them. The other
figures are those of releases 1.3 and 1.4.

Release 1.4, the 1 GHz grade
----------------------------

Release 1.4 is the grade's first release, at commit eee2a75 (runs 47 to 56).
The grade is the 850 MHz part's function cycle for cycle, laid out afresh
with ``clk`` at 1.000 ns. No RTL change and no added stage was needed. Its
layout keeps release 1.2's floorplan and has its own grid, chains, spares
and last stage:

- the M8 and M9 grid designed from where the current flows, with straps
  along the die edges that the bump rows leave far away, 2.0 um straps and
  M9 straps over the pin channels (run 49), which took the drop at SS from
  11.8 to 9.7 mV on VDD and from 11.0 to 8.5 mV on VSS (runs 48 and 50),
- chains that run east and return west, so that each ends near its
  ``scan_out`` pin on the west edge,
- spare islands laid out by cell area, first where the reach needs them
  (DR-23), with no cell beyond 23.9 um of a spare of any type,
- signal wires kept out of M2 and M3 in the die margins, which had
  overflowed (run 47),
- a timing ECO on the routed base as its last stage (``eco/grade_timing.tcl``).

Sign-off
~~~~~~~~

The grade's layout (run 50) passed the whole sign-off but the record, and
then ``signoff run signoff/kvs_slice_1g.toml --record`` (run 51, commit
2c654fd's record) and ``--release`` (run 52) both gave SIGNOFF PASS, the
latter under the release bars with every figure within the record. The
review draw ``--only mutants --seed 1`` passed (run 53). Every project check
of ``make PART=kvs_slice_1g signoff-checks`` passed on the routed layout
(release 1.2's start check excepted, which is the 850 MHz part's), two of
them after the fixes that run 50 records.

Release 1.3's layout, rebuilt byte for byte on main, was signed off again
with the power corner at SS: ``signoff run signoff/kvs_slice.toml
--record`` gave SIGNOFF PASS at commit cbdf54e (run 54), with 30 checks
passed, ``frozen`` judged against the rebuilt release 1.2, and every figure
as before but the BIST power, now 38.50 mW at SS where the record held
41.34 mW at TT.

``make signoff`` on a clean clone of commit eee2a75 built, signed off and
checked both parts in 61.5 minutes (3,687 s) on the 15-core machine (run
56). It rebuilt release 1.2's start and release 1.3's layout byte for byte,
and the grade's layout byte for byte as run 50 (DEF, GDS and database md5
e7877cfd, bda42212 and 4938975d). Both sign-offs gave SIGNOFF PASS, the
850 MHz part's 19 checks passed in 702 s and the grade's 17 in 689 s. Later
commits change only documents and records.

``make ci`` passed in a clean clone with an empty HOME at commit cbdf54e in
19 minutes 28 seconds, beside a whole sign-off run.

The grade's worst paths, what limits it and what a faster grade would try
next are in ``runs/50_release_1_4.rst`` (section "Worst paths"). The review
of release 1.4 added DR-24 to DR-27 to ``doc/design_review.rst``.

Closed
~~~~~~

- The 1 GHz grade routed at 1.000 ns on release 1.2's floorplan and signed
  off: SIGNOFF PASS on the layout of run 50 with every check but the
  record, which ``--record`` then wrote (run 51, SIGNOFF PASS), and the
  release bars (run 52). Every mode meets setup at SS and hold at FF.
- The static drop judged at SS, 0.63 V, in both configurations
  (``[power] corner = "SS"``), with each part's power, leakage and drop per
  rail at SS beside TT. Release 1.3 meets 2.4% at SS (1.97%), so its grid
  stays.
- The cause of the grade's drop, read from the sign-off's per-segment
  currents: the M8 bump rows next to the feed points, the M7 straps down to
  the die edges that the bump rows leave 35 to 44 um away, and the thin M5
  and M6 mesh in the pin channels. The grid was designed at those causes,
  with a before-and-after table by rail (runs 48 to 50).
- The placement estimate ``make ir-place`` calibrated on the sign-off: it
  reads 1.26 times over on VDD and 1.43 times over on VSS on the grade's
  grid, and 1.36 and 1.69 times over on release 1.2's (runs 49 and 50).
- The grade's spares by DR-23: 58 islands, 812 spares (1.38% of the routed
  cells), no cell beyond 23.92 um of a spare of any type (``make
  PART=kvs_slice_1g check-spares``, which holds the reach for the grade).
- The grade's test: 16 chains of 755 to 756 flops stitched by placement with
  2 lockup latches, each ending near its ``scan_out`` pin, scan shift and
  all 2,479 stuck-at patterns through the routed netlist's chains without
  delays, BIST at 1.0 ns on the routed netlist with SS and FF delays, every
  macro passing and an injected fault located by macro, address and bit,
  stuck-at coverage and the pattern set (run 50).
- The test note covers both parts: chain tables and TEST bit 0 generated
  from each part's chain list, IDCODE and ID, the TAP instructions, the BIST
  readout timing at 850 MHz and 1 GHz, and how long ``scan_en`` must settle
  low before the first capture pulse (one shift period, 10 ns), held by the
  procedure's capture step. The 850 MHz part's TEST bit 0 is flop 128 of
  chain 5. The note had given chain 6, position 526, a position from
  release 1.1.
- The grade's hand-off views with ``make views`` and ``make views-check``
  (own folder and listed differences), and the integration notes on how the
  two parts differ and how each is built.
- Every project check of ``make signoff-checks`` on the grade's routed
  layout, release 1.2's start check excepted, which belongs to the 850 MHz
  part.
- The 850 MHz part at the release commit: ``make check-start`` byte for byte
  and its sign-off with the power corner at SS (run 54).
- ``make signoff`` builds, signs off and checks both parts from a clean
  checkout (run 56).

Release 1.3, STATUS bit 4 by metal
----------------------------------

Release 1.3 of the 850 MHz part, at commit d18dbf9, is a change of metal and
vias alone on release 1.2's routed layout. It adds STATUS bit 4, "BIST
failed", so that whatever polls STATUS over the control ring learns the
outcome of a BIST run without a test controller on the TAP (DR-22), and it
moves the revision to 2 (IDCODE 0x24B56001, ID 0x4B565302). The edit wires
61 of the 770 spare cells into the new bit and moves four revision pairs. No
cell is added, removed, resized or moved, the clock trees and supply layers
stay, and the masks M1 to M7 and V1 to V6 change (run 37).

Sign-off
~~~~~~~~

``signoff run signoff/kvs_slice.toml --release`` gave SIGNOFF PASS under the
release bars at commit d18dbf9 (run 40), with 31 checks passed and its
figures within the record that ``--record`` wrote at commit baaf02b (run
39). ``make signoff`` on a clean clone of commit 5e1d93b rebuilt release
1.2's layout and the edit byte for byte (the DEF, database and GDS of run
37), gave SIGNOFF PASS and passed all 19 project checks in 45 minutes on the
15-core machine, with other runs beside it (run 37). ``make ci`` passed in a clean
clone with an empty HOME in 8.1 minutes at commit dcb1081 and in 9.8
minutes at d18dbf9.

After the testbench changed to serve the 1 GHz grade, ``make check-start``
and ``make final`` rebuilt release 1.2's start and release 1.3's layout byte
for byte, and ``signoff run signoff/kvs_slice.toml`` gave SIGNOFF PASS on it
at commit 33bab15 (run 46), with 31 checks passed and every figure as
recorded.

Not checked on the edited layout: the open ATPG package, and delay faults.

Closed
~~~~~~

- STATUS bit 4 and revision 2 by a metal-only edit of release 1.2's layout,
  signed off as the release with ``frozen`` judged (runs 37 to 40).
- The rebuilt start compared with release 1.2's DEF, database and GDS, with
  a bad case built otherwise (``make check-start``, ``check-start-bad``).
- The spares that the edit uses listed as used from its own list, and every
  other spare still checked as tied (``make check-spares``, 14 bad cases).
- The testbench checks bit 4 at both values over the ring in the
  mbist_fault, mbist_all and bist_reset runs, with an empty-mask run, and the
  new IDCODE and ID in the tap and ring runs.
- The review draw ``--seed 1`` on the release (run 38).
- Stuck-at coverage, the pattern set and its shift through the routed
  netlist's chains on the edited netlist (run 36), and the views and their
  check on the edited layout.
- The 1 GHz grade's preparation: its limits in the lock, its own IDCODE and
  ID under ``KVS_GRADE_1G`` with the 850 MHz netlist unchanged (``make
  check-start``), the testbench serving both parts with its sign-off of
  sources, bench, coverage and mutants passing for both, the grade's design
  file and configuration, one flow for both parts (``PART``), and its trial
  placement with a round of fixes (run 41).
- Release 1.3 signed off again with that bench, on its layout rebuilt byte
  for byte (run 46).

Release 1.2, spares and revision bits
-------------------------------------

Release 1.2 of the 850 MHz part, at commit b65288d, keeps release 1.1's
function and register values and makes the layout ready for a change of
metal and vias only. It adds 55 islands of spare cells (770 gates and flops,
inputs on tie cells, outputs open) spread over the logic, a revision that
metal alone can set in the IDCODE version and the ID register's bits 7:0
(DR-18 and DR-19), and a rehearsal of the metal-only ECO on the routed
database (run 29, not released).

Sign-off
~~~~~~~~

``signoff run signoff/kvs_slice.toml --release`` gave SIGNOFF PASS under the
release bars at commit b65288d (run 32), with 30 checks passed and its
figures within the record that ``--record`` wrote at commit fc24d16 (run
31). ``make signoff`` on a clean clone rebuilt the same layout byte for byte,
gave SIGNOFF PASS and passed every project check in two runs on an idle
15-core machine, in 37 minutes (commit cf8343a) and in 69.5 minutes, of
which the checks took 13 and 28 minutes, and ``make ci`` passed in a clean
clone with an empty HOME in 7.6 minutes (run 30).

Its stuck-at coverage on the block's logic is 90.70% fault coverage and
98.62% test coverage, with the spares' faults on a line of their own. The
compacted set of 2,498 patterns takes 18.92 ms at 100 MHz shift, needs no
masking, and every pattern passes through the routed netlist's 16 chains
with no mismatch (run 34).

Closed
~~~~~~

- Spare cells: 55 islands placed from the macro boxes after global
  placement, inputs on the island's tie cell, outputs open, gates kept
  through every stage, spare flops hung on the ``clk`` tree's leaves.
  ``make check-spares`` lists them from the DEF and fails on a DEF without
  them, an untied input, a loaded output or a flop off the clock, with ten
  bad cases (run 30).
- The revision bits, kept through synthesis and layout, each pair side by
  side, read as IDCODE 0x14B56001 and ID 0x4B565301 by the tap and ring runs
  of the testbench and by ``make check-spares`` from the DEF.
- The ECO stage on a routed database (``make eco-trial``): read the database
  and the sign-off's parasitics, edit, route incrementally, fill, write the
  DEF and GDS. Its trial sets revision bit 1 and wires a spare XOR, inverter
  and flop into a registered parity, and its own sign-off configuration's
  ``frozen`` check passes on it and fails on a trial that adds a cell (run
  29).
- The shift timing of the 1,888 shadow flops, with the timer fault that left
  them untimed reproduced and worked around in the shift constraints (runs
  28 and 30, DR-20).
- The compacted stuck-at pattern set of 1.2 in a tester's form, every
  pattern shifted through the routed netlist's chains with no mismatch, and
  a sample with routed delays (run 34).
- The clock tree's spread within its derived 40 ps on the sign-off's
  extraction, and route usage under 90% in every region and layer (run 30).
- The views' check for 1.2, with every shift port compared with flat timing
  (``doc/integration.rst``).

Release 1.1, macro bypass
-------------------------

Release 1.1, at commit b8413ee, adds a macro bypass for scan capture. With
``scan_mode`` high and register TEST bit 0 at 1, each macro wrapper answers
as a one-word memory, so one capture controls the logic behind the 12
macros and observes every macro input, with no unknown at any chain output
(``doc/spec.rst``, "Macro bypass"). Release 1.0's scan test left that logic
untested (DR-11), at 55.2% stuck-at coverage (run 10).

Sign-off
~~~~~~~~

``signoff run signoff/kvs_slice.toml --release`` gave SIGNOFF PASS under the
release bars at commit b8413ee (run 24), with 30 checks passed and its
figures within the record of ``runs/signoff.csv``. The project's checks
passed on the routed netlist and DEF of the same layout, one at a time in
about 60 minutes, and ``make ci`` passed in a clean clone with an empty HOME
in 8.5 minutes.

Its stuck-at coverage is 90.71% fault coverage and 98.83% test coverage
(run 21). The compacted set of 2,562 patterns takes 19.40 ms at 100 MHz
shift, needs no masking, and passes on the routed netlist.

Closed
~~~~~~

- The macro bypass, its test logic and tests: the scan bypass run of the
  testbench with three broken copies, the shadow watch that fails if a
  shadow register moves in service (``make bench``), scan capture through
  the macros with the select at 0 (run 9), no unknown in capture.
- The compacted stuck-at pattern set in a tester's form, every pattern
  shifted through the routed netlist's chains with no mismatch, and a sample
  with routed delays (run 21).
- The clock tree's spread within its derived 40 ps on the sign-off's
  extraction, by a clock trim after the tree repairs and threshold swaps of
  clock leaves on the routed layout (run 20).
- Route usage under 90% in every region and layer, with the TAP, BIST and
  ring node placed where the specification says (runs 18 and 20).
- The views' check for 1.1, with the cause of release 1.0's 36 ps shift hold
  gaps found in the check itself (``doc/integration.rst``).
- The test procedure on the routed netlist with routed delays: a timing
  check at ``u_tap.instruction[3]`` came from zero-delay reset arcs in the
  SDF and TAP edges outside the constraints, both fixed (run 11).
- The equivalence proof in CI, which takes the synthesis stages as hints
  (run 22).

Release 1.0
-----------

Release 1.0 is the first release, at commit c750037.
``signoff run signoff/kvs_slice.toml --release`` gave SIGNOFF PASS under the
release bars there (run 17), with 30 checks passed, nothing open, and its
figures within the record of ``runs/signoff.csv``. The project's checks
passed on the routed netlist and DEF of the same layout (``make
signoff-checks``), and ``make ci`` passed in a clean clone with an empty
HOME in 13.5 minutes.

Closed
~~~~~~

- Timing by path group for every mode, the worst functional ``clk`` path
  and the clock tree's skew cause and fix (run 13). The tree's 30 ps target
  is not reached, the specification derives the 40 ps that hold needs, and
  ``make check-clocks`` fails above it.
- Route usage under 90% in every region and layer (``make route-usage``).
  Wider bucket channels were tried and dropped (run 14).
- The bucket lock bound, measured on the RTL and the routed netlist by a
  testbench monitor, which fails at a limit of 6 in its bad case.
- Scan capture through the macros (run 9), the test note's procedure on the
  routed netlist with and without routed delays (run 11), and the note's
  chain tables generated from the layout.
- Hand-off views with an integration check against flat timing
  (``doc/integration.rst``).
