// Reset synchronizer with synchronous assertion and release.
// The raw reset enters on the data input, so the outputs of the domain change
// only at clock edges; test_mode hands the reset pin straight through.
module harq_reset_sync (
  input  logic clk,
  input  logic rst_n_pin,
  input  logic test_mode,
  output logic rst_n_sync
);

  logic reset_meta;
  logic reset_out;

  always_ff @(posedge clk) begin
    reset_meta <= rst_n_pin;
    reset_out  <= reset_meta;
  end

  assign rst_n_sync = test_mode ? rst_n_pin : reset_out;

endmodule
