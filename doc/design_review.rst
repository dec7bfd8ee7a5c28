Design review
=============

The plan was read against the requirements before design work, and again
later. Each row gives a case that failed on the plan as it then stood, its
severity, the fix now in the specification or the reason for none, and the
test or run that covers it. Bench runs are named by their plusargs
(``+test=NAME``) in the top-level testbench. They run in the sign-off
command's bench check (``make bench``), which passed in the whole sign-off
runs of both levels (run S2). Flow reports are named by their make
target, and runs by their row in the runs table.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Test or run
   * - R1
     - A codeword is 21.25 lane words, so three codewords in four start at
       bit 16, 32 or 48 of a word. A single start bit misframes them, and a
       marker spacing that is not a whole number of four-codeword groups
       moves the next marker off the locked offset, so lock is never
       confirmed.
     - high
     - ``lane_*`` and ``cw<p>_*`` carry the start with a 2-bit phase. The
       spacing is counted in 85-word groups.
     - ``+test=workload`` (short spacing) and ``+test=standard`` (1024 groups): start and phase of every codeword beat
   * - R2
     - The marker blocks came back on ``cb<p>`` and were passed to the MAC
       and counted by the primitive check.
     - high
     - ``cw<p>_marker`` flags the marker beat and the decoder flags the
       marker block on ``cb<p>``; transcode reversal drops it.
     - ``+test=workload``: no marker block on ``mac<p>``, and no primitive flag from one
   * - R3
     - The port gate opened two cycles after the first lock, so the first
       locked words, the marker among them, were never written and the other
       lanes overflowed waiting for it.
     - medium
     - The port gate opens when a lane leaves the hunt, a marker period
       before lock.
     - ``+test=workload``: the first beat is the marker beat of the first lane to lock; lock to first codeword measured
   * - R4
     - Latency counted from the input register was one cycle short of the
       pin-to-pin measure, so one more stage would have passed the figure and
       missed the requirement.
     - high
     - Latency is counted pin to pin: four register stages, t + 4.
     - ``+test=workload``: ``FIGURE block_latency_cycles`` pin to pin on both ports (4 cycles); placed timing of port 0's transit legs (``make top-place``). Routed setup of the whole top is +5.7 ps at SS in sign-off (run S2).
   * - R5
     - East-west trunk legs on M7, which is vertical in ASAP7, would be moved
       to other layers by the router without delay matching.
     - medium
     - East-west legs on M6 in the north band at double width and spacing,
       M7 for the drops.
     - Floorplan check of the routing layers (``make lane-check
       top-check``). Leg report of the clock tree stage (``make
       top-finish``, ``cts_trunk.rpt``, runs T1 and S2). Wire by layer and
       rule of every routed leg (``make trunk-report``, on run S2), which
       shows M6 and M7 carrying 79% to 99% of each leg's wire under the
       ``trunk`` rule.
   * - R6
     - A 100 ps block-wide skew lets the east-edge ``mac`` registers sit
       40 ps late against the north ``cw``/``cb`` registers, over the 30 ps
       port-register limit.
     - high
     - Port registers within 30 ps of their clock's mean; matched legs to
       each port's SRAM cluster and east-edge registers.
     - The sign-off ``clocks`` check (run S2) reads 17.4, 17.4 and 20.4 ps
       at SS, TT and FF against the 35.45 ps limit on the top's own
       registers. ``make clock-figures`` (``clock_figures_<corner>.rpt``)
       reads 17.6 ps at SS on the top's own registers. Over all sinks the
       30 ps goal is missed at SS (41.0 ps at lane 0's receive reset
       synchronizer) and met at TT and FF.
   * - R7
     - At 16 offsets a marker found at the fourth marker and confirmed at the
       fifth reads as five periods from the start of the hunt.
     - medium
     - Lock time is counted from the first marker that reaches the search:
       at most 64 / SEARCH_OFFSETS periods, confirmation included.
     - ``+test=locktime``: first and last offset of each search group, bound from the ID register
   * - R8
     - Clearing a lane's enable froze a locked lane with valid and lock
       held, so the port wrote a stale word every cycle.
     - high
     - Lane disable and enable sequences with the lane's reset held while the
       gate is open; the top qualifies valid and lock with the enable.
     - ``+test=lanes``: lane disable and enable in traffic, back to back too
   * - R9
     - The port gate closed while the decoder still held the last codeword,
       so its blocks were lost and the primitive count froze.
     - high
     - A drain counter keeps the gate open after the last codeword beat;
       state clears when it expires; ``cb<p>`` is accepted only while active.
     - ``+test=rxreset`` (all lanes of port 1 held with blocks in flight) and ``+test=resets`` (a block in the first cycle after the core reset)
   * - R10
     - An rx reset alone reset the write pointer while the core side stayed
       locked and read stale or torn entries.
     - high
     - The rx reset is synchronized into the lane's core clock and holds the
       read side and lock machine in reset.
     - ``+test=rxreset``: an rx reset on every lane at a random phase, and again from a random start state
   * - R11
     - The enable path budget left out the flip-flop's clock to output and
       used a fifth of the gate's real enable setup, so it fails near 540 ps
       of insertion.
     - high
     - LVT enable registers beside their gates on the ungated branch;
       insertion to them under about 500 ps at SS.
     - Gating checks of the ten gates in the top's placement report (``make top-place``, place_gates.rpt) and at the clock tree stage, +115.6 ps at SS (``make top-finish``, cts_gates.rpt, run S2). On the routed layout the latest enable register is clocked at 407.4 ps at SS (``make clock-figures``), and the enable setup slack of the ten gates is 135.0 to 167.7 ps at SS in ``func`` (``make flat-timing``).
   * - R12
     - The locked cell ceilings with the 1.5 ratio would pass a partition of
       three times its planned size.
     - high (not adopted)
     - The ceilings stay. The planned size is held by the count at first
       synthesis, the sizing parameter and the utilization.
     - cell counts in the runs table and README; floorplan check
       (utilization)
   * - S1
     - Disabling a port in traffic either never takes effect (the drain
       counter is reloaded by every beat) or freezes valid and leaves the
       four SRAMs a word apart.
     - high
     - A port disable sequence: reads, writes and alignment stop at once, the
       drain counter expires, then the gate closes; on enable the port aligns
       from new markers.
     - ``+test=lanes``: port disable in traffic, blocks taken until the drain ends, realignment from new markers
   * - S2
     - An asynchronously asserted internal reset drives synchronous-reset
       logic and can be taken by some flip-flops and missed by others.
     - high
     - Every reset pin passes through two plain flip-flops on its destination
       clock, so both edges are synchronous; the minimum length covers them.
     - signoff ``crossings`` (reset scheme), passed in runs S1 and S2; ``+test=resets``: each reset alone and all together at the minimum length. The four-state run of the top's RTL through the shortest resets (``make reset-sim``) covers it too.
   * - S3
     - A decoder that flags all 20 blocks of a marker codeword makes the
       transcode drop 19 payload blocks at every marker.
     - high
     - ``cb<p>_marker`` is defined per block and set on the first block of
       the marker codeword only.
     - ``+test=workload``: the 19 other blocks of every marker codeword reach ``mac<p>``
   * - S4
     - A primitive count of two survives one lane's loss of lock while the
       port stays active, so one ordered set after the gap completes a false
       sequence.
     - medium
     - Run state clears whenever the drain counter reaches zero, whether or
       not the gate closes.
     - ``+test=lanes``: one lane dropped after two identical ordered sets; the count restarts

