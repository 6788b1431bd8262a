// Register file and counters on clk
//
// The APB side toggles a request flag with the register index and write data held in its own
// registers. We see the toggle through a synchronizer, do the access in one cycle, hold the read
// data and toggle the acknowledge flag. Both ends of this handshake are reset by either reset, and
// each end leaves reset only after seeing the other end in reset.
module harq_regs
  import harq_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // Crossing from the APB side
  input  logic             apb_link_alive,
  input  logic             request,
  input  logic [3:0]       request_index,
  input  logic             request_write,
  input  logic [31:0]      request_wdata,
  output logic             acknowledge,
  output logic [31:0]      read_data,
  output logic             core_link_alive,

  // Control and state
  output logic [LANES-1:0] lane_enable,
  input  logic [LANES-1:0] lane_busy,
  input  logic [LANES-1:0] lane_pending,
  input  logic             spine_busy,

  // Counted events
  input  logic             beat_fire,
  input  logic             stat_fire,
  input  logic             stat_error,
  input  logic [11:0]      stat_saturated,
  input  logic [13:0]      stat_erased
);

  localparam logic [31:0] ID_VALUE = 32'h4852_0100;
  localparam int          COUNTERS = 5;

  localparam logic [3:0] INDEX_ID          = 4'd0;
  localparam logic [3:0] INDEX_CTRL        = 4'd1;
  localparam logic [3:0] INDEX_STATUS      = 4'd2;
  localparam logic [3:0] INDEX_COUNT_CLEAR = 4'd3;
  localparam logic [3:0] INDEX_CB          = 4'd4;
  localparam logic [3:0] INDEX_ERR         = 4'd5;
  localparam logic [3:0] INDEX_BEAT        = 4'd6;
  localparam logic [3:0] INDEX_SAT         = 4'd7;
  localparam logic [3:0] INDEX_ERASE       = 4'd8;

  logic             apb_link_view;
  logic             link_stale;
  logic             request_sync;
  logic             access;
  logic             read_clk;
  logic [31:0]      read_value;
  logic [31:0]      status_value;
  logic [LANES-1:0] lane_busy_q;

  logic        beat_fire_q;
  logic        stat_fire_q;
  logic        stat_error_q;
  logic [11:0] stat_saturated_q;
  logic [13:0] stat_erased_q;

  logic [COUNTERS-1:0]       clear;
  logic [COUNTERS-1:0]       increment;
  logic [COUNTERS-1:0][15:0] amount;
  logic [COUNTERS-1:0][31:0] counter;

  // Handshake end, held in reset by either reset. After our own reset we wait until the APB end
  // has been seen in reset, because a request toggled just before our reset may still be on its
  // way and must not be taken as a new access.
  harq_sync u_apb_link_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (apb_link_alive),
    .q     (apb_link_view)
  );

  always_ff @(posedge clk) begin
    if (!apb_link_view) begin
      link_stale <= 1'b0;
    end else if (!rst_n) begin
      link_stale <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    core_link_alive <= rst_n && apb_link_view && !link_stale;
  end

  harq_sync u_request_sync (
    .clk   (clk),
    .rst_n (core_link_alive),
    .d     (request),
    .q     (request_sync)
  );

  assign access = core_link_alive && (request_sync != acknowledge);

  always_ff @(posedge clk) begin
    if (!core_link_alive) begin
      acknowledge <= 1'b0;
    end else if (access) begin
      acknowledge <= request_sync;
    end
  end

  // Control register and lane state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_enable <= '1;
      lane_busy_q <= '0;
    end else begin
      lane_busy_q <= lane_busy;
      if (access && request_write && request_index == INDEX_CTRL) begin
        lane_enable <= request_wdata[LANES-1:0];
      end
    end
  end

  assign status_value = 32'({spine_busy, lane_busy_q | lane_pending});

  // Read data, held until the next access
  always_comb begin
    case (request_index)
      INDEX_ID:     read_value = ID_VALUE;
      INDEX_CTRL:   read_value = 32'(lane_enable);
      INDEX_STATUS: read_value = status_value;
      INDEX_CB:     read_value = counter[0];
      INDEX_ERR:    read_value = counter[1];
      INDEX_BEAT:   read_value = counter[2];
      INDEX_SAT:    read_value = counter[3];
      INDEX_ERASE:  read_value = counter[4];
      default:      read_value = 32'd0;
    endcase
  end

  harq_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (access),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= read_value;
  end

  // Counted events, registered at the ports
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_fire_q <= 1'b0;
      stat_fire_q <= 1'b0;
    end else begin
      beat_fire_q <= beat_fire;
      stat_fire_q <= stat_fire;
    end
  end

  always_ff @(posedge clk) begin
    stat_error_q     <= stat_error;
    stat_saturated_q <= stat_saturated;
    stat_erased_q    <= stat_erased;
  end

  // Counters
  assign increment[0] = stat_fire_q;
  assign increment[1] = stat_fire_q && stat_error_q;
  assign increment[2] = beat_fire_q;
  assign increment[3] = stat_fire_q;
  assign increment[4] = stat_fire_q;

  assign amount[0] = 16'd1;
  assign amount[1] = 16'd1;
  assign amount[2] = 16'd1;
  assign amount[3] = 16'(stat_saturated_q);
  assign amount[4] = 16'(stat_erased_q);

  // The upper half of a counter is incremented beside the lower half's add and selected by its
  // carry, so that no 32-bit carry chain sits in the cycle.
  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic        counter_clk;
    logic        counter_enable;
    logic [31:0] value;
    logic [16:0] lower_sum;
    logic [15:0] upper_next;

    assign lower_sum  = {1'b0, value[15:0]} + {1'b0, amount[i]};
    assign upper_next = lower_sum[16] ? value[31:16] + 16'd1 : value[31:16];
    assign counter[i] = value;

    assign clear[i] = access && request_write && (request_index == INDEX_COUNT_CLEAR)
                   && request_wdata[i];
    assign counter_enable = !rst_n || clear[i] || increment[i];

    harq_clock_gate u_counter_gate (
      .clk         (clk),
      .enable      (counter_enable),
      .test_enable (scan_en),
      .gated_clk   (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (!rst_n || clear[i]) begin
        value <= 32'd0;
      end else if (increment[i]) begin
        value <= {upper_next, lower_sum[15:0]};
      end
    end
  end

endmodule
