First synthesis and the candidate-table depth
=============================================

The first synthesis of the whole RTL, at commit 5444cef, with the functional
constraints of commit e83f8ee. Synthesis read the slow Liberty
(ss, 1.60 V, 100 C), the typical SRAM views without their 0.04 ns slew limit,
and the LEFs for wire estimates. Registers keep their names and polarity, and
the hierarchy is flattened. The tools and their settings are listed in
``tools/README.rst``.

At the package's depth of 8 the block has 21,068 cells, 22% below the planned
36,000 when the table is at its largest. Every accepted depth was then synthesized.

Depth trials
------------

The top takes no ``CAND_DEPTH`` parameter, so ``make depth-trials`` gives each
trial a run-time copy of the package with the depth changed. Two trials ran
side by side on four threads each. Slack is the synthesis estimate of the
layout (wires, clock tree and port buffers).

.. list-table::
   :header-rows: 1

   * - ``CAND_DEPTH``
     - cells
     - cells without buffers and ties
     - registers
     - cell area (um2)
     - slack (ns)
     - time (s)
   * - 6
     - 18,045
     - 18,035
     - 5,310
     - 204,806
     - +0.007
     - 6
   * - 7
     - 19,662
     - 19,652
     - 5,430
     - 215,936
     - +0.011
     - 5
   * - 8
     - 21,068
     - 21,058
     - 5,558
     - 226,878
     - +0.163
     - 6
   * - 9
     - 22,664
     - 22,654
     - 5,702
     - 239,001
     - +0.061
     - 7
   * - 10
     - 24,634
     - 24,624
     - 5,846
     - 252,371
     - +0.054
     - 7
   * - 11
     - 26,374
     - 26,364
     - 5,998
     - 264,973
     - +0.038
     - 10
   * - 12
     - 27,902
     - 27,892
     - 6,158
     - 277,368
     - +0.005
     - 10

Each step of depth adds about 1,640 cells over the four analyzers, and 30 to
40 registers to each. Depth 12 comes nearest 36,000 cells and is still 8,100
below. Reaching the planned size would take a depth of about 17, outside the
accepted range, so the planned figure was high for this RTL. The macros add
1,519,579 um2 at every depth.

Timing
------

The clock is met at every depth by the estimate. The slack stays near zero
because synthesis trades spare time for area. A build for speed would have
about 3.7 ns to spare:

::

   [FLOW-040] 21074 cells, 5558 of them registers, area 1746456.6; the clock of 12.50 ns
              is met with 0.16 ns to spare, by an estimate of the layout
   [FLOW-041] the clock looks loose: by a guess without loads, a build for speed would
              have some 3.74 ns to spare

At every depth the latest path is the analyzer's match and update loop, from
the record head to the fail bitmap or the column-table enables. At depth 12
it is 24 cells deep:

::

   Path from u_ana3.head_row[4]$_DFFE_PP_/Q to u_ana3.column_table[63]$_DFFE_PP_/DE:
     arrives at 10.811, is needed at 10.816, slack 0.005
      1.384  edfxtp_1 (u_ana3.head_row[4])
      3.941  o2111a_1
      4.325  inv_2, fanout 13
      6.565  a2111o_1
      8.305  and2_4
     10.811  o21ai_1 (u_ana3.column_table[63] enable)

The timer's own report in ``timing.txt`` reads -23 ns on the write-data
registers. It takes ideal clocks and wires by fan-out with no buffers, and 17
nets there drive up to 144 register pins each (``u_port0.tp_wdata``), which
synthesis leaves to the layout to buffer. The placed netlist of the first
placement record closes those paths.

Equivalence
-----------

The netlists at depths 8 and 12 were proved equal to their RTL (exit 0):
446 outputs and 350 SRAM pins compared, with ``scan_en`` and ``test_mode``
held at 0 and ``scan_out`` removed from both sides. Each proof took 6 to 7 s.

Findings
--------

- Depth 12 is the one nearest 36,000 cells. Setting it is a change of the
  package, which we left to the RTL.
- The top has no ``CAND_DEPTH`` parameter, so the depth cannot be passed from
  make until ``mbisr`` declares one and hands it to the analyzers.
- ``u_seq.cur[51]`` is never read, and synthesis removed it (the only register
  bit without a cell).
- The write-data fan-out above means that each port's 72 write-data registers
  along the south edge load from a few shared nets.

Not checked here: hold (synthesis does not time it), the shift mode, and any
layout beyond the one at depth 8.
