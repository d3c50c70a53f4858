module handshake_target #(
  parameter int SETTLE_EDGES = 0
) (
  input  logic        clock,
  input  logic        power_on_reset,
  input  logic        reset,
  input  logic        block,

  input  logic [1:0]  request_tag,
  input  logic        request_write,
  input  logic [15:0] request_address,
  input  logic [31:0] request_write_data,
  output logic [1:0]  acknowledge_tag,
  output logic        result_cut,
  output logic [31:0] result_data,
  output logic        ready,

  output logic        access_strobe,
  output logic        access_write,
  output logic [15:0] access_address,
  output logic [31:0] access_write_data,
  input  logic [31:0] access_read_data
);

  // request synchronizer, power-on reset only
  (* async_reg = "true" *) logic [1:0] request_first, request_seen;

  always_ff @(posedge clock or posedge power_on_reset) begin
    if (power_on_reset) begin
      request_first <= 2'b00;
      request_seen <= 2'b00;
    end else begin
      request_first <= request_tag;
      request_seen <= request_first;
    end
  end

  // The acknowledge, the result and every enable that loads them see the domain reset only
  // through flip-flops of their own power-on domain: reset_seen samples the reset, and executed
  // samples the strobe. A reset that asserts in the cycle of an execution therefore either lets
  // the whole result load on the next edge or none of it. The read data is taken an edge after
  // the execution, from the decoder's read pipeline, whose last two stages have no reset.
  logic reset_seen, reset_previous, executed;

  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge clock or posedge power_on_reset) begin
    if (power_on_reset) begin
      reset_seen <= 1'b1;
      reset_previous <= 1'b1;
    end else begin
      reset_seen <= reset;
      reset_previous <= reset_seen;
    end
  end
  /* verilator lint_on SYNCASYNCNET */

  // ready falls with the reset and rises on the edge that loads the acknowledge after it
  logic in_reset;

  always_ff @(posedge clock or posedge reset) begin
    if (reset) in_reset <= 1'b1;
    else in_reset <= reset_seen;
  end

  assign ready = !in_reset;

  // the fields are stable from before the tag change until the acknowledge, so they are
  // read here without a synchronizer
  logic pending, settled;
  assign pending = !in_reset && !block && !executed && request_seen != acknowledge_tag;

  // a decoder with a read pipeline gets SETTLE_EDGES edges of stable fields before the execution
  generate
    if (SETTLE_EDGES == 0) begin : immediate
      assign settled = 1'b1;
    end else begin : delayed
      logic [1:0] settle_count;

      always_ff @(posedge clock or posedge reset) begin
        if (reset) settle_count <= 2'd0;
        else if (!pending) settle_count <= 2'd0;
        else if (settle_count != 2'(SETTLE_EDGES)) settle_count <= settle_count + 2'd1;
      end

      assign settled = settle_count == 2'(SETTLE_EDGES);
    end
  endgenerate

  assign access_strobe = pending && settled;
  assign access_write = request_write;
  assign access_address = request_address;
  assign access_write_data = request_write_data;

  always_ff @(posedge clock or posedge power_on_reset) begin
    if (power_on_reset) executed <= 1'b0;
    else executed <= access_strobe;
  end

  // acknowledge and result, power-on reset only, so an access executed just before a reset
  // keeps its status 0; the release loads status 3 if a request was cut
  always_ff @(posedge clock or posedge power_on_reset) begin
    if (power_on_reset) begin
      acknowledge_tag <= 2'b00;
      result_cut <= 1'b0;
      result_data <= 32'd0;
    end else if (executed) begin
      acknowledge_tag <= request_seen;
      result_cut <= 1'b0;
      result_data <= request_write ? 32'd0 : access_read_data;
    end else if (reset_previous && !reset_seen && request_seen != acknowledge_tag) begin
      acknowledge_tag <= request_seen;
      result_cut <= 1'b1;
      result_data <= 32'd0;
    end
  end

endmodule
