Ludhiana-RXA specification
==========================

Ludhiana-RXA is the receive aligner of one slice of a Fibre Channel switch.
It takes eight SerDes lanes at 57.8 Gb/s, finds the alignment markers of each
lane, deskews and reorders the four lanes of each 256GFC port, hands 256-bit
codeword beats to two RS(544,514) decoders, and turns their corrected 257-bit
blocks back into 64b/66b blocks for the MAC. It is built in ASAP7 at 1.41 GHz
as eight identical lane partitions (``rxa_lane``) under a top level
(``ludhiana_rxa``). The pins and registers are given in the interface
document; this document gives the function behind them, the clocking and the
floorplan.

Rates
-----

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Lane word
     - 64 bits at 903.1 MHz (57.8 Gb/s), 0.64 words per core cycle
   * - Core cycle
     - 709 ps (1.41 GHz)
   * - Codeword
     - 5440 bits, 1360 bits a lane (21.25 lane words)
   * - Codeword group
     - four codewords fill 85 lane words exactly, starting at bits 0, 16, 32
       and 48 of lane words 0, 21, 42 and 63 of the group
   * - Corrected blocks
     - 20 blocks of 257 bits a codeword; about 0.60 a core cycle a port
       needed, one a cycle accepted
   * - Deskew depth
     - 128 words a lane, 141.7 ns at the lane rate

The four lanes of a port carry one far-end clock, so they run at the same
long-term rate and differ only in phase. The two ports and the core clock are
independent within 100 ppm.

Line format
-----------

Bit 0 of each word is the first bit received. A lane's bit stream is cut into
64-bit words at an unknown bit offset. Every lane carries a quarter of each
codeword, 1360 bits, and codewords follow each other without gaps.

Alignment marker
~~~~~~~~~~~~~~~~

Every MARKER_GROUPS groups of four codewords, the first codeword of the group
is a marker codeword. Its first 64 bits on each lane are that lane's marker:

.. list-table::
   :header-rows: 1

   * - Bits
     - Content
   * - 47 to 0
     - Marker pattern 0x9D71C4A2E35B (bit 0 first, so bit 0 of the marker is
       bit 0 of the constant)
   * - 55 to 48
     - Lane number n (0 to 3) in bits 49 and 48; bits 55 to 50 are 0
   * - 63 to 56
     - The complement of bits 55 to 48

A 64-bit window is a *match* when at most THRESHOLD bits of its bits 47 to 0
differ from the pattern and its lane field is *valid*: bits 63 to 56 are the
complement of bits 55 to 48, and bits 55 to 50 are 0. A marker that is not a
match is a *bad marker*.

The marker spacing is a whole number of groups, so that every marker falls at
the same bit offset of the lane word as the one before it. The reset value is
1024 groups (4096 codewords, 87,040 lane words). A testbench may program a
shorter spacing; the least allowed is 3 groups (255 words). A spacing of 2
groups (170 words) is shorter than the deskew depth plus the largest skew
(128 + 120 words), so the deskew could pair markers of different periods.

Lane partition
--------------

Capture and FIFO
~~~~~~~~~~~~~~~~

The SerDes word is registered on ``rx_clk`` and written into an 8-entry
asynchronous FIFO, one entry each ``rx_clk`` cycle. The write pointer
crosses to ``core_clk`` as a 4-bit Gray code through two-stage
synchronizers. The read pointer does not cross back: the FIFO has no full
check, because it cannot overflow while the read side runs. The read side
on ``core_clk`` takes one word in each cycle in which the FIFO is not empty.
Because the core reads faster than the lane writes, the FIFO runs nearly
empty and never overflows while the core side runs.

While the read side is in reset, its read pointer follows the synchronized
write pointer, so the FIFO is empty when the reset ends and no word written
before or during the reset is read.

Slip window
~~~~~~~~~~~

The slip window holds the last two words read, ``{word[t], word[t-1]}``,
as 128 bits. The aligned word at bit offset o (0 to 63) is bits o+63 to o of
the window. Once locked, the window gives one aligned word for each word read.

Marker search
~~~~~~~~~~~~~

The search tests SEARCH_OFFSETS bit offsets of each window at once (the
package parameter, 16 to 64; 64 in this design, the value nearest the
planned partition size). The 64 offsets are divided into 64 /
SEARCH_OFFSETS groups, and group g holds offsets g x SEARCH_OFFSETS to
(g + 1) x SEARCH_OFFSETS - 1. While hunting, the search tests the offsets of
one group on every window, starting with group 0 after a reset. It moves to
the next group (cyclically) after every span of MARKER_GROUPS x 85 windows.
Each return to HUNT starts the count again, from the first window that
enters the search in HUNT. Like a marker period (section Lock machine), a
span ends after the last window of any group of 85 at or past group
MARKER_GROUPS - 1, so a spacing written below the count ends the span with
the group in progress. At a steady spacing each span contains exactly one
marker, so each group is tested against one marker. When several offsets
match in one window, the lowest offset is taken.

The search is pipelined in three stages of one core cycle each. The first
stage counts the pattern errors of every offset and checks its lane field,
the second compares each count with THRESHOLD, and the third picks the
lowest matching offset with its lane number and the match at the offset
that the lock machine holds. The slip window delays its aligned word by the
same three cycles, so a result meets the aligned word of its own window.
The latency is internal and does not show at the pins.

