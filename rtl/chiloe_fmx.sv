module chiloe_fmx
  import chiloe_pkg::*;
(
  input  logic        clk_line,
  input  logic        rst_line_n,
  input  logic        pclk,
  input  logic        presetn,

  // ring phys, south edge
  input  logic [31:0] ring_a_rx_data,
  output logic [31:0] ring_a_tx_data,
  input  logic [31:0] ring_b_rx_data,
  output logic [31:0] ring_b_tx_data,

  // local audio streams, north edge
  input  logic        loc_in_valid,
  output logic        loc_in_ready,
  input  logic [7:0]  loc_in_channel,
  input  logic [31:0] loc_in_data,
  output logic        loc_out_valid,
  input  logic        loc_out_ready,
  output logic [7:0]  loc_out_channel,
  output logic [31:0] loc_out_data,

  // apb3, east edge
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [12:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        apb_irq,

  // scan, east edge; the chains are stitched in the layout
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  assign scan_out = 8'd0;

  // resets
  logic line_rst_n;
  logic apb_rst_n;

  reset_sync u_line_reset_sync (
    .clk(clk_line),
    .rst_n(rst_line_n),
    .scan_mode(scan_mode),
    .rst_sync_n(line_rst_n)
  );

  reset_sync u_apb_reset_sync (
    .clk(pclk),
    .rst_n(presetn),
    .scan_mode(scan_mode),
    .rst_sync_n(apb_rst_n)
  );

  // initialization sweep
  logic       sweep_active;
  logic [8:0] sweep_address;
  logic       line_ready;

  line_init u_line_init (
    .clk(clk_line),
    .rst_n(line_rst_n),
    .sweep_active(sweep_active),
    .sweep_address(sweep_address),
    .line_ready(line_ready)
  );

  // receive decoders
  logic        a_locked;
  logic        a_valid;
  logic [11:0] a_word;
  logic [15:0] a_frame;
  logic [31:0] a_data;
  logic        a_idle;
  logic [3:0]  a_lane_fail;
  logic [4:0]  a_count;
  logic        a_header_mismatch;

  logic        b_locked;
  logic        b_valid;
  logic [11:0] b_word;
  logic [15:0] b_frame;
  logic [31:0] b_data;
  logic        b_idle;
  logic [3:0]  b_lane_fail;
  logic [4:0]  b_count;
  logic        b_header_mismatch;

  rx_decoder u_rx_a (
    .clk(clk_line),
    .rst_n(line_rst_n),
    .scan_en(scan_en),
    .rx_data(ring_a_rx_data),
    .locked(a_locked),
    .cor_valid(a_valid),
    .cor_word(a_word),
    .cor_frame(a_frame),
    .cor_data(a_data),
    .cor_idle(a_idle),
    .cor_lane_fail(a_lane_fail),
    .cor_count(a_count),
    .header_mismatch(a_header_mismatch)
  );

  rx_decoder u_rx_b (
    .clk(clk_line),
    .rst_n(line_rst_n),
    .scan_en(scan_en),
    .rx_data(ring_b_rx_data),
    .locked(b_locked),
    .cor_valid(b_valid),
    .cor_word(b_word),
    .cor_frame(b_frame),
    .cor_data(b_data),
    .cor_idle(b_idle),
    .cor_lane_fail(b_lane_fail),
    .cor_count(b_count),
    .header_mismatch(b_header_mismatch)
  );

  // slot table, two copies
  logic        table_phase;
  logic        tx_a_table_read;
  logic [9:0]  tx_a_table_address;
  logic [31:0] tx_a_table_data;
  logic        tx_b_table_read;
  logic [9:0]  tx_b_table_address;
  logic [31:0] tx_b_table_data;
  logic        merge_table_read;
  logic [9:0]  merge_table_address;
  logic [31:0] merge_table_data;
  logic        host_table_write;
  logic        host_table_read;
  logic [9:0]  host_table_address;
  logic [31:0] host_table_write_data;
  logic        host_table_busy;
  logic        host_table_read_valid;
  logic [31:0] host_table_read_data;

  slot_table u_slot_table (
    .clk(clk_line),
    .scan_en(scan_en),
    .rst_n(line_rst_n),
    .sweep_active(sweep_active),
    .sweep_address(sweep_address),
    .phase(table_phase),
    .a_read(tx_a_table_read),
    .a_address(tx_a_table_address),
    .a_data(tx_a_table_data),
    .b_read(tx_b_table_read),
    .b_address(tx_b_table_address),
    .b_data(tx_b_table_data),
    .m_read(merge_table_read),
    .m_address(merge_table_address),
    .m_data(merge_table_data),
    .host_write(host_table_write),
    .host_read(host_table_read),
    .host_address(host_table_address),
    .host_write_data(host_table_write_data),
    .host_busy(host_table_busy),
    .host_read_valid(host_table_read_valid),
    .host_read_data(host_table_read_data)
  );

  // transmitters
  logic        tx_a_forwarding;
  logic        tx_a_frame_start;
  logic [15:0] tx_a_frame;
  logic        tx_b_forwarding;
  logic        tx_b_frame_start;
  logic [15:0] tx_b_frame;
  logic        tx_a_local_read;
  logic [8:0]  tx_a_local_address;
  logic [31:0] tx_a_local_data;
  logic        tx_b_local_read;
  logic [8:0]  tx_b_local_address;
  logic [31:0] tx_b_local_data;
  logic [7:0]  mbx_base;
  logic [4:0]  mbx_length;
  logic        mbx_armed;
  logic [15:0] mbx_frame;
  logic [3:0]  tx_a_mbx_index;
  logic [31:0] tx_a_mbx_data;
  logic        tx_a_mbx_sent;
  logic        tx_a_mbx_sending;
  logic [3:0]  tx_b_mbx_index;
  logic [31:0] tx_b_mbx_data;
  logic        tx_b_mbx_sent;
  logic        tx_b_mbx_sending;
  logic        offset_write;
  logic [11:0] offset_write_data;
  logic [11:0] tx_a_offset;

  // transmitter A's offset register is TX_OFFSET, and both follow it
  ring_tx #(
    .OFFSET_NEGATE(1'b0)
  ) u_tx_a (
    .clk(clk_line),
    .scan_en(scan_en),
    .rst_n(line_rst_n),
    .line_ready(line_ready),
    .locked(a_locked),
    .cor_valid(a_valid),
    .cor_word(a_word),
    .cor_frame(a_frame),
    .cor_data(a_data),
    .cor_lane_fail(a_lane_fail),
    .peer_forwarding(tx_b_forwarding),
    .peer_frame_start(tx_b_frame_start),
    .peer_frame(tx_b_frame),
    .forwarding(tx_a_forwarding),
    .frame_start(tx_a_frame_start),
    .frame(tx_a_frame),
    .offset_write(offset_write),
    .offset_write_data(offset_write_data),
    .offset(tx_a_offset),
    .tx_offset(tx_a_offset),
    .table_phase(table_phase),
    .table_read(tx_a_table_read),
    .table_address(tx_a_table_address),
    .table_data(tx_a_table_data),
    .local_read(tx_a_local_read),
    .local_address(tx_a_local_address),
    .local_data(tx_a_local_data),
    .mbx_base(mbx_base),
    .mbx_length(mbx_length),
    .mbx_armed(mbx_armed),
    .mbx_frame(mbx_frame),
    .mbx_index(tx_a_mbx_index),
    .mbx_data(tx_a_mbx_data),
    .mbx_sent(tx_a_mbx_sent),
    .mbx_sending(tx_a_mbx_sending),
    .tx_data(ring_a_tx_data)
  );

  ring_tx #(
    .OFFSET_NEGATE(1'b1)
  ) u_tx_b (
    .clk(clk_line),
    .scan_en(scan_en),
    .rst_n(line_rst_n),
    .line_ready(line_ready),
    .locked(b_locked),
    .cor_valid(b_valid),
    .cor_word(b_word),
    .cor_frame(b_frame),
    .cor_data(b_data),
    .cor_lane_fail(b_lane_fail),
    .peer_forwarding(tx_a_forwarding),
    .peer_frame_start(tx_a_frame_start),
    .peer_frame(tx_a_frame),
    .forwarding(tx_b_forwarding),
    .frame_start(tx_b_frame_start),
    .frame(tx_b_frame),
    .offset_write(offset_write),
    .offset_write_data(offset_write_data),
    .offset(),
    .tx_offset(tx_a_offset),
    .table_phase(table_phase),
    .table_read(tx_b_table_read),
    .table_address(tx_b_table_address),
    .table_data(tx_b_table_data),
    .local_read(tx_b_local_read),
    .local_address(tx_b_local_address),
    .local_data(tx_b_local_data),
    .mbx_base(mbx_base),
    .mbx_length(mbx_length),
    .mbx_armed(mbx_armed),
    .mbx_frame(mbx_frame),
    .mbx_index(tx_b_mbx_index),
    .mbx_data(tx_b_mbx_data),
    .mbx_sent(tx_b_mbx_sent),
    .mbx_sending(tx_b_mbx_sending),
    .tx_data(ring_b_tx_data)
  );

  // local input buffer
  logic       local_underrun;
  logic [8:0] local_underrun_words;

  local_in u_local_in (
    .clk(clk_line),
    .scan_en(scan_en),
    .rst_n(line_rst_n),
    .line_ready(line_ready),
    .sweep_active(sweep_active),
    .sweep_address(sweep_address),
    .loc_in_valid(loc_in_valid),
    .loc_in_ready(loc_in_ready),
    .loc_in_channel(loc_in_channel),
    .loc_in_data(loc_in_data),
    .a_frame_start(tx_a_frame_start),
    .a_frame_parity(tx_a_frame[0]),
    .b_frame_start(tx_b_frame_start),
    .b_frame_parity(tx_b_frame[0]),
    .a_read(tx_a_local_read),
    .a_address(tx_a_local_address),
    .a_data(tx_a_local_data),
    .b_read(tx_b_local_read),
    .b_address(tx_b_local_address),
    .b_data(tx_b_local_data),
    .underrun(local_underrun),
    .underrun_words(local_underrun_words)
  );

  // deskew and merge
  logic        eq_write;
  logic [7:0]  eq_channel;
  logic [2:0]  eq_delay;
  logic [31:0] eq_data;
  logic        merge_active;
  logic        merge_frame_start;
  logic [15:0] merge_frame;
  logic [1:0]  merge_rings;
  logic        ctrl_valid;
  logic [7:0]  ctrl_index;
  logic [31:0] ctrl_data;
  logic        ctrl_ok;
  logic        status_a_valid;
  logic [4:0]  status_a_count;
  logic [2:0]  status_a_failed;
  logic        status_b_valid;
  logic [4:0]  status_b_count;
  logic [2:0]  status_b_failed;
  logic        deskew_overflow;
  logic        timeline_move;

  deskew_merge u_deskew (
    .clk(clk_line),
    .scan_en(scan_en),
    .rst_n(line_rst_n),
    .line_ready(line_ready),
    .a_locked(a_locked),
    .a_valid(a_valid),
    .a_word(a_word),
    .a_frame(a_frame),
    .a_data(a_data),
    .a_idle(a_idle),
    .a_lane_fail(a_lane_fail),
    .a_count(a_count),
    .b_locked(b_locked),
    .b_valid(b_valid),
    .b_word(b_word),
    .b_frame(b_frame),
    .b_data(b_data),
    .b_idle(b_idle),
    .b_lane_fail(b_lane_fail),
    .b_count(b_count),
    .table_phase(table_phase),
    .table_read(merge_table_read),
    .table_address(merge_table_address),
    .table_data(merge_table_data),
    .eq_write(eq_write),
    .eq_channel(eq_channel),
    .eq_delay(eq_delay),
    .eq_data(eq_data),
    .merge_active(merge_active),
    .merge_frame_start(merge_frame_start),
    .merge_frame(merge_frame),
    .merge_rings(merge_rings),
    .ctrl_valid(ctrl_valid),
    .ctrl_index(ctrl_index),
    .ctrl_data(ctrl_data),
    .ctrl_ok(ctrl_ok),
    .status_a_valid(status_a_valid),
    .status_a_count(status_a_count),
    .status_a_failed(status_a_failed),
    .status_b_valid(status_b_valid),
    .status_b_count(status_b_count),
    .status_b_failed(status_b_failed),
    .overflow(deskew_overflow),
    .timeline_move(timeline_move)
  );

  // latency equalizer
  logic       eq_drop;
  logic [8:0] eq_drop_words;

  equalizer u_equalizer (
    .clk(clk_line),
    .scan_en(scan_en),
    .rst_n(line_rst_n),
    .line_ready(line_ready),
    .sweep_active(sweep_active),
    .sweep_address(sweep_address),
    .write(eq_write),
    .write_channel(eq_channel),
    .write_delay(eq_delay),
    .write_data(eq_data),
    .merge_active(merge_active),
    .merge_frame_start(merge_frame_start),
    .merge_frame(merge_frame[2:0]),
    .loc_out_valid(loc_out_valid),
    .loc_out_ready(loc_out_ready),
    .loc_out_channel(loc_out_channel),
    .loc_out_data(loc_out_data),
    .drop(eq_drop),
    .drop_words(eq_drop_words)
  );

  // register file and mailbox
  register_file u_regs (
    .pclk(pclk),
    .apb_rst_n(apb_rst_n),
    .clk(clk_line),
    .line_rst_n(line_rst_n),
    .line_ready(line_ready),
    .scan_en(scan_en),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .apb_irq(apb_irq),
    .a_locked(a_locked),
    .b_locked(b_locked),
    .a_header_mismatch(a_header_mismatch),
    .b_header_mismatch(b_header_mismatch),
    .tx_a_forwarding(tx_a_forwarding),
    .tx_b_forwarding(tx_b_forwarding),
    .tx_a_frame(tx_a_frame),
    .tx_b_frame(tx_b_frame),
    .tx_offset(tx_a_offset),
    .offset_write(offset_write),
    .offset_write_data(offset_write_data),
    .merge_active(merge_active),
    .merge_rings(merge_rings),
    .merge_frame(merge_frame),
    .status_a_valid(status_a_valid),
    .status_a_count(status_a_count),
    .status_a_failed(status_a_failed),
    .status_b_valid(status_b_valid),
    .status_b_count(status_b_count),
    .status_b_failed(status_b_failed),
    .deskew_overflow(deskew_overflow),
    .timeline_move(timeline_move),
    .eq_drop(eq_drop),
    .eq_drop_words(eq_drop_words),
    .local_underrun(local_underrun),
    .local_underrun_words(local_underrun_words),
    .ctrl_valid(ctrl_valid),
    .ctrl_index(ctrl_index),
    .ctrl_data(ctrl_data),
    .ctrl_ok(ctrl_ok),
    .mbx_base(mbx_base),
    .mbx_length(mbx_length),
    .mbx_armed(mbx_armed),
    .mbx_frame(mbx_frame),
    .tx_a_mbx_index(tx_a_mbx_index),
    .tx_a_mbx_data(tx_a_mbx_data),
    .tx_a_mbx_sent(tx_a_mbx_sent),
    .tx_a_mbx_sending(tx_a_mbx_sending),
    .tx_b_mbx_index(tx_b_mbx_index),
    .tx_b_mbx_data(tx_b_mbx_data),
    .tx_b_mbx_sent(tx_b_mbx_sent),
    .tx_b_mbx_sending(tx_b_mbx_sending),
    .host_table_write(host_table_write),
    .host_table_read(host_table_read),
    .host_table_address(host_table_address),
    .host_table_write_data(host_table_write_data),
    .host_table_busy(host_table_busy),
    .host_table_read_valid(host_table_read_valid),
    .host_table_read_data(host_table_read_data)
  );

endmodule
