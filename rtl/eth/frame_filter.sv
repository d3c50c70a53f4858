module frame_filter (
  input  logic        eth_clock,
  input  logic        eth_reset,

  input  logic [47:0] mac_address,
  input  logic [31:0] ip_address,

  // receive FIFO, one byte a cycle
  input  logic        fifo_valid,
  input  logic [7:0]  fifo_data,
  input  logic        fifo_last,
  input  logic        fifo_good,
  input  logic        fifo_cut,
  input  logic        fifo_frame_start,
  input  logic        fifo_lost,

  // register requests
  output logic        request_valid,
  output logic [10:0] request_length,
  output logic [47:0] request_source_mac,
  output logic [31:0] request_source_ip,
  output logic [15:0] request_source_port,
  input  logic [10:0] request_read_address,
  output logic [7:0]  request_read_data,
  input  logic        request_done,

  // ARP requests
  output logic        arp_request,
  output logic [47:0] arp_request_mac,
  output logic [31:0] arp_request_ip,
  input  logic        arp_ready,

  // ICMP echo requests
  output logic        icmp_write_enable,
  output logic [10:0] icmp_write_address,
  output logic [7:0]  icmp_write_data,
  output logic        icmp_request,
  output logic [10:0] icmp_request_length,
  output logic [47:0] icmp_request_mac,
  output logic [15:0] icmp_request_checksum,
  input  logic        icmp_ready,

  output logic        frame_accepted,
  input  logic        rx_dropped_clear,
  output logic [31:0] rx_dropped_count
);

  localparam logic [15:0] REGISTER_PORT = 16'd50001;
  localparam logic [7:0]  PROTOCOL_ICMP = 8'd1;
  localparam logic [7:0]  PROTOCOL_UDP = 8'd17;
  localparam int          ETHERNET_BYTES = 14;
  localparam int          UDP_PAYLOAD_START = 42;
  localparam int          MIN_TOTAL_LENGTH = 28;
  localparam int          MAX_TOTAL_LENGTH = 1500;
  localparam int          FCS_BYTES = 4;

  // The byte position is also kept one-hot for the first 48 bytes, and as flags for the starts of
  // the UDP, ICMP and payload ranges, so that no capture decodes the wide position counter.
  logic [10:0] position;
  logic [47:0] at;
  logic        from_26, from_34, from_42;
  logic        take, first, last;

  assign take = fifo_valid;
  assign first = take && at[0];
  assign last = take && fifo_last;

  // fields and matches, in the order of the bytes
  logic        orphan;
  logic        destination_board, destination_broadcast, ethertype_high, ipv4, arp;
  logic [47:0] source_mac;
  logic        arp_format, arp_operation_request, arp_target;
  logic [47:0] arp_sender_mac;
  logic [31:0] arp_sender_ip;
  logic        version_ok, fragment_ok, destination_ip_ok, header_ok;
  logic [15:0] total_length, udp_length, checksum_field;
  logic [16:0] packet_end;
  logic [7:0]  protocol;
  logic [31:0] source_ip;
  logic [15:0] source_port;
  logic        echo_request, port_ok, udp_checksum_zero;
  logic        total_length_ok, udp_length_ok, complete;

  // the destination IP sits at bytes 30 to 33 and the ARP target at 38 to 41
  logic [7:0] byte_of_mac, byte_of_ip;
  logic [1:0] ip_shift;

  assign ip_shift = 2'd1 - position[1:0];
  assign byte_of_mac = mac_address[8*(5-position[2:0]) +: 8];
  assign byte_of_ip = ip_address[8*ip_shift +: 8];

  // header checksum over bytes 14 to 33, data checksum over the UDP pseudo header and datagram
  // or over the ICMP message
  logic [16:0] header_sum, header_sum_next, data_sum, data_sum_next;
  logic [15:0] byte_value, data_value;
  logic        header_sum_good, data_sum_good, header_add, data_add;

  assign byte_value = position[0] ? {8'h00, fifo_data} : {fifo_data, 8'h00};
  assign header_add = |at[33:14];

  // where the byte lies against the end of the packet, compared on the byte before
  logic within_packet, at_end, after_end;

  always_comb begin
    data_add = 1'b0;
    data_value = byte_value;
    if (protocol == PROTOCOL_UDP && from_26 && within_packet) data_add = 1'b1;
    if (protocol == PROTOCOL_ICMP && from_34 && within_packet) data_add = 1'b1;
    if (protocol == PROTOCOL_UDP && at_end) begin
      data_add = 1'b1;
      data_value = 16'(PROTOCOL_UDP);
    end
    if (protocol == PROTOCOL_UDP && after_end) begin
      data_add = 1'b1;
      data_value = udp_length;
    end
  end

  checksum_adder header_adder (
    .sum(header_sum),
    .value(byte_value),
    .next_sum(header_sum_next),
    .sum_good(header_sum_good)
  );

  checksum_adder data_adder (
    .sum(data_sum),
    .value(data_value),
    .next_sum(data_sum_next),
    .sum_good(data_sum_good)
  );

  // buffers free when the frame started
  logic       keep_request_committed, keep_echo_committed, keep_arp_committed, drop_committed;
  logic [1:0] buffer_full;
  logic       write_buffer, read_buffer, buffer_free, icmp_free;

  always_ff @(posedge eth_clock) begin
    if (eth_reset) begin
      position <= '0;
      at <= 48'd1;
      from_26 <= 1'b0;
      from_34 <= 1'b0;
      from_42 <= 1'b0;
      orphan <= 1'b0;
      destination_board <= 1'b0;
      destination_broadcast <= 1'b0;
      ethertype_high <= 1'b0;
      ipv4 <= 1'b0;
      arp <= 1'b0;
      source_mac <= '0;
      arp_format <= 1'b0;
      arp_operation_request <= 1'b0;
      arp_target <= 1'b0;
      arp_sender_mac <= '0;
      arp_sender_ip <= '0;
      version_ok <= 1'b0;
      fragment_ok <= 1'b0;
      destination_ip_ok <= 1'b0;
      header_ok <= 1'b0;
      total_length <= '0;
      udp_length <= '0;
      checksum_field <= '0;
      packet_end <= '0;
      protocol <= '0;
      source_ip <= '0;
      source_port <= '0;
      echo_request <= 1'b0;
      port_ok <= 1'b0;
      udp_checksum_zero <= 1'b0;
      header_sum <= '0;
      data_sum <= '0;
      buffer_free <= 1'b0;
      icmp_free <= 1'b0;
      total_length_ok <= 1'b0;
      udp_length_ok <= 1'b0;
      complete <= 1'b0;
      within_packet <= 1'b0;
      at_end <= 1'b0;
      after_end <= 1'b0;
    end else if (take) begin
      position <= last ? '0 : (position == '1 ? position : position + 1'b1);
      at <= last ? 48'd1 : at << 1;
      from_26 <= !last && (from_26 || at[25]);
      from_34 <= !last && (from_34 || at[33]);
      from_42 <= !last && (from_42 || at[41]);
      if (header_add) header_sum <= header_sum_next;
      if (data_add) data_sum <= data_sum_next;

      if (first) begin
        // an Ethernet reset can leave the FIFO inside a frame, whose tail is dropped
        orphan <= !fifo_frame_start;
        destination_board <= fifo_data == byte_of_mac;
        destination_broadcast <= fifo_data == 8'hFF;
        arp_format <= 1'b1;
        arp_target <= 1'b1;
        fragment_ok <= 1'b1;
        destination_ip_ok <= 1'b1;
        echo_request <= 1'b1;
        port_ok <= 1'b1;
        udp_checksum_zero <= 1'b1;
        protocol <= '0;
        packet_end <= '0;
        header_sum <= '0;
        data_sum <= '0;
        // a request or echo kept on the byte before is committed in this cycle
        buffer_free <= !buffer_full[write_buffer ^ keep_request_committed];
        icmp_free <= icmp_ready && !keep_echo_committed;
      end

      // length checks ahead of the last byte, which must be at least 3 bytes past the packet
      if (at[18]) total_length_ok <= total_length >= 16'(MIN_TOTAL_LENGTH)
                                                 && total_length <= 16'(MAX_TOTAL_LENGTH);
      if (at[40]) udp_length_ok <= udp_length == total_length - 16'd20;
      complete <= 17'(position) >= packet_end + 17'(FCS_BYTES - 2);
      within_packet <= 17'(position) + 17'd1 < packet_end;
      at_end <= 17'(position) + 17'd1 == packet_end;
      after_end <= 17'(position) == packet_end;

      if (|at[5:1]) begin
        if (fifo_data != byte_of_mac) destination_board <= 1'b0;
        if (fifo_data != 8'hFF) destination_broadcast <= 1'b0;
      end
      if (|at[11:6]) source_mac <= {source_mac[39:0], fifo_data};
      if (at[12]) ethertype_high <= fifo_data == 8'h08;
      if (at[13]) begin
        ipv4 <= ethertype_high && fifo_data == 8'h00;
        arp <= ethertype_high && fifo_data == 8'h06;
      end
      if (at[14]) version_ok <= fifo_data == 8'h45;
      if (at[14] && fifo_data != 8'h00) arp_format <= 1'b0;
      if (at[15] && fifo_data != 8'h01) arp_format <= 1'b0;
      if (at[16] && fifo_data != 8'h08) arp_format <= 1'b0;
      if (at[17] && fifo_data != 8'h00) arp_format <= 1'b0;
      if (at[18] && fifo_data != 8'h06) arp_format <= 1'b0;
      if (at[19] && fifo_data != 8'h04) arp_format <= 1'b0;
      if (at[16]) total_length[15:8] <= fifo_data;
      if (at[17]) total_length[7:0] <= fifo_data;
      if (at[18]) packet_end <= 17'(total_length) + 17'(ETHERNET_BYTES);
      if (at[20] && (fifo_data & 8'hBF) != 8'h00) fragment_ok <= 1'b0;
      if (at[21] && fifo_data != 8'h00) fragment_ok <= 1'b0;
      if (at[20]) arp_operation_request <= fifo_data == 8'h00;
      if (at[21] && fifo_data != 8'h01) arp_operation_request <= 1'b0;
      if (|at[27:22]) arp_sender_mac <= {arp_sender_mac[39:0], fifo_data};

      if (at[23]) protocol <= fifo_data;
      if (|at[29:26]) source_ip <= {source_ip[23:0], fifo_data};
      if (|at[31:28]) arp_sender_ip <= {arp_sender_ip[23:0], fifo_data};
      if (|at[33:30] && fifo_data != byte_of_ip) destination_ip_ok <= 1'b0;
      if (|at[41:38] && fifo_data != byte_of_ip) arp_target <= 1'b0;
      if (at[34]) header_ok <= header_sum_good;

      if (at[34] && fifo_data != 8'h08) echo_request <= 1'b0;
      if (at[35] && fifo_data != 8'h00) echo_request <= 1'b0;
      if (|at[35:34]) source_port <= {source_port[7:0], fifo_data};
      if (|at[37:36]) checksum_field <= {checksum_field[7:0], fifo_data};
      if (at[36] && fifo_data != REGISTER_PORT[15:8]) port_ok <= 1'b0;
      if (at[37] && fifo_data != REGISTER_PORT[7:0]) port_ok <= 1'b0;
      if (|at[39:38]) udp_length <= {udp_length[7:0], fifo_data};
      if (|at[41:40] && fifo_data != 8'h00) udp_checksum_zero <= 1'b0;
    end
  end

  // payload writes, into a buffer that was free when the frame started
  logic [7:0]  request_memory [4096];
  logic [10:0] payload_offset;

  assign payload_offset = position - 11'(UDP_PAYLOAD_START);

  always_ff @(posedge eth_clock) begin
    if (take && buffer_free && ipv4 && from_42 && within_packet)
      request_memory[{write_buffer, payload_offset}] <= fifo_data;
    request_read_data <= request_memory[{read_buffer, request_read_address}];
  end

  // the length is not known before byte 18, so every byte from 14 on is written
  assign icmp_write_enable = take && icmp_free && ipv4 && !(|at[13:0]);
  assign icmp_write_address = position;
  assign icmp_write_data = fifo_data;

  // decision at the last byte
  logic udp, icmp, addressed, length_ok, checksum_ok, well_formed;
  logic keep_request, keep_echo, keep_arp, drop;

  assign udp = protocol == PROTOCOL_UDP;
  assign icmp = protocol == PROTOCOL_ICMP;
  assign addressed = ipv4 && (destination_board || destination_broadcast) && destination_ip_ok
                     && ((icmp && echo_request) || (udp && port_ok));
  assign length_ok = total_length_ok && complete && (icmp || udp_length_ok);
  assign checksum_ok = header_ok && (data_sum_good || (udp && udp_checksum_zero));
  assign well_formed = version_ok && fragment_ok && length_ok && checksum_ok;

  always_comb begin
    keep_request = 1'b0;
    keep_echo = 1'b0;
    keep_arp = 1'b0;
    drop = 1'b0;
    if (last) begin
      if (orphan || fifo_cut) begin
        drop = 1'b1;
      end else if (!fifo_good) begin
        drop = 1'b0;
      end else if (arp && arp_operation_request && arp_target) begin
        keep_arp = arp_format && arp_ready;
        drop = !keep_arp;
      end else if (addressed) begin
        keep_request = well_formed && udp && buffer_free;
        keep_echo = well_formed && icmp && icmp_free;
        drop = !keep_request && !keep_echo;
      end
    end
  end

  // hand-offs, one cycle after the decision
  logic [10:0] buffer_length [2];
  logic [47:0] buffer_mac [2];
  logic [31:0] buffer_ip [2];
  logic [15:0] buffer_port [2];

  always_ff @(posedge eth_clock) begin
    if (eth_reset) begin
      buffer_full <= '0;
      write_buffer <= 1'b0;
      read_buffer <= 1'b0;
      keep_request_committed <= 1'b0;
      keep_echo_committed <= 1'b0;
      keep_arp_committed <= 1'b0;
      drop_committed <= 1'b0;
    end else begin
      keep_request_committed <= keep_request;
      keep_echo_committed <= keep_echo;
      keep_arp_committed <= keep_arp;
      drop_committed <= drop;
      if (keep_request_committed) begin
        buffer_full[write_buffer] <= 1'b1;
        write_buffer <= !write_buffer;
      end
      if (request_done && request_valid) begin
        buffer_full[read_buffer] <= 1'b0;
        read_buffer <= !read_buffer;
      end
    end
  end

  assign arp_request = keep_arp_committed;
  assign icmp_request = keep_echo_committed;
  assign frame_accepted = keep_request_committed || keep_echo_committed || keep_arp_committed;

  // the fields of the kept frame are not touched by the first byte of the next one
  always_ff @(posedge eth_clock) begin
    if (keep_request_committed) begin
      buffer_length[write_buffer] <= 11'(udp_length - 16'd8);
      buffer_mac[write_buffer] <= source_mac;
      buffer_ip[write_buffer] <= source_ip;
      buffer_port[write_buffer] <= source_port;
    end
  end

  assign arp_request_mac = arp_sender_mac;
  assign arp_request_ip = arp_sender_ip;
  assign icmp_request_length = total_length[10:0];
  assign icmp_request_mac = source_mac;
  assign icmp_request_checksum = checksum_field;

  assign request_valid = buffer_full[read_buffer];
  assign request_length = buffer_length[read_buffer];
  assign request_source_mac = buffer_mac[read_buffer];
  assign request_source_ip = buffer_ip[read_buffer];
  assign request_source_port = buffer_port[read_buffer];

  // a frame lost at the FIFO can end in the cycle of another drop, so the count can step by two
  logic [32:0] dropped_sum;

  assign dropped_sum = 33'(rx_dropped_count) + 33'(drop_committed) + 33'(fifo_lost);

  always_ff @(posedge eth_clock) begin
    if (eth_reset) rx_dropped_count <= '0;
    else if (rx_dropped_clear) rx_dropped_count <= '0;
    else rx_dropped_count <= dropped_sum[32] ? '1 : dropped_sum[31:0];
  end

endmodule
