module apb_ready_check (
  input logic        rst_n,
  input logic        apb_psel,
  input logic        apb_penable,
  input logic        apb_pwrite,
  input logic [12:0] apb_paddr,
  input logic [31:0] apb_pwdata,
  input logic        acknowledge,
  input logic [31:0] line_read_data,
  input logic        line_alive,
  input logic        line_irq
);

  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        apb_irq;
  logic        apb_alive;
  logic        request;
  logic [10:0] hold_address;
  logic        hold_write;
  logic [31:0] hold_data;
  logic        pclk;

  clock_source u_clock (
    .clk(pclk)
  );

  apb_slave u_apb (
    .pclk(pclk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .apb_irq(apb_irq),
    .apb_alive(apb_alive),
    .request(request),
    .hold_address(hold_address),
    .hold_write(hold_write),
    .hold_data(hold_data),
    .acknowledge(acknowledge),
    .line_read_data(line_read_data),
    .line_alive(line_alive),
    .line_irq(line_irq)
  );

  // apb3 master
  logic first = 1'b1;
  logic was_reset;
  logic was_setup;
  logic was_waiting;

  always_ff @(posedge pclk) begin
    first <= 1'b0;
    was_reset <= !rst_n;
    was_setup <= apb_psel && !apb_penable;
    was_waiting <= apb_psel && apb_penable && !apb_pready;
  end

  always_comb begin
    if (first) assume (!rst_n);
    assume (!apb_penable || apb_psel);
  end

  // A reset of the slave may cut a transfer, since presetn resets the master too. A master
  // released ahead of the slave can be in its access phase when the slave leaves reset.
  // The rules bind in every step, because a clocked assumption binds only the step before each edge.
  always_comb begin
    if (!first && rst_n) begin
      if (was_setup || was_waiting) assume (apb_psel && apb_penable);
      if (!was_reset && !was_setup && !was_waiting) assume (!apb_penable);
    end
  end

  // auxiliary invariant: the slave waits only inside an access phase
  always_comb begin
    if (rst_n && u_apb.state != 2'd0) assert (apb_psel && apb_penable && !apb_pready);
  end

  // the mutant takes apb_pready alone as transfer_done
  always_comb begin
    assert (u_apb.transfer_done == apb_pready);
  end

  // transfers do complete, with and without an error
  always_comb begin
    cover (rst_n && apb_pready && !apb_pslverr);
    cover (rst_n && apb_pready && apb_pslverr);
  end

endmodule
