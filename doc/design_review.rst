Design review
=============

The plan was reviewed before design work began, by engineers who had no part in it and worked from the requirements and the plan alone. Each fault below was shown with a concrete failing case. The plan was changed as the table says, and no requirement was eased. A second reading of the plan later added six cases (R2-1 to R2-6), the first placement added one (P-1), and a review of the area reduction of the lane, read against the requirements before its RTL was written, added four (R3-1 to R3-4). That reduction was built as run 13 and not adopted, so the fixes of R3-1 to R3-4 hold for its RTL and not for the repository's. A review of the resets and of the timing across the lane boundary, after release 1.0, added three (R4-1 to R4-3). The last column names the testbench run (``+test=NAME`` of the top-level testbench) or the flow step that covers each case.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A table write waits for blanking with a one-transfer handshake. A ring-only reset returns the ring side to idle, a second write is requested, and the late acknowledge of the first is taken for the second, which is then lost although reported done.
     - high
     - A 16-entry asynchronous FIFO replaces the handshake. Either reset empties it from both sides, and a write is done when it enters the FIFO.
     - ``reset_ring``: ring reset alone with a table write pending under continuous video, then further writes, checking output and STATUS
   * - DR-2
     - A ring reset 15 ns after a request clears the held address and data while the pixel side still captures them, so every lane writes a wrong point.
     - high
     - The FIFO storage has no reset. The FIFO pointers are cleared synchronously in each clock after the other side has stopped.
     - ``reset_sweep``: each reset at its minimum length, alone and together, in every pixel cycle of a transfer, from a random state
   * - DR-3
     - With one write in flight and an acknowledge after all lanes apply it, a 4,096-point table takes 0.79 to 0.86 ms against 0.80 ms of blanking.
     - medium
     - The FIFO acknowledges on entry, and each lane applies one table write per idle slot, so a table loads at the ring's packet rate (164 us).
     - ``table_load``: full table inside the blanking of a UHD-timed stream, with ``FIGURE table_load_us``
   * - DR-4
     - After a pixel reset alone the lanes return to default gains while the ring-side copy still shows the old ones. A ring reset alone does the opposite.
     - medium
     - A pixel reset also resets the copy, so both agree. A ring reset resets the copy only. Sticky PIX_RESET and RING_RESET bits in STATUS tell the host which happened.
     - ``reset_pix`` and ``reset_ring``, which read the copy and STATUS after each reset
   * - DR-5
     - Input (40,000, 30,000, 30,000) with gains (2.0, 1.0, 1.5) gives +Inf in red, and the matrix turns a near-white highlight pure red or NaN.
     - medium
     - Products and sums saturate at plus or minus 65,504, and the output for every FP16 input class is specified.
     - ``classes``: every input class and saturating products and sums, bit for bit against the model; the model's self-test
   * - DR-6
     - The 1024x64 pair word steered as two parity banks swaps its corners for every odd blue index (blue 119 instead of 85 at (1, 1, 1.25) with an identity table).
     - medium
     - The pair word is steered by red and green parity only. Its lower half is always the corner at blue i_b.
     - ``cells``: random table, every cell parity class and indices 0 and 14 on each axis; the model's self-test
   * - DR-7
     - Scaling the code by 15/4096 never reaches grid point 15, so peak white gives 1022.75.
     - low
     - The code is scaled by 15/4095. Code 4095 is cell 14 with a fraction of exactly 1.
     - ``cells``: codes 0, 4094 and 4095 on each axis with a last point that differs from its neighbour; the model's self-test
   * - DR-8
     - The late kit bans every delay cell. Hold fixed with 2% of area in delay cells needs 8.8% of instances changed in the ECO against 4%.
     - high
     - The frozen design never uses sg13g2_buf_1, keeps delay cells few enough that replacing them takes at most half the ECO's budget, and removes hold by clocking.
     - The hold-cell and banned-cell count of every placed and routed level, in CI from the first placement
   * - DR-9
     - Seven macros leave about 36,000 um2 of a 1,270 x 1,140 um lane for gaps and halos, and scan flip-flops may push the lane to 74%.
     - high
     - The lane is sized from the first synthesis with scan flip-flops, up to about 1,280 x 1,160 um, and the macro gaps are set from a clean trial.
     - The first synthesis's cell-area report, and the placed utilization from the floorplan check
   * - DR-10
     - The south half of the vertical channel needs 146 nets in 166 tracks.
     - medium
     - The configuration bus is 16 bits wide with three beats per write, which brings each cut to about 120 nets.
     - The top's global route with no overflow, and its congestion map at the channel junction in the run records
   * - DR-11
     - The top's cells fill only 29% of the area left to them in the east strip.
     - medium
     - The top's logic is placed in a region at the north end of the east strip sized for 64%. The rest is blocked, and the dead area is reported.
     - The floorplan check in CI, which measures the top's utilization over its placeable area and the blocked area
   * - R2-1
     - With continuous video, the top pops a second table write before the first write's ``cfg_busy`` can reach it, so the lane's single pending entry is overwritten and a done write is lost.
     - high
     - Each lane has an 8-entry in-order write queue and asserts ``cfg_busy`` at 3 entries in use, which covers every write that can be in flight. Register writes use the same queue.
     - ``queue``: continuous video while the FIFO holds table and register writes, then blanking, checking that every done write takes effect
   * - R2-2
     - An asynchronous pixel reset just before a clock edge changes the memories' address and enables inside their setup window, which can disturb stored words that cannot be read back.
     - high
     - The lanes' reset is asserted and released synchronously to ``clk_pix``, so every memory input changes a full cycle ahead of the next edge and the path is timed.
     - ``reset_pix`` and ``reset_sweep`` (table intact after each reset); recovery and removal timing of the lanes' reset at sign-off
   * - R2-3
     - A reset of one domain clears a FIFO pointer asynchronously while the other domain uses it, so a mix of two entries is broadcast.
     - high
     - The running domain learns of the other's reset through a synchronizer and stops first. Both pointers are then cleared synchronously, each in its own clock, within the 320 ns minimum reset.
     - ``reset_sweep``
   * - R2-4
     - Only ``rst_ring_n`` is asserted while the host streams packets back to back, and it is released between a header and its data word. The node takes the data word as a header. A data word 0x0110_0002 becomes a write of SCRATCH with the next header as data, and every later packet of the burst is paired wrongly. A node whose reset cuts a packet hands the same misaligned burst to the nodes after it.
     - high
     - After a ring reset the node takes a valid word only after a gap, which may be sampled at the last edge of the reset. A burst that runs through the release is dropped whole and leaves with ``ring_out_valid`` 0, so the nodes after it see a gap. The host finds the packets missing and RING_RESET set, and sends them again.
     - ``reset_ring``, which also runs ``ring_reset_burst`` (release at 11 word positions of a gapless four-packet burst whose data words are write requests) and ``ring_reset_cut`` (reset asserted at 16 positions of an 18-packet burst, with a second node modelled after the block); the model's self-test. ``reset_ring`` used to expect a packet at the third edge after release inside a gapless burst to be performed. The rule drops that burst, so the packet now follows a gap at the second edge, and the gapless burst is expected to be dropped
   * - R2-5
     - The stream and ring inputs have a minimum input delay of 0 ns. A register loaded straight from ``s_axis_tdata`` and clocked at the mean arrival of the tree misses hold at the fast corner by the clock's insertion delay, and padding all 228 stream and ring input bits with delay cells goes against DR-8.
     - medium
     - The clock tree clocks the registers that an input loads directly 0.6 ns ahead of the others, with no gate in between (``input_clock_advance`` in the top's flow settings). Sign-off takes these registers as an offset group of its timing with a written reason.
     - Sign-off's hold timing at the fast corner in func with the port budgets: +0.039 ns worst hold in run 12, whose ring node keeps ``ring_in_valid`` and ``ring_in_data`` going straight into registers under its gap rule
   * - R2-6
     - The host sends COMMIT and then, before the next frame start, a register write meant for a later frame. If the write reaches the shadow registers before the frame start copies them, the next frame already runs with it, one frame early.
     - medium
     - From the cycle a commit is armed until the frame's first pixel has passed every pipeline stage, register writes wait at the head of each lane's queue, and the writes behind them wait too. A write after a COMMIT therefore joins only the set of the next COMMIT.
     - ``table_load``: four register writes done after a COMMIT and at least 150 cycles before the frame start, then that frame and the frame after a second COMMIT, checked by pixel output
   * - P-1
     - The top's ring domain holds the FIFO storage, the copy of the lane registers and the ring node, 1,328 flip-flops at the first placement, so one ring chain exceeds the limit of 1,000 flip-flops.
     - medium
     - The ring domain gets two chains, which adds one scan port (27 chains in all).
     - The floorplan check, which counts each chain's flip-flops and clock domain after stitching
   * - R3-1
     - A write queue of 5 entries drops the sixth of six table writes that the lane testbench's ``queue`` run pushes as 18 back-to-back beats before any can leave, through ``accept = push & (~full | pop)``, which is the failure of R2-1 at the lane's ports. The interface sized the queue only against what the top can have started and gave no rule for a sender's reaction to ``cfg_busy``.
     - low
     - The attempt's queue has 6 entries, one more than the 5 writes that a search of the top's broadcast, the lane receiver and the queue found in flight, and its interface states the sender rule: an address beat captured at edge a needs ``cfg_busy`` 0 just after edge a - 6 or later, and address beats are at least 3 cycles apart. The repository's queue keeps 8 entries.
     - Run 13's lane testbench ``queue``: six writes held behind a table write under continuous video, and rounds of six table writes sent back to back
   * - R3-2
     - With gains and coefficients stored reduced, the interface's statement that the copy holds the shadow value is untrue: after GAIN_R = 0xBC00 a read returns 0xBC00 while every lane holds 0x0000. Applied to TOE_BREAK, the reduction would turn 0x7C00 into 0x7BFF and send a channel saturated at 65504 to the log segment instead of the toe.
     - low
     - The attempt's interface says that the copy holds the value last written, not the committed one, and that the lanes store gains and coefficients in reduced form. The reduction sits at the write port of the gain and matrix registers only, and the curve registers are stored as written.
     - Run 13's ``classes`` and lane ``matrix`` runs: gains and coefficients through every input class with both signs, bit for bit against the model. No run writes TOE_BREAK as 0x7C00
   * - R3-3
     - The savings of the value ranges and of the slope selection count only the flip-flops that go. The first adds a limiter on each of the 12 exponent sums, the second a load gate per curve.
     - low
     - The savings were measured by synthesis with each change taken out: 2,265 and 2,249 um2 with the added logic counted, against 1,700 and 3,050 um2 estimated.
     - Synthesis and routing of the changed lane (run 13), in *Area reduction of the lane*
   * - R3-4
     - The area reduction said that entries narrower than 44 bits cannot hold a table write. Register writes never use address bits 11:8.
     - low
     - The attempt's entry holds one kind bit (table or not), the 12-bit address and 30 bits of data, 43 bits in all. A commit is a register entry with address bit 11 set.
     - Run 13's lane testbench ``queue`` and ``bus``: table, register and commit writes through every entry, and writes to undefined addresses
   * - R4-1
     - ``rst_pix_n`` falls 0.1 cycle after a ``clk_ring`` edge. A table write whose data word is sampled 1.9 cycles later is answered done and then lost when the reset empties the FIFO, and a STATUS read decided 0.9 cycles after the fall shows PIX_READY 1, because the ring side learns of the reset only through a two-stage synchronizer and the FIFO's halt register.
     - high
     - A flag that ``rst_pix_n`` clears at once and a synchronizer in ``clk_ring`` releases is sampled by one register at the edge that takes a request's data word. The outcome in the header, the push and PIX_READY all follow that register, so every request decided after the fall finds the FIFO not ready.
     - ``reset_decide``: table, register and STATUS requests back to back while ``rst_pix_n`` falls at 40 positions a fifth of a ``clk_ring`` cycle apart
   * - R4-2
     - ``rst_ring_n`` falls 0.3 ns before a ``clk_ring`` edge while a write for the next node passes. The 33 registers that drive ``ring_out_*`` are cleared straight from the port at different times, so the next node can sample ``ring_out_valid`` 1 with a partly cleared data word and perform it. ``rst_pix_n`` does the same to ``m_axis_*``.
     - high
     - The ring node, the register file and the output merge take resets that a synchronizer asserts and releases on their own clock, and the registers that drive the ports take them at their data inputs, so the ports change only at a clock edge. The interface gives the edge from which each output is 0.
     - ``reset_edges``: each reset alone and both together, falling at five points of a cycle, idle and with traffic on the stream and the ring; a monitor in every run that fails on a change of ``ring_out_*`` or ``m_axis_*`` away from a rising edge of its clock
   * - R4-3
     - Flat timing and the lanes' timing views read an extraction with 2 ohms a cut and nominal capacitance at every corner, where sign-off takes the technology LEF's cut resistance and scales the capacitance by 1.12 at slow and 0.88 at fast. Hold across the lane boundary at the fast corner was up to 0.03 ns better there than at sign-off, as large as the margin shown.
     - medium
     - The final stage writes one SPEF per corner with the LEF's cut resistance and sign-off's capacitance spread. The lanes' views, the hand-off views and flat timing read them, each corner in a session of its own.
     - ``make flat-timing`` and ``make flat-timing-eco``, and the top's sign-off of both versions with the lanes' new views
