release_1_3: all five levels from a clean checkout, also with ``--release``
===========================================================================

Release 1.3 is commit ``25cd50a``. It changes the bench, the model, the
case folders, the release 1.1 bench patch and the documents, and no RTL,
layout script or release 1.1 RTL patch: the boot's cycles are specified and
checked to the cycle, thirteen cases with their pattern in the last slot run
after ``table_full``, and each level has a design file that names its own
constraints. The commit was cloned into an empty folder that had the locked
limits beside it (so the ``lock`` check ran), with ``build/`` a link to an
empty cache folder and an empty ``HOME``, on the machine of 15 threads.
These commands were run in the clone, in this order, with the layout stages
at their default of 8 threads::

   make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=4                                  # 6,957 s, exit 0
   signoff run signoff/NAME.toml --release -j 4 --out build/release/NAME               # each level in turn, exit 0

Other runs used the machine during part of ``make signoff``: until about an
hour into it, the seed draws and the hand-made mutants of the survivor
record mutants_1_3 (6 and 3 jobs), and for 18 minutes CI on a clean clone
of ``5872021`` (``.ci/run --no-install`` at ``THREADS=4``, empty ``HOME``),
which passed its 32 steps in 1,088 s.

``make signoff`` built every level from synthesis on: revision A to GDS,
revision B's ECO, the patched copy of the RTL and bench with the synthesis
and patch of release 1.1, the ECO of A1 and B1, and the compact derivative
from its own synthesis to GDS. It then ran the five sign-offs, each followed
by its own checks. Every ``--record`` run wrote figures equal to those in
``runs/signoff.csv``, which did not change (``git status`` of the clone was
clean after the run), so the five layouts came out as recorded before.

Verdicts
--------

::

   make signoff:
     A:        SIGNOFF PASS mbisr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
     B:        SIGNOFF PASS mbisr_revb: 30 passed; not applicable: rebuilt, levels, faults, record
     A1:       SIGNOFF PASS mbisr_a1: 30 passed; not applicable: rebuilt, levels, faults, record
     B1:       SIGNOFF PASS mbisr_b1: 30 passed; not applicable: rebuilt, levels, faults, record
     compact:  SIGNOFF PASS mbisr_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   --release (run time):
     A:        SIGNOFF PASS mbisr: 30 passed; not applicable: frozen, rebuilt, levels, faults            (1,159 s)
     B:        SIGNOFF PASS mbisr_revb: 31 passed; not applicable: rebuilt, levels, faults          (1,218 s)
     A1:       SIGNOFF PASS mbisr_a1: 31 passed; not applicable: rebuilt, levels, faults            (1,403 s)
     B1:       SIGNOFF PASS mbisr_b1: 31 passed; not applicable: rebuilt, levels, faults            (1,304 s)
     compact:  SIGNOFF PASS mbisr_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults   (1,072 s)

``lock`` passed in every run and ``signoff/pending`` is empty. In the
``--release`` runs ``record`` compared 16 or 17 figures per level with
``runs/signoff.csv`` and passed at every level. This is the first run that
gives SIGNOFF PASS at every level at once. The five ``--release`` runs took
6,156 s together, one after the other.

The proof of mutant 19 decided differently from run to run, and the bar
held either way. In the ``--release`` runs it was cut off at B and B1 (26
of 30 at B with 2, 9, 18 and 19 left; 27 of 30 at B1 with 2, 9 and 19) and
finished at A (27 of 30), A1 and the compact derivative (28 of 30).
In ``make signoff`` it finished at A, B, B1 and the compact derivative and
was cut off at A1, where the draw still gave 27 of 30 with mutant 19
counted as a survivor:


.. list-table::
   :header-rows: 1

   * - level
     - all
     - survivors
     - control
     - ``mutants`` check (s)
   * - A
     - 27 of 30 (2 proved equivalent, 19 among them)
     - 2, 9, 18
     - 20 of 20
     - 1,221
   * - B
     - 27 of 30 (the same)
     - 2, 9, 18
     - 20 of 20
     - 1,197
   * - A1
     - 27 of 30 (proof of 19 undecided)
     - 2, 9, 19
     - 20 of 20
     - 1,230
   * - B1
     - 28 of 30 (19 proved)
     - 2, 9
     - 20 of 20
     - 1,403
   * - compact
     - 28 of 30 (19 proved)
     - 2, 9
     - 20 of 20
     - 1,054

