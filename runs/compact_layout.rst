Compact derivative: floorplan to route
======================================

These runs took the compact derivative from its first floorplan to a clean
route. The netlist is the release 1.1 RTL at ``CAND_DEPTH`` 12 from
``make compact-synth``, with the derivative's own constraints: 27,193 cells,
277,217 um2, 6,202 registers. Every
run used 8 threads, but for the two density runs, which used 4 each side by
side (run 9 gave the same placement again at 8). Each placement was judged
by the overflow of its own global route (adjustments 0.45, 0.35, 0.1 and 0.1
on met1 to met4), by a second global route of the same placement with the
route stage's adjustments (0.2, 0.1, 0 and 0, 100 rounds), by the
congestion map and by the place of each unit, from the median and 10th and
90th percentile of its registers' positions.

Placements
----------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 10 10 32

   * - run
     - change
     - slack (ns)
     - overflow, placement
     - overflow, route settings
     - where it crowded
   * - 1
     - plan as written: south band 188, channel 253, north strip 76 um;
       ring pins at the upper bank; density 0.35
     - +0.167
     - 7,968
     - 577 (met2 557)
     - column between bank 0 and buffer 0, west strip at the channel; 100
       of the 170 nets across the lower row are ring pins to the ring
       slave, which the placer keeps in the south-west
   * - 2
     - ring group to the south end of the west edge; north strip open to
       cells
     - +1.160
     - 5,111
     - 1,103 (met2 863)
     - west strip beside the upper bank, 163% at (138, 883); the loader
       filled the north strip and part of analyzer 0 the west strip
   * - 3
     - strips west and north of the upper bank kept free
     - -0.391
     - 17,187
     - not run
     - analyzers 2 and 3 moved into the north strip over the buffers,
       148% at the top of the bank column (676, 1242)
   * - 4
     - whole north strip kept free again, as the narrow-channel rule gives
     - -0.477
     - 9,524
     - 611 (met1 601)
     - analyzer 1 in the south band under buffer 1
   * - 5
     - placement region for the analyzers' registers in the channel
     - not judged
     - 109,687
     - not run
     - the scan swap leaves the region with 4 members, and the region
       keeps every other cell out of the channel; dropped
   * - 6
     - south band 150 asked (125 on the macro grid), channel 302
     - +0.092
     - 7,458
     - 0
     - after the clock tree, 4 tracks over in the bank column (118%)
   * - 7
     - west strip 120 um, bank column 79 um
     - +0.925
     - 4,550
     - 339 at the route stage
     - south band under buffer 1's write port (1587, 124), 124%; part of
       analyzer 1 in the south band
   * - 8
     - south band 188 (next place on the macro grid), channel 239, 30 um
       kept free under the lower row
     - -1.809
     - 28,751
     - not run
     - at density 0.35 the cells need more room than there is, and the
       placer spreads them over every free area
   * - 9
     - the same at density 0.45
     - +0.074
     - 1,418
     - 1, then 1 at the route stage
     - two gcells just above the lower buffers' read pins (842, 621) and
       (1470, 621)
   * - 10
     - 10 um kept free beside the read ports in the channel
     - +0.187
     - 1,213
     - 0 at the route stage
     - none over; the tightest gcell is 118% of what the router can fill

The lesson of runs 1 to 8 is that at density 0.35 the cells need about the
whole free area, so the placer fills every open strip evenly and a unit goes
where room is left, not where its pins are: the loader and two analyzers
into the north strip, an analyzer into the south band. At 0.45 each
analyzer stays in the channel over its own buffer and the south band holds
the port engines and the sequencer. The blocked strips beside the macros
then only keep cells away from pins and dead ends.

Unit places in run 10 (x and y of the median register, um): analyzers 0 to
3 at (383, 721), (1438, 696), (756, 767) and (1852, 732), all in the channel
between y 615 and 854; port engines in the south band below y 155; ring
slave (161, 109) and sequencer (425, 90) in the south-west; loader in the
west strip at (52, 520); the merger between the south band and the channel.

Run 10 to the end
-----------------

The clock tree, route, routed ECO and fill of run 10 (commit 0799d78):

