S2 and S3: release 1.1
======================

Run S2 recorded both levels at commit ``2a91261``, in the working checkout,
one level after the other:

.. list-table::
   :header-rows: 1

   * - Run
     - rxa_lane
     - ludhiana_rxa
   * - ``--record``
     - SIGNOFF PASS, 27 checks, 12 min 38 s
     - SIGNOFF PASS, 29 checks, 25 min 38 s

A first recorded run of the top, made before the partition's and written
to another folder, ended SIGNOFF FAIL on its ``levels`` check alone, which
reads the partition's result from ``build/signoff_runs/rxa_lane``; its
power also left out the partitions' 100.9 mW. The top's run was made again
after the partition's, into the folders that the configuration names.

Release 1.1 is built from commit ``5090e88``, whose later commits change
only documents and records. A fresh clone of that commit, with ``build/``
an empty folder, ran::

  make signoff SIGNOFF_FLAGS=--release

It built both levels from their sources to GDS and hand-off views in
5 min 10 s, ran the sign-off command on each level in turn and then the
project's scripts, and ended with status 0 after 57 min 12 s. A clean-checkout
run of the CI entry with an empty HOME went alongside it and passed in
23 min 54 s.

.. list-table::
   :header-rows: 1

   * - Run
     - rxa_lane
     - ludhiana_rxa
   * - ``--release``
     - SIGNOFF PASS, 28 checks with the record compared, 17 min 55 s
     - SIGNOFF PASS, 30 checks with the record compared, 33 min 32 s

The top's routed DEF and netlist of the release build and of the CI build
are byte for byte those of run H3, and the partition's are those of P4.

The project's own scripts in the same run:

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - ``make flat-timing``
     - passes: every register clocked, every gate enable timed and every
       budget on the hand-off reference figures; func setup +6.0 ps at SS,
       hold +6.2 ps at SS and +5.3 ps at FF; shift hold +6.2 ps at SS and
       +6.4 ps at FF
   * - ``make clock-figures``
     - passes at SS, TT and FF: insertion 431.7 ps at SS, enable register
       arrival 407.4 ps, skew 76.6 ps block-wide and 6.5 ps in a copy, port
       registers 17.6 ps from the mean of the top's own registers; the
       plan's 30 ps goal is missed at SS (41.0 ps) over all sinks
   * - ``make trunk-report``
     - writes ``doc/clock_trunk_table.rst``, equal to the committed table
       but for its commit line
   * - ``make check-routed``, ``make check-slack``, ``make gated-share``,
       ``make handoff-check``, both equivalence proofs
     - pass

S1: release 1.0 from a clean checkout
=====================================

Release 1.0 is built from commit ``fbf8f81``. A fresh clone of that commit,
with ``build/`` an empty folder, ran::

  make signoff SIGNOFF_FLAGS="--release --record"

It built both levels from their sources to GDS and hand-off views, with the
ECOs, both equivalence proofs, the net, slack and gated-share checks and
``make handoff-check``, then flat timing in both modes, the clock figures
and the trunk report, in 20 min 20 s. Both sign-off runs stopped at once,
because the sign-off command refuses ``--release`` and ``--record`` in one
run (``SIGNOFF ERROR: CI and releases compare figures with the record;
write it in a run of your own``), so the target failed as it should. The
sign-off command was then run in the same checkout, on the same results,
once with ``--record`` and once with ``--release`` for each level, one
level after the other:

.. list-table::
   :header-rows: 1

   * - Run
     - rxa_lane
     - ludhiana_rxa
   * - ``--record``
     - SIGNOFF PASS, 27 checks, 13 min 32 s
     - SIGNOFF PASS, 29 checks, 26 min 55 s
   * - ``--release``
     - SIGNOFF PASS, 28 checks with the record compared, 24 min 43 s
     - SIGNOFF PASS, 30 checks with the record compared, 1090.23 s

The layouts match those of runs P4 and C5 cell for cell (the routed
netlists are byte for byte the same), so the flow repeats exactly at its
fixed thread counts. The recorded figures stand in ``runs/signoff.csv``.

The project's own scripts on the same layouts:

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - ``make flat-timing``
     - passes: every register clocked and every gate enable timed in both
       modes; func setup +14.6 ps at SS, hold +8.0 ps at FF; shift hold
       +8.7 ps at SS and -15.9 ps at FF at 66 input ports, whose tester
       budgets the flat session counts from the mean of every register,
       partitions included
   * - ``make clock-figures``
     - passes at SS, TT and FF: insertion 455.8 ps at SS, enable register
       arrival 407.9 ps, skew 97.4 ps block-wide and 6.5 ps in a copy, port
       registers 19.7 ps from the mean of the top's own registers; the
       plan's 30 ps goal is missed at SS (39.8 ps) over all sinks
   * - ``make trunk-report``
     - writes ``doc/clock_trunk_table.rst``
   * - ``make check-routed``, ``make check-slack``, ``make gated-share``,
       ``make handoff-check``
     - pass
