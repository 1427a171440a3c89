Lukmanier-LUT integration notes
===============================

Lukmanier-LUT is delivered to the chip as one hard block, ``lut_top``, with its four lanes and 28 SRAM macros inside. You place it between the demosaic engine, which feeds its west edge, and the SDI formatter, which takes its output from the east edge. Its ports, registers and behaviour are specified in *Lukmanier-LUT interface*. How the block is built is described in *Lukmanier-LUT design specification*.

Views
-----

The block is delivered in two versions. The frozen version is the layout that the flow built from the frozen RTL. The ECO version is that layout taken onto the late kit update by an engineering change order, which changes only the cells and wires that the update needs and keeps the outline, the macros and the pins. Both versions come with the same views at both levels, ``lut_top`` and ``lut_lane``. You integrate ``lut_top``. The lane's views are for timing the block flat with its lanes.

You build the views with:

.. code-block:: sh

   make views

The target reads the routed layouts in the build area and rebuilds none of them. The frozen layouts are taken from ``build/lane`` and ``build/top``, and the ECO's from ``build/lane_eco`` and ``build/top_eco`` with its derived kit in ``build/kit_eco``. The make variables ``FROZEN_LANE``, ``FROZEN_TOP``, ``ECO_LANE``, ``ECO_TOP`` and ``ECO_KIT`` point to other folders. ``VIEWS_CPUS`` and ``FLOW_THREADS`` set the cores and threads of the layout sessions. On two cores the whole target took about six minutes, most of it for the top's LEF. The views are written to ``build/views/VERSION/LEVEL/``, with VERSION ``frozen`` or ``eco`` and LEVEL ``lane`` or ``top``, and each file is named after its design (``lut_top`` or ``lut_lane``).

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - View
     - Files
     - Contents and origin
   * - GDS
     - ``lut_top.gds``
     - Full layout, with the cells, the memories and (at the top) the lanes merged. Copied from the routed layout.
   * - LEF abstract
     - ``lut_top.lef``
     - Outline, pins with their layers and positions, obstructions (the drawn shapes within 10 um of each signal pin, merged shapes elsewhere) and the TopMetal1 supply pins. The lane's is the one its views stage wrote. The top's is written the same way from the routed top, in the slow corner's session.
   * - Liberty
     - ``lut_top_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - Timing model at the block's pins with the block's clock tree included, at 1.08 V and 125 C, 1.20 V and 25 C, and 1.32 V and -40 C. Each corner is written in a session of its own from the functional SDC without its ``set_driving_cell`` lines, on that corner's SPEF.
   * - Netlist
     - ``lut_top.v``
     - Gate-level Verilog with the scan chains stitched, ``lut_lane`` kept as a module in the top. Copied from the routed layout.
   * - SPEF
     - ``lut_top_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - Extracted parasitics, as sign-off extracts them. The cuts take the technology LEF's resistance (20 ohms, 22 for Cont). The kit's extraction rules have a single corner, so the nominal extraction is written once and each corner's file scales its capacitance unit, by 1.12 (slow), 1.0 (typical) and 0.88 (fast). The files are the ones that the final stage wrote, and for the ECO the ones that its run wrote in the same way with the derived kit's rules and LEF.
   * - SDC
     - ``lut_top_func.sdc``, ``lut_top_shift.sdc``
     - Constraints of each mode, self-contained (see below). Each mode also has one file per corner, such as ``lut_top_func_fast.sdc``.
   * - Pin order
     - ``lut_top_pins.csv``
     - Every signal pin with its edge, its place in the order along that edge, its direction, its layer, its position along the edge and the centre of its shape, in um from the block's origin. The west and east edges are listed from south to north, the north and south edges from west to east. The supply pins are straps over the whole block and are not listed. Read from the routed database.

Hand-off SDCs
~~~~~~~~~~~~~

The flow's SDCs count the port budgets from the register nearest the mean clock arrival, and they find that register through a helper of the sign-off environment. The hand-off SDCs source no file. Each port delay in them is a number from the clock at the port: the budget plus or minus the clock arrival at that register, measured on the routed layout with its SPEF. The clocks, uncertainties, derates, case analysis, exceptions, drivers and loads are those of the flow's SDC, line for line.

- An input delay is the budget plus the clock's arrival at the reference register, the late arrival for ``-max`` and the early one for ``-min``.
- An output delay is the budget less the capture clock's arrival at the reference register, less the clock pessimism that the timer removes between that register and the launching one. Where that removal differs between ports of one line, the ports are split over several lines.

Clock latency changes with the corner, so a delay taken at one corner holds exactly at that corner only. In ``lut_top_func.sdc`` and ``lut_top_shift.sdc`` the ``-max`` delays are taken at the slow corner and the ``-min`` delays at the fast corner, where setup and hold are signed off. At the other corners these files are off by the difference in latency, by up to 2.8 ns at a port of the frozen top. Read at the slow corner, they give the frozen top a worst hold slack of -1.96 ns at its ports, which the layout does not have. If you time several corners, read each corner's own file (``lut_top_func_slow.sdc`` and so on), whose delays are all taken at that corner. The header of every file names the layout and the corners that its numbers come from.

