package chiloe_pkg;

  // size parameter
  parameter int KES_PER_RING = 1;

  // frame format
  parameter int FRAME_WORDS = 2400;
  parameter int GROUP_WORDS = 240;
  parameter int DATA_WORDS = 232;
  parameter int GROUPS = 10;
  parameter int PAYLOAD_WORDS = 2320;
  parameter logic [31:0] SYNC_WORD = 32'h1ACFFC1D;
  parameter int HEADER_FIRST = 1;
  parameter int AUDIO_FIRST = 16;
  parameter int AUDIO_SLOTS = 2048;
  parameter int CONTROL_FIRST = 2064;
  parameter int CONTROL_WORDS = 256;

  // header word 1
  parameter int HEADER_IDLE_BIT = 16;

  // XORed onto the recomputed parity of a lane that failed upstream, so the next node fails it too.
  // The byte for offset 232 + j sits in bits 63 - 8j down to 56 - 8j, as in the reference model.
  parameter logic [63:0] PARITY_POISON = 64'h0101_0101_0101_0101;

  // slot entry fields
  parameter int SLOT_ADD_BIT = 15;
  parameter int SLOT_DROP_BIT = 14;

  // memory read latency, request cycle to registered data
  parameter int TABLE_LATENCY = 3;
  parameter int LOCAL_LATENCY = 3;

  // initialization sweep after a line reset
  parameter int SWEEP_CYCLES = 512;

endpackage
