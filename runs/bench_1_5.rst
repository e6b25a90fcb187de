bench_1_5: the release 1.1 bench for the flag-hold window of release 1.5
=========================================================================

Release 1.5 makes the ring slave's flag-hold window a parameter: 16 ``clk``
cycles at the released levels (12.5 ns) and 21 at the speed grade (10.0 ns).
The moved cycles follow from it: an access taken less than window + 1
``clk`` periods after ``rst_n`` rises gets error, and none taken more than
window + 2 ``clk`` plus three ``ring_clk`` periods after it does. The reset
outcomes hold for a ``ring_clk`` period above two ``clk`` periods and up to
50 ns at both core periods.

The release 1.1 bench (the bench patch of release 1.1) had 17 and 18 cycles
written into it, swept ``ring_clk`` at 25.07 and 49.93 ns scaled by
``clk_period / 12.5``, and timed some core pulses in the past below a
``ring_clk`` period of about 33 ns. We changed the bench patch, the design
files and the script that writes them. The frozen bench in ``tb/`` and every
RTL file are unchanged.

Causes and fixes
----------------

- **short_resets at 10.0 ns.** The write sweeps start each core pulse at the
  first ``clk`` edge after 30 ns before the node takes the write's first
  frame, plus 3 ns. With a ``ring_clk`` period under about 33 ns that point
  lies before the call, and ``next_clk_edge`` then returns the last edge
  seen, which can be more than 3 ns back. Verilator stops on the negative
  delay (missed time slot). The new function ``pulse_start`` keeps the same
  point and moves a start that is already past on by whole ``clk`` periods,
  so the pulse keeps its phase to ``clk``. At 12.5 ns no start is moved, so
  the stimulus is the same as before (see Equality).
- **Window and range.** The bench now reads the level's window and range
  from three defines in the bench part of its design file. The sweep ends are
  taken 0.07 ns inside the stated range, which gives 25.07 and 49.93 ns at
  12.5 ns exactly as before, and 20.07 and 49.93 ns at 10.0 ns. The nominal
  ``ring_clk`` stays at 40.13 ns.
- **Exact cycle of the flag.** The old check only bounded the first answer
  without error between 17 ``clk`` and 18 ``clk`` plus three ``ring_clk``
  periods after release. A window of 21 can pass such bounds at many phases,
  so the bench now also predicts the exact ``ring_clk`` edge (see below).

A missing define stops the bench build (Verilator: ``Define or directive not
defined``), so every run fails. We chose this over a default because a
default belongs to one level, and a design file that lost its defines would
then be checked against another level's window and range without any sign
of it.

.. list-table:: Defines of each level's design file
   :header-rows: 1

   * - level
     - design file made by
     - ``FLAG_HOLD_CYCLES``
     - ``RING_PERIOD_LOW_NS`` (exclusive)
     - ``RING_PERIOD_HIGH_NS``
   * - A1
     - the bench patch's design file, copied by the release 1.1 copy
     - 16
     - 25.0
     - 50.0
   * - B1, compact derivative
     - the level's design-file rule
     - 16
     - 25.0
     - 50.0
   * - speed grade
     - the grade's design-file rule
     - 21
     - 20.0
     - 50.0

Levels A and B run the frozen bench and get no defines.

Changed lines of the bench
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - line
     - reason
   * - ``FLAG_HOLD``, ``RING_PERIOD_LOW``, ``RING_PERIOD_HIGH`` from the
       defines ``FLAG_HOLD_CYCLES``, ``RING_PERIOD_LOW_NS``,
       ``RING_PERIOD_HIGH_NS``, with no default
     - the window and range are the level's, stated in its design file, and
       never read from inside ``dut``
   * - ``wait_core_up``: ``FLAG_HOLD + 2`` clk periods instead of 18
     - the flag rises at ``clk`` edge window + 2 after release
   * - ``core_flag_window``: ``earliest`` at ``FLAG_HOLD + 1`` and
       ``latest`` at ``FLAG_HOLD + 2`` clk periods (plus three ``ring_clk``)
       instead of 17 and 18
     - the moved cycles of the interface specification's row on an access
       while ``rst_n`` is asserted (22 and 23 at the grade)
   * - ``core_flag_window``: two processes count ``FLAG_HOLD + 2`` ``clk``
       edges from the release and then three ``ring_clk`` edges
       (``flag_opened``, ``flag_opened_early``); the first frame without
       error must be taken exactly at that edge
     - new exact check. In RTL simulation the synchronizer takes the rise at
       the first ``ring_clk`` edge after it, the ring side sees it high from
       the second, and the frame taken at the third is the first without
       error. A release that falls on a ``clk`` edge may be taken by that
       edge or the next, so both predictions are accepted then
   * - ``pulse_start`` in ``core_pulse_polled`` and ``core_pulse_held``
     - the scheduling fix above
   * - ``RING_PERIOD_ENDS`` = ``{RING_PERIOD_LOW + 0.07, RING_PERIOD_HIGH -
       0.07}`` without the scale by ``clk_period / 12.5``
     - the ends come from the stated range and not from the period
   * - ``test_short_resets``: range check at most ``FLAG_HOLD / 4`` ``clk``
       periods instead of four
     - the range of the outcomes moves with the window
   * - at the start of every run: the stated range must lie in (2 ``clk``,
       ``FLAG_HOLD / 4`` ``clk``] and be at least 1 ns wide, and the nominal
       ``ring_clk`` period must lie inside it
     - a design file whose range the window cannot meet fails at once

