module arp_responder (
  input  logic        eth_clock,
  input  logic        eth_reset,

  input  logic [47:0] mac_address,
  input  logic [31:0] ip_address,

  input  logic        request,
  input  logic [47:0] request_mac,
  input  logic [31:0] request_ip,
  output logic        ready,

  output logic        send,
  output logic [10:0] length,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [10:0] address,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  data,
  input  logic        sent
);

  logic [47:0] target_mac;
  logic [31:0] target_ip;

  assign ready = !send;
  assign length = 11'd42;

  always_ff @(posedge eth_clock) begin
    if (eth_reset) begin
      send <= 1'b0;
      target_mac <= '0;
      target_ip <= '0;
    end else if (request && !send) begin
      send <= 1'b1;
      target_mac <= request_mac;
      target_ip <= request_ip;
    end else if (sent) begin
      send <= 1'b0;
    end
  end

  // reply frame, two cycles after its address
  logic [383:0] reply_bytes;

  assign reply_bytes = {target_mac, mac_address, 16'h0806, 16'h0001, 16'h0800, 16'h0604, 16'h0002,
                        mac_address, ip_address, target_mac, target_ip, 48'h0};

  byte_select reply_select (
    .clock(eth_clock),
    .bytes(reply_bytes),
    .index(address[5:0]),
    .selected(data)
  );

endmodule
