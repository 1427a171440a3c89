Area reduction of the lane
==========================

The lane of run 6 holds 585,921 um2 of routed standard cells in 717,601 um2 of core less macros and halos, which is 81.6% against the specification's 64%. At 64% the same core holds 459,300 um2, so the RTL must lose about 126,600 um2 of routed area (21.6%). This document proposes the RTL changes that the routed timing and the numerics of run 6 allow, with the area that each is expected to save. The changes that touch the lane's pipeline or its interface were read against the requirements by a reviewer who had no part in them before the RTL was edited, and their cases are entered in *Design review* as R3-1 to R3-4. Every candidate but C1b is now in the RTL, and section What was made gives the result of run 13 against the estimates.

The proposal keeps these rules:

- The latency stays at 23 cycles from the top's input register to its output register. A register stage that goes is replaced by a narrower one elsewhere.
- The outputs stay bit-exact with the model on every input. No candidate below changes the numerics of *Lukmanier-LUT interface*.
- The testbench, mutants, coverage and the equivalence proof run again on the changed RTL.

Counting the saving
-------------------

A flip-flop that goes saves 63.5 um2, the routed scan flip-flop (sg13g2_sdfrbpq_1). Logic that goes saves its synthesized area times 1.136, which is the growth of run 6 without the scan flip-flops: the routed area less 230,300 um2 of scan flip-flops, over the synthesized area less 177,600 um2 of plain flip-flops (355,600 / 312,900). With the scan flip-flops counted this is the lane's growth of 19.4% from synthesis to routing, as given in *Lukmanier-LUT design specification*, section Growth from synthesis to routing. Unit areas come from the section Lane area by unit of the same document. Where a unit was changed in trial, the trial synthesized that unit alone at the slow corner with a 9.259 ns clock, outside the flow. These trials are not flow runs and their netlists are not kept.

Slack at the stage boundaries
-----------------------------

The table gives, for each data register of the lane, its width and the worst routed slack of the logic that feeds it (into) and of the logic that it feeds (out). The figures come from ``scripts/stage_slack.tcl`` on the routed lane of run 6, at the slow corner with the flow's own extraction and the functional constraints. Paths out of a register are taken to register and memory pins only, because the flip-flops at the ends of the scan chains also drive ``scan_out`` ports. The worst register-to-register slack, 0.865 ns into ``u_interpolate.red_product``, equals the flow's final report of run 6. Sideband registers (valid, start, end and load marks) are left out, because they travel through every stage whatever the data do.

If the register between two logic levels goes, the merged path saves one clock-to-output and one setup time, about 0.9 ns at the slow corner (0.45 to 1.18 ns clock-to-output by load and 0.35 to 0.40 ns setup in the routed paths). Its slack is then about into + out - 8.06 ns. A merge is taken as safe only with at least 1.0 ns of estimated slack, because the merged logic is placed and routed anew.

.. list-table::
   :header-rows: 1
   :widths: 8 36 8 10 10 12 16

   * - Stage
     - Registers
     - Bits
     - Into (ns)
     - Out (ns)
     - Merged (ns)
     - Verdict
   * - L0
     - ``pixel_data``
     - 48
     - 4.149
     - 1.432
     - -2.48
     - port register
   * - L1
     - white balance products
     - 60
     - 0.984
     - 5.590
     - -1.49
     - keep
   * - L2
     - white balance results
     - 45
     - 5.590
     - 1.020
     - -1.45
     - keep
   * - L3
     - matrix products
     - 189
     - 1.020
     - 1.374
     - -5.67
     - keep
   * - L4
     - matrix carry-save sums
     - 255
     - 1.374
     - 0.938
     - -5.75
     - keep
   * - L5
     - matrix magnitudes
     - 129
     - 0.938
     - 1.580
     - -5.54
     - keep
   * - L6
     - matrix results
     - 48
     - 1.580
     - 1.521
     - -4.96
     - keep
   * - L7
     - curve operands and slopes
     - 105
     - 1.521
     - 0.899
     - -5.64
     - keep
   * - L8
     - curve partial products
     - 129
     - 0.899
     - 1.191
     - -5.97
     - keep
   * - L9
     - curve sums
     - 81
     - 1.191
     - 5.596
     - -1.27
     - keep
   * - L10
     - codes
     - 36
     - 5.596
     - 2.955
     - +0.49
     - below margin
   * - L11
     - cell index and remainder
     - 39
     - 2.955
     - 3.516
     - -1.59
     - keep
   * - L12
     - fractions and parity, memory input latches
     - 30
     - 4.036
     - 7.671
     - 
     - memory latches
   * - L13
     - memory data, fractions and parity
     - 270
     - 1.515
     - 4.388
     - 
     - memory read
   * - L14
     - steered corners and fractions
     - 267
     - 4.388
     - 1.258
     - -2.41
     - see C1
   * - L15
     - blue results and fractions
     - 186
     - 1.258
     - 1.006
     - -5.80
     - keep
   * - L16
     - green results and fraction
     - 93
     - 1.006
     - 0.865
     - -6.19
     - keep
   * - L17
     - red base and product
     - 84
     - 0.865
     - 3.893
     - -3.30
     - keep
   * - L18
     - interpolated levels
     - 42
     - 3.893
     - 5.130
     - +0.96
     - below margin
   * - L19
     - dithered results
     - 30
     - 4.577
     - 7.805
     - +4.32
     - no gain
   * - L20
     - ``px_out_data``
     - 30
     - 8.165
     - 
     - 
     - port register

