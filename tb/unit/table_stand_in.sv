`timescale 1ns/1ps

module table_stand_in (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        host_write,
  input  logic        host_read,
  input  logic [9:0]  host_address,
  input  logic [31:0] host_write_data,
  output logic        host_busy,
  output logic        host_read_valid,
  output logic [31:0] host_read_data,
  input  int          busy_cycles,
  input  int          read_cycles
);

  logic [31:0] words [1024];
  logic [9:0]  write_address;
  logic [31:0] write_data;
  int          busy_count;
  logic        read_pending;
  logic [9:0]  read_address;
  int          read_count;

  // the first clock edge can come before the first reset from a random start
  logic        reset_seen = 1'b0;
  int          protocol_errors = 0;
  int          writes_landed = 0;
  int          writes_taken = 0;
  int          reads_taken = 0;
  realtime     land_time = 0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
      host_busy <= 1'b0;
      host_read_valid <= 1'b0;
      host_read_data <= 32'd0;
      busy_count <= 0;
      read_pending <= 1'b0;
      read_count <= 0;
      for (int w = 0; w < 1024; w++) begin
        words[w] <= 32'd0;
      end
    end else begin
      host_read_valid <= 1'b0;

      // a write is buffered and lands busy_cycles later
      if (host_write) begin
        if (reset_seen && (host_busy || read_pending || host_read)) begin
          protocol_errors <= protocol_errors + 1;
        end
        writes_taken <= writes_taken + 1;
        host_busy <= 1'b1;
        busy_count <= busy_cycles;
        write_address <= host_address;
        write_data <= host_write_data;
      end else if (host_busy) begin
        if (busy_count <= 1) begin
          words[write_address] <= write_data;
          host_busy <= 1'b0;
          writes_landed <= writes_landed + 1;
          land_time <= $realtime;
        end else begin
          busy_count <= busy_count - 1;
        end
      end

      if (host_read) begin
        if (reset_seen && (host_busy || read_pending)) begin
          protocol_errors <= protocol_errors + 1;
        end
        reads_taken <= reads_taken + 1;
        read_pending <= 1'b1;
        read_count <= read_cycles;
        read_address <= host_address;
      end else if (read_pending) begin
        if (read_count <= 1) begin
          host_read_valid <= 1'b1;
          host_read_data <= words[read_address];
          read_pending <= 1'b0;
        end else begin
          read_count <= read_count - 1;
        end
      end
    end
  end

endmodule
