module register_file (
  input  logic        pclk,
  input  logic        apb_rst_n,
  input  logic        clk,
  input  logic        line_rst_n,
  input  logic        line_ready,
  input  logic        scan_en,

  // apb3
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [12:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        apb_irq,

  // receive and transmit status
  input  logic        a_locked,
  input  logic        b_locked,
  input  logic        a_header_mismatch,
  input  logic        b_header_mismatch,
  input  logic        tx_a_forwarding,
  input  logic        tx_b_forwarding,
  input  logic [15:0] tx_a_frame,
  input  logic [15:0] tx_b_frame,
  input  logic [11:0] tx_offset,
  output logic        offset_write,
  output logic [11:0] offset_write_data,

  // deskew and merge
  input  logic        merge_active,
  input  logic [15:0] merge_frame,
  input  logic [1:0]  merge_rings,
  input  logic        status_a_valid,
  input  logic [4:0]  status_a_count,
  input  logic [2:0]  status_a_failed,
  input  logic        status_b_valid,
  input  logic [4:0]  status_b_count,
  input  logic [2:0]  status_b_failed,
  input  logic        deskew_overflow,
  input  logic        timeline_move,
  input  logic        ctrl_valid,
  input  logic [7:0]  ctrl_index,
  input  logic [31:0] ctrl_data,
  input  logic        ctrl_ok,

  // equalizer and local inputs
  input  logic        eq_drop,
  input  logic [8:0]  eq_drop_words,
  input  logic        local_underrun,
  input  logic [8:0]  local_underrun_words,

  // transmit mailbox
  output logic [7:0]  mbx_base,
  output logic [4:0]  mbx_length,
  output logic        mbx_armed,
  output logic [15:0] mbx_frame,
  input  logic [3:0]  tx_a_mbx_index,
  output logic [31:0] tx_a_mbx_data,
  input  logic        tx_a_mbx_sent,
  input  logic        tx_a_mbx_sending,
  input  logic [3:0]  tx_b_mbx_index,
  output logic [31:0] tx_b_mbx_data,
  input  logic        tx_b_mbx_sent,
  input  logic        tx_b_mbx_sending,

  // slot table host port
  output logic        host_table_write,
  output logic        host_table_read,
  output logic [9:0]  host_table_address,
  output logic [31:0] host_table_write_data,
  input  logic        host_table_busy,
  input  logic        host_table_read_valid,
  input  logic [31:0] host_table_read_data
);

  // apb side
  logic        acknowledge;
  logic [31:0] line_read_data;
  logic        line_alive;
  logic        irq_level;
  logic        apb_alive;
  logic        request;
  logic [10:0] hold_address;
  logic        hold_write;
  logic [31:0] hold_data;
  logic        acknowledge_synced;
  logic        line_alive_synced;
  logic        irq_synced;

  apb_slave u_apb (
    .pclk(pclk),
    .rst_n(apb_rst_n),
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
    .apb_alive(apb_alive),
    .request(request),
    .hold_address(hold_address),
    .hold_write(hold_write),
    .hold_data(hold_data),
    .acknowledge(acknowledge_synced),
    .line_read_data(line_read_data),
    .line_alive(line_alive_synced),
    .line_irq(irq_synced)
  );

  // crossings into pclk
  sync_bit u_acknowledge_sync (
    .clk(pclk),
    .rst_n(apb_rst_n),
    .d(acknowledge),
    .q(acknowledge_synced)
  );

  sync_bit u_line_alive_sync (
    .clk(pclk),
    .rst_n(apb_rst_n),
    .d(line_alive),
    .q(line_alive_synced)
  );

  sync_bit u_irq_sync (
    .clk(pclk),
    .rst_n(apb_rst_n),
    .d(irq_level),
    .q(irq_synced)
  );

  // crossings into clk_line
  logic request_synced;
  logic apb_alive_synced;

  sync_bit u_request_sync (
    .clk(clk),
    .rst_n(line_rst_n),
    .d(request),
    .q(request_synced)
  );

  sync_bit u_apb_alive_sync (
    .clk(clk),
    .rst_n(line_rst_n),
    .d(apb_alive),
    .q(apb_alive_synced)
  );

  // line side of the handshake
  always_ff @(posedge clk or negedge line_rst_n) begin
    if (!line_rst_n) begin
      line_alive <= 1'b0;
    end else begin
      line_alive <= line_ready;
    end
  end

  logic [10:0] access_address;
  logic [31:0] access_data;
  logic        register_write;
  logic [31:0] register_read_data;

  regs_access u_access (
    .clk(clk),
    .rst_n(line_rst_n),
    .scan_en(scan_en),
    .line_ready(line_ready),
    .request(request_synced),
    .apb_alive(apb_alive_synced),
    .hold_address(hold_address),
    .hold_write(hold_write),
    .hold_data(hold_data),
    .acknowledge(acknowledge),
    .read_data(line_read_data),
    .access_address(access_address),
    .access_data(access_data),
    .register_write(register_write),
    .register_read_data(register_read_data),
    .host_table_write(host_table_write),
    .host_table_read(host_table_read),
    .host_table_address(host_table_address),
    .host_table_write_data(host_table_write_data),
    .host_table_busy(host_table_busy),
    .host_table_read_valid(host_table_read_valid),
    .host_table_read_data(host_table_read_data)
  );

  // registers
  logic [8:0]  counter_clear;
  logic        lock_changed;
  logic [31:0] corrected_a;
  logic [31:0] corrected_b;
  logic [31:0] uncorrectable_a;
  logic [31:0] uncorrectable_b;
  logic [31:0] lock_changes;
  logic [31:0] header_mismatch;
  logic [31:0] deskew_events;
  logic [31:0] stream_events;
  logic [31:0] mailbox_events;
  logic        tx_mailbox_write;
  logic        tx_mailbox_arm;
  logic        rx_mailbox_release;
  logic [31:0] tx_mailbox_read_data;
  logic [31:0] rx_mailbox_read_data;
  logic        mbx_sent;
  logic        rx_full;
  logic [15:0] rx_frame;
  logic        message_received;
  logic        message_lost;

  regs_bank u_bank (
    .clk(clk),
    .rst_n(line_rst_n),
    .access_address(access_address),
    .access_data(access_data),
    .register_write(register_write),
    .register_read_data(register_read_data),
    .a_locked(a_locked),
    .b_locked(b_locked),
    .tx_a_forwarding(tx_a_forwarding),
    .tx_b_forwarding(tx_b_forwarding),
    .merge_active(merge_active),
    .merge_rings(merge_rings),
    .tx_offset(tx_offset),
    .offset_write(offset_write),
    .offset_write_data(offset_write_data),
    .irq_level(irq_level),
    .counter_clear(counter_clear),
    .lock_changed(lock_changed),
    .deskew_overflow(deskew_overflow),
    .corrected_a(corrected_a),
    .corrected_b(corrected_b),
    .uncorrectable_a(uncorrectable_a),
    .uncorrectable_b(uncorrectable_b),
    .lock_changes(lock_changes),
    .header_mismatch(header_mismatch),
    .deskew_events(deskew_events),
    .stream_events(stream_events),
    .mailbox_events(mailbox_events),
    .mbx_base(mbx_base),
    .mbx_length(mbx_length),
    .tx_mailbox_write(tx_mailbox_write),
    .tx_mailbox_arm(tx_mailbox_arm),
    .rx_mailbox_release(rx_mailbox_release),
    .tx_mailbox_read_data(tx_mailbox_read_data),
    .rx_mailbox_read_data(rx_mailbox_read_data),
    .mbx_armed(mbx_armed),
    .mbx_frame(mbx_frame),
    .mbx_sent(mbx_sent),
    .rx_full(rx_full),
    .rx_frame(rx_frame),
    .message_received(message_received)
  );

  regs_counters u_counters (
    .clk(clk),
    .rst_n(line_rst_n),
    .scan_en(scan_en),
    .clear(counter_clear),
    .a_locked(a_locked),
    .b_locked(b_locked),
    .a_header_mismatch(a_header_mismatch),
    .b_header_mismatch(b_header_mismatch),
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
    .message_received(message_received),
    .message_lost(message_lost),
    .lock_changed(lock_changed),
    .corrected_a(corrected_a),
    .corrected_b(corrected_b),
    .uncorrectable_a(uncorrectable_a),
    .uncorrectable_b(uncorrectable_b),
    .lock_changes(lock_changes),
    .header_mismatch(header_mismatch),
    .deskew_events(deskew_events),
    .stream_events(stream_events),
    .mailbox_events(mailbox_events)
  );

  // mailboxes
  mailbox_tx u_tx_mailbox (
    .clk(clk),
    .rst_n(line_rst_n),
    .scan_en(scan_en),
    .write(tx_mailbox_write),
    .write_index(access_address[3:0]),
    .write_data(access_data),
    .read_index(access_address[3:0]),
    .read_data(tx_mailbox_read_data),
    .arm(tx_mailbox_arm),
    .enabled(mbx_length != 5'd0),
    .armed(mbx_armed),
    .frame(mbx_frame),
    .sent(mbx_sent),
    .tx_a_frame(tx_a_frame),
    .tx_b_frame(tx_b_frame),
    .tx_a_index(tx_a_mbx_index),
    .tx_a_data(tx_a_mbx_data),
    .tx_a_sent(tx_a_mbx_sent),
    .tx_a_sending(tx_a_mbx_sending),
    .tx_b_index(tx_b_mbx_index),
    .tx_b_data(tx_b_mbx_data),
    .tx_b_sent(tx_b_mbx_sent),
    .tx_b_sending(tx_b_mbx_sending)
  );

  mailbox_rx u_rx_mailbox (
    .clk(clk),
    .rst_n(line_rst_n),
    .scan_en(scan_en),
    .base(mbx_base),
    .length(mbx_length),
    .release_mailbox(rx_mailbox_release),
    .read_index(access_address[3:0]),
    .read_data(rx_mailbox_read_data),
    .full(rx_full),
    .frame(rx_frame),
    .received(message_received),
    .lost(message_lost),
    .merge_active(merge_active),
    .merge_frame(merge_frame),
    .ctrl_valid(ctrl_valid),
    .ctrl_index(ctrl_index),
    .ctrl_data(ctrl_data),
    .ctrl_ok(ctrl_ok)
  );

endmodule
