MBISR engine interface
======================

These notes give what is seen at the ports and registers of ``mbisr``, fully
enough to verify the block from them. Behaviour inside the block is in the
specification.

Release 1.1 (revisions A1 and B1) has the same ports as release 1.0
(revisions A and B). It differs in the ``ID`` value, the four ``PEAK_FILL``
registers and the reset behaviour of the ring channel. Each place where the
releases differ names them.

Ports
-----

All outputs are driven from registers except ``scan_out``, which is tied low
until the chains are stitched. Every ``clk`` port is sampled or launched on
the rising edge of ``clk``, and every ring port on the rising edge of
``ring_clk``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - ``clk``
     - in
     - 1
     -
     - core clock, 80 MHz
   * - ``rst_n``
     - in
     - 1
     -
     - core reset, asserted low asynchronously
   * - ``ring_clk``
     - in
     - 1
     -
     - register ring clock, 25 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     -
     - ring reset, asserted low asynchronously
   * - ``tp{p}_we``
     - out
     - 1
     - clk
     - write command to test port ``p`` (0 to 3)
   * - ``tp{p}_re``
     - out
     - 1
     - clk
     - read command
   * - ``tp{p}_sel``
     - out
     - 22
     - clk
     - ``[21:15]`` instance, ``[14:0]`` word address
   * - ``tp{p}_wdata``
     - out
     - 72
     - clk
     - write data
   * - ``tp{p}_rdata``
     - in
     - 72
     - clk
     - read data
   * - ``fuse_req``
     - out
     - 1
     - clk
     - the engine wants the fused image
   * - ``fuse_valid``
     - in
     - 1
     - clk
     - a beat is offered
   * - ``fuse_data``
     - in
     - 32
     - clk
     - the beat
   * - ``fuse_ready``
     - out
     - 1
     - clk
     - the engine takes a beat at this edge if ``fuse_valid`` is high
   * - ``rc_data``
     - out
     - 4
     - clk
     - one bit per repair chain
   * - ``rc_shift``
     - out
     - 1
     - clk
     - the chains shift ``rc_data`` in at this edge
   * - ``rc_update``
     - out
     - 1
     - clk
     - the chains copy their shift registers to their repair registers
   * - ``rc_done``
     - out
     - 1
     - clk
     - the repair image is loaded
   * - ``rc_fail``
     - out
     - 1
     - clk
     - with ``rc_done``: some instance is not repaired, or the fuse phase failed
   * - ``ring_in_valid``, ``ring_in_write``, ``ring_in_resp``, ``ring_in_node``, ``ring_in_addr``, ``ring_in_data``
     - in
     - 1, 1, 2, 6, 10, 32
     - ring_clk
     - frame from the previous node
   * - ``ring_out_*``
     - out
     - as ``ring_in_*``
     - ring_clk
     - frame to the next node
   * - ``test_mode``
     - in
     - 1
     -
     - bypasses the reset synchronizers (scan test only)
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, opens every clock gate
   * - ``scan_in``
     - in
     - 8
     -
     - chain inputs (chain 7 on ``ring_clk``)
   * - ``scan_out``
     - out
     - 8
     -
     - chain outputs

Clocks and resets
-----------------

In the functional mode ``clk`` runs at 80 MHz (100 MHz at the speed grade)
and ``ring_clk`` at 25 MHz. ``ring_clk`` may stop between accesses, once the
last access has been answered, and must run while an access is in progress. The reset outcomes of release 1.1 given below hold
for a ``ring_clk`` period above two ``clk`` periods and up to 50 ns. Outside
that range they can fail. The upper end follows from the core's flag-hold
window W, which is 16 ``clk`` cycles at 80 MHz and 21 at the speed grade
(specification, section Register ring slave).

.. list-table::
   :header-rows: 1

   * - level
     - ``clk``
     - W
     - ``ring_clk`` range
   * - A, B, A1, B1, compact
     - 80 MHz
     - 16
     - 20 MHz up to below 40 MHz
   * - speed grade
     - 100 MHz
     - 21
     - 20 MHz up to below 50 MHz

