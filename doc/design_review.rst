Design review findings
======================

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. A second set of cases was raised later against the
plan and the specification. Each finding below has the case that fails, the
fix now in the specification, and the test or run that covers it. Bench runs
are named by their plusargs (``+test=repair`` is the run ``test=repair``), and
model tests are in ``model/test_model.py``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR1
     - A stuck bit line over 512 rows gives one record per row on the same
       bit. With must-repair only at the end of the instance, every row
       takes a row entry and the table overflows at depth 8, although one
       spare column repairs it.
     - high
     - Must-repair lines are committed in the cycle their test fires, and a
       record on committed lines allocates nothing.
     - ``test=repair`` (full column, full row, column next to a fused row);
       model tests
   * - DR2
     - Rows 300 and 301 failing in every bit give records with the
       multi-fail flag, counts of two, and a search that may pick two
       columns and leave 70 bits faulty. Counting records also made one cell
       read many times a must-repair line.
     - high
     - A multi-fail record commits its row at once. Counts are the bits set
       in the fail bitmap, so a cell counts once.
     - ``test=repair`` (two full rows; one cell over all backgrounds); model
       tests
   * - DR3
     - Both spare columns fused and two new single-cell fails on rows 40 and
       41: the analyzer returned two columns and the union needed four.
     - medium
     - The seed commits fused lines and lowers the budget. The merger keeps
       its out-of-spares check.
     - ``test=repair`` (both columns fused, both rows fused); model tests
   * - DR4
     - At ``RD_LATENCY`` 8 a reserve of 13 entries left out the operation in
       the sequencer's register, the registered stall flag and the end
       record, so records were overwritten.
     - high
     - Fixed reserve of 16 (nearly full at 496), an assertion against a
       write into a full buffer, and an end-of-slot operation that writes
       the end record. Release 1.1 closes the remaining gap, that the fill
       level was not visible at the ports, with the peak fill registers
       (``PEAK_FILL0`` to ``PEAK_FILL3``).
     - ``test=reserve`` at ``RD_LATENCY`` 8 and 2: one word per slot and
       every read failing, so the analyzers fall behind at each instance
       change and the sequencer stalls (82 and 77 stall cycles) with exact
       results. In 1.1 it also checks the peaks against the model, reads
       them during a run, across ring and core reset pulses and after a
       restart. Its peaks of 495 to 508 at ``RD_LATENCY`` 8 and 496 to 503
       at 2 stay within ``496 + RD_LATENCY + 5``, and every read of a
       peak in any run is checked against 509, the bound at the largest
       ``RD_LATENCY``. ``test=config`` reads
       every peak 1 with no fails and 0 with all slots masked, and
       ``test=ring`` reads the registers and has writes to them refused
   * - DR5
     - Ring writes landed in a running boot run. A changed ``RD_LATENCY``
       moved the compare tap under reads in flight, and a slot mask changed
       mid-run left slots unmerged.
     - high
     - A run copies its configuration at its start. A restart drains and
       starts from the new copy. ``RD_LATENCY`` outside 2 to 8 is refused.
       Masked slots get the fused word.
     - ``test=config`` (configuration written during a run, restart, both
       runs checked, masked slots); ``test=ring`` (refusal)
   * - DR6
     - A ring reset cleared the crossing's holding registers under the
       core. A write posted just before a core reset was answered OK, and a
       25 ns ``rst_n`` pulse was never seen by the ring side.
     - high
     - Holding registers without reset, loaded only while the handshake is
       idle. Writes are split like reads. An access crossed by a core
       reset ends with error. In release 1.0 each reset lasts at least
       three ``ring_clk`` plus two ``clk`` periods. Release 1.1 closes the
       short core reset: the core flag rises only at the 18th ``clk`` edge
       after ``rst_n`` rises, so the ring side always sees it low and the
       ring channel recovers from a reset of either domain of any length.
     - ``test=ring`` (each reset at every cycle of the handshake, an access
       in the first cycle after each reset; in 1.1 core and ring reset
       sweeps of any length at every handshake step, error-window probes,
       first-cycle accesses); ``test=resets``
   * - DR7
     - ``rst_n`` alone after 101 of 192 fuse beats left the controller at
       beat 101, which the engine stored as instance 0, and ``rc_done``
       never rose.
     - medium
     - ``fuse_req`` restarts the controller, each beat carries its instance
       and half, and a timeout of 4,096 cycles ends the fuse phase with
       ``rc_fail``.
     - ``test=fuse`` (reset at several beats, stalled stream, beat out of
       order)
   * - DR8
     - The fail buffer has pins on all four sides, and the east buffers sat
       on the core edge, so their east pins could not be reached.
     - high
     - A channel of at least 60 um on every macro side, the core edge
       included, and the top bank kept off the north edge.
     - floorplan check in CI; global route without overflow
   * - DR9
     - 706 pins at 3 um fill 2,118 um of the south edge, so revision B's
       fuse group at the east end would move every test-port pin.
     - medium
     - 742 slots at 2.9 um with 35 empty slots at the east end.
     - pin-order part of the floorplan check in CI

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR10
     - After a completed run, a restart tests the memories with the soft
       spares still active, finds nothing and loads an image without them,
       so the bad row comes back with ``rc_fail`` low. ``rst_n`` alone does
       the same if the receivers keep their image.
     - high
     - Every run starts with a chain clear: 1,536 zero bits and
       ``rc_update`` before the first March operation, and ``rc_done`` and
       ``rc_fail`` low. The bench's memories apply the loaded repairs.
     - ``test=restart``; every bench run checks the chain clear
   * - DR11
     - Columns 5 (stuck 1) and 9 (stuck 0) and cell (row 100, bit 20):
       counting fails already covered by a committed column made rows 0 to
       2 must-repair and wasted both spare rows.
     - high
     - Counts are taken from the bitmap, committing a line clears its
       bitmap bits, and entries left with no fail are freed.
     - ``test=repair``; model tests
   * - DR12
     - A multi-fail record whose two recorded bits lie on fused columns was
       dropped, so an unrecorded third bit stayed faulty.
     - medium
     - The committed-column skip applies only to records without the
       multi-fail flag. A multi-fail record is skipped only on a committed
       row.
     - ``test=repair``; model tests
   * - DR13
     - At ``CAND_DEPTH`` 6 the fail that makes a column must-repair found
       the row table full and was reported as an overflow.
     - medium
     - The row and column tests come before allocation, counting the new
       fail, and overflow is reported only for a fail that is still
       uncovered and needs an entry.
     - model tests at depth 6. ``test=repair`` runs the case at the
       design's depth of 12, where it cannot overflow.
       ``make check-analyzer-depth6`` (in CI) replays the records of the
       repair and table_full cases into the four analyzers at depth 6 and
       compares the state before every record and every result with the
       model at that depth. There instance 42 fills the row table and then commits column
       30 without an overflow. ``test=table_full`` fills the row or the
       column table at depth 12 on every port. A full table at that depth
       always leaves the instance unrepairable, so the overflow rule itself
       shows only in the depth-6 replay
   * - DR14
     - A restart during the fuse phase started a run with half the fused
       image unwritten.
     - medium
     - A restart is held until the fuse phase has completed or failed.
     - ``test=restart``
   * - DR15
     - An uncollected split access blocked every other core-register access
       until a reset.
     - medium
     - A different access drops a held result and starts itself. A write
       without a final answer may be repeated.
     - ``test=ring``

