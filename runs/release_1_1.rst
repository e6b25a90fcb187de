release_1_1: all four revisions from a clean checkout, and A1 and B1 with ``--release``
=========================================================================================

Release 1.1 is commit ``4b32dfe``. It keeps the frozen RTL, bench and layout
scripts of releases 1.0 and 1.0.1, and adds revisions A1 and B1: the RTL and
bench patches in ``eco/release_1_1``, their functional ECO on the released
layouts of revisions A and B, and their sign-off configurations. The commit
was cloned into an empty folder that had the locked limits beside it (so the
``lock`` check ran), with ``build/`` a link to an empty cache folder and an
empty ``HOME``, on a machine of 15 threads (``nproc``) with no other work
running but a few layout pictures of seconds each. These commands were run in the clone, in this order:

::

   make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12     # 5,087 s, exit 2
   signoff run signoff/mbisr_a1.toml --only lock,design,coverage,mutants -j 4 --out build/so-mut4-a1   # 342 s
   make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=4      # 4,816 s, exit 2
   signoff run signoff/mbisr_a1.toml --release -j 4 --out build/release/mbisr_a1     # 1,206 s
   signoff run signoff/mbisr_b1.toml --release -j 4 --out build/release/mbisr_b1     # 1,251 s
   signoff run signoff/mbisr_b1.toml --release -j 4 --out build/release/mbisr_b1_2   # 1,184 s

The first ``make signoff`` built everything from synthesis on: revision A
to GDS, revision B's ECO, the patched copy of the RTL and bench, the
synthesis and patch of release 1.1, and the ECO of A1 and B1 to GDS. It then
ran the four sign-offs and each one's own checks. The second one rebuilt no
stage, since every stage is keyed on the content of its inputs, and ran the
four sign-offs and own checks again with fewer jobs. In both, every
``--record`` run wrote figures equal to those in ``runs/signoff.csv``, which
did not change.

Verdicts
--------

::

   make signoff, SIGNOFF_JOBS=12:
     A:   SIGNOFF FAIL mbisr (not signed off): 28 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults, record
     B:   SIGNOFF FAIL mbisr_revb (not signed off): 29 passed; failed: mutants; not applicable: rebuilt, levels, faults, record
     A1:  SIGNOFF FAIL mbisr_a1 (not signed off): 29 passed; failed: mutants; not applicable: rebuilt, levels, faults, record
     B1:  SIGNOFF FAIL mbisr_b1 (not signed off): 29 passed; failed: mutants; not applicable: rebuilt, levels, faults, record
   make signoff, SIGNOFF_JOBS=4:
     A:   SIGNOFF PASS mbisr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
     B:   SIGNOFF PASS mbisr_revb: 30 passed; not applicable: rebuilt, levels, faults, record
     A1:  SIGNOFF PASS mbisr_a1: 30 passed; not applicable: rebuilt, levels, faults, record
     B1:  SIGNOFF FAIL mbisr_b1 (not signed off): 29 passed; failed: mutants; not applicable: rebuilt, levels, faults, record
   --release, A1:          SIGNOFF PASS mbisr_a1: 31 passed; not applicable: rebuilt, levels, faults
   --release, B1:          SIGNOFF FAIL mbisr_b1 (not signed off): 30 passed; failed: mutants; not applicable: rebuilt, levels, faults
   --release, B1, again:   SIGNOFF PASS mbisr_b1: 31 passed; not applicable: rebuilt, levels, faults

In the three ``--release`` runs ``record`` compared 17 figures with
``runs/signoff.csv`` and passed. A failed run counts one check fewer as passed (28 against 29 for A) because
``mutants`` failed. ``lock`` passed in every run. Every failure above is the
``mutants`` check alone.

Mutants
-------

The draw is the same in every run, and so are the survivors: 2, 9, 18 and 33
(all) and 91 and 107 (control), which no sequence at the ports can catch
(``runs/mutants_1_0_1.rst``). The draw over all modules passes its bar of 26
of 30 only when the sign-off proves mutants 14 and 19 equivalent. Mutant 19's
proof ended undecided ("Reached limit on the number of timeframes") in these
runs:

