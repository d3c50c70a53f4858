`ifndef SYNTHESIS
`ifndef MEMORY_MODELS_SV
`define MEMORY_MODELS_SV
// string parameters are compared at their own width, and the registers start at zero as
// after configuration
/* verilator lint_off MULTIDRIVEN */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off WIDTHEXPAND */
/* verilator lint_off WIDTHTRUNC */
/* verilator lint_off WIDTHCONCAT */
/* verilator lint_off PROCASSINIT */

// Block RAM in every port setting that Yosys and the RAM output register step write: widths 1, 2,
// 4, 9 and 18 on either port, and the 36-bit pseudo dual port with port A writing and port B
// reading at 36 bits or narrower. The block is modelled as 1024 rows of 18 bits. A 9-bit word is
// half a row, a 36-bit word is two rows (the A pins the even one), and the 1, 2 and 4-bit words
// hold only the 16 bits outside bit positions 8 and 17, which is how Yosys places the nibbles of
// a 4-bit port behind an 18-bit one. Initial contents are modelled with both ports at 18 bits, 16
// rows of 20 bits to an INITVAL. Inverted pins and any other setting stop the simulation at time
// zero.
module DP16KD #(
  parameter integer DATA_WIDTH_A = 18,
  parameter integer DATA_WIDTH_B = 18,
  parameter REGMODE_A = "NOREG",
  parameter REGMODE_B = "NOREG",
  parameter RESETMODE = "SYNC",
  parameter ASYNC_RESET_RELEASE = "SYNC",
  parameter CSDECODE_A = "0b000",
  parameter CSDECODE_B = "0b000",
  parameter WRITEMODE_A = "NORMAL",
  parameter WRITEMODE_B = "NORMAL",
  parameter CLKAMUX = "CLKA",
  parameter CLKBMUX = "CLKB",
  parameter GSR = "ENABLED",
  parameter INIT_DATA = "STATIC",
  parameter integer WID = 0,
  parameter DIA17MUX = "DIA17", DIA16MUX = "DIA16", DIA15MUX = "DIA15", DIA14MUX = "DIA14",
  parameter DIA13MUX = "DIA13", DIA12MUX = "DIA12", DIA11MUX = "DIA11", DIA10MUX = "DIA10",
  parameter DIA9MUX = "DIA9", DIA8MUX = "DIA8", DIA7MUX = "DIA7", DIA6MUX = "DIA6", DIA5MUX = "DIA5",
  parameter DIA4MUX = "DIA4", DIA3MUX = "DIA3", DIA2MUX = "DIA2", DIA1MUX = "DIA1", DIA0MUX = "DIA0",
  parameter DIB17MUX = "DIB17", DIB16MUX = "DIB16", DIB15MUX = "DIB15", DIB14MUX = "DIB14",
  parameter DIB13MUX = "DIB13", DIB12MUX = "DIB12", DIB11MUX = "DIB11", DIB10MUX = "DIB10",
  parameter DIB9MUX = "DIB9", DIB8MUX = "DIB8", DIB7MUX = "DIB7", DIB6MUX = "DIB6", DIB5MUX = "DIB5",
  parameter DIB4MUX = "DIB4", DIB3MUX = "DIB3", DIB2MUX = "DIB2", DIB1MUX = "DIB1", DIB0MUX = "DIB0",
  parameter ADA13MUX = "ADA13", ADA12MUX = "ADA12", ADA11MUX = "ADA11", ADA10MUX = "ADA10",
  parameter ADA9MUX = "ADA9", ADA8MUX = "ADA8", ADA7MUX = "ADA7", ADA6MUX = "ADA6", ADA5MUX = "ADA5",
  parameter ADA4MUX = "ADA4", ADA3MUX = "ADA3", ADA2MUX = "ADA2", ADA1MUX = "ADA1", ADA0MUX = "ADA0",
  parameter ADB13MUX = "ADB13", ADB12MUX = "ADB12", ADB11MUX = "ADB11", ADB10MUX = "ADB10",
  parameter ADB9MUX = "ADB9", ADB8MUX = "ADB8", ADB7MUX = "ADB7", ADB6MUX = "ADB6", ADB5MUX = "ADB5",
  parameter ADB4MUX = "ADB4", ADB3MUX = "ADB3", ADB2MUX = "ADB2", ADB1MUX = "ADB1", ADB0MUX = "ADB0",
  parameter DOA17MUX = "DOA17", DOA16MUX = "DOA16", DOA15MUX = "DOA15", DOA14MUX = "DOA14",
  parameter DOA13MUX = "DOA13", DOA12MUX = "DOA12", DOA11MUX = "DOA11", DOA10MUX = "DOA10",
  parameter DOA9MUX = "DOA9", DOA8MUX = "DOA8", DOA7MUX = "DOA7", DOA6MUX = "DOA6", DOA5MUX = "DOA5",
  parameter DOA4MUX = "DOA4", DOA3MUX = "DOA3", DOA2MUX = "DOA2", DOA1MUX = "DOA1", DOA0MUX = "DOA0",
  parameter DOB17MUX = "DOB17", DOB16MUX = "DOB16", DOB15MUX = "DOB15", DOB14MUX = "DOB14",
  parameter DOB13MUX = "DOB13", DOB12MUX = "DOB12", DOB11MUX = "DOB11", DOB10MUX = "DOB10",
  parameter DOB9MUX = "DOB9", DOB8MUX = "DOB8", DOB7MUX = "DOB7", DOB6MUX = "DOB6", DOB5MUX = "DOB5",
  parameter DOB4MUX = "DOB4", DOB3MUX = "DOB3", DOB2MUX = "DOB2", DOB1MUX = "DOB1", DOB0MUX = "DOB0",
  parameter CEAMUX = "CEA", CEBMUX = "CEB", OCEAMUX = "OCEA", OCEBMUX = "OCEB", WEAMUX = "WEA",
  parameter WEBMUX = "WEB", RSTAMUX = "RSTA", RSTBMUX = "RSTB", CSA2MUX = "CSA2", CSA1MUX = "CSA1",
  parameter CSA0MUX = "CSA0", CSB2MUX = "CSB2", CSB1MUX = "CSB1", CSB0MUX = "CSB0",
  parameter [319:0] INITVAL_00 = '0, INITVAL_01 = '0, INITVAL_02 = '0, INITVAL_03 = '0,
  parameter [319:0] INITVAL_04 = '0, INITVAL_05 = '0, INITVAL_06 = '0, INITVAL_07 = '0,
  parameter [319:0] INITVAL_08 = '0, INITVAL_09 = '0, INITVAL_0A = '0, INITVAL_0B = '0,
  parameter [319:0] INITVAL_0C = '0, INITVAL_0D = '0, INITVAL_0E = '0, INITVAL_0F = '0,
  parameter [319:0] INITVAL_10 = '0, INITVAL_11 = '0, INITVAL_12 = '0, INITVAL_13 = '0,
  parameter [319:0] INITVAL_14 = '0, INITVAL_15 = '0, INITVAL_16 = '0, INITVAL_17 = '0,
  parameter [319:0] INITVAL_18 = '0, INITVAL_19 = '0, INITVAL_1A = '0, INITVAL_1B = '0,
  parameter [319:0] INITVAL_1C = '0, INITVAL_1D = '0, INITVAL_1E = '0, INITVAL_1F = '0,
  parameter [319:0] INITVAL_20 = '0, INITVAL_21 = '0, INITVAL_22 = '0, INITVAL_23 = '0,
  parameter [319:0] INITVAL_24 = '0, INITVAL_25 = '0, INITVAL_26 = '0, INITVAL_27 = '0,
  parameter [319:0] INITVAL_28 = '0, INITVAL_29 = '0, INITVAL_2A = '0, INITVAL_2B = '0,
  parameter [319:0] INITVAL_2C = '0, INITVAL_2D = '0, INITVAL_2E = '0, INITVAL_2F = '0,
  parameter [319:0] INITVAL_30 = '0, INITVAL_31 = '0, INITVAL_32 = '0, INITVAL_33 = '0,
  parameter [319:0] INITVAL_34 = '0, INITVAL_35 = '0, INITVAL_36 = '0, INITVAL_37 = '0,
  parameter [319:0] INITVAL_38 = '0, INITVAL_39 = '0, INITVAL_3A = '0, INITVAL_3B = '0,
  parameter [319:0] INITVAL_3C = '0, INITVAL_3D = '0, INITVAL_3E = '0, INITVAL_3F = '0
) (
  input  DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
  input  DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  input  ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  input  CEA, OCEA, CLKA, WEA, RSTA, CSA2, CSA1, CSA0,
  output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
  output DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
  input  DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
  input  DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  input  ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input  CEB, OCEB, CLKB, WEB, RSTB, CSB2, CSB1, CSB0,
  output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
  output DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);
  localparam bit WIDE_WRITE = DATA_WIDTH_A == 36;
  localparam bit WIDE_READ = DATA_WIDTH_B == 36;

  // CSDECODE is a string such as "0b000", with CS2 first
  localparam [39:0] DECODE_A = CSDECODE_A;
  localparam [39:0] DECODE_B = CSDECODE_B;
  localparam [2:0]  CHIP_A = {DECODE_A[16], DECODE_A[8], DECODE_A[0]};
  localparam [2:0]  CHIP_B = {DECODE_B[16], DECODE_B[8], DECODE_B[0]};

  function automatic bit width_known(input integer width);
    return width == 1 || width == 2 || width == 4 || width == 9 || width == 18 || width == 36;
  endfunction

  localparam bit PLAIN_PINS = {
    DIA17MUX, DIA16MUX, DIA15MUX, DIA14MUX, DIA13MUX, DIA12MUX, DIA11MUX, DIA10MUX, DIA9MUX,
    DIA8MUX, DIA7MUX, DIA6MUX, DIA5MUX, DIA4MUX, DIA3MUX, DIA2MUX, DIA1MUX, DIA0MUX, DIB17MUX,
    DIB16MUX, DIB15MUX, DIB14MUX, DIB13MUX, DIB12MUX, DIB11MUX, DIB10MUX, DIB9MUX, DIB8MUX, DIB7MUX,
    DIB6MUX, DIB5MUX, DIB4MUX, DIB3MUX, DIB2MUX, DIB1MUX, DIB0MUX, ADA13MUX, ADA12MUX, ADA11MUX,
    ADA10MUX, ADA9MUX, ADA8MUX, ADA7MUX, ADA6MUX, ADA5MUX, ADA4MUX, ADA3MUX, ADA2MUX, ADA1MUX,
    ADA0MUX, ADB13MUX, ADB12MUX, ADB11MUX, ADB10MUX, ADB9MUX, ADB8MUX, ADB7MUX, ADB6MUX, ADB5MUX,
    ADB4MUX, ADB3MUX, ADB2MUX, ADB1MUX, ADB0MUX, DOA17MUX, DOA16MUX, DOA15MUX, DOA14MUX, DOA13MUX,
    DOA12MUX, DOA11MUX, DOA10MUX, DOA9MUX, DOA8MUX, DOA7MUX, DOA6MUX, DOA5MUX, DOA4MUX, DOA3MUX,
    DOA2MUX, DOA1MUX, DOA0MUX, DOB17MUX, DOB16MUX, DOB15MUX, DOB14MUX, DOB13MUX, DOB12MUX, DOB11MUX,
    DOB10MUX, DOB9MUX, DOB8MUX, DOB7MUX, DOB6MUX, DOB5MUX, DOB4MUX, DOB3MUX, DOB2MUX, DOB1MUX,
    DOB0MUX, CEAMUX, CEBMUX, OCEAMUX, OCEBMUX, WEAMUX, WEBMUX, RSTAMUX, RSTBMUX, CSA2MUX, CSA1MUX,
    CSA0MUX, CSB2MUX, CSB1MUX, CSB0MUX} == {
    "DIA17", "DIA16", "DIA15", "DIA14", "DIA13", "DIA12", "DIA11", "DIA10", "DIA9", "DIA8", "DIA7",
    "DIA6", "DIA5", "DIA4", "DIA3", "DIA2", "DIA1", "DIA0", "DIB17", "DIB16", "DIB15", "DIB14",
    "DIB13", "DIB12", "DIB11", "DIB10", "DIB9", "DIB8", "DIB7", "DIB6", "DIB5", "DIB4", "DIB3",
    "DIB2", "DIB1", "DIB0", "ADA13", "ADA12", "ADA11", "ADA10", "ADA9", "ADA8", "ADA7", "ADA6",
    "ADA5", "ADA4", "ADA3", "ADA2", "ADA1", "ADA0", "ADB13", "ADB12", "ADB11", "ADB10", "ADB9",
    "ADB8", "ADB7", "ADB6", "ADB5", "ADB4", "ADB3", "ADB2", "ADB1", "ADB0", "DOA17", "DOA16",
    "DOA15", "DOA14", "DOA13", "DOA12", "DOA11", "DOA10", "DOA9", "DOA8", "DOA7", "DOA6", "DOA5",
    "DOA4", "DOA3", "DOA2", "DOA1", "DOA0", "DOB17", "DOB16", "DOB15", "DOB14", "DOB13", "DOB12",
    "DOB11", "DOB10", "DOB9", "DOB8", "DOB7", "DOB6", "DOB5", "DOB4", "DOB3", "DOB2", "DOB1",
    "DOB0", "CEA", "CEB", "OCEA", "OCEB", "WEA", "WEB", "RSTA", "RSTB", "CSA2", "CSA1", "CSA0",
    "CSB2", "CSB1", "CSB0"};

  localparam bit SUPPORTED =
    width_known(DATA_WIDTH_A) && width_known(DATA_WIDTH_B) && (!WIDE_READ || WIDE_WRITE)
    && (!WIDE_READ || REGMODE_A == REGMODE_B)
    && (REGMODE_A == "NOREG" || REGMODE_A == "OUTREG") && (REGMODE_B == "NOREG" || REGMODE_B == "OUTREG")
    && DECODE_A[39:24] == "0b" && DECODE_B[39:24] == "0b"
    && (RESETMODE == "SYNC" || RESETMODE == "ASYNC")
    && (CLKAMUX == "CLKA" || CLKAMUX == "INV") && (CLKBMUX == "CLKB" || CLKBMUX == "INV")
    && (WRITEMODE_A == "NORMAL" || WRITEMODE_A == "WRITETHROUGH" || WRITEMODE_A == "READBEFOREWRITE")
    && (WRITEMODE_B == "NORMAL" || WRITEMODE_B == "WRITETHROUGH" || WRITEMODE_B == "READBEFOREWRITE");

  wire [17:0] data_in_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
                           DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  wire [17:0] data_in_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
                           DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  wire [13:0] address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  wire [13:0] address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};

  wire clock_a = CLKAMUX == "INV" ? !CLKA : CLKA;
  wire clock_b = CLKBMUX == "INV" ? !CLKB : CLKB;
  wire enable_a = CEA && {CSA2, CSA1, CSA0} == CHIP_A;
  wire enable_b = CEB && {CSB2, CSB1, CSB0} == CHIP_B;
  wire clear_a = RESETMODE == "ASYNC" && RSTA;
  wire clear_b = RESETMODE == "ASYNC" && RSTB;

  // the 36-bit write takes DIB as its upper half
  wire [35:0] write_data_a = WIDE_WRITE ? {data_in_b, data_in_a} : {18'd0, data_in_a};
  wire [35:0] write_data_b = {18'd0, data_in_b};

  logic [17:0] rows [1024];

  // row bit of bit `index` of the 16 bits that the 1, 2 and 4-bit words use
  function automatic int narrow_bit(input int index);
    return index < 8 ? index : index + 1;
  endfunction

  function automatic logic [35:0] read_word(input integer width, input logic [13:0] address);
    logic [35:0] word;
    logic [17:0] row;
    word = '0;
    row = rows[address[13:4]];
    case (width)
      36: word = {rows[{address[13:5], 1'b1}], rows[{address[13:5], 1'b0}]};
      18: word[17:0] = row;
      9:  word[8:0] = row[9 * address[3] +: 9];
      default:
        for (int i = 0; i < width; i++) word[i] = row[narrow_bit(address[3:0] / width * width + i)];
    endcase
    return word;
  endfunction

  // byte enables are address bits 1:0 of an 18-bit port and 3:0 of a 36-bit one
  task automatic write_word(input integer width, input logic [13:0] address, input logic [35:0] data);
    case (width)
      36:
        for (int b = 0; b < 4; b++)
          if (address[b]) rows[{address[13:5], 1'(b / 2)}][9 * (b % 2) +: 9] = data[9 * b +: 9];
      18:
        for (int b = 0; b < 2; b++)
          if (address[b]) rows[address[13:4]][9 * b +: 9] = data[9 * b +: 9];
      9: rows[address[13:4]][9 * address[3] +: 9] = data[8:0];
      default:
        for (int i = 0; i < width; i++) rows[address[13:4]][narrow_bit(address[3:0] / width * width + i)] = data[i];
    endcase
  endtask

  localparam bit [64*320-1:0] INITIAL_CONTENTS = {
    INITVAL_3F, INITVAL_3E, INITVAL_3D, INITVAL_3C, INITVAL_3B, INITVAL_3A, INITVAL_39, INITVAL_38,
    INITVAL_37, INITVAL_36, INITVAL_35, INITVAL_34, INITVAL_33, INITVAL_32, INITVAL_31, INITVAL_30,
    INITVAL_2F, INITVAL_2E, INITVAL_2D, INITVAL_2C, INITVAL_2B, INITVAL_2A, INITVAL_29, INITVAL_28,
    INITVAL_27, INITVAL_26, INITVAL_25, INITVAL_24, INITVAL_23, INITVAL_22, INITVAL_21, INITVAL_20,
    INITVAL_1F, INITVAL_1E, INITVAL_1D, INITVAL_1C, INITVAL_1B, INITVAL_1A, INITVAL_19, INITVAL_18,
    INITVAL_17, INITVAL_16, INITVAL_15, INITVAL_14, INITVAL_13, INITVAL_12, INITVAL_11, INITVAL_10,
    INITVAL_0F, INITVAL_0E, INITVAL_0D, INITVAL_0C, INITVAL_0B, INITVAL_0A, INITVAL_09, INITVAL_08,
    INITVAL_07, INITVAL_06, INITVAL_05, INITVAL_04, INITVAL_03, INITVAL_02, INITVAL_01, INITVAL_00};

  // initial contents are modelled in the 1024 x 18 mode only, 16 words of 20 bits to an INITVAL
  localparam bit INITIALIZED = INITIAL_CONTENTS != '0;

  initial begin
    if (!SUPPORTED)
      $fatal(1, "DP16KD model: widths %0d/%0d, REGMODE %s/%s or the write modes are not modelled",
             DATA_WIDTH_A, DATA_WIDTH_B, REGMODE_A, REGMODE_B);
    if (!PLAIN_PINS) $fatal(1, "DP16KD model: inverted or constant pins are not modelled");
    if (INITIALIZED && (DATA_WIDTH_A != 18 || DATA_WIDTH_B != 18))
      $fatal(1, "DP16KD model: initial contents are modelled with both ports at width 18 only");
    // +ram_random fills memories without initial contents with random words, so that a test can
    // show the design never reads a word that it has not written
    for (int i = 0; i < 1024; i++)
      if (INITIALIZED) rows[i] = INITIAL_CONTENTS[20 * i +: 18];
      else if ($test$plusargs("ram_random")) rows[i] = 18'($urandom);
      else rows[i] = '0;
  end

  // read latches, and the output registers behind them
  logic [35:0] latch_a = '0;
  logic [35:0] latch_b = '0;
  logic [35:0] register_a = '0;
  logic [35:0] register_b = '0;

  // A synchronous reset clears the latch unless the port writes in that cycle, whatever CE is.
  // The netlists tie RST low, so the reset of the output register is modelled on the latch's.
  always @(posedge clock_a or posedge clear_a) begin
    if (clear_a || (RSTA && !(enable_a && WEA))) begin
      latch_a <= '0;
      register_a <= '0;
    end else begin
      if (OCEA) register_a <= latch_a;
      if (enable_a && WEA) begin
        if (WRITEMODE_A == "READBEFOREWRITE" && !WIDE_WRITE) latch_a <= read_word(DATA_WIDTH_A, address_a);
        write_word(DATA_WIDTH_A, address_a, write_data_a);
        if (WRITEMODE_A == "WRITETHROUGH" && !WIDE_WRITE) latch_a <= read_word(DATA_WIDTH_A, address_a);
      end else if (enable_a && !WIDE_WRITE) begin
        latch_a <= read_word(DATA_WIDTH_A, address_a);
      end
    end
  end

  always @(posedge clock_b or posedge clear_b) begin
    if (clear_b || (RSTB && !(enable_b && WEB))) begin
      latch_b <= '0;
      register_b <= '0;
    end else begin
      if (OCEB) register_b <= latch_b;
      if (enable_b && WEB) begin
        if (WIDE_WRITE) $fatal(1, "DP16KD model: port B writes in the 36-bit pseudo dual port");
        if (WRITEMODE_B == "READBEFOREWRITE") latch_b <= read_word(DATA_WIDTH_B, address_b);
        write_word(DATA_WIDTH_B, address_b, write_data_b);
        if (WRITEMODE_B == "WRITETHROUGH") latch_b <= read_word(DATA_WIDTH_B, address_b);
      end else if (enable_b) begin
        latch_b <= read_word(DATA_WIDTH_B, address_b);
      end
    end
  end

  // In the pseudo dual port the B read comes out on DOB, and at 36 bits its lower half on DOA.
  // Which REGMODE registers that half is not documented here, so a 36-bit read is modelled only
  // with the two set alike, as the flow sets them.
  wire [35:0] port_a = REGMODE_A == "OUTREG" ? register_a : latch_a;
  wire [35:0] port_b = REGMODE_B == "OUTREG" ? register_b : latch_b;
  wire [17:0] data_out_a = WIDE_READ ? port_b[17:0] : WIDE_WRITE ? 18'd0 : port_a[17:0];
  wire [17:0] data_out_b = WIDE_READ ? port_b[35:18] : port_b[17:0];

  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
          DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = data_out_a;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
          DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = data_out_b;
endmodule

/* verilator lint_on MULTIDRIVEN */
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on UNUSEDPARAM */
/* verilator lint_on WIDTHEXPAND */
/* verilator lint_on WIDTHTRUNC */
/* verilator lint_on WIDTHCONCAT */
/* verilator lint_on PROCASSINIT */

`endif
`endif
