module readout_core_registers (
  input  logic        core_clock,
  input  logic        core_reset,
  input  logic        core_power_on_reset,
  input  logic        retained_write_block,

  input  logic        access_strobe,
  input  logic        access_write,
  input  logic [15:0] access_address,
  // only bit 0 is writable
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] access_write_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] access_read_data,

  output logic        readout_enable,
  input  logic [3:0]  occupancy,
  input  logic [3:0]  dropped_increment,

  output logic [3:0]  accept_clear,
  input  logic [31:0] accept_count,
  input  logic [31:0] own_count,
  input  logic [31:0] lost_count,
  input  logic [31:0] unmatched_count
);

  localparam logic [15:0] ACCEPT_COUNT = 16'h0126;
  localparam logic [15:0] ACCEPT_OWN_COUNT = 16'h0127;
  localparam logic [15:0] ACCEPT_LOST_COUNT = 16'h0128;
  localparam logic [15:0] ACCEPT_UNMATCHED_COUNT = 16'h0129;
  localparam logic [15:0] READOUT_CONTROL = 16'h0600;
  localparam logic [15:0] READOUT_OCCUPANCY = 16'h0601;
  localparam logic [15:0] READOUT_DROPPED = 16'h0602;

  logic        write;
  logic [31:0] dropped;

  assign write = access_strobe && access_write;

  for (genvar index = 0; index < 4; index++) begin : g_clear
    assign accept_clear[index] = write && access_address == ACCEPT_COUNT + 16'(index);
  end

  // Retained: only the power-on reset clears it, and a blocked write is ignored. The write is
  // registered once in the power-on reset, because the core reset can cut the strobe at any
  // point of a cycle. The written bit comes from the request fields, which the core reset does
  // not clear.
  logic control_write, control_value;

  always_ff @(posedge core_clock or posedge core_power_on_reset)
    if (core_power_on_reset) begin
      control_write  <= 1'b0;
      control_value  <= 1'b0;
      readout_enable <= 1'b0;
    end else begin
      control_write <= write && access_address == READOUT_CONTROL && !retained_write_block;
      control_value <= access_write_data[0];
      if (control_write) readout_enable <= control_value;
    end

  always_ff @(posedge core_clock or posedge core_reset)
    if (core_reset) dropped <= '0;
    else if (write && access_address == READOUT_DROPPED) dropped <= '0;
    else dropped <= dropped + 32'(dropped_increment);

  always_comb
    case (access_address)
      ACCEPT_COUNT:           access_read_data = accept_count;
      ACCEPT_OWN_COUNT:       access_read_data = own_count;
      ACCEPT_LOST_COUNT:      access_read_data = lost_count;
      ACCEPT_UNMATCHED_COUNT: access_read_data = unmatched_count;
      READOUT_CONTROL:        access_read_data = {31'd0, readout_enable};
      READOUT_OCCUPANCY:      access_read_data = {28'd0, occupancy};
      READOUT_DROPPED:        access_read_data = dropped;
      default:                access_read_data = '0;
    endcase

endmodule
