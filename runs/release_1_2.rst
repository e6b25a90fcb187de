release_1_2: all five levels from a clean checkout, and the compact derivative with ``--release``
==================================================================================================

Release 1.2 is commit ``8d0789d``. It keeps the frozen RTL, bench and layout
scripts of revisions A and B, the release 1.1 patches and ECO of A1 and B1,
and adds the compact derivative: its flow in ``flow/mbisr_compact`` and
``flow/compact.mk``, its constraints, its sign-off configuration, its own
checks, hand-off views and CI steps (``flow/compact_checks.mk``). The commit
was cloned into an empty folder that had the locked limits beside it (so the
``lock`` check ran), with ``build/`` a link to an empty cache folder and an
empty ``HOME``, on a machine of 15 threads. CI on another clean clone of the
same commit (``.ci/run --no-install`` at ``THREADS=4``, empty ``HOME``) ran at
the same time. These commands were run in the clone, in this order, with the
layout stages at their default of 8 threads:

::

   make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=4                                  # 5,998 s, exit 2
   signoff run signoff/mbisr_compact.toml --release -j 4 --out build/release/mbisr_compact   # 906 s, exit 0
   make handoff-compact && make handoff-check-fault-compact                           # 56 s, exit 0

``make signoff`` built every level from synthesis on: revision A to GDS,
revision B's ECO, the patched copy of the RTL and bench with the synthesis
and patch of release 1.1, the ECO of A1 and B1, and the compact derivative
from its own synthesis to GDS. It then ran the five sign-offs, each followed
by its own checks. Every ``--record`` run wrote figures equal to those in
``runs/signoff.csv``, which did not change, so the five layouts came out
as recorded before: A, B, A1 and B1 as in run ``signoff_1_1_1`` and the
compact derivative as in run ``signoff_compact``.

Verdicts
--------

::

   make signoff:
     A:        SIGNOFF PASS mbisr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
     B:        SIGNOFF PASS mbisr_revb: 30 passed; not applicable: rebuilt, levels, faults, record
     A1:       SIGNOFF OPEN mbisr_a1 (not signed off): 29 passed; open: mutants; not applicable: rebuilt, levels, faults, record
     B1:       SIGNOFF PASS mbisr_b1: 30 passed; not applicable: rebuilt, levels, faults, record
     compact:  SIGNOFF PASS mbisr_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   --release, compact:
               SIGNOFF PASS mbisr_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults

``lock`` passed in every run. In the ``--release`` run ``record`` compared 16
figures with ``runs/signoff.csv`` and passed. A1's open item is the
``mutants`` check alone, under the ``tool:`` row: its draw gave 25 of 30
because the command's proof of mutant 19 was cut off. The proof's command
line still carries ``prlimit --cpu=20`` at ``patience = 2``, and its log
ends after the bounded search, with no verdict. In the other runs (A, B, B1,
the compact derivative and its ``--release`` run) the proof finished (for the compact derivative
in 2.7 s of its last phase) and the draw gave 26 of 30, with only a note on
the row. ``make signoff`` exits 2 because A1 is not PASS.

Own checks
----------

Every own check passed on all five layouts: the scan shift through every
chain (``SCAN PASS`` five times), the four-state reset check on RTL and
netlist, the clock report at ss, tt and ff with the new limit on the port
registers' spread, the floorplan and scan check (14,714, 16,326, 14,802,
16,414 and 14,807 items, none failed) with the fault tests of revision B and
the compact derivative, and the proof of mutant 19 on the frozen RTL (twice)
and on the release 1.1 RTL (three times).

The compact derivative's floorplan fault test caught each of its 11 planted
faults for the stated reason, for example::

   compact-check-floorplan-fault: south_row_shifted caught: FAIL: 707 south pins off revision B's place, such as tp0_we (122.680 um on met2, not 119.780 um on met2), ...
   compact-check-floorplan-fault: upper_buffer_upright caught: FAIL: u_fbuf2.u_sram is placed N, not MX
   compact-check-floorplan-fault: die_area caught: FAIL: die area is 3061567 um2, over 3000000 um2

The hand-off views of the compact derivative were built and read back in
the same clone (``HANDOFF revision compact PASS``), and the fault test caught
all 8 planted faults. The views of A, B, A1 and B1 were not built again.

Figures
-------

.. list-table::
   :header-rows: 1

   * - level
     - setup, least over both modes (ns)
     - hold, ff (ns)
     - mutants, all
     - static drop
     - die (um2)
   * - A
     - +1.174
     - +0.077
     - 26 of 30
     - 0.28%
     - 3,994,671
   * - B
     - +0.809
     - +0.079
     - 26 of 30
     - 0.29%
     - 3,994,671
   * - A1
     - +0.847
     - +0.063
     - 25 of 30 (proof of 19 cut off)
     - 0.29%
     - 3,994,671
   * - B1
     - +0.886
     - +0.063
     - 26 of 30
     - 0.29%
     - 3,994,671
   * - compact
     - +0.250
     - +0.096
     - 26 of 30
     - 0.41%
     - 2,996,003

CI on the clean clone of ``8d0789d`` passed its 32 steps in 1,018 s, the six
compact steps among them (synthesis 7 s, placement 23 s, equivalence 5 s,
early sign-off 34 s, floorplan check 3 s and its fault test 28 s).

Not done
--------

- ``--release`` was run for the compact derivative only; A1 was not run
  again after its open ``mutants`` item.
- The views of A, B, A1 and B1 were not rebuilt in this clone.
- The seed-1 draw's survivors in the analyzers' table logic were not worked
  through, since the bench was locked for this release.
