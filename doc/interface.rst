kvs_slice interface
===================

The slice serves get, set, replace and delete requests for one shard of the
hot-key index. You send a request on the 352-bit request port and receive
exactly one response for it on the 96-bit response port, in request order.
The slice keeps a bucket table (1,024 buckets of four ways) and an item store
(1,024 items of key and metadata). Misses are answered, and the host then goes
to DRAM. This document gives what you see at the ports and registers, enough to
verify the slice from.

Ports
-----

===================  =====  ========  ==========  ==================================================================
Port                 Dir    Width     Clock       Use
===================  =====  ========  ==========  ==================================================================
``clk``              in     1         \-          core clock, 850 MHz, at least 80 MHz and at least
                                                  1.1 times the TCK frequency
``rst_n``            in     1         async       core reset, active low
``req_valid``        in     1         clk         request valid
``req_ready``        out    1         clk         request ready
``req_data``         in     352       clk         request word
``rsp_valid``        out    1         clk         response valid
``rsp_ready``        in     1         clk         response ready
``rsp_data``         out    96        clk         response word
``ring_clk``         in     1         \-          control ring clock, 200 MHz
``ring_rst_n``       in     1         async       ring reset, active low
``ring_in_valid``    in     1         ring_clk    flit valid from the west neighbour
``ring_in_data``     in     48        ring_clk    flit from the west neighbour
``ring_out_valid``   out    1         ring_clk    flit valid to the east neighbour
``ring_out_data``    out    48        ring_clk    flit to the east neighbour
``tck``              in     1         \-          test clock, up to 50 MHz
``tms``              in     1         tck         test mode select
``tdi``              in     1         tck         test data in
``tdo``              out    1         tck         test data out, changes on the falling edge
``trst_n``           in     1         async       test reset, active low
``scan_en``          in     1         \-          scan shift enable (0 in service)
``scan_mode``        in     1         \-          scan test mode (0 in service)
``scan_in``          in     16        \-          scan chain inputs, ignored while ``scan_en`` is low
``scan_out``         out    16        \-          scan chain outputs
===================  =====  ========  ==========  ==================================================================

The three clocks are asynchronous to each other. Hold ``scan_en`` and
``scan_mode`` low   in service. Every valid/ready transfer completes on the
rising edge of its clock where both valid and ready are high.

Request word
------------

Fields from bit 0 upward.

=============  =========  ======  ================================================
Field          Bits       Width   Meaning
=============  =========  ======  ================================================
key            255:0      256     key bytes, byte 0 in bits 7:0
key_len        261:256    6       key length in bytes, 1 to 32 legal
opcode         263:262    2       0 get, 1 set, 2 replace, 3 delete
slot           273:264    10      host-allocated item slot (set and replace)
value_ptr      313:274    40      value pointer (set and replace)
value_len      337:314    24      value length (set and replace)
tag            351:338    14      request tag, returned in the response
=============  =========  ======  ================================================

Key bytes at and beyond ``key_len`` are ignored: the slice treats them as zero.
A ``key_len`` of 0 or above 32 makes the request an error request.

Response word
-------------

=============  =========  ======  ================================================
Field          Bits       Width   Meaning
=============  =========  ======  ================================================
tag            13:0       14      the request's tag
opcode         15:14      2       the request's opcode
status         18:16      3       outcome, see below
slot_valid     19         1       ``slot`` carries a slot
slot           29:20      10      see the outcome table
way            31:30      2       bucket way of the item (0 when none)
value_ptr      71:32      40      item metadata, see the outcome table
value_len      95:72      24      item metadata, see the outcome table
=============  =========  ======  ================================================

Status codes: 0 hit, 1 miss, 2 stored, 3 not stored, 4 deleted, 5 not found,
6 error. Code 7 is never sent.

Hash, bucket and candidate
--------------------------

