R1: first routing of the top
============================

The top was taken from the trunk of run T1 through global and detailed
routing (``make top-finish``). Five causes stood in the way, each read from
the timing paths, the congestion report or the router's markers, and each
fix went into the next run.

Scan ports of the far lanes
---------------------------

T1 missed setup on 44 scan port paths by up to 158.7 ps. Every scan port
has half a core cycle outside the block, and the partition keeps the other
half for itself, so the 350 um from the middle of the north edge to lane 0
or lane 7 had nothing left::

  354.5  847.1 v input external delay
    3.0  850.1 v scan_in[3] (in)
  ...   (nine repeaters)
    5.0 1113.9 v u_lane0/scan_in[3] (rxa_lane)
         -152.9   slack (VIOLATED)

Each lane's scan ports now stand above the partition's own scan pins; the
top's own chains stay in the middle with ``scan_en``. The reset pin
``core_rst_n`` missed its one-cycle bound for another reason: the bound
ignores clock latency but counts the pin's input delay, which refers to a
register about 500 ps into the trunk. Its bound is now two core cycles.

Congestion across the SRAMs
---------------------------

With a 42 um band, global routing left 1,706 gcell edges overflowing, 1,410
of them in the 50 um around port 1's SRAMs. The SRAMs block M1 to M4, so a
net that crosses them has M6 alone, and 930 nets crossed the west edge of
port 1's cluster (port 0's east bus, port 1's read data and their
repeaters)::

  comment: capacity:6 usage:9 congestion:3
  bbox = (520.4100, 60.4200) - (520.9800, 60.9900)

The band is now 48 um, which keeps the 8:1 strip (760.3 x 96.1 um) and
leaves about 10 um of full rows beside the SRAMs. The overflow fell to 537
edges. The rest sat at the west edge of the MAC output guide, where 280
buffers and 310 inverters in front of the output registers had piled up
against the guide during global placement. The guides now take the logic
within three levels of their registers' data inputs. The global router
keeps 25% of M2 and M3 back for pin access, 10% of M4, M5 and M7, and none
of M6, which holds no pins and is the only layer across the SRAMs.

Router markers at the SRAM pins
-------------------------------

The first detailed route ended with 740 markers, 672 of them on M4 to M6 at
the pin columns of two SRAMs (``u_sram1`` of each port). The router reported
the cause itself::

  32 at ( 180.18 53.33 ) - ( 180.30 54.57 ): more nets than tracks
  25 at ( 180.19 79.44 ) - ( 180.30 80.62 ): pins or wires hemmed in by obstructions or supply wires

An M5 track ran through those SRAMs' pin column, so the router reached every
pin from above on that one track, and a core M5 strap 0.25 um from the pins
set its M4 landings across their tracks. Each SRAM now stands with its pin
column midway between two M5 tracks, and the core grid keeps out of the
1 um halo beside the SRAMs. That left 53 markers, most where the core's M6
straps ended on the partitions' M6 ring pins; the grid now keeps out of the
partitions' halo too.

.. list-table::
   :header-rows: 1

   * - Step
     - Overflowing gcell edges
     - Router markers
   * - band 42 um, 30% reserve on every layer
     - 1,706
     - not run
   * - band 48 um
     - 537
     - not run
   * - reserve 25% M2-M3, 10% M4-M7, 0% M6; logic in the guides
     - 0
     - 789
   * - SRAM pins between M5 tracks, grid out of the SRAM halo
     - 0
     - 53
   * - grid out of the partition halo
     - 0
     - 0

What was not checked here: the partition's own layout was unchanged apart
from its outline, which the taller band changed (83.8 x 47.0 um); it was
routed and signed off again (run P4).
