`timescale 1ps/1ps
/* verilator lint_off WIDTHEXPAND */
/* verilator lint_off WIDTHTRUNC */
/* verilator lint_off UNUSEDSIGNAL */

// One block RAM against a reference that keeps the block as 2048 bytes of 9 bits, where a 1, 2
// or 4-bit word is part of the low 8 bits of one byte. Port A writes and reads, port B as well
// unless A is the 36-bit write port of the pseudo dual port. Accesses of the two ports that meet
// on one byte in a cycle with a write are left out, because the device leaves their result open.
module memory_case #(
  parameter int WIDTH_A = 18,
  parameter int WIDTH_B = 18,
  parameter REGMODE = "NOREG",
  parameter WRITEMODE_A = "NORMAL",
  parameter WRITEMODE_B = "NORMAL",
  parameter RESETMODE = "SYNC",
  parameter bit CHIP_SELECT = 1'b0,
  parameter int SEED = 1
) (
  input  logic clock,
  input  logic run,
  output int   checks,
  output int   errors
);
  localparam bit PSEUDO = WIDTH_A == 36;
  localparam DECODE = CHIP_SELECT ? "0b101" : "0b000";

  function automatic int words(input int width);
    return width >= 9 ? 18432 / width : 16384 / width;
  endfunction

  // pin address of a word, with the byte enables of an 18 or 36-bit port in the low bits
  function automatic logic [13:0] pins_of(input int width, input int word, input logic [3:0] byte_enable,
                                          input logic [3:0] filler);
    case (width)
      36: return {word[8:0], 1'b0, byte_enable};
      18: return {word[9:0], filler[1:0], byte_enable[1:0]};
      9:  return {word[10:0], filler[2:0]};
      4:  return {word[11:0], filler[1:0]};
      2:  return {word[12:0], filler[0]};
      default: return word[13:0];
    endcase
  endfunction

  // reference
  logic [8:0] bytes [2048];

  function automatic logic [35:0] reference_read(input int width, input int word);
    logic [35:0] value;
    value = '0;
    if (width >= 9)
      for (int b = 0; b < width / 9; b++) value[9 * b +: 9] = bytes[word * (width / 9) + b];
    else
      for (int i = 0; i < width; i++) value[i] = bytes[word * width / 8][(word * width) % 8 + i];
    return value;
  endfunction

  task automatic reference_write(input int width, input int word, input logic [35:0] value,
                                 input logic [3:0] byte_enable);
    if (width >= 18) begin
      for (int b = 0; b < width / 9; b++)
        if (byte_enable[b]) bytes[word * (width / 9) + b] = value[9 * b +: 9];
    end else if (width == 9) begin
      bytes[word] = value[8:0];
    end else begin
      for (int i = 0; i < width; i++) bytes[word * width / 8][(word * width) % 8 + i] = value[i];
    end
  endtask

  function automatic int first_byte(input int width, input int word);
    return width >= 9 ? word * (width / 9) : word * width / 8;
  endfunction

  function automatic int byte_count(input int width);
    return width >= 18 ? width / 9 : 1;
  endfunction

  // pins
  logic [17:0] data_in_a, data_in_b, data_out_a, data_out_b;
  logic [13:0] address_a, address_b;
  logic        enable_a = 1'b0, enable_b = 1'b0, write_a = 1'b0, write_b = 1'b0;
  logic        output_enable_a = 1'b1, output_enable_b = 1'b1, reset_a = 1'b0, reset_b = 1'b0;
  logic [2:0]  select_a = '0, select_b = '0;

  DP16KD #(
    .DATA_WIDTH_A(WIDTH_A), .DATA_WIDTH_B(WIDTH_B), .REGMODE_A(REGMODE), .REGMODE_B(REGMODE),
    .RESETMODE(RESETMODE), .ASYNC_RESET_RELEASE(RESETMODE), .CSDECODE_A(DECODE), .CSDECODE_B(DECODE),
    .WRITEMODE_A(WRITEMODE_A), .WRITEMODE_B(WRITEMODE_B), .GSR("DISABLED")
  ) block (
    .CLKA(clock), .CEA(enable_a), .OCEA(output_enable_a), .WEA(write_a), .RSTA(reset_a),
    .CSA2(select_a[2]), .CSA1(select_a[1]), .CSA0(select_a[0]),
    .ADA13(address_a[13]), .ADA12(address_a[12]), .ADA11(address_a[11]), .ADA10(address_a[10]),
    .ADA9(address_a[9]), .ADA8(address_a[8]), .ADA7(address_a[7]), .ADA6(address_a[6]), .ADA5(address_a[5]),
    .ADA4(address_a[4]), .ADA3(address_a[3]), .ADA2(address_a[2]), .ADA1(address_a[1]), .ADA0(address_a[0]),
    .DIA17(data_in_a[17]), .DIA16(data_in_a[16]), .DIA15(data_in_a[15]), .DIA14(data_in_a[14]),
    .DIA13(data_in_a[13]), .DIA12(data_in_a[12]), .DIA11(data_in_a[11]), .DIA10(data_in_a[10]),
    .DIA9(data_in_a[9]), .DIA8(data_in_a[8]), .DIA7(data_in_a[7]), .DIA6(data_in_a[6]), .DIA5(data_in_a[5]),
    .DIA4(data_in_a[4]), .DIA3(data_in_a[3]), .DIA2(data_in_a[2]), .DIA1(data_in_a[1]), .DIA0(data_in_a[0]),
    .DOA17(data_out_a[17]), .DOA16(data_out_a[16]), .DOA15(data_out_a[15]), .DOA14(data_out_a[14]),
    .DOA13(data_out_a[13]), .DOA12(data_out_a[12]), .DOA11(data_out_a[11]), .DOA10(data_out_a[10]),
    .DOA9(data_out_a[9]), .DOA8(data_out_a[8]), .DOA7(data_out_a[7]), .DOA6(data_out_a[6]), .DOA5(data_out_a[5]),
    .DOA4(data_out_a[4]), .DOA3(data_out_a[3]), .DOA2(data_out_a[2]), .DOA1(data_out_a[1]), .DOA0(data_out_a[0]),
    .CLKB(clock), .CEB(enable_b), .OCEB(output_enable_b), .WEB(write_b), .RSTB(reset_b),
    .CSB2(select_b[2]), .CSB1(select_b[1]), .CSB0(select_b[0]),
    .ADB13(address_b[13]), .ADB12(address_b[12]), .ADB11(address_b[11]), .ADB10(address_b[10]),
    .ADB9(address_b[9]), .ADB8(address_b[8]), .ADB7(address_b[7]), .ADB6(address_b[6]), .ADB5(address_b[5]),
    .ADB4(address_b[4]), .ADB3(address_b[3]), .ADB2(address_b[2]), .ADB1(address_b[1]), .ADB0(address_b[0]),
    .DIB17(data_in_b[17]), .DIB16(data_in_b[16]), .DIB15(data_in_b[15]), .DIB14(data_in_b[14]),
    .DIB13(data_in_b[13]), .DIB12(data_in_b[12]), .DIB11(data_in_b[11]), .DIB10(data_in_b[10]),
    .DIB9(data_in_b[9]), .DIB8(data_in_b[8]), .DIB7(data_in_b[7]), .DIB6(data_in_b[6]), .DIB5(data_in_b[5]),
    .DIB4(data_in_b[4]), .DIB3(data_in_b[3]), .DIB2(data_in_b[2]), .DIB1(data_in_b[1]), .DIB0(data_in_b[0]),
    .DOB17(data_out_b[17]), .DOB16(data_out_b[16]), .DOB15(data_out_b[15]), .DOB14(data_out_b[14]),
    .DOB13(data_out_b[13]), .DOB12(data_out_b[12]), .DOB11(data_out_b[11]), .DOB10(data_out_b[10]),
    .DOB9(data_out_b[9]), .DOB8(data_out_b[8]), .DOB7(data_out_b[7]), .DOB6(data_out_b[6]), .DOB5(data_out_b[5]),
    .DOB4(data_out_b[4]), .DOB3(data_out_b[3]), .DOB2(data_out_b[2]), .DOB1(data_out_b[1]), .DOB0(data_out_b[0])
  );

  // expected outputs: the read latch of each port and the output register behind it
  logic [35:0] latch [2];
  logic [35:0] held [2];

  function automatic logic [35:0] port_out(input int port);
    return REGMODE == "OUTREG" ? held[port] : latch[port];
  endfunction

  function automatic logic [35:0] seen(input int port, input int width);
    if (PSEUDO && WIDTH_B == 36) return port == 1 ? {data_out_b, data_out_a} : '0;
    if (PSEUDO) return port == 1 ? 36'(data_out_b) : '0;
    return port == 0 ? 36'(data_out_a) : 36'(data_out_b);
  endfunction

  int state = SEED;

  function automatic int draw(input int limit);
    state = state * 1103515245 + 12345;
    return int'((state >>> 8) & 32'h7FFF_FFFF) % limit;
  endfunction

  // a word drawn from the first 96 bytes, so that reads meet earlier writes
  function automatic int near_word(input int width);
    return draw(width >= 9 ? 96 / (width / 9) : 96 * 8 / width);
  endfunction

  initial begin
    for (int i = 0; i < 2048; i++) bytes[i] = '0;
    latch[0] = '0; latch[1] = '0; held[0] = '0; held[1] = '0;
    checks = 0;
    errors = 0;
    data_in_a = '0; data_in_b = '0; address_a = '0; address_b = '0;
  end

  // each cycle: drive the pins after the falling edge, then at the rising edge update the
  // reference and, a little later, compare
  int          word [2], width [2];
  bit          active [2], writes [2], selected [2], resets [2], output_enable [2];
  logic [35:0] value [2];
  logic [3:0]  byte_enable [2];

  always @(negedge clock) if (run) begin
    width[0] = WIDTH_A;
    width[1] = WIDTH_B;
    for (int p = 0; p < 2; p++) begin
      word[p] = near_word(width[p]);
      value[p] = {draw(1 << 30), draw(1 << 30)};
      byte_enable[p] = 4'(draw(16));
      active[p] = draw(4) != 0;
      selected[p] = !CHIP_SELECT || draw(8) != 0;
      writes[p] = p == 0 ? (PSEUDO || draw(2) == 0) : (!PSEUDO && draw(3) == 0);
      resets[p] = RESETMODE == "SYNC" && draw(40) == 0;
      output_enable[p] = draw(6) != 0;
    end

    // the ports never meet on a byte that either of them writes
    if ((writes[0] || writes[1]) && active[0] && active[1] &&
        first_byte(width[0], word[0]) < first_byte(width[1], word[1]) + byte_count(width[1]) &&
        first_byte(width[1], word[1]) < first_byte(width[0], word[0]) + byte_count(width[0]))
      active[1] = 1'b0;

    address_a = pins_of(WIDTH_A, word[0], byte_enable[0], 4'(draw(16)));
    address_b = pins_of(WIDTH_B, word[1], byte_enable[1], 4'(draw(16)));
    data_in_a = PSEUDO ? value[0][17:0] : 18'(value[0][WIDTH_A-1:0]) | (WIDTH_A < 18 ? 18'(draw(1 << 18)) << WIDTH_A : 18'd0);
    data_in_b = PSEUDO ? value[0][35:18] : 18'(value[1][WIDTH_B-1:0]) | (WIDTH_B < 18 ? 18'(draw(1 << 18)) << WIDTH_B : 18'd0);
    if (!PSEUDO && WIDTH_A < 18) value[0] = value[0] & ((36'd1 << WIDTH_A) - 1);
    if (!PSEUDO && WIDTH_B < 18) value[1] = value[1] & ((36'd1 << WIDTH_B) - 1);
    enable_a = active[0];
    enable_b = active[1];
    write_a = writes[0];
    write_b = writes[1];
    select_a = selected[0] ? 3'b101 & {3{CHIP_SELECT}} : 3'b011;
    select_b = selected[1] ? 3'b101 & {3{CHIP_SELECT}} : 3'b110;
    output_enable_a = output_enable[0];
    output_enable_b = output_enable[1];
    reset_a = resets[0];
    reset_b = resets[1];
  end

  // an asynchronous reset pulse between two edges clears the latch and the output register at once
  always @(negedge clock) if (run && RESETMODE == "ASYNC" && draw(50) == 0) begin
    int port;
    port = draw(2);
    #2000;
    if (port == 0) reset_a = 1'b1; else reset_b = 1'b1;
    latch[port] = '0;
    held[port] = '0;
    #1000;
    if (port == 0) reset_a = 1'b0; else reset_b = 1'b0;
  end

  logic [35:0] next_latch [2];

  function automatic bit write_mode(input int port, input logic [8*15-1:0] mode);
    return (port == 0 ? WRITEMODE_A : WRITEMODE_B) == mode;
  endfunction

  always @(posedge clock) if (run) begin
    for (int p = 0; p < 2; p++) begin
      next_latch[p] = latch[p];
      if (resets[p] && !(active[p] && selected[p] && writes[p])) begin
        next_latch[p] = '0;
      end else if (active[p] && selected[p]) begin
        if (!writes[p]) next_latch[p] = reference_read(width[p], word[p]);
        else if (PSEUDO) next_latch[p] = latch[p];
        else if (write_mode(p, "READBEFOREWRITE")) next_latch[p] = reference_read(width[p], word[p]);
      end
    end
    for (int p = 0; p < 2; p++)
      if (active[p] && selected[p] && writes[p])
        reference_write(width[p], word[p], value[p], width[p] >= 18 ? byte_enable[p] : 4'b0001);
    for (int p = 0; p < 2; p++) begin
      if (active[p] && selected[p] && writes[p] && !PSEUDO && write_mode(p, "WRITETHROUGH"))
        next_latch[p] = reference_read(width[p], word[p]);
      if (resets[p] && !(active[p] && selected[p] && writes[p])) held[p] = '0;
      else if (output_enable[p]) held[p] = latch[p];
      latch[p] = next_latch[p];
    end

    #1000;
    for (int p = PSEUDO ? 1 : 0; p < 2; p++) begin
      logic [35:0] mask, expected, actual;
      mask = (36'd1 << width[p]) - 1;
      if (width[p] == 36) mask = '1;
      expected = port_out(p) & mask;
      actual = seen(p, width[p]) & mask;
      checks++;
      if (actual !== expected) begin
        errors++;
        if (errors <= 3)
          $display("DP16KD %0d/%0d %s %s/%s %s: port %s reads %h, expected %h at %0t", WIDTH_A, WIDTH_B, REGMODE,
                   WRITEMODE_A, WRITEMODE_B, RESETMODE, p == 0 ? "A" : "B", actual, expected, $time);
      end
    end
  end
endmodule

module memory_models_tb;
  function automatic int width_of(input int index);
    return index == 5 ? 36 : index == 4 ? 18 : index == 3 ? 9 : 1 << index;
  endfunction

  localparam int CASES = 2 * (25 + 6);

  logic clock = 1'b0;
  logic run = 1'b0;
  int   checks [CASES];
  int   errors [CASES];

  always #5000 clock = !clock;

  // every pair of port widths and the pseudo dual port at each read width, with both register
  // modes; write modes, reset modes and chip selects rotate over the cases
  for (genvar r = 0; r < 2; r++) begin : g_register
    for (genvar a = 0; a < 5; a++) begin : g_a
      for (genvar b = 0; b < 5; b++) begin : g_b
        localparam int INDEX = 31 * r + 5 * a + b;
        memory_case #(
          .WIDTH_A(width_of(a)), .WIDTH_B(width_of(b)), .REGMODE(r ? "OUTREG" : "NOREG"),
          .WRITEMODE_A(INDEX % 3 == 0 ? "NORMAL" : INDEX % 3 == 1 ? "WRITETHROUGH" : "READBEFOREWRITE"),
          .WRITEMODE_B(INDEX / 3 % 3 == 0 ? "NORMAL" : INDEX / 3 % 3 == 1 ? "WRITETHROUGH" : "READBEFOREWRITE"),
          .RESETMODE(INDEX % 2 ? "ASYNC" : "SYNC"), .CHIP_SELECT(INDEX % 4 == 1), .SEED(INDEX + 7)
        ) check (.clock, .run, .checks(checks[INDEX]), .errors(errors[INDEX]));
      end
    end
    for (genvar b = 0; b < 6; b++) begin : g_pseudo
      localparam int INDEX = 31 * r + 25 + b;
      memory_case #(
        .WIDTH_A(36), .WIDTH_B(width_of(b)), .REGMODE(r ? "OUTREG" : "NOREG"),
        .RESETMODE(b % 2 ? "ASYNC" : "SYNC"), .CHIP_SELECT(b == 2), .SEED(INDEX + 7)
      ) check (.clock, .run, .checks(checks[INDEX]), .errors(errors[INDEX]));
    end
  end

  initial begin
    int cycles, total_checks, total_errors, failing;
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 4000;
    #20000;
    run = 1'b1;
    repeat (cycles) @(posedge clock);
    #2000;
    run = 1'b0;
    total_checks = 0;
    total_errors = 0;
    failing = 0;
    for (int i = 0; i < CASES; i++) begin
      total_checks += checks[i];
      total_errors += errors[i];
      failing += errors[i] != 0;
    end
    $display("%0d checks on %0d block RAM settings, %0d errors in %0d settings", total_checks, CASES,
             total_errors, failing);
    if (total_errors == 0 && total_checks > 0) $display("PASS memory_models_tb");
    else $display("FAIL memory_models_tb");
    $finish;
  end
endmodule

/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on WIDTHTRUNC */
/* verilator lint_on WIDTHEXPAND */
