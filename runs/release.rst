S18 and S19: release 3.1
========================

Release 3.1 is revision 3.1 on layouts L13 (partition) and L14 (top)
(``layout_3_1.rst``): both levels laid out again from the RTL of release
3.0 with the configuration copy's ring reset mend (``tests_3_1.rst``), with
the sign-off configurations ``rxa_lane`` and ``ludhiana_rxa`` and the
levels' limits.

Run S18 recorded both levels with ``make signoff SIGNOFF_FLAGS=--record
SIGNOFF_JOBS=10`` in the working checkout at commit ``5f127c1``, whose
layout stages were up to date on L13 and L14 (the whole make, from the
equivalence proofs to the trunk report, took 46 min). It ended with
status 0:

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Figures
   * - rxa_lane
     - SIGNOFF PASS, 27 checks
     - setup +31.2 ps, hold +9.2 ps (func, FF), power 5.16 mW (goal 7.37),
       IR 0.70%, mutants 29 of 30 and 17 of 20
   * - ludhiana_rxa
     - SIGNOFF PASS, 29 checks
     - setup +16.8 ps, hold +5.0 ps (func and shift, FF), power 160.98 mW
       (goal 176.76), IR 1.865%, mutants 28 of 30 and 19 of 20

.. code-block:: text

   SIGNOFF PASS rxa_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ludhiana_rxa: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The project's scripts that the target runs before the sign-off command
passed: both equivalence proofs, the net and slack checks, gated share
(99.15%), the scan shift through every chain, ``handoff-check`` and
``handoff-ports``. After it, flat timing passed in both modes (func setup
+16.0 ps at SS, hold +5.8 ps at SS and +6.8 ps at FF), the clock figures
passed every limit (block-wide skew 84.9 ps at SS, the 30 ps port register
goal met over all sinks at 27.5 ps), and the trunk report was written. The
mutant survivors are read in ``mutants.rst`` (M7).

Release 3.1 is built from commit ``9d4f428``, which holds S18's record;
the commits after it change only records, README and the documents. Run S19
made a fresh clone of it, with ``build/`` an empty folder, and ran::

  make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=10

The run built both levels from their sources to GDS, ran the equivalence
proofs, net and slack checks, gated share, scan shift, hand-off and both
timers' port timing, the sign-off command on each level in turn, then flat
timing, the clock figures and the trunk report, and ended with status 0
after 55 min 41 s, alongside the CI run below. Its routed DEF, netlists and
GDS of both levels are byte for byte those of S18, and the trunk table that
it wrote differs from the committed one only in the commit named in its
first line.

.. list-table::
   :header-rows: 1

   * - Run
     - rxa_lane
     - ludhiana_rxa
   * - ``--release``
     - SIGNOFF PASS, 28 checks with the record compared
     - SIGNOFF PASS, 30 checks with the record compared

.. code-block:: text

   SIGNOFF PASS rxa_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS ludhiana_rxa: 30 passed; not applicable: frozen, antenna, rebuilt, faults

A clean-clone run of the CI entry (``.ci/run`` with an empty ``HOME``) at
the same commit went alongside S19 and passed in 49 min 44 s; its routed
DEF of both levels is byte for byte S18's. A second one, at commit
``b4c3994`` (records and documents added) on a quiet machine, passed in
42 min 11 s.

S16 and S17: release 3.0
========================

Release 3.0 is revision 3.0 on layout L12 (``layout_3_0.rst``): both levels
laid out again from the RTL that holds the change of release 2.1 and the
five mends of ``tests_3_0.rst``, with the sign-off configurations
``rxa_lane`` and ``ludhiana_rxa`` and the levels' limits.

