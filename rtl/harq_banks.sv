// Eight SRAM banks of a lane with their access select and read muxes
module harq_banks
  import harq_pkg::*;
(
  input  logic                 clk,
  input  logic                 scan_en,

  // Combine pipeline
  input  logic [7:0]           combine_read_bank,
  input  logic [10:0]          combine_read_word,
  input  logic                 combine_mux_valid,
  input  logic [2:0]           combine_mux_bank,
  output logic [127:0]         combine_read_data,
  input  logic [7:0]           combine_write_bank,
  input  logic [10:0]          combine_write_word,
  input  logic [127:0]         combine_write_data,

  // Readout
  input  logic                 fetch_valid,
  input  logic [2:0]           fetch_bank,
  input  logic [7:0]           fetch_row,
  input  logic                 readout_mux_valid,
  input  logic [2:0]           readout_mux_bank,
  output logic [127:0]         readout_read_data,

  // Clear engine
  input  logic [7:0]           clear_request,
  input  logic [7:0][7:0]      clear_row,
  output logic [7:0]           clear_grant
);

  logic [7:0]        write_hit;
  logic [7:0]        read_hit;
  logic [7:0]        fetch_hit;
  logic [7:0]        bank_enable;
  logic [7:0]        bank_write;
  logic [7:0][7:0]   bank_address;
  logic [7:0][127:0] bank_write_data;
  logic [7:0][127:0] bank_read_data;
  logic [7:0]        bank_clk;
  logic              combine_mux_clk;
  logic              readout_mux_clk;

  // Access select, C4 write before C1 read before readout before clear
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      write_hit[bank] = combine_write_bank[bank];
      read_hit[bank]  = combine_read_bank[bank];
      fetch_hit[bank] = fetch_valid && (fetch_bank == 3'(bank));

      clear_grant[bank] = clear_request[bank] && !write_hit[bank] && !read_hit[bank] && !fetch_hit[bank];
      bank_enable[bank] = write_hit[bank] || read_hit[bank] || fetch_hit[bank] || clear_request[bank];
      bank_write[bank]  = write_hit[bank] || clear_grant[bank];

      if (write_hit[bank]) begin
        bank_address[bank] = combine_write_word[10:3];
      end else if (read_hit[bank]) begin
        bank_address[bank] = combine_read_word[10:3];
      end else if (fetch_hit[bank]) begin
        bank_address[bank] = fetch_row;
      end else begin
        bank_address[bank] = clear_row[bank];
      end

      bank_write_data[bank] = write_hit[bank] ? combine_write_data : '0;
    end
  end

  // Bank clocks, gated by the access in the cycle
  harq_clock_gate u_gate_bank0 (
    .clk         (clk),
    .enable      (bank_enable[0]),
    .test_enable (scan_en),
    .gated_clk   (bank_clk[0])
  );

  harq_clock_gate u_gate_bank1 (
    .clk         (clk),
    .enable      (bank_enable[1]),
    .test_enable (scan_en),
    .gated_clk   (bank_clk[1])
  );

  harq_clock_gate u_gate_bank2 (
    .clk         (clk),
    .enable      (bank_enable[2]),
    .test_enable (scan_en),
    .gated_clk   (bank_clk[2])
  );

  harq_clock_gate u_gate_bank3 (
    .clk         (clk),
    .enable      (bank_enable[3]),
    .test_enable (scan_en),
    .gated_clk   (bank_clk[3])
  );

  harq_clock_gate u_gate_bank4 (
    .clk         (clk),
    .enable      (bank_enable[4]),
    .test_enable (scan_en),
    .gated_clk   (bank_clk[4])
  );

  harq_clock_gate u_gate_bank5 (
    .clk         (clk),
    .enable      (bank_enable[5]),
    .test_enable (scan_en),
    .gated_clk   (bank_clk[5])
  );

  harq_clock_gate u_gate_bank6 (
    .clk         (clk),
    .enable      (bank_enable[6]),
    .test_enable (scan_en),
    .gated_clk   (bank_clk[6])
  );

  harq_clock_gate u_gate_bank7 (
    .clk         (clk),
    .enable      (bank_enable[7]),
    .test_enable (scan_en),
    .gated_clk   (bank_clk[7])
  );

  // Banks
  harq_sram u_bank0 (
    .clk        (bank_clk[0]),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .address    (bank_address[0]),
    .write_data (bank_write_data[0]),
    .read_data  (bank_read_data[0])
  );

  harq_sram u_bank1 (
    .clk        (bank_clk[1]),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .address    (bank_address[1]),
    .write_data (bank_write_data[1]),
    .read_data  (bank_read_data[1])
  );

  harq_sram u_bank2 (
    .clk        (bank_clk[2]),
    .enable     (bank_enable[2]),
    .write      (bank_write[2]),
    .address    (bank_address[2]),
    .write_data (bank_write_data[2]),
    .read_data  (bank_read_data[2])
  );

  harq_sram u_bank3 (
    .clk        (bank_clk[3]),
    .enable     (bank_enable[3]),
    .write      (bank_write[3]),
    .address    (bank_address[3]),
    .write_data (bank_write_data[3]),
    .read_data  (bank_read_data[3])
  );

  harq_sram u_bank4 (
    .clk        (bank_clk[4]),
    .enable     (bank_enable[4]),
    .write      (bank_write[4]),
    .address    (bank_address[4]),
    .write_data (bank_write_data[4]),
    .read_data  (bank_read_data[4])
  );

  harq_sram u_bank5 (
    .clk        (bank_clk[5]),
    .enable     (bank_enable[5]),
    .write      (bank_write[5]),
    .address    (bank_address[5]),
    .write_data (bank_write_data[5]),
    .read_data  (bank_read_data[5])
  );

  harq_sram u_bank6 (
    .clk        (bank_clk[6]),
    .enable     (bank_enable[6]),
    .write      (bank_write[6]),
    .address    (bank_address[6]),
    .write_data (bank_write_data[6]),
    .read_data  (bank_read_data[6])
  );

  harq_sram u_bank7 (
    .clk        (bank_clk[7]),
    .enable     (bank_enable[7]),
    .write      (bank_write[7]),
    .address    (bank_address[7]),
    .write_data (bank_write_data[7]),
    .read_data  (bank_read_data[7])
  );

  // Registered read muxes
  harq_clock_gate u_gate_combine_mux (
    .clk         (clk),
    .enable      (combine_mux_valid),
    .test_enable (scan_en),
    .gated_clk   (combine_mux_clk)
  );

  harq_clock_gate u_gate_readout_mux (
    .clk         (clk),
    .enable      (readout_mux_valid),
    .test_enable (scan_en),
    .gated_clk   (readout_mux_clk)
  );

  always_ff @(posedge combine_mux_clk) begin
    combine_read_data <= bank_read_data[combine_mux_bank];
  end

  always_ff @(posedge readout_mux_clk) begin
    readout_read_data <= bank_read_data[readout_mux_bank];
  end

endmodule
