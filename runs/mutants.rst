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

M2: the top-level bench against the release survivors
=====================================================

At a release only the design's own bench counts, and run S3 (release 1.1)
left these mutants alive at the top-level bench alone:

.. list-table::
   :header-rows: 1

   * - Level
     - Mutant
     - Change
     - Why no run saw it
   * - rxa_lane
     - 17, 24, 29
     - a carry of the marker search's distance count at offsets 21, 37
       and 36
     - the bench locked each lane at one offset with clean markers; a
       carry only shows with a chunk of eight bits in error at exactly the
       threshold, or one over, at that offset
   * - rxa_lane
     - 99, 100 (control)
     - the FIFO's empty flag inverted; the read pointer's reset condition
       inverted
     - both leave the read side one entry off, which shows only in the
       words just after a read-side reset or when the receive clock stops
   * - ludhiana_rxa
     - 14
     - bit 9 of lane 0's CONFIG reset value inverted (bit 3 of the loss
       limit)
     - no run used the reset CONFIG on lane 0 through a loss of lock
   * - ludhiana_rxa
     - 30
     - ``!aligned`` stuck at 1 in port 0's deskew ``attempt_complete``
     - see below
   * - ludhiana_rxa
     - 101 (control)
     - lane 3 never sets ``lock_dropped``
     - lane 3 never lost lock through bad markers in any run
   * - ludhiana_rxa
     - 105 (control)
     - lane 0's write pointer bit 0 inverted while ``capture_valid`` is 0
     - as 99 and 100, one entry off after a reset

Tests added to the top-level bench, written from the specification and
checking only the block's ports:

* ``search`` run: every lane is taken out of lock by bad markers (one error
  over its threshold, another lane number, or a bad lane field) at a
  random threshold and loss limit, with exact reads of STATUS, LOCK_COUNT,
  LOSS_COUNT and MARKER_ERRORS (specification, sections Lock machine and
  Counters and ring node). Then the 64 offsets are shuffled over the eight
  lanes and each lane hunts through border vectors: pattern errors at its
  threshold or one over, many with whole bytes in error, at 12
  thresholds. A vector over the threshold must not become a candidate; one
  at it must give STATUS confirm with exactly that offset and lane number.
* ``rxreset`` runs: the receive clocks of every lane stop for 20 cycles in
  traffic, and the beats must go on in line order with no realignment; the
  rx resets of every lane fall over markers planted in the last words
  written before them, which must never be read, so each port must align
  exactly at the second marker after the release; and rx resets start one
  rx cycle apart inside a core reset, so that each FIFO stops at another
  entry, with markers in every word written until the core reset ends
  (section Capture and FIFO).
* ``config`` run: with no CONFIG write since the ring reset, every lane
  must take a marker with 4 pattern errors as good, keep lock over three
  bad markers and lose it at the fourth; then a loss limit of 8 is written
  on every lane, seven bad markers keep lock and the eighth ends it
  (section Counters and ring node, and the register map).

.. list-table:: Mutants caught by the top-level bench alone, which binds at a release
   :header-rows: 1

   * - Level
     - All, S3 (1.1)
     - Control, S3 (1.1)
     - All, S4
     - Control, S4
     - Bar
   * - rxa_lane
     - 27 of 30
     - 18 of 20
     - 30 of 30
     - 20 of 20
     - 26 of 30, 14 of 20
   * - ludhiana_rxa
     - 28 of 30 (1 more proved equivalent)
     - 18 of 20
     - 29 of 30 (1 more proved equivalent)
     - 20 of 20
     - 26 of 30, 14 of 20

S4 is the recorded run of both levels (``runs/release.rst``), whose mutant
check reports the share that the design's own bench catches alone. The
draw is that of S3, since the RTL is unchanged. Two of the top's mutants (2 and 109,
in port deskew) failed the ``locktime`` run in S3 and hang it in S4; a
hang counts as caught. The partition's mutant 12 hung the ``workload`` run in S3
and S5 and failed it in S4. Which of the two a mutant gives varies from
run to run; both count as caught.

The release run S5 gave the same counts at both levels as S4.

No run was added: the bench keeps eleven runs, 29.2 s of simulation in the
sign-off command's own build (26 s at 1.1).

