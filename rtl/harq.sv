// newbridge-harq: spine and four lane partitions
module harq
  import harq_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  pclk,
  input  logic                                  presetn,

  // LLR beats
  input  logic                                  llr_valid,
  input  logic [55:0]                           llr_data,
  output logic                                  llr_ready,

  // Descriptors
  input  logic                                  desc_valid,
  input  logic [95:0]                           desc_data,
  output logic                                  desc_ready,

  // Status words
  output logic                                  stat_valid,
  output logic [31:0]                           stat_data,
  input  logic                                  stat_ready,

  // Decoder ports
  output logic                                  dec0_valid,
  output logic                                  dec0_last,
  output logic [127:0]                          dec0_data,
  input  logic                                  dec0_ready,
  output logic                                  dec1_valid,
  output logic                                  dec1_last,
  output logic [127:0]                          dec1_data,
  input  logic                                  dec1_ready,
  output logic                                  dec2_valid,
  output logic                                  dec2_last,
  output logic [127:0]                          dec2_data,
  input  logic                                  dec2_ready,
  output logic                                  dec3_valid,
  output logic                                  dec3_last,
  output logic [127:0]                          dec3_data,
  input  logic                                  dec3_ready,

  // APB
  input  logic                                  psel,
  input  logic                                  penable,
  input  logic                                  pwrite,
  input  logic [11:0]                           paddr,
  input  logic [31:0]                           pwdata,
  output logic [31:0]                           prdata,
  output logic                                  pready,
  output logic                                  pslverr,

  // Test
  input  logic                                  test_mode,
  input  logic                                  scan_en,
  input  logic [4*LANE_CHAINS+SPINE_CHAINS-1:0] scan_in,
  output logic [4*LANE_CHAINS+SPINE_CHAINS-1:0] scan_out
);

  // The decoder ports are written out for four lanes
  if (LANES != 4) begin : g_lanes_check
    $error("harq: LANES must be 4 to match the decoder ports dec0 to dec3");
  end

  logic             core_reset_sync;
  logic             core_rst_n;
  logic [LANES-1:0] lane_rst_n;
  logic             apb_reset_sync;
  logic             apb_rst_n;

  logic        llr_buffered_valid;
  logic [55:0] llr_buffered_data;
  logic        llr_buffered_ready;
  logic        desc_buffered_valid;
  logic [95:0] desc_buffered_data;
  logic        queue_empty;
  logic        queue_full;
  logic [2:0]  queue_count;
  logic [95:0] queue_head;
  logic        queue_pop;

  logic             order_push;
  logic             order_error;
  logic [2:0]       order_lane;
  logic [1:0]       order_kind;
  logic [14:0]      order_beats;
  logic             order_ready;
  logic             setup_busy;
  logic             dispatch_busy;
  logic             spine_busy;
  logic [LANES-1:0] lane_pending;

  logic    error_valid;
  status_t error_status;
  logic    error_ready;

  status_t          stat_word;
  logic [LANES-1:0] lane_enable;
  logic             request;
  logic [3:0]       request_index;
  logic             request_write;
  logic [31:0]      request_wdata;
  logic             acknowledge;
  logic [31:0]      read_data;
  logic             core_link_alive;
  logic             apb_link_alive;

  logic [LANES-1:0]                 lane_cmd_valid;
  logic [LANES-1:0][LANE_CMD_W-1:0] lane_cmd_data;
  logic [LANES-1:0]                 lane_cmd_credit;
  logic [LANES-1:0]                 lane_beat_valid;
  logic [LANES-1:0][55:0]           lane_beat_data;
  logic [LANES-1:0]                 lane_beat_credit;
  logic [LANES-1:0]                 lane_stat_valid;
  logic [LANES-1:0][31:0]           lane_stat_data;
  logic [LANES-1:0]                 lane_stat_credit;
  logic [LANES-1:0]                 lane_busy;

  // Resets
  harq_reset_sync u_core_reset_sync (
    .clk        (clk),
    .rst_n_pin  (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (core_reset_sync)
  );

  always_ff @(posedge clk) begin
    core_rst_n <= core_reset_sync;
  end

  // One register per lane drives its rst_n pin
  for (genvar n = 0; n < LANES; n++) begin : g_lane_reset
    always_ff @(posedge clk) begin
      lane_rst_n[n] <= core_rst_n;
    end
  end

  harq_reset_sync u_apb_reset_sync (
    .clk        (pclk),
    .rst_n_pin  (presetn),
    .test_mode  (test_mode),
    .rst_n_sync (apb_reset_sync)
  );

  always_ff @(posedge pclk) begin
    apb_rst_n <= apb_reset_sync;
  end

  // Input streams
  harq_skid #(
    .WIDTH (56)
  ) u_llr_skid (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .in_valid  (llr_valid),
    .in_data   (llr_data),
    .in_ready  (llr_ready),
    .out_valid (llr_buffered_valid),
    .out_data  (llr_buffered_data),
    .out_ready (llr_buffered_ready)
  );

  harq_skid #(
    .WIDTH (96)
  ) u_desc_skid (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .in_valid  (desc_valid),
    .in_data   (desc_data),
    .in_ready  (desc_ready),
    .out_valid (desc_buffered_valid),
    .out_data  (desc_buffered_data),
    .out_ready (!queue_full)
  );

  // Descriptor queue
  harq_fifo #(
    .WIDTH (96),
    .DEPTH (4)
  ) u_desc_queue (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .push      (desc_buffered_valid && !queue_full),
    .push_data (desc_buffered_data),
    .pop       (queue_pop),
    .head      (queue_head),
    .empty     (queue_empty),
    .full      (queue_full),
    .count     (queue_count)
  );

  // Setup unit
  harq_setup #(
    .LANES (LANES)
  ) u_setup (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .lane_enable  (lane_enable),
    .desc_valid   (!queue_empty),
    .desc         (desc_t'(queue_head)),
    .desc_pop     (queue_pop),
    .order_push   (order_push),
    .order_error  (order_error),
    .order_lane   (order_lane),
    .order_kind   (order_kind),
    .order_beats  (order_beats),
    .order_ready  (order_ready),
    .cmd_valid    (lane_cmd_valid),
    .cmd_data     (lane_cmd_data),
    .cmd_credit   (lane_cmd_credit),
    .lane_pending (lane_pending),
    .busy         (setup_busy)
  );

  // Beat dispatcher
  harq_dispatch #(
    .LANES (LANES)
  ) u_dispatch (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .order_push       (order_push),
    .order_error      (order_error),
    .order_lane       (order_lane),
    .order_kind       (order_kind),
    .order_beats      (order_beats),
    .order_ready      (order_ready),
    .beat_valid       (llr_buffered_valid),
    .beat_data        (llr_buffered_data),
    .beat_ready       (llr_buffered_ready),
    .lane_beat_valid  (lane_beat_valid),
    .lane_beat_data   (lane_beat_data),
    .lane_beat_credit (lane_beat_credit),
    .error_valid      (error_valid),
    .error_status     (error_status),
    .error_ready      (error_ready),
    .busy             (dispatch_busy)
  );

  // Status merger
  harq_status_merge #(
    .LANES (LANES)
  ) u_status_merge (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .lane_stat_valid  (lane_stat_valid),
    .lane_stat_data   (lane_stat_data),
    .lane_stat_credit (lane_stat_credit),
    .error_valid      (error_valid),
    .error_status     (error_status),
    .error_ready      (error_ready),
    .stat_valid       (stat_valid),
    .stat_data        (stat_data),
    .stat_ready       (stat_ready)
  );

  // Registers and APB
  assign stat_word  = status_t'(stat_data);
  assign spine_busy = desc_buffered_valid || !queue_empty || setup_busy || dispatch_busy;

  harq_regs #(
    .LANES (LANES)
  ) u_regs (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .apb_link_alive  (apb_link_alive),
    .request         (request),
    .request_index   (request_index),
    .request_write   (request_write),
    .request_wdata   (request_wdata),
    .acknowledge     (acknowledge),
    .read_data       (read_data),
    .core_link_alive (core_link_alive),
    .lane_enable     (lane_enable),
    .lane_busy       (lane_busy),
    .lane_pending    (lane_pending),
    .spine_busy      (spine_busy),
    .beat_fire       (llr_valid && llr_ready),
    .stat_fire       (stat_valid && stat_ready),
    .stat_error      (stat_word.error),
    .stat_saturated  (stat_word.saturated),
    .stat_erased     (stat_word.erased)
  );

  harq_apb_bridge u_apb_bridge (
    .pclk            (pclk),
    .rst_n           (apb_rst_n),
    .scan_en         (scan_en),
    .psel            (psel),
    .penable         (penable),
    .pwrite          (pwrite),
    .paddr           (paddr),
    .pwdata          (pwdata),
    .prdata          (prdata),
    .pready          (pready),
    .pslverr         (pslverr),
    .core_reset_n    (core_rst_n),
    .core_link_alive (core_link_alive),
    .apb_link_alive  (apb_link_alive),
    .request         (request),
    .request_index   (request_index),
    .request_write   (request_write),
    .request_wdata   (request_wdata),
    .acknowledge     (acknowledge),
    .read_data       (read_data)
  );

  // Lanes. The spine's own chains are stitched in the flow.
  assign scan_out[4*LANE_CHAINS+SPINE_CHAINS-1:4*LANE_CHAINS] = '0;

  harq_lane u_lane0 (
    .clk         (clk),
    .rst_n       (lane_rst_n[0]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[7:0]),
    .scan_out    (scan_out[7:0]),
    .cmd_valid   (lane_cmd_valid[0]),
    .cmd_data    (lane_cmd_data[0]),
    .cmd_credit  (lane_cmd_credit[0]),
    .beat_valid  (lane_beat_valid[0]),
    .beat_data   (lane_beat_data[0]),
    .beat_credit (lane_beat_credit[0]),
    .stat_valid  (lane_stat_valid[0]),
    .stat_data   (lane_stat_data[0]),
    .stat_credit (lane_stat_credit[0]),
    .busy        (lane_busy[0]),
    .dec_valid   (dec0_valid),
    .dec_last    (dec0_last),
    .dec_data    (dec0_data),
    .dec_ready   (dec0_ready)
  );

  harq_lane u_lane1 (
    .clk         (clk),
    .rst_n       (lane_rst_n[1]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[15:8]),
    .scan_out    (scan_out[15:8]),
    .cmd_valid   (lane_cmd_valid[1]),
    .cmd_data    (lane_cmd_data[1]),
    .cmd_credit  (lane_cmd_credit[1]),
    .beat_valid  (lane_beat_valid[1]),
    .beat_data   (lane_beat_data[1]),
    .beat_credit (lane_beat_credit[1]),
    .stat_valid  (lane_stat_valid[1]),
    .stat_data   (lane_stat_data[1]),
    .stat_credit (lane_stat_credit[1]),
    .busy        (lane_busy[1]),
    .dec_valid   (dec1_valid),
    .dec_last    (dec1_last),
    .dec_data    (dec1_data),
    .dec_ready   (dec1_ready)
  );

  harq_lane u_lane2 (
    .clk         (clk),
    .rst_n       (lane_rst_n[2]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[23:16]),
    .scan_out    (scan_out[23:16]),
    .cmd_valid   (lane_cmd_valid[2]),
    .cmd_data    (lane_cmd_data[2]),
    .cmd_credit  (lane_cmd_credit[2]),
    .beat_valid  (lane_beat_valid[2]),
    .beat_data   (lane_beat_data[2]),
    .beat_credit (lane_beat_credit[2]),
    .stat_valid  (lane_stat_valid[2]),
    .stat_data   (lane_stat_data[2]),
    .stat_credit (lane_stat_credit[2]),
    .busy        (lane_busy[2]),
    .dec_valid   (dec2_valid),
    .dec_last    (dec2_last),
    .dec_data    (dec2_data),
    .dec_ready   (dec2_ready)
  );

  harq_lane u_lane3 (
    .clk         (clk),
    .rst_n       (lane_rst_n[3]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[31:24]),
    .scan_out    (scan_out[31:24]),
    .cmd_valid   (lane_cmd_valid[3]),
    .cmd_data    (lane_cmd_data[3]),
    .cmd_credit  (lane_cmd_credit[3]),
    .beat_valid  (lane_beat_valid[3]),
    .beat_data   (lane_beat_data[3]),
    .beat_credit (lane_beat_credit[3]),
    .stat_valid  (lane_stat_valid[3]),
    .stat_data   (lane_stat_data[3]),
    .stat_credit (lane_stat_credit[3]),
    .busy        (lane_busy[3]),
    .dec_valid   (dec3_valid),
    .dec_last    (dec3_last),
    .dec_data    (dec3_data),
    .dec_ready   (dec3_ready)
  );

endmodule
