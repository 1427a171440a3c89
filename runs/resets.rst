Resets at the ports and sign-off's extraction
============================================

Runs 24 to 26 lay out the top again after three changes, and sign both versions off at every
level. The ring side now refuses every write decided after ``rst_pix_n`` falls, the output ports
change only at a clock edge when a reset falls, and the lanes' timing views, the hand-off views and
flat timing take the extraction and corner spread that sign-off takes. The lane's RTL and its
layout scripts are unchanged since run 12, so its layout is run 12's. Its final stage and views
were made again with the new extraction.

What was wrong
--------------

Writes decided after a pixel reset fell. The ring side took ``rst_pix_n`` only through a two-stage
synchronizer and the FIFO's halt register, so ``ring_ready`` fell three or four ``clk_ring`` edges
after the port. With the fall swept over 40 points a fifth of a cycle apart, writes whose data word
was sampled up to 1.9 cycles after the fall came back done and were then lost when the reset
emptied the FIFO, and STATUS reads decided 0.9 cycles after the fall showed PIX_READY 1. A flag
that ``rst_pix_n`` clears at once and a synchronizer in ``clk_ring`` releases
(``u_pix_running``) is now sampled by one register of the register file at the edge that takes a
request's data word. The header's outcome, the push and PIX_READY all follow that register.

Outputs cleared between clock edges. The registers that drive ``ring_out_*`` and ``m_axis_*``, and
the node's and the register file's registers that feed them, were cleared by resets asserted
straight from the ports. They cleared at different times, spread by the reset tree, so a
neighbouring block could sample a valid bit with a partly cleared word. The ring node, the register
file and the output merge now take the resets that the two-stage synchronizers assert and release
on their own clock (``ring_sync_rst_n``, ``pix_sync_rst_n``), and the resets asserted straight from
the ports are gone.

Flat timing and the views on the wrong extraction. The final stage extracted once, after the layer
RC script had left 2 ohms a cut in the database, and flat timing read that nominal SPEF at the slow
and the fast corner alike, as did the lanes' views and the hand-off views. Sign-off takes the
technology LEF's cut resistance (20 ohms, 22 for Cont) and scales the capacitance by 1.12 at slow
and 0.88 at fast. The final stage now writes one SPEF per corner in that way (the ECO already did),
and the views and flat timing read them, each corner in a session of its own.

Run 24: output registers on their clear pins
--------------------------------------------

The first top with the new reset scheme (commit 4550327) kept the output registers' clear pins,
now driven by the synchronizers' registers. After routing, hold at the fast corner was -0.180 ns
at 122 ends, and the repair after routing added 349 buffers, most of them in front of the
``m_axis_*`` output buffers::

    [INFO RCX-0910] Routed: setup slack 2.065, total 0.000, hold slack -0.180, pins at or over limits 1.
    [INFO RSZ-0046] Found 122 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 349 hold buffers.
    cells: hold cells 478, 4576 um2, 2.65% of standard-cell area

That is over the 2% limit. Release 1.0's top, built again on this machine with the same layout
scripts, routed with +0.017 ns of hold and 122 hold cells. In run 24 the clock tree put the output
merge registers about 0.3 ns ahead of the register that the port budgets count from (clock
arrivals of 4.291 and 4.594 ns in the worst ``m_axis_tdata`` hold path), and the outputs missed
hold against their minimum output delay of 0. The clear-to-output arc itself is not timed to the
ports, and the cause of the earlier clocking was not found. The registers that drive the ports now
take the reset at their data inputs (commit a399c8d), so the ports change with their clock-to-output
alone and a reset changes them only at the third edge after it falls. The same flow then gave 70
hold cells. A trial that kept the clear pins and asked the output registers for a lag of 0.3 ns in
place of 0.15 ns stopped at the route stage's extraction, with 251 shorts left by the router
(RCX-0577), and was not pursued.

.. list-table::
   :header-rows: 1

   * - Top
     - Hold after routing, before repair
     - Hold cells
   * - Release 1.0 RTL, built again
     - +0.017 ns
     - 122, 0.68%
   * - Output registers on their clear pins (run 24)
     - -0.180 ns, 122 ends
     - 478, 2.65%
   * - Output registers reset at their data inputs (run 25)
     - +0.020 ns
     - 70, 0.39%

Run 25: whole sign-off at commit 30ec5e4
----------------------------------------

One ``make signoff SIGNOFF_RECORD=--record SIGNOFF_ECO_RECORD=--record`` from the layouts above.
The lanes' runs passed, side by side in 133 and 134 minutes (a CI run of the same commit shared
the machine)::

    SIGNOFF PASS lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS lane_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Their figures are those of release 1.0 (setup +1.050 and +0.596 ns, hold +0.031 ns, IR drop 0.078%
and 0.083%, 7.29 and 7.51 mW), since sign-off extracts the same layouts itself. The bench's
throughput now counts periods and beats alike and reads 432.0 Mpixel/s in place of 432.2.