Mutant 30 survives. With ``!aligned`` stuck at 1 the port checks its lane
map again while it is aligned. That changes the outputs only if two locked
lanes of an aligned port carry the same lane number, and a lane's number
changes only when it takes a new candidate while hunting, which drops the
port's alignment within a cycle. Taking the lane map again while aligned
gives the same map. By that reading no input sequence at the ports tells
it apart from the design, but no proof confirms it: the command's own
proof left it undecided. It stays listed in README.

Weaknesses seen while writing these tests, left as they are:

* Mutant 100 shows only when a read falls in the first cycle after the
  release and the FIFOs stopped at different entries; both ``rxreset``
  seeds catch it, but another seed may not (estimated at 3% a seed).
* Mutant 14, as the command reads the RTL, inverts bit 3 of lane 0's loss
  limit in every core cycle, not only at reset. The test at the reset
  value catches it about half the time; the loss limit of 8 catches it
  every time.
* The ``search`` run fails at other seeds before reaching the new tests:
  10 of 42 seeds tried stop at start-up with "no gap of 111 ns between
  markers", and seed 21 in the offset sweep. Only the listed seed is run.
* The simulator draws ``$urandom`` again at each use of an index written
  as ``mask[$urandom % 48]``, so such a write can clear one bit while
  setting another. The new test draws the index first; the bench's older
  ``pattern_errors`` and ``random_errors`` still use the construct, which
  still ends with the right error count but may loop longer.

M3: every compare unit at every seed (release 1.4)
==================================================

At release 1.3 the top-level bench alone left two mutants of the changed
top alive at its listed seeds (run S7):

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Why no run saw it
   * - 22
     - bit 3 of ``first ^ second`` stuck at 0 in the last carry-save
       stage of ``u_lane6``'s compare unit 31
     - the count comes out 8 low, so a near-marker at offset 31 with 9 to
       16 errors at a threshold of 8 to 15 matches; the border misses
       reached offset 31 of lane 6 only when the draw of offsets gave it
       to that lane, one seed in eight
   * - 28
     - pattern bit 42 stuck at 0 in ``u_lane1``'s compare unit 52
     - an error on bit 42 goes uncounted, which shows only on a miss at
       offset 52 of lane 1 with an error on that bit; the sweep's
       near-markers were drawn at random

Both are faults of one compare unit in one lane copy, so a test catches
them at every seed only if every unit of every lane meets a set of border
vectors that tells every partial sum of the count apart (specification,
section Marker search, and the CONFIG threshold of the interface
document). The ``search`` run now does this:

* The misses of the border vectors (30 vectors at 12 thresholds, one
  error or more over the threshold) go to all 64 offsets of every lane.
  Each costs three windows of the hunt. The candidates stay at the eight
  offsets a lane draws, because each costs a marker period.
* The offset sweep takes its threshold and the errors of its candidate
  and confirming marker from a fixed table: threshold 0 with clean
  markers, or threshold 4 with masks ``0x000000cc0000`` and
  ``0x2000d0000000``. Every lane is swept through all 64 offsets, so each
  compare unit gets one of the two pairs.

The vectors were chosen on a bit-level model of one compare unit (chunk
counts, the five carry-save stages and the compare), with each bit of
each operator inverted or stuck, 1,404 faults in all. In this model 163
of them change no result for any vector tried. The 28 misses of 1.3 find
815 of the others, and two misses added at threshold 17 (masks
``0x80d3f1047811`` and ``0x34982ca108ea``) find bit 3 of two carry terms
of the last carry-save stage stuck at 0, which no vector of 1.3 found.
Either sweep pair then finds all the rest but 3: bits 3 to 5 of the last
stage's sum stuck at 1, which show only on a match at a threshold of 8
or more. The border candidates find those 3, so only at the eight
offsets a lane draws. The model is a scratch script and is not
committed.

Results
-------

These are scratch measurements, not a project check: the 1.3 release
run's mutant benches (all mutants behind ``+signoff_mutant``) were
rebuilt with the bench of commit ``0ea99bc`` and run with the simulator
directly. A mutant counts as caught when a run fails or runs over 90 s.
The runs with no mutant at seeds 1 to 96 other than ``search`` are from
the bench of ``24bf55f``, which behaves as ``0ea99bc`` but for the two
added misses of the search run.

