Clock tree from the die centre
==============================

The clock stage (``make cts``, ``flow/mbisr/clock.tcl``) builds the core
clock from a planned structure. An inverter at the ``clk`` pin, in the middle
of the west edge, drives a trunk of double width and spacing on met3 to the
die centre. There two roots start four levels of inverters over the
registers and macro clock pins (leaves of up to 30 registers within 200 um,
then three levels of at most four cells), and three gated roots drive the
eleven clock gates, each with a branch of its own (a buffer beside the gate,
splits and leaves). Every register and every gate's clock pin lies an even
number of inversions below the pin. ``ring_clk`` gets a small tree of its
own from a buffer at its pin. Branches are then evened out with pads (clock
buffers and delay cells) against the slow corner, first on global routes in
the clock stage and once more on the extracted wires in the route stage.

Stock trees first
-----------------

The trial trees of the placement records were run again on the 0.28
placement. Their extracted figures had been taken without parasitics: the
timing session logged ``LPN-0206 No parasitics are estimated or read, so
wires take no time``, so 1.92 to 2.71 ns was the tree without its wires. With
the wires the stock trees miss the limit:

.. list-table::
   :header-rows: 1

   * - tree at ss
     - levels
     - insertion delay (ns)
   * - tree builder from the port, ``clkbuf_8`` and ``clkbuf_16``, 30 sinks
     - 9 to 11
     - 3.50 to 3.81 by its own estimate, 4.11 at the latest register
   * - the same with ``clkinv_16`` allowed, routed and extracted
     - 10 to 13
     - 3.78 to 4.09
   * - buffer trunk to the centre, tree builder below it
     - 10 to 12
     - 3.85 to 4.15 by its own estimate
   * - inverter trunk, gated nets built first, routed and extracted
     - 8 to 10
     - 2.96 to 3.47, skew 0.5

The tree builder joins clusters in twos, so it builds eight or more levels
over 200 leaves, and at ss a ``clkbuf_16`` stage costs 0.3 to 0.45 ns. An
inverter stage costs 0.2 to 0.3 ns, and a level of four instead of two halves
the depth. The planned tree has four levels below the centre.

What the planned tree needed
----------------------------

- The first version fed every gate through three inverters, so each gate saw
  the inverted clock. The ring gate showed it, as a setup miss of 2.5 ns on
  ``u_ring.u_hold_gate.u_cell/GATE`` against ``ring_clk'``. The branch below
  a gate now starts with a buffer, and the stage stops if a gate sees the
  falling edge.
- One gated root drove the wires to all eleven gates: 0.71 pF and 0.95 ns
  for one stage. One register root drove the four first-level nets at double
  width: 0.75 pF and 1.0 ns. Both are split now (three gated roots, two
  register roots), and only the trunk keeps the double width.
- The router laid long stretches of the trunk on met1 (over 40 segments). The
  trunk and the inner clock nets are now held to met3 and met4.
- The extraction guessed the cut resistances (``LPN-0085 The LEF gives no
  resistance for mcon via via2 via3 via4``). With the kit's typical values
  (9.3, 4.5, 3.41, 3.41 and 0.38 ohm a cut, read from its parasitic models),
  as sign-off sets them, the latest register came 0.15 to 0.2 ns later, and
  the project's extraction then matched sign-off's parasitics within 0.02 to
  0.08 ns. At that point the tree measured 3.51 ns at ss with sign-off's
  parasitics; the split roots and the met3 and met4 rule brought it to 3.28.
- Leaves slowed to ``clkinv_4`` and ``clkinv_8`` gave 386 register clock pins
  over sign-off's 150 ps at the typical corner (180 ps at worst). A leaf now
  keeps its edge within 0.22 ns at ss, and the worst pin reads 124 ps.

Estimates on global routes come 0.1 to 0.3 ns early against the extraction,
so the clock stage leaves 2.68 to 2.99 ns and the route stage measures 2.87
to 3.21 ns before it evens the branches out again.

Results
-------

``make clock-report`` on the final DEF, with the project's extraction, and
with sign-off's parasitics (``CLOCK_SPEF_DIR``); latency is the midpoint of
the early and late arrival at the register clock pins of ``clk``, skew the
difference between the latest and the earliest, and the port spread the
largest distance of a south port register from their mean:

.. list-table::
   :header-rows: 1

   * - corner
     - insertion delay (ns)
     - skew (ns)
     - port spread (ns)
     - with sign-off's parasitics (ns)
   * - ss_100C_1v60
     - 2.855 to 3.205
     - 0.350
     - 0.127
     - 2.899 to 3.280, skew 0.381
   * - tt_025C_1v80
     - 1.632 to 1.883
     - 0.250
     - 0.077
     - 1.679 to 1.964, skew 0.285
   * - ff_n40C_1v95
     - 1.127 to 1.333
     - 0.205
     - 0.054
     - 1.160 to 1.382, skew 0.222

Sign-off's own clock figures agree: mean arrival 3.058 ns at ss, skew 0.381
ns, the 756 port registers of ``clk`` within 0.139 ns of their mean (at most
0.5) and clock pin slew 124 ps at tt (at most 150). ``ring_clk`` reaches its
registers at 1.20 to 1.45 ns at ss, its port registers within 0.151 ns of
their mean.

The report fails as it should on a limit under the measured figure::

   $ make clock-report CLOCK_MAX_SKEW=0.3
   clock_report: FAIL ss_100C_1v60: skew 0.350 ns over 0.300 ns
   make: *** [flow/layout.mk:128: clock-report] Error 1

Open
----

- The smallest pad delays a branch by 0.34 ns, so branches early by less stay
  early; most of the 0.35 ns of skew is that. A finer pad, or a finer step of
  leaf size, would be the next gain.
- The route stage's balancing ends after three rounds with a few changes
  still asked for (nine, seven, one).
- The clock stage's timing repair resizes about 8,500 cells and replaces
  about 1,400 buffers on paths that met, because before routing all cells
  are sized together; no cone of logic is rebuilt (``-skip_pin_swap``).