The hash is CRC32C (Castagnoli polynomial 0x1EDC6F41, reflected, initial value
and final XOR 0xFFFFFFFF) over the 32 key bytes, with bytes beyond ``key_len``
zeroed, followed by the length byte (``key_len`` zero-extended to 8 bits), 33
bytes in all. From the CRC value:

- bucket index ``crc[9:0]``: bank ``crc[1:0]``, row ``crc[9:2]``,
- hash tag ``crc[31:16]``,
- eviction way ``crc[11:10]``.

A bucket has four ways, each with a valid bit, a hash tag, an item slot and
the key length. A *candidate* of a request is a valid way whose hash tag and
key length equal the request's. The slice keeps at most one candidate for any
tag and length in a bucket, so a lookup reads at most one item. A candidate
*matches* when the key stored in its item slot equals the request key (all 32
bytes, zero-padded).

The item store holds the key and metadata of each slot. Slot ``s`` lies in key
macro and metadata macro ``s[1:0]`` at row ``s[9:2]``.

Outcomes
--------

Each request has exactly one outcome. "Previous slot" is the slot held by the
way before the request.

==========  ===============================  =======  ====  ==============  ====  ==================
Opcode      Condition                        status   sv    slot            way   value_ptr, _len
==========  ===============================  =======  ====  ==============  ====  ==================
any         key_len 0 or above 32            error    0     0               0     0
get         candidate matches                hit      1     candidate slot  c     stored metadata
get         otherwise                        miss     0     0               0     0
set         candidate (matching or not)      stored   1     previous slot   c     0
set         no candidate, a free way         stored   0     0               f     0
set         no candidate, no free way        stored   1     previous slot   e     0
replace     candidate matches                stored   1     previous slot   c     old metadata
replace     otherwise                        not      1     request slot    0     0
                                             stored
delete      candidate matches                deleted  1     previous slot   c     old metadata
delete      otherwise                        not      0     0               0     0
                                             found
==========  ===============================  =======  ====  ==============  ====  ==================

``sv`` is ``slot_valid``, ``c`` the candidate's way, ``f`` the lowest-numbered
invalid way and ``e`` the eviction way ``crc[11:10]``. A set or a successful
replace writes the request key (bytes beyond ``key_len`` zeroed), value pointer
and value length into the request slot and points the way at it, with the
request's hash tag and length. A successful delete clears the way's valid bit.
A set never reads the old key, so a set with a candidate takes that way over
whether or not the stored key matches (a different key with the same hash tag
and length is dropped there). A set with no candidate and no free way evicts
the key in way ``e``. In each case the response returns the previous slot,
which the host may free. Failed requests leave the bucket table unchanged.

The host must give a set or replace a slot that no way references (a free
slot). A set always writes its slot. A failed replace may also have written
its slot, so its slot stays free and is returned to the host.

Ordering and requests that meet
-------------------------------

Responses leave in request order, and every request sees the effect of every
earlier request. Requests that meet on one bucket, bank, key macro or item slot
behave exactly as if they were served one at a time in arrival order. The
slice stalls rather than reorders:

- A request waits before issue while an earlier set, replace or delete on the
  same bucket is still between issue and key compare.
- A bucket-writing request waits before issue while its bank's write buffer
  could overflow.
- A replace whose request slot and candidate slot lie in the same key macro
  takes two item-store cycles and stalls the front of the pipeline for one
  cycle.

None of these is visible at the ports except as ``req_ready`` low. The
counter registers are updated in request order, one count per request, and a
counter read returns a value that some request order boundary gives.

Request and response handshake
------------------------------

``req_ready`` and ``rsp_valid`` are driven directly from flip-flops. The
ingress queue holds four requests. With ``rsp_ready`` held high and keys spread
uniformly, the slice accepts at least 980 requests per 1,000 cycles. A
response, once valid, holds its word stable until it is taken. The slice never
drops a response while ``rsp_ready`` is low. A request issues only while
fewer than eight requests are past issue and not yet taken at the response
port, so with ``rsp_ready`` held low the slice holds at most 15 requests
(eight past issue, three in the hash and issue stages and four in the ingress
queue) before ``req_ready`` stays low. ``req_ready`` rises one cycle after the
ingress queue leaves the full state.

