module regs_bank (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [10:0] access_address,
  input  logic [31:0] access_data,
  input  logic        register_write,
  output logic [31:0] register_read_data,

  // status
  input  logic        a_locked,
  input  logic        b_locked,
  input  logic        tx_a_forwarding,
  input  logic        tx_b_forwarding,
  input  logic        merge_active,
  input  logic [1:0]  merge_rings,
  input  logic [11:0] tx_offset,
  output logic        offset_write,
  output logic [11:0] offset_write_data,
  output logic        irq_level,

  // counters
  output logic [8:0]  counter_clear,
  input  logic        lock_changed,
  input  logic        deskew_overflow,
  input  logic [31:0] corrected_a,
  input  logic [31:0] corrected_b,
  input  logic [31:0] uncorrectable_a,
  input  logic [31:0] uncorrectable_b,
  input  logic [31:0] lock_changes,
  input  logic [31:0] header_mismatch,
  input  logic [31:0] deskew_events,
  input  logic [31:0] stream_events,
  input  logic [31:0] mailbox_events,

  // mailboxes
  output logic [7:0]  mbx_base,
  output logic [4:0]  mbx_length,
  output logic        tx_mailbox_write,
  output logic        tx_mailbox_arm,
  output logic        rx_mailbox_release,
  input  logic [31:0] tx_mailbox_read_data,
  input  logic [31:0] rx_mailbox_read_data,
  input  logic        mbx_armed,
  input  logic [15:0] mbx_frame,
  input  logic        mbx_sent,
  input  logic        rx_full,
  input  logic [15:0] rx_frame,
  input  logic        message_received
);

  localparam logic [31:0] ID_VALUE = 32'h43464D58;

  // word addresses
  localparam logic [10:0] ADDRESS_ID = 11'h000;
  localparam logic [10:0] ADDRESS_STATUS = 11'h001;
  localparam logic [10:0] ADDRESS_IRQ_STATUS = 11'h002;
  localparam logic [10:0] ADDRESS_IRQ_ENABLE = 11'h003;
  localparam logic [10:0] ADDRESS_MBX_WINDOW = 11'h004;
  localparam logic [10:0] ADDRESS_MBX_CONTROL = 11'h005;
  localparam logic [10:0] ADDRESS_MBX_FRAME = 11'h006;
  localparam logic [10:0] ADDRESS_TX_OFFSET = 11'h007;
  localparam logic [10:0] ADDRESS_CORRECTED_A = 11'h010;
  localparam logic [10:0] ADDRESS_CORRECTED_B = 11'h011;
  localparam logic [10:0] ADDRESS_UNCORRECTABLE_A = 11'h012;
  localparam logic [10:0] ADDRESS_UNCORRECTABLE_B = 11'h013;
  localparam logic [10:0] ADDRESS_LOCK_CHANGES = 11'h014;
  localparam logic [10:0] ADDRESS_HEADER_MISMATCH = 11'h015;
  localparam logic [10:0] ADDRESS_DESKEW_EVENTS = 11'h016;
  localparam logic [10:0] ADDRESS_STREAM_EVENTS = 11'h017;
  localparam logic [10:0] ADDRESS_MBX_EVENTS = 11'h018;
  localparam logic [6:0]  PAGE_RX_MAILBOX = 7'h04;
  localparam logic [6:0]  PAGE_TX_MAILBOX = 7'h05;

  logic [3:0]  irq_status;
  logic [3:0]  irq_enable;
  logic [3:0]  irq_set;
  logic [3:0]  irq_clear;
  logic [31:0] status;

  // write decode
  assign tx_mailbox_write = register_write && (access_address[10:4] == PAGE_TX_MAILBOX);
  assign tx_mailbox_arm = register_write && (access_address == ADDRESS_MBX_CONTROL) && access_data[0];
  assign rx_mailbox_release = register_write && (access_address == ADDRESS_MBX_CONTROL) && access_data[1];
  assign irq_clear = (register_write && (access_address == ADDRESS_IRQ_STATUS)) ? access_data[3:0] : 4'd0;

  for (genvar c = 0; c < 9; c++) begin : g_clear
    assign counter_clear[c] = register_write && (access_address == ADDRESS_CORRECTED_A + 11'(c));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_enable <= 4'd0;
      mbx_base <= 8'd0;
      mbx_length <= 5'd0;
      offset_write <= 1'b0;
      offset_write_data <= 12'd0;
    end else begin
      offset_write <= 1'b0;
      if (register_write) begin
        case (access_address)
          ADDRESS_IRQ_ENABLE: begin
            irq_enable <= access_data[3:0];
          end
          ADDRESS_MBX_WINDOW: begin
            mbx_base <= access_data[7:0];
            mbx_length <= access_data[12:8];
          end
          ADDRESS_TX_OFFSET: begin
            offset_write <= 1'b1;
            offset_write_data <= access_data[11:0];
          end
          default: begin
          end
        endcase
      end
    end
  end

  // an interrupt event in the cycle of a clearing write keeps its bit set
  assign irq_set = {deskew_overflow, mbx_sent, lock_changed, message_received};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= 4'd0;
      irq_level <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_set;
      irq_level <= |(irq_status & irq_enable);
    end
  end

  // read
  assign status = {
    23'd0,
    mbx_armed,
    rx_full,
    merge_rings[1],
    merge_rings[0],
    merge_active,
    tx_b_forwarding,
    tx_a_forwarding,
    b_locked,
    a_locked
  };

  always_comb begin
    register_read_data = 32'd0;
    if (access_address[10:4] == PAGE_RX_MAILBOX) begin
      register_read_data = rx_mailbox_read_data;
    end else if (access_address[10:4] == PAGE_TX_MAILBOX) begin
      register_read_data = tx_mailbox_read_data;
    end else begin
      case (access_address)
        ADDRESS_ID: register_read_data = ID_VALUE;
        ADDRESS_STATUS: register_read_data = status;
        ADDRESS_IRQ_STATUS: register_read_data = {28'd0, irq_status};
        ADDRESS_IRQ_ENABLE: register_read_data = {28'd0, irq_enable};
        ADDRESS_MBX_WINDOW: register_read_data = {19'd0, mbx_length, mbx_base};
        ADDRESS_MBX_FRAME: register_read_data = {rx_frame, mbx_frame};
        ADDRESS_TX_OFFSET: register_read_data = {20'd0, tx_offset};
        ADDRESS_CORRECTED_A: register_read_data = corrected_a;
        ADDRESS_CORRECTED_B: register_read_data = corrected_b;
        ADDRESS_UNCORRECTABLE_A: register_read_data = uncorrectable_a;
        ADDRESS_UNCORRECTABLE_B: register_read_data = uncorrectable_b;
        ADDRESS_LOCK_CHANGES: register_read_data = lock_changes;
        ADDRESS_HEADER_MISMATCH: register_read_data = header_mismatch;
        ADDRESS_DESKEW_EVENTS: register_read_data = deskew_events;
        ADDRESS_STREAM_EVENTS: register_read_data = stream_events;
        ADDRESS_MBX_EVENTS: register_read_data = mailbox_events;
        default: register_read_data = 32'd0;
      endcase
    end
  end

endmodule
