Protocol models
===============

Two Murphi models check the slice's protocols ahead of the RTL. The bucket
pipeline model follows S3 to S7 cycle by cycle with the in-flight table, the
bank write buffer, the freeze and the forwarding paths. The ring node model
follows the messages between the ring controller, the node's queues and the
four-phase handshake into ``clk``, with either reset at any time. Both are
checked exhaustively with rumur at the smallest size at which requests
collide. What they found, and the decisions they rest on, are rules of the
specification, and every counterexample is a directed testbench case.

Running the models
------------------

You run both models with ``make model``. The target is outside CI. For each
model, rumur generates a C verifier, which is compiled with
``cc -O2 -mcx16`` and run with 4 threads under a 300 s limit, and the output
goes to ``build/model``. A model passes only when the verifier reports no
error. Rumur counts a cover property that is never reached as an error, so a
pass also shows that every cover was reached. A run that times out or does
not compile fails.

The target then runs every case in ``tests/cases/model``. A case names one
model constant that selects a weaker rule, and the message of the check that
must fail. The case passes only if the weakened model fails with that
message, which shows that the check can catch the fault. ``model/check.sh``
does both kinds of run and prints progress every million states.

The table gives the results of the ``make model`` run on this checkout, which
took 4 minutes in all. The state counts do not depend on the thread count. The times were taken
on a shared machine and vary with its load.

=======================  ===========  =============  ======  ========
Model                    States       Rules fired    Time    Result
=======================  ===========  =============  ======  ========
``bucket_pipeline``      10,526,775   37,469,215     94 s    pass
``ring_node``            12,419,145   41,679,105     80 s    pass
=======================  ===========  =============  ======  ========

Each of the ten cases failed with its expected message within 13 s.

Bucket pipeline model
---------------------

``model/bucket_pipeline.m`` has one rule, a clock cycle. A new request can
enter S3 in any cycle in which S3 is free and not frozen, or the cycle can
pass without one, so any spacing of requests is explored. The op, bucket,
key and, for a replace, whether its host slot and candidate share a key macro
are chosen freely. After six requests the pipeline drains, the banks are
compared with the reference, and the model starts again.

Within a cycle the model works as the specification describes:

- S3 checks the bucket against every valid in-flight entry, ignoring the
  entry that the S6 stage register names. For a set, replace or delete it
  also checks that the bank write buffer will have room. It issues only when
  neither holds it back and no freeze is in progress, allocates the lowest
  free entry for a writer, and presents the bank read only in the cycle in
  which it issues.
- In its first cycle S4 merges the bank data with the buffer entries of its
  row and the row that S7 writes in that cycle, so that the newest copy wins,
  and keeps the merged row until it advances.
- S5 holds a replace whose host slot and candidate share a key macro for a
  second cycle. That cycle is a freeze. S3 and S4 hold and S3 does not
  issue, S6 receives a bubble and S7 continues.
- The entry of a holder is freed on the edge that moves it from S6 to S7. S7
  pushes the updated row for a set, for a replace that hits and for a delete
  that hits.
- The buffer drains one entry in every cycle without a bank read, freezes
  included.

.. list-table:: Sizes of the bucket pipeline model
   :header-rows: 1

   * - Item
     - Model
     - Design
   * - Banks and rows
     - 1 bank of 2 rows
     - 4 banks of 256 rows
   * - Keys and ways
     - 2 keys per row, 2 ways
     - 1,024 keys, 4 ways
   * - Bank write buffer
     - 2 entries
     - 4 entries a bank
   * - In-flight table
     - 3 entries
     - 16 entries
   * - Requests per run
     - 6
     - unbounded

The model leaves out S0 to S2, S8 and the response queue's room check, the
item store's contents (a candidate always matches its key, and a slot carries
no value, so a set of a present key writes an unchanged row), eviction (never
needed with two keys and two ways), hash-tag aliasing, error requests, the
clear sequencer and BIST. In the model no request enters S3 in a frozen cycle,
which the RTL allows. One bank stands for all four, because each bank has its
own port and buffer and the lock is per bucket.

