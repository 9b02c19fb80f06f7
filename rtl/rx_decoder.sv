module rx_decoder
  import chiloe_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [31:0] rx_data,
  output logic        locked,
  output logic        cor_valid,
  output logic [11:0] cor_word,
  output logic [15:0] cor_frame,
  output logic [31:0] cor_data,
  output logic        cor_idle,
  output logic [3:0]  cor_lane_fail,
  output logic [4:0]  cor_count,
  output logic        header_mismatch
);

  // read address trails the write address so that a word written one cycle
  // after the port register is read back at 303 and leaves at 306
  localparam logic [8:0] READ_DISTANCE = 9'd302;

  // phy port register
  logic [31:0] rx_port;
  logic [31:0] line_word;

  always_ff @(posedge clk) begin
    rx_port <= rx_data;
    line_word <= rx_port;
  end

  // framer
  logic       group_first;
  logic       group_last;
  logic [3:0] group_index;
  logic       frame_locked;

  rx_framer u_framer (
    .clk(clk),
    .rst_n(rst_n),
    .port_word(rx_port),
    .group_first(group_first),
    .group_last(group_last),
    .group_index(group_index),
    .locked(frame_locked)
  );

  // syndromes
  logic [3:0][7:0][7:0] syndromes;

  rx_syndrome u_syndrome (
    .clk(clk),
    .scan_en(scan_en),
    .word(line_word),
    .group_first(group_first),
    .group_last(group_last),
    .syndromes(syndromes)
  );

  // group timeline
  logic       solver_run;
  logic [2:0] slot;
  logic [3:0] phase;
  logic       readout_load;
  logic       output_start;
  logic [3:0] pending_group;
  logic       pending_locked;

  rx_schedule u_schedule (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .group_last(group_last),
    .solver_run(solver_run),
    .slot(slot),
    .phase(phase),
    .readout_load(readout_load),
    .output_start(output_start)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_group <= '0;
      pending_locked <= 1'b0;
    end else if (group_last) begin
      pending_group <= group_index;
      pending_locked <= frame_locked;
    end
  end

  // codeword buffer
  logic [8:0]  write_address;
  logic [8:0]  read_address;
  logic [31:0] read_data;
  logic [31:0] unused_read_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_address <= '0;
      read_address <= -READ_DISTANCE;
    end else begin
      write_address <= write_address + 9'd1;
      read_address <= read_address + 9'd1;
    end
  end

  sram_2p #(
    .A_READS(1'b0)
  ) u_codeword_buffer (
    .clk(clk),
    .scan_en(scan_en),
    .a_enable(1'b1),
    .a_write(1'b1),
    .a_address(write_address),
    .a_write_data(line_word),
    .a_read_data(unused_read_data),
    .b_enable(1'b1),
    .b_write(1'b0),
    .b_address(read_address),
    .b_write_data(32'd0),
    .b_read_data(read_data)
  );

  // solver slices
  logic [KES_PER_RING-1:0]              table_write;
  logic [KES_PER_RING-1:0][1:0]         table_lane;
  logic [KES_PER_RING-1:0][4:0][7:0]    table_lambda;
  logic [KES_PER_RING-1:0][3:0][7:0]    table_omega;
  logic [KES_PER_RING-1:0]              status_valid;
  logic [KES_PER_RING-1:0][1:0]         status_lane;
  logic [KES_PER_RING-1:0]              status_fail;
  logic [KES_PER_RING-1:0][2:0]         status_count;

  for (genvar slice = 0; slice < KES_PER_RING; slice++) begin : g_slice
    rx_solver #(
      .SLICE(slice)
    ) u_solver (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .syndromes(syndromes),
      .solver_run(solver_run),
      .slot(slot),
      .phase(phase),
      .table_write(table_write[slice]),
      .table_lane(table_lane[slice]),
      .table_lambda(table_lambda[slice]),
      .table_omega(table_omega[slice]),
      .status_valid(status_valid[slice]),
      .status_lane(status_lane[slice]),
      .status_fail(status_fail[slice]),
      .status_count(status_count[slice])
    );
  end

  // locator table, filled by the slices and read at the group start
  logic [3:0][4:0][7:0] lambda;
  logic [3:0][3:0][7:0] omega;
  logic [3:0]           lane_fail;
  logic [3:0][2:0]      lane_count;

  rx_locator_table u_locator_table (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .table_write(table_write),
    .table_lane(table_lane),
    .table_lambda(table_lambda),
    .table_omega(table_omega),
    .status_valid(status_valid),
    .status_lane(status_lane),
    .status_fail(status_fail),
    .status_count(status_count),
    .lambda(lambda),
    .omega(omega),
    .lane_fail(lane_fail),
    .lane_count(lane_count)
  );

  // error values, one word per cycle
  logic [3:0][7:0] mask;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    rx_lane_corrector u_corrector (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .load(readout_load),
      .lane_fail(lane_fail[lane]),
      .lambda(lambda[lane]),
      .omega(omega[lane]),
      .mask(mask[lane])
    );
  end

  // correction and outputs
  rx_output u_output (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .read_data(read_data),
    .mask(mask),
    .output_start(output_start),
    .group_index(pending_group),
    .group_locked(pending_locked),
    .lane_fail(lane_fail),
    .lane_count(lane_count),
    .locked(locked),
    .cor_valid(cor_valid),
    .cor_word(cor_word),
    .cor_frame(cor_frame),
    .cor_data(cor_data),
    .cor_idle(cor_idle),
    .cor_lane_fail(cor_lane_fail),
    .cor_count(cor_count),
    .header_mismatch(header_mismatch)
  );

endmodule
