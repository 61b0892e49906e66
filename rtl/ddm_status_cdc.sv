// Status into clk_apb: counters with snapshots, sticky alarms and lock levels.
// Counters count in the domain of their events. A snapshot request reaches clk_dsp and clk_otn
// by four-phase handshakes; each side copies its counters into held registers, clearing them
// when asked, and acknowledges, and clk_apb then captures the held values. The clk_apb end is
// reset with every domain, so a domain reset abandons a snapshot in progress. Alarm flags, lock
// levels and the alignment state reach clk_apb through two-flop synchronizers.
module ddm_status_cdc (
  // clk_dsp side
  input  logic              clk_dsp,
  input  logic              dsp_rst_n,
  input  logic [7:0]        sts_lock,
  input  logic [7:0]        sts_lock_lost,
  input  logic [7:0]        sts_comp_err,
  input  logic              overflow_event,
  input  logic              restart_event,

  // clk_otn side
  input  logic              clk_otn,
  input  logic              otn_rst_n,
  input  logic              slip_event,
  input  logic              block_event,
  input  logic              aligned,

  // clk_apb side
  input  logic              clk_apb,
  input  logic              apb_rst_n,
  input  logic              apb_dsp_rst_n,
  input  logic              apb_otn_rst_n,
  input  logic              snapshot,
  input  logic              clear,
  input  logic [2:0]        alarm_mask,
  output logic              snap_busy,
  output logic              aligned_level,
  output logic [2:0]        alarm,
  output logic [7:0]        lock_level,
  output logic [7:0][31:0]  lane_count,
  output logic [31:0]       buf_count,
  output logic [31:0]       slip_count,
  output logic [31:0]       block_count,
  output logic [7:0]        sts_lock_out,
  output logic              sts_alarm
);

  // Snapshot request from clk_apb
  // clear_hold is held data, stable while snap_req is high.
  logic snap_req;
  logic clear_hold;

  // clk_dsp counters
  logic              dsp_req;
  logic              dsp_take;
  logic              dsp_ack;
  logic [7:0][15:0]  lock_lost_count;
  logic [7:0][15:0]  comp_err_count;
  logic [15:0]       overflow_count;
  logic [15:0]       restart_count;
  logic [7:0][31:0]  lane_held;
  logic [31:0]       buf_held;
  logic [2:0]        alarm_flags;
  logic              dsp_clear;

  ddm_sync u_dsp_sync (
    .clk   (clk_dsp),
    .rst_n (dsp_rst_n),
    .d     (snap_req),
    .q     (dsp_req)
  );

  // After its reset a side answers only a request that it has seen low, because the request can
  // still be up from a snapshot that the reset cut short, and a take then would change the held
  // counts while clk_apb captures them. The synchronizer reads low while it refills, so the first
  // two cycles after the reset don't count.
  logic [1:0] dsp_settle;
  logic       dsp_armed;

  always_ff @(posedge clk_dsp) begin
    if (!dsp_rst_n) begin
      dsp_settle <= '0;
      dsp_armed  <= 1'b0;
    end else begin
      dsp_settle <= {dsp_settle[0], 1'b1};
      if (dsp_settle[1] && !dsp_req)
        dsp_armed <= 1'b1;
    end
  end

  // The take and clear strobes are registered, because they select all 576 counter and held bits
  // across the strip. A strobe follows the rising request by one cycle.
  logic dsp_req_seen;
  logic dsp_rise;

  assign dsp_rise = dsp_req && !dsp_req_seen && dsp_armed;

  always_ff @(posedge clk_dsp) begin
    if (!dsp_rst_n) begin
      dsp_req_seen <= 1'b0;
      dsp_take     <= 1'b0;
      dsp_clear    <= 1'b0;
    end else begin
      dsp_req_seen <= dsp_req;
      dsp_take     <= dsp_rise;
      dsp_clear    <= dsp_rise && clear_hold;
    end
  end

  // An event in the clearing cycle is kept, so the counter restarts at one.
  for (genvar lane = 0; lane < 8; lane++) begin : g_lane_count
    always_ff @(posedge clk_dsp) begin
      if (!dsp_rst_n) begin
        lock_lost_count[lane] <= '0;
        comp_err_count[lane]  <= '0;
      end else begin
        if (dsp_clear)
          lock_lost_count[lane] <= {15'd0, sts_lock_lost[lane]};
        else if (sts_lock_lost[lane] && lock_lost_count[lane] != 16'hFFFF)
          lock_lost_count[lane] <= lock_lost_count[lane] + 16'd1;
        if (dsp_clear)
          comp_err_count[lane] <= {15'd0, sts_comp_err[lane]};
        else if (sts_comp_err[lane] && comp_err_count[lane] != 16'hFFFF)
          comp_err_count[lane] <= comp_err_count[lane] + 16'd1;
      end
    end
  end

  always_ff @(posedge clk_dsp) begin
    if (!dsp_rst_n) begin
      overflow_count <= '0;
      restart_count  <= '0;
    end else begin
      if (dsp_clear)
        overflow_count <= {15'd0, overflow_event};
      else if (overflow_event && overflow_count != 16'hFFFF)
        overflow_count <= overflow_count + 16'd1;
      if (dsp_clear)
        restart_count <= {15'd0, restart_event};
      else if (restart_event && restart_count != 16'hFFFF)
        restart_count <= restart_count + 16'd1;
    end
  end

  // Sticky alarms: overflow, lock lost, wrong composition
  logic [2:0] alarm_events;

  assign alarm_events = {|sts_comp_err, |sts_lock_lost, overflow_event};

  always_ff @(posedge clk_dsp) begin
    if (!dsp_rst_n)
      alarm_flags <= '0;
    else if (dsp_clear)
      alarm_flags <= alarm_events;
    else
      alarm_flags <= alarm_flags | alarm_events;
  end

  // Held copies and acknowledge
  always_ff @(posedge clk_dsp) begin
    if (!dsp_rst_n)
      dsp_ack <= 1'b0;
    else if (dsp_take)
      dsp_ack <= 1'b1;
    else if (!dsp_req)
      dsp_ack <= 1'b0;
  end

  always_ff @(posedge clk_dsp) begin
    if (dsp_take) begin
      for (int lane = 0; lane < 8; lane++)
        lane_held[lane] <= {comp_err_count[lane], lock_lost_count[lane]};
      buf_held <= {restart_count, overflow_count};
    end
  end

  // clk_otn counters
  logic        otn_req;
  logic        otn_take;
  logic        otn_ack;
  logic        otn_clear;
  logic [31:0] slip_counter;
  logic [31:0] block_counter;
  logic [31:0] slip_held;
  logic [31:0] block_held;

  ddm_sync u_otn_sync (
    .clk   (clk_otn),
    .rst_n (otn_rst_n),
    .d     (snap_req),
    .q     (otn_req)
  );

  // Armed as on clk_dsp
  logic [1:0] otn_settle;
  logic       otn_armed;

  always_ff @(posedge clk_otn) begin
    if (!otn_rst_n) begin
      otn_settle <= '0;
      otn_armed  <= 1'b0;
    end else begin
      otn_settle <= {otn_settle[0], 1'b1};
      if (otn_settle[1] && !otn_req)
        otn_armed <= 1'b1;
    end
  end

  assign otn_take = otn_req && !otn_ack && otn_armed;
  assign otn_clear = otn_take && clear_hold;

  always_ff @(posedge clk_otn) begin
    if (!otn_rst_n) begin
      slip_counter  <= '0;
      block_counter <= '0;
      otn_ack       <= 1'b0;
    end else begin
      if (otn_clear)
        slip_counter <= {31'd0, slip_event};
      else if (slip_event && slip_counter != 32'hFFFF_FFFF)
        slip_counter <= slip_counter + 32'd1;
      if (otn_clear)
        block_counter <= {31'd0, block_event};
      else if (block_event && block_counter != 32'hFFFF_FFFF)
        block_counter <= block_counter + 32'd1;
      if (otn_take)
        otn_ack <= 1'b1;
      else if (!otn_req)
        otn_ack <= 1'b0;
    end
  end

  always_ff @(posedge clk_otn) begin
    if (otn_take) begin
      slip_held  <= slip_counter;
      block_held <= block_counter;
    end
  end

  // clk_apb snapshot sender
  // An accepted SNAPSHOT is kept as an order until clk_apb captures the counts. The sender itself
  // is reset with each domain's reset too, like the configuration's sending ends, so a domain
  // reset abandons the handshake and the order runs again once the reset has ended, with counts
  // from after it. A new request starts only when both acknowledges are low again, and it rises
  // one cycle after clear_hold is set, so the held bit settles before either domain can see it.
  logic       snap_rst_n;
  logic       snap_order;
  logic       order_clear;
  logic       dsp_ack_level;
  logic       otn_ack_level;
  logic       capture;
  logic [1:0] snap_state;

  localparam logic [1:0] SNAP_IDLE = 2'd0;
  localparam logic [1:0] SNAP_HOLD = 2'd1;
  localparam logic [1:0] SNAP_WAIT = 2'd2;
  localparam logic [1:0] SNAP_DROP = 2'd3;

  assign snap_rst_n = apb_rst_n && apb_dsp_rst_n && apb_otn_rst_n;
  assign snap_busy = snap_order || snap_state != SNAP_IDLE || dsp_ack_level || otn_ack_level;
  assign capture = snap_state == SNAP_WAIT && dsp_ack_level && otn_ack_level;

  ddm_sync #(
    .WIDTH (2)
  ) u_ack_sync (
    .clk   (clk_apb),
    .rst_n (snap_rst_n),
    .d     ({dsp_ack, otn_ack}),
    .q     ({dsp_ack_level, otn_ack_level})
  );

  always_ff @(posedge clk_apb) begin
    if (!apb_rst_n) begin
      snap_order  <= 1'b0;
      order_clear <= 1'b0;
    end else if (snapshot && !snap_busy) begin
      snap_order  <= 1'b1;
      order_clear <= clear;
    end else if (capture) begin
      snap_order  <= 1'b0;
    end
  end

  // clear_hold changes only while the request is low, so a domain reset leaves it alone.
  always_ff @(posedge clk_apb) begin
    if (!apb_rst_n)
      clear_hold <= 1'b0;
    else if (snap_state == SNAP_IDLE && snap_rst_n)
      clear_hold <= order_clear;
  end

  always_ff @(posedge clk_apb) begin
    if (!snap_rst_n) begin
      snap_state <= SNAP_IDLE;
      snap_req   <= 1'b0;
    end else begin
      case (snap_state)
        SNAP_IDLE: begin
          if (snap_order && !dsp_ack_level && !otn_ack_level)
            snap_state <= SNAP_HOLD;
        end
        SNAP_HOLD: begin
          snap_req   <= 1'b1;
          snap_state <= SNAP_WAIT;
        end
        SNAP_WAIT: begin
          if (capture) begin
            snap_req   <= 1'b0;
            snap_state <= SNAP_DROP;
          end
        end
        default: begin
          if (!dsp_ack_level && !otn_ack_level)
            snap_state <= SNAP_IDLE;
        end
      endcase
    end
  end

  // Snapshot copies read zero after rst_apb_n until the next snapshot.
  always_ff @(posedge clk_apb) begin
    if (!apb_rst_n) begin
      lane_count  <= '0;
      buf_count   <= '0;
      slip_count  <= '0;
      block_count <= '0;
    end else if (capture) begin
      lane_count  <= lane_held;
      buf_count   <= buf_held;
      slip_count  <= slip_held;
      block_count <= block_held;
    end
  end

  // Levels into clk_apb
  ddm_sync #(
    .WIDTH (12)
  ) u_level_sync (
    .clk   (clk_apb),
    .rst_n (apb_rst_n),
    .d     ({aligned, alarm_flags, sts_lock}),
    .q     ({aligned_level, alarm, lock_level})
  );

  always_ff @(posedge clk_apb) begin
    if (!apb_rst_n) begin
      sts_lock_out <= '0;
      sts_alarm    <= 1'b0;
    end else begin
      sts_lock_out <= lock_level;
      sts_alarm    <= |(alarm & alarm_mask);
    end
  end

  // Each domain takes at most once for each rise of the request, so the held counts never change
  // while clk_apb can capture them
`ifndef SYNTHESIS
  int dsp_takes;
  int otn_takes;

  initial begin
    dsp_takes = 0;
    otn_takes = 0;
  end

  always @(posedge snap_req) begin
    dsp_takes = 0;
    otn_takes = 0;
  end

  always @(posedge clk_dsp) begin
    if (dsp_rst_n && dsp_take) begin
      dsp_takes = dsp_takes + 1;
      assert (dsp_takes <= 1)
        else $error("clk_dsp took the snapshot counts twice for one request");
    end
  end

  always @(posedge clk_otn) begin
    if (otn_rst_n && otn_take) begin
      otn_takes = otn_takes + 1;
      assert (otn_takes <= 1)
        else $error("clk_otn took the snapshot counts twice for one request");
    end
  end
`endif

endmodule
