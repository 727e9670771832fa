// Chomutov-A2A shared parameters

package a2a_pkg;

  // Geometry
  localparam int NUM_SLICES = 4;
  localparam int PEERS_PER_SLICE = 16;
  localparam int NUM_PEERS = NUM_SLICES * PEERS_PER_SLICE;
  localparam int CHUNKS_PER_PEER = 32;
  localparam int BEATS_PER_CHUNK = 16;

  // Staging buffers
  localparam int TX_BUFFERS = 48;
  localparam int RX_BUFFERS = 16;
  localparam int NUM_BUFFERS = TX_BUFFERS + RX_BUFFERS;
  localparam int NUM_BANKS = 8;

  // Field widths
  localparam int BUF_W = 6;
  localparam int BEAT_W = 4;
  localparam int BEATS_W = 5;
  localparam int CHUNK_W = 24;
  localparam int PEER_W = 6;
  localparam int LPEER_W = 4;
  localparam int SLICE_W = 2;
  localparam int CREDIT_W = 8;
  localparam int ADDR_W = 48;
  localparam int DATA_W = 128;
  localparam int WORD_W = 64;
  localparam int ROW_W = 8;
  localparam int TAG_W = 1 + SLICE_W + BUF_W;
  localparam int NET_USER_W = 1 + CHUNK_W + BEAT_W + PEER_W;

  // Network TUSER layout
  localparam int NU_PEER_LSB = 0;
  localparam int NU_BEAT_LSB = PEER_W;
  localparam int NU_CHUNK_LSB = PEER_W + BEAT_W;
  localparam int NU_OP_BIT = PEER_W + BEAT_W + CHUNK_W;

  // Gather tag layout
  localparam int TAG_BUF_LSB = 0;
  localparam int TAG_SLICE_LSB = BUF_W;
  localparam int TAG_OP_BIT = BUF_W + SLICE_W;

  // Memories under BIST
  localparam int NUM_SRAMS = NUM_SLICES * NUM_BANKS + 2;

endpackage
