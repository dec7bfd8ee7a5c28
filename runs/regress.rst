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
command's builds above). The 32 s goal for a quiet machine is therefore not shown by
a quiet measurement. Commit ``0ea99bc`` adds two misses to the search
run (0.3 us); its figures were taken at a lower load. The bench
``seconds`` of each design file is set from the command's last figure
above, rounded up: 31 for the changed top, 30 for ``ludhiana_rxa`` and
26 for ``rxa_lane``.
