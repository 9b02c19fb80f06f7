// Kit macro as sram_2p drives it, without BIST. Each copy keeps only the word at
// probe_address, a free address held constant, so that the word compared stands for every
// word. A read of any other word returns unknown_a_data or unknown_b_data. A read of the
// word that the other port writes in the same cycle returns collision_a_data or
// collision_b_data, and two writes to one word store collision_word. These are free inputs
// of the check, shared by both copies.
module RM_IHPSG13_2P_512x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM,
  input  logic        B_CLK,
  input  logic        B_MEN,
  input  logic        B_WEN,
  input  logic        B_REN,
  input  logic [8:0]  B_ADDR,
  input  logic [31:0] B_DIN,
  input  logic        B_DLY,
  output logic [31:0] B_DOUT,
  input  logic [31:0] B_BM,
  input  logic        B_BIST_CLK,
  input  logic        B_BIST_EN,
  input  logic        B_BIST_MEN,
  input  logic        B_BIST_WEN,
  input  logic        B_BIST_REN,
  input  logic [8:0]  B_BIST_ADDR,
  input  logic [31:0] B_BIST_DIN,
  input  logic [31:0] B_BIST_BM
);

  logic [31:0] probe_word;
  logic [31:0] a_dout;
  logic [31:0] b_dout;

  // port operations
  logic        a_write;
  logic        b_write;
  logic        a_read;
  logic        b_read;
  logic        same_address;
  logic        a_probe;
  logic        b_probe;
  logic [31:0] a_stored;
  logic [31:0] b_stored;
  logic [31:0] a_written;
  logic [31:0] b_written;

  assign a_write = A_MEN && A_WEN;
  assign b_write = B_MEN && B_WEN;
  assign a_read = A_MEN && A_REN;
  assign b_read = B_MEN && B_REN;
  assign same_address = (A_ADDR == B_ADDR);
  assign a_probe = (A_ADDR == local_read_check.probe_address);
  assign b_probe = (B_ADDR == local_read_check.probe_address);
  assign a_stored = a_probe ? probe_word : local_read_check.unknown_a_data;
  assign b_stored = b_probe ? probe_word : local_read_check.unknown_b_data;
  assign a_written = (a_stored & ~A_BM) | (A_DIN & A_BM);
  assign b_written = (b_stored & ~B_BM) | (B_DIN & B_BM);

  // both ports run on clk in sram_2p
  always_ff @(posedge A_CLK) begin
    if (a_write && b_write && same_address && a_probe) begin
      probe_word <= local_read_check.collision_word;
    end else if (a_write && a_probe) begin
      probe_word <= a_written;
    end else if (b_write && b_probe) begin
      probe_word <= b_written;
    end

    if (a_read && b_write && same_address) begin
      a_dout <= local_read_check.collision_a_data;
    end else if (a_write && a_read) begin
      a_dout <= a_written;
    end else if (a_read) begin
      a_dout <= a_stored;
    end

    if (b_read && a_write && same_address) begin
      b_dout <= local_read_check.collision_b_data;
    end else if (b_write && b_read) begin
      b_dout <= b_written;
    end else if (b_read) begin
      b_dout <= b_stored;
    end
  end

  assign A_DOUT = a_dout;
  assign B_DOUT = b_dout;

endmodule

