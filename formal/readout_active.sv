// harq_readout against its copy that keeps active at 1 after the last word
module readout_active_miter
  import harq_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         start,
  input  logic [10:0]  base,
  input  logic [11:0]  words,
  input  logic [3:0]   ncb_low,
  input  logic [7:0]   bank_busy_next,
  input  logic [127:0] read_data,
  input  logic         dec_ready
);

  typedef struct packed {
    logic         done;
    logic         fetch_valid;
    logic [2:0]   fetch_bank;
    logic [7:0]   fetch_row;
    logic         mux_valid;
    logic [2:0]   mux_bank;
    logic         dec_valid;
    logic         dec_last;
    logic [127:0] dec_data;
  } outputs_t;

  outputs_t original_out;
  outputs_t mutant_out;

  harq_readout original (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .start          (start),
    .base           (base),
    .words          (words),
    .ncb_low        (ncb_low),
    .done           (original_out.done),
    .bank_busy_next (bank_busy_next),
    .fetch_valid    (original_out.fetch_valid),
    .fetch_bank     (original_out.fetch_bank),
    .fetch_row      (original_out.fetch_row),
    .mux_valid      (original_out.mux_valid),
    .mux_bank       (original_out.mux_bank),
    .read_data      (read_data),
    .dec_valid      (original_out.dec_valid),
    .dec_last       (original_out.dec_last),
    .dec_data       (original_out.dec_data),
    .dec_ready      (dec_ready)
  );

  harq_readout_mutant mutant (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .start          (start),
    .base           (base),
    .words          (words),
    .ncb_low        (ncb_low),
    .done           (mutant_out.done),
    .bank_busy_next (bank_busy_next),
    .fetch_valid    (mutant_out.fetch_valid),
    .fetch_bank     (mutant_out.fetch_bank),
    .fetch_row      (mutant_out.fetch_row),
    .mux_valid      (mutant_out.mux_valid),
    .mux_bank       (mutant_out.mux_bank),
    .read_data      (read_data),
    .dec_valid      (mutant_out.dec_valid),
    .dec_last       (mutant_out.dec_last),
    .dec_data       (mutant_out.dec_data),
    .dec_ready      (dec_ready)
  );

  // Same start state
  // Both copies power up with the same arbitrary contents, and the first cycle is a reset cycle.
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) begin
      assume (!rst_n);
      assume (original.active == mutant.active);
      assume (original.base_bank == mutant.base_bank);
      assume (original.last_positions == mutant.last_positions);
      assume (original.remaining == mutant.remaining);
      assume (original.head == mutant.head);
      assume (original.state == mutant.state);
      assume (original.next_row == mutant.next_row);
      assume (original.fetch_pending == mutant.fetch_pending);
      assume (original.fetch_entry == mutant.fetch_entry);
      assume (original.fetch_offset == mutant.fetch_offset);
      assume (original.mux_entry == mutant.mux_entry);
      assume (original.mux_valid == mutant.mux_valid);
      assume (original.mux_bank == mutant.mux_bank);
      assume (original.fill_valid == mutant.fill_valid);
      assume (original.fill_entry == mutant.fill_entry);
      assume (original.skid_valid == mutant.skid_valid);
      assume (original.skid_last == mutant.skid_last);
      assume (original.skid_data == mutant.skid_data);
      assume (original.dec_valid == mutant.dec_valid);
      assume (original.dec_last == mutant.dec_last);
      assume (original.dec_data == mutant.dec_data);
      assume (original.done == mutant.done);
    end
  end

  for (genvar entry = 0; entry < 24; entry++) begin : g_entry
    always_comb begin
      if (first) begin
        assume (original.g_entry[entry].data == mutant.g_entry[entry].data);
      end
    end
  end

  // Functional mode
  // scan_en is 1 only in scan shift, where it opens every clock gate.
  always_comb begin
    assume (!scan_en);
  end

  // One readout at a time
  // The lane control starts the readout of the oldest completion-list entry only, and that entry
  // leaves the list only after done, so a start never meets a readout that has not ended.
  logic running;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
    end else if (original_out.done) begin
      running <= 1'b0;
    end
  end

`ifndef FREE_START
  always_comb begin
    if (rst_n && running) begin
      assume (!start);
    end
  end
`endif

  // Every output in every cycle
  always_comb begin
    assert (original_out == mutant_out);
  end

`ifndef FREE_START
  // Lemmas for the induction
  // The copies differ only in active, and only while the original has ended its readout. With
  // active at 0 every queue entry is idle and no fetch is in flight. While a readout runs, entry e
  // is busy exactly when its distance from head is below remaining, and each fetch in flight holds
  // its own entry in FLIGHT.
  localparam logic [1:0] IDLE   = 2'd0;
  localparam logic [1:0] FLIGHT = 2'd2;

  always_comb begin
    if (!first) begin
      assert (original.head < 5'd24);
      assert (original.base_bank == mutant.base_bank);
      assert (original.last_positions == mutant.last_positions);
      assert (original.remaining == mutant.remaining);
      assert (original.head == mutant.head);
      assert (original.state == mutant.state);
      assert (original.next_row == mutant.next_row);
      assert (original.fetch_pending == mutant.fetch_pending);
      assert (original.fetch_entry == mutant.fetch_entry);
      assert (original.fetch_offset == mutant.fetch_offset);
      assert (original.mux_entry == mutant.mux_entry);
      assert (original.fill_valid == mutant.fill_valid);
      assert (original.fill_entry == mutant.fill_entry);
      assert (original.skid_valid == mutant.skid_valid);
      assert (original.skid_last == mutant.skid_last);
      assert (original.skid_data == mutant.skid_data);
      assert (original.active == mutant.active || (!original.active && mutant.active));
      assert (original.active || (original.state == '0));
      assert (original.active || !(original.fetch_pending || original.mux_valid || original.fill_valid));
      assert (!original.fetch_pending || original.state[original.fetch_entry] == FLIGHT);
      assert (!original.mux_valid || original.state[original.mux_entry] == FLIGHT);
      assert (!original.fill_valid || original.state[original.fill_entry] == FLIGHT);
      assert (!(original.fetch_pending && original.mux_valid) || original.fetch_entry != original.mux_entry);
      assert (!(original.fetch_pending && original.fill_valid) || original.fetch_entry != original.fill_entry);
      assert (!(original.mux_valid && original.fill_valid) || original.mux_entry != original.fill_entry);
      assert (!(original.dec_valid && original.dec_last) || !original.active);
      assert (!(original.skid_valid && original.skid_last) || !original.active);
      assert (!original.done || !original.active);
      assert (!original.skid_valid || (original.dec_valid && !original.dec_last));
      assert (!original.done || !(original.dec_valid || original.skid_valid));
      assert (running || !original.active);
      assert (running || !(original.dec_valid || original.skid_valid || original.done));
    end
  end

  for (genvar entry = 0; entry < 24; entry++) begin : g_lemma
    logic [4:0] distance;

    assign distance = (5'(entry) >= original.head) ? 5'(entry) - original.head : 5'(entry) + 5'd24 - original.head;

    always_comb begin
      if (!first) begin
        assert (original.g_entry[entry].data == mutant.g_entry[entry].data);
        assert (!original.active || ((12'(distance) < original.remaining) == (original.state[entry] != IDLE)));
      end
    end
  end

`endif

endmodule