The front end and the interpolators use their whole cycle in every stage, so no register between two of their logic levels can go. Only L10, L18 and L19 have room, and each is 30 to 42 bits wide. A stage removed there must come back as a stage of at least 30 bits elsewhere, because no data stage of the lane is narrower, so the best of them (L18) would save 12 flip-flops with less than the margin. Removing registers from the present pipeline therefore saves almost nothing. The one wide stage that can go is L14, once its steering is gone (C1).

Widths beyond the numerics
--------------------------

Synthesis already removes the register bits that never reach an output. The curve sums keep 26 of 36 bits, the low curve partial products 16 of 25 and the red products 14 of 23 per channel, so writing these widths into the RTL gains nothing. The bits that remain and are still redundant are those that the value ranges make constant or equal, which synthesis cannot see (C6), and the sign bits of the gains, which the input classes clear (C4).

Candidates
----------

C1: fraction reflection in place of corner steering
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Corner steering at L14 moves the six 512x32 words and the pair word to the corner positions by the cell's parity, with 240 bits of multiplexers (``u_corner_steer``, 12,949 um2 synthesized) and the 240-bit corner register behind them. Every interpolation step computes an integer of the form low x (256 - f) + high x f before its shift. Swapping low and high and replacing f by 256 - f gives the same integer, so each step, and with it every output, is unchanged to the bit. The interpolators can therefore take each pair of banks in bank order and use the reflected fraction 256 - f on every axis whose index is odd:

- Blue steps between banks 0 and 1, 2 and 3, 4 and 5 use f_b when i_b is even and 256 - f_b when it is odd. The pair word is already in blue order, so its step always uses f_b.
- Green steps between the even and odd green results use f_g or 256 - f_g by the parity of i_g.
- The red step uses f_r or 256 - f_r by the parity of i_r.

The parity bits are then needed only to reflect the fractions, which is a 9-bit subtraction per axis.

C1a keeps L14 as a plain register stage and reflects the fractions at its input. It saves the steering and adds 9 fraction bits (f_b and 256 - f_b both travel), about -13,700 um2, with no timing risk: the corner register's input becomes a wire.

C1b also removes L14. The memory data registers of L13 feed the blue steps directly, the fractions are reflected at the input of L13, where 7.7 ns are free, and a 30-bit stage after the dither keeps the latency at 23. The flip-flops change by -240 (corners), -27 (fractions at L14), -3 (parity at L13), +9 (fractions at L13) and +30 (the new stage), 231 fewer in all. With the steering logic this saves about -29,000 um2. The new path from a memory data register to a blue result is estimated from the two paths of run 6 that it replaces: 1.18 ns of clock-to-output at the memory data register, as it now drives the steering, and 6.54 ns of blue step, from the corner register's output to the blue register's input. That gives an arrival of about 9.60 ns against 10.32 ns required, about +0.7 ns, below the margin of 1.0 ns. The memory data registers sit at the memory pins and the interpolators in the east part, so the wire of this path is the risk. Because C1a is safe and C1b is not, you should build C1a first and remove L14 only if the placed slack of C1a's blue paths from the memory data registers shows the room.

