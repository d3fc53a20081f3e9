module asr_ingress (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,

  input  logic               s_axi_awvalid,
  output logic               s_axi_awready,
  input  logic [7:0]         s_axi_awid,
  // beats are 64-byte aligned, so the low address bits are not kept
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [47:0]        s_axi_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [7:0]         s_axi_awlen,
  input  logic [7:0]         s_axi_awuser,
  input  logic               s_axi_wvalid,
  output logic               s_axi_wready,
  input  logic [511:0]       s_axi_wdata,
  input  logic [63:0]        s_axi_wstrb,
  input  logic               s_axi_wlast,
  output logic               s_axi_bvalid,
  input  logic               s_axi_bready,
  output logic [7:0]         s_axi_bid,
  output logic [1:0]         s_axi_bresp,

  output logic [35:0]        match_page,
  input  logic [1:0]         match_target,

  output logic               issue_valid,
  output logic [1:0]         issue_target,
  output logic [6:0]         issue_tile,
  output logic               issue_tile_last,
  input  logic [2:0]         tracker_full,
  input  logic [127:0]       tile_closing,
  input  logic               fence_free,
  input  logic [2:0][4:0]    tracker_write_pointer,

  output logic               done_valid,
  output logic [1:0]         done_target,
  output logic [4:0]         done_index,
  output logic [12:0]        done_bytes,

  output logic               beat_valid,
  output logic [6:0]         beat_tile,
  output logic [6:0]         beat_bytes,
  output logic               beat_tile_last,

  output logic               write_valid,
  input  logic               write_ready,
  output logic [511:0]       write_data,
  output logic [63:0]        write_strb,
  output logic [60:0]        write_meta
);

  localparam logic [1:0] UNMATCHED = 2'd3;
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_DECERR = 2'b11;

  // AW skid buffer
  logic        aw_push;
  logic        aw_pop;
  logic        aw_head_valid;
  logic        aw_spare_valid;
  logic        aw_head_load;
  logic        aw_spare_load;
  logic        aw_head_clk;
  logic        aw_spare_clk;
  logic [7:0]  aw_head_id;
  logic [41:0] aw_head_addr;
  logic [7:0]  aw_head_len;
  logic [7:0]  aw_head_user;
  logic [7:0]  aw_spare_id;
  logic [41:0] aw_spare_addr;
  logic [7:0]  aw_spare_len;
  logic [7:0]  aw_spare_user;
  logic        aw_head_valid_next;
  logic        aw_spare_valid_next;

  assign aw_push = s_axi_awvalid && s_axi_awready;
  assign aw_head_load = (!aw_head_valid || aw_pop) && (aw_spare_valid || aw_push);
  assign aw_spare_load = aw_head_valid && !aw_pop && aw_push;
  assign aw_head_valid_next = aw_spare_valid || aw_push || (aw_head_valid && !aw_pop);
  assign aw_spare_valid_next = aw_head_valid && !aw_pop && (aw_spare_valid || aw_push);

  always_ff @(posedge clk) begin
    if (rst) begin
      aw_head_valid <= 1'b0;
      aw_spare_valid <= 1'b0;
      s_axi_awready <= 1'b0;
    end else begin
      aw_head_valid <= aw_head_valid_next;
      aw_spare_valid <= aw_spare_valid_next;
      s_axi_awready <= !aw_spare_valid_next;
    end
  end

  asr_clock_gate u_aw_head_gate (
    .clk         (clk),
    .enable      (aw_head_load),
    .test_enable (scan_en),
    .gated_clk   (aw_head_clk)
  );

  asr_clock_gate u_aw_spare_gate (
    .clk         (clk),
    .enable      (aw_spare_load),
    .test_enable (scan_en),
    .gated_clk   (aw_spare_clk)
  );

  always_ff @(posedge aw_head_clk) begin
    if (aw_spare_valid) begin
      aw_head_id <= aw_spare_id;
      aw_head_addr <= aw_spare_addr;
      aw_head_len <= aw_spare_len;
      aw_head_user <= aw_spare_user;
    end else begin
      aw_head_id <= s_axi_awid;
      aw_head_addr <= s_axi_awaddr[47:6];
      aw_head_len <= s_axi_awlen;
      aw_head_user <= s_axi_awuser;
    end
  end

  always_ff @(posedge aw_spare_clk) begin
    aw_spare_id <= s_axi_awid;
    aw_spare_addr <= s_axi_awaddr[47:6];
    aw_spare_len <= s_axi_awlen;
    aw_spare_user <= s_axi_awuser;
  end

  assign match_page = aw_head_addr[41:6];

  // W skid buffer
  logic         w_push;
  logic         w_pop;
  logic [1:0]   w_count;
  logic [1:0]   w_count_next;
  logic         w_write_pointer;
  logic         w_read_pointer;
  logic [1:0]   w_entry_clk;
  logic [1:0][511:0] w_entry_data;
  logic [1:0][63:0]  w_entry_strb;
  logic [1:0]   w_entry_last;
  logic         w_head_valid;
  logic         w_head_last;
  logic [63:0]  w_head_strb;

  logic [2:0]   b_count_next;
  logic [2:0]   w_b_count_next;

  assign w_push = s_axi_wvalid && s_axi_wready;
  assign w_count_next = w_count + 2'(w_push) - 2'(w_pop);
  // Any beat in the skid buffer may be a last beat, which needs a free entry
  // of the four-entry B queue to pass. W is taken only while the queue could
  // hold a response for every beat in the buffer and one more, so a beat
  // taken never waits for s_axi_bready.
  assign w_b_count_next = 3'(w_count_next) + b_count_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      w_count <= 2'd0;
      w_write_pointer <= 1'b0;
      w_read_pointer <= 1'b0;
      s_axi_wready <= 1'b0;
    end else begin
      w_count <= w_count_next;
      w_write_pointer <= w_write_pointer ^ w_push;
      w_read_pointer <= w_read_pointer ^ w_pop;
      s_axi_wready <= (w_count_next != 2'd2) && (w_b_count_next <= 3'd3);
    end
  end

  for (genvar k = 0; k < 2; k++) begin : g_w_entry
    asr_clock_gate u_w_gate (
      .clk         (clk),
      .enable      (w_push && (w_write_pointer == 1'(k))),
      .test_enable (scan_en),
      .gated_clk   (w_entry_clk[k])
    );

    logic [511:0] data;
    logic [63:0]  strb;
    logic         last;

    always_ff @(posedge w_entry_clk[k]) begin
      data <= s_axi_wdata;
      strb <= s_axi_wstrb;
      last <= s_axi_wlast;
    end

    assign w_entry_data[k] = data;
    assign w_entry_strb[k] = strb;
    assign w_entry_last[k] = last;
  end

  assign w_head_valid = w_count != 2'd0;
  assign w_head_last = w_entry_last[w_read_pointer];
  assign w_head_strb = w_entry_strb[w_read_pointer];

  // match register
  logic        burst_valid;
  logic        burst_issued;
  logic [7:0]  burst_id;
  logic [35:0] burst_page;
  logic [7:0]  burst_len;
  logic [6:0]  burst_tile;
  logic        burst_tile_last;
  logic [1:0]  burst_target;
  logic [5:0]  burst_offset;
  logic        burst_first;
  logic [4:0]  burst_index;
  logic [4:0]  current_index;
  logic        matched;
  logic        held;
  logic        active;
  logic        b_full;
  logic        beat_allowed;
  logic        beat_pass;
  logic        last_pass;
  logic        load_match;

  assign matched = burst_target != UNMATCHED;
  assign held = (matched && tracker_full[burst_target]) || tile_closing[burst_tile] || (burst_tile_last && !fence_free);
  assign issue_valid = burst_valid && !burst_issued && !held;
  assign active = burst_valid && (burst_issued || !held);
  assign beat_allowed = active && w_head_valid && !(w_head_last && b_full);
  assign write_valid = beat_allowed && matched;
  assign beat_pass = beat_allowed && (!matched || write_ready);
  assign last_pass = beat_pass && w_head_last;
  assign load_match = aw_head_valid && (!burst_valid || last_pass);
  assign aw_pop = load_match;
  assign w_pop = beat_pass;

  always_ff @(posedge clk) begin
    if (rst) begin
      burst_valid <= 1'b0;
      burst_issued <= 1'b0;
    end else if (load_match) begin
      burst_valid <= 1'b1;
      burst_issued <= 1'b0;
    end else if (last_pass) begin
      burst_valid <= 1'b0;
      burst_issued <= 1'b0;
    end else if (issue_valid) begin
      burst_issued <= 1'b1;
    end
  end

  // load_match ends the hold rules, too late for a clock gate's enable
  always_ff @(posedge clk) begin
    if (load_match) begin
      burst_id <= aw_head_id;
      burst_page <= aw_head_addr[41:6];
      burst_len <= aw_head_len;
      burst_tile <= aw_head_user[6:0];
      burst_tile_last <= aw_head_user[7];
      burst_target <= match_target;
    end
  end

  // beat address within the page
  always_ff @(posedge clk) begin
    if (load_match) begin
      burst_offset <= aw_head_addr[5:0];
      burst_first <= 1'b1;
    end else if (beat_pass) begin
      burst_offset <= burst_offset + 6'd1;
      burst_first <= 1'b0;
    end
  end

  // tracker entry taken at issue
  assign current_index = issue_valid ? tracker_write_pointer[burst_target] : burst_index;

  always_ff @(posedge clk) begin
    if (issue_valid) begin
      burst_index <= current_index;
    end
  end

  assign issue_target = burst_target;
  assign issue_tile = burst_tile;
  assign issue_tile_last = burst_tile_last;

  // beat to the staging buffer
  assign write_data = w_entry_data[w_read_pointer];
  assign write_strb = w_head_strb;
  assign write_meta = {burst_len, w_head_last, burst_first, burst_target, burst_tile, burst_page, burst_offset};

  // strobe popcount, split over two stages
  logic [7:0][3:0] group_count;

  always_comb begin
    for (int g = 0; g < 8; g++) begin
      group_count[g] = 4'd0;
      for (int i = 0; i < 8; i++) begin
        group_count[g] = group_count[g] + 4'(w_head_strb[8*g+i]);
      end
    end
  end

  // beat stage
  logic            pass_valid;
  logic            pass_tile_last;
  logic [6:0]      pass_tile;
  logic [7:0][3:0] pass_count;
  logic            pass_burst_last;
  logic            pass_matched;
  logic [1:0]      pass_target;
  logic [4:0]      pass_index;
  logic [6:0]      pass_bytes;
  logic            beat_burst_last;
  logic            beat_matched;
  logic [1:0]      beat_target;
  logic [4:0]      beat_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      pass_valid <= 1'b0;
      pass_tile_last <= 1'b0;
      beat_valid <= 1'b0;
      beat_tile_last <= 1'b0;
    end else begin
      pass_valid <= beat_pass;
      pass_tile_last <= last_pass && burst_tile_last;
      beat_valid <= pass_valid;
      beat_tile_last <= pass_tile_last;
    end
  end

  always_ff @(posedge clk) begin
    pass_tile <= burst_tile;
    pass_count <= matched ? group_count : '0;
    pass_burst_last <= w_head_last;
    pass_matched <= matched;
    pass_target <= burst_target;
    pass_index <= current_index;
  end

  always_comb begin
    pass_bytes = 7'd0;
    for (int g = 0; g < 8; g++) begin
      pass_bytes = pass_bytes + 7'(pass_count[g]);
    end
  end

  always_ff @(posedge clk) begin
    beat_tile <= pass_tile;
    beat_bytes <= pass_bytes;
    beat_burst_last <= pass_burst_last;
    beat_matched <= pass_matched;
    beat_target <= pass_target;
    beat_index <= pass_index;
  end

  // burst byte total for the tracker
  logic [12:0] burst_bytes;

  always_ff @(posedge clk) begin
    if (rst) begin
      burst_bytes <= 13'd0;
      done_valid <= 1'b0;
    end else begin
      done_valid <= beat_valid && beat_burst_last && beat_matched;
      if (beat_valid) begin
        burst_bytes <= beat_burst_last ? 13'd0 : burst_bytes + 13'(beat_bytes);
      end
    end
  end

  logic done_clk;

  asr_clock_gate u_done_gate (
    .clk         (clk),
    .enable      (beat_valid && beat_burst_last),
    .test_enable (scan_en),
    .gated_clk   (done_clk)
  );

  always_ff @(posedge done_clk) begin
    done_bytes <= burst_bytes + 13'(beat_bytes);
    done_target <= beat_target;
    done_index <= beat_index;
  end

  // B response queue
  logic [2:0]      b_count;
  logic [1:0]      b_write_pointer;
  logic [1:0]      b_read_pointer;
  logic            b_push;
  logic            b_pop;
  logic [3:0]      b_entry_clk;
  logic [3:0][7:0] b_entry_id;
  logic [3:0][1:0] b_entry_resp;
  logic            b_port_clk;

  assign b_full = b_count == 3'd4;
  assign b_push = last_pass;
  assign b_pop = (b_count != 3'd0) && (!s_axi_bvalid || s_axi_bready);
  assign b_count_next = b_count + 3'(b_push) - 3'(b_pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      b_count <= 3'd0;
      b_write_pointer <= 2'd0;
      b_read_pointer <= 2'd0;
      s_axi_bvalid <= 1'b0;
    end else begin
      b_count <= b_count_next;
      b_write_pointer <= b_write_pointer + 2'(b_push);
      b_read_pointer <= b_read_pointer + 2'(b_pop);
      s_axi_bvalid <= b_pop || (s_axi_bvalid && !s_axi_bready);
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_b_entry
    asr_clock_gate u_b_gate (
      .clk         (clk),
      .enable      (b_push && (b_write_pointer == 2'(k))),
      .test_enable (scan_en),
      .gated_clk   (b_entry_clk[k])
    );

    logic [7:0] id;
    logic [1:0] resp;

    always_ff @(posedge b_entry_clk[k]) begin
      id <= burst_id;
      resp <= matched ? RESP_OKAY : RESP_DECERR;
    end

    assign b_entry_id[k] = id;
    assign b_entry_resp[k] = resp;
  end

  asr_clock_gate u_b_port_gate (
    .clk         (clk),
    .enable      (b_pop),
    .test_enable (scan_en),
    .gated_clk   (b_port_clk)
  );

  always_ff @(posedge b_port_clk) begin
    s_axi_bid <= b_entry_id[b_read_pointer];
    s_axi_bresp <= b_entry_resp[b_read_pointer];
  end

endmodule
