release_1_0: both revisions from a clean checkout
=================================================

Release 1.0 is commit ``19ffee2``. It was cloned into an empty folder, with
``build/`` a link to an empty cache folder and an empty ``HOME``, and these
commands were run:

::

   make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12
   make handoff
   make handoff-check-fault
   signoff run signoff/mbisr.toml --release -j 12
   signoff run signoff/mbisr_revb.toml --release -j 12

``make signoff`` rebuilt revision A from synthesis to GDS, applied the ECO,
and ran both sign-offs and the project's own checks on both layouts. It exited
0 after 1,927 s. The layout stages took about 70 s for revision A and 30 s for
the ECO, and the rest was the two sign-off runs. Every stage came out with the
key of the earlier runs in the working tree, and revision A's final DEF equals
that of ``signoff_a2`` byte for byte. Both sign-offs recorded figures equal to
those already in ``runs/signoff.csv``, so the file did not change.

Verdicts
--------

::

   make signoff, revision A:   SIGNOFF PASS mbisr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   make signoff, revision B:   SIGNOFF PASS mbisr_revb: 30 passed; not applicable: rebuilt, levels, faults, record
   --release, revision A:      SIGNOFF PASS mbisr: 30 passed; not applicable: frozen, rebuilt, levels, faults
   --release, revision B:      SIGNOFF PASS mbisr_revb: 31 passed; not applicable: rebuilt, levels, faults

The release runs took 794 s and 819 s. In them the ``record`` check compared
16 and 17 figures with ``runs/signoff.csv`` and passed. Revision B's
``frozen`` check passed 5 of 5 items against revision A's final layout, and
its goals passed 4 of 4, ``cells_touched`` = 709 among them.

Own checks and hand-off
-----------------------

In the same ``make signoff``, on each revision's final netlist and layout:

.. list-table::
   :header-rows: 1

   * - check
     - revision A
     - revision B
   * - scan shift through all eight chains
     - SCAN PASS
     - SCAN PASS
   * - four-state reset check, RTL and final netlist
     - XCHECK PASS, XCHECK PASS
     - XCHECK PASS, XCHECK PASS
   * - clock report
     - PASS, 6,052 registers within 3.5 ns and 0.6 ns at every corner
     - PASS, the same
   * - floorplan and scan check
     - 14,714 passed, 0 failed
     - 16,326 passed, 0 failed, with revision B's pin order; the copy with
       the fuse group reversed was rejected

``make handoff`` built the views of both revisions and read them back
(``HANDOFF revision a PASS``, ``HANDOFF revision b PASS``) in 136 s together
with the fault test. ``make handoff-check-fault`` planted 9 faults in copies
of revision A's views and 10 in revision B's, and every read-back rejected its
fault.

Not run in this release: the hand-off views are not read by a chip-level
flow, and no test patterns were generated. The GDS of revision A built here
differs in its bytes from the earlier one, while the DEF it is streamed from
is equal.