.. list-table:: Mutants 22 and 28, changed top
   :header-rows: 1

   * - Mutant
     - Run
     - Seeds 1 to 96
   * - 22
     - ``search``
     - caught at 96 of 96 (STATUS after the misses at threshold 9 shows
       a candidate at offset 31)
   * - 28
     - ``search``
     - caught at 96 of 96 (a near-marker of the sweep, or a miss, becomes
       a candidate at offset 52)
   * - none
     - each of the twelve runs, the two with a random reset included
     - 96 of 96 pass in every run

.. list-table:: Mutants caught by the top-level bench alone, at the listed seeds
   :header-rows: 1

   * - Level
     - All, S7 (1.3)
     - Control, S7 (1.3)
     - All, 1.4 bench
     - Control, 1.4 bench
   * - rxa_lane
     - 30 of 30
     - 20 of 20
     - 30 of 30
     - 20 of 20
   * - ludhiana_rxa_eco
     - 28 of 30
     - 20 of 20
     - 30 of 30
     - 20 of 20

Mutant 25 of the changed top and 105 of the partition were proved
equivalent in S7 and are left out of the counts. Top mutant 30 is caught
only by the ``skew`` run of the changed top, as before.

Not run: the sign-off command's own mutant check (no new draw), seeds
other than the listed ones for the mutants other than 22 and 28, the
extra benches, and the 1.2 top. The partition's mutant bench ran only at
the listed seeds.

M4: mutants of the idle search (revision 2.0)
=============================================

