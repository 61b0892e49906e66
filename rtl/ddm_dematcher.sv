// Arithmetic decoder of one constant-composition block: 64 labels in, 96 data bits out.
// Three blocks are interleaved in a three-stage interval update (scale, add, renormalize),
// one block per slot, and a slot takes its next block in the turn after its last symbol.
// Each slot's labels sit in a shift register that moves on one label per symbol, and the shift
// of low found in stage 3 is applied in the next stage 1. Before the last symbol that shift also
// aligns low to the data bits, so the result is the upper part of low plus a sticky carry.
module ddm_dematcher (
  input  logic             clk,
  input  logic             rst_n,
  // The lane's reset pin, read by the invariants alone. rst_n is the lane's registered copy, which
  // holds its power-on value until the first clock edge; the pin is low by then, so the invariants
  // are judged only once the reset has reached this unit.
  input  logic             pin_rst_n,
  input  logic             flush,
  input  logic             test_mode,
  input  logic [3:0][6:0]  comp,
  input  logic             in_valid,
  input  logic [127:0]     in_labels,
  input  logic             in_start,
  output logic             out_valid,
  output logic [95:0]      out_data,
  output logic             out_start,
  output logic             out_err,
  input  logic             out_ack
);

  localparam int SLOTS = 3;
  localparam int SYMBOLS = 64;
  localparam int LABEL_BITS = 2 * SYMBOLS;
  localparam int LOW_BITS = 120;
  localparam int LOWER_BITS = 24;
  localparam int UPPER_BITS = LOW_BITS - LOWER_BITS;
  localparam int STATE_BITS = 22 + LOW_BITS + 4 + 21 + 1;

  // Only the alignment reads the shift count s, and it needs s mod 16
  localparam logic [3:0] ALIGNED_SHIFTS = 4'(105);

  // Clock gates
  logic pipe_clk;
  logic pipe_enable;
  logic [SLOTS-1:0] label_clk;
  logic [SLOTS-1:0] label_enable;
  logic result_clk;
  logic finish;

  ddm_clock_gate pipe_gate (
    .clk       (clk),
    .enable    (pipe_enable),
    .test_mode (test_mode),
    .gated_clk (pipe_clk)
  );

  for (genvar slot = 0; slot < SLOTS; slot++) begin : gen_label_gate
    ddm_clock_gate label_gate (
      .clk       (clk),
      .enable    (label_enable[slot]),
      .test_mode (test_mode),
      .gated_clk (label_clk[slot])
    );
  end

  ddm_clock_gate result_gate (
    .clk       (clk),
    .enable    (finish),
    .test_mode (test_mode),
    .gated_clk (result_clk)
  );

  // Composition.
  // It is static between flushes, so its sums are registered one adder at a time, and the long
  // wires that bring it to every dematcher meet a single adder.
  logic [7:0] first_bound2;
  logic [8:0] first_bound3;
  logic comp_ok;

  always_ff @(posedge clk) begin
    first_bound2 <= 8'(comp[0]) + 8'(comp[1]);
    first_bound3 <= 9'(first_bound2) + 9'(comp[2]);
    comp_ok <= first_bound3 + 9'(comp[3]) == 9'(SYMBOLS);
  end

  // Pipeline registers, named by the stage they feed.
  // The slot in stage 3 enters stage 1 in the next cycle.
  logic [SLOTS-1:0]    scale_turn;
  logic [SLOTS-1:0]    normalize_turn;

  logic                scale_busy;
  logic [6:0]          scale_count;
  logic [6:0][2:0]     scale_range_digits;
  logic                scale_range_top;
  logic [21:0]         scale_reciprocal;
  logic [22:0]         scale_reciprocal3;
  logic [LOW_BITS-1:0] scale_low;
  logic [3:0]          scale_shift;
  logic [6:0]          scale_bound1;
  logic [6:0]          scale_bound2;
  logic [6:0]          scale_bound3;
  logic [3:0]          scale_shifts;
  logic                scale_wrong;
  logic                scale_start;

  logic                add_busy;
  logic [5:0]          add_count;
  logic [14:0]         add_range;
  logic [LOW_BITS-1:0] add_low;
  logic [6:0]          add_bound1;
  logic [6:0]          add_bound2;
  logic [6:0]          add_bound3;
  logic [3:0]          add_shifts;
  logic                add_wrong;
  logic                add_start;
  logic [22:0]         add_quotient;
  logic [5:0]          add_lower_count;
  logic [5:0]          add_upper_count;
  logic                add_upper_full;

  logic                normalize_continue;
  logic                normalize_finish;
  logic [5:0]          normalize_index;
  logic [15:0]         normalize_addend;
  logic [15:0]         normalize_upper_edge;
  logic [LOW_BITS-1:0] normalize_low_n;
  logic [6:0]          normalize_bound1_n;
  logic [6:0]          normalize_bound2_n;
  logic [6:0]          normalize_bound3_n;
  logic [3:0]          normalize_shifts_n;
  logic                normalize_wrong_n;
  logic                normalize_start_n;
  logic [LOW_BITS-1:0] normalize_low;
  logic [6:0]          normalize_bound1;
  logic [6:0]          normalize_bound2;
  logic [6:0]          normalize_bound3;
  logic [3:0]          normalize_shifts;
  logic                normalize_wrong;
  logic                normalize_start;

  assign normalize_turn = {scale_turn[SLOTS-2:0], scale_turn[SLOTS-1]};

  // Slot bookkeeping.
  // A slot is free from the cycle in which stage 1 reads its last label. The flag is registered,
  // one cycle ahead, because it is also the load select of the slot's label register.
  logic [SLOTS-1:0] free;
  logic [SLOTS-1:0] free_next;
  logic [SLOTS-1:0] pending;
  logic [SLOTS-1:0] pending_start;
  logic [SLOTS-1:0] choose;
  logic [SLOTS-1:0] label_load;
  logic [1:0] slot_label [SLOTS];
  logic capture;
  logic final_next;

  assign choose[0] = free[0];
  assign choose[1] = free[1] && !free[0];
  assign choose[2] = free[2] && !free[1] && !free[0];
  assign capture = in_valid && !flush;
  assign label_load = capture ? choose : '0;
  assign label_enable = label_load | (scale_busy ? scale_turn : '0);
  assign final_next = normalize_index == 6'd1;
  assign free_next = (free & ~label_load) | (final_next ? normalize_turn : '0);

  for (genvar slot = 0; slot < SLOTS; slot++) begin : gen_label_store
    logic [LABEL_BITS-1:0] labels;

    always_ff @(posedge label_clk[slot]) begin
      labels <= free[slot] ? in_labels : {2'b00, labels[LABEL_BITS-1:2]};
    end

    assign slot_label[slot] = labels[1:0];
  end

  // Block start, when its slot passes stage 3 idle or with its last symbol
  logic pending_here;
  logic arrive_here;
  logic start_here;
  logic start_tag;

  assign pending_here = |(pending & normalize_turn);
  assign arrive_here = |(label_load & normalize_turn);
  assign start_here = (pending_here || arrive_here) && !normalize_continue && !flush;
  assign start_tag = pending_here ? |(pending_start & normalize_turn) : in_start;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      free <= '1;
      pending <= '0;
    end else begin
      free <= free_next;
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (start_here && normalize_turn[slot]) begin
          pending[slot] <= 1'b0;
        end else if (label_load[slot]) begin
          pending[slot] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (label_load[slot]) begin
        pending_start[slot] <= in_start;
      end
    end
  end

  assign pipe_enable = !rst_n || flush || in_valid || (|pending) || scale_busy || add_busy
                     || normalize_continue || normalize_finish;

  // Stage 1: scale
  logic [1:0]  label_bits;
  logic [3:0]  label;
  logic [6:0]  lower_bound;
  logic [6:0]  upper_bound;
  logic        empty;
  logic [14:0] range;
  logic [7:0][3:0] range_digits;
  logic [36:0] scaled;
  logic [13:0] unused_scaled;
  logic [LOW_BITS-1:0] low_level [5];

  always_comb begin
    label_bits = 2'd0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      label_bits = label_bits | (scale_turn[slot] ? slot_label[slot] : 2'd0);
    end
  end

  assign label = 4'b0001 << label_bits;

  // Boundaries C and C + cx as cumulative counts, with scale_count as the total
  assign lower_bound = ({7{label[1]}} & scale_bound1)
                     | ({7{label[2]}} & scale_bound2)
                     | ({7{label[3]}} & scale_bound3);
  assign upper_bound = ({7{label[0]}} & scale_bound1)
                     | ({7{label[1]}} & scale_bound2)
                     | ({7{label[2]}} & scale_bound3)
                     | ({7{label[3]}} & scale_count);

  // A label with no count left is wrong. It takes the whole interval, so the state stays as it was.
  assign empty = upper_bound == lower_bound;

  // q = (range * R) >> 14, with the digits of 2^15 + range decoded in stage 3.
  // The top digit is 2 or 3, set by range[14] alone.
  for (genvar digit = 0; digit < 7; digit++) begin : gen_range_digit
    assign range_digits[digit] = {1'b0, scale_range_digits[digit]};
    assign range[2*digit] = scale_range_digits[digit][0] || scale_range_digits[digit][2];
    assign range[2*digit+1] = scale_range_digits[digit][1] || scale_range_digits[digit][2];
  end

  assign range_digits[7] = {1'b0, scale_range_top, !scale_range_top, 1'b0};
  assign range[14] = scale_range_top;

  ddm_multiplier #(.A_BITS(22), .DIGITS(8), .PRODUCT_BITS(37)) scale_multiplier (
    .a        (scale_reciprocal),
    .a_triple ({1'b0, scale_reciprocal3}),
    .digits   (range_digits),
    .addend   ('0),
    .product  (scaled)
  );

  assign unused_scaled = scaled[13:0];

  // Shift of low left over from stage 3
  assign low_level[0] = scale_low;

  for (genvar level = 0; level < 4; level++) begin : gen_shift_level
    assign low_level[level+1] = scale_shift[level] ? low_level[level] << (1 << level) : low_level[level];
  end

  always_ff @(posedge pipe_clk) begin
    if (!rst_n || flush) begin
      add_busy <= 1'b0;
    end else begin
      add_busy <= scale_busy;
    end
    add_count <= 6'(scale_count - 7'd1);
    add_range <= range;
    add_low <= low_level[4];
    add_bound1 <= scale_bound1 - 7'(!empty && label[0]);
    add_bound2 <= scale_bound2 - 7'(!empty && (label[0] || label[1]));
    add_bound3 <= scale_bound3 - 7'(!empty && !label[3]);
    add_shifts <= scale_shifts;
    add_wrong <= scale_wrong || empty;
    add_start <= scale_start;
    add_quotient <= scaled[36:14];
    add_lower_count <= empty ? 6'd0 : 6'(lower_bound);
    add_upper_count <= 6'(upper_bound);
    add_upper_full <= empty || upper_bound == scale_count;
  end

  // Stage 2: add
  logic add_last;
  logic [6:0] lower_pairs;
  logic [6:0] upper_pairs;
  logic [2:0][3:0] lower_digits;
  logic [2:0][3:0] upper_digits;
  logic [23:0] lower_product;
  logic [23:0] upper_product;
  logic [15:0] upper_edge;
  logic [15:0] unused_fraction;

  // Booth digit {invert, 3, 2, 1} of three count bits
  function automatic logic [3:0] booth_digit(logic [2:0] group);
    booth_digit[0] = group[1] ^ group[0];
    booth_digit[1] = group == 3'b100 || group == 3'b011;
    booth_digit[2] = 1'b0;
    booth_digit[3] = group[2] && !(group[1] && group[0]);
  endfunction

  assign add_last = add_count == 6'd0;
  assign lower_pairs = {add_lower_count, 1'b0};
  assign upper_pairs = {add_upper_count, 1'b0};

  // The top bit of a count adds 64q on its own
  for (genvar digit = 0; digit < 3; digit++) begin : gen_count_digit
    assign lower_digits[digit] = booth_digit(lower_pairs[2*digit +: 3]);
    assign upper_digits[digit] = booth_digit(upper_pairs[2*digit +: 3]);
  end

  // f(k) is below 2^16 for every k below n, so 24 bits of q * k are enough.
  // Booth digits need no 3q, which keeps an adder out of this stage.
  ddm_multiplier #(.A_BITS(23), .DIGITS(3), .PRODUCT_BITS(24)) lower_multiplier (
    .a        (add_quotient),
    .a_triple ('0),
    .digits   (lower_digits),
    .addend   (add_lower_count[5] ? {add_quotient[17:0], 6'd0} : 24'd0),
    .product  (lower_product)
  );

  ddm_multiplier #(.A_BITS(23), .DIGITS(3), .PRODUCT_BITS(24)) upper_multiplier (
    .a        (add_quotient),
    .a_triple ('0),
    .digits   (upper_digits),
    .addend   (add_upper_count[5] ? {add_quotient[17:0], 6'd0} : 24'd0),
    .product  (upper_product)
  );

  assign upper_edge = add_upper_full ? {1'b1, add_range} : upper_product[23:8];
  assign unused_fraction = {lower_product[7:0], upper_product[7:0]};

  always_ff @(posedge pipe_clk) begin
    if (!rst_n || flush) begin
      normalize_continue <= 1'b0;
      normalize_finish <= 1'b0;
    end else begin
      normalize_continue <= add_busy && !add_last;
      normalize_finish <= add_busy && add_last;
    end
    normalize_index <= (add_busy && !add_last) ? add_count : 6'd0;
    normalize_addend <= lower_product[23:8];
    normalize_upper_edge <= upper_edge;
    normalize_low_n <= ~add_low;
    normalize_bound1_n <= ~add_bound1;
    normalize_bound2_n <= ~add_bound2;
    normalize_bound3_n <= ~add_bound3;
    normalize_shifts_n <= ~add_shifts;
    normalize_wrong_n <= ~add_wrong;
    normalize_start_n <= ~add_start;
  end

  // The state that stage 2 only passes on is stored inverted. The flops have inverting outputs,
  // so this saves an inverter between every pair of flops.
  assign normalize_low = ~normalize_low_n;
  assign normalize_bound1 = ~normalize_bound1_n;
  assign normalize_bound2 = ~normalize_bound2_n;
  assign normalize_bound3 = ~normalize_bound3_n;
  assign normalize_shifts = ~normalize_shifts_n;
  assign normalize_wrong = ~normalize_wrong_n;
  assign normalize_start = ~normalize_start_n;

  // Stage 3: renormalize
  logic [LOWER_BITS-1:0] lower_sum;
  logic lower_carry;
  logic upper_carry;
  logic [UPPER_BITS-1:0] upper_sum;
  logic [15:0] width;
  logic [2:0]  leading_zeros;
  logic [14:0] range_shifted;
  logic [6:0][2:0] next_range_digits;
  logic [3:0]  next_shift;
  logic unused_width_carry;
  logic unused_upper_carry;

  // low + f(C), width = f(C + cx) - f(C)
  ddm_prefix_adder #(.WIDTH(LOWER_BITS)) lower_adder (
    .a         (normalize_low[LOWER_BITS-1:0]),
    .b         ({8'd0, normalize_addend}),
    .carry_in  (1'b0),
    .sum       (lower_sum),
    .carry_out (lower_carry)
  );

  ddm_prefix_adder #(.WIDTH(16)) width_subtractor (
    .a         (normalize_upper_edge),
    .b         (~normalize_addend),
    .carry_in  (1'b1),
    .sum       (width),
    .carry_out (unused_width_carry)
  );

  // On the last symbol low is aligned and f(C) is zero, so the carry rounds the data bits up
  // whenever any bit below them is set.
  assign upper_carry = lower_carry || (normalize_finish && |normalize_low[LOWER_BITS-1:0]);

  ddm_prefix_adder #(.WIDTH(UPPER_BITS)) upper_incrementer (
    .a         (normalize_low[LOW_BITS-1:LOWER_BITS]),
    .b         ('0),
    .carry_in  (upper_carry),
    .sum       (upper_sum),
    .carry_out (unused_upper_carry)
  );

  // A label with a count left has a width of at least 509, so the shift fits in 3 bits.
  always_comb begin
    leading_zeros = 3'd7;
    for (int bit_index = 8; bit_index < 16; bit_index++) begin
      if (width[bit_index]) begin
        leading_zeros = 3'(15 - bit_index);
      end
    end
  end

  assign range_shifted = 15'(width << leading_zeros);

  // Radix-4 digits of range for the next stage 1, one-hot {3, 2, 1}
  for (genvar digit = 0; digit < 7; digit++) begin : gen_next_digit
    logic [1:0] pair;
    assign pair = range_shifted[2*digit +: 2];
    assign next_range_digits[digit] = {pair == 2'd3, pair == 2'd2, pair == 2'd1};
  end

  // Before the last symbol low is shifted by its own amount and by the alignment to 105 shifts,
  // together 105 - s. With two symbols left the shift is at most 2, so this is at most 11.
  assign next_shift = final_next ? ALIGNED_SHIFTS - normalize_shifts : {1'b0, leading_zeros};

  assign finish = normalize_finish;

  // Interval state of the slot entering stage 1, which restarts when the slot starts a block
  logic [STATE_BITS-1:0] continued_state;
  logic [STATE_BITS-1:0] first_state;

  assign continued_state = {range_shifted[14], next_range_digits, upper_sum, lower_sum,
                            normalize_shifts + 4'(leading_zeros),
                            normalize_bound1, normalize_bound2, normalize_bound3, normalize_wrong};
  assign first_state = {1'b0, 21'd0, 120'd0, 4'd0, comp[0], first_bound2[6:0], first_bound3[6:0], 1'b0};

  // Reciprocal of the slot's next symbol, R = floor(2^22 / n), and 3R for the radix-4
  // multiplier, indexed by n mod 64. The last symbol never reads q, so its entry repeats n = 2.
  logic [21:0] reciprocal_table [SYMBOLS];
  logic [21:0] next_reciprocal;
  logic [22:0] next_reciprocal3;
  logic unused_reciprocal3_carry;

  for (genvar index = 0; index < SYMBOLS; index++) begin : gen_reciprocal
    localparam int COUNT = (index == 0) ? SYMBOLS : (index == 1) ? 2 : index;
    assign reciprocal_table[index] = 22'((1 << 22) / COUNT);
  end

  assign next_reciprocal = reciprocal_table[normalize_index];

  ddm_prefix_adder #(.WIDTH(23)) reciprocal_tripler (
    .a         ({1'b0, next_reciprocal}),
    .b         ({next_reciprocal, 1'b0}),
    .carry_in  (1'b0),
    .sum       (next_reciprocal3),
    .carry_out (unused_reciprocal3_carry)
  );

  always_ff @(posedge pipe_clk) begin
    if (!rst_n || flush) begin
      scale_turn <= SLOTS'(1);
      scale_busy <= 1'b0;
    end else begin
      scale_turn <= normalize_turn;
      scale_busy <= start_here || normalize_continue;
    end
    scale_count <= {normalize_index == 6'd0, normalize_index};
    scale_reciprocal <= next_reciprocal;
    scale_reciprocal3 <= next_reciprocal3;
    scale_shift <= next_shift;
    scale_start <= normalize_continue ? normalize_start : start_tag;
    if (normalize_continue) begin
      {scale_range_top, scale_range_digits, scale_low, scale_shifts,
       scale_bound1, scale_bound2, scale_bound3, scale_wrong} <= continued_state;
    end else begin
      {scale_range_top, scale_range_digits, scale_low, scale_shifts,
       scale_bound1, scale_bound2, scale_bound3, scale_wrong} <= first_state;
    end
  end

  // Result, stored inverted for the same reason as the stage 2 state
  logic result_wrong;
  logic [UPPER_BITS-1:0] out_data_n;
  logic out_start_n;
  logic out_err_n;

  assign result_wrong = normalize_wrong || !comp_ok;

  always_ff @(posedge result_clk) begin
    out_data_n <= result_wrong ? '1 : ~upper_sum;
    out_start_n <= ~normalize_start;
    out_err_n <= ~result_wrong;
  end

  assign out_data = ~out_data_n;
  assign out_start = ~out_start_n;
  assign out_err = ~out_err_n;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      out_valid <= 1'b0;
    end else if (finish) begin
      out_valid <= 1'b1;
    end else if (out_ack) begin
      out_valid <= 1'b0;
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
    if (reset_seen && rst_n && pin_rst_n && !flush) begin
      assert (!in_valid || (|free))
        else $error("ddm_dematcher: block arrived with no free label register");
      assert (!finish || !out_valid || out_ack)
        else $error("ddm_dematcher: result still held when a slot finished");
      assert (!out_ack || out_valid)
        else $error("ddm_dematcher: out_ack without a result");
      assert (!(normalize_continue && pending_here))
        else $error("ddm_dematcher: block waiting for a slot that is still decoding");
      assert (!(normalize_continue && !normalize_wrong && comp_ok) || width[15:8] != 8'd0)
        else $error("ddm_dematcher: interval width below 256");
    end
  end
`endif

endmodule
