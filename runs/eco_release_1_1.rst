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

Sign-off
--------

Runs ``signoff_a1`` and ``signoff_b1``: ``make a1-signoff`` and ``make
b1-signoff`` with ``SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12`` on commit
``c0ede25``, which wrote the rows of both revisions into
``runs/signoff.csv``. A first run of each, without ``--record``, was stopped
or failed on the missing rows; the first run of revision A1 also failed
``mutants`` with 25 of 30, since the proof of mutant 19 did not finish there.

::

   SIGNOFF PASS mbisr_a1: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS mbisr_b1: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - A1
     - B1
   * - cells added, resized, moved (``cells_touched``)
     - 759, 47, 14 (820)
     - 788, 77, 27 (892)
   * - cells removed
     - 171
     - 171
   * - nets rerouted
     - 2,006
     - 2,296
   * - setup slack ``func``, ss / tt / ff (ns)
     - +0.877 / +4.613 / +4.989
     - +0.895 / +4.219 / +4.630
   * - setup slack ``shift``, ss (ns)
     - +0.847
     - +0.886
   * - hold slack ``func`` and ``shift``, ff (ns)
     - +0.064, +0.063
     - +0.063, +0.063
   * - TNS, every mode and corner
     - 0
     - 0
   * - router markers, antenna, DRC, LVS
     - 0, 0, clean, clean
     - 0, 0, clean, clean
   * - power, static drop
     - 89.9 mW, 0.29% (an estimate)
     - 90.1 mW, 0.29%

Scan chains (flops per chain, before and after, both revisions alike):

.. list-table::
   :header-rows: 1

   * - chain
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - before
     - 864
     - 865
     - 864
     - 865
     - 864
     - 865
     - 865
     - 106
   * - after
     - 864
     - 865
     - 884
     - 866
     - 874
     - 878
     - 865
     - 106

Clock figures of the own clock report, every corner (ns):

.. list-table::
   :header-rows: 1

   * - corner
     - insertion delay, A / A1 / B / B1
     - skew, A / A1 / B / B1
     - port spread, A / A1 / B / B1
     - new registers, A1 / B1
   * - ss
     - 3.205 / 3.224 / 3.206 / 3.230
     - 0.350 / 0.345 / 0.346 / 0.342
     - 0.127 / 0.127 / 0.128 / 0.124
     - 2.934-3.205 / 2.951-3.211
   * - tt
     - 1.883 / 1.892 / 1.883 / 1.896
     - 0.250 / 0.249 / 0.250 / 0.251
     - 0.077 / 0.077 / 0.070 / 0.073
     - 1.738-1.884 / 1.747-1.887
   * - ff
     - 1.333 / 1.338 / 1.333 / 1.340
     - 0.205 / 0.205 / 0.205 / 0.205
     - 0.054 / 0.054 / 0.050 / 0.051
     - 1.223-1.330 / 1.226-1.332

The own checks passed on both final layouts: scan shift through all eight
chains, the reset check on the changed RTL and on each final netlist, the
clock report (6,096 registers within 3.5 ns and 0.6 ns), and the floorplan
and scan check (14,802 and 16,414 items passed, B1 with revision B's pin
order). ``make handoff-11`` and ``make handoff-check-fault-11`` built and read
back the views of both and rejected every planted fault.

Not run: a rebuild of release 1.1 from a clean checkout and the sign-off with
``--release``.
