kvs_slice design
================

The slice holds one shard of the hot-key index of the cache-server offload
chip. The chip has eight slices. Each one sits in a strip between the request
parser and the response builder, takes get, set, replace and delete requests
from the parser, and answers each one in request order. A miss is answered
like any other request, and the host then goes to DRAM. The slice is built
flat in ASAP7 as one level, ``kvs_slice``, with 12 fakeram macros and about
50,000 placed instances, and runs at 850 MHz. A 1 GHz grade of the same
design is described in the last section (The 1 GHz grade).

What you see at the ports and registers is specified in the interface
specification (``interface.rst``), and its tables are not repeated here. The
test note (``test_note.rst``) gives the scan chains and the BIST readout, and
the integration notes (``integration.rst``) give what the parent must provide.

Data flow
---------

A request enters the ingress queue, is hashed into a bucket index and a 16-bit
hash tag, checks its bucket lock, reads its bucket row, reads or writes one
item in the item store, compares the stored key with its own and writes the
outcome back. One request moves through each stage per cycle. The pipeline
keeps request order, and responses leave in that order.

The bucket table is four single-ported 256x128 banks (B0 to B3). A row holds
the four ways of one bucket, and bucket index bits 1:0 select the bank. The
item store is four 256x256 key macros (K0 to K3) and four 256x64 metadata
macros (M0 to M3), together 1,024 items, and slot bits 1:0 select the macro
pair. The macros have no write mask, so every write replaces a whole word.

=====  ============  ==================================================================
Stage  Unit          Work in one cycle
=====  ============  ==================================================================
S0     ingress       4-entry queue of 352-bit requests, ``req_ready`` from a flop
S1     hash          zero the key bytes beyond the length, CRC32C of each 64-bit chunk
                     beside its ingress columns, check length and opcode
S2     hash          fold the chunk CRCs into bucket index, hash tag and eviction way,
                     compare the bucket index with all in-flight entries
S3     issue         finish the lock check, check bank buffer and response room,
                     allocate an in-flight entry for a writer, present the bank read
S4     bucket        merge bank data with forwarded rows in the first cycle, compare the
                     four ways, pick the candidate, the free way or the eviction way
S5     item store    present one access to the key and metadata macros of a slot
S6     key compare   compare the 256-bit key beside each key macro, send back the match
                     bit and metadata
S7     write-back    decide the outcome, push the updated row into the bank write buffer,
                     count, build the response
S8     response      8-entry response queue, ``rsp_valid`` from a flop
=====  ============  ==================================================================

Reads are presented in one stage and their data is used in the next. The bank
address leaves S3 on the edge that moves the request into S4, and the bank
output is valid during S4. The item-store address leaves S5 on the edge into
S6, and the key and metadata are valid during S6. The fakeram output is not
held after the cycle that follows an access, so a consumer takes its data
in that cycle or keeps it in a register.

Ingress and hash
~~~~~~~~~~~~~~~~

The ingress queue and the key pipeline sit in the band above the macro row,
directly below the request pins, so the 256-bit key does not cross the strip
sideways. S1 zeroes the key bytes at and beyond the key length and computes a
partial CRC of each 64-bit chunk next to that chunk's columns. S2 folds the
four partials with the length byte into the CRC32C of the interface
specification and takes bucket index, hash tag and eviction way from it.

A request with a key length of 0 or above 32 is an error request. It passes
through the pipeline without a lock, a bank read or an item access, and S7
answers it with status error.

Issue and in-flight table
~~~~~~~~~~~~~~~~~~~~~~~~~

The in-flight table has ``INFLIGHT_ENTRIES`` entries (16, legal 12 to 24),
each a valid bit and a 10-bit bucket index. S2 compares its bucket index with
all entries. S3 then ANDs the registered match vector with the entries that
are still valid and not held by the request in S6, and adds one direct compare
with the request in S4, whose entry was allocated after S2 compared. This keeps
the lock check to one cycle.

S3 issues a request only when all of these hold:

- no valid entry holds its bucket, apart from one whose holder is in S6,
- for a set, replace or delete, the bank write buffer rule below allows it,
- fewer than eight requests are past issue and not yet taken at the response
  port,
- no freeze is in progress.

Eight is the depth of the response queue, so the back end (S5 to S8) never
waits for ``rsp_ready``. With ``rsp_ready`` held low the slice fills up with
eight requests past issue, three in S1 to S3 and four in the ingress queue, 15
in all, and then holds ``req_ready`` low.

A set, replace or delete allocates an entry as it issues. The entry is valid
from the issue edge to the edge that moves its holder from S6 to S7, and the
S6 stage register carries its entry number so that the lock check can ignore
it. At most three entries are live (the holders in S4, S5 and S6), so a full
table is a defended case only.

The entry count moves the total size by under 1%. The first synthesis came
within the planned size (see Size), so ``INFLIGHT_ENTRIES`` stays at 16, the
middle of the legal range. At the trial placement the lock compare into the
S3 match register has 73 ps of setup slack with ideal clocks, and no other
issue-stage path is among the 20 worst.

When S3 holds a request that does not issue, S0 to S2 hold their contents
through clock gates, so the stall does not fan out to 2,000 flop enables.

Every layout of either part has a known weakness in allocation. S3 takes the
lowest free entry, and at most three entries are live when it allocates, so it
never allocates above entry 3. Entries 4 to 15, with their bucket registers
and comparators, never serve a request. The function is correct, but no
testbench run reaches those entries, so mutants in them survive (survivors 8
and 18 of the review draw in run 23, 8 and 19 of those in runs 38 and 53), and
twelve of the 16 entries buy nothing (DR-25).

A later full-layer revision is to allocate by a pointer. A 4-bit register
names the next entry and steps by one, from 15 back to 0, each time a writer
issues. A writer issues only when the entry under the pointer is free, takes
the pointer as its entry number, and sets the entry that the pointer's
decode selects. The pipeline keeps request order, so entries free in the
order in which they were taken, and with at most three live the entry under
the pointer is always free. No writer then waits for the pointer, and every
entry serves in turn. The search for the lowest free entry also leaves
the issue path: the entry number comes straight from a register, and the
free test reads the one valid bit that the pointer selects in place of an OR
over all 16.

The effect below is an estimate, counted from the RTL (``rtl/kvs_issue.sv``)
and not built. The issue unit has 1,766 cells with 589 flops in the grade's
synthesis and 1,763 in the 850 MHz part's (``synth_by_unit.txt`` of each
build).

=====================================  ============================================  ==============
Part of the change                     Cells                                         Estimate
=====================================  ============================================  ==============
Lowest-free search, removed            16-entry priority search, 4-bit encoder of    about -30
                                       its result, OR of the free bits
Pointer, added                         4 scan flops, a 4-bit increment with its      about +15
                                       enable and reset
Decode and free test, added            4-to-16 decode, 16-to-1 select of the valid   about +35
                                       bits
Net                                    about 1% of the issue unit, under 0.1% of     about +20
                                       the grade's 40,705 logic cells
=====================================  ============================================  ==============

The worst S2 to S3 lock check path runs from the hash stage through the
fold of the bucket index and its compare with each entry into the match
register: ``u_core.u_hash.s2_chunk_crc[32]`` to
``u_core.u_issue.s3_match[3]`` at +101.3 ps in the grade (func mode at SS,
run 52) and ``s2_chunk_crc[4]`` to ``s3_match[5]`` at +180.1 ps in the
850 MHz part (run 46). The pointer leaves that compare as it is, so the
estimate for this path is no change beyond what a new layout moves. Into the
same register, and into the table's valid bits and bucket enables, the
allocation then ANDs the issue decision with a decode of a register in
place of the search's result, which has more gate levels. Those endpoints
are worst from the S6 holder's entry number, not from the search
(``table_valid[4]`` at +165.8 ps and ``table_bucket[4]`` at +169.2 ps in the
grade, run 52), so their slack is not expected to move either. The change is
for a new full-layer layout of either part, and it must pass the pipeline and
workload runs, ``make lock-bound`` and ``make model`` with the lock-wait
counts unchanged, and a review draw that catches survivors 8 and 19.

Bucket lookup
~~~~~~~~~~~~~

In its first cycle S4 merges the bank row with newer copies of that row,
newest first. The newest is the row that S7 writes back in the same cycle,
then the entries of the bank write buffer for the same row, and last the bank
output. The merged row is kept in a register, and a frozen S4 uses that
register rather than merging again. S4 then compares the four ways with the
request's hash tag and length, and picks the candidate, the lowest free way or
the eviction way as the outcome table of the interface specification requires.

Item store
~~~~~~~~~~

Each request uses the item store in S5 as follows.

=========  =========================================================
Request    Access in S5
=========  =========================================================
get        read the candidate's key and metadata
delete     read the candidate's key and metadata
set        write key and metadata at the request slot, no read
replace    write key and metadata at the request slot, read the candidate
error      none
=========  =========================================================

A get, delete or replace without a candidate makes no access. A set never
reads the old key and writes its slot at once. A set with a candidate
therefore takes that way over whether or not the stored key matches, and a
different key with the same hash tag and length is dropped there. Only a set
with no candidate and no free way evicts, and only such a set is counted as an
eviction.

A replace writes its slot speculatively, whether or not the key will match,
because the host gives it a free slot. When the request slot and the candidate
lie in different macros, the write and the read go out in the same cycle. When
they lie in the same macro, S5 writes the request slot in its first cycle and
reads the candidate in the second, so the read data is valid when the replace
enters S6. The second cycle is a freeze (see Locks and forwarding), S6
receives a bubble, and S7 and S8 go on. A failed replace leaves no way
pointing at its slot, and the response returns the slot to the host, so the
speculative write is harmless.

S6 compares the stored key with the request key in a comparator beside each
key macro. Only the match bit and the 64-bit metadata travel back to the
central column.

Write-back and response
~~~~~~~~~~~~~~~~~~~~~~~

S7 decides the outcome, updates the counters and builds the 96-bit response.
It pushes the updated row into the bank write buffer only when the bucket
changes, which is for every set, a replace that hits and a delete that hits.
S8 queues responses in 8 entries.

Locks and forwarding
--------------------

