// Command order of a lane
//
// Commands wait in a two-entry buffer and start in order into a four-entry completion list. A command
// starts when no entry whose readout has not ended overlaps its region, no earlier clear is still
// pending and the list has room. Its clear, if any, runs once the earlier entries on its region have
// retired their writes, and it is handed to the front after that. Only the oldest entry is read out,
// and entries leave the list in order with their status words.
module harq_lane_control
  import harq_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,

  // Spine channels
  input  logic            cmd_valid,
  input  lane_cmd_t       cmd_data,
  output logic            cmd_credit,
  output logic            stat_valid,
  output logic [31:0]     stat_data,
  input  logic            stat_credit,
  output logic            busy,

  // Front
  output logic            start,
  output lane_cmd_t       command,
  input  logic            start_ready,

  // Combine pipeline
  input  logic            retire,
  input  logic [13:0]     retire_erased,
  input  logic [11:0]     retire_saturated,

  // Clear engine
  output logic            clear_start,
  output logic [10:0]     clear_base,
  output logic [11:0]     clear_words,
  input  logic            clear_done,

  // Readout
  output logic            readout_start,
  output logic [10:0]     readout_base,
  output logic [11:0]     readout_words,
  output logic [3:0]      readout_ncb_low,
  input  logic            readout_done
);

  localparam int LIST = 4;

  typedef struct packed {
    logic [11:0] region_end;
    logic [11:0] words;
    lane_cmd_t   cmd;
  } buffered_t;

  buffered_t         incoming;
  buffered_t         head;
  logic              buffer_empty;
  /* verilator lint_off UNUSEDSIGNAL */
  logic              buffer_full;
  logic [1:0]        buffer_count;
  /* verilator lint_on UNUSEDSIGNAL */
  logic              buffer_pop;

  logic              head_started;
  logic [1:0]        head_entry;
  logic              head_clears;
  logic [LIST-1:0]   head_overlap;
  logic [LIST-1:0]   readout_open;
  logic              head_start;

  logic [LIST-1:0]       entry_valid;
  logic [LIST-1:0][1:0]  entry_kind;
  logic [LIST-1:0]       entry_reads;
  logic [LIST-1:0][10:0] entry_base;
  logic [LIST-1:0][11:0] entry_end;
  logic [LIST-1:0][11:0] entry_words;
  logic [LIST-1:0][3:0]  entry_ncb_low;
  logic [LIST-1:0]       entry_retired;
  logic [LIST-1:0]       entry_read;
  logic [LIST-1:0]       entry_read_done;
  logic [LIST-1:0][13:0] entry_erased;
  logic [LIST-1:0][11:0] entry_saturated;
  logic [1:0]            list_head;
  logic [1:0]            list_tail;
  logic [2:0]            list_count;

  logic              clear_pending;
  logic              clear_running;
  logic [1:0]        clear_entry;
  logic [LIST-1:0]   clear_blockers;
  logic              clear_go;

  logic [1:0]        retire_entry;
  /* verilator lint_off UNUSEDSIGNAL */
  logic              retire_order_empty;
  logic              retire_order_full;
  logic [2:0]        retire_order_count;
  /* verilator lint_on UNUSEDSIGNAL */

  logic [10:0]       oldest_base;
  logic              oldest_reads;
  logic              oldest_ends;
  logic              list_pop;
  logic              readout_go;
  logic [1:0]        stat_credits;
  status_t           status;

  // Command buffer
  assign incoming.cmd        = cmd_data;
  assign incoming.words      = 12'((16'(cmd_data.ncb) + 16'd15) >> 4);
  assign incoming.region_end = 12'(cmd_data.base) + incoming.words;

  harq_fifo #(
    .WIDTH ($bits(buffered_t)),
    .DEPTH (2)
  ) u_command_buffer (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (cmd_valid),
    .push_data (incoming),
    .pop       (buffer_pop),
    .head      (head),
    .empty     (buffer_empty),
    .full      (buffer_full),
    .count     (buffer_count)
  );

  // Start rules
  // Restores and clears have no readout, so they never hold back a later command.
  always_comb begin
    for (int entry = 0; entry < LIST; entry++) begin
      head_overlap[entry] = entry_valid[entry]
                            && (12'(head.cmd.base) < entry_end[entry])
                            && ({1'b0, entry_base[entry]} < head.region_end);
      readout_open[entry] = entry_valid[entry] && entry_reads[entry] && !entry_read_done[entry];
    end
  end

  assign head_clears = (head.cmd.kind == KIND_CLEAR) || head.cmd.clear_first;
  assign head_start  = !buffer_empty && !head_started && !clear_pending
                       && ((head_overlap & readout_open) == '0)
                       && (list_count != 3'(LIST));

  // Hand-off to the front once the command's own clear is done
  assign start      = head_started && !clear_pending && start_ready;
  assign command    = head.cmd;
  assign buffer_pop = start || (head_start && (head.cmd.kind == KIND_CLEAR));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_started <= 1'b0;
      head_entry   <= '0;
      cmd_credit   <= 1'b0;
    end else begin
      cmd_credit <= buffer_pop;
      if (start) begin
        head_started <= 1'b0;
      end else if (head_start && (head.cmd.kind != KIND_CLEAR)) begin
        head_started <= 1'b1;
        head_entry   <= list_tail;
      end
    end
  end

  // Order of the codeblocks in the combine pipeline
  harq_fifo #(
    .WIDTH (2),
    .DEPTH (LIST)
  ) u_retire_order (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (start),
    .push_data (head_entry),
    .pop       (retire),
    .head      (retire_entry),
    .empty     (retire_order_empty),
    .full      (retire_order_full),
    .count     (retire_order_count)
  );

  // Clear engine
  assign clear_go = clear_pending && !clear_running && ((clear_blockers & entry_valid & ~entry_retired) == '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_pending  <= 1'b0;
      clear_running  <= 1'b0;
      clear_start    <= 1'b0;
      clear_entry    <= '0;
      clear_blockers <= '0;
    end else begin
      clear_start <= clear_go;
      if (head_start && head_clears) begin
        clear_pending  <= 1'b1;
        clear_entry    <= list_tail;
        clear_blockers <= head_overlap;
      end else if (clear_go) begin
        clear_running <= 1'b1;
      end else if (clear_done) begin
        clear_pending <= 1'b0;
        clear_running <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_start && head_clears) begin
      clear_base  <= head.cmd.base;
      clear_words <= head.words;
    end
  end

  // Oldest entry: readout and end
  assign oldest_base  = entry_base[list_head];
  assign oldest_reads = entry_valid[list_head] && entry_reads[list_head];
  assign readout_go   = oldest_reads && entry_retired[list_head] && !entry_read[list_head];
  assign oldest_ends  = entry_valid[list_head]
                        && (oldest_reads ? entry_read_done[list_head] : entry_retired[list_head]);
  assign list_pop     = oldest_ends && (stat_credits != 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      readout_start <= 1'b0;
    end else begin
      readout_start <= readout_go;
    end
  end

  always_ff @(posedge clk) begin
    if (readout_go) begin
      readout_base    <= oldest_base;
      readout_words   <= entry_words[list_head];
      readout_ncb_low <= entry_ncb_low[list_head];
    end
  end

  // Completion list
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid     <= '0;
      entry_retired   <= '0;
      entry_read      <= '0;
      entry_read_done <= '0;
      entry_erased    <= '0;
      entry_saturated <= '0;
      list_head       <= '0;
      list_tail       <= '0;
      list_count      <= '0;
    end else begin
      if (head_start) begin
        entry_valid[list_tail]     <= 1'b1;
        entry_retired[list_tail]   <= 1'b0;
        entry_read[list_tail]      <= 1'b0;
        entry_read_done[list_tail] <= 1'b0;
        entry_erased[list_tail]    <= '0;
        entry_saturated[list_tail] <= '0;
        list_tail                  <= list_tail + 2'd1;
      end
      if (retire) begin
        entry_retired[retire_entry]   <= 1'b1;
        entry_erased[retire_entry]    <= retire_erased;
        entry_saturated[retire_entry] <= retire_saturated;
      end
      if (clear_done && (entry_kind[clear_entry] == KIND_CLEAR)) begin
        entry_retired[clear_entry] <= 1'b1;
      end
      if (readout_go) begin
        entry_read[list_head] <= 1'b1;
      end
      if (readout_done) begin
        entry_read_done[list_head] <= 1'b1;
      end
      if (list_pop) begin
        entry_valid[list_head] <= 1'b0;
        list_head              <= list_head + 2'd1;
      end
      list_count <= list_count + (head_start ? 3'd1 : 3'd0) - (list_pop ? 3'd1 : 3'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (head_start) begin
      entry_kind[list_tail]    <= head.cmd.kind;
      entry_reads[list_tail]   <= !head.cmd.kind[1];
      entry_base[list_tail]    <= head.cmd.base;
      entry_end[list_tail]     <= head.region_end;
      entry_words[list_tail]   <= head.words;
      entry_ncb_low[list_tail] <= head.cmd.ncb[3:0];
    end
  end

  // Status words
  assign status.erased    = entry_erased[list_head];
  assign status.saturated = entry_saturated[list_head];
  assign status.error     = 1'b0;
  assign status.kind      = entry_kind[list_head];
  assign status.lane      = '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stat_valid   <= 1'b0;
      stat_credits <= 2'd2;
    end else begin
      stat_valid   <= list_pop;
      stat_credits <= stat_credits + (stat_credit ? 2'd1 : 2'd0) - (list_pop ? 2'd1 : 2'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (list_pop) begin
      stat_data <= status;
    end
  end

  // Busy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= cmd_valid || !buffer_empty || (list_count != 3'd0);
    end
  end

endmodule
