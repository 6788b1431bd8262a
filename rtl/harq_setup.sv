// Codeblock setup unit
//
// We take one descriptor at a time from the queue, check it against the descriptor rules, and for a
// combine or new data work out k0, the row length R, R mod N' and the buffer position of every row
// start. One restoring divider and one shift-and-add multiplier do the arithmetic a bit per cycle,
// so a descriptor takes at most 58 cycles. The finished command waits here for a command credit of
// its lane and for room in the beat order queue, then leaves through the lane's own pin register.
module harq_setup
  import harq_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,
  input  logic [LANES-1:0]                lane_enable,

  // Descriptor queue head
  input  logic                            desc_valid,
  input  desc_t                           desc,
  output logic                            desc_pop,

  // Beat order entry
  output logic                            order_push,
  output logic                            order_error,
  output logic [2:0]                      order_lane,
  output logic [1:0]                      order_kind,
  output logic [14:0]                     order_beats,
  input  logic                            order_ready,

  // Lane command channels
  output logic [LANES-1:0]                cmd_valid,
  output logic [LANES-1:0][LANE_CMD_W-1:0] cmd_data,
  input  logic [LANES-1:0]                cmd_credit,

  output logic [LANES-1:0]                lane_pending,
  output logic                            busy
);

  localparam int LANE_BITS = (LANES > 1) ? $clog2(LANES) : 1;

  typedef enum logic [3:0] {
    S_IDLE,
    S_CHECK,
    S_RULES,
    S_BEATS,
    S_LENGTH,
    S_OFFSET,
    S_MODULO,
    S_FILLER,
    S_ROWS,
    S_ISSUE
  } state_t;

  state_t state;
  state_t state_next;

  // Descriptor fields
  logic [2:0]  lane;
  logic [1:0]  kind;
  logic [1:0]  rv;
  logic [3:0]  qm;
  logic        bg2;
  logic [8:0]  zc;
  logic [14:0] ncb;
  logic [14:0] filler_start;
  logic [14:0] filler_count;
  logic [16:0] e;
  logic [10:0] base;

  // Rule terms
  logic [14:0] nprime;
  logic [15:0] nprime_now;
  logic [15:0] filler_end;
  logic [16:0] tail_now;
  logic [15:0] region_now;
  logic        aligned_now;
  logic        common_ok;
  logic        compute_ok;
  logic        restore_ok;
  logic        accept;
  logic [15:0] denominator;
  logic [5:0]  numerator;
  logic [14:0] beats_combine;

  // Results
  logic             reject;
  logic             clear_first;
  logic [14:0]      beats;
  logic [16:0]      row_len;
  logic [16:0]      row_len_now;
  logic [7:0][14:0] row_start;
  logic [14:0]      index;
  logic [15:0]      wrap_step;
  logic [2:0]       row;
  logic [2:0]       row_last;

  // Divider
  logic        div_start;
  logic [20:0] div_dividend;
  logic [15:0] div_divisor_in;
  logic [3:0]  div_count;
  logic [15:0] div_remainder;
  logic [14:0] div_bits;
  logic [15:0] div_divisor;
  logic [16:0] div_shifted;
  logic [15:0] div_difference;
  logic        div_fits;
  logic        div_busy;

  // Multiplier
  logic        mul_start;
  logic [14:0] mul_operand_in;
  logic [8:0]  mul_bits_in;
  logic [3:0]  mul_count_in;
  logic [3:0]  mul_count;
  logic [20:0] mul_acc;
  logic [14:0] mul_operand;
  logic [8:0]  mul_bits;
  logic        mul_busy;

  // Offset and row walk
  logic [14:0] k0;
  logic [14:0] k0_prime;
  logic [15:0] index_wrapped;
  logic [14:0] index_stepped;
  logic [14:0] index_next;
  logic [14:0] position;

  // Issue
  logic                  issue;
  logic                  need_order;
  logic [LANE_BITS-1:0]  lane_index;
  logic [LANES-1:0]      issue_lane;
  logic [LANES-1:0][1:0] credit;
  logic [LANES-1:0]      cmd_credit_q;
  lane_cmd_t             command;

  logic capture_clk;
  logic row_clk;
  logic engine_clk;
  logic engine_enable;
  logic row_enable;

  assign lane_index = lane[LANE_BITS-1:0];
  assign div_busy   = (div_count != 4'd0);
  assign mul_busy   = (mul_count != 4'd0);
  assign busy       = (state != S_IDLE);

  // Descriptor capture
  harq_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (desc_pop),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    lane         <= desc.lane;
    kind         <= {desc.restore, desc.new_data};
    rv           <= desc.rv;
    qm           <= desc.qm;
    bg2          <= desc.bg2;
    zc           <= desc.zc;
    ncb          <= desc.ncb;
    filler_start <= desc.filler_start;
    filler_count <= desc.filler_count;
    e            <= desc.e;
    base         <= desc.base;
  end

  // Rule terms. Everything but the restore rule is settled in S_CHECK, so that S_RULES only
  // combines registered flags before it starts the divider.
  assign nprime_now = {1'b0, ncb} - {1'b0, filler_count};
  assign tail_now   = {2'b00, ncb} - {2'b00, filler_start} - {2'b00, filler_count};
  assign region_now = {1'b0, base, 4'b0000} + {1'b0, ncb};

  always_comb begin
    case (qm)
      4'd1:    aligned_now = 1'b1;
      4'd2:    aligned_now = !e[0];
      4'd4:    aligned_now = (e[1:0] == 2'b00);
      4'd6:    aligned_now = !e[0];
      4'd8:    aligned_now = (e[2:0] == 3'b000);
      default: aligned_now = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (state == S_CHECK) begin
      nprime        <= nprime_now[14:0];
      filler_end    <= {1'b0, filler_start} + {1'b0, filler_count};
      common_ok     <= (int'(lane) < LANES) && lane_enable[lane_index]
                    && !tail_now[16]
                    && !nprime_now[15] && (nprime_now[14:4] != 11'd0)
                    && ((filler_count == 15'd0) || ((filler_start >= 15'd8) && (tail_now >= 17'd8)))
                    && (!region_now[15] || (region_now == 16'h8000));
      compute_ok    <= aligned_now && (e != 17'd0) && (zc != 9'd0);
      beats_combine <= 15'((18'(e) + 18'd7) >> 3);
      denominator   <= bg2 ? ({2'b00, zc, 5'b00000} + {3'b000, zc, 4'b0000} + {6'b000000, zc, 1'b0})
                           : ({1'b0, zc, 6'b000000} + {6'b000000, zc, 1'b0});

      // Numerators of TS 38.212 Table 5.4.2.1-2, over 66 Zc or 50 Zc
      case ({bg2, rv})
        3'b001:  numerator <= 6'd17;
        3'b010:  numerator <= 6'd33;
        3'b011:  numerator <= 6'd56;
        3'b101:  numerator <= 6'd13;
        3'b110:  numerator <= 6'd25;
        3'b111:  numerator <= 6'd43;
        default: numerator <= 6'd0;
      endcase
    end
  end

  // Rule decision
  assign restore_ok = (e == {2'b00, nprime});

  always_comb begin
    case (kind)
      KIND_CLEAR:   accept = common_ok;
      KIND_RESTORE: accept = common_ok && restore_ok;
      default:      accept = common_ok && compute_ok;
    endcase
  end

  // Row length for Qm = 6 comes from the divider
  assign row_len_now = (qm == 4'd6) ? {2'b00, div_bits} : row_len;

  // Offset in the filler-free index space
  assign k0 = (rv != 2'd0) ? mul_acc[14:0] : 15'd0;

  always_comb begin
    if (k0 < filler_start) begin
      k0_prime = k0;
    end else if ({1'b0, k0} < filler_end) begin
      k0_prime = filler_start;
    end else begin
      k0_prime = k0 - filler_count;
    end
  end

  // Row walk
  assign index_wrapped = {1'b0, index} + wrap_step;
  assign index_stepped = index + div_remainder[14:0];
  assign index_next    = index_wrapped[15] ? index_stepped : index_wrapped[14:0];
  assign position      = (index < filler_start) ? index : index + filler_count;
  assign row_last      = 3'(qm - 4'd1);

  // Issue conditions
  assign need_order = reject || (beats != 15'd0);
  assign issue      = (state == S_ISSUE)
                   && (!need_order || order_ready)
                   && (reject || (credit[lane_index] != 2'd0));
  assign desc_pop   = desc_valid && ((state == S_IDLE) || issue);

  // Sequencer
  always_comb begin
    state_next     = state;
    div_start      = 1'b0;
    div_dividend   = 21'(e);
    div_divisor_in = 16'd6;
    mul_start      = 1'b0;
    mul_operand_in = ncb;
    mul_bits_in    = {numerator, 3'b000};
    mul_count_in   = 4'd6;

    case (state)
      S_IDLE: begin
        if (desc_valid) begin
          state_next = S_CHECK;
        end
      end

      S_CHECK: begin
        state_next = S_RULES;
      end

      S_RULES: begin
        if (kind == KIND_CLEAR || (!accept && kind != KIND_RESTORE)) begin
          state_next = S_ISSUE;
        end else if (kind == KIND_RESTORE) begin
          // ceil(E / 7) beats
          div_start      = 1'b1;
          div_dividend   = 21'(e) + 21'd6;
          div_divisor_in = 16'd7;
          state_next     = S_BEATS;
        end else begin
          div_start  = (qm == 4'd6);
          mul_start  = (rv != 2'd0);
          state_next = S_LENGTH;
        end
      end

      S_BEATS: begin
        if (!div_busy) begin
          state_next = S_ISSUE;
        end
      end

      S_LENGTH: begin
        if (!div_busy && !mul_busy) begin
          if (qm == 4'd6 && div_remainder != 16'd0) begin
            state_next = S_ISSUE;
          end else if (rv != 2'd0) begin
            div_start      = 1'b1;
            div_dividend   = mul_acc;
            div_divisor_in = denominator;
            state_next     = S_OFFSET;
          end else begin
            div_start      = 1'b1;
            div_dividend   = 21'(row_len_now);
            div_divisor_in = {1'b0, nprime};
            state_next     = S_MODULO;
          end
        end
      end

      S_OFFSET: begin
        if (!div_busy) begin
          div_start      = 1'b1;
          div_dividend   = 21'(row_len);
          div_divisor_in = {1'b0, nprime};
          mul_start      = 1'b1;
          mul_operand_in = div_bits;
          mul_bits_in    = zc;
          mul_count_in   = 4'd9;
          state_next     = S_MODULO;
        end
      end

      S_MODULO: begin
        if (!div_busy && !mul_busy) begin
          state_next = S_FILLER;
        end
      end

      S_FILLER: begin
        state_next = S_ROWS;
      end

      S_ROWS: begin
        if (row == row_last) begin
          state_next = S_ISSUE;
        end
      end

      S_ISSUE: begin
        if (issue && desc_valid) begin
          state_next = S_CHECK;
        end else if (issue) begin
          state_next = S_IDLE;
        end
      end

      default: begin
        state_next = S_IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= S_IDLE;
    end else begin
      state <= state_next;
    end
  end

  // Per-descriptor results
  always_ff @(posedge clk) begin
    case (state)
      S_CHECK: begin
        case (kind)
          KIND_RESTORE: row_len <= e;
          KIND_CLEAR:   row_len <= 17'd0;
          default: begin
            case (qm)
              4'd2:    row_len <= e >> 1;
              4'd4:    row_len <= e >> 2;
              4'd8:    row_len <= e >> 3;
              default: row_len <= e;
            endcase
          end
        endcase
      end

      S_RULES: begin
        reject      <= !accept;
        clear_first <= (kind == KIND_NEW_DATA) && (e > {2'b00, nprime});
        if (kind == KIND_CLEAR) begin
          beats <= 15'd0;
        end else begin
          beats <= beats_combine;
        end
      end

      S_BEATS: begin
        beats <= div_bits;
      end

      S_LENGTH: begin
        if (!div_busy && !mul_busy) begin
          row_len <= row_len_now;
          if (qm == 4'd6 && div_remainder != 16'd0) begin
            reject <= 1'b1;
          end
        end
      end

      S_FILLER: begin
        index     <= k0_prime;
        wrap_step <= {1'b0, div_remainder[14:0]} - {1'b0, nprime};
        row       <= 3'd0;
      end

      S_ROWS: begin
        index <= index_next;
        row   <= row + 3'd1;
      end

      default: begin
      end
    endcase
  end

  // Row starts, cleared for every descriptor and written one row a cycle
  assign row_enable = (state == S_RULES) || (state == S_ROWS);

  harq_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (row_enable),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    if (state == S_RULES) begin
      row_start <= '0;
    end else begin
      row_start[row] <= position;
    end
  end

  // Divider and multiplier, one bit a cycle. Every dividend here is below its divisor times 2^15
  // (k0: 56 Ncb over at least 66, R mod N' with N' of at least 16), so the divider always runs
  // 15 steps and its quotient fits in div_bits.
  assign div_shifted    = {div_remainder, div_bits[14]};
  assign div_fits       = (div_shifted >= {1'b0, div_divisor});
  assign div_difference = div_shifted[15:0] - div_divisor;

  assign engine_enable = div_start || div_busy || mul_start || mul_busy;

  harq_clock_gate u_engine_gate (
    .clk         (clk),
    .enable      (engine_enable),
    .test_enable (scan_en),
    .gated_clk   (engine_clk)
  );

  always_ff @(posedge engine_clk) begin
    if (div_start) begin
      div_remainder <= {10'd0, div_dividend[20:15]};
      div_bits      <= div_dividend[14:0];
      div_divisor   <= div_divisor_in;
    end else if (div_busy) begin
      div_remainder <= div_fits ? div_difference : div_shifted[15:0];
      div_bits      <= {div_bits[13:0], div_fits};
    end

    if (mul_start) begin
      mul_acc     <= '0;
      mul_operand <= mul_operand_in;
      mul_bits    <= mul_bits_in;
    end else if (mul_busy) begin
      mul_acc  <= {mul_acc[19:0], 1'b0} + (mul_bits[8] ? 21'(mul_operand) : 21'd0);
      mul_bits <= {mul_bits[7:0], 1'b0};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      div_count <= 4'd0;
      mul_count <= 4'd0;
    end else begin
      if (div_start) begin
        div_count <= 4'd15;
      end else if (div_busy) begin
        div_count <= div_count - 4'd1;
      end

      if (mul_start) begin
        mul_count <= mul_count_in;
      end else if (mul_busy) begin
        mul_count <= mul_count - 4'd1;
      end
    end
  end

  // Beat order entry
  assign order_push  = issue && need_order;
  assign order_error = reject;
  assign order_lane  = lane;
  assign order_kind  = kind;
  assign order_beats = beats;

  // Lane command
  always_comb begin
    command.e            = (kind == KIND_CLEAR) ? 17'd0 : e;
    command.row_len      = row_len;
    command.row_start    = row_start;
    command.base         = base;
    command.filler_count = filler_count;
    command.filler_start = filler_start;
    command.ncb          = ncb;
    command.qm           = kind[1] ? 4'd1 : qm;
    command.clear_first  = clear_first;
    command.kind         = kind;
  end

  for (genvar n = 0; n < LANES; n++) begin : g_lane
    logic                  command_clk;
    logic [LANE_CMD_W-1:0] pin_data;

    assign issue_lane[n]   = issue && !reject && (lane_index == LANE_BITS'(n));
    assign lane_pending[n] = (credit[n] != 2'd2);
    assign cmd_data[n]     = pin_data;

    // Command credits
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        cmd_credit_q[n] <= 1'b0;
        credit[n]       <= 2'd2;
        cmd_valid[n]    <= 1'b0;
      end else begin
        cmd_credit_q[n] <= cmd_credit[n];
        credit[n]       <= credit[n] - {1'b0, issue_lane[n]} + {1'b0, cmd_credit_q[n]};
        cmd_valid[n]    <= issue_lane[n];
      end
    end

    // Pin register
    harq_clock_gate u_command_gate (
      .clk         (clk),
      .enable      (issue_lane[n]),
      .test_enable (scan_en),
      .gated_clk   (command_clk)
    );

    always_ff @(posedge command_clk) begin
      pin_data <= command;
    end
  end

endmodule
