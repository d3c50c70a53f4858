module rgmii_receive #(
  parameter int  FIFO_ADDRESS_BITS = 12,
  parameter bit  IO_PRIMITIVES = 1'b1
) (
  input  logic        rgmii_rx_clock,
  input  logic        phy_receive_reset,
  input  logic [3:0]  rgmii_rx_data,
  input  logic        rgmii_rx_control,

  input  logic        rx_frames_clear,
  input  logic        rx_fcs_errors_clear,
  output logic [31:0] rx_frame_count,
  output logic [31:0] rx_fcs_error_count,

  input  logic        eth_clock,
  input  logic        fifo_ready,
  output logic        fifo_valid,
  output logic [7:0]  fifo_data,
  output logic        fifo_last,
  output logic        fifo_good,
  output logic        fifo_cut,
  output logic        fifo_frame_start,
  output logic        fifo_lost
);

  localparam logic [7:0]  PREAMBLE = 8'h55;
  localparam logic [7:0]  SFD = 8'hD5;
  localparam logic [31:0] CRC_RESIDUE = 32'hDEBB20E3;
  localparam int          MIN_LENGTH = 64;
  localparam int          MAX_LENGTH = 1522;

  // double data rate capture: low nibble and RX_DV on the rising edge
  logic [3:0] nibble_rising, nibble_falling;
  logic       control_rising, control_falling;

  if (IO_PRIMITIVES) begin : capture
    for (genvar i = 0; i < 4; i++) begin : data_bit
      IDDRX1F data_capture (
        .D(rgmii_rx_data[i]),
        .SCLK(rgmii_rx_clock),
        .RST(1'b0),
        .Q0(nibble_rising[i]),
        .Q1(nibble_falling[i])
      );
    end

    IDDRX1F control_capture (
      .D(rgmii_rx_control),
      .SCLK(rgmii_rx_clock),
      .RST(1'b0),
      .Q0(control_rising),
      .Q1(control_falling)
    );
  end else begin : capture
    // fabric registers for out-of-context timing, where no pad can hold an IDDRX1F
    logic [4:0] rising_sample, falling_sample;

    always_ff @(posedge rgmii_rx_clock) rising_sample <= {rgmii_rx_control, rgmii_rx_data};
    always_ff @(negedge rgmii_rx_clock) falling_sample <= {rgmii_rx_control, rgmii_rx_data};

    always_ff @(posedge rgmii_rx_clock) begin
      {control_rising, nibble_rising} <= rising_sample;
      {control_falling, nibble_falling} <= falling_sample;
    end
  end

  logic [7:0] rx_byte;
  logic       rx_valid, rx_error;

  always_ff @(posedge rgmii_rx_clock) begin
    rx_byte <= {nibble_falling, nibble_rising};
    rx_valid <= control_rising;
    rx_error <= control_rising ^ control_falling;
  end

  // frame parser
  typedef enum logic [1:0] {IDLE, PREAMBLE_SEARCH, DATA, DISCARD} state_t;

  // The receive clock runs before the power-on reset reaches this domain, so the parser state, the
  // frame flags and the write request start from their reset values, which the lost-frame toggle
  // and the write stage sample on those edges.
  /* verilator lint_off PROCASSINIT */
  state_t      state = IDLE;
  logic        overflowed = 1'b0;
  logic        held = 1'b0;
  logic        written = 1'b0;
  logic        write_request = 1'b0;
  /* verilator lint_on PROCASSINIT */
  logic [31:0] crc, crc_next;
  logic [10:0] length;
  logic        errored;
  logic [7:0]  held_byte;
  logic        frame_end, frame_good, room_lost, closing;

  // write request: the word is byte, last, good, cut
  logic        request_next, write_room, frame_open;
  logic [10:0] request_word_next, request_word, write_word;

  // The write stage has no reset, and only its enable samples the reset-cleared request, so a
  // reset that lands on an edge writes a whole word or none and never moves the pointer that
  // the Ethernet side follows by part of an increment.
  /* verilator lint_off PROCASSINIT */
  logic        write_enable = 1'b0;
  logic        frame_open_stage = 1'b0;
  /* verilator lint_on PROCASSINIT */

  crc32 fcs (
    .crc_in(crc),
    .data(rx_byte),
    .crc_out(crc_next)
  );

  assign frame_end = state == DATA && !rx_valid;
  assign frame_good = crc == CRC_RESIDUE && length >= 11'(MIN_LENGTH) && length <= 11'(MAX_LENGTH)
                      && !errored && !overflowed;
  assign room_lost = held && !write_room;
  assign closing = frame_open || write_request || write_enable;

  always_comb begin
    request_next = 1'b0;
    request_word_next = {held_byte, 3'b000};
    if (state == IDLE) begin
      // close a frame that a reset cut, once nothing is left in the write stage
      request_next = closing && !write_request && !write_enable;
      request_word_next = {8'h00, 3'b101};
    end else if (frame_end) begin
      // a frame that wrote nothing leaves nothing, so a full FIFO never takes a lone last word
      request_next = held || written;
      request_word_next = held ? {held_byte, 1'b1, frame_good, 1'b0} : {8'h00, 1'b1, 1'b0, overflowed};
    end else if (state == DATA) begin
      request_next = held && write_room;
    end
  end

  always_ff @(posedge rgmii_rx_clock or posedge phy_receive_reset) begin
    if (phy_receive_reset) begin
      state <= IDLE;
      crc <= '1;
      length <= '0;
      errored <= 1'b0;
      overflowed <= 1'b0;
      held <= 1'b0;
      written <= 1'b0;
      write_request <= 1'b0;
    end else begin
      write_request <= request_next;

      case (state)
        IDLE: begin
          if (rx_valid && !closing) begin
            if (rx_byte == PREAMBLE) state <= PREAMBLE_SEARCH;
            else if (rx_byte == SFD) state <= DATA;
            else state <= DISCARD;
          end
          crc <= '1;
          length <= '0;
          errored <= 1'b0;
          overflowed <= 1'b0;
          held <= 1'b0;
          written <= 1'b0;
        end

        PREAMBLE_SEARCH: begin
          if (!rx_valid) state <= IDLE;
          else if (rx_byte == SFD) state <= DATA;
          else if (rx_byte != PREAMBLE) state <= DISCARD;
        end

        // every byte is held for a cycle, so the last one can carry the frame status
        DATA: begin
          if (rx_valid) begin
            crc <= crc_next;
            if (length != '1) length <= length + 1'b1;
            if (rx_error) errored <= 1'b1;
            held <= !overflowed && !room_lost && length < 11'(MAX_LENGTH);
            if (room_lost) overflowed <= 1'b1;
            if (held && write_room) written <= 1'b1;
          end else begin
            state <= IDLE;
          end
        end

        DISCARD: if (!rx_valid) state <= IDLE;

        default: state <= IDLE;
      endcase
    end
  end

  always_ff @(posedge rgmii_rx_clock) begin
    if (state == DATA && rx_valid) held_byte <= rx_byte;
    request_word <= request_word_next;
  end

  // write stage
  always_ff @(posedge rgmii_rx_clock) begin
    write_enable <= write_request;
    write_word <= request_word;
    if (write_enable) frame_open_stage <= !write_word[2];
  end

  assign frame_open = frame_open_stage;

  receive_fifo #(
    .ADDRESS_BITS(FIFO_ADDRESS_BITS),
    .WIDTH(11)
  ) fifo (
    .write_clock(rgmii_rx_clock),
    .write_enable,
    .write_word,
    .write_room,
    .read_clock(eth_clock),
    .read_take(fifo_valid && fifo_ready),
    .read_valid(fifo_valid),
    .read_word({fifo_data, fifo_last, fifo_good, fifo_cut})
  );

  // the word after a last word starts a frame, and like the pointers this survives a reset
  /* verilator lint_off PROCASSINIT */
  logic frame_start = 1'b1;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge eth_clock) if (fifo_valid && fifo_ready) frame_start <= fifo_last;

  assign fifo_frame_start = frame_start;

  // a frame that found the FIFO full from its first byte is reported by a toggle, which like
  // the pointers has no reset
  /* verilator lint_off PROCASSINIT */
  logic lost_toggle = 1'b0;
  logic lost_previous = 1'b0;
  /* verilator lint_on PROCASSINIT */
  logic lost_toggle_eth;

  always_ff @(posedge rgmii_rx_clock) begin
    if (frame_end && !held && !written && overflowed) lost_toggle <= !lost_toggle;
  end

  bit_synchronizer lost_sync (
    .clock(eth_clock),
    .data_in(lost_toggle),
    .data_out(lost_toggle_eth)
  );

  always_ff @(posedge eth_clock) lost_previous <= lost_toggle_eth;

  assign fifo_lost = lost_toggle_eth != lost_previous;

  // counters: every frame that reaches its end counts once, by its FCS alone
  logic count_frame, count_fcs_error;

  assign count_frame = frame_end && crc == CRC_RESIDUE;
  assign count_fcs_error = frame_end && crc != CRC_RESIDUE;

  saturating_counter frames_counter (
    .clock(rgmii_rx_clock),
    .reset(phy_receive_reset),
    .clear(rx_frames_clear),
    .increment(count_frame),
    .count(rx_frame_count)
  );

  saturating_counter fcs_errors_counter (
    .clock(rgmii_rx_clock),
    .reset(phy_receive_reset),
    .clear(rx_fcs_errors_clear),
    .increment(count_fcs_error),
    .count(rx_fcs_error_count)
  );

endmodule