C1 changes the pipeline. In *Lukmanier-LUT design specification*, section Lane pipeline, the row of L14 changes (C1a) or goes, with the stages after it renumbered and a result delay stage before L20 (C1b), and the section Inside a lane no longer places steering at the memory pins. In *Lukmanier-LUT interface*, section Organization, the sentence on how the pair word is steered becomes a statement of where the corners lie. The numerics are unchanged. The identity must be proved for each step width (10-bit and 14-bit values, f from 0 to 256) by the equivalence tool before the RTL changes, and the bench compares every output with the model as before.

C2: a write queue of five entries
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The configuration holds a shadow and an active copy of every lane register and a commit flag. *Lukmanier-LUT interface*, section Commit, lets register writes reach the shadow while a frame runs on the active copy, so both copies are needed, and none of their bits is spare but the gains' sign bits (C4). Entries narrower than 44 bits cannot hold a table write (2 bits of kind, a 12-bit point and 30 bits of data).

The queue is larger than the top can use. ``cfg_busy`` rises at three entries, and the top's broadcast pops a write at most every third edge, with at most three writes in flight beyond what ``cfg_busy`` shows. A lane inside ``lut_top`` therefore never holds more than five writes. A queue of five entries saves 132 flip-flops and three eighths of the queue's logic, about -11,600 um2, and the top behaves exactly as before at its ports. Six entries keep one spare and save about -7,800 um2.

C2 changes *Lukmanier-LUT interface*, section Write queue, from 8 to 5 entries. The lane alone then overflows if more than five writes are started, so the lane testbench's test that holds eight writes behind a table write must hold five, and the top-level testbench must assert that no lane's queue exceeds five entries. The margin is zero, so any later change to the broadcast's pacing must be checked against the queue.

C3: cell index by reciprocal
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The index unit subtracts all 15 grid steps from the code in parallel and picks the last one reached. The same index is min((c x 3841) >> 20, 14), and the remainder is c - 273 x i. Both constants are sums of three shifts (3841 = 4096 - 256 + 1, 273 = 256 + 16 + 1). A short script compared both forms on all 4,096 codes and found no difference. In trial, one axis with its registers fell from 4,158 um2 to 1,939 um2, and its slack fell by 2.5 ns, which would leave about 0.45 ns at L11. The proposal therefore registers the code and the index at L11 (+3 bits per axis) and forms the remainder at L12, in front of the fraction product, where 4.04 ns are free. L11 then holds only the product by 3841 and its limit, whose slack has not been measured, so the risk stays medium until the change is placed. The saving is about -7,000 um2. The model's self-test must hold the comparison over all codes.

C4: configuration stored as it is used
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each matrix row sanitizes its three coefficients in every cycle, and each white-balance channel its gain, although these values change only on a register write. The lane's shadow registers are never read back (reads return the top's copy), so the lane can store the coefficients and gains already reduced by the rules of *Lukmanier-LUT interface*, section Input classes, with one reduction at the shadow's write port. A matrix row without its three reductions fell from 45,811 um2 to 44,939 um2 in trial. With the gains, whose stored sign is then always 0 and goes from the shadow and the active copy, the saving is about -4,000 um2. Reset values are unchanged by the reduction. The L1 and L3 paths lose logic.

C5: slope selected behind the L7 register
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each curve registers the selected slope (16 bits) at L7 beside the segment flag. If the active slope copies are loaded one stage later than now, while TOE_BREAK keeps its load time, the slope can be selected from them at L8 by the registered flag, as the offsets are selected at L9. This removes 48 flip-flops, about -3,050 um2, and adds one 2:1 select to the L8 product, whose path from ``slope_l7`` has 1.29 ns. About 1.0 ns is expected to remain. The specification's pipeline is unchanged. Only the load time of the slope copies moves.

C6: value ranges
~~~~~~~~~~~~~~~~

- The exponent sum of each product (7 bits) and its zero flag fit in 6 bits when the sum is limited to -1 to 31 and a zero product is given -1. Every sum of -1 or less underflows and every sum of 31 or more overflows whatever the carry, so the results are unchanged. That is 2 bits for each of the 12 products of white balance and matrix.
- The high curve partial product is at most 65,535 x 256 in magnitude, below 2^24, so its top two bits are always equal, for each of the three curves.

This removes 27 flip-flops, about -1,700 um2. The logic moves into paths with 3.7 ns (L1) and 4.7 ns (L3) of slack. The matrix magnitude's bits 41 and 40 are used only for saturation and could be registered as one bit, but the OR would sit behind the L5 adders, which have 0.94 ns, so it is left out.

