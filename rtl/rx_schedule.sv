module rx_schedule
  import chiloe_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       group_last,
  output logic       solver_run,
  output logic [2:0] slot,
  output logic [3:0] phase,
  output logic       readout_load,
  output logic       output_start
);

  // cycles after the holding register is loaded
  localparam int SLOT_CYCLES = 12;
  localparam int SOLVER_SLOTS = (4 + KES_PER_RING - 1) / KES_PER_RING;
  localparam int READOUT_LOAD = 61;
  localparam int OUTPUT_START = 64;

  logic       running;
  logic [6:0] timer;
  logic       timer_clk;

  clock_gate u_timer_gate (
    .clk(clk),
    .enable(group_last || running),
    .test_enable(scan_en),
    .gated_clk(timer_clk)
  );

  always_ff @(posedge timer_clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      timer <= '0;
      slot <= '0;
      phase <= '0;
    end else if (group_last) begin
      running <= 1'b1;
      timer <= '0;
      slot <= '0;
      phase <= '0;
    end else if (running) begin
      timer <= timer + 7'd1;
      if (timer == 7'(OUTPUT_START - 1)) begin
        running <= 1'b0;
      end
      if (phase == 4'(SLOT_CYCLES - 1)) begin
        phase <= '0;
        slot <= slot + 3'd1;
      end else begin
        phase <= phase + 4'd1;
      end
    end
  end

  assign solver_run = running && (slot < 3'(SOLVER_SLOTS));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      readout_load <= 1'b0;
      output_start <= 1'b0;
    end else begin
      readout_load <= running && (timer == 7'(READOUT_LOAD - 1));
      output_start <= running && (timer == 7'(OUTPUT_START - 1));
    end
  end

endmodule
