RG4: the revision 2.1 benches at 96 seeds
=========================================

``make regress-eco`` runs every plusargs entry of the three benches on the
patched sources of revision 2.1 at 96 seeds (2,112 runs). The first run
found one bench race, which was fixed in the patch; on the patch of the
release every run passed, none hung, in 9 min 31 s. The test record T1
(``tests_2_1.rst``, section RG4) gives the runs, the failing seeds and
their cause.

RG3: the idle search at 96 seeds (revision 2.0)
===============================================

Revision 2.0 keeps the marker search idle outside the hunt (specification,
section Marker search). RG3 runs every plusargs entry of the three benches
that remain at 96 seeds, all on ``rtl/``, which now holds the SKEW change.
The 1.2 top's bench on the patched copies (``ludhiana_rxa_tb@eco``) is being
retired from the regression and was not run. Because ``make regress`` first
patches those copies, the regression was started with the script itself:

.. code-block:: text

   python3 tools/regress.py --jobs 4 --timeout 300 --seeds 96 \
     --only ludhiana_rxa_tb --only ludhiana_rxa_lanes_tb --only rxa_lane_tb \
     --out build/regress

.. list-table::
   :header-rows: 1

   * - Bench
     - Design and sources
     - Entries
     - Runs
   * - ``ludhiana_rxa_tb``
     - top, ``rtl/`` (design bench of both levels)
     - 12, the skew run included
     - 1,152
   * - ``ludhiana_rxa_lanes_tb``
     - top, ``rtl/`` (extra bench of the top)
     - 5
     - 480
   * - ``rxa_lane_tb``
     - partition, ``rtl/`` (extra bench of the partition)
     - 5
     - 480

That is 2,112 runs, four at a time, each stopped as hung after 300 s. The
lock machine's assertion that every marker window judged in CONFIRM or LOCK
was searched is part of the RTL, so it is live in every run, as in the
sign-off command's bench runs.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Bench
     - Idle search as first written (RTL of ``d6c97f1``, run at ``602bf76``)
     - Spacing held off the group ends (``b97ff9b``)
   * - ``ludhiana_rxa_tb``
     - 1,121 of 1,152
     - 1,152 of 1,152
   * - ``ludhiana_rxa_lanes_tb``
     - 480 of 480
     - 480 of 480
   * - ``rxa_lane_tb``
     - 480 of 480
     - 480 of 480
   * - All
     - 2,081 of 2,112, 31 failing, none hung
     - 2,112 of 2,112, none hung
   * - Wall time, builds included
     - 17 min 3 s, builds 256 s
     - 18 min 50 s, builds 278 s

The longest run is ``search`` of the top, 9.3 s at seed 23 in the second
run. Other sessions shared the machine, so the wall times are only a guide.

Failing seeds and their cause
-----------------------------

All 31 failing runs stopped on the lock machine's assertion in the first
500 ns, at 17 seeds of the design bench: 4, 9, 16, 19, 25, 26, 31, 32, 37,
38, 51, 55, 67, 76, 78, 79 and 88. Runs that start alike fail together:
seeds 26, 55 and 79 fail ``workload``, ``markers`` and ``lanes``, seeds 31
and 76 fail ``locktime`` and ``skew``, seeds 16 and 88 both ``rxreset``
runs, and the runs with a random start and ``search`` add the others. The
first failing line of ``markers`` at seed 26:

.. code-block:: text

   [460000000] %Error: rxa_lock_machine.sv:169: Assertion failed in
   ludhiana_rxa_tb.dut.u_lane4.u_lock_machine: lock machine: marker window
   judged in confirm or lock without a search

The cause is in the design. At start-up the bench writes MARKER_GROUPS
after the resets and then pulses a core reset. Until the write reaches the
core, the lanes hunt at the reset spacing of 1024 groups, and a lane can
take a real marker as its candidate and confirm at that spacing. A trace of
lane 4 at seed 26 (from a scratch copy of the RTL with a print in the lock
machine) showed the lane in CONFIRM at word 84 of group 3 when the spacing
of 4 groups arrived. The count then wrapped and judged the next window as
the marker at the new spacing, but the enable for that window had been
decided three windows earlier on 1024 groups, so the window was not
searched. The core reset that follows hides the failed confirmation from
the bench's checks, but the lane no longer did what it would have done with
the search running on every window, which confirms there.

