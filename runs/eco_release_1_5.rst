eco_release_1_5: the flag-hold window of the speed grade as a functional ECO
============================================================================

Release 1.5 makes the core's flag-hold window after a core reset a
parameter of the ring slave (``FLAG_HOLD``), 16 at the released levels and
21 at the speed grade (``RING_FLAG_HOLD`` in the package). At the grade the
count ``u_ring.release_count`` grows from 4 to 5 bits and the flag rises
when it reaches 20 in place of 15. The ECO was first made with a window of
20 and made again with 21 (run record bench_1_5); the figures below are of
21 unless a line says otherwise. The change was made on the grade's
routed database of release 1.4 (``build/mbisr_fast/6_final.odb``) in the
way revisions A1 and B1 were made in release 1.1 (``eco/release_1_5``). The
release 1.4 layout was not built again: ``make fast-gds THREADS=8`` reported
every stage current before the ECO started. Every stage below ran at eight
threads.

Method
------

- Synthesis of the grade's release 1.4 RTL with the ECO's synthesis script
  gave the grade's netlist byte for byte once the script read the grade's
  constraint folders as well (``make fast15-synth-frozen``). Without them the
  constraints could not source revision B's port budgets, and the netlist
  differed from line 27,955 on.
- The changed RTL was built with the operator choices of that run
  (``make fast15-synth``) and the patch taken from the registers whose next
  state changed (``make fast15-patch``). It was proved on the grade's
  netlist in the first round, with no register added by the proof.
- The patch's nets were found in the final netlist of release 1.4 by
  signature (9 by the same driver), and the release 1.1 edit script placed,
  clocked, stitched and routed it (``make fast15-edit``). It runs from
  ``eco/release_1_5/functional.tcl``, which names the new cells ``eco15``
  and opens the reset leaf nets that the patch connects (see below). Its
  design repair sees only the nets that the patch changed. The grade's own
  routed repair (``make fast15-eco``) found nothing to mend, and the grade's
  finish script wrote the final layout (``make fast15-final``, ``make
  fast15-gds``).

The patch:

.. list-table::
   :header-rows: 1

   * - register or cell
     - change
   * - ``u_ring.release_count[4]``
     - new, ``sdfrtp_1`` beside ``release_count[3]``, clock leaf
       ``clk_leaf_161`` (55 um), reset leaf ``reset_tree_1p_leaf_80`` (with
       bits 0 to 3), scan chain 5 after ``release_count[3]``
   * - ``u_ring.core_up``
     - changed, its data pin moved to the new compare
   * - ``eco15_42186``, ``eco15_42191``, ``eco15_42192``, ``eco15_42194``,
       ``eco15_43996``
     - new (``nor2b_1``, ``inv_1``, ``nor2_1``, ``xor2_1``, ``a41o_1``): the
       increment of bit 4 and the compare with 20
   * - ``_43800_``
     - removed, the old compare with 15

Registers that differ at 21
---------------------------

The proof of the changed RTL's synthesis against the release 1.1 RTL must
fail (``make fast15-window-grade``), and its diagnosis names the same registers
as the patch: ``u_ring.core_up``, whose data differs (with the patch cell
that computes it), and ``u_ring.release_count[4]``, which has no partner in
the release 1.1 RTL. The first output that differs is ``ring_out_resp[0]``.

.. list-table::
   :header-rows: 1

   * - register
     - at window 21
   * - ``u_ring.core_up``
     - next state changes: set after 21 cycles in place of 16
   * - ``u_ring.release_count[4]``
     - new bit of the count
   * - ``u_ring.release_count[3:0]``
     - next-state function unchanged; they count on to 20 before the flag
       rises

Equivalence
-----------

.. list-table::
   :header-rows: 1

   * - proof
     - target
     - verdict
   * - patched grade netlist against the changed RTL
     - ``make fast15-patch``
     - equivalent, round 1
   * - ECO's final netlist against the changed RTL (window 21)
     - ``make fast15-equiv``, ``make fast-equiv-final``
     - equivalent
   * - changed RTL with the window set back to 16, synthesized, against the
       release 1.1 RTL
     - ``make fast15-window16``
     - equivalent
   * - changed RTL's synthesis (window 21) against the release 1.1 RTL
     - ``make fast15-window-grade``
     - not equivalent, as it must be

The copy for window 16 is the changed package with ``RING_FLAG_HOLD`` set
to 16. The target fails unless exactly one line changes; its commands, run
by hand on the release 1.4 package, where the constant is absent, stopped
with "replaced on 0 lines". Every proof of this table ran again with the
window of 21 and gave the same verdicts.

Timing and touched cells
------------------------

Release 1.4 figures are from run ``signoff_fast`` (``build/signoff/mbisr_fast``),
the ECO's from the partial run ``fast15-partial-w21b`` (``signoff run
signoff/mbisr_fast.toml --only
slack,clocks,electrical,frozen,goals,equiv,placement,routing,antenna -j 6``)::

   PASS  frozen       6 of 6 items passed, 97 s
   PASS  electrical   19 of 19 items passed, 121 s
   PASS  slack        45 of 45 items passed, 121 s
   PASS  routing      5 of 5 items passed, 167 s
   PASS  clocks       16 of 16 items passed, 228 s
   ERROR goals        3 of 4 items passed, 0 s