Revision B ECO plan
-------------------

The Revision B ECO plan was reviewed by a reviewer who had no part in it and
read only the requirements, the specification and the plan. The findings,
with the fix that followed:

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - RB1
     - The moved registers lose about 900 um of wire on their fuse inputs
       and change leaves, and revision A's fuse hold was +0.40 ns at ff. The
       plan gave no hold figure for revision B, at ss or ff, in either mode,
       and repairs hold with no margin.
     - medium
     - The budget table gives revision B's hold at ss and ff, and the clock
       report gives the moved registers' arrival in both revisions. Hold is
       repaired to the constraints' own uncertainty and 5% derates, the
       terms that sign-off times.
     - sign-off ``slack`` (hold and output hold in both modes at every
       corner) in run ``signoff_b``; ``make eco-path-groups``;
       ``make eco-clock-report``
   * - RB2
     - The ``[frozen]`` table as described keeps "the ports" while 35 pins
       move 2,050.3 um, and "the logic" while 400 buffers are added.
     - medium
     - The plan states what each kept entry compares: ports by name and
       direction, logic up to sizes and buffers, the clock tree's cells and
       places with the 22 moved sinks named under ``except``. Pin shapes and
       order are not kept; the floorplan check holds every other pin to
       revision A's place.
     - sign-off ``frozen`` in run ``signoff_b``; ``make eco-check-floorplan``
   * - RB3
     - With at most six added to leaves of 29 or 30 registers, a leaf cannot
       reach the 37 registers that the plan gave.
     - low
     - The plan lists each leaf's count before and after (36, 36, 36, 34).
     - edit log of the ECO (``clock:`` lines)
   * - RB4
     - The plan cites a specification section Clocks that does not exist, and
       neither the mean-arrival reference nor the port-register spread was
       stated in the specification.
     - low
     - The specification's section Clocks and modes states both, with the
       500 ps that sign-off allows a block with macros.
     - sign-off ``clocks`` (port skew) in runs ``signoff_a2`` and
       ``signoff_b``
   * - RB5
     - The plan's estimates for the paths to the west strip were optimistic
       (about +1.2 ns, not +2), and it left out the instance number that
       ``image_wr_addr`` takes from ``fuse_data[31:25]``.
     - low
     - The long-net list names every fuse data bit that goes west, and the
       budget table gives measured figures for every group.
     - ``make eco-path-groups`` on run ``signoff_b``'s parasitics
   * - RB6
     - The critical path's figure was on the flow's own extraction, not
       on sign-off's terms.
     - medium
     - Every figure of revision B in the budget table is timed with the
       constraints' 5% derates on the parasitics of the sign-off run.
     - ``make eco-path-groups``; sign-off ``slack``
   * - RB7
     - The plan placed the band between the core's east edge and the fuse
       pins, which is 8 um wide; the band lies under and west of the pins,
       among locked port registers.
     - low
     - The plan describes the band and the free sites under the empty slots.
     - ECO edit log (legalization of the moved cells)