``b97ff9b`` makes the lock machine take a new spacing at once while it
hunts, and otherwise only while the next result is not one of the last
three words of a group, so the count always wraps as the enable foresaw. A
spacing written while a lane confirms or is locked takes effect at most
three results later, which the asynchronous copy from the ring allows in any
case. The 17 seeds are the fix's test: they pass in the second run, with
every other seed.

The assertion itself was seen to fail on a scratch copy of the RTL whose
lock machine left the enable at 0 in CONFIRM. Both runs tried, ``markers``
and ``locktime`` at seed 1, stopped on it at the first confirmation (478 and
482 ns), with the message above.

What RG3 does not cover
-----------------------

* The benches reach the windows behind a lost marker only at random, and
  none of the 22 entries failed at seed 1 on a scratch copy that searched
  the marker window alone. The lane unit test therefore slips the line by
  8 bits across a word border and requires the relock one period after the
  loss (``tests/unit/run_lane.sh``). That copy failed it with "lock took 2
  periods, allowed 1", and ``rtl/`` passes it.
* Entries without ``+verilator+rand+reset+2`` keep the simulator's seed at
  1, as in RG2.
* The netlists are not simulated.

RG2: four benches at 96 seeds
=============================

At release 1.4 ``make regress`` runs every plusargs entry of four benches at
96 seeds. The changed top of release 1.3 has its own bench run, on the
copies that ``make eco-src`` patches, beside the release top's. You start
it with ``make regress REGRESS_JOBS=6`` and read the results in
``build/regress/summary.txt`` and ``build/regress/regress.tsv``.

.. list-table::
   :header-rows: 1

   * - Bench
     - Design and sources
     - Entries
     - Runs
   * - ``ludhiana_rxa_tb``
     - release top, ``rtl/`` (design bench of both levels)
     - 11
     - 1,056
   * - ``ludhiana_rxa_tb@eco``
     - changed top, ``build/eco/src`` with its include folder (design bench
       of the changed top's configuration)
     - 12, the skew run included
     - 1,152
   * - ``ludhiana_rxa_lanes_tb``
     - release top, ``rtl/`` (extra bench of the top)
     - 5
     - 480
   * - ``rxa_lane_tb``
     - partition, ``rtl/`` (extra bench of the partition)
     - 5
     - 480

That is 3,168 runs. Each entry's ``+seed`` is replaced by seeds 1 to 96,
and the two entries with ``+verilator+rand+reset+2`` take the simulator's
seed from the same number. The partition's two ``lock`` entries differ
only in their seed, so the second one takes seeds 97 to 192. The runs
recorded here went six at a time (``REGRESS_JOBS=6`` on the command line,
where the committed default is 8), and a run still going after 300 s is
stopped and counted as hung. The extra bench of the changed top's configuration
(the lane bench on the patched copies) is not part of the regression.

``make regress-selftest`` plants the inverted STATUS lock bit of RG1 in
copies of both the release RTL and the patched RTL, and each of the four
benches must fail both seeds of one run. It then runs the longest run
(``search`` of the release top, 5 to 13 s) on the good build with a 0.5 s
timeout and requires the regression to fail with that run classed HUNG.
The hang check of RG1 reused the faulty build with the markers run, which
could end as FAIL before its timeout.

The selftest passed at ``4b28c73`` in 10 min 48 s, the four faulty builds
included, and again at ``0c71ddf``, with the bench of ``0ea99bc``, in
5 min 8 s. The build stamp holds the job count, so the good build of the
top was made again there after a one-job call of the script. The first
failing lines of its faulty runs at ``4b28c73`` were:

.. code-block:: text

   ludhiana_rxa_tb        markers  seed 1  lane 0 STATUS 0000036c, expected 0000036d (lock, lane 3, offset 54)
   ludhiana_rxa_tb@eco    markers  seed 2  lane 0 STATUS 000000d4, expected 000000d5 (lock, lane 1, offset 13)
   ludhiana_rxa_lanes_tb  lanes    seed 1  lane 3 STATUS reads 00000003, expected 00000002 (words 263 to 374)
   rxa_lane_tb            lock     seed 2  STATUS reads 00000003, expected 00000002 (words 249 to 360)
   ludhiana_rxa_tb        search   seed 1  HUNG, no end within 0.5 s

With timeouts classed FAIL in ``tools/regress.py`` the selftest failed, as
it must: "a run stopped by its timeout was classed '1 FAIL', not '1 HUNG'".

Before and after
----------------

The first run used the bench of release 1.3. Each later change of the
bench was merged into the regression's branch and the whole regression run
again. The commit in parentheses is the commit that ran.

.. list-table::
   :header-rows: 1

   * - Bench
     - 1.3 bench (``61c4316``)
     - Bench at ``2ff22f0`` (``69f6b9e``)
     - Bench at ``0ea99bc`` (``81f88e7``)
   * - ``ludhiana_rxa_tb``
     - 1,055 of 1,056
     - 1,055 of 1,056
     - 1,056 of 1,056
   * - ``ludhiana_rxa_tb@eco``
     - 1,150 of 1,152
     - 1,150 of 1,152
     - 1,152 of 1,152
   * - ``ludhiana_rxa_lanes_tb``
     - 478 of 480
     - 480 of 480
     - 480 of 480
   * - ``rxa_lane_tb``
     - 480 of 480
     - 480 of 480
     - 480 of 480
   * - All
     - 3,163 of 3,168, 5 failing, none hung
     - 3,165 of 3,168, 3 failing, none hung
     - 3,168 of 3,168, none hung
   * - Wall time, builds included
     - 30 min 12 s, builds 520 s
     - 26 min 14 s, builds 550 s
     - 29 min 59 s, builds 558 s

The bench at ``24bf55f`` (run at ``18ce769``) passed all 3,168 runs in 28
min 33 s, builds 511 s. The bench of ``ab10328`` differs from it only in the
design files' bench time, which the regression does not read. Its run (at
``5fe1e9c``) was stopped after 1,050 runs, none failing, when ``0ea99bc``
changed the search run. The two bench commits merged after the last run
(``e66c930``, ``bf888e0``) change only run records and the changed top's
bench time, so the last run stands for them. The machine was shared, with a
load average between 8 and 14 during the runs, so the wall times are only a
guide. The longest run is ``search`` of either top, up to 12.8 s at
``18ce769`` and 12.1 s at ``81f88e7``, far inside the 300 s timeout.

