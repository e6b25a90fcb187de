Floorplan and clocking
======================

The block is laid out from its data flow. The four test ports arrive on the
long south edge, interleaved bit by bit in the hub's order, so every port
engine gathers its 144 data bits from the whole width of the edge. The fail
buffers sit straight behind the port band, the analyzers read them from the
channel between the buffer rows, and the image banks with the merger and the
loader take the west column next to the repair-chain and ring pins.

Outline
-------

The core holds the synthesized cells and the six SRAMs at a starting
utilization of 46%, with width over height at 1.2. The flow derives it from
the netlist each time (``flow/mbisr/floorplan.tcl``):

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - synthesized cell area (``CAND_DEPTH`` 12)
     - 277,369 um2
   * - SRAM area (four 683.1 x 416.5 um, two 479.8 x 397.5 um)
     - 1,519,579 um2
   * - core area at 46%
     - 3,910,000 um2
   * - core (width x height)
     - 2,165.2 x 1,806.1 um, aspect 1.199
   * - die, with a 10 um margin
     - 2,185.46 x 1,827.84 um (3.995 mm2)
   * - starting utilization
     - 45.95%

The core is never made narrower than the row of macros: a west strip of 120 um,
the bank, two buffers and three 60 um channels need 2,146 um. The figures
above come from the placement run ``place_density``. Sign-off's utilization
also counts taps and repair buffers, and reads 49.1% after placement.

Macros
------

All six SRAMs are placed R0 by query on their instance names. The fail
buffers form a 2x2 block at the east. The lower row stands 300 um above the
core edge, so the port registers and engines fit under it, and faces them with
its port 0 pins. The upper row is 250 um further north, and that channel holds
analyzers 0 and 1 and the write registers of port engines 2 and 3. Analyzers 2
and 3 sit north of the upper row. The image banks are stacked in the west
column on the same rows.

The 512x32 macro has pins on all four sides, so every macro side keeps a
channel of at least 60 um, the core edge included. Each macro's top edge sits
about 0.8 um above a multiple of 6.9 um, which the router's track grid needs.
Rows are cut 5 um around each macro, and soft placement blockages cover the
channels narrower than 100 um, because logic placed there crowds the SRAM
pins and overflows the channel mouths.

Pins
----

The south edge has 742 slots at 2.9 um on met2, 2,152 um in all, from west to
east:

- the fuse group: ``fuse_req``, ``fuse_valid``, ``fuse_ready``, then
  ``fuse_data[0]`` to ``fuse_data[31]``;
- the command group: for each of ``we``, ``re`` and ``sel[0]`` to
  ``sel[21]``, the four ports in order 0 to 3;
- the data group: for each bit ``i`` from 0 to 71, ``tp0..3_wdata[i]`` and then
  ``tp0..3_rdata[i]``;
- 35 empty slots, which revision B fills with the fuse group so that no
  test-port pin moves.

The ECO that makes revision B, with the new place of the fuse link's logic,
its clock leaves and its budgets, is described in the Revision B ECO plan.

The clocks, resets, repair chains, ring and scan ports are on the west edge
(met3). Each test-port register is placed over its pin.

Power grid
----------

The grid has met1 rails under the rows, met4 straps of 1.6 um at a 27.14 um
pitch and met5 straps of 1.6 um at 27.2 um, the chip grid's pitch. The met5
straps cross the SRAMs and connect to their met4 rings (``vccd1`` and
``vssd1``). Signals route on met1 to met4, and met5 carries the grid only.
Static drop is held to 3% per rail with each SRAM counted at 5 mW. The chip
grid above the block adds its own drop, so the chip's limit is shared between
the two levels and the block keeps its 3% as its share.

Clock
-----