Release 1.3 change
------------------

The SKEW register added in release 1.3 (specification, section "Lane skew")
was read in the same way, and its rows are E1 to E6. The change is an ECO
on the routed top of release 1.2, so the rows also cover how the changed top
is built and signed off.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Test or run
   * - E1
     - SKEW [6:0] was defined as 0 to 127 and tested at 127 and 128 words.
       A restart sets a pointer to 1 and a lane is ready only below 128, so
       [6:0] never reads 127, every skew set up on the line can read one
       word off, and the interface promises only 120 words of skew.
     - high
     - [6:0] reads 0 to 126 with a tolerance of one word. The bench sets up
       0 and 120 words and a skew that never aligns, which must leave SKEW
       as it was, and checks [14:8] exactly against the largest [6:0] read.
     - ``+test=skew``: skews of 0, 120 and two more values on both ports,
       an abandoned attempt, lanes that never align, a disabled port and a
       core reset
   * - E2
     - A variant configuration that kept the top's design file would prove
       the changed netlist against the 1.2 RTL and run the bench, coverage
       and mutants on the 1.2 design.
     - high
     - The changed top has its own design file, which names the patched
       RTL, model and bench copies. Make and CI build these copies before
       any run of it.
     - sign-off of the changed top
   * - E3
     - A partition fault found by the seed regression would need new
       partition views, while the partitions of 1.3 must be those of 1.2
       byte for byte.
     - medium
     - The ECO belongs to the top alone. A partition fault stays open in
       1.3 as a listed failing seed and becomes the next job. A top fault
       joins the ECO.
     - seed regression record
   * - E4
     - The design bench has eleven runs of the twelve allowed, in 29.2 s of
       the 40 s budget. SKEW runs and new mutant tests could pass either
       bound, and mutant 100 is a partition mutant.
     - medium
     - New cases go into one new run at most, or into phases of existing
       runs, in the design files of both levels and within the budget.
     - bench and mutant checks of sign-off at both levels
   * - E5
     - The router also moves neighbouring wires and the delay-matched
       ``core_clk`` trunk. With +5.7 ps of setup and +2.0 ps of hold at
       1.2, an old path through a moved or newly loaded net can fail while
       repair is limited to new paths.
     - high
     - ECO nets are routed with every other net held, and the trunk wires
       are compared with those of 1.2. Repair may act on any path through
       a rerouted or newly loaded net.
     - ECO record: nets rerouted, trunk comparison and slack of the touched
       paths
   * - E6
     - New ``ring_clk`` flops placed in a port's chain would mix clocks in
       one chain.
     - low
     - New flops join a chain of their own clock.
     - scan shift through every chain of the changed netlist

