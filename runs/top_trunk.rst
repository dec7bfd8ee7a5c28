T1: first clock trunk at the top
================================

The top's trunk was built on the placed top (P2) with the routed partition's
views: a root buffer at the ``core_clk`` pin, the ten regional gates beside
it, and eleven legs of four stages each, padded to match, with the tree
builder working only below the port and ungated legs and on ``ring_clk``.
The SRAM clock pins hang on their port's register tree. Command: ``make
top-cts``. From ``build/ludhiana_rxa/reports/cts_trunk.rpt`` and
``cts_closure.rpt``::

  leg          stages  pads   sinks     SS_ps     FF_ps
  free              4    11     165     443.0     251.1
  lane0             4     3       1     428.2     255.1
  lane3             4     9       1     447.7     254.8
  port0_sram        4     1    1749     442.6     254.6
  port0_east        4     0     415     417.5     265.5

  setup at SS, worst (ps)                              0            -158.7
  setup at SS, failing ends (at scan ports)            0            45 (44)
  hold, both modes, SS and FF, worst (ps)              0            -87.3
  gate enable slack at SS (ps)                         0            40.6
  enable register arrival L at SS (ps)                 below 500    476.3
  core_clk insertion at SS, top flops and SRAMs (ps)   below 646    508.7

The legs arrive within 31 ps of each other at SS (417 to 448 ps) and 20 ps at
FF; a lane leg's figure includes the partition's own tree of about 100 ps.
The gate enables meet with 40.6 ps, and the latest enable register is clocked
at 476 ps, inside the 500 ps that the enable budget allows.

Hold into the partitions first failed by 45 ps at FF on ``rx_data<k>``: the
top has no ``rx_clk`` register, so its ``rx_clk`` stays ideal while the
partition's views carry its tree. The stage now times ``rx_data`` from the
partition's mean ``rx_clk`` arrival read from its routing report, and that
hold meets (+10.1 ps at FF in ``func``). Port hold repair could not serve,
because the partitions stand 0.96 um above the pins with no free row.

Still failing:

* Setup on 44 scan port paths, worst -158.7 ps: half a core period is kept
  for these ports at both levels, and the far lanes are 350 um from the scan
  pins in the middle of the north edge. Pin planning or a budget split
  between the levels is needed.
* Hold in ``shift`` on one endpoint, -87.3 ps at SS. A trial that timed the
  raw reset pins from the ideal edge closed it and the ``core_rst_n`` setup
  path, but it drops the mean-arrival reference that the sign-off command
  holds port budgets to, so it was not adopted.
* Setup on ``core_rst_n``: its input delay counts from a register about 500
  ps into the tree, against a one-cycle bound that ignores clock latency.

The M6 legs and M7 drops are held only by the clock layer range of this
stage and the double-width rule; the drops end on partition pins outside
that range.
