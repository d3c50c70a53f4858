`timescale 1ps/1ps

module playback_tb;
  import board_pkg::*;

  // clocks: core 120.24 MHz, Ethernet 125 MHz unless +eth_period_ps is given
  int eth_half_ps = 4000;
  logic core_clock = 1'b0, eth_clock = 1'b0;

  always #4158 core_clock = ~core_clock;
  initial begin
    int period;
    if ($value$plusargs("eth_period_ps=%d", period)) eth_half_ps = period / 2;
    forever #(eth_half_ps) eth_clock = ~eth_clock;
  end

  // planted faults: +fault=NAME corrupts one expectation of that group
  string fault = "";
  initial void'($value$plusargs("fault=%s", fault));

  int checks = 0, failures = 0;
  int group_failures [string];

  task automatic check(input bit condition, input string group, input string what);
    checks++;
    if (!condition) begin
      failures++;
      if (!group_failures.exists(group)) group_failures[group] = 0;
      group_failures[group]++;
      if (group_failures[group] <= 5) $display("FAIL %s: %s (at %0t)", group, what, $time);
    end
  endtask

  // resets
  logic core_reset = 1'b1, core_power_on_reset = 1'b1, eth_reset = 1'b1, retained_block = 1'b0;

  // schedule: frame_cycle counts the own frame, k = frame_cycle - INPUT_DELAY
  int input_delay_value = 5;
  initial void'($value$plusargs("input_delay=%d", input_delay_value));

  logic [6:0]  frame_cycle = 7'd0, event_cycle = 7'd0, input_delay;
  logic [11:0] crossing, own_crossing = 12'd17;
  logic        timing_valid = 1'b0;
  int          event_id = 0;

  assign input_delay = 7'(input_delay_value);
  assign crossing = 12'((int'(own_crossing) + int'(frame_cycle) / 3) % ORBIT_CROSSINGS);

  always @(posedge core_clock or posedge core_reset)
    if (core_reset) begin
      frame_cycle <= 7'(input_delay_value);
      event_cycle <= 7'd0;
      event_id    <= event_id + 1;
    end else begin
      frame_cycle <= (frame_cycle == 7'd107) ? 7'd0 : frame_cycle + 7'd1;
      event_cycle <= (event_cycle == 7'd107) ? 7'd0 : event_cycle + 7'd1;
      if (frame_cycle == 7'd107) own_crossing <= 12'((int'(own_crossing) + 36) % ORBIT_CROSSINGS);
      if (event_cycle == 7'd107) event_id <= event_id + 1;
    end

  // DUT and the real event image, which issues the deskew reads
  // The deskew FIFOs answer two cycles after the image's request, and the board gives playback
  // and spy the request one cycle late, so that the data follow it by one cycle.
  logic         request_enable, read_enable;
  logic [4:0]   request_slot, read_slot;

  always_ff @(posedge core_clock) begin
    read_enable <= request_enable;
    read_slot <= request_slot;
  end
  logic [511:0] deskew_read_data, image_read_data;
  logic [31:0]  deskew_read_missing, deskew_read_zeroed, deskew_read_bad;
  logic [31:0]  image_read_missing, image_read_zeroed, image_read_bad;
  logic         results_played, playback_active;
  logic         payload_chunk_valid = 1'b0, payload_error = 1'b0;
  logic [127:0] payload_chunk = '0;
  logic         accept_own = 1'b0;

  logic         core_access_strobe = 1'b0, core_access_write = 1'b0;
  logic [15:0]  core_access_address = '0;
  logic [31:0]  core_access_write_data = '0, core_access_read_data;
  logic         eth_access_strobe = 1'b0, eth_access_write = 1'b0, eth_access_done;
  logic [15:0]  eth_access_address = '0;
  logic [31:0]  eth_access_write_data = '0, eth_access_read_data;

  playback_spy_top dut (.*);

  logic         row_valid, row_cyclic_valid, event_crossing_valid;
  logic [4:0]   row_eta, row_cyclic_eta;
  logic [511:0] row_towers;
  logic [32:0]  row_scale;
  logic [11:0]  row_calibration, event_crossing;
  logic [3:0]   row_cyclic;
  logic [31:0]  bad_link_mask;
  logic [5:0]   bad_link_count;

  event_image image (
    .core_clock, .core_reset, .event_cycle, .timing_valid,
    .read_enable(request_enable), .read_slot(request_slot), .read_data(image_read_data),
    .read_missing(image_read_missing),
    .read_zeroed(image_read_zeroed), .read_bad(image_read_bad),
    .table_write_enable(1'b0), .table_write_bank(1'b0), .table_write_row(5'd0), .table_write_data('0),
    .table_bank(1'b0),
    .row_valid, .row_eta, .row_towers, .row_scale, .row_calibration,
    .row_cyclic_valid, .row_cyclic_eta, .row_cyclic,
    .bad_link_mask, .bad_link_count, .event_crossing, .event_crossing_valid
  );

  // link data: every tower is nonzero, so a zeroed or substituted tower shows. Link 3 misses
  // row 5, link 7 is zeroed from row 10, link 9 has a frame error and link 12 misses its status.
  function automatic logic [7:0] live_tower(input int id, input int eta, input int phi);
    return 8'((id * 7 + eta * 13 + phi * 3) % 255 + 1);
  endfunction

  int read_event;

  always @(posedge core_clock or posedge core_reset)
    if (core_reset) begin
      deskew_read_missing <= '1;
      deskew_read_zeroed  <= '0;
      deskew_read_bad     <= '0;
    end else if (read_enable) begin
      int id;
      id = (read_slot == 5'd0) ? event_id : read_event;
      if (read_slot == 5'd0) read_event <= event_id;
      deskew_read_missing <= '0;
      deskew_read_zeroed  <= '0;
      deskew_read_bad     <= '0;
      if (read_slot == 5'(ETA_COUNT)) begin
        for (int link = 0; link < 32; link++) deskew_read_data[16*link +: 16] <= {12'(id % 3564), 4'd0};
        deskew_read_missing[12] <= 1'b1;
        deskew_read_bad[9] <= 1'b1;
      end else begin
        for (int phi = 0; phi < 64; phi++)
          deskew_read_data[8*phi +: 8] <= (phi / 2 == 7 && read_slot >= 5'd10) ? 8'd0 : live_tower(id, read_slot, phi);
        if (read_slot == 5'd5) deskew_read_missing[3] <= 1'b1;
        if (read_slot >= 5'd10) deskew_read_zeroed[7] <= 1'b1;
      end
    end

  // framer stand-in: chunk r of event id in cycle 175 + r, an error frame every fifth event
  function automatic logic [63:0] chunk_value(input int id, input int link, input int r);
    return {16'hC0DE, 16'(id), 8'(link), 8'(r), 16'(id * 31 + r)};
  endfunction

  function automatic bit error_event(input int id);
    return id % 5 == 3;
  endfunction

  always @(posedge core_clock) begin
    payload_chunk_valid <= event_cycle >= 7'd66 && event_cycle < 7'd72;
    if (event_cycle >= 7'd66 && event_cycle < 7'd72) begin
      int r;
      r = int'(event_cycle) - 66;
      payload_chunk <= {chunk_value(event_id - 1, 1, r), chunk_value(event_id - 1, 0, r)};
      payload_error <= error_event(event_id - 1);
    end
  end

  // record of every event: the rows on the row bus and the link status seen by the image
  logic [511:0] rows_seen [int];
  int           row_cycle_seen [int];
  int           row_event;

  always @(posedge core_clock)
    if (row_valid) begin
      int id;
      id = (row_eta == 5'd0) ? event_id : row_event;
      if (row_eta == 5'd0) row_event <= event_id;
      rows_seen[32*(id) + (row_eta)] = row_towers;
      row_cycle_seen[32*(id) + (row_eta)] = int'(event_cycle);
    end

  // shadow of the playback memory and the reference sequence of played events
  logic [31:0] shadow [12288];
  bit          word_unknown [int];
  logic [31:0] word_override [int];
  bit          word_collision [int];
  bit          tb_enable = 0, tb_loop = 0, tb_active = 0, tb_finished = 0;
  int          tb_first = 0, tb_last = 0, tb_current = 0;
  int          played_event [int];
  int          expected_crossing [int];

  initial for (int i = 0; i < 12288; i++) shadow[i] = '0;

  always @(posedge core_clock)
    if (core_reset) begin
      tb_active = 0;
      tb_finished = 0;
    end else begin
      if (!tb_enable) tb_finished = 0;
      if (event_cycle == 7'd0) begin
        if (!tb_enable || !timing_valid) tb_active = 0;
        else if (!tb_active && !tb_finished) begin
          tb_active = 1;
          tb_current = tb_first;
        end else if (tb_active && tb_current != tb_last) tb_current = (tb_current + 1) % 32;
        else if (tb_active && tb_loop && fault != "sequence") tb_current = tb_first;
        else if (tb_active) begin
          tb_active = 0;
          tb_finished = 1;
        end
        if (tb_active) played_event[event_id] = tb_current;
        else if (played_event.exists(event_id)) played_event.delete(event_id);
        expected_crossing[event_id] = int'(own_crossing);
      end
    end

  // the decision of every event against the reference, read from PLAYBACK_STATUS's sources
  always @(posedge core_clock)
    if (!core_reset && event_cycle == 7'd1)
      check(playback_active == tb_active && (!tb_active || int'(dut.playback_event) == tb_current), "sequence",
            $sformatf("event %0d: active %0b event %0d, reference %0b %0d", event_id, playback_active,
                      dut.playback_event, tb_active, tb_current));

  // rows on the image bus in their data cycle 28 + 4 eta, and on the row bus at 31 + 4 eta
  function automatic logic [511:0] played_row(input int memory_event, input int eta);
    for (int word = 0; word < 16; word++)
      played_row[32*word +: 32] = shadow[384*memory_event + 16*eta + word];
  endfunction

  logic data_cycle;
  logic [4:0] data_slot;
  int data_event;

  always @(posedge core_clock) begin
    data_cycle <= read_enable;
    data_slot <= read_slot;
    if (read_enable && read_slot == 5'd0) data_event <= event_id;
  end

  always @(posedge core_clock)
    if (!core_reset && data_cycle && data_slot < 5'(ETA_COUNT) && played_event.exists(data_event)) begin
      int memory_event, eta;
      logic [511:0] expected;
      memory_event = played_event[data_event];
      eta = int'(data_slot);
      expected = played_row(memory_event, (fault == "rows" && eta == 7) ? 8 : eta);
      for (int word = 0; word < 16; word++) begin
        int address;
        address = 384*memory_event + 16*eta + word;
        if (word_override.exists(16384*data_event + address))
          expected[32*word +: 32] = word_override[16384*(data_event) + (address)];
        if (!word_unknown.exists(16384*data_event + address))
          check(image_read_data[32*word +: 32] == expected[32*word +: 32],
                word_collision.exists(16384*data_event + address) ? "collision" : "rows",
                $sformatf("event %0d row %0d word %0d", data_event, eta, word));
      end
      check(image_read_missing == '0 && image_read_zeroed == '0 && image_read_bad == '0, "rows",
            "error flags in a played row");
    end

  // the status word of a played event: no bad link, the own crossing, the playback bit
  always @(posedge core_clock)
    if (!core_reset && timing_valid && event_cycle == 7'(RESULT_CYCLE - EVENT_CYCLES)) begin
      int id;
      id = event_id - 1;
      if (played_event.exists(id) && rows_seen.exists(32*(id))) begin
        check(results_played == 1'b1, "status_word", $sformatf("playback bit of event %0d", id));
        check(bad_link_count == 6'd0, "status_word", $sformatf("bad links of played event %0d", id));
        check(int'(event_crossing) == expected_crossing[id] + (fault == "status_word" ? 1 : 0), "status_word",
              $sformatf("crossing %0d of played event %0d, %0d expected", event_crossing, id,
                        expected_crossing[id]));
      end else if (rows_seen.exists(32*(id)) && rows_seen.exists(32*(id - 1))) begin
        check(results_played == 1'b0, "status_word", $sformatf("playback bit of live event %0d", id));
        check(bad_link_count == 6'd4, "status_word", $sformatf("bad links of live event %0d", id));
      end
    end

  // register access
  task automatic core_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                             output logic [31:0] read_data);
    @(negedge core_clock);
    core_access_strobe = 1'b1;
    core_access_write = write;
    core_access_address = address;
    core_access_write_data = data;
    #1000;
    read_data = core_access_read_data;
    @(negedge core_clock);
    core_access_strobe = 1'b0;
    core_access_address = 16'hFFFF;
    core_access_write_data = '1;
  endtask

  task automatic core_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    core_access(1'b1, address, data, unused);
  endtask

  function automatic logic [31:0] playback_control(input bit enable, input bit loop, input int first, input int last);
    return {11'd0, 5'(last), 3'd0, 5'(first), 6'd0, loop, enable};
  endfunction

  task automatic set_playback(input bit enable, input bit loop, input int first, input int last);
    wait_cycle(50);
    core_write(16'h0800, playback_control(enable, loop, first, last));
    tb_enable = enable;
    tb_loop = loop;
    tb_first = first;
    tb_last = last;
  endtask

  task automatic eth_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output int latency);
    @(negedge eth_clock);
    eth_access_strobe = 1'b1;
    eth_access_write = write;
    eth_access_address = address;
    eth_access_write_data = data;
    @(negedge eth_clock);
    eth_access_strobe = 1'b0;
    eth_access_address = 16'hFFFF;
    eth_access_write_data = '1;
    latency = 1;
    while (!eth_access_done && latency < 8) begin
      @(negedge eth_clock);
      latency++;
    end
    read_data = eth_access_read_data;
  endtask

  task automatic eth_write(input int word, input logic [31:0] data);
    logic [31:0] unused;
    int latency;
    shadow[word] = (fault == "eth_window" && word == 1000) ? ~data : data;
    eth_access(1'b1, 16'(16'h4000 + word), data, unused, latency);
    check(latency == 4, "eth_window", $sformatf("write latency %0d", latency));
  endtask

  task automatic eth_read(input logic [15:0] address, output logic [31:0] data);
    int latency;
    eth_access(1'b0, address, '0, data, latency);
    check(latency == 4, "eth_window", $sformatf("read latency %0d at %h", latency, address));
  endtask

  function automatic logic [31:0] memory_pattern(input int word, input int seed);
    return 32'(word * 2654435761 + seed * 40503);
  endfunction

  task automatic wait_cycle(input int k);
    do begin
      @(posedge core_clock);
      #1000;
    end while (event_cycle != 7'(k));
  endtask

  task automatic wait_events(input int count);
    repeat (count) wait_cycle(1);
  endtask

  task automatic bcr();
    wait_cycle(0);
    timing_valid = 1'b1;
  endtask

  // spy reference: the events given to each slot, mirrored at every k = 0
  bit tb_arm = 0, tb_stop = 0, tb_accept_armed = 0, tb_arm_on_accept = 0, tb_armed_in_use = 0;
  int tb_next_slot = 0, tb_count = 0;
  int slot_event [32];

  always @(posedge core_clock)
    if (core_reset) begin
      tb_next_slot = 0;
      tb_count = 0;
      tb_armed_in_use = 0;
      tb_accept_armed = 0;
    end else begin
      bit armed;
      if (!tb_arm_on_accept) tb_accept_armed = 0;
      else if (accept_own) tb_accept_armed = 1;
      armed = tb_arm || tb_accept_armed;
      if (event_cycle == 7'd0) begin
        int base;
        base = (armed && !tb_armed_in_use) ? 0 : tb_count;
        tb_armed_in_use = armed;
        tb_count = base;
        if (armed && timing_valid && !(tb_stop && base == 32)) begin
          slot_event[tb_next_slot] = event_id;
          tb_next_slot = (tb_next_slot + 1) % 32;
          tb_count = (base == 32) ? 32 : base + 1;
        end
      end
    end

  task automatic set_spy(input bit arm, input bit stop, input bit arm_on_accept);
    wait_cycle(50);
    core_write(16'h0900, {29'd0, arm_on_accept, stop, arm});
    tb_arm = arm;
    tb_stop = stop;
    tb_arm_on_accept = arm_on_accept;
  endtask

  task automatic wait_spy_idle();
    logic [31:0] status;
    int tries = 0;
    do begin
      if (fault != "spy_idle") wait_events(1);
      core_access(1'b0, 16'h0901, '0, status);
      tries++;
    end while (status[0] && tries < (fault == "spy_idle" ? 1 : 50));
    check(!status[0], "spy_idle", "capturing never ended");
  endtask

  // expected spy words of an event, from the row bus record and the stand-ins
  function automatic logic [31:0] spy_expected(input int id, input int word);
    if (word < 384) return rows_seen[32*(id) + (word / 16)][32*(word % 16) +: 32];
    if (word < 408) begin
      int link, chunk;
      link = (word - 384) / 12;
      chunk = ((word - 384) % 12) / 2;
      if (error_event(id)) return '0;
      if (fault == "spy_payload" && word == 390) return '0;
      return chunk_value(id, link, chunk)[32*(word % 2) +: 32];
    end
    for (int i = 0; i < 4; i++) begin
      int link;
      link = 4 * (word - 408) + i;
      spy_expected[8*i +: 8] = 8'd0;
      if (!played_event.exists(id))
        case (link)
          3, 12: spy_expected[8*i +: 8] = 8'b0011;
          7: spy_expected[8*i +: 8] = 8'b0101;
          9: spy_expected[8*i +: 8] = (fault == "spy_status") ? 8'b0001 : 8'b1001;
          default: ;
        endcase
    end
  endfunction

  task automatic check_slot(input int slot, input int id, input string group);
    logic [31:0] data;
    int mismatches [3] = '{0, 0, 0};
    for (int word = 0; word < 416; word++) begin
      int region;
      region = (word < 384) ? 0 : (word < 408) ? 1 : 2;
      eth_read(16'(16'h8000 + 416 * slot + word), data);
      if (data !== spy_expected(id, word)) begin
        mismatches[region]++;
        if (mismatches[region] <= 2)
          $display("  slot %0d word %0d: %h, %h expected (event %0d)", slot, word, data, spy_expected(id, word), id);
      end
    end
    check(mismatches[0] == 0, group, $sformatf("towers of slot %0d, event %0d", slot, id));
    check(mismatches[1] == 0, "spy_payload", $sformatf("payloads of slot %0d, event %0d", slot, id));
    check(mismatches[2] == 0, "spy_status", $sformatf("link status of slot %0d, event %0d", slot, id));
  endtask

  task automatic check_spy_status(input int next_slot, input int count, input string group);
    logic [31:0] status;
    core_access(1'b0, 16'h0901, '0, status);
    check(status[12:8] == 5'(next_slot) && status[21:16] == 6'(count), group,
          $sformatf("SPY_STATUS %h, next slot %0d and count %0d expected", status, next_slot, count));
  endtask

  // test sequence
  logic [31:0] data;

  initial begin
    #50000;
    core_power_on_reset = 1'b0;
    eth_reset = 1'b0;
    #20000;
    @(negedge core_clock);
    core_reset = 1'b0;
    bcr();

    // retained controls: power-on values, a blocked write, read back
    core_access(1'b0, 16'h0800, '0, data);
    check(data == '0, "registers", "PLAYBACK_CONTROL after power-on");
    retained_block = 1'b1;
    core_write(16'h0900, 32'h7);
    retained_block = 1'b0;
    core_access(1'b0, 16'h0900, '0, data);
    check(data == '0, "registers", "blocked write landed");
    core_write(16'h0800, 32'hFFFF_FFFF);
    core_access(1'b0, 16'h0800, '0, data);
    check(data == (fault == "registers" ? 32'h001F_1F07 : 32'h001F_1F03), "registers",
          $sformatf("PLAYBACK_CONTROL reads %h", data));
    core_write(16'h0800, 32'h0);

    // load the playback memory through the Ethernet window and read a quarter back
    for (int word = 0; word < 12288; word++) eth_write(word, memory_pattern(word, 1));
    for (int word = 0; word < 12288; word += 4) begin
      eth_read(16'(16'h4000 + word), data);
      check(data == shadow[word], "eth_window", $sformatf("playback word %0d reads %h", word, data));
    end

    // live events pass through
    wait_events(3);
    for (int id = event_id - 3; id < event_id - 1; id++)
      for (int eta = 0; eta < 24; eta++) begin
        logic [511:0] expected;
        for (int phi = 0; phi < 64; phi++)
          expected[8*phi +: 8] = (phi / 2 == 3 && eta == 5) || (phi / 2 == 7 && eta >= 10) ? 8'd0
                                                                                          : live_tower(id, eta, phi);
        check(rows_seen[32*(id) + (eta)] == expected, "rows", $sformatf("live event %0d row %0d", id, eta));
      end

    // single pass over events 3 to 6, with the spy armed to wrap
    set_spy(1'b1, 1'b0, 1'b0);
    set_playback(1'b1, 1'b0, 3, 6);
    wait_events(7);
    core_access(1'b0, 16'h0801, '0, data);
    check(data == {19'd0, 5'd6, 8'd0}, "sequence", $sformatf("PLAYBACK_STATUS after the pass %h", data));
    begin
      int count = 0;
      foreach (played_event[id]) count++;
      check(count == 4, "sequence", $sformatf("%0d events played in one pass", count));
    end
    wait_events(2);

    // row timing on the row bus
    foreach (row_cycle_seen[key]) if (key / 32 > 2 && key / 32 < event_id - 2)
      check(row_cycle_seen[key] == (ROW_LANE_CYCLE + 4 * (key % 32)) % EVENT_CYCLES, "rows",
            $sformatf("row %0d of event %0d at k = %0d", key % 32, key / 32, row_cycle_seen[key]));

    // the pass does not start again until enable has been 0
    begin
      int previous = 0, after = 0;
      foreach (played_event[id]) previous++;
      wait_events(3);
      foreach (played_event[id]) after++;
      check(previous == after, "sequence", "a finished pass started again");
    end

    // loop over a range that wraps past event 31, with writes and reads in the background
    set_playback(1'b0, 1'b0, 0, 0);
    set_playback(1'b1, 1'b1, 30, 1);
    fork
      wait_events(12);
      for (int i = 0; i < 200; i++) begin
        int word;
        word = 384 * (10 + i % 8) + (i * 37) % 384;
        eth_write(word, memory_pattern(word, 2));
        eth_read(16'(16'h4000 + word), data);
        check(data == shadow[word], "eth_window", $sformatf("word %0d during play", word));
      end
    join
    core_access(1'b0, 16'h0801, '0, data);
    check(data[0] == 1'b1, "sequence", "loop stopped");

    // collisions: a write to a word of the played event before its row read is used, one after
    // is not, and one at the read leaves that word undefined for the event only. The RAM reads
    // quarter q of row eta at the edge that ends cycle 21 + 4 eta + q, and a window write strobed
    // in cycle k reaches the RAM at the edge that ends cycle k + 1 when the clocks are aligned.
    begin
      int id, memory_event, word_before, word_after, word_same;
      wait_cycle(1);
      id = event_id;
      memory_event = played_event[id];
      word_before = 384 * memory_event + 16 * 12 + 3;
      word_after = 384 * memory_event + 16 * 2 + 5;
      word_same = 384 * memory_event + 16 * 16 + 9;
      word_collision[16384*id + word_before] = 1;
      word_collision[16384*id + word_after] = 1;
      wait_cycle(21 + 4 * 2 + 1 + 4);
      if (fault != "collision") word_override[16384*(id) + (word_after)] = shadow[word_after];
      eth_write(word_after, 32'hAFAF_AFAF);
      wait_cycle(60);
      eth_write(word_before, 32'hB0B0_B0B0);
      wait_cycle(21 + 4 * 16 + 2 - 1);
      word_unknown[16384*(id) + (word_same)] = 1;
      eth_write(word_same, 32'h5A5A_5A5A);
      eth_read(16'(16'h4000 + word_same), data);
      check(data == 32'h5A5A_5A5A, "collision", "memory holds the colliding write");
      eth_read(16'(16'h4000 + word_after), data);
      check(data == 32'hAFAF_AFAF, "collision", "memory holds the late write");
      check(event_id == id, "collision", "the three writes fell into two events");
    end

    // stop the loop; the spy has wrapped and holds the last 32 events
    set_spy(1'b0, 1'b0, 1'b0);
    set_playback(1'b0, 1'b0, 0, 0);
    wait_spy_idle();
    for (int slot = 0; slot < 32; slot++) check_slot(slot, slot_event[slot], "spy_wrap");
    check_spy_status(tb_next_slot, fault == "spy_wrap" ? 31 : 32, "spy_wrap");

    // spy reads of a slot while it is being captured: the words end up as captured
    set_spy(1'b1, 1'b1, 1'b0);
    fork
      wait_events(36);
      for (int i = 0; i < 300; i++) eth_read(16'(16'h8000 + 416 * ((tb_next_slot + 31) % 32) + i % 416), data);
    join
    check_spy_status(tb_next_slot, 32, "spy_stop");
    core_access(1'b0, 16'h0901, '0, data);
    check(data[0] == 1'b0, "spy_stop", "still capturing when full");
    for (int slot = 0; slot < 32; slot++) check_slot(slot, slot_event[slot], "spy_stop");
    if (fault == "spy_stop") check_slot(0, slot_event[0] + 1, "spy_stop");
    set_spy(1'b0, 1'b0, 1'b0);

    // started by an own accept: nothing is taken before it, then the next events are
    set_spy(1'b0, 1'b1, 1'b1);
    wait_events(3);
    core_access(1'b0, 16'h0901, '0, data);
    check(data[1] == 1'b1 && data[21:16] == 6'd32, "accept_start", $sformatf("waiting status %h", data));
    wait_cycle(40);
    @(negedge core_clock);
    accept_own = 1'b1;
    @(negedge core_clock);
    accept_own = 1'b0;
    wait_events(4);
    set_spy(1'b0, 1'b1, 1'b0);
    wait_spy_idle();
    check_spy_status(tb_next_slot, 4, "accept_start");
    for (int i = 1; i <= 4; i++) begin
      int slot;
      slot = (tb_next_slot + 32 - i) % 32;
      check_slot(slot, slot_event[slot] + (fault == "accept_start" ? 1 : 0), "accept_start");
    end

    // played events in the spy hold the playback towers and zero link status
    set_spy(1'b1, 1'b0, 1'b0);
    set_playback(1'b1, 1'b0, 20, 21);
    wait_events(5);
    set_spy(1'b0, 1'b0, 1'b0);
    set_playback(1'b0, 1'b0, 0, 0);
    wait_spy_idle();
    for (int i = 1; i <= 5; i++) begin
      int slot;
      slot = (tb_next_slot + 32 - i) % 32;
      check_slot(slot, slot_event[slot], "spy_playback");
      if (played_event.exists(slot_event[slot]))
        check(rows_seen[32 * slot_event[slot]]
              == played_row(played_event[slot_event[slot]] + (fault == "spy_playback" ? 1 : 0), 0), "spy_playback",
              "spy towers of a played event");
    end

    // core reset in the middle of a played event: the controls survive, the status clears,
    // the links pass at once, and the pass starts again at first after the next BCR
    set_playback(1'b1, 1'b0, 8, 11);
    wait_events(2);
    wait_cycle(70);
    core_reset = 1'b1;
    #1000;
    check(image_read_data === deskew_read_data && image_read_missing === deskew_read_missing, "core_reset",
          "links not passed through during the reset");
    timing_valid = 1'b0;
    tb_active = 0;
    tb_finished = 0;

    // the Ethernet windows keep working while the core is in reset
    eth_write(5000, 32'hC0FF_EE00);
    eth_read(16'h4000 + 16'd5000, data);
    check(data == (fault == "core_reset" ? 32'hC0FF_EE01 : 32'hC0FF_EE00), "core_reset",
          $sformatf("playback window during a core reset reads %h", data));
    eth_read(16'h8000 + 16'd416 * 16'(tb_next_slot == 0 ? 31 : tb_next_slot - 1), data);
    repeat (20) @(negedge core_clock);

    // the first cycle after the release takes a register read
    core_reset = 1'b0;
    core_access_strobe = 1'b1;
    core_access_address = 16'h0801;
    #1000;
    check(core_access_read_data == '0, "core_reset",
          $sformatf("PLAYBACK_STATUS in the first cycle after the reset %h", core_access_read_data));
    @(negedge core_clock);
    core_access_strobe = 1'b0;
    core_access(1'b0, 16'h0800, '0, data);
    check(data == playback_control(1, 0, 8, 11), "core_reset", $sformatf("PLAYBACK_CONTROL after reset %h", data));
    repeat (150) @(negedge core_clock);
    bcr();
    #1000;
    wait_cycle(2);
    core_access(1'b0, 16'h0801, '0, data);
    check(data == {19'd0, 5'(fault == "core_reset" ? 9 : 8), 8'd1}, "core_reset",
          $sformatf("PLAYBACK_STATUS at the first event after the reset %h", data));
    wait_events(6);
    eth_read(16'h4000 + 16'd384 * 16'd9, data);
    check(data == shadow[384 * 9], "core_reset", "playback memory after a core reset");

    // Ethernet reset during an access: no answer. A reset seen on the edge that samples the
    // strobe drops the write, and one seen an edge later lets it land. The first access after
    // the release works.
    for (int late = 0; late < 2; late++) begin
      logic [31:0] previous, wanted;
      int latency;
      previous = shadow[4000 + late];
      @(negedge eth_clock);
      eth_access_strobe = 1'b1;
      eth_access_write = 1'b1;
      eth_access_address = 16'h4000 + 16'(4000 + late);
      eth_access_write_data = 32'hDEAD_BEEF;
      if (!late) eth_reset = 1'b1;
      @(negedge eth_clock);
      eth_access_strobe = 1'b0;
      eth_reset = 1'b1;
      repeat (4) begin
        @(negedge eth_clock);
        check(!eth_access_done, "eth_reset", "access answered during the reset");
      end

      // the first cycle after the release takes the next access
      @(negedge eth_clock);
      eth_reset = 1'b0;
      eth_access_strobe = 1'b1;
      eth_access_write = 1'b0;
      latency = 0;
      do begin
        @(negedge eth_clock);
        eth_access_strobe = 1'b0;
        latency++;
      end while (!eth_access_done && latency < 8);
      data = eth_access_read_data;
      wanted = (late != 0) != (fault == "eth_reset") ? 32'hDEAD_BEEF : previous;
      check(latency == 4 && data == wanted, "eth_reset",
            $sformatf("first access after a reset %0d edges after the strobe: latency %0d, %h", late, latency, data));
      if (late) shadow[4000 + late] = 32'hDEAD_BEEF;
    end

    wait_events(2);
    foreach (group_failures[group]) $display("group %s: %0d failures", group, group_failures[group]);
    if (failures == 0) $display("PASS playback_tb: %0d checks", checks);
    else $display("FAIL playback_tb: %0d of %0d checks failed", failures, checks);
    $finish;
  end

  initial begin
    #400ms;
    $display("FAIL playback_tb: time-out");
    $finish;
  end

endmodule
