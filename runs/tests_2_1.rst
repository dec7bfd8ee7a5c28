T1: tests of revision 2.1
=========================

Revision 2.1 changes two functions by a metal-only ECO. The loss limit of
every lane resets to 5 instead of 4, so CONFIG reads 0x0504 after a ring
reset (C1). A port's ALIGN_ERRORS also counts each alignment that it leaves
because an enabled lane of the port lost lock, through bad markers or its rx
reset (C2). The specification gives both rules (sections Lock machine,
Counters and ring node, Deskew and Resets), and the interface document gives
the register fields.

The model, the benches and the unit tests of the revision stand in the
revision 2.1 patch with the RTL change. You apply it to a copy of the sources
with ``make eco-src`` and run everything below on that copy, through the
revision 2.1 sign-off configurations ``rxa_lane_eco`` and
``ludhiana_rxa_eco``. Release 2.0's sources are not changed.

Model
-----

The reference model holds the CONFIG reset values (threshold 4, loss limit
5, spacing 1024), which the lane model and the stimulus take after each
reset. It also holds the counting rule of ALIGN_ERRORS. A cycle counts when
the port is not leaving alignment and an attempt is abandoned, a word error
or a beat out of step is seen, or the port is aligned and enabled while an
enabled lane's registered lock is 0. A count of the first three causes
shows two cycles later. A lock loss alone shows three cycles later, because
the RTL registers it before it counts (specification, section Deskew), and
not at all when another cause counts in the same cycle. The count
saturates. The top bench keeps one such count for each port, and the deskew
unit test follows the RTL's count with the rule in every cycle.

Tests in the benches
--------------------

Existing tests that assumed a loss limit of 4 after reset now use the reset
value, and the ALIGN_ERRORS reads of the top bench that expected 0 now
expect the bench's count. The new and changed checks are listed here. Each
was seen to fail on a copy of the patched RTL with one fault planted (next
section).

.. list-table::
   :header-rows: 1

   * - Bench and run
     - Check
     - Planted fault
     - First failing line
   * - top, every run
     - CONFIG reads 0x0504 after the ring reset at the start
     - ``loss_limit_4``
     - ``CONFIG reset value: register 00 reads 00000404, expected 00000504``
       (11 runs at 0.315 us, ``standard`` at 97.44 us)
   * - top, ``config``
     - At the reset value of CONFIG, lock is kept through four bad markers
       in a row (STATUS read after the fourth) and lost at the fifth, and
       ALIGN_ERRORS of each port is exactly one more
     - ``no_lock_loss_count``
     - ``after a lock loss at the reset value of CONFIG: port 0
       ALIGN_ERRORS: register 81 reads 00000000, expected 00000002``
   * - top, ``config``
     - Loss limit 4 written on every lane, then a core reset: CONFIG still
       reads 0x0404, three bad markers keep lock, the fourth ends it, and
       ALIGN_ERRORS is exactly one
     - ``limit_lost_in_core_reset``
     - ``port 0 did not align by 18105.4 ns (lock bound 1 marker periods)``,
       then ``after bad markers at loss limit 4: lane 0 LOCK_COUNT reads
       1, expected 2``
   * - top, ``resets`` and both ``rxreset`` runs
     - ALIGN_ERRORS exactly one more after each rx reset in traffic
     - ``no_lock_loss_count``
     - ``port 1 ALIGN_ERRORS after an rx reset of lane 4: register 91 reads
       00000000, expected 00000001``
   * - top, ``markers``
     - Exactly one after a lock loss through bad markers on each port
     - ``no_lock_loss_count``
     - ``after a lock loss on port 0: port 0 ALIGN_ERRORS: register 81
       reads 00000000, expected 00000001``
   * - top, ``lanes``
     - None after a lane disable and enable, none after a port disable, one
       after an rx reset
     - ``no_lane_enable``
     - ``port 0 ALIGN_ERRORS after a lane disable: register 81 reads
       00000001, expected 00000000``
   * - top, ``locktime``
     - One for each port in each lock time round (rx resets of every lane)
     - ``no_lock_loss_count``
     - ``after the lock time rounds: port 0 ALIGN_ERRORS: register 81 reads
       00000000, expected 00000002``
   * - top, ``config``
     - MARKER_GROUPS doubled on the lanes of each port while they are
       locked. The beats must carry a marker only at the new spacing, from
       the marker before the write.
     - ``mutant_97``
     - ``port 0: beat for word 74460 is wrong or out of order`` (got marker
       1, expected marker 0)
   * - partition, ``lock``
     - At the reset value, four bad markers in a row keep lock and the fifth
       ends it, as the lane model expects
     - ``loss_limit_4``
     - ``ring_out data 00000404 for a read of 30, expected 00000504``, then
       at the fourth bad marker ``loss of lock or reset on the pins (hunt 1
       lock 0), none expected``
   * - partition, ``resets``
     - CONFIG reads 0x0504 after a ring reset and after the core reset that
       follows, 0x0209 and 0x0404 after core resets that follow writes, and
       a written loss limit of 4 ends lock at the fourth bad marker after
       the core reset
     - ``limit_lost_in_core_reset``
     - ``lane word fc029d3154e6ef5b start 1 phase 0 marker 1, expected
       fe0189338ce2db78 1 0 1 (word 18924)``

