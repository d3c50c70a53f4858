`timescale 1ps/1ps

module bus_tb;
  import board_pkg::*;

  int checks = 0;
  int failures = 0;

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      failures++;
      $display("FAIL %s", what);
    end
  endtask

  // clocks: every target domain runs on its own clock against the ethernet clock
  logic eth_clock = 1'b0, core_clock = 1'b0, lane_left_clock = 1'b0, lane_right_clock = 1'b0;
  logic rx_clock = 1'b0;

  always #4000 eth_clock = !eth_clock;
  always #4159 core_clock = !core_clock;
  always #3326 lane_left_clock = !lane_left_clock;
  always #3331 lane_right_clock = !lane_right_clock;
  always #4001 rx_clock = !rx_clock;

  // resets: index 0 core, 1 lane left, 2 lane right, 3 PHY receive
  logic power_on_reset = 1'b1;
  logic eth_reset = 1'b1;
  logic [3:0] domain_reset = 4'hF;
  logic [3:0] domain_power_on = 4'hF;
  logic timing_reset = 1'b1;
  logic core_retained_block = 1'b0;

  // request source
  logic [7:0]  request_bytes [0:2047];
  logic        request_valid = 1'b0;
  logic [10:0] request_length = 11'd0;
  logic [47:0] request_source_mac = 48'h02AA_BBCC_DD01;
  logic [31:0] request_source_ip = 32'hC0A8_2401;
  logic [15:0] request_source_port = 16'd40000;
  logic [10:0] request_read_address;
  logic [7:0]  request_read_data;
  logic        request_done;

  always_ff @(posedge eth_clock) request_read_data <= request_bytes[request_read_address];

  // transmit side
  logic        send, sent = 1'b0, response_sent;
  logic [47:0] destination_mac;
  logic [31:0] destination_ip;
  logic [15:0] source_port, destination_port;
  logic [10:0] payload_length, payload_address = 11'd0;
  logic [7:0]  payload_data;

  // register bus
  logic        bus_request, bus_write, bus_done;
  logic [15:0] bus_address;
  logic [31:0] bus_write_data, bus_read_data;
  logic [2:0]  bus_status;

  register_protocol protocol (
    .clock(eth_clock),
    .power_on_reset,
    .reset(eth_reset),
    .request_valid,
    .request_length,
    .request_source_mac,
    .request_source_ip,
    .request_source_port,
    .request_read_address,
    .request_read_data,
    .request_done,
    .send,
    .destination_mac,
    .destination_ip,
    .source_port,
    .destination_port,
    .payload_length,
    .payload_address,
    .payload_data,
    .sent,
    .response_sent,
    .bus_request,
    .bus_write,
    .bus_address,
    .bus_write_data,
    .bus_done,
    .bus_status,
    .bus_read_data
  );

  // ethernet-side ports
  logic [31:0] ip_address, clock_events = 32'h0001_0002, rx_dropped = 32'd17, tx_frames = 32'd23;
  logic [47:0] mac_address;
  logic [5:0]  reset_request;
  logic        clock_events_clear, rx_dropped_clear, tx_frames_clear, mdio_command_write;
  logic [31:0] mdio_command;
  logic        readout_access_strobe, playback_memory_strobe, spy_memory_strobe;
  logic        unit_access_write;
  logic [15:0] unit_access_address;
  logic [31:0] unit_access_write_data;
  logic [31:0] readout_access_read_data = 32'd0, playback_memory_read_data = 32'd0;
  logic [31:0] spy_memory_read_data = 32'd0;
  logic        readout_access_done = 1'b0, playback_memory_done = 1'b0, spy_memory_done = 1'b0;

  logic [7:0]   request_tag, acknowledge_tag;
  logic [3:0]   request_write, result_cut, target_ready;
  logic [63:0]  request_address;
  logic [127:0] request_write_data, result_data;

  register_bus #(.BUILD_ID(32'h1234ABCD)) bus (
    .clock(eth_clock),
    .power_on_reset,
    .reset(eth_reset),
    .bus_request,
    .bus_write,
    .bus_address,
    .bus_write_data,
    .bus_done,
    .bus_status,
    .bus_read_data,
    .response_sent,
    .geographic_address(6'd5),
    .ip_address,
    .mac_address,
    .reset_request,
    .clock_status(21'h12345),
    .clock_events,
    .clock_events_clear,
    .rx_dropped,
    .rx_dropped_clear,
    .tx_frames,
    .tx_frames_clear,
    .mdio_command_status(32'h8000_0000),
    .mdio_read_data(16'hBEEF),
    .mdio_command_write,
    .mdio_command,
    .readout_access_strobe,
    .playback_memory_strobe,
    .spy_memory_strobe,
    .unit_access_write,
    .unit_access_address,
    .unit_access_write_data,
    .readout_access_read_data,
    .readout_access_done,
    .playback_memory_read_data,
    .playback_memory_done,
    .spy_memory_read_data,
    .spy_memory_done,
    .request_tag,
    .request_write,
    .request_address,
    .request_write_data,
    .acknowledge_tag,
    .result_cut,
    .result_data,
    .target_ready
  );

  // core domain
  logic        core_block_ack;
  logic        readout_core_strobe, playback_core_strobe, core_unit_write;
  logic [15:0] core_unit_address;
  logic [31:0] core_unit_write_data;
  logic [31:0] readout_core_read_data, playback_core_read_data;
  logic [7:0]  seed_threshold;
  logic [13:0] ht_threshold;
  logic [6:0]  input_delay;
  logic [11:0] accept_offset, bcr_offset;
  logic        slot_override_enable, sample_edge_rising;
  logic [5:0]  slot_override;
  logic [1:0]  timing_slot_delay;
  logic        table_write_enable, table_write_bank, table_bank;
  logic [4:0]  table_write_row;
  logic [44:0] table_write_data;
  logic        orbit_error = 1'b0, accept = 1'b0;

  core_registers core (
    .core_clock,
    .core_power_on_reset(domain_power_on[0]),
    .core_reset(domain_reset[0]),
    .timing_reset,
    .event_cycle(7'd0),
    .timing_valid(1'b0),
    .request_tag(request_tag[1:0]),
    .request_write(request_write[0]),
    .request_address(request_address[15:0]),
    .request_write_data(request_write_data[31:0]),
    .acknowledge_tag(acknowledge_tag[1:0]),
    .result_cut(result_cut[0]),
    .result_data(result_data[31:0]),
    .ready(target_ready[0]),
    .core_retained_block,
    .core_retained_block_ack(core_block_ack),
    .seed_threshold,
    .ht_threshold,
    .input_delay,
    .accept_offset,
    .bcr_offset,
    .slot_override_enable,
    .slot_override,
    .sample_edge_rising,
    .timing_slot_delay,
    .table_write_enable,
    .table_write_bank,
    .table_write_row,
    .table_write_data,
    .table_bank,
    .timing_status(4'h5),
    .crossing_counter(12'd1234),
    .slot(6'd5),
    .latency_start(11'd900),
    .link_bad_mask(32'h0000_0100),
    .link_missing_mask(32'h0000_0200),
    .orbit_error,
    .latency_miss(1'b0),
    .event_sent(1'b0),
    .error_frame_sent(1'b0),
    .input_error_event(1'b0),
    .timing_error(1'b0),
    .accept,
    .accept_own(1'b0),
    .accept_lost(1'b0),
    .accept_unmatched(1'b0),
    .readout_access_strobe(readout_core_strobe),
    .playback_access_strobe(playback_core_strobe),
    .unit_access_write(core_unit_write),
    .unit_access_address(core_unit_address),
    .unit_access_write_data(core_unit_write_data),
    .readout_access_read_data(readout_core_read_data),
    .playback_access_read_data(playback_core_read_data)
  );

  // lanes, with code error pulses on the left and CRC error pulses on the right
  logic [15:0]     left_events = '0, right_events = '0;
  logic [16*7-1:0] taps;

  always_comb for (int link = 0; link < 16; link++) taps[7*link +: 7] = 7'(link + 40);

  lane_registers left (
    .lane_clock(lane_left_clock),
    .lane_power_on_reset(domain_power_on[1]),
    .lane_reset(domain_reset[1]),
    .request_tag(request_tag[3:2]),
    .request_write(request_write[1]),
    .request_address(request_address[31:16]),
    .request_write_data(request_write_data[63:32]),
    .acknowledge_tag(acknowledge_tag[3:2]),
    .result_cut(result_cut[1]),
    .result_data(result_data[63:32]),
    .ready(target_ready[1]),
    .aligned(16'h00FF),
    .zeroed(16'h0F00),
    .delay_tap(taps),
    .code_error(left_events),
    .disparity_error('0),
    .crc_error('0),
    .comma_error('0),
    .realignment('0)
  );

  // the right side starts its counters near saturation
  localparam logic [31:0] RIGHT_CLEARED = 32'hFFFF_FF00;

  lane_registers #(
    .CLEARED_COUNT(RIGHT_CLEARED)
  ) right (
    .lane_clock(lane_right_clock),
    .lane_power_on_reset(domain_power_on[2]),
    .lane_reset(domain_reset[2]),
    .request_tag(request_tag[5:4]),
    .request_write(request_write[2]),
    .request_address(request_address[47:32]),
    .request_write_data(request_write_data[95:64]),
    .acknowledge_tag(acknowledge_tag[5:4]),
    .result_cut(result_cut[2]),
    .result_data(result_data[95:64]),
    .ready(target_ready[2]),
    .aligned(16'hFFFF),
    .zeroed(16'h0000),
    .delay_tap(taps),
    .code_error('0),
    .disparity_error('0),
    .crc_error(right_events),
    .comma_error('0),
    .realignment('0)
  );

  // Pulse trains, changed at the falling edge. A train of one pulse per cycle is the worst case
  // for the pending counts. For the clear race, link 3 of the left side pulses in every cycle up
  // to and including the execution of the clear and in the given number of cycles after it.
  int left_pulses [16], right_pulses [16];
  bit race_active = 1'b0;
  int race_after = 0;

  initial
    for (int link = 0; link < 16; link++) begin
      left_pulses[link] = 0;
      right_pulses[link] = 0;
    end

  always @(negedge lane_left_clock) begin
    for (int link = 0; link < 16; link++) begin
      left_events[link] <= left_pulses[link] > 0;
      if (left_pulses[link] > 0) left_pulses[link]--;
    end
    if (race_active) begin
      left_events[3] <= 1'b1;
      if (left.access_strobe && left.access_write) begin
        race_active = 1'b0;
        race_after = 3;
      end
    end else if (race_after > 0) begin
      left_events[3] <= 1'b1;
      race_after--;
    end
  end

  always @(negedge lane_right_clock)
    for (int link = 0; link < 16; link++) begin
      right_events[link] <= right_pulses[link] > 0;
      if (right_pulses[link] > 0) right_pulses[link]--;
    end

  logic [31:0] rx_frames = 32'd1000, rx_fcs_errors = 32'd3;
  logic        rx_frames_clear, rx_fcs_errors_clear;

  phy_receive_registers phy (
    .rgmii_rx_clock(rx_clock),
    .power_on_reset(domain_power_on[3]),
    .phy_receive_reset(domain_reset[3]),
    .request_tag(request_tag[7:6]),
    .request_write(request_write[3]),
    .request_address(request_address[63:48]),
    .request_write_data(request_write_data[127:96]),
    .acknowledge_tag(acknowledge_tag[7:6]),
    .result_cut(result_cut[3]),
    .result_data(result_data[127:96]),
    .ready(target_ready[3]),
    .rx_frames,
    .rx_fcs_errors,
    .rx_frames_clear,
    .rx_fcs_errors_clear
  );

  always @(posedge rx_clock) begin
    if (rx_frames_clear) rx_frames <= 32'd0;
    if (rx_fcs_errors_clear) rx_fcs_errors <= 32'd0;
  end

  // executions seen by each target, counted at its own clock
  int executions [4] = '{0, 0, 0, 0};

  time executed_at [4];

  always @(posedge core_clock) if (core.access_strobe) begin
    executions[0]++;
    executed_at[0] = $time;
  end
  always @(posedge lane_left_clock) if (left.access_strobe) begin
    executions[1]++;
    executed_at[1] = $time;
  end
  always @(posedge lane_right_clock) if (right.access_strobe) begin
    executions[2]++;
    executed_at[2] = $time;
  end
  always @(posedge rx_clock) if (phy.access_strobe) begin
    executions[3]++;
    executed_at[3] = $time;
  end

  // the retained write enables are low whenever the core reset is asserted
  always @(posedge core_clock) begin
    if (domain_reset[0] && !domain_power_on[0]) begin
      check(!core.settings_block.write_pending && !core.settings_block.table_write_enable && !core.scratch_pending,
            "retained write pending while the core reset is asserted");
    end
  end

  // core-domain decoders of other units
  logic [31:0] readout_control = 32'd0, playback_control = 32'd0, readout_accepts = 32'd0;
  int playback_core_writes = 0;

  // the accept counters are the readout's, so the stand-in counts the accept pulses itself
  assign readout_core_read_data = core_unit_address == 16'h0600 ? readout_control
                                : core_unit_address == 16'h0601 ? 32'd3
                                : core_unit_address == 16'h0126 ? readout_accepts : 32'd0;
  assign playback_core_read_data = core_unit_address == 16'h0800 ? playback_control
                                 : core_unit_address == 16'h0801 ? 32'h0000_0101 : 32'd0;

  always @(posedge core_clock) begin
    if (readout_core_strobe && core_unit_write && core_unit_address == 16'h0600)
      readout_control <= core_unit_write_data;
    if (readout_core_strobe && core_unit_write && core_unit_address == 16'h0126) readout_accepts <= 32'd0;
    else if (accept) readout_accepts <= readout_accepts + 32'd1;
    if (playback_core_strobe && core_unit_write && core_unit_address == 16'h0800) begin
      playback_control <= core_unit_write_data;
      playback_core_writes++;
    end
  end

  // ethernet-domain decoders, done 1 to 4 cycles after the strobe
  logic [31:0] playback_memory [0:12287];
  int          playback_writes [0:12287];
  logic [31:0] readout_destination = 32'd0;
  int          unit_delay = 1;

  initial for (int i = 0; i < 12288; i++) begin
    playback_memory[i] = 32'd0;
    playback_writes[i] = 0;
  end

  initial begin
    forever begin
      @(posedge eth_clock);
      #1;
      if (readout_access_strobe || playback_memory_strobe || spy_memory_strobe) begin
        logic readout, playback;
        logic [15:0] address;
        logic [31:0] value;
        logic write;
        readout = readout_access_strobe;
        playback = playback_memory_strobe;
        address = unit_access_address;
        value = unit_access_write_data;
        write = unit_access_write;
        repeat (unit_delay - 1) @(posedge eth_clock);
        #1;
        if (readout) begin
          readout_access_read_data = address == 16'h0604 ? readout_destination : 32'd0;
          if (write && address == 16'h0604) readout_destination = value;
          readout_access_done = 1'b1;
        end else if (playback) begin
          playback_memory_read_data = playback_memory[address - 16'h4000];
          if (write) begin
            playback_memory[address - 16'h4000] = value;
            playback_writes[address - 16'h4000]++;
          end
          playback_memory_done = 1'b1;
        end else begin
          spy_memory_read_data = {16'h5959, address};
          spy_memory_done = 1'b1;
        end
        @(posedge eth_clock);
        #1;
        readout_access_done = 1'b0;
        playback_memory_done = 1'b0;
        spy_memory_done = 1'b0;
        unit_delay = unit_delay == 4 ? 1 : unit_delay + 1;
      end
    end
  end

  // transmitter: reads the payload one byte a cycle, then reports it sent
  logic [7:0] response_bytes [0:2047];
  int response_length = 0;
  int responses = 0;
  int lose_responses = 0;
  int last_port = 0;

  initial begin
    forever begin
      @(posedge eth_clock);
      #1;
      if (send && !eth_reset) begin
        int length;
        bit cut;
        logic [7:0] bytes [0:2047];
        length = int'(payload_length);
        cut = 1'b0;
        for (int i = 0; i < length && !cut; i++) begin
          payload_address = 11'(i);
          @(posedge eth_clock);
          #1;
          bytes[i] = payload_data;
          cut = eth_reset;
        end
        repeat (3) @(posedge eth_clock);
        #1;
        if (!cut && !eth_reset && send) begin
          check(source_port == 16'd50001, "response from port 50001");
          check(destination_mac == request_source_mac, "response to the request's MAC address");
          sent = 1'b1;
          @(posedge eth_clock);
          #1;
          sent = 1'b0;
          if (lose_responses > 0) begin
            lose_responses--;
          end else begin
            for (int i = 0; i < length; i++) response_bytes[i] = bytes[i];
            response_length = length;
            last_port = int'(destination_port);
            responses++;
          end
        end
      end
    end
  end

  // request building
  logic [7:0] build [$];
  int operation_codes [$];
  int operation_counts [$];

  task automatic start_request(input int kind, input int sequence_number);
    build.delete();
    operation_codes.delete();
    operation_counts.delete();
    build.push_back(8'd2);
    build.push_back(8'(kind));
    build.push_back(8'(sequence_number >> 8));
    build.push_back(8'(sequence_number));
    repeat (4) build.push_back(8'd0);
  endtask

  task automatic add_operation(input int code, input int address, input int count, input int first_value);
    build.push_back(8'(code));
    build.push_back(8'd0);
    build.push_back(8'(count >> 8));
    build.push_back(8'(count));
    build.push_back(8'd0);
    build.push_back(8'd0);
    build.push_back(8'(address >> 8));
    build.push_back(8'(address));
    if (code == 2 || code == 4) begin
      for (int j = 0; j < count; j++) begin
        logic [31:0] value;
        value = 32'(first_value + j);
        for (int b = 3; b >= 0; b--) build.push_back(value[8*b +: 8]);
      end
    end
    operation_codes.push_back(code);
    operation_counts.push_back(count);
  endtask

  task automatic read_word(input int address);
    add_operation(1, address, 1, 0);
  endtask

  task automatic write_word(input int address, input int value);
    add_operation(2, address, 1, value);
  endtask

  // hand the request to the protocol, and wait for its response unless none is expected
  task automatic deliver(input bit expect_response, output bit answered);
    int count_before;
    if (build.size() >= 5) build[4] = 8'(operation_codes.size());
    for (int i = 0; i < build.size(); i++) request_bytes[i] = build[i];
    count_before = responses;
    @(posedge eth_clock);
    #1;
    request_length = 11'(build.size());
    request_valid = 1'b1;
    for (int cycle = 0; !request_done; cycle++) begin
      @(posedge eth_clock);
      #1;
      if (eth_reset) break;
      if (cycle == 200000) begin
        check(1'b0, "request taken and finished");
        break;
      end
    end
    request_valid = 1'b0;
    answered = 1'b0;
    if (expect_response) begin
      for (int cycle = 0; cycle < 200000 && responses == count_before; cycle++) @(posedge eth_clock);
      #1;
      answered = responses != count_before;
      check(answered, "request answered");
    end
  endtask

  task automatic submit();
    bit answered;
    deliver(1'b1, answered);
  endtask

  function automatic int header_status();
    return int'(response_bytes[5]);
  endfunction

  function automatic int response_sequence();
    return int'({response_bytes[2], response_bytes[3]});
  endfunction

  function automatic int response_expected();
    return int'({response_bytes[6], response_bytes[7]});
  endfunction

  function automatic int response_count();
    return int'(response_bytes[4]);
  endfunction

  // status and first data word of operation k of the last response
  function automatic int operation_status(input int k);
    int pointer;
    pointer = 8;
    for (int i = 0; i < k; i++) begin
      pointer += 8;
      if (operation_codes[i] == 1 || operation_codes[i] == 3) pointer += 4 * operation_counts[i];
    end
    return int'(response_bytes[pointer + 1]);
  endfunction

  function automatic logic [31:0] operation_word(input int k, input int word);
    int pointer;
    pointer = 8;
    for (int i = 0; i < k; i++) begin
      pointer += 8;
      if (operation_codes[i] == 1 || operation_codes[i] == 3) pointer += 4 * operation_counts[i];
    end
    pointer += 8 + 4 * word;
    return {response_bytes[pointer], response_bytes[pointer + 1], response_bytes[pointer + 2],
            response_bytes[pointer + 3]};
  endfunction

  // host state
  int expected_sequence = 1;

  function automatic int sequence_after(input int number);
    return number == 65535 ? 1 : number + 1;
  endfunction

  task automatic query();
    start_request(1, 7);
    submit();
    check(header_status() == 0 && response_bytes[1] == 8'h81 && response_count() == 0,
          "sequence query answered");
    check(response_sequence() == 7, "query response carries the request's sequence number");
    expected_sequence = response_expected();
  endtask

  // one sequenced request through the replay rule, the request already built
  task automatic transact();
    build[2] = 8'(expected_sequence >> 8);
    build[3] = 8'(expected_sequence);
    submit();
    check(response_sequence() == expected_sequence, "response carries the request's number");
    if (header_status() == 0) expected_sequence = sequence_after(expected_sequence);
  endtask

  task automatic read_register(input int address, output logic [31:0] value, output int status);
    start_request(0, 0);
    read_word(address);
    transact();
    status = operation_status(0);
    value = operation_word(0, 0);
  endtask

  task automatic write_register(input int address, input int value, output int status);
    start_request(0, 0);
    write_word(address, value);
    transact();
    status = operation_status(0);
  endtask

  task automatic expect_read(input int address, input logic [31:0] value, input int status, input string what);
    logic [31:0] data;
    int got;
    read_register(address, data, got);
    check(got == status, $sformatf("%s: status %0d, expected %0d", what, got, status));
    if (status == 0) check(data == value, $sformatf("%s: read 0x%08x, expected 0x%08x", what, data, value));
  endtask

  task automatic expect_write(input int address, input int value, input int status, input string what);
    int got;
    write_register(address, value, got);
    check(got == status, $sformatf("%s: status %0d, expected %0d", what, got, status));
  endtask

  // reset controller: the target reset is released no earlier than the fourth target edge after
  // the third ethernet edge that follows the assertion, and the core's retained writes are
  // blocked first
  task automatic target_edge(input int domain);
    case (domain)
      0: @(posedge core_clock);
      1: @(posedge lane_left_clock);
      2: @(posedge lane_right_clock);
      default: @(posedge rx_clock);
    endcase
  endtask

  task automatic assert_target_reset(input int domain);
    if (domain == 0) begin
      core_retained_block = 1'b1;
      for (int cycle = 0; cycle < 32; cycle++) begin
        @(posedge eth_clock);
        if (core_block_ack) break;
      end
      #1;
    end
    domain_reset[domain] = 1'b1;
  endtask

  task automatic release_target_reset(input int domain, input int extra_edges);
    repeat (3) @(posedge eth_clock);
    repeat (4 + extra_edges) target_edge(domain);
    #1;
    domain_reset[domain] = 1'b0;
    if (domain == 0) begin
      target_edge(0);
      #1;
      core_retained_block = 1'b0;
    end
  endtask

  task automatic reset_target(input int domain, input int extra_edges);
    assert_target_reset(domain);
    release_target_reset(domain, extra_edges);
  endtask

  task automatic reset_ethernet(input int cycles);
    eth_reset = 1'b1;
    request_valid = 1'b0;
    repeat (cycles) @(posedge eth_clock);
    #1;
    eth_reset = 1'b0;
  endtask

  task automatic settle(input int cycles);
    repeat (cycles) @(posedge eth_clock);
    #1;
  endtask

  // first access to the target in the request under way
  task automatic wait_access();
    @(posedge bus_request);
  endtask

  `include "bus_cases.svh"

  initial begin
    for (int i = 0; i < 2048; i++) request_bytes[i] = 8'd0;

    // power-on
    repeat (20) @(posedge eth_clock);
    #1;
    power_on_reset = 1'b0;
    eth_reset = 1'b0;
    domain_power_on = 4'h0;
    timing_reset = 1'b0;
    repeat (10) @(posedge eth_clock);
    for (int domain = 0; domain < 4; domain++) release_target_reset(domain, 0);
    settle(10);

    run_cases();

    $display("bus: %0d checks, %0d failures", checks, failures);
    if (failures == 0) $display("PASS bus_tb");
    $finish;
  end

  initial begin
    #(64'd400_000_000_000);
    $display("FAIL time-out of the whole bench");
    $finish;
  end

endmodule
