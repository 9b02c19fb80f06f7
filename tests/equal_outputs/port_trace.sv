// bound into chiloe_fmx: every output port, one line a clock edge, for comparison with another build of the rtl
module port_trace (
  input logic        clk_line,
  input logic        pclk,
  input logic [31:0] ring_a_tx_data,
  input logic [31:0] ring_b_tx_data,
  input logic        loc_in_ready,
  input logic        loc_out_valid,
  input logic [7:0]  loc_out_channel,
  input logic [31:0] loc_out_data,
  input logic [31:0] apb_prdata,
  input logic        apb_pready,
  input logic        apb_pslverr,
  input logic        apb_irq,
  input logic [7:0]  scan_out
);

  integer file;
  string path;

  initial begin
    file = 0;
    if ($value$plusargs("port_trace=%s", path)) begin
      file = $fopen(path, "w");
    end
  end

  always @(posedge clk_line) begin
    if (file != 0) begin
      $fwrite(file, "L %h %h %b %b %h %h %h\n", ring_a_tx_data, ring_b_tx_data, loc_in_ready, loc_out_valid,
              loc_out_channel, loc_out_data, scan_out);
    end
  end

  always @(posedge pclk) begin
    if (file != 0) begin
      $fwrite(file, "P %h %b %b %b\n", apb_prdata, apb_pready, apb_pslverr, apb_irq);
    end
  end

endmodule

bind chiloe_fmx port_trace u_port_trace (.*);