.. list-table::
   :header-rows: 1

   * - stage
     - setup, func (ns)
     - setup, shift (ns)
     - hold, fast (ns)
     - overflow
     - cells
   * - placement
     - +0.187
     - not timed
     - +0.029 (ideal clocks)
     - 1,213
     - 33,845
   * - clock tree and repair
     - +0.512
     - not timed
     - +0.100
     - not routed
     - 35,847
   * - global route
     - +0.544 (estimate)
     - not timed
     - +0.064
     - 0
     - 36,840
   * - detailed route, extracted
     - +0.544
     - +0.002
     - +0.095
     - 0
     - 36,840
   * - routed ECO
     - +0.544
     - +0.172
     - +0.092
     - 0
     - 36,841

The route left no router, antenna or wiring fault. Shift mode came out with
+0.002 ns, on the recovery of ``rst_n`` through the test-mode bypass at
``u_ana3.search_first[0]``, the register farthest from the pin. The ECO
stage repairs any mode within 0.1 ns of setup or 0.03 ns of hold on the
routed database, so it buffered that reset branch with one cell, and shift
mode has +0.172 ns.

The worst functional paths after the route::

  u_ana1.search_first   -> u_ana1.result_spares   +0.544 ns  17 gates
  u_ana3.read_ptr       -> u_port3.peak_fill      +0.548 ns  16 gates, 1,278 um apart
  u_ana0.head_row       -> u_ana0.fail_map        +0.652 ns  24 gates

The second is the release 1.1 fill path from an analyzer in the channel to
its port engine in the south band, round the lower row.

Clock figures from ``scripts/clock_report.tcl`` on the final DEF:

.. list-table::
   :header-rows: 1

   * - corner
     - insertion min (ns)
     - insertion max (ns)
     - skew (ns)
     - port registers, largest offset from mean (ns)
   * - ss 1.60 V 100 C
     - 2.713
     - 3.041
     - 0.328
     - 0.107
   * - tt 1.80 V 25 C
     - 1.582
     - 1.798
     - 0.216
     - 0.058
   * - ff 1.95 V -40 C
     - 1.102
     - 1.271
     - 0.169
     - 0.039

Revision A measured 3.205 ns and 0.350 ns at ss. Final utilization is
66.0% (cells, taps and SRAMs over the core) with 409,638 um2 of cells.
``place_compact_congestion.png`` is the congestion map of run 10's
placement and ``route_compact.png`` the routed layout.

Sign-off of run 10
------------------

Run ``signoff_compact`` was the sign-off command on the layout of run 10
(``signoff run signoff/mbisr_compact.toml -j 4``, commit 0799d78, with the
power feed points that ``scripts/power_sources.py`` wrote from the final
DEF). Every check passed but ``record``::

  FAIL  record  run: error: runs/signoff.csv has no row for mbisr_compact: run once with --record, and commit it

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup, ``func``, ss
     - +0.561 ns, ``u_ana3.read_ptr[0]`` to ``u_port3.peak_fill[4]``
   * - recovery, ``shift``, ss (the least slack of all)
     - +0.250 ns, ``rst_n`` to ``u_ana3.search_second[0]``
   * - hold, ff
     - +0.096 ns, ``ring_in_addr[2]`` to ``u_ring.ring_out_addr[2]``
   * - command outputs, ss
     - +4.097 ns against the 6.25 ns budget
   * - port registers about their mean, ss
     - 0.150 ns (at most 0.5)
   * - clock slew, tt
     - 141.8 ps (at most 150)
   * - static drop
     - 0.41% on ``vccd1``, 0.38% on ``vssd1`` (3%), at 88.5 mW, an estimate
   * - mutants, all and control
     - 26 of 30 (86.7%), 18 of 20 (90%); the proof of mutant 19 finished
   * - coverage, lines and branches
     - 100%, 100%
   * - throughput, workload
     - 3.9985 port operations per cycle
   * - die area
     - 2,996,003 um2 (at most 3,000,000)
   * - DRC, LVS, antenna
     - clean

The level then got its rows in ``runs/signoff.csv`` from a second run of the
same layout with ``--record``.
