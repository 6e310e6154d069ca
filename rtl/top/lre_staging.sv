// Staging FIFO of 128 log beats in two pairs of 64x256 macros, with their memory test.
module lre_staging (
  input  logic              clk,
  input  logic              reset,
  input  logic              beat_valid,
  input  logic [511:0]      beat_data,
  input  logic [1:0]        out_ready,    // pair p may be read this cycle
  output logic              beat_read,
  output logic              beat_written,
  output logic [1:0]        read_valid,   // read data of pair p is on read_data this cycle
  output logic [1:0][511:0] read_data,
  input  logic              bist_start,
  output logic              bist_done,
  output logic [3:0]        bist_fail
);

  logic [7:0]  write_ptr;
  logic [7:0]  read_ptr;
  logic [7:0]  stored;
  logic [1:0]  write_pair;
  logic [1:0]  read_pair;

  logic        bist_en;
  logic        bist_ce;
  logic        bist_we;
  logic [5:0]  bist_addr;
  logic [255:0] bist_wdata;
  logic [3:0][255:0] macro_rdata;

  // POINTERS
  // A pair does one access a cycle, and a read goes ahead of a write to the same pair. The parser
  // takes a beat every cycle, so a read lost to a write would not be made up, while the write
  // waits in the ingest registers at no cost once staging holds data.
  assign stored = write_ptr - read_ptr;
  assign beat_read = (stored != 8'd0) & out_ready[read_ptr[0]];
  assign beat_written = beat_valid & ~(beat_read & (write_ptr[0] == read_ptr[0]));

  always_comb begin
    write_pair = '0;
    read_pair = '0;
    write_pair[write_ptr[0]] = beat_written;
    read_pair[read_ptr[0]] = beat_read;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_ptr <= '0;
      read_ptr <= '0;
      read_valid <= '0;
    end else begin
      write_ptr <= write_ptr + {7'd0, beat_written};
      read_ptr <= read_ptr + {7'd0, beat_read};
      read_valid <= read_pair;
    end
  end

  // MACROS
  for (genvar pair = 0; pair < 2; pair++) begin : g_pair
    logic [5:0] addr;

    assign addr = write_pair[pair] ? write_ptr[6:1] : read_ptr[6:1];

    for (genvar half = 0; half < 2; half++) begin : g_half
      lre_sram #(.DEPTH(64), .WIDTH(256)) u_sram (
        .clk       (clk),
        .ce        (write_pair[pair] | read_pair[pair]),
        .we        (write_pair[pair]),
        .addr      (addr),
        .wdata     (beat_data[256*half +: 256]),
        .rdata     (macro_rdata[2*pair + half]),
        .bist_en   (bist_en),
        .bist_ce   (bist_ce),
        .bist_we   (bist_we),
        .bist_addr (bist_addr),
        .bist_wdata(bist_wdata)
      );
    end

    assign read_data[pair] = {macro_rdata[2*pair + 1], macro_rdata[2*pair]};
  end

  // MEMORY TEST
  lre_staging_bist u_bist (
    .clk       (clk),
    .bist_start(bist_start),
    .bist_en   (bist_en),
    .ce        (bist_ce),
    .we        (bist_we),
    .addr      (bist_addr),
    .wdata     (bist_wdata),
    .rdata     (macro_rdata),
    .done      (bist_done),
    .fail      (bist_fail)
  );

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (stored <= 8'd128)
        else $error("staging pointers overran");
    end
  end

endmodule
