Top hold and whole sign-off
===========================

This record covers run 4: the top rebuilt with the stream's sideband registered raw, the change to
how the flow counts port budgets, the first whole sign-off of both levels and the project's own
checks.

Top hold after the sideband change
----------------------------------

Run 3 ended with 1,398 hold cells (8.2% of the top's standard-cell area), 124 of them on the paths
to ``m_axis_tdata``. Those ends did not fail because of the output merge's own clock. The ports'
budgets were counted from the wrong register.

The port budgets count from the register nearest the mean clock arrival, and the SDC picks that
register while it is read. The flow read the SDC once a stage, before any wire was estimated. The
eight new sideband registers made the west strip's early registers the trunk of their branch, and
the tree builder hung the configuration copies for the west lanes four buffer levels deeper to hold
them 0.6 ns later. Without wires one of those copies (``u_broadcast.cfg_data[17]``) sat at the mean.
On global routes it ran 0.43 ns behind the mean at the fast corner, and every output's hold check
counted from it. Read again after the estimate, the same layout met hold at ``m_axis_tdata[6]``
with 0.008 ns to spare, and the worst hold of the design on global routes went from -0.425 ns to
-0.106 ns.

Every stage now reads the SDC again after each new wire estimate, so the budgets count from the
register that is nearest the mean on the wires at hand, as in sign-off.

.. list-table::
   :header-rows: 1

   * - Top tree
     - Budgets picked
     - Hold cells
     - Share of area
   * - Run 3 (lane views of run 2)
     - before the wires
     - 1,398
     - 8.22%
   * - Run 3 (lane views of run 2)
     - after each estimate
     - 969
     - 5.23%
   * - Run 4 (lane views rebuilt)
     - before the wires
     - 343
     - 1.86%
   * - Run 4 (lane views rebuilt)
     - after each estimate
     - 166
     - 0.92%

The lane was rebuilt with the same change (885 hold cells, 1.36%, against 821 before), which gave
new lane views and a new top tree. On the tree of run 3 the fix alone is not enough: setup repair's
own hold pass padded 673 buffers on the scan inputs of the pixel registers, where the timer read
every one of them as met. That pass was not explained.

No delay cell and no ``sg13g2_buf_1`` is used at either level.

Sign-off of the routed top
--------------------------

Sign-off's hold check fails on 5 of 4,001 ends at the fast corner, by up to 0.017 ns and 0.042 ns in
all. Every one is a scan input fed by the output merge's gated registers, such as
``u_merge.pixels[12]`` to the scan input of ``u_fifo.read_index[3]``. At sign-off the merge's gated
branch is clocked 0.34 ns ahead of the ungated registers at the fast corner, mostly because a clock
trunk wire of 0.3 pF (into ``clkbuf_11_1_0_clk_pix``, with a slew of 0.38 to 0.43 ns) delays the
rest of the tree.
The router read these ends above 0, and its hold margin stays just under 0. A margin of 0.03 ns
without padding was tried on the same placement. It gave a different tree with 202 hold cells and 7
failing ends (-0.049 ns), so it was taken back. The failure is listed as open.

Whole sign-off
--------------

The lane's whole run and a run of the top's layout, decks, timing and logic groups went side by
side with other jobs on the machine. The table gives each check that had ended when this record
was written.

.. list-table::
   :header-rows: 1

   * - Check
     - Lane
     - Top
   * - lock, design, size, structure, placement, grid, macros
     - pass
     - pass (lock and design not run)
   * - slack
     - pass, setup +1.173 ns, hold +0.078 ns
     - open, setup +2.519 ns, hold -0.017 ns
   * - electrical, corners, parasitics, sdc, constrained, exceptions, clocks
     - pass
     - pass
   * - equiv
     - pass
     - pass
   * - rtl
     - fail: ``rst_pix_n`` resets registers only asynchronously, while the lane's design description
       says it is synchronous
     - pass
   * - crossings
     - pass
     - pass, once the write FIFO's pointers, halt flags and words were listed
   * - antenna
     - pass
     - fail, ``net542`` into ``g_lane3.u_lane3/scan_in[4]``, ratio 517 against 200
   * - bench, coverage
     - pass
     - not run
   * - power
     - pass, 7.70 mW
     - not ended
   * - gatesim
     - fail from 1.3 ns in every run: ``m_axis_tuser or tlast set without tvalid``
     - not run
   * - routing
     - pass
     - pass (flow's run)
   * - ir
     - pass, 0.05% on VDD (0.55 mV) and VSS (0.61 mV)
     - not ended
   * - lvs
     - pass
     - not ended
   * - mutants, drc
     - not ended
     - not ended

The top's hold and antenna failures are listed as open. The lane's gate-level failure comes from
the testbench as it stood for that run, which judged the stream sideband from 1.3 ns, before the
resets had acted on a random start. The lane's rtl failure needs the design description or the
lane's reset to change, not the layout.

The supply electromigration check reads sign-off's currents. In the lane the worst segment carries
8.7% of its limit (Metal1 rail, 0.038 mA against 0.44 mA), and the worst via 1.6%.

The lane is fed over its TopMetal1 straps, which are its pins. The top is fed where the chip's
TopMetal2 would cross its TopMetal1 straps: 2.2 um straps on a 75.6 um pitch, as the kit's stock
grid lays them, which gives 1,223 points on VDD and 1,201 on VSS (``scripts/supply_sources.tcl``
prints them).

Own checks
----------

``make own-checks`` runs every check of the project's own on both routed levels. Each new check was
seen to fail on a planted fault (``make own-checks-faults``).

.. list-table::
   :header-rows: 1

   * - Check
     - Script
     - Bar
     - Planted fault
   * - Hold cells, delay cells, ``sg13g2_buf_1``, utilization, scan enable tree
     - ``check_cells.tcl``
     - hold cells under 2% of the standard-cell area, no ``sg13g2_buf_1``
     - run 3's top (8.22%)
   * - Insertion delay, spread about the mean, register clock edges, clock fanout
     - ``check_clock.tcl``
     - 0.3 ns about the mean, 150 ps at the typical corner
     - (existing check)
   * - Slew at every clock tree pin, each mode and corner, extracted wires
     - ``check_clock_slew.tcl``
     - the SDC's ``set_max_transition -clock_path``, else reported only
     - a limit of 20 ps in a copy of the SDC
   * - TopMetal2 and TopVia2 unused, TM2.bR measured with the kit's values
     - ``check_topmetal2.py``
     - no shape, no marker
     - a 6 um line 4 um from a 2 um line over 60 um
   * - DC electromigration of the supply wires and vias
     - ``check_em.py``
     - ``DCCURRENTDENSITY`` of the technology LEF, per um of width or per cut
     - sign-off's currents times 100

The slew check reports only, since the SDCs set no limit on clock paths. With extracted wires it
finds slow edges inside the trees that no register sees: 0.43 ns at the input of
``clkbuf_11_1_0_clk_pix`` and 0.92 ns at the input of ``clkbuf_0_clk_ring``, both at the end of a
long trunk wire at the slow corner of the top. The lane's trees reach 177 ps. Register clock pins
stay at 83 ps or less at the typical corner.

The layout pictures come from ``make pictures`` (``build/pictures/lane_layout.png`` and
``top_layout.png``, 800 px wide).

Not checked
-----------

The lane's Liberty views are written without the extracted wires, because the router hands an
extraction to its timer only with ``-for_timing``, so the top is timed against lane views that
leave the lane's own wire delays out. The final reports of both levels have the same fault. The
clock trunks of the top carry edges of 0.43 ns (``clk_pix``) and 0.92 ns (``clk_ring``) at the
slow corner, which no limit in the SDC catches.
