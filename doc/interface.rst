Ludhiana-RXA interface
======================

Ludhiana-RXA takes eight SerDes lanes, aligns and deskews the four lanes of
each of its two ports, hands 256-bit codeword beats to two RS(544,514)
decoders and returns their corrected 257-bit blocks to the MAC as 64b/66b
blocks. This document gives what you see at the pins of the top
``ludhiana_rxa`` and of the lane partition ``rxa_lane``, and the registers on
the register ring. The function behind them is in the specification.

Bit 0 of every data bus is the first bit on the line. All outputs are driven
from registers.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``core_clk``
     - in
     - Core clock, 1.41 GHz (709 ps)
   * - ``core_rst_n``
     - in
     - Core reset, active low, asynchronous to ``core_clk``
   * - ``rx_clk0`` to ``rx_clk7``
     - in
     - Receive clock of lane k, 903.1 MHz within 100 ppm
   * - ``rx_rst_n0`` to ``rx_rst_n7``
     - in
     - Receive reset of lane k, active low, asynchronous
   * - ``ring_clk``
     - in
     - Register ring clock, 200 MHz
   * - ``ring_rst_n``
     - in
     - Ring reset, active low, asynchronous
   * - ``scan_en``
     - in
     - Scan shift enable; 0 in functional operation
   * - ``scan_in[55:0]``
     - in
     - Scan chain inputs, six for each lane partition (chains 6k to 6k+5 for
       lane k) and eight for the top's own registers (48 to 55)
   * - ``scan_out[55:0]``
     - out
     - Scan chain outputs, numbered as ``scan_in``

Every clock is asynchronous to every other. In scan shift every clock input
carries the 100 MHz scan clock and ``scan_en`` is 1.

``core_clk`` must run whenever a lane receives and whenever a configuration
register is written. The lane FIFOs have no full check, and a write made
while ``core_clk`` is stopped can be lost, because a second write to the
same crossing flips its update toggle back before the core has seen it. A
lane's CONFIG and MARKER_GROUPS share one crossing, and each clock control
register has its own.

Each scan chain holds registers of one functional clock domain only:

.. list-table::
   :header-rows: 1

   * - Chains
     - Registers
   * - 6k to 6k+3
     - lane k, ``core_clk``
   * - 6k+4
     - lane k, ``rx_clk<k>``
   * - 6k+5
     - lane k, ``ring_clk``
   * - 48 to 54
     - top, ``core_clk``
   * - 55
     - top, ``ring_clk``

The chains are stitched by location in the layout, so their order is that of
the placed netlist. In the RTL, which has no chains, ``scan_out`` is 0.
A chain of SDFH flip-flops inverts at every stage, because the kit's scan
flip-flop has only an inverted output.

Each reset is asserted and released asynchronously at the pin and is
synchronized inside to its own clock. The minimum length of each reset, with
every clock running, is 16 cycles of its own clock:

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
   * - ``core_rst_n``
     - 16 ``core_clk`` cycles (11.4 ns)
   * - ``rx_rst_n<k>``
     - 16 ``rx_clk<k>`` cycles (17.7 ns), with ``core_clk`` running
   * - ``ring_rst_n``
     - 16 ``ring_clk`` cycles (80 ns)

What a reset of one domain alone does is given in the specification, section
"Resets".

Lane inputs
-----------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Clock
     - Description
   * - ``rx_data<k>[63:0]``
     - in
     - ``rx_clk<k>``
     - Receive word of lane k, one each ``rx_clk<k>`` cycle, bit 0 first

A word is taken in every ``rx_clk<k>`` cycle. There is no valid signal.
Lanes 0 to 3 form port 0 and lanes 4 to 7 port 1. The four lanes of a port
carry one far-end clock, so their long-term rates are equal. Their phase and
bit offset are free, up to 120 words of skew between the lanes of a port.

