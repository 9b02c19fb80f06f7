module local_in (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rst_n,
  input  logic        line_ready,
  input  logic        sweep_active,
  input  logic [8:0]  sweep_address,
  input  logic        loc_in_valid,
  output logic        loc_in_ready,
  input  logic [7:0]  loc_in_channel,
  input  logic [31:0] loc_in_data,
  input  logic        a_frame_start,
  input  logic        a_frame_parity,
  input  logic        b_frame_start,
  input  logic        b_frame_parity,
  input  logic        a_read,
  input  logic [8:0]  a_address,
  output logic [31:0] a_data,
  input  logic        b_read,
  input  logic [8:0]  b_address,
  output logic [31:0] b_data,
  output logic        underrun,
  output logic [8:0]  underrun_words
);

  // write window
  logic       a_parity;
  logic       b_parity;
  logic       a_parity_next;
  logic       b_parity_next;
  logic       window_open;
  logic       window_half;
  logic       window_open_next;
  logic       window_half_next;
  logic       window_begin;
  logic       window_close;
  logic       window_counted;
  logic [8:0] window_count;
  logic [8:0] count_final;
  logic       accept;

  // half h is open while both transmitters send frames of the other parity
  assign a_parity_next = a_frame_start ? a_frame_parity : a_parity;
  assign b_parity_next = b_frame_start ? b_frame_parity : b_parity;
  assign window_open_next = (a_parity_next == b_parity_next);
  assign window_half_next = !a_parity_next;
  assign window_begin = window_open_next && (!window_open || (window_half_next != window_half));
  assign window_close = window_open && (!window_open_next || (window_half_next != window_half));

  assign accept = loc_in_valid && loc_in_ready;
  assign count_final = (accept && (window_count != 9'd256)) ? window_count + 9'd1 : window_count;

  // A window that opened during the sweep is not reported, since the neighbor could not fill it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_parity <= 1'b1;
      b_parity <= 1'b1;
      window_open <= 1'b1;
      window_half <= 1'b0;
      window_counted <= 1'b0;
      window_count <= 9'd0;
      underrun <= 1'b0;
    end else begin
      a_parity <= a_parity_next;
      b_parity <= b_parity_next;
      window_open <= window_open_next;
      window_half <= window_half_next;
      if (window_begin) begin
        window_count <= 9'd0;
        window_counted <= line_ready;
      end else begin
        window_count <= count_final;
      end
      underrun <= window_close && window_counted && line_ready;
    end
  end

  // words missing from the closed window
  logic underrun_clk;

  clock_gate u_underrun_gate (
    .clk(clk),
    .enable(window_close),
    .test_enable(scan_en),
    .gated_clk(underrun_clk)
  );

  always_ff @(posedge underrun_clk or negedge rst_n) begin
    if (!rst_n) begin
      underrun_words <= 9'd0;
    end else if (window_close) begin
      underrun_words <= 9'd256 - count_final;
    end
  end

  // Reads are registered on the way in, so ready can be dropped exactly in the cycles
  // in which both ports read.
  logic       a_read_q;
  logic [8:0] a_address_q;
  logic       b_read_q;
  logic [8:0] b_address_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_read_q <= 1'b0;
      a_address_q <= 9'd0;
      b_read_q <= 1'b0;
      b_address_q <= 9'd0;
      loc_in_ready <= 1'b0;
    end else begin
      a_read_q <= a_read;
      b_read_q <= b_read;
      if (a_read) begin
        a_address_q <= a_address;
      end
      if (b_read) begin
        b_address_q <= b_address;
      end
      loc_in_ready <= line_ready && window_open_next && !(a_read && b_read);
    end
  end

  // accepted word, written on the port without a read
  logic        pending_valid;
  logic [8:0]  pending_address;
  logic [31:0] pending_data;
  logic        port_a_busy;
  logic        write_a;
  logic        write_b;

  assign port_a_busy = sweep_active || a_read_q;
  assign write_a = pending_valid && !port_a_busy;
  assign write_b = pending_valid && port_a_busy && !b_read_q;

  // an accepted word always finds a free port in the cycle it was accepted, so the old one is gone
  logic pending_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
    end else if (accept) begin
      pending_valid <= 1'b1;
    end else if (write_a || write_b) begin
      pending_valid <= 1'b0;
    end
  end

  clock_gate u_pending_gate (
    .clk(clk),
    .enable(accept),
    .test_enable(scan_en),
    .gated_clk(pending_clk)
  );

  always_ff @(posedge pending_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_address <= 9'd0;
      pending_data <= '0;
    end else if (accept) begin
      pending_address <= {window_half, loc_in_channel};
      pending_data <= loc_in_data;
    end
  end

  sram_2p u_buffer (
    .clk(clk),
    .scan_en(scan_en),
    .a_enable(sweep_active || a_read_q || write_a),
    .a_write(sweep_active || write_a),
    .a_address(sweep_active ? sweep_address : (a_read_q ? a_address_q : pending_address)),
    .a_write_data(sweep_active ? 32'd0 : pending_data),
    .a_read_data(a_data),
    .b_enable(b_read_q || write_b),
    .b_write(write_b),
    .b_address(b_read_q ? b_address_q : pending_address),
    .b_write_data(pending_data),
    .b_read_data(b_data)
  );

endmodule