module local_read_check (
  input logic        rst_line_n,
  input logic        line_ready,
  input logic        sweep_active,
  input logic [8:0]  sweep_address,
  input logic        loc_in_valid,
  input logic [7:0]  loc_in_channel,
  input logic [31:0] loc_in_data,
  input logic        a_frame_start,
  input logic        a_frame_parity,
  input logic        b_frame_start,
  input logic        b_frame_parity,
  input logic        a_read,
  input logic [8:0]  a_address,
  input logic        b_read,
  input logic [8:0]  b_address,
  input logic [8:0]  probe_address,
  input logic [31:0] unknown_a_data,
  input logic [31:0] unknown_b_data,
  input logic [31:0] collision_a_data,
  input logic [31:0] collision_b_data,
  input logic [31:0] collision_word
);

  logic        real_ready;
  logic [31:0] real_a_data;
  logic [31:0] real_b_data;
  logic        real_underrun;
  logic [8:0]  real_underrun_words;
  logic        mutant_ready;
  logic [31:0] mutant_a_data;
  logic [31:0] mutant_b_data;
  logic        mutant_underrun;
  logic [8:0]  mutant_underrun_words;
  logic        clk;
  logic        rst_n;

  clock_source u_clock (
    .clk(clk)
  );

  // A line reset is asserted at any time and released at a clock edge, as the top's synchronizer does.
  reset_sync u_reset_sync (
    .clk(clk),
    .rst_n(rst_line_n),
    .scan_mode(1'b0),
    .rst_sync_n(rst_n)
  );

  local_in u_real (
    .clk(clk),
    .scan_en(1'b0),
    .rst_n(rst_n),
    .line_ready(line_ready),
    .sweep_active(sweep_active),
    .sweep_address(sweep_address),
    .loc_in_valid(loc_in_valid),
    .loc_in_ready(real_ready),
    .loc_in_channel(loc_in_channel),
    .loc_in_data(loc_in_data),
    .a_frame_start(a_frame_start),
    .a_frame_parity(a_frame_parity),
    .b_frame_start(b_frame_start),
    .b_frame_parity(b_frame_parity),
    .a_read(a_read),
    .a_address(a_address),
    .a_data(real_a_data),
    .b_read(b_read),
    .b_address(b_address),
    .b_data(real_b_data),
    .underrun(real_underrun),
    .underrun_words(real_underrun_words)
  );

  local_in_mutant u_mutant (
    .clk(clk),
    .scan_en(1'b0),
    .rst_n(rst_n),
    .line_ready(line_ready),
    .sweep_active(sweep_active),
    .sweep_address(sweep_address),
    .loc_in_valid(loc_in_valid),
    .loc_in_ready(mutant_ready),
    .loc_in_channel(loc_in_channel),
    .loc_in_data(loc_in_data),
    .a_frame_start(a_frame_start),
    .a_frame_parity(a_frame_parity),
    .b_frame_start(b_frame_start),
    .b_frame_parity(b_frame_parity),
    .a_read(a_read),
    .a_address(a_address),
    .a_data(mutant_a_data),
    .b_read(b_read),
    .b_address(b_address),
    .b_data(mutant_b_data),
    .underrun(mutant_underrun),
    .underrun_words(mutant_underrun_words)
  );

  logic       first = 1'b1;
  logic [8:0] probe_held;

  always_ff @(posedge clk) begin
    first <= 1'b0;
    probe_held <= probe_address;
  end

  // The buffer and its read registers are not reset, so both copies power up with the
  // same contents, the enables of the read registers' clock gates included. Every flop of
  // local_in starts free, b_read_q of the mutant included.
  always_comb begin
    if (first) begin
      assume (!rst_line_n);
      assume (u_mutant.u_buffer.u_mem.probe_word == u_real.u_buffer.u_mem.probe_word);
      assume (u_mutant.u_buffer.u_mem.a_dout == u_real.u_buffer.u_mem.a_dout);
      assume (mutant_a_data == real_a_data);
      assume (u_mutant.u_buffer.g_a_read.read_q == u_real.u_buffer.g_a_read.read_q);
    end else begin
      assume (probe_address == probe_held);
    end
  end

  // Transmitter B stores b_data in insert_word three cycles after it raised local_read,
  // and only if no line reset came between, since add_lead carries the read and is reset.
  logic [2:0] read_history = '0;
  logic [2:0] reset_free_history = '0;
  logic       b_data_used;

  always_ff @(posedge clk) begin
    read_history <= {read_history[1:0], b_read};
    reset_free_history <= {reset_free_history[1:0], rst_n};
  end

  assign b_data_used = read_history[2] && (&reset_free_history) && rst_n;

  // ports and buffer
  always_comb begin
    assert (mutant_ready == real_ready);
    assert (mutant_a_data == real_a_data);
    assert (mutant_underrun == real_underrun);
    assert (mutant_underrun_words == real_underrun_words);
    if (b_data_used) assert (mutant_b_data == real_b_data);
    assert (u_mutant.u_buffer.u_mem.probe_word == u_real.u_buffer.u_mem.probe_word);
  end

  // The unknown words are shared, which holds only while both copies read the same word.
  always_comb begin
    if (u_mutant.u_buffer.u_mem.a_read && u_real.u_buffer.u_mem.a_read) assert (u_mutant.u_buffer.a_address == u_real.u_buffer.a_address);
    if (u_mutant.u_buffer.u_mem.b_read && u_real.u_buffer.u_mem.b_read) assert (u_mutant.u_buffer.b_address == u_real.u_buffer.b_address);
  end

  // auxiliary invariants: the copies differ in b_read_q alone, up to the first edge out of reset
  always_comb begin
    assert (u_mutant.a_parity == u_real.a_parity && u_mutant.b_parity == u_real.b_parity);
    assert (u_mutant.window_open == u_real.window_open && u_mutant.window_half == u_real.window_half);
    assert (u_mutant.window_counted == u_real.window_counted && u_mutant.window_count == u_real.window_count);
    assert (u_mutant.a_read_q == u_real.a_read_q && u_mutant.a_address_q == u_real.a_address_q);
    assert (u_mutant.b_address_q == u_real.b_address_q);
    assert (u_mutant.pending_valid == u_real.pending_valid);
    assert (u_mutant.pending_address == u_real.pending_address && u_mutant.pending_data == u_real.pending_data);
    assert (u_mutant.u_buffer.u_mem.a_dout == u_real.u_buffer.u_mem.a_dout);
    if (rst_n && reset_free_history[0]) assert (u_mutant.b_read_q == read_history[0] && u_real.b_read_q == read_history[0]);
    if (!reset_free_history[0]) assert (!u_real.pending_valid);
    if (read_history[1] && reset_free_history[1:0] == 2'b11) assert (u_mutant.u_buffer.u_mem.b_dout == u_real.u_buffer.u_mem.b_dout);
  end

  // a line reset in mid-traffic sets the copies apart, and b_data differs after it
  logic b_data_agreed = 1'b0;

  always_ff @(posedge clk) begin
    if (b_data_used) b_data_agreed <= 1'b1;
  end

  always_comb begin
    cover (reset_free_history[2] && !rst_n && u_mutant.u_buffer.b_enable != u_real.u_buffer.b_enable);
    cover (b_data_agreed && rst_n && mutant_b_data != real_b_data);
  end

endmodule
