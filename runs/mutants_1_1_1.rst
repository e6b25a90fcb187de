mutants_1_1_1: the proof of mutant 19, a fault of the sign-off command
=====================================================================

CI failed on the clean checkout of commit ``6ef3f3b``: its ``coverage-mutants``
step (``make test-mutants``, revision A's configuration at 4 jobs) gave 25
of 30 on the draw over all modules, because the sign-off's proof of mutant 19
ended undecided. Every other step passed. This record gives the runs that
followed, the cause, and what now stands in for that proof.

The mutant
----------

Mutant 19 of the draw over all modules is ``u_ana0.row_two_hit`` stuck at 0
in ``row_total_two`` (``rtl/mbisr_analyzer.sv`` line 316). It changes no
output: ``row_total_two`` is used only with one spare column left, and
settling commits every row with two fails before the next record is applied
(specification, Settling), so ``row_two_hit`` is 0 whenever a record is
applied (``runs/mutants_1_0_1.rst``). The sign-off replaces it when its own
proof shows this; otherwise it counts as a survivor. The other survivors of
the draw (2, 9, 18 and 33) can be caught by no sequence at the ports
(``runs/mutants_1_0_1.rst``), so the bar of 26 of 30 is met exactly when
that proof ends in time.

For revisions A1 and B1 the reason given there for survivor 9
(``u_ring.u_ack_sync.first_stage`` never reset) no longer holds as written,
because release 1.1 allows ring resets of any length down to 0.6 ns. It was
worked through again by reading the RTL, not by simulation: after a ring
reset that falls while the core's acknowledge is high, the mutant can show
the old acknowledge for one ``ring_clk`` cycle after the reset ends. The
ring side then drops a request raised at that edge after one cycle, but the
request has been high for a whole ``ring_clk`` period, at least two ``clk``
periods, so the core still takes and performs it, and its result is ready
before the next frame can collect it. Only the frame in which OK arrives
moves, which the interface leaves free. The sign-off's runs below show 9
surviving the release 1.1 bench, ``test=short_resets`` included.

The cause
---------

The command's proof runs under a fixed limit of 20 s of CPU
(``prlimit --cpu=20`` in ``mutants/proofs/proof19.log.cmd``). The help of the
command says that ``patience`` multiplies every tool's time-out, and the
configurations set ``patience = 2`` for that reason, but the limit stayed at
20 s with ``patience`` 1, 2 and 4 (runs ``p1``, ``a_j4_p2`` and ``a_j12``
below). On this design the proof takes about that long even with nothing
else running: 21.4 s from the start of its command to the end of its log at
1 job, where it finished. Whether it finishes therefore varies from run to
run, at any number of jobs.

Runs
----

All on commit ``6ef3f3b`` with the changes of this record in the working
tree, on the machine of 15 threads, one run at a time::

   signoff run signoff/CONFIG.toml --only lock,design,coverage,mutants -j JOBS --out DIR

.. list-table::
   :header-rows: 1

   * - run
     - configuration
     - jobs
     - ``patience``
     - CPU limit of the proof
     - proof of 19 (s, command to log)
     - draw over all modules
     - mutants check
   * - ``a_j12``
     - A
     - 12
     - 4
     - 20 s
     - undecided (18.4)
     - 25 of 30
     - fail
   * - ``p1``
     - A, as a copy with ``patience = 1``
     - 4
     - 1
     - 20 s
     - undecided (16.6)
     - 25 of 30
     - fail
   * - ``a_j1``
     - A
     - 1
     - 2
     - 20 s
     - proved (21.4)
     - 26 of 30
     - pass, 1,022 s
   * - ``a_j4_p2``
     - A, ``make test-mutants`` with the pending row below
     - 4
     - 2
     - 20 s
     - proved
     - 26 of 30
     - pass, 272 s, with the note that nothing fails under the row
   * - ``a_j12_p2``
     - A, ``make test-mutants SIGNOFF_JOBS=12`` with the row
     - 12
     - 2
     - 20 s
     - proved (16)
     - 26 of 30
     - pass, 153 s, with the same note
   * - ``a1_j4``
     - A1
     - 4
     - 2
     - 20 s
     - proved (15.7)
     - 26 of 30
     - pass, 317 s, with the note
   * - ``b1_j4``
     - B1
     - 4
     - 2
     - 20 s
     - proved (15.4)
     - 26 of 30
     - pass, 315 s, with the note
   * - ``b_j4``
     - B
     - 4
     - 2
     - 20 s
     - proved (18.0)
     - 26 of 30
     - pass, 293 s, with the note
   * - ``a_j15``
     - A
     - 15
     - 2
     - 20 s
     - proved
     - 26 of 30
     - pass, 157 s, with the note

The runs ``a_j12`` and ``p1`` were the first two of this record, about ten
minutes apart; the later seven all finished the proof, so the load alone
does not decide it. The survivors were 2, 9, 18 and 33 (all) and 91 and 107
(control) in every run, with mutant 19 among them where its proof ended
undecided, and the control draw gave 18 of 20 in every run.

With the earlier runs of ``runs/release_1_1.rst`` (none of four at 12 jobs,
six of eight at 4) and CI's on ``6ef3f3b`` (undecided), the proof has
finished in 13 of the 22 runs of release 1.1's record, CI's run on
``6ef3f3b`` and this record.

What stands in
--------------

The fault is the command's, so its item stays open in ``signoff/pending``
under a reason that starts with ``tool:``, and the smallest own check stands
in for the proof:

- ``signoff/pending``: ``mbisr*:mutants:all``, for all four configurations.
  Where the proof ends undecided, the check's failure is listed as open and
  the verdict is OPEN (PARTIAL for ``--only``), never PASS; ``make signoff``
  accepts only PASS, and ``--release`` fails. Where it finishes, the command
  passes the check and notes that nothing fails under the row.
  This was tried once with a temporary configuration (not kept) whose
  design check fails: under a ``tool:`` row the check showed OPEN and the
  run ended PARTIAL with exit 0; over a passing check such a row gives only
  a note.
- ``make check-mutant19`` (``flow/checks.mk``): ``scripts/mutant_copy.py``
  copies the RTL with the mutant's change in ``u_ana0`` alone (a copy of the
  analyzer module under another name, which only that instance uses).
  Synthesis builds the copy; the equivalence checker proves the netlist
  equal to the copy, and then to the RTL as written, in the mode of the
  project's other equivalence proofs. Both proofs take seconds.