Windows searched in each state
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The lock machine (next section) reads every result while it hunts, and
outside the hunt only the match at its offset in the window at the marker
position. The search therefore runs only on the windows whose results can
be read:

.. list-table::
   :header-rows: 1

   * - State
     - Windows searched
   * - HUNT
     - every window
   * - CONFIRM, LOCK
     - the window at the marker position and the windows that enter the
       search after it until its judgement is registered, at most four a
       marker period

The windows behind the marker are searched because a marker that fails a
confirmation or ends a lock puts the lane back in HUNT while they are
still in the pipeline, and the hunt must find a candidate among them just
as if every window had been searched, with the group in force when each
entered. Lock time, the lowest-offset rule, STATUS, the counters,
``lane_marker`` on a bad marker and the new hunt after a loss or a failed
confirmation are therefore the same as with the search running on every
window.

Search enable
^^^^^^^^^^^^^

The lock machine gives the search an enable for the window that enters
the first stage in the same cycle. It derives it from its own position
count, the word in group w (0 to 84) and the group in period g of the next
result, which steps on every valid result outside the hunt. The valid
windows in the result stage and in the first two stages, k of them (0 to
3), come before the entering window, so the entering window is k
positions past the next result. The marker window has entered but is not
yet judged exactly when its distance d from the next result is at most k,
where

* d = 0 at the marker position (w = 0 and g = 0),
* d = 85 - w in the last group of the period (g at or past
  MARKER_GROUPS - 1),

and d is more than 3 everywhere else. The enable is 1 while hunting or
while d is at most k. It rises as the marker window enters and stays 1
until the cycle in which the marker is judged. A judgement that sends the
lane back to HUNT is registered on the next edge, from which the enable is
1 because the lane hunts.

With a valid window in every cycle, as in this example, k is 3 and the
marker window and the three behind it are searched:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Next result (w in the last group)
     - d
     - Window entering
     - Enable outside the hunt
   * - t
     - 82
     - 3
     - marker
     - 1
   * - t + 1
     - 83
     - 2
     - marker + 1
     - 1
   * - t + 2
     - 84
     - 1
     - marker + 2
     - 1
   * - t + 3
     - marker, judged
     - 0
     - marker + 3
     - 1
   * - t + 4
     - marker + 1
     - period - 1
     - marker + 4
     - 0

The enable and the lock machine's judgement use the same count and the
same MARKER_GROUPS. The lock machine takes a new MARKER_GROUPS at once
while it hunts, and otherwise only while the next result is not one of the
last three words of a group. A spacing written while a lane confirms or is
locked therefore takes effect at most three results late, and the count
always wraps as the enable foresaw, so the marker window is searched
whatever the spacing and whenever it is written. The testbench writes the
spacing at start-up while lanes may already confirm a candidate found at
the reset spacing.

Stages, clock gates and results
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Each stage has its own clock gate on the lane's core clock, which is
itself behind the lane's regional gate. A bit ``searched`` follows each
window through the stages: it is set for a window that is valid and enters
with the enable. The first stage's gate opens for such a window, and the
second and third stages' gates open on its ``searched`` bit as the window
reaches them, so a result moves down the pipeline in step with the slip
window's aligned word. Every gate is also open while the lane's datapath
reset (core or receive reset) is asserted, so that the stages take known
values during the reset, and in scan shift through its test enable
``scan_en``.

.. list-table::
   :header-rows: 1

   * - Registers
     - Clock
     - Reset
   * - window valid of each stage (``result_valid`` at the end)
     - lane core clock
     - datapath reset
   * - ``searched`` of each stage
     - lane core clock
     - datapath reset
   * - first stage: error counts, lane field checks, lane number bits
     - first stage gate
     - none
   * - second stage: matches, lane number bits
     - second stage gate
     - none
   * - third stage: found, lowest offset, lane number, match at the held
       offset
     - third stage gate
     - none

``result_valid`` is the window valid of every window, searched or not,
because the lock machine counts positions and hands out words on it. The
third stage's ``searched`` bit qualifies ``found``, ``found_offset``,
``found_lane`` and ``target_match``, which read 0 for a window that was
not searched. While the enable is 0 the window bits entering the search
are held at 0, so the count logic does not toggle either. The bits are
held by gating at the input rather than by an input register, which would
add a stage and area that the partition's fixed outline does not have.

An assertion in the lock machine checks in every simulation that each
window judged at the marker position in CONFIRM or LOCK was searched.
Synthesis and the equivalence checker leave it out.

Lock machine
~~~~~~~~~~~~

The lock machine has three states.

.. list-table::
   :header-rows: 1

   * - State
     - Behaviour
     - Leaves when
   * - HUNT
     - The search runs. ``lane_hunt`` is 1.
     - A match is found at offset o with lane number n: go to CONFIRM, with
       the offset and lane number held.
   * - CONFIRM
     - The window at offset o is checked one marker period after the
       candidate, MARKER_GROUPS x 85 words at a steady spacing.
     - That window is a match with lane number n: go to LOCK, and this marker
       is the first word out. Otherwise go to HUNT, continuing with the next
       group.
   * - LOCK
     - Every aligned word is output. The window at each marker position is
       checked.
     - LOSS_LIMIT bad markers in a row: go to HUNT. A good marker clears the
       count. A marker with another lane number is a bad marker.

