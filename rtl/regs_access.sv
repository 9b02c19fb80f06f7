module regs_access (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        line_ready,

  // handshake with the apb domain
  input  logic        request,
  input  logic        apb_alive,
  input  logic [10:0] hold_address,
  input  logic        hold_write,
  input  logic [31:0] hold_data,
  output logic        acknowledge,
  output logic [31:0] read_data,

  // register bank
  output logic [10:0] access_address,
  output logic [31:0] access_data,
  output logic        register_write,
  input  logic [31:0] register_read_data,

  // slot table host port
  output logic        host_table_write,
  output logic        host_table_read,
  output logic [9:0]  host_table_address,
  output logic [31:0] host_table_write_data,
  input  logic        host_table_busy,
  input  logic        host_table_read_valid,
  input  logic [31:0] host_table_read_data
);

  typedef enum logic [1:0] {
    IDLE,
    EXECUTE,
    TABLE_WAIT,
    ACKNOWLEDGE
  } state_t;

  state_t state;
  logic   access_write;
  logic   access_cut;
  logic   table_access;
  logic   access_start;

  assign table_access = access_address[10];
  assign register_write = (state == EXECUTE) && access_write && !table_access;
  assign host_table_address = access_address[9:0];
  assign host_table_write_data = access_data;
  assign access_start = (state == IDLE) && request && apb_alive && line_ready;

  // The gates below also open while rst_n is low, so that a reset held from time zero, which has no
  // falling edge, still clears their flops in a two-state simulation.

  // access registers, the hold registers are stable while the request is high
  logic access_clk;

  clock_gate u_access_gate (
    .clk(clk),
    .enable(access_start || !rst_n),
    .test_enable(scan_en),
    .gated_clk(access_clk)
  );

  always_ff @(posedge access_clk or negedge rst_n) begin
    if (!rst_n) begin
      access_address <= 11'd0;
      access_write <= 1'b0;
      access_data <= 32'd0;
    end else if (access_start) begin
      access_address <= hold_address;
      access_write <= hold_write;
      access_data <= hold_data;
    end
  end

  // read data
  logic read_clk;

  clock_gate u_read_gate (
    .clk(clk),
    .enable((state == EXECUTE) || ((state == TABLE_WAIT) && host_table_read_valid) || !rst_n),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= 32'd0;
    end else begin
      case (state)
        EXECUTE: begin
          if (!table_access) begin
            read_data <= access_write ? 32'd0 : register_read_data;
          end else if (apb_alive && !host_table_busy && access_write) begin
            read_data <= 32'd0;
          end
        end

        TABLE_WAIT: begin
          if (host_table_read_valid) begin
            read_data <= host_table_read_data;
          end
        end

        default: begin
        end
      endcase
    end
  end

  // access sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      access_cut <= 1'b0;
      acknowledge <= 1'b0;
      host_table_write <= 1'b0;
      host_table_read <= 1'b0;
    end else begin
      host_table_write <= 1'b0;
      host_table_read <= 1'b0;
      case (state)
        IDLE: begin
          if (access_start) begin
            access_cut <= 1'b0;
            state <= EXECUTE;
          end
        end

        EXECUTE: begin
          if (!table_access) begin
            acknowledge <= 1'b1;
            state <= ACKNOWLEDGE;
          end else if (!apb_alive) begin
            state <= IDLE;
          end else if (!host_table_busy) begin
            if (access_write) begin
              host_table_write <= 1'b1;
              acknowledge <= 1'b1;
              state <= ACKNOWLEDGE;
            end else begin
              host_table_read <= 1'b1;
              state <= TABLE_WAIT;
            end
          end
        end

        // an issued table read is always waited for so that its late data cannot answer
        // the next access, and after an apb reset it is dropped without an acknowledge
        TABLE_WAIT: begin
          if (!apb_alive) begin
            access_cut <= 1'b1;
          end
          if (host_table_read_valid) begin
            if (access_cut || !apb_alive) begin
              state <= IDLE;
            end else begin
              acknowledge <= 1'b1;
              state <= ACKNOWLEDGE;
            end
          end
        end

        ACKNOWLEDGE: begin
          if (!request || !apb_alive) begin
            acknowledge <= 1'b0;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