Release 1.1 functional change
-----------------------------

The release 1.1 change was reviewed by a reviewer who had no part in it, read
only the requirements, the specification, the interface notes and the RTL
patch, and worked the cases in a simulation of the patched ring slave.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - FE1
     - A read of ``STATUS`` is raised at a ``ring_clk`` edge and ``rst_n``
       falls 1 ns later and stays low. A read of ``RD_LATENCY`` taken 159 ns
       after the fall gets retry, because the channel is still dropping the
       first access, and error only at 199 ns. The interface notes allowed
       retry only in the first three ``ring_clk`` periods, and the
       specification gave error at once while the flag reads 0, against the
       busy row of the channel table.
     - low
     - A frame of another access gets retry while the channel is busy,
       whatever the flag. The window ends at the fifth ``ring_clk`` edge
       after ``rst_n`` falls (200 ns), and at the fourth (160 ns) in RTL
       simulation, where the synchronizer takes the fall at the first edge.
     - document change; ``test=ring`` (core reset sweeps at every handshake
       step, an access in the first ``ring_clk`` cycle after each reset)
   * - FE2
     - The result of a ``STATUS`` read is held and ``rst_n`` falls 20 ns
       after a ``ring_clk`` edge. At the third edge after the fall a frame
       of the held access gets OK with the value from before the reset,
       while a frame of another access at the same edge gets error. The
       specification gave error as soon as the ring side sees the flag low,
       but the abort bit is registered and lags the flag by one edge.
     - low
     - OK up to and including the first ``ring_clk`` edge at which the ring
       side sees the flag low (new accesses get error), error after. The
       RTL stays, because the access was performed and its data is correct.
     - document change; ``test=ring`` (core resets while a result is held
       and while a write is polled, with another access right after)
   * - FE3
     - In the same case a collect 20 ns or 60 ns after the fall gets OK. The
       ``rst_n`` row of the Resets table said that an access in progress
       completes with error, against the channel table.
     - low
     - An access that the core has not performed ends in error, and one
       that it has performed in OK or error.
     - document change; ``test=ring`` (core pulses while a write is polled
       end in OK or error and leave nothing behind)
   * - FE4
     - The 1.1 outcomes hold only for a ``ring_clk`` period above two and at
       most four ``clk`` periods, and only after the power-on reset of both
       domains together, but the interface notes gave only 25 MHz. At a
       120 ns period a ``SLOT_MASK`` write raised just after a short core
       reset is performed and answered with error, and at 12.5 ns a write
       cut by a ring reset is performed after the next access has been
       answered.
     - low
     - The interface notes give the range (20 MHz to below 40 MHz at an
       80 MHz ``clk``) and the power-on rule. Inside the range a request is
       dropped at most 160 ns after ``rst_n`` falls and the core first
       samples it more than 212.5 ns after, and after a ring reset the core
       lowers its acknowledge within 50 ns while the ring side samples it
       after more than 80 ns.
     - document change; ``test=short_resets`` runs the short-reset sweeps
       of ``test=ring`` again at a ``ring_clk`` period of 25.07 ns and of
       49.93 ns, the ends of the range at 80 MHz (the other runs use
       40.13 ns)
   * - FE5
     - Release 1.1 gave no figure for the shortest reset after power-up, so
       a netlist test at the minimum length had no length to apply. In RTL
       any pulse passes.
     - low
     - The specification gives the slow-corner minimum low pulse on
       ``RESET_B`` of the synchronizer's flops: 0.372 ns
       (``sky130_fd_sc_hd__dfrtp_1``) and 0.369 ns
       (``sky130_fd_sc_hd__sdfrtp_1``) at a 0.01 ns transition, and 0.59 ns
       for the scan flop at the transitions of the 1.1 layouts (at most
       0.15 ns).
     - document change; ``test=ring``, ``test=short_resets`` and
       ``test=resets`` (pulses during the fuse stream and mid-March). The
       shortest pulse of each sweep, and every single pulse, is 0.6 ns,
       just above the 0.59 ns minimum; in RTL simulation that length is
       the same as any other that spans no clock edge