The goals item that errs is the bench's throughput, which a run without the
bench does not measure; ``cells_touched`` passed with 6 of at most 1,500.
With the window of 20 the partial runs ``fast15-partial2`` (``--only
drc,lvs,antenna,grid,macros,structure,crossings,sdc,constrained,exceptions,corners,parasitics``,
1,091 s) and ``fast15-partial3`` (``--only power,ir,size``) passed every
item; with 21 these items are left to the whole sign-off of run release_1_5.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4
     - ECO
   * - cells added, resized, moved (``cells_touched``)
     -
     - 6, 0, 0 (6)
   * - cells removed, nets rerouted
     -
     - 1, 17
   * - setup ``func``, ss (ns)
     - +0.433
     - +0.433
   * - reset bound in ``shift``, ss (``rst_n`` to ``u_ana1.fb_rd_en``, ns)
     - +0.1905
     - +0.1903
   * - hold ``func`` and ``shift``, ff (ns)
     - +0.098
     - +0.098
   * - insertion delay, skew, port spread (sign-off, ns)
     - 3.019, 0.432, 0.148
     - 3.019, 0.432, 0.148

The reset bound's path is the same cell by cell and net by net, every
delay to the tenth of a picosecond. Its input delay is taken at the register
whose clock arrival is the mean of all (``at_mean_arrival`` in
``constraints/ports.tcl``), and the new register moved that reference from
``u_ana1.row_table[108]`` (3.1694 ns) to ``u_ana1.row_table[109]``
(3.1696 ns), which is the 0.2 ps between the figures.

The first ECO with a window of 21 let the edit's design repair buffer an
upper net of the core reset tree (``reset_tree_1p_node2_1``, a ``buf_4``
ahead of reset pins, which no limit asks for). Its new wire crossed the
analyzer 1 clock leaf, and the reset bound read the same +0.1903 ns. The
edit now holds every net that the patch does not change during its design
repair (``eco/release_1_5/functional.tcl``), and the buffer is gone.

The grade's repair stage timed both modes on its own extraction and found no
reason to run, as in release 1.4's stage.

Clock figures of the own clock report (``make fast15-clock-report-start``
for release 1.4, ``make fast-clock-report`` for the ECO), in ns; the group
is ``u_ring.release_count``, four bits before and five after:

.. list-table::
   :header-rows: 1

   * - corner
     - insertion delay
     - skew
     - port spread
     - ``release_count``, before
     - ``release_count``, after
   * - ss
     - 3.194 / 3.194
     - 0.345 / 0.345
     - 0.125 / 0.125
     - 3.135 to 3.136
     - 3.137 to 3.138
   * - tt
     - 1.877 / 1.877
     - 0.253 / 0.253
     - 0.069 / 0.069
     - 1.833 to 1.834
     - 1.834 to 1.835
   * - ff
     - 1.315 / 1.315
     - 0.193 / 0.193
     - 0.048 / 0.048
     - 1.280 to 1.281
     - 1.281 to 1.282

The clock report passed before and after (6,096 and 6,097 registers within
3.5 ns and 0.6 ns).

Own checks and hand-off
-----------------------

``make fast-checks`` passed on the ECO's layout with the window of 21
(229 s): scan shift through the eight chains (870, 871, 871, 871, 871, 872,
871 and 106 flops), the reset check on the changed RTL and on the final
netlist, the clock report, the floorplan and scan check with its planted
faults, and the final netlist proved equal to the changed RTL. The feed
points of the grid are revision A's (``make fast-power-sources``), and the
fault tests of the feed points and the clock report caught their planted
faults. With the window of 20, ``make handoff-fast`` built and read back the
views of the ECO's layout (43 s), and ``make handoff-check-fault-fast``
caught every planted fault; the release run builds them again.

What failed on the way
----------------------

- The first edit (window 20) took the new register's reset from the net that the patch
  named, which in the grade's layout is the root of the core reset tree
  (``_04917_``, behind the bypass multiplexer ``_26670_``). Design repair
  then resized that ``mux2_8`` to a ``mux2_2``, resized two buffers and
  added six, 14 cells touched in all, and the grade's repair stage measured the ``shift`` setup at
  +0.160 ns against +0.289 ns before. The map stage now points each new
  register's asynchronous pin at the reset leaf of its namesakes
  (``eco/release_1_5/reset_leaves.py``), and the layout map still checks the
  leaf by signature.
- The second edit stopped when it connected the new register to the leaf,
  because the grade keeps its reset leaf nets dont_touch and the database
  refuses a connection to such a net. The edit now opens the leaf nets that
  the patch connects and sets dont_touch again before the database is
  written.
- The old data net of ``u_ring.core_up`` (``_22133_``) stays in the database
  without pins or wires; the antenna check lists it as a net with guides and
  no wire, and the routing check passed.

Not run
-------

The whole sign-off of the ECO's layout is run release_1_5. The power
figures rest on the typical-only SRAM views and are estimates.
