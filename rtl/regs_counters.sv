module regs_counters (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // one clear per counter register, in address order from CORRECTED_A
  input  logic [8:0]  clear,

  input  logic        a_locked,
  input  logic        b_locked,
  input  logic        a_header_mismatch,
  input  logic        b_header_mismatch,
  input  logic        status_a_valid,
  input  logic [4:0]  status_a_count,
  input  logic [2:0]  status_a_failed,
  input  logic        status_b_valid,
  input  logic [4:0]  status_b_count,
  input  logic [2:0]  status_b_failed,
  input  logic        deskew_overflow,
  input  logic        timeline_move,
  input  logic        eq_drop,
  input  logic [8:0]  eq_drop_words,
  input  logic        local_underrun,
  input  logic [8:0]  local_underrun_words,
  input  logic        message_received,
  input  logic        message_lost,

  output logic        lock_changed,
  output logic [31:0] corrected_a,
  output logic [31:0] corrected_b,
  output logic [31:0] uncorrectable_a,
  output logic [31:0] uncorrectable_b,
  output logic [31:0] lock_changes,
  output logic [31:0] header_mismatch,
  output logic [31:0] deskew_events,
  output logic [31:0] stream_events,
  output logic [31:0] mailbox_events
);

  logic a_locked_last;
  logic b_locked_last;
  logic a_lock_edge;
  logic b_lock_edge;

  assign a_lock_edge = a_locked != a_locked_last;
  assign b_lock_edge = b_locked != b_locked_last;
  assign lock_changed = a_lock_edge || b_lock_edge;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_locked_last <= 1'b0;
      b_locked_last <= 1'b0;
    end else begin
      a_locked_last <= a_locked;
      b_locked_last <= b_locked;
    end
  end

  // The gates below also open while rst_n is low, so that a reset held from time zero, which has no
  // falling edge, still clears their flops in a two-state simulation.

  // group status from the merge
  logic status_a_clk;
  logic status_b_clk;

  clock_gate u_status_a_gate (
    .clk(clk),
    .enable(status_a_valid || clear[0] || clear[2] || !rst_n),
    .test_enable(scan_en),
    .gated_clk(status_a_clk)
  );

  always_ff @(posedge status_a_clk or negedge rst_n) begin
    if (!rst_n) begin
      corrected_a <= 32'd0;
      uncorrectable_a <= 32'd0;
    end else begin
      if (clear[0]) begin
        corrected_a <= 32'd0;
      end else if (status_a_valid) begin
        corrected_a <= corrected_a + 32'(status_a_count);
      end
      if (clear[2]) begin
        uncorrectable_a <= 32'd0;
      end else if (status_a_valid) begin
        uncorrectable_a <= uncorrectable_a + 32'(status_a_failed);
      end
    end
  end

  clock_gate u_status_b_gate (
    .clk(clk),
    .enable(status_b_valid || clear[1] || clear[3] || !rst_n),
    .test_enable(scan_en),
    .gated_clk(status_b_clk)
  );

  always_ff @(posedge status_b_clk or negedge rst_n) begin
    if (!rst_n) begin
      corrected_b <= 32'd0;
      uncorrectable_b <= 32'd0;
    end else begin
      if (clear[1]) begin
        corrected_b <= 32'd0;
      end else if (status_b_valid) begin
        corrected_b <= corrected_b + 32'(status_b_count);
      end
      if (clear[3]) begin
        uncorrectable_b <= 32'd0;
      end else if (status_b_valid) begin
        uncorrectable_b <= uncorrectable_b + 32'(status_b_failed);
      end
    end
  end

  // paired 16-bit event counters, each register on its own gate
  logic header_event;
  logic deskew_event;
  logic stream_event;
  logic mailbox_event;
  logic lock_clk;
  logic header_clk;
  logic deskew_clk;
  logic stream_clk;
  logic mailbox_clk;

  assign header_event = a_header_mismatch || b_header_mismatch;
  assign deskew_event = deskew_overflow || timeline_move;
  assign stream_event = eq_drop || local_underrun;
  assign mailbox_event = message_received || message_lost;

  clock_gate u_lock_gate (
    .clk(clk),
    .enable(lock_changed || clear[4] || !rst_n),
    .test_enable(scan_en),
    .gated_clk(lock_clk)
  );

  always_ff @(posedge lock_clk or negedge rst_n) begin
    if (!rst_n) begin
      lock_changes <= 32'd0;
    end else if (clear[4]) begin
      lock_changes <= 32'd0;
    end else if (lock_changed) begin
      lock_changes[15:0] <= lock_changes[15:0] + 16'(a_lock_edge);
      lock_changes[31:16] <= lock_changes[31:16] + 16'(b_lock_edge);
    end
  end

  clock_gate u_header_gate (
    .clk(clk),
    .enable(header_event || clear[5] || !rst_n),
    .test_enable(scan_en),
    .gated_clk(header_clk)
  );

  always_ff @(posedge header_clk or negedge rst_n) begin
    if (!rst_n) begin
      header_mismatch <= 32'd0;
    end else if (clear[5]) begin
      header_mismatch <= 32'd0;
    end else if (header_event) begin
      header_mismatch[15:0] <= header_mismatch[15:0] + 16'(a_header_mismatch);
      header_mismatch[31:16] <= header_mismatch[31:16] + 16'(b_header_mismatch);
    end
  end

  clock_gate u_deskew_gate (
    .clk(clk),
    .enable(deskew_event || clear[6] || !rst_n),
    .test_enable(scan_en),
    .gated_clk(deskew_clk)
  );

  always_ff @(posedge deskew_clk or negedge rst_n) begin
    if (!rst_n) begin
      deskew_events <= 32'd0;
    end else if (clear[6]) begin
      deskew_events <= 32'd0;
    end else if (deskew_event) begin
      deskew_events[15:0] <= deskew_events[15:0] + 16'(deskew_overflow);
      deskew_events[31:16] <= deskew_events[31:16] + 16'(timeline_move);
    end
  end

  clock_gate u_stream_gate (
    .clk(clk),
    .enable(stream_event || clear[7] || !rst_n),
    .test_enable(scan_en),
    .gated_clk(stream_clk)
  );

  always_ff @(posedge stream_clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_events <= 32'd0;
    end else if (clear[7]) begin
      stream_events <= 32'd0;
    end else begin
      if (eq_drop) begin
        stream_events[15:0] <= stream_events[15:0] + 16'(eq_drop_words);
      end
      if (local_underrun) begin
        stream_events[31:16] <= stream_events[31:16] + 16'(local_underrun_words);
      end
    end
  end

  clock_gate u_mailbox_gate (
    .clk(clk),
    .enable(mailbox_event || clear[8] || !rst_n),
    .test_enable(scan_en),
    .gated_clk(mailbox_clk)
  );

  always_ff @(posedge mailbox_clk or negedge rst_n) begin
    if (!rst_n) begin
      mailbox_events <= 32'd0;
    end else if (clear[8]) begin
      mailbox_events <= 32'd0;
    end else if (mailbox_event) begin
      mailbox_events[15:0] <= mailbox_events[15:0] + 16'(message_received);
      mailbox_events[31:16] <= mailbox_events[31:16] + 16'(message_lost);
    end
  end

endmodule