Failing seeds and their causes
------------------------------

Every failing seed came from the bench. None points at the design of
either top, and none is inside the partition.

.. list-table::
   :header-rows: 1

   * - Bench, run and seed
     - First failing line
     - Cause
     - Fix
   * - ``ludhiana_rxa_tb`` and ``ludhiana_rxa_tb@eco`` config, seed 52
     - lane 7 STATUS after a ring reset across the candidate reads
       000001ea, expected 000005e4
     - The read shows hunt after a candidate at offset 30 with lane number
       2, where lane 7 carries number 1. The hunt at threshold 12 took
       another window ahead of the marker with its ten errors, and the
       confirming marker refused it. The bench had not checked that its
       marker was the first window to match.
     - ``88822c9``
   * - ``ludhiana_rxa_lanes_tb`` search, offsets 48 to 63, seeds 54 and 60
     - lane 0: no filler word fits at word 31610 (slip 57, threshold 22);
       lane 3 at word 26888 (slip 59, threshold 22)
     - After an rx reset at a hunt threshold of 22 the stimulus judged
       windows holding words sent during the reset, which the read side
       never takes. One of them could already match at 22, and no later
       filler word could then make its window a miss.
     - ``88822c9``
   * - ``ludhiana_rxa_tb@eco`` skew, seed 53
     - port 1: mac prim bit 0 is 0 in cycle 13161, expected 1 (run of 5)
     - The ports were disabled with blocks in flight. The design clears its
       primitive runs on the disable (specification, section Primitive
       check), but the bench's model kept the run going.
     - ``24bf55f``, in the bench part of the SKEW patch
   * - ``ludhiana_rxa_tb`` and ``ludhiana_rxa_tb@eco`` search, seed 22
       (bench at ``2ff22f0`` only)
     - lane 2: border vector 14 does not fit at offset 0
     - With misses at every offset, a miss at offset 0 shifted by one bit
       into the window before still matched for every lane number that it
       was allowed, because it also avoided the last candidate's number. The
       lane then took a candidate from it, and two later STATUS reads
       failed as well.
     - ``24bf55f``

