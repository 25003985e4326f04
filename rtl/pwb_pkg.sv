// Shared sizes and field positions of the bonding engine.
package pwb_pkg;

  // SIZES
  localparam int BUNDLES = 4;
  localparam int BANKS = 12;
  localparam int SLOTS = 16;
  localparam int FRAGMENT_WORDS = 16;
  localparam int SEED_BITS = 352;
  localparam int KEY_BITS = 320;

  // CHANNEL PIPELINES
  localparam int TX_CHANNEL_STAGES = 3;   // striper to transmit FIFO, and its credits back
  localparam int RETURN_STAGES = 2;       // prefetch buses, consumed slots, expected numbers

  // HEADER WORD
  localparam int HDR_SEQ_LSB = 16;     // sequence number, bits 31:16
  localparam int HDR_FAR_RX = 15;      // sender's receive state for this member
  localparam int HDR_COPY = 14;        // protection copy, zero in this revision
  localparam int HDR_MEMBER_LSB = 8;   // member index, bits 12:8

  // BUNDLE RECEIVE STATES
  localparam logic [1:0] STATE_IDLE = 2'd0;
  localparam logic [1:0] STATE_STARTUP = 2'd1;
  localparam logic [1:0] STATE_PLAYING = 2'd2;

endpackage
