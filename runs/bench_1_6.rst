bench_1_6: two callers on the ring node, before and after the keep time
=======================================================================

Release 1.6 adds a case to the bench's ``ring`` run in which two callers
share the node, and brings one reset check of the release 1.1 bench to the
new rule. Both are patches on copies of the benches
(``eco/release_1_6/tb_frozen.patch`` for the frozen bench of A and B,
``eco/release_1_6/tb_11.patch`` for the release 1.1 bench of A1, B1, the
compact derivative and the speed grade). The runs below are ``signoff run
... --only lock,design,bench -j 4`` on copies of each source, and ``make
r16-test-a r16-test-a1 r16-test-fast THREADS=4`` on the sources that make
builds.

Shared channel
--------------

Each caller has one read of a core register waiting at a time and sends its
frame on its own edges until it is answered: in case a, caller 0 on edges 0,
3, 6 and caller 1 on edges 1, 4, 7 of a round; in case b they alternate on
every edge. Each case runs ten rounds with different register pairs from
``ELEMENT6`` to ``ELEMENT15``, written with fresh values first, at 40 ns and
just inside both ends of the level's ring clock range (0.07 ns), and every
read's data is checked. A read must be answered at a frame taken less than
2 x (9 + 2R) edges after its first (30 and 26). The first read to find the
channel idle must also be answered by its owner under 9 + R edges after the
frame that started it. The bound alone did not catch a keep time of one
edge, under which the latest answer came at 27 edges; the second check did.

Largest edges measured, the same on all three sources:

.. list-table::
   :header-rows: 1

   * - case
     - ring_clk
     - from the first frame (bound)
     - from the frame that started it (bound)
   * - a, every third edge
     - 40.00 ns, low end, 49.93 ns
     - 18, 18, 18 (under 30)
     - 9, 9, 9 (under 12)
   * - b, every second edge
     - 40.00 ns, low end, 49.93 ns
     - 16, 20, 16 (under 26)
     - 8, 10, 8 (under 11)

The low end is 25.07 ns at 80 MHz and 20.07 ns at the speed grade.

On the RTL before the change, the ``ring`` run fails on the frozen RTL, the
release 1.1 RTL and the speed grade's release 1.5 RTL. In both cases at
40.00 and 49.93 ns, 20 of 20 reads were still answered retry after 200
edges. In case b at the low end, 16 reads (14 at the speed grade) starved,
and the others were answered past the bound (up to 100 edges, 110 at the
speed grade) or while the other caller held the channel. Case a at the low
end passes there, because the handshake takes one edge more. With a keep time
of one edge planted in the changed RTL, case a fails at 40.00 and 49.93 ns::

   5 reads not kept for their own access ... read of 0x017 by caller 0 in
   round 1 answered while caller 1 held the channel

Keep times of 2 to 14 edges cannot be told from 15 at these spacings; that
would need a caller that repeats only every 15 edges. The model's tests cover
the keep time at random spacings up to 15 (model/test_model.py).

Reset check after a cut write
-----------------------------

``core_pulse_held`` posts a write of ``ELEMENT15``, cuts it with a core reset
while its result waits, reads ``RD_LATENCY`` in the first ``ring_clk`` cycle
after (error), waits for the core and repeats the write. Under the new rule
the repeat is the same access and collects the cut write's own error while
the result is kept; the bench had expected OK, because the read answered
error used to drop the result. The check now requires, from the edges of the
write's first frame and of the read:

- the read less than 22 edges (7 + 15) after the write's first frame: error
  at the repeat's first frame;
- the read at or after H + 15 edges, which drops the result: retry, then OK;
- 22 or 23 edges below three ``clk`` periods, where H is 7 to 9: either.

A further repeat must then do the write (retry, then OK) and the register
must hold it. At 40.13 and 49.93 ns every repeat collected the error (40 of
40); at the low end 34 of 40 did at 80 MHz and 28 of 40 at the speed grade,
and the rest started anew.

Planted in scratch copies of the changed RTL:

- a frame of another access that drops a kept result while the flag is low
  (the behaviour before the review's finding RC3)::

     write repeated after a core reset of 0.6 ns at sweep point 0 answered 1
     after 4 frames (first 2), not error at its first frame, with the cut
     result kept at the read 4 edges after the write's first frame

- a frame of another access that never drops a held result while the flag is
  low, with the load blocked as well::

     write repeated after a core reset of 27.0 ns at sweep point 34 answered 3
     after 1 frames (first 3), not retry and then OK, with the cut result
     dropped by the read 24 edges after the write's first frame

The branch for an answer outside both outcomes was never seen to fail.

Early core pulse
----------------

``make early-pulse`` (outside CI) now runs on the release 1.6 sources of the
speed grade and of the release 1.1 RTL. On them one case of the grade's low
end failed its deadline::

   early pulse at 20.07 ns, ring phase 0.83 ns, pulse 10.03 ns after the
   write's frame, read from edge p+1: OK from a frame taken 611.5 ns after the
   release, later than 591.1 ns

The deadline assumed that the read starts as soon as the flag is high; now
the cut write's result is also kept for 15 edges first. In RTL simulation
the request falls at the third edge after ``rst_n`` falls and the cut
write's result is held from the fourth (``free`` in the test), so the read
starts at its first poll after both the latest error and ``free + 15.5``
ring periods, and is answered nine edges later. In all 288 cases the OK came
at exactly that frame; one edge later fails. The check against W + 1
``clk`` periods now names the first retry after the errors, which can be a
retry of the keep time rather than the read's start.

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - grade (``mbisr_16fast.json``)
     - pass: 20.07 ns 72 cases, all error first; 49.93 ns 72 cases, 48 error
       and 24 OK
   * - release 1.1 RTL (``mbisr_16a1.json``)
     - pass: 25.07 ns 72 cases, all error first; 49.93 ns 72 cases, 48 error
       and 24 OK
   * - ``make early-pulse-fault`` (grade, window 16)
     - fails first at ``pulse 4.96 ns after the write's frame, read from edge
       p+2: retry after the errors from a frame taken 215.2 ns after the
       release, less than W + 1 clk periods (220.0 ns)``, the case of run
       record bench_1_5
   * - keep time of 16 edges, planted
     - fails: ``OK from a frame taken 631.6 ns after the release, later than
       571.4 ns``
   * - held result kept until collected, planted
     - fails: ``no OK after 40 frames``

The test has no lower bound on the OK frame, so a keep time shorter than 15
edges would pass it; the shared-channel cases and the model cover that. It
runs on the release 1.1 RTL and the grade, not on the frozen RTL of A and B.

Results
-------

.. list-table::
   :header-rows: 1

   * - bench and RTL
     - runs
     - ``ring`` run, simulated time
   * - frozen bench, frozen RTL with the change (A, B)
     - 11 of 11 pass
     - 149.2 us (79.5 us before)
   * - release 1.1 bench, release 1.1 RTL with the change (A1, B1, compact)
     - 12 of 12 pass
     - 462.4 us (392.8 us before)
   * - release 1.1 bench, release 1.5 RTL with the change (speed grade)
     - 12 of 12 pass
     - not recorded

The frozen bench needs the ring clock range as bench defines now
(``RING_PERIOD_LOW_NS``, ``RING_PERIOD_HIGH_NS``); without them it stops at
build on the missing define. Not run here: the netlist bench, coverage and
mutants, which the sign-off runs (run record release_1_6).
