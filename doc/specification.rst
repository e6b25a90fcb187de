MBISR engine specification
==========================

The MBISR engine repairs the 96 SRAM instances of the microcontroller at every
boot. It reads the repairs fused at production test, runs a March test on every
instance with its spares disabled, analyzes the fails on chip, merges the new
repairs with the fused ones and shifts the result into the memories' repair
chains before the cores leave reset. It is one flat block, ``mbisr``, in
sky130hd at 80 MHz, with about 28,000 standard cells and six SRAM macros.

The planned size is 28,000 cells. The first plan estimated about 36,000,
but trial synthesis at the largest accepted candidate-table depth
(``CAND_DEPTH`` 12) gives 27,902 cells, and the table depth is the only
parameter that moves the size. The estimate was therefore corrected to the
synthesis figure, and no logic was added to reach the earlier one.

Release 1.1 is a functional ECO of both revisions, named revisions A1 and
B1. It changes two things and nothing else: the register ring channel recovers
from a reset of either domain of any length, and four read-only registers give
the peak fill level of each fail buffer. Its RTL is the frozen RTL with one
patch applied (``eco/release_1_1/``), and the ``ID`` register tells the two
apart. Where release 1.0 (revisions A and B) and release 1.1 differ, the text
below says so.

This document is the specification that the RTL, the reference model
(``model/``) and the testbench are written from. The port and register
details that verification needs are in the Interface notes. The floorplan
and clocking are at the end.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - instance
     - module
   * - March sequencer and run control
     - ``u_seq``
     - ``mbisr_march_seq``
   * - port engine, one per test port
     - ``u_port0`` to ``u_port3``
     - ``mbisr_port_engine``
   * - redundancy analyzer, one per port
     - ``u_ana0`` to ``u_ana3``
     - ``mbisr_analyzer``
   * - repair merger and fuse interface
     - ``u_merge``
     - ``mbisr_merger``
   * - repair-chain loader
     - ``u_load``
     - ``mbisr_chain_loader``
   * - register ring slave and register file
     - ``u_ring``
     - ``mbisr_ring_slave``
   * - fail buffer, 512x32
     - ``u_fbuf0`` to ``u_fbuf3``
     - ``mbisr_fail_buffer`` on ``sky130_sram_2kbyte_1rw1r_32x512_8``
   * - repair-image bank, 256x32
     - ``u_bank0``, ``u_bank1``
     - ``mbisr_image_bank`` on ``sky130_sram_1kbyte_1rw1r_32x256_8``

Clock gates (``mbisr_clock_gate`` on ``sky130_fd_sc_hd__sdlclkp``), two-flop
synchronizers (``mbisr_sync``) and reset synchronizers (``mbisr_reset_sync``)
are wrappers. The package ``mbisr_pkg`` holds the constants below, the
instance map, the record and repair-word formats and ``CAND_DEPTH``.

Instance map
------------

Instance ``24*p + s`` sits on test port ``p`` (0 to 3) in slot ``s`` (0 to 23).
The four instances of a slot have the same geometry, so the four ports run in
lockstep. A word is 72 bits wide. The row of a word address ``a`` is
``a >> m`` and its column is ``a & (2**m - 1)``, where ``2**m`` is the
column-mux factor.

.. list-table::
   :header-rows: 1

   * - slots
     - words
     - column mux
     - rows
   * - 0 to 3
     - 32,768
     - 32
     - 1,024
   * - 4 to 7
     - 16,384
     - 16
     - 1,024
   * - 8 to 11
     - 8,192
     - 8
     - 1,024
   * - 12 to 15
     - 4,096
     - 8
     - 512
   * - 16 to 19
     - 2,048
     - 4
     - 512
   * - 20 to 23
     - 1,024
     - 4
     - 256

A run tests, in each slot that its slot mask enables, the word addresses 0 to
``min(ADDR_LIMIT, words - 1)``.

Run sequence
------------

A run has these phases, and the run control in ``u_seq`` steps through them:

1. Fuse phase, only after ``rst_n``. The fused image is read into the banks.
2. Start. The run copies ``RD_LATENCY``, ``BACKGROUNDS``, ``SLOT_MASK``,
   ``ADDR_LIMIT`` and the 16 elements into its own registers, and clears its
   result counters, ``rc_done`` and ``rc_fail``.
3. Chain clear. The loader shifts 1,536 zero bits into each chain and pulses
   ``rc_update``, so every spare is disabled before the test.
4. March. The merger first copies the fused word of every instance in a
   masked slot to the merged region. The sequencer then tests the enabled
   slots in order 0 to 23. The analyzers and the merger work on the fails
   while the test goes on.
5. Wait until all 96 merged words have been written.
6. Load. The loader shifts the merged image into the chains, pulses
   ``rc_update`` and raises ``rc_done``, with ``rc_fail`` if any instance is
   out of spares or unrepairable, or the fuse phase failed.
7. Done. The engine stays idle until a restart or a reset.

The boot run starts by itself after ``rst_n`` with the reset values of every
register, so the full test runs without any ring access.

Restart
~~~~~~~

Writing 1 to bit 0 of ``CONTROL`` requests a restart, which is accepted in
every phase. It is held while the fuse phase is in progress and acted on
when that phase has completed or failed, so the run never starts with part of
the fused image. In any other phase the run control:

1. stops issuing operations,
2. waits 16 cycles, so every read in flight has been compared and every
   record written (``RD_LATENCY`` of at most 8 plus five pipeline stages).
   The analyzers and the merger go on through the wait by the same cycle
   rules,
3. clears the fail buffers, the analyzers, the merger's run state and the
   loader,
4. starts a new run at step 2 of the run sequence, keeping the fused image.

A restart requested during steps 1 to 3 of this sequence is kept and starts
one more run after the new one has started. The chain clear of every run means
that a restart never tests memories with repairs from an earlier run active.

End of the March
~~~~~~~~~~~~~~~~

With the last issue of the run in cycle ``e`` (section Issue cycles), the wait
phase begins in cycle ``e + 2``. The load begins in the cycle after the first
cycle of the wait phase in which ``image_done`` is high (section Service
cycles). The loader then reads the first word of each chain, one per cycle,
and starts shifting when the last of them is in its buffer. With
``image_done`` first high in cycle ``w``, the first shift of the load is
sampled at the edge that begins cycle ``max(w, e + 2) + 11``. In a run with an
enabled slot the results of the last slot come later than ``e + 2``, so this
is cycle ``w + 11``. A run with no enabled slot has ``e = -1`` and copies all
96 words, which puts ``w`` at 576 and the first shift at 587.

Cycles beyond the function
~~~~~~~~~~~~~~~~~~~~~~~~~~

The RTL spends some cycles that the function does not need. They are kept,
because the RTL is frozen, and the rules above include them:

- The first operation is sampled three edges after ``rc_update``, where one
  would do. The sequencer waits for ``chain_done``, which is registered with
  ``rc_update``, and its output register adds a stage (two cycles per run).
- The end-of-slot operation takes a cycle of its own instead of marking the
  last operation of the slot (one cycle per enabled slot).
- The analyzer's copy of the write pointer delays the first read of a record
  by one cycle (edge 7 where edge 6 would do).
- The reads in flight behind a held head are discarded and repeated, so the
  record after a held head is applied four cycles after it instead of one.
  This happens at every instance and after every settling sequence.
- The analyzer passes through the idle state for one cycle between a result
  answer and the next seed request.
- The search spends a cycle on every set with an index not in use, up to 78
  cycles per instance at ``CAND_DEPTH`` 12.
- A merger job takes six cycles, of which the select cycle that registers the
  job and the cycle between the answer and the next grant are two more than
  the bank read needs.
- From ``image_done`` to the first shift the sequencer's step from wait to
  load and the loader's step from idle to fetch take a cycle each, and the
  registered ``buffer_ready`` one more (three cycles per run).

Only those on the path of the last slot lengthen the boot. The others are
hidden behind the March.

Boot timing
-----------

Every boot event at the ports follows an earlier one by a fixed number of
``clk`` edges, except the intervals that depend on the fails, which sections
Issue cycles to Service cycles and End of the March give. Here an event
happens at edge ``n`` when a port sampled at the rising edge ``n`` first shows
it, so an output register that changes after edge ``n - 1`` is seen at edge
``n``. The status registers count the same way: a ring read returns what the
ports and a sampler of the phase would show at the edge at which the core
performs the read.

Fuse phase
~~~~~~~~~~

The first edge at which ``rst_n`` is sampled high counts as edge 1 of the
release. ``fuse_req`` and ``fuse_ready`` are seen high at edge 4: the reset
synchronizer releases the core at edge 2, and the merger raises its request
register at edge 3. In ``test_mode`` the synchronizer is bypassed and they are
seen at edge 2. ``fuse_ready`` equals ``fuse_req`` at every edge.

The fuse phase ends at the edge ``F`` at which ``fuse_req`` is first seen low
again:

.. list-table::
   :header-rows: 1

   * - end
     - ``F``
   * - complete
     - ``B + 1``, with ``B`` the edge at which the 192nd beat is taken
   * - beat out of order
     - ``B + 1``, with ``B`` the edge at which that beat is taken
   * - time-out
     - ``B + 4097``, with ``B`` the edge at which the last beat was taken, or
       the edge before ``fuse_req`` was seen high if no beat was taken

The run control sees the end one edge later, so the boot run starts with
phase 1 at ``F + 1``.

Run start and chain clear
~~~~~~~~~~~~~~~~~~~~~~~~~

Every run, after the fuse phase or after a drain, starts at the edge ``X`` at
which phase 1 is seen. The start cycle copies the configuration and clears the
run state, and the loader starts the chain clear:

.. list-table::
   :header-rows: 1

   * - event
     - edge
   * - phase 1
     - ``X = F + 1`` after the fuse phase, ``X = D + 16`` after a drain
       that began at ``D``
   * - runs started + 1, ``rc_done``, ``rc_fail`` and ``rc_data`` low
       (release 1.1: ``PEAK_FILL0`` to ``PEAK_FILL3`` cleared)
     - ``X + 1``
   * - first shift of the chain clear
     - ``X + 3``
   * - last shift
     - ``X + 1538``, the 1,536 shifts at consecutive edges
   * - ``rc_update`` of the clear, high for one edge
     - ``X + 1539``
   * - phase 2
     - one edge after ``rc_update``

The first operation follows ``rc_update`` as section Issue cycles gives.

Load
~~~~

Section End of the March places the first shift ``L`` of the load. The load
then runs as the clear does, and the status follows it:

.. list-table::
   :header-rows: 1

   * - event
     - edge
   * - phase 3
     - one edge after the last operation, and one edge later for every cycle
       that a stall holds the end-of-slot operation of the last slot. In a run
       without operations, ``rc_update + 2 + n`` with ``n`` enabled slots
   * - ``RESULT_COUNT`` takes the run's counts
     - ``L - 10``, with the 96th merged word
   * - phase 4
     - ``L - 9``
   * - last shift
     - ``L + 1535``, the 1,536 shifts at consecutive edges
   * - ``rc_update`` of the load, high for one edge
     - ``L + 1536``
   * - ``rc_done``, ``rc_fail`` where it applies, phase 5
     - ``L + 1537``

``RESULT_COUNT`` therefore changes when the image is complete, not when the
load is, so a run stopped during its load has already set it.

Restart
~~~~~~~

Let ``P`` be the edge at which the core performs the write of 1 to
``CONTROL``. The run control acts on it at edge ``P + 1``, unless it is in the
fuse phase, the start cycle or a drain, in which case the restart is held.

A restart that is not held:

- lets out no operation seen after ``P + 3``, so the last operation of the
  stopped run is seen at ``P + 3`` at the latest,
- begins the drain with phase 6 at ``D = P + 2``,
- starts the next run at ``X = D + 16 = P + 18``, whose chain clear shifts
  first at ``P + 21``.

A restart acted on in the cycle in which the load would begin drains the run,
and no load starts.

A held restart sets the restart-pending bit of ``STATUS`` from ``P + 2``. The
run that the fuse end or the drain starts begins as above at ``X``, and the
held restart drains it at ``D = X + 2``, where the pending bit clears. The
next run starts at ``X + 18`` and shifts first at ``X + 21``. After a fuse
phase that ended at ``F``, the chain clear of the boot run starts at ``F + 4``,
is cut after its 16th shift, and the clear of the next run starts at
``F + 22``.

A burst that is still shifting when a run starts is cut: its last shift is
seen at that run's ``X``, it gets no ``rc_update``, and the next clear shifts
first three edges later. A load that completes during the drain pulses
``rc_update`` and raises ``rc_done`` as usual, and ``rc_done`` falls again at
``X + 1``.

Status registers
~~~~~~~~~~~~~~~~

The core performs a ring access at the third ``clk`` edge after the
``ring_clk`` edge at which the node takes the access's first frame, when the
channel is idle: the request rises at that ``ring_clk`` edge, the request
synchronizer passes it at the second ``clk`` edge after it, and the access is
performed at the next. In silicon the synchronizer can take one edge more. A
read performed at edge ``n`` returns the fields of ``STATUS`` and
``RESULT_COUNT`` as follows:

.. list-table::
   :header-rows: 1

   * - field
     - value at edge ``n``
   * - phase
     - as the rules above give, 0 from ``rst_n`` to ``F``
   * - fuse failed
     - 1 from ``F`` of a failed fuse phase until ``rst_n``
   * - ``rc_done``, ``rc_fail``
     - as the ports show them at ``n``
   * - restart pending
     - 1 from ``P + 2`` of a held restart up to ``D - 1``
   * - runs started
     - the count of runs with ``X + 1 <= n`` since ``rst_n``
   * - ``RESULT_COUNT``
     - the counts set at ``L - 10`` of the last run that got that far, or,
       for a run stopped before that, when its 96th merged word is counted
       in the drain