Run S16 recorded both levels with ``make signoff SIGNOFF_FLAGS=--record
SIGNOFF_JOBS=10`` in the working checkout at commit ``7818aae``, whose
layout stages were up to date on L12 (the whole make, from the equivalence
proofs to the trunk report, took 50 min 27 s). It ended with status 0:

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Figures
   * - rxa_lane
     - SIGNOFF PASS, 27 checks
     - setup +29.5 ps, hold +4.5 ps (func, FF), power 5.13 mW (goal 7.37),
       IR 0.53%, mutants 29 of 30 and 17 of 20
   * - ludhiana_rxa
     - SIGNOFF PASS, 29 checks
     - setup +16.0 ps, hold +5.4 ps (func, FF; shift +6.6 ps), power 161.19
       mW (goal 176.76), IR 1.865%, mutants 28 of 30 and 19 of 20

.. code-block:: text

   SIGNOFF PASS rxa_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ludhiana_rxa: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The project's scripts that the target runs before the sign-off command
passed: both equivalence proofs, the net and slack checks, gated share
(99.18%), the scan shift through every chain, ``handoff-check`` and
``handoff-ports``. After it, flat timing passed in both modes (func setup
+15.2 ps at SS, hold +3.1 ps at SS and +7.0 ps at FF), the clock figures
passed every limit, and the trunk report was written. The mutant survivors
are read in ``mutants.rst`` (M6).

Release 3.0 is built from commit ``542be81``, which holds S16's record and
the re-aimed ``+test=reenable`` (``tests_3_0.rst``); the commits after it
change only records, README and the tool notes. Run S17 made a fresh clone
of it, with ``build/`` an empty folder, and ran::

  make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=10

The run built both levels from their sources to GDS, ran the equivalence
proofs, net and slack checks, gated share, scan shift, hand-off and both
timers' port timing, the sign-off command on each level in turn, then flat
timing, the clock figures and the trunk report, and ended with status 0
after 50 min 46 s. Its routed DEF, netlists and GDS of both levels are byte
for byte those of S16.

.. list-table::
   :header-rows: 1

   * - Run
     - rxa_lane
     - ludhiana_rxa
   * - ``--release``
     - SIGNOFF PASS, 28 checks with the record compared
     - SIGNOFF PASS, 30 checks with the record compared

.. code-block:: text

   SIGNOFF PASS rxa_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS ludhiana_rxa: 30 passed; not applicable: frozen, antenna, rebuilt, faults

A clean-clone run of the CI entry (``.ci/run`` with an empty ``HOME``) at
the same commit went alongside S17 and passed in 44 min 8 s. A second one,
started after S17 on a quiet machine, passed in 43 min 39 s.

S14 and S15: release 2.1
========================

Release 2.1 is revision 2.1 on release 2.0's routed layouts: the base of
run L10, rebuilt by release 2.0's flow and checked against S12's hashes,
with the metal-only change of runs E1 (partition) and E6 (top) on it
(``eco_2_1.rst``). The sign-off configurations are ``rxa_lane_eco`` and
``ludhiana_rxa_eco``, with the levels' limits, the patched design and
bench, a ``[frozen]`` table against the base and goals of no cell added,
removed or moved.

Run S14 recorded both ECO levels with ``make signoff SIGNOFF_FLAGS=--record
SIGNOFF_JOBS=8`` in the working checkout at commit ``59fd189``, whose base
stages were up to date (36 min 5 s in all). It ended with status 0:

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Figures
   * - rxa_lane_eco
     - SIGNOFF PASS, 28 checks
     - frozen 5 of 5, no cell added, removed or moved; setup +31.7 ps,
       hold +9.9 ps, power 4.94 mW, IR 0.59%, mutants 29 of 30 and 18 of 20
   * - ludhiana_rxa_eco
     - SIGNOFF PASS, 30 checks
     - frozen 5 of 5, no cell added, removed or moved; setup +7.2 ps, hold
       +1.2 ps (shift +4.3 ps), power 158.25 mW, IR 1.855%, mutants 29 of
       30 and 20 of 20

.. code-block:: text

   SIGNOFF PASS rxa_lane_eco: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ludhiana_rxa_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Before the sign-off command, the target rebuilt nothing of release 2.0 and