Of these, the ``skew`` run and the sign-off command's design, bench,
coverage and mutant checks of the changed top have been run on the patched
sources, and pass. The partition's checks, the seed regression, the ECO
record and the scan run of the changed netlist have not been run.

Revision 2.0 plan
-----------------

The plan of revision 2.0 (SKEW in the RTL, the marker search idle outside
the hunt, hold recovery at the cb inputs and the memory write data, and
spare cells at both levels) was read in the same way, with the
specification, RTL, records and scripts of release 1.4. Its rows are G1 to
G5.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Test or run
   * - G1
     - ``result_valid`` also drives the lock machine's position count and
       every output word. With the search enable carried in it, the count
       stops after the confirming marker. With a 255-word period the lane
       then sends one word a period, the next marker is never judged, and
       throughput is 0.
     - high
     - ``result_valid`` stays the window valid of every window. A separate
       ``searched`` bit qualifies ``found``, ``found_offset``,
       ``found_lane`` and ``target_match``, and an assertion checks that
       every result at the marker position in CONFIRM or LOCK was searched.
     - design bench (workload throughput, ``markers``, ``locktime``) with
       the assertion live in every run
   * - G2
     - One clock gate enabled at the search's input moves stages 2 and 3
       only when a later window enters. In HUNT a result then meets another
       window's aligned word, in LOCK the marker's match arrives two periods
       late and confirmation fails forever, and after a reset with the gate
       shut the valid pipe's stale state makes a false candidate.
     - high
     - One gate per stage, each enabled by the enable as it reaches that
       stage. The valid flops stay on the lane clock, the gates open during
       the lane's core reset, and the window bits are isolated instead of
       registered, since 191 more flops would put the fixed outline at
       63.1%.
     - design bench (``resets``, ``rxreset``, ``lanes``, ``locktime``);
       seed regression at 96 seeds (RG3)
   * - G3
     - After a loss, windows already in the pipe when the lane returns to
       the hunt were not searched. An 8-bit slip that 1.4 relocks one
       period after the loss then relocks two periods after it, so lock,
       STATUS and LOCK_COUNT differ from the model. A failed confirmation
       does the same.
     - medium
     - In CONFIRM and LOCK the enable stays 1 from the marker window until
       its judgement is registered (at most four windows a period), with
       the group then in force, from the lock machine's one position count.
     - design bench (``markers``, ``search``, loss and relock); seed
       regression (RG3)
   * - G4
     - Clock tree delays grow about 1.6 times from FF to SS. An advance of
       the cb input registers that covers the 23 ps FF hold deficit is more
       than 35.45 ps early at SS, outside the port register limit, and
       takes the same time from cb setup at SS, where 1.2's worst path was
       a cb input.
     - medium
     - The advance is chosen at SS within 30 ps of the mean, the registers
       sit near their pins, hold cells stay only on bits still short at FF,
       and the ``input_data`` fan-out is timed for hold at FF first. The
       goal is at most 1,000 hold cells at the top with no class above
       1.4's, not none on cb.
     - sign-off port registers and setup at SS; hold cells by class (H4)
   * - G5
     - Spare flops with a tied-low clock are unclocked register pins, which
       sign-off's constraint check and CI both fail. With SE tied and no
       chain, the floorplan check's scan items fail, and the kit has no
       two-input multiplexer for the listed group.
     - medium
     - Spare flops are clocked from the nearest gated core_clk leaf, take
       SE from ``scan_en`` and a tied D, and stand at the end of the
       nearest core_clk chain. The multiplexer is replaced by AO22 and an
       inverter.
     - sign-off constraint and timing checks, the scan shift run and the
       floorplan check at both levels

