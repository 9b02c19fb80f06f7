module deskew_merge
  import chiloe_pkg::*;
(
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rst_n,
  input  logic        line_ready,
  input  logic        a_locked,
  input  logic        a_valid,
  input  logic [11:0] a_word,
  input  logic [15:0] a_frame,
  input  logic [31:0] a_data,
  input  logic        a_idle,
  input  logic [3:0]  a_lane_fail,
  input  logic [4:0]  a_count,
  input  logic        b_locked,
  input  logic        b_valid,
  input  logic [11:0] b_word,
  input  logic [15:0] b_frame,
  input  logic [31:0] b_data,
  input  logic        b_idle,
  input  logic [3:0]  b_lane_fail,
  input  logic [4:0]  b_count,
  input  logic        table_phase,
  output logic        table_read,
  output logic [9:0]  table_address,
  input  logic [31:0] table_data,
  output logic        eq_write,
  output logic [7:0]  eq_channel,
  output logic [2:0]  eq_delay,
  output logic [31:0] eq_data,
  output logic        merge_active,
  output logic        merge_frame_start,
  output logic [15:0] merge_frame,
  output logic [1:0]  merge_rings,
  output logic        ctrl_valid,
  output logic [7:0]  ctrl_index,
  output logic [31:0] ctrl_data,
  output logic        ctrl_ok,
  output logic        status_a_valid,
  output logic [4:0]  status_a_count,
  output logic [2:0]  status_a_failed,
  output logic        status_b_valid,
  output logic [4:0]  status_b_count,
  output logic [2:0]  status_b_failed,
  output logic        overflow,
  output logic        timeline_move
);

  localparam int READ_DISTANCE = 8;
  localparam int BUFFER_WORDS = 1024;
  localparam int LAST_OFFSET = GROUP_WORDS - 1;
  localparam int LAST_GROUP = GROUPS - 1;
  localparam int FIRST_FRAMES = 4;
  localparam int AUDIO_LAST = AUDIO_FIRST + AUDIO_SLOTS - 1;
  localparam logic signed [13:0] DISTANCE_MAX = 14'(BUFFER_WORDS - 1);
  localparam logic signed [13:0] LEAD_MAX = 14'(BUFFER_WORDS - 1 - READ_DISTANCE);
  localparam logic signed [13:0] LEAD_MIN = 14'(1 - READ_DISTANCE);

  // slot entries are read one pair ahead, at payload words 14 to 2,061
  localparam int TABLE_FIRST = AUDIO_FIRST - 2;
  localparam int TABLE_LAST = AUDIO_LAST - 2;

  function automatic logic distance_fits(input logic signed [13:0] distance);
    return (distance >= 14'sd1) && (distance <= DISTANCE_MAX);
  endfunction

  function automatic logic lead_fits(input logic signed [13:0] lead);
    return (lead >= LEAD_MIN) && (lead <= LEAD_MAX);
  endfunction

  // ring write sides
  logic        a_write_enable;
  logic [9:0]  a_write_address;
  logic [31:0] a_write_data;
  logic        a_running;
  logic        a_part;
  logic [15:0] a_position_frame;
  logic [11:0] a_position_payload;
  logic        a_lead_sample;
  logic [2:0]  a_lead_parity;
  logic        a_frame_mark;
  logic        a_status_valid;
  logic        a_status_idle;
  logic [4:0]  a_status_count;
  logic [2:0]  a_status_failed;

  logic        b_write_enable;
  logic [9:0]  b_write_address;
  logic [31:0] b_write_data;
  logic        b_running;
  logic        b_part;
  logic [15:0] b_position_frame;
  logic [11:0] b_position_payload;
  logic        b_lead_sample;
  logic [2:0]  b_lead_parity;
  logic        b_frame_mark;
  logic        b_status_valid;
  logic        b_status_idle;
  logic [4:0]  b_status_count;
  logic [2:0]  b_status_failed;

  logic [2:0]  status_slot_3;

  deskew_ring #(
    .READ_DISTANCE(READ_DISTANCE)
  ) u_ring_a (
    .clk(clk),
    .scan_en(scan_en),
    .rst_n(rst_n),
    .line_ready(line_ready),
    .locked(a_locked),
    .cor_valid(a_valid),
    .cor_word(a_word),
    .cor_frame(a_frame),
    .cor_data(a_data),
    .cor_idle(a_idle),
    .cor_lane_fail(a_lane_fail),
    .cor_count(a_count),
    .write_enable(a_write_enable),
    .write_address(a_write_address),
    .write_data(a_write_data),
    .running(a_running),
    .taking_part(a_part),
    .position_frame(a_position_frame),
    .position_payload(a_position_payload),
    .lead_sample(a_lead_sample),
    .lead_parity(a_lead_parity),
    .frame_mark(a_frame_mark),
    .status_index(status_slot_3),
    .status_valid(a_status_valid),
    .status_idle(a_status_idle),
    .status_count(a_status_count),
    .status_failed(a_status_failed)
  );

  deskew_ring #(
    .READ_DISTANCE(READ_DISTANCE)
  ) u_ring_b (
    .clk(clk),
    .scan_en(scan_en),
    .rst_n(rst_n),
    .line_ready(line_ready),
    .locked(b_locked),
    .cor_valid(b_valid),
    .cor_word(b_word),
    .cor_frame(b_frame),
    .cor_data(b_data),
    .cor_idle(b_idle),
    .cor_lane_fail(b_lane_fail),
    .cor_count(b_count),
    .write_enable(b_write_enable),
    .write_address(b_write_address),
    .write_data(b_write_data),
    .running(b_running),
    .taking_part(b_part),
    .position_frame(b_position_frame),
    .position_payload(b_position_payload),
    .lead_sample(b_lead_sample),
    .lead_parity(b_lead_parity),
    .frame_mark(b_frame_mark),
    .status_index(status_slot_3),
    .status_valid(b_status_valid),
    .status_idle(b_status_idle),
    .status_count(b_status_count),
    .status_failed(b_status_failed)
  );

  // merge timeline
  typedef enum logic [1:0] {
    TIMELINE_IDLE,
    TIMELINE_RUN,
    TIMELINE_PAUSE
  } timeline_state_t;

  timeline_state_t timeline_state;
  timeline_state_t next_state;
  logic [15:0] timeline_frame;
  logic [3:0]  timeline_group;
  logic [7:0]  timeline_offset;
  logic [11:0] timeline_payload;
  logic [9:0]  timeline_address;
  logic        timeline_live;
  logic        pause_for_b;

  assign timeline_live = (timeline_state == TIMELINE_RUN);

  // Positions are compared in payload words from the flywheel counters, never from buffer addresses.
  // One ring's lead over the other is taken as at the other's group offset 8, where a timeline 8 words
  // behind it would start a group. It is sampled four words earlier, less the parity words that the first
  // ring passes in those four words, so that it is known at the other's frame mark in the first frame both
  // rings run. A ring's distance ahead of the timeline is sampled at each timeline group start. At these
  // points the limit of 1,023 words held in the buffer is exact.
  logic               lead_a_done;
  logic signed [13:0] lead_a_over_b;
  logic               lead_b_done;
  logic signed [13:0] lead_b_over_a;
  logic               distance_a_done;
  logic signed [13:0] distance_a;
  logic               distance_b_done;
  logic signed [13:0] distance_b;
  logic               group_sample;

  assign group_sample = timeline_live && (timeline_offset == 8'd0);

  deskew_lead u_lead_a (
    .clk(clk),
    .scan_en(scan_en),
    .rst_n(rst_n),
    .sample(b_lead_sample && a_running),
    .ahead_frame(a_position_frame),
    .ahead_payload(a_position_payload),
    .ahead_parity(a_lead_parity),
    .behind_frame(b_position_frame),
    .behind_payload(b_position_payload),
    .done(lead_a_done),
    .lead(lead_a_over_b)
  );

  deskew_lead u_lead_b (
    .clk(clk),
    .scan_en(scan_en),
    .rst_n(rst_n),
    .sample(a_lead_sample && b_running),
    .ahead_frame(b_position_frame),
    .ahead_payload(b_position_payload),
    .ahead_parity(b_lead_parity),
    .behind_frame(a_position_frame),
    .behind_payload(a_position_payload),
    .done(lead_b_done),
    .lead(lead_b_over_a)
  );

  deskew_lead u_distance_a (
    .clk(clk),
    .scan_en(scan_en),
    .rst_n(rst_n),
    .sample(group_sample && a_running),
    .ahead_frame(a_position_frame),
    .ahead_payload(a_position_payload),
    .ahead_parity(3'd0),
    .behind_frame(timeline_frame),
    .behind_payload(timeline_payload),
    .done(distance_a_done),
    .lead(distance_a)
  );

  deskew_lead u_distance_b (
    .clk(clk),
    .scan_en(scan_en),
    .rst_n(rst_n),
    .sample(group_sample && b_running),
    .ahead_frame(b_position_frame),
    .ahead_payload(b_position_payload),
    .ahead_parity(3'd0),
    .behind_frame(timeline_frame),
    .behind_payload(timeline_payload),
    .done(distance_b_done),
    .lead(distance_b)
  );

  logic lead_a_valid;
  logic lead_b_valid;
  logic distance_a_valid;
  logic distance_b_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lead_a_valid <= 1'b0;
      lead_b_valid <= 1'b0;
      distance_a_valid <= 1'b0;
      distance_b_valid <= 1'b0;
    end else begin
      lead_a_valid <= a_running && b_running && (lead_a_valid || lead_a_done);
      lead_b_valid <= a_running && b_running && (lead_b_valid || lead_b_done);
      distance_a_valid <= a_running && (timeline_state != TIMELINE_IDLE) && (distance_a_valid || distance_a_done);
      distance_b_valid <= b_running && (timeline_state != TIMELINE_IDLE) && (distance_b_valid || distance_b_done);
    end
  end

  // start, once both rings take part or four frames after the first
  logic       both_part;
  logic       a_later;
  logic       b_later;
  logic [2:0] first_frames;
  logic       a_part_before;
  logic       b_part_before;
  logic [9:0] holdoff;
  logic       start_with_a;
  logic       start_with_b;
  logic       start_a_fits;
  logic       start_b_fits;
  logic       timeline_start;

  // A ring starts the timeline at its frame mark when the other ring leads it, ring B also on a tie. Only the
  // other ring's lead over it is known there in the first frame both rings run.
  assign both_part = a_part && b_part;
  assign a_later = lead_b_valid && (lead_b_over_a > 14'sd0);
  assign b_later = lead_a_valid && (lead_a_over_b >= 14'sd0);
  assign start_with_a = a_frame_mark && a_part && (both_part ? a_later : (first_frames == 3'(FIRST_FRAMES)));
  assign start_with_b = b_frame_mark && b_part && (both_part ? b_later : (first_frames == 3'(FIRST_FRAMES)));
  assign start_a_fits = both_part && lead_fits(lead_a_over_b);
  assign start_b_fits = both_part && lead_fits(lead_b_over_a);
  assign timeline_start = (timeline_state == TIMELINE_IDLE) && line_ready && (holdoff == 10'd0) && (start_with_a || start_with_b);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_frames <= 3'd0;
      a_part_before <= 1'b0;
      b_part_before <= 1'b0;
    end else begin
      a_part_before <= a_part;
      b_part_before <= b_part;
      if ((timeline_state != TIMELINE_IDLE) || (a_part != a_part_before) || (b_part != b_part_before) || (a_part == b_part)) begin
        first_frames <= 3'd0;
      end else if (((a_part && a_frame_mark) || (b_part && b_frame_mark)) && (first_frames != 3'(FIRST_FRAMES))) begin
        first_frames <= first_frames + 3'd1;
      end
    end
  end

  // rings in the merge
  logic member_a;
  logic member_b;
  logic reported_a;
  logic reported_b;
  logic frame_end;
  logic first_group;
  logic a_waiting;
  logic b_waiting;
  logic a_arriving;
  logic b_arriving;
  logic a_lag_fits;
  logic b_lag_fits;
  logic join_a;
  logic join_b;
  logic step_a;
  logic step_b;
  logic miss_a;
  logic miss_b;
  logic lost_a_status;
  logic lost_b_status;
  logic lost_a_distance;
  logic lost_b_distance;
  logic overflow_a;
  logic overflow_b;
  logic pause_fail;
  logic timeline_resume;
  logic timeline_stop;

  assign frame_end = timeline_live && (timeline_group == 4'(LAST_GROUP)) && (timeline_offset == 8'(LAST_OFFSET));

  assign a_waiting = a_part && !member_a && distance_a_valid;
  assign b_waiting = b_part && !member_b && distance_b_valid;

  // A ring that began its frame after the last group start of the timeline's frame has no distance at the
  // frame end. It joins with the next frame if the distance sampled at that frame's first group start fits,
  // which is known one cycle before the group is selected.
  assign first_group = timeline_live && (timeline_group == 4'd0);
  assign a_arriving = first_group && distance_a_done && a_part && !member_a;
  assign b_arriving = first_group && distance_b_done && b_part && !member_b;
  assign a_lag_fits = (distance_a <= 14'sd0) && member_b && lead_b_valid && (lead_b_over_a <= LEAD_MAX);
  assign b_lag_fits = (distance_b <= 14'sd0) && member_a && lead_a_valid && (lead_a_over_b <= LEAD_MAX);

  assign join_a = ((frame_end && a_waiting) || a_arriving) && distance_fits(distance_a);
  assign join_b = ((frame_end && b_waiting) || b_arriving) && distance_fits(distance_b);
  assign step_a = frame_end && a_waiting && !distance_fits(distance_a) && a_lag_fits;
  assign step_b = frame_end && b_waiting && !distance_fits(distance_b) && b_lag_fits;
  assign miss_a = frame_end && a_waiting && !distance_fits(distance_a) && !a_lag_fits;
  assign miss_b = frame_end && b_waiting && !distance_fits(distance_b) && !b_lag_fits;

  assign lost_a_distance = member_a && distance_a_done && !distance_fits(distance_a);
  assign lost_b_distance = member_b && distance_b_done && !distance_fits(distance_b);

  assign overflow_a = (timeline_start && start_with_b && a_part && !start_a_fits) || (miss_a && !reported_a) || lost_a_distance;
  assign overflow_b = (timeline_start && start_with_a && b_part && !start_b_fits) || (miss_b && !reported_b) || lost_b_distance;

  assign pause_fail = pause_for_b ? (!b_part || (b_frame_mark && (b_position_frame != timeline_frame))) : (!a_part || (a_frame_mark && (a_position_frame != timeline_frame)));
  assign timeline_resume = (timeline_state == TIMELINE_PAUSE) && !pause_fail && (pause_for_b ? b_frame_mark : a_frame_mark);
  assign timeline_stop = (timeline_live && !member_a && !member_b) || ((timeline_state == TIMELINE_PAUSE) && pause_fail);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      member_a <= 1'b0;
      member_b <= 1'b0;
      reported_a <= 1'b0;
      reported_b <= 1'b0;
    end else begin
      if (!a_running || timeline_stop) begin
        member_a <= 1'b0;
      end else if (timeline_start) begin
        member_a <= start_with_a || start_a_fits;
      end else if ((timeline_resume && !pause_for_b) || join_a) begin
        member_a <= 1'b1;
      end else if (lost_a_status || lost_a_distance) begin
        member_a <= 1'b0;
      end

      if (!b_running || timeline_stop) begin
        member_b <= 1'b0;
      end else if (timeline_start) begin
        member_b <= start_with_b || start_b_fits;
      end else if ((timeline_resume && pause_for_b) || join_b) begin
        member_b <= 1'b1;
      end else if (lost_b_status || lost_b_distance) begin
        member_b <= 1'b0;
      end

      if (overflow_a) begin
        reported_a <= 1'b1;
      end else if (!a_part || timeline_start || join_a) begin
        reported_a <= 1'b0;
      end

      if (overflow_b) begin
        reported_b <= 1'b1;
      end else if (!b_part || timeline_start || join_b) begin
        reported_b <= 1'b0;
      end
    end
  end

  // timeline position
  logic [15:0] next_frame;
  logic [3:0]  next_group;
  logic [7:0]  next_offset;
  logic [11:0] next_payload;
  logic [5:0]  next_base;
  logic        next_live;

  always_comb begin
    next_state = timeline_state;
    case (timeline_state)
      TIMELINE_IDLE: begin
        if (timeline_start) begin
          next_state = TIMELINE_RUN;
        end
      end
      TIMELINE_RUN: begin
        if (timeline_stop) begin
          next_state = TIMELINE_IDLE;
        end else if (step_a || step_b) begin
          next_state = TIMELINE_PAUSE;
        end
      end
      default: begin
        if (timeline_stop) begin
          next_state = TIMELINE_IDLE;
        end else if (timeline_resume) begin
          next_state = TIMELINE_RUN;
        end
      end
    endcase
  end

  always_comb begin
    next_frame = timeline_frame;
    next_group = timeline_group;
    next_offset = timeline_offset;
    next_payload = timeline_payload;
    if (timeline_start) begin
      next_frame = start_with_b ? b_position_frame : a_position_frame;
      next_group = 4'd0;
      next_offset = 8'd0;
      next_payload = 12'd0;
    end else if (frame_end) begin
      next_frame = timeline_frame + 16'd1;
      next_group = 4'd0;
      next_offset = 8'd0;
      next_payload = 12'd0;
    end else if (timeline_live) begin
      next_offset = (timeline_offset == 8'(LAST_OFFSET)) ? 8'd0 : timeline_offset + 8'd1;
      next_group = (timeline_offset == 8'(LAST_OFFSET)) ? timeline_group + 4'd1 : timeline_group;
      next_payload = (timeline_offset < 8'(DATA_WORDS)) ? timeline_payload + 12'd1 : timeline_payload;
    end
  end

  assign next_base = next_frame[5:0] + {next_frame[1:0], 4'b0000};
  assign next_live = (next_state == TIMELINE_RUN);

  // timeline frame and payload count
  logic frame_step;
  logic payload_step;
  logic timeline_frame_clk;
  logic timeline_payload_clk;

  assign frame_step = timeline_start || frame_end;
  assign payload_step = frame_step || (timeline_live && (timeline_offset < 8'(DATA_WORDS)));

  clock_gate u_timeline_frame_gate (
    .clk(clk),
    .enable(frame_step),
    .test_enable(scan_en),
    .gated_clk(timeline_frame_clk)
  );

  clock_gate u_timeline_payload_gate (
    .clk(clk),
    .enable(payload_step),
    .test_enable(scan_en),
    .gated_clk(timeline_payload_clk)
  );

  always_ff @(posedge timeline_frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      timeline_frame <= 16'd0;
    end else if (frame_step) begin
      timeline_frame <= next_frame;
    end
  end

  always_ff @(posedge timeline_payload_clk or negedge rst_n) begin
    if (!rst_n) begin
      timeline_payload <= 12'd0;
    end else if (payload_step) begin
      timeline_payload <= next_payload;
    end
  end

  // A stop clears the equalizer for 512 cycles, so no restart may land in that sweep.
  logic holdoff_run;
  logic holdoff_clk;

  assign holdoff_run = timeline_stop || (holdoff != 10'd0);

  clock_gate u_holdoff_gate (
    .clk(clk),
    .enable(holdoff_run),
    .test_enable(scan_en),
    .gated_clk(holdoff_clk)
  );

  always_ff @(posedge holdoff_clk or negedge rst_n) begin
    if (!rst_n) begin
      holdoff <= 10'd0;
    end else if (timeline_stop) begin
      holdoff <= 10'(2 * SWEEP_CYCLES - 1);
    end else if (holdoff != 10'd0) begin
      holdoff <= holdoff - 10'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timeline_state <= TIMELINE_IDLE;
      timeline_group <= 4'd0;
      timeline_offset <= 8'd0;
      timeline_address <= 10'd0;
      pause_for_b <= 1'b0;
      table_read <= 1'b0;
      table_address <= 10'd0;
    end else begin
      timeline_state <= next_state;
      timeline_group <= next_group;
      timeline_offset <= next_offset;
      timeline_address <= {next_base + next_payload[9:4], next_payload[3:0]};
      if (step_a || step_b) begin
        pause_for_b <= step_b;
      end

      // copy A serves the merge in phase 0 cycles
      table_read <= next_live && table_phase && (next_offset < 8'(DATA_WORDS)) && (next_payload >= 12'(TABLE_FIRST)) && (next_payload <= 12'(TABLE_LAST));
      table_address <= next_payload[10:1] - 10'(TABLE_FIRST / 2);
    end
  end

  // deskew buffers, written per ring on port A and read at one address on port B
  logic        buffer_read;
  logic        read_both;
  logic        choose_b;
  logic        read_a;
  logic        read_b;
  logic [31:0] a_low_data;
  logic [31:0] a_high_data;
  logic [31:0] b_low_data;
  logic [31:0] b_high_data;

  assign buffer_read = timeline_live && (timeline_offset < 8'(DATA_WORDS));

  // Each group is read from both rings at offsets 0 to 3 and from the chosen ring alone after that.
  // choose_b takes the group's choice while offset 0 is in stage 3, so it holds it from offset 4 on,
  // and only the chosen ring's word enters merged_word.
  assign read_both = (timeline_offset < 8'd4);
  assign read_a = buffer_read && (read_both || !choose_b);
  assign read_b = buffer_read && (read_both || choose_b);

  sram_2p #(
    .A_READS(1'b0)
  ) u_buffer_a0 (
    .clk(clk),
    .scan_en(scan_en),
    .a_enable(a_write_enable && !a_write_address[9]),
    .a_write(1'b1),
    .a_address(a_write_address[8:0]),
    .a_write_data(a_write_data),
    .a_read_data(),
    .b_enable(read_a && !timeline_address[9]),
    .b_write(1'b0),
    .b_address(timeline_address[8:0]),
    .b_write_data(32'd0),
    .b_read_data(a_low_data)
  );

  sram_2p #(
    .A_READS(1'b0)
  ) u_buffer_a1 (
    .clk(clk),
    .scan_en(scan_en),
    .a_enable(a_write_enable && a_write_address[9]),
    .a_write(1'b1),
    .a_address(a_write_address[8:0]),
    .a_write_data(a_write_data),
    .a_read_data(),
    .b_enable(read_a && timeline_address[9]),
    .b_write(1'b0),
    .b_address(timeline_address[8:0]),
    .b_write_data(32'd0),
    .b_read_data(a_high_data)
  );

  sram_2p #(
    .A_READS(1'b0)
  ) u_buffer_b0 (
    .clk(clk),
    .scan_en(scan_en),
    .a_enable(b_write_enable && !b_write_address[9]),
    .a_write(1'b1),
    .a_address(b_write_address[8:0]),
    .a_write_data(b_write_data),
    .a_read_data(),
    .b_enable(read_b && !timeline_address[9]),
    .b_write(1'b0),
    .b_address(timeline_address[8:0]),
    .b_write_data(32'd0),
    .b_read_data(b_low_data)
  );

  sram_2p #(
    .A_READS(1'b0)
  ) u_buffer_b1 (
    .clk(clk),
    .scan_en(scan_en),
    .a_enable(b_write_enable && b_write_address[9]),
    .a_write(1'b1),
    .a_address(b_write_address[8:0]),
    .a_write_data(b_write_data),
    .a_read_data(),
    .b_enable(read_b && timeline_address[9]),
    .b_write(1'b0),
    .b_address(timeline_address[8:0]),
    .b_write_data(32'd0),
    .b_read_data(b_high_data)
  );

  // read pipeline, stage 1 is the macro access and stage 2 the wrapper register
  logic       read_1;
  logic       read_a_1;
  logic       read_b_1;
  logic       half_1;
  logic       group_start_1;
  logic       frame_start_1;
  logic       audio_1;
  logic       control_1;
  logic       odd_1;
  logic [7:0] index_1;
  logic [2:0] status_slot_1;
  logic       on_1;

  logic       read_2;
  logic       read_a_2;
  logic       read_b_2;
  logic       half_2;
  logic       group_start_2;
  logic       frame_start_2;
  logic       audio_2;
  logic       control_2;
  logic       odd_2;
  logic [7:0] index_2;
  logic [2:0] status_slot_2;
  logic       on_2;

  logic       read_3;
  logic       group_start_3;
  logic       frame_start_3;
  logic       audio_3;
  logic       control_3;
  logic       odd_3;
  logic [7:0] index_3;
  logic       on_3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_1 <= 1'b0;
      read_2 <= 1'b0;
      read_3 <= 1'b0;
      read_a_1 <= 1'b0;
      read_a_2 <= 1'b0;
      read_b_1 <= 1'b0;
      read_b_2 <= 1'b0;
      on_1 <= 1'b0;
      on_2 <= 1'b0;
      on_3 <= 1'b0;
    end else begin
      read_1 <= buffer_read;
      read_2 <= read_1;
      read_3 <= read_2;
      read_a_1 <= read_a;
      read_a_2 <= read_a_1;
      read_b_1 <= read_b;
      read_b_2 <= read_b_1;
      on_1 <= (timeline_state != TIMELINE_IDLE);
      on_2 <= on_1;
      on_3 <= on_2;
    end
  end

  always_ff @(posedge clk) begin
    half_1 <= timeline_address[9];
    group_start_1 <= (timeline_offset == 8'd0);
    frame_start_1 <= (timeline_group == 4'd0) && (timeline_offset == 8'd0);
    audio_1 <= (timeline_payload >= 12'(AUDIO_FIRST)) && (timeline_payload <= 12'(AUDIO_LAST));
    control_1 <= (timeline_payload >= 12'(CONTROL_FIRST));
    odd_1 <= timeline_payload[0];
    index_1 <= timeline_payload[7:0] - 8'(CONTROL_FIRST);
    status_slot_1 <= {timeline_frame[1:0], 1'b0} + timeline_group[2:0];

    half_2 <= half_1;
    group_start_2 <= group_start_1;
    frame_start_2 <= frame_start_1;
    audio_2 <= audio_1;
    control_2 <= control_1;
    odd_2 <= odd_1;
    index_2 <= index_1;
    status_slot_2 <= status_slot_1;

    group_start_3 <= group_start_2;
    frame_start_3 <= frame_start_2;
    status_slot_3 <= status_slot_2;
    audio_3 <= audio_2;
    control_3 <= control_2;
    odd_3 <= odd_2;
    index_3 <= index_2;
  end

  // ring words and the slot pair, both straight from the registers
  logic [31:0] a_word_3;
  logic [31:0] b_word_3;
  logic [31:0] table_pair;
  logic [15:0] entry;

  logic a_word_clk;
  logic b_word_clk;
  logic pair_load;
  logic pair_clk;

  clock_gate u_a_word_gate (
    .clk(clk),
    .enable(read_a_2),
    .test_enable(scan_en),
    .gated_clk(a_word_clk)
  );

  clock_gate u_b_word_gate (
    .clk(clk),
    .enable(read_b_2),
    .test_enable(scan_en),
    .gated_clk(b_word_clk)
  );

  always_ff @(posedge a_word_clk) begin
    if (read_a_2) begin
      a_word_3 <= half_2 ? a_high_data : a_low_data;
    end
  end

  always_ff @(posedge b_word_clk) begin
    if (read_b_2) begin
      b_word_3 <= half_2 ? b_high_data : b_low_data;
    end
  end

  assign pair_load = read_2 && audio_2 && !odd_2;

  clock_gate u_pair_gate (
    .clk(clk),
    .enable(pair_load),
    .test_enable(scan_en),
    .gated_clk(pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    if (pair_load) begin
      table_pair <= table_data;
    end
  end

  assign entry = odd_3 ? table_pair[31:16] : table_pair[15:0];

  // Groups are selected one stage after the buffer data, at the first word of each group.
  // The distance sampled at that group start is then known, so a ring whose counter jumped is out already.
  logic a_in;
  logic b_in;
  logic select_b;
  logic select_ok;
  logic group_select;
  logic chosen_ok;
  logic chosen_any;
  logic current_b;
  logic current_ok;
  logic current_any;

  assign a_in = member_a && a_running && a_status_valid && !a_status_idle;
  assign b_in = member_b && b_running && b_status_valid && !b_status_idle;
  assign group_select = read_3 && group_start_3;
  assign lost_a_status = group_select && member_a && !a_in;
  assign lost_b_status = group_select && member_b && !b_in;

  merge_select u_select (
    .a_in(a_in),
    .a_count(a_status_count),
    .a_failed(a_status_failed != 3'd0),
    .b_in(b_in),
    .b_count(b_status_count),
    .b_failed(b_status_failed != 3'd0),
    .last_b(choose_b),
    .choose_b(select_b)
  );

  assign select_ok = select_b ? (b_status_failed == 3'd0) : (a_status_failed == 3'd0);
  assign current_b = group_select ? select_b : choose_b;
  assign current_ok = group_select ? select_ok : chosen_ok;
  assign current_any = group_select ? (a_in || b_in) : chosen_any;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      choose_b <= 1'b0;
      chosen_ok <= 1'b0;
      chosen_any <= 1'b0;
      merge_rings <= 2'b00;
      status_a_valid <= 1'b0;
      status_b_valid <= 1'b0;
    end else begin
      if (group_select) begin
        choose_b <= select_b;
        chosen_ok <= select_ok;
        chosen_any <= a_in || b_in;
        merge_rings <= {b_in, a_in};
      end else if (!on_3) begin
        merge_rings <= 2'b00;
      end
      status_a_valid <= group_select && a_in;
      status_b_valid <= group_select && b_in;
    end
  end

  always_ff @(posedge clk) begin
    if (group_select) begin
      status_a_count <= a_status_count;
      status_a_failed <= a_status_failed;
      status_b_count <= b_status_count;
      status_b_failed <= b_status_failed;
    end
  end

  // merged stream
  logic [31:0] merged_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eq_write <= 1'b0;
      ctrl_valid <= 1'b0;
      ctrl_ok <= 1'b0;
      merge_frame_start <= 1'b0;
      merge_active <= 1'b0;
      overflow <= 1'b0;
      timeline_move <= 1'b0;
    end else begin
      eq_write <= read_3 && audio_3 && current_any && entry[SLOT_DROP_BIT];
      ctrl_valid <= read_3 && control_3;
      ctrl_ok <= current_any && current_ok;
      merge_frame_start <= read_3 && frame_start_3;
      merge_active <= on_3;
      overflow <= overflow_a || overflow_b;
      timeline_move <= timeline_resume;
    end
  end

  // the timeline is three words further on, still in the same frame
  logic merge_frame_load;
  logic merge_frame_clk;

  assign merge_frame_load = read_3 && frame_start_3;

  clock_gate u_merge_frame_gate (
    .clk(clk),
    .enable(merge_frame_load),
    .test_enable(scan_en),
    .gated_clk(merge_frame_clk)
  );

  always_ff @(posedge merge_frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      merge_frame <= 16'd0;
    end else if (merge_frame_load) begin
      merge_frame <= timeline_frame;
    end
  end

  // Only dropped slots and control words are taken downstream. The word holds in between, which
  // also keeps the data inputs of the receive mailbox still.
  logic word_used;
  logic word_clk;

  assign word_used = read_3 && (control_3 || (audio_3 && entry[SLOT_DROP_BIT]));

  clock_gate u_word_gate (
    .clk(clk),
    .enable(word_used),
    .test_enable(scan_en),
    .gated_clk(word_clk)
  );

  always_ff @(posedge word_clk) begin
    if (word_used) begin
      eq_channel <= entry[7:0];
      eq_delay <= entry[10:8];
      ctrl_index <= index_3;
      merged_word <= current_b ? b_word_3 : a_word_3;
    end
  end

  assign eq_data = merged_word;
  assign ctrl_data = merged_word;

endmodule
