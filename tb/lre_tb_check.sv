`timescale 1ns/1ps

module lre_tb_check (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         dram_aresetn,
  input  logic         log_tready,
  input  logic         xbus_out_valid,
  input  logic [511:0] xbus_out_data,
  output logic         xbus_in_valid,
  output logic [511:0] xbus_in_data,
  input  logic [63:0]  wmark_lsn,
  input  logic         wmark_valid
);

  import lre_model_pkg::*;
  import lre_tb_pkg::*;

  bit enabled = 1'b0;                 // set once the power-on reset has acted
  bit wmark_seen = 1'b0;              // a valid watermark since the last core reset
  logic [63:0] wmark_last = '0;
  int unsigned reset_age = 0;         // cycles of rst_n low
  int unsigned power_age = 0;         // cycles of dram_aresetn low
  int unsigned alive_age = 0;         // cycles of dram_aresetn high
  bit          xbus_valid_sent [2];
  logic [511:0] xbus_data_sent [2];
  longint unsigned wmark_cycles = 0;  // cycles with a valid watermark

  initial begin
    xbus_in_valid = 1'b0;
    xbus_in_data = '0;
    for (int i = 0; i < 2; i++) begin
      xbus_valid_sent[i] = 1'b0;
      xbus_data_sent[i] = '0;
    end
  end

  // The core may still be draining when rst_n rises, so the old watermark can show for a while.
  // Checks resume once the reset has cleared it.
  bit settling = 1'b0;
  int unsigned settle_age = 0;

  function automatic void new_epoch();
    wmark_seen = 1'b0;
    settling = 1'b1;
    settle_age = 0;
  endfunction

  always @(posedge clk) begin
    #(period_ns * 0.25);

    // crossing bus traffic
    xbus_in_valid = rng.chance(60);
    for (int i = 0; i < 8; i++)
      xbus_in_data[64*i +: 64] = rng.next();

    #(period_ns * 0.5);
    reset_age = rst_n ? 0 : reset_age + 1;
    if (dram_aresetn) begin
      power_age = 0;
      alive_age++;
    end else begin
      power_age++;
      alive_age = 0;
    end

    // ingest closed in reset
    if (enabled && reset_age > 2 && log_tready)
      fail("log", $sformatf("LOG_TREADY high %0d cycles into rst_n", reset_age));
    if (power_age > 2 && log_tready)
      fail("log", $sformatf("LOG_TREADY high %0d cycles into dram_aresetn", power_age));

    // crossing bus: two stages, cleared by dram_aresetn alone
    if (power_age > 2 && xbus_out_valid)
      fail("xbus", "XBUS_OUT_VALID high in dram_aresetn");
    if (enabled && alive_age > 4) begin
      if (xbus_out_valid != xbus_valid_sent[1])
        fail("xbus", $sformatf("XBUS_OUT_VALID %0d, sent %0d two cycles before", xbus_out_valid, xbus_valid_sent[1]));
      else if (xbus_out_valid && xbus_out_data != xbus_data_sent[1])
        fail("xbus", "XBUS_OUT_DATA differs from the data sent two cycles before");
    end
    xbus_valid_sent[1] = xbus_valid_sent[0];
    xbus_data_sent[1] = xbus_data_sent[0];
    xbus_valid_sent[0] = xbus_in_valid;
    xbus_data_sent[0] = xbus_in_data;

    // watermark
    if (settling) begin
      settle_age++;
      if (!wmark_valid && wmark_lsn == 0)
        settling = 1'b0;
      else if (settle_age > 2000)
        fail("wmark", $sformatf("watermark valid %0d at %0d 2,000 cycles after a core reset, expected low at 0",
                                wmark_valid, wmark_lsn));
    end
    if (enabled && dram_aresetn && wmark_valid && !settling) begin
      wmark_cycles++;
      if (wmark_lsn > model.last_lsn)
        fail("wmark", $sformatf("WMARK_LSN %0d above the last accepted LSN %0d", wmark_lsn, model.last_lsn));
      else if (!model.taken_lsn.exists(wmark_lsn))
        fail("wmark", $sformatf("WMARK_LSN %0d is not the LSN of an accepted record", wmark_lsn));
      else if (wmark_lsn > model.wmark_ceiling())
        fail("wmark", $sformatf("WMARK_LSN %0d passes record %0d, whose page has not been read", wmark_lsn,
                                model.wmark_ceiling()));
      if (wmark_seen && wmark_lsn < wmark_last)
        fail("wmark", $sformatf("WMARK_LSN moved back from %0d to %0d", wmark_last, wmark_lsn));
      wmark_seen = 1'b1;
      wmark_last = wmark_lsn;
    end
  end

endmodule
