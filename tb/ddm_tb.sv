`timescale 1ns/1ps

// Self-checking top-level testbench of Bravoite-DDM
module ddm_tb;
  import ddm_matcher::*;

  localparam int LANES = 8;
  localparam real DSP_PERIOD = 1.176;
  localparam real OTN_PERIOD = 1.428;
  localparam real APB_PERIOD = 10.0;
  localparam string MATCHER_VECTORS = "tests/cases/matcher_vectors.txt";
  localparam int MATCHER_VECTORS_LEAST = 100;

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_ALARM = 12'h00C;
  localparam logic [11:0] REG_ALARM_MASK = 12'h010;
  localparam logic [11:0] REG_COMP = 12'h020;
  localparam logic [11:0] REG_MARKER_LO = 12'h024;
  localparam logic [11:0] REG_MARKER_HI = 12'h028;
  localparam logic [11:0] REG_FRAME = 12'h02C;
  localparam logic [11:0] REG_DESKEW = 12'h030;
  localparam logic [11:0] REG_FILL_TARGET = 12'h034;
  localparam logic [11:0] REG_LANE_CNT = 12'h040;
  localparam logic [11:0] REG_BUF_CNT = 12'h060;
  localparam logic [11:0] REG_SLIP_CNT = 12'h064;
  localparam logic [11:0] REG_BLOCK_CNT = 12'h068;
  localparam logic [11:0] REG_LOCK = 12'h070;

  localparam logic [31:0] ID_VALUE = 32'h0DD30001;
  localparam logic [31:0] CTRL_APPLY = 32'h1;
  localparam logic [31:0] CTRL_SNAPSHOT = 32'h2;
  localparam logic [31:0] CTRL_CLEAR = 32'h4;
  localparam int STATUS_APPLY_BUSY = 0;
  localparam int STATUS_SNAP_BUSY = 1;
  localparam int STATUS_ALIGNED = 2;

  // compositions as COMP words (n3 n2 n1 n0), allowed by the reference model, and markers
  // with no shifted copy of their labels within eight amplitudes
  localparam logic [31:0] COMP_DEFAULT = 32'h0309161E;
  localparam logic [31:0] COMP_A = 32'h040A161C;
  localparam logic [31:0] COMP_B = 32'h0309171D;
  localparam logic [31:0] COMP_C = 32'h0309151F;
  localparam logic [31:0] COMP_SUM_65 = 32'h0409161E;
  localparam logic [63:0] MARKER_DEFAULT = 64'h9E3779B97F4A7C15;
  localparam logic [63:0] MARKER_A = 64'hC3A596E10F2DB487;
  localparam logic [63:0] MARKER_B = 64'h5A17E3C9B2D8460F;
  localparam logic [63:0] MARKER_C = 64'h1F83D9ABFB41BD6B;
  localparam logic [63:0] MARKER_D = 64'h2B7E151628AED2A6;
  localparam logic [63:0] MARKER_E = 64'h6A09E667F3BCC908;
  localparam logic [63:0] MARKER_F = 64'hBB67AE8584CAA73B;
  localparam logic [63:0] MARKER_G = 64'h3C6EF372FE94F82B;

  // clocks and resets
  logic clk_dsp = 1'b0;
  logic clk_otn = 1'b0;
  logic clk_apb = 1'b0;
  logic clk_test = 1'b0;
  // The resets start high and fall at 0.1 ns, before the first clock edge. A reset that starts
  // low has no falling edge, so an asynchronous reset would act only at the first clock edge
  // and registers would keep their start values until then.
  logic rst_dsp_n = 1'b1;
  logic rst_otn_n = 1'b1;
  logic rst_apb_n = 1'b1;
  initial begin
    #0.1;
    rst_dsp_n = 1'b0;
    rst_otn_n = 1'b0;
    rst_apb_n = 1'b0;
  end

  initial forever #(DSP_PERIOD / 2) clk_dsp = ~clk_dsp;

  initial begin
    #0.211;
    forever #(OTN_PERIOD / 2) clk_otn = ~clk_otn;
  end

  initial begin
    #1.37;
    forever #(APB_PERIOD / 2) clk_apb = ~clk_apb;
  end

  // ports
  logic [127:0] rx_amp = '0;
  logic [63:0] rx_sign = '0;
  logic [7:0] rx_valid = '0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire [159:0] otuc_data;
  wire otuc_valid;
  wire otuc_fs;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire [7:0] sts_lock;
  wire sts_alarm;

  ddm_top dut (
    .clk_dsp(clk_dsp),
    .clk_otn(clk_otn),
    .clk_apb(clk_apb),
    .clk_test(clk_test),
    .rst_dsp_n(rst_dsp_n),
    .rst_otn_n(rst_otn_n),
    .rst_apb_n(rst_apb_n),
    .rx_amp(rx_amp),
    .rx_sign(rx_sign),
    .rx_valid(rx_valid),
    .otuc_data(otuc_data),
    .otuc_valid(otuc_valid),
    .otuc_fs(otuc_fs),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .sts_lock(sts_lock),
    .sts_alarm(sts_alarm),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out()
  );

  // run control
  string test_name = "workload";
  int unsigned seed = 1;
  int errors = 0;
  int max_errors = 1;
  bit verbose = 1'b0;
  bit run_ready = 1'b0;
  real watchdog_us = 80.0;
  logic [63:0] content_seed = 64'h0;
  logic [63:0] test_random_state = 64'h0;
  logic [63:0] traffic_random_state = 64'h0;
  longint dsp_cycles = 0;

  function automatic void error(string text);
    errors++;
    $display("ERROR at %0.3f ns: %s", $realtime, text);
    if (errors >= max_errors) begin
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void note(string text);
    $display("%10.3f ns  %s", $realtime, text);
  endfunction

  function automatic int unsigned test_random(int unsigned limit);
    test_random_state = mix(test_random_state);
    if (limit == 0)
      return 0;
    return int'(test_random_state[63:32] % limit);
  endfunction

  function automatic int unsigned traffic_random(int unsigned limit);
    traffic_random_state = mix(traffic_random_state);
    if (limit == 0)
      return 0;
    return int'(traffic_random_state[63:32] % limit);
  endfunction

  // Configuration
  typedef struct packed {
    logic [31:0] comp;
    logic [63:0] marker;
    logic [7:0] sf_blocks;
    logic [3:0] lock_good;
    logic [3:0] lock_bad;
    logic [8:0] deskew;
    logic [8:0] fill_target;
  } config_t;

  function automatic config_t default_config();
    config_t value;
    value.comp = COMP_DEFAULT;
    value.marker = MARKER_DEFAULT;
    value.sf_blocks = 8'd40;
    value.lock_good = 4'd2;
    value.lock_bad = 4'd3;
    value.deskew = 9'd128;
    value.fill_target = 9'd128;
    return value;
  endfunction

  function automatic logic [31:0] frame_word(config_t value);
    return {16'h0, value.lock_bad, value.lock_good, value.sf_blocks};
  endfunction

  // Traffic plan: the configuration of each superframe, by the first superframe it applies to.
  // plan_zero marks superframes that the design decodes with a wrong composition.
  int plan_start[$];
  config_t plan_config[$];
  bit plan_zero[$];

  function automatic int plan_of(int superframe);
    int index;
    index = 0;
    foreach (plan_start[i])
      if (plan_start[i] <= superframe)
        index = i;
    return index;
  endfunction

  function automatic int blocks_of(int superframe);
    return int'(plan_config[plan_of(superframe)].sf_blocks);
  endfunction

  function automatic void plan_from(int superframe, config_t value, bit zero);
    plan_start.push_back(superframe);
    plan_config.push_back(value);
    plan_zero.push_back(zero);
  endfunction

  // Lane generators
  int gen_superframe[LANES];
  int gen_block[LANES];
  int gen_amplitude[LANES];
  logic [127:0] gen_labels[LANES];
  logic [63:0] gen_signs[LANES];
  bit lane_run[LANES];
  int lane_pause[LANES];
  int lane_stop[LANES];
  int lane_phase[LANES];
  int lane_skew[LANES];
  int marker_fault[longint];
  int label_fault[longint];
  bit excess_parity[longint];

  function automatic longint fault_key(int lane, int superframe, int block);
    return longint'({lane[7:0], superframe[31:0], block[15:0]});
  endfunction

  // Deep-carry data: data block p of a lane, counted from superframe 0, holds 2^96 - 2^t with
  // t = p / 8 mod 96. With the default composition the dematcher's low ends just below that
  // point for every t but 36, so its final rounding adds one to 2^96 - 2^t - 1 and carries
  // through the t lowest data bits. Eight consecutive blocks give the same carry length to all
  // eight dematchers.
  bit carry_sweep = 1'b0;

  function automatic logic [95:0] block_value(int superframe, int block, int lane);
    int order;
    if (!carry_sweep)
      return block_data(content_seed, superframe, block, lane);
    order = superframe * blocks_of(superframe) + block - 1;
    return ~96'd0 << ((order / 8) % 96);
  endfunction

  // Composition check of the reference: the number (1 to 64) of the last symbol whose label
  // had no count left, or 0 when every symbol found one
  function automatic int excess_symbol(logic [127:0] labels, logic [31:0] comp);
    int counts[4];
    int last;
    for (int label = 0; label < 4; label++)
      counts[label] = int'(count_of(comp, label));
    last = 0;
    for (int symbol = 0; symbol < 64; symbol++) begin
      if (counts[labels[2*symbol +: 2]] == 0)
        last = symbol + 1;
      else
        counts[labels[2*symbol +: 2]]--;
    end
    return last;
  endfunction

  function automatic void prepare_block(int lane);
    int superframe;
    int block;
    config_t value;
    logic [63:0] key;
    logic [127:0] labels;
    logic [127:0] wrong;
    longint fault;
    int amplitude;
    int change;

    superframe = gen_superframe[lane];
    block = gen_block[lane];
    value = plan_config[plan_of(superframe)];
    if (block == 0) begin
      key = block_key(content_seed, superframe, 0, lane, 8'h3C);
      labels = {mix(key), value.marker};
      gen_signs[lane] = mix(key ^ 64'h1);
      if (marker_fault.exists(fault_key(lane, superframe, 0))) begin
        amplitude = marker_fault[fault_key(lane, superframe, 0)];
        labels[2*amplitude +: 2] = labels[2*amplitude +: 2] + 2'd1 + 2'(traffic_random(3));
      end
    end else begin
      if (!match(block_value(superframe, block, lane), value.comp, labels))
        error($sformatf("matcher gives no block for lane %0d superframe %0d block %0d comp %08h",
                        lane, superframe, block, value.comp));
      fault = fault_key(lane, superframe, block);
      if (label_fault.exists(fault)) begin
        amplitude = label_fault[fault];
        change = 1 + int'(traffic_random(3));
        wrong = labels;
        wrong[2*amplitude +: 2] = labels[2*amplitude +: 2] + 2'(change);

        // A planned parity of the excess symbol moves the fault on from its amplitude, through the
        // three other labels at each amplitude, until it has that parity. The last two amplitudes
        // give both parities, so the search always ends.
        if (excess_parity.exists(fault))
          for (int step = 1; step < 192 && excess_symbol(wrong, value.comp) % 2 != int'(excess_parity[fault]);
               step++) begin
            wrong = labels;
            wrong[2*((amplitude + step / 3) % 64) +: 2] = labels[2*((amplitude + step / 3) % 64) +: 2]
                                                         + 2'(1 + (change - 1 + step) % 3);
          end

        if (excess_symbol(wrong, value.comp) == 0)
          error($sformatf("wrong block of lane %0d superframe %0d block %0d has the right composition",
                          lane, superframe, block));
        if (excess_parity.exists(fault) && excess_symbol(wrong, value.comp) % 2 != int'(excess_parity[fault]))
          error($sformatf("wrong block of lane %0d superframe %0d block %0d has no excess symbol of the planned parity",
                          lane, superframe, block));
        labels = wrong;
      end
      gen_signs[lane] = block_signs(content_seed, superframe, block, lane);
    end
    gen_labels[lane] = labels;
  endfunction

  function automatic void next_amplitude(int lane, output logic [1:0] label, output logic sign);
    if (gen_amplitude[lane] == 0)
      prepare_block(lane);
    label = gen_labels[lane][2*gen_amplitude[lane] +: 2];
    sign = gen_signs[lane][gen_amplitude[lane]];
    gen_amplitude[lane]++;
    if (gen_amplitude[lane] == 64) begin
      gen_amplitude[lane] = 0;
      gen_block[lane]++;
      if (gen_block[lane] > blocks_of(gen_superframe[lane])) begin
        gen_block[lane] = 0;
        gen_superframe[lane]++;
      end
    end
  endfunction

  // Drops amplitudes from a lane's stream, which moves its marker phase
  function automatic void skip_amplitudes(int lane, int count);
    logic [1:0] label;
    logic sign;
    for (int i = 0; i < count; i++)
      next_amplitude(lane, label, sign);
  endfunction

  function automatic void set_lane_position(int lane, int amplitude);
    int length;
    int rest;
    length = 64 * (blocks_of(0) + 1);
    gen_superframe[lane] = amplitude / length;
    rest = amplitude % length;
    gen_block[lane] = rest / 64;
    gen_amplitude[lane] = rest % 64;
    if (gen_amplitude[lane] != 0)
      prepare_block(lane);
  endfunction

  function automatic int latest_superframe();
    int latest;
    latest = 0;
    for (int lane = 0; lane < LANES; lane++)
      if (gen_superframe[lane] > latest)
        latest = gen_superframe[lane];
    return latest;
  endfunction

  function automatic int earliest_superframe();
    int earliest;
    earliest = gen_superframe[0];
    for (int lane = 1; lane < LANES; lane++)
      if (gen_superframe[lane] < earliest)
        earliest = gen_superframe[lane];
    return earliest;
  endfunction

  // Superframe of the next marker that a lane sends, and how many amplitudes ahead it starts
  function automatic int next_marker(int lane, output int distance);
    if (gen_block[lane] == 0 && gen_amplitude[lane] == 0) begin
      distance = 0;
      return gen_superframe[lane];
    end
    distance = (blocks_of(gen_superframe[lane]) + 1 - gen_block[lane]) * 64 - gen_amplitude[lane];
    return gen_superframe[lane] + 1;
  endfunction

  // Order key of the last data block that a lane has sent completely
  function automatic longint last_sent_key(int lane);
    int superframe;
    int block;
    superframe = gen_superframe[lane];
    block = gen_block[lane] - 1;
    if (block < 1) begin
      superframe--;
      block = blocks_of(superframe);
    end
    return order_key(superframe, block, lane);
  endfunction

  function automatic longint order_key(int superframe, int block, int lane);
    return longint'(superframe) * 4096 + longint'(block) * 8 + longint'(lane);
  endfunction

  // Amplitudes a lane has sent since its superframe 0
  function automatic longint lane_position(int lane);
    longint position;
    position = 0;
    for (int superframe = 0; superframe < gen_superframe[lane]; superframe++)
      position += 64 * (blocks_of(superframe) + 1);
    return position + 64 * gen_block[lane] + gen_amplitude[lane];
  endfunction

  // Pauses the lanes so that each ends up lead[lane] words ahead of the lane with the least lead
  task automatic line_up_lanes(input int lead[LANES]);
    longint words[LANES];
    longint base;
    for (int lane = 0; lane < LANES; lane++)
      words[lane] = lane_position(lane) / 8 - longint'(lead[lane]);
    base = words[0];
    for (int lane = 1; lane < LANES; lane++)
      if (words[lane] < base)
        base = words[lane];
    for (int lane = 0; lane < LANES; lane++)
      lane_pause[lane] = int'(words[lane] - base);
  endtask

  task automatic wait_lanes_lined_up(input real timeout_ns);
    realtime deadline;
    bit paused;
    deadline = $realtime + timeout_ns;
    do begin
      @(negedge clk_dsp);
      paused = 1'b0;
      for (int lane = 0; lane < LANES; lane++)
        if (lane_pause[lane] > 0)
          paused = 1'b1;
      if ($realtime > deadline) begin
        error("timeout waiting for the lanes to line up");
        break;
      end
    end while (paused);
  endtask

  // Valid pattern: valid_share of every 20 cycles, at random places
  int valid_share = 16;
  bit valid_common = 1'b1;
  int full_rate_cycles = 0;
  longint burst_words = 0;
  logic [19:0] valid_frame[LANES];
  int frame_position = 0;
  realtime marker_sent_time[LANES];
  int marker_sent_superframe[LANES];

  function automatic logic [19:0] frame_pattern(int share);
    logic [19:0] bits;
    int needed;
    bits = '0;
    needed = share;
    for (int i = 0; i < 20; i++)
      if (int'(traffic_random(20 - i)) < needed) begin
        bits[i] = 1'b1;
        needed--;
      end
    return bits;
  endfunction

  always @(negedge clk_dsp) begin
    logic [1:0] label;
    logic sign;
    bit send;
    bit burst;

    dsp_cycles++;
    if (frame_position == 0) begin
      valid_frame[0] = frame_pattern(valid_share);
      for (int lane = 1; lane < LANES; lane++)
        valid_frame[lane] = valid_common ? valid_frame[0] : frame_pattern(valid_share);
    end
    burst = full_rate_cycles > 0;
    if (burst)
      full_rate_cycles--;

    for (int lane = 0; lane < LANES; lane++) begin
      send = lane_run[lane] && (burst || valid_frame[lane][frame_position]);
      if (send && lane_pause[lane] > 0) begin
        lane_pause[lane]--;
        send = 1'b0;
      end
      if (send && gen_superframe[lane] >= lane_stop[lane])
        send = 1'b0;
      if (send) begin
        if (gen_block[lane] == 0 && gen_amplitude[lane] <= 31 && gen_amplitude[lane] + 8 > 31) begin
          marker_sent_time[lane] = $realtime;
          marker_sent_superframe[lane] = gen_superframe[lane];
        end
        for (int i = 0; i < 8; i++) begin
          next_amplitude(lane, label, sign);
          rx_amp[16*lane + 2*i +: 2] = label;
          rx_sign[8*lane + i] = sign;
        end
        if (burst)
          burst_words++;
      end else begin
        rx_amp[16*lane +: 16] = 16'(traffic_random(65536));
        rx_sign[8*lane +: 8] = 8'(traffic_random(256));
      end
      rx_valid[lane] = send;
    end
    frame_position = (frame_position + 1) % 20;
  end

  // Output checker
  bit check_on = 1'b0;
  bit resync_ok = 1'b0;
  bit synced = 1'b0;
  int expect_superframe = 0;
  int expect_block = 1;
  int expect_lane = 0;
  int last_superframe = -1;
  int last_block = 0;
  int last_lane = 0;
  longint last_key = -1;
  longint blocks_out = 0;
  longint idle_out = 0;
  int resyncs = 0;
  int resume_superframe = -1;
  longint resume_blocks = 0;
  realtime resume_time[int];
  int fs_count = 0;
  realtime fs_time = 0;
  longint fs_blocks = 0;
  int gap = 0;
  int longest_gap = 0;
  realtime output_start_time = 0;
  logic [1:0] otn_reset_history = 2'b00;
  realtime reset_pin_time = 0;

  longint reset_pin_blocks = 0;

  always @(negedge rst_otn_n or negedge rst_dsp_n) begin
    reset_pin_time = $realtime;
    reset_pin_blocks = blocks_out;
  end

  function automatic logic [159:0] expected_block(int superframe, int block, int lane);
    logic [95:0] data;
    data = block_value(superframe, block, lane);
    if (plan_zero[plan_of(superframe)] || label_fault.exists(fault_key(lane, superframe, block)))
      data = '0;
    return {block_signs(content_seed, superframe, block, lane), data};
  endfunction

  function automatic string place(int superframe, int block, int lane);
    return $sformatf("superframe %0d block %0d lane %0d", superframe, block, lane);
  endfunction

  function automatic void check_block();
    logic [63:0] signs;
    logic [159:0] expected;
    int got_superframe;
    int got_block;
    int got_lane;
    int superframe;
    int block;
    int lane;
    bit resume;

    signs = otuc_data[159:96];
    got_superframe = int'(signs[15:0]);
    got_block = int'(signs[23:16]);
    got_lane = int'(signs[26:24]);
    resume = otuc_fs && got_block == 1 && got_lane == 0 && got_superframe > last_superframe
             && got_superframe <= latest_superframe()
             && otuc_data == expected_block(got_superframe, 1, 0);
    superframe = expect_superframe;
    block = expect_block;
    lane = expect_lane;

    if (!synced) begin
      if (!resume)
        error($sformatf("output starts with a block that is not a superframe start (fs %0b, signs say %s)",
                        otuc_fs, place(got_superframe, got_block, got_lane)));
      superframe = got_superframe;
      block = 1;
      lane = 0;
      resyncs++;
      resume_superframe = superframe;
      resume_blocks = blocks_out;
      resume_time[superframe] = $realtime;
      note($sformatf("output starts at superframe %0d", superframe));
    end else begin
      expected = expected_block(superframe, block, lane);
      if (otuc_data != expected) begin
        if (resync_ok && resume) begin
          note($sformatf("output resumes at superframe %0d after %s", got_superframe,
                         place(last_superframe, last_block, last_lane)));
          superframe = got_superframe;
          block = 1;
          lane = 0;
          resyncs++;
          resume_superframe = superframe;
          resume_blocks = blocks_out;
          resume_time[superframe] = $realtime;
        end else if (signs == expected[159:96])
          error($sformatf("data of %s: got %024h, expected %024h", place(superframe, block, lane),
                          otuc_data[95:0], expected[95:0]));
        else
          error($sformatf("expected %s, got a block whose signs say %s (data %024h, fs %0b)",
                          place(superframe, block, lane), place(got_superframe, got_block, got_lane),
                          otuc_data[95:0], otuc_fs));
      end else if (otuc_fs != (block == 1 && lane == 0))
        error($sformatf("otuc_fs is %0b with %s", otuc_fs, place(superframe, block, lane)));
    end

    synced = 1'b1;
    last_superframe = superframe;
    last_block = block;
    last_lane = lane;
    last_key = order_key(superframe, block, lane);
    if (block == 1 && lane == 0) begin
      fs_count++;
      fs_time = $realtime;
      fs_blocks = blocks_out;
    end
    blocks_out++;
    if (lane < LANES - 1)
      lane++;
    else begin
      lane = 0;
      if (block < blocks_of(superframe))
        block++;
      else begin
        block = 1;
        superframe++;
      end
    end
    expect_superframe = superframe;
    expect_block = block;
    expect_lane = lane;
  endfunction

  always @(posedge clk_otn)
    otn_reset_history <= {otn_reset_history[0], rst_otn_n & rst_dsp_n};

  always @(negedge clk_otn) begin
    if (check_on) begin
      if (otn_reset_history == 2'b00 && (otuc_valid || otuc_fs))
        error("otuc_valid or otuc_fs is high while rst_otn_n or rst_dsp_n is asserted");
      if (otuc_valid) begin
        if (gap > 40)
          output_start_time = $realtime;
        check_block();
        gap = 0;
      end else begin
        if (otuc_data != '0)
          error($sformatf("otuc_data is %040h while otuc_valid is low, %0d cycles after the last block %s",
                          otuc_data, gap + 1, $sformatf("and %0.3f ns after rst_otn_n or rst_dsp_n fell",
                                                        $realtime - reset_pin_time)));
        idle_out++;
        gap++;
        if (gap > longest_gap)
          longest_gap = gap;
      end
    end
  end

  // Status port watch
  logic [1:0] apb_reset_history = 2'b00;
  int apb_running = 0;
  bit lock_watch = 1'b0;
  logic [7:0] lock_hold = '0;
  logic [7:0] lock_fell = '0;
  bit alarm_quiet = 1'b0;
  realtime apb_edge = 0;

  always @(posedge clk_apb) begin
    apb_edge = $realtime;
    apb_reset_history <= {apb_reset_history[0], rst_apb_n};
    apb_running <= rst_apb_n ? apb_running + 1 : 0;
  end

  always @(negedge clk_apb) begin
    if (check_on) begin
      if (apb_reset_history == 2'b00 && apb_pready)
        error("apb_pready is high while rst_apb_n is asserted");
      // sts_lock comes through synchronizers in the APB domain, which its reset clears. That reset
      // ends on the third clk_apb edge after the pin rises, and the level takes three edges more.
      if (apb_running > 5)
        lock_fell = lock_fell | ~sts_lock;
      if (lock_watch && apb_running > 5 && (sts_lock & lock_hold) != lock_hold)
        error($sformatf("sts_lock fell to %02h while lanes %02h must stay locked", sts_lock, lock_hold));
      if (alarm_quiet && sts_alarm)
        error("sts_alarm rose");
    end
  end

  // APB master. One process drives every transfer, so that the tests' many calls stay small
  // when Verilator inlines them.
  bit apb_request = 1'b0;
  bit apb_request_write = 1'b0;
  bit apb_request_now = 1'b0;
  logic [11:0] apb_request_address = '0;
  logic [31:0] apb_request_data = '0;
  logic [31:0] apb_response_data = '0;
  logic apb_response_error = 1'b0;

  initial forever begin
    int waits;
    wait (apb_request);
    if (apb_request_now) begin
      if (apb_edge + APB_PERIOD - $realtime < 0.1)
        #0.2;
    end else
      @(negedge clk_apb);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = apb_request_write;
    apb_paddr = apb_request_address;
    apb_pwdata = apb_request_write ? apb_request_data : 32'hA5A5_5A5A;
    @(posedge clk_apb);
    #1;
    apb_penable = 1'b1;
    waits = 0;
    forever begin
      #8;
      if (apb_pready)
        break;
      waits++;
      if (waits > 4000) begin
        error($sformatf("APB transfer to 0x%03h never completed", apb_request_address));
        break;
      end
      @(posedge clk_apb);
      #1;
    end
    apb_response_data = apb_prdata;
    apb_response_error = apb_pslverr;
    @(posedge clk_apb);
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_request = 1'b0;
  end

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                            output logic [31:0] read_data, output logic slave_error, input bit now);
    apb_request_write = write;
    apb_request_now = now;
    apb_request_address = address;
    apb_request_data = write_data;
    apb_request = 1'b1;
    wait (!apb_request);
    read_data = apb_response_data;
    slave_error = apb_response_error;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input bit now = 1'b0);
    logic [31:0] unused;
    logic slave_error;
    apb_access(1'b1, address, data, unused, slave_error, now);
    if (slave_error)
      error($sformatf("pslverr on a write to 0x%03h", address));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, input bit now = 1'b0);
    logic slave_error;
    apb_access(1'b0, address, 32'h0, data, slave_error, now);
    if (slave_error)
      error($sformatf("pslverr on a read of 0x%03h", address));
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] value, input string what);
    logic [31:0] data;
    apb_read(address, data);
    if (data != value)
      error($sformatf("%s: 0x%03h reads %08h, expected %08h", what, address, data, value));
  endtask

  // Holds a setup phase through an APB reset. The first cycle with pready high is then the
  // setup phase and the next one the access phase.
  task automatic apb_access_at_release(input bit write, input logic [11:0] address,
                                       input logic [31:0] write_data, output logic [31:0] read_data);
    int waits;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write_data;
    waits = 0;
    forever begin
      @(posedge clk_apb);
      #9;
      if (apb_pready)
        break;
      waits++;
      if (waits > 100) begin
        error("apb_pready stays low after rst_apb_n is released");
        break;
      end
    end
    @(posedge clk_apb);
    #1;
    apb_penable = 1'b1;
    #8;
    if (!apb_pready)
      error("the first transfer after the APB reset is not completed in its access phase");
    if (apb_pslverr)
      error("pslverr on the first transfer after the APB reset");
    read_data = apb_prdata;
    @(posedge clk_apb);
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic wait_status(input int field, input bit value, input real timeout_ns, input string what);
    logic [31:0] data;
    realtime deadline;
    deadline = $realtime + timeout_ns;
    forever begin
      apb_read(REG_STATUS, data);
      if (data[field] == value)
        break;
      if ($realtime > deadline) begin
        error($sformatf("timeout waiting for %s (STATUS %08h)", what, data));
        break;
      end
    end
  endtask

  task automatic write_config(input config_t value);
    apb_write(REG_COMP, value.comp);
    apb_write(REG_MARKER_LO, value.marker[31:0]);
    apb_write(REG_MARKER_HI, value.marker[63:32]);
    apb_write(REG_FRAME, frame_word(value));
    apb_write(REG_DESKEW, 32'(value.deskew));
    apb_write(REG_FILL_TARGET, 32'(value.fill_target));
  endtask

  task automatic apply_config(input config_t value);
    write_config(value);
    apb_write(REG_CTRL, CTRL_APPLY);
    wait_status(STATUS_APPLY_BUSY, 1'b0, 4000.0, "the apply to finish");
  endtask

  // Counter snapshots
  typedef struct packed {
    logic [LANES-1:0][31:0] lane;
    logic [31:0] buffer;
    logic [31:0] slip;
    logic [31:0] blocks;
    longint out_request;
    longint out_done;
    longint idle_request;
    longint idle_done;
  } snapshot_t;

  task automatic read_counters(inout snapshot_t result);
    logic [31:0] data;
    for (int lane = 0; lane < LANES; lane++) begin
      apb_read(REG_LANE_CNT + 12'(4 * lane), data);
      result.lane[lane] = data;
    end
    apb_read(REG_BUF_CNT, data);
    result.buffer = data;
    apb_read(REG_SLIP_CNT, data);
    result.slip = data;
    apb_read(REG_BLOCK_CNT, data);
    result.blocks = data;
  endtask

  task automatic snapshot(input bit clear, output snapshot_t result);
    result = '0;
    apb_write(REG_CTRL, clear ? (CTRL_SNAPSHOT | CTRL_CLEAR) : CTRL_SNAPSHOT);
    result.out_request = blocks_out;
    result.idle_request = idle_out;
    wait_status(STATUS_SNAP_BUSY, 1'b0, 4000.0, "the snapshot to finish");
    result.out_done = blocks_out;
    result.idle_done = idle_out;
    read_counters(result);
    if (verbose)
      note($sformatf("snapshot%s: lanes %08h %08h %08h %08h %08h %08h %08h %08h buf %08h slip %0d blocks %0d",
                     clear ? " and clear" : "", result.lane[0], result.lane[1], result.lane[2],
                     result.lane[3], result.lane[4], result.lane[5], result.lane[6], result.lane[7],
                     result.buffer, result.slip, result.blocks));
  endtask

  // BLOCK_CNT after a clearing snapshot, against the blocks seen on otuc_data
  task automatic check_block_count(input snapshot_t first, input snapshot_t last, input string what);
    longint low;
    longint high;
    low = last.out_request - first.out_done - 2;
    high = last.out_done - first.out_request + 2;
    if (longint'(last.blocks) < low || longint'(last.blocks) > high)
      error($sformatf("%s: BLOCK_CNT is %0d, the bench saw %0d to %0d blocks", what, last.blocks, low, high));
  endtask

  // SLIP_CNT after a clearing snapshot, in steady state where every idle output cycle is a slip
  task automatic check_slip_count(input snapshot_t first, input snapshot_t last, input string what);
    longint low;
    longint high;
    low = last.idle_request - first.idle_done - 16;
    high = last.idle_done - first.idle_request + 8;
    if (longint'(last.slip) < low || longint'(last.slip) > high)
      error($sformatf("%s: SLIP_CNT is %0d, the bench saw %0d to %0d idle cycles", what, last.slip,
                      low + 16, high - 8));
  endtask

  task automatic expect_counters(input snapshot_t value, input logic [7:0] lock_losses_lanes,
                                 input int lock_losses, input string what);
    for (int lane = 0; lane < LANES; lane++) begin
      if (int'(value.lane[lane][15:0]) != (lock_losses_lanes[lane] ? lock_losses : 0))
        error($sformatf("%s: LANE_CNT[%0d] lock losses %0d", what, lane, value.lane[lane][15:0]));
    end
  endtask

  task automatic expect_no_comp_errors(input snapshot_t value, input string what);
    for (int lane = 0; lane < LANES; lane++)
      if (value.lane[lane][31:16] != 0)
        error($sformatf("%s: LANE_CNT[%0d] counts %0d wrong-composition blocks", what, lane,
                        value.lane[lane][31:16]));
  endtask

  // Waits
  task automatic wait_blocks(input longint count, input real timeout_ns, input string what);
    realtime deadline;
    deadline = $realtime + timeout_ns;
    while (blocks_out < count) begin
      @(negedge clk_otn);
      if ($realtime > deadline) begin
        error($sformatf("timeout waiting for %s (%0d of %0d blocks)", what, blocks_out, count));
        break;
      end
    end
  endtask

  task automatic wait_frame_starts(input int count, input real timeout_ns, input string what);
    realtime deadline;
    int target;
    target = fs_count + count;
    deadline = $realtime + timeout_ns;
    while (fs_count < target) begin
      @(negedge clk_otn);
      if ($realtime > deadline) begin
        error($sformatf("timeout waiting for %s", what));
        break;
      end
    end
  endtask

  // Waits for output to come back after a restart, then for whole superframes after it
  task automatic wait_resume(input int since, input int superframes, input real timeout_ns,
                             input string what);
    realtime deadline;
    deadline = $realtime + timeout_ns;
    while (resyncs <= since) begin
      @(negedge clk_otn);
      if ($realtime > deadline) begin
        error($sformatf("timeout waiting for output to resume after %s", what));
        return;
      end
    end
    wait_frame_starts(superframes, timeout_ns, $sformatf("output after %s", what));
  endtask

  task automatic wait_sent(input int superframe, input real timeout_ns, input string what);
    realtime deadline;
    deadline = $realtime + timeout_ns;
    while (earliest_superframe() < superframe) begin
      @(negedge clk_dsp);
      if ($realtime > deadline) begin
        error($sformatf("timeout waiting for traffic %s", what));
        break;
      end
    end
  endtask

  task automatic wait_output_key(input longint key, input real timeout_ns, input string what);
    realtime deadline;
    deadline = $realtime + timeout_ns;
    while (last_key < key) begin
      @(negedge clk_otn);
      if ($realtime > deadline) begin
        error($sformatf("timeout waiting for %s", what));
        break;
      end
    end
  endtask

  task automatic wait_idle_output(input int cycles, input real timeout_ns, input string what);
    realtime deadline;
    deadline = $realtime + timeout_ns;
    while (gap < cycles) begin
      @(negedge clk_otn);
      if ($realtime > deadline) begin
        error($sformatf("timeout waiting for %s", what));
        break;
      end
    end
  endtask

  task automatic wait_lane_stopped(input real timeout_ns);
    realtime deadline;
    bit moving;
    deadline = $realtime + timeout_ns;
    do begin
      @(negedge clk_dsp);
      moving = 1'b0;
      for (int lane = 0; lane < LANES; lane++)
        if (gen_superframe[lane] < lane_stop[lane])
          moving = 1'b1;
      if ($realtime > deadline) begin
        error("timeout waiting for the lanes to reach their stop");
        break;
      end
    end while (moving);
  endtask

  // Reset pulses at a random phase of the domain's clock
  task automatic pulse_reset(input int domain, input int cycles);
    real period;
    real assert_phase;
    real release_phase;
    period = domain == 0 ? DSP_PERIOD : domain == 1 ? OTN_PERIOD : APB_PERIOD;
    assert_phase = real'(30 + test_random(int'(period * 1000.0) - 60)) / 1000.0;
    release_phase = real'(30 + test_random(int'(period * 1000.0) - 60)) / 1000.0;
    case (domain)
      0: begin
        @(posedge clk_dsp);
        #(assert_phase);
        rst_dsp_n = 1'b0;
        repeat (cycles) @(posedge clk_dsp);
        #(release_phase);
        rst_dsp_n = 1'b1;
      end
      1: begin
        @(posedge clk_otn);
        #(assert_phase);
        rst_otn_n = 1'b0;
        repeat (cycles) @(posedge clk_otn);
        #(release_phase);
        rst_otn_n = 1'b1;
      end
      default: begin
        @(posedge clk_apb);
        #(assert_phase);
        rst_apb_n = 1'b0;
        repeat (cycles) @(posedge clk_apb);
        #(release_phase);
        rst_apb_n = 1'b1;
      end
    endcase
  endtask

  // Reset pulses planned at absolute times, in time order, so that they can fall before,
  // during or after an APB transfer that the test issues meanwhile
  realtime planned_time[$];
  int planned_domain[$];
  int planned_cycles[$];
  int pulses_planned = 0;
  int pulses_done = 0;

  function automatic void plan_pulse(int domain, realtime when, int cycles);
    planned_time.push_back(when);
    planned_domain.push_back(domain);
    planned_cycles.push_back(cycles);
    pulses_planned++;
  endfunction

  initial forever begin
    realtime when;
    int domain;
    int cycles;
    real release_phase;
    wait (pulses_planned > pulses_done);
    when = planned_time.pop_front();
    domain = planned_domain.pop_front();
    cycles = planned_cycles.pop_front();
    if (when > $realtime)
      #(when - $realtime);
    if (domain == 0) begin
      release_phase = real'(30 + test_random(int'(DSP_PERIOD * 1000.0) - 60)) / 1000.0;
      rst_dsp_n = 1'b0;
      repeat (cycles) @(posedge clk_dsp);
      #(release_phase);
      rst_dsp_n = 1'b1;
    end else begin
      release_phase = real'(30 + test_random(int'(OTN_PERIOD * 1000.0) - 60)) / 1000.0;
      rst_otn_n = 1'b0;
      repeat (cycles) @(posedge clk_otn);
      #(release_phase);
      rst_otn_n = 1'b1;
    end
    pulses_done++;
  end

  // Clock edge at which the last APPLY write took effect
  realtime apply_edge = 0;
  realtime apb_reset_time = 0;

  always @(negedge rst_apb_n)
    apb_reset_time = $realtime;

  always @(posedge clk_apb)
    if (apb_psel && apb_penable && apb_pwrite && apb_pready && apb_paddr[11:2] == REG_CTRL[11:2]
        && apb_pwdata[0])
      apply_edge = $realtime;

  // Bring-up
  task automatic power_up();
    logic [31:0] data;
    repeat (4) @(posedge clk_apb);
    check_on = 1'b1;
    #(real'(test_random(4000)) / 1000.0);
    rst_dsp_n = 1'b1;
    #(real'(test_random(4000)) / 1000.0);
    rst_otn_n = 1'b1;
    #(real'(test_random(9000)) / 1000.0);
    rst_apb_n = 1'b1;
    apb_access_at_release(1'b0, REG_ID, 32'h0, data);
    if (data != ID_VALUE)
      error($sformatf("ID reads %08h in the first transfer after reset", data));
  endtask

  task automatic random_phases();
    for (int lane = 0; lane < LANES; lane++)
      lane_phase[lane] = test_random(8);
  endtask

  // The earliest lane starts two data blocks ahead of its first marker
  task automatic start_traffic(input config_t value);
    int first_block;
    plan_start.delete();
    plan_config.delete();
    plan_zero.delete();
    plan_from(0, value, 1'b0);
    first_block = int'(value.sf_blocks) - 1;
    for (int lane = 0; lane < LANES; lane++)
      if (int'(value.sf_blocks) - 1 - lane_skew[lane] < first_block)
        first_block = int'(value.sf_blocks) - 1 - lane_skew[lane];
    if (first_block < 1)
      first_block = 1;
    for (int lane = 0; lane < LANES; lane++) begin
      set_lane_position(lane, 64 * (first_block + lane_skew[lane]) + (8 - lane_phase[lane]) % 8);
      lane_run[lane] = 1'b1;
    end
  endtask

  // New configuration for the traffic from the next superframe that no lane has begun
  function automatic int switch_traffic(config_t value, bit zero);
    int first;
    first = latest_superframe() + 1;
    plan_from(first, value, zero);
    return first;
  endfunction

  task automatic apply_and_switch(input config_t value, input bit zero);
    int first;
    apply_config(value);
    first = switch_traffic(value, zero);
    note($sformatf("traffic changes to marker %016h comp %08h from superframe %0d", value.marker,
                   value.comp, first));
  endtask

  // The bench's matcher against the reference model's vectors
  task automatic check_matcher();
    int handle;
    int count;
    int fields;
    string line;
    int counts[4];
    logic [31:0] comp;
    logic [95:0] value;
    logic [127:0] labels;
    logic [127:0] mine;
    handle = $fopen(MATCHER_VECTORS, "r");
    if (handle == 0) begin
      error($sformatf("cannot open %s", MATCHER_VECTORS));
      return;
    end
    count = 0;
    while (!$feof(handle)) begin
      line = "";
      void'($fgets(line, handle));
      if (line.len() < 8 || line.substr(0, 0) == "#")
        continue;
      fields = $sscanf(line, "%h %d %d %d %d %h", value, counts[0], counts[1], counts[2], counts[3], labels);
      if (fields != 6) begin
        error($sformatf("unreadable line in %s: %s", MATCHER_VECTORS, line));
        break;
      end
      comp = {8'(counts[3]), 8'(counts[2]), 8'(counts[1]), 8'(counts[0])};
      if (!match(value, comp, mine) || mine != labels)
        error($sformatf("bench matcher differs from the model for comp %08h value %024h", comp, value));
      count++;
    end
    $fclose(handle);
    if (count < MATCHER_VECTORS_LEAST)
      error($sformatf("%s holds %0d vectors, fewer than %0d", MATCHER_VECTORS, count, MATCHER_VECTORS_LEAST));
  endtask

  // Tests

  // Line rate with one lane 15 blocks early. Start-up runs at full rate, because at 80% valid
  // the 128-cycle deskew window pairs only 12 blocks of skew.
  task automatic test_workload();
    config_t value;
    snapshot_t first;
    snapshot_t last;
    realtime start_time;
    longint start_blocks;
    real gbps;
    logic [31:0] data;

    value = default_config();
    power_up();
    random_phases();
    lane_skew[5] = 15;
    valid_share = 20;
    start_traffic(value);
    wait_status(STATUS_ALIGNED, 1'b1, 6000.0, "ALIGNED");
    valid_share = 16;
    wait_frame_starts(2, 6000.0, "steady output");
    snapshot(1'b1, first);
    alarm_quiet = 1'b1;
    wait_frame_starts(1, 2000.0, "a superframe start");
    start_time = fs_time;
    start_blocks = fs_blocks;
    wait_frame_starts(6, 6000.0, "six superframes");
    gbps = real'(fs_blocks - start_blocks) * 160.0 / (fs_time - start_time);
    snapshot(1'b0, last);

    if (last.buffer != 0)
      error($sformatf("BUF_CNT %08h after the workload", last.buffer));
    expect_counters(last, 8'h00, 0, "workload");
    expect_no_comp_errors(last, "workload");
    check_block_count(first, last, "workload");
    check_slip_count(first, last, "workload");
    expect_read(REG_ALARM, 32'h0, "ALARM after the workload");
    expect_read(REG_STATUS, 32'h4, "STATUS after the workload");
    expect_read(REG_LOCK, 32'hFF, "LOCK after the workload");
    if (sts_lock != 8'hFF || sts_alarm)
      error($sformatf("sts_lock %02h sts_alarm %0b after the workload", sts_lock, sts_alarm));
    if (resyncs != 1)
      error($sformatf("%0d restarts of the output in the workload", resyncs - 1));
    note($sformatf("%0d blocks in %0.1f ns", fs_blocks - start_blocks, fs_time - start_time));
    if (gbps < 105.26)
      error($sformatf("otuc throughput %0.2f Gb/s is below 105.26", gbps));
    $display("FIGURE otuc_gbps %0.2f", gbps);
    $display("FIGURE cycles %0d", dsp_cycles);
  endtask

  // Full-rate burst of 1,104 cycles from steady state, with one lane 15 blocks early
  task automatic test_capacity();
    config_t value;
    snapshot_t first;
    snapshot_t last;
    longint burst_key;
    int burst_length;
    real gbps;

    value = default_config();
    power_up();
    random_phases();
    lane_skew[2] = 15;
    valid_share = 20;
    start_traffic(value);
    wait_status(STATUS_ALIGNED, 1'b1, 6000.0, "ALIGNED");
    valid_share = 16;
    wait_frame_starts(2, 6000.0, "steady output");
    snapshot(1'b1, first);
    alarm_quiet = 1'b1;

    burst_length = 1104;
    @(negedge clk_dsp);
    burst_words = 0;
    full_rate_cycles = burst_length;
    while (full_rate_cycles > 0)
      @(negedge clk_dsp);
    @(negedge clk_dsp);
    burst_key = 0;
    for (int lane = 0; lane < LANES; lane++)
      if (last_sent_key(lane) > burst_key)
        burst_key = last_sent_key(lane);
    wait_output_key(burst_key, 8000.0, "the blocks of the burst on otuc_data");
    wait_frame_starts(1, 4000.0, "a superframe after the burst");
    snapshot(1'b0, last);

    if (burst_words != longint'(burst_length) * LANES)
      error($sformatf("the burst sent %0d words, expected %0d", burst_words, burst_length * LANES));
    if (last.buffer != 0)
      error($sformatf("BUF_CNT %08h after the burst", last.buffer));
    expect_counters(last, 8'h00, 0, "capacity");
    expect_no_comp_errors(last, "capacity");
    check_block_count(first, last, "capacity");
    expect_read(REG_ALARM, 32'h0, "ALARM after the burst");
    if (resyncs != 1)
      error($sformatf("%0d restarts of the output in the capacity run", resyncs - 1));
    // every block slot of the burst, marker blocks included, reached the output or its marker
    // check without loss, so the slots are the amplitudes sent over 64
    gbps = real'(burst_words) * 8.0 / 64.0 * 160.0 / (real'(burst_length) * DSP_PERIOD);
    if (gbps < 136.0)
      error($sformatf("capacity %0.2f Gb/s is below 136", gbps));
    $display("FIGURE capacity_gbps %0.2f", gbps);
  endtask

  localparam int QUIET_SUPERFRAMES = 2;

  // Full-rate input overflows the buffers, and so does one lane far ahead of the others
  task automatic test_overflow();
    config_t value;
    snapshot_t first;
    snapshot_t last;
    logic [31:0] data;
    int lead[LANES];
    int first_lane;
    int early;
    int since;
    realtime deadline;

    // A target above 128 would let input within the contract overflow a buffer, so the
    // register takes 250 as 128, and 80% valid input must run with no overflow or restart.
    value = default_config();
    value.lock_good = 4'd0;
    value.fill_target = 9'd250;
    power_up();
    apply_config(value);
    expect_read(REG_FILL_TARGET, 32'd128, "FILL_TARGET written as 250");
    random_phases();
    for (int lane = 0; lane < LANES; lane++)
      lane_skew[lane] = test_random(4);
    start_traffic(value);
    alarm_quiet = 1'b1;
    wait_frame_starts(2, 8000.0, "steady output");
    snapshot(1'b1, first);
    if (first.buffer != 32'h0001_0000)
      error($sformatf("BUF_CNT %08h before the input rate was raised", first.buffer));
    wait_frame_starts(QUIET_SUPERFRAMES, 8000.0, "output at 80% valid");
    snapshot(1'b0, last);
    if (last.buffer != 0 || resyncs != 1)
      error($sformatf("BUF_CNT %08h and %0d restarts of the output at 80%% valid", last.buffer, resyncs - 1));
    alarm_quiet = 1'b0;

    resync_ok = 1'b1;
    since = resyncs;
    valid_share = 20;
    deadline = $realtime + 12000.0;
    while (!sts_alarm) begin
      @(negedge clk_apb);
      if ($realtime > deadline) begin
        error("sts_alarm does not rise at full-rate input");
        break;
      end
    end
    valid_share = 16;
    note("sts_alarm rose");
    apb_read(REG_ALARM, data);
    if (data[2:0] != 3'b001)
      error($sformatf("ALARM reads %08h after the overflow", data));
    snapshot(1'b0, last);
    if (last.buffer[15:0] == 0)
      error("BUF_CNT counts no overflow");
    if (last.buffer[31:16] == 0)
      error("BUF_CNT counts no restart after the overflow");
    expect_counters(last, 8'h00, 0, "overflow");

    wait_resume(since, 1, 12000.0, "the overflow");
    resync_ok = 1'b0;
    snapshot(1'b1, last);
    wait_apb_cycles(4);
    expect_read(REG_ALARM, 32'h0, "ALARM after a clearing snapshot");
    wait_apb_cycles(2);
    if (sts_alarm)
      error("sts_alarm stays high after the alarm flags were cleared");
    wait_frame_starts(1, 4000.0, "a superframe after the clear");
    snapshot(1'b0, last);
    if (last.buffer != 0)
      error($sformatf("BUF_CNT %08h at 80%% valid after the restart", last.buffer));

    // Each lane in turn runs 55 blocks ahead of the others while the output runs. It reaches the
    // full level while the others are near the target, so it drops alone. Its drop must raise
    // the alarm and restart the buffers. The lead is far beyond the deskew window, so the bench
    // then moves the others up to it under rst_dsp_n and waits for the output before the next
    // clear, and the previous lane cannot overflow again.
    resync_ok = 1'b1;
    first_lane = test_random(LANES);
    for (int round = 0; round < LANES; round++) begin
      early = (first_lane + round) % LANES;
      apb_write(REG_CTRL, CTRL_SNAPSHOT | CTRL_CLEAR);
      wait_status(STATUS_SNAP_BUSY, 1'b0, 4000.0, "a clearing snapshot");
      wait_apb_cycles(4);
      if (sts_alarm)
        error($sformatf("sts_alarm is high before lane %0d runs ahead", early));
      for (int lane = 0; lane < LANES; lane++)
        lead[lane] = lane == early ? 440 : 0;
      line_up_lanes(lead);
      deadline = $realtime + 8000.0;
      while (!sts_alarm) begin
        @(negedge clk_apb);
        if ($realtime > deadline) begin
          error($sformatf("no overflow with lane %0d 55 blocks ahead of the others", early));
          break;
        end
      end
      apb_read(REG_ALARM, data);
      if (data[2:0] != 3'b001)
        error($sformatf("ALARM reads %08h with lane %0d 55 blocks ahead", data, early));
      if (verbose)
        note($sformatf("lane %0d overflowed alone", early));
      if (round == LANES - 1) begin
        snapshot(1'b0, last);
        if (last.buffer[15:0] == 0 || last.buffer[31:16] == 0)
          error($sformatf("BUF_CNT %08h after the last lane overflowed alone", last.buffer));
      end
      since = resyncs;
      reset_in_step();
      wait_resume(since, round == LANES - 1 ? 1 : 0, 12000.0, $sformatf("lane %0d overflowed alone", early));
    end
  endtask

  // With the input stopped at a superframe boundary, the reader holds back the largest whole
  // number of blocks below 8 x FILL_TARGET words. A block still in a lane's cutter can add one
  // per lane to the bench's count.
  task automatic check_held_blocks(input int stop, input int target, input string what);
    longint held;
    longint expected;
    held = longint'(LANES) * (stop - resume_superframe) * blocks_of(resume_superframe)
           - (blocks_out - resume_blocks);
    expected = (8 * target + 2) / 3 - 1;
    if (held < expected - 6 || held > expected + LANES + 2)
      error($sformatf("%s: the buffers hold %0d blocks when the output stops, FILL_TARGET %0d gives %0d",
                      what, held, target, expected));
  endtask

  task automatic wait_apb_cycles(input int cycles);
    repeat (cycles) @(negedge clk_apb);
  endtask

  // One APB access right after a reset of another domain ends
  task automatic access_after_reset(input int kind);
    logic [31:0] data;
    case (kind % 4)
      0: apb_write(REG_CTRL, CTRL_SNAPSHOT, 1'b1);
      1: apb_read(REG_STATUS, data, 1'b1);
      2: begin
        apb_read(REG_ID, data, 1'b1);
        if (data != ID_VALUE)
          error($sformatf("ID reads %08h right after a reset", data));
      end
      default: apb_write(REG_CTRL, CTRL_SNAPSHOT | CTRL_CLEAR, 1'b1);
    endcase
  endtask

  // Reset pulses of one domain at offsets stepping across an APPLY write, its transfer and the
  // lane writes. Every fourth round a first pulse puts a reload in flight before the APPLY. Each
  // round applies a new composition and marker, which the lanes must decode once all is quiet.
  task automatic resets_around_apply(input int domain, input int rounds, inout config_t value);
    logic [31:0] compositions[4];
    logic [63:0] markers[5];
    realtime write_time;
    real offset;
    real earliest;
    real latest;
    int first;
    int since;

    compositions = '{COMP_A, COMP_B, COMP_C, COMP_DEFAULT};
    markers = '{MARKER_A, MARKER_B, MARKER_C, MARKER_D, MARKER_F};
    earliest = 1.0e9;
    latest = -1.0e9;
    for (int round = 0; round < rounds; round++) begin
      since = resyncs;
      value.comp = compositions[round % 4];
      value.marker = markers[round % 5];
      if (domain == 1)
        value.fill_target = 9'(40 + 8 * (round % 4));
      write_config(value);

      // the master's setup phase starts at the next falling edge, so the write lands two
      // rising edges from here
      @(posedge clk_apb);
      #0.5;
      write_time = $realtime - 0.5 + 2.0 * APB_PERIOD;
      offset = -24.0 + 66.0 * real'(round) / real'(rounds - 1) + real'(test_random(1200)) / 1000.0;
      if (round % 4 == 3)
        plan_pulse(domain, write_time - 30.0 - real'(test_random(40000)) / 1000.0, 1 + test_random(4));
      plan_pulse(domain, write_time + offset, round % 3 == 0 ? 1 : 1 + test_random(4));
      apb_write(REG_CTRL, CTRL_APPLY);
      if (apply_edge != write_time)
        error($sformatf("the APPLY write took effect at %0.3f ns, the reset was planned around %0.3f ns",
                        apply_edge, write_time));
      if (offset < earliest)
        earliest = offset;
      if (offset > latest)
        latest = offset;
      wait (pulses_done == pulses_planned);

      // a reload request takes two clk_apb cycles to show in APPLY_BUSY
      wait_apb_cycles(4);
      wait_status(STATUS_APPLY_BUSY, 1'b0, 4000.0, "the apply among reset pulses");
      first = switch_traffic(value, 1'b0);
      wait_resume(since, 0, 12000.0, $sformatf("reset pulses around APPLY round %0d", round));
      if (resume_superframe < first)
        error($sformatf("output resumes at superframe %0d, before the applied marker from %0d", resume_superframe,
                        first));
    end
    note($sformatf("%0d rounds of %s pulses from %0.1f to %0.1f ns around the APPLY write", rounds,
                   domain == 0 ? "rst_dsp_n" : "rst_otn_n", earliest, latest));
  endtask

  localparam int SNAPSHOT_POSITIONS = 40;
  localparam real SNAPSHOT_SPAN = 46.0;

  // Snapshots that a pulse of one domain's reset interrupts, with the pulse stepped from the
  // SNAPSHOT write past the capture. Each snapshot must complete, SNAP_BUSY clearing, with the
  // counts taken before the reset or, run again after it, the counts from after it. For rst_dsp_n
  // the input is stopped and an rst_otn_n pulse ahead of each round brings the restart count to
  // two, against one after rst_dsp_n. For rst_otn_n each round waits for blocks after the
  // previous pulse, and BLOCK_CNT stays near zero after the reset until the output resumes,
  // which takes far longer than a snapshot. The RTL's own invariant flags a domain that takes the
  // counts twice for one request, which no count at the ports shows.
  task automatic snapshots_across_reset(input int domain);
    logic [31:0] data;
    logic [31:0] copy;
    realtime write_time;
    realtime deadline;
    real offset;
    longint previous_pulse;
    longint written;
    longint least;
    longint most;
    int since;

    if (domain == 0) begin
      for (int lane = 0; lane < LANES; lane++)
        lane_run[lane] = 1'b0;
      pulse_reset(0, 1);
    end else
      pulse_reset(1, 1);
    wait_apb_cycles(2);
    since = resyncs;
    previous_pulse = reset_pin_blocks;

    for (int position = 0; position < SNAPSHOT_POSITIONS; position++) begin
      if (domain == 0) begin
        pulse_reset(1, 1);
        wait_apb_cycles(1);
        if (position % 8 == 0) begin
          apb_write(REG_CTRL, CTRL_SNAPSHOT);
          wait_status(STATUS_SNAP_BUSY, 1'b0, 400.0, "a snapshot between the rst_dsp_n rounds");
          expect_read(REG_BUF_CNT, 32'h0002_0000, "BUF_CNT after rst_dsp_n and rst_otn_n");
        end
      end else begin
        wait_resume(since, 0, 4000.0, "rst_otn_n ahead of a snapshot");
        wait_blocks(blocks_out + 4, 1000.0, "blocks ahead of a snapshot");
      end

      // the master's setup phase starts at the next falling edge, so the write lands two
      // rising edges from here
      @(posedge clk_apb);
      #0.5;
      write_time = $realtime - 0.5 + 2.0 * APB_PERIOD;
      offset = 0.2 + SNAPSHOT_SPAN * real'(position) / real'(SNAPSHOT_POSITIONS);
      plan_pulse(domain, write_time + offset, 1);
      written = blocks_out;
      since = resyncs;
      apb_write(REG_CTRL, CTRL_SNAPSHOT);
      wait (pulses_done == pulses_planned);
      deadline = write_time + 30.0 * APB_PERIOD;
      do begin
        apb_read(REG_STATUS, data);
        if (data[STATUS_SNAP_BUSY] && $realtime > deadline) begin
          error($sformatf("SNAP_BUSY stays high after %s %0.2f ns into a snapshot",
                          domain == 0 ? "rst_dsp_n" : "rst_otn_n", offset));
          break;
        end
      end while (data[STATUS_SNAP_BUSY]);

      if (domain == 0) begin
        apb_read(REG_BUF_CNT, copy);
        if (copy != 32'h0002_0000 && copy != 32'h0001_0000)
          error($sformatf("BUF_CNT reads %08h after rst_dsp_n %0.2f ns into a snapshot, the counts before it were 00020000 and after it 00010000",
                          copy, offset));
      end else begin
        apb_read(REG_BLOCK_CNT, copy);
        least = written - previous_pulse - 2;
        most = reset_pin_blocks - previous_pulse + 2;
        if ((longint'(copy) < least || longint'(copy) > most) && longint'(copy) > blocks_out - reset_pin_blocks)
          error($sformatf("BLOCK_CNT reads %0d after rst_otn_n %0.2f ns into a snapshot, the counts before it were %0d to %0d and after it at most %0d",
                          copy, offset, least, most, blocks_out - reset_pin_blocks));
        previous_pulse = reset_pin_blocks;
      end
    end

    // a snapshot after the last round gives the counts from after its reset
    apb_write(REG_CTRL, CTRL_SNAPSHOT);
    wait_status(STATUS_SNAP_BUSY, 1'b0, 400.0, "the snapshot after the interrupted ones");
    if (domain == 0)
      expect_read(REG_BUF_CNT, 32'h0001_0000, "BUF_CNT after the last rst_dsp_n");
    else begin
      apb_read(REG_BLOCK_CNT, copy);
      if (longint'(copy) > blocks_out - reset_pin_blocks)
        error($sformatf("BLOCK_CNT %0d is not from after the last rst_otn_n", copy));
    end
    note($sformatf("%0d snapshots with %s from %0.1f to %0.1f ns after the SNAPSHOT write", SNAPSHOT_POSITIONS,
                   domain == 0 ? "rst_dsp_n" : "rst_otn_n", 0.2,
                   0.2 + SNAPSHOT_SPAN * real'(SNAPSHOT_POSITIONS - 1) / real'(SNAPSHOT_POSITIONS)));
  endtask

  // rst_dsp_n alone in mid-traffic, after two applies and during an apply
  task automatic test_reset_dsp();
    config_t first_value;
    config_t value;
    snapshot_t counters;
    int since;
    int pulses;

    first_value = default_config();
    first_value.comp = COMP_A;
    first_value.marker = MARKER_A;
    first_value.sf_blocks = 8'd32;
    first_value.lock_good = 4'd0;
    first_value.fill_target = 9'd16;
    value = first_value;
    value.comp = COMP_B;
    value.marker = MARKER_B;
    valid_common = 1'b0;
    power_up();
    apply_config(first_value);
    apply_config(value);
    random_phases();
    for (int lane = 0; lane < LANES; lane++)
      lane_skew[lane] = test_random(6);
    start_traffic(value);
    wait_frame_starts(1, 8000.0, "steady output");
    resync_ok = 1'b1;

    pulses = 6;
    for (int pulse = 0; pulse < pulses; pulse++) begin
      since = resyncs;
      repeat (40 + test_random(250)) @(negedge clk_dsp);
      pulse_reset(0, pulse == 0 ? 1 : 1 + test_random(4));
      access_after_reset(pulse);
      if (pulse % 4 == 0 || pulse % 4 == 3) begin
        wait_status(STATUS_SNAP_BUSY, 1'b0, 4000.0, "the snapshot after rst_dsp_n");
        counters = '0;
        read_counters(counters);
        expect_counters(counters, 8'h00, 0, "snapshot right after rst_dsp_n");
        if (counters.buffer[15:0] != 0)
          error("overflow counted after rst_dsp_n");
      end
      if (pulse % 2 == 1)
        wait_resume(since, 0, 10000.0, "rst_dsp_n");
    end
    wait_resume(since, 1, 10000.0, "rst_dsp_n");

    // rst_dsp_n while the lane sequencer writes a new configuration
    for (int round = 0; round < 3; round++) begin
      value.marker = round == 1 ? MARKER_C : MARKER_D;
      value.comp = round == 1 ? COMP_C : COMP_DEFAULT;
      since = resyncs;
      write_config(value);
      apb_write(REG_CTRL, CTRL_APPLY);
      #(real'(test_random(25000)) / 1000.0);
      pulse_reset(0, 1 + test_random(4));
      wait_status(STATUS_APPLY_BUSY, 1'b0, 4000.0, "the apply interrupted by rst_dsp_n");
      void'(switch_traffic(value, 1'b0));
      wait_resume(since, 0, 12000.0, "rst_dsp_n during an apply");
    end

    resets_around_apply(0, 12, value);

    snapshot(1'b0, counters);
    expect_counters(counters, 8'h00, 0, "after the rst_dsp_n pulses");
    expect_no_comp_errors(counters, "after the rst_dsp_n pulses");
    if (counters.buffer[15:0] != 0)
      error("overflow counted in the rst_dsp_n run");

    snapshots_across_reset(0);
  endtask

  // rst_otn_n pulses released near the end of a superframe, when every lane's start block of
  // that superframe has long passed its packer and the next one is still to come. Every buffer
  // must then begin at the next superframe. The lanes deal that start to a different dematcher
  // in each round, because the superframe length is odd, and the rounds go on until it has been
  // dealt at every block offset modulo 8, so a start tag lost in any dematcher delays the output.
  task automatic restarts_at_superframe_end();
    logic [7:0] offsets_seen;
    realtime deadline;
    int lead[LANES];
    int superframe;
    int first;
    int offset;
    int since;
    int rounds;
    bit ready;

    for (int lane = 0; lane < LANES; lane++)
      lead[lane] = 0;
    line_up_lanes(lead);
    wait_lanes_lined_up(4000.0);
    first = latest_superframe() + 1;
    superframe = first;
    offsets_seen = '0;
    rounds = 0;
    while (offsets_seen != 8'hFF) begin
      deadline = $realtime + 4000.0;
      do begin
        @(negedge clk_dsp);
        ready = 1'b1;
        for (int lane = 0; lane < LANES; lane++)
          if (gen_superframe[lane] < superframe
              || (gen_superframe[lane] == superframe && gen_block[lane] < blocks_of(superframe) - 3))
            ready = 1'b0;
        if ($realtime > deadline) begin
          error($sformatf("timeout waiting for the end of superframe %0d", superframe));
          return;
        end
      end while (!ready);
      if (latest_superframe() != superframe)
        error($sformatf("lanes in superframes %0d to %0d at the end of superframe %0d", earliest_superframe(),
                        latest_superframe(), superframe));

      since = resyncs;
      pulse_reset(1, 1 + test_random(2));
      access_after_reset(rounds);
      wait_resume(since, 0, 6000.0, $sformatf("a restart at the end of superframe %0d", superframe));
      if (resume_superframe != superframe + 1)
        error($sformatf("output resumes at superframe %0d after a restart at the end of superframe %0d",
                        resume_superframe, superframe));
      if (verbose)
        note($sformatf("restart at the end of superframe %0d, output %0.1f ns after the pulse", superframe,
                       resume_time[resume_superframe] - reset_pin_time));
      offset = 0;
      for (int step = first; step <= superframe; step++)
        offset += blocks_of(step);
      offsets_seen[offset % 8] = 1'b1;
      rounds++;
      if (rounds > 24) begin
        error($sformatf("%0d restarts dealt the superframe start at offsets %08b only", rounds, offsets_seen));
        return;
      end

      // the next superframe whose end is still ahead of every lane
      superframe++;
      while (latest_superframe() > superframe)
        superframe++;
    end
    wait_status(STATUS_SNAP_BUSY, 1'b0, 4000.0, "the last snapshot of the restart rounds");
    note($sformatf("%0d restarts at the end of a superframe", rounds));
  endtask

  // rst_otn_n alone in mid-traffic, and the requests that meet it
  task automatic test_reset_otn();
    config_t value;
    int lead[LANES];
    snapshot_t first;
    snapshot_t counters;
    logic [31:0] data;
    longint released_blocks;
    int since;
    int pulses;
    int stop;

    value = default_config();
    value.sf_blocks = 8'd33;
    value.lock_good = 4'd0;
    value.fill_target = 9'd3;
    valid_common = 1'b0;
    power_up();
    apply_config(value);
    random_phases();
    for (int lane = 0; lane < LANES; lane++)
      lane_skew[lane] = test_random(6);
    start_traffic(value);
    wait_frame_starts(1, 8000.0, "steady output");
    resync_ok = 1'b1;
    lock_hold = 8'hFF;
    lock_watch = 1'b1;
    restarts_at_superframe_end();
    snapshot(1'b1, first);

    pulses = 6;
    for (int pulse = 0; pulse < pulses; pulse++) begin
      since = resyncs;
      repeat (40 + test_random(200)) @(negedge clk_otn);
      pulse_reset(1, pulse == 0 ? 1 : 1 + test_random(4));
      access_after_reset(pulse % 3);
      wait_resume(since, 0, 10000.0, "rst_otn_n");
    end
    snapshot(1'b1, counters);
    expect_counters(counters, 8'h00, 0, "rst_otn_n pulses");
    if (counters.buffer != {16'(pulses), 16'h0})
      error($sformatf("BUF_CNT %08h after %0d rst_otn_n pulses, expected %0d restarts", counters.buffer,
                      pulses, pulses));

    // snapshot while clk_otn is held in reset completes after it, with counters from after it
    since = resyncs;
    rst_otn_n = 1'b0;
    apb_write(REG_CTRL, CTRL_SNAPSHOT);
    for (int poll = 0; poll < 10; poll++) begin
      apb_read(REG_STATUS, data);
      if (!data[STATUS_SNAP_BUSY])
        error($sformatf("SNAP_BUSY falls while clk_otn is in reset (STATUS %08h, poll %0d)", data, poll));
    end
    rst_otn_n = 1'b1;
    released_blocks = blocks_out;
    wait_status(STATUS_SNAP_BUSY, 1'b0, 4000.0, "the snapshot after rst_otn_n");
    apb_read(REG_BLOCK_CNT, data);
    if (longint'(data) > blocks_out - released_blocks)
      error($sformatf("BLOCK_CNT %0d is not from after rst_otn_n", data));
    wait_resume(since, 0, 10000.0, "a long rst_otn_n");

    // apply while clk_otn is held in reset
    since = resyncs;
    lock_watch = 1'b0;
    value.marker = MARKER_E;
    value.fill_target = 9'd96;
    rst_otn_n = 1'b0;
    write_config(value);
    apb_write(REG_CTRL, CTRL_APPLY);
    for (int poll = 0; poll < 10; poll++) begin
      apb_read(REG_STATUS, data);
      if (!data[STATUS_APPLY_BUSY])
        error($sformatf("APPLY_BUSY falls while clk_otn is in reset (STATUS %08h, poll %0d)", data, poll));
    end
    void'(switch_traffic(value, 1'b0));
    rst_otn_n = 1'b1;
    wait_status(STATUS_APPLY_BUSY, 1'b0, 4000.0, "the apply after rst_otn_n");
    wait_resume(since, 1, 12000.0, "an apply held by rst_otn_n");

    // rst_otn_n during an apply
    for (int round = 0; round < 2; round++) begin
      since = resyncs;
      value.marker = round == 0 ? MARKER_F : MARKER_G;
      value.fill_target = round == 0 ? 9'd128 : 9'd112;
      write_config(value);
      apb_write(REG_CTRL, CTRL_APPLY);
      #(real'(test_random(30000)) / 1000.0);
      pulse_reset(1, 1 + test_random(4));
      wait_status(STATUS_APPLY_BUSY, 1'b0, 4000.0, "the apply interrupted by rst_otn_n");
      void'(switch_traffic(value, 1'b0));
      wait_resume(since, 0, 12000.0, "rst_otn_n during an apply");
    end

    // the reader holds back what the last FILL_TARGET gives
    resets_around_apply(1, 8, value);
    stop = latest_superframe() + 1;
    for (int lane = 0; lane < LANES; lane++)
      lane_stop[lane] = stop;
    wait_lane_stopped(6000.0);
    repeat (300) @(negedge clk_dsp);
    wait_idle_output(200, 6000.0, "the output to stop");
    check_held_blocks(stop, int'(value.fill_target), "after the rst_otn_n pulses around APPLY");
    for (int lane = 0; lane < LANES; lane++)
      lane_stop[lane] = 1 << 30;
    wait_frame_starts(1, 6000.0, "output after the stop");

    snapshot(1'b0, counters);
    expect_no_comp_errors(counters, "rst_otn_n run");
    if (counters.buffer[15:0] != 0)
      error("overflow counted in the rst_otn_n run");

    // superframes of nine blocks, so that the output resumes soon after each pulse of the sweep
    value.marker = MARKER_A;
    value.sf_blocks = 8'd8;
    value.deskew = 9'd32;
    value.fill_target = 9'd3;
    since = resyncs;
    apply_config(value);
    for (int lane = 0; lane < LANES; lane++)
      lead[lane] = 0;
    line_up_lanes(lead);
    void'(switch_traffic(value, 1'b0));
    wait_resume(since, 1, 12000.0, "the apply of nine-block superframes");
    snapshots_across_reset(1);
  endtask

  // rst_apb_n alone leaves the traffic untouched; then the requests that meet it
  task automatic test_reset_apb();
    config_t value;
    config_t pending;
    snapshot_t first;
    snapshot_t counters;
    logic [31:0] data;
    int since;
    int switched;

    value = default_config();
    value.comp = COMP_C;
    value.marker = MARKER_C;
    // odd, so that the superframe starts visit every dematcher
    value.sf_blocks = 8'd35;
    value.lock_good = 4'd0;
    value.fill_target = 9'd24;
    power_up();
    apply_config(value);
    random_phases();
    for (int lane = 0; lane < LANES; lane++)
      lane_skew[lane] = test_random(6);
    start_traffic(value);
    wait_frame_starts(1, 8000.0, "steady output");
    snapshot(1'b1, first);
    lock_hold = 8'hFF;
    lock_watch = 1'b1;

    for (int pulse = 0; pulse < 4; pulse++) begin
      repeat (2 + test_random(20)) @(negedge clk_apb);
      if (pulse == 0) begin
        // a whole transfer inside the reset is not accepted
        rst_apb_n = 1'b0;
        apb_psel = 1'b1;
        apb_pwrite = 1'b1;
        apb_paddr = REG_ALARM_MASK;
        apb_pwdata = 32'h2;
        @(posedge clk_apb);
        #1;
        apb_penable = 1'b1;
        repeat (4) begin
          @(posedge clk_apb);
          #9;
          if (apb_pready)
            error("apb_pready is high in reset");
        end
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        #(real'(30 + test_random(9000)) / 1000.0);
        rst_apb_n = 1'b1;
      end else
        pulse_reset(2, pulse == 1 ? 1 : 1 + test_random(4));
      if (pulse % 2 == 0) begin
        apb_access_at_release(1'b1, REG_ALARM_MASK, 32'h5, data);
        expect_read(REG_ALARM_MASK, 32'h5, "ALARM_MASK written in the first cycle after rst_apb_n");
      end else begin
        apb_access_at_release(1'b0, REG_COMP, 32'h0, data);
        if (data != COMP_DEFAULT)
          error($sformatf("COMP reads %08h in the first cycle after rst_apb_n", data));
        expect_read(REG_ALARM_MASK, 32'h7, "ALARM_MASK after rst_apb_n");
      end
      expect_read(REG_MARKER_LO, MARKER_DEFAULT[31:0], "MARKER_LO after rst_apb_n");
      expect_read(REG_MARKER_HI, MARKER_DEFAULT[63:32], "MARKER_HI after rst_apb_n");
      expect_read(REG_FRAME, 32'h3228, "FRAME after rst_apb_n");
      expect_read(REG_BUF_CNT, 32'h0, "BUF_CNT after rst_apb_n");
      expect_read(REG_BLOCK_CNT, 32'h0, "BLOCK_CNT after rst_apb_n");
      expect_read(REG_LANE_CNT, 32'h0, "LANE_CNT[0] after rst_apb_n");
      wait_frame_starts(1, 4000.0, "output after rst_apb_n");
    end
    snapshot(1'b0, counters);
    if (counters.buffer != 0)
      error($sformatf("BUF_CNT %08h: rst_apb_n disturbed the traffic", counters.buffer));
    expect_counters(counters, 8'h00, 0, "rst_apb_n pulses");
    check_block_count(first, counters, "rst_apb_n pulses");
    lock_watch = 1'b0;

    // APPLY writes while clk_otn is in reset only make a pending apply, which rst_apb_n loses.
    // The lanes must keep their lock on the applied configuration.
    resync_ok = 1'b1;
    since = resyncs;
    pending = value;
    pending.marker = MARKER_D;
    pending.comp = COMP_DEFAULT;
    lock_watch = 1'b1;
    rst_otn_n = 1'b0;
    write_config(pending);
    apb_write(REG_CTRL, CTRL_APPLY);
    pending.marker = MARKER_E;
    write_config(pending);
    apb_write(REG_CTRL, CTRL_APPLY);
    apb_read(REG_STATUS, data);
    if (!data[STATUS_APPLY_BUSY])
      error("APPLY_BUSY is low while clk_otn is in reset");
    #200;
    pulse_reset(2, 1 + test_random(4));
    wait_apb_cycles(4);
    rst_otn_n = 1'b1;
    wait_status(STATUS_APPLY_BUSY, 1'b0, 4000.0, "the reload after rst_otn_n");
    wait_resume(since, 1, 12000.0, "rst_apb_n with a pending apply");
    lock_watch = 1'b0;

    // rst_apb_n during an apply: the transfer completes from the applied configuration
    since = resyncs;
    value.marker = MARKER_D;
    value.comp = COMP_DEFAULT;
    write_config(value);
    apb_write(REG_CTRL, CTRL_APPLY);
    apb_read(REG_STATUS, data);
    if (!data[STATUS_APPLY_BUSY])
      error("APPLY_BUSY is low right after APPLY");
    pulse_reset(2, 1 + test_random(4));
    note($sformatf("rst_apb_n asserted %0.1f ns after the APPLY write", apb_reset_time - apply_edge));
    switched = switch_traffic(value, 1'b0);
    wait_apb_cycles(4);
    wait_status(STATUS_APPLY_BUSY, 1'b0, 4000.0, "the apply that rst_apb_n met");
    wait_resume(since, 1, 12000.0, "rst_apb_n during an apply");
    if (resume_superframe < switched)
      error($sformatf("output resumes at superframe %0d, before the applied marker from %0d", resume_superframe,
                      switched));

    // rst_apb_n, then rst_dsp_n: the lanes come back on the applied configuration
    resync_ok = 1'b0;
    wait_frame_starts(1, 4000.0, "output before rst_apb_n");
    pulse_reset(2, 1 + test_random(4));
    apb_access_at_release(1'b0, REG_MARKER_LO, 32'h0, data);
    if (data != MARKER_DEFAULT[31:0])
      error($sformatf("MARKER_LO reads %08h after rst_apb_n", data));
    wait_frame_starts(1, 4000.0, "output after rst_apb_n");
    resync_ok = 1'b1;
    since = resyncs;
    pulse_reset(0, 1 + test_random(4));
    access_after_reset(1);
    wait_resume(since, 1, 12000.0, "rst_apb_n then rst_dsp_n");
    snapshot(1'b0, counters);
    expect_counters(counters, 8'h00, 0, "after rst_apb_n then rst_dsp_n");
    expect_no_comp_errors(counters, "after rst_apb_n then rst_dsp_n");
  endtask

  // Reset pins dropped between two edges, from 1 ps to nearly a period ahead of the next one.
  // Every reset synchronizer output must change only on an edge of its own clock, so no register
  // behind it takes the reset at the first edge after the pin falls. A zero-delay run cannot show
  // registers that split between two edges, but an output that follows the pin at once resets
  // them all at the first edge, which shows here. The monitors check that they have taken it by
  // the second edge.
  task automatic test_reset_edge();
    config_t value;
    real leads[5];
    realtime deadline;
    realtime fall_time;
    real lead;
    int streak;
    int blocks_at_first_edge;
    int ready_at_first_edge;
    int since;

    value = default_config();
    value.sf_blocks = 8'd33;
    value.lock_good = 4'd0;
    value.fill_target = 9'd3;
    power_up();
    apply_config(value);
    random_phases();
    for (int lane = 0; lane < LANES; lane++)
      lane_skew[lane] = test_random(6);
    start_traffic(value);
    wait_frame_starts(1, 8000.0, "steady output");
    resync_ok = 1'b1;

    // rst_otn_n while blocks stream out. otuc_valid is low in some cycles anyway, so a single
    // drop proves nothing, but a reset taken at the first edge clears it after every drop.
    leads = '{0.001, 0.010, 0.100, OTN_PERIOD / 2.0, OTN_PERIOD - 0.030};
    blocks_at_first_edge = 0;
    foreach (leads[trial]) begin
      since = resyncs;
      streak = 0;
      deadline = $realtime + 4000.0;
      while (streak < 8) begin
        @(negedge clk_otn);
        streak = otuc_valid ? streak + 1 : 0;
        if ($realtime > deadline) begin
          error("timeout waiting for eight blocks in a row on otuc_data");
          return;
        end
      end
      @(posedge clk_otn);
      #(OTN_PERIOD - leads[trial]);
      rst_otn_n = 1'b0;
      fall_time = $realtime;
      @(posedge clk_otn);
      lead = $realtime - fall_time;
      @(negedge clk_otn);
      if (otuc_valid)
        blocks_at_first_edge++;
      note($sformatf("rst_otn_n fell %0.3f ns ahead of a clk_otn edge, otuc_valid %0b after it", lead,
                     otuc_valid));
      repeat (1 + test_random(3)) @(posedge clk_otn);
      #(real'(30 + test_random(1368)) / 1000.0);
      rst_otn_n = 1'b1;
      wait_resume(since, 0, 10000.0, "rst_otn_n dropped between edges");
    end
    if (blocks_at_first_edge == 0)
      error($sformatf("otuc_valid was low at the first clk_otn edge after each of %0d drops of rst_otn_n, so the reset reached the output register ahead of that edge",
                      $size(leads)));

    // rst_apb_n with the APB idle, where apb_pready is high in every cycle out of reset
    leads = '{0.001, 0.010, 0.100, APB_PERIOD / 2.0, APB_PERIOD - 0.030};
    ready_at_first_edge = 0;
    foreach (leads[trial]) begin
      @(negedge clk_apb);
      if (!apb_pready)
        error("apb_pready is low before rst_apb_n falls");
      @(posedge clk_apb);
      #(APB_PERIOD - leads[trial]);
      rst_apb_n = 1'b0;
      fall_time = $realtime;
      @(posedge clk_apb);
      lead = $realtime - fall_time;
      #1;
      if (apb_pready)
        ready_at_first_edge++;
      else
        error($sformatf("apb_pready fell at the first clk_apb edge after rst_apb_n, which fell %0.3f ns ahead of it",
                        lead));
      repeat (1 + test_random(3)) @(posedge clk_apb);
      #(real'(30 + test_random(9940)) / 1000.0);
      rst_apb_n = 1'b1;
      deadline = $realtime + 100.0;
      while (!apb_pready) begin
        @(posedge clk_apb);
        #1;
        if ($realtime > deadline) begin
          error("apb_pready stays low after rst_apb_n is released");
          return;
        end
      end
    end
    note($sformatf("%0d of %0d drops of rst_otn_n left a block at the first edge, %0d of %0d drops of rst_apb_n left apb_pready high",
                   blocks_at_first_edge, $size(leads), ready_at_first_edge, $size(leads)));
    wait_frame_starts(1, 4000.0, "output after the reset drops");
  endtask

  // Lanes at all eight marker phases, lane 3's first marker corrupted, and lane 3 beyond the
  // deskew window
  task automatic test_marker();
    config_t value;
    snapshot_t counters;
    snapshot_t first;
    logic [31:0] data;
    longint stalled_blocks;
    int order[LANES];
    int lead[LANES];
    int faulty;
    int since;
    int step;
    int swap;
    int shift;
    int distance;

    value = default_config();
    for (int lane = 0; lane < LANES; lane++)
      order[lane] = lane;
    for (int lane = LANES - 1; lane > 0; lane--) begin
      swap = test_random(lane + 1);
      step = order[lane];
      order[lane] = order[swap];
      order[swap] = step;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      lane_phase[lane] = order[lane];
      lane_skew[lane] = test_random(8);
    end
    valid_common = 1'b0;
    power_up();
    start_traffic(value);
    faulty = gen_superframe[3] + 1;
    marker_fault[fault_key(3, faulty, 0)] = test_random(32);
    note($sformatf("lane phases %0d %0d %0d %0d %0d %0d %0d %0d, lane 3 marker %0d corrupted", order[0],
                   order[1], order[2], order[3], order[4], order[5], order[6], order[7], faulty));
    wait_frame_starts(1, 10000.0, "output");
    if (resume_superframe < faulty + 3)
      error($sformatf("output starts at superframe %0d, before lane 3 can lock", resume_superframe));
    wait_frame_starts(1, 4000.0, "output at eight phases");

    // one missed marker while locked changes nothing
    faulty = latest_superframe() + 1;
    marker_fault[fault_key(3, faulty, 0)] = test_random(32);
    wait_sent(faulty + 2, 4000.0, "past a missed marker");
    wait_frame_starts(1, 4000.0, "output after a missed marker");

    // new phases while rst_dsp_n is asserted, and lane 3's first marker after it corrupted
    resync_ok = 1'b1;
    since = resyncs;
    @(posedge clk_dsp);
    #0.3;
    rst_dsp_n = 1'b0;
    for (int lane = LANES - 1; lane > 0; lane--) begin
      swap = test_random(lane + 1);
      step = order[lane];
      order[lane] = order[swap];
      order[swap] = step;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      shift = (lane_phase[lane] - order[lane] + 8) % 8;
      skip_amplitudes(lane, shift);
      lane_phase[lane] = order[lane];
    end
    faulty = next_marker(3, distance);
    if (distance < 128)
      faulty++;
    marker_fault[fault_key(3, faulty, 0)] = test_random(32);
    repeat (3) @(posedge clk_dsp);
    #0.4;
    rst_dsp_n = 1'b1;
    note($sformatf("new lane phases %0d %0d %0d %0d %0d %0d %0d %0d, lane 3 marker %0d corrupted", order[0],
                   order[1], order[2], order[3], order[4], order[5], order[6], order[7], faulty));
    wait_resume(since, 1, 12000.0, "new phases");
    if (resume_superframe < faulty + 3)
      error($sformatf("output resumes at superframe %0d, before lane 3 can lock", resume_superframe));
    snapshot(1'b0, counters);
    expect_counters(counters, 8'h00, 0, "marker phases");
    expect_no_comp_errors(counters, "marker phases");

    // Lane 3 17 blocks late, beyond the deskew window but well short of a superframe less the
    // window: after a restart no set forms, and the buffers restart whenever one fills
    for (int lane = 0; lane < LANES; lane++)
      lead[lane] = lane == 3 ? 0 : 136;
    line_up_lanes(lead);
    wait_lanes_lined_up(4000.0);
    wait_frame_starts(1, 6000.0, "output with lane 3 17 blocks late");
    snapshot(1'b0, first);
    since = resyncs;
    pulse_reset(1, 1);
    // the block of the first edge after the pin falls still leaves
    repeat (2) @(negedge clk_otn);
    stalled_blocks = blocks_out;
    wait_sent(latest_superframe() + 5, 12000.0, "five superframes with lane 3 17 blocks late");
    if (blocks_out != stalled_blocks || gap < 1000)
      error($sformatf("%0d blocks on otuc_data with lane 3 beyond the deskew window",
                      blocks_out - stalled_blocks));
    apb_read(REG_STATUS, data);
    if (data[STATUS_ALIGNED])
      error($sformatf("STATUS %08h with lane 3 beyond the deskew window", data));
    snapshot(1'b0, counters);
    note($sformatf("restarts with lane 3 beyond the deskew window: %0d",
                   counters.buffer[31:16] - first.buffer[31:16]));
    if (counters.buffer[31:16] < first.buffer[31:16] + 2)
      error($sformatf("BUF_CNT restarts go from %0d to %0d, with buffers filling for five superframes",
                      first.buffer[31:16], counters.buffer[31:16]));

    // lane 3 catches up
    for (int lane = 0; lane < LANES; lane++)
      lead[lane] = 0;
    line_up_lanes(lead);
    wait_resume(since, 1, 12000.0, "lane 3 came back within the deskew window");
    snapshot(1'b0, counters);
    expect_counters(counters, 8'h00, 0, "lane 3 beyond the window");
    expect_no_comp_errors(counters, "lane 3 beyond the window");
  endtask

  // Moves every lane on to the amplitude that the lane furthest ahead sends next
  task automatic lanes_in_step();
    longint furthest;
    @(posedge clk_dsp);
    furthest = 0;
    for (int lane = 0; lane < LANES; lane++)
      if (lane_position(lane) > furthest)
        furthest = lane_position(lane);
    for (int lane = 0; lane < LANES; lane++) begin
      lane_pause[lane] = 0;
      skip_amplitudes(lane, int'(furthest - lane_position(lane)));
    end
  endtask

  // Holds rst_dsp_n while every lane moves on to the lane furthest ahead
  task automatic reset_in_step();
    @(posedge clk_dsp);
    #0.3;
    rst_dsp_n = 1'b0;
    lanes_in_step();
    repeat (3) @(posedge clk_dsp);
    #0.4;
    rst_dsp_n = 1'b1;
  endtask

  // Lane 3 loses lock and relocks
  task automatic test_lock_loss();
    config_t value;
    snapshot_t first;
    snapshot_t counters;
    logic [31:0] data;
    int lead[LANES];
    int faulty;
    int since;

    value = default_config();
    // odd, so that the superframe starts visit every dematcher
    value.sf_blocks = 8'd33;
    value.fill_target = 9'd24;
    valid_common = 1'b0;
    power_up();
    apply_config(value);
    random_phases();
    for (int lane = 0; lane < LANES; lane++)
      lane_skew[lane] = test_random(6);
    start_traffic(value);
    wait_frame_starts(1, 10000.0, "steady output");
    snapshot(1'b1, first);

    // LOCK_BAD - 1 missed markers: the lane flywheels
    lock_hold = 8'hFF;
    lock_watch = 1'b1;
    faulty = latest_superframe() + 1;
    marker_fault[fault_key(3, faulty, 0)] = test_random(32);
    marker_fault[fault_key(3, faulty + 1, 0)] = test_random(32);
    wait_sent(faulty + 3, 6000.0, "past two missed markers");
    wait_frame_starts(1, 4000.0, "output after two missed markers");
    lock_watch = 1'b0;

    // LOCK_BAD missed markers: lock lost, restart, relock
    resync_ok = 1'b1;
    since = resyncs;
    lock_fell = '0;
    faulty = latest_superframe() + 1;
    for (int miss = 0; miss < 3; miss++)
      marker_fault[fault_key(3, faulty + miss, 0)] = test_random(32);
    wait_sent(faulty + 3, 6000.0, "past three missed markers");
    longest_gap = 0;
    wait_resume(since, 1, 12000.0, "lane 3 lost lock");
    if (lock_fell != 8'h08)
      error($sformatf("sts_lock fell in lanes %02h, expected lane 3 only", lock_fell));
    if (longest_gap < 100)
      error($sformatf("otuc_valid never stopped for long after the lock loss (%0d cycles)", longest_gap));
    snapshot(1'b0, counters);
    expect_counters(counters, 8'h08, 1, "lock loss");
    expect_no_comp_errors(counters, "lock loss");
    if (counters.buffer[15:0] != 0)
      error("overflow while lane 3 was out of lock");
    if (counters.buffer[31:16] == 0)
      error("BUF_CNT counts no restart for the lock loss");
    apb_read(REG_ALARM, data);
    if (data[2:0] != 3'b010)
      error($sformatf("ALARM reads %08h after the lock loss", data));
    if (!sts_alarm)
      error("sts_alarm is low after the lock loss");

    // rst_otn_n keeps the clk_dsp counters and its restart is counted
    since = resyncs;
    first = counters;
    pulse_reset(1, 1 + test_random(4));
    access_after_reset(2);
    wait_resume(since, 1, 10000.0, "rst_otn_n");
    snapshot(1'b0, counters);
    expect_counters(counters, 8'h08, 1, "rst_otn_n after the lock loss");
    if (counters.buffer[31:16] != first.buffer[31:16] + 1)
      error($sformatf("BUF_CNT restarts go from %0d to %0d over one rst_otn_n pulse", first.buffer[31:16],
                      counters.buffer[31:16]));

    // Lane 3 writes its first start after a restart, loses lock and relocks a superframe later.
    // Its second start, at a non-zero address, is the last of the set and completes it.
    value.lock_good = 4'd0;
    value.lock_bad = 4'd1;
    since = resyncs;
    apply_config(value);
    wait_resume(since, 0, 12000.0, "the apply of LOCK_BAD 1");
    for (int lane = 0; lane < LANES; lane++)
      lead[lane] = lane == 3 ? 0 : 24;
    line_up_lanes(lead);
    wait_lanes_lined_up(4000.0);
    wait_frame_starts(1, 6000.0, "output with lane 3 three blocks late");
    snapshot(1'b1, first);
    since = resyncs;
    faulty = latest_superframe() + 1;
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane != 3)
        marker_fault[fault_key(lane, faulty, 0)] = test_random(32);
      marker_fault[fault_key(lane, faulty + 1, 0)] = test_random(32);
    end
    wait_sent(faulty + 3, 8000.0, "past the missed markers");
    wait_resume(since, 1, 12000.0, "lane 3 relocked");
    if (resume_superframe != faulty + 2)
      error($sformatf("output resumes at superframe %0d, expected %0d with lane 3's second start",
                      resume_superframe, faulty + 2));
    snapshot(1'b0, counters);
    expect_counters(counters, 8'hFF, 1, "lane 3 relocked");
    expect_no_comp_errors(counters, "lane 3 relocked");
    if (counters.buffer != 32'h0001_0000)
      error($sformatf("BUF_CNT %08h, expected one restart and no overflow", counters.buffer));

    // LOCK_GOOD 1 on a new marker. Lane 0 misses the marker that its CHECK state expects, hunts
    // again and locks two superframes after the others. A miss in CHECK is not a lock loss.
    value.marker = MARKER_A;
    value.lock_good = 4'd1;
    since = resyncs;
    apply_config(value);
    faulty = switch_traffic(value, 1'b0);
    marker_fault[fault_key(0, faulty + 1, 0)] = test_random(32);
    wait_resume(since, 1, 12000.0, "lane 0 missed a marker in CHECK");
    if (resume_superframe != faulty + 3)
      error($sformatf("output resumes at superframe %0d, expected %0d after lane 0 missed marker %0d in CHECK",
                      resume_superframe, faulty + 3, faulty + 1));
    snapshot(1'b0, counters);
    expect_counters(counters, 8'hFF, 1, "a marker missed in CHECK");
    expect_no_comp_errors(counters, "a marker missed in CHECK");
    if (counters.buffer[15:0] != 0)
      error("overflow while lane 0 locked two superframes late");

    // Superframes of 14 blocks are shorter than a lane's latency, so every lane still holds its
    // start block of the previous superframe when lane 6 misses a marker. A lock loss flushes
    // the lane, and the output must resume at a superframe that all eight lanes deliver whole.
    value.marker = MARKER_DEFAULT;
    value.sf_blocks = 8'd13;
    value.lock_good = 4'd0;
    value.lock_bad = 4'd1;
    value.deskew = 9'd32;
    value.fill_target = 9'd64;
    valid_common = 1'b1;
    since = resyncs;
    apply_config(value);
    lanes_in_step();
    void'(switch_traffic(value, 1'b0));
    wait_resume(since, 2, 12000.0, "the apply of 14-block superframes");
    short_superframe_loss(value);
    apply_with_starts_in_flight(value);

    // with LOCK_GOOD 2 lane 6 relocks three superframes after its miss
    value.lock_good = 4'd2;
    since = resyncs;
    apply_config(value);
    wait_resume(since, 2, 12000.0, "the apply of LOCK_GOOD 2");
    short_superframe_loss(value);
  endtask

  // Lane 6 misses one marker with LOCK_BAD 1 and all lanes in step
  task automatic short_superframe_loss(input config_t value);
    int faulty;
    int since;

    since = resyncs;
    faulty = latest_superframe() + 2;
    marker_fault[fault_key(6, faulty, 0)] = test_random(32);
    wait_sent(faulty + 1, 4000.0, "past lane 6's missed marker");
    wait_resume(since, 2, 12000.0, $sformatf("lane 6 lost lock with LOCK_GOOD %0d", value.lock_good));
    if (resume_superframe <= faulty + int'(value.lock_good))
      error($sformatf("output resumes at superframe %0d, lane 6 missed marker %0d and locks again at %0d",
                      resume_superframe, faulty, faulty + 1 + int'(value.lock_good)));
  endtask

  // APPLY of the same configuration while every lane's start block is in its dematchers. A start
  // left in by the cfg write comes out after the lane relocks, and all eight lanes pair it. The
  // scoreboard takes the jump from that cut superframe to the next start as another restart, so
  // the restarts are counted here.
  task automatic apply_with_starts_in_flight(input config_t value);
    realtime deadline;
    bit ready;
    int superframe;
    int resumed;
    int since;

    write_config(value);
    superframe = latest_superframe() + 1;
    deadline = $realtime + 4000.0;
    do begin
      @(negedge clk_dsp);
      ready = 1'b1;
      for (int lane = 0; lane < LANES; lane++)
        if (gen_superframe[lane] != superframe || gen_block[lane] < 3)
          ready = 1'b0;
      if ($realtime > deadline) begin
        error($sformatf("timeout waiting for every lane to send block 2 of superframe %0d", superframe));
        return;
      end
    end while (!ready);

    since = resyncs;
    apb_write(REG_CTRL, CTRL_APPLY);
    for (int lane = 0; lane < LANES; lane++)
      if (gen_superframe[lane] != superframe || gen_block[lane] > blocks_of(superframe) - 2)
        error($sformatf("lane %0d is at superframe %0d block %0d when the APPLY write ends, too close to the marker of %0d",
                        lane, gen_superframe[lane], gen_block[lane], superframe + 1));
    wait_status(STATUS_APPLY_BUSY, 1'b0, 4000.0, "the apply with the starts in flight");
    wait_resume(since, 0, 12000.0, $sformatf("the apply in superframe %0d", superframe));
    resumed = resume_superframe;
    wait_frame_starts(2, 4000.0, "two superframes after the apply with the starts in flight");
    if (resumed <= superframe)
      error($sformatf("output resumes at superframe %0d, whose start blocks were in the lanes when the apply reached them",
                      resumed));
    if (resyncs != since + 1)
      error($sformatf("%0d restarts of the output after one apply in superframe %0d, the first at superframe %0d",
                      resyncs - since, superframe, resumed));
    if (verbose)
      note($sformatf("apply in superframe %0d, output resumes at %0d", superframe, resumed));
  endtask

  // Blocks with a wrong composition, and counters cleared while they count
  task automatic test_comp_err();
    config_t value;
    snapshot_t first;
    snapshot_t counters;
    snapshot_t total;
    logic [31:0] data;
    longint key;
    longint output_start;
    int faulty;
    int expected_count[LANES];
    int fault_lane[5];
    int fault_block[5];
    longint fault_place;
    int stop_first;
    int stop_last;
    int snapshots;
    int since;

    value = default_config();
    value.sf_blocks = 8'd32;
    value.lock_good = 4'd0;
    value.fill_target = 9'd96;
    valid_common = 1'b0;
    power_up();
    apply_config(value);
    random_phases();
    for (int lane = 0; lane < LANES; lane++) begin
      lane_skew[lane] = test_random(6);
      expected_count[lane] = 0;
    end
    start_traffic(value);
    wait_frame_starts(1, 8000.0, "steady output");
    snapshot(1'b1, first);

    // single wrong blocks, among them a superframe start and a last block
    faulty = latest_superframe() + 1;
    fault_lane = '{2, 6, 0, 7, 2};
    fault_block = '{5, 17, 1, 32, 9};
    key = 0;
    for (int fault = 0; fault < 5; fault++) begin
      label_fault[fault_key(fault_lane[fault], faulty + fault / 2, fault_block[fault])] = test_random(64);
      expected_count[fault_lane[fault]]++;
      if (order_key(faulty + fault / 2, fault_block[fault], fault_lane[fault]) > key)
        key = order_key(faulty + fault / 2, fault_block[fault], fault_lane[fault]);
    end

    // one wrong block per dematcher of every lane. With 32 blocks a superframe, block j goes to
    // dematcher j - 1 mod 8.
    for (int lane = 0; lane < LANES; lane++)
      for (int dematcher = 0; dematcher < 8; dematcher++) begin
        label_fault[fault_key(lane, faulty + 3, 1 + dematcher + 8 * ((dematcher + lane) % 4))] = test_random(64);
        expected_count[lane]++;
      end

    // Three wrong blocks in a row in every dematcher of every lane, twice: blocks 1 to 24 of two
    // superframes. The excess symbol has an odd number in one superframe and an even one in the
    // other, since the wrong flag goes round the three-stage loop once per symbol. Three
    // consecutive blocks of a dematcher take its three slots, and blocks 25 to 32 are right ones
    // that follow wrong ones in the same slots.
    for (int lane = 0; lane < LANES; lane++)
      for (int superframe = 0; superframe < 2; superframe++)
        for (int block = 1; block <= 24; block++) begin
          fault_place = fault_key(lane, faulty + 4 + superframe, block);
          label_fault[fault_place] = test_random(64);
          excess_parity[fault_place] = 1'((lane + superframe) % 2);
          expected_count[lane]++;
        end
    key = order_key(faulty + 5, 32, LANES - 1);
    wait_output_key(key, 8000.0, "the wrong blocks on otuc_data");
    wait_apb_cycles(4);
    apb_read(REG_ALARM, data);
    if (data[2:0] != 3'b100)
      error($sformatf("ALARM reads %08h after wrong blocks", data));
    if (!sts_alarm)
      error("sts_alarm is low after wrong blocks");
    snapshot(1'b1, counters);
    for (int lane = 0; lane < LANES; lane++)
      if (int'(counters.lane[lane][31:16]) != expected_count[lane])
        error($sformatf("LANE_CNT[%0d] counts %0d wrong-composition blocks, expected %0d", lane,
                        counters.lane[lane][31:16], expected_count[lane]));
    expect_counters(counters, 8'h00, 0, "wrong blocks");

    // the clearing snapshot above cleared the flag
    wait_apb_cycles(4);
    expect_read(REG_ALARM, 32'h0, "ALARM after a clearing snapshot");
    if (sts_alarm)
      error("sts_alarm stays high after the clear");

    // a composition that sums to 65 makes every block wrong
    resync_ok = 1'b1;
    since = resyncs;
    value.comp = COMP_SUM_65;
    value.marker = MARKER_B;
    apply_config(value);
    value.comp = COMP_DEFAULT;
    faulty = switch_traffic(value, 1'b1);
    wait_resume(since, 1, 12000.0, "the apply of a wrong composition");
    if (resume_superframe < faulty)
      error($sformatf("output resumes at superframe %0d, before the new marker", resume_superframe));

    // counts across many clearing snapshots add up to exactly what was sent and delivered
    stop_first = latest_superframe() + 1;
    for (int lane = 0; lane < LANES; lane++)
      lane_stop[lane] = stop_first;
    wait_lane_stopped(6000.0);
    repeat (300) @(negedge clk_dsp);
    wait_idle_output(200, 6000.0, "the output to stop");
    check_held_blocks(stop_first, 96, "first stop");
    snapshot(1'b1, first);
    output_start = blocks_out;
    stop_last = stop_first + 3;
    total = '0;
    snapshots = 0;
    valid_share = 20;
    for (int lane = 0; lane < LANES; lane++)
      lane_stop[lane] = stop_last;
    while (earliest_superframe() < stop_last || snapshots < 4) begin
      wait_apb_cycles(test_random(12));
      snapshot(1'b1, counters);
      for (int lane = 0; lane < LANES; lane++)
        total.lane[lane] = total.lane[lane] + counters.lane[lane];
      total.blocks = total.blocks + counters.blocks;
      snapshots++;
    end
    valid_share = 16;
    repeat (300) @(negedge clk_dsp);
    wait_idle_output(200, 6000.0, "the output to stop");
    check_held_blocks(stop_last, 96, "second stop");
    snapshot(1'b1, counters);
    for (int lane = 0; lane < LANES; lane++)
      total.lane[lane] = total.lane[lane] + counters.lane[lane];
    total.blocks = total.blocks + counters.blocks;
    note($sformatf("%0d clearing snapshots while blocks were counted", snapshots + 1));
    for (int lane = 0; lane < LANES; lane++) begin
      if (int'(total.lane[lane][31:16]) != (stop_last - stop_first) * 32)
        error($sformatf("lane %0d: clearing snapshots add up to %0d wrong blocks, %0d were sent", lane,
                        total.lane[lane][31:16], (stop_last - stop_first) * 32));
      if (total.lane[lane][15:0] != 0)
        error($sformatf("lane %0d: lock losses counted", lane));
    end
    if (longint'(total.blocks) != blocks_out - output_start)
      error($sformatf("clearing snapshots add up to %0d blocks, %0d were delivered", total.blocks,
                      blocks_out - output_start));
    for (int lane = 0; lane < LANES; lane++)
      lane_stop[lane] = 1 << 30;
    wait_frame_starts(1, 6000.0, "output after the stop");
  endtask

  // Register access, reset values and requests that meet at the APB
  task automatic test_apb();
    config_t value;
    snapshot_t counters;
    logic [31:0] data;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic slave_error;
    int busy_time[3];
    real busy_seen[2];
    real apply_gap;
    int switches;
    int faulty;
    int since;
    logic [11:0] unmapped[12];
    logic [11:0] read_only[7];
    realtime start;

    power_up();

    // reset values
    expect_read(REG_ID, ID_VALUE, "ID");
    expect_read(REG_CTRL, 32'h0, "CTRL");
    wait_apb_cycles(20);
    expect_read(REG_STATUS, 32'h0, "STATUS after reset");
    expect_read(REG_ALARM, 32'h0, "ALARM after reset");
    expect_read(REG_ALARM_MASK, 32'h7, "ALARM_MASK after reset");
    expect_read(REG_COMP, COMP_DEFAULT, "COMP after reset");
    expect_read(REG_MARKER_LO, MARKER_DEFAULT[31:0], "MARKER_LO after reset");
    expect_read(REG_MARKER_HI, MARKER_DEFAULT[63:32], "MARKER_HI after reset");
    expect_read(REG_FRAME, 32'h3228, "FRAME after reset");
    expect_read(REG_DESKEW, 32'd128, "DESKEW after reset");
    expect_read(REG_FILL_TARGET, 32'd128, "FILL_TARGET after reset");
    for (int lane = 0; lane < LANES; lane++)
      expect_read(REG_LANE_CNT + 12'(4 * lane), 32'h0, "LANE_CNT after reset");
    expect_read(REG_BUF_CNT, 32'h0, "BUF_CNT after reset");
    expect_read(REG_SLIP_CNT, 32'h0, "SLIP_CNT after reset");
    expect_read(REG_BLOCK_CNT, 32'h0, "BLOCK_CNT after reset");
    expect_read(REG_LOCK, 32'h0, "LOCK after reset");

    // field masks of the read-write registers
    apb_write(REG_ALARM_MASK, 32'hFFFF_FFFF);
    expect_read(REG_ALARM_MASK, 32'h7, "ALARM_MASK all ones");
    apb_write(REG_COMP, 32'hFFFF_FFFF);
    expect_read(REG_COMP, 32'h7F7F_7F7F, "COMP all ones");
    apb_write(REG_MARKER_LO, 32'hFFFF_FFFF);
    expect_read(REG_MARKER_LO, 32'hFFFF_FFFF, "MARKER_LO all ones");
    apb_write(REG_MARKER_HI, 32'hFFFF_FFFF);
    expect_read(REG_MARKER_HI, 32'hFFFF_FFFF, "MARKER_HI all ones");
    apb_write(REG_FRAME, 32'hFFFF_FFFF);
    expect_read(REG_FRAME, 32'h0000_FFFF, "FRAME all ones");
    apb_write(REG_DESKEW, 32'hFFFF_FFFF);
    expect_read(REG_DESKEW, 32'h1FF, "DESKEW all ones");
    // a fill target above 128 is stored as 128
    apb_write(REG_FILL_TARGET, 32'hFFFF_FFFF);
    expect_read(REG_FILL_TARGET, 32'd128, "FILL_TARGET all ones");
    apb_write(REG_FILL_TARGET, 32'd129);
    expect_read(REG_FILL_TARGET, 32'd128, "FILL_TARGET written as 129");
    apb_write(REG_FILL_TARGET, 32'd127);
    expect_read(REG_FILL_TARGET, 32'd127, "FILL_TARGET written as 127");
    apb_write(REG_ALARM_MASK, 32'h0);
    expect_read(REG_ALARM_MASK, 32'h0, "ALARM_MASK zero");
    apb_write(REG_COMP, 32'h0);
    expect_read(REG_COMP, 32'h0, "COMP zero");
    apb_write(REG_MARKER_LO, 32'h0);
    expect_read(REG_MARKER_LO, 32'h0, "MARKER_LO zero");
    apb_write(REG_MARKER_HI, 32'h0);
    expect_read(REG_MARKER_HI, 32'h0, "MARKER_HI zero");
    apb_write(REG_FRAME, 32'h0);
    expect_read(REG_FRAME, 32'h0, "FRAME zero");
    apb_write(REG_DESKEW, 32'h0);
    expect_read(REG_DESKEW, 32'h0, "DESKEW zero");
    apb_write(REG_FILL_TARGET, 32'h0);
    expect_read(REG_FILL_TARGET, 32'h0, "FILL_TARGET zero");
    value = default_config();
    write_config(value);
    apb_write(REG_ALARM_MASK, 32'h7);
    apb_write(REG_CTRL, 32'h0);
    expect_read(REG_CTRL, 32'h0, "CTRL after a write");

    // low address bits are ignored
    apb_read(12'h003, data);
    if (data != ID_VALUE)
      error($sformatf("ID at 0x003 reads %08h", data));
    apb_write(12'h022, COMP_A);
    expect_read(REG_COMP, COMP_A, "COMP written at 0x022");
    apb_write(REG_COMP, COMP_DEFAULT);

    // read-only registers ignore writes
    read_only = '{REG_ID, REG_STATUS, REG_ALARM, REG_LANE_CNT + 12'h1C, REG_BUF_CNT, REG_SLIP_CNT, REG_LOCK};
    foreach (read_only[i])
      apb_write(read_only[i], 32'hFFFF_FFFF);
    apb_write(REG_BLOCK_CNT, 32'hFFFF_FFFF);
    apb_write(REG_LANE_CNT, 32'hFFFF_FFFF);
    expect_read(REG_ID, ID_VALUE, "ID after a write");
    expect_read(REG_STATUS, 32'h0, "STATUS after a write");
    expect_read(REG_ALARM, 32'h0, "ALARM after a write");
    expect_read(REG_LANE_CNT, 32'h0, "LANE_CNT[0] after a write");
    expect_read(REG_LANE_CNT + 12'h1C, 32'h0, "LANE_CNT[7] after a write");
    expect_read(REG_BUF_CNT, 32'h0, "BUF_CNT after a write");
    expect_read(REG_SLIP_CNT, 32'h0, "SLIP_CNT after a write");
    expect_read(REG_BLOCK_CNT, 32'h0, "BLOCK_CNT after a write");
    expect_read(REG_LOCK, 32'h0, "LOCK after a write");

    // addresses outside the map
    unmapped = '{12'h014, 12'h018, 12'h01C, 12'h038, 12'h03C, 12'h06C, 12'h074, 12'h07C, 12'h0A0,
                 12'h120, 12'h830, 12'hFFC};
    foreach (unmapped[i]) begin
      apb_access(1'b1, unmapped[i], 32'hFFFF_FFFF, data, slave_error, 1'b0);
      if (!slave_error)
        error($sformatf("no pslverr on a write to 0x%03h", unmapped[i]));
      apb_access(1'b0, unmapped[i], 32'h0, data, slave_error, 1'b0);
      if (!slave_error || data != 0)
        error($sformatf("read of 0x%03h gives %08h with pslverr %0b", unmapped[i], data, slave_error));
    end
    expect_read(REG_ALARM_MASK, 32'h7, "ALARM_MASK after unmapped writes");
    expect_read(REG_COMP, COMP_DEFAULT, "COMP after unmapped writes");
    expect_read(REG_MARKER_LO, MARKER_DEFAULT[31:0], "MARKER_LO after unmapped writes");
    expect_read(REG_MARKER_HI, MARKER_DEFAULT[63:32], "MARKER_HI after unmapped writes");
    expect_read(REG_FRAME, 32'h3228, "FRAME after unmapped writes");
    expect_read(REG_DESKEW, 32'd128, "DESKEW after unmapped writes");
    expect_read(REG_FILL_TARGET, 32'd128, "FILL_TARGET after unmapped writes");
    expect_read(REG_CTRL, 32'h0, "CTRL after unmapped writes");

    // busy flags show in the first read after the request
    apb_write(REG_CTRL, CTRL_APPLY);
    apb_read(REG_STATUS, data);
    if (!data[STATUS_APPLY_BUSY])
      error($sformatf("STATUS reads %08h right after APPLY", data));
    wait_status(STATUS_APPLY_BUSY, 1'b0, 4000.0, "the apply");
    apb_write(REG_CTRL, CTRL_SNAPSHOT);
    apb_read(REG_STATUS, data);
    if (!data[STATUS_SNAP_BUSY])
      error($sformatf("STATUS reads %08h right after SNAPSHOT", data));
    wait_status(STATUS_SNAP_BUSY, 1'b0, 4000.0, "the snapshot");
    expect_read(REG_BUF_CNT, 32'h0001_0000, "BUF_CNT after power-up");

    // APPLY while clk_dsp is in reset
    rst_dsp_n = 1'b0;
    apb_write(REG_CTRL, CTRL_APPLY);
    for (int poll = 0; poll < 8; poll++) begin
      apb_read(REG_STATUS, data);
      if (!data[STATUS_APPLY_BUSY])
        error($sformatf("APPLY_BUSY falls while clk_dsp is in reset (STATUS %08h, poll %0d)", data, poll));
    end
    rst_dsp_n = 1'b1;
    wait_status(STATUS_APPLY_BUSY, 1'b0, 4000.0, "the apply after rst_dsp_n");

    // APPLY while clk_otn is in reset waits for it, and further APPLY writes meanwhile join the
    // pending apply, so none, one and three extra writes give the same busy time
    for (int round = 0; round < 3; round++) begin
      rst_otn_n = 1'b0;
      apb_write(REG_CTRL, CTRL_APPLY);
      for (int extra = 0; extra < (round == 0 ? 0 : round == 1 ? 1 : 3); extra++)
        apb_write(REG_CTRL, CTRL_APPLY);
      for (int poll = 0; poll < 6; poll++) begin
        apb_read(REG_STATUS, data);
        if (!data[STATUS_APPLY_BUSY])
          error($sformatf("APPLY_BUSY falls while clk_otn is in reset (STATUS %08h, poll %0d)", data, poll));
      end
      @(negedge clk_apb);
      #0.37;
      rst_otn_n = 1'b1;
      start = $realtime;
      wait_status(STATUS_APPLY_BUSY, 1'b0, 4000.0, "the apply after rst_otn_n");
      busy_time[round] = int'(($realtime - start) / APB_PERIOD);
    end
    note($sformatf("APPLY_BUSY after clk_otn leaves reset: %0d, %0d and %0d cycles", busy_time[0],
                   busy_time[1], busy_time[2]));
    if (busy_time[1] > busy_time[0] + 2 || busy_time[1] < busy_time[0] - 2)
      error("an APPLY written while an apply is pending does not join it");
    if (busy_time[2] > busy_time[1] + 2 || busy_time[2] < busy_time[1] - 2)
      error("three pending APPLY writes do not act as one apply");

    // APPLY while an apply is in progress starts a second one when the first ends
    for (int round = 0; round < 2; round++) begin
      apb_write(REG_CTRL, CTRL_APPLY);
      start = apply_edge;
      if (round == 1) begin
        apb_write(REG_CTRL, CTRL_APPLY, 1'b1);
        apply_gap = apply_edge - start;
      end
      forever begin
        apb_read(REG_STATUS, data);
        if (!data[STATUS_APPLY_BUSY])
          break;
        busy_seen[round] = $realtime - start;
        if ($realtime - start > 4000.0) begin
          error("APPLY_BUSY stays high after an APPLY");
          break;
        end
      end
      busy_time[round] = int'(($realtime - start) / APB_PERIOD);
    end
    note($sformatf("APPLY_BUSY for one apply %0d cycles, for an APPLY %0.0f ns into it %0d cycles", busy_time[0],
                   apply_gap, busy_time[1]));
    if (apply_gap >= busy_seen[0])
      error("the bench cannot write a second APPLY while the first is in progress");
    if (busy_time[1] < 2 * busy_time[0] - 4)
      error("an APPLY written while an apply is in progress does not make a second apply");

    // a pending apply copies the registers when it starts
    rst_otn_n = 1'b0;
    value.marker = MARKER_A;
    value.fill_target = 9'd24;
    write_config(value);
    apb_write(REG_CTRL, CTRL_APPLY);
    apb_write(REG_MARKER_LO, MARKER_B[31:0]);
    apb_write(REG_MARKER_HI, MARKER_B[63:32]);
    apb_write(REG_CTRL, CTRL_APPLY);
    apb_write(REG_MARKER_LO, MARKER_C[31:0]);
    apb_write(REG_MARKER_HI, MARKER_C[63:32]);
    value.marker = MARKER_C;
    value.sf_blocks = 8'd32;
    value.lock_good = 4'd0;
    apb_write(REG_FRAME, frame_word(value));
    wait_apb_cycles(4);
    rst_otn_n = 1'b1;
    wait_status(STATUS_APPLY_BUSY, 1'b0, 4000.0, "the pending apply");

    // snapshot while clk_dsp is in reset: after it, with counters from after it
    rst_dsp_n = 1'b0;
    apb_write(REG_CTRL, CTRL_SNAPSHOT);
    for (int poll = 0; poll < 6; poll++) begin
      apb_read(REG_STATUS, data);
      if (!data[STATUS_SNAP_BUSY])
        error($sformatf("SNAP_BUSY falls while clk_dsp is in reset (STATUS %08h, poll %0d)", data, poll));
    end
    rst_dsp_n = 1'b1;
    wait_status(STATUS_SNAP_BUSY, 1'b0, 4000.0, "the snapshot after rst_dsp_n");
    apb_read(REG_BUF_CNT, old_value);
    if (old_value[15:0] != 0 || old_value[31:16] > 1)
      error($sformatf("BUF_CNT %08h is not from after rst_dsp_n", old_value));

    wait_status(STATUS_APPLY_BUSY, 1'b0, 4000.0, "the reload after rst_dsp_n");
    expect_read(REG_STATUS, 32'h0, "STATUS after the snapshot");

    // traffic on the configuration that the pending apply copied
    random_phases();
    for (int lane = 0; lane < LANES; lane++)
      lane_skew[lane] = test_random(6);
    start_traffic(value);
    wait_frame_starts(2, 10000.0, "output on the pending apply's configuration");
    expect_read(REG_STATUS, 32'h4, "STATUS with traffic");
    expect_read(REG_LOCK, 32'hFF, "LOCK with traffic");

    // SNAPSHOT with CLEAR while a snapshot is in progress is ignored. rst_dsp_n holds the
    // first snapshot open, and BLOCK_CNT on clk_otn shows whether the clear acted.
    resync_ok = 1'b1;
    since = resyncs;
    rst_dsp_n = 1'b0;
    apb_write(REG_CTRL, CTRL_SNAPSHOT);
    apb_write(REG_CTRL, CTRL_SNAPSHOT | CTRL_CLEAR);
    wait_apb_cycles(4);
    rst_dsp_n = 1'b1;
    wait_status(STATUS_SNAP_BUSY, 1'b0, 4000.0, "the snapshot during rst_dsp_n");
    apb_read(REG_BLOCK_CNT, old_value);
    wait_apb_cycles(10);
    apb_write(REG_CTRL, CTRL_SNAPSHOT);
    wait_status(STATUS_SNAP_BUSY, 1'b0, 4000.0, "the snapshot after rst_dsp_n");
    apb_read(REG_BLOCK_CNT, new_value);
    if (old_value < 100 || new_value < old_value)
      error($sformatf("BLOCK_CNT goes from %0d to %0d across a SNAPSHOT with CLEAR sent while busy",
                      old_value, new_value));
    wait_resume(since, 1, 12000.0, "rst_dsp_n");

    // reads of a snapshot register around its capture give the old value, then the new
    apb_read(REG_BLOCK_CNT, old_value);
    apb_write(REG_CTRL, CTRL_SNAPSHOT);
    switches = 0;
    data = old_value;
    for (int poll = 0; poll < 12; poll++) begin
      apb_read(REG_BLOCK_CNT, new_value);
      if (new_value != data)
        switches++;
      data = new_value;
    end
    if (switches != 1 || new_value <= old_value)
      error($sformatf("BLOCK_CNT goes from %0d to %0d in %0d steps around one capture", old_value,
                      new_value, switches));
    resync_ok = 1'b0;

    // alarm mask, with a wrong block raising the composition flag
    faulty = latest_superframe() + 1;
    label_fault[fault_key(4, faulty, 3)] = 11;
    wait_output_key(order_key(faulty, 3, 4), 6000.0, "the wrong block");
    wait_apb_cycles(4);
    expect_read(REG_ALARM, 32'h4, "ALARM after a wrong block");
    apb_write(REG_ALARM, 32'h0);
    expect_read(REG_ALARM, 32'h4, "ALARM after a write");
    if (!sts_alarm)
      error("sts_alarm low with the composition flag set");
    apb_write(REG_ALARM_MASK, 32'h3);
    wait_apb_cycles(3);
    if (sts_alarm)
      error("sts_alarm high with the composition flag masked");
    apb_write(REG_ALARM_MASK, 32'h4);
    wait_apb_cycles(3);
    if (!sts_alarm)
      error("sts_alarm low with only the composition flag enabled");
    snapshot(1'b1, counters);
    if (counters.lane[4][31:16] != 1)
      error($sformatf("LANE_CNT[4] counts %0d wrong blocks", counters.lane[4][31:16]));
    wait_apb_cycles(4);
    expect_read(REG_ALARM, 32'h0, "ALARM after a clearing snapshot");
    if (sts_alarm)
      error("sts_alarm high after the clear");
    apb_write(REG_ALARM_MASK, 32'h7);
    wait_frame_starts(1, 4000.0, "output after the alarm checks");
  endtask

  localparam int SWEEP_STEPS = 26;

  // Deskew at the skew limit, restarts at many block offsets, a stale start, and lock losses
  // around the acceptance of a set
  task automatic test_deskew();
    config_t value;
    snapshot_t counters;
    logic [31:0] data;
    realtime deadline;
    real started;
    real started_least;
    real started_most;
    int early;
    realtime missed_time[SWEEP_STEPS];
    int lead[LANES];
    int base;
    int since;
    int offsets[12];
    int faulty;

    value = default_config();
    value.sf_blocks = 8'd32;
    value.fill_target = 9'd64;
    power_up();
    apply_config(value);
    random_phases();
    lane_skew[2] = 16;
    valid_share = 20;
    start_traffic(value);
    wait_status(STATUS_ALIGNED, 1'b1, 6000.0, "ALIGNED with lane 2 16 blocks early");
    valid_share = 16;
    wait_frame_starts(2, 6000.0, "output with lane 2 16 blocks early");

    // lane 2 becomes 16 blocks late without a restart, then a restart at full rate
    lane_pause[2] = 256;
    wait_lanes_lined_up(4000.0);
    wait_frame_starts(1, 6000.0, "output while lane 2 falls behind");
    resync_ok = 1'b1;
    since = resyncs;
    valid_share = 20;
    pulse_reset(1, 2);
    wait_resume(since, 1, 12000.0, "a restart with lane 2 16 blocks late");
    valid_share = 16;
    wait_frame_starts(1, 4000.0, "output with lane 2 16 blocks late");

    // lane 7 12 blocks late, restarts released at block offsets around the early lanes' marker
    resync_ok = 1'b0;
    for (int lane = 0; lane < LANES; lane++)
      if (lane != 2)
        lane_pause[lane] = 128;
    wait_lanes_lined_up(4000.0);
    lane_pause[7] = 96;
    wait_lanes_lined_up(4000.0);
    wait_frame_starts(1, 8000.0, "output while lane 7 falls behind");
    resync_ok = 1'b1;
    offsets = '{1, 5, 9, 13, 17, 20, 22, 24, 26, 28, 30, 32};
    foreach (offsets[i]) begin
      since = resyncs;
      while (!(gen_block[0] == offsets[i] && gen_amplitude[0] < 8))
        @(negedge clk_dsp);
      pulse_reset(1, 1 + test_random(2));
      wait_resume(since, 0, 12000.0, $sformatf("a restart %0d blocks after the marker", offsets[i]));
    end

    // a stale start: lane 7 loses lock right after the early lanes' starts
    value.lock_bad = 4'd1;
    value.lock_good = 4'd0;
    since = resyncs;
    apply_config(value);
    wait_resume(since, 0, 12000.0, "the apply of LOCK_BAD 1");
    since = resyncs;
    faulty = latest_superframe() + 1;
    while (!(gen_superframe[0] == faulty - 1 && gen_block[0] == 30))
      @(negedge clk_dsp);
    pulse_reset(1, 2);
    marker_fault[fault_key(7, faulty, 0)] = test_random(32);
    marker_fault[fault_key(7, faulty + 2, 0)] = test_random(32);
    wait_sent(faulty + 3, 8000.0, "past lane 7's missed markers");
    wait_resume(since, 1, 12000.0, "lane 7 lost lock during deskew");
    if (resume_superframe <= faulty)
      error($sformatf("output resumes at superframe %0d, with lane 7 out of lock", resume_superframe));

    // a window of 72 cycles cannot pair lane 7 at 12 blocks late, and pairs it at 4
    value.deskew = 9'd72;
    value.lock_bad = 4'd3;
    apply_config(value);
    since = resyncs;
    wait_sent(latest_superframe() + 4, 8000.0, "four superframes with a short window");
    if (resyncs != since)
      error($sformatf("output resumes at superframe %0d with lane 7 beyond the deskew window",
                      resume_superframe));
    for (int lane = 0; lane < LANES; lane++)
      if (lane != 7)
        lane_pause[lane] = 64;
    wait_resume(since, 0, 12000.0, "lane 7 came within the deskew window");

    // Lane 5 leads the others and misses every other marker, and its lead grows each time, by two
    // words up to 40 and then by one. Its lock loss then restarts the buffers from well after the
    // set that the others complete is handed to clk_otn to before that set is accepted.
    value.deskew = 9'd128;
    value.lock_good = 4'd0;
    value.lock_bad = 4'd1;
    value.fill_target = 9'd3;
    since = resyncs;
    apply_config(value);
    wait_resume(since, 0, 12000.0, "the apply for the restart sweep");
    snapshot(1'b1, counters);
    valid_share = 20;
    for (int lane = 0; lane < LANES; lane++)
      lead[lane] = lane == 5 ? 28 : 0;
    line_up_lanes(lead);
    wait_lanes_lined_up(4000.0);
    base = latest_superframe() + 1;
    for (int step = 0; step < SWEEP_STEPS; step++)
      marker_fault[fault_key(5, base + 2 * step + 1, 0)] = test_random(32);
    for (int step = 0; step < SWEEP_STEPS; step++) begin
      deadline = $realtime + 4000.0;
      while (marker_sent_superframe[5] != base + 2 * step + 1) begin
        @(negedge clk_dsp);
        if ($realtime > deadline) begin
          error($sformatf("timeout waiting for lane 5's marker %0d", base + 2 * step + 1));
          break;
        end
      end
      missed_time[step] = marker_sent_time[5];
      if (verbose)
        note($sformatf("lane 5 misses marker %0d, %0d words ahead of lane 0", base + 2 * step + 1,
                       int'((lane_position(5) - lane_position(0)) / 8)));
      for (int lane = 0; lane < LANES; lane++)
        if (lane != 5)
          lane_pause[lane] = step < 6 ? 2 : 1;
    end

    // how the missed markers fell against the output of the set just before each
    started_least = 1.0e9;
    started_most = -1.0e9;
    early = 0;
    for (int step = 1; step < SWEEP_STEPS; step++)
      if (resume_time.exists(base + 2 * step)) begin
        started = missed_time[step] - resume_time[base + 2 * step];
        if (started < started_least)
          started_least = started;
        if (started > started_most)
          started_most = started;
      end else
        early++;
    note($sformatf("lane 5's missed marker was sent %0.1f to %0.1f ns after its set's output started, %0d times before",
                   started_least, started_most, early));
    if (early == 0 || started_least > 10.0)
      error("the restart sweep never met the start of the output");
    valid_share = 16;
    since = resyncs;
    wait_resume(since, 1, 12000.0, "the restart sweep");
    apb_read(REG_ALARM, data);
    if (data[0])
      error($sformatf("ALARM reads %08h after the restart sweep", data));
    snapshot(1'b0, counters);
    expect_counters(counters, 8'h20, SWEEP_STEPS, "restart sweep");
    if (counters.buffer[15:0] != 0)
      error("overflow in the restart sweep");

    snapshot(1'b0, counters);
    expect_no_comp_errors(counters, "deskew");
    if (counters.buffer[15:0] != 0)
      error("overflow in the deskew run");
  endtask

  // rst_dsp_n held for several clk_apb cycles at a random phase. While it is held every lane is
  // in HUNT and the buffer logic is in reset, so sts_lock, LOCK and ALIGNED read zero.
  task automatic hold_reset_dsp(input int cycles);
    logic [31:0] data;
    real assert_phase;
    real release_phase;
    assert_phase = real'(30 + test_random(int'(DSP_PERIOD * 1000.0) - 60)) / 1000.0;
    release_phase = real'(30 + test_random(int'(DSP_PERIOD * 1000.0) - 60)) / 1000.0;
    @(posedge clk_dsp);
    #(assert_phase);
    rst_dsp_n = 1'b0;

    // two synchronizer flops and the output register on clk_apb
    wait_apb_cycles(4);
    if (sts_lock != 8'h00)
      error($sformatf("sts_lock is %02h while rst_dsp_n is asserted", sts_lock));
    apb_read(REG_LOCK, data);
    if (data != 32'h0)
      error($sformatf("LOCK reads %08h while rst_dsp_n is asserted", data));
    apb_read(REG_STATUS, data);
    if (data[STATUS_ALIGNED])
      error($sformatf("STATUS reads %08h while rst_dsp_n is asserted", data));
    wait_apb_cycles(cycles);
    if (sts_lock != 8'h00)
      error($sformatf("sts_lock is %02h at the end of a held rst_dsp_n", sts_lock));

    @(posedge clk_dsp);
    #(release_phase);
    rst_dsp_n = 1'b1;
  endtask

  // rst_dsp_n held in mid-traffic, then an access in the first cycle after it
  task automatic test_reset_hold();
    config_t value;
    snapshot_t counters;
    int since;

    value = default_config();
    value.comp = COMP_B;
    value.marker = MARKER_B;
    value.sf_blocks = 8'd33;
    value.lock_good = 4'd0;
    value.fill_target = 9'd24;
    valid_common = 1'b0;
    power_up();
    apply_config(value);
    random_phases();
    for (int lane = 0; lane < LANES; lane++)
      lane_skew[lane] = test_random(6);
    start_traffic(value);
    wait_frame_starts(1, 8000.0, "steady output");
    resync_ok = 1'b1;

    for (int round = 0; round < 4; round++) begin
      since = resyncs;
      repeat (40 + test_random(300)) @(negedge clk_dsp);
      if (sts_lock != 8'hFF)
        error($sformatf("sts_lock is %02h before rst_dsp_n", sts_lock));
      hold_reset_dsp(2 + test_random(12));
      access_after_reset(round);
      wait_resume(since, 1, 12000.0, "a held rst_dsp_n");
    end

    snapshot(1'b0, counters);
    expect_counters(counters, 8'h00, 0, "after the held rst_dsp_n");
    expect_no_comp_errors(counters, "after the held rst_dsp_n");
    if (counters.buffer[15:0] != 0)
      error("overflow counted in the held rst_dsp_n run");
  endtask

  // Twenty superframes of deep-carry data, so every dematcher of every lane sees every carry
  // length of its final rounding
  task automatic test_carry();
    snapshot_t first;
    snapshot_t last;

    carry_sweep = 1'b1;
    power_up();
    random_phases();
    start_traffic(default_config());
    wait_frame_starts(1, 8000.0, "steady output");
    snapshot(1'b1, first);
    alarm_quiet = 1'b1;
    wait_frame_starts(20, 30000.0, "twenty superframes of deep carries");
    snapshot(1'b0, last);

    expect_counters(last, 8'h00, 0, "carry sweep");
    expect_no_comp_errors(last, "carry sweep");
    check_block_count(first, last, "carry sweep");
    if (last.buffer != 0)
      error($sformatf("BUF_CNT %08h after the carry sweep", last.buffer));
    if (resyncs != 1)
      error($sformatf("%0d restarts of the output in the carry sweep", resyncs - 1));
  endtask

  // Run selection
  initial begin
    for (int lane = 0; lane < LANES; lane++) begin
      gen_superframe[lane] = 0;
      gen_block[lane] = 0;
      gen_amplitude[lane] = 0;
      gen_labels[lane] = '0;
      gen_signs[lane] = '0;
      lane_run[lane] = 1'b0;
      lane_pause[lane] = 0;
      lane_stop[lane] = 1 << 30;
      lane_phase[lane] = 0;
      lane_skew[lane] = 0;
      valid_frame[lane] = '0;
      marker_sent_time[lane] = 0;
      marker_sent_superframe[lane] = -1;
    end
    plan_from(0, default_config(), 1'b0);

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("max_errors=%d", max_errors))
      max_errors = 1;
    verbose = $test$plusargs("verbose");
    content_seed = mix({32'(seed), 32'h0DD3_0001});
    test_random_state = mix(content_seed ^ 64'h1);
    traffic_random_state = mix(content_seed ^ 64'h2);
    for (int i = 0; i < test_name.len(); i++)
      test_random_state = mix(test_random_state ^ 64'(test_name[i]));
    $display("run %s, seed %0d", test_name, seed);

    check_matcher();
    if (!(test_name inside {"workload", "capacity", "overflow", "reset_dsp", "reset_otn", "reset_apb",
                            "reset_edge", "marker", "lock_loss", "comp_err", "apb", "deskew", "reset_hold",
                            "carry"}))
      error($sformatf("unknown test %s", test_name));
    run_ready = 1'b1;
  end

  task automatic finish_run();
    if (!synced)
      error("no block reached otuc_data");
    note($sformatf("%0d blocks checked, %0d clk_dsp cycles", blocks_out, dsp_cycles));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // Each test has its own process, which keeps every generated coroutine small
  initial begin
    wait (run_ready);
    if (test_name == "workload") begin
      test_workload();
      finish_run();
    end
  end

  initial begin
    wait (run_ready);
    if (test_name == "capacity") begin
      test_capacity();
      finish_run();
    end
  end

  initial begin
    wait (run_ready);
    if (test_name == "overflow") begin
      test_overflow();
      finish_run();
    end
  end

  initial begin
    wait (run_ready);
    if (test_name == "reset_dsp") begin
      test_reset_dsp();
      finish_run();
    end
  end

  initial begin
    wait (run_ready);
    if (test_name == "reset_otn") begin
      test_reset_otn();
      finish_run();
    end
  end

  initial begin
    wait (run_ready);
    if (test_name == "reset_apb") begin
      test_reset_apb();
      finish_run();
    end
  end

  initial begin
    wait (run_ready);
    if (test_name == "reset_edge") begin
      test_reset_edge();
      finish_run();
    end
  end

  initial begin
    wait (run_ready);
    if (test_name == "marker") begin
      test_marker();
      finish_run();
    end
  end

  initial begin
    wait (run_ready);
    if (test_name == "lock_loss") begin
      test_lock_loss();
      finish_run();
    end
  end

  initial begin
    wait (run_ready);
    if (test_name == "comp_err") begin
      test_comp_err();
      finish_run();
    end
  end

  initial begin
    wait (run_ready);
    if (test_name == "apb") begin
      test_apb();
      finish_run();
    end
  end

  initial begin
    wait (run_ready);
    if (test_name == "deskew") begin
      test_deskew();
      finish_run();
    end
  end

  initial begin
    wait (run_ready);
    if (test_name == "reset_hold") begin
      test_reset_hold();
      finish_run();
    end
  end

  initial begin
    wait (run_ready);
    if (test_name == "carry") begin
      test_carry();
      finish_run();
    end
  end

  // Watchdog
  initial begin
    if (!$value$plusargs("watchdog_us=%f", watchdog_us))
      watchdog_us = 80.0;
    #(watchdog_us * 1000.0);
    $display("ERROR at %0.3f ns: watchdog, the run did not finish", $realtime);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
