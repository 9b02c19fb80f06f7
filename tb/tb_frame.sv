package tb_frame;

  localparam int FRAME_WORDS = 2400;
  localparam int GROUP_WORDS = 240;
  localparam int DATA_WORDS = 232;
  localparam int GROUPS = 10;
  localparam int AUDIO_FIRST = 16;
  localparam int AUDIO_SLOTS = 2048;
  localparam int CONTROL_FIRST = 2064;
  localparam int CONTROL_WORDS = 256;
  localparam int CHANNELS = 256;
  localparam int HOP_LATENCY = 310;
  localparam int SWEEP_CYCLES = 512;
  localparam int DESKEW_LEAD_LIMIT = 1015;
  localparam logic [31:0] SYNC_WORD = 32'h1ACFFC1D;
  localparam logic [31:0] CHIP_ID = 32'h43464D58;

  // register map
  localparam logic [12:0] REG_ID = 13'h000;
  localparam logic [12:0] REG_STATUS = 13'h004;
  localparam logic [12:0] REG_IRQ_STATUS = 13'h008;
  localparam logic [12:0] REG_IRQ_ENABLE = 13'h00C;
  localparam logic [12:0] REG_MBX_WINDOW = 13'h010;
  localparam logic [12:0] REG_MBX_CONTROL = 13'h014;
  localparam logic [12:0] REG_MBX_FRAME = 13'h018;
  localparam logic [12:0] REG_TX_OFFSET = 13'h01C;
  localparam logic [12:0] REG_RESERVED = 13'h030;
  localparam logic [12:0] REG_CORRECTED_A = 13'h040;
  localparam logic [12:0] REG_CORRECTED_B = 13'h044;
  localparam logic [12:0] REG_UNCORRECTABLE_A = 13'h048;
  localparam logic [12:0] REG_UNCORRECTABLE_B = 13'h04C;
  localparam logic [12:0] REG_LOCK_CHANGES = 13'h050;
  localparam logic [12:0] REG_HEADER_MISMATCH = 13'h054;
  localparam logic [12:0] REG_DESKEW_EVENTS = 13'h058;
  localparam logic [12:0] REG_STREAM_EVENTS = 13'h05C;
  localparam logic [12:0] REG_MBX_EVENTS = 13'h060;
  localparam logic [12:0] REG_RX_MAILBOX = 13'h100;
  localparam logic [12:0] REG_TX_MAILBOX = 13'h140;
  localparam logic [12:0] REG_SLOT_TABLE = 13'h1000;

  // slot entry
  localparam int SLOT_ADD = 15;
  localparam int SLOT_DROP = 14;

  function automatic logic [31:0] mix(input logic [31:0] a, input logic [31:0] b, input logic [31:0] c);
    logic [31:0] h;
    h = a * 32'h9E3779B1 ^ b * 32'h85EBCA77 ^ c * 32'hC2B2AE3D;
    h = h ^ (h >> 15);
    h = h * 32'h2C1B3C6D;
    h = h ^ (h >> 12);
    h = h * 32'h297A2D39;
    h = h ^ (h >> 15);
    return h;
  endfunction

  // payload index of frame word f, or -1 for a parity word
  function automatic int payload_of(input int f);
    int offset;
    offset = f % GROUP_WORDS;
    if (offset >= DATA_WORDS) return -1;
    return (f / GROUP_WORDS) * DATA_WORDS + offset;
  endfunction

  function automatic int word_of(input int p);
    return (p / DATA_WORDS) * GROUP_WORDS + p % DATA_WORDS;
  endfunction

  // upstream content, distinct per ring so that the merge choice shows at the outputs
  function automatic logic [31:0] audio_word(input int ring, input int frame, input int slot);
    logic [31:0] word;
    word = mix(32'(ring + 1), 32'(frame), 32'(slot));
    if (word == SYNC_WORD) word = word ^ 32'h1;
    return word;
  endfunction

  function automatic logic [31:0] control_word(input int ring, input int frame, input int index);
    return mix(32'(ring + 1), 32'(frame), 32'h10000 + 32'(index)) & 32'h7FFFFFFF;
  endfunction

  function automatic logic [31:0] reserved_word(input int ring, input int frame, input int index);
    return mix(32'(ring + 1), 32'(frame), 32'h20000 + 32'(index));
  endfunction

  function automatic logic [31:0] message_word(input int frame, input int index);
    logic [31:0] word;
    word = mix(32'h55, 32'(frame), 32'h40000 + 32'(index)) & 32'h7FFFFFFF;
    if (index == 0) word[31] = 1'b1;
    return word;
  endfunction

  function automatic logic [31:0] local_word(input int frame, input int channel, input int variant);
    logic [31:0] word;
    word = mix(32'h77 + 32'(variant), 32'(frame), 32'h30000 + 32'(channel));
    if (word == SYNC_WORD) word = word ^ 32'h1;
    return word;
  endfunction

  // lowest and highest payload-word count over every window of the given length in cycles
  function automatic void lead_words(input int cycles, output int lowest, output int highest);
    int count;
    lowest = 0;
    highest = 0;
    if (cycles <= 0) return;
    count = 0;
    for (int i = 1; i <= cycles; i++) begin
      if (i % GROUP_WORDS < DATA_WORDS) count++;
    end
    lowest = count;
    highest = count;
    for (int start = 1; start < FRAME_WORDS; start++) begin
      if (start % GROUP_WORDS < DATA_WORDS) count--;
      if ((start + cycles) % GROUP_WORDS < DATA_WORDS) count++;
      if (count < lowest) lowest = count;
      if (count > highest) highest = count;
    end
  endfunction

endpackage
