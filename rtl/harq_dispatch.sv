// Beat dispatcher
//
// Codeblocks wait in the beat order queue in descriptor order. The entry at the head owns the next
// beats of the LLR stream, which go to its lane's pin register while that lane has a beat credit.
// A rejected codeblock's beats are dropped instead, and its error status word is offered to the
// status merger after the last of them.
module harq_dispatch
  import harq_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // Beat order entries from the setup unit
  input  logic                   order_push,
  input  logic                   order_error,
  input  logic [2:0]             order_lane,
  input  logic [1:0]             order_kind,
  input  logic [14:0]            order_beats,
  output logic                   order_ready,

  // LLR beats from the skid register
  input  logic                   beat_valid,
  input  logic [55:0]            beat_data,
  output logic                   beat_ready,

  // Lane beat channels
  output logic [LANES-1:0]       lane_beat_valid,
  output logic [LANES-1:0][55:0] lane_beat_data,
  input  logic [LANES-1:0]       lane_beat_credit,

  // Error status words
  output logic                   error_valid,
  output status_t                error_status,
  input  logic                   error_ready,

  output logic                   busy
);

  localparam int LANE_BITS = (LANES > 1) ? $clog2(LANES) : 1;
  localparam int ENTRY_W   = 21;

  logic [ENTRY_W-1:0] order_entry;
  logic [ENTRY_W-1:0] head;
  logic               order_empty;
  logic               order_full;
  logic [2:0]         order_count;
  logic               order_pop;

  logic                 current_valid;
  logic                 current_error;
  logic [2:0]           current_lane;
  logic [1:0]           current_kind;
  logic [14:0]          current_left;
  logic                 current_open;
  logic                 current_last;
  logic                 current_done;
  logic [LANE_BITS-1:0] lane_index;

  logic [LANES-1:0][3:0] credit;
  logic [LANES-1:0]      credit_ok;
  logic [LANES-1:0]      credit_q;
  logic [LANES-1:0]      send;
  logic                  take;
  logic                  error_raise;

  // Beat order queue
  assign order_entry = {order_error, order_lane, order_kind, order_beats};
  assign order_ready = !order_full;

  harq_fifo #(
    .WIDTH (ENTRY_W),
    .DEPTH (4)
  ) u_order (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (order_push),
    .push_data (order_entry),
    .pop       (order_pop),
    .head      (head),
    .empty     (order_empty),
    .full      (order_full),
    .count     (order_count)
  );

  // Codeblock at the head. The open and last flags are kept in registers beside the beat count,
  // because the beat handshake, the queue pop and the skid register all hang off them.
  assign lane_index   = current_lane[LANE_BITS-1:0];
  assign beat_ready   = current_open && (current_error || credit_ok[lane_index]);
  assign take         = beat_ready && beat_valid;
  assign error_raise  = current_valid && current_error && !current_open && !error_valid;
  assign current_done = (take && !current_error && current_last) || error_raise;
  assign order_pop    = !order_empty && (!current_valid || current_done);
  assign busy         = current_valid || !order_empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
      current_open  <= 1'b0;
    end else if (order_pop) begin
      current_valid <= 1'b1;
      current_open  <= (head[14:0] != 15'd0);
    end else begin
      if (current_done) begin
        current_valid <= 1'b0;
      end
      if (take && current_last) begin
        current_open <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (order_pop) begin
      {current_error, current_lane, current_kind, current_left} <= head;
      current_last <= (head[14:0] == 15'd1);
    end else if (take) begin
      current_left <= current_left - 15'd1;
      current_last <= (current_left == 15'd2);
    end
  end

  // Error status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_valid <= 1'b0;
    end else if (error_raise) begin
      error_valid <= 1'b1;
    end else if (error_ready) begin
      error_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (error_raise) begin
      error_status.erased    <= '0;
      error_status.saturated <= '0;
      error_status.error     <= 1'b1;
      error_status.kind      <= current_kind;
      error_status.lane      <= current_lane;
    end
  end

  // Lane channels
  for (genvar n = 0; n < LANES; n++) begin : g_lane
    logic        beat_clk;
    logic [55:0] pin_data;
    logic [3:0]  credit_next;

    assign send[n]     = take && !current_error && (lane_index == LANE_BITS'(n));
    assign credit_next = credit[n] - {3'd0, send[n]} + {3'd0, credit_q[n]};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit_q[n]        <= 1'b0;
        credit[n]          <= 4'd8;
        credit_ok[n]       <= 1'b1;
        lane_beat_valid[n] <= 1'b0;
      end else begin
        credit_q[n]        <= lane_beat_credit[n];
        credit[n]          <= credit_next;
        credit_ok[n]       <= (credit_next != 4'd0);
        lane_beat_valid[n] <= send[n];
      end
    end

    harq_clock_gate u_beat_gate (
      .clk         (clk),
      .enable      (send[n]),
      .test_enable (scan_en),
      .gated_clk   (beat_clk)
    );

    always_ff @(posedge beat_clk) begin
      pin_data <= beat_data;
    end

    assign lane_beat_data[n] = pin_data;
  end

endmodule
