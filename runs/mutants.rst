M1: benches for the surviving mutants
=====================================

The first mutant runs of the sign-off command (``make mutants``) on the
nine-run top-level bench caught too few mutants at both levels:

.. list-table::
   :header-rows: 1

   * - Level
     - All, before
     - Control, before
     - All, after
     - Control, after
     - Bar
   * - rxa_lane
     - 20 of 30
     - 16 of 20
     - 30 of 30
     - 20 of 20
     - 85%, 70%
   * - ludhiana_rxa
     - 17 of 30
     - 17 of 20
     - 29 of 30 (1 more proved equivalent)
     - 19 of 20
     - 85%, 70%

Most survivors sat in one offset of one lane's marker search: a mismatch bit
inverted or a carry stuck in the distance count of, say, offset 12. Such a
mutant changes the count by one, which shows only when a marker at that very
offset carries exactly the threshold's number of errors, or one more. The
top-level bench locks each lane at one offset with clean markers, so it
never got there. The other survivors sat in paths no run reached: the FIFO
read side just after a reset, a failed confirmation, counter saturation and
the read-back of ALIGN_ERRORS, and the configuration copy after a core reset.

Two benches were added through the sign-off configuration's extra benches,
written from the specification:

* ``rxa_lane_tb`` drives the partition alone. It locks at every one of the
  64 offsets and sends markers with exactly the threshold's number of bit
  errors and one more, at positions chosen so that every bit of every
  offset's count is exercised over the runs, and checks MARKER_ERRORS,
  LOCK_COUNT, LOSS_COUNT and STATUS exactly over the ring. Further runs take
  the lock machine through failed confirmations and loss, and the lane
  through rx and core resets at varied phases.
* ``ludhiana_rxa_lanes_tb`` does the same on every lane of the top, and
  takes both ports through a repeated lane number and past the top of the
  primitive count.

Results are from ``signoff run --only bench,mutants`` at both levels. The one
top-level survivor left and the one control survivor are listed in the run's
``mutants.csv``; the sign-off bars are met.