Every request checks its bucket at S3. A set, replace or delete holds its
bucket from issue until it leaves S6, and a request on a locked bucket waits
at S3. The lock check ignores a holder that is in S6. A follower that issues
in that cycle is in S4 while the holder is in S7, and S4 takes the holder's
row from the S7 forward. A follower thus cannot read a bucket older
than the holder's write. A holder in S4 or S5 has not yet decided its row, so
it still blocks. The release at S6 is safe only with the S7 forward, and the
bucket pipeline model fails without it.

A freeze holds S3 and S4, and S3 does not issue. S0 to S2 move on only into an
empty S3. The bank output, the write buffers and S7 move on. If S4 merged in
the cycle it advances, a frozen get behind a set on the same bucket would miss
the row the set had just written, because the row can drain from the buffer or
leave S7 during the freeze. For this reason S3 presents its bank read only in
the cycle in which it advances, presenting it again after a freeze, and S4
merges only in its first cycle and holds the result.

A request waiting at S3 presents no bank read. A waiting read would hold the
bank port, and a writer waiting for room in that bank's buffer would then wait
for ever, because the buffer drains only in cycles without a read.

Lock bound
~~~~~~~~~~

Count the cycles of a lock inclusively, from the issue cycle at S3 to the
write-back cycle at S7. Without a freeze the holder is at S7 in cycle 5. Each
freeze that the holder sits through in S4 or S5 adds one cycle, and only two
can fall inside a lock: one by the request ahead while the holder is in S4,
and one by the holder itself when it is a same-macro replace. A freeze by the
request in S5 in the issue cycle also stops the issue, so it falls before the
lock. A lock therefore lasts at most 7 cycles, one under the specification's
limit of 8, and the bucket pipeline model reaches exactly 7.

Bank write buffers
------------------

A bank has one port, and reads have it. Each bank has a 4-entry write buffer
that takes the rows S7 writes back and drains one entry into the bank in each
cycle without a read of that bank, freezes included.

S3 issues a set, replace or delete only while the buffered rows of its bank
plus the sets, replaces and deletes to that bank in S4 to S7 are fewer than
the 4 entries of the buffer. A writer that writes nothing (a replace or
delete that misses) holds its place until it leaves S7. The sum is kept as
one counter per bank, raised at issue and lowered at each drain and when a
writer that writes nothing leaves S7. Each writer ahead pushes at most one
row, and the buffer only shrinks otherwise, so the push at S7 always finds
room, even in a cycle in which the buffer drains.

Counting the buffered rows alone is not enough. Writers already past S3 push
later, while gets behind them hold the bank port, and the buffer overflows.
The bucket pipeline model showed this case.

Bucket clear
~~~~~~~~~~~~

After ``rst_n`` is released and after each BIST run, the clear sequencer
writes zeros to row 0 to 255 of all four banks at once, which takes 256
cycles. ``req_ready`` stays low meanwhile. The write buffers are empty at that
point, since the reset clears them and BIST starts only after they drain. The
item store is not cleared, because no way points into it after the clear.

Throughput
----------

The slice accepts one request per cycle except for three stall causes. The
budget below uses the workload of the goal: get 60%, set 25%, replace 5%,
delete 10%, keys drawn uniformly from 1,024 distinct keys, and ``rsp_ready``
always high.

Two requests fall in one bucket with probability 2,047 / 1,024\ :sup:`2` =
1.95 x 10\ :sup:`-3`. This counts the same key (1/1,024) and two different
keys that hash to one bucket, and follows from the expected sum of the squared
bucket loads, N + N(N-1)/B with N = B = 1,024. In steady state a key is
present with probability 25 / (25 + 10) = 0.714, since a set makes a key
present, a delete removes it, and gets and replaces leave it as it is.

Same-bucket waits
   The two requests ahead of a request at S3, in S4 and S5, are each a writer
   with probability 0.4 and on the same bucket with probability
   1.95 x 10\ :sup:`-3`. A match in S4 costs 2 cycles and a match in S5
   costs 1, so the loss is 0.4 x 1.95 x 10\ :sup:`-3` x (2 + 1) = 2.3 cycles
   per 1,000 requests. If holders in S6 and S7 blocked as well, the same sum
   over 4 + 3 + 2 + 1 cycles would give 7.8.

Replace double cycles
   A replace costs one cycle when a candidate exists and lies in the same
   macro as the request slot. With the host's slot bits 1:0 independent of the
   candidate's, the loss is 0.05 x 0.714 x 1/4 = 8.9 cycles per 1,000
   requests.

Full bank write buffers
   A bank takes 0.25 + 0.05 x 0.714 + 0.10 x 0.714 = 0.357 row writes per
   cycle spread over four banks, so 0.089 per bank, and can drain in the 0.75
   of cycles that do not read it. Its occupancy reaches k entries
   with probability about 0.12\ :sup:`k`. A writer at S3 (probability 0.4)
   waits when the occupancy plus the writers to its bank in S4 to S7 (each
   stage 0.1) reaches 4. That sum reaches 4 with probability about
   1.8 x 10\ :sup:`-3`, and a wait lasts about 1.3 cycles, so the loss is
   about 0.9 cycles per 1,000 requests.

=========================  ===================  =====================
Stall cause                Estimate per 1,000   Budget per 1,000
=========================  ===================  =====================
Same-bucket wait           2.3                  3
Replace double cycle       8.9                  10
Full bank write buffer     0.9                  2
Total                      12.1                 15
Requests per 1,000 cycles  988                  985
=========================  ===================  =====================

The specification's goal is 980 requests per 1,000 cycles, so the budget
leaves 5 in hand. Even without the release at S6, a same-bucket loss of 7.8
would bring the total to 17.6 and the rate to 983. The replace loss assumes a
warm table. From a cleared table fewer keys are present, so fewer replaces
take two cycles. The workload run of the testbench measures the rate and
prints the stall cycles of each cause, so you can hold each cause against its
budget.

Counters and control ring
-------------------------

Counters
~~~~~~~~

The 13 counters of the interface specification are 40 bits wide and live in
the central column in the ``clk`` domain. S7 updates them in request order.
The eviction counter counts sets with no candidate and no free way, and a set
that takes over a candidate's way counts as a store only. The stall counters
count cycles at S3 and at the two ports. A read of a low word copies the high
8 bits into the one snapshot register, which the following high-word read
returns.

Ring node
~~~~~~~~~

The ring node runs in the ``ring_clk`` domain and is placed over the west
macro group (see Macro row). It registers each incoming flit and forwards it
one cycle later, decrementing the hop count of a request. A request with hop
count 0 is taken off the ring into an 8-entry request queue. Responses wait in
an 8-entry response queue and go out in the first cycle in which the node
forwards nothing. The controller keeps at most eight requests outstanding (its
3-bit tag), so neither queue can overflow. Each queue needs exactly one entry
per controller tag, and the ring node model overflows with one entry fewer.
The flit layout and register map are in the interface specification. The ring
output is registered in the ring node, so the 49 output wires cross the strip
to the east edge.

The head of the request queue crosses to ``clk`` through a four-phase
handshake. The ring side starts a transfer only while it sees the acknowledge
low. It holds address, kind and data stable and raises its request. The core
side synchronizes the request, performs the register access, holds the read
data and raises its acknowledge. The ring side synchronizes the acknowledge,
takes the data into the response queue and drops its request, and both sides
then return to idle. The interface specification gives the access time, and
the held buses are bounded by the crossing delay given under Crossings.

The core side's read-data register and the ring side's request registers
have no reset. The other side can still act on a synchronized acknowledge or
request after a reset, and must then find the data of that transfer, not a
cleared value.

Memory BIST and TAP
-------------------

Memory BIST
~~~~~~~~~~~

A March C- sequencer in the ``clk`` domain at the north-east corner of the
central column runs the six elements of the interface specification (numbered
0 to 5) on all selected macros at once at 850 MHz. All macros have 256 words,
so one address counter serves all 12, and the run takes 10 operations x 256
addresses = 2,560 cycles plus the pipeline latency. The sequencer broadcasts
address, operation, data polarity and element number.

Each macro sits in a wrapper with its own BIST collar. The collar contains
input multiplexers, a comparator on the read data, and a 20-bit result record
(pass, first failing address, lowest failing bit of that word, March element).
The collar registers the expected polarity, address and element of a read so
that they meet the read data in the next cycle. The first mismatch loads the
record, and later mismatches leave it unchanged. Read data never leaves the
collar in BIST, only the records do, so the strip carries a few broadcast bits
per macro rather than 1,792 read-data bits.

BIST runs in this order:

1. The TAP's start pulse crosses into ``clk`` through a synchronizer, and its
   rising edge reaches the sequencer two or three ``clk`` cycles after its TCK
   edge. There it sets busy and takes the mask from the TAP, unless busy is
   still high, in which case the start is ignored. The run keeps the mask it
   started with.
2. The sequencer enters HOLD, and ``req_ready`` falls one cycle later. HOLD
   lasts until the ingress queue, S1 to S7, the bank write buffers and any
   bucket clear are empty. A request that the port takes in the cycle in
   which the sequencer would leave HOLD keeps it in HOLD until that request
   has passed write-back. Responses already queued leave as usual.
3. All 12 records are cleared, so a macro left out of the mask reads all 20
   bits 0. The selected macros run March C-.
4. Busy falls and done rises. The clear sequencer clears the bucket banks, and
   ``req_ready`` rises after it.

In RTL simulation of an idle slice, done rises 2,572 ``clk`` cycles after the
start bit (2,560 operations, the start synchronizer, the record clear and the
collar pipeline).

STATUS bit 4 (BIST failed) is decoded in the ``clk`` domain from done and the
12 records. It is high while done is high and any record has pass 0 with a
nonzero March element. A macro outside the mask keeps a record of zeros,
whose element is 0, so an empty mask and a faulty macro left out of the mask
read 0. A failing read always has an element of 1 to 5, because element 0
only writes. The RTL has the bit, which release 1.3 added to the layout of
release 1.2 by a metal change from spare gates (see A read bit by metal).

You read the results by shifting BIST_RESULT out bit 0 first. Valid, busy
and two zero bits come first, then the 20-bit records of macros 0 to 11 (K0 to
K3, M0 to M3, B0 to B3) in that order, laid out as the interface
specification gives.