.. list-table::
   :header-rows: 1

   * - run
     - jobs
     - proved equivalent
     - all
     - control
     - verdict of the check
   * - ``make signoff``, A, B, A1 and B1
     - 12
     - 14 (and 0 in A1, B1)
     - 25 of 30 (83.3%)
     - 18 of 20 (90%)
     - fail
   * - ``--only ... mutants``, A1
     - 4
     - 0, 14 and 19
     - 26 of 30 (86.7%)
     - 18 of 20
     - pass
   * - ``make signoff``, A, B and A1
     - 4
     - 14 and 19 (and 0 in A1)
     - 26 of 30 (86.7%)
     - 18 of 20
     - pass
   * - ``make signoff``, B1
     - 4
     - 0 and 14
     - 25 of 30 (83.3%)
     - 18 of 20
     - fail
   * - --release, A1
     - 4
     - 0, 14 and 19
     - 26 of 30 (86.7%)
     - 18 of 20
     - pass
   * - --release, B1
     - 4
     - 0 and 14
     - 25 of 30 (83.3%)
     - 18 of 20
     - fail
   * - --release, B1, again
     - 4
     - 0, 14 and 19
     - 26 of 30 (86.7%)
     - 18 of 20
     - pass

In A1 and B1 mutant 0 (``u_ana2.spare_row_soft`` never reset) is proved
equivalent where A and B set it aside by rule, so their draw has two mutants
set aside (10 and 11) instead of three. With 12 jobs on this machine the
proof of mutant 19 did not finish in any of the four sign-offs; with 4 it
finished in six of eight runs. Fewer jobs make a pass likelier but do not
ensure it, so the Makefile's default is now ``SIGNOFF_JOBS=4`` and the
outcome remains open (README, Closed and open). B1's release run was
repeated unchanged because of this, and both of its runs are listed; the
repeat is the one that signs B1 off with ``--release``.

Own checks
----------

Both ``make signoff`` runs gave the same results, on each revision's final
netlist and layout:

.. list-table::
   :header-rows: 1

   * - check
     - A
     - B
     - A1
     - B1
   * - scan shift through all eight chains
     - SCAN PASS
     - SCAN PASS
     - SCAN PASS
     - SCAN PASS
   * - four-state reset check, RTL and final netlist
     - PASS, PASS
     - PASS, PASS
     - PASS, PASS
     - PASS, PASS
   * - clock report
     - PASS, 6,052 registers
     - PASS, 6,052 registers
     - PASS, 6,096 registers
     - PASS, 6,096 registers
   * - floorplan and scan check
     - 14,714 passed
     - 16,326 passed, fault copy rejected
     - 14,802 passed
     - 16,414 passed

The clock report passes when every register lies within 3.5 ns of insertion
delay and 0.6 ns of skew at every corner. A1's and B1's chain lengths are
those of ``runs/eco_release_1_1.rst`` (chains 2 to 5: 884, 866, 874 and 878
flops), as the scan shift check printed them.

Figures
-------

The sign-off figures of all four revisions equal those in
``runs/signoff.csv``: for A1 820 cells touched and 171 removed, setup slack
+0.847 ns (the lesser mode) and hold +0.063 ns; for B1 892 and 171, +0.886 ns
and +0.063 ns. The README's tables give them by mode and corner.

Not run in this release: the hand-off views of A1 and B1 (``make
handoff-11``), which ``runs/eco_release_1_1.rst`` records as built and read
back from the same layouts in the working tree.

CI
--

``.ci/run --no-install`` on a clean clone of commit ``88a7fa2`` (this
record's first commit, release 1.1 with the records and the sign-off's new
default of 4 jobs), with an empty ``HOME`` on the same idle machine: 22 of 22
steps passed in 708 s, ``coverage-mutants`` among them in 308 s.
