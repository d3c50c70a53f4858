module bit_synchronizer #(
  parameter int WIDTH = 1,
  parameter int STAGES = 2
) (
  input  logic             clock,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  // Every bit is synchronized alone, so only levels or Gray-coded values may pass. The stages
  // have no reset and start from their configuration value of zero, the start value of every
  // pointer and toggle that they carry, so a receiver never sees a pointer that was not sent.
  /* verilator lint_off PROCASSINIT */
  (* async_reg = "true" *) logic [STAGES-1:0][WIDTH-1:0] stage = '0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clock) begin
    stage[0] <= data_in;
    for (int i = 1; i < STAGES; i++) stage[i] <= stage[i-1];
  end

  assign data_out = stage[STAGES-1];

endmodule
