`timescale 1ps/1ps

module readout_tb;

  localparam int ACCEPT_DELAY = 4;
  localparam int QUEUE = 256;

  logic core_clock = 1'b0, eth_clock = 1'b0;
  always #4167 core_clock = !core_clock;
  always #4000 eth_clock = !eth_clock;

  logic core_reset = 1'b1, core_power_on_reset = 1'b1, timing_reset = 1'b1;
  logic eth_reset = 1'b1, eth_power_on_reset = 1'b1;

  // event stream
  logic [6:0]   event_cycle;
  logic [5:0]   slot;
  logic [5:0]   geographic_address;
  logic         deskew_read_enable;
  logic [4:0]   deskew_read_slot;
  logic [31:0]  deskew_read_missing, deskew_read_zeroed, deskew_read_bad;
  logic         row_valid;
  logic [4:0]   row_eta;
  logic [511:0] row_towers;
  logic [11:0]  event_crossing = '0;
  logic         event_crossing_valid = 1'b0;
  logic [767:0] frame_payload = '0;
  logic         l1a_seen, l1a_unmatched, l1a_own;
  logic [11:0]  l1a_crossing;

  // register accesses
  logic         core_retained_block = 1'b0, eth_retained_block = 1'b0;
  logic         core_access_strobe = 1'b0, core_access_write = 1'b0;
  logic [15:0]  core_access_address = '0;
  logic [31:0]  core_access_write_data = '0, core_access_read_data;
  logic         eth_access_strobe = 1'b0, eth_access_write = 1'b0;
  logic [15:0]  eth_access_address = '0;
  logic [31:0]  eth_access_write_data = '0, eth_access_read_data;

  // transmit source, served by the arbiter model or by the board's transmit path
  logic         send, read_done, sent;
  logic [47:0]  destination_mac;
  logic [31:0]  destination_ip;
  logic [15:0]  source_port, destination_port;
  logic [10:0]  payload_length, payload_address;
  logic [7:0]   payload_data;
  logic         model_sent = 1'b0, model_read_done = 1'b0;
  logic [10:0]  model_address = '0;
  logic         board_path = 1'b0;

  readout_top #(.JETS(12)) dut (
    .core_clock, .core_reset, .core_power_on_reset, .timing_reset,
    .event_cycle, .slot, .geographic_address,
    .deskew_read_enable, .deskew_read_slot, .deskew_read_missing, .deskew_read_zeroed, .deskew_read_bad,
    .row_valid, .row_eta, .row_towers, .event_crossing, .event_crossing_valid, .frame_payload,
    .l1a_seen, .l1a_unmatched, .l1a_own, .l1a_crossing,
    .core_retained_block,
    .core_access_strobe, .core_access_write, .core_access_address, .core_access_write_data,
    .core_access_read_data,
    .eth_clock, .eth_reset, .eth_power_on_reset, .eth_ready(!eth_reset),
    .eth_retained_block,
    .eth_access_strobe, .eth_access_write, .eth_access_address, .eth_access_write_data,
    .eth_access_read_data,
    .send, .destination_mac, .destination_ip, .source_port, .destination_port, .payload_length,
    .payload_address, .payload_data, .read_done, .sent
  );

  // stimulus functions, retyped in the Python checker
  function automatic logic [31:0] mix(input longint a, input longint b);
    logic [31:0] x;
    x = 32'(a) * 32'h9E3779B1 ^ 32'(b) * 32'h85EBCA77;
    x = x ^ (x >> 15);
    x = x * 32'h2C1B3C6D;
    return x ^ (x >> 12);
  endfunction

  function automatic logic [7:0] tower(input longint crossing, input int eta, input int phi);
    return 8'(mix(crossing, eta * 64 + phi));
  endfunction

  function automatic logic row_missing(input longint crossing, input int eta, input int link);
    return 6'(mix(crossing, 8192 + eta * 32 + link)) == 6'd0;
  endfunction

  function automatic logic row_zeroed(input longint crossing, input int eta, input int link);
    return 6'(mix(crossing, 12288 + eta * 32 + link)) == 6'd0;
  endfunction

  function automatic logic status_bad(input longint crossing, input int link);
    return 4'(mix(crossing, 16384 + link)) == 4'd0;
  endfunction

  function automatic logic status_missing(input longint crossing, input int link);
    return 5'(mix(crossing, 16416 + link)) == 5'd0;
  endfunction

  function automatic logic [7:0] payload_byte(input longint crossing, input int index);
    return 8'(mix(crossing, 4096 + index));
  endfunction

  // scenario settings
  int     log_file;
  longint cycle;
  int     own_slot = 5, latency = 2, offset_register = 400, offset_true = 400;
  int     hold = 0;
  longint stream_start = 0, valid_from = 0;
  longint nolink [$];

  // scheduled accepts: decode cycle, true crossing, and an accepted crossing given outright
  longint accept_cycle [$];
  longint accept_crossing [$];
  longint accept_given [$];

  function automatic longint modulo(input longint value, input longint base);
    return ((value % base) + base) % base;
  endfunction

  function automatic logic driven(input longint crossing);
    return 3 * (crossing + latency) >= stream_start;
  endfunction

  function automatic logic has_no_link(input longint crossing);
    foreach (nolink[index]) if (nolink[index] == crossing) return 1'b1;
    return 1'b0;
  endfunction

  // the stream for cycle t is set up on the falling edge before the DUT samples it
  always @(negedge core_clock) begin
    longint base, current, crossing, k;
    cycle = cycle + 1;
    base = cycle - 3 * (latency + own_slot);
    current = own_slot + 36 * (base - modulo(base, 108)) / 108;
    event_cycle = 7'(modulo(base, 108));
    slot = 6'(own_slot);
    geographic_address = 6'h2A;

    deskew_read_enable = 1'b0;
    deskew_read_slot = 5'(modulo(cycle, 29));
    deskew_read_missing = mix(cycle, 1);
    deskew_read_zeroed = mix(cycle, 2);
    deskew_read_bad = mix(cycle, 3);
    row_valid = 1'b0;
    row_eta = 5'(modulo(cycle, 24));
    for (int word = 0; word < 16; word++) row_towers[32*word +: 32] = mix(cycle, 100 + word);

    if (!core_reset)
      for (int age = 0; age < 2; age++) begin
        crossing = current - 36 * age;
        k = cycle - 3 * (crossing + latency);
        if (driven(crossing)) begin
          if (k >= 27 && k <= 123 && (k - 27) % 4 == 0) begin
            deskew_read_enable = 1'b1;
            deskew_read_slot = 5'((k - 27) / 4);
          end
          if (k >= 28 && k <= 120 && (k - 28) % 4 == 0)
            for (int link = 0; link < 32; link++) begin
              deskew_read_missing[link] = row_missing(crossing, int'((k - 28) / 4), link);
              deskew_read_zeroed[link] = row_zeroed(crossing, int'((k - 28) / 4), link);
            end
          if (k == 124)
            for (int link = 0; link < 32; link++) begin
              deskew_read_missing[link] = status_missing(crossing, link);
              deskew_read_bad[link] = status_bad(crossing, link);
            end
          if (k >= 31 && k <= 123 && (k - 31) % 4 == 0) begin
            row_valid = 1'b1;
            row_eta = 5'((k - 31) / 4);
            for (int phi = 0; phi < 64; phi++) row_towers[8*phi +: 8] = tower(crossing, int'((k - 31) / 4), phi);
          end
          if (k == 126) begin
            event_crossing = 12'(modulo(crossing, 3564));
            event_crossing_valid = !has_no_link(crossing);
          end
          if (k == 175)
            for (int index = 0; index < 96; index++) frame_payload[8*index +: 8] = payload_byte(crossing, index);
        end
      end

    // accepts, decoded as the timing unit would with the register offset
    l1a_seen = 1'b0;
    l1a_unmatched = 1'b0;
    l1a_own = 1'b0;
    l1a_crossing = 12'(modulo(cycle, 4096));
    foreach (accept_cycle[index])
      if (accept_cycle[index] == cycle) begin
        longint accepted;
        accepted = accept_given[index] >= 0 ? accept_given[index]
                 : accept_crossing[index] + offset_true - offset_register;
        l1a_seen = 1'b1;
        if (core_reset || cycle < valid_from) l1a_unmatched = 1'b1;
        else if (modulo(accepted - own_slot, 36) == 0) begin
          l1a_own = 1'b1;
          l1a_crossing = 12'(modulo(accepted, 3564));
        end
      end
  end

  // board transmit path: arbiter and MAC with fabric output registers, readout as the only source
  logic        path_sent, path_read_done, path_frame_valid, path_frame_last, path_frame_read, path_frame_sent;
  logic [10:0] path_address, path_raw_address, path_response_address;
  logic [7:0]  path_frame_data;
  logic [31:0] path_frame_count;
  logic        path_tx_clock, path_tx_control;
  logic [3:0]  path_tx_data;
  logic        path_arp_sent, path_icmp_sent, path_response_sent;

  assign payload_address = board_path ? path_address : model_address;
  assign sent = board_path ? path_sent : model_sent;
  assign read_done = board_path ? path_read_done : model_read_done;

  transmit_arbiter arbiter (
    .eth_clock, .eth_reset,
    .mac_address(48'h024C314A4205), .ip_address(32'hC0A82469),
    .arp_send(1'b0), .arp_length(11'd0), .arp_data(8'd0), .arp_sent(path_arp_sent),
    .icmp_send(1'b0), .icmp_length(11'd0), .icmp_data(8'd0), .icmp_sent(path_icmp_sent),
    .raw_address(path_raw_address),
    .response_send(1'b0), .response_destination_mac(48'd0), .response_destination_ip(32'd0),
    .response_source_port(16'd0), .response_destination_port(16'd0), .response_payload_length(11'd0),
    .response_payload_address(path_response_address), .response_payload_data(8'd0),
    .response_sent(path_response_sent),
    .readout_send(board_path && send && hold != 1),
    .readout_destination_mac(destination_mac), .readout_destination_ip(destination_ip),
    .readout_source_port(source_port), .readout_destination_port(destination_port),
    .readout_payload_length(payload_length), .readout_payload_address(path_address),
    .readout_payload_data(payload_data), .readout_read_done(path_read_done), .readout_sent(path_sent),
    .frame_valid(path_frame_valid), .frame_data(path_frame_data), .frame_last(path_frame_last),
    .frame_read(path_frame_read), .frame_sent(path_frame_sent),
    .tx_frames_clear(1'b0), .tx_frame_count(path_frame_count)
  );

  rgmii_transmit #(.IO_PRIMITIVES(1'b0)) mac (
    .eth_clock, .eth_reset,
    .frame_valid(path_frame_valid), .frame_data(path_frame_data), .frame_last(path_frame_last),
    .frame_read(path_frame_read), .frame_sent(path_frame_sent),
    .rgmii_tx_clock(path_tx_clock), .rgmii_tx_data(path_tx_data), .rgmii_tx_control(path_tx_control)
  );

  // wire capture: the MAC's registered byte and enable, logged per frame with its first Ethernet cycle
  int         packets = 0;
  longint     eth_cycle = 0;
  longint     wire_start;
  int         wire_count = 0;
  logic [7:0] wire_bytes [1600];

  always @(negedge eth_clock) begin
    eth_cycle = eth_cycle + 1;
    if (mac.tx_error) $fdisplay(log_file, "error TX_ER at Ethernet cycle %0d", eth_cycle);
    if (mac.tx_enable) begin
      if (wire_count == 0) wire_start = eth_cycle;
      if (wire_count < 1600) wire_bytes[wire_count] = mac.tx_byte;
      wire_count++;
    end else if (wire_count > 0) begin
      string text;
      text = "";
      for (int index = 0; index < wire_count && index < 1600; index++)
        text = {text, $sformatf("%02x", wire_bytes[index])};
      $fdisplay(log_file, "wire %0d %s", wire_start, text);
      if (board_path) packets++;
      wire_count = 0;
    end
  end

  // Transmit arbiter model: takes a datagram, waits as long as the board's arbiter spends on the
  // checksum and headers, reads the payload in order, one byte a cycle, and logs it. The address
  // shows the length with read_done for one cycle, and sent follows after the FCS and gap, by
  // which time the next datagram may have been taken.
  localparam int HEADER_CYCLES = 55;
  localparam int TAIL_CYCLES = 16;

  typedef enum {ARBITER_IDLE, ARBITER_HEADER, ARBITER_READ} arbiter_state_type;
  arbiter_state_type arbiter_state = ARBITER_IDLE;
  int          byte_index, wait_count, tail = 0;
  logic [7:0]  datagram [1500];
  logic [47:0] held_mac;
  logic [31:0] held_ip;
  logic [15:0] held_source, held_destination;
  logic [10:0] held_length;
  logic        reading;

  // the reset is synchronous, so send falls on the first edge that sees it
  logic eth_reset_taken = 1'b0;

  always @(posedge eth_clock) eth_reset_taken <= eth_reset;

  always @(negedge eth_clock) begin
    model_sent <= 1'b0;
    model_read_done <= 1'b0;
    if (board_path) begin
      arbiter_state = ARBITER_IDLE;
    end else if (eth_reset) begin
      if (send && eth_reset_taken)
        $fdisplay(log_file, "error send asserted during an Ethernet reset at cycle %0d", cycle);
      if (arbiter_state != ARBITER_IDLE) $fdisplay(log_file, "cut %0d", cycle);
      arbiter_state = ARBITER_IDLE;
      reading = 1'b0;
      tail = 0;
      model_address <= '0;
    end else begin
      if (tail > 0) begin
        tail = tail - 1;
        if (tail == 0) model_sent <= 1'b1;
      end
      if (arbiter_state != ARBITER_IDLE
          && (!send || destination_mac != held_mac || destination_ip != held_ip
              || source_port != held_source || destination_port != held_destination
              || payload_length != held_length))
        $fdisplay(log_file, "error send or fields changed before read_done at cycle %0d", cycle);
      case (arbiter_state)
        ARBITER_IDLE: begin
          model_address <= '0;
          if (send && hold != 1 && !model_read_done) begin
            held_mac = destination_mac;
            held_ip = destination_ip;
            held_source = source_port;
            held_destination = destination_port;
            held_length = payload_length;
            byte_index = 0;
            wait_count = 0;
            reading = 1'b0;
            arbiter_state = ARBITER_HEADER;
          end
        end
        ARBITER_HEADER: begin
          wait_count = wait_count + 1;
          if (wait_count == HEADER_CYCLES) arbiter_state = ARBITER_READ;
        end
        ARBITER_READ: begin
          if (reading) datagram[byte_index - 1] = payload_data;
          reading = 1'b0;
          if (byte_index == int'(held_length)) begin
            string text;
            text = "";
            for (int index = 0; index < int'(held_length); index++)
              text = {text, $sformatf("%02x", datagram[index])};
            $fdisplay(log_file, "packet %0d %012x %08x %0d %0d %0d %s", cycle, held_mac, held_ip, held_source,
                      held_destination, held_length, text);
            packets++;
            if (tail > 0) $fdisplay(log_file, "error a datagram read before the last was sent, cycle %0d", cycle);
            model_address <= held_length;
            model_read_done <= 1'b1;
            tail = TAIL_CYCLES;
            arbiter_state = ARBITER_IDLE;
          end else if (!(hold == 2 && byte_index == 100)) begin
            model_address <= 11'(byte_index);
            byte_index = byte_index + 1;
            reading = 1'b1;
          end
        end
        default: arbiter_state = ARBITER_IDLE;
      endcase
    end
  end

  // Register accesses from the script. The fields are set a cycle ahead of the strobe, as both
  // buses hold them. at_once starts a read in the current cycle, just after an edge.
  task automatic access(input bit eth, input bit at_once, input logic write, input int address,
                        input longint data, input string label);
    if (at_once && write) $fdisplay(log_file, "error a write at once is not supported");
    if (eth) begin
      eth_access_write = write;
      eth_access_address = 16'(address);
      eth_access_write_data = 32'(data);
    end else begin
      core_access_write = write;
      core_access_address = 16'(address);
      core_access_write_data = 32'(data);
    end
    if (!at_once) begin
      if (eth) @(posedge eth_clock);
      else @(posedge core_clock);
      #1;
    end
    if (eth) begin
      eth_access_strobe = 1'b1;
      @(negedge eth_clock);
    end else begin
      core_access_strobe = 1'b1;
      @(negedge core_clock);
    end
    if (!write && eth) $fdisplay(log_file, "reg eth %04x %08x %s", 16'(address), eth_access_read_data, label);
    if (!write && !eth) $fdisplay(log_file, "reg core %04x %08x %s", 16'(address), core_access_read_data, label);
    if (eth) @(posedge eth_clock);
    else @(posedge core_clock);
    #1;
    eth_access_strobe = 1'b0;
    core_access_strobe = 1'b0;
  endtask

  task automatic wait_cycle(input longint target);
    if (cycle > target) $fdisplay(log_file, "error script late for cycle %0d at %0d", target, cycle);
    while (cycle < target) @(posedge core_clock);
  endtask

  initial begin
    string script_name, log_name, line, command, label;
    int    script, count;
    longint first, second, third;

    if (!$value$plusargs("script=%s", script_name) || !$value$plusargs("log=%s", log_name)) begin
      $display("usage: +script=FILE +log=FILE");
      $finish;
    end
    script = $fopen(script_name, "r");
    log_file = $fopen(log_name, "w");
    if (script == 0 || log_file == 0) begin
      $display("cannot open the script or the log");
      $finish;
    end

    // the script's first line gives the start crossing, the slot and the input latency
    void'($fgets(line, script));
    count = $sscanf(line, "start %d %d %d", first, second, third);
    cycle = 3 * first;
    own_slot = int'(second);
    latency = int'(third);
    stream_start = cycle;
    valid_from = cycle;

    repeat (8) @(posedge core_clock);
    #1;
    core_power_on_reset = 1'b0;
    timing_reset = 1'b0;
    core_reset = 1'b0;
    @(posedge eth_clock);
    #1;
    eth_power_on_reset = 1'b0;
    eth_reset = 1'b0;

    while ($fgets(line, script)) begin
      command = "";
      label = "";
      count = $sscanf(line, "%s %d %d %s", command, first, second, label);
      if (command == "until") wait_cycle(3 * first);
      else if (command == "offset") begin
        offset_register = int'(first);
        offset_true = int'(second);
      end else if (command == "accept") begin
        accept_cycle.push_back(3 * (first + offset_true) + ACCEPT_DELAY);
        accept_crossing.push_back(first);
        accept_given.push_back(-1);
      end else if (command == "accept_at") begin
        // an own accept of crossing first decoded in crossing second, whatever the offset
        accept_cycle.push_back(3 * second + ACCEPT_DELAY);
        accept_crossing.push_back(first);
        accept_given.push_back(first);
      end else if (command == "nolink") nolink.push_back(first);
      else if (command == "hold") hold = int'(first);
      else if (command == "board_path") board_path = 1'b1;
      else if (command == "block") begin
        if (first == 0) core_retained_block = second[0];
        else eth_retained_block = second[0];
      end
      else if (command == "core_write") access(1'b0, 1'b0, 1'b1, int'(first), second, "");
      else if (command == "core_read") access(1'b0, 1'b0, 1'b0, int'(first), 0, label);
      else if (command == "eth_write") access(1'b1, 1'b0, 1'b1, int'(first), second, "");
      else if (command == "eth_read") access(1'b1, 1'b0, 1'b0, int'(first), 0, label);
      else if (command == "core_reset") begin
        // reset for a number of cycles, then an access in the first cycle after it
        @(posedge core_clock);
        #1;
        core_reset = 1'b1;
        repeat (int'(first)) @(posedge core_clock);
        #1;
        core_reset = 1'b0;
        stream_start = cycle + 108;
        valid_from = cycle + 108;
        access(1'b0, 1'b1, 1'b0, int'(second), 0, label);
      end else if (command == "timing_reset_at_start") begin
        // a timing reset asserted in the cycle of the next copy start
        @(posedge core_clock);
        #1;
        while (!dut.copy_start) begin
          @(posedge core_clock);
          #1;
        end
        timing_reset = 1'b1;
        repeat (int'(first)) @(posedge core_clock);
        #1;
        timing_reset = 1'b0;
      end else if (command == "eth_reset") begin
        @(posedge eth_clock);
        #1;
        eth_reset = 1'b1;
        repeat (int'(first)) @(posedge eth_clock);
        #1;
        eth_reset = 1'b0;
        access(1'b1, 1'b1, 1'b0, int'(second), 0, label);
      end else if (command == "idle") begin
        if (send || arbiter_state != ARBITER_IDLE || tail != 0 || mac.tx_enable || wire_count != 0)
          $fdisplay(log_file, "error sender busy at the idle check, cycle %0d", cycle);
      end else if (command != "") $fdisplay(log_file, "error unknown command %s", command);
    end

    $fdisplay(log_file, "done %0d packets", packets);
    $fclose(log_file);
    $finish;
  end

endmodule
