// The block RAMs of the design in the surroundings that give them their netlist settings: the
// playback memory whose core port only reads, the spy memory whose core port only writes, and
// the readout memory. A register behind each read port lets the flow move it into the RAM.

module playback_pattern (
  input  logic         eth_clock,
  input  logic         eth_write,
  input  logic [2:0]   eth_bank_enable,
  input  logic [11:0]  eth_address,
  input  logic [31:0]  eth_write_data,
  output logic [95:0]  eth_data,
  input  logic         core_clock,
  input  logic [2:0]   core_bank_enable,
  input  logic [9:0]   core_line,
  output logic [383:0] core_data
);
  logic [95:0]  eth_read_data;
  logic [383:0] core_read_data;

  tower_memory #(.CORE_WORDS(4)) memory (
    .eth_clock, .eth_write, .eth_bank_enable, .eth_address, .eth_write_data, .eth_read_data,
    .core_clock, .core_write(1'b0), .core_bank_enable, .core_line, .core_write_data('0), .core_read_data
  );

  always_ff @(posedge eth_clock) eth_data <= eth_read_data;
  always_ff @(posedge core_clock) core_data <= core_read_data;
endmodule

module spy_pattern (
  input  logic         eth_clock,
  input  logic [11:0]  eth_address,
  output logic [95:0]  eth_data,
  input  logic         core_clock,
  input  logic [2:0]   core_bank_enable,
  input  logic [8:0]   core_line,
  input  logic [255:0] core_write_data
);
  logic [95:0] eth_read_data;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [767:0] core_read_data;
  /* verilator lint_on UNUSEDSIGNAL */

  tower_memory #(.CORE_WORDS(8)) memory (
    .eth_clock, .eth_write(1'b0), .eth_bank_enable(3'b000), .eth_address, .eth_write_data('0), .eth_read_data,
    .core_clock, .core_write(1'b1), .core_bank_enable, .core_line, .core_write_data, .core_read_data
  );

  always_ff @(posedge eth_clock) eth_data <= eth_read_data;
endmodule

// the event ring's use, with one clock on both ports and the read 36 bits wide
module readout_pattern (
  input  logic         clock,
  input  logic         write_enable,
  input  logic [9:0]   write_address,
  input  logic [127:0] write_data,
  input  logic [9:0]   read_address,
  output logic [127:0] read_data
);
  readout_memory #(.WIDTH(128), .DEPTH(1024)) memory (
    .write_clock(clock), .write_enable, .write_address, .write_data, .read_clock(clock), .read_address,
    .read_data
  );
endmodule