passed its equivalence proofs, net and slack checks, gated share and scan
shift, then the base check against S12's hashes, both ECO stages with the
partition's view comparison, the equivalence of both ECO'd netlists with
the patched RTL, the scan shift through every chain of both ECO'd netlists,
the floorplan check on them (only ``spare_ties`` and the fillers'
``utilization`` fail), and the ECO'd hand-off with its port timing on both
timers (run HC5 on 2.1: the partition's compare paths differ by 6.79 ps, as
HC5 explains). After it, flat timing of the ECO'd levels passed in both
modes (func setup +9.5 ps at SS, hold +5.3 ps at FF; shift hold +1.2 ps at
FF), and the clock figures passed every limit (block-wide skew 102.2 ps at
SS; the 30 ps port register goal over all sinks missed at SS, 34.8 ps, as
at 2.0). Every timing, power and drop figure equals release 2.0's S12
within 0.1 ps or 0.01 mW. The recorded figures stand in
``runs/signoff.csv``.

Release 2.1 is built from commit ``de559d5``, which commits the record of
S14; the commits after it add records, README and notes, the four-state
run on the patched RTL (``make reset-sim-eco``), the timing of the changed
nets on sign-off's extraction and ``patch`` in the CI entry's install list,
and change no stage of ``make signoff``. Run S15 made a fresh clone of it,
with ``build/`` an empty folder, and ran::

  make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=12

The run built release 2.0's levels from their sources to GDS, found them
equal to S12's hashes, ran both ECO stages, the equivalence proofs, scan
shift, floorplan check, hand-off and port timing of the ECO'd levels, the
sign-off command on each ECO'd level in turn, and flat timing and the clock
figures, and ended with status 0 after 33 min 55 s.

.. list-table::
   :header-rows: 1

   * - Run
     - rxa_lane_eco
     - ludhiana_rxa_eco
   * - ``--release``
     - SIGNOFF PASS, 29 checks with the record compared
     - SIGNOFF PASS, 31 checks with the record compared

.. code-block:: text

   SIGNOFF PASS rxa_lane_eco: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS ludhiana_rxa_eco: 31 passed; not applicable: antenna, rebuilt, faults

Its ECO'd DEF files, netlists, GDS and the partition's abstract equal those
of S14 byte for byte, and its mutant survivors are S14's (partition 30, 98
and 107; top 20; ``mutants.rst``, M5).

The CI entry (``.ci/run``, ``make ci``) ran on a fresh clone of ``d359d9c``
with an empty ``HOME`` and passed in 29 min 8 s, the revision 2.1 bench,
base check, ECO stages with the view comparison, the partition's ECO
equivalence, the ECO'd scan shift and the four-state run on the patched RTL
included. The commits after it change README and records only.

S12 and S13: release 2.0
========================

Release 2.0 is revision 2.0 on layout L10 (``layout_2_0.rst``): L6 with a
setup ECO in the partition after routing and a memory clock stage at the
top after routing, which close the two figures that kept S11 from a
release (flat setup at SS and block-wide skew).

Run S12 recorded both levels with ``make signoff SIGNOFF_FLAGS=--record
SIGNOFF_JOBS=8`` in the working checkout at commit ``22eb9c7``, whose
stages were up to date on L10 (the whole make, from the equivalence proofs
to the trunk report, took 33 min 37 s). It ended with status 0:

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Figures
   * - rxa_lane
     - SIGNOFF PASS, 27 checks
     - setup +31.7 ps, hold +9.9 ps, power 4.94 mW (goal 7.37), IR 0.59%
       (VSS; VDD 0.56%), mutants 29 of 30 and 17 of 20
   * - ludhiana_rxa
     - SIGNOFF PASS, 29 checks
     - setup +7.2 ps, hold +1.2 ps (shift +4.3 ps), power 158.24 mW (goal
       176.76), IR 1.855% (VDD; VSS 1.646%), mutants 29 of 30 and 20 of 20

.. code-block:: text

   SIGNOFF PASS rxa_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ludhiana_rxa: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The project's scripts that the target runs before the sign-off command
