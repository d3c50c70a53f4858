module icmp_responder (
  input  logic        eth_clock,
  input  logic        eth_reset,

  input  logic [47:0] mac_address,

  // IPv4 packet of the request, written while it arrives
  input  logic        write_enable,
  input  logic [10:0] write_address,
  input  logic [7:0]  write_data,

  input  logic        request,
  input  logic [10:0] request_length,
  input  logic [47:0] request_mac,
  input  logic [15:0] request_checksum,
  output logic        ready,

  output logic        send,
  output logic [10:0] length,
  input  logic [10:0] address,
  output logic [7:0]  data,
  input  logic        sent
);

  localparam int ETHERNET_BYTES = 14;

  logic [7:0]  packet [2048];
  logic [47:0] target_mac;
  logic [15:0] reply_checksum;
  logic [16:0] checksum_sum;

  assign ready = !send;

  // The type changes from 8 to 0, so the checksum is updated as ~(~HC + ~0x0800 + 0). It is
  // formed a cycle after the request and needed first 36 cycles after send.
  logic [15:0] request_checksum_register;

  assign checksum_sum = {1'b0, ~request_checksum_register} + 17'h0F7FF;

  always_ff @(posedge eth_clock) begin
    if (eth_reset) begin
      send <= 1'b0;
      length <= '0;
      target_mac <= '0;
      reply_checksum <= '0;
      request_checksum_register <= '0;
    end else begin
      if (request && !send) begin
        send <= 1'b1;
        length <= request_length + 11'(ETHERNET_BYTES);
        target_mac <= request_mac;
        request_checksum_register <= request_checksum;
      end else if (sent) begin
        send <= 1'b0;
      end
      reply_checksum <= ~(checksum_sum[15:0] + 16'(checksum_sum[16]));
    end
  end

  // The packet is stored at its frame position, with the source and destination addresses
  // exchanged on the way in, so the reply is read without address arithmetic.
  logic        stored_enable;
  logic [10:0] stored_address;
  logic [7:0]  stored_data;

  always_ff @(posedge eth_clock) begin
    stored_enable <= write_enable;
    stored_data <= write_data;
    stored_address <= write_address;
    if (write_address >= 11'd26 && write_address < 11'd30) stored_address <= write_address + 11'd4;
    else if (write_address >= 11'd30 && write_address < 11'd34) stored_address <= write_address - 11'd4;
    if (stored_enable) packet[stored_address] <= stored_data;
  end

  // reply: Ethernet header, then the stored packet with type 0 and the new checksum
  logic [7:0] header_byte, packet_byte, packet_register, header_register;
  logic       from_packet, from_packet_register;

  // the header bytes are chosen from a registered address, beside the block RAM read
  logic [10:0] read_address;

  always_comb begin
    from_packet = 1'b0;
    header_byte = 8'h00;
    if (read_address < 11'd6) header_byte = target_mac[8*(5-read_address[2:0]) +: 8];
    else if (read_address < 11'd12) header_byte = mac_address[8*(11-read_address[3:0]) +: 8];
    else if (read_address == 11'd12) header_byte = 8'h08;
    else if (read_address == 11'd13) header_byte = 8'h00;
    else if (read_address == 11'd34) header_byte = 8'h00;
    else if (read_address == 11'd36) header_byte = reply_checksum[15:8];
    else if (read_address == 11'd37) header_byte = reply_checksum[7:0];
    else from_packet = 1'b1;
  end

  always_ff @(posedge eth_clock) begin
    read_address <= address;
    packet_byte <= packet[address];
    packet_register <= packet_byte;
    from_packet_register <= from_packet;
    header_register <= header_byte;
  end

  assign data = from_packet_register ? packet_register : header_register;

endmodule
