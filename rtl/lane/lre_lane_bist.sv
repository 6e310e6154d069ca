// Memory test of the lane's 13 macros, March C- with solid backgrounds.
module lre_lane_bist (
  input  logic         clk,
  input  logic         start,

  output logic         bist_en,
  output logic         sram_ce,
  output logic         sram_we,
  output logic [7:0]   sram_address,
  output logic         sram_data,
  output logic         regfile_wen,
  output logic         regfile_ren,

  input  logic [255:0] queue_rdata,
  input  logic [127:0] table_rdata,
  input  logic [255:0] buffer_rdata [2],

  output logic         done,
  output logic [12:0]  fail
);

  // ELEMENTS
  // 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 up r0
  logic        started;
  logic        running;
  logic [2:0]  element;
  logic [7:0]  address;
  logic        second;
  logic        two_ops;
  logic        descending;
  logic        step_read;
  logic        step_value;
  logic        step_done;
  logic        last_address;
  logic        next_descending;

  logic        compare_valid;
  logic        compare_regfile;
  logic        compare_value;
  logic [12:0] mismatch;

  assign bist_en = start;

  // SEQUENCER
  assign two_ops = element != 3'd0 && element != 3'd5;
  assign descending = element == 3'd3 || element == 3'd4;
  assign next_descending = element == 3'd2 || element == 3'd3;
  assign step_read = two_ops ? !second : element == 3'd5;
  assign step_value = (element == 3'd2 || element == 3'd4) ? !second : ((element == 3'd1 || element == 3'd3) && second);
  assign step_done = !two_ops || second;
  assign last_address = descending ? address == 8'h00 : address == 8'hFF;

  always_ff @(posedge clk) begin
    if (!start) begin
      started <= 1'b0;
      running <= 1'b0;
      element <= '0;
      address <= '0;
      second <= 1'b0;
    end else if (!started) begin
      started <= 1'b1;
      running <= 1'b1;
    end else if (running) begin
      second <= !step_done;
      if (step_done && last_address) begin
        element <= element + 3'd1;
        address <= next_descending ? 8'hFF : 8'h00;
        if (element == 3'd5) begin
          running <= 1'b0;
        end
      end else if (step_done) begin
        address <= descending ? address - 8'd1 : address + 8'd1;
      end
    end
  end

  // MACRO ACCESS
  // The register files hold 128 words, so they sit out the upper half of every element.
  always_ff @(posedge clk) begin
    if (!start) begin
      sram_ce <= 1'b0;
      sram_we <= 1'b0;
    end else begin
      sram_ce <= running;
      sram_we <= running && !step_read;
    end
  end

  always_ff @(posedge clk) begin
    sram_address <= address;
    sram_data <= step_value;
  end

  assign regfile_wen = sram_ce && sram_we && !sram_address[7];
  assign regfile_ren = sram_ce && !sram_we && !sram_address[7];

  // COMPARE
  // The read data is compared a byte at a time, and each byte's mismatch is
  // registered; the bytes of a macro are ORed into the result one cycle
  // later. The whole 64-bit compare and the OR tree after the macros' read
  // data did not fit in one cycle.
  logic         compare_late;
  logic [111:0] byte_mismatch;

  always_ff @(posedge clk) begin
    if (!start) begin
      compare_valid <= 1'b0;
      compare_late <= 1'b0;
    end else begin
      compare_valid <= sram_ce && !sram_we;
      compare_late <= compare_valid;
    end
  end

  always_ff @(posedge clk) begin
    compare_regfile <= !sram_address[7];
    compare_value <= sram_data;
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 32; b++) begin
      byte_mismatch[b] <= compare_regfile && queue_rdata[8*b +: 8] != {8{compare_value}};
    end
    for (int b = 0; b < 16; b++) begin
      byte_mismatch[32 + b] <= table_rdata[8*b +: 8] != {8{compare_value}};
    end
    for (int s = 0; s < 2; s++) begin
      for (int b = 0; b < 32; b++) begin
        byte_mismatch[48 + 32*s + b] <= buffer_rdata[s][8*b +: 8] != {8{compare_value}};
      end
    end
  end

  for (genvar m = 0; m < 4; m++) begin : g_queue
    assign mismatch[m] = |byte_mismatch[8*m +: 8];
  end
  assign mismatch[4] = |byte_mismatch[32 +: 16];
  for (genvar s = 0; s < 2; s++) begin : g_slot
    for (genvar m = 0; m < 4; m++) begin : g_macro
      assign mismatch[5 + 4*s + m] = |byte_mismatch[48 + 32*s + 8*m +: 8];
    end
  end

  // RESULT
  always_ff @(posedge clk) begin
    if (!start) begin
      fail <= '0;
      done <= 1'b0;
    end else begin
      if (compare_late) begin
        fail <= fail | mismatch;
      end
      done <= started && !running && !sram_ce && !compare_valid && !compare_late;
    end
  end

endmodule
