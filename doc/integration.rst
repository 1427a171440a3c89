Lukmanier-LUT integration notes
===============================

Lukmanier-LUT is delivered to the chip as one hard block, ``lut_top``, with its four lanes and 28 SRAM macros inside. You place it between the demosaic engine, which feeds its west edge, and the SDI formatter, which takes its output from the east edge. Its ports, registers and behaviour are specified in *Lukmanier-LUT interface*. How the block is built is described in *Lukmanier-LUT design specification*.

Views
-----

The build delivers the views of the frozen design. The ECO that takes the late kit update is not in the build yet. It will deliver the same set of views, with the same outline and pin positions.

.. list-table::
   :header-rows: 1
   :widths: 16 54 30

   * - View
     - Contents
     - Files
   * - GDS
     - Full layout of ``lut_top``, with the lanes and the memories merged
     - one
   * - LEF abstract
     - Outline, pins with their layers and positions, obstructions (the drawn shapes within 10 um of each signal pin, merged shapes elsewhere), TopMetal1 supply pins
     - one
   * - Liberty
     - Timing model at the block's pins, with the block's clock tree included
     - slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V, -40 C)
   * - Netlist
     - Gate-level Verilog with the scan chains stitched, ``lut_lane`` kept as a module
     - one
   * - SPEF
     - Extracted parasitics of each level, at the extraction rules' nominal values
     - one per level
   * - SDC
     - Constraints of the block
     - ``func`` and ``shift``

You build them from a clean checkout with the installed tools and PDK:

.. code-block:: sh

   make views

The target builds the layouts that it needs first, so the first call takes as long as the whole flow. The views are written into the build area, which is not part of the repository.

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

The order of the pins along each edge is set by the block's pin placement script and is listed in the LEF. Take pin positions from the LEF rather than from this document. The block's inputs have no antenna diodes of their own, so protect long wires into them on your side.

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
     - 108 MHz (9.259 ns), with 0.3 ns of setup uncertainty
   * - ``clk_ring``
     - 50 MHz (20.0 ns), with 0.6 ns of setup uncertainty
   * - Hold uncertainty
     - 50 ps on both clocks
   * - Relation
     - None. The two clocks are asynchronous and can come from unrelated sources
   * - Reset length
     - At least 320 ns for ``rst_pix_n`` and ``rst_ring_n``
   * - Clocks during reset
     - Both clocks must run while either reset is low
   * - Reset assertion
     - Asynchronous, at any time

The release of each reset is synchronized inside the block, so you need no synchronizer of your own. The resets are independent, and what each one clears is given in *Lukmanier-LUT interface*, section Resets.

Stream and ring timing
----------------------

The block is timed against the budgets below in ``func``. They count from the mean arrival of the clock at the block's port registers. The Liberty views include the block's clock tree, so your timer needs no extra latency for the block.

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

Read STATUS after any reset of your chip and from time to time during operation. If PIX_RESET is set, the lanes have returned to their default registers and writes in flight were lost. Rewrite the lane registers and COMMIT, and rewrite the table if a load was in progress. If RING_RESET is set, the lanes kept their settings but the readable copy was reset and writes in the FIFO were lost. Rewrite the lane registers and any table points sent since the last STATUS read. A packet that was on its way in during the reset, and every packet of a burst that was still running when the block left reset, is dropped and never returns. Send such packets again after a cycle with ``ring_in_valid`` 0 (see *Lukmanier-LUT interface*, section Node behaviour).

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
- A typical-corner Liberty view. Timing is signed off at the slow and fast corners only.
- Views for ``LANES`` other than 4.
