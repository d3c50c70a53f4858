module handshake_requester (
  input  logic        clock,
  input  logic        power_on_reset,
  input  logic        reset,

  input  logic        issue,
  input  logic        write,
  input  logic [15:0] address,
  input  logic [31:0] write_data,
  output logic        done,
  output logic [2:0]  status,
  output logic [31:0] read_data,
  output logic        settled,
  output logic        ready,

  output logic [1:0]  request_tag,
  output logic        access_write,
  output logic [15:0] access_address,
  output logic [31:0] access_write_data,
  input  logic [1:0]  acknowledge_tag,
  input  logic        result_cut,
  input  logic [31:0] result_data,
  input  logic        target_ready
);

  function automatic logic [1:0] gray_next(input logic [1:0] tag);
    case (tag)
      2'b00: gray_next = 2'b01;
      2'b01: gray_next = 2'b11;
      2'b11: gray_next = 2'b10;
      default: gray_next = 2'b00;
    endcase
  endfunction

  // synchronizers
  // the acknowledge synchronizer sees only the power-on reset, so an access in flight across an
  // ethernet reset still settles on its own tag
  (* async_reg = "true" *) logic [1:0] acknowledge_first, acknowledge_seen;
  (* async_reg = "true" *) logic ready_first, ready_seen;

  always_ff @(posedge clock or posedge power_on_reset) begin
    if (power_on_reset) begin
      acknowledge_first <= 2'b00;
      acknowledge_seen <= 2'b00;
    end else begin
      acknowledge_first <= acknowledge_tag;
      acknowledge_seen <= acknowledge_first;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      ready_first <= 1'b0;
      ready_seen <= 1'b0;
    end else begin
      ready_first <= target_ready;
      ready_seen <= ready_first;
    end
  end

  assign settled = acknowledge_seen == request_tag;
  assign ready = ready_seen;

  // request tag and access fields, power-on reset only
  logic start;
  assign start = issue && ready_seen && settled;

  always_ff @(posedge clock or posedge power_on_reset) begin
    if (power_on_reset) begin
      request_tag <= 2'b00;
      access_write <= 1'b0;
      access_address <= 16'd0;
      access_write_data <= 32'd0;
    end else if (start) begin
      request_tag <= gray_next(request_tag);
      access_write <= write;
      access_address <= address;
      access_write_data <= write_data;
    end
  end

  // response
  logic waiting;

  always_ff @(posedge clock) begin
    if (reset) begin
      waiting <= 1'b0;
      done <= 1'b0;
      status <= 3'd0;
      read_data <= 32'd0;
    end else begin
      done <= 1'b0;
      if (issue && !start) begin
        done <= 1'b1;
        status <= 3'd1;
        read_data <= 32'd0;
      end else if (start) begin
        waiting <= 1'b1;
      end else if (waiting && settled) begin
        waiting <= 1'b0;
        done <= 1'b1;
        status <= result_cut ? 3'd3 : 3'd0;
        read_data <= result_cut ? 32'd0 : result_data;
      end
    end
  end

endmodule
