First route
===========

Both levels were taken through clock tree, global and detailed routing, extraction and GDS.

Clocking instead of delay cells
-------------------------------

The 1024x64 read and the memories' hold both call for the memories to be clocked early. The flow now asks the tree builder for a latency on each pin that is clocked apart, so that the offset is built as skew rather than with delay cells. The memories lead the registers by 1.0 ns, the lane's input registers lead by 0.3 ns and its output registers lag by 0.2 ns. At a lead of 0.75 ns the memories' write data missed hold by up to 0.19 ns after extraction, so the lead is 1.0 ns. The 1024x64 read then has 1.39 ns of setup slack at the slow corner.

.. list-table::
   :header-rows: 1

   * - Lane hold cells
     - Without offsets
     - With offsets
   * - After the clock tree
     - 625
     - 62
   * - Routed
     - 1,204 (1.86%)
     - 821 (1.26%)

No delay cell and no sg13g2_buf_1 is used at either level, which keeps the late kit update's replacement work small (review case DR-8).

Lane
----

Global routing ended with no overflow, detailed routing with no violation and no antenna fault. Sign-off's slack and electrical checks passed: setup +1.156 ns and hold +0.079 ns. The macro halos were reduced from 4.8 and 3.78 um to 1.44 um, which added 15,000 um2 of rows, and the lane still routed clean.

Top
---

The first top route overflowed the channel between the lanes (733 nets across an edge with 372 tracks). Port and repair buffers had been pushed into the channel by the legalizer, and the per-lane copies of the configuration bus sat in the east region, so the channel carried four copies. New cells now stay in their fence, and the bus copies sit next to their lanes. The channel junction then carried 114, 95, 43 and 78 nets across its west, east, south and north cuts, within the tracks available (review case DR-10).

Sign-off's hold check failed on 8 endpoints by up to 0.090 ns, all stream sideband flip-flops behind an AND gate (``s_axis_tlast`` to ``u_split.px_eol[1]``), which the flow's early clocking of input registers did not reach. The RTL now registers ``tuser`` and ``tlast`` raw and qualifies them after the register (run 3). With that change the tree came out different, 124 stream output ends missed hold before repair (worst -0.491 ns at ``m_axis_tdata[6]``), and repair stopped at its buffer limit with 1,398 hold cells, 8.2% of the standard-cell area. That fails the 2% limit and is open.

Not run: sign-off's drc, lvs, ir and power at either level.
