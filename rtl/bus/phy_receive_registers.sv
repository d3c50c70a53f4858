module phy_receive_registers (
  input  logic        rgmii_rx_clock,
  input  logic        power_on_reset,
  input  logic        phy_receive_reset,

  // handshake with the ethernet domain
  input  logic [1:0]  request_tag,
  input  logic        request_write,
  input  logic [15:0] request_address,
  input  logic [31:0] request_write_data,
  output logic [1:0]  acknowledge_tag,
  output logic        result_cut,
  output logic [31:0] result_data,
  output logic        ready,

  // counters of the receive MAC
  input  logic [31:0] rx_frames,
  input  logic [31:0] rx_fcs_errors,
  output logic        rx_frames_clear,
  output logic        rx_fcs_errors_clear
);

  logic        access_strobe, access_write;
  logic [15:0] access_address;
  logic [31:0] access_write_data, access_read_data;

  handshake_target target (
    .clock(rgmii_rx_clock),
    .power_on_reset,
    .reset(phy_receive_reset),
    .block(1'b0),
    .request_tag,
    .request_write,
    .request_address,
    .request_write_data,
    .acknowledge_tag,
    .result_cut,
    .result_data,
    .ready,
    .access_strobe,
    .access_write,
    .access_address,
    .access_write_data,
    .access_read_data
  );

  assign rx_frames_clear = access_strobe && access_write && access_address == 16'h0013;
  assign rx_fcs_errors_clear = access_strobe && access_write && access_address == 16'h0014;

  // read pipeline without reset, two stages deep, so that a receive reset which clears the
  // counters reaches the target's execution before any half-cleared value reaches its result
  logic [31:0] read_first, read_word;

  always_ff @(posedge rgmii_rx_clock) begin
    read_first <= access_address == 16'h0013 ? rx_frames
                : access_address == 16'h0014 ? rx_fcs_errors : 32'd0;
    read_word <= read_first;
  end

  assign access_read_data = read_word;

  /* verilator lint_off UNUSEDSIGNAL */
  logic unused;
  assign unused = ^access_write_data;
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