Compact derivative floorplan
----------------------------

The floorplan plan of the compact derivative was reviewed by a reviewer who
had no part in it and had only the requirements, the plan, its limits, the
SRAM and cell views and the synthesized netlist. The reviewer worked the
timing cases on the slow library with estimated wires and no placement; the
layout runs then measured them.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - CR1
     - The north strip (86 um in the plan) falls under the rule that keeps
       cells out of channels under 100 um, yet the plan put the write
       registers of port engines 2 and 3 and bank 1's read capture there.
       Under the blockage their wires to the mirrored buffers' north pins
       go 416 um round each buffer through the columns.
     - medium
     - The strip stays free of cells and the plan says so. With cells
       allowed there, the loader and parts of analyzers 2 and 3 filled it
       and the columns overflowed (runs 2 and 3), while the detour of about
       90 write wires through the columns routed without overflow.
     - run record ``compact_layout``, runs 2, 3 and 10 (global-route
       overflow by layer); floorplan check of the keep-outs
   * - CR2
     - Analyzers 0 and 2 (and 1 and 3) over the same buffer share
       683 x 240 um, 55% local density in strips of 5.7:1, and the
       one-cycle table loop has about 11.0 to 12.9 ns of 12.12 ns once scan
       enables and strip-length wires are counted.
     - high
     - The analyzers are placed side by side along the channel, each over
       its own buffer's read pins, at placement density 0.45; a placement
       region was tried and dropped (run 5). The loop closes with +0.544 ns
       (``u_ana1.search_first`` to ``result_spares``) after the route.
     - run record ``compact_layout`` (unit places, routed timing at ss);
       sign-off ``slack`` check on the compact layout
   * - CR3
     - The release 1.1 path from an analyzer's ``read_ptr`` to its port
       engine's ``peak_fill`` crosses the lower row, about 1.1 to 1.24 mm
       of wire on 14 to 16 levels with an 8-stage ripple carry, estimated
       at 11.7 to 12.8 ns for pair 1.
     - high
     - No change: the placed and routed path has +0.548 ns
       (``u_ana3.read_ptr`` to ``u_port3.peak_fill``, 1,278 um apart). An
       RTL change (a registered copy of ``read_ptr``) would change the
       release 1.1 function and is not needed.
     - run record ``compact_layout`` (worst routed paths); sign-off
       ``slack`` check
   * - CR4
     - The plan gave the SRAM pin sides incompletely: 7 of the 9 read
       address bits of each buffer reach its east side or far edge, and the
       banks' read address is spread over four edges.
     - low
     - The plan lists every pin's side, and the 28 address wires and the
       banks' shared address are counted in the columns.
     - floorplan plan, section Macros; global-route overflow in the
       columns (run record ``compact_layout``)
   * - CR5
     - The outline is 1.59:1 at 61.5% starting utilization, against the
       first outline's 1.2:1 at 46%, and the plan did not say so, so the
       floorplan check had no target for it.
     - low
     - The plan states the departure and its cause (fixed width and area
       limit); the floorplan check holds the derivative to its own outline
       and area.
     - ``make compact-check-floorplan`` and its fault test
   * - CR6
     - The derivative's locked limits carry no insertion delay, skew or
       port-register spread, so without a script of the project's own the
       derivative is never held to them.
     - low
     - The clock report runs on the compact layout at ss, tt and ff with
       the limits of 3.5 ns, 0.6 ns and 0.5 ns.
     - ``make compact-clock-report`` (3.041 ns, 0.328 ns and 0.107 ns at
       ss in run record ``compact_layout``)

