module mdio_master #(
  parameter int HALF_PERIOD = 32
) (
  input  logic        eth_clock,
  input  logic        eth_reset,

  input  logic        command_write,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] command_write_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] command,
  output logic [15:0] read_data,

  output logic        mdio_clock,
  output logic        mdio_data_out,
  output logic        mdio_data_enable,
  input  logic        mdio_data_in
);

  localparam int FRAME_BITS = 64;
  localparam int DRIVEN_READ_BITS = 46;
  localparam int PHASE_BITS = $clog2(2 * HALF_PERIOD);

  logic                  busy, reading;
  logic [30:0]           command_value;
  logic [FRAME_BITS-1:0] frame;
  logic [5:0]            bit_index;
  logic [PHASE_BITS-1:0] phase;
  logic                  data_in;

  assign command = {busy, command_value};

  bit_synchronizer data_sync (
    .clock(eth_clock),
    .data_in(mdio_data_in),
    .data_out(data_in)
  );

  // clause 22 frame: preamble, start 01, operation (10 read, 01 write), PHY, register,
  // turnaround and data, one bit every 64 cycles with MDC rising in the middle
  always_ff @(posedge eth_clock) begin
    if (eth_reset) begin
      busy <= 1'b0;
      reading <= 1'b0;
      command_value <= '0;
      frame <= '0;
      bit_index <= '0;
      phase <= '0;
      read_data <= '0;
      mdio_clock <= 1'b0;
      mdio_data_out <= 1'b1;
      mdio_data_enable <= 1'b0;
    end else if (!busy) begin
      mdio_clock <= 1'b0;
      mdio_data_enable <= 1'b0;
      if (command_write) begin
        busy <= 1'b1;
        reading <= command_write_data[30];
        command_value <= {command_write_data[30], 4'd0, command_write_data[25:0]};
        frame <= {32'hFFFFFFFF, 2'b01, command_write_data[30] ? 2'b10 : 2'b01,
                  command_write_data[25:16], 2'b10, command_write_data[15:0]};
        bit_index <= '0;
        phase <= '0;
      end
    end else begin
      phase <= phase + 1'b1;
      if (phase == '0) begin
        mdio_data_out <= frame[FRAME_BITS-1];
        mdio_data_enable <= !reading || bit_index < 6'(DRIVEN_READ_BITS);
        frame <= {frame[FRAME_BITS-2:0], 1'b0};
      end
      if (phase == PHASE_BITS'(HALF_PERIOD)) mdio_clock <= 1'b1;

      // the PHY drives a read bit up to 300 ns after MDC rises, so it is taken before the next rise
      if (phase == PHASE_BITS'(HALF_PERIOD - 1) && reading && bit_index > 6'(FRAME_BITS - 17))
        read_data <= {read_data[14:0], data_in};

      if (phase == '1) begin
        mdio_clock <= 1'b0;
        bit_index <= bit_index + 1'b1;
        if (bit_index == 6'(FRAME_BITS - 1)) begin
          busy <= 1'b0;
          mdio_data_enable <= 1'b0;
        end
      end
    end
  end

endmodule