In release 1.1 the peak fill registers are cleared at ``X + 1`` and follow the
fill level otherwise (section Peak fill level).

Cycles spent at start and restart
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Besides those in section Cycles beyond the function, the RTL spends these
cycles that the function does not need:

- The run control sees the end of the fuse phase through the registered
  ``fuse_done``, one cycle after ``fuse_req`` falls.
- The clear shifts first three edges after phase 1, where one would do. The
  start pulse to the loader is registered, and the loader enters its shift
  state one cycle before it drives ``rc_shift`` (two cycles per run).
- The drain lasts 16 cycles in every phase. Only operations in flight need it,
  so after a restart in the chain clear, wait, load or done phase the 16
  cycles serve nothing, and in the March they are more than needed when
  ``RD_LATENCY`` is below 8.
- A held restart lets the run it waits for start, count and begin its chain
  clear, and then drains it, which costs 18 cycles and one more count of
  runs started.
- A load cut by a restart goes on shifting through the drain and can complete
  with an ``rc_update`` and ``rc_done`` that the next run clears.

What the testbench pins
~~~~~~~~~~~~~~~~~~~~~~~

The testbench checks every rule of this section at every occurrence in every
run. It takes ``P`` from the time of the ``ring_clk`` edge at which the node
took the first frame of the write, and it checks every read of ``STATUS`` and
``RESULT_COUNT`` that it makes at the edge at which the core performed it. In
the restart and repair tests it aims reads, by moving one ``ring_clk`` edge,
at the edge before and the edge of each change of phase 2 to 5 and of
``RESULT_COUNT``. It cannot pin:

- phase 3 when a stall can hold the last end-of-slot operation, which in the
  reserve cases can happen. There a read from one edge after the last
  operation until phase 4 may show phase 2 or 3,
- the value of ``RESULT_COUNT`` in a run whose counts no case gives, which it
  takes from the first read after ``L - 10`` and then holds every later read
  to,
- the peak fill registers during a run, which it holds to their bounds only.

The 16 edges of phase 6 are seen at the ring only by a read that happens to
land in them, which none of the present runs does. The drain is pinned at the
ports by the last operation and the first shift of the next clear.

March sequencer
---------------

Element table
~~~~~~~~~~~~~

The table has 16 elements of 16 bits each. Bits 11 to 8 are not stored and
read as 0.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 15
     - valid: the table ends at the first element whose bit is 0
   * - 14
     - descending address order (0: ascending)
   * - 13:12
     - number of operations minus one (one to four)
   * - 7:0
     - operation ``k`` in bits ``2k+1:2k``: bit ``2k+1`` is 1 for a read and
       0 for a write, bit ``2k`` is the data polarity

The reset value is March C- (10 operations per address):

.. list-table::
   :header-rows: 1

   * - element
     - March C-
     - value
   * - 0
     - up (w0)
     - ``0x8000``
   * - 1
     - up (r0, w1)
     - ``0x9006``
   * - 2
     - up (r1, w0)
     - ``0x9003``
   * - 3
     - down (r0, w1)
     - ``0xD006``
   * - 4
     - down (r1, w0)
     - ``0xD003``
   * - 5
     - up (r0)
     - ``0x8002``
   * - 6 to 15
     - none
     - ``0x0000``

Order of operations
~~~~~~~~~~~~~~~~~~~

For each enabled slot in ascending order, for each enabled background in order
0 to 3, for each valid element, for each address in the element's order, the
element's operations are issued in order 0 to n-1. One operation is issued to
all four ports in each cycle that is not stalled. In the cycle after the last
operation of a slot the sequencer issues an end-of-slot operation, which
makes each port engine write the slot's end record. A slot with no valid
element or no enabled background issues only the end-of-slot operation.

Issue cycles
~~~~~~~~~~~~

We count the cycles of a run from the rising edge of ``clk`` at which the
testbench samples ``rc_update`` of the run's chain clear high. Cycle 0 begins
at that edge and cycle ``n`` at the ``n``-th edge after it. The March phase
begins in cycle 0, and the sequencer issues the first operation in that cycle.
An operation issued in cycle ``c`` is in the sequencer's output register in
cycle ``c + 1`` and in the port engine's command register in cycle ``c + 2``,
so the hub samples it at the edge that begins cycle ``c + 3``. The first
operation of a run is therefore sampled three edges after ``rc_update``.

The sequencer issues one operation, end-of-slot operations included, in every
cycle that is not stalled (section Stall cycles). Without a stall, the
``k``-th operation of the run, counted from 0, is issued in cycle ``k``. The
end-of-slot operation drives no strobe, so the ports rest for one cycle
between two slots, plus the stalled cycles. The last issue of a run is the
end-of-slot operation of its last enabled slot, and a run with no enabled slot
issues nothing.

Data backgrounds
~~~~~~~~~~~~~~~~

Bit ``i`` of a word at row ``r`` and column ``c`` is the polarity XOR the
background function, with ``rp = r & 1``, ``cp = c & 1`` and ``ip = i & 1``:

.. list-table::
   :header-rows: 1

   * - code
     - background
     - function
   * - 0
     - solid
     - 0
   * - 1
     - checkerboard
     - ``rp ^ cp ^ ip``
   * - 2
     - row stripe
     - ``rp``
   * - 3
     - column stripe
     - ``cp ^ ip``

The sequencer broadcasts a compact operation (kind, polarity, background,
``rp``, ``cp``, 15-bit word address and slot), and each port engine expands
the 72-bit write and expected data from it.

Stall
~~~~~

Each port engine flags its fail buffer as nearly full when it holds 496 or more
records, and registers the flag. The sequencer issues no operation in a cycle
in which any of the four registered flags is set, and does not register their
OR again. The reserve of 16 entries covers the operation in the sequencer's
output register, up to 8 cycles of hub latency, the five pipeline stages,
the registered flag and the end record.

Stall cycles
~~~~~~~~~~~~

The fill level of a port in cycle ``x`` is the number of its records whose
operations were issued in cycle ``x - RD_LATENCY - 5`` or earlier, less the
number of records that its analyzer has applied before cycle ``x`` (section
Analyzer cycles). The flag of a port is set in cycle ``x + 1`` when its fill
level in cycle ``x`` is 496 or more, and the sequencer issues nothing in a
cycle in which any flag is set. Every later operation then moves one cycle
on. The flags are clear in cycle 0 of every run.

