module record_sender (
  input  logic         eth_clock,
  input  logic         eth_reset,
  input  logic         eth_power_on_reset,

  input  logic [3:0]   write_pointer_gray,
  output logic [3:0]   read_pointer_gray,
  output logic [3:0]   flush_count_gray,

  output logic [9:0]   record_address,
  input  logic [127:0] record_data,

  input  logic [47:0]  destination_mac_setting,
  input  logic [31:0]  destination_ip_setting,
  input  logic [15:0]  destination_port_setting,

  output logic         send,
  output logic [47:0]  destination_mac,
  output logic [31:0]  destination_ip,
  output logic [15:0]  source_port,
  output logic [15:0]  destination_port,
  output logic [10:0]  payload_length,
  input  logic [10:0]  payload_address,
  output logic [7:0]   payload_data,
  input  logic         read_done,
  input  logic         sent,

  output logic         record_sent
);

  localparam logic [15:0] SOURCE_PORT = 16'd50002;
  localparam logic [10:0] PART0_LENGTH = 11'd912;
  localparam logic [10:0] PART1_LENGTH = 11'd784;
  localparam logic [6:0]  PART1_WORD = 7'd57;

  // write pointer from the core
  logic [3:0] write_gray_sync, write_pointer_decoded, write_pointer;

  bit_synchronizer #(.WIDTH(4)) write_pointer_sync (
    .clock(eth_clock),
    .data_in(write_pointer_gray),
    .data_out(write_gray_sync)
  );

  gray_to_binary write_pointer_decode (
    .gray(write_gray_sync),
    .binary(write_pointer_decoded)
  );

  always_ff @(posedge eth_clock) write_pointer <= write_pointer_decoded;

  // The read pointer, the flush count and the drops carried to the next record survive an
  // Ethernet reset, which only restarts the sequence with a flush of the waiting records.
  typedef enum logic [2:0] {FLUSH_START, FLUSH_CHECK, FLUSH_COUNT, IDLE, LOAD, SEND} state_type;

  state_type   state;
  logic        part, sent_part, next_waiting;
  logic [3:0]  read_pointer, send_pointer, send_pointer_next, flush_target, flush_count;
  logic [15:0] carried, total_saturated;
  logic        advance, flush_step, record_done, start_record, start_second;
  logic [16:0] carried_sum, total_sum;
  logic [15:0] header_dropped;

  // memory reads: data three cycles after the address, registered once more here
  logic [6:0]  fetch_word;
  logic [3:0]  fetch_pending;
  logic        fetch_done;
  logic        fetch;

  assign record_address = {send_pointer[2:0], fetch_word};
  assign fetch_done = fetch_pending[3];

  always_ff @(posedge eth_clock)
    if (eth_reset) fetch_pending <= 4'b0000;
    else fetch_pending <= {fetch_pending[2:0], fetch};

  logic [127:0] fetched, current_word, next_word;
  always_ff @(posedge eth_clock) fetched <= record_data;

  // The carried drops are cleared when the part 1 that took them has been sent. The next record
  // is offered before that, so the drop count of each header is replaced in the current word only
  // as the arbiter first reaches byte 10, by which time the part 1 before has left the MAC.
  assign header_dropped = {fetched[87:80], fetched[95:88]};
  assign carried_sum = 17'(carried) + 17'(header_dropped) + 17'd1;
  assign total_sum = 17'(carried) + 17'({current_word[87:80], current_word[95:88]});
  assign total_saturated = total_sum[16] ? 16'hFFFF : total_sum[15:0];
  assign flush_step = state == FLUSH_COUNT && fetch_done;

  // the parts leave in order, so every second sent pulse ends a record
  assign record_done = sent && sent_part;
  assign record_sent = record_done;

  // The next part is offered on the edge after the arbiter has read the last byte of the one
  // before, while that frame is still in the MAC. The arbiter spends 55 cycles on the checksum
  // and the headers before it reads byte 0, and the two words are preloaded in 10. Whether a
  // further record waits is registered for timing. A stale value can only miss a record that has
  // just been committed, which is then taken from IDLE.
  assign send_pointer_next = send_pointer + 4'd1;
  assign start_second = state == SEND && read_done && !part;
  assign start_record = state == LOAD || (state == SEND && read_done && part && next_waiting);

  // Payload words: the arbiter reads from byte 0 in order, so the word after the current one
  // is fetched ahead and the byte for the previous address comes from a register. Every step of
  // the address shifts, so the arbiter must keep it at 0 while it sends another source's frame.
  // In the cycle of read_done the address shows the length, which must not shift.
  logic [6:0]   next_index, prefetch_word, part_base;
  logic [6:0]   address_word;
  logic [3:0]   byte_select;
  logic         preload_first, shift, at_dropped;

  assign part_base = start_second ? PART1_WORD : 7'd0;
  assign shift = state == SEND && !read_done && address_word == next_index;

  always_ff @(posedge eth_clock)
    if (eth_reset) begin
      state                <= FLUSH_START;
      part                 <= 1'b0;
      sent_part            <= 1'b0;
      send_pointer         <= 4'd0;
      flush_target         <= 4'd0;
      send                 <= 1'b0;
      destination_mac      <= '0;
      destination_ip       <= '0;
      destination_port     <= '0;
      payload_length       <= '0;
      fetch                <= 1'b0;
      fetch_word           <= 7'd0;
      preload_first        <= 1'b0;
      next_index           <= 7'd1;
      prefetch_word        <= 7'd2;
      next_waiting         <= 1'b0;
    end else begin
      fetch        <= 1'b0;
      next_waiting <= send_pointer_next != write_pointer;
      if (sent) sent_part <= !sent_part;

      case (state)
        FLUSH_START: begin
          flush_target <= write_pointer;
          send_pointer <= read_pointer;
          state        <= FLUSH_CHECK;
        end
        FLUSH_CHECK:
          if (send_pointer == flush_target) state <= IDLE;
          else begin
            fetch      <= 1'b1;
            fetch_word <= 7'd0;
            state      <= FLUSH_COUNT;
          end
        FLUSH_COUNT:
          if (fetch_done) begin
            send_pointer <= send_pointer_next;
            state        <= FLUSH_CHECK;
          end
        IDLE:
          if (send_pointer != write_pointer) state <= LOAD;
        LOAD:
          state <= SEND;
        SEND: begin
          if (shift) begin
            next_index    <= next_index + 7'd1;
            fetch         <= 1'b1;
            fetch_word    <= prefetch_word;
            prefetch_word <= prefetch_word + 7'd1;
          end

          // first word of the part, then the second
          if (fetch_done && preload_first) begin
            preload_first <= 1'b0;
            fetch         <= 1'b1;
            fetch_word    <= part ? PART1_WORD + 7'd1 : 7'd1;
          end

          if (read_done && part) begin
            send_pointer <= send_pointer_next;
            if (!start_record) begin
              send  <= 1'b0;
              state <= IDLE;
            end
          end
        end
        default:
          state <= IDLE;
      endcase

      // next part or record
      if (start_record || start_second) begin
        part           <= start_second;
        send           <= 1'b1;
        payload_length <= start_second ? PART1_LENGTH : PART0_LENGTH;
        fetch          <= 1'b1;
        fetch_word     <= part_base;
        preload_first  <= 1'b1;
        next_index     <= 7'd1;
        prefetch_word  <= part_base + 7'd2;
      end

      // the destination follows the settings until a record starts and after its last read
      if (state == IDLE || state == LOAD || (state == SEND && read_done && part)) begin
        destination_mac  <= destination_mac_setting;
        destination_ip   <= destination_ip_setting;
        destination_port <= destination_port_setting;
      end
    end

  assign source_port = SOURCE_PORT;

  // the preload fills current then next, and a shift moves next down before its refill
  always_ff @(posedge eth_clock) begin
    if (fetch_done && preload_first) current_word <= fetched;
    else if (shift) current_word <= next_word;
    else if (at_dropped && byte_select != 4'd10)
      {current_word[87:80], current_word[95:88]} <= total_saturated;
    if (fetch_done && !preload_first) next_word <= fetched;
  end

  // A flush step and a record sent are registered once in the power-on reset before they move
  // the pointers and the carried drops, so that an Ethernet reset asserted at any point of a
  // cycle moves them whole or not at all. The flushed header is still in fetched a cycle after
  // the step, because its address changes only with the step and the memory read takes four
  // registers, so a reset cannot reach it in time either.
  logic flush_held, done_held;

  always_ff @(posedge eth_clock or posedge eth_power_on_reset)
    if (eth_power_on_reset) begin
      flush_held <= 1'b0;
      done_held  <= 1'b0;
    end else begin
      flush_held <= flush_step;
      done_held  <= record_done;
    end

  assign advance = flush_held || done_held;

  logic [3:0] read_pointer_next, flush_count_next;
  assign read_pointer_next = read_pointer + 4'd1;
  assign flush_count_next = flush_count + 4'd1;

  always_ff @(posedge eth_clock or posedge eth_power_on_reset)
    if (eth_power_on_reset) begin
      read_pointer      <= 4'd0;
      read_pointer_gray <= 4'd0;
      flush_count       <= 4'd0;
      flush_count_gray  <= 4'd0;
      carried           <= 16'd0;
    end else begin
      if (advance) begin
        read_pointer      <= read_pointer_next;
        read_pointer_gray <= read_pointer_next ^ (read_pointer_next >> 1);
      end
      if (flush_held) begin
        flush_count      <= flush_count_next;
        flush_count_gray <= flush_count_next ^ (flush_count_next >> 1);
        carried          <= carried_sum[16] ? 16'hFFFF : carried_sum[15:0];
      end else if (done_held) begin
        carried <= 16'd0;
      end
    end

  // payload byte of the previous address
  assign address_word = payload_address[10:4];
  assign at_dropped = state == SEND && payload_address == 11'd10;

  always_ff @(posedge eth_clock) byte_select <= payload_address[3:0];

  assign payload_data = current_word[8*byte_select +: 8];

endmodule