Both resets are asserted asynchronously and released at the second edge of
their own clock after the pin rises. At power-up both must be asserted
together for at least three ``ring_clk`` periods plus two ``clk`` periods
(145 ns) with both clocks running. After that:

- release 1.0: each assertion of either reset lasts at least 145 ns;
- release 1.1: either reset may be asserted alone or with the other, for any
  length down to the shortest pulse in the specification's section Resets.

Test ports
----------

A command is what ``tp{p}_we``, ``tp{p}_re``, ``tp{p}_sel`` and
``tp{p}_wdata`` show at a rising edge of ``clk``. The engine never raises both
strobes together. A write command writes ``tp{p}_wdata`` at the word that
``tp{p}_sel`` selects. For a read command sampled at edge ``C`` the hub must
drive the word's data on ``tp{p}_rdata`` so that it is stable at edge
``C + RD_LATENCY - 1``. The four ports carry the same operation, address and
data in the same cycle; only the instance field differs (``24*p + s``).

Fuse link
---------

``fuse_req`` rises one cycle after the core domain leaves reset. The fuse
controller sends the 192 beats of the specification's Fuse link section in
order, from the first at each rising edge of ``fuse_req``, and stops when
``fuse_req`` is low. ``fuse_ready`` is high exactly while ``fuse_req`` is
high. The phase fails on a beat out of order or after 4,096 cycles without a
beat, and ``fuse_req`` then falls.

Repair chains
-------------

After ``rst_n`` and after each restart, a chain clear comes first: 1,536 cycles
with ``rc_shift`` high and ``rc_data`` 0, then one ``rc_update`` pulse. When the
image is ready, a load follows in the same form with the merged image. The bit
order is in the specification's Repair-chain loader section. ``rc_done`` rises
in the cycle after the load's ``rc_update``. ``rc_shift`` and ``rc_update`` are
never high together. ``rc_data`` is 0 while ``rc_shift`` is low.

Boot events
-----------

The table gives the ``clk`` edge at which each boot event is first seen at
the ports, counted from an earlier event. The specification's section Boot
timing derives these edges, gives the status register fields at each edge
and the edges of a restart that is held. The intervals of the March and from
its last operation to the load depend on the fails and are given in the
specification's sections Issue cycles to Service cycles and End of the March.

.. list-table::
   :header-rows: 1

   * - event
     - seen at edge
   * - ``fuse_req`` and ``fuse_ready`` rise
     - 4, counting as 1 the first edge at which ``rst_n`` is sampled high
       (2 in ``test_mode``)
   * - ``fuse_req`` falls (``F``) after the 192nd beat or a beat out of order
     - one edge after that beat is taken
   * - ``fuse_req`` falls on a time-out
     - 4,097 edges after the last beat was taken, or 4,096 after
       ``fuse_req`` was first seen high if no beat was taken
   * - first shift of the boot run's chain clear
     - ``F + 4``
   * - restart: core performs the ``CONTROL`` write (``P``)
     - the third ``clk`` edge after the ``ring_clk`` edge at which the node
       takes the write's first frame
   * - restart: last operation of the stopped run
     - ``P + 3`` at the latest
   * - restart: first shift of the next run's chain clear
     - ``P + 21``, or, if the restart is held, 21 edges after phase 1 of the
       run that ends the hold (``F + 22`` after the fuse phase)
   * - ``rc_done`` and ``rc_fail`` fall at a run start
     - two edges before the first shift of the chain clear
   * - shifts of a chain clear or load starting at ``S``
     - ``S`` to ``S + 1535``, every edge
   * - ``rc_update`` of that burst
     - ``S + 1536``, for one edge
   * - first operation of the March
     - three edges after the chain clear's ``rc_update``
   * - ``rc_done`` and ``rc_fail`` rise after a load
     - one edge after the load's ``rc_update``
   * - a burst cut by a run start
     - its last shift three edges before the next chain clear's first shift,
       with no ``rc_update``

