`timescale 1ps / 1ps

module output_path_tb;
  import line_code_pkg::*;

  localparam int REFERENCE_HALF_PS = 12475;
  localparam real BIT_PS = 2.0 * REFERENCE_HALF_PS / 15.0;
  localparam int FRAME_BITS = 540;
  localparam int LINE_START = 900;
  localparam int EVENT_CYCLES = 108;

  int errors = 0;
  bit verbose = $test$plusargs("verbose");
  int line_shift_bits = 0;

  task automatic check(input logic condition, input string message);
    if (!condition) begin
      errors++;
      $display("FAIL %0t: %s", $time, message);
    end
  endtask

  // clocks: the bunch clock stays on one grid through a stop, so every crossing keeps its number
  logic bunch_phase = 1'b0;
  logic bunch_running = 1'b1;
  logic bunch_clock;
  realtime bunch_origin = -1.0;

  always begin
    #(REFERENCE_HALF_PS);
    bunch_phase = !bunch_phase;
    if (bunch_phase && bunch_origin < 0.0) bunch_origin = $realtime;
  end

  assign bunch_clock = bunch_phase && bunch_running;

  // The edge clock tree delay of the models moves the line with it, so line times are taken
  // from the bunch clock grid plus that delay.
  realtime line_delay = 0.0;

  initial begin
    int delay_ps;
    if ($value$plusargs("pll_right_clkop_delay_ps=%d", delay_ps)) line_delay = delay_ps;
  end

  function automatic realtime line_origin();
    return bunch_origin + line_delay;
  endfunction

  logic eth_clock = 1'b0;
  always #(4000) eth_clock = !eth_clock;

  logic rgmii_rx_clock = 1'b0;
  always #(4001) rgmii_rx_clock = !rgmii_rx_clock;

  logic holdover_clock = 1'b0;
  always #(12474.5) holdover_clock = !holdover_clock;

  // design: clocks, clock control, resets and the output path
  logic core_clock, crossing_reference, edge_right_clock, lane_right_clock;
  logic edge_left_clock, lane_left_clock, pll_right_lock, pll_holdover_lock, pll_left_lock;
  logic pll_right_reset, pll_holdover_reset, pll_left_reset, select_holdover;
  logic edge_right_stop, edge_left_stop, divider_right_reset, divider_left_reset;

  clock_generation clocks (.*);

  logic power_on_reset, core_hold_done, right_clocks_ready, left_reference_running, holdover, lanes_hold;
  logic phase_locked;
  logic [1:0] bit_phase;
  logic [20:0] clock_status;
  logic [31:0] clock_events;

  clock_control #(
    .PRESENCE_CYCLES(2500),
    .PLL_RESET_CYCLES(16),
    .LOCK_STABLE_CYCLES(32),
    .STEP_CYCLES(4)
  ) sequence_control (
    .*,
    .output_phase_measured(phase_locked),
    .output_bit_shift(bit_phase),
    .clock_events_clear(1'b0)
  );

  logic core_reset_request = 1'b0;
  logic lane_left_reset_request = 1'b0;
  logic lane_right_reset_request = 1'b0;
  logic eth_reset_request = 1'b0;
  logic [5:0] reset_request;
  logic core_retained_block, core_retained_block_ack, retained_block_core;
  logic core_power_on_reset, core_reset, output_reset;
  logic lane_left_reset, lane_right_reset, eth_reset, phy_receive_reset, phy_reset_n;
  logic clocks_left_ready, core_ready, lane_left_ready, lane_right_ready;
  logic eth_ready;

  assign reset_request = {2'b00, eth_reset_request, lane_right_reset_request, lane_left_reset_request,
                          core_reset_request};

  // the core's answer to the retained-write block
  bit_synchronizer block_sync (
    .clock(core_clock),
    .data_in(core_retained_block),
    .data_out(retained_block_core)
  );

  always @(posedge core_clock) core_retained_block_ack <= retained_block_core;

  reset_control #(
    .POWER_ON_CYCLES(64),
    .PLL_RESET_CYCLES(16),
    .LOCK_STABLE_CYCLES(32),
    .STEP_CYCLES(4),
    .PHY_RESET_CYCLES(100),
    .REQUEST_CYCLES(8)
  ) resets (.*);

  logic [6:0]  event_cycle = '0;
  logic        timing_valid = 1'b0;
  logic        frame_strobe = 1'b0;
  logic [5:0]  frame_symbol_index = '0;
  logic [19:0] frame_code = '0;
  logic [1:0]  link_tx;
  logic        feeding_core, schedule_valid, feeding_lane;
  logic [15:0] schedule_error_count, phase_error_count, schedule_jump_count;

  output_path dut (
    .core_clock,
    .core_reset,
    .event_cycle,
    .timing_valid,
    .frame_strobe,
    .frame_symbol_index,
    .frame_code,
    .lane_right_clock,
    .edge_right_clock,
    .output_reset,
    .gearbox_reset(divider_right_reset),
    .link_tx,
    .feeding_core,
    .schedule_error_count,
    .phase_locked,
    .schedule_valid,
    .feeding_lane,
    .bit_phase,
    .phase_error_count,
    .schedule_jump_count
  );

  // schedule and framer
  // Core cycle n starts at bunch_origin + (0.5 + 5n) bits and has k = (n + shift) mod 108. The
  // framer presents symbol s of the event whose k = 0 cycle is n0 in cycle n0 + 176 + 2s.
  int schedule_shift = 0;
  logic [19:0] sent_code [16][54];
  longint sent_event [16];
  logic rd0 = 1'b0, rd1 = 1'b0;

  function automatic longint cycle_index(input realtime at);
    return longint'((at - bunch_origin - 0.5 * BIT_PS) / (5.0 * BIT_PS));
  endfunction

  function automatic int mod(input longint value, input int base);
    longint r;
    r = value % base;
    return int'(r < 0 ? r + base : r);
  endfunction

  always @(posedge core_clock) begin
    longint n, n0;
    int k, s;
    logic [10:0] coded0, coded1;
    n = cycle_index($realtime);
    k = mod(n + schedule_shift, EVENT_CYCLES);
    event_cycle <= 7'(k);
    // the crossing counter is valid from a crossing reset after each core reset
    if (core_reset) timing_valid <= 1'b0;
    else if (k == 0) timing_valid <= 1'b1;
    frame_strobe <= 1'b0;
    if (!core_reset && k % 2 == 0) begin
      s = mod(k - 68, EVENT_CYCLES) / 2;
      n0 = n - 176 - 2 * s;
      coded0 = encode_8b10b((s == 0) ? 8'hBC : 8'(n0 * 7 + s), s == 0, rd0);
      coded1 = encode_8b10b((s == 0) ? 8'hBC : 8'(n0 * 5 + 3 * s), s == 0, rd1);
      rd0 = coded0[10];
      rd1 = coded1[10];
      frame_strobe <= 1'b1;
      frame_symbol_index <= 6'(s);
      frame_code <= {coded1[9:0], coded0[9:0]};
      sent_code[mod(n0 / EVENT_CYCLES, 16)][s] = {coded1[9:0], coded0[9:0]};
      sent_event[mod(n0 / EVENT_CYCLES, 16)] = n0;
    end
  end

  // line checker: bit j of the frame of the event starting in cycle n0 is centred on the time
  // of that cycle's core edge plus 900 + j bits
  int frames_checked = 0;
  int frame_good [int];
  int frame_idle [int];

  function automatic logic is_comma(input logic [9:0] code);
    return code == K28_5_NEGATIVE || code == K28_5_POSITIVE;
  endfunction

  task automatic check_frame(input longint n0);
    realtime start;
    logic [9:0] code0, code1;
    logic [19:0] expected;
    int slot, good, idle;
    start = line_origin() + (0.5 + 5.0 * n0 + LINE_START + line_shift_bits) * BIT_PS;
    slot = mod(n0 / EVENT_CYCLES, 16);
    good = 1;
    idle = 1;
    for (int s = 0; s < 54; s++) begin
      for (int b = 0; b < 10; b++) begin
        if (start + (10 * s + b) * BIT_PS > $realtime) #(start + (10 * s + b) * BIT_PS - $realtime);
        code0[b] = link_tx[0];
        code1[b] = link_tx[1];
      end
      expected = sent_code[slot][s];
      if (sent_event[slot] != n0 || {code1, code0} != expected) good = 0;
      if (!is_comma(code0) || !is_comma(code1)) idle = 0;
    end
    frame_good[int'((n0 + schedule_shift) / EVENT_CYCLES)] = good;
    frame_idle[int'((n0 + schedule_shift) / EVENT_CYCLES)] = idle;
    frames_checked++;
  endtask

  // frames of the schedule in force when each one starts
  initial begin
    longint n0;
    wait (bunch_origin >= 0.0);
    n0 = EVENT_CYCLES;
    forever begin
      n0 = n0 - mod(n0 + schedule_shift, EVENT_CYCLES) + ((mod(n0 + schedule_shift, EVENT_CYCLES) == 0) ? 0 : EVENT_CYCLES);
      check_frame(n0);
      n0 = n0 + EVENT_CYCLES;
    end
  end

  // line receiver on each link
  // It aligns on the first comma, decodes every symbol by the clause 36 columns with its own
  // running disparity, and realigns on a comma off its symbol grid. A symbol that overlaps the
  // comma it realigns on is dropped with its disparity, as in a receiver that realigns before
  // it decodes. It starts again after the line was undefined in a relock. Errors whose symbol
  // ends inside the excused window (the frames of a schedule jump) are counted apart.
  logic    line_undefined = 1'b0;
  realtime excused_from = -1.0, excused_until = -1.0;
  int      line_symbols = 0, line_errors = 0, line_excused = 0, line_realigns = 0, line_acquired = 0;
  int      line_excused_realigns = 0;
  realtime last_realign = -1.0;
  string   first_line_error = "";

  task automatic count_symbol(input int link, input longint finished, input logic [11:0] decoded,
                              input logic [9:0] code);
    realtime at;
    logic bad;
    at = line_origin() + (finished + 0.5) * BIT_PS;
    line_symbols++;
    bad = decoded[11] || decoded[10]
          || (decoded[9] && code != K28_5_NEGATIVE && code != K28_5_POSITIVE);
    if (!bad) return;
    if (at >= excused_from && at <= excused_until) begin
      line_excused++;
    end else begin
      line_errors++;
      if (first_line_error == "")
        first_line_error = $sformatf("link %0d: code %03h at %0t is a %s error", link, code, $time,
                                     decoded[11] ? "code" : decoded[10] ? "disparity" : "control");
    end
  endtask

  initial begin : line_receiver
    logic [9:0]  window [2];
    logic [9:0]  pending_code [2];
    logic [11:0] pending_decoded [2];
    logic        aligned [2], pending [2], rd [2], pending_rd [2];
    int          phase [2], loaded [2];
    longint      pending_end [2];
    longint      m;
    logic        comma;
    realtime     at;
    for (int link = 0; link < 2; link++) begin
      aligned[link] = 1'b0;
      pending[link] = 1'b0;
      loaded[link] = 0;
    end
    wait (bunch_origin >= 0.0);
    m = 0;
    forever begin
      at = line_origin() + (m + 0.5) * BIT_PS;
      if (at > $realtime) #(at - $realtime);
      for (int link = 0; link < 2; link++) begin
        window[link] = {link_tx[link] === 1'b1, window[link][9:1]};
        if (line_undefined) begin
          aligned[link] = 1'b0;
          pending[link] = 1'b0;
          loaded[link] = 0;
          continue;
        end
        if (loaded[link] < 10) loaded[link]++;
        comma = loaded[link] == 10 && (window[link][6:0] == K28_5_NEGATIVE[6:0]
                                       || window[link][6:0] == K28_5_POSITIVE[6:0]);
        if (aligned[link]) phase[link]++;

        if (!aligned[link] && comma) begin
          aligned[link] = 1'b1;
          rd[link] = window[link] == K28_5_POSITIVE;
          phase[link] = 10;
          line_acquired++;
        end else if (aligned[link] && comma && phase[link] != 10) begin
          if (pending[link] && pending_end[link] > m - 10) begin
            rd[link] = pending_rd[link];
            pending[link] = 1'b0;
          end
          phase[link] = 10;
          if ($realtime >= excused_from && $realtime <= excused_until) begin
            line_excused_realigns++;
          end else begin
            line_realigns++;
            last_realign = $realtime;
          end
          if (verbose) $display("%0t: link %0d realigns", $time, link);
        end

        if (aligned[link] && phase[link] == 10) begin
          if (pending[link])
            count_symbol(link, pending_end[link], pending_decoded[link], pending_code[link]);
          pending[link] = 1'b1;
          pending_end[link] = m;
          pending_code[link] = window[link];
          pending_rd[link] = rd[link];
          pending_decoded[link] = decode_8b10b(window[link], rd[link]);
          rd[link] = pending_decoded[link][0];
          phase[link] = 0;
        end
        if (pending[link] && m - pending_end[link] >= 9) begin
          count_symbol(link, pending_end[link], pending_decoded[link], pending_code[link]);
          pending[link] = 1'b0;
        end
      end
      m++;
    end
  end

  // the gearbox restarts with the serializers after a relock, and the line is defined again
  always @(negedge divider_right_reset) line_undefined = 1'b0;

  int errors_before = 0, realigns_before = 0;

  task automatic mark_line();
    errors_before = line_errors;
    realigns_before = line_realigns;
    first_line_error = "";
  endtask

  // most is per link; a realignment must end at least margin bits before the first frame
  task automatic expect_clean_line(input string what, input int most, input int first_frame,
                                   input int margin);
    realtime frame_start;
    longint first_cycle;
    first_cycle = first_frame;
    first_cycle = first_cycle * EVENT_CYCLES - schedule_shift;
    frame_start = line_origin() + (0.5 + 5.0 * first_cycle + LINE_START) * BIT_PS;
    check(line_errors == errors_before, $sformatf("%s: %0d symbol errors on the line, first %s", what,
                                                   line_errors - errors_before, first_line_error));
    check(line_realigns - realigns_before <= 2 * most,
          $sformatf("%s: %0d realignments on the line", what, line_realigns - realigns_before));
    if (line_realigns != realigns_before) begin
      check(last_realign <= frame_start - margin * BIT_PS,
            $sformatf("%s: realignment at %0t, less than %0d bits before frame %0d", what,
                      longint'(last_realign), margin, first_frame));
      $display("%0t: %s: realigned %0.1f bits before frame %0d", $time, what,
               (frame_start - last_realign) / BIT_PS, first_frame);
    end
  endtask

  // every line transition lies on a bit boundary of the bunch clock grid
  realtime worst_boundary_error = 0.0;
  always @(link_tx[0] or link_tx[1]) begin
    real offset;
    if (bunch_origin >= 0.0 && pll_right_lock) begin
      offset = ($realtime - line_origin()) / BIT_PS;
      offset = (offset - $floor(offset + 0.5)) * BIT_PS;
      if (offset < 0.0) offset = -offset;
      if (offset > worst_boundary_error) worst_boundary_error = offset;
    end
  end

  // transfer margin: time from the core writing an entry to the lane reading it, for every read
  // that the line uses (symbols, and symbol 53 for the disparity at the end of the idles)
  realtime write_time [16];
  realtime worst_transfer = 1.0e9;
  realtime closest_edges = 1.0e9;
  realtime last_core_edge = 0.0;

  always @(posedge core_clock) begin
    last_core_edge = $realtime;
    if (frame_strobe && !core_reset) write_time[frame_symbol_index[3:0]] = $realtime;
  end

  always @(posedge lane_right_clock) begin
    if (last_core_edge > 0.0 && $realtime - last_core_edge < closest_edges)
      closest_edges = $realtime - last_core_edge;
    if (!output_reset && dut.lane_side.schedule_valid
        && (dut.lane_side.switching || dut.lane_side.steering
            || (dut.lane_side.pushing && dut.lane_side.push_data))) begin
      if ($realtime - write_time[dut.read_address] < worst_transfer)
        worst_transfer = $realtime - write_time[dut.read_address];
    end
  end

  // scenario helpers; frames are numbered by the core cycle of their k = 0 divided by 108
  function automatic int first_frame_after(input realtime at);
    real position;
    position = ((at - line_origin()) / BIT_PS - 0.5 - LINE_START + 5.0 * schedule_shift) / (5.0 * EVENT_CYCLES);
    return int'($ceil(position));
  endfunction

  function automatic int last_frame_done();
    real position;
    position = (($realtime - line_origin()) / BIT_PS - 0.5 - LINE_START - FRAME_BITS
                + 5.0 * schedule_shift) / (5.0 * EVENT_CYCLES);
    return int'($floor(position)) - 1;
  endfunction

  task automatic expect_good(input int first, input int last, input string what);
    for (int m = first; m <= last; m++) begin
      if (!frame_good.exists(m)) check(1'b0, $sformatf("%s: frame %0d not checked", what, m));
      else check(frame_good[m] == 1, $sformatf("%s: frame %0d wrong", what, m));
    end
  endtask

  task automatic wait_frames(input int count);
    #(count * FRAME_BITS * BIT_PS);
  endtask

  function automatic int first_good_after(input int from, input int limit);
    for (int m = from; m <= limit; m++)
      if (frame_good.exists(m) && frame_good[m] == 1) return m;
    return -1;
  endfunction

  int first_good, next_frame;
  realtime released;

  initial begin
    int pll_start, divider_start;
    pll_start = 0;
    divider_start = 0;
    if ($value$plusargs("relock_pll_start=%d", pll_start)) begin end
    if ($value$plusargs("relock_divider_start=%d", divider_start)) begin end
    if ($value$plusargs("line_shift_bits=%d", line_shift_bits)) begin end

    // power-on
    wait (schedule_valid);
    next_frame = first_frame_after($realtime);
    $display("%0t: locked, bit phase %0d", $time, bit_phase);
    wait_frames(8);
    check(first_good_after(next_frame, next_frame) == next_frame,
          "first frame after lock not right");
    expect_good(next_frame, last_frame_done(), "after power-on");
    expect_clean_line("after power-on", 1, next_frame, 200);

    // right lane reset alone: the outputs must not notice
    #(333333);
    mark_line();
    next_frame = first_frame_after($realtime);
    lane_right_reset_request = 1'b1;
    #(1000000);
    check(lane_right_reset && !output_reset && !core_reset, "a right lane reset reached another domain");
    lane_right_reset_request = 1'b0;
    wait_frames(4);
    expect_good(next_frame - 2, last_frame_done(), "through a right lane reset");
    expect_clean_line("through a right lane reset", 0, next_frame, 0);
    mark_line();

    // left lane and Ethernet requests reach only their own domains, and the outputs run on
    next_frame = first_frame_after($realtime);
    lane_left_reset_request = 1'b1;
    #(300000);
    check(lane_left_reset && !lane_right_reset && !core_reset && !output_reset && !eth_reset,
          "a left lane reset reached another domain");
    check(!lane_left_ready && core_ready && lane_right_ready, "ready levels during a left lane reset");
    lane_left_reset_request = 1'b0;
    eth_reset_request = 1'b1;
    #(300000);
    check(eth_reset && !phy_receive_reset && !core_reset && !lane_left_reset && !lane_right_reset,
          "an Ethernet reset reached another domain");
    eth_reset_request = 1'b0;
    #(300000);
    check(!eth_reset && !phy_receive_reset && eth_ready && core_ready && lane_left_ready
          && lane_right_ready && phy_reset_n, "domains not ready again");
    wait_frames(3);
    expect_good(next_frame - 2, last_frame_done(), "through left lane and Ethernet resets");
    expect_clean_line("through left lane and Ethernet resets", 0, next_frame, 0);

    // core reset alone: K28.5 during the reset, then frames at the same bit position (the
    // stand-in keeps its event cycle through the reset, so the release does not move the grid)
    #(277777);
    mark_line();
    core_reset_request = 1'b1;
    #(1000000);
    check(core_reset && output_reset && !lane_right_reset, "a core reset reached the wrong domains");
    core_reset_request = 1'b0;
    wait (!output_reset);
    released = $realtime;
    next_frame = first_frame_after(released);
    wait_frames(6);
    // the first frame start after the release is lost while the phase is measured again and
    // the core side shows a full frame of symbols; the second one must be right
    first_good = first_good_after(next_frame - 1, next_frame + 1);
    check(first_good >= 0, "no good frame by the second frame start after the core reset");
    expect_good(first_good, last_frame_done(), "after a core reset");
    check(frame_idle[next_frame - 1] == 1, "no commas during the core reset");
    expect_clean_line("across a core reset", 0, first_good, 0);
    $display("%0t: core reset: good again %0d frames after the first frame start after release",
             $time, first_good - next_frame);
    $display("schedule errors %0d", schedule_error_count);

    // relock at another start of the dividers
    #(123456);
    clocks.pll_right.pll.start_op = pll_start;
    clocks.divider_right.start = divider_start;
    mark_line();
    line_undefined = 1'b1;
    force pll_right_reset = 1'b1;
    #(5 * 2 * REFERENCE_HALF_PS);
    release pll_right_reset;
    // a lock loss switches to the holdover PLL while PLL_R relocks, and the line restarts twice
    wait (holdover);
    wait (!holdover);
    line_undefined = 1'b1;
    mark_line();
    wait (!schedule_valid);
    wait (schedule_valid);
    released = $realtime;
    next_frame = first_frame_after(released);
    $display("%0t: relocked, bit phase %0d, schedule errors %0d", $time, bit_phase, schedule_error_count);
    wait_frames(6);
    // the core is released again when PLL_R takes over, so as after a core reset the frames
    // resume by the second frame start after the schedule is valid
    first_good = first_good_after(next_frame, next_frame + 1);
    check(first_good >= 0, "no good frame by the second frame start after the relock");
    expect_good(first_good, last_frame_done(), "after a relock");
    check(!line_undefined, "the serializers did not restart in the relock");
    expect_clean_line("after a relock", 1, first_good, 200);

    // schedule jump of 7 core cycles: frame completed, commas, new frames on the new grid
    #(200000);
    @(posedge core_clock);
    mark_line();
    schedule_shift = 7;
    // the frames sent from the jump until the completed frame has left are not defined
    excused_from = $realtime;
    excused_until = 1.0e18;
    fork
      begin
        wait (schedule_jump_count != 16'd0);
        wait (dut.lane_side.mode == 0);
        excused_until = $realtime + 8.0 * BIT_PS;
        if (verbose) $display("%0t: completed frame has left", $time);
      end
    join_none
    next_frame = first_frame_after($realtime);
    wait_frames(5);
    check(schedule_jump_count == 16'd1, $sformatf("%0d schedule jumps seen", schedule_jump_count));
    // the jump is seen at the next frame marker, the frame being sent is completed, and the
    // next frame start of the new schedule is taken
    first_good = first_good_after(next_frame, next_frame + 2);
    check(first_good >= 0, "no good frame by the third frame start of the new schedule");
    expect_good(first_good, last_frame_done(), "after a schedule jump");
    check(excused_until < 1.0e18, "the completed frame after the schedule jump did not end");
    expect_clean_line("across a schedule jump", 1, first_good, 20);
    $display("%0t: schedule jump: good again %0d frames after the first new frame start", $time,
             first_good - next_frame);

    check(phase_error_count == 16'd0, $sformatf("%0d phase errors", phase_error_count));
    check(schedule_error_count == 16'd0, $sformatf("%0d schedule errors", schedule_error_count));
    check(worst_boundary_error <= 2.0, $sformatf("line edge %0.1f ps off the bit grid",
                                                  worst_boundary_error));
    check(worst_transfer >= 2.0 * BIT_PS, $sformatf("transfer margin %0.1f ps", worst_transfer));
    $display("frames checked %0d, transfer margin %0.2f bits, closest lane to core edge %0.2f bits",
             frames_checked, worst_transfer / BIT_PS, closest_edges / BIT_PS);
    $display("bit phase %0d", bit_phase);
    $display("line: %0d symbols, %0d acquisitions, %0d realignments, %0d errors; %0d errors and %0d %s",
             line_symbols, line_acquired, line_realigns, line_errors, line_excused,
             line_excused_realigns, "realignments in the frames of the jump");
    // each link is acquired at power-on, on the holdover PLL and on PLL_R after the relock
    check(line_acquired == 6 && line_symbols > 2000, "the line receiver did not follow both links");

    if (errors == 0) begin
      $display("PASS output_path_tb");
      $finish;
    end else begin
      $fatal(1, "output_path_tb: %0d failures", errors);
    end
  end

  initial begin
    #(200000000);
    $fatal(1, "output_path_tb: time-out");
  end

endmodule
