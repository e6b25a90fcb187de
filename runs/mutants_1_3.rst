mutants_1_3: survivors of four draws and of the hand-made mutants, against the boot timing
==========================================================================================

Release 1.3 adds a check of every boot event to the cycle, so the survivors
that change only the cycle of a result or of the load start become
catchable. Before that bench landed we drew the mutants four times for
revisions A and A1 on the bench of release 1.2, re-created the twelve
hand-made mutants of the release 1.1 logic as a make target, and worked
through every survivor. Each answer below is marked as checked by
simulation or by reading.

The draws ran on an export of commit ``5cff880`` (bench and cases of release
1.2), so that the bench and cases stayed fixed during the runs, two runs at a
time at 4 jobs each::

   make release11-src
   signoff run signoff/CONFIG.toml --only design,mutants [--seed N] -j 4 --out build/t3/LEVEL_sN

Draws on the bench of release 1.2
---------------------------------

The draw is the same for A and A1 at each seed, and so are the verdicts. In
A1's seed 2 the control mutants after the first are numbered one higher (92,
99 and 107 for A's 91, 98 and 106), and so are two of the draw over all
modules (27 and 29 for 26 and 28).

.. list-table::
   :header-rows: 1

   * - seed
     - level
     - all
     - control
     - survivors, all
     - survivors, control
     - time (s)
   * - default
     - A
     - 26 of 30 (2 equivalent, 3 set aside)
     - 18 of 20
     - 2, 9, 18, 33
     - 91, 107
     - 339
   * - default
     - A1
     - 25 of 30, open under the ``tool:`` row (2 equivalent, 2 set aside)
     - 18 of 20
     - 2, 9, 18, 19, 33
     - 91, 107
     - 369
   * - 1
     - A and A1
     - 22 of 30, open under the row (1 equivalent, 1 set aside)
     - 17 of 20
     - 0, 13, 15, 16, 25, 27, 29, 30
     - 102, 105, 106
     - 353, 395
   * - 2
     - A and A1
     - 26 of 30 (1 equivalent)
     - 17 of 20
     - 17, 18, 26, 28
     - 91, 98, 106
     - 293, 337
   * - 3
     - A and A1
     - 26 of 30 (2 equivalent)
     - 19 of 20 (1 equivalent)
     - 4, 15, 19, 22
     - 103
     - 254, 298

In A1's default draw the command's proof of mutant 19 ended undecided again
(run record mutants_1_1_1), and ``make release11-check-mutant19`` proves it.
Seed 1 misses the bar by four, and under the ``tool:`` row it shows as open,
not failed, which is the weakness that record gives. Seed 1's draw differs
from that of the run record mutants_1_1_1 in four of its eight survivors, so
the draw of a seed is not fixed across commits.

How the answers were checked
----------------------------

For each survivor we made a scratch copy of the RTL in which only the
mutated instance sees the change (an edit guarded by the analyzer's
``PORT``, selected by a plusarg), and a copy of the bench with a monitor of
the boot events: the cycles of every ``rc_update``, of the first shift of
every shift burst and of every run of strobe cycles. From these we took F,
L, T and the gaps of each case's measured run, in the form that the bench of
release 1.3 checks, and compared them and the four ``PEAK_FILL`` values with
the unmutated copy. The copies were built with Verilator (``--binary
--timing``, assertions left out as in the sign-off's mutants check) and run
at 12.5 ns. Every re-created mutant passed the bench of release 1.2, as the
command's did. Three of them first failed it, because the re-creation did
not match the command's mutant (two bitmap terms of one row and column
entry only, which its netlist shows) or because an RTL assertion fired;
those three were corrected and run again.

New stimuli were written as scratch cases with the generator's own case
type and model, and run through the bench's case test (``+case=NAME`` with
``+case_root``). The reference model of release 1.3 predicts the same F,
L, T, gaps and peak fill levels as the unmutated RTL in all 61 scratch
cases that we compared, so the proposed cases can be generated as they
stand.

Survivors
---------

Verdicts: (a) caught once the bench checks the boot timing to the cycle,
(b) caught by a new data pattern at the result check, (c) no sequence at the
ports shows it, open where no answer was found. "L 49 to 109" gives L of
the measured run with the RTL as written and with the mutant.

