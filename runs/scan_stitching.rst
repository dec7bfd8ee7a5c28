P2: scan chains stitched at placement
=====================================

The chains were stitched by location after the first global placement at both
levels, one clock domain a chain, with the chain map of the interface
document. Commands: ``make lane top scan-sim reset-sim``.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Flops a chain
   * - rxa_lane
     - 0 to 3 on ``core_clk``, 4 on ``rx_clk``, 5 on ``ring_clk``
     - 598 to 599, 585, 132
   * - ludhiana_rxa
     - 48 to 54 on ``core_clk``, 55 on ``ring_clk``
     - 641 to 642, 260

The tie cells that held each SI low were removed (196 in the partition, 297 at
the top). ``scan_en`` keeps the buffer tree that repair gives it, at most 32
pins a net in the partition and 22 at the top. The scan-shift run shifted 256
random bits through all 56 chains of the placed netlists, the top with its
eight partitions inside, and failed as it should on a copy with lane chain 2
cut. The reset run showed all 22 control output bits known after the
shortest resets from X, and found 8 unknown on a copy without the core reset.

Timing
------

.. list-table::
   :header-rows: 1

   * - Level
     - WNS before (P1)
     - WNS after (P2)
     - TNS after
   * - rxa_lane
     - +1.2 ps
     - -2.0 ps
     - 0
   * - ludhiana_rxa
     - +55.0 ps
     - -33.9 ps
     - -296 ps

Stitching gives the partition's abstract timing arcs on its scan ports, and
the functional constraints give every scan port half a core period. All top
scan pins sit at the middle of the north edge, about 350 um from lanes 0 and
7, so the worst top endpoints are now ``u_lane7/scan_in[0..2]`` at -33.9 ps
and the far lanes' ``scan_out`` pins at up to -20 ps. Ordering each chain so
that its first and last flops sit nearest the partition's scan pins took the
top from -68 ps to -34 ps. The rest is wire: a trial with each lane's six
scan pins placed above that lane gave +48.1 ps, but that moves the scan pins
away from the north-middle group of the interface plan and was not adopted.
The placement goal (no worse than -35 ps) is met with 1 ps to spare, which
will not survive the clock tree.

Not run
-------

No clock tree, so shift-mode hold on the flop-to-flop scan connections is not
repaired or measured yet.
