module equalizer
  import chiloe_pkg::*;
(
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rst_n,
  input  logic        line_ready,
  input  logic        sweep_active,
  input  logic [8:0]  sweep_address,
  input  logic        write,
  input  logic [7:0]  write_channel,
  input  logic [2:0]  write_delay,
  input  logic [31:0] write_data,
  input  logic        merge_active,
  input  logic        merge_frame_start,
  input  logic [2:0]  merge_frame,
  output logic        loc_out_valid,
  input  logic        loc_out_ready,
  output logic [7:0]  loc_out_channel,
  output logic [31:0] loc_out_data,
  output logic        drop,
  output logic [8:0]  drop_words
);

  localparam int CHANNELS = 256;

  // The reader changes frame slot at the first control word of the merge frame, not at word 0.
  // No dropped slot is written between there and audio slot 0 of the next frame (288 cycles), so the
  // cleanup zeroes the whole old slot before a delay-6 write of the next frame reuses it, and the stream
  // reads the new slot alongside it from the other banks, whatever the slot table.
  localparam int SWITCH_CYCLE = CONTROL_FIRST + (CONTROL_FIRST / DATA_WORDS) * (GROUP_WORDS - DATA_WORDS);

  // merged words, registered at the block edge
  logic        in_write;
  logic [7:0]  in_channel;
  logic [2:0]  in_delay;
  logic [31:0] in_data;
  logic        in_active;
  logic        in_start;
  logic [2:0]  in_frame;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_write <= 1'b0;
      in_active <= 1'b0;
      in_start <= 1'b0;
      in_frame <= 3'd0;
    end else begin
      in_write <= write;
      in_active <= merge_active;
      in_start <= merge_frame_start;
      in_frame <= merge_frame;
    end
  end

  // merged word, read only with in_write
  logic in_clk;

  clock_gate u_in_gate (
    .clk(clk),
    .enable(write),
    .test_enable(scan_en),
    .gated_clk(in_clk)
  );

  always_ff @(posedge in_clk) begin
    if (write) begin
      in_channel <= write_channel;
      in_delay <= write_delay;
      in_data <= write_data;
    end
  end

  // target slot, a delay of 7 is taken as 6
  logic [2:0] write_slot;

  assign write_slot = in_frame + 3'd1 + ((in_delay == 3'd7) ? 3'd6 : in_delay);

  // frame slot being streamed
  logic        reader_run;
  logic        reader_empty;
  logic [2:0]  reader_slot;
  logic [8:0]  load_channel;
  logic [11:0] since_start;
  logic        begin_now;
  logic        switch_now;
  logic        stop_now;
  logic        flush;

  assign begin_now = in_start && in_active && !reader_run && line_ready;
  assign switch_now = reader_run && in_active && (since_start == 12'(SWITCH_CYCLE));
  assign stop_now = reader_run && !in_active;
  assign flush = switch_now || stop_now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since_start <= 12'd0;
    end else if (!in_active) begin
      since_start <= 12'd0;
    end else if (in_start) begin
      since_start <= 12'd1;
    end else if (since_start == 12'(SWITCH_CYCLE)) begin
      since_start <= 12'd0;
    end else if (since_start != 12'd0) begin
      since_start <= since_start + 12'd1;
    end
  end

  // clear after reset and whenever the merge stops
  logic       clearing;
  logic [8:0] clear_count;
  logic       clear_now;
  logic [8:0] clear_address;

  assign clear_now = sweep_active || clearing;
  assign clear_address = sweep_active ? sweep_address : clear_count;

  logic clear_clk;

  clock_gate u_clear_gate (
    .clk(clk),
    .enable(stop_now || clearing),
    .test_enable(scan_en),
    .gated_clk(clear_clk)
  );

  always_ff @(posedge clear_clk or negedge rst_n) begin
    if (!rst_n) begin
      clearing <= 1'b0;
      clear_count <= 9'd0;
    end else if (stop_now) begin
      clearing <= 1'b1;
      clear_count <= 9'd0;
    end else if (clearing) begin
      clear_count <= clear_count + 9'd1;
      if (clear_count == 9'(SWEEP_CYCLES - 1)) begin
        clearing <= 1'b0;
      end
    end
  end

  // bank requests, merged words before the cleanup and the cleanup before the reader
  localparam int QUEUE_WORDS = 8;

  logic       clean_active;
  logic [2:0] clean_slot;
  logic [7:0] clean_channel;
  logic       clean_go;
  logic       read_want;
  logic       load;

  assign clean_go = clean_active && !clear_now && !(in_write && (in_channel[1:0] == clean_channel[1:0]));
  assign read_want = reader_run && in_active && !clear_now && !switch_now;

  // Every bank reads its own channels in order, whenever the merge and the cleanup leave it free, into a
  // queue of eight words. Each bank is free in the eight parity cycles of every group, so each group's end
  // refills every queue, and the stream can then send 32 channels before it waits on a crowded bank.
  logic [6:0] read_index [4];
  logic [3:0] queue_count [4];
  logic [2:0] queue_head [4];
  logic [2:0] queue_tail [4];
  logic       issued_1 [4];
  logic       issued_2 [4];
  logic       read_go [4];
  logic       head_ready [4];
  logic       pop [4];
  logic       push [4];
  logic [31:0] queue_word [4][QUEUE_WORDS];
  logic [31:0] head_word [4];

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      read_go[bank] = read_want && !read_index[bank][6]
                      && (5'(queue_count[bank]) + 5'(issued_1[bank]) + 5'(issued_2[bank]) < 5'(QUEUE_WORDS))
                      && (reader_empty || (!(in_write && (in_channel[1:0] == 2'(bank)))
                                           && !(clean_go && (clean_channel[1:0] == 2'(bank)))));
      head_ready[bank] = (queue_count[bank] != 4'd0) || issued_2[bank];
      pop[bank] = load && (load_channel[1:0] == 2'(bank));
      push[bank] = issued_2[bank] && !(pop[bank] && (queue_count[bank] == 4'd0));
    end
  end

  assign load = !load_channel[8] && head_ready[load_channel[1:0]] && (!loc_out_valid || loc_out_ready) && !flush;

  // Channel c of every frame slot lies in bank c mod 4 at {slot, c / 4}, so a slot spreads over all
  // four banks. A write then holds up only the channels of its own bank.
  logic        bank_enable [4];
  logic        bank_write [4];
  logic [8:0]  bank_address [4];
  logic [31:0] bank_data [4];
  logic [31:0] bank_read_data [4];

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_enable[bank] = 1'b0;
      bank_write[bank] = 1'b1;
      bank_address[bank] = {reader_slot, read_index[bank][5:0]};
      bank_data[bank] = 32'd0;
      if (clear_now) begin
        bank_enable[bank] = 1'b1;
        bank_address[bank] = clear_address;
      end else if (in_write && (in_channel[1:0] == 2'(bank))) begin
        bank_enable[bank] = 1'b1;
        bank_address[bank] = {write_slot, in_channel[7:2]};
        bank_data[bank] = in_data;
      end else if (clean_go && (clean_channel[1:0] == 2'(bank))) begin
        bank_enable[bank] = 1'b1;
        bank_address[bank] = {clean_slot, clean_channel[7:2]};
      end else if (read_go[bank] && !reader_empty) begin
        bank_enable[bank] = 1'b1;
        bank_write[bank] = 1'b0;
      end
    end
  end

  sram_1p u_bank_0 (
    .clk(clk),
    .scan_en(scan_en),
    .enable(bank_enable[0]),
    .write(bank_write[0]),
    .address(bank_address[0]),
    .write_data(bank_data[0]),
    .read_data(bank_read_data[0])
  );

  sram_1p u_bank_1 (
    .clk(clk),
    .scan_en(scan_en),
    .enable(bank_enable[1]),
    .write(bank_write[1]),
    .address(bank_address[1]),
    .write_data(bank_data[1]),
    .read_data(bank_read_data[1])
  );

  sram_1p u_bank_2 (
    .clk(clk),
    .scan_en(scan_en),
    .enable(bank_enable[2]),
    .write(bank_write[2]),
    .address(bank_address[2]),
    .write_data(bank_data[2]),
    .read_data(bank_read_data[2])
  );

  sram_1p u_bank_3 (
    .clk(clk),
    .scan_en(scan_en),
    .enable(bank_enable[3]),
    .write(bank_write[3]),
    .address(bank_address[3]),
    .write_data(bank_data[3]),
    .read_data(bank_read_data[3])
  );

  // reader and cleanup of the slot streamed last
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reader_run <= 1'b0;
      reader_empty <= 1'b0;
      reader_slot <= 3'd0;
      clean_active <= 1'b0;
    end else begin
      // The first slot after a start has not been written since the memory was cleared, and the writes
      // of its frame may crowd a bank from audio slot 0 on, so it is sent as zeros without a read.
      if (begin_now) begin
        reader_run <= 1'b1;
        reader_empty <= 1'b1;
        reader_slot <= in_frame;
      end else if (stop_now) begin
        reader_run <= 1'b0;
      end else if (switch_now) begin
        reader_empty <= 1'b0;
        reader_slot <= in_frame + 3'd1;
      end

      if (stop_now) begin
        clean_active <= 1'b0;
      end else if (switch_now) begin
        clean_active <= 1'b1;
      end else if (clean_go && (clean_channel == 8'd0)) begin
        clean_active <= 1'b0;
      end
    end
  end

  // per-bank read order and queue
  for (genvar bank = 0; bank < 4; bank++) begin : g_queue
    logic [6:0] index;
    logic [3:0] count;
    logic [2:0] head;
    logic [2:0] tail;
    logic       issued_last;
    logic       issued_before;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        index <= 7'd0;
        count <= 4'd0;
        head <= 3'd0;
        tail <= 3'd0;
        issued_last <= 1'b0;
        issued_before <= 1'b0;
      end else if (begin_now || flush) begin
        index <= 7'd0;
        count <= 4'd0;
        head <= 3'd0;
        tail <= 3'd0;
        issued_last <= 1'b0;
        issued_before <= 1'b0;
      end else begin
        if (read_go[bank]) begin
          index <= index + 7'd1;
        end
        issued_last <= read_go[bank];
        issued_before <= issued_last;
        count <= count + 4'(push[bank]) - 4'(pop[bank] && (count != 4'd0));
        if (push[bank]) begin
          tail <= tail + 3'd1;
        end
        if (pop[bank] && (count != 4'd0)) begin
          head <= head + 3'd1;
        end
      end
    end

    assign read_index[bank] = index;
    assign queue_count[bank] = count;
    assign queue_head[bank] = head;
    assign queue_tail[bank] = tail;
    assign issued_1[bank] = issued_last;
    assign issued_2[bank] = issued_before;

    // The zeros of an empty slot take the queue's count and timing but leave its words alone.
    for (genvar entry = 0; entry < QUEUE_WORDS; entry++) begin : g_entry
      logic entry_clk;

      clock_gate u_entry_gate (
        .clk(clk),
        .enable(push[bank] && !reader_empty && (queue_tail[bank] == 3'(entry))),
        .test_enable(scan_en),
        .gated_clk(entry_clk)
      );

      logic [31:0] word;

      always_ff @(posedge entry_clk) begin
        word <= bank_read_data[bank];
      end

      assign queue_word[bank][entry] = word;
    end

    assign head_word[bank] = (queue_count[bank] != 4'd0) ? queue_word[bank][queue_head[bank]] : bank_read_data[bank];
  end

  // The cleanup takes its bank ahead of the stream's reads, so it ends within the write-free cycles.
  logic clean_clk;

  clock_gate u_clean_gate (
    .clk(clk),
    .enable(switch_now || clean_go),
    .test_enable(scan_en),
    .gated_clk(clean_clk)
  );

  always_ff @(posedge clean_clk or negedge rst_n) begin
    if (!rst_n) begin
      clean_slot <= 3'd0;
      clean_channel <= 8'd0;
    end else if (switch_now) begin
      clean_slot <= reader_slot;
      clean_channel <= 8'(CHANNELS - 1);
    end else if (clean_go && !stop_now) begin
      clean_channel <= clean_channel - 8'd1;
    end
  end

  // output port, an offered word holds until it is taken
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loc_out_valid <= 1'b0;
      load_channel <= 9'd0;
    end else begin
      if (load) begin
        loc_out_valid <= 1'b1;
      end else if (loc_out_ready || !line_ready) begin
        loc_out_valid <= 1'b0;
      end

      if (begin_now || switch_now) begin
        load_channel <= 9'd0;
      end else if (load) begin
        load_channel <= load_channel + 9'd1;
      end
    end
  end

  // offered word
  logic out_clk;

  clock_gate u_out_gate (
    .clk(clk),
    .enable(load),
    .test_enable(scan_en),
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk or negedge rst_n) begin
    if (!rst_n) begin
      loc_out_channel <= 8'd0;
    end else if (load) begin
      loc_out_channel <= load_channel[7:0];
    end
  end

  always_ff @(posedge out_clk) begin
    if (load) begin
      loc_out_data <= reader_empty ? 32'd0 : head_word[load_channel[1:0]];
    end
  end

  // words of the old frame not sent
  logic drop_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop <= 1'b0;
    end else begin
      drop <= switch_now && (load_channel != 9'(CHANNELS));
    end
  end

  clock_gate u_drop_gate (
    .clk(clk),
    .enable(switch_now),
    .test_enable(scan_en),
    .gated_clk(drop_clk)
  );

  always_ff @(posedge drop_clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_words <= 9'd0;
    end else if (switch_now) begin
      drop_words <= 9'(CHANNELS) - load_channel;
    end
  end

endmodule
