// Readout of a region to the lane's decoder
//
// The words of the region go out in order but are fetched out of order. In each cycle we choose the
// fetch of the next cycle, the oldest of the next 24 words whose bank the combine pipeline leaves
// free then, and a 24-entry reorder queue puts the words back in order. Word i of the region always
// uses entry i mod 24, so an entry keeps its bank for the whole readout. A two-entry output stage
// keeps dec_ready away from the queue.
module harq_readout
  import harq_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // Region from the lane control
  input  logic             start,
  input  logic [10:0]      base,
  input  logic [11:0]      words,
  input  logic [3:0]       ncb_low,
  output logic             done,

  // Bank fetches
  input  logic [7:0]       bank_busy_next,
  output logic             fetch_valid,
  output logic [2:0]       fetch_bank,
  output logic [7:0]       fetch_row,
  output logic             mux_valid,
  output logic [2:0]       mux_bank,
  input  logic [127:0]     read_data,

  // Decoder port
  output logic             dec_valid,
  output logic             dec_last,
  output logic [127:0]     dec_data,
  input  logic             dec_ready
);

  localparam int          ENTRIES = 24;
  localparam logic [1:0]  IDLE    = 2'd0;
  localparam logic [1:0]  WAIT    = 2'd1;
  localparam logic [1:0]  FLIGHT  = 2'd2;
  localparam logic [1:0]  FULL    = 2'd3;

  logic                      active;
  logic [2:0]                base_bank;
  logic [3:0]                last_positions;
  logic [11:0]               remaining;
  logic [4:0]                head;
  logic [ENTRIES-1:0][1:0]   state;
  logic [7:0][7:0]           next_row;

  logic [7:0]                offset_free;
  logic [ENTRIES-1:0]        candidate;
  logic [ENTRIES-1:0]        from_head;
  logic [ENTRIES-1:0]        candidate_from_head;
  logic                      pick_valid;
  logic [2*ENTRIES-1:0]      pick_request;
  logic [2*ENTRIES-1:0]      pick_below;
  logic [2*ENTRIES-1:0]      pick_lowest;
  logic [ENTRIES-1:0]        pick_onehot;
  logic [4:0]                pick_entry;
  logic [2:0]                pick_offset;

  logic                      fetch_pending;
  logic [4:0]                fetch_entry;
  logic [2:0]                fetch_offset;
  logic [4:0]                mux_entry;
  logic                      fill_valid;
  logic [4:0]                fill_entry;

  logic [ENTRIES-1:0]        entry_clk;
  logic [127:0]              entry_data [ENTRIES];

  logic                      push;
  logic                      push_last;
  logic [127:0]              head_data;
  logic [15:0]               keep_position;
  logic [127:0]              push_data;

  logic                      take;
  logic                      skid_valid;
  logic                      skid_last;
  logic [127:0]              skid_data;
  logic                      skid_clk;
  logic                      out_clk;

  // Fetch choice for the next cycle
  // Entry e holds words of bank (base + e) mod 8, since 24 is a multiple of 8.
  always_comb begin
    for (int offset = 0; offset < BANKS; offset++) begin
      offset_free[offset] = !bank_busy_next[3'(offset) + base_bank];
    end
    for (int entry = 0; entry < ENTRIES; entry++) begin
      candidate[entry] = (state[entry] == WAIT) && offset_free[entry % BANKS];
      from_head[entry] = (5'(entry) >= head);
    end
  end

  // Oldest candidate first. This is needed for correctness as well as for rate, because next_row
  // assumes that every bank fetches its own words in region order. The entries from head upwards
  // come first, then the ones below it, so we take the lowest set bit of both copies side by side.
  assign candidate_from_head = candidate & from_head;
  assign pick_valid          = (candidate != '0);
  assign pick_request        = {candidate, candidate_from_head};

  always_comb begin
    pick_below = pick_request;
    for (int level = 0; level < $clog2(2 * ENTRIES); level++) begin
      pick_below = pick_below | (pick_below << (1 << level));
    end
    pick_lowest = pick_request & ~(pick_below << 1);
    pick_onehot = pick_lowest[ENTRIES-1:0] | pick_lowest[2*ENTRIES-1:ENTRIES];
  end

  always_comb begin
    pick_entry  = '0;
    pick_offset = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      pick_entry  = pick_entry | (pick_onehot[entry] ? 5'(entry) : 5'd0);
      pick_offset = pick_offset | (pick_onehot[entry] ? 3'(entry % BANKS) : 3'd0);
    end
  end

  // Fetch, mux and fill stages
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_pending <= 1'b0;
      mux_valid     <= 1'b0;
      fill_valid    <= 1'b0;
    end else begin
      fetch_pending <= active && pick_valid;
      mux_valid     <= fetch_pending;
      fill_valid    <= mux_valid;
    end
  end

  always_ff @(posedge clk) begin
    fetch_entry  <= pick_entry;
    fetch_offset <= pick_offset;
    mux_entry    <= fetch_entry;
    mux_bank     <= fetch_bank;
    fill_entry   <= mux_entry;
  end

  assign fetch_valid = fetch_pending;
  assign fetch_bank  = base_bank + fetch_offset;
  assign fetch_row   = next_row[fetch_bank];

  // Bank row pointers
  always_ff @(posedge clk) begin
    if (start) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        next_row[bank] <= base[10:3] + ((3'(bank) < base[2:0]) ? 8'd1 : 8'd0);
      end
    end else if (fetch_pending) begin
      next_row[fetch_bank] <= next_row[fetch_bank] + 8'd1;
    end
  end

  // Reorder queue
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    harq_clock_gate u_gate (
      .clk         (clk),
      .enable      (fill_valid && (fill_entry == 5'(entry))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[entry])
    );

    logic [127:0] data;

    always_ff @(posedge entry_clk[entry]) begin
      data <= read_data;
    end

    assign entry_data[entry] = data;
  end

  // Entry states and region progress
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active    <= 1'b0;
      state     <= '0;
      head      <= '0;
      remaining <= '0;
    end else if (start) begin
      active    <= 1'b1;
      head      <= '0;
      remaining <= words;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        state[entry] <= (12'(entry) < words) ? WAIT : IDLE;
      end
    end else begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (active && pick_onehot[entry]) begin
          state[entry] <= FLIGHT;
        end
      end
      if (fill_valid) begin
        state[fill_entry] <= FULL;
      end
      if (push) begin
        state[head] <= (remaining > 12'(ENTRIES)) ? WAIT : IDLE;
        head        <= (head == 5'(ENTRIES - 1)) ? '0 : head + 5'd1;
        remaining   <= remaining - 12'd1;
        if (remaining == 12'd1) begin
          active <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      base_bank      <= base[2:0];
      last_positions <= ncb_low;
    end
  end

  // Words in order, positions at and above Ncb cleared in the last
  assign push      = active && (state[head] == FULL) && !skid_valid;
  assign push_last = (remaining == 12'd1);
  assign head_data = entry_data[head];

  always_comb begin
    for (int position = 0; position < SLOTS; position++) begin
      keep_position[position] = !push_last || (last_positions == 4'd0) || (4'(position) < last_positions);
      push_data[8*position +: 8] = keep_position[position] ? head_data[8*position +: 8] : 8'd0;
    end
  end

  // Output stage
  // The skid register takes a word only while the output register is stalled, and a new word is
  // pushed only when the skid register is empty, so dec_ready reaches nothing but this stage.
  assign take = !dec_valid || dec_ready;

  harq_clock_gate u_gate_skid (
    .clk         (clk),
    .enable      (push && !take),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  harq_clock_gate u_gate_out (
    .clk         (clk),
    .enable      (take && (skid_valid || push)),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= push_data;
    skid_last <= push_last;
  end

  always_ff @(posedge out_clk) begin
    dec_data <= skid_valid ? skid_data : push_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
      dec_valid  <= 1'b0;
      dec_last   <= 1'b0;
      done       <= 1'b0;
    end else begin
      if (take) begin
        skid_valid <= 1'b0;
        dec_valid  <= skid_valid || push;
        dec_last   <= skid_valid ? skid_last : push_last;
      end else if (push) begin
        skid_valid <= 1'b1;
      end
      done <= dec_valid && dec_ready && dec_last;
    end
  end

endmodule
