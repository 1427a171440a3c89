Lukmanier-LUT interface
=======================

Lukmanier-LUT takes four scene-linear RGB pixels per clock cycle, log-encodes them and grades them through a 3D look-up table, and returns four 10-bit RGB pixels per cycle after a fixed latency. This document gives everything that can be seen at the block's ports and registers. A model or a testbench can be written from it alone.

Ports
-----

Top level (``lut_top``)
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Clock
     - Description
   * - ``clk_pix``
     - 1
     - in
     -
     - Pixel clock, 108 MHz
   * - ``clk_ring``
     - 1
     - in
     -
     - Control ring clock, 50 MHz, asynchronous to ``clk_pix``
   * - ``rst_pix_n``
     - 1
     - in
     - async
     - Pixel-domain reset, active low
   * - ``rst_ring_n``
     - 1
     - in
     - async
     - Ring-domain reset, active low
   * - ``s_axis_tdata``
     - 192
     - in
     - ``clk_pix``
     - Four input pixels. Pixel k is in bits [48k+47:48k] as {R, G, B}, each FP16, R in the top bits
   * - ``s_axis_tvalid``
     - 1
     - in
     - ``clk_pix``
     - Beat valid. There is no ``tready``, so every valid beat is taken
   * - ``s_axis_tuser``
     - 1
     - in
     - ``clk_pix``
     - First beat of a frame
   * - ``s_axis_tlast``
     - 1
     - in
     - ``clk_pix``
     - Last beat of a line
   * - ``m_axis_tdata``
     - 120
     - out
     - ``clk_pix``
     - Four output pixels. Pixel k is in bits [30k+29:30k] as {R, G, B}, 10 bits each
   * - ``m_axis_tvalid``, ``m_axis_tuser``, ``m_axis_tlast``
     - 1 each
     - out
     - ``clk_pix``
     - The input's sideband, delayed by the latency
   * - ``ring_in_valid``, ``ring_in_data``
     - 1, 32
     - in
     - ``clk_ring``
     - Control ring input
   * - ``ring_out_valid``, ``ring_out_data``
     - 1, 32
     - out
     - ``clk_ring``
     - Control ring output
   * - ``scan_en``
     - 1
     - in
     - static
     - Scan shift enable, 0 in functional mode
   * - ``test_mode``
     - 1
     - in
     - static
     - Test mode, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - 27 each
     - in, out
     - scan clock
     - Chains 0 to 23 are the lanes' (lane k has chains 6k to 6k+5), chain 24 is the top's ``clk_pix`` chain, and chains 25 and 26 are its ``clk_ring`` chains