The bench patch also adds the three defines of A1 to the bench part of the
release 1.1 design file, and the design-file script takes
``--bench-define NAME=VALUE``, whose values replace any that the copied
design file holds.

No check was removed, and none is wider at the released levels. At the
speed grade the sanity check of ``short_resets`` on its swept periods moves
with the window, from at most four ``clk`` periods (40 ns) to at most W / 4
(52.5 ns), since the sweep now reaches the grade's stated 49.93 ns. Every
printed line of the old bench is still printed, and the new check prints
only on a failure.

The exact check accepts either of two predicted edges when the release
falls on a ``clk`` edge. At 10.0 ns that lets one of its calls (sweep point
6) pass a window one cycle short as well; the other calls and the bounds
catch such a window, as the bad inputs below show.

Bench runs
----------

Each level ran ``signoff run signoff/LEVEL.toml --only lock,design,bench -j 3
--out build/bench15-LEVEL``, two at a time, so that we kept to six threads
(the figure is the sum of the run times that ``report.json`` gives as
``rtl_simulation_s``).

.. list-table::
   :header-rows: 1

   * - level (run)
     - bench
     - ``rtl_simulation_s``
     - longest run
   * - A (``bench15-mbisr``)
     - PASS, 15 of 15
     - 22.9 s
     - ``table_full``, 4.3 s
   * - B (``bench15-mbisr_revb``)
     - PASS, 15 of 15
     - 20.3 s
     - ``table_full``, 3.2 s
   * - A1 (``bench15-mbisr_a1``)
     - PASS, 16 of 16
     - 26.9 s
     - ``table_full``, 4.1 s
   * - B1 (``bench15-mbisr_b1``)
     - PASS, 16 of 16
     - 26.6 s
     - ``workload``, 3.7 s
   * - compact derivative (``bench15-mbisr_compact``)
     - PASS, 16 of 16
     - 24.2 s
     - ``table_full``, 3.6 s
   * - speed grade, window 20 (``bench15-mbisr_fast``)
     - every run PASS; check FAIL on its two pending rows, which then had
       nothing under them
     - 29.5 s
     - ``table_full``, 5.0 s
   * - speed grade, window 21 (``bench15-mbisr_fast-w21``, ``-j 4``)
     - every run PASS; check FAIL on the same two rows, since removed
     - 22.0 s
     - 

At the speed grade with window 21 ``ring`` and ``short_resets`` pass::

   short resets at a ring_clk period of 20.07 ns: 2400 requests and 6048 foreign frames checked so far
   short resets at a ring_clk period of 49.93 ns: 4804 requests and 10805 foreign frames checked so far
   test short_resets passed at 554.0 us

The grade's rows of ``signoff/pending`` were removed. The times above were
taken on a shared machine and vary by about a third with its load; the
whole sign-offs of run release_1_5 give the figures of record. We did not run
``gatesim``, ``coverage`` or ``mutants`` in these runs.

