module slot_table (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rst_n,
  input  logic        sweep_active,
  input  logic [8:0]  sweep_address,
  output logic        phase,
  input  logic        a_read,
  input  logic [9:0]  a_address,
  output logic [31:0] a_data,
  input  logic        b_read,
  input  logic [9:0]  b_address,
  output logic [31:0] b_data,
  input  logic        m_read,
  input  logic [9:0]  m_address,
  output logic [31:0] m_data,
  input  logic        host_write,
  input  logic        host_read,
  input  logic [9:0]  host_address,
  input  logic [31:0] host_write_data,
  output logic        host_busy,
  output logic        host_read_valid,
  output logic [31:0] host_read_data
);

  // reader phase
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 1'b1;
    end else begin
      phase <= !phase;
    end
  end

  // host requests, one pending at a time
  logic        write_pending;
  logic        read_pending;
  logic [9:0]  pending_address;
  logic [31:0] pending_data;
  logic        write_land;
  logic        read_go;

  // the buffered write lands in both copies in a cycle that no reader uses on either
  assign write_land = write_pending && !sweep_active && !a_read && !b_read && !m_read;
  assign read_go = read_pending && !sweep_active && !a_read && !m_read && !write_land;

  // The gates below also open while rst_n is low, so that a reset held from time zero, which has no
  // falling edge, still clears their flops in a two-state simulation.

  // the buffered request
  logic pending_clk;

  clock_gate u_pending_gate (
    .clk(clk),
    .enable(host_write || host_read || !rst_n),
    .test_enable(scan_en),
    .gated_clk(pending_clk)
  );

  always_ff @(posedge pending_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_address <= 10'd0;
      pending_data <= '0;
    end else begin
      if (host_write) begin
        pending_address <= host_address;
        pending_data <= host_write_data;
      end
      if (host_read) begin
        pending_address <= host_address;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
      read_pending <= 1'b0;
    end else begin
      if (host_write) begin
        write_pending <= 1'b1;
      end else if (write_land) begin
        write_pending <= 1'b0;
      end
      if (host_read) begin
        read_pending <= 1'b1;
      end else if (read_go) begin
        read_pending <= 1'b0;
      end
    end
  end

  assign host_busy = write_pending || read_pending;

  // copy A port: transmitter A, merge, host
  logic       copy_a_access;
  logic [9:0] copy_a_address;

  assign copy_a_access = a_read || m_read || write_land || read_go;

  always_comb begin
    if (a_read) begin
      copy_a_address = a_address;
    end else if (m_read) begin
      copy_a_address = m_address;
    end else begin
      copy_a_address = pending_address;
    end
  end

  // copy B port: transmitter B, host
  logic       copy_b_access;
  logic [9:0] copy_b_address;

  assign copy_b_access = b_read || write_land;
  assign copy_b_address = b_read ? b_address : pending_address;

  // macros, first half of the table words in 0, second in 1
  logic [31:0] write_word;
  logic [31:0] a0_data;
  logic [31:0] a1_data;
  logic [31:0] b0_data;
  logic [31:0] b1_data;

  assign write_word = sweep_active ? 32'd0 : pending_data;

  sram_1p u_table_a0 (
    .clk(clk),
    .scan_en(scan_en),
    .enable(sweep_active || (copy_a_access && !copy_a_address[9])),
    .write(sweep_active || write_land),
    .address(sweep_active ? sweep_address : copy_a_address[8:0]),
    .write_data(write_word),
    .read_data(a0_data)
  );

  sram_1p u_table_a1 (
    .clk(clk),
    .scan_en(scan_en),
    .enable(sweep_active || (copy_a_access && copy_a_address[9])),
    .write(sweep_active || write_land),
    .address(sweep_active ? sweep_address : copy_a_address[8:0]),
    .write_data(write_word),
    .read_data(a1_data)
  );

  sram_1p u_table_b0 (
    .clk(clk),
    .scan_en(scan_en),
    .enable(sweep_active || (copy_b_access && !copy_b_address[9])),
    .write(sweep_active || write_land),
    .address(sweep_active ? sweep_address : copy_b_address[8:0]),
    .write_data(write_word),
    .read_data(b0_data)
  );

  sram_1p u_table_b1 (
    .clk(clk),
    .scan_en(scan_en),
    .enable(sweep_active || (copy_b_access && copy_b_address[9])),
    .write(sweep_active || write_land),
    .address(sweep_active ? sweep_address : copy_b_address[8:0]),
    .write_data(write_word),
    .read_data(b1_data)
  );

  // read returns, two cycles to the wrapper register and one into the holding register
  logic [1:0] a_return;
  logic [1:0] a_half;
  logic [1:0] b_return;
  logic [1:0] b_half;
  logic [1:0] m_return;
  logic [1:0] m_half;
  logic [1:0] host_return;
  logic [1:0] host_half;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_return <= 2'd0;
      a_half <= 2'd0;
      b_return <= 2'd0;
      b_half <= 2'd0;
      m_return <= 2'd0;
      m_half <= 2'd0;
      host_return <= 2'd0;
      host_half <= 2'd0;
      host_read_valid <= 1'b0;
    end else begin
      a_return <= {a_return[0], a_read && !sweep_active};
      a_half <= {a_half[0], a_address[9]};
      b_return <= {b_return[0], b_read && !sweep_active};
      b_half <= {b_half[0], b_address[9]};
      m_return <= {m_return[0], m_read && !a_read && !sweep_active};
      m_half <= {m_half[0], m_address[9]};
      host_return <= {host_return[0], read_go};
      host_half <= {host_half[0], pending_address[9]};
      host_read_valid <= host_return[1];
    end
  end

  // holding registers, one gate per reader
  logic a_hold_clk;
  logic b_hold_clk;
  logic m_hold_clk;
  logic host_hold_clk;

  clock_gate u_a_hold_gate (
    .clk(clk),
    .enable(a_return[1] || !rst_n),
    .test_enable(scan_en),
    .gated_clk(a_hold_clk)
  );

  always_ff @(posedge a_hold_clk or negedge rst_n) begin
    if (!rst_n) begin
      a_data <= '0;
    end else if (a_return[1]) begin
      a_data <= a_half[1] ? a1_data : a0_data;
    end
  end

  clock_gate u_b_hold_gate (
    .clk(clk),
    .enable(b_return[1] || !rst_n),
    .test_enable(scan_en),
    .gated_clk(b_hold_clk)
  );

  always_ff @(posedge b_hold_clk or negedge rst_n) begin
    if (!rst_n) begin
      b_data <= '0;
    end else if (b_return[1]) begin
      b_data <= b_half[1] ? b1_data : b0_data;
    end
  end

  clock_gate u_m_hold_gate (
    .clk(clk),
    .enable(m_return[1] || !rst_n),
    .test_enable(scan_en),
    .gated_clk(m_hold_clk)
  );

  always_ff @(posedge m_hold_clk or negedge rst_n) begin
    if (!rst_n) begin
      m_data <= '0;
    end else if (m_return[1]) begin
      m_data <= m_half[1] ? a1_data : a0_data;
    end
  end

  clock_gate u_host_hold_gate (
    .clk(clk),
    .enable(host_return[1] || !rst_n),
    .test_enable(scan_en),
    .gated_clk(host_hold_clk)
  );

  always_ff @(posedge host_hold_clk or negedge rst_n) begin
    if (!rst_n) begin
      host_read_data <= '0;
    end else if (host_return[1]) begin
      host_read_data <= host_half[1] ? a1_data : a0_data;
    end
  end

endmodule