Of these, G1 to G3 are covered by the design bench at both levels with the
assertion live in every run, by the seed regression RG3 (2,112 runs
passing after the spacing fault that it found was fixed) and by the lane
unit test's slip across a word border (``runs/regress.rst``). G4 is covered
by run H4 and by the hold-cell count of each later layout
(``runs/top_hold_cells.rst``), with the port register limits in sign-off's
timing checks. G5 is covered by the floorplan check's spare items at both
levels (each seen failing in the selftests), the scan shift run through
every chain with the spare flops, and sign-off's constraint and timing
checks (runs S11 and S12).

Revision 2.1 plan
-----------------

The plan of revision 2.1 (a metal-only change on release 2.0's routed
layouts: the loss limit's reset value 5 in the partition, ALIGN_ERRORS
counting alignments lost to a lane's lock loss at the top) was read before
work against the requirements, the specification and release 2.0's RTL,
records and scripts. Each fault below is fixed in the plan and has the test
or run named.

.. list-table::
   :header-rows: 1

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - H1
     - ``band_lock`` is ``lane_lock & lane_enable``, so a term "lock lost
       while enabled" taken from ``band_lock`` alone counts an rx reset of a
       lane of an aligned port (which release 2.0's bench expects not to
       count) and also a lane disable, whose ``band_lock`` falls a cycle
       after its enable.
     - high
     - A loss of an enabled lane counts, through bad markers or an rx reset
       alike, since the top cannot tell them apart. The term takes
       ``lane_enable``, and neither a lane disable nor a port disable
       counts. The bench's rx reset expectation changes in the patch.
     - patched top bench (one count after an rx reset in traffic, none
       after a lane disable or a port disable); deskew unit bench
   * - H2
     - A spare flop that registers the loss and ORs it in a cycle later
       counts a loss in the cycle of a word error twice: once through
       ``align_error`` and once through the flop.
     - medium
     - The registered loss counts only when ``error_counted`` is not set by
       another cause of the same alignment (``runs/eco_2_1.rst``, C2 at the
       top), and the specification and model state the cycle it counts in.
     - deskew unit bench: a loss with a word error, with a beat out of
       step, and in the leaving cycle of another cause
   * - H3
     - A term without ``port_enable`` or without ``!leaving`` differs from
       the right one only in single cycles that the top bench cannot place
       through the ring's enable synchronizer. Equivalence proves only that
       the netlist is the patch.
     - medium
     - Those cases go in the deskew's unit bench, which drives the lanes
       and ``port_enable`` cycle by cycle.
     - deskew unit bench, each case with its exact count, shown failing on
       copies of the patched RTL with the term planted wrong
   * - H4
     - The top's synthesis takes the partition's SS view, so views written
       in place would make make rebuild the base top. Views from another
       extraction move every arc under a top whose hold at FF is +1.2 ps.
     - medium
     - The ECO'd views go to a folder of their own, written by release
       2.0's view script on the flow's own extraction. The via-resistance
       extraction is read only. The new Liberty is compared with 2.0's.
     - ``make eco-base-check`` (base byte for byte), ``make
       lane-eco-compare`` (abstract equal, Liberty within 0.25 ps outside
       the changed register's arcs), sign-off and flat timing of the ECO'd
       top, run V1
   * - H5
     - "The lock machine uses 5 from the end of either reset" is wrong for a
       core reset, after which the core copy holds 5 for one cycle and then
       takes a written limit from the ring.
     - low
     - The specification says that a ring reset sets 5 in both copies and
       that a core reset keeps CONFIG and takes it from the ring again.
     - patched bench: a written limit of 4 kept through a core reset

Work on the layout found one more case, which the plan had not named: the
term's ``lane_enable`` comes from the clock control's registers at the
die's middle and reaches port 0's deskew 850 ps after the edge at SS, so the
term could not join ``error_counted`` in the same cycle (run E2). The
registered form of H2 carries it.