The top level has a parameter ``LANES`` (default 4, range 2 to 4) and a parameter ``NODE`` (default 8'h01), the ring node number.

Lane (``lut_lane``)
~~~~~~~~~~~~~~~~~~~

Every lane port is registered inside the lane, in ``clk_pix``.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``clk_pix``, ``rst_pix_n``
     - 1 each
     - in
     - Clock, and a reset that is asserted and released synchronously to ``clk_pix`` by the top
   * - ``px_in_valid``, ``px_in_sof``, ``px_in_eol``
     - 1 each
     - in
     - Pixel valid, first pixel of a frame, last pixel of a line
   * - ``px_in_data``
     - 48
     - in
     - {R, G, B} as FP16
   * - ``px_out_valid``, ``px_out_sof``, ``px_out_eol``
     - 1 each
     - out
     - The input's sideband, delayed by the lane latency
   * - ``px_out_data``
     - 30
     - out
     - {R, G, B}, 10 bits each
   * - ``cfg_valid``, ``cfg_start``, ``cfg_data``
     - 1, 1, 16
     - in
     - Configuration write bus
   * - ``cfg_busy``
     - 1
     - out
     - The lane's write queue has fewer free entries than writes that can be in flight
   * - ``lane_id``
     - 2
     - in
     - Tied in the top to the lane number, seeds the dither sequence
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - 1, 6, 6
     - in, in, out
     - Scan. ``scan_out`` is 0 in the RTL and is driven by the chains after scan insertion

Pixel stream
------------

A beat is taken in every ``clk_pix`` cycle in which ``s_axis_tvalid`` is 1. Pixel k of the beat is processed by lane k, and all lanes work in lockstep. The result of a beat sampled at rising edge n of ``clk_pix`` is on ``m_axis_*`` for sampling at edge n + 23, with ``m_axis_tvalid`` 1 and ``tuser`` and ``tlast`` as they were at the input. The latency is 23 cycles for every beat, whatever the gaps between beats. In cycles without a result, ``m_axis_tvalid``, ``m_axis_tuser`` and ``m_axis_tlast`` are 0 and ``m_axis_tdata`` keeps its last value. After a pixel reset every ``m_axis_*`` output is 0.

With ``LANES`` below 4, pixels LANES to 3 of each beat are dropped, and their output fields are 0.

The block sustains one beat per cycle, which is 432 Mpixel/s at 108 MHz.

Pixel processing
----------------

Each pixel goes through the steps below. Every step is defined on integers, so that the result is exact to the bit. Shifts written ``>>`` round toward minus infinity (arithmetic shift).

Input classes
~~~~~~~~~~~~~

An FP16 value has a sign s, a 5-bit exponent e and a 10-bit mantissa m. A normal value (1 <= e <= 30) is (1024 + m) x 2^(e - 25). Input pixels and white-balance gains are reduced to a non-negative normal value or zero as follows.

.. list-table::
   :header-rows: 1

   * - Class
     - Value used
   * - Zero, either sign
     - 0
   * - Positive subnormal (e = 0, m != 0)
     - 0
   * - Any negative value, including negative subnormals and minus infinity
     - 0
   * - Plus infinity (0x7C00)
     - 65504 (0x7BFF)
   * - NaN (e = 31, m != 0), either sign
     - 0
   * - Positive normal
     - Unchanged

Matrix coefficients keep their sign. A NaN coefficient is 0, an infinite one is plus or minus 65504, and a subnormal one is 0.

Products
~~~~~~~~

A product of two normal FP16 values a and b is truncated to FP16. Let P = (1024 + m_a) x (1024 + m_b) and E = e_a + e_b - 15. If P >= 2^21, the mantissa is P[20:11] and E increases by 1. Otherwise the mantissa is P[19:10]. If E >= 31, the magnitude is 65504. If E <= 0, the result is 0. A product with a zero operand is 0. The sign of a product is the product of the signs, and a zero result is always +0.

White balance multiplies each channel by its gain: R' = R x GAIN_R, and so on.

Colour matrix
~~~~~~~~~~~~~

Each output channel is the sum of three products, for example R'' = M_RR x R' + M_RG x G' + M_RB x B'. The three products are formed as above and added exactly. Each product is taken as a signed integer in units of 2^-24, which is (1024 + m) x 2^(e - 1) for a normal value. The sum S is then converted back to FP16, truncated toward zero:

- If S = 0, the result is +0.
- Otherwise let p be the position of the leading one of abs(S), and E = p - 9. If E >= 31, the magnitude is 65504. If E <= 0, the result is +0. Otherwise the mantissa is abs(S)[p-1:p-10], and the sign is that of S.

White-balance and matrix results therefore never become infinite or NaN. A highlight that overflows is held at 65504.

Log curve
~~~~~~~~~

Each channel x of the matrix output is mapped to a 12-bit code with its own curve registers (LOG_SLOPE, LOG_OFFSET, TOE_BREAK, TOE_SLOPE, TOE_OFFSET). TOE_BREAK is read as an FP16 magnitude (bit 15 is ignored).

If x > 0 and x >= TOE_BREAK, the log segment applies. For x with exponent e and mantissa m:

- k = m[9:6], t = m[5:0]
- corr = C[k] + (((C[k+1] - C[k]) x t) >> 6)
- L = (e - 15) x 1024 + m + corr
- code = LOG_OFFSET + ((LOG_SLOPE x L) >> 12)

The correction table C, for k = 0 to 16, is round(1024 x (log2(1 + k/16) - k/16)):

.. list-table::
   :header-rows: 1

   * - k
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14
     - 15
     - 16
   * - C[k]
     - 0
     - 26
     - 46
     - 62
     - 74
     - 82
     - 86
     - 88
     - 87
     - 83
     - 77
     - 69
     - 59
     - 47
     - 33
     - 17
     - 0

L is log2(x) in units of 1/1024, within 1.7 units. Otherwise, for x <= 0 or x < TOE_BREAK, the linear toe applies:

- q = floor(abs(x) x 2^14), limited to 131071, with the sign of x
- code = TOE_OFFSET + ((TOE_SLOPE x q) >> 10)

LOG_SLOPE and TOE_SLOPE are unsigned 16-bit values, LOG_OFFSET and TOE_OFFSET are signed 16-bit values. In both segments the code is then limited to the range 0 to 4095.

Index and fraction
~~~~~~~~~~~~~~~~~~

The codes of R, G and B give the cell of the look-up table along the red, green and blue axes. For each code c:

- i = min(floor(c / 273), 14)
- rem = c - 273 x i
- f = (rem x 3841) >> 12

This scales the code by about 15/4095. The cell index i is 0 to 14 and the fraction f is 0 to 256, where 256 means exactly 1. Code 4095 gives i = 14 and f = 256, so the top code reaches grid point 15 exactly. Code 4094 gives i = 14 and f = 255.

Trilinear interpolation
~~~~~~~~~~~~~~~~~~~~~~~

The cell (i_r, i_g, i_b) has eight corners V[dr][dg][db] = T(i_r + dr, i_g + dg, i_b + db), where T is the table and dr, dg, db are 0 or 1. Each output channel uses the same corners and fractions with its own 10-bit table values:

- B[dr][dg] = (V[dr][dg][0] x (256 - f_b) + V[dr][dg][1] x f_b) >> 4
- G[dr] = (B[dr][0] x (256 - f_g) + B[dr][1] x f_g) >> 8
- Y = (G[0] x (256 - f_r) + G[1] x f_r) >> 8

Y is a 14-bit result with four fraction bits, at most 16368.

Dither and rounding
~~~~~~~~~~~~~~~~~~~

The output is (Y + d) >> 4, which never exceeds 1023. With dither off (DITHER bit 0 is 0), d = 8 for every channel, which rounds to nearest. With dither on, d comes from a 16-bit shift register s of the lane: d = s[3:0] for R, s[7:4] for G and s[11:8] for B.

The first pixel of a frame (``tuser`` 1) uses s = SEED, and every later pixel of the lane uses the next state, s' = {s[14:0], s[15] ^ s[13] ^ s[12] ^ s[10]}. SEED is 16'h2ACE ^ {lane_id, 14'b0}, so lane 0 starts at 16'h2ACE and lane 3 at 16'hEACE. After reset, the register holds SEED, so the first pixel after reset uses SEED whether or not it starts a frame. The register steps only on pixels, never in empty cycles, and it steps whatever the state of the DITHER bit.

Look-up table
-------------

The table holds 16 x 16 x 16 points T(r, g, b), each three 10-bit values {R, G, B}. It is written point by point and cannot be read back. It is not cleared by reset, and its contents after power-up are unknown.

Organization
~~~~~~~~~~~~

Point (r, g, b) lies in bank p = {r[0], g[0], b[0]}, so the eight corners of a cell are in eight different banks and are read in one cycle.

- Banks 0 to 5 are 512 x 32 memories. The point is at word {r[3:1], g[3:1], b[3:1]}.
- Banks 6 and 7 (r and g odd) share one 1024 x 64 memory. Its word {r[3:1], g[3:1], b0}, for b0 = 0 to 14, holds the pair of points at blue b0 (lower half, bits [31:0]) and b0 + 1 (upper half, bits [63:32]) of that column. Words with b0 = 15 are not used.

A point occupies bits [29:0] of its word or half-word as {R, G, B}, with R in bits [29:20]. Bits [31:30] are written as 0.

A cell reads its one odd-odd corner pair from word {(i_r + dr)[3:1], (i_g + dg)[3:1], i_b}, where dr and dg are the offsets that make both indices odd. The lower half is always the corner at blue i_b and the upper half the corner at i_b + 1, so this word is steered by the cell's red and green parity alone. The other six corners come from banks 0 to 5, one each, steered by the parity of all three indices.

Writing points
~~~~~~~~~~~~~~

A point in banks 0 to 5 takes one memory write. A point with r and g odd is held twice: as the lower half of word b (for b <= 14) and as the upper half of word b - 1 (for b >= 1). It takes two writes, the lower half first, or one write for b = 0 or b = 15.

The memories are single-ported, so a write can only use a cycle in which the lane reads no pixel. Such a cycle is an idle slot: a cycle in which no pixel is at the lane's bank-address stage. A write waiting at the head of the lane's queue takes the first idle slot, and the second half of a pair write takes the next idle slot after that. A later write can take an idle slot from the second cycle after the last slot of the write ahead of it. With no video and no write ahead of it, a write takes its slot within 15 ``clk_pix`` cycles after the header of its done answer leaves on ``ring_out_*``, and the second half of a pair write takes the cycle after. Since all lanes see the same beats and the same pixels, all lanes write in the same cycles.

A write changes the output from the first pixel that reads after its slot. Between the two halves of a pair write, a cell that reads the lower copy sees the new value and a cell that reads the upper copy sees the old one. A table that must change between frames is therefore written during vertical blanking. At UHD 50p the blanking has up to 86,400 idle cycles (800 us), and a full table at the ring's packet rate takes 4,096 x 40 ns = 164 us.

Configuration
-------------

Every setting of the lanes is written over the ring into the top, which passes it through a 16-entry asynchronous FIFO into the pixel domain and broadcasts it to all lanes over the configuration bus.

Configuration bus
~~~~~~~~~~~~~~~~~

A write is three beats with ``cfg_valid`` 1: an address beat marked by ``cfg_start``, then the data bits [31:16], then the data bits [15:0]. The top sends them in consecutive cycles, and a lane also accepts cycles with ``cfg_valid`` 0 between them. The address beat is {3'b000, T, A[11:0]}, where T = 1 addresses table point A = {r, g, b} and T = 0 addresses lane register A. A table write carries {2'b00, R, G, B} as its data. A register write uses data bits [15:0]. If ``cfg_start`` appears before the three beats are complete, the incomplete write is dropped and a new one begins.

The top starts a new write only when it holds one in the FIFO, has finished the beats of the previous one, and sees ``cfg_busy`` 0 from every lane.

Write queue
~~~~~~~~~~~

Each lane keeps an in-order queue of 8 writes. ``cfg_busy`` is 1 while 3 or more entries are in use. That leaves room for every write that the top can have started before it sees ``cfg_busy``, so the queue never overflows, and table writes keep streaming at the ring's rate during blanking. The writes are applied in order, one at a time, from the head of the queue:

- A register write is applied to the shadow registers in the cycle after it reaches the head, unless a commit is armed or still travelling down the pipeline (see below), in which case it waits.
- A table write waits for idle slots as described above.
- A commit write arms the commit and leaves the queue.

With continuous video and no idle slot, a table write waits at the head and holds every write behind it. The FIFO then fills and the ring refuses further writes until blanking.

Commit
~~~~~~

Lane registers are written into shadow registers. A commit write arms a copy of all shadow registers into the active registers, which the pixel pipeline uses. The copy takes effect with the first pixel of a frame (``tuser`` 1) that enters the lane after the commit was armed: that pixel and every later one use the new settings, and every earlier pixel uses the old ones. Configuration therefore never changes inside a frame. From the cycle the commit is armed until the frame's first pixel has passed every pipeline stage (at most 24 cycles after the frame start), register writes wait at the head of the queue, and so do the writes behind them. Send register writes for the next frame after that frame has started. A commit whose data word the node samples at least 14 ``clk_pix`` cycles before the first beat of a frame is sampled, with no write ahead of it, takes effect at that frame. A commit closer to the frame start takes effect either at that frame or at the next one. In both cases each frame uses one set of settings.

Lane registers
~~~~~~~~~~~~~~

Every lane register is 16 bits wide. An FP16 register holds the value's bit pattern. The ring addresses lane register A at 0x1000 + A.

.. list-table::
   :header-rows: 1

   * - Address A
     - Name
     - Reset
     - Description
   * - 0x000, 0x001, 0x002
     - GAIN_R, GAIN_G, GAIN_B
     - 0x3C00
     - White-balance gains, FP16
   * - 0x010 to 0x018
     - M_RR, M_RG, M_RB, M_GR, M_GG, M_GB, M_BR, M_BG, M_BB
     - identity (0x3C00 on the diagonal, 0x0000 elsewhere)
     - Colour matrix, FP16, row by row. M_RG weighs G' in R''
   * - 0x020 + 8c
     - LOG_SLOPE[c]
     - 0x0400
     - Log slope of channel c (0 red, 1 green, 2 blue), unsigned
   * - 0x021 + 8c
     - LOG_OFFSET[c]
     - 0x0800
     - Log offset, signed
   * - 0x022 + 8c
     - TOE_BREAK[c]
     - 0x1C00
     - Toe break point, FP16 magnitude (2^-8 at reset)
   * - 0x023 + 8c
     - TOE_SLOPE[c]
     - 0x0000
     - Toe slope, unsigned
   * - 0x024 + 8c
     - TOE_OFFSET[c]
     - 0x0000
     - Toe offset, signed
   * - 0x040
     - DITHER
     - 0x0000
     - Bit 0 turns dither on. Bits 15:1 are read as 0
   * - 0x0FF
     - COMMIT
     -
     - Write only. Any data arms the commit

With the reset values, the curve maps 2^-8 to code 0 and 2^8 to code 4096 (limited to 4095), 256 codes per stop, and every value below 2^-8 to code 0. A lane ignores a write to any other register address.

Control ring
------------

The ring is a 32-bit daisy chain in the ``clk_ring`` domain. The block is one node on it, with the node number ``NODE``.

Packets
~~~~~~~

A packet is two consecutive valid words: a header and a data word. The first valid word after a cycle with ``ring_in_valid`` 0 is a header, and words then alternate between header and data for as long as ``ring_in_valid`` stays 1. A header whose data word does not follow is forwarded and not performed. Packets can follow each other without gaps, one every two cycles (40 ns). A run of valid words between two gaps is a burst, and the host starts every burst with a header.

.. list-table:: Header word
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 31:24
     - NODE
     - Target node number
   * - 23:20
     - OP
     - 1 write, 2 read. Other codes are forwarded and not performed
   * - 19:18
     - STATUS
     - 0 request, 1 done, 2 refused
   * - 17:16
     -
     - Reserved, forwarded unchanged
   * - 15:0
     - ADDRESS
     - Register or table address

Node behaviour
~~~~~~~~~~~~~~

A word that the node samples on ``ring_in_*`` at edge n, valid or not, is on ``ring_out_valid`` and ``ring_out_data`` for sampling at edge n + 3, unless the node enters reset before edge n + 2. The node performs a packet whose NODE equals its number, whose OP is 1 or 2 and whose STATUS is 0. It then sets STATUS to 1 (done) or 2 (refused) in the forwarded header and, for a read that is done, replaces the data word with the value read. A refused read keeps its data word. All other words are forwarded unchanged, so a packet that has been performed is never performed again.

A node that leaves reset cannot tell a header from a data word, because the host may be in the middle of a burst. After a reset of the ring domain, the node therefore takes a valid word only if it has sampled ``ring_in_valid`` at 0 at an earlier ``clk_ring`` edge and has taken every valid word since. The edge that shows the gap may be the last edge of the reset, which is the second rising edge after ``rst_ring_n`` rises (see Ring reset). A valid word that is not taken is neither performed nor forwarded. It leaves with ``ring_out_valid`` 0, and its bits still appear on ``ring_out_data``. A burst that is still running when the node leaves reset is thus dropped whole, the nodes after this one see a gap in its place and stay aligned, and the node takes part again from the first word after the next gap, which is a header. The host learns of the loss because the dropped packets never return and RING_RESET is set in STATUS, and it sends them again.

As an example, the host streams packets back to back and ``rst_ring_n`` rises so that the second edge after release samples the header H1 of a packet and the third edge samples its data word D1. The node does not take D1, although it is the first word that it could take, because H1 was valid. If D1 were taken as a header, its bits 31:24 could equal NODE and give a false write, and every later packet of the burst would be misread. D1 and the rest of the burst leave with ``ring_out_valid`` 0. Had ``ring_in_valid`` been 0 at the second edge and H1 been sampled at the third, the packet would have been performed.

Address map
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - ADDRESS
     - Register
     - Access
     - Reset
     - Description
   * - 0x0000
     - ID
     - read
     - {16'h4C55, 8'h01, LANES}
     - Block identity, version and lane count
   * - 0x0001
     - STATUS
     - read
     - see below
     - Status, sticky bits cleared by the read
   * - 0x0002
     - SCRATCH
     - read, write
     - 0x00000000
     - Free for the host
   * - 0x1000 + A
     - lane register A
     - read, write
     - as in the lanes
     - A write goes to every lane. A read returns the copy held in the top
   * - 0x2000 + {r, g, b}
     - table point
     - write
     -
     - Data bits [29:0] are {R, G, B}

.. list-table:: STATUS
   :header-rows: 1

   * - Bits
     - Name
     - Description
   * - 0
     - PIX_RESET
     - Sticky. Set when the pixel domain has been reset, which reset every lane register and the copy. Reads 1 after the first reset. Held at 1 while the pixel domain is in reset, so a read during the reset does not clear it. The first read after ``rst_pix_n`` falls can still return the old value, with PIX_READY 0
   * - 1
     - RING_RESET
     - Sticky. Set by a ring-domain reset, which reset the copy and emptied the FIFO but left the lanes' registers as they were. Reads 1 after reset
   * - 2
     - FIFO_EMPTY
     - The write FIFO is empty, as seen from the ring side
   * - 3
     - FIFO_FULL
     - The write FIFO is full
   * - 4
     - PIX_READY
     - The pixel side is out of reset and the FIFO takes writes
   * - 20:16
     - FIFO_LEVEL
     - Writes in the FIFO, 0 to 16, as seen from the ring side
   * - others
     -
     - 0

A read of STATUS returns the bits and clears PIX_RESET and RING_RESET, unless the event that sets a bit happens in the same cycle, in which case the bit stays set. A read that the node has performed clears them even when its answer is lost on the ring.

Outcomes
~~~~~~~~

The node answers each request as follows.

.. list-table::
   :header-rows: 1

   * - Request
     - Done when
     - Refused when
   * - Read ID, STATUS or SCRATCH
     - always
     -
   * - Write SCRATCH
     - always
     -
   * - Write ID or STATUS
     -
     - always
   * - Write lane register (defined address, COMMIT included)
     - the write enters the FIFO
     - the FIFO is full or not ready (PIX_READY 0)
   * - Read lane register (defined address, COMMIT excluded)
     - always, with the copy's value in bits [15:0] and 0 in bits [31:16]
     -
   * - Write table point
     - the write enters the FIFO
     - the FIFO is full or not ready
   * - Read table point, any undefined address or lane register, a read of COMMIT
     -
     - always

The copy of a lane register is updated when its write is done, so a read returns the new value at once, although the lanes apply it later. The copy holds the shadow value, not the active one. Writes take effect in the lanes in the order in which they were done. A register write can therefore wait behind a table write until an idle slot.

Resets
------

The two resets are independent. Each port is asynchronous, and a synchronizer in the reset's own clock takes it into the block, so that the domain enters and leaves reset on its clock's edges. A port edge inside the setup and hold window of a clock edge can count as before or after that clock edge in the edge counts below. The block is rated at 108 MHz on ``clk_pix`` and 50 MHz on ``clk_ring``. Either clock may stop while both resets are high, and the block loses nothing: writes wait in the FIFO, or are refused once it is full. Both clocks must run while either reset is asserted, and each reset must be held low for at least 320 ns (16 ``clk_ring`` cycles, 34.6 ``clk_pix`` cycles). That time covers the synchronizers of both domains and the sequence that empties the FIFO from both sides.

Pixel reset
~~~~~~~~~~~

No beat sampled after ``rst_pix_n`` falls is processed. Results already in the pipeline can still come out at the first and second rising edges of ``clk_pix`` after the fall. At the third edge every ``m_axis_*`` output, ``m_axis_tdata`` included, changes to 0, and it stays 0 until the first result after the reset. The ring refuses every write that needs the FIFO whose data word it samples after the fall, and every STATUS read whose data word it samples after the fall returns PIX_READY 0. The lanes enter reset together, two or three ``clk_pix`` cycles after the port falls, synchronously to ``clk_pix``, so a memory access in progress is never cut short. Every pipeline stage is emptied and every lane register, shadow and active, returns to its reset value. The table keeps its contents. Writes still in the FIFO or in the lanes' queues are lost. A pair write that the reset finds between its halves keeps only its lower copy new. In the ring domain the copy of the lane registers returns to its reset values and PIX_RESET is set, so the copy agrees with the lanes again.

The first beat that is processed after a pixel reset is the one sampled at the third rising edge of ``clk_pix`` after ``rst_pix_n`` rises. Earlier beats are dropped. The ring takes writes again (PIX_READY 1) for every request whose data word it samples at the third rising edge of ``clk_ring`` after ``rst_pix_n`` rises or later.

Ring reset
~~~~~~~~~~

The node forwards and performs words as usual up to the second rising edge of ``clk_ring`` after ``rst_ring_n`` falls, and enters reset just after it. At the third edge ``ring_out_valid`` and ``ring_out_data`` change to 0, and from then on ring words are dropped, not forwarded. A packet that the reset cuts is lost, and the nodes after this one see its header alone, which they forward without performing it. The copy of the lane registers and SCRATCH return to their reset values, RING_RESET is set, and the FIFO is emptied. The lanes keep their registers, their table and their queues, and video continues without a break. Writes in the FIFO are lost. The host sees RING_RESET and rewrites the lane registers, then COMMIT, so that the copy and the lanes agree again.

Words sampled at the first and second rising edges of ``clk_ring`` after ``rst_ring_n`` rises are dropped, and in their place ``ring_out_valid`` and ``ring_out_data`` are 0 for sampling at the fourth and fifth edges. From the third edge on, the node takes words as Node behaviour describes, so the earliest packet that is performed has its header at the third edge and ``ring_in_valid`` 0 at the second. A host that keeps the ring idle until the release and sends its first packet at the third edge or later never loses it. After a ring reset alone, the FIFO takes writes from the first packet that the node performs.

The FIFO under reset
~~~~~~~~~~~~~~~~~~~~

A reset of either domain only discards whole writes. The domain that is not in reset learns of the other's reset through a synchronizer, stops pushing or popping first, and only then are both FIFO pointers cleared, each side synchronously in its own clock. The FIFO storage has no reset. A write that the pixel side has started to broadcast is always broadcast whole, and a write is never taken from an entry that is being cleared.

Test
----

In functional mode ``scan_en`` and ``test_mode`` are 0. With ``test_mode`` 1, the reset synchronizers are bypassed and each reset port drives its domain's flip-flops directly. In shift mode ``scan_en`` and ``test_mode`` are 1, both clock ports carry the 25 MHz scan clock, and the resets are held inactive. Each chain contains flip-flops of one clock domain only and at most 1,000 of them. Clock gates are transparent while ``scan_en`` is 1.

Outcomes where requests meet
----------------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - A table write and a pixel read of the same point
     - The write takes an idle slot. Pixels read before the slot see the old value and pixels read after it the new one
   * - The two halves of one pair write
     - Between the two slots, the lower copy is new and the upper copy is old
   * - Two writes to the same point
     - Applied in the order in which they were done. The later one wins
   * - Writes to the two points of one pair word, (r, g, b) and (r, g, b + 1)
     - Each changes only its own half, by the write mask, so both take effect
   * - A register write and a table write
     - Applied in the order done. The register write can wait behind the table write
   * - A commit near a frame start
     - Takes effect at that frame or the next, never inside a frame
   * - A register write after a commit
     - Waits until the commit has reached every pipeline stage, then goes to the shadow registers
   * - A write while the FIFO is full, or while the pixel domain is in reset
     - Refused. Nothing changes, and the copy is not updated
   * - A ring read of a lane register just written
     - Returns the new value, although the lanes may not have applied it yet
   * - A STATUS read and a reset event in the same cycle
     - The sticky bit stays set
   * - A write done just before a pixel reset
     - Lost. PIX_RESET is set
   * - A ring reset during a table write that is waiting for an idle slot
     - The lanes keep that write and apply it. The writes still in the FIFO are lost
   * - A ring reset that ends inside a burst
     - The rest of the burst is dropped and not forwarded, as Node behaviour describes. RING_RESET is set, and the host sends the lost packets again
