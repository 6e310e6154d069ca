// One lane's dispatch queue: header and chunk FIFOs, window and queue credits, the lane bus register.
module lre_dispatch_lane
  import lre_frontend_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    scan_en,
  input  logic                    head_push,
  input  header_t                 head,
  input  logic [3:0]              head_chunks,
  input  logic                    head_bank,
  input  logic [TRANSIT_BITS-1:0] head_tag,
  input  logic [1:0]              chunk_push,
  input  logic [1:0][255:0]       chunk_data,
  input  logic                    disp_wcredit,
  input  logic                    disp_qcredit,
  output logic                    disp_valid,
  output logic                    disp_head,
  output logic [255:0]            disp_data,
  output logic                    head_pop,
  output logic [1:0]              chunk_pop,
  output logic                    sent,       // a header goes out on the lane bus next cycle
  output logic [TRANSIT_BITS-1:0] sent_tag,
  output logic                    empty
);

  localparam int HEAD_BITS = $clog2(HEAD_DEPTH);
  localparam int BANK_BITS = $clog2(BANK_DEPTH);
  localparam int WINDOW_BITS = $clog2(lre_pkg::WINDOW_DEPTH + 1);
  localparam int QUEUE_BITS = $clog2(lre_pkg::QUEUE_DEPTH + 1);

  typedef struct packed {
    header_t                 header;
    logic [3:0]              chunks;
    logic                    bank;
    logic [TRANSIT_BITS-1:0] tag;
  } head_entry_t;

  // Read and write positions are one-hot rings, so that an entry's clock enable and its read
  // select are single gates and the read side is an AND-OR tree.
  logic                   in_record;
  logic [3:0]             left;
  logic                   bank;
  logic                   send_head;
  logic                   send_chunk;

  // HEADER FIFO
  head_entry_t [HEAD_DEPTH-1:0] head_fifo;
  logic [HEAD_DEPTH-1:0]        head_write;
  logic [HEAD_DEPTH-1:0]        head_read;
  logic [HEAD_BITS:0]           head_count;
  head_entry_t                  head_out;

  for (genvar i = 0; i < HEAD_DEPTH; i++) begin : g_head
    logic        entry_clk;
    head_entry_t entry;

    lre_clock_gate u_gate (
      .clk      (clk),
      .enable   (head_push & head_write[i]),
      .reset    (reset),
      .scan_en  (scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= {head, head_chunks, head_bank, head_tag};
    end

    assign head_fifo[i] = entry;
  end

  always_comb begin
    head_out = '0;
    for (int i = 0; i < HEAD_DEPTH; i++) begin
      head_out = head_out | (head_fifo[i] & {$bits(head_entry_t){head_read[i]}});
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      head_write <= HEAD_DEPTH'(1);
      head_read <= HEAD_DEPTH'(1);
      head_count <= '0;
    end else begin
      if (head_push) begin
        head_write <= {head_write[HEAD_DEPTH-2:0], head_write[HEAD_DEPTH-1]};
      end
      if (head_pop) begin
        head_read <= {head_read[HEAD_DEPTH-2:0], head_read[HEAD_DEPTH-1]};
      end
      head_count <= head_count + (HEAD_BITS+1)'(head_push) - (HEAD_BITS+1)'(head_pop);
    end
  end

  // CHUNK FIFOS
  logic [1:0][BANK_DEPTH-1:0]        bank_write;
  logic [1:0][BANK_DEPTH-1:0]        bank_read;
  logic [1:0][BANK_BITS:0]           bank_count;
  logic [2*BANK_DEPTH-1:0][255:0]    bank_masked;   // entries AND their lane bus selects

  for (genvar b = 0; b < 2; b++) begin : g_bank
    for (genvar i = 0; i < BANK_DEPTH; i++) begin : g_entry
      logic         entry_clk;
      logic [255:0] entry;

      lre_clock_gate u_gate (
        .clk      (clk),
        .enable   (chunk_push[b] & bank_write[b][i]),
        .reset    (reset),
        .scan_en  (scan_en),
        .gated_clk(entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry <= chunk_data[b];
      end

      assign bank_masked[BANK_DEPTH*b + i] = entry & {256{send_chunk & (bank == 1'(b)) & bank_read[b][i]}};
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        bank_write[b] <= BANK_DEPTH'(1);
        bank_read[b] <= BANK_DEPTH'(1);
        bank_count[b] <= '0;
      end else begin
        if (chunk_push[b]) begin
          bank_write[b] <= {bank_write[b][BANK_DEPTH-2:0], bank_write[b][BANK_DEPTH-1]};
        end
        if (chunk_pop[b]) begin
          bank_read[b] <= {bank_read[b][BANK_DEPTH-2:0], bank_read[b][BANK_DEPTH-1]};
        end
        bank_count[b] <= bank_count[b] + (BANK_BITS+1)'(chunk_push[b]) - (BANK_BITS+1)'(chunk_pop[b]);
      end
    end
  end

  // SEND
  // A header goes only with one window credit and a queue credit for each of its chunks. Its
  // chunks follow from alternate banks, starting at the bank of chunk 0.
  logic [WINDOW_BITS-1:0] window_credit;
  logic [QUEUE_BITS-1:0]  queue_credit;
  logic [255:0]           send_data;
  logic                   data_clk;

  assign send_head = ~in_record & (head_count != '0) & (window_credit != '0) & (queue_credit >= QUEUE_BITS'(head_out.chunks));
  assign send_chunk = in_record & (bank_count[bank] != '0);
  assign head_pop = send_head;
  assign chunk_pop = {send_chunk & bank, send_chunk & ~bank};
  assign sent = send_head;
  assign sent_tag = head_out.tag;

  always_ff @(posedge clk) begin
    if (reset) begin
      in_record <= 1'b0;
      window_credit <= '0;
      queue_credit <= QUEUE_BITS'(lre_pkg::QUEUE_DEPTH);
      disp_valid <= 1'b0;
      disp_head <= 1'b0;
    end else begin
      if (send_head) begin
        in_record <= 1'b1;
      end else if (send_chunk) begin
        in_record <= left != 4'd1;
      end
      window_credit <= window_credit + WINDOW_BITS'(disp_wcredit) - WINDOW_BITS'(send_head);
      queue_credit <= queue_credit + QUEUE_BITS'(disp_qcredit) - (send_head ? QUEUE_BITS'(head_out.chunks) : '0);
      disp_valid <= send_head | send_chunk;
      disp_head <= send_head;
    end
  end

  always_ff @(posedge clk) begin
    if (send_head) begin
      left <= head_out.chunks;
      bank <= head_out.bank;
    end else if (send_chunk) begin
      left <= left - 4'd1;
      bank <= ~bank;
    end
  end

  // LANE BUS REGISTER
  always_comb begin
    send_data = {131'd0, head_out.header & {$bits(header_t){send_head}}};
    for (int i = 0; i < 2 * BANK_DEPTH; i++) begin
      send_data = send_data | bank_masked[i];
    end
  end

  lre_clock_gate u_data_gate (
    .clk      (clk),
    .enable   (send_head | send_chunk),
    .reset    (reset),
    .scan_en  (scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    disp_data <= send_data;
  end

  assign empty = (head_count == '0) & (bank_count == '0) & ~in_record & ~disp_valid;

  // LANE BUS CHECKS
  // Kept from the lane bus pins alone, so that they do not repeat the send logic.
  logic [WINDOW_BITS:0]  seen_window;
  logic [QUEUE_BITS:0]   seen_queue;
  logic [3:0]            owed_chunks;
  logic [63:0]           seen_lsn;
  logic [3:0]            bus_carry;
  logic [3:0]            bus_chunks;

  assign bus_carry = 4'(({4'd0, disp_data[100:96]} + {1'b0, disp_data[116:109]}) >> 5);
  assign bus_chunks = 4'd1 + bus_carry;

  always_ff @(posedge clk) begin
    if (reset) begin
      seen_window <= '0;
      seen_queue <= (QUEUE_BITS+1)'(lre_pkg::QUEUE_DEPTH);
      owed_chunks <= '0;
      seen_lsn <= '0;
    end else begin
      seen_window <= seen_window + (WINDOW_BITS+1)'(disp_wcredit) - (WINDOW_BITS+1)'(disp_valid & disp_head);
      seen_queue <= seen_queue + (QUEUE_BITS+1)'(disp_qcredit) - (disp_valid && disp_head ? (QUEUE_BITS+1)'(bus_chunks) : '0);
      if (disp_valid && disp_head) begin
        owed_chunks <= bus_chunks;
        seen_lsn <= disp_data[63:0];
      end else if (disp_valid) begin
        owed_chunks <= owed_chunks - 4'd1;
      end

      // The checks wait for a known reset, because the front end's reset
      // is unknown until its synchronizer has been clocked.
      if (reset === 1'b0) begin
        if (disp_valid && disp_head) begin
          assert (seen_window != '0 && seen_queue >= (QUEUE_BITS+1)'(bus_chunks))
            else $error("header sent without its credits");
          assert (disp_data[63:0] > seen_lsn)
            else $error("lane LSNs not increasing");
          assert (owed_chunks == 4'd0)
            else $error("header before the last record's chunks were all sent");
          assert (disp_data[255:125] == '0)
            else $error("header word has bits set above the index");
        end
        if (disp_valid && !disp_head) begin
          assert (owed_chunks != 4'd0)
            else $error("chunk sent with no record open");
        end
        assert (!head_push || head_count <= (HEAD_BITS+1)'(HEAD_DEPTH - 1))
          else $error("header FIFO overflow");
        assert (!chunk_push[0] || bank_count[0] <= (BANK_BITS+1)'(BANK_DEPTH - 1))
          else $error("bank 0 overflow");
        assert (!chunk_push[1] || bank_count[1] <= (BANK_BITS+1)'(BANK_DEPTH - 1))
          else $error("bank 1 overflow");
        assert (window_credit <= WINDOW_BITS'(lre_pkg::WINDOW_DEPTH))
          else $error("more window credits than window entries");
        assert (queue_credit <= QUEUE_BITS'(lre_pkg::QUEUE_DEPTH))
          else $error("more queue credits than queue entries");
      end
    end
  end

endmodule
