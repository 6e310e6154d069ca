// Page-table check: decides skip, ready or wait for each new record against the table and the slots.
module lre_lane_check
  import lre_pkg::*;
#(
  parameter int DEPTH = WINDOW_DEPTH,
  localparam int IBITS = $clog2(DEPTH)
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,

  input  logic [DEPTH-1:0] head_mask,
  input  logic [DEPTH-1:0] entry_check,
  input  logic [63:0]      entry_lsn [DEPTH],
  input  logic [31:0]      entry_page [DEPTH],
  input  logic [7:0]       entry_index [DEPTH],

  input  logic [1:0]       slot_resident,
  input  logic [31:0]      slot_page [2],
  input  logic [63:0]      slot_lsn [2],

  input  logic             table_write,
  input  logic [7:0]       table_write_index,
  input  logic [31:0]      table_write_page,
  input  logic [63:0]      table_write_lsn,

  output logic [DEPTH-1:0] check_take,
  output logic             decision_valid,
  output logic [IBITS-1:0] decision_entry,
  output logic             decision_skip,
  output logic             decision_ready,
  output logic             sweep_active,
  output logic             sweep_end,

  input  logic             bist_en,
  input  logic             bist_ce,
  input  logic             bist_we,
  input  logic [7:0]       bist_address,
  input  logic [127:0]     bist_wdata,
  output logic [127:0]     table_rdata
);

  logic             select_allowed;
  logic [DEPTH-1:0] select_oldest;

  logic             lookup_valid;
  logic [DEPTH-1:0] lookup_take;
  logic [IBITS-1:0] lookup_entry;
  logic [63:0]      lookup_lsn;
  logic [31:0]      lookup_page;
  logic [7:0]       lookup_index;
  logic [1:0]       slot_hit;

  logic             compare_valid;
  logic             compare_clk;
  logic [IBITS-1:0] compare_entry;
  logic [63:0]      compare_lsn;
  logic [31:0]      compare_page;
  logic             compare_resident;
  logic [1:0]       compare_hit;

  logic [1:0]       slot_newer;
  logic             slot_apply;
  logic             tag_hit;
  logic             table_newer;

  logic [7:0]       sweep_address;
  logic             write_pending;
  logic             write_clk;
  logic [7:0]       write_index;
  logic [31:0]      write_page;
  logic [63:0]      write_lsn;

  logic             table_ce;
  logic             table_we;
  logic [7:0]       table_address;
  logic [127:0]     table_wdata;

  // SELECT
  // Checks stop while an eviction write waits, so that the write gets the port in the next cycle.
  assign select_allowed = !sweep_active && !write_pending;

  lre_ring_first #(.N(DEPTH)) u_select (
    .request   (entry_check),
    .head_mask (head_mask),
    .grant     (select_oldest)
  );

  assign check_take = select_oldest & {DEPTH{select_allowed}};

  always_ff @(posedge clk) begin
    if (reset) begin
      lookup_valid <= 1'b0;
      lookup_take <= '0;
    end else begin
      lookup_valid <= |check_take;
      lookup_take <= check_take;
    end
  end

  // LOOKUP STAGE
  // The selected entry is read out here, not in the select cycle. Its fields stay put, because only
  // a free entry is written.
  always_comb begin
    lookup_lsn = '0;
    lookup_page = '0;
    lookup_index = '0;
    lookup_entry = '0;
    for (int i = 0; i < DEPTH; i++) begin
      lookup_lsn = lookup_lsn | (entry_lsn[i] & {64{lookup_take[i]}});
      lookup_page = lookup_page | (entry_page[i] & {32{lookup_take[i]}});
      lookup_index = lookup_index | (entry_index[i] & {8{lookup_take[i]}});
      lookup_entry = lookup_entry | (IBITS'(i) & {IBITS{lookup_take[i]}});
    end
  end

  // Residency comes from the slot registers only
  for (genvar s = 0; s < 2; s++) begin : g_slot
    assign slot_hit[s] = slot_resident[s] && lookup_page == slot_page[s];
  end

  // COMPARE STAGE
  always_ff @(posedge clk) begin
    if (reset) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= lookup_valid;
    end
  end

  lre_clock_gate u_compare_gate (
    .clk       (clk),
    .enable    (lookup_valid),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (compare_clk)
  );

  always_ff @(posedge compare_clk) begin
    compare_entry <= lookup_entry;
    compare_lsn <= lookup_lsn;
    compare_page <= lookup_page;
    compare_resident <= |slot_hit;
    compare_hit <= slot_hit;
  end

  // DECISION
  // Macro output to decision register in one cycle, with no logic beyond the compares and the select.
  // The slot LSNs are compared in parallel. A slot LSN that moved since the lookup is that of an
  // older record of the same page, so the outcome is the same.
  for (genvar s = 0; s < 2; s++) begin : g_newer
    assign slot_newer[s] = compare_lsn > slot_lsn[s];
  end

  assign slot_apply = |(compare_hit & slot_newer);
  assign tag_hit = table_rdata[96] && table_rdata[95:64] == compare_page;
  assign table_newer = compare_lsn > table_rdata[63:0];

  always_ff @(posedge clk) begin
    if (reset) begin
      decision_valid <= 1'b0;
    end else begin
      decision_valid <= compare_valid;
    end
  end

  always_ff @(posedge clk) begin
    decision_entry <= compare_entry;
    decision_skip <= compare_resident ? !slot_apply : (tag_hit && !table_newer);
    decision_ready <= compare_resident && slot_apply;
  end

  // SWEEP
  always_ff @(posedge clk) begin
    if (reset) begin
      sweep_active <= 1'b1;
      sweep_address <= '0;
      sweep_end <= 1'b0;
    end else begin
      sweep_end <= sweep_active && sweep_address == 8'hFF;
      if (sweep_active) begin
        sweep_address <= sweep_address + 8'd1;
      end
      if (sweep_address == 8'hFF) begin
        sweep_active <= 1'b0;
      end
    end
  end

  // EVICTION WRITE
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pending <= 1'b0;
    end else if (table_write) begin
      write_pending <= 1'b1;
    end else if (!sweep_active && !lookup_valid) begin
      write_pending <= 1'b0;
    end
  end

  lre_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (table_write),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_index <= table_write_index;
    write_page <= table_write_page;
    write_lsn <= table_write_lsn;
  end

  // TABLE PORT
  // The sweep clears the valid bit only, which is enough to make every entry miss.
  assign table_ce = sweep_active || lookup_valid || write_pending;
  assign table_we = sweep_active || !lookup_valid;
  assign table_address = sweep_active ? sweep_address : (lookup_valid ? lookup_index : write_index);
  assign table_wdata = {31'd0, !sweep_active, write_page, write_lsn};

  lre_sram #(.DEPTH(256), .WIDTH(128)) u_table (
    .clk        (clk),
    .ce         (table_ce),
    .we         (table_we),
    .addr       (table_address),
    .wdata      (table_wdata),
    .rdata      (table_rdata),
    .bist_en    (bist_en),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_address),
    .bist_wdata (bist_wdata)
  );

  // ASSERTIONS
  // The decision register is loaded exactly one cycle after the macro read for the same record.
  assert property (@(posedge clk) disable iff (reset)
    decision_valid == $past(table_ce && !table_we && lookup_valid, 2));
  assert property (@(posedge clk) disable iff (reset)
    !compare_valid || $past(table_ce && !table_we && table_address == lookup_index));

endmodule