.. list-table::
   :header-rows: 1
   :widths: 10 34 8 38 10

   * - draw, number
     - change
     - verdict
     - reason or test
     - checked by
   * - default, control 91
     - ``u_seq.chain_load_start``: ``state == ST_WAIT`` inverted
     - (a)
     - The load starts one cycle late. L grows by one in every existing case,
       A and A1 (workload 72 to 73, repair 50 to 51, reserve_lat8 572 to
       573, and so on)
     - simulation
   * - default, control 107
     - ``u_ana3.second_room`` stuck at 1 when the first bit also allocates
     - (a)
     - New case, pattern of the tables case's slot 21 alone in slot 15, the
       last slot, with w0 and r0 only: L 49 to 109. In the tables case the
       overflowing record is read again in two more elements and overflows
       in the mutant too
     - simulation
   * - default, 33
     - ``u_ana3``: ``column_table[11] == head_second`` stuck at 1
     - (a)
     - New case: six two-bit records fill twelve column entries, then a
       record whose second bit is new. The mutant finds that bit in entry
       11 and fails only after the whole search: L 49 to 109
     - simulation
   * - default, 18
     - ``u_ana2.row_free_first[8]`` stuck at 1
     - (a), A1 only
     - New case with twelve row entries held and a record that commits its
       first bit's column and needs a row: ``PEAK_FILL2`` 7 to 9 (14 with a
       32-record row after it). The mutant reaches the unrepairable flag 3
       to 4 cycles later by settling. No case moved L, so for A it is open
     - simulation
   * - default, 2
     - ``u_merge.out_of_spares`` never set
     - (c)
     - Specification, Repair merger, Merge: the union cannot overflow once
       the seed is right
     - reading
   * - default, 9
     - ``u_ring.u_ack_sync.first_stage`` never reset
     - (c)
     - A: specification, Resets (minimum length). A1: only the number of
       retry frames before OK can change, which section Register ring slave
       leaves free (run record mutants_1_1_1)
     - reading
   * - A1 default, 19
     - ``u_ana0.row_two_hit`` stuck at 0
     - (c)
     - Equivalent (``make release11-check-mutant19``); specification,
       Settling
     - proof
   * - seed 1, 0
     - ``u_ana0``: ``~row_room`` stuck at 0
     - (a)
     - A1: existing table_full case, ``PEAK_FILL0`` 3 to 5. A: table_full's
       slot-18 pattern alone in the last slot with March C-, L 49 to 109
     - simulation
   * - seed 1, 13
     - ``u_ana0.row_select[5]`` inverted in the set of bitmap bit (5, 7)
     - (a)
     - A1: existing table_full case, ``PEAK_FILL0`` 3 to 4. A: table_full's
       slot-20 pattern alone in the last slot, L 127 to 121
     - simulation
   * - seed 1, 15
     - ``u_ana2.settle_row_value`` bit 9 stuck at 0 for row entries 0 and 1
     - (b)
     - New case in slot 11 with a row above 511 committed by settling
       (row 513, then column 20 fails three times): the chains hold row 1.
       No case tests a row above 511 today
     - simulation
   * - seed 1, 16 and 25
     - ``row_free_second[6]`` (``u_ana3``) and ``row_free_first[4]``
       (``u_ana1``) ignore one bitmap bit
     - open
     - As 18: the row entry taken after a column commit, on an instance
       with seven or more row candidates and so unrepairable either way
       (specification, End of an instance). No event moved in the aimed
       cases nor in 200 random dense patterns in the last slot
     - reading, simulation (no catch)
   * - seed 1, 27
     - ``u_ana3.first_set`` ignores column entry 11
     - (a)
     - table_full's slot-20 pattern alone in the last slot, L 127 to 121
     - simulation
   * - seed 1, 29
     - ``u_ana1.col_b_no_slot`` ignores ``col_b_slot1``
     - (b)
     - New case: one record commits both of its columns, the second into
       slot 1. The mutant makes the instance unrepairable
     - simulation
   * - seed 1, 30; seed 1, control 105; seed 2, control 91
     - must-repair tests of ``u_ana3`` and ``u_ana1`` lose one term
     - open
     - Each moves a commit from the record to settling in the next cycle,
       with the same tables after it. No event moved in six aimed cases nor
       in 200 random dense patterns in the last slot
     - simulation (no catch)
   * - seed 1, control 102
     - ``u_ana3.settle_needed`` stuck at 0
     - (a)
     - New case: three rows of two fails, then a column committed by its
       third fail. Settling runs out of rows at once; without it the
       instance fails after the whole search: L 49 to 109
     - simulation
   * - seed 1, control 106
     - ``u_ana3.column_table[5]`` takes the second bit when it should not
     - (a)
     - tables slot-16 and slot-20 patterns and table_full's slot-20 pattern,
       each alone in the last slot: L 64 to 58, 66 to 60, 127 to 121
     - simulation
   * - seed 2, 17
     - ``u_ana1.column_table`` entry 6, bit 6 stuck at 0
     - (a)
     - New case on port 1 alone: bit 67 in entry 6, twelve columns, then bit
       67 again; the mutant overflows at once: L 109 to 66
     - simulation
   * - seed 2, 18
     - ``u_ana3`` bitmap bit (4, 5) never set by a second bit
     - (b)
     - New case of five rows and six columns: the mutant's search takes the
       pair of rows 2 and 3, which leaves a fail uncovered
     - simulation
   * - seed 2, 26
     - ``u_ana2.row_room`` always from ``row_room_first``
     - (a)
     - New case: twelve rows, the eleventh only in column X, then a
       thirteenth row in X. No overflow in the mutant: L 49 to 109
     - simulation
   * - seed 2, 28; seed 3, 19
     - a pair term of the count of row entry 10 (``u_ana3``, ``u_ana0``)
     - (a)
     - New cases on the mutant's port alone with eleven row entries: the
       mutant commits row entry 10 and fails early, L 109 to 66
     - simulation
   * - seed 2, control 98
     - ``u_merge.low_half`` also loaded on half 1
     - (c)
     - The word is written at the half-1 beat from the half 0 held before
       that edge, and a beat out of order fails the phase and zeroes the
       image (specification, Fuse link). No event differs in any run
     - reading, simulation
   * - seed 2, control 106
     - ``u_ana0.record_apply`` while settling
     - open
     - The record applied early is applied again after settling with no
       new cell. No event moved in the 262 scratch cases
     - reading, simulation (no catch)
   * - seed 3, 4
     - ``u_merge.fused_rd_en`` not gated by ``run_clear``
     - (c)
     - A bank read in the start cycle whose data no job uses, since the
       start clears the merger's run state (specification, Restart). No
       event differs in any run
     - reading, simulation
   * - seed 3, 15
     - ``u_ana0``, row entry 1: the term ``one[0] & two[2]`` of the count
       of three stuck at 0
     - (c)
     - That count is used only while both spare columns are left, and then
       the record that brings a row to three fails commits it (specification,
       Record rules, step 4), so no row entry holds three. No event differed
       in 262 scratch cases
     - reading, simulation
   * - seed 3, 22
     - ``u_ana2``, column entry 8: the count of two of row entries 4 to 7
       stuck at 0
     - (a)
     - New case: eight columns from four two-bit records, column entry 8
       failing in row entries 4, 5 and 8. The mutant misses the third fail,
       does not commit the column and fails after the whole search: L 49 to
       109
     - simulation
   * - seed 3, control 103
     - ``u_load.rc_shift`` set by ``run_clear``
     - (a), with a check of the clear
     - One more ``rc_shift`` cycle two cycles before every chain clear, in
       every run. F, L, T and the gaps do not move, so the bench must also
       check that a clear is exactly 1,536 consecutive shifts and that
       ``rc_shift`` is low outside a clear or a load (interface notes,
       Repair chains)
     - simulation

