First placement at full size
============================

The first run of the whole RTL through floorplan, scan insertion and
placement. The netlist came from the RTL with the redundancy analyzer
(``CAND_DEPTH`` 8): 21,068 cells, 5,558 registers and 226,878 um2 of cells.
It was synthesized in a scratch folder with an empty parameter list, because
``make synth`` hands ``CAND_DEPTH`` to the top as a parameter and ``mbisr``
has none (SV-001). The layout flow was that of commit ab370fe, on 8 threads,
and took about 20 s from netlist to placed DEF. The placed layout is in
``place_first.png``.

Outline
-------

The core is sized from the synthesized cells and the six SRAMs at 46%:

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - SRAMs, 4 x 683.10 x 416.54 + 2 x 479.78 x 397.50
     - 1,519,579 um2
   * - cells
     - 226,878 um2
   * - core area at 46%
     - 3,796,644 um2
   * - core at 1.2:1
     - 2,134 x 1,779 um
   * - macro row: strip 120, banks 479.78, buffers 2 x 683.10, channels 3 x 60
     - 2,146 um
   * - core used (site and row grid)
     - 2,146.36 x 1,770.72 um, aspect 1.212
   * - die (10 um margin)
     - 2,166.60 x 1,792.48 um, 3.884 mm2
   * - starting utilization
     - 45.95%

At 1.2:1 the core would be 12 um narrower than the SRAM row with its
channels, so the width is held at the macro row and the height follows the
area. The aspect rises to 1.212, and the utilization stays at 46%. A netlist
of more than about 0.25 mm2 of cells gets 1.2:1 again.

The macros sit on the row grid, all R0, each top edge 0.68 to 0.88 um above
a 6.9 um gcell line:

.. list-table::
   :header-rows: 1

   * - macro
     - x, y (um)
     - top (um)
   * - ``u_fbuf0``, ``u_fbuf1`` (lower row)
     - 669.76 and 1413.12, 315.52
     - 732.06
   * - ``u_fbuf2``, ``u_fbuf3`` (upper row)
     - 669.76 and 1413.12, 971.04
     - 1387.58
   * - ``u_bank0``, ``u_bank1``
     - 129.72, 320.96 and 976.48
     - 718.46 and 1373.98

Every channel is 60.26 um, the channel between the buffer rows 239 um, and
the logic strip west of the banks 119.6 um. Soft blockages cover the six
channels under 100 um.

The grid has met1 rails of 0.48 um on every row, met4 straps of 1.6 um at
27.14 um, cut around the macros and their halos, and met5 straps of 1.6 um
at 27.2 um over the whole core, which are the block's supply pins
(``vccd1``, ``vssd1``). The met5 straps drop vias onto each SRAM's met4 ring
every 27.2 um (at 675.39 and 671.99 um on ``u_fbuf0``), and
``check_power_grid`` finds every shape of both nets connected.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup worst slack, ideal clocks
     - +0.935 ns (TNS 0)
   * - hold worst slack, fast corner, ideal clocks
     - +0.030 ns
   * - cells after repair (no taps)
     - 26,058
   * - utilization (cells, taps, macros)
     - 48.66%
   * - global-route overflow
     - 211 tracks (met1 125, met3 80, met2 6), no gcell over 100%
   * - port register band
     - 986 registers in 12 rows
   * - scan chains
     - 7 x 778 or 779 core flops, 106 ring flops
   * - wire length, global route
     - 2.60 m

The floorplan check passed (13,512 items), the equivalence check proved ``2_place.v``
equal to the RTL with ``scan_en`` and ``test_mode`` at 0 in 5 s, and the
early sign-off passed lock and the tap rule.

Placement density
-----------------

With the netlist before the last analyzer change (227,748 um2), the density
of the timing-driven placement was swept:

.. list-table::
   :header-rows: 1

   * - density
     - worst slack (ns)
     - overflow
     - wire (m)
   * - 0.55
     - +0.80
     - 580
     - 2.39
   * - 0.45
     - +1.22
     - 776
     - 2.54
   * - 0.35
     - +1.11
     - 291
     - 2.64
   * - 0.25
     - -1.45
     - 8
     - 2.85

At 0.55 the logic crowded the strip west of ``u_bank1`` and the row channel,
and met2 took most of the overflow. At 0.25 the reset from
``u_core_rst.second_stage`` crossed 1.6 mm through 35 buffers and missed
recovery at ``u_ana3`` by 1.45 ns. The flow takes 0.35.

Long paths
----------

No path misses. The 20 registers within 2 ns of the clock are all inside
single units:

- ``u_ana3.head_row`` to ``u_ana3.column_table``, ``fail_map`` and
  ``unrepairable``: the candidate-table match and update, 21 to 25 gates,
  5.6 to 6.6 ns of logic and 2.0 to 2.7 ns of buffers over 1.5 to 1.7 mm of
  wire, slack +0.94 to +1.37 ns. The other analyzers show the same loop at
  +1.4 to +1.9 ns.
- ``u_seq.cur`` to itself: 16 gates, 7.7 ns of logic, +1.56 ns.

The analyzer loop is the path the RTL engineers should watch as
``CAND_DEPTH`` grows. The reset tree out of ``u_core_rst`` becomes critical
if the placement spreads further.

Tried and dropped
-----------------

- Regions for the flops of ``u_ana2`` and ``u_ana3`` north of the upper
  buffers. Only the flops carry the unit's name in the flat netlist, so the
  logic stayed behind: worst slack -1.13 ns and 46,408 tracks of overflow.

Look ahead
----------

Clock tree and routing were tried on this placement in a scratch session,
to learn whether the floorplan serves them. Neither is part of the flow yet.

- A stock tree with ``clkbuf_4`` to ``clkbuf_16``: 449 buffers in up to 11
  levels, and by the placement estimate an insertion delay of 3.53 to
  3.88 ns at ss with 355 ps of skew, over the 3.5 ns limit.
- With ``clkbuf_8`` and ``clkbuf_16`` only, a ``clkbuf_16`` root, 30 sinks
  a cluster and non-default rules on the whole tree: 3.10 to 3.37 ns by the
  tree builder's estimate, and 1.72 to 2.58 ns at ss once routed and
  extracted with the platform's rules (the SRAM clock pins earliest).
- That tree, global and detailed routing on met1 to met4 took 10 s in all and
  left no router violations. The off-track south pins and the SRAM pins were
  all reached, and nothing was routed on met5. After extraction, setup slack
  was +2.94 ns and hold at the fast corner -0.024 ns (TNS -0.91 ns) before
  any hold repair.

Open
----

- The placer puts all four analyzers in the channel between the buffer rows
  and leaves the area north of the upper row nearly empty; the architecture
  has analyzers 2 and 3 there. The channel is the most crowded part of the
  congestion map. The sequencer lands in the west strip beside ``u_ring``
  rather than at the middle of the south band.
- At the time of the run ``make check-modes`` failed because
  ``scan_out[0]`` to ``[7]`` had no output delay in ``func``; the
  constraints now time them, and the stage passes. The early sign-off still
  fails ``sdc``, on port budgets (the ``func`` chain ends and the shift-mode
  ports) that no ``[[timing.port]]`` entry of the limits covers.
- The flow has no clock tree or routing stage yet, so the slack in the
  results uses ideal clocks. The port registers are FIRM (FIXED in the DEF),
  so later placement steps leave them where they are; whether repairs may
  size them was not checked, and the clock stage must decide whether to free
  them for hold repair.
- The placement and its parasitics use the platform's layer values, not the
  ``*.calibre`` rules that sign-off extracts with.
