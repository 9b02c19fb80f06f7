module regs_counters (
  input  logic        clk,
  input  logic        rst_n,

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

  // group status from the merge
  always_ff @(posedge clk or negedge rst_n) begin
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

  always_ff @(posedge clk or negedge rst_n) begin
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

  // paired 16-bit event counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lock_changes <= 32'd0;
      header_mismatch <= 32'd0;
    end else begin
      if (clear[4]) begin
        lock_changes <= 32'd0;
      end else begin
        lock_changes[15:0] <= lock_changes[15:0] + 16'(a_lock_edge);
        lock_changes[31:16] <= lock_changes[31:16] + 16'(b_lock_edge);
      end
      if (clear[5]) begin
        header_mismatch <= 32'd0;
      end else begin
        header_mismatch[15:0] <= header_mismatch[15:0] + 16'(a_header_mismatch);
        header_mismatch[31:16] <= header_mismatch[31:16] + 16'(b_header_mismatch);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      deskew_events <= 32'd0;
      stream_events <= 32'd0;
      mailbox_events <= 32'd0;
    end else begin
      if (clear[6]) begin
        deskew_events <= 32'd0;
      end else begin
        deskew_events[15:0] <= deskew_events[15:0] + 16'(deskew_overflow);
        deskew_events[31:16] <= deskew_events[31:16] + 16'(timeline_move);
      end
      if (clear[7]) begin
        stream_events <= 32'd0;
      end else begin
        if (eq_drop) begin
          stream_events[15:0] <= stream_events[15:0] + 16'(eq_drop_words);
        end
        if (local_underrun) begin
          stream_events[31:16] <= stream_events[31:16] + 16'(local_underrun_words);
        end
      end
      if (clear[8]) begin
        mailbox_events <= 32'd0;
      end else begin
        mailbox_events[15:0] <= mailbox_events[15:0] + 16'(message_received);
        mailbox_events[31:16] <= mailbox_events[31:16] + 16'(message_lost);
      end
    end
  end

endmodule