passed: both equivalence proofs, the net and slack checks, gated share
(99.32%), the scan shift through every chain with the spare flops,
``handoff-check`` and ``handoff-ports`` (run HC4). After it, flat timing
passed in both modes (func setup +9.5 ps at SS, shift hold +1.2 ps at FF),
the clock figures passed every limit (block-wide core_clk skew 102.2 ps at
SS), and the trunk report was written. The mutant survivors are those of
M4 (``mutants.rst``). The recorded figures and the trunk table stand in
commit ``7625bc4``, which is release 2.0.

An earlier start of the same run, at commit ``cc08c40`` with the runs
table edited in the working copy, stopped at ``handoff-check`` on a
``MANIFEST.new`` in the top's hand-off folder. The file was gone when the
folder was listed afterwards, and what wrote it was not traced; a run of
the same target had been stopped by hand a few minutes before. The next
start, at a clean commit, passed the check.

Release 2.0 is built from commit ``7625bc4``, which commits the record of
S12; the commits after it change only records, README, the notes and the
tool notes. Run S13 made a fresh clone of it, with ``build/`` an empty
folder, and ran::

  make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=12

The run built both levels from their sources to GDS, wrote the hand-off
views and constraints and timed every constrained port with both timers,
ran the sign-off command on each level in turn and then flat timing, the
clock figures and the trunk report, and ended with status 0 after 30 min
45 s. In its first minutes the working checkout drew the layout pictures
and split the partition's power by unit beside it.

.. list-table::
   :header-rows: 1

   * - Run
     - rxa_lane
     - ludhiana_rxa
   * - ``--release``
     - SIGNOFF PASS, 28 checks with the record compared
     - SIGNOFF PASS, 30 checks with the record compared

.. code-block:: text

   SIGNOFF PASS rxa_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS ludhiana_rxa: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Its routed DEF files, netlists and GDS equal those of S12 byte for byte,
and so do its figures: setup +31.7 ps and +7.2 ps, hold +9.9 ps and +1.2
ps, power 4.9372 mW and 158.24 mW. The mutant check, with the design's own
bench alone as a release counts it, caught 29 of 30 and 17 of 20 in the
partition and 29 of 30 and 20 of 20 at the top, with the survivors of S12
(partition 30, 97, 98 and 107; top 20; ``mutants.rst``, M4). The bench
check counted 14.1 s (``rxa_lane``) and 14.5 s (``ludhiana_rxa``) for the
twelve runs, within the 15 s that the design files state. Flat timing
(func setup +9.5 ps at SS, shift hold +1.2 ps at FF) and the clock figures
(block-wide skew 102.2 ps at SS) passed with the figures of S12. The trunk
report rewrote ``doc/clock_trunk_table.rst`` with the clone's commit in
its header and no other change.

The CI entry (``.ci/run``) ran at commit ``5b697a5``, which adds this
record, from a clean clone with an empty HOME, and passed in 21 min 57 s.
The commits after it change records and README only.

S11: revision 2.0, recorded
===========================

Revision 2.0 lays out both levels from ``rtl/``, which holds the SKEW
change, with the marker search idle outside the hunt, spare groups at both
levels and the top's early cb input and memory write trees. It is not a
release yet: two of the project's own figures miss their limits (below).

Run S11 recorded both levels with ``make signoff SIGNOFF_FLAGS=--record
SIGNOFF_JOBS=8`` in the working checkout at commit ``d03ac93``, on the
layouts of run L6, whose stages were up to date. It took 33 min 27 s to the
end of flat timing:

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Figures
   * - rxa_lane
     - SIGNOFF PASS, 27 checks
     - setup +14.9 ps, hold +9.9 ps, power 4.93 mW (goal 7.37), IR 0.59%,
       mutants 29 of 30 and 17 of 20
   * - ludhiana_rxa
     - SIGNOFF PASS, 29 checks
     - setup +7.2 ps, hold +1.2 ps (shift +4.3 ps), power 158.18 mW (goal
       176.76), IR 1.855%, mutants 29 of 30 and 20 of 20

