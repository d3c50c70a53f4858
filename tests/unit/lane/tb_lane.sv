module tb_lane #(
  parameter int DISTRIBUTION_STAGES = 2
);

  localparam int LANES = 16;
  localparam int MAX_EVENTS = 512;
  localparam int MAX_JETS = 32768;
  localparam int TOWERS = 1536;
  localparam int CANDIDATE_FIRST = 57;

  // run settings
  string vectors;
  int    deadline;
  int    event_count, jet_count;
  int    errors;

  logic [31:0]  counts [3];
  logic [11:0]  settings_words [97];
  logic [11:0]  next_words [97];
  int           commit_event;
  logic [511:0] towers_memory [MAX_EVENTS*24];
  logic [511:0] rows_memory [MAX_EVENTS*24];
  logic [3:0]   cyclic_memory [MAX_EVENTS*24];
  logic [95:0]  flags_memory [MAX_EVENTS*25];
  logic [511:0] status_memory [MAX_EVENTS];
  logic [50:0]  expected_status [MAX_EVENTS];
  logic [3:0]   control_memory [MAX_EVENTS];
  logic [52:0]  jets_memory [MAX_JETS];

  // expected jet of each tower: {present, et, pileup, saturated}
  logic [26:0]  expected [MAX_EVENTS*TOWERS];
  logic         seen [MAX_EVENTS*TOWERS];
  int           expected_per_event [MAX_EVENTS];
  int           seen_per_event [MAX_EVENTS];
  int           first_cycle [24], last_cycle [24];

  // the set at the start and the one committed in mid-traffic
  logic [24*12-1:0]    calibration [2];
  logic [72*11-1:0]    scale [2];

  initial begin
    if (!$value$plusargs("vectors=%s", vectors)) $fatal(1, "no +vectors=DIRECTORY");
    if (!$value$plusargs("deadline=%d", deadline)) deadline = 156;
    $readmemh({vectors, "/counts.hex"}, counts);
    event_count = counts[0];
    jet_count = counts[1];
    commit_event = counts[2];
    if (event_count < 2 || event_count > MAX_EVENTS - 4 || jet_count > MAX_JETS
        || (commit_event != 0 && (commit_event < 3 || commit_event >= event_count)))
      $fatal(1, "vector counts out of range: %0d events, %0d jets, commit at %0d", event_count, jet_count,
             commit_event);
    $readmemh({vectors, "/settings.hex"}, settings_words);
    $readmemh({vectors, "/settings_next.hex"}, next_words);
    $readmemh({vectors, "/towers.hex"}, towers_memory, 0, 24*event_count - 1);
    $readmemh({vectors, "/rows.hex"}, rows_memory, 0, 24*event_count - 1);
    $readmemh({vectors, "/cyclic.hex"}, cyclic_memory, 0, 24*event_count - 1);
    $readmemh({vectors, "/flags.hex"}, flags_memory, 0, 25*event_count - 1);
    $readmemh({vectors, "/status.hex"}, status_memory, 0, event_count - 1);
    $readmemh({vectors, "/expected_status.hex"}, expected_status, 0, event_count - 1);
    $readmemh({vectors, "/control.hex"}, control_memory, 0, event_count - 1);
    if (jet_count > 0) $readmemh({vectors, "/jets.hex"}, jets_memory, 0, jet_count - 1);

    for (int i = 0; i < 24; i++) begin
      calibration[0][12*i +: 12] = settings_words[1+i];
      calibration[1][12*i +: 12] = next_words[1+i];
    end
    for (int i = 0; i < 72; i++) begin
      scale[0][11*i +: 11] = settings_words[25+i][10:0];
      scale[1][11*i +: 11] = next_words[25+i][10:0];
    end

    for (int i = 0; i < MAX_EVENTS*TOWERS; i++) begin
      expected[i] = '0;
      seen[i] = 1'b0;
    end
    for (int e = 0; e < MAX_EVENTS; e++) begin
      expected_per_event[e] = 0;
      seen_per_event[e] = 0;
    end
    for (int r = 0; r < 24; r++) begin
      first_cycle[r] = 1000;
      last_cycle[r] = 0;
    end
    for (int j = 0; j < jet_count; j++) begin
      int e, index;
      e = int'(jets_memory[j][52:37]);
      index = int'(jets_memory[j][36:26]);
      if (e >= event_count || index >= TOWERS || expected[e*TOWERS + index][26])
        $fatal(1, "bad expected jet line %0d", j);
      expected[e*TOWERS + index] = {1'b1, jets_memory[j][25:0]};
      expected_per_event[e]++;
    end
    errors = 0;
  end

  // clock, reset and the event schedule
  logic core_clock = 1'b0;
  logic core_reset = 1'b1;
  always #4 core_clock = !core_clock;

  logic [6:0] event_cycle;
  logic       timing_valid;
  int         current_event;
  int         cycle;
  logic       reset_pulse;

  initial begin
    event_cycle   = 7'd0;
    timing_valid  = 1'b0;
    current_event = -1;
    cycle         = 0;
  end

  // the first set is written and committed before the schedule starts
  localparam int START_CYCLE = 300;

  always @(posedge core_clock) begin
    cycle <= cycle + 1;
    if (cycle == START_CYCLE) begin
      timing_valid  <= 1'b1;
      event_cycle   <= 7'd0;
      current_event <= 0;
    end else if (cycle > START_CYCLE) begin
      event_cycle <= (event_cycle == 7'd107) ? 7'd0 : event_cycle + 7'd1;
      if (event_cycle == 7'd107) current_event <= current_event + 1;
    end
  end

  // a skipped event has no timing at its row 0 read; a reset event is cut at k = 60
  logic [3:0] control;
  assign control = (current_event >= 0 && current_event < event_count) ? control_memory[current_event] : 4'd0;
  assign reset_pulse = control[1] && event_cycle >= 7'd60 && event_cycle < 7'd64;

  always @(posedge core_clock) begin
    if (cycle == 10) core_reset <= 1'b0;
    else if (cycle > START_CYCLE) core_reset <= reset_pulse;
    if (cycle > START_CYCLE)
      timing_valid <= !(control[0] && event_cycle >= 7'd19 && event_cycle < 7'd39);
  end

  // deskew read ports of the 32 links: each FIFO registers the request and reads in the next
  // cycle, with the data registered one cycle after the read
  logic         read_enable;
  logic [4:0]   read_slot;
  logic [511:0] read_data;
  logic [31:0]  read_missing, read_zeroed, read_bad;
  logic         request_valid = 1'b0;
  logic [4:0]   request_slot;

  function automatic int read_event(input logic [6:0] k);
    return (k >= 7'd27) ? current_event : current_event - 1;
  endfunction

  always @(posedge core_clock) begin
    request_valid <= read_enable;
    request_slot  <= read_slot;
  end

  always @(posedge core_clock) begin
    read_data    <= 'x;
    read_missing <= 'x;
    read_zeroed  <= 'x;
    read_bad     <= 'x;
    if (request_valid) begin
      int e;
      e = read_event(event_cycle);
      if (e < 0 || e >= event_count) begin
        read_data    <= '0;
        read_missing <= '0;
        read_zeroed  <= '0;
        read_bad     <= '0;
      end else if (request_slot < 5'd24) begin
        read_data    <= towers_memory[e*24 + int'(request_slot)];
        read_missing <= flags_memory[e*25 + int'(request_slot)][95:64];
        read_zeroed  <= flags_memory[e*25 + int'(request_slot)][63:32];
        read_bad     <= '0;
      end else begin
        read_data    <= status_memory[e];
        read_missing <= flags_memory[e*25 + 24][95:64];
        read_zeroed  <= '0;
        read_bad     <= flags_memory[e*25 + 24][31:0];
      end
    end
  end

  // requests: row eta at k = 26 + 4 eta and the status at k = 122, a cycle ahead of the reads
  int requests_checked = 0;

  always @(posedge core_clock)
    if (!core_reset && read_enable) begin
      int k;
      k = ((read_slot == 5'd24) ? 122 : 26 + 4*int'(read_slot)) % 108;
      requests_checked++;
      if (read_slot > 5'd24 || int'(event_cycle) != k) begin
        $display("ERROR read request of slot %0d at event cycle %0d", read_slot, event_cycle);
        errors++;
      end
    end

  // Settings through their register port: the first set is written and committed before the
  // schedule starts. The second set is written during event commit_event - 2 and committed at
  // k = 60 of the event before commit_event, so commit_event is the first to use it.
  logic         write_enable = 1'b0;
  logic [7:0]   write_address = 8'd0;
  logic [15:0]  write_data = 16'd0;
  logic [7:0]   seed_threshold;
  logic         table_write_enable, table_write_bank, table_bank;
  logic [4:0]   table_write_row;
  logic [44:0]  table_write_data;

  function automatic logic [7:0] settings_address(input int index);
    if (index == 0) return 8'h10;
    if (index < 25) return 8'h40 + 8'(index - 1);
    if (index < 97) return 8'h80 + 8'(index - 25);
    return 8'h19;
  endfunction

  int write_index = -1;
  bit writing_next = 1'b0;

  always @(posedge core_clock) begin
    write_enable <= 1'b0;
    if (cycle == 12) write_index <= 0;
    if (commit_event != 0 && current_event == commit_event - 2 && event_cycle == 7'd0) begin
      write_index <= 0;
      writing_next <= 1'b1;
    end
    if (write_index >= 0 && write_index < 97) begin
      write_enable  <= 1'b1;
      write_address <= settings_address(write_index);
      write_data    <= 16'(writing_next ? next_words[write_index] : settings_words[write_index]);
      write_index   <= write_index + 1;
    end
    if ((write_index == 97 && !writing_next)
        || (writing_next && current_event == commit_event - 1 && event_cycle == 7'd60)) begin
      write_enable  <= 1'b1;
      write_address <= settings_address(97);
      write_data    <= 16'd1;
      write_index   <= 98;
    end
  end

  /* verilator lint_off PINCONNECTEMPTY */
  settings settings_block (
    .core_clock, .power_on_reset(cycle < 2), .event_cycle, .timing_valid,
    .write_block(1'b0), .write_enable, .write_address, .write_data, .read_data(), .read_address(8'h19),
    .seed_threshold, .ht_threshold(), .input_delay(), .accept_offset(), .bcr_offset(), .slot_override_enable(),
    .slot_override(), .sample_edge_rising(), .timing_slot_delay(),
    .table_write_enable, .table_write_bank, .table_write_row, .table_write_data, .table_bank
  );
  /* verilator lint_on PINCONNECTEMPTY */

  always @(posedge core_clock)
    if (cycle == START_CYCLE && (settings_block.commit_pending || table_bank != 1'b1)) begin
      $display("ERROR the first set is not in use when the schedule starts");
      errors++;
    end

  // which set an event uses
  function automatic int set_of(input int e);
    return (commit_event != 0 && e >= commit_event) ? 1 : 0;
  endfunction

  // units under test
  logic         row_valid, row_sums_valid, row_cyclic_valid, event_crossing_valid;
  logic [4:0]   row_eta, row_cyclic_eta;
  logic [511:0] row_towers, row_far_towers;
  logic [32:0]  row_scale;
  logic [11:0]  row_calibration, event_crossing;
  logic [3:0]   row_cyclic;
  logic [31:0]  bad_link_mask;
  logic [5:0]   bad_link_count;

  event_image #(.DISTRIBUTION_STAGES(DISTRIBUTION_STAGES)) image (
    .core_clock, .core_reset, .event_cycle, .timing_valid,
    .read_enable, .read_slot, .read_data, .read_missing, .read_zeroed, .read_bad,
    .table_write_enable, .table_write_bank, .table_write_row, .table_write_data, .table_bank,
    .row_valid, .row_sums_valid, .row_eta, .row_towers, .row_scale, .row_calibration, .row_far_towers,
    .row_cyclic_valid, .row_cyclic_eta, .row_cyclic,
    .bad_link_mask, .bad_link_count, .event_crossing, .event_crossing_valid
  );

  logic [LANES-1:0] candidate_valid, candidate_saturated;
  logic [13:0]      candidate_et [LANES];
  logic [4:0]       candidate_eta [LANES];
  logic [5:0]       candidate_phi [LANES];
  logic [10:0]      candidate_pileup [LANES];

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    jet_lane #(.LANE(k)) lane (
      .core_clock, .core_reset,
      .row_valid, .row_eta, .row_towers, .row_far_towers, .row_scale, .row_calibration,
      .row_cyclic_valid, .row_cyclic_eta, .row_cyclic,
      .seed_threshold,
      .candidate_valid     (candidate_valid[k]),
      .candidate_et        (candidate_et[k]),
      .candidate_eta       (candidate_eta[k]),
      .candidate_phi       (candidate_phi[k]),
      .candidate_pileup    (candidate_pileup[k]),
      .candidate_saturated (candidate_saturated[k])
    );

    // internal rules the lane relies on
    bit row_passed;
    int last_take = -1000;

    always @(posedge core_clock)
      if (!core_reset) begin
        if (lane.seed.m4_valid && lane.seed.entry_passes) begin
          if (lane.seed.m4_position != 2'd0 && row_passed) begin
            $display("ERROR lane %0d: two positions of one row passed their entry tests", k);
            errors++;
          end
        end
        if (lane.seed.m4_valid) row_passed = lane.seed.entry_passes || (lane.seed.m4_position != 2'd0 && row_passed);
        if (lane.jet.pending_take) begin
          if (cycle - last_take < 7) begin
            $display("ERROR lane %0d: jets taken %0d cycles apart", k, cycle - last_take);
            errors++;
          end
          last_take = cycle;
        end
        if ((lane.seed.c_pass & (lane.seed.c_pass - 4'd1)) != 4'd0) begin
          $display("ERROR lane %0d: two seeds of one row passed (%b)", k, lane.seed.c_pass);
          errors++;
        end
        if (lane.seed.row_token && lane.seed.drain_step != 4'd0) begin
          $display("ERROR lane %0d: a row arrived while the last rows drained", k);
          errors++;
        end
        if (lane.jet.pending_valid && !lane.jet.pending_take && lane.seed_valid) begin
          $display("ERROR lane %0d: a local maximum arrived while another one waited", k);
          errors++;
        end
        if (lane.position_valid && lane.position != 2'd3 && lane.landed_valid) begin
          $display("ERROR lane %0d: rows closer than four cycles", k);
          errors++;
        end
      end
  end

  // which event a cycle belongs to for a given k
  function automatic int event_at(input int k);
    return (int'(event_cycle) >= k % 108) ? current_event - k / 108 : current_event - k / 108 - 1;
  endfunction

  function automatic bit checked(input int e);
    return e >= 0 && e < event_count && control_memory[e][1:0] == 2'd0;
  endfunction

  // the sums' copy of the row flag follows the bus's flag in every cycle
  always @(posedge core_clock)
    if (!core_reset && row_sums_valid !== row_valid) begin
      $display("ERROR the sums' row flag is %b and the bus's %b at event cycle %0d", row_sums_valid, row_valid,
               event_cycle);
      errors++;
    end

  // row bus: row eta at k = 31 + 4 eta with the zero-substituted towers and its settings
  always @(posedge core_clock)
    if (!core_reset && row_valid) begin
      int e, k;
      k = 31 + 4*int'(row_eta);
      e = event_at(k);
      if (row_eta > 5'd23 || int'(event_cycle) != k % 108) begin
        $display("ERROR row %0d on the bus at event cycle %0d", row_eta, event_cycle);
        errors++;
      end else if (checked(e)) begin
        if (row_towers !== rows_memory[e*24 + int'(row_eta)]) begin
          $display("ERROR event %0d row %0d: towers differ", e, row_eta);
          errors++;
        end
        if (row_calibration !== calibration[set_of(e)][12*row_eta +: 12]
            || row_scale !== scale[set_of(e)][33*row_eta +: 33]) begin
          $display("ERROR event %0d row %0d: settings differ", e, row_eta);
          errors++;
        end
      end
    end

  // cyclic flags at k = 39 + 4 eta
  always @(posedge core_clock)
    if (!core_reset && row_cyclic_valid) begin
      int e, k;
      k = 39 + 4*int'(row_cyclic_eta);
      e = event_at(k);
      if (row_cyclic_eta > 5'd23 || int'(event_cycle) != k % 108) begin
        $display("ERROR cyclic flags of row %0d at event cycle %0d", row_cyclic_eta, event_cycle);
        errors++;
      end else if (checked(e) && row_cyclic !== cyclic_memory[e*24 + int'(row_cyclic_eta)]) begin
        $display("ERROR event %0d row %0d: cyclic flags %b, expected %b", e, row_cyclic_eta, row_cyclic,
                 cyclic_memory[e*24 + int'(row_cyclic_eta)]);
        errors++;
      end
    end

  // link status of each event, registered by k = 127
  always @(posedge core_clock)
    if (!core_reset && event_cycle == 7'(127 - 108)) begin
      int e;
      e = current_event - 1;
      if (checked(e) && {event_crossing_valid, event_crossing, bad_link_count, bad_link_mask}
                        !== expected_status[e]) begin
        $display("ERROR event %0d: status %b %h %0d %h, expected %h", e, event_crossing_valid, event_crossing,
                 bad_link_count, bad_link_mask, expected_status[e]);
        errors++;
      end
    end

  // candidates: each must match a model jet of its event and arrive by the deadline
  always @(posedge core_clock)
    if (!core_reset)
      for (int k = 0; k < LANES; k++)
        if (candidate_valid[k]) begin
          int e, index, at;
          if (int'(event_cycle) + 108 <= deadline) begin
            e = current_event - 1;
            at = int'(event_cycle) + 108;
          end else begin
            e = current_event;
            at = int'(event_cycle);
          end
          index = int'(candidate_eta[k]) * 64 + int'(candidate_phi[k]);
          if (at < CANDIDATE_FIRST) begin
            $display("ERROR lane %0d: candidate (%0d, %0d) at k = %0d, outside every event window", k,
                     candidate_eta[k], candidate_phi[k], event_cycle);
            errors++;
          end else if (e < 0 || e >= event_count) begin
            $display("ERROR lane %0d: candidate (%0d, %0d) for event %0d", k, candidate_eta[k],
                     candidate_phi[k], e);
            errors++;
          end else if (candidate_phi[k] / 4 != 6'(k) || index >= TOWERS) begin
            $display("ERROR lane %0d: candidate at (%0d, %0d) outside the lane", k, candidate_eta[k],
                     candidate_phi[k]);
            errors++;
          end else if (control_memory[e][1:0] != 2'd0 && !expected[e*TOWERS + index][26]) begin
            $display("ERROR event %0d: candidate (%0d, %0d) from an event left out of the schedule", e,
                     candidate_eta[k], candidate_phi[k]);
            errors++;
          end else if (!expected[e*TOWERS + index][26]) begin
            $display("ERROR event %0d: candidate (%0d, %0d) et %0d is not a model jet", e, candidate_eta[k],
                     candidate_phi[k], candidate_et[k]);
            errors++;
          end else if (seen[e*TOWERS + index]) begin
            $display("ERROR event %0d: candidate (%0d, %0d) twice", e, candidate_eta[k], candidate_phi[k]);
            errors++;
          end else if ({candidate_et[k], candidate_pileup[k], candidate_saturated[k]}
                       !== expected[e*TOWERS + index][25:0]) begin
            $display("ERROR event %0d jet (%0d, %0d): et %0d pileup %0d saturated %b, model %0d %0d %b", e,
                     candidate_eta[k], candidate_phi[k], candidate_et[k], candidate_pileup[k],
                     candidate_saturated[k], expected[e*TOWERS + index][25:12],
                     expected[e*TOWERS + index][11:1], expected[e*TOWERS + index][0]);
            seen[e*TOWERS + index] = 1'b1;
            seen_per_event[e]++;
            errors++;
          end else begin
            seen[e*TOWERS + index] = 1'b1;
            seen_per_event[e]++;
            if (at < first_cycle[candidate_eta[k]]) first_cycle[candidate_eta[k]] = at;
            if (at > last_cycle[candidate_eta[k]]) last_cycle[candidate_eta[k]] = at;
          end
        end

  // after the deadline every model jet of the event must have been seen
  always @(posedge core_clock)
    if (event_cycle == 7'((deadline + 1) % 108) && current_event >= 1) begin
      int e;
      e = current_event - (deadline + 1) / 108;
      if (e >= 0 && e < event_count && seen_per_event[e] != expected_per_event[e]) begin
        errors++;
        $display("ERROR event %0d: %0d of %0d model jets seen by k = %0d", e, seen_per_event[e],
                 expected_per_event[e], deadline);
        for (int index = 0; index < TOWERS; index++)
          if (expected[e*TOWERS + index][26] && !seen[e*TOWERS + index])
            $display("  missing jet (%0d, %0d) et %0d", index / 64, index % 64,
                     expected[e*TOWERS + index][25:12]);
      end
      if (e == event_count - 1) begin
        int total;
        total = 0;
        for (int i = 0; i < event_count; i++) total += seen_per_event[i];
        $display("candidate k per seed row (first, last):");
        for (int r = 0; r < 24; r++)
          if (last_cycle[r] != 0) $display("  row %2d: %0d %0d", r, first_cycle[r], last_cycle[r]);
        $display("distribution stages %0d", DISTRIBUTION_STAGES);
        if (commit_event != 0) begin
          $display("second set committed in mid-traffic, in use from event %0d", commit_event);
          if (settings_block.commit_pending || table_bank != 1'b0) begin
            $display("ERROR the second set never turned current");
            errors++;
          end
        end
        $display("%0d events, %0d of %0d model jets matched, %0d read requests, %0d errors", event_count, total,
                 jet_count, requests_checked, errors);
        if (requests_checked < 25 * (event_count - 4)) begin
          $display("ERROR only %0d read requests", requests_checked);
          errors++;
        end
        if (errors == 0 && total == jet_count) $display("PASS");
        else $fatal(1, "FAIL");
        $finish;
      end
    end

  initial begin
    #(8 * 108 * (MAX_EVENTS + 4));
    $fatal(1, "FAIL: time-out");
  end

endmodule
