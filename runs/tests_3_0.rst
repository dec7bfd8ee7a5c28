T2: tests of the revision 3.0 mends
===================================

Revision 3.0 mends five faults of release 2.1 at their causes in the RTL.
Each mend has a test in the project's own benches, written from the
specification by another author than the mend, and each test was run on
the RTL before its mend and seen failing, then on the mended RTL and seen
passing. The new top bench runs stand in an extra bench of
``signoff/ludhiana_rxa.toml``, because the design's bench already holds
the twelve runs that the sign-off command allows.

.. list-table::
   :header-rows: 1

   * - Fault
     - Test
     - Seen failing on
     - Failure
   * - Transcode code taken as the high nibble
     - ``+test=transcode +seed=13``: blocks built as a clause 91 transmitter
       builds them, every type at every first-control position, compared
       bit for bit on ``mac``; ``mac_prim`` and PRIMITIVES for three equal
       standard ordered sets
     - ``b4ea51c`` (release 2.1's RTL)
     - type 0xB4 on ``mac1`` where 0x4B went in, at the first block
   * - Spacing written below the count
     - ``+test=respace +seed=14``: start-up writes of MARKER_GROUPS = 3
       300 to 400 words past each candidate, then 4 written in group 5 of
       a locked period of 6; the lane unit bench's spacing of 2 written
       into a hunt's span at 6 groups
     - ``0513154`` (mend 1 only)
     - neither port aligns at start-up, the marker beat after the write
       comes without ``cw0_marker``; in the unit bench no lock within 6
       periods (16 offsets) or 3 (64)
   * - Port enabled near its gate's closing
     - ``+test=reenable +seed=16``: fifteen disables and enables of port 0
       with the gate's last open edge from one cycle before to two after
       the first lane's marker and the enable from the hold's last cycles
       to six cycles after; every beat against the line, ALIGN_ERRORS
       unchanged
     - ``1f91e74`` (mends 1 and 2)
     - beat 1 after a marker beat matches no line position; ALIGN_ERRORS
       2 where 1 was held
   * - Port shadows stale after a ring reset
     - ``+test=shadows +seed=15``: port 1's lanes in rx reset, then
       ``ring_rst_n`` low for 26 to 36 ring cycles from 40 to 135 core
       cycles later; the port's shadows and GATE_STATUS against its final
       state
     - ``0513154`` (mend 1 only)
     - PRIMITIVES reads 0xc0 where the port held 0x101, and 0x1a2 for
       0x1ce
   * - Unqualified first configuration copy
     - ``rxa_config_sync_tb`` (``tests/unit/run.sh``): 80 core resets with
       a write whose ring edge falls from two core periods before to four
       after the first core edge, in 59 ps steps and on each edge; a
       property fails when the core copy takes a value that the ring
       register did not hold for two core periods before an edge;
       ``+test=configcopy +seed=17`` writes LANE_ENABLE from 1 ns before to
       5 ns after the core reset's release and checks the lane gates
     - release 2.1's ``rxa_config_sync.sv`` and ``rxa_lane_ring_node.sv``
     - with one core period asked, 13 of 80 writes fail, every write from
       653 ps before the first edge to 4 ps before it and one exactly on
       it; with two, 26 of 80

The mend of the configuration copy announces a write on the ring edge that
makes it, a ring cycle sooner than before, so ``+test=reenable`` was aimed
again at the current RTL (commit ``141c024``). The aimed run was then seen
failing on a scratch copy of the present RTL with only the port enable mend
taken out, with the same error as above, and passing on the present RTL
(``tools/regress.py --first-seed 16 --seeds 1 --only
ludhiana_rxa_tb:test=reenable``, with and without ``--rtl`` pointing at the
copy).

A simulation shows no metastability, so ``+test=configcopy`` passes on the
RTL before its mend as well. For that fault the unit property and the
sign-off crossing check stand as its tests. The check lists the first
sample as a crossing of scheme ``other``, with the reason that makes it
safe (``runs/layout_3_0.rst``, run L11).

Model and existing tests
------------------------

The reference model's transcode table, the transcode vector generator in
``tests/cases`` (whose output is regenerated and says so), the unit benches'
helper package and every test that built blocks with the high-nibble table
now take the code as the low nibble. The lane model ends a period with the
group in progress when the spacing is below its count. The clock control's
unit test waits out the port gates' hold after a ring reset before it
checks the gates' reset values, because the hold now runs after a ring
reset too.

Results on the mended RTL
-------------------------

At commit ``dfa60c6`` (before the aim of ``+test=reenable`` was moved),
``tests/unit/run.sh`` and ``tests/unit/run_lane.sh``
passed, each unit bench failing as it should on its corrupted expectation.
``make bench`` passed at both levels:

.. code-block:: text

   rxa_lane      PASS bench 17 of 17 items, coverage lines 100.0%, branches 100.0%
   ludhiana_rxa  PASS bench 24 of 24 items, coverage lines 100.0%, branches 100.0%

The mutant check of the recorded run S16 left partition survivors 6 and
108 and top survivors 4 and 100 in the new logic (``mutants.rst``, M6).
Partition 108 passed ``rxa_config_sync_tb`` as first written, which asked
for one core period of stable ring value, so the property now asks for two,
as the toggle path gives. On release 2.1's copy it then fails 26 of 80
writes, and it still passes on the mended RTL.

Not run: the seed regression (``make regress``) on the mended RTL.
