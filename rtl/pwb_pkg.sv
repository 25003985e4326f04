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
  localparam int RETURN_STAGES = 2;       // taken and consumed bits, expected numbers

  // HEADER WORD
  localparam int HDR_SEQ_LSB = 16;     // sequence number, bits 31:16
  localparam int HDR_FAR_RX = 15;      // sender's receive state for this member
  localparam int HDR_COPY = 14;        // protection copy, zero in this revision
  localparam int HDR_MEMBER_LSB = 8;   // member index, bits 12:8

  // BUNDLE RECEIVE STATES
  localparam logic [1:0] STATE_IDLE = 2'd0;
  localparam logic [1:0] STATE_STARTUP = 2'd1;
  localparam logic [1:0] STATE_PLAYING = 2'd2;

  // FRAGMENT ORDER
  // Serial order of 12-bit fragment numbers: a is earlier than b when it is
  // behind b by 1 to 2047
  function automatic logic fragment_earlier(logic [11:0] a, logic [11:0] b);
    logic [11:0] behind;
    behind = b - a;
    return behind != '0 && !behind[11];
  endfunction

endpackage
