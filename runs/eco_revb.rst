eco_revb: the revision B ECO from revision A's routed database
==============================================================

Revision B takes the tightened test-port budgets (6.8 ns on ``tp*_rdata``,
6.25 ns on the command outputs) and the fuse link at the east end of the south
edge. The ECO (``make eco``, scripts in ``eco/``) starts from revision A's
``6_final.odb`` of run ``signoff_a2`` and writes ``build/mbisr_revb``. The plan
and its review are in the Revision B ECO plan and the design review's section
Revision B ECO plan. Each ECO stage takes 10 to 20 s on eight threads, and
the whole ECO with fill and GDS under a minute.

.. image:: route_revb.png
   :alt: Routed layout of revision B

The picture is revision B's final layout (``make eco-picture``, reduced with
ImageMagick's convert). The fuse pins are at the east end of the south edge,
and the moved handshake logic is the small cluster above them.

Trial runs
----------

The first four runs were made from the scripts as they stood, one make
target at a time, and each decided a change to them.

.. list-table::
   :header-rows: 1

   * - run
     - what it showed
     - change that followed
   * - trial 1
     - Setup repair before routing resized 5,618 cells and removed 971
       buffers all over the block: 837 added, 2,096 resized, 1,568 moved and
       740 removed, against the budget of 1,500.
     - Setup repair changes only cells of failing paths (``-few_cells``),
       takes out no buffers and shrinks no cell.
   * - trial 2
     - Only gates fed by the pins and the moved registers alone had moved. The
       order compare also reads ``fuse_done``, which stays west, so it stayed
       in the west strip, and ``fuse_data[30]`` to ``fuse_ready`` crossed the
       die twice: -1.511 ns on the placement estimate.
     - The moved gates are the whole fan-in of the moved registers' data and
       enable pins, back to registers and ports (125 gates).
   * - trial 3
     - The long nets routed at -1.167 ns into ``fuse_failed``, though the
       placement estimate had +1.98 ns. The routed repair mended that with ten
       resized cells, but its hold pass padded 570 endpoints that already met
       hold, with 580 buffers.
     - The routed repair aims at +0.5 ns of setup and at a hold margin just
       under zero, so that only failing hold endpoints are mended.
   * - signoff_b0
     - Sign-off failed on the slew limit (123 pins over 1 ns, worst
       ``load_slew14717/A`` at 1.611 ns, on the scan enable branch out to the
       moved registers), on the shift-mode recovery of ``rst_n`` into
       ``u_merge.idle_count[1]`` (-0.924 ns), and on the frozen clock tree
       (22 registers on other leaves, as planned). The repairs had held
       ``scan_en`` and ``test_mode`` at 0, so they had left both nets alone.
     - The ECO's repairs leave ``scan_en`` and ``test_mode`` free, as the
       first layout's do, and the sign-off configuration names the 22 moved
       clock sinks under ``except``.
   * - signoff_b_unrecorded
     - 30 checks passed. The ``record`` check had no row for ``mbisr_revb``
       in ``runs/signoff.csv``.
     - The next run records (``SIGNOFF_FLAGS=--record``).
   * - signoff_b
     - ``make eco-signoff SIGNOFF_FLAGS=--record`` on commit ``71d4e14``:
       SIGNOFF PASS, 30 checks passed, the same figures as ``signoff_b_unrecorded``.
     - none; revision B is signed off

Touched cells
-------------

Counted by the sign-off command's ``frozen`` check against revision A's final
DEF, in runs ``signoff_b_unrecorded`` and ``signoff_b``:

.. list-table::
   :header-rows: 1

   * - kind
     - cells
   * - added (buffers of the long nets, scan enable and reset branches,
       antenna diodes and repeaters)
     - 463
   * - resized
     - 57
   * - moved (22 registers, 125 gates, 35 pin cells, and cells the legalizer
       shifted beside them)
     - 189
   * - touched (``cells_touched``, at most 1,500)
     - 709
   * - removed (reported beside them)
     - 0

The frozen check read ``logic``, ``ports``, ``outline`` and ``clock_tree``
with 0 changes each, the last with the 22 moved sinks excepted, and
917 nets rerouted.

