module equalizer_queue_check #(
  parameter bit RESET_MUTANT = 1'b0
) (
  input logic        rst_line_n,
  input logic        line_ready,
  input logic        sweep_active,
  input logic [8:0]  sweep_address,
  input logic        write,
  input logic [7:0]  write_channel,
  input logic [2:0]  write_delay,
  input logic [31:0] write_data,
  input logic        merge_active,
  input logic        merge_frame_start,
  input logic [2:0]  merge_frame,
  input logic        loc_out_ready
);

  logic        real_valid;
  logic [7:0]  real_channel;
  logic [31:0] real_data;
  logic        real_drop;
  logic [8:0]  real_drop_words;
  logic        mutant_valid;
  logic [7:0]  mutant_channel;
  logic [31:0] mutant_data;
  logic        mutant_drop;
  logic [8:0]  mutant_drop_words;
  logic        clk;
  logic        rst_n;

  clock_source u_clock (
    .clk(clk)
  );

  // the line reset of the top, asserted at any time and released at a clock edge
  reset_sync u_reset_sync (
    .clk(clk),
    .rst_n(rst_line_n),
    .scan_mode(1'b0),
    .rst_sync_n(rst_n)
  );

  equalizer u_real (
    .clk(clk),
    .scan_en(1'b0),
    .rst_n(rst_n),
    .line_ready(line_ready),
    .sweep_active(sweep_active),
    .sweep_address(sweep_address),
    .write(write),
    .write_channel(write_channel),
    .write_delay(write_delay),
    .write_data(write_data),
    .merge_active(merge_active),
    .merge_frame_start(merge_frame_start),
    .merge_frame(merge_frame),
    .loc_out_valid(real_valid),
    .loc_out_ready(loc_out_ready),
    .loc_out_channel(real_channel),
    .loc_out_data(real_data),
    .drop(real_drop),
    .drop_words(real_drop_words)
  );

  equalizer_mutant u_mutant (
    .clk(clk),
    .scan_en(1'b0),
    .rst_n(rst_n),
    .line_ready(line_ready),
    .sweep_active(sweep_active),
    .sweep_address(sweep_address),
    .write(write),
    .write_channel(write_channel),
    .write_delay(write_delay),
    .write_data(write_data),
    .merge_active(merge_active),
    .merge_frame_start(merge_frame_start),
    .merge_frame(merge_frame),
    .loc_out_valid(mutant_valid),
    .loc_out_ready(loc_out_ready),
    .loc_out_channel(mutant_channel),
    .loc_out_data(mutant_data),
    .drop(mutant_drop),
    .drop_words(mutant_drop_words)
  );

  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  // The merged word, the queue words and the offered word have no reset, so both copies power up with the same
  // values in them. Every flop with a reset starts free.
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      assume (u_mutant.bank_read_data[bank] == u_real.bank_read_data[bank]);
    end

    if (first) begin
      assume (!rst_line_n);
      assume (u_mutant.in_channel == u_real.in_channel);
      assume (u_mutant.in_delay == u_real.in_delay);
      assume (u_mutant.in_data == u_real.in_data);
      assume (mutant_data == real_data);
      for (int bank = 0; bank < 4; bank++) begin
        for (int entry = 0; entry < 8; entry++) begin
          assume (u_mutant.queue_word[bank][entry] == u_real.queue_word[bank][entry]);
        end
      end
    end
  end

  // ports
  always_comb begin
    assert (mutant_valid == real_valid);
    assert (mutant_channel == real_channel);
    if (!RESET_MUTANT || real_valid) assert (mutant_data == real_data);
    assert (mutant_drop == real_drop);
    assert (mutant_drop_words == real_drop_words);
  end

  // The read data is shared, which holds only while both copies drive their banks alike.
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      assert (u_mutant.bank_enable[bank] == u_real.bank_enable[bank]);
      assert (u_mutant.bank_write[bank] == u_real.bank_write[bank]);
      assert (u_mutant.bank_address[bank] == u_real.bank_address[bank]);
      assert (u_mutant.bank_data[bank] == u_real.bank_data[bank]);
    end
  end

  // auxiliary invariants: control equal, queue words equal where a stream reads them
  logic [2:0] offset [4][8];

  always_comb begin
    assert (u_mutant.in_write == u_real.in_write && u_mutant.in_active == u_real.in_active);
    assert (u_mutant.in_start == u_real.in_start && u_mutant.in_frame == u_real.in_frame);
    assert (u_mutant.in_channel == u_real.in_channel && u_mutant.in_delay == u_real.in_delay);
    assert (u_mutant.in_data == u_real.in_data);
    assert (u_mutant.since_start == u_real.since_start);
    assert (u_mutant.clearing == u_real.clearing && u_mutant.clear_count == u_real.clear_count);
    assert (u_mutant.reader_run == u_real.reader_run && u_mutant.reader_empty == u_real.reader_empty);
    assert (u_mutant.reader_slot == u_real.reader_slot);
    assert (u_mutant.clean_active == u_real.clean_active && u_mutant.clean_slot == u_real.clean_slot);
    assert (u_mutant.clean_channel == u_real.clean_channel);
    assert (u_mutant.loc_out_valid == u_real.loc_out_valid && u_mutant.load_channel == u_real.load_channel);

    for (int bank = 0; bank < 4; bank++) begin
      assert (u_mutant.read_index[bank] == u_real.read_index[bank]);
      assert (u_mutant.queue_count[bank] == u_real.queue_count[bank]);
      assert (u_mutant.queue_head[bank] == u_real.queue_head[bank]);
      assert (u_mutant.queue_tail[bank] == u_real.queue_tail[bank]);
      assert (u_mutant.issued_1[bank] == u_real.issued_1[bank]);
      if (!RESET_MUTANT || rst_n) assert (u_mutant.issued_2[bank] == u_real.issued_2[bank]);
      assert (5'(u_real.queue_count[bank]) + 5'(u_real.issued_1[bank]) + 5'(u_real.issued_2[bank]) <= 5'd8);
      assert (u_real.queue_tail[bank] == u_real.queue_head[bank] + u_real.queue_count[bank][2:0]);

      for (int entry = 0; entry < 8; entry++) begin
        offset[bank][entry] = 3'(entry) - u_real.queue_head[bank];
        if (!u_real.reader_empty && 4'(offset[bank][entry]) < u_real.queue_count[bank]) begin
          assert (u_mutant.queue_word[bank][entry] == u_real.queue_word[bank][entry]);
        end
      end
    end
  end

  // the mutant's queue words part from the real ones, and for the reset mutant its offered word too
  logic words_apart;

  always_comb begin
    words_apart = 1'b0;
    for (int bank = 0; bank < 4; bank++) begin
      for (int entry = 0; entry < 8; entry++) begin
        if (u_mutant.queue_word[bank][entry] != u_real.queue_word[bank][entry]) words_apart = 1'b1;
      end
    end
    cover (words_apart && rst_n);
    if (RESET_MUTANT) cover (rst_n && mutant_data != real_data);
  end

endmodule
