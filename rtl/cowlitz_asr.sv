module cowlitz_asr #(
  parameter int NUM_DESCRIPTORS = 20,
  parameter int STASH_CREDITS = 12
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,
  input  logic         scan_en,
  input  logic         test_mode,
  // scan chains are stitched in the layout
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out,

  input  logic [11:0]  apb_paddr,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [7:0]   s_axi_awid,
  input  logic [47:0]  s_axi_awaddr,
  input  logic [7:0]   s_axi_awlen,
  // only INCR bursts of 64-byte beats are legal
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]   s_axi_awsize,
  input  logic [1:0]   s_axi_awburst,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [7:0]   s_axi_awuser,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [511:0] s_axi_wdata,
  input  logic [63:0]  s_axi_wstrb,
  input  logic         s_axi_wlast,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [7:0]   s_axi_bid,
  output logic [1:0]   s_axi_bresp,

  output logic         m_axi_awvalid,
  input  logic         m_axi_awready,
  output logic [3:0]   m_axi_awid,
  output logic [47:0]  m_axi_awaddr,
  output logic [7:0]   m_axi_awlen,
  output logic [2:0]   m_axi_awsize,
  output logic [1:0]   m_axi_awburst,
  output logic [3:0]   m_axi_awcache,
  output logic [2:0]   m_axi_awprot,
  output logic         m_axi_wvalid,
  input  logic         m_axi_wready,
  output logic [511:0] m_axi_wdata,
  output logic [63:0]  m_axi_wstrb,
  output logic         m_axi_wlast,
  input  logic         m_axi_bvalid,
  output logic         m_axi_bready,
  // one AXI ID is used on the master
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   m_axi_bid,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0]   m_axi_bresp,

  output logic         sc_req_valid,
  input  logic         sc_req_ready,
  output logic [47:0]  sc_req_addr,
  output logic [511:0] sc_req_data,
  output logic [63:0]  sc_req_strb,
  output logic         sc_req_last,
  input  logic         sc_ack_valid,
  input  logic         sc_ack_error,

  output logic         st_valid,
  output logic [47:0]  st_addr,
  output logic [511:0] st_data,
  output logic [63:0]  st_strb,
  output logic         st_last,
  input  logic         st_credit,
  input  logic         st_ack_valid,
  input  logic         st_ack_error,

  output logic         cm_valid,
  input  logic         cm_ready,
  output logic [63:0]  cm_data
);

  assign scan_out = '0;

  // resets
  logic rst;
  logic rst_n_q;
  logic prst;
  logic prst_n_q;

  asr_reset_synchronizer u_core_reset (
    .clk        (clk),
    .reset_n_in (rst_n),
    .rst        (rst),
    .rst_n_q    (rst_n_q)
  );

  asr_reset_synchronizer u_apb_reset (
    .clk        (pclk),
    .reset_n_in (presetn),
    .rst        (prst),
    .rst_n_q    (prst_n_q)
  );

  // APB slave and descriptor table
  logic                             request;
  logic                             request_write;
  logic [4:0]                       request_index;
  logic [35:0]                      request_base;
  logic [35:0]                      request_limit;
  logic                             request_enable;
  logic [1:0]                       request_target;
  logic                             acknowledge;
  logic [35:0]                      readback_base;
  logic [35:0]                      readback_limit;
  logic                             readback_enable;
  logic [1:0]                       readback_target;
  logic                             core_ready;
  logic [NUM_DESCRIPTORS-1:0][35:0] descriptor_base;
  logic [NUM_DESCRIPTORS-1:0][35:0] descriptor_limit;
  logic [NUM_DESCRIPTORS-1:0]       descriptor_enable;
  logic [NUM_DESCRIPTORS-1:0][1:0]  descriptor_target;
  logic                             apb_pready_raw;

  asr_apb_slave #(
    .NUM_DESCRIPTORS (NUM_DESCRIPTORS)
  ) u_apb_slave (
    .pclk            (pclk),
    .prst            (prst),
    .scan_en         (scan_en),
    .apb_paddr       (apb_paddr),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready_raw),
    .apb_pslverr     (apb_pslverr),
    .request         (request),
    .request_write   (request_write),
    .request_index   (request_index),
    .request_base    (request_base),
    .request_limit   (request_limit),
    .request_enable  (request_enable),
    .request_target  (request_target),
    .acknowledge     (acknowledge),
    .readback_base   (readback_base),
    .readback_limit  (readback_limit),
    .readback_enable (readback_enable),
    .readback_target (readback_target),
    .core_ready      (core_ready)
  );

  asr_descriptor_table #(
    .NUM_DESCRIPTORS (NUM_DESCRIPTORS)
  ) u_descriptor_table (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .request           (request),
    .request_write     (request_write),
    .request_index     (request_index),
    .request_base      (request_base),
    .request_limit     (request_limit),
    .request_enable    (request_enable),
    .request_target    (request_target),
    .acknowledge       (acknowledge),
    .readback_base     (readback_base),
    .readback_limit    (readback_limit),
    .readback_enable   (readback_enable),
    .readback_target   (readback_target),
    .core_ready        (core_ready),
    .descriptor_base   (descriptor_base),
    .descriptor_limit  (descriptor_limit),
    .descriptor_enable (descriptor_enable),
    .descriptor_target (descriptor_target)
  );

  // ingress and descriptor match
  logic [35:0]       match_page;
  logic [1:0]        match_target;
  logic              s_axi_awready_raw;
  logic              s_axi_wready_raw;
  logic              s_axi_bvalid_raw;
  logic              issue_valid;
  logic [1:0]        issue_target;
  logic [6:0]        issue_tile;
  logic              issue_tile_last;
  logic [2:0]        tracker_full;
  logic [127:0]      tile_closing;
  logic              fence_free;
  logic [2:0][4:0]   tracker_write_pointer;
  logic              done_valid;
  logic [1:0]        done_target;
  logic [4:0]        done_index;
  logic [12:0]       done_bytes;
  logic              beat_valid;
  logic [6:0]        beat_tile;
  logic [6:0]        beat_bytes;
  logic              beat_tile_last;
  logic              write_valid;
  logic              write_ready;
  logic [511:0]      write_data;
  logic [63:0]       write_strb;
  logic [60:0]       write_meta;

  asr_descriptor_match #(
    .NUM_DESCRIPTORS (NUM_DESCRIPTORS)
  ) u_descriptor_match (
    .page              (match_page),
    .descriptor_base   (descriptor_base),
    .descriptor_limit  (descriptor_limit),
    .descriptor_enable (descriptor_enable),
    .descriptor_target (descriptor_target),
    .target            (match_target)
  );

  asr_ingress u_ingress (
    .clk                   (clk),
    .rst                   (rst),
    .scan_en               (scan_en),
    .s_axi_awvalid         (s_axi_awvalid),
    .s_axi_awready         (s_axi_awready_raw),
    .s_axi_awid            (s_axi_awid),
    .s_axi_awaddr          (s_axi_awaddr),
    .s_axi_awlen           (s_axi_awlen),
    .s_axi_awuser          (s_axi_awuser),
    .s_axi_wvalid          (s_axi_wvalid),
    .s_axi_wready          (s_axi_wready_raw),
    .s_axi_wdata           (s_axi_wdata),
    .s_axi_wstrb           (s_axi_wstrb),
    .s_axi_wlast           (s_axi_wlast),
    .s_axi_bvalid          (s_axi_bvalid_raw),
    .s_axi_bready          (s_axi_bready),
    .s_axi_bid             (s_axi_bid),
    .s_axi_bresp           (s_axi_bresp),
    .match_page            (match_page),
    .match_target          (match_target),
    .issue_valid           (issue_valid),
    .issue_target          (issue_target),
    .issue_tile            (issue_tile),
    .issue_tile_last       (issue_tile_last),
    .tracker_full          (tracker_full),
    .tile_closing          (tile_closing),
    .fence_free            (fence_free),
    .tracker_write_pointer (tracker_write_pointer),
    .done_valid            (done_valid),
    .done_target           (done_target),
    .done_index            (done_index),
    .done_bytes            (done_bytes),
    .beat_valid            (beat_valid),
    .beat_tile             (beat_tile),
    .beat_bytes            (beat_bytes),
    .beat_tile_last        (beat_tile_last),
    .write_valid           (write_valid),
    .write_ready           (write_ready),
    .write_data            (write_data),
    .write_strb            (write_strb),
    .write_meta            (write_meta)
  );

  // staging buffer
  logic [2:0]   read_valid;
  logic [511:0] read_data;
  logic [63:0]  read_strb;
  logic [60:0]  read_meta;
  logic [2:0]   credit_return;

  asr_staging_buffer u_staging_buffer (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .write_valid   (write_valid),
    .write_ready   (write_ready),
    .write_data    (write_data),
    .write_strb    (write_strb),
    .write_meta    (write_meta),
    .read_valid    (read_valid),
    .read_data     (read_data),
    .read_strb     (read_strb),
    .read_meta     (read_meta),
    .credit_return (credit_return)
  );

  // egress pipelines
  logic [2:0] ack_valid;
  logic [2:0] ack_error;
  logic       m_axi_awvalid_raw;
  logic       m_axi_wvalid_raw;
  logic       m_axi_bready_raw;
  logic       sc_req_valid_raw;
  logic       st_valid_raw;

  asr_egress_memory u_egress_memory (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .read_valid    (read_valid[0]),
    .read_data     (read_data),
    .read_strb     (read_strb),
    .read_meta     (read_meta),
    .credit_return (credit_return[0]),
    .m_axi_awvalid (m_axi_awvalid_raw),
    .m_axi_awready (m_axi_awready),
    .m_axi_awid    (m_axi_awid),
    .m_axi_awaddr  (m_axi_awaddr),
    .m_axi_awlen   (m_axi_awlen),
    .m_axi_awsize  (m_axi_awsize),
    .m_axi_awburst (m_axi_awburst),
    .m_axi_awcache (m_axi_awcache),
    .m_axi_awprot  (m_axi_awprot),
    .m_axi_wvalid  (m_axi_wvalid_raw),
    .m_axi_wready  (m_axi_wready),
    .m_axi_wdata   (m_axi_wdata),
    .m_axi_wstrb   (m_axi_wstrb),
    .m_axi_wlast   (m_axi_wlast),
    .m_axi_bvalid  (m_axi_bvalid),
    .m_axi_bready  (m_axi_bready_raw),
    .m_axi_bresp   (m_axi_bresp),
    .ack_valid     (ack_valid[0]),
    .ack_error     (ack_error[0])
  );

  asr_egress_system_cache u_egress_system_cache (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .read_valid    (read_valid[1]),
    .read_data     (read_data),
    .read_strb     (read_strb),
    .read_meta     (read_meta),
    .credit_return (credit_return[1]),
    .sc_req_valid  (sc_req_valid_raw),
    .sc_req_ready  (sc_req_ready),
    .sc_req_addr   (sc_req_addr),
    .sc_req_data   (sc_req_data),
    .sc_req_strb   (sc_req_strb),
    .sc_req_last   (sc_req_last),
    .sc_ack_valid  (sc_ack_valid),
    .sc_ack_error  (sc_ack_error),
    .ack_valid     (ack_valid[1]),
    .ack_error     (ack_error[1])
  );

  asr_egress_stash #(
    .STASH_CREDITS (STASH_CREDITS)
  ) u_egress_stash (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .read_valid    (read_valid[2]),
    .read_data     (read_data),
    .read_strb     (read_strb),
    .read_meta     (read_meta),
    .credit_return (credit_return[2]),
    .st_valid      (st_valid_raw),
    .st_addr       (st_addr),
    .st_data       (st_data),
    .st_strb       (st_strb),
    .st_last       (st_last),
    .st_credit     (st_credit),
    .st_ack_valid  (st_ack_valid),
    .st_ack_error  (st_ack_error),
    .ack_valid     (ack_valid[2]),
    .ack_error     (ack_error[2])
  );

  // acknowledgment tracking, tile table and fence release
  logic [2:0][5:0]   tracker_pointer;
  logic [2:0]        offer_valid;
  logic [2:0][6:0]   offer_tile;
  logic [2:0][12:0]  offer_bytes;
  logic [2:0]        offer_error;
  logic [2:0]        offer_grant;
  logic [2:0]        merge_done;
  logic [2:0][5:0]   merge_pointer;
  logic              probe_valid;
  logic [6:0]        probe_tile;
  logic              probe_grant;
  logic              written_total_valid;
  logic [63:0]       written_total;
  logic              acked_valid;
  logic [6:0]        acked_tile;
  logic [63:0]       acked_sum;
  logic              acked_probe;
  logic [127:0]      tile_error;
  logic              release_valid;
  logic [6:0]        release_tile;
  logic              cm_valid_raw;

  for (genvar t = 0; t < 3; t++) begin : g_tracker
    asr_ack_tracker u_ack_tracker (
      .clk           (clk),
      .rst           (rst),
      .scan_en       (scan_en),
      .issue_valid   (issue_valid && (issue_target == 2'(t))),
      .issue_tile    (issue_tile),
      .write_pointer (tracker_pointer[t]),
      .full          (tracker_full[t]),
      .done_valid    (done_valid && (done_target == 2'(t))),
      .done_index    (done_index),
      .done_bytes    (done_bytes),
      .ack_valid     (ack_valid[t]),
      .ack_error     (ack_error[t]),
      .offer_valid   (offer_valid[t]),
      .offer_tile    (offer_tile[t]),
      .offer_bytes   (offer_bytes[t]),
      .offer_error   (offer_error[t]),
      .offer_grant   (offer_grant[t]),
      .merge_done    (merge_done[t]),
      .merge_pointer (merge_pointer[t])
    );

    // the ingress needs only the entry index, the fence also the wrap bit
    assign tracker_write_pointer[t] = tracker_pointer[t][4:0];
  end

  asr_tile_table u_tile_table (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .issue_valid         (issue_valid),
    .issue_target        (issue_target),
    .issue_tile          (issue_tile),
    .beat_valid          (beat_valid),
    .beat_tile           (beat_tile),
    .beat_bytes          (beat_bytes),
    .beat_tile_last      (beat_tile_last),
    .offer_valid         (offer_valid),
    .offer_tile          (offer_tile),
    .offer_bytes         (offer_bytes),
    .offer_error         (offer_error),
    .offer_grant         (offer_grant),
    .merge_done          (merge_done),
    .probe_valid         (probe_valid),
    .probe_tile          (probe_tile),
    .probe_grant         (probe_grant),
    .written_total_valid (written_total_valid),
    .written_total       (written_total),
    .acked_valid         (acked_valid),
    .acked_tile          (acked_tile),
    .acked_sum           (acked_sum),
    .acked_probe         (acked_probe),
    .tile_error          (tile_error),
    .release_valid       (release_valid),
    .release_tile        (release_tile)
  );

  asr_fence_release u_fence_release (
    .clk                   (clk),
    .rst                   (rst),
    .scan_en               (scan_en),
    .issue_valid           (issue_valid),
    .issue_target          (issue_target),
    .issue_tile            (issue_tile),
    .issue_tile_last       (issue_tile_last),
    .tracker_write_pointer (tracker_pointer),
    .merge_pointer         (merge_pointer),
    .tile_closing          (tile_closing),
    .fence_free            (fence_free),
    .written_total_valid   (written_total_valid),
    .written_total         (written_total),
    .acked_valid           (acked_valid),
    .acked_tile            (acked_tile),
    .acked_sum             (acked_sum),
    .acked_probe           (acked_probe),
    .tile_error            (tile_error),
    .probe_valid           (probe_valid),
    .probe_tile            (probe_tile),
    .probe_grant           (probe_grant),
    .release_valid         (release_valid),
    .release_tile          (release_tile),
    .cm_valid              (cm_valid_raw),
    .cm_ready              (cm_ready),
    .cm_data               (cm_data)
  );

  // No handshake may complete on the edge that resets the logic behind it,
  // so every handshake output is held low by the registered reset.
  assign s_axi_awready = s_axi_awready_raw && rst_n_q;
  assign s_axi_wready = s_axi_wready_raw && rst_n_q;
  assign s_axi_bvalid = s_axi_bvalid_raw && rst_n_q;
  assign m_axi_awvalid = m_axi_awvalid_raw && rst_n_q;
  assign m_axi_wvalid = m_axi_wvalid_raw && rst_n_q;
  assign m_axi_bready = m_axi_bready_raw && rst_n_q;
  assign sc_req_valid = sc_req_valid_raw && rst_n_q;
  assign st_valid = st_valid_raw && rst_n_q;
  assign cm_valid = cm_valid_raw && rst_n_q;
  assign apb_pready = apb_pready_raw && prst_n_q;

endmodule