The top's functional port delays of the two versions are:

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget, max / min (ns)
     - Frozen, max / min (ns)
     - ECO, max / min (ns)
   * - ``s_axis_*``
     - 4.2 / 0
     - 8.883 / 1.702
     - 8.136 / 1.389
   * - ``m_axis_*``
     - 5.0 / 0
     - 0.392 / -1.732 (``tdata``), -1.716 (others)
     - 1.134 / -1.539
   * - ``ring_in_*``
     - 8.0 / 0
     - 10.752 / 1.050
     - 11.333 / 1.214
   * - ``ring_out_*``
     - 8.0 / 0
     - 5.359 / -1.097
     - 4.798 / -1.225

The views target reads each hand-off SDC back into the router with its layout and that corner's SPEF, and compares the worst setup and hold slack, and those of each port's worst path, with what the flow's SDC gives. A difference of more than 5 ps fails the target. The mode files are judged on setup at the slow corner and hold at the fast corner, and each corner's file on both at its own corner. The results are in the run record *Hand-off views*.

Frozen and ECO versions
~~~~~~~~~~~~~~~~~~~~~~~

The ECO version is built on a kit derived from the PDK for the late kit update. The figures below come from run 21, the ECO of the frozen layouts of run 12, and the views of both versions in this build are made from those layouts.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Item
     - Frozen
     - ECO
   * - Cell views
     - The PDK's LEF and Liberty
     - The same, without the four cells that the update bans (``sg13g2_buf_1``, ``sg13g2_dlygate4sd1_1``, ``sg13g2_dlygate4sd2_1`` and ``sg13g2_dlygate4sd3_1``)
   * - Wire capacitance
     - The platform's extraction rules and wire values
     - 10% more capacitance in the extraction rules and wire values
   * - Banned cells in the layout
     - None
     - None, so none had to be replaced
   * - Cells changed
     -
     - Lane: 32 of 41,087 standard cells (21 added, 11 resized). Top: 77 of 6,439 (76 added, 65 of them antenna diodes, and 1 resized)
   * - Outline and macros
     -
     - The same (lane 1,276.8 x 1,156.68 um, top 2,957.84 x 2,366.27 um), no macro moved
   * - Pins and pin order
     -
     - The same edges, layers, order and positions at both levels: the pin files of the two versions are identical

The whole sign-off of each level, the ECO levels on the derived kit, gave the figures below (run 22,
the release run, whose layouts are those of runs 12 and 21).

.. list-table::
   :header-rows: 1

   * - Level
     - Frozen, setup / hold (ns)
     - ECO, setup / hold (ns)
     - Frozen, power (mW)
     - ECO, power (mW)
   * - lane
     - +1.050 / +0.031
     - +0.596 / +0.031
     - 7.29
     - 7.51
   * - top
     - +1.464 / +0.039
     - +1.307 / +0.033
     - 35.29
     - 36.39

Power is at the typical corner with the testbench's workload, and the top's includes its four
lanes. Both versions of both levels say SIGNOFF PASS, with DRC and LVS clean (the lanes as black
boxes at the top, each signed off on its own), and the routed netlists of both versions are proved
equal to the RTL.

Placement
---------

The block is a 5:4 landscape rectangle of 2,957.84 x 2,366.27 um (6.999 mm2), frozen with the RTL.

A keep-out of 350 x 350 um at the south-east corner is left for your PLL. The block draws nothing in it on any layer, not even its power grid. The block is designed for placement in R0. If you mirror or rotate it, the keep-out and the pin sides move with it.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - west
     - ``s_axis_*``, ``clk_pix``, ``clk_ring``, ``rst_pix_n``, ``rst_ring_n``
   * - east, above the keep-out
     - ``m_axis_*``
   * - north, at the east end
     - ``ring_in_*``, ``ring_out_*``
   * - north
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``

The order of the pins along each edge and their positions are listed in the pin order file of the views, and the LEF holds the same shapes. Take pin positions from those files rather than from this document. The block's inputs have no antenna diodes of their own, so protect long wires into them on your side.

Power
-----

The supply pins (VDD and VSS) are the block's TopMetal1 straps. The block uses no TopMetal2, so the whole area is free for your routing and your power grid on that layer, and you connect your grid to the TopMetal1 straps.