Done and busy cross back to ``tck`` through two-flop synchronizers, so the TAP
sees them two or three TCK edges after the core. For one TCK cycle after a
start the TAP reports busy 1 and done 0 itself, because its synchronizer still
holds the previous run's done. BIST_RESULT loads the records only while the
synchronized done is high, and the records change only between a start and
done, so their crossing needs no handshake. The records are not reset by
``rst_n``. A core reset during readout leaves them as they are, while done and
the sequencer clear. A ``rst_n`` during a run aborts it with busy and done
low.

TAP
~~~

The TAP follows the IEEE 1149.1 state machine with a 4-bit instruction
register and offers IDCODE, BYPASS, BIST_CTRL and BIST_RESULT. The codes, the
IDCODE value and the register layouts are given in the interface
specification. The block has no boundary register.

The state register, the instruction register, the BIST start bit and the TDO
flop are asynchronously reset flops (DFFASRHQNx1) reset by ``trst_n``. The
TAP is in Test-Logic-Reset with the start bit clear and TDO low as soon as
``trst_n`` falls, without a TCK edge, and leaves Test-Logic-Reset on the
first TCK edge after release with TMS low. The other ``tck`` registers are
scan flops that reset in Test-Logic-Reset.

The start bit and the mask are applied on the rising TCK edge that leaves
Update-DR with BIST_CTRL selected. The start bit clears itself on the next
rising edge, so it is high for one TCK period (20 ns, 17 core cycles). A start
cannot stay high, with TCK running or stopped, and a core reset after a run
cannot start BIST again. TDO is driven from a falling-edge flop.

Clocks and resets
-----------------

=============  ==========  ========  ============================================
Clock          Frequency   Period    Source
=============  ==========  ========  ============================================
``clk``        850 MHz     1.176 ns  south edge centre, core and BIST
``ring_clk``   200 MHz     5.0 ns    west edge, ring node
``tck``        50 MHz      20.0 ns   west edge, TAP
=============  ==========  ========  ============================================

The three clocks are asynchronous to each other. Timing is closed in four
modes: ``func``, ``shift`` (every clock at 10 ns from the tester),
``capture`` (at-speed capture) and ``bist``. The macro clock pins hang on the
``clk`` register tree. ``clk`` enters at the south edge centre so that the
tree is symmetric over the two macro groups.

Reset synchronizers
~~~~~~~~~~~~~~~~~~~

``rst_n`` and ``ring_rst_n`` each pass through a reset synchronizer in their
own domain. It samples the reset with two flops, so assertion and release are
both synchronous, and its clock must run during reset. The synchronized reset
first clears the output flops of the domain (``req_ready`` and ``rsp_valid``
for ``clk``, ``ring_out_valid`` for ``ring_clk``), and a third flop in the
synchronizer resets the logic behind them one edge later. The outputs thus
fall on the third or fourth edge after the reset falls, and the logic resets
on the fourth or fifth. A transfer that completes on the edge where
``req_ready`` falls is taken by live logic and then lost with the rest of the
requests in flight. No port accepts a transfer while the logic behind it is in
reset. Release takes the same path, so the logic stays in reset for the
asserted length plus or minus one cycle.

ASAP7 scan flops have no asynchronous reset, so all other flops reset
synchronously from its domain's synchronized reset. With ``scan_mode`` high
the synchronizer outputs take ``rst_n`` and ``ring_rst_n`` straight from
their pins.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

The interface specification states what each reset does alone. The lengths
below are the shortest that clear everything the reset must clear.

``rst_n`` must outlast a BIST start pulse that began just before the reset
took effect, plus the start synchronizer, so that the pulse has gone when the
core leaves reset. It must also last until both stages of the ring side's
acknowledge synchronizer show the acknowledge low. A shorter reset can let the
core serve the pending ring request again while the ring side takes the
reset's low acknowledge as the end of the transfer. The ring side then takes
the repeat's acknowledge as the answer to its next request, which is never
executed. The repeated access itself is harmless.

=====================================================  ==========  =================
Item                                                   ns          ``clk`` cycles
=====================================================  ==========  =================
Reset takes effect after ``rst_n`` falls               5.9         5
Start pulse, one TCK period                            20.0        17
Start synchronizer                                     3.5         3
Longest BIST start need                                29.4        25
Ring side's synchronizer shows the acknowledge low     20.0        17
(at most 4 ring cycles)
Longest ring handshake need, with reset latency        25.9        22
Specified minimum                                      75.3        64
=====================================================  ==========  =================

The specified 64 cycles are over twice the longest need. At a TCK slower than
50 MHz the start pulse is longer. The length still covers a pulse of up to
about 65 ns (TCK down to about 15 MHz). With a slower TCK, leave one TCK period
between a start and a core reset.

``ring_rst_n`` must last until the core side has seen the ring side's request
low in both synchronizer stages and has dropped its acknowledge. Otherwise the
node leaves reset while the core still acknowledges an abandoned transfer, and
the next transfer takes that acknowledge.

=====================================================  ==========  =================
Item                                                   ns          ``ring_clk`` cycles
=====================================================  ==========  =================
Ring side drops its request (5 ring edges)             25.0        5
Core side sees it low and drops the acknowledge        4.7         1
(about 4 ``clk`` cycles)
Longest need                                           29.7        6
Specified minimum                                      80.0        16
=====================================================  ==========  =================

On release the node's reset synchronizer holds the logic for three or four
more ring edges, in which the acknowledge synchronizer reads the dropped
acknowledge. After release the controller stays silent for 8 ring cycles,
which outlasts the node's reset synchronizer, so that no flit reaches a node
still in reset.

Both figures assume that ``clk`` and ``ring_clk`` both run during either
reset, because the other side of the handshake must see the reset side's
signal fall.

The ring reset also sets the lowest ``clk`` frequency. The core side needs up
to four ``clk`` cycles, three for its request synchronizer and one to drop
the acknowledge, and they must fit in the 55 ns that the specified 80 ns
leave after the ring side's 25 ns. The ``clk`` period must therefore be
13.75 ns or less. At 80 MHz the need is 75 ns, and the one ring cycle left
covers the two crossing delays.

The BIST start pulse sets a lowest ``clk`` frequency relative to TCK. The
pulse is one TCK period long, and the first flop of the start synchronizer
must sample it on at least one ``clk`` edge with setup and hold met. The
pulse can arrive up to one crossing bound (1.176 ns) shorter than the TCK
period, and the flop's setup and hold take at most 0.15 ns at SS, so the
``clk`` period must be at most the TCK period less 1.35 ns. At TCK 50 MHz
that is 18.65 ns, or 1.07 times the TCK frequency. If no ``clk`` edge samples
the pulse, no run begins, and the next poll reads the previous run's done and
records, because the TAP hides done for one TCK cycle only.

``clk`` must therefore run at 80 MHz or more and at least 1.1 times the TCK
frequency.

``trst_n`` acts asynchronously on the TAP state, the instruction register,
the start bit and TDO, and needs only the flops' minimum pulse width, which is
far below a nanosecond. The specified 20 ns is one TCK period. Its release
must meet recovery and removal against the next rising TCK edge.

When several resets assert together, each domain behaves as it does alone, and
the four-phase handshake returns both of its sides to idle in any order of
release.

Crossings
~~~~~~~~~

Every signal between domains either passes a two-flop synchronizer behind a
wrapper or is held stable while a synchronized control signal crosses. The
held buses are the ring handshake's address and data in both directions, the
BIST mask and the result records. Each crossing path is bounded by one core
period (1.176 ns), which is shorter than the two-flop latency of the fastest
receiving clock, so the held data has settled before the receiver samples it.
The two-flop synchronizers have no reset and follow their input while their
clock runs, during reset as well.

Clock trees
~~~~~~~~~~~

Each clock has one tree from its pin, built after the stitched placement with
a skew target of 30 ps, from BUFx8 and BUFx12f buffers under a BUFx16f root.
The macros' clock pins are taken off their nets while the trees are built and
hung on the ``clk`` register tree afterwards, so that they are clocked with
the registers around them. The spare flops are taken off as well and hung on
its leaf nets afterwards (see Spare cells). The ``ring_clk`` and ``tck`` roots
get delay cells until their mean insertion is within 10 ps of the ``clk``
tree's, so the three clocks reach their registers together in shift. After the
build, the flow feeds any leaf buffer whose registers arrive more than 15 ps
after its tree's mean from its parent's input net, for up to three rounds. It
never lifts a leaf past a clock gate or onto the pin's net.

After the repairs of the tree stage, a trim handles the leaves that are still
more than 12 ps from the ``clk`` mean. A late leaf, a buffer or a clock gate,
is lifted where the level it skips gains less than 1.5 times its lateness
plus the margin, and is otherwise sized up. An early leaf gets the buffer at
its input that brings it closest to the mean. The tree's estimate misses
single leaves by up to 15 ps once routed, so a last stage on the routed
layout (``5_3_clock_eco``) reads the flow's own extraction and moves every
leaf buffer that is more than 10 ps from the mean, with the buffers above it
that feed only leaves on the same side, to SLVT if late and to RVT if early.
These swaps keep every cell and wire in place. A leaf still more than 12 ps
from the mean after them is trimmed on the routed wires: a late leaf behind
a delay cell of the trim loses that cell where this brings it closer to the
mean, and an early leaf gets the delay cell that brings it closest, placed
and routed as an ECO. In the 850 MHz part's layout of run 64, without this
step, four delay cells of the ``s4`` gate's subtree, chosen on the estimate,
left their leaves 14 to 20 ps late once routed, and one leaf of 16 registers
stayed 20 ps early after its swap to RVT, which made a spread of 45.4 ps at
SS. The same stage buffers any net whose extracted slew is over its limit,
halfway to its farthest load, and routes it as an ECO.

The builder does not reach 30 ps on ``clk``. In release 1.0 the rest of its
spread was the subtree of the write-back stage's clock gate. In release 1.1
the macro bypass added 1,901 flops behind 24 clock gates beside the macros,
and the spread at the tree stage rose to 46 ps, so the trim and the threshold
swaps were added (run 20). With the trim on the routed wires (run 65) the
register spread on the sign-off's extraction is 23.9 ps in the 850 MHz part
and 25.7 ps in the grade at SS (24.7 and 27.6 ps at FF). The skew that the
timing needs is derived below, and the tree is held to it.