The core clock enters at the middle of the west edge. A trunk takes it to the
die centre and the tree is built from there, with the port registers along
the south edge balanced with each other. The far port registers lie about
3 mm of wire from the pin, so at ss we budget 1.0 ns for the trunk and 2.3 ns
for the tree, on met3 and met4 with strong buffers, against the limits of
3.5 ns insertion delay and 0.6 ns skew. ``ring_clk`` has its own small tree
for the ring node near the west pins. The measured figures are in the README
and the run records.

Compact derivative
------------------

The compact derivative (``mbisr_compact``) carries the release 1.1 function
in the slot of the next microcontroller, which keeps the south edge and takes
a quarter of the area away. It is a new layout from synthesis, planned here
again from the data flow. Its scripts are in ``flow/mbisr_compact``, and the
runs that settled the figures below are in the run record
``compact_layout``.

Outline
~~~~~~~

The die keeps revision A's width, so the south pin row and its distance from
the south-west corner stay as they are, and the height comes from the area
limit of 3,000,000 um2. The outline is therefore 1.59:1 and starts at 61.5%,
not the 1.2:1 and 46% of the first outline; the floorplan check holds the
derivative to its own outline instead.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - synthesized cells, release 1.1 at ``CAND_DEPTH`` 12
     - 27,193 cells, 277,217 um2, 6,202 registers
   * - SRAM area
     - 1,519,579 um2
   * - die width (revision A)
     - 2,185.46 um
   * - tallest die under the limit
     - 3,000,000 / 2,185.46 = 1,372.7 um
   * - core rows (2.72 um) between the 10.88 um margins
     - 496 rows, 1,349.12 um
   * - core (width x height)
     - 2,165.22 x 1,349.12 um, 2,921,143 um2
   * - die
     - 2,185.46 x 1,370.88 um, 2,996,003 um2
   * - starting utilization, cells and SRAMs over the core
     - 61.5%

The SRAMs alone take 52% of the core, so the cells have about
1.34 mm2 outside the macros and their 5 um halos. After scan, clock tree and
repair, revision A carried about 395,000 um2 of cells, which is 29% of that
space here, against 17% in revision A.

Cell area by unit, from synthesis of each unit alone:

.. list-table::
   :header-rows: 1

   * - unit
     - instances
     - cells each
     - area each (um2)
     - registers each
   * - analyzer
     - 4
     - 4,314
     - 37,360
     - 561
   * - port engine
     - 4
     - 1,356
     - 17,050
     - 560
   * - March sequencer
     - 1
     - 1,213
     - 16,637
     - 465
   * - chain loader
     - 1
     - 957
     - 14,490
     - 558
   * - merger
     - 1
     - 1,189
     - 13,509
     - 312
   * - ring slave
     - 1
     - 1,160
     - 14,763
     - 379

The four analyzers hold 54% of the cell area and 63% of the cells, so their
place decides the layout.

Macros
~~~~~~

The columns are those of revision A, because the width does not change: a
west logic strip, the image banks (479.8 um), a column, the fail buffers 0
and 2 (683.1 um), a 60 um column, the buffers 1 and 3 and a 60 um column to
the east core edge. Revision A gave the 19 um left over to the west strip.
Here it goes to the column between the banks and buffers 0 and 2, which is
78.7 um wide, because that column carries the side pins of both macros and
the west half's wires between the south band and the channel. The west
strip is 120 um. Two rows of 416.5 um leave 516 um of height for everything
else, against 973 um in revision A.

The pins of the two SRAMs lie on these sides in R0:

.. list-table::
   :header-rows: 1

   * - edge
     - fail buffer (512x32)
     - image bank (256x32)
   * - north
     - ``dout1``, ``clk1``, ``addr1[0:1]``
     - ``dout1``, ``clk1``, ``addr1[0]``
   * - south
     - ``din0``, ``wmask0``, ``addr0[0:1]``, ``addr1[7:8]``
     - ``din0``, ``wmask0``, ``clk0``, ``addr0[0]``, ``addr1[4:7]``
   * - west
     - ``clk0``, ``csb0``, ``web0``, ``addr0[2:8]``
     - ``csb0``, ``web0``, ``addr0[1:7]``
   * - east
     - ``addr1[2:6]``, ``csb1``
     - ``addr1[1:3]``, ``csb1``

