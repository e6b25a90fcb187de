release_1_6: six levels with the ring channel's keep time, from a clean checkout
================================================================================

Release 1.6 keeps a held ring result for its owner for 15 ``ring_clk``
edges at every level, as a functional ECO on each level's routed layout of
release 1.5 (run record eco_release_1_6), with the bench's shared-channel
cases (run record bench_1_6). Commit ``ad50b8e`` was cloned into an empty
folder beside the locked limits, with ``build/`` a link to an empty cache
folder and an empty ``HOME``, on the machine of 15 threads, and this was run
in the clone, with the layout stages at their default of 8 threads::

   make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12

Later commits change records, documents, the early pulse test (outside the
sign-off) and one option of the copies' patch command, which writes no
backup files now.

CI ran on a clean clone of ``b20f6af`` (empty ``HOME``, ``--no-install``):
47 of 47 steps passed in 642 s, the four release 1.6 patch proofs among them.

A first clean run
-----------------

The first clean run, of commit ``5d065d4``, built every layout and stopped
at the first check of each level's sign-off::

   cmp build/checks_16a/power_sources.toml  || { echo "r16-a-power-sources: the grid differs from the start's"; exit 1; }
   cmp: EOF on - which is empty

The sign-off targets took the name of the committed feed points when the
release file was read, before the Makefile sets it. Commit ``ad50b8e`` takes
it when the recipe runs; the run was stopped and made again from a clean
clone of that commit, below.

Verdicts
--------

``make signoff`` took 7,779 s and exited 0. It built every level from
synthesis on, the release 1.1 and 1.5 ECOs and the release 1.6 ECOs
included, and signed each off with its own checks::

   A:        SIGNOFF PASS mbisr: 30 passed; not applicable: rebuilt, levels, faults, record
   B:        SIGNOFF PASS mbisr_revb: 30 passed; not applicable: rebuilt, levels, faults, record
   A1:       SIGNOFF PASS mbisr_a1: 30 passed; not applicable: rebuilt, levels, faults, record
   B1:       SIGNOFF PASS mbisr_b1: 30 passed; not applicable: rebuilt, levels, faults, record
   compact:  SIGNOFF PASS mbisr_compact: 30 passed; not applicable: rebuilt, levels, faults, record
   fast:     SIGNOFF PASS mbisr_fast: 30 passed; not applicable: rebuilt, levels, faults, record

The six final DEFs of the clean clone are the same byte for byte as those
built in the working tree for run record eco_release_1_6. Every own check
passed at every level: scan shift through the eight chains
(the ring clock's chain holds 110 flops now, 106 before), the reset check on
RTL and netlist, the core clock report, the floorplan and scan check, the
grid's feed points, the proof of mutant 19 on each changed RTL and the
proof of each final netlist against its changed RTL. ``signoff/pending`` is
empty. A and the compact derivative now have a ``frozen`` check too, against
their release 1.5 layouts.

.. list-table::
   :header-rows: 1

   * - level
     - setup, func and shift, ss (ns)
     - hold, func and shift, ff (ns)
     - cells touched (added, resized, moved), removed
     - mutants, all and control
     - bench run time (s)
   * - A
     - +1.211, +1.175
     - +0.106, +0.077
     - 55 (55, 0, 0), 13
     - 86.7%, 100%
     - 19.8
   * - B
     - +0.809, +0.868
     - +0.102, +0.079
     - 56 (55, 0, 1), 13
     - 90.0%, 100%
     - 21.4
   * - A1
     - +0.877, +0.848
     - +0.064, +0.063
     - 52 (51, 0, 1), 14
     - 93.3%, 100%
     - 27.5
   * - B1
     - +0.895, +0.887
     - +0.064, +0.064
     - 53 (51, 0, 2), 14
     - 93.3%, 100%
     - 21.4
   * - compact
     - +0.561, +0.324
     - +0.097, +0.097
     - 64 (62, 1, 1), 13
     - 90.0%, 100%
     - 31.6
   * - fast
     - +0.433, +0.190
     - +0.094, +0.094
     - 254 (252, 0, 2), 14
     - 93.3%, 100%
     - 34.0

Coverage was 100% of lines and branches at every level. The mutants are the
command's draw on the changed RTL, which differs from release 1.5's, so the
figures moved (A from 90.0% to 86.7%, 26 of 30); every level is over the
85% and 70% bars by the bench alone. The compact's shift setup rose from
+0.250 to +0.324 ns; its path is the recovery of ``rst_n`` as before. The
bench's run time is the command's ``rtl_simulation_s`` on a machine running
the sign-off at 12 jobs; the compact's 31.6 s and the grade's 34.0 s are over
the 30 s aimed for and under the command's 40 s.

The grade's ECO touched 254 cells where the others touched 52 to 64. After
the edit its own routed repair counted four limit misses where release 1.5
had none, so it ran: design repair found one slew violation and mended it
with one buffer, and the timing repair, which pads every endpoint within its
0.03 ns hold margin, added 191 hold buffers (``build/mbisr_16fast/logs/
repair.log``). Its hold at ff went from +0.098 to
+0.094 ns; its setup figures are those of release 1.5.

Ring clock
----------

The new registers are sinks of the ring clock. The sign-off's ``clocks``
check on each start layout (``signoff run ... --only clocks -j 3`` with the
release 1.5 configuration) and in the release 1.6 run, at ss:

.. list-table::
   :header-rows: 1

   * - level
     - ring clock mean arrival, start and ECO (ns)
     - ring clock registers about their mean, start and ECO (ps)
     - registers
   * - A
     - 1.323, 1.323
     - 151, 153
     - 99, 103
   * - B
     - 1.323, 1.325
     - 151, 152
     - 99, 103
   * - A1
     - 1.325, 1.327
     - 152, 150
     - 99, 103
   * - B1
     - 1.324, 1.327
     - 153, 149
     - 99, 103
   * - compact
     - 1.167, 1.177
     - 81, 79
     - 99, 103
   * - fast
     - 1.396, 1.396
     - 69, 69
     - 99, 103

The limit on the ring clock registers is 1.2 ns. The core clock figures are
in run record eco_release_1_6: the ECO left them as they were, to the
picosecond but at the grade.

Release runs
------------

``signoff run signoff/NAME.toml --release -j 12 --out build/release/NAME`` in
the same clone, one level at a time::

   A:        SIGNOFF PASS mbisr: 31 passed; not applicable: rebuilt, levels, faults (1,106 s)
   B:        SIGNOFF PASS mbisr_revb: 31 passed; not applicable: rebuilt, levels, faults (1,170 s)
   A1:       SIGNOFF PASS mbisr_a1: 31 passed; not applicable: rebuilt, levels, faults (1,298 s)
   B1:       SIGNOFF PASS mbisr_b1: 31 passed; not applicable: rebuilt, levels, faults (1,295 s)
   compact:  SIGNOFF PASS mbisr_compact: 31 passed; not applicable: rebuilt, levels, faults (1,047 s)

The speed grade's ``--release`` run was not made: it would have ended after
the time set for this release's landing, and was stopped before it started.

Hand-off views
--------------

``make r16-handoff`` wrote and read back the views of the six release 1.6
layouts in the working tree, on the same layouts (files of ``b20f6af``):
``HANDOFF revision a PASS`` and likewise for b, a1, b1, compact and fast,
with B and B1 held to A's abstract of release 1.6. It was not repeated in
the clean clone.

Figures record
--------------

``--record`` wrote ``runs/signoff.csv`` anew for all six levels, since every
level's layout changed.