.. list-table:: Properties of the bucket pipeline model
   :header-rows: 1

   * - Property
     - Check
   * - Ownership
     - No two valid entries hold one bucket, apart from the holder in S6. Each
       writer in S4 to S6 owns a valid entry of its own bucket. A request never
       stands within two stages behind a writer of its bucket.
   * - Data
     - At its merge, every request sees the row that a sequential reference
       gives at its place in request order. When a run ends, the banks equal
       the reference.
   * - Order
     - Requests leave S7 in request order.
   * - Lock bound
     - A writer reaches S7 within 7 cycles of issue, counted inclusively.
   * - Buffer overflow
     - S7 never pushes into a full buffer, even in a cycle in which the
       buffer drains.
   * - Progress
     - A request waits at S3 at most 5 cycles at the model's size, and rumur
       finds no state that only returns to itself.

The covers reached include a writer at S7 after 7 cycles, a wait of 5 cycles
at S3, a full buffer, two live entries, a follower forwarded from S7, a
follower forwarded from the buffer, and a merged row held through a freeze.

Ring node model
---------------

``model/ring_node.m`` contains the controller, the ring links to and from the
node, the request and response queues, the ring and core sides of the
handshake with a two-stage synchronizer in each direction, one register in
the ``clk`` domain, and both resets. Each rule is one step of one party, and
the parties interleave freely, which stands for any ratio of the two clocks.

The controller sends a read or a write to the register whenever it has a free
tag, and takes responses off the ring. The ring side raises ``req`` with the
head of the request queue once it sees ``ack`` low. When it sees ``ack``
high, it moves the response into the response queue, pops the request and
drops ``req``. The core side performs the access when it sees ``req`` high,
raises ``ack``, and drops it once ``req`` is seen low. A response leaves
whenever an empty ring slot passes, which may be late.

``ring_rst_n`` clears the ring side, both queues and the flits on the ring,
and the controller drops its outstanding tags and falls silent. It is
released in two steps: ``ring_rst_n`` rises, and then the node's reset
synchronizer lets the node run. ``rst_n`` returns the core side to idle with
``ack`` low, clears its request synchronizer and resets the register. Each
reset can assert at any step of a transfer and may be released as soon as its
minimum length, stated below as a condition, allows.

.. list-table:: Sizes of the ring node model
   :header-rows: 1

   * - Item
     - Model
     - Design
   * - Controller tags
     - 3
     - 8
   * - Request and response queues
     - 3 entries each
     - 8 entries each
   * - Requests per run
     - 4
     - unbounded
   * - Registers
     - 1 of 1 bit
     - register map of the interface specification

The model leaves out the flits for other nodes and the hop count, the ring
timing and the reset lengths in cycles (replaced by the ordering conditions
below), the counter snapshot, and a ring reset of one slice alone, which the
chip never does.

.. list-table:: Properties of the ring node model
   :header-rows: 1

   * - Property
     - Check
   * - Unexpected messages
     - A request flit never reaches a node in reset or a full request queue,
       a response never finds a full response queue, the ring side never sees
       ``ack`` high while it is idle, and the controller never receives a
       response for a tag that is not outstanding or of another kind.
   * - No loss or duplication
     - Every request not dropped by a ring reset gets exactly one response
       with its tag before the run ends.
   * - Execution
     - Requests execute in request order. A request executes at most once
       between two core resets.
   * - Data
     - A response carries the value of the register access that answered
       it.
   * - Progress
     - Some step other than a reset assertion is always possible until the
       run is complete, and from every state the run can still complete.

The covers reached are a read and a write each executed twice across
``rst_n``, a write executed and then dropped by ``ring_rst_n``, and a full
request queue.

Findings
--------

The models showed that the design needs each of the rules below.

- The buffer rule "a writer whose bank buffer is full waits at S3" is not
  enough. Writers already in S4 to S7 push later, while gets behind them hold
  the bank port, so the buffer overflows (case ``bucket_buffer_occupancy``).
  S3 must count the entries in the buffer plus the sets, replaces and deletes
  to that bank in S4 to S7, and issue a writer only while that sum is below
  the buffer size. A writer that writes nothing may count until it leaves
  S7. With this rule the buffer never has to take a push while full, even in
  a cycle in which it drains.
- A writer waiting at S3 must not present its bank read, or the buffer it
  waits for never drains (case ``bucket_read_while_waiting``).
- S4 must merge in its first cycle and hold the merged row through a freeze
  (case ``bucket_late_merge``, the case of DR-1).
- The release of a lock at S6 is safe only with the S7 row forwarded into S4
  (case ``bucket_no_s7_forward``).
- A lock lasts at most 7 cycles from issue to write-back, inclusively, one
  under the specification's 8. A freeze by the request in S5 in the issue
  cycle also stops the issue, so only two freezes fit inside a lock.