In revision A both rows are R0, so analyzers 2 and 3 sit north of the upper
row. Here the strip north of the upper row is 89 um, so the upper buffers
are mirrored (MX): their read data faces the channel between the rows, and
all four analyzers work from that channel, each beside its own buffer's
``dout1``. The upper buffers' write data then faces the north strip, which
is kept free of cells: the write registers of port engines 2 and 3 stay in
the channel and their 45 wires each go round the buffer's west side through
the columns. The image banks stay R0 in both rows, with the loader in the
west strip and the merger between the south band and the channel. Seven of
the nine read-address bits of each buffer reach pins on its side or far
edge, so 28 address wires and the banks' shared read address also run in
the columns; none of them is timing-critical.

Heights from the south core edge:

.. list-table::
   :header-rows: 1

   * - region
     - height (um)
     - holds
   * - south band
     - 187.7
     - port register band, four port engines, sequencer, ring slave, fuse
       link registers at the east end
   * - lower row
     - 416.5
     - buffers 0 and 1 (R0), bank 0 (R0)
   * - channel between the rows
     - 239.0
     - analyzers 0 to 3, the merger's result side, the clock roots at the
       die centre
   * - upper row
     - 416.5
     - buffers 2 and 3 (MX), bank 1 (R0)
   * - north strip
     - 89.4
     - wires only

Each macro's top edge sits about 0.8 um above a 6.9 um line of the routing
grid, as in revision A. For the lower row this allows a south band of 125 or
188 um and nothing between. At 125 um the port data along the edge
overflowed the band under buffer 1, so the band is 188 um and the channel
239 um.

Cells are kept out of these areas by soft blockages, each for a cause found
in the placements of the run record:

- the columns and the north strip, which are under 100 um, as in revision A;
- the west strip beside the upper bank, whose only way out is round the
  bank's corners;
- 30 um under the lower row, for the wires to its write ports and the port
  data along the edge;
- 10 um beside each macro edge that faces the channel, for the read ports.

Placement density is 0.45. At 0.35 the cells needed about the whole free
area, so the placer filled every open strip evenly and units went where
room was left rather than where their pins are. The port register band
takes 987 registers in 12 rows at half fill, 33 um.

Pins
~~~~

The south edge is revision B's: the same 742 slots at 2.9 um on met2, at the
same x from the south-west corner, with the command and data groups in slots
35 to 706 and the fuse group in slots 707 to 741, in its bit order. Slots 0
to 34 stay empty. The fuse handshake registers go beside the fuse pins at
the east end.

The west edge keeps its groups on met3 at 2.72 um: ``clk`` at the middle of
the edge with ``rst_n``, ``test_mode`` and ``scan_en`` beside it, the repair
chains at the lower bank beside the loader, and each scan chain's pair of
pins at the height of its band. The ring group of 106 pins (288 um) starts
at the south end of the edge. The ring slave's registers load the
sequencer's element table and read the port engines, so the placer keeps it
in the south-west, and with the ring pins at the upper bank, as in revision
A, 100 of the 170 nets across the lower row were ring nets. The edge is
1,349 um long and its 134 pins take 365 um.

Clock
~~~~~

The trunk runs from the middle of the west edge (y 685 um) to the die
centre at x 1,093 um, 1,080 um of wide met3 and met4, as in revision A. The
centre lies in the channel between the rows. The farthest sinks are the port
registers at the south-east corner, about 1,080 + 1,750 um of wire from the
pin, against 1,080 + 1,980 um in revision A, whose tree measured 3.21 ns of
insertion and 0.35 ns of skew at ss (run ``signoff_1_1_1``). We keep revision
A's budget of 1.0 ns for the trunk and 2.3 ns for the tree, with 0.2 ns in
reserve. The mirrored buffers' clock pins lie on other sides than in
revision A (``clk0`` on the west side near the north edge, ``clk1`` on the
channel edge). The tree measured 3.04 ns and 0.33 ns at ss (run record
``compact_layout``).

