mutants_1_0_1: survivors of release 1.0 and a faster bench
===========================================================

A clean rebuild of release 1.0 on another machine failed the ``mutants`` check
with 25 of 30 caught. The RTL and the draw were those of this machine, where
the check passed with 26 of 30, but there the proof of mutant 19 did not
finish, so mutant 19 counted as a survivor instead of being replaced. The pass
had rested on that proof.

Each survivor was read against the specification and the RTL. None of them
changes what the ports show, apart from the cycle at which a result or the
load arrives, and the specification gives no such cycle. The bench therefore
cannot catch any of them, and no bench change moves the count on this draw.
The run ``so1`` below confirms it: the same ten mutants are left, with the
same verdicts as in the release.

The bench did change in three ways:

- Each test runs in an initial process of its own. The simulator had built
  the whole test sequence as one process, a C++ function of 72,000 lines
  whose compile alone took 19 s. The largest process is now 12,500 lines.
- The tables case has three more patterns on every port (slots 11 to 13): a
  row failing in three words that its count commits, a two-bit record whose
  second bit finds its own entry among two held columns, and a two-bit
  record with both bits new while a column with two fails is held. A copy of
  the analyzer that matches the second bit against every held column fails
  the new patterns on every port.
- The repair case fits in 32 rows (address limit 127, was 415) and the
  restart case in half its addresses (limit 63, was 127). No pattern was
  dropped.

Run
---

Run ``so1`` on commit ``c44fa4c``::

   signoff run signoff/mbisr.toml --only design,bench,coverage,mutants -j 6

::

   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        15 of 15 items passed, 33 s
   PASS  coverage     3 of 3 items passed, 38 s
   PASS  mutants      2 of 2 items passed, 236 s
   all: 86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent, 3 set aside)
   control: 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

Counted from ``mutants/mutants.csv`` of that run:

.. list-table::
   :header-rows: 1

   * - draw
     - caught
     - survived
     - proved equivalent
     - set aside
     - caught, as the check counts
     - caught, proofs counted as survivors
   * - all
     - 26
     - 4
     - 2
     - 3
     - 26 of 30 (86.7 %)
     - 26 of 32 (81.3 %)
   * - control
     - 18
     - 2
     - 0
     - 0
     - 18 of 20 (90 %)
     - 18 of 20 (90 %)

With proofs counted as survivors, the draw over all modules misses the bar of
26 of 30. Every mutant that it lacks is one of those below, so only an RTL
change or another draw would move it.