With the boot timing and the chain clear checked and the new cases in, the
scratch runs give these counts. They are forecasts, not sign-off results.

.. list-table::
   :header-rows: 1

   * - seed
     - all, A
     - all, A1
     - control
     - left
   * - default
     - 27 of 30
     - 27 of 30
     - 20 of 20
     - 2, 9, and 18 (A) or 19 (A1, replaced where its proof finishes)
   * - 1
     - 27 of 30
     - 27 of 30
     - 19 of 20
     - 16, 25, 30; control 105
   * - 2
     - 30 of 30
     - 30 of 30
     - 17 of 20
     - control 91, 98, 106
   * - 3
     - 28 of 30
     - 28 of 30
     - 20 of 20
     - 4, 15

On the bench of release 1.3
---------------------------

The bench of release 1.3 (commit ``bec86e7``) checks every boot event to the
cycle, the chain clear's form and, in release 1.1, the exact peak fill, and
its ``table_full`` run goes on through nine cases with their pattern in the
last slot tested. They take their patterns from the answers above: mutant 107
(``last_overflow_second``), 33 (``last_column_full``), 18
(``last_row_commit_full``, A1 only through ``PEAK_FILL2``), seed 1's control
102 (``last_settle_budget``), seed 2's 26 (``last_row_room``), seed 3's 22
(``last_column_third``), seed 1's 15 (``settle_high_row``) and 29
(``two_column_commit``) and seed 2's 18 (``pair_search``). Commit
``25cd50a`` added four more after them: table_full's slot-20 pattern alone
in the last slot under March C- (``last_freed_rows``, for seed 1's 13 and
27 and control 106) and three patterns on one port only
(``last_column_again`` on port 1 for seed 2's 17, ``last_row_two_columns``
on port 3 for seed 2's 28, ``last_row_fused_column`` on port 0 for seed 3's
19). Their inputs are those of the scratch cases above, compared file by
file. Of the proposed cases only the one for seed 1's 0 (table_full's
slot-18 pattern) was left out, because ``last_row_room`` catches that mutant
too and the existing table_full case catches it at A1.