The recorded figures stand in ``runs/signoff.csv``. The project's scripts
that the target runs before the sign-off command passed: both equivalence
proofs, the net and slack checks, gated share (99.32%), the scan shift
through every chain with the spare flops, ``handoff-check`` and
``handoff-ports`` (run HC3: every constrained port of both modes timed by
both timers at SS and FF). After it, flat timing failed at func setup at
SS (-2.1 ps inside partition 0's search), so make stopped there, and
``make clock-figures`` and ``make trunk-report`` were run alone on the same
layouts: the clock figures fail the block-wide skew at SS (140.9 ps against
120 ps) and pass every other item, and the trunk report was written.
Both misses stand in ``tb/pending`` with their causes (``layout_2_0.rst``,
``top_hold_cells.rst``). No ``--release`` run was made.

S8 to S10: release 1.4
======================

Release 1.4 keeps the RTL, the RTL of the SKEW patch and the partition's
layout. It changes the top-level bench (``mutants.rst``, M3, and
``regress.rst``, Bench time), the seed regression (RG2), the hand-off shift
constraints (``handoff_reference.rst``, HC2) and the ECO's hold stage,
which now pads the paths of the flops whose clocks the ECO moved
(``eco_skew.rst``, K10 and K11).

Run S8 recorded the partition and the changed top with ``make signoff
SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8`` in the working checkout at commit
``fa2b219``. Its layout stages were up to date from K11, so it went to the
hand-off steps and the sign-off command. A clean-checkout CI run went
alongside it. It took 48 min 12 s:

.. list-table::
   :header-rows: 1

   * - Run
     - rxa_lane
     - ludhiana_rxa_eco
   * - ``--record``
     - SIGNOFF PASS, 27 checks
     - SIGNOFF PASS, 30 checks

The partition's recorded figures are those of 1.3 but for power (12.60 mW,
from the 1.4 workload run's activity). The changed top's are setup +16.2 ps
and hold +3.3 ps (func at FF; shift +6.3 ps at FF), 218.6 mW, static drop
1.861% (13.03 mV), 25,220 timed endpoints, and the frozen check passing
with 1,167 cells added, 58 removed, 13 resized, none moved and 1,908 nets
routed again. The mutant check caught 30 of 30 and 20 of 20 at both levels
with the design's own bench alone. Flat timing (func setup +4.2 ps at SS,
hold +7.0 ps at FF and +14.4 ps at SS; shift hold +14.4 ps at SS and
+5.2 ps at FF), the clock figures, the trunk report and ``make
handoff-ports`` with both timers passed on the changed top.

Run S9 gave the 1.2 top one whole run with the 1.4 bench: ``make signoff-1.2
SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8`` in the working checkout at commit
``7e79788``, which ran the 1.2 top's hand-off check and both timers'
port check, the sign-off command on the partition and on the 1.2 top
(``signoff/ludhiana_rxa.toml``), flat timing and the clock figures. It
ended with status 0 after 44 min 28 s:

.. list-table::
   :header-rows: 1

   * - Run
     - rxa_lane
     - ludhiana_rxa (1.2)
   * - ``--record``
     - SIGNOFF PASS, 27 checks
     - SIGNOFF PASS, 29 checks

The 1.2 top's figures are those of S4 (setup +5.7 ps, hold +2.0 ps, static
drop 1.861% with the new activity) but for power, 218.0 mW from the 1.4
workload run, which ``runs/signoff.csv`` now records. Its mutant check
caught 29 of 30 and 20 of 20 with the design's bench alone; the survivor is
mutant 30, which no bench of the 1.2 top catches (README, Open). Flat
timing read func setup +6.0 ps at SS and hold +5.3 ps at FF, shift hold
+6.2 ps at SS and +6.0 ps at FF, as at 1.2.

The CI entry ran at commit ``fa2b219`` from a clean clone with an empty
HOME, alongside S8, and passed in 43 min 33 s. Its routed DEF files equal
those of the working build: the partition's, the 1.2 top's (md5
``423ec45a...``, that of S5) and the changed top's (md5 ``dd0d9e37...``).

