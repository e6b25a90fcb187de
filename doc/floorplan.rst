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
