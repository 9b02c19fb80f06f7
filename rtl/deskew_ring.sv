module deskew_ring
  import chiloe_pkg::*;
#(
  parameter int READ_DISTANCE = 8
)
(
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rst_n,
  input  logic        line_ready,
  input  logic        locked,
  input  logic        cor_valid,
  input  logic [11:0] cor_word,
  input  logic [15:0] cor_frame,
  input  logic [31:0] cor_data,
  input  logic        cor_idle,
  input  logic [3:0]  cor_lane_fail,
  input  logic [4:0]  cor_count,
  output logic        write_enable,
  output logic [9:0]  write_address,
  output logic [31:0] write_data,
  output logic        running,
  output logic        taking_part,
  output logic [15:0] position_frame,
  output logic [11:0] position_payload,
  output logic        lead_sample,
  output logic [2:0]  lead_parity,
  output logic        frame_mark,
  input  logic [2:0]  status_index,
  output logic        status_valid,
  output logic        status_idle,
  output logic [4:0]  status_count,
  output logic [2:0]  status_failed
);

  localparam int LAST_OFFSET = GROUP_WORDS - 1;
  localparam int LAST_GROUP = GROUPS - 1;
  localparam int IDLE_OFFSET = 2;
  localparam int LEAD_OFFSET = READ_DISTANCE - 4;

  function automatic logic [2:0] count_lanes(input logic [3:0] lanes);
    logic [2:0] total;
    total = '0;
    for (int lane = 0; lane < 4; lane++) begin
      total = total + 3'(lanes[lane]);
    end
    return total;
  endfunction

  // word position in the frame
  logic        framed;
  logic [7:0]  offset;
  logic [3:0]  group;
  logic [11:0] payload;
  logic [15:0] frame;
  logic        last_word;
  logic        accept_first;
  logic        accept_next;
  logic        accept;

  logic [7:0]  next_offset;
  logic [3:0]  next_group;
  logic [11:0] next_payload;
  logic [15:0] next_frame;
  logic [5:0]  frame_base;

  assign last_word = (group == 4'(LAST_GROUP)) && (offset == 8'(LAST_OFFSET));
  assign accept_first = line_ready && locked && cor_valid && (cor_word == 12'd0);
  assign accept_next = line_ready && locked && cor_valid && framed && !last_word && (cor_word != 12'd0);
  assign accept = accept_first || accept_next;

  always_comb begin
    if (accept_first) begin
      next_offset = 8'd0;
      next_group = 4'd0;
      next_payload = 12'd0;
      next_frame = cor_frame;
    end else begin
      next_offset = (offset == 8'(LAST_OFFSET)) ? 8'd0 : offset + 8'd1;
      next_group = (offset == 8'(LAST_OFFSET)) ? group + 4'd1 : group;
      next_payload = (offset < 8'(DATA_WORDS)) ? payload + 12'd1 : payload;
      next_frame = frame;
    end
  end

  // frame x 2,320 mod 1,024 is 16 x (frame x 17 mod 64)
  assign frame_base = next_frame[5:0] + {next_frame[1:0], 4'b0000};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      framed <= 1'b0;
      offset <= 8'd0;
      group <= 4'd0;
      payload <= 12'd0;
      write_enable <= 1'b0;
    end else begin
      framed <= accept;
      if (accept) begin
        offset <= next_offset;
        group <= next_group;
        payload <= next_payload;
      end
      write_enable <= accept && (next_offset < 8'(DATA_WORDS));
    end
  end

  // frame counter, taken at word 0 only
  logic frame_clk;

  clock_gate u_frame_gate (
    .clk(clk),
    .enable(accept_first),
    .test_enable(scan_en),
    .gated_clk(frame_clk)
  );

  always_ff @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame <= 16'd0;
    end else if (accept_first) begin
      frame <= next_frame;
    end
  end

  always_ff @(posedge clk) begin
    write_address <= {frame_base + next_payload[9:4], next_payload[3:0]};
    write_data <= cor_data;
  end

  // A frame whose corrected word 0 is not the sync word counts as idle: a dead link sends zero
  // words that decode as valid codewords until the framer has missed four syncs.
  logic frame_sync_ok;
  logic frame_left_out;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_sync_ok <= 1'b0;
    end else if (accept_first) begin
      frame_sync_ok <= (cor_data == SYNC_WORD);
    end
  end

  assign frame_left_out = cor_idle || !frame_sync_ok;

  // Idle mark and group status are taken from the inputs while word 2 of the group is in the
  // write register, so from word 3. The status holds for the whole group and the mark from word 2 on.
  logic frame_idle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_idle <= 1'b1;
    end else if (!framed) begin
      frame_idle <= 1'b1;
    end else if ((group == 4'd0) && (offset == 8'(IDLE_OFFSET))) begin
      frame_idle <= frame_left_out;
    end
  end

  assign running = framed;
  assign taking_part = framed && !frame_idle;
  assign position_frame = frame;
  assign position_payload = payload;
  assign lead_sample = framed && (offset == 8'(LEAD_OFFSET));
  assign frame_mark = framed && (group == 4'd0) && (offset == 8'(READ_DISTANCE - 1));

  // parity words among this word and the next three
  always_comb begin
    lead_parity = 3'd0;
    for (int step = 0; step < READ_DISTANCE - LEAD_OFFSET; step++) begin
      if ((9'(offset) + 9'(step) >= 9'(DATA_WORDS)) && (9'(offset) + 9'(step) < 9'(GROUP_WORDS))) begin
        lead_parity = lead_parity + 3'd1;
      end
    end
  end

  // group status, eight entries indexed by (frame x 10 + group) mod 8
  logic [7:0] status_present;
  logic [8:0] status_entry [8];
  logic [2:0] status_write_index;
  logic       status_write;

  assign status_write_index = {frame[1:0], 1'b0} + group[2:0];
  assign status_write = framed && (offset == 8'(IDLE_OFFSET));

  // The clear while unframed only needs a clock while an entry is still marked present.
  logic status_clk;

  clock_gate u_status_gate (
    .clk(clk),
    .enable(status_write || (!framed && (status_present != 8'd0))),
    .test_enable(scan_en),
    .gated_clk(status_clk)
  );

  always_ff @(posedge status_clk or negedge rst_n) begin
    if (!rst_n) begin
      status_present <= 8'd0;
    end else if (!framed) begin
      status_present <= 8'd0;
    end else if (status_write) begin
      status_present[status_write_index] <= 1'b1;
    end
  end

  always_ff @(posedge status_clk) begin
    if (status_write) begin
      status_entry[status_write_index] <= {frame_left_out, cor_count, count_lanes(cor_lane_fail)};
    end
  end

  assign status_valid = status_present[status_index];
  assign status_idle = status_entry[status_index][8];
  assign status_count = status_entry[status_index][7:3];
  assign status_failed = status_entry[status_index][2:0];

endmodule
