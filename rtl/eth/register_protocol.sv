module register_protocol (
  input  logic         clock,
  input  logic         power_on_reset,
  input  logic         reset,

  // buffered request from the frame filter
  input  logic         request_valid,
  input  logic [10:0]  request_length,
  input  logic [47:0]  request_source_mac,
  input  logic [31:0]  request_source_ip,
  input  logic [15:0]  request_source_port,
  output logic [10:0]  request_read_address,
  input  logic [7:0]   request_read_data,
  output logic         request_done,

  // response as a UDP transmit source
  output logic         send,
  output logic [47:0]  destination_mac,
  output logic [31:0]  destination_ip,
  output logic [15:0]  source_port,
  output logic [15:0]  destination_port,
  output logic [10:0]  payload_length,
  input  logic [10:0]  payload_address,
  output logic [7:0]   payload_data,
  input  logic         sent,
  output logic         response_sent,

  // register bus
  output logic         bus_request,
  output logic         bus_write,
  output logic [15:0]  bus_address,
  output logic [31:0]  bus_write_data,
  input  logic         bus_done,
  input  logic [2:0]   bus_status,
  input  logic [31:0]  bus_read_data
);

  localparam logic [7:0] VERSION = 8'd2;
  localparam int RESPONSE_LIMIT = 1472;

  assign source_port = 16'd50001;

  typedef enum logic [4:0] {
    IDLE, FETCH, EMIT, CHECK_HEADER, SCAN_TEST, SCAN, CHECK_OPERATION, ADVANCE, COMPARE, DECIDE,
    OPERATION, OPERATION_LOAD, WORD, ACCESS, WAIT_ACCESS, OPERATION_DONE, OPERATION_NEXT, HEADER,
    FINISH, SEND
  } state_t;

  state_t state, after;

  // E, the executed flag and the source of the last executed request see only the power-on reset
  logic [15:0] expected;
  logic        executed;
  logic [31:0] last_ip;
  logic [15:0] last_port;
  logic        stored, stored_buffer;
  logic [10:0] stored_length;

  // request fields
  logic [10:0] length;
  logic [7:0]  kind, operation_count;
  logic [15:0] sequence_number, expected_after;
  logic        malformed;

  // byte fetch from the request buffer, most significant byte first
  logic [10:0] read_pointer;
  logic [3:0]  fetch_remaining;
  logic        fetch_valid;
  logic [63:0] fetched;

  assign request_read_address = read_pointer;

  // byte emission into the response buffer, most significant byte first
  logic [10:0] write_pointer;
  logic [3:0]  emit_remaining;
  logic [63:0] emitted;
  logic        work_buffer, send_buffer, replay;

  assign work_buffer = !stored_buffer;

  // scan of the operation headers, with its comparisons registered a cycle ahead of their use
  logic [16:0] scan_pointer, response_size, scan_limit, scan_step, response_step;
  logic [6:0]  operation_index;
  logic        operation_bad, operation_beyond, scan_last, scan_overrun, scan_exact, response_too_long;

  // sequence check inputs, registered in the cycle before the check
  logic        is_expected, is_previous, source_matches;
  logic [15:0] expected_next;

  // operation in progress
  logic [7:0]  code;
  logic [15:0] word_count, word_index, operation_address;
  logic        last_word;
  logic [2:0]  operation_status;
  logic [10:0] operation_pointer, resume_pointer;
  logic [7:0]  header_status;
  logic        execute, store_response;

  function automatic logic [15:0] sequence_after(input logic [15:0] number);
    sequence_after = number == 16'hFFFF ? 16'd1 : number + 16'd1;
  endfunction

  function automatic logic [15:0] sequence_before(input logic [15:0] number);
    sequence_before = number == 16'd1 ? 16'hFFFF : number - 16'd1;
  endfunction

  // operation header checks
  logic [7:0]  scan_code, scan_status;
  logic [15:0] scan_count;
  logic [31:0] scan_address;
  logic        scan_write, scan_read, scan_bad;

  assign scan_code = fetched[63:56];
  assign scan_status = fetched[55:48];
  assign scan_count = fetched[47:32];
  assign scan_address = fetched[31:0];
  assign scan_write = scan_code == 8'd2 || scan_code == 8'd4;
  assign scan_read = scan_code == 8'd1 || scan_code == 8'd3;
  assign scan_bad = !(scan_write || scan_read) || scan_status != 8'd0 || scan_address[31:16] != 16'd0
                    || (scan_code <= 8'd2 ? scan_count != 16'd1
                                          : scan_count == 16'd0 || scan_count > 16'd256);

  // response buffer: two halves of 2,048 bytes, one holding the stored response
  logic [7:0] response_memory [0:4095];
  logic [7:0] memory_out;
  logic       status_byte;

  always_ff @(posedge clock) begin
    if (state == EMIT) response_memory[{work_buffer, write_pointer}] <= emitted[63:56];
    memory_out <= response_memory[{send_buffer, payload_address}];
  end

  // a replay is the stored response with header status 1
  always_ff @(posedge clock) begin
    if (reset) status_byte <= 1'b0;
    else status_byte <= replay && payload_address == 11'd5;
  end

  assign payload_data = status_byte ? 8'd1 : memory_out;

  always_ff @(posedge clock or posedge power_on_reset) begin
    if (power_on_reset) begin
      expected <= 16'd1;
      executed <= 1'b0;
      last_ip <= 32'd0;
      last_port <= 16'd0;
    end else if (state == DECIDE && !malformed && kind == 8'd0 && is_expected) begin
      expected <= expected_next;
      executed <= 1'b1;
      last_ip <= destination_ip;
      last_port <= destination_port;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      state <= IDLE;
      after <= IDLE;
      stored <= 1'b0;
      stored_buffer <= 1'b0;
      stored_length <= 11'd0;
      length <= 11'd0;
      kind <= 8'd0;
      operation_count <= 8'd0;
      sequence_number <= 16'd0;
      expected_after <= 16'd0;
      malformed <= 1'b0;
      destination_mac <= 48'd0;
      destination_ip <= 32'd0;
      destination_port <= 16'd0;
      read_pointer <= 11'd0;
      fetch_remaining <= 4'd0;
      fetch_valid <= 1'b0;
      fetched <= 64'd0;
      write_pointer <= 11'd0;
      emit_remaining <= 4'd0;
      emitted <= 64'd0;
      send_buffer <= 1'b0;
      replay <= 1'b0;
      scan_pointer <= 17'd0;
      response_size <= 17'd0;
      operation_index <= 7'd0;
      scan_limit <= 17'd0;
      scan_step <= 17'd0;
      response_step <= 17'd0;
      operation_bad <= 1'b0;
      operation_beyond <= 1'b0;
      scan_last <= 1'b0;
      scan_overrun <= 1'b0;
      scan_exact <= 1'b0;
      response_too_long <= 1'b0;
      is_expected <= 1'b0;
      is_previous <= 1'b0;
      source_matches <= 1'b0;
      expected_next <= 16'd0;
      last_word <= 1'b0;
      code <= 8'd0;
      word_count <= 16'd0;
      word_index <= 16'd0;
      operation_address <= 16'd0;
      operation_status <= 3'd0;
      operation_pointer <= 11'd0;
      resume_pointer <= 11'd0;
      header_status <= 8'd0;
      execute <= 1'b0;
      store_response <= 1'b0;
      payload_length <= 11'd0;
      send <= 1'b0;
      request_done <= 1'b0;
      response_sent <= 1'b0;
      bus_request <= 1'b0;
      bus_write <= 1'b0;
      bus_address <= 16'd0;
      bus_write_data <= 32'd0;
    end else begin
      request_done <= 1'b0;
      response_sent <= 1'b0;
      bus_request <= 1'b0;

      case (state)
        IDLE: if (request_valid) begin
          length <= request_length;
          destination_mac <= request_source_mac;
          destination_ip <= request_source_ip;
          destination_port <= request_source_port;
          replay <= 1'b0;
          read_pointer <= 11'd0;
          fetch_remaining <= 4'd8;
          fetch_valid <= 1'b0;
          state <= FETCH;
          after <= CHECK_HEADER;
        end

        FETCH: begin
          if (fetch_remaining != 4'd0) begin
            read_pointer <= read_pointer + 11'd1;
            fetch_remaining <= fetch_remaining - 4'd1;
          end
          fetch_valid <= fetch_remaining != 4'd0;
          if (fetch_valid) fetched <= {fetched[55:0], request_read_data};
          if (fetch_remaining == 4'd0 && !fetch_valid) state <= after;
        end

        EMIT: begin
          emitted <= {emitted[55:0], 8'd0};
          write_pointer <= write_pointer + 11'd1;
          emit_remaining <= emit_remaining - 4'd1;
          if (emit_remaining == 4'd1) state <= after;
        end

        // request header
        CHECK_HEADER: begin
          kind <= fetched[55:48];
          sequence_number <= fetched[47:32];
          operation_count <= fetched[31:24];
          malformed <= length < 11'd8 || fetched[63:56] != VERSION || fetched[55:48] > 8'd1
                       || fetched[23:0] != 24'd0 || fetched[31:24] > 8'd64
                       || (fetched[55:48] == 8'd1 && fetched[31:24] != 8'd0);
          scan_pointer <= 17'd8;
          response_size <= 17'd8;
          scan_limit <= {6'd0, length} - 17'd8;
          operation_index <= 7'd0;
          operation_bad <= 1'b0;
          operation_beyond <= 1'b0;
          state <= SCAN_TEST;
        end

        // every operation header is checked before anything is executed
        SCAN_TEST: begin
          malformed <= malformed || operation_bad || operation_beyond;
          scan_last <= {1'b0, operation_index} == operation_count;
          scan_overrun <= scan_pointer > scan_limit;
          scan_exact <= scan_pointer == {6'd0, length};
          response_too_long <= response_size > 17'(RESPONSE_LIMIT);
          state <= SCAN;
        end

        SCAN: begin
          if (malformed) begin
            state <= COMPARE;
          end else if (scan_last) begin
            malformed <= !scan_exact || response_too_long;
            state <= COMPARE;
          end else if (scan_overrun) begin
            malformed <= 1'b1;
            state <= COMPARE;
          end else begin
            read_pointer <= scan_pointer[10:0];
            fetch_remaining <= 4'd8;
            fetch_valid <= 1'b0;
            state <= FETCH;
            after <= CHECK_OPERATION;
          end
        end

        CHECK_OPERATION: begin
          operation_bad <= scan_bad;
          operation_beyond <= {1'b0, scan_address[15:0]} + {1'b0, scan_count} > 17'h10000;
          scan_step <= 17'd8 + (scan_write ? {scan_count[14:0], 2'b00} : 17'd0);
          response_step <= 17'd8 + (scan_read ? {scan_count[14:0], 2'b00} : 17'd0);
          operation_index <= operation_index + 7'd1;
          state <= ADVANCE;
        end

        ADVANCE: begin
          scan_pointer <= scan_pointer + scan_step;
          response_size <= response_size + response_step;
          state <= SCAN_TEST;
        end

        COMPARE: begin
          is_expected <= sequence_number != 16'd0 && sequence_number == expected;
          is_previous <= sequence_number == sequence_before(expected) && executed;
          source_matches <= destination_ip == last_ip && destination_port == last_port;
          expected_next <= sequence_after(expected);
          state <= DECIDE;
        end

        // sequence check, which writes the replay state with no other request in between
        DECIDE: begin
          execute <= 1'b0;
          store_response <= 1'b0;
          header_status <= 8'd0;
          expected_after <= expected;
          send_buffer <= work_buffer;
          read_pointer <= 11'd8;
          write_pointer <= 11'd8;
          operation_index <= 7'd0;
          state <= HEADER;
          if (malformed) begin
            header_status <= 8'd4;
          end else if (kind == 8'd1) begin
            header_status <= 8'd0;
          end else if (sequence_number == 16'd0) begin
            execute <= 1'b1;
          end else if (is_expected) begin
            execute <= 1'b1;
            store_response <= 1'b1;
            stored <= 1'b0;
            expected_after <= expected_next;
          end else if (is_previous && source_matches) begin
            if (stored) begin
              replay <= 1'b1;
              send_buffer <= stored_buffer;
              payload_length <= stored_length;
              state <= FINISH;
            end else begin
              header_status <= 8'd2;
            end
          end else begin
            header_status <= 8'd3;
          end
          if (!malformed && kind == 8'd0 && (sequence_number == 16'd0 || is_expected)
              && operation_count != 8'd0) begin
            state <= OPERATION;
          end
        end

        // operations, one word access at a time
        OPERATION: begin
          fetch_remaining <= 4'd8;
          fetch_valid <= 1'b0;
          state <= FETCH;
          after <= OPERATION_LOAD;
          operation_status <= 3'd0;
          word_index <= 16'd0;
          operation_pointer <= write_pointer;
          write_pointer <= write_pointer + 11'd8;
        end

        OPERATION_LOAD: begin
          code <= fetched[63:56];
          word_count <= fetched[47:32];
          operation_address <= fetched[15:0];
          last_word <= 1'b0;
          state <= WORD;
        end

        WORD: begin
          if (last_word) begin
            state <= OPERATION_DONE;
          end else if (code == 8'd2 || code == 8'd4) begin
            fetch_remaining <= 4'd4;
            fetch_valid <= 1'b0;
            state <= FETCH;
            after <= ACCESS;
          end else begin
            state <= ACCESS;
          end
        end

        ACCESS: begin
          bus_request <= 1'b1;
          bus_write <= code == 8'd2 || code == 8'd4;
          bus_address <= operation_address + word_index;
          bus_write_data <= fetched[31:0];
          state <= WAIT_ACCESS;
        end

        WAIT_ACCESS: if (bus_done) begin
          if (operation_status == 3'd0) operation_status <= bus_status;
          word_index <= word_index + 16'd1;
          last_word <= word_index + 16'd1 == word_count;
          if (bus_write) begin
            state <= WORD;
          end else begin
            emitted <= {bus_read_data, 32'd0};
            emit_remaining <= 4'd4;
            state <= EMIT;
            after <= WORD;
          end
        end

        OPERATION_DONE: begin
          resume_pointer <= write_pointer;
          write_pointer <= operation_pointer;
          emitted <= {code, 5'd0, operation_status, word_count, 16'd0, operation_address};
          emit_remaining <= 4'd8;
          state <= EMIT;
          after <= OPERATION_NEXT;
        end

        OPERATION_NEXT: begin
          write_pointer <= resume_pointer;
          operation_index <= operation_index + 7'd1;
          if ({1'b0, operation_index} + 8'd1 == operation_count) state <= HEADER;
          else state <= OPERATION;
        end

        // response header, written last
        HEADER: begin
          payload_length <= execute ? write_pointer : 11'd8;
          write_pointer <= 11'd0;
          emitted <= {VERSION, 8'h80 + kind, sequence_number, execute ? operation_count : 8'd0,
                       header_status, expected_after};
          emit_remaining <= 4'd8;
          state <= EMIT;
          after <= FINISH;
        end

        FINISH: begin
          if (store_response) begin
            stored <= 1'b1;
            stored_buffer <= work_buffer;
            stored_length <= payload_length;
          end
          request_done <= 1'b1;
          send <= 1'b1;
          state <= SEND;
        end

        SEND: if (sent) begin
          send <= 1'b0;
          response_sent <= 1'b1;
          state <= IDLE;
        end

        default: state <= IDLE;
      endcase
    end
  end

endmodule
