module mailbox_tx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // register port
  input  logic        write,
  input  logic [3:0]  write_index,
  input  logic [31:0] write_data,
  input  logic [3:0]  read_index,
  output logic [31:0] read_data,
  input  logic        arm,
  input  logic        enabled,
  output logic        armed,
  output logic [15:0] frame,
  output logic        sent,

  // transmitters
  input  logic [15:0] tx_a_frame,
  input  logic [15:0] tx_b_frame,
  input  logic [3:0]  tx_a_index,
  output logic [31:0] tx_a_data,
  input  logic        tx_a_sent,
  input  logic        tx_a_sending,
  input  logic [3:0]  tx_b_index,
  output logic [31:0] tx_b_data,
  input  logic        tx_b_sent,
  input  logic        tx_b_sending
);

  logic [31:0] words [16];
  logic        sent_a;
  logic        sent_b;
  logic [15:0] frame_difference;
  logic [15:0] later_frame;
  logic        pending_a;
  logic        pending_b;
  logic [15:0] distance_a;
  logic [15:0] distance_b;
  logic        missed;
  logic        sending;

  // one clock gate per word, in place of a hold mux on every flop
  for (genvar w = 0; w < 16; w++) begin : g_word
    logic        word_clk;
    logic [31:0] word;

    clock_gate u_gate (
      .clk(clk),
      .enable(write && !armed && (write_index == 4'(w))),
      .test_enable(scan_en),
      .gated_clk(word_clk)
    );

    always_ff @(posedge word_clk or negedge rst_n) begin
      if (!rst_n) begin
        word <= 32'd0;
      end else begin
        word <= write_data;
      end
    end

    assign words[w] = word;
  end

  assign read_data = words[read_index];
  assign tx_a_data = words[tx_a_index];
  assign tx_b_data = words[tx_b_index];

  // the message goes into the first frame that neither transmitter has started,
  // taking the later counter by serial-number order
  assign frame_difference = tx_a_frame - tx_b_frame;
  assign later_frame = frame_difference[15] ? tx_b_frame : tx_a_frame;

  // A transmitter still to send the message runs on the armed counter or one of the two before it,
  // or on the next one, or has the window's group on its way to the port under whatever counter
  // followed. Any other counter means that it cut the armed frame short, passed it or runs too far
  // from the other transmitter, and the message is dropped once neither transmitter can still be
  // sending it.
  assign pending_a = !(sent_a || tx_a_sent);
  assign pending_b = !(sent_b || tx_b_sent);
  assign distance_a = frame - tx_a_frame;
  assign distance_b = frame - tx_b_frame;
  assign missed = (pending_a && (distance_a > 16'd2) && (distance_a != 16'hFFFF))
               || (pending_b && (distance_b > 16'd2) && (distance_b != 16'hFFFF));
  assign sending = (pending_a && (tx_a_sending || (distance_a == 16'd0) || (distance_a == 16'hFFFF)))
                || (pending_b && (tx_b_sending || (distance_b == 16'd0) || (distance_b == 16'hFFFF)));

  // The gates below also open while rst_n is low, so that a reset held from time zero, which has no
  // falling edge, still clears their flops in a two-state simulation.

  // armed frame
  logic arm_now;
  logic frame_clk;

  assign arm_now = !armed && arm && enabled;

  clock_gate u_frame_gate (
    .clk(clk),
    .enable(arm_now || !rst_n),
    .test_enable(scan_en),
    .gated_clk(frame_clk)
  );

  always_ff @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame <= 16'd0;
    end else if (arm_now) begin
      frame <= later_frame + 16'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
      sent_a <= 1'b0;
      sent_b <= 1'b0;
      sent <= 1'b0;
    end else begin
      sent <= 1'b0;
      if (armed) begin
        if ((sent_a || tx_a_sent) && (sent_b || tx_b_sent)) begin
          armed <= 1'b0;
          sent_a <= 1'b0;
          sent_b <= 1'b0;
          sent <= 1'b1;
        end else if (missed && !sending) begin
          armed <= 1'b0;
          sent_a <= 1'b0;
          sent_b <= 1'b0;
        end else begin
          sent_a <= sent_a || tx_a_sent;
          sent_b <= sent_b || tx_b_sent;
        end
      end else if (arm_now) begin
        armed <= 1'b1;
      end
    end
  end

endmodule
