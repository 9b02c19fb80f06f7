module select_wrap_check #(
  parameter bit OFFSET_NEGATE = 1'b1
) (
  input logic        clk,
  input logic        rst_n,
  input logic        line_ready,
  input logic        locked,
  input logic        cor_valid,
  input logic [11:0] cor_word,
  input logic [15:0] cor_frame,
  input logic [31:0] cor_data,
  input logic [3:0]  cor_lane_fail,
  input logic        peer_forwarding,
  input logic        peer_frame_start,
  input logic [15:0] peer_frame,
  input logic        offset_write,
  input logic [11:0] offset_write_data,
  input logic [11:0] tx_offset,
  input logic        table_phase,
  input logic [31:0] table_data,
  input logic [31:0] local_data,
  input logic [7:0]  mbx_base,
  input logic [4:0]  mbx_length,
  input logic        mbx_armed,
  input logic [15:0] mbx_frame,
  input logic [31:0] mbx_data
);

  ring_tx #(
    .OFFSET_NEGATE(OFFSET_NEGATE)
  ) u_tx (
    .clk(clk),
    .rst_n(rst_n),
    .line_ready(line_ready),
    .locked(locked),
    .cor_valid(cor_valid),
    .cor_word(cor_word),
    .cor_frame(cor_frame),
    .cor_data(cor_data),
    .cor_lane_fail(cor_lane_fail),
    .peer_forwarding(peer_forwarding),
    .peer_frame_start(peer_frame_start),
    .peer_frame(peer_frame),
    .forwarding(),
    .frame_start(),
    .frame(),
    .offset_write(offset_write),
    .offset_write_data(offset_write_data),
    .offset(),
    .tx_offset(tx_offset),
    .table_phase(table_phase),
    .table_read(),
    .table_address(),
    .table_data(table_data),
    .local_read(),
    .local_address(),
    .local_data(local_data),
    .mbx_base(mbx_base),
    .mbx_length(mbx_length),
    .mbx_armed(mbx_armed),
    .mbx_frame(mbx_frame),
    .mbx_index(),
    .mbx_data(mbx_data),
    .mbx_sent(),
    .mbx_sending(),
    .tx_data()
  );

  logic first = 1'b1;

  always_ff @(posedge clk) first <= 1'b0;

  always_comb begin
    if (first) assume (!rst_n);
  end

  // positions in the frame, in words
  logic [11:0] read_position;
  logic [11:0] select_position;
  logic [10:0] pending;
  logic        restart;

  assign read_position = 12'(u_tx.read_group) * 12'd240 + 12'(u_tx.read_offset);
  assign select_position = 12'(u_tx.select_group) * 12'd240 + 12'(u_tx.select_offset);
  assign pending = u_tx.start_delay;
  assign restart = u_tx.cor_start || pending[10];

  // both stages stay inside the frame
  always_comb begin
    assert (u_tx.read_offset <= 8'd239 && u_tx.read_group <= 4'd9);
    assert (u_tx.select_offset <= 8'd239 && u_tx.select_group <= 4'd9);
  end

  // The select stage trails the read stage by 11 words. A frame start of the read stage
  // reaches the select stage through pending, so the read stage sits at the newest pending
  // bit, and the select stage has not yet passed where the read stage restarted.
  always_comb begin
    if (pending == '0) assert (select_position + 12'd11 == read_position);
    for (int bit_index = 0; bit_index < 11; bit_index++) begin
      if (pending[bit_index] && (pending & ((11'd1 << bit_index) - 11'd1)) == '0) begin
        assert (read_position == 12'(bit_index));
      end
      if (pending[bit_index] && (pending >> bit_index) == 11'd1) begin
        assert (select_position <= 12'd2389 + 12'(bit_index));
      end
    end
  end

  // The mutant compares the group with 13 in place of 9. The two differ only when the last
  // word of group 9 or 13 is selected with no restart in that cycle.
  always_comb begin
    assert (!(u_tx.select_offset == 8'd239 && !restart && (u_tx.select_group == 4'd9 || u_tx.select_group == 4'd13)));
  end

  // the wrap itself is reached, always together with a restart
  always_comb begin
    cover (rst_n && u_tx.select_offset == 8'd239 && u_tx.select_group == 4'd9);
  end

endmodule
