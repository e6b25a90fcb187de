eco_release_1_1: the functional ECO of revisions A1 and B1
==========================================================

Release 1.1's change (doc/eco_release_1_1.rst) was applied to revision A's
and revision B's final databases with one script,
``eco/release_1_1/functional.tcl``, followed by revision B's routed repair
script and the first layout's finish script. The runs below decided the
method. Each ran at eight threads.

Trial runs
----------

.. list-table::
   :header-rows: 1

   * - run
     - what it showed
     - change that followed
   * - whole-netlist match
     - Pairing the changed RTL's synthesis with the released netlist cell by
       cell from the inputs paired 9,456 of 27,408 cells, even with the
       released run's operator choices: the flat synthesis rebuilds much of
       the unchanged logic after a small change.
     - The patch is taken from the endpoints whose next state changes,
       found by signatures, and only their cones are copied.
   * - stand-in patch, signatures only
     - A stand-in change (an ``ID`` bit and peak registers) gave 358 cells;
       the proof on the netlist found ``ring_out_data[8]`` different, a
       change under the rare ``ID`` read that random values did not reach.
     - The proof names the register, its cone is added without signature
       cuts, and the proof runs again (``tools/eco_patch.py``). The stand-in
       then proved equivalent in round 2.
   * - stand-in patch in layout
     - 703 cells added, 11 resized, 2 moved, 167 removed. The peak registers
       had sat at the wire centre between the port engines and the ring
       slave, 286 um or more from any leaf.
     - New registers go beside the registers of their own unit that feed
       them; clock and scan attach after legalization.
   * - A1, first layout
     - The final netlist failed the proof (22 peak bits) and the sign-off
       found 147 nets with partial parasitics and two ports without a
       buffer. New instances had brackets in their names unescaped, unlike
       the database's own, and the patch read some released nets by their
       driver's name, while layout repair had rebuilt the logic there (net
       ``_02128_`` held the complement of its synthesized function).
     - Names keep the database's escaped brackets; the released nets are
       found in the start layout by signature (400 by the same driver, 5 by
       another net of equal value); input ports are taken behind their hold
       and port buffers.
   * - A1 and B1
     - Both final netlists proved equivalent to the changed RTL
       (``make a1-equiv``, ``make b1-equiv``).
     - none