An open instance takes one record per cycle, so a backlog builds up only while
an analyzer is between instances or settling, and it drains only in cycles
whose operations give no record. The reserve cases of the testbench (one word per slot,
every read failing) stall. A run of the reset configuration does not: each
background of a slot begins with a write element of 1,024 operations or more,
in which the analyzers finish the instances before it, and after that a port
gives at most one record per cycle, which its analyzer applies as it comes,
but for a few settling cycles per instance.

Port engine
-----------

The engine registers its command at the pins: ``tp{p}_we``, ``tp{p}_re``,
``tp{p}_sel`` (``[21:15]`` instance ``24*p + s``, ``[14:0]`` word address)
and ``tp{p}_wdata``. An end-of-slot operation drives neither strobe. Read
data returns ``RD_LATENCY`` cycles after the read strobe leaves its register,
so the hub must drive ``tp{p}_rdata`` for a read command that it samples at a
rising edge of ``clk`` in time for the ``RD_LATENCY - 1``-th rising edge after
it.

Read-data pipeline, counted in rising edges from the one that samples the
read data at the pin:

.. list-table::
   :header-rows: 1

   * - edge
     - stage
   * - 1
     - read data register, at the pin
   * - 2
     - mismatch register (read data XOR expected data), at the pin
   * - 3
     - first and second failing bit and the multi-fail flag
   * - 4
     - record, fail-buffer write address and write strobe registered
   * - 5
     - fail buffer captures the record

The expected-data pipeline delays the compact operation by the run's
``RD_LATENCY`` and expands it at the compare stage. A read with any
mismatching bit gives one record. The end-of-slot operation travels down the
same pipeline and gives the end record at the stage where a read would give
its record.

Record cycles
~~~~~~~~~~~~~

For an operation issued in cycle ``c`` (section Issue cycles), edge 1 of the
table above begins cycle ``c + RD_LATENCY + 2``. The record is registered at
edge 4, which begins cycle ``c + RD_LATENCY + 5``, and the fill level counts
it from that cycle on. The fail buffer captures it at edge 5. The analyzer
sees the write pointer through a register of its own, so it can request the
record from cycle ``c + RD_LATENCY + 7`` and registers the read address at
edge 7.

Fail record
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 31:25
     - instance
   * - 24:15
     - row
   * - 14:8
     - lowest failing bit (0 to 71), or 127 in an end record
   * - 7:1
     - second lowest failing bit, or 127 for none
   * - 0
     - multi-fail: more than two bits failed

An end record has row 0, both bit fields 127 and multi-fail 0.

Fail buffer
~~~~~~~~~~~

Each fail buffer is a circular queue of 512 records. The port engine writes at
its write pointer on port 0, and the analyzer reads at its read pointer on
port 1. Both pointers are 10 bits wide (the top bit marks the wrap), and each
unit sees the other's pointer to compute the fill level. A record written at
edge 5 can be read with a read address registered at edge 6 or later. A write
into a full buffer is a design error and an assertion checks for it.

Peak fill level
~~~~~~~~~~~~~~~