Timing
------

Sign-off slack of run ``signoff_b`` (extracted, 5% OCV), against
revision A's run ``signoff_a2``. TNS is 0 at every corner in both.

.. list-table::
   :header-rows: 1

   * - figure
     - A
     - B
   * - setup, ``func``, ss
     - +1.211 (analyzer table)
     - +0.809 (``fuse_data[24]`` to ``u_merge.fuse_failed``)
   * - setup, ``func``, tt and ff
     - +4.675, +4.987
     - +4.150, +4.633
   * - setup and recovery, ``shift``, ss
     - +1.174 (recovery of ``rst_n`` at ``u_port3.fb_wr_en``)
     - +0.867 (recovery of ``rst_n`` at ``u_merge.idle_count[0]``)
   * - register-to-register setup, ``shift``, ss
     - +4.310
     - +4.131
   * - test command outputs, ss
     - +4.914 at 5.0 ns (``tp2_wdata[31]``)
     - +3.761 at 6.25 ns (``tp2_wdata[31]``)
   * - hold, ``func``, ss, tt, ff
     - +0.391, +0.195, +0.106
     - +0.391, +0.198, +0.102
   * - hold, ``shift``, ss, tt, ff
     - +0.391, +0.166, +0.077
     - +0.391, +0.168, +0.079
   * - router markers, antenna, DRC, LVS
     - 0, 0, clean, clean
     - 0, 0, clean, clean

Clock figures before and after
------------------------------

Own clock report (``make clock-report`` and ``make eco-clock-report``) on each
final DEF, with its own extraction. Insertion delay is from the ``clk`` pin;
the port spread is the largest distance of a south port register from those
registers' mean; the fuse columns are the 24 fuse link registers, 22 of which
moved in revision B.

.. list-table::
   :header-rows: 1

   * - corner, revision
     - insertion delay (ns)
     - skew (ns)
     - port spread (ns)
     - fuse registers (ns)
   * - ss, A
     - 2.855 to 3.205
     - 0.350
     - 0.127
     - 2.990 to 3.069
   * - ss, B
     - 2.861 to 3.206
     - 0.346
     - 0.128
     - 3.042 to 3.083
   * - tt, A
     - 1.632 to 1.883
     - 0.250
     - 0.077
     - 1.758 to 1.808
   * - tt, B
     - 1.633 to 1.883
     - 0.250
     - 0.070
     - 1.788 to 1.825
   * - ff, A
     - 1.127 to 1.333
     - 0.205
     - 0.054
     - 1.234 to 1.275
   * - ff, B
     - 1.128 to 1.333
     - 0.205
     - 0.050
     - 1.256 to 1.297

The sign-off command read a mean arrival of 3.058 ns (A) and 3.069 ns (B) at
ss, a skew of 0.381 and 0.379 ns, and port registers within 139 and 134 ps of
the mean (limit 500 ps). The fuse link registers sit 14 to 52 ps later on
their new leaves at ss. The south port registers arrive up to 25 ps later at
ss, on the leaves that took the moved registers, and their spread stays at
0.128 ns.

Checks of revision B
--------------------

::

   PASS  frozen       5 of 5 items passed, 188 s
   PASS  slack        45 of 45 items passed, 115 s
   PASS  goals        4 of 4 items passed, 0 s
   figures: ... setup_slack_ns=0.80877 hold_slack_ns=0.079209 ... cells_touched=709
   SIGNOFF PASS mbisr_revb: 30 passed; not applicable: rebuilt, levels, faults, record

In run ``signoff_b``: the scan shift through all eight chains of the final netlist
passed (``SCAN PASS``), the four-state reset check passed on RTL and on the
final netlist, the clock report passed (6,052 registers within 3.5 ns and
0.6 ns at every corner), and the floorplan and scan check with revision B's pin
order passed 16,326 items. Its fault test, the fuse group reversed, failed as
it must: "south pins differ from the hub's order at position 672:
fuse_data[31] where fuse_req belongs". The final netlist was proved equal to
the frozen RTL (``make eco-equiv``: "Verdict: EQUIVALENT (exit 0)"), with
``scan_en`` and ``test_mode`` at 0.
