module mailbox_rx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // window and register port
  input  logic [7:0]  base,
  input  logic [4:0]  length,
  input  logic        release_mailbox,
  input  logic [3:0]  read_index,
  output logic [31:0] read_data,
  output logic        full,
  output logic [15:0] frame,
  output logic        received,
  output logic        lost,

  // merged control words
  input  logic        merge_active,
  input  logic [15:0] merge_frame,
  input  logic        ctrl_valid,
  input  logic [7:0]  ctrl_index,
  input  logic [31:0] ctrl_data,
  input  logic        ctrl_ok
);

  logic [31:0] words [16];
  logic        capturing;
  logic        window_ok;
  logic [4:0]  window_length;
  logic [8:0]  offset;
  logic        first_word;
  logic        in_window;
  logic        last_word;
  logic        start;
  logic        word_write;
  logic [31:0] write_word;
  logic        message_done;

  // window position of the current control word
  assign window_length = (length > 5'd16) ? 5'd16 : length;
  assign offset = {1'b0, ctrl_index} - {1'b0, base};
  assign in_window = !offset[8] && (offset[7:0] < {3'd0, window_length});
  assign first_word = ctrl_valid && (ctrl_index == base) && (window_length != 5'd0);
  assign last_word = (offset[7:0] == {3'd0, window_length} - 8'd1) || (ctrl_index == 8'd255);
  assign start = first_word && ctrl_data[31] && !full;
  assign word_write = start || (ctrl_valid && capturing && !first_word && in_window);
  assign message_done = first_word ? (start && last_word && ctrl_ok) : (capturing && merge_active && ctrl_valid && in_window && last_word && window_ok && ctrl_ok);

  // The word inputs are forced to zero outside a mailbox write, because ctrl_data moves in most cycles and
  // would otherwise toggle the D pins of all 512 word flops.
  assign write_word = word_write ? ctrl_data : 32'd0;

  // one clock gate per word, in place of a hold mux on every flop
  for (genvar w = 0; w < 16; w++) begin : g_word
    logic        word_clk;
    logic [31:0] word;

    clock_gate u_gate (
      .clk(clk),
      .enable(word_write && (offset[3:0] == 4'(w))),
      .test_enable(scan_en),
      .gated_clk(word_clk)
    );

    always_ff @(posedge word_clk or negedge rst_n) begin
      if (!rst_n) begin
        word <= 32'd0;
      end else begin
        word <= write_word;
      end
    end

    assign words[w] = word;
  end

  assign read_data = words[read_index];

  // The gates below also open while rst_n is low, so that a reset held from time zero, which has no
  // falling edge, still clears their flops in a two-state simulation.

  // frame of the last message
  logic frame_clk;

  clock_gate u_frame_gate (
    .clk(clk),
    .enable(message_done || !rst_n),
    .test_enable(scan_en),
    .gated_clk(frame_clk)
  );

  always_ff @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame <= 16'd0;
    end else if (message_done) begin
      frame <= merge_frame;
    end
  end

  // capture
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capturing <= 1'b0;
      window_ok <= 1'b0;
      full <= 1'b0;
      received <= 1'b0;
      lost <= 1'b0;
    end else begin
      received <= 1'b0;
      lost <= 1'b0;
      if (release_mailbox) begin
        full <= 1'b0;
      end
      if (first_word) begin
        capturing <= start && !last_word;
        window_ok <= ctrl_ok;
        if (ctrl_data[31] && full) begin
          lost <= 1'b1;
        end else if (start && last_word) begin
          if (ctrl_ok) begin
            full <= 1'b1;
            received <= 1'b1;
          end else begin
            lost <= 1'b1;
          end
        end
      end else if (capturing) begin
        if (!merge_active || (ctrl_valid && !in_window)) begin
          capturing <= 1'b0;
          lost <= 1'b1;
        end else if (ctrl_valid) begin
          window_ok <= window_ok && ctrl_ok;
          if (last_word) begin
            capturing <= 1'b0;
            if (window_ok && ctrl_ok) begin
              full <= 1'b1;
              received <= 1'b1;
            end else begin
              lost <= 1'b1;
            end
          end
        end
      end
    end
  end

endmodule