Outside the hunt the lock machine counts the position of each result in
the marker period, from the candidate on. The period ends after the last
word of any group at or past group MARKER_GROUPS - 1. A spacing written
below the count therefore ends the period with the group in progress, and
the next group starts a period of the new spacing.

LOSS_LIMIT is CONFIG[11:8], and 0 is taken as 1. Its reset value is 5, so
with the default a locked lane keeps lock through four bad markers in a row
and leaves LOCK at the fifth.

LOCK_COUNT counts entries to LOCK, LOSS_COUNT exits from LOCK through bad
markers (a reset does not count), and MARKER_ERRORS bad markers in LOCK. A
failed confirmation counts in none of them.

In LOCK the lane outputs each aligned word with ``lane_valid``, the word at
each marker position with ``lane_marker``, and ``lane_start`` with
``lane_phase`` on words 0, 21, 42 and 63 of each 85-word group counted from
the marker (phases 0, 1, 2 and 3). ``lane_number`` holds n and ``lane_lock``
is 1. A bad marker in LOCK is still flagged with ``lane_marker``, since the
position is known. The marker that ends lock is not output, so ``lane_valid``
is never 1 while ``lane_lock`` is 0. Outside LOCK, ``lane_number`` and the
offset in STATUS keep the last candidate's values until a core or rx reset
of the lane sets them to 0.

After a lost lock the hunt starts again with the group that held the lock.
After a failed confirmation it continues with the next group.

Lock time
~~~~~~~~~

Lock time is counted from the first marker that reaches the search after the
hunt starts, to the marker word that enters LOCK. With no bit errors it is at
most 64 / SEARCH_OFFSETS marker periods, confirmation included: the group
that holds the lane's offset is tested within the first 64 / SEARCH_OFFSETS
- 1 periods, and confirmation takes one more. At SEARCH_OFFSETS = 64 lock is
reached at the second marker, one period after the first; at 16 it takes up
to four periods.

Power goals
~~~~~~~~~~~

The marker search does useful work only in HUNT, yet it draws most of the
partition's power. The power goals of the partition and the top are set
on the saving from stopping the search outside the hunt. They apply to the
power that sign-off reports at TT on the workload run
(``+test=workload +seed=1``) of the top-level testbench, for lane 0 and
over the whole run.

With the search running on every window, the partition draws 12.60 mW on
that run, and the marker search 7.02 mW of it, counting the flat logic and
buffers that feed its registers. Lane 0 spends 93.08% of its core clock
cycles outside the hunt from the end of reset (92.80% over the whole run).
Outside the hunt the search therefore draws 7.02 x 0.9308 = 6.54 mW. The
partition's goal counts on 80% of that, because stopping the search leaves
its leakage and the logic that stops it, and it is rounded down to 0.01 mW.
The top counts each lane with the power of the lane's own run, so it gains
eight times the partition's saving.

.. list-table:: Power goals (``power_mw``, TT, workload run)
   :header-rows: 1

   * - Level
     - Search always on
     - Saving
     - Goal
   * - ``rxa_lane``
     - 12.60 mW
     - 12.60 - 7.37 = 5.23 mW, at least 0.8 x 6.54 mW
     - 7.37 mW
   * - ``ludhiana_rxa``
     - 218.6 mW
     - 8 x 5.23 = 41.84 mW
     - 176.76 mW

Counters and ring node
~~~~~~~~~~~~~~~~~~~~~~

The lock machine's counters run on ``core_clk``. The lane's status and
counters are copied to ring shadow registers by a two-phase handshake: the
core side holds a snapshot and toggles a request, the ring side copies the
snapshot and returns the toggle, and only then does the core side take a new
snapshot. The configuration (CONFIG, MARKER_GROUPS) is held on the ring
side. The ring node flips an update toggle on the edge that writes either
register, and the core side copies the ring value whenever it sees the
synchronized toggle move.

A ring reset sets every CONFIG and MARKER_GROUPS field to its reset value in
the ring register, and the toggle then carries the reset values to the core
copy (section Resets). A core reset keeps the ring register. The core copy
holds the reset values during the core reset and until the fifth
``core_clk`` edge after it, counting the first edge that sees the reset
released. It samples the ring register at that first edge and puts the
sample in force at the fifth, unless the toggle moves in between, in which
case the toggle's copy takes the ring value as after any write. The wait
lets a write that lands on the sampling edge show in the toggle, so that a
value caught while it changes is never put in force. A ring reset changes
the ring register too but need not move the toggle, so the core copy takes
the ring reset through a synchronizer of its own, and a ring reset seen
during the wait cancels the sample and keeps the reset values in force. The
ring side's reset synchronizer asserts its output a ``ring_clk`` cycle
before the ring register takes its reset value, so a ring reset that lands
on the sampling edge is seen within the wait. A loss limit written
before a core reset therefore holds again from the fifth edge after it. The
same holds for a lane disable and enable, which reset the lane's core side,
and for the configuration registers of the clock control.

Top level
---------

Deskew
~~~~~~

