Placement at candidate depth 12
===============================

Synthesis found that ``CAND_DEPTH`` 12, the largest accepted, comes nearest
the planned 36,000 cells. Its netlist from the depth trials (27,902 cells,
6,158 registers, 277,369 um2) was taken through the same layout flow as
``place_first``, to see what the floorplan and the analyzer loop make of it
before the depth is chosen.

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
   * - cells after repair (no taps)
     - 26,058
     - 34,862
   * - utilization (cells, taps, macros)
     - 48.66%
     - 49.05%
   * - global-route overflow (tracks)
     - 211
     - 988
   * - wire, global route (m)
     - 2.60
     - 3.39

The floorplan check passed. The worst paths are again the analyzers' match
and update, now 25 gates from ``head_row`` to ``fail_map``: 6.8 ns of logic,
1.9 to 2.2 ns of buffers and 1.8 to 1.9 ns of wire, +0.22 ns at ``u_ana1``
and +0.29 ns at ``u_ana3``. Timing-driven placement added 14.5% of area in
buffers and sizes. The tightest gcell, at 106%, is in the strip west of the
banks beside the middle of the west pins; the router's estimate still says
the design will route.

Not run: equivalence, the early sign-off and the clock tree, since this
netlist is a trial and not the design's.
