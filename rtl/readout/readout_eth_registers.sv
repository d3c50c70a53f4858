module readout_eth_registers (
  input  logic        eth_clock,
  input  logic        eth_reset,
  input  logic        eth_power_on_reset,
  input  logic        retained_write_block,

  input  logic        access_strobe,
  input  logic        access_write,
  input  logic [15:0] access_address,
  input  logic [31:0] access_write_data,
  output logic [31:0] access_read_data,

  input  logic        record_sent,
  output logic [31:0] destination_ip,
  output logic [15:0] destination_port,
  output logic [47:0] destination_mac
);

  localparam logic [15:0] READOUT_SENT = 16'h0603;
  localparam logic [15:0] READOUT_DESTINATION_IP = 16'h0604;
  localparam logic [15:0] READOUT_DESTINATION_PORT = 16'h0605;
  localparam logic [15:0] READOUT_DESTINATION_MAC_HIGH = 16'h0606;
  localparam logic [15:0] READOUT_DESTINATION_MAC_LOW = 16'h0607;
  localparam logic [15:0] PORT_DEFAULT = 16'd50002;

  logic        write, retained_write;
  logic [31:0] sent_count;

  assign write = access_strobe && access_write;
  assign retained_write = write && !retained_write_block;

  // The destination survives an Ethernet reset. A write is registered once, with the fields as
  // they were a cycle before the strobe, and applied a cycle after the strobe.
  logic [31:0] data_early, data_held;
  logic [3:0]  target_early, target_held;
  logic        write_held;

  always_ff @(posedge eth_clock) begin
    data_early   <= access_write_data;
    target_early <= {access_address == READOUT_DESTINATION_MAC_LOW,
                     access_address == READOUT_DESTINATION_MAC_HIGH,
                     access_address == READOUT_DESTINATION_PORT,
                     access_address == READOUT_DESTINATION_IP};
    data_held    <= data_early;
    target_held  <= target_early;
  end

  always_ff @(posedge eth_clock or posedge eth_power_on_reset)
    if (eth_power_on_reset) write_held <= 1'b0;
    else write_held <= retained_write;

  always_ff @(posedge eth_clock or posedge eth_power_on_reset)
    if (eth_power_on_reset) begin
      destination_ip   <= '0;
      destination_port <= PORT_DEFAULT;
      destination_mac  <= '0;
    end else if (write_held) begin
      if (target_held[0]) destination_ip <= data_held;
      if (target_held[1]) destination_port <= data_held[15:0];
      if (target_held[2]) destination_mac[47:32] <= data_held[15:0];
      if (target_held[3]) destination_mac[31:0] <= data_held;
    end

  always_ff @(posedge eth_clock)
    if (eth_reset) sent_count <= '0;
    else if (write && access_address == READOUT_SENT) sent_count <= '0;
    else if (record_sent) sent_count <= sent_count + 32'd1;

  always_comb
    case (access_address)
      READOUT_SENT:                 access_read_data = sent_count;
      READOUT_DESTINATION_IP:       access_read_data = destination_ip;
      READOUT_DESTINATION_PORT:     access_read_data = {16'd0, destination_port};
      READOUT_DESTINATION_MAC_HIGH: access_read_data = {16'd0, destination_mac[47:32]};
      READOUT_DESTINATION_MAC_LOW:  access_read_data = destination_mac[31:0];
      default:                      access_read_data = '0;
    endcase

endmodule
