Lane area and the implementation attempt
========================================

The lane of run 6 routes 585,921 um2 of standard cells in 717,601 um2 of core less macros and halos, which is 81.6% against the specification's 64%. At this core, 64% allows 459,000 um2. This record shows where the lane's area is and covers run 16, which takes the lane's layout steps as far as the reports allow without touching the RTL. Run 16 routes 578,380 um2 (80.6%). The RTL, the synthesized netlist and the outline are those of run 6.

Where the area is
-----------------

The full tables are in *Lukmanier-LUT design specification*, section Measured sizes. ``make lane-units`` prints the unit table, and ``make lane-growth`` prints the growth of the present routed lane.

The synthesized lane holds 490,536 um2 of standard cells. Three units hold 70% of it:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Unit (synthesized with its units kept)
     - Cells
     - Flip-flops
     - Area (um2)
     - Share
   * - Matrix rows
     - 10,592
     - 765
     - 130,889
     - 26.6%
   * - The 21 interpolators
     - 11,534
     - 405
     - 126,952
     - 25.8%
   * - Log curves
     - 6,526
     - 588
     - 85,683
     - 17.4%
   * - Look-up registers and fractions (L11 to L14)
     - 753
     - 641
     - 32,588
     - 6.6%
   * - White balance
     - 2,082
     - 153
     - 25,859
     - 5.2%
   * - Configuration, less the queue
     - 682
     - 468
     - 25,496
     - 5.2%
   * - Write queue
     - 1,223
     - 357
     - 25,137
     - 5.1%
   * - The other eight units
     - 3,283
     - 249
     - 40,349
     - 8.2%

The 3,626 flip-flops take about 230,300 um2 as scan flip-flops, 40% of run 16's routed area. Layout adds 95,385 um2 to the synthesized cells in run 6: 52,632 um2 for the scan flip-flops and 42,753 um2 for everything else, mostly buffer trees. Every net of the lane may drive 8 pins at most (the kit's fanout limit, which sign-off checks), so the trees are large: ``scan_en`` reaches 3,719 pins through about 715 buffers, and the reset pins of the 2,643 flip-flops that the RTL leaves without a reset are tied high through about 510 more, because the kit has no flip-flop without a reset pin.

Changes
-------

Tie cells shared at the memories
  Repair gave every constant pin of the memories its own tie cell: the test inputs, the write masks of the 512x32 banks and the unused data bits, 825 cells (5,995 um2). A new step after repair at placement (``share_tie_cells`` in ``flow/ties.tcl``) lets ties in one row beside one memory share a cell, up to the fanout limit of 8 and within 24 um, and keeps the shared nets from later repairs. 826 ties became 197 (1,430 um2), and the lane ends with 199 tie cells against 828. The router left no violation. The step runs only where a level sets ``tie_share_limit``, so the top is unchanged.

Clock leaves aimed at sign-off's edge
  Sign-off holds register clock edges to 150 ps at the typical corner. The tree builder aimed its leaves at the libraries' own 92.5 ps at the slow corner, which gave 75 ps at the typical corner in run 6, so most leaves were ``sg13g2_buf_4`` to ``sg13g2_buf_16``. The lane now sets ``clock_leaf_slew 0.150``, the aim at the slow corner. The clock check reads 96 ps at the typical corner in run 16, and sign-off's clock check reads 90 ps. Over three placement seeds the tree went from 16,521 to 13,790 um2 on average. It did not shrink at seed 1, where run 6's tree had come out small.

Area recovered on extracted wires
  The lane sets ``area_recovery 1``, so the first round of repair on extracted wires gives setup slack beyond the margin back as smaller cells and fewer buffers. On run 6's own placement this alone took 2,203 um2 off, with sizing going from +1,005 to -437 um2 and the router's worst setup slack unchanged.

Slew and capacitance margin derived, kept at 15%
  Sign-off's slow corner extracts with the maximum RC rules, 11% above the nominal extraction that repair sees, which takes 10% of each limit. Repair on global routes reads some wires up to 2% short of their extraction, so the reports allow 12% at the least. A build at 12% passed with nothing to spare: a memory output ended at 63.9 fF of its 64 fF at sign-off's slow corner (``u_lookup.g_bank[0].u_sram.u_macro/A_DOUT[27]``, which drives a buffer 450 um away). The same settings at 15% ended at 42.3 fF at worst, and the mean area over three seeds differed by 316 um2, which is within the seeds' spread. The margin therefore stays at 15%, now with its derivation in the settings.

