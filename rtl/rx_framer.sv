module rx_framer
  import chiloe_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] port_word,
  output logic        group_first,
  output logic        group_last,
  output logic [3:0]  group_index,
  output logic        locked
);

  typedef enum logic [1:0] {
    STATE_SEARCH,
    STATE_VERIFY,
    STATE_LOCKED
  } framer_state_t;

  localparam int LAST_OFFSET = GROUP_WORDS - 1;
  localparam int LAST_GROUP = GROUPS - 1;

  // sync compare, up to two bit errors
  function automatic logic [3:0] byte_ones(input logic [7:0] value);
    logic [3:0] ones;
    ones = '0;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      ones = ones + 4'(value[bit_index]);
    end
    return ones;
  endfunction

  logic [31:0] sync_difference;
  logic [5:0]  sync_distance;
  logic        sync_hit;

  logic [4:0]  low_distance;
  logic [4:0]  high_distance;

  assign sync_difference = port_word ^ SYNC_WORD;
  assign low_distance = 5'(byte_ones(sync_difference[7:0])) + 5'(byte_ones(sync_difference[15:8]));
  assign high_distance = 5'(byte_ones(sync_difference[23:16])) + 5'(byte_ones(sync_difference[31:24]));
  assign sync_distance = 6'(low_distance) + 6'(high_distance);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_hit <= 1'b0;
    end else begin
      sync_hit <= (sync_distance < 6'd3);
    end
  end

  // position of the word in step with sync_hit
  framer_state_t state;
  logic [1:0]    sync_count;
  logic [1:0]    miss_count;
  logic [7:0]    offset;
  logic [3:0]    group;
  logic          restart;
  logic          frame_due;
  logic [7:0]    next_offset;
  logic [3:0]    next_group;

  assign restart = (state == STATE_SEARCH) && sync_hit;
  assign frame_due = (offset == 8'(LAST_OFFSET)) && (group == 4'(LAST_GROUP));

  assign group_first = restart || (offset == 8'(LAST_OFFSET));
  assign group_last = !restart && (offset == 8'(LAST_OFFSET - 1));

  always_comb begin
    next_offset = offset + 8'd1;
    next_group = group;
    if (group_first) begin
      next_offset = '0;
    end
    if (restart || frame_due) begin
      next_group = '0;
    end else if (offset == 8'(LAST_OFFSET)) begin
      next_group = group + 4'd1;
    end
  end

  assign group_index = next_group;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offset <= 8'(LAST_OFFSET);
      group <= 4'(LAST_GROUP);
    end else begin
      offset <= next_offset;
      group <= next_group;
    end
  end

  // lock state machine
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_SEARCH;
      sync_count <= '0;
      miss_count <= '0;
    end else begin
      case (state)
        STATE_SEARCH: begin
          if (sync_hit) begin
            state <= STATE_VERIFY;
            sync_count <= 2'd1;
          end
        end
        STATE_VERIFY: begin
          if (frame_due) begin
            if (!sync_hit) begin
              state <= STATE_SEARCH;
            end else if (sync_count == 2'd2) begin
              state <= STATE_LOCKED;
              miss_count <= '0;
            end else begin
              sync_count <= sync_count + 2'd1;
            end
          end
        end
        default: begin
          if (frame_due) begin
            if (sync_hit) begin
              miss_count <= '0;
            end else if (miss_count == 2'd3) begin
              state <= STATE_SEARCH;
            end else begin
              miss_count <= miss_count + 2'd1;
            end
          end
        end
      endcase
    end
  end

  assign locked = (state == STATE_LOCKED);

endmodule
