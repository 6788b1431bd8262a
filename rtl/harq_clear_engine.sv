// Zero writes over a region, one row pointer per bank, in bank cycles nobody else uses
module harq_clear_engine
  import harq_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,

  input  logic            start,
  input  logic [10:0]     base,
  input  logic [11:0]     words,
  output logic            done,

  output logic [7:0]      request,
  output logic [7:0][7:0] row,
  input  logic [7:0]      grant
);

  logic            active;
  logic [7:0][8:0] left;
  logic [7:0][2:0] first_offset;
  logic [7:0]      remains;

  // Region split over the banks
  // Bank b holds the words base + first_offset[b] + 8k of the region.
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      first_offset[bank] = 3'(bank) - base[2:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      left <= '0;
    end else if (start) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        if (words > 12'(first_offset[bank])) begin
          left[bank] <= 9'((words - 12'(first_offset[bank]) - 12'd1) >> 3) + 9'd1;
        end else begin
          left[bank] <= '0;
        end
      end
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        if (grant[bank]) begin
          left[bank] <= left[bank] - 9'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        row[bank] <= base[10:3] + ((3'(bank) < base[2:0]) ? 8'd1 : 8'd0);
      end
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        if (grant[bank]) begin
          row[bank] <= row[bank] + 8'd1;
        end
      end
    end
  end

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      request[bank] = (left[bank] != 9'd0);
      remains[bank] = (left[bank] > 9'd1) || (request[bank] && !grant[bank]);
    end
  end

  // Done once the last write has been made
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      done   <= 1'b0;
    end else begin
      done <= active && (remains == '0);
      if (start) begin
        active <= 1'b1;
      end else if (remains == '0) begin
        active <= 1'b0;
      end
    end
  end

endmodule