Each port has one two-port SRAM of 128 x 64 bits for each of its four lanes.
A lane's valid words are registered once in the north band and written into
its SRAM in order. Writing starts with a marker word at address 0.

The port aligns as follows.

1. Each locked lane starts writing at its next marker word (``lane_valid``
   with ``lane_marker``).
2. A lane that has written 128 words before all four lanes have started
   stops, and starts again at its next marker. A lane whose next marker
   arrives while the port is not aligned also starts again at address 0.
3. When all four lanes have started, and their lane numbers are all
   different, the port is aligned. If two lanes carry the same number, the
   attempt is abandoned and counted in ALIGN_ERRORS, and all lanes start
   again at their next markers.
4. While aligned, the port reads address r from all four SRAMs in the same
   cycle, as soon as every lane has written address r, and then moves to
   r + 1 (modulo 128).

The port leaves alignment, clears the codeword output and starts again at
step 1 when:

* a lane of the port loses lock or is disabled,
* a lane would overwrite an address that has not been read (overflow),
* a marker word of one lane is read without marker words of the other three
  at the same address (marker out of step),
* a lane's ``lane_start`` and ``lane_phase`` disagree with the position of
  its word counted from its marker (framing disagreement),
* the port is disabled.

Each of these except a disable counts in ALIGN_ERRORS. A lock loss counts
when an enabled lane of the port left lock, through bad markers or through
its rx reset (the top cannot tell the two apart). The rules for counting,
with t the cycle in which a condition is seen at the port's registers:

* A lane k of an aligned port that is not leaving alignment counts a lock
  loss in cycle t when its registered lock is 0, its ``lane_enable`` bit is 1
  and the port is enabled in cycle t. The registered lock of a lane is
  ``lane_lock & lane_enable`` a cycle earlier, so a lane disable (LANE_ENABLE
  bit k cleared) drops the registered lock a cycle after the enable and
  counts nothing; a port disable counts nothing either, also when a lane
  loses lock in the first cycle of the disable.
* The other causes count in cycle t: an abandoned attempt, a word error
  (overflow or framing disagreement) and a beat out of step.
* The port leaves alignment one cycle after any of these. Conditions in the
  cycle when it is leaving do not count, so an alignment counts once however
  many lanes lose lock, and a lock loss in the leaving cycle of another cause
  adds nothing. Two causes in one cycle count once.
* ALIGN_ERRORS takes the count of an abandoned attempt, a word error or a
  beat out of step two cycles after t. A lock loss is registered first,
  because ``lane_enable`` comes from the clock control, and counts three
  cycles after t. When another cause falls in the same cycle t, that cause
  alone counts, two cycles after t. The count saturates at 0xFFFF.

The write and the read of one address never fall in one cycle, because an
address is read only after its write has completed.

Lane skew
~~~~~~~~~

Each port measures the lane skew of its alignments, so that you can qualify
cables and backplanes against the 120 words (132.9 ns) of lane skew that the
interface allows. Above that a port may fail to align and count
ALIGN_ERRORS. The skew is the write pointer of the lane that started first
less that of the lane that started last, in words, in the cycle in which the
port becomes aligned. A restart sets a pointer to 1 and a lane is ready only
while its pointer is below 128, so the skew is 0 to 126 words.

The port keeps the skew of its last alignment and the largest since the core
reset in its SKEW register. The pointers of the aligning cycle are taken
then, and both fields take their new values together three cycles later,
so that the comparisons stay off the alignment decision and a read never
shows the last skew above the largest.
They reset to 0 with the port's other status on a core reset, and otherwise
only an alignment changes them. An abandoned attempt, lanes that never fit
the deskew depth and a disabled port leave them as they were. They reach the
ring with the port's other status, with the same read latency and the same
behaviour around a core reset.

Each lane crosses into the core domain at the phase of its own receive clock,
so a skew read can differ by one word either way from the skew on the line,
the time between the first and the last lane's marker in receive clock
periods.

Reorder and codeword output
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The four words read in one cycle are registered, placed in logical order by
the lane numbers (logical lane l comes from the port lane whose marker
carries l), and registered on ``cw<p>_*``. The port counts the words read
from the marker: word 0 of every 85-word group carries ``cw<p>_start`` with
phase 0, words 21, 42 and 63 carry it with phases 1, 2 and 3, and a beat read
from the marker address carries ``cw<p>_marker``.

Transcode reversal
~~~~~~~~~~~~~~~~~~

A corrected block b (257 bits) is turned into four 66-bit blocks as in the
usual 256b/257b transcoding of RS-FEC Ethernet PHYs (IEEE 802.3, clause 91,
"Transcode").

.. list-table::
   :header-rows: 1

   * - Case
     - Blocks
   * - b[0] = 1
     - Four data blocks; block i payload is b[64i+64:64i+1].
   * - b[0] = 0, some of b[4:1] = 0
     - Block i is a data block where b[1+i] = 1 and a control block where it
       is 0. Let c be the first control block. Blocks i < c have payload
       b[64i+68:64i+5]. Block c has payload bits 63 to 8 from b[64c+64:64c+9]
       and the block type from the 4-bit code b[64c+8:64c+5]. Blocks i > c
       have payload b[64i+64:64i+1].
   * - b[0] = 0, b[4:1] = 1111
     - Invalid: four error blocks.

