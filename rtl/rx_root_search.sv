module rx_root_search (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            load,
  input  logic [4:0][7:0] lambda,
  input  logic [3:0]      length,
  input  logic [1:0]      lane,
  output logic            status_valid,
  output logic [1:0]      status_lane,
  output logic            status_fail,
  output logic [2:0]      status_count
);

  // block b tests offsets 20b to 20b+19, one per column
  localparam int COLUMNS = 20;
  localparam int BLOCKS = 12;

  logic [7:0]      constant_term;
  logic [4:1][7:0] term;
  logic [4:1][7:0] advanced;
  logic            busy;
  logic [3:0]      block;
  logic [3:0]      search_length;
  logic [1:0]      search_lane;

  for (genvar power = 1; power < 5; power++) begin : g_advance
    gf_mul_const #(
      .EXPONENT(COLUMNS * power)
    ) u_advance (
      .a(term[power]),
      .product(advanced[power])
    );
  end

  // search registers, clocked from the load to the last block
  logic search_clk;

  clock_gate u_search_gate (
    .clk(clk),
    .enable(load || busy),
    .test_enable(scan_en),
    .gated_clk(search_clk)
  );

  always_ff @(posedge search_clk) begin
    if (load) begin
      constant_term <= lambda[0];
      term <= lambda[4:1];
    end else if (busy) begin
      term <= advanced;
    end
  end

  always_ff @(posedge search_clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      block <= '0;
      search_length <= '0;
      search_lane <= '0;
    end else if (load) begin
      busy <= 1'b1;
      block <= '0;
      search_length <= length;
      search_lane <= lane;
    end else if (busy) begin
      block <= block + 4'd1;
      if (block == 4'(BLOCKS - 1)) begin
        busy <= 1'b0;
      end
    end
  end

  // locator value at each column
  logic [COLUMNS-1:0] root;

  for (genvar column = 0; column < COLUMNS; column++) begin : g_column
    logic [4:1][7:0] column_term;
    logic [7:0]      value;

    for (genvar power = 1; power < 5; power++) begin : g_power
      gf_mul_const #(
        .EXPONENT(column * power)
      ) u_shift (
        .a(term[power]),
        .product(column_term[power])
      );
    end

    assign value = constant_term ^ column_term[1] ^ column_term[2] ^ column_term[3] ^ column_term[4];
    assign root[column] = (value == 8'h00);
  end

  logic [COLUMNS-1:0] roots;
  logic               roots_valid;
  logic               roots_first;
  logic               roots_last;
  logic [3:0]         roots_length;
  logic [1:0]         roots_lane;

  // roots are counted only in the cycle after a block, so they load only while busy
  always_ff @(posedge search_clk) begin
    if (busy) begin
      roots <= root;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      roots_valid <= 1'b0;
      roots_first <= 1'b0;
      roots_last <= 1'b0;
      roots_length <= '0;
      roots_lane <= '0;
    end else begin
      roots_valid <= busy;
      roots_first <= (block == 4'd0);
      roots_last <= (block == 4'(BLOCKS - 1));
      roots_length <= search_length;
      roots_lane <= search_lane;
    end
  end

  // root count, saturating at 7
  logic [4:0] block_roots;
  logic [2:0] count;
  logic [2:0] base;
  logic [4:0] sum;
  logic [2:0] total;

  always_comb begin
    block_roots = '0;
    for (int column = 0; column < COLUMNS; column++) begin
      block_roots = block_roots + 5'(roots[column]);
    end
  end

  assign base = roots_first ? 3'd0 : count;
  assign sum = 5'(base) + block_roots;
  assign total = (sum > 5'd7) ? 3'd7 : sum[2:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      status_valid <= 1'b0;
      status_lane <= '0;
      status_fail <= 1'b0;
      status_count <= '0;
    end else begin
      if (roots_valid) begin
        count <= total;
      end
      status_valid <= roots_valid && roots_last;
      status_lane <= roots_lane;
      status_fail <= (roots_length > 4'd4) || (4'(total) != roots_length);
      status_count <= roots_length[2:0];
    end
  end

endmodule
