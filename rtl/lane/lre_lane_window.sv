// In-flight window: one entry per record, allocated in log order and retired in order from the head.
module lre_lane_window
  import lre_pkg::*;
#(
  parameter int DEPTH = WINDOW_DEPTH,
  localparam int IBITS = $clog2(DEPTH),
  localparam int CBITS = $clog2(DEPTH + 1)
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,

  input  logic             word_valid,
  input  logic             word_head,
  input  logic [124:0]     word_data,
  input  logic [6:0]       queue_pointer,

  input  logic [1:0]       slot_valid,
  input  logic [1:0]       slot_resident,
  input  logic [31:0]      slot_page [2],

  input  logic [DEPTH-1:0] check_take,
  input  logic             decision_valid,
  input  logic [IBITS-1:0] decision_entry,
  input  logic             decision_skip,
  input  logic             decision_ready,
  input  logic [DEPTH-1:0] pick_take,
  input  logic             done_valid,
  input  logic [IBITS-1:0] done_entry,
  input  logic             credit_init,

  output logic [DEPTH-1:0] head_mask,       // entries at or after the head
  output logic [DEPTH-1:0] entry_open,      // allocated and not done
  output logic [DEPTH-1:0] entry_check,
  output logic [DEPTH-1:0] entry_wait,
  output logic [DEPTH-1:0] entry_ready,
  output logic [DEPTH-1:0] entry_blocking,  // not yet handed to the apply unit
  output logic [DEPTH-1:0] entry_loaded,    // every chunk is in the queue
  output logic [DEPTH-1:0] entry_match [2],
  output logic [1:0]       slot_busy,
  output logic [63:0]      entry_lsn [DEPTH],
  output logic [31:0]      entry_page [DEPTH],
  output logic [7:0]       entry_index [DEPTH],
  output logic [12:0]      entry_offset [DEPTH],
  output logic [7:0]       entry_length [DEPTH],  // length minus one
  output logic [3:0]       entry_chunks [DEPTH],  // chunk count minus one
  output logic [6:0]       entry_queue [DEPTH],

  output logic             window_idle,
  output logic             disp_wcredit,
  output logic             disp_qcredit
);

  // STATE ENCODING
  localparam logic [2:0] FREE = 3'd0;
  localparam logic [2:0] CHECK = 3'd1;
  localparam logic [2:0] LOOKUP = 3'd2;
  localparam logic [2:0] WAIT = 3'd3;
  localparam logic [2:0] READY = 3'd4;
  localparam logic [2:0] APPLY = 3'd5;
  localparam logic [2:0] DONE = 3'd6;

  logic [DEPTH-1:0][2:0] state;
  logic [DEPTH-1:0][2:0] state_next;
  logic [DEPTH-1:0] loaded;
  logic [DEPTH-1:0] loaded_next;
  logic [DEPTH-1:0] open;
  logic [DEPTH-1:0] open_next;
  logic [DEPTH-1:0] done;
  logic [DEPTH-1:0] head_onehot;
  logic [3:0]       head_chunks;
  logic [IBITS-1:0] tail;
  logic [IBITS-1:0] receive_entry;
  logic [3:0]       receive_left;
  logic             allocate;
  logic             chunk;
  logic             retire;
  logic [3:0]       header_chunks;
  logic [1:0]       header_match;
  logic [DEPTH-1:0] wake;
  logic [DEPTH-1:0] entry_valid;
  logic [CBITS-1:0] wcredit_count;
  logic [7:0]       qcredit_count;

  // HEADER DECODE
  assign allocate = word_valid && word_head;
  assign chunk = word_valid && !word_head;
  assign header_chunks = 4'((9'(word_data[100:96]) + 9'(word_data[116:109])) >> 5);

  for (genvar s = 0; s < 2; s++) begin : g_header_match
    assign header_match[s] = slot_valid[s] && word_data[95:64] == slot_page[s];
  end

  // ENTRY FIELDS
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        alloc_here;
    logic        field_clk;
    logic [63:0] lsn;
    logic [31:0] page;
    logic [7:0]  index;
    logic [12:0] offset;
    logic [7:0]  length;
    logic [3:0]  chunks;
    logic [6:0]  queue;
    logic [1:0]  match;

    assign alloc_here = allocate && tail == IBITS'(i);

    lre_clock_gate u_gate (
      .clk       (clk),
      .enable    (alloc_here),
      .reset     (reset),
      .scan_en   (scan_en),
      .gated_clk (field_clk)
    );

    always_ff @(posedge field_clk) begin
      lsn <= word_data[63:0];
      page <= word_data[95:64];
      offset <= word_data[108:96];
      length <= word_data[116:109];
      index <= word_data[124:117];
      chunks <= header_chunks;
      queue <= queue_pointer;
    end

    // A new entry takes its match from the header so that it is never a cycle stale
    for (genvar s = 0; s < 2; s++) begin : g_match
      always_ff @(posedge clk) begin
        if (alloc_here) begin
          match[s] <= header_match[s];
        end else begin
          match[s] <= slot_valid[s] && page == slot_page[s];
        end
      end
      assign entry_match[s][i] = match[s];
    end

    assign entry_lsn[i] = lsn;
    assign entry_page[i] = page;
    assign entry_index[i] = index;
    assign entry_offset[i] = offset;
    assign entry_length[i] = length;
    assign entry_chunks[i] = chunks;
    assign entry_queue[i] = queue;
  end

  // STATE VECTORS
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      entry_valid[i] = state[i] != FREE;
      done[i] = state[i] == DONE;
      entry_check[i] = state[i] == CHECK;
      entry_wait[i] = state[i] == WAIT;
      entry_ready[i] = state[i] == READY;
      entry_blocking[i] = state[i] == CHECK || state[i] == LOOKUP || state[i] == WAIT || state[i] == READY;
      wake[i] = state[i] == WAIT && ((entry_match[0][i] && slot_resident[0]) || (entry_match[1][i] && slot_resident[1]));
    end
  end

  // The open vector is kept in its own flip-flops, off the deep state-update logic, because the
  // watermark and the swap decision start from it.
  assign entry_open = open;
  assign entry_loaded = loaded;
  assign slot_busy[0] = |(open & entry_match[0]);
  assign slot_busy[1] = |(open & entry_match[1]);

  // HEAD
  assign head_onehot = head_mask & ~(head_mask << 1);
  assign retire = |(head_onehot & done & loaded);

  always_comb begin
    head_chunks = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head_chunks = head_chunks | (entry_chunks[i] & {4{head_onehot[i]}});
    end
  end

  // STATE UPDATE
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      state_next[i] = state[i];
      loaded_next[i] = loaded[i];
      open_next[i] = open[i];
      if (allocate && tail == IBITS'(i)) begin
        state_next[i] = CHECK;
        loaded_next[i] = 1'b0;
        open_next[i] = 1'b1;
      end
      if (chunk && receive_left == 4'd0 && receive_entry == IBITS'(i)) begin
        loaded_next[i] = 1'b1;
      end
      if (check_take[i]) begin
        state_next[i] = LOOKUP;
      end
      if (decision_valid && decision_entry == IBITS'(i)) begin
        state_next[i] = decision_skip ? DONE : (decision_ready ? READY : WAIT);
        open_next[i] = !decision_skip;
      end
      if (wake[i]) begin
        state_next[i] = CHECK;
      end
      if (pick_take[i]) begin
        state_next[i] = APPLY;
      end
      if (done_valid && done_entry == IBITS'(i)) begin
        state_next[i] = DONE;
        open_next[i] = 1'b0;
      end
      if (retire && head_onehot[i]) begin
        state_next[i] = FREE;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= '0;
      loaded <= '0;
      open <= '0;
    end else begin
      state <= state_next;
      loaded <= loaded_next;
      open <= open_next;
    end
  end

  // POINTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      head_mask <= '1;
      tail <= '0;
      receive_entry <= '0;
      receive_left <= '0;
    end else begin
      if (allocate) begin
        tail <= (tail == IBITS'(DEPTH - 1)) ? '0 : tail + 1'b1;
        receive_entry <= tail;
        receive_left <= header_chunks;
      end else if (chunk && receive_left != 4'd0) begin
        receive_left <= receive_left - 4'd1;
      end
      if (retire) begin
        head_mask <= head_onehot[DEPTH-1] ? '1 : head_mask << 1;
      end
    end
  end

  // CREDITS
  // Queue space is returned when the entry retires, so the ring is freed in order.
  always_ff @(posedge clk) begin
    if (reset) begin
      wcredit_count <= '0;
      qcredit_count <= '0;
      disp_wcredit <= 1'b0;
      disp_qcredit <= 1'b0;
    end else begin
      disp_wcredit <= wcredit_count != '0;
      disp_qcredit <= qcredit_count != '0;
      if (credit_init) begin
        wcredit_count <= CBITS'(DEPTH);
      end else begin
        wcredit_count <= wcredit_count + CBITS'(retire) - CBITS'(wcredit_count != '0);
      end
      qcredit_count <= qcredit_count + (retire ? {4'd0, head_chunks} + 8'd1 : 8'd0) - 8'(qcredit_count != '0);
    end
  end

  assign window_idle = !(|entry_valid) && wcredit_count == '0 && qcredit_count == '0;

endmodule
