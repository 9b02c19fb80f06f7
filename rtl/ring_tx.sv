module ring_tx
  import chiloe_pkg::*;
#(
  parameter bit OFFSET_NEGATE = 1'b0
) (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rst_n,
  input  logic        line_ready,
  input  logic        locked,
  input  logic        cor_valid,
  input  logic [11:0] cor_word,
  input  logic [15:0] cor_frame,
  input  logic [31:0] cor_data,
  input  logic [3:0]  cor_lane_fail,
  input  logic        peer_forwarding,
  input  logic        peer_frame_start,
  input  logic [15:0] peer_frame,
  output logic        forwarding,
  output logic        frame_start,
  output logic [15:0] frame,
  input  logic        offset_write,
  input  logic [11:0] offset_write_data,
  output logic [11:0] offset,
  input  logic [11:0] tx_offset,
  input  logic        table_phase,
  output logic        table_read,
  output logic [9:0]  table_address,
  input  logic [31:0] table_data,
  output logic        local_read,
  output logic [8:0]  local_address,
  input  logic [31:0] local_data,
  input  logic [7:0]  mbx_base,
  input  logic [4:0]  mbx_length,
  input  logic        mbx_armed,
  input  logic [15:0] mbx_frame,
  output logic [3:0]  mbx_index,
  input  logic [31:0] mbx_data,
  output logic        mbx_sent,
  output logic        mbx_sending,
  output logic [31:0] tx_data
);

  // The read stage, where frame_start and frame change, runs READ_LEAD cycles ahead of the
  // add-drop select and 14 ahead of the port register. The lead covers the table read (3),
  // buffering the pair, the local read (3) and capturing the word. Every frame start keeps
  // this lead, so a forwarded frame is started while the receiver is READ_LEAD words short
  // of its sync.
  localparam int READ_LEAD = 11;

  // receive stream
  logic cor_start;
  logic aligned;
  logic realign;

  assign cor_start = cor_valid && locked && line_ready && (cor_word == 12'd0);

  // The receiver's next frame is known READ_LEAD words ahead. It is used if the current one is, or
  // if the receiver loads its counter at that start, which is decided at header word 1 by the
  // same rule as in rx_output and must be kept in step with it.
  logic        header_check;
  logic        header_seen;
  logic [15:0] header_next;
  logic        header_reload;
  logic        forward_due;
  logic [15:0] forward_frame;

  assign header_check = (cor_word == 12'd1) && locked && (cor_lane_fail == 4'd0);
  assign forward_frame = header_reload ? header_next : cor_frame + 16'd1;

  // Registered a word early, which keeps the decoder's word count out of the start paths. The
  // terms hold from that word to the next, since lock changes only between groups.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      forward_due <= 1'b0;
    end else begin
      forward_due <= locked && line_ready && (cor_word == 12'(FRAME_WORDS - READ_LEAD - 1)) && (cor_valid || header_reload);
    end
  end

  logic header_clk;

  clock_gate u_header_gate (
    .clk(clk),
    .enable((cor_word == 12'd1) || !rst_n),
    .test_enable(scan_en),
    .gated_clk(header_clk)
  );

  always_ff @(posedge header_clk or negedge rst_n) begin
    if (!rst_n) begin
      header_seen <= 1'b0;
      header_next <= 16'd0;
      header_reload <= 1'b0;
    end else if (cor_word == 12'd1) begin
      header_seen <= header_check;
      header_reload <= header_check && header_seen && (cor_data[15:0] == header_next);
      if (header_check) begin
        header_next <= cor_data[15:0] + 16'd1;
      end
    end
  end

  // read stage position
  logic [7:0]  read_offset;
  logic [3:0]  read_group;
  logic [11:0] read_payload;
  logic        start_at_zero;
  logic        last_word;
  logic [7:0]  next_offset;
  logic [3:0]  next_group;
  logic [11:0] next_payload;

  assign last_word = (read_group == 4'(GROUPS - 1)) && (read_offset == 8'(GROUP_WORDS - 1));
  assign aligned = forwarding && (read_group == 4'd0) && (read_offset == 8'(READ_LEAD - 1)) && (frame == cor_frame);
  assign realign = cor_start && !aligned;

  always_comb begin
    next_offset = read_offset + 8'd1;
    next_group = read_group;
    if (read_offset == 8'(GROUP_WORDS - 1)) begin
      next_offset = 8'd0;
      next_group = read_group + 4'd1;
    end
    next_payload = read_payload;
    if (next_offset < 8'(DATA_WORDS)) begin
      next_payload = read_payload + 12'd1;
    end
  end

  // time since the peer's frame start
  logic [11:0]        peer_elapsed;
  logic [11:0]        elapsed_now;
  logic               peer_forwarding_last;
  logic               peer_steady;
  logic               steady_now;
  logic               same_frame;
  logic               later_frame;
  logic signed [13:0] measured;
  logic signed [13:0] measured_offset;
  logic               measure;

  assign elapsed_now = peer_frame_start ? 12'd0 : peer_elapsed;
  assign steady_now = peer_frame_start ? peer_forwarding_last : peer_steady;
  assign same_frame = (frame == peer_frame);
  assign later_frame = (frame == peer_frame + 16'd1);
  assign measured = same_frame ? $signed({2'b00, elapsed_now}) : $signed({2'b00, elapsed_now}) - 14'sd2400;
  assign measured_offset = OFFSET_NEGATE ? -measured : measured;
  assign measure = frame_start && start_at_zero && forwarding && peer_forwarding && steady_now && (same_frame || later_frame) && (measured_offset >= -14'sd1200) && (measured_offset <= 14'sd1199);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peer_elapsed <= 12'd0;
      peer_forwarding_last <= 1'b0;
      peer_steady <= 1'b0;
    end else begin
      if (peer_frame_start) begin
        peer_elapsed <= 12'd1;
      end else if (peer_elapsed != 12'hFFF) begin
        peer_elapsed <= peer_elapsed + 12'd1;
      end
      peer_forwarding_last <= peer_forwarding;
      peer_steady <= steady_now;
    end
  end

  // The gates below also open while rst_n is low, so that a reset held from time zero, which has no
  // falling edge, still clears their flops in a two-state simulation.
  logic offset_clk;

  clock_gate u_offset_gate (
    .clk(clk),
    .enable(offset_write || measure || !rst_n),
    .test_enable(scan_en),
    .gated_clk(offset_clk)
  );

  always_ff @(posedge offset_clk or negedge rst_n) begin
    if (!rst_n) begin
      offset <= 12'd0;
    end else if (offset_write) begin
      offset <= offset_write_data;
    end else if (measure) begin
      offset <= measured_offset[11:0];
    end
  end

  // timing taken from the peer
  logic signed [11:0] own_offset;
  logic               offset_positive;
  logic [11:0]        follow_delay;
  logic               follow_schedule;
  logic               follow_armed;
  logic               follow_pending;
  logic               peer_due;
  logic               follow_now;
  logic [15:0]        follow_target;

  assign own_offset = OFFSET_NEGATE ? -$signed(tx_offset) : $signed(tx_offset);
  assign offset_positive = (own_offset > 12'sd0);
  assign follow_delay = offset_positive ? own_offset : own_offset + 12'd2400;

  // transmitter B follows A even when A free-runs, so one timer serves both when neither ring is locked
  assign follow_schedule = peer_frame_start && !forwarding && (peer_forwarding || OFFSET_NEGATE);
  assign follow_armed = follow_schedule || follow_pending;
  assign peer_due = !forwarding && follow_armed && (elapsed_now == follow_delay - 12'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      follow_pending <= 1'b0;
    end else begin
      follow_pending <= !forwarding && follow_armed && !peer_due;
    end
  end

  // starts on timing from outside, the receiver's or the other transmitter's
  assign follow_now = forward_due || peer_due;
  assign follow_target = forward_due ? forward_frame : offset_positive ? peer_frame : peer_frame + 16'd1;

  // frame starts at the read stage
  logic        start_pulse;
  logic [15:0] start_frame;

  assign start_pulse = !realign && (follow_now || last_word);
  assign start_frame = follow_now ? follow_target : frame + 16'd1;

  // A received frame that was not announced READ_LEAD words ahead realigns the read stage that
  // many words into it, where its frame start comes only 3 cycles ahead of the port. The
  // receiver's counter rules leave no such frame, so this only guards the adds.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_offset <= 8'(GROUP_WORDS - 1);
      read_group <= 4'(GROUPS - 1);
      read_payload <= 12'(PAYLOAD_WORDS - 1);
    end else if (realign) begin
      read_offset <= 8'(READ_LEAD);
      read_group <= 4'd0;
      read_payload <= 12'(READ_LEAD);
    end else if (start_pulse) begin
      read_offset <= 8'd0;
      read_group <= 4'd0;
      read_payload <= 12'd0;
    end else begin
      read_offset <= next_offset;
      read_group <= next_group;
      read_payload <= next_payload;
    end
  end

  // frame_start also needs the cycle after a start to fall
  logic frame_clk;

  clock_gate u_frame_gate (
    .clk(clk),
    .enable(realign || start_pulse || frame_start || !rst_n),
    .test_enable(scan_en),
    .gated_clk(frame_clk)
  );

  always_ff @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame <= 16'hFFFF;
      frame_start <= 1'b0;
      start_at_zero <= 1'b0;
      forwarding <= 1'b0;
    end else if (realign) begin
      frame <= cor_frame;
      frame_start <= 1'b1;
      start_at_zero <= 1'b0;
      forwarding <= 1'b1;
    end else if (start_pulse) begin
      frame <= start_frame;
      frame_start <= 1'b1;
      start_at_zero <= 1'b1;
      forwarding <= forward_due;
    end else begin
      frame_start <= 1'b0;
    end
  end

  // read stage decode
  logic        read_data_word;
  logic        read_audio;
  logic        read_control;
  logic [11:0] read_slot;
  logic [11:0] read_control_index;
  logic        read_request;

  assign read_data_word = (read_offset < 8'(DATA_WORDS));
  assign read_audio = read_data_word && (read_payload >= 12'(AUDIO_FIRST)) && (read_payload < 12'(CONTROL_FIRST));
  assign read_control = read_data_word && (read_payload >= 12'(CONTROL_FIRST));
  assign read_slot = read_payload - 12'(AUDIO_FIRST);
  assign read_control_index = read_payload - 12'(CONTROL_FIRST);

  // A table word holds an even slot and the next one, which is never across a parity gap.
  // The read goes out in the phase-0 cycle of the two, so it is issued with phase 1.
  assign read_request = line_ready && read_audio && !table_phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_read <= 1'b0;
      table_address <= 10'd0;
    end else begin
      table_read <= read_request;
      table_address <= read_slot[10:1];
    end
  end

  // mailbox window at the read stage
  logic [4:0] window_length;
  logic [7:0] window_position;
  logic       armed_frame;
  logic       read_window;
  logic       read_first;
  logic       read_last;
  logic       read_sent;

  assign window_length = (mbx_length > 5'd16) ? 5'd16 : mbx_length;
  assign window_position = read_control_index[7:0] - mbx_base;
  assign armed_frame = mbx_armed && (frame == mbx_frame);
  assign read_window = armed_frame && read_control && (read_control_index[7:0] >= mbx_base) && (window_position < {3'b000, window_length});
  assign read_first = read_window && (window_position == 8'd0);
  assign read_last = read_window && ((window_position == {3'b000, window_length} - 8'd1) || (read_control_index[7:0] == 8'd255));
  assign read_sent = (window_length == 5'd0) ? (armed_frame && read_control && (read_control_index[7:0] == 8'd255)) : read_last;

  // flags carried from the read stage, indexed by lead
  logic [10:5] audio_lead;
  logic [10:5] odd_lead;
  logic [10:5] half_lead;
  logic [9:6]  request_lead;
  logic [10:0] window_lead;
  logic [10:1] first_lead;
  logic [10:0] sent_lead;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      audio_lead <= '0;
      odd_lead <= '0;
      half_lead <= '0;
      request_lead <= '0;
    end else begin
      audio_lead <= {read_audio, audio_lead[10:6]};
      odd_lead <= {read_slot[0], odd_lead[10:6]};
      half_lead <= {frame[0], half_lead[10:6]};
      request_lead <= {table_read, request_lead[9:7]};
    end
  end

  // The mailbox flags shift only while one of them is set, and mbx_index loads only under window_lead[2].
  logic window_shift;
  logic window_clk;

  assign window_shift = read_window || read_sent || (|window_lead) || (|first_lead) || (|sent_lead);

  clock_gate u_window_gate (
    .clk(clk),
    .enable(window_shift || !rst_n),
    .test_enable(scan_en),
    .gated_clk(window_clk)
  );

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      window_lead <= '0;
      first_lead <= '0;
      sent_lead <= '0;
      mbx_index <= 4'd0;
    end else begin
      window_lead <= {read_window, window_lead[10:1]};
      first_lead <= {read_first, first_lead[10:2]};
      sent_lead <= {read_sent, sent_lead[10:1]};
      if (window_lead[2]) begin
        mbx_index <= first_lead[2] ? 4'd0 : mbx_index + 4'd1;
      end
    end
  end

  // slot entry and local read
  logic [1:0]      pair_add;
  logic [1:0][7:0] pair_channel;
  logic            entry_add;
  logic [7:0]      entry_channel;
  logic            add_now;
  logic [3:0]      add_lead;

  assign entry_add = odd_lead[5] ? pair_add[1] : pair_add[0];
  assign entry_channel = odd_lead[5] ? pair_channel[1] : pair_channel[0];
  assign add_now = audio_lead[5] && entry_add;

  logic pair_load;
  logic pair_clk;

  assign pair_load = audio_lead[6] && !odd_lead[6];

  clock_gate u_pair_gate (
    .clk(clk),
    .enable(pair_load || !rst_n),
    .test_enable(scan_en),
    .gated_clk(pair_clk)
  );

  always_ff @(posedge pair_clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_add <= 2'b00;
      pair_channel <= '0;
    end else if (pair_load) begin
      pair_add <= (request_lead[6] || request_lead[7]) ? {table_data[16 + SLOT_ADD_BIT], table_data[SLOT_ADD_BIT]} : 2'b00;
      pair_channel <= {table_data[23:16], table_data[7:0]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      local_read <= 1'b0;
      local_address <= 9'd0;
      add_lead <= '0;
    end else begin
      local_read <= add_now;
      local_address <= {half_lead[5], entry_channel};
      add_lead <= {local_read, add_lead[3:1]};
    end
  end

  // local or mailbox word captured for the select stage
  logic [31:0] insert_word;

  // The select stage takes insert_word only in the cycle after add_lead[1] or window_lead[1], so it loads
  // only then and holds a stale word in between.
  logic insert_load;
  logic insert_clk;

  assign insert_load = add_lead[1] || window_lead[1];

  clock_gate u_insert_gate (
    .clk(clk),
    .enable(insert_load || !rst_n),
    .test_enable(scan_en),
    .gated_clk(insert_clk)
  );

  always_ff @(posedge insert_clk or negedge rst_n) begin
    if (!rst_n) begin
      insert_word <= '0;
    end else if (insert_load) begin
      insert_word <= window_lead[1] ? {mbx_data[31] || first_lead[1], mbx_data[30:0]} : local_data;
    end
  end

  // input register
  logic        in_valid;
  logic [31:0] in_data;
  logic [3:0]  in_fail;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_data <= '0;
      in_fail <= 4'd0;
    end else begin
      in_valid <= cor_valid && locked;
      in_data <= cor_data;
      in_fail <= cor_lane_fail;
    end
  end

  // select stage position, READ_LEAD words behind the read stage
  logic [READ_LEAD-1:0] start_delay;
  logic [7:0]           select_offset;
  logic [3:0]           select_group;
  logic                 select_forwarding;

  logic start_delay_clk;

  clock_gate u_start_delay_gate (
    .clk(clk),
    .enable(realign || start_pulse || (|start_delay) || !rst_n),
    .test_enable(scan_en),
    .gated_clk(start_delay_clk)
  );

  always_ff @(posedge start_delay_clk or negedge rst_n) begin
    if (!rst_n) begin
      start_delay <= '0;
    end else if (realign) begin
      start_delay <= '0;
    end else begin
      start_delay <= {start_delay[READ_LEAD-2:0], start_pulse};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_offset <= 8'(GROUP_WORDS - 1 - READ_LEAD);
      select_group <= 4'(GROUPS - 1);
      select_forwarding <= 1'b0;
    end else begin
      if (cor_start || start_delay[READ_LEAD-1]) begin
        select_offset <= 8'd0;
        select_group <= 4'd0;
      end else if (select_offset == 8'(GROUP_WORDS - 1)) begin
        select_offset <= 8'd0;
        select_group <= (select_group == 4'(GROUPS - 1)) ? 4'd0 : select_group + 4'd1;
      end else begin
        select_offset <= select_offset + 8'd1;
      end
      select_forwarding <= cor_start || (select_forwarding && cor_valid && locked);
    end
  end

  // add-drop select
  logic        sync_position;
  logic        header_position;
  logic        payload_area;
  logic        forward_word;
  logic [31:0] select_word;

  assign sync_position = (select_group == 4'd0) && (select_offset == 8'd0);
  assign header_position = (select_group == 4'd0) && (select_offset == 8'(HEADER_FIRST));
  assign payload_area = (select_group != 4'd0) || (select_offset >= 8'(AUDIO_FIRST));
  assign forward_word = select_forwarding && in_valid;

  // Flags left in flight by a realign land on header words and are ignored there.
  // The idle header takes the read-stage counter, which is READ_LEAD words into the same frame.
  always_comb begin
    if ((add_lead[0] || window_lead[0]) && payload_area) begin
      select_word = insert_word;
    end else if (forward_word) begin
      select_word = in_data;
    end else if (sync_position) begin
      select_word = SYNC_WORD;
    end else if (header_position) begin
      select_word = {15'd0, 1'b1, frame};
    end else begin
      select_word = 32'd0;
    end
  end

  // A message counts as sent only once the codeword group that holds its last window word has left
  // whole, because the next node takes no word from a group cut short of its parity. A frame start
  // before the group's last parity word therefore leaves the message unsent.
  logic mbx_window_end;
  logic mbx_group_open;
  logic mbx_sent_next;
  logic mbx_done;
  logic select_group_end;
  logic select_cut;

  assign mbx_window_end = mbx_armed && !mbx_done && sent_lead[0] && payload_area;
  assign select_group_end = (select_offset == 8'(GROUP_WORDS - 1));
  assign select_cut = cor_start || start_delay[READ_LEAD-1];
  assign mbx_sent_next = mbx_armed && mbx_group_open && select_group_end;

  // The next frame starts at the read stage while the last group is still on its way to the port,
  // so the mailbox judges the counter only once this window has left or been cut.
  assign mbx_sending = (|sent_lead) || mbx_group_open;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mbx_sent <= 1'b0;
      mbx_done <= 1'b0;
      mbx_group_open <= 1'b0;
    end else begin
      mbx_sent <= mbx_sent_next;
      mbx_done <= mbx_armed && (mbx_done || mbx_sent_next);
      mbx_group_open <= mbx_armed && !select_group_end && !select_cut && (mbx_group_open || mbx_window_end);
    end
  end

  logic [31:0] stage_word;
  logic        stage_first;
  logic        stage_parity;
  logic [2:0]  stage_index;
  logic [3:0]  stage_poison;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_word <= '0;
      stage_first <= 1'b0;
      stage_parity <= 1'b0;
      stage_index <= 3'd0;
      stage_poison <= 4'd0;
    end else begin
      stage_word <= select_word;
      stage_first <= (select_offset == 8'd0);
      stage_parity <= (select_offset >= 8'(DATA_WORDS));
      stage_index <= select_offset[2:0];
      stage_poison <= forward_word ? in_fail : 4'd0;
    end
  end

  // encoder and port register
  logic [31:0] encoded_word;
  logic [31:0] tx_port_q;

  tx_encoder u_encoder (
    .clk(clk),
    .rst_n(rst_n),
    .data(stage_word),
    .first(stage_first),
    .parity(stage_parity),
    .index(stage_index),
    .poison(stage_poison),
    .word(encoded_word)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_port_q <= '0;
    end else begin
      tx_port_q <= encoded_word;
    end
  end

  assign tx_data = tx_port_q;

endmodule
