release_1_4: six levels from a clean checkout
=============================================

Release 1.4 is commit ``81627b5``. It adds the 100 MHz speed grade
(``mbisr_fast``) and runs CI in parallel chains; the five released levels'
RTL, constraints as read at 12.5 ns, layout scripts and sign-off
configurations are unchanged. The commit was cloned into an empty folder
beside the locked limits (so the ``lock`` check ran), with ``build/`` a link
to an empty cache folder and an empty ``HOME``, on the machine of 15
threads, and this was run in the clone, with the layout stages at their
default of 8 threads::

   make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=6

Before it, CI ran on a clean clone of the same commit (``.ci/run
--no-install``, empty ``HOME``): 42 of 42 steps passed in 449 s, against the
limit of 1,200 s and the aim of 900 s.

Verdicts
--------

``make signoff`` took 8,050 s and exited 2, because the speed grade's
verdict is OPEN. It built every level from synthesis on and signed each off
with its own checks::

   A:        SIGNOFF PASS mbisr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   B:        SIGNOFF PASS mbisr_revb: 30 passed; not applicable: rebuilt, levels, faults, record
   A1:       SIGNOFF PASS mbisr_a1: 30 passed; not applicable: rebuilt, levels, faults, record
   B1:       SIGNOFF PASS mbisr_b1: 30 passed; not applicable: rebuilt, levels, faults, record
   compact:  SIGNOFF PASS mbisr_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   fast:     SIGNOFF OPEN mbisr_fast (not signed off): 25 passed; open: bench, coverage, mutants, gatesim; ...

Every ``--record`` run wrote figures equal to those in ``runs/signoff.csv``
(``git status`` of the clone was clean afterwards), so the five released
layouts came out as before and the speed grade's layout as in run
``signoff_fast``. The speed grade's open items are the rows of
``signoff/pending`` (run record fast_bench).

.. list-table::
   :header-rows: 1

   * - level
     - setup, hold (ns)
     - mutants, all and control
     - bench run time (s)
   * - A
     - +1.174, +0.077
     - 86.7%, 100%
     - 22.1
   * - B
     - +0.809, +0.079
     - 86.7%, 100%
     - 22.4
   * - A1
     - +0.847, +0.063
     - 90.0%, 100%
     - 28.1
   * - B1
     - +0.886, +0.063
     - 90.0%, 100%
     - 27.9
   * - compact
     - +0.250, +0.096
     - 90.0%, 100%
     - 27.8
   * - fast
     - +0.190, +0.097
     - open (two bench runs fail)
     - 25.4

Every own check passed at every level: the scan shift (``SCAN PASS`` six
times), the reset check on RTL and netlist, the clock report at ss, tt and
ff, the floorplan and scan check (14,714, 16,326, 14,802, 16,414, 14,807 and
14,823 items, none failed) with the fault tests of revision B, the compact
derivative and the speed grade, the power feed points, the proof of mutant
19 five times, and the speed grade's final netlist proved equal to its RTL.

The hand-off targets were then run in the same clone: ``make handoff``,
``handoff-11``, ``handoff-compact`` and ``handoff-fast`` each ended with
``HANDOFF revision NAME PASS`` for A, B, A1, B1, the compact derivative and
the speed grade (87, 82, 18 and 41 s; the compact's first attempt was
stopped in its first stage and run again).

Release runs
------------

After the hand-off targets, the command was run with ``--release`` at each
of the six levels in the same clone, one after the other, at 6 jobs::

   signoff run signoff/NAME.toml --release -j 6 --out build/release/NAME

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - run time (s)
   * - A (``mbisr``)
     - SIGNOFF PASS: 30 passed
     - 1,085
   * - B (``mbisr_revb``)
     - SIGNOFF PASS: 31 passed
     - 1,117
   * - A1 (``mbisr_a1``)
     - SIGNOFF PASS: 31 passed
     - 1,146
   * - B1 (``mbisr_b1``)
     - SIGNOFF PASS: 31 passed
     - 1,206
   * - compact (``mbisr_compact``)
     - SIGNOFF PASS: 30 passed
     - 931
   * - fast (``mbisr_fast``)
     - SIGNOFF FAIL: 26 passed; failed: bench, coverage, mutants, gatesim
     - 1,069

The six runs took 6,554 s together. In each the ``record`` check compared
the run's figures with ``runs/signoff.csv`` and passed (16 or 17 items), so
the layouts and figures are those of the ``make signoff`` above. The five
released levels pass the release bars as at release 1.3; ``mutants`` passed
at all five (2 of 2 items), and the bench passed all its runs (15 at A
and B, 16 at the others).

The speed grade fails under ``--release`` where ``make signoff`` gave OPEN,
because the release bars read no pending rows. Its failures are exactly the
rows of ``signoff/pending``: the bench's ``test=ring`` (the access after a
27 ns core reset answered OK at 173,907.065 ns) and ``test=short_resets``
(Verilator's missed time slot), the same two runs on the synthesized and
final netlists in ``gatesim``, and ``coverage`` and ``mutants``, which end
in an error because ``test=ring`` fails with no mutant on. Every other check
of the grade passed, the layout, timing, electrical, drop, DRC and LVS
checks among them. So release 1.4 ships five signed-off levels and the
speed grade as a layout that meets every physical and timing limit but not
the locked bench (run record fast_bench).

Later commits
-------------

Commits after ``81627b5`` change documents, the speed grade's pending rows'
wording, and add ``make fast-bench-trials`` (run record fast_bench, section
Trials), which reads the grade's source copy and changes no layout, RTL,
constraint or sign-off configuration.
CI on a clean clone of ``c8b569e`` (``.ci/run --no-install``, empty
``HOME``), with the trials and their fault test as two more steps: 44 of 44
steps passed in 494 s.