The sign-off command's mutant check ran on the revision 2.0 RTL, with the
design bench alone at its listed seeds, in the recorded run S11 (the same
draw as in L1's whole runs). The recorded run S12 on the release layout,
with the same RTL and bench, caught the same counts with the same
survivors (partition 30, 97, 98 and 107; top 20), and so did the release
run S13 (``runs/release.rst``).

.. list-table:: Mutants caught by the design bench alone
   :header-rows: 1

   * - Level
     - All, 1.4
     - Control, 1.4
     - All, S11
     - Control, S11
     - Bar
   * - rxa_lane
     - 30 of 30
     - 20 of 20
     - 29 of 30
     - 17 of 20
     - 85%, 70%
   * - ludhiana_rxa
     - 30 of 30
     - 20 of 20
     - 29 of 30
     - 20 of 20
     - 85%, 70%

Each survivor was read against the RTL:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Reading
   * - partition 30
     - ``enable`` stuck at 1 in ``window_valid && enable``
     - The search runs on every window, as at 1.4. It changes only whether
       the search toggles, never what the pins show.
   * - top 20
     - ``!reset_n`` stuck at 1 in the counted stage gate's enable
       (``u_lane6``)
     - The counted stage's gate stays open. It changes only whether the
       search toggles.
   * - partition 98
     - ``searched`` stuck at 1 in ``result_found && searched``
     - ``found`` is read only in HUNT, where every window is searched, and
       the windows in flight when a lane returns to the hunt were searched
       too (G3), so the qualification never changes the value read. It
       changes nothing that the pins show.
   * - partition 107
     - the position count loses its reset
     - The count is read only outside the hunt, after a candidate has set
       it, and a reset puts the lane in HUNT. It changes nothing that the
       pins show.
   * - partition 97
     - ``word_in_group < LAST_WORD - 2`` stuck at 0 in the spacing hold-off
     - A new marker spacing is then taken only while hunting. A spacing
       written while a lane confirms or is locked would take effect at the
       next hunt, which the pins would show as lost markers. The design
       bench writes the spacing during a confirmation only at start-up, at
       seeds outside its listed ones (RG3's seeds 4, 9, 16 and 14 more),
       and a core reset follows that clears the lane, so no listed run sees
       it. It is left as a survivor of the locked bench.

M5: mutants of revision 2.1
===========================

The sign-off command's mutant check ran on the patched sources of revision
2.1, with the design bench alone at its listed seeds, in the recorded run
S14 (``release.rst``). The test record T1 (``tests_2_1.rst``) gives the
tests that the patch added for release 2.0's survivors and the planted
faults that each was seen failing on.

.. list-table:: Mutants caught by the design bench alone
   :header-rows: 1

   * - Level
     - All, S12
     - Control, S12
     - All, S14
     - Control, S14
     - Bar
   * - rxa_lane
     - 29 of 30
     - 17 of 20
     - 29 of 30
     - 18 of 20
     - 85%, 70%
   * - ludhiana_rxa
     - 29 of 30
     - 20 of 20
     - 29 of 30
     - 20 of 20
     - 85%, 70%

Partition 97 (the spacing hold-off never holding) is now caught by the
``config`` run, which writes the marker spacing while every lane is locked.
Partition 30 and top 20 change only whether the search's counted stage is
clocked. The design bench may observe only the pins and the ring (the
sign-off command's design check fails a bench that names anything inside
the design), so they survive it; the marker search unit test counts that
stage's clock edges and fails on both. Partition 98 and 107 survive as read
in M4. No mutant of either draw fell in the changed lines of the deskew,
whose planted faults the deskew unit test catches.

M6: mutants of revision 3.0
===========================

The sign-off command's mutant check ran on the mended RTL, with the design
bench alone at its listed seeds, in the recorded run S16 (``release.rst``).

.. list-table:: Mutants caught by the design bench alone
   :header-rows: 1

   * - Level
     - All, S14
     - Control, S14
     - All, S16
     - Control, S16
     - Bar
   * - rxa_lane
     - 29 of 30
     - 18 of 20
     - 29 of 30
     - 17 of 20
     - 85%, 70%
   * - ludhiana_rxa
     - 29 of 30
     - 20 of 20
     - 28 of 30
     - 19 of 20
     - 85%, 70%

The mended RTL draws new mutants. Each survivor was read, and each new one
was planted by hand in a scratch copy of the RTL and run through the unit
benches:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Mutation
     - Read
   * - partition 6
     - the configuration copy's ``first_wait == 3'd1`` inverted, so the
       first sample goes into force in the wait's other cycles
     - ``rxa_config_sync_tb`` fails 38 of 80 writes
   * - partition 108
     - ``core_started`` stuck at 0 where the first sample is taken, so the
       sample is taken in every cycle and the one that goes into force is
       a cycle old
     - passed ``rxa_config_sync_tb`` while it asked for one core period of
       stable ring value; with two periods, as the toggle path gives, it
       fails 12 of 80 writes, and release 2.1's copy 26 (it failed 13 with
       one period)
   * - top 4
     - bit 2 of the clock control's LANE_ENABLE copy's ``first_wait`` read
       inverted
     - the same mutation in the unit bench's copy fails 14 of 80 writes
   * - top 100
     - the lock machine's ``in_last_group`` stuck at 1 in the search enable,
       so the last windows of every group are searched
     - changes power only; ``rxa_lock_machine_tb`` fails it (75 windows
       searched in confirm and lock, at most 56 wanted)
   * - partition 98 and 107, top 20
     - as in M4 and M5
     - the design bench cannot observe them; top 20 fails the marker
       search unit test

The design bench may observe only the pins and the ring, and a value that
goes into force a few cycles early or late after a reset, or a search
enable that is 1 too often, does not show there.

M7: mutants of revision 3.1
===========================

The sign-off command's mutant check ran on revision 3.1's RTL, with the
design bench alone at its listed seeds, in the recorded run S18
(``release.rst``).

.. list-table:: Mutants caught by the design bench alone
   :header-rows: 1

   * - Level
     - All, S16
     - Control, S16
     - All, S18
     - Control, S18
     - Bar
   * - rxa_lane
     - 29 of 30
     - 17 of 20
     - 29 of 30
     - 17 of 20
     - 85%, 70%
   * - ludhiana_rxa
     - 28 of 30
     - 19 of 20
     - 28 of 30 (1 more proved equivalent)
     - 19 of 20
     - 85%, 70%

The survivors are M6's mutations. The partition's keep their numbers (6,
98, 107, 108); at the top the clock control's ``first_wait`` bit is now
mutant 5 (M6's top 4), and 20 and 100 are as before. The three in the
configuration copy were planted again by hand in scratch copies of
revision 3.1's RTL and run through ``rxa_config_sync_tb`` with its ring
reset case (``tests_3_1.rst``):

.. list-table::
   :header-rows: 1

   * - Survivor
     - Mutation
     - ``rxa_config_sync_tb``
   * - partition 6
     - ``first_wait == 3'd1`` inverted
     - fails, 39 errors in 80 writes and 164 ring resets
   * - partition 108
     - ``core_started`` stuck at 0 where the first sample is taken
     - fails, 12 errors
   * - top 5
     - bit 2 of ``first_wait`` read inverted (planted in the unit bench's
       copy, which the lane's ring node drives)
     - fails, 26 errors

Partition 98 and 107 and top 20 and 100 were not run again; M6 reads them.