``req_ready`` is low during reset, for 256 cycles after ``rst_n`` is released
(the bucket banks are cleared), while memory BIST is pending or running, and
for 256 cycles after BIST ends.

Resets
------

===============  ===========  =========================  =====================================
Reset            Domain       Minimum assertion          What it clears
===============  ===========  =========================  =====================================
``rst_n``        clk          64 ``clk`` cycles          the request pipeline, in-flight table,
                                                         queues, counters, BIST sequencer and
                                                         done flag, and the core side of the
                                                         ring handshake
``ring_rst_n``   ring_clk     16 ``ring_clk`` cycles     the ring node, its queues and the ring
                                                         side of the handshake
``trst_n``       tck          20 ns                      the TAP controller, instruction
                                                         register and BIST start bit
===============  ===========  =========================  =====================================

``rst_n`` and ``ring_rst_n`` are synchronized to their clocks for assertion
and release, so their clock must run during the minimum assertion. The
valid and ready outputs of a domain fall on a clock edge, at most four edges
after its reset falls, and the logic behind them is reset on the next edge. A
transfer that completes on the edge where ``req_ready`` or ``rsp_valid``
falls is taken by live logic, and is then lost to the reset like any request
in flight. After release, outputs stay low until the
domain has left reset, and ``req_ready`` until the bucket clear has ended.

- ``rst_n`` alone: requests and responses in flight are dropped, with no
  response. The bucket table is cleared to all invalid. The item store is not
  cleared. BIST is aborted with busy and done low, and the BIST result
  records keep their values. A ring request waiting on the core is served
  after release.
- ``ring_rst_n`` alone: flits inside the node are dropped and the node passes
  no flit while in reset. Assert ``ring_rst_n`` on every slice of the ring
  together, and keep the ring controller silent for 8 ``ring_clk`` cycles
  after release. A register access already handed to the core completes
  there, and its response is dropped.
- ``rst_n`` while a ring access is being handed to the core: the ring side
  keeps its request, and the core serves it after release. A write whose
  acknowledge the ring side had not yet seen is applied a second time (a
  repeated CONTROL write clears the counters again, and a repeated TEST write
  stores its bit again), and a read returns the value after reset. A read
  whose acknowledge the ring side had already seen returns the value read
  before the reset.
- ``trst_n`` alone: the TAP returns to Test-Logic-Reset with IDCODE selected,
  the BIST start bit clear and ``tdo`` low, without a TCK edge. A BIST run in
  progress goes on.

``trst_n`` asserts and releases asynchronously, and its release must meet the
recovery time to the next rising TCK edge. The TAP leaves Test-Logic-Reset on
the first TCK edge with TMS low. Hold ``trst_n`` low, or TCK running with TMS
high, whenever the TAP is not used, so that BIST cannot start in service.

Control ring
------------

A flit is 48 bits, from bit 0: data 31:0, register address 39:32, controller
tag 42:40, hop count 45:43, kind 47:46 (0 read, 1 write, 2 read response,
3 write acknowledge). The node forwards every flit with one ``ring_clk`` cycle
of delay. A request (kind 0 or 1) with hop count 0 is for this node and is
taken off the ring; any other request is forwarded with its hop count
decremented. Responses are forwarded unchanged. A response from this node
(kind 2 with the read data, or kind 3 with data 0, the request's tag and
address, hop count 0) goes out in the next cycle in which the node forwards
nothing. The node holds up to eight requests and eight responses, and the
controller keeps at most eight requests outstanding, so no request is lost.
Requests to this node are answered in arrival order. The data of a read
request is ignored.

At the rated clocks an access to an idle node takes 6 to 8 ``ring_clk``
cycles, from the cycle in which the request is on ``ring_in_data`` to the
cycle in which its response is on ``ring_out_data``, when the node forwards
nothing in between.

Registers
---------