The command's own draw, three runs per RTL at different job counts, two runs
side by side (A with A1) on the machine of 15 threads, with the working
tree of ``bec86e7``::

   signoff run signoff/CONFIG.toml --only design,coverage,mutants -j JOBS --out build/mut13-CONFIG-jJOBS

The first two pairs ran with the ``tool:`` row still in ``signoff/pending``,
the third with the file empty.

.. list-table::
   :header-rows: 1

   * - level
     - jobs
     - proof of 19
     - all
     - control
     - survivors, all
     - mutants check (s)
   * - A
     - 12
     - undecided
     - 26 of 30
     - 20 of 20
     - 2, 9, 18, 19
     - 151
   * - A
     - 3
     - undecided
     - 26 of 30
     - 20 of 20
     - 2, 9, 18, 19
     - 372
   * - A
     - 6
     - proved
     - 27 of 30
     - 20 of 20
     - 2, 9, 18
     - 217
   * - A1
     - 3
     - undecided
     - 27 of 30
     - 20 of 20
     - 2, 9, 19
     - 396
   * - A1
     - 12
     - proved
     - 28 of 30
     - 20 of 20
     - 2, 9
     - 180
   * - A1
     - 8
     - undecided
     - 27 of 30
     - 20 of 20
     - 2, 9, 19
     - 197

Every run passed. With mutant 19 counted as a survivor the bench catches 26
of 30 at A and 27 of 30 at A1, so the bar holds whether the command's proof
finishes or not, and the control draw is caught whole (91 and 107 now on the
load start). B and B1 carry the RTL and bench of A and A1, and the compact
derivative those of A1. The ``tool:`` row on ``mutants`` was removed from
``signoff/pending``. The proof itself is unchanged: its command line still
carries ``prlimit --cpu=20`` at ``patience`` 2 (``mutants/proofs/proof19.log.cmd``
of every run above), and ``make check-mutant19`` still proves that mutant.

Seed draws on the bench of release 1.3
--------------------------------------

The draws with ``--seed`` 1 to 3 ran twice on the working tree: first with
the nine cases of ``bec86e7`` (commit ``2123444``, at 12 jobs), then with the
four cases of ``25cd50a`` as well (at 6 jobs), one run at a time, while
other runs used the rest of the machine::

   signoff run signoff/CONFIG.toml --only design,mutants --seed N -j JOBS --out build/seed13[b]-CONFIG-sN

Each seed drew the same mutants as on the bench of release 1.2, at A and at
A1, with A1's control numbers one higher in seed 2 as before.

.. list-table::
   :header-rows: 1

   * - seed
     - bench
     - all, A and A1
     - control
     - survivors, all
     - survivors, control
     - mutants check (s), A and A1
   * - 1
     - ``2123444``
     - A 25 of 30 (FAIL), A1 26 of 30
     - 18 of 20
     - A 13, 16, 25, 27, 30; A1 16, 25, 27, 30
     - 105, 106
     - 181, 193
   * - 1
     - ``25cd50a``
     - 27 of 30
     - 19 of 20
     - 16, 25, 30
     - 105
     - 237, 267
   * - 2
     - ``2123444``
     - 28 of 30
     - 17 of 20
     - 17, 28 (29 at A1)
     - 91, 98, 106
     - 156, 180
   * - 2
     - ``25cd50a``
     - 30 of 30
     - 17 of 20
     - none
     - 91, 98, 106 (92, 99, 107 at A1)
     - 213, 211
   * - 3
     - ``2123444``
     - 27 of 30
     - 20 of 20
     - 4, 15, 19
     - none
     - 154, 158
   * - 3
     - ``25cd50a``
     - 28 of 30
     - 20 of 20
     - 4, 15
     - none
     - 146, 158

