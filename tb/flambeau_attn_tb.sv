`timescale 1ns / 1ps

module flambeau_attn_tb;

  localparam int IN_DEPTH = 8192;
  localparam int OUT_DEPTH = 4096;
  localparam int LAYERS = 256;
  localparam int POINTS = 16;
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

  typedef enum int {
    DRIVE_IDLE,
    DRIVE_PAUSE,
    DRIVE_GAP,
    DRIVE_OFFER,
    DRIVE_WITHHOLD,
    DRIVE_RESET,
    DRIVE_FINISHED
  } drive_state_t;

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
  int done_before [LAYERS + 1];

  // shared between processes, written with nonblocking assignments
  bit reset_cut [LAYERS];
  int published_ptr = 0;
  int published_dones = 0;
  int published_cut_beats = 0;
  int published_valid_wait = 0;
  int watched_layer = -1;
  bit driver_finished = 1'b0;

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

  task automatic load_case();
    string base;
    int handle;
    base = {"tests/cases/", case_name};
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
  endtask

  task automatic derive_tables();
    int legal;
    int last_kind0;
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
    done_before[0] = 0;
    for (int l = 0; l < LAYERS; l++) begin
      mandatory_end[l + 1] = layer_mandatory[l] ? layer_last[l] + 1 : mandatory_end[l];
      done_before[l + 1] = done_before[l] + (layer_mandatory[l] ? 1 : 0);
    end
    for (int l = 0; l < LAYERS; l++) begin
      if (policy_kind[l] >= 0 && layer_first[l] < 0)
        fail($sformatf("run sets an output policy for layer %0d, which has no output in case %s", l, case_name));
    end
    if (done_before[LAYERS] != int'(expected_events[1]))
      fail($sformatf("case %s: %0d complete layers but %0d done pulses expected", case_name,
                     done_before[LAYERS], expected_events[1]));
  endtask

  // setup and clock
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.889;
    trace = $test$plusargs("trace");
    high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    low_ns = period_ns - high_ns;
    skew_ns = $floor(period_ns * 250.0 + 0.5) / 1000.0;
    configure_run();
    load_case();
    derive_tables();
    $display("run %s: case %s, %0d input beats, %0d output beats, %0d errors and %0d done expected, period %.3f ns",
             test_name, case_name, in_count, out_count, expected_events[0], expected_events[1], period_ns);
    setup_done = 1'b1;
    forever begin
      #(low_ns) core_clk = 1'b1;
      #(high_ns) core_clk = 1'b0;
    end
  end

  // input driver
  drive_state_t drive_state = DRIVE_IDLE;
  int drive_index = 0;
  int drive_timer = 0;
  int drive_pauses = 0;
  int reset_step = 0;
  int reset_length = RESET_CYCLES;
  int segment = -1;
  int segment_beats = 0;
  int trigger_timer = 0;
  int reset_target = 0;
  bit reset_valid = 1'b0;
  int withhold_cycles = 0;
  int offer_edges = 0;
  bit wake_watch = 1'b0;
  int startup = 0;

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
              && published_dones >= done_before[legal_before[drive_index]]) begin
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
  int pointer = 0;
  int errors_seen = 0;
  int beats_checked = 0;
  int dones_seen = 0;
  int errors_since_beat = 0;
  int previous_layer = -1;
  bit abort_pending = 1'b0;
  bit done_pending = 1'b0;
  int done_due = 0;
  bit previous_valid = 1'b0;
  bit previous_ready = 1'b0;
  logic [255:0] previous_data;
  logic previous_last;
  bit previous_done = 1'b0;
  int reset_edges = 0;
  int release_edges = 0;
  int resets_seen = -1;
  bit power_on = 1'b1;
  bit handshake_known = 1'b0;
  bit status_known = 1'b0;
  int window_allowance = 0;
  int window_errors = 0;
  int quiet_all = 0;
  int ready_layer = -1;
  int ready_phase = 0;
  int ready_timer = 0;
  int valid_wait = 0;
  bit finishing = 1'b0;
  int finish_timer = 0;

  function automatic string reset_name();
    return power_on ? "the power-on reset" : $sformatf("reset %0d", resets_seen - 1);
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
    if (!reset_cut[l] && beats_taken[l] % 2 != 0)
      fail($sformatf("aborted layer %0d stopped after %0d beats, inside a token", l, beats_taken[l]));
    if (!reset_cut[l]) abort_pending = 1'b1;
    pointer = layer_last[l] + 1;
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
      beat_cycle[pointer] = cycle;
      beat_time[pointer] = $realtime;
      if (trace) $display("trace cycle %0d: output entry %0d, layer %0d beat %0d, reset edge %0d", cycle, pointer, l,
                          pointer - layer_first[l], reset_edges);
      beats_taken[l]++;
      beats_checked++;
      errors_since_beat = 0;
      previous_layer = l;
      if (!out_optional(pointer) && pointer == layer_last[l]) begin
        done_pending = 1'b1;
        done_due = cycle;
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
    while (pointer < out_count) begin
      if (!out_optional(pointer)) begin
        fail($sformatf("output beat %0d (layer %0d) never arrived", pointer, out_layer(pointer)));
        return;
      end
      close_region();
    end
    if (errors_seen != int'(expected_events[0]))
      fail($sformatf("%0d error pulses, %0d expected", errors_seen, expected_events[0]));
    if (dones_seen != int'(expected_events[1]))
      fail($sformatf("%0d done pulses, %0d expected", dones_seen, expected_events[1]));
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
        // a cut layer gives no more beats
        while (pointer < out_count && out_optional(pointer) && reset_cut[out_layer(pointer)]) close_region();
        previous_valid = 1'b0;
      end else begin
        // stream protocol
        if (previous_valid && !previous_ready
            && (m_axis_tvalid !== 1'b1 || m_axis_tdata !== previous_data || m_axis_tlast !== previous_last))
          fail("m_axis_tvalid fell or the beat changed before m_axis_tready");

        // output beats
        if (m_axis_tvalid && m_axis_tready) begin
          handshake = 1'b1;
          take_beat(m_axis_tdata, m_axis_tlast);
        end
      end

      // done and error
      if (status_low) begin
        previous_done = 1'b0;
        done_pending = 1'b0;
      end else begin
        if (done) begin
          if (previous_done) fail("done high for more than one cycle");
          if (!done_pending) fail("done without a finished layer");
          if (cycle - done_due < 1 || cycle - done_due > 4)
            fail($sformatf("done %0d cycles after the layer's last beat", cycle - done_due));
          done_pending = 1'b0;
          dones_seen++;
          done_time_seen.push_back($realtime);
        end else if (done_pending && cycle - done_due > 4) begin
          fail($sformatf("no done within 4 cycles of layer %0d's last beat", previous_layer));
        end
        if (trace && (done || error)) $display("trace cycle %0d: done %b error %b", cycle, done, error);

        // An input beat taken at edges 1 to 4 of a reset can complete up to two events (a partial token
        // and the kind-0 beat that discards it). Their pulses may show before the main reset clears
        // them, so they are not counted.
        if (error && reset_edges > 0 && window_allowance > 0) begin
          window_allowance--;
          window_errors++;
        end else if (error) begin
          errors_seen++;
          errors_since_beat++;
        end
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
    published_dones <= dones_seen;
    published_cut_beats <= watched_layer >= 0 ? beats_taken[watched_layer] : 0;
    published_valid_wait <= valid_wait;

    if (release_edges == 4) begin
      reset_edges = 0;
      release_edges = 0;
      window_allowance = 0;
      power_on = 1'b0;
    end

    // end of run
    if (!finishing && driver_finished && pointer >= mandatory_end[LAYERS] && !done_pending
        && dones_seen >= int'(expected_events[1])) begin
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
        $display("BENCH PASS");
        $finish;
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
      "short_rows": begin
        check_rate("short_row_cycles", rows_cycles(0, 30, 15), 64);
        check_rate("short_row_cycles_frame1", rows_cycles(32, 62, 15), 64);
        check_rate("short_temporal_row_cycles", rows_cycles(64, 320, 128), 64);
      end
      default: ;
    endcase
  endtask

endmodule