Addresses are 8 bits and registers 32 bits. Unlisted addresses read 0. Writes
to read-only or unlisted addresses are acknowledged and ignored.

=========  ==========  ====  =================================================
Address    Name        Acc   Contents
=========  ==========  ====  =================================================
0x00       ID          RO    0x4B565303, bits 7:0 the revision (0x4B565382
                             in the 1 GHz grade)
0x01       STATUS      RO    service and BIST state, see the STATUS table
0x02       CONTROL     WO    write 1 to bit 0 to clear every counter, reads 0
0x03       CONFIG      RO    in-flight table entries
0x08       TEST        RW    bit 0 macro bypass (1 after ``rst_n``), acts
                             only while ``scan_mode`` is high, bits 31:1
                             read 0
0x10+2n    CNT_LO(n)   RO    counter n bits 31:0, and copies bits 39:32 into
                             the high snapshot
0x11+2n    CNT_HI(n)   RO    bits 7:0 are the high snapshot, bits 31:8 zero
=========  ==========  ====  =================================================

STATUS holds the state of service and of memory BIST. Bits 31:5 read 0.

=====  ==================  ===========================================================
Bit    Name                Reads 1
=====  ==================  ===========================================================
0      serving             while bits 1 and 2 read 0, the cycles in which the slice
                           takes requests (``req_ready`` can rise one cycle later)
1      clearing            from the cycle in which a bucket clear starts until it ends
2      BIST busy           while a BIST run is in progress
3      BIST done           from the end of a run until ``rst_n`` or the next start
4      BIST failed         while done is high and a macro of the run's mask failed
=====  ==================  ===========================================================

From the cycle in which done rises until the bucket clear after the run ends,
STATUS reads 0x0A, or 0x1A after a failure.

A macro has failed when its BIST_RESULT record has pass 0 and a nonzero March
element. Bit 4 therefore reads 0 before the first run, while BIST is busy,
after a run in which every tested macro passed and after a run with an empty
mask. It falls with done on ``rst_n`` and at the next start, although
``rst_n`` keeps the records. You can thus follow a run and its outcome over
the ring, and read BIST_RESULT through the TAP for the failing address and
bit. Bit 4 is new in release 1.3 and reads 0 in earlier releases.

Counters are 40 bits, wrap around, clear on ``rst_n`` and on a CONTROL write.
Read the low word first: the snapshot (one for all counters) holds the high
bits of the counter read last.

====  ==================  ===========================================================
n     Counter             Counts
====  ==================  ===========================================================
0     get                 responses to requests with opcode get (errors included)
1     set                 responses to requests with opcode set
2     replace             responses to requests with opcode replace
3     delete              responses to requests with opcode delete
4     hits                get responses with status hit
5     misses              get responses with status miss
6     stores              responses with status stored
7     evictions           sets with no candidate and no free way
8     deletes             responses with status deleted
9     errors              responses with status error
10    lock_wait_cycles    cycles in which a request waits at issue on a bucket lock,
                          frozen cycles included
11    ingress_full        cycles with ``req_valid`` high and ``req_ready`` low
12    response_stall      cycles with ``rsp_valid`` high and ``rsp_ready`` low
====  ==================  ===========================================================

Counters 0 to 9 count one cycle after a request leaves the write-back
stage. A set with a candidate counts as a store and never as an eviction. The
high snapshot clears on ``rst_n`` but not on a CONTROL write.

TAP
---

The TAP follows the IEEE 1149.1 state machine, with a 4-bit instruction
register. Capture-IR loads 0b0001. Test-Logic-Reset selects IDCODE. TDO
changes on the falling edge of TCK and is 0 outside Shift-IR and Shift-DR.
Data registers shift in at TDI and out at TDO, bit 0 first.

===========  ======  ===============  ==============================================
Instruction  Code    Register         Width
===========  ======  ===============  ==============================================
IDCODE       0x1     device ID        32, value 0x34B56001 (0x24B57001 in
                                      the 1 GHz grade)
