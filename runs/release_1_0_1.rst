release_1_0_1: both revisions from a clean checkout, with the new bench
=======================================================================

Release 1.0.1 is commit ``5a93f7d``. It keeps the frozen RTL and both
layouts of release 1.0, and carries the faster bench with the new table
patterns (``mutants_1_0_1.rst``), revision B's frozen table with pins and pin
order, and the corrected records. The commit was cloned into an empty folder,
with ``build/`` a link to an empty cache folder and an empty ``HOME``, and
these commands were run on a machine of 15 threads (``nproc``):

::

   make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8
   signoff run signoff/mbisr.toml --release -j 8
   signoff run signoff/mbisr_revb.toml --release -j 8

Other work ran on the same machine throughout (layout and simulation runs of
release 1.1, up to about 16 threads), so the times below are those of a
loaded machine.

``make signoff`` rebuilt revision A from synthesis to GDS, applied revision
B's ECO and ran both sign-offs and the project's own checks. It exited 0
after 2,170 s. Both final DEFs equal those of release 1.0 byte for byte, and
``runs/signoff.csv`` did not change.

Verdicts
--------

::

   make signoff, revision A:   SIGNOFF PASS mbisr: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   make signoff, revision B:   SIGNOFF PASS mbisr_revb: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   --release, revision A:      SIGNOFF FAIL mbisr (not signed off): 28 passed; failed: mutants; not applicable: lock, frozen, rebuilt, levels, faults
   --release, revision B:      SIGNOFF PASS mbisr_revb: 30 passed; not applicable: lock, rebuilt, levels, faults

The clone's folder had no locked limits beside it, so ``lock`` was not
applicable in these four runs. The release runs took 1,222 s and 1,175 s.
In them ``record`` compared 16 and 17 figures with ``runs/signoff.csv`` and
passed, and revision B's ``frozen`` check passed 7 of 7 items (ports, pins,
pin order, logic, outline, clock tree, and no unused exception).

Revision A's release run failed on mutants::

   FAIL  mutants      1 of 2 items passed, 536 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 3 set aside)

Mutants
-------

The draw is the same in every run. Of the draw over all modules, mutants 0,
10 and 11 are set aside by rule, and the bench catches 26 of the rest. The
outcome then rests on the proofs of mutants 14 and 19, which change no output
(``mutants_1_0_1.rst``):

.. list-table::
   :header-rows: 1

   * - run
     - proved equivalent
     - all
     - control
     - verdict of the check
   * - make signoff, A and B
     - 14 and 19
     - 26 of 30 (86.7%)
     - 18 of 20 (90%)
     - pass
   * - --release, A
     - 14 only; 19 undecided and counted as a survivor
     - 25 of 30 (83.3%)
     - 18 of 20
     - fail
   * - --release, B
     - 14 and 19
     - 26 of 30 (86.7%)
     - 18 of 20
     - pass
   * - every proof counted as undecided
     - none
     - 26 of 32 (81.3%)
     - 18 of 20
     - below the bar

The survivors are 2, 9, 18 and 33 (all) and 91 and 107 (control), as each
run prints them::

   survivor 2 (all): rtl/mbisr_merger.sv:360: '~job_unrepairable' stuck at 0 in '~job_unrepairable & (row_overflow | col_overflow)', in the logic of u_merge.out_of_spares
   survivor 9 (all): rtl/mbisr_sync.sv:13: u_ring.u_ack_sync.first_stage is never reset
   survivor 18 (all): rtl/mbisr_analyzer.sv:382: u_ana2.row_free_first[8] stuck at 1
   survivor 33 (all): rtl/mbisr_analyzer.sv:265: 'column_table[k] == head_second' stuck at 1, in the logic of u_ana3.second_col_match
   survivor 91 (control): rtl/mbisr_march_seq.sv:146: 'state == ST_WAIT' inverted in 'state == ST_WAIT && state_next == ST_LOAD', in the logic of u_seq.chain_load_start
   survivor 107 (control): rtl/mbisr_analyzer.sv:445: the value after 'second_room = col_room_two;' stuck at 1, in the logic of u_ana3.second_room

No sequence at the ports catches any of them, nor mutants 14 and 19; the
reason for each is in ``mutants_1_0_1.rst``. The bar therefore cannot be met
by the bench alone on this draw, and a run in which the proof of mutant 19
(or 14) does not finish fails. That is what happened in revision A's release
run here, as in the earlier clean rebuild on another machine. Release 1.0.1
is therefore not signed off with ``--release`` for revision A.

Bench time
----------

The bench runs took 13.2 s together in revision A's sign-off and 12.4 s in
revision B's (the command's ``rtl_simulation_s``), and its bench check,
which compiles the bench first, 92 s and 96 s on the loaded machine. On an
idle machine the check took 20.9 s, against 40.3 s in release 1.0
(``mutants_1_0_1.rst``).

Own checks
----------

In the same ``make signoff``, on each revision's final netlist and layout:

.. list-table::
   :header-rows: 1

   * - check
     - revision A
     - revision B
   * - scan shift through all eight chains
     - SCAN PASS
     - SCAN PASS
   * - four-state reset check, RTL and final netlist
     - PASS, PASS
     - PASS, PASS
   * - clock report
     - PASS, 6,052 registers within 3.5 ns and 0.6 ns at every corner
     - PASS, the same
   * - floorplan and scan check
     - 14,714 passed, 0 failed
     - 16,326 passed, 0 failed; the copy with the fuse group reversed was
       rejected

Not run in this release: the hand-off views, which release 1.0 built and read
back from the same layouts.
