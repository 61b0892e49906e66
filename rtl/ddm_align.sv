// Finds the superframe marker in the lane's amplitude stream, keeps lock and cuts the data
// blocks into aligned words of eight labels. The marker is compared at all eight phases over
// the last five valid words, and once a phase is found only the expected slot, one superframe
// later, is checked. In LOCKED every data word is shifted by the marker phase and passed on
// with its position in the block, and the marker block is dropped.
module ddm_align (
  input  logic        clk,
  input  logic        rst_n,
  // The lane's reset pin, read by the invariants alone. rst_n is the lane's registered copy, which
  // holds its power-on value until the first clock edge; the pin is low by then, so the invariants
  // are judged only once the reset has reached this unit.
  input  logic        pin_rst_n,
  input  logic        flush,
  input  logic        test_mode,
  input  logic [15:0] rx_amp,
  input  logic [7:0]  rx_sign,
  input  logic        rx_valid,
  input  logic [63:0] marker,
  input  logic [7:0]  sf_blocks,
  input  logic [3:0]  lock_good,
  input  logic [3:0]  lock_bad,
  output logic        word_valid,
  output logic [15:0] word_labels,
  output logic [7:0]  word_signs,
  output logic        word_last,
  output logic        word_start,
  output logic        lock,
  output logic        marker_miss,
  output logic        lock_lost
);

  // Pin registers
  // The input delay leaves only the flop after the pin, so these take no reset and no enable.
  logic [15:0] pin_amp;
  logic [7:0]  pin_sign;
  logic        pin_valid;

  always_ff @(posedge clk) begin
    pin_amp <= rx_amp;
    pin_sign <= rx_sign;
    pin_valid <= rx_valid;
  end

  // Word history, entry 4 newest
  logic             history_clk;
  logic [4:0][15:0] history_amp;
  logic [1:0][7:0]  history_sign;
  logic             history_valid;
  logic [2:0]       history_fill;
  logic             history_full;

  ddm_clock_gate u_gate (
    .clk       (clk),
    .enable    (pin_valid),
    .test_mode (test_mode),
    .gated_clk (history_clk)
  );

  always_ff @(posedge history_clk) begin
    history_amp <= {pin_amp, history_amp[4:1]};
    history_sign <= {pin_sign, history_sign[1]};
  end

  // Words taken during reset never count towards a marker.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      history_valid <= 1'b0;
      history_fill <= 3'd0;
    end else begin
      history_valid <= pin_valid;
      if (pin_valid && !history_full) begin
        history_fill <= history_fill + 3'd1;
      end
    end
  end

  assign history_full = history_fill == 3'd5;

  // Marker search at eight phases
  // Window w (0 to 7) starts at label w+1 of the oldest word and ends in the newest word.
  // Window 7 is the marker that starts at amplitude 0 of a word.
  logic [79:0] history_labels;
  logic [7:0]  window_hit;

  assign history_labels = history_amp;

  always_comb begin
    for (int w = 0; w < 8; w++) begin
      window_hit[w] = history_labels[2*w + 2 +: 64] == marker;
    end
  end

  // Compare results and word pair
  logic [7:0]  match;
  logic        match_valid;
  logic [31:0] pair_labels;
  logic [15:0] pair_signs;

  // Window 7 lies in the four newest words, so it may match one word earlier than the others.
  always_ff @(posedge clk) begin
    match <= window_hit & {history_fill >= 3'd4, {7{history_full}}};
    pair_labels <= history_labels[79:48];
    pair_signs <= history_sign;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      match_valid <= 1'b0;
    end else begin
      match_valid <= history_valid;
    end
  end

  // Lock state machine and superframe position
  // The position names the block of the superframe (0 is the marker block) and the aligned
  // word within it. The marker ends in word 3 of block 0, which is the expected slot.
  typedef enum logic [1:0] {
    HUNT,
    CHECK,
    LOCKED
  } lock_state_t;

  lock_state_t state;
  logic [2:0]  window;
  logic [7:0]  block_index;
  logic [2:0]  word_index;
  logic [3:0]  good_count;
  logic [3:0]  miss_count;
  logic [2:0]  first_hit;
  logic        window_match;
  logic        expected_slot;
  logic        data_word;
  logic        last_good;
  logic        last_bad;

  always_comb begin
    first_hit = 3'd0;
    for (int w = 7; w >= 0; w--) begin
      if (match[w]) begin
        first_hit = 3'(w);
      end
    end
  end

  assign window_match = match[window];
  assign expected_slot = block_index == 8'd0 && word_index == 3'd3;
  assign data_word = state == LOCKED && block_index != 8'd0;
  assign last_good = {1'b0, good_count} + 5'd1 >= {1'b0, lock_good};
  assign last_bad = {1'b0, miss_count} + 5'd1 >= {1'b0, lock_bad};

  always_ff @(posedge clk) begin
    if (match_valid) begin
      if (word_index == 3'd7) begin
        word_index <= 3'd0;
        block_index <= block_index == sf_blocks ? 8'd0 : block_index + 8'd1;
      end else begin
        word_index <= word_index + 3'd1;
      end

      if (state == HUNT && match != 8'd0) begin
        window <= first_hit;
        block_index <= 8'd0;
        word_index <= 3'd4;
        good_count <= 4'd0;
        miss_count <= 4'd0;
      end

      if (state == CHECK && expected_slot && window_match) begin
        good_count <= good_count + 4'd1;
      end

      if (state == LOCKED && expected_slot) begin
        miss_count <= window_match ? 4'd0 : miss_count + 4'd1;
      end
    end
  end

  // LOCK_BAD of zero acts as one, which last_bad gives for free.
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      state <= HUNT;
      lock <= 1'b0;
      marker_miss <= 1'b0;
      lock_lost <= 1'b0;
    end else begin
      marker_miss <= 1'b0;
      lock_lost <= 1'b0;
      if (match_valid) begin
        case (state)
          HUNT: begin
            if (match != 8'd0 && lock_good == 4'd0) begin
              state <= LOCKED;
              lock <= 1'b1;
            end else if (match != 8'd0) begin
              state <= CHECK;
            end
          end
          CHECK: begin
            if (expected_slot) begin
              if (!window_match) begin
                state <= HUNT;
              end else if (last_good) begin
                state <= LOCKED;
                lock <= 1'b1;
              end
            end
          end
          default: begin
            if (expected_slot && !window_match) begin
              marker_miss <= 1'b1;
              if (last_bad) begin
                state <= HUNT;
                lock <= 1'b0;
                lock_lost <= 1'b1;
              end
            end
          end
        endcase
      end
    end
  end

  // Block cutter
  // Window w takes labels w+1 to w+8 of the pair, so window 7 is the newer word alone.
  always_ff @(posedge clk) begin
    word_labels <= pair_labels[2*window + 2 +: 16];
    word_signs <= pair_signs[window + 1 +: 8];
    word_last <= word_index == 3'd7;
    word_start <= block_index == 8'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= match_valid && data_word;
    end
  end

  // Invariants are judged once a reset has acted: a reset synchronizer's output stage holds its
  // power-up value until the first edge after the pin falls (design review P14)
`ifndef SYNTHESIS
  logic reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge clk)
    if (!rst_n)
      reset_seen <= 1'b1;

  always_ff @(posedge clk) begin
    if (reset_seen && rst_n && pin_rst_n && !flush && match_valid && state != HUNT) begin
      assert (block_index <= sf_blocks);
    end
  end
`endif

endmodule