On ``loss_limit_4`` the top's ``config`` run stops on its eight failed
CONFIG reads before the bad markers, so the top's check of the fourth and
fifth bad marker was seen failing only through the partition bench, which
checks the same behaviour against the lane model.

The top bench cannot place a lock loss in the first cycle of a port disable,
in the cycle of a word error or beside a beat out of step, because the
lanes cross into the core at the phase of their own clocks. Those cases are
in the deskew unit test.

Planted faults
--------------

``tests/eco/plant.py NAME`` copies the patched sources to
``build/planted/NAME``, changes one line, and writes a design file and a
top configuration that name the copy. You run the top's design bench on it
with ``signoff run build/planted/NAME.toml --only bench --out
build/signoff_runs/planted_NAME -j 6``, and the unit tests inside the copy
with ``tests/unit/run.sh rxa_deskew_tb`` and ``tests/unit/run_lane.sh
rxa_marker_search_tb``. The partition bench was
built with the seed regression's build command on the copy's sources and run
at its listed entries.

.. list-table::
   :header-rows: 1

   * - Fault
     - Change
   * - ``no_port_enable``
     - ``lane_lost`` without ``port_enable``
   * - ``no_leaving``
     - ``lane_lost`` without ``!leaving``
   * - ``no_lane_enable``
     - ``lane_lost`` without ``& lane_enable``
   * - ``extra_count``
     - the registered lock loss counts without ``!error_counted``, so a loss
       beside another cause counts twice
   * - ``no_lock_loss_count``
     - ``error_counted`` takes ``align_error`` alone, as at release 2.0
   * - ``loss_limit_4``
     - ``LOSS_LIMIT_RESET`` of 4
   * - ``limit_lost_in_core_reset``
     - the lane's core copy of CONFIG takes the reset value of the loss
       limit at the end of a core reset, and the ring's value of every
       other field
   * - ``mutant_97``
     - ``word_in_group < LAST_WORD - 2`` stuck at 0 in the spacing hold-off
   * - ``mutant_30``
     - ``enable`` stuck at 1 in ``window_valid && enable``
   * - ``mutant_top_20``
     - ``!reset_n`` stuck at 1 in the counted stage gate's enable

Deskew unit test
----------------

The deskew unit test drives the four lanes and ``port_enable`` cycle by
cycle. Each new case starts on an aligned port, places a lock loss on an
exact cycle and ends aligned again with an exact count. A case also checks
that it reached its cycle, for example a lost lane in the cycle of a word
error, and the count is compared with the model's rule in every cycle.

.. list-table::
   :header-rows: 1

   * - Case
     - Count
     - Fails on
   * - lock loss of one lane
     - 1
     - ``no_lock_loss_count`` (``ALIGN_ERRORS 0, want 1``)
   * - lock loss in the first cycle of a port disable
     - 0
     - ``no_port_enable`` (``ALIGN_ERRORS 2, want 1``)
   * - lock loss in the cycle of a word error
     - 1
     - ``no_leaving`` (``3, want 2``), ``extra_count`` (``3, want 2``)
   * - lock loss in the leaving cycle of a word error
     - 1 in all
     - ``no_leaving`` (``5, want 4``)
   * - lock loss in the cycle of a beat out of step
     - 1
     - ``no_leaving`` (``7, want 6``), ``extra_count`` (``6, want 5``)
   * - lane disabled
     - 0
     - ``no_lane_enable`` (``5, want 4``)

The counts in the failing lines run on from the earlier cases, so "want" is
the count before the case plus the case's own. Each planted fault failed
the exact count of the cases listed and of no other case.

