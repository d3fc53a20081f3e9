module asr_egress_stash #(
  parameter int STASH_CREDITS = 12
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         read_valid,
  input  logic [511:0] read_data,
  input  logic [63:0]  read_strb,
  input  logic [60:0]  read_meta,
  output logic         credit_return,

  output logic         st_valid,
  output logic [47:0]  st_addr,
  output logic [511:0] st_data,
  output logic [63:0]  st_strb,
  output logic         st_last,
  input  logic         st_credit,
  input  logic         st_ack_valid,
  input  logic         st_ack_error,

  output logic         ack_valid,
  output logic         ack_error
);

  function automatic int count_bits(input int value);
    int bits;
    bits = 1;
    while ((1 << bits) <= value) begin
      bits = bits + 1;
    end
    return bits;
  endfunction

  localparam int DEPTH = 4;
  // The credit counter stays sized for 16 credits, the stash of release 1.1,
  // though the stash now holds 12 beats: the design keeps the register set
  // of 1.1, so that the change to 12 is a metal-only patch on spare cells
  // that adds and removes no register. The stash returns no more credits
  // than it has received beats, so the counter never exceeds STASH_CREDITS.
  localparam int CREDIT_CAPACITY = 16;
  localparam int CREDIT_BITS = count_bits(CREDIT_CAPACITY);

  logic [2:0]   write_pointer;
  logic [2:0]   read_pointer;
  logic         fifo_nonempty;
  logic [DEPTH-1:0] entry_write;

  typedef struct packed {
    logic         last;
    logic [41:0]  address;
    logic [63:0]  strb;
    logic [511:0] data;
  } beat_t;

  beat_t        entry [DEPTH];
  beat_t        head_entry;

  logic         port_load;
  logic         port_clk;
  logic [41:0]  beat_address;

  logic [CREDIT_BITS-1:0] stash_credit;
  logic         credit_pulse;
  logic         credit_available;

  // output fifo, written from the read bus
  assign fifo_nonempty = write_pointer != read_pointer;

  for (genvar e = 0; e < DEPTH; e++) begin : gen_entry
    logic  entry_clk;
    beat_t entry_beat;

    assign entry_write[e] = read_valid && write_pointer[1:0] == 2'(e);

    asr_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_write[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_beat.last <= read_meta[52];
      entry_beat.address <= read_meta[41:0];
      entry_beat.strb <= read_strb;
      entry_beat.data <= read_data;
    end

    assign entry[e] = entry_beat;
  end

  always_ff @(posedge clk) begin
    if (rst)
      write_pointer <= '0;
    else if (read_valid)
      write_pointer <= write_pointer + 3'd1;
  end

  always_ff @(posedge clk) begin
    if (rst)
      read_pointer <= '0;
    else if (port_load)
      read_pointer <= read_pointer + 3'd1;
  end

  // stash credits, a returned credit can be spent in the cycle it is seen
  always_ff @(posedge clk) begin
    if (rst)
      credit_pulse <= 1'b0;
    else
      credit_pulse <= st_credit;
  end

  assign credit_available = stash_credit != '0 || credit_pulse;

  always_ff @(posedge clk) begin
    if (rst)
      stash_credit <= CREDIT_BITS'(STASH_CREDITS);
    else if (port_load && !credit_pulse)
      stash_credit <= stash_credit - 1'b1;
    else if (!port_load && credit_pulse)
      stash_credit <= stash_credit + 1'b1;
  end

  assign head_entry = entry[read_pointer[1:0]];
  assign port_load = fifo_nonempty && credit_available;

  always_ff @(posedge clk) begin
    if (rst)
      credit_return <= 1'b0;
    else
      credit_return <= port_load;
  end

  // stash port register
  asr_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (port_load || rst),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    st_data <= head_entry.data;
    st_strb <= head_entry.strb;
    beat_address <= head_entry.address;
    if (rst)
      st_last <= 1'b0;
    else
      st_last <= head_entry.last;
  end

  always_ff @(posedge clk) begin
    if (rst)
      st_valid <= 1'b0;
    else
      st_valid <= port_load;
  end

  assign st_addr = {beat_address, 6'b000000};

  // acknowledgments
  always_ff @(posedge clk) begin
    if (rst)
      ack_valid <= 1'b0;
    else
      ack_valid <= st_ack_valid;
  end

  always_ff @(posedge clk) begin
    ack_error <= st_ack_error;
  end

endmodule