- ``make check-mutant19-fault`` makes instead a change that a ring read of
  the ID register shows (``data_next = ~RING_ID``), and must see the second
  proof end as not equivalent (exit 1). It does.
- ``make release11-check-mutant19`` and ``release11-check-mutant19-fault`` do
  the same on release 1.1's changed RTL, for A1 and B1.
- ``make signoff`` runs ``check-mutant19`` with the own checks of A and B,
  and ``release11-check-mutant19`` with those of A1 and B1; CI runs all four
  targets.

A change at the same place that does alter the behaviour, ``row_total_two``
without its ``row_found & any_new`` term, was also tried once by hand
(``make check-mutant19 MUTANT19_DIR=build/checks/probe1 EQUIV_WALL=300``
with that change): the checker found no relation between the registers
within its budget and ended with no answer (exit 2), and the check failed.
So the proof of mutant 19 does not come from the mode of the proof alone.

Other draws, revision A1
------------------------

The command's draw for the bar holds no mutant of release 1.1's new logic.
Three other draws of revision A1 were run to look for some
(``signoff run signoff/mbisr_a1.toml --only design,mutants --seed N -j 4``,
each in a folder of its own, after the runs above). A mutant counts as new
logic where its line is one that the release 1.1 patch adds or changes.

.. list-table::
   :header-rows: 1

   * - seed
     - all
     - control
     - new logic drawn
     - time
   * - 1
     - 22 of 30, open under the row (fails the bar)
     - 17 of 20
     - none
     - 346 s
   * - 2
     - 26 of 30
     - 17 of 20
     - 2, both caught: the decode of the peak fill registers in the ring
       node's read data (``test=table_full``) and a bit of the core-flag
       count's increment (``test=short_resets``)
     - 277 s
   * - 3
     - 26 of 30
     - 19 of 20
     - none
     - 229 s

The draw of seed 1 misses the bar by four. Its eight survivors over all
modules are all in the analyzers' table logic (``rtl/mbisr_analyzer.sv``
lines 107, 280, 330, 382, 383, 451, 505 and 810), and its three control
survivors too (lines 231, 311 and 850). None of them was worked through;
whether a sequence at the ports catches them is open. The seeds' survivors
are listed in each run's ``mutants/mutants.csv``, which is not kept.

