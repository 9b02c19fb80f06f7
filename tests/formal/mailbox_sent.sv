module mailbox_sent_check #(
  parameter bit MUTANT_B = 1'b1
) (
  input logic        clk,
  input logic        rst_n,
  input logic        line_ready,
  input logic        a_locked,
  input logic        a_valid,
  input logic [11:0] a_word,
  input logic [15:0] a_frame,
  input logic [31:0] a_data,
  input logic [3:0]  a_lane_fail,
  input logic        b_locked,
  input logic        b_valid,
  input logic [11:0] b_word,
  input logic [15:0] b_frame,
  input logic [31:0] b_data,
  input logic [3:0]  b_lane_fail,
  input logic        offset_write,
  input logic [11:0] offset_write_data,
  input logic        table_phase,
  input logic [31:0] a_table_data,
  input logic [31:0] b_table_data,
  input logic [31:0] a_local_data,
  input logic [31:0] b_local_data,
  input logic [7:0]  mbx_base,
  input logic [4:0]  mbx_length,
  input logic        write,
  input logic [3:0]  address,
  input logic [31:0] write_data,
  input logic        arm
);

  // the two transmitters and the transmit mailbox, wired as in the top
  logic        a_forwarding;
  logic        a_frame_start;
  logic [15:0] a_tx_frame;
  logic [3:0]  a_mbx_index;
  logic [31:0] a_mbx_data;
  logic        a_mbx_sent;
  logic        a_mbx_sending;
  logic        b_forwarding;
  logic        b_frame_start;
  logic [15:0] b_tx_frame;
  logic [3:0]  b_mbx_index;
  logic [31:0] b_mbx_data;
  logic        b_mbx_sent;
  logic        b_mbx_sending;
  logic        mbx_armed;
  logic [15:0] mbx_frame;
  logic        mbx_sent;
  logic [11:0] tx_offset;

  ring_tx #(
    .OFFSET_NEGATE(1'b0)
  ) u_tx_a (
    .clk(clk),
    .rst_n(rst_n),
    .line_ready(line_ready),
    .locked(a_locked),
    .cor_valid(a_valid),
    .cor_word(a_word),
    .cor_frame(a_frame),
    .cor_data(a_data),
    .cor_lane_fail(a_lane_fail),
    .peer_forwarding(b_forwarding),
    .peer_frame_start(b_frame_start),
    .peer_frame(b_tx_frame),
    .forwarding(a_forwarding),
    .frame_start(a_frame_start),
    .frame(a_tx_frame),
    .offset_write(offset_write),
    .offset_write_data(offset_write_data),
    .offset(tx_offset),
    .tx_offset(tx_offset),
    .table_phase(table_phase),
    .table_read(),
    .table_address(),
    .table_data(a_table_data),
    .local_read(),
    .local_address(),
    .local_data(a_local_data),
    .mbx_base(mbx_base),
    .mbx_length(mbx_length),
    .mbx_armed(mbx_armed),
    .mbx_frame(mbx_frame),
    .mbx_index(a_mbx_index),
    .mbx_data(a_mbx_data),
    .mbx_sent(a_mbx_sent),
    .mbx_sending(a_mbx_sending),
    .tx_data()
  );

  ring_tx #(
    .OFFSET_NEGATE(1'b1)
  ) u_tx_b (
    .clk(clk),
    .rst_n(rst_n),
    .line_ready(line_ready),
    .locked(b_locked),
    .cor_valid(b_valid),
    .cor_word(b_word),
    .cor_frame(b_frame),
    .cor_data(b_data),
    .cor_lane_fail(b_lane_fail),
    .peer_forwarding(a_forwarding),
    .peer_frame_start(a_frame_start),
    .peer_frame(a_tx_frame),
    .forwarding(b_forwarding),
    .frame_start(b_frame_start),
    .frame(b_tx_frame),
    .offset_write(offset_write),
    .offset_write_data(offset_write_data),
    .offset(),
    .tx_offset(tx_offset),
    .table_phase(table_phase),
    .table_read(),
    .table_address(),
    .table_data(b_table_data),
    .local_read(),
    .local_address(),
    .local_data(b_local_data),
    .mbx_base(mbx_base),
    .mbx_length(mbx_length),
    .mbx_armed(mbx_armed),
    .mbx_frame(mbx_frame),
    .mbx_index(b_mbx_index),
    .mbx_data(b_mbx_data),
    .mbx_sent(b_mbx_sent),
    .mbx_sending(b_mbx_sending),
    .tx_data()
  );

  mailbox_tx u_mailbox (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .write(write),
    .write_index(address),
    .write_data(write_data),
    .read_index(address),
    .read_data(),
    .arm(arm),
    .enabled(mbx_length != 5'd0),
    .armed(mbx_armed),
    .frame(mbx_frame),
    .sent(mbx_sent),
    .tx_a_frame(a_tx_frame),
    .tx_b_frame(b_tx_frame),
    .tx_a_index(a_mbx_index),
    .tx_a_data(a_mbx_data),
    .tx_a_sent(a_mbx_sent),
    .tx_a_sending(a_mbx_sending),
    .tx_b_index(b_mbx_index),
    .tx_b_data(b_mbx_data),
    .tx_b_sent(b_mbx_sent),
    .tx_b_sending(b_mbx_sending)
  );

  // The mutant's sent stage, with mbx_sent_next stuck at 0 in mbx_done. Everything else in
  // the mutated transmitter matches the real one for as long as both mailboxes agree on
  // armed and frame, which is what is proved, so its request is taken from the real one.
  logic mutant_armed;
  logic mutant_request;
  logic mutant_group_end;
  logic mutant_cut;
  logic mutant_window_end;
  logic mutant_group_open;
  logic mutant_sent;
  logic mutant_done;
  logic mutant_sending;

  assign mutant_request = MUTANT_B ? (u_tx_b.sent_lead[0] && u_tx_b.payload_area) : (u_tx_a.sent_lead[0] && u_tx_a.payload_area);
  assign mutant_group_end = MUTANT_B ? u_tx_b.select_group_end : u_tx_a.select_group_end;
  assign mutant_cut = MUTANT_B ? u_tx_b.select_cut : u_tx_a.select_cut;
  assign mutant_window_end = mutant_armed && !mutant_done && mutant_request;
  assign mutant_sending = (MUTANT_B ? (|u_tx_b.sent_lead) : (|u_tx_a.sent_lead)) || mutant_group_open;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mutant_sent <= 1'b0;
      mutant_done <= 1'b0;
      mutant_group_open <= 1'b0;
    end else begin
      mutant_sent <= mutant_armed && mutant_group_open && mutant_group_end;
      mutant_done <= mutant_armed && (mutant_done || 1'b0);
      mutant_group_open <= mutant_armed && !mutant_group_end && !mutant_cut && (mutant_group_open || mutant_window_end);
    end
  end

  logic [15:0] mutant_frame;
  logic        mutant_mbx_sent;

  mailbox_tx u_mutant_mailbox (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .write(write),
    .write_index(address),
    .write_data(write_data),
    .read_index(address),
    .read_data(),
    .arm(arm),
    .enabled(mbx_length != 5'd0),
    .armed(mutant_armed),
    .frame(mutant_frame),
    .sent(mutant_mbx_sent),
    .tx_a_frame(a_tx_frame),
    .tx_b_frame(b_tx_frame),
    .tx_a_index(a_mbx_index),
    .tx_a_data(),
    .tx_a_sent(MUTANT_B ? a_mbx_sent : mutant_sent),
    .tx_a_sending(MUTANT_B ? a_mbx_sending : mutant_sending),
    .tx_b_index(b_mbx_index),
    .tx_b_data(),
    .tx_b_sent(MUTANT_B ? mutant_sent : b_mbx_sent),
    .tx_b_sending(MUTANT_B ? mutant_sending : b_mbx_sending)
  );

  logic first = 1'b1;

  always_ff @(posedge clk) first <= 1'b0;

  always_comb begin
    if (first) assume (!rst_n);
  end

  // the mailbox seen by the rest of the design is the same with and without the mutant
  always_comb begin
    assert (mutant_armed == mbx_armed);
    assert (mutant_frame == mbx_frame);
    assert (mutant_mbx_sent == mbx_sent);
  end

  // auxiliary invariants: a transmitter is done only once the mailbox holds its pulse, which absorbs a second one
  logic real_done;
  logic real_sent;
  logic held;
  logic mutant_held;

  logic real_group_open;

  assign real_done = MUTANT_B ? u_tx_b.mbx_done : u_tx_a.mbx_done;
  assign real_group_open = MUTANT_B ? u_tx_b.mbx_group_open : u_tx_a.mbx_group_open;
  assign real_sent = MUTANT_B ? b_mbx_sent : a_mbx_sent;
  assign held = MUTANT_B ? u_mailbox.sent_b : u_mailbox.sent_a;
  assign mutant_held = MUTANT_B ? u_mutant_mailbox.sent_b : u_mutant_mailbox.sent_a;

  always_comb begin
    assert (!mutant_done);
    assert (mutant_held == held);
    assert (u_mutant_mailbox.sent_a == u_mailbox.sent_a && u_mutant_mailbox.sent_b == u_mailbox.sent_b);
    if (real_done && mbx_armed) assert (held || real_sent);
    if (real_sent) assert (mutant_sent);
    if (real_group_open) assert (mutant_group_open);
    if (real_done) assert (!real_group_open);
    if (mutant_group_open && !real_group_open) assert (!mbx_armed || held || real_sent);
    if (mutant_sent && !real_sent) assert (!mbx_armed || held);
  end

  // A second request comes only after a second window, over 2,000 words into a frame and beyond the
  // depth, so the cover takes a message that is dropped while armed, which both mailboxes must follow.
  always_comb begin
    cover (mbx_armed && u_mailbox.missed && !u_mailbox.sending);
  end

endmodule