Both tops failed sign-off's clock check, and their runs were stopped once it had reported::

    top:     fail slew/func/typ_1p20V_25C: 169.1 ps (at most 150), u_split.px_valid[0]$_DFF_PP0_/CLK; 2 of 1835 pins over
    top_eco: fail port_skew/func/slow_1p08V_125C/clk_ring: 0.60944 ns (at most 0.6), u_node.previous_valid$_DFF_P_/CLK at 2.255, mean 2.865; 1 of 36 port registers over
    top_eco: fail slew/func/typ_1p20V_25C: 209.74 ps (at most 150), u_split.px_valid[0]$_DFF_PP0_/CLK; 4 of 1835 pins over

Every other check that had reported passed, the bench included (16 of 16). The flow's own clock
check did not see the slew, because it measures the registers on the tree and leaves out those
clocked apart on purpose. The leaf ``clknet_leaf_10_clk_pix`` drove ``u_split.px_valid[0]``,
``[1]`` and ``[3]``, input registers that sit beside their pins along the west edge, over 609 um
and 967 um of wire from one ``sg13g2_buf_16``. Release 1.0's placement had not spread them so far.
The top now bounds its leaf clusters to 150 um (``clock_cluster_diameter``), which gives the
worst register clock edge 111 ps at the typical corner on the project's own measure, against
180 ps before. The lane sets no bound, and its layout came out byte for byte the same.

``u_node.previous_valid`` takes ``ring_in_valid`` straight from the port, so the tree clocks it
0.6 ns early like the other ring input registers, but the offset group of the top's sign-off
configurations did not list it. On release 1.0's top it led by 0.48 ns and passed; on the new
layouts the ring input registers lead by 0.61 ns. It is now listed with them.

A first trial bounded the length of unbuffered clock wire instead (``repair_clock_nets
-max_wire_length 250``). It buffered the trunks too, put the clk_pix insertion delay at 3.0 to
3.9 ns and its spread at 0.495 ns against the flow's limit of 0.3 ns, and was dropped.

Run 26: the top with bounded clock leaves
-----------------------------------------

The top of commit c03b375 and its ECO, signed off by ``make signoff-top signoff-top-eco`` with
``--record``, beside every own check, planted fault, proof, flush, flat timing and view of both
versions (``make`` of the steps that ``make signoff`` runs after the lanes' sign-off). The lanes'
runs of run 25 stand, since every input of their sign-off is unchanged (the lanes' reports list
their inputs with hashes, and all of them matched). Both tops took 148 and 149 minutes side by side::

    SIGNOFF PASS top: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS top_eco: 31 passed; not applicable: rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Top, release 1.0
     - Top, run 26
     - Top after the ECO, run 26
   * - Setup, hold (sign-off)
     - +1.464, +0.039 ns
     - +1.974, +0.030 ns
     - +1.839, +0.032 ns
   * - Register clock edges, typical corner (sign-off)
     - 76 ps (own check, registers on the tree only)
     - 65 ps
     - 71 ps
   * - Hold cells
     - 122, 0.68%
     - 71, 0.38%
     - 83, 0.45%
   * - Standard cells changed by the ECO
     - 77, 1.196%
     -
     - 90, 1.368%
   * - Static IR drop (sign-off)
     - 0.138%
     - 0.161%
     - 0.171%
   * - Power, typical corner (sign-off)
     - 35.29 mW
     - 35.26 mW
     - 36.35 mW
   * - Flat timing with the lanes, hold between registers (across a lane boundary)
     - +0.032 ns, on the nominal extraction
     - +0.009 ns (+0.049 ns)
     - +0.030 ns (+0.066 ns)

Flat timing now reads the corner SPEFs with sign-off's extraction. Its worst hold between registers
is inside the top (``u_node.in_data`` to ``u_registers.scratch`` at +0.009 ns, and to a FIFO entry
at +0.030 ns after the ECO), and across a lane boundary it is the lane outputs into the merge
registers (+0.049 and +0.066 ns), which the tree now clocks 0.46 to 0.54 ns after the mean arrival.
Its worst setup is +0.633 ns (+0.476 ns after the ECO). On the lane alone the new extraction moved
the final stage's worst setup from +0.806 to +0.633 ns and its fast-corner hold from +0.032 to
+0.017 ns, and the fast view's clock-to-output arcs by about +49 ps and its hold requirements by
about +68 ps on average. Sign-off's own figures for the lane are unchanged, since it extracts
itself.

The project's clock-tree slew check, which now extracts as sign-off does, reads the clk_ring root
buffer at 634 ps at the slow corner (694 ps after the ECO) and the worst clk_pix tree pin at 475 ps
(519 ps), against 550 and 602 ps on the nominal extraction of release 1.0. No SDC sets a limit on
clock paths, so this stays a figure and not a check.

A CI run of ``.ci/run`` on a clean clone of 30ec5e4 with an empty HOME passed in 94 minutes, and
``make flow-ci`` on a clean clone of c03b375 passed. The whole ``.ci/run`` was not repeated on
c03b375.