On the bench as released every seed passes both bars at A and A1, and the
survivors are those of the forecast above, mutant for mutant. Seed 1's 13
at A and 27, and control 106, fell to ``last_freed_rows``; seed 2's 17 and
28 and seed 3's 19 to the one-port cases. The survivors left are answered in
the table of survivors: seed 1's 16, 25, 30 and control 105 and seed 2's
controls 91 and 106 are open, with no sequence found that shows them and no
proof that none exists; seed 2's control 98 and seed 3's 4 and 15 are (c),
with their reasons from the specification. The default draw was run again on
``25cd50a`` (``--only design,coverage,mutants -j 7``, runs ``mut13b-*``): A
26 of 30 with 2, 9, 18 and 19 left (proof of 19 undecided), A1 28 of 30 with
2 and 9 left (19 proved), 20 of 20 in control logic at both.

Hand-made mutants of the release 1.1 logic
------------------------------------------

``make release11-hand-mutants`` (``flow/mutants.mk``) runs
``scripts/hand_mutants.py`` on the list ``tests/cases/hand_mutants.txt``. Each
entry names a file of the patched RTL, a text that must occur in it exactly
once, its replacement and a description. The script applies every edit to a
copy of the patched design before it builds anything, builds and runs the
unmutated copy, which must pass every run of the release 1.1 design file,
and then builds each mutant with Verilator and runs all of those runs,
reporting caught or survived with the runs that caught it. It fails when an
edit does not apply, when a copy does not build or when the unmutated copy
fails. A list entry whose text is not in the file was seen to stop it (exit
1), and so was the unmutated copy while the script still took the
simulator's closing report for the bench's last line.

The twelve mutants cover each line that the patch adds or changes: the peak
register's reset, clear, compare and update, the ring node's decode of the
four registers, its error on a write, the ``ID`` value, the flag's count
(two values of the compare) and the count's enable (two changes). On the
bench of release 1.2, 10 of 12 were caught::

   caught    peak_reset_ones         by test=reserve, test=ring
   caught    peak_kept_at_start      by test=reserve, test=config
   caught    peak_takes_lower        by ten runs
   caught    peak_one_short          by test=reserve, test=config, test=fuse
   caught    peak_decode_low_bit     by test=reserve
   caught    peak_write_accepted     by test=reserve, test=ring
   caught    peak_fill3_unmapped     by all eleven case runs and test=ring
   caught    id_of_release_1_0       by test=ring
   caught    flag_one_early          by test=short_resets
   caught    flag_four_early         by test=short_resets
   survived  count_free_running      the release count keeps counting after the flag has risen
   survived  count_one_more          the release count stops one cycle after the flag rises
   10 of 12 caught

On the bench as released (commit ``25cd50a``), ``python3
scripts/hand_mutants.py`` with the arguments of the make target at 3 jobs
again caught 10 of 12, the same ten, and the same two count mutants
survived. The peak mutants that change the value are now caught by every
case run, since each checks the exact peak fill; ``id_of_release_1_0`` by
``test=ring`` and the two flag mutants by ``test=short_resets`` as before::

   caught    peak_takes_lower        by ten runs
   caught    peak_one_short          by ten runs
   caught    peak_decode_low_bit     by ten runs
   caught    peak_fill3_unmapped     by eleven runs
   survived  count_free_running      the release count keeps counting after the flag has risen
   survived  count_one_more          the release count stops one cycle after the flag rises, at 1 instead of 0
   10 of 12 caught

The earlier run in a scratch copy gave 8 of 12 against the bench before
``test=short_resets``. The two flag mutants that survived it are now caught:
the access in the first ``ring_clk`` cycle after a core reset of 27 ns gets
OK instead of error. The two count mutants are (c): ``release_count`` is read
only in ``core_up || release_count == 4'd15``, which is masked while the flag
is high, and ``rst_n`` clears both (specification, Register ring slave, which
gives only the flag's rise). This was read, not proved.

Not done
--------

- Survivors 16, 25 and 30 and control 105 of seed 1, controls 91 and 106 of
  seed 2, and 18 of the default draw at revision A have no catching
  stimulus and no proof that none exists; they stay open.
- The count mutants, seed 2's control 98 and seed 3's 4 and 15 were not
  proved equivalent; their answers rest on reading.
- No seed was run for revisions B and B1, whose bench and RTL are those of
  A and A1.
