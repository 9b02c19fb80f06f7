module chiloe_fmx_tb;
  import tb_rs::*;
  import tb_frame::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int NO = 0;
  localparam int YES = 1;
  localparam int EITHER = 2;

  localparam int PHASE_IDLE = 0;
  localparam int PHASE_FORWARD = 1;
  localparam int PHASE_BOTH = 2;

  localparam int MODE_GOOD = 0;
  localparam int MODE_NOISE = 1;
  localparam int MODE_ZERO = 2;

  localparam int RING_A = 0;
  localparam int RING_B = 1;

  localparam int PROFILE_NONE = 0;
  localparam int PROFILE_LIGHT = 1;
  localparam int PROFILE_FULL = 2;

  localparam int NEIGHBOUR_FAST = 0;
  localparam int NEIGHBOUR_SLOW = 1;
  localparam int NEIGHBOUR_SHORT = 2;

  localparam int OUTPUT_ALWAYS = 0;
  localparam int OUTPUT_RANDOM = 1;
  localparam int OUTPUT_HOLD = 2;
  localparam int OUTPUT_WINDOW = 3;

  localparam int LANE_CLEAN = 0;
  localparam int LANE_CORRECTED = 1;
  localparam int LANE_FAILED = 2;
  localparam int LANE_MISCORRECTED = 3;

  // A word driven on ring_x_rx_data in cycle c is on ring_x_tx_data in cycle c + 311, 310 cycles from port register to port register.
  // hop_latency_cycles is that tx cycle minus the rx cycle, less one.
  localparam int HOP_EDGES = HOP_LATENCY + 1;
  localparam int HISTORY = 16;
  localparam int KEPT = 64;
  localparam int HISTORY_CYCLES = 1024;
  localparam int RESET_SETTLE = SWEEP_CYCLES + 40;

  // run options
  string test_name;
  int unsigned seed;
  real period_ns;
  real pclk_period_ns = 20.0;
  real pclk_phase_ns = 7.37;
  real watchdog_us = 4000.0;
  bit trace = 1'b0;

  // clocks and ports
  logic        clk_line = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_line_n = 1'b0;
  logic        presetn = 1'b0;
  logic [31:0] ring_a_rx_data = '0;
  logic [31:0] ring_b_rx_data = '0;
  wire  [31:0] ring_a_tx_data;
  wire  [31:0] ring_b_tx_data;
  logic        loc_in_valid = 1'b0;
  wire         loc_in_ready;
  logic [7:0]  loc_in_channel = '0;
  logic [31:0] loc_in_data = '0;
  wire         loc_out_valid;
  logic        loc_out_ready = 1'b0;
  wire  [7:0]  loc_out_channel;
  wire  [31:0] loc_out_data;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [12:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire         apb_irq;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;

  chiloe_fmx dut (
    .clk_line(clk_line),
    .rst_line_n(rst_line_n),
    .pclk(pclk),
    .presetn(presetn),
    .ring_a_rx_data(ring_a_rx_data),
    .ring_a_tx_data(ring_a_tx_data),
    .ring_b_rx_data(ring_b_rx_data),
    .ring_b_tx_data(ring_b_tx_data),
    .loc_in_valid(loc_in_valid),
    .loc_in_ready(loc_in_ready),
    .loc_in_channel(loc_in_channel),
    .loc_in_data(loc_in_data),
    .loc_out_valid(loc_out_valid),
    .loc_out_ready(loc_out_ready),
    .loc_out_channel(loc_out_channel),
    .loc_out_data(loc_out_data),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .apb_irq(apb_irq),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // results
  longint cycle = 0;
  int mismatches = 0;
  int mismatches_shown = 0;
  int frame_mismatches_shown [2];
  int unsigned random_state = 32'h1234567;

  int forwarded_frames [2];
  int idle_frames [2];
  int words_checked [2];
  int adds_checked [2];
  int parity_groups_checked [2];
  int poison_lanes_checked [2];
  int decodes;
  int streams_checked;
  int streams_unchecked;
  int channels_checked;
  int channels_nonzero;
  int offsets_checked;
  int locals_accepted;
  int apb_accesses;
  int registers_checked;
  int messages_sent;
  int messages_received;
  int hop_latency_min = 1 << 30;
  int hop_latency_max = -1;
  int frame_cycles_max = 0;
  int xcheck_cycles;

  function automatic void mismatch(input string text);
    mismatches++;
    if (mismatches_shown < 30) begin
      mismatches_shown++;
      $display("MISMATCH cycle %0d (%0.1f ns): %s", cycle, $realtime, text);
    end
  endfunction

  function automatic void require(input bit condition, input string text);
    if (!condition) mismatch({"check did not run: ", text});
  endfunction

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random_word() % 32'(high - low + 1));
  endfunction

  function automatic string ring_name(input int ring);
    return ring == RING_A ? "A" : "B";
  endfunction

  // reset bookkeeping, nothing judged before the first reset
  bit judged = 1'b0;
  bit line_low = 1'b1;
  longint line_assert_cycle = 0;
  longint line_release_cycle = 0;
  bit apb_low = 1'b1;
  int apb_resets = 0;
  longint count_early_from = 64'h7FFFFFFFFFFFFFFF;
  longint count_late_from = 64'h7FFFFFFFFFFFFFFF;

  function automatic bit line_running();
    return !line_low && cycle >= line_release_cycle + RESET_SETTLE;
  endfunction

  function automatic bit line_held();
    return line_low || cycle < line_release_cycle + SWEEP_CYCLES;
  endfunction

  // ring stimulus
  longint ring_shift [2];
  int ring_mode [2];
  bit ring_idle [2];
  int ring_mode_next [2];
  bit ring_idle_next [2];
  bit ring_next_pending [2];
  int frame_base;

  logic [31:0] rx_word [2][HISTORY][FRAME_WORDS];
  logic [31:0] rx_correction [2][HISTORY][FRAME_WORDS];
  int rx_tag [2][HISTORY];
  logic [3:0] rx_fail [2][HISTORY][GROUPS];

  int frame_tag [2][KEPT];
  int frame_mode [2][KEPT];
  bit frame_idle [2][KEPT];
  int frame_delay [2][KEPT];
  bit frame_early [2][KEPT];
  bit frame_late [2][KEPT];

  longint history_abs [2][HISTORY_CYCLES];

  parity_t gen_parity [2][4];
  syndrome_t gen_syndrome [2][4];
  logic [31:0] gen_error [2][GROUP_WORDS];

  longint total_corrected [2];
  longint total_failed [2];

  // decoder outcomes of the lanes sent with errors, and the headers they leave
  logic [1:0] rx_outcome [2][HISTORY][GROUPS][4];
  int lane_outcomes [4];
  longint lane_symbols;
  bit gen_good [2];
  int header_mismatch_expected [2];
  bit header_mismatch_unsure [2];

  // error plan
  int error_profile = PROFILE_NONE;
  int error_from = 0;
  int error_to = -1;
  bit error_ring [2] = '{1'b1, 1'b1};
  int forced_count = 0;
  int forced_ring [64];
  int forced_frame [64];
  int forced_group [64];
  int forced_lane [64];
  int forced_errors [64];
  bit forced_parity_only [64];
  int header_delta_frame [2] = '{-1, -1};
  int header_delta [2];
  int sync_flip_frame [2] = '{-1, -1};
  int sync_flip_last [2] = '{-1, -1};
  logic [31:0] sync_flip_mask [2];
  int header_flip_frame [2] = '{-1, -1};
  logic [31:0] header_flip_mask [2];
  int message_frames [32];
  int message_count = 0;
  int up_window_base = 0;
  int up_window_length = 0;

  // lock models, earliest and latest reading of the framer rules
  // A ring is used from its fifth sync, the first frame after two headers received in lock have loaded its counter.
  bit lock_early [2];
  bit lock_late [2];
  bit used_early [2];
  bit used_late [2];
  int run_early [2];
  int miss_early [2];
  int run_late [2];
  int miss_late [2];
  int lock_changes_early [2];
  int lock_changes_late [2];

  function automatic int ring_delay(input int ring);
    return int'(ring_shift[RING_A] - ring_shift[ring]);
  endfunction

  function automatic logic [15:0] counter_of(input int frame_number);
    return 16'(frame_number + frame_base);
  endfunction

  function automatic longint frame_time(input int frame_number);
    return longint'(frame_number) * FRAME_WORDS - ring_shift[RING_A];
  endfunction

  function automatic longint ring_position(input int ring, input longint at_cycle);
    if (at_cycle < 0 || at_cycle <= cycle - HISTORY_CYCLES || at_cycle > cycle) return -1;
    return history_abs[ring][at_cycle % HISTORY_CYCLES];
  endfunction

  function automatic bit message_frame(input int frame_number);
    for (int i = 0; i < message_count; i++) begin
      if (message_frames[i] == frame_number) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic void force_errors(input int ring, input int frame_number, input int group, input int lane, input int count, input bit parity_only);
    if (forced_count >= 64) return;
    forced_ring[forced_count] = ring;
    forced_frame[forced_count] = frame_number;
    forced_group[forced_count] = group;
    forced_lane[forced_count] = lane;
    forced_errors[forced_count] = count;
    forced_parity_only[forced_count] = parity_only;
    forced_count++;
  endfunction

  function automatic int error_count(input int ring, input int frame_number, input int group, input int lane, output bit parity_only);
    logic [31:0] h;
    int draw;
    parity_only = 1'b0;
    for (int i = 0; i < forced_count; i++) begin
      if (forced_ring[i] == ring && forced_frame[i] == frame_number && forced_group[i] == group && forced_lane[i] == lane) begin
        parity_only = forced_parity_only[i];
        return forced_errors[i];
      end
    end
    if (frame_number < error_from || frame_number > error_to || !error_ring[ring]) return 0;
    h = mix(seed, 32'(frame_number * 2 + ring), 32'(group * 4 + lane));
    draw = int'(h % 100);
    case (error_profile)
      PROFILE_LIGHT: begin
        if (draw < 8) return 1 + int'((h >> 8) % 2);
      end
      PROFILE_FULL: begin
        if (draw < 40) return 0;
        if (draw < 86) return 1 + int'((h >> 8) % 4);
        if (group != 0) return 5 + int'((h >> 8) % 4);
      end
      default: ;
    endcase
    return 0;
  endfunction

  function automatic void group_begin(input int ring, input int frame_number, input int group);
    int count;
    int placed;
    int tries;
    int offset;
    bit parity_only;
    logic [31:0] h;
    logic [7:0] value;
    bit used [GROUP_WORDS];

    for (int o = 0; o < GROUP_WORDS; o++) gen_error[ring][o] = '0;
    for (int lane = 0; lane < 4; lane++) begin
      gen_parity[ring][lane] = '0;
      gen_syndrome[ring][lane] = '0;
    end
    gen_good[ring] = ring_mode[ring] == MODE_GOOD;
    if (ring_mode[ring] != MODE_GOOD) return;

    for (int lane = 0; lane < 4; lane++) begin
      count = error_count(ring, frame_number, group, lane, parity_only);
      for (int o = 0; o < GROUP_WORDS; o++) used[o] = 1'b0;
      placed = 0;
      tries = 0;
      while (placed < count && tries < 2000) begin
        h = mix(seed ^ 32'h5EED, 32'(frame_number * 8 + ring * 4 + lane), 32'(group * 4096 + tries));
        tries++;
        offset = parity_only ? DATA_WORDS + int'(h % 8) : int'(h % GROUP_WORDS);
        if (!(group == 0 && offset == 0) && !used[offset]) begin
          used[offset] = 1'b1;
          value = h[15:8];
          if (value == 0) value = 8'h5A;
          gen_error[ring][offset][8 * lane +: 8] = value;
          placed++;
        end
      end
    end
    if (group == 0 && (sync_flip_frame[ring] == frame_number
                       || (frame_number >= sync_flip_frame[ring] && frame_number <= sync_flip_last[ring]))) begin
      gen_error[ring][0] = gen_error[ring][0] ^ sync_flip_mask[ring];
    end
    if (group == 0 && header_flip_frame[ring] == frame_number) gen_error[ring][1] = gen_error[ring][1] ^ header_flip_mask[ring];
  endfunction

  function automatic logic [31:0] frame_content(input int ring, input int frame_number, input int p);
    bit idle;
    logic [15:0] counter;
    int c;
    idle = frame_idle[ring][frame_number % KEPT];
    counter = counter_of(frame_number);
    if (p == 0) return SYNC_WORD;
    if (p == 1) begin
      if (header_delta_frame[ring] == frame_number) counter = counter + 16'(header_delta[ring]);
      return {15'd0, idle, counter};
    end
    if (idle) return '0;
    if (p < AUDIO_FIRST) return reserved_word(ring, frame_number, p);
    if (p < CONTROL_FIRST) return audio_word(ring, frame_number, p - AUDIO_FIRST);
    c = p - CONTROL_FIRST;
    if (message_frame(frame_number) && c >= up_window_base && c < up_window_base + up_window_length) begin
      return message_word(frame_number, c - up_window_base);
    end
    return control_word(ring, frame_number, c);
  endfunction

  function automatic void lock_update(input int ring, input int frame_number, input logic [31:0] word);
    bit hit;
    bit was_locked;
    int kept;
    hit = $countones(word ^ SYNC_WORD) <= 2;
    kept = frame_number % KEPT;
    if (cycle >= count_early_from) begin
      was_locked = lock_early[ring];
      if (hit) begin
        run_early[ring]++;
        miss_early[ring] = 0;
      end else begin
        miss_early[ring]++;
        run_early[ring] = 0;
      end
      if (!lock_early[ring] && run_early[ring] >= 3) lock_early[ring] = 1'b1;
      else if (lock_early[ring] && miss_early[ring] >= 4) lock_early[ring] = 1'b0;
      if (was_locked != lock_early[ring]) lock_changes_early[ring]++;
      used_early[ring] = lock_early[ring] && (used_early[ring] || run_early[ring] >= 5);
      if (lock_early[ring]) merge_possible = 1'b1;
    end
    if (cycle >= count_late_from) begin
      was_locked = lock_late[ring];
      if (hit) begin
        run_late[ring]++;
        miss_late[ring] = 0;
      end else begin
        miss_late[ring]++;
        run_late[ring] = 0;
      end
      if (!lock_late[ring] && run_late[ring] >= 3) lock_late[ring] = 1'b1;
      else if (lock_late[ring] && miss_late[ring] >= 5) lock_late[ring] = 1'b0;
      if (was_locked != lock_late[ring]) lock_changes_late[ring]++;
      used_late[ring] = lock_late[ring] && (used_late[ring] || run_late[ring] >= 5);
    end
    frame_early[ring][kept] = used_early[ring];
    frame_late[ring][kept] = used_late[ring];
  endfunction

  function automatic void group_decode(input int ring, input int frame_number, input int group);
    lane_result_t result;
    int slot;
    int f;
    slot = frame_number % HISTORY;
    for (int lane = 0; lane < 4; lane++) begin
      if (gen_syndrome[ring][lane] != '0) begin
        result = rs_decode(gen_syndrome[ring][lane]);
        decodes++;
        if (trace) $display("rx %s frame %0d group %0d lane %0d %s %0d", ring_name(ring), frame_number, group, lane, result.failed ? "failed" : "corrected", result.count);
        if (result.failed) begin
          rx_fail[ring][slot][group][lane] = 1'b1;
          total_failed[ring]++;
        end else begin
          for (int k = 0; k < int'(result.count); k++) begin
            f = group * GROUP_WORDS + int'(result.offset[k]);
            rx_correction[ring][slot][f][8 * lane +: 8] = rx_correction[ring][slot][f][8 * lane +: 8] ^ result.value[k];
          end
          total_corrected[ring] += longint'(result.count);
        end
      end
    end
    lane_outcome(ring, frame_number, group);
    if (group == 0) header_predict(ring, frame_number);
  endfunction

  // The bench's own decoder gives each lane's outcome. A correction that does not undo the errors
  // sent has reached another codeword, and that miscorrected word is what the next node and the
  // merge then see.
  function automatic void lane_outcome(input int ring, input int frame_number, input int group);
    int slot;
    int outcome;
    int symbols;
    logic [7:0] correction;
    slot = frame_number % HISTORY;
    for (int lane = 0; lane < 4; lane++) begin
      rx_outcome[ring][slot][group][lane] = 2'(LANE_CLEAN);
      if (gen_syndrome[ring][lane] == '0) continue;
      outcome = LANE_CORRECTED;
      symbols = 0;
      if (rx_fail[ring][slot][group][lane]) outcome = LANE_FAILED;
      for (int o = 0; o < GROUP_WORDS && outcome != LANE_FAILED; o++) begin
        correction = rx_correction[ring][slot][group * GROUP_WORDS + o][8 * lane +: 8];
        if (correction != 0) symbols++;
        if (correction != gen_error[ring][o][8 * lane +: 8]) outcome = LANE_MISCORRECTED;
      end
      rx_outcome[ring][slot][group][lane] = 2'(outcome);
      if (gen_good[ring] && ring_mode[ring] == MODE_GOOD) begin
        lane_outcomes[outcome]++;
        lane_symbols += longint'(symbols);
      end
      if (trace && outcome == LANE_MISCORRECTED) $display("rx %s frame %0d group %0d lane %0d miscorrected", ring_name(ring), frame_number, group, lane);
    end
  endfunction

  // the decoded header word 1 of a frame whose group 0 decoded in every lane
  function automatic bit header_decoded(input int ring, input int frame_number, output logic [31:0] header);
    int slot;
    slot = frame_number % HISTORY;
    header = '0;
    if (rx_tag[ring][slot] != frame_number || rx_fail[ring][slot][0] != '0) return 1'b0;
    header = rx_word[ring][slot][1] ^ rx_correction[ring][slot][1];
    return 1'b1;
  endfunction

  // a frame in use checks its decoded header against the flywheel, which holds the frame's own counter
  function automatic void header_predict(input int ring, input int frame_number);
    logic [31:0] header;
    int kept;
    kept = frame_number % KEPT;
    if (!header_decoded(ring, frame_number, header) || header[15:0] == counter_of(frame_number)) return;
    if (frame_early[ring][kept] && frame_late[ring][kept]) header_mismatch_expected[ring]++;
    else if (frame_early[ring][kept] || frame_late[ring][kept]) header_mismatch_unsure[ring] = 1'b1;
  endfunction

  function automatic void frame_begin(input int ring, input int frame_number);
    int slot;
    int kept;
    if (ring_next_pending[ring]) begin
      ring_mode[ring] = ring_mode_next[ring];
      ring_idle[ring] = ring_idle_next[ring];
      ring_next_pending[ring] = 1'b0;
    end
    slot = frame_number % HISTORY;
    kept = frame_number % KEPT;
    rx_tag[ring][slot] = frame_number;
    for (int g = 0; g < GROUPS; g++) rx_fail[ring][slot][g] = '0;
    frame_tag[ring][kept] = frame_number;
    frame_mode[ring][kept] = ring_mode[ring];
    frame_idle[ring][kept] = ring_idle[ring] && ring_mode[ring] == MODE_GOOD;
    frame_delay[ring][kept] = ring_delay(ring);
    if (ring == RING_A) frame_tick(frame_number);
  endfunction

  function automatic logic [31:0] ring_step(input int ring);
    longint position;
    int frame_number;
    int f;
    int group;
    int offset;
    int slot;
    logic [31:0] clean;
    logic [31:0] word;

    position = cycle + ring_shift[ring];
    if (position < 0) begin
      history_abs[ring][cycle % HISTORY_CYCLES] = -1;
      return '0;
    end
    frame_number = int'(position / FRAME_WORDS);
    f = int'(position % FRAME_WORDS);
    group = f / GROUP_WORDS;
    offset = f % GROUP_WORDS;
    slot = frame_number % HISTORY;
    if (f == 0) frame_begin(ring, frame_number);
    if (offset == 0) group_begin(ring, frame_number, group);

    case (ring_mode[ring])
      MODE_GOOD: begin
        if (offset < DATA_WORDS) begin
          clean = frame_content(ring, frame_number, group * DATA_WORDS + offset);
          for (int lane = 0; lane < 4; lane++) begin
            gen_parity[ring][lane] = parity_step(gen_parity[ring][lane], clean[8 * lane +: 8]);
          end
        end else begin
          for (int lane = 0; lane < 4; lane++) clean[8 * lane +: 8] = gen_parity[ring][lane][offset - DATA_WORDS];
        end
        word = clean ^ gen_error[ring][offset];
      end
      MODE_NOISE: word = mix(seed ^ 32'hC0FFEE, 32'(cycle), 32'(ring + 3));
      default: word = '0;
    endcase

    if (f == 0) lock_update(ring, frame_number, word);
    if (f == 0 && trace) $display("rx %s frame %0d at %0d mode %0d lock %0d%0d", ring_name(ring), frame_number, cycle, ring_mode[ring], lock_early[ring], lock_late[ring]);
    rx_word[ring][slot][f] = word;
    rx_correction[ring][slot][f] = '0;
    for (int lane = 0; lane < 4; lane++) begin
      gen_syndrome[ring][lane] = syndrome_step(gen_syndrome[ring][lane], word[8 * lane +: 8]);
    end
    if (offset == GROUP_WORDS - 1) group_decode(ring, frame_number, group);
    history_abs[ring][cycle % HISTORY_CYCLES] = position;
    return word;
  endfunction

  function automatic void ring_cut(input int ring, input int mode);
    ring_mode[ring] = mode;
    ring_next_pending[ring] = 1'b0;
  endfunction

  function automatic void ring_restore(input int ring, input bit idle);
    ring_mode_next[ring] = MODE_GOOD;
    ring_idle_next[ring] = idle;
    ring_next_pending[ring] = 1'b1;
  endfunction

  function automatic int current_frame(input int ring);
    longint position;
    position = cycle + ring_shift[ring];
    return position < 0 ? -1 : int'(position / FRAME_WORDS);
  endfunction

  function automatic int current_word(input int ring);
    longint position;
    position = cycle + ring_shift[ring];
    return position < 0 ? -1 : int'(position % FRAME_WORDS);
  endfunction

  // merge and timeline model
  int timeline_delay;
  bit timeline_valid;
  int timeline_tag [KEPT];
  bit timeline_history_valid [KEPT];
  int timeline_history [KEPT];
  int resync_from = -100;
  int resync_to = -100;
  int moves_expected;
  bit moves_unsure;
  int overflows_expected;
  int overflows_possible;
  int void_before;
  bit merge_possible;
  int lead_low_cache [int];
  int lead_high_cache [int];

  function automatic void lead_range(input int cycles, output int low, output int high);
    if (!lead_low_cache.exists(cycles)) begin
      lead_words(cycles, low, high);
      lead_low_cache[cycles] = low;
      lead_high_cache[cycles] = high;
    end
    low = lead_low_cache[cycles];
    high = lead_high_cache[cycles];
  endfunction

  // merge stops, settled with the frame: YES stopped, EITHER perhaps, NO as the locks give it
  int stop_tag [KEPT] = '{default: -1};
  int stop_state [KEPT];
  bit stopped;
  int stop_unsure_to = -100;
  int start_run_low [2];
  int start_run_high [2];

  function automatic int stop_of(input int m);
    if (stop_tag[m % KEPT] == m) return stop_state[m % KEPT];
    return stopped || m <= stop_unsure_to ? EITHER : NO;
  endfunction

  // each new wait of a ring outside the merge counts one overflow
  function automatic void overflow_count(input int low, input int high);
    if (low > DESKEW_LEAD_LIMIT) overflows_expected++;
    if (high > DESKEW_LEAD_LIMIT) overflows_possible++;
  endfunction

  function automatic int lock_state(input int ring, input int frame_number);
    int kept;
    int next;
    bit early_now;
    bit late_now;
    bit early_next;
    bit late_next;
    if (frame_number < 0 || frame_number < void_before) return NO;
    kept = frame_number % KEPT;
    next = (frame_number + 1) % KEPT;
    if (frame_tag[ring][kept] != frame_number) return NO;
    early_now = frame_early[ring][kept];
    late_now = frame_late[ring][kept];
    if (frame_tag[ring][next] == frame_number + 1) begin
      early_next = frame_early[ring][next];
      late_next = frame_late[ring][next];
    end else begin
      early_next = early_now;
      late_next = late_now;
    end
    if (early_now && late_now && early_next && late_next) return YES;
    if (!early_now && !late_now) return NO;
    return EITHER;
  endfunction

  function automatic int merge_state(input int m);
    bit long_a;
    bit long_b;
    int a0;
    int b0;
    int a1;
    int b1;
    int state;
    if (m < void_before) return NO;
    if (stop_of(m) == YES) return NO;
    a0 = part_taken(RING_A, m);
    b0 = part_taken(RING_B, m);
    a1 = m - 1 < void_before ? NO : part_taken(RING_A, m - 1);
    b1 = m - 1 < void_before ? NO : part_taken(RING_B, m - 1);
    long_a = 1'b1;
    long_b = 1'b1;
    for (int k = 0; k < 7; k++) begin
      if (m - k < void_before || part_taken(RING_A, m - k) != YES) long_a = 1'b0;
      if (m - k < void_before || part_taken(RING_B, m - k) != YES) long_b = 1'b0;
    end
    if ((a0 == YES && b0 == YES && a1 == YES && b1 == YES) || long_a || long_b) state = active_state(m);
    else if (a0 == NO && b0 == NO && a1 == NO && b1 == NO) state = NO;
    else state = EITHER;
    if (state == YES && stop_of(m) == EITHER) return EITHER;
    return state;
  endfunction

  // frame_tick stops the merge once no ring can be in it; this covers the frames it has not settled
  function automatic int active_state(input int m);
    for (int ring = 0; ring < 2; ring++) begin
      if (part_state(ring, m) != NO) return YES;
    end
    return EITHER;
  endfunction

  // a ring that takes part and fits the buffer can be in the merge, whatever the resynchronization
  function automatic int member_state(input int ring, input int m);
    int taken;
    int fit;
    taken = part_taken(ring, m);
    if (taken == NO) return NO;
    fit = fit_state(ring, m);
    if (fit == NO) return NO;
    return taken == YES && fit == YES ? YES : EITHER;
  endfunction

  // The merge stops once no ring can be in it, and restarts under the start rule: in the frame
  // both rings take part, or four frames after the first frame that one ring takes part alone.
  function automatic void stop_settle(input int m);
    int kept;
    int sure;
    int possible;
    int taken [2];
    bit restart_possible;
    bit restart_sure;
    kept = m % KEPT;
    stop_tag[kept] = m;
    stop_state[kept] = m <= stop_unsure_to ? EITHER : NO;
    if (!stopped) begin
      if (!timeline_valid) return;
      sure = 0;
      possible = 0;
      for (int ring = 0; ring < 2; ring++) begin
        if (member_state(ring, m) == YES) sure++;
        if (member_state(ring, m) != NO) possible++;
      end
      if (possible == 0) begin
        stopped = 1'b1;
        timeline_valid = 1'b0;
        stop_state[kept] = EITHER;
        for (int ring = 0; ring < 2; ring++) begin
          start_run_low[ring] = 0;
          start_run_high[ring] = 0;
        end
      end else if (sure == 0) begin
        // a stop here is not certain, and after one the restart would come within six frames
        stop_state[kept] = EITHER;
        stop_unsure_to = m + 6;
        mark_resync(m - 4, m + 6);
      end
      return;
    end
    for (int ring = 0; ring < 2; ring++) begin
      taken[ring] = part_taken(ring, m);
      start_run_low[ring] = taken[ring] == YES ? start_run_low[ring] + 1 : 0;
      start_run_high[ring] = taken[ring] != NO ? start_run_high[ring] + 1 : 0;
    end
    restart_possible = (taken[RING_A] != NO && taken[RING_B] != NO) || start_run_high[RING_A] > 4 || start_run_high[RING_B] > 4;
    restart_sure = (taken[RING_A] == YES && taken[RING_B] == YES) || start_run_low[RING_A] > 4 || start_run_low[RING_B] > 4;
    if (restart_possible || m <= stop_unsure_to) stop_state[kept] = EITHER;
    else stop_state[kept] = YES;
    if (restart_sure) stopped = 1'b0;
  endfunction

  // a ring takes part while it is used and its frame has its sync word and no idle mark
  function automatic int part_taken(input int ring, input int m);
    int kept;
    int lock;
    int idle;
    kept = m % KEPT;
    if (m < void_before || frame_tag[ring][kept] != m || frame_mode[ring][kept] != MODE_GOOD) return NO;
    lock = lock_state(ring, m);
    if (lock == NO) return NO;
    idle = idle_state(ring, m);
    if (idle == YES) return NO;
    return lock == YES && idle == NO ? YES : EITHER;
  endfunction

  // a header that fails or disagrees with the flywheel is ignored, so the idle mark of the last good header holds
  function automatic int idle_state(input int ring, input int m);
    int kept;
    logic [31:0] header;
    for (int k = m; k > m - 8; k--) begin
      kept = k % KEPT;
      if (k < void_before || frame_tag[ring][kept] != k) return EITHER;
      if (frame_mode[ring][kept] == MODE_GOOD && header_delta_frame[ring] != k && rx_tag[ring][k % HISTORY] != k) begin
        return frame_idle[ring][kept] ? YES : NO;
      end
      if (frame_mode[ring][kept] == MODE_GOOD && header_decoded(ring, k, header) && header[15:0] == counter_of(k)) begin
        return header[16] ? YES : NO;
      end
    end
    return EITHER;
  endfunction

  // a ring joins the merge once it takes part
  function automatic bit joining(input int ring, input int m);
    return part_taken(ring, m) == YES && part_taken(ring, m - 1) != YES;
  endfunction

  function automatic bit resync_frame(input int m);
    return m >= resync_from && m <= resync_to;
  endfunction

  function automatic void mark_resync(input int from, input int to);
    resync_from = from;
    resync_to = to;
  endfunction

  function automatic int fit_state(input int ring, input int m);
    int kept;
    int lead;
    int low;
    int high;
    int timeline;
    bit valid;
    kept = m % KEPT;
    if (timeline_tag[kept] == m) begin
      valid = timeline_history_valid[kept];
      timeline = timeline_history[kept];
    end else begin
      valid = timeline_valid;
      timeline = timeline_delay;
    end
    if (!valid) return YES;
    if (frame_tag[ring][kept] != m) return EITHER;
    lead = timeline - frame_delay[ring][kept];
    if (lead < 0) begin
      lead_range(-lead, low, high);
      return low > DESKEW_LEAD_LIMIT ? NO : EITHER;
    end
    lead_range(lead, low, high);
    if (high <= DESKEW_LEAD_LIMIT) return YES;
    if (low > DESKEW_LEAD_LIMIT) return NO;
    return EITHER;
  endfunction

  function automatic int part_state(input int ring, input int m);
    int kept;
    int now;
    int previous;
    int fit;
    int idle;
    kept = m % KEPT;
    if (m < void_before || frame_tag[ring][kept] != m || frame_mode[ring][kept] != MODE_GOOD || stop_of(m) == YES) return NO;
    now = lock_state(ring, m);
    if (now == NO) return NO;
    idle = idle_state(ring, m);
    if (idle == YES) return NO;
    fit = fit_state(ring, m);
    if (fit == NO) return NO;
    previous = lock_state(ring, m - 1);
    if (now == YES && previous == YES && fit == YES && idle == NO && !resync_frame(m) && stop_of(m) == NO) return YES;
    return EITHER;
  endfunction

  // runs at each frame start of ring A and settles the frame two back, whose lock states are final by then
  function automatic void frame_tick(input int frame_number);
    int m;
    int state;
    int later;
    int now [2];
    int previous [2];
    int delay;
    int low;
    int high;
    int kept;
    int member;
    m = frame_number - 2;
    if (m < 0) return;
    kept = m % KEPT;
    stop_settle(m);
    state = merge_state(m);
    for (int ring = 0; ring < 2; ring++) begin
      now[ring] = part_taken(ring, m);
      previous[ring] = lock_state(ring, m - 1);
    end
    if (state == NO) begin
      timeline_valid = 1'b0;
    end else if (!timeline_valid) begin
      if (state == YES) begin
        later = -1 << 30;
        for (int ring = 0; ring < 2; ring++) begin
          if (now[ring] == YES && frame_delay[ring][kept] > later) later = frame_delay[ring][kept];
        end
        timeline_valid = 1'b1;
        timeline_delay = later;
        mark_resync(m - 4, m + 1);
        for (int ring = 0; ring < 2; ring++) begin
          if (now[ring] == YES) begin
            lead_range(timeline_delay - frame_delay[ring][kept], low, high);
            overflow_count(low, high);
          end
        end
      end
    end else begin
      for (int ring = 0; ring < 2; ring++) begin
        if (joining(ring, m)) begin
          delay = frame_delay[ring][kept];
          if (delay > timeline_delay) begin
            // the timeline steps back only if the ring in the merge leads the later ring by no more than the limit
            member = member_state(1 - ring, m) != NO ? frame_delay[1 - ring][kept] : timeline_delay;
            lead_range(delay - member, low, high);
            overflow_count(low, high);
            if (low <= DESKEW_LEAD_LIMIT) begin
              if (high > DESKEW_LEAD_LIMIT) moves_unsure = 1'b1;
              else moves_expected++;
              timeline_delay = delay;
              mark_resync(m - 3, m + 3);
            end
          end else begin
            lead_range(timeline_delay - delay, low, high);
            overflow_count(low, high);
          end
        end
      end
    end
    timeline_tag[kept] = m;
    timeline_history_valid[kept] = timeline_valid;
    timeline_history[kept] = timeline_delay;
  endfunction

  // slot table shadow
  logic [15:0] table_now [AUDIO_SLOTS];
  logic [15:0] table_before [AUDIO_SLOTS];
  longint table_from [AUDIO_SLOTS];
  longint table_until [AUDIO_SLOTS];
  int table_last_word = -1;

  function automatic int table_entry(input int slot, input longint low, input longint high, output logic [15:0] old_entry, output logic [15:0] new_entry);
    new_entry = table_now[slot];
    old_entry = table_before[slot];
    if (old_entry == new_entry || low >= table_until[slot]) return 1;
    if (high < table_from[slot]) begin
      new_entry = old_entry;
      return 1;
    end
    return 2;
  endfunction

  function automatic void table_clear();
    for (int s = 0; s < AUDIO_SLOTS; s++) begin
      table_now[s] = '0;
      table_before[s] = '0;
      table_from[s] = 0;
      table_until[s] = 0;
    end
    table_last_word = -1;
  endfunction

  function automatic void table_landed(input longint completed);
    if (table_last_word < 0) return;
    for (int half = 0; half < 2; half++) begin
      if (table_until[2 * table_last_word + half] > completed) table_until[2 * table_last_word + half] = completed;
    end
  endfunction

  function automatic void table_apply(input int word, input logic [31:0] value, input longint started, input longint completed);
    int slot;
    table_landed(completed);
    for (int half = 0; half < 2; half++) begin
      slot = 2 * word + half;
      table_before[slot] = table_now[slot];
      table_now[slot] = value[16 * half +: 16];
      table_from[slot] = started;
      table_until[slot] = completed + FRAME_WORDS + 64;
    end
    table_last_word = word;
  endfunction

  // local input buffer model
  logic [31:0] local_value [2][CHANNELS];
  logic [31:0] local_other [2][CHANNELS];
  bit local_unsure [2][CHANNELS];

  // accepts close to a frame start, kept until the start has been seen at the port
  localparam int RECENT = 32;
  localparam int START_LEAD = 16;
  longint recent_cycle [RECENT];
  int recent_channel [RECENT];
  bit recent_half [RECENT];
  bit recent_open [RECENT];
  logic [31:0] recent_word [RECENT];
  logic [31:0] recent_value [RECENT];
  logic [31:0] recent_other [RECENT];
  bit recent_unsure [RECENT];
  int recent_next;
  longint half_closed [2];
  bit half_close_seen [2];
  int window_carry;
  bit window_carry_half;
  longint closed_ready [$];
  logic [15:0] closed_counter [$];

  function automatic int local_values(input logic [15:0] counter, input int channel, output logic [31:0] first, output logic [31:0] second);
    first = local_value[counter[0]][channel];
    second = local_other[counter[0]][channel];
    return local_unsure[counter[0]][channel] ? 2 : 1;
  endfunction

  function automatic void local_clear();
    for (int h = 0; h < 2; h++) begin
      for (int c = 0; c < CHANNELS; c++) begin
        local_value[h][c] = '0;
        local_other[h][c] = '0;
        local_unsure[h][c] = 1'b0;
      end
    end
    for (int k = 0; k < RECENT; k++) recent_open[k] = 1'b0;
    closed_ready.delete();
    closed_counter.delete();
    half_close_seen[0] = 1'b0;
    half_close_seen[1] = 1'b0;
    window_carry = 0;
  endfunction

  // mailbox model
  int window_base = 0;
  int window_length = 0;
  logic [31:0] tx_mailbox [16];
  bit mbx_armed;
  logic [15:0] mbx_first;
  logic [15:0] mbx_last;
  int mbx_sent [2];
  logic [31:0] mbx_words [16];
  int mbx_base;
  int mbx_length;
  int mbx_sent_frame = -1;
  int message_cut [2] = '{-1, -1};

  // a test that judges the transmit mailbox at the ports itself lets the message into any frame
  bit message_any_frame = 1'b0;

  function automatic bit counter_in(input logic [15:0] value, input logic [15:0] first, input logic [15:0] last);
    return 16'(value - first) <= 16'(last - first);
  endfunction

  function automatic bit message_candidate(input int ring, input logic [15:0] counter);
    if (message_any_frame) return mbx_length != 0;
    if (!mbx_armed || mbx_sent[ring] >= 0 || mbx_length == 0) return 1'b0;
    if (mbx_sent[1 - ring] >= 0) return counter == 16'(mbx_sent[1 - ring]);
    return counter_in(counter, mbx_first, mbx_last);
  endfunction

  // tx trackers
  bit tracker_active [2];
  int tracker_pos [2];
  longint tracker_start [2];
  bit tracker_sync [2];
  int tracker_phase [2];
  bit tracker_switched [2];
  int tracker_switch_group [2];
  bit tracker_aligned [2];
  int tracker_rx_frame [2];
  logic [15:0] tracker_header [2];
  logic [15:0] tracker_counter [2];
  bit tracker_counter_known [2];
  syndrome_t tracker_syndrome [2][4];
  bit tracker_group_whole [2];
  bit tracker_message [2];
  int tracker_message_hits [2];
  longint tracker_last_sync [2];
  bit tracker_last_sync_valid [2];
  int tracker_hop [2];
  int tracker_last_kind [2];
  logic [31:0] tx_previous [2];
  bit tx_previous_valid [2];
  bit sweep_reported [2];

  int sent_tag [2][KEPT];
  longint sent_start [2][KEPT];
  int sent_kind [2][KEPT];
  int offset_expected;
  bit offset_known;
  longint offset_settle;

  function automatic void tracker_reset();
    for (int ring = 0; ring < 2; ring++) begin
      tracker_active[ring] = 1'b0;
      tracker_counter_known[ring] = 1'b0;
      tracker_last_sync_valid[ring] = 1'b0;
      tracker_message[ring] = 1'b0;
      tracker_last_kind[ring] = -1;
      tx_previous_valid[ring] = 1'b0;
      for (int k = 0; k < KEPT; k++) sent_tag[ring][k] = -1;
    end
  endfunction

  function automatic bit member(input logic [31:0] word, input logic [31:0] set [4], input int count);
    for (int i = 0; i < count; i++) begin
      if (set[i] == word) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic void add_candidate(inout logic [31:0] set [4], inout int count, input logic [31:0] word);
    if (member(word, set, count) || count >= 4) return;
    set[count] = word;
    count++;
  endfunction

  // expected words at a data position, with every outcome that the rules leave open
  function automatic int candidates(input int ring, input int p, input logic [31:0] base, input logic [15:0] counter, input longint at_cycle, output logic [31:0] set [4]);
    int count;
    int entries;
    int locals;
    int c;
    logic [15:0] entry [2];
    logic [31:0] first;
    logic [31:0] second;
    count = 0;
    for (int i = 0; i < 4; i++) set[i] = '0;
    if (p >= AUDIO_FIRST && p < CONTROL_FIRST) begin
      entries = table_entry(p - AUDIO_FIRST, at_cycle - 48, at_cycle, entry[0], entry[1]);
      for (int e = 2 - entries; e < 2; e++) begin
        if (entry[e][SLOT_ADD]) begin
          locals = local_values(counter, int'(entry[e][7:0]), first, second);
          add_candidate(set, count, first);
          if (locals == 2) add_candidate(set, count, second);
        end else begin
          add_candidate(set, count, base);
        end
      end
      return count;
    end
    if (p >= CONTROL_FIRST && tracker_message[ring]) begin
      c = p - CONTROL_FIRST;
      if (c >= mbx_base && c < mbx_base + mbx_length) begin
        add_candidate(set, count, mbx_words[c - mbx_base]);
      end
    end
    add_candidate(set, count, base);
    return count;
  endfunction

  function automatic void tx_mismatch(input int ring, input int f, input logic [31:0] seen, input logic [31:0] forward [4], input int forward_count, input logic [31:0] idle [4], input int idle_count);
    string text;
    frame_mismatches_shown[ring]++;
    if (frame_mismatches_shown[ring] > 3) begin
      mismatches++;
      return;
    end
    text = $sformatf("ring %s tx frame %04h word %0d (payload %0d): seen %08h", ring_name(ring), tracker_counter_known[ring] ? tracker_counter[ring] : tracker_header[ring], f, payload_of(f), seen);
    if (forward_count > 0) text = {text, $sformatf(", forwarded would be %08h", forward[0])};
    if (forward_count > 1) text = {text, $sformatf(" or %08h", forward[1])};
    if (idle_count > 0) text = {text, $sformatf(", idle would be %08h", idle[0])};
    if (idle_count > 1) text = {text, $sformatf(" or %08h", idle[1])};
    mismatch(text);
  endfunction

  function automatic void record_tx_frame(input int ring, input logic [15:0] counter, input longint start, input int kind);
    int k;
    int other;
    longint difference;
    k = int'(counter) % KEPT;
    other = 1 - ring;
    sent_tag[ring][k] = int'(counter);
    sent_start[ring][k] = start;
    sent_kind[ring][k] = kind;
    if (sent_tag[other][k] != int'(counter) || sent_kind[other][k] < 0) return;
    difference = sent_start[RING_A][k] - sent_start[RING_B][k];
    if (difference > 2000 || difference < -2000) return;
    if (sent_kind[RING_A][k] == PHASE_FORWARD && sent_kind[RING_B][k] == PHASE_FORWARD) begin
      if (difference >= -1200 && difference <= 1199) begin
        offset_expected = int'(difference);
        offset_known = 1'b1;
      end
    end else if (offset_known && cycle > offset_settle) begin
      offsets_checked++;
      if (difference != longint'(offset_expected)) begin
        mismatch($sformatf("frame %04h starts %0d cycles after on ring A than on ring B, expected the offset %0d (A %s, B %s)",
                           counter, difference, offset_expected,
                           sent_kind[RING_A][k] == PHASE_FORWARD ? "forwarding" : "idle",
                           sent_kind[RING_B][k] == PHASE_FORWARD ? "forwarding" : "idle"));
      end
    end
  endfunction

  // a frame cut short ahead of its window gives the message up on that ring
  function automatic void message_close(input int ring, input logic [15:0] counter);
    bit cut;
    if (!tracker_message[ring] || message_any_frame) return;
    cut = tracker_message_hits[ring] == 0 && tracker_pos[ring] < word_of(CONTROL_FIRST + mbx_base);
    if (tracker_message_hits[ring] == mbx_length || cut) begin
      mbx_sent[ring] = int'(counter);
      if (cut) message_cut[ring] = int'(counter);
      else messages_sent++;
      if (mbx_sent[1 - ring] >= 0 && mbx_sent[1 - ring] != int'(counter)) begin
        mismatch($sformatf("mailbox message sent in frame %04h on ring %s but in frame %04h on ring %s",
                           counter, ring_name(ring), mbx_sent[1 - ring], ring_name(1 - ring)));
      end
      if (mbx_sent[1 - ring] >= 0) mbx_sent_frame = int'(counter);
    end else if (tracker_message_hits[ring] != 0) begin
      mismatch($sformatf("ring %s frame %04h carries %0d of %0d mailbox words", ring_name(ring), counter, tracker_message_hits[ring], mbx_length));
    end else if (counter == mbx_last || (mbx_sent[1 - ring] >= 0 && int'(counter) == mbx_sent[1 - ring])) begin
      mismatch($sformatf("armed message missing from ring %s frame %04h", ring_name(ring), counter));
      mbx_sent[ring] = int'(counter);
    end
  endfunction

  function automatic void tx_frame_close(input int ring);
    int length;
    int required;
    bit forwarded;
    bit idle;
    logic [15:0] counter;
    length = tracker_pos[ring] + 1;
    required = tracker_rx_frame[ring] >= 0 ? lock_state(ring, tracker_rx_frame[ring]) : NO;
    counter = tracker_counter_known[ring] ? tracker_counter[ring] : tracker_header[ring];
    forwarded = (tracker_phase[ring] == PHASE_FORWARD && !tracker_switched[ring]) || (tracker_phase[ring] == PHASE_BOTH && required == YES && tracker_aligned[ring]);
    idle = (tracker_phase[ring] == PHASE_IDLE && !tracker_switched[ring]) || (tracker_phase[ring] == PHASE_BOTH && required == NO);
    if (tracker_rx_frame[ring] >= void_before && tracker_aligned[ring] && frame_early[ring][tracker_rx_frame[ring] % KEPT] && frame_late[ring][tracker_rx_frame[ring] % KEPT]
        && tracker_phase[ring] == PHASE_IDLE && !tracker_switched[ring]) begin
      mismatch($sformatf("ring %s sent frame %04h idle although its receiver was locked at the frame start", ring_name(ring), counter));
    end else if (length == FRAME_WORDS && tracker_sync[ring]) begin
      if (required == YES && !(tracker_aligned[ring] && tracker_phase[ring] != PHASE_IDLE && !tracker_switched[ring])) begin
        mismatch($sformatf("ring %s sent frame %04h idle although its receiver was locked", ring_name(ring), counter));
      end
      if (required == NO && (tracker_phase[ring] == PHASE_FORWARD || tracker_switched[ring])) begin
        mismatch($sformatf("ring %s forwarded frame %04h without lock", ring_name(ring), counter));
      end
      // a frame locked from its sync to the next one is forwarded whole
      if (tracker_switched[ring] && tracker_aligned[ring] && tracker_rx_frame[ring] >= void_before
          && frame_tag[ring][tracker_rx_frame[ring] % KEPT] == tracker_rx_frame[ring]
          && frame_early[ring][tracker_rx_frame[ring] % KEPT] && frame_late[ring][tracker_rx_frame[ring] % KEPT]) begin
        mismatch($sformatf("ring %s went idle in group %0d of frame %04h, which its receiver had in lock up to the next sync",
                           ring_name(ring), tracker_switch_group[ring], counter));
      end
      if (forwarded) forwarded_frames[ring]++;
      if (idle) idle_frames[ring]++;
      if (forwarded || idle) record_tx_frame(ring, counter, tracker_start[ring], forwarded ? PHASE_FORWARD : PHASE_IDLE);
    end
    if (forwarded && required == YES && tracker_hop[ring] >= 0) begin
      if (tracker_hop[ring] < hop_latency_min) hop_latency_min = tracker_hop[ring];
      if (tracker_hop[ring] > hop_latency_max) hop_latency_max = tracker_hop[ring];
      if (tracker_hop[ring] != HOP_LATENCY) mismatch($sformatf("ring %s hop latency %0d cycles, expected %0d", ring_name(ring), tracker_hop[ring], HOP_LATENCY));
    end
    tracker_last_kind[ring] = forwarded ? PHASE_FORWARD : idle ? PHASE_IDLE : PHASE_BOTH;
    if (trace) $display("tx %s frame %04h start %0d length %0d %s%s rx frame %0d lock %0d aligned %0d hop %0d", ring_name(ring), counter, tracker_start[ring], length,
                            tracker_phase[ring] == PHASE_FORWARD ? "forward" : tracker_phase[ring] == PHASE_IDLE ? "idle" : "both", tracker_switched[ring] ? " switched" : "",
                            tracker_rx_frame[ring], required, tracker_aligned[ring], tracker_hop[ring]);
    message_close(ring, counter);
    if (ring == RING_A) begin
      if (!window_in_frame) underrun_unsure = 1'b1;
      window_in_frame = 1'b0;
    end
  endfunction

  function automatic void tx_frame_open(input int ring, input longint u, input bit sync_start, input logic [31:0] header);
    longint position;
    longint interval;
    int frame_number;
    tracker_active[ring] = 1'b1;
    tracker_pos[ring] = 0;
    tracker_start[ring] = u;
    tracker_sync[ring] = sync_start;
    position = ring_position(ring, u - HOP_EDGES);
    tracker_aligned[ring] = position >= 0 && position % FRAME_WORDS == 0;
    tracker_rx_frame[ring] = position >= 0 ? int'(position / FRAME_WORDS) : -1;
    tracker_phase[ring] = PHASE_BOTH;
    tracker_switched[ring] = 1'b0;
    tracker_switch_group[ring] = -1;
    tracker_group_whole[ring] = 1'b0;
    tracker_counter_known[ring] = 1'b0;
    tracker_header[ring] = header[15:0];
    frame_mismatches_shown[ring] = 0;

    if (sync_start) begin
      if (tracker_last_sync_valid[ring]) begin
        interval = u - tracker_last_sync[ring];
        if (interval > longint'(frame_cycles_max)) frame_cycles_max = int'(interval);
        if (interval > FRAME_WORDS) mismatch($sformatf("ring %s sync words %0d cycles apart", ring_name(ring), interval));
      end
      tracker_last_sync[ring] = u;
      tracker_last_sync_valid[ring] = 1'b1;
    end else begin
      tracker_last_sync_valid[ring] = 1'b0;
    end

    // hop latency from the forwarded header
    tracker_hop[ring] = -1;
    if (sync_start) begin
      for (longint k = u - 1000; k <= u - 100; k++) begin
        position = ring_position(ring, k);
        if (position >= 0 && position % FRAME_WORDS == 0) begin
          frame_number = int'(position / FRAME_WORDS);
          if (rx_tag[ring][frame_number % HISTORY] == frame_number && (rx_word[ring][frame_number % HISTORY][1] ^ rx_correction[ring][frame_number % HISTORY][1]) == header) begin
            tracker_hop[ring] = int'(u - k - 1);
          end
        end
      end
    end

    tracker_message[ring] = 1'b0;
    tracker_message_hits[ring] = 0;
    if (sync_start) local_frame_start(header[0], u);
  endfunction

  function automatic void tx_word_check(input int ring, input logic [31:0] word, input longint u);
    int f;
    int group;
    int offset;
    int p;
    int frame_number;
    int slot;
    int forward_count;
    int idle_count;
    bit forward_match;
    bit idle_match;
    bit failed;
    bit zero;
    bit poisoned;
    longint position;
    logic [31:0] base;
    logic [31:0] forward [4];
    logic [31:0] idle [4];
    lane_result_t result;

    f = tracker_pos[ring];
    group = f / GROUP_WORDS;
    offset = f % GROUP_WORDS;
    if (offset == 0) begin
      tracker_group_whole[ring] = 1'b1;
      for (int lane = 0; lane < 4; lane++) tracker_syndrome[ring][lane] = '0;
    end
    for (int lane = 0; lane < 4; lane++) tracker_syndrome[ring][lane] = syndrome_step(tracker_syndrome[ring][lane], word[8 * lane +: 8]);
    if (f == 1) tracker_header[ring] = word[15:0];
    if (f == 2) begin
      tracker_counter[ring] = tracker_aligned[ring] ? counter_of(tracker_rx_frame[ring]) : tracker_header[ring];
      tracker_counter_known[ring] = 1'b1;
      tracker_message[ring] = message_candidate(ring, tracker_counter[ring]);
    end

    position = ring_position(ring, u - HOP_EDGES);
    frame_number = position >= 0 ? int'(position / FRAME_WORDS) : -1;
    slot = frame_number >= 0 ? frame_number % HISTORY : 0;

    if (offset < DATA_WORDS) begin
      p = group * DATA_WORDS + offset;
      forward_count = 0;
      idle_count = 0;
      for (int i = 0; i < 4; i++) begin
        forward[i] = '0;
        idle[i] = '0;
      end
      if (position >= 0 && position % FRAME_WORDS == f && rx_tag[ring][slot] == frame_number) begin
        base = rx_word[ring][slot][f] ^ rx_correction[ring][slot][f];
        forward_count = candidates(ring, p, base, counter_of(frame_number), u, forward);
      end
      if (f == 0) begin
        idle[0] = SYNC_WORD;
        idle_count = 1;
      end else if (f == 1) begin
        idle[0] = {15'd0, 1'b1, word[15:0]};
        idle_count = 1;
      end else if (p < AUDIO_FIRST) begin
        idle_count = 1;
      end else begin
        idle_count = candidates(ring, p, '0, tracker_header[ring], u, idle);
      end
      forward_match = member(word, forward, forward_count);
      idle_match = member(word, idle, idle_count);
      words_checked[ring]++;
      if (p >= AUDIO_FIRST && p < CONTROL_FIRST && table_now[p - AUDIO_FIRST][SLOT_ADD]) adds_checked[ring]++;

      case (tracker_phase[ring])
        PHASE_BOTH: begin
          if (forward_match && !idle_match) tracker_phase[ring] = PHASE_FORWARD;
          else if (idle_match && !forward_match) tracker_phase[ring] = PHASE_IDLE;
          else if (!forward_match && !idle_match) tx_mismatch(ring, f, word, forward, forward_count, idle, idle_count);
        end
        PHASE_FORWARD: begin
          if (!forward_match) begin
            if (idle_match) begin
              tracker_phase[ring] = PHASE_IDLE;
              tracker_switched[ring] = 1'b1;
              tracker_switch_group[ring] = group;
            end else begin
              tx_mismatch(ring, f, word, forward, forward_count, idle, idle_count);
            end
          end
        end
        default: begin
          if (!idle_match) tx_mismatch(ring, f, word, forward, forward_count, idle, idle_count);
        end
      endcase

      if (tracker_message[ring] && p >= CONTROL_FIRST) begin
        if (p - CONTROL_FIRST >= mbx_base && p - CONTROL_FIRST < mbx_base + mbx_length) begin
          if (word == mbx_words[p - CONTROL_FIRST - mbx_base]) tracker_message_hits[ring]++;
        end
      end
    end

    // recomputed parity, poisoned for a lane that failed in the receiver
    if (offset == GROUP_WORDS - 1 && tracker_group_whole[ring] && tracker_switch_group[ring] != group) begin
      parity_groups_checked[ring]++;
      for (int lane = 0; lane < 4; lane++) begin
        failed = 1'b0;
        if (frame_number >= 0 && rx_tag[ring][slot] == frame_number && position % FRAME_WORDS == f) failed = rx_fail[ring][slot][group][lane];
        zero = tracker_syndrome[ring][lane] == '0;
        poisoned = tracker_syndrome[ring][lane] == poison_syndromes;
        if (tracker_phase[ring] == PHASE_IDLE) begin
          if (!zero) mismatch($sformatf("ring %s idle frame %04h group %0d lane %0d parity invalid", ring_name(ring), tracker_header[ring], group, lane));
        end else if (tracker_phase[ring] == PHASE_FORWARD) begin
          if (failed && !poisoned) mismatch($sformatf("ring %s frame %04h group %0d lane %0d failed in the receiver but its parity is not poisoned (syndromes %016h, poison %016h)", ring_name(ring), tracker_counter[ring], group, lane, tracker_syndrome[ring][lane], poison_syndromes));
          if (!failed && !zero) mismatch($sformatf("ring %s frame %04h group %0d lane %0d parity invalid", ring_name(ring), tracker_counter[ring], group, lane));
        end else if (!zero && !(failed && poisoned)) begin
          mismatch($sformatf("ring %s frame %04h group %0d lane %0d parity neither valid nor poisoned", ring_name(ring), tracker_header[ring], group, lane));
        end
        if (failed && poisoned) begin
          result = rs_decode(tracker_syndrome[ring][lane]);
          if (!result.failed) mismatch($sformatf("ring %s poisoned codeword decodes at the next node", ring_name(ring)));
          poison_lanes_checked[ring]++;
        end
      end
    end
  endfunction

  function automatic void tx_step(input int ring, input logic [31:0] sample);
    logic [31:0] word;
    longint u;
    longint position;
    int frame_number;
    bit start;
    bit sync_start;
    if (line_low || cycle <= line_release_cycle + 2) begin
      if (judged && rst_line_n == 1'b0 && cycle - 1 > line_assert_cycle && sample != '0) begin
        mismatch($sformatf("ring %s tx %08h while the line reset is asserted", ring_name(ring), sample));
      end
      tracker_active[ring] = 1'b0;
      tx_previous_valid[ring] = 1'b0;
      return;
    end
    if (!tx_previous_valid[ring]) begin
      tx_previous[ring] = sample;
      tx_previous_valid[ring] = 1'b1;
      return;
    end
    word = tx_previous[ring];
    tx_previous[ring] = sample;
    u = cycle - 2;
    start = 1'b0;
    sync_start = 1'b0;
    if (word == SYNC_WORD && sample[31:17] == '0) begin
      start = 1'b1;
      sync_start = 1'b1;
    end else if (tracker_active[ring] && tracker_pos[ring] == FRAME_WORDS - 1) begin
      start = 1'b1;
    end
    // a receiver locked at its frame start has that frame forwarded from the start
    position = ring_position(ring, u - HOP_EDGES);
    if (position >= 0 && position % FRAME_WORDS == 0 && line_running() && !start) begin
      frame_number = int'(position / FRAME_WORDS);
      if (frame_number >= void_before && frame_tag[ring][frame_number % KEPT] == frame_number && frame_early[ring][frame_number % KEPT] && frame_late[ring][frame_number % KEPT]) begin
        mismatch($sformatf("ring %s did not start frame %04h when its locked receiver did", ring_name(ring), counter_of(frame_number)));
      end
    end
    if (start) begin
      if (tracker_active[ring]) tx_frame_close(ring);
      tx_frame_open(ring, u, sync_start, sample);
    end else if (tracker_active[ring]) begin
      tracker_pos[ring]++;
    end else begin
      if (cycle > line_release_cycle + SWEEP_CYCLES && !sweep_reported[ring]) begin
        mismatch($sformatf("ring %s sent no frame during the initialization sweep", ring_name(ring)));
        sweep_reported[ring] = 1'b1;
      end
      return;
    end
    tx_word_check(ring, word, u);
  endfunction

  // local input neighbour
  int neighbour_mode = NEIGHBOUR_FAST;
  int neighbour_gap = 4;
  int neighbour_short = 200;
  bit neighbour_duplicate = 1'b0;
  bit window_open;
  logic [15:0] window_target;
  int window_sent;
  int window_accepted;
  int window_first;
  int window_stride;
  int window_wait;
  int underrun_expected;
  bit underrun_unsure;
  bit window_in_frame;
  bit ready_sample;

  function automatic void recent_accept(input bit h, input int channel, input logic [31:0] word);
    recent_cycle[recent_next] = cycle;
    recent_channel[recent_next] = channel;
    recent_half[recent_next] = h;
    recent_open[recent_next] = 1'b1;
    recent_word[recent_next] = word;
    recent_value[recent_next] = local_value[h][channel];
    recent_other[recent_next] = local_other[h][channel];
    recent_unsure[recent_next] = local_unsure[h][channel];
    recent_next = (recent_next + 1) % RECENT;
  endfunction

  // a frame start seen at the port settles the neighbour's last words and excuses the ready samples just before it
  function automatic void local_frame_start(input bit h, input longint u);
    half_closed[h] = u;
    half_close_seen[h] = 1'b1;
    while (closed_ready.size() > 0 && closed_ready[closed_ready.size() - 1] >= u - START_LEAD) begin
      void'(closed_ready.pop_back());
      void'(closed_counter.pop_back());
    end
  endfunction

  // A frame of parity h that starts where the window estimate did not expect it, as when a
  // transmitter changes from idle to forwarding, closes half h under the neighbour's last words.
  // Words accepted after the port start went to the other half. The read stage starts the frame
  // up to 14 cycles ahead of the port, so a word accepted in those cycles may be in either half.
  function automatic void half_close_settle(input bit h);
    int k;
    int channel;
    for (int i = 1; i <= RECENT; i++) begin
      k = (recent_next - i + RECENT) % RECENT;
      if (recent_open[k] && recent_half[k] == h && recent_cycle[k] >= half_closed[h] - START_LEAD) begin
        channel = recent_channel[k];
        local_value[h][channel] = recent_value[k];
        local_other[h][channel] = recent_other[k];
        local_unsure[h][channel] = recent_unsure[k];
      end
    end
    for (int i = RECENT; i >= 1; i--) begin
      k = (recent_next - i + RECENT) % RECENT;
      if (recent_open[k] && recent_half[k] == h && recent_cycle[k] >= half_closed[h] - START_LEAD) begin
        channel = recent_channel[k];
        if (recent_cycle[k] > half_closed[h]) begin
          if (window_open && window_target[0] == h) window_accepted--;
          window_carry++;
          window_carry_half = !h;
        end else begin
          local_other[h][channel] = local_value[h][channel];
          local_value[h][channel] = recent_word[k];
          local_unsure[h][channel] = 1'b1;
          underrun_unsure = 1'b1;
        end
        local_other[!h][channel] = local_value[!h][channel];
        local_value[!h][channel] = recent_word[k];
        local_unsure[!h][channel] = recent_cycle[k] <= half_closed[h];
        recent_open[k] = 1'b0;
      end
    end
  endfunction

  function automatic int neighbour_channel(input int index);
    if (index >= CHANNELS) return (window_first + 3 * window_stride) % CHANNELS;
    return (window_first + index * window_stride) % CHANNELS;
  endfunction

  function automatic int neighbour_total();
    int total;
    total = neighbour_mode == NEIGHBOUR_SHORT ? neighbour_short : CHANNELS;
    if (neighbour_duplicate && neighbour_mode != NEIGHBOUR_SHORT) total++;
    return total;
  endfunction

  function automatic bit window_estimate(output logic [15:0] target);
    longint later;
    longint earlier;
    target = '0;
    if (!line_running()) return 1'b0;
    if (!(tracker_active[RING_A] && tracker_active[RING_B] && tracker_counter_known[RING_A] && tracker_counter_known[RING_B])) return 1'b0;
    if (tracker_counter[RING_A] != tracker_counter[RING_B]) return 1'b0;
    later = tracker_start[RING_A] > tracker_start[RING_B] ? tracker_start[RING_A] : tracker_start[RING_B];
    earlier = tracker_start[RING_A] < tracker_start[RING_B] ? tracker_start[RING_A] : tracker_start[RING_B];
    if (cycle < later + 32 || cycle > earlier + FRAME_WORDS - 80) return 1'b0;
    target = tracker_counter[RING_A] + 16'd1;
    return 1'b1;
  endfunction

  function automatic void window_closed_check();
    int ahead;
    int behind;
    while (closed_ready.size() > 0 && closed_ready[0] < cycle - START_LEAD - 4) begin
      mismatch($sformatf("loc_in_ready high in cycle %0d between the frame starts of %04h on the two rings", closed_ready.pop_front(), closed_counter.pop_front()));
    end
    if (!line_running()) return;
    if (!(tracker_active[RING_A] && tracker_active[RING_B] && tracker_counter_known[RING_A] && tracker_counter_known[RING_B])) return;
    if (tracker_counter[RING_A] == tracker_counter[RING_B]) return;
    if (tracker_counter[RING_A] == tracker_counter[RING_B] + 16'd1) begin
      ahead = RING_A;
      behind = RING_B;
    end else if (tracker_counter[RING_B] == tracker_counter[RING_A] + 16'd1) begin
      ahead = RING_B;
      behind = RING_A;
    end else begin
      return;
    end
    // a frame of the ring behind that starts early, as when it changes to forwarding, may open the window
    if (cycle >= tracker_start[ahead] + 40 && cycle < tracker_start[behind] + FRAME_WORDS - 40 && ready_sample) begin
      closed_ready.push_back(cycle);
      closed_counter.push_back(tracker_counter[ahead]);
    end
  endfunction

  function automatic void neighbour_step();
    logic [15:0] target;
    bit open_now;
    int h;
    int channel;
    if (loc_in_valid && ready_sample) begin
      h = window_target[0];
      channel = loc_in_channel;
      recent_accept(window_target[0], channel, loc_in_data);
      local_other[h][channel] = local_value[h][channel];
      local_value[h][channel] = loc_in_data;
      local_unsure[h][channel] = 1'b0;
      window_accepted++;
      window_sent++;
      window_wait = neighbour_mode == NEIGHBOUR_SLOW ? neighbour_gap : 0;
      locals_accepted++;
      if (!window_open) mismatch("local input accepted outside the bench window");
    end
    if (judged && line_held() && ready_sample && cycle > line_assert_cycle + 2) mismatch("loc_in_ready high while the line domain is in reset");

    for (int p = 0; p < 2; p++) begin
      if (half_close_seen[p]) half_close_settle(1'(p));
      half_close_seen[p] = 1'b0;
    end

    open_now = window_estimate(target);
    if (window_open && (!open_now || target != window_target)) begin
      window_open = 1'b0;
      if (window_accepted < CHANNELS) underrun_expected += CHANNELS - window_accepted;
    end
    if (!window_open && open_now) begin
      window_open = 1'b1;
      window_target = target;
      window_sent = 0;
      window_accepted = window_carry_half == target[0] ? window_carry : 0;
      window_carry = 0;
      window_wait = 0;
      window_first = random_range(0, CHANNELS - 1);
      window_stride = 2 * random_range(0, 127) + 1;
      window_in_frame = 1'b1;
    end

    if (window_open && window_sent < neighbour_total()) begin
      if (window_wait > 0) begin
        window_wait--;
        loc_in_valid <= 1'b0;
      end else begin
        channel = neighbour_channel(window_sent);
        loc_in_valid <= 1'b1;
        loc_in_channel <= 8'(channel);
        loc_in_data <= local_word(int'(window_target), channel, window_sent >= CHANNELS ? 1 : 0);
      end
    end else begin
      loc_in_valid <= 1'b0;
    end
  endfunction

  // local output checker
  int output_policy = OUTPUT_ALWAYS;
  int output_ready_percent = 100;
  longint output_stall_from = -1;
  longint output_stall_to = -1;
  int output_hold_cycles = 150;
  longint output_hold_end = -1;
  int output_window_period = 240;
  int output_window_length = 40;
  longint output_window_phase = 0;
  longint output_offer_cycle = -1;
  logic [31:0] out_data [CHANNELS];
  bit out_got [CHANNELS];
  int out_last;
  bit out_open;
  longint out_begin;
  longint out_last_cycle;
  int out_stalls;
  bit out_previous_valid;
  bit out_previous_ready;
  logic [7:0] out_previous_channel;
  logic [31:0] out_previous_data;
  bit stream_known;
  int stream_frame;
  int drops_counted;
  logic [31:0] expected_value [CHANNELS];
  bit expected_unsure [CHANNELS];

  // outcome with the ring states of the frame already known
  function automatic int outcome_in(input int m, input int p, input int state_a, input int state_b, output logic [31:0] word);
    int group;
    int f;
    int slot;
    bit failed_a;
    int choice;
    int first;
    bit mixed;
    group = p / DATA_WORDS;
    f = word_of(p);
    slot = m % HISTORY;
    failed_a = rx_fail[RING_A][slot][group] != '0;
    first = -1;
    mixed = 1'b0;
    for (int in_a = 0; in_a < 2; in_a++) begin
      for (int in_b = 0; in_b < 2; in_b++) begin
        if ((state_a == YES && in_a == 0) || (state_a == NO && in_a == 1)) continue;
        if ((state_b == YES && in_b == 0) || (state_b == NO && in_b == 1)) continue;
        if (in_a == 1 && in_b == 1) choice = failed_a ? RING_B : RING_A;
        else if (in_a == 1) choice = RING_A;
        else if (in_b == 1) choice = RING_B;
        else choice = 2;
        if (first < 0) first = choice;
        else if (first != choice) mixed = 1'b1;
      end
    end
    word = first == RING_A ? rx_word[RING_A][slot][f] ^ rx_correction[RING_A][slot][f] : rx_word[RING_B][slot][f] ^ rx_correction[RING_B][slot][f];
    if (mixed) return 2;
    if (first == 2) return 0;
    return 1;
  endfunction

  function automatic int expected_stream(input int n);
    longint best [CHANNELS];
    longint open [CHANNELS];
    int frame_kind [7];
    int frame_a [7];
    int frame_b [7];
    int state [8];
    logic [15:0] entry;
    logic [15:0] entry_old;
    logic [15:0] entry_new;
    logic [31:0] word;
    longint key;
    int entries;
    int delay;
    int m;
    int c;
    int kind;
    int distinctive;

    // merge state of the source frames, and whether the equalizer was cleared since
    for (int k = 0; k < 8; k++) state[k] = merge_state(n - 1 - k);
    for (int d = 0; d < 7; d++) begin
      m = n - 1 - d;
      frame_kind[d] = state[d] == NO ? 0 : (state[d] == EITHER || resync_frame(m)) ? 2 : 1;
      for (int k = 0; k < d; k++) begin
        if (state[k] == NO) frame_kind[d] = 0;
        else if (state[k] == EITHER && frame_kind[d] != 0) frame_kind[d] = 2;
      end
      frame_a[d] = rx_tag[RING_A][m % HISTORY] == m ? part_state(RING_A, m) : NO;
      frame_b[d] = rx_tag[RING_B][m % HISTORY] == m ? part_state(RING_B, m) : NO;
    end

    for (int i = 0; i < CHANNELS; i++) begin
      expected_value[i] = '0;
      expected_unsure[i] = 1'b0;
      best[i] = -1;
      open[i] = -1;
    end
    // each value the entry held can contribute from its own source frame, if the merge read it there
    for (int s = 0; s < AUDIO_SLOTS; s++) begin
      if (!table_now[s][SLOT_DROP] && !table_before[s][SLOT_DROP]) continue;
      for (int pick = 0; pick < 2; pick++) begin
        entry = pick == 0 ? table_now[s] : table_before[s];
        if (!entry[SLOT_DROP] || (pick == 1 && entry == table_now[s])) continue;
        delay = int'(entry[10:8]);
        if (delay == 7) delay = 6;
        m = n - 1 - delay;
        entries = table_entry(s, frame_time(m) - 400, frame_time(m) + FRAME_WORDS + 1600, entry_old, entry_new);
        if (entries == 1 && entry_new != entry) continue;
        c = int'(entry[7:0]);
        key = longint'(m) * AUDIO_SLOTS + s;
        kind = frame_kind[delay];
        if (kind == 0) continue;
        if (entries == 2 || outcome_in(m, AUDIO_FIRST + s, frame_a[delay], frame_b[delay], word) == 2) kind = 2;
        if (kind == 1 && key > best[c]) begin
          best[c] = key;
          expected_value[c] = word;
        end
        if (kind == 2 && key > open[c]) open[c] = key;
      end
    end
    distinctive = 0;
    for (int i = 0; i < CHANNELS; i++) begin
      if (open[i] > best[i]) expected_unsure[i] = 1'b1;
      if (!expected_unsure[i] && expected_value[i] != '0) distinctive++;
    end
    return distinctive;
  endfunction

  function automatic int stream_mismatches(input int n, input bit report);
    int count;
    count = 0;
    void'(expected_stream(n));
    for (int c = 0; c < CHANNELS; c++) begin
      if (out_got[c] && !expected_unsure[c] && out_data[c] != expected_value[c]) begin
        count++;
        if (report && count <= 3) mismatch($sformatf("loc_out frame %04h channel %0d: seen %08h, expected %08h", counter_of(n), c, out_data[c], expected_value[c]));
      end
    end
    return count;
  endfunction

  // merge frame of the stream under way, from its start and the timeline
  function automatic int stream_estimate();
    longint position;
    position = out_begin + ring_shift[RING_A] - (timeline_valid ? timeline_delay : 0) - 100;
    return int'(position / FRAME_WORDS);
  endfunction

  function automatic void stream_check();
    int estimate;
    int distinctive;
    int chosen;
    int matching;
    int closest;
    int fewest;
    int count;
    if (line_held() || out_begin < line_release_cycle + RESET_SETTLE) begin
      stream_known = 1'b0;
      return;
    end
    estimate = stream_estimate();
    if (trace) begin
      $display("stream at %0d last %0d estimate %0d known %0d frame %0d timeline %0d/%0d resync %0d..%0d", out_begin, out_last, estimate, stream_known, stream_frame, timeline_valid, timeline_delay, resync_from, resync_to);
      for (int n = estimate - 2; n <= estimate + 2; n++) $display("  frame %0d: %0d mismatches, %0d distinctive, merge %0d", n, stream_mismatches(n, 1'b0), expected_stream(n), merge_state(n));
    end
    chosen = -1;
    if (stream_known && stream_mismatches(stream_frame + 1, 1'b0) == 0) begin
      chosen = stream_frame + 1;
    end else begin
      matching = -1;
      closest = estimate;
      fewest = 1 << 30;
      for (int n = estimate - 1; n <= estimate + 2; n++) begin
        count = stream_mismatches(n, 1'b0);
        if (count < fewest) begin
          fewest = count;
          closest = n;
        end
        if (count == 0) begin
          distinctive = expected_stream(n);
          if (distinctive > matching) begin
            chosen = n;
            matching = distinctive;
          end
        end
      end
      if (chosen < 0) begin
        if (resync_frame(estimate) || resync_frame(estimate - 1)) begin
          streams_unchecked++;
          stream_known = 1'b0;
          return;
        end
        void'(stream_mismatches(stream_known ? stream_frame + 1 : closest, 1'b1));
        stream_known = 1'b0;
        return;
      end
      if (stream_known && !resync_frame(chosen) && !resync_frame(stream_frame + 1)) begin
        mismatch($sformatf("loc_out stream of frame %04h followed frame %04h", counter_of(chosen), counter_of(stream_frame)));
      end
    end
    distinctive = expected_stream(chosen);
    streams_checked++;
    for (int c = 0; c < CHANNELS; c++) begin
      if (out_got[c] && !expected_unsure[c]) begin
        channels_checked++;
        if (expected_value[c] != '0) channels_nonzero++;
      end
    end
    if (distinctive > 0 || stream_known) begin
      stream_known = 1'b1;
      stream_frame = chosen;
    end
  endfunction

  // a stream that stops for a frame is closed, since the merge may have stopped
  function automatic void stream_close(input bit timed_out);
    int n;
    out_open = 1'b0;
    n = stream_known ? stream_frame + 1 : stream_estimate();
    if (out_last < CHANNELS - 1) begin
      if (!timed_out) drops_counted += CHANNELS - 1 - out_last;
      if (out_stalls == 0 && (!timed_out || (merge_state(n) == YES && merge_state(n + 1) == YES))) begin
        mismatch($sformatf("loc_out stream cut after channel %0d without backpressure", out_last));
      end
    end
    stream_check();
  endfunction

  function automatic void output_accept(input int channel, input logic [31:0] word);
    if (channel == 0) begin
      if (out_open) stream_close(1'b0);
      if (cycle - out_begin > FRAME_WORDS + FRAME_WORDS / 2) stream_known = 1'b0;
      out_open = 1'b1;
      out_begin = cycle;
      out_stalls = 0;
      for (int c = 0; c < CHANNELS; c++) out_got[c] = 1'b0;
    end else if (!out_open) begin
      return;
    end else if (channel != out_last + 1) begin
      mismatch($sformatf("loc_out channel %0d after channel %0d", channel, out_last));
    end
    out_data[channel] = word;
    out_got[channel] = 1'b1;
    out_last = channel;
    out_last_cycle = cycle;
    if (channel == CHANNELS - 1) stream_close(1'b0);
  endfunction

  function automatic void output_step();
    bit valid;
    bit ready;
    bit next_ready;
    valid = loc_out_valid;
    ready = loc_out_ready;
    if (line_held() || !merge_possible) begin
      if (judged && valid && cycle > line_assert_cycle + 2) mismatch("loc_out_valid high while the line domain is in reset or the merge has not started");
      out_open = 1'b0;
      stream_known = 1'b0;
    end else begin
      if (out_previous_valid && !out_previous_ready) begin
        if (!valid || loc_out_channel != out_previous_channel || loc_out_data != out_previous_data) begin
          mismatch($sformatf("loc_out word of channel %0d changed before it was taken", out_previous_channel));
        end
      end
      if (valid && !ready) out_stalls++;
      if (valid) out_last_cycle = cycle;
      if (valid && ready) output_accept(int'(loc_out_channel), loc_out_data);
      if (out_open && cycle - out_last_cycle > FRAME_WORDS) stream_close(1'b1);
    end
    out_previous_valid = valid;
    out_previous_ready = ready;
    out_previous_channel = loc_out_channel;
    out_previous_data = loc_out_data;

    // decided for the cycle that the next edge samples
    next_ready = 1'b1;
    if (output_policy == OUTPUT_RANDOM) next_ready = random_range(0, 99) < output_ready_percent;
    if (output_policy == OUTPUT_HOLD) next_ready = cycle + 1 >= output_hold_end;
    if (output_policy == OUTPUT_WINDOW) begin
      next_ready = ((cycle + 1 - output_window_phase) % output_window_period + output_window_period) % output_window_period < output_window_length;
    end
    if (cycle >= output_stall_from && cycle < output_stall_to) next_ready = 1'b0;
    loc_out_ready <= next_ready;
  endfunction

  // A fresh channel 0 is looked at 1 ns after the edge that put it on the port, so that the hold
  // lowers loc_out_ready in the first cycle the word is offered. The next edge samples that value.
  always @(posedge clk_line) begin
    #(1.0);
    if (loc_out_valid === 1'b1 && loc_out_channel == 8'd0 && !(out_previous_valid && !out_previous_ready && out_previous_channel == 8'd0)) begin
      output_offer_cycle = cycle + 1;
      if (output_policy == OUTPUT_HOLD) begin
        output_hold_end = output_offer_cycle + output_hold_cycles;
        loc_out_ready = 1'b0;
      end
    end
  end

  // four-state check of the control outputs
  bit xcheck_enabled = 1'b0;
  int xcheck_data_unknown;

  function automatic void xcheck_step();
    if (!xcheck_enabled || line_held() || apb_low) return;
    xcheck_cycles++;
    if ($isunknown({loc_in_ready, loc_out_valid, apb_pready, apb_pslverr, apb_irq})) mismatch("control output unknown after reset");
    if ($isunknown({ring_a_tx_data, ring_b_tx_data, loc_out_channel})) xcheck_data_unknown++;
  endfunction

  // sample, check and drive on clk_line
  always @(posedge clk_line) begin
    logic [31:0] sample_a;
    logic [31:0] sample_b;
    sample_a = ring_a_tx_data;
    sample_b = ring_b_tx_data;
    ready_sample = loc_in_ready;
    cycle = cycle + 1;
    xcheck_step();
    tx_step(RING_A, sample_a);
    tx_step(RING_B, sample_b);
    window_closed_check();
    output_step();
    neighbour_step();
    ring_a_rx_data <= ring_step(RING_A);
    ring_b_rx_data <= ring_step(RING_B);
  end

  // apb outputs in reset
  bit apb_low_previous = 1'b0;
  always @(posedge pclk) begin
    if (presetn == 1'b0 && apb_low_previous) begin
      if (apb_pready !== 1'b0 || apb_pslverr !== 1'b0 || apb_prdata !== '0 || apb_irq !== 1'b0) begin
        mismatch("apb outputs not low while presetn is low");
      end
    end
    apb_low_previous = presetn == 1'b0;
  end

  // resets
  function automatic void line_reset_assert();
    rst_line_n = 1'b0;
    line_low = 1'b1;
    judged = 1'b1;
    line_assert_cycle = cycle;
    count_early_from = 64'h7FFFFFFFFFFFFFFF;
    count_late_from = 64'h7FFFFFFFFFFFFFFF;
    for (int ring = 0; ring < 2; ring++) begin
      lock_early[ring] = 1'b0;
      lock_late[ring] = 1'b0;
      used_early[ring] = 1'b0;
      used_late[ring] = 1'b0;
      run_early[ring] = 0;
      run_late[ring] = 0;
      miss_early[ring] = 0;
      miss_late[ring] = 0;
      lock_changes_early[ring] = 0;
      lock_changes_late[ring] = 0;
      mbx_sent[ring] = -1;
      message_cut[ring] = -1;
    end
    void_before = (current_frame(RING_A) > current_frame(RING_B) ? current_frame(RING_A) : current_frame(RING_B)) + 1;
    timeline_valid = 1'b0;
    moves_expected = 0;
    moves_unsure = 1'b0;
    overflows_expected = 0;
    overflows_possible = 0;
    stopped = 1'b0;
    stop_unsure_to = -100;
    merge_possible = 1'b0;
    table_clear();
    local_clear();
    tracker_reset();
    mbx_armed = 1'b0;
    mbx_sent_frame = -1;
    window_base = 0;
    window_length = 0;
    for (int i = 0; i < 16; i++) tx_mailbox[i] = '0;
    offset_expected = 0;
    offset_known = 1'b1;
    out_open = 1'b0;
    stream_known = 1'b0;
    drops_counted = 0;
    window_open = 1'b0;
    underrun_expected = 0;
    underrun_unsure = 1'b1;
    for (int ring = 0; ring < 2; ring++) begin
      total_corrected[ring] = 0;
      total_failed[ring] = 0;
      header_mismatch_expected[ring] = 0;
      header_mismatch_unsure[ring] = 1'b0;
    end
  endfunction

  function automatic void line_reset_release();
    rst_line_n = 1'b1;
    line_low = 1'b0;
    line_release_cycle = cycle;
    sweep_reported[RING_A] = 1'b0;
    sweep_reported[RING_B] = 1'b0;
    count_early_from = cycle + 1;
    count_late_from = cycle + 2 + SWEEP_CYCLES + 32;
  endfunction

  function automatic void apb_reset_assert();
    presetn = 1'b0;
    apb_low = 1'b1;
    apb_resets++;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endfunction

  function automatic void apb_reset_release();
    presetn = 1'b1;
    apb_low = 1'b0;
  endfunction

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk_line);
  endtask

  task automatic wait_frames(input real count);
    wait_cycles(int'(count * FRAME_WORDS));
  endtask

  // resets are asserted between clock edges to keep the bench and the design out of a race
  task automatic line_reset_pulse(input real length_ns);
    #(1.7);
    line_reset_assert();
    #(length_ns);
    line_reset_release();
  endtask

  task automatic apb_reset_pulse(input real length_ns);
    #(1.1);
    apb_reset_assert();
    #(length_ns);
    apb_reset_release();
  endtask

  // apb master
  longint apb_started;
  longint apb_completed;

  // Every presetn assertion cuts the access in progress, also a pulse between two pclk edges that
  // is never seen low at an edge, so the master never waits on a slave that was reset under it.
  task automatic apb_transfer(input bit write, input logic [12:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output bit error, output bit done);
    int waited;
    int resets;
    read_data = '0;
    error = 1'b0;
    done = 1'b0;
    @(posedge pclk);
    if (apb_low) return;
    resets = apb_resets;
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= data;
    apb_started = cycle;
    @(posedge pclk);
    if (!apb_low && apb_resets == resets) apb_penable <= 1'b1;
    waited = 0;
    while (!apb_low && apb_resets == resets) begin
      @(posedge pclk);
      if (apb_low || apb_resets != resets) break;
      if (apb_pready) begin
        done = 1'b1;
        read_data = apb_prdata;
        error = apb_pslverr;
        break;
      end
      waited++;
      if (waited > 4000) begin
        mismatch($sformatf("apb access to %04h never completed", address));
        break;
      end
    end
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_completed = cycle;
    apb_accesses++;
    if (trace) $display("apb %s %04h %08h %s%s cycles %0d to %0d", write ? "write" : "read", address, write ? data : read_data,
                            done ? "" : "cut", error ? "pslverr" : "", apb_started, apb_completed);
    if (done) apb_status_check(address, error);
  endtask

  // an access overlapping a line reset may fail, one inside it must, one clear of it must not
  function automatic void apb_status_check(input logic [12:0] address, input bit error);
    bit overlaps;
    bit enclosed;
    overlaps = apb_completed >= line_assert_cycle && (line_low || apb_started <= line_release_cycle + RESET_SETTLE);
    enclosed = apb_started >= line_assert_cycle + 16 && (line_low || apb_completed <= line_release_cycle + SWEEP_CYCLES - 8);
    if (error && !overlaps) mismatch($sformatf("apb access to %04h answered with pslverr", address));
    if (!error && enclosed) mismatch($sformatf("apb access to %04h completed without pslverr during the line reset", address));
  endfunction

  function automatic bit apb_effective(input bit error);
    if (error) return 1'b0;
    if (apb_started < line_assert_cycle && apb_completed >= line_assert_cycle) return 1'b0;
    return 1'b1;
  endfunction

  task automatic reg_write(input logic [12:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    bit error;
    bit done;
    apb_transfer(1'b1, address, data, read_data, error, done);
    if (done && apb_effective(error)) register_written(address, data);
  endtask

  task automatic reg_read(input logic [12:0] address, output logic [31:0] data);
    bit error;
    bit done;
    apb_transfer(1'b0, address, '0, data, error, done);
    if (!done || error) data = 'x;
  endtask

  task automatic reg_expect(input logic [12:0] address, input logic [31:0] expected, input logic [31:0] mask, input string name);
    logic [31:0] data;
    reg_read(address, data);
    registers_checked++;
    if ((data & mask) !== (expected & mask)) mismatch($sformatf("%s reads %08h, expected %08h under mask %08h", name, data, expected, mask));
  endtask

  function automatic void register_written(input logic [12:0] address, input logic [31:0] data);
    int length;
    if (address >= REG_SLOT_TABLE) begin
      table_apply(int'(address - REG_SLOT_TABLE) / 4, data, apb_started, apb_completed);
      return;
    end
    if (address >= REG_TX_MAILBOX && address < REG_TX_MAILBOX + 64) begin
      if (!mbx_armed) tx_mailbox[(address - REG_TX_MAILBOX) / 4] = data;
      return;
    end
    case (address)
      REG_MBX_WINDOW: begin
        window_base = int'(data[7:0]);
        length = int'(data[12:8]);
        if (length > 16) length = 16;
        if (window_base + length > CONTROL_WORDS) length = CONTROL_WORDS - window_base;
        window_length = length;
      end
      REG_TX_OFFSET: begin
        offset_expected = int'($signed(data[11:0]));
        offset_known = 1'b1;
        offset_settle = cycle + 2 * FRAME_WORDS;
      end
      default: ;
    endcase
  endfunction

  task automatic table_write(input int word, input logic [31:0] value);
    reg_write(REG_SLOT_TABLE + 13'(4 * word), value);
  endtask

  // first frame counter that neither transmitter has started, seen at the ports
  function automatic logic [15:0] next_unstarted();
    logic [15:0] highest;
    highest = tracker_counter[RING_A];
    if (tracker_counter_known[RING_B] && 16'(tracker_counter[RING_B] - highest) < 16'h8000) highest = tracker_counter[RING_B];
    return highest + 16'd1;
  endfunction

  task automatic mailbox_arm();
    logic [15:0] first;
    logic [31:0] read_data;
    bit error;
    bit done;
    if (mbx_armed) return;
    first = next_unstarted();
    mbx_sent[RING_A] = -1;
    mbx_sent[RING_B] = -1;
    message_cut[RING_A] = -1;
    message_cut[RING_B] = -1;
    mbx_sent_frame = -1;
    mbx_base = window_base;
    mbx_length = window_length;
    for (int i = 0; i < 16; i++) mbx_words[i] = tx_mailbox[i];
    mbx_words[0][31] = 1'b1;
    mbx_first = first;
    mbx_last = first + 16'd1;
    mbx_armed = 1'b1;
    apb_transfer(1'b1, REG_MBX_CONTROL, 32'h1, read_data, error, done);
    if (!done || error) begin
      mbx_armed = 1'b0;
      return;
    end
    wait_cycles(80);
    if (16'(next_unstarted() - mbx_first) > 16'(mbx_last - mbx_first)) mbx_last = next_unstarted();
  endtask

  task automatic mailbox_wait_sent(output int frame);
    logic [31:0] data;
    int polls;
    frame = -1;
    polls = 0;
    while (polls < 400) begin
      reg_read(REG_STATUS, data);
      polls++;
      if (data !== 'x && !data[8]) break;
      wait_cycles(200);
    end
    if (polls >= 400) mismatch("STATUS bit 8 never cleared after arming");
    polls = 0;
    while (mbx_length > 0 && mbx_sent_frame < 0 && polls < 30) begin
      wait_cycles(100);
      polls++;
    end
    frame = mbx_sent_frame;
    if (mbx_length > 0 && frame < 0) mismatch("armed message not seen on both rings");
    if (frame >= 0) begin
      reg_expect(REG_MBX_FRAME, 32'(frame), 32'h0000FFFF, "MBX_FRAME transmit frame");
      reg_expect(REG_IRQ_STATUS, 32'h4, 32'h4, "IRQ_STATUS message sent");
      reg_write(REG_IRQ_STATUS, 32'h4);
    end
    mbx_armed = 1'b0;
  endtask

  // waits
  task automatic wait_forwarding(input int limit_frames);
    longint deadline;
    deadline = cycle + longint'(limit_frames) * FRAME_WORDS;
    while (cycle < deadline && !(tracker_last_kind[RING_A] == PHASE_FORWARD && tracker_last_kind[RING_B] == PHASE_FORWARD)) wait_cycles(100);
    if (cycle >= deadline) mismatch("rings not forwarded in time");
  endtask

  task automatic wait_ring_forwarding(input int ring, input int limit_frames);
    longint deadline;
    deadline = cycle + longint'(limit_frames) * FRAME_WORDS;
    while (cycle < deadline && tracker_last_kind[ring] != PHASE_FORWARD) wait_cycles(100);
    if (cycle >= deadline) mismatch($sformatf("ring %s not forwarded in time", ring_name(ring)));
  endtask

  task automatic wait_stream_known(input int limit_frames);
    longint deadline;
    deadline = cycle + longint'(limit_frames) * FRAME_WORDS;
    while (cycle < deadline && !stream_known) wait_cycles(100);
    if (!stream_known) mismatch("loc_out streams could not be matched to merged frames");
  endtask

  // wait until ring A is at the given word of its frame
  task automatic wait_ring_word(input int ring, input int word);
    while (current_word(ring) != word) @(posedge clk_line);
  endtask

  function automatic void configure_rings(input int skew);
    ring_shift[RING_A] = longint'(FRAME_WORDS) * 40 + longint'(random_range(0, FRAME_WORDS - 1));
    ring_shift[RING_B] = ring_shift[RING_A] - skew;
    for (int ring = 0; ring < 2; ring++) begin
      ring_mode[ring] = MODE_GOOD;
      ring_idle[ring] = 1'b0;
      ring_next_pending[ring] = 1'b0;
    end
  endfunction

  // power-up with both resets low, released at a random phase
  task automatic power_up(input int skew, input int first_counter);
    configure_rings(skew);
    frame_base = first_counter - int'(ring_shift[RING_A] / FRAME_WORDS);
    line_reset_assert();
    apb_reset_assert();
    #(150.0 + real'(random_range(0, 400)) / 10.0);
    apb_reset_release();
    #(23.7 + real'(random_range(0, 400)) / 10.0);
    line_reset_release();
    wait_cycles(RESET_SETTLE);
  endtask

  // retimes ring B while the line domain is held in reset
  task automatic restart_with_skew(input int skew, input real phase_ns);
    line_reset_assert();
    ring_shift[RING_B] = ring_shift[RING_A] - skew;
    #(120.0);
    wait_ring_word(RING_A, int'(phase_ns) % FRAME_WORDS);
    line_reset_release();
    wait_cycles(RESET_SETTLE);
  endtask

  function automatic logic [31:0] slot_pair(input logic [15:0] low, input logic [15:0] high);
    return {high, low};
  endfunction

  function automatic logic [15:0] slot_entry(input bit add, input bit drop, input int delay, input int channel);
    return {add, drop, 3'b000, 3'(delay), 8'(channel)};
  endfunction

  // slots 8k add channel k, slots 8k+1 drop channel k with a delay
  task automatic program_channels(input int delay_mode);
    int delay;
    for (int k = 0; k < CHANNELS; k++) begin
      delay = delay_mode < 0 ? k % 7 : delay_mode;
      table_write(4 * k, slot_pair(slot_entry(1, 0, 0, k), slot_entry(0, 1, delay, k)));
    end
  endtask

  task automatic counters_clear();
    reg_write(REG_CORRECTED_A, '0);
    reg_write(REG_CORRECTED_B, '0);
    reg_write(REG_UNCORRECTABLE_A, '0);
    reg_write(REG_UNCORRECTABLE_B, '0);
    reg_write(REG_HEADER_MISMATCH, '0);
    reg_write(REG_STREAM_EVENTS, '0);
    reg_write(REG_DESKEW_EVENTS, '0);
  endtask

  task automatic status_expect(input logic [31:0] expected, input logic [31:0] mask, input string name);
    reg_expect(REG_STATUS, expected, mask, {"STATUS ", name});
  endtask

  // STATUS bits 0 to 6 from the bench's view of locks and merge
  task automatic status_steady(input string name);
    logic [31:0] expected;
    logic [31:0] mask;
    int frame_number;
    frame_number = current_frame(RING_A) - 2;
    expected = '0;
    mask = '0;
    for (int ring = 0; ring < 2; ring++) begin
      if (lock_state(ring, frame_number) != EITHER && lock_early[ring] == lock_late[ring] && used_early[ring] == used_late[ring]) begin
        mask[ring] = 1'b1;
        expected[ring] = lock_early[ring];
        mask[2 + ring] = 1'b1;
        expected[2 + ring] = used_early[ring];
      end
      if (part_state(ring, frame_number) != EITHER && part_state(ring, frame_number - 1) == part_state(ring, frame_number)) begin
        mask[5 + ring] = 1'b1;
        expected[5 + ring] = part_state(ring, frame_number) == YES;
      end
    end
    if (merge_state(frame_number) != EITHER && merge_state(frame_number - 1) == merge_state(frame_number)) begin
      mask[4] = 1'b1;
      expected[4] = merge_state(frame_number) == YES;
    end
    status_expect(expected, mask, name);
  endtask

  // overflows between the waits that surely overflow and those that may, timeline moves exactly
  task automatic deskew_events_expect(input string name);
    logic [31:0] data;
    reg_read(REG_DESKEW_EVENTS, data);
    registers_checked++;
    if (data === 'x || int'(data[15:0]) < overflows_expected || int'(data[15:0]) > overflows_possible || (!moves_unsure && int'(data[31:16]) != moves_expected)) begin
      mismatch($sformatf("DESKEW_EVENTS %s reads %08h, expected %0d to %0d overflows and %0s%0d timeline moves",
                         name, data, overflows_expected, overflows_possible, moves_unsure ? "about " : "", moves_expected));
    end
    if (overflows_expected > 0) reg_expect(REG_IRQ_STATUS, 32'h8, 32'h8, "IRQ_STATUS deskew overflow");
  endtask

  // the merge stops when its last ring leaves, although the other ring waits; it restarts on that ring alone
  task automatic ring_b_cut_after_overflow(input int delay);
    int cut;
    int streams;
    longint quiet_from;
    longint quiet_to;
    bit quiet_broken;
    wait_ring_word(RING_B, 1200);
    cut = current_frame(RING_B) + 1;
    ring_cut(RING_B, MODE_ZERO);
    quiet_from = longint'(cut) * FRAME_WORDS - ring_shift[RING_B] + HOP_LATENCY + 300;
    quiet_to = longint'(cut + 5) * FRAME_WORDS - ring_shift[RING_A];
    quiet_broken = 1'b0;
    fork
      while (cycle < quiet_to) begin
        @(posedge clk_line);
        if (cycle >= quiet_from && loc_out_valid && !quiet_broken) begin
          mismatch("loc_out_valid high while the merge is stopped");
          quiet_broken = 1'b1;
        end
      end
      begin
        while (!(current_frame(RING_A) == cut + 2 && current_word(RING_A) == 1200)) @(posedge clk_line);
        status_expect(32'h0, 32'h70, "merge stopped with ring A waiting and ring B cut");
        while (!(current_frame(RING_A) == cut + 4 && current_word(RING_A) == 1200)) @(posedge clk_line);
        status_steady("merge stopped");
        status_expect(32'h0, 32'h70, "merge stopped in the fourth frame of ring A alone");
      end
    join
    while (!(current_frame(RING_A) == cut + 5 && current_word(RING_A) == 1200)) @(posedge clk_line);
    status_expect(32'h30, 32'h70, "merge restarted on ring A four frames after its first frame alone");
    deskew_events_expect("after the restart on ring A");
    require(overflows_expected == 1 && overflows_possible == 1 && moves_expected == 0, "one overflow and no timeline move up to the restart");

    // the streams follow the new timeline on ring A
    streams = streams_checked;
    wait_stream_known(6 + delay);
    status_steady("merge on ring A after the restart");
    require(streams_checked > streams, "local output streams after the restart");
    ring_restore(RING_B, 1'b0);
  endtask

  task automatic lock_changes_expect();
    if (lock_changes_early[RING_A] == lock_changes_late[RING_A] && lock_changes_early[RING_B] == lock_changes_late[RING_B]) begin
      reg_expect(REG_LOCK_CHANGES, {16'(lock_changes_early[RING_B]), 16'(lock_changes_early[RING_A])}, '1, "LOCK_CHANGES");
    end else begin
      mismatch("LOCK_CHANGES read while a lock change was pending");
    end
  endtask

  task automatic offset_expect();
    if (offset_known) reg_expect(REG_TX_OFFSET, 32'(offset_expected), 32'h00000FFF, "TX_OFFSET");
  endtask

  task automatic underrun_begin();
    reg_write(REG_STREAM_EVENTS, '0);
    underrun_expected = 0;
    underrun_unsure = 1'b0;
    drops_counted = 0;
  endtask

  task automatic stream_events_expect(input bit check_drops);
    logic [31:0] mask;
    mask = 32'hFFFF0000;
    if (check_drops) mask = '1;
    if (underrun_unsure) mismatch("STREAM_EVENTS read over an unsettled window");
    else reg_expect(REG_STREAM_EVENTS, {16'(underrun_expected), 16'(drops_counted)}, mask, "STREAM_EVENTS");
  endtask

  // the window estimate must sit mid-window when counters are cleared or read
  task automatic wait_mid_window();
    int guard;
    guard = 0;
    while (!(window_open && cycle > tracker_start[RING_A] + 600 && cycle > tracker_start[RING_B] + 600) && guard < 20000) begin
      @(posedge clk_line);
      guard++;
    end
  endtask

  // HEADER_MISMATCH from the decoded headers since the given counts
  task automatic header_mismatch_expect(input int since [2], input string name);
    if (header_mismatch_unsure[RING_A] || header_mismatch_unsure[RING_B]) begin
      mismatch({name, " read after a mismatched header at a lock change"});
      return;
    end
    reg_expect(REG_HEADER_MISMATCH, {16'(header_mismatch_expected[RING_B] - since[RING_B]), 16'(header_mismatch_expected[RING_A] - since[RING_A])}, '1, name);
  endtask

  function automatic string lane_outcome_name(input int ring, input int frame_number, input int group, input int lane);
    if (rx_tag[ring][frame_number % HISTORY] != frame_number) return "not decoded";
    case (int'(rx_outcome[ring][frame_number % HISTORY][group][lane]))
      LANE_CORRECTED: return "corrected";
      LANE_FAILED: return "failed";
      LANE_MISCORRECTED: return "miscorrected";
      default: return "clean";
    endcase
  endfunction

  task automatic decode_counters_expect(input longint corrected_a, input longint corrected_b, input longint failed_a, input longint failed_b);
    reg_expect(REG_CORRECTED_A, 32'(corrected_a), '1, "CORRECTED_A");
    reg_expect(REG_CORRECTED_B, 32'(corrected_b), '1, "CORRECTED_B");
    reg_expect(REG_UNCORRECTABLE_A, 32'(failed_a), '1, "UNCORRECTABLE_A");
    reg_expect(REG_UNCORRECTABLE_B, 32'(failed_b), '1, "UNCORRECTABLE_B");
  endtask

  function automatic string counter_name(input int index);
    case (index)
      0: return "CORRECTED_A";
      1: return "CORRECTED_B";
      2: return "UNCORRECTABLE_A";
      3: return "UNCORRECTABLE_B";
      4: return "LOCK_CHANGES";
      5: return "HEADER_MISMATCH";
      6: return "DESKEW_EVENTS";
      7: return "STREAM_EVENTS";
      default: return "MBX_EVENTS";
    endcase
  endfunction

  // the nine counter registers, in address order from CORRECTED_A
  task automatic counters_expect_zero(input string name);
    for (int i = 0; i < 9; i++) reg_expect(REG_CORRECTED_A + 13'(4 * i), '0, '1, {counter_name(i), " ", name});
  endtask

  // accesses during the sweep fail, and the first one served must read the ID
  task automatic first_access(input string name);
    logic [31:0] data;
    bit error;
    bit done;
    int tries;
    tries = 0;
    do begin
      apb_transfer(1'b0, REG_ID, '0, data, error, done);
      tries++;
    end while ((error || !done) && tries < 400);
    registers_checked++;
    if (error || !done || data !== CHIP_ID) mismatch($sformatf("%s: ID reads %08h", name, data));
  endtask

  task automatic registers_basic();
    reg_expect(REG_ID, CHIP_ID, '1, "ID");
    reg_write(REG_ID, 32'hFFFFFFFF);
    reg_expect(REG_ID, CHIP_ID, '1, "ID after a write");
    reg_expect(REG_RESERVED, '0, '1, "reserved 0x030");
    reg_expect(13'h0FC, '0, '1, "unmapped 0x0FC");
    reg_write(13'h0F0, 32'hDEADBEEF);
    reg_expect(13'h0F0, '0, '1, "unmapped 0x0F0 after a write");
    reg_expect(13'h800, '0, '1, "unmapped 0x800");
    reg_write(REG_STATUS, 32'hFFFFFFFF);
    reg_write(REG_IRQ_ENABLE, 32'h0000000A);
    reg_expect(REG_IRQ_ENABLE, 32'h0000000A, 32'h0000000F, "IRQ_ENABLE");
    reg_expect(REG_ID | 13'h3, CHIP_ID, '1, "ID with address bits 1 and 0 set");
    reg_write(REG_IRQ_ENABLE, '0);
  endtask

  // runs

  task automatic run_workload();
    int frame;
    power_up(461, 16'hFFF7);
    error_profile = PROFILE_LIGHT;
    error_from = current_frame(RING_A) + 6;
    error_to = error_from + 1000;
    output_policy = OUTPUT_RANDOM;
    output_ready_percent = 92;
    up_window_base = 10;
    up_window_length = 4;
    message_frames[0] = current_frame(RING_A) + 9;
    message_count = 1;
    reg_write(REG_MBX_WINDOW, 32'h0000040A);
    program_channels(-1);
    registers_basic();
    wait_forwarding(8);
    wait_stream_known(6);
    for (int i = 0; i < 4; i++) tx_mailbox[i] = mix(32'h99, 32'(i), 32'h1);
    for (int i = 0; i < 4; i++) reg_write(REG_TX_MAILBOX + 13'(4 * i), tx_mailbox[i]);
    mailbox_arm();
    mailbox_wait_sent(frame);
    wait_frames(3);
    reg_expect(REG_MBX_EVENTS, 32'h00000001, 32'h0000FFFF, "MBX_EVENTS received");
    status_steady("workload");
    offset_expect();
    wait_frames(5);
    require(forwarded_frames[RING_A] >= 8 && forwarded_frames[RING_B] >= 8, "forwarded frames on both rings");
    require(streams_checked >= 8 && channels_nonzero > 1000, "local output streams");
    require(adds_checked[RING_A] > 2000 && adds_checked[RING_B] > 2000, "local inputs on both rings");
  endtask

  task automatic run_errors();
    longint corrected [2];
    longint failed [2];
    int headers [2];
    int base;
    int changes;
    string outcome;
    power_up(-200, 16'h1200);
    for (int k = 0; k < CHANNELS; k++) begin
      table_write(4 * k + 1, slot_pair(slot_entry(0, 0, 0, 0), slot_entry(0, 1, 0, k)));
    end
    wait_forwarding(8);
    wait_stream_known(6);

    // random errors outside group 0, 0 to 4 corrected, 5 or more failing or miscorrected
    wait_mid_window();
    counters_clear();
    for (int ring = 0; ring < 2; ring++) begin
      corrected[ring] = total_corrected[ring];
      failed[ring] = total_failed[ring];
    end
    base = current_frame(RING_A) + 2;
    error_profile = PROFILE_FULL;
    error_from = base;
    error_to = base + 3;
    wait_frames(8);
    decode_counters_expect(total_corrected[RING_A] - corrected[RING_A], total_corrected[RING_B] - corrected[RING_B],
                           total_failed[RING_A] - failed[RING_A], total_failed[RING_B] - failed[RING_B]);
    reg_expect(REG_HEADER_MISMATCH, '0, '1, "HEADER_MISMATCH after errors outside group 0");

    // group 0 of single frames, one ring at a time, and a group failing on both rings
    counters_clear();
    for (int ring = 0; ring < 2; ring++) begin
      corrected[ring] = total_corrected[ring];
      failed[ring] = total_failed[ring];
      headers[ring] = header_mismatch_expected[ring];
    end
    base = current_frame(RING_A) + 2;
    force_errors(RING_A, base, 0, 0, 5, 1'b0);
    force_errors(RING_A, base, 0, 1, 4, 1'b0);
    force_errors(RING_B, base + 2, 0, 1, 6, 1'b0);
    force_errors(RING_B, base + 2, 0, 0, 3, 1'b0);
    force_errors(RING_A, base + 4, 3, 2, 7, 1'b0);
    force_errors(RING_B, base + 4, 3, 2, 5, 1'b1);
    force_errors(RING_A, base + 4, 8, 3, 4, 1'b0);
    force_errors(RING_B, base + 4, 8, 3, 4, 1'b1);
    sync_flip_frame[RING_A] = base + 5;
    sync_flip_mask[RING_A] = 32'h00000081;
    sync_flip_frame[RING_B] = base + 5;
    sync_flip_mask[RING_B] = 32'h00010000;
    // the header counter itself is hit inside the failing lanes, so a decoder that checked it would count a mismatch
    header_flip_frame[RING_A] = base;
    header_flip_mask[RING_A] = 32'h00000024;
    header_flip_frame[RING_B] = base + 2;
    header_flip_mask[RING_B] = 32'h00004200;
    wait_frames(9);
    decode_counters_expect(total_corrected[RING_A] - corrected[RING_A], total_corrected[RING_B] - corrected[RING_B],
                           total_failed[RING_A] - failed[RING_A], total_failed[RING_B] - failed[RING_B]);
    // A lane with five or more errors fails or, in a few percent of cases, miscorrects. A miscorrected
    // header that disagrees with the flywheel is then counted as a mismatch.
    outcome = lane_outcome_name(RING_A, base, 0, 0);
    require(outcome == "failed" || outcome == "miscorrected", {"group 0 lane 0 failed or miscorrected on ring A with its header hit, ", outcome});
    if (outcome == "miscorrected") $display("group 0 lane 0 of ring A frame %0d miscorrected", base);
    outcome = lane_outcome_name(RING_B, base + 2, 0, 1);
    require(outcome == "failed" || outcome == "miscorrected", {"group 0 lane 1 failed or miscorrected on ring B with its header hit, ", outcome});
    if (outcome == "miscorrected") $display("group 0 lane 1 of ring B frame %0d miscorrected", base + 2);
    header_mismatch_expect(headers, "HEADER_MISMATCH after headers hit inside failed or miscorrected groups");

    // a decoded header that disagrees with the flywheel
    counters_clear();
    base = current_frame(RING_A) + 2;
    header_delta_frame[RING_A] = base;
    header_delta[RING_A] = 5;
    header_delta_frame[RING_B] = base + 1;
    header_delta[RING_B] = -3;
    wait_frames(5);
    reg_expect(REG_HEADER_MISMATCH, 32'h00010001, '1, "HEADER_MISMATCH");

    // five syncs in a row, each three bits off and one of them bit 9, take ring A out of lock until it relocks
    changes = lock_changes_early[RING_A];
    base = current_frame(RING_A) + 2;
    sync_flip_frame[RING_A] = base;
    sync_flip_last[RING_A] = base + 4;
    sync_flip_mask[RING_A] = 32'h00000222;
    // status_steady judges the frame two back, so ring A must have been used again for two frames before it
    wait_frames(16);
    require(lock_changes_early[RING_A] - changes == 2, "ring A lost and regained lock on syncs three bits off");
    lock_changes_expect();
    status_steady("after errors");
    require(poison_lanes_checked[RING_A] > 0 && poison_lanes_checked[RING_B] > 0, "poisoned lanes on both rings");
    require(streams_checked >= 12 && channels_nonzero > 1500, "local output streams");
  endtask

  task automatic run_skew();
    int skews [8] = '{0, 461, -461, 1025, -1025, 1100, -1100, 230};
    int base;
    power_up(0, 16'h0100);
    for (int phase = 0; phase < 8; phase++) begin
      if (phase > 0) restart_with_skew(skews[phase], real'(random_range(0, FRAME_WORDS - 1)));
      $display("skew %0d cycles from cycle %0d", skews[phase], cycle);
      program_channels(phase % 7);
      wait_forwarding(8);
      // the first stream that can be matched carries the drops of the first settled merge frame, up to four frames after forwarding
      wait_stream_known(6 + phase % 7);
      wait_mid_window();
      underrun_begin();
      base = current_frame(RING_A) + 1;
      force_errors(RING_A, base, 2, 1, 6, 1'b1);
      force_errors(RING_A, base, 5, 0, 5, 1'b0);
      force_errors(RING_B, base + 1, 4, 3, 6, 1'b1);
      wait_frames(2.5);
      wait_mid_window();
      stream_events_expect(1'b1);
      offset_expect();
      status_steady($sformatf("skew %0d", skews[phase]));
      deskew_events_expect($sformatf("at skew %0d", skews[phase]));
      if (skews[phase] == 1100 || skews[phase] == -1100) require(overflows_expected == 1 && overflows_possible == 1, "one overflow for the whole wait of the leading ring");
      lock_changes_expect();
      if (skews[phase] == 1100) ring_b_cut_after_overflow(phase % 7);
    end
    require(offsets_checked > 8 && forwarded_frames[RING_B] >= 24, "forwarded frames at every skew");
    require(streams_checked >= 16, "local output streams");
  endtask

  task automatic run_ringloss();
    int streams;
    power_up(461, 16'h4000);
    program_channels(-1);
    reg_write(REG_IRQ_ENABLE, 32'h00000002);
    wait_forwarding(8);
    wait_stream_known(6);
    reg_write(REG_IRQ_STATUS, 32'hF);
    wait_cycles(40);
    reg_expect(REG_IRQ_STATUS, '0, 32'h2, "IRQ_STATUS lock changed cleared");

    // reference ring B lost mid-frame, 4 us behind A
    wait_ring_word(RING_B, 1000);
    ring_cut(RING_B, MODE_NOISE);
    wait_frames(2);
    wait_mid_window();
    underrun_begin();
    wait_frames(5);
    wait_mid_window();
    stream_events_expect(1'b1);
    status_steady("ring B lost");
    offset_expect();
    lock_changes_expect();
    reg_expect(REG_IRQ_STATUS, 32'h2, 32'h2, "IRQ_STATUS lock changed");
    if (apb_irq !== 1'b1) mismatch("apb_irq low with the lock change enabled and set");
    reg_write(REG_IRQ_STATUS, 32'h2);
    wait_cycles(40);
    if (apb_irq !== 1'b0) mismatch("apb_irq stays high after IRQ_STATUS was cleared");

    // recovery with the same path
    ring_restore(RING_B, 1'b0);
    wait_frames(7);
    status_steady("ring B back");
    lock_changes_expect();

    // reference ring A lost, 8.9 us behind B
    restart_with_skew(-1025, 600.0);
    program_channels(-1);
    wait_forwarding(8);
    wait_stream_known(6);
    wait_ring_word(RING_A, 1500);
    ring_cut(RING_A, MODE_NOISE);
    wait_frames(7);
    status_steady("ring A lost");
    offset_expect();

    // ring A carries valid idle frames, ring B the audio
    ring_restore(RING_A, 1'b1);
    wait_frames(7);
    status_steady("ring A idle frames");

    // both rings down, then a cold start at a written offset
    ring_cut(RING_B, MODE_ZERO);
    ring_cut(RING_A, MODE_ZERO);
    wait_frames(7);
    reg_write(REG_TX_OFFSET, 32'h0000012C);
    wait_frames(3);
    offset_expect();
    status_steady("both rings down");

    // ring A returns alone, then ring B 1,100 cycles later than the timeline, too far for ring A to lead it
    ring_shift[RING_B] = ring_shift[RING_A] - 1100;
    ring_restore(RING_A, 1'b0);
    wait_frames(9);
    ring_restore(RING_B, 1'b0);
    wait_frames(7);
    streams = streams_checked;
    for (int i = 0; i < 4; i++) begin
      wait_frames(1.5);
      status_steady("ring B waiting later than the timeline");
    end
    status_expect(32'h30, 32'h70, "ring B waiting outside the merge");
    deskew_events_expect("with ring B waiting");
    require(overflows_expected == 1 && overflows_possible == 1 && moves_expected == 0 && !moves_unsure, "one overflow and no timeline move for ring B's wait");
    require(streams_checked - streams >= 4, "local output streams on ring A's timeline while ring B waits");

    // ring B sends idle frames and returns as late as before, which is a new wait with an overflow of its own
    ring_restore(RING_B, 1'b1);
    wait_frames(3);
    ring_restore(RING_B, 1'b0);
    wait_frames(6);
    status_steady("ring B back from idle frames, waiting");
    status_expect(32'h30, 32'h70, "ring B waiting outside the merge after idle frames");
    deskew_events_expect("after ring B returned from idle frames");
    require(overflows_expected == 2 && overflows_possible == 2 && moves_expected == 0, "a second overflow for the wait after idle frames");

    // ring B cut again and back 300 cycles later than the timeline, which steps back for it
    ring_cut(RING_B, MODE_ZERO);
    wait_frames(6);
    ring_shift[RING_B] = ring_shift[RING_A] - 300;
    ring_restore(RING_B, 1'b0);
    wait_frames(8);
    status_steady("ring B rejoined later");
    deskew_events_expect("after ring B rejoined");
    require(moves_expected == 1 && overflows_expected == 2, "a timeline move after the overflows");
    require(offsets_checked > 4, "idle transmitter offsets");
    require(streams_checked >= 20, "local output streams");
  endtask

  // Receive mailbox after the marked window of frame m, with both rings in the merge under the base
  // rule. A window group sent with five or more errors can miscorrect on a ring, and is then taken
  // from that ring as decoded.
  function automatic bit mailbox_predict(input int m, inout bit full, inout int received, inout int lost, inout int held, inout logic [31:0] held_words [16]);
    int slot;
    int p;
    int group;
    int ring;
    bit failed;
    logic [31:0] words [16];
    slot = m % HISTORY;
    failed = 1'b0;
    for (int i = 0; i < 16; i++) words[i] = '0;
    if (rx_tag[RING_A][slot] != m || rx_tag[RING_B][slot] != m) return 1'b0;
    for (int i = 0; i < window_length; i++) begin
      p = CONTROL_FIRST + window_base + i;
      group = p / DATA_WORDS;
      ring = rx_fail[RING_A][slot][group] != '0 ? RING_B : RING_A;
      if (rx_fail[RING_A][slot][group] != '0 && rx_fail[RING_B][slot][group] != '0) failed = 1'b1;
      words[i] = rx_word[ring][slot][word_of(p)] ^ rx_correction[ring][slot][word_of(p)];
    end
    if (!words[0][31]) return 1'b1;
    if (full || failed) begin
      lost++;
    end else begin
      full = 1'b1;
      received++;
      held = m;
      held_words = words;
    end
    return 1'b1;
  endfunction

  task automatic mailbox_expect(input bit full, input int held, input logic [31:0] held_words [16], input int received, input int lost, input string name);
    status_expect(full ? 32'h80 : 32'h0, 32'h80, {"receive mailbox ", full ? "full" : "empty", " after ", name});
    if (full) begin
      reg_expect(REG_MBX_FRAME, {counter_of(held), 16'h0}, 32'hFFFF0000, {"MBX_FRAME after ", name});
      for (int i = 0; i < window_length; i++) begin
        reg_expect(REG_RX_MAILBOX + 13'(4 * i), held_words[i], i == 0 ? 32'h7FFFFFFF : '1, {"RX_MAILBOX after ", name});
      end
    end
    reg_expect(REG_MBX_EVENTS, {16'(lost), 16'(received)}, '1, {"MBX_EVENTS after ", name});
  endtask

  task automatic run_mailbox();
    bit full;
    int received;
    int lost;
    int held;
    int captured;
    logic [31:0] words [16];
    int frame;
    int base;
    power_up(1025, 16'h2000);
    reg_write(REG_MBX_WINDOW, 32'h00000814);
    up_window_base = 20;
    up_window_length = 8;
    reg_write(REG_IRQ_ENABLE, 32'h00000005);
    wait_forwarding(8);

    // arm at every phase between the windows of the two rings
    for (int step = 0; step < 12; step++) begin
      for (int i = 0; i < 8; i++) begin
        tx_mailbox[i] = mix(32'hAB, 32'(step), 32'(i));
        reg_write(REG_TX_MAILBOX + 13'(4 * i), tx_mailbox[i]);
      end
      wait_ring_word(RING_A, (word_of(CONTROL_FIRST + 20) - 300 + step * 120 + FRAME_WORDS) % FRAME_WORDS);
      mailbox_arm();
      if (step == 3) begin
        reg_write(REG_TX_MAILBOX, 32'h12345678);
        reg_write(REG_MBX_CONTROL, 32'h1);
        reg_expect(REG_TX_MAILBOX, tx_mailbox[0], '1, "TX_MAILBOX while armed");
      end
      status_expect(32'h100, 32'h100, "message armed");
      mailbox_wait_sent(frame);
    end

    // receive, hold while full, release
    base = current_frame(RING_A) + 2;
    message_frames[0] = base;
    message_frames[1] = base + 2;
    message_count = 2;
    wait_frames(4);
    status_expect(32'h80, 32'h80, "receive mailbox full");
    reg_expect(REG_IRQ_STATUS, 32'h1, 32'h1, "IRQ_STATUS message received");
    if (apb_irq !== 1'b1) mismatch("apb_irq low with a received message enabled and set");
    reg_expect(REG_MBX_FRAME, {counter_of(base), 16'h0}, 32'hFFFF0000, "MBX_FRAME receive frame");
    for (int i = 0; i < 8; i++) begin
      reg_expect(REG_RX_MAILBOX + 13'(4 * i), message_word(base, i), i == 0 ? 32'h7FFFFFFF : '1, "RX_MAILBOX");
    end
    wait_frames(2);
    reg_expect(REG_MBX_EVENTS, 32'h00010001, '1, "MBX_EVENTS one received, one lost");
    reg_expect(REG_MBX_FRAME, {counter_of(base), 16'h0}, 32'hFFFF0000, "MBX_FRAME receive frame held while full");
    reg_write(REG_IRQ_STATUS, 32'h1);
    reg_write(REG_MBX_CONTROL, 32'h2);
    wait_cycles(40);
    status_expect(32'h0, 32'h80, "receive mailbox released");
    messages_received++;

    // a message whose window group failed on A is taken from B
    reg_write(REG_MBX_EVENTS, '0);
    base = current_frame(RING_A) + 2;
    message_frames[2] = base;
    message_count = 3;
    force_errors(RING_A, base, 8, 1, 6, 1'b1);
    wait_frames(4);
    full = 1'b0;
    received = 0;
    lost = 0;
    require(mailbox_predict(base, full, received, lost, held, words) && full, "message captured after a failed or miscorrected group on A");
    for (int i = 0; i < 8; i++) begin
      if (words[i] != message_word(base, i)) $display("mailbox word %0d of frame %0d miscorrected on ring A", i, base);
    end
    mailbox_expect(full, held, words, received, lost, "a failed group on A");
    reg_write(REG_MBX_CONTROL, 32'h2);
    full = 1'b0;
    messages_received++;

    // a window whose group failed on both rings is lost, unless it miscorrected on one of them
    base = current_frame(RING_A) + 2;
    message_frames[3] = base;
    message_count = 4;
    force_errors(RING_A, base, 9, 0, 6, 1'b1);
    force_errors(RING_B, base, 9, 2, 5, 1'b1);
    wait_frames(4);
    captured = received;
    require(mailbox_predict(base, full, received, lost, held, words), "window of a group failed on both rings decoded by the bench");
    if (received > captured) $display("window of frame %0d captured, its group miscorrected on one ring", base);
    mailbox_expect(full, held, words, received, lost, "a window failed on both rings");

    // a window whose first group failed on both rings is lost, although its last group decoded
    base = current_frame(RING_A) + 2;
    message_frames[4] = base;
    message_count = 5;
    force_errors(RING_A, base, 8, 0, 6, 1'b1);
    force_errors(RING_B, base, 8, 2, 5, 1'b1);
    wait_frames(4);
    captured = received;
    require(mailbox_predict(base, full, received, lost, held, words), "window of a first group failed on both rings decoded by the bench");
    if (received > captured) $display("window of frame %0d captured, its first group miscorrected on one ring", base);
    mailbox_expect(full, held, words, received, lost, "the first window group failed on both rings");
    require(messages_sent >= 24, "messages on both rings");
  endtask

  // ring A returns 300 cycles later than the timeline, with idle frames first
  task automatic run_rejoin();
    int changes;
    power_up(-300, 16'h5800);
    ring_cut(RING_A, MODE_NOISE);
    program_channels(-1);
    wait_ring_forwarding(RING_B, 8);
    wait_stream_known(12);
    status_steady("ring B alone");
    reg_expect(REG_DESKEW_EVENTS, '0, '1, "DESKEW_EVENTS with ring B alone");

    // locked with idle frames, ring A takes no part and the timeline stays
    changes = lock_changes_early[RING_A];
    ring_restore(RING_A, 1'b1);
    wait_frames(6);
    for (int i = 0; i < 4; i++) begin
      wait_frames(1.5);
      status_steady("ring A idle frames");
    end
    require(lock_changes_early[RING_A] - changes == 1 && lock_early[RING_A], "ring A locked on idle frames");
    reg_expect(REG_DESKEW_EVENTS, '0, '1, "DESKEW_EVENTS with ring A idle");

    // with frames of its own ring A joins, and the timeline steps back to it
    ring_restore(RING_A, 1'b0);
    wait_frames(8);
    status_steady("ring A joined later than the timeline");
    reg_expect(REG_DESKEW_EVENTS, {16'(moves_expected), 16'h0}, '1, "DESKEW_EVENTS after ring A joined");
    require(moves_expected == 1, "a timeline move back to ring A");
    offset_expect();
    require(streams_checked >= 14, "local output streams");
  endtask

  // ring B alone: transmitter A follows it, and the merge runs on it
  task automatic run_alone();
    int frame;
    int base;
    int attempts;
    int start;
    int changes;
    bit aborted;
    logic [31:0] data;
    logic [15:0] received;
    power_up(-8, 16'h2C00);
    reg_write(REG_MBX_WINDOW, 32'h000010F1);
    up_window_base = 241;
    up_window_length = 15;
    wait_forwarding(8);
    ring_cut(RING_A, MODE_NOISE);
    wait_frames(6);
    status_steady("ring A cut");

    // an offset written while transmitter A follows cuts its armed frame short ahead of the window
    for (int i = 0; i < 15; i++) begin
      tx_mailbox[i] = mix(32'hCD, 32'(i), 32'h3);
      reg_write(REG_TX_MAILBOX + 13'(4 * i), tx_mailbox[i]);
    end
    while (!(tracker_active[RING_A] && tracker_counter_known[RING_A] && tracker_pos[RING_A] >= 100 && tracker_pos[RING_A] < 200)) @(posedge clk_line);
    reg_write(REG_TX_OFFSET, 32'h00000C18);
    mailbox_arm();
    while (!(tracker_counter_known[RING_A] && tracker_counter_known[RING_B]
             && tracker_counter[RING_A] == mbx_first + 16'd1 && tracker_counter[RING_B] == mbx_first + 16'd1)) @(posedge clk_line);
    // ring A missed the message, which is dropped once A has started the frame after it
    wait_frames(2);
    status_expect(32'h0, 32'h100, "message dropped after ring A cut its frame");
    reg_expect(REG_IRQ_STATUS, 32'h0, 32'h4, "IRQ_STATUS without a message sent after ring A cut its frame");
    require(message_cut[RING_A] >= 0 && message_cut[RING_B] < 0, "armed frame cut short ahead of its window on ring A alone");
    mbx_armed = 1'b0;
    wait_frames(2);
    offset_expect();

    // The window shrinks to end at word 254 while its capture is under way. Only a write that
    // lands between words 254 and 255 cuts the capture, and those reach the mailbox near word
    // 318 of ring B. A write lands at a pclk edge, and those fall 12 ns later in each frame, so
    // five frames from one start word land in every cycle of a three-cycle span. The start word
    // then moves on by two, until one mailbox stays empty.
    reg_read(REG_MBX_FRAME, data);
    received = data[31:16];
    aborted = 1'b0;
    message_count++;
    for (attempts = 0; attempts < 45 && !aborted; attempts++) begin
      base = current_frame(RING_B) + (current_word(RING_B) > 2000 ? 1 : 0);
      message_frames[message_count - 1] = base;
      start = 304 + 2 * (attempts / 5);
      while (!(current_frame(RING_B) == base + 1 && current_word(RING_B) == start)) @(posedge clk_line);
      reg_write(REG_MBX_WINDOW, 32'h00000EF1);
      wait_cycles(300);
      reg_write(REG_MBX_WINDOW, 32'h000010F1);
      reg_read(REG_STATUS, data);
      if (trace) $display("window shrunk from word %0d of ring B frame %0d: mailbox %s", start, base + 1, data[7] ? "full" : "empty");
      if (data[7]) begin
        reg_expect(REG_MBX_FRAME, {counter_of(base), 16'h0}, 32'hFFFF0000, "MBX_FRAME of a window shrunk around its capture");
        for (int i = 0; i < 14; i++) begin
          reg_expect(REG_RX_MAILBOX + 13'(4 * i), message_word(base, i), i == 0 ? 32'h7FFFFFFF : '1, "RX_MAILBOX of a window shrunk around its capture");
        end
        received = counter_of(base);
        reg_write(REG_MBX_CONTROL, 32'h2);
      end else begin
        aborted = 1'b1;
        reg_expect(REG_MBX_FRAME, {received, 16'h0}, 32'hFFFF0000, "MBX_FRAME after a capture cut by the shrunk window");
      end
    end
    require(aborted, "a window shrunk between its last two words");

    // ring B loses lock at the sync after a marked window, so the merge stops inside it
    reg_write(REG_MBX_EVENTS, '0);
    changes = lock_changes_early[RING_B];
    base = current_frame(RING_B) + 4;
    message_frames[message_count] = base;
    message_count++;
    sync_flip_frame[RING_B] = base - 2;
    sync_flip_last[RING_B] = base + 1;
    sync_flip_mask[RING_B] = 32'h00000222;
    wait_frames(17);
    status_expect(32'h0, 32'h80, "receive mailbox empty after the merge stopped inside the window");
    reg_expect(REG_MBX_EVENTS, '0, 32'h0000FFFF, "MBX_EVENTS after the merge stopped inside the window");
    reg_expect(REG_MBX_FRAME, {received, 16'h0}, 32'hFFFF0000, "MBX_FRAME after the merge stopped inside the window");
    require(lock_changes_early[RING_B] - changes == 2 && lock_early[RING_B], "ring B lost and regained lock");
    status_steady("ring B back");
  endtask

  // each dropped slot has a channel of its own, so every drop shows at loc_out
  function automatic logic [15:0] full_entry(input int slot);
    bit drop;
    drop = slot < 2 || slot > AUDIO_SLOTS - 3 || slot == 100 || slot == 1000 || slot == 1500 || slot == 2000;
    for (int g = 1; g < GROUPS - 1; g++) begin
      if (slot == g * DATA_WORDS - AUDIO_FIRST || slot == g * DATA_WORDS - AUDIO_FIRST - 1) drop = 1'b1;
    end
    return slot_entry(1, drop, slot % 7, slot % CHANNELS);
  endfunction

  task automatic run_table();
    logic [31:0] data;
    int base;
    power_up(170, 16'h7000);

    // rings locked with an empty table add nothing and play silence
    wait_forwarding(8);
    wait_frames(4);
    require(streams_checked >= 2, "silent output streams");

    // adds in every slot, drops at both ends and on both sides of every parity gap
    for (int w = 0; w < AUDIO_SLOTS / 2; w++) table_write(w, slot_pair(full_entry(2 * w), full_entry(2 * w + 1)));
    wait_frames(2);
    for (int g = 1; g < GROUPS - 1; g++) begin
      base = (g * DATA_WORDS - AUDIO_FIRST) / 2;
      reg_expect(REG_SLOT_TABLE + 13'(4 * base), slot_pair(full_entry(2 * base), full_entry(2 * base + 1)), '1, "SLOT_TABLE read back");
    end
    wait_frames(6);

    // delays 0, 6 and 7, two slots into one channel, reserved bits read as written
    // channels 101 to 107 take no other drop
    table_write(0, slot_pair(16'h4000 | 16'd101, 16'h4600 | 16'd102));
    table_write(1023, slot_pair(16'h4700 | 16'd103, 16'hC000 | 16'd104));
    table_write(108, slot_pair(16'h4000 | 16'd105, 16'h4000 | 16'd105));
    table_write(224, slot_pair(16'hF800 | 16'd106, 16'h4300 | 16'd107));
    reg_expect(REG_SLOT_TABLE + 13'(4 * 224), slot_pair(16'hF800 | 16'd106, 16'h4300 | 16'd107), '1, "SLOT_TABLE reserved bits");
    wait_frames(12);

    // writes through a line reset and across a frame
    fork
      begin
        for (int w = 300; w < 460; w++) begin
          table_write(w, slot_pair(slot_entry(1, 1, w % 7, w % CHANNELS), slot_entry(w % 2, 0, 0, (w + 7) % CHANNELS)));
        end
      end
      begin
        wait_cycles(300);
        line_reset_pulse(100.0);
      end
    join
    wait_forwarding(8);
    wait_frames(6);
    reg_read(REG_SLOT_TABLE + 13'(4 * 459), data);
    if (data !== slot_pair(table_now[918], table_now[919])) mismatch("last table write after the line reset not read back");
    require(adds_checked[RING_A] > 20000 && adds_checked[RING_B] > 20000, "adds in every slot on both rings");
  endtask

  task automatic run_local();
    longint stream_begin;
    int adds [2];
    int accepted;
    power_up(200, 16'h3000);
    output_policy = OUTPUT_RANDOM;
    output_ready_percent = 60;
    program_channels(1);
    wait_forwarding(8);
    wait_stream_known(6);

    // slow neighbour, keeping up
    wait_mid_window();
    underrun_begin();
    neighbour_mode = NEIGHBOUR_SLOW;
    neighbour_gap = 5;
    wait_frames(3);
    wait_mid_window();
    stream_events_expect(1'b0);

    // backpressure on loc_out across a frame boundary
    output_policy = OUTPUT_ALWAYS;
    neighbour_mode = NEIGHBOUR_FAST;
    wait_mid_window();
    underrun_begin();
    stream_begin = out_begin;
    while (out_begin == stream_begin) @(posedge clk_line);
    output_stall_from = out_begin + 100;
    output_stall_to = out_begin + FRAME_WORDS + 200;
    wait_frames(3);
    wait_mid_window();
    stream_events_expect(1'b1);
    require(drops_counted > 0, "words dropped at a frame boundary");

    // short frames of inputs, then a channel written twice
    wait_mid_window();
    underrun_begin();
    neighbour_mode = NEIGHBOUR_SHORT;
    neighbour_short = 200;
    wait_frames(2);
    neighbour_mode = NEIGHBOUR_FAST;
    neighbour_duplicate = 1'b1;
    wait_frames(2);
    wait_mid_window();
    stream_events_expect(1'b1);
    neighbour_duplicate = 1'b0;
    wait_frames(2);
    require(locals_accepted > 2000, "local inputs");
    require(streams_checked >= 8, "local output streams");

    // line reset alone while local inputs are accepted, then the first adds after it
    wait_mid_window();
    while (!(loc_in_valid && ready_sample)) @(posedge clk_line);
    wait_cycles(random_range(0, 60));
    line_reset_pulse(100.0);
    neighbour_mode = NEIGHBOUR_SHORT;
    neighbour_short = 0;
    first_access("first access after the line reset in local traffic");
    table_write(0, slot_pair(slot_entry(1, 0, 0, 0), slot_entry(1, 0, 0, 1)));
    wait_forwarding(8);

    // the sweep has cleared the buffer, so entries 0 and 1 go out as zero until written again
    for (int ring = 0; ring < 2; ring++) adds[ring] = adds_checked[ring];
    wait_frames(2);
    require(adds_checked[RING_A] - adds[RING_A] >= 4 && adds_checked[RING_B] - adds[RING_B] >= 4, "swept entries added after the line reset");
    for (int ring = 0; ring < 2; ring++) adds[ring] = adds_checked[ring];
    accepted = locals_accepted;
    neighbour_mode = NEIGHBOUR_FAST;
    wait_frames(3);
    require(locals_accepted - accepted >= 2 * CHANNELS && adds_checked[RING_A] - adds[RING_A] >= 4 && adds_checked[RING_B] - adds[RING_B] >= 4,
            "local inputs added after the line reset");
  endtask

  task automatic run_resets();
    logic [31:0] data;
    logic [31:0] old_data;
    logic [31:0] irq_before;
    longint pulse_start;
    bit error;
    bit done;
    int cut_cycles;
    int frame_number;

    // random start, then both resets at their minimum length
    configure_rings(320);
    frame_base = 16'h5000 - int'(ring_shift[RING_A] / FRAME_WORDS);
    ring_cut(RING_A, MODE_NOISE);
    ring_cut(RING_B, MODE_NOISE);
    line_low = 1'b1;
    apb_low = 1'b1;
    rst_line_n = 1'b1;
    presetn = 1'b1;
    loc_out_ready <= 1'b1;
    #(1500.0);
    ring_restore(RING_A, 1'b0);
    ring_restore(RING_B, 1'b0);
    line_reset_assert();
    apb_reset_assert();
    #(100.0);
    line_reset_release();
    apb_reset_release();

    // first access as soon as presetn is released, repeated during the sweep until served
    first_access("first access after power-up resets");

    // rings locked with an empty table add nothing and play silence
    wait_forwarding(8);
    wait_frames(3);
    require(streams_checked >= 1, "silent output streams");
    program_channels(2);
    reg_write(REG_IRQ_ENABLE, 32'h2);
    reg_write(REG_TX_OFFSET, 32'h00000010);
    wait_frames(3);

    // every counter counts from a clearing write up to the line reset
    for (int i = 0; i < 9; i++) reg_write(REG_CORRECTED_A + 13'(4 * i), '0);
    frame_number = current_frame(RING_A) + 1;
    force_errors(RING_A, frame_number, 4, 0, 3, 1'b0);
    force_errors(RING_A, frame_number, 6, 0, 6, 1'b0);
    force_errors(RING_A, frame_number, 6, 1, 6, 1'b0);
    force_errors(RING_B, frame_number + 1, 3, 2, 2, 1'b0);
    force_errors(RING_B, frame_number + 1, 5, 2, 6, 1'b0);
    force_errors(RING_B, frame_number + 1, 5, 3, 6, 1'b0);
    header_delta_frame[RING_A] = frame_number;
    header_delta[RING_A] = 5;
    header_delta_frame[RING_B] = frame_number + 1;
    header_delta[RING_B] = -3;
    reg_write(REG_MBX_WINDOW, 32'h0000040A);
    up_window_base = 10;
    up_window_length = 4;
    message_frames[message_count] = frame_number + 1;
    message_count++;
    neighbour_mode = NEIGHBOUR_SHORT;
    neighbour_short = 200;
    wait_frames(3);
    neighbour_mode = NEIGHBOUR_FAST;

    // ring B, the later ring, cut and back 280 cycles later, so the timeline steps back for it
    wait_ring_word(RING_B, 1000);
    ring_cut(RING_B, MODE_NOISE);
    wait_frames(6);
    ring_shift[RING_B] = ring_shift[RING_A] - 600;
    ring_restore(RING_B, 1'b0);
    wait_frames(8);
    for (int i = 0; i < 9; i++) begin
      reg_read(REG_CORRECTED_A + 13'(4 * i), data);
      require(data !== 'x && data != '0, {counter_name(i), " counted before the line reset"});
    end

    // line reset alone in mid-traffic, and every counter read first after it
    line_reset_pulse(100.0);
    first_access("first access after the line reset");
    counters_expect_zero("after the line reset");
    reg_expect(REG_TX_OFFSET, '0, 32'hFFF, "TX_OFFSET after the line reset");
    reg_expect(REG_MBX_FRAME, '0, '1, "MBX_FRAME after the line reset");
    reg_expect(REG_MBX_WINDOW, '0, '1, "MBX_WINDOW after the line reset");
    reg_expect(REG_SLOT_TABLE, '0, '1, "SLOT_TABLE after the line reset");
    wait_forwarding(8);
    wait_frames(3);

    // apb reset alone in mid-traffic, the line domain keeps its registers
    program_channels(3);
    reg_write(REG_TX_MAILBOX, 32'hCAFE0001);
    apb_reset_pulse(100.0);
    reg_expect(REG_TX_MAILBOX, 32'hCAFE0001, '1, "first access after the apb reset");
    reg_expect(REG_SLOT_TABLE + 13'(4 * 8), table_now[16] | (32'(table_now[17]) << 16), '1, "SLOT_TABLE after the apb reset");
    wait_frames(2);

    // both together, and each released first
    fork
      line_reset_pulse(100.0);
      apb_reset_pulse(100.0);
    join
    first_access("first access after both resets");
    fork
      line_reset_pulse(180.0);
      apb_reset_pulse(100.0);
    join
    first_access("first access after both resets, apb released first");
    fork
      line_reset_pulse(100.0);
      begin
        #(30.0);
        apb_reset_pulse(140.0);
      end
    join
    first_access("first access after both resets, line released first");

    // presetn in each cycle of a transfer
    for (int cut = 0; cut < 14; cut++) begin
      reg_read(REG_TX_MAILBOX + 13'h4, old_data);
      fork
        apb_transfer(1'b1, REG_TX_MAILBOX + 13'h4, 32'h0A000000 + 32'(cut), data, error, done);
        begin
          repeat (cut) @(posedge pclk);
          #(3.0);
          apb_reset_pulse(100.0);
        end
      join
      reg_read(REG_TX_MAILBOX + 13'h4, data);
      registers_checked++;
      if (data !== old_data && data !== 32'h0A000000 + 32'(cut)) mismatch($sformatf("write cut by presetn in cycle %0d left %08h", cut, data));
      reg_expect(REG_ID, CHIP_ID, '1, "access after presetn in a transfer");
    end

    // rst_line_n in each line cycle of a transfer
    apb_transfer(1'b0, REG_ID, '0, data, error, done);
    cut_cycles = int'(apb_completed - apb_started) + 4;
    for (int cut = 0; cut < cut_cycles; cut++) begin
      fork
        apb_transfer(1'b0, REG_ID, '0, data, error, done);
        begin
          @(posedge pclk);
          repeat (cut) @(posedge clk_line);
          #(1.3);
          line_reset_pulse(100.0);
        end
      join
      if (done && !error && data !== CHIP_ID) mismatch("read cut by rst_line_n returned wrong data");
      first_access("first access after rst_line_n in a transfer");
    end

    // traffic after the last reset, again with an empty table
    wait_forwarding(8);
    wait_frames(3);
    require(forwarded_frames[RING_A] > 10, "forwarded frames between resets");

    // presetn of 100 ns at a random phase of an access leaves the line registers as they were
    reg_write(REG_IRQ_ENABLE, 32'h2);
    reg_write(REG_MBX_WINDOW, 32'h00000A31);
    reg_write(REG_TX_MAILBOX + 13'h8, 32'h5A5A0002);
    reg_read(REG_IRQ_STATUS, irq_before);
    require(irq_before !== 'x && irq_before[1], "lock change pending across presetn");
    fork
      apb_transfer(1'b0, REG_MBX_WINDOW, '0, data, error, done);
      begin
        repeat (random_range(0, 8)) @(posedge pclk);
        #(real'(random_range(0, 189)) / 10.0);
        apb_reset_pulse(100.0);
      end
    join
    if (done && !error && (data & 32'h1FFF) !== 32'h00000A31) mismatch($sformatf("MBX_WINDOW read cut by presetn returned %08h", data));
    apb_transfer(1'b0, REG_ID, '0, data, error, done);
    registers_checked++;
    if (!done || error || data !== CHIP_ID) mismatch($sformatf("first access after presetn of the minimum length: ID reads %08h%s", data, !done ? ", access cut" : error ? " with pslverr" : ""));
    reg_expect(REG_IRQ_ENABLE, 32'h2, 32'hF, "IRQ_ENABLE after presetn");
    reg_expect(REG_MBX_WINDOW, 32'h00000A31, 32'h1FFF, "MBX_WINDOW after presetn");
    reg_expect(REG_TX_MAILBOX + 13'h8, 32'h5A5A0002, '1, "TX_MAILBOX after presetn");
    reg_read(REG_IRQ_STATUS, data);
    registers_checked++;
    if ((data & irq_before) !== irq_before) mismatch($sformatf("IRQ_STATUS reads %08h after presetn, %08h before", data, irq_before));
    if (data !== 'x && data[1] && apb_irq !== 1'b1) mismatch("apb_irq low after presetn with the lock change enabled and set");

    // A presetn pulse shorter than a pclk period has no defined effect on the block, so only the
    // master's recovery is checked, and a pulse of 100 ns then brings the slave back.
    pulse_start = cycle;
    fork
      apb_transfer(1'b0, REG_ID, '0, data, error, done);
      begin
        repeat (3) @(posedge pclk);
        apb_reset_pulse(7.0);
      end
    join
    require(!done && cycle - pulse_start < 100, "apb master back after a presetn pulse shorter than a pclk period");
    apb_reset_pulse(100.0);
    apb_transfer(1'b0, REG_ID, '0, data, error, done);
    registers_checked++;
    if (!done || error || data !== CHIP_ID) mismatch($sformatf("first access after a short presetn pulse and one of the minimum length: ID reads %08h%s", data, !done ? ", access cut" : error ? " with pslverr" : ""));
  endtask

  task automatic run_poison();
    int base;
    power_up(0, 16'h6000);
    program_channels(0);
    wait_forwarding(8);
    wait_stream_known(6);
    base = current_frame(RING_A) + 1;
    for (int g = 0; g < GROUPS; g++) begin
      force_errors(RING_A, base, g, g % 4, 5 + g % 4, g % 2);
      force_errors(RING_B, base + 1, g, (g + 1) % 4, 5 + g % 3, 1'b0);
      if (g != 0) force_errors(RING_A, base + 2, g, 3, 9, 1'b0);
      if (g != 0) force_errors(RING_B, base + 2, g, 3, 8, 1'b0);
    end
    wait_frames(6);
    require(poison_lanes_checked[RING_A] == total_failed[RING_A] && poison_lanes_checked[RING_B] == total_failed[RING_B], "poisoned parity on every lane that failed");
    require(poison_lanes_checked[RING_A] >= 12 && poison_lanes_checked[RING_B] >= 12, "poisoned lanes on both rings");
  endtask

  task automatic run_xcheck();
    xcheck_enabled = 1'b1;
    power_up(100, 16'h0010);
    reg_expect(REG_ID, CHIP_ID, '1, "ID");
    table_write(0, slot_pair(slot_entry(1, 1, 0, 1), slot_entry(0, 1, 0, 2)));
    wait_cycles(3000);
    require(xcheck_cycles > 2000, "four-state cycles");
    if (xcheck_data_unknown > 0) $display("note: data outputs unknown in %0d cycles", xcheck_data_unknown);
  endtask

  `include "port_cases_receive.svh"

  function automatic void bench_init();
    rs_init();
    table_clear();
    local_clear();
    tracker_reset();
    for (int ring = 0; ring < 2; ring++) begin
      for (int k = 0; k < KEPT; k++) begin
        frame_tag[ring][k] = -1;
        frame_mode[ring][k] = MODE_ZERO;
        frame_idle[ring][k] = 1'b0;
        frame_delay[ring][k] = 0;
        frame_early[ring][k] = 1'b0;
        frame_late[ring][k] = 1'b0;
      end
      for (int k = 0; k < HISTORY; k++) rx_tag[ring][k] = -1;
      for (int k = 0; k < HISTORY_CYCLES; k++) history_abs[ring][k] = -1;

      // the first group after the start has no group_begin, and its words are zeros
      for (int lane = 0; lane < 4; lane++) begin
        gen_parity[ring][lane] = '0;
        gen_syndrome[ring][lane] = '0;
      end
      for (int o = 0; o < GROUP_WORDS; o++) gen_error[ring][o] = '0;
      ring_mode[ring] = MODE_ZERO;
      ring_shift[ring] = -1000000;
      mbx_sent[ring] = -1;
      forwarded_frames[ring] = 0;
      idle_frames[ring] = 0;
      words_checked[ring] = 0;
      adds_checked[ring] = 0;
      parity_groups_checked[ring] = 0;
      poison_lanes_checked[ring] = 0;
    end
    for (int k = 0; k < KEPT; k++) timeline_tag[k] = -1;
    random_state = mix(seed, 32'h0BE4C7, 32'h1) | 32'h1;
  endfunction

  // reference code self-test: correction up to four symbols, poison beyond reach
  function automatic void rs_self_test();
    byte unsigned data [CODE_N];
    parity_t parity;
    syndrome_t syndrome;
    lane_result_t result;
    int offset;
    logic [7:0] value;
    for (int trial = 0; trial < 6; trial++) begin
      parity = '0;
      for (int o = 0; o < CODE_K; o++) begin
        data[o] = byte'(mix(32'(trial), 32'(o), 32'h7));
        parity = parity_step(parity, data[o]);
      end
      for (int o = 0; o < CODE_PARITY; o++) data[CODE_K + o] = parity[o];
      syndrome = '0;
      for (int o = 0; o < CODE_N; o++) syndrome = syndrome_step(syndrome, data[o]);
      if (syndrome != '0) mismatch("reference encoder gives a nonzero syndrome");
      for (int e = 0; e < trial % 5; e++) begin
        offset = (37 * e + 11 * trial) % CODE_N;
        value = 8'(mix(32'(trial), 32'(e), 32'h9)) | 8'h1;
        data[offset] ^= value;
      end
      syndrome = '0;
      for (int o = 0; o < CODE_N; o++) syndrome = syndrome_step(syndrome, data[o]);
      result = rs_decode(syndrome);
      if (result.failed || int'(result.count) != trial % 5) mismatch("reference decoder misses a correctable pattern");
    end
    result = rs_decode(poison_syndromes);
    if (!result.failed) mismatch("parity poison decodes as a correctable pattern");
  endfunction

  `include "port_cases_transmit.svh"

  // The port cases run one after another, in one run, since sign-off takes twelve runs at most. Between two
  // cases the line domain goes into reset and the bench's models start afresh, as in a run of its own, since a
  // case that followed another failed on the local window and frame trackers that the other left.
  task automatic port_case_gap();
    // a local word taken in the cycle of the reset would fall outside the bench's window
    while (loc_in_valid) @(posedge clk_line);
    line_reset_assert();
    wait_cycles(16);
    bench_init();

    // the transmit cases' port monitor would judge the next case's frames against their TX_OFFSET
    transmit_watch = 1'b0;
    transmit_reset();
  endtask

  task automatic run_port_cases();
    run_mergestart();
    port_case_gap();
    run_eqload();
    port_case_gap();
    run_relock();
    port_case_gap();
    run_apbcut();
    port_case_gap();
    run_mbxframe();
    port_case_gap();
    run_mbxcut();
    port_case_gap();
    run_mbxlast();
    port_case_gap();
    run_handover();
    port_case_gap();
    run_txstart();
    port_case_gap();
    run_eqslow();
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.68;
    if (test_name == "port_cases") watchdog_us = 15000.0;
    trace = $test$plusargs("trace");
    bench_init();
    rs_self_test();
    fork
      forever #(period_ns / 2.0) clk_line = ~clk_line;
      begin
        #(pclk_phase_ns);
        forever #(pclk_period_ns / 2.0) pclk = ~pclk;
      end
      begin
        #(watchdog_us * 1000.0);
        mismatch("watchdog: the run did not finish");
        finish_run();
      end
    join_none

    case (test_name)
      "workload": run_workload();
      "errors": run_errors();
      "skew": run_skew();
      "ringloss": run_ringloss();
      "mailbox": run_mailbox();
      "table": run_table();
      "local": run_local();
      "resets": run_resets();
      "poison": run_poison();
      "rejoin": run_rejoin();
      "alone": run_alone();
      "xcheck": run_xcheck();
      "mergestart": run_mergestart();
      "eqload": run_eqload();
      "eqslow": run_eqslow();
      "relock": run_relock();
      "apbcut": run_apbcut();
      "txstart": run_txstart();
      "mbxframe": run_mbxframe();
      "mbxcut": run_mbxcut();
      "mbxlast": run_mbxlast();
      "handover": run_handover();
      "port_cases": run_port_cases();
      default: mismatch({"unknown test ", test_name});
    endcase
    finish_run();
  end

  function automatic void finish_run();
    $display("test %s seed %0d: %0d cycles, clk_line %0.3f ns", test_name, seed, cycle, period_ns);
    $display("  ring A: %0d frames forwarded, %0d idle, %0d words, %0d added, %0d parity groups, %0d poisoned lanes",
             forwarded_frames[RING_A], idle_frames[RING_A], words_checked[RING_A], adds_checked[RING_A], parity_groups_checked[RING_A], poison_lanes_checked[RING_A]);
    $display("  ring B: %0d frames forwarded, %0d idle, %0d words, %0d added, %0d parity groups, %0d poisoned lanes",
             forwarded_frames[RING_B], idle_frames[RING_B], words_checked[RING_B], adds_checked[RING_B], parity_groups_checked[RING_B], poison_lanes_checked[RING_B]);
    $display("  loc_out: %0d streams checked, %0d unchecked, %0d channels checked, %0d nonzero; loc_in: %0d words",
             streams_checked, streams_unchecked, channels_checked, channels_nonzero, locals_accepted);
    $display("  apb: %0d accesses, %0d register checks; %0d frame offsets, %0d messages sent on a ring, %0d received; %0d decodes",
             apb_accesses, registers_checked, offsets_checked, messages_sent, messages_received, decodes);
    if (hop_latency_max >= 0) $display("  hop latency %0d to %0d cycles over the forwarded frames", hop_latency_min, hop_latency_max);
    $display("  lanes sent with errors: %0d corrected, %0d failed, %0d miscorrected lanes; %0d symbols corrected",
             lane_outcomes[LANE_CORRECTED], lane_outcomes[LANE_FAILED], lane_outcomes[LANE_MISCORRECTED], lane_symbols);
    if (hop_latency_max >= 0) $display("FIGURE hop_latency_cycles %0d", hop_latency_max);
    if (test_name == "workload") $display("FIGURE frame_cycles %0d", frame_cycles_max);
    $display("FIGURE cycles %0d", cycle);
    if (mismatches == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d mismatches", mismatches);
    $finish;
  endfunction

endmodule
