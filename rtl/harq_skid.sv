// Two-entry skid buffer with a registered ready
module harq_skid #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,

  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready
);

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             spare_valid_next;
  logic             in_fire;
  logic             main_free;
  logic             main_load;
  logic             spare_load;
  logic             main_clk;
  logic             spare_clk;

  assign in_fire          = in_valid && in_ready;
  assign main_free        = !out_valid || out_ready;
  assign main_load        = main_free && (spare_valid || in_fire);
  assign spare_load       = !main_free && in_fire;
  assign spare_valid_next = !main_free && (spare_valid || in_fire);

  // Occupancy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid   <= 1'b0;
      spare_valid <= 1'b0;
      in_ready    <= 1'b0;
    end else begin
      if (main_free) begin
        out_valid <= spare_valid || in_fire;
      end
      spare_valid <= spare_valid_next;
      in_ready    <= !spare_valid_next;
    end
  end

  // Entries
  harq_clock_gate u_main_gate (
    .clk         (clk),
    .enable      (main_load),
    .test_enable (scan_en),
    .gated_clk   (main_clk)
  );

  harq_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (spare_load),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge main_clk) begin
    out_data <= spare_valid ? spare_data : in_data;
  end

  always_ff @(posedge spare_clk) begin
    spare_data <= in_data;
  end

endmodule