Release 1.4 is built from commit ``7e79788``, which commits the record of
S8; the commits after it change only records, README and the 1.2 top's rows
of ``runs/signoff.csv``. A fresh clone of it, with ``build/`` an empty
folder, ran::

  make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=12

The run built both levels from their sources to GDS, rebuilt the 1.2 top,
made the ECO on it, wrote the hand-off views and constraints and timed
every constrained port with both timers, ran the sign-off command on each
level in turn and then the project's scripts, and ended with status 0
after 39 min 11 s. Part of its build ran beside the last minutes of S9.

.. list-table::
   :header-rows: 1

   * - Run
     - rxa_lane
     - ludhiana_rxa_eco
   * - ``--release``
     - SIGNOFF PASS, 28 checks with the record compared
     - SIGNOFF PASS, 31 checks with the record compared

Its routed DEF files, netlists and GDS equal those of S8 byte for byte. The
mutant check, with the design's own bench alone as a release counts it,
caught 30 of 30 and 20 of 20 at both levels, and the bench check counted
22.1 s (``rxa_lane``) and 21.5 s (the changed top's twelve runs). Flat
timing, the clock figures, the trunk report, ``make handoff-check`` and
``make handoff-ports`` passed with the figures of S8.

S6 and S7: release 1.3
======================

Release 1.3 adds the SKEW register by an ECO on the routed top of release
1.2 (``eco_skew.rst``) and fixes the bench faults that the seed regression
found (``regress.rst``). The partition is that of 1.2 byte for byte, and
the changed top has its own sign-off configuration,
``signoff/ludhiana_rxa_eco.toml``.

Run S6 recorded the partition and the changed top with ``make signoff
SIGNOFF_FLAGS=--record`` in the working checkout at commit ``434f63f``. Its
layout stages were up to date from the ECO's last runs, so it went straight
to the sign-off command. A clean-checkout CI run went alongside it, so its
times are longer than a quiet machine's. It took 49 min 27 s:

.. list-table::
   :header-rows: 1

   * - Run
     - rxa_lane
     - ludhiana_rxa_eco
   * - ``--record``
     - SIGNOFF PASS, 27 checks, 18 min
     - SIGNOFF PASS, 30 checks, 31 min

The partition's figures in ``runs/signoff.csv`` are unchanged; the changed
top's are new: setup +16.2 ps and hold +0.9 ps, 221.7 mW, static drop
1.902% (13.31 mV), 25,220 timed endpoints, and the frozen check passing
with 1,156 cells added, 58 removed, 13 resized, none moved and 1,886 nets
routed again. The design bench's twelve runs and both extra benches passed;
the mutant check caught 30 of 30 and 20 of 20 with every bench. Flat timing
(func setup +4.2 ps at SS, hold +3.8 ps at FF and +0.6 ps at SS; shift hold
+0.6 ps at SS and +5.2 ps at FF), the clock figures, the trunk report and
``make handoff-ports`` (2,296 of 2,296 ports timed in each mode) passed on
the changed top.

The CI entry ran at the same commit from a clean clone with an empty HOME
and passed in 38 min 54 s. Its routed DEF files equal those of the working
build: the 1.2 top's (md5 ``423ec45a...``, that of run S5) and the changed
top's (md5 ``c06587f3...``).

A whole sign-off run of the 1.2 top with its own configuration
(``signoff/ludhiana_rxa.toml``, the sign-off step of ``make signoff-1.2``),
on the 1.2 top that the working checkout rebuilt at commit ``29b072c``,
before the bench changes of the seed regression, ended SIGNOFF PASS with 30
checks and the figures of S4 (setup +5.7 ps, hold +2.0 ps, static drop
1.902%).

Release 1.3 is built from commit ``feb9e53``, which commits the record of
S6; the commits after it change only records and README. A fresh clone of
it, with ``build/`` an empty folder, ran::

  make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=12

The job count changes only how many of the sign-off command's tools run at
once. The run built both levels from their sources to GDS, rebuilt the 1.2
top and made the ECO on it, wrote the hand-off views and constraints and
timed every constrained port in 6 min, ran the sign-off command on each
level in turn and then the project's scripts, and ended with status 0 after
38 min 44 s:

.. list-table::
   :header-rows: 1

   * - Run
     - rxa_lane
     - ludhiana_rxa_eco
   * - ``--release``
     - SIGNOFF PASS, 28 checks with the record compared, 11 min 40 s
     - SIGNOFF PASS, 31 checks with the record compared, 20 min 33 s

Its routed DEF files, netlists and GDS equal those of S6 byte for byte:
the partition's (as in 1.2), the 1.2 top's (that of S5) and the changed
top's. The mutant check, with the design's own bench alone as a release
counts it, caught 30 of 30 and 20 of 20 of the partition's mutants and 28
of 30 and 20 of 20 of the changed top's; the survivors are mutants 22 and 28
in the marker search of one lane copy, which the offset sweep's draw at its
listed seed leaves unseen. Flat timing, the clock figures, the trunk report,
``make handoff-check`` and ``make handoff-ports`` passed with the figures of
S6.

S4 and S5: release 1.2
======================

Release 1.2 keeps the layouts and RTL of 1.1. It adds top-level bench tests
for the survivors of release 1.1 (``mutants.rst``, M2) and writes the
hand-off constraints of each mode and corner from the clock ports
(``handoff_reference.rst``, HC1).

Run S4 recorded both levels with ``make signoff SIGNOFF_FLAGS=--record`` in
the working checkout, started at commit ``074a0ea`` on the layouts of S2,
which no stage rebuilt. The one commit made during the run changed
``tests/bench/run.sh``, which sign-off does not read. It took 52 min 15 s:

.. list-table::
   :header-rows: 1

   * - Run
     - rxa_lane
     - ludhiana_rxa
   * - ``--record``
     - SIGNOFF PASS, 27 checks
     - SIGNOFF PASS, 29 checks

Its figures equal those of S2 in every column of ``runs/signoff.csv``,
which it wrote again unchanged: setup +21.2 and +5.7 ps, hold +8.9 and
+2.0 ps, 221.1 mW at the top. The bench's eleven runs took 31.0 s of wall
time in the top's run (29.2 s in a partial run before it, 26 s at 1.1). Static drop at the top read 1.902% VDD (13.31 mV)
and 1.70% VSS, as in S2 and S3, to the last digit. In the same run
``make handoff-ports``, ``make flat-timing`` and ``make clock-figures``
passed, with the figures of ``handoff_reference.rst``.

Release 1.2 is built from commit ``5c8626e``, whose later commits change
only documents and records. A fresh clone of that commit, with ``build/``
an empty folder, ran::

  make signoff SIGNOFF_FLAGS=--release

It built both levels from their sources to GDS and hand-off views, wrote
the hand-off constraints and timed every constrained port with them in
5 min 18 s, ran the sign-off command on each level in turn and then the
project's scripts, and ended with status 0 after 60 min 14 s:

.. list-table::
   :header-rows: 1

   * - Run
     - rxa_lane
     - ludhiana_rxa
   * - ``--release``
     - SIGNOFF PASS, 28 checks with the record compared, 20 min 25 s
     - SIGNOFF PASS, 30 checks with the record compared, 33 min 53 s

Its routed DEF files and netlists at both levels are byte for byte those of
S4 (and so of S2, H3 and P4). The mutant check, with the design's own bench
alone, caught 30 of 30 and 20 of 20 of the partition's mutants and 29 of 30
and 20 of 20 of the top's, with mutant 30 the only survivor. Flat timing,
the clock figures, the trunk report, ``make handoff-check`` and ``make
handoff-ports`` passed. A clean-checkout run of the CI entry at the same
commit, with an empty HOME, went alongside it and passed in 27 min 27 s.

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