The 4-bit code is the low nibble of the block type, the first four bits of
the type on the line, and the type is restored by this table:

.. list-table::
   :header-rows: 1

   * - Code
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - A
     - B
     - C
     - D
     - E
     - F
   * - Type
     - E1
     - D2
     - 33
     - B4
     - 55
     - 66
     - 87
     - 78
     - 99
     - AA
     - 4B
     - CC
     - 2D
     - 1E
     - FF

Code 0 is invalid and turns all four blocks of that 257-bit block into error
blocks. An error block is a control block of type 0x1E whose other 56 payload
bits hold eight 7-bit error characters 0x1E.

A block with ``cb<p>_marker`` set is dropped here.

Primitive check
~~~~~~~~~~~~~~~

An ordered set is a control block of type 0x4B, which has code B when it is
the first control block of its 257-bit block. The check follows the blocks
in order, block 0 to 3 of each beat, across beats; cycles with no valid beat
and dropped marker blocks are skipped. A run is a series of ordered sets with
equal payloads (bits 65 to 10) and no other block between them. ``mac<p>_prim``
bit i is set when block i is the third or a later ordered set of a run, so
three identical ordered sets make a primitive sequence. PRIMITIVES counts
each run that reaches three.

The run state is cleared by reset, by every clear of the port's pipeline
(section Port clock gate), and once in the cycle after a port disable
reaches the core. Blocks taken in the drain that follows a disable can
therefore form a new run. A lane that loses lock for a while always
restarts the count.

Latency
~~~~~~~

A block valid on ``cb<p>`` in cycle t is registered at the north edge (stage
1), transcoded (stage 2), carried east through a transit register beside
which the primitive check runs (stage 3), and registered at the east edge
(stage 4). Its four blocks are valid on ``mac<p>`` in cycle t + 4. Both ports
have the same four stages.

Clock control
-------------

Regional gates
~~~~~~~~~~~~~~

``core_clk`` feeds a root buffer and ten regional clock gates near it:
``u_cg_lane0`` to ``u_cg_lane7`` for the lane partitions and ``u_cg_port0``,
``u_cg_port1`` for the ports' SRAMs and logic. An eleventh, ungated branch
clocks the clock control: the enable registers, the enable synchronizers, the
drain counters and the synchronizers of the core reset and the ring reset.
Every gate's test enable is ``scan_en``, so all gates are open in scan
shift. While the core reset is active every gate is open, so that the
synchronous resets behind them take effect.

Lane gate sequence
~~~~~~~~~~~~~~~~~~

Lane k is enabled by LANE_ENABLE bit k, synchronized into ``core_clk``. The
top qualifies ``lane_valid`` and ``lane_lock`` of lane k with that
synchronized bit.

* To disable, the lane's core reset is asserted for 16 cycles with the gate
  open, and then the gate closes with the reset still asserted.
* To enable, the gate opens with the reset asserted, and the reset is
  released 16 cycles later.

A lane in its disable or enable sequence completes the sequence and then
follows the value that its enable bit has then, so a change of the bit that
is undone before the sequence ends is not acted on.

After a core reset every lane starts enabled, because the clock control
holds the reset value of LANE_ENABLE until the fifth ``core_clk`` edge
(section Counters and ring node). A lane whose bit is 0 then runs its
disable sequence.

Port clock gate
~~~~~~~~~~~~~~~

Each port has a drain counter on the ungated branch. It is loaded with
DRAIN_RELOAD at the end of every cycle with a valid beat on ``cw<p>`` and
counts down to zero otherwise, so it reaches zero DRAIN_RELOAD + 1 cycles
after the port's last beat. The port is *active*, and its gate open, while

* PORT_ENABLE bit p is set and any of its four lanes has left the hunt
  (``lane_hunt`` = 0 and the lane enabled), or
* the drain counter is not zero.

A lane leaves the hunt a marker period before it locks, so the gate is open
when the first locked word arrives.

The gate stays open for 63 more cycles after the port goes inactive and
after the core reset, and while the register ring is in reset and for 63
cycles after the ring reset ends. The port's status handshake to its ring
shadows runs on the gated clock, and this hold lets it deliver the port's
final values, and its reset values after a core reset, before the clock
stops. GATE_STATUS shows the gate itself, hold included.

The port clears its pipeline valids and its transcode and primitive-check
state in the cycle in which the drain counter reaches zero and in the cycle
in which the port goes inactive, whether the gate then closes or not. No
block is accepted in such a cycle.

Port disable and enable
~~~~~~~~~~~~~~~~~~~~~~~

When PORT_ENABLE bit p is cleared, the port stops writing and reading its
deskew memories, drops alignment and codeword valid at once, and keeps
accepting corrected blocks until the drain counter expires. Then its state
is cleared and the gate closes. While the bit is 0 the deskew takes no lane
word, so none of the words that its input registers hold counts as new when
the gate opens again. When the bit is set again the gate opens (its lanes
are still locked), and the port aligns anew from the next markers, with
each lane's words consecutive and ALIGN_ERRORS unchanged.

Resets
------