- At most three in-flight entries are live, one each for the holders in S4,
  S5 and S6. The model, with two buckets, reaches two.
- The request and response queues each need one entry for every controller
  tag (cases ``ring_request_queue_short`` and ``ring_response_queue_short``).
- ``ring_rst_n`` must last until the core side has seen ``req`` low in both
  synchronizer stages and dropped ``ack`` (case ``ring_early_ring_release``).
- ``rst_n`` must last until both stages of the ring side's ``ack``
  synchronizer show low (case ``ring_short_core_reset``). The danger of a
  shorter reset is not a repeated access, which is harmless, but that the
  ring side takes the reset's low ``ack`` as the end of the transfer and the
  repeat's ``ack`` as the answer to the next request.
- The controller must stay silent until the node's reset synchronizer has
  released it (case ``ring_early_silence_end``).
- The core side's response data register and the ring side's request
  registers must not be reset, because the other side can still act on a
  synchronized ``ack`` or ``req`` after a reset (case
  ``ring_response_cleared``).

Decisions
---------

The modelled behaviour rests on these decisions, which the specification
states:

- The freeze condition is a registered one: S5 holds a same-macro replace in
  its first cycle. In that cycle S3 does not issue or read, S4 holds, S6
  receives a bubble, and S7 and the buffer drain go on.
- The lock check identifies the holder in S6 by the entry number carried in
  the S6 stage register.
- An in-flight entry is valid from the issue edge to the edge that moves its
  holder from S6 to S7.
- S7 pushes a row only when the bucket changes: every set, and a replace or
  delete that hits.
- Writers that write nothing keep their buffer reservation until they leave
  S7.
- On the ring side the handshake starts only while ``ack`` is seen low, and
  ``ack`` seen high while idle is an error worth a testbench assertion.
- After ``rst_n`` a request whose transfer was in progress is served again.
  A read may then be executed twice, which is harmless. A write may also be
  executed twice, once before and once after the reset. The reset cleared
  the register in between, so the register ends with the write applied once.
  A write acknowledged just before ``rst_n`` is lost with every other
  register, so after ``rst_n`` the controller must treat the register file
  as reset.
- After ``ring_rst_n`` an abandoned write may or may not have been applied.
  The controller may send it again after its silence, which is harmless for
  a register write.

Counterexamples as testbench cases
----------------------------------

Each file in ``tests/cases/model`` holds the weakened rule, the trimmed
trace of the model, and the directed testbench case for the full-size
design.

.. list-table::
   :header-rows: 1

   * - Case
     - Failing check
     - Testbench case
   * - ``bucket_buffer_occupancy``
     - push into a full buffer
     - Five sets to five rows of bank 0 back to back, then a get to bank 0 in
       every cycle. The fifth set waits at S3 until bank 0's buffer drains.
   * - ``bucket_late_merge``
     - S4 row differs from the reference
     - Set X, two gets elsewhere, a same-macro replace elsewhere, get X, in
       five consecutive cycles. The get of X hits.
   * - ``bucket_no_s7_forward``
     - S4 row differs from the reference
     - Set X, then get X in the next cycle. The get issues while the set is
       in S6 and hits.
   * - ``bucket_read_while_waiting``
     - S3 waits too long
     - Four sets to four rows of bank 0, then a fifth set to bank 0 and no
       other traffic. The fifth set issues within a few cycles.
   * - ``ring_early_ring_release``
     - ``ack`` seen while idle
     - ``ring_rst_n`` for exactly 16 ring cycles in each phase of a read and
       of a write, then a read after the silence. Every response carries its
       own tag and value.
   * - ``ring_short_core_reset``
     - ``ack`` seen while idle
     - Two reads queued, ``rst_n`` for exactly 64 cycles starting in each
       cycle in which ``ack`` is high for the first read. Each read is
       answered once with its own tag and value.
   * - ``ring_early_silence_end``
     - request reaches a node in reset
     - A read sent in the ninth ring cycle after ``ring_rst_n`` rises is
       answered.
   * - ``ring_response_cleared``
     - response data differs from the access
     - ``rst_n`` one cycle after ``ack`` of a read reaches the ring side. The
       response carries the value read before the reset.
   * - ``ring_request_queue_short``
     - request queue overflow
     - Eight reads in eight consecutive ring slots to this node, all
       answered.
   * - ``ring_response_queue_short``
     - response queue overflow
     - Eight reads while every ring slot is occupied, then the ring freed.
       All eight responses arrive in order.