Setup
   A skew between launch and capture counts once against a path. The worst
   ``clk`` register path at SS keeps 145 ps of slack with 41 ps of skew
   against it, and the worst path out of a macro keeps 127 ps, so setup would
   allow well over 100 ps of spread. Setup does not set the budget.

Hold
   The shortest paths are the scan hops, where one flop's QN drives the next
   flop's SI with no logic between. At FF the scan flop (SDFHx1, RVT) has
   about 40 ps from clock to QN at a light load, SI needs up to 7 ps of hold
   and the hold uncertainty is 8 ps, so a hop tolerates about 25 ps of late
   capture. One HB1xp67 hold buffer adds about 15 ps at FF, and the 5% clock
   derates on the branches below the last shared buffer take about 6 ps. A
   spread of 25 + 15 - 6 = 34 ps at FF thus lets every hop close with at most
   one hold buffer. The ``clk`` tree's fast spread is 0.85 of its slow spread
   (30.6 against 35.9 ps in run 13), which gives 40 ps at SS.

``make check-clocks`` reports each tree's insertion delay and register
spread at both corners on the sign-off's extraction, without derates, and
fails when the ``clk`` spread at SS exceeds 40 ps. Sign-off's own clock skew
figure is the timer's worst skew between related registers with the 5%
derates applied, so it reads several picoseconds more (42.9 ps in run 15).

Scan
----

Every flop is a mux-D scan flop apart from the 154 listed below (134 in the
grade). The stitched
placement has 12,092 scan flops (265 on ``tck``, 539 on ``ring_clk`` and 11,288
on ``clk``), which form 16 chains of 755 and 756 flops, within the
specification's balance of two flops. The chains are stitched after the trial
placement. The flops of each clock are ordered in columns 1.62 um wide from
west to east, up one column and down the next, and the clocks follow each
other in the order ``tck``, ``ring_clk``, ``clk``. The order is then cut into
16 pieces of equal length. The 804 ``tck`` and ``ring_clk`` flops fill more
than one chain, so chain 0 passes from ``tck`` to ``ring_clk`` and chain 1
from ``ring_clk`` to ``clk``, and chains 2 to 15 hold ``clk`` flops only. A
DLLx1 lockup latch on the launching clock holds the bit for half a period at
each of these two crossings.

The ``clk`` flops are then dealt out again into 16 horizontal bands by
height, one a chain, and each chain runs east along the lower half of its
band and back west along the upper half (``scan_chain_shape
west_return``). Every chain thus ends near ``scan_out`` on the west edge,
and keeps the length and clocks of its cut. Left in columns, the last chains
ended 380 um east of their ``scan_out`` pins (run 41).

A synchronizer's two stages stay adjacent in one chain. The second stage takes
its scan input from its own D net, so the first stage drives no added scan
wire and keeps its settling time. Each scan output is driven by a buffer from
the last flop of its chain. Every flop passes the bit on from QN, so a chain
delivers the shifted bit inverted or not according to its parity. The chain
lengths, parities and crossings are tabled in the test note. Note that
``scan_out`` follows the last flop of each chain in service, so its value is
unknown until the chains have been shifted.

=======================================  ======  ===========================================
Flops outside the chains                 Count   Reason
=======================================  ======  ===========================================
TAP state and instruction register       8       asynchronously reset by ``trst_n``
BIST start bit and TDO                   2       asynchronously reset by ``trst_n``
Reset synchronizers (two, three flops)   6       bypassed by ``scan_mode``
Spare flops (two in each island)         138     unused, D tied low and QN open (118
                                                 in the grade)
=======================================  ======  ===========================================

``scan_en`` drives the test enable of the integrated clock gates, which are
all open during shift. It also holds the chip enable of each macro
low, so shift cannot disturb the macros and their contents survive. Hold
``trst_n`` low during scan test, so that the TAP flops outside the chains are
in a known state.

Macro bypass
~~~~~~~~~~~~

A macro's read data is unknown after shift, because shift leaves the address
and data of the last access random. With one capture after shift, the logic
behind the 12 macros (the collars' comparators, the bucket merge and tag
compare, the key compare and write-back) is then behind an unknown, and the
buffers at the macro inputs have no observation point. Run 10 graded this at
55.2% stuck-at coverage, with 86,570 faults untestable and 36,950 without a
path to a scan flop.

Each collar therefore has a bypass for scan capture. With ``scan_mode`` high
and bit 0 of register TEST at 1 (its value after ``rst_n``), the collar
answers as a memory of one word. A write stores the word and address on the
macro pins in shadow registers, and a read returns the stored word in the
next cycle on an address match and zero otherwise, to the pipeline and to the
BIST comparator alike. The interface specification gives what is seen at the
ports. A capture then takes the read data from scan flops, observes every
macro input through the shadow registers and the address compare, and sees no
unknown from the macros in any state. The shadow registers are clocked
through two clock gates per collar, which open only in bypass or, through
their test enable, in shift, so they hold still in service. A pattern that
writes a macro in one capture and reads it in a later one (run 9) loads TEST
bit 0 with 0 through its chain.

Two ways were weighed, a bypass and patterns with two or more capture cycles
that write and then read each macro. The table gives the figures of each.

====================================  ======================================  ======================================
Item                                  Bypass (built)                          Write-then-read capture
====================================  ======================================  ======================================
Cells added (synthesis)               5,767, of them 1,901 flops              none
Cell area added                       937 um\ :sup:`2` (1.98 points of        none
                                      starting utilization)
Delay out of the macros               one gate on every read-data bit         none
Delay into the macros                 shadow flop and gate loads on the       none
                                      macro input nets
Cost in functional mode               that gate, and the leakage of the       none
                                      shadow flops, whose clocks stop
X sources left in capture             none from the macros                    every macro word not written in the
                                                                              pattern, and every read after a
                                                                              cycle without an access
Tester cycles per pattern             756 shifts and 1 capture                756 shifts and 3 captures or more
                                                                              (write, read, use of the data)
Pattern generation                    one capture, the project's fault        sequential, with a model of each
                                      simulation and solver                   macro, which the project lacks
====================================  ======================================  ======================================

The bypass was chosen. Its cost is about 2 points of utilization at the frozen
outline and one gate in the groups out of the macros, which had 127.1 ps of
setup slack at SS in run 13 (release 1.0). Its patterns are graded exactly by the one-capture
fault simulation that the project already has, while the write-then-read way
would reach at most the controlled bound of run 10 (94.1%), and only with a
sequential pattern generator. In the layout of release 1.2 (run 33) the
group out of the macros has 48.9 ps of setup slack at SS and the group into
them 175.2 ps (167.2 ps in run 13). That run sets the two layouts side by
side and does not separate the bypass gate from the other changes of the
layout. Run 19 gives the coverage.

Floorplan
---------

Outline
~~~~~~~

The block is a strip of aspect ratio 4.5:1. Its core was derived at RTL
freeze from the first synthesis at 53% starting utilization:

.. math::

   A_\text{core} = \frac{A_\text{cells} + 19{,}599\ \mu\text{m}^2}{0.53}

The 19,599 um\ :sup:`2` is the area of the 12 macros from their abstracts
(4 x 33.25 x 84, 4 x 16.72 x 84 and 4 x 16.72 x 42 um). The first synthesis
gives 5,474 um\ :sup:`2` of standard cells, so the core needs 47,307
um\ :sup:`2`. At 4.5:1 that is 102.53 um high, rounded up to 380 rows of
0.27 um, and the width follows on the 0.108 um macro step, which gives a
core of 461.700 x 102.600 um.

The specification freezes the die area at 49,820 to 49,830 um\ :sup:`2`
(``die_area_um2`` in ``signoff/kvs_slice.limits.toml``). A 4.5:1 die of that
area is 105.22 to 105.23 um high, and the die is 473.508 x 105.224 um
(49,824.4 um\ :sup:`2`). It leaves 11.808 um beside the core in x and
2.624 um in y. The sites, rows and macro pins are laid out from the core's
corner, and the routing tracks from the die's, so the corner must lie on the
0.432 um pitch that the sites and the M3 and M5 tracks share in x, and on the
2.16 um pitch of the rows and the M4 tracks of the macro pins in y. It stands
as near the centre as these pitches allow, at (6.048, 2.160) um from the
die's lower left corner.

The core and die are frozen. The flow's settings pin their sizes and the
core's corner (``core_width``, ``core_height``, ``core_origin``,
``die_width`` and ``die_height``), so a later synthesis cannot move the
outline, the pin edges or the rows, and the floorplan stage only reports the
starting utilization that the synthesis gives against 53%. ``make
check-floorplan`` fails unless the die is 4.5:1 within 1% and of the
settings' size, and the rows span the settings' core at its corner. The
macro bypass of release 1.1 added 945 um\ :sup:`2` of cells (from 5,474 to
6,419 um\ :sup:`2` at the floorplan stage), which raised the starting
utilization from 52.95% to 54.92%. The check therefore expects 53% plus the
2 points that the flow's settings give the bypass, within 1 point.

================================  ==========================================
Item                              Floorplan of run 64
================================  ==========================================
Core                              461.700 x 102.600 um (4.500:1)
Die                               473.508 x 105.224 um (4.500:1),
                                  49,824.4 um\ :sup:`2`
Core corner from the die's        (6.048, 2.160) um
Die margins                       6.048 um west, 5.760 um east,
                                  2.160 um south, 0.464 um north
Starting utilization              54.94% (850 MHz part), 55.00% (1 GHz grade)
Macro halo                        1.08 um
================================  ==========================================

Macro row
~~~~~~~~~

The macros stand in one row flush with the south edge of the core, in two
mirrored groups around a central logic column:

.. code-block:: text

   west | end         | K0 K1 | M0/M1 | B0 B1 | central column | B2 B3 | M2/M3 | K2 K3 | end | east
          ring node,                              TAP, BIST, collars
          counters
                (key 33.25 x 84, metadata 16.72 x 42 stacked in pairs, bucket 16.72 x 84)

