RT1: routing an ECO with the other nets held
============================================

A functional ECO on the routed top adds cells and changes the pins of a few
hundred nets. The hold ECO stage (``flow/ludhiana_rxa/eco.tcl``) routes such
changes with the router's incremental route, and the router then also moves
wires of nets that kept their pins. ``flow/ludhiana_rxa/eco_route.tcl``
routes only the changed nets and leaves every other net's wires exactly as
they were.

Test case
---------

Before the SKEW ECO existed, ``make eco-route-case`` built a stand-in
from the routed top of release 1.2 (``tests/cases/eco_route_case.tcl``). It
inserts a BUFx2_ASAP7_75t_R after the driver of 150 signal nets of
``u_port0`` and ``u_port1``, and adds 50 SDFHx1_ASAP7_75t_R flops on 50
core_clk leaf nets of the ports. Each new flop takes its D input and scan
enable from a flop of its leaf, and the new flops form one short scan chain.
The new cells are legalized with every old cell LOCKED, the rows are filled
again and the wires are taken off each net whose pins changed.

.. list-table::
   :header-rows: 1

   * - Case
     - Count
   * - New cells
     - 200
   * - Nets whose pins changed (listed to route)
     - 491: 292 old nets, 199 new
   * - Held nets, supply included
     - 32,003
   * - Held nets whose text differs from release 1.2's ``6_final.def``
     - 0

The watch list holds the 117 nets of the core_clk trunk (rule ``trunk``),
the regional gates' nets and every clock net, 404 in all.

The plain incremental route
---------------------------

``make eco-route-plain`` routes the same case as the hold ECO stage does,
with an incremental global route and a detailed route, and compares the
result with the case (``scripts/compare_routes.py``)::

  compare_routes:  31617 same      (31617 held)
  compare_routes:      2 reordered (2 held)
  compare_routes:    875 rewired   (384 held)
  compare_routes: 875 nets whose wires or pins differ, 384 of them held
  compare_routes: 58 of 404 watched nets differ (8 held)
    watched held   rewired   clknet_0_port0_east_stage4_13670
    watched held   rewired   clknet_2_1_0_port0_sram_stage4_13666
    watched held   rewired   clknet_2_3__f_port1_sram_stage4_13674
    watched held   rewired   clknet_leaf_43_port0_sram_stage4_13666
    watched held   rewired   lane1_stage2_13640
    watched held   rewired   lane2_stage2_13644
    watched held   rewired   port0_east_stage1_13673
    watched held   rewired   port0_sram_stage2_13668

Four trunk nets, three nets of the ports' clock trees and one leaf net that
the case did not touch were routed again. Release 1.2's own hold ECO shows
the same: it took the wires off 57 nets, yet 245 nets with unchanged pins
differ between its ``6_route.def`` and ``6_final.def``, among them the leaf
nets ``clknet_leaf_43`` to ``clknet_leaf_46`` of port 0's memory leg.

The held route
--------------

``eco_route.tcl`` reads the patched top as DEF and copies the shapes of
every unlisted net into special wires, which the router treats as fixed
obstacles. It routes the listed nets from a new global route. The
splice script (``scripts/splice_routes.py``) then writes their entries from
that session into the start DEF, so the held nets keep their text from the
start. The spliced DEF is read back, checked whole by ``drt::check_drc``
and ``check_antennas``, and saved as .odb.

Routed so, the case first left 80 markers, all on M2 at new flops.
SDFHx1_ASAP7_75t_R has M2 in its D, SE and SI pins and in its obstruction,
and the legalizer had put new flops under M2 wires of held nets (23 flops
are named in the markers, others through their pins' nets).
No routing of the listed nets can clear such a marker. The same check on
the start, before any routing, finds them: 79 markers on M2 naming 56 held
signal nets. The script now releases those nets before it routes. They
keep their regular wires, which the router moves only where it must (944
of their 1,177 wire shapes stayed), and they are listed as routed again. A
clock net or a net with a non-default rule is never released, and the run
then stops on its markers.

.. list-table::
   :header-rows: 1

   * - Result on the case
     - Plain incremental route
     - Held route
   * - Nets routed again
     - 491 listed, 384 held nets moved as well
     - 547, of them 56 held nets released
   * - Held nets unchanged
     - 31,617 of 32,003 (2 in other text)
     - 31,947 of 31,947, byte for byte
   * - Watched nets moved that were not listed
     - 8, four of them trunk nets
     - 0
   * - Router markers
     - 0
     - 0
   * - Markers of the whole spliced layout
     - not checked
     - 0
   * - Antenna violations
     - 0
     - 0
   * - Time at 6 threads, whole session
     - 42 to 48 s (detailed route 39 s)
     - 22 to 38 s over four runs (detailed route 5 s)

Two runs from the same DEF gave the same output byte for byte. A run from
the case's .odb also passed, but routed 161 of the 547 nets differently.
Without the release (``ECO_ROUTE_RELEASE=0``) the run stops with 80
markers, which ``make eco-route-selftest`` shows.

Using the script
----------------

You run ``eco_route.tcl`` with the place-and-route tool at up to 6 threads,
with the kit's LEF variables of the Makefile and ``LANE_LEF`` in the
environment, and these:

.. list-table::
   :header-rows: 1

   * - Variable
     - Meaning
   * - ``ECO_ROUTE_INPUT``
     - the patched, partly unrouted top, as .def or .odb
   * - ``ECO_ROUTE_NETS``
     - nets to route, one a line, ``#`` for comments
   * - ``ECO_ROUTE_DEF``, ``ECO_ROUTE_ODB``
     - the routed top
   * - ``REPORTS_DIR``
     - reports, below
   * - ``ECO_ROUTE_RELEASE``
     - 0 to release no held net; 1 by default
   * - ``ECO_ROUTE_ROUNDS``
     - most routing rounds, each releasing the held nets in the last
       round's markers; 3 by default

.. list-table::
   :header-rows: 1

   * - Report
     - Contents
   * - ``eco_route_summary.rpt``
     - counts of listed, released, routed and held nets, markers, antenna
       violations and seconds
   * - ``eco_route_rerouted.rpt``
     - every net routed again, the released ones marked
   * - ``eco_route_compare.log``, ``eco_route_nets.rpt``
     - the comparison with the start, and the state of every net
   * - ``eco_route_drc.rpt``, ``eco_route_final_drc.rpt``
     - the router's markers, and those of the spliced layout
   * - ``eco_route_start_drc.rpt``
     - markers of the start, which name the held nets in the way

The run stops with exit 1 on a router marker, a marker or antenna violation
of the spliced layout, a listed net without wires, an unlisted net of two
or more pins without wires, or any held net whose text changed.

Open points
-----------

* The new leaf routes follow the flow's clock layers, M6 and M7, because
  the held route routes them globally anew. The 50 leaf nets of the case
  had 31 um of their 1,397 um on M6 and M7 at the start and 353 um of
  1,369 um after. The plain route kept them low (55 um). Their delay was
  not measured: no extraction or timing was run on the result.
* The router runs without constraints here, so the new routes are not
  timing driven.
* The kit has no antenna rules, so the antenna counts are zero by
  construction.
* A released net is moved, if only a little. Placing new cells clear of
  held M2 wires would avoid it, which is work for the ECO's placement.
* The case is a stand-in. The first real ECO should be routed with this
  script and its released nets read before sign-off.
