MBISR engine integration notes
==============================

The MBISR engine (``mbisr``) is one flat hard block in sky130hd. At every
boot it tests and repairs the 96 SRAM instances of the chip before the cores
leave reset, and it works with the test hub, the fuse controller, the
memories' repair chains and the register ring. Behaviour at the ports is
specified in the MBISR engine interface, and the outline, pins and grid are
derived in Floorplan and clocking.

The two revisions have the same RTL, outline and west edge. Revision B moves
the fuse pins on the south edge and carries tighter test-port budgets.
Everything else below holds for both. Release 1.1 adds revisions A1 and B1,
a functional ECO of A and B with the same pins, outline and grid (section
Release 1.1). Release 1.2 adds the compact derivative, a new layout of the
release 1.1 function in a smaller die with revision B's south edge (section
Compact derivative).

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die (the LEF's ``SIZE``)
     - 2,185.46 x 1,827.84 um, origin at its lower left corner
   * - core
     - 2,165.22 x 1,806.08 um, from (10.12, 10.88) to (2,175.34, 1,816.96) um
   * - signal pins
     - 707 on the south edge (met2), 134 on the west edge (met3)
   * - supply pins
     - ``vccd1`` and ``vssd1``, 66 met5 straps each
   * - layers used inside
     - li1 to met4 for cells and signals, met5 for the grid only

The LEF obstructs li1 to met4 over the whole die, so no chip signal crosses
the block. Every signal pin is a shape of 0.6 by 2.0 um that touches the die
edge. The north and east edges have no pins.

South edge
~~~~~~~~~~

The south edge follows the hub's pin order. It has 742 slots at a pitch of
2.9 um, and slot ``n`` has its pin centre at x = 18.28 + 2.9 ``n`` um. Slots
are listed from west to east:

.. list-table::
   :header-rows: 1

   * - slots
     - x (um)
     - revision A
     - revision B
   * - 0 to 34
     - 18.28 to 116.88
     - ``fuse_req``, ``fuse_valid``, ``fuse_ready``, ``fuse_data[0]`` to
       ``fuse_data[31]``
     - empty
   * - 35 to 130
     - 119.78 to 395.28
     - for each of ``we``, ``re`` and ``sel[0]`` to ``sel[21]``, the pins of
       ports 0 to 3 (``tp0_we``, ``tp1_we``, ``tp2_we``, ``tp3_we``,
       ``tp0_re`` and so on)
     - as revision A
   * - 131 to 706
     - 398.18 to 2,065.68
     - for each bit ``i`` from 0 to 71, ``tp0_wdata[i]`` to ``tp3_wdata[i]``,
       then ``tp0_rdata[i]`` to ``tp3_rdata[i]``
     - as revision A
   * - 707 to 741
     - 2,068.58 to 2,167.18
     - empty
     - ``fuse_req``, ``fuse_valid``, ``fuse_ready``, ``fuse_data[0]`` to
       ``fuse_data[31]``

In revision B the 35 fuse pins keep their order and move as one group, so
``fuse_req`` is at 2,068.58 um and ``fuse_data[31]`` at 2,167.18 um. No
test-port pin moves between the revisions.

West edge
~~~~~~~~~

The west edge is the same in both revisions. Its pins lie on met3 at a pitch
of 2.72 um within a group. Centres from the final layout of revision A, from
south to north:

.. list-table::
   :header-rows: 1

   * - pins
     - y (um)
   * - ``scan_in[0]``, ``scan_out[0]``
     - 139.74, 142.46
   * - ``scan_in[1]``, ``scan_out[1]``
     - 398.14, 400.86
   * - ``rc_data[0]`` to ``rc_data[3]``, ``rc_done``, ``rc_fail``,
       ``rc_shift``, ``rc_update``
     - 509.66 to 528.70
   * - ``scan_in[2]``, ``scan_out[2]``
     - 656.54, 659.26
   * - ``rst_n``, ``scan_en``, ``clk``, ``scan_in[3]``, ``scan_out[3]``,
       ``test_mode``
     - 904.06, 912.22, 914.94, 917.66, 920.38, 925.82
   * - ``scan_out[4]``, ``scan_in[4]``
     - 1,026.46, 1,029.18
   * - ``ring_clk``, ``ring_rst_n``
     - 1,031.90, 1,034.62
   * - ``ring_in_*``: ``addr``, ``data``, ``node``, ``resp``, each from bit 0,
       then ``valid``, ``write``
     - 1,037.34 to 1,176.06
   * - ``ring_out_*``, in the same order
     - 1,178.78 to 1,317.50
   * - ``scan_in[7]``, ``scan_out[7]``
     - 1,331.10, 1,333.82
   * - ``scan_in[5]``, ``scan_out[5]``
     - 1,429.02, 1,431.74
   * - ``scan_in[6]``, ``scan_out[6]``
     - 1,687.42, 1,690.14

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - functional mode
     - shift mode
     - ports timed on it
   * - ``clk``
     - 80 MHz (12.5 ns)
     - 20 MHz (50 ns)
     - test ports, fuse link, repair chains, ``scan_*[0]`` to ``[6]``
   * - ``ring_clk``
     - 25 MHz (40 ns), asynchronous to ``clk``
     - 20 MHz (50 ns)
     - ``ring_in_*``, ``ring_out_*``, ``scan_*[7]``

The two clocks are an asynchronous pair. Every transfer between them inside
the block passes the register channel's four-phase handshake with two-flop
synchronizers, and no port is timed on both. The chip must not time
``clk`` against ``ring_clk``.

The ring channel's reset outcomes hold for a ``ring_clk`` period above two
``clk`` periods and up to 50 ns. A ring clock outside that range can give OK
for an access that a core reset cut.

.. list-table::
   :header-rows: 1

   * - level
     - ``ring_clk`` range
     - core flag low after a core reset
   * - A, B, A1, B1, compact
     - 20 MHz up to below 40 MHz
     - 16 ``clk`` cycles
   * - 100 MHz speed grade
     - 20 MHz up to below 50 MHz
     - 21 ``clk`` cycles

The port budgets count from the mean clock arrival at the block's registers,
so the hub's registers must be clocked in balance with the block's port
registers. The models carry the insertion delay of ``clk`` as clock-tree arcs.
Measured from the ``clk`` pin to the register clock pins (own clock report on
the final layout):

.. list-table::
   :header-rows: 1

   * - revision, run
     - corner
     - insertion delay (ns)
     - skew (ns)
     - port registers about their mean (ns)
   * - A, ``signoff_a``
     - ss 1.60 V 100 C
     - 2.855 to 3.205
     - 0.350
     - 0.127
   * - A, ``signoff_a``
     - tt 1.80 V 25 C
     - 1.632 to 1.883
     - 0.250
     - 0.077
   * - A, ``signoff_a``
     - ff 1.95 V -40 C
     - 1.127 to 1.333
     - 0.205
     - 0.054
   * - B, ``signoff_b``
     - ss 1.60 V 100 C
     - 2.861 to 3.206
     - 0.346
     - 0.128
   * - B, ``signoff_b``
     - tt 1.80 V 25 C
     - 1.633 to 1.883
     - 0.250
     - 0.070
   * - B, ``signoff_b``
     - ff 1.95 V -40 C
     - 1.128 to 1.333
     - 0.205
     - 0.050

The limits are 3.5 ns of insertion delay and 0.6 ns of skew at every corner.
In run ``signoff_a`` the sign-off command read a mean arrival of 3.058 ns at
ss and a skew of 0.381 ns, and in run ``signoff_b`` 3.069 ns and 0.379 ns. The
ECO of revision B kept every clock cell and its place and moved 22 fuse link
registers to other leaves, which made them 14 to 52 ps later at ss. ``ring_clk`` reaches its registers 1.20 to 1.45 ns
after its pin at ss (Clock tree from the die centre, run ``route_signoff``).

Resets
------

Both resets are active low, asserted asynchronously and released through a
two-flop synchronizer in their own domain. Each must be held for at least
three ``ring_clk`` periods plus two ``clk`` periods, 145 ns in the functional
mode (MBISR engine specification, section Resets). No port accepts a transfer
while the logic behind it is in reset.

.. list-table::
   :header-rows: 1

   * - reset
     - domain
     - effect of this reset alone
   * - ``rst_n``
     - ``clk``
     - The test ports drive 0, ``fuse_req``, ``fuse_ready`` and every
       ``rc_*`` output are 0, and the core registers take their reset values.
       A ring access in progress completes with error. After release the
       boot run starts again from the fuse phase.
   * - ``ring_rst_n``
     - ``ring_clk``
     - ``ring_out_valid`` is 0 and arriving frames are dropped. The register
       channel returns to idle and an uncollected result is lost. The core
       and its run carry on.

In ``test_mode`` the synchronizers are bypassed and the pins drive the resets
directly. The reset pins have no port budget. The block bounds each to
12.5 ns from its pin (``set_max_delay``), and the models turn that bound into
a setup arc against the pin's own clock.

Boot sequence
-------------

The boot run starts by itself after ``rst_n`` with the reset values of every
register, so the full test needs no ring access. Seen from the ports:

1. ``fuse_req`` and ``fuse_ready`` rise together one cycle after the core
   domain leaves reset. The fuse controller sends 192 beats from instance 0
   half 0, one at each rising edge where ``fuse_valid`` and ``fuse_ready``
   are high, and must start again from the first beat at every rise of
   ``fuse_req`` (MBISR engine specification, section Fuse link). Both
   signals fall when the phase ends.
2. A chain clear: 1,536 cycles with ``rc_shift`` high and ``rc_data`` 0, then
   one cycle of ``rc_update``, so every spare is off during the test.
3. The March run on the four test ports, one operation per port per cycle,
   with one end-of-slot cycle after each slot. The run stalls only while a
   fail buffer holds 496 records or more.
4. After the last merged word, the load: 1,536 cycles of ``rc_shift`` with the
   image on ``rc_data``, then one ``rc_update``. ``rc_done`` rises in the next
   cycle, and ``rc_fail`` with it if an instance is out of spares or
   unrepairable, or the fuse phase failed. Both stay until the next run
   starts or ``rst_n`` is asserted.

A fuse phase fails on a beat out of order or after 4,096 cycles with
``fuse_req`` high and no beat. The run then goes on with an all-zero fused
image and ends with ``rc_fail`` high.

The testbench measured the counts below in ``make test`` on commit
``f7336c5``, whose RTL and testbench are those of run ``signoff_a``. Each row
names its run by the plusargs. The fuse controller
model leaves random gaps between beats, so the bench gives no figure for the
fuse phase. Every run checks that each chain clear and load has exactly 1,536 shifts before its
update, and that ``rc_done`` rises in the cycle after the load's update.

.. list-table::
   :header-rows: 1

   * - run
     - what was measured
     - count
   * - ``test=resets``
     - ``clk`` edges from the release of ``rst_n`` to ``fuse_req`` high
     - 3 (1 in ``test_mode``)
   * - ``test=workload``
     - March run over 24 slots at 64 words each (March C-, four
       backgrounds), operations per port and cycles from the first to the
       last
     - 61,440 in 61,463, no stall (3.9985 port operations per cycle)
   * - ``test=rand,case=rand1``
     - random faults and fused words, five slots
     - 10,880 in 10,884, no stall
   * - ``test=reserve``
     - every read failing, ``RD_LATENCY`` 8 and 2
     - 5,856 in 5,961 (82 stall cycles) and 5,856 in 5,956 (77)

In each case the cycles are the operations plus one end-of-slot cycle for
every slot after the first plus the stalls. Since release 1.3 the
specification gives the cycle of every boot event (sections Boot timing,
Issue cycles to End of the March), the reference model predicts them, and
the testbench checks each to the cycle in every run.

Worst-case boot time
~~~~~~~~~~~~~~~~~~~~

At the reset values of every register (``RD_LATENCY`` 4, four backgrounds,
all 24 slots, ``ADDR_LIMIT`` 0x7FFF, March C-) the March covers 258,048
words a port with ten operations each. It cannot stall, because every
background of every slot begins with a write element of at least 1,024
operations, during which the analyzers close the slot before it. The fail
pattern can therefore lengthen only the tail from the last operation to the
first load shift. That tail is longest when all four instances of slot 23
(23, 47, 71 and 95) need the full search of 79 sets at ``CAND_DEPTH`` 12, so
that their four results queue in the merger. A pattern that does this in
each of them is a ring of six cells stuck at 1 in rows 250 to 255: row
``250 + i`` fails at bit ``b(i)`` in column 0 and at bit ``b((i + 1) mod 6)``
in column 1, with ``b`` = 10, 20, 30, 40, 50, 60. No line is must-repair
and no pair of rows leaves two columns or fewer, so each instance ends
unrepairable after the whole search.

.. list-table::
   :header-rows: 1

   * - phase, in ``clk`` edges
     - cycles
   * - first edge with ``rst_n`` high to the chain clear's ``rc_update``
       (reset synchronizer, 192 fuse beats back to back, start, 1,536 clear
       shifts)
     - 1,736
   * - to the first March operation
     - 3
   * - first to last March operation
     - 10,321,942
   * - last operation to the first load shift (no fail: 72)
     - 127
   * - first load shift to ``rc_done``
     - 1,537
   * - total
     - 10,325,345 (129.067 ms at 80 MHz)

The figures come from the reference model's boot timeline, and one
simulation of the whole boot of the frozen RTL with this pattern and a fuse
controller without gaps (10.3 million cycles) agreed with every line to the
cycle. A search of the model over about 570 other patterns of slot 23
(cells, clusters, columns and rows) found no longer tail. A boot without any
failing memory takes 55 cycles less. A slower fuse controller adds its idle
cycles between beats to the first line, up to 4,095 a beat before the
time-out ends the phase, and each restart adds a drain, a start, a chain
clear and a new March.

Constraints and views
---------------------

Port budgets are the share of the period left outside the block, as input or
output delay from the registers' mean clock arrival. Minimum delays are 0 on
every port, each input is driven by a ``sky130_fd_sc_hd__buf_4`` and each port
carries 20 fF.

.. list-table::
   :header-rows: 1

   * - ports
     - direction
     - clock
     - revision A (ns)
     - revision B (ns)
   * - ``tp*_rdata``
     - in
     - ``clk``
     - 5.0
     - 6.8
   * - ``tp*_we``, ``tp*_re``, ``tp*_sel``, ``tp*_wdata``
     - out
     - ``clk``
     - 5.0
     - 6.25
   * - ``fuse_valid``, ``fuse_data``
     - in
     - ``clk``
     - 4.4
     - 4.4
   * - ``fuse_req``, ``fuse_ready``
     - out
     - ``clk``
     - 4.4
     - 4.4
   * - ``rc_*``
     - out
     - ``clk``
     - 5.6
     - 5.6
   * - ``ring_in_*``, ``ring_out_*``
     - in, out
     - ``ring_clk``
     - 16.0
     - 16.0
   * - ``scan_out`` in the functional mode
     - out
     - its chain's clock
     - 5.6
     - 5.6
   * - ``scan_in``, ``scan_out`` in the shift mode
     - in, out
     - its chain's clock
     - 20.0
     - 20.0

The functional constraints hold ``test_mode``, ``scan_en`` and ``scan_in`` at
0. The shift constraints of both revisions hold ``test_mode`` and ``scan_en`` at 1,
run both clocks at 50 ns and keep the functional budgets on the functional
ports. The source constraints place the budgets at the mean clock arrival
through a helper of the sign-off installation. The handed-off
``mbisr_func.sdc`` and ``mbisr_shift.sdc`` have that resolved into reference
pins, so the chip needs only these files.

``make handoff`` writes the views from the final database:

.. list-table::
   :header-rows: 1

   * - view
     - file
     - contents
   * - layout
     - ``mbisr.gds``
     - the routed block with the SRAM layouts, pin shapes on the pin and the
       drawing datatypes
   * - abstract
     - ``mbisr.lef``
     - pins, li1 to met4 obstructed over the die, met5 free except the
       supply straps
   * - netlists
     - ``mbisr.v``, ``mbisr_pg.v``
     - the final netlist without fill and tap cells, and the same with supply
       ports and every fill and tap cell
   * - constraints
     - ``mbisr_func.sdc``, ``mbisr_shift.sdc``
     - the functional and shift constraints of the revision as timed at
       sign-off, with propagated clocks, crossing exceptions, derates and
       drivers
   * - timing models
     - ``mbisr_ss_100C_1v60.lib``, ``mbisr_tt_025C_1v80.lib``,
       ``mbisr_ff_n40C_1v95.lib``
     - the functional mode at each corner, one corner a session
   * - parasitics
     - ``mbisr_ss_100C_1v60.spef``, ``mbisr_tt_025C_1v80.spef``,
       ``mbisr_ff_n40C_1v95.spef``
     - the block's wires, extracted with the kit's maximum, nominal and
       minimum RC rules

The hand-off check reads the abstract and the three models back as a chip
would and holds each output's clock-to-output in each model to the flat
timing of the same corner, within 15 ps, and the setup and hold of every
input with a budget to the flat slack. What the views leave to the chip:

- Sign-off timed the block with 5% on cells and nets and 10% on the SRAMs
  (typical views only). The models' setup and hold arcs carry those derates,
  but their clock-to-output arcs do not, so the chip must apply its own derate
  to the block's output arcs and should not add one to its input arcs.
- The models hold no path inside the block. The crossing bounds between
  ``clk`` and ``ring_clk`` (``set_max_delay`` of 12.5 ns written with
  ``-from`` one clock ``-to`` the other, and the hold false paths between
  them) are therefore not in them. They were met at block sign-off, and flat
  timing of the block must read ``mbisr_func.sdc``, which holds them.
- The models are written for the functional mode, so ``scan_in``,
  ``scan_en`` and ``test_mode`` have no arcs. Scan at chip level is timed
  flat, from the netlist and the SPEF under the shift constraints.
- The SPEF holds the block's own wires, with ground capacitance and coupling
  between them. It has nothing of the chip's wires beside the block or of its
  met5 grid above, and no crosstalk delay or noise was analysed at block
  level.

Power
-----

The supply pins are ``vccd1`` (power) and ``vssd1`` (ground). The block
draws its own met5 straps as these pins, at the pitch of the chip grid:

.. list-table::
   :header-rows: 1

   * - straps
     - direction, width
     - positions in block coordinates (um)
   * - met5 ``vssd1``, 66
     - horizontal, 1.6 um
     - y = 24.48 + 27.2 ``k`` (``k`` = 0 to 65), x from 10.12 to 2,175.34
   * - met5 ``vccd1``, 66
     - horizontal, 1.6 um
     - y = 38.08 + 27.2 ``k`` (``k`` = 0 to 65), x from 10.12 to 2,175.34
   * - met4 ``vssd1``, 80 columns
     - vertical, 1.6 um
     - x = 23.69 + 27.14 ``k`` (``k`` = 0 to 79)
   * - met4 ``vccd1``, 79 columns
     - vertical, 1.6 um
     - x = 37.26 + 27.14 ``k`` (``k`` = 0 to 78)

The met4 straps run over the core between the macros and join every met5
strap they cross, and the met5 straps drop onto the SRAMs' met4 rings. The
chip connects at met5 alone. Its met5 straps over the block must lie exactly
on the block's straps of the same net, because the LEF leaves met5 free and a
chip strap anywhere else would short to a strap of the other net. The block
must therefore be placed at a y position that puts its straps on the chip
grid's tracks.

.. list-table::
   :header-rows: 1

   * - revision, run
     - workload power at tt (mW)
     - static drop
   * - A, ``signoff_a``
     - 89.6
     - 0.28% (``vccd1``)
   * - B, ``signoff_b``
     - 89.8
     - 0.29% (``vccd1``)

The power is the workload run (``test=workload``) at the typical corner. Of
revision A's 89.6 mW, 53.9 mW is the SRAMs' own power from their typical
Liberty views. Power and drop are estimates, because the SRAMs have a typical
view only, and the configuration gives each SRAM 5 mW for the drop analysis. The block's share of the drop
limit is 3% per rail. The drop was computed with the supply fed at both ends
of every met5 strap (x = 11.12 and 2,174.34 um, 132 points a net). The chip's
own drop up to those points adds to the block's.

Scan
----

Scan is full, with eight chains that the chip reaches over the west edge.
Chain lengths are from the scan shift check on the final netlist of run
``signoff_a``:

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - flops
   * - 0, 2, 4
     - ``clk``
     - 864 each
   * - 1, 3, 5, 6
     - ``clk``
     - 865 each
   * - 7
     - ``ring_clk``
     - 106

No chain mixes the clocks, and none inverts, so ``scan_out[i]`` shows
``scan_in[i]`` unchanged after as many shifts as the chain has flops. For
shifting, ``test_mode`` and ``scan_en`` are both 1 and both clocks run at
20 MHz. ``scan_en`` opens every clock gate and has its own buffer tree in the
block. ``test_mode`` bypasses the reset synchronizers. In functional
operation the chip must tie ``test_mode`` and ``scan_en`` to 0, and
``scan_in`` is then ignored.

No test patterns were generated. The sign-off times the functional and shift
modes, and a capture mode with ``test_mode`` high is not constrained on its
own.

Release 1.1
-----------

Release 1.1 has two new revisions, A1 and B1, made by a functional ECO on the
final databases of revisions A and B (Release 1.1 ECO plan). For the chip,
the changes are these:

- Register map: ``PEAK_FILL0`` to ``PEAK_FILL3`` at ``0x008`` to ``0x00B``
  (read only, the highest fill level of each fail buffer in the current or
  last run), and ``ID`` reads ``0x4D420002``. Software tells the releases
  apart by ``ID``.
- Resets: after any assertion of ``rst_n``, however short, the ring channel
  returns to idle by itself, and the first accesses after it are answered
  with error or retry as the interface notes give (section Clocks and
  resets). The outcomes hold for a ``ring_clk`` period above 2 and at most 4
  ``clk`` periods. The power-on rule (both resets together for 145 ns, both
  clocks running) is unchanged.
- Scan: 44 new scan flops join chains 2 to 5, whose lengths become 884, 866,
  874 and 878 flops (864 and 865 before). Chains 0, 1, 6 and 7 are
  unchanged. The shift check passes through all eight chains.
- Timing and clock: the figures are in the table below. The 44 new
  registers hang on existing leaves and arrive within the spread of the
  others.

What stays: every pin, the outline, the power grid and its feed points, the
macros, every clock buffer with its cell and place, the port budgets of each
revision, and the views' formats. Revision A1 has revision A's pin map and
revision B1 revision B's.

.. list-table::
   :header-rows: 1

   * - figure
     - A1
     - B1
   * - sign-off
     - SIGNOFF PASS (run ``signoff_a1``)
     - SIGNOFF PASS (run ``signoff_b1``)
   * - setup ``func`` and ``shift``, ss (ns)
     - +0.877, +0.847
     - +0.895, +0.886
   * - hold ``func`` and ``shift``, ff (ns)
     - +0.064, +0.063
     - +0.063, +0.063
   * - insertion delay and skew, ss (ns)
     - 3.224, 0.345 (A: 3.205, 0.350)
     - 3.230, 0.342 (B: 3.206, 0.346)
   * - port registers about their mean, ss (ps)
     - 127 (A: 127)
     - 124 (B: 128)
   * - new registers' arrival, ss (ns)
     - 2.934 to 3.205
     - 2.951 to 3.211
   * - power and static drop
     - 89.9 mW, 0.29% (an estimate)
     - 90.1 mW, 0.29% (an estimate)
   * - cells touched (removed)
     - 820 (171)
     - 892 (171)

``make handoff-11`` builds and reads back the views of both new revisions
into ``build/mbisr_a1/handoff`` and ``build/mbisr_b1/handoff``, and
``make handoff-check-fault-11`` plants 9 faults and one control in copies of
revision A1's views and 10 faults in revision B1's; every read-back rejected
its fault (``HANDOFF revision a1 PASS``, ``HANDOFF revision b1 PASS``).

Release 1.1 is commit ``4b32dfe``. From a clean checkout of it ``make
signoff`` rebuilt all four revisions with the figures above, and every own
check passed on every layout (run ``release_1_1``). ``--release`` gave
SIGNOFF PASS for A1, and for B1 on a second run after the first failed
``mutants`` alone (see the open items). The hand-off views were not built
again in that checkout.

After release 1.1 the sign-off's ``mutants`` check stands open under a
``tool:`` row, and an own proof of the mutant whose proof the command does
not always finish stands in (open items; ``runs/mutants_1_1_1.rst``). No
RTL, bench, constraint or layout changed. From a clean checkout of commit
``a9f5361``, ``make signoff`` gave SIGNOFF PASS for A and A1 and SIGNOFF
OPEN for B and B1, on ``mutants`` alone, with the same figures as above and
every own check passing (run ``signoff_1_1_1``). ``--release`` then gave
SIGNOFF PASS for A1 and SIGNOFF FAIL for B1, on ``mutants`` alone.

Compact derivative
------------------

Release 1.2 adds the compact derivative (``mbisr_compact``) for the smaller
slot of the next microcontroller. It carries the release 1.1 function, so
its register map, resets, boot sequence and ``ID`` (``0x4D420002``) are
those of revisions A1 and B1, and software cannot tell it from them. It is a
new layout from synthesis, not an ECO, and has its own netlist, scan chains
and clock tree.

.. list-table::
   :header-rows: 1

   * - item
     - compact derivative
     - revision B
   * - die
     - 2,185.46 x 1,370.88 um (2,996,003 um2)
     - 2,185.46 x 1,827.84 um (3,994,671 um2)
   * - core
     - 2,165.22 x 1,349.12 um, from (10.12, 10.88) to (2,175.34, 1,360.00) um
     - 2,165.22 x 1,806.08 um
   * - south edge
     - revision B's: every pin at the same x, on met2, in the same order, the
       fuse group in slots 707 to 741
     - the same
   * - west edge (met3, 2.72 um)
     - ring group y 36.4 to 322.0 um, repair chains 406.3 to 425.3 um,
       ``rst_n``, ``scan_en``, ``clk`` and ``test_mode`` 675.6 to 697.3 um,
       scan pins from 30.9 to 1,265.8 um
     - ring group centred at y 1,175 um, repair chains at 520 um, ``clk``
       at 914 um
   * - supply pins
     - ``vccd1`` 49 and ``vssd1`` 50 met5 straps at the chip grid's pitch
     - 66 each
   * - SRAMs
     - lower buffers and both banks R0, upper buffers 2 and 3 MX
     - all R0
   * - test-port budgets
     - read data 6.8 ns in, commands 6.25 ns out, in both modes
     - the same
   * - scan
     - 7 core chains of 870 or 871 flops and the ring chain of 106
     - 7 core chains of 864 to 884 flops in B1, the ring chain of 106

The LEF obstructs li1 to met4 over the whole die, as for the other levels.
The hub's wiring to the south edge is unchanged, since the south edge and its
distance from the south-west corner are revision B's; the west edge's pins
sit closer together and in another order from south to north, so the chip's
wiring to them changes. The constraints (``constraints/mbisr_compact_func.sdc``
and ``constraints/mbisr_compact_shift.sdc``) read revision B's port budgets.

Figures of the first compact sign-off, run ``signoff_compact`` at commit
``0799d78`` (run record ``compact_layout``):

.. list-table::
   :header-rows: 1

   * - figure
     - compact derivative
   * - setup ``func``, ss (ns)
     - +0.561 (``u_ana3.read_ptr`` to ``u_port3.peak_fill``)
   * - recovery ``shift``, ss (ns)
     - +0.250 (``rst_n`` through the test-mode bypass)
   * - hold, ff (ns)
     - +0.096
   * - command outputs against 6.25 ns, ss (ns)
     - +4.097
   * - insertion delay and skew, ss (ns)
     - 3.041, 0.328
   * - port registers about their mean, ss (ps)
     - 150 (sign-off), 107 (own clock report)
   * - power and static drop
     - 88.5 mW, 0.41% (an estimate)
   * - cells after layout
     - 36,841, utilization 66.0%

From a clean checkout of release 1.2 (commit ``8d0789d``) ``make signoff``
rebuilt the derivative with the same figures and gave SIGNOFF PASS, and
``--release`` gave SIGNOFF PASS as well (run ``release_1_2``).
``make handoff-compact`` builds its views into ``build/mbisr_compact/handoff``
and reads each back (``HANDOFF revision compact PASS``), and
``make handoff-check-fault-compact`` plants 8 faults in copies of them, each
of which a read-back rejected.

100 MHz speed grade
-------------------

Release 1.4 adds the speed grade (``mbisr_fast``) for the microcontroller's
100 MHz grade. It is the release 1.1 RTL laid out anew from synthesis at a
10.0 ns core period, so its register map, resets, boot sequence and ``ID``
are those of A1, B1 and the compact derivative. Release 1.5 changes one
thing: the core flag stays low for 21 cycles after a core reset instead of
16, so that the ring channel's reset outcomes hold up to the same 50 ns
ring clock as at 80 MHz. That moves two ring-port cycles (table below) and
nothing else. The change is a functional ECO on the grade's routed layout of
release 1.4 that touched 6 cells (run record eco_release_1_5). Its die,
core and supply straps are revision A's and every pin of both edges stands
where revision B has it, so the chip can take revision B or the grade in the
same slot; the floorplan and scan check holds each of the 841 signal pins
to revision B's final layout.

.. list-table::
   :header-rows: 1

   * - item
     - speed grade
     - revision B
   * - core clock, crossings and reset pins
     - 10.0 ns, bounds of 10.0 ns
     - 12.5 ns, bounds of 12.5 ns
   * - ring clock, scan shift
     - 40 ns, 50 ns
     - the same
   * - ring clock range of the reset outcomes
     - above 20 ns, up to 50 ns
     - above 25 ns, up to 50 ns
   * - core flag low after a core reset
     - 21 cycles (release 1.5)
     - 16 cycles
   * - after ``rst_n`` rises, an access gets error if taken before, and
       never after
     - 22 ``clk`` periods; 23 ``clk`` plus three ``ring_clk`` periods
       (350 ns)
     - 17 periods; 18 periods plus three ``ring_clk`` periods (345 ns)
   * - die, core, straps
     - revision A's
     - the same
   * - pins
     - revision B's, both edges
     - the same
   * - test-port budgets
     - read data 6.8 ns in, commands 6.25 ns out
     - the same
   * - fuse link, repair chains, ring budgets
     - 4.4 ns, 5.6 ns and 16 ns outside the block, as before
     - the same
   * - SRAMs
     - all R0, the channel between the rows 342 um
     - all R0, 250 um
   * - worst-case boot
     - 10,325,345 cycles, 103.25 ms at 100 MHz
     - 10,325,345 cycles, 129.07 ms at 80 MHz

Inside the block the budgets leave 2.82 ns from a read-data pin to its
register, 3.37 ns from a command register to its pin, 5.22 ns each way on
the fuse link and 4.02 ns on the repair chains at ss. The worst-case boot
has the same cycles as at 80 MHz (section Worst-case boot time), since the
grade's function is the same cycle for cycle. The constraints are
``constraints/mbisr_fast_func.sdc`` and ``constraints/mbisr_fast_shift.sdc``.
``make handoff-fast`` builds its views of the release 1.5 layout into
``build/mbisr_fast15/handoff`` with the same read-backs as the other levels.

Figures of the grade's sign-off of release 1.5, run ``release_1_5``, with
the clock and output figures of its own checks (run records
eco_release_1_5, fast_paths and fast_layout):

.. list-table::
   :header-rows: 1

   * - figure
     - speed grade
   * - setup ``func``, ss (ns)
     - +0.433
   * - recovery ``shift``, ss (ns)
     - +0.190 (``rst_n`` through the test-mode bypass and the reset tree)
   * - hold, ff and ss (ns)
     - +0.098, +0.409
   * - command outputs against 6.25 ns, ss (ns)
     - +1.54 (``scripts/unit_paths.tcl`` on the final layout)
   * - insertion delay and skew, ss (ns)
     - 3.019, 0.432
   * - port registers about their mean, ss (ps)
     - 148
   * - power and static drop
     - 105.4 mW, 0.35% (an estimate)
   * - cells touched by the release 1.5 ECO
     - 6 (6 added, none resized or moved)

The grade is signed off in release 1.5 (run ``release_1_5``). In release
1.4 two bench runs failed at 10 ns: the ring run, because a flag held 16
cycles covered a ring clock of at most four core periods and the bench's is
4.013 of them, and the short-reset run, whose pulses were timed in the past
below a 12 ns core period (run record fast_bench). Release 1.5 holds the flag
21 cycles at the grade and fixes the bench, so the grade takes a ring clock
up to 50 ns like the 80 MHz levels.

Release 1.6
-----------

Release 1.6 lets several callers share the ring node. A held result is kept
for its owner for 15 ``ring_clk`` edges, in which a frame of another access
gets retry (error at once while the core's flag is low) and changes
nothing. Two callers whose frames alternate were able to drop each other's
results for ever before. The interface notes (sections Register ring and
Where requests meet) give the time a result is kept, the longest repeat
interval at which a caller is sure to collect its result (15 edges) and the
bound within which an access is answered. Nothing else changes at the ports:
pins, budgets, resets, boot cycles, register map and ``ID`` are those of
release 1.5 at every level.

The change is a functional ECO on the routed layout of release 1.5 of every
level, A, B, A1, B1, the compact derivative and the speed grade (run record
eco_release_1_6). Each level keeps its die, pins, grid and clock tree, and
the new registers join existing leaves of the ring clock. ``make
r16-handoff`` writes the views of the six layouts into
``build/mbisr_16LEVEL/handoff`` with the same read-backs as before, B and B1
held to A's abstract of release 1.6. The views of the release 1.5 layouts
stay buildable with the earlier targets, for a chip that has not taken
release 1.6.

Clock report and feed point faults
----------------------------------

The clock report and the feed point check are held to planted faults, as
the other own checks are. Each fault target first runs its check on the
level's final layout, which must pass. It then runs the same check on copies
of that check's input, each with one fault, and passes only when the check
fails on every copy with the failure named for that fault.

.. list-table::
   :header-rows: 1

   * - target
     - copied input
     - planted fault
     - required failure
   * - ``clock-report-fault``
     - the parasitics at ss, tt and ff that the clock report extracted
     - 1 pF more on the driver of the largest leaf that clocks only
       analyzer registers
     - skew over 0.6 ns at ss
   * - ``clock-report-fault``
     - the same
     - 1 pF more on the driver of the leaf of the register behind ``tp0_we``
     - that port register more than 0.5 ns from the port registers' mean
       at ss
   * - ``power-sources-fault``
     - the final DEF
     - the middle ``vccd1`` met5 strap moved halfway to the next ``vssd1``
       strap
     - feed points that differ from the committed file and hold the moved
       strap's ends
   * - ``power-sources-fault``
     - the same
     - the middle ``vssd1`` strap removed
     - two ``vssd1`` feed points fewer, and a difference from the committed
       file

The other levels have the same targets with the prefixes ``eco-``, ``a1-``,
``b1-`` and ``compact-`` (``eco-clock-report-fault`` and so on). They need
the final layout, so CI does not run them. We ran each target once on the
layouts that commit ``5cff880`` builds, with the targets not yet committed.
The intact reports passed with the figures of the Targets table in the
README, and every planted fault was caught. The ss figures of the loaded
copies:

.. list-table::
   :header-rows: 1

   * - level
     - skew, analyzer leaf loaded (ns)
     - port register from the mean, ``tp0_we`` leaf loaded (ns)
     - feed point faults caught
   * - A
     - 0.933
     - 0.634
     - 2 of 2
   * - B
     - 0.937
     - 0.633
     - 2 of 2
   * - A1
     - 0.952
     - 0.635
     - 2 of 2
   * - B1
     - 0.952
     - 0.630
     - 2 of 2
   * - compact
     - 0.910
     - 0.662
     - 2 of 2

The load also takes the insertion delay over 3.5 ns at ss. At tt and ff the
port register fault stays within its limit, so only the ss corner is
required.

Design files of the levels
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each sign-off configuration names a design file whose ``flow.sdc`` is the
level's own functional constraints, the file that its ``func`` mode lists,
and whose bench defines give the level's flag-hold window and ring clock
range. Release 1.6 writes them with ``scripts/level_design.py`` from the
release 1.6 copy of the level's source (``build/release_1_6/src_10`` for A
and B, ``src_11`` for A1, B1 and the compact derivative, ``src_15`` for the
speed grade). Make writes each before the sign-off, bench or early sign-off
that reads it.

.. list-table::
   :header-rows: 1

   * - level
     - design file
     - ``flow.sdc``
     - bench defines
   * - A
     - ``build/designs/mbisr_16a.json``
     - ``constraints/mbisr_func.sdc``
     - ring clock 25.0 to 50.0 ns
   * - B
     - ``build/designs/mbisr_16b.json``
     - ``eco/constraints/mbisr_revb_func.sdc``
     - ring clock 25.0 to 50.0 ns
   * - A1
     - ``build/designs/mbisr_16a1.json``
     - ``constraints/mbisr_func.sdc``
     - window 16, ring clock 25.0 to 50.0 ns
   * - B1
     - ``build/designs/mbisr_16b1.json``
     - ``eco/constraints/mbisr_revb_func.sdc``
     - window 16, ring clock 25.0 to 50.0 ns
   * - compact
     - ``build/designs/mbisr_16compact.json``
     - ``constraints/mbisr_compact_func.sdc``
     - window 16, ring clock 25.0 to 50.0 ns
   * - fast
     - ``build/designs/mbisr_16fast.json``, ``clk`` 10.0 ns
     - ``constraints/mbisr_fast_func.sdc``
     - window 21, ring clock 20.0 to 50.0 ns

Checked and not checked
-----------------------

.. list-table::
   :header-rows: 1

   * - revision
     - run, commit
     - verdict
     - own checks on the same layout
   * - A
     - ``signoff_a``, ``2d6c870``
     - SIGNOFF PASS: 29 checks passed in both modes and at three corners,
       5 not applicable
     - scan shift through all eight chains, four-state reset check, clock
       report, floorplan and scan check: all passed
   * - B
     - ``signoff_b``, ``71d4e14``
     - SIGNOFF PASS: 30 checks passed, the frozen check against revision A's
       layout among them, 4 not applicable
     - the same checks on revision B's final netlist and layout, with its own
       pin order: all passed; 709 cells touched by the ECO

.. list-table::
   :header-rows: 1

   * - revision, run
     - setup slack, func and shift, ss (ns); the shift figure is the
       recovery of ``rst_n``
     - hold slack, func and shift, ff (ns)
     - DRC, LVS, antenna
   * - A, ``signoff_a``
     - +1.211, +1.174
     - +0.106, +0.077
     - clean, clean, 0
   * - B, ``signoff_b``
     - +0.809, +0.867
     - +0.102, +0.079
     - clean, clean, 0

Release 1.0 is commit ``19ffee2``. From a clean checkout of it both sign-offs
and the own checks were repeated, and both configurations then gave SIGNOFF
PASS with ``--release`` (run ``release_1_0``). The hand-off views of both
revisions were built and read back in the same checkout.

The sign-off command notes what its checks leave out, and these bear on
integration:

- Paths that touch an SRAM, and the power and drop, are estimates, because
  the SRAM views are typical only.
- Equivalence was proved with ``scan_en`` at 0, with the scan outputs not
  compared. The scan shift check covers the chains.
- The crossing check is structural. It did not search the shift mode, and
  takes ``rst_n`` in the shift mode as listed, with its reason, without
  verifying it. The testbench applies each reset in every cycle of the ring
  handshake (run ``test=ring``).
- The workload's activity comes from a simulation without cell delays, so
  glitch power is left out.

Open items:

- The sign-off's ``mutants`` check no longer rests on the command's proof
  of mutant 19. Since release 1.3 the bench checks the boot's cycles and
  runs thirteen cases with their pattern in the last slot, and on the
  command's draw it catches 26 of 30 at A and 27 of 30 at A1 with mutant 19
  counted as a survivor, and 20 of 20 in control logic, in three runs per
  RTL at 3 to 12 jobs (``runs/mutants_1_3.rst``). The ``tool:`` row on
  ``mutants`` was removed. In run ``release_1_3`` the proof was cut off at
  A1, which passed with 27 of 30. The command's proof of mutant 19 is still
  limited to 20 s of CPU whatever ``patience`` the configuration sets, so it
  still ends undecided in some runs, and ``make check-mutant19``
  (``release11-check-mutant19`` on the changed RTL) still proves that mutant
  equal to the RTL. The survivors 2 and 9 can be caught by no sequence at
  the ports, and 18 shows at A1 only, through ``PEAK_FILL2``. The draws with
  ``--seed`` 1 to 3 give 27, 30 and 28 of 30 at A and A1 on the bench of
  release 1.3 (22, 26 and 26 on that of release 1.2); seed 1's 16, 25 and
  30 and control 105 and seed 2's controls 91 and 106 have no catching
  stimulus found and no proof that none exists. ``make
  release11-hand-mutants`` catches 10 of the twelve hand-made mutants of
  release 1.1's logic; the two that change only the release count's idle
  value survive, on reading.
- At ``CAND_DEPTH`` 12 a full candidate table always leaves the instance
  unrepairable, so the overflow rule shows only in the replay of the
  analyzers at depth 6 (``make check-analyzer-depth6``, Design review
  findings, DR13).
- In revisions A and B the fail-buffer fill level is not visible at the
  ports, and a core reset shorter than the specified minimum can leave the
  ring channel busy until a ring reset (Design review findings, DR4 and
  DR6). Revisions A1 and B1 of release 1.1 close both.
- Release 1.1's clean rebuild (run ``release_1_1``) failed ``mutants`` in
  all four sign-offs at 12 jobs, in B1's at 4 jobs and in B1's first
  ``--release`` run, on the proof of mutant 19 (above); every other check and
  every own check passed.
- The bench's runs (the sign-off's ``rtl_simulation_s``) took 19.8 to
  34.0 s in run ``release_1_6``, with the sign-off at 12 jobs. The compact's
  31.6 s and the grade's 34.0 s are over the 30 s the project aims for; the
  command's bar is 40 s.
