signoff_a2: revision A under the updated limits
===============================================

The locked limits changed in two places: the planned size is now 28,000
cells (the trial synthesis at ``CAND_DEPTH`` 12 gave 27,902), and a goal holds
``die_area_um2`` between 3,975,000 and 4,015,000 um2, the outline fixed at RTL
freeze. The pending row on the old planned size of 72,000 was removed. ``make signoff
SIGNOFF_FLAGS=--record`` was run on commit ``f7336c5``. Every stage was
current, so the layout is that of ``signoff_a``, and the command read it with
the new limits in 834 s at eight jobs.

Result
------

::

   PASS  size         2 of 2 items passed, 5 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS mbisr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The size check reads "27892 cells (at most 42000), buffers and ties aside;
28000 planned", and the goals read 3.9985 port operations per cycle and a die
of 3.9947e+06 um2 against both bounds. The recorded figures did not move, so
``runs/signoff.csv`` came out unchanged. The project's own checks passed on the
same layout: scan shift through all eight chains, the four-state reset check
on RTL and netlist, the clock report (6,052 registers within 3.5 ns and 0.6 ns
at every corner) and the floorplan and scan check (14,714 items).

Review findings
---------------

Two findings of a review of the landed records and tests were fixed here.

The shift-mode setup figure disagreed between records. The README and
``signoff_first.rst`` gave +1.174 ns for ``shift`` at ss, while
``route_signoff.rst`` gave +4.310 ns, with ``setup_slack_ns=1.1742`` in its own
figure line. The per-mode items of ``report.json`` show that both are right
about different checks:

::

   recovery/shift/ss_100C_1v60  1.1742 ns  rst_n to u_port3.fb_wr_en$_DFF_PP0_/RESET_B
   setup/shift/ss_100C_1v60     4.3096 ns  u_ring.hold_addr[2]$_DFF_P_/Q to u_ring.result_data[2]$_DFF_P_/D

The command's ``setup_slack_shift_ss_100C_1v60_ns`` and its overall
``setup_slack_ns`` take the least of setup and recovery. In shift mode
``test_mode`` bypasses the reset synchronizers, so ``rst_n`` reaches the
registers directly under its one-period bound, and that recovery path is the
least slack of the run. The README's target table, ``route_signoff.rst``,
``signoff_first.rst`` and the run table now give both figures and name the
path.

DR13 had model tests only, and no RTL run showed the table-overflow rule. The
bench run ``test=table_full`` now fills the candidate tables at depth 12 (an
instance with 13 single-cell fails in distinct rows and columns overflows the
row table, others overflow the column table, fill the row table before a
must-repair column, or follow an overflow), judged against the model's
expected image and status. ``make check-analyzer-depth6`` replays the records
of the repair and table_full cases into four analyzers at ``CAND_DEPTH`` 6 and
compares their state before every record and their results with the model at
that depth; DR13's own case is instance 42 of the repair case. Both are in CI,
and the replay was seen to fail on an inverted expected result
(``make check-analyzer-depth6-fault``). The MBISR engine design review, row
DR13, names them.

Not run here: mutants with the new bench run, which the next whole sign-off
run includes.
