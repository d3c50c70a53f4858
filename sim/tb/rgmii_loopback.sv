`timescale 1ps/1ps
/* verilator lint_off WIDTHEXPAND */
/* verilator lint_off WIDTHTRUNC */

module rgmii_echo (
  input  logic       clock,
  input  logic       rx_clock,
  input  logic [3:0] rx_data,
  input  logic       rx_control,
  output logic       tx_clock,
  output logic [3:0] tx_data,
  output logic       tx_control
);
  localparam int MAX_FRAMES = 256;
  localparam int MAX_BYTES = 2048;

  logic [8:0] frames [MAX_FRAMES][MAX_BYTES];
  int lengths [MAX_FRAMES];
  int received = 0;
  int length = 0;
  int flip_frame;
  logic [3:0] low;
  logic valid = 1'b0;

  // +loopback_flip=N inverts bit 0 of byte 20 of frame N, for the self-test
  initial if (!$value$plusargs("loopback_flip=%d", flip_frame)) flip_frame = -1;

  // the receive clock must sit at least 1.5 ns from every data change
  localparam longint MARGIN = 1500;
  longint data_changed = 0;
  longint clock_changed = 0;
  int violations = 0;

  always @(rx_data or rx_control) begin
    data_changed = $time;
    if (data_changed - clock_changed < MARGIN && clock_changed > 0) violations++;
  end

  always @(rx_clock) begin
    clock_changed = $time;
    if (clock_changed - data_changed < MARGIN && data_changed > 0) violations++;
  end

  always @(posedge rx_clock) begin
    if (valid && !rx_control) begin
      lengths[received] = length;
      received++;
      length = 0;
    end
    low = rx_data;
    valid = rx_control;
  end

  always @(negedge rx_clock)
    if (valid) begin
      frames[received][length] = {rx_control != valid, rx_data, low};
      if (received == flip_frame && length == 20) frames[received][length][0] = !frames[received][length][0];
      length++;
    end

  // transmit
  int sent = 0;
  int index = 0;
  int idle = 12;
  logic [8:0] current = 9'h000;
  logic enable = 1'b0;

  assign tx_clock = clock;

  always @(posedge clock) begin
    if (enable && index == lengths[sent]) begin
      enable = 1'b0;
      sent++;
      idle = 0;
    end else if (!enable && sent < received && idle >= 12) begin
      enable = 1'b1;
      index = 0;
    end
    if (!enable) idle++;
    current = enable ? frames[sent][index] : 9'h000;
    if (enable) index++;
    tx_data = current[3:0];
    tx_control = enable;
  end

  always @(negedge clock) begin
    tx_data = current[7:4];
    tx_control = enable ^ current[8];
  end
endmodule

module rgmii_loopback;
  logic clock = 1'b0;
  logic start = 1'b0;
  logic rx_clock, rx_control, tx_clock, tx_control;
  logic [3:0] rx_data, tx_data;
  bit active, done;
  int captured;

  always #4000 clock = !clock;

  initial #100000 start = 1'b1;

  rgmii_phy phy (
    .start, .listening(1'b1), .origin(64'sd0), .gate(1'b1), .eth_clock(clock), .bus_request(1'b0), .domain_reset(5'b0),
    .rx_clock, .rx_data, .rx_control,
    .tx_clock, .tx_data, .tx_control,
    .active, .done, .captured
  );

  rgmii_echo echo (
    .clock, .rx_clock, .rx_data, .rx_control,
    .tx_clock, .tx_data, .tx_control
  );

  initial begin
    wait (done);
    $display("loopback: %0d frames captured at %0t, %0d setup or hold violations", captured, $time,
             echo.violations);
    $finish;
  end

  initial begin
    #(64'd200_000_000);
    $display("loopback: time-out");
    $stop;
  end
endmodule

/* verilator lint_on WIDTHEXPAND */
/* verilator lint_on WIDTHTRUNC */