Survivors and equivalents
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 54

   * - number
     - change as the run prints it
     - why no run at the ports can catch it
   * - 2
     - ``rtl/mbisr_merger.sv:360``: ``'~job_unrepairable'`` stuck at 0 in the
       logic of ``u_merge.out_of_spares``
     - The out-of-spares flag is never set. The seed commits every fused line
       and lowers the analyzer's budget, so a soft result never holds more
       lines than the fused word leaves free, and the union never overflows.
       The specification (Repair merger, Merge) says this cannot happen and
       keeps the flag as a check.
   * - 9
     - ``rtl/mbisr_sync.sv:13``: ``u_ring.u_ack_sync.first_stage`` is never
       reset
     - The first flop samples the acknowledge on every ring edge of the reset.
       The ring reset drops the request at once, and the core drops the
       acknowledge three ``clk`` edges after that, about 40 ns. A reset of
       the minimum length (specification, Resets: three ``ring_clk`` plus
       two ``clk`` periods) therefore ends with the flop at 0 as if reset.
   * - 14
     - ``rtl/mbisr_analyzer.sv:768``: constant bit inverted after
       ``else if (run_clear)`` in ``u_ana2.spare_row_valid``
     - Proved equivalent. A run clear leaves the analyzer idle, and every
       instance starts with a seed that loads ``spare_row_valid`` before
       anything reads it (specification, Redundancy analyzer, Seed).
   * - 18
     - ``rtl/mbisr_analyzer.sv:382``: ``u_ana2.row_free_first[8]`` stuck at 1
     - It acts only when row entries 0 to 8 all hold fails outside the column
       being committed. Nine rows then need cover from two rows and one
       column, where the specification's bound (End of an instance) allows
       four, so the instance is unrepairable either way. Only the cycle of its
       result moves.
   * - 19
     - ``rtl/mbisr_analyzer.sv:316``: ``u_ana0.row_two_hit`` stuck at 0 in
       ``row_total_two``
     - Proved equivalent here, undecided on the other machine.
       ``row_total_two`` is used only with one spare column left, and
       settling commits every row with two fails before the next record is
       applied (specification, Settling), so ``row_two_hit`` is 0 whenever a
       record is applied.
   * - 33
     - ``rtl/mbisr_analyzer.sv:265``: ``'column_table[k] == head_second'``
       stuck at 1 in ``u_ana3.second_col_match``
     - In the mutated netlist the stuck compare is that of column entry 11
       (the one that ``pick_column`` selects with bit 11). Entries are
       allocated lowest first, so entry 11 is in use only after twelve
       columns have been in use at once, twice the bound of six for a
       repairable instance. The instance is unrepairable with or without the
       mutant.
   * - 91
     - ``rtl/mbisr_march_seq.sv:146``: ``'state == ST_WAIT'`` inverted in
       ``u_seq.chain_load_start``
     - The load starts one cycle later, and the start pulses that follow fall
       while the loader is busy or finishing, and are ignored. The image,
       the shift count and the ``rc_update`` to ``rc_done`` spacing are
       unchanged. The specification gives no cycle count from the last merged
       word to the first load shift.
   * - 107
     - ``rtl/mbisr_analyzer.sv:445``: the value after
       ``second_room = col_room_two;`` stuck at 1 in ``u_ana3.second_room``
     - It acts when a record needs two new column entries and only one is
       free, so eleven columns are in use. ``test=repair`` reaches this on
       port 3 (tables case, instance 93, overflow on the second bit) and the
       instance comes out unrepairable with and without the mutant. Without
       the overflow flag the search runs through every set before it fails,
       so only the cycle of the result moves.

Mutants 18, 33 and 107 act only on instances that the tables already mark for
failure, which is why the design review found the overflow rule visible only
in the depth-6 replay (DR13). Mutants 0, 10 and 11 were set aside by the check
and are not counted.

Bench time
----------

The bench check's time includes the bench build, which took 4 to 6 s to
convert and 13 to 14 s to compile after the change (26 s before). Run times
vary by a few seconds with the load of the machine, so the table also gives a
run of ``design,bench`` alone on an idle machine (``so2``, same bench).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - ``so1``
     - ``so2``
   * - bench check (s)
     - 40.3
     - 33.0
     - 20.9
   * - sum of run times, ``rtl_simulation_s``
     - 14.2
     - 13.2
     - 11.2
   * - ``test=repair`` (s)
     - 3.5
     - 1.7
     - 1.6
   * - ``test=restart`` (s)
     - 2.7
     - 1.8
     - 1.7
   * - mutants check (s)
     - 316
     - 236
     -
   * - coverage check (s)
     - 122
     - 38
     -

``bench_port_ops_per_cycle`` stays 3.9985 from ``test=workload``, and
coverage stays at 100 % of lines and branches. ``make check-analyzer-depth6``
passes on the new repair records, and ``make check-analyzer-depth6-fault``
still catches its planted fault at instance 42. All eleven runs also pass in
the simulator of ``tools/``.

Not done
--------

- No survivor is caught, so the bar with proofs counted as survivors is not
  met (26 of 32). On a machine where the proof of 19 does not finish, the
  check fails again with 25 of 30.
- The cycle timing of the analyzers and of the load is not checked by the
  bench, because the specification does not state it.
- The mutants were not run with another seed.
