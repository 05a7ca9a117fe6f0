`timescale 1ns / 1ps

module flambeau_attn_tb;

  localparam int IN_DEPTH = 8192;
  localparam int OUT_DEPTH = 4096;
  localparam int LAYERS = 256;
  localparam int POINTS = 32;
  localparam int PAUSES = 64;

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_HOLD = 2;
  localparam int READY_TAKE_STALL = 3;
  localparam int READY_TAKE_FREEZE = 4;
  localparam int READY_FREEZE_TAKE_IN_RESET = 5;

  localparam int GAP_RANDOM = -2;

  localparam int TRIGGER_INPUT = 0;
  localparam int TRIGGER_OUTPUT = 1;

  localparam int QUIET_RELEASE = 1500;
  localparam int WATCHDOG_CYCLES = 60000;
  localparam int WITHHOLD_LIMIT = 30000;
  localparam int INITIAL_RESET_CYCLES = 8;
  localparam int RESET_CYCLES = 4;
  localparam int ERROR_EDGES = 16;
  localparam int FIRST_TAKE_EDGE = 6;
  localparam int EVENT_ABORT = 6;
  localparam int EVENT_BROKEN_GROUP = 3;
  localparam int ROW_CYCLES = 64;
  localparam int TILE_PATCHES = 16;
  localparam int HELD_BEATS = 2;
  localparam int NEVER = 32'h7fffffff;

  typedef enum int {
    DRIVE_IDLE,
    DRIVE_PAUSE,
    DRIVE_GAP,
    DRIVE_OFFER,
    DRIVE_WITHHOLD,
    DRIVE_RESET,
    DRIVE_FINISHED
  } drive_state_t;

  typedef struct {
    int beat;
    int kind;
    int taken;
    int deadline;
    int earliest;
    int layer;
    bit behind;
  } error_event_t;

  // ports
  logic core_clk = 1'b0;
  logic rst_n = 1'b0;
  logic s_axis_tvalid = 1'b0;
  logic [255:0] s_axis_tdata = '0;
  logic [1:0] s_axis_tuser = '0;
  logic s_axis_tlast = 1'b0;
  logic s_axis_tready;
  logic m_axis_tvalid;
  logic [255:0] m_axis_tdata;
  logic m_axis_tlast;
  logic m_axis_tready = 1'b0;
  logic done;
  logic error;
  logic scan_en = 1'b0;
  logic [11:0] scan_in = '0;
  logic [11:0] scan_out;

  flambeau_attn dut (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tready(s_axis_tready),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tready(m_axis_tready),
    .done(done),
    .error(error),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings
  string test_name;
  string next_test;
  string case_name;
  int unsigned seed;
  real period_ns;
  real high_ns;
  real low_ns;
  real skew_ns;
  int in_gap_pct;
  int in_gap_max;
  int ready_default;
  int ready_low_pct;
  int pause_gap [PAUSES];
  int pause_gap_default;
  int final_idle_cycles;
  bit setup_done = 1'b0;
  bit trace;

  int policy_kind [LAYERS];
  int policy_count [LAYERS];
  int policy_cycles [LAYERS];

  int plan_trigger [POINTS];
  int plan_count [POINTS];
  int plan_delay [POINTS];
  bit plan_valid_in_reset [POINTS];
  bit plan_hold [POINTS];
  int plan_length [POINTS];
  bit plan_take_in_reset [POINTS];
  int plan_points;

  // layers of the case that a run keeps, and groups placed behind a held configuration packet
  int window_first;
  int window_last;
  int held_insert;

  // case files
  logic [271:0] in_beats [IN_DEPTH];
  logic [271:0] out_beats [OUT_DEPTH];
  logic [31:0] expected_events [2];
  int in_count;
  int out_count;

  // tables derived from the case
  int legal_before [IN_DEPTH + 1];
  int reset_point [POINTS];
  int cut_config [POINTS];
  int cut_layer_of [POINTS];
  int point_count;
  int layer_first [LAYERS];
  int layer_last [LAYERS];
  bit layer_mandatory [LAYERS];
  int mandatory_end [LAYERS + 1];
  int abort_beat [LAYERS];
  int ends_before [IN_DEPTH + 1];
  int layer_count;
  int held_packet;
  int held_layer;
  bit held_aborts;
  string held_role;

  // shared between processes, written with nonblocking assignments
  bit reset_cut [LAYERS];
  int published_ptr;
  int published_dones;
  int published_cut_beats;
  int published_valid_wait;
  int watched_layer;
  int reset_layer;
  int taken_beat;
  bit driver_finished;
  int run_part = 0;

  // monitor results
  int beats_taken [LAYERS];
  int beat_cycle [OUT_DEPTH];
  real beat_time [OUT_DEPTH];
  real done_time_seen [$];

  int cycle = 0;

  task automatic fail(input string message);
    $display("FAIL cycle %0d (%0t): %s", cycle, $realtime, message);
    $display("BENCH FAIL");
    $error("%s", message);
    $finish;
  endtask

  int unsigned in_rng_state;
  int unsigned out_rng_state;

  function automatic int unsigned xorshift(int unsigned state);
    int unsigned next;
    next = state ^ (state << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  function automatic int unsigned in_random();
    in_rng_state = xorshift(in_rng_state);
    return in_rng_state;
  endfunction

  function automatic int unsigned out_random();
    out_rng_state = xorshift(out_rng_state);
    return out_rng_state;
  endfunction

  function automatic bit config_legal(logic [255:0] word);
    int frames;
    int patches;
    int score_exponent;
    int out_exponent;
    frames = int'(word[11:8]);
    patches = int'(word[24:16]);
    score_exponent = int'(word[46:39]);
    out_exponent = int'(word[94:87]);
    return frames >= 1 && frames <= 8 && patches >= 1 && patches <= 256
        && !word[47] && score_exponent >= 100 && score_exponent <= 128
        && !word[95] && out_exponent >= 104 && out_exponent <= 150;
  endfunction

  function automatic bit is_config(int index);
    return in_beats[index][258:257] == 2'd0 && in_beats[index][256];
  endfunction

  function automatic bit is_kind0(int index);
    return in_beats[index][258:257] == 2'd0;
  endfunction

  function automatic bit has_pause(int index);
    return in_beats[index][259];
  endfunction

  function automatic bit has_reset(int index);
    return index < in_count && in_beats[index][260];
  endfunction

  function automatic int event_kind(int index, int slot);
    return int'(in_beats[index][261 + 3 * slot +: 3]);
  endfunction

  function automatic bit event_may_wait(int index);
    return in_beats[index][267];
  endfunction

  function automatic string event_name(int kind);
    case (kind)
      1: return "partial token discarded";
      2: return "kind-0 beat without TLAST";
      3: return "broken group";
      4: return "token dropped";
      5: return "configuration out of range";
      EVENT_ABORT: return "abort";
      default: return $sformatf("event kind %0d", kind);
    endcase
  endfunction

  function automatic int out_layer(int index);
    return int'(out_beats[index][271:264]);
  endfunction

  function automatic bit out_optional(int index);
    return out_beats[index][257];
  endfunction

  function automatic bit out_last(int index);
    return out_beats[index][256];
  endfunction

  // run table
  task automatic set_defaults();
    in_gap_pct = 0;
    in_gap_max = 1;
    ready_default = READY_ALWAYS;
    ready_low_pct = 0;
    pause_gap_default = 8;
    final_idle_cycles = 300;
    plan_points = 0;
    window_first = -1;
    window_last = -1;
    held_insert = -1;
    foreach (pause_gap[i]) pause_gap[i] = -1;
    foreach (policy_kind[i]) begin
      policy_kind[i] = -1;
      policy_count[i] = 0;
      policy_cycles[i] = 0;
    end
  endtask

  // hold: the input stops offering, or the receiver stops taking beats, once the trigger count is reached
  task automatic add_plan(input int trigger, input int count, input int delay, input bit valid_in_reset,
                          input bit hold, input int length = RESET_CYCLES, input bit take_in_reset = 1'b0);
    plan_trigger[plan_points] = trigger;
    plan_count[plan_points] = count;
    plan_delay[plan_points] = delay;
    plan_valid_in_reset[plan_points] = valid_in_reset;
    plan_hold[plan_points] = hold;
    plan_length[plan_points] = length;
    plan_take_in_reset[plan_points] = take_in_reset;
    plan_points++;
  endtask

  task automatic configure_run();
    int sweep [16] = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 12, 16, 2000, 40, 3000};
    set_defaults();
    case_name = test_name;
    case (test_name)
      "workload": final_idle_cycles = 2300;
      "temporal", "frames", "short_rows", "back_to_back": ;
      "idle": begin
        in_gap_pct = 10;
        in_gap_max = 3;
        foreach (sweep[i]) pause_gap[i] = sweep[i];
      end
      "errors": begin
        in_gap_pct = 5;
        in_gap_max = 2;
        policy_kind[13] = READY_TAKE_STALL;
        policy_count[13] = 3;
        policy_cycles[13] = 4000;
      end
      "backpressure": begin
        policy_kind[0] = READY_HOLD;
        policy_kind[1] = READY_HOLD;
        policy_kind[2] = READY_TAKE_STALL;
        policy_count[2] = 32;
        policy_cycles[2] = 12000;
        policy_kind[3] = READY_HOLD;
      end
      "reset": begin
        add_plan(TRIGGER_INPUT, 7, 0, 1'b1, 1'b0);
        add_plan(TRIGGER_INPUT, 8, 0, 1'b1, 1'b0);
        add_plan(TRIGGER_INPUT, 9, 3, 1'b0, 1'b1);
        add_plan(TRIGGER_INPUT, 70, 0, 1'b0, 1'b0);
        add_plan(TRIGGER_OUTPUT, 0, 3, 1'b1, 1'b1);
        add_plan(TRIGGER_OUTPUT, 3, 3, 1'b0, 1'b1);
        add_plan(TRIGGER_OUTPUT, 4, 0, 1'b1, 1'b0);
        add_plan(TRIGGER_INPUT, 0, 1, 1'b0, 1'b0);
        add_plan(TRIGGER_OUTPUT, 9, 2, 1'b1, 1'b1);
        add_plan(TRIGGER_OUTPUT, 2, 1, 1'b1, 1'b1, 7, 1'b1);
        add_plan(TRIGGER_INPUT, 103, 20, 1'b0, 1'b1);
      end
      "aborts": begin
        ready_low_pct = 50;
        pause_gap[0] = 4000;
        pause_gap[2] = 2000;
        policy_kind[12] = READY_TAKE_STALL;
        policy_count[12] = 3;
        policy_cycles[12] = 3000;
        policy_kind[14] = READY_TAKE_STALL;
        policy_count[14] = 4;
        policy_cycles[14] = 3000;
        policy_kind[16] = READY_RANDOM;
        for (int delay = 0; delay < 16; delay++) add_plan(TRIGGER_INPUT, 0, delay, delay % 2 == 1, 1'b0);
      end
      "tile_boundary": begin
        case_name = "random_2";
        window_first = 0;
        window_last = 0;
      end
      "held_config": begin
        case_name = "back_to_back";
        window_first = 0;
        window_last = 1;
        held_insert = 1;
      end
      "abort_held": begin
        case_name = "aborts";
        window_first = 12;
        window_last = 13;
        held_insert = 1;
        policy_kind[0] = READY_TAKE_STALL;
        policy_count[0] = 3;
        policy_cycles[0] = 1000;
      end
      "random": begin
        case_name = $sformatf("random_%0d", seed);
        in_gap_pct = 20;
        in_gap_max = 5;
        ready_default = READY_RANDOM;
        ready_low_pct = 30;
        pause_gap_default = GAP_RANDOM;
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

  // Cases are read from the tree that holds this file, so that a patched copy of the testbench reads
  // its own cases.
  function automatic string case_folder();
    string source;
    int slashes;
    source = `__FILE__;
    slashes = 0;
    for (int i = source.len() - 1; i >= 0; i--) begin
      if (source[i] == "/") slashes++;
      if (slashes == 2) return {source.substr(0, i), "tests/cases/"};
    end
    return "tests/cases/";
  endfunction

  task automatic load_case();
    string base;
    int handle;
    base = {case_folder(), case_name};
    held_packet = -1;
    held_layer = -1;
    held_aborts = 1'b0;
    held_role = "held";
    foreach (in_beats[i]) in_beats[i] = '1;
    foreach (out_beats[i]) out_beats[i] = '1;
    expected_events[0] = '1;
    expected_events[1] = '1;
    handle = $fopen({base, ".in.hex"}, "r");
    if (handle == 0) fail({"cannot open ", base, ".in.hex"});
    $fclose(handle);
    $readmemh({base, ".in.hex"}, in_beats);
    $readmemh({base, ".out.hex"}, out_beats);
    $readmemh({base, ".ev.hex"}, expected_events);
    in_count = 0;
    while (in_count < IN_DEPTH && in_beats[in_count][271:256] != 16'hffff) in_count++;
    out_count = 0;
    while (out_count < OUT_DEPTH && out_beats[out_count][271:256] != 16'hffff) out_count++;
    if (in_count == 0 || in_count == IN_DEPTH || out_count == OUT_DEPTH)
      fail($sformatf("case %s: %0d input and %0d output beats do not fit", case_name, in_count, out_count));
    if (expected_events[0] === '1 || expected_events[1] === '1) fail({"case ", case_name, ": no event counts"});
    if (window_first >= 0) cut_window();
    if (held_insert >= 0) insert_behind_config();
  endtask

  function automatic int legal_config_beat(int layer);
    int legal;
    legal = 0;
    for (int i = 0; i < in_count; i++) begin
      if (is_config(i) && config_legal(in_beats[i][255:0])) begin
        if (legal == layer) return i;
        legal++;
      end
    end
    return in_count;
  endfunction

  // Keeps layers window_first to window_last, numbered again from 0. Each must complete or be aborted
  // by the packet of the next, so that the done count and the error count follow from the beats kept.
  task automatic cut_window();
    int first_beat;
    int end_beat;
    int kept;
    int errors;
    int current;
    bit aborted [LAYERS];
    first_beat = legal_config_beat(window_first);
    end_beat = legal_config_beat(window_last + 1);
    if (first_beat >= in_count) fail($sformatf("case %s has no layer %0d", case_name, window_first));
    errors = 0;
    current = window_first - 1;
    foreach (aborted[l]) aborted[l] = 1'b0;
    for (int i = first_beat; i < end_beat; i++) begin
      if (has_reset(i)) fail($sformatf("case %s: input beat %0d is a reset point inside the window", case_name, i));
      for (int slot = 0; slot < 2; slot++) begin
        if (event_kind(i, slot) == EVENT_ABORT) begin
          if (i == first_beat)
            fail($sformatf("case %s: input beat %0d aborts a layer before the window", case_name, i));
          aborted[current] = 1'b1;
        end
        if (event_kind(i, slot) != 0) errors++;
      end
      if (is_config(i) && config_legal(in_beats[i][255:0])) current++;
      in_beats[i - first_beat] = in_beats[i];
    end
    for (int i = end_beat - first_beat; i < in_count; i++) in_beats[i] = '1;
    in_count = end_beat - first_beat;

    kept = 0;
    for (int i = 0; i < out_count; i++) begin
      if (out_layer(i) < window_first || out_layer(i) > window_last) continue;
      if (out_optional(i) && !aborted[out_layer(i)])
        fail($sformatf("case %s: layer %0d neither completes nor is aborted in the window", case_name, out_layer(i)));
      out_beats[kept] = out_beats[i];
      out_beats[kept][271:264] = 8'(out_layer(i) - window_first);
      kept++;
    end
    for (int i = kept; i < out_count; i++) out_beats[i] = '1;
    out_count = kept;
    expected_events[0] = errors;
    expected_events[1] = window_last - window_first + 1;
  endtask

  // Three single-beat groups of kinds 2, 3 and 1 with TLAST high go right behind the configuration
  // packet of layer held_insert, and each is one error event. That packet follows the last token of
  // the layer before it, so it is held, or it comes while that layer is incomplete and aborts it.
  task automatic insert_behind_config();
    int at;
    int kinds [3] = '{2, 3, 1};
    at = legal_config_beat(held_insert);
    if (held_insert < 1 || at >= in_count) fail($sformatf("case %s has no layer %0d to hold", case_name, held_insert));
    if (has_pause(at)) fail($sformatf("case %s: the packet of layer %0d follows a pause", case_name, held_insert));
    if (in_count + 3 >= IN_DEPTH) fail("no room for the groups behind the held packet");
    for (int i = in_count - 1; i > at; i--) in_beats[i + 3] = in_beats[i];
    for (int k = 0; k < 3; k++) begin
      in_beats[at + 1 + k] = '0;
      in_beats[at + 1 + k][255:0] = {8{32'h9e3779b9 * (k + 1)}};
      in_beats[at + 1 + k][256] = 1'b1;
      in_beats[at + 1 + k][258:257] = 2'(kinds[k]);
      in_beats[at + 1 + k][263:261] = 3'(EVENT_BROKEN_GROUP);
    end
    in_count += 3;
    held_packet = at;
    held_layer = held_insert - 1;
    held_aborts = event_kind(at, 0) == EVENT_ABORT || event_kind(at, 1) == EVENT_ABORT;
    held_role = held_aborts ? "aborting" : "held";
    expected_events[0] += 3;
  endtask

  task automatic derive_tables();
    int legal;
    int last_kind0;
    int counted;
    int complete;
    int aborts;
    legal = 0;
    last_kind0 = -1;
    point_count = 0;
    for (int i = 0; i < in_count; i++) begin
      legal_before[i] = legal;
      if (has_reset(i)) begin
        if (point_count == POINTS) fail("too many reset points");
        reset_point[point_count] = i;
        cut_config[point_count] = last_kind0;
        cut_layer_of[point_count] = legal - 1;
        if (last_kind0 < 0 || !is_config(last_kind0) || !config_legal(in_beats[last_kind0][255:0]))
          fail($sformatf("reset point at beat %0d has no layer to cut", i));
        point_count++;
      end
      if (has_reset(i + 1)) continue;
      if (is_kind0(i)) last_kind0 = i;
      if (is_config(i) && config_legal(in_beats[i][255:0])) legal++;
    end
    legal_before[in_count] = legal;
    if (point_count != plan_points)
      fail($sformatf("case has %0d reset points, run has %0d plans", point_count, plan_points));
    for (int k = 0; k < point_count; k++) begin
      if (plan_trigger[k] == TRIGGER_OUTPUT && plan_hold[k]) begin
        policy_kind[cut_layer_of[k]] = plan_take_in_reset[k] ? READY_FREEZE_TAKE_IN_RESET : READY_TAKE_FREEZE;
        policy_count[cut_layer_of[k]] = plan_count[k];
      end
    end

    foreach (layer_first[l]) begin
      beats_taken[l] = 0;
      reset_cut[l] = 1'b0;
      layer_first[l] = -1;
      layer_last[l] = -1;
      layer_mandatory[l] = 1'b0;
    end
    for (int i = 0; i < out_count; i++) begin
      int l;
      l = out_layer(i);
      if (layer_first[l] < 0) layer_first[l] = i;
      else if (layer_last[l] != i - 1) fail($sformatf("output beats of layer %0d are not contiguous", l));
      layer_last[l] = i;
      if (!out_optional(i)) layer_mandatory[l] = 1'b1;
      if (i > 0 && out_layer(i) < out_layer(i - 1)) fail("output beats out of layer order");
    end
    mandatory_end[0] = 0;
    for (int l = 0; l < LAYERS; l++) begin
      mandatory_end[l + 1] = layer_mandatory[l] ? layer_last[l] + 1 : mandatory_end[l];
      abort_beat[l] = -1;
    end

    // a layer ends with done when it completes or when the packet that aborts it has been taken
    layer_count = legal_before[in_count];
    counted = 0;
    complete = 0;
    aborts = 0;
    for (int i = 0; i <= in_count; i++) begin
      while (counted < legal_before[i]) begin
        if (layer_mandatory[counted]) complete++;
        counted++;
      end
      ends_before[i] = complete + aborts;
      if (i < in_count && !has_reset(i + 1) && (event_kind(i, 0) == EVENT_ABORT || event_kind(i, 1) == EVENT_ABORT)) begin
        int l;
        l = legal_before[i] - 1;
        if (l < 0 || layer_mandatory[l] || abort_beat[l] >= 0)
          fail($sformatf("abort at input beat %0d has no active layer to end", i));
        abort_beat[l] = i;
        aborts++;
      end
    end
    for (int l = 0; l < LAYERS; l++) begin
      if (policy_kind[l] >= 0 && layer_first[l] < 0)
        fail($sformatf("run sets an output policy for layer %0d, which has no output in case %s", l, case_name));
    end
    if (complete + aborts != int'(expected_events[1]))
      fail($sformatf("case %s: %0d complete and %0d aborted layers but %0d done pulses expected", case_name,
                     complete, aborts, expected_events[1]));
  endtask

  task automatic prepare_run();
    configure_run();
    load_case();
    derive_tables();
    $display("run %s: case %s%s, %0d input beats, %0d output beats, %0d errors and %0d done expected, period %.3f ns",
             test_name, case_folder(), case_name, in_count, out_count, expected_events[0], expected_events[1], period_ns);
  endtask

  // setup and clock
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("then=%s", next_test)) next_test = "";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.889;
    trace = $test$plusargs("trace");
    high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    low_ns = period_ns - high_ns;
    skew_ns = $floor(period_ns * 250.0 + 0.5) / 1000.0;
    clear_driver();
    clear_monitor();
    start_reset_name = "the power-on reset";
    prepare_run();
    setup_done = 1'b1;
    forever begin
      #(low_ns) core_clk = 1'b1;
      #(high_ns) core_clk = 1'b0;
    end
  end

  // input driver
  drive_state_t drive_state;
  int drive_index;
  int drive_timer;
  int drive_pauses;
  int reset_step;
  int reset_length;
  int segment;
  int segment_beats;
  int trigger_timer;
  int reset_target;
  bit reset_valid;
  int withhold_cycles;
  int offer_edges;
  bit wake_watch;
  int startup;
  int driver_part = 0;

  task automatic clear_driver();
    drive_state = DRIVE_IDLE;
    drive_index = 0;
    drive_timer = 0;
    drive_pauses = 0;
    reset_step = 0;
    reset_length = RESET_CYCLES;
    segment = -1;
    segment_beats = 0;
    trigger_timer = 0;
    reset_target = 0;
    reset_valid = 1'b0;
    withhold_cycles = 0;
    offer_edges = 0;
    wake_watch = 1'b0;
    startup = 0;
    watched_layer <= -1;
    reset_layer <= -1;
    taken_beat <= -1;
    driver_finished <= 1'b0;
  endtask

  function automatic int next_pause_gap();
    int gap;
    gap = drive_pauses < PAUSES ? pause_gap[drive_pauses] : -1;
    if (gap < 0) gap = pause_gap_default;
    if (gap == GAP_RANDOM) gap = int'(in_random() % 41);
    drive_pauses++;
    return gap;
  endfunction

  task automatic drive_beat(input int index);
    s_axis_tvalid <= 1'b1;
    s_axis_tdata <= in_beats[index][255:0];
    s_axis_tuser <= in_beats[index][258:257];
    s_axis_tlast <= in_beats[index][256];
  endtask

  task automatic drive_idle();
    s_axis_tvalid <= 1'b0;
    s_axis_tdata <= {8{in_random()}};
    s_axis_tuser <= 2'(in_random());
    s_axis_tlast <= in_random() % 2 == 1;
  endtask

  function automatic bit segment_stops_offering();
    return segment >= 0 && plan_trigger[segment] == TRIGGER_INPUT && plan_hold[segment]
        && segment_beats >= plan_count[segment];
  endfunction

  // decides what to do with beat drive_index
  task automatic next_beat(input bit allow_pause);
    if (drive_index >= in_count) begin
      drive_state = DRIVE_FINISHED;
      driver_finished <= 1'b1;
      drive_idle();
    end else if (allow_pause && has_pause(drive_index)) begin
      drive_state = DRIVE_PAUSE;
      drive_idle();
    end else if (has_reset(drive_index + 1) || segment_stops_offering()) begin
      drive_state = DRIVE_WITHHOLD;
      withhold_cycles = 0;
      drive_idle();
    end else if (in_gap_pct > 0 && int'(in_random() % 100) < in_gap_pct) begin
      drive_state = DRIVE_GAP;
      drive_timer = 1 + int'(in_random() % in_gap_max);
      drive_idle();
    end else begin
      drive_state = DRIVE_OFFER;
      offer_edges = 0;
      drive_beat(drive_index);
    end
  endtask

  task automatic start_reset();
    int k;
    k = segment;
    reset_cut[cut_layer_of[k]] <= 1'b1;
    reset_layer <= cut_layer_of[k];
    reset_target = reset_point[k];
    reset_valid = plan_valid_in_reset[k];
    reset_length = plan_length[k];
    segment = -1;
    drive_state = DRIVE_RESET;
    reset_step = 0;
    fork
      begin
        #(skew_ns);
        rst_n = 1'b0;
      end
    join_none
    $display("reset %0d at cycle %0d: layer %0d cut, %0d input beats sent (tvalid %b), %0d output beats taken (tvalid %b)",
             k, cycle, cut_layer_of[k], segment_beats, s_axis_tvalid, published_cut_beats, m_axis_tvalid);
  endtask

  always @(posedge core_clk) begin : driver
    bit accepted;
    taken_beat <= -1;

    // the next test of a chained run starts as at power-on, with rst_n already low
    if (driver_part != run_part) begin
      driver_part = run_part;
      clear_driver();
    end

    if (!setup_done) begin
    end else if (drive_state == DRIVE_IDLE) begin
      // power-on reset, first beat offered in the first cycle after it
      startup++;
      if (startup == 1) in_rng_state = seed * 747796405 + 1;
      if (startup == INITIAL_RESET_CYCLES) begin
        fork
          begin
            #(skew_ns);
            rst_n = 1'b1;
          end
        join_none
        drive_index = 0;
        drive_beat(0);
        drive_state = DRIVE_OFFER;
      end
    end else if (drive_state == DRIVE_RESET) begin
      reset_step++;
      if (reset_step == 1) begin
        if (reset_valid) drive_beat(reset_target);
        else drive_idle();
      end
      if (reset_step == reset_length) begin
        fork
          begin
            #(skew_ns);
            rst_n = 1'b1;
          end
        join_none
        drive_index = reset_target;
        drive_beat(reset_target);
        offer_edges = 0;
        drive_state = DRIVE_OFFER;
      end
    end else begin
      accepted = s_axis_tvalid && s_axis_tready;

      case (drive_state)
        DRIVE_OFFER: begin
          if (!accepted) begin
            offer_edges++;
            if (wake_watch && offer_edges > 2)
              fail($sformatf("input beat %0d offered with no layer active was not taken within 2 edges", drive_index));
          end else begin
            wake_watch = 1'b0;
            taken_beat <= drive_index;
            if (segment >= 0) segment_beats++;
            for (int k = 0; k < point_count; k++) begin
              if (cut_config[k] == drive_index) begin
                segment = k;
                segment_beats = 0;
                trigger_timer = 0;
                watched_layer <= cut_layer_of[k];
              end
            end
            drive_index++;
            next_beat(1'b1);
          end
        end
        DRIVE_PAUSE: begin
          if (published_ptr >= mandatory_end[legal_before[drive_index]]
              && published_dones >= ends_before[drive_index]) begin
            // with every started layer finished, the engine is idle or closing its gate
            wake_watch = legal_before[drive_index] == 0 || layer_mandatory[legal_before[drive_index] - 1];
            drive_timer = next_pause_gap();
            if (drive_timer == 0) next_beat(1'b0);
            else drive_state = DRIVE_GAP;
          end
        end
        DRIVE_GAP: begin
          drive_timer--;
          if (drive_timer <= 0) next_beat(1'b0);
          else drive_idle();
        end
        DRIVE_WITHHOLD: begin
          withhold_cycles++;
          if (segment < 0) fail($sformatf("input beat %0d held back outside a reset segment", drive_index));
          if (withhold_cycles > WITHHOLD_LIMIT)
            fail($sformatf("reset %0d was never triggered (input beat %0d, output beats of layer %0d: %0d)",
                           segment, drive_index, cut_layer_of[segment], published_cut_beats));
          drive_idle();
        end
        default: ;
      endcase

      // reset trigger
      if (segment >= 0 && drive_state != DRIVE_RESET) begin
        bit armed;
        if (plan_trigger[segment] == TRIGGER_INPUT) armed = segment_beats >= plan_count[segment];
        else armed = published_cut_beats >= plan_count[segment] && (!plan_hold[segment] || published_valid_wait > 0);
        if (armed) begin
          if (trigger_timer >= plan_delay[segment]) start_reset();
          trigger_timer++;
        end
      end
    end
  end

  // output monitor
  int pointer;
  int errors_seen;
  int beats_checked;
  int dones_seen;
  int dones_lost;
  int errors_lost;
  int errors_since_beat;
  int previous_layer;
  bit abort_pending;
  bit done_pending;
  int done_due;
  int done_layer;
  int end_next;
  bit layer_ended [LAYERS];
  bit reset_hit [LAYERS];
  int abort_taken [LAYERS];
  int done_cycle [LAYERS];
  int last_beat_cycle [LAYERS];
  int aborts_ended;
  int abort_gap_min;
  int abort_gap_max;
  int abort_pulse_max;
  int abort_queue_max;
  bit previous_valid;
  bit previous_ready;
  logic [255:0] previous_data;
  logic previous_last;
  bit previous_done;
  int reset_edges;
  int release_edges;
  int resets_seen;
  bit power_on;
  bit handshake_known;
  bit status_known;
  int window_allowance;
  int window_errors;
  int quiet_all = 0;  // runs on across the tests of a chained run
  int ready_layer;
  int ready_phase;
  int ready_timer;
  int valid_wait;
  bit finishing;
  int finish_timer;
  error_event_t error_events [$];
  int events_bounded;
  int events_waiting;
  int error_latency_max;
  bit first_take_watch;
  int first_take_edge;
  int first_take_latest;
  int first_takes;
  string first_take_reset;
  int held_edge;
  int held_beats;
  int held_output_wait;
  int behind_pulses;
  int behind_pulse_max;
  string start_reset_name;

  task automatic clear_monitor();
    pointer = 0;
    errors_seen = 0;
    beats_checked = 0;
    dones_seen = 0;
    dones_lost = 0;
    errors_lost = 0;
    errors_since_beat = 0;
    previous_layer = -1;
    abort_pending = 1'b0;
    done_pending = 1'b0;
    done_due = 0;
    done_layer = -1;
    end_next = 0;
    foreach (layer_ended[i]) layer_ended[i] = 1'b0;
    foreach (reset_hit[i]) reset_hit[i] = 1'b0;
    foreach (abort_taken[i]) abort_taken[i] = -1;
    foreach (done_cycle[i]) done_cycle[i] = -1;
    foreach (last_beat_cycle[i]) last_beat_cycle[i] = -1;
    aborts_ended = 0;
    abort_gap_min = -1;
    abort_gap_max = -1;
    abort_pulse_max = 0;
    abort_queue_max = 0;
    previous_valid = 1'b0;
    previous_ready = 1'b0;
    previous_data = '0;
    previous_last = 1'b0;
    previous_done = 1'b0;
    reset_edges = 0;
    release_edges = 0;
    resets_seen = -1;
    power_on = 1'b1;
    handshake_known = 1'b0;
    status_known = 1'b0;
    window_allowance = 0;
    window_errors = 0;
    ready_layer = -1;
    ready_phase = 0;
    ready_timer = 0;
    valid_wait = 0;
    finishing = 1'b0;
    finish_timer = 0;
    error_events.delete();
    events_bounded = 0;
    events_waiting = 0;
    error_latency_max = 0;
    first_take_watch = 1'b0;
    first_take_edge = 0;
    first_take_latest = 0;
    first_takes = 0;
    first_take_reset = "";
    held_edge = -1;
    held_beats = 0;
    held_output_wait = 0;
    behind_pulses = 0;
    behind_pulse_max = 0;
    foreach (beat_cycle[i]) beat_cycle[i] = 0;
    foreach (beat_time[i]) beat_time[i] = 0.0;
    done_time_seen.delete();
    published_ptr <= 0;
    published_dones <= 0;
    published_cut_beats <= 0;
    published_valid_wait <= 0;
  endtask

  // A chained run starts its next test once this one has passed. Reset is asserted for as many
  // cycles as at power-on, and the driver releases it as then, so the test runs as it does alone.
  task automatic start_next_test();
    $display("run %s: passed, run %s follows after a reset", test_name, next_test);
    start_reset_name = {"the reset before run ", next_test};
    test_name = next_test;
    next_test = "";
    cycle = 0;
    clear_monitor();
    prepare_run();
    run_part <= run_part + 1;
    fork
      begin
        #(skew_ns);
        rst_n = 1'b0;
      end
    join_none
  endtask

  function automatic string reset_name();
    return power_on ? start_reset_name : $sformatf("reset %0d", resets_seen - 1);
  endfunction

  function automatic string beat_diff(logic [255:0] got, logic [255:0] expected);
    string text;
    int shown;
    text = "";
    shown = 0;
    for (int b = 0; b < 32; b++) begin
      if (got[8 * b +: 8] !== expected[8 * b +: 8] && shown < 4) begin
        text = {text, $sformatf(" byte %0d got %h expected %h;", b, got[8 * b +: 8], expected[8 * b +: 8])};
        shown++;
      end
    end
    return text;
  endfunction

  // skips the rest of an optional run of beats
  task automatic close_region();
    int l;
    l = out_layer(pointer);
    if (!reset_cut[l] && !reset_hit[l] && beats_taken[l] % 2 != 0)
      fail($sformatf("aborted layer %0d stopped after %0d beats, inside a token", l, beats_taken[l]));
    if (!reset_cut[l] && !reset_hit[l]) abort_pending = 1'b1;
    pointer = layer_last[l] + 1;
  endtask

  // layer of the beat on offer, which may be the first of a later layer
  function automatic int offered_layer(logic [255:0] data, logic last);
    int entry;
    entry = pointer;
    while (entry < out_count) begin
      if (data === out_beats[entry][255:0] && last === out_last(entry)) return out_layer(entry);
      if (!out_optional(entry)) return out_layer(entry);
      entry = layer_last[out_layer(entry)] + 1;
    end
    return LAYERS;
  endfunction

  // lowest layer whose done is still to come
  function automatic int next_end();
    while (end_next < layer_count
           && (layer_ended[end_next] || reset_cut[end_next]
               || (!layer_mandatory[end_next] && abort_beat[end_next] < 0)))
      end_next++;
    return end_next;
  endfunction

  function automatic bit event_may_pulse();
    foreach (error_events[i]) if (cycle >= error_events[i].earliest) return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit abort_open(int index);
    return error_events[index].kind == EVENT_ABORT && done_cycle[error_events[index].layer] < 0;
  endfunction

  task automatic take_done();
    int l;
    l = next_end();
    if (l >= layer_count) begin
      fail("done with no layer left to end");
      return;
    end
    if (layer_mandatory[l]) begin
      if (!done_pending || done_layer != l) begin
        fail($sformatf("done before the last output beat of layer %0d", l));
        return;
      end
      if (cycle - done_due < 1 || cycle - done_due > 4)
        fail($sformatf("done %0d cycles after the layer's last beat", cycle - done_due));
      done_pending = 1'b0;
    end else begin
      int queued;
      int found;
      if (abort_taken[l] < 0) begin
        fail($sformatf("done while layer %0d is incomplete and no configuration packet has aborted it", l));
        return;
      end
      if (last_beat_cycle[l] >= 0 && cycle - last_beat_cycle[l] < 2)
        fail($sformatf("done of aborted layer %0d %0d edges after its last output beat, 2 at least", l,
                       cycle - last_beat_cycle[l]));
      if (last_beat_cycle[l] >= 0) begin
        if (abort_gap_min < 0 || cycle - last_beat_cycle[l] < abort_gap_min) abort_gap_min = cycle - last_beat_cycle[l];
        if (cycle - last_beat_cycle[l] > abort_gap_max) abort_gap_max = cycle - last_beat_cycle[l];
      end

      // The abort's pulse comes 2 edges after done at the earliest, and later by one edge for each
      // pulse still due from an event taken before done. Beats behind the aborting packet are judged
      // only after done, so their events are not among those.
      queued = 0;
      found = -1;
      foreach (error_events[i]) begin
        if (error_events[i].kind == EVENT_ABORT && error_events[i].layer == l) found = i;
        else if (!abort_open(i) && !(error_events[i].behind && error_events[i].layer == l)) queued++;
      end
      if (found < 0) begin
        fail($sformatf("aborted layer %0d gave done with no abort event pending", l));
        return;
      end
      error_events[found].earliest = cycle + 2;
      error_events[found].deadline = cycle + 2 + queued;
      if (queued > abort_queue_max) abort_queue_max = queued;
      aborts_ended++;
    end
    layer_ended[l] = 1'b1;
    done_cycle[l] = cycle;
    dones_seen++;

    // beats behind a held or aborting packet are judged once it takes effect after this done
    foreach (error_events[i]) begin
      if (error_events[i].behind && error_events[i].layer == l) begin
        error_events[i].earliest = cycle + 1;
        error_events[i].deadline = cycle + ERROR_EDGES;
      end
    end
    done_time_seen.push_back($realtime);
  endtask

  // Pulses cannot be told apart, so each goes to the pending event with the earliest deadline among
  // those that may pulse now.
  task automatic match_error_pulse();
    int best;
    best = -1;
    foreach (error_events[i]) begin
      if (cycle < error_events[i].earliest) continue;
      if (best < 0) best = i;
      else if (error_events[i].deadline >= 0
               && (error_events[best].deadline < 0 || error_events[i].deadline < error_events[best].deadline))
        best = i;
    end
    if (best < 0) begin
      int waiting;
      waiting = -1;
      foreach (error_events[i]) if (error_events[i].behind && waiting < 0) waiting = i;
      if (error_events.size() == 0)
        fail("error pulse with no error event pending");
      else if (waiting >= 0)
        fail($sformatf("error pulse at edge %0d after the %s configuration packet, before layer %0d has given done, for input beats behind that packet (the first, input beat %0d, transferred at edge %0d)",
                       cycle - held_edge, held_role, held_layer, error_events[waiting].beat,
                       error_events[waiting].taken - held_edge));
      else if (done_cycle[error_events[0].layer] < 0)
        fail($sformatf("error pulse while only aborts are pending, before aborted layer %0d has given done",
                       error_events[0].layer));
      else
        fail($sformatf("error pulse while only aborts are pending, %0d edges after aborted layer %0d gave done",
                       cycle - done_cycle[error_events[0].layer], error_events[0].layer));
      return;
    end
    if (error_events[best].kind == EVENT_ABORT) begin
      if (cycle - done_cycle[error_events[best].layer] > abort_pulse_max)
        abort_pulse_max = cycle - done_cycle[error_events[best].layer];
    end else if (error_events[best].behind) begin
      behind_pulses++;
      if (cycle - done_cycle[error_events[best].layer] > behind_pulse_max)
        behind_pulse_max = cycle - done_cycle[error_events[best].layer];
    end else if (error_events[best].deadline >= 0 && cycle - error_events[best].taken > error_latency_max) begin
      error_latency_max = cycle - error_events[best].taken;
    end
    error_events.delete(best);
  endtask

  task automatic check_error_deadlines();
    foreach (error_events[i]) begin
      if (error_events[i].deadline >= 0 && cycle >= error_events[i].deadline) begin
        if (error_events[i].kind == EVENT_ABORT)
          fail($sformatf("no error pulse for the abort of layer %0d by edge %0d, with done at edge %0d and %0d pulses due",
                         error_events[i].layer, error_events[i].deadline, done_cycle[error_events[i].layer],
                         error_events[i].deadline - done_cycle[error_events[i].layer] - 2));
        else if (error_events[i].behind)
          fail($sformatf("no error pulse within %0d edges of layer %0d's done for input beat %0d (%s), transferred at edge %0d after the %s configuration packet",
                         ERROR_EDGES, error_events[i].layer, error_events[i].beat, event_name(error_events[i].kind),
                         error_events[i].taken - held_edge, held_role));
        else
          fail($sformatf("no error pulse within %0d edges of input beat %0d (%s), transferred at cycle %0d",
                         ERROR_EDGES, error_events[i].beat, event_name(error_events[i].kind), error_events[i].taken));
        return;
      end
    end
  endtask

  task automatic take_beat(input logic [255:0] data, input logic last);
    int l;
    forever begin
      if (pointer >= out_count) begin
        fail($sformatf("output beat beyond the expected stream: %h", data));
        return;
      end
      l = out_layer(pointer);
      if (out_optional(pointer) && (data !== out_beats[pointer][255:0] || last !== out_last(pointer))) begin
        close_region();
        continue;
      end
      if (l != previous_layer) begin
        if (abort_pending && errors_since_beat == 0)
          fail($sformatf("first beat of layer %0d arrived with no error pulse since the aborted layer's last beat",
                         l));
        abort_pending = 1'b0;
      end
      if (data !== out_beats[pointer][255:0] || last !== out_last(pointer))
        fail($sformatf("layer %0d beat %0d (entry %0d): tlast got %b expected %b;%s", l, pointer - layer_first[l],
                       pointer, last, out_last(pointer), beat_diff(data, out_beats[pointer][255:0])));
      if (done_cycle[l] >= 0) fail($sformatf("output beat of layer %0d after its done", l));
      beat_cycle[pointer] = cycle;
      beat_time[pointer] = $realtime;
      last_beat_cycle[l] = cycle;
      if (trace) $display("trace cycle %0d: output entry %0d, layer %0d beat %0d, reset edge %0d", cycle, pointer, l,
                          pointer - layer_first[l], reset_edges);
      beats_taken[l]++;
      beats_checked++;
      errors_since_beat = 0;
      previous_layer = l;
      if (!out_optional(pointer) && pointer == layer_last[l]) begin
        done_pending = 1'b1;
        done_due = cycle;
        done_layer = l;
      end
      pointer++;
      break;
    end
  endtask

  function automatic bit next_ready();
    int l;
    int kind;
    if (pointer >= out_count) return 1'b1;
    l = out_layer(pointer);
    if (l != ready_layer) begin
      ready_layer = l;
      ready_phase = 0;
      ready_timer = 0;
    end
    kind = policy_kind[l] < 0 ? ready_default : policy_kind[l];
    case (kind)
      READY_RANDOM: return int'(out_random() % 100) >= ready_low_pct;
      READY_HOLD: begin
        if (s_axis_tvalid && s_axis_tready) ready_timer = 0;
        else ready_timer++;
        if (ready_phase == 0 && ready_timer >= QUIET_RELEASE) begin
          ready_phase = 1;
          $display("layer %0d: output released at cycle %0d after the input stalled", l, cycle);
        end
        return ready_phase == 1;
      end
      READY_TAKE_STALL: begin
        if (ready_phase == 0 && beats_taken[l] >= policy_count[l]) ready_phase = 1;
        if (ready_phase == 1) begin
          ready_timer++;
          if (ready_timer > policy_cycles[l]) ready_phase = 2;
        end
        return ready_phase != 1;
      end
      READY_TAKE_FREEZE: return beats_taken[l] < policy_count[l];
      // one more beat, taken at the second or third edge of the reset
      READY_FREEZE_TAKE_IN_RESET:
        return beats_taken[l] < policy_count[l]
            || (reset_edges >= 1 && reset_edges <= 2 && beats_taken[l] == policy_count[l]);
      default: return 1'b1;
    endcase
  endfunction

  task automatic final_checks();
    if (held_packet >= 0 && (held_edge < 0 || done_cycle[held_layer] < 0 || held_edge >= done_cycle[held_layer]))
      fail($sformatf("the configuration packet of layer %0d was not held: transferred at cycle %0d, layer %0d done at cycle %0d",
                     held_layer + 1, held_edge, held_layer, done_cycle[held_layer]));
    // An output beat left waiting on m_axis_tready when the aborting packet arrives keeps the abort
    // open until the stall ends. Without one the run has not held the packet back as it should.
    if (held_aborts && held_output_wait == 0)
      fail($sformatf("the packet that aborts layer %0d was transferred at cycle %0d with no output beat waiting on m_axis_tready",
                     held_layer, held_edge));
    if (next_end() < layer_count)
      fail($sformatf("layer %0d gave no done (%s)", end_next,
                     layer_mandatory[end_next] ? "complete" : $sformatf("aborted by input beat %0d", abort_beat[end_next])));
    if (error_events.size() > 0)
      fail($sformatf("%0d error events gave no pulse, the first at input beat %0d (%s), transferred at cycle %0d",
                     error_events.size(), error_events[0].beat, event_name(error_events[0].kind),
                     error_events[0].taken));
    while (pointer < out_count) begin
      if (!out_optional(pointer)) begin
        fail($sformatf("output beat %0d (layer %0d) never arrived", pointer, out_layer(pointer)));
        return;
      end
      close_region();
    end
    if (errors_seen + errors_lost != int'(expected_events[0]))
      fail($sformatf("%0d error pulses and %0d events lost to reset, %0d expected", errors_seen, errors_lost,
                     expected_events[0]));
    if (dones_seen + dones_lost != int'(expected_events[1]))
      fail($sformatf("%0d done pulses and %0d aborts lost to reset, %0d expected", dones_seen, dones_lost,
                     expected_events[1]));
  endtask

  always @(posedge core_clk) begin : monitor
    bit handshake;
    bit handshake_low;
    bit status_low;
    cycle++;
    if (cycle == 1) out_rng_state = seed * 1103515245 + 12345;
    handshake = 1'b0;

    // reset windows
    // Edges count from the first one that samples rst_n low, on through the release: transfers may
    // complete at edges 1 to 4, the handshake outputs are low from edge 5, done and error from edge 6,
    // and all stay low up to the fourth edge that samples rst_n high.
    if (!rst_n && reset_edges == 0) resets_seen++;
    if (!rst_n || reset_edges > 0) reset_edges++;
    if (!rst_n) release_edges = 0;
    else if (reset_edges > 0) release_edges++;
    handshake_low = reset_edges >= 5;
    status_low = reset_edges >= 6;
    if (handshake_low) handshake_known = 1'b1;
    if (status_low) status_known = 1'b1;

    // control outputs known once the main reset has acted
    if (handshake_known && $isunknown(s_axis_tready)) fail($sformatf("s_axis_tready is %b", s_axis_tready));
    if (handshake_known && $isunknown(m_axis_tvalid)) fail($sformatf("m_axis_tvalid is %b", m_axis_tvalid));
    if (handshake_known && m_axis_tvalid === 1'b1 && $isunknown(m_axis_tlast))
      fail($sformatf("m_axis_tlast is %b while m_axis_tvalid is high", m_axis_tlast));
    if (status_known && $isunknown(done)) fail($sformatf("done is %b", done));
    if (status_known && $isunknown(error)) fail($sformatf("error is %b", error));

    if (handshake_low && s_axis_tready !== 1'b0)
      fail($sformatf("s_axis_tready is %b at edge %0d of %s (rst_n %b)", s_axis_tready, reset_edges,
                     reset_name(), rst_n));
    if (handshake_low && m_axis_tvalid !== 1'b0)
      fail($sformatf("m_axis_tvalid is %b at edge %0d of %s (rst_n %b)", m_axis_tvalid, reset_edges,
                     reset_name(), rst_n));
    if (status_low && (done !== 1'b0 || error !== 1'b0))
      fail($sformatf("done %b, error %b at edge %0d of %s (rst_n %b)", done, error, reset_edges, reset_name(), rst_n));

    if (power_on) begin
      // nothing is judged before the power-on reset has acted
    end else begin
      if (handshake_low) begin
        // The cut layer and an aborted layer before it that has not given done yet give no more beats.
        for (int l = end_next; l < reset_layer; l++)
          if (!layer_mandatory[l] && done_cycle[l] < 0) reset_hit[l] = 1'b1;
        while (pointer < out_count && out_optional(pointer) && out_layer(pointer) <= reset_layer) close_region();
        previous_valid = 1'b0;
      end else begin
        // stream protocol
        if (previous_valid && !previous_ready
            && (m_axis_tvalid !== 1'b1 || m_axis_tdata !== previous_data || m_axis_tlast !== previous_last))
          fail("m_axis_tvalid fell or the beat changed before m_axis_tready");

        // no beat of a later layer on offer before an aborted layer's done
        if (m_axis_tvalid === 1'b1) begin
          int offered;
          offered = offered_layer(m_axis_tdata, m_axis_tlast);
          for (int l = next_end(); l < offered && l < layer_count; l++) begin
            if (!layer_mandatory[l] && abort_beat[l] >= 0 && !layer_ended[l] && !reset_cut[l]) begin
              fail($sformatf("layer %0d offers an output beat before aborted layer %0d has given done", offered, l));
              break;
            end
          end
        end

        // output beats
        if (m_axis_tvalid && m_axis_tready) begin
          handshake = 1'b1;
          take_beat(m_axis_tdata, m_axis_tlast);
        end
      end

      // beats transferred behind the held packet before its layer's done
      if (taken_beat >= 0 && held_packet >= 0) begin
        if (taken_beat == held_packet) begin
          held_edge = cycle - 1;
          held_output_wait = valid_wait;
        end else if (taken_beat > held_packet && done_cycle[held_layer] < 0) begin
          held_beats++;
          if (held_beats > HELD_BEATS)
            fail($sformatf("%0d input beats transferred behind the %s configuration packet (input beat %0d, edge 0) before layer %0d gave done, the last at edge %0d, at most %0d",
                           held_beats, held_role, held_packet, held_layer, cycle - 1 - held_edge, HELD_BEATS));
        end
      end

      // error events of the beat taken at the previous edge
      if (taken_beat >= 0) begin
        for (int slot = 0; slot < 2; slot++) begin
          error_event_t item;
          if (event_kind(taken_beat, slot) == 0) continue;
          item.beat = taken_beat;
          item.kind = event_kind(taken_beat, slot);
          item.taken = cycle - 1;
          // an abort follows the rule of its own section, and a beat behind a held token is judged late
          item.deadline = item.kind == EVENT_ABORT || event_may_wait(taken_beat) ? -1 : item.taken + ERROR_EDGES;
          item.earliest = 0;
          item.layer = -1;
          item.behind = held_packet >= 0 && taken_beat > held_packet && done_cycle[held_layer] < 0
              && item.kind != EVENT_ABORT;
          if (item.behind) begin
            item.layer = held_layer;
            item.earliest = NEVER;
            item.deadline = -1;
          end
          if (item.kind == EVENT_ABORT) begin
            // its pulse may come only once the layer has given done
            item.layer = legal_before[taken_beat] - 1;
            item.earliest = 32'h7fffffff;
            abort_taken[item.layer] = item.taken;
          end
          if (item.deadline >= 0) events_bounded++;
          else events_waiting++;
          error_events.push_back(item);
        end
      end

      // done and error
      if (status_low) begin
        previous_done = 1'b0;
        done_pending = 1'b0;

        // an abort that reset cuts before its done gives none, and pending pulses are lost
        for (int l = end_next; l < reset_layer; l++) begin
          if (!layer_ended[l] && abort_taken[l] >= 0) begin
            layer_ended[l] = 1'b1;
            dones_lost++;
            $display("%s: abort of layer %0d lost before its done", reset_name(), l);
          end
        end
        foreach (error_events[i])
          $display("%s: error pulse lost for input beat %0d (%s)", reset_name(), error_events[i].beat,
                   event_name(error_events[i].kind));
        errors_lost += error_events.size();
        error_events.delete();
        abort_pending = 1'b0;
      end else begin
        if (trace && (done || error)) $display("trace cycle %0d: done %b error %b", cycle, done, error);

        // An input beat taken at edges 1 to 4 of a reset can complete up to two events (a partial token
        // and the kind-0 beat that discards it). Their pulses may show before the main reset clears
        // them, so they are not counted. A pending event that may pulse takes the pulse first.
        if (error && reset_edges > 0 && window_allowance > 0 && !event_may_pulse()) begin
          window_allowance--;
          window_errors++;
        end else if (error) begin
          errors_seen++;
          errors_since_beat++;
          match_error_pulse();
        end

        // a pulse in the cycle of an abort's done is not one of those still due
        if (done) begin
          if (previous_done) fail("done high for more than one cycle");
          take_done();
        end else if (done_pending && cycle - done_due > 4) begin
          fail($sformatf("no done within 4 cycles of layer %0d's last beat", done_layer));
        end
        if (reset_edges == 0) check_error_deadlines();
        previous_done = done;
      end
      if (reset_edges > 0 && !handshake_low && s_axis_tvalid && s_axis_tready) begin
        window_allowance += 2;
        if (trace) $display("trace cycle %0d: input beat taken at edge %0d of %s", cycle, reset_edges, reset_name());
      end
    end

    previous_valid = m_axis_tvalid === 1'b1 && !handshake_low;
    previous_ready = m_axis_tready;
    previous_data = m_axis_tdata;
    previous_last = m_axis_tlast;
    if (m_axis_tvalid === 1'b1 && !m_axis_tready) valid_wait++;
    else valid_wait = 0;

    if (handshake || (s_axis_tvalid && s_axis_tready) || done || error || !rst_n) quiet_all = 0;
    else quiet_all++;
    if (quiet_all > WATCHDOG_CYCLES)
      fail($sformatf("watchdog: nothing moved for %0d cycles (input beat %0d, output entry %0d of %0d, %0d done)",
                     WATCHDOG_CYCLES, drive_index, pointer, out_count, dones_seen));

    m_axis_tready <= next_ready();

    published_ptr <= pointer;
    published_dones <= dones_seen + dones_lost;
    published_cut_beats <= watched_layer >= 0 ? beats_taken[watched_layer] : 0;
    published_valid_wait <= valid_wait;

    // first input transfer after a reset, offered from the cycle in which rst_n rises
    if (first_take_watch) begin
      first_take_edge++;
      if (s_axis_tvalid && s_axis_tready) begin
        first_take_watch = 1'b0;
        first_takes++;
        if (first_take_edge > first_take_latest) first_take_latest = first_take_edge;
      end else if (first_take_edge >= FIRST_TAKE_EDGE) begin
        fail($sformatf("input beat %0d not taken by edge %0d after the release of %s (s_axis_tvalid %b, s_axis_tready %b)",
                       drive_index, FIRST_TAKE_EDGE, first_take_reset, s_axis_tvalid, s_axis_tready));
      end
    end

    if (release_edges == 4) begin
      first_take_reset = reset_name();
      reset_edges = 0;
      release_edges = 0;
      window_allowance = 0;
      power_on = 1'b0;
      first_take_watch = 1'b1;
      first_take_edge = 4;
    end

    // end of run
    if (!finishing && driver_finished && pointer >= mandatory_end[LAYERS] && !done_pending
        && dones_seen + dones_lost >= int'(expected_events[1])) begin
      finishing = 1'b1;
      finish_timer = 0;
    end
    if (finishing) begin
      finish_timer++;
      if (finish_timer == final_idle_cycles) begin
        final_checks();
        report_figures();
        $display("run %s: %0d output beats checked (%0d expected, %0d optional skipped), %0d error and %0d done pulses, %0d cycles",
                 test_name, beats_checked, out_count, out_count - beats_checked, errors_seen, dones_seen, cycle);
        if (resets_seen > 0)
          $display("run %s: %0d resets after power-on, %0d error pulses from beats taken as they began", test_name,
                   resets_seen, window_errors);
        if (aborts_ended + dones_lost > 0) begin
          $display("run %s: %0d aborts gave done, %0d to %0d edges after the aborted layer's last beat", test_name,
                   aborts_ended, abort_gap_min, abort_gap_max);
          $display("run %s: abort error pulses at most %0d edges after done, with up to %0d other pulses due", test_name,
                   abort_pulse_max, abort_queue_max);
          $display("run %s: %0d done and %0d error pulses lost to reset", test_name, dones_lost, errors_lost);
        end
        $display("run %s: first input transfer after %0d releases of reset at edge %0d at the latest (bound %0d)",
                 test_name, first_takes, first_take_latest, FIRST_TAKE_EDGE);
        if (events_bounded + events_waiting > 0)
          $display("run %s: %0d error events, %0d bounded with the latest pulse %0d edges after its beat (bound %0d), %0d behind a held token or an abort",
                   test_name, events_bounded + events_waiting, events_bounded, error_latency_max, ERROR_EDGES,
                   events_waiting);
        if (held_packet >= 0)
          $display("run %s: %0d input beats transferred behind the %s configuration packet before layer %0d gave done at edge %0d (bound %0d), %0d of their error pulses after done, the latest at edge %0d of done",
                   test_name, held_beats, held_role, held_layer, done_cycle[held_layer] - held_edge, HELD_BEATS,
                   behind_pulses, behind_pulse_max);
        if (held_aborts)
          $display("run %s: the aborting packet came after an output beat had waited %0d cycles on m_axis_tready",
                   test_name, held_output_wait);
        if (next_test != "") begin
          start_next_test();
        end else begin
          $display("BENCH PASS");
          $finish;
        end
      end
    end
  end

  // figures
  function automatic int rows_cycles(int first_entry, int last_entry, int rows);
    return (beat_cycle[last_entry] - beat_cycle[first_entry] + rows - 1) / rows;
  endfunction

  task automatic check_rate(input string name, input int value, input int limit);
    $display("FIGURE %s %0d", name, value);
    if (value > limit) fail($sformatf("%s is %0d cycles, limit %0d", name, value, limit));
  endtask

  // Each tile's last output token is its last row's result, so tile t's rows take the cycles between
  // the last output beats of tiles t-1 and t.
  task automatic check_tile_rows();
    logic [255:0] word;
    int frames;
    int patches;
    int tiles;
    int entry;
    int previous_end;
    int rows;
    int span;
    int worst;
    word = in_beats[0][255:0];
    frames = int'(word[11:8]);
    patches = int'(word[24:16]);
    tiles = (patches + TILE_PATCHES - 1) / TILE_PATCHES;
    if (!is_config(0) || !word[0] || frames != 2 || tiles < 3)
      fail($sformatf("case %s: the layer is not temporal with 2 frames and 3 tiles or more", case_name));
    entry = -1;
    worst = 0;
    for (int t = 0; t < tiles; t++) begin
      rows = frames * (patches - TILE_PATCHES * t < TILE_PATCHES ? patches - TILE_PATCHES * t : TILE_PATCHES);
      previous_end = entry;
      entry += 2 * rows;
      if (t == 0) continue;
      span = beat_cycle[entry] - beat_cycle[previous_end];
      if ((span + rows - 1) / rows > worst) worst = (span + rows - 1) / rows;
      if (span > rows * ROW_CYCLES)
        fail($sformatf("tile %0d: its %0d rows ended %0d cycles after tile %0d's last output token, limit %0d (%0d cycles a row)",
                       t, rows, span, t - 1, rows * ROW_CYCLES, ROW_CYCLES));
    end
    if (entry != out_count - 1) fail($sformatf("case %s: %0d output beats for %0d tiles", case_name, out_count, tiles));
    $display("FIGURE tile_row_cycles %0d", worst);
    check_rate("tile_boundary_row_cycles", rows_cycles(0, entry - 1, frames * patches - 1), ROW_CYCLES);
  endtask

  task automatic report_figures();
    case (test_name)
      "workload": begin
        real idle_start;
        check_rate("row_cycles", rows_cycles(0, 390, 195), 832);
        check_rate("row_cycles_frame1", rows_cycles(392, 782, 195), 832);
        idle_start = done_time_seen[0] + 200.0 * period_ns;
        $display("FIGURE load_start_ns %0d", int'(beat_time[0]));
        $display("FIGURE load_end_ns %0d", int'(beat_time[390]));
        $display("FIGURE idle_start_ns %0d", int'(idle_start));
        $display("FIGURE idle_end_ns %0d", int'(idle_start + 2000.0 * period_ns));
      end
      "temporal": check_rate("temporal_row_cycles", rows_cycles(256, 512, 128), 64);
      "tile_boundary": check_tile_rows();
      "short_rows": begin
        check_rate("short_row_cycles", rows_cycles(0, 30, 15), 64);
        check_rate("short_row_cycles_frame1", rows_cycles(32, 62, 15), 64);
        check_rate("short_temporal_row_cycles", rows_cycles(64, 320, 128), 64);
      end
      default: ;
    endcase
  endtask

endmodule
