module asr_entry_edge_checker (
  input logic              clk,
  input logic [31:0][6:0]  entry_tile,
  input logic [31:0][12:0] entry_bytes,
  input logic [31:0]       entry_error
);

  string   tracker;
  realtime rise_time = -1.0;
  int      changes = 0;
  int      violations = 0;

  // the tracker's path, without this instance's name
  initial begin
    tracker = $sformatf("%m");
    for (int i = tracker.len() - 1; i > 0; i--) begin
      if (tracker[i] == ".") begin
        tracker = tracker.substr(0, i - 1);
        break;
      end
    end
  end

  always @(posedge clk) rise_time = $realtime;

  // Changes at time zero are skipped, because the simulator reports every register once in the power-up time step.
  function automatic void changed(string register, int entry);
    if ($realtime == 0.0)
      return;
    changes++;
    if ($realtime != rise_time) begin
      violations++;
      if (violations <= 5)
        $display("EDGE CHECK FAIL: %s.g_entry[%0d].%s changed at %0.3f ns, not on a rising edge of clk",
                 tracker, entry, register, $realtime);
    end
  endfunction

  // tile_q and bytes_q are watched through entry_tile and entry_bytes, their continuous copies
  for (genvar i = 0; i < 32; i++) begin : g_entry
    always @(entry_tile[i]) changed("tile_q", i);
    always @(entry_bytes[i]) changed("bytes_q", i);
    always @(entry_error[i]) changed("entry_error", i);
  end

  final begin
    $display("EDGE CHECK %s: %s, %0d register changes, %0d off the rising edge",
             violations == 0 ? "PASS" : "FAIL", tracker, changes, violations);
  end

endmodule

bind asr_ack_tracker asr_entry_edge_checker u_entry_edge_checker (
  .clk         (clk),
  .entry_tile  (entry_tile),
  .entry_bytes (entry_bytes),
  .entry_error (entry_error)
);
