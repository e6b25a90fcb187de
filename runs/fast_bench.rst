fast_bench: the release 1.1 bench at a 10.0 ns core clock
==========================================================

The first whole sign-off of the speed grade (run ``signoff_fast_first``, the
layout of run 8 in fast_layout, commit ``aafc719`` with the grade's design
file) ran the locked release 1.1 bench on the release 1.1 RTL at the grade's
period. The command passes the design file's period to the bench
(``+period_ns=10``), which scales its core-clock timing by it, and keeps
``ring_clk`` at 40.13 ns, 0.3% off 40 ns so that the clocks slide past each
other. During that run the project's own checks, started by mistake at
4 threads, rebuilt the layout stages under it, so its layout figures are not
used anywhere; the bench runs below read only the RTL and the bench. Two of
the sixteen runs failed::

   FAIL  bench        14 of 16 items passed, 705 s
     fail run/test=ring: BENCH FAIL, after: ERROR 173907.065 ns bench (ring): access after a
          core reset of 27.0 ns at sweep point 2 answered 1 with 0x00000004, not error
     fail run/test=short_resets: %Error: .../verilated_timing.cpp:76: %Error: Encountered process
          that should've been resumed at an earlier simulation time. Missed a time slot?

Because these runs fail with no mutant on, ``coverage`` and ``mutants`` end
in an error, and ``gatesim`` fails the same two runs on both netlists. Every
other run, the workload (3.9985 port operations per cycle) and every boot
event among them, passed at 10.0 ns.

Runs
----

We ran the command's compiled bench by hand at other core periods
(``+period_ns``, seed 1), and the project's simulator on the same RTL and
bench:

.. list-table::
   :header-rows: 1

   * - core period (ns)
     - ``ring_clk`` in core periods
     - ``test=ring``
     - ``test=short_resets``
   * - 10.0
     - 4.013
     - FAIL (the access above); simulator: the same
     - Verilator stops (missed time slot); simulator: watchdog after 250,000
       cycles
   * - 10.04
     - 3.997
     - PASS
     - Verilator stops
   * - 10.5, 11.0, 11.5
     - 3.82, 3.65, 3.49
     - PASS
     - Verilator stops
   * - 12.0, 12.5
     - 3.34, 3.21
     - PASS
     - PASS

Trials
------

The trials ran as ``make fast-bench-trials`` up to commit ``74e3775``. They
were retired in release 1.5 with their patches, monitor and expected
results, since the release 1.5 bench no longer fails at 10.0 ns and the
grade's window is now 21 cycles (run records eco_release_1_5 and
bench_1_5). That commit still runs them.

Three attempts were made at ``test=ring`` at 10.0 ns: the release 1.1 RTL
itself, and two changes of its ring slave, each written as a patch in
``tests/fast_bench`` and applied to a copy of the grade's source, never to
the grade:

- ``flag17``: the core's flag held low for 17 cycles after a core reset
  instead of 16, so that the ring side sees it low for longer;
- ``ring_abort``: a ring-side access that is dropped because the flag went
  low, with no acknowledge, is held (and answers error) at once instead of
  passing a ``ring_clk`` cycle in the releasing state.

``make fast-bench-trials`` runs the bench's ``ring``, ``resets``, ``config``
and ``short_resets`` runs on all three in the simulator (seed 1) at 10.0,
10.04 and 12.5 ns, and writes the block's ring port at every ``ring_clk``
edge from a second top beside the bench (``tests/fast_bench/trial_monitor.sv``),
comparing each trial's port frame by frame with the unchanged RTL's. Its
42 results must equal ``tests/fast_bench/expected.txt``, and
``make fast-bench-trials-fault`` sees it fail when one of them is changed.
The run of 2026-12-25 (36 bench runs, 15 s at 4 jobs) gave:

