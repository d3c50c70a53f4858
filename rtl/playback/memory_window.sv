module memory_window (
  input  logic        eth_clock,
  input  logic        eth_reset,

  input  logic        access_strobe,
  input  logic        access_write,
  input  logic [15:0] access_address,
  input  logic [31:0] access_write_data,
  output logic [31:0] access_read_data,
  output logic        access_done,

  output logic        playback_write,
  output logic [2:0]  playback_bank_enable,
  output logic [11:0] playback_address,
  output logic [31:0] playback_write_data,
  input  logic [95:0] playback_read_data,

  output logic [11:0] spy_address,
  input  logic [95:0] spy_read_data,
  output logic [9:0]  result_address,
  input  logic [31:0] result_read_data
);

  // playback 0x4000-0x6FFF, spy 0x8000-0xB3FF; other addresses belong to other decoders
  logic in_playback, in_spy;

  assign in_playback = access_address[15:14] == 2'b01 && access_address[13:12] != 2'b11;
  assign in_spy = access_address[15:14] == 2'b10 && access_address[13:0] < 14'h3400;

  // stage 0: the access, with the spy slot e = offset / 416 = (offset / 32) / 13 formed as
  // P = 631 x and e = P >> 13, which is exact for every x below 416. The word lies in the slot's
  // result part when x mod 13 is 12, which is exactly when P mod 8192 is 7561 or more.
  logic        valid0, spy0, write0, result0;
  logic [13:0] offset0;
  logic [31:0] data0;
  logic [4:0]  slot0;
  logic [8:0]  slot_dividend;
  logic [18:0] slot_product;

  assign slot_dividend = access_address[13:5];
  assign slot_product = ({1'b0, slot_dividend, 9'd0} + {3'd0, slot_dividend, 7'd0})
                      - ({7'd0, slot_dividend, 3'd0} + {10'd0, slot_dividend});

  always_ff @(posedge eth_clock)
    if (eth_reset) valid0 <= 1'b0;
    else valid0 <= access_strobe && (in_playback || in_spy);

  always_ff @(posedge eth_clock) begin
    spy0    <= in_spy;
    write0  <= access_write;
    offset0 <= access_address[13:0];
    data0   <= access_write_data;
    slot0   <= 5'(slot_product >> 13);
    result0 <= slot_product[12:0] >= 13'd7561;
  end

  // stage 1: RAM addresses; the tower word of a spy slot is t = 384 e + offset mod 416
  logic [13:0] tower_word;
  logic        valid1, spy1, result1;
  logic [1:0]  playback_bank1, spy_bank1;

  assign tower_word = offset0 - {4'd0, slot0, 5'd0};

  assign spy_address          = tower_word[11:0];
  assign result_address       = {slot0, offset0[4:0]};

  // write stage, one flip-flop for the 24 RAMs of the playback memory
  logic        write1;
  logic [13:0] write_offset1;

  always_ff @(posedge eth_clock) begin
    write1              <= valid0 && write0 && !spy0;
    write_offset1       <= offset0;
    playback_write_data <= data0;
  end

  assign playback_write = write1;
  assign playback_address = write1 ? write_offset1[11:0] : offset0[11:0];
  for (genvar bank = 0; bank < 3; bank++) begin : g_bank
    assign playback_bank_enable[bank] = write_offset1[13:12] == 2'(bank);
  end

  always_ff @(posedge eth_clock) begin
    spy1           <= spy0;
    result1        <= result0;
    spy_bank1      <= tower_word[13:12];
    playback_bank1 <= offset0[13:12];
  end

  // stage 2: the RAM outputs are registered before any selection, because their
  // clock-to-output delay leaves no time for it in the same cycle
  logic        valid2;
  logic [6:0]  source2;
  logic [95:0] playback_data2, spy_data2;
  logic [31:0] result_data2, read_word;

  always_ff @(posedge eth_clock) begin
    for (int bank = 0; bank < 3; bank++) begin
      source2[bank]     <= !spy1 && playback_bank1 == 2'(bank);
      source2[3 + bank] <= spy1 && !result1 && spy_bank1 == 2'(bank);
    end
    source2[6]     <= spy1 && result1;
    playback_data2 <= playback_read_data;
    spy_data2      <= spy_read_data;
    result_data2   <= result_read_data;
  end

  always_ff @(posedge eth_clock)
    if (eth_reset) begin
      valid1 <= 1'b0;
      valid2 <= 1'b0;
    end else begin
      valid1 <= valid0;
      valid2 <= valid1;
    end

  // stage 3: the word of the one RAM addressed
  always_comb begin
    read_word = result_data2 & {32{source2[6]}};
    for (int bank = 0; bank < 3; bank++)
      read_word |= (playback_data2[32*bank +: 32] & {32{source2[bank]}})
                 | (spy_data2[32*bank +: 32] & {32{source2[3 + bank]}});
  end

  always_ff @(posedge eth_clock)
    if (eth_reset) access_done <= 1'b0;
    else access_done <= valid2;

  always_ff @(posedge eth_clock) access_read_data <= read_word;

endmodule