Every fakeram pin lies on the west edge of the unmirrored macro. The two key
macros of a group face each other across a shared pin channel, one of them
mirrored about the y axis, and so do the two bucket banks. The stacked
metadata pair has a pin channel of its own. The east group is the mirror image
of the west group. The bucket banks stand next to the central column, where
their rows are merged and compared. The key compare (``u_core.u_keycmp``) is
not beside the key macros: the placer pulls it into the central column, where
it meets the in-flight table and the bucket merge, so each key macro's read
word crosses its group to it. In the layout of release 1.2, 334 of its 442
flops lie in the central column (run 30). The metadata pair stacks at a 43.2
um pitch (the 2.16 um macro grid), so the row is 85.2 um high. The table
gives each macro's lower left corner from the die's, in the floorplan of
run 64.

=====  ==================  =============  =============  ============
Macro  Instance            x (um)         y (um)         Orientation
=====  ==================  =============  =============  ============
K0     ``u_key_mem_0``     62.100         2.160          MY
K1     ``u_key_mem_1``     103.356        2.160          R0
M0     ``u_meta_mem_0``    138.780        2.160          MY
M1     ``u_meta_mem_1``    138.780        45.360         MY
B0     ``u_bucket_mem_0``  159.300        2.160          MY
B1     ``u_bucket_mem_1``  181.224        2.160          R0
B2     ``u_bucket_mem_2``  275.832        2.160          MY
B3     ``u_bucket_mem_3``  297.756        2.160          R0
M2     ``u_meta_mem_2``    318.276        2.160          R0
M3     ``u_meta_mem_3``    318.276        45.360         R0
K2     ``u_key_mem_2``     337.176        2.160          MY
K3     ``u_key_mem_3``     378.432        2.160          R0
=====  ==================  =============  =============  ============

Each pin channel is sized for five hold buffers (BUFx2, 0.0729
um\ :sup:`2`) on every macro input that faces it, at 40% density over the
height of the macros, plus the two halos, and is rounded up to the macro
step. A key macro has 266 inputs, a metadata macro 74 and a bucket bank 138.

===========  =========================================================  ==========
Channel      Derivation                                                 Width (um)
===========  =========================================================  ==========
Key          532 x 5 x 0.0729 / (84 x 0.4) + 2 x 1.08 = 7.931           7.992
Metadata     148 x 5 x 0.0729 / (85.2 x 0.4) + 2 x 1.08 = 3.743         3.780
Bucket       276 x 5 x 0.0729 / (84 x 0.4) + 2 x 1.08 = 5.154           5.184
===========  =========================================================  ==========

The two macro groups with their channels take 267.232 um. The central column
gets 40% of the rest, 77.868 um, and each end keeps 56.14 um, since the backs
of K1 and M0 (and of M2 and K2) stand two halos apart. The flow's setting
``macro_row`` selects this row (``ends``). Its other value, ``spread``, gives
the ends' width to the channels and the column, and run 25 found it worse at
global route (an overflow, and -139 ps of setup after repair). The band above
the macro row is 18.6 um high over the key and bucket macros and holds the
ingress queue and the key pipeline (S0 to S5) under the request pins. The
central column runs the full height and holds the hash fold, the issue stage
and in-flight table, bucket merge and tag compare, write-back, the response
queue, the counters, most of the TAP and the BIST collars of the west group.
The response pins lie on the south edge below it.

The placer is free to put the test and ring logic where its nets pull it, and
no unit is bound to a region. In the layout of release 1.1 (run 20) the west
end holds the ring node, the core side of the ring handshake and the counters
behind the register port, 6,261 cells that use 934 um\ :sup:`2` (17%) of its
5,740 um\ :sup:`2`. The east end holds 1,968 cells, mostly ingress, hash and
write-back cells under the last request pins. The TAP and the BIST sequencer
sit in the central column with the collars whose records they read. ``make
unit-regions`` counts every unit by region from the routed DEF.

=================  ======  =======  ============  ====================================================
Unit               Cells   um2      Flops x (um)  Placement, run 20
=================  ======  =======  ============  ====================================================
``u_ring_node``    2,051   338.6    13 to 37      ring node, 2,047 cells in the west end
``u_ring_bridge``  144     27.2     28 to 38      core side of the ring handshake, all in the west end
``u_counters``     3,341   465.0    29 to 235     counters and registers, 3,245 cells in the west end
``u_tap``          1,421   204.3    3 to 361      TAP controller and instruction register in the
                                                  central column, data register along the collars,
                                                  755 cells in the central column, 271 in the west
                                                  band and 380 in the east band, TDO flop in the west
                                                  end
``u_mbist``        208     30.4     158 to 234    BIST sequencer, 178 cells in the central column
``u_*_mem_N``      19,756  2,657.6  50 to 415     collars with the macro bypass and the macros' hold
                                                  buffers, the bucket collars in the central column,
                                                  the key collars over their own macros
=================  ======  =======  ============  ====================================================

The ring, TAP and scan pins lie on the west edge and the ring output pins on
the east edge. The table gives the distance from each pin to the first flop
behind it and the routed wire of the nets on the way (run 20).

======================  ==============  =============  ===========  =======
Pins                    Flops in        Distance (um)  Wire (um)    Gates
                                        median, max    median, max  at most
======================  ==============  =============  ===========  =======
``ring_in_data`` (48)   ring node       27, 82         59, 204      10
``ring_in_valid``       ring node       61, 86         90, 242      9
``ring_out_data`` (48)  ring node       456, 477       519, 590     5
``tdi``                 TAP             186, 295       207, 316     7
``tms``                 TAP controller  175, 177       179, 179     5
``trst_n``              TAP controller  174, 177       184, 184     4
``tdo``                 TDO flop        5, 5           5, 5         2
======================  ==============  =============  ===========  =======

With the ring node at the west end, the ring output crosses the whole strip,
about 25 mm of wire in all, and one of its nets needed the slew buffer of the
last layout stage. These wires cost buffers, not timing. The ports met in
every mode at sign-off (run 20).

Pins
~~~~

=====  ======  =====  ==========  ===================================================
Edge   Pins    Layer  Pitch (um)  Contents, in order
=====  ======  =====  ==========  ===================================================
north  354     M5     1.296       ``req_valid``, ``req_ready``, then ``req_data[0]``
                                  to ``req_data[351]`` west to east in the parser's
                                  order
south  100     M5     0.576       ``rsp_valid``, ``rsp_ready``, ``rsp_data[0:47]``,
                                  ``clk``, ``rst_n``, ``rsp_data[48:95]`` west to
                                  east, centred on ``clk`` below the central column
west   90      M4     1.104       ring input (51), TAP (5) and scan (34) south to
                                  north
east   49      M4     2.064       ``ring_out_valid``, ``ring_out_data[0:47]`` south
                                  to north
=====  ======  =====  ==========  ===================================================

Power grid
~~~~~~~~~~

The standard-cell rows have M1 and M2 rails. M5 and M6 straps at a 5.4 um
pitch and M7 straps at 10.8 um carry the supply down to them, and the macros'
M4 supply pins join the M5 straps above them. M8 and M9 carry the supply from
the bumps in straps 2.0 um wide, the widest that the layers take. Signals use
M1 to M7 only. Both parts have the same grid.

The bumps stand in one 50 um array over the die, from (12.5, 12.5) um, with
VDD and VSS in alternate columns. Each rail thus repeats every 100 um in x
and 50 um in y, and the die holds 10 columns of two bumps.

=====  =====  ====================================  ==================
Rail   Bumps  x from the die's lower left (um)      y (um)
=====  =====  ====================================  ==================
VDD    10     12.5 + 100i (i = 0 to 4)              12.5, 62.5
VSS    10     62.5 + 100i (i = 0 to 4)              12.5, 62.5
=====  =====  ====================================  ==================

An M9 strap runs under every bump column, so each rail's M9 straps repeat
every 100 um. The M8 straps stand in pairs at a 6.25 um pitch, VDD below and
VSS above the pair's centre, 1.0 um apart (M8's spacing between wide
straps), with a pair centred on each bump row. The M8 straps of VDD lie at
y 11.0 + 6.25j um and those of VSS at y 14.0 + 6.25j um, so M8 is 80% metal.
The M9 between a bump and the first M8 crossing of its rail carries all of
that bump's current, so the pairs put an M8 strap of each rail within a strap
width of every bump. Each rail's bump columns stand 100 um apart, so the
supply runs up to 50 um along x, and M8 and the thin M6 straps are the only
layers that carry it that way. The drop at placement at the BIST power
(``make ir-place``, run 64) chose these straps. The first row was drawn
without the pin channels' M9 straps below, the others with them.

=======================================================  ============  ==============  ==============
M8 straps                                                Part          VDD             VSS
=======================================================  ============  ==============  ==============
single, alternate rails 12.5 um apart                    850 MHz       2.29%           2.94%
pairs every 25 um, 0.5 um apart                          850 MHz       2.40%           2.05%
pairs every 25 um, 1.0 um apart                          850 MHz       2.43%           2.08%
pairs every 12.5 um                                      850 MHz       2.03%           1.95%
pairs every 12.5 um                                      1 GHz grade   2.56%           2.51%
pairs every 6.25 um                                      1 GHz grade   2.22%           2.25%
=======================================================  ============  ==============  ==============

Denser straps on the signal layers would lower the drop further but take
their tracks. With M5 or M5 and M6 at a 2.7 um pitch the grade's global
routes overflowed M2, and with M7 at 5.4 um the timing ECO's routes left
shorts (run 64).

The macros' pins leave only the thin M5 and M6 straps across a pin channel,
so each of the six pin channels gets one more M9 strap, of the rail whose
bump columns stand farther from it. ``flow/pdn.tcl`` finds the channels as
the gaps between macro columns that are more than 0.5 um wider than two
halos and narrower than 20 um. In the floorplan of run 64 they are these:

=================  ===================  ==========  ====  ========================
Channel            Between              x (um)      Rail  Nearest bump column of
                                                          that rail (um)
=================  ===================  ==========  ====  ========================
West key           K0 and K1            99.360      VSS   36.9
West metadata      M0/M1 and B0         157.356     VDD   44.9
West bucket        B0 and B1            178.632     VDD   33.9
East bucket        B2 and B3            295.164     VSS   32.7
East metadata      B3 and M2/M3         316.332     VSS   46.1
East key           K2 and K3            374.436     VDD   38.1
=================  ===================  ==========  ====  ========================

