// Aegir-LRE replay engine: the spine with its front end and four replay lanes.
module lre_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         dram_aresetn,

  // LOG STREAM
  input  logic         log_tvalid,
  output logic         log_tready,
  input  logic [511:0] log_tdata,

  // CROSSING BUS
  input  logic         xbus_in_valid,
  input  logic [511:0] xbus_in_data,
  output logic         xbus_out_valid,
  output logic [511:0] xbus_out_data,

  // DRAM
  output logic         dram_awvalid,
  input  logic         dram_awready,
  output logic [3:0]   dram_awid,
  output logic [47:0]  dram_awaddr,
  output logic [7:0]   dram_awlen,
  output logic [2:0]   dram_awsize,
  output logic [1:0]   dram_awburst,
  output logic         dram_wvalid,
  input  logic         dram_wready,
  output logic [255:0] dram_wdata,
  output logic [31:0]  dram_wstrb,
  output logic         dram_wlast,
  input  logic         dram_bvalid,
  output logic         dram_bready,
  input  logic [3:0]   dram_bid,
  input  logic [1:0]   dram_bresp,
  output logic         dram_arvalid,
  input  logic         dram_arready,
  output logic [3:0]   dram_arid,
  output logic [47:0]  dram_araddr,
  output logic [7:0]   dram_arlen,
  output logic [2:0]   dram_arsize,
  output logic [1:0]   dram_arburst,
  input  logic         dram_rvalid,
  output logic         dram_rready,
  input  logic [3:0]   dram_rid,
  input  logic [255:0] dram_rdata,
  input  logic [1:0]   dram_rresp,
  input  logic         dram_rlast,

  // WATERMARK
  output logic [63:0]  wmark_lsn,
  output logic         wmark_valid,

  // APB
  input  logic         pclk,
  input  logic         presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // JTAG
  input  logic         tck,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,
  input  logic         trst_n,

  // TEST
  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [39:0]  scan_in,         // bits 39:32 are stitched by the flow
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [39:0]  scan_out
);

  // RESET AND DRAIN
  logic        por;
  logic        ingest_block;
  logic        draining;
  logic        core_busy;
  logic        core_reset;
  logic        frontend_reset;
  logic [3:0]  lane_rst_n;
  logic        frontend_bist_start;
  logic [3:0]  lane_bist_start;
  logic        test_request;
  logic        test_finished;
  logic        port_quiet;

  lre_reset_ctrl u_reset_ctrl (
    .clk                (clk),
    .rst_n              (rst_n),
    .dram_aresetn       (dram_aresetn),
    .test_mode          (test_mode),
    .test_request       (test_request),
    .test_finished      (test_finished),
    .port_quiet         (port_quiet),
    .por                (por),
    .ingest_block       (ingest_block),
    .draining           (draining),
    .core_busy          (core_busy),
    .core_reset         (core_reset),
    .frontend_reset     (frontend_reset),
    .lane_rst_n         (lane_rst_n),
    .frontend_bist_start(frontend_bist_start),
    .lane_bist_start    (lane_bist_start)
  );

  // FRONT END
  logic             frontend_tready;
  logic             ingest_stop;
  logic             flush_stop;
  logic [3:0]       disp_valid;
  logic [3:0]       disp_head;
  logic [3:0][255:0] disp_data;
  logic [3:0]       rx_wcredit;
  logic [3:0]       rx_qcredit;
  logic             transit_valid;
  logic [63:0]      transit_lsn;
  logic             frontend_idle;
  logic [63:0]      last_lsn;
  logic             error_pulse;
  logic             record_pulse;
  logic             frontend_bist_done;
  logic [3:0]       frontend_bist_fail;

  // The synchronized rst_n and dram_aresetn close the stream directly, so that log_tready falls within two cycles.
  assign ingest_stop = draining || flush_stop;
  assign log_tready = frontend_tready && !ingest_block;

  lre_frontend u_frontend (
    .clk          (clk),
    .reset        (frontend_reset),
    .scan_en      (scan_en),
    .log_tvalid   (log_tvalid && !ingest_block),
    .log_tready   (frontend_tready),
    .log_tdata    (log_tdata),
    .ingest_stop  (ingest_stop),
    .disp_valid   (disp_valid),
    .disp_head    (disp_head),
    .disp_data    (disp_data),
    .disp_wcredit (rx_wcredit),
    .disp_qcredit (rx_qcredit),
    .transit_valid(transit_valid),
    .transit_lsn  (transit_lsn),
    .idle         (frontend_idle),
    .last_lsn     (last_lsn),
    .err_pulse    (error_pulse),
    .record_pulse (record_pulse),
    .bist_start   (frontend_bist_start),
    .bist_done    (frontend_bist_done),
    .bist_fail    (frontend_bist_fail)
  );

  // LANES
  logic [3:0]        lane_flush;
  logic [3:0]        pp_wcredit;
  logic [3:0]        pp_wdone;
  logic [3:0]        pp_rvalid;
  logic [3:0]        pp_rlast;
  logic [255:0]      rdata_north;
  logic [255:0]      rdata_south;

  logic [3:0]        lane_disp_wcredit;
  logic [3:0]        lane_disp_qcredit;
  logic [3:0]        lane_req_valid;
  logic [3:0]        lane_req_write;
  logic [3:0][31:0]  lane_req_page;
  logic [3:0][63:0]  lane_req_lsn;
  logic [3:0]        lane_wvalid;
  logic [3:0][255:0] lane_wdata;
  logic [3:0]        lane_wm_valid;
  logic [3:0][63:0]  lane_wm_lsn;
  logic [3:0]        lane_bist_done;
  logic [3:0][12:0]  lane_bist_fail;
  logic [3:0]        lane_idle;
  logic [3:0]        lane_clean;
  logic [3:0]        lane_applied;
  logic [3:0]        lane_skipped;
  logic [3:0]        lane_swapin;

  logic [3:0]        rx_req_valid;
  logic [3:0]        rx_req_write;
  logic [3:0][31:0]  rx_req_page;
  logic [3:0][63:0]  rx_req_lsn;
  logic [3:0]        rx_wm_valid;
  logic [3:0][63:0]  rx_wm_lsn;
  logic [3:0]        rx_bist_done;
  logic [3:0][12:0]  rx_bist_fail;
  logic [3:0]        rx_idle;
  logic [3:0]        rx_clean;
  logic [3:0]        rx_applied;
  logic [3:0]        rx_skipped;
  logic [3:0]        rx_swapin;

  // Lane 0 is south-west, 1 north-west, 2 south-east and 3 north-east.
  lre_lane u_lane0 (
    .clk         (clk),
    .rst_n       (lane_rst_n[0]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[7:0]),
    .scan_out    (scan_out[7:0]),
    .disp_valid  (disp_valid[0]),
    .disp_head   (disp_head[0]),
    .disp_data   (disp_data[0]),
    .disp_flush  (lane_flush[0]),
    .disp_wcredit(lane_disp_wcredit[0]),
    .disp_qcredit(lane_disp_qcredit[0]),
    .pp_req_valid(lane_req_valid[0]),
    .pp_req_write(lane_req_write[0]),
    .pp_req_page (lane_req_page[0]),
    .pp_req_lsn  (lane_req_lsn[0]),
    .pp_wcredit  (pp_wcredit[0]),
    .pp_wvalid   (lane_wvalid[0]),
    .pp_wdata    (lane_wdata[0]),
    .pp_wdone    (pp_wdone[0]),
    .pp_rvalid   (pp_rvalid[0]),
    .pp_rdata    (rdata_south),
    .pp_rlast    (pp_rlast[0]),
    .wm_valid    (lane_wm_valid[0]),
    .wm_lsn      (lane_wm_lsn[0]),
    .bist_start  (lane_bist_start[0]),
    .bist_done   (lane_bist_done[0]),
    .bist_fail   (lane_bist_fail[0]),
    .sts_idle    (lane_idle[0]),
    .sts_clean   (lane_clean[0]),
    .sts_applied (lane_applied[0]),
    .sts_skipped (lane_skipped[0]),
    .sts_swapin  (lane_swapin[0])
  );

  lre_lane u_lane1 (
    .clk         (clk),
    .rst_n       (lane_rst_n[1]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[15:8]),
    .scan_out    (scan_out[15:8]),
    .disp_valid  (disp_valid[1]),
    .disp_head   (disp_head[1]),
    .disp_data   (disp_data[1]),
    .disp_flush  (lane_flush[1]),
    .disp_wcredit(lane_disp_wcredit[1]),
    .disp_qcredit(lane_disp_qcredit[1]),
    .pp_req_valid(lane_req_valid[1]),
    .pp_req_write(lane_req_write[1]),
    .pp_req_page (lane_req_page[1]),
    .pp_req_lsn  (lane_req_lsn[1]),
    .pp_wcredit  (pp_wcredit[1]),
    .pp_wvalid   (lane_wvalid[1]),
    .pp_wdata    (lane_wdata[1]),
    .pp_wdone    (pp_wdone[1]),
    .pp_rvalid   (pp_rvalid[1]),
    .pp_rdata    (rdata_north),
    .pp_rlast    (pp_rlast[1]),
    .wm_valid    (lane_wm_valid[1]),
    .wm_lsn      (lane_wm_lsn[1]),
    .bist_start  (lane_bist_start[1]),
    .bist_done   (lane_bist_done[1]),
    .bist_fail   (lane_bist_fail[1]),
    .sts_idle    (lane_idle[1]),
    .sts_clean   (lane_clean[1]),
    .sts_applied (lane_applied[1]),
    .sts_skipped (lane_skipped[1]),
    .sts_swapin  (lane_swapin[1])
  );

  lre_lane u_lane2 (
    .clk         (clk),
    .rst_n       (lane_rst_n[2]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[23:16]),
    .scan_out    (scan_out[23:16]),
    .disp_valid  (disp_valid[2]),
    .disp_head   (disp_head[2]),
    .disp_data   (disp_data[2]),
    .disp_flush  (lane_flush[2]),
    .disp_wcredit(lane_disp_wcredit[2]),
    .disp_qcredit(lane_disp_qcredit[2]),
    .pp_req_valid(lane_req_valid[2]),
    .pp_req_write(lane_req_write[2]),
    .pp_req_page (lane_req_page[2]),
    .pp_req_lsn  (lane_req_lsn[2]),
    .pp_wcredit  (pp_wcredit[2]),
    .pp_wvalid   (lane_wvalid[2]),
    .pp_wdata    (lane_wdata[2]),
    .pp_wdone    (pp_wdone[2]),
    .pp_rvalid   (pp_rvalid[2]),
    .pp_rdata    (rdata_south),
    .pp_rlast    (pp_rlast[2]),
    .wm_valid    (lane_wm_valid[2]),
    .wm_lsn      (lane_wm_lsn[2]),
    .bist_start  (lane_bist_start[2]),
    .bist_done   (lane_bist_done[2]),
    .bist_fail   (lane_bist_fail[2]),
    .sts_idle    (lane_idle[2]),
    .sts_clean   (lane_clean[2]),
    .sts_applied (lane_applied[2]),
    .sts_skipped (lane_skipped[2]),
    .sts_swapin  (lane_swapin[2])
  );

  lre_lane u_lane3 (
    .clk         (clk),
    .rst_n       (lane_rst_n[3]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[31:24]),
    .scan_out    (scan_out[31:24]),
    .disp_valid  (disp_valid[3]),
    .disp_head   (disp_head[3]),
    .disp_data   (disp_data[3]),
    .disp_flush  (lane_flush[3]),
    .disp_wcredit(lane_disp_wcredit[3]),
    .disp_qcredit(lane_disp_qcredit[3]),
    .pp_req_valid(lane_req_valid[3]),
    .pp_req_write(lane_req_write[3]),
    .pp_req_page (lane_req_page[3]),
    .pp_req_lsn  (lane_req_lsn[3]),
    .pp_wcredit  (pp_wcredit[3]),
    .pp_wvalid   (lane_wvalid[3]),
    .pp_wdata    (lane_wdata[3]),
    .pp_wdone    (pp_wdone[3]),
    .pp_rvalid   (pp_rvalid[3]),
    .pp_rdata    (rdata_north),
    .pp_rlast    (pp_rlast[3]),
    .wm_valid    (lane_wm_valid[3]),
    .wm_lsn      (lane_wm_lsn[3]),
    .bist_start  (lane_bist_start[3]),
    .bist_done   (lane_bist_done[3]),
    .bist_fail   (lane_bist_fail[3]),
    .sts_idle    (lane_idle[3]),
    .sts_clean   (lane_clean[3]),
    .sts_applied (lane_applied[3]),
    .sts_skipped (lane_skipped[3]),
    .sts_swapin  (lane_swapin[3])
  );

  // The top's own chains are stitched at scan insertion.
  assign scan_out[39:32] = 8'd0;

  // SPINE RECEIVE REGISTERS
  for (genvar k = 0; k < 4; k++) begin : g_receive
    lre_lane_if u_receive (
      .clk         (clk),
      .reset       (core_reset),
      .por         (por),
      .scan_en     (scan_en),
      .disp_wcredit(lane_disp_wcredit[k]),
      .disp_qcredit(lane_disp_qcredit[k]),
      .pp_req_valid(lane_req_valid[k]),
      .pp_req_write(lane_req_write[k]),
      .pp_req_page (lane_req_page[k]),
      .pp_req_lsn  (lane_req_lsn[k]),
      .wm_valid    (lane_wm_valid[k]),
      .wm_lsn      (lane_wm_lsn[k]),
      .bist_done   (lane_bist_done[k]),
      .bist_fail   (lane_bist_fail[k]),
      .sts_idle    (lane_idle[k]),
      .sts_clean   (lane_clean[k]),
      .sts_applied (lane_applied[k]),
      .sts_skipped (lane_skipped[k]),
      .sts_swapin  (lane_swapin[k]),
      .wcredit_q   (rx_wcredit[k]),
      .qcredit_q   (rx_qcredit[k]),
      .req_valid_q (rx_req_valid[k]),
      .req_write_q (rx_req_write[k]),
      .req_page_q  (rx_req_page[k]),
      .req_lsn_q   (rx_req_lsn[k]),
      .wm_valid_q  (rx_wm_valid[k]),
      .wm_lsn_q    (rx_wm_lsn[k]),
      .bist_done_q (rx_bist_done[k]),
      .bist_fail_q (rx_bist_fail[k]),
      .idle_q      (rx_idle[k]),
      .clean_q     (rx_clean[k]),
      .applied_q   (rx_applied[k]),
      .skipped_q   (rx_skipped[k]),
      .swapin_q    (rx_swapin[k])
    );
  end

  // PAGE PORT
  logic [47:13] page_base;
  logic [1:0]   dram_errors;

  lre_page_port u_page_port (
    .clk         (clk),
    .reset       (core_reset),
    .por         (por),
    .drain       (draining),
    .scan_en     (scan_en),
    .page_base   (page_base),
    .quiet       (port_quiet),
    .req_valid   (rx_req_valid),
    .req_write   (rx_req_write),
    .req_page    (rx_req_page),
    .req_lsn     (rx_req_lsn),
    .lane_wvalid (lane_wvalid),
    .lane_wdata  (lane_wdata),
    .lane_wcredit(pp_wcredit),
    .lane_wdone  (pp_wdone),
    .lane_rvalid (pp_rvalid),
    .lane_rlast  (pp_rlast),
    .rdata_north (rdata_north),
    .rdata_south (rdata_south),
    .dram_errors (dram_errors),
    .dram_awvalid(dram_awvalid),
    .dram_awready(dram_awready),
    .dram_awid   (dram_awid),
    .dram_awaddr (dram_awaddr),
    .dram_awlen  (dram_awlen),
    .dram_awsize (dram_awsize),
    .dram_awburst(dram_awburst),
    .dram_wvalid (dram_wvalid),
    .dram_wready (dram_wready),
    .dram_wdata  (dram_wdata),
    .dram_wstrb  (dram_wstrb),
    .dram_wlast  (dram_wlast),
    .dram_bvalid (dram_bvalid),
    .dram_bready (dram_bready),
    .dram_bid    (dram_bid),
    .dram_bresp  (dram_bresp),
    .dram_arvalid(dram_arvalid),
    .dram_arready(dram_arready),
    .dram_arid   (dram_arid),
    .dram_araddr (dram_araddr),
    .dram_arlen  (dram_arlen),
    .dram_arsize (dram_arsize),
    .dram_arburst(dram_arburst),
    .dram_rvalid (dram_rvalid),
    .dram_rready (dram_rready),
    .dram_rid    (dram_rid),
    .dram_rdata  (dram_rdata),
    .dram_rresp  (dram_rresp),
    .dram_rlast  (dram_rlast)
  );

  // WATERMARK
  lre_watermark u_watermark (
    .clk          (clk),
    .reset        (core_reset),
    .lane_valid   (rx_wm_valid),
    .lane_lsn     (rx_wm_lsn),
    .transit_valid(transit_valid),
    .transit_lsn  (transit_lsn),
    .wmark_valid  (wmark_valid),
    .wmark_lsn    (wmark_lsn)
  );

  // CROSSING BUS
  lre_xbus u_xbus (
    .clk      (clk),
    .reset    (por),
    .in_valid (xbus_in_valid),
    .in_data  (xbus_in_data),
    .out_valid(xbus_out_valid),
    .out_data (xbus_out_data)
  );

  // FLUSH
  logic        flush_start;
  logic        flush_busy;
  logic        flush_done;
  logic [63:0] flush_lsn;

  lre_flush_ctrl u_flush_ctrl (
    .clk          (clk),
    .por          (por),
    .reset        (core_reset),
    .start        (flush_start),
    .frontend_idle(frontend_idle),
    .transit_valid(transit_valid),
    .last_lsn     (last_lsn),
    .lane_wm_valid(rx_wm_valid),
    .lane_idle    (rx_idle),
    .lane_clean   (rx_clean),
    .stop         (flush_stop),
    .lane_flush   (lane_flush),
    .busy         (flush_busy),
    .done         (flush_done),
    .flush_lsn    (flush_lsn)
  );

  // APB
  logic        apb_request;
  logic        apb_request_write;
  logic [11:0] apb_request_address;
  logic [31:0] apb_request_wdata;
  logic        apb_acknowledge;
  logic        apb_response_error;
  logic [31:0] apb_response_rdata;

  lre_apb_bridge u_apb_bridge (
    .pclk           (pclk),
    .presetn        (presetn),
    .test_mode      (test_mode),
    .psel           (apb_psel),
    .penable        (apb_penable),
    .pwrite         (apb_pwrite),
    .paddr          (apb_paddr),
    .pwdata         (apb_pwdata),
    .prdata         (apb_prdata),
    .pready         (apb_pready),
    .pslverr        (apb_pslverr),
    .request        (apb_request),
    .request_write  (apb_request_write),
    .request_address(apb_request_address),
    .request_wdata  (apb_request_wdata),
    .acknowledge    (apb_acknowledge),
    .response_error (apb_response_error),
    .response_rdata (apb_response_rdata)
  );

  lre_regs u_regs (
    .clk            (clk),
    .por            (por),
    .reset          (core_reset),
    .core_busy      (core_busy),
    .request        (apb_request),
    .request_write  (apb_request_write),
    .request_address(apb_request_address),
    .request_wdata  (apb_request_wdata),
    .acknowledge    (apb_acknowledge),
    .response_error (apb_response_error),
    .response_rdata (apb_response_rdata),
    .frontend_idle  (frontend_idle),
    .transit_valid  (transit_valid),
    .lane_idle      (rx_idle),
    .lane_wcredit   (rx_wcredit),
    .flush_busy     (flush_busy),
    .flush_done     (flush_done),
    .flush_lsn      (flush_lsn),
    .wmark_lsn      (wmark_lsn),
    .error_pulse    (error_pulse),
    .record_pulse   (record_pulse),
    .applied        (rx_applied),
    .skipped        (rx_skipped),
    .swapin         (rx_swapin),
    .dram_errors    (dram_errors),
    .page_base      (page_base),
    .flush_start    (flush_start)
  );

  // MEMORY TEST
  logic        mbist_request;
  logic        mbist_acknowledge;
  logic        result_done;
  logic        result_fail;
  logic [55:0] result_macros;

  lre_mbist_ctrl u_mbist_ctrl (
    .clk            (clk),
    .por            (por),
    .tap_request    (mbist_request),
    .tap_acknowledge(mbist_acknowledge),
    .test_request   (test_request),
    .bist_start     (frontend_bist_start),
    .test_finished  (test_finished),
    .unit_done      ({rx_bist_done, frontend_bist_done}),
    .staging_fail   (frontend_bist_fail),
    .lane_fail      (rx_bist_fail),
    .result_done    (result_done),
    .result_fail    (result_fail),
    .result_macros  (result_macros)
  );

  lre_tap u_tap (
    .tck              (tck),
    .trst_n           (trst_n),
    .tms              (tms),
    .tdi              (tdi),
    .tdo              (tdo),
    .mbist_request    (mbist_request),
    .mbist_acknowledge(mbist_acknowledge),
    .result_done      (result_done),
    .result_fail      (result_fail),
    .result_macros    (result_macros)
  );

endmodule
