// Spine front end: log ingest, staging buffer, record parser and dispatch to the four lanes.
module lre_frontend
  import lre_frontend_pkg::*;
(
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,
  input  logic              log_tvalid,
  output logic              log_tready,
  input  logic [511:0]      log_tdata,
  input  logic              ingest_stop,
  output logic [3:0]        disp_valid,
  output logic [3:0]        disp_head,
  output logic [3:0][255:0] disp_data,
  input  logic [3:0]        disp_wcredit,
  input  logic [3:0]        disp_qcredit,
  output logic              transit_valid,
  output logic [63:0]       transit_lsn,
  output logic              idle,
  output logic [63:0]       last_lsn,
  output logic              err_pulse,
  output logic              record_pulse,
  input  logic              bist_start,
  output logic              bist_done,
  output logic [3:0]        bist_fail
);

  // INGEST AND STAGING
  logic              beat_read;
  logic              beat_written;
  logic              beat_taken;
  logic              beat_valid;
  logic [511:0]      beat_data;
  logic [1:0]        out_ready;
  logic [1:0]        read_valid;
  logic [1:0][511:0] read_data;

  lre_ingest u_ingest (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .log_tvalid (log_tvalid),
    .log_tready (log_tready),
    .log_tdata  (log_tdata),
    .ingest_stop(ingest_stop),
    .beat_read  (beat_read),
    .beat_written(beat_written),
    .beat_taken (beat_taken),
    .beat_valid (beat_valid),
    .beat_data  (beat_data)
  );

  lre_staging u_staging (
    .clk       (clk),
    .reset     (reset),
    .beat_valid(beat_valid),
    .beat_data (beat_data),
    .out_ready (out_ready),
    .beat_read (beat_read),
    .beat_written(beat_written),
    .read_valid(read_valid),
    .read_data (read_data),
    .bist_start(bist_start),
    .bist_done (bist_done),
    .bist_fail (bist_fail)
  );

  // PARSER
  logic [1023:0]     window;
  command_t          command;
  logic              stuck;
  logic [3:0]        head_pop;
  logic [3:0][1:0]   chunk_pop;
  logic              transit_free;
  logic              head_push;
  header_t           head;
  logic [3:0]        head_chunks;
  logic              head_bank;
  logic [1:0]        head_lane;
  logic [1:0]        chunk_push;
  logic [1:0][1:0]   chunk_lane;
  logic [1:0][255:0] chunk_data;
  logic              drop_head;
  logic [1:0]        drop_head_lane;
  logic [1:0]        drop_chunk;
  logic [1:0][1:0]   drop_chunk_lane;
  logic              check_empty;
  logic              dispatch_empty;

  lre_parser u_parser (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .read_valid     (read_valid),
    .read_data      (read_data),
    .out_ready      (out_ready),
    .beat_taken     (beat_taken),
    .head_pop       (head_pop),
    .chunk_pop      (chunk_pop),
    .transit_free   (transit_free),
    .drop_head      (drop_head),
    .drop_head_lane (drop_head_lane),
    .drop_chunk     (drop_chunk),
    .drop_chunk_lane(drop_chunk_lane),
    .window         (window),
    .command        (command),
    .stuck          (stuck)
  );

  for (genvar s = 0; s < 2; s++) begin : g_cut
    lre_chunk_cut u_cut (
      .clk    (clk),
      .reset  (reset),
      .scan_en(scan_en),
      .window (window),
      .load    (command.slot[s].valid),
      .position(command.slot[s].position),
      .length  (command.slot[s].length),
      .chunk  (chunk_data[s])
    );
  end

  lre_record_check u_check (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .window     (window),
    .command    (command),
    .head_push  (head_push),
    .head       (head),
    .head_chunks(head_chunks),
    .head_bank  (head_bank),
    .head_lane  (head_lane),
    .chunk_push (chunk_push),
    .chunk_lane (chunk_lane),
    .drop_head  (drop_head),
    .drop_head_lane(drop_head_lane),
    .drop_chunk (drop_chunk),
    .drop_chunk_lane(drop_chunk_lane),
    .last_lsn   (last_lsn),
    .empty      (check_empty)
  );

  // DISPATCH
  lre_dispatch u_dispatch (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .head_push    (head_push),
    .head         (head),
    .head_chunks  (head_chunks),
    .head_bank    (head_bank),
    .head_lane    (head_lane),
    .chunk_push   (chunk_push),
    .chunk_lane   (chunk_lane),
    .chunk_data   (chunk_data),
    .disp_valid   (disp_valid),
    .disp_head    (disp_head),
    .disp_data    (disp_data),
    .disp_wcredit (disp_wcredit),
    .disp_qcredit (disp_qcredit),
    .head_pop     (head_pop),
    .chunk_pop    (chunk_pop),
    .transit_free (transit_free),
    .transit_valid(transit_valid),
    .transit_lsn  (transit_lsn),
    .empty        (dispatch_empty)
  );

  // STATUS
  // A record that has not fully arrived is not taken, so its beats do not count against idle.
  always_ff @(posedge clk) begin
    if (reset) begin
      idle <= 1'b1;
      err_pulse <= 1'b0;
      record_pulse <= 1'b0;
    end else begin
      idle <= stuck & check_empty & dispatch_empty & ~beat_taken;
      err_pulse <= drop_head;
      record_pulse <= head_push;
    end
  end

endmodule