C7: one clock gate per stage for the three channels
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The three white-balance channels, matrix rows and curves each have their own clock gates, with the same enables. Sharing them leaves 14 gates of 42 and saves 28 sg13g2_slgcp_1 cells, about -1,000 um2, and some clock-tree buffers, which are not counted.

C8: full fraction as a select
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A fraction of 256 has its low eight bits at zero, so each step can multiply by the low eight bits only and select high x 256 when bit 8 is set. In trial this saved 62 um2 for a 10-bit step and 127 um2 for a 14-bit step, about -2,100 um2 for the 21 interpolators.

Ranking and expected total
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 13 17 10 22

   * - Rank
     - Change
     - Saving (um2 routed)
     - Timing risk
     - Bit-exact
     - Specification change
   * - 1
     - C1b: fraction reflection, L14 removed, a 30-bit result stage added
     - -29,000
     - medium, +0.7 ns estimated on the memory data to blue path
     - yes
     - pipeline (architecture change)
   * - 
     - C1a: fraction reflection, L14 kept
     - -13,700
     - none
     - yes
     - L14 row (architecture change)
   * - 2
     - C2: write queue of five entries
     - -11,600
     - none
     - yes
     - queue depth in the interface, lane testbench
   * - 3
     - C3: cell index by reciprocal, remainder at L12
     - -7,000
     - medium until placed
     - yes, all codes compared
     - none
   * - 4
     - C4: configuration stored reduced
     - -4,000
     - none
     - yes
     - none
   * - 5
     - C5: slope selected at L8
     - -3,050
     - low
     - yes
     - none (load time of the slope copies)
   * - 6
     - C8: full fraction as a select
     - -2,100
     - none
     - yes
     - none
   * - 7
     - C6: value ranges
     - -1,700
     - none
     - yes
     - none
   * - 8
     - C7: shared clock gates
     - -1,000
     - none
     - yes
     - none

With C1b, the sum is about -59,500 um2, which leaves 526,500 um2 of routed cells, 73.4% of the present core. With C1a in its place, the sum is -44,200 um2 and the lane is at 75.5%. Either way the RTL attempt falls short of 64% (459,300 um2) by about 67,000 to 82,500 um2, because 70% of the lane's logic is the arithmetic that the numerics require, and its stages are full. A lane of 526,500 um2 at 64% needs a die of about 7.45 mm2, against 7.86 mm2 today and the limit of 7.0 mm2, so the lane's utilization stays an open item of *Lukmanier-LUT design specification*, section RTL freeze.

Not proposed
------------

These were considered and left out:

- Removing L10, L18 or L19. Each saves at most 12 flip-flops after the compensating stage, with less than the margin.
- One adder for the matrix magnitude instead of the sum and its negation side by side. Neither L5 (0.94 ns) nor L6 (1.58 ns) has room for the negation in series.
- Carrying the matrix terms in FP16 form through L4 instead of carry-save form (48 against 85 bits per row). L5 would then also hold the alignment shifts, which it has no room for.
- A single shadow copy in the top for all four lanes. The commit must load every active copy within a frame start, which a 16-bit bus cannot do.

What was run
------------

The slack table was taken from the routed lane of run 6 as described above. C3's two forms were compared on all 4,096 codes. C4 and C8 and the index of C3 were synthesized as single units in trial, and C1's identity was derived by hand and is not yet proved. These estimates were made before any candidate was written into the RTL. Section What was made compares them with the synthesis and layout of the changed lane.

What was made
-------------

The RTL of run 13 held C1a, C2 with six entries, C3, C4, C5, C6, C7, C8 and the 43-bit queue entries of R3-4. C1b was not tried. The latency was 23 cycles, every bench output was unchanged, and the routed netlist of run 13 was proved equal to its RTL. Run 13 was not adopted: the repository's RTL, interface, model and testbench are those of run 6, with the ring node's rule after a reset.

- C1a: the six bank words and the pair word are registered at L14 in bank order, and the fractions of the axes with an odd index are reflected at its input. The blue fraction travels twice, once reflected for the banks and once as it is for the pair word (36 fraction bits in place of 27).
- C2: the queue holds 6 entries, as R3-1 asks, and the sender rule is in *Lukmanier-LUT interface*, section Write queue. An entry is 43 bits: a table bit, the address with a commit marked in bit 11, and the data.
- C3: L11 holds the index and the low nine bits of each code, because the remainder is below 512. The remainder and the fraction are formed at L12. L11 keeps 39 bits as before.
- C4: the shadow registers reduce gains and coefficients at their write port. The gains lose their sign bit in the shadow and in the active copy. The curve registers are stored as written.
- C5: the slope copies are loaded with the load pixel at L6, one stage after the break, and L8 selects the slope by the registered segment flag.
- C6 and C8 as proposed. C7 shares 15 gates among the three channels, the slope copies' gate included.

