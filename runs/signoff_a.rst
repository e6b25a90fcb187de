Revision A sign-off
===================

``make signoff SIGNOFF_FLAGS=--record THREADS=12`` rebuilt every stage from
synthesis to GDS on commit ``2d6c870`` and ran the whole sign-off command and
the project's own checks on that layout. It took 23 minutes. The verdict was
SIGNOFF PASS, and ``runs/signoff.csv`` holds its figures (written by the
command's ``--record``).

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 6 s
   PASS  structure    6 of 6 items passed, 26 s
   PASS  bench        14 of 14 items passed, 61 s
   PASS  equiv        6 of 6 items passed, 62 s
   PASS  crossings    7 of 7 items passed, 71 s
   PASS  antenna      1 of 1 items passed, 81 s
   PASS  grid         7 of 7 items passed, 82 s
   PASS  placement    4 of 4 items passed, 83 s
   PASS  parasitics   3 of 3 items passed, 106 s
   PASS  electrical   19 of 19 items passed, 107 s
   PASS  corners      12 of 12 items passed, 108 s
   PASS  slack        45 of 45 items passed, 108 s
   PASS  macros       11 of 11 items passed, 114 s
   PASS  coverage     3 of 3 items passed, 138 s
   PASS  rtl          6 of 6 items passed, 191 s
   PASS  gatesim      20 of 20 items passed, 192 s
   PASS  clocks       16 of 16 items passed, 210 s
   PASS  constrained  19 of 19 items passed, 210 s
   PASS  exceptions   3 of 3 items passed, 210 s
   PASS  sdc          23 of 23 items passed, 211 s
   PASS  power        4 of 4 items passed, 255 s
   PASS  routing      5 of 5 items passed, 304 s
   PASS  ir           2 of 2 items passed, 334 s
   PASS  mutants      2 of 2 items passed, 343 s
   PASS  lvs          11 of 11 items passed, 605 s
   PASS  drc          3 of 3 items passed, 1068 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mbisr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Changes since ``signoff_first``
-------------------------------

.. list-table::
   :header-rows: 1

   * - item
     - ``signoff_first``
     - ``signoff_a``
     - change
   * - ``lvs``
     - 2 macros differ from their GDS
     - pass
     - the GDS merge refills both SRAM cells from their own layouts
   * - ``mutants``, all
     - 25 of 30
     - 26 of 30
     - new bench cases on every port's tables, a restart during the
       masked-slot copy, and twice the default tool time, within which the
       proof of one equivalent mutant finishes
   * - lines, branches
     - 99.8%, 99.6%
     - 100%, 100%
     - table patterns on every port and the ``test_mode`` reset bypass
   * - ``record``
     - no recorded row
     - recorded
     - first ``--record`` run

The layout is the one of ``signoff_first``: timing, clocks, power and drop
read the same figures. The four surviving mutants change no output that the
specification fixes: the merger's out-of-spares term that no result reaches,
the reset of a synchronizer's first stage that no reset of the specified
length shows, a table flag that acts only on instances already
unrepairable, and a load that starts one cycle later.

Own checks on the same layout
-----------------------------

.. code-block:: text

   corner           min_ns    max_ns   skew_ns port_regs  port_min  port_max  port_off
   ss_100C_1v60      2.855     3.205     0.350       399     2.881     3.124     0.127
   tt_025C_1v80      1.632     1.883     0.250       399     1.699     1.842     0.077
   ff_n40C_1v95      1.127     1.333     0.205       399     1.207     1.304     0.054
   clock_report: PASS, 6052 registers within 3.5 ns and 0.6 ns at every corner

The scan shift check passed on the final netlist (chains of 864 and 865 flops
on ``clk`` and 106 on ``ring_clk``), the four-state reset check passed on the
RTL and the synthesized netlist, and the floorplan and scan check passed its
14,714 items.
