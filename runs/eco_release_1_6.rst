eco_release_1_6: the ring channel's keep time as a functional ECO on six levels
===============================================================================

Release 1.6 keeps a held ring result for its owner for 15 ``ring_clk``
edges (``eco/release_1_6/keep.patch``). The patch changes only the ring side
of ``mbisr_ring_slave``, which is the same in the frozen, release 1.1 and
release 1.5 RTL, so one patch serves every level. Each level's change was
made on its routed database of release 1.5 in the way the earlier functional
ECOs were made (``eco/release_1_6/release16.mk``): A and B on
``build/mbisr`` and ``build/mbisr_revb``, A1 and B1 on ``build/mbisr_a1`` and
``build/mbisr_b1``, the compact derivative on ``build/mbisr_compact`` and
the speed grade on ``build/mbisr_fast15``. Every stage ran at eight threads.

Method
------

- The changed RTL of each base was synthesized with the operator choices of
  the netlist whose names the start layout carries: the frozen synthesis for
  A and B, the release 1.1 synthesis for A1 and B1, the grade's release 1.5
  synthesis for the grade. The compact derivative's netlist was built
  without recorded choices, so its synthesis was repeated first and gave the
  released netlist byte for byte (``make r16-synth-compact-frozen``).
- The patch was derived against the start netlist and proved against the
  changed RTL (``make r16-patch-10``, ``-11``, ``-compact``, ``-15``). For A1
  and B1 the start netlist is the release 1.1 patched netlist
  (``build/release_1_1/patch/patched.v``), since their layouts carry revision
  A's logic with the release 1.1 patch; against the release 1.1 synthesis the
  layout map found no net equal to one of the channel's decode nets, whose
  logic that synthesis builds otherwise.
- The edit is the release 1.5 edit with the prefix ``eco16``
  (``eco/release_1_6/functional.tcl``). The four new registers take the
  reset net of the channel's request register (``reset_leaves.py``), join
  the nearest leaf of the ring clock and go into the ring clock's scan chain
  (chain 7, 106 to 110 flops). The design repair sees only the changed nets.
- A, B, A1 and B1 were then repaired on extracted wires by revision B's
  routed repair and finished by revision A's script; the compact derivative
  and the grade by their own repair and finish scripts.

Three faults of the ECO scripts showed on the way and were mended:

- The first patches failed their proof on ``u_ring.held``: with the keep
  count in its clear term, synthesis built it as a plain register, under a
  name that no longer paired with the start's. The RTL clears the count
  together with ``held``, and the register keeps its enable form and name.
- The proof netlist clocked every new register on ``clk``
  (``patched_netlist.py``), right for release 1.1 and 1.5, whose new
  registers were all in the core domain, and wrong for the keep count. It
  now takes the register's own clock. The release 1.1 and 1.5 patches come
  out the same.
- Whether a frame starts a new access changes only for a frame to this
  node while a result is kept, which the random values of the patch
  derivation almost never give. The signatures took nets for equal that
  differ there, and the proof failed for three of the four bases. The
  patch now takes the cones of the channel registers that read it
  (``req``, ``held``, ``aborted``, ``ring_out_resp``) as endpoints and cuts
  every cone only where cells match one by one (``--cells-only``).

The patch
---------

.. list-table::
   :header-rows: 1

   * - start netlist
     - levels
     - new registers
     - cells added
     - registers changed
     - cells removed
   * - frozen synthesis
     - A, B
     - 4
     - 47
     - 6
     - 13
   * - release 1.1 patched netlist
     - A1, B1
     - 4
     - 45
     - 6
     - 14
   * - compact synthesis
     - compact
     - 4
     - 51
     - 6
     - 13
   * - grade's release 1.5 synthesis
     - fast
     - 4
     - 51
     - 6
     - 14

The new registers are ``u_ring.keep_count[3:0]``; the changed ones
``u_ring.req``, ``held``, ``aborted``, ``channel_open`` and
``ring_out_resp[1:0]``. Every patch was proved in its first round, with the
five given registers and none added by the proof.

Equivalence
-----------

Every final netlist was proved equal to its changed RTL (``make
r16-LEVEL-equiv``, also in the checks of ``make signoff``), and the sign-off's
``equiv`` and ``rtl`` checks passed at every level (run record
release_1_6).

Clock figures
-------------

The core clock report (``make r16-LEVEL-clock-report-start`` on the start,
``make r16-LEVEL-clock-report`` on the ECO's layout) at ss:

.. list-table::
   :header-rows: 1

   * - level
     - insertion delay, start and ECO (ns)
     - skew, start and ECO (ns)
     - port registers about their mean, start and ECO (ps)
   * - A
     - 3.205, 3.205
     - 0.350, 0.350
     - 127, 127
   * - B
     - 3.206, 3.206
     - 0.346, 0.346
     - 128, 128
   * - A1
     - 3.224, 3.224
     - 0.345, 0.345
     - 127, 127
   * - B1
     - 3.230, 3.230
     - 0.342, 0.342
     - 124, 124
   * - compact
     - 3.041, 3.041
     - 0.328, 0.328
     - 107, 107
   * - fast
     - 3.194, 3.195
     - 0.345, 0.345
     - 125, 124

The ECO touches no core clock cell. The new registers are sinks of the ring
clock, which the sign-off's ``clocks`` check reports; its figures follow in
run record release_1_6.

Touched cells
-------------

The sign-off's ``frozen`` check against each start layout, in run
release_1_6:

.. list-table::
   :header-rows: 1

   * - level
     - touched (added, resized, moved)
     - removed
   * - A
     - 55 (55, 0, 0)
     - 13
   * - B
     - 56 (55, 0, 1)
     - 13
   * - A1
     - 52 (51, 0, 1)
     - 14
   * - B1
     - 53 (51, 0, 2)
     - 14
   * - compact
     - 64 (62, 1, 1)
     - 13
   * - fast
     - 254 (252, 0, 2)
     - 14

All are within the 1,500 of the specification's ECO. At A to the compact
derivative the repair after the edit found nothing to mend; at the grade it
found limit misses and padded hold (run record release_1_6). The picture of
revision A's layout with the ECO's cells highlighted is
``runs/route_16a.png`` (``make r16-a-picture``): every added cell stands at
the west edge beside the ring pins.