Weaknesses
----------

- Another draw of the same design, seed 1 above, falls to 22 of 30, all on
  the analyzers' table logic. The bench's margin on that logic is thin, and
  the bar is met on the command's own draw only.

- The row covers the whole ``all`` item of ``mutants``. While it stands, a
  draw that falls to 25 of 30 for another reason (a new survivor) also shows
  as open and not as failed: the figure and the list of survivors in the
  check's output must be read. The control draw is not under the row.
- The own proof shows the mutated netlist equal to the RTL in the project's
  equivalence mode, in which the reference may start in any state, and not
  from the command's start of zeros. The two are not the same in general;
  that they agree for this mutant rests on the argument in section The
  mutant, which was read and not proved.
- The limit of 20 s was read from the command's logged command lines; the
  help gives "about a minute" for an undecided proof.

Whole sign-off, run ``signoff_1_1_1``
-------------------------------------

Commit ``a9f5361``, cloned into an empty folder beside the locked limits (so
``lock`` compared them), with an empty ``build/`` and an empty HOME:
``make signoff`` at the default of 4 sign-off jobs rebuilt all four
revisions, A and B from synthesis and A1 and B1 by their ECO, and signed
each off with its own checks, in 4,827 s (exit 2)::

   A:   SIGNOFF PASS mbisr: 30 passed; not applicable: frozen, rebuilt, levels, faults
   B:   SIGNOFF OPEN mbisr_revb (not signed off): 30 passed; open: mutants; not applicable: rebuilt, levels, faults
   A1:  SIGNOFF PASS mbisr_a1: 31 passed; not applicable: rebuilt, levels, faults
   B1:  SIGNOFF OPEN mbisr_b1 (not signed off): 30 passed; open: mutants; not applicable: rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - revision
     - proof of 19 (s, command to log)
     - draw over all modules
     - mutants check (s)
   * - A
     - proved (19.9)
     - 26 of 30
     - 1,026
   * - B
     - undecided (19.1)
     - 25 of 30, open under the row
     - 1,060
   * - A1
     - proved (18.4)
     - 26 of 30
     - 1,118
   * - B1
     - undecided (21.2)
     - 25 of 30, open under the row
     - 1,188

Every other check passed in all four, ``record`` included, so the figures
equal those of ``runs/signoff.csv``, which did not change. Every own check
passed on every layout: scan shift through every chain, the four-state
reset check on RTL and netlist, the clock report (6,052 registers for A and
B, 6,096 for A1 and B1, within 3.5 ns and 0.6 ns at every corner), the
floorplan and scan check with each revision's pin order (and B's fault copy
rejected), and the proof of mutant 19 (``check-mutant19`` for A and B,
``release11-check-mutant19`` for A1 and B1). ``make signoff`` exits 2
because B and B1 are OPEN, not PASS. With this run and the two below the proof has
finished in 16 of the 28 runs counted in this record.

In the same clone, ``signoff run signoff/mbisr_a1.toml --release -j 4`` and
then the same for B1::

   --release, A1:  SIGNOFF PASS mbisr_a1: 31 passed; not applicable: rebuilt, levels, faults
   --release, B1:  SIGNOFF FAIL mbisr_b1 (not signed off): 30 passed; failed: mutants; not applicable: rebuilt, levels, faults

In A1's (1,252 s) the proof of 19 finished (19.9 s) and ``mutants`` passed
with the note on the row, so a ``tool:`` row under which nothing fails does
not stop a release. In B1's (1,279 s) the proof ended undecided, 25 of 30,
and at a release an open item fails the run; the proof's log was empty, 4.2
s after its command was written. ``record`` compared 17 figures and passed
in both. B1 was not run again.

CI
--

``.ci/run --no-install`` on a clean clone of commit ``a9f5361`` with an
empty HOME, on this machine: all 26 steps passed in 793 s. In
``coverage-mutants`` (311 s) the command's proof of mutant 19 finished and
the check passed with the note on the row. ``mutant19-proof`` took 16 s,
``mutant19-proof-fault`` 47 s, and the same two on the changed RTL 17 s and
46 s.