The causes were read from the logs, the STATUS values that they print and
the specification; no waveform was taken. At ``81f88e7`` every seed of
every run passes, so no failing seed is left listed.

What the regression does not cover
----------------------------------

* The extra bench of the changed top's configuration, the lane bench on
  the patched copies, is not run. It differs from
  ``ludhiana_rxa_lanes_tb`` only in the patched RTL of the ports and the
  patched reference model.
* Entries without ``+verilator+rand+reset+2`` keep the simulator's seed at
  1, as the sign-off command runs them, so their random start values are
  the same at every seed. Only the bench's own draws change.
* The netlists are not simulated. The sign-off command's gate runs cover
  the listed seeds only.

RG1: the benches at every seed
==============================

``make regress`` runs every plusargs entry of the three benches at 32 seeds:
the top-level bench ``ludhiana_rxa_tb`` (the design bench of both levels,
eleven runs), the top's lane bench ``ludhiana_rxa_lanes_tb`` (five runs) and
the partition's bench ``rxa_lane_tb`` (five runs), 672 runs in all, eight at a
time, each stopped as hung after 300 s. It writes one table of bench, run,
seed, result and first failing line (``build/regress/regress.tsv``) and
fails on any failing or hung seed. ``make regress-selftest`` runs it on a
copy of the RTL whose lane STATUS read has its lock bit inverted, and two
seeds of one run of each bench must fail; a timeout shorter than any run
must class a run as hung.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Bench
     - Release 1.2
     - After the fixes below (commit ``15a9931``)
   * - ``ludhiana_rxa_tb``
     - 335 of 352 pass
     - 352 of 352
   * - ``ludhiana_rxa_lanes_tb``
     - 154 of 160
     - 160 of 160
   * - ``rxa_lane_tb``
     - 160 of 160
     - 160 of 160
   * - All
     - 649 of 672, 23 failing, none hung
     - 672 of 672

Failing seeds and their causes
------------------------------

Every failing seed came from a fault of the bench or of its reference
model; none was a fault of the design, so no seed joins the RTL change and
none is left failing in the partition. The regression after the fixes
passes at every seed.

.. list-table::
   :header-rows: 1

   * - Bench and run
     - Seeds
     - First failing line
     - Cause
     - Fix
   * - ``ludhiana_rxa_tb`` search; workload, markers and lanes; workload
       with random reset
     - search 1, 5, 7, 9, 11, 22, 23, 24, 27, 31; the others 31
     - no gap of 111 ns between markers
     - with marker spacings of 3 and 4 groups, the two ports' markers drawn
       at independent bases could cover the whole marker period, so the
       bench found no room for its start-up core reset and gave up
     - port 1 is moved by whole words until the eight lanes leave the gap
       with 5 ns to spare (``ca55f9b``)
   * - ``ludhiana_rxa_tb`` standard
     - 13
     - port 0 did not align by 97214.7 ns
     - the run placed each lane's marker 0 to 127 words after a common time,
       and at this seed the port's lanes stood 126 words apart, beyond the
       interface's 120 words
     - the placement is taken modulo 120 (``24a5776``)
   * - ``ludhiana_rxa_tb`` search
     - 18, 21
     - the window matches, and no plain word of it may change
     - the offset sweep judged windows that the search never reads (the one
       holding the last word before the rx reset) and the window of a
       failed marker, which the lock machine judges
     - the sweep judges windows from the first one after each; a refused
       confirmation's second candidate is checked as the first is
       (``747d7a3``)
   * - ``ludhiana_rxa_lanes_tb`` search, offsets 16 to 63
     - 8, 11, 14
     - no filler word fits at word 2033 (slip 19, threshold 9)
     - a configuration write during the hunt made the lane stimulus judge
       the window completed by the next word at the old and the new
       threshold at once, though it holds bits committed before the write
     - that window is judged at the old threshold alone (``d464625``)

Two more faults were found while the mutant tests were written:

* ``config`` at seed 13 from an all-ones start, as the mutant check starts
  every run: the model cleared its primitive runs when the core reset pin
  fell, but the beats that leave the east edge before the reset takes hold
  stepped them again. The model now starts them again at the release
  (``55080c2``).