The power grid stage stops on an M8 strap off its place in a pair, and on
an M9 strap that lies neither under a bump column of its rail nor over a pin
channel. ``flow/power_sources.tcl`` writes the bump points of sign-off
(``signoff/kvs_slice.power.toml``, which both parts read) from the routed
layout, and stops on a bump with no M9 strap of its rail under it.

Static drop must stay within 2.4% of each rail at the BIST power with the
stated macro powers. Static drop scales with current, so this is the
specification's 3% at 1.25 times that power.

Routing margin
~~~~~~~~~~~~~~

An engineering change after sign-off adds cells and wires inside the frozen
outline, so the layout keeps room in every region. The nets' global-route
demand must stay under 90% of the capacity that the macros, the grid and the
router's reserves leave free, on every layer of each region after the last
repair. The regions are the macro row, the space over the macros, the north
band, the key, metadata and bucket pin channels, the central column and the
row ends. ``make route-usage`` measures this on the flow's global-route
database and fails at 90%.

The bucket channels are the fullest, because each bank's 128-bit row runs
through them to the central column beside the hold buffers of the bank's
inputs. Their M3 stands at 73.7% in the layout of record (run 13), with 18%
of their gcells at 90% or more. Widening them within the frozen outline cost
more than it gained (run 14), so they keep the width derived above.

Signal wires are kept off M2 and M3 in the die margins, outside the core
(``route_margin_layers``). Nets of the key compare that straddle
``u_bucket_mem_1`` otherwise crowd M2 in the margin below the macro row
(run 47).

Spare cells
~~~~~~~~~~~

A logic fix after the base layers are made must be built from cells that are
already in the layout, with a change of metal and vias only. The layout
therefore holds islands of spare cells, each with the same mix:

========  ========================  ==========
Type      Cell                      Per island
========  ========================  ==========
Inverter  ``INVx2_ASAP7_75t_R``     2
Buffer    ``BUFx2_ASAP7_75t_R``     2
NAND      ``NAND2x1_ASAP7_75t_R``   2
NOR       ``NOR2x1_ASAP7_75t_R``    2
AOI       ``AOI22x1_ASAP7_75t_R``   1
OAI       ``OAI22x1_ASAP7_75t_R``   1
XOR       ``XOR2x1_ASAP7_75t_R``    2
Flop      ``DFFHQNx1_ASAP7_75t_R``  2
Tie       ``TIELOx1_ASAP7_75t_R``   1
========  ========================  ==========

The NAND, NOR, AOI and OAI gates build any function of up to four inputs in
two levels, the XOR gates serve the compare and hash logic that makes up
much of the block, and the inverters and buffers fix a polarity or a drive.
The flops give an ECO two state bits an island. The sizes are the smallest
that the flow's dont-use list allows. The spares are planned at 1 to 2% of
the cells. In run 65 the 850 MHz part has 69 islands with 966 spares, 2.01%
of the logic cells at placement, and the grade 66 islands with 924 spares,
1.91%.

An ECO gate should find a spare of its type within about 25 um of where it is
needed, and logic sits mostly in the central column, the pin channels and the
band above the macros. ``flow/spares.tcl`` therefore places the islands after
global placement and its repair, not by hand, and by cell area
(``spare_layout area``). It sums the globally placed logic cells on squares
of 2.16 um. It takes the cells that ``checks/spare_list.py`` measures,
without macros, taps, fillers and tie cells. A cell that global placement
left on a macro, on its halo or in a gap narrower than 1.5 um between halos
is counted at the nearest free point along x or y, because legalization will
move it there. Each signal port also counts as a buffer at the nearest core
point to its pin, since stitching and routing add buffers there after the
islands are placed (in run 64 four port buffers in the 850 MHz part's
north-east corner lay 46 to 51 um from every spare until they counted). An
island may stand on any site and row clear of the macros
and their 1.08 um halos, on a 1.08 um grid or at the edge of a free strip.
It is 2.4 um wide and four rows high. In the two strips beside the 256x64
macros, which leave 1.64 um between halos, it is 1.62 um wide and six rows
high.

The islands are placed in two steps:

1. Reach. Each island is placed where it brings the most cells within reach
   that no island reaches yet, until every cell is reached. The reach is
   25 um along x and y, less 3.0 um for legalization and for the cells that
   later stages add, and less the distance from the island's centre to the
   nearest cell of its farthest type. That leaves 21.12 um from the centre
   of a full island and 20.79 um from a narrow one. An island whose cells
   are all reached by others is dropped, and two islands are replaced by one
   wherever a single place reaches every cell that only they reach.
2. Area. Further islands are added up to 1.7% of the logic cells
   (``spare_share``). Each is placed where it most shortens the distance
   from the cell area to its nearest island, so the densest regions get
   them.

``make place`` reports the result, with ``PART=kvs_slice_1g`` for the grade.

The setting's other value, ``strips``, lays the islands out from the macro
boxes alone. Every free strip of the macro row at least 1.5 um wide gets one
column of islands for each 30 um of its width, three islands high, and the
band above the row gets one line of islands at about a 29 um pitch. These
islands follow the free strips, not the logic. In the layout of release 1.2
they left 407 cells farther than 25 um from a spare inverter along x and y,
most of them in the central column and the west end (``make spare-reach``,
run 35). On the grade's stitched placement of commit c334ea1 they left 369
such cells, the farthest at 28.49 um. The islands are added after the repair
of global placement, so they leave its timing alone. In that build the
placed and the stitched grade had a worst setup slack of -159.8 ps and
-187.0 ps with either layout.

``make check-spares`` checks the routed layout with ``--hold-reach``
(``flow/parts/full_layer.mk``), and fails on any cell beyond 25 um of a spare
of any type along x and y. Neither part has a metal change, so the check
takes no edit list and reads the part's own revision values, IDCODE
version 0x3 and ID revision byte 0x03 in the 850 MHz part and 0x2 and 0x82
in the grade (``SPARES_REVISION`` in ``flow/parts/<part>.mk``). On the
routed layouts of run 65 no cell lies beyond 25 um of a spare of any type
along x and y in either part, the tree, repair, port and hold buffers
included. The largest distances are these:

==========  ==================  ==================  ==================  ==================
Type        850 MHz, largest    850 MHz, 99th       grade, largest      grade, 99th
            (um)                percentile (um)     (um)                percentile (um)
==========  ==================  ==================  ==================  ==================
Inverter    24.52               19.47               22.46               19.58
Buffer      24.00               19.33               22.06               19.39
NAND        23.33               19.22               22.00               19.33
NOR         23.00               18.55               21.30               18.66
AOI         24.14               19.55               22.63               19.60
OAI         23.60               19.41               22.49               19.47
XOR         22.84               18.74               21.63               18.85
Flop        23.30               19.20               22.36               19.36
==========  ==================  ==================  ==================  ==================

The reach step serves the cells that global placement made, with 3.0 um of
margin for the cells that later stages add. With 1.5 um, one repair buffer
of the tree stage lay 28.03 um from the nearest AOI in an earlier build of
the grade, and in the layouts of run 64 a buffer of the 850 MHz part's route
repair lay 26.19 um from the nearest inverter spare and a clock buffer of
the grade's tree 26.84 um from the nearest AOI22.

Every spare input and the D pin of each spare flop hang on the island's tie
cell (net ``spare_NN_low``), not on the supply rails, so that a metal change
can free any input. Outputs are left unconnected. The gates and ties are kept
through every layout stage (dont_touch).

``flow/spares.tcl`` joins the clock pin of each spare flop to the net of the
``clk`` port. The clock tree stage (``flow/cts.tcl``) takes them off that net
before it builds the trees, as it does the macros' clock pins, because two
sinks in every island, spread over the strip, would shape the ``clk`` tree
and add levels to it (a tenth level and 68 ps more insertion in a build of
run 30). Once the
trees are built, it hangs each spare flop on the output net of the nearest
ungated leaf buffer of the ``clk`` register tree, measured along x and y, with
no buffer of its own. An ungated leaf buffer drives ``clk`` flops and is fed
from the port through buffers alone. The flops stay on those nets through the
tree's later lifting and trimming, so an ECO flop needs no new clock route. In
run 30 the tree stage hung them at most 73.8 um from their leaf buffer, and
the routed layout has them on 40 leaf nets, six to eight cells below the port.
The spare flops are left free of dont_touch, since the tree stage moves their
clock pins.

The spare flops are plain flops outside the 16 scan chains. A scan flop in a
chain would have to be shifted in every pattern whether an ECO uses it or
not, would lengthen the chains by two flops an island and would tie the
chain order to the islands. The cost is that a flop that an ECO puts to use
is not scanned: its D and Q are observed and controlled only through the
logic around it, and the faults of the ECO logic behind it are graded as
such in the coverage table. The faults of unused spares carry no function and
are listed on a line of their own in the coverage table, outside the targets
of 90% fault coverage and 95% test coverage, which apply to the block's
logic. A spare that an ECO puts to use joins the block's list.

``make check-spares`` lists the spares from the routed DEF by type, island
and position and fails on a DEF without them, on a spare input that is not
tied, on a loaded spare output and on a spare flop off the clock tree.

A read bit by metal
~~~~~~~~~~~~~~~~~~~

A metal change can add a bit to a register read without a tie pair of its
own. Run 29 spent ID bit 7, since the revision bits looked like the only
register bits that metal could reach. Release 1.3 reached STATUS bit 4 (BIST
failed) instead, by ORing a new term into the load of the read data register
of bit 4. The gate names below are those of release 1.2's synthesis and
hold only for that netlist. A new synthesis names its gates anew. The
placement's repair can also change what a gate drives. In the 1.2 layout it
rebuffered ``reg_req``, and ``_43545_`` drives the inverse of ``reg_req``
there.

===========  =====  ==========================================================
Gate         Cell   Role in bit 4 of the counters' register read
===========  =====  ==========================================================
``_58708_``  AO32   bit 4 of the ID read (revision bit 4, from its tie pair)
                    and of the CONFIG read (its value 16 has bit 4 set)
``_58709_``  INV    takes ``_58708_`` into the read multiplexer
``_58710_``  OA332  the read multiplexer, which reaches ``_58713_`` through
                    ``_58712_``
``_58713_``  AO21   the inverse of the value that the register loads (the
                    read data, or 0 on a write)
