// Sizes, register addresses and record layout shared by the AISRX units.
package aisrx_pkg;

  // SIZING
  localparam int N_ENGINES   = 2;   // set from the first synthesis
  localparam int N_LANES     = 2;
  localparam int N_ANTENNAS  = 4;
  localparam int N_STREAMS   = 8;   // 2 x antenna + channel

  // SAMPLES AND RINGS
  localparam int SAMPLE_BITS   = 12;  // lane I and Q
  localparam int BASEBAND_BITS = 16;  // channel I and Q, two per ring word
  localparam int RING_WORDS    = 512;
  localparam int RING_ADDR_BITS = 9;
  localparam int ESTIMATE_WORDS = 228; // training sequence to end flag, 4 stuffing bits
  localparam int TRELLIS_WORDS  = 256; // from the start word, past the end of the slot
  localparam int DROP_SLACK_WORDS = 32;
  localparam int HIT_QUEUE_DEPTH = 16;

  // MESSAGE FIFO
  localparam int FIFO_WORDS = 256;
  localparam int MAX_PAYLOAD_BITS = 168;

  // REGISTER ADDRESSES
  localparam logic [6:0] REG_ID            = 7'h00;
  localparam logic [6:0] REG_CONTROL       = 7'h01;
  localparam logic [6:0] REG_IRQ_STATUS    = 7'h02;
  localparam logic [6:0] REG_IRQ_ENABLE    = 7'h03;
  localparam logic [6:0] REG_SYNC_THRESHOLD = 7'h04;
  localparam logic [6:0] REG_FIFO_LEVEL    = 7'h05;
  localparam logic [6:0] REG_FIFO_DATA     = 7'h06;
  localparam logic [6:0] REG_STATUS        = 7'h07;
  localparam logic [6:0] REG_PPS_COUNT0    = 7'h08; // 0x08 to 0x0B, one per antenna
  localparam logic [6:0] REG_MSG_COUNT     = 7'h10;
  localparam logic [6:0] REG_CRC_ERRORS    = 7'h11;
  localparam logic [6:0] REG_LENGTH_ERRORS = 7'h12;
  localparam logic [6:0] REG_HIT_COUNT     = 7'h13;
  localparam logic [6:0] REG_QUEUE_DROPS   = 7'h14;
  localparam logic [6:0] REG_RING_OVERRUNS = 7'h15;
  localparam logic [6:0] REG_LANE0_OVERFLOWS = 7'h16;
  localparam logic [6:0] REG_LANE1_OVERFLOWS = 7'h17;
  localparam logic [6:0] REG_FRAME_ERRORS  = 7'h18;
  localparam logic [6:0] REG_BURST_CYCLES_MAX = 7'h19;
  localparam logic [6:0] REG_BIST_CONTROL  = 7'h20;
  localparam logic [6:0] REG_BIST_STATUS   = 7'h21;

  localparam logic [31:0] CHIP_ID = 32'h4149_5352;

  // INTERRUPT BITS
  localparam int IRQ_MESSAGE        = 0;
  localparam int IRQ_LANE0_OVERFLOW = 1;
  localparam int IRQ_LANE1_OVERFLOW = 2;
  localparam int IRQ_QUEUE_OVERFLOW = 3;
  localparam int IRQ_RING_OVERRUN   = 4;
  localparam int IRQ_FIFO_FULL      = 5;
  localparam int IRQ_BIST_DONE      = 6;
  localparam int IRQ_PPS            = 7;
  localparam int IRQ_BITS           = 8;

endpackage
