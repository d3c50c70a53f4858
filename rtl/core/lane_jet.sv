module lane_jet #(
  parameter int LANE = 0
) (
  input  logic        core_clock,
  input  logic        core_reset,

  input  logic        seed_valid,
  input  logic [4:0]  seed_eta,
  input  logic        seed_parity,
  input  logic [1:0]  seed_position,
  input  logic        seed_saturated,

  input  logic [4:0]  written_eta,
  input  logic        written_parity,

  output logic        read_enable,
  output logic [7:0]  read_address_plus,
  output logic [7:0]  read_address_minus,
  input  logic [27:0] memory_data_plus,
  input  logic [27:0] memory_data_minus,

  output logic [3:0]  scale_slot,
  input  logic [32:0] scale_row,
  output logic [3:0]  calibration_slot,
  input  logic [11:0] calibration_row,

  output logic        candidate_valid,
  output logic [13:0] candidate_et,
  output logic [4:0]  candidate_eta,
  output logic [5:0]  candidate_phi,
  output logic [10:0] candidate_pileup,
  output logic        candidate_saturated
);

  function automatic logic [3:0] settings_slot(input logic [3:0] eta, input logic parity);
    return eta + {parity, 3'b000};
  endfunction

  function automatic logic [4:0] clamp_row(input logic [4:0] eta, input logic [4:0] offset);
    return (eta + offset > 5'd23) ? 5'd23 : eta + offset;
  endfunction

  // row 31 stands for every row before row 0 and reads as zero
  function automatic logic [4:0] row_below(input logic [4:0] eta, input logic [4:0] offset);
    return (eta < offset) ? 5'd31 : eta - offset;
  endfunction

  // The next local maximum of a lane is at least five rows later, by which time the last
  // one has left, so one pending entry is enough.
  logic [18:0] pending;
  logic        pending_valid, pending_take;
  logic [4:0]  pending_eta, pending_top, pending_last_row;
  logic        pending_parity, pending_ready;
  logic [1:0]  pending_position;

  always_ff @(posedge core_clock or posedge core_reset)
    if (core_reset)
      pending_valid <= 1'b0;
    else
      pending_valid <= seed_valid || (pending_valid && !pending_take);

  always_ff @(posedge core_clock)
    if (seed_valid)
      pending <= {clamp_row(seed_eta, 5'd7), clamp_row(seed_eta, 5'd4),
                  seed_eta, seed_parity, seed_position, seed_saturated};

  assign pending_last_row = pending[18:14];
  assign pending_top      = pending[13:9];
  assign pending_eta      = pending[8:4];
  assign pending_parity   = pending[3];
  assign pending_position = pending[2:1];
  assign pending_ready    = pending_valid
                       && (written_parity != pending_parity || written_eta >= pending_last_row);

  // three reads of the prefix sums: rows s+4 and s-5 whole, then s-8 and s+7
  logic [1:0] read_step;
  logic [4:0] jet_eta;
  logic       jet_parity, jet_saturated;
  logic [1:0] jet_position;

  assign pending_take = read_step == 2'd0 && pending_ready;

  always_ff @(posedge core_clock or posedge core_reset)
    if (core_reset)
      read_step <= 2'd0;
    else if (pending_take)
      read_step <= 2'd1;
    else if (read_step == 2'd1)
      read_step <= 2'd2;
    else
      read_step <= 2'd0;

  logic [4:0] jet_base, jet_below, jet_above;

  always_ff @(posedge core_clock)
    if (pending_take) begin
      {jet_eta, jet_parity, jet_position, jet_saturated} <= pending[8:0];
      jet_base  <= row_below(pending_eta, 5'd5);
      jet_below <= row_below(pending_eta, 5'd8);
      jet_above <= pending_last_row;
    end

  assign read_enable        = pending_take || read_step != 2'd0;
  assign read_address_plus  = (read_step == 2'd1) ? {jet_parity, jet_base, jet_position}
                            : (read_step == 2'd2) ? {jet_parity, jet_below, jet_position}
                            : {pending_parity, pending_top, pending_position};
  assign read_address_minus = (read_step == 2'd1) ? {jet_parity, jet_base, jet_position}
                            : (read_step == 2'd2) ? {jet_parity, jet_above, jet_position}
                            : {pending_parity, pending_top, pending_position};

  // memory data reach the read registers two cycles after the read and are taken straight
  // from them
  logic [2:0]  read_sent [3];
  logic [27:0] read_data_plus, read_data_minus;

  always_ff @(posedge core_clock or posedge core_reset)
    if (core_reset) begin
      read_sent[0] <= 3'd0;
      read_sent[1] <= 3'd0;
      read_sent[2] <= 3'd0;
    end else begin
      read_sent[0] <= {read_step == 2'd2, read_step == 2'd1, pending_take};
      read_sent[1] <= read_sent[0];
      read_sent[2] <= read_sent[1];
    end

  // The memory outputs are registered once more before any logic, so that the 4.3 ns
  // clock-to-output of the block RAM is followed by a route only. The whole-design flow moves
  // these plain registers into the block's output register, so they take no reset or enable.
  always_ff @(posedge core_clock) begin
    read_data_plus  <= memory_data_plus;
    read_data_minus <= memory_data_minus;
  end

  // Prefix sums through rows s+4 (top), s-5 (base), s-8 (below) and s+7 (above); one memory
  // holds {row, plus}, the other {row, minus}. The window and each strip are formed as soon
  // as their second operand is read, so that the comparisons below start from registers.
  logic [14:0] row_top, row_base, window_sum;
  logic [12:0] plus_top, minus_top;
  logic [12:0] strip [4];
  logic [14:0] base_row, below_row;
  logic [12:0] base_plus, base_minus;

  assign base_row   = read_data_plus[27:13];
  assign base_plus  = read_data_plus[12:0];
  assign base_minus = read_data_minus[12:0];
  assign below_row  = read_data_plus[27:13];

  always_ff @(posedge core_clock) begin
    if (read_sent[1][0]) begin
      row_top   <= read_data_plus[27:13];
      plus_top  <= read_data_plus[12:0];
      minus_top <= read_data_minus[12:0];
    end
    if (read_sent[1][1]) begin
      row_base   <= base_row;
      window_sum <= row_top - base_row;
      strip[2]   <= plus_top - base_plus;
      strip[3]   <= minus_top - base_minus;
    end
    if (read_sent[1][2]) begin
      strip[0] <= 13'(read_data_minus[27:13] - row_top);
      strip[1] <= 13'(row_base - below_row);
    end
  end

  // the largest strip, lowest number first among equals: the larger of each pair, then the
  // larger of the two
  logic        d1_valid, d2_valid, d3_valid;
  logic [13:0] d1_pair [2];
  logic [12:0] d1_larger [2];
  logic        d1_first_is_0;

  always_ff @(posedge core_clock) begin
    d1_pair[0]    <= {1'b0, strip[0]} + {1'b0, strip[1]};
    d1_pair[1]    <= {1'b0, strip[2]} + {1'b0, strip[3]};
    d1_first_is_0 <= strip[0] >= strip[1];
    d1_larger[0]  <= (strip[0] >= strip[1]) ? strip[0] : strip[1];
    d1_larger[1]  <= (strip[2] >= strip[3]) ? strip[2] : strip[3];
  end

  logic        low_pair_drops;
  logic [12:0] dropped_sum;
  logic [1:0]  drop_class;

  assign low_pair_drops = d1_larger[0] >= d1_larger[1];
  assign dropped_sum    = low_pair_drops ? d1_larger[0] : d1_larger[1];
  assign drop_class     = !low_pair_drops ? 2'd2 : d1_first_is_0 ? 2'd0 : 2'd1;

  logic [14:0] d2_total, d3_kept;
  logic [12:0] d2_dropped;
  logic [1:0]  d2_class;
  logic [10:0] d3_scale;

  always_ff @(posedge core_clock) begin
    d2_total   <= {1'b0, d1_pair[0]} + {1'b0, d1_pair[1]};
    d2_dropped <= dropped_sum;
    d2_class   <= drop_class;

    d3_kept   <= d2_total - {2'b00, d2_dropped};
    d3_scale  <= scale_row[11*d2_class +: 11];
  end

  // Pileup, floor, calibration. Each multiplier takes its fabric operand registers into its
  // own input registers (stages p1 and p2), and its product goes into a fabric register, so
  // that no cycle holds both routes to the DSP row and the array.
  logic        p1_valid, m1_valid, m2_valid, p2_valid, m3_valid;
  logic [14:0] m2_energy;
  logic [15:0] m1_pileup;
  logic [10:0] m2_pileup;
  logic [18:0] m3_energy;
  logic [11:0] m2_calibration;
  // verilator lint_off UNUSEDSIGNAL
  logic [25:0] pileup_product;
  logic [26:0] energy_product;
  // verilator lint_on UNUSEDSIGNAL

  registered_multiplier #(.A_BITS(15), .B_BITS(11), .OUTPUT_REGISTER(1'b0)) pileup_multiplier (
    .core_clock (core_clock),
    .a          (d3_kept),
    .b          (d3_scale),
    .product    (pileup_product)
  );

  registered_multiplier #(.A_BITS(15), .B_BITS(12), .OUTPUT_REGISTER(1'b0)) energy_multiplier (
    .core_clock (core_clock),
    .a          (m2_energy),
    .b          (m2_calibration),
    .product    (energy_product)
  );

  // The borrow of one subtraction floors the energy at zero. The window sum comes straight
  // from its register, which the next jet rewrites at the end of x+10 at the earliest.
  // verilator lint_off UNUSEDSIGNAL
  logic [16:0] energy_difference;
  // verilator lint_on UNUSEDSIGNAL

  assign energy_difference = 17'(window_sum) - 17'(m1_pileup);

  // the pileup field is held from x+10 to the candidate at x+13
  always_ff @(posedge core_clock)
    if (m1_valid) m2_pileup <= (m1_pileup > 16'd2047) ? 11'd2047 : m1_pileup[10:0];

  always_ff @(posedge core_clock) begin
    m1_pileup <= pileup_product[25:10];

    m2_energy <= energy_difference[16] ? 15'd0 : energy_difference[14:0];
    m2_calibration <= calibration_row;

    m3_energy <= energy_product[26:8];
  end

  // Context of the jet in flight. The takes of a lane are at least seven cycles apart (seed
  // rows 16 and 21), so the take registers still hold the jet at x+7, when its scale is read,
  // and a copy taken then holds it to the calibration read at x+10 and the candidate at x+13.
  logic [4:0] late_eta;
  logic       late_parity, late_saturated;
  logic [1:0] late_position;

  always_ff @(posedge core_clock)
    if (d2_valid) {late_eta, late_parity, late_position, late_saturated}
                    <= {jet_eta, jet_parity, jet_position, jet_saturated};

  assign scale_slot       = settings_slot(jet_eta[3:0], jet_parity);
  assign calibration_slot = settings_slot(late_eta[3:0], late_parity);

  always_ff @(posedge core_clock or posedge core_reset)
    if (core_reset) begin
      d1_valid <= 1'b0;
      d2_valid <= 1'b0;
      d3_valid <= 1'b0;
      p1_valid <= 1'b0;
      m1_valid <= 1'b0;
      m2_valid <= 1'b0;
      p2_valid <= 1'b0;
      m3_valid <= 1'b0;
    end else begin
      d1_valid <= read_sent[2][2];
      d2_valid <= d1_valid;
      d3_valid <= d2_valid;
      p1_valid <= d3_valid;
      m1_valid <= p1_valid;
      m2_valid <= m1_valid;
      p2_valid <= m2_valid;
      m3_valid <= p2_valid;
    end

  // saturation and the zero-energy discard
  logic [13:0] energy;
  logic        saturated;

  assign saturated = late_saturated;
  assign energy    = (m3_energy[18:14] != 5'd0) ? 14'd16383 : m3_energy[13:0];

  always_ff @(posedge core_clock or posedge core_reset)
    if (core_reset) begin
      candidate_valid     <= 1'b0;
      candidate_et        <= 14'd0;
      candidate_eta       <= 5'd0;
      candidate_phi       <= 6'd0;
      candidate_pileup    <= 11'd0;
      candidate_saturated <= 1'b0;
    end else begin
      candidate_valid     <= m3_valid && (saturated || energy != 14'd0);
      candidate_et        <= saturated ? 14'd16383 : energy;
      candidate_eta       <= late_eta;
      candidate_phi       <= 6'(4*LANE) + 6'(late_position);
      candidate_pileup    <= m2_pileup;
      candidate_saturated <= saturated;
    end

endmodule
