T3: the ring reset and the first configuration copy
===================================================

After a core reset or a lane enable, the configuration copy samples the ring
register at the first ``core_clk`` edge with no synchronizer and puts the
sample in force at the fifth edge, unless the synchronized update toggle
moves in between. Release 3.0 made every write move the toggle on the edge
that writes the value, but a ring reset sets the ring register on its first
edge and resets the toggle to 0 on the same edge. With the toggle already at
0 nothing showed the change, so a ring reset whose first edge fell within a
flip-flop's setup and hold window of the sampling edge could put a mix of
old and new bits in force, and keep it there through the reset until the
announce after its release crossed. The same copy serves the lane's CONFIG
and MARKER_GROUPS and the clock control's LANE_ENABLE, PORT_ENABLE and
DRAIN_RELOAD.

Mend
----

Each copy takes the ring reset into ``core_clk`` through a two-stage
synchronizer of its own, and a ring reset seen during the wait cancels the
first sample, so the reset values stay in force until the announce copies
the ring register (``rtl/rxa_config_sync.sv``, specification, section
Counters and ring node). The ring side's synchronized reset falls a
``ring_clk`` cycle before the ring register takes its reset value, so a
reset that lands on the sampling edge has reached the copy's synchronizer
long before and cancels the sample before the fifth edge. Outside the wait
the copy behaves as before. The RTL gains 2 registers in each lane and 6 in
the clock control.

Test
----

``rxa_config_sync_tb`` (``tests/unit/run.sh``) drives the copy through the
lane's ring node and now models the unsynchronized sample as metastable: a
change of the copy's ring input within 30 ps of an edge that loads
``first_value`` deposits there a mix of old and new bits (old bits under the
mask 0x1555555), a value that the ring register never held. The property is
that of T2: no value goes into force that the ring register did not hold
for two core periods before some core edge since the reset. The new case
moves the ring reset's first acting edge from two core periods before to
four after the first core edge after a core reset, in 59 ps steps, on each
of the first edges and 5 ps either side of the first, with the toggle at 0
(one write of 0x03FF after the announce) and at 1 (two writes) before the
reset. It drives ``ring_reset_n`` 1 ps after the ring edge before the one
at which the node acts, as the ring side's synchronizer would, and ends
each trial by checking the reset values in force after the announce. The
write sweep of T2 runs with the same model.

.. list-table::
   :header-rows: 1

   * - RTL
     - Result
   * - release 3.0's ``rxa_config_sync.sv`` (``d3ca8f8``)
     - FAIL, 4 errors in 80 writes and 164 ring resets
   * - the mend (``5c9c48d``)
     - PASS, 80 writes, 164 ring resets, 187 changes of the core copy, 43
       mixed first samples; ``+corrupt`` still fails

The failures on release 3.0, all with the toggle at 0 before the reset
(MARKER_GROUPS 0x0155 is a mix of 0x03FF and 0x0400):

.. code-block:: text

   FAIL ring reset -4 ps from the first core edge after the reset, toggle at 0 before it:
     the core copy takes 0055544 at core edge 5 (4878055 ps),
   FAIL ring reset 0 ps from the first core edge after the reset, toggle at 0 before it:
     the core copy takes 0055544 at core edge 5 (7088995 ps),
   FAIL ring reset -5 ps from the first core edge after the reset, toggle at 0 before it:
     the core copy takes 0055544 at core edge 5 (7305545 ps),
   FAIL ring reset 5 ps from the first core edge after the reset, toggle at 0 before it:
     the core copy takes 0055544 at core edge 5 (7347435 ps),
   FAIL rxa_config_sync_tb: 4 errors in 80 writes and 164 ring resets

The bench was also run on two broken copies. With the ring node's update
reduced to the announce alone it fails with 56 errors, all in the write
sweep: the ring reset groups then always find the toggle at 1 and the
reset's own toggle change cancels the sample. With the copy's toggle no
longer cancelling the first sample it fails with 37 errors, the first a
mixed value in force at core edge 6 after a write at -4 ps. The whole unit
suite ran in 41 to 43 s before and after the case was added (49.7 s before
on a cold build).

Weaknesses
----------

* Only 4 of the 164 ring reset trials fall inside the 30 ps window; the
  59 ps sweep itself hits it once, the others are the trials placed at 0
  and 5 ps from the first edge.
* The 30 ps window is a modelling choice, not a library figure, and the
  mix is deterministic: the bench never lets a metastable sample resolve to
  the old or the new value.
* The model writes ``first_value`` and reads ``core_started`` by name, so
  it covers only that unsynchronized path; another would go unmodelled.
* The ring reset always leads the node's acting edge by a whole ring
  period or more, as in the design. A shorter lead was not tried.
* The clock control's three copies were not simulated with a ring reset
  near their first edges; they are the same module.
* With release 3.0's copy and a ring reset more than 30 ps after the first
  edge, the old value goes into force at the fifth edge and stays through
  the reset. The property accepts it, because the value was stable when
  sampled and the reset values may reach the core up to 12 ring cycles
  after the reset.
