// One deinterleaver row: its position walk, gather word and staged word
//
// The walk registers describe the row just before the next step to plan, and
// the plan registers hold the step that runs when the front raises go. A plan
// gives the slots the step writes, the beat LLR that would land in slot 0 (the
// others follow at a stride of Qm), and whether the gather word is flushed
// before the first LLR or part way through. The walk keeps the slots left in
// the word and the positions left before the next filler jump or wrap, with a
// registered flag for more than eight, so the step limits come straight from
// registers.
module harq_row_walk #(
  parameter int ROW = 0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // Codeblock constants
  input  logic [4:0]       qm_select,
  input  logic             has_filler,
  input  logic [10:0]      base,
  input  logic [14:0]      filler_start,
  input  logic [14:0]      ncb,
  input  logic [10:0]      jump_word,
  input  logic [4:0]       jump_room,
  input  logic             jump_same_word,
  input  logic [14:0]      run_after_jump,
  input  logic             run_after_jump_long,
  input  logic [14:0]      run_from_zero,
  input  logic             run_from_zero_long,
  input  logic [10:0]      filler_end_word,
  input  logic [10:0]      buffer_end_word,

  // Codeblock start: the row start is stored at start and the walk set up in the next cycle
  input  logic             start,
  input  logic [14:0]      start_position,
  input  logic             setup,

  // Beat that the next plan starts
  input  logic [2:0]       count_phase,
  input  logic [3:0]       count_llrs,

  // Planning
  input  logic             plan_load,
  input  logic             plan_end,
  input  logic             beat_done,
  output logic             row_fits,

  // Step
  input  logic             go,
  input  logic [1:0]       step_op,
  input  logic             step_tag,
  input  logic [7:0][7:0]  beat_value,
  input  logic [7:0]       beat_erased,
  output logic             step_flush,

  // Staged word
  input  logic             grant,
  output logic             staged_valid,
  output logic [10:0]      staged_word,
  output logic [15:0]      staged_slot_valid,
  output logic [15:0]      staged_slot_erased,
  output logic [15:0][7:0] staged_value,
  output logic [1:0]       staged_op,
  output logic             staged_tag
);

  // Row 0 also carries the 8-bit restore values, and rows 6 and 7 take at most
  // one LLR a beat, so they never flush part way through a step.
  localparam int VALUE_WIDTH = (ROW == 0) ? 8 : 6;
  localparam bit SPLIT_FLUSH = (ROW < 6);

  typedef enum logic [1:0] {
    MOVE_STEP,
    MOVE_JUMP,
    MOVE_WRAP
  } move_t;

  // First beat LLR index of this row for Qm = 6
  function automatic logic [2:0] first_of_six(input logic [2:0] phase);
    logic [3:0] index;
    index = 4'(ROW) + 4'd6 - {1'b0, phase};
    return (index >= 4'd6) ? 3'(index - 4'd6) : index[2:0];
  endfunction

  // LLRs of the row in a beat of the given length
  function automatic logic [3:0] row_share(input logic [4:0] qm, input logic [2:0] phase, input logic [3:0] llrs);
    logic [2:0] first;
    first = first_of_six(phase);
    unique case (1'b1)
      qm[0]: return (ROW == 0) ? llrs : 4'd0;
      qm[1]: return (ROW == 0) ? (llrs + 4'd1) >> 1 : (ROW == 1) ? llrs >> 1 : 4'd0;
      qm[2]: return (ROW < 4) ? 4'(llrs > 4'(ROW)) + 4'(llrs > 4'(ROW + 4)) : 4'd0;
      qm[3]: return (ROW < 6) ? 4'(llrs > {1'b0, first}) + 4'(llrs > {1'b0, first} + 4'd6) : 4'd0;
      qm[4]: return 4'(llrs > 4'(ROW));
      default: return 4'd0;
    endcase
  endfunction

  // Qm times a count, modulo 8
  function automatic logic [2:0] stride(input logic [3:0] qm, input logic [2:0] count);
    unique case (1'b1)
      qm[0]: return count;
      qm[1]: return {count[1:0], 1'b0};
      qm[2]: return {count[0], 2'b00};
      qm[3]: return 3'd0 - {count[1:0], 1'b0};
      default: return 3'd0;
    endcase
  endfunction

  // Beat LLRs that can reach this row
  function automatic logic [2:0] source(input logic [2:0] index);
    if (ROW == 0) begin
      return index;
    end else if (ROW >= 6) begin
      return 3'(ROW);
    end else begin
      return {index[2:1], 1'(ROW % 2)};
    end
  endfunction

  // Walk registers
  logic [4:0]  word_room;
  logic [10:0] word;
  logic [14:0] run_left;
  logic        run_long;
  logic        before_filler;
  logic        pending_flush;
  move_t       last_move;
  logic        gather_open;
  logic [3:0]  beat_left;
  logic [2:0]  llr_index;

  // Plan registers
  logic [3:0]  plan_first;
  logic [4:0]  plan_stop;
  logic [2:0]  plan_origin;
  logic        plan_new_word;
  logic        plan_flush;
  logic [10:0] plan_flush_word;

  // Row's share of a beat
  logic [3:0] new_count;
  logic [2:0] new_first;

  assign new_count = row_share(qm_select, count_phase, count_llrs);
  assign new_first = qm_select[3] ? first_of_six(count_phase) : 3'(ROW);

  // LLRs placed in the next step
  // The three limits are compared in parallel: LLRs left in the beat, positions
  // left in the run, and slots left in the word when the gather word is flushed first.
  logic [3:0]  run_limit;
  logic [4:0]  word_limit;
  logic        left_in_run;
  logic        left_in_word;
  logic        run_in_word;
  logic [3:0]  count;
  logic        place;
  logic        ends_run;
  logic        fills_word;
  logic        next_word;
  logic        crosses;
  logic        flushes;
  logic [4:0]  room_left;
  logic [4:0]  run_low;
  logic [10:0] run_high_less;
  logic [14:0] run_next;
  logic        run_long_next;

  assign run_limit     = run_long ? 4'd8 : run_left[3:0];
  assign word_limit    = pending_flush ? word_room : 5'd16;
  assign left_in_run   = beat_left <= run_limit;
  assign left_in_word  = {1'b0, beat_left} <= word_limit;
  assign run_in_word   = {1'b0, run_limit} <= word_limit;
  assign row_fits      = left_in_run && left_in_word;
  assign count         = row_fits ? beat_left : (run_in_word ? run_limit : word_limit[3:0]);
  assign place         = (count != 4'd0);
  assign ends_run      = !run_long && (run_limit <= beat_left) && run_in_word;
  assign fills_word    = ({1'b0, count} == word_room);
  assign next_word     = ({1'b0, count} >= word_room);
  assign crosses       = !pending_flush && ({1'b0, count} > word_room);
  assign flushes       = (pending_flush && place) || crosses;
  assign room_left     = word_room - {1'b0, count};
  assign run_low       = {1'b0, run_left[3:0]} - {1'b0, count};
  assign run_high_less = run_left[14:4] - 11'd1;
  assign run_next      = {run_low[4] ? run_high_less : run_left[14:4], run_low[3:0]};
  assign run_long_next = (run_left[14:5] != '0) || (run_left[4:0] > {1'b0, count} + 5'd8);

  // Slot of the next position, and the word that a flush sends
  logic [3:0]  slot;
  logic [4:0]  slot_sum;
  logic [10:0] gather_word;

  assign slot     = 4'(5'd16 - word_room);
  assign slot_sum = {1'b0, slot} + {1'b0, count};

  always_comb begin
    if (!pending_flush) begin
      gather_word = word;
    end else if (last_move == MOVE_JUMP) begin
      gather_word = filler_end_word;
    end else if (last_move == MOVE_WRAP) begin
      gather_word = buffer_end_word;
    end else begin
      gather_word = word - 11'd1;
    end
  end

  // Setup of the walk from the stored row start
  logic [15:0] filler_distance;
  logic [14:0] buffer_distance;
  logic        setup_before_filler;
  logic [14:0] setup_run;
  logic        setup_run_long;

  assign filler_distance     = {1'b0, filler_start} - {1'b0, run_left};
  assign buffer_distance     = ncb - run_left;
  assign setup_before_filler = has_filler && !filler_distance[15];
  assign setup_run           = setup_before_filler ? filler_distance[14:0] : buffer_distance;
  assign setup_run_long      = setup_before_filler ? ((filler_distance[14:4] != '0) || (filler_distance[3:0] > 4'd8))
                                                   : ((buffer_distance[14:4] != '0) || (buffer_distance[3:0] > 4'd8));

  // Walk registers
  logic walk_clock;

  harq_clock_gate u_walk_gate (
    .clk         (clk),
    .enable      (start || setup || plan_load),
    .test_enable (scan_en),
    .gated_clk   (walk_clock)
  );

  always_ff @(posedge walk_clock) begin
    if (start) begin
      word_room <= 5'd16 - {1'b0, start_position[3:0]};
      word      <= start_position[14:4];
      run_left  <= start_position;
    end else if (setup) begin
      word          <= base + word;
      run_left      <= setup_run;
      run_long      <= setup_run_long;
      before_filler <= setup_before_filler;
      pending_flush <= 1'b0;
      last_move     <= MOVE_STEP;
      gather_open   <= 1'b0;
      beat_left     <= new_count;
      llr_index     <= new_first;
    end else if (plan_end) begin
      gather_open <= 1'b0;
    end else begin
      if (place) begin
        gather_open <= 1'b1;
        if (ends_run && before_filler) begin
          word_room     <= jump_room;
          word          <= jump_word;
          run_left      <= run_after_jump;
          run_long      <= run_after_jump_long;
          before_filler <= 1'b0;
          pending_flush <= !jump_same_word;
          last_move     <= MOVE_JUMP;
        end else if (ends_run) begin
          // A wrap always flushes, since with Ncb = 16 both ends of the buffer share a word.
          word_room     <= 5'd16;
          word          <= base;
          run_left      <= run_from_zero;
          run_long      <= run_from_zero_long;
          before_filler <= has_filler;
          pending_flush <= 1'b1;
          last_move     <= MOVE_WRAP;
        end else begin
          word_room     <= next_word ? room_left + 5'd16 : room_left;
          run_left      <= run_next;
          run_long      <= run_long_next;
          pending_flush <= fills_word;
          last_move     <= MOVE_STEP;
          if (next_word) begin
            word <= word + 11'd1;
          end
        end
      end
      if (beat_done) begin
        beat_left <= new_count;
        llr_index <= new_first;
      end else begin
        beat_left <= beat_left - count;
        llr_index <= llr_index + stride(qm_select[3:0], count[2:0]);
      end
    end
  end

  // Plan registers
  // They load only with a plan, because the end flush step of the previous
  // codeblock may still wait here while the next one is set up.
  logic plan_clock;

  harq_clock_gate u_plan_gate (
    .clk         (clk),
    .enable      (plan_load),
    .test_enable (scan_en),
    .gated_clk   (plan_clock)
  );

  always_ff @(posedge plan_clock) begin
    plan_first      <= slot;
    plan_stop       <= plan_end ? {1'b0, slot} : slot_sum;
    plan_origin     <= llr_index - stride(qm_select[3:0], slot[2:0]);
    plan_new_word   <= plan_end || pending_flush;
    plan_flush      <= plan_end ? gather_open : flushes;
    plan_flush_word <= gather_word;
  end

  assign step_flush = plan_flush;

  // Slots written in the step
  logic [15:0] write_slot;
  logic [15:0] new_part;
  logic [15:0] old_part;
  logic [15:0][VALUE_WIDTH-1:0] slot_value;
  logic [15:0] slot_erased;

  // The step covers slots from plan_first up to plan_stop, past slot 15 into
  // the next word when plan_stop is above 16.
  logic [15:0] from_first;
  logic [15:0] below_stop;

  always_comb begin
    for (int s = 0; s < 16; s++) begin
      logic [2:0] index;
      from_first[s]  = (4'(s) >= plan_first);
      below_stop[s]  = (4'(s) < plan_stop[3:0]);
      write_slot[s]  = plan_stop[4] ? (from_first[s] || below_stop[s]) : (from_first[s] && below_stop[s]);
      new_part[s]    = write_slot[s] && (plan_new_word || !from_first[s]);
      old_part[s]    = write_slot[s] && !new_part[s];
      index          = source(plan_origin + stride(qm_select[3:0], 3'(s)));
      slot_value[s]  = VALUE_WIDTH'(beat_value[index]);
      slot_erased[s] = beat_erased[index];
    end
  end

  // Gather word
  logic [15:0]                  gather_valid;
  logic [15:0][VALUE_WIDTH-1:0] gather_value;
  logic [15:0]                  gather_erased;
  logic                         valid_clock;

  harq_clock_gate u_valid_gate (
    .clk         (clk),
    .enable      (!rst_n || (go && (plan_flush || (write_slot != '0)))),
    .test_enable (scan_en),
    .gated_clk   (valid_clock)
  );

  always_ff @(posedge valid_clock) begin
    if (!rst_n) begin
      gather_valid <= '0;
    end else if (plan_flush) begin
      gather_valid <= new_part;
    end else begin
      gather_valid <= gather_valid | write_slot;
    end
  end

  for (genvar s = 0; s < 16; s++) begin : g_slot
    logic                   slot_clock;
    logic [VALUE_WIDTH-1:0] value;
    logic                   erased;

    harq_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (go && write_slot[s]),
      .test_enable (scan_en),
      .gated_clk   (slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      value  <= slot_value[s];
      erased <= slot_erased[s];
    end

    assign gather_value[s]  = value;
    assign gather_erased[s] = erased;
  end

  // Staged word
  logic [15:0][VALUE_WIDTH-1:0] staged_raw;
  logic                         staged_clock;

  harq_clock_gate u_staged_gate (
    .clk         (clk),
    .enable      (go && plan_flush),
    .test_enable (scan_en),
    .gated_clk   (staged_clock)
  );

  always_ff @(posedge staged_clock) begin
    for (int s = 0; s < 16; s++) begin
      if (SPLIT_FLUSH && old_part[s]) begin
        staged_raw[s]         <= slot_value[s];
        staged_slot_erased[s] <= slot_erased[s];
      end else begin
        staged_raw[s]         <= gather_value[s];
        staged_slot_erased[s] <= gather_erased[s];
      end
    end
    staged_slot_valid <= gather_valid | (SPLIT_FLUSH ? old_part : '0);
    staged_word       <= plan_flush_word;
    staged_op         <= step_op;
    staged_tag        <= step_tag;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged_valid <= 1'b0;
    end else if (go && plan_flush) begin
      staged_valid <= 1'b1;
    end else if (grant) begin
      staged_valid <= 1'b0;
    end
  end

  // LLRs are sign-extended here, restore values of row 0 pass unchanged
  always_comb begin
    for (int s = 0; s < 16; s++) begin
      staged_value[s] = 8'(signed'(staged_raw[s]));
    end
  end

endmodule
