  // cases of the register bus testbench, included into bus_tb

  int scratch_value = 32'h5000_0000;

  function automatic int domain_address(input int domain);
    case (domain)
      0: return 32'h0118;
      1: return 32'h0431;
      2: return 32'h0503;
      default: return 32'h0013;
    endcase
  endfunction

  function automatic logic [1:0] issued_tag(input int domain);
    return request_tag[2*domain +: 2];
  endfunction

  // the request is a read of BOARD_ID, whose bus access marks time zero, then one access to
  // the domain: a write of a new scratch value for the core and a read elsewhere
  // core probes alternate between CORE_SCRATCH and CALIBRATION[5], whose write stages take the
  // retained-write block in the same way
  bit probe_calibration = 1'b0;

  task automatic build_probe(input int domain);
    start_request(0, 0);
    read_word(32'h0000);
    if (domain == 0) begin
      scratch_value++;
      write_word(probe_calibration ? 32'h0145 : domain_address(0), scratch_value);
    end else begin
      read_word(domain_address(domain));
    end
  endtask

  task automatic scratch_now(output logic [31:0] value);
    value = probe_calibration ? 32'(core.settings_block.calibration_shadow[5]) : core.core_scratch;
  endtask

  // outcome of the probe access, checked against what the target executed
  task automatic judge_probe(input int domain, input int executed_before,
                             input logic [31:0] scratch_before, input string what, output int status);
    logic [31:0] scratch;
    settle(400);
    status = operation_status(1);
    check(status == 0 || status == 1 || status == 3, $sformatf("%s: status %0d", what, status));
    check(executions[domain] - executed_before == (status == 0 ? 1 : 0),
          $sformatf("%s: status %0d with %0d executions", what, status,
                    executions[domain] - executed_before));
    if (domain == 0) begin
      scratch_now(scratch);
      check(scratch == (status == 0 ? (probe_calibration ? scratch_value & 32'hFFF : scratch_value) : scratch_before),
            $sformatf("%s: scratch 0x%08x after status %0d", what, scratch, status));
    end else if (status == 0) begin
      check(operation_word(1, 0) != 32'hFFFF_FFFF, $sformatf("%s: read data", what));
      // the receive counter stands still here, so status 0 must come with exactly its value
      if (domain == 3)
        check(operation_word(1, 0) == rx_frames,
              $sformatf("%s: status 0 with read data 0x%08x for RX_FRAMES 0x%08x", what, operation_word(1, 0), rx_frames));
    end
  endtask

  int outcome [4][4];

  // ethernet cycles from the reference access to the domain access of a probe
  int probe_gap = 0;

  task automatic measure_probe_gap(input int domain);
    time first, second;
    build_probe(domain);
    build[2] = 8'(expected_sequence >> 8);
    build[3] = 8'(expected_sequence);
    fork
      transact();
      begin
        wait_access();
        first = $time;
        wait_access();
        second = $time;
      end
    join
    probe_gap = int'((second - first) / 8000);
    check(probe_gap > 8 && probe_gap < 60, $sformatf("probe gap of %0d cycles", probe_gap));
  endtask

  // reset of the target asserted k ethernet cycles after the reference access
  task automatic reset_during_access(input int domain, input int k);
    int count_before, status;
    logic [31:0] scratch_before;
    logic [1:0] tag_before;
    time issued_at, reset_at;
    count_before = executions[domain];
    tag_before = issued_tag(domain);
    scratch_now(scratch_before);
    build_probe(domain);
    build[2] = 8'(expected_sequence >> 8);
    build[3] = 8'(expected_sequence);
    issued_at = 0;
    fork
      submit();
      begin
        wait_access();
        wait_access();
        repeat (k) @(posedge eth_clock);
        #1;
        assert_target_reset(domain);
        reset_at = $time;
        release_target_reset(domain, 0);
      end
      begin
        for (int cycle = 0; cycle < 3000 && issued_tag(domain) == tag_before; cycle++) @(posedge eth_clock);
        if (issued_tag(domain) != tag_before) issued_at = $time;
      end
    join
    // an access issued before the reset and not executed before it is never executed after it
    if (operation_status(1) == 0 && issued_at != 0 && issued_at < reset_at)
      check(executed_at[domain] < reset_at,
            $sformatf("reset of domain %0d at %0d: access issued before the reset executed after it", domain, k));
    if (header_status() == 0) expected_sequence = sequence_after(expected_sequence);
    judge_probe(domain, count_before, scratch_before, $sformatf("reset of domain %0d at %0d", domain, k), status);
    outcome[domain][status]++;
  endtask

  // reset held from before the request and released k ethernet cycles after the reference access
  task automatic access_after_release(input int domain, input int k);
    int count_before, status;
    logic [31:0] scratch_before;
    assert_target_reset(domain);
    settle(20);
    count_before = executions[domain];
    scratch_now(scratch_before);
    build_probe(domain);
    build[2] = 8'(expected_sequence >> 8);
    build[3] = 8'(expected_sequence);
    fork
      submit();
      begin
        wait_access();
        repeat (probe_gap + k - 8) @(posedge eth_clock);
        #1;
        domain_reset[domain] = 1'b0;
        if (domain == 0) begin
          target_edge(0);
          #1;
          core_retained_block = 1'b0;
        end
      end
    join
    if (header_status() == 0) expected_sequence = sequence_after(expected_sequence);
    judge_probe(domain, count_before, scratch_before, $sformatf("release of domain %0d at %0d", domain, k), status);
    check(status != 3, $sformatf("release of domain %0d at %0d: access cut without a reset", domain, k));
    outcome[domain][status]++;
  endtask

  // reset asserted k target edges after the execution
  task automatic reset_after_execution(input int domain, input int k);
    int count_before, status;
    logic [31:0] scratch_before;
    count_before = executions[domain];
    scratch_now(scratch_before);
    build_probe(domain);
    build[2] = 8'(expected_sequence >> 8);
    build[3] = 8'(expected_sequence);
    fork
      submit();
      begin
        while (executions[domain] == count_before) target_edge(domain);
        repeat (k) target_edge(domain);
        #1;
        reset_target(domain, 0);
      end
    join
    if (header_status() == 0) expected_sequence = sequence_after(expected_sequence);
    judge_probe(domain, count_before, scratch_before, $sformatf("reset %0d edges after execution in domain %0d", k, domain),
                status);
    check(status == 0, $sformatf("HS-3: access executed before the reset of domain %0d keeps status 0", domain));
  endtask

  // lane or PHY receive reset asserted just after the execution edge, before the result is taken:
  // status 0 must come with the data read before the reset
  task automatic reset_at_execution(input int domain);
    int count_before, status;
    logic [31:0] scratch_before;
    rx_frames = 32'h5A5A_0F0F;
    count_before = executions[domain];
    scratch_now(scratch_before);
    build_probe(domain);
    build[2] = 8'(expected_sequence >> 8);
    build[3] = 8'(expected_sequence);
    fork
      submit();
      begin
        forever begin
          #1;
          if (domain == 1 ? left.access_strobe : domain == 2 ? right.access_strobe : phy.access_strobe) break;
        end
        target_edge(domain);
        #1;
        reset_target(domain, 0);
      end
    join
    if (header_status() == 0) expected_sequence = sequence_after(expected_sequence);
    judge_probe(domain, count_before, scratch_before, $sformatf("reset at the execution in domain %0d", domain),
                status);
    check(status == 0, $sformatf("reset at the execution in domain %0d: status %0d", domain, status));
  endtask

  // ethernet reset k cycles after the issue of an access to the domain (HS-6)
  task automatic ethernet_reset_in_flight(input int domain, input int k);
    int count_before;
    bit answered;
    logic [1:0] tag_before;
    logic [31:0] value;
    int status;
    count_before = executions[domain];
    tag_before = issued_tag(domain);
    build_probe(domain);
    build[2] = 8'(expected_sequence >> 8);
    build[3] = 8'(expected_sequence);
    fork
      deliver(1'b0, answered);
      begin
        while (issued_tag(domain) == tag_before) @(posedge eth_clock);
        repeat (k) @(posedge eth_clock);
        #1;
        reset_ethernet(3);
      end
    join
    settle(400);
    check(executions[domain] - count_before == 1,
          $sformatf("HS-6: access to domain %0d in flight at an ethernet reset (tag %0d) executed %0d times",
                    domain, tag_before, executions[domain] - count_before));
    if (domain == 0) begin
      scratch_now(value);
      check(value == scratch_value, "HS-6: the cut-off write landed with its own data");
    end
    // the request was executed, so its repeat gets status 2
    submit();
    check(header_status() == 2 && response_count() == 0, "repeat after an ethernet reset gets status 2");
    expected_sequence = sequence_after(expected_sequence);
    read_register(domain_address(domain), value, status);
    check(status == 0, "HS-6: the next access after the ethernet reset is executed");
  endtask

  task automatic check_malformed(input string what);
    int count_before [4];
    int expected_before;
    for (int d = 0; d < 4; d++) count_before[d] = executions[d];
    expected_before = expected_sequence;
    submit();
    check(header_status() == 4 && response_count() == 0, $sformatf("malformed (%s): status 4", what));
    check(response_expected() == expected_before, $sformatf("malformed (%s): E unchanged", what));
    settle(50);
    for (int d = 0; d < 4; d++) check(executions[d] == count_before[d], $sformatf("malformed (%s): nothing executed", what));
  endtask

  // RESET_CONTROL pulses
  int reset_pulses [6] = '{0, 0, 0, 0, 0, 0};
  time ethernet_request_time = 0, response_sent_time = 0;

  always @(posedge eth_clock) begin
    for (int bit_index = 0; bit_index < 6; bit_index++) if (reset_request[bit_index]) reset_pulses[bit_index]++;
    if (reset_request[3]) ethernet_request_time = $time;
    if (response_sent) response_sent_time = $time;
  end

  task automatic run_cases();
    logic [31:0] value;
    int status;

    // RP-1: the first request after power-on is cut by an ethernet reset
    query();
    check(expected_sequence == 1, "E is 1 after power-on");
    start_request(0, 1);
    write_word(32'h4000 + 100, 32'h1111_0001);
    write_word(32'h4000 + 101, 32'h1111_0002);
    fork
      begin
        bit answered;
        deliver(1'b0, answered);
      end
      begin
        @(posedge playback_memory_done);
        #1;
        reset_ethernet(4);
      end
    join
    settle(20);
    submit();
    check(header_status() == 2 && response_count() == 0, "RP-1: repeat of a cut first request gets status 2");
    check(response_expected() == 2, "RP-1: E advanced when the first request was taken");
    check(playback_writes[100] == 1 && playback_writes[101] == 0, "RP-1: the cut request executed once, up to the reset");
    expected_sequence = 2;

    // ethernet registers
    expect_read(32'h0000, 32'h4C31_4A42, 0, "BOARD_ID");
    expect_read(32'h0001, 32'h1234_ABCD, 0, "BUILD_ID");
    expect_read(32'h0002, 32'h0000_010C, 0, "FIRMWARE_RELEASE");
    expect_read(32'h0003, 32'd5, 0, "GEOGRAPHIC_ADDRESS");
    expect_read(32'h0004, 32'hF, 0, "READY");
    expect_read(32'h0006, 32'h12345, 0, "CLOCK_STATUS");
    expect_read(32'h0007, 32'h0001_0002, 0, "CLOCK_EVENTS");
    expect_read(32'h0010, 32'hC0A8_2469, 0, "IP_ADDRESS after power-on");
    expect_read(32'h0011, 32'h0000_024C, 0, "MAC_ADDRESS_HIGH");
    expect_read(32'h0012, 32'h314A_4205, 0, "MAC_ADDRESS_LOW");
    expect_read(32'h0015, 32'd17, 0, "RX_DROPPED");
    expect_read(32'h0016, 32'd23, 0, "TX_FRAMES");
    expect_read(32'h0017, 32'h8000_0000, 0, "MDIO_COMMAND");
    expect_read(32'h0018, 32'h0000_BEEF, 0, "MDIO_READ_DATA");
    expect_write(32'h0008, 32'hCAFE_0001, 0, "ETH_SCRATCH write");
    expect_read(32'h0008, 32'hCAFE_0001, 0, "ETH_SCRATCH");
    check(mac_address == 48'h024C_314A_4205, "MAC address port");

    // status 2
    expect_read(32'h0009, 0, 2, "unmapped ethernet address");
    expect_write(32'h0000, 1, 2, "write to BOARD_ID");
    expect_write(32'h0004, 1, 2, "write to READY");
    expect_read(32'h011A, 0, 2, "unmapped core address");
    expect_write(32'h0120, 1, 2, "write to TIMING_STATUS");
    expect_write(32'h012E, 1, 2, "write to LINK_MISSING_MASK");
    expect_read(32'h0409, 0, 2, "unmapped lane offset");
    expect_write(32'h0408, 1, 2, "write to DELAY_TAP");
    expect_write(32'h0500, 1, 2, "write to LINK_STATUS");
    expect_write(32'h0601, 1, 2, "write to READOUT_OCCUPANCY");
    expect_read(32'h0700, 0, 2, "unmapped address 0x0700");
    expect_write(32'h8000, 1, 2, "write to the spy memory");
    expect_read(32'hB400, 0, 2, "address above the spy memory");
    expect_read(32'h3FFF, 0, 2, "address below the playback memory");
    check(executions[0] == 0 && executions[1] == 0 && executions[2] == 0 && executions[3] == 0,
          "status 2 reaches no target");

    // core registers
    expect_read(32'h0110, 32'd1, 0, "SEED_THRESHOLD default");
    expect_write(32'h0110, 32'd9, 0, "SEED_THRESHOLD write");
    expect_read(32'h0110, 32'd9, 0, "SEED_THRESHOLD");
    check(seed_threshold == 8'd1, "seed threshold port before the commit");
    expect_write(32'h0119, 32'd1, 0, "SETTINGS_COMMIT write");
    settle(100);
    expect_read(32'h0119, 32'd0, 0, "SETTINGS_COMMIT done");
    check(seed_threshold == 8'd9, "seed threshold port after the commit");
    expect_read(32'h0113, 32'd400, 0, "ACCEPT_OFFSET default");
    expect_write(32'h0118, 32'h5000_0000, 0, "CORE_SCRATCH write");
    expect_read(32'h0118, 32'h5000_0000, 0, "CORE_SCRATCH");
    expect_read(32'h0120, 32'h5, 0, "TIMING_STATUS");
    expect_read(32'h0121, 32'd1234, 0, "CROSSING_COUNTER");
    expect_read(32'h0122, 32'd5, 0, "SLOT");
    expect_read(32'h0125, 32'd900, 0, "LATENCY_MONITOR");
    expect_read(32'h012D, 32'h100, 0, "LINK_BAD_MASK");
    expect_read(32'h012E, 32'h200, 0, "LINK_MISSING_MASK");
    repeat (3) begin
      @(posedge core_clock);
      #1;
      accept = 1'b1;
      @(posedge core_clock);
      #1;
      accept = 1'b0;
    end
    expect_read(32'h0126, 32'd3, 0, "ACCEPT_COUNT");
    expect_write(32'h0126, 32'd77, 0, "ACCEPT_COUNT clear");
    expect_read(32'h0126, 32'd0, 0, "ACCEPT_COUNT after clear");

    // block write and read of the calibration table
    start_request(0, 0);
    add_operation(4, 32'h0140, 24, 300);
    add_operation(3, 32'h0140, 24, 0);
    transact();
    check(header_status() == 0 && operation_status(0) == 0 && operation_status(1) == 0, "calibration block access");
    for (int eta = 0; eta < 24; eta++) begin
      check(operation_word(1, eta) == 32'(300 + eta), $sformatf("calibration block read, word %0d", eta));
      check(core.settings_block.calibration_shadow[eta] == CALIBRATION_BITS'(300 + eta),
            $sformatf("calibration shadow, entry %0d", eta));
    end

    // a block that runs into an unmapped address has the status of its first failing word
    start_request(0, 0);
    add_operation(3, 32'h0117, 4, 0);
    transact();
    check(operation_status(0) == 2, "block read across 0x011A reports status 2");
    check(operation_word(0, 1) == 32'h5000_0000, "block read: words before the failing one are read");
    check(operation_word(0, 3) == 32'd0, "block read: the unmapped word reads zero");

    // readout and playback decoders, core and ethernet side
    expect_write(32'h0600, 32'd1, 0, "READOUT_CONTROL write");
    expect_read(32'h0600, 32'd1, 0, "READOUT_CONTROL");
    expect_read(32'h0601, 32'd3, 0, "READOUT_OCCUPANCY");
    expect_write(32'h0604, 32'hC0A8_2401, 0, "READOUT_DESTINATION_IP write");
    expect_read(32'h0604, 32'hC0A8_2401, 0, "READOUT_DESTINATION_IP");
    expect_write(32'h0800, 32'h0001_0203, 0, "PLAYBACK_CONTROL write");
    expect_read(32'h0800, 32'h0001_0203, 0, "PLAYBACK_CONTROL");
    expect_read(32'h0801, 32'h0000_0101, 0, "PLAYBACK_STATUS");
    expect_read(32'h8123, 32'h5959_8123, 0, "spy memory");
    start_request(0, 0);
    add_operation(4, 32'h4000 + 384, 256, 32'h7000_0000);
    add_operation(3, 32'h4000 + 384, 256, 0);
    transact();
    check(operation_status(0) == 0 && operation_status(1) == 0, "playback memory block access");
    begin
      bit all_equal;
      all_equal = 1'b1;
      for (int word = 0; word < 256; word++) begin
        if (operation_word(1, word) != 32'h7000_0000 + 32'(word)) all_equal = 1'b0;
        if (playback_writes[384 + word] != 1) all_equal = 1'b0;
      end
      check(all_equal, "playback memory block read returns the block written, each word once");
    end

    // lane registers
    left_pulses[3] = 100;
    right_pulses[0] = 55;
    settle(40);
    expect_read(32'h0430, 32'd1, 0, "LINK_STATUS link 3");
    expect_read(32'h0490, 32'd2, 0, "LINK_STATUS link 9");
    expect_read(32'h0438, 32'd43, 0, "DELAY_TAP link 3");
    expect_read(32'h0431, 32'd100, 0, "CODE_ERRORS link 3 after a pulse in every cycle");
    expect_read(32'h0432, 32'd0, 0, "DISPARITY_ERRORS link 3");
    expect_read(32'h0435, 32'd0, 0, "FRAME_ERRORS link 3");
    expect_read(32'h0441, 32'd0, 0, "CODE_ERRORS link 4");
    expect_read(32'h0503, RIGHT_CLEARED + 32'd55, 0, "CRC_ERRORS link 16");
    expect_write(32'h0431, 32'd0, 0, "CODE_ERRORS link 3 clear");
    expect_read(32'h0431, 32'd0, 0, "CODE_ERRORS link 3 after clear");
    left_pulses[3] = 5;
    left_pulses[4] = 9;
    settle(40);
    expect_read(32'h0431, 32'd5, 0, "CODE_ERRORS link 3 counts on after a clear");
    expect_read(32'h0441, 32'd9, 0, "CODE_ERRORS link 4");

    // clear in the cycle of a pulse: the pulse is lost, the three after it count
    race_active = 1'b1;
    expect_write(32'h0431, 32'd0, 0, "CODE_ERRORS link 3 clear during pulses");
    check(!race_active, "clear race: execution seen");
    settle(40);
    expect_read(32'h0431, 32'd3, 0, "CODE_ERRORS link 3 after a clear in a pulse train");
    expect_read(32'h0441, 32'd9, 0, "CODE_ERRORS link 4 kept by the clear of link 3");

    // saturation from the right side's preset
    right_pulses[0] = 300;
    settle(400);
    expect_read(32'h0503, 32'hFFFF_FFFF, 0, "CRC_ERRORS link 16 saturated");
    expect_write(32'h0503, 32'd0, 0, "CRC_ERRORS link 16 clear after saturation");
    right_pulses[0] = 2;
    settle(40);
    expect_read(32'h0503, RIGHT_CLEARED + 32'd2, 0, "CRC_ERRORS link 16 counts on after a clear");

    // lane reset with pulses still pending
    left_pulses[3] = 10;
    repeat (12) @(posedge lane_left_clock);
    assert_target_reset(1);
    release_target_reset(1, 0);
    settle(40);
    expect_read(32'h0431, 32'd0, 0, "CODE_ERRORS link 3 after a lane reset");
    expect_read(32'h0441, 32'd0, 0, "CODE_ERRORS link 4 after a lane reset");
    left_pulses[3] = 7;
    settle(40);
    expect_read(32'h0431, 32'd7, 0, "CODE_ERRORS link 3 counts after a lane reset");

    // PHY receive registers
    expect_read(32'h0013, 32'd1000, 0, "RX_FRAMES");
    expect_read(32'h0014, 32'd3, 0, "RX_FCS_ERRORS");
    expect_write(32'h0013, 32'd0, 0, "RX_FRAMES clear");
    expect_read(32'h0013, 32'd0, 0, "RX_FRAMES after clear");

    // malformed requests
    start_request(0, 0);
    build[0] = 8'd1;
    check_malformed("version 1");
    start_request(2, 0);
    check_malformed("kind 2");
    start_request(1, 0);
    read_word(32'h0000);
    check_malformed("query with an operation");
    start_request(0, 0);
    build[5] = 8'd1;
    check_malformed("header status byte set");
    start_request(0, 0);
    build[7] = 8'd1;
    check_malformed("expected number set in a request");
    start_request(0, 0);
    read_word(32'h0000);
    build.push_back(8'd0);
    check_malformed("a byte after the last operation");
    start_request(0, 0);
    read_word(32'h0000);
    void'(build.pop_back());
    check_malformed("operation header cut short");
    start_request(0, 0);
    add_operation(5, 32'h0000, 1, 0);
    check_malformed("operation code 5");
    start_request(0, 0);
    add_operation(1, 32'h0000, 2, 0);
    check_malformed("read with a count of 2");
    start_request(0, 0);
    add_operation(3, 32'h4000, 0, 0);
    check_malformed("block read of no words");
    start_request(0, 0);
    add_operation(3, 32'h4000, 257, 0);
    check_malformed("block read of 257 words");
    start_request(0, 0);
    add_operation(3, 32'hFFF0, 17, 0);
    check_malformed("block past address 0xFFFF");
    start_request(0, 0);
    read_word(32'h0000);
    build[12] = 8'd1;
    check_malformed("address bits 31:16 set");
    start_request(0, 0);
    add_operation(3, 32'h4000, 256, 0);
    add_operation(3, 32'h4000, 107, 0);
    check_malformed("response of 1,476 bytes");
    start_request(0, 0);
    for (int op = 0; op < 65; op++) read_word(32'h0000);
    check_malformed("65 operations");
    start_request(0, 0);
    build.delete();
    build.push_back(8'd2);
    build.push_back(8'd0);
    build.push_back(8'd0);
    check_malformed("request of 3 bytes");

    // the largest response, 1,472 bytes
    start_request(0, 0);
    add_operation(3, 32'h4000, 256, 0);
    add_operation(3, 32'h4000, 106, 0);
    transact();
    check(header_status() == 0 && response_length == 1472, "response of 1,472 bytes");

    // replay: lost response, repeat answered from the stored response without executing
    start_request(0, 0);
    write_word(32'h4000 + 200, 32'hAAAA_0001);
    read_word(32'h4000 + 200);
    build[2] = 8'(expected_sequence >> 8);
    build[3] = 8'(expected_sequence);
    lose_responses = 1;
    begin
      bit answered;
      deliver(1'b0, answered);
    end
    settle(100);
    start_request(0, 0);
    write_word(32'h4000 + 200, 32'hBBBB_0002);
    submit();
    check(header_status() == 0 && response_sequence() == 0, "sequence 0 executed between a request and its repeat");
    check(response_expected() == expected_sequence + 1, "sequence 0 leaves E as it is");
    start_request(0, 0);
    write_word(32'h4000 + 200, 32'hAAAA_0001);
    read_word(32'h4000 + 200);
    build[2] = 8'(expected_sequence >> 8);
    build[3] = 8'(expected_sequence);
    submit();
    check(header_status() == 1, "repeat after a lost response gets status 1");
    check(operation_word(1, 0) == 32'hAAAA_0001, "the replay carries the stored read data");
    check(playback_writes[200] == 2, "the repeat was not executed again");
    expected_sequence = sequence_after(expected_sequence);
    expect_read(32'h4000 + 200, 32'hBBBB_0002, 0, "the repeat did not write again");

    // duplicate: both copies arrive, the second gets the stored response
    start_request(0, 0);
    write_word(32'h4000 + 201, 32'hCCCC_0001);
    build[2] = 8'(expected_sequence >> 8);
    build[3] = 8'(expected_sequence);
    submit();
    check(header_status() == 0, "first copy executed");
    submit();
    check(header_status() == 1, "duplicate gets status 1");
    check(playback_writes[201] == 1, "duplicate not executed");
    expected_sequence = sequence_after(expected_sequence);

    // RP-4: a repeat from another source gets status 3
    request_source_port = 16'd40001;
    submit();
    check(header_status() == 3 && response_expected() == expected_sequence,
          "RP-4: repeat of E - 1 from another port gets status 3 with E");
    check(last_port == 40001, "response goes to the source port of its request");
    request_source_port = 16'd40000;
    check(playback_writes[201] == 1, "RP-4: not executed");

    // out of sequence: E + 1 and E - 2
    start_request(0, sequence_after(expected_sequence));
    write_word(32'h4000 + 202, 1);
    submit();
    check(header_status() == 3 && response_expected() == expected_sequence, "E + 1 gets status 3 with E");
    start_request(0, expected_sequence - 2);
    write_word(32'h4000 + 202, 1);
    submit();
    check(header_status() == 3, "E - 2 gets status 3");
    check(playback_writes[202] == 0, "out-of-sequence requests not executed");

    // ethernet reset keeps E and discards the stored response
    begin
      int count_before;
      count_before = expected_sequence;
      start_request(0, 0);
      write_word(32'h4000 + 203, 5);
      transact();
      reset_ethernet(5);
      query();
      check(expected_sequence == sequence_after(count_before), "ethernet reset keeps E");
      start_request(0, count_before);
      write_word(32'h4000 + 203, 5);
      submit();
      check(header_status() == 2, "repeat after an ethernet reset gets status 2");
      check(playback_writes[203] == 1, "status 2 executes nothing");
    end

    // a request cut between its operations by an ethernet reset
    start_request(0, 0);
    write_word(32'h4000 + 204, 1);
    write_word(32'h4000 + 205, 2);
    write_word(32'h4000 + 206, 3);
    build[2] = 8'(expected_sequence >> 8);
    build[3] = 8'(expected_sequence);
    fork
      begin
        bit answered;
        deliver(1'b0, answered);
      end
      begin
        @(posedge playback_memory_done);
        @(posedge playback_memory_done);
        #1;
        reset_ethernet(3);
      end
    join
    settle(50);
    submit();
    check(header_status() == 2, "request cut between operations: repeat gets status 2");
    check(playback_writes[204] == 1 && playback_writes[205] <= 1 && playback_writes[206] == 0,
          "request cut between operations: each operation at most once");
    expected_sequence = sequence_after(expected_sequence);

    // RESET_CONTROL
    begin
      int pulses_before [6];
      for (int i = 0; i < 6; i++) pulses_before[i] = reset_pulses[i];
      expect_write(32'h0005, 32'h37, 0, "RESET_CONTROL without the ethernet bit");
      for (int i = 0; i < 6; i++)
        check(reset_pulses[i] - pulses_before[i] == (i == 3 ? 0 : 1), $sformatf("RESET_CONTROL bit %0d", i));
      start_request(0, 0);
      write_word(32'h0005, 32'h08);
      read_word(32'h0000);
      transact();
      settle(5);
      check(reset_pulses[3] - pulses_before[3] == 1, "RESET_CONTROL ethernet bit");
      check(ethernet_request_time >= response_sent_time && response_sent_time != 0,
            "ethernet reset requested after the response was sent");
      expect_read(32'h0005, 32'd0, 0, "RESET_CONTROL reads 0");
    end

    // retained-write block and its acknowledge
    @(posedge eth_clock);
    #1;
    core_retained_block = 1'b1;
    repeat (5) @(posedge core_clock);
    #1;
    check(core_block_ack, "block acknowledged within four core cycles");
    core_retained_block = 1'b0;
    repeat (5) @(posedge core_clock);
    #1;
    check(!core_block_ack, "acknowledge follows the block down");

    // status 1 for a domain held in reset
    for (int domain = 0; domain < 4; domain++) begin
      int count_before;
      assert_target_reset(domain);
      settle(10);
      count_before = executions[domain];
      expect_read(domain_address(domain), 0, 1, $sformatf("domain %0d in reset", domain));
      check(executions[domain] == count_before, "status 1 executes nothing");
      expect_read(32'h0004, 32'(4'hF & ~(4'b1 << domain)), 0, "READY shows the domain in reset");
      release_target_reset(domain, 0);
      settle(10);
    end

    // access before, during and after a reset of each target domain (HS-1, HS-2, HS-5)
    for (int domain = 0; domain < 4; domain++) begin
      measure_probe_gap(domain);
      for (int k = 0; k < 12; k++) begin
        probe_calibration = k % 2 == 1;
        reset_during_access(domain, k);
      end
      probe_calibration = 1'b0;
      for (int k = 0; k < 16; k++) access_after_release(domain, k);
      for (int k = 0; k < 4; k++) reset_after_execution(domain, k);
      if (domain != 0) reset_at_execution(domain);
    end
    for (int domain = 0; domain < 4; domain++) begin
      $display("bus: domain %0d around resets: %0d done, %0d not ready, %0d cut off", domain,
               outcome[domain][0], outcome[domain][1], outcome[domain][3]);
      check(outcome[domain][3] > 0, $sformatf("domain %0d: some access was cut off with status 3", domain));
      check(outcome[domain][0] > 0, $sformatf("domain %0d: some access executed before its reset", domain));
      check(outcome[domain][1] > 0, $sformatf("domain %0d: some access found the domain not ready", domain));
    end

    // ethernet reset with an access in flight at each tag value (HS-6)
    for (int domain = 0; domain < 4; domain++) begin
      for (int k = 0; k < 4; k++) ethernet_reset_in_flight(domain, k);
    end

    // after an ethernet reset, an access to another domain waits until the one in flight is done
    begin
      bit answered;
      time core_time, lane_time;
      int lane_before;
      core_retained_block = 1'b1;
      settle(10);
      build_probe(0);
      build[2] = 8'(expected_sequence >> 8);
      build[3] = 8'(expected_sequence);
      fork
        deliver(1'b0, answered);
        begin
          logic [1:0] tag_before;
          tag_before = issued_tag(0);
          while (issued_tag(0) == tag_before) @(posedge eth_clock);
          settle(2);
          reset_ethernet(3);
        end
      join
      expected_sequence = sequence_after(expected_sequence);
      lane_before = executions[1];
      fork
        begin
          start_request(0, 0);
          read_word(domain_address(1));
          submit();
          check(operation_status(0) == 0, "access to another domain after an ethernet reset is executed");
        end
        begin
          settle(300);
          check(executions[1] == lane_before, "access to another domain waits for the access in flight");
          core_retained_block = 1'b0;
          while (!core.access_strobe) @(posedge core_clock);
          core_time = $time;
          while (executions[1] == lane_before) @(posedge lane_left_clock);
          lane_time = $time;
          check(lane_time > core_time, "access in flight executes before the next one in another domain");
        end
      join
    end

    // RP-2: the numbers wrap from 65,535 to 1, which takes about 60,000 requests, so mutant runs
    // that do not aim at it leave it out with +quick
    if ($test$plusargs("quick")) begin
      $display("bus: wrap case left out (+quick)");
      return;
    end
    while (expected_sequence != 65534) begin
      start_request(0, 0);
      transact();
    end
    start_request(0, 0);
    write_word(32'h4000 + 210, 1);
    transact();
    start_request(0, 0);
    write_word(32'h4000 + 211, 2);
    transact();
    check(expected_sequence == 1, "E wraps from 65,535 to 1");
    start_request(0, 65535);
    write_word(32'h4000 + 211, 2);
    submit();
    check(header_status() == 1 && response_expected() == 1, "RP-2: repeat of 65,535 after the wrap gets status 1");
    start_request(0, 65534);
    write_word(32'h4000 + 210, 1);
    submit();
    check(header_status() == 3, "RP-2: copy of 65,534 after the wrap gets status 3");
    check(playback_writes[210] == 1 && playback_writes[211] == 1, "RP-2: each executed once");
    start_request(0, 0);
    read_word(32'h0000);
    transact();
    check(header_status() == 0 && expected_sequence == 2, "request 1 executed after the wrap");
  endtask
