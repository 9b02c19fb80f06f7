module apb_slave (
  input  logic        pclk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [12:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        apb_irq,

  // handshake with the line domain
  output logic        apb_alive,
  output logic        request,
  output logic [10:0] hold_address,
  output logic        hold_write,
  output logic [31:0] hold_data,
  input  logic        acknowledge,
  input  logic [31:0] line_read_data,
  input  logic        line_alive,
  input  logic        line_irq
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT_FREE,
    WAIT_ACK,
    SETTLE
  } state_t;

  state_t     state;
  logic [1:0] settle_count;
  logic       line_known;

  logic transfer_done;
  assign transfer_done = apb_psel && apb_penable && apb_pready;

  // line_alive is valid two cycles after reset, once its synchronizer has filled
  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      apb_alive <= 1'b0;
      line_known <= 1'b0;
    end else begin
      apb_alive <= 1'b1;
      line_known <= apb_alive;
    end
  end

  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      apb_irq <= 1'b0;
    end else begin
      apb_irq <= line_irq;
    end
  end

  // an access is taken from its setup phase, or from its access phase when the
  // setup phase fell into the last cycles of reset
  logic take;
  logic hold_clk;

  assign take = (state == IDLE) && apb_psel && !transfer_done && line_known;

  clock_gate u_hold_gate (
    .clk(pclk),
    .enable(take),
    .test_enable(scan_en),
    .gated_clk(hold_clk)
  );

  // The hold registers are left without a reset, because clk_line may still take them for up to
  // two of its edges after presetn asserts, while the old request is in its synchronizer.
  always_ff @(posedge hold_clk) begin
    if (take) begin
      hold_address <= apb_paddr[12:2];
      hold_write <= apb_pwrite;
      hold_data <= apb_pwdata;
    end
  end

  // The gates below also open while rst_n is low, so that a reset held from time zero, which has no
  // falling edge, still clears their flops in a two-state simulation.

  // read data, zero on every error reply
  logic reply_load;
  logic reply_clk;

  always_comb begin
    case (state)
      IDLE: reply_load = take && !line_alive;
      WAIT_FREE: reply_load = !line_alive;
      WAIT_ACK: reply_load = !line_alive || acknowledge;
      SETTLE: reply_load = !acknowledge;
      default: reply_load = 1'b0;
    endcase
  end

  clock_gate u_reply_gate (
    .clk(pclk),
    .enable(reply_load || !rst_n),
    .test_enable(scan_en),
    .gated_clk(reply_clk)
  );

  always_ff @(posedge reply_clk or negedge rst_n) begin
    if (!rst_n) begin
      apb_prdata <= 32'd0;
    end else if (reply_load) begin
      apb_prdata <= ((state == WAIT_ACK) && line_alive) ? line_read_data : 32'd0;
    end
  end

  // access sequence
  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      settle_count <= 2'd0;
      request <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      case (state)
        IDLE: begin
          if (take) begin
            if (!line_alive) begin
              apb_pready <= 1'b1;
              apb_pslverr <= 1'b1;
            end else if (acknowledge) begin
              state <= WAIT_FREE;
            end else begin
              request <= 1'b1;
              state <= WAIT_ACK;
            end
          end
        end

        WAIT_FREE: begin
          if (!line_alive) begin
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
            state <= IDLE;
          end else if (!acknowledge) begin
            request <= 1'b1;
            state <= WAIT_ACK;
          end
        end

        WAIT_ACK: begin
          if (!line_alive) begin
            request <= 1'b0;
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
            state <= IDLE;
          end else if (acknowledge) begin
            settle_count <= 2'd0;
            state <= SETTLE;
          end
        end

        // the acknowledge must still be seen for three cycles after the data is taken,
        // because a line reset clears the data and the acknowledge together and the
        // synchronizer can show the old acknowledge for up to three more cycles
        SETTLE: begin
          if (!acknowledge) begin
            request <= 1'b0;
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
            state <= IDLE;
          end else if (settle_count == 2'd2) begin
            request <= 1'b0;
            apb_pready <= 1'b1;
            state <= IDLE;
          end else begin
            settle_count <= settle_count + 2'd1;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
