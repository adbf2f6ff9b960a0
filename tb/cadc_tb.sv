`timescale 1ns / 1ps

// Self-checking testbench of cadc_top. A core model (banks, row counter,
// take rule, sets, flags) predicts every pixel transfer, and a ring model
// predicts every read frame and the register values behind it. Each run
// below is one plusargs entry and ends with BENCH PASS or BENCH FAIL. The
// column bus is paced for the lane count of the size package, one valid cycle
// in two at two lanes.
//
//   Run                  Covers
//   +test=workload       130 rows at the full rate, lit scene, calibration on, two gain steps
//                        in every column, the lane count against latency, bus rate and
//                        back-to-back valid cycles
//   +test=model          replay of the reference model's row cases, row_blank high throughout
//   +test=config         R1, commits at every core-cycle offset around a row boundary
//   +test=access         R2 and R6, bank access at minimum blanking and lead, refused while
//                        busy, reads and writes while rows run and while they are stopped,
//                        a second command in each ring cycle around done (U2), accesses
//                        served around a row_sync after a full row (U4)
//   +test=long_blank     R3, long blanking with distinct gains in words 0 to 4
//   +test=core_reset     R4 and R5, rst_n alone in each phase of a row, pending access,
//                        a commit held behind a transfer that waits for the core, random
//                        row and bus inputs through a core reset and its release, rst_n in
//                        each core cycle around the acknowledge of a read (U3)
//   +test=ring_reset     R4, ring_rst_n alone in mid-traffic and in each cycle of a transfer,
//                        while the core holds an access, with ACC_CMD right after (U1)
//   +test=both_resets    both resets at their least length from random inputs
//   +test=rows           R5, short, long and early rows, gaps, flags with STATUS and CLEAR,
//                        flag events swept across the arrival of a clear, a new set at a
//                        row_sync one cycle after the last sample, back-to-back valid cycles
//   +test=ring_errors    failing and cut frames, other ops, the reference frame cases
//   +test=saturation     accumulator, gain and pixel saturation, rounding ties, the row
//                        count of the first row after a core reset, an idle cycle between
//                        reset and signal sample, the carry of q's lowest bits into rounding
//   +test=carry          T4 and U7, over 100 counted terms across a row_first saturating the
//                        accumulators, a sum kept past a step row that ends early, and a
//                        sample in the cycle of the next row_sync
//
// Every run toggles scan_in in functional mode, which must change nothing. scan_out
// is not checked there, since the stitched netlist shows its last chain flop on it.

module cadc_tb;
  import cadc_tb_pkg::*;

  // Clocks
  real clk_period = 7.142;
  real ring_period = 50.0;
  real ring_offset = 11.0;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  // Design ports
  logic         rst_n;
  logic         col_valid;
  logic [271:0] col_data;
  logic         row_sync;
  logic         row_first;
  logic         row_blank;
  logic         pix_valid;
  logic [223:0] pix_data;
  logic         ring_rst_n;
  logic         ring_in_sync;
  logic         ring_in_data;
  logic         ring_out_sync;
  logic         ring_out_data;
  logic         scan_mode;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  cadc_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .col_valid    (col_valid),
    .col_data     (col_data),
    .row_sync     (row_sync),
    .row_first    (row_first),
    .row_blank    (row_blank),
    .pix_valid    (pix_valid),
    .pix_data     (pix_data),
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_rst_n),
    .ring_in_sync (ring_in_sync),
    .ring_in_data (ring_in_data),
    .ring_out_sync(ring_out_sync),
    .ring_out_data(ring_out_data),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Ring monitor
  int          monitor_address_events;
  int          monitor_address_frame;
  logic [7:0]  monitor_address_op;
  logic [7:0]  monitor_address_reg;
  realtime     monitor_address_time;
  int          monitor_frame_events;
  int          monitor_frame_id;
  logic [39:0] monitor_frame_bits;
  logic        monitor_frame_crc_ok;
  realtime     monitor_frame_time;
  int          monitor_cut_events;
  int          monitor_read_events;
  int          monitor_read_frame;
  logic [15:0] monitor_read_data;
  logic [15:0] monitor_read_mask;
  int          monitor_errors;

  cadc_tb_ring_monitor ring_monitor (
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .in_sync       (ring_in_sync),
    .in_data       (ring_in_data),
    .out_sync      (ring_out_sync),
    .out_data      (ring_out_data),
    .address_events(monitor_address_events),
    .address_frame (monitor_address_frame),
    .address_op    (monitor_address_op),
    .address_reg   (monitor_address_reg),
    .address_time  (monitor_address_time),
    .frame_events  (monitor_frame_events),
    .frame_id      (monitor_frame_id),
    .frame_bits    (monitor_frame_bits),
    .frame_crc_ok  (monitor_frame_crc_ok),
    .frame_time    (monitor_frame_time),
    .cut_events    (monitor_cut_events),
    .read_events   (monitor_read_events),
    .read_frame    (monitor_read_frame),
    .read_data     (monitor_read_data),
    .read_mask     (monitor_read_mask),
    .errors        (monitor_errors)
  );

  //--------------------------------------------------------------------------
  // Run control and reporting
  //--------------------------------------------------------------------------

  string test_name = "workload";
  int seed = 1;
  longint unsigned random_state;
  int errors = 0;
  longint cycle = -1;
  realtime last_posedge_time = 0;
  longint ring_cycle = 0;

  function automatic void report_error(string text);
    errors++;
    if (errors <= 40) $display("ERROR %0t ns, cycle %0d: %s", $realtime, cycle, text);
  endfunction

  function automatic void stimulus_error(string text);
    report_error({"stimulus: ", text});
  endfunction

  function automatic int unsigned random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[31:0];
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic logic [271:0] random_bus();
    logic [287:0] bits;
    for (int i = 0; i < 9; i++) bits[32 * i +: 32] = random32();
    return bits[271:0];
  endfunction

  always @(posedge clk) begin
    cycle++;
    last_posedge_time = $realtime;
  end

  always @(posedge ring_clk) ring_cycle++;

  // The core clock can be stopped where only the ring is exercised
  bit clk_stopped = 1'b0;

  function automatic realtime posedge_time(longint target);
    return last_posedge_time + real'(target - cycle) * clk_period;
  endfunction

  //--------------------------------------------------------------------------
  // Core model state
  //--------------------------------------------------------------------------

  localparam int NOT_READY = 0;
  localparam int UNKNOWN = 1;
  localparam int READY = 2;

  localparam int SET_FROM_COMMIT = 0;
  localparam int SET_FROM_CORE_RESET = 1;
  localparam int SET_FROM_RING_RESET = 2;

  localparam int INIT_CYCLES = 500;
  localparam realtime NEVER = 1.0e15;

  typedef struct {
    logic [15:0] black;
    logic [11:0] dgain;
    logic        cal;
    realtime     sent;
    realtime     start;
    realtime     deadline;
    bit          required;
    bit          valid;
    int          origin;
  } set_t;

  typedef struct {
    longint      sync_cycle;
    realtime     sync_time;
    int          index;
    bit          cal_step;
    int          set_low;
    longint      candidates;
    int          taken;
    logic [271:0] reset_bus;
    longint      first_transfer;
    int          transfers;
  } row_t;

  typedef struct {
    int           seq;
    int           group;
    longint       sample_cycle;
    logic [271:0] reset_bus;
    logic [271:0] signal_bus;
  } transfer_t;

  logic [31:0] bank [LANE_COUNT][GROUP_COUNT];

  // Runtime copies of the loop bounds. They keep Verilator from unrolling the
  // model loops, which made the build take minutes.
  int lane_count = LANE_COUNT;
  int candidate_count = 64;
  int gain_steps [LANE_COUNT][GROUP_COUNT];

  bit checks_on = 1'b0;
  bit ring_checks_on = 1'b1;

  bit core_is_ready = 1'b0;
  realtime core_reset_time = 0;
  realtime core_release_time = 0;
  int core_reset_count = 0;

  set_t sets[$];
  int set_floor = 0;
  realtime transfer_free_time = 0;

  row_t rows[int];
  longint lane_reference [LANE_COUNT];
  bit lane_reference_valid [LANE_COUNT];
  transfer_t reset_only[$];
  bit have_row = 1'b0;
  longint last_taken_cycle = -10;
  bit row_accepted = 1'b0;
  longint row_sync_cycle = 0;
  realtime row_sync_time = 0;
  int current_seq = -1;
  int last_seq = -1;
  int row_index = 0;

  transfer_t transfers[$];
  longint last_transfer_cycle = -1000;
  logic [223:0] last_pixels = '0;
  int max_latency = -1;
  int min_latency = 1000;
  int transfer_total = 0;
  int transfers_wrong = 0;

  // The core's flags, STATUS bits 2 to 4 and 6
  bit flag_value [FLAG_BITS];
  bit flag_known [FLAG_BITS];
  realtime flag_settle [FLAG_BITS];
  realtime flag_clear_until [FLAG_BITS];
  realtime flag_last_event [FLAG_BITS];
  int flag_events [FLAG_BITS];

  // Model coverage
  int count_acc_high = 0;
  int count_acc_low = 0;
  int count_gain_high = 0;
  int count_gain_low = 0;
  int count_pixel_high = 0;
  int count_pixel_low = 0;
  int count_tie = 0;
  int count_step_up = 0;
  int count_step_down = 0;
  int count_terms = 0;

  function automatic realtime level_settle();
    return 4.0 * ring_period + 10.0 * clk_period;
  endfunction

  function automatic realtime clear_settle();
    return 7.0 * ring_period;
  endfunction

  function automatic int core_state_at(realtime t);
    if (rst_n !== 1'b1) return NOT_READY;
    if (core_is_ready) return READY;
    if (t < core_release_time + INIT_CYCLES * clk_period) return NOT_READY;
    return UNKNOWN;
  endfunction

  //--------------------------------------------------------------------------
  // Ring model state
  //--------------------------------------------------------------------------

  localparam int ACC_IDLE = 0;
  localparam int ACC_PENDING = 1;
  localparam int ACC_REFUSING = 2;

  typedef struct {
    bit          write;
    int          bank;
    int          word;
    logic [31:0] data;
    int          after_seq;
    realtime     command_time;
    bit          applied;
    logic [31:0] read_value;
  } access_t;

  typedef struct {
    logic [15:0] value;
    logic [15:0] mask;
    int          tag;
    logic [7:0]  addr;
    realtime     time_taken;
    int          resets;
    int          access_epoch;
  } prediction_t;

  logic [15:0] staged_black;
  logic [11:0] staged_dgain;
  logic        staged_cal;
  logic [11:0] acc_addr;
  logic [15:0] acc_data_lo;
  logic [15:0] acc_data_hi;
  bit          acc_data_known = 1'b1;
  int          acc_state = ACC_IDLE;
  bit          acc_done = 1'b0;
  bit          acc_done_known = 1'b1;
  bit          acc_refused = 1'b0;
  bit          acc_refusing_known_done = 1'b0;
  bit          acc_outcome_free = 1'b0;
  int          access_epoch = 0;
  access_t     access;

  int          free_done = 0;
  int          free_refused = 0;

  // A command that may have come while the previous access was still busy,
  // which the next ACC_STATUS read settles by its refused bit
  bit          acc_overlap_allowed = 1'b0;
  bit          acc_second_maybe = 1'b0;
  access_t     access_second;
  int          second_accepted = 0;
  int          second_refused = 0;

  // Commands and row_syncs may meet, which needs rows without calibration
  // and writes that keep the gain
  bit          access_near_sync = 1'b0;

  // An access that the core still holds after a ring reset forgot it
  bit          held_valid = 1'b0;
  access_t     held_access;
  logic        frame_error = 1'b0;
  int          error_count = 0;
  realtime     ring_release_time = 0;

  prediction_t predictions[int];
  logic [15:0] read_results[int];
  int frame_tag[int];
  int input_frames = 0;
  int applied_tag = 0;

  //--------------------------------------------------------------------------
  // Sets
  //--------------------------------------------------------------------------

  function automatic void push_set(int origin, realtime t);
    set_t entry;
    realtime start;
    realtime transfer_time;
    entry.black = staged_black;
    entry.dgain = staged_dgain;
    entry.cal = staged_cal;
    // After a core reset the ring sends the last set that it transferred again,
    // never staged values that no COMMIT followed
    if (origin == SET_FROM_CORE_RESET) begin
      for (int i = sets.size() - 1; i >= 0; i--) begin
        if (sets[i].start != NEVER && sets[i].start <= t) begin
          entry.black = sets[i].black;
          entry.dgain = sets[i].dgain;
          entry.cal = sets[i].cal;
          break;
        end
      end
    end
    entry.sent = t;
    entry.origin = origin;
    entry.valid = 1'b1;
    entry.required = core_state_at(t) == READY;
    transfer_time = (origin == SET_FROM_RING_RESET ? 22.0 : 20.0) * ring_period;
    start = transfer_free_time > t ? transfer_free_time : t;
    entry.start = start;
    entry.deadline = rst_n === 1'b1 ? start + transfer_time : NEVER;
    if (origin != SET_FROM_CORE_RESET) transfer_free_time = entry.deadline;
    sets.push_back(entry);
  endfunction

  // A transfer waits while the core is held in reset. Commits behind it are
  // held and take the staged values of the moment they are sent.
  function automatic void release_held_sets(realtime t);
    realtime free_time = t;
    foreach (sets[i]) begin
      if (sets[i].valid && sets[i].origin != SET_FROM_CORE_RESET && sets[i].deadline == NEVER) begin
        if (sets[i].start == NEVER) sets[i].start = free_time;
        if (sets[i].start > free_time) free_time = sets[i].start;
        sets[i].deadline = free_time + (sets[i].origin == SET_FROM_RING_RESET ? 22.0 : 20.0) * ring_period;
        free_time = sets[i].deadline;
        transfer_free_time = free_time;
      end
    end
  endfunction

  function automatic void restage_held_sets();
    foreach (sets[i]) begin
      if (sets[i].valid && sets[i].start == NEVER) begin
        sets[i].black = staged_black;
        sets[i].dgain = staged_dgain;
        sets[i].cal = staged_cal;
      end
    end
  endfunction

  function automatic int newest_set_before(realtime t);
    int newest = -1;
    foreach (sets[i]) if (sets[i].valid && sets[i].sent < t) newest = i;
    return newest;
  endfunction

  //--------------------------------------------------------------------------
  // Flags
  //--------------------------------------------------------------------------

  function automatic void flag_event(int index);
    realtime now = $realtime;
    flag_value[index] = 1'b1;
    flag_known[index] = now >= flag_clear_until[index];
    flag_settle[index] = now + level_settle();
    flag_last_event[index] = now;
    flag_events[index]++;
  endfunction

  function automatic void flag_unknown(int index);
    flag_known[index] = 1'b0;
    flag_last_event[index] = $realtime;
  endfunction

  function automatic void flag_clear(int index, realtime t);
    flag_value[index] = 1'b0;
    flag_known[index] = t - flag_last_event[index] > 12.0 * clk_period;
    flag_settle[index] = t + clear_settle();
    flag_clear_until[index] = t + clear_settle();
  endfunction

  //--------------------------------------------------------------------------
  // Core reset and ring reset in the models
  //--------------------------------------------------------------------------

  function automatic void core_reset_model();
    realtime now = $realtime;
    core_is_ready = 1'b0;
    core_reset_time = now;
    core_reset_count++;
    transfers.delete();
    reset_only.delete();
    foreach (lane_reference_valid[lane]) lane_reference_valid[lane] = 1'b0;

    // An access waiting for a running row cannot have been served. Otherwise
    // its acknowledge may already be up, and it may still end with done.
    held_valid = 1'b0;
    if (acc_state == ACC_PENDING) begin
      if (acc_second_maybe) stimulus_error("core reset while a second command is unsettled");
      acc_outcome_free = !access_surely_busy();
      if (acc_outcome_free && !access.applied) apply_access();
      if (!acc_outcome_free) acc_data_known = 1'b1;
      acc_state = ACC_REFUSING;
      acc_refusing_known_done = 1'b1;
      access_epoch++;
    end

    have_row = 1'b0;
    row_accepted = 1'b0;
    current_seq = -1;
    last_taken_cycle = -10;
    row_index = 0;
    last_pixels = '0;
    foreach (bank[lane, word]) bank[lane][word] = WORD_INIT;
    for (int i = 0; i < FLAG_BITS; i++) begin
      if (!CORE_FLAGS[i]) continue;
      flag_value[i] = 1'b0;
      flag_known[i] = 1'b1;
      flag_settle[i] = now + level_settle();
      flag_clear_until[i] = 0;
    end
    push_set(SET_FROM_CORE_RESET, now);
    set_floor = sets.size() - 1;
  endfunction

  function automatic void ring_reset_model();
    realtime now = $realtime;
    staged_black = BLACK_RESET;
    staged_dgain = DGAIN_RESET;
    staged_cal = CAL_RESET;
    acc_addr = '0;
    acc_data_lo = '0;
    acc_data_hi = '0;
    acc_data_known = 1'b1;
    if (acc_state == ACC_PENDING && !access.applied) begin
      if (acc_second_maybe) stimulus_error("ring reset while a second command is unsettled");
      if (now - access.command_time < 2.0 * ring_period)
        stimulus_error("ring reset before the core has surely taken the access");
      if (access.write) begin
        if (held_valid) stimulus_error("ring reset while the core holds two writes");
        held_access = access;
        held_valid = 1'b1;
      end
    end
    acc_second_maybe = 1'b0;
    acc_state = ACC_IDLE;
    acc_done = 1'b0;
    acc_done_known = 1'b1;
    acc_refused = 1'b0;
    access_epoch++;
    frame_error = 1'b0;
    error_count = 0;
    predictions.delete();
    foreach (sets[i]) begin
      if (sets[i].deadline > now) sets[i].required = 1'b0;
      if (sets[i].deadline == NEVER && sets[i].origin != SET_FROM_CORE_RESET) sets[i].valid = 1'b0;
      if (!core_is_ready && sets[i].origin == SET_FROM_CORE_RESET && i >= set_floor) sets[i].valid = 1'b0;
    end
    transfer_free_time = now;
  endfunction

  always @(negedge rst_n) if (checks_on) core_reset_model();

  always @(posedge rst_n) begin
    core_release_time = $realtime;
    if (checks_on) release_held_sets($realtime);
  end

  always @(negedge ring_rst_n) if (ring_checks_on) ring_reset_model();

  always @(posedge ring_rst_n) begin
    ring_release_time = $realtime;
    if (ring_checks_on) push_set(SET_FROM_RING_RESET, $realtime);
  end

  //--------------------------------------------------------------------------
  // Take rule, at the edge where the block captures its inputs
  //--------------------------------------------------------------------------

  function automatic void start_row(longint sample_cycle);
    realtime now = $realtime;
    int state;
    int high;
    int low;
    row_t entry;
    transfer_t entry_reset;

    if (have_row && row_accepted && rows[current_seq].taken < ROW_SAMPLES) flag_event(ST_SHORT_ROW);
    if (have_row && row_accepted && rows[current_seq].taken % 2 == 1) begin
      entry_reset.seq = current_seq;
      entry_reset.group = rows[current_seq].taken / 2;
      entry_reset.sample_cycle = sample_cycle;
      entry_reset.reset_bus = rows[current_seq].reset_bus;
      entry_reset.signal_bus = '0;
      reset_only.push_back(entry_reset);
    end

    row_index = row_first ? 0 : (row_index + 1) % 64;
    have_row = 1'b1;
    row_sync_cycle = sample_cycle;
    row_sync_time = now;

    if (acc_state == ACC_PENDING && !access.applied && now - access.command_time < 20.0 * ring_period
        && !access_near_sync)
      stimulus_error("row_sync too close after a bank command");

    state = core_state_at(now);
    if (state == UNKNOWN) stimulus_error("row_sync while core_ready is not known");
    row_accepted = state == READY;
    if (!row_accepted) begin
      current_seq = -1;
      return;
    end

    high = newest_set_before(now);
    if (access_near_sync && high >= 0 && sets[high].cal) stimulus_error("calibration on while commands meet row_syncs");
    low = set_floor;
    foreach (sets[i]) if (sets[i].valid && sets[i].required && sets[i].deadline < now && i > low) low = i;
    if (high < low) begin
      stimulus_error($sformatf("no configuration set for the row (sets %0d to %0d)", low, high));
      high = low;
    end
    if (high - low > 60) low = high - 60;

    entry.sync_cycle = sample_cycle;
    entry.sync_time = now;
    entry.index = row_index;
    entry.cal_step = row_index == 63;
    entry.set_low = low;
    entry.candidates = 0;
    for (int i = low; i <= high; i++) if (sets[i].valid) entry.candidates[i - low] = 1'b1;
    entry.taken = 0;
    entry.reset_bus = '0;
    entry.first_transfer = -1;
    entry.transfers = 0;

    last_seq++;
    current_seq = last_seq;
    rows[current_seq] = entry;
  endfunction

  function automatic void take_sample(longint sample_cycle);
    transfer_t entry;
    int taken;
    if (!have_row) begin
      if ($realtime > core_release_time + 4.0 * clk_period) flag_event(ST_EARLY_SAMPLE);
      else flag_unknown(ST_EARLY_SAMPLE);
      return;
    end
    if (!row_accepted || sample_cycle < row_sync_cycle + MIN_LEAD) begin
      flag_event(ST_EARLY_SAMPLE);
      return;
    end
    taken = rows[current_seq].taken;
    if (taken >= ROW_SAMPLES) begin
      flag_event(ST_LONG_ROW);
      return;
    end
    if (TILE_LANES == 2 && sample_cycle == last_taken_cycle + 1) begin
      flag_event(ST_BACK_TO_BACK);
      return;
    end
    last_taken_cycle = sample_cycle;
    if (taken % 2 == 0) begin
      rows[current_seq].reset_bus = col_data;
    end else begin
      entry.seq = current_seq;
      entry.group = taken / 2;
      entry.sample_cycle = sample_cycle;
      entry.reset_bus = rows[current_seq].reset_bus;
      entry.signal_bus = col_data;
      transfers.push_back(entry);
    end
    rows[current_seq].taken = taken + 1;
  endfunction

  always @(posedge clk) begin
    if (checks_on && rst_n === 1'b1) begin
      if (row_sync) start_row(cycle - 1);
      if (col_valid) take_sample(cycle - 1);
    end
  end

  // The stimulus keeps the two-lane pacing of the bus, except where a row
  // plan asks for adjacent valid cycles
  logic previous_valid = 1'b0;
  logic adjacent_planned = 1'b0;

  always @(posedge clk) begin
    if (SAMPLE_SPACING > 1 && col_valid === 1'b1 && previous_valid === 1'b1 && !adjacent_planned)
      stimulus_error("col_valid high in two cycles in a row");
    previous_valid = col_valid;
  end

  //--------------------------------------------------------------------------
  // Lane count
  //--------------------------------------------------------------------------

  // Each probe gives the range of lane counts that the block's behaviour
  // allows. A range without TILE_LANES fails the run.
  function automatic void lanes_seen(string probe, int low, int high);
    $display("lanes: %s allows %0d to %0d", probe, low, high);
    if (TILE_LANES < low || TILE_LANES > high)
      report_error($sformatf("%s allows %0d to %0d lanes a tile, the size package gives %0d", probe, low, high,
                             TILE_LANES));
  endfunction

  //--------------------------------------------------------------------------
  // Pixel arithmetic and calibration
  //--------------------------------------------------------------------------

  function automatic logic [223:0] predict_pixels(transfer_t entry, set_t config_set);
    logic [223:0] result;
    for (int lane = 0; lane < lane_count; lane++) begin
      longint gain;
      longint value_reset;
      longint value_signal;
      longint p;
      longint y;
      gain = word_gain(bank[lane][entry.group]);
      value_reset = sample_value(entry.reset_bus[17 * lane +: 17], gain);
      value_signal = sample_value(entry.signal_bus[17 * lane +: 17], gain);
      p = value_signal - value_reset - longint'($signed(config_set.black));
      y = pixel_of(p, longint'(config_set.dgain));
      result[14 * lane +: 14] = y[13:0];
    end
    return result;
  endfunction

  function automatic void count_pixel_cases(transfer_t entry, set_t config_set);
    for (int lane = 0; lane < lane_count; lane++) begin
      longint gain;
      longint p;
      longint q;
      longint y;
      gain = word_gain(bank[lane][entry.group]);
      p = sample_value(entry.signal_bus[17 * lane +: 17], gain) - sample_value(entry.reset_bus[17 * lane +: 17], gain)
          - longint'($signed(config_set.black));
      q = p * longint'(config_set.dgain);
      y = (q + 64'sd16384) >>> 15;
      if (y > PIXEL_MAX) count_pixel_high++;
      if (y < 0) count_pixel_low++;
      if ((q & 64'h7FFF) == 64'h4000) count_tie++;
    end
  endfunction

  // Term of one taken reset sample against the reference m of its bank slot
  function automatic longint lane_term(int lane, longint value_reset, bit dither_reset);
    longint deviation;
    longint odd;
    if (!lane_reference_valid[lane]) begin
      lane_reference[lane] = value_reset;
      lane_reference_valid[lane] = 1'b1;
      return 0;
    end
    deviation = clamp((value_reset - lane_reference[lane]) >>> 3, -64, 63);
    lane_reference[lane] = lane_reference[lane] + (deviation >>> 1);
    odd = 2 * deviation + 1;
    return dither_reset ? odd : -odd;
  endfunction

  // A term counts only when its dither differs from bit 0 of the accumulator.
  // The step looks at bits 13 to 1 and keeps bit 0.
  function automatic void update_words(transfer_t entry, set_t config_set, bit cal_step);
    for (int lane = 0; lane < lane_count; lane++) begin
      logic [31:0] word;
      longint gain;
      longint acc;
      longint t;
      bit dither;
      longint acc_next;
      longint gain_next;

      word = bank[lane][entry.group];
      gain = word_gain(word);
      acc = word_acc(word);
      dither = entry.reset_bus[17 * lane + 16];
      t = lane_term(lane, sample_value(entry.reset_bus[17 * lane +: 17], gain), dither);

      if (config_set.cal) begin
        acc_next = acc;
        if (dither != acc[0]) begin
          acc_next = acc + t;
          if (acc_next > ACC_MAX) count_acc_high++;
          if (acc_next < ACC_MIN) count_acc_low++;
          acc_next = clamp(acc_next, ACC_MIN, ACC_MAX);
          count_terms++;
        end
        gain_next = gain;
        if (cal_step) begin
          gain_next = gain + sign_of(acc_next >>> 1);
          if (gain_next > GAIN_MAX) count_gain_high++;
          if (gain_next < 0) count_gain_low++;
          gain_next = clamp(gain_next, 0, GAIN_MAX);
          if (gain_next > gain) count_step_up++;
          if (gain_next < gain) count_step_down++;
          if (gain_next != gain) gain_steps[lane][entry.group]++;
          acc_next = acc_next & 1;
        end
        bank[lane][entry.group] = make_word(gain_next, acc_next);
      end
    end
  endfunction

  // Reset samples whose signal sample was never taken, up to a given row
  function automatic void settle_reset_only(int before_seq);
    while (reset_only.size() > 0 && reset_only[0].seq < before_seq) begin
      transfer_t entry;
      entry = reset_only.pop_front();
      for (int lane = 0; lane < lane_count; lane++)
        void'(lane_term(lane, sample_value(entry.reset_bus[17 * lane +: 17], word_gain(bank[lane][entry.group])),
                        entry.reset_bus[17 * lane + 16]));
    end
  endfunction

  //--------------------------------------------------------------------------
  // Bank access in the core model
  //--------------------------------------------------------------------------

  function automatic void apply_held();
    if (held_valid) bank[held_access.bank][held_access.word] = held_access.data;
    held_valid = 1'b0;
  endfunction

  // The core takes a new command only after the access that it still holds
  function automatic void apply_access();
    apply_held();
    if (access.write) bank[access.bank][access.word] = access.data;
    else access.read_value = bank[access.bank][access.word];
    access.applied = 1'b1;
  endfunction

  function automatic bit access_surely_busy();
    return acc_state == ACC_PENDING && !access.applied && have_row && row_accepted && current_seq == access.after_seq
           && rows[current_seq].taken < ROW_SAMPLES;
  endfunction

  //--------------------------------------------------------------------------
  // Pixel stream check, half a cycle after the block's output edge
  //--------------------------------------------------------------------------

  // Model replay
  localparam int MODEL_MAX_ROWS = 256;
  localparam int MODEL_MAX_FULL_ROWS = 32;
  logic [31:0] model_info [4];
  logic [31:0] model_ctrl [MODEL_MAX_ROWS];
  logic [271:0] model_samples [MODEL_MAX_FULL_ROWS * ROW_SAMPLES];
  logic [223:0] model_pixels [MODEL_MAX_FULL_ROWS * GROUP_COUNT];
  bit model_replay = 1'b0;
  int model_pixel_count = 0;
  int model_pixel_index = 0;
  int model_mismatches = 0;

  function automatic void process_transfer(transfer_t entry, logic [223:0] seen);
    row_t row;
    longint matching;
    int chosen;
    logic [223:0] predicted;

    settle_reset_only(entry.seq);
    if (held_valid && entry.seq > held_access.after_seq) apply_held();
    if (acc_state == ACC_PENDING && !access.applied && entry.seq > access.after_seq) apply_access();

    row = rows[entry.seq];
    matching = 0;
    for (int i = 0; i < candidate_count; i++) begin
      if (row.candidates[i]) begin
        predicted = predict_pixels(entry, sets[row.set_low + i]);
        if (predicted == seen) matching[i] = 1'b1;
      end
    end

    chosen = 0;
    while (chosen < 63 && !(matching[chosen] || (matching == 0 && row.candidates[chosen]))) chosen++;

    if (matching == 0) begin
      transfers_wrong++;
      predicted = predict_pixels(entry, sets[row.set_low + chosen]);
      for (int lane = 0; lane < lane_count; lane++) begin
          if (predicted[14 * lane +: 14] != seen[14 * lane +: 14])
          report_error($sformatf("row %0d (index %0d) group %0d lane %0d: pixel %0d, expected %0d (set %0d of %0d candidates, word %08h)",
                                 entry.seq, row.index, entry.group, lane, seen[14 * lane +: 14],
                                 predicted[14 * lane +: 14], row.set_low + chosen, $countones(row.candidates),
                                 bank[lane][entry.group]));
      end
      matching[chosen] = 1'b1;
    end

    for (int i = 0; i < candidate_count; i++)
      if (matching[i] && sets[row.set_low + i].cal != sets[row.set_low + chosen].cal) begin
        stimulus_error($sformatf("row %0d matches sets %0d and %0d, which differ in CAL", entry.seq,
                                 row.set_low + chosen, row.set_low + i));
      end

    rows[entry.seq].candidates = matching;
    if (row.set_low + chosen > set_floor) set_floor = row.set_low + chosen;

    count_pixel_cases(entry, sets[row.set_low + chosen]);
    update_words(entry, sets[row.set_low + chosen], row.cal_step);

    if (rows[entry.seq].first_transfer < 0) rows[entry.seq].first_transfer = cycle;
    rows[entry.seq].transfers++;
  endfunction

  always @(negedge clk) begin
    if (checks_on) begin
      if (rst_n !== 1'b1) begin
        if (pix_valid !== 1'b0 || pix_data !== '0)
          report_error($sformatf("pix_* not cleared %0.1f ns into a core reset (pix_valid %b, pix_data %056h)",
                                 $realtime - core_reset_time, pix_valid, pix_data));
      end else begin
        if (pix_valid === 1'b1) begin
          if (transfers.size() == 0) begin
            report_error("pixel transfer with no signal sample behind it");
          end else begin
            transfer_t entry;
            int latency;
            entry = transfers.pop_front();
            if (cycle - last_transfer_cycle < TRANSFER_SPACING)
              report_error($sformatf("transfers %0d cycles apart", cycle - last_transfer_cycle));
            latency = int'(cycle - entry.sample_cycle);
            if (latency > max_latency) max_latency = latency;
            if (latency < min_latency) min_latency = latency;
            if (latency != PIXEL_LATENCY)
              report_error($sformatf("row %0d group %0d: latency %0d cycles, expected %0d", entry.seq, entry.group,
                                     latency, PIXEL_LATENCY));
            process_transfer(entry, pix_data);
          end
          if (model_replay) begin
            if (model_pixel_index >= model_pixel_count)
              report_error("more transfers than the model's pixel file holds");
            else if (pix_data !== model_pixels[model_pixel_index]) begin
              model_mismatches++;
              report_error($sformatf("model transfer %0d: pix_data %056h, model %056h", model_pixel_index, pix_data,
                                     model_pixels[model_pixel_index]));
            end
            model_pixel_index++;
          end
          last_pixels = pix_data;
          last_transfer_cycle = cycle;
          transfer_total++;
        end else if (pix_valid !== 1'b0) begin
          report_error("pix_valid unknown");
        end else if (pix_data !== last_pixels) begin
          report_error("pix_data changed while pix_valid was low");
          last_pixels = pix_data;
        end

        while (transfers.size() > 0 && cycle > transfers[0].sample_cycle + LATENCY_LIMIT) begin
          report_error($sformatf("row %0d group %0d: no transfer by cycle %0d (signal sample in cycle %0d)",
                                 transfers[0].seq, transfers[0].group, cycle, transfers[0].sample_cycle));
          void'(transfers.pop_front());
        end
      end
    end
  end

  // Functional mode: scan_in toggles
  always @(negedge ring_clk) begin
    if (scan_mode === 1'b0 && scan_en === 1'b0)
      scan_in <= {scan_in[6:0], scan_in[7] ^ scan_in[5] ^ scan_in[4] ^ scan_in[3]};
  end

  //--------------------------------------------------------------------------
  // Ring registers
  //--------------------------------------------------------------------------

  function automatic void acc_command(bit write, realtime t);
    int state;
    case (acc_state)
      ACC_PENDING: begin
        if (access_surely_busy()) begin
          acc_refused = 1'b1;
        end else if (acc_overlap_allowed && !acc_second_maybe) begin
          acc_second_maybe = 1'b1;
          access_epoch++;
          access_second.write = write;
          access_second.bank = int'(acc_addr[11:8]);
          access_second.word = int'(acc_addr[7:0]);
          access_second.data = {acc_data_hi, acc_data_lo};
          access_second.after_seq = last_seq;
          access_second.command_time = t;
          access_second.applied = 1'b0;
          if (!write) acc_data_known = 1'b0;
        end else begin
          stimulus_error("ACC_CMD while the previous access may have ended");
        end
      end
      ACC_REFUSING: stimulus_error("ACC_CMD while an access is being refused");
      default: begin
        state = core_state_at(t);
        if (t - core_reset_time < level_settle()) begin
          acc_state = ACC_REFUSING;
          acc_refusing_known_done = 1'b0;
          acc_outcome_free = 1'b0;
          access_epoch++;
        end else if (state == READY) begin
          acc_state = ACC_PENDING;
          acc_done = 1'b0;
          acc_refused = 1'b0;
          acc_done_known = 1'b1;
          access_epoch++;
          access.write = write;
          access.bank = int'(acc_addr[11:8]);
          access.word = int'(acc_addr[7:0]);
          access.data = {acc_data_hi, acc_data_lo};
          access.after_seq = last_seq;
          access.command_time = t;
          access.applied = 1'b0;
          if (!write) acc_data_known = 1'b0;
          if (have_row && row_accepted && t - row_sync_time < 30.0 * clk_period && !access_near_sync)
            stimulus_error("bank command too close after a row_sync");
          if (access_near_sync && write && access.data[31:14] != bank[access.bank][access.word][31:14])
            stimulus_error("a write near a row_sync changes the gain");
        end else if (state == NOT_READY) begin
          acc_refused = 1'b1;
        end else begin
          stimulus_error("ACC_CMD while core_ready is not known");
        end
      end
    endcase
  endfunction

  function automatic void apply_write(logic [7:0] addr, logic [15:0] data, realtime t);
    case (addr)
      REG_CLEAR: begin
        if (data[0]) begin
          frame_error = 1'b0;
          error_count = 0;
        end
        for (int i = 0; i < FLAG_BITS; i++) if (CORE_FLAGS[i] && data[i]) flag_clear(i, t);
      end
      REG_BLACK: begin
        staged_black = data;
        restage_held_sets();
      end
      REG_DGAIN: begin
        staged_dgain = data[11:0];
        restage_held_sets();
      end
      REG_CAL: begin
        staged_cal = data[0];
        restage_held_sets();
      end
      REG_COMMIT: push_set(SET_FROM_COMMIT, t);
      REG_ACC_ADDR: acc_addr = data[11:0];
      REG_ACC_DATA_LO: begin
        if (!acc_data_known) stimulus_error("ACC_DATA_LO written while a read is in flight");
        acc_data_lo = data;
      end
      REG_ACC_DATA_HI: begin
        if (!acc_data_known) stimulus_error("ACC_DATA_HI written while a read is in flight");
        acc_data_hi = data;
      end
      REG_ACC_CMD: acc_command(data[0], t);
      default: ;
    endcase
  endfunction

  function automatic void predict_status(realtime t, output logic [15:0] value, output logic [15:0] mask);
    int state;
    value = '0;
    mask = 16'hFF81;
    value[ST_FRAME_ERROR] = frame_error;

    state = core_state_at(t);
    if (t >= ring_release_time + level_settle()) begin
      if (state == READY) begin
        value[ST_CORE_READY] = 1'b1;
        mask[ST_CORE_READY] = 1'b1;
      end else if (state == NOT_READY && t >= core_reset_time + level_settle()) begin
        mask[ST_CORE_READY] = 1'b1;
      end
      for (int i = 0; i < FLAG_BITS; i++) begin
        if (CORE_FLAGS[i] && flag_known[i] && t >= flag_settle[i]) begin
          value[i] = flag_value[i];
          mask[i] = 1'b1;
        end
      end
    end

    if (core_is_ready && t >= transfer_free_time) mask[ST_COMMIT_BUSY] = 1'b1;
  endfunction

  function automatic void predict_register(logic [7:0] addr, realtime t, output logic [15:0] value,
                                           output logic [15:0] mask);
    value = '0;
    mask = 16'hFFFF;
    case (addr)
      REG_ID: value = 16'hCADC;
      REG_STATUS: predict_status(t, value, mask);
      REG_ERROR_COUNT: value = error_count[15:0];
      REG_BLACK: value = staged_black;
      REG_DGAIN: value = {4'h0, staged_dgain};
      REG_CAL: value = {15'h0, staged_cal};
      REG_ACC_ADDR: value = {4'h0, acc_addr};
      REG_ACC_DATA_LO: begin
        value = acc_data_lo;
        if (!acc_data_known) mask = '0;
      end
      REG_ACC_DATA_HI: begin
        value = acc_data_hi;
        if (!acc_data_known) mask = '0;
      end
      REG_ACC_STATUS: begin
        case (acc_state)
          ACC_IDLE: begin
            value[ACC_DONE] = acc_done;
            value[ACC_REFUSED] = acc_refused;
            mask[ACC_DONE] = acc_done_known;
          end
          ACC_PENDING: begin
            value[ACC_REFUSED] = acc_refused;
            if (acc_second_maybe) mask[2:0] = 3'b000;
            else if (access_surely_busy()) value[ACC_BUSY] = 1'b1;
            else begin
              mask[ACC_BUSY] = 1'b0;
              mask[ACC_DONE] = 1'b0;
            end
          end
          default: mask[2:0] = 3'b000;
        endcase
      end
      default: value = '0;
    endcase
  endfunction

  function automatic void learn_from_read(prediction_t entry, logic [15:0] data);
    int newest;
    if (entry.addr == REG_STATUS) begin
      if (data[ST_CORE_READY] && entry.resets == core_reset_count && rst_n === 1'b1) core_is_ready = 1'b1;
      if (!data[ST_COMMIT_BUSY] && data[ST_CORE_READY] && entry.resets == core_reset_count) begin
        newest = newest_set_before(entry.time_taken);
        if (newest > set_floor) set_floor = newest;
      end
    end
    if (entry.addr == REG_ACC_STATUS && entry.access_epoch == access_epoch && !data[ACC_BUSY]) begin
      if (acc_state == ACC_PENDING) begin
        settle_reset_only(access.after_seq + 1);
        if (!access.applied) apply_access();
        acc_state = ACC_IDLE;
        acc_done = 1'b1;
        acc_done_known = 1'b1;
        if (!access.write) begin
          acc_data_lo = access.read_value[15:0];
          acc_data_hi = access.read_value[31:16];
          acc_data_known = 1'b1;
        end
        if (!data[ACC_DONE]) report_error("ACC_STATUS: busy fell without done");

        // A second command was accepted once the first had ended, and then
        // found ACC_DATA loaded by the first if that was a read
        if (acc_second_maybe) begin
          acc_second_maybe = 1'b0;
          if (data[ACC_REFUSED]) begin
            acc_refused = 1'b1;
            second_refused++;
          end else begin
            if (!access.write) access_second.data = access.read_value;
            access = access_second;
            apply_access();
            if (!access.write) begin
              acc_data_lo = access.read_value[15:0];
              acc_data_hi = access.read_value[31:16];
            end
            second_accepted++;
          end
          acc_data_known = 1'b1;
        end
      end else if (acc_state == ACC_REFUSING) begin
        acc_state = ACC_IDLE;
        acc_data_known = 1'b1;
        if (acc_outcome_free && data[2:0] == 3'b010) begin
          acc_done = 1'b1;
          acc_refused = 1'b0;
          acc_done_known = 1'b1;
          if (!access.write) begin
            acc_data_lo = access.read_value[15:0];
            acc_data_hi = access.read_value[31:16];
          end
          free_done++;
        end else begin
          acc_refused = 1'b1;
          acc_done = 1'b0;
          acc_done_known = acc_refusing_known_done;
          if (!data[ACC_REFUSED]) report_error("ACC_STATUS: refused not set after the access ended across a core reset");
          if (acc_refusing_known_done && data[ACC_DONE]) report_error("ACC_STATUS: done set for a refused access");
          if (acc_outcome_free) free_refused++;
        end
      end
    end
  endfunction

  // Monitor events
  int seen_address = 0;
  int seen_frame = 0;
  int seen_cut = 0;
  int seen_read = 0;

  always @(posedge ring_clk) begin
    if (ring_rst_n === 1'b1 && ring_in_sync === 1'b1) begin
      input_frames++;
      frame_tag[input_frames] = ring_sync_tag;
    end
  end

  always @(negedge ring_clk) begin
    if (monitor_cut_events != seen_cut) begin
      seen_cut = monitor_cut_events;
      if (ring_checks_on) begin
        frame_error = 1'b1;
        if (error_count < 16'hFFFF) error_count++;
      end
    end

    if (monitor_frame_events != seen_frame) begin
      logic [39:0] bits;
      seen_frame = monitor_frame_events;
      bits = monitor_frame_bits;
      if (ring_checks_on) begin
        if (!monitor_frame_crc_ok) begin
          frame_error = 1'b1;
          if (error_count < 16'hFFFF) error_count++;
        end else if (bits[39:32] == OP_WRITE) begin
          apply_write(bits[31:24], bits[23:8], monitor_frame_time);
        end
      end
      if (frame_tag.exists(monitor_frame_id) && frame_tag[monitor_frame_id] > applied_tag)
        applied_tag = frame_tag[monitor_frame_id];
    end

    if (monitor_address_events != seen_address) begin
      seen_address = monitor_address_events;
      if (ring_checks_on && monitor_address_op == OP_READ) begin
        prediction_t entry;
        logic [15:0] value;
        logic [15:0] mask;
        predict_register(monitor_address_reg, monitor_address_time, value, mask);
        entry.value = value;
        entry.mask = mask;
        entry.addr = monitor_address_reg;
        entry.tag = frame_tag.exists(monitor_address_frame) ? frame_tag[monitor_address_frame] : 0;
        entry.time_taken = monitor_address_time;
        entry.resets = core_reset_count;
        entry.access_epoch = access_epoch;
        predictions[monitor_address_frame] = entry;
      end
    end

    if (monitor_read_events != seen_read) begin
      seen_read = monitor_read_events;
      if (predictions.exists(monitor_read_frame)) begin
        prediction_t entry;
        entry = predictions[monitor_read_frame];
        predictions.delete(monitor_read_frame);
        if (((monitor_read_data ^ entry.value) & entry.mask & monitor_read_mask) != 0)
          report_error($sformatf("read of register %02h returned %04h, expected %04h (bits %04h checked)",
                                 entry.addr, monitor_read_data, entry.value, entry.mask & monitor_read_mask));
        if (entry.tag > 0) read_results[entry.tag] = monitor_read_data;
        learn_from_read(entry, monitor_read_data);
      end
    end
  end

  //--------------------------------------------------------------------------
  // Ring driver
  //--------------------------------------------------------------------------

  localparam int JOB_FRAME = 0;
  localparam int JOB_IDLE = 1;
  localparam int JOB_RESET = 2;
  localparam int JOB_MARKERS = 3;

  typedef struct {
    int          kind;
    logic [39:0] bits;
    int          length;
    int          tag;
  } ring_job_t;

  ring_job_t ring_jobs[$];
  ring_job_t active_job;
  bit job_active = 1'b0;
  int job_step = 0;
  bit release_pending = 1'b0;
  int ring_tags = 0;
  int ring_done_tag = 0;
  int ring_sync_tag = 0;
  bit ring_random = 1'b0;
  realtime ring_start_time[int];
  longint ring_start_cycle[int];

  function automatic int ring_push(int kind, logic [39:0] bits, int length);
    ring_job_t job;
    ring_tags++;
    job.kind = kind;
    job.bits = bits;
    job.length = length;
    job.tag = ring_tags;
    ring_jobs.push_back(job);
    return ring_tags;
  endfunction

  always @(negedge ring_clk) begin
    logic sync_value;
    logic data_value;
    sync_value = 1'b0;
    data_value = 1'b0;

    // The release is one cycle ahead of the next frame's first bit, so that
    // bit is captured at the end of the first cycle after ring_rst_n rises.
    if (release_pending) begin
      ring_rst_n <= #1 1'b1;
      release_pending = 1'b0;
    end else if (!job_active && ring_jobs.size() > 0) begin
      active_job = ring_jobs.pop_front();
      job_active = 1'b1;
      job_step = 0;
      ring_start_time[active_job.tag] = $realtime;
      ring_start_cycle[active_job.tag] = ring_cycle;
    end

    if (job_active) begin
      case (active_job.kind)
        JOB_FRAME: begin
          sync_value = job_step == 0;
          data_value = active_job.bits[FRAME_BITS - 1 - job_step];
          if (job_step == 0) ring_sync_tag = active_job.tag;
        end
        JOB_RESET: if (job_step == 0) ring_rst_n <= #1 1'b0;
        JOB_MARKERS: begin
          sync_value = 1'b1;
          data_value = job_step % 2;
          ring_sync_tag = 0;
        end
        default: ;
      endcase
      job_step++;
      if (job_step >= active_job.length) begin
        job_active = 1'b0;
        ring_done_tag = active_job.tag;
        if (active_job.kind == JOB_RESET) release_pending = 1'b1;
      end
    end else if (ring_random) begin
      sync_value = random_range(0, 29) == 0;
      data_value = random32() % 2;
      if (sync_value) ring_sync_tag = 0;
    end

    ring_in_sync <= sync_value;
    ring_in_data <= data_value;
  end

  //--------------------------------------------------------------------------
  // Ring sequences, run one at a time by the ring server below
  //--------------------------------------------------------------------------

  task automatic wait_ring_tag(int tag);
    while (ring_done_tag < tag) @(negedge ring_clk);
    @(posedge ring_clk);
    @(negedge ring_clk);
    #1;
  endtask

  task automatic do_write(logic [7:0] addr, logic [15:0] data);
    int tag;
    tag = ring_push(JOB_FRAME, make_frame(OP_WRITE, addr, data), FRAME_BITS);
    wait_ring_tag(tag);
  endtask

  task automatic do_read(logic [7:0] addr, output logic [15:0] data);
    int tag;
    tag = ring_push(JOB_FRAME, make_frame(OP_READ, addr, 16'h0000), FRAME_BITS);
    while (!read_results.exists(tag)) @(negedge ring_clk);
    data = read_results[tag];
    read_results.delete(tag);
  endtask

  task automatic do_acc_wait(logic [2:0] expected, logic [2:0] mask, string what);
    logic [15:0] status;
    for (int i = 0; i < 40; i++) begin
      do_read(REG_ACC_STATUS, status);
      if (!status[ACC_BUSY]) begin
        if (((status[2:0] ^ expected) & mask) != 0)
          report_error($sformatf("%s: ACC_STATUS %03b, expected %03b under mask %03b", what, status[2:0], expected, mask));
        return;
      end
    end
    report_error({what, ": bank access still busy"});
  endtask

  task automatic do_acc_setup(int bank_index, int word, logic [31:0] data);
    do_write(REG_ACC_ADDR, {4'h0, bank_index[3:0], word[7:0]});
    do_write(REG_ACC_DATA_LO, data[15:0]);
    do_write(REG_ACC_DATA_HI, data[31:16]);
  endtask

  task automatic do_wait_core_ready();
    logic [15:0] status;
    for (int i = 0; i < 30; i++) begin
      do_read(REG_STATUS, status);
      if (status[ST_CORE_READY] && !status[ST_COMMIT_BUSY] && core_is_ready) return;
    end
    report_error("STATUS.core_ready did not rise, or commit_busy did not fall");
  endtask

  localparam int RING_WRITE = 0;
  localparam int RING_READ = 1;
  localparam int RING_SEND = 2;
  localparam int RING_IDLE = 3;
  localparam int RING_RESET = 4;
  localparam int RING_EXPECT = 5;
  localparam int RING_ACC_SETUP = 6;
  localparam int RING_ACC_WAIT = 7;
  localparam int RING_ACC_WRITE = 8;
  localparam int RING_ACC_READ = 9;
  localparam int RING_COMMIT = 10;
  localparam int RING_WAIT_READY = 11;
  localparam int RING_WRITE_NEAR = 12;

  int ring_request_kind;
  logic [39:0] ring_request_bits;
  logic [31:0] ring_request_data;
  logic [15:0] ring_request_mask;
  longint ring_request_number;
  longint ring_request_other;
  string ring_request_text;
  logic [31:0] ring_result;
  int ring_requested = 0;
  int ring_served = 0;

  initial begin
    forever begin
      logic [15:0] low;
      logic [15:0] high;
      realtime target_time;
      int tag;

      wait (ring_served != ring_requested);
      case (ring_request_kind)
        RING_WRITE: do_write(ring_request_bits[7:0], ring_request_data[15:0]);
        RING_READ: begin
          do_read(ring_request_bits[7:0], low);
          ring_result = {16'h0, low};
        end
        RING_SEND: begin
          tag = ring_push(JOB_FRAME, ring_request_bits, int'(ring_request_number));
          wait_ring_tag(tag);
        end
        RING_IDLE: begin
          tag = ring_push(JOB_IDLE, '0, int'(ring_request_number));
          wait_ring_tag(tag);
        end
        RING_RESET: begin
          tag = ring_push(JOB_RESET, '0, int'(ring_request_number));
          while (ring_done_tag < tag) @(negedge ring_clk);
        end
        RING_EXPECT: begin
          do_read(ring_request_bits[7:0], low);
          ring_result = {16'h0, low};
          if (((low ^ ring_request_data[15:0]) & ring_request_mask) != 0)
            report_error($sformatf("%s: register %02h is %04h, expected %04h under mask %04h", ring_request_text,
                                   ring_request_bits[7:0], low, ring_request_data[15:0], ring_request_mask));
        end
        RING_ACC_SETUP: do_acc_setup(int'(ring_request_number), int'(ring_request_other), ring_request_data);
        RING_ACC_WAIT: do_acc_wait(ring_request_data[2:0], ring_request_mask[2:0], ring_request_text);
        RING_ACC_WRITE: begin
          do_acc_setup(int'(ring_request_number), int'(ring_request_other), ring_request_data);
          do_write(REG_ACC_CMD, 16'h0001);
          do_acc_wait(3'b010, 3'b111, $sformatf("write of bank %0d word %0d", ring_request_number, ring_request_other));
        end
        RING_ACC_READ: begin
          do_write(REG_ACC_ADDR, {4'h0, 4'(ring_request_number), 8'(ring_request_other)});
          do_write(REG_ACC_CMD, 16'h0000);
          do_acc_wait(3'b010, 3'b111, $sformatf("read of bank %0d word %0d", ring_request_number, ring_request_other));
          do_read(REG_ACC_DATA_LO, low);
          do_read(REG_ACC_DATA_HI, high);
          ring_result = {high, low};
        end
        RING_COMMIT: begin
          if (ring_request_data[15:0] != staged_black) do_write(REG_BLACK, ring_request_data[15:0]);
          if (ring_request_data[27:16] != staged_dgain) do_write(REG_DGAIN, {4'h0, ring_request_data[27:16]});
          if (ring_request_data[28] != staged_cal) do_write(REG_CAL, {15'h0, ring_request_data[28]});
          do_write(REG_COMMIT, 16'h0001);
        end
        RING_WAIT_READY: do_wait_core_ready();
        RING_WRITE_NEAR: begin
          // Last bit captured within one ring_clk period before the target core cycle
          target_time = posedge_time(ring_request_number);
          if (ring_jobs.size() > 0 || job_active) stimulus_error("ring busy before a timed frame");
          while ($realtime + ring_period + (FRAME_BITS - 0.5) * ring_period < target_time - ring_period)
            @(negedge ring_clk);
          do_write(ring_request_bits[7:0], ring_request_data[15:0]);
        end
        default: stimulus_error("unknown ring request");
      endcase
      ring_served = ring_requested;
    end
  end

  task automatic ring_call(int kind, logic [39:0] bits, logic [31:0] data, logic [15:0] mask, longint number,
                           longint other, string text);
    if (ring_served != ring_requested) stimulus_error("two ring requests at once");
    ring_request_kind = kind;
    ring_request_bits = bits;
    ring_request_data = data;
    ring_request_mask = mask;
    ring_request_number = number;
    ring_request_other = other;
    ring_request_text = text;
    ring_requested++;
    wait (ring_served == ring_requested);
  endtask

  task automatic ring_write(logic [7:0] addr, logic [15:0] data);
    ring_call(RING_WRITE, {32'h0, addr}, {16'h0, data}, '0, 0, 0, "");
  endtask

  task automatic ring_read(logic [7:0] addr, output logic [15:0] data);
    ring_call(RING_READ, {32'h0, addr}, '0, '0, 0, 0, "");
    data = ring_result[15:0];
  endtask

  task automatic ring_send(logic [39:0] bits, int length);
    ring_call(RING_SEND, bits, '0, '0, length, 0, "");
  endtask

  task automatic ring_idle(int count);
    ring_call(RING_IDLE, '0, '0, '0, count, 0, "");
  endtask

  task automatic ring_reset_pulse(int length);
    ring_call(RING_RESET, '0, '0, '0, length, 0, "");
  endtask

  task automatic expect_register(logic [7:0] addr, logic [15:0] mask, logic [15:0] value, string what);
    ring_call(RING_EXPECT, {32'h0, addr}, {16'h0, value}, mask, 0, 0, what);
  endtask

  task automatic expect_status(logic [15:0] mask, logic [15:0] value, string what);
    ring_call(RING_EXPECT, {32'h0, REG_STATUS}, {16'h0, value}, mask, 0, 0, what);
  endtask

  task automatic acc_setup(int bank_index, int word, logic [31:0] data);
    ring_call(RING_ACC_SETUP, '0, data, '0, bank_index, word, "");
  endtask

  task automatic acc_wait(logic [2:0] expected, logic [2:0] mask, string what);
    ring_call(RING_ACC_WAIT, '0, {29'h0, expected}, {13'h0, mask}, 0, 0, what);
  endtask

  task automatic acc_write(int bank_index, int word, logic [31:0] data);
    ring_call(RING_ACC_WRITE, '0, data, '0, bank_index, word, "");
  endtask

  task automatic acc_read(int bank_index, int word, output logic [31:0] data);
    ring_call(RING_ACC_READ, '0, '0, '0, bank_index, word, "");
    data = ring_result;
  endtask

  task automatic commit_set(logic [15:0] black, logic [11:0] dgain, logic cal);
    ring_call(RING_COMMIT, '0, {3'h0, cal, dgain, black}, '0, 0, 0, "");
  endtask

  task automatic wait_core_ready();
    ring_call(RING_WAIT_READY, '0, '0, '0, 0, 0, "");
  endtask

  task automatic ring_write_ending_near(logic [7:0] addr, logic [15:0] data, longint target);
    ring_call(RING_WRITE_NEAR, {32'h0, addr}, {16'h0, data}, '0, target, 0, "");
  endtask

  //--------------------------------------------------------------------------
  // Column bus stimulus
  //--------------------------------------------------------------------------

  localparam int SCENE_LIT = 0;
  localparam int SCENE_FILE = 1;
  localparam int SCENE_CRAFT = 2;

  localparam int BLANK_REAL = 0;
  localparam int BLANK_RANDOM = 1;
  localparam int BLANK_HIGH = 2;

  int blank_mode = BLANK_REAL;
  int scene_base = 180000;
  int scene_row = 0;
  int lane_delta [LANE_COUNT];
  longint lit_reset_level [LANE_COUNT];
  int file_row_base = 0;
  logic [16:0] craft_sample [2][LANE_COUNT][GROUP_COUNT];
  longint last_row_sync_driven = -1;
  int rows_driven = 0;

  function automatic logic [16:0] convert(longint level, longint step, bit dither);
    longint coarse;
    longint rest;
    longint residue;
    coarse = level < 1536 ? 0 : (level - 1536) / step;
    if (coarse > 127) coarse = 127;
    rest = level - coarse * step + (dither ? step / 4 : -(step / 4));
    residue = rest < 0 ? 0 : (rest + 8) / 16;
    residue = clamp(residue, 0, 511);
    return {dither, residue[8:0], coarse[6:0]};
  endfunction

  function automatic logic [271:0] lit_bus(int sample);
    logic [271:0] bus;
    int group = sample / 2;
    for (int lane = 0; lane < lane_count; lane++) begin
      longint level;
      longint column = 16 * group + lane;
      if (sample % 2 == 0) begin
        level = 2000 + random_range(-6, 6);
        lit_reset_level[lane] = level;
      end else begin
        level = lit_reset_level[lane] + scene_base + 25 * scene_row + column / 8 + random_range(-6, 6);
      end
      bus[17 * lane +: 17] = convert(level, GAIN_NOMINAL + lane_delta[lane], random32() % 2);
    end
    return bus;
  endfunction

  function automatic logic [271:0] make_bus(int kind, int sample);
    logic [271:0] bus;
    case (kind)
      SCENE_LIT: bus = lit_bus(sample);
      SCENE_FILE: bus = model_samples[file_row_base + sample];
      SCENE_CRAFT: for (int lane = 0; lane < lane_count; lane++)
                     bus[17 * lane +: 17] = craft_sample[sample % 2][lane][(sample / 2) % GROUP_COUNT];
      default: bus = random_bus();
    endcase
    return bus;
  endfunction

  // Idle bus content: held, or random where the run checks that it is ignored
  bit idle_random = 1'b0;

  function automatic logic [271:0] idle_bus();
    return idle_random ? random_bus() : col_data;
  endfunction

  function automatic logic blank_value(bit in_blanking);
    case (blank_mode)
      BLANK_RANDOM: return logic'(random32() % 2);
      BLANK_HIGH: return 1'b1;
      default: return in_blanking;
    endcase
  endfunction

  //--------------------------------------------------------------------------
  // Core-side sequences, run by the row server and the reset server below
  //--------------------------------------------------------------------------

  localparam int CORE_ROW = 0;
  localparam int CORE_IDLE = 1;
  localparam int CORE_RANDOM = 2;

  localparam int STEP_IDLE = 0;
  localparam int STEP_SYNC = 1;
  localparam int STEP_LEAD = 2;
  localparam int STEP_SAMPLE = 3;
  localparam int STEP_RANDOM = 4;
  localparam int STEP_EXTRA = 5;

  typedef struct {
    int action;
    bit first;
    int sample;
    int scene;
    bit adjacent;
  } core_step_t;

  int core_request_kind;
  int core_request_scene;
  int core_request_lead;
  int core_request_samples;
  bit core_request_first;
  int core_request_gap;
  int core_request_gap_2;
  int gap_cycles = 1;
  longint core_request_start;
  int core_requested = 0;
  int core_served = 0;
  bit core_request_open = 1'b0;
  core_step_t core_steps[$];

  // One row's departures from the usual pacing: the cycles from sample k-1 to
  // sample k, and extra valid cycles of random data right after sample k
  int row_spacing [int];
  int row_extras [int];

  function automatic void push_step(int action, bit first, int sample, int scene);
    core_step_t step;
    step.action = action;
    step.first = first;
    step.sample = sample;
    step.scene = scene;
    step.adjacent = action == STEP_EXTRA;
    core_steps.push_back(step);
  endfunction

  // Turn the pending request into one step per cycle, from the current cycle on
  function automatic void plan_request();
    longint wait_count;
    case (core_request_kind)
      CORE_ROW: begin
        if (core_request_start >= 0) begin
          wait_count = core_request_start - cycle;
          if (wait_count < 0) stimulus_error($sformatf("row start %0d already passed", core_request_start));
          for (longint i = 0; i < wait_count; i++) push_step(STEP_IDLE, 1'b0, -1, 0);
        end
        push_step(STEP_SYNC, core_request_first, -1, core_request_scene);
        for (int i = 1; i < core_request_lead; i++) push_step(STEP_LEAD, 1'b0, -1, 0);
        for (int k = 0; k < core_request_samples; k++) begin
          int spacing;
          spacing = row_spacing.exists(k) ? row_spacing[k] : SAMPLE_SPACING;
          if (k > 0) for (int i = 1; i < spacing; i++) push_step(STEP_LEAD, 1'b0, -1, 0);
          if (k == core_request_gap || k == core_request_gap_2)
            for (int i = 0; i < gap_cycles; i++) push_step(STEP_LEAD, 1'b0, -1, 0);
          push_step(STEP_SAMPLE, 1'b0, k, core_request_scene);
          if (k > 0 && spacing == 1) core_steps[$].adjacent = 1'b1;
          if (row_extras.exists(k)) for (int i = 0; i < row_extras[k]; i++) push_step(STEP_EXTRA, 1'b0, -1, 0);
        end
        row_spacing.delete();
        row_extras.delete();
      end
      CORE_IDLE: for (int i = 0; i < core_request_samples; i++) push_step(STEP_IDLE, 1'b0, -1, 0);
      CORE_RANDOM: for (int i = 0; i < core_request_samples; i++) push_step(STEP_RANDOM, 1'b0, -1, 0);
      default: stimulus_error("unknown core request");
    endcase
  endfunction

  // Row server: drives the column bus and row control at every falling edge
  always @(negedge clk) begin
    core_step_t step;
    if (!core_request_open && core_served != core_requested) begin
      plan_request();
      core_request_open = 1'b1;
    end
    step.action = STEP_IDLE;
    step.adjacent = 1'b0;
    if (core_steps.size() > 0) step = core_steps.pop_front();
    adjacent_planned <= step.adjacent;
    case (step.action)
      STEP_SYNC: begin
        row_sync <= 1'b1;
        row_first <= step.first;
        col_valid <= 1'b0;
        col_data <= idle_bus();
        row_blank <= blank_value(1'b0);
        last_row_sync_driven = cycle;
        rows_driven++;
      end
      STEP_LEAD: begin
        row_sync <= 1'b0;
        row_first <= 1'b0;
        col_valid <= 1'b0;
        col_data <= idle_bus();
        row_blank <= blank_value(1'b0);
      end
      STEP_SAMPLE: begin
        row_sync <= 1'b0;
        row_first <= 1'b0;
        col_valid <= 1'b1;
        col_data <= make_bus(step.scene, step.sample);
        row_blank <= blank_value(1'b0);
      end
      STEP_EXTRA: begin
        row_sync <= 1'b0;
        row_first <= 1'b0;
        col_valid <= 1'b1;
        col_data <= random_bus();
        row_blank <= blank_value(1'b0);
      end
      STEP_RANDOM: begin
        row_sync <= random_range(0, 40) == 0;
        row_first <= random32() % 2;
        col_valid <= col_valid === 1'b1 ? 1'b0 : logic'(random32() % 2);
        col_data <= random_bus();
        row_blank <= random32() % 2;
      end
      default: begin
        row_sync <= 1'b0;
        row_first <= 1'b0;
        col_valid <= 1'b0;
        col_data <= idle_bus();
        row_blank <= blank_value(1'b1);
      end
    endcase
    if (core_request_open && core_steps.size() == 0) begin
      if (core_request_kind == CORE_ROW && core_request_scene == SCENE_LIT) scene_row++;
      core_request_open = 1'b0;
      core_served = core_requested;
    end
  end

  task automatic core_call(int kind, int scene, int lead, int samples, bit first, int gap, int gap_2, longint start);
    if (core_served != core_requested) stimulus_error("two core requests at once");
    core_request_kind = kind;
    core_request_scene = scene;
    core_request_lead = lead;
    core_request_samples = samples;
    core_request_first = first;
    core_request_gap = gap;
    core_request_gap_2 = gap_2;
    core_request_start = start;
    core_requested++;
    wait (core_served == core_requested);
  endtask

  // Row with its row_sync in the next cycle (or in cycle start) and its first
  // sample lead cycles later. Samples follow every SAMPLE_SPACING cycles, and
  // a gap puts gap_cycles more idle cycles ahead of that sample.
  task automatic drive_row(int scene, int lead, int samples, bit first, int gap = -1, int gap_2 = -1,
                           longint start = -1);
    core_call(CORE_ROW, scene, lead, samples, first, gap, gap_2, start);
  endtask

  task automatic drive_idle(int count);
    core_call(CORE_IDLE, 0, 0, count, 1'b0, -1, -1, -1);
  endtask

  task automatic drive_random(int count);
    core_call(CORE_RANDOM, 0, 0, count, 1'b0, -1, -1, -1);
  endtask

  // rst_n low from cycle assert_at to cycle release_at. Both edges come 1 ns
  // after the falling clock edge, so that the checks made on that edge see
  // the block either before the reset or after its asynchronous clear.
  longint reset_assert_at = -1;
  longint reset_release_at = -1;
  int reset_requested = 0;
  int reset_served = 0;

  initial begin
    forever begin
      wait (reset_served != reset_requested);
      if (reset_assert_at <= cycle) stimulus_error($sformatf("reset at cycle %0d already passed", reset_assert_at));
      while (cycle < reset_assert_at) @(negedge clk);
      rst_n <= #1 1'b0;
      while (cycle < reset_release_at) @(negedge clk);
      rst_n <= #1 1'b1;
      reset_served = reset_requested;
    end
  end

  task automatic schedule_core_reset(longint assert_at, longint release_at);
    if (reset_served != reset_requested) stimulus_error("two core resets at once");
    reset_assert_at = assert_at;
    reset_release_at = release_at;
    reset_requested++;
  endtask

  task automatic wait_core_reset_done();
    wait (reset_served == reset_requested);
  endtask

  task automatic core_reset_pulse(int length);
    schedule_core_reset(cycle + 1, cycle + 1 + length);
    wait_core_reset_done();
  endtask

  task automatic wait_cycle(longint target);
    if (target <= cycle) stimulus_error($sformatf("cycle %0d already passed", target));
    while (cycle < target) @(negedge clk);
  endtask

  // A write whose last bit is captured at the first ring_clk edge at or after
  // target, plus edges more. The ring must be idle.
  task automatic write_at_ring_edge(logic [7:0] addr, logic [15:0] data, realtime target, int edges);
    longint start_cycle;
    int length;
    int tag;
    @(negedge ring_clk);
    #1;
    if (ring_jobs.size() > 0 || job_active) stimulus_error("ring busy before a frame at a set edge");
    start_cycle = ring_cycle;
    length = int'($ceil((target - ($realtime - 1.0) - 0.5 * ring_period) / ring_period)) + edges - FRAME_BITS;
    if (length < 0) stimulus_error("frame at a set edge asked for too late");
    if (length > 0) void'(ring_push(JOB_IDLE, '0, length));
    tag = ring_push(JOB_FRAME, make_frame(OP_WRITE, addr, data), FRAME_BITS);
    wait_ring_tag(tag);
    if (ring_start_cycle[tag] + FRAME_BITS - 1 != start_cycle + length + FRAME_BITS)
      stimulus_error("frame at a set edge missed its edge");
  endtask

  // The core cycle of the last rising edge at or before the capture of a
  // frame's last bit
  task automatic wait_frame_end(int tag, output longint end_cycle);
    realtime frame_end;
    while (!ring_start_time.exists(tag)) @(negedge clk);
    frame_end = ring_start_time[tag] + (FRAME_BITS - 0.5) * ring_period;
    end_cycle = cycle + longint'($floor((frame_end - last_posedge_time) / clk_period));
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // Full rows at the least blanking until told to stop
  bit stream_stop = 1'b0;

  task automatic stream_rows(int scene, bit first);
    while (!stream_stop) begin
      drive_row(scene, MIN_LEAD, ROW_SAMPLES, first);
      first = 1'b0;
      drive_idle(MIN_BLANK_TAIL);
    end
  endtask

  task automatic drain(int count);
    drive_idle(count);
    if (transfers.size() != 0) report_error($sformatf("%0d transfers still expected", transfers.size()));
  endtask

  //--------------------------------------------------------------------------
  // Start of every run
  //--------------------------------------------------------------------------

  task automatic power_on();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    row_sync = 1'b0;
    row_first = 1'b0;
    row_blank = 1'b1;
    col_valid = 1'b0;
    col_data = '0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'h5B;
    ring_in_sync = 1'b0;
    ring_in_data = 1'b0;
    wait_cycles(3);
    checks_on = 1'b1;
    ring_reset_model();
    core_reset_model();
    // Four idle cycles after the release. The reset runs send a frame in the first one.
    void'(ring_push(JOB_RESET, '0, 4));
    void'(ring_push(JOB_IDLE, '0, 4));
    wait_cycles(8);
    @(negedge clk);
    rst_n <= #1 1'b1;
  endtask

  task automatic start_up(logic [15:0] black, logic [11:0] dgain, logic cal);
    power_on();
    commit_set(black, dgain, cal);
    wait_core_ready();
  endtask

  //--------------------------------------------------------------------------
  // Runs
  //--------------------------------------------------------------------------

  logic [39:0] replay_frames[int];
  bit replay_active = 1'b0;
  int replay_checked = 0;

  task automatic test_workload();
    int row_cycles;
    int short_steps;
    bit rows_whole;
    logic [31:0] word;
    logic [15:0] status;

    start_up(16'h0040, 12'h400, 1'b1);
    blank_mode = BLANK_REAL;
    for (int row = 0; row < 130; row++) begin
      drive_row(SCENE_LIT, MIN_LEAD, ROW_SAMPLES, row == 0);
      drive_idle(FULL_RATE_TAIL);
    end
    drain(30);

    // Throughput at the output, from the first transfers of consecutive rows
    row_cycles = 0;
    rows_whole = transfers_wrong == 0 && rows[0].transfers == GROUP_COUNT && rows[1].transfers == GROUP_COUNT;
    for (int seq = 2; seq <= last_seq; seq++) begin
      if (rows[seq].transfers != GROUP_COUNT || rows[seq - 1].transfers != GROUP_COUNT) begin
        report_error($sformatf("row %0d gave %0d transfers", seq, rows[seq].transfers));
        rows_whole = 1'b0;
      end else if (rows[seq].first_transfer - rows[seq - 1].first_transfer > row_cycles) begin
        row_cycles = int'(rows[seq].first_transfer - rows[seq - 1].first_transfer);
      end
    end
    $display("FIGURE row_cycles %0d", row_cycles);
    if (row_cycles != ROW_PERIOD) report_error($sformatf("row period at the output %0d cycles", row_cycles));

    // Lane count. Whole rows at one bus cycle in SAMPLE_SPACING need at least
    // 4 / SAMPLE_SPACING lanes, and the latency tells the two forms apart.
    $display("FIGURE lanes %0d", TILE_LANES);
    if (rows_whole) lanes_seen("rows at the full rate", 4 / SAMPLE_SPACING, 4);
    else lanes_seen("rows at the full rate", 1, 4 / SAMPLE_SPACING - 1);
    if (min_latency == max_latency && lanes_of_latency(max_latency) > 0)
      lanes_seen("pixel latency", lanes_of_latency(max_latency), lanes_of_latency(max_latency));
    else
      report_error($sformatf("pixel latency of %0d to %0d cycles fits neither form", min_latency, max_latency));

    short_steps = 0;
    for (int lane = 0; lane < LANE_COUNT; lane++)
      for (int group = 0; group < GROUP_COUNT; group++)
        if (gain_steps[lane][group] < 2) short_steps++;
    if (short_steps > 0) stimulus_error($sformatf("%0d columns stepped their gain fewer than two times", short_steps));
    $display("workload: %0d gains up, %0d down, %0d terms counted, %0d rows", count_step_up, count_step_down,
             count_terms, last_seq + 1);

    expect_status(16'h007F, 16'h0002, "after the workload");
    acc_read(5, 100, word);
    acc_read(14, 255, word);

    // A whole row with one extra valid cycle right after a sample. Only four
    // lanes take it.
    row_extras[100] = 1;
    drive_row(SCENE_LIT, MIN_LEAD, ROW_SAMPLES, 1'b0);
    drain(30);
    ring_idle(8);
    ring_read(REG_STATUS, status);
    if (status[ST_BACK_TO_BACK]) lanes_seen("back-to-back valid cycles", 1, 3);
    else lanes_seen("back-to-back valid cycles", 4, 4);
  endtask

  task automatic test_model();
    int fd;
    int row_count;
    int full_rows;
    string files [4];
    files = '{"tests/cases/model_rows_info.hex", "tests/cases/model_rows_ctrl.hex",
              "tests/cases/model_rows_samples.hex", "tests/cases/model_rows_pixels.hex"};
    foreach (files[i]) begin
      fd = $fopen(files[i], "r");
      if (fd == 0) begin
        report_error({"cannot open ", files[i]});
        return;
      end
      $fclose(fd);
    end
    $readmemh(files[0], model_info);
    $readmemh(files[1], model_ctrl);
    row_count = int'(model_info[0]);
    if (row_count <= 0 || row_count > MODEL_MAX_ROWS) begin
      report_error($sformatf("model case has %0d rows", row_count));
      return;
    end
    full_rows = 0;
    for (int row = 0; row < row_count; row++) full_rows += model_ctrl[row][0];
    if (full_rows > MODEL_MAX_FULL_ROWS) begin
      report_error($sformatf("model case has %0d full rows", full_rows));
      return;
    end
    $readmemh(files[2], model_samples);
    $readmemh(files[3], model_pixels);
    model_pixel_count = full_rows * GROUP_COUNT;
    $display("model: %0d rows, %0d full, set %04h %03h %0d", row_count, full_rows, model_info[1][15:0],
             model_info[2][11:0], model_info[3][0]);

    start_up(model_info[1][15:0], model_info[2][11:0], model_info[3][0]);
    blank_mode = BLANK_HIGH;
    model_replay = 1'b1;
    file_row_base = 0;
    for (int row = 0; row < row_count; row++) begin
      if (model_ctrl[row][0]) begin
        drive_row(SCENE_FILE, MIN_LEAD, ROW_SAMPLES, model_ctrl[row][1]);
        drive_idle(FULL_RATE_TAIL);
        file_row_base += ROW_SAMPLES;
      end else begin
        drive_row(SCENE_FILE, MIN_LEAD, 0, model_ctrl[row][1]);
        drive_idle(15);
      end
    end
    drain(30);
    if (model_pixel_index != model_pixel_count)
      report_error($sformatf("%0d of the model's %0d transfers seen", model_pixel_index, model_pixel_count));
    $display("model: %0d of %0d transfers differ from the model's pixel file", model_mismatches, model_pixel_count);
  endtask

  // R1: each commit ends k cycles before the row_sync that follows a full
  // row. The row after that boundary has 64 samples, to save run time.
  task automatic test_config();
    logic [15:0] black;
    logic [11:0] dgain;
    logic cal;
    int first_tag;
    int frames;
    int ring_wait;
    realtime commit_end;
    longint boundary;
    logic [31:0] word;
    int row_after [int];
    int new_set [int];
    int newest_old;
    int oldest_new;

    start_up(16'h0100, 12'h400, 1'b1);
    black = 16'h0100;
    dgain = 12'h400;
    cal = 1'b1;
    drive_row(SCENE_LIT, MIN_LEAD, 64, 1'b1);
    drive_idle(3);

    for (int k = -4; k <= 36; k++) begin
      if ((k + 4) % 2 == 0) black = 16'h0080 + 16'h0050 * ((k + 4) % 7);
      else dgain = dgain == 12'h400 ? 12'h470 : 12'h400;
      if ((k + 4) % 10 == 9) cal = ~cal;

      // Idle ring ahead of the frames, so that row A can start before the commit
      frames = 1 + int'(black != staged_black) + int'(dgain != staged_dgain) + int'(cal != staged_cal);
      ring_wait = int'($ceil(((ROW_PERIOD + 12) * clk_period - frames * FRAME_BITS * ring_period) / ring_period));
      if (ring_wait < 0) ring_wait = 0;
      first_tag = ring_tags + 1;
      if (ring_wait > 0) void'(ring_push(JOB_IDLE, '0, ring_wait));
      if (black != staged_black)
        void'(ring_push(JOB_FRAME, make_frame(OP_WRITE, REG_BLACK, black), FRAME_BITS));
      if (dgain != staged_dgain)
        void'(ring_push(JOB_FRAME, make_frame(OP_WRITE, REG_DGAIN, {4'h0, dgain}), FRAME_BITS));
      if (cal != staged_cal)
        void'(ring_push(JOB_FRAME, make_frame(OP_WRITE, REG_CAL, {15'h0, cal}), FRAME_BITS));
      void'(ring_push(JOB_FRAME, make_frame(OP_WRITE, REG_COMMIT, 16'h0001), FRAME_BITS));

      while (!ring_start_time.exists(first_tag)) @(negedge clk);
      commit_end = ring_start_time[first_tag] + (ring_wait + FRAME_BITS * frames - 0.5) * ring_period;

      // Row A ends three cycles before the boundary, row B starts there
      boundary = cycle + longint'($ceil((commit_end + k * clk_period - last_posedge_time) / clk_period)) - 1;
      drive_row(SCENE_LIT, MIN_LEAD, ROW_SAMPLES, 1'b0, -1, -1, boundary - ROW_PERIOD);
      drive_idle(FULL_RATE_TAIL);
      drive_row(SCENE_LIT, MIN_LEAD, 64, 1'b0);
      row_after[k] = last_seq;
      new_set[k] = sets.size() - 1;
      drive_idle(3);
    end

    // A short row holds its prefetched words until the next row_sync, so a
    // full row goes last, ahead of the reads.
    drive_row(SCENE_LIT, MIN_LEAD, ROW_SAMPLES, 1'b0);
    drain(40);

    // The sweep must cross the point where a new set is in time for its row
    newest_old = -1000;
    oldest_new = 1000;
    foreach (row_after[k]) begin
      int used;
      used = rows[row_after[k]].set_low;
      while (used < rows[row_after[k]].set_low + 63 && !rows[row_after[k]].candidates[used - rows[row_after[k]].set_low])
        used++;
      if (used == new_set[k] && k < oldest_new) oldest_new = k;
      if (used != new_set[k] && k > newest_old) newest_old = k;
    end
    $display("config: the row after the boundary took the new set from offset %0d on, the old one up to offset %0d",
             oldest_new, newest_old);
    if (oldest_new == 1000 || newest_old == -1000) stimulus_error("the offsets never crossed the set's arrival");

    expect_status(16'h0067, 16'h0002, "after the commits");
    acc_read(0, 2, word);
    acc_read(13, 31, word);
  endtask

  // Four second commands for each ring_clk edge, from two edges before done
  // rises in the access run
  localparam int OVERLAP_STEPS = 32;
  localparam int OVERLAP_FIRST_EDGE = 2;

  // R2 and R6: bank access at minimum blanking and lead while rows run
  task automatic test_access();
    logic [31:0] word;
    logic [31:0] first_word;
    logic [31:0] second_word;
    bit first_write;
    bit second_write;
    int rows_before;
    longint last_sample;
    int command_tag;
    longint end_cycle;
    int bank_index;
    int late_banks [8] = '{3, 3, 7, 7, 11, 11, 15, 15};
    int banks [5] = '{0, 13, 6, 15, 8};
    int words [5] = '{0, 1, 2, 255, 255};
    longint next_sync;

    start_up(16'h0000, 12'h400, 1'b1);
    stream_stop = 1'b0;
    fork
      stream_rows(SCENE_LIT, 1'b1);
      begin
        while (rows_driven < 2) @(negedge clk);
        for (int i = 0; i < 5; i++) begin
          acc_setup(banks[i], words[i], {18'(4096 + 300 * (i + 1) * ((i % 2) ? -1 : 1)), 14'(i * 37 - 150)});

          // Command ends about 60 cycles into the next row
          next_sync = last_row_sync_driven + MIN_BLANK_PERIOD;
          while (cycle > next_sync - 240) next_sync += MIN_BLANK_PERIOD;
          ring_write_ending_near(REG_ACC_CMD, 16'h0001, next_sync + 60);

          // A second command while the first is surely busy
          if (i % 3 == 0) begin
            ring_write(REG_ACC_CMD, 16'h0001);
            expect_register(REG_ACC_STATUS, 16'hFFFF, 16'h0005, "command while busy");
            acc_wait(3'b110, 3'b111, "write after a refused command");
          end else begin
            wait_cycle(next_sync + MIN_BLANK_PERIOD - 10);
            acc_wait(3'b010, 3'b111, "write while rows run");
          end

          // Read back after the next row has used and updated the word
          ring_write(REG_ACC_ADDR, {4'h0, 4'(banks[i]), 8'(words[i])});
          next_sync = last_row_sync_driven + MIN_BLANK_PERIOD;
          while (cycle > next_sync - 240) next_sync += MIN_BLANK_PERIOD;
          ring_write_ending_near(REG_ACC_CMD, 16'h0000, next_sync + 60);
          wait_cycle(next_sync + MIN_BLANK_PERIOD - 10);
          acc_wait(3'b010, 3'b111, "read while rows run");
          ring_read(REG_ACC_DATA_LO, word[15:0]);
          ring_read(REG_ACC_DATA_HI, word[31:16]);
        end
        stream_stop = 1'b1;
      end
    join
    drain(40);

    // An access made after a short row waits for the next row_sync and is
    // served between the flush and the prefetch, so that bank's queue fills
    // late for a row at the least lead. Both phases of the slot bit are used.
    ring_write(REG_ACC_DATA_LO, 16'h0000);
    foreach (late_banks[i]) begin
      drive_row(SCENE_LIT, MIN_LEAD, 40, 1'b0);
      ring_write(REG_ACC_ADDR, {4'h0, 4'(late_banks[i]), 8'h00});
      ring_write(REG_ACC_DATA_HI, 16'((4096 + 160 * (i + 1)) >> 2));
      ring_write(REG_ACC_CMD, 16'h0001);
      drive_idle(150 + i % 2);
      drive_row(SCENE_LIT, MIN_LEAD, 64, 1'b0);
      drive_idle(20);
      acc_wait(3'b010, 3'b111, "write held for a row start");
    end
    drive_row(SCENE_LIT, MIN_LEAD, ROW_SAMPLES, 1'b0);
    drain(40);
    expect_status(16'h007F, 16'h000A, "after the short rows");
    ring_write(REG_CLEAR, 16'h0008);
    ring_idle(8);

    // With the rows stopped
    acc_write(15, 255, {18'd262143, 14'h1FFF});
    acc_read(15, 255, word);
    if (word !== {18'd262143, 14'h1FFF}) report_error("write while no rows run not read back");
    acc_read(9, 0, word);
    expect_status(16'h007F, 16'h0002, "after the accesses");

    // A write to word 255 that waits while the row pauses ahead of its last
    // signal sample. The lane holds that column's word through the gap, so
    // the write must wait for the word's write-back, and the next row then
    // runs on its gain.
    for (int bank_index = 0; bank_index < LANE_COUNT; bank_index++) begin
      acc_setup(bank_index, 255, {18'(4096 + 700 + 13 * bank_index), 14'(bank_index)});
      gap_cycles = 150;
      rows_before = rows_driven;
      fork
        begin
          drive_row(SCENE_LIT, MIN_LEAD, ROW_SAMPLES, 1'b0, ROW_SAMPLES - 1);
          drive_idle(MIN_BLANK_TAIL);
        end
        begin
          while (rows_driven == rows_before) @(negedge clk);
          gap_cycles = 1;
          ring_write_ending_near(REG_ACC_CMD, 16'h0001, last_row_sync_driven + 200);
          acc_wait(3'b010, 3'b111, "write to word 255 across a gap");
        end
      join
    end
    drive_row(SCENE_LIT, MIN_LEAD, ROW_SAMPLES, 1'b0);
    drain(40);

    // A second command whose frame ends in each ring_clk cycle around the rise
    // of done for a first access to bank 15, which waits for the end of a row.
    // The second goes to bank 0 and is either refused while the first is
    // busy, or accepted and then waits for the first acknowledge to fall. The
    // gap in the row leaves time for the frames in between.
    acc_overlap_allowed = 1'b1;
    gap_cycles = 700;
    for (int step = 0; step < OVERLAP_STEPS; step++) begin
      first_write = step % 2;
      second_write = (step / 2) % 2;
      first_word = {18'(4096 + 500 + step), 14'(step)};
      second_word = {18'(4096 - 500 - step), 14'(2 * step + 1)};
      if (first_write) acc_setup(15, 10 + step, first_word);
      else ring_write(REG_ACC_ADDR, {4'h0, 4'd15, 8'(10 + step)});
      rows_before = rows_driven;
      fork
        begin
          drive_row(SCENE_LIT, MIN_LEAD, ROW_SAMPLES, 1'b0, ROW_SAMPLES / 2);
          drive_idle(300);
        end
        begin
          while (rows_driven == rows_before) @(negedge clk);
          last_sample = last_row_sync_driven + MIN_LEAD + SAMPLE_SPACING * (ROW_SAMPLES - 1) + gap_cycles;
          ring_write_ending_near(REG_ACC_CMD, {15'h0, first_write}, last_row_sync_driven + 60);
          ring_write(REG_ACC_ADDR, {4'h0, 4'd0, 8'(20 + step)});
          if (first_write && second_write) begin
            ring_write(REG_ACC_DATA_LO, second_word[15:0]);
            ring_write(REG_ACC_DATA_HI, second_word[31:16]);
          end
          write_at_ring_edge(REG_ACC_CMD, {15'h0, second_write}, posedge_time(last_sample + 1),
                             OVERLAP_FIRST_EDGE + step / 4);
          acc_wait(3'b010, 3'b010, "second command around done");
          if (!(first_write && second_write)) begin
            ring_read(REG_ACC_DATA_LO, word[15:0]);
            ring_read(REG_ACC_DATA_HI, word[31:16]);
          end
        end
      join
    end
    gap_cycles = 1;
    acc_overlap_allowed = 1'b0;
    $display("access: second commands around done, %0d accepted and %0d refused", second_accepted, second_refused);
    if (second_accepted == 0 || second_refused == 0) stimulus_error("the second commands never crossed done");
    drive_row(SCENE_LIT, MIN_LEAD, ROW_SAMPLES, 1'b0);
    drain(40);
    acc_read(0, 20 + OVERLAP_STEPS - 1, word);
    acc_read(15, 10 + OVERLAP_STEPS - 1, word);

    // Accesses served in the cycles around a row_sync that follows a full
    // row. Calibration is off and a write keeps the word's gain, so the row
    // gives the same pixels whether it reads word 0 before or after the
    // write. The next command reads the word back.
    commit_set(16'h0000, 12'h400, 1'b0);
    wait_core_ready();
    access_near_sync = 1'b1;
    for (int offset = -4; offset < 24; offset++) begin
      bank_index = (5 * ((offset + 4) / 2)) % LANE_COUNT;
      first_write = (offset + 4) % 2 == 0;
      if (first_write) begin
        first_word = bank[bank_index][0];
        first_word[13:0] = 14'(97 * offset + 1000);
        acc_setup(bank_index, 0, first_word);
      end else begin
        ring_write(REG_ACC_ADDR, {4'h0, 4'(bank_index), 8'h00});
      end
      command_tag = ring_push(JOB_FRAME, make_frame(OP_WRITE, REG_ACC_CMD, {15'h0, first_write}), FRAME_BITS);
      wait_frame_end(command_tag, end_cycle);
      drive_row(SCENE_LIT, MIN_LEAD, ROW_SAMPLES, 1'b0, -1, -1, end_cycle + offset);
      acc_wait(3'b010, 3'b111, "access around a row_sync");
      if (!first_write) begin
        ring_read(REG_ACC_DATA_LO, word[15:0]);
        ring_read(REG_ACC_DATA_HI, word[31:16]);
        if (word !== first_word)
          report_error($sformatf("bank %0d word 0 read %08h after a write of %08h around a row_sync", bank_index, word,
                                 first_word));
      end
    end
    access_near_sync = 1'b0;
    drain(40);
    expect_status(16'h007F, 16'h0002, "after the accesses around row_sync");
  endtask

  // R3: long blanking with minimum lead, distinct gains in words 0 to 4
  task automatic test_long_blank();
    logic [31:0] word;
    int banks [2] = '{1, 15};
    int blanks [6] = '{100, 101, 150, 400, 260, 120};

    start_up(16'h0000, 12'h400, 1'b1);
    ring_write(REG_ACC_DATA_LO, 16'h0000);
    foreach (banks[b])
      for (int word_index = 0; word_index < 5; word_index++) begin
        ring_write(REG_ACC_ADDR, {4'h0, 4'(banks[b]), 8'(word_index)});
        ring_write(REG_ACC_DATA_HI, 16'((4096 + 600 * (word_index + 1) - 200 * b) >> 2));
        ring_write(REG_ACC_CMD, 16'h0001);
        acc_wait(3'b010, 3'b111, "gain write before the rows");
      end

    blank_mode = BLANK_RANDOM;
    fork
      for (int row = 0; row < 6; row++) begin
        drive_row(SCENE_LIT, MIN_LEAD, ROW_SAMPLES, row == 0);
        drive_idle(blanks[row] - MIN_LEAD);
      end
      begin
        // A write served in the 400-cycle blanking after the fourth row
        while (rows_driven < 3) @(negedge clk);
        ring_write(REG_ACC_ADDR, {4'h0, 4'd15, 8'd0});
        ring_write(REG_ACC_DATA_HI, 16'((4096 - 900) >> 2));
        while (rows_driven < 4) @(negedge clk);
        ring_write_ending_near(REG_ACC_CMD, 16'h0001, last_row_sync_driven + ROW_SPAN + 150);
        acc_wait(3'b010, 3'b111, "write in a long blanking");
      end
    join
    drain(30);
    acc_read(1, 1, word);
    acc_read(15, 0, word);
    expect_status(16'h007F, 16'h0002, "after the long blanking");
  endtask

  // Core reset released in one phase of a full-rate row (row B below). The
  // rows run on to the end of B and then stop until core_ready is back.
  task automatic core_reset_in_phase(int phase, int length);
    longint row_a;
    longint release_cycle;
    int offsets [7] = '{0, 5, MIN_LEAD + SAMPLE_SPACING * 100, MIN_LEAD + SAMPLE_SPACING * 101 + 1, ROW_SPAN + 1,
                        ROW_SPAN + 5, MIN_LEAD + SAMPLE_SPACING * 40 + 1};

    row_a = cycle + 8;
    release_cycle = row_a + ROW_PERIOD + offsets[phase];
    schedule_core_reset(release_cycle - length, release_cycle);
    drive_row(SCENE_LIT, MIN_LEAD, ROW_SAMPLES, 1'b1, -1, -1, row_a);
    drive_idle(FULL_RATE_TAIL);
    drive_row(SCENE_LIT, MIN_LEAD, phase == 6 ? 200 : ROW_SAMPLES, 1'b0, phase == 6 ? 25 : -1);
    drive_idle(20);
    wait_core_reset_done();

    if (cycle < release_cycle + INIT_CYCLES) wait_cycle(release_cycle + INIT_CYCLES);
    wait_core_ready();
    drive_row(SCENE_LIT, MIN_LEAD, ROW_SAMPLES, 1'b1);
    drain(30);
  endtask

  task automatic test_core_reset();
    logic [31:0] word;
    int command_tag;
    realtime command_end;
    longint release_cycle;
    int early_before;
    longint hold_start;
    logic [15:0] status;
    longint end_cycle;
    int bank_index;

    start_up(16'h0180, 12'h3C0, 1'b1);

    // A write pending in the core when rst_n falls ends refused
    acc_setup(2, 10, {18'd1234, 14'd55});
    fork
      begin
        drive_row(SCENE_LIT, MIN_LEAD, ROW_SAMPLES, 1'b1);
        drive_idle(MIN_BLANK_TAIL);
        drive_row(SCENE_LIT, MIN_LEAD, ROW_SAMPLES, 1'b0);
        drive_idle(20);
      end
      begin
        while (rows_driven < 1) @(negedge clk);
        ring_write_ending_near(REG_ACC_CMD, 16'h0001, last_row_sync_driven + MIN_BLANK_PERIOD + 60);
        wait_cycle(last_row_sync_driven + 420);
        core_reset_pulse(4);
      end
    join
    acc_wait(3'b100, 3'b111, "access pending across a core reset");
    wait_core_ready();
    expect_status(16'h007F, 16'h0006, "samples of the row cut by the core reset");
    ring_write(REG_CLEAR, 16'h0004);
    ring_idle(8);
    drive_row(SCENE_LIT, MIN_LEAD, ROW_SAMPLES, 1'b1);
    drive_idle(MIN_BLANK_TAIL);
    drive_row(SCENE_LIT, MIN_LEAD, ROW_SAMPLES, 1'b0);
    drain(30);
    acc_read(2, 10, word);
    if (word[31:14] == 18'd1234) report_error("the refused bank write was performed");

    // Release in each phase of a row
    for (int phase = 0; phase < 7; phase++) core_reset_in_phase(phase, 4);
    ring_write(REG_CLEAR, 16'h001C);
    ring_idle(8);
    expect_status(16'h007F, 16'h0002, "after the resets in each phase and CLEAR");

    // Staged values without a COMMIT stay out of use across a core reset. The
    // core asks for its set again and must get the one last committed.
    commit_set(16'h0140, 12'h3A0, 1'b1);
    ring_idle(30);
    ring_write(REG_BLACK, 16'h0300);
    ring_write(REG_DGAIN, 16'h0520);
    ring_idle(8);
    core_reset_pulse(4);
    wait_core_ready();
    drive_row(SCENE_LIT, MIN_LEAD, ROW_SAMPLES, 1'b1);
    drain(30);
    if (sets[set_floor].black !== 16'h0140 || sets[set_floor].dgain !== 12'h3A0)
      stimulus_error("the row after the core reset did not run on the committed set");
    commit_set(16'h0180, 12'h3C0, 1'b1);
    ring_idle(30);

    // A bank command and a row_sync in the first cycle after rst_n rises
    early_before = flag_events[ST_EARLY_SAMPLE];
    acc_setup(1, 3, {18'd7777, 14'd1});
    command_tag = ring_push(JOB_FRAME, make_frame(OP_WRITE, REG_ACC_CMD, 16'h0001), FRAME_BITS);
    while (!ring_start_time.exists(command_tag)) @(negedge clk);
    command_end = ring_start_time[command_tag] + (FRAME_BITS - 0.5) * ring_period;
    release_cycle = cycle + longint'($floor((command_end - last_posedge_time) / clk_period)) - 1;
    schedule_core_reset(release_cycle - 4, release_cycle);
    drive_row(SCENE_LIT, MIN_LEAD, 150, 1'b1, -1, -1, release_cycle + 1);

    // A second row, still before the banks are initialized
    drive_idle(3);
    drive_row(SCENE_LIT, MIN_LEAD, 30, 1'b1);
    drive_idle(3);
    if (cycle > release_cycle + INIT_CYCLES) stimulus_error("rows after reset ran into the initialization");
    if (flag_events[ST_EARLY_SAMPLE] == early_before) stimulus_error("the rows after the reset raised no early_sample");
    acc_wait(3'b100, 3'b101, "command in the first cycle after a core reset");

    wait_core_ready();
    ring_idle(8);
    expect_status(16'h007F, 16'h0006, "early_sample after the rows before core_ready");
    ring_write(REG_CLEAR, 16'h0004);
    ring_idle(8);
    expect_status(16'h007F, 16'h0002, "after CLEAR");
    drive_row(SCENE_LIT, MIN_LEAD, ROW_SAMPLES, 1'b1);
    drive_idle(MIN_BLANK_TAIL);
    drive_row(SCENE_LIT, MIN_LEAD, ROW_SAMPLES, 1'b0);
    drain(30);
    acc_read(1, 3, word);
    if (word[31:14] == 18'd7777) report_error("the refused bank write was performed");

    // Early and short rows raise two of the core's flags, which the long
    // core reset below must clear
    drive_row(SCENE_LIT, MIN_LEAD - 2, 64, 1'b0);
    drive_row(SCENE_LIT, MIN_LEAD, 0, 1'b0);
    drive_idle(20);
    ring_idle(8);
    expect_status(16'h007F, 16'h000E, "flags ahead of a long core reset");

    // A commit held behind a transfer in progress. The core takes no set while
    // rst_n is low, so the first commit stays in transfer and the second one
    // waits behind it. The rows must then use the staged values of the moment
    // the held commit is sent, not those of its frame. Row and bus inputs are
    // random through the reset and the first cycles after its release.
    hold_start = cycle + 1;
    schedule_core_reset(hold_start, hold_start + 4000);
    fork
      drive_random(4024);
      begin
        ring_write(REG_BLACK, 16'h0240);
        ring_write(REG_COMMIT, 16'h0001);
        ring_write(REG_BLACK, 16'h0280);
        ring_write(REG_COMMIT, 16'h0001);
        expect_status(16'h007E, 16'h0020, "core flags and commit_busy while the core is held in reset");
        ring_write(REG_BLACK, 16'h01C0);
        ring_write(REG_DGAIN, 16'h0520);
        expect_status(16'h007E, 16'h0020, "core flags and commit_busy before the release");
        if (cycle >= hold_start + 4000) stimulus_error("core reset released before the held commit was set up");
      end
    join
    wait_core_reset_done();
    wait_cycle(hold_start + 4000 + INIT_CYCLES);
    wait_core_ready();
    drive_row(SCENE_LIT, MIN_LEAD, ROW_SAMPLES, 1'b1);
    drain(30);
    if (sets[set_floor].black !== 16'h01C0 || sets[set_floor].dgain !== 12'h520)
      stimulus_error("the rows after the held commit did not run on its set");

    // STATUS against the flags that the random samples after the release raised
    ring_idle(8);
    ring_read(REG_STATUS, status);

    // rst_n in each core cycle around the acknowledge of a read, with the rows
    // stopped. The read ends either with done and its word, or refused with
    // ACC_DATA as the host wrote it. The model takes both and nothing else.
    free_done = 0;
    free_refused = 0;
    for (int offset = 0; offset < 40; offset++) begin
      bank_index = (5 * offset) % LANE_COUNT;
      acc_write(bank_index, offset, {18'(5000 + 37 * offset), 14'(3 * offset + 1)});
      ring_write(REG_ACC_DATA_LO, 16'hA500 + 16'(offset));
      ring_write(REG_ACC_DATA_HI, 16'h5A5A);
      command_tag = ring_push(JOB_FRAME, make_frame(OP_WRITE, REG_ACC_CMD, 16'h0000), FRAME_BITS);
      wait_frame_end(command_tag, end_cycle);
      release_cycle = end_cycle + offset + 4;
      schedule_core_reset(end_cycle + offset, release_cycle);
      wait_core_reset_done();
      acc_wait(3'b000, 3'b000, "read across a core reset");
      ring_read(REG_ACC_DATA_LO, status);
      ring_read(REG_ACC_DATA_HI, status);
      if (cycle < release_cycle + INIT_CYCLES) wait_cycle(release_cycle + INIT_CYCLES);
      wait_core_ready();
    end
    $display("core_reset: reads across a core reset, %0d done and %0d refused", free_done, free_refused);
    if (free_done == 0 || free_refused == 0) stimulus_error("the core resets never crossed the read's acknowledge");
  endtask

  // R4: ring reset alone, rows running throughout
  task automatic test_ring_reset();
    logic [31:0] word;
    logic [15:0] black;
    logic [31:0] old_word;
    bit old_write;
    bit new_write;
    int rows_before;

    start_up(16'h0150, 12'h3A0, 1'b0);
    stream_stop = 1'b0;
    fork
      stream_rows(SCENE_LIT, 1'b1);
      begin
        while (rows_driven < 2) @(negedge clk);

        // Idle ring, then a frame in the first cycle after release
        ring_idle(3);
        void'(ring_push(JOB_RESET, '0, 4));
        ring_write(REG_BLACK, 16'h0210);
        expect_register(REG_DGAIN, 16'hFFFF, 16'h0400, "DGAIN after a ring reset");
        expect_register(REG_CAL, 16'hFFFF, 16'h0001, "CAL after a ring reset");
        expect_register(REG_BLACK, 16'hFFFF, 16'h0210, "BLACK written in the first cycle after release");
        expect_register(REG_ERROR_COUNT, 16'hFFFF, 16'h0000, "ERROR_COUNT after a ring reset");
        expect_register(REG_ACC_STATUS, 16'hFFFF, 16'h0000, "ACC_STATUS after a ring reset");
        expect_status(16'h0063, 16'h0002, "after a ring reset");
        ring_write(REG_COMMIT, 16'h0001);

        // In each cycle of a set transfer, from inside the commit frame on.
        // Each BLACK write is the first frame after the previous release.
        black = 16'h0300;
        for (int offset = -2; offset <= 8; offset++) begin
          black = black + 16'h0040;
          ring_write(REG_BLACK, black);
          void'(ring_push(JOB_FRAME, make_frame(OP_WRITE, REG_COMMIT, 16'h0001),
                          offset < 0 ? FRAME_BITS + offset : FRAME_BITS));
          if (offset > 0) void'(ring_push(JOB_IDLE, '0, offset));
          void'(ring_push(JOB_RESET, '0, 4));
        end
        ring_write(REG_BLACK, black + 16'h0020);
        ring_write(REG_COMMIT, 16'h0001);
        ring_idle(30);

        // A read pending when the ring resets is forgotten
        ring_write(REG_ACC_ADDR, {4'h0, 4'd9, 8'd200});
        ring_write_ending_near(REG_ACC_CMD, 16'h0000, last_row_sync_driven + MIN_BLANK_PERIOD + 60);
        ring_idle(20);
        ring_reset_pulse(4);
        expect_register(REG_ACC_STATUS, 16'hFFFF, 16'h0000, "ACC_STATUS after a ring reset during a read");
        expect_register(REG_ACC_ADDR, 16'hFFFF, 16'h0000, "ACC_ADDR after a ring reset");
        ring_idle(40);
        stream_stop = 1'b1;
      end
    join
    drain(40);
    acc_read(9, 200, word);
    expect_status(16'h007F, 16'h0002, "after the ring resets");

    // A ring reset while the core holds an access that waits for the end of
    // its row, and ACC_CMD as the first frame after the release. ACC_ADDR and
    // ACC_DATA are 0 then, so the new access goes to bank 0 word 0. The core
    // must finish the old access first: a new read sees an old write to that
    // word, a new write lands after it, and a new read never gets the word
    // of an old read of bank 9.
    for (int round = 0; round < 4; round++) begin
      old_write = round % 2 == 0;
      new_write = round >= 2;
      old_word = {18'(7000 + 300 * round), 14'(11 + round)};
      if (old_write) acc_setup(0, 0, old_word);
      else ring_write(REG_ACC_ADDR, {4'h0, 4'd9, 8'd200});
      rows_before = rows_driven;
      fork
        begin
          drive_row(SCENE_LIT, MIN_LEAD, ROW_SAMPLES, 1'b0);
          drive_idle(400);
        end
        begin
          while (rows_driven == rows_before) @(negedge clk);
          ring_write_ending_near(REG_ACC_CMD, {15'h0, old_write}, last_row_sync_driven + 100);
          ring_idle(10);
          void'(ring_push(JOB_RESET, '0, 4));
          ring_write(REG_ACC_CMD, {15'h0, new_write});
          acc_wait(3'b010, 3'b111, "first command after a ring reset");
          ring_read(REG_ACC_DATA_LO, word[15:0]);
          ring_read(REG_ACC_DATA_HI, word[31:16]);
          if (!new_write && old_write && word !== old_word)
            report_error($sformatf("read after a ring reset returned %08h, not the held write %08h", word, old_word));
        end
      join
      acc_read(0, 0, word);
      if (new_write && word !== 32'h0)
        report_error($sformatf("write after a ring reset lost: bank 0 word 0 is %08h", word));
    end
    expect_status(16'h007F, 16'h0002, "after the accesses held across ring resets");
  endtask

  // Both resets together at their least length after random traffic
  task automatic test_both_resets();
    logic [31:0] word;
    start_up(16'h0000, 12'h400, 1'b1);
    for (int round = 0; round < 2; round++) begin
      // Random traffic, unchecked
      checks_on = 1'b0;
      ring_checks_on = 1'b0;
      ring_random = 1'b1;
      drive_random(300 + 100 * round);

      // Both resets within one ring_clk cycle, inputs idle from there on
      ring_random = 1'b0;
      void'(ring_push(JOB_RESET, '0, 4));
      while (ring_rst_n !== 1'b0) @(negedge clk);
      schedule_core_reset(cycle + 1, cycle + 5);
      wait_cycles(2);
      checks_on = 1'b1;
      ring_checks_on = 1'b1;
      core_reset_model();
      ring_reset_model();
      wait_core_reset_done();

      // A frame in the first ring_clk cycle after release
      ring_write(REG_BLACK, 16'h0100 + 16'h0100 * round);
      ring_write(REG_COMMIT, 16'h0001);
      wait_core_ready();
      expect_status(16'h007F, 16'h0002, "after both resets");
      expect_register(REG_ID, 16'hFFFF, 16'hCADC, "ID after both resets");
      expect_register(REG_ERROR_COUNT, 16'hFFFF, 16'h0000, "ERROR_COUNT after both resets");
      drive_row(SCENE_LIT, MIN_LEAD, ROW_SAMPLES, 1'b1);
      drive_idle(MIN_BLANK_TAIL);
      drive_row(SCENE_LIT, MIN_LEAD, ROW_SAMPLES, 1'b0);
      drain(30);
      acc_write(round + 4, 9, {18'd3000, 14'd2});
      acc_read(round + 4, 9, word);
      drive_row(SCENE_LIT, MIN_LEAD, 128, 1'b1);
      drive_idle(20);
      drain(10);
    end
  endtask

  // R5: row rules and the flags behind them
  task automatic test_rows();
    logic [31:0] word;
    logic [15:0] status;
    int clear_offsets [18] = '{-3, -2, -1, 0, 1, 2, 3, 4, 5, 6, 8, 10, 14, 20, 30, 44, 50, 60};
    int clear_tag;
    realtime clear_end;
    longint end_cycle;
    int first_kept;

    start_up(16'hFFC0, 12'h3F0, 1'b1);
    blank_mode = BLANK_RANDOM;
    idle_random = 1'b1;

    // Minimum blanking (16 idle cycles), then 17 idle cycles
    drive_row(SCENE_LIT, MIN_LEAD, ROW_SAMPLES, 1'b1);
    drive_idle(MIN_BLANK_TAIL);
    drive_row(SCENE_LIT, MIN_LEAD, ROW_SAMPLES, 1'b0);
    drive_idle(3);
    drive_row(SCENE_LIT, MIN_LEAD, ROW_SAMPLES, 1'b0, 0, 301);
    drive_idle(1);
    drive_row(SCENE_LIT, MIN_LEAD + 2, ROW_SAMPLES, 1'b0, 100, 511);
    drive_idle(MIN_BLANK_TAIL);
    ring_idle(8);
    expect_status(16'h007F, 16'h0002, "after legal rows with gaps");

    // The gap ahead of signal sample 301 keeps the term of group 150 waiting
    // one cycle longer in every lane, so read its accumulators back.
    for (int bank_index = 0; bank_index < LANE_COUNT; bank_index++) begin
      ring_write(REG_ACC_ADDR, {4'h0, 4'(bank_index), 8'd150});
      ring_write(REG_ACC_CMD, 16'h0000);
      acc_wait(3'b010, 3'b111, "read of word 150");
      ring_read(REG_ACC_DATA_LO, status);
    end

    // Short row ending on a reset sample
    drive_row(SCENE_LIT, MIN_LEAD, 301, 1'b0);
    drive_idle(MIN_BLANK_TAIL);
    drive_row(SCENE_LIT, MIN_LEAD, ROW_SAMPLES, 1'b0);
    drive_idle(MIN_BLANK_TAIL);
    ring_idle(8);
    expect_status(16'h007F, 16'h000A, "short row");
    ring_write(REG_CLEAR, 16'h0008);
    ring_idle(8);
    expect_status(16'h007F, 16'h0002, "short row cleared");

    // Long row
    drive_row(SCENE_LIT, MIN_LEAD, 520, 1'b0);
    drive_idle(MIN_BLANK_TAIL);
    drive_row(SCENE_LIT, MIN_LEAD, ROW_SAMPLES, 1'b0);
    drive_idle(MIN_BLANK_TAIL);
    ring_idle(8);
    expect_status(16'h007F, 16'h0012, "long row");

    // Too little lead: two samples dropped, then a full row
    drive_row(SCENE_LIT, MIN_LEAD - 2 * SAMPLE_SPACING, ROW_SAMPLES + 2, 1'b0);
    drive_idle(4);
    drive_row(SCENE_LIT, MIN_LEAD - 1, ROW_SAMPLES, 1'b0);
    drive_idle(MIN_BLANK_TAIL);
    drive_row(SCENE_LIT, MIN_LEAD, ROW_SAMPLES, 1'b0);
    drive_idle(MIN_BLANK_TAIL);
    ring_idle(8);
    expect_status(16'h007F, 16'h001E, "early samples");
    ring_write(REG_CLEAR, 16'h001C);
    ring_idle(8);
    expect_status(16'h007F, 16'h0002, "flags cleared");

    // A row_sync one cycle after a short row's last sample. The commit of a
    // new set lands inside the short row, which keeps the old set up to its
    // last pixels, while the next row runs on the new one from its first.
    ring_write(REG_BLACK, 16'h0038);
    ring_write(REG_DGAIN, 16'h0468);
    void'(ring_push(JOB_FRAME, make_frame(OP_WRITE, REG_COMMIT, 16'h0001), FRAME_BITS));
    drive_row(SCENE_LIT, MIN_LEAD, 400, 1'b0);
    drive_row(SCENE_LIT, MIN_LEAD + 3, ROW_SAMPLES, 1'b0);
    drive_idle(MIN_BLANK_TAIL);
    drive_row(SCENE_LIT, MIN_LEAD, 0, 1'b0);
    drive_idle(20);
    drive_row(SCENE_LIT, MIN_LEAD, ROW_SAMPLES, 1'b0);
    drive_idle(MIN_BLANK_TAIL);
    ring_idle(8);
    expect_status(16'h007F, 16'h000A, "short and empty rows");
    acc_read(6, 150, word);

    // Flag events near a clear. Each step has one early sample, offset cycles
    // after the cycle in which the CLEAR frame's last bit is captured. A sample
    // before that edge must be cleared. One that comes after the clear has had
    // its 6 ring_clk cycles to reach STATUS must stay set.
    ring_write(REG_CLEAR, 16'h001C);
    ring_idle(8);
    first_kept = 1000;
    foreach (clear_offsets[i]) begin
      clear_tag = ring_push(JOB_FRAME, make_frame(OP_WRITE, REG_CLEAR, 16'h0004), FRAME_BITS);
      while (!ring_start_time.exists(clear_tag)) @(negedge clk);
      clear_end = ring_start_time[clear_tag] + (FRAME_BITS - 0.5) * ring_period;
      end_cycle = cycle + longint'($floor((clear_end - last_posedge_time) / clk_period));
      drive_row(SCENE_LIT, 2, 1, 1'b0, -1, -1, end_cycle + clear_offsets[i] - 2);
      ring_read(REG_STATUS, status);
      if (status[ST_EARLY_SAMPLE] && clear_offsets[i] < first_kept) first_kept = clear_offsets[i];
      if (clear_offsets[i] < 0 && status[ST_EARLY_SAMPLE])
        report_error($sformatf("early_sample %0d cycles before the end of CLEAR survived it", -clear_offsets[i]));
      if (clear_offsets[i] * clk_period > 6.0 * ring_period + clk_period && !status[ST_EARLY_SAMPLE])
        report_error($sformatf("early_sample %0d cycles after the end of CLEAR was lost", clear_offsets[i]));
    end
    $display("rows: early_sample kept from %0d cycles after the end of CLEAR on", first_kept);
    ring_write(REG_CLEAR, 16'h001C);
    ring_idle(8);
    drive_row(SCENE_LIT, MIN_LEAD, ROW_SAMPLES, 1'b0);
    drive_idle(MIN_BLANK_TAIL);
    ring_idle(8);
    expect_status(16'h007F, 16'h000A, "after the sweep around CLEAR");
    ring_write(REG_CLEAR, 16'h001C);
    ring_idle(8);

    // Valid cycles back to back. At two lanes the later one is dropped and
    // raises back_to_back, and the row goes on as if it had not come. First
    // an extra cycle of random data after reset sample 100 and after signal
    // sample 301 of a whole row.
    row_extras[100] = 1;
    row_extras[301] = 1;
    drive_row(SCENE_LIT, MIN_LEAD, ROW_SAMPLES, 1'b0);
    drive_idle(MIN_BLANK_TAIL);
    ring_idle(8);
    ring_read(REG_STATUS, status);
    if (status[ST_BACK_TO_BACK]) lanes_seen("back-to-back valid cycles", 1, 3);
    else lanes_seen("back-to-back valid cycles", 4, 4);
    expect_status(16'h007F, TILE_LANES == 2 ? 16'h0042 : 16'h0012, "extra valid cycles in a whole row");
    for (int bank_index = 0; bank_index < LANE_COUNT; bank_index += 5) begin
      acc_read(bank_index, 50, word);
      acc_read(bank_index, 150, word);
    end
    ring_write(REG_CLEAR, 16'h0050);
    ring_idle(8);
    expect_status(16'h007F, 16'h0002, "back_to_back cleared");

    // The signal samples of group 40 in the cycle after its reset samples.
    // From there the row pairs samples one place out of step and ends short.
    row_spacing[81] = 1;
    drive_row(SCENE_LIT, MIN_LEAD, ROW_SAMPLES, 1'b0);
    drive_idle(MIN_BLANK_TAIL);
    drive_row(SCENE_LIT, MIN_LEAD, ROW_SAMPLES, 1'b0);
    drive_idle(MIN_BLANK_TAIL);
    ring_idle(8);
    expect_status(16'h007F, TILE_LANES == 2 ? 16'h004A : 16'h0002, "signal samples right after their reset samples");
    for (int bank_index = 3; bank_index < LANE_COUNT; bank_index += 6) begin
      acc_read(bank_index, 40, word);
      acc_read(bank_index, 41, word);
      acc_read(bank_index, 255, word);
    end

    // 64 samples in consecutive cycles, every second one dropped, and as many
    // samples more at the end, so the row takes 512
    ring_write(REG_CLEAR, 16'h004C);
    for (int k = 201; k < 265; k++) row_spacing[k] = 1;
    drive_row(SCENE_LIT, MIN_LEAD, ROW_SAMPLES + 32, 1'b0);
    drive_idle(MIN_BLANK_TAIL);
    ring_idle(8);
    expect_status(16'h007F, TILE_LANES == 2 ? 16'h0042 : 16'h0012, "a stretch of consecutive valid cycles");
    acc_read(7, 100, word);
    acc_read(12, 117, word);
    acc_read(2, 132, word);

    // At the row's 512th sample. A cycle right after the 512th taken sample
    // breaks the sample count first and raises long_row alone. A 512th
    // sample right after the 511th is dropped, and the row ends short.
    ring_write(REG_CLEAR, 16'h0050);
    row_extras[ROW_SAMPLES - 1] = 1;
    drive_row(SCENE_LIT, MIN_LEAD, ROW_SAMPLES, 1'b0);
    drive_idle(MIN_BLANK_TAIL);
    ring_idle(8);
    expect_status(16'h007F, 16'h0012, "a valid cycle right after the 512th sample");
    ring_write(REG_CLEAR, 16'h0010);
    row_spacing[ROW_SAMPLES - 1] = 1;
    drive_row(SCENE_LIT, MIN_LEAD, ROW_SAMPLES, 1'b0);
    drive_idle(MIN_BLANK_TAIL);
    drive_row(SCENE_LIT, MIN_LEAD, ROW_SAMPLES, 1'b0);
    drive_idle(MIN_BLANK_TAIL);
    ring_idle(8);
    expect_status(16'h007F, TILE_LANES == 2 ? 16'h004A : 16'h0002, "the 512th sample right after the 511th");
    acc_read(9, 255, word);
    ring_write(REG_CLEAR, 16'h005C);
    ring_idle(8);

    // back_to_back events near a CLEAR of bit 6, as for early_sample above.
    // Each row has a reset sample and a signal sample right after it.
    first_kept = 1000;
    foreach (clear_offsets[i]) begin
      clear_tag = ring_push(JOB_FRAME, make_frame(OP_WRITE, REG_CLEAR, 16'h0040), FRAME_BITS);
      wait_frame_end(clear_tag, end_cycle);
      row_spacing[1] = 1;
      drive_row(SCENE_LIT, MIN_LEAD, 2, 1'b0, -1, -1, end_cycle + clear_offsets[i] - MIN_LEAD - 1);
      ring_read(REG_STATUS, status);
      if (status[ST_BACK_TO_BACK] && clear_offsets[i] < first_kept) first_kept = clear_offsets[i];
      if (TILE_LANES == 2) begin
        if (clear_offsets[i] < 0 && status[ST_BACK_TO_BACK])
          report_error($sformatf("back_to_back %0d cycles before the end of CLEAR survived it", -clear_offsets[i]));
        if (clear_offsets[i] * clk_period > 6.0 * ring_period + clk_period && !status[ST_BACK_TO_BACK])
          report_error($sformatf("back_to_back %0d cycles after the end of CLEAR was lost", clear_offsets[i]));
      end
    end
    $display("rows: back_to_back kept from %0d cycles after the end of CLEAR on", first_kept);
    ring_write(REG_CLEAR, 16'h005C);
    ring_idle(8);
    drive_row(SCENE_LIT, MIN_LEAD, ROW_SAMPLES, 1'b0);
    drive_idle(MIN_BLANK_TAIL);
    ring_idle(8);
    expect_status(16'h007F, 16'h000A, "after the sweep of back_to_back around CLEAR");

    // A core reset clears the core's flags. Samples after a release in mid-row
    // raise early_sample, and the release after the row's last sample leaves none.
    core_reset_in_phase(2, 4);
    expect_status(16'h007F, 16'h0006, "after a core reset in mid-row");
    core_reset_in_phase(5, 6);
    ring_idle(8);
    expect_status(16'h007F, 16'h0002, "after a core reset released after the row");
  endtask

  task automatic test_ring_errors();
    logic [79:0] frame_file [256];
    int frame_count;
    int fd;
    int tag;

    power_on();

    expect_register(REG_ID, 16'hFFFF, 16'hCADC, "ID");

    // Failing write
    ring_send(make_frame(OP_WRITE, REG_BLACK, 16'h1111) ^ 40'h01, FRAME_BITS);
    expect_register(REG_BLACK, 16'hFFFF, 16'h0000, "BLACK after a failing write");
    expect_status(16'h0001, 16'h0001, "frame_error after a failing write");
    expect_register(REG_ERROR_COUNT, 16'hFFFF, 16'h0001, "ERROR_COUNT after a failing write");

    // Failing read: data replaced, CRC inverted (ring monitor)
    ring_send(make_frame(OP_READ, REG_ID, 16'h5A5A) ^ 40'h80, FRAME_BITS);
    expect_register(REG_ERROR_COUNT, 16'hFFFF, 16'h0002, "ERROR_COUNT after a failing read");

    // Cut frames, each ended by the marker of the next
    void'(ring_push(JOB_FRAME, make_frame(OP_WRITE, REG_BLACK, 16'h7777), 20));
    expect_register(REG_ERROR_COUNT, 16'hFFFF, 16'h0003, "ERROR_COUNT after a frame cut at bit 20");
    void'(ring_push(JOB_FRAME, make_frame(OP_WRITE, REG_BLACK, 16'h7777), 39));
    expect_register(REG_BLACK, 16'hFFFF, 16'h0000, "BLACK after a frame cut at bit 39");
    void'(ring_push(JOB_FRAME, make_frame(OP_WRITE, REG_BLACK, 16'h7777), 1));
    expect_register(REG_BLACK, 16'hFFFF, 16'h0000, "BLACK after cut frames");
    expect_register(REG_ERROR_COUNT, 16'hFFFF, 16'h0005, "ERROR_COUNT after cut frames");

    // Other op values
    ring_send(make_frame(8'h00, REG_BLACK, 16'h2222), FRAME_BITS);
    ring_send(make_frame(8'h03, REG_BLACK, 16'h3333), FRAME_BITS);
    ring_send(make_frame(8'h81, REG_BLACK, 16'h4444), FRAME_BITS);
    ring_send(make_frame(8'hFF, REG_ID, 16'hFFFF), FRAME_BITS);
    ring_send(make_frame(8'h42, REG_BLACK, 16'h5555) ^ 40'h10, FRAME_BITS);
    expect_register(REG_BLACK, 16'hFFFF, 16'h0000, "BLACK after other op values");
    expect_register(REG_ERROR_COUNT, 16'hFFFF, 16'h0006, "ERROR_COUNT after other op values");

    // Idle gaps and register widths
    ring_idle(1);
    ring_write(REG_DGAIN, 16'hFFFF);
    ring_idle(5);
    ring_write(REG_CAL, 16'hFFFE);
    ring_write(REG_ACC_ADDR, 16'hFFFF);
    ring_write(8'h05, 16'h1234);
    ring_write(8'hFF, 16'h1234);
    expect_register(REG_DGAIN, 16'hFFFF, 16'h0FFF, "DGAIN width");
    expect_register(REG_CAL, 16'hFFFF, 16'h0000, "CAL width");
    expect_register(REG_ACC_ADDR, 16'hFFFF, 16'h0FFF, "ACC_ADDR width");
    expect_register(8'h05, 16'hFFFF, 16'h0000, "unlisted register");
    expect_register(8'h7F, 16'hFFFF, 16'h0000, "unlisted register");
    expect_register(8'hFF, 16'hFFFF, 16'h0000, "unlisted register");

    // A marker in every cycle cuts each frame after one bit, which gives
    // enough failing frames to saturate the count. The core clock is stopped
    // meanwhile to save run time.
    clk_stopped = 1'b1;
    tag = ring_push(JOB_MARKERS, '0, 65540);
    wait_ring_tag(tag);
    clk_stopped = 1'b0;
    expect_register(REG_ERROR_COUNT, 16'hFFFF, 16'hFFFF, "ERROR_COUNT after 65,540 cut frames");
    expect_status(16'h0001, 16'h0001, "frame_error after the cut frames");

    ring_write(REG_CLEAR, 16'h0001);
    expect_status(16'h0001, 16'h0000, "frame_error after CLEAR");
    expect_register(REG_ERROR_COUNT, 16'hFFFF, 16'h0000, "ERROR_COUNT after CLEAR");

    // Reference frames, back to back from the first cycle after a ring reset
    fd = $fopen("tests/cases/ring_frames.hex", "r");
    if (fd == 0) begin
      report_error("cannot open tests/cases/ring_frames.hex");
      return;
    end
    $fclose(fd);
    foreach (frame_file[i]) frame_file[i] = '1;
    $readmemh("tests/cases/ring_frames.hex", frame_file);
    frame_count = 0;
    while (frame_count < 256 && frame_file[frame_count] !== '1) frame_count++;
    if (frame_count == 0) report_error("ring_frames.hex holds no frames");

    replay_frames.delete();
    void'(ring_push(JOB_RESET, '0, 4));
    for (int i = 0; i < frame_count; i++) begin
      tag = ring_push(JOB_FRAME, frame_file[i][79:40], FRAME_BITS);
      replay_frames[tag] = frame_file[i][39:0];
    end
    replay_active = 1'b1;
    wait_ring_tag(tag);
    ring_idle(RING_DELAY + 4);
    replay_active = 1'b0;
    if (replay_checked != frame_count * FRAME_BITS)
      report_error($sformatf("%0d of %0d reference frame bits checked", replay_checked, frame_count * FRAME_BITS));
    $display("ring_errors: %0d reference frames replayed", frame_count);
  endtask

  // Reference frame checker
  always @(negedge ring_clk) begin
    if (replay_active) begin
      foreach (replay_frames[tag]) begin
        if (ring_start_cycle.exists(tag)) begin
          longint position;
          position = ring_cycle - ring_start_cycle[tag] - RING_DELAY;
          if (position >= 0 && position < FRAME_BITS) begin
            replay_checked++;
            if (ring_out_data !== replay_frames[tag][FRAME_BITS - 1 - position] || ring_out_sync !== (position == 0))
              report_error($sformatf("reference frame %0d bit %0d: ring_out %b/%b, expected %b/%b", tag, position,
                                     ring_out_sync, ring_out_data, position == 0,
                                     replay_frames[tag][FRAME_BITS - 1 - position]));
          end
        end
      end
    end
  end

  // Saturation and rounding. Reset samples sit at 2000 (125 residue LSBs)
  // with a gain of 4096, so each slot's reference m settles there. Word 1 of
  // lanes 0 to 5 starts near a limit. Its reset sample sits 320 below the
  // reference with the dither opposite to bit 0 of the accumulator, so the
  // term counts, and that dither gives its sign.
  function automatic logic [16:0] reset_at(longint level, longint gain, bit dither);
    longint residue;
    residue = (level + (dither ? gain >>> 2 : -(gain >>> 2))) / 16;
    return {dither, 9'(clamp(residue, 0, 511)), 7'd0};
  endfunction

  task automatic test_saturation();
    logic [31:0] word;
    logic [31:0] start_words [6];

    start_up(16'h0000, 12'h400, 1'b1);

    for (int lane = 0; lane < LANE_COUNT; lane++)
      for (int group = 0; group < GROUP_COUNT; group++) begin
        craft_sample[0][lane][group] = reset_at(2000, 4096, (group + lane) % 2);
        craft_sample[1][lane][group] = convert(2000 + 100000 + 64 * group + 512 * lane, 4096, group % 2);
      end

    // Gains of 262143 and 0 keep the reset value far from the reference.
    // Lanes 0 and 1 saturate the accumulator, 2 and 3 the gain at the step,
    // and 4 and 5 step away from a gain limit.
    start_words = '{{18'd4096, 14'sd8191}, {18'd4096, -14'sd8192}, {18'd262143, 14'sd8000}, {18'd0, -14'sd8000},
                    {18'd262143, -14'sd6}, {18'd0, 14'sd7}};
    for (int lane = 0; lane < 6; lane++)
      craft_sample[0][lane][1] = reset_at(2000 - 320, start_words[lane][31:14] == 0 ? 0 : 4096, !start_words[lane][0]);

    // Pixel saturation: full coarse range at the largest gain, and signal below reset
    craft_sample[1][8][5] = {1'b0, 9'd511, 7'd127};
    craft_sample[1][9][5] = {1'b1, 9'd10, 7'd0};

    // Rounding ties with BLACK 0 and DGAIN 1.0: p = 16, -16, 48, -48
    craft_sample[0][10][6] = {1'b0, 9'd100, 7'd3};
    craft_sample[1][10][6] = {1'b0, 9'd101, 7'd3};
    craft_sample[0][11][6] = {1'b0, 9'd101, 7'd3};
    craft_sample[1][11][6] = {1'b0, 9'd100, 7'd3};
    craft_sample[0][12][6] = {1'b1, 9'd100, 7'd3};
    craft_sample[1][12][6] = {1'b1, 9'd103, 7'd3};
    craft_sample[0][13][6] = {1'b1, 9'd103, 7'd3};
    craft_sample[1][13][6] = {1'b1, 9'd100, 7'd3};

    // Word 2 of every bank holds a gain with a long carry chain, 0x0FFFF
    // stepping up in even banks and 0x10000 stepping down in odd ones at the
    // cal_step row. Coarse counts of 63 and 64 differ in every bit, so each
    // partial product of c * G reaches the pixel.
    for (int lane = 0; lane < LANE_COUNT; lane++) begin
      craft_sample[0][lane][2] = {1'b0, 9'(40 + 7 * lane), 7'd63};
      craft_sample[1][lane][2] = {1'b0, 9'(50 + 11 * lane), 7'd64};
    end
    for (int parity = 0; parity < 2; parity++) begin
      word = parity == 0 ? {18'h0FFFF, 14'sd4000} : {18'h10000, -14'sd4000};
      ring_write(REG_ACC_DATA_LO, word[15:0]);
      ring_write(REG_ACC_DATA_HI, word[31:16]);
      for (int bank_index = parity; bank_index < LANE_COUNT; bank_index += 2) begin
        ring_write(REG_ACC_ADDR, {4'h0, 4'(bank_index), 8'd2});
        ring_write(REG_ACC_CMD, 16'h0001);
        acc_wait(3'b010, 3'b111, "wide gain write");
      end
    end

    for (int lane = 0; lane < 6; lane++) acc_write(lane, 1, start_words[lane]);
    acc_write(8, 5, {18'd262143, 14'd0});

    // The first row after the core reset comes without row_first, so the
    // count that started at 0 gives it index 1. It saturates the accumulators
    // of lanes 0 and 1, which only a read shows.
    drive_row(SCENE_CRAFT, MIN_LEAD, ROW_SAMPLES, 1'b0);
    drain(30);
    acc_read(0, 1, word);
    acc_read(1, 1, word);

    // Empty rows up to index 62, the cal_step row 63 and row 0
    for (int row = 2; row < 63; row++) begin
      drive_row(SCENE_CRAFT, MIN_LEAD, 0, 1'b0);
      drive_idle(19);
    end
    drive_row(SCENE_CRAFT, MIN_LEAD, ROW_SAMPLES, 1'b0);
    drive_idle(MIN_BLANK_TAIL);
    drive_row(SCENE_CRAFT, MIN_LEAD, ROW_SAMPLES, 1'b0);
    drive_idle(MIN_BLANK_TAIL);
    drain(30);
    acc_read(2, 1, word);
    acc_read(3, 1, word);

    // Extreme sets
    commit_set(16'h8000, 12'hFFF, 1'b0);
    wait_core_ready();
    drive_row(SCENE_CRAFT, MIN_LEAD, 64, 1'b0);
    drive_idle(20);
    commit_set(16'h7FFF, 12'h000, 1'b1);
    wait_core_ready();
    drive_row(SCENE_CRAFT, MIN_LEAD, 64, 1'b0);
    drive_idle(20);

    // Digital gain 0xAAA has the Booth digit pattern 101 at every position
    commit_set(16'h0000, 12'hAAA, 1'b1);
    wait_core_ready();
    drive_row(SCENE_CRAFT, MIN_LEAD, 64, 1'b0);
    drive_idle(20);
    drain(10);

    // Idle cycle between reset and signal sample
    // Words 1 and 2 hold very different gains here. In the idle cycle the
    // lane already sees word 2 at the queue head, which must not disturb the
    // reset value that group 1 keeps for its signal sample (and likewise for
    // group 2 against word 3).
    commit_set(16'h0000, 12'h400, 1'b0);
    wait_core_ready();
    for (int lane = 0; lane < LANE_COUNT; lane++)
      for (int group = 1; group < 3; group++) begin
        craft_sample[0][lane][group] = {1'(lane), 9'(60 + lane), 7'(3 + lane % 4)};
        craft_sample[1][lane][group] = {1'(group), 9'(90 + 3 * lane), 7'(4 + lane % 4)};
      end
    drive_row(SCENE_CRAFT, MIN_LEAD, 6, 1'b0, 3, 5);
    drive_idle(20);

    // A full row with calibration on, row_blank high and 40 idle cycles ahead
    // of signal samples 3 and 5. The lane clocks stop while a reset value, its
    // term and the held word wait for the signal sample, and the reads show
    // the updated words.
    commit_set(16'h0000, 12'h400, 1'b1);
    wait_core_ready();
    blank_mode = BLANK_HIGH;
    gap_cycles = 40;
    drive_row(SCENE_CRAFT, MIN_LEAD, ROW_SAMPLES, 1'b0, 3, 5);
    drive_idle(MIN_BLANK_TAIL);
    gap_cycles = 1;
    blank_mode = BLANK_REAL;
    drain(30);
    for (int bank_index = 0; bank_index < LANE_COUNT; bank_index++) acc_read(bank_index, 1, word);
    acc_read(9, 2, word);

    // Carry into bit 14 of q from its lowest bits
    // BLACK -8191 and equal reset and signal samples give p = 8191, and with
    // DGAIN 2 q = 16382 sits 2 below the rounding step to pixel 1. Odd
    // groups move p by a few residue LSBs on either side.
    commit_set(16'hE001, 12'h002, 1'b0);
    wait_core_ready();
    for (int lane = 0; lane < LANE_COUNT; lane++)
      for (int group = 0; group < 32; group++) begin
        craft_sample[0][lane][group] = {1'(group + lane), 9'(200 + 5 * lane), 7'd0};
        craft_sample[1][lane][group] = {1'(group + lane), 9'(200 + 5 * lane + (group % 2) * (lane - 8)), 7'd0};
      end
    drive_row(SCENE_CRAFT, MIN_LEAD, 64, 1'b0);
    drive_idle(20);
    drain(10);

    $display("saturation: accumulator %0d high %0d low, gain %0d high %0d low, pixel %0d high %0d low, %0d ties",
             count_acc_high, count_acc_low, count_gain_high, count_gain_low, count_pixel_high, count_pixel_low,
             count_tie);
    if (count_acc_high == 0 || count_acc_low == 0 || count_gain_high == 0 || count_gain_low == 0 ||
        count_pixel_high == 0 || count_pixel_low == 0 || count_tie == 0)
      stimulus_error("a saturation or rounding case was not reached");
  endtask

  // T4 and U7: terms carried past a step. Each row takes groups 0 to 2, and
  // the dither of their reset samples flips from row to row, so every row
  // counts a clamped term, +127 in even banks and -127 in odd ones.
  bit carry_dither = 1'b1;

  task automatic carry_row(int samples, bit first);
    for (int lane = 0; lane < LANE_COUNT; lane++)
      for (int group = 0; group < 3; group++) begin
        bit high;
        // v_r of 4,800 or 3,200 at G = 4096, 800 counts either side of where m settles
        high = carry_dither ^ lane[0];
        craft_sample[0][lane][group] = {carry_dither, 9'(high ? (carry_dither ? 364 : 236) : (carry_dither ? 264 : 136)),
                                        7'd0};
        craft_sample[1][lane][group] = {carry_dither, 9'(200 + 20 * group), 7'(8 + lane)};
      end
    drive_row(SCENE_CRAFT, MIN_LEAD, samples, first);
    drive_idle(MIN_BLANK_TAIL);
    carry_dither = !carry_dither;
  endtask

  // The rows hold their queues, so a read is served at the next row_sync
  task automatic carry_read(int bank_index, int word_index, int samples, logic [31:0] expected, string what);
    logic [31:0] word;
    ring_write(REG_ACC_ADDR, {4'h0, 4'(bank_index), 8'(word_index)});
    ring_write(REG_ACC_CMD, 16'h0000);
    drive_idle(160);
    carry_row(samples, 1'b0);
    acc_wait(3'b010, 3'b111, what);
    ring_read(REG_ACC_DATA_LO, word[15:0]);
    ring_read(REG_ACC_DATA_HI, word[31:16]);
    if (word !== expected) report_error($sformatf("%s: bank %0d word %0d is %08h, expected %08h", what, bank_index,
                                                  word_index, word, expected));
  endtask

  bit carry_watch = 1'b0;
  logic [223:0] carry_pixels [$];
  longint carry_pixel_cycles [$];

  always @(negedge clk) begin
    if (carry_watch && pix_valid === 1'b1) begin
      carry_pixels.push_back(pix_data);
      carry_pixel_cycles.push_back(cycle);
    end
  end

  task automatic test_carry();
    int high_before;
    int low_before;
    longint sync_cycle;
    transfer_t entry;
    set_t row_set;

    start_up(16'h0000, 12'h400, 1'b1);
    high_before = count_acc_high;
    low_before = count_acc_low;

    // 41 rows, then 63 more after the row_first, so the words take over 100
    // terms before their first step and saturate without any host write
    carry_row(6, 1'b1);
    for (int row = 1; row <= 40; row++) carry_row(6, 1'b0);
    carry_row(6, 1'b1);
    for (int row = 1; row <= 62; row++) carry_row(6, 1'b0);
    if (row_index != 62) stimulus_error($sformatf("row index %0d ahead of the step row", row_index));
    carry_read(0, 1, 2, {18'd4096, 14'sd8191}, "sum across a row_first");
    if (count_acc_high == high_before || count_acc_low == low_before)
      stimulus_error("the accumulators did not reach both limits");

    // The step row took group 0 only, so words 1 and 2 kept their sums
    carry_read(1, 2, 6, {18'd4096, -14'sd8192}, "sum kept past a short step row");
    for (int row = 1; row <= 62; row++) carry_row(6, 1'b0);
    carry_row(6, 1'b0);
    if (row_index != 63) stimulus_error($sformatf("row index %0d in the second step row", row_index));
    carry_read(0, 1, 6, {18'd4097, 14'd1}, "kept sum stepped 64 rows later");
    carry_read(1, 2, 6, {18'd4095, 14'd0}, "kept sum stepped 64 rows later");
    drain(30);

    // The last sample of a row in the cycle of the next row_sync belongs to
    // the row before. The bench's own take model would give it to the new
    // row, so this part is checked here, with that model off, and comes last.
    checks_on = 1'b0;
    carry_watch = 1'b1;
    drive_row(SCENE_CRAFT, MIN_LEAD, 3, 1'b0);
    @(negedge clk);
    @(negedge clk);
    #1;
    sync_cycle = cycle;
    row_sync = 1'b1;
    row_first = 1'b0;
    col_valid = 1'b1;
    col_data = make_bus(SCENE_CRAFT, 3);
    drive_idle(30);
    carry_watch = 1'b0;

    row_set.black = 16'h0000;
    row_set.dgain = 12'h400;
    row_set.cal = 1'b1;
    if (carry_pixels.size() != 2) begin
      report_error($sformatf("a sample in the row_sync cycle: %0d transfers, expected 2", carry_pixels.size()));
    end else begin
      for (int group = 0; group < 2; group++) begin
        entry.group = group;
        entry.reset_bus = make_bus(SCENE_CRAFT, 2 * group);
        entry.signal_bus = make_bus(SCENE_CRAFT, 2 * group + 1);
        if (carry_pixels[group] !== predict_pixels(entry, row_set))
          report_error($sformatf("a sample in the row_sync cycle: group %0d pixels %056h, expected %056h", group,
                                 carry_pixels[group], predict_pixels(entry, row_set)));
      end
      if (carry_pixel_cycles[1] - sync_cycle != PIXEL_LATENCY)
        report_error($sformatf("a sample in the row_sync cycle: latency %0d cycles", carry_pixel_cycles[1] - sync_cycle));
    end
    ring_idle(8);
    expect_status(16'h0044, 16'h0000, "a sample in the row_sync cycle");
  endtask

  //--------------------------------------------------------------------------
  // Main
  //--------------------------------------------------------------------------

  function automatic bit crc_self_check();
    string text = "123456789";
    logic [7:0] crc = 8'hFF;
    for (int i = 0; i < text.len(); i++)
      for (int b = 7; b >= 0; b--) crc = crc8_step(crc, text[i][b]);
    return crc == 8'hDA;
  endfunction

  initial begin
    realtime watchdog_ns;
    int total_errors;

    $timeformat(-9, 1, "", 0);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", clk_period));
    random_state = 64'h9E3779B97F4A7C15 ^ (longint'(seed) * 64'd2654435761);
    for (int i = 0; i < 8; i++) void'(random32());
    ring_offset = 1.0 + real'(random32() % 4900) / 100.0;
    scene_base = 150000 + random_range(0, 60000);
    for (int lane = 0; lane < LANE_COUNT; lane++)
      lane_delta[lane] = (random32() % 2 ? 1 : -1) * random_range(160, 320);
    foreach (gain_steps[lane, group]) gain_steps[lane][group] = 0;
    for (int i = 0; i < FLAG_BITS; i++) begin
      flag_value[i] = 1'b0;
      flag_known[i] = 1'b1;
      flag_settle[i] = 0;
      flag_clear_until[i] = 0;
      flag_last_event[i] = -1000.0;
      flag_events[i] = 0;
    end
    $display("test %s, seed %0d, clk period %0.3f ns, ring_clk offset %0.2f ns", test_name, seed, clk_period,
             ring_offset);
    if (!crc_self_check()) report_error("CRC-8 check value of \"123456789\" is not 0xDA");

    fork
      forever begin
        #(clk_period / 2.0) clk = !clk_stopped;
        #(clk_period / 2.0) clk = 1'b0;
      end
      begin
        #(ring_offset);
        forever begin
          #(ring_period / 2.0) ring_clk = 1'b1;
          #(ring_period / 2.0) ring_clk = 1'b0;
        end
      end
    join_none

    case (test_name)
      "workload": watchdog_ns = 1500000;
      "config": watchdog_ns = 600000;
      "access": watchdog_ns = 4000000;
      "saturation": watchdog_ns = 1000000;
      "core_reset": watchdog_ns = 2500000;
      "rows": watchdog_ns = 1500000;
      "ring_errors": watchdog_ns = 4500000;
      default: watchdog_ns = 400000;
    endcase
    fork
      begin
        #(watchdog_ns);
        $display("ERROR watchdog: run %s did not end within %0.0f ns", test_name, watchdog_ns);
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    case (test_name)
      "workload": test_workload();
      "model": test_model();
      "config": test_config();
      "access": test_access();
      "long_blank": test_long_blank();
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      "both_resets": test_both_resets();
      "rows": test_rows();
      "ring_errors": test_ring_errors();
      "saturation": test_saturation();
      "carry": test_carry();
      default: report_error({"unknown test ", test_name});
    endcase

    drive_idle(20);
    if (transfers.size() != 0) report_error($sformatf("%0d transfers never arrived", transfers.size()));
    if (predictions.size() != 0) report_error($sformatf("%0d read frames never left the ring", predictions.size()));
    if (max_latency >= 0) $display("FIGURE latency_cycles %0d", max_latency);
    total_errors = errors + monitor_errors;
    $display("%s: %0d transfers (%0d wrong), %0d rows, %0d cycles, %0d errors", test_name, transfer_total,
             transfers_wrong, last_seq + 1, cycle, total_errors);
    if (total_errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
