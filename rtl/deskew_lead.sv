module deskew_lead
  import chiloe_pkg::*;
(
  input  logic               clk,
  input  logic               scan_en,
  input  logic               rst_n,
  input  logic               sample,
  input  logic [15:0]        ahead_frame,
  input  logic [11:0]        ahead_payload,
  input  logic [2:0]         ahead_parity,
  input  logic [15:0]        behind_frame,
  input  logic [11:0]        behind_payload,
  output logic               done,
  output logic signed [13:0] lead
);

  // anything more than one frame apart is far outside the buffer
  localparam logic signed [13:0] FAR = 14'sd8191;
  localparam logic signed [13:0] FRAME = 14'(PAYLOAD_WORDS);

  logic               pending;
  logic [15:0]        frame_difference;
  logic               frame_same;
  logic               frame_next;
  logic               frame_previous;
  logic               frame_behind;
  logic signed [12:0] payload_difference;
  logic signed [13:0] payload_wide;

  assign frame_difference = ahead_frame - behind_frame;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      done <= 1'b0;
    end else begin
      pending <= sample;
      done <= pending;
    end
  end

  // difference and lead, loaded once a group
  logic measure_clk;

  clock_gate u_measure_gate (
    .clk(clk),
    .enable(sample || pending),
    .test_enable(scan_en),
    .gated_clk(measure_clk)
  );

  always_ff @(posedge measure_clk) begin
    if (sample) begin
      frame_same <= (frame_difference == 16'd0);
      frame_next <= (frame_difference == 16'd1);
      frame_previous <= (frame_difference == 16'hFFFF);
      frame_behind <= frame_difference[15];
      payload_difference <= 13'(ahead_payload) - 13'(behind_payload) - 13'(ahead_parity);
    end
  end

  assign payload_wide = {payload_difference[12], payload_difference};

  always_ff @(posedge measure_clk) begin
    if (pending) begin
      if (frame_same) begin
        lead <= payload_wide;
      end else if (frame_next) begin
        lead <= payload_wide + FRAME;
      end else if (frame_previous) begin
        lead <= payload_wide - FRAME;
      end else if (frame_behind) begin
        lead <= -FAR;
      end else begin
        lead <= FAR;
      end
    end
  end

endmodule
