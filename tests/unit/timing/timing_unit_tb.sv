`timescale 1ps/1ps

module timing_unit_tb;

  localparam int CORE_PERIOD = 8316;
  localparam int CROSSING = 3 * CORE_PERIOD;
  localparam int ORBIT = 3564;

  logic core_clock = 1'b0;
  logic timing_reset = 1'b1;
  logic core_reset = 1'b1;
  logic clocks_ready = 1'b1;
  logic reference = 1'b0;
  logic timing_line = 1'b0;
  logic [1:0] timing_sample;
  logic [5:0] geographic_address = 6'd5;

  logic [6:0] event_cycle;
  logic [11:0] crossing;
  logic [1:0] sub_crossing;
  logic [5:0] slot;
  logic timing_valid, frame_marker, l1a_own, l1a_seen, l1a_unmatched, marker_error;
  logic [11:0] l1a_crossing;
  logic [15:0] orbit_errors, reference_errors, accepts;

  logic [5:0] l1a_slot;
  logic [11:0] bcr_offset = 12'd0;
  logic [11:0] accept_offset = 12'd400;
  logic [6:0] input_delay = 7'd0;
  logic slot_override_enable = 1'b0;
  logic [5:0] slot_override = 6'd0;

  int failures = 0;
  int checks = 0;
  int slot_delay = 0;
  int release_phase = 0;
  int seed = 1;
  bit settings_mode = 1'b0;
  bit offset_mode = 1'b0;

  initial begin
    void'($value$plusargs("slot_delay=%d", slot_delay));
    void'($value$plusargs("release_phase=%d", release_phase));
    void'($value$plusargs("seed=%d", seed));
    settings_mode = $test$plusargs("settings");
    offset_mode = $test$plusargs("offset");
  end

  always #(CORE_PERIOD / 2) core_clock = ~core_clock;

  // shifted crossing reference: rises half a core cycle after each crossing edge
  initial begin
    #CORE_PERIOD;
    forever begin
      int jitter;
      reference = 1'b1;
      // the fall lands on a core edge, give or take a little, so its sample is random
      jitter = $urandom(seed) % 601;
      seed = seed + 1;
      #(CROSSING / 2 - 300 + jitter);
      reference = 1'b0;
      #(CROSSING - CROSSING / 2 + 300 - jitter);
    end
  end

  // ddr capture stand-in: falling-edge sample presented at the next rising edge
  logic falling_sample, rising_sample;
  always @(negedge core_clock) falling_sample <= timing_line;
  always @(posedge core_clock) begin
    rising_sample <= timing_line;
    timing_sample <= {falling_sample, rising_sample};
  end

  timing_unit dut (
    .core_clock(core_clock), .timing_reset(timing_reset), .core_reset(core_reset),
    .timing_sample(timing_sample), .holdover(1'b0), .clocks_ready(clocks_ready),
    .crossing_reference_sample(reference), .geographic_address(geographic_address),
    .sample_edge_rising(1'b0), .slot_delay(2'(slot_delay)), .bcr_offset(bcr_offset), .accept_offset(accept_offset),
    .input_delay(input_delay), .slot_override_enable(slot_override_enable), .slot_override(slot_override),
    .event_cycle(event_cycle), .crossing(crossing), .sub_crossing(sub_crossing), .slot(slot),
    .timing_valid(timing_valid), .frame_marker(frame_marker), .l1a_own(l1a_own),
    .l1a_crossing(l1a_crossing), .l1a_slot(l1a_slot), .l1a_seen(l1a_seen), .l1a_unmatched(l1a_unmatched),
    .marker_error(marker_error), .orbit_error_count(orbit_errors),
    .reference_error_count(reference_errors), .accept_count(accepts)
  );

  // timing pair, numbered from the crossing reset at bcr_at; slot 5 owns crossings 5 + 36 n and
  // an accept names the crossing 400 before it
  int bcr_at = 40;
  int reset_from = 600;
  int reset_to = 700;
  int not_ready_from = 800;
  int not_ready_to = 830;
  int bcr_in_reset = 650;
  int crossing_index = 0;
  bit send_marker = 1'b1;
  bit reset_done = 1'b0;

  // accepts: before the core reset (own, then not own), during it (own, not own), in the
  // crossing of its release, after it but before the next crossing reset, while the clocks are
  // not ready (not decoded), after that, and after the next crossing reset (own)
  int l1a_at [$] = '{481, 490, 625, 660, 700, 720, 815, 850, 481 + ORBIT};

  function automatic bit is_l1a(input int index);
    foreach (l1a_at[i]) if (l1a_at[i] == index) return 1'b1;
    return 1'b0;
  endfunction

  initial begin
    #(CORE_PERIOD / 2);
    #(slot_delay * CORE_PERIOD);
    forever begin
      timing_line = send_marker;
      #CORE_PERIOD;
      timing_line = (crossing_index >= bcr_at && (crossing_index - bcr_at) % ORBIT == 0)
                    || (crossing_index == bcr_in_reset && !settings_mode && !offset_mode);
      #CORE_PERIOD;
      if (settings_mode || offset_mode) begin
        timing_line = crossing_index > bcr_at + 3 && !accepts_stopped;
        if (timing_line && settings_mode) expect_accept(crossing_index);
        if (timing_line && offset_mode) l1a_sent.push_back(crossing_index);
      end else begin
        timing_line = is_l1a(crossing_index);
      end
      #CORE_PERIOD;
      crossing_index++;
    end
  end

  // expected crossing number at each crossing edge once a crossing reset has been taken
  always @(posedge core_clock) begin
    #1;
    if (timing_valid && sub_crossing == 2'd0 && $time > CORE_PERIOD && !settings_mode && !offset_mode) begin
      int expected;
      int own_phase;
      // the generator's count lags the crossing edge by the slot delay
      expected = (crossing_index + (slot_delay > 0 ? 1 : 0) - bcr_at) % ORBIT;
      checks++;
      if (crossing != 12'(expected)) begin
        failures++;
        if (failures < 5) $display("crossing %0d read %0d", expected, crossing);
      end
      own_phase = (expected - 5 + 36 * 100) % 36;
      if (event_cycle != 7'(own_phase * 3)) begin
        failures++;
        if (failures < 5) $display("event cycle %0d at crossing %0d", event_cycle, expected);
      end
    end
  end

  // accepts as the readout counts them
  int seen = 0, unmatched = 0, own = 0, marker_errors = 0;

  always @(posedge core_clock) begin
    #1;
    if (l1a_seen) seen++;
    if (l1a_unmatched) unmatched++;
    if (marker_error) marker_errors++;
    if (l1a_own && !settings_mode && !offset_mode) begin
      own++;
      checks++;
      if (l1a_crossing != 12'd41) begin
        failures++;
        $display("accepted crossing %0d", l1a_crossing);
      end
      if (reset_done && crossing_index < bcr_at + ORBIT) begin
        failures++;
        $display("own accept at crossing %0d, between the core reset and the next crossing reset", crossing_index);
      end
    end
    // the crossing reset sent during the core reset is not taken, so the counter stays invalid
    // until the next one after the release
    if (timing_valid && reset_done && crossing_index < bcr_at + ORBIT) begin
      failures++;
      if (failures < 5) $display("crossing counter valid at crossing %0d, before the crossing reset", crossing_index);
    end
  end

  // Settings written in mid-orbit and near a crossing reset. Each write must take effect whole
  // at the first crossing reset whose numbering edge comes at least SETTLE_CYCLES after the edge
  // that samples it: the counter, the event cycle, the slot, the own-accept test and the slot of
  // an own accept, and none of them earlier.
  localparam int SETTLE_CYCLES = 14;
  localparam int ORBIT_CYCLES = 3 * ORBIT;
  localparam int ADDRESS_SLOT = 5;

  typedef struct {
    longint landed;
    int offset;
    int delay;
    int slot;
  } setting_t;

  setting_t written [$];
  longint cycle = 0;
  longint first_apply = -1;
  bit accepts_stopped = 1'b0;
  int expected_slot [$];
  int expected_crossing [$];

  always @(posedge core_clock) cycle++;

  function automatic longint apply_edge(input int bcr);
    return first_apply + longint'(ORBIT_CYCLES) * bcr;
  endfunction

  // settings applied by crossing reset bcr (0 is the first)
  function automatic setting_t applied(input int bcr);
    setting_t result;
    result = '{landed: 0, offset: 0, delay: 0, slot: ADDRESS_SLOT};
    if (bcr == 0) return result;
    foreach (written[i]) if (written[i].landed <= apply_edge(bcr) - SETTLE_CYCLES) result = written[i];
    return result;
  endfunction

  function automatic int number_in(input int bcr, input longint crossing_index);
    return int'((applied(bcr).offset + crossing_index - (bcr_at + longint'(ORBIT) * bcr)) % ORBIT);
  endfunction

  // the accept of crossing_index is tested with the settings of the last crossing reset before it
  task automatic expect_accept(input longint crossing_index);
    int bcr;
    int accepted;
    setting_t in_use;
    bcr = int'((crossing_index - bcr_at - 1) / ORBIT);
    in_use = applied(bcr);
    accepted = (number_in(bcr, crossing_index) - 400 + ORBIT) % ORBIT;
    if ((accepted - in_use.slot + 36 * 100) % 36 == 0) begin
      expected_crossing.push_back(accepted);
      expected_slot.push_back(in_use.slot);
    end
  endtask

  always @(posedge core_clock) begin
    #1;
    if (settings_mode && timing_valid && first_apply < 0) first_apply = cycle;
    if (settings_mode && timing_valid && sub_crossing == 2'd0) begin
      int bcr;
      int number;
      setting_t in_use;
      bcr = int'((cycle - first_apply) / ORBIT_CYCLES);
      in_use = applied(bcr);
      number = number_in(bcr, crossing_index + (slot_delay > 0 ? 1 : 0));
      checks++;
      if (crossing != 12'(number) || slot != 6'(in_use.slot)
          || event_cycle != 7'((3 * ((number - in_use.slot + 36 * 100) % 36) - in_use.delay + 108) % 108)) begin
        failures++;
        if (failures < 10)
          $display("after crossing reset %0d: crossing %0d, slot %0d, event cycle %0d read %0d, %0d, %0d",
                   bcr, number, in_use.slot, (3 * ((number - in_use.slot + 3600) % 36) - in_use.delay + 108) % 108,
                   crossing, slot, event_cycle);
      end
    end
    if (settings_mode && l1a_own) begin
      checks++;
      if (expected_crossing.size() == 0) begin
        failures++;
        $display("own accept of crossing %0d in slot %0d, none expected", l1a_crossing, l1a_slot);
      end else begin
        int crossing_wanted, slot_wanted;
        crossing_wanted = expected_crossing.pop_front();
        slot_wanted = expected_slot.pop_front();
        if (l1a_crossing != 12'(crossing_wanted) || l1a_slot != 6'(slot_wanted)) begin
          failures++;
          if (failures < 10)
            $display("own accept of crossing %0d in slot %0d, expected crossing %0d in slot %0d",
                     l1a_crossing, l1a_slot, crossing_wanted, slot_wanted);
        end
      end
    end
  end

  // a write lands at the edge after the call
  task automatic write_settings(input longint landed, input int offset, input int delay, input bit enable,
                                input int override);
    setting_t entry;
    do begin
      @(posedge core_clock);
      #1;
    end while (cycle < landed - 1);
    bcr_offset = 12'(offset);
    input_delay = 7'(delay);
    slot_override_enable = enable;
    slot_override = 6'(override);
    entry = '{landed: landed, offset: offset, delay: delay,
              slot: (enable && override < 36) ? override : ADDRESS_SLOT};
    written.push_back(entry);
  endtask

  task automatic settings_run();
    int orbit_errors_expected;
    wait (first_apply >= 0);

    // mid-orbit, then at, one cycle under and well under the settle time, and an ignored slot
    write_settings(apply_edge(1) - ORBIT_CYCLES / 2, 100, 3, 1'b1, 7);
    write_settings(apply_edge(2) - SETTLE_CYCLES, 0, 0, 1'b0, 7);
    write_settings(apply_edge(3) - SETTLE_CYCLES + 1, 3000, 50, 1'b1, 20);
    write_settings(apply_edge(5) - 1, 3000, 50, 1'b1, 35);
    write_settings(apply_edge(6) - 200, 3000, 107, 1'b1, 35);
    write_settings(apply_edge(7) - 5, 1, 107, 1'b1, 35);
    write_settings(apply_edge(8) - 1000, 1, 107, 1'b1, 40);
    wait (cycle >= apply_edge(8) + 300);
    accepts_stopped = 1'b1;
    #(4 * CROSSING);

    expect_count("own accepts not seen", expected_crossing.size(), 0);
    expect_count("slot after the last crossing reset", int'(slot), ADDRESS_SLOT);
    // a crossing reset that moves the numbering counts an orbit error
    orbit_errors_expected = 0;
    for (int bcr = 1; bcr <= 8; bcr++)
      if (applied(bcr).offset != applied(bcr - 1).offset) orbit_errors_expected++;
    expect_count("orbit errors", int'(orbit_errors), orbit_errors_expected);
    expect_count("reference errors", int'(reference_errors), 0);
  endtask

  // ACCEPT_OFFSET written while an L1A arrives in every crossing. An L1A decoded at least
  // OFFSET_APPLY_CYCLES after the offset changes uses the new value, provided the value then stands
  // for OFFSET_HOLD_CYCLES, and every L1A takes its own test and its crossing number from one value.
  localparam int OFFSET_APPLY_CYCLES = 10;
  localparam int OFFSET_HOLD_CYCLES = 9;

  typedef struct {
    longint landed;
    int value;
  } offset_write_t;

  offset_write_t offset_writes [$];
  int l1a_sent [$];
  longint first_decode = -1;
  int first_decode_index = 0;
  int offset_own = 0;

  function automatic int offset_in_force(input longint decode_edge);
    int result;
    result = 400;
    foreach (offset_writes[i])
      if (offset_writes[i].landed <= decode_edge - OFFSET_APPLY_CYCLES
          && (i == offset_writes.size() - 1
              || offset_writes[i + 1].landed >= offset_writes[i].landed + OFFSET_HOLD_CYCLES))
        result = offset_writes[i].value;
    return result;
  endfunction

  function automatic bit own_under(input int number, input int offset);
    return ((number - offset - ADDRESS_SLOT + 36 * 200) % 36) == 0;
  endfunction

  function automatic int accepted_under(input int number, input int offset);
    return ((number - offset) % ORBIT + ORBIT) % ORBIT;
  endfunction

  // the L1A decoded at the edge before l1a_seen, and l1a_own of the same L1A in the same cycle
  always @(posedge core_clock) begin
    #1;
    if (offset_mode && l1a_seen) begin
      int index, number, offset, matching;
      bit own_expected;
      longint decode_edge;
      decode_edge = cycle - 1;
      checks++;
      if (l1a_sent.size() == 0) begin
        failures++;
        $display("L1A seen at cycle %0d, none sent", cycle);
      end else begin
        index = l1a_sent.pop_front();
        if (first_decode < 0) begin
          first_decode = decode_edge;
          first_decode_index = index;
        end
        number = (index - bcr_at) % ORBIT;
        offset = offset_in_force(decode_edge);
        own_expected = own_under(number, offset);
        if (own_expected) offset_own++;
        if (l1a_own != own_expected || (own_expected && (l1a_crossing != 12'(accepted_under(number, offset))
                                                         || l1a_slot != 6'(ADDRESS_SLOT)))) begin
          failures++;
          // the value, if any, that both the own test and the crossing number agree with
          matching = -1;
          foreach (offset_writes[i])
            if (l1a_own == own_under(number, offset_writes[i].value)
                && (!l1a_own || l1a_crossing == 12'(accepted_under(number, offset_writes[i].value))))
              matching = offset_writes[i].value;
          if (failures < 10) begin
            if (matching < 0)
              $display("L1A of crossing %0d decoded %0d cycles after the last write: own %0b, crossing %0d, from no single offset (expected offset %0d)",
                       number, decode_edge - offset_writes[$].landed, l1a_own, l1a_crossing, offset);
            else
              $display("L1A of crossing %0d decoded %0d cycles after the last write: own %0b, crossing %0d, offset %0d instead of %0d",
                       number, decode_edge - offset_writes[$].landed, l1a_own, l1a_crossing, matching, offset);
          end
        end
      end
    end
    if (offset_mode && l1a_own && !l1a_seen) begin
      failures++;
      $display("own accept of crossing %0d without an L1A", l1a_crossing);
    end
  end

  // edge at which the L1A of a crossing is decoded, once the first one has been seen
  function automatic longint decode_of(input int index);
    return first_decode + 3 * (index - first_decode_index);
  endfunction

  // first crossing decoded after from_edge whose L1A is own under an offset
  function automatic int own_after(input longint from_edge, input int offset);
    int index;
    index = first_decode_index + int'((from_edge - first_decode) / 3) + 1;
    while (!own_under((index - bcr_at) % ORBIT, offset)) index++;
    return index;
  endfunction

  // the register takes the value at the given edge
  task automatic write_offset(input longint landed, input int value);
    do begin
      @(posedge core_clock);
      #1;
    end while (cycle < landed);
    accept_offset = 12'(value);
    offset_writes.push_back('{landed: landed, value: value});
  endtask

  task automatic offset_run();
    int values [10] = '{401, 437, 399, 400, 540, 402, 436, 59, 3964, 4095};
    int old_value, new_value, target;
    longint landed;
    wait (first_decode >= 0);

    // each write lands 0 to 14 cycles before the L1A of a crossing that is own under the old
    // value, then under the new one, and 3964 and 4095 stand for 400 and 531
    old_value = 400;
    for (int write = 0; write < 60; write++) begin
      new_value = values[write % 10];
      target = own_after(cycle + 40, ((write / 15) % 2 == 0) ? old_value : new_value);
      landed = decode_of(target) - (write % 15);
      write_offset(landed, new_value);
      old_value = new_value;
    end

    // a value replaced after 8 cycles is never used, and one replaced after 9 is used from the
    // tenth cycle on, here by an L1A own only under it
    for (int hold = OFFSET_HOLD_CYCLES - 1; hold <= OFFSET_HOLD_CYCLES; hold++) begin
      target = own_after(cycle + 40, 300);
      while (own_under((target - bcr_at) % ORBIT, old_value)) target = own_after(decode_of(target), 300);
      landed = decode_of(target) - OFFSET_APPLY_CYCLES;
      write_offset(landed, 300);
      write_offset(landed + hold, old_value);
    end

    wait (cycle >= offset_writes[$].landed + 300);
    accepts_stopped = 1'b1;
    #(4 * CROSSING);

    expect_count("L1As not seen", l1a_sent.size(), 0);
    expect_count("own accepts counted in the unit", int'(accepts), offset_own);
    expect_count("orbit errors", int'(orbit_errors), 0);
    expect_count("reference errors", int'(reference_errors), 0);
  endtask

  task automatic expect_count(input string name, input int count, input int expected);
    checks++;
    if (count != expected) begin
      failures++;
      $display("%s: %0d, expected %0d", name, count, expected);
    end
  endtask

  task automatic wait_for_crossing(input int index);
    wait (crossing_index == index);
  endtask

  initial begin
    #((9 + release_phase) * CORE_PERIOD);
    timing_reset = 1'b0;
    #(release_phase * CORE_PERIOD);
    core_reset = 1'b0;
    if (settings_mode) begin
      settings_run();
      $display("%0d passed, %0d failed", checks - failures, failures);
      if (failures != 0) $fatal(1, "timing unit settings test failed");
      $finish;
    end
    if (offset_mode) begin
      offset_run();
      $display("%0d passed, %0d failed", checks - failures, failures);
      if (failures != 0) $fatal(1, "timing unit accept offset test failed");
      $finish;
    end

    // core reset alone, asserted and released at each sub-crossing
    wait_for_crossing(reset_from);
    #(release_phase * CORE_PERIOD + 1000);
    core_reset = 1'b1;
    reset_done = 1'b1;
    expect_count("accepts before the core reset", seen, 2);
    expect_count("own accepts before the core reset", own, 1);
    expect_count("unmatched accepts before the core reset", unmatched, 0);
    wait_for_crossing(reset_to);
    #((2 - release_phase) * CORE_PERIOD + 1000);
    core_reset = 1'b0;
    expect_count("accepts by the end of the core reset", seen, 4);
    expect_count("unmatched accepts by the end of the core reset", unmatched, 2);

    // clock sequence: no decode while the right side is not ready, phase learned again after it
    wait_for_crossing(not_ready_from);
    clocks_ready = 1'b0;
    wait_for_crossing(not_ready_to);
    clocks_ready = 1'b1;

    wait_for_crossing(bcr_at + ORBIT);
    expect_count("accepts before the next crossing reset", seen, 7);
    expect_count("unmatched accepts before the next crossing reset", unmatched, 5);
    expect_count("own accepts before the next crossing reset", own, 1);

    wait_for_crossing(l1a_at[$] + 20);
    expect_count("marker errors while markers are sent", marker_errors, 0);
    send_marker = 1'b0;
    #(6 * CROSSING);
    checks++;
    if (marker_errors < 3) begin failures++; $display("%0d marker errors for 6 missing markers", marker_errors); end
    expect_count("accepts", seen, 8);
    expect_count("unmatched accepts", unmatched, 5);
    expect_count("own accepts", own, 2);
    expect_count("own accepts counted in the unit", int'(accepts), 1);
    expect_count("orbit errors", int'(orbit_errors), 0);
    expect_count("reference errors", int'(reference_errors), 0);
    expect_count("slot", int'(slot), 5);
    $display("%0d passed, %0d failed", checks - failures, failures);
    if (failures != 0) $fatal(1, "timing unit test failed");
    $finish;
  end

endmodule