A restart is held while the engine is in the fuse phase, the start cycle of
a run or a drain, and is acted on after the next run start. A ring read
returns the status at the edge at which the core performs it, by the same
rule as the ``CONTROL`` write.

Register ring
-------------

Frame fields are valid, write, resp (2 bits), node (6 bits), addr (10 bits,
word address) and data (32 bits). The node number is 17. A frame takes one
``ring_clk`` cycle from ``ring_in_*`` to ``ring_out_*``.

Several callers may share the node, which serves one core-register access at
a time. A caller repeats its frame until it gets OK or error. The node keeps a
result for the caller that owns it for 15 ``ring_clk`` edges from the first
edge at which it can be collected, and gives other accesses retry meanwhile,
so a caller that repeats its frame at least every 15 edges collects its own
result. The result can first be collected 7 to 9 edges (H) after the access's
first frame in RTL simulation, up to 11 in silicon. When every caller repeats
at least every R edges, an access is answered less than (m + 1) x (H + 2R)
edges after its first frame, where m counts the other accesses in the channel
or started while it waits (at most one less than the number of callers when
each has one access). The specification's section Register ring slave gives
the rules.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - addr
     - name
     - access
     - reset
     - fields
   * - ``0x000``
     - ``ID``
     - R
     - ``0x4D420001`` (1.0), ``0x4D420002`` (1.1)
     - answered in the ring domain without a split access. Bits 15:0 are
       the version of this register map
   * - ``0x001``
     - ``CONTROL``
     - W
     - 0
     - bit 0 writes 1 to request a restart; reads return 0
   * - ``0x002``
     - ``STATUS``
     - R
     -
     - bits 2:0 phase (0 fuse, 1 start and chain clear, 2 March, 3 wait,
       4 load, 5 done, 6 restart drain), bit 3 fuse failed, bit 4 ``rc_done``,
       bit 5 ``rc_fail``, bit 6 restart pending, bits 15:8 runs started
       since reset (wraps)
   * - ``0x003``
     - ``RD_LATENCY``
     - RW
     - 4
     - bits 3:0. A write of a value outside 2 to 8 is answered with error and
       changes nothing
   * - ``0x004``
     - ``BACKGROUNDS``
     - RW
     - ``0xF``
     - bits 3:0, one enable per background code
   * - ``0x005``
     - ``SLOT_MASK``
     - RW
     - ``0xFFFFFF``
     - bits 23:0, 1 tests the slot
   * - ``0x006``
     - ``ADDR_LIMIT``
     - RW
     - ``0x7FFF``
     - bits 14:0, the highest word address tested in every slot
   * - ``0x007``
     - ``RESULT_COUNT``
     - R
     - 0
     - bits 6:0 instances given a soft repair, bits 14:8 instances out of
       spares or unrepairable, both for the last run whose 96th merged word
       was counted, which can be a run that a restart stopped
   * - ``0x008`` to ``0x00B``
     - ``PEAK_FILL0`` to ``PEAK_FILL3``
     - R (1.1 only)
     - 0
     - bits 9:0, the highest fill level of the fail buffer of port 0 to 3
       in the current run. Cleared by ``rst_n`` and in the start cycle of
       every run. Read once the run is done, it is the peak of that run.
       Read during a run, it is the peak so far, and during the drain of a
       restart that of the stopped run. A ring reset leaves it unchanged
   * - ``0x010`` to ``0x01F``
     - ``ELEMENT0`` to ``ELEMENT15``
     - RW
     - March C-
     - the element table of the specification

Unused bits read as 0 and are ignored on write. Any other address, and a write
to a read-only register, is answered with error. In release 1.0 the addresses
``0x008`` to ``0x00B`` are unused and answered with error.

