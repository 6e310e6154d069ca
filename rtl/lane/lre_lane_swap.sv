// Swap engine: writes back a dirty victim, then reads the new page into its slot; also runs the flush.
module lre_lane_swap
  import lre_pkg::*;
#(
  parameter int DEPTH = WINDOW_DEPTH
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,

  input  logic             flush,
  input  logic             candidate_valid,
  input  logic [DEPTH-1:0] candidate_entry,
  input  logic             candidate_victim,
  input  logic [31:0]      entry_page [DEPTH],
  input  logic [7:0]       entry_index [DEPTH],

  input  logic [1:0]       slot_valid,
  input  logic [1:0]       slot_swapping,
  input  logic [1:0]       slot_dirty,
  input  logic [1:0]       slot_busy,
  input  logic [31:0]      slot_page [2],
  input  logic [7:0]       slot_index [2],
  input  logic [63:0]      slot_lsn [2],

  output logic             control_slot,
  output logic             control_assign,
  output logic             control_hold,
  output logic             control_release,
  output logic             control_fill_lsn,
  output logic             control_fill_end,
  output logic [31:0]      assign_page,
  output logic [7:0]       assign_index,
  output logic [63:0]      fill_lsn,

  output logic             table_write,
  output logic [7:0]       table_write_index,
  output logic [31:0]      table_write_page,
  output logic [63:0]      table_write_lsn,

  output logic [1:0]       buffer_owner,      // the slot in transfer, from a flip-flop
  output logic             buffer_ce,
  output logic             buffer_we,
  output logic [7:0]       buffer_address,
  input  logic [255:0]     buffer_rdata [2],
  input  logic [63:0]      fill_word [2],     // first 64 bits of each slot's write register

  input  logic             pp_wcredit,
  input  logic             pp_wdone,
  input  logic             pp_rvalid,
  input  logic             pp_rlast,
  output logic             pp_req_valid,
  output logic             pp_req_write,
  output logic [31:0]      pp_req_page,
  output logic [63:0]      pp_req_lsn,
  output logic             pp_wvalid,
  output logic [255:0]     pp_wdata,

  output logic             swap_idle,
  output logic             swap_in_done
);

  typedef enum logic [1:0] {
    IDLE,
    WRITE,
    WRITE_WAIT,
    READ
  } swap_state_t;

  swap_state_t state;
  logic        flush_pending;
  logic        flush_mode;
  logic        slot;
  logic [31:0] fetch_page;
  logic [8:0]  credits;
  logic [7:0]  write_beat;
  logic [7:0]  read_beat;
  logic        beat_read;
  logic        beat_pending;
  logic        request_clk;
  logic        data_clk;
  logic        fetch_clk;

  // Start decisions, made in IDLE only
  logic        flush_start;
  logic        flush_slot;
  logic        flush_clear;
  logic        swap_start;
  logic        victim;
  logic        victim_written;
  logic [31:0] candidate_page;
  logic [7:0]  candidate_index;

  logic        request_valid;
  logic        request_write;
  logic [31:0] request_page;
  logic [63:0] request_lsn;

  // CANDIDATE
  always_comb begin
    candidate_page = '0;
    candidate_index = '0;
    for (int i = 0; i < DEPTH; i++) begin
      candidate_page = candidate_page | (entry_page[i] & {32{candidate_entry[i]}});
      candidate_index = candidate_index | (entry_index[i] & {8{candidate_entry[i]}});
    end
  end

  // START
  // A flush goes first. The victim is checked again here because the candidate is a cycle old.
  assign flush_slot = !(slot_valid[0] && slot_dirty[0]);
  assign flush_start = state == IDLE && flush_pending && slot_valid[flush_slot] && slot_dirty[flush_slot] && !slot_busy[flush_slot];
  assign flush_clear = state == IDLE && flush_pending && !(|(slot_valid & slot_dirty));
  assign victim = candidate_victim;
  assign swap_start = state == IDLE && !flush_pending && candidate_valid && !slot_busy[victim] && !slot_swapping[victim];
  assign victim_written = slot_valid[victim] && slot_dirty[victim];

  // WRITE-BACK BEATS
  assign beat_read = state == WRITE && credits != 9'd0;

  // SLOT CONTROL
  always_comb begin
    control_slot = slot;
    if (flush_start) begin
      control_slot = flush_slot;
    end else if (swap_start) begin
      control_slot = victim;
    end
  end

  assign control_assign = swap_start;
  assign control_hold = flush_start;
  assign control_release = state == WRITE_WAIT && pp_wdone && flush_mode;
  assign control_fill_lsn = state == READ && pp_rvalid && read_beat == 8'd0;
  assign control_fill_end = state == READ && pp_rvalid && pp_rlast;
  assign assign_page = candidate_page;
  assign assign_index = candidate_index;
  assign fill_lsn = fill_word[slot];

  // The victim's table entry keeps its LSN while the page is out of the lane
  assign table_write = swap_start && slot_valid[victim];
  assign table_write_index = slot_index[victim];
  assign table_write_page = slot_page[victim];
  assign table_write_lsn = slot_lsn[victim];

  // STATE
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      buffer_owner <= '0;
      flush_pending <= 1'b0;
      flush_mode <= 1'b0;
      slot <= 1'b0;
      write_beat <= '0;
      read_beat <= '0;
    end else begin
      if (flush) begin
        flush_pending <= 1'b1;
      end else if (flush_clear) begin
        flush_pending <= 1'b0;
      end
      case (state)
        IDLE: begin
          write_beat <= '0;
          read_beat <= '0;
          if (flush_start) begin
            state <= WRITE;
            buffer_owner <= flush_slot ? 2'b10 : 2'b01;
            flush_mode <= 1'b1;
            slot <= flush_slot;
          end else if (swap_start) begin
            if (victim_written) begin
              state <= WRITE;
            end else begin
              state <= READ;
            end
            buffer_owner <= victim ? 2'b10 : 2'b01;
            flush_mode <= 1'b0;
            slot <= victim;
          end
        end
        WRITE: begin
          if (beat_read) begin
            write_beat <= write_beat + 8'd1;
            if (write_beat == 8'hFF) begin
              state <= WRITE_WAIT;
            end
          end
        end
        WRITE_WAIT: begin
          if (pp_wdone && flush_mode) begin
            state <= IDLE;
            buffer_owner <= '0;
          end else if (pp_wdone) begin
            state <= READ;
          end
        end
        READ: begin
          if (pp_rvalid) begin
            read_beat <= read_beat + 8'd1;
            if (pp_rlast) begin
              state <= IDLE;
              buffer_owner <= '0;
            end
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  lre_clock_gate u_fetch_gate (
    .clk       (clk),
    .enable    (swap_start),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (fetch_clk)
  );

  always_ff @(posedge fetch_clk) begin
    fetch_page <= candidate_page;
  end

  // Write credits may arrive ahead of the beats they pay for
  always_ff @(posedge clk) begin
    if (reset) begin
      credits <= '0;
    end else begin
      credits <= credits + 9'(pp_wcredit) - 9'(beat_read);
    end
  end

  // BUFFER PORT
  assign buffer_ce = beat_read || (state == READ && pp_rvalid);
  assign buffer_we = state == READ;
  assign buffer_address = state == READ ? read_beat : write_beat;

  // PAGE PORT REQUESTS
  // The request fields are chosen from flip-flops only. The start decision gates the clock.
  assign request_valid = flush_start || swap_start || (state == WRITE_WAIT && pp_wdone && !flush_mode);

  always_comb begin
    if (state != IDLE) begin
      request_write = 1'b0;
      request_page = fetch_page;
      request_lsn = slot_lsn[slot];
    end else if (flush_pending) begin
      request_write = 1'b1;
      request_page = slot_page[flush_slot];
      request_lsn = slot_lsn[flush_slot];
    end else begin
      request_write = victim_written;
      request_page = victim_written ? slot_page[victim] : candidate_page;
      request_lsn = slot_lsn[victim];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pp_req_valid <= 1'b0;
    end else begin
      pp_req_valid <= request_valid;
    end
  end

  lre_clock_gate u_request_gate (
    .clk       (clk),
    .enable    (request_valid),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (request_clk)
  );

  always_ff @(posedge request_clk) begin
    pp_req_write <= request_write;
    pp_req_page <= request_page;
    pp_req_lsn <= request_lsn;
  end

  // WRITE DATA
  always_ff @(posedge clk) begin
    if (reset) begin
      beat_pending <= 1'b0;
      pp_wvalid <= 1'b0;
    end else begin
      beat_pending <= beat_read;
      pp_wvalid <= beat_pending;
    end
  end

  lre_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (beat_pending),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    pp_wdata <= buffer_rdata[slot];
  end

  // STATUS
  assign swap_idle = state == IDLE && !flush_pending;
  assign swap_in_done = control_fill_end;

endmodule
