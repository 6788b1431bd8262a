// Oldest-first choice of one staged word a cycle
//
// An age matrix orders the eight staged words by the step that flushed them,
// and words flushed in one step by row. Words whose bank is not free in this
// cycle are left out, so two words of one bank never pass each other.
module harq_issue_arbiter (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [7:0]      staged_valid,
  input  logic [7:0][2:0] staged_bank,
  input  logic [7:0]      flushed,
  input  logic [7:0]      bank_free,
  output logic [7:0]      grant
);

  // Bit pair(i, j), for i < j, is 1 when word i is older than word j
  function automatic int pair(input int i, input int j);
    return i * 7 - (i * (i - 1)) / 2 + (j - i - 1);
  endfunction

  logic [27:0] older;

  // Age update
  // A word written in this cycle is younger than every word already held, and
  // words written together are ordered by row.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      older <= '0;
    end else begin
      for (int i = 0; i < 8; i++) begin
        for (int j = 0; j < 8; j++) begin
          if (j > i && flushed[j]) begin
            older[pair(i, j)] <= 1'b1;
          end else if (j > i && flushed[i]) begin
            older[pair(i, j)] <= 1'b0;
          end
        end
      end
    end
  end

  // Requests and grant
  logic [7:0] request;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      request[i] = staged_valid[i] && bank_free[staged_bank[i]];
    end
  end

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      grant[i] = request[i];
      for (int j = 0; j < 8; j++) begin
        if (j < i) begin
          grant[i] = grant[i] && !(request[j] && older[pair(j, i)]);
        end else if (j > i) begin
          grant[i] = grant[i] && !(request[j] && !older[pair(i, j)]);
        end
      end
    end
  end

endmodule
