// Shared sizes of the replay engine.
package lre_pkg;

  localparam int LANES = 4;
  localparam int WINDOW_DEPTH = 12;     // placed count at 16 is far above plan; 12 is the nearest accepted depth
  localparam int QUEUE_DEPTH = 128;     // record-queue entries per lane
  localparam int MAX_CHUNKS = 9;        // 256 bytes at an unaligned offset
  localparam int LSN_BITS = 64;
  localparam int PAGE_BITS = 32;
  localparam int MACROS_PER_LANE = 13;
  localparam int MACROS_TOTAL = 4 + LANES * MACROS_PER_LANE;

  // A header on the dispatch outputs in cycle d is in the lane's report from d + 4 and in the spine's
  // receive register from d + 5 or d + 6. Dispatch keeps it in the in-transit set one cycle longer.
  localparam int LANE_REPORT_CYCLES = 4;
  localparam int SPINE_REPORT_CYCLES = 2;
  localparam int TRANSIT_CYCLES = LANE_REPORT_CYCLES + SPINE_REPORT_CYCLES + 1;

  localparam logic [31:0] BLOCK_ID = 32'h4C52_4531;
  localparam logic [31:0] JTAG_IDCODE = 32'h1C0D_E4E7;

endpackage