Release 1.2 findings
--------------------

Three findings on the record of release 1.2 were taken up in release 1.3.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - finding
     - severity
     - fix
     - covered by
   * - RR1
     - The README's A1 and B1 columns gave no figure for hold at ss, the
       test-port output slack or coverage.
     - low
     - The figures come from the release 1.3 sign-offs: hold at ss +0.382
       and +0.379 ns, outputs +5.021 and +3.767 ns, lines and branches
       100%.
     - run record ``release_1_3``, section Figures
   * - RR2
     - The clock report and the power feed-point check had been seen to
       fail by hand only, with no fault target as the other own checks
       have.
     - low
     - Each has a fault target at all five levels
       (``clock-report-fault`` and ``power-sources-fault``, with the
       ``eco-``, ``a1-``, ``b1-`` and ``compact-`` prefixes), which plants
       faults and requires each to fail for its stated reason.
     - ``tests/cases/clock_faults.py``, ``tests/cases/strap_faults.py``;
       10 of 10 planted faults caught
   * - RR3
     - The compact derivative signed off with the release 1.1 design file,
       which names revision A's functional constraints, and its early
       sign-off noted it.
     - low
     - ``scripts/level_design.py`` writes a design file for revision B, B1
       and the compact derivative that names the level's own constraints,
       and the sign-off configurations read those.
     - ``design`` check of every sign-off in run ``release_1_3``

100 MHz speed grade
-------------------

