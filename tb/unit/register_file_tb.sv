`timescale 1ns/1ps

module register_file_tb;

  localparam realtime PCLK_HALF = 10.0;
  localparam realtime LINE_HALF = 4.34;
  localparam realtime RESET_TIME = 100.0;
  localparam int TIMEOUT_CYCLES = 6000;
  localparam logic [31:0] ID_VALUE = 32'h43464D58;

  localparam logic [12:0] ID = 13'h000;
  localparam logic [12:0] STATUS = 13'h004;
  localparam logic [12:0] IRQ_STATUS = 13'h008;
  localparam logic [12:0] IRQ_ENABLE = 13'h00C;
  localparam logic [12:0] MBX_WINDOW = 13'h010;
  localparam logic [12:0] MBX_CONTROL = 13'h014;
  localparam logic [12:0] MBX_FRAME = 13'h018;
  localparam logic [12:0] TX_OFFSET = 13'h01C;
  localparam logic [12:0] RESERVED = 13'h030;
  localparam logic [12:0] CORRECTED_A = 13'h040;
  localparam logic [12:0] CORRECTED_B = 13'h044;
  localparam logic [12:0] UNCORRECTABLE_A = 13'h048;
  localparam logic [12:0] UNCORRECTABLE_B = 13'h04C;
  localparam logic [12:0] LOCK_CHANGES = 13'h050;
  localparam logic [12:0] HEADER_MISMATCH = 13'h054;
  localparam logic [12:0] DESKEW_EVENTS = 13'h058;
  localparam logic [12:0] STREAM_EVENTS = 13'h05C;
  localparam logic [12:0] MBX_EVENTS = 13'h060;
  localparam logic [12:0] RX_MAILBOX = 13'h100;
  localparam logic [12:0] TX_MAILBOX = 13'h140;
  localparam logic [12:0] SLOT_TABLE = 13'h1000;

  // clocks and resets
  logic pclk = 1'b0;
  logic clk_line = 1'b0;
  logic presetn = 1'b1;
  logic rst_line_n = 1'b1;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;

  always #(PCLK_HALF) pclk = ~pclk;

  initial begin
    #3.7;
    forever #(LINE_HALF) clk_line = ~clk_line;
  end

  // apb
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [12:0] apb_paddr = 13'd0;
  logic [31:0] apb_pwdata = 32'd0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        apb_irq;

  // line-domain inputs
  logic        a_locked = 1'b0;
  logic        b_locked = 1'b0;
  logic        a_header_mismatch = 1'b0;
  logic        b_header_mismatch = 1'b0;
  logic        tx_a_forwarding = 1'b0;
  logic        tx_b_forwarding = 1'b0;
  logic [15:0] tx_a_frame = 16'd0;
  logic [15:0] tx_b_frame = 16'd0;
  logic [11:0] tx_offset = 12'd0;
  logic        merge_active = 1'b0;
  logic [15:0] merge_frame = 16'd0;
  logic [1:0]  merge_rings = 2'd0;
  logic        status_a_valid = 1'b0;
  logic [4:0]  status_a_count = 5'd0;
  logic [2:0]  status_a_failed = 3'd0;
  logic        status_b_valid = 1'b0;
  logic [4:0]  status_b_count = 5'd0;
  logic [2:0]  status_b_failed = 3'd0;
  logic        deskew_overflow = 1'b0;
  logic        timeline_move = 1'b0;
  logic        ctrl_valid = 1'b0;
  logic [7:0]  ctrl_index = 8'd0;
  logic [31:0] ctrl_data = 32'd0;
  logic        ctrl_ok = 1'b0;
  logic        eq_drop = 1'b0;
  logic [8:0]  eq_drop_words = 9'd0;
  logic        local_underrun = 1'b0;
  logic [8:0]  local_underrun_words = 9'd0;
  logic [3:0]  tx_a_mbx_index = 4'd0;
  logic        tx_a_mbx_sent = 1'b0;
  logic        tx_a_mbx_sending = 1'b0;
  logic [3:0]  tx_b_mbx_index = 4'd0;
  logic        tx_b_mbx_sent = 1'b0;
  logic        tx_b_mbx_sending = 1'b0;

  // outputs
  logic        offset_write;
  logic [11:0] offset_write_data;
  logic [7:0]  mbx_base;
  logic [4:0]  mbx_length;
  logic        mbx_armed;
  logic [15:0] mbx_frame;
  logic [31:0] tx_a_mbx_data;
  logic [31:0] tx_b_mbx_data;
  logic        host_table_write;
  logic        host_table_read;
  logic [9:0]  host_table_address;
  logic [31:0] host_table_write_data;
  logic        host_table_busy;
  logic        host_table_read_valid;
  logic [31:0] host_table_read_data;
  logic        line_rst_n;
  logic        apb_rst_n;
  logic        sweep_active;
  logic [8:0]  sweep_address;
  logic        line_ready;

  int busy_cycles = 20;
  int read_cycles = 6;

  // design
  reset_sync u_line_reset_sync (
    .clk(clk_line),
    .rst_n(rst_line_n),
    .scan_mode(scan_mode),
    .rst_sync_n(line_rst_n)
  );

  reset_sync u_apb_reset_sync (
    .clk(pclk),
    .rst_n(presetn),
    .scan_mode(scan_mode),
    .rst_sync_n(apb_rst_n)
  );

  line_init u_line_init (
    .clk(clk_line),
    .rst_n(line_rst_n),
    .sweep_active(sweep_active),
    .sweep_address(sweep_address),
    .line_ready(line_ready)
  );

  table_stand_in u_table (
    .clk(clk_line),
    .rst_n(line_rst_n),
    .host_write(host_table_write),
    .host_read(host_table_read),
    .host_address(host_table_address),
    .host_write_data(host_table_write_data),
    .host_busy(host_table_busy),
    .host_read_valid(host_table_read_valid),
    .host_read_data(host_table_read_data),
    .busy_cycles(busy_cycles),
    .read_cycles(read_cycles)
  );

  register_file u_regs (
    .pclk(pclk),
    .apb_rst_n(apb_rst_n),
    .clk(clk_line),
    .line_rst_n(line_rst_n),
    .line_ready(line_ready),
    .scan_en(scan_en),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .apb_irq(apb_irq),
    .a_locked(a_locked),
    .b_locked(b_locked),
    .a_header_mismatch(a_header_mismatch),
    .b_header_mismatch(b_header_mismatch),
    .tx_a_forwarding(tx_a_forwarding),
    .tx_b_forwarding(tx_b_forwarding),
    .tx_a_frame(tx_a_frame),
    .tx_b_frame(tx_b_frame),
    .tx_offset(tx_offset),
    .offset_write(offset_write),
    .offset_write_data(offset_write_data),
    .merge_active(merge_active),
    .merge_frame(merge_frame),
    .merge_rings(merge_rings),
    .status_a_valid(status_a_valid),
    .status_a_count(status_a_count),
    .status_a_failed(status_a_failed),
    .status_b_valid(status_b_valid),
    .status_b_count(status_b_count),
    .status_b_failed(status_b_failed),
    .deskew_overflow(deskew_overflow),
    .timeline_move(timeline_move),
    .ctrl_valid(ctrl_valid),
    .ctrl_index(ctrl_index),
    .ctrl_data(ctrl_data),
    .ctrl_ok(ctrl_ok),
    .eq_drop(eq_drop),
    .eq_drop_words(eq_drop_words),
    .local_underrun(local_underrun),
    .local_underrun_words(local_underrun_words),
    .mbx_base(mbx_base),
    .mbx_length(mbx_length),
    .mbx_armed(mbx_armed),
    .mbx_frame(mbx_frame),
    .tx_a_mbx_index(tx_a_mbx_index),
    .tx_a_mbx_data(tx_a_mbx_data),
    .tx_a_mbx_sent(tx_a_mbx_sent),
    .tx_a_mbx_sending(tx_a_mbx_sending),
    .tx_b_mbx_index(tx_b_mbx_index),
    .tx_b_mbx_data(tx_b_mbx_data),
    .tx_b_mbx_sent(tx_b_mbx_sent),
    .tx_b_mbx_sending(tx_b_mbx_sending),
    .host_table_write(host_table_write),
    .host_table_read(host_table_read),
    .host_table_address(host_table_address),
    .host_table_write_data(host_table_write_data),
    .host_table_busy(host_table_busy),
    .host_table_read_valid(host_table_read_valid),
    .host_table_read_data(host_table_read_data)
  );

  // results
  int passed = 0;
  int failed = 0;

  function automatic void check(input bit condition, input string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("%0t FAIL %s", $realtime, message);
    end
  endfunction

  function automatic void monitor_fail(input string message);
    failed++;
    if (failed < 50) begin
      $display("%0t FAIL %s", $realtime, message);
    end
  endfunction

  // apb protocol and reset values, sampled just after the falling edge so that a reset
  // asserted on that edge has reached the outputs
  always @(negedge pclk) begin
    #0.25;
    if (apb_pready && !(apb_psel && apb_penable)) begin
      monitor_fail("pready outside an access phase");
    end
    if (apb_pslverr && !apb_pready) begin
      monitor_fail("pslverr without pready");
    end
    if (!presetn && (apb_pready || apb_pslverr || apb_prdata != 32'd0 || apb_irq)) begin
      monitor_fail("apb outputs not low while presetn is low");
    end
  end

  // clk_line takes the hold registers at any edge while its synchronized request is high, also
  // after presetn has cut the access, so they must not move then. The check starts with the
  // power-up reset, ahead of which the synchronizers hold random values.
  bit hold_watch = 1'b0;

  always @(u_regs.hold_address or u_regs.hold_write or u_regs.hold_data) begin
    if (hold_watch && u_regs.request_synced === 1'b1) begin
      monitor_fail("hold registers changed while the line side's request is high");
    end
  end

  // initialization sweep
  int      sweep_cycles;
  logic    line_ready_last;
  realtime line_ready_time = 0;
  int      sweeps_checked = 0;

  always @(posedge clk_line or negedge line_rst_n) begin
    if (!line_rst_n) begin
      sweep_cycles <= 0;
      line_ready_last <= 1'b0;
    end else begin
      line_ready_last <= line_ready;
      if (sweep_active) begin
        if (sweep_address != 9'(sweep_cycles) || line_ready) begin
          monitor_fail($sformatf("sweep address %0d in sweep cycle %0d", sweep_address, sweep_cycles));
        end
        sweep_cycles <= sweep_cycles + 1;
      end
      if (line_ready && !line_ready_last) begin
        line_ready_time <= $realtime;
        sweeps_checked <= sweeps_checked + 1;
        if (sweep_cycles != 512) begin
          monitor_fail($sformatf("sweep lasted %0d cycles", sweep_cycles));
        end
      end
      if (line_ready && sweep_active) begin
        monitor_fail("sweep after line ready");
      end
    end
  end

  always @(posedge clk_line) begin
    #0.25;
    if (!line_rst_n && (sweep_active || line_ready)) begin
      monitor_fail("sweep or ready high in reset");
    end
  end

  // offset writes
  int          offset_writes = 0;
  logic [11:0] offset_written = 12'd0;

  always @(posedge clk_line) begin
    if (line_rst_n && offset_write) begin
      offset_writes <= offset_writes + 1;
      offset_written <= offset_write_data;
    end
  end

  // events after the last clearing write of DESKEW_EVENTS
  int moves_since_clear = 0;

  always @(posedge clk_line) begin
    if (u_regs.u_bank.counter_clear[6]) begin
      moves_since_clear <= 0;
    end else if (timeline_move) begin
      moves_since_clear <= moves_since_clear + 1;
    end
  end

  // apb master
  typedef struct {
    logic [31:0] data;
    bit          error;
    bit          cut;
    int          cycles;
  } result_t;

  // An access starts at once only in the time step in which the master left the bus just after a
  // pclk rise. A later start waits for the next rise, so that psel never changes in the step of a rise.
  realtime edge_time = -1.0;

  function automatic bit pclk_rising_now();
    realtime phase;
    phase = $realtime - 2.0 * PCLK_HALF * $floor($realtime / (2.0 * PCLK_HALF));
    return phase > PCLK_HALF - 0.0005 && phase < PCLK_HALF + 0.0005;
  endfunction

  task automatic apb_access(input bit write, input logic [12:0] address, input logic [31:0] data, output result_t result);
    result.data = 32'd0;
    result.error = 1'b0;
    result.cut = 1'b0;
    result.cycles = 2;
    if ($realtime != edge_time) begin
      @(posedge pclk);
      #1;
    end
    if (pclk_rising_now()) begin
      monitor_fail("setup phase starts in the time step of a pclk rise");
    end
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    forever begin
      @(negedge pclk);
      if (!presetn) begin
        result.cut = 1'b1;
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        return;
      end
      if (apb_pready) begin
        result.data = apb_prdata;
        result.error = apb_pslverr;
        break;
      end
      result.cycles++;
      if (result.cycles > TIMEOUT_CYCLES) begin
        monitor_fail($sformatf("access to %h never completed", address));
        result.error = 1'b1;
        result.cut = 1'b1;
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        return;
      end
    end
    @(posedge pclk);
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    edge_time = $realtime;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(posedge pclk);
    #1;
    edge_time = $realtime;
  endtask

  task automatic write_register(input logic [12:0] address, input logic [31:0] data);
    result_t result;
    apb_access(1'b1, address, data, result);
    check(!result.error && !result.cut, $sformatf("write %h completes without error", address));
  endtask

  task automatic read_register(input logic [12:0] address, output logic [31:0] data);
    result_t result;
    apb_access(1'b0, address, 32'd0, result);
    check(!result.error && !result.cut, $sformatf("read %h completes without error", address));
    data = result.data;
  endtask

  task automatic expect_register(input logic [12:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    read_register(address, data);
    check(data == expected, $sformatf("%s: %h reads %h, expected %h", what, address, data, expected));
  endtask

  task automatic wait_line_ready();
    result_t result;
    int tries;
    tries = 0;
    do begin
      apb_access(1'b0, ID, 32'd0, result);
      tries++;
    end while ((result.error || result.cut) && tries < 2000);
    check(!result.error && result.data == ID_VALUE, "line domain serves accesses after its reset");
  endtask

  // line-domain stimulus
  task automatic line_cycles(input int cycles);
    repeat (cycles) @(posedge clk_line);
    #1;
  endtask

  task automatic pulse_status(input bit ring_b, input logic [4:0] count, input logic [2:0] lanes);
    @(posedge clk_line);
    #1;
    if (ring_b) begin
      status_b_valid = 1'b1;
      status_b_count = count;
      status_b_failed = lanes;
    end else begin
      status_a_valid = 1'b1;
      status_a_count = count;
      status_a_failed = lanes;
    end
    @(posedge clk_line);
    #1;
    status_a_valid = 1'b0;
    status_b_valid = 1'b0;
  endtask

  // one merged control frame, with random data outside the window
  task automatic control_frame(input logic [15:0] frame, input logic [7:0] base, input int length,
                               input logic [31:0] words [16], input bit [15:0] ok_mask, input bit drop_merge);
    int offset;
    @(posedge clk_line);
    #1;
    merge_frame = frame;
    for (int index = 0; index < 256; index++) begin
      if (index % 29 == 28) begin
        ctrl_valid = 1'b0;
        line_cycles(8);
      end
      offset = index - int'(base);
      ctrl_valid = 1'b1;
      ctrl_index = 8'(index);
      if (offset >= 0 && offset < length) begin
        ctrl_data = words[offset];
        ctrl_ok = ok_mask[offset];
        if (drop_merge && offset == 1) begin
          merge_active = 1'b0;
        end
      end else begin
        ctrl_data = $urandom() & 32'h7FFF_FFFF;
        ctrl_ok = ($urandom_range(0, 3) != 0);
      end
      line_cycles(1);
    end
    ctrl_valid = 1'b0;
    merge_active = 1'b1;
    line_cycles(4);
  endtask

  // reset trials
  typedef enum int {
    REGISTER_READ,
    REGISTER_WRITE,
    TABLE_WRITE,
    TABLE_READ
  } kind_t;

  localparam logic [31:0] WINDOW_OLD = 32'h0000_0311;
  localparam logic [31:0] WINDOW_NEW = 32'h0000_0C22;
  localparam logic [31:0] TABLE_OLD = 32'h5A5A_0009;
  localparam logic [31:0] TABLE_NEW = 32'hA5A5_0109;
  localparam logic [9:0]  TABLE_WORD = 10'd9;

  task automatic trial_access(input kind_t kind, output result_t result);
    case (kind)
      REGISTER_READ: apb_access(1'b0, IRQ_ENABLE, 32'd0, result);
      REGISTER_WRITE: apb_access(1'b1, MBX_WINDOW, WINDOW_NEW, result);
      TABLE_WRITE: apb_access(1'b1, SLOT_TABLE + 13'(TABLE_WORD * 4), TABLE_NEW, result);
      default: apb_access(1'b0, SLOT_TABLE + 13'(TABLE_WORD * 4), 32'd0, result);
    endcase
  endtask

  task automatic trial_setup();
    write_register(IRQ_ENABLE, 32'h0000_000A);
    write_register(MBX_WINDOW, WINDOW_OLD);
    write_register(SLOT_TABLE + 13'(TABLE_WORD * 4), TABLE_OLD);
    expect_register(SLOT_TABLE + 13'(TABLE_WORD * 4), TABLE_OLD, "trial table word");
  endtask

  int line_trials_ok = 0;
  int line_trials_error = 0;

  task automatic line_reset_trial(input kind_t kind, input realtime delay);
    result_t result;
    trial_setup();
    idle(1);
    fork
      trial_access(kind, result);
      begin
        #(delay);
        rst_line_n = 1'b0;
        #(RESET_TIME);
        rst_line_n = 1'b1;
      end
    join
    check(!result.cut, $sformatf("kind %0d, line reset after %.1f ns: access completes", kind, delay));
    if (result.error) begin
      line_trials_error++;
    end else begin
      line_trials_ok++;
    end
    if (!result.error && kind == REGISTER_READ) begin
      check(result.data == 32'h0000_000A, $sformatf("line reset after %.1f ns: register read returned %h", delay, result.data));
    end
    if (!result.error && kind == TABLE_READ) begin
      check(result.data == TABLE_OLD, $sformatf("line reset after %.1f ns: table read returned %h", delay, result.data));
    end
    wait_line_ready();
    expect_register(IRQ_ENABLE, 32'd0, "line reset clears IRQ_ENABLE");
    expect_register(SLOT_TABLE + 13'(TABLE_WORD * 4), 32'd0, "line reset clears the table stand-in");
  endtask

  int apb_trials_cut = 0;

  task automatic apb_reset_trial(input kind_t kind, input realtime delay);
    result_t result;
    logic [31:0] data;
    trial_setup();
    idle(1);
    fork
      trial_access(kind, result);
      begin
        #(delay);
        presetn = 1'b0;
        #(RESET_TIME);
        presetn = 1'b1;
      end
    join
    if (result.cut) begin
      apb_trials_cut++;
    end
    apb_access(1'b0, ID, 32'd0, result);
    check(!result.error && !result.cut && result.data == ID_VALUE,
          $sformatf("kind %0d, apb reset after %.1f ns: first access after reset reads %h", kind, delay, result.data));
    read_register(MBX_WINDOW, data);
    check(data == WINDOW_OLD || data == WINDOW_NEW, $sformatf("apb reset after %.1f ns: MBX_WINDOW %h", delay, data));
    if (kind != REGISTER_WRITE) begin
      check(data == WINDOW_OLD, $sformatf("apb reset after %.1f ns: MBX_WINDOW changed to %h", delay, data));
    end
    read_register(SLOT_TABLE + 13'(TABLE_WORD * 4), data);
    check(data == TABLE_OLD || (kind == TABLE_WRITE && data == TABLE_NEW),
          $sformatf("apb reset after %.1f ns: table word %h", delay, data));
    expect_register(IRQ_ENABLE, 32'h0000_000A, "apb reset keeps IRQ_ENABLE");
  endtask

  task automatic both_reset_trial(input realtime delay, input realtime line_extra);
    result_t result;
    trial_setup();
    idle(1);
    fork
      trial_access(REGISTER_READ, result);
      begin
        #(delay);
        presetn = 1'b0;
        rst_line_n = 1'b0;
        #(RESET_TIME);
        presetn = 1'b1;
        #(line_extra);
        rst_line_n = 1'b1;
      end
    join
    apb_access(1'b0, ID, 32'd0, result);
    check(!result.cut && (result.error || result.data == ID_VALUE), "first access after both resets");
    wait_line_ready();
    expect_register(IRQ_ENABLE, 32'd0, "both resets clear IRQ_ENABLE");
  endtask

  // test sequence
  result_t     result;
  logic [31:0] data;
  logic [31:0] expected;
  logic [31:0] words [16];
  logic [31:0] sent_words [16];
  int          minimum_cycles;
  int          maximum_cycles;
  int          count_a;
  int          count_b;
  int          failed_a;
  int          failed_b;
  int          drop_total;
  int          underrun_total;
  int          landed;

  initial begin
    // power-up from a random state, with the resets falling after time zero so that
    // every asynchronous reset sees its edge
    #1;
    presetn = 1'b0;
    rst_line_n = 1'b0;
    hold_watch = 1'b1;
    #(2 * RESET_TIME);
    presetn = 1'b1;
    idle(4);
    apb_access(1'b0, ID, 32'd0, result);
    check(result.error && result.data == 32'd0, "read while the line domain is in reset gets pslverr");
    apb_access(1'b1, IRQ_ENABLE, 32'hF, result);
    check(result.error, "write while the line domain is in reset gets pslverr");

    // access in the first cycle after the line reset ends
    @(posedge pclk);
    #1;
    rst_line_n = 1'b1;
    edge_time = $realtime;
    apb_access(1'b0, ID, 32'd0, result);
    check(result.error, "access in the first cycle after the line reset gets pslverr");
    #2000;
    apb_access(1'b1, IRQ_ENABLE, 32'hF, result);
    check(result.error, "write during the sweep gets pslverr");
    wait_line_ready();
    check($realtime - line_ready_time < 400.0, $sformatf("first access served %.1f ns after line ready", $realtime - line_ready_time));
    expect_register(IRQ_ENABLE, 32'd0, "write during the sweep had no effect");

    // register map
    expect_register(ID, ID_VALUE, "ID");
    expect_register(13'h003, ID_VALUE, "address bits 1 and 0 are ignored");
    write_register(ID, 32'hFFFF_FFFF);
    expect_register(ID, ID_VALUE, "ID is read-only");
    write_register(IRQ_ENABLE, 32'hFFFF_FFFF);
    expect_register(IRQ_ENABLE, 32'h0000_000F, "IRQ_ENABLE");
    write_register(IRQ_ENABLE, 32'h0000_0005);
    expect_register(IRQ_ENABLE, 32'h0000_0005, "IRQ_ENABLE");
    write_register(MBX_WINDOW, 32'hFFFF_FFFF);
    expect_register(MBX_WINDOW, 32'h0000_1FFF, "MBX_WINDOW");
    check(mbx_base == 8'hFF && mbx_length == 5'd31, "window outputs");
    write_register(MBX_WINDOW, 32'h0000_0A20);
    expect_register(MBX_WINDOW, 32'h0000_0A20, "MBX_WINDOW");
    expect_register(MBX_CONTROL, 32'd0, "MBX_CONTROL reads zero");
    write_register(RESERVED, 32'hFFFF_FFFF);
    expect_register(RESERVED, 32'd0, "reserved register");
    for (int i = 0; i < 8; i++) begin
      logic [12:0] unmapped [8];
      unmapped = '{13'h020, 13'h02C, 13'h034, 13'h064, 13'h0FC, 13'h180, 13'h1FC, 13'hFFC};
      write_register(unmapped[i], 32'hFFFF_FFFF);
      expect_register(unmapped[i], 32'd0, "unmapped address");
    end
    expect_register(IRQ_ENABLE, 32'h0000_0005, "unmapped writes leave registers alone");
    expect_register(MBX_WINDOW, 32'h0000_0A20, "unmapped writes leave registers alone");

    // status
    expect_register(STATUS, 32'd0, "STATUS idle");
    write_register(STATUS, 32'hFFFF_FFFF);
    expect_register(STATUS, 32'd0, "STATUS is read-only");
    for (int bit_index = 0; bit_index < 7; bit_index++) begin
      @(posedge clk_line);
      #1;
      {merge_rings[1], merge_rings[0], merge_active, tx_b_forwarding, tx_a_forwarding, b_locked, a_locked} = 7'(1 << bit_index);
      expect_register(STATUS, 32'(1 << bit_index), "STATUS bit");
    end
    @(posedge clk_line);
    #1;
    {merge_rings, merge_active, tx_b_forwarding, tx_a_forwarding, b_locked, a_locked} = 7'd0;
    expect_register(STATUS, 32'd0, "STATUS idle");

    // counters
    for (logic [12:0] address = CORRECTED_A; address <= MBX_EVENTS; address += 13'd4) begin
      write_register(address, 32'd0);
    end
    write_register(IRQ_STATUS, 32'hF);
    expect_register(LOCK_CHANGES, 32'd0, "counters clear");
    expect_register(IRQ_STATUS, 32'd0, "IRQ_STATUS clear");
    count_a = 0;
    count_b = 0;
    failed_a = 0;
    failed_b = 0;
    for (int group = 0; group < 60; group++) begin
      logic [4:0] count;
      logic [2:0] lanes;
      count = 5'($urandom_range(0, 16));
      lanes = 3'($urandom_range(0, 4));
      pulse_status(group % 3 == 0, count, lanes);
      if (group % 3 == 0) begin
        count_b += int'(count);
        failed_b += int'(lanes);
      end else begin
        count_a += int'(count);
        failed_a += int'(lanes);
      end
    end
    @(posedge clk_line);
    #1;
    status_a_valid = 1'b1;
    status_a_count = 5'd16;
    status_a_failed = 3'd4;
    status_b_valid = 1'b1;
    status_b_count = 5'd3;
    status_b_failed = 3'd1;
    line_cycles(1);
    status_a_valid = 1'b0;
    status_b_valid = 1'b0;
    count_a += 16;
    failed_a += 4;
    count_b += 3;
    failed_b += 1;
    expect_register(CORRECTED_A, 32'(count_a), "CORRECTED_A");
    expect_register(CORRECTED_B, 32'(count_b), "CORRECTED_B");
    expect_register(UNCORRECTABLE_A, 32'(failed_a), "UNCORRECTABLE_A");
    expect_register(UNCORRECTABLE_B, 32'(failed_b), "UNCORRECTABLE_B");

    for (int edge_index = 0; edge_index < 5; edge_index++) begin
      line_cycles(3);
      b_locked = ~b_locked;
      if (edge_index < 3) begin
        a_locked = ~a_locked;
      end
    end
    line_cycles(3);
    expect_register(LOCK_CHANGES, {16'd5, 16'd3}, "LOCK_CHANGES");
    expect_register(IRQ_STATUS, 32'h2, "lock change sets IRQ_STATUS bit 1");
    @(posedge clk_line);
    #1;
    a_locked = 1'b0;
    b_locked = 1'b0;

    for (int pulse = 0; pulse < 7; pulse++) begin
      @(posedge clk_line);
      #1;
      a_header_mismatch = 1'b1;
      b_header_mismatch = (pulse < 2);
      deskew_overflow = (pulse < 4);
      timeline_move = (pulse < 6);
      line_cycles(1);
      a_header_mismatch = 1'b0;
      b_header_mismatch = 1'b0;
      deskew_overflow = 1'b0;
      timeline_move = 1'b0;
    end
    expect_register(HEADER_MISMATCH, {16'd2, 16'd7}, "HEADER_MISMATCH");
    expect_register(DESKEW_EVENTS, {16'd6, 16'd4}, "DESKEW_EVENTS");
    expect_register(IRQ_STATUS, 32'hA, "deskew overflow sets IRQ_STATUS bit 3");

    drop_total = 0;
    underrun_total = 0;
    for (int pulse = 0; pulse < 300; pulse++) begin
      @(posedge clk_line);
      #1;
      eq_drop = 1'b1;
      eq_drop_words = 9'($urandom_range(1, 256));
      drop_total += int'(eq_drop_words);
      if (pulse % 2 == 0) begin
        local_underrun = 1'b1;
        local_underrun_words = 9'($urandom_range(1, 256));
        underrun_total += int'(local_underrun_words);
      end
      line_cycles(1);
      eq_drop = 1'b0;
      local_underrun = 1'b0;
    end
    expect_register(STREAM_EVENTS, {16'(underrun_total), 16'(drop_total)}, "STREAM_EVENTS wraps at 16 bits");

    write_register(STREAM_EVENTS, 32'h1234_5678);
    expect_register(STREAM_EVENTS, 32'd0, "any write clears STREAM_EVENTS");
    expect_register(HEADER_MISMATCH, {16'd2, 16'd7}, "other counters keep counting");
    write_register(HEADER_MISMATCH, 32'd0);
    expect_register(HEADER_MISMATCH, 32'd0, "HEADER_MISMATCH clears");
    write_register(CORRECTED_A, 32'd0);
    expect_register(CORRECTED_A, 32'd0, "CORRECTED_A clears");
    expect_register(CORRECTED_B, 32'(count_b), "CORRECTED_B kept");

    // a move in the cycle of the clearing write is lost
    fork
      begin
        @(posedge clk_line);
        #1;
        timeline_move = 1'b1;
      end
      write_register(DESKEW_EVENTS, 32'd0);
    join
    line_cycles(5);
    timeline_move = 1'b0;
    line_cycles(2);
    expect_register(DESKEW_EVENTS, {16'(moves_since_clear), 16'd0}, "events from the cycle after the clear");

    // interrupts
    write_register(IRQ_ENABLE, 32'h0);
    write_register(IRQ_STATUS, 32'h2);
    expect_register(IRQ_STATUS, 32'h8, "IRQ_STATUS clears only the bits written");
    idle(10);
    check(!apb_irq, "irq low while disabled");
    write_register(IRQ_ENABLE, 32'h8);
    idle(8);
    check(apb_irq, "irq high with an enabled status bit");
    write_register(IRQ_ENABLE, 32'h2);
    idle(8);
    check(!apb_irq, "irq low when the set bit is disabled");
    write_register(IRQ_ENABLE, 32'h8);
    idle(8);
    check(apb_irq, "irq high again");
    write_register(IRQ_STATUS, 32'h8);
    idle(8);
    check(!apb_irq, "irq low after the status bit is cleared");

    // transmit offset
    @(posedge clk_line);
    #1;
    tx_offset = 12'hABC;
    expect_register(TX_OFFSET, 32'h0000_0ABC, "TX_OFFSET reads the measured offset");
    write_register(TX_OFFSET, 32'hFFFF_FF38);
    line_cycles(2);
    check(offset_writes == 1 && offset_written == 12'hF38, $sformatf("TX_OFFSET write gives one offset_write pulse with its data (%0d, %h)", offset_writes, offset_written));
    expect_register(TX_OFFSET, 32'h0000_0ABC, "TX_OFFSET read still gives the measured value");

    // slot table
    busy_cycles = 1500;
    read_cycles = 7;
    apb_access(1'b1, SLOT_TABLE + 13'h014, 32'h1234_5678, result);
    check(!result.error && result.cycles < 40, $sformatf("table write completes at once (%0d cycles)", result.cycles));
    landed = u_table.writes_landed;
    apb_access(1'b1, SLOT_TABLE + 13'h018, 32'hCAFE_F00D, result);
    check(!result.error && u_table.writes_landed == landed + 1, "second table write waits for the first to land");
    apb_access(1'b0, SLOT_TABLE + 13'h014, 32'd0, result);
    check(!result.error && u_table.writes_landed == landed + 2, "table read waits for the buffered write");
    check(result.data == 32'h1234_5678, $sformatf("table word 5 reads %h", result.data));
    expect_register(SLOT_TABLE + 13'h018, 32'hCAFE_F00D, "table word 6");
    expect_register(SLOT_TABLE + 13'hFFC, 32'd0, "table word 1023");
    busy_cycles = 30;
    for (int w = 0; w < 24; w++) begin
      logic [9:0] word;
      word = 10'($urandom_range(0, 1023));
      expected = $urandom();
      write_register(SLOT_TABLE + 13'(word * 4), expected);
      expect_register(SLOT_TABLE + 13'(word * 4), expected, "table read after write");
    end
    check(u_table.protocol_errors == 0, $sformatf("no host access while the table is busy (%0d)", u_table.protocol_errors));

    // transmit mailbox
    write_register(MBX_WINDOW, 32'h0000_0420);
    for (int w = 0; w < 16; w++) begin
      words[w] = $urandom();
      write_register(TX_MAILBOX + 13'(w * 4), words[w]);
    end
    for (int w = 0; w < 16; w++) begin
      expect_register(TX_MAILBOX + 13'(w * 4), words[w], "TX_MAILBOX");
    end
    for (int w = 0; w < 16; w++) begin
      @(posedge clk_line);
      #1;
      tx_a_mbx_index = 4'(w);
      tx_b_mbx_index = 4'(15 - w);
      #1;
      check(tx_a_mbx_data == words[w] && tx_b_mbx_data == words[15 - w], "transmitter mailbox mux");
    end
    @(posedge clk_line);
    #1;
    tx_a_frame = 16'h0010;
    tx_b_frame = 16'h000F;
    write_register(MBX_CONTROL, 32'h1);
    expect_register(STATUS, 32'h100, "STATUS bit 8 while armed");
    expect_register(MBX_FRAME, 32'h0000_0011, "armed frame is the later counter plus one");
    check(mbx_armed && mbx_frame == 16'h0011, "mbx_armed and mbx_frame");
    write_register(TX_MAILBOX, 32'hDEAD_BEEF);
    expect_register(TX_MAILBOX, words[0], "TX_MAILBOX write ignored while armed");

    // A taken arm would read 0x0012 here. The counters stay on or next to the armed frame, since one
    // that has passed it drops the message.
    @(posedge clk_line);
    #1;
    tx_a_frame = 16'h0011;
    tx_b_frame = 16'h0010;
    write_register(MBX_CONTROL, 32'h1);
    expect_register(MBX_FRAME, 32'h0000_0011, "arm ignored while armed");
    @(posedge clk_line);
    #1;
    tx_b_mbx_sent = 1'b1;
    line_cycles(1);
    tx_b_mbx_sent = 1'b0;
    line_cycles(40);
    tx_b_mbx_sent = 1'b1;
    line_cycles(1);
    tx_b_mbx_sent = 1'b0;
    expect_register(STATUS, 32'h100, "still armed after one transmitter");
    expect_register(IRQ_STATUS, 32'h0, "no sent interrupt after one transmitter");
    @(posedge clk_line);
    #1;
    tx_a_mbx_sent = 1'b1;
    line_cycles(1);
    tx_a_mbx_sent = 1'b0;
    line_cycles(2);
    check(!mbx_armed, "disarmed after both transmitters");
    expect_register(STATUS, 32'h0, "STATUS bit 8 clears");
    expect_register(IRQ_STATUS, 32'h4, "sent sets IRQ_STATUS bit 2");
    expect_register(MBX_FRAME, 32'h0000_0011, "MBX_FRAME keeps the last sent frame");
    write_register(TX_MAILBOX, 32'hDEAD_BEEF);
    expect_register(TX_MAILBOX, 32'hDEAD_BEEF, "TX_MAILBOX writable again");
    write_register(IRQ_STATUS, 32'h4);

    // counters more than one apart would drop the message at once
    @(posedge clk_line);
    #1;
    tx_a_frame = 16'hFFFF;
    tx_b_frame = 16'h0000;
    write_register(MBX_CONTROL, 32'h1);
    expect_register(MBX_FRAME, 32'h0000_0001, "later counter across the wrap");
    @(posedge clk_line);
    #1;
    tx_a_mbx_sent = 1'b1;
    tx_b_mbx_sent = 1'b1;
    line_cycles(1);
    tx_a_mbx_sent = 1'b0;
    tx_b_mbx_sent = 1'b0;
    line_cycles(2);
    check(!mbx_armed, "disarmed by two pulses in one cycle");
    expect_register(IRQ_STATUS, 32'h4, "two pulses in one cycle set IRQ_STATUS bit 2");
    write_register(IRQ_STATUS, 32'h4);

    // counter far from the armed frame
    @(posedge clk_line);
    #1;
    tx_a_frame = 16'h0020;
    tx_b_frame = 16'h0020;
    write_register(MBX_CONTROL, 32'h1);
    expect_register(MBX_FRAME, 32'h0000_0021, "armed frame before the drop");
    @(posedge clk_line);
    #1;
    tx_a_frame = 16'h0135;
    tx_b_frame = 16'h0021;
    line_cycles(40);
    expect_register(STATUS, 32'h100, "held while B can still send the window");
    @(posedge clk_line);
    #1;
    tx_b_mbx_sent = 1'b1;
    line_cycles(1);
    tx_b_mbx_sent = 1'b0;
    line_cycles(2);
    check(!mbx_armed, "dropped once B has sent and A has passed the armed frame");
    expect_register(STATUS, 32'h0, "drop clears STATUS bit 8");
    expect_register(IRQ_STATUS, 32'h0, "drop leaves IRQ_STATUS bit 2 clear");
    expect_register(MBX_FRAME, 32'h0000_0021, "MBX_FRAME keeps the dropped frame");

    @(posedge clk_line);
    #1;
    tx_a_frame = 16'hFFFF;
    tx_b_frame = 16'hFFFE;
    write_register(MBX_CONTROL, 32'h1);
    expect_register(MBX_FRAME, 32'h0000_0000, "armed frame wraps to zero");
    @(posedge clk_line);
    #1;
    tx_a_mbx_sent = 1'b1;
    tx_b_mbx_sent = 1'b1;
    line_cycles(1);
    tx_a_mbx_sent = 1'b0;
    tx_b_mbx_sent = 1'b0;
    write_register(MBX_WINDOW, 32'h0000_0020);
    write_register(MBX_CONTROL, 32'h1);
    expect_register(STATUS, 32'h0, "arm ignored while the mailbox is disabled");
    write_register(MBX_WINDOW, 32'h0000_1120);
    check(mbx_length == 5'd17, "length above 16 passed on as written");
    write_register(IRQ_STATUS, 32'hF);

    // receive mailbox
    write_register(MBX_WINDOW, 32'h0000_0420);
    for (int w = 0; w < 16; w++) begin
      sent_words[w] = $urandom();
    end
    sent_words[0][31] = 1'b1;
    merge_active = 1'b1;
    control_frame(16'h1234, 8'h20, 4, sent_words, 16'hFFFF, 1'b0);
    expect_register(STATUS, 32'h090, "STATUS bit 7 after a message");
    expect_register(IRQ_STATUS, 32'h1, "message sets IRQ_STATUS bit 0");
    expect_register(MBX_FRAME, 32'h1234_0000, "MBX_FRAME gives the received frame");
    for (int w = 0; w < 4; w++) begin
      expect_register(RX_MAILBOX + 13'(w * 4), sent_words[w], "RX_MAILBOX word");
    end
    expect_register(MBX_EVENTS, 32'h0000_0001, "one message received");
    words = sent_words;
    words[1] = ~words[1];
    control_frame(16'h1235, 8'h20, 4, words, 16'hFFFF, 1'b0);
    expect_register(MBX_EVENTS, 32'h0001_0001, "message lost while full");
    expect_register(RX_MAILBOX + 13'h4, sent_words[1], "full mailbox keeps its message");
    expect_register(MBX_FRAME, 32'h1234_0000, "MBX_FRAME kept while full");
    words[0][31] = 1'b0;
    control_frame(16'h1236, 8'h20, 4, words, 16'hFFFF, 1'b0);
    expect_register(MBX_EVENTS, 32'h0001_0001, "unmarked window not counted");
    write_register(MBX_CONTROL, 32'h2);
    expect_register(STATUS, 32'h010, "release empties the mailbox");
    words[0][31] = 1'b1;
    control_frame(16'h1237, 8'h20, 4, words, 16'hFFFD, 1'b0);
    expect_register(MBX_EVENTS, 32'h0002_0001, "message with a failed group lost");
    expect_register(STATUS, 32'h010, "failed message not held");
    control_frame(16'h1238, 8'h20, 4, words, 16'hFFFF, 1'b1);
    expect_register(MBX_EVENTS, 32'h0003_0001, "message cut by the merge stopping lost");
    write_register(MBX_WINDOW, 32'h0000_10FA);
    for (int w = 0; w < 16; w++) begin
      words[w] = $urandom();
    end
    words[0][31] = 1'b1;
    control_frame(16'hBEEF, 8'hFA, 6, words, 16'h003F, 1'b0);
    expect_register(MBX_EVENTS, 32'h0003_0002, "window stopping at control word 255");
    expect_register(MBX_FRAME, 32'hBEEF_0000, "MBX_FRAME of the second message");
    for (int w = 0; w < 6; w++) begin
      expect_register(RX_MAILBOX + 13'(w * 4), words[w], "RX_MAILBOX word at the end of the frame");
    end
    write_register(MBX_CONTROL, 32'h2);
    write_register(MBX_WINDOW, 32'h0000_0100);
    words[0] = 32'h8000_0077;
    control_frame(16'h0042, 8'h00, 1, words, 16'h0001, 1'b0);
    expect_register(RX_MAILBOX, 32'h8000_0077, "one-word window");
    expect_register(MBX_EVENTS, 32'h0003_0003, "one-word message received");
    write_register(MBX_CONTROL, 32'h2);
    write_register(MBX_WINDOW, 32'h0000_0636);
    for (int w = 0; w < 16; w++) begin
      words[w] = $urandom();
    end
    words[0][31] = 1'b1;
    control_frame(16'h0043, 8'h36, 6, words, 16'h003F, 1'b0);
    expect_register(MBX_EVENTS, 32'h0003_0004, "message with a gap in the control words received");
    for (int w = 0; w < 6; w++) begin
      expect_register(RX_MAILBOX + 13'(w * 4), words[w], "RX_MAILBOX word across a gap");
    end
    write_register(MBX_EVENTS, 32'd0);
    expect_register(MBX_EVENTS, 32'd0, "MBX_EVENTS clears");
    write_register(MBX_CONTROL, 32'h2);
    write_register(IRQ_STATUS, 32'hF);

    // access latency
    minimum_cycles = 1000;
    maximum_cycles = 0;
    for (int access = 0; access < 200; access++) begin
      if ($urandom_range(0, 2) == 0) begin
        idle($urandom_range(1, 4));
      end
      apb_access(access % 2 == 0, IRQ_ENABLE, 32'h5, result);
      check(!result.error, "back-to-back access");
      minimum_cycles = (result.cycles < minimum_cycles) ? result.cycles : minimum_cycles;
      maximum_cycles = (result.cycles > maximum_cycles) ? result.cycles : maximum_cycles;
    end
    $display("access latency %0d to %0d pclk cycles, setup phase included", minimum_cycles, maximum_cycles);

    // line reset in every phase of an access
    busy_cycles = 25;
    read_cycles = 9;
    for (int kind = REGISTER_READ; kind <= TABLE_READ; kind++) begin
      for (realtime delay = 0.0; delay < 320.0; delay += 1.7) begin
        line_reset_trial(kind_t'(kind), delay);
      end
    end
    $display("line reset trials: %0d completed normally, %0d with pslverr", line_trials_ok, line_trials_error);

    // apb reset in every phase of an access
    for (int kind = REGISTER_READ; kind <= TABLE_READ; kind++) begin
      for (realtime delay = 0.0; delay < 320.0; delay += 1.7) begin
        apb_reset_trial(kind_t'(kind), delay);
      end
    end
    $display("apb reset trials: %0d accesses cut", apb_trials_cut);

    // both resets
    for (realtime delay = 0.0; delay < 320.0; delay += 6.1) begin
      both_reset_trial(delay, 0.0);
      both_reset_trial(delay, 37.3);
    end

    // an issued table read outlives an apb reset and is not taken as the next answer
    read_cycles = 400;
    trial_setup();
    idle(1);
    fork
      apb_access(1'b0, SLOT_TABLE + 13'(TABLE_WORD * 4), 32'd0, result);
      begin
        #300;
        presetn = 1'b0;
        #(RESET_TIME);
        presetn = 1'b1;
      end
    join
    check(result.cut, "table read cut by the apb reset");
    apb_access(1'b0, ID, 32'd0, result);
    check(!result.error && result.data == ID_VALUE, $sformatf("access after the cut table read reads %h", result.data));
    read_cycles = 6;

    // line reset while a table write waits for the buffer
    busy_cycles = 3000;
    write_register(SLOT_TABLE + 13'h100, 32'h1111_1111);
    fork
      apb_access(1'b1, SLOT_TABLE + 13'h104, 32'h2222_2222, result);
      begin
        #2000;
        rst_line_n = 1'b0;
        #(RESET_TIME);
        rst_line_n = 1'b1;
      end
    join
    check(result.error, "table write waiting on the buffer gets pslverr from a line reset");
    wait_line_ready();
    busy_cycles = 20;
    expect_register(SLOT_TABLE + 13'h100, 32'd0, "pending table write discarded");
    expect_register(SLOT_TABLE + 13'h104, 32'd0, "waiting table write had no effect");

    check(u_table.protocol_errors == 0, $sformatf("no host access while the table is busy (%0d)", u_table.protocol_errors));
    check(sweeps_checked > 700, $sformatf("%0d sweeps checked", sweeps_checked));
    $display("register_file: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "register_file unit test failed");
    end
    $finish;
  end

endmodule