- Since release 1.3 the testbench checks every boot event to the cycle, and
  the fuse controller model no longer allows three edges for the end of the
  fuse phase. Three things stay unpinned: no ring read has fallen in the
  16-edge drain of a restart, so its status value is pinned at the ports
  only; where a stall may hold the last end-of-slot operation (the reserve
  cases) a status read accepts phase 2 or 3; and the phase-3 rule of a run
  with no operations was read from the RTL and is never read over the ring.
- Power and drop, and the timing of paths that touch an SRAM, are estimates,
  because the SRAM views are typical only.
- The hand-off models' clock-to-output arcs carry no derate (their setup and
  hold arcs do), and the models are of the functional mode only, so the
  crossings and the shift mode are timed flat at the chip, on the netlist and
  SPEF (integration notes, section Constraints and views).
- The block is flat, so flat timing across a hierarchy does not apply to it.
- The compact derivative's west edge differs from revision B's (section
  Compact derivative), so the chip's wiring to it changes. Its clock slew at
  tt is 141.8 ps against the sign-off's 150 ps limit.
- In run ``release_1_2`` the ``mutants`` check left A1 OPEN, on the proof of
  mutant 19 (above); every other check and every own check passed at all
  five levels. Run ``release_1_3`` closed it: SIGNOFF PASS at all five
  levels in one ``make signoff`` and with ``--release`` at each.
- Release 1.6 is signed off: one clean ``make signoff`` gave SIGNOFF PASS
  at all six levels with every own check passing (run ``release_1_6``). The
  speed grade's reset bound in ``shift`` keeps +0.190 ns, the least margin
  of any of its paths (floorplan notes, section Reset trees).
- The ring node has no arbiter. A caller that sends a new access as soon as
  its last one is answered can delay another caller as long as it goes on,
  and callers that send the same frame take turns, so a restart sent that
  way by two callers restarts twice (interface notes, section Register
  ring).
- The bench's shared-channel cases cannot tell a keep time of 2 to 14 edges
  from 15; the model's tests of the channel can. The early pulse test runs
  on the release 1.1 RTL and the grade, not on the frozen RTL of A and B
  (run record bench_1_6).
- An access that meets the ring channel still dropping an access cut by a
  core reset gets error on a later frame only while the ring side still sees
  the flag low. A caller that repeats every third ``ring_clk`` edge is sure
  of it only up to 42.5 ns at 80 MHz and 44 ns at 100 MHz (35.4 ns and
  36.7 ns in silicon); at a slower ring clock the access completes with its
  own result (interface notes, section Where requests meet, and ``make
  early-pulse``).