The plan of the speed grade (floorplan notes, section 100 MHz speed grade)
was reviewed by a reviewer who had no part in it, against the requirements,
the architecture notes and the first routed layout and sign-off. The grade
carries the release 1.1 RTL unchanged, so there was no RTL change to
review. Five findings came back.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - finding
     - severity
     - fix
     - covered by
   * - FR1
     - The release 1.1 reset outcomes hold for a ``ring_clk`` period of at
       most four ``clk`` periods. At 10 ns a 25 MHz ring clock is exactly
       four, and the bench's ring clock of 40.13 ns is 4.013: after a 27 ns
       core reset an access is answered OK instead of error, because the
       core's flag stays low for 170 to 180 ns, under four ring periods.
     - high
     - Release 1.4 made none: two trial changes (a flag held 17 cycles, an
       at-once abort of a dropped access) passed at 10.0 ns but each changed
       an answer at the ring port at 12.5 ns. Release 1.5 makes the flag-hold
       window a parameter of the ring slave, 16 cycles at 12.5 ns and 21 at
       the grade, so the outcomes hold up to a 50 ns ring clock at both
       clocks. The released levels keep their RTL, and the grade's change is
       a functional ECO on its routed layout.
     - run record fast_bench (section Trials, release 1.4); ``test=ring``
       and ``test=short_resets`` at both ends of the grade's range in every
       sign-off of the grade; run records eco_release_1_5 and bench_1_5
   * - FR2
     - The bench's ``test=short_resets`` cannot run at the grade's period:
       a core pulse's start lies 6.08 ns in the past at the scaled ring
       period, so Verilator stops and the project's simulator runs into the
       bench's watchdog, at every period from
       10.0 to 11.5 ns.
     - high
     - Release 1.4 made none, since the bench was locked. Release 1.5
       schedules the pulses of ``test=short_resets`` at their cause, so the
       run is valid at every core period from 10.0 to 12.5 ns, with the
       stimulus at 12.5 ns unchanged.
     - run record bench_1_5; ``test=short_resets`` at every level
   * - FR3
     - The reset trees were built on the first placement's groups and then
       kept while the timing-driven placement moved their pins: 11 of 145
       leaf nets spanned over 400 um and the upper nets up to 1.8 mm with
       no repeater, so two buffers saw 1.052 ns of slew against 1.0 ns.
     - high
     - The placement stage builds the trees again on the placed pins and
       lets design repair buffer their upper nets, which also route on
       met3 and met4.
     - ``electrical`` of the grade's sign-off
   * - FR4
     - The fuse link's high beat still runs from the pins at the east end
       to the bank write registers in the west (``image_wr_low``,
       ``image_wr_high``, ``image_wr_addr``), about 1.9 mm, so the plan's
       statement that the long way is register to register holds only for
       the handshake.
     - medium
     - The plan is corrected. The path keeps +0.32 ns or more in the
       routed layouts, and moving those registers east would put the 2 mm
       between them and the banks instead.
     - ``fuse_inputs`` class of ``scripts/unit_paths.tcl`` on the routed
       layout (run record fast_layout)
   * - FR5
     - The layout stages are keyed on their thread count, so the grade's
       own checks run at 4 threads rebuilt the whole layout in place while
       a sign-off read it.
     - low
     - Release 1.4 ran own checks and sign-offs at the layout's 8 threads.
       Release 1.5 takes every layout prerequisite off the own checks: a
       check reads the layout as built, or fails and says that it is
       missing, at any thread count.
     - run record release_1_5 (a check failing on a missing layout)

Release 1.5 flag-hold window
----------------------------

The change of release 1.5 (the ring slave's flag-hold window, 21 cycles at
the speed grade, and the bench that checks it) was reviewed by a reviewer who
had no part in it. The reviewer read the patch, both ring slaves, the bench
against release 1.3's, the sections of the specification and interface notes
that it changes and the run record bench_1_5, and ran copies of the bench in
Verilator with a directed case of its own. Before the review, the window had
been set to 20 and was changed to 21 on the evidence in the first row.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - finding
     - severity
     - fix
     - covered by
   * - WR0
     - With a window of 20, the smallest that keeps four ring periods of
       50 ns inside it, ``short_resets`` failed at 9 of 10 clock phases at
       the 49.93 ns sweep: after a 27 ns core reset at sweep point 2 a new
       access was answered OK, not error. The flag is low 2.5 ns shorter
       than at 80 MHz.
     - high
     - The window is 21, the smallest that keeps the flag low at least the
       212.5 ns of the 80 MHz levels. It passed at all ten phases.
     - run record bench_1_5 (section Window 20 and window 21)
   * - WR1
     - "Retry first and then error" for an access that meets the channel
       still dropping a cut access does not hold up to 50 ns. A write's
       first frame is taken at edge p, a 0.6 ns core pulse starts 3 to 13 ns
       later, and a read's first frame at the next edge gets retry. The
       caller repeats every third edge, and at 49.93 ns its frame at the
       seventh edge after the fall already sees the flag high, so the read
       starts and is answered OK. It fails so at every phase of that case,
       at 21 cycles and 10.0 ns and at the released 16 cycles and 12.5 ns,
       and holds at the low end of the range. The bench's sweep never puts
       a short pulse just after a write's first frame.
     - high
     - The RTL of the released levels is kept, and the grade carries its
       function. The specification and interface notes now state the
       outcome as order free when the caller's next frame is late, and give
       the range in which a caller repeating every third edge is sure of
       error: 42.5 ns at 80 MHz and 44 ns at the grade in RTL simulation,
       35.4 ns and 36.7 ns in silicon. A ring-side bit that holds the error
       until a new access has been answered would make it hold at any ring
       clock; it changes the released function and is left open.
     - ``make early-pulse`` at both ends of both levels' ranges, holding
       each answer to the specification's timing rules, and
       ``make early-pulse-fault`` (run records bench_1_5 and bench_1_6,
       sections Early core pulse); not in CI
   * - WR2
     - The range rule of at most W / 4 ``clk`` periods covers only the
       dropped request, but the specification, the bench's start-up check
       and the model's test gave it as the range of every outcome.
     - medium
     - The specification says what the rule covers and adds the condition
       of WR1.
     - specification, section Register ring slave
   * - WR3
     - The specification's section Resets still gave the range as at most
       four ``clk`` periods, 40 ns at the grade, and the ring reset's lower
       end gave 80 MHz figures only.
     - low
     - Both give the range of every level.
     - specification, sections Resets and Channel and resets
   * - WR4
     - Run records still gave 20 for the grade, and the record said that no
       check was widened, though the sanity check of ``short_resets`` on its
       swept periods moved from 40 ns to 52.5 ns at the grade. The exact
       check accepts a window one cycle short at one of its calls at 10 ns.
     - low
     - The records are corrected and say so.
     - run records bench_1_5 and fast_bench

