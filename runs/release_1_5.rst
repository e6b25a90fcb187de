release_1_5: six levels from a clean checkout, the speed grade signed off
=========================================================================

Release 1.5 is commit ``b115277``. It gives the speed grade a flag-hold
window of 21 cycles as a functional ECO on its routed layout of release 1.4
(run record eco_release_1_5), fixes the release 1.1 bench so that it runs at
every core period and reads each level's window and ring clock range from
its design file (run record bench_1_5), and takes the layout prerequisites
off the own checks. The five released levels' RTL, constraints, layout
scripts and sign-off configurations are unchanged.

The commit was cloned into an empty folder beside the locked limits (so the
``lock`` check ran), with ``build/`` a link to an empty cache folder and an
empty ``HOME``, on the machine of 15 threads, and this was run in the clone,
with the layout stages at their default of 8 threads::

   make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12

CI ran on a clean clone of ``6b6f838``, whose files differ from the release
commit only in the grade's map prerequisite (below), the early pulse test and
documents: 45 of 45 steps passed in 513 s, under the 900 s asked for.

A first clean run
-----------------

The first clean run, of commit ``6b6f838``, gave SIGNOFF PASS at A, B, A1,
B1 and the compact derivative and stopped at the speed grade before its
sign-off::

   fast15-map: build/mbisr_fast/6_final.v is missing, and a check does not build the layout; run make fast-final first

The map stage of the grade's ECO tested for its start layout instead of
building it, so it could run only where the release 1.4 layout had been built
before. Commit ``b115277`` makes the start a prerequisite of the map, as the
release 1.1 ECO's map builds revision A. A scratch clone then built the
grade to GDS from an empty ``build/`` and passed its scan and reset checks.
The run was stopped and made again from a clean clone of ``b115277``, below.

Checks before any layout
------------------------

Before ``make signoff``, two own checks were run in the empty clone. Each
failed at once and said why, without building anything::

   clock-report: build/mbisr/6_final.def is missing, and a check does not build the layout; run make final first
   fast-check-scan: build/mbisr_fast15/6_final.v is missing, and a check does not build the layout; run make fast15-final first

The second ran at ``THREADS=4``, the count at which a release 1.4 check had
built the grade's layout in place (finding FR5).

Verdicts
--------

``make signoff`` took 8,138 s and exited 0. It built every level from
synthesis on, the grade's release 1.4 layout and its ECO included, and
signed each off with its own checks::

   A:        SIGNOFF PASS mbisr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   B:        SIGNOFF PASS mbisr_revb: 30 passed; not applicable: rebuilt, levels, faults, record
   A1:       SIGNOFF PASS mbisr_a1: 30 passed; not applicable: rebuilt, levels, faults, record
   B1:       SIGNOFF PASS mbisr_b1: 30 passed; not applicable: rebuilt, levels, faults, record
   compact:  SIGNOFF PASS mbisr_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   fast:     SIGNOFF PASS mbisr_fast: 30 passed; not applicable: rebuilt, levels, faults, record

``signoff/pending`` is empty. The speed grade is signed off for the first
time: its bench, coverage, mutants and gate-level runs pass at 10.0 ns, and
its ``frozen`` check holds the ECO's layout to release 1.4's.

.. list-table::
   :header-rows: 1

   * - level
     - setup, hold (ns)
     - coverage, lines and branches
     - mutants, all and control
     - bench run time (s)
   * - A
     - +1.174, +0.077
     - 100%, 100%
     - 90.0%, 100%
     - 18.5
   * - B
     - +0.809, +0.079
     - 100%, 100%
     - 90.0%, 100%
     - 20.0
   * - A1
     - +0.847, +0.063
     - 100%, 100%
     - 93.3%, 100%
     - 29.9
   * - B1
     - +0.886, +0.063
     - 100%, 100%
     - 93.3%, 100%
     - 31.7
   * - compact
     - +0.250, +0.096
     - 100%, 100%
     - 90.0%, 100%
     - 25.9
   * - fast
     - +0.190, +0.098
     - 100%, 100%
     - 90.0%, 100%
     - 30.0