Lock bound in the design
------------------------

The bucket pipeline model shows the lock bound at its own small size. A lock
monitor beside the testbench measures the same bound on the full design,
in the RTL and in a netlist of the layout, under the testbench's workload and
stress traffic.

What the monitor measures
~~~~~~~~~~~~~~~~~~~~~~~~~

The monitor watches the valid flop of each of the 16 in-flight table entries
(``u_core.u_issue.table_valid``). An entry is valid from the issue edge to
the edge that moves its holder from S6 to S7. The monitor counts the cycles
in which an entry is valid and adds two, the issue cycle at S3 before the
entry is set and the write-back cycle at S7 after it is freed. This is the
inclusive count from issue to write-back that the specification's lock bound
uses, so a lock without a freeze counts 5 cycles. S3 allocates only an entry
that is already free, so no entry is freed and allocated on the same edge,
and every rise of a valid flop starts a new lock. The monitor reads the flops
on the falling edge of ``clk``, half a cycle after they change.

The monitor fails the run when one of these holds:

- a lock is longer than the limit, which is the specification's 8 cycles
  unless ``+lock_limit=N`` sets another,
- an entry is valid in the first cycle after ``rst_n`` rises,
- an entry is unknown while ``rst_n`` is high,
- the run ends without a lock, or with ``rst_n`` never released.

A lock over the limit ends the run at once. A lock that a reset cuts short is
not counted. At the end of the run the monitor prints the number of locks of
each length and the longest lock as ``FIGURE lock_cycles_max``.

Probes
~~~~~~

The monitor (``tb/kvs_lock_monitor.sv``) takes the entries' valid bits as an
input, and ``checks/lock_watch.sv`` connects it to the design as a second
top module beside the bench, as the TDO watch of the BIST check does. The
monitor is not among the bench files of ``design.json``, because the
sign-off runs that bench on netlists as well and does not let it reach
inside ``dut``.

=======  =============================================================  =========
Design   Probe of entry i                                               Polarity
=======  =============================================================  =========
RTL      ``dut.u_core.u_issue.table_valid[i]``                          true
Netlist  pin ``QN`` of ``dut.\u_core.u_issue.table_valid[i]$_DFF_P_``   inverted
=======  =============================================================  =========

A netlist of the flow keeps the RTL register names in its flop instance
names, and the define ``KVS_NETLIST`` selects these probes. Every flop there
is an ASAP7 flop with only the inverted output ``QN``, and synthesis keeps
the polarity of each register, so the monitor inverts ``QN``. A probe of the
wrong polarity shows every entry valid as the reset ends and fails, and a
probe that names no flop stops the compile.

Running the check
~~~~~~~~~~~~~~~~~

You run the check with ``make lock-bound``. It runs the ``workload`` and
``stress`` tests on the RTL and on the netlist that ``LOCK_NETLIST`` names,
by default the routed netlist ``build/kvs_slice/final/kvs_slice.v``. A run
passes only when the bench and the monitor both pass. ``make
lock-bound-bad`` runs the ``stress`` test on both with the limit of 6 cycles
in ``tests/cases/lock_bound/limit_6.plusargs``, and passes only when the
monitor fails the run on a lock over that limit. The logs go to
``build/checks/lock_bound``. Each target takes under 15 s with
``SIM_THREADS=2``.

The table gives the results of ``make lock-bound SIM_THREADS=2`` at commit
ea72275, on the routed netlist of the layout in ``build/`` (md5 d2d517e8 of
``kvs_slice.v``). Every lock of both tests was within the limit, and the
longest took 7 cycles, the bound that the specification derives and the
model reaches.

===========  ========  =======  =========  =========  =========  ==========
Test         Design    Locks    5 cycles   6 cycles   7 cycles   Longest
===========  ========  =======  =========  =========  =========  ==========
workload     RTL       11,249   10,906     342        1          7
workload     netlist   11,249   10,906     342        1          7
stress       RTL       6,322    5,571      725        26         7
stress       netlist   6,299    5,502      769        28         7
===========  ========  =======  =========  =========  =========  ==========

The last part of the stress test, on six buckets of one bank, sees slightly
different traffic on the netlist, so its counts differ from the RTL's.
``make lock-bound-bad`` at the same commit failed both stress runs, as it
must, on a lock of 7 cycles about 856 ns into the run.
