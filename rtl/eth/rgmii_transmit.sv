module rgmii_transmit #(
  parameter bit IO_PRIMITIVES = 1'b1
) (
  input  logic       eth_clock,
  input  logic       eth_reset,

  input  logic       frame_valid,
  input  logic [7:0] frame_data,
  input  logic       frame_last,
  output logic       frame_read,
  output logic       frame_sent,

  output logic       rgmii_tx_clock,
  output logic [3:0] rgmii_tx_data,
  output logic       rgmii_tx_control
);

  localparam int PREAMBLE_BYTES = 7;
  localparam int MIN_DATA = 60;
  localparam int GAP_BYTES = 12;

  typedef enum logic [2:0] {IDLE, PREAMBLE, SFD, DATA, PAD, FCS, GAP} state_t;

  state_t      state;
  logic [3:0]  count;
  logic [5:0]  length;
  logic [31:0] crc, crc_next;
  logic [7:0]  crc_data;
  logic [7:0]  tx_byte;
  logic        tx_enable, tx_error;

  assign frame_read = state == DATA && frame_valid;
  assign crc_data = state == DATA ? frame_data : 8'h00;

  crc32 fcs (
    .crc_in(crc),
    .data(crc_data),
    .crc_out(crc_next)
  );

  always_ff @(posedge eth_clock) begin
    if (eth_reset) begin
      state <= IDLE;
      count <= '0;
      length <= '0;
      crc <= '1;
      tx_byte <= '0;
      tx_enable <= 1'b0;
      tx_error <= 1'b0;
      frame_sent <= 1'b0;
    end else begin
      frame_sent <= 1'b0;
      tx_error <= 1'b0;

      case (state)
        IDLE: begin
          tx_enable <= 1'b0;
          tx_byte <= 8'h00;
          crc <= '1;
          length <= '0;
          count <= '0;
          if (frame_valid) begin
            state <= PREAMBLE;
            tx_enable <= 1'b1;
            tx_byte <= 8'h55;
          end
        end

        PREAMBLE: begin
          tx_byte <= 8'h55;
          count <= count + 1'b1;
          if (count == 4'(PREAMBLE_BYTES - 2)) state <= SFD;
        end

        SFD: begin
          tx_byte <= 8'hD5;
          state <= DATA;
        end

        // An underrun sends an error byte and waits, so the partner drops the frame. The
        // arbiter keeps its buffer ahead of this state, and the testbench flags any TX_ER.
        DATA: begin
          if (frame_valid) begin
            tx_byte <= frame_data;
            crc <= crc_next;
            if (length != 6'(MIN_DATA)) length <= length + 1'b1;
            if (frame_last && length >= 6'(MIN_DATA - 1)) state <= FCS;
            else if (frame_last) state <= PAD;
          end else begin
            tx_error <= 1'b1;
          end
          count <= '0;
        end

        PAD: begin
          tx_byte <= 8'h00;
          crc <= crc_next;
          length <= length + 1'b1;
          if (length == 6'(MIN_DATA - 1)) state <= FCS;
        end

        FCS: begin
          tx_byte <= ~crc[8*count[1:0] +: 8];
          count <= count + 1'b1;
          if (count == 4'd3) begin
            state <= GAP;
            count <= '0;
            frame_sent <= 1'b1;
          end
        end

        GAP: begin
          tx_enable <= 1'b0;
          tx_byte <= 8'h00;
          count <= count + 1'b1;
          if (count == 4'(GAP_BYTES - 1)) state <= IDLE;
        end

        default: state <= IDLE;
      endcase
    end
  end

  // double data rate output: low nibble and TX_EN while the clock is high
  logic [3:0] nibble_first, nibble_second;
  logic       control_first, control_second;

  assign nibble_first = tx_byte[3:0];
  assign nibble_second = tx_byte[7:4];
  assign control_first = tx_enable;
  assign control_second = tx_enable ^ tx_error;

  if (IO_PRIMITIVES) begin : drive
    for (genvar i = 0; i < 4; i++) begin : data_bit
      ODDRX1F data_output (
        .SCLK(eth_clock),
        .RST(1'b0),
        .D0(nibble_first[i]),
        .D1(nibble_second[i]),
        .Q(rgmii_tx_data[i])
      );
    end

    ODDRX1F control_output (
      .SCLK(eth_clock),
      .RST(1'b0),
      .D0(control_first),
      .D1(control_second),
      .Q(rgmii_tx_control)
    );

    ODDRX1F clock_output (
      .SCLK(eth_clock),
      .RST(1'b0),
      .D0(1'b1),
      .D1(1'b0),
      .Q(rgmii_tx_clock)
    );
  end else begin : drive
    // fabric registers for out-of-context timing, where no pad can hold an ODDRX1F
    logic [4:0] first_register, second_register;

    always_ff @(posedge eth_clock) begin
      first_register <= {control_first, nibble_first};
      second_register <= {control_second, nibble_second};
    end

    assign {rgmii_tx_control, rgmii_tx_data} = eth_clock ? first_register : second_register;
    assign rgmii_tx_clock = eth_clock;
  end

endmodule