The fill level, its bounds and the values that verification can predict are
in the specification's section Peak fill level.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - ring write to a configuration register during a run
     - takes effect in the register at once; the run in progress keeps its
       copy, and the next run uses the new value
   * - ring write in the same cycle as a run start
     - the copy takes the register value from before the write; the
       write is seen by the next run
   * - restart during the fuse phase
     - held until the fuse phase ends, then acted on
   * - restart during chain clear, March, wait or load
     - the run stops, drains and starts again, keeping the fused image
   * - restart while a restart is being acted on
     - one more run starts after the new one has started
   * - frames of two or more callers on the ring node
     - one core-register access at a time, with no arbiter: the first frame of
       another access that finds the channel free starts it, and the others
       get retry. A result is kept for its owner for 15 ``ring_clk`` edges;
       after that the next different access drops it. Callers that send the
       same frame take turns: the first frame after the result is held
       collects it, and the next starts the access again. Two callers
       repeating every third edge are each answered less than 30 edges after
       their first frame (34 in silicon), every second edge less than 26 (30)
   * - two or more analyzers requesting the merger in one cycle
     - served one at a time in round-robin order; the order does not change
       the merged image
   * - core reset during a ring access (1.0: at least the minimum length;
       1.1: any length)
     - an access that the core has not performed completes with error and
       has no effect. One that it has performed completes with OK or error
       (order free), and the reset then returns the register to its reset
       value. It gets OK only if its result is collected up to and including
       the first ``ring_clk`` edge at which the ring side sees the core's
       flag low, which is the first edge at which a new access on a channel
       that is not busy gets error. The caller may repeat it. The
       specification's section Channel and resets gives each step of the
       handshake
   * - any access to a core register while ``rst_n`` is asserted
     - error at once, and after release while the core's flag crosses back:
       in 1.0 for about three ``clk`` plus three ``ring_clk`` periods. In 1.1
       an access taken with no access in progress, from the fourth
       ``ring_clk`` edge after ``rst_n`` falls, gets error if it is taken
       less than W + 1 ``clk`` periods after ``rst_n`` rises, and never gets
       error if it is taken more than W + 2 ``clk`` plus three ``ring_clk``
       periods after it. That is 17 and 18 periods (345 ns in ``func``) at
       80 MHz, and 22 and 23 periods (350 ns) at the speed grade. While
       the channel is still dropping an access cut by the reset, a frame
       of another access gets retry, whatever the flag. This can last up to the fifth ``ring_clk``
       edge after ``rst_n`` falls (200 ns; the fourth, 160 ns, in RTL
       simulation), and an access that starts in that time gets retry first
       and then error if its next frame is taken while the ring side still
       sees the flag low. A caller that repeats every third ``ring_clk``
       edge is sure of that only up to a ``ring_clk`` of 42.5 ns at 80 MHz
       and 44 ns at the speed grade (35.4 ns and 36.7 ns in silicon). A later
       frame starts the access anew, and it completes with its own result
       (order free)
   * - core reset shorter than 145 ns
     - 1.0: the channel can stay busy (retry) until a ring reset. 1.1: as any
       core reset above, and the ring side answers error to new accesses for
       at least one ``ring_clk`` edge
   * - ring reset during an access (1.0: at least the minimum length; 1.1:
       any length)
     - the result is lost and the channel is idle after the reset; the core
       completes its side of the handshake. A write cut by the reset may or
       may not have taken effect. Frames taken up to the second ``ring_clk``
       edge after ``ring_rst_n`` rises are dropped, and the first access after
       that completes with its own result
   * - ring read of ``PEAK_FILL`` in the start cycle of a run (1.1)
     - the core samples the register before the clear, so the read returns
       the peak of the run before
   * - a frame for another access while a result is held
     - during the 15 ``ring_clk`` edges in which the result is kept: retry,
       or error while the ring side sees the core's flag low, and the result
       stays held. After that the held result is dropped and the new access
       starts (retry), or gets error while the flag is low
   * - ``fuse_valid`` while ``fuse_req`` is low
     - ignored; ``fuse_ready`` is low