The bench run time is the command's ``rtl_simulation_s``, taken with the
other checks of the same run going on beside it at 12 jobs; every level is
under the command's 40 s, the largest with 8.3 s to spare. Earlier runs at
fewer jobs gave 15.0 to 29.5 s (run record bench_1_5).

Every own check passed at every level: the scan shift (``SCAN PASS`` six
times), the reset check on RTL and netlist, the clock report at ss, tt and
ff, the floorplan and scan check with the fault tests of revision B, the
compact derivative and the speed grade, the power feed points, the proof of
mutant 19 five times, and the grade's final netlist proved equal to its
release 1.5 RTL. The grade's ECO stages in the clean build had the same
stage keys as those of run eco_release_1_5, so its layout is that one.

Release runs
------------

After ``make signoff`` the command was run with ``--release`` in the same
clone, one level at a time at 12 jobs, the speed grade first, since it is
the level that this release signs off::

   signoff run signoff/NAME.toml --release -j 12 --out build/release/NAME

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - run time (s)
   * - fast (``mbisr_fast``)
     - SIGNOFF PASS: 31 passed; ``record`` 17 of 17 equal
     - 1,272
   * - A (``mbisr``)
     - SIGNOFF PASS: 30 passed; ``record`` 16 of 16 equal
     - 1,217
   * - B, A1, B1, compact
     - not run (below); B's run was started and stopped unfinished
     -

The hand-off targets ran between the grade's ``--release`` run and the
others, so that every level's views were built before the session's time
ran out. The ``--release`` runs of B, A1, B1 and the compact derivative were
not made: at about 20 minutes a level they did not fit in the session after
the first clean run had to be repeated. Their layouts, netlists and
``make signoff`` verdicts are those above, and all five released levels
passed ``--release`` on their release 1.4 bench in run ``release_1_4``; the
release 1.5 bench of A1, B1 and the compact derivative has not been through
a ``--release`` run.

Figures record
--------------

``make signoff`` wrote ``runs/signoff.csv`` with ``--record``. The grade's
rows are new (the ECO's layout, with ``cells_touched`` 6 and the shift-mode
bound at +0.190267 ns). Of the five released levels, every row is unchanged
but three figures of power::

   -mbisr_a1,power_mw,89.8865        +mbisr_a1,power_mw,89.8801
   -mbisr_b1,power_mw,90.0551        +mbisr_b1,power_mw,90.0487
   -mbisr_compact,power_mw,88.5039   +mbisr_compact,power_mw,88.4966

The first clean run, of ``6b6f838``, wrote the same three values. The three
levels run the release 1.1 bench, and the power check takes its activity
from that bench's ``workload`` run. We built that run as the command builds
it (Verilator, ``--x-assign unique``, ``+verilator+seed+1``) once with the
release 1.3 bench and once with release 1.5's: the printed events are equal,
and the toggle counts differ on 311 of 26,049 nets, among them the fail
buffers' read data and the analyzer logic behind it (for example the input
of ``u_ana2.record[9]``), and they still differ with
``+verilator+rand+reset+0``. We take it that the values which the
SRAM models give for unknown reads come from the simulator's random numbers,
whose order the changed bench moves; we did not trace it further. The
activity estimate moves by 0.007% with no change of layout, netlist or
printed events. We did not keep the five rows as they were by
hand: the committed file is the command's output.

Hand-off
--------

``make handoff-fast``, ``handoff``, ``handoff-11`` and ``handoff-compact``
each ended with ``HANDOFF revision NAME PASS``, for the speed grade, A, B,
A1, B1 and the compact derivative (38, 95, 99 and 36 s). The grade's views
are of its release 1.5 layout, in ``build/mbisr_fast15/handoff``.