.. list-table::
   :header-rows: 1

   * - trial
     - ``ring`` at 10.0 / 10.04 / 12.5 ns
     - ``resets``, ``config``
     - ``short_resets`` at 10.0 / 10.04 / 12.5 ns
     - ring port against the release 1.1 RTL
   * - release_1_1
     - FAIL / PASS / PASS
     - PASS at all three
     - FAIL / FAIL / PASS (watchdog after 250,000 cycles)
     - (the reference)
   * - flag17
     - PASS / PASS / PASS
     - PASS at all three
     - FAIL / FAIL / PASS
     - differs at all three periods; at 12.5 ns first at 48,420.555 ns, a
       frame of the access at address ``0x01F`` answered error (3) where
       the release 1.1 RTL answers retry (2)
   * - ring_abort
     - PASS / PASS / PASS
     - PASS at all three
     - FAIL / FAIL / PASS
     - differs at all three periods; at 12.5 ns first at 174,950.445 ns, a
       frame of the access at address ``0x003`` answered error (3) where
       the release 1.1 RTL answers retry (2)

Both changes pass the ring run at 10.0 ns, and both change an answer at the
ring port at 12.5 ns, inside the range in which the release 1.1 function is
specified: ``flag17`` because the flag rises a cycle later than the
specified 18 core cycles after release, ``ring_abort`` because the channel
stops answering retry one ``ring_clk`` edge before the end of the busy
window that the interface notes give (design review, finding FE1). The
locked bench passes both at 12.5 ns, since it accepts retry or error there,
but the grade must carry the release 1.1 function cycle for cycle, so
neither is taken. At 10.0 ns the release 1.1 RTL answers OK where the bench
wants error only because the ring clock lies outside the range; we see no
change that would act only above a ratio of four without measuring the ring
clock. ``short_resets`` fails on all three, as below.

The runs with a probe in the ring slave (a scratch copy, not kept) showed
the release 1.1 cause at 10.0 ns: the core reset falls at 173,228 ns and
the ring side drops its request at the third ``ring_clk`` edge after it.
The channel is then free, and the flag still low on the ring side, only at
the edges of 173,425.5 and 173,465.6 ns; the bench polls every third edge,
at 173,385.4 and 173,505.8 ns, so it meets retry and then a channel that
already sees the flag high, which takes the access and answers OK.

Causes
------

- **ring.** The release 1.1 reset outcomes hold for a ``ring_clk`` period of
  at most four ``clk`` periods (interface specification, section Clocks and
  resets). The core holds its flag low for 16 cycles after a core reset so
  that the ring side sees it low before the core can take a new request, and
  16 cycles of 10.0 ns are 160.0 ns against four ``ring_clk`` periods of
  160.5 ns. At 100 MHz a 25 MHz ring clock sits exactly on the limit, and the
  bench's ring clock, 0.3% slow, lies beyond it. The run passes as soon as
  the ratio is under four. Holding the flag a cycle longer widens the range
  to 4.25 periods, but the flag then rises one cycle later than the
  specification's 18 core cycles after release, a cycle seen at the ring
  port, which the grade may not move (section Trials). We keep the release
  1.1 RTL.
- **short_resets.** The bench starts each core pulse at the first ``clk``
  edge after ``now + ring_period - 30 ns``, plus 3 ns, and waits
  ``start - now``. At the ring period that the run scales to (20.06 ns at
  10.0 ns) that edge can lie more than 3 ns in the past, and in a copy of the
  bench that reports such a wait we saw -6.08 ns at 3,214 ns. Verilator then
  stops and the project's simulator waits until the bench's watchdog ends
  the run. The run fails the same way at every period
  from 10.0 to 11.5 ns, whatever the RTL, so the defect is the bench's.

The bench is locked for this release, so neither run can pass at 10.0 ns.
Both stand in ``signoff/pending`` with the command's coverage and mutant
checks, which they stop; the grade's RTL is the release 1.1 RTL, whose
coverage (100% of lines and branches) and mutants (28 of 30 on the
command's draw) the sign-offs of A1, B1 and the compact derivative measure
(run release_1_3).