Every register takes a synchronous reset from its domain's reset
synchronizer, because the kit's scan flip-flops have no reset pin. Each reset
pin passes through a two-stage synchronizer of plain flip-flops on its
destination clock, so both edges of every internal reset are synchronous.
An rx reset is also synchronized into the lane's core clock, so that it
asserts there without ``rx_clk``.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - What it does
   * - ``core_rst_n``
     - Resets all ``core_clk`` logic: the lanes' read side, search, lock
       machines and counters, the ports and the clock control. Gates are
       open during the reset. Lanes hunt again after it, and ports are
       inactive until a lane leaves the hunt. Ring registers keep their
       values, and the core takes the configuration from them again after
       the reset (section Counters and ring node).
   * - ``rx_rst_n<k>``
     - Resets lane k's capture register and FIFO write side, and holds the
       lane's FIFO read side, search and lock machine in reset, so STATUS
       reads 0x002. The lane loses lock, and its port leaves alignment,
       which counts once in the port's ALIGN_ERRORS. Lane counters keep
       their values. After the reset the lane hunts and locks again, and its
       port aligns anew.
   * - ``ring_rst_n``
     - Resets every ring node and register to its reset value; transactions
       are dropped during the reset. The reset values (all lanes and ports
       enabled, default threshold, spacing and drain reload) reach the core
       during the reset or within 12 ``ring_clk`` cycles after it.

The minimum lengths in the interface document cover the two synchronizer
stages, the registered lane reset of the clock control, the lane's own
synchronizer and one cycle to take effect (six core cycles), with margin.

Clocking
--------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source and entry
   * - ``core_clk``
     - 709 ps
     - chip PLL, pin at the middle of the north edge
   * - ``rx_clk0`` to ``rx_clk7``
     - 1107 ps (903.1 MHz + 100 ppm)
     - lane k's SerDes, south edge under lane k
   * - ``ring_clk``
     - 5 ns
     - chip control clock, west edge
   * - ``scan_clk``
     - 10 ns
     - shift mode only, on every clock input

The design has two modes. In ``func`` all clocks are asynchronous to each
other. In ``shift`` one clock, ``scan_clk``, is created on every clock port,
``scan_en`` is 1 and every regional gate is open through its test enable.
Setup uncertainty is 3% of each period and hold uncertainty 8 ps. Timing is
signed off at SS (0.63 V, 100 C) with 5% OCV, and hold also at FF.

Core clock trunk
~~~~~~~~~~~~~~~~

The ``core_clk`` pin feeds a root buffer and the ten regional gates, placed
within about 20 um of the pin. Each of the eleven nets (ten gated, one
ungated) runs on its own delay-matched trunk, so that every region sees the
same arrival. ASAP7's M6 is horizontal and M7 vertical, so the east-west legs
run on M6 in the north band at double width and spacing, and M7 carries the
drops to the partitions' clock pins. Lanes near the root get padding to match
the far ones. Each port's net has two matched legs, one to its SRAM cluster
and one to its east-edge output registers, so that the port registers sit
near the clock's mean arrival. SRAM clock pins hang on the register tree of
their port, not on a separate macro tree, each through a buffer of its own so
that it does not slow the leaf that it joins.

Each leg is a chain of four BUFx12f stages spread evenly from its gate, the
first one beside the gate, whose own drive is weak, and the last where the
drop or the port's tree begins. Legs that arrive early at the tree stage get
BUFx2 pads in front of their first stage. The trunk's cells and nets are held
from later repairs.

.. list-table::
   :header-rows: 1

   * - Budget at SS
     - Plan
     - Limit
   * - root and gate
     - 60 ps
     -
   * - trunk to a partition pin or port region
     - 220 ps
     -
   * - tree inside a partition or port region
     - 200 ps, to be confirmed by a trial tree
     -
   * - insertion to every flop and SRAM
     - 480 ps
     - 646 ps
   * - skew within a partition
     - 50 ps
     - 60 ps
   * - skew block-wide
     - 100 ps
     - 120 ps
   * - registers on port paths, every corner
     - within 30 ps of their clock's mean
     - 30 ps

Gate enable budget
~~~~~~~~~~~~~~~~~~

Each gate's enable register sits beside its gate, is built in LVT and is
clocked on the ungated branch. The gate's clock pin arrives about 60 ps after
the root edge. At SS the gate's enable setup is about 65 ps and a scan
flip-flop's clock to output about 100 ps. With 5% OCV and the setup
uncertainty of 21 ps, an enable register clocked at L has about
568 - 1.05 x L ps left for its short path to the gate. L must therefore stay
under about 500 ps at SS, which binds the tree more tightly than the 646 ps
insertion limit. The enables' own sources (ring shadow bits near the root,
lane state flags up to 430 um away) reach the enable registers in a full
cycle between balanced leaves. At least 90% of the ``core_clk`` flip-flops
sit behind a regional gate.

Port budgets
~~~~~~~~~~~~

Port budgets count from the mean clock arrival at the registers. Every port
is driven by BUFx4_ASAP7_75t_R and loads 5 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget outside
     - Left inside at SS
   * - ``rx_data<k>``
     - input 445 ps of 1107 ps
     - about 630 ps less setup to the capture register at the south edge
   * - ``cb<p>_*``
     - input 320 ps of 709 ps
     - about 370 ps to the input register at the north edge
   * - ``cw<p>_*``
     - output 320 ps
     - about 270 ps from the output register at the north edge
   * - ``mac<p>_*``
     - output 390 ps
     - about 200 ps from the output register at the east edge
   * - ``ring_in_*``, ``ring_out_*``
     - 2.0 ns each way of 5 ns
     - about 2.8 ns
   * - other functional ports
     - half the period of their clock
     -
   * - every port in ``shift``
     - 3 ns each way
     -