Power grid
~~~~~~~~~~

The grid is revision A's: met1 rails, met4 straps of 1.6 um at 27.14 um and
met5 straps of 1.6 um at 27.2 um, which cross the SRAMs and reach their met4
rings, mirrored or not. The chip grid feeds both ends of every met5 strap.
The block draws about the same current as revision A (89.6 mW in run
``signoff_1_1_1``, 54 mW of it in the SRAMs) from 50 pairs of straps instead
of 67, so each strap carries about 1.33 times the current over the same
length. Revision A's drop of 0.28% scales to about 0.4%, well under the 3%
limit.

Congestion
~~~~~~~~~~

The channel between the rows is the hardest region. It carries the four
analyzers' table logic, each buffer's read port, the analyzers' results west
to the merger and the clock trunk, and every north-south net crosses it in
one of the columns beside the buffers. We judged each placement by the
overflow on each layer, the congestion map and the picture, and routed in
detail only from a global route with no overflow.

100 MHz speed grade
-------------------

The speed grade (``mbisr_fast``) runs the release 1.1 function on a 10.0 ns
core clock in revision A's slot. It is a new layout from synthesis at
10.0 ns, with its scripts in ``flow/mbisr_fast``. The die and core are
revision A's and every pin stands where revision B's final layout has it,
so the chip can take either grade. The runs behind the choices below are in
the run records ``fast_paths`` and ``fast_layout``.

Budgets at 10 ns
~~~~~~~~~~~~~~~~

At ss, after 0.38 ns of setup uncertainty, the interfaces have:

.. list-table::
   :header-rows: 1

   * - path
     - available
     - first placement, behind the tree
   * - test read data, pin to register (6.8 ns outside)
     - 2.82 ns
     - +1.05 ns
   * - test commands, register to pin (6.25 ns outside)
     - 3.37 ns
     - +1.60 ns
   * - fuse link, either way (4.4 ns outside)
     - 5.22 ns
     - +0.07 ns in, +3.21 ns out
   * - repair chains out (5.6 ns outside)
     - 4.02 ns
     - +1.67 ns
   * - crossings and the reset pins, bound without clock latency
     - 10.0 ns
     - +1.65 ns, and -0.16 ns for ``rst_n`` in ``shift``
   * - analyzer match and update
     - one period
     - +0.27 ns

Synthesis at 10.0 ns mapped the analyzer's match, hit select, count and
must-repair test into about 6.5 ns of logic, against the 10.5 ns of logic,
buffers and wire that the layouts at 12.5 ns showed, so the loop closes by
placement and sizing and the grade carries the release 1.1 RTL unchanged.
The fuse link and the reset were the two paths that the first layout did
not close, and the floorplan below is built round them.

Outline and macros
~~~~~~~~~~~~~~~~~~

The core is 2,165.22 x 1,806.08 um inside a die of 2,185.46 x 1,827.84 um.
The synthesized cells (281,883 um2) and the SRAMs fill 46.1% of it. The
columns are those of revision A: a west strip of 129.3 um, the banks, a column
of 69.5 um, buffers 0 and 2, a column of 60 um, buffers 1 and 3 and a 60 um
column to the east core edge. Revision A gave the 19 um left over to the
west strip and the compact derivative to the column beside the buffers; here
it is shared, because the first routes overflowed in that column with a
60 um column and in the west strip beside bank 1, where the ring group's
pins meet the ring slave, with a 120 um strip. All six macros are R0, as in
revision A, because there is room for analyzers 2 and 3 north of the upper
row.

