// Shared sizes, record layouts and codes of the fail-rectangle encoder.
package fre_pkg;

  // ROW AND WORD
  localparam int WORD_W        = 64;
  localparam int WORDS_PER_ROW = 16;
  localparam int COL_W         = 10;   // 1,024 columns
  localparam int ROW_W         = 14;
  localparam int CNT_W         = 14;   // fail count, saturating
  localparam int CNT_MAX       = (1 << CNT_W) - 1;

  // INTERVAL QUEUE ENTRY (32 bits)
  localparam int IVL_W         = 32;
  localparam int IVL_START_LSB = 0;    // start column
  localparam int IVL_END_LSB   = 10;   // end column
  localparam int IVL_EOR_BIT   = 20;   // last entry of its row
  localparam int IVL_EMPTY_BIT = 21;   // row without fails, with IVL_EOR_BIT set too
  localparam int QUEUE_DEPTH   = 256;

  // ROW DESCRIPTOR
  localparam int DESC_W        = 16;
  localparam int DESC_ROW_LSB  = 0;    // row index
  localparam int DESC_FLUSH    = 14;   // flush marker, row index unused
  localparam int DESC_DEPTH    = 8;

  // ACTIVE RECTANGLE (48 bits, list SRAM word)
  localparam int ACT_W         = 48;
  localparam int ACT_START_LSB = 0;
  localparam int ACT_END_LSB   = 10;
  localparam int ACT_FIRST_LSB = 20;
  localparam int ACT_COUNT_LSB = 34;
  localparam int LIST_DEPTH    = 256;

  // CLOSED RECTANGLE (rect_data, 62 bits)
  localparam int RECT_W         = 62;
  localparam int RECT_COUNT_LSB = 0;
  localparam int RECT_END_LSB   = 14;  // end column
  localparam int RECT_START_LSB = 24;  // start column
  localparam int RECT_LAST_LSB  = 34;  // last row
  localparam int RECT_FIRST_LSB = 48;  // first row

  // STREAM WORD
  localparam int CHANNELS       = 4;
  localparam int STREAM_W       = 64;  // {channel[1:0], rect_data[61:0]}
  localparam int TOP_QUEUE_DEPTH = 1024;

  // REGISTER RING
  localparam int FLIT_W         = 8;
  localparam int PACKET_FLITS   = 4;
  localparam logic [1:0] OP_WRITE = 2'b01;
  localparam logic [1:0] OP_READ  = 2'b10;
  localparam logic [1:0] OP_DONE  = 2'b11;

  // TAP
  localparam int IR_W                 = 4;
  localparam logic [3:0] IR_IDCODE      = 4'b0001;
  localparam logic [3:0] IR_SCAN_MODE   = 4'b0010;
  localparam logic [3:0] IR_BIST_CTRL   = 4'b0011;
  localparam logic [3:0] IR_BIST_STATUS = 4'b0100;
  localparam logic [3:0] IR_BYPASS      = 4'b1111;

  // MEMORY BIST
  localparam int BIST_MACROS       = 14;
  localparam int BIST_ADDR_W       = 9;
  localparam int CHANNEL_MACROS    = 3;
  localparam int CHANNEL_RESULT_W  = CHANNEL_MACROS * (1 + 8);
  localparam int BIST_STATUS_W     = 4 + BIST_MACROS * (1 + BIST_ADDR_W);

  // SCAN
  localparam int CHANNEL_CHAINS    = 3;
  localparam int SCAN_CHAINS       = CHANNELS * CHANNEL_CHAINS;

endpackage
