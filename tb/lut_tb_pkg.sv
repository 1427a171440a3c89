// Lukmanier-LUT pixel reference
package lut_tb_pkg;

  localparam int LATENCY = 23;
  localparam logic [7:0] NODE = 8'h01;
  localparam logic [31:0] ID_VALUE = 32'h4C55_0104;

  // ring fields
  localparam logic [3:0] OP_WRITE = 4'd1;
  localparam logic [3:0] OP_READ = 4'd2;
  localparam logic [1:0] ST_REQUEST = 2'd0;
  localparam logic [1:0] ST_DONE = 2'd1;
  localparam logic [1:0] ST_REFUSED = 2'd2;

  // ring addresses
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_STATUS = 16'h0001;
  localparam logic [15:0] ADDR_SCRATCH = 16'h0002;
  localparam logic [15:0] ADDR_LANE = 16'h1000;
  localparam logic [15:0] ADDR_TABLE = 16'h2000;

  // lane register addresses
  localparam int REG_GAIN = 12'h000;
  localparam int REG_MATRIX = 12'h010;
  localparam int REG_CURVE = 12'h020;
  localparam int REG_DITHER = 12'h040;
  localparam int REG_COMMIT = 12'h0FF;

  // register set slots: addresses 0x000 to 0x03F, then DITHER
  localparam int SLOTS = 65;

  localparam int LOG_CORRECTION [0:16] = '{0, 26, 46, 62, 74, 82, 86, 88, 87, 83, 77, 69, 59, 47, 33, 17, 0};

  function automatic logic [31:0] header(logic [3:0] op, logic [15:0] address); /*verilator no_inline_task*/
    return {NODE, op, ST_REQUEST, 2'b00, address};
  endfunction

  function automatic bit lane_register_defined(int address); /*verilator no_inline_task*/
    if (address <= 2) return 1;
    if (address >= 'h10 && address <= 'h18) return 1;
    for (int c = 0; c < 3; c++)
      if (address >= 'h20 + 8 * c && address <= 'h24 + 8 * c) return 1;
    return address == REG_DITHER;
  endfunction

  function automatic int register_slot(int address);
    return address == REG_DITHER ? 64 : address;
  endfunction

  function automatic logic [15:0] register_reset(int address); /*verilator no_inline_task*/
    if (address <= 2) return 16'h3C00;
    if (address == 'h10 || address == 'h14 || address == 'h18) return 16'h3C00;
    if (address >= 'h20 && address <= 'h34) begin
      case ((address - 'h20) % 8)
        0: return 16'h0400;
        1: return 16'h0800;
        2: return 16'h1C00;
        default: return 16'h0000;
      endcase
    end
    return 16'h0000;
  endfunction

  // dither
  function automatic logic [15:0] dither_seed(int lane);
    return 16'h2ACE ^ {lane[1:0], 14'b0};
  endfunction

  function automatic logic [15:0] dither_next(logic [15:0] s);
    return {s[14:0], s[15] ^ s[13] ^ s[12] ^ s[10]};
  endfunction

  // input classes
  function automatic logic [15:0] clean_pixel(logic [15:0] h);
    if (h[15] || h[14:10] == 5'd0) return 16'h0000;
    if (h[14:10] == 5'd31) return h[9:0] == 10'd0 ? 16'h7BFF : 16'h0000;
    return h;
  endfunction

  function automatic logic [15:0] clean_coefficient(logic [15:0] h);
    if (h[14:10] == 5'd0) return 16'h0000;
    if (h[14:10] == 5'd31) return h[9:0] == 10'd0 ? {h[15], 15'h7BFF} : 16'h0000;
    return h;
  endfunction

  // truncating product
  function automatic logic [15:0] fp_multiply(logic [15:0] a, logic [15:0] b); /*verilator no_inline_task*/
    int product;
    int exponent;
    logic [9:0] mantissa;
    logic sign;
    if (a[14:0] == 15'd0 || b[14:0] == 15'd0) return 16'h0000;
    product = (1024 + int'(a[9:0])) * (1024 + int'(b[9:0]));
    exponent = int'(a[14:10]) + int'(b[14:10]) - 15;
    if (product >= (1 << 21)) begin
      mantissa = product[20:11];
      exponent = exponent + 1;
    end else begin
      mantissa = product[19:10];
    end
    sign = a[15] ^ b[15];
    if (exponent >= 31) return {sign, 15'h7BFF};
    if (exponent <= 0) return 16'h0000;
    return {sign, exponent[4:0], mantissa};
  endfunction

  // exact three-term sum in units of 2^-24
  function automatic longint fp_units(logic [15:0] v); /*verilator no_inline_task*/
    longint magnitude;
    if (v[14:0] == 15'd0) return 0;
    magnitude = longint'(1024 + int'(v[9:0])) <<< (int'(v[14:10]) - 1);
    return v[15] ? -magnitude : magnitude;
  endfunction

  function automatic logic [15:0] fp_sum3(logic [15:0] a, logic [15:0] b, logic [15:0] c); /*verilator no_inline_task*/
    longint sum;
    longint magnitude;
    int lead;
    int exponent;
    logic [9:0] mantissa;
    sum = fp_units(a) + fp_units(b) + fp_units(c);
    if (sum == 0) return 16'h0000;
    magnitude = sum < 0 ? -sum : sum;
    lead = 0;
    for (int i = 0; i < 63; i++)
      if (magnitude[i]) lead = i;
    exponent = lead - 9;
    if (exponent >= 31) return {sum < 0, 15'h7BFF};
    if (exponent <= 0) return 16'h0000;
    mantissa = 10'(magnitude >> (lead - 10));
    return {sum < 0, exponent[4:0], mantissa};
  endfunction

  // log curve of one channel
  function automatic int log_code(logic [15:0] x, logic [15:0] log_slope, logic [15:0] log_offset,
                                  logic [15:0] toe_break, logic [15:0] toe_slope, logic [15:0] toe_offset); /*verilator no_inline_task*/
    longint code;
    if (!x[15] && x[14:0] != 15'd0 && x[14:0] >= toe_break[14:0]) begin
      int k;
      int t;
      int correction;
      longint l;
      k = int'(x[9:6]);
      t = int'(x[5:0]);
      correction = LOG_CORRECTION[k] + (((LOG_CORRECTION[k + 1] - LOG_CORRECTION[k]) * t) >>> 6);
      l = longint'((int'(x[14:10]) - 15) * 1024 + int'(x[9:0]) + correction);
      code = longint'($signed(log_offset)) + ((longint'(log_slope) * l) >>> 12);
    end else begin
      longint q;
      int exponent;
      exponent = int'(x[14:10]);
      if (x[14:0] == 15'd0) q = 0;
      else if (exponent >= 11) q = longint'(1024 + int'(x[9:0])) <<< (exponent - 11);
      else q = longint'(1024 + int'(x[9:0])) >>> (11 - exponent);
      if (q > 131071) q = 131071;
      if (x[15]) q = -q;
      code = longint'($signed(toe_offset)) + ((longint'(toe_slope) * q) >>> 10);
    end
    if (code < 0) return 0;
    if (code > 4095) return 4095;
    return int'(code);
  endfunction

  function automatic int cell_index(int code); /*verilator no_inline_task*/
    int index;
    index = code / 273;
    return index > 14 ? 14 : index;
  endfunction

  function automatic int cell_fraction(int code); /*verilator no_inline_task*/
    return ((code - 273 * cell_index(code)) * 3841) >>> 12;
  endfunction

  // front end: white balance, matrix and curve, as three codes {R, G, B}
  function automatic logic [35:0] pixel_codes(logic [47:0] pixel, logic [15:0] regs [SLOTS]); /*verilator no_inline_task*/
    logic [15:0] balanced [3];
    logic [15:0] mixed [3];
    logic [35:0] codes;
    for (int c = 0; c < 3; c++)
      balanced[c] = fp_multiply(clean_pixel(pixel[47 - 16 * c -: 16]), clean_pixel(regs[REG_GAIN + c]));
    for (int c = 0; c < 3; c++)
      mixed[c] = fp_sum3(fp_multiply(clean_coefficient(regs[REG_MATRIX + 3 * c]), balanced[0]),
                         fp_multiply(clean_coefficient(regs[REG_MATRIX + 3 * c + 1]), balanced[1]),
                         fp_multiply(clean_coefficient(regs[REG_MATRIX + 3 * c + 2]), balanced[2]));
    for (int c = 0; c < 3; c++) begin
      int base;
      base = REG_CURVE + 8 * c;
      codes[35 - 12 * c -: 12] = 12'(log_code(mixed[c], regs[base], regs[base + 1], regs[base + 2],
                                               regs[base + 3], regs[base + 4]));
    end
    return codes;
  endfunction

  // trilinear blend of the corners {dr, dg, db}, then dither and rounding
  function automatic logic [29:0] blend_pixel(logic [29:0] corners [8], int fraction [3], logic dither,
                                              logic [15:0] s); /*verilator no_inline_task*/
    logic [29:0] result;
    for (int channel = 0; channel < 3; channel++) begin
      int blue [4];
      int green [2];
      int y;
      int d;
      for (int pair = 0; pair < 4; pair++)
        blue[pair] = (int'(corners[2 * pair][29 - 10 * channel -: 10]) * (256 - fraction[2])
                      + int'(corners[2 * pair + 1][29 - 10 * channel -: 10]) * fraction[2]) >>> 4;
      for (int dr = 0; dr < 2; dr++)
        green[dr] = (blue[2 * dr] * (256 - fraction[1]) + blue[2 * dr + 1] * fraction[1]) >>> 8;
      y = (green[0] * (256 - fraction[0]) + green[1] * fraction[0]) >>> 8;
      d = dither ? int'(s[4 * channel +: 4]) : 8;
      result[29 - 10 * channel -: 10] = 10'((y + d) >>> 4);
    end
    return result;
  endfunction

  // FP16 inputs that land on grid point g under the probe curve (toe only, code = x * 2^14)
  function automatic logic [15:0] probe_value(int g); /*verilator no_inline_task*/
    int code;
    int exponent;
    if (g >= 15) return 16'h3800;
    code = 273 * g;
    if (code == 0) return 16'h0000;
    // odd codes above 2047 have no exact FP16, and code + 1 lands on the same grid point
    if (code >= 2048 && code % 2 == 1) code = code + 1;
    exponent = 0;
    while ((code >> exponent) >= 2048) exponent++;
    // value = code x 2^-14 = (1024 + m) x 2^(e - 25)
    begin
      int normalized;
      int shift;
      normalized = code >> exponent;
      shift = 0;
      while ((normalized << shift) < 1024) shift++;
      return {1'b0, 5'(11 + exponent - shift), 10'((normalized << shift) - 1024)};
    end
  endfunction

  function automatic logic [47:0] probe_pixel(int r, int g, int b); /*verilator no_inline_task*/
    return {probe_value(r), probe_value(g), probe_value(b)};
  endfunction

  // table addressing
  function automatic int point_index(int r, int g, int b); /*verilator no_inline_task*/
    return (r << 8) | (g << 4) | b;
  endfunction

  function automatic bit pair_point(int point); /*verilator no_inline_task*/
    return point[8] && point[4];
  endfunction

  // stimulus
  function automatic logic [15:0] random_fp16(); /*verilator no_inline_task*/
    int pick;
    pick = $urandom_range(99);
    if (pick < 70) return {1'b0, 5'($urandom_range(7, 23)), 10'($urandom)};
    if (pick < 80) return {1'b0, 5'($urandom_range(1, 30)), 10'($urandom)};
    if (pick < 85) return {1'b1, 15'($urandom)};
    if (pick < 88) return {1'b0, 5'd0, 10'($urandom)};
    if (pick < 91) return 16'h7C00;
    if (pick < 94) return {1'($urandom), 5'd31, 10'($urandom_range(1, 1023))};
    if (pick < 97) return 16'h0000;
    return 16'h7BFF;
  endfunction

  function automatic logic [191:0] random_data(); /*verilator no_inline_task*/
    logic [191:0] data;
    for (int i = 0; i < 12; i++) data[16 * i +: 16] = random_fp16();
    return data;
  endfunction

  function automatic logic [191:0] probe_data(int point0, int point1, int point2, int point3); /*verilator no_inline_task*/
    int points [4];
    logic [191:0] data;
    points = '{point0, point1, point2, point3};
    for (int lane = 0; lane < 4; lane++)
      data[48 * lane +: 48] = probe_pixel(points[lane] >> 8, (points[lane] >> 4) & 15, points[lane] & 15);
    return data;
  endfunction

endpackage
