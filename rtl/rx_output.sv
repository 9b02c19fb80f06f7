module rx_output
  import chiloe_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic [31:0]     read_data,
  input  logic [3:0][7:0] mask,
  input  logic            output_start,
  input  logic [3:0]      group_index,
  input  logic            group_locked,
  input  logic [3:0]      lane_fail,
  input  logic [3:0][2:0] lane_count,
  output logic            locked,
  output logic            cor_valid,
  output logic [11:0]     cor_word,
  output logic [15:0]     cor_frame,
  output logic [31:0]     cor_data,
  output logic            cor_idle,
  output logic [3:0]      cor_lane_fail,
  output logic [4:0]      cor_count,
  output logic            header_mismatch
);

  localparam int LAST_WORD = FRAME_WORDS - 1;

  // word position and group status
  logic [11:0] next_word;
  logic        next_locked;
  logic        group_end;
  logic        frame_start;
  logic [4:0]  group_count;

  always_comb begin
    group_end = 1'b0;
    for (int group = 0; group < GROUPS; group++) begin
      if (cor_word == 12'(group * GROUP_WORDS + GROUP_WORDS - 1)) begin
        group_end = 1'b1;
      end
    end
  end

  // A search restart drops the group in progress without its group_last, and no output start
  // then follows the group before it. The lock is cleared at that group's end, because it would
  // otherwise run on into the next frame.
  always_comb begin
    if (output_start) begin
      next_word = 12'(group_index) * 12'(GROUP_WORDS);
      next_locked = group_locked;
    end else begin
      next_word = (cor_word == 12'(LAST_WORD)) ? 12'd0 : cor_word + 12'd1;
      next_locked = locked && !group_end;
    end
  end

  assign frame_start = output_start ? (group_index == 4'd0) : (cor_word == 12'(LAST_WORD));
  assign group_count = 5'(lane_count[0]) + 5'(lane_count[1]) + 5'(lane_count[2]) + 5'(lane_count[3]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cor_data <= '0;
      cor_word <= '0;
      locked <= 1'b0;
    end else begin
      cor_data <= read_data ^ mask;
      cor_word <= next_word;
      locked <= next_locked;
    end
  end

  // group status
  logic status_clk;

  clock_gate u_status_gate (
    .clk(clk),
    .enable(output_start),
    .test_enable(scan_en),
    .gated_clk(status_clk)
  );

  always_ff @(posedge status_clk or negedge rst_n) begin
    if (!rst_n) begin
      cor_lane_fail <= '0;
      cor_count <= '0;
    end else if (output_start) begin
      cor_lane_fail <= lane_fail;
      cor_count <= group_count;
    end
  end

  // flywheel, checked against header word 1 while that word is on the outputs.
  // cor_valid stays low after lock until two agreeing headers have loaded the
  // counter, so cor_frame is never seen unchecked. before that it only counts
  // frame starts.
  logic        header_seen;
  logic [15:0] header_next;
  logic        reload;
  logic        loaded;
  logic        next_loaded;
  logic        header_check;
  logic [15:0] header;
  logic        next_idle;

  assign header = cor_data[15:0];
  assign header_check = (cor_word == 12'd1) && locked && (cor_lane_fail == 4'd0);
  assign next_loaded = next_locked && (loaded || (frame_start && reload));

  // counter and header registers, clocked at header word 1 and at frame starts
  logic flywheel_clk;

  clock_gate u_flywheel_gate (
    .clk(clk),
    .enable(frame_start || (cor_word == 12'd1)),
    .test_enable(scan_en),
    .gated_clk(flywheel_clk)
  );

  always_ff @(posedge flywheel_clk or negedge rst_n) begin
    if (!rst_n) begin
      header_seen <= 1'b0;
      header_next <= '0;
      reload <= 1'b0;
      cor_frame <= '0;
    end else begin
      if (cor_word == 12'd1) begin
        header_seen <= header_check;
        reload <= header_check && header_seen && (header == header_next);
        if (header_check) begin
          header_next <= header + 16'd1;
        end
      end
      if (frame_start) begin
        cor_frame <= reload ? header_next : cor_frame + 16'd1;
        reload <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loaded <= 1'b0;
      header_mismatch <= 1'b0;
    end else begin
      loaded <= next_loaded;
      header_mismatch <= header_check && loaded && (header != cor_frame);
    end
  end

  // idle mark of header word 1, shown from word 2 on
  always_comb begin
    next_idle = cor_idle;
    if (cor_word == 12'd1) begin
      next_idle = cor_data[HEADER_IDLE_BIT];
    end
    if (next_word < 12'd2) begin
      next_idle = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cor_valid <= 1'b0;
      cor_idle <= 1'b0;
    end else begin
      cor_valid <= next_loaded;
      cor_idle <= next_loaded && next_idle;
    end
  end

endmodule
