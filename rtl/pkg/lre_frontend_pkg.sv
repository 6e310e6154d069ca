// Sizes and record types shared by the front-end units.
package lre_frontend_pkg;

  localparam int BANK_DEPTH = 5;        // chunk entries per lane and bank
  localparam int HEAD_DEPTH = 2;        // header entries per lane
  localparam int TRANSIT_DEPTH = 16;    // in-transit LSN entries
  localparam int TRANSIT_BITS = $clog2(TRANSIT_DEPTH);
  localparam int BEATS = 128;           // staging capacity

  // A log word read as the second word of a header, plus the padding test of the word itself
  typedef struct packed {
    logic       zero;         // all 64 bits clear
    logic [7:0] length_m1;
    logic [4:0] rotation;     // offset mod 32
    logic [1:0] lane;
    logic [3:0] chunks;
    logic [5:0] record_end;   // words from this beat's base to the end of the record
    logic [4:0] span;         // one-hot: the record ends in beat k from this beat's base
  } word_meta_t;

  typedef word_meta_t [7:0] beat_meta_t;

  typedef struct packed {
    logic       valid;
    logic       fresh;        // belongs to the record whose header is in the same command
    logic [1:0] lane;
    logic [6:0] position;     // first byte in the window
    logic [5:0] length;       // 1 to 32 bytes
  } slot_command_t;

  typedef struct packed {
    logic                head_valid;
    logic [14:0]         head_word;   // one-hot first word of the header
    logic [3:0]          head_chunks;
    logic                head_bank;   // bank that takes chunk 0
    slot_command_t [1:0] slot;        // slot 0 goes to bank 0, slot 1 to bank 1
  } command_t;

  // Dispatch header word, bits 124:0
  typedef struct packed {
    logic [7:0]  index;
    logic [7:0]  length_m1;
    logic [12:0] offset;
    logic [31:0] page;
    logic [63:0] lsn;
  } header_t;

endpackage
