First whole sign-off
====================

The first ``make signoff`` ran the whole sign-off command on the routed GDS of
commit ``f6bfb8f``, in both modes and at the three corners, in 21.5 minutes on
10 cores. Its verdict was SIGNOFF FAIL with 27 checks passed and three
failed:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 492 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 3 set aside)
   FAIL  lvs          8 of 9 items passed, 690 s
           fail gds/macros: 2 macros differ from their own GDS files: sky130_sram_2kbyte_1rw1r_32x512_8, sky130_sram_1kbyte_1rw1r_32x256_8
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for mbisr: run once with --record, and commit it

Every timing, layout and logic check passed:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, ss
     - +1.211 ns
   * - hold slack, func, ff
     - +0.106 ns
   * - setup slack, shift, ss
     - +1.174 ns, the recovery of ``rst_n`` at ``u_port3.fb_wr_en``
       (register to register +4.310 ns)
   * - hold slack, shift, ff
     - +0.077 ns
   * - clock latency (sign-off's figure, ss)
     - 3.058 ns
   * - clock skew
     - 0.381 ns
   * - port register spread
     - 0.151 ns
   * - clock pin slew, tt
     - 124 ps
   * - power, workload at tt
     - 89.6 mW (SRAMs at 5 mW each, an estimate)
   * - static drop, vccd1
     - 0.28%
   * - utilization (cells, taps, macros)
     - 49.9%
   * - router markers, antenna faults
     - 0, 0
   * - lines and branches covered
     - 99.8%, 99.6%
   * - mutants caught, all and control
     - 83.3%, 90.0%

The project's own checks in the same ``make signoff`` passed: the scan shift
through all eight chains of the final netlist, the four-state reset check,
the clock report (insertion delay 2.855 to 3.205 ns and skew 0.350 ns at ss,
from our own extraction) and the floorplan check.

Causes and fixes
----------------

- ``lvs``: the GDS merge streamed the DEF with KLayout, whose DEF reader left
  both SRAMs as their LEF abstracts. The DRC deck passed on them because the
  kit's macros are black boxes there. The merge now refills each SRAM cell
  with the whole tree of its own GDS.
- ``mutants``: five of 30 mutants survived. Three are in the analyzers' tables
  on one port each (a free-entry flag stuck, a count term stuck, a column
  match stuck), one in the merger's out-of-spares term, which no result can
  reach because an unrepairable result carries no soft lines, and one in the
  first stage of a synchronizer, whose reset no reset of the specified length
  can show. The bench gained cases that use the tables on every port.
- ``record``: no ``runs/signoff.csv`` existed yet. The next whole run records
  its figures.