Because every one of these leaves a register next to its pins, the inside of
each budget goes to the wire from the pin and one stage of logic at most.

Floorplan
---------

The outline is an 8:1 strip whose height is fixed by the SerDes row to the
south and the decoders to the north. The lane partitions stand in a row
along the south edge, lane 0 at the west, so that each lane's rx pins lie
directly above their die pins. Four rows under the partitions hold the
buffers of those pins, so that every input meets a buffer before any
partition pin. Channels between partitions are 12 um at
most. A band across the north holds the top's logic, the SRAMs and the
trunk.

Each port's four SRAMs stand side by side in the north band above the middle
of that port's lanes (port 0 above the boundary of lanes 1 and 2, port 1
above lanes 5 and 6). Mirrored pairs face their pins (west edge, M4) to a
shared logic channel. The aligned read register, the reorder and the codeword
output registers sit between the SRAMs and the north pins. Each lane's word
reaches its SRAM through one register stage in the band. The transcode
reversal of each port sits beside its ``cb``/``cw`` pins, and its four 66-bit
blocks travel east on M4 and M6 through the transit register to the output
registers at the east edge. M6 tracks over port 1's SRAMs are left free for
port 0's bus. Each SRAM stands with its pin column midway between two M5
tracks, and the core supply grid keeps out of the 1 um halo beside SRAMs and
partitions, so that the router reaches every SRAM and partition pin on M4.

``core_clk``, ``core_rst_n``, ``scan_en`` and the scan ports of the top's own
chains (48 to 55) stand at the middle of the north edge. The scan ports of
lane k's chains stand on the north edge directly above the partition's own
scan pins, because the functional budget of half a core cycle on every scan
port cannot carry a chain 350 um from the middle of the edge to a far lane.

The sizes follow from the partition's cell area at its first synthesis.
With band height b and channel c, the die height H solves
(H - c)(H - b) = A, where A is one partition's core area at 62%
utilization, and the die width is 8H. Each partition is then (H - c) wide
and (H - b) high. The partition's outline is held at the size so found
(section Partition utilization), and added cells raise its utilization
instead of its size.

.. list-table::
   :header-rows: 1

   * - Region
     - First estimate
     - From the first synthesis
   * - partition cells
     - 32,000
     - 13,827 at SEARCH_OFFSETS = 64
   * - top cells (own logic)
     - 30,000
     - 13,932
   * - partition core area A at 62%
     - 6,144 um2
     - 3,656 um2 (2,267 um2 of cells with scan flip-flops)
   * - die
     - about 856 x 107 um
     - 760.3 x 97.7 um
   * - partition
     - about 96 x 64 um
     - 83.8 x 47.0 um
   * - channel
     - about 10.8 um
     - 11.2 um
   * - north band
     - about 42 um
     - 48.1 um

The band was first sized at 42 um from the SRAM height (33.6 um) and its
halo. Every bus that runs east crosses a port's SRAMs on M6 alone or in the
few rows above and below them, and at 42 um the first global route of the
top left 1,706 gcell edges overflowing. At 48 um the strip stays 8:1 and the
rows above and below the SRAMs carry the rest.

Even at SEARCH_OFFSETS = 64, the top of its range, a partition synthesizes
to 43% of the first estimate, so 64 is the setting nearest the planned size.
The marker search takes about 9,300 of the partition's cells, the FIFO about
2,100 and the slip window about 900. The outline above is solved from the
measured area: the core is inset by 1.08 um at the sides and 0.81 um at top
and bottom so that the straps end short of the edge pins, and the partition
is snapped to the placement grid (0.432 um across, 0.54 um up) and placed on
a 1.728 um pitch so that its pins fall on the top's tracks.

Partitions route on M1 to M6 with their supply straps on M5 and M6, pinned on
M6: five M6 straps for each rail, 9.72 um apart. The top routes on M1 to M7.
Its grid is M7 straps over the partitions and channels, with M8 and M9 as the
supply mesh, fed from flip-chip bumps on a 50 um pitch for each rail. The
mesh straps are 2 um wide, the most the kit allows, every 7.2 um on M8 and
6.25 um on M9, because the kit's upper metals are thin and the SRAM clusters
and partitions stand up to 25 um from the nearest bump. The 3% static drop
is shared as 0.75% for a partition and 2.25% for the top, with each SRAM
taken at 4 mW. The analysis assumes bumps in two rows, at y = 25 and 75 um,
each with a 16 um pad over three M9 straps of its rail.

Spare cells
-----------

Both levels carry groups of spare cells, so that you can make small logic
changes in metal alone. Every group holds the same fifteen RVT cells, each in
the smallest drive that the don't-use list allows:

.. list-table::
   :header-rows: 1

   * - Cell
     - In a group
     - Inputs
   * - NAND2x1
     - 2
     - tie-low
   * - NOR2x1
     - 2
     - tie-high
   * - INVx1
     - 2
     - tie-low
   * - XOR2x1
     - 1
     - tie-low
   * - AO22x1 and INVx1
     - 1 each
     - tie-low
   * - AOI22x1
     - 1
     - tie-low
   * - OAI22x1
     - 1
     - tie-high
   * - SDFHx1
     - 2
     - D tie-low, clock and SE as below
   * - TIEHIx1 and TIELOx1
     - 1 each
     -

The AO22 with an inverter on its select is the two-input multiplexer that the
kit lacks. Gate outputs are left open. Cells are named
``spare_<group>_<cell>``, for example ``spare_5_nor2_1`` or
``spare_5_flop_0``, and each group's tie nets ``spare_<group>_high`` and
``spare_<group>_low``. The gates and ties are held from repair. The
flip-flops are not, because the tree builder must connect their clock pins.

Each spare flip-flop is a working register. Its clock comes from the nearest
gated ``core_clk`` leaf: the core clock net in the partition, and at the top
the leaf of the port tree (``u_cg_port0`` or ``u_cg_port1``) that clocks the
nearest register. The lane gates are not used, because their nets end at the
partition pins. SE comes from ``scan_en`` and D from the group's tie-low
cell. Every spare flip-flop stands at the end of a ``core_clk`` scan chain:
each chain ends on the spare flip-flop nearest its ``scan_out`` pin, and the
other spare flip-flops join the chain that holds the register nearest them.
Timing therefore sees no unclocked pin, and a scan shift passes through
every spare flip-flop.

Places
~~~~~~

The groups are spread over a grid of boxes, one group in the middle of each
box, with the gates and ties in one row and the flip-flops in the row above
(4.3 um across). At the top the grid covers the north band, along the port
logic, the transit path and the ring nodes. Where a box's middle falls on
the memories, its group stands in the free rows above or below them. The
band's grid stops 48 um short of the east edge, because the MAC output
registers fill the rows there. A first layout with groups among them left
32 gcell edges overflowing at global routing in the strip east of lane 7.
The same top without spare groups, and with the shortened grid, routed
globally without overflow.

.. list-table::
   :header-rows: 1

   * - Level
     - Groups
     - Grid
     - Box
     - Nearest groups
     - Spare cells
   * - ``rxa_lane``
     - 12
     - 4 x 3 over the core
     - 20.4 x 15.1 um
     - 15.1 um
     - 180, 1.2% of 14,864 placed cells
   * - ``ludhiana_rxa``
     - 24
     - 12 x 2 over the band, x = 1.1 to 711.2 um, y = 50.7 to 97.2 um
     - 59.2 x 23.3 um
     - 23.2 to 36.2 um
     - 360, 1.4% of 26,288 placed cells

The groups are added right after global placement and stand fixed, so the
functional cells alone decide the outline and their own places, and
legalization moves them off the groups. The floorplan check
(``make lane-check``, ``make top-check``) fails unless every box holds its
group with exactly the cells above, fixed, inside the box, with its inputs on
its own tie nets, no gate output driving a pin, and its flip-flops on a gated
``core_clk`` net and after every functional register of their chain.

.. image:: ../runs/rxa_lane_place.png
   :width: 100%

.. image:: ../runs/ludhiana_rxa_place.png
   :width: 100%

The placed partition with its groups in yellow, and the placed top with its
groups labelled.

Partition utilization
~~~~~~~~~~~~~~~~~~~~~

The partition's outline is 83.808 x 46.980 um, held by its die-area goal,
and the top's floorplan and trunk are drawn around it. Its 3,704 um2 core
comes from the planned 62% (section Floorplan) rounded up to the placement
grid. The idle marker search adds the isolation of its 127 window bits, three
clock gates and its enable logic, and in run L1 the synthesized cells take
2,325.5 um2, 62.8% of the core. The spare cells add 22.7 um2, for 63.4% at
the start, and after placement, with port buffers and repair, the cells
fill 66.0%. The floorplan check allows 62% to 72%.

Changes the spares can carry
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Change
     - Spare cells
     - How
   * - A register default
     - NAND2 and inverter, or NOR2 and inverter
     - The gate that forces the register's D during reset is replaced by one
       of the opposite sense, for example the AND of the next value and the
       released reset by a NAND2 of the inverted next value and the released
       reset, so that the register loads 1 in reset instead of 0.
   * - A gate in a control path
     - NAND2, NOR2, AOI22, OAI22, or AO22 and inverter
     - A qualifying term is added to an enable or a state transition, or the
       AO22 with its inverter selects between two sources.
   * - A status bit
     - SDFHx1 and a gate
     - A spare flip-flop registers a new condition in the ``core_clk``
       domain, and a spare gate merges it into a status path that already
       crosses to ``ring_clk``.

The spare flip-flops run on ``core_clk`` only, so a change in an ``rx_clk``
or ``ring_clk`` domain can use the gates but not the flip-flops. A spare
flip-flop has no reset of its own; it takes one through a spare gate in front
of D. Once a change wires in a spare cell, its inputs leave the tie nets and
its output drives a pin, so a layout with such a change fails the floorplan
check's spare_ties item for that group. The check judges the layouts that the
flow builds, before any metal change.