Hold ``rx_rst_n<k>`` low while ``rx_clk<k>`` is stopped. A lane whose clock
stops outside its reset keeps stale words in its port's deskew memory, and
the port can pair the lane's old marker with later markers of the other
lanes.

Codeword output (to the decoder)
--------------------------------

One set for each port p (0, 1), clocked by ``core_clk``.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``cw<p>_data[255:0]``
     - out
     - One aligned word of each logical lane: bits 64l+63 to 64l carry
       logical lane l
   * - ``cw<p>_valid``
     - out
     - The beat is valid
   * - ``cw<p>_start``
     - out
     - A codeword starts in this beat
   * - ``cw<p>_phase[1:0]``
     - out
     - With ``cw<p>_start``: the codeword starts at bit 16 x phase of each
       lane word
   * - ``cw<p>_marker``
     - out
     - This beat holds the alignment markers; it is the first beat of the
       marker codeword

``cw<p>_start``, ``cw<p>_phase`` and ``cw<p>_marker`` are 0 when
``cw<p>_valid`` is 0. Beats come in line order with no beat lost or repeated
while the port stays aligned. The first valid beat after alignment is a
marker beat. Beats are not evenly spaced: a port gives about 0.64 beats a
cycle in steady state and may give one in every cycle for a while after
alignment. There is no back-pressure.

Corrected block input (from the decoder)
----------------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``cb<p>_data[256:0]``
     - in
     - One corrected 257-bit block, bit 0 first
   * - ``cb<p>_valid``
     - in
     - The block is valid
   * - ``cb<p>_marker``
     - in
     - The block is filled by the alignment markers

A marker codeword carries 20 blocks of 257 bits. The markers fill the first
block only, so the decoder asserts ``cb<p>_marker`` on that one block, and
the other 19 blocks of the marker codeword are ordinary payload. A block with
``cb<p>_marker`` set is dropped and never reaches the MAC.

