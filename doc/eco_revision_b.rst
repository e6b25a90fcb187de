Revision B ECO plan
===================

Revision B is the MBISR engine for the chip's final floorplan, in which the
test hub's registers sit farther from the block and the fuse controller
joins the block at the east end of the south edge. The RTL is frozen, so
revision B is made by an ECO on revision A's routed database
(``build/mbisr/6_final.odb``). The script, its constraints and its checks are
in ``eco/``, and make runs them into ``build/mbisr_revb/``. Revision A's RTL,
constraints and scripts are not changed, and make still rebuilds revision A's
database from them.

What changes
------------

.. list-table::
   :header-rows: 1

   * - item
     - revision A
     - revision B
   * - test read-data inputs (``tp*_rdata``), input delay
     - 5.0 ns
     - 6.8 ns
   * - test command outputs (``tp*_we``, ``tp*_re``, ``tp*_sel``,
       ``tp*_wdata``), output delay
     - 5.0 ns
     - 6.25 ns
   * - fuse link, input and output delay
     - 4.4 ns
     - 4.4 ns
   * - fuse pins, south row slots
     - 0 to 34, x = 18.28 to 116.88 um
     - 707 to 741, x = 2,068.58 to 2,167.18 um

The fuse group keeps its order from west to east: ``fuse_req``,
``fuse_valid``, ``fuse_ready``, then ``fuse_data[0]`` to ``fuse_data[31]``.
The 35 slots at the east end were left empty in revision A for this, so the
move takes exactly those slots and leaves slots 0 to 34 free. The other
budgets, the clocks and the exceptions are those of revision A. The
constraints of revision B (``eco/constraints/``) read revision A's clock,
crossing, derate and scan files and change only the test-port delays.

What stays
----------

- The RTL, frozen at commit ``4a1b663``. The final netlist must be proved
  equal to it.
- The outline, the macros, the power grid and the rows.
- Every clock-tree cell, with its cell type and place. The script marks them
  don't-touch before any repair.
- Every test-port pin and every port register. The test-port budgets
  tighten, but the slack of revision A already covers them (see Budgets).
- The scan chains and their order. A moved register keeps its chain
  neighbours, so its scan wires get longer, which the 50 ns shift period
  covers.

Where the fuse link goes
------------------------

In revision A the fuse link's logic sits in the west strip beside the image
banks, between 680 and 1,160 um up the die, and its pins are in the south-west
corner. The worst fuse path (``fuse_data[30]`` through the beat-order compare
to ``fuse_ready``) already crosses about 900 um of wire and has +1.55 ns at the
slow corner. Moving only the pins 2,050 um east would add about 2 ns of
buffered wire at the slow corner to that path, so the logic that decides the
handshake in the same cycle moves with the pins.

Revision B moves these cells into the south band at the east end, under and
west of the new fuse pins (x from about 1,910 to 2,173 um, y from 16 to 130 um),
below the fail buffer ``u_fbuf1``. The band there also holds the port
registers of the last data slots, which stay where they are. The free sites
under the 35 empty slots alone are about 107 by 114 um (12,000 um2), against
about 3,000 um2 of moved cells.

- the 22 registers of the handshake: ``fuse_req``, ``fuse_ready``,
  ``beat_count[7:0]`` and ``idle_count[11:0]``;