Release 1.6 ring channel with several callers
---------------------------------------------

The change of release 1.6 keeps a held result for its owner for 15
``ring_clk`` edges. The first row is the failing case that started it. A
reviewer who had no part in the change then read the requirements, the
specification and the interface notes as changed, and worked cases through
the stated rules by hand (RC1 to RC6). After RC3 the RTL patch was changed,
the bench's reset check was brought to the new rule, and the layouts were
made again from the same starts.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - finding
     - severity
     - fix
     - covered by
   * - RC0
     - Two callers whose frames alternate drop each other's results and
       never complete. At 12.5 and 40 ns, caller 0 reads ``ELEMENT6`` on
       edges 0, 3, 6 and caller 1 ``ELEMENT11`` on edges 1, 4, 7. The result
       of caller 0's read is held from edge 7, where caller 1's frame drops
       it and starts its own read, and the pattern repeats every 15 edges.
       Callers on every second edge starve the same way, at every level.
     - high
     - A held result is kept for its owner for 15 edges (``keep_count``),
       in which a frame of another access gets retry and loads nothing.
       The specification and interface notes give the keep time, the first
       collect edge H, the longest repeat interval (15 edges) and the bound
       (m + 1) x (H + 2R).
     - the bench's shared-channel cases in the ``ring`` run (spacings 2 and
       3, at 40 ns and both ends of each level's range), failing on the
       RTL before the change; the model's tests of the channel; functional
       ECO of every level (run record eco_release_1_6)
   * - RC1
     - The interface row for a frame meeting a held result still said that
       the result is dropped and the new access starts.
     - high
     - The row gives the keep time and the outcome in it.
     - interface notes, section Where requests meet
   * - RC2
     - Callers that send the same frame do not share one result: the first
       frame after the result is held collects it, and the next starts the
       access again, which the bound did not count (18 edges against 13 with
       m = 0), and a restart is performed twice.
     - medium
     - The documents say that such callers take turns and count again in m.
     - specification, section Register ring slave
   * - RC3
     - A frame of another access answered error while the core flag is low
       dropped a kept result. A write cut by a core reset then lost its
       error, its next frame started it again, and the core performed it
       after the reset, against the outcome of step 2 in section Channel
       and resets.
     - medium
     - Such a frame leaves a kept result in place; it drops a held result
       only once the keep time is over. A repeat of the cut write then
       collects its own error.
     - the bench's ``core_pulse_held`` check in the ``ring`` and
       ``short_resets`` runs: a repeat of the cut write must get error while
       its result is kept and start anew once a read after the keep time
       dropped it, and the next repeat must do the write (run record
       bench_1_6)
   * - RC4
     - H in silicon was given as up to 9 from three ``clk`` periods, but a
       late core crossing gives 11 there.
     - low
     - The table gives up to 9 only from four ``clk`` periods.
     - specification, section Register ring slave; the model's test of H
   * - RC5
     - A repeated restart need not restart again: a held result that no
       other access dropped answers the repeat with the first OK.
     - low
     - The specification says when a repeat restarts again.
     - specification, section Register ring slave
   * - RC6
     - The interface notes gave the bound as "within", the specification as
       "less than".
     - low
     - Both say "less than".
     - interface notes, sections Register ring and Where requests meet