Port buffers and hold cells kept
  Sign-off's electrical check asks for a buffer at every port that switches, and the 117 port buffers are the smallest that the late kit allows (``sg13g2_buf_2``, 1,061 um2 in all). The 135 hold cells are 0.21% of the area.

Tried and not kept
------------------

The flow's result moves by up to 6,800 um2 with the placement seed alone, so each setting was tried at seeds 1, 2 and 3 in trial builds outside the repository's build folder. The repository builds seed 1.

.. list-table::
   :header-rows: 1
   :widths: 44 12 12 12 12

   * - Settings (trial builds)
     - Seed 1 (um2)
     - Seed 2 (um2)
     - Seed 3 (um2)
     - Mean (um2)
   * - Run 6
     - 585,921
     - 592,708
     - 591,821
     - 590,150
   * - Run 6 with clock leaves at 150 ps
     - 583,613
     - 587,782
     - 584,756
     - 585,384
   * - Run 16 (shared ties, clock leaves, recovery)
     - 578,380
     - 578,872
     - 580,512
     - 579,255
   * - Run 16 with a margin of 12%
     - 577,830
     - 581,669
     - 579,215
     - 579,571
   * - Run 16 with recovery on global routes too
     - 577,516
     - 577,328
     - 579,100
     - 577,981

Recovery on global routes as well took 1,274 um2 more on average, but left the router's setup slack at 0.32 to 0.60 ns against 0.99 to 1.22 ns, and the hold slack of one seed at 0.007 ns, so it was dropped. Four more settings were tried. Synthesis aimed 10% past the clock gave no smaller netlist (490,879 against 490,536 um2) and 593,496 um2 routed at seed 1, since synthesis already maps for area and its cells are almost all the smallest size. Synthesis keeping the best of four draws gave 519 um2 less in four times the run time. Spending slack for area during placement and setup repair gave 587,140 um2 and 262 hold cells at seed 1. Run 16 without ``sg13g2_buf_16`` in the clock tree gave 583,438, 579,960 and 579,868 um2 at seeds 1 to 3 (mean 581,089) and 659 hold cells at seed 3. None of these changed a committed file.

Before and after
----------------

Run 6 was built again from its own settings for this table, with a routed DEF identical to the first build, and run 16 from the committed files. Timing is sign-off's (``signoff run signoff/lane.toml --only slack,electrical -j 4``); utilization, cells and hold cells are the project's cell check.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - Run 6
     - Run 16
   * - Standard-cell area
     - 585,921 um2
     - 578,380 um2
   * - Utilization (core less macros and halos, 717,601 um2)
     - 81.6%
     - 80.6%
   * - Standard cells
     - 41,110
     - 40,486
   * - Hold cells
     - 159 (1,464 um2)
     - 135 (1,241 um2)
   * - Tie cells
     - 828
     - 199
   * - Clock tree buffers
     - 719 (12,857 um2)
     - 828 (13,269 um2)
   * - Setup slack, slow corner (worst of setup and recovery)
     - +1.046 ns
     - +0.631 ns
   * - Hold slack, fast corner
     - +0.028 ns
     - +0.042 ns
   * - Worst capacitance, slow corner
     - 57.2 of 64 fF
     - 42.3 of 64 fF
   * - Router violations
     - 0
     - 0
   * - Global-route overflow, last pass
     - 2 gcell edges, 2 tracks over
     - 6 gcell edges, 7 tracks over, free tracks on each
   * - Wire length
     - 1,766,347 um
     - 1,740,830 um

The worst setup-type slack of run 16 is the recovery check from ``rst_pix_n`` to ``u_front_end.g_curve[2].u_curve.log_slope[10]``; the worst data path has +0.752 ns. Sign-off read::

   PASS  electrical   19 of 19 items passed, 129 s
   PASS  slack        36 of 36 items passed, 129 s
   figures: period_ns=9.259 setup_slack_ns=0.63136 hold_slack_ns=0.041673
   PASS  clocks       10 of 10 items passed, 194 s

What limits the result
----------------------

