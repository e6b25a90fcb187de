fast_layout: the speed grade from the first placement to a clean route
=====================================================================

These runs took the 100 MHz speed grade from the first placement of run
``fast_place_first`` (record fast_paths) to a routed layout that meets
10.0 ns. The netlist is the same in all of them: the release 1.1 RTL
synthesized at 10.0 ns, 27,945 cells and 281,883 um2. Each change was judged
behind the clock tree, where timing repair has run, and by the global route
of the route stage (adjustments 0.2, 0.1, 0 and 0 on met1 to met4), which
stops short of detailed routing on any overflow or on setup under
-0.10 ns. Runs 1 to 3, 8 to 10, 12, 14 and 15 used 8 threads, runs 4 to 7 used 4 side by
side (4 threads for runs 11 and 13 too), so their figures are for judging
and were not built again; runs 14 and 15 ran side by side at 8 threads.

.. list-table::
   :header-rows: 1
   :widths: 5 33 10 10 12 30

   * - run
     - change
     - setup behind the tree (ns)
     - setup at global route (ns)
     - overflow at global route
     - result
   * - 1 ``fast_place_first``
     - revision A's floorplan at 10 ns, channel 250 um
     - -0.073
     - -0.136
     - not reached
     - stopped on the setup floor: ``fuse_data[26]`` to
       ``u_merge.fuse_ready``
   * - 2 ``fast_route_first``
     - fuse link registers in the port band at the east end
     - +0.357
     - +0.257
     - 1 (met2) at (676, 414), buffer 0's west pins
     - stopped on the overflow
   * - 3
     - bank column at the west strip, 78.7 um beside buffers 0 and 2
     - +0.345
     - +0.240
     - 1 at (580, 731), bank 0's corner in the channel
     - stopped on the overflow
   * - 4
     - placement density 0.40 instead of 0.28
     - +0.235
     - not run
     - 3,114 at placement (against 869)
     - dropped: the analyzers crowd more and lose time
   * - 5
     - channel 300 um
     - +0.333
     - 0 overflow
     - 0
     - routed: +0.292 ns, ``shift`` reset bound +0.539 ns
   * - 6
     - channel 330 um
     - +0.370
     - 0 overflow
     - 0
     - routed: +0.369 ns, ``shift`` reset bound +0.205 ns
   * - 7
     - reset trees, channel 250 um
     - +0.267
     - not run
     - not run
     - ``shift`` reset bound +2.738 ns behind the tree (run 1: -0.155)
   * - 8
     - channel 330 um and reset trees, 8 threads
     - +0.317
     - +0.178
     - 0
     - routed: +0.340 ns at ss, hold +0.095 ns at ff, no router or
       antenna violations; two reset-tree pins at 1.052 ns of slew in the
       sign-off's ``electrical`` (run ``signoff_fast_first``, whose layout
       was rebuilt under it at 4 threads, so its other figures are not used)
   * - 9
     - run 8 with the upper nets of the kept tree open to design repair
       after the timing-driven placement
     - +0.236
     - -0.056
     - 1 at (1863, 814), analyzer 1's region above buffer 1
     - stopped
   * - 10
     - run 8 with the tree's upper nets routed on met3 and met4
     - +0.317
     - +0.178
     - 2 at (1863, 814)
     - stopped
   * - 11
     - channel 360 um and run 10's tree (4 threads)
     - +0.250
     - +0.058
     - 0
     - routed: +0.292 ns
   * - 12
     - tree built again on the placed pins, upper nets open to repair and
       on met3 and met4, channel 360 um
     - +0.318
     - +0.173
     - 4 at (124, 1090), the west strip beside bank 1
     - stopped
   * - 13
     - run 12 with routability-driven placement (4 threads)
     - +0.218
     - -0.094
     - 9 at (124, 1311)
     - dropped: 3,778 of overflow at placement against 1,626
   * - 14
     - run 12 with the channel at 330 um
     - -0.350
     - -0.380
     - 17 at (124, 1325)
     - dropped
   * - 15
     - run 12 with the west strip at 129 um, so the column beside buffers 0
       and 2 is 69.5 um
     - +0.310
     - +0.362
     - 0 (tightest gcell 112%, 0.6% of the die over 100%)
     - routed: +0.371 ns in ``func`` and +0.289 ns in ``shift`` at ss,
       hold +0.090 ns at ff, no router or antenna violations, nothing for
       the ECO stage to mend; the final layout

Fuse link
---------

