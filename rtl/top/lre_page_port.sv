// Page port: AXI4 manager that moves 8 KB pages between DRAM and the replay lanes.
module lre_page_port (
  input  logic              clk,
  input  logic              reset,          // core reset
  input  logic              por,            // immediate reset from dram_aresetn
  input  logic              drain,          // finish started bursts, issue nothing new
  input  logic              scan_en,
  input  logic [47:13]      page_base,
  output logic              quiet,          // no burst started and no response owed

  // LANE SIDE
  input  logic [3:0]        req_valid,
  input  logic [3:0]        req_write,
  input  logic [3:0][31:0]  req_page,
  input  logic [3:0][63:0]  req_lsn,
  input  logic [3:0]        lane_wvalid,    // lane pins: the receive registers are in here, one per pair
  input  logic [3:0][255:0] lane_wdata,
  output logic [3:0]        lane_wcredit,
  output logic [3:0]        lane_wdone,
  output logic [3:0]        lane_rvalid,
  output logic [3:0]        lane_rlast,
  output logic [255:0]      rdata_north,    // lanes 1 and 3
  output logic [255:0]      rdata_south,    // lanes 0 and 2
  output logic [1:0]        dram_errors,    // non-OKAY responses this cycle

  // AXI4 MANAGER
  output logic              dram_awvalid,
  input  logic              dram_awready,
  output logic [3:0]        dram_awid,
  output logic [47:0]       dram_awaddr,
  output logic [7:0]        dram_awlen,
  output logic [2:0]        dram_awsize,
  output logic [1:0]        dram_awburst,
  output logic              dram_wvalid,
  input  logic              dram_wready,
  output logic [255:0]      dram_wdata,
  output logic [31:0]       dram_wstrb,
  output logic              dram_wlast,
  input  logic              dram_bvalid,
  output logic              dram_bready,
  input  logic [3:0]        dram_bid,
  input  logic [1:0]        dram_bresp,
  output logic              dram_arvalid,
  input  logic              dram_arready,
  output logic [3:0]        dram_arid,
  output logic [47:0]       dram_araddr,
  output logic [7:0]        dram_arlen,
  output logic [2:0]        dram_arsize,
  output logic [1:0]        dram_arburst,
  input  logic              dram_rvalid,
  output logic              dram_rready,
  input  logic [3:0]        dram_rid,
  input  logic [255:0]      dram_rdata,
  input  logic [1:0]        dram_rresp,
  input  logic              dram_rlast
);

  // Covers the credit round trip (a lane's latency from pp_wcredit to pp_wvalid plus four) with two cycles to spare,
  // so W beats can leave every cycle.
  localparam int BUFFER_DEPTH = 10;
  localparam int CBITS = $clog2(BUFFER_DEPTH + 1);

  localparam logic [1:0] JOB_FIRST = 2'd0;
  localparam logic [1:0] JOB_SECOND = 2'd1;
  localparam logic [1:0] JOB_LSN = 2'd2;

  typedef enum logic [2:0] {
    WB_IDLE,
    WB_PENDING,     // request taken, first AW not yet issued
    WB_BURSTS,      // both page bursts issued, responses owed
    WB_LSN_WAIT,    // both responses back, LSN beat not yet issued
    WB_LSN_BUSY     // LSN beat issued, its response owed
  } writeback_state_t;

  // REQUEST CAPTURE
  logic [3:0][47:13] read_address;
  logic [3:0][47:13] write_address;
  logic [3:0][63:0]  write_lsn;

  for (genvar k = 0; k < 4; k++) begin : g_request
    logic [47:13] address;
    logic         read_clk;
    logic         write_clk;
    logic [47:13] read_value;
    logic [47:13] write_value;
    logic [63:0]  lsn_value;

    assign address = page_base + 35'(req_page[k]);

    lre_clock_gate u_read_gate (
      .clk      (clk),
      .enable   (req_valid[k] && !req_write[k]),
      .reset    (1'b0),
      .scan_en  (scan_en),
      .gated_clk(read_clk)
    );

    lre_clock_gate u_write_gate (
      .clk      (clk),
      .enable   (req_valid[k] && req_write[k]),
      .reset    (1'b0),
      .scan_en  (scan_en),
      .gated_clk(write_clk)
    );

    always_ff @(posedge read_clk) begin
      read_value <= address;
    end

    always_ff @(posedge write_clk) begin
      write_value <= address;
      lsn_value <= req_lsn[k];
    end

    assign read_address[k] = read_value;
    assign write_address[k] = write_value;
    assign write_lsn[k] = lsn_value;
  end

  // READ ADDRESS CHANNEL
  logic        arvalid_q;
  logic [1:0]  arid_q;
  logic [47:12] araddr_q;
  logic        ar_second;     // the second burst of the page on AR is owed
  logic [3:0]  read_pending;
  logic        ar_grant_valid;
  logic [1:0]  ar_grant;
  logic        ar_load;
  logic        ar_take;
  logic [3:0]  read_owed;     // read bursts whose last beat has not arrived
  logic        r_valid_q;
  logic        r_last_q;

  assign ar_load = !arvalid_q || dram_arready;
  assign ar_take = ar_load && !drain && (ar_second || ar_grant_valid);

  lre_round_robin u_read_arbiter (
    .clk        (clk),
    .reset      (reset),
    .request    (read_pending),
    .advance    (ar_take && !ar_second),
    .grant_valid(ar_grant_valid),
    .grant      (ar_grant)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      arvalid_q <= 1'b0;
      ar_second <= 1'b0;
      read_pending <= '0;
      read_owed <= '0;
    end else begin
      if (ar_load)
        arvalid_q <= ar_take;
      if (ar_take)
        ar_second <= !ar_second;
      for (int k = 0; k < 4; k++) begin
        if (req_valid[k] && !req_write[k])
          read_pending[k] <= 1'b1;
        else if (ar_take && !ar_second && ar_grant == 2'(k))
          read_pending[k] <= 1'b0;
      end
      read_owed <= read_owed + 4'(ar_take) - 4'(r_valid_q && r_last_q);
    end
  end

  // The address fields are reset too, so that no AXI output is unknown after reset.
  always_ff @(posedge clk) begin
    if (reset) begin
      arid_q <= '0;
      araddr_q <= '0;
    end else if (ar_take) begin
      if (ar_second) begin
        araddr_q[12] <= 1'b1;
      end else begin
        arid_q <= ar_grant;
        araddr_q <= {read_address[ar_grant], 1'b0};
      end
    end
  end

  assign dram_arvalid = arvalid_q && !por;
  assign dram_arid = {2'b00, arid_q};
  assign dram_araddr = {araddr_q, 12'h000};
  assign dram_arlen = 8'd127;
  assign dram_arsize = 3'd5;
  assign dram_arburst = 2'd1;

  // READ DATA
  // The north lanes take the input register directly. The south lanes get one more register in the south half, so that
  // no path runs the length of the spine in one cycle. Each lane's pp_rvalid and pp_rlast are aligned with its own copy.
  logic         rready_q;
  logic         r_take;
  logic [1:0]   r_lane_q;
  logic         r_error_q;
  logic         r_second_q;   // the beat belongs to the page's second burst
  logic [255:0] r_data_q;
  logic         r_input_clk;
  logic         r_south_clk;
  logic [3:0]   read_half;    // the lane's second burst is returning

  assign r_take = dram_rvalid && rready_q;

  always_ff @(posedge clk) begin
    if (por)
      rready_q <= 1'b0;
    else
      rready_q <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      r_valid_q <= 1'b0;
      read_half <= '0;
      lane_rvalid <= '0;
      lane_rlast <= '0;
    end else begin
      r_valid_q <= r_take;
      for (int k = 0; k < 4; k++)
        if (r_take && dram_rid[1:0] == 2'(k) && dram_rlast)
          read_half[k] <= !read_half[k];
      for (int k = 1; k < 4; k += 2) begin
        lane_rvalid[k] <= r_take && dram_rid[1:0] == 2'(k);
        lane_rlast[k] <= r_take && dram_rid[1:0] == 2'(k) && dram_rlast && read_half[k];
      end
      for (int k = 0; k < 4; k += 2) begin
        lane_rvalid[k] <= r_valid_q && r_lane_q == 2'(k);
        lane_rlast[k] <= r_valid_q && r_lane_q == 2'(k) && r_last_q && r_second_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    r_lane_q <= dram_rid[1:0];
    r_last_q <= dram_rlast;
    r_second_q <= read_half[dram_rid[1:0]];
    r_error_q <= (dram_rresp != 2'b00);
  end

  lre_clock_gate u_r_input_gate (
    .clk      (clk),
    .enable   (dram_rvalid),
    .reset    (1'b0),
    .scan_en  (scan_en),
    .gated_clk(r_input_clk)
  );

  always_ff @(posedge r_input_clk) begin
    r_data_q <= dram_rdata;
  end

  lre_clock_gate u_r_south_gate (
    .clk      (clk),
    .enable   (r_valid_q && !r_lane_q[0]),
    .reset    (1'b0),
    .scan_en  (scan_en),
    .gated_clk(r_south_clk)
  );

  always_ff @(posedge r_south_clk) begin
    rdata_south <= r_data_q;
  end

  assign rdata_north = r_data_q;

  assign dram_rready = rready_q;

  // WRITE ADDRESS CHANNEL
  writeback_state_t wb_state [4];
  logic [3:0]  wb_half;       // one of the two burst responses has returned
  logic        awvalid_q;
  logic [1:0]  awid_q;
  logic [47:12] awaddr_q;
  logic        awlen_long;
  logic        aw_second;     // the second burst of the page on AW is owed
  logic [3:0]  aw_request;
  logic        aw_grant_valid;
  logic [1:0]  aw_grant;
  logic        aw_grant_lsn;
  logic        aw_load;
  logic        aw_take;
  logic [3:0]  write_owed;    // write bursts whose response has not arrived
  logic        credits_idle;
  logic        job_room;
  logic [1:0]  job_lane;
  logic [1:0]  job_kind;
  logic        b_valid_q;
  logic [1:0]  b_lane_q;
  logic        b_error_q;
  logic        bready_q;

  for (genvar k = 0; k < 4; k++) begin : g_aw_request
    assign aw_request[k] = (wb_state[k] == WB_PENDING && credits_idle) || wb_state[k] == WB_LSN_WAIT;
  end

  lre_round_robin u_write_arbiter (
    .clk        (clk),
    .reset      (reset),
    .request    (aw_request),
    .advance    (aw_take && !aw_second),
    .grant_valid(aw_grant_valid),
    .grant      (aw_grant)
  );

  assign aw_grant_lsn = (wb_state[aw_grant] == WB_LSN_WAIT);
  assign aw_load = !awvalid_q || dram_awready;
  assign aw_take = aw_load && !drain && job_room && (aw_second || aw_grant_valid);
  assign job_lane = aw_second ? awid_q : aw_grant;
  assign job_kind = aw_second ? JOB_SECOND : (aw_grant_lsn ? JOB_LSN : JOB_FIRST);

  always_ff @(posedge clk) begin
    if (reset) begin
      awvalid_q <= 1'b0;
      aw_second <= 1'b0;
      write_owed <= '0;
    end else begin
      if (aw_load)
        awvalid_q <= aw_take;
      if (aw_take)
        aw_second <= (job_kind == JOB_FIRST);
      write_owed <= write_owed + 4'(aw_take) - 4'(b_valid_q);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      awid_q <= '0;
      awlen_long <= 1'b0;
      awaddr_q <= '0;
    end else if (aw_take) begin
      awid_q <= job_lane;
      awlen_long <= (job_kind != JOB_LSN);
      if (aw_second)
        awaddr_q[12] <= 1'b1;
      else
        awaddr_q <= {write_address[aw_grant], 1'b0};
    end
  end

  assign dram_awvalid = awvalid_q && !por;
  assign dram_awid = {2'b00, awid_q};
  assign dram_awaddr = {awaddr_q, 12'h000};
  assign dram_awlen = awlen_long ? 8'd127 : 8'd0;
  assign dram_awsize = 3'd5;
  assign dram_awburst = 2'd1;

  // WRITE-BACK STATE PER LANE
  always_ff @(posedge clk) begin
    if (reset) begin
      for (int k = 0; k < 4; k++)
        wb_state[k] <= WB_IDLE;
      wb_half <= '0;
      lane_wdone <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        lane_wdone[k] <= 1'b0;
        case (wb_state[k])
          WB_IDLE:
            if (req_valid[k] && req_write[k])
              wb_state[k] <= WB_PENDING;
          WB_PENDING:
            if (aw_take && !aw_second && aw_grant == 2'(k))
              wb_state[k] <= WB_BURSTS;
          WB_BURSTS:
            if (b_valid_q && b_lane_q == 2'(k)) begin
              wb_half[k] <= !wb_half[k];
              if (wb_half[k])
                wb_state[k] <= WB_LSN_WAIT;
            end
          WB_LSN_WAIT:
            if (aw_take && !aw_second && aw_grant == 2'(k))
              wb_state[k] <= WB_LSN_BUSY;
          WB_LSN_BUSY:
            if (b_valid_q && b_lane_q == 2'(k)) begin
              wb_state[k] <= WB_IDLE;
              lane_wdone[k] <= 1'b1;
            end
          default:
            wb_state[k] <= WB_IDLE;
        endcase
      end
    end
  end

  // WRITE RESPONSE
  always_ff @(posedge clk) begin
    if (por)
      bready_q <= 1'b0;
    else
      bready_q <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (reset)
      b_valid_q <= 1'b0;
    else
      b_valid_q <= dram_bvalid && bready_q;
  end

  always_ff @(posedge clk) begin
    b_lane_q <= dram_bid[1:0];
    b_error_q <= (dram_bresp != 2'b00);
  end

  assign dram_bready = bready_q;
  assign dram_errors = {r_valid_q && r_error_q, b_valid_q && b_error_q};

  // WRITE CREDITS
  // A new page's credits wait until every beat of the previous page has arrived, so beats of two lanes never meet.
  logic [8:0]      credits_left;
  logic [1:0]      credit_lane;
  logic [CBITS-1:0] reserved;     // buffer entries promised to credits
  logic [CBITS-1:0] in_flight;    // credits whose beat has not arrived
  logic            credit_issue;
  logic            buffer_push;
  logic            buffer_pop;

  assign credits_idle = (credits_left == 9'd0) && (in_flight == '0);
  assign credit_issue = (credits_left != 9'd0) && (reserved != CBITS'(BUFFER_DEPTH)) && !drain;

  always_ff @(posedge clk) begin
    if (reset) begin
      credits_left <= '0;
      credit_lane <= '0;
      reserved <= '0;
      in_flight <= '0;
      lane_wcredit <= '0;
    end else begin
      if (aw_take && job_kind == JOB_FIRST) begin
        credits_left <= 9'd256;
        credit_lane <= aw_grant;
      end else if (credit_issue) begin
        credits_left <= credits_left - 1'b1;
      end
      reserved <= reserved + CBITS'(credit_issue) - CBITS'(buffer_pop);
      in_flight <= in_flight + CBITS'(credit_issue) - CBITS'(buffer_push);
      for (int k = 0; k < 4; k++)
        lane_wcredit[k] <= credit_issue && credit_lane == 2'(k);
    end
  end

  // WRITE BEATS
  // Only the lane holding the credits sends beats, so each pair of lanes shares one receive register: the south pair's
  // in the south half, so that the run north to the buffer starts from a register.
  logic         south_valid;
  logic [255:0] south_data;
  logic         south_clk;
  logic         north_valid;
  logic [255:0] north_data;
  logic         north_clk;
  logic         buffer_not_empty;
  logic [255:0] buffer_head;

  always_ff @(posedge clk) begin
    if (reset) begin
      south_valid <= 1'b0;
      north_valid <= 1'b0;
    end else begin
      south_valid <= lane_wvalid[0] || lane_wvalid[2];
      north_valid <= lane_wvalid[1] || lane_wvalid[3];
    end
  end

  lre_clock_gate u_south_gate (
    .clk      (clk),
    .enable   (lane_wvalid[0] || lane_wvalid[2]),
    .reset    (1'b0),
    .scan_en  (scan_en),
    .gated_clk(south_clk)
  );

  lre_clock_gate u_north_gate (
    .clk      (clk),
    .enable   (lane_wvalid[1] || lane_wvalid[3]),
    .reset    (1'b0),
    .scan_en  (scan_en),
    .gated_clk(north_clk)
  );

  always_ff @(posedge south_clk) begin
    south_data <= lane_wvalid[0] ? lane_wdata[0] : lane_wdata[2];
  end

  always_ff @(posedge north_clk) begin
    north_data <= lane_wvalid[1] ? lane_wdata[1] : lane_wdata[3];
  end

  assign buffer_push = south_valid || north_valid;

  lre_write_buffer #(
    .DEPTH(BUFFER_DEPTH)
  ) u_buffer (
    .clk      (clk),
    .reset    (reset),
    .scan_en  (scan_en),
    .push     (buffer_push),
    .push_data(south_valid ? south_data : north_data),
    .pop      (buffer_pop),
    .not_empty(buffer_not_empty),
    .head     (buffer_head)
  );

  // W JOBS
  // One job per issued AW, kept in AW order because AXI4 write data follows the order of the addresses.
  logic [3:0][1:0] job_lanes;
  logic [3:0][1:0] job_kinds;
  logic [1:0]      job_write;
  logic [1:0]      job_read;
  logic [2:0]      job_count;
  logic            job_pop;
  logic [1:0]      head_lane;
  logic            head_lsn;
  logic            head_first;

  assign job_room = (job_count != 3'd4);
  assign head_lane = job_lanes[job_read];
  assign head_lsn = (job_kinds[job_read] == JOB_LSN);
  assign head_first = (job_kinds[job_read] == JOB_FIRST);

  always_ff @(posedge clk) begin
    if (reset) begin
      job_write <= '0;
      job_read <= '0;
      job_count <= '0;
    end else begin
      if (aw_take)
        job_write <= job_write + 1'b1;
      if (job_pop)
        job_read <= job_read + 1'b1;
      job_count <= job_count + 3'(aw_take) - 3'(job_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (aw_take) begin
      job_lanes[job_write] <= job_lane;
      job_kinds[job_write] <= job_kind;
    end
  end

  // WRITE DATA CHANNEL
  // While draining, every beat not yet presented goes out with its strobes low and without waiting for lane data.
  logic         wvalid_q;
  logic [31:0]  wstrb_q;
  logic         wlast_q;
  logic [255:0] wdata_q;
  logic [6:0]   beat;
  logic         w_ready_beat;
  logic         w_load;
  logic         w_take;
  logic         w_last;
  logic         w_clk;

  assign w_ready_beat = (job_count != 3'd0) && (head_lsn || buffer_not_empty || drain);
  assign w_load = !wvalid_q || dram_wready;
  assign w_take = w_load && w_ready_beat;
  assign w_last = head_lsn || beat == 7'd127;
  assign buffer_pop = w_take && !head_lsn && buffer_not_empty;
  assign job_pop = w_take && w_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      wvalid_q <= 1'b0;
      wstrb_q <= '0;
      wlast_q <= 1'b0;
      beat <= '0;
    end else begin
      if (w_load)
        wvalid_q <= w_ready_beat;
      if (w_take) begin
        wlast_q <= w_last;
        beat <= w_last ? 7'd0 : beat + 1'b1;
        if (drain)
          wstrb_q <= 32'h0000_0000;
        else if (head_lsn)
          wstrb_q <= 32'h0000_00FF;
        else if (head_first && beat == 7'd0)
          wstrb_q <= 32'hFFFF_FF00;
        else
          wstrb_q <= 32'hFFFF_FFFF;
      end
    end
  end

  lre_clock_gate u_w_gate (
    .clk      (clk),
    .enable   (w_take),
    .reset    (1'b0),
    .scan_en  (scan_en),
    .gated_clk(w_clk)
  );

  always_ff @(posedge w_clk) begin
    wdata_q <= head_lsn ? {192'd0, write_lsn[head_lane]} : buffer_head;
  end

  assign dram_wvalid = wvalid_q && !por;
  assign dram_wdata = wdata_q;
  assign dram_wstrb = wstrb_q;
  assign dram_wlast = wlast_q;

  // DRAIN
  assign quiet = !arvalid_q && !awvalid_q && !wvalid_q && job_count == 3'd0 && read_owed == 4'd0 && write_owed == 4'd0;

  // ASSERTIONS
  a_ar_4k: assert property (@(posedge clk) disable iff (reset || por)
      !arvalid_q || 13'(dram_araddr[11:0]) + ((13'(dram_arlen) + 13'd1) << dram_arsize) <= 13'h1000)
    else $error("AR burst crosses a 4 KB boundary");
  a_aw_4k: assert property (@(posedge clk) disable iff (reset || por)
      !awvalid_q || 13'(dram_awaddr[11:0]) + ((13'(dram_awlen) + 13'd1) << dram_awsize) <= 13'h1000)
    else $error("AW burst crosses a 4 KB boundary");
  a_ar_hold: assert property (@(posedge clk) disable iff (reset || por)
      !$past(arvalid_q && !dram_arready) || (arvalid_q && dram_araddr == $past(dram_araddr) && dram_arid == $past(dram_arid)))
    else $error("AR changed before its handshake");
  a_aw_hold: assert property (@(posedge clk) disable iff (reset || por)
      !$past(awvalid_q && !dram_awready)
      || (awvalid_q && dram_awaddr == $past(dram_awaddr) && dram_awid == $past(dram_awid) && dram_awlen == $past(dram_awlen)))
    else $error("AW changed before its handshake");
  a_w_hold: assert property (@(posedge clk) disable iff (reset || por)
      !$past(wvalid_q && !dram_wready)
      || (wvalid_q && dram_wdata == $past(dram_wdata) && dram_wstrb == $past(dram_wstrb) && dram_wlast == $past(dram_wlast)))
    else $error("W changed before its handshake");
  a_r_id: assert property (@(posedge clk) disable iff (reset || por) !(dram_rvalid && rready_q) || dram_rid[3:2] == 2'b00)
    else $error("read data with a foreign ID");
  a_b_id: assert property (@(posedge clk) disable iff (reset || por) !(dram_bvalid && bready_q) || dram_bid[3:2] == 2'b00)
    else $error("write response with a foreign ID");
  a_one_writer: assert property (@(posedge clk) disable iff (reset) !(south_valid && north_valid))
    else $error("write beats of two lanes met");
  a_beat_owed: assert property (@(posedge clk) disable iff (reset) !buffer_push || in_flight != '0)
    else $error("write beat without a credit");

endmodule
