fast_place_first: the release 1.1 RTL at 10.0 ns, paths before any change
==========================================================================

The first run of the 100 MHz speed grade took the release 1.1 RTL
(``CAND_DEPTH`` 12) unchanged through synthesis at a 10.0 ns core period,
scan insertion, placement and the clock tree, with revision A's floorplan in
revision A's die and revision B's pins (commit ``930c968``, layout stages at 8
threads). Synthesis read the grade's own constraints, revision B's port
budgets among them, with OCV, uncertainty and the SRAMs' 10% derate:
27,945 cells, 281,883 um2, 6,202 registers. Placement took 32 s from RTL to
placed DEF, and the clock tree with its repair 77 s.

We read the worst path of every unit and interface with
``scripts/unit_paths.tcl``, which sorts every endpoint's worst path into a
class (the endpoint's unit, or the port, SRAM, crossing or reset interface
that it starts or ends at) in both modes, setup and recovery at ss and hold
and removal at ff. The placed layout has ideal clocks and estimated wires; the
tree's layout has the built tree.

Budgets against the plan
------------------------

The available time is the architecture's at 10 ns and ss, after uncertainty.
Slack is the worst path's, placed and after the clock tree.

.. list-table::
   :header-rows: 1

   * - path
     - available
     - slack placed (ns)
     - slack with tree (ns)
     - worst path with the tree
   * - analyzer match and update
     - about 8.5 ns after clock-to-output, setup and derate
     - +0.268
     - +0.271
     - ``u_ana1.head_row[8]`` to ``u_ana1.fail_map[107]``
   * - sequencer
     - one period
     - +0.543
     - +0.404
     - ``u_seq.cur[15]`` to ``u_seq.cur[9]``
   * - port engines
     - one period
     - +0.584
     - +0.382
     - ``u_ana3.read_ptr[0]`` to ``u_port3.peak_fill[1]``
   * - merger, loader, ring slave (core side)
     - one period
     - +0.717, +2.357, +2.616
     - +0.534, +2.648, +2.534
     - ``u_merge.fuse_failed`` to ``u_merge.image_wr_low[21]``
   * - SRAM read to a register, typical view with 10% derate
     - about 4 ns
     - +2.454
     - +2.810
     - ``u_bank1`` ``dout1[3]`` to ``u_merge.fused_raw[35]``
   * - SRAM address, data and strobes
     - one period less the SRAM setup
     - +5.897
     - +5.378
     - ``u_load.load_rd_en`` to ``u_bank0`` ``addr1[5]``
   * - test read data, pin to register
     - 2.82 ns
     - +2.256
     - +1.049
     - ``tp0_rdata[63]`` to ``u_port0.read_data[63]``
   * - test commands, register to pin
     - 3.37 ns
     - +1.955
     - +1.600
     - ``u_port1.tp_wdata[37]``
   * - fuse link in
     - 5.22 ns
     - +0.290
     - **+0.072**, -0.073 in the stage's own report
     - ``fuse_data[26]`` to ``u_merge.fuse_ready``
   * - fuse link out
     - 5.22 ns
     - +3.392
     - +3.213
     - ``u_merge.fuse_ready``
   * - repair chains out
     - 4.02 ns
     - +2.091
     - +1.672
     - ``u_load.rc_fail``
   * - ring in and out
     - 22.8 ns
     - +16.742, +21.184
     - +17.244, +21.354
     - ``ring_in_addr[2]``
   * - crossings, bound 10.0 ns
     - 10.0 ns
     - +1.303
     - +1.649
     - ``u_ring.hold_addr[6]`` to ``u_ring.result_data[6]``
   * - reset recovery, ``func`` (synchronizer to pins)
     - one period
     - +1.994
     - +2.056
     - ``u_core_rst.second_stage`` to ``u_port3.tp_wdata[71]``
   * - reset recovery, ``shift`` (pin to pins, bound 10.0 ns)
     - 10.0 ns
     - +2.370
     - **-0.155**
     - ``rst_n`` to ``u_port3.tp_wdata[71]``
   * - reset removal, ``func``, at ff
     - hold
     - +0.166
     - +0.177
     - ``u_ring_rst.second_stage`` to ``u_ring.ring_out_data[4]``
   * - hold, worst of all classes, at ff
     - hold
     - +0.030 (test read data)
     - +0.065 (ring slave)
     -

Findings
--------

- **Analyzer loop.** Its worst path meets 10 ns with +0.27 ns both placed and
  behind the tree, before any change. The placed path of
  ``u_ana0.fail_map[110]`` has 22 gates and 9 buffers: 0.62 ns of
  clock-to-output, 5.57 ns of logic, 1.45 ns of buffers, 1.26 ns of wire over
  1.51 mm of nets and 0.46 ns of setup. The logic alone is about 6.5 ns, not
  the 10.5 ns that the plan carried over from the placements at 12.5 ns, so
  synthesis at 10 ns already mapped the match, hit select, count and
  must-repair test into fewer levels. No restructuring of the RTL is needed
  for this loop, and the grade carries the release 1.1 RTL unchanged (no
  patch in ``eco/mbisr_fast``). The margin is small, so the layout must keep
  each analyzer compact beside its fail buffer.
- **Fuse link.** The link's inputs meet their 5.22 ns with only 0.07 ns to
  spare and fail in the clock stage's own report: the fuse pins are at the
  east end of the south edge, as in revision B, while the handshake and beat
  registers sat with the merger in the west, so ``fuse_data`` crossed the die
  and came back (5.1 mm of nets, 2.46 ns of buffers). The registers must sit
  beside the fuse pins.
- **Reset.** The shift-mode bound of ``rst_n``, which ``test_mode`` takes
  straight to the registers, fails by 0.155 ns behind the tree. Design repair
  had built each reset net as a chain of up to 20 buffers (7.9 ns from the
  synchronizer in the placed layout). The reset needs a tree of its own.
- **Everything else** keeps at least 0.38 ns at ss and is left to placement
  and sizing: the sequencer's address compare and the port engines' peak
  fill are the nearest.

The global route of this layout stopped on its own setup floor (-0.136 ns
on the fuse link, under -0.10 ns), so it was not routed. The changes that
followed and their placements are in the run record fast_layout.

Not checked here: hold at ss (only ff is read at this stage), and the
router's own parasitics, which only the routed runs give.
