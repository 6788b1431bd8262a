// Combine pipeline of a lane
//
// Each request from the front reads its word in C1, gets the read data registered in C2, adds or
// writes its slots in C3 and writes the word back in C4, where it also stays one more cycle as C5.
// The two requests issued just before a request have not written their word by the time it is read,
// so C3 takes the newest matching C4 or C5 result instead of the read data. The request issued three
// cycles before writes in the cycle of the read, so bank_free keeps the front off that bank.
module harq_combine
  import harq_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // Requests from the front
  input  logic             issue_valid,
  input  logic [10:0]      issue_word,
  input  logic [15:0]      issue_slot_valid,
  input  logic [15:0]      issue_slot_erased,
  input  logic [15:0][7:0] issue_value,
  input  logic [1:0]       issue_op,
  input  logic             issue_last,
  output logic [7:0]       bank_free,

  // Bank accesses
  output logic [7:0]       read_bank,
  output logic [10:0]      read_word,
  output logic             read_mux_valid,
  output logic [2:0]       read_mux_bank,
  input  logic [127:0]     read_data,
  output logic [7:0]       write_bank,
  output logic [10:0]      write_word,
  output logic [127:0]     write_data,
  output logic [7:0]       bank_busy_next,

  // Codeblock retire
  output logic             retire,
  output logic [13:0]      retire_erased,
  output logic [11:0]      retire_saturated
);

  localparam logic [1:0] OP_ADD = 2'd0;

  typedef struct packed {
    logic             last;
    logic [1:0]       op;
    logic [15:0][7:0] value;
    logic [15:0]      slot_erased;
    logic [15:0]      slot_valid;
    logic [10:0]      word;
  } request_t;

  request_t         issue_request;
  logic             c0_valid;
  request_t         c0_request;
  logic             c1_valid;
  request_t         c1_request;
  logic             c2_valid;
  request_t         c2_request;
  logic             c3_valid;
  request_t         c3_request;
  logic             c3_forward_c4;
  logic             c3_forward_c5;
  logic             c4_valid;
  logic [10:0]      c4_word;
  logic [15:0][7:0] c4_data;
  logic             c4_last;
  logic [15:0]      c4_saturated;
  logic [4:0]       c4_erased_count;
  logic [15:0][7:0] c5_data;

  logic [7:0]       c0_bank;
  logic [7:0]       c1_bank;
  logic [7:0]       c3_bank;
  logic [7:0]       c4_bank;

  logic             c0_clk;
  logic             c1_clk;
  logic             c2_clk;
  logic             c3_clk;
  logic             c4_clk;
  logic             c5_clk;

  logic [15:0][7:0] c3_result;
  logic [15:0]      c3_saturated;
  logic [15:0]      c3_erased;
  logic [4:0]       c3_erased_count;

  logic [4:0]       c4_saturated_count;
  logic             count_valid;
  logic             count_last;
  logic [4:0]       count_erased;
  logic [4:0]       count_saturated;
  logic [14:0]      erased_sum;
  logic [12:0]      saturated_sum;
  logic [13:0]      erased_total;
  logic [11:0]      saturated_total;
  logic [13:0]      erased_accumulator;
  logic [11:0]      saturated_accumulator;

  // Stage valid bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c0_valid <= 1'b0;
      c1_valid <= 1'b0;
      c2_valid <= 1'b0;
      c3_valid <= 1'b0;
      c4_valid <= 1'b0;
    end else begin
      c0_valid <= issue_valid;
      c1_valid <= c0_valid;
      c2_valid <= c1_valid;
      c3_valid <= c2_valid;
      c4_valid <= c3_valid;
    end
  end

  // C0 to C2 request registers
  assign issue_request.last        = issue_last;
  assign issue_request.op          = issue_op;
  assign issue_request.value       = issue_value;
  assign issue_request.slot_erased = issue_slot_erased;
  assign issue_request.slot_valid  = issue_slot_valid;
  assign issue_request.word        = issue_word;

  harq_clock_gate u_gate_c0 (
    .clk         (clk),
    .enable      (issue_valid),
    .test_enable (scan_en),
    .gated_clk   (c0_clk)
  );

  harq_clock_gate u_gate_c1 (
    .clk         (clk),
    .enable      (c0_valid),
    .test_enable (scan_en),
    .gated_clk   (c1_clk)
  );

  harq_clock_gate u_gate_c2 (
    .clk         (clk),
    .enable      (c1_valid),
    .test_enable (scan_en),
    .gated_clk   (c2_clk)
  );

  always_ff @(posedge c0_clk) begin
    c0_request <= issue_request;
  end

  always_ff @(posedge c1_clk) begin
    c1_request <= c0_request;
  end

  always_ff @(posedge c2_clk) begin
    c2_request <= c1_request;
  end

  // Front kept off the bank that C4 writes during its C1
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_free <= '1;
    end else if (c1_valid) begin
      bank_free <= ~(8'b1 << c1_request.word[2:0]);
    end else begin
      bank_free <= '1;
    end
  end

  // Bank reads
  assign read_bank      = c1_bank;
  assign read_word      = c1_request.word;
  assign read_mux_valid = c2_valid;
  assign read_mux_bank  = c2_request.word[2:0];

  // Banks taken by C1 and C4 in the next cycle
  // Both halves are kept decoded in registers because the readout's fetch choice starts from them.
  // They move on with their requests to C1 and C4, where they select the bank of the read and
  // of the write, so that no bank enable or write-data gate waits for a decode.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c0_bank <= '0;
      c1_bank <= '0;
      c3_bank <= '0;
      c4_bank <= '0;
    end else begin
      c0_bank <= issue_valid ? (8'b1 << issue_word[2:0]) : 8'd0;
      c1_bank <= c0_bank;
      c3_bank <= c2_valid ? (8'b1 << c2_request.word[2:0]) : 8'd0;
      c4_bank <= c3_bank;
    end
  end

  assign bank_busy_next = c0_bank | c3_bank;

  // C3 request and forward selects
  // The word compares are made in C2 against the requests that will be in C4 and C5 one cycle
  // later, so the C3 loop starts from registered selects.
  harq_clock_gate u_gate_c3 (
    .clk         (clk),
    .enable      (c2_valid),
    .test_enable (scan_en),
    .gated_clk   (c3_clk)
  );

  always_ff @(posedge c3_clk) begin
    c3_request    <= c2_request;
    c3_forward_c4 <= c3_valid && (c3_request.word == c2_request.word);
    c3_forward_c5 <= c4_valid && (c4_word == c2_request.word);
  end

  // C3 add and write select
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic [7:0] old_value;
    logic [7:0] value;
    logic [8:0] sum;
    logic       above;
    logic       below;
    logic       update;

    always_comb begin
      if (c3_forward_c4) begin
        old_value = c4_data[slot];
      end else if (c3_forward_c5) begin
        old_value = c5_data[slot];
      end else begin
        old_value = read_data[8*slot +: 8];
      end
    end

    assign value  = c3_request.value[slot];
    assign sum    = {old_value[7], old_value} + {value[7], value};
    assign above  = !sum[8] && sum[7];
    assign below  = sum[8] && (!sum[7] || (sum[6:0] == 7'd0));
    assign update = c3_request.slot_valid[slot] && !c3_request.slot_erased[slot];

    always_comb begin
      if (!update) begin
        c3_result[slot] = old_value;
      end else if (c3_request.op != OP_ADD) begin
        c3_result[slot] = value;
      end else if (above) begin
        c3_result[slot] = 8'sd127;
      end else if (below) begin
        c3_result[slot] = -8'sd127;
      end else begin
        c3_result[slot] = sum[7:0];
      end
    end

    assign c3_saturated[slot] = update && (c3_request.op == OP_ADD) && (above || below);
  end

  assign c3_erased = c3_request.slot_valid & c3_request.slot_erased;

  always_comb begin
    c3_erased_count = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      c3_erased_count = c3_erased_count + 5'(c3_erased[slot]);
    end
  end

  // C4 write and C5 hold
  harq_clock_gate u_gate_c4 (
    .clk         (clk),
    .enable      (c3_valid),
    .test_enable (scan_en),
    .gated_clk   (c4_clk)
  );

  harq_clock_gate u_gate_c5 (
    .clk         (clk),
    .enable      (c4_valid),
    .test_enable (scan_en),
    .gated_clk   (c5_clk)
  );

  always_ff @(posedge c4_clk) begin
    c4_word         <= c3_request.word;
    c4_data         <= c3_result;
    c4_last         <= c3_request.last;
    c4_saturated    <= c3_saturated;
    c4_erased_count <= c3_erased_count;
  end

  always_ff @(posedge c5_clk) begin
    c5_data <= c4_data;
  end

  assign write_bank  = c4_bank;
  assign write_word  = c4_word;
  assign write_data  = c4_data;

  // Codeblock counts
  // The saturated slots of a request are counted in C4 and added in C5, off the write path, so
  // retire comes one cycle after the last write.
  always_comb begin
    c4_saturated_count = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      c4_saturated_count = c4_saturated_count + 5'(c4_saturated[slot]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_valid <= 1'b0;
    end else begin
      count_valid <= c4_valid;
    end
  end

  always_ff @(posedge clk) begin
    count_last      <= c4_last;
    count_erased    <= c4_erased_count;
    count_saturated <= c4_saturated_count;
  end

  assign erased_sum      = {1'b0, erased_accumulator} + 15'(count_erased);
  assign saturated_sum   = {1'b0, saturated_accumulator} + 13'(count_saturated);
  assign erased_total    = erased_sum[14] ? '1 : erased_sum[13:0];
  assign saturated_total = saturated_sum[12] ? '1 : saturated_sum[11:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      erased_accumulator    <= '0;
      saturated_accumulator <= '0;
      retire                <= 1'b0;
      retire_erased         <= '0;
      retire_saturated      <= '0;
    end else begin
      retire <= count_valid && count_last;
      if (count_valid && count_last) begin
        erased_accumulator    <= '0;
        saturated_accumulator <= '0;
        retire_erased         <= erased_total;
        retire_saturated      <= saturated_total;
      end else if (count_valid) begin
        erased_accumulator    <= erased_total;
        saturated_accumulator <= saturated_total;
      end
    end
  end

endmodule