BIST_CTRL    0x8     BIST control     16
BIST_RESULT  0x9     BIST results     244
BYPASS       0xF     bypass           1, captures 0
other        \-      bypass           1
===========  ======  ===============  ==============================================

The IDCODE of release 1.6 is version 3, part number 0x4B56 and manufacturer
field 0. The 1 GHz grade's IDCODE is version 2, part number 0x4B57 and
manufacturer field 0. The chip TAP owns the chip's own code. The block has no
boundary register, so SAMPLE, PRELOAD and EXTEST are not offered.

The IDCODE version (bits 31:28) and the ID register's bits 7:0 are the block's
revision. Each bit is set by a pair of tie cells that a change of metal and
vias alone can swap, so a die with a metal fix reads a new revision through
the TAP and the ring. Release 1.6 is revision 3 and reads version 3 and
revision 0x03 (IDCODE 0x34B56001, ID 0x4B565303). Release 1.3 reads version
2 and revision 0x02, and releases 1.1 and 1.2 read version 1 and revision
0x01.

The 1 GHz grade (``kvs_slice_1g``) has the same function and ports as the
850 MHz part, in a layout of its own with ``clk`` at 1.000 ns. It therefore
has its own scan chains, pattern set and macro positions, and reads its own
IDCODE and ID:

===================================  ==========  ==========
Part                                 IDCODE      ID
===================================  ==========  ==========
850 MHz part, releases 1.1 and 1.2   0x14B56001  0x4B565301
850 MHz part, release 1.3            0x24B56001  0x4B565302
850 MHz part, release 1.6            0x34B56001  0x4B565303
1 GHz grade, release 1.4             0x14B57001  0x4B565381
1 GHz grade, release 1.6             0x24B57001  0x4B565382
===================================  ==========  ==========