Layout cannot bring the lane to 64%. The synthesized cells alone (490,536 um2) are 68.4% of the core, and with their scan twins 75.7%. Run 16 adds 35,200 um2 beyond the scan flip-flops, of which the fanout trees of ``scan_en``, the reset and the tied reset pins, the clock tree and the port buffers are required by the fanout limit and by sign-off. At today's core, 64% needs the lane's routed area 119,400 um2 (20.6%) below run 16, which only the RTL or a larger core can give.

Input for the RTL attempt
-------------------------

The figures below come from the unit table and from the router's own timing of run 6 on its final extraction, read by register group at the slow corner. Sign-off did not time these groups one by one, and none of the proposals was simulated.

Steering and the corner register (L14)
  The steering (``u_lookup.u_corner_steer``, 12,949 um2 synthesized) routes the eight memory words to the corners, and the 240-bit register behind it (``u_lookup.corner``) costs 15,240 um2 as scan flip-flops. A linear interpolation with its ends swapped and the fraction f replaced by 256 - f gives the same sum exactly (low x 256 + (high - low) x f = high x 256 + (low - high) x (256 - f)), and the scaled fraction lies between 0 and 256, so 256 - f fits its 9 bits as well. The interpolators can therefore take the words in bank order, with each axis' fraction complemented where that axis' index parity is odd. The pair word already puts its halves in blue order, so the two blue interpolations that read it keep the plain blue fraction. This removes the steering. If the stage then moves ahead of the memories as a register of about 39 bits, to keep the latency of 23 cycles, the lane loses about 200 scan flip-flops as well, about 25,000 um2 in all (3.5 points of utilization). The steering has 4.4 ns of slack into the corner register and the blue interpolation 1.3 ns behind it, so the two cannot simply share one stage.

The write queue is the same in all four lanes
  All lanes see the same writes and write in the same cycles (*Lukmanier-LUT interface*, sections Writing points and Write queue). Each lane's queue holds 8 entries of 44 bits, 357 flip-flops and 25,137 um2 synthesized, about 30,300 um2 with scan flip-flops (5.2% of the lane). Held once at the top, it would take about 4.2 points of utilization off each lane, at the cost of a port for dispatched writes of about 45 bits in place of today's 18, and a change to where ``cfg_busy`` is made.

Two output registers in a row
  ``u_lookup.u_dither.data`` (L19) feeds ``px_out_data`` (L20) directly, 30 bits each, with 7.8 ns of slack between them. Dropping one saves 30 scan flip-flops and a clock gate, about 2,000 um2, but shortens the latency to 22 cycles, which *Lukmanier-LUT interface* fixes at 23 and the requirement allows up to 24.

Configuration held twice
  The shadow registers (433 flip-flops) and the units' active copies (48 gains, 144 matrix coefficients and 237 curve bits, 429 flip-flops) each cost about 27,500 um2 as scan flip-flops. The interface's commit rule needs both, so this is not a proposal.

Data pipeline registers with slack to spare
  No stage of the data path has enough slack on both sides to be merged with its neighbour. The nearest are the interpolation result ``u_interpolate.level`` (3.9 ns of slack in, 5.1 ns out, 9.0 ns together against a period of 9.26 ns) and ``u_interpolate.red_base`` (7.6 and 3.9 ns), which holds the near green value for the red sum and so cannot go.

The widths of the interpolation and the front end were not judged against the numerics.

Other checks
------------

On run 16 the project's own checks were run as well: the equivalence proof of the routed lane against its RTL passed (``make equivalence-lane``), and so did the scan flush of its six chains (``make scan-flush-lane``) and the clock check. The top was rebuilt on run 16's lane views. It routes with no violation at 167,787 um2 of its own cells, sign-off's slack and electrical checks pass on it (setup +1.753 ns, hold +0.026 ns), and ``make flat-timing`` passes with +0.424 ns of setup and +0.032 ns of hold between registers.

Not run
-------

Sign-off's DRC, LVS, antenna, routing and the other checks of a whole run were not run on run 16's lane or on the top built on it. The shared tie nets run along the memories' pin rows, where only the router's own rule check has looked at them.

Decision
--------

Run 16 was not adopted, and its settings are not in the flow that the repository builds. Its gain of 7,541 um2 (1.8% on average over three seeds) is about the spread that the placement seed alone gives (6,800 um2), it costs 0.4 ns of sign-off setup slack, and its shared tie nets have had no sign-off DRC. The lane of run 12 keeps the settings of run 6. Run 16's three changes can be taken together with a change of the RTL, which needs the lane's whole sign-off again in any case.
