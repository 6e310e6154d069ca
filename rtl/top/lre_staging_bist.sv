// March C- over the four staging macros in parallel.
module lre_staging_bist (
  input  logic              clk,
  input  logic              bist_start,   // level; low clears the result
  output logic              bist_en,
  output logic              ce,
  output logic              we,
  output logic [5:0]        addr,
  output logic [255:0]      wdata,
  input  logic [3:0][255:0] rdata,
  output logic              done,
  output logic [3:0]        fail
);

  // Elements: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0
  localparam int LAST_ELEMENT = 5;

  logic [2:0] element;
  logic       write_phase;    // second access of a read-then-write step
  logic       running;
  logic       check;          // read data is on rdata this cycle
  logic       expect_one;
  logic       element_reads;
  logic       element_writes;
  logic       element_down;
  logic       read_value;     // value the element reads, and the inverse it writes
  logic       write_value;
  logic       step_done;
  logic       last_addr;

  assign bist_en = bist_start;
  assign element_reads = element != 3'd0;
  assign element_writes = element != 3'(LAST_ELEMENT);
  assign element_down = element == 3'd3 || element == 3'd4;
  assign read_value = element == 3'd2 || element == 3'd4;
  assign write_value = element == 3'd0 ? 1'b0 : ~read_value;
  assign last_addr = element_down ? addr == 6'd0 : addr == 6'd63;

  // A step is one access for w0 and the final r0, two for read-then-write.
  assign step_done = write_phase | ~element_reads | ~element_writes;

  assign ce = running;
  assign we = running & (write_phase | ~element_reads);
  assign wdata = {256{write_value}};

  always_ff @(posedge clk) begin
    if (!bist_start) begin
      element <= '0;
      addr <= '0;
      write_phase <= 1'b0;
      running <= 1'b1;
      check <= 1'b0;
      expect_one <= 1'b0;
      done <= 1'b0;
    end else begin
      check <= running & element_reads & ~write_phase;
      expect_one <= read_value;

      if (running) begin
        if (element_reads && element_writes) begin
          write_phase <= ~write_phase;
        end

        if (step_done) begin
          if (last_addr && element == 3'(LAST_ELEMENT)) begin
            running <= 1'b0;
          end else if (last_addr) begin
            element <= element + 3'd1;
            addr <= (element == 3'd2 || element == 3'd3) ? 6'd63 : 6'd0;
          end else begin
            addr <= element_down ? addr - 6'd1 : addr + 6'd1;
          end
        end
      end

      done <= ~running & ~check;
    end
  end

  // COMPARE
  for (genvar macro = 0; macro < 4; macro++) begin : g_compare
    logic mismatch;

    assign mismatch = expect_one ? ~&rdata[macro] : |rdata[macro];

    always_ff @(posedge clk) begin
      if (!bist_start) begin
        fail[macro] <= 1'b0;
      end else if (check && mismatch) begin
        fail[macro] <= 1'b1;
      end
    end
  end

endmodule
