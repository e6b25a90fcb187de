Runs
====

One row per run that reached a stage worth recording. Slack is at ss
1.60 V 100 C in the ``func`` mode unless the record says otherwise, and hold
at the fast corner. Each run that decided something has its own record in
this folder. The sign-off slack is the command's ``setup_slack_ns``, the
least over both modes with recovery checks counted. In every sign-off run so
far it is the shift mode's recovery of ``rst_n`` at ``u_port3.fb_wr_en``
(+1.174 ns); register-to-register setup in shift mode has +4.310 ns.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - area (um2)
     - record
   * - place_first
     - ab370fe
     - placement
     - 0 (slack +0.935)
     - 0
     - +0.030 (ideal clocks)
     - 211
     - not routed
     - die 3,883,586
     - place_first.rst
   * - synth_first
     - 5444cef
     - synthesis, ``CAND_DEPTH`` 8
     - 0 (estimate +0.163)
     - 0
     - not timed
     - not placed
     - not routed
     - cells 226,878
     - synth_first.rst
   * - synth_depth12
     - 5444cef
     - synthesis, ``CAND_DEPTH`` 12
     - 0 (estimate +0.005)
     - 0
     - not timed
     - not placed
     - not routed
     - cells 277,368
     - synth_first.rst
   * - place_depth12
     - 5f7bcd0
     - placement
     - 0 (slack +0.220)
     - 0
     - +0.030 (ideal clocks)
     - 988
     - not routed
     - die 3,994,671
     - place_depth12.rst
   * - place_density
     - 65531e9
     - placement
     - 0 (slack +1.419)
     - 0
     - +0.030 (ideal clocks)
     - 131
     - not routed
     - die 3,994,671
     - place_density.rst
   * - route_first
     - draft of e53594d
     - GDS, first sign-off of timing and layout
     - 0 (sign-off slack +1.317)
     - 0
     - -0.049 (sign-off, shift, ff)
     - 0
     - 0
     - die 3,994,671
     - route_signoff.rst
   * - route_signoff
     - 4a069ad
     - GDS, sign-off of timing and layout partial with no failure
     - 0 (sign-off slack +1.174)
     - 0
     - +0.077 (sign-off, shift, ff)
     - 0
     - 0
     - die 3,994,671, cells 394,910
     - route_signoff.rst, clock_tree.rst
   * - signoff_first
     - f6bfb8f
     - whole sign-off, SIGNOFF FAIL (mutants, lvs, record)
     - 0 (sign-off slack +1.174)
     - 0
     - +0.077 (shift, ff)
     - 0
     - 0
     - die 3,994,671, cells 394,910
     - signoff_first.rst
   * - signoff_a
     - 2d6c870
     - whole sign-off, SIGNOFF PASS
     - 0 (sign-off slack +1.174)
     - 0
     - +0.077 (shift, ff)
     - 0
     - 0
     - die 3,994,671, cells 394,910
     - signoff_a.rst
   * - signoff_a2
     - f7336c5
     - whole sign-off under the updated limits, SIGNOFF PASS
     - 0 (sign-off slack +1.174)
     - 0
     - +0.077 (shift, ff)
     - 0
     - 0
     - die 3,994,671, cells 394,910
     - signoff_a2.rst
   * - eco trial 1
     - draft of f894e48
     - ECO edit and route
     - not timed
     - -
     - -
     - -
     - -
     - 837 added, 2,096 resized, 1,568 moved
     - eco_revb.rst
   * - eco trial 2
     - draft of f894e48
     - ECO edit and route
     - -1.511 (placement estimate)
     - -3.0
     - -
     - -
     - -
     - 372 added, 30 resized, 139 moved
     - eco_revb.rst
   * - eco trial 3
     - draft of f894e48
     - ECO routed repair
     - +0.324 (flow, extracted)
     - 0
     - +0.106 (flow, ff)
     - -
     - 0
     - padded 570 hold ends
     - eco_revb.rst
   * - signoff_b0
     - f894e48
     - whole sign-off of revision B, stopped after slack, electrical and frozen
     - -0.924 (recovery, shift)
     - -4.262
     - -
     - -
     - -
     - 123 pins over slew
     - eco_revb.rst
   * - signoff_b_unrecorded
     - 0c1a29b
     - whole sign-off of revision B, SIGNOFF FAIL (record only)
     - 0 (sign-off slack +0.809)
     - 0
     - +0.079 (shift, ff)
     - -
     - 0
     - 709 touched, cells 399,259
     - eco_revb.rst
   * - signoff_b
     - 71d4e14
     - whole sign-off of revision B, SIGNOFF PASS
     - 0 (sign-off slack +0.809)
     - 0
     - +0.079 (shift, ff)
     - 0
     - 0
     - die 3,994,671, cells 399,259, 709 touched
     - eco_revb.rst
   * - release_1_0
     - 19ffee2
     - clean checkout: both revisions to GDS, both sign-offs, then both with
       --release, SIGNOFF PASS four times
     - 0 (A +1.174, B +0.809)
     - 0
     - +0.077 (A), +0.079 (B)
     - 0
     - 0
     - die 3,994,671
     - release_1_0.rst
   * - mutants_1_0_1
     - c44fa4c
     - design, bench, coverage and mutants only: 26 of 30 and 18 of 20 caught,
       the same survivors as release 1.0, bench check 33 s (40.3 s before)
     - not timed
     - not timed
     - not timed
     - not placed
     - not routed
     - not built
     - mutants_1_0_1.rst
   * - release_1_0_1
     - 5a93f7d
     - both revisions to GDS from a clean checkout; SIGNOFF PASS for A and B
       in ``make signoff``; ``--release``: B PASS, A FAIL on mutants (25 of
       30, a proof undecided)
     - 0 (A +1.174, B +0.809)
     - 0
     - +0.077 (A), +0.079 (B)
     - 0
     - 0
     - die 3,994,671
     - release_1_0_1.rst
   * - signoff_a1
     - c0ede25
     - revision A1 to GDS by functional ECO, SIGNOFF PASS, 820 cells touched
     - 0 (+0.847)
     - 0
     - +0.063
     - 0
     - 0
     - die 3,994,671
     - eco_release_1_1.rst
   * - signoff_b1
     - c0ede25
     - revision B1 to GDS by functional ECO, SIGNOFF PASS, 892 cells touched
     - 0 (+0.886)
     - 0
     - +0.063
     - 0
     - 0
     - die 3,994,671
     - eco_release_1_1.rst
   * - release_1_1
     - 4b32dfe
     - all four revisions to GDS from a clean checkout; ``make signoff`` at
       12 jobs: all four FAIL on mutants alone; at 4 jobs: A, B and A1
       PASS, B1 FAIL on mutants; ``--release``: A1 PASS, B1 FAIL on mutants,
       B1 again PASS
     - 0 (A1 +0.847, B1 +0.886)
     - 0
     - +0.063 (A1), +0.063 (B1)
     - 0
     - 0
     - die 3,994,671
     - release_1_1.rst
   * - mutants_1_1_1
     - daa8b40
     - lock, design, coverage and mutants only, after CI failed on
       ``mutants``: the command's proof of mutant 19 runs under 20 s of CPU
       whatever ``patience`` says and ends undecided in some runs; the item
       stands under a ``tool:`` row and ``make check-mutant19`` proves the
       mutant instead
     - not timed
     - not timed
     - not timed
     - not placed
     - not routed
     - not built
     - mutants_1_1_1.rst
   * - mutants_1_3
     - bec86e7
     - ``mutants`` on the bench of release 1.3, three runs each for A and A1
       at 3 to 12 jobs: all PASS, 26 of 30 (A) and 27 of 30 (A1) with
       mutant 19 counted as a survivor, 20 of 20 in control logic; the
       ``tool:`` row removed. On ``25cd50a`` (runs ``mut13b-*`` and
       ``seed13b-*``): default draw 26 of 30 (A) and 28 of 30 (A1), seeds
       1 to 3 27, 30 and 28 of 30 at both; hand-made mutants 10 of 12
     - not timed
     - not timed
     - not timed
     - not placed
     - not routed
     - not built
     - mutants_1_3.rst
   * - signoff_1_1_1
     - a9f5361
     - all four revisions to GDS from a clean checkout; ``make signoff``:
       A and A1 PASS, B and B1 OPEN on mutants alone (proof of 19
       undecided, under the ``tool:`` row); every own check passed;
       ``--release``: A1 PASS, B1 FAIL on mutants (proof undecided)
     - 0 (A1 +0.847, B1 +0.886)
     - 0
     - +0.063 (A1), +0.063 (B1)
     - 0
     - 0
     - die 3,994,671
     - mutants_1_1_1.rst
   * - compact_place 1 to 9
     - 0799d78 (settings as recorded)
     - compact derivative, placement: ring pins, keep-outs, band and
       channel heights and density tried in turn; overflow came from units
       placed away from their pins, fixed at density 0.45
     - -1.809 to +1.160 (ideal clocks)
     - not recorded
     - +0.030 (ideal clocks)
     - 1,418 to 109,687 (placement settings); 0 to 1,103 (route settings)
     - not routed
     - die 2,996,003
     - compact_layout.rst
   * - compact_place 10
     - 0799d78
     - compact derivative, to GDS: 10 um kept free beside the read ports;
       routed ECO buffered one reset branch for shift mode
     - 0 (+0.544 func, +0.172 shift)
     - 0
     - +0.092
     - 0
     - 0 (router), 0 antenna
     - die 2,996,003
     - compact_layout.rst
   * - signoff_compact
     - 0799d78
     - compact derivative, whole sign-off of the layout of compact_place
       10: every check passed but ``record``, which had no row for the
       level yet (SIGNOFF FAIL)
     - 0 (+0.561 func, +0.250 shift recovery)
     - 0
     - +0.096
     - 0
     - 0
     - die 2,996,003
     - compact_layout.rst
   * - release_1_2
     - 8d0789d
     - all five levels to GDS from a clean checkout; ``make signoff``: A,
       B, B1 and compact PASS, A1 OPEN on mutants alone (proof of 19 cut
       off, under the ``tool:`` row); every own check passed; ``--release``
       of the compact derivative: PASS
     - 0 (compact +0.250)
     - 0
     - +0.096 (compact)
     - 0
     - 0
     - die 2,996,003 (compact)
     - release_1_2.rst
   * - release_1_3
     - 25cd50a
     - all five levels to GDS from a clean checkout; ``make signoff``: A,
       B, A1, B1 and compact PASS (A1 with the proof of 19 cut off, 27 of
       30); every own check passed; ``--release`` at all five levels:
       PASS; ``runs/signoff.csv`` unchanged
     - 0 (compact +0.250)
     - 0
     - +0.063 (A1, B1)
     - 0
     - 0
     - die 3,994,671 and 2,996,003 (compact)
     - release_1_3.rst
   * - fast_place_first
     - 930c968
     - speed grade, release 1.1 RTL at 10.0 ns in revision A's floorplan:
       clock tree; global route stopped on its setup floor (fuse link)
     - -0.073 behind the tree
     - -0.111
     - +0.100
     - not reached
     - not reached
     - cells 281,883 (synthesis)
     - fast_paths.rst
   * - fast_layout 2 to 14
     - aafc719 and later
     - speed grade: fuse registers east, columns, channel 300 to 360 um,
       reset trees; runs 5, 8 and 11 routed, the rest stopped on overflow
       or dropped
     - +0.292 to +0.371 (routed runs)
     - 0
     - +0.090 to +0.095
     - 0 to 17
     - 0 (routed runs)
     -
     - fast_layout.rst
   * - fast_layout 15, ``signoff_fast``
     - 313d719
     - speed grade to GDS; SIGNOFF OPEN on bench, coverage, mutants and
       gatesim (two bench runs fail at 10 ns), all else PASS; every own
       check passed
     - 0 (func +0.433, shift +0.190)
     - 0
     - +0.097
     - 0
     - 0
     - die 3,994,671
     - fast_layout.rst, fast_bench.rst
   * - release_1_4
     - 81627b5
     - all six levels to GDS from a clean checkout; ``make signoff``: A,
       B, A1, B1 and compact PASS, fast OPEN (bench); every own check
       passed; hand-off views of all six read back; ``runs/signoff.csv``
       unchanged; ``--release``: A, B, A1, B1 and compact PASS, fast FAIL
       (bench, coverage, mutants, gatesim)
     - 0 (fast +0.190)
     - 0
     - +0.063 (A1, B1)
     - 0
     - 0
     - die 3,994,671 and 2,996,003 (compact)
     - release_1_4.rst
   * - bench_1_5 (``bench15-*``, ``wsweep``)
     - b92346b
     - bench of release 1.5 at all six levels; every run PASS; window 20
       fails ``short_resets`` at 9 of 10 clock phases, 21 at none
     - 
     - 
     - 
     - 
     - 
     - 
     - bench_1_5.rst
   * - eco_release_1_5 (``fast15-partial-w21b``)
     - b92346b
     - speed grade's functional ECO to GDS, 6 cells touched; partial
       sign-off PASS but for the bench figure; own checks passed
     - 0 (func +0.433, shift +0.190)
     - 0
     - +0.098
     - 0
     - 0
     - die 3,994,671
     - eco_release_1_5.rst
   * - release_1_5
     - b115277
     - all six levels to GDS from a clean checkout, the grade's ECO
       included; ``make signoff``: all six PASS, every own check passed;
       ``--release``: fast and A PASS, B, A1, B1 and compact not run; hand-off
       views of all six read back
     - 0 (fast +0.190)
     - 0
     - +0.063 (A1, B1)
     - 0
     - 0
     - die 3,994,671 and 2,996,003 (compact)
     - release_1_5.rst
   * - bench_1_6
     - b20f6af
     - bench of release 1.6 on the three changed sources; every run PASS;
       the shared-channel cases fail on the RTL before the change (20 of 20
       reads starving at 40 ns)
     - 
     - 
     - 
     - 
     - 
     - 
     - bench_1_6.rst
   * - eco_release_1_6
     - b20f6af
     - functional ECO of all six levels to GDS, 52 to 254 cells touched;
       final netlists proved equal to the changed RTL; own checks passed;
       figures of release_1_6, whose final DEFs are the same byte for byte
     - 0 (fast +0.190)
     - 0
     - +0.063 (A1)
     - 0
     - 0
     - die 3,994,671 and 2,996,003 (compact)
     - eco_release_1_6.rst
   * - release_1_6
     - ad50b8e
     - all six levels to GDS from a clean checkout, every ECO included;
       ``make signoff``: all six PASS, every own check passed;
       ``--release``: A, B, A1, B1 and compact PASS, fast not run; hand-off
       views of all six read back
     - 0 (fast +0.190)
     - 0
     - +0.063 (A1)
     - 0
     - 0
     - die 3,994,671 and 2,996,003 (compact)
     - release_1_6.rst

RTL freeze
----------

The RTL was frozen at commit ``4a1b663``, after the first whole sign-off
(``signoff_first``) and with every bench run passing. The last changes before
it set ``CAND_DEPTH`` to 12 and touched assertions only: two analyzer
assertions compare table entries only while an instance is open, and two
merger and loader assertions are disabled during reset. Revision B changes no RTL.

``runs/signoff.csv`` holds the figures of the last recorded whole sign-off
(``make signoff SIGNOFF_FLAGS=--record``), which the sign-off command writes.
