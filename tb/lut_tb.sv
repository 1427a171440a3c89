// Lukmanier-LUT top-level testbench
`timescale 1ns / 1ps

module lut_tb;

  // Loops start from a variable, so that the simulator does not unroll them and copy the inlined
  // tasks in their bodies many times over.
  int loop_base = 0;

  import lut_tb_pkg::*;

  localparam int MAX_SETS = 512;
  localparam int MAX_RING_WORDS = 16384;
  localparam int MAX_BEATS = 131072;
  localparam int READY_MARGIN = 100;
  localparam int DRAIN_CYCLES = 200;

  // ports
  logic clk_pix = 1'b0;
  logic clk_ring = 1'b0;
  logic rst_pix_n = 1'b1;
  logic rst_ring_n = 1'b1;
  logic [191:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tuser = 1'b0;
  logic s_axis_tlast = 1'b0;
  wire [119:0] m_axis_tdata;
  wire m_axis_tvalid;
  wire m_axis_tuser;
  wire m_axis_tlast;
  logic ring_in_valid = 1'b0;
  logic [31:0] ring_in_data = '0;
  wire ring_out_valid;
  wire [31:0] ring_out_data;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [25:0] scan_in = '0;
  wire [25:0] scan_out;

  lut_top dut (
    .clk_pix(clk_pix),
    .clk_ring(clk_ring),
    .rst_pix_n(rst_pix_n),
    .rst_ring_n(rst_ring_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tlast(s_axis_tlast),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tlast(m_axis_tlast),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks
  real pix_period = 9.259;
  real ring_period = 20.0;
  realtime pix_edge_time = 0.0;
  realtime ring_edge_time = 0.0;
  longint pix_edge = 0;
  longint ring_edge = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", pix_period)) pix_period = 9.259;
    #1.3;
    forever begin
      clk_pix = 1'b1;
      #(pix_period / 2.0);
      clk_pix = 1'b0;
      #(pix_period / 2.0);
    end
  end

  initial begin
    #7.1;
    forever begin
      clk_ring = 1'b1;
      #(ring_period / 2.0);
      clk_ring = 1'b0;
      #(ring_period / 2.0);
    end
  end

  // A process woken by a rising edge reads the index of that edge, because the count moves in the NBA region.
  always @(posedge clk_pix) begin
    pix_edge <= pix_edge + 1;
    pix_edge_time = $realtime;
  end

  always @(posedge clk_ring) begin
    ring_edge <= ring_edge + 1;
    ring_edge_time = $realtime;
  end

  // failures
  string test_name = "workload";
  int errors = 0;

  task automatic fail(string message);
    errors++;
    $display("%t ERROR %s", $realtime, message);
  endtask

  // output edges
  // Each output change must fall in the time step of a rising edge of its own clock, so that the
  // next block samples a whole word or none. This holds in zero-delay simulation only.
  // Only the first three changes off an edge fail at once, so that the other checks of a run still
  // report, and finish_run fails the rest together.
  longint ring_out_changes = 0;
  longint m_axis_changes = 0;
  int off_edge_changes = 0;

  always @(ring_out_valid or ring_out_data) begin
    ring_out_changes++;
    if ($realtime != ring_edge_time) begin
      off_edge_changes++;
      if (off_edge_changes <= 3)
        fail($sformatf("ring_out changed to %b %h at %0.3f ns after the last clk_ring edge", ring_out_valid,
                       ring_out_data, $realtime - ring_edge_time));
    end
  end

  always @(m_axis_tvalid or m_axis_tuser or m_axis_tlast or m_axis_tdata) begin
    m_axis_changes++;
    if ($realtime != pix_edge_time) begin
      off_edge_changes++;
      if (off_edge_changes <= 3)
        fail($sformatf("m_axis changed to %b%b%b %h at %0.3f ns after the last clk_pix edge", m_axis_tvalid,
                       m_axis_tuser, m_axis_tlast, m_axis_tdata, $realtime - pix_edge_time));
    end
  end

  task automatic check(bit condition, string message);
    if (!condition) fail(message);
  endtask

  task automatic finish_run();
    if (off_edge_changes > 3) begin
      errors++;
      $display("%t ERROR %0d output changes off a clock edge in all", $realtime, off_edge_changes);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors in %s)", errors, test_name);
      $error("bench failed");
    end
    $finish;
  endtask

  // model: register sets, shadow and copy
  logic [15:0] register_sets [MAX_SETS][SLOTS];
  int set_count = 0;
  int current_set = 0;
  logic [15:0] shadow [SLOTS];
  logic [15:0] copy [SLOTS];
  logic [31:0] scratch_model = '0;

  function automatic int snapshot_shadow();
    int index;
    index = set_count % MAX_SETS;
    for (int i = loop_base; i < SLOTS; i++) register_sets[index][i] = shadow[i];
    set_count++;
    return index;
  endfunction

  function automatic void reset_lane_registers();
    for (int a = loop_base; a < SLOTS; a++) shadow[a] = register_reset(a == 64 ? REG_DITHER : a);
    current_set = snapshot_shadow();
  endfunction

  function automatic void reset_copy();
    for (int a = loop_base; a < SLOTS; a++) copy[a] = register_reset(a == 64 ? REG_DITHER : a);
  endfunction

  // model: table, with the second copy of odd-odd points in table_upper
  logic [29:0] table_lower [4096];
  logic [29:0] table_upper [4096];
  int alternative_point = -1;
  logic [29:0] alternative_value = '0;

  // model: the lanes' write queues, in the order the writes were done
  typedef enum int {ITEM_TABLE, ITEM_COMMIT, ITEM_REGISTER} item_kind_t;
  item_kind_t queue_kind [$];
  int queue_point [$];
  logic [29:0] queue_value [$];
  longint queue_ready [$];
  bit pair_half_applied = 0;
  bit commit_armed = 0;
  bit commit_uncertain = 0;
  logic [15:0] dither_state [4];

  function automatic void apply_table_slot();
    int point;
    int b;
    point = queue_point[0];
    b = point & 15;
    if (pair_point(point) && b != 0 && b != 15) begin
      if (!pair_half_applied) begin
        table_lower[point] = queue_value[0];
        pair_half_applied = 1;
        return;
      end
      table_upper[point] = queue_value[0];
      pair_half_applied = 0;
    end else if (pair_point(point) && b == 15) begin
      table_upper[point] = queue_value[0];
    end else begin
      table_lower[point] = queue_value[0];
      table_upper[point] = queue_value[0];
    end
    void'(queue_kind.pop_front());
    void'(queue_point.pop_front());
    void'(queue_value.pop_front());
    void'(queue_ready.pop_front());
  endfunction

  function automatic void arm_commits(longint edge_index);
    while (queue_kind.size() != 0 && queue_kind[0] == ITEM_COMMIT && queue_ready[0] <= edge_index) begin
      commit_armed = 1;
      void'(queue_kind.pop_front());
      void'(queue_point.pop_front());
      void'(queue_value.pop_front());
      void'(queue_ready.pop_front());
    end
  endfunction

  // A register write behind a commit waits until the commit has been taken by a frame start.
  function automatic void apply_registers();
    while (queue_kind.size() != 0 && queue_kind[0] == ITEM_REGISTER && !commit_armed) begin
      shadow[queue_point[0]] = 16'(queue_value[0]);
      void'(queue_kind.pop_front());
      void'(queue_point.pop_front());
      void'(queue_value.pop_front());
      void'(queue_ready.pop_front());
    end
  endfunction

  function automatic bit commit_pending();
    if (commit_armed) return 1;
    foreach (queue_kind[i]) if (queue_kind[i] == ITEM_COMMIT) return 1;
    return 0;
  endfunction

  // Call only after the lanes have had time to apply every write, in blanking. Writes behind an
  // armed commit stay queued until a frame start.
  function automatic void drain_model();
    while (queue_kind.size() != 0) begin
      if (queue_kind[0] == ITEM_COMMIT) begin
        queue_ready[0] = 0;
        arm_commits(0);
      end else if (queue_kind[0] == ITEM_REGISTER) begin
        if (commit_armed) break;
        apply_registers();
      end else begin
        apply_table_slot();
      end
    end
  endfunction

  function automatic void clear_lane_queues();
    queue_kind.delete();
    queue_point.delete();
    queue_value.delete();
    queue_ready.delete();
    pair_half_applied = 0;
    commit_armed = 0;
    commit_uncertain = 0;
  endfunction

  function automatic void note_write_done(logic [15:0] address, logic [31:0] data);
    if (address == ADDR_SCRATCH) begin
      scratch_model = data;
    end else if (address >= ADDR_LANE && address < ADDR_TABLE) begin
      int register;
      register = int'(address - ADDR_LANE);
      if (register == REG_COMMIT) begin
        queue_kind.push_back(ITEM_COMMIT);
        queue_point.push_back(0);
        queue_value.push_back('0);
        queue_ready.push_back(pix_edge + READY_MARGIN);
      end else if (lane_register_defined(register)) begin
        logic [15:0] value;
        value = register == REG_DITHER ? {15'd0, data[0]} : data[15:0];
        copy[register_slot(register)] = value;
        if (commit_pending()) begin
          queue_kind.push_back(ITEM_REGISTER);
          queue_point.push_back(register_slot(register));
          queue_value.push_back({14'd0, value});
          queue_ready.push_back(pix_edge);
        end else begin
          shadow[register_slot(register)] = value;
        end
      end
    end else if (address >= ADDR_TABLE && address < ADDR_TABLE + 16'h1000) begin
      queue_kind.push_back(ITEM_TABLE);
      queue_point.push_back(int'(address - ADDR_TABLE));
      queue_value.push_back(data[29:0]);
      queue_ready.push_back(pix_edge + READY_MARGIN);
    end
  endfunction

  // reference pixel
  function automatic logic [29:0] corner_value(int r, int g, int b_low, int db, int variant);
    int point;
    bit upper;
    logic [29:0] value;
    if (r % 2 == 1 && g % 2 == 1) begin
      point = point_index(r, g, b_low + db);
      upper = db == 1;
    end else begin
      point = point_index(r, g, b_low + db);
      upper = 0;
    end
    value = upper ? table_upper[point] : table_lower[point];
    if (variant >= 2 && point == alternative_point && (!upper || variant == 2)) value = alternative_value;
    return value;
  endfunction

  function automatic logic [29:0] reference_pixel(logic [47:0] pixel, int set, logic [15:0] s, int variant);
    logic [35:0] codes;
    int index [3];
    int fraction [3];
    logic [29:0] corners [8];
    codes = pixel_codes(pixel, register_sets[set]);
    for (int axis = loop_base; axis < 3; axis++) begin
      index[axis] = cell_index(int'(codes[35 - 12 * axis -: 12]));
      fraction[axis] = cell_fraction(int'(codes[35 - 12 * axis -: 12]));
    end
    for (int corner = loop_base; corner < 8; corner++)
      corners[corner] = corner_value(index[0] + corner / 4, index[1] + (corner / 2) % 2, index[2], corner % 2, variant);
    return blend_pixel(corners, fraction, register_sets[set][64][0], s);
  endfunction

  // expected beats, formed when the input is sampled
  longint expect_stamp [$];
  logic [4 * 122 - 1:0] expect_value [$];
  logic [3:0] expect_mask [$];
  int expect_group [$];
  logic [3:0] group_mask [int];
  logic [3:0] variant_mask = 4'b0001;
  int variant_group = -1;
  longint frame_count = 0;

  // case files
  localparam int MAX_SEGMENTS = 32;
  logic [31:0] case_lengths [4 + 2 * MAX_SEGMENTS];
  logic [31:0] case_ring [MAX_RING_WORDS];
  logic [207:0] case_in [MAX_BEATS];
  logic [127:0] case_out [MAX_BEATS];
  bit use_case_output = 0;
  bit cross_check = 0;
  int case_output_index = 0;
  int cross_check_mismatches = 0;

  // input sampler
  longint pix_accept_edge = 0;
  longint beats_accepted = 0;
  longint beats_dropped = 0;
  int set_alternative = -1;

  // Reset the model at release, after the ring side has seen the reset and the last writes were lost.
  always @(posedge rst_pix_n) begin
    pix_accept_edge = pix_edge + 2;
    clear_lane_queues();
    reset_lane_registers();
    reset_copy();
    set_alternative = -1;
    for (int lane = loop_base; lane < 4; lane++) dither_state[lane] = dither_seed(lane);
  end

  always @(posedge clk_pix) begin
    if (rst_pix_n !== 1'b1 || pix_edge < pix_accept_edge) begin
      if (s_axis_tvalid === 1'b1) beats_dropped++;
    end else begin
      arm_commits(pix_edge);
      apply_registers();
      if (s_axis_tvalid !== 1'b1) begin
        if (queue_kind.size() != 0 && queue_kind[0] == ITEM_TABLE && queue_ready[0] <= pix_edge)
          apply_table_slot();
      end else begin
        logic [4 * 122 - 1:0] value;
        logic [3:0] mask;
        int group;
        int set_b;
        mask = variant_mask;
        group = variant_group;
        set_b = current_set;
        if (s_axis_tuser === 1'b1) begin
          frame_count++;
          if (set_alternative >= 0) begin
            current_set = set_alternative;
            set_alternative = -1;
          end
          if (commit_uncertain) begin
            set_alternative = snapshot_shadow();
            commit_uncertain = 0;
            commit_armed = 0;
          end else if (commit_armed) begin
            current_set = snapshot_shadow();
            commit_armed = 0;
          end
          set_b = current_set;
        end
        if (set_alternative >= 0) begin
          set_b = set_alternative;
          mask = 4'b0011;
          group = 1000000 + int'(frame_count);
        end
        value = '0;
        for (int lane = loop_base; lane < 4; lane++) begin
          logic [15:0] s;
          s = s_axis_tuser === 1'b1 ? dither_seed(lane) : dither_state[lane];
          dither_state[lane] = dither_next(s);
          if (!use_case_output || cross_check)
            for (int variant = loop_base; variant < 4; variant++)
              if (mask[variant])
                value[122 * variant + 30 * lane +: 30] =
                  reference_pixel(s_axis_tdata[48 * lane +: 48], variant == 1 ? set_b : current_set, s, variant);
        end
        for (int variant = loop_base; variant < 4; variant++)
          value[122 * variant + 120 +: 2] = {s_axis_tlast, s_axis_tuser};
        if (use_case_output) begin
          if (cross_check && value[121:0] !== case_out[case_output_index][121:0]) begin
            cross_check_mismatches++;
            if (cross_check_mismatches <= 5)
              $display("cross-check: beat %0d reference %h case %h", case_output_index, value[121:0],
                       case_out[case_output_index][121:0]);
          end
          value[121:0] = case_out[case_output_index][121:0];
          mask = 4'b0001;
          case_output_index++;
        end
        expect_stamp.push_back(pix_edge);
        expect_value.push_back(value);
        expect_mask.push_back(mask);
        expect_group.push_back(group);
        beats_accepted++;
      end
    end
  end

  // output monitor
  logic [119:0] last_tdata = '0;
  longint beats_out = 0;
  realtime first_out_time = 0.0;
  realtime last_out_time = 0.0;
  int latency_min = 1 << 30;
  int latency_max = -1;

  // Outputs are judged only once each reset has acted. A reset clears the outputs of its domain
  // just after the second or third edge of its clock after the fall, so they work on as sampled at
  // the first two edges, may be 0 at the third and must be 0 from the fourth.
  bit pix_reset_seen = 0;
  bit ring_reset_seen = 0;
  bit pix_outputs_known = 0;
  bit pix_outputs_cleared = 0;
  longint pix_fall_edge = 0;
  longint ring_fall_edge = 0;

  // Note the index of the first edge after each fall.
  always @(negedge rst_pix_n) begin
    pix_outputs_known = pix_reset_seen;
    pix_reset_seen = 1;
    pix_outputs_cleared = 0;
    pix_fall_edge = pix_edge;
  end

  always @(negedge rst_ring_n) begin
    ring_reset_seen = 1;
    ring_fall_edge = ring_edge;
  end

  always @(posedge clk_pix) begin
    longint after_fall;
    bit outputs_zero;
    after_fall = pix_edge - pix_fall_edge + 1;
    outputs_zero = {m_axis_tvalid, m_axis_tuser, m_axis_tlast, m_axis_tdata} === '0;
    if (!pix_reset_seen || rst_pix_n !== 1'b1 && !pix_outputs_known && after_fall < 4) begin
    end else if (rst_pix_n !== 1'b1 && (after_fall >= 4 || pix_outputs_cleared || after_fall == 3 && outputs_zero)) begin
      if (!outputs_zero)
        fail($sformatf("m_axis not 0 at clk_pix edge %0d after rst_pix_n fell (valid %b data %h)", after_fall,
                       m_axis_tvalid, m_axis_tdata));
      if (!pix_outputs_cleared) begin
        expect_stamp.delete();
        expect_value.delete();
        expect_mask.delete();
        expect_group.delete();
        last_tdata = '0;
        pix_outputs_cleared = 1;
      end
    end else begin
      while (expect_stamp.size() != 0 && expect_stamp[0] + LATENCY < pix_edge) begin
        fail($sformatf("no output for the beat sampled at edge %0d", expect_stamp[0]));
        void'(expect_stamp.pop_front());
        void'(expect_value.pop_front());
        void'(expect_mask.pop_front());
        void'(expect_group.pop_front());
      end
      if (m_axis_tvalid === 1'b1) begin
        if (expect_stamp.size() == 0) begin
          fail("output beat with no input beat");
        end else begin
          int latency;
          logic [121:0] seen;
          logic [3:0] matched;
          logic [3:0] allowed;
          latency = int'(pix_edge - expect_stamp[0]);
          if (latency < latency_min) latency_min = latency;
          if (latency > latency_max) latency_max = latency;
          if (latency != LATENCY) fail($sformatf("latency %0d cycles for the beat sampled at edge %0d", latency,
                                                 expect_stamp[0]));
          seen = {m_axis_tlast, m_axis_tuser, m_axis_tdata};
          allowed = expect_mask[0];
          if (expect_group[0] >= 0 && group_mask.exists(expect_group[0])) allowed &= group_mask[expect_group[0]];
          matched = '0;
          for (int variant = loop_base; variant < 4; variant++)
            if (allowed[variant] && seen === expect_value[0][122 * variant +: 122]) matched[variant] = 1'b1;
          if (matched == '0) begin
            fail($sformatf("output %h, expected %h (beat sampled at edge %0d)", seen,
                           expect_value[0][121:0], expect_stamp[0]));
            for (int variant = 1; variant < 4; variant++)
              if (allowed[variant])
                $display("  or %h (variant %0d)", expect_value[0][122 * variant +: 122], variant);
          end
          if (expect_group[0] >= 0) group_mask[expect_group[0]] = matched;
          void'(expect_stamp.pop_front());
          void'(expect_value.pop_front());
          void'(expect_mask.pop_front());
          void'(expect_group.pop_front());
        end
        if (beats_out == 0) first_out_time = $realtime;
        last_out_time = $realtime;
        beats_out++;
        last_tdata = m_axis_tdata;
      end else begin
        if (expect_stamp.size() != 0 && expect_stamp[0] + LATENCY == pix_edge)
          fail($sformatf("missing output for the beat sampled at edge %0d", expect_stamp[0]));
        if (m_axis_tuser !== 1'b0 || m_axis_tlast !== 1'b0) fail("m_axis_tuser or tlast set without tvalid");
        if (m_axis_tdata !== last_tdata) fail("m_axis_tdata changed without tvalid");
      end
    end
  end

  // pixel driver
  logic [194:0] pixel_queue [$];

  // Inputs change 1 ns after the rising edge, clear of the gated clocks inside the design.
  always @(posedge clk_pix) begin
    logic [194:0] beat;
    beat = '0;
    if (pixel_queue.size() != 0) beat = pixel_queue.pop_front();
    #1;
    s_axis_tlast = beat[194];
    s_axis_tuser = beat[193];
    s_axis_tvalid = beat[192];
    s_axis_tdata = beat[191:0];
  end

  function automatic void push_beat(bit valid, bit sof, bit eol, logic [191:0] data);
    pixel_queue.push_back({eol, sof, valid, valid ? data : 192'd0});
  endfunction

  function automatic void push_idle(int cycles);
    for (int i = loop_base; i < cycles; i++) push_beat(0, 0, 0, '0);
  endfunction

  task automatic wait_pixels_sent();
    while (pixel_queue.size() != 0) @(posedge clk_pix);
    repeat (2 + loop_base) @(posedge clk_pix);
  endtask

  task automatic wait_outputs();
    wait_pixels_sent();
    repeat (LATENCY + 4) @(posedge clk_pix);
    check(expect_stamp.size() == 0, "expected beats left over");
  endtask

  // ring driver
  logic ring_tx_valid [$];
  logic [31:0] ring_tx_data [$];
  bit ring_idle_random = 0;

  logic [32:0] ring_schedule [longint];

  always @(posedge clk_ring) begin
    logic valid;
    logic [31:0] data;
    valid = 1'b0;
    data = ring_idle_random ? $urandom : 32'd0;
    if (ring_schedule.exists(ring_edge + 1)) begin
      valid = ring_schedule[ring_edge + 1][32];
      data = ring_schedule[ring_edge + 1][31:0];
      ring_schedule.delete(ring_edge + 1);
    end else if (ring_tx_valid.size() != 0) begin
      valid = ring_tx_valid.pop_front();
      data = ring_tx_data.pop_front();
    end
    #1;
    ring_in_valid = valid;
    ring_in_data = data;
  end

  function automatic void ring_push(bit valid, logic [31:0] data);
    ring_tx_valid.push_back(valid);
    ring_tx_data.push_back(data);
  endfunction

  function automatic void ring_push_packet(logic [31:0] head, logic [31:0] data);
    ring_push(1, head);
    ring_push(1, data);
  endfunction

  // ring checker
  function automatic logic [1:0] fixed_outcome(logic [31:0] head);
    int address;
    address = int'(head[15:0]);
    if (head[23:20] == OP_READ) begin
      if (address <= 2) return ST_DONE;
      if (address >= 'h1000 && address < 'h2000 && lane_register_defined(address - 'h1000)) return ST_DONE;
      return ST_REFUSED;
    end
    if (address == ADDR_SCRATCH) return ST_DONE;
    if (address >= 'h1000 && address < 'h2000)
      return lane_register_defined(address - 'h1000) || address - 'h1000 == REG_COMMIT ? ST_REQUEST : ST_REFUSED;
    if (address >= 'h2000 && address < 'h3000) return ST_REQUEST;
    return ST_REFUSED;
  endfunction

  function automatic bit is_request(logic [31:0] head);
    return head[31:24] == NODE && (head[23:20] == OP_WRITE || head[23:20] == OP_READ) && head[19:18] == ST_REQUEST;
  endfunction

  logic history_valid [8];
  logic [31:0] history_data [8];
  bit history_handled [8];
  bit history_dropped [8];
  int history_kind [8];
  bit history_perform [8];
  int history_header_slot [8];
  bit history_zero [8];
  bit history_unknown [8];
  bit expect_header = 1;
  int last_header_slot = 0;
  longint ring_accept_edge = 0;
  bit ring_aligned = 0;
  logic [31:0] answer_out_header = '0;
  logic [31:0] answer_request [$];
  logic [1:0] answer_status [$];
  logic [31:0] answer_data [$];
  bit model_notes = 1;
  longint ring_words_checked = 0;

  initial
    for (int i = loop_base; i < 8; i++) begin
      history_valid[i] = 0;
      history_data[i] = '0;
      history_handled[i] = 0;
      history_dropped[i] = 0;
      history_kind[i] = 0;
      history_perform[i] = 0;
      history_header_slot[i] = 0;
      history_zero[i] = 0;
      history_unknown[i] = 1;
    end

  always @(posedge rst_ring_n) begin
    ring_accept_edge = ring_edge + 2;
    reset_copy();
    scratch_model = '0;
  end

  always @(posedge clk_ring) begin
    int slot;
    int previous;
    longint after_fall;
    bit running;

    // compare the output with the word sampled three edges ago
    previous = int'((ring_edge + 5) % 8);
    after_fall = ring_edge - ring_fall_edge + 1;
    if (!ring_reset_seen || ring_edge < 3 || history_unknown[previous]) begin
    end else if (history_zero[previous] || rst_ring_n !== 1'b1 && after_fall >= 4) begin
      if (ring_out_valid !== 1'b0 || ring_out_data !== '0)
        fail($sformatf("ring_out %b %h in place of a word sampled in the ring reset or at its first two edges after release",
                       ring_out_valid, ring_out_data));
    end else if (rst_ring_n !== 1'b1 && after_fall == 3 && ring_out_valid === 1'b0 && ring_out_data === '0) begin
      // A word cut by the reset at the third edge leaves no answer.
    end else begin
      if (!history_handled[previous]) begin
        if (ring_out_valid !== 1'b0) fail($sformatf("dropped ring word forwarded: %h", ring_out_data));
        else if (history_dropped[previous] && ring_out_data !== history_data[previous])
          fail($sformatf("dropped ring word %h left as %h", history_data[previous], ring_out_data));
      end else if (history_kind[previous] == 1 && history_perform[previous]) begin
        logic [31:0] head;
        logic [1:0] fixed;
        head = history_data[previous];
        fixed = fixed_outcome(head);
        answer_out_header = ring_out_data;
        if (ring_out_valid !== 1'b1 || {ring_out_data[31:20], ring_out_data[17:0]} !== {head[31:20], head[17:0]})
          fail($sformatf("answer header %b %h for request %h", ring_out_valid, ring_out_data, head));
        else if (ring_out_data[19:18] != ST_DONE && ring_out_data[19:18] != ST_REFUSED)
          fail($sformatf("answer status %0d for request %h", ring_out_data[19:18], head));
        else if (fixed != ST_REQUEST && ring_out_data[19:18] != fixed)
          fail($sformatf("request %h answered with status %0d, expected %0d", head, ring_out_data[19:18], fixed));
      end else if (history_kind[previous] == 2 && history_perform[previous]) begin
        logic [31:0] head;
        head = history_data[history_header_slot[previous]];
        if (ring_out_valid !== 1'b1) fail("answer data word missing");
        if (!(head[23:20] == OP_READ && answer_out_header[19:18] == ST_DONE) && ring_out_data !== history_data[previous])
          fail($sformatf("data word %h of request %h changed to %h", history_data[previous], head, ring_out_data));
        answer_request.push_back(head);
        answer_status.push_back(answer_out_header[19:18]);
        answer_data.push_back(ring_out_data);
        if (model_notes && head[23:20] == OP_WRITE && answer_out_header[19:18] == ST_DONE)
          note_write_done(head[15:0], history_data[previous]);
      end else if (ring_out_valid !== history_valid[previous] || ring_out_data !== history_data[previous]) begin
        fail($sformatf("ring word %b %h forwarded as %b %h", history_valid[previous], history_data[previous],
                       ring_out_valid, ring_out_data));
      end
      ring_words_checked++;
    end

    // sample the input and pair headers with data words
    // The node still takes the word at the first edge after the fall and performs its packet at the
    // second edge, so the pairing and the alignment end only from the second edge. The word itself
    // never leaves, because the outputs are 0 by its turn.
    running = rst_ring_n === 1'b1 || ring_edge == ring_fall_edge;
    slot = int'(ring_edge % 8);
    history_valid[slot] = ring_in_valid;
    history_data[slot] = ring_in_data;
    history_zero[slot] = ring_reset_seen && !(rst_ring_n === 1'b1 && ring_edge >= ring_accept_edge);
    history_handled[slot] = running && ring_edge >= ring_accept_edge;
    history_unknown[slot] = !ring_reset_seen;
    history_dropped[slot] = history_handled[slot] && ring_in_valid === 1'b1 && !ring_aligned;
    if (history_dropped[slot]) history_handled[slot] = 0;
    if (!running) ring_aligned = 0;
    // Align at the first gap, which may be sampled in the last cycle of the reset.
    if (rst_ring_n === 1'b1 && ring_edge + 1 >= ring_accept_edge && ring_in_valid !== 1'b1) ring_aligned = 1;
    history_kind[slot] = 0;
    history_perform[slot] = 0;
    if (!history_handled[slot] || ring_in_valid !== 1'b1) begin
      expect_header = 1;
    end else if (expect_header) begin
      history_kind[slot] = 1;
      expect_header = 0;
      last_header_slot = slot;
    end else begin
      history_kind[slot] = 2;
      history_header_slot[slot] = last_header_slot;
      expect_header = 1;
      if (is_request(history_data[last_header_slot]) && history_handled[last_header_slot]) begin
        history_perform[last_header_slot] = 1;
        history_perform[slot] = 1;
      end
    end
  end

  // next node on the ring
  // A behavioural reader of ring_out that pairs words by the packet rule. The driver tags the words
  // it schedules as header or data, so a data word that reaches the next node as a header is seen.
  localparam int ROLE_HEADER = 1;
  localparam int ROLE_DATA = 2;
  int sent_role [longint];
  bit next_expect_header = 1;
  int next_burst_length = 0;
  bit next_whole_packets = 0;
  longint next_words = 0;
  longint next_requests = 0;

  always @(posedge clk_ring) begin
    longint source;
    source = ring_edge - 3;
    if (ring_out_valid !== 1'b1) begin
      // Only a reset may end a burst after its header.
      if (next_whole_packets && next_burst_length % 2 == 1 && rst_ring_n === 1'b1)
        fail($sformatf("burst of %0d words left the ring", next_burst_length));
      next_burst_length = 0;
      next_expect_header = 1;
    end else begin
      if (next_expect_header) begin
        if (sent_role.exists(source) && sent_role[source] != ROLE_HEADER)
          fail($sformatf("the next node takes data word %h as a header", ring_out_data));
        if (ring_out_data[31:24] == 8'h02 && ring_out_data[23:20] == OP_WRITE && ring_out_data[19:18] == ST_REQUEST)
          next_requests++;
      end
      next_expect_header = !next_expect_header;
      next_burst_length++;
      next_words++;
    end
    if (sent_role.exists(source)) sent_role.delete(source);
  end

  function automatic void schedule_word(longint edge_index, bit valid, logic [31:0] data, int role);
    ring_schedule[edge_index] = {valid, data};
    if (valid) sent_role[edge_index] = role;
  endfunction

  function automatic void schedule_burst(longint first_edge, logic [31:0] words [$]);
    for (int i = loop_base; i < words.size(); i++) schedule_word(first_edge + i, 1, words[i], i % 2 ? ROLE_DATA : ROLE_HEADER);
  endfunction

  // ring host
  task automatic ring_collect(output logic [1:0] status, output logic [31:0] data, output logic [31:0] request);
    int waited;
    waited = 0;
    while (answer_status.size() == 0 && waited < 4000) begin
      @(posedge clk_ring);
      waited++;
    end
    status = 2'd3;
    data = '0;
    request = '0;
    if (answer_status.size() == 0) begin
      fail("no ring answer");
    end else begin
      status = answer_status.pop_front();
      data = answer_data.pop_front();
      request = answer_request.pop_front();
    end
  endtask

  // Requests go through one server process, which keeps the generated simulation code small.
  logic [31:0] request_header [$];
  logic [31:0] request_data [$];
  int request_id [$];
  int request_count = 0;
  logic [1:0] result_status [int];
  logic [31:0] result_data [int];

  initial begin : ring_server
    int pending [$];
    forever begin
      @(posedge clk_ring);
      while (request_id.size() != 0) begin
        ring_push_packet(request_header.pop_front(), request_data.pop_front());
        pending.push_back(request_id.pop_front());
      end
      while (pending.size() != 0 && request_id.size() == 0) begin
        logic [1:0] status;
        logic [31:0] data;
        logic [31:0] request;
        ring_collect(status, data, request);
        result_data[pending[0]] = data;
        result_status[pending.pop_front()] = status;
      end
    end
  end

  task automatic ring_access(logic [3:0] op, logic [15:0] address, logic [31:0] data, output logic [1:0] status,
                             output logic [31:0] read_data);
    int id;
    id = request_count++;
    request_header.push_back(header(op, address));
    request_data.push_back(data);
    request_id.push_back(id);
    while (!result_status.exists(id)) @(posedge clk_ring);
    status = result_status[id];
    read_data = result_data[id];
    result_status.delete(id);
    result_data.delete(id);
  endtask

  task automatic ring_write(logic [15:0] address, logic [31:0] data, logic [1:0] expected = ST_DONE);
    logic [1:0] status;
    logic [31:0] read_data;
    ring_access(OP_WRITE, address, data, status, read_data);
    if (expected != ST_REQUEST && status != expected)
      fail($sformatf("write %h to %h answered %0d, expected %0d", data, address, status, expected));
  endtask

  task automatic ring_read(logic [15:0] address, output logic [31:0] value, input logic [1:0] expected = ST_DONE);
    logic [1:0] status;
    ring_access(OP_READ, address, 32'h5A5A_0000 | address, status, value);
    if (status != expected) fail($sformatf("read of %h answered %0d, expected %0d", address, status, expected));
  endtask

  task automatic ring_read_check(logic [15:0] address, logic [31:0] expected_value);
    logic [31:0] value;
    ring_read(address, value);
    if (value !== expected_value) fail($sformatf("read of %h gave %h, expected %h", address, value, expected_value));
  endtask

  task automatic read_status(output logic [31:0] value);
    ring_read(ADDR_STATUS, value);
  endtask

  // Send writes back to back, one packet every two cycles, and return how many were done.
  task automatic ring_write_burst(logic [15:0] addresses [$], logic [31:0] values [$], output int done,
                                  input bit all_done = 1);
    int first;
    first = request_count;
    done = 0;
    for (int i = loop_base; i < addresses.size(); i++) begin
      request_header.push_back(header(OP_WRITE, addresses[i]));
      request_data.push_back(values[i]);
      request_id.push_back(request_count++);
    end
    for (int i = loop_base; i < addresses.size(); i++) begin
      while (!result_status.exists(first + i)) @(posedge clk_ring);
      if (result_status[first + i] == ST_DONE) done++;
      else if (all_done) fail($sformatf("write to %h answered %0d", addresses[i], result_status[first + i]));
      result_status.delete(first + i);
      result_data.delete(first + i);
    end
  endtask

  task automatic wait_fifo_empty(int timeout_reads = 2000);
    logic [31:0] value;
    for (int i = loop_base; i < timeout_reads; i++) begin
      read_status(value);
      if (value[2] && value[20:16] == 0 && !value[3]) return;
    end
    fail("FIFO never empty");
  endtask

  // Wait for the FIFO and the lanes' queues in blanking, then apply the same writes in the model.
  task automatic drain_writes();
    wait_fifo_empty();
    repeat (DRAIN_CYCLES) @(posedge clk_pix);
    drain_model();
  endtask

  // resets
  task automatic wait_between_edges();
    forever begin
      realtime now;
      now = $realtime;
      if (now - pix_edge_time > 0.6 && pix_edge_time + pix_period - now > 0.6 &&
          now - ring_edge_time > 0.6 && ring_edge_time + ring_period - now > 0.6) return;
      #0.3;
    end
  endtask

  // Return between ring edges edge_index - 1 and edge_index.
  task automatic wait_ring_gap(longint edge_index);
    do @(posedge clk_ring); while (ring_edge < edge_index - 1);
    wait_between_edges();
  endtask

  task automatic power_on();
    logic [31:0] value;
    // Run the clocks with the resets high first. The lanes' reset comes from flip-flops, and a
    // two-state simulator only resets the clock-gated registers on a falling reset edge, which
    // a reset held low from time zero never gives.
    repeat (8 + loop_base) @(posedge clk_ring);
    wait_between_edges();
    rst_pix_n = 1'b0;
    rst_ring_n = 1'b0;
    #400;
    wait_between_edges();
    rst_ring_n = 1'b1;
    #100;
    wait_between_edges();
    rst_pix_n = 1'b1;
    repeat (20 + loop_base) @(posedge clk_ring);
    ring_read_check(ADDR_STATUS, 32'h0000_0017);
    ring_read_check(ADDR_STATUS, 32'h0000_0014);
    $display("%t power-on reset done", $realtime);
  endtask

  // stimulus
  // Lines of random pixels, each ending with tlast, with hblank idle cycles after each line.
  function automatic void push_frame(int lines, int beats, int hblank);
    for (int line = loop_base; line < lines; line++) begin
      for (int beat = loop_base; beat < beats; beat++)
        push_beat(1, line == 0 && beat == 0, beat == beats - 1, random_data());
      push_idle(hblank);
    end
  endfunction

  // Probe pixels that read only points with blue 0 to 9.
  function automatic logic [191:0] low_probe_data();
    int points [4];
    for (int lane = loop_base; lane < 4; lane++) points[lane] = point_index($urandom_range(15), $urandom_range(15), $urandom_range(9));
    return probe_data(points[0], points[1], points[2], points[3]);
  endfunction

  function automatic logic [29:0] random_point_value();
    return 30'($urandom);
  endfunction

  bit table_loaded = 0;

  task automatic load_table(bit random_values);
    logic [15:0] addresses [$];
    logic [31:0] values [$];
    int done;
    table_loaded = 1;
    for (int point = loop_base; point < 4096; point++) begin
      logic [29:0] value;
      value = random_values ? random_point_value()
                            : {10'(point >> 8 << 6), 10'(((point >> 4) & 15) << 6), 10'((point & 15) << 6)};
      addresses.push_back(ADDR_TABLE + 16'(point));
      values.push_back({2'b00, value});
    end
    ring_write_burst(addresses, values, done);
    check(done == 4096, $sformatf("table load: %0d of 4096 writes done", done));
    drain_writes();
  endtask

  task automatic write_registers(int registers [$], logic [15:0] values [$], bit commit);
    logic [15:0] addresses [$];
    logic [31:0] words [$];
    int done;
    for (int i = loop_base; i < registers.size(); i++) begin
      addresses.push_back(ADDR_LANE + 16'(registers[i]));
      words.push_back({16'd0, values[i]});
    end
    if (commit) begin
      addresses.push_back(ADDR_LANE + 16'(REG_COMMIT));
      words.push_back(32'd0);
    end
    ring_write_burst(addresses, words, done);
  endtask

  // Toe-only curve with unit slope, so that a probe pixel reads its grid point alone.
  task automatic write_probe_curve(bit commit);
    int registers [$];
    logic [15:0] values [$];
    for (int c = loop_base; c < 3; c++) begin
      registers.push_back(REG_CURVE + 8 * c + 2);
      values.push_back(16'h7BFF);
      registers.push_back(REG_CURVE + 8 * c + 3);
      values.push_back(16'h0400);
      registers.push_back(REG_CURVE + 8 * c + 4);
      values.push_back(16'h0000);
    end
    write_registers(registers, values, commit);
  endtask

  task automatic write_random_registers(bit commit);
    int registers [$];
    logic [15:0] values [$];
    for (int c = loop_base; c < 3; c++) begin
      registers.push_back(REG_GAIN + c);
      values.push_back({1'b0, 5'($urandom_range(13, 16)), 10'($urandom)});
    end
    for (int i = loop_base; i < 9; i++) begin
      registers.push_back(REG_MATRIX + i);
      if (i % 4 == 0) values.push_back({1'b0, 5'($urandom_range(14, 15)), 10'($urandom)});
      else values.push_back({1'($urandom), 5'($urandom_range(8, 13)), 10'($urandom)});
    end
    for (int c = loop_base; c < 3; c++) begin
      registers.push_back(REG_CURVE + 8 * c);
      values.push_back(16'($urandom_range(16'h0300, 16'h0500)));
      registers.push_back(REG_CURVE + 8 * c + 1);
      values.push_back(16'($urandom_range(16'h0700, 16'h0900)));
      registers.push_back(REG_CURVE + 8 * c + 2);
      values.push_back({1'($urandom), 5'($urandom_range(5, 9)), 10'($urandom)});
      registers.push_back(REG_CURVE + 8 * c + 3);
      values.push_back(16'($urandom_range(0, 16'h2000)));
      registers.push_back(REG_CURVE + 8 * c + 4);
      values.push_back(16'($urandom_range(0, 16'h0100)));
    end
    registers.push_back(REG_DITHER);
    values.push_back(16'($urandom));
    write_registers(registers, values, commit);
  endtask

  task automatic check_copy();
    for (int a = loop_base; a < 'h100; a++)
      if (lane_register_defined(a)) ring_read_check(ADDR_LANE + 16'(a), {16'd0, copy[register_slot(a)]});
  endtask

  // case runs
  task automatic run_case(string name);
    string base;
    int ring_words;
    int in_lines;
    int out_lines;
    int file;
    logic [15:0] addresses [$];
    logic [31:0] values [$];
    int done;
    real mpixels;
    int segments;
    int ring_start;
    int in_start;

    base = {"tests/cases/", name};
    foreach (case_lengths[i]) case_lengths[i] = '0;
    file = $fopen({base, ".len.hex"}, "r");
    if (file == 0) begin
      fail($sformatf("case file %s.len.hex missing", base));
      finish_run();
    end
    $fclose(file);
    $readmemh({base, ".len.hex"}, case_lengths);
    ring_words = int'(case_lengths[0]);
    in_lines = int'(case_lengths[1]);
    out_lines = int'(case_lengths[2]);
    segments = case_lengths[3] == 0 ? 1 : int'(case_lengths[3]);
    if (ring_words > MAX_RING_WORDS || in_lines > MAX_BEATS || out_lines > MAX_BEATS || ring_words % 2 != 0
        || in_lines == 0 || segments > MAX_SEGMENTS) begin
      fail($sformatf("case %s: lengths %0d %0d %0d %0d out of range", name, ring_words, in_lines, out_lines,
                     segments));
      finish_run();
    end
    if (ring_words > 0) $readmemh({base, ".ring.hex"}, case_ring, 0, ring_words - 1);
    $readmemh({base, ".in.hex"}, case_in, 0, in_lines - 1);
    if (out_lines > 0) $readmemh({base, ".out.hex"}, case_out, 0, out_lines - 1);
    $display("%t case %s: %0d ring words, %0d cycles, %0d output beats, %0d segments", $realtime, name, ring_words,
             in_lines, out_lines, segments);

    // Each segment programs the lanes, then streams its cycles once the writes have drained.
    case_output_index = 0;
    ring_start = 0;
    in_start = 0;
    for (int segment = loop_base; segment < segments; segment++) begin
      int ring_end;
      int in_end;
      ring_end = segments == 1 ? ring_words : int'(case_lengths[4 + 2 * segment]);
      in_end = segments == 1 ? in_lines : int'(case_lengths[5 + 2 * segment]);
      if (ring_end < ring_start || ring_end > ring_words || in_end < in_start || in_end > in_lines
          || (ring_end - ring_start) % 2 != 0) begin
        fail($sformatf("case %s: segment %0d ends at %0d and %0d", name, segment, ring_end, in_end));
        finish_run();
      end

      // program the lanes
      addresses.delete();
      values.delete();
      for (int i = ring_start; i < ring_end; i += 2) begin
        addresses.push_back(case_ring[i][15:0]);
        values.push_back(case_ring[i + 1]);
        if (case_ring[i][31:16] != {NODE, OP_WRITE, ST_REQUEST, 2'b00})
          fail($sformatf("case ring word %0d is not a write header: %h", i, case_ring[i]));
      end
      ring_write_burst(addresses, values, done);
      check(done == (ring_end - ring_start) / 2, "not every case write was done");
      drain_writes();
      if (segment == 0 || segment % 8 == 7)
        $display("%t segment %0d: %0d ring writes done, FIFO empty", $realtime, segment, done);

      // stream
      use_case_output = 1;
      for (int i = in_start; i < in_end; i++) begin
        push_beat(case_in[i][192], case_in[i][193], case_in[i][194], case_in[i][191:0]);
        if (case_in[i][207:195] != 0) fail($sformatf("case input line %0d has bits set above 194", i));
      end
      wait_outputs();
      ring_start = ring_end;
      in_start = in_end;
    end
    check(case_output_index == out_lines,
          $sformatf("%0d valid input beats, %0d expected output lines", case_output_index, out_lines));
    check(beats_out == out_lines, $sformatf("%0d output beats, %0d expected", beats_out, out_lines));
    if (cross_check) $display("cross-check: %0d beats differ from the reference", cross_check_mismatches);
    // Segments leave gaps for their writes, so only a single stream gives the throughput. The
    // time from the first output to the last spans one period less than the beats counted.
    if (segments == 1 && beats_out > 1 && last_out_time > first_out_time) begin
      mpixels = 4.0 * real'(beats_out - 1) / (last_out_time - first_out_time) * 1000.0;
      $display("FIGURE mpixels_per_s %0.1f", mpixels);
    end
    $display("FIGURE latency_cycles %0d", latency_max);
    use_case_output = 0;
  endtask

  // run: ring
  task automatic test_ring();
    logic [31:0] value;
    logic [15:0] undefined_addresses [$];
    logic [31:0] packets [$];
    int answers_before;

    $display("%t ring: identity, status and scratch", $realtime);
    ring_read_check(ADDR_ID, ID_VALUE);
    ring_read_check(ADDR_SCRATCH, 32'd0);
    ring_write(ADDR_SCRATCH, 32'hA5C3_0F96);
    ring_read_check(ADDR_SCRATCH, 32'hA5C3_0F96);
    ring_write(ADDR_SCRATCH, 32'h5A3C_F069);
    ring_read_check(ADDR_SCRATCH, 32'h5A3C_F069);
    ring_write(ADDR_ID, 32'h1234_5678, ST_REFUSED);
    ring_read_check(ADDR_ID, ID_VALUE);
    ring_write(ADDR_STATUS, 32'hFFFF_FFFF, ST_REFUSED);
    ring_read_check(ADDR_STATUS, 32'h0000_0014);

    $display("%t ring: lane register copy", $realtime);
    check_copy();
    for (int a = loop_base; a < 'h100; a++)
      if (lane_register_defined(a)) ring_write(ADDR_LANE + 16'(a), $urandom);
    check_copy();
    for (int a = loop_base; a < 'h100; a++)
      if (lane_register_defined(a)) ring_write(ADDR_LANE + 16'(a), {16'(a * 977 + 1), 16'((a + 3) * 40503)});
    check_copy();
    ring_write(ADDR_LANE + 16'(REG_DITHER), 32'hFFFF_FFFF);
    ring_read_check(ADDR_LANE + 16'(REG_DITHER), 32'h0000_0001);

    $display("%t ring: refusals", $realtime);
    ring_read(ADDR_LANE + 16'(REG_COMMIT), value, ST_REFUSED);
    for (int a = loop_base; a < 'h1000; a += 1 + a / 16)
      if (!lane_register_defined(a) && a != REG_COMMIT) undefined_addresses.push_back(ADDR_LANE + 16'(a));
    undefined_addresses.push_back(16'h1FFF);
    undefined_addresses.push_back(16'h0003);
    undefined_addresses.push_back(16'h0100);
    undefined_addresses.push_back(16'h0FFF);
    undefined_addresses.push_back(16'h3000);
    undefined_addresses.push_back(16'h8002);
    undefined_addresses.push_back(16'hFFFF);
    foreach (undefined_addresses[i]) begin
      ring_write(undefined_addresses[i], 32'hDEAD_0000 | i, ST_REFUSED);
      ring_read(undefined_addresses[i], value, ST_REFUSED);
    end
    ring_read(ADDR_TABLE, value, ST_REFUSED);
    ring_read(ADDR_TABLE + 16'h0FFF, value, ST_REFUSED);
    ring_read(ADDR_TABLE + 16'h0123, value, ST_REFUSED);
    check_copy();

    $display("%t ring: forwarding", $realtime);
    ring_idle_random = 1;
    answers_before = answer_status.size();
    // other nodes, other codes, answered packets and reserved bits
    packets = '{{8'h02, OP_WRITE, ST_REQUEST, 2'b00, ADDR_SCRATCH}, 32'h1111_1111,
                {8'h00, OP_READ, ST_REQUEST, 2'b00, ADDR_ID}, 32'h2222_2222,
                {8'hFF, OP_WRITE, ST_REQUEST, 2'b11, ADDR_SCRATCH}, 32'h3333_3333,
                {NODE, 4'd0, ST_REQUEST, 2'b00, ADDR_SCRATCH}, 32'h4444_4444,
                {NODE, 4'd3, ST_REQUEST, 2'b00, ADDR_SCRATCH}, 32'h5555_5555,
                {NODE, 4'd15, ST_REQUEST, 2'b00, ADDR_ID}, 32'h6666_6666,
                {NODE, OP_WRITE, ST_DONE, 2'b00, ADDR_SCRATCH}, 32'h7777_7777,
                {NODE, OP_WRITE, ST_REFUSED, 2'b00, ADDR_SCRATCH}, 32'h8888_8888,
                {NODE, OP_READ, 2'd3, 2'b00, ADDR_SCRATCH}, 32'h9999_9999,
                {NODE, OP_WRITE, 2'd3, 2'b10, ADDR_LANE}, 32'hAAAA_AAAA};
    for (int i = loop_base; i < packets.size(); i += 2) ring_push_packet(packets[i], packets[i + 1]);
    repeat (packets.size() + 10) @(posedge clk_ring);
    check(answer_status.size() == answers_before, "a packet for another node or not a request was performed");
    ring_read_check(ADDR_SCRATCH, 32'h5A3C_F069);

    // a lone header, at the end of a burst and alone
    ring_push(1, header(OP_WRITE, ADDR_SCRATCH));
    ring_push(0, 32'h0BAD_0BAD);
    ring_push(1, header(OP_READ, ADDR_SCRATCH));
    ring_push(1, 32'h0);
    ring_push(1, header(OP_WRITE, ADDR_SCRATCH));
    ring_push(0, 32'h0BAD_0BAD);
    repeat (12 + loop_base) @(posedge clk_ring);
    begin
      logic [1:0] status;
      logic [31:0] request;
      ring_collect(status, value, request);
      check(request[23:20] == OP_READ && value == 32'h5A3C_F069, "read between lone headers");
    end
    check(answer_status.size() == 0, "a lone header was performed");
    ring_read_check(ADDR_SCRATCH, 32'h5A3C_F069);

    // reserved header bits go through a performed request
    begin
      logic [1:0] status;
      logic [31:0] request;
      ring_push_packet(header(OP_WRITE, ADDR_SCRATCH) | 32'h0003_0000, 32'hC001_D00D);
      ring_collect(status, value, request);
      check(status == ST_DONE, "write with reserved bits set not done");
      ring_read_check(ADDR_SCRATCH, 32'hC001_D00D);
    end

    $display("%t ring: back-to-back packets", $realtime);
    begin
      logic [1:0] status;
      logic [31:0] request;
      for (int i = loop_base; i < 24; i++) begin
        if (i % 3 == 0) ring_push_packet(header(OP_WRITE, ADDR_SCRATCH), 32'(i * 32'h0101_0101));
        else if (i % 3 == 1) ring_push_packet(header(OP_READ, ADDR_SCRATCH), 32'hFFFF_0000);
        else ring_push_packet({8'h07, OP_READ, ST_REQUEST, 2'b00, ADDR_ID}, 32'(i));
      end
      for (int i = loop_base; i < 24; i++) begin
        if (i % 3 == 2) continue;
        ring_collect(status, value, request);
        check(status == ST_DONE, "back-to-back request not done");
        if (i % 3 == 1)
          check(value == 32'((i - 1) * 32'h0101_0101), $sformatf("back-to-back read %0d gave %h", i, value));
      end
      // writes to the FIFO, back to back
      for (int i = loop_base; i < 12; i++) ring_push_packet(header(OP_WRITE, ADDR_LANE + 16'(REG_GAIN + i % 3)), 32'(i));
      for (int i = loop_base; i < 12; i++) begin
        ring_collect(status, value, request);
        check(status == ST_DONE, "back-to-back register write not done");
      end
    end
    check_copy();
    // Register writes behind an armed commit wait for a frame start, so the commit goes last.
    ring_write(ADDR_LANE + 16'(REG_COMMIT), 32'd7);
    ring_idle_random = 0;
    wait_fifo_empty();
    ring_read_check(ADDR_STATUS, 32'h0000_0014);
  endtask

  // run: pixel reset in mid-traffic
  task automatic test_reset_pix();
    logic [31:0] value;
    longint release_edge;
    realtime fall_time;
    int done;

    load_table(1);
    write_random_registers(1);
    drain_writes();
    push_frame(2, 200, 0);
    wait_outputs();
    $display("%t reset_pix: frames checked before the reset", $realtime);

    // reset during a stream and ring writes
    push_frame(1, 600, 0);
    repeat (150 + loop_base) @(posedge clk_pix);
    fork
      begin
        logic [1:0] status;
        logic [31:0] request;
        for (int i = loop_base; i < 12; i++) ring_push_packet(header(OP_WRITE, ADDR_LANE + 16'(REG_GAIN + i % 3)), 32'h3C00 + i);
        for (int i = loop_base; i < 12; i++) ring_collect(status, value, request);
      end
      begin
        repeat (30 + loop_base) @(posedge clk_pix);
        wait_between_edges();
        rst_pix_n = 1'b0;
      end
    join
    fall_time = $realtime;
    repeat (6 + loop_base) @(posedge clk_ring);
    done = 0;
    for (int i = loop_base; i < 4; i++) begin
      logic [1:0] status;
      ring_access(OP_WRITE, ADDR_LANE + 16'(REG_GAIN), 32'h4000, status, value);
      if (status == ST_DONE) done++;
      ring_access(OP_WRITE, ADDR_TABLE + 16'(i), 32'h0, status, value);
      if (status == ST_DONE) done++;
    end
    check(done == 0, "write done while the pixel side was in reset");
    ring_read_check(ADDR_SCRATCH, 32'd0);
    ring_write(ADDR_SCRATCH, 32'h0000_1234);
    while ($realtime < fall_time + 330.0) @(posedge clk_pix);
    pixel_queue.delete();

    // release in a stream of valid beats: the first two are dropped
    for (int i = loop_base; i < 40; i++) push_beat(1, 0, i == 39, random_data());
    push_idle(4);
    repeat (5 + loop_base) @(posedge clk_pix);
    wait_between_edges();
    rst_pix_n = 1'b1;
    release_edge = pix_edge;
    wait_outputs();
    check(beats_dropped >= 2, "beats before the third edge after reset were not dropped");
    $display("%t reset_pix: released, %0d beats processed after the reset", $realtime, beats_accepted);

    // the ring accepts writes within 8 cycles
    @(posedge clk_ring);
    ring_read(ADDR_STATUS, value);
    check(value[4:0] == 5'b10101, $sformatf("STATUS %h after pixel reset, expected PIX_RESET, EMPTY, READY", value));
    ring_read_check(ADDR_STATUS, 32'h0000_0014);
    check_copy();
    ring_read_check(ADDR_SCRATCH, 32'h0000_1234);

    // lanes at reset values: default curve, then the probe curve
    push_frame(2, 150, 4);
    wait_outputs();
    write_probe_curve(1);
    drain_writes();
    for (int point = loop_base; point < 4096; point += 4) push_beat(1, point == 0, 0, probe_data(point, point + 1, point + 2, point + 3));
    push_idle(2);
    wait_outputs();

    // access as soon as the ring must accept again
    wait_between_edges();
    rst_pix_n = 1'b0;
    #330;
    wait_between_edges();
    rst_pix_n = 1'b1;
    release_edge = ring_edge;
    while (ring_edge < release_edge + 7) @(posedge clk_ring);
    ring_write(ADDR_LANE + 16'(REG_GAIN + 1), 32'h0000_3800);
    ring_read_check(ADDR_LANE + 16'(REG_GAIN + 1), 32'h0000_3800);
    read_status(value);
    check(value[1:0] == 2'b01 && value[4] == 1'b1, $sformatf("STATUS %h after the second pixel reset", value));
    drain_writes();
  endtask

  // run: ring reset in mid-traffic with a table write held in the lanes
  task automatic test_reset_ring();
    logic [31:0] value;
    int point_a;
    int point_b;
    int point_c;
    logic [29:0] value_a;
    logic [29:0] value_b;
    logic [29:0] value_c;

    load_table(1);
    write_probe_curve(1);
    drain_writes();
    point_a = point_index(5, 9, 6);
    point_b = point_index(2, 4, 8);
    point_c = point_index(11, 3, 15);
    value_a = random_point_value();
    value_b = random_point_value();
    value_c = random_point_value();

    // continuous video, no idle slot
    for (int i = loop_base; i < 1500; i++)
      push_beat(1, i % 500 == 0, i % 100 == 99, i % 2 ? probe_data(point_a, point_b, point_c, point_a + 1) : random_data());
    repeat (50 + loop_base) @(posedge clk_pix);
    ring_write(ADDR_TABLE + 16'(point_a), {2'b00, value_a});
    ring_write(ADDR_LANE + 16'(REG_GAIN), 32'h0000_3E00);
    repeat (150 + loop_base) @(posedge clk_pix);
    $display("%t reset_ring: write held, ring reset", $realtime);
    wait_between_edges();
    rst_ring_n = 1'b0;
    // a write from before the reset is still in the lanes; the register write behind it was in the FIFO or lanes
    #330;
    wait_between_edges();
    // Send a word at the first edge after release (dropped), a gap at the second, and a packet at
    // the third, which the node must perform.
    begin
      longint first;
      first = ring_edge + 1;
      schedule_word(first, 1, 32'h0000_DEAD, ROLE_DATA);
      schedule_word(first + 1, 0, 32'h0000_0000, 0);
      schedule_burst(first + 2, '{header(OP_WRITE, ADDR_SCRATCH), 32'h0000_BEEF});
      wait_ring_gap(first);
      rst_ring_n = 1'b1;
    end
    begin
      logic [1:0] status;
      logic [31:0] request;
      check(answer_status.size() == 0, "answer left before the ring reset");
      ring_collect(status, value, request);
      check(status == ST_DONE, "first ring access after the ring reset not done");
    end
    ring_read_check(ADDR_SCRATCH, 32'h0000_BEEF);
    read_status(value);
    check(value[1:0] == 2'b10 && value[4] == 1'b1, $sformatf("STATUS %h after ring reset", value));
    check_copy();
    ring_read_check(ADDR_STATUS, 32'h0000_0014);
    check(pixel_queue.size() != 0, "video stopped before the later writes");

    // writes after the reset queue behind the held one
    ring_write(ADDR_TABLE + 16'(point_b), {2'b00, value_b});
    ring_write(ADDR_TABLE + 16'(point_c), {2'b00, value_c});
    repeat (150 + loop_base) @(posedge clk_pix);
    check(pixel_queue.size() > 200, "video ended before the idle slots");

    // isolated idle slots apply one write each
    for (int i = loop_base; i < 4; i++) begin
      push_beat(0, 0, 0, '0);
      for (int j = loop_base; j < 150; j++) push_beat(1, j == 0 && i == 2, 0, probe_data(point_a, point_b, point_c, point_c - 16));
    end
    wait_outputs();
    check(queue_kind.size() == 0, "held writes not applied at the idle slots");
    check(table_lower[point_a] == value_a && table_upper[point_c] == value_c, "model did not apply the writes");
    $display("%t reset_ring: held and later writes applied", $realtime);

    // A burst that runs through the end of the reset is dropped whole.
    wait_between_edges();
    rst_ring_n = 1'b0;
    #330;
    wait_between_edges();
    begin
      longint first;
      first = ring_edge + 1;
      schedule_burst(first, '{header(OP_WRITE, ADDR_SCRATCH), 32'h0000_DEAD, header(OP_WRITE, ADDR_SCRATCH),
                               32'h0000_BEEF});
      wait_ring_gap(first);
      rst_ring_n = 1'b1;
      wait_ring_gap(first + 12);
    end
    check(answer_status.size() == 0, "a packet of a burst that ran through the ring reset was performed");
    ring_read_check(ADDR_SCRATCH, 32'h0000_0000);
    read_status(value);
    check(value[1] == 1'b1, $sformatf("STATUS %h after the second ring reset", value));
    ring_write(ADDR_SCRATCH, 32'h0000_F00D);
    ring_read_check(ADDR_SCRATCH, 32'h0000_F00D);
    $display("%t reset_ring: burst through the end of the reset dropped", $realtime);
  endtask

  // Hold rst_ring_n low over the 17 ring edges from assert_edge, so that the word sampled at
  // assert_edge + 19 is the first one that the node may take.
  task automatic pulse_ring_reset(longint assert_edge);
    wait_ring_gap(assert_edge);
    rst_ring_n = 1'b0;
    wait_ring_gap(assert_edge + 17);
    rst_ring_n = 1'b1;
  endtask

  function automatic void clear_answers();
    answer_request.delete();
    answer_status.delete();
    answer_data.delete();
  endfunction

  // run: ring reset released at every word of a gapless burst
  task automatic test_ring_reset_burst();
    logic [31:0] words [$];
    int point;
    int false_point;
    logic [31:0] value;

    // Load a table and let a frame take the probe curve.
    if (!table_loaded) begin
      load_table(1);
      write_probe_curve(1);
      drain_writes();
      push_frame(1, 16, 4);
      wait_outputs();
    end

    // Each data word is itself a write request for this node, so a node that takes it as a header
    // writes SCRATCH, GAIN_G or a table point with the next header as data.
    point = point_index(3, 12, 7);
    false_point = point_index(9, 5, 11);
    words = '{header(OP_WRITE, ADDR_SCRATCH), header(OP_WRITE, ADDR_SCRATCH),
              header(OP_WRITE, ADDR_LANE + 16'(REG_GAIN)), header(OP_WRITE, ADDR_LANE + 16'(REG_GAIN + 1)),
              header(OP_WRITE, ADDR_TABLE + 16'(point)), header(OP_WRITE, ADDR_TABLE + 16'(false_point)),
              header(OP_WRITE, ADDR_LANE + 16'(REG_GAIN + 2)), header(OP_WRITE, ADDR_SCRATCH)};
    next_whole_packets = 1;

    // The node leaves reset at word position of the burst: the word sampled at the third edge
    // after release. Positions up to 0 have a gap in the last reset cycle.
    for (int position = loop_base - 2; position <= 8; position++) begin
      longint assert_edge;
      longint first;
      longint words_before;
      bit performed;

      performed = position <= 0;
      wait_fifo_empty();
      clear_answers();
      wait_between_edges();
      assert_edge = ring_edge + 4;
      first = assert_edge + 19 - position;
      schedule_burst(first, words);
      words_before = next_words;
      pulse_ring_reset(assert_edge);
      wait_ring_gap(first + words.size() + 6);

      check(next_words - words_before == (performed ? words.size() : 0),
            $sformatf("position %0d: %0d burst words left the ring", position, next_words - words_before));
      check(answer_status.size() == (performed ? 4 : 0),
            $sformatf("position %0d: %0d packets of the burst performed", position, answer_status.size()));
      clear_answers();
      read_status(value);
      check(value[1] == 1'b1, $sformatf("position %0d: STATUS %h without RING_RESET", position, value));
      ring_read_check(ADDR_SCRATCH, performed ? words[1] : 32'd0);
      ring_read_check(ADDR_LANE + 16'(REG_GAIN), performed ? {16'd0, words[3][15:0]} : 32'h0000_3C00);
      ring_read_check(ADDR_LANE + 16'(REG_GAIN + 1), 32'h0000_3C00);
      check_copy();

      // a packet after a gap is performed
      ring_write(ADDR_SCRATCH, 32'h5CA7_0010 + 32'(position));
      ring_read_check(ADDR_SCRATCH, 32'h5CA7_0010 + 32'(position));
      $display("%t ring_reset_burst: position %0d, burst %s", $realtime, position, performed ? "performed" : "dropped");
    end
    next_whole_packets = 0;

    // table unchanged but for the intended writes
    drain_writes();
    for (int probe = loop_base; probe < 4096; probe += 4)
      push_beat(1, probe == 0, 0, probe_data(probe, probe + 1, probe + 2, probe + 3));
    push_idle(2);
    wait_outputs();
    $display("%t ring_reset_burst: every table point probed", $realtime);
  endtask

  // run: ring reset asserted inside a gapless burst, with a second node after the block
  task automatic test_ring_reset_cut();
    logic [31:0] words [$];
    logic [31:0] to_node;
    logic [31:0] to_next;

    // Packets alternate between this node and node 2, and each data word is a write request for
    // the other one, so a data word taken as a header by either node is a write.
    to_node = header(OP_WRITE, ADDR_SCRATCH);
    for (int i = loop_base; i < 18; i++) begin
      to_next = {8'h02, OP_WRITE, ST_REQUEST, 2'b00, 16'h0100 + 16'(i)};
      words.push_back(i % 2 ? to_next : to_node);
      words.push_back(i % 2 ? to_node : to_next);
    end

    // The reset cuts the burst before word position, and the node leaves it 19 words later.
    for (int position = loop_base; position < 16; position++) begin
      longint first;
      longint requests_before;
      longint words_after;
      logic [31:0] value;

      wait_fifo_empty();
      wait_between_edges();
      first = ring_edge + 4;
      schedule_burst(first, words);
      requests_before = next_requests;
      pulse_ring_reset(first + position);
      words_after = next_words;
      wait_ring_gap(first + words.size() + 6);

      check(next_words == words_after, $sformatf("position %0d: %0d words left the ring after the reset", position,
                                                 next_words - words_after));
      clear_answers();
      read_status(value);
      check(value[1] == 1'b1, $sformatf("position %0d: STATUS %h without RING_RESET", position, value));
      ring_read_check(ADDR_SCRATCH, 32'd0);
      ring_write(ADDR_SCRATCH, 32'hC07_0000 + 32'(position));
      ring_read_check(ADDR_SCRATCH, 32'hC07_0000 + 32'(position));
      $display("%t ring_reset_cut: position %0d, %0d requests for node 2 before the reset", $realtime, position,
               next_requests - requests_before);
    end
    check_copy();
  endtask

  // run: resets at minimum length across a write's crossing
  task automatic test_reset_sweep();
    int kinds [3] = '{0, 1, 2};
    int iteration;
    int kept_old;
    int took_new;
    logic [31:0] value;

    load_table(1);
    write_random_registers(1);
    drain_writes();

    // random traffic and writes
    for (int round = loop_base; round < 3; round++) begin
      logic [15:0] addresses [$];
      logic [31:0] values [$];
      int done;
      push_frame(2, 120, 6);
      wait_pixels_sent();
      for (int i = loop_base; i < 6; i++) begin
        addresses.push_back(ADDR_TABLE + 16'($urandom_range(4095)));
        values.push_back($urandom);
      end
      ring_write_burst(addresses, values, done);
      write_random_registers(1);
      drain_writes();
    end
    push_frame(1, 50, 0);
    wait_outputs();
    write_probe_curve(1);
    drain_writes();
    $display("%t reset_sweep: random state set", $realtime);

    iteration = 0;
    kept_old = 0;
    took_new = 0;
    foreach (kinds[k])
      for (int offset = -4; offset < 32; offset++) begin
        int point;
        logic [29:0] new_value;
        logic [1:0] status;
        bit answered;
        bit done;

        point = (iteration * 149 + 37) % 4096;
        if (iteration % 5 == 0) point = point_index(1 + 2 * (iteration % 7), 1 + 2 * (iteration % 5), 1 + iteration % 14);
        new_value = random_point_value();
        if (new_value == table_lower[point]) new_value = ~new_value;

        // reset lands offset clk_pix cycles after the data word is sampled
        ring_push_packet(header(OP_WRITE, ADDR_TABLE + 16'(point)), {2'b00, new_value});
        repeat (3 + loop_base) @(posedge clk_ring);
        answered = 0;
        fork
          begin
            logic [31:0] request;
            int waited;
            waited = 0;
            while (answer_status.size() == 0 && waited < 8) begin
              @(posedge clk_ring);
              waited++;
            end
            if (answer_status.size() != 0) begin
              status = answer_status.pop_front();
              void'(answer_data.pop_front());
              void'(answer_request.pop_front());
              answered = 1;
            end
          end
          begin
            #(real'(offset + 4) * pix_period + 0.37 * real'((offset + 4) % 3));
            wait_between_edges();
            if (kinds[k] != 1) rst_pix_n = 1'b0;
            if (kinds[k] != 0) rst_ring_n = 1'b0;
          end
        join
        #320.5;
        wait_between_edges();
        rst_pix_n = 1'b1;
        rst_ring_n = 1'b1;
        done = !answered || status == ST_DONE;
        // the model keeps the old value, and the probe decides
        clear_lane_queues();
        repeat (30 + loop_base) @(posedge clk_ring);
        read_status(value);
        check(value[4] == 1'b1 && value[2] == 1'b1, $sformatf("STATUS %h after reset", value));
        check(kinds[k] == 0 || value[1] == 1'b1, "RING_RESET not set");
        check(kinds[k] == 1 || value[0] == 1'b1, "PIX_RESET not set");
        if (kinds[k] != 1) begin
          write_probe_curve(1);
          drain_writes();
        end
        repeat (DRAIN_CYCLES) @(posedge clk_pix);

        // probe the point in every lane, and its upper copy
        alternative_point = point;
        alternative_value = new_value;
        variant_group = iteration;
        variant_mask = done ? (kinds[k] == 1 ? 4'b0101 : 4'b1101) : 4'b0001;
        push_beat(1, 1, 0, probe_data(point, point, point, point));
        push_beat(1, 0, 0, probe_data(point | 1, point & ~1, point ^ 16, point));
        // just below the grid point, the cell below reads the upper copy of an odd-odd point
        if (pair_point(point) && (point & 15) != 0)
          push_beat(1, 0, 1, {4{probe_value(point >> 8), probe_value((point >> 4) & 15), 16'(probe_value(point & 15) - 1)}});
        push_idle(2);
        wait_outputs();
        if (group_mask.exists(iteration) && group_mask[iteration][0]) kept_old++;
        if (group_mask.exists(iteration) && !group_mask[iteration][0]) begin
          took_new++;
          if (group_mask[iteration][2]) begin
            table_lower[point] = new_value;
            table_upper[point] = new_value;
          end else if (group_mask[iteration][3]) begin
            table_lower[point] = new_value;
          end
        end
        variant_mask = 4'b0001;
        variant_group = -1;
        alternative_point = -1;

        // the FIFO still works
        new_value = random_point_value();
        ring_write(ADDR_TABLE + 16'(point), {2'b00, new_value});
        drain_writes();
        push_beat(1, 0, 0, probe_data(point, point, point, point));
        push_idle(1);
        wait_outputs();
        if (iteration % 12 == 0)
          $display("%t reset_sweep: iteration %0d (reset %0d, offset %0d, answered %0d, done %0d)", $realtime,
                   iteration, kinds[k], offset, answered, done);
        iteration++;
      end

    $display("%t reset_sweep: %0d writes lost and %0d applied across the resets", $realtime, kept_old, took_new);
    check(kept_old > 0 && took_new > 0, "the sweep never saw both outcomes");

    // every point in every lane, and the registers
    $display("%t reset_sweep: full table check", $realtime);
    for (int point = loop_base; point < 4096; point++)
      push_beat(1, point == 0, 0, probe_data(point, (point + 1024) % 4096, (point + 2048) % 4096, (point + 3072) % 4096));
    push_idle(1);
    wait_outputs();
    write_random_registers(1);
    drain_writes();
    push_frame(2, 300, 3);
    wait_outputs();
  endtask

  // Move a reset edge 0.4 ns on when it would land within 0.3 ns of an edge of either clock.
  task automatic step_off_edges();
    realtime now;
    now = $realtime;
    if (now - ring_edge_time < 0.3 || ring_edge_time + ring_period - now < 0.3 || now - pix_edge_time < 0.3
        || pix_edge_time + pix_period - now < 0.3)
      #0.4;
  endtask

  // run: ring requests decided around the fall of the pixel reset
  localparam int DECIDE_STEPS = 40;
  localparam int DECIDE_PACKETS = 28;
  localparam int PIX_READY_EDGES = 8;

  task automatic test_reset_decide();
    int next_point;
    int uncertain [$];
    int written [$];
    int refused;
    int ready_first;
    int waiting_last;
    logic [31:0] value;

    if (!table_loaded) load_table(1);
    drain_writes();
    read_status(value);
    next_point = 0;
    refused = 0;
    ready_first = 1 << 30;
    waiting_last = 0;

    for (int step = loop_base; step < DECIDE_STEPS; step++) begin
      logic [31:0] words [$];
      int points [DECIDE_PACKETS];
      longint first;
      longint fall_edge;
      longint rise_edge;
      longint ready_edge;
      realtime fall_edge_time;
      realtime fall_time;
      int reads_in_reset;
      int reads_ready;

      // Packets repeat a table write, a STATUS read, a lane register write or COMMIT, and a STATUS read.
      for (int j = loop_base; j < DECIDE_PACKETS; j++) begin
        points[j] = -1;
        if (j % 4 == 0) begin
          logic [29:0] point_value;
          points[j] = (next_point * 37 + 11) % 4096;
          next_point++;
          written.push_back(points[j]);
          point_value = random_point_value();
          if (point_value == table_lower[points[j]]) point_value = ~point_value;
          words.push_back(header(OP_WRITE, ADDR_TABLE + 16'(points[j])));
          words.push_back({2'b00, point_value});
        end else if (j % 12 == 10) begin
          words.push_back(header(OP_WRITE, ADDR_LANE + 16'(REG_COMMIT)));
          words.push_back(32'd0);
        end else if (j % 4 == 2) begin
          words.push_back(header(OP_WRITE, ADDR_LANE + 16'(REG_GAIN + j % 3)));
          words.push_back({16'd0, 16'h3C00 + 16'($urandom_range(1, 255))});
        end else begin
          words.push_back(header(OP_READ, ADDR_STATUS));
          words.push_back(32'h5A5A_0001);
        end
      end

      // The fall moves a fifth of a ring cycle per step, from 0.7 ns after edge fall_edge, over four packets.
      wait_between_edges();
      clear_answers();
      first = ring_edge + 3;
      schedule_burst(first, words);
      fall_edge = first + 6 + step / 5;
      do @(posedge clk_ring); while (ring_edge < fall_edge);
      fall_edge_time = $realtime;
      #(0.7 + 4.0 * real'(step % 5));
      step_off_edges();
      rst_pix_n = 1'b0;
      fall_time = $realtime;
      #330.0;
      rst_pix_n = 1'b1;
      rise_edge = ring_edge;
      wait_ring_gap(first + 2 * DECIDE_PACKETS + 6);

      // Judge each request by the edge that sampled its data word.
      if (answer_status.size() != DECIDE_PACKETS) begin
        fail($sformatf("step %0d: %0d answers to %0d packets", step, answer_status.size(), DECIDE_PACKETS));
        continue;
      end
      ready_edge = -1;
      reads_in_reset = 0;
      reads_ready = 0;
      for (int j = loop_base; j < DECIDE_PACKETS; j++) begin
        longint decided;
        bit is_read;
        bit ready;
        string what;
        decided = first + 2 * j + 1;
        is_read = answer_request[j][23:20] == OP_READ;
        ready = is_read ? answer_data[j][4] : answer_status[j] == ST_DONE;
        what = is_read ? "STATUS read" : $sformatf("write to %h", answer_request[j][15:0]);
        if (is_read) check(answer_status[j] == ST_DONE && answer_data[j][1] == 1'b0,
                           $sformatf("step %0d: STATUS read answered %0d with %h", step, answer_status[j], answer_data[j]));
        if (decided <= fall_edge) begin
          check(ready && (!is_read || answer_data[j][0] == 1'b0),
                $sformatf("step %0d: %s decided before the fall answered %0d with %h", step, what, answer_status[j],
                          answer_data[j]));
          if (points[j] >= 0 && answer_status[j] == ST_DONE) uncertain.push_back(points[j]);
        end else if (ready_edge < 0 && !(ready && decided >= rise_edge)) begin
          if (ready) begin
            fail($sformatf("step %0d: %s decided %0.1f ns after rst_pix_n fell %s", step, what,
                           fall_edge_time + ring_period * real'(decided - fall_edge) - fall_time,
                           is_read ? $sformatf("shows PIX_READY (%h)", answer_data[j]) : "answered done"));
          end else begin
            if (decided >= rise_edge) begin
              if (decided - rise_edge + 1 > waiting_last) waiting_last = int'(decided - rise_edge) + 1;
              check(decided - rise_edge < PIX_READY_EDGES,
                    $sformatf("step %0d: %s not taken at clk_ring edge %0d after rst_pix_n rose", step, what,
                              decided - rise_edge + 1));
            end
            if (is_read) begin
              check(reads_in_reset == 0 || answer_data[j][0] == 1'b1,
                    $sformatf("step %0d: STATUS %h in pixel reset without PIX_RESET", step, answer_data[j]));
              reads_in_reset++;
            end else begin
              refused++;
            end
          end
        end else begin
          if (ready_edge < 0) ready_edge = decided;
          if (!ready) fail($sformatf("step %0d: %s decided %0d edges after PIX_READY returned answered %0d with %h", step,
                                     what, decided - ready_edge, answer_status[j], answer_data[j]));
          if (is_read) begin
            check(answer_data[j][0] == (reads_ready == 0),
                  $sformatf("step %0d: STATUS %h, read %0d after PIX_READY returned", step, answer_data[j], reads_ready));
            reads_ready++;
          end
        end
      end

      if (ready_edge < 0) fail($sformatf("step %0d: PIX_READY not back by the end of the burst", step));
      else if (ready_edge - rise_edge + 1 < ready_first) ready_first = int'(ready_edge - rise_edge) + 1;
      clear_answers();

      // Refused writes leave the copy alone.
      for (int c = loop_base; c < 3; c++) ring_read_check(ADDR_LANE + 16'(REG_GAIN + c), {16'd0, copy[c]});
      drain_writes();
      if (step % 8 == 7)
        $display("%t reset_decide: step %0d, %0d writes refused so far", $realtime, step, refused);
    end

    // PIX_READY returns at one edge after the rise, so the two figures must meet.
    $display("%t reset_decide: %0d writes refused, %0d done before the fall", $realtime, refused, uncertain.size());
    $display("%t reset_decide: PIX_READY 0 up to clk_ring edge %0d after the rise, and 1 from edge %0d", $realtime,
             waiting_last, ready_first);
    check(ready_first == waiting_last + 1, "PIX_READY returns at different edges after the rise");
    $display("FIGURE pix_ready_edges %0d", ready_first);

    // Clear any commit armed in the lanes with one more reset, then rewrite the points whose writes
    // were done before a fall.
    wait_between_edges();
    rst_pix_n = 1'b0;
    #330.0;
    wait_between_edges();
    rst_pix_n = 1'b1;
    repeat (PIX_READY_EDGES + 2) @(posedge clk_ring);
    read_status(value);
    check(value[4:0] == 5'b10101, $sformatf("STATUS %h after the last pixel reset", value));
    foreach (uncertain[i]) ring_write(ADDR_TABLE + 16'(uncertain[i]), {2'b00, random_point_value()});
    drain_writes();

    // probe every point written
    for (int c = loop_base; c < 3; c++) ring_write(ADDR_LANE + 16'(REG_GAIN + c), 32'h0000_3C00);
    write_probe_curve(1);
    drain_writes();
    for (int i = loop_base; i < written.size(); i += 4)
      push_beat(1, i == 0, 0, probe_data(written[i], written[(i + 1) % written.size()], written[(i + 2) % written.size()],
                                         written[(i + 3) % written.size()]));
    push_idle(2);
    wait_outputs();
  endtask

  task automatic watch_pix_clear(output int ordinal);
    ordinal = 0;
    for (int e = 1; e <= 6 && ordinal == 0; e++) begin
      @(posedge clk_pix);
      if ({m_axis_tvalid, m_axis_tuser, m_axis_tlast, m_axis_tdata} === '0) ordinal = e;
    end
  endtask

  task automatic watch_ring_clear(output int ordinal);
    ordinal = 0;
    for (int e = 1; e <= 6 && ordinal == 0; e++) begin
      @(posedge clk_ring);
      if (ring_out_valid === 1'b0 && ring_out_data === '0) ordinal = e;
    end
  endtask

  // run: output ports while a reset falls in mid-cycle
  task automatic test_reset_edges();
    string kind_names [3] = '{"pixel", "ring", "both"};
    logic [31:0] value;

    if (!table_loaded) load_table(1);
    drain_writes();
    for (int kind = loop_base; kind < 3; kind++)
      for (int traffic = loop_base; traffic < 2; traffic++)
        for (int offset = loop_base; offset < 5; offset++) begin
          longint first;
          real period;
          int pix_cleared;
          int ring_cleared;

          // node 2 packets through the block, and a stream
          wait_fifo_empty();
          wait_between_edges();
          first = ring_edge + 2;
          if (traffic) begin
            logic [31:0] words [$];
            push_frame(1, 240, 0);
            for (int i = loop_base; i < 32; i++) begin
              words.push_back({8'h02, OP_WRITE, ST_REQUEST, 2'b00, 16'h0200 + 16'(i)});
              words.push_back($urandom);
            end
            schedule_burst(first, words);
          end

          // fall at a tenth, three tenths and so on of a cycle of the reset's clock
          wait_ring_gap(first + 20);
          period = kind == 1 ? ring_period : pix_period;
          if (kind == 1) @(posedge clk_ring);
          else @(posedge clk_pix);
          #(period * (0.1 + 0.2 * real'(offset)));
          step_off_edges();
          if (kind != 1) rst_pix_n = 1'b0;
          if (kind != 0) rst_ring_n = 1'b0;
          pix_cleared = 0;
          ring_cleared = 0;
          fork
            if (kind != 1) watch_pix_clear(pix_cleared);
            if (kind != 0) watch_ring_clear(ring_cleared);
          join
          if (traffic) begin
            check(kind == 1 || pix_cleared == 3 || pix_cleared == 4,
                  $sformatf("m_axis 0 as sampled from clk_pix edge %0d after the fall", pix_cleared));
            check(kind == 0 || ring_cleared == 3 || ring_cleared == 4,
                  $sformatf("ring_out 0 as sampled from clk_ring edge %0d after the fall", ring_cleared));
          end
          #320.0;
          wait_between_edges();
          rst_pix_n = 1'b1;
          rst_ring_n = 1'b1;

          // the block works on
          wait_ring_gap(first + 70);
          wait_outputs();
          read_status(value);
          check(value[4] == 1'b1 && value[0] == (kind != 1) && value[1] == (kind != 0),
                $sformatf("STATUS %h after a %s reset", value, kind_names[kind]));
          ring_write(ADDR_SCRATCH, 32'hED6E_0000 + 32'(10 * kind + offset));
          ring_read_check(ADDR_SCRATCH, 32'hED6E_0000 + 32'(10 * kind + offset));
          $display("%t reset_edges: %s reset at %0.1f of a cycle, %s, outputs 0 from edge %0d (pixel) and %0d (ring)",
                   $realtime, kind_names[kind], 0.1 + 0.2 * real'(offset), traffic ? "with traffic" : "alone",
                   pix_cleared, ring_cleared);
        end
  endtask

  // run: full table in vertical blanking, and writes in active video
  task automatic test_table_load();
    localparam int LINE = 960;
    localparam int HBLANK = 16;
    int vblank_cycles;
    realtime start_time;
    realtime load_time;
    logic [15:0] addresses [$];
    logic [31:0] values [$];
    int done;
    logic [31:0] value;

    load_table(0);
    write_probe_curve(1);
    drain_writes();
    vblank_cycles = 25000;
    if ($test$plusargs("full_blanking")) vblank_cycles = 86400;

    // frame, then a full table in the vertical blanking
    push_frame(2, LINE, HBLANK);
    push_idle(vblank_cycles);
    push_frame(2, LINE, HBLANK);
    while (pixel_queue.size() > vblank_cycles + 2 * (LINE + HBLANK) - 5) @(posedge clk_pix);
    start_time = $realtime;
    for (int point = loop_base; point < 4096; point++) begin
      addresses.push_back(ADDR_TABLE + 16'(point));
      values.push_back({2'b00, random_point_value()});
    end
    ring_write_burst(addresses, values, done);
    check(done == 4096, "table write refused in blanking");
    wait_fifo_empty();
    load_time = $realtime - start_time;
    $display("FIGURE table_load_us %0.1f", load_time / 1000.0);
    check(load_time < real'(vblank_cycles) * pix_period, "table load longer than the blanking");
    check(load_time < 800000.0, "table load longer than UHD 50p blanking");
    // the lanes apply each write within their queue, before the next frame
    check(pixel_queue.size() > 2 * (LINE + HBLANK) + DRAIN_CYCLES, "blanking ended before the table was loaded");
    repeat (DRAIN_CYCLES) @(posedge clk_pix);
    drain_model();
    wait_outputs();
    $display("%t table_load: new table used from the next frame", $realtime);

    // writes in active video, one per line, taken by the horizontal blanking
    push_frame(6, LINE, HBLANK);
    for (int line = loop_base; line < 5; line++) begin
      int point;
      case (line)
        0: point = point_index(3, 5, 0);
        1: point = point_index(7, 7, 15);
        2: point = point_index(9, 1, 8);
        3: point = point_index(11, 9, 3);
        default: point = point_index(15, 10, 3);
      endcase
      while (pixel_queue.size() > (6 - line) * (LINE + HBLANK) - 100) @(posedge clk_pix);
      ring_write(ADDR_TABLE + 16'(point), {2'b00, random_point_value()});
      for (int i = loop_base; i < 200; i++)
        pixel_queue[pixel_queue.size() - (5 - line) * (LINE + HBLANK) + i] =
          {1'b0, 1'b0, 1'b1, probe_data(point, point, point ^ 1, point ^ 16)};
    end
    wait_outputs();

    // back-to-back writes to one point and to both points of a pair word
    begin
      int point;
      point = point_index(5, 11, 6);
      addresses.delete();
      values.delete();
      addresses = '{ADDR_TABLE + 16'(point), ADDR_TABLE + 16'(point), ADDR_TABLE + 16'(point + 1),
                    ADDR_TABLE + 16'(point_index(2, 2, 2)), ADDR_TABLE + 16'(point_index(2, 2, 2))};
      values = '{32'h1111_1111, 32'h0ABC_DEF0, 32'h0123_4567, 32'h0000_0001, 32'h3FFF_FFFF};
      ring_write_burst(addresses, values, done);
      drain_writes();
      for (int i = loop_base; i < 32; i++)
        push_beat(1, i == 0, 0, {probe_pixel(5, 11, 6), probe_pixel(5, 11, 7), probe_pixel(2, 2, 2),
                                 {probe_value(5), probe_value(11), 16'(probe_value(7) - i)}});
      push_idle(1);
      wait_outputs();
    end

    // FIFO full in continuous video, and refusals
    begin
      int accepted;
      int refused;
      logic [1:0] status;
      logic [31:0] request;
      for (int i = loop_base; i < 3000; i++) push_beat(1, i % 1000 == 0, i % 500 == 499, probe_data(i % 4096, 300, 1000, 4095));
      repeat (100 + loop_base) @(posedge clk_pix);
      accepted = 0;
      refused = 0;
      for (int i = loop_base; i < 30; i++) begin
        logic [15:0] address;
        address = i % 4 == 3 ? ADDR_LANE + 16'(REG_GAIN + 2) : ADDR_TABLE + 16'(i * 131 % 4096);
        ring_push_packet(header(OP_WRITE, address), 32'h0000_3C00 + i);
        ring_collect(status, value, request);
        if (status == ST_DONE) accepted++;
        else refused++;
      end
      read_status(value);
      check(value[3] == 1'b1 && value[20:16] == 5'd16 && value[2] == 1'b0,
            $sformatf("STATUS %h with the FIFO full", value));
      check(refused > 0 && accepted >= 16, $sformatf("%0d done and %0d refused with no idle slot", accepted, refused));
      ring_read_check(ADDR_LANE + 16'(REG_GAIN + 2), {16'd0, copy[REG_GAIN + 2]});
      $display("%t table_load: %0d writes done and %0d refused with the FIFO full", $realtime, accepted, refused);
      wait_pixels_sent();
      repeat (20 + loop_base) @(posedge clk_pix);
      drain_writes();
      ring_write(ADDR_LANE + 16'(REG_COMMIT), 32'd0);
      drain_writes();
      for (int point = loop_base; point < 4096; point += 4)
        push_beat(1, point == 0, 0, probe_data(point, point + 1, point + 2, point + 3));
      push_idle(1);
      wait_outputs();
    end

    // commit sent so that it lands around a frame start, each time a cycle later
    $display("%t table_load: commits near frame starts", $realtime);
    for (int shift = loop_base; shift < 16; shift++) begin
      logic [1:0] status;
      logic [31:0] request;
      write_registers('{REG_GAIN, REG_DITHER}, '{16'h3800 + 16'(shift * 40), 16'(shift % 2)}, 0);
      push_frame(1, 200, 0);
      push_frame(1, 60, 0);
      push_frame(1, 60, 0);
      while (pixel_queue.size() > 120 + 4 + 2 * shift) @(posedge clk_pix);
      commit_uncertain = 1;
      model_notes = 0;
      ring_push_packet(header(OP_WRITE, ADDR_LANE + 16'(REG_COMMIT)), 32'd0);
      ring_collect(status, value, request);
      model_notes = 1;
      check(status == ST_DONE, "commit not done");
      wait_outputs();
      check(!commit_uncertain, "no frame start after the commit");
    end

    // register writes without a commit while pixels flow, in effect only from the frame after a commit
    $display("%t table_load: register writes without a commit during video", $realtime);
    push_frame(3, 300, 4);
    push_frame(3, 300, 4);
    push_frame(2, 300, 4);
    repeat (150 + loop_base) @(posedge clk_pix);
    write_random_registers(0);
    check(pixel_queue.size() > 5 * 304, "frame ended before the register writes were done");
    while (pixel_queue.size() > 2 * 304 + 450) @(posedge clk_pix);
    ring_write(ADDR_LANE + 16'(REG_COMMIT), 32'd0);
    check(pixel_queue.size() > 2 * 304 + READY_MARGIN + 50, "commit done too close to the frame start");
    wait_outputs();

    // Register writes done after a commit and before the frame start wait for the commit, so the
    // next frame runs without them and they take effect only at the frame after the next commit.
    $display("%t table_load: register writes queued behind a commit", $realtime);
    push_frame(3, 300, 4);
    push_frame(2, 300, 4);
    push_frame(2, 300, 4);
    repeat (150 + loop_base) @(posedge clk_pix);
    write_registers('{REG_GAIN + 1, REG_MATRIX + 1}, '{16'h3A00, 16'h3000}, 1);
    write_registers('{REG_GAIN, REG_GAIN + 2, REG_CURVE + 1, REG_DITHER}, '{16'h3500, 16'h3E00, 16'h0700, 16'h0001}, 0);
    check(queue_kind.size() >= 4 && queue_kind[queue_kind.size() - 1] == ITEM_REGISTER,
          "register writes not queued behind the commit");
    check(pixel_queue.size() > 4 * 304 + READY_MARGIN + 50, "writes behind the commit done too close to the frame start");
    while (pixel_queue.size() > 3 * 304) @(posedge clk_pix);
    check(queue_kind.size() == 0, "register writes still queued after the frame start");
    ring_write(ADDR_LANE + 16'(REG_COMMIT), 32'd0);
    check(pixel_queue.size() > 2 * 304 + READY_MARGIN + 50, "second commit done too close to the frame start");
    wait_outputs();
  endtask

  // run: writes queued behind held table writes
  task automatic test_queue();
    logic [31:0] value;
    int accepted;
    logic [1:0] status;
    logic [31:0] request;
    int points [8];
    int pair_points [10];
    int identity_registers [$];
    logic [15:0] identity_values [$];

    load_table(1);
    write_random_registers(1);
    drain_writes();
    for (int i = loop_base; i < 8; i++) points[i] = i == 0 ? point_index(3, 3, 7) : (i * 523 + 11) % 4096;

    // continuous video; table and register writes pile up
    for (int i = loop_base; i < 4000; i++) push_beat(1, i % 400 == 0, i % 200 == 199, i % 3 == 0 ? probe_data(points[i % 8], points[(i + 1) % 8], points[(i + 2) % 8], points[(i + 3) % 8]) : random_data());
    repeat (60 + loop_base) @(posedge clk_pix);
    accepted = 0;
    for (int i = loop_base; i < 24; i++) begin
      logic [15:0] address;
      logic [31:0] data;
      case (i % 4)
        0, 2: begin address = ADDR_TABLE + 16'(points[(i / 2) % 8]); data = {2'b00, random_point_value()}; end
        1: begin address = ADDR_LANE + 16'(REG_MATRIX + (i / 4) % 9); data = {1'b0, 5'($urandom_range(12, 15)), 10'($urandom)}; end
        default: begin address = ADDR_LANE + 16'(i < 20 ? REG_CURVE + 1 : REG_COMMIT); data = 32'h0780 + i; end
      endcase
      ring_push_packet(header(OP_WRITE, address), data);
      ring_collect(status, value, request);
      if (status == ST_DONE) accepted++;
    end
    $display("%t queue: %0d of 24 writes done during video", $realtime, accepted);
    check(accepted >= 19, "too few writes done while the lanes hold a table write");
    check(pixel_queue.size() > 1500, "video ended before the idle slots");

    // isolated idle slots, far apart, each takes one table write
    for (int slot = loop_base; slot < 30; slot++) begin
      push_beat(0, 0, 0, '0);
      for (int i = loop_base; i < 160; i++)
        push_beat(1, i == 80, 0, i % 2 ? probe_data(points[i % 8], points[(i + 3) % 8], points[(i + 5) % 8], points[(i + 7) % 8]) : random_data());
    end
    wait_outputs();
    check(queue_kind.size() == 0, "done writes still pending in the model after the idle slots");

    // blanking, then everything is in effect
    drain_writes();
    check_copy();
    ring_write(ADDR_LANE + 16'(REG_COMMIT), 32'd0);
    drain_writes();
    push_frame(2, 200, 2);
    for (int i = loop_base; i < 16; i++) push_beat(1, 0, 0, probe_data(points[i % 8], points[(i + 1) % 8], points[(i + 2) % 8], points[(i + 3) % 8]));
    push_idle(1);
    wait_outputs();

    // pair writes released by idle runs of three and of one cycle
    // The pixels here read blue 0 to 9 and the writes go to blue 10 to 14, so the exact slot of each
    // write does not matter until the probes after blanking.
    for (int a = loop_base; a < 'h19; a++)
      if (lane_register_defined(a)) begin
        identity_registers.push_back(a);
        identity_values.push_back(register_reset(a));
      end
    identity_registers.push_back(REG_DITHER);
    identity_values.push_back(16'h0000);
    write_registers(identity_registers, identity_values, 0);
    write_probe_curve(1);
    drain_writes();
    for (int i = loop_base; i < 10; i++) pair_points[i] = point_index(2 * (i % 8) + 1, 2 * (i * 3 % 8) + 1, 10 + i % 5);
    for (int i = loop_base; i < 1500; i++) push_beat(1, i == 0, 0, low_probe_data());
    repeat (60 + loop_base) @(posedge clk_pix);
    for (int i = loop_base; i < 10; i++) ring_write(ADDR_TABLE + 16'(pair_points[i]), {2'b00, random_point_value()});
    check(pixel_queue.size() > 200, "video ended before the pair writes were done");
    for (int run = loop_base; run < 40; run++) begin
      push_idle(run % 2 == 0 ? 3 : 1);
      for (int i = loop_base; i < 8; i++) push_beat(1, 0, 0, low_probe_data());
    end
    wait_outputs();
    drain_writes();
    for (int i = loop_base; i < 10; i++) begin
      push_beat(1, 0, 0, probe_data(pair_points[i], pair_points[i], pair_points[i], pair_points[i]));
      push_beat(1, 0, 0, {4{probe_value(pair_points[i] >> 8), probe_value((pair_points[i] >> 4) & 15),
                            16'(probe_value(pair_points[i] & 15) - 1)}});
    end
    push_idle(1);
    wait_outputs();
  endtask

  // runs, each in a process of its own
  // Every run is a separate process, so that the simulator builds each one as a function of its
  // own instead of one very large function, which took half an hour to compile. +test takes a
  // list of runs separated by commas, which go one after the other in one simulation.
  string run_name = "";
  event run_start;
  bit run_done = 0;

  function automatic bit case_run(string name);
    return name == "workload" || name == "classes" || name == "cells" || name == "curve" || name == "matrix_low"
           || name == "matrix_high";
  endfunction

  function automatic bit known_run(string name);
    return case_run(name) || name == "ring" || name == "reset_pix" || name == "reset_ring" || name == "ring_reset_burst"
           || name == "ring_reset_cut" || name == "reset_sweep" || name == "reset_decide" || name == "reset_edges"
           || name == "table_load" || name == "queue";
  endfunction

  initial begin : process_case
    forever begin
      @(run_start);
      if (case_run(run_name)) begin
        run_case(run_name);
        run_done = 1;
      end
    end
  end

  initial begin : process_ring
    forever begin
      @(run_start);
      if (run_name == "ring") begin
        test_ring();
        run_done = 1;
      end
    end
  end

  initial begin : process_reset_pix
    forever begin
      @(run_start);
      if (run_name == "reset_pix") begin
        test_reset_pix();
        run_done = 1;
      end
    end
  end

  // The sign-off allows twelve runs, so reset_ring also runs both burst sweeps.
  initial begin : process_reset_ring
    forever begin
      @(run_start);
      if (run_name == "reset_ring") begin
        test_reset_ring();
        test_ring_reset_burst();
        test_ring_reset_cut();
        run_done = 1;
      end
    end
  end

  initial begin : process_ring_reset_burst
    forever begin
      @(run_start);
      if (run_name == "ring_reset_burst") begin
        test_ring_reset_burst();
        run_done = 1;
      end
    end
  end

  initial begin : process_ring_reset_cut
    forever begin
      @(run_start);
      if (run_name == "ring_reset_cut") begin
        test_ring_reset_cut();
        run_done = 1;
      end
    end
  end

  initial begin : process_reset_sweep
    forever begin
      @(run_start);
      if (run_name == "reset_sweep") begin
        test_reset_sweep();
        run_done = 1;
      end
    end
  end

  initial begin : process_reset_decide
    forever begin
      @(run_start);
      if (run_name == "reset_decide") begin
        test_reset_decide();
        run_done = 1;
      end
    end
  end

  initial begin : process_reset_edges
    forever begin
      @(run_start);
      if (run_name == "reset_edges") begin
        test_reset_edges();
        run_done = 1;
      end
    end
  end

  initial begin : process_table_load
    forever begin
      @(run_start);
      if (run_name == "table_load") begin
        test_table_load();
        run_done = 1;
      end
    end
  end

  initial begin : process_queue
    forever begin
      @(run_start);
      if (run_name == "queue") begin
        test_queue();
        run_done = 1;
      end
    end
  end

  // main
  string run_names [$];
  bit video_expected = 0;

  initial begin
    int seed;
    longint watchdog_ns;
    $timeformat(-9, 1, " ns", 12);
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    cross_check = $test$plusargs("cross_check");
    for (int lane = loop_base; lane < 4; lane++) dither_state[lane] = dither_seed(lane);
    reset_lane_registers();
    reset_copy();
    for (int point = loop_base; point < 4096; point++) begin
      table_lower[point] = 'x;
      table_upper[point] = 'x;
    end
    $display("test %s, clk_pix %0.3f ns, clk_ring %0.1f ns", test_name, pix_period, ring_period);

    // split the list of runs
    begin
      int from;
      from = 0;
      for (int i = loop_base; i <= test_name.len(); i++)
        if (i == test_name.len() || test_name[i] == ",") begin
          run_names.push_back(test_name.substr(from, i - 1));
          from = i + 1;
        end
    end
    foreach (run_names[i]) begin
      if (!known_run(run_names[i])) fail({"unknown test ", run_names[i]});
      if (run_names[i] != "ring" && run_names[i] != "ring_reset_cut") video_expected = 1;
    end
    if (errors != 0) finish_run();

    power_on();
    foreach (run_names[i]) begin
      run_name = run_names[i];
      run_done = 0;
      ->run_start;
      wait (run_done);
      $display("%t %s: done", $realtime, run_name);
    end
    $display("%t %s: %0d beats in, %0d beats out, %0d ring words checked", $realtime, test_name,
             beats_accepted, beats_out, ring_words_checked);
    $display("%t %0d changes of ring_out and %0d of m_axis, each at an edge of its clock", $realtime,
             ring_out_changes, m_axis_changes);
    if (beats_out == 0 && video_expected) fail("no output beat seen");
    finish_run();
  end

  initial begin
    wait (errors >= 20);
    finish_run();
  end

  // watchdog
  initial begin
    realtime limit;
    limit = 20_000_000.0;
    if ($test$plusargs("full_blanking")) limit = 40_000_000.0;
    #(limit);
    fail("watchdog: run did not finish");
    finish_run();
  end

endmodule
