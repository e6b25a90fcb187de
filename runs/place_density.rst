Placement density at depth 12
=============================

With ``CAND_DEPTH`` 12 the placement at density 0.35 left +0.22 ns and 988
tracks of global-route overflow (``place_depth12``). The density of the
timing-driven placement was swept again on that netlist, with nothing else
changed:

.. list-table::
   :header-rows: 1

   * - density
     - worst slack (ns)
     - overflow
     - cells
     - wire (m)
   * - 0.45
     - +0.94
     - 3,180
     - 34,305
     - 3.31
   * - 0.40
     - +0.36
     - 1,155
     - 34,444
     - 3.28
   * - 0.35
     - +0.22
     - 988
     - 34,862
     - 3.39
   * - 0.32
     - +1.04
     - 715
     - 34,896
     - 3.48
   * - 0.30
     - +0.54
     - 265
     - 34,909
     - 3.41
   * - 0.28
     - +1.42
     - 131
     - 35,090
     - 3.61
   * - 0.25
     - +1.52
     - 220
     - 35,488
     - 3.84

Slack moves by up to a nanosecond between neighbouring densities, so one
draw of each says little about slack, but overflow falls steadily below 0.35.
The flow now takes 0.28, which gave the least overflow and the second-best
slack. The reset recovery that failed at 0.25 on the depth 8 netlist keeps
3.22 ns here.

Results of ``make place`` at 0.28:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup worst slack, ideal clocks
     - +1.419 ns (TNS 0)
   * - hold worst slack, fast corner, ideal clocks
     - +0.030 ns
   * - cells after repair (no taps)
     - 35,090
   * - utilization (cells, taps, macros)
     - 49.14%
   * - global-route overflow
     - 131 tracks (met2 102, met1 23, met3 6), tightest gcell 96%
   * - wire, global route
     - 3.61 m

The floorplan check passed, the equivalence check proved ``2_place.v`` equal to the RTL,
and the early sign-off passed lock, sdc, constrained, exceptions and the tap
rule.

The spread changed where the analyzers go. Analyzers 2 and 3 now sit north
of ``u_fbuf2`` and ``u_fbuf3``, beside the read ports they use, and analyzers
0 and 1 in the row channel, as the architecture has them
(``place_density.png``). Their clusters are the hottest spots of the
congestion map, with the strip west of the banks. The worst paths are still
the analyzers' match and update: ``u_ana3.fail_map`` to ``fail_map`` at
+1.42 ns (27 gates, 7.1 ns of logic, 1.6 ns of buffers, 1.0 ns of wire),
then ``u_ana1`` at +1.46 ns, ``u_ana2`` at +1.52 ns and ``u_ana0`` at
+1.53 ns, and ``u_seq.cur`` at +1.61 ns.

The trial clock tree and route of the earlier records, run on this
placement in a scratch session, routed with no router violations and 2.75 m
of wire. The tree builder estimated 3.50 to 3.81 ns of insertion delay, and
the extraction with the platform's rules read 1.92 to 2.71 ns at ss, with
setup slack +2.52 ns and hold -0.054 ns (TNS -11.7 ns) before hold repair.
The more spread placement costs the tree about 0.2 ns of insertion delay.
