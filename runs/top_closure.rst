R2: timing of the routed top
============================

Once the top routed without markers (run R1), its extracted timing at SS
read -86.8 ps of setup. Three causes were found in the paths, and a fourth
run of the partition followed from its own sign-off.

A stale reference register
--------------------------

Port budgets count from the register whose clock arrival is nearest the
mean, and the constraints pick it when they are read. The routing stage read
them at the tree stage, and on the extracted wires that register stood
144 ps after the mean (556.9 ps against 413 ps at SS). The stage now reads
the constraints again after global routing and after extraction, as the
sign-off command does. Setup then read -35.7 ps.

Slew buffers on a trunk leg
---------------------------

The rest failed on ``mac1_data``: port 1's output registers were clocked at
596 ps against a mean of 415 ps. The path showed why::

   30.1   64.8 ^ u_cg_port1.u_icg/GCLK (ICGx2_ASAP7_75t_R)
   36.4  101.2 ^ wire21477/Y (BUFx8_ASAP7_75t_R)
   38.5  139.7 ^ load_slew21460/Y (BUFx2_ASAP7_75t_R)
   ...   (four more BUFx2)
   25.7  295.6 ^ load_slew21233/Y (BUFx6f_ASAP7_75t_R)

The first stage of each leg stood a quarter of the leg from its regional
gate, so the gate's weak output drove up to 90 um of wire, and repair after
global routing buffered that net for slew as if it were data. The first
stage now stands at the gate, and the trunk's nets are held from repair as
its cells were.

Hold on the extracted wires
---------------------------

Hold from the scan ports into the partitions read 40 to 50 ps worse on the
extracted wires than on the global routes that the routing stage repaired
on. An ECO stage (``flow/ludhiana_rxa/eco.tcl``) now repairs hold on the
extracted wires, takes the wires off the nets of new and moved cells, and
routes them again: 1,092 hold buffers, 1,885 nets routed again, no markers.

.. list-table::
   :header-rows: 1

   * - Step
     - Setup SS (ps)
     - Hold FF (ps)
     - Hold shift FF (ps)
   * - first routed top
     - -86.8
     - -10.7
     - -11.3
   * - constraints read again on the extracted wires
     - -35.7
     - +9.1
     - -65.8
   * - first leg stage at the gate, trunk nets held
     - +12.3
     - +1.6
     - -30.9
   * - hold ECO
     - +11.9
     - +5.5
     - -30.9

These are the flow's own figures from its extracted wires.

What is still failing
---------------------

Shift-mode hold at the eight receive-chain scan outputs (``scan_out[6k+4]``)
stays at -30.9 ps at FF. In ``shift`` these outputs count from the mean
arrival of the scan clock at the top's registers, most of them about 230 ps
into the core trunk, while the chain is launched from the partition's
``rx_clk`` pin, which has no trunk. In ``func`` the same port has half an
``rx_clk`` cycle outside, which leaves 22 ps of setup at SS. The 31 ps of
delay that hold needs at FF is about 55 ps at SS, so the two budgets cannot
both be met on this port.

The partition
-------------

The taller band changed the partition's outline to 83.8 x 47.0 um. Its
first whole sign-off run on the new outline failed static IR drop at 1.13%
(limit 0.75%): four M6 straps every 10.8 um left 11 um of the core above
the last one, where a leaf clock buffer sagged 7.9 mV. Five M6 straps every
9.72 um now span the core evenly, and its next run passed (run P4).
