// Status merger
//
// Each lane's status words land in a two-entry buffer, and the dispatcher offers error status
// words. A round-robin arbiter moves one word a cycle from these five sources through a merge
// register into a four-entry queue, whose last entry is the register that drives the stat port.
// Every word taken from a lane's buffer returns one credit to that lane.
module harq_status_merge
  import harq_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // Lane status channels
  input  logic [LANES-1:0]       lane_stat_valid,
  input  logic [LANES-1:0][31:0] lane_stat_data,
  output logic [LANES-1:0]       lane_stat_credit,

  // Error status words
  input  logic                   error_valid,
  input  status_t                error_status,
  output logic                   error_ready,

  // Status port
  output logic                   stat_valid,
  output logic [31:0]            stat_data,
  input  logic                   stat_ready
);

  localparam int SOURCES = LANES + 1;
  localparam int WORD_W  = 28;

  logic [LANES-1:0]             lane_valid_q;
  logic [LANES-1:0][31:0]       lane_word_q;
  logic [LANES-1:0][WORD_W-1:0] lane_head;
  logic [LANES-1:0]             lane_empty;

  logic [SOURCES-1:0]       request;
  logic [SOURCES-1:0]       grant;
  logic [SOURCES-1:0]       priority_mask;
  logic [SOURCES-1:0]       masked;
  logic [SOURCES-1:0]       first_any;
  logic [SOURCES-1:0]       first_after;
  logic [SOURCES-1:0]       pick;
  logic [SOURCES-1:0][31:0] candidate;
  logic                     room;
  logic                     take;
  status_t                  winner_word;
  logic                     merge_valid;
  status_t                  merge_word;
  logic                     merge_clk;

  logic [31:0] queue_head;
  logic        queue_empty;
  logic        queue_full;
  logic [1:0]  queue_count;
  logic        head_load;
  logic        head_clk;

  // Lane buffers behind the input registers
  for (genvar n = 0; n < LANES; n++) begin : g_lane
    logic [1:0] lane_count;
    logic       lane_full;
    status_t    lane_word;

    assign lane_word = status_t'(lane_word_q[n]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        lane_valid_q[n]     <= 1'b0;
        lane_stat_credit[n] <= 1'b0;
      end else begin
        lane_valid_q[n]     <= lane_stat_valid[n];
        lane_stat_credit[n] <= grant[n];
      end
    end

    always_ff @(posedge clk) begin
      lane_word_q[n] <= lane_stat_data[n];
    end

    harq_fifo #(
      .WIDTH (WORD_W),
      .DEPTH (2)
    ) u_buffer (
      .clk       (clk),
      .rst_n     (rst_n),
      .push      (lane_valid_q[n]),
      .push_data ({lane_word.erased, lane_word.saturated, lane_word.kind}),
      .pop       (grant[n]),
      .head      (lane_head[n]),
      .empty     (lane_empty[n]),
      .full      (lane_full),
      .count     (lane_count)
    );

    assign request[n]   = !lane_empty[n];
    assign candidate[n] = {lane_head[n][27:2], 1'b0, lane_head[n][1:0], 3'(n)};
  end

  assign request[LANES]   = error_valid;
  assign candidate[LANES] = error_status;

  // Round robin. The priority mask holds the sources after the last winner, and the lowest
  // requesting source in it wins, or else the lowest requesting source of all.
  assign masked      = request & priority_mask;
  assign first_any   = request & (~request + 1'b1);
  assign first_after = masked & (~masked + 1'b1);
  assign pick        = (masked != '0) ? first_after : first_any;

  // A word may be taken while the queue has room for it and for the word in the merge register.
  // Pops are left out of this, so that stat_ready stays off the arbiter's paths.
  assign room  = !queue_full && !(queue_count == 2'd2 && merge_valid);
  assign take  = (request != '0) && room;
  assign grant = take ? pick : '0;

  assign error_ready = grant[LANES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_mask <= '1;
    end else if (take) begin
      priority_mask <= ~((pick << 1) - 1'b1);
    end
  end

  always_comb begin
    winner_word = '0;
    for (int i = 0; i < SOURCES; i++) begin
      winner_word = winner_word | (candidate[i] & {32{pick[i]}});
    end
  end

  // Merge register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_valid <= 1'b0;
    end else begin
      merge_valid <= take;
    end
  end

  harq_clock_gate u_merge_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    merge_word <= winner_word;
  end

  // Status queue of three entries behind the head register that drives the port. Only the head
  // register and the read side of the queue see stat_ready.
  harq_fifo #(
    .WIDTH (32),
    .DEPTH (3)
  ) u_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (merge_valid),
    .push_data (merge_word),
    .pop       (head_load),
    .head      (queue_head),
    .empty     (queue_empty),
    .full      (queue_full),
    .count     (queue_count)
  );

  assign head_load = !queue_empty && (!stat_valid || stat_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stat_valid <= 1'b0;
    end else begin
      stat_valid <= !queue_empty || (stat_valid && !stat_ready);
    end
  end

  harq_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    stat_data <= queue_head;
  end

endmodule
