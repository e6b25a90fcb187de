Placement at candidate depth 12
===============================

Synthesis found that ``CAND_DEPTH`` 12, the largest accepted, comes nearest
the planned 36,000 cells, and the package now sets it. The netlist has
27,902 cells, 6,158 registers and 277,369 um2 of cells. It was first taken
through the layout from the depth trials, before the depth was chosen, and
then again by ``make place`` once the package set it; both runs gave the
same figures. The placed layout is in ``place_depth12.png``.

At this size the 46% core is 2,165.2 x 1,806.1 um (aspect 1.199) with a die
of 2,185.46 x 1,827.84 um, so the macro row fits without widening. The SRAMs
keep their rows and move 18.9 um east with the wider core.

.. list-table::
   :header-rows: 1

   * - figure
     - depth 8 (``place_first``)
     - depth 12
   * - setup worst slack, ideal clocks (ns)
     - +0.935
     - +0.220
   * - hold worst slack, fast corner, ideal clocks (ns)
     - +0.030
     - +0.030
   * - cells after repair (no taps)
     - 26,058
     - 34,862
   * - utilization (cells, taps, macros)
     - 48.66%
     - 49.05%
   * - global-route overflow (tracks)
     - 211
     - 988 (met2 444, met1 362, met3 153, met4 29)
   * - wire, global route (m)
     - 2.60
     - 3.39

The floorplan check passed (14,714 items), the equivalence check proved ``2_place.v``
equal to the RTL, and the early sign-off passed every check it runs: lock,
sdc, constrained, exceptions and the tap rule.

The worst paths are again the analyzers' match and update, now 25 gates from
``head_row`` to ``fail_map``: 6.8 ns of logic, 1.9 to 2.2 ns of buffers and
1.8 to 1.9 ns of wire. By unit, the least slack is +0.22 ns in ``u_ana1``,
+0.29 ns in ``u_ana3``, +0.68 ns in ``u_ana0``, +0.84 ns in ``u_ana2`` and
+1.20 ns in ``u_seq``; nothing crosses units within 2 ns of the clock.
Timing-driven placement added 14.5% of area in buffers and sizes, so the
analyzer loop leaves little for the clock tree's skew and the routed wires.

The congestion map shows part of the analyzer logic north of the upper
buffers now, beside ``u_fbuf2``, and the hottest spots in the row channel
and in the strip west of the banks. The tightest gcell, at 106%, is in that
strip beside the middle of the west pins; the router's estimate still says
the design will route.

The same trial clock tree and route as in ``place_first`` (``clkbuf_8`` and
``clkbuf_16``, 30 sinks a cluster, non-default rules on the whole tree), run
in a scratch session, routed with no router violations and 2.58 m of wire.
Extracted with the platform's rules, setup slack was +2.44 ns and hold at
the fast corner -0.025 ns (TNS -4.60 ns) before hold repair, with the core
clock's insertion delay 1.74 to 2.52 ns at ss. The extraction thus reads about
2 ns more slack than the placement estimate. Sign-off extracts with the
``*.calibre`` rules instead, which this trial did not use.
