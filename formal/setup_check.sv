// harq_setup against its copy that takes the rule terms in every state, not only in S_CHECK
module setup_check_miter
  import harq_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic [3:0] lane_enable,
  input  logic       desc_valid,
  input  desc_t      desc,
  input  logic       order_ready,
  input  logic [3:0] cmd_credit
);

  typedef struct packed {
    logic                      desc_pop;
    logic                      order_push;
    logic                      order_error;
    logic [2:0]                order_lane;
    logic [1:0]                order_kind;
    logic [14:0]               order_beats;
    logic [3:0]                cmd_valid;
    logic [3:0][LANE_CMD_W-1:0] cmd_data;
    logic [3:0]                lane_pending;
    logic                      busy;
  } outputs_t;

  outputs_t original_out;
  outputs_t mutant_out;

  harq_setup #(
    .LANES (4)
  ) original (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .lane_enable  (lane_enable),
    .desc_valid   (desc_valid),
    .desc         (desc),
    .desc_pop     (original_out.desc_pop),
    .order_push   (original_out.order_push),
    .order_error  (original_out.order_error),
    .order_lane   (original_out.order_lane),
    .order_kind   (original_out.order_kind),
    .order_beats  (original_out.order_beats),
    .order_ready  (order_ready),
    .cmd_valid    (original_out.cmd_valid),
    .cmd_data     (original_out.cmd_data),
    .cmd_credit   (cmd_credit),
    .lane_pending (original_out.lane_pending),
    .busy         (original_out.busy)
  );

  harq_setup_mutant #(
    .LANES (4)
  ) mutant (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .lane_enable  (lane_enable),
    .desc_valid   (desc_valid),
    .desc         (desc),
    .desc_pop     (mutant_out.desc_pop),
    .order_push   (mutant_out.order_push),
    .order_error  (mutant_out.order_error),
    .order_lane   (mutant_out.order_lane),
    .order_kind   (mutant_out.order_kind),
    .order_beats  (mutant_out.order_beats),
    .order_ready  (order_ready),
    .cmd_valid    (mutant_out.cmd_valid),
    .cmd_data     (mutant_out.cmd_data),
    .cmd_credit   (cmd_credit),
    .lane_pending (mutant_out.lane_pending),
    .busy         (mutant_out.busy)
  );

  // Same start state
  // Both copies power up with the same arbitrary contents, and the first cycle is a reset cycle.
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) begin
      assume (!rst_n);
      assume (original.state == mutant.state);
      assume (original.lane == mutant.lane);
      assume (original.kind == mutant.kind);
      assume (original.rv == mutant.rv);
      assume (original.qm == mutant.qm);
      assume (original.bg2 == mutant.bg2);
      assume (original.zc == mutant.zc);
      assume (original.ncb == mutant.ncb);
      assume (original.filler_start == mutant.filler_start);
      assume (original.filler_count == mutant.filler_count);
      assume (original.e == mutant.e);
      assume (original.base == mutant.base);
      assume (original.nprime == mutant.nprime);
      assume (original.filler_end == mutant.filler_end);
      assume (original.common_ok == mutant.common_ok);
      assume (original.compute_ok == mutant.compute_ok);
      assume (original.beats_combine == mutant.beats_combine);
      assume (original.denominator == mutant.denominator);
      assume (original.numerator == mutant.numerator);
      assume (original.reject == mutant.reject);
      assume (original.clear_first == mutant.clear_first);
      assume (original.beats == mutant.beats);
      assume (original.row_len == mutant.row_len);
      assume (original.row_start == mutant.row_start);
      assume (original.index == mutant.index);
      assume (original.wrap_step == mutant.wrap_step);
      assume (original.row == mutant.row);
      assume (original.div_remainder == mutant.div_remainder);
      assume (original.div_bits == mutant.div_bits);
      assume (original.div_divisor == mutant.div_divisor);
      assume (original.div_count == mutant.div_count);
      assume (original.mul_count == mutant.mul_count);
      assume (original.mul_acc == mutant.mul_acc);
      assume (original.mul_operand == mutant.mul_operand);
      assume (original.mul_bits == mutant.mul_bits);
      assume (original.credit == mutant.credit);
      assume (original.cmd_credit_q == mutant.cmd_credit_q);
      assume (original.cmd_valid == mutant.cmd_valid);
    end
  end

  for (genvar n = 0; n < 4; n++) begin : g_lane
    always_comb begin
      if (first) begin
        assume (original.g_lane[n].pin_data == mutant.g_lane[n].pin_data);
      end
    end
  end

  // Functional mode
  // scan_en is 1 only in scan shift, where it opens every clock gate. test_mode, which is also 0
  // in functional use, does not reach this unit.
`ifndef FREE_SCAN
  always_comb begin
    assume (!scan_en);
  end
`endif

  // Every output in every cycle
  always_comb begin
    assert (original_out == mutant_out);
  end

`ifndef FREE_SCAN
  // Lemmas for the induction
  // The copies differ only in the rule terms. The descriptor registers change only when a
  // descriptor is taken, in S_IDLE or S_ISSUE, so from S_RULES to S_ISSUE the mutant's terms equal
  // the ones that the original took in S_CHECK. common_ok also reads lane_enable, so it is equal
  // only in S_RULES, the one state that reads it.
  localparam logic [3:0] IDLE  = 4'd0;
  localparam logic [3:0] CHECK = 4'd1;
  localparam logic [3:0] RULES = 4'd2;

  always_comb begin
    if (!first) begin
      assert (original.state == mutant.state);
      assert (original.lane == mutant.lane);
      assert (original.kind == mutant.kind);
      assert (original.rv == mutant.rv);
      assert (original.qm == mutant.qm);
      assert (original.bg2 == mutant.bg2);
      assert (original.zc == mutant.zc);
      assert (original.ncb == mutant.ncb);
      assert (original.filler_start == mutant.filler_start);
      assert (original.filler_count == mutant.filler_count);
      assert (original.e == mutant.e);
      assert (original.base == mutant.base);
      assert (original.reject == mutant.reject);
      assert (original.clear_first == mutant.clear_first);
      assert (original.beats == mutant.beats);
      assert (original.row_len == mutant.row_len);
      assert (original.row_start == mutant.row_start);
      assert (original.index == mutant.index);
      assert (original.wrap_step == mutant.wrap_step);
      assert (original.row == mutant.row);
      assert (original.div_remainder == mutant.div_remainder);
      assert (original.div_bits == mutant.div_bits);
      assert (original.div_divisor == mutant.div_divisor);
      assert (original.div_count == mutant.div_count);
      assert (original.mul_count == mutant.mul_count);
      assert (original.mul_acc == mutant.mul_acc);
      assert (original.mul_operand == mutant.mul_operand);
      assert (original.mul_bits == mutant.mul_bits);
      assert (original.credit == mutant.credit);
      assert (original.cmd_credit_q == mutant.cmd_credit_q);
      if (original.state != IDLE && original.state != CHECK) begin
        assert (original.nprime == mutant.nprime);
        assert (original.filler_end == mutant.filler_end);
        assert (original.compute_ok == mutant.compute_ok);
        assert (original.beats_combine == mutant.beats_combine);
        assert (original.denominator == mutant.denominator);
        assert (original.numerator == mutant.numerator);
      end
      if (original.state == RULES) begin
        assert (original.common_ok == mutant.common_ok);
      end
    end
  end

  for (genvar n = 0; n < 4; n++) begin : g_lemma
    always_comb begin
      if (!first) begin
        assert (original.g_lane[n].pin_data == mutant.g_lane[n].pin_data);
      end
    end
  end
`endif

endmodule
