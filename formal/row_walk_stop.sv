// harq_row_walk of row 1 against its copy with below_stop[3] held at 0 in the next-word arm
module row_walk_stop_miter (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic [4:0]      qm_select,
  input  logic            has_filler,
  input  logic [10:0]     base,
  input  logic [14:0]     filler_start,
  input  logic [14:0]     ncb,
  input  logic [10:0]     jump_word,
  input  logic [4:0]      jump_room,
  input  logic            jump_same_word,
  input  logic [14:0]     run_after_jump,
  input  logic            run_after_jump_long,
  input  logic [14:0]     run_from_zero,
  input  logic            run_from_zero_long,
  input  logic [10:0]     filler_end_word,
  input  logic [10:0]     buffer_end_word,
  input  logic            start,
  input  logic [14:0]     start_position,
  input  logic            setup,
  input  logic [2:0]      count_phase,
  input  logic [3:0]      count_llrs,
  input  logic            plan_load,
  input  logic            plan_end,
  input  logic            beat_done,
  input  logic            go,
  input  logic [1:0]      step_op,
  input  logic            step_tag,
  input  logic [7:0][7:0] beat_value,
  input  logic [7:0]      beat_erased,
  input  logic            grant
);

  typedef struct packed {
    logic             row_fits;
    logic             step_flush;
    logic             staged_valid;
    logic [10:0]      staged_word;
    logic [15:0]      staged_slot_valid;
    logic [15:0]      staged_slot_erased;
    logic [15:0][7:0] staged_value;
    logic [1:0]       staged_op;
    logic             staged_tag;
  } outputs_t;

  outputs_t original_out;
  outputs_t mutant_out;

  harq_row_walk #(
    .ROW (1)
  ) original (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .qm_select           (qm_select),
    .has_filler          (has_filler),
    .base                (base),
    .filler_start        (filler_start),
    .ncb                 (ncb),
    .jump_word           (jump_word),
    .jump_room           (jump_room),
    .jump_same_word      (jump_same_word),
    .run_after_jump      (run_after_jump),
    .run_after_jump_long (run_after_jump_long),
    .run_from_zero       (run_from_zero),
    .run_from_zero_long  (run_from_zero_long),
    .filler_end_word     (filler_end_word),
    .buffer_end_word     (buffer_end_word),
    .start               (start),
    .start_position      (start_position),
    .setup               (setup),
    .count_phase         (count_phase),
    .count_llrs          (count_llrs),
    .plan_load           (plan_load),
    .plan_end            (plan_end),
    .beat_done           (beat_done),
    .row_fits            (original_out.row_fits),
    .go                  (go),
    .step_op             (step_op),
    .step_tag            (step_tag),
    .beat_value          (beat_value),
    .beat_erased         (beat_erased),
    .step_flush          (original_out.step_flush),
    .grant               (grant),
    .staged_valid        (original_out.staged_valid),
    .staged_word         (original_out.staged_word),
    .staged_slot_valid   (original_out.staged_slot_valid),
    .staged_slot_erased  (original_out.staged_slot_erased),
    .staged_value        (original_out.staged_value),
    .staged_op           (original_out.staged_op),
    .staged_tag          (original_out.staged_tag)
  );

  harq_row_walk_mutant #(
    .ROW (1)
  ) mutant (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .qm_select           (qm_select),
    .has_filler          (has_filler),
    .base                (base),
    .filler_start        (filler_start),
    .ncb                 (ncb),
    .jump_word           (jump_word),
    .jump_room           (jump_room),
    .jump_same_word      (jump_same_word),
    .run_after_jump      (run_after_jump),
    .run_after_jump_long (run_after_jump_long),
    .run_from_zero       (run_from_zero),
    .run_from_zero_long  (run_from_zero_long),
    .filler_end_word     (filler_end_word),
    .buffer_end_word     (buffer_end_word),
    .start               (start),
    .start_position      (start_position),
    .setup               (setup),
    .count_phase         (count_phase),
    .count_llrs          (count_llrs),
    .plan_load           (plan_load),
    .plan_end            (plan_end),
    .beat_done           (beat_done),
    .row_fits            (mutant_out.row_fits),
    .go                  (go),
    .step_op             (step_op),
    .step_tag            (step_tag),
    .beat_value          (beat_value),
    .beat_erased         (beat_erased),
    .step_flush          (mutant_out.step_flush),
    .grant               (grant),
    .staged_valid        (mutant_out.staged_valid),
    .staged_word         (mutant_out.staged_word),
    .staged_slot_valid   (mutant_out.staged_slot_valid),
    .staged_slot_erased  (mutant_out.staged_slot_erased),
    .staged_value        (mutant_out.staged_value),
    .staged_op           (mutant_out.staged_op),
    .staged_tag          (mutant_out.staged_tag)
  );

  // Same start state
  // Both copies power up with the same arbitrary contents. The first cycle is a reset cycle after
  // the first one, so the front's reset registers are clear and it sends no start, setup, plan or step.
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) begin
      assume (!rst_n);
      assume (!start && !setup && !plan_load && !go);
      assume (original.word_room == mutant.word_room);
      assume (original.word == mutant.word);
      assume (original.run_left == mutant.run_left);
      assume (original.run_long == mutant.run_long);
      assume (original.before_filler == mutant.before_filler);
      assume (original.pending_flush == mutant.pending_flush);
      assume (original.last_move == mutant.last_move);
      assume (original.gather_open == mutant.gather_open);
      assume (original.beat_left == mutant.beat_left);
      assume (original.llr_index == mutant.llr_index);
      assume (original.plan_first == mutant.plan_first);
      assume (original.plan_stop == mutant.plan_stop);
      assume (original.plan_origin == mutant.plan_origin);
      assume (original.plan_new_word == mutant.plan_new_word);
      assume (original.plan_flush == mutant.plan_flush);
      assume (original.plan_flush_word == mutant.plan_flush_word);
      assume (original.gather_valid == mutant.gather_valid);
      assume (original.staged_raw == mutant.staged_raw);
      assume (original.staged_slot_erased == mutant.staged_slot_erased);
      assume (original.staged_slot_valid == mutant.staged_slot_valid);
      assume (original.staged_word == mutant.staged_word);
      assume (original.staged_op == mutant.staged_op);
      assume (original.staged_tag == mutant.staged_tag);
      assume (original.staged_valid == mutant.staged_valid);
    end
  end

  for (genvar s = 0; s < 16; s++) begin : g_slot
    always_comb begin
      if (first) begin
        assume (original.g_slot[s].value == mutant.g_slot[s].value);
        assume (original.g_slot[s].erased == mutant.g_slot[s].erased);
      end
    end
  end

  // Functional mode
  // scan_en is 1 only in scan shift, where it opens every clock gate.
  always_comb begin
    assume (!scan_en);
  end

  // Qm code and beat length from the front
  // The front's codeblock register holds one of the five one-hot codes of its Qm decode, which sends
  // any other Qm to Qm = 1. It is loaded at a start and has no reset, so it holds a code from the
  // cycle after the first start on. beat_llrs gives at most 8 LLRs.
  logic command_loaded = 1'b0;

  always_ff @(posedge clk) begin
    if (start) begin
      command_loaded <= 1'b1;
    end
  end

  always_comb begin
    if (command_loaded) begin
      assume (qm_select inside {5'b00001, 5'b00010, 5'b00100, 5'b01000, 5'b10000});
    end
    assume (count_llrs <= 4'd8);
  end

  // Planner order of the front
  // setup is the cycle after a start taken out of reset. A plan follows a setup after the last
  // reset and never meets a start or a setup, and a step runs only on a plan loaded after the last
  // reset, since step_valid is cleared by reset and set only by plan_load.
  logic setup_due;
  logic walk_set;
  logic planned;

  always_ff @(posedge clk) begin
    setup_due <= start && rst_n;
    if (!rst_n) begin
      walk_set <= 1'b0;
      planned  <= 1'b0;
    end else begin
      if (setup) begin
        walk_set <= 1'b1;
      end
      if (plan_load) begin
        planned <= 1'b1;
      end
    end
  end

  always_comb begin
    if (!first) begin
      assume (setup == setup_due);
    end
    if (plan_load) begin
      assume (walk_set && !start && !setup);
    end
    if (go) begin
      assume (planned);
    end
  end

  // Every output in every cycle
  always_comb begin
    assert (original_out == mutant_out);
  end

endmodule