* ``pattern_errors`` and ``random_errors`` indexed a mask with ``$urandom``,
  which the simulator draws again at each use, so one bit could be tested
  and another set. Both now draw the position into a variable first
  (``5121882``).

Mutants 14 and 100
------------------

Mutant 14 (a bit of the configuration copy's reset value inverted in
``u_lane0``) is caught by the config run at all 32 seeds: after seven bad
markers at a written loss limit of 8, lane 0's STATUS reads one count off.
Mutant 100 (the FIFO read pointer's reset condition inverted) shows only
when a lane's clock brings a word in the first cycle after the read side
leaves reset; one pass of rx resets inside a core reset missed that at 3 of
32 seeds. The rxreset runs now take three passes at independent release
phases (``15a9931``), and both rxreset runs catch mutant 100 at all 32
seeds. With no mutant on, every run of both levels passes at all 32 seeds.
These checks rebuilt the mutant bench of the 1.2 release run with the new
bench files; they are not part of ``make regress``.

On the same rebuilt bench, top mutants 22 and 28, caught at release 1.2,
survived the changed draws of the offset sweep at the listed seed, so the
top-level bench alone caught 27 of 30 and 20 of 20 (the bar is 26 and 14).
A later bench change that places near-markers on every pattern bit
(mutant 28 caught at 31 of 32 seeds) is not in release 1.3.

Bench time (2.0)
----------------

On the 2.0 RTL the sign-off command's bench check counts about half the
time of 1.4: the marker search, the largest unit, is idle outside the hunt
behind its stage clock gates, and the simulator skips the always blocks
of a clock that does not toggle. The figure ``rtl_simulation_s`` of the
command's bench check (``signoff run signoff/NAME.toml --only bench -j 5``,
the twelve runs of the design's bench) on the quiet machine, at commit
``bff8c04`` (the RTL of revision 2.0):

.. list-table::
   :header-rows: 1

   * - Configuration
     - Runs
     - ``rtl_simulation_s``
     - Load average (1, 5, 15 min) at start and end
   * - ``ludhiana_rxa``
     - 12
     - 13.5 s
     - 1.08, 1.18, 1.50 and 2.50, 1.56, 1.59
   * - ``rxa_lane``
     - 12
     - 13.9 s
     - 1.78, 1.47, 1.55 and 2.36, 1.70, 1.62

The recorded run S11 had counted 13.6 s and 14.9 s beside the rest of the
sign-off run. The bench ``seconds`` of both design files is set to 15 from
these figures, rounded up to cover the loaded one; it was 31, release
1.4's quiet figure for the same twelve runs on the 1.4 RTL.

Bench time (1.4)
----------------

At release 1.3 the sign-off command's bench check counted 30.7 s of CPU
time for the twelve runs of the changed top on a quiet machine and 47 s on
a loaded one, against its budget of 40 s. Most of a run is traffic that
the bench simulates while it waits: the status and counter checks read
the lane registers one ring read at a time, with a wait of 20 ring cycles
before each lane's counters, so a check of all eight lanes held about
3 us of traffic, and the start of every run read the ring defaults and
IDs the same way.

The bench now sends these reads back to back after a single wait for
the shadow refresh (commits ``2ff22f0`` and ``24bf55f``), and the standard
run holds the receive clocks of lanes 4 to 7, which it disables before
its hunt of 1024 groups. Every register that was read is still read and
compared, and no run or phase was removed. The misses at every offset
(mutant runs, section M3) add about 4 us to the search run.

.. list-table:: Simulated time and CPU time of each run of the changed top
   :header-rows: 1

   * - Run
     - Simulated, before (``c222b07``)
     - Simulated, ``24bf55f``
     - CPU, ``24bf55f``, one run at a time
     - CPU, ``24bf55f``, sign-off command
   * - workload, seed 1
     - 12 us
     - 6 us
     - 0.70 s
     - 0.52 s
   * - markers, seed 2
     - 21 us
     - 15 us
     - 2.12 s
     - 1.94 s
   * - lanes, seed 3
     - 17 us
     - 13 us
     - 1.73 s
     - 1.87 s
   * - resets, seed 4
     - 45 us
     - 27 us
     - 2.42 s
     - 3.61 s
   * - rxreset, seed 5
     - 22 us
     - 14 us
     - 1.69 s
     - 1.91 s
   * - standard, seed 6
     - 99 us
     - 98 us
     - 3.54 s
     - 4.52 s
   * - locktime, seed 7
     - 10 us
     - 4 us
     - 0.54 s
     - 0.52 s
   * - rxreset, seed 8, random reset
     - 22 us
     - 14 us
     - 1.99 s
     - 1.87 s
   * - workload, seed 9, random reset
     - 13 us
     - 6 us
     - 0.71 s
     - 0.86 s
   * - search, seed 10
     - 82 us
     - 73 us
     - 8.17 s
     - 10.68 s
   * - config, seed 11
     - 31 us
     - 19 us
     - 1.97 s
     - 1.89 s
   * - skew, seed 12
     - 13 us
     - 12 us
     - 1.52 s
     - 2.16 s
   * - All twelve
     - 387 us
     - 301 us
     - 27.1 s
     - 32.3 s

Simulated time does not depend on the machine's load. The commit before
the change, ``c222b07``, already holds the misses at every offset; at
``a556db7`` the search run took 77 us. The CPU times are from the sign-off
command's own build of the bench: ``signoff run
signoff/ludhiana_rxa_eco.toml --only bench -j 5`` (its figure
``rtl_simulation_s``, five runs at a time), and the same build's runs
started again one at a time from their ``.log.cmd`` files.

.. list-table:: Sign-off bench figure at ``24bf55f`` and the machine's load
   :header-rows: 1

   * - Configuration
     - Runs
     - ``rtl_simulation_s``
     - Load average (1, 5, 15 min) at start and end
   * - ``ludhiana_rxa_eco``
     - 12
     - 32.3 s
     - 5.8, 6.1, 8.9 and 8.7, 7.1, 8.8
   * - ``ludhiana_rxa_eco``, one run at a time
     - 12
     - 27.1 s
     - 8.1, 8.0, 8.4 and 7.7, 7.9, 8.4
   * - ``ludhiana_rxa``
     - 11
     - 29.8 s
     - 7.7, 7.7, 8.7 and 8.7, 8.0, 8.6
   * - ``rxa_lane``
     - 11
     - 25.2 s
     - 8.7, 8.0, 8.6 and 9.0, 8.1, 8.5
   * - ``ludhiana_rxa_eco`` at ``0ea99bc``
     - 12
     - 30.4 s
     - 6.3, 7.3, 7.0 and 4.4, 6.0, 6.6
   * - ``ludhiana_rxa_eco`` at ``0ea99bc``, one run at a time
     - 12
     - 23.7 s
     - 4.4, 6.0, 6.6 and 3.6, 5.7, 6.4

The machine was not quiet during any of these measurements: other work
kept the load average near 8 on its 15 cores, and the search run, the
longest, is the one that slows most under load (8.2 s to 12.2 s in the
command's builds above). Commit ``0ea99bc`` adds two misses to the search
run (0.3 us).

The bench of ``0ea99bc`` was then measured on a quiet machine, with
nothing else running: ``signoff run CONFIG --only bench -j 4`` for each
configuration in turn, at commit ``7e7c61f``, whose bench files are those
of ``0ea99bc``. The load average was 1.3 when the first run began and
below 3 throughout, the command's own bench builds included.

.. list-table:: Sign-off bench figure on a quiet machine, bench of ``0ea99bc``
   :header-rows: 1

   * - Configuration
     - Runs
     - ``rtl_simulation_s``
     - Longest runs
   * - ``ludhiana_rxa_eco``
     - 12
     - 30.4 s
     - search 9.6 s, standard 6.0 s, resets 3.2 s
   * - ``ludhiana_rxa``
     - 11
     - 27.5 s
     - search 10.3 s, resets 3.7 s, standard 3.4 s
   * - ``rxa_lane``
     - 11
     - 29.4 s
     - search 10.6 s, standard 4.7 s, resets 4.0 s

The twelve runs of the changed top and the eleven of 1.2 are within the
32 s goal on the quiet machine. The same run varies by up to 2.6 s
between the three builds (standard, 3.4 s to 6.0 s), although the bench
and seed are the same. The bench ``seconds`` of each design file is set
from these figures, rounded up: 31 for the changed top, 28 for
``ludhiana_rxa`` and 30 for ``rxa_lane``.
