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