Run 1 showed the fuse inputs crossing the die twice. The handshake, beat
and idle registers sat with the merger in the west, so ``fuse_data`` went
2 mm west and the result came back 2 mm to ``fuse_ready`` at the east
end::

   fuse_data[26] (in)              7.219
   rebuffer557 .. rebuffer11822    8.723   four inverters on 0.09 to 0.19 pF
   _42294_ (xor2, beat compare)    9.080
   ... nand4, nor2, o21ai, inv ...
   rebuffer9816 .. rebuffer9817   11.468   three inverters on 0.16 to 0.19 pF
   u_merge.fuse_ready/D           11.499   required 11.570, slack +0.072

With the 48 registers packed into the band beside the fuse pins, the worst
fuse input became ``fuse_data`` to ``u_merge.image_wr_low``, a bank write
register in the west, with +0.37 to +0.62 ns in the routed runs.

Overflow
--------

The one track over in runs 2 and 3 was in the channel and the column
beside bank 0 and buffer 0, where analyzer 0's table logic, the merger's
result wires and the column's north-south wires meet (congestion map of
run 3: the hot spots are analyzers 0 and 1 in the channel and analyzers 2
and 3 in the north strip). A wider channel spreads analyzers 0 and 1; at
300 and 330 um the global route had no overflow, and the north strip kept
340 um for analyzers 2 and 3. A denser placement (run 4) made the hot spots
worse.

Reset
-----

Design repair built each reset net as a chain of buffers, because the
placer and repair treat the net as one large fanout to be split where it
first exceeds its limits. The placement stage now builds the tree itself
(five levels for the 1,770 pins of the core reset, two for the ring's 58)
before the timing-driven placement, which drops inner buffers unless they
are kept. In run 8 the kept tree no longer fitted the moved registers: 11 of
its 145 leaf nets spanned over 400 um and the upper nets up to 1.8 mm, and
two buffers of the second level saw 1.052 and 1.046 ns of slew, over the
1.0 ns limit (design review, FR3; the ECO stage of run 8 reported the same
two misses and could not mend the kept nets). Opening the upper nets to
repair (run 9) or routing them higher (run 10) changed the global route
enough to overflow at the tightest gcell, so run 12 builds the tree again
on the placed pins and lets repair buffer its upper nets.

The cost shows in the final layout: the ``shift`` bound of ``rst_n`` keeps
+0.289 ns, with about 20 repeaters on the way to the farthest leaf, against
+2.74 ns behind the clock tree for the unrepaired tree of run 7. The upper
levels are grouped four by four without a bound on their span, so a node
can feed children 1 mm apart. A tree whose upper levels are grouped by
distance is the next step if that margin must grow.

Congestion
----------

After the channel was widened, every route of this series had its tightest
gcells at about 116% of what detailed routing can fill, in one of three
places: analyzer 1's region above buffer 1, the west strip beside bank 1
where the ring group's pins meet the ring slave, or the corner of bank 0.
Small changes moved the overflow between them (runs 9 to 14). Widening the
west strip from 120 to 129 um took the tightest gcell to 112% and the share
of the die over 100% from 1.1% to 0.6%, with no overflow.

Sign-off
--------

Run ``signoff_fast`` signed off the layout of run 15 at commit ``313d719``
(``signoff run signoff/mbisr_fast.toml -j 6 --record``, 1,168 s)::

   PASS  electrical   19 of 19 items passed
   PASS  slack        45 of 45 items passed
   PASS  drc          3 of 3 items passed
   OPEN  bench        14 of 16 items passed
   SIGNOFF OPEN mbisr_fast (not signed off): 25 passed; open: bench, coverage, mutants, gatesim

.. list-table::
   :header-rows: 1

   * - figure
     - run 8 (routed)
     - run 15, ``signoff_fast``
   * - setup ``func``, ss
     - +0.340 ns (route stage)
     - +0.433 ns
   * - setup ``shift``, ss (reset bound)
     - not signed off
     - +0.190 ns
   * - hold, ff
     - +0.095 ns (route stage)
     - +0.097 ns
   * - slew over the limit
     - 2 pins (ECO stage)
     - none
   * - insertion delay, skew, port registers (own report, ss)
     -
     - 3.194 ns, 0.345 ns, 125 ps
   * - cell area, power, drop
     -
     - 421,737 um2, 105.4 mW, 0.35%

The open items are the bench's (run record fast_bench). The grade's own
checks passed on the same layout (``make fast-checks``): scan shift through
all eight chains, the reset check on RTL and netlist, the clock report at
ss, tt and ff, the floorplan and scan check (14,823 items) with its 24
planted faults, and the final netlist proved equal to the RTL.

Not done
--------

The clock tree is the compact derivative's without change. An own tree that
spends less insertion delay, as the plan suggests, was not tried, because
the routed layout meets the period without it.

The routed layout is in ``route_fast.png``.
