module regs_access (
  input  logic        clk,
  input  logic        rst_n,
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

  assign table_access = access_address[10];
  assign register_write = (state == EXECUTE) && access_write && !table_access;
  assign host_table_address = access_address[9:0];
  assign host_table_write_data = access_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      access_address <= 11'd0;
      access_write <= 1'b0;
      access_data <= 32'd0;
      access_cut <= 1'b0;
      acknowledge <= 1'b0;
      read_data <= 32'd0;
      host_table_write <= 1'b0;
      host_table_read <= 1'b0;
    end else begin
      host_table_write <= 1'b0;
      host_table_read <= 1'b0;
      case (state)
        // the hold registers are stable while the request is high
        IDLE: begin
          if (request && apb_alive && line_ready) begin
            access_address <= hold_address;
            access_write <= hold_write;
            access_data <= hold_data;
            access_cut <= 1'b0;
            state <= EXECUTE;
          end
        end

        EXECUTE: begin
          if (!table_access) begin
            read_data <= access_write ? 32'd0 : register_read_data;
            acknowledge <= 1'b1;
            state <= ACKNOWLEDGE;
          end else if (!apb_alive) begin
            state <= IDLE;
          end else if (!host_table_busy) begin
            if (access_write) begin
              host_table_write <= 1'b1;
              read_data <= 32'd0;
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
            read_data <= host_table_read_data;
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
