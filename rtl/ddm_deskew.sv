// Restart handshake and start-up deskew on clk_dsp.
// A restart holds every lane's write pointer at zero while clk_otn clears its read state, then
// releases the lanes. Each lane's next superframe start is held with its write address and an
// age, and a set of eight starts within the deskew window is sent to clk_otn as the read start
// addresses. Loss of lock or an overflow after alignment, or a full buffer before it, restarts.
module ddm_deskew (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [8:0]      deskew_window,
  input  logic [7:0]      sts_start,
  input  logic [7:0]      sts_lock,
  input  logic [7:0]      sts_drop,
  input  logic [7:0]      buf_full,
  input  logic [7:0][8:0] wr_ptr,
  output logic            buf_restart,
  output logic            ptr_clear,
  output logic            restart_req,
  input  logic            restart_ack_async,
  output logic            address_req,
  input  logic            address_ack_async,
  output logic [7:0][8:0] start_addr,
  output logic            restart_event,
  output logic            overflow_event
);

  // Handshakes from clk_otn
  logic restart_ack;
  logic address_ack;

  ddm_sync #(
    .WIDTH (2)
  ) u_handshake_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({restart_ack_async, address_ack_async}),
    .q     ({restart_ack, address_ack})
  );

  // Lane events
  logic [7:0] lock_prev;
  logic [7:0] lock_fall;
  logic       overflow;

  always_ff @(posedge clk) begin
    if (!rst_n)
      lock_prev <= '0;
    else
      lock_prev <= sts_lock;
  end

  assign lock_fall = lock_prev & ~sts_lock;
  assign overflow = |sts_drop;

  // State
  typedef enum logic [1:0] {
    RESTART_REQUEST,
    RESTART_RELEASE,
    SEARCH,
    ALIGNED
  } state_t;

  state_t          state;
  logic [7:0]      held;
  logic [7:0][8:0] age;
  logic [7:0]      in_window;
  logic            set_complete;
  logic            restart_now;

  always_comb begin
    for (int lane = 0; lane < 8; lane++)
      in_window[lane] = held[lane] && age[lane] <= deskew_window;
  end

  assign set_complete = &in_window;

  always_comb begin
    restart_now = 1'b0;
    if (state == SEARCH)
      restart_now = |buf_full;
    else if (state == ALIGNED)
      restart_now = overflow || |lock_fall;
  end

  // Restart and address handshakes
  // A restart drops address_req at once. The write pointers are cleared only when clk_otn
  // acknowledges the restart and address_ack is seen low, so no stale acknowledge survives.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state       <= RESTART_REQUEST;
      restart_req <= 1'b0;
      buf_restart <= 1'b1;
      ptr_clear   <= 1'b0;
      address_req <= 1'b0;
    end else begin
      case (state)
        RESTART_REQUEST: begin
          if (restart_ack && !address_ack) begin
            restart_req <= 1'b0;
            ptr_clear   <= 1'b1;
            state       <= RESTART_RELEASE;
          end else begin
            restart_req <= 1'b1;
          end
        end
        RESTART_RELEASE: begin
          if (!restart_ack) begin
            buf_restart <= 1'b0;
            ptr_clear   <= 1'b0;
            state       <= SEARCH;
          end
        end
        SEARCH: begin
          if (restart_now) begin
            restart_req <= 1'b1;
            buf_restart <= 1'b1;
            state       <= RESTART_REQUEST;
          end else if (set_complete && !(|lock_fall)) begin
            address_req <= 1'b1;
            state       <= ALIGNED;
          end
        end
        default: begin
          if (restart_now) begin
            restart_req <= 1'b1;
            buf_restart <= 1'b1;
            address_req <= 1'b0;
            state       <= RESTART_REQUEST;
          end else if (address_ack) begin
            address_req <= 1'b0;
          end
        end
      endcase
    end
  end

  // Held starts
  // A start is dropped when its age reaches the window while some lane still has none, so a
  // set is only complete when all eight starts arrived within the window of each other.
  // A start is held only while its lane is locked. The packer's last take before a loss of lock
  // reports its start in the cycle that the lock falls, and that block belongs to no set after
  // the lane relocks. A lane that loses lock in the cycle its set completes drops its start
  // too, because ALIGNED would no longer see that loss of lock.
  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    always_ff @(posedge clk) begin
      if (!rst_n || state != SEARCH) begin
        held[lane] <= 1'b0;
        age[lane]  <= '0;
      end else if (!sts_lock[lane]) begin
        held[lane] <= 1'b0;
      end else if (sts_start[lane]) begin
        held[lane] <= 1'b1;
        age[lane]  <= '0;
      end else if (held[lane] && !set_complete) begin
        if (age[lane] >= deskew_window)
          held[lane] <= 1'b0;
        else
          age[lane] <= age[lane] + 9'd1;
      end
    end

    // Start addresses are held data for clk_otn, frozen outside SEARCH.
    always_ff @(posedge clk) begin
      if (!rst_n)
        start_addr[lane] <= '0;
      else if (state == SEARCH && sts_start[lane] && sts_lock[lane] && !set_complete)
        start_addr[lane] <= wr_ptr[lane];
    end
  end

  // Counter events
  // Every entry into RESTART_REQUEST counts, including the one that follows a reset of the buffer
  // logic. The event is taken from the state register, one cycle after the restart, because the
  // lanes' lock levels reach the status counters only through the whole restart decision.
  logic requesting;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      requesting     <= 1'b0;
      restart_event  <= 1'b0;
      overflow_event <= 1'b0;
    end else begin
      requesting     <= state == RESTART_REQUEST;
      restart_event  <= state == RESTART_REQUEST && !requesting;
      overflow_event <= overflow;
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

  always @(posedge clk) begin
    if (reset_seen && rst_n && state == SEARCH && set_complete) begin
      for (int lane = 0; lane < 8; lane++)
        assert (age[lane] <= deskew_window)
          else $error("deskew set accepted outside the window");
    end
    if (reset_seen && rst_n) begin
      assert (!(restart_req && address_req))
        else $error("restart and start addresses requested together");
    end
  end
`endif

endmodule
