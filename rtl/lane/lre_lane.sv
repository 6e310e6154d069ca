// Replay lane: applies the records of its pages, swapping pages with DRAM through the page port.
module lre_lane
  import lre_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         test_mode,      // the lane has no reset synchronizer to bypass
  input  logic [7:0]   scan_in,        // chains are stitched by the flow
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out,

  input  logic         disp_valid,
  input  logic         disp_head,
  input  logic [255:0] disp_data,
  input  logic         disp_flush,
  output logic         disp_wcredit,
  output logic         disp_qcredit,

  output logic         pp_req_valid,
  output logic         pp_req_write,
  output logic [31:0]  pp_req_page,
  output logic [63:0]  pp_req_lsn,
  input  logic         pp_wcredit,
  output logic         pp_wvalid,
  output logic [255:0] pp_wdata,
  input  logic         pp_wdone,
  input  logic         pp_rvalid,
  input  logic [255:0] pp_rdata,
  input  logic         pp_rlast,

  output logic         wm_valid,
  output logic [63:0]  wm_lsn,

  input  logic         bist_start,
  output logic         bist_done,
  output logic [12:0]  bist_fail,

  output logic         sts_idle,
  output logic         sts_clean,
  output logic         sts_applied,
  output logic         sts_skipped,
  output logic         sts_swapin
);

  localparam int DEPTH = WINDOW_DEPTH;
  localparam int IBITS = $clog2(DEPTH);

  logic             reset;

  // Port registers
  logic             in_valid;
  logic             in_head;
  logic [255:0]     in_data;
  logic             in_flush;
  logic             in_wcredit;
  logic             in_wdone;
  logic             in_rvalid;
  logic             in_rlast;
  logic             in_bist_start;

  // Window
  logic [DEPTH-1:0] head_mask;
  logic [DEPTH-1:0] entry_open;
  logic [DEPTH-1:0] entry_check;
  logic [DEPTH-1:0] entry_wait;
  logic [DEPTH-1:0] entry_ready;
  logic [DEPTH-1:0] entry_blocking;
  logic [DEPTH-1:0] entry_loaded;
  logic [DEPTH-1:0] entry_match [2];
  logic [63:0]      entry_lsn [DEPTH];
  logic [31:0]      entry_page [DEPTH];
  logic [7:0]       entry_index [DEPTH];
  logic [12:0]      entry_offset [DEPTH];
  logic [7:0]       entry_length [DEPTH];
  logic [3:0]       entry_chunks [DEPTH];
  logic [6:0]       entry_queue [DEPTH];
  logic             window_idle;

  // Slots
  logic [1:0]       slot_valid;
  logic [1:0]       slot_swapping;
  logic [1:0]       slot_dirty;
  logic [1:0]       slot_resident;
  logic [1:0]       slot_busy;
  logic [31:0]      slot_page [2];
  logic [7:0]       slot_index [2];
  logic [63:0]      slot_lsn [2];

  // Check
  logic [DEPTH-1:0] check_take;
  logic             decision_valid;
  logic [IBITS-1:0] decision_entry;
  logic             decision_skip;
  logic             decision_ready;
  logic             sweep_active;
  logic             sweep_end;

  // Scheduler
  logic [DEPTH-1:0] pick_take;
  logic             pick_valid;
  logic [DEPTH-1:0] pick_entry;
  logic             pick_slot;
  logic             candidate_valid;
  logic [DEPTH-1:0] candidate_entry;
  logic             candidate_victim;

  // Apply
  logic             apply_free;
  logic             apply_slot_update;
  logic             apply_update_slot;
  logic [63:0]      apply_update_lsn;
  logic             queue_read;
  logic [6:0]       queue_read_address;
  logic [255:0]     queue_rdata;
  logic [6:0]       queue_pointer;
  logic             apply_ce;
  logic             apply_we;
  logic             apply_slot;
  logic [7:0]       apply_address;
  logic             merge_valid;
  logic             merge_slot;
  logic [255:0]     merge_data;
  logic             done_valid;
  logic [IBITS-1:0] done_entry;

  // Swap
  logic             control_slot;
  logic             control_assign;
  logic             control_hold;
  logic             control_release;
  logic             control_fill_lsn;
  logic             control_fill_end;
  logic [31:0]      assign_page;
  logic [7:0]       assign_index;
  logic [63:0]      fill_lsn;
  logic             table_write;
  logic [7:0]       table_write_index;
  logic [31:0]      table_write_page;
  logic [63:0]      table_write_lsn;
  logic [1:0]       swap_owner;
  logic             swap_ce;
  logic             swap_we;
  logic [7:0]       swap_address;
  logic [255:0]     buffer_rdata [2];
  logic [255:0]     buffer_wdata [2];
  logic [63:0]      fill_word [2];
  logic             swap_idle;
  logic             swap_in_done;

  // Memory test
  logic             bist_en;
  logic             bist_ce;
  logic             bist_we;
  logic [7:0]       bist_address;
  logic             bist_data;
  logic             bist_regfile_wen;
  logic             bist_regfile_ren;
  logic [127:0]     table_rdata;

  // RESET
  // The reset pin is retimed once, so the pin sees one flip-flop and the reset tree starts inside
  // the lane. A scan flip-flop, it is controllable in test without a bypass.
  always_ff @(posedge clk) begin
    reset <= !rst_n;
  end

  assign scan_out = '0;

  // PORT REGISTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      in_valid <= 1'b0;
      in_head <= 1'b0;
      in_flush <= 1'b0;
      in_wcredit <= 1'b0;
      in_wdone <= 1'b0;
      in_rvalid <= 1'b0;
      in_rlast <= 1'b0;
    end else begin
      in_valid <= disp_valid;
      in_head <= disp_head;
      in_flush <= disp_flush;
      in_wcredit <= pp_wcredit;
      in_wdone <= pp_wdone;
      in_rvalid <= pp_rvalid;
      in_rlast <= pp_rlast;
    end
  end

  // Read data goes straight to the page buffer's slot write registers
  always_ff @(posedge clk) begin
    in_data <= disp_data;
  end

  // The memory test runs while the core reset is held, so its start is not reset
  always_ff @(posedge clk) begin
    in_bist_start <= bist_start;
  end

  // RECORD QUEUE
  lre_lane_queue u_queue (
    .clk           (clk),
    .reset         (reset),
    .write_valid   (in_valid && !in_head),
    .write_data    (in_data),
    .write_pointer (queue_pointer),
    .read_valid    (queue_read),
    .read_address  (queue_read_address),
    .read_data     (queue_rdata),
    .bist_en       (bist_en),
    .bist_wen      (bist_regfile_wen),
    .bist_ren      (bist_regfile_ren),
    .bist_address  (bist_address[6:0]),
    .bist_wdata    ({64{bist_data}})
  );

  // WINDOW
  lre_lane_window #(.DEPTH(DEPTH)) u_window (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .word_valid     (in_valid),
    .word_head      (in_head),
    .word_data      (in_data[124:0]),
    .queue_pointer  (queue_pointer),
    .slot_valid     (slot_valid),
    .slot_resident  (slot_resident),
    .slot_page      (slot_page),
    .check_take     (check_take),
    .decision_valid (decision_valid),
    .decision_entry (decision_entry),
    .decision_skip  (decision_skip),
    .decision_ready (decision_ready),
    .pick_take      (pick_take),
    .done_valid     (done_valid),
    .done_entry     (done_entry),
    .credit_init    (sweep_end),
    .head_mask      (head_mask),
    .entry_open     (entry_open),
    .entry_check    (entry_check),
    .entry_wait     (entry_wait),
    .entry_ready    (entry_ready),
    .entry_blocking (entry_blocking),
    .entry_loaded   (entry_loaded),
    .entry_match    (entry_match),
    .slot_busy      (slot_busy),
    .entry_lsn      (entry_lsn),
    .entry_page     (entry_page),
    .entry_index    (entry_index),
    .entry_offset   (entry_offset),
    .entry_length   (entry_length),
    .entry_chunks   (entry_chunks),
    .entry_queue    (entry_queue),
    .window_idle    (window_idle),
    .disp_wcredit   (disp_wcredit),
    .disp_qcredit   (disp_qcredit)
  );

  // SLOT REGISTERS
  lre_lane_slots u_slots (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .control_slot     (control_slot),
    .control_assign   (control_assign),
    .control_hold     (control_hold),
    .control_release  (control_release),
    .control_fill_lsn (control_fill_lsn),
    .control_fill_end (control_fill_end),
    .assign_page      (assign_page),
    .assign_index     (assign_index),
    .fill_lsn         (fill_lsn),
    .apply_update     (apply_slot_update),
    .apply_slot       (apply_update_slot),
    .apply_lsn        (apply_update_lsn),
    .slot_valid       (slot_valid),
    .slot_swapping    (slot_swapping),
    .slot_dirty       (slot_dirty),
    .slot_resident    (slot_resident),
    .slot_page        (slot_page),
    .slot_index       (slot_index),
    .slot_lsn         (slot_lsn)
  );

  // PAGE-TABLE CHECK
  lre_lane_check #(.DEPTH(DEPTH)) u_check (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .head_mask         (head_mask),
    .entry_check       (entry_check),
    .entry_lsn         (entry_lsn),
    .entry_page        (entry_page),
    .entry_index       (entry_index),
    .slot_resident     (slot_resident),
    .slot_page         (slot_page),
    .slot_lsn          (slot_lsn),
    .table_write       (table_write),
    .table_write_index (table_write_index),
    .table_write_page  (table_write_page),
    .table_write_lsn   (table_write_lsn),
    .check_take        (check_take),
    .decision_valid    (decision_valid),
    .decision_entry    (decision_entry),
    .decision_skip     (decision_skip),
    .decision_ready    (decision_ready),
    .sweep_active      (sweep_active),
    .sweep_end         (sweep_end),
    .bist_en           (bist_en),
    .bist_ce           (bist_ce),
    .bist_we           (bist_we),
    .bist_address      (bist_address),
    .bist_wdata        ({128{bist_data}}),
    .table_rdata       (table_rdata)
  );

  // SCHEDULER
  lre_lane_sched #(.DEPTH(DEPTH)) u_sched (
    .clk            (clk),
    .reset          (reset),
    .head_mask      (head_mask),
    .entry_blocking (entry_blocking),
    .entry_ready    (entry_ready),
    .entry_loaded   (entry_loaded),
    .entry_wait     (entry_wait),
    .entry_match    (entry_match),
    .slot_valid     (slot_valid),
    .slot_swapping  (slot_swapping),
    .slot_dirty     (slot_dirty),
    .slot_busy      (slot_busy),
    .apply_free     (apply_free),
    .swap_free      (swap_idle),
    .pick_take      (pick_take),
    .pick_valid     (pick_valid),
    .pick_entry     (pick_entry),
    .pick_slot      (pick_slot),
    .swap_valid     (candidate_valid),
    .swap_entry     (candidate_entry),
    .swap_victim    (candidate_victim)
  );

  // APPLY UNIT
  lre_lane_apply #(.DEPTH(DEPTH)) u_apply (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .pick_valid       (pick_valid),
    .pick_entry       (pick_entry),
    .pick_slot        (pick_slot),
    .entry_lsn        (entry_lsn),
    .entry_offset     (entry_offset),
    .entry_length     (entry_length),
    .entry_chunks     (entry_chunks),
    .entry_queue      (entry_queue),
    .slot_swapping    (slot_swapping),
    .apply_free       (apply_free),
    .slot_update      (apply_slot_update),
    .slot_update_slot (apply_update_slot),
    .slot_update_lsn  (apply_update_lsn),
    .queue_read       (queue_read),
    .queue_address    (queue_read_address),
    .queue_rdata      (queue_rdata),
    .buffer_ce        (apply_ce),
    .buffer_we        (apply_we),
    .buffer_slot      (apply_slot),
    .buffer_address   (apply_address),
    .merge_valid      (merge_valid),
    .merge_slot       (merge_slot),
    .merged           (merge_data),
    .buffer_rdata     (buffer_rdata),
    .buffer_wdata     (buffer_wdata),
    .done_valid       (done_valid),
    .done_entry       (done_entry)
  );

  // PAGE BUFFER
  lre_lane_pagebuf u_pagebuf (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .apply_ce      (apply_ce),
    .apply_we      (apply_we),
    .apply_slot    (apply_slot),
    .apply_address (apply_address),
    .merge_valid   (merge_valid),
    .merge_slot    (merge_slot),
    .merge_data    (merge_data),
    .swap_owner    (swap_owner),
    .swap_ce       (swap_ce),
    .swap_we       (swap_we),
    .swap_address  (swap_address),
    .fill_data     (pp_rdata),
    .slot_rdata    (buffer_rdata),
    .slot_wdata    (buffer_wdata),
    .bist_en       (bist_en),
    .bist_ce       (bist_ce),
    .bist_we       (bist_we),
    .bist_address  (bist_address),
    .bist_wdata    ({64{bist_data}})
  );

  // SWAP ENGINE
  assign fill_word[0] = buffer_wdata[0][63:0];
  assign fill_word[1] = buffer_wdata[1][63:0];

  lre_lane_swap #(.DEPTH(DEPTH)) u_swap (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .flush             (in_flush),
    .candidate_valid   (candidate_valid),
    .candidate_entry   (candidate_entry),
    .candidate_victim  (candidate_victim),
    .entry_page        (entry_page),
    .entry_index       (entry_index),
    .slot_valid        (slot_valid),
    .slot_swapping     (slot_swapping),
    .slot_dirty        (slot_dirty),
    .slot_busy         (slot_busy),
    .slot_page         (slot_page),
    .slot_index        (slot_index),
    .slot_lsn          (slot_lsn),
    .control_slot      (control_slot),
    .control_assign    (control_assign),
    .control_hold      (control_hold),
    .control_release   (control_release),
    .control_fill_lsn  (control_fill_lsn),
    .control_fill_end  (control_fill_end),
    .assign_page       (assign_page),
    .assign_index      (assign_index),
    .fill_lsn          (fill_lsn),
    .table_write       (table_write),
    .table_write_index (table_write_index),
    .table_write_page  (table_write_page),
    .table_write_lsn   (table_write_lsn),
    .buffer_owner      (swap_owner),
    .buffer_ce         (swap_ce),
    .buffer_we         (swap_we),
    .buffer_address    (swap_address),
    .buffer_rdata      (buffer_rdata),
    .fill_word         (fill_word),
    .pp_wcredit        (in_wcredit),
    .pp_wdone          (in_wdone),
    .pp_rvalid         (in_rvalid),
    .pp_rlast          (in_rlast),
    .pp_req_valid      (pp_req_valid),
    .pp_req_write      (pp_req_write),
    .pp_req_page       (pp_req_page),
    .pp_req_lsn        (pp_req_lsn),
    .pp_wvalid         (pp_wvalid),
    .pp_wdata          (pp_wdata),
    .swap_idle         (swap_idle),
    .swap_in_done      (swap_in_done)
  );

  // WATERMARK
  lre_lane_watermark #(.DEPTH(DEPTH)) u_watermark (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .head_mask  (head_mask),
    .entry_open (entry_open),
    .entry_lsn  (entry_lsn),
    .wm_valid   (wm_valid),
    .wm_lsn     (wm_lsn)
  );

  // MEMORY TEST
  lre_lane_bist u_bist (
    .clk          (clk),
    .start        (in_bist_start),
    .bist_en      (bist_en),
    .sram_ce      (bist_ce),
    .sram_we      (bist_we),
    .sram_address (bist_address),
    .sram_data    (bist_data),
    .regfile_wen  (bist_regfile_wen),
    .regfile_ren  (bist_regfile_ren),
    .queue_rdata  (queue_rdata),
    .table_rdata  (table_rdata),
    .buffer_rdata (buffer_rdata),
    .done         (bist_done),
    .fail         (bist_fail)
  );

  // STATUS
  always_ff @(posedge clk) begin
    if (reset) begin
      sts_idle <= 1'b0;
      sts_clean <= 1'b0;
      sts_applied <= 1'b0;
      sts_skipped <= 1'b0;
      sts_swapin <= 1'b0;
    end else begin
      sts_idle <= window_idle && swap_idle && !sweep_active && !in_valid;
      sts_clean <= !(|slot_dirty) && swap_idle;
      sts_applied <= done_valid;
      sts_skipped <= decision_valid && decision_skip;
      sts_swapin <= swap_in_done;
    end
  end

  // ASSERTIONS
  // A header on the dispatch port is in the report LANE_REPORT_CYCLES later.
  assert property (@(posedge clk) disable iff (reset || $past(reset, LANE_REPORT_CYCLES))
    !$past(disp_valid && disp_head, LANE_REPORT_CYCLES) || (wm_valid && wm_lsn <= $past(disp_data[63:0], LANE_REPORT_CYCLES)));

endmodule