The same cases were run on the RTL change as first written, where the lock
loss entered ``error_counted`` in the cycle of the loss, with the faults
planted in that form (the loss as an extra registered count added beside
``error_counted`` for ``extra_count``). There ``no_leaving`` also failed the
lone lock loss, and ``no_port_enable``, ``no_lane_enable`` and the extra
count failed the same cases as above. ``no_lock_loss_count`` was not run in
that form.

The RTL change registers the lock loss for a cycle and counts it a cycle
after the other causes, because ``lane_enable`` reaches port 0's deskew too
late to join ``error_counted`` in the same cycle (``runs/eco_2_1.rst``, C2
at the top). The specification as the tests were first written gave every
cause the same two cycles, and the cycle-by-cycle check against the model's
rule then failed on the patched RTL while the exact counts agreed:

.. code-block:: text

   FAIL cycle 3559: lock loss of one lane: ALIGN_ERRORS 0, the model's rule gives 1
   FAIL cycle 28459: repeated lane number: ALIGN_ERRORS 7, the model's rule gives 8

The specification now states the extra cycle, and the model's rule follows
it (``align_error_counted`` for the other causes, ``lane_loss_counted`` for
a lock loss). The deskew unit test then passes on the patched sources, and
each planted fault of the table above again fails the cases listed there,
with the same counts, for example ``no_lock_loss_count`` with ``lock loss
of one lane: ALIGN_ERRORS 0, want 1`` and ``extra_count`` with ``lock loss
in the cycle of a word error: ALIGN_ERRORS 3, want 2``. The ring's shadows
are read far slower than a cycle, so no bench run sees the extra cycle.

The marker search unit test also counts the counted stage's clock edges. An
edge for a window that is idle or not valid, outside reset and scan shift,
fails it, and so does a reset with no edge. ``mutant_30`` and
``mutant_top_20`` fail it with ``the counted stage was clocked 5705 times
for idle windows`` and ``11523 times``. The result checks of that unit test
fail on both as well, because with the enable tied to 1 the simulator clocks
the counted stage ahead of the matched stage at the same edge. The sign-off
command's mutant runs of the whole design did not show that.

The lane unit test now expects CONFIG at 0x0504 after reset, and the
written value after a core reset.

Surviving mutants of release 2.0
--------------------------------

The mutant record (section M4) reads partition 30 and top 20 as changes that
only decide whether the search is clocked, never what the pins show. A test
of them must therefore look inside the design. The sign-off command forbids
that in the design bench: its design check fails a bench that names
anything under ``dut``. A copy of the top bench that counted the clock of
``u_lane6``'s counted stage failed that check:

.. code-block:: text

   fail bench/inside: 1 places where the bench reaches inside the design:
   .../tb/ludhiana_rxa_tb.sv:3082 dut.u_lane6

Such a name would not stand in the partition's gate-level runs either,
where the partition's netlist replaces its RTL. The design bench therefore
observes only the pins and the ring, and partition 30 and top 20 stay
survivors. Their check is the marker search unit test above, which the
mutant runs do not include.

Partition 97 shows at the pins once a spacing is written while the lanes
are locked, which the ``config`` run now does at its end (table above).
Partitions 98 and 107 stay survivors, as read in the mutant record.

Sign-off runs
-------------

``signoff run signoff/rxa_lane_eco.toml --only lock,design,bench,coverage``
and the same for ``ludhiana_rxa_eco`` passed (SIGNOFF PARTIAL, every check
run passed).

.. list-table::
   :header-rows: 1

   * - Level
     - Bench
     - Lines
     - Branches
   * - ``rxa_lane_eco``
     - 12 of 12 runs
     - 100%, 262 of 262
     - 100%, 97 of 97
   * - ``ludhiana_rxa_eco``
     - 12 of 12 runs
     - 100%, 593 of 593
     - 100%, 235 of 235

The design bench kept its twelve entries, the most that the sign-off
command allows, so every new test went into an existing run and neither
design file's list changed. The design bench ran its entries one at a time
(``-j 1``) on a quiet machine in 13.96 s of simulation, against 15 s stated
for release 2.0. The longest were ``search`` (5.1 s) and ``standard``
(2.1 s), and ``config`` took 1.2 s. Both revision 2.1 design files now give
14 s.

RG4: the revision 2.1 benches at 96 seeds
-----------------------------------------

``make regress-eco`` applies the patch, then runs every plusargs entry of
the three benches on the patched copy at 96 seeds, eight at a time, each
stopped as hung after 300 s. The benches carry the suffix ``@eco``.

