module transmit_arbiter (
  input  logic        eth_clock,
  input  logic        eth_reset,

  input  logic [47:0] mac_address,
  input  logic [31:0] ip_address,

  // raw frames: ARP reply, ICMP echo reply
  input  logic        arp_send,
  input  logic [10:0] arp_length,
  input  logic [7:0]  arp_data,
  output logic        arp_sent,
  input  logic        icmp_send,
  input  logic [10:0] icmp_length,
  input  logic [7:0]  icmp_data,
  output logic        icmp_sent,
  output logic [10:0] raw_address,

  // UDP sources: register responses, readout packets
  input  logic        response_send,
  input  logic [47:0] response_destination_mac,
  input  logic [31:0] response_destination_ip,
  input  logic [15:0] response_source_port,
  input  logic [15:0] response_destination_port,
  input  logic [10:0] response_payload_length,
  output logic [10:0] response_payload_address,
  input  logic [7:0]  response_payload_data,
  output logic        response_sent,

  input  logic        readout_send,
  input  logic [47:0] readout_destination_mac,
  input  logic [31:0] readout_destination_ip,
  input  logic [15:0] readout_source_port,
  input  logic [15:0] readout_destination_port,
  input  logic [10:0] readout_payload_length,
  output logic [10:0] readout_payload_address,
  input  logic [7:0]  readout_payload_data,
  output logic        readout_read_done,
  output logic        readout_sent,

  // transmit MAC
  output logic        frame_valid,
  output logic [7:0]  frame_data,
  output logic        frame_last,
  input  logic        frame_read,
  input  logic        frame_sent,

  input  logic        tx_frames_clear,
  output logic [31:0] tx_frame_count
);

  localparam int ARP = 0;
  localparam int ICMP = 1;
  localparam int RESPONSE = 2;
  localparam int READOUT = 3;
  localparam int HEADER_BYTES = 42;
  localparam int HEADER_WORDS = 10;

  typedef enum logic [1:0] {IDLE, CHECKSUM, STREAM} state_t;

  logic [3:0] send, waiting;
  logic [3:0] sent;

  assign send = {readout_send, response_send, icmp_send, arp_send};
  assign {readout_sent, response_sent, icmp_sent, arp_sent} = sent;

  // selected frame
  state_t      state;
  logic [1:0]  source;
  logic        udp;
  logic [10:0] last_position, payload_length, position, payload_position;
  logic [47:0] destination_mac;
  logic [31:0] destination_ip;
  logic [15:0] source_port, destination_port, identification;
  logic [3:0]  word_index;
  logic [16:0] header_sum, header_sum_next;
  logic [15:0] header_word, header_checksum, total_length, udp_length;
  logic        header_sum_unused;

  // the UDP source that goes next, register responses ahead of readout
  logic        response_ready, readout_ready;
  logic [47:0] udp_destination_mac;
  logic [31:0] udp_destination_ip;
  logic [15:0] udp_source_port, udp_destination_port;
  logic [10:0] udp_payload_length;

  assign response_ready = send[RESPONSE] && !waiting[RESPONSE];
  assign readout_ready = send[READOUT] && !waiting[READOUT];
  assign udp_destination_mac = response_ready ? response_destination_mac : readout_destination_mac;
  assign udp_destination_ip = response_ready ? response_destination_ip : readout_destination_ip;
  assign udp_source_port = response_ready ? response_source_port : readout_source_port;
  assign udp_destination_port = response_ready ? response_destination_port : readout_destination_port;
  assign udp_payload_length = response_ready ? response_payload_length : readout_payload_length;

  assign total_length = 16'(payload_length) + 16'd28;
  assign udp_length = 16'(payload_length) + 16'd8;

  // IPv4 header words, summed one a cycle before the frame starts
  always_comb begin
    case (word_index)
      4'd0: header_word = 16'h4500;
      4'd1: header_word = total_length;
      4'd2: header_word = identification;
      4'd3: header_word = 16'h4000;
      4'd4: header_word = 16'h4011;
      4'd5: header_word = ip_address[31:16];
      4'd6: header_word = ip_address[15:0];
      4'd7: header_word = destination_ip[31:16];
      4'd8: header_word = destination_ip[15:0];
      default: header_word = 16'h0000;
    endcase
  end

  // the word is registered before it is added
  logic [15:0] header_word_register;

  checksum_adder header_adder (
    .sum(header_sum),
    .value(header_word_register),
    .next_sum(header_sum_next),
    .sum_good(header_sum_unused)
  );

  // Ethernet, IPv4 and UDP header, the byte at a position leaving with the second issue stage
  logic [383:0] header_bytes;
  logic [7:0]   header_byte;

  assign header_bytes = {destination_mac, mac_address, 16'h0800, 16'h4500, total_length, identification,
                         16'h4000, 16'h4011, header_checksum, ip_address, destination_ip, source_port,
                         destination_port, udp_length, 16'h0000, 48'h0};

  byte_select header_select (
    .clock(eth_clock),
    .bytes(header_bytes),
    .index(position[5:0]),
    .selected(header_byte)
  );

  // Byte buffer in front of the MAC, so that reads of the sources never stall it. The raw
  // ports answer two cycles after the address and the UDP sources one cycle after it, so every
  // byte spends two cycles in the issue stages.
  localparam int BUFFER_DEPTH = 8;

  logic [10:0] buffer [BUFFER_DEPTH];
  logic [2:0]  buffer_write, buffer_read;
  logic [3:0]  buffer_count;
  logic        issue, issued, issued_header, issued_last, push, pop;
  logic        staged, staged_header, staged_last;
  logic [7:0]  staged_byte, pushed_byte;
  logic [1:0]  issued_source, staged_source, frame_owner;

  // The room is registered because issue enables most of the arbiter. It counts the byte issued
  // in this cycle and no pop, so it errs on the safe side by one byte.
  logic room;

  assign issue = state == STREAM && room;
  assign pop = frame_read;
  assign push = staged;

  always_comb begin
    case (staged_source)
      2'(ARP): pushed_byte = arp_data;
      2'(ICMP): pushed_byte = icmp_data;
      default: pushed_byte = staged_byte;
    endcase
    if (staged_header) pushed_byte = header_byte;
  end

  assign frame_valid = buffer_count != 0;
  assign {frame_last, frame_data} = buffer[buffer_read][8:0];

  // A UDP source sees its address move only while its own datagram is read and 0 otherwise,
  // because the readout sender fetches ahead on every step of its address.
  assign raw_address = position;
  assign response_payload_address = source == 2'(RESPONSE) ? payload_position : '0;
  assign readout_payload_address = source == 2'(READOUT) ? payload_position : '0;

  always_ff @(posedge eth_clock) begin
    if (eth_reset) begin
      state <= IDLE;
      source <= '0;
      udp <= 1'b0;
      waiting <= '0;
      sent <= '0;
      readout_read_done <= 1'b0;
      position <= '0;
      payload_position <= '0;
      last_position <= '0;
      payload_length <= '0;
      destination_mac <= '0;
      destination_ip <= '0;
      source_port <= '0;
      destination_port <= '0;
      word_index <= '0;
      header_sum <= '0;
      header_checksum <= '0;
      header_word_register <= '0;
      identification <= '0;
      issued <= 1'b0;
      issued_header <= 1'b0;
      issued_last <= 1'b0;
      issued_source <= '0;
      staged <= 1'b0;
      staged_header <= 1'b0;
      staged_last <= 1'b0;
      staged_byte <= '0;
      staged_source <= '0;
      buffer_write <= '0;
      buffer_read <= '0;
      buffer_count <= '0;
      room <= 1'b0;
      frame_owner <= '0;
    end else begin
      sent <= '0;
      readout_read_done <= 1'b0;

      // A source drops send on the edge after sent, so it is eligible again only then. The
      // readout sender instead offers its next datagram on the edge after readout_read_done, so
      // that it can follow the frame still in the MAC after the gap alone.
      waiting <= waiting & ~(sent & 4'b0111) & ~{readout_read_done, 3'b000};

      case (state)
        // replies first, then register responses, then readout
        IDLE: begin
          position <= '0;
          payload_position <= '0;
          word_index <= '0;
          header_sum <= '0;
          header_word_register <= '0;
          if (send[ARP] && !waiting[ARP]) begin
            source <= 2'(ARP);
            udp <= 1'b0;
            last_position <= arp_length - 1'b1;
            state <= STREAM;
          end else if (send[ICMP] && !waiting[ICMP]) begin
            source <= 2'(ICMP);
            udp <= 1'b0;
            last_position <= icmp_length - 1'b1;
            state <= STREAM;
          end else if (response_ready || readout_ready) begin
            source <= response_ready ? 2'(RESPONSE) : 2'(READOUT);
            udp <= 1'b1;
            payload_length <= udp_payload_length;
            last_position <= udp_payload_length + 11'(HEADER_BYTES - 1);
            destination_mac <= udp_destination_mac;
            destination_ip <= udp_destination_ip;
            source_port <= udp_source_port;
            destination_port <= udp_destination_port;
            state <= CHECKSUM;
          end
        end

        CHECKSUM: begin
          header_word_register <= header_word;
          header_sum <= header_sum_next;
          word_index <= word_index + 1'b1;
          // one more addition of zero leaves a carry only on a zero sum, so the fold cannot overflow
          if (word_index == 4'(HEADER_WORDS + 2)) begin
            header_checksum <= ~(header_sum[15:0] + 16'(header_sum[16]));
            state <= STREAM;
          end
        end

        STREAM: begin
          if (issue) begin
            position <= position + 1'b1;
            if (position >= 11'(HEADER_BYTES)) payload_position <= payload_position + 1'b1;
            if (position == last_position) begin
              state <= IDLE;
              waiting[source] <= 1'b1;
              readout_read_done <= source == 2'(READOUT);
              if (udp) identification <= identification + 1'b1;
            end
          end
        end

        default: state <= IDLE;
      endcase

      // issue stages: the address goes out with the first, the byte is pushed after the second
      issued <= issue;
      issued_header <= udp && position < 11'(HEADER_BYTES);
      issued_last <= position == last_position;
      issued_source <= source;

      staged <= issued;
      staged_header <= issued_header;
      staged_last <= issued_last;
      staged_source <= issued_source;
      staged_byte <= issued_source == 2'(RESPONSE) ? response_payload_data : readout_payload_data;

      if (push) begin
        buffer[buffer_write] <= {staged_source, staged_last, pushed_byte};
        buffer_write <= buffer_write + 1'b1;
      end
      if (pop) buffer_read <= buffer_read + 1'b1;
      buffer_count <= buffer_count + 4'(push) - 4'(pop);
      room <= buffer_count + 4'(issued) + 4'(staged) + 4'(issue) <= 4'(BUFFER_DEPTH - 4);

      // the owner of the frame in the MAC is known from its last byte
      if (pop && frame_last) frame_owner <= buffer[buffer_read][10:9];
      if (frame_sent) sent[frame_owner] <= 1'b1;
    end
  end

  // the Ethernet reset is synchronous, so it clears the count through the counter's own clear
  saturating_counter frames_counter (
    .clock(eth_clock),
    .reset(1'b0),
    .clear(tx_frames_clear || eth_reset),
    .increment(frame_sent),
    .count(tx_frame_count)
  );

endmodule
