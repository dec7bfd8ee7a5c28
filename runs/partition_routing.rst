P3: partition clock trees, routing and the first whole sign-off run
===================================================================

The partition was taken from its stitched placement (P2) through clock tree
synthesis, global and detailed routing, GDS and its hand-off views, and the
sign-off command was run on it whole. Commands: ``make lane lane-finish
lane-equiv``, then ``signoff run signoff/rxa_lane.toml``.

Clock trees
-----------

The core, rx and ring trees were built with clock wires estimated on M5 and
a 30 ps skew bound, and setup and hold were repaired at SS and FF in both
modes. From ``build/rxa_lane/reports/route_timing.rpt`` (extracted)::

  clock      corner  early_ps   late_ps   mean_ps   skew_ps
  core_clk   SS          87.2     112.2      99.5      18.5
  core_clk   FF          56.5      74.7      65.1      14.5
  rx_clk     SS          83.3     102.8      93.2       8.8
  ring_clk   SS          51.6      63.3      57.1       5.5
  setup at SS: worst slack 15.5 ps, total negative slack 0.0 ps
  hold at FF: worst slack 8.5 ps, total negative slack 0.0 ps
  hold at shift_FF: worst slack 9.6 ps, total negative slack 0.0 ps

A first sign-off timing run failed shift-mode hold on three endpoints (-20.6
ps at SS), the reset pins into the synchronizers' first stages. The func
constraints bound those pins without a hold check, so a repair that loaded
the func mode alone never saw them. Every repair now loads the shift mode
beside func, and the endpoints meet.

Routing
-------

Global routing on M2 to M6 had no overflow; detailed routing left no router
marker. Wire length 71,137 um. The stage stops on any overflow or marker, and
its self-test (``make lane-finish-selftest``) shows it stopping on a forced
overflow.

Sign-off
--------

``signoff run signoff/rxa_lane.toml`` (18 min 44 s at -j 6)::

  OPEN  mutants      1 of 2 items passed, 1119 s
  SIGNOFF FAIL rxa_lane (not signed off): 25 passed; failed: record; open: mutants;
        not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Limit
   * - setup slack (worst mode and corner)
     - +22.1 ps
     - 0
   * - hold slack (worst mode and corner)
     - +7.7 ps
     - 0
   * - core_clk insertion at SS
     - 99 ps
     - about 200 ps planned inside a partition
   * - clock skew
     - 46.0 ps
     - 60 ps
   * - port register skew
     - 39.6 ps
     - 5% or 30 ps
   * - static IR drop
     - 0.63%
     - 0.75%
   * - DRC (beyond the stock block's classes)
     - 0
     - 0
   * - lines and branches covered
     - 100%, 100%
     - 90%
   * - mutants caught
     - 67% of all, 80% of control
     - 85%, 70%
   * - SLVT share of the final netlist
     - 5.1%
     - 35%

``record`` failed because no ``runs/signoff.csv`` existed yet. A second whole
run with ``--record`` (17 min 48 s) wrote that file, which the sign-off
command generates and which is committed as it wrote it, and ended::

  OPEN  mutants      1 of 2 items passed, 1065 s
  SIGNOFF OPEN rxa_lane (not signed off): 25 passed; open: mutants After the lane-level benches of M1 were added, a third whole run with
``--record`` (12 min 53 s) renewed that file and ended::

  SIGNOFF PASS rxa_lane: 26 passed; not applicable: frozen, macros, antenna,
        rebuilt, levels, goals, faults, record

The routed netlist was also proved equal to the RTL
by the project's own equivalence run (``make lane-equiv``, 9 s).

Not run
-------

The partition's figures stand alone: its clock arrives at the top through the
trunk, which is not closed yet, so block-wide insertion and skew are not
measured.