Release 1.1 only. The fill level of a buffer is the number of records that
its port engine has registered at edge 4 less the number that its analyzer has
applied (the analyzer's read pointer). The stall keeps it below 512, so a
write into a full buffer never happens. The nearly-full flag is registered one
edge after the level reaches 496, and after that edge at most
``RD_LATENCY + 5`` records can still arrive: the ``RD_LATENCY + 4``
operations between the sequencer's output register and stage 3 of the
read-data pipeline, and the one issued in the cycle before the flag is
registered. The level therefore never exceeds ``496 + RD_LATENCY + 5``, which
is 509 at ``RD_LATENCY`` 8.

Each port engine keeps the highest fill level it has seen at a rising edge of
``clk`` in a 10-bit register (``peak_fill``, register ``PEAK_FILL0`` to
``PEAK_FILL3``):

- ``rst_n`` clears it, and so does the start cycle of every run (step 2 of the
  run sequence), at the same edge at which the run count in ``STATUS``
  advances. The boot run starts with it at 0.
- In every other cycle it takes the fill level if that is higher.

So the register holds the peak of the current run so far. Once the run has
completed (phase done) it holds that run's peak until the next run starts.
During the drain of a restart it still follows the stopped run, whose records
in flight are still written, and the start of the new run clears it. A ring
reset does not change it. A read performed at edge ``n`` returns the highest
fill level of the cycles up to ``n - 2``.

These properties hold for every run and port and are what verification can
check exactly:

- The peak is 0 if the run wrote no record to the buffer (every slot masked),
  and otherwise between 1 and the number of records written in the run,
  end records included, and at most ``496 + RD_LATENCY + 5``.
- If the sequencer stalled on the nearly-full flags during the run, at
  least one port's peak is 496 or more, and a port whose peak is below 496
  never raised its flag.
- The peak of a port is 1 if the port writes only end records in the run
  (none of its reads fails) and every enabled slot issues at least 64
  operations (the reset configuration issues thousands). Its analyzer then
  applies each end record before the next arrives. This holds for each port
  on its own, so a run with no failing read gives 1 on every port.

Every other value follows from the cycle rules: the peak of a run is the
highest fill level (section Stall cycles) of any of its cycles, and the
reference model gives it exactly.

Redundancy analyzer
-------------------

Each analyzer takes the records of its port in order, one per cycle, and finds
two spare rows and two spare columns for each instance. A spare column
replaces one bit position (0 to 71) of every word.

State
~~~~~

- Committed rows (at most two) and committed columns (at most two). The
  budget is ``rows_left = 2 - committed rows`` and likewise for columns.
- A row table of ``CAND_DEPTH`` entries, each holding a row number, and a
  column table of ``CAND_DEPTH`` entries, each holding a bit position.
- A ``CAND_DEPTH x CAND_DEPTH`` fail bitmap. Bit ``(i, j)`` is set when the
  cell at row entry ``i`` and column entry ``j`` has failed. Every fail that
  no committed line covers has exactly one bitmap bit.
- The count of a row entry is the number of bits set in its bitmap row, and
  that of a column entry the number set in its bitmap column. An entry is in
  use exactly when its count is not zero. Free entries are allocated lowest
  index first.
- An unrepairable flag.

``CAND_DEPTH`` is 12 at every level.

Seed
~~~~

Before the first record of an instance (an end record included), the analyzer
reads the instance's fused word from the merger. Its enabled rows and
columns become committed lines, the tables are emptied and the flag is
cleared. If the fuse phase failed, the fused word is taken as zero. Every
enabled slot counts as a committed line, also when two slots hold the same
row or column.

Record rules
~~~~~~~~~~~~

A record ``(row, b1, b2, multi)`` is applied in one cycle, in this order:

1. If the instance is already unrepairable, or ``row`` is a committed row, the
   record changes nothing.
2. If ``multi`` is set, ``row`` is committed. The record's bits are not
   entered as column candidates.
3. The uncovered bits are ``b1`` and ``b2`` less 127 and less committed
   columns. If none is left the record changes nothing.
4. The new cells are the uncovered bits whose bitmap bit (row entry of
   ``row``, column entry of the bit) is not already set. The row test counts
   the row entry's count plus the new cells. If that exceeds ``cols_left``,
   ``row`` is committed and the record is done.
5. For each new cell, ``b1`` first, the column test counts the column entry's
   count plus one. If that exceeds ``rows_left``, the column is committed.
6. For the new cells whose column was not committed in step 5, the row entry
   and each column entry are found or allocated, and the bitmap bits set. If
   an entry is needed and none is free, the table has overflowed and the
   instance is unrepairable.

Committing a row takes a spare row, or makes the instance unrepairable if
``rows_left`` is 0. It clears the row's bitmap row if the row has an entry,
which frees that entry and every column entry whose count falls to zero.
Committing a column works the same way with the roles exchanged.

Settling
~~~~~~~~

After a seed and after each record, while any row entry's count exceeds
``cols_left`` or any column entry's count exceeds ``rows_left``, the analyzer
commits one such line per cycle: rows before columns, lowest entry first. It
takes no record while such a commit is pending. Committing a column lowers
``cols_left`` and can make other rows must-repair, and this rule commits
them before the next record.

End of an instance
~~~~~~~~~~~~~~~~~~

The end record starts the search. It tries sets of row entries in use, one
set per cycle: the empty set, then every single entry in ascending index,
then every pair ``(i, j)`` with ``i < j`` in ascending order of ``i`` and then
``j``, and no set larger than ``rows_left``. A set covers the instance when
the column entries that have a fail outside the set's rows number at most
``cols_left``. The first set that covers gives the soft repair: the committed
lines that were not fused, the set's rows and those column entries. If no set
covers, the instance is unrepairable.

The analyzer then hands the merger its result: instance, up to two soft rows,
up to two soft columns and the unrepairable flag. An unrepairable instance
carries no soft lines.

With must-repair lines committed as they appear, a repairable instance leaves
at most ``rows_left * (cols_left + 1)`` row candidates and likewise for
columns, which is at most six, so a ``CAND_DEPTH`` of 6 to 12 holds it.

Analyzer cycles
~~~~~~~~~~~~~~~

The analyzer applies the record at the head of a short read-ahead of its fail
buffer, which follows these rules:

- It requests a read in every cycle in which the head is not held and the
  buffer holds a record that it may request (section Record cycles) and has
  not requested yet. Records are requested in buffer order.
- A record requested in cycle ``r`` becomes the head in cycle ``r + 4``.
- The head is held in every cycle in which it is not applied: while no
  instance is open and while a settling commit is made. A record requested in
  cycle ``r`` is discarded, with every request made after it, if the head is
  held in cycle ``r + 3``. Requests start again with the record after the
  head in the first cycle in which the head is applied, so that record is
  applied four cycles after the head at the earliest.
- The read pointer counts the applied records. It advances at the end of
  every cycle in which a head is applied.

Each instance passes through the states below. In the open state each cycle
makes at most one step: a settling commit if one is due, or else the head is
applied. A record that changes nothing (on a committed row, or in an
unrepairable instance) takes its cycle like any other.

.. list-table::
   :header-rows: 1

   * - state
     - event in cycle ``x``
     - effect
   * - idle
     - a head is present
     - seed request for the head's instance from ``x + 1``
   * - seed
     - the merger answers (``seed_valid``)
     - open from ``x + 1``, with the seed applied
   * - open
     - a record is applied and leaves ``s`` settling commits
     - commits in cycles ``x + 1`` to ``x + s``, next head applied at
       ``x + s + 1`` at the earliest
   * - open
     - the end record is applied
     - search from ``x + 1``
   * - search
     - the set that ends the search is tried
     - result request from ``x + 1``
   * - result
     - the merger answers (``result_ack``)
     - idle from ``x + 1``

The search tries one set per cycle in the order of section End of an
instance, but over every index of the row table, in use or not. A set with an
index not in use does not cover. With ``D`` for ``CAND_DEPTH``, set number 0
is the empty set, ``1 + i`` is the single index ``i`` and
``1 + D + i*D - i*(i+1)/2 + j - i - 1`` is the pair ``(i, j)``. If the end
record is applied in cycle ``x``, set ``k`` is tried in cycle ``x + 1 + k``
and the result request is raised in cycle ``x + 2 + k``, where ``k`` is:

.. list-table::
   :header-rows: 1

   * - instance at its end record
     - ``k``
   * - unrepairable by the record rules or a table overflow
     - 0
   * - repairable
     - number of the first set that covers
   * - no set covers, ``rows_left`` 0, 1 or 2
     - 0, ``D`` or ``D + D*(D-1)/2`` (78 at ``D`` 12), and the instance is
       unrepairable

An instance with no failing read raises its seed request in the cycle after
its end record becomes the head, and its result request three cycles after the
seed answer.

Repair merger
-------------

Repair word
~~~~~~~~~~~

Bank 0 holds bits 31:0 and bank 1 bits 63:32 of each instance's 64-bit repair
word. Addresses 0 to 95 hold the fused image and 128 to 223 the merged image.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 10:0
     - spare row 0: bit 10 enable, bits 9:0 row
   * - 21:11
     - spare row 1: bit 21 enable, bits 20:11 row
   * - 29:22
     - spare column 0: bit 29 enable, bits 28:22 bit position
   * - 37:30
     - spare column 1: bit 37 enable, bits 36:30 bit position
   * - 38
     - out of spares
   * - 39
     - unrepairable
   * - 63:40
     - zero

Fuse link
~~~~~~~~~

The merger raises ``fuse_req`` one cycle after the core domain leaves reset
and holds ``fuse_ready`` high during the fuse phase. A beat is taken at a
rising edge where ``fuse_valid`` and ``fuse_ready`` are both high. The fuse
controller sends 192 beats, instance 0 first, two per instance:

.. list-table::
   :header-rows: 1

   * - bits
     - half 0
     - half 1
   * - 31:25
     - instance
     - instance
   * - 24
     - 0
     - 1
   * - 23:0
     - repair word bits 23:0
     - bits 23:14 ignored, bits 13:0 are repair word bits 37:24

The controller must start from instance 0 half 0 at every rising edge of
``fuse_req`` and send nothing while it is low. The merger writes the word
to both banks at the instance's fused address when its half 1 arrives, with
bits 63:38 zero. The fuse phase ends:

- when the 192nd beat is taken, which completes it;
- when a beat carries an instance or half other than the next expected, or
- when 4,096 cycles pass with ``fuse_req`` high and no beat taken.

The last two make the fuse phase fail: ``fuse_req`` and ``fuse_ready`` fall,
the fused image is taken as all zeros until the next ``rst_n``, and every run
ends with ``rc_fail`` high.

Merge
~~~~~

The merger serves the analyzers' seed reads and result writes with
round-robin arbitration over the four analyzers, one request at a time. The
order follows section Service cycles and does not change the merged image.
For each result it reads the fused word and forms the union of fused and soft
lines:

- Fused lines keep their slots. Soft rows fill the free row slots, lowest slot
  first, in ascending row order, and soft columns likewise. A soft line fills
  a free slot whole (enable and number), and a slot left free keeps its fused
  bits.
- If the union holds more than two rows or two columns, the merged word is the
  fused word with the out-of-spares flag. This cannot happen once the seed is
  right, so it stays as a check.
- An unrepairable result gives the fused word with the unrepairable flag.

At the start of the March phase the merger writes the fused word as the merged
word of every instance in a masked slot. It counts merged words, and the
image is complete when all 96 are written. It also counts the instances that
got a soft repair and those that are out of spares or unrepairable, for
``RESULT_COUNT``.

Service cycles
~~~~~~~~~~~~~~

The merger serves one request at a time. Its sources are the four analyzers
(0 to 3), each with its seed or result request, and the masked-slot copy (4).
In a cycle in which the merger is idle and a request is raised, it grants the
first raised request after the source that it served last, in the order 0 to
4 and around. A job granted in cycle ``g``:

- answers its analyzer with ``seed_valid`` or ``result_ack`` in cycle
  ``g + 5``,
- counts its merged word, for a result or a copy, in cycle ``g + 5``,
- leaves the merger idle again in cycle ``g + 6``, when the answered request
  has fallen.

The copy starts in cycle 0 of the March phase and visits the slots in
ascending order from cycle 1, spending one cycle on each enabled slot. In a
masked slot it raises a request for ports 0 to 3 in turn, and after a copy
grant in cycle ``g`` its next request rises in cycle ``g + 2``, one cycle
later for each enabled slot that it passes. ``image_done`` is high from cycle
``g + 5`` of the job that counts the 96th merged word.

The start of a run does not clear the pointer to the source served last.
``rst_n`` sets it as if the copy had been served last. The pointer only
changes a run if two or more requests are raised in the run's first grant
cycle. With a masked slot the copy's request in cycle 1 is alone, so this
needs a run with every slot enabled, in which two analyzers raise their first
seed requests in the same cycle. The run then depends on the last grant before
its start: the last job of the run before it, if that run completed, or
whichever job of a stopped run or its drain came last. In the testbench every
case runs after ``rst_n``, and the boot run is restarted before its first
read, so the pointer is at its reset value. The reference model takes the
pointer as an input. Of the verification cases only the two reserve cases,
whose ports see the same records, change with it, and then only their peak
fill levels move between the ports.

No other state left by the run before changes the cycles of a run. The fail
buffers keep their contents, but the analyzers read only behind the new write
pointers, and every other register on the path of the rules above is cleared
in the start cycle or loaded before it is used.

Repair-chain loader
-------------------

Chain ``p`` serves instances ``24*p`` to ``24*p + 23``. The loader shifts the
four chains at once, one bit per chain on each rising edge at which
``rc_shift`` is high, 1,536 bits per chain. Chain ``p`` sends the word of
instance ``24*p + 23`` first and that of ``24*p`` last, each word from bit 63
down to bit 0. After the last bit, the receiver's shift register holds bit
``k`` of slot ``s`` at position ``64*s + k``, where position 0 is the one
next to the input. In the cycle after the last shift the loader pulses
``rc_update`` for one cycle, and the receivers copy their shift registers
into their repair registers.

A chain clear sends 1,536 zero bits and pulses ``rc_update`` in the same way.
After a load, ``rc_done`` rises in the cycle after ``rc_update`` and stays high
until the next run starts or ``rst_n`` is asserted. ``rc_fail`` rises with
it when it applies.

Register ring slave
-------------------

The node has ring node number 17. Every ``ring_clk`` edge it registers the
frame on ``ring_in_*`` and presents it on ``ring_out_*``, replacing the
response and data fields of a request to itself. A request is a frame with
valid 1, response 0 and node 17. Frames that are not requests to this node
pass unchanged.

.. list-table::
   :header-rows: 1

   * - ``resp``
     - meaning
   * - 0
     - request
   * - 1
     - OK: for a read the data field holds the register value, for a write
       it holds the frame's own data
   * - 2
     - retry: repeat the same frame later
   * - 3
     - error: the access did nothing

Retry and error responses carry the frame's own data.

The ``ID`` register is answered in the ring domain in the frame's own pass.
It leaves the channel as it is, so a held result stays held. Every other
register lives in the core domain, and an access to it is split: the first
frame starts the access across the clock boundary and returns retry, later
frames of the same access return retry until the core has answered, and the
next one returns the result. Every access except one to ``ID`` is split, an
unused address included, and such an access gets retry and then error. A
write to ``ID`` gets error at once. Two frames are the same access when their
write bit and address are equal and, for a write, their data too.

The crossing is a four-phase request and acknowledge handshake with two-flop
synchronizers, one access at a time. The ring side loads the address, data
and write holding registers only when the handshake is idle (request and
synchronized acknowledge both low) and no result is kept. These registers have no reset, so a ring
reset cannot change them while the core reads them. The core samples them and
performs the access in the cycle in which it sees the synchronized request
rise, and stores the read data and an error bit in result registers that the
ring side reads once the handshake has returned to idle.

Channel states on the ring side:

.. list-table::
   :header-rows: 1

   * - state
     - a frame of the same access
     - a frame of another access
   * - idle
     - (none)
     - starts it, retry
   * - busy
     - retry
     - retry
   * - result held, kept
     - result (OK or error), channel idle
     - retry, and the result stays held
   * - result held, keep time over
     - result (OK or error), channel idle
     - result dropped, starts the new access, retry

A held result is kept for its owner at the 15 ``ring_clk`` edges from the
first edge at which it can be collected (``keep_count``). A result that
nobody collects is dropped by the next different access after that, so an
interrupted caller blocks the channel for at most those 15 edges. While the
ring side sees the core flag low, a frame of another access gets error at
once (section Channel and resets). It leaves a kept result in place and drops
one whose keep time is over. A caller whose write got no final answer may
repeat it, and a repeated write has the same effect as one. A repeated
restart restarts again only when its first result was dropped. A result that
stays held, because no other access came, answers the repeat with that
result.

Several callers may share the node. The node has no arbiter: the first frame
of another access that finds the channel idle, or holding a result whose keep
time is over, starts that access. Frames of the same access are one access
whoever sends them. When two callers send the same frame, the first of their
frames after the result is held collects it and leaves the channel idle, and
the next one starts the access again, so the access is performed once more
(a restart restarts twice) and counts again in m below.
The result of an access can first be collected at the H-th ``ring_clk`` edge
after the edge that took its first frame:

.. list-table::
   :header-rows: 1

   * - ``ring_clk`` period
     - H, RTL simulation
     - H, silicon
   * - at least four ``clk`` periods
     - 7
     - up to 9
   * - at least three ``clk`` periods
     - 7
     - up to 11
   * - above two ``clk`` periods
     - 7 to 9
     - up to 11

In silicon each of the four synchronizer crossings may take its input one
edge late. A caller that repeats its frame at least every R edges, with R at
most 15, collects its own result. When every caller repeats its frame at
least every R edges, an access is answered at a frame taken less than
(m + 1) x (H + 2R) edges after the edge that took its first frame, where m is
the number of other accesses that are in the channel at that edge or start
before it is answered. With c callers that each have one access waiting,
m is at most c - 1. For two callers repeating every third edge that is
30 edges in RTL simulation and 34 in silicon, and every second edge 26 and
30. A caller that sends a new access as soon as the last one is answered
counts again in m each time, so it can delay another caller as long as it
goes on.

Core domain reset during an access: the ring side watches a synchronized copy
of a core flag (``core_up``) that is cleared by ``rst_n``. If the flag falls
while the channel is busy, the ring side drops its request, and the access
completes with error once the handshake is idle. After its reset the core acts
on a request only after it has seen the request low, so a request raised
before the reset is never performed late.

The ring side sees the flag low from the first ``ring_clk`` edge at which it
answers a new access on a channel that is not busy with error. Until it sees
the flag high again, a frame of another access gets error at once if the
channel is idle or holds a result, and retry while the channel is busy, as in
the table above. The abort bit of the access in the channel is registered at
that first edge, so a held result of an access that the core performed is
still answered with OK if it is collected at that edge, and with error from
the next edge on.

The releases differ in when the flag rises:

- Release 1.0 sets it one cycle after the core's reset synchronizer releases.
  After a core reset shorter than the minimum in section Resets, the flag
  can fall and rise again between two samples of the ring side, which then
  keeps its request raised while the core waits for that request to fall.
  The channel stays busy until a ring reset.
- Release 1.1 sets it at the W-th ``clk`` edge after the core's reset
  synchronizer releases (W + 2 edges after ``rst_n`` rises), by a count
  (``release_count``) in the core domain. The flag is then low for at least
  W + 1 ``clk`` periods after any assertion of ``rst_n``, however short, so
  the ring side samples it low.

The flag-hold window W is the ring slave's parameter ``FLAG_HOLD``. At each
core clock it is the smallest window that keeps the flag low for at least
the 212.5 ns of the 80 MHz levels, so that the reset outcomes hold up to the
same ``ring_clk`` period of 50 ns (20 MHz) with at least the same margins in
time:

.. list-table::
   :header-rows: 1

   * - level
     - ``clk`` period
     - W
     - ``release_count``
     - flag low after a reset, at least
     - ``ring_clk`` period range
   * - A, B, A1, B1, compact
     - 12.5 ns
     - 16
     - 4 bits
     - 17 periods, 212.5 ns
     - above 25 ns, up to 50 ns
   * - speed grade (release 1.5)
     - 10.0 ns
     - 21
     - 5 bits
     - 22 periods, 220 ns
     - above 20 ns, up to 50 ns

The following holds while a ``ring_clk`` period is at most W / 4 ``clk``
periods, which is 50 ns at 80 MHz and 52.5 ns at 100 MHz (in ``func`` the
period is 3.2 and 4.0 ``clk`` periods). The ring side
samples the flag low by its third edge after ``rst_n`` falls and drops its
request at the fourth, at most four ``ring_clk`` periods (W ``clk`` periods)
after the fall. The core arms on a sample of the request taken at least
W + 1 ``clk`` periods after the fall. So every request that the ring side
raised before it saw the flag low is dropped before the core can take it, and
an access answered with error leaves no effect behind. Every request raised
later is one that the core performs. The lower end of the range comes from
the ring reset (section Channel and resets).

That condition alone would allow a window of 20 at 100 MHz. The flag would
then be low for 210 ns, and the time in which a new access that meets a
channel still dropping a cut access is answered error, rather than OK once
the flag is high again, would be 2.5 ns shorter than at 80 MHz. A caller that
repeats its frame every third ``ring_clk`` edge then missed that time at the
top of the range at most clock phases, so the window is 21.

The result of the dropped access is held one edge after the request falls,
and the channel is busy until then. A frame of another access taken up to the
fifth ``ring_clk`` edge after ``rst_n`` falls (200 ns after the fall at most)
can therefore still get retry, and gets error after that. In RTL simulation
the synchronizer always takes the fall at the first edge after it, so each of
these steps comes one edge earlier: the request falls at the third edge and
retry can come up to the fourth (160 ns).

An access that got retry there gets error on a later frame only while the
ring side still sees the flag low. A caller that repeats its frame every
third ``ring_clk`` edge is sure of that only while five ``ring_clk`` periods
(six in silicon, where the synchronizer may take the fall one edge late) are
at most W + 1 ``clk`` periods plus the length of the reset pulse. That is up to
42.5 ns at 80 MHz and 44 ns at the speed grade in RTL simulation, and 35.4 ns
and 36.7 ns in silicon. At a slower ``ring_clk``, or with a slower caller, its
next frame can be taken after the ring side sees the flag high again. The
access then gets retry while the result of the cut access is kept, starts as
a new one after that, is performed by the core after its reset, and completes
with its own result (retry, then OK or error, order free). The
access cut by the reset is never performed in either case. The condition of
four ``ring_clk`` periods above covers only the dropped request.

The flag rises at the (W + 2)-th ``clk`` edge after ``rst_n`` rises, between
W + 1 and W + 2 ``clk`` periods after the release, and the ring side takes it
through its two flops at the second or third ``ring_clk`` edge after that. A
new access taken with no access in progress, from the fourth ``ring_clk``
edge after ``rst_n`` falls, gets error if it is taken less than W + 1 ``clk``
periods after the release. It never gets error if it is taken more than
W + 2 ``clk`` plus three ``ring_clk`` periods after the release. With a 40 ns
``ring_clk`` that is 17 periods and 345 ns at 80 MHz, and 22 periods and
350 ns at 100 MHz. No other cycle at any port depends on W.

Channel and resets
~~~~~~~~~~~~~~~~~~

The handshake of one access goes through five steps, and a reset of either
domain can come at any of them. The table gives the outcome for release 1.1
with a reset of any length, and for release 1.0 with a reset of at least the
minimum length in section Resets. A write "takes effect" when the core
performs it. A core reset then returns every core register to its reset
value, so a write that took effect before a core reset leaves nothing behind
in either case.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - step when the reset is asserted
     - ``rst_n``
     - ``ring_rst_n``
   * - 1, idle (no access, or the result collected)
     - An access whose first frame is taken before the ring side sees the
       flag low starts (retry) and completes with error. While the channel
       drops it, frames of other accesses get retry. After that, every new
       access gets error at once until the ring side sees the flag high.
     - Frames are dropped (see section Resets). Nothing else changes.
   * - 2, request raised, the core has not performed the access
     - Not performed. The access completes with error.
     - The request falls. The core performs the access or not (order
       free), and the result is lost.
   * - 3, the core has performed the access and raised its acknowledge,
       the request is still high
     - Completes with OK or error (order free). It is OK only if the result
       is collected up to and including the first ``ring_clk`` edge at which
       the ring side sees the flag low.
     - The result is lost. The core lowers its acknowledge after the
       request falls.
   * - 4, the request has fallen, the acknowledge is still high
     - OK or error, as in step 3.
     - The result is lost, as in step 3.
   * - 5, the acknowledge has fallen, the result is held
     - OK if collected up to and including the first ``ring_clk`` edge at
       which the ring side sees the flag low, error after.
     - The result is lost.

In every case the channel is idle again without a ring reset, and the next
access completes as any other: retry first (also while a result is kept), then
its own result, or error at once while the ring side sees the flag low. No
access collects the result of another. With several callers these outcomes
hold for a caller that repeats its frame at least every 15 ``ring_clk`` edges.
The result of a slower caller can be dropped by another access once its keep
time is over, and its next frame then starts the access again. A caller whose
access was cut by a ring reset gets no answer for it. It may repeat the
access, and a repeated write has the same effect as one, except a restart,
which restarts again.

A ring reset needs no change to the channel for this. The ring side's reset
synchronizer holds it in reset until the second ``ring_clk`` edge after
``ring_rst_n`` rises, so its acknowledge synchronizer takes its first sample
more than two ``ring_clk`` periods (80 ns) after the assertion. The request
falls at the assertion, and the core lowers its acknowledge at most four
``clk`` edges (50 ns) after that, so the ring side never sees an acknowledge of
an earlier access. The core takes the holding registers only while its
synchronized request is high, at most three ``clk`` edges after the fall, and
the ring side loads them again at the third ``ring_clk`` edge after release at
the earliest. This holds while four ``clk`` periods are shorter than two
``ring_clk`` periods (in ``func`` 50 ns against 80 ns at 80 MHz and 40 ns
against 80 ns at 100 MHz), so a ``ring_clk`` period must be above two ``clk``
periods.

When both resets are asserted together, the result is lost and the first
accesses get error until the ring side sees the flag high.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - domain
     - effect of this reset alone
   * - ``rst_n``
     - core (``clk``)
     - Every register in the core domain takes its reset value. The test
       ports drive 0, ``fuse_req`` and ``fuse_ready`` and every ``rc_*``
       output are 0. A ring access that the core has not performed,
       including one started during the reset, completes with error. One
       that the core has performed completes with OK or error, as section
       Channel and resets gives. After release the boot run starts again
       with the fuse phase.
   * - ``ring_rst_n``
     - ring (``ring_clk``)
     - The node's frame register is cleared, so ``ring_out_valid`` is 0 and
       frames arriving during the reset are dropped. The channel returns to
       idle and an uncollected result is lost. The core domain and the run
       carry on.

Both resets are asserted asynchronously and released through a two-flop
synchronizer in their own domain, at the second edge of their clock after the
pin rises. A frame taken at a ``ring_clk`` edge from the assertion of
``ring_rst_n`` up to that second edge is dropped, and the first frame passed
is the one taken at the third edge.

The minimum lengths differ between the releases:

- Release 1.0: each reset must be held for at least three ``ring_clk``
  periods plus two ``clk`` periods (145 ns in the functional mode). This lets
  the other domain see it and lets the handshake return to idle before
  release.
- Release 1.1: at power-up both resets must be asserted together for at
  least three ``ring_clk`` periods plus two ``clk`` periods (145 ns) with both
  clocks running, because the ring side's copy of the core flag has no reset
  and must take the flag's value before the ring side leaves reset. Any later
  assertion of either reset, alone or together, may be as short as the
  minimum pulse of the reset synchronizer's flops given below, and has the
  effect in the table above and in section Channel and resets.

The outcomes of release 1.1 hold for a ``ring_clk`` period above two ``clk``
periods and up to 50 ns at every level (section Register ring slave, table
of the flag-hold window), which is 20 MHz up to below 40 MHz at 80 MHz and up
to below 50 MHz at the speed grade. Outside that range they can fail. With a
slower ``ring_clk`` a request raised just after a short core reset can be
performed and still answered with error, and with a faster one a write cut by
a ring reset can be performed after the next access has been answered.

Each reset synchronizer asserts through the asynchronous reset (``RESET_B``)
of its two flops, which are ``sky130_fd_sc_hd__dfrtp_1`` after synthesis and
``sky130_fd_sc_hd__sdfrtp_1`` after scan insertion and in the layout. The
slow library (ss, 1.60 V, 100 C) gives their minimum low pulse on
``RESET_B`` as a function of the transition at that pin:

.. list-table::
   :header-rows: 1

   * - cell
     - transition 0.01 ns
     - transition 2.5 ns
   * - ``sky130_fd_sc_hd__dfrtp_1``
     - 0.372 ns
     - 4.17 ns
   * - ``sky130_fd_sc_hd__sdfrtp_1``
     - 0.369 ns
     - 4.17 ns

With the functional-mode port constraints, static timing of the routed 1.1
layouts at ss gives transitions of at most 0.14 ns (A1) and 0.15 ns (B1) at
these pins, where the table gives 0.59 ns for ``sky130_fd_sc_hd__sdfrtp_1``.
The shortest reset pulse of release 1.1 after power-up is therefore 0.59 ns
at ``RESET_B`` of the synchronizer's flops. In RTL any pulse resets the
synchronizer.

In ``test_mode`` the synchronizers are bypassed and the pins control the
resets directly, so the reset behaviour of the channel is that of the
functional mode only.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - ``func``
     - ``shift``
     - setup uncertainty
   * - ``clk``
     - 12.5 ns
     - 50 ns
     - 0.38 ns
   * - ``ring_clk``
     - 40 ns, asynchronous to ``clk``
     - 50 ns
     - 1.2 ns

Hold uncertainty is 50 ps on both. In ``func``, ``test_mode`` and ``scan_en``
are 0. In ``shift`` both are 1, every clock gate is open (its scan enable is
``scan_en``) and both clocks run at 20 MHz. Scan is full. Chains 0 to 6 hold
``clk`` flops and chain 7 the ``ring_clk`` flops. The scan ports stand in the
RTL with ``scan_out`` tied low, and the chains are stitched after placement.

Port budgets count from the mean clock arrival at the registers of each
clock, with the tree propagated, at each corner. The registers on port paths
stay within 500 ps of that mean at every corner, which for a block with
macros is the larger of 3% of the period and 500 ps.

Floorplan and clocking
----------------------

The floorplan derivation, pin order and clock tree plan are in the notes
Floorplan and clocking.