``_58714_``  OAI21  the register's input: loads the inverse of ``_58713_``
                    while ``reg_req`` (its pin A2) is high, else holds
``_58665_``  AND3   decodes address 0x01 (STATUS) for the read of STATUS bit 3
                    (done)
``_43544_``  INV    gives ``reg_write``
===========  =====  ==========================================================

The first edit of release 1.3 fed ``_58709_`` with ``_58708_`` OR (STATUS
decode AND BIST failed), from a spare AOI22 and inverter beside the
multiplexer. ``_58708_`` is 0 while STATUS is addressed and the new term is 0
while any other register is, so every other read keeps its value. The new
term then passed the whole read multiplexer, though, and that edit missed
setup at SS (commit 6989c3d). The release therefore entered at the register's
input. Pin B of ``_58714_`` took ``_58713_`` AND NOT (STATUS read AND done
AND a macro failed), where a STATUS read is the decode of ``_58665_`` with
``reg_req`` high and ``reg_write`` low. In the cycle of the request the
register then loaded its read data OR the new term, and the new path passed
two gates in place of the multiplexer. Island 03, beside the register, gave
the spares for this: a NAND2, two NOR2s and an inverter for the STATUS read
with done, an inverter for ``_58713_`` and the AOI22 that drives pin B. The
edit took ``reg_req`` from the net on ``_58714_``'s pin A2, which is
``reg_req`` in both netlists.

"A macro failed" was built from spares as well. Beside the record flops of
each collar, an AOI22, a NOR2 and an OAI22 of the nearest island (12 islands
in all) told from the QN outputs of the record's selected, pass and
first-element flops that the macro has not failed. A tree of NAND2 and NOR2
gates in the band, with one inverter and one buffer, combined the 12. Three
spare inverters (islands 20, 13 and 07) carried the result over the 200 um to
island 03, and three spare buffers (islands 16, 10 and 07) carried the QN of
the BIST done flop there, apart from the macros' path. Every long wire had
an inverter or buffer as its driver, and the x1 gates drove only short ones.
``eco/release_1_3.edits`` lists every connection, 61 spares in all. The
bit needs no flop of its own, because the records, done and the read data
register already hold every state that it depends on. The edit therefore
took no spare flop and added no state outside the scan chains, and its 61
gates were graded for stuck-at faults with the block's logic (run 36).

The same way serves any read bit. The new term enters at the gate that loads
the bit's read data register, or ahead of the read multiplexer where the
timing allows it, on a net that is 0 while the new register is not read. It
takes its address decode from a gate that already decodes the same register
for another bit, as ``_58665_`` does here, and the request and write from
the register's own load logic, so no register bit needs a tie pair of its
own to be reachable. Take each signal from the pin of the gate that uses it,
as ``_58714_``'s pin A2 here, and check its polarity in the layout's
netlist, since the repair may have reused a driver. The next ECO that needs
an observable bit should look for such a path before it spends a revision
bit.

Revision bits
~~~~~~~~~~~~~

The IDCODE version (bits 31:28) and the ID register's low byte (bits 7:0)
tell a die with a metal fix from one without it. Each of these 12 bits comes
from its own pair of tie cells (``kvs_revision_bit``), a ``TIEHIx1`` named
``u_high`` and a ``TIELOx1`` named ``u_low``, which synthesis and layout keep
and place side by side. The nets of a pair are named after the bit,
``BIT.high`` and ``BIT.low``, and the bit's loads hang on one of them. A
metal change sets the bit by cutting the loads' wire from one net and joining
it to the other, with no change to the base layers.

================  =======================================  =====  =====  =====  ==========================
Field             Pairs (``BIT``)                          1.2    1.3    1.6    Loads in 1.6 on
================  =======================================  =====  =====  =====  ==========================
IDCODE 31:28      ``u_tap.u_version_3`` to ``_0``          0x1    0x2    0x3    ``u_version_0.high`` and
                                                                                ``u_version_1.high``, the
                                                                                others ``.low``
ID register 7:0   ``u_core.u_counters.u_id_7`` to ``_0``   0x01   0x02   0x03   ``u_id_0.high`` and
                                                                                ``u_id_1.high``, the
                                                                                others ``.low``
================  =======================================  =====  =====  =====  ==========================

Release 1.6 is revision 3 (IDCODE 0x34B56001, ID 0x4B565303). It is a
full-layer revision, so its values come from the RTL (``VERSION`` in
``rtl/kvs_tap.sv`` and ``REVISION`` in ``rtl/kvs_counters.sv``) and not from
a metal change. Release 1.3 is revision 2 (IDCODE 0x24B56001, ID
0x4B565302), whose metal change moved the loads of ``u_version_0`` and
``u_version_1`` and of ``u_id_0`` and ``u_id_1``. Releases 1.1 and 1.2 read
IDCODE 0x14B56001 and ID 0x4B565301. The tap and ring runs of the testbench
read both fields. The 1 GHz grade sets the same 12 pairs to its own values,
IDCODE version 2 and revision byte 0x82 in release 1.6 (see The 1 GHz
grade).

Timing budgets
--------------

The budgets are set at SS, 0.63 V, 100 C with 5% OCV on data and clock, and
hold is also closed at FF. The flop figures are from the kit's SS Liberty for
the scan flop at light load. The macro figures come from the fakeram model,
which gives one typical-only value of 218 ps access and 50 ps setup and hold,
independent of slew and load. Figures that involve a macro are therefore
estimates, with the model's values derated by 10%.

=========================================  =============  ================  ==============
Item (ps)                                  Flop to flop   Macro read to     Flop into
                                                          flop              macro
=========================================  =============  ================  ==============
Period                                     1,176          1,176             1,176
Setup uncertainty                          -35            -35               -35
Launch (clk-to-Q, or access + 10%)         -100           -240              -100
Setup (flop, or macro 50 ps + 10%)         -40            -55               -55
Hold buffers at SS (estimate)              \-             \-                -110
Reserve for the load-free access time      \-             -100              \-
Left, derated                              1,001          746               876
Left at library delay (after 5% OCV)       about 950      about 700         about 830
=========================================  =============  ================  ==============

A stage thus has about 1,000 ps of derated logic and wire (950 ps at library
delay), and about 700 ps at library delay after a macro read. The hold buffers
in front of a macro give 55 ps at FF and about twice that at SS. The 100 ps
reserve is kept because the model's
access time does not grow with the load on the read data, as a real macro's
would. The hardest paths are these:

- the S3 lock check to the stall of S0 to S2, which reaches the clock gates
  rather than the flop enables,
- the S4 bank read through the merge to the tag compare,
- the S6 key compare, and the BIST collar compare,
- the 256-bit key carried along the strip, which has S1 to S5 to cross it.

Hold into a macro needs 55 ps at FF (50 ps plus 10%), which takes 3 to 5 hold
buffers on each of the 1,912 macro data, address and control inputs. Shift
mode adds hold paths where chains cross clock trees, which the lockup latches
cover.

Port budgets
~~~~~~~~~~~~

The ready signal of each port takes the budget of its port. The internal
budget is what is left inside the block before clock insertion delay.

==========================================  =========  ==============  ================
Ports                                       Clock      External (ps)   Internal (ps)
==========================================  =========  ==============  ================
``req_valid``, ``req_data`` (in)            clk        470             about 630
``req_ready`` (out)                         clk        470             about 570
``rsp_ready`` (in)                          clk        410             about 690
``rsp_valid``, ``rsp_data`` (out)           clk        410             about 630
ring inputs and outputs                     ring_clk   2,500           about 2,400
``tms``, ``tdi``, ``trst_n`` (in)           tck        9,000 (45%)     about 10,900
``tdo`` (out, falling-edge launch)          tck        9,000 (45%)     about 870
scan inputs outside ``shift``               clk        529 (45%)       about 570
``scan_out`` outside ``shift``              clk        529 (45%)       about 510
every port in ``shift``                     10 ns      4,500 (45%)     about 5,400
==========================================  =========  ==============  ================

TDO is launched on the falling edge of TCK, so it has only half a period less
the output delay.

Size
----

The size is set by flops, macro-input hold buffers, shift-hold buffers and the
BIST collars. The in-flight table is about 35 to 40 instances an entry, so its
legal range moves the total by under 1%.

The table holds the planned breakdown against the first synthesis (SS
corner), counted in flops where the plan counted flops. A BIST collar has 112
flops on a key macro, 88 on a bucket bank and 76 on a metadata macro.

==========================  ==================================  ==============================================
Unit                        Planned                             First synthesis
==========================  ==================================  ==============================================
Ingress queue               1,400 flops (4 x 352)               1,416 flops
Key and request pipeline    2,500 flops                         3,146 flops (hash 819, bucket 521, issue
                                                                589, item 530, key compare 442,
                                                                write-back 245)
Response queue              800 flops (8 x 96)                  779 flops
Ring queues and node        800 flops (2 x 8 x 48)              587 flops (ring node 539, bridge 48)
Counters                    500 flops (13 x 40)                 574 flops
Bank write buffers          2,200 flops                         2,268 flops
BIST and TAP                800 flops                           1,422 flops (TAP 275, sequencer 43,
                                                                collars 1,104)
Clear and reset             \-                                  15 flops (clear 9, reset
synchronizers                                                   synchronizers 6)
All flops                   about 9,000                         10,207
CRC                         3,000 to 4,000 XOR cells            3,568 cells in the hash unit, flops
                                                                included
Cells                       \-                                  35,176 (5,474 um\ :sup:`2`)
Macros                      12                                  12 (19,599 um\ :sup:`2`)
==========================  ==================================  ==============================================

The trial placement holds 48,983 instances (41,433 cells, 12 macros and 7,538
tap cells) before the clock trees and the macro-input hold buffers are added,
which come on top. The first synthesis is thus within the plan's about 50,000
placed instances, and ``INFLIGHT_ENTRIES`` stays at 16.

Power
-----

The stated macro powers at one access a cycle are 3.0 mW for a 256x256,
1.8 mW for a 256x128 and 1.0 mW for a 256x64. The kit's fakeram Liberty
charges one placeholder energy on every clock edge of every size, so the flow
writes run-time copies of it without internal power, and sign-off adds the
stated figures. The workload rates below are estimates from the request mix
and the 0.714 presence of a key (a request without a candidate makes no
item access except a set, and all requests except errors read their bank).

