// Front of a lane: beat buffer, deinterleaver rows and issue arbiter
//
// Beats wait in an eight-entry buffer, and the eight rows place the head beat
// in steps of one cycle. Each step is planned one cycle ahead, and it runs only
// when every row that flushes in it has a free staged word, so all rows move
// together. After the last beat one more step flushes the partly filled gather
// words. The arbiter sends one staged word a cycle to the combine pipeline,
// oldest first.
//
// A command is only stored in its start cycle, and the rows set up their walks
// in the next one, so no arithmetic hangs on the command's arrival. To hide
// that cycle, start_ready rises as soon as the end flush step is planned.
module harq_lane_front
  import harq_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             beat_valid,
  input  logic [55:0]      beat_data,
  output logic             beat_credit,

  input  logic             start,
  input  lane_cmd_t        command,
  output logic             start_ready,

  output logic             issue_valid,
  output logic [10:0]      issue_word,
  output logic [15:0]      issue_slot_valid,
  output logic [15:0]      issue_slot_erased,
  output logic [15:0][7:0] issue_value,
  output logic [1:0]       issue_op,
  output logic             issue_last,
  input  logic [7:0]       bank_free
);

  typedef enum logic [1:0] {
    PLAN_IDLE,
    PLAN_SETUP,
    PLAN_RUN,
    PLAN_END
  } plan_state_t;

  // LLRs in the next beat, given those left
  function automatic logic [3:0] beat_llrs(input logic [16:0] llrs, input logic restore_beat);
    logic [3:0] per_beat;
    per_beat = restore_beat ? 4'd7 : 4'd8;
    return ((llrs[16:4] != '0) || (llrs[3:0] >= per_beat)) ? per_beat : llrs[3:0];
  endfunction

  // Command decode
  logic [4:0] command_qm_select;
  logic       command_restore;
  logic [1:0] command_op;
  logic       command_has_filler;

  always_comb begin
    unique case (command.qm)
      4'd2:    command_qm_select = 5'b00010;
      4'd4:    command_qm_select = 5'b00100;
      4'd6:    command_qm_select = 5'b01000;
      4'd8:    command_qm_select = 5'b10000;
      default: command_qm_select = 5'b00001;
    endcase
  end

  always_comb begin
    unique case (command.kind)
      KIND_NEW_DATA: command_op = command.clear_first ? 2'd0 : 2'd1;
      KIND_RESTORE:  command_op = 2'd2;
      default:       command_op = 2'd0;
    endcase
  end

  assign command_restore    = (command.kind == KIND_RESTORE);
  assign command_has_filler = (command.filler_count != '0);

  // Codeblock registers
  logic [4:0]  qm_select;
  logic        restore;
  logic [1:0]  op;
  logic        has_filler;
  logic [10:0] base;
  logic [14:0] ncb;
  logic [14:0] filler_start;
  logic [14:0] filler_count;
  logic        command_clock;

  harq_clock_gate u_command_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (command_clock)
  );

  always_ff @(posedge command_clock) begin
    qm_select    <= command_qm_select;
    restore      <= command_restore;
    op           <= command_op;
    has_filler   <= command_has_filler;
    base         <= command.base;
    ncb          <= command.ncb;
    filler_start <= command.filler_start;
    filler_count <= command.filler_count;
  end

  // Filler jump and wrap targets
  // The two sums are registered in the setup cycle, and the rest follows from
  // registers with a full cycle to settle.
  logic        setup;
  logic [14:0] jump_position;
  logic [14:0] run_after_jump;
  logic        setup_clock;

  harq_clock_gate u_setup_gate (
    .clk         (clk),
    .enable      (setup),
    .test_enable (scan_en),
    .gated_clk   (setup_clock)
  );

  always_ff @(posedge setup_clock) begin
    jump_position  <= filler_start + filler_count;
    run_after_jump <= ncb - filler_start - filler_count;
  end

  logic [10:0] filler_end_offset;
  logic [10:0] buffer_end_offset;
  logic [10:0] jump_word;
  logic [4:0]  jump_room;
  logic        jump_same_word;
  logic        run_after_jump_long;
  logic [14:0] run_from_zero;
  logic        run_from_zero_long;
  logic [10:0] filler_end_word;
  logic [10:0] buffer_end_word;

  assign filler_end_offset   = 11'((filler_start - 15'd1) >> 4);
  assign buffer_end_offset   = 11'((ncb - 15'd1) >> 4);
  assign jump_word           = base + jump_position[14:4];
  assign jump_room           = 5'd16 - {1'b0, jump_position[3:0]};
  assign jump_same_word      = (jump_position[14:4] == filler_end_offset);
  assign run_after_jump_long = (run_after_jump[14:4] != '0) || (run_after_jump[3:0] > 4'd8);
  assign run_from_zero       = has_filler ? filler_start : ncb;
  assign run_from_zero_long  = (run_from_zero[14:4] != '0) || (run_from_zero[3:0] > 4'd8);
  assign filler_end_word     = base + filler_end_offset;
  assign buffer_end_word     = base + buffer_end_offset;

  // Codeblock state and staged word tags
  // A codeblock may start while the previous one's end flush step and staged
  // words wait, so each step and word carries a one-bit codeblock tag. A third
  // codeblock waits until the words of the first are gone, to keep the tag
  // unambiguous.
  logic       idle;
  logic       current_tag;
  logic [1:0] tag_ended;
  logic       go;
  logic       plan_load;
  logic       plan_end;
  logic       step_end_flush;
  logic       step_tag;
  logic [7:0] staged_valid;
  logic [7:0] staged_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle        <= 1'b1;
      current_tag <= 1'b0;
    end else if (start) begin
      idle        <= 1'b0;
      current_tag <= !current_tag;
    end else if (plan_load && plan_end) begin
      idle <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_ended <= 2'b11;
    end else begin
      if (start) begin
        tag_ended[!current_tag] <= 1'b0;
      end
      if (go && step_end_flush) begin
        tag_ended[step_tag] <= 1'b1;
      end
    end
  end

  assign start_ready = idle && ((staged_valid & (staged_tag ^ {8{current_tag}})) == '0);

  // Beat buffer
  logic [55:0] buffer_head;
  logic        buffer_empty;
  logic        buffer_full;
  logic [3:0]  buffer_count;
  logic        beat_pop;

  harq_fifo #(
    .WIDTH (56),
    .DEPTH (8)
  ) u_beat_buffer (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (beat_valid),
    .push_data (beat_data),
    .pop       (beat_pop),
    .head      (buffer_head),
    .empty     (buffer_empty),
    .full      (buffer_full),
    .count     (buffer_count)
  );

  // Head beat
  // The rows place the beat at the head of the buffer, unpacked by the running
  // codeblock's kind, and it leaves the buffer with its last step.
  logic            step_valid;
  logic            step_last_beat;
  logic [7:0][7:0] beat_value;
  logic [7:0]      beat_erased;

  assign beat_pop = go && step_last_beat;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      if (restore && k < 7) begin
        beat_value[k] = buffer_head[8*k +: 8];
      end else begin
        beat_value[k] = 8'(signed'(buffer_head[6*k +: 6]));
      end
      beat_erased[k] = !restore && buffer_head[48+k];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_credit <= 1'b0;
    end else begin
      beat_credit <= beat_pop;
    end
  end

  // Planner
  // The setup cycle after start loads the first beat's shares like a beat change.
  plan_state_t plan_state;
  logic [16:0] llrs_left;
  logic [2:0]  beat_phase;
  logic [2:0]  next_phase;
  logic [3:0]  next_llrs;
  logic [7:0]  row_fits;
  logic        beat_done;

  assign next_phase = (beat_phase == 3'd4) ? 3'd0 : beat_phase + 3'd2;
  assign next_llrs  = beat_llrs(llrs_left, restore);
  assign beat_done  = (row_fits == '1);
  assign setup      = (plan_state == PLAN_SETUP);
  assign plan_load  = ((plan_state == PLAN_RUN) || (plan_state == PLAN_END)) && (!step_valid || go);
  assign plan_end   = (plan_state == PLAN_END);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      plan_state <= PLAN_IDLE;
    end else if (start) begin
      plan_state <= PLAN_SETUP;
    end else if (setup) begin
      plan_state <= PLAN_RUN;
    end else if (plan_load) begin
      if (plan_end) begin
        plan_state <= PLAN_IDLE;
      end else if (beat_done && (llrs_left == '0)) begin
        plan_state <= PLAN_END;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      llrs_left  <= command.e;
      beat_phase <= 3'd4;
    end else if (setup || (plan_load && !plan_end && beat_done)) begin
      llrs_left  <= llrs_left - 17'(next_llrs);
      beat_phase <= next_phase;
    end
  end

  // Step
  logic [7:0] step_flush;
  logic [1:0] step_op;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_valid     <= 1'b0;
      step_last_beat <= 1'b0;
      step_end_flush <= 1'b0;
    end else if (plan_load) begin
      step_valid     <= 1'b1;
      step_last_beat <= beat_done && !plan_end;
      step_end_flush <= plan_end;
    end else if (go) begin
      step_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (plan_load) begin
      step_op  <= op;
      step_tag <= current_tag;
    end
  end

  assign go = step_valid && (step_end_flush || !buffer_empty) && ((step_flush & staged_valid) == '0);

  // Rows
  logic [7:0]             grant;
  logic [7:0][10:0]       staged_word;
  logic [7:0][15:0]       staged_slot_valid;
  logic [7:0][15:0]       staged_slot_erased;
  logic [7:0][15:0][7:0]  staged_value;
  logic [7:0][1:0]        staged_op;

  for (genvar r = 0; r < 8; r++) begin : g_row
    harq_row_walk #(
      .ROW (r)
    ) u_row (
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
      .start_position      (command.row_start[r]),
      .setup               (setup),
      .count_phase         (next_phase),
      .count_llrs          (next_llrs),
      .plan_load           (plan_load),
      .plan_end            (plan_end),
      .beat_done           (beat_done),
      .row_fits            (row_fits[r]),
      .go                  (go),
      .step_op             (step_op),
      .step_tag            (step_tag),
      .beat_value          (beat_value),
      .beat_erased         (beat_erased),
      .step_flush          (step_flush[r]),
      .grant               (grant[r]),
      .staged_valid        (staged_valid[r]),
      .staged_word         (staged_word[r]),
      .staged_slot_valid   (staged_slot_valid[r]),
      .staged_slot_erased  (staged_slot_erased[r]),
      .staged_value        (staged_value[r]),
      .staged_op           (staged_op[r]),
      .staged_tag          (staged_tag[r])
    );
  end

  // Arbiter
  logic [7:0][2:0] staged_bank;

  for (genvar r = 0; r < 8; r++) begin : g_bank
    assign staged_bank[r] = staged_word[r][2:0];
  end

  // Codeblocks in order
  // While a word of the previous codeblock waits for its bank, the next
  // codeblock's words hold back, so that the request with issue_last closes
  // its codeblock and the back's counts stay per codeblock.
  logic [7:0] staged_older;
  logic [7:0] staged_eligible;

  assign staged_older    = staged_valid & (staged_tag ^ {8{current_tag}});
  assign staged_eligible = (staged_older != '0) ? staged_older : staged_valid;

  harq_issue_arbiter u_arbiter (
    .clk          (clk),
    .rst_n        (rst_n),
    .staged_valid (staged_eligible),
    .staged_bank  (staged_bank),
    .flushed      (go ? step_flush : 8'd0),
    .bank_free    (bank_free),
    .grant        (grant)
  );

  // Final request of a codeblock
  // A word is the last when its codeblock's end flush step has run and no
  // other staged word carries its tag.
  logic [7:0] staged_last;

  always_comb begin
    for (int r = 0; r < 8; r++) begin
      staged_last[r] = tag_ended[staged_tag[r]];
      for (int other = 0; other < 8; other++) begin
        if (other != r && staged_valid[other] && (staged_tag[other] == staged_tag[r])) begin
          staged_last[r] = 1'b0;
        end
      end
    end
  end

  // Issue
  always_comb begin
    issue_word        = '0;
    issue_slot_valid  = '0;
    issue_slot_erased = '0;
    issue_value       = '0;
    issue_op          = '0;
    issue_last        = 1'b0;
    for (int r = 0; r < 8; r++) begin
      issue_word        = issue_word | ({11{grant[r]}} & staged_word[r]);
      issue_slot_valid  = issue_slot_valid | ({16{grant[r]}} & staged_slot_valid[r]);
      issue_slot_erased = issue_slot_erased | ({16{grant[r]}} & staged_slot_erased[r]);
      issue_value       = issue_value | ({128{grant[r]}} & staged_value[r]);
      issue_op          = issue_op | ({2{grant[r]}} & staged_op[r]);
      issue_last        = issue_last | (grant[r] && staged_last[r]);
    end
  end

  assign issue_valid = (grant != '0);

endmodule
