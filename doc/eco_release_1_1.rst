Release 1.1 ECO plan
====================

Release 1.1 changes the function of both released revisions by ECO. Revision
A1 is made from revision A's final database and revision B1 from revision B's.
The RTL change adds the four peak fill registers of the fail buffers to the
register map, changes the ``ID`` value and holds the core flag of the register
ring channel low for 16 ``clk`` cycles after every core reset (specification,
sections Register ring and Resets). Nothing else changes: pins, outline, grid,
macros and every clock buffer stay as released.

The frozen RTL, testbench and scripts are not touched, so make still rebuilds
revisions A and B byte for byte. The RTL and bench changes are the patches
``eco/release_1_1/rtl.patch`` and ``eco/release_1_1/tb.patch``, which
``make release11-src`` applies to a copy in ``build/release_1_1/src``. The
new revisions' bench, equivalence and sign-off read that copy.

From RTL difference to patch
----------------------------

A resynthesized block is not an ECO, since nearly every cell would differ. We
derive the patch from the changed registers instead:

1. The frozen RTL is synthesized again with the block's settings, and the
   netlist must come out equal to the released one byte for byte. That run
   records the operator choices of the released netlist.
2. The changed RTL is synthesized with those choices (19 of 27 operators
   built alike). Its netlist still differs from the released one in most of
   the unchanged logic, because the block is flattened, so it is only a
   source of cones.
3. Every net of both netlists gets a signature from the same random values
   (8,192 per net) of the inputs, register outputs and macro outputs.
   Registers whose next state computes something else, and registers that
   only the new netlist has, are the patch's endpoints. The patch is their
   fan-in in the new netlist, cut where a net equals a released net, first
   cell by cell and then by signature for nets that are not rare.
4. The patch is applied to the released netlist and proved equal to the
   changed RTL. A register whose change the signatures missed (a rare
   condition, such as the ``ID`` read) shows up in the proof, its cone is
   added without signature cuts, and the proof runs again
   (``tools/eco_patch.py``).
5. The released nets that the patch reads are found in each start layout by
   the same signatures, since layout repair rebuilt some logic between the
   registers (``eco/release_1_1/layout_map.py``).

``make r11-patch`` runs steps 1 to 4 and ``make a1-map`` or ``make b1-map``
step 5.

Expected count
--------------

The derived patch has 402 cells and 44 registers, and changes the inputs of
14 released registers: ``u_ring.core_up``, ``u_ring.result_data[9:0]``,
``u_ring.result_error`` and ``u_ring.ring_out_data[1:0]``. A first layout
trial with a stand-in change of the same kind (peak registers and the read
multiplexer, 383 cells and 40 registers) added 703 cells, of which about 280
were buffers of the slew, load and setup repair, resized 11 and moved 2. We
therefore expected about 450 patch cells and 300 repair buffers, about 750
added cells a revision, well inside the limit of 1,500 cells added, resized
or moved. Cells that drive nothing after the change (168 of the released
logic, and the scan buffers left unused by the new chain order) are removed.
Removed cells count apart (``cells_removed``).

Placement, clock and scan
-------------------------

- Each new register goes beside the registers of its own unit that feed it
  through the patch: a port's peak register beside that port's write count,
  the flag count beside the ring slave's core-side registers. The patch's
  gates gather at the wire centre of their nets.
- New registers are scan flops of the same function, on the nearest ungated
  leaf of their clock, at most four on one leaf. Every clock buffer keeps its
  cell and place (don't-touch before any repair).
- Each new register enters the chain right after the nearest scan flop of its
  clock that does not end its chain, and takes that flop's scan enable. The
  chains grow from 864 and 865 flops to at most 884.
- Only new and resized cells may move in legalization. Setup repair touches
  only cells of failing paths, and hold repair runs on the routed wires with
  the margin of revision B.

Checks
------

- ``make a1-equiv`` and ``make b1-equiv``: the final netlist against the
  changed RTL.
- The sign-off command with ``signoff/mbisr_a1.toml`` and
  ``signoff/mbisr_b1.toml``: the locked limits, the changed RTL and bench
  from the copy, the new synthesis as ``files.synth``, and a ``[frozen]``
  table from the released final DEF that keeps ports, pins, pin order,
  outline and clock tree, with the 44 new registers as the only new sinks.
  Logic and placement are not kept, since the change adds and removes logic.
- The project's own checks on each final netlist: scan shift through every
  chain, the reset check on RTL and netlist, the clock report with the new
  registers' arrival, and the floorplan and scan check with each revision's
  pin order (``make a1-checks``, ``make b1-checks``).