The bench's run time (the command's ``rtl_simulation_s``, the sum of the
runs' times) was 23.9 s at A, 19.5 s at B, 28.1 s at A1, 26.8 s at B1 and
28.0 s at the compact derivative in ``make signoff``, and 19.1, 19.4, 28.2,
27.3 and 24.0 s in the ``--release`` runs, under the 30 s that the project
allows and the command's 40 s. On an idle machine, at one job, we measured 27.3 s
for the frozen bench and 35.9 s for the release 1.1 bench on the commit
before the last four cases (runs ``benchtime-a`` and ``benchtime-a1``, not
recorded), so the figure moves with the machine's state by more than the
margin: the 30 s was met in these runs, not on every run.

Own checks
----------

Every own check passed on all five layouts: the scan shift through every
chain (``SCAN PASS`` five times), the four-state reset check on RTL and
netlist, the clock report at ss, tt and ff (``6052 registers`` at A and B,
``6096`` at A1, B1 and the compact derivative, all within 3.5 ns and 0.6 ns
and the port registers within 0.5 ns of their mean), the power feed points
against ``signoff/mbisr_power.toml`` and the compact's own file, the
floorplan and scan check (14,714, 16,326, 14,802, 16,414 and 14,807 items,
none failed) with the fault tests of revision B and the compact derivative
(every planted fault caught), and the proof of mutant 19 on the frozen RTL
(twice) and on the release 1.1 RTL (three times).

Release 1.1 bench on the frozen RTL
-----------------------------------

The bench patch was applied to the bench of ``25cd50a`` and run on a copy
of the design with the frozen RTL in place of the patched RTL (a scratch
build with the simulator, as ``scripts/hand_mutants.py`` builds). Every one
of its 12 runs failed, as the patch requires; the first error of each::

   test=ring:          ID answered {... data 0x4d420001}
   test=resets,...:    access after a core and ring reset of 0.6 ns at sweep point 0 answered 1 with 0x00000004, not error
   test=short_resets:  access after a core reset of 0.6 ns at sweep point 0 answered 1 with 0x00000004, not error
   the nine others:    read of 0x008 answered 3, expected 1

On the patched RTL the same bench passed 16 of 16 items in every A1, B1
and compact sign-off above.

Figures
-------

From the ``make signoff`` runs. Hold at ss is the least of both modes; the
port slack is the least output setup slack of the test ports at ss in the
``func`` mode, from the command's timing table (``timing/func/ss_100C_1v60/sta.tsv``).

.. list-table::
   :header-rows: 1

   * - level
     - setup, ``func`` and ``shift``, ss (ns)
     - hold, ff and ss (ns)
     - test-port outputs, ss (ns)
     - lines, branches
     - static drop
     - die (um2)
   * - A
     - +1.211, +1.174
     - +0.077, +0.391
     - +5.016 (``tp2_wdata[31]``)
     - 100%, 100%
     - 0.28%
     - 3,994,671
   * - B
     - +0.809, +0.867
     - +0.079, +0.391
     - +3.761 (``tp2_wdata[31]``)
     - 100%, 100%
     - 0.29%
     - 3,994,671
   * - A1
     - +0.877, +0.847
     - +0.063, +0.382
     - +5.021 (``tp2_wdata[31]``)
     - 100%, 100%
     - 0.29%
     - 3,994,671
   * - B1
     - +0.895, +0.886
     - +0.063, +0.379
     - +3.767 (``tp2_wdata[31]``)
     - 100%, 100%
     - 0.29%
     - 3,994,671
   * - compact
     - +0.561, +0.250
     - +0.096, +0.381
     - +4.097 (``tp3_sel[21]``)
     - 100%, 100%
     - 0.41%
     - 2,996,003

A's test-port output slack reads +5.016 ns here against the +4.914 ns that
run record eco_revb gives for run ``signoff_a2``; B's agrees with that
record (+3.761 ns). The layouts did not change (the ``record`` figures
agree), so the older A figure came from another report, which we did not
find again. The README now gives the figures of this run.

Not done
--------

- The hand-off views were not rebuilt in this clone.
- No seed draw was run in the clone; the seed draws of the survivor record
  mutants_1_3 ran on the working tree of the same bench.