We also built the bench by hand (Verilator, the sign-off's options) on the
grade's RTL with the defines 20, 25.0 and 50.0, which are valid from 10.0 to
12.5 ns, and ran ``short_resets`` at 10.0, 10.04, 10.5, 11.0, 11.5, 12.0 and
12.5 ns. Verilator stopped on no run, and a copy of the bench that prints
each moved start showed one at 10.0 ns (due at 3,228.0 ns, found at
3,229.1 ns, so moved one ``clk`` period on) and one at 10.04 ns, and none at
10.5 ns or above. At 12.5 ns the same copy on
the release 1.1 RTL moved no start in ``short_resets``, ``ring`` or
``resets``. Two of these runs failed (see Open points).

Equality at 12.5 ns
-------------------

We ran the bench of release 1.3 (commit ``25cd50a``, whose bench, bench
patch, RTL and design file equal those before this change) at A and A1 in a
clone of that commit (runs ``bench13-mbisr``, 18.6 s, and
``bench13-mbisr_a1``, 28.8 s; both PASS) and compared each run log with
ours after dropping the lines that hold wall times, the CPU figures and the
bench's path::

   sed -E '/S i m u l a t i o n|Verilator: cpu|Verilog \$finish/d; s/; walltime.*//' LOG

The end time of each run (``$finish at ...``) is kept. All 11 logs of A and
all 12 of A1 are equal, ``short_resets`` included (40 lines, ``$finish at
587us`` in both)::

   $ diff r13/run.test=short_resets.log r15/run.test=short_resets.log
   $ (no output, and the same for the other 22 logs)

Bad inputs
----------

Each fault was a scratch copy of the source, built with the sign-off's
Verilator options and run at seed 1.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - fault
     - runs
     - result
   * - grade's RTL with window 20, the grade's final defines (21)
     - ``ring``, ``short_resets`` at 10.0 ns
     - both FAIL on the exact check: ``core reset of 12.5 ns: first frame
       without error taken 300.9 ns after the release, not 341.1 ns (flag
       hold 21 cycles)`` (ring), 258.7 against 278.7 ns (short_resets)
   * - grade's RTL with window 22, the grade's final defines (21)
     - ``ring``, ``short_resets`` at 10.0 ns
     - both FAIL on the exact check: 356.0 against 315.9 ns (ring, 0.6 ns
       pulse), 290.8 against 270.7 ns (short_resets, 0.6 ns pulse)
   * - grade's RTL with window 16, defines of window 20
     - ``ring``, ``short_resets`` at 10.0 ns
     - both FAIL: ``core reset of 0.6 ns: first frame without error taken
       270.0 ns after the release, not 310.2 ns (flag hold 20 cycles)``
       (ring), 216.6 against 256.7 ns (short_resets)
   * - the same with the exact check taken out
     - ``ring``, ``short_resets`` at 10.0 ns
     - ``ring`` PASS, ``short_resets`` FAIL in the 49.93 ns sweep (after the
       20.07 ns sweep passed): ``access after a core reset of 27.0 ns at
       sweep point 2 answered 1 with 0x00000004, not error``
   * - grade's RTL with window 21, defines of window 20
     - ``ring``, ``short_resets`` at 10.0 ns
     - both FAIL on the exact check: 336.4 against 296.3 ns (ring, 12.5 ns
       pulse), 276.8 against 256.7 ns (short_resets, 0.6 ns pulse)
   * - grade's RTL with window 24, defines of window 20
     - ``ring``, ``short_resets`` at 10.0 ns
     - both FAIL: exact check 353.0 against 312.9 ns (ring);
       ``read of 0x01f answered 3, expected 1`` after ``wait_core_up``
       (short_resets, at 4,057 ns)
   * - release 1.1 RTL, ``FLAG_HOLD_CYCLES=17``
     - ``ring``, ``short_resets`` at 12.5 ns
     - both FAIL on the exact check: 309.3 against 349.4 ns (ring, 0.6 ns
       pulse), 279.6 against 304.6 ns (short_resets, 12.5 ns pulse)
   * - release 1.1 RTL, ``FLAG_HOLD_CYCLES`` missing
     - build
     - FAIL: ``Define or directive not defined: '`FLAG_HOLD_CYCLES'``

Window 20 and window 21
-----------------------

The window was first set to 20, the smallest that meets the condition of
the specification that four ``ring_clk`` periods of 50 ns fit in the
window. The bench run above passed at its own clock phase, but the grade's
RTL with the defines 20, 25.0 and 50.0 (a range that window 20 allows at
10.0 ns) failed ``short_resets`` at 10.0 and 10.04 ns in the 49.93 ns sweep:
``access after a core reset of 27.0 ns at sweep point 2 answered 1 with
0x00000004, not error``. That is the failure of finding FR1 at a ratio of
4.99 instead of 4.01. A new access that meets the channel still dropping an
access cut by the reset gets retry, and the caller repeats it every third
``ring_clk`` edge. It must meet the time in which the ring side answers error
before the flag is seen high again, and with a window of 20 that time is
2.5 ns shorter than at 80 MHz (the flag is low for 210 ns against 212.5 ns).

We then ran ``short_resets`` on copies built with Verilator as the sign-off
builds them (folder ``wsweep``, defines with a lower end of 25.0 ns, so that
the core period can move and shift the phase of the two clocks):

.. list-table::
   :header-rows: 1

   * - RTL
     - core periods
     - ``short_resets``
   * - grade, window 20
     - 10.0, 10.003, 10.007, 10.01, 10.013, 10.017, 10.02, 10.025, 10.03,
       10.04 ns
     - 1 of 10 PASS; 9 FAIL as above at the 49.93 ns sweep
   * - grade, window 21
     - the same ten
     - 10 of 10 PASS
   * - release 1.1, window 16 (defines 16, 25.2, 50.0)
     - 12.5, 12.503, 12.507, 12.51, 12.513, 12.517, 12.52, 12.525, 12.53,
       12.54, 12.55, 12.57 ns
     - 11 of 12 PASS; 12.54 ns FAIL: ``access after a core reset of 12.5 ns
       at sweep point 1 answered 1 with 0x00000004, not error``

The window of the grade is therefore 21, the smallest that keeps the flag
low for at least the 212.5 ns of the 80 MHz levels. With the grade's final
defines (21, 20.0, 50.0) ``ring`` and ``short_resets`` pass at 10.0 ns. The
defines of a level fix its lower end to the core period, so the phase sweep
at other core periods needs the wider lower end used above.

Early core pulse
----------------

The design review (finding WR1) showed a case that the bench's sweep does
not reach: a shortest core pulse 3 to 13 ns after a write's first frame, and
a read whose first frame is taken at the next edge and gets retry. At the top
of the range the read's next frame already sees the flag high, so it starts
anew and is answered OK. ``make early-pulse`` runs this case as a patch on a
copy of the release 1.1 bench (``tests/cases/early_pulse.patch``,
``scripts/early_pulse.py``), so the bench of the sign-off is unchanged. At
each end of a level's range it runs 72 cases: six ring clock phases, four
pulse positions and the read's first frame at the first, second or third
edge. Each answer is held to the specification's rules: error never from a
frame taken later than W + 2 ``clk`` plus three ``ring_clk`` periods after
the release, OK only with the register's value and only for an access started
by a frame taken at least W + 1 ``clk`` periods after the release, a final OK
within a bound, and the cut write without effect.

.. list-table::
   :header-rows: 1

   * - level
     - ``ring_clk`` (ns)
     - first answer, error and OK
     - rules
   * - speed grade, 10.0 ns, window 21
     - 20.07
     - 72, 0
     - all hold
   * - speed grade
     - 49.93
     - 48, 24
     - all hold
   * - release 1.1, 12.5 ns, window 16
     - 25.07
     - 72, 0
     - all hold
   * - release 1.1
     - 49.93
     - 48, 24
     - all hold

At 49.93 ns the 24 answers OK are the reads from the first edge, at every
phase. ``make early-pulse-fault`` runs the grade's RTL with a window of 16
and the grade's defines, and must fail on the start of an OK access::

   ERROR 9247.443 ns bench (early_pulse): early pulse at 20.07 ns, ring phase 0.83 ns, pulse 4.96 ns after the write's frame, read from edge p+2: OK to an access started by a frame taken 215.2 ns after the release, less than W + 1 clk periods (220.0 ns)

The rule uses the specification's bound of W + 1 ``clk`` periods, while the
RTL's earliest start comes about two ``ring_clk`` periods later, so windows
of 18 and 20 pass this test. The window itself is held by the bench's exact
check. The two targets take about 270 s and 130 s, almost all in the Verilator
builds, and run outside CI.

Open points
-----------

- **Upper end at the released levels.** The release 1.1 RTL fails the same
  check at one of twelve clock phases near the top of its range (12.54 ns,
  ``ring_clk`` 49.93 ns, 3.98 periods). The answer OK comes from an access
  that the core performed after the flag rose, so nothing is written that
  the caller did not ask for, but the interface notes promise error there.
  The released levels' RTL is not changed in this release, and their bench
  runs pass at the phase that the bench uses. The grade's window of 21
  gives it at least the released levels' time at every phase.
- The release 1.1 bench needs the design file's defines. The hand-made
  mutants (``scripts/hand_mutants.py``) now pass the design file's bench
  defines to Verilator. ``make release11-hand-mutants`` on the release
  1.5 bench caught 10 of 12, as on release 1.3's; the two survivors are the
  release count's known ones (``count_free_running``, ``count_one_more``).