- every gate in the fan-in of those registers' data and enable pins, back to
  the registers and ports that feed them (the order compare, the timeout and
  last-beat tests, the counters' increments), 125 gates;
- the cell on each fuse pin (the port buffer, or the hold buffer that
  revision A put ahead of it), placed beside its new pin.

The script finds all of them by query: the registers by name, the gates by
tracing the netlist back from the registers, and the pin cells from the pins'
nets. It places each gate at the mean centre of the nets it touches, held
inside the band, and legalizes only the moved cells with every other cell
locked.

These registers stay in the west strip, next to the logic that reads them:
``fuse_done`` and ``fuse_failed`` (``fuse_failed`` feeds the merge of the fused
image, which has +2.86 ns in revision A and would lose about 2 ns if it moved),
``low_half[23:0]``, and the image write registers ``image_wr_en``,
``image_wr_addr``, ``image_wr_low`` and ``image_wr_high``.

Clock leaves
~~~~~~~~~~~~

The moved registers are clocked from the ungated branch of ``clk`` in
revision A (leaves ``clk_leaf_140`` to ``clk_leaf_144``, ``clk_leaf_164``,
``clk_leaf_165`` and ``clk_leaf_201``). Each one joins the nearest leaf with the
same root and no clock gate above it, and no leaf takes more than six. These
are ``clk_leaf_85`` to ``clk_leaf_88``, the leaves of the south port band under
``u_fbuf1``:

.. list-table::
   :header-rows: 1

   * - leaf
     - registers in A
     - added
     - registers in B
   * - ``clk_leaf_85``
     - 30
     - 6
     - 36
   * - ``clk_leaf_86``
     - 30
     - 6
     - 36
   * - ``clk_leaf_87``
     - 30
     - 6
     - 36
   * - ``clk_leaf_88``
     - 30
     - 4
     - 34

The extra load of six registers and their wire is under 30 fF on a
``clkinv_16``, a few picoseconds at the slow corner, so these leaves' port
registers stay within the 500 ps of the mean that the specification allows
(MBISR engine specification, section Clocks and modes). The leaves that lose
registers get a few picoseconds earlier. The moved registers' arrival before
and after the ECO is in the clock report of both revisions (``fuse_min`` and
``fuse_max``), and it decides their hold. No clock cell is
added, resized or moved, and the sign-off configuration names these sinks as
the only change to the clock tree.

Long nets
---------

About a hundred nets now cross from the east band to the west strip, each
about 2,900 um of Manhattan wire:

- every ``fuse_data`` bit from the pins to the west strip: bits 0 to 23 to
  ``low_half``, bits 0 to 13 to ``image_wr_low`` and ``image_wr_high``, and
  bits 25 to 31 (the instance number) to ``image_wr_addr``, and the
  beat-taken enable to ``low_half`` and ``image_wr_en``;
- ``fuse_req`` (east) to the select of the 45 image write registers;
- the error and completion terms (east) to ``fuse_done`` and ``fuse_failed``
  (west), and ``fuse_done`` back to ``fuse_req``;
- the moved registers' scan and reset wires.

No net of the fuse link carries a multicycle or false path: every one is timed
in one core cycle. The slew and load repair buffers them, setup repair mends
the paths that the buffering leaves short, and the routed repair does the
same on extracted wires. Only cells of failing paths are changed, so that the
rest of the routed block stays as it was. Hold repair keeps no margin beyond
the constraints' own uncertainty and derates, because with any margin the
router's repair pads about 570 endpoints that already meet hold.

Scan enable and test mode are left free during the ECO's repairs, as in the
first layout's. A trial run that held them at 0 left the scan enable branch
out to the moved registers unbuffered (123 pins over the 1 ns slew limit) and
the reset pin's test-mode bypass to them 0.92 ns short of its one-period
bound in shift mode.

Budgets
-------

Budgets count from the mean clock arrival at the registers, as in revision A
(MBISR engine specification, section Clocks and modes). At the slow corner the
core period is 12.5 ns with 0.38 ns of setup uncertainty, so a path from a pin
to a register has 12.5 - 0.38 - d ns less the register's setup time, where d is
the input delay. Hold is checked with the minimum delays of 0 ns.

The figures below are measured on the final layouts with the parasitics of
the sign-off runs ``signoff_a2`` (A) and ``signoff_b`` (B), one corner a
session, with the constraints' 5% derates (``make eco-path-groups``,
``scripts/path_groups.tcl``). On the worst path this script reads 0.18 ns
less than the sign-off command, which gives +0.809 ns for it. Setup at the fast
corner has over 4.6 ns on every group.