.. list-table::
   :header-rows: 1

   * - region
     - height (um)
     - holds
   * - south band
     - 304.6
     - port register band, port engines, sequencer, ring slave, fuse link
       registers at the east end
   * - lower row
     - 416.5
     - buffers 0 and 1, bank 0
   * - channel between the rows
     - 342.3
     - analyzers 0 and 1 beside their buffers' read ports, the merger's
       result side, the clock roots at the die centre
   * - upper row
     - 416.5
     - buffers 2 and 3, bank 1
   * - north strip
     - 326.0
     - analyzers 2 and 3 beside their buffers' read ports

The channel is 360 um asked (342.3 on the macro grid) instead of revision
A's 250. At 250 the global route left one track of overflow at the corner
of bank 0 in the channel, where analyzer 0's table logic and the merger's
wires meet, and analyzer 1's region above buffer 1 stayed the tightest spot
of every later route at 330. The north strip still holds analyzers 2 and 3
with room to spare.

Fuse link
~~~~~~~~~

The fuse group is at the east end of the south edge, 2 mm from the merger,
and its inputs have 5.22 ns. The 48 registers of the link's handshake, beat
count, idle count and low half (``u_merge.fuse_req``, ``fuse_ready``,
``fuse_done``, ``fuse_failed``, ``beat_count``, ``idle_count`` and
``low_half``) therefore join the port register band beside the fuse pins,
and their logic follows them there. The handshake's long way to the merger
is then a register-to-register path with the whole period. The high beat
still runs from the pins to the bank write registers in the west, about
1.9 mm, with at least 0.3 ns to spare in the routed layouts; moving those
registers east would put the same distance between them and the banks.

Reset trees
~~~~~~~~~~~

Each reset net reaches about 1,800 asynchronous pins (the ring's 58) across
the die and must do so within 10.0 ns from ``rst_n`` in ``shift``, where
``test_mode`` takes the pin straight to the registers, and within one
period from the synchronizer in ``func``. The placement stage builds each
net as a tree: leaves of ``buf_8`` driving at most 30 pins within 200 um,
then levels of ``buf_16`` four to a node, five levels for the core reset.
A first tree is built before the timing-driven placement and kept from it,
since that placement would otherwise drop its buffers and chain the net. It
is built again on the placed pins afterwards; its cells and leaf nets are
kept from the repairs, and design repair buffers the upper nets, which route
on met3 and met4.

The bound of ``rst_n`` in ``shift`` is the grade's least margin, +0.190 ns
at ss in sign-off (run ``signoff_fast``, and the same path after the ECO of
release 1.5). Its worst path runs from the pin in the middle of the west edge
to ``u_ana1.fb_rd_en`` at (1,511 um, 302 um), 2.1 mm away. The pin's input
delay is taken at the mean clock arrival, 3.17 ns, so the bound of 10.0 ns
and the register's recovery allowance of 0.40 ns leave 7.24 ns for the path,
which takes 7.05 ns:

- the pin, its two input buffers and the ``test_mode`` multiplexer, 0.86 ns;
- the four upper tree levels, 1.03 ns, and the leaf, 0.22 ns;
- 21 repeaters that design repair put on the upper nets, 4.93 ns.

The repeaters are needed because the upper levels are grouped by count and
not by distance, so one node can drive children far apart. Grouping the
upper levels by distance, with each node at the middle of its children and
the top node near the die's centre, would shorten those nets and remove most
of the repeaters' delay, though the 2.1 mm itself needs some of them. That
builds the grade's reset tree again at placement, which a functional ECO
cannot do, so release 1.5 keeps the tree of release 1.4.

Clock and power
~~~~~~~~~~~~~~~

The clock tree is the compact derivative's, with its trunk from the middle
of the west edge along the channel to the die centre and the same cells and
balancing; the limits of 3.5 ns and 0.6 ns are revision A's. The grid is
revision A's on the same die, so the drop analysis takes revision A's feed
points.