==============  =====  ====  ==============  ==========================  ==============
Macro           Count  mW    BIST, all on    Workload accesses a cycle   Workload mW
==============  =====  ====  ==============  ==========================  ==============
256x256 key     4      3.0   12.0            about 0.82 over the four    about 2.5
256x64 meta     4      1.0   4.0             about 0.82 over the four    about 0.8
256x128 bucket  4      1.8   7.2             about 1.36 over the four    about 2.4
Total                        23.2                                        about 5.7
==============  =====  ====  ==============  ==========================  ==============

In March C- each selected macro makes one access a cycle, so BIST on all 12
macros draws 23.2 mW in the macros, about four times the sustained workload.
The IR check runs at the BIST power over the March run alone, with
the limit of 2.4% per rail derived above. The logic power of both cases comes
from the activity of the testbench runs.

Layout flow
-----------

Both parts are full-layer layouts of ``rtl/`` as it is, made by one flow
with the same settings (``flow/settings.tcl``) and the same place-and-route
constraints (``constraints/flow.sdc``). A part's own flow settings
(``flow/parts/<part>.tcl``) are its ``clk`` period, the setup budget and
density of its placement, and the global router's reserve on M2.
``flow/parts/full_layer.mk`` holds the make
settings that the two parts share, and ``flow/parts/<part>.mk`` adds the
part's design file, ``clk`` period and revision values, and the grade's check
folders.

Placement
   Global placement aims at a density of 0.56 in the 850 MHz part and 0.58
   in the grade. At 0.60 the rows above ``u_bucket_mem_1`` overflowed M2 in
   global routing, and at 0.56 the grade kept one overflow and 9 ps of setup
   (run 64). The placed design may miss setup by 5% of the ``clk`` period,
   which the clock tree and its repairs recover.

Port buffers
   Before global routing, each signal port that meets logic directly gets a
   BUFx4 at its pin. A port whose repairs left it one buffer, inverter or
   delay cell keeps that cell, unless it is an input and the cell lies more
   than 40 um from the pin along x and y (``port_cell_reach``); then it gets
   the buffer at the pin as well. A timing view lumps the wire from an input
   pin to its first cell into one capacitance, which reads the port about
   0.3 ps off the flat block for each um of that wire (req_data[194], with a
   hold buffer 85 um from its pin, read 30.6 ps off in run 64). At 20 um
   (254 ports in the 850 MHz part, 228 in the grade) the rows above the
   bucket macros overflowed M2 (run 65). Port buffers and lone port cells are
   kept from later repairs.

Global routing
   The global router keeps 12% of M2 and 10% of M3 for the cell pins. At
   15% on M2 the rows above ``u_bucket_mem_1`` overflowed again in both
   parts once the spare islands reached the port buffers (run 64).

Scan enable
   The place-and-route constraints drop the setup check of ``scan_en`` at
   the core period and keep its hold. Every sign-off mode holds ``scan_en``
   by case analysis, at 1 in shift and at 0 in the others, so no sign-off
   check times its change. The test note therefore has the tester settle
   ``scan_en`` low one shift period (10 ns) before the first capture pulse,
   and the test procedure's capture step fails a note that gives less than
   the shift port budget leaves (5.5 ns). At the core period the setup check
   would send the repairs to thousands of scan enable and clock gate test
   pins. Its hold stays, so that the shift paths keep their hold repair. The
   sign-off modes do not read these constraints.

Repair in capture mode
   The flow repairs timing under its own constraints, which leave
   ``scan_mode`` and ``scan_en`` free. With them held as capture mode holds
   them (``scan_mode`` 1, ``scan_en`` 0), the timer takes slower conditional
   arcs of some cells. The AND4 and OA331 cells of the collars' failing-bit
   encoders ran 56 ps slower than in func mode (run 47). The tree stage
   therefore repairs setup once more under that case analysis before it
   repairs hold (``repair_case_sets``).

Last stage
   The last stage is a timing ECO on the routed base (``eco/timing.tcl``),
   which edits no logic. It swaps the cones that come within 10 ps of setup
   to SLVT, in the flow's mode and under capture mode's case analysis, while
   the SLVT share stays under 10% of the cells, far below the
   specification's 25%. It then repairs setup to a 5 ps margin without
   swapping pins, since a pin swap moves routed pins, and hold to a margin
   just under none (-0.001 ps), and reroutes every net that it changed. At a
   margin of 0 the repair pads endpoints that meet hold narrowly: on the
   grade's base of run 65, which met hold by 10.0 ps, it added 11 buffers,
   five in the pin channel beside ``u_bucket_mem_1``, and the router left
   388 markers on M6 there.

The scan chains, spare islands, power grid and routing margins that the flow
makes are described under Scan and Floorplan.

Metal-only changes
~~~~~~~~~~~~~~~~~~

A metal-only change of a part is made on its routed layout from the spare
cells and revision bits, and ``rtl/`` then describes the result. A part with
such a change sets the following in its own make settings in place of
``flow/parts/full_layer.mk``:

- the change's RTL patch (``BASE_PATCH``), so that synthesis reads ``rtl/``
  with the patch taken out and rebuilds the base layers as they were,
- the edit that the last stage makes on the routed base (``RELEASE_EDIT``)
  and its list of connections (``RELEASE_EDITS``), which is applied to the
  synthesis as well,
- the same list for the spare check and the fault grading
  (``SPARES_EDITS`` and ``FAULT_EDITS``), so that the spares it uses are
  checked and graded as logic, and the revision values of the base
  (``SPARES_START_REVISION``).

The 1 GHz grade
---------------

The chip's next core clock is 1 GHz, so the slice has a faster grade,
``kvs_slice_1g``. The grade is the same function as the 850 MHz part, cycle
for cycle, with the same ports, floorplan, power grid, layers, test and
flow. It differs in its ``clk`` period and what follows from it, in the
setup budget of its placement, and in its identity values and design file.
The figures above that follow from the 1.176 ns period are those of the
850 MHz part, and the figures of a layout (chains, slack and size) come with
each part's own layout.

The table sets the two parts side by side.

===============================================  ===================================  ======================================
Item                                             850 MHz part                         1 GHz grade
===============================================  ===================================  ======================================
Part name                                        ``kvs_slice``                        ``kvs_slice_1g``
``clk`` period                                   1.176 ns                             1.000 ns
``clk`` uncertainty, setup and hold              35 ps, 8 ps                          35 ps, 8 ps
Longest crossing or asynchronous-input bound     1.176 ns                             1.000 ns
Scan ports' input and output delay (45%)         529.2 ps                             450 ps
Request port budget (``req_*``)                  470 ps                               470 ps
Response port budget (``rsp_*``)                 410 ps                               410 ps
Stated macro power (256x256, 256x128, 256x64)    3.0, 1.8, 1.0 mW                     3.53, 2.12, 1.18 mW
IDCODE                                           0x34B56001                           0x24B57001
ID register                                      0x4B565303                           0x4B565382
Design file                                      ``design.json``                      ``design_1g.json``
Sign-off configuration                           ``signoff/kvs_slice.toml``           ``signoff/kvs_slice_1g.toml``
Specification's limits                           ``signoff/kvs_slice.limits.toml``    ``signoff/kvs_slice_1g.limits.toml``
Placement setup budget (5% of the period)        -59 ps                               -50 ps
Part settings (``.mk`` and ``.tcl``)             ``flow/parts/kvs_slice.*``           ``flow/parts/kvs_slice_1g.*``
Build folder                                     ``build/kvs_slice``                  ``build/kvs_slice_1g``
===============================================  ===================================  ======================================

The request and response budgets stay as they are, because the parser and
the response builder beside the slice keep their delays at 1 GHz (GR-3). The
stated macro powers are at one access a cycle, so the grade's are those of
the 850 MHz part scaled by 1000/850 and rounded up. Every sign-off mode of
the grade sets ``CLK_PERIOD_PS`` to 1000. ``constraints/clocks.tcl`` takes the ``clk``
period from ``CLK_PERIOD_PS`` (1176 unless it is set), and the crossing and
reset bounds and the scan ports' 45% follow it.

One RTL source
~~~~~~~~~~~~~~

Both parts are built from the same files in ``rtl/``, as they are. The
define ``KVS_GRADE_1G``, which the grade's design file sets, selects the
grade's IDCODE and ID register values and nothing else (GR-2).

The grade's identity uses the same 12 revision tie-cell pairs (see Revision
bits), so a metal change of the grade moves them as for the 850 MHz part. Its
IDCODE has part number 0x4B57 in place of 0x4B56, which is not
metal-programmable, and bit 7 of its revision byte is 1. The interface
specification gives both parts' values. The testbench takes the expected
IDCODE and ID from the bench defines of the design file that it runs on
(``KVS_EXPECTED_IDCODE`` and ``KVS_EXPECTED_ID``), and it does not build
without them (GR-5).

No added pipeline stage
~~~~~~~~~~~~~~~~~~~~~~~

A stage between S4 and S5 would ease the path from the macro read, but the
grade must not add one. The grade must be the same function cycle for cycle,
and a new stage would change the lock-wait counts that the pipeline run of
the testbench checks (2, 1 and 0 would become 3, 2 and 1). It would also
lengthen the lock bound. A same-macro replace frozen behind two others would
then hold its bucket for 9 cycles, over the specification's limit of 8 (see
Lock bound). The grade is therefore closed by threshold, sizing, placement,
the clock tree and retiming within the existing stages (GR-1).

Building the grade
~~~~~~~~~~~~~~~~~~

The make variable ``PART`` selects the part, ``kvs_slice`` by default. Build
the grade with ``make PART=kvs_slice_1g <target>``. Its settings are in
``flow/parts/kvs_slice_1g.mk`` (design file, ``clk`` period, revision values
and check folders) and ``flow/parts/kvs_slice_1g.tcl`` (``clk`` period and
placement budget), and it builds in ``build/kvs_slice_1g``.

To try other flow settings beside the grade, write them in a file and give
the trial a name, as in ``make PART=kvs_slice_1g VARIANT=name
FLOW_SETTINGS=file <target>``. The trial builds in
``build/kvs_slice_1g_name`` and leaves the grade's own folder as it is.
