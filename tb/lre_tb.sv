`timescale 1ns/1ps

module lre_tb;

  import lre_model_pkg::*;
  import lre_tb_pkg::*;

  // REGISTERS
  localparam bit [11:0] ID_REG = 12'h000;
  localparam bit [11:0] CTRL = 12'h004;
  localparam bit [11:0] STATUS = 12'h008;
  localparam bit [11:0] PAGE_BASE_LO = 12'h00C;
  localparam bit [11:0] PAGE_BASE_HI = 12'h010;
  localparam bit [11:0] ERR_COUNT = 12'h014;
  localparam bit [11:0] RECORD_COUNT = 12'h018;
  localparam bit [11:0] APPLIED_COUNT = 12'h01C;
  localparam bit [11:0] SKIPPED_COUNT = 12'h020;
  localparam bit [11:0] SWAP_COUNT = 12'h024;
  localparam bit [11:0] DRAM_ERR_COUNT = 12'h028;
  localparam bit [11:0] FLUSH_LSN_LO = 12'h030;
  localparam bit [11:0] FLUSH_LSN_HI = 12'h034;
  localparam bit [11:0] WMARK_LO = 12'h038;
  localparam bit [11:0] WMARK_HI = 12'h03C;
  localparam bit [31:0] BLOCK_ID = 32'h4C52_4531;

  // TAP
  localparam bit [3:0] IR_IDCODE = 4'b0001;
  localparam bit [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam bit [3:0] IR_MBIST_STAT = 4'b1001;
  localparam bit [3:0] IR_BYPASS = 4'b1111;
  localparam bit [31:0] IDCODE = 32'h1C0D_E4E7;

  // CLOCKS
  localparam real PCLK_NS = 10.0;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic tck = 1'b0;

  initial begin
    real requested;
    if ($value$plusargs("period_ns=%f", requested))
      period_ns = requested;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Odd offsets keep the three clocks from lining up.
  initial begin
    #0.37;
    forever #(PCLK_NS / 2.0) pclk = ~pclk;
  end

  initial begin
    #1.13;
    forever #10.0 tck = ~tck;
  end

  always @(posedge clk) cycle++;

  // RESETS AND TEST PINS
  logic rst_n = 1'b0;
  logic dram_aresetn = 1'b0;
  logic presetn = 1'b0;
  logic trst_n = 1'b0;
  logic bist_drain = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [39:0] scan_in = '0;
  logic [39:0] scan_out;

  // DUT
  logic         log_tvalid;
  logic         log_tready;
  logic [511:0] log_tdata;
  logic         xbus_in_valid;
  logic [511:0] xbus_in_data;
  logic         xbus_out_valid;
  logic [511:0] xbus_out_data;
  logic         dram_awvalid;
  logic         dram_awready;
  logic [3:0]   dram_awid;
  logic [47:0]  dram_awaddr;
  logic [7:0]   dram_awlen;
  logic [2:0]   dram_awsize;
  logic [1:0]   dram_awburst;
  logic         dram_wvalid;
  logic         dram_wready;
  logic [255:0] dram_wdata;
  logic [31:0]  dram_wstrb;
  logic         dram_wlast;
  logic         dram_bvalid;
  logic         dram_bready;
  logic [3:0]   dram_bid;
  logic [1:0]   dram_bresp;
  logic         dram_arvalid;
  logic         dram_arready;
  logic [3:0]   dram_arid;
  logic [47:0]  dram_araddr;
  logic [7:0]   dram_arlen;
  logic [2:0]   dram_arsize;
  logic [1:0]   dram_arburst;
  logic         dram_rvalid;
  logic         dram_rready;
  logic [3:0]   dram_rid;
  logic [255:0] dram_rdata;
  logic [1:0]   dram_rresp;
  logic         dram_rlast;
  logic [63:0]  wmark_lsn;
  logic         wmark_valid;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         tms;
  logic         tdi;
  logic         tdo;

  lre_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .dram_aresetn   (dram_aresetn),
    .log_tvalid     (log_tvalid),
    .log_tready     (log_tready),
    .log_tdata      (log_tdata),
    .xbus_in_valid  (xbus_in_valid),
    .xbus_in_data   (xbus_in_data),
    .xbus_out_valid (xbus_out_valid),
    .xbus_out_data  (xbus_out_data),
    .dram_awvalid   (dram_awvalid),
    .dram_awready   (dram_awready),
    .dram_awid      (dram_awid),
    .dram_awaddr    (dram_awaddr),
    .dram_awlen     (dram_awlen),
    .dram_awsize    (dram_awsize),
    .dram_awburst   (dram_awburst),
    .dram_wvalid    (dram_wvalid),
    .dram_wready    (dram_wready),
    .dram_wdata     (dram_wdata),
    .dram_wstrb     (dram_wstrb),
    .dram_wlast     (dram_wlast),
    .dram_bvalid    (dram_bvalid),
    .dram_bready    (dram_bready),
    .dram_bid       (dram_bid),
    .dram_bresp     (dram_bresp),
    .dram_arvalid   (dram_arvalid),
    .dram_arready   (dram_arready),
    .dram_arid      (dram_arid),
    .dram_araddr    (dram_araddr),
    .dram_arlen     (dram_arlen),
    .dram_arsize    (dram_arsize),
    .dram_arburst   (dram_arburst),
    .dram_rvalid    (dram_rvalid),
    .dram_rready    (dram_rready),
    .dram_rid       (dram_rid),
    .dram_rdata     (dram_rdata),
    .dram_rresp     (dram_rresp),
    .dram_rlast     (dram_rlast),
    .wmark_lsn      (wmark_lsn),
    .wmark_valid    (wmark_valid),
    .pclk           (pclk),
    .presetn        (presetn),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .tck            (tck),
    .tms            (tms),
    .tdi            (tdi),
    .tdo            (tdo),
    .trst_n         (trst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // BENCH COMPONENTS
  lre_tb_log u_log (
    .clk        (clk),
    .log_tready (log_tready),
    .log_tvalid (log_tvalid),
    .log_tdata  (log_tdata)
  );

  lre_tb_dram u_dram (
    .clk          (clk),
    .dram_aresetn (dram_aresetn),
    .rst_n        (rst_n),
    .bist_drain   (bist_drain),
    .dram_awvalid (dram_awvalid),
    .dram_awready (dram_awready),
    .dram_awid    (dram_awid),
    .dram_awaddr  (dram_awaddr),
    .dram_awlen   (dram_awlen),
    .dram_awsize  (dram_awsize),
    .dram_awburst (dram_awburst),
    .dram_wvalid  (dram_wvalid),
    .dram_wready  (dram_wready),
    .dram_wdata   (dram_wdata),
    .dram_wstrb   (dram_wstrb),
    .dram_wlast   (dram_wlast),
    .dram_bvalid  (dram_bvalid),
    .dram_bready  (dram_bready),
    .dram_bid     (dram_bid),
    .dram_bresp   (dram_bresp),
    .dram_arvalid (dram_arvalid),
    .dram_arready (dram_arready),
    .dram_arid    (dram_arid),
    .dram_araddr  (dram_araddr),
    .dram_arlen   (dram_arlen),
    .dram_arsize  (dram_arsize),
    .dram_arburst (dram_arburst),
    .dram_rvalid  (dram_rvalid),
    .dram_rready  (dram_rready),
    .dram_rid     (dram_rid),
    .dram_rdata   (dram_rdata),
    .dram_rresp   (dram_rresp),
    .dram_rlast   (dram_rlast)
  );

  lre_tb_apb u_apb (
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr)
  );

  lre_tb_jtag u_jtag (
    .tck (tck),
    .tms (tms),
    .tdi (tdi),
    .tdo (tdo)
  );

  lre_tb_check u_check (
    .clk            (clk),
    .rst_n          (rst_n),
    .dram_aresetn   (dram_aresetn),
    .log_tready     (log_tready),
    .xbus_out_valid (xbus_out_valid),
    .xbus_out_data  (xbus_out_data),
    .xbus_in_valid  (xbus_in_valid),
    .xbus_in_data   (xbus_in_data),
    .wmark_lsn      (wmark_lsn),
    .wmark_valid    (wmark_valid)
  );

  lre_tb_aresetn u_aresetn (
    .pclk        (pclk),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pready  (apb_pready)
  );

  // RUN STATE
  string test_name = "workload";
  longint unsigned deadline = 100_000;  // watchdog, core cycles
  bit [63:0] flush_point = '0;           // FLUSH_LSN of the last completed flush
  bit exact_counts = 1'b1;               // no reset since power-on, so the apply and skip split is known
  bit [47:0] page_base = '0;

  always @(posedge clk)
    if (cycle > deadline) begin
      $display("BENCH ERROR cycle %0d watchdog: %s still running", cycle, test_name);
      $display("BENCH FAIL");
      $finish;
    end

  // COMMON STEPS
  // Bench actions happen mid-cycle, between the drive and sample points of the components.
  task automatic tick(input int cycles = 1);
    repeat (cycles) @(posedge clk);
    #(period_ns * 0.5);
  endtask

  task automatic new_epoch();
    model.core_reset();
    u_dram.new_epoch();
    u_check.new_epoch();
  endtask

  // A gate-level run starts from random or all-ones state, in which the
  // reset synchronizers can come up released. Assertions are held off until
  // every reset has been asserted for 20 cycles.
  task automatic power_up();
    $assertoff;
    rst_n = 1'b0;
    dram_aresetn = 1'b0;
    presetn = 1'b0;
    trst_n = 1'b0;
    tick(20);
    $asserton;
    trst_n = 1'b1;
    presetn = 1'b1;
    tick(3);
    dram_aresetn = 1'b1;
    rst_n = 1'b1;
    new_epoch();
    u_check.enabled = 1'b1;
    u_jtag.idle(2);
  endtask

  task automatic program_base(input bit [47:0] base);
    bit [31:0] value;
    u_apb.write(PAGE_BASE_LO, base[31:0]);
    u_apb.write(PAGE_BASE_HI, {16'h0, base[47:32]});
    u_apb.expect_value(PAGE_BASE_LO, {base[31:13], 13'h0}, "PAGE_BASE_LO");
    u_apb.read(PAGE_BASE_HI, value);
    if (value[15:0] != base[47:32])
      fail("APB", $sformatf("PAGE_BASE_HI reads %h, written %h", value[15:0], base[47:32]));
    page_base = base;
    u_dram.page_base = base;
  endtask

  // Flush and wait for FLUSH_DONE.
  task automatic flush(output bit [63:0] lsn);
    bit [31:0] status;
    bit [31:0] low;
    bit [31:0] high;
    int polls;
    u_apb.write(CTRL, 32'h1);
    polls = 0;
    forever begin
      u_apb.read(STATUS, status);
      if (status[2] && !status[1])
        break;
      polls++;
      if (polls > 600) begin
        fail("flush", $sformatf("no FLUSH_DONE after %0d polls, STATUS %h", polls, status));
        break;
      end
    end
    u_apb.read(FLUSH_LSN_LO, low);
    u_apb.read(FLUSH_LSN_HI, high);
    lsn = {high, low};
  endtask

  task automatic compare_pages(input string when);
    int unsigned wrong;
    bit [31:0] page;
    logic [255:0] seen;
    logic [255:0] expected;
    wrong = 0;
    if (model.known_page.first(page))
      do
        for (int index = 0; index < PAGE_BEATS; index++) begin
          seen = u_dram.beat(page, index);
          expected = model.expected_beat(page, index);
          if (seen !== expected) begin
            wrong++;
            if (wrong <= 3)
              fail("pages", $sformatf("%s: page %h beat %0d is %h, expected %h", when, page, index, seen, expected));
          end
        end
      while (model.known_page.next(page));
    if (wrong > 3)
      fail("pages", $sformatf("%s: %0d page beats differ from the model", when, wrong));
    note($sformatf("%s: %0d pages compared, %0d beats differ", when, model.known_page.size(), wrong));
  endtask

  // Stop the log between records, flush, and check that DRAM holds every record so far.
  task automatic checkpoint(input string when);
    bit [63:0] lsn;
    bit [31:0] status;
    longint unsigned limit;
    u_log.pause();
    limit = cycle + 20_000;
    while (!u_log.held() && cycle < limit)
      tick();
    if (!u_log.held())
      fail("log", "no record boundary to pause at");
    flush(lsn);
    if (lsn != model.last_lsn)
      fail("flush", $sformatf("%s: FLUSH_LSN %0d, last accepted LSN %0d", when, lsn, model.last_lsn));
    if (model.max_lsn == model.last_lsn)
      compare_pages(when);
    u_apb.read(STATUS, status);
    if (status[2:0] != 3'b101)
      fail("flush", $sformatf("%s: STATUS %h after the flush, expected IDLE and FLUSH_DONE", when, status));
    flush_point = lsn;
    u_log.resume();
  endtask

  task automatic check_counts();
    bit [31:0] records;
    bit [31:0] applied;
    bit [31:0] skipped;
    bit [31:0] swaps;
    bit [31:0] errors_counted;
    u_apb.read(RECORD_COUNT, records);
    u_apb.read(APPLIED_COUNT, applied);
    u_apb.read(SKIPPED_COUNT, skipped);
    u_apb.read(SWAP_COUNT, swaps);
    if (records != 32'(model.accepted))
      fail("counts", $sformatf("RECORD_COUNT %0d, records accepted %0d", records, model.accepted));
    if (applied + skipped != records)
      fail("counts", $sformatf("APPLIED_COUNT %0d + SKIPPED_COUNT %0d != RECORD_COUNT %0d", applied, skipped, records));
    if (exact_counts && (applied != 32'(model.applied) || skipped != 32'(model.skipped)))
      fail("counts", $sformatf("applied %0d skipped %0d, model %0d and %0d", applied, skipped, model.applied, model.skipped));
    if (swaps != 32'(u_dram.page_reads))
      fail("counts", $sformatf("SWAP_COUNT %0d, page reads seen %0d", swaps, u_dram.page_reads));
    u_apb.expect_value(ERR_COUNT, 32'(model.malformed), "ERR_COUNT");
    u_apb.read(DRAM_ERR_COUNT, errors_counted);
    if (errors_counted != 32'(u_dram.errors_sent))
      fail("counts", $sformatf("DRAM_ERR_COUNT %0d, error responses sent %0d", errors_counted, u_dram.errors_sent));
    note($sformatf("records %0d applied %0d skipped %0d malformed %0d page reads %0d write-backs %0d DRAM errors %0d",
                   records, applied, skipped, model.malformed, swaps, u_dram.page_writes, errors_counted));
  endtask

  // End of every run: the log is through, flush, and every page must match the model.
  task automatic finish_run();
    bit [63:0] lsn;
    bit [31:0] status;
    bit [31:0] low;
    bit [31:0] high;
    while (!u_log.drained())
      tick();
    flush(lsn);
    if (lsn != model.last_lsn)
      fail("flush", $sformatf("final FLUSH_LSN %0d, last accepted LSN %0d", lsn, model.last_lsn));
    compare_pages("end of run");
    check_counts();
    u_apb.read(STATUS, status);
    if (!status[0])
      fail("status", $sformatf("STATUS %h not IDLE after the final flush", status));
    if (wmark_valid)
      fail("wmark", "WMARK_VALID high with every record applied");
    u_apb.read(WMARK_LO, low);
    u_apb.read(WMARK_HI, high);
    if ({high, low} != wmark_lsn)
      fail("wmark", $sformatf("WMARK registers %0d, WMARK_LSN %0d", {high, low}, wmark_lsn));
    note($sformatf("log beats %0d, valid watermark cycles %0d, cycles %0d", u_log.beats_taken, u_check.wmark_cycles, cycle));
  endtask

  // Draining core reset in mid-traffic; the log restarts from the last flush in the first cycle after it.
  task automatic core_reset(input string why, input bit replay_all = 1'b0, input bit restart = 1'b1);
    longint unsigned limit;
    bit [31:0] data;
    bit error;
    bit aborted;
    note($sformatf("core reset: %s", why));
    exact_counts = 1'b0;
    u_log.stop();
    rst_n = 1'b0;
    tick(8);
    wait (!u_apb.busy);
    u_apb.expect_error(1'b0, ID_REG, "read during core reset");

    // every started transfer completes
    limit = cycle + 20_000;
    while (!u_dram.idle() && cycle < limit)
      tick();
    if (!u_dram.idle())
      fail("drain", "AXI transfers still open 20,000 cycles into rst_n");
    tick(60);
    if (!u_dram.idle())
      fail("drain", "AXI transfer started after the drain");
    if (wmark_valid || wmark_lsn != 0)
      fail("wmark", $sformatf("watermark valid %0d at %0d in core reset, expected low at 0", wmark_valid, wmark_lsn));

    rst_n = 1'b1;
    new_epoch();
    if (restart)
      u_log.start(replay_all ? 0 : log.restart_index(flush_point));
  endtask

  // Until the core is out of reset and answers APB.
  task automatic wait_core();
    bit [31:0] data;
    bit error;
    bit aborted;
    do begin
      tick(10);
      u_apb.access(1'b0, ID_REG, 32'h0, data, error, aborted);
    end while (error);
    if (data != BLOCK_ID)
      fail("APB", $sformatf("ID reads %h", data));
  endtask

  task automatic wait_records(input longint unsigned count);
    while (u_log.records_taken < count && !u_log.drained())
      tick();
  endtask

  // SCATTERED LOG
  // Records in runs on one page per lane, with pages drawn from a fixed set.
  task automatic add_scattered(input int records, input int pages_per_lane, input int shortest, input int longest,
                               input int run_longest, input int skip_percent);
    bit [31:0] pages [4][$];
    bit [31:0] current [4];
    int run_left [4];
    bit [31:0] page;
    int lane;
    int length;
    for (lane = 0; lane < 4; lane++) begin
      run_left[lane] = 0;
      current[lane] = '0;
      for (int k = 0; k < pages_per_lane; k++) begin
        page = log.make_page(lane, rng.range(0, 255));
        pages[lane].push_back(page);
        if (rng.chance(skip_percent))
          log.add_page(page, log.next_lsn + 64'(rng.range(0, records)));
        else
          log.add_page(page, 64'(rng.range(0, 3)));
      end
    end
    for (int r = 0; r < records; r++) begin
      lane = rng.range(0, 3);
      if (run_left[lane] == 0) begin
        current[lane] = pages[lane][rng.range(0, pages_per_lane - 1)];
        run_left[lane] = rng.range(1, run_longest);
      end
      run_left[lane]--;
      length = rng.range(shortest, longest);
      void'(log.add(current[lane], rng.range(8, PAGE_BYTES - length), length));
    end
  endtask

  function automatic int unsigned unaligned_offset(int unsigned length);
    int unsigned offset;
    do
      offset = 32 * rng.range(0, (PAGE_BYTES - length) / 32) + rng.range(1, 31);
    while (offset < 8 || offset + length > PAGE_BYTES);
    return offset;
  endfunction

  // RUNS
  task automatic run_workload();
    deadline = 60_000;
    u_dram.stalls = 1'b0;
    u_dram.latency_min = 16;
    log.next_lsn = 64'd5000;
    add_scattered(420, 12, 8, 64, 6, 15);
    power_up();
    program_base(48'h0A00_1234_E000);
    u_log.start(0);
    finish_run();
    if (u_dram.page_reads == 0 || u_dram.page_writes == 0)
      fail("workload", "no page moved in both directions");
    $display("FIGURE swap_page_cycles %0d", u_dram.longest_transfer);
  endtask

  task automatic run_hotpage();
    bit [31:0] pages [4][2];
    bit [63:0] warm_last;
    bit [63:0] last;
    bit [31:0] applied_start;
    int unsigned records;
    longint unsigned start;
    longint unsigned stop;
    longint unsigned limit;
    deadline = 40_000;
    u_dram.stalls = 1'b0;
    log.next_lsn = 64'd1000;
    for (int lane = 0; lane < 4; lane++)
      for (int k = 0; k < 2; k++) begin
        pages[lane][k] = log.make_page(lane, 16 * k + 4 * lane);
        log.add_page(pages[lane][k], 64'd0);
      end

    // Every record touches nine page beats, so the applied count gives the beats.
    records = 0;
    for (int r = 0; r < 616; r++) begin
      void'(log.add(pages[r % 4][r < 8 ? r / 4 : rng.range(0, 1)], unaligned_offset(256), 256));
      records++;
      if (r == 55)
        warm_last = log.last_lsn();
    end
    last = log.last_lsn();

    power_up();
    program_base(48'h0000_7654_2000);
    u_log.start(0);

    // The count is read when the watermark passes the warm-up; taking the time before the read starts
    // makes the figure err low.
    limit = cycle + 30_000;
    while (!(wmark_valid && wmark_lsn > warm_last) && cycle < limit)
      tick();
    start = cycle;
    u_apb.read(APPLIED_COUNT, applied_start);
    while (!(u_log.drained() && (!wmark_valid || wmark_lsn > last)) && cycle < limit)
      tick();
    stop = cycle;
    if (cycle >= limit)
      fail("hotpage", "watermark never passed the last record");
    finish_run();
    if (stop > start && applied_start < records)
      $display("FIGURE apply_beats_per_kcycle %0d", 9 * (records - applied_start) * 1000 / (stop - start));
    else
      fail("hotpage", $sformatf("no interval to measure (%0d records applied at cycle %0d, end %0d)", applied_start, start, stop));
    note($sformatf("%0d records of 9 beats applied from cycle %0d to %0d", records - applied_start, start, stop));
  endtask

  task automatic run_parser();
    bit [31:0] pages [8];
    lre_record record;
    int length;
    deadline = 60_000;
    u_dram.stalls = 1'b1;
    for (int k = 0; k < 8; k++) begin
      pages[k] = log.make_page(k % 4, rng.range(0, 255));
      log.add_page(pages[k], 64'd0);
    end
    log.next_lsn = 64'd10;

    // 100, 5, 6: both late records are compared with 100
    for (int r = 0; r < 6; r++)
      void'(log.add(pages[rng.range(0, 7)], rng.range(8, 4000), rng.range(1, 256)));
    log.next_lsn = 64'd100;
    void'(log.add(pages[0], 200, 40));
    void'(log.add_raw(64'd5, pages[1], 300, 24, 3'd1));
    void'(log.add_raw(64'd6, pages[2], 300, 24, 3'd1));
    void'(log.add_raw(64'd100, pages[3], 300, 24, 3'd1));
    log.next_lsn = 64'd101;

    // headers and padding at byte 56
    for (int round = 0; round < 6; round++) begin
      log.add_pad();
      void'(log.add(pages[rng.range(0, 7)], rng.range(8, 8000), rng.range(33, 40)));
      if (log.beat_offset() != 56)
        fail("parser", $sformatf("bench log at byte %0d, expected 56", log.beat_offset()));
      case (round % 3)
        0: log.add_pad();
        1: void'(log.add(pages[rng.range(0, 7)], rng.range(8, 7900), rng.range(1, 8)));
        default: void'(log.add(pages[rng.range(0, 7)], rng.range(8, 7900), rng.range(100, 256)));
      endcase
    end
    log.add_pad();
    log.add_pad();

    // malformed records of every kind, between good ones
    for (int round = 0; round < 4; round++) begin
      length = rng.range(1, 256);
      void'(log.add_raw(log.next_lsn, pages[rng.range(0, 7)], rng.range(0, 7), length, 3'd1));
      void'(log.add(pages[rng.range(0, 7)], rng.range(8, 8192 - 64), 64));
      length = rng.range(2, 256);
      void'(log.add_raw(log.next_lsn, pages[rng.range(0, 7)], PAGE_BYTES - length + rng.range(1, length - 1), length, 3'd1));
      void'(log.add(pages[rng.range(0, 7)], rng.range(8, 8000), rng.range(1, 180)));
      void'(log.add_raw(log.next_lsn, pages[rng.range(0, 7)], rng.range(8, 7000), rng.range(1, 256),
                        round == 0 ? 3'd0 : 3'(rng.range(2, 7))));
      void'(log.add(pages[rng.range(0, 7)], rng.range(8, 8000), rng.range(1, 180)));
      record = log.add(pages[rng.range(0, 7)], rng.range(8, 8000), 16);
      void'(log.add_raw(record.lsn, pages[rng.range(0, 7)], rng.range(8, 8000), 16, 3'd1));
      void'(log.add_raw(record.lsn - 1, pages[rng.range(0, 7)], rng.range(8, 8000), 200, 3'd1));
      if (round == 1)
        void'(log.add_raw(64'hFFFF_FFFF_0000_0000, pages[0], 8, 8, 3'd3));
      void'(log.add(pages[rng.range(0, 7)], 8, 1));
      void'(log.add(pages[rng.range(0, 7)], PAGE_BYTES - 256, 256));
      void'(log.add(pages[rng.range(0, 7)], PAGE_BYTES - 1, 1));
    end

    // random lengths, padding anywhere
    for (int r = 0; r < 120; r++) begin
      if (rng.chance(12))
        log.add_pad();
      length = rng.range(1, 256);
      record = log.add(pages[rng.range(0, 7)], rng.range(8, PAGE_BYTES - length), length);
    end
    foreach (log.items[i])
      if (!log.items[i].pad)
        log.items[i].reserved = 8'(rng.next());

    power_up();
    program_base(48'hF000_0000_0000);         // pages above 2^31 wrap modulo 2^48
    u_log.idle_percent = 20;
    u_log.idle_max = 6;
    u_log.start(0);
    finish_run();

    foreach (model.bad_count[kind])
      note($sformatf("malformed %s: %0d", kind.name(), model.bad_count[kind]));
    if (model.bad_count.size() != 4)
      fail("parser", "the log lacks a kind of malformed record");
    u_apb.write(ERR_COUNT, 32'hFFFF_FFFF);
    u_apb.expect_value(ERR_COUNT, 32'h0, "ERR_COUNT after clearing");
  endtask

  task automatic run_alias();
    bit [31:0] aliases [3];
    bit [31:0] others [3];
    int index;
    int length;
    int event_kind;
    int unsigned mark;
    longint unsigned limit;
    deadline = 60_000;
    u_dram.stalls = 1'b1;
    u_dram.error_percent = 4;
    log.next_lsn = 64'd300;
    index = rng.range(0, 255);
    for (int k = 0; k < 3; k++) begin
      aliases[k] = log.make_page(1, index);
      log.add_page(aliases[k], 64'(rng.range(0, 1)) * 64'd340);
      others[k] = log.make_page(k == 1 ? 3 : k, rng.range(0, 255));
      log.add_page(others[k], 64'd0);
    end
    if (page_lane(aliases[0]) != page_lane(aliases[2]) || page_index(aliases[0]) != page_index(aliases[2]))
      fail("alias", "bench pages do not share lane and index");

    // groups of records closed by padding, released on page-port events
    for (int group = 0; group < 30; group++) begin
      repeat (rng.range(1, 3)) begin
        length = rng.range(8, 96);
        void'(log.add(aliases[rng.range(0, 2)], rng.range(8, PAGE_BYTES - length), length));
        if (rng.chance(30))
          void'(log.add(others[rng.range(0, 2)], rng.range(8, 4000), rng.range(8, 64)));
      end
      log.add_pad();
    end

    power_up();
    program_base(48'h0000_0040_0000);
    u_log.start(0);
    for (int group = 0; group < 30; group++) begin
      u_log.pause();
      while (!u_log.held() && !u_log.drained())
        tick();
      event_kind = rng.range(0, 4);
      case (event_kind)
        0: mark = u_dram.read_starts;
        1: mark = u_dram.page_reads;
        2: mark = u_dram.back_starts;
        3: mark = u_dram.backs_done;
        default: mark = 0;
      endcase
      limit = cycle + (event_kind == 4 ? rng.range(0, 400) : 2_000);
      while (cycle < limit) begin
        if (event_kind == 0 && u_dram.read_starts != mark) break;
        if (event_kind == 1 && u_dram.page_reads != mark) break;
        if (event_kind == 2 && u_dram.back_starts != mark) break;
        if (event_kind == 3 && u_dram.backs_done != mark) break;
        tick();
      end
      u_log.resume();
      tick();
    end
    finish_run();

    // any write clears the counter, whatever the data
    if (u_dram.errors_sent == 0)
      fail("alias", "no error response was sent");
    u_apb.write(DRAM_ERR_COUNT, 32'h0);
    u_apb.expect_value(DRAM_ERR_COUNT, 32'h0, "DRAM_ERR_COUNT after clearing");
  endtask

  task automatic run_window();
    bit [31:0] page_a;
    bit [31:0] page_b;
    bit [31:0] page_c;
    bit [31:0] others [3];
    lre_record waiting;
    bit rested;
    longint unsigned limit;
    longint unsigned first_byte;
    deadline = 50_000;
    u_dram.stalls = 1'b1;
    u_dram.ready_percent = 60;
    log.next_lsn = 64'd7000;
    page_a = log.make_page(0, 11);
    page_b = log.make_page(0, 12);
    page_c = log.make_page(0, 13);
    log.add_page(page_a, 64'd0);
    log.add_page(page_b, 64'd0);
    log.add_page(page_c, 64'd0);
    for (int k = 0; k < 3; k++) begin
      others[k] = log.make_page(k + 1, 40);
      log.add_page(others[k], 64'd0);
    end

    // both slots dirty, then a record that needs a swap and a train of records of a resident page
    for (int r = 0; r < 3; r++) begin
      void'(log.add(page_a, unaligned_offset(64), 64));
      void'(log.add(page_c, unaligned_offset(64), 64));
    end
    waiting = log.add(page_b, unaligned_offset(200), 200);
    for (int r = 0; r < 44; r++)
      void'(log.add(page_a, unaligned_offset(256), 256));
    for (int r = 0; r < 30; r++)
      void'(log.add(r % 4 == 3 ? page_b : others[r % 3], unaligned_offset(128), 128));

    // late beats
    // The log is held before every later beat of a 256-byte record, which the front end must take
    // whole. LSNs now have bit 55 set and low bits below the page LSNs so far, so the skip compare
    // depends on the upper bits.
    log.next_lsn = 64'h0080_0000_0000_0010;
    for (int r = 0; r < 16; r++) begin
      first_byte = log.position;
      void'(log.add(r % 4 == 0 ? page_a : others[r % 4 - 1], unaligned_offset(256), 256));
      u_log.hold_before[first_byte / LOG_BEAT_BYTES] = 200;
      for (longint unsigned beat = (first_byte + 16) / LOG_BEAT_BYTES + 1; beat <= (log.position - 1) / LOG_BEAT_BYTES; beat++)
        u_log.hold_before[beat] = 60;
    end

    // sixteen short records a lane, so every window entry takes such an LSN
    for (int r = 0; r < 64; r++)
      void'(log.add(r % 4 == 0 ? page_a : others[r % 4 - 1], rng.range(8, 4000), rng.range(8, 64)));

    power_up();
    program_base(48'h0000_0880_0000);
    u_log.start(0);

    // the watermark rests at the waiting record until its page arrives
    rested = 1'b0;
    limit = cycle + 30_000;
    while (!model.fetched.exists(page_b) && cycle < limit) begin
      if (wmark_valid && wmark_lsn == waiting.lsn)
        rested = 1'b1;
      else if (rested)
        fail("window", $sformatf("watermark left the waiting record %0d (valid %0d, %0d) before its page arrived",
                                 waiting.lsn, wmark_valid, wmark_lsn));
      tick();
    end
    if (!rested)
      fail("window", $sformatf("watermark never rested at the waiting record %0d", waiting.lsn));
    finish_run();
  endtask

  task automatic run_core_reset();
    bit [31:0] status;
    bit [31:0] data;
    bit [63:0] lsn;
    bit status_error;
    bit error;
    bit aborted;
    longint unsigned limit;
    deadline = 90_000;
    u_dram.stalls = 1'b1;
    log.next_lsn = 64'd20;
    add_scattered(150, 5, 8, 200, 5, 10);
    power_up();
    u_apb.expect_value(PAGE_BASE_LO, 32'h0, "PAGE_BASE_LO after power-on");
    program_base(48'h0000_3300_6000);
    u_log.start(0);
    wait_records(40);
    checkpoint("before the first core reset");

    // during a write-back
    limit = cycle + 20_000;
    while (!u_dram.writing(20) && cycle < limit)
      tick();
    if (!u_dram.writing(20))
      fail("core_reset", "no write-back to reset into");
    core_reset("write-back under way");

    // An APB access in the first pclk cycle after the reset: a flush if it is taken, nothing if it is refused.
    u_apb.access(1'b1, CTRL, 32'h1, data, error, aborted);
    note($sformatf("first APB access after the reset: PSLVERR %0d", error));
    limit = cycle + 20_000;
    forever begin
      u_apb.access(1'b0, STATUS, 32'h0, status, status_error, aborted);
      if (!status_error && (error || status[2]) || cycle > limit)
        break;
    end
    if (!error && !status[2])
      fail("core_reset", "flush taken after the reset never finished");
    if (error && status[2:1] != 0)
      fail("core_reset", $sformatf("refused flush had an effect, STATUS %h", status));
    if (!error) begin
      u_apb.read(FLUSH_LSN_LO, data);
      lsn[31:0] = data;
      u_apb.read(FLUSH_LSN_HI, data);
      lsn[63:32] = data;
      if (lsn != 0 && !model.taken_lsn.exists(lsn))
        fail("core_reset", $sformatf("FLUSH_LSN %0d is not an accepted LSN", lsn));
      if (lsn > flush_point)
        flush_point = lsn;
    end

    // with read data owed
    limit = cycle + 20_000;
    while (!u_dram.reading(10) && cycle < limit)
      tick();
    if (!u_dram.reading(10))
      fail("core_reset", "no page read to reset into");
    core_reset("read data owed");
    finish_run();

    // replay of the same pages from older images
    core_reset("between two replays", 1'b1);
    u_dram.restore();
    model.restore();
    finish_run();
  endtask

  task automatic run_apb_reset();
    bit [31:0] value;
    bit [31:0] records_before;
    bit [31:0] data;
    bit error;
    bit aborted;
    deadline = 60_000;
    u_dram.stalls = 1'b1;
    log.next_lsn = 64'd900;
    add_scattered(110, 4, 8, 128, 4, 0);
    power_up();

    // register map
    u_apb.expect_value(ID_REG, BLOCK_ID, "ID");
    u_apb.expect_value(CTRL, 32'h0, "CTRL");
    u_apb.expect_error(1'b0, 12'h02C, "read of an unlisted address");
    u_apb.expect_error(1'b1, 12'h040, "write of an unlisted address");
    u_apb.expect_error(1'b0, 12'hFFC, "read of an unlisted address");
    u_apb.write(PAGE_BASE_LO, 32'hFFFF_FFFF);
    u_apb.expect_value(PAGE_BASE_LO, 32'hFFFF_E000, "PAGE_BASE_LO");
    u_apb.write(PAGE_BASE_HI, 32'h0000_1234);
    u_apb.read(PAGE_BASE_HI, value);
    if (value[15:0] != 16'h1234)
      fail("APB", $sformatf("PAGE_BASE_HI reads %h", value));
    program_base(48'h0);

    u_log.start(0);
    wait_records(30);
    checkpoint("before the resets");
    wait_records(50);

    // presetn alone in mid-access
    u_apb.read(RECORD_COUNT, records_before);
    fork
      u_apb.access(1'b0, ID_REG, 32'h0, data, error, aborted);
    join_none
    wait (u_apb.entered);
    #4.0;
    presetn = 1'b0;
    wait (!u_apb.busy);
    if (!aborted)
      fail("apb_reset", "access went on through presetn");
    #23.0;
    presetn = 1'b1;
    u_apb.expect_value(ID_REG, BLOCK_ID, "ID in the first cycle after presetn");
    u_apb.read(RECORD_COUNT, value);
    if (value < records_before || records_before == 0)
      fail("apb_reset", $sformatf("RECORD_COUNT %0d before presetn, %0d after", records_before, value));

    // core reset in mid-access: a write that must not land
    fork
      u_apb.access(1'b1, PAGE_BASE_HI, 32'h0000_00AB, data, error, aborted);
    join_none
    wait (u_apb.started);
    tick();
    core_reset("APB write under way");
    wait (!u_apb.busy);
    if (!error)
      fail("apb_reset", "access that met a core reset ended without PSLVERR");

    // first cycle after the core reset
    u_apb.access(1'b0, ID_REG, 32'h0, data, error, aborted);
    if (!error && data != BLOCK_ID)
      fail("apb_reset", $sformatf("ID reads %h in the first cycle after the core reset", data));
    do
      u_apb.access(1'b0, PAGE_BASE_HI, 32'h0, data, error, aborted);
    while (error);
    if (data[15:0] != 16'h0)
      fail("apb_reset", $sformatf("PAGE_BASE_HI %h after the core reset, the refused write landed", data));
    finish_run();
  endtask

  // RESET RACES
  // Fall points are offsets from the rising pclk edge that starts the setup phase. The window boundary is the first clk
  // edge after RACE_BOUNDARY_PCLK, where the core first samples the request. An access met by rst_n before that edge
  // ends with PSLVERR and no effect, and one met after it ends normally with its effect. In silicon a synchronizer that
  // resolves one edge late moves the boundary by a clk period; the simulation has no such uncertainty, so the boundary
  // is held exactly.
  localparam int RACE_FIRST_STEP = -5;       // clk periods from the setup edge
  localparam int RACE_LAST_STEP = 60;
  localparam real RACE_BOUNDARY_PCLK = 1.0;  // the access phase begins

  function automatic bit [31:0] base_bits(input bit [31:0] value);
    return {value[31:13], 13'h0};
  endfunction

  // Returns one clk period after a rising pclk edge, with the time of the next one, at which an access begun now starts
  // its setup phase.
  task automatic next_setup_edge(output real setup_edge);
    @(posedge pclk);
    #(period_ns);
    setup_edge = $realtime - period_ns + PCLK_NS;
  endtask

  // An access with rst_n falling offset ns after its setup edge and held low for 20 clk periods, then the wait until
  // the core answers again. LOG_TREADY is watched from before the setup edge. closed_offset is the first clk edge after
  // which it is low, and reset_offset the second clk edge after the fall, from which the reset alone holds it low.
  task automatic race_core_reset(input bit write, input bit [11:0] address, input bit [31:0] wdata, input real offset,
                                 output bit [31:0] rdata, output bit error, output real boundary_offset,
                                 output real ready_offset, output real closed_offset, output real reset_offset);
    real setup_edge;
    real started_at;
    real fell_at;
    real edge_at;
    bit aborted;
    next_setup_edge(setup_edge);
    if (!log_tready)
      fail("apb_race", "LOG_TREADY low before the access");
    closed_offset = 1.0e9;
    reset_offset = 0.0;
    fork
      u_apb.access(write, address, wdata, rdata, error, aborted);
      begin
        #(setup_edge + offset - $realtime);
        rst_n = 1'b0;
        fell_at = $realtime;
        repeat (2) @(posedge clk);
        reset_offset = $realtime - setup_edge;
        #(fell_at + 20.0 * period_ns - $realtime);
        rst_n = 1'b1;
      end
      begin
        wait (u_apb.started);
        started_at = $realtime;
        wait (apb_pready);
        ready_offset = $realtime - setup_edge;
      end
      begin
        #(setup_edge + RACE_BOUNDARY_PCLK * PCLK_NS - $realtime);
        @(posedge clk);
        boundary_offset = $realtime - setup_edge;
      end

      // ingest
      while (closed_offset > 1.0e8 && $realtime < setup_edge + offset + 10.0 * period_ns) begin
        @(posedge clk);
        edge_at = $realtime;
        #(period_ns * 0.5);
        if (!log_tready)
          closed_offset = edge_at - setup_edge;
      end
    join
    if (started_at < setup_edge || started_at > setup_edge + PCLK_NS)
      fail("apb_race", $sformatf("setup phase driven at %0.2f ns, expected in the pclk cycle from %0.2f ns",
                                 started_at, setup_edge));
    if (aborted)
      fail("apb_race", "access abandoned with presetn high");
    new_epoch();
    wait_core();
  endtask

  // One malformed record (type 0), which the record check counts in ERR_COUNT. No lane sees it.
  task automatic count_malformed();
    bit [31:0] count;
    int first;
    int polls;
    first = log.items.size();
    void'(log.add_raw(log.next_lsn, 32'h0, 8, 8, 3'd0));
    u_log.start(first);
    tick();
    while (!u_log.drained())
      tick();
    polls = 0;
    do begin
      u_apb.read(ERR_COUNT, count);
      polls++;
    end while (count == 0 && polls < 10);
    if (count != 32'h1)
      fail("apb_race", $sformatf("ERR_COUNT %0d after one malformed record", count));
  endtask

  // Kinds of access raced: a write and a read of PAGE_BASE_LO, a clearing write of ERR_COUNT (RW1C) and a CTRL.FLUSH
  // write. A core reset clears ERR_COUNT before any access can read it again, so only the clear's window is checked.
  // A flush is seen at the ingest port, which it closes two clk edges after it is taken, and it can be told from the
  // reset only where the reset alone would close ingest later.
  task automatic run_apb_race();
    bit [31:0] old_value;
    bit [31:0] new_value;
    bit [31:0] data;
    bit [31:0] value;
    bit [31:0] status;
    bit [11:0] address;
    bit [31:0] wdata;
    bit error;
    bit normal_expected;
    bit flush_seen;
    string effect;
    real offset;
    real boundary_offset;
    real ready_offset;
    real closed_offset;
    real reset_offset;
    real flush_first;
    real flush_last;
    real last_refused [4];
    real first_normal [4];
    string kind_name;
    string ingest;
    string problem;
    int mixed [4];
    int outside [4];
    int flushes_seen;
    int flushes_hidden;
    int unsigned saved_limit;
    deadline = cycle + 200_000;

    // The sweep is counted whole, so the run does not stop at the tenth error.
    saved_limit = error_limit;
    error_limit = 1000;
    power_up();
    flushes_seen = 0;
    flushes_hidden = 0;
    for (int kind = 0; kind < 4; kind++) begin
      case (kind)
        0: kind_name = "write";
        1: kind_name = "read";
        2: kind_name = "ERR_COUNT clear";
        default: kind_name = "flush";
      endcase
      mixed[kind] = 0;
      outside[kind] = 0;
      last_refused[kind] = -1.0e9;
      first_normal[kind] = 1.0e9;
      for (int step = RACE_FIRST_STEP; step <= RACE_LAST_STEP; step++) begin
        offset = step * period_ns;
        old_value = 32'hA000_0000 ^ (32'(step + 100) << 13);
        new_value = old_value ^ 32'h5FFF_E000;
        case (kind)
          0, 1: begin
            address = PAGE_BASE_LO;
            wdata = new_value;
            u_apb.write(PAGE_BASE_LO, old_value);
          end
          2: begin
            address = ERR_COUNT;
            wdata = 32'hFFFF_FFFF;
            count_malformed();
          end
          default: begin
            address = CTRL;
            wdata = 32'h1;
          end
        endcase
        race_core_reset(kind != 1, address, wdata, offset, data, error, boundary_offset, ready_offset, closed_offset,
                        reset_offset);
        flush_first = boundary_offset + 4.0 * period_ns;
        flush_last = boundary_offset + 5.0 * period_ns;
        ingest = closed_offset > 1.0e8 ? "open" : $sformatf("closed at %0.2f ns", closed_offset);

        // one outcome or the other, never a mix
        problem = "";
        effect = "";
        case (kind)
          0, 1: begin
            u_apb.read(PAGE_BASE_LO, value);
            effect = value == base_bits(old_value) ? "old" : value == base_bits(new_value) ? "new" : "neither";
            effect = {", PAGE_BASE_LO ", effect};
            if (kind == 0 && error && value != base_bits(old_value))
              problem = $sformatf("PSLVERR, PAGE_BASE_LO %h, written %h over %h", value, new_value, old_value);
            if (kind == 0 && !error && value != base_bits(new_value))
              problem = $sformatf("normal end, PAGE_BASE_LO %h, written %h over %h", value, new_value, old_value);
            if (kind == 1 && !error && data != base_bits(old_value))
              problem = $sformatf("normal end with %h, PAGE_BASE_LO holds %h", data, base_bits(old_value));
            if (kind == 1 && value != base_bits(old_value))
              problem = $sformatf("PAGE_BASE_LO %h afterwards, expected %h", value, base_bits(old_value));
          end
          2:
            u_apb.expect_value(ERR_COUNT, 32'h0, "ERR_COUNT after the core reset");
          default: begin
            // The reset closes ingest at reset_offset, and a flush taken at the third or fourth clk edge of the access
            // phase closes it two edges later. Half a period of slack absorbs rounding of the offsets.
            flush_seen = closed_offset < reset_offset - 0.5 * period_ns;
            effect = flush_seen ? ", flush seen" : "";
            if (closed_offset > reset_offset + 0.5 * period_ns)
              problem = $sformatf("ingest %s, the reset closes it at %0.2f ns", ingest, reset_offset);
            else if (flush_seen && (closed_offset < flush_first - 0.5 * period_ns
                                    || closed_offset > flush_last + 0.5 * period_ns))
              problem = $sformatf(
                  "ingest closed at %0.2f ns, neither by the reset at %0.2f ns nor by a flush (%0.2f to %0.2f ns)",
                  closed_offset, reset_offset, flush_first, flush_last);
            else if (error && flush_seen)
              problem = $sformatf("PSLVERR, and a flush closed ingest at %0.2f ns, before the reset at %0.2f ns",
                                  closed_offset, reset_offset);
            else if (!error && !flush_seen && reset_offset > flush_last + 0.5 * period_ns)
              problem = $sformatf("normal end and no flush, ingest open until the reset closed it at %0.2f ns",
                                  reset_offset);
            if (!error && flush_seen)
              flushes_seen++;
            if (!error && !flush_seen)
              flushes_hidden++;
            u_apb.read(STATUS, status);
            if (status[2:1] != 2'b00)
              fail("apb_race", $sformatf(
                  "STATUS %h after a core reset met a flush, expected FLUSH_BUSY and FLUSH_DONE low", status));
          end
        endcase
        note($sformatf("apb_race %s, rst_n at %0.1f ns (%0.2f pclk): PSLVERR %0d, PREADY at %0.1f ns, ingest %s%s",
                       kind_name, offset, offset / PCLK_NS, error, ready_offset, ingest, effect));
        if (problem != "") begin
          mixed[kind]++;
          if (mixed[kind] <= 3)
            fail("apb_race", $sformatf("%s met by rst_n at %0.1f ns: %s", kind_name, offset, problem));
        end

        // the stated window
        normal_expected = offset > boundary_offset;
        if (error == normal_expected) begin
          outside[kind]++;
          if (outside[kind] <= 3)
            fail("apb_race", $sformatf("%s met by rst_n at %0.1f ns: PSLVERR %0d, the boundary at %0.2f ns gives %0d",
                                       kind_name, offset, error, boundary_offset, !normal_expected));
        end
        if (error && offset > last_refused[kind])
          last_refused[kind] = offset;
        if (!error && offset < first_normal[kind])
          first_normal[kind] = offset;
      end
      note($sformatf("apb_race %s: last PSLVERR at %0.1f ns (%0.2f pclk), first normal end at %0.1f ns (%0.2f pclk)",
                     kind_name, last_refused[kind], last_refused[kind] / PCLK_NS, first_normal[kind],
                     first_normal[kind] / PCLK_NS));
      note($sformatf("apb_race %s: window boundary at %0.2f ns (%0.3f pclk)", kind_name, boundary_offset,
                     boundary_offset / PCLK_NS));
      if (first_normal[kind] < last_refused[kind])
        fail("apb_race", $sformatf("%s: a normal end at %0.1f ns comes before PSLVERR at %0.1f ns", kind_name,
                                   first_normal[kind], last_refused[kind]));
      if (mixed[kind] > 3)
        fail("apb_race", $sformatf("%0d %s accesses ended with the wrong effect for their PSLVERR", mixed[kind],
                                   kind_name));
      if (outside[kind] > 3)
        fail("apb_race", $sformatf("%0d %s accesses ended outside the window", outside[kind], kind_name));
    end
    note($sformatf("apb_race flush: %0d normal ends seen at the ingest port, %0d hidden behind the reset",
                   flushes_seen, flushes_hidden));
    if (flushes_seen == 0)
      fail("apb_race", "no flush told apart from the reset at the ingest port");

    // the malformed records are not left for a later test in the same run
    log.items.delete();
    log.position = 0;
    error_limit = saved_limit;
  endtask

  // presetn falls offset ns after the setup edge of a write and stays low for two pclk periods and 3 ns, with the
  // manager in reset too. An access in the first pclk cycle after the release must then complete.
  task automatic run_presetn_race();
    bit [31:0] old_value;
    bit [31:0] new_value;
    bit [31:0] data;
    bit [31:0] value;
    bit error;
    bit aborted;
    bit after_error;
    bit after_aborted;
    real setup_edge;
    real offset;
    string ending;
    string held;
    int landed;
    deadline = cycle + 100_000;
    power_up();
    u_apb.reset_drops = 1'b1;
    landed = 0;
    for (int step = RACE_FIRST_STEP; step <= RACE_LAST_STEP + 5; step++) begin
      // half a period off, so that no fall meets a pclk edge or a bench drive point in the same time step
      offset = (step + 0.5) * period_ns;
      old_value = 32'h3000_0000 ^ (32'(step + 100) << 13);
      new_value = old_value ^ 32'h4FFF_E000;
      u_apb.write(PAGE_BASE_LO, old_value);
      next_setup_edge(setup_edge);
      fork
        u_apb.access(1'b1, PAGE_BASE_LO, new_value, data, error, aborted);
        begin
          #(setup_edge + offset - $realtime);
          presetn = 1'b0;
          #(2.0 * PCLK_NS + 3.0);
          presetn = 1'b1;
        end
      join

      // first cycle after the release
      u_apb.access(1'b0, PAGE_BASE_LO, 32'h0, value, after_error, after_aborted);
      ending = aborted ? "abandoned" : error ? "PSLVERR" : "normal end";
      held = value == base_bits(old_value) ? "old" : value == base_bits(new_value) ? "new" : "neither";
      note($sformatf("presetn_race, presetn at %0.1f ns (%0.2f pclk): %s, PAGE_BASE_LO then %s", offset,
                     offset / PCLK_NS, ending, held));
      if (!aborted && error)
        fail("presetn_race", $sformatf("write ended with PSLVERR, presetn at %0.1f ns", offset));
      if (after_error || after_aborted)
        fail("presetn_race", $sformatf("read in the first cycle after presetn at %0.1f ns: PSLVERR %0d, abandoned %0d",
                                       offset, after_error, after_aborted));
      else if (!aborted && value != base_bits(new_value))
        fail("presetn_race", $sformatf("write that ended normally before presetn at %0.1f ns is lost, reads %h",
                                       offset, value));
      else if (value != base_bits(old_value) && value != base_bits(new_value))
        fail("presetn_race", $sformatf("PAGE_BASE_LO reads %h after presetn at %0.1f ns, written %h over %h",
                                       value, offset, new_value, old_value));
      if (aborted && value == base_bits(new_value))
        landed++;

      // a later access of its own
      u_apb.write(PAGE_BASE_LO, ~old_value);
      u_apb.expect_value(PAGE_BASE_LO, base_bits(~old_value), "PAGE_BASE_LO after presetn");
    end
    note($sformatf("presetn_race: %0d abandoned writes took effect", landed));
    u_apb.reset_drops = 1'b0;
  endtask

  task automatic run_jtag_reset();
    bit [3:0] captured_ir;
    bit [63:0] captured;
    bit unused;
    deadline = 50_000;
    u_dram.stalls = 1'b1;
    log.next_lsn = 64'd40;
    add_scattered(160, 5, 8, 160, 5, 10);
    power_up();
    program_base(48'h0000_0123_4000);
    u_log.start(0);

    // IDCODE after power-on
    u_jtag.shift_dr(64'h0, 32, captured);
    if (captured[31:0] != IDCODE)
      fail("jtag", $sformatf("IDCODE %h after trst_n, expected %h", captured[31:0], IDCODE));

    // BYPASS, listed and unlisted
    for (int i = 0; i < 2; i++) begin
      bit [3:0] code;
      code = i == 0 ? IR_BYPASS : 4'b0101;
      u_jtag.shift_ir(code, captured_ir);
      if (captured_ir[1:0] != 2'b01)
        fail("jtag", $sformatf("IR captured %b, expected xx01", captured_ir));
      u_jtag.shift_dr(64'hB5, 8, captured);
      if (captured[7:0] != {7'h35, 1'b0})
        fail("jtag", $sformatf("code %b shifts %h through, expected one-bit BYPASS", code, captured[7:0]));
    end

    // scans through Pause-IR and Pause-DR
    u_jtag.shift_ir_paused(IR_BYPASS, captured_ir);
    if (captured_ir[1:0] != 2'b01)
      fail("jtag", $sformatf("IR captured %b with pauses, expected xx01", captured_ir));
    u_jtag.shift_dr_paused(64'hA5, 8, 3, captured);
    if (captured[7:0] != {7'h25, 1'b0})
      fail("jtag", $sformatf("BYPASS with pauses shifts %h through, expected %h", captured[7:0], {7'h25, 1'b0}));
    u_jtag.shift_ir_paused(IR_IDCODE, captured_ir);
    u_jtag.shift_dr_paused(64'h0, 32, 13, captured);
    if (captured[31:0] != IDCODE)
      fail("jtag", $sformatf("IDCODE with pauses reads %h, expected %h", captured[31:0], IDCODE));

    // no test since power-on
    u_jtag.shift_ir(IR_MBIST_STAT, captured_ir);
    u_jtag.shift_dr(64'h0, 58, captured);
    if (captured[1:0] != 2'b00)
      fail("jtag", $sformatf("MBIST_STAT %h before any test", captured[57:0]));

    // trst_n alone in mid-traffic, IR left at MBIST_STAT
    wait_records(60);
    #3.3;
    trst_n = 1'b0;
    #27.0;
    trst_n = 1'b1;
    u_jtag.step(1'b0, 1'b0, unused);
    u_jtag.shift_dr(64'h0, 32, captured);
    if (captured[31:0] != IDCODE)
      fail("jtag", $sformatf("DR after trst_n reads %h, expected IDCODE", captured[31:0]));

    // trst_n in the middle of a DR scan
    wait_records(100);
    u_jtag.shift_ir(IR_BYPASS, captured_ir);
    u_jtag.step(1'b1, 1'b0, unused);
    u_jtag.step(1'b0, 1'b0, unused);
    u_jtag.step(1'b0, 1'b0, unused);
    u_jtag.step(1'b0, 1'b1, unused);
    #4.1;
    trst_n = 1'b0;
    #15.0;
    trst_n = 1'b1;
    u_jtag.step(1'b0, 1'b0, unused);
    u_jtag.shift_dr(64'h0, 32, captured);
    if (captured[31:0] != IDCODE)
      fail("jtag", $sformatf("DR after trst_n in Shift-DR reads %h, expected IDCODE", captured[31:0]));
    finish_run();
  endtask

  task automatic run_mbist();
    bit [3:0] captured_ir;
    bit [63:0] captured;
    bit unused;
    int polls;
    deadline = 150_000;
    u_dram.stalls = 1'b1;
    log.next_lsn = 64'd60;
    add_scattered(150, 5, 8, 160, 5, 10);
    power_up();
    program_base(48'h0000_0007_A000);
    u_log.start(0);
    wait_records(40);
    checkpoint("before the memory test");
    wait_records(80);

    // start in mid-traffic; the log is withdrawn just before Update-DR
    note("memory test started");
    exact_counts = 1'b0;
    u_jtag.shift_ir(IR_MBIST_CTRL, captured_ir);
    u_jtag.step(1'b1, 1'b0, unused);
    u_jtag.step(1'b0, 1'b0, unused);
    u_jtag.step(1'b0, 1'b0, unused);
    u_jtag.step(1'b1, 1'b1, unused);
    u_log.stop();
    u_jtag.step(1'b1, 1'b0, unused);
    u_jtag.step(1'b0, 1'b0, unused);
    bist_drain = 1'b1;

    fork
      begin
        tick(300);
        u_apb.expect_error(1'b0, ID_REG, "read during the memory test");
      end
    join_none

    u_jtag.shift_ir(IR_MBIST_STAT, captured_ir);
    polls = 0;
    do begin
      u_jtag.idle(20);
      u_jtag.shift_dr(64'h0, 58, captured);
      polls++;
    end while (!captured[0] && polls < 400);
    if (!captured[0])
      fail("mbist", "DONE never set");
    if (captured[57:1] != 0)
      fail("mbist", $sformatf("FAIL %0d, failing macros %h", captured[1], captured[57:2]));
    note($sformatf("memory test done after %0d polls", polls));
    wait (!u_apb.busy);
    bist_drain = 1'b0;

    // the core is back once APB answers
    wait_core();
    if (!u_dram.idle())
      fail("mbist", "AXI transfers open after the memory test");
    u_apb.expect_value(PAGE_BASE_LO, 32'h0007_A000, "PAGE_BASE_LO kept through the memory test");
    u_apb.expect_value(FLUSH_LSN_LO, flush_point[31:0], "FLUSH_LSN_LO kept through the memory test");
    new_epoch();
    u_log.start(log.restart_index(flush_point));
    finish_run();

    u_jtag.shift_dr(64'h0, 58, captured);
    if (captured[1:0] != 2'b01)
      fail("mbist", $sformatf("MBIST_STAT %h after the replay, expected DONE kept", captured[57:0]));
  endtask

  // Macros that +sram_fault names (MACRO:BIT:VALUE, comma separated), as MBIST_STAT bits 57:2.
  // The macro models read the same plusarg and force the named read data bits.
  function automatic bit [55:0] faulty_macros();
    string list;
    bit [55:0] macros;
    int number;
    bit first_field;
    byte letter;
    macros = '0;
    if (!$value$plusargs("sram_fault=%s", list))
      return macros;
    number = 0;
    first_field = 1'b1;
    for (int at = 0; at <= list.len(); at++) begin
      letter = at < list.len() ? list.getc(at) : ",";
      if (letter == ",") begin
        if (number > 55)
          fail("mbist", $sformatf("+sram_fault names macro %0d, there are 56", number));
        else
          macros[number] = 1'b1;
        number = 0;
        first_field = 1'b1;
      end else if (letter == ":") begin
        first_field = 1'b0;
      end else if (first_field) begin
        number = 10 * number + int'(letter) - int'("0");
      end
    end
    return macros;
  endfunction

  // The named macros are faulty from time zero and would corrupt any replay,
  // so this run has no traffic.
  task automatic run_mbist_fault();
    bit [55:0] faulty;
    bit [3:0] captured_ir;
    bit [63:0] captured;
    int polls;
    deadline = cycle + 40_000;
    faulty = faulty_macros();
    if (faulty == 0)
      fail("mbist", "no faulty macro named by +sram_fault");
    note($sformatf("faulty macros %h", faulty));
    power_up();

    u_jtag.shift_ir(IR_MBIST_CTRL, captured_ir);
    u_jtag.shift_dr(64'h1, 1, captured);
    u_jtag.shift_ir(IR_MBIST_STAT, captured_ir);
    polls = 0;
    do begin
      u_jtag.idle(20);
      u_jtag.shift_dr(64'h0, 58, captured);
      polls++;
    end while (!captured[0] && polls < 400);
    if (captured[57:0] != {faulty, 2'b11})
      fail("mbist", $sformatf("MBIST_STAT %h, expected DONE, FAIL and failing macros %h", captured[57:0], faulty));
    note($sformatf("memory test done after %0d polls, failing macros %h", polls, captured[57:2]));

    // the core is back, and the result is kept
    wait_core();
    u_jtag.shift_dr(64'h0, 58, captured);
    if (captured[57:0] != {faulty, 2'b11})
      fail("mbist", $sformatf("MBIST_STAT %h after the core came back, expected %h", captured[57:0], {faulty, 2'b11}));
  endtask

  // SECOND MEMORY TEST
  // Each MBIST_STAT capture after a start must read DONE 0 until that test has ended. The test cannot end before
  // its drain, which waits for the last owed page-port response, and the lanes' March C- after it.
  localparam int LANE_TEST_CYCLES = 2566;

  bit drain_watch = 1'b0;
  longint unsigned drain_end = 0;       // cycle of the last owed response after a start, 0 while one is owed

  always @(posedge clk) begin
    #(period_ns * 0.5);
    if (drain_watch && drain_end == 0 && u_dram.idle())
      drain_end = cycle;
  end

  // A test that follows another in its run starts from a new model and log, with DRAM at its power-on images.
  task automatic fresh_bench();
    model = new(mix64(rng.next()));
    log = new(model, rng);
    u_dram.restore();
    u_log.records_taken = 0;
    u_log.beats_taken = 0;
    u_log.hold_before.delete();
    flush_point = '0;
    exact_counts = 1'b1;
  endtask

  // The +sram_fault_ns window, in ns, or 0 for none.
  task automatic fault_window(output int from_ns, output int to_ns);
    string window;
    from_ns = 0;
    to_ns = 0;
    if ($value$plusargs("sram_fault_ns=%s", window))
      if ($sscanf(window, "%d:%d", from_ns, to_ns) != 2) begin
        fail("mbist_again", $sformatf("+sram_fault_ns=%s is not FROM:TO", window));
        from_ns = 0;
        to_ns = 0;
      end
  endtask

  // IR = MBIST_STAT, then Capture-DR and a 58-bit shift until DONE.
  task automatic poll_mbist(input int most, output bit [63:0] captured, output int polls);
    bit [3:0] captured_ir;
    u_jtag.shift_ir(IR_MBIST_STAT, captured_ir);
    polls = 0;
    do begin
      u_jtag.shift_dr(64'h0, 58, captured);
      polls++;
      if (!captured[0])
        u_jtag.idle(10);
    end while (!captured[0] && polls < most);
  endtask

  // A first test on the idle engine, replay with page reads answered late, and a second test while they are owed.
  // With +sram_fault_ns the stuck bits of +sram_fault act only within the second test, after its drain.
  task automatic run_mbist_again();
    bit [55:0] faulty;
    bit [57:0] expected;
    bit [3:0] captured_ir;
    bit [63:0] captured;
    int from_ns;
    int to_ns;
    int polls;
    int early;
    int owed;
    bit owed_then;
    int unsigned mark;
    longint unsigned started;
    longint unsigned limit;
    deadline = cycle + 120_000;
    fresh_bench();
    fault_window(from_ns, to_ns);
    faulty = to_ns > 0 ? faulty_macros() : 56'h0;
    if (to_ns == 0 && faulty_macros() != 0)
      fail("mbist_again", "+sram_fault without +sram_fault_ns makes the first test fail too");
    expected = {faulty, faulty != 0, 1'b1};
    u_dram.stalls = 1'b1;
    u_dram.latency_min = 12;
    u_dram.latency_max = 40;
    log.next_lsn = 64'd400;
    add_scattered(160, 12, 8, 160, 5, 10);
    power_up();
    wait_core();

    // first test, engine idle
    u_jtag.shift_ir(IR_MBIST_CTRL, captured_ir);
    u_jtag.shift_dr(64'h1, 1, captured);
    poll_mbist(400, captured, polls);
    if (captured[57:0] != 58'h1)
      fail("mbist_again", $sformatf("first test: MBIST_STAT %h, expected DONE and no FAIL", captured[57:0]));
    note($sformatf("first memory test done after %0d polls", polls));
    wait_core();

    // traffic over 48 pages
    program_base(48'h0000_0C40_0000);
    u_log.start(0);
    wait_records(40);
    checkpoint("before the second memory test");

    // reads answered late, and the second test started while some are owed
    u_dram.latency_min = 1500;
    u_dram.latency_max = 3000;
    mark = u_dram.read_starts;
    limit = cycle + 20_000;
    while (u_dram.read_starts < mark + 2 && !u_log.drained() && cycle < limit)
      tick();
    exact_counts = 1'b0;
    u_log.stop();
    drain_end = 0;
    drain_watch = 1'b1;
    u_jtag.shift_ir(IR_MBIST_CTRL, captured_ir);
    u_jtag.shift_dr(64'h1, 1, captured);
    bist_drain = 1'b1;
    started = cycle;
    owed = u_dram.reads.size();
    note($sformatf("second memory test started with %0d read bursts owed", owed));
    if (owed == 0)
      fail("mbist_again", "no page read owed when the second test started");

    // DONE only once the drain and the lanes' test can have ended
    early = 0;
    u_jtag.shift_ir(IR_MBIST_STAT, captured_ir);
    polls = 0;
    forever begin
      u_jtag.shift_dr(64'h0, 58, captured);
      polls++;
      // The drain end is known only after the shift, so a later end means a response was owed at the capture.
      owed_then = drain_end == 0 || drain_end > u_jtag.capture_cycle;
      if (captured[0] && !owed_then && u_jtag.capture_cycle >= drain_end + LANE_TEST_CYCLES)
        break;
      if (captured[0]) begin
        early++;
        if (early <= 3)
          fail("mbist_again", owed_then
              ? $sformatf("MBIST_STAT %h (DONE %0d FAIL %0d) captured %0d cycles after the second start, with responses still owed, so this test's March C- has not run",
                          captured[57:0], captured[0], captured[1], u_jtag.capture_cycle - started)
              : $sformatf("MBIST_STAT %h (DONE %0d FAIL %0d) captured %0d cycles after the second start, %0d after the last owed response, under the lanes' %0d",
                          captured[57:0], captured[0], captured[1], u_jtag.capture_cycle - started,
                          u_jtag.capture_cycle - drain_end, LANE_TEST_CYCLES));
      end
      if (polls >= 200) begin
        fail("mbist_again", "DONE never set by the second test");
        break;
      end
      u_jtag.idle(10);
    end
    note($sformatf("second memory test: drain ended %0d cycles after the start, DONE read at poll %0d, %0d cycles after the start, %0d early",
                   drain_end - started, polls, u_jtag.capture_cycle - started, early));
    if (captured[57:0] != expected)
      fail("mbist_again", $sformatf("second test: MBIST_STAT %h, expected %h", captured[57:0], expected));

    // the stuck bits act after the drain and before the result is read
    if (to_ns > 0) begin
      note($sformatf("stuck bits from %0d to %0d ns; drain ended at cycle %0d, DONE captured at cycle %0d",
                     from_ns, to_ns, drain_end, u_jtag.capture_cycle));
      if (real'(from_ns) < real'(drain_end) * period_ns || real'(to_ns) > real'(u_jtag.capture_cycle) * period_ns)
        fail("mbist_again", $sformatf("+sram_fault_ns=%0d:%0d lies outside the second test, from the drain's end at %0.1f ns to DONE at %0.1f ns",
                                      from_ns, to_ns, real'(drain_end) * period_ns, real'(u_jtag.capture_cycle) * period_ns));
    end
    drain_watch = 1'b0;
    bist_drain = 1'b0;

    // the engine works again
    wait_core();
    if (!u_dram.idle())
      fail("mbist_again", "AXI transfers open after the second memory test");
    u_apb.expect_value(PAGE_BASE_LO, 32'h0C40_0000, "PAGE_BASE_LO kept through the memory test");
    u_apb.expect_value(FLUSH_LSN_LO, flush_point[31:0], "FLUSH_LSN_LO kept through the memory test");
    new_epoch();
    u_dram.latency_min = 12;
    u_dram.latency_max = 40;
    u_log.start(log.restart_index(flush_point));
    finish_run();
    u_jtag.shift_dr(64'h0, 58, captured);
    if (captured[57:0] != expected)
      fail("mbist_again", $sformatf("MBIST_STAT %h after the replay, expected %h kept", captured[57:0], expected));
  endtask

  task automatic run_flush();
    bit [63:0] lsn;
    bit [31:0] status;
    int first_part;
    deadline = 70_000;
    u_dram.stalls = 1'b1;
    log.next_lsn = 64'd3000;
    add_scattered(90, 5, 8, 200, 5, 10);
    first_part = 90;
    log.add_pad();
    add_scattered(90, 5, 8, 200, 5, 10);
    power_up();
    program_base(48'h0000_5550_0000);
    u_log.start(0);

    // flush in mid-traffic, asked twice
    wait_records(30);
    u_apb.write(CTRL, 32'h1);
    u_apb.write(CTRL, 32'h1);
    flush(lsn);
    if (lsn != 0 && !model.taken_lsn.exists(lsn))
      fail("flush", $sformatf("FLUSH_LSN %0d in traffic is not an accepted LSN", lsn));

    // the first part through
    wait_records(first_part);
    checkpoint("first part");

    // A core reset during a flush loses the dirty pages of the second part. The reset is released
    // as soon as every AXI transfer has ended, which the minimum width allows.
    wait_records(first_part + 50);
    note("core reset during a flush");
    u_apb.write(CTRL, 32'h1);
    tick();
    exact_counts = 1'b0;
    u_log.stop();
    rst_n = 1'b0;
    tick(6);
    while (!u_dram.idle())
      tick();
    rst_n = 1'b1;
    new_epoch();
    wait_core();
    tick();
    if (wmark_valid || wmark_lsn != 0)
      fail("wmark", $sformatf("watermark valid %0d at %0d after a core reset, expected low at 0", wmark_valid, wmark_lsn));
    u_apb.expect_value(PAGE_BASE_LO, 32'h5550_0000, "PAGE_BASE_LO kept through a core reset");
    u_apb.expect_value(FLUSH_LSN_LO, flush_point[31:0], "FLUSH_LSN_LO kept through a core reset");
    u_apb.expect_value(FLUSH_LSN_HI, flush_point[63:32], "FLUSH_LSN_HI kept through a core reset");
    u_apb.expect_value(RECORD_COUNT, 32'h0, "RECORD_COUNT after a core reset");
    u_apb.read(STATUS, status);
    if (status[2:1] != 0)
      fail("flush", $sformatf("STATUS %h after a core reset abandoned a flush", status));
    u_log.start(log.restart_index(flush_point));
    finish_run();
  endtask

  task automatic run_power_on();
    longint unsigned limit;
    deadline = 60_000;
    u_dram.stalls = 1'b1;
    log.next_lsn = 64'd77;
    add_scattered(140, 5, 8, 160, 5, 10);
    power_up();
    program_base(48'h0000_2468_0000);
    u_log.start(0);
    wait_records(40);
    checkpoint("before the power-on reset");
    wait_records(70);
    limit = cycle + 20_000;
    while (!u_dram.writing(10) && !u_dram.reading(10) && cycle < limit)
      tick();

    // dram_aresetn alone
    note("dram_aresetn in mid-traffic");
    exact_counts = 1'b0;
    u_log.stop();
    dram_aresetn = 1'b0;
    tick(40);
    dram_aresetn = 1'b1;
    new_epoch();

    // the host restarts from its own record of the last flush
    wait_core();
    u_apb.expect_value(PAGE_BASE_LO, 32'h0, "PAGE_BASE_LO after dram_aresetn");
    u_apb.expect_value(FLUSH_LSN_LO, 32'h0, "FLUSH_LSN_LO after dram_aresetn");
    program_base(48'h0000_2468_0000);
    u_log.start(log.restart_index(flush_point));
    finish_run();

    // In test mode the reset pins bypass their synchronizers, so the crossing bus is cleared at once.
    test_mode = 1'b1;
    tick(4);
    limit = cycle + 100;
    while (!xbus_out_valid && cycle < limit)
      tick();
    if (!xbus_out_valid)
      fail("power_on", "no valid on the crossing bus to clear");
    dram_aresetn = 1'b0;
    #(period_ns * 0.1);
    if (xbus_out_valid)
      fail("power_on", "XBUS_OUT_VALID still high in test mode with dram_aresetn low");
    tick(4);
    dram_aresetn = 1'b1;
    tick(4);
    test_mode = 1'b0;
  endtask

  // MAIN
  initial begin
    bit [63:0] seed;
    string names;
    string name;
    int split;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 64'd1;
    rng = new(seed);
    model = new(mix64(seed ^ 64'h4C52_4531));
    log = new(model, rng);
    note($sformatf("test %s seed %0d", test_name, seed));

    // Tests named together (+test=apb_race,presetn_race,aresetn_race) run one after the other. This suits only tests
    // that start from power_up and leave no log behind, and it keeps the bench within the twelve runs that sign-off
    // takes. The stuck bits that mbist_fault needs stay on for the others in its run, which check registers only. The
    // malformed records of apb_race pass the staging macros, where no stuck bit falls in a record header. mbist_again
    // follows mbist with a new model and log, and +sram_fault_ns keeps its stuck bit off outside its second test.
    names = test_name;
    while (names.len() > 0) begin
      split = 0;
      while (split < names.len() && names[split] != ",")
        split++;
      name = names.substr(0, split - 1);
      names = split < names.len() - 1 ? names.substr(split + 1, names.len() - 1) : "";
      case (name)
        "workload":   run_workload();
        "hotpage":    run_hotpage();
        "mbist":      run_mbist();
        "mbist_fault": run_mbist_fault();
        "mbist_again": run_mbist_again();
        "parser":     run_parser();
        "alias":      run_alias();
        "window":     run_window();
        "core_reset": run_core_reset();
        "apb_reset":  run_apb_reset();
        "jtag_reset": run_jtag_reset();
        "flush":      run_flush();
        "power_on":   run_power_on();
        "apb_race":   run_apb_race();
        "presetn_race": run_presetn_race();
        "aresetn_race": u_aresetn.run();
        default:      fail("bench", $sformatf("no test named %s", name));
      endcase
    end

    tick(10);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