You can tell the two layouts apart by the IDCODE's part number in bits 27:12
(0x4B56 for the 850 MHz part, 0x4B57 for the grade) or by bit 7 of the ID
register's revision byte (0 for the 850 MHz part, 1 for the grade). The part
number is not metal-programmable. Within each part, the IDCODE version and
bits 6:0 of the revision byte give the revision (3 for the 850 MHz part's
release 1.6, 2 for the grade's). A metal change of either part must leave ID
bit 7 as it is.

The grade takes its revision bits from the same 12 tie-cell pairs, so a metal
change of the grade moves them as for the 850 MHz part. The cells and nets
that a metal change reconnects:

================  ==========================================  ======================================
Bits              Tie-cell pairs, high and low                Nets, loads in release 1.6 on
================  ==========================================  ======================================
IDCODE 28 to 31   ``u_tap.u_version_N.u_high``,               ``u_tap.u_version_N.high`` for N = 0
                  ``u_tap.u_version_N.u_low`` (N = 0 to 3)    and 1, ``u_tap.u_version_N.low`` for
                                                              N = 2 and 3
ID 0 to 7         ``u_core.u_counters.u_id_N.u_high``,        ``u_core.u_counters.u_id_N.high`` for
                  ``u_core.u_counters.u_id_N.u_low``          N = 0 and 1,
                  (N = 0 to 7)                                ``u_core.u_counters.u_id_N.low`` for
                                                              N = 2 to 7
================  ==========================================  ======================================

In the grade's release 1.6 the loads hang on ``u_tap.u_version_1.high``,
``u_core.u_counters.u_id_1.high`` and ``u_core.u_counters.u_id_7.high``, and
on ``BIT.low`` for every other pair.

To set a bit to 1, cut the loads of ``BIT.low`` from its wire and join them to
``BIT.high``, and the reverse to set it to 0. The two cells of a pair stand
within 0.7 um of each other.

BIST_CTRL, shifted in and applied at Update-DR:

=====  ==========================================================
Bit    Meaning
=====  ==========================================================
0      start: 1 starts a BIST run on the macros in the mask
12:1   macro mask, bit 1+i enables macro i
15:13  ignored
=====  ==========================================================

The shifted value is applied on the rising TCK edge that leaves Update-DR.
BIST_CTRL captures at Capture-DR: bit 0 busy, bits 12:1 the mask register,
bit 13 done, bits 15:14 zero. The mask register clears in Test-Logic-Reset.
The start bit clears itself on the next rising TCK edge, so it is high for
exactly one TCK cycle. Done and busy reach TCK through two-flop synchronizers,
so they follow the core by two or three TCK edges. A capture in the TCK cycle
after a start reads busy 1 and done 0. A run keeps the mask it started with.

Macros are numbered 0 to 3 for the key macros K0 to K3, 4 to 7 for the
metadata macros M0 to M3 and 8 to 11 for the bucket banks B0 to B3.

BIST_RESULT captures at Capture-DR: bit 0 valid (done is high), bit 1 busy,
bits 3:2 zero, then twenty bits for each macro i at bits ``4+20i`` upward.
While done is low, every bit but busy captures 0.

=====  ==========================================================
Bit    Record field
=====  ==========================================================
0      pass: the macro was tested and every read matched
8:1    first failing address
16:9   failing bit: the lowest failing bit of that word
19:17  March element of the first failure (1 to 5), 0 for none
=====  ==========================================================

A macro left out of the mask reads all 20 bits 0. A failing macro reads pass
0 and a nonzero element. The first failure is the first failing read in March
order, not the lowest failing address. A run with an empty mask takes the full
March time and leaves every record 0.

Memory BIST
-----------

A start sets busy. The slice stops taking requests, lets every request it
holds pass write-back (responses may stay queued while ``rsp_ready`` is low),
clears all twelve records, and runs March C- on the selected macros all at
once at core speed with solid backgrounds. A start is ignored when busy is
still high as the start reaches ``clk``, two or three ``clk`` cycles after
its TCK edge.

======  ==========  ===========
Elem.   Order       Operations
======  ==========  ===========
0       any (up)    w0
1       up          r0, w1
2       up          r1, w0
3       down        r0, w1
4       down        r1, w0
5       any (up)    r0
======  ==========  ===========

The run takes 2,560 operation cycles plus a few of latency. At its end done
rises, busy falls, and the bucket banks are cleared (256 cycles) before
``req_ready`` rises again. Done stays high until ``rst_n`` or the next start.
The records are not cleared by ``rst_n``. To run BIST:

1. Reset the TAP (``trst_n`` low, or five TCK cycles with TMS high).
2. Load instruction BIST_CTRL and shift in start 1 and the mask.
3. Poll BIST_CTRL until done reads 1 (shift in start 0 and the same mask).
4. Load instruction BIST_RESULT and shift out its 244 bits.

Test mode
---------

With ``scan_mode`` high, the reset synchronizers pass ``rst_n`` and
``ring_rst_n`` straight through. With ``scan_en`` high every scan flop shifts,
every clock gate is open and every macro is disabled (its chip enable held
low), so macro contents survive shift. Hold ``trst_n`` low during scan test. The chains are listed in the test note.

With ``scan_mode`` high and the TEST register's bypass bit at 1, as it is
after ``rst_n``, every macro wrapper answers as a memory of one word instead
of its macro. A write (chip enable and write enable high) stores its word and
its address in the wrapper. A read returns that word in the next cycle when
its address equals the stored address, and zero otherwise, and the cycle
after any other access or none reads zero too. The macro is still written and
read, but its output reaches neither the pipeline nor the BIST comparator. A
request stream in this mode therefore gives the responses of a table in which
every bank, key macro and metadata macro holds only the row last written to
it. A bucket row counts as written when its bank write buffer, or the bucket
clear, writes it into the bank. With the bypass bit at 0, or with
``scan_mode`` low, the macros are read as in service.

BIST may also run with ``scan_mode`` high and ``scan_en`` low, and then tests
the one-word memories while the bypass bit is 1. Every selected macro then
fails in element 2 at address 0, bit 0 (record 0x40000).
