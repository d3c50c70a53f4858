module magnitude
  import board_pkg::*;
#(
  parameter int SUM_WIDTH = 35
) (
  input  logic                        core_clock,
  input  logic                        core_reset,

  input  logic                        start,
  input  logic signed [SUM_WIDTH-1:0] x_sum,
  input  logic signed [SUM_WIDTH-1:0] y_sum,
  input  logic                        force_saturation,

  // result is the value of the last iteration while it runs, eleven cycles after start, and
  // the held value after it
  output logic [SUM_BITS-1:0]         result,
  output logic                        done
);

  // The components are the sums shifted down by 9. A component outside 20 bits saturates
  // the magnitude, and so does a square sum of 2^38 or more, whose root exceeds 19 bits.
  localparam int SHIFT = 9;
  localparam int ROOT_BITS = SUM_BITS;
  localparam int RADICAND_BITS = 2 * ROOT_BITS;
  localparam int FIRST_BITS = 6;
  localparam int ITERATIONS = (RADICAND_BITS - FIRST_BITS) / 4;
  localparam logic [SUM_BITS-1:0] SATURATED = '1;

  // the bits below the component are shifted out
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic out_of_range(input logic signed [SUM_WIDTH-1:0] sum);
    logic [SUM_WIDTH-COMPONENT_BITS-SHIFT:0] top;
    top = sum[SUM_WIDTH-1 : COMPONENT_BITS+SHIFT-1];
    return (top != '0) && (top != '1);
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // components
  logic [COMPONENT_BITS-1:0] x, y;
  logic                      component_valid, component_saturated;

  assign x = x_sum[COMPONENT_BITS+SHIFT-1 : SHIFT];
  assign y = y_sum[COMPONENT_BITS+SHIFT-1 : SHIFT];

  always_ff @(posedge core_clock or posedge core_reset) begin
    if (core_reset) begin
      component_valid <= 1'b0;
      component_saturated <= 1'b0;
    end else begin
      component_valid <= start;
      component_saturated <= force_saturation || out_of_range(x_sum) || out_of_range(y_sum);
    end
  end

  // Squares. A component is high * 2^17 + low with high signed (3 bits) and low unsigned
  // (17 bits), so its square is high^2 * 2^34 + low^2 + high * low * 2^18, and the first two
  // fit side by side. The low square takes one multiplier. high * low is the sum of the low
  // part shifted by each bit of high, the top bit with negative weight.
  localparam int LOW_BITS = 17;
  localparam int CROSS_BITS = LOW_BITS + 4;

  function automatic logic [4:0] high_square(input logic [2:0] high);
    case (high)
      3'd0: return 5'd0;
      3'd1, 3'd7: return 5'd1;
      3'd2, 3'd6: return 5'd4;
      3'd3, 3'd5: return 5'd9;
      default: return 5'd16;
    endcase
  endfunction

  logic [LOW_BITS+1:0]          x_shares [3];
  logic [LOW_BITS+1:0]          y_shares [3];
  logic [2*LOW_BITS-1:0]        x_low_square, y_low_square;
  logic [4:0]                   x_high_square, y_high_square, x_high_square_held, y_high_square_held;
  logic signed [CROSS_BITS-1:0] x_cross, y_cross;
  logic                         square_valid, square_saturated;

  // The low squares take the components straight into the input registers of their
  // multipliers. The products leave the array unregistered and are registered in the fabric
  // beside the sum of squares, because the route from the DSP row is too long to share a cycle
  // with the carry-save layers.
  logic [2*LOW_BITS-1:0] x_low_product, y_low_product;

  registered_multiplier #(.A_BITS(LOW_BITS), .B_BITS(LOW_BITS), .OUTPUT_REGISTER(1'b0)) x_multiplier (
    .core_clock (core_clock),
    .a          (x[LOW_BITS-1:0]),
    .b          (x[LOW_BITS-1:0]),
    .product    (x_low_product)
  );

  registered_multiplier #(.A_BITS(LOW_BITS), .B_BITS(LOW_BITS), .OUTPUT_REGISTER(1'b0)) y_multiplier (
    .core_clock (core_clock),
    .a          (y[LOW_BITS-1:0]),
    .b          (y[LOW_BITS-1:0]),
    .product    (y_low_product)
  );

  always_ff @(posedge core_clock) begin
    x_high_square <= high_square(x[COMPONENT_BITS-1:LOW_BITS]);
    y_high_square <= high_square(y[COMPONENT_BITS-1:LOW_BITS]);
    for (int index = 0; index < 3; index++) begin
      x_shares[index] <= x[LOW_BITS + index] ? (LOW_BITS+2)'(x[LOW_BITS-1:0]) << index : '0;
      y_shares[index] <= y[LOW_BITS + index] ? (LOW_BITS+2)'(y[LOW_BITS-1:0]) << index : '0;
    end

    x_low_square <= x_low_product;
    y_low_square <= y_low_product;
    x_high_square_held <= x_high_square;
    y_high_square_held <= y_high_square;
    x_cross <= CROSS_BITS'(x_shares[0]) + CROSS_BITS'(x_shares[1]) - CROSS_BITS'(x_shares[2]);
    y_cross <= CROSS_BITS'(y_shares[0]) + CROSS_BITS'(y_shares[1]) - CROSS_BITS'(y_shares[2]);
  end

  always_ff @(posedge core_clock or posedge core_reset) begin
    if (core_reset) begin
      square_valid <= 1'b0;
      square_saturated <= 1'b0;
    end else begin
      square_valid <= component_valid;
      square_saturated <= component_saturated;
    end
  end

  // sum of squares: four terms through two carry-save layers into one carry chain
  localparam int TOTAL_BITS = RADICAND_BITS + 3;

  logic [TOTAL_BITS-1:0] term_x, term_y, term_x_cross, term_y_cross;
  logic [TOTAL_BITS-1:0] first_sum, first_carry, save_sum, save_carry;
  logic [TOTAL_BITS-1:0] total;
  logic                  total_valid, total_saturated;

  assign term_x = TOTAL_BITS'({x_high_square_held, x_low_square});
  assign term_y = TOTAL_BITS'({y_high_square_held, y_low_square});
  assign term_x_cross = TOTAL_BITS'(x_cross) << (LOW_BITS + 1);
  assign term_y_cross = TOTAL_BITS'(y_cross) << (LOW_BITS + 1);
  assign first_sum = term_x ^ term_y ^ term_x_cross;
  assign first_carry = ((term_x & term_y) | (term_x & term_x_cross) | (term_y & term_x_cross)) << 1;
  assign save_sum = first_sum ^ first_carry ^ term_y_cross;
  assign save_carry = ((first_sum & first_carry) | (first_sum & term_y_cross) | (first_carry & term_y_cross)) << 1;

  always_ff @(posedge core_clock) total <= save_sum + save_carry;

  always_ff @(posedge core_clock or posedge core_reset) begin
    if (core_reset) begin
      total_valid <= 1'b0;
      total_saturated <= 1'b0;
    end else begin
      total_valid <= square_valid;
      total_saturated <= square_saturated;
    end
  end

  // Root. The top six radicand bits give the first three root bits from a small table, then
  // a radix-4 digit recurrence gives two bits a cycle: the remainder takes the next four
  // radicand bits and the largest digit whose trial subtraction stays non-negative is kept.
  // three_root_plus_one follows the root so that the digit-3 trial needs no adder of its own.
  localparam int REMAINDER_BITS = ROOT_BITS + 1;
  localparam int TRIAL_BITS = REMAINDER_BITS + 5;

  logic [2:0]                first_root;
  logic [3:0]                first_remainder;
  logic [RADICAND_BITS-FIRST_BITS-1:0] radicand;
  logic [3:0]                iteration;
  logic                      running, root_saturated;
  logic [ROOT_BITS-1:0]      root;
  logic [REMAINDER_BITS-1:0] remainder;
  logic [ROOT_BITS+1:0]      three_root_plus_one;
  logic [TRIAL_BITS-1:0]     shifted, trial_one, trial_two, trial_three;
  logic [1:0]                digit;
  logic [ROOT_BITS-1:0]      root_next;
  logic [REMAINDER_BITS-1:0] remainder_next;
  logic [ROOT_BITS+1:0]      three_root_plus_one_next;
  logic [SUM_BITS-1:0]       value, value_next;
  logic                      last_iteration;

  // The first step is a constant table of the six top radicand bits, {3r + 1, remainder, r},
  // and is looked up by equality so that synthesis builds it from LUTs rather than from
  // comparison carry chains.
  localparam int FIRST_ENTRY_BITS = 12;

  function automatic logic [64*FIRST_ENTRY_BITS-1:0] first_table();
    for (int top = 0; top < 64; top++) begin
      int root_bits;
      root_bits = 0;
      for (int candidate = 1; candidate < 8; candidate++)
        if (top >= candidate * candidate) root_bits = candidate;
      first_table[FIRST_ENTRY_BITS*top +: FIRST_ENTRY_BITS] =
        {5'(3 * root_bits + 1), 4'(top - root_bits * root_bits), 3'(root_bits)};
    end
  endfunction

  localparam logic [64*FIRST_ENTRY_BITS-1:0] FIRST_TABLE = first_table();

  logic [FIRST_ENTRY_BITS-1:0] first_entry;
  logic [4:0]                  first_three_root_plus_one;

  always_comb begin
    first_entry = '0;
    for (int top = 0; top < 64; top++)
      if (total[RADICAND_BITS-1 -: FIRST_BITS] == 6'(top))
        first_entry = FIRST_TABLE[FIRST_ENTRY_BITS*top +: FIRST_ENTRY_BITS];
  end

  assign {first_three_root_plus_one, first_remainder, first_root} = first_entry;

  assign shifted = TRIAL_BITS'({remainder, radicand[RADICAND_BITS-FIRST_BITS-1 -: 4]});
  assign trial_one = shifted - TRIAL_BITS'({root, 3'b001});
  assign trial_two = shifted - TRIAL_BITS'({root, 4'b0100});
  assign trial_three = shifted - TRIAL_BITS'({three_root_plus_one, 3'b001});

  always_comb begin
    if (!trial_three[TRIAL_BITS-1]) begin
      digit = 2'd3;
      remainder_next = REMAINDER_BITS'(trial_three);
      three_root_plus_one_next = {three_root_plus_one[ROOT_BITS-1:0] + 1'b1, 2'b10};
    end else if (!trial_two[TRIAL_BITS-1]) begin
      digit = 2'd2;
      remainder_next = REMAINDER_BITS'(trial_two);
      three_root_plus_one_next = {three_root_plus_one[ROOT_BITS-1:0], 2'b11};
    end else if (!trial_one[TRIAL_BITS-1]) begin
      digit = 2'd1;
      remainder_next = REMAINDER_BITS'(trial_one);
      three_root_plus_one_next = {three_root_plus_one[ROOT_BITS-1:0], 2'b00};
    end else begin
      digit = 2'd0;
      remainder_next = REMAINDER_BITS'(shifted);
      three_root_plus_one_next = {three_root_plus_one[ROOT_BITS-1:0] - 1'b1, 2'b01};
    end
    root_next = {root[ROOT_BITS-3:0], digit};
  end

  assign last_iteration = running && iteration == 4'(ITERATIONS - 1);
  assign value_next = root_saturated ? SATURATED : root_next;
  assign result = last_iteration ? value_next : value;
  assign done = last_iteration;

  always_ff @(posedge core_clock or posedge core_reset) begin
    if (core_reset) begin
      running <= 1'b0;
      iteration <= '0;
      root_saturated <= 1'b0;
      radicand <= '0;
      root <= '0;
      remainder <= '0;
      three_root_plus_one <= '0;
      value <= '0;
    end else begin
      if (total_valid) begin
        running <= 1'b1;
        iteration <= '0;
        root_saturated <= total_saturated || total[TOTAL_BITS-1:RADICAND_BITS] != '0;
        radicand <= total[RADICAND_BITS-FIRST_BITS-1:0];
        root <= ROOT_BITS'(first_root);
        remainder <= REMAINDER_BITS'(first_remainder);
        three_root_plus_one <= (ROOT_BITS+2)'(first_three_root_plus_one);
      end else if (running) begin
        radicand <= radicand << 4;
        root <= root_next;
        remainder <= remainder_next;
        three_root_plus_one <= three_root_plus_one_next;
        iteration <= iteration + 1'b1;
        if (last_iteration) begin
          running <= 1'b0;
          value <= value_next;
        end
      end
    end
  end

endmodule
