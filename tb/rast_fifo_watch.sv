module rast_fifo_watch;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int SHOWN = 20;

  // LATE CROSSINGS
  // Each synchronizer input is forced to a copy of its source under a transport delay, so that every edge of the
  // source arrives, only later. fab_ack keeps its own timing.
  logic need_late;
  logic request_late;

  always @(rast_tb.dut.u_reset_ctrl.fab_need)
    need_late <= #(rast_sim_pkg::need_delay) rast_tb.dut.u_reset_ctrl.fab_need;

  always @(rast_tb.dut.u_reset_ctrl.request)
    request_late <= #(rast_sim_pkg::request_delay) rast_tb.dut.u_reset_ctrl.request;

  initial begin
    rast_sim_pkg::fifo_watch = 1'b1;
    force rast_tb.dut.u_reset_ctrl.u_sync_fab_state.data_in = {need_late, rast_tb.dut.u_reset_ctrl.fab_ack};
    force rast_tb.dut.u_reset_ctrl.u_sync_request.data_in = request_late;
  end

  // WRITE SIDE
  // Every word written gets a number, kept with the entry that holds it.
  int unsigned entry_word [8];
  bit entry_written [8];
  int unsigned unread [$];             // words written since the read side last left reset, oldest first
  int unsigned next_word;
  bit loaded [int unsigned];

  initial begin
    next_word = 0;
    foreach (entry_written[entry]) entry_written[entry] = 1'b0;
  end

  always @(posedge rast_tb.dut.u_fifo.write_clk)
    if (rast_tb.dut.u_fifo.write_valid === 1'b1 && rast_tb.dut.u_fifo.write_reset === 1'b0) begin
      int entry;
      entry = int'(rast_tb.dut.u_fifo.write_pointer[2:0]);
      entry_word[entry] = next_word;
      entry_written[entry] = 1'b1;
      unread.push_back(next_word);
      next_word++;
      rast_sim_pkg::fifo_written++;
    end

  // READ SIDE
  always @(posedge rast_tb.dut.u_fifo.read_clk) begin
    rast_sim_pkg::fifo_read_pointer = int'(rast_tb.dut.u_fifo.read_pointer);
    if (rast_tb.dut.u_fifo.read_reset !== 1'b0) begin
      unread.delete();
    end else if (rast_tb.dut.u_fifo.load === 1'b1) begin
      int entry;
      string fault;
      entry = int'(rast_tb.dut.u_fifo.read_pointer[2:0]);
      rast_sim_pkg::fifo_loaded++;
      fault = "";
      if (!entry_written[entry]) begin
        fault = "never written";
      end else if (unread.size() > 0 && unread[0] == entry_word[entry]) begin
        void'(unread.pop_front());
      end else begin
        fault = loaded.exists(entry_word[entry]) ? "loaded again" : "not the oldest unread word";
      end
      if (entry_written[entry]) loaded[entry_word[entry]] = 1'b1;
      if (fault != "") begin
        rast_sim_pkg::fifo_stale++;
        if (rast_sim_pkg::fifo_stale <= SHOWN)
          $display("[%0t] FIFO word %0d of entry %0d %s (%0d unread, need %.2f ns late, request %.2f ns late)",
                   $realtime, entry_word[entry], entry, fault, unread.size(), rast_sim_pkg::need_delay,
                   rast_sim_pkg::request_delay);
      end
    end
  end

endmodule

bind rast_tb rast_fifo_watch u_fifo_watch ();