.. list-table::
   :header-rows: 1

   * - Bench
     - Entries
     - First run
     - After the fix
   * - ``ludhiana_rxa_tb@eco``
     - 12
     - 1,150 of 1,152
     - 1,152 of 1,152
   * - ``ludhiana_rxa_lanes_tb@eco``
     - 5
     - 480 of 480
     - 480 of 480
   * - ``rxa_lane_tb@eco``
     - 5
     - 480 of 480
     - 480 of 480
   * - All
     - 22
     - 2,110 of 2,112, 2 failing, none hung
     - 2,112 of 2,112, none hung
   * - Wall time
     -
     - 9 min 6 s, builds 236 s
     - 8 min 56 s, builds 203 s

The longest run was ``search`` of the top, 6.6 s at seed 67.

After the model and the deskew unit test took the lock loss's extra cycle,
``make regress-eco`` ran again on the patch of the release (the model
change reaches the benches only through the package they compile): 2,112
of 2,112 runs passed, none hung, in 9 min 31 s with the builds.

The two failing runs were the ``lanes`` entry at seeds 26 and 82, with the
same first failing line:

.. code-block:: text

   [    6.504 us] BENCH FAIL: port 1 not aligned after a lane disable and enable

The cause was in the bench. After each lane disable and enable back to back
the bench allows a realignment and then reads its codeword checker. A
marker beat leaves that checker undecided until the beat after it, and at
these two seeds the read fell on a marker beat. A trace of seed 26 from a
scratch copy showed that the deskew stayed aligned the whole time, because
at both delays before the check the disable never reached the core. The
release 2.0 bench had the same race. The new ALIGN_ERRORS read just before
the section moved the check onto a marker beat, and without that read both
seeds passed. The check now waits out the undecided beat, and the second run
passed every seed.

Mutants
-------

``signoff run ... --only mutants -j 6`` ran on both revision 2.1
configurations, with the design bench alone at its listed seeds. The
survivors of release 2.0 were drawn again under their old numbers, and both
levels meet the bars.

.. list-table::
   :header-rows: 1

   * - Level
     - All, 2.0
     - Control, 2.0
     - All, 2.1
     - Control, 2.1
     - Bar
   * - ``rxa_lane``
     - 29 of 30
     - 17 of 20
     - 29 of 30
     - 18 of 20
     - 85%, 70%
   * - ``ludhiana_rxa``
     - 29 of 30
     - 20 of 20
     - 29 of 30
     - 20 of 20
     - 85%, 70%

Partition 97 is now caught, by ``test=config,seed=11``. At the partition
one mutant (the counted gate's ``SE`` pin stuck at 0) was set aside by rule
as a change of scan mode alone and redrawn. At the top, mutant 27 (bit 63 of
a candidate stuck at 0 in a lane field check of ``u_lane6``) was proved to
change no output and replaced. No mutant of either draw fell in the changed
lines of the deskew, whose faults the deskew unit test covers.

Each survivor was read against the RTL:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Reading
   * - partition 30
     - ``enable`` stuck at 1 in ``window_valid && enable``
     - Every valid window is marked searched and clocks the counted stage,
       but its bits are still held at 0 by ``enable``, so it shows no match
       and no target match. The lock machine reads results outside the hunt
       only at the marker, whose windows are searched anyway, so the pins
       show nothing. The marker search unit test fails on it.
   * - top 20
     - ``!reset_n`` stuck at 1 in ``u_lane6``'s counted stage gate enable
     - The counted stage is clocked on every cycle and takes the held-zero
       bits of idle windows. The matched stage takes it only for a searched
       window, at the edge after that window entered, so no result changes.
       The marker search unit test fails on it.
   * - partition 98
     - ``searched`` stuck at 1 in ``result_found && searched``
     - As read in the mutant record, section M4: ``found`` is read only in
       the hunt, where every window is searched.
   * - partition 107
     - the lock machine's position count loses its reset
     - As read in the mutant record, section M4: the count is read only
       after a candidate has set it.

What was not run
----------------

* Gate-level simulation, the layout and the other sign-off checks of the
  revision 2.1 configurations were not run here.
* The lanes bench of the top (``ludhiana_rxa_lanes_tb``) did not change
  and reads no ALIGN_ERRORS.
* The skew run's include file is read from the repository's ``tb`` folder,
  which the design files name as the include folder, so the patch does not
  reach it. It writes a loss limit of 4 back after its abandoned attempts,
  which is a written value and needs no change.
* The bench time of release 2.0 was not measured again on the same machine.