.. list-table::
   :header-rows: 1

   * - path
     - budget at ss
     - setup ss, A / B
     - hold ss, A / B
     - hold ff, A / B
   * - ``tp*_rdata`` to the port read registers
     - 12.5 - 0.38 - 6.8 = 5.32 ns (A: 7.12 ns)
     - +4.99 / +3.18
     - +0.81 / +0.82
     - +0.11 / +0.11
   * - port command registers to the ``tp*`` outputs
     - 12.5 - 0.38 - 6.25 = 5.87 ns (A: 7.12 ns)
     - +4.91 / +3.67
     - +0.33 / +0.32
     - +0.15 / +0.15
   * - fuse pins to the handshake registers (moved)
     - 12.5 - 0.38 - 4.4 = 7.72 ns
     - +1.55 / +1.93
     - +1.67 / +1.38
     - +0.40 / +0.27
   * - fuse pins to ``fuse_done`` and ``fuse_failed`` (west)
     - 7.72 ns
     - +2.44 / +0.62
     - +1.82 / +3.16
     - +0.43 / +0.95
   * - fuse pins to ``low_half`` and the image write registers (west)
     - 7.72 ns
     - +3.12 / +1.65
     - +0.78 / +2.09
     - +0.15 / +0.54
   * - ``fuse_req`` and ``fuse_ready`` to their pins
     - 7.72 ns
     - +5.91 / +5.55
     - +0.69 / +1.21
     - +0.33 / +0.45
   * - ``fuse_req`` to the image write registers (west)
     - 12.12 ns, register to register
     - +3.81 / +3.65
     - +2.03 / +3.36
     - +0.57 / +1.05
   * - ``fuse_done`` and ``fuse_failed`` to their loads
     - 12.12 ns, register to register
     - +2.86 / +2.81
     - +1.29 / +1.48
     - +0.35 / +0.45

The path into ``fuse_done`` and ``fuse_failed`` is the critical one of the
ECO: about 2.3 ns of the order compare in the east band, then the full width
of the die. The routed repair aims at a setup margin of 0.5 ns on it. The test
ports lose 1.8 and 1.25 ns against revision A and keep over 3 ns. Hold at the
fast corner stays above +0.10 ns on every group: the moved handshake registers
lost the long wire on their inputs (+0.40 to +0.27 ns), while every path to
the west strip gained wire. Shift-mode hold, between chain neighbours that now
sit on other leaves, is timed by the sign-off: its worst is +0.077 ns in A and
+0.079 ns in B, on the same path from ``scan_in[4]``, which the ECO does not
touch.

Touched cells
-------------

The limit is 1,500 cells added, resized or moved, counted as the sign-off
command counts them (``cells_added``, ``cells_resized``, ``cells_moved``).
The plan expected about 650, and sign-off run ``signoff_b`` counted 709:

.. list-table::
   :header-rows: 1

   * - kind
     - expected
     - counted
   * - moved: registers, gates, pin cells
     - 22 + about 125 + 35 = about 180
     - 189
   * - added: buffers on the long nets and the scan enable and reset
       branches, antenna diodes
     - about 430
     - 463
   * - resized: by the repairs
     - about 40
     - 57
   * - in all (``cells_touched``)
     - about 650
     - 709
   * - removed, reported beside them
     - none
     - 0

Filler cells are taken out before the edit and laid again at the end, and
they are not counted. The sign-off configuration of revision B carries its
own goal, ``cells_touched`` of at most 1,500.

Checks of revision B
--------------------

- The sign-off command with ``signoff/mbisr_revb.toml``: the same locked limits
  as revision A, a ``[frozen]`` table whose start is revision A's final layout,
  the constraints of revision B, and the goal on touched cells. The frozen
  table keeps the ports (names and directions), the logic (only sizes,
  buffers, inverter pairs, cloned gates and swaps of like pins may differ,
  and registers keep their names), the outline (die and core) and the clock
  tree (its cells, places and sinks), the pin shapes and the pin order. Its
  ``except`` list names the 35 fuse pins, which move, ``tp0_we``, whose pin
  stays but whose neighbour in the edge order was ``fuse_data[31]``, and the
  22 moved registers as the only sinks that change. The order inside the fuse
  group is therefore held by the floorplan check below, not by the frozen
  table.
- Equivalence of revision B's final netlist with the frozen RTL.
- The project's own checks on revision B's layout: the scan shift through
  every chain of its final netlist, the four-state reset check on that
  netlist, the clock report, and the floorplan and scan check with revision B's
  pin order (fuse group in the last 35 slots in bit order, and every other pin
  exactly where revision A has it). That last check is run once on a copy with
  the fuse group reversed, and must fail.