The decoder may offer a block in any cycle. A block is accepted in every
cycle in which the port is active (specification, section "Port clock
gate"), except a cycle in which the port clears its pipeline, and a block
offered while the port is inactive is dropped without notice. A port is
inactive after a core reset until one of its lanes finds a marker
candidate, so a block offered in the first cycle after a core reset ends is
dropped.

A block offered at most DRAIN_RELOAD - 3 cycles after the port's last beat
on ``cw<p>`` is delivered. The port clears its pipeline as its drain counter
reaches zero, DRAIN_RELOAD + 1 cycles after that beat, so blocks offered
DRAIN_RELOAD - 2 to DRAIN_RELOAD + 1 cycles after it are lost. A block
offered later is delivered only while the port stays active through its
lanes.

MAC output
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``mac<p>_data[263:0]``
     - out
     - Four 66-bit blocks; block i in bits 66i+65 to 66i, block 0 first
   * - ``mac<p>_valid``
     - out
     - The four blocks are valid
   * - ``mac<p>_prim[3:0]``
     - out
     - Bit i: block i completes or continues a primitive sequence

In each 66-bit block, bits 1 and 0 are the sync header and bits 65 to 2 the
payload. A data block has bit 0 = 0 and bit 1 = 1; a control block has bit
0 = 1 and bit 1 = 0. The first payload byte (bits 9 to 2) of a control block
is its block type.

A block accepted on ``cb<p>`` in cycle t gives its four blocks on ``mac<p>``
in cycle t + 4, unless the port clears its pipeline in cycle t + 1, t + 2
or t + 3. ``mac<p>_data`` and ``mac<p>_prim`` are 0 when
``mac<p>_valid`` is 0.

Register ring
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``ring_in_valid``
     - in
     - A transaction is present
   * - ``ring_in_write``
     - in
     - 1 for a write, 0 for a read
   * - ``ring_in_addr[7:0]``
     - in
     - Node in bits 7 to 4, register in bits 3 to 0
   * - ``ring_in_data[31:0]``
     - in
     - Write data; ignored for a read
   * - ``ring_out_valid``, ``ring_out_write``, ``ring_out_addr[7:0]``,
       ``ring_out_data[31:0]``
     - out
     - The same transaction after the last node

All ring signals are clocked by ``ring_clk``. A transaction passes through
eleven nodes, one register stage each, in this order: lanes 0 to 7 (nodes 0
to 7), port 0 (node 8), port 1 (node 9) and the clock control (node 10). It
leaves on ``ring_out_*`` exactly 11 ``ring_clk`` cycles after it entered.
One transaction can enter in every cycle.

* A read addressed to a node leaves with ``ring_out_data`` set to the
  register's value and the other fields unchanged. A read of an unused
  register returns 0.
* A write addressed to a node updates the register as it passes and leaves
  unchanged. A write to a read-only or unused register changes nothing.
* A transaction to nodes 11 to 15 leaves unchanged.
* A read never waits for the core domain: it returns the node's shadow copy.
* Transactions keep their order, so a read that enters after a write to the
  same register returns the written value.

While ``ring_rst_n`` is low, transactions are dropped and ``ring_out_valid``
is 0. Counting the ``ring_clk`` rising edges after ``ring_rst_n`` rises, a
transaction on ``ring_in_*`` sampled at the first two is dropped, at the
third it may be dropped or taken, and from the fourth it is taken.

Registers
~~~~~~~~~

Fields not listed read 0. RW registers are written from the ring. RO
registers are shadow copies of core-domain state, and a read returns core
state at most 16 ``ring_clk`` cycles old while the core clock of its region
runs. For 8 ``ring_clk`` cycles after ``ring_rst_n`` rises, a read may
return a value from before the ring reset. A disabled lane's RO registers
keep the values from before its disable or show their reset values, also
across a core reset, and show their reset values after a ring reset, until
the lane is enabled again.

Lane node k (address 0xk0 to 0xkF, k = 0 to 7):

.. list-table::
   :header-rows: 1

   * - Register
     - Address
     - Access
     - Fields
     - Reset
   * - CONFIG
     - 0xk0
     - RW
     - [5:0] match threshold: the most bits of the 48-bit marker pattern that
       may differ in a match; [11:8] loss limit: consecutive bad markers that
       end lock (0 is taken as 1)
     - threshold 4, loss limit 5 (0x0504)
   * - MARKER_GROUPS
     - 0xk1
     - RW
     - [15:0] marker spacing in groups of 85 lane words (four codewords);
       at least 3
     - 1024 (4096 codewords)
   * - STATUS
     - 0xk2
     - RO
     - [0] lock; [1] hunt; [3:2] lane number from the marker; [9:4] locked bit
       offset; [10] confirm (a candidate is being confirmed)
     - 0x002
   * - LOCK_COUNT
     - 0xk3
     - RO
     - [15:0] times lock was reached, saturating
     - 0
   * - LOSS_COUNT
     - 0xk4
     - RO
     - [15:0] times lock was lost through bad markers, saturating
     - 0
   * - MARKER_ERRORS
     - 0xk5
     - RO
     - [15:0] bad markers seen while locked, saturating
     - 0
   * - ID
     - 0xk6
     - RO
     - [2:0] lane (from the partition's ``lane_id``); [14:8] SEARCH_OFFSETS
     - lane, SEARCH_OFFSETS

Port node p (node 8 + p):

.. list-table::
   :header-rows: 1

   * - Register
     - Address
     - Access
     - Fields
     - Reset
   * - STATUS
     - 0x80 + 16p
     - RO
     - [0] aligned; [9:2] lane map, in which bits 2l+3 to 2l+2 give the
       port lane (0 to 3) that carries logical lane l. The map is that of the
       last alignment, kept while [0] is 0, and 0 after a core reset.
     - 0
   * - ALIGN_ERRORS
     - 0x81 + 16p
     - RO
     - [15:0] alignments abandoned or left through a repeated lane number,
       overflow, marker out of step, framing disagreement or a lock loss of
       an enabled lane of the port (bad markers or its rx reset), saturating.
       A lane or port disable does not count.
     - 0
   * - PRIMITIVES
     - 0x82 + 16p
     - RO
     - [15:0] primitive sequences found (a run reaching three), saturating
     - 0
   * - SKEW
     - 0x83 + 16p
     - RO
     - [6:0] lane skew of the last alignment in words, 0 to 126
       (specification, section "Lane skew"); [14:8] the largest [6:0]
       since the core reset
     - 0

Clock control node (node 10):

.. list-table::
   :header-rows: 1

   * - Register
     - Address
     - Access
     - Fields
     - Reset
   * - LANE_ENABLE
     - 0xA0
     - RW
     - [7:0] bit k enables lane k
     - 0xFF
   * - PORT_ENABLE
     - 0xA1
     - RW
     - [1:0] bit p enables port p
     - 0x3
   * - DRAIN_RELOAD
     - 0xA2
     - RW
     - [7:0] port 0, [15:8] port 1: cycles that a port stays active after its
       last codeword beat. Set it to at least the decoder's maximum latency,
       from the last beat of a codeword on ``cw<p>`` to its last block on
       ``cb<p>``, plus 4.
     - 128, 128
   * - GATE_STATUS
     - 0xA3
     - RO
     - [7:0] lane gate k open; [9:8] port gate p open
     - 0x000

A configuration write reaches the core domain within 12 ``ring_clk``
cycles after the write passes its node. A write that reaches the core while
the core is in reset takes effect a few cycles after the reset ends
(specification, section Counters and ring node).

Where requests meet
~~~~~~~~~~~~~~~~~~~

* A ring write and a shadow refresh never touch one register, because RW and
  RO registers are distinct.
* A configuration write that arrives while the core copies the previous
  value is copied again, so the core always ends with the last value written.
* A shadow read during a core reset returns the value from before the reset
  or the reset value. Within 16 ``ring_clk`` cycles after the core reset
  ends it returns the reset value, or a later value if the state has moved
  on, and GATE_STATUS the gates as they stand.

Lane partition ``rxa_lane``
---------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Clock
     - Description
   * - ``rx_clk``, ``rx_rst_n``, ``rx_data[63:0]``
     - in
     - ``rx_clk``
     - As ``rx_clk<k>``, ``rx_rst_n<k>``, ``rx_data<k>`` at the top
   * - ``core_clk``
     - in
     -
     - The lane's gated core clock
   * - ``core_rst_n``
     - in
     - ``core_clk``
     - Lane core reset from the top's clock control, active low
   * - ``ring_clk``, ``ring_rst_n``
     - in
     -
     - Ring clock and the raw ring reset
   * - ``lane_id[2:0]``
     - in
     -
     - Tied to the lane number k at the top
   * - ``scan_en``, ``scan_in[5:0]``, ``scan_out[5:0]``
     - in, in, out
     -
     - Scan
   * - ``lane_data[63:0]``
     - out
     - ``core_clk``
     - Aligned lane word
   * - ``lane_valid``
     - out
     - ``core_clk``
     - The word is valid (only while locked)
   * - ``lane_start``, ``lane_phase[1:0]``
     - out
     - ``core_clk``
     - A codeword starts in this word, at bit 16 x phase
   * - ``lane_marker``
     - out
     - ``core_clk``
     - This word is at a marker position (first word of the marker codeword)
   * - ``lane_number[1:0]``
     - out
     - ``core_clk``
     - Logical lane number read from the marker, held while locked
   * - ``lane_lock``
     - out
     - ``core_clk``
     - The lane is locked
   * - ``lane_hunt``
     - out
     - ``core_clk``
     - The lane is hunting with no marker candidate
   * - ``ring_in_*``, ``ring_out_*``
     - in, out
     - ``ring_clk``
     - The ring, entering on the west edge and leaving on the east

``lane_start``, ``lane_phase``, ``lane_marker`` and ``lane_data`` are 0 when
``lane_valid`` is 0.