Run 13 routes at 78.1% (560,354 um2 of standard cells), against 81.6% for run 6. The table compares the estimates with the units of the synthesis (``make lane-units``, units of run 6 in *Lukmanier-LUT design specification*, section Lane area by unit). Several changes share a unit, so the rows group them by unit. The rows come from the build with the units kept, which shrank by 33,897 um2, and the last row from the flat build.

.. list-table::
   :header-rows: 1
   :widths: 30 18 18 18 16

   * - Changes
     - Units
     - Estimate (um2 routed)
     - Synthesized, run 6 to run 13 (um2)
     - Flip-flops
   * - C1a, C3
     - Steering, index, look-up registers
     - -20,700
     - -18,308
     - +9
   * - C2, R3-4
     - Write queue
     - -8,120
     - -6,621
     - -95
   * - C8
     - Interpolators
     - -2,100
     - -1,096
     - 0
   * - C4, C6, C7
     - White balance, matrix rows, configuration, front-end sidebands
     - -6,100
     - -3,785
     - -30
   * - C5, C6, C7
     - Log curves
     - -3,650
     - -4,055
     - -51
   * - all
     - flat synthesis
     - -40,670
     - -31,705
     - -167

R3-3 asked for the cost of the added logic from synthesis. Taken out of the flat synthesis of run 13 one at a time, C6 saves 2,265 um2 with its 12 limiters counted, and C5 saves 2,249 um2 with its load gate counted, against 1,700 and 3,050 um2 estimated from the flip-flops alone.

The flat synthesis shrank by 31,705 um2 (6.5%), and the routed standard cells by 25,567 um2 (4.4%). Without the clock tree, the routed cells shrank by 31,935 um2, about as much as the synthesis, so the saving did not grow from synthesis to routing by the factor of 1.136 that the estimates assume. The tree itself grew from 719 buffers (12,857 um2) to 862 (19,225 um2). The tree varies between close netlists: the same RTL without C5 routed at 556,968 um2 with a tree of 14,301 um2, and with one gate per channel in place of C7 at 554,403 um2 with a tree of 14,985 um2 but 0.37 ns less setup slack at the flow's final report. The tree moved by up to 4,900 um2 between these builds, more than either change saves in synthesis, so the RTL keeps C5 and C7 as proposed, and the tree of run 13 is the largest single item between the estimate and the result.

C1b needs the room on the path from a memory data register to a blue result. In run 13 the slack into L14 is 7.112 ns and out of it 0.984 ns, so the merged path is estimated at +0.04 ns, far below the margin of 1.0 ns, and C1b was left out. The slack out of the curve's segment flag into the L8 products, which C5 lengthens, is 0.958 ns. L11 now has 4.84 ns and L12's fraction product 2.50 ns.

A proof beside run 13 set each step with reflected fractions against the same step with steered corners, for every value and every fraction from 0 to 256: a blue and a green step of the lane's own ``lut_lerp`` and the red step's split form. The red step's expressions in the proof repeat those of ``lut_interpolate``, because the RTL keeps them inline between its two stages. The equivalence tool proved the 10-bit blue step in 2.5 minutes and finds the difference when the reflection takes 255 - f (a planted fault). For the 14-bit green step and the red step it gave no answer within its budget of 30 minutes, so that proof failed. With the fraction held, each of these steps was decided in seconds, and a second proof showed both steps for each of the 257 fractions in turn, which covers every fraction, because both forms limit a larger one to 256. It failed, as it must, when the reflection took 255 - f. The identity is therefore proved for both widths and for the red step's split form.

At 78.1% the lane is still 101,100 um2 above the 459,300 um2 that 64% allows, and the utilization stays an open item of *Lukmanier-LUT design specification*, section RTL freeze.

Beyond the RTL
--------------

The flow gives every constant memory pin its own tie cell (825 cells, 5,995 um2 in run 6), and a change of the numerics of the colour matrix (an aligned sum narrower than the exact 43 bits) would reach its largest unit. Neither is part of this attempt, and neither has a measured saving.
