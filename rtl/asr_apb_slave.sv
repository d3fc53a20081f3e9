module asr_apb_slave #(
  parameter int NUM_DESCRIPTORS = 16
) (
  input  logic        pclk,
  input  logic        prst,
  input  logic        scan_en,

  // the byte lane bits of the address are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] apb_paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output logic        request,
  output logic        request_write,
  output logic [4:0]  request_index,
  output logic [35:0] request_base,
  output logic [35:0] request_limit,
  output logic        request_enable,
  output logic [1:0]  request_target,
  input  logic        acknowledge,
  input  logic [35:0] readback_base,
  input  logic [35:0] readback_limit,
  input  logic        readback_enable,
  input  logic [1:0]  readback_target,
  input  logic        core_ready
);

  localparam logic [6:0] DESC_FIRST_ROW = 7'd8;
  localparam logic [6:0] DESC_END_ROW = 7'(8 + NUM_DESCRIPTORS);
  localparam logic [4:0] DESC_COUNT = 5'(NUM_DESCRIPTORS);

  logic        acknowledge_sync;
  logic        core_ready_sync;
  logic        setup;
  logic        word_in_range;
  logic        select_staging;
  logic        select_commit;
  logic        select_status;
  logic        select_desc;
  logic [6:0]  desc_row;
  logic [4:0]  desc_index;
  logic        desc_valid;
  logic        commit_valid;
  logic        start_handshake;
  logic        immediate_error;
  logic [31:0] staging_word;
  logic [31:0] readback_word;
  logic        pending;
  logic [2:0]  pending_word;
  logic        handshake_error;
  logic        handshake_done;
  logic        response_load;
  logic        response_clk;
  logic        base_low_write;
  logic        limit_low_write;
  logic        base_low_clk;
  logic        limit_low_clk;
  logic [31:0] base_low;
  logic [31:0] limit_low;
  logic [3:0]  base_high;
  logic [3:0]  limit_high;

  // The core's state stays valid through an APB reset alone, so that an
  // access right after presetn is served instead of refused.
  asr_synchronizer #(.WIDTH(2)) u_core_sync (
    .clk (pclk),
    .rst (1'b0),
    .d   ({acknowledge, core_ready}),
    .q   ({acknowledge_sync, core_ready_sync})
  );

  // address decode in the setup phase
  // An access whose setup phase fell while the domain was still in reset is
  // taken up in its access phase, so that a master starting right after
  // presetn rises is answered with one more wait state instead of never.
  assign setup = apb_psel && (!apb_penable || (!pending && !apb_pready));
  assign word_in_range = apb_paddr[4:2] <= 3'd4;
  assign select_staging = (apb_paddr[11:5] == 7'd0) && word_in_range;
  assign select_commit = apb_paddr[11:2] == 10'h005;
  assign select_status = apb_paddr[11:2] == 10'h006;
  assign desc_row = apb_paddr[11:5];
  assign select_desc = (desc_row >= DESC_FIRST_ROW) && (desc_row < DESC_END_ROW) && word_in_range;
  assign desc_index = 5'(desc_row - DESC_FIRST_ROW);
  assign desc_valid = select_desc && !apb_pwrite && core_ready_sync;
  assign commit_valid = select_commit && apb_pwrite && (apb_pwdata[4:0] < DESC_COUNT) && core_ready_sync;
  assign start_handshake = setup && (desc_valid || commit_valid);
  assign immediate_error = !(select_staging || (select_status && !apb_pwrite) || desc_valid || commit_valid);

  // staging registers, written in the setup phase
  assign base_low_write = setup && apb_pwrite && select_staging && (apb_paddr[4:2] == 3'd0);
  assign limit_low_write = setup && apb_pwrite && select_staging && (apb_paddr[4:2] == 3'd2);

  asr_clock_gate u_base_low_gate (
    .clk         (pclk),
    .enable      (base_low_write || prst),
    .test_enable (scan_en),
    .gated_clk   (base_low_clk)
  );

  asr_clock_gate u_limit_low_gate (
    .clk         (pclk),
    .enable      (limit_low_write || prst),
    .test_enable (scan_en),
    .gated_clk   (limit_low_clk)
  );

  always_ff @(posedge base_low_clk) begin
    if (prst) begin
      base_low <= '0;
    end else begin
      base_low <= apb_pwdata;
    end
  end

  always_ff @(posedge limit_low_clk) begin
    if (prst) begin
      limit_low <= '0;
    end else begin
      limit_low <= apb_pwdata;
    end
  end

  always_ff @(posedge pclk) begin
    if (prst) begin
      base_high <= '0;
      limit_high <= '0;
      request_enable <= 1'b0;
      request_target <= 2'd0;
    end else if (setup && apb_pwrite && select_staging) begin
      if (apb_paddr[4:2] == 3'd1) begin
        base_high <= apb_pwdata[3:0];
      end
      if (apb_paddr[4:2] == 3'd3) begin
        limit_high <= apb_pwdata[3:0];
      end
      if (apb_paddr[4:2] == 3'd4) begin
        request_enable <= apb_pwdata[0];
        request_target <= apb_pwdata[2:1];
      end
    end
  end

  assign request_base = {base_high, base_low};
  assign request_limit = {limit_high, limit_low};

  // staging and status readback
  always_comb begin
    staging_word = '0;
    if (select_status) begin
      staging_word[0] = core_ready_sync;
      staging_word[12:8] = DESC_COUNT;
    end else if (select_staging) begin
      case (apb_paddr[4:2])
        3'd0: staging_word = request_base[31:0];
        3'd1: staging_word[3:0] = request_base[35:32];
        3'd2: staging_word = request_limit[31:0];
        3'd3: staging_word[3:0] = request_limit[35:32];
        default: staging_word[2:0] = {request_target, request_enable};
      endcase
    end
  end

  // descriptor readback from the core domain
  always_comb begin
    readback_word = '0;
    case (pending_word)
      3'd0: readback_word = readback_base[31:0];
      3'd1: readback_word[3:0] = readback_base[35:32];
      3'd2: readback_word = readback_limit[31:0];
      3'd3: readback_word[3:0] = readback_limit[35:32];
      default: readback_word[2:0] = {readback_target, readback_enable};
    endcase
  end

  // handshake to the core domain
  assign handshake_error = pending && !core_ready_sync;
  assign handshake_done = pending && request && acknowledge_sync;

  always_ff @(posedge pclk) begin
    if (prst) begin
      pending <= 1'b0;
      request <= 1'b0;
    end else if (start_handshake) begin
      // the request rises in the setup phase unless the last acknowledge
      // is still seen, so that a transfer takes one pclk cycle less
      pending <= 1'b1;
      request <= !acknowledge_sync;
    end else if (handshake_error || handshake_done) begin
      pending <= 1'b0;
      request <= 1'b0;
    end else if (pending && !acknowledge_sync) begin
      request <= 1'b1;
    end
  end

  always_ff @(posedge pclk) begin
    if (start_handshake) begin
      request_write <= apb_pwrite;
      request_index <= apb_pwrite ? apb_pwdata[4:0] : desc_index;
      pending_word <= apb_paddr[4:2];
    end
  end

  // response registers
  assign response_load = setup || handshake_error || handshake_done;

  always_ff @(posedge pclk) begin
    if (prst) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
    end else if (setup) begin
      apb_pready <= !start_handshake;
      apb_pslverr <= immediate_error;
    end else if (handshake_error || handshake_done) begin
      apb_pready <= 1'b1;
      apb_pslverr <= handshake_error;
    end else begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
    end
  end

  asr_clock_gate u_response_gate (
    .clk         (pclk),
    .enable      (response_load),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (setup) begin
      apb_prdata <= (apb_pwrite || immediate_error) ? 32'd0 : staging_word;
    end else begin
      apb_prdata <= (request_write || handshake_error) ? 32'd0 : readback_word;
    end
  end

endmodule
