// Lane partition: scatter, combine, clear and readout over eight SRAM banks
//
// The spine's channels are registered at our pins on the way in and come from registers on the way
// out. The front turns commands and beats into word requests, the combine pipeline read-modify-writes
// them into the banks, and the readout streams a finished region to the decoder. The lane control
// keeps the codeblocks in order between them.
module harq_lane
  import harq_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]            scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]            scan_out,

  // Spine channels
  input  logic                  cmd_valid,
  input  logic [LANE_CMD_W-1:0] cmd_data,
  output logic                  cmd_credit,
  input  logic                  beat_valid,
  input  logic [55:0]           beat_data,
  output logic                  beat_credit,
  output logic                  stat_valid,
  output logic [31:0]           stat_data,
  input  logic                  stat_credit,
  output logic                  busy,

  // Decoder port
  output logic                  dec_valid,
  output logic                  dec_last,
  output logic [127:0]          dec_data,
  input  logic                  dec_ready
);

  logic                  lane_rst_n;
  logic                  cmd_valid_q;
  logic [LANE_CMD_W-1:0] cmd_data_q;
  logic                  beat_valid_q;
  logic [55:0]           beat_data_q;
  logic                  stat_credit_q;
  logic                  cmd_clk;
  logic                  beat_clk;

  logic                  start;
  lane_cmd_t             command;
  logic                  start_ready;

  logic                  issue_valid;
  logic [10:0]           issue_word;
  logic [15:0]           issue_slot_valid;
  logic [15:0]           issue_slot_erased;
  logic [15:0][7:0]      issue_value;
  logic [1:0]            issue_op;
  logic                  issue_last;
  logic [7:0]            bank_free;

  logic [7:0]            combine_read_bank;
  logic [10:0]           combine_read_word;
  logic                  combine_mux_valid;
  logic [2:0]            combine_mux_bank;
  logic [127:0]          combine_read_data;
  logic [7:0]            combine_write_bank;
  logic [10:0]           combine_write_word;
  logic [127:0]          combine_write_data;
  logic [7:0]            bank_busy_next;
  logic                  retire;
  logic [13:0]           retire_erased;
  logic [11:0]           retire_saturated;

  logic                  clear_start;
  logic [10:0]           clear_base;
  logic [11:0]           clear_words;
  logic                  clear_done;
  logic [7:0]            clear_request;
  logic [7:0][7:0]       clear_row;
  logic [7:0]            clear_grant;

  logic                  readout_start;
  logic [10:0]           readout_base;
  logic [11:0]           readout_words;
  logic [3:0]            readout_ncb_low;
  logic                  readout_done;
  logic                  fetch_valid;
  logic [2:0]            fetch_bank;
  logic [7:0]            fetch_row;
  logic                  readout_mux_valid;
  logic [2:0]            readout_mux_bank;
  logic [127:0]          readout_read_data;

  // Chains are stitched in the flow
  assign scan_out = '0;

  // Pin registers
  always_ff @(posedge clk) begin
    lane_rst_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!lane_rst_n) begin
      cmd_valid_q   <= 1'b0;
      beat_valid_q  <= 1'b0;
      stat_credit_q <= 1'b0;
    end else begin
      cmd_valid_q   <= cmd_valid;
      beat_valid_q  <= beat_valid;
      stat_credit_q <= stat_credit;
    end
  end

  harq_clock_gate u_gate_cmd (
    .clk         (clk),
    .enable      (cmd_valid),
    .test_enable (scan_en),
    .gated_clk   (cmd_clk)
  );

  harq_clock_gate u_gate_beat (
    .clk         (clk),
    .enable      (beat_valid),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge cmd_clk) begin
    cmd_data_q <= cmd_data;
  end

  always_ff @(posedge beat_clk) begin
    beat_data_q <= beat_data;
  end

  // Order of codeblocks
  harq_lane_control u_control (
    .clk              (clk),
    .rst_n            (lane_rst_n),
    .cmd_valid        (cmd_valid_q),
    .cmd_data         (lane_cmd_t'(cmd_data_q)),
    .cmd_credit       (cmd_credit),
    .stat_valid       (stat_valid),
    .stat_data        (stat_data),
    .stat_credit      (stat_credit_q),
    .busy             (busy),
    .start            (start),
    .command          (command),
    .start_ready      (start_ready),
    .retire           (retire),
    .retire_erased    (retire_erased),
    .retire_saturated (retire_saturated),
    .clear_start      (clear_start),
    .clear_base       (clear_base),
    .clear_words      (clear_words),
    .clear_done       (clear_done),
    .readout_start    (readout_start),
    .readout_base     (readout_base),
    .readout_words    (readout_words),
    .readout_ncb_low  (readout_ncb_low),
    .readout_done     (readout_done)
  );

  // Deinterleaver, scatter and issue
  harq_lane_front u_front (
    .clk               (clk),
    .rst_n             (lane_rst_n),
    .scan_en           (scan_en),
    .beat_valid        (beat_valid_q),
    .beat_data         (beat_data_q),
    .beat_credit       (beat_credit),
    .start             (start),
    .command           (command),
    .start_ready       (start_ready),
    .issue_valid       (issue_valid),
    .issue_word        (issue_word),
    .issue_slot_valid  (issue_slot_valid),
    .issue_slot_erased (issue_slot_erased),
    .issue_value       (issue_value),
    .issue_op          (issue_op),
    .issue_last        (issue_last),
    .bank_free         (bank_free)
  );

  // Read-modify-write pipeline
  harq_combine u_combine (
    .clk               (clk),
    .rst_n             (lane_rst_n),
    .scan_en           (scan_en),
    .issue_valid       (issue_valid),
    .issue_word        (issue_word),
    .issue_slot_valid  (issue_slot_valid),
    .issue_slot_erased (issue_slot_erased),
    .issue_value       (issue_value),
    .issue_op          (issue_op),
    .issue_last        (issue_last),
    .bank_free         (bank_free),
    .read_bank         (combine_read_bank),
    .read_word         (combine_read_word),
    .read_mux_valid    (combine_mux_valid),
    .read_mux_bank     (combine_mux_bank),
    .read_data         (combine_read_data),
    .write_bank        (combine_write_bank),
    .write_word        (combine_write_word),
    .write_data        (combine_write_data),
    .bank_busy_next    (bank_busy_next),
    .retire            (retire),
    .retire_erased     (retire_erased),
    .retire_saturated  (retire_saturated)
  );

  // Region clear
  harq_clear_engine u_clear (
    .clk     (clk),
    .rst_n   (lane_rst_n),
    .start   (clear_start),
    .base    (clear_base),
    .words   (clear_words),
    .done    (clear_done),
    .request (clear_request),
    .row     (clear_row),
    .grant   (clear_grant)
  );

  // Readout to the decoder
  harq_readout u_readout (
    .clk            (clk),
    .rst_n          (lane_rst_n),
    .scan_en        (scan_en),
    .start          (readout_start),
    .base           (readout_base),
    .words          (readout_words),
    .ncb_low        (readout_ncb_low),
    .done           (readout_done),
    .bank_busy_next (bank_busy_next),
    .fetch_valid    (fetch_valid),
    .fetch_bank     (fetch_bank),
    .fetch_row      (fetch_row),
    .mux_valid      (readout_mux_valid),
    .mux_bank       (readout_mux_bank),
    .read_data      (readout_read_data),
    .dec_valid      (dec_valid),
    .dec_last       (dec_last),
    .dec_data       (dec_data),
    .dec_ready      (dec_ready)
  );

  // Banks
  harq_banks u_banks (
    .clk                 (clk),
    .scan_en             (scan_en),
    .combine_read_bank   (combine_read_bank),
    .combine_read_word   (combine_read_word),
    .combine_mux_valid   (combine_mux_valid),
    .combine_mux_bank    (combine_mux_bank),
    .combine_read_data   (combine_read_data),
    .combine_write_bank  (combine_write_bank),
    .combine_write_word  (combine_write_word),
    .combine_write_data  (combine_write_data),
    .fetch_valid         (fetch_valid),
    .fetch_bank          (fetch_bank),
    .fetch_row           (fetch_row),
    .readout_mux_valid   (readout_mux_valid),
    .readout_mux_bank    (readout_mux_bank),
    .readout_read_data   (readout_read_data),
    .clear_request       (clear_request),
    .clear_row           (clear_row),
    .clear_grant         (clear_grant)
  );

endmodule
