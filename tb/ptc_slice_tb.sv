`default_nettype none

module ptc_slice_tb;

  localparam int P = 8;
  localparam int TILE_CYCLES = 64 / P;
  localparam int LATENCY_LIMIT = 20;
  localparam int CLEAR_CYCLES = 256;
  localparam int MAX_LINES = 8192;
  localparam int QUIET_LIMIT = 3000;
  localparam int WARMUP_TILES = 8;
  localparam int BUSY_GRACE = 1;
  localparam int RISE_GRACE = 2;
  localparam int SLOT_FRAMES = 32;
  localparam int GAP_SEEDS = 4;
  localparam int MAX_TILE_GAP = 7;

  // clock
  real period_ns = 0.943;
  real high_ns = 0.471;
  logic clk_core = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #(period_ns - high_ns) clk_core = 1'b1;
      #(high_ns) clk_core = 1'b0;
    end
  end

  // design
  logic rst_n = 1'b0;
  logic cfg_enable = 1'b0;
  logic in_valid = 1'b0;
  logic [511:0] in_data = '0;
  logic [19:0] in_tile = '0;
  logic in_frame = 1'b0;
  logic in_eof = 1'b0;
  logic out_ready = 1'b0;
  logic scan_en = 1'b0;
  logic [3:0] scan_in = '0;
  wire in_ready;
  wire out_valid;
  wire [511:0] out_data;
  wire [1:0] out_kind;
  wire [19:0] out_index;
  wire out_frame;
  wire [1:0] out_beats;
  wire out_half;
  wire out_last;
  wire sts_idle;
  wire [3:0] scan_out;

  ptc_slice dut (
    .clk_core   (clk_core),
    .rst_n      (rst_n),
    .cfg_enable (cfg_enable),
    .in_valid   (in_valid),
    .in_ready   (in_ready),
    .in_data    (in_data),
    .in_tile    (in_tile),
    .in_frame   (in_frame),
    .in_eof     (in_eof),
    .out_valid  (out_valid),
    .out_ready  (out_ready),
    .out_data   (out_data),
    .out_kind   (out_kind),
    .out_index  (out_index),
    .out_frame  (out_frame),
    .out_beats  (out_beats),
    .out_half   (out_half),
    .out_last   (out_last),
    .sts_idle   (sts_idle),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // vectors
  logic [31:0] counts [0:1];
  logic [543:0] input_lines [0:MAX_LINES-1];
  logic [543:0] output_lines [0:MAX_LINES-1];
  logic [543:0] tile_expected [0:MAX_LINES-1];
  logic [543:0] header_expected [0:MAX_LINES-1];
  logic [543:0] marker_expected [0:MAX_LINES-1];
  int header_tile_bound [0:MAX_LINES-1];
  int header_first_beat [0:MAX_LINES-1];
  int marker_tile_bound [0:MAX_LINES-1];
  int marker_header_bound [0:MAX_LINES-1];
  int input_total = 0;
  int output_total = 0;
  int tile_total = 0;
  int header_total = 0;
  int marker_total = 0;
  int tiles_expected = 0;
  int raw_tiles_expected = 0;
  int first_frame_tiles = 0;
  bit ends_with_marker = 1'b0;

  // run settings, changed by the test program between clock edges
  string test_name = "";
  int unsigned seed = 1;
  int unsigned random_state = 32'h1234_5678;
  int feed_limit = 0;
  bit offer_in_reset = 1'b0;
  bit input_gaps = 1'b0;
  int marker_gap = 0;
  int tile_gap = 0;
  int unsigned gap_seed = 1;
  int ready_mode = 0;
  bit check_latency = 1'b0;

  // bench state
  longint cycle = 0;
  longint last_progress = 0;
  bit reset_acted = 1'b0;
  bit reset_before = 1'b0;
  longint since_release = 0;
  bit enabled_since_release = 1'b0;
  int in_position = 0;
  int gap_left = 0;
  bit marker_held = 1'b0;
  bit tile_gap_held = 1'b0;
  bit tile_first [0:MAX_LINES-1];
  int ready_left = 0;
  int ready_style = 0;
  int accepted_since_reset = 0;
  int tile_beats_in = 0;
  int markers_in = 0;
  int tile_position = 0;
  int header_position = 0;
  int marker_position = 0;
  int tiles_out = 0;
  bit burst_open = 1'b0;
  int busy_cycles = 0;
  int worst_latency = 0;
  int at_limit = 0;
  longint accept_cycles [$];
  longint burst_starts [$];
  logic next_valid = 1'b0;
  logic [511:0] next_data = '0;
  logic [19:0] next_tile = '0;
  logic next_frame = 1'b0;
  logic next_eof = 1'b0;
  logic next_ready = 1'b0;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // the first failure ends the run, and later ones in the same time step stay silent
  bit failed = 1'b0;

  function automatic void fail(input string message);
    if (!failed) begin
      $display("ERROR cycle %0d (%0t): %s", cycle, $time, message);
      $display("BENCH FAIL");
    end
    failed = 1'b1;
    $finish;
  endfunction

  function automatic logic [543:0] observed_line();
    return {5'd0, out_beats, out_half, out_last, out_frame, out_kind, out_index, out_data};
  endfunction

  function automatic string describe(input logic [543:0] line);
    return $sformatf("kind %0d index %05x frame %0d last %0d half %0d beats %0d",
                     line[533:532], line[531:512], line[534], line[535], line[536], line[538:537]);
  endfunction

  task automatic compare(input string what, input int position, input logic [543:0] expected);
    logic [543:0] observed;
    observed = observed_line();
    if (observed !== expected && !failed) begin
      $display("ERROR cycle %0d (%0t): %s %0d differs", cycle, $time, what, position);
      $display("  expected %s", describe(expected));
      $display("  observed %s", describe(observed));
      for (int w = 0; w < 2; w++) begin
        if (observed[256*w +: 256] !== expected[256*w +: 256]) begin
          $display("  word %0d expected %064x", w, expected[256*w +: 256]);
          $display("  word %0d observed %064x", w, observed[256*w +: 256]);
        end
      end
      fail("mismatch");
    end
  endtask

  // case loading
  function automatic void find_tile_starts();
    int beats;
    beats = 0;
    for (int i = 0; i < input_total; i++) begin
      tile_first[i] = !input_lines[i][533] && beats % 4 == 0;
      if (!input_lines[i][533])
        beats++;
    end
  endfunction

  task automatic load_case(input string name);
    int last_tile_end [int];
    int first_tile_beat [int];
    int key;
    logic [543:0] line;

    counts[0] = 0;
    counts[1] = 0;
    $readmemh({"tests/cases/", name, ".count.hex"}, counts);
    input_total = counts[0];
    output_total = counts[1];
    if (input_total == 0 || output_total == 0)
      fail({"no vectors for case ", name});
    if (input_total > MAX_LINES || output_total > MAX_LINES)
      fail({"case too long for the bench: ", name});
    $readmemh({"tests/cases/", name, ".slice_in.hex"}, input_lines);
    $readmemh({"tests/cases/", name, ".slice_out.hex"}, output_lines);
    ends_with_marker = input_lines[input_total-1][533];
    find_tile_starts();

    tile_total = 0;
    header_total = 0;
    marker_total = 0;
    tiles_expected = 0;
    raw_tiles_expected = 0;
    first_frame_tiles = 0;
    for (int i = 0; i < output_total; i++) begin
      line = output_lines[i];
      case (line[533:532])
        2'd0: begin
          key = {line[534], line[531:518]};
          if (!first_tile_beat.exists(key))
            first_tile_beat[key] = tile_total;
          tile_expected[tile_total] = line;
          tile_total++;
          last_tile_end[key] = tile_total;
          if (line[535]) begin
            tiles_expected++;
            if (line[538:537] == 2'd3 && !line[536])
              raw_tiles_expected++;
          end
        end
        2'd1: begin
          key = {line[534], line[525:512]};
          header_expected[header_total] = line;
          header_tile_bound[header_total] = last_tile_end.exists(key) ? last_tile_end[key] : 0;
          header_first_beat[header_total] = first_tile_beat.exists(key) ? first_tile_beat[key] : 0;
          first_tile_beat.delete(key);
          header_total++;
        end
        2'd2: begin
          if (marker_total == 0)
            first_frame_tiles = tiles_expected;
          marker_expected[marker_total] = line;
          marker_tile_bound[marker_total] = tile_total;
          marker_header_bound[marker_total] = header_total;
          marker_total++;
        end
        default: fail($sformatf("bad kind in expected line %0d", i));
      endcase
    end
    $display("case %s: %0d input transfers, %0d tiles (%0d raw), %0d tile beats, %0d header lines, %0d markers",
             name, input_total, tiles_expected, raw_tiles_expected, tile_total, header_total, marker_total);
  endtask

  // cycle checks
  task automatic check_outputs_zero(input string when);
    if (in_ready !== 1'b0 || out_valid !== 1'b0 || out_data !== '0 || out_kind !== '0 || out_index !== '0
        || out_frame !== 1'b0 || out_beats !== '0 || out_half !== 1'b0 || out_last !== 1'b0 || sts_idle !== 1'b0)
      fail({"outputs not zero ", when});
  endtask

  task automatic check_known();
    if ($isunknown({in_ready, out_valid, out_data, out_kind, out_index, out_frame, out_beats, out_half, out_last, sts_idle}))
      fail("unknown value on an output after reset");
  endtask

  task automatic check_ports();
    if (!cfg_enable && in_ready)
      fail("in_ready high while cfg_enable is low");
    if (since_release <= CLEAR_CYCLES && in_ready)
      fail($sformatf("in_ready high %0d cycles after reset, during the header clear", since_release));
    if (since_release <= CLEAR_CYCLES && sts_idle)
      fail("sts_idle high during the header clear");
    if (since_release == CLEAR_CYCLES + RISE_GRACE && enabled_since_release && !in_ready)
      fail($sformatf("in_ready still low %0d cycles after reset", since_release));
    if (!out_valid && out_data != '0)
      fail("out_data not zero while out_valid is low");
  endtask

  task automatic take_input();
    if (in_valid && in_ready) begin
      if (in_eof) begin
        markers_in++;
      end else begin
        tile_beats_in++;
        if (tile_beats_in % 4 == 0)
          accept_cycles.push_back(cycle);
      end
      accepted_since_reset++;
      in_position++;
      last_progress = cycle;
    end
  endtask

  task automatic take_tile_beat();
    int latency;
    if (tile_position >= tile_total)
      fail("tile beat beyond the expected ones");
    compare("tile beat", tile_position, tile_expected[tile_position]);
    if (!burst_open)
      burst_starts.push_back(cycle);
    tile_position++;
    if (out_last) begin
      if (accept_cycles.size() == 0)
        fail("tile leaves before its last beat was accepted");
      latency = int'(cycle - accept_cycles.pop_front());
      if (latency > worst_latency)
        worst_latency = latency;
      if (latency == LATENCY_LIMIT)
        at_limit++;
      if (check_latency && latency > LATENCY_LIMIT)
        fail($sformatf("tile %05x latency %0d cycles, limit %0d", out_index, latency, LATENCY_LIMIT));
      tiles_out++;
      burst_open = 1'b0;
    end else begin
      burst_open = 1'b1;
    end
  endtask

  task automatic take_header();
    if (header_position >= header_total)
      fail("header line beyond the expected ones");
    compare("header line", header_position, header_expected[header_position]);
    if (tile_position < header_tile_bound[header_position])
      fail($sformatf("header line %04x leaves ahead of the tile bursts it covers", out_index));
    header_position++;
  endtask

  task automatic take_marker();
    if (marker_position >= marker_total)
      fail("marker beyond the expected ones");
    compare("marker", marker_position, marker_expected[marker_position]);
    if (tile_position < marker_tile_bound[marker_position])
      fail("marker leaves ahead of a tile burst of its frame");
    if (header_position < marker_header_bound[marker_position])
      fail("marker leaves ahead of a header line of its frame");
    marker_position++;
  endtask

  task automatic take_output();
    if (out_valid) begin
      if (accepted_since_reset == 0)
        fail("out_valid high before any input since reset");
      if (out_kind == 2'd0 && out_half && out_last && out_data[511:256] != '0)
        fail("upper half not zero on a half beat");
      if (out_kind == 2'd1 && out_data[511:256] != '0)
        fail("upper half not zero on a header line");
      if (burst_open && out_kind != 2'd0)
        fail("tile burst interrupted by another kind");
      if (out_ready) begin
        last_progress = cycle;
        case (out_kind)
          2'd0: take_tile_beat();
          2'd1: take_header();
          2'd2: take_marker();
          default: fail("out_kind 3");
        endcase
      end
    end else if (burst_open) begin
      fail("out_valid dropped inside a tile burst");
    end
  endtask

  // sts_idle may trail the state by a cycle, so it is judged only once the bench has seen work for two cycles
  task automatic check_idle();
    bit busy;
    busy = tile_beats_in > 4 * tiles_out || markers_in > marker_position
           || (header_position < header_total && tile_position > header_first_beat[header_position]);
    busy_cycles = busy ? busy_cycles + 1 : 0;
    if (busy_cycles > BUSY_GRACE && sts_idle)
      fail("sts_idle high while work is in flight");
  endtask

  task automatic clear_tracking();
    in_position = 0;
    gap_left = 0;
    marker_held = 1'b0;
    tile_gap_held = 1'b0;
    accepted_since_reset = 0;
    tile_beats_in = 0;
    markers_in = 0;
    tile_position = 0;
    header_position = 0;
    marker_position = 0;
    tiles_out = 0;
    burst_open = 1'b0;
    busy_cycles = 0;
    accept_cycles.delete();
    burst_starts.delete();
  endtask

  // stimulus
  task automatic present(input int position);
    logic [543:0] line;
    line = input_lines[position];
    next_valid = 1'b1;
    next_data = line[511:0];
    next_tile = line[531:512];
    next_frame = line[532];
    next_eof = line[533];
  endtask

  task automatic drive_input(input bit taken);
    int unsigned draw;
    if (taken && input_gaps) begin
      draw = next_random();
      if (draw % 64 == 0)
        gap_left = 20 + int'(next_random() % 60);
      else if (draw % 4 == 1)
        gap_left = 1 + int'(next_random() % 5);
    end
    if (in_valid && !taken) begin
      // an offered transfer stays until it is taken
    end else if (gap_left > 0) begin
      gap_left--;
      next_valid = 1'b0;
    end else if (in_position < feed_limit && in_position < input_total) begin
      if (marker_gap > 0 && !marker_held
          && (input_lines[in_position][533] || (in_position > 0 && input_lines[in_position-1][533]))) begin
        gap_left = marker_gap - 1;
        marker_held = 1'b1;
        next_valid = 1'b0;
      end else if (tile_gap > 0 && !tile_gap_held && tile_first[in_position]) begin
        gap_left = tile_gap - 1;
        tile_gap_held = 1'b1;
        next_valid = 1'b0;
      end else begin
        present(in_position);
        marker_held = 1'b0;
        tile_gap_held = 1'b0;
      end
    end else begin
      next_valid = 1'b0;
    end
  endtask

  task automatic drive_ready();
    case (ready_mode)
      0: next_ready = 1'b1;
      2: next_ready = 1'b0;
      default: begin
        if (ready_left == 0) begin
          ready_style = int'(next_random() % 4);
          ready_left = 1 + int'(next_random() % (ready_style == 3 ? 8 : 60));
          if (next_random() % 32 == 0) begin
            ready_style = 2;
            ready_left = 200 + int'(next_random() % 200);
          end
        end
        ready_left--;
        case (ready_style)
          0: next_ready = 1'b1;
          1: next_ready = next_random() % 2 == 0;
          2: next_ready = 1'b0;
          default: next_ready = next_random() % 4 != 0;
        endcase
      end
    endcase
  endtask

  // inputs change at the falling edge, well away from the edge at which the design samples them
  always @(negedge clk_core) begin
    in_valid = next_valid;
    in_data = next_data;
    in_tile = next_tile;
    in_frame = next_frame;
    in_eof = next_eof;
    out_ready = next_ready;
  end

  always @(posedge clk_core) begin
    bit taken;
    cycle++;
    if (!rst_n) begin
      if (reset_before)
        check_outputs_zero("in reset");
      reset_before = 1'b1;
      reset_acted = 1'b1;
      since_release = 0;
      enabled_since_release = 1'b1;
      last_progress = cycle;
      clear_tracking();
      if (offer_in_reset && feed_limit > 0)
        present(0);
      else
        next_valid = 1'b0;
      drive_ready();
    end else begin
      since_release++;
      enabled_since_release &= cfg_enable;
      taken = in_valid && in_ready;
      if (reset_before)
        check_outputs_zero("in the first cycle after reset");
      reset_before = 1'b0;
      if (reset_acted) begin
        check_known();
        check_ports();
        take_input();
        take_output();
        check_idle();
        if (cycle - last_progress > QUIET_LIMIT)
          fail($sformatf("watchdog: no transfer for %0d cycles", QUIET_LIMIT));
      end
      drive_input(taken);
      drive_ready();
    end
  end

  // port assertions
  out_held: assert property (@(posedge clk_core) disable iff (!rst_n)
      out_valid && !out_ready |=> out_valid && $stable({out_data, out_kind, out_index, out_frame, out_beats, out_half, out_last}))
    else fail("out_ beat changed or withdrawn while out_ready was low");

  always @(posedge clk_core) begin
    if (reset_before && !rst_n)
      in_ready_in_reset: assert (!in_ready)
        else fail("in_ready high in reset");
  end

  // test program steps, all taken at the falling edge
  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk_core);
  endtask

  task automatic apply_reset(input int length);
    @(negedge clk_core);
    rst_n = 1'b0;
    wait_cycles(length);
    rst_n = 1'b1;
  endtask

  task automatic wait_for_idle(input int limit, input string when);
    int waited;
    waited = 0;
    while (!sts_idle) begin
      if (waited >= limit)
        fail({"sts_idle not reached ", when});
      @(negedge clk_core);
      waited++;
    end
  endtask

  task automatic wait_for_input(input int position, input int limit);
    int waited;
    waited = 0;
    while (in_position < position) begin
      if (waited >= limit)
        fail($sformatf("input stuck at transfer %0d of %0d", in_position, position));
      @(negedge clk_core);
      waited++;
    end
  endtask

  task automatic wait_for_outputs(input int limit);
    int waited;
    waited = 0;
    while (tile_position < tile_total || header_position < header_total || marker_position < marker_total) begin
      if (waited >= limit)
        fail($sformatf("outputs stuck at %0d of %0d tile beats, %0d of %0d header lines, %0d of %0d markers",
                       tile_position, tile_total, header_position, header_total, marker_position, marker_total));
      @(negedge clk_core);
      waited++;
    end
  endtask

  // extra beats fail in the cycle checks, so the drain only has to wait
  task automatic drain();
    wait_cycles(40);
    if (ends_with_marker) begin
      wait_for_idle(40, "after the last marker");
      repeat (16) begin
        @(negedge clk_core);
        if (!sts_idle)
          fail("sts_idle fell with nothing in flight");
      end
    end
  endtask

  task automatic start_case(input string name);
    feed_limit = 0;
    load_case(name);
    cfg_enable = 1'b1;
    apply_reset(5);
    wait_for_idle(CLEAR_CYCLES + 8, "after reset");
  endtask

  function automatic real mean_interval();
    return mean_between(WARMUP_TILES, burst_starts.size() - 1);
  endfunction

  function automatic real mean_between(input int first, input int last);
    if (last <= first || last >= burst_starts.size())
      return 0.0;
    return real'(burst_starts[last] - burst_starts[first]) / real'(last - first);
  endfunction

  task automatic report_intervals(input string name);
    longint step;
    longint longest;
    int slow;
    int first_slow;
    longest = 0;
    slow = 0;
    first_slow = -1;
    for (int i = WARMUP_TILES + 1; i < burst_starts.size(); i++) begin
      step = burst_starts[i] - burst_starts[i-1];
      if (step > longest)
        longest = step;
      if (step > TILE_CYCLES) begin
        slow++;
        if (first_slow < 0)
          first_slow = i;
      end
    end
    $display("%s: longest interval %0d cycles, %0d tiles more than %0d cycles after the previous one", name, longest, slow, TILE_CYCLES);
    if (first_slow >= 0)
      $display("%s: first of them is tile %0d, burst at cycle %0d, previous at cycle %0d",
               name, first_slow, burst_starts[first_slow], burst_starts[first_slow-1]);
  endtask

  task automatic run_back_to_back(input string name, input bit workload, input bit rate_checked);
    real interval;
    longint start;
    check_latency = 1'b1;
    ready_mode = 0;
    start_case(name);
    start = cycle;
    feed_limit = input_total;
    wait_for_outputs(64 * input_total + 2000);
    drain();
    interval = mean_interval();
    $display("%s: %0d tiles in %0d cycles, interval %0.3f cycles, worst latency %0d cycles",
             name, tiles_out, cycle - start, interval, worst_latency);
    report_intervals(name);
    if (workload) begin
      $display("FIGURE pixels_per_cycle %0d", P);
      $display("FIGURE tile_interval_cycles %0.3f", interval);
      $display("FIGURE tile_latency_cycles %0d", worst_latency);
      $display("FIGURE cycles %0d", cycle - start);
    end
    if (rate_checked && interval > real'(TILE_CYCLES))
      fail($sformatf("tile interval %0.3f cycles, limit %0d", interval, TILE_CYCLES));
  endtask

  // every tile of a case sent alone as a frame of its own, with the header line and marker the slice must
  // then send; a tile whose header byte is overwritten before its write-back in the case is left out.
  // The tiles get new indices, since the coding of a tile does not depend on its index.
  logic [543:0] case_inputs [0:MAX_LINES-1];
  logic [543:0] case_beats [0:MAX_LINES-1];
  int single_first_input [0:MAX_LINES-1];
  int single_first_beat [0:MAX_LINES-1];
  int single_beats [0:MAX_LINES-1];
  int single_header [0:MAX_LINES-1];
  int single_total = 0;
  int case_tiles = 0;
  int frame_count = 0;

  task automatic collect_single_tiles();
    int tile_first_input [0:MAX_LINES-1];
    int tile_first_beat [0:MAX_LINES-1];
    int tile_beats [0:MAX_LINES-1];
    int tile_key [0:MAX_LINES-1];
    int tile_place [0:MAX_LINES-1];
    int tile_header [0:MAX_LINES-1];
    bit tile_settled [0:MAX_LINES-1];
    int members [$];
    int ordinal;
    int beat_number;
    int key;
    bit overwritten;
    logic [543:0] line;
    logic [19:0] tile;

    ordinal = 0;
    beat_number = 0;
    for (int i = 0; i < input_total; i++) begin
      case_inputs[i] = input_lines[i];
      if (!input_lines[i][533]) begin
        if (beat_number % 4 == 0) begin
          tile_first_input[ordinal] = i;
          ordinal++;
        end
        beat_number++;
      end
    end

    ordinal = 0;
    for (int i = 0; i < tile_total; i++) begin
      case_beats[i] = tile_expected[i];
      if (i == 0 || tile_expected[i-1][535]) begin
        tile_first_beat[ordinal] = i;
        tile_beats[ordinal] = tile_expected[i][538:537] + 1;
        tile = tile_expected[i][531:512];
        tile_key[ordinal] = {tile_expected[i][534], tile[19:6]};
        tile_place[ordinal] = tile[5:1];
        tile_header[ordinal] = -1;
        tile_settled[ordinal] = 1'b0;
        ordinal++;
      end
    end

    ordinal = 0;
    for (int i = 0; i < output_total; i++) begin
      line = output_lines[i];
      if (line[533:532] == 2'd0 && line[535]) begin
        ordinal++;
      end else if (line[533:532] == 2'd1) begin
        key = {line[534], line[525:512]};
        members.delete();
        for (int o = 0; o < ordinal; o++) begin
          if (!tile_settled[o] && tile_key[o] == key) begin
            tile_settled[o] = 1'b1;
            members.push_back(o);
          end
        end
        for (int m = 0; m < members.size(); m++) begin
          overwritten = 1'b0;
          for (int later = m + 1; later < members.size(); later++) begin
            if (tile_place[members[later]] == tile_place[members[m]])
              overwritten = 1'b1;
          end
          if (!overwritten)
            tile_header[members[m]] = int'(line[8*tile_place[members[m]] +: 8]);
        end
      end
    end

    single_total = 0;
    for (int o = 0; o < ordinal; o++) begin
      if (tile_header[o] >= 0) begin
        single_first_input[single_total] = tile_first_input[o];
        single_first_beat[single_total] = tile_first_beat[o];
        single_beats[single_total] = tile_beats[o];
        single_header[single_total] = tile_header[o];
        single_total++;
      end
    end
    case_tiles = ordinal;

    input_total = 0;
    tile_total = 0;
    header_total = 0;
    marker_total = 0;
    frame_count = 0;
    ends_with_marker = 1'b1;
  endtask

  task automatic add_single_tile_frame(input int source, input logic [19:0] tile);
    logic [543:0] line;
    bit frame;
    frame = frame_count[0];
    if (input_total + 5 > MAX_LINES || tile_total + single_beats[source] > MAX_LINES)
      fail("frames of one tile too long for the bench");

    for (int b = 0; b < 4; b++) begin
      line = case_inputs[single_first_input[source] + b];
      line[531:512] = tile;
      line[532] = frame;
      input_lines[input_total] = line;
      input_total++;
    end
    input_lines[input_total] = {10'd0, 1'b1, frame, 20'd0, 512'd0};
    input_total++;

    for (int b = 0; b < single_beats[source]; b++) begin
      line = case_beats[single_first_beat[source] + b];
      line[531:512] = tile;
      line[534] = frame;
      tile_expected[tile_total] = line;
      tile_total++;
    end
    header_expected[header_total] = {5'd0, 2'd0, 1'b0, 1'b1, frame, 2'd1, 6'd0, tile[19:6],
                                     512'(single_header[source]) << (8 * tile[5:1])};
    header_tile_bound[header_total] = tile_total;
    header_first_beat[header_total] = tile_total - single_beats[source];
    header_total++;
    marker_expected[marker_total] = {5'd0, 2'd0, 1'b0, 1'b1, frame, 2'd2, 20'd0, 512'd0};
    marker_tile_bound[marker_total] = tile_total;
    marker_header_bound[marker_total] = header_total;
    marker_total++;
    frame_count++;
  endtask

  // the frames walk through every line slot and header byte
  task automatic build_single_tile_frames();
    collect_single_tiles();
    for (int n = 0; n < single_total; n++)
      add_single_tile_frame(n, {14'((13 * n) % 32 + 32 * ((n / 32) * 157 % 512)), 5'((5 * n) % 32), 1'(n / 3)});
    $display("%0d of %0d tiles of the case sent as frames of one tile", single_total, case_tiles);
  endtask

  // back to back, a run of frames in each line slot in turn
  task automatic build_slot_frames();
    int slot;
    int i;
    collect_single_tiles();

    // one flat loop: verilator unrolled two nested loops of 32 into 1,024 inlined copies of the
    // frame builder, and the C++ compiler did not finish
    for (int n = 0; n < 32 * SLOT_FRAMES; n++) begin
      slot = n / SLOT_FRAMES;
      i = n % SLOT_FRAMES;
      add_single_tile_frame(n % single_total, {14'(slot + 32 * ((157 * i) % 512)), 5'((5 * n) % 32), 1'(n / 3)});
    end
    $display("%0d frames of one tile, %0d in each line slot, from %0d tiles of the case", frame_count, SLOT_FRAMES, single_total);
  endtask

  task automatic run_single_tile_frames();
    int waited;
    check_latency = 1'b1;
    ready_mode = 0;
    start_case("slice_mix");
    build_single_tile_frames();
    for (int n = 0; n < frame_count; n++) begin
      feed_limit = 5 * (n + 1);
      wait_for_input(feed_limit, 2000);
      waited = 0;
      while (marker_position <= n) begin
        if (waited >= 200)
          fail($sformatf("frame %0d of one tile not finished", n));
        @(negedge clk_core);
        waited++;
      end
      wait_for_idle(4, $sformatf("after frame %0d", n));
      repeat (int'(next_random() % 6)) begin
        @(negedge clk_core);
        if (!sts_idle)
          fail("sts_idle fell with nothing in flight");
      end
    end
    drain();
    $display("single tile frames: %0d tiles, worst latency %0d cycles", tiles_out, worst_latency);
  endtask

  task automatic run_slot_frames();
    real interval;
    check_latency = 1'b1;
    input_gaps = 1'b0;
    marker_gap = 0;
    ready_mode = 0;
    worst_latency = 0;
    start_case("slice_mix");
    build_slot_frames();
    feed_limit = input_total;
    wait_for_outputs(64 * input_total + 2000);
    drain();
    interval = mean_interval();
    $display("frames of one tile back to back: %0d tiles, interval %0.3f cycles, worst latency %0d cycles",
             tiles_out, interval, worst_latency);
    report_intervals("frames of one tile back to back");
    if (interval > real'(TILE_CYCLES))
      fail($sformatf("tile interval %0.3f cycles in frames of one tile, limit %0d", interval, TILE_CYCLES));
  endtask

  // the transfers before and after a marker are held back, so that the marker meets an idle slice
  task automatic run_gaps(input string name);
    check_latency = 1'b1;
    input_gaps = 1'b1;
    marker_gap = 200;
    ready_mode = 0;
    worst_latency = 0;
    at_limit = 0;
    start_case(name);
    feed_limit = input_total;
    wait_for_outputs(64 * input_total + 2000);
    drain();
    $display("%s with input gaps: %0d tiles, worst latency %0d cycles, %0d at the limit, seed %0d", name, tiles_out,
             worst_latency, at_limit, gap_seed);
  endtask

  // With beats on consecutive cycles, five idle cycles before a tile put its row 0 at the head of the row FIFO two
  // cycles after the row 7 of the tile before. Its write to bank 0 then holds that tile's first staging read for a
  // cycle, which puts a tile whose row 7 completes words of its last two beats at exactly 20 cycles.
  task automatic run_tile_gaps(input string name, input int gap);
    check_latency = 1'b1;
    input_gaps = 1'b0;
    marker_gap = 0;
    tile_gap = gap;
    ready_mode = 0;
    worst_latency = 0;
    at_limit = 0;
    start_case(name);
    feed_limit = input_total;
    wait_for_outputs(64 * input_total + 2000);
    drain();
    tile_gap = 0;
    $display("%s with %0d idle cycles before every tile: %0d tiles, worst latency %0d cycles, %0d at the limit", name,
             gap, tiles_out, worst_latency, at_limit);
  endtask

  // A marker sent right after a tile's last beat rides on that beat's entry and takes no place in the row FIFO,
  // so three idle cycles after it put the next frame's row 0 at the head two cycles after the tile's row 7.
  task automatic run_marker_gaps();
    check_latency = 1'b1;
    input_gaps = 1'b0;
    marker_gap = 0;
    ready_mode = 0;
    worst_latency = 0;
    at_limit = 0;
    start_case("slice_mix");
    build_slot_frames();
    find_tile_starts();
    tile_gap = 3;
    feed_limit = input_total;
    wait_for_outputs(64 * input_total + 2000);
    drain();
    tile_gap = 0;
    $display("frames of one tile with 3 idle cycles after every marker: %0d tiles, worst latency %0d cycles, %0d at the limit",
             tiles_out, worst_latency, at_limit);
  endtask

  // evictions, then every line slot filled and partly filled again, then input gaps
  task automatic run_headers();
    real evicting;
    real single;
    int worst;
    run_back_to_back("slice_evict", 1'b0, 1'b0);
    evicting = mean_between(WARMUP_TILES, first_frame_tiles - 1);
    single = mean_between(first_frame_tiles, burst_starts.size() - 1);
    $display("slice_evict: interval %0.3f cycles while every tile evicts, %0.3f cycles in frames of one tile",
             evicting, single);
    if (evicting > real'(TILE_CYCLES))
      fail($sformatf("tile interval %0.3f cycles while every tile evicts, limit %0d", evicting, TILE_CYCLES));
    run_back_to_back("slice_lines", 1'b0, 1'b1);
    run_tile_gaps("slice_pal7", 5);
    worst = worst_latency;

    // every tile kind of slice_mix behind each gap from 0 to 7 cycles
    for (int gap = 0; gap <= MAX_TILE_GAP; gap++) begin
      run_tile_gaps("slice_mix", gap);
      if (worst_latency > worst)
        worst = worst_latency;
    end
    run_marker_gaps();
    if (worst_latency > worst)
      worst = worst_latency;

    for (int n = 0; n < GAP_SEEDS; n++) begin
      gap_seed = seed + n;
      random_state = 32'h9e37_79b9 ^ (gap_seed * 32'h0001_0003);
      run_gaps("slice_mix");
      if (worst_latency > worst)
        worst = worst_latency;
    end
    $display("input gaps: worst latency %0d cycles over the directed patterns and seeds %0d to %0d, limit %0d", worst, seed,
             seed + GAP_SEEDS - 1, LATENCY_LIMIT);
  endtask

  task automatic run_stalls();
    check_latency = 1'b0;
    input_gaps = 1'b1;
    ready_mode = 1;
    start_case("slice_mix");
    feed_limit = input_total;
    wait_for_outputs(200 * input_total + 2000);
    ready_mode = 0;
    drain();
    $display("slice_mix with stalls: %0d tiles, seed %0d", tiles_out, seed);
  endtask

  // reset in mid-traffic, first with bursts flowing, then with out_ready held low
  task automatic run_reset();
    int wait_limit;
    int tiles_before;
    bit complete_in_flight;
    check_latency = 1'b0;
    ready_mode = 0;
    start_case("slice_mix");

    feed_limit = input_total / 4 + int'(next_random() % 64);
    wait_for_input(feed_limit, 64 * input_total);
    wait_limit = 200;
    while (!out_valid && wait_limit > 0) begin
      @(negedge clk_core);
      wait_limit--;
    end
    if (!out_valid)
      fail("no output before the first reset");
    $display("reset with tile beat %0d of %0d on out_ at cycle %0d", tile_position, tile_total, cycle);
    offer_in_reset = 1'b1;
    feed_limit = input_total / 2;
    apply_reset(3);

    wait_for_input(feed_limit, 64 * input_total);
    feed_limit = input_total / 2 + 40 + int'(next_random() % 64);
    cfg_enable = 1'b0;
    tiles_before = tiles_out;
    complete_in_flight = tile_beats_in / 4 > tiles_out;
    wait_cycles(40);
    if (complete_in_flight && tiles_out == tiles_before)
      fail("no tile left the slice while cfg_enable was low");
    cfg_enable = 1'b1;
    wait_for_input(feed_limit, 64 * input_total);

    feed_limit = feed_limit + 16;
    ready_mode = 2;
    wait_cycles(60 + int'(next_random() % 8));
    $display("reset with out_ready low and %0d of %0d tile beats out at cycle %0d", tile_position, tile_total, cycle);
    feed_limit = input_total;
    apply_reset(4);
    ready_mode = 0;

    wait_for_outputs(64 * input_total + 2000);
    drain();
    $display("slice_mix after two resets: %0d tiles", tiles_out);
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h9e37_79b9 ^ (seed * 32'h0001_0003);
    if (random_state == 0)
      random_state = 1;
    $display("test %s, seed %0d, pixels per cycle %0d, clock %0.3f ns", test_name, seed, P, period_ns);

    case (test_name)
      "workload": run_back_to_back("slice_noise", 1'b1, 1'b1);
      "raw": begin
        run_back_to_back("slice_raw", 1'b0, 1'b1);
        if (raw_tiles_expected < 300)
          fail($sformatf("only %0d raw tiles in the case", raw_tiles_expected));
      end
      "pal7": run_back_to_back("slice_pal7", 1'b0, 1'b1);
      "pal6": run_back_to_back("slice_pal6", 1'b0, 1'b1);
      "mix": run_back_to_back("slice_mix", 1'b0, 1'b0);
      "stalls": run_stalls();
      "frames": begin
        run_single_tile_frames();
        run_slot_frames();
      end
      "reset": run_reset();
      "headers": run_headers();
      default: fail({"unknown test ", test_name});
    endcase

    if (!failed)
      $display("BENCH PASS");
    $finish;
  end

  // overall time limit
  initial begin
    #(2_000_000.0 * period_ns);
    fail("watchdog: run longer than two million cycles");
  end

endmodule