The static IR drop inside the block is held to 3% per rail, from the TopMetal1 supply pins to the cells. It is shared as 2.0% in the lanes and 1.0% in the top. The drop of your grid up to those pins comes in addition. The block's power is estimated from the activity of a sustained workload of the testbench, and the figure is kept in the run records.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Requirement
   * - ``clk_pix``
     - 108 MHz (9.259 ns), the only rated frequency, with 0.3 ns of setup uncertainty
   * - ``clk_ring``
     - 50 MHz (20.0 ns), the only rated frequency, with 0.6 ns of setup uncertainty
   * - Hold uncertainty
     - 50 ps on both clocks
   * - Relation
     - None. The two clocks are asynchronous and can come from unrelated sources
   * - Reset length
     - At least 320 ns for ``rst_pix_n`` and ``rst_ring_n``
   * - Clocks during reset
     - Both clocks must run while either reset is low
   * - Clock stop
     - Either clock may stop while both resets are high. Nothing is lost: writes wait in the FIFO, or are refused once it is full
   * - Reset assertion
     - Asynchronous, at any time

The release of each reset is synchronized inside the block, so you need no synchronizer of your own. The resets are independent, and what each one clears is given in *Lukmanier-LUT interface*, section Resets.

Stream and ring timing
----------------------

The block is timed against the budgets below in ``func``. They count from the mean arrival of the clock at the block's port registers. The hand-off SDCs turn them into delays from the clock at the port (see Hand-off SDCs). The Liberty views include the block's clock tree, so your timer needs no extra latency for the block.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Delay outside the block, max
     - Min
     - Modelled driver or load
   * - ``s_axis_*``
     - ``clk_pix``
     - 4.2 ns input delay
     - 0 ns
     - sg13g2_buf_4
   * - ``m_axis_*``
     - ``clk_pix``
     - 5.0 ns output delay
     - 0 ns
     - 10 fF
   * - ``ring_in_*``
     - ``clk_ring``
     - 8.0 ns input delay
     - 0 ns
     - sg13g2_buf_4
   * - ``ring_out_*``
     - ``clk_ring``
     - 8.0 ns output delay
     - 0 ns
     - 10 fF

The stream has no ``tready``. The formatter must take a beat in every cycle in which ``m_axis_tvalid`` is 1, and the block takes each beat with ``s_axis_tvalid`` 1. The latency is fixed at 23 cycles.

Programming over the ring
-------------------------

The block is one node on your control ring. Each request returns in its header as done or refused, as given in *Lukmanier-LUT interface*, section Control ring. Resend a write that comes back refused. A typical start-up sequence is:

#. After power-up, hold both resets for their minimum length with both clocks running.
#. Read STATUS. Wait until PIX_READY is 1. The read also clears PIX_RESET and RING_RESET, which are set after the first reset.
#. Write the lane registers (white balance, matrix, curve, dither) at 0x1000 + A, then write COMMIT (0x10FF). The new settings take effect at the next frame start. Register writes sent after the COMMIT wait for that frame start and take effect only with the next COMMIT.
#. Load the look-up table at 0x2000 + {r, g, b}. Its contents are unknown after power-up.

The table can only be written in cycles without pixels, so load or change it during vertical blanking. A full table loads well within the blanking of a UHD 50p frame (see *Lukmanier-LUT interface*, section Writing points). During continuous video a table write waits for the next idle cycle and holds the writes behind it. The ring then refuses writes once the FIFO is full.

Read STATUS after any reset of your chip and from time to time during operation. If PIX_RESET is set, the lanes have returned to their default registers and writes in flight were lost. Rewrite the lane registers and COMMIT, and rewrite the table if a load was in progress. If RING_RESET is set, the lanes kept their settings but the readable copy was reset and writes in the FIFO were lost. Rewrite the lane registers, then COMMIT, and rewrite any table points sent since the last STATUS read that showed FIFO_EMPTY. If a STATUS read does not come back whole, recover as if PIX_RESET and RING_RESET were both set. A packet that was on its way in during the reset, and every packet of a burst that was still running when the block left reset, is dropped and never returns. Send such packets again after a cycle with ``ring_in_valid`` 0 (see *Lukmanier-LUT interface*, section Node behaviour).

Scan
----

The block has 27 scan chains: chains 0 to 23 for the lanes, 24 for the top's ``clk_pix`` logic, and 25 and 26 for its ``clk_ring`` logic. No chain holds more than 1,000 flip-flops, and the lengths of the built chains are kept in the run records.

To shift, set ``test_mode`` and ``scan_en`` to 1, hold both resets high and drive the 25 MHz scan clock on both ``clk_pix`` and ``clk_ring``. With ``test_mode`` 1 the reset synchronizers are bypassed, so the reset ports control the flip-flops directly. Clock gates are open while ``scan_en`` is 1. Tie ``test_mode`` and ``scan_en`` to 0 in functional operation.

Shift is the only test mode that is timed separately. Capture paths within one clock domain are the functional paths, which are timed at 108 MHz. Paths between the two domains pass through synchronizers and are not timed for capture, so your patterns must not rely on them.

Not delivered
-------------

- Test patterns. The netlist has the chains, and pattern generation is yours.
- Memory BIST. The BIST inputs of the memories are tied inactive inside the block.
- Read-back of the look-up table.
- Sign-off at the typical corner. Its Liberty, SPEF and SDCs are delivered, but timing is signed off at the slow and fast corners only.
- Views for ``LANES`` other than 4.
