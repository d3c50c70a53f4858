module jet_lane #(
  parameter int LANE = 0
) (
  input  logic         core_clock,
  input  logic         core_reset,

  input  logic         row_valid,
  input  logic [4:0]   row_eta,
  // verilator lint_off UNUSEDSIGNAL
  // a lane reads its 18 columns of the row
  input  logic [511:0] row_towers,
  input  logic [511:0] row_far_towers,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [32:0]  row_scale,
  input  logic [11:0]  row_calibration,

  // verilator lint_off UNUSEDSIGNAL
  // only the seam lane uses the cyclic flags
  input  logic         row_cyclic_valid,
  input  logic [4:0]   row_cyclic_eta,
  input  logic [3:0]   row_cyclic,
  // verilator lint_on UNUSEDSIGNAL

  input  logic [7:0]   seed_threshold,

  output logic         candidate_valid,
  output logic [13:0]  candidate_et,
  output logic [4:0]   candidate_eta,
  output logic [5:0]   candidate_phi,
  output logic [10:0]  candidate_pileup,
  output logic         candidate_saturated
);

  // lane columns phi 4k-7 to 4k+10, seeds at columns 7 to 10
  localparam int COLUMNS = 18;
  localparam int FIRST_PHI = 4 * LANE - 7 + 64;

  // columns of the other half of the die come from the image's far copy
  logic [7:0] column [COLUMNS];
  always_comb
    for (int i = 0; i < COLUMNS; i++)
      if ((((FIRST_PHI + i) % 64) < 32) != (LANE < 8))
        column[i] = row_far_towers[8*((FIRST_PHI + i) % 64) +: 8];
      else
        column[i] = row_towers[8*((FIRST_PHI + i) % 64) +: 8];

  // Landing. The row bus is registered beside the lane before any logic, so that the routes
  // from the event image end in flip-flops and no decode of the bus is shared between lanes
  // across the die. The lane runs a cycle behind the bus. keep holds the sixteen copies apart,
  // including the columns that neighbouring lanes have in common.
  logic        landed_valid;
  logic [4:0]  landed_eta;
  logic [7:0]  landed_column [COLUMNS];
  logic [32:0] landed_scale;
  logic [11:0] landed_calibration;
  logic        landed_cyclic_valid;
  logic [4:0]  landed_cyclic_eta;
  logic [3:0]  landed_cyclic;

  (* keep *) always_ff @(posedge core_clock or posedge core_reset)
    if (core_reset) landed_valid <= 1'b0;
    else            landed_valid <= row_valid;

  (* keep *) always_ff @(posedge core_clock) begin
    landed_eta         <= row_eta;
    landed_scale       <= row_scale;
    landed_calibration <= row_calibration;
    for (int i = 0; i < COLUMNS; i++) landed_column[i] <= column[i];
  end

  if (LANE == 15) begin : g_cyclic_landing
    (* keep *) always_ff @(posedge core_clock or posedge core_reset)
      if (core_reset) landed_cyclic_valid <= 1'b0;
      else            landed_cyclic_valid <= row_cyclic_valid;

    (* keep *) always_ff @(posedge core_clock) begin
      landed_cyclic_eta <= row_cyclic_eta;
      landed_cyclic     <= row_cyclic;
    end
  end else begin : g_no_cyclic
    assign landed_cyclic_valid = 1'b0;
    assign landed_cyclic_eta   = 5'd0;
    assign landed_cyclic       = 4'd0;
  end

  // the row shifts one column a cycle past the seed positions
  logic [7:0] window [COLUMNS];

  always_ff @(posedge core_clock)
    for (int i = 0; i < COLUMNS; i++)
      if (landed_valid)
        window[i] <= landed_column[i];
      else if (i < COLUMNS - 1)
        window[i] <= window[(i + 1) % COLUMNS];

  // Every lane derives the same row position, eta and parity registers from the row bus.
  // keep holds them apart, because synthesis would otherwise merge the sixteen copies into one
  // set that drives lanes across the whole die.
  logic       position_valid, row_parity;
  logic [1:0] position;
  logic [4:0] position_eta;

  (* keep *) always_ff @(posedge core_clock or posedge core_reset)
    if (core_reset) begin
      position_valid <= 1'b0;
      position       <= 2'd0;
      position_eta   <= 5'd0;
      row_parity     <= 1'b0;
    end else begin
      if (landed_valid) begin
        position_valid <= 1'b1;
        position       <= 2'd0;
        position_eta   <= landed_eta;
        if (landed_eta == 5'd0) row_parity <= !row_parity;
      end else begin
        position <= position + 2'd1;
        if (position == 2'd3) position_valid <= 1'b0;
      end
    end

  // stages behind the window, shared by the row sums and the seed stage
  logic        s1_valid, s2_valid, p_valid;
  logic [1:0]  s1_position, s2_position, p_position;
  logic [4:0]  s1_eta, s2_eta, p_eta;
  logic        s1_parity, s2_parity, p_parity;

  (* keep *) always_ff @(posedge core_clock or posedge core_reset)
    if (core_reset) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      p_valid  <= 1'b0;
    end else begin
      s1_valid <= position_valid;
      s2_valid <= s1_valid;
      p_valid  <= s2_valid;
    end

  // between rows the write address points at row 31, which is never a real row
  (* keep *) always_ff @(posedge core_clock) begin
    {s1_position, s1_eta, s1_parity} <= {position, position_eta, row_parity};
    {s2_position, s2_eta, s2_parity} <= {s1_position, s1_eta, s1_parity};
    {p_position, p_parity}           <= {s2_position, s2_parity};
    if (s2_valid) p_eta <= s2_eta;
    else          p_eta <= 5'd31;
  end

  logic [71:0] seed_window;
  always_comb
    for (int i = 0; i < 9; i++) seed_window[8*i +: 8] = window[3+i];

  logic       seed_valid, seed_parity, seed_saturated;
  logic [4:0] seed_eta;
  logic [1:0] seed_position;

  lane_seed #(.LANE(LANE)) seed (
    .core_clock,
    .core_reset,
    .window_position (position),
    .window_towers   (seed_window),
    .entry_valid     (p_valid),
    .entry_position  (p_position),
    .entry_eta       (p_eta),
    .entry_parity    (p_parity),
    .cyclic_valid    (landed_cyclic_valid),
    .cyclic_eta      (landed_cyclic_eta),
    .cyclic_flags    (landed_cyclic),
    .seed_threshold,
    .seed_valid,
    .seed_eta,
    .seed_parity,
    .seed_position,
    .seed_saturated
  );

  // row sums: 9 columns around the seed and the 3-column phi strips
  function automatic logic [9:0] triple(input logic [7:0] a, input logic [7:0] b, input logic [7:0] c);
    return 10'(a) + 10'(b) + 10'(c);
  endfunction

  logic [9:0]  s1_minus, s1_plus, s1_row [3];
  logic [9:0]  s2_minus, s2_plus;
  logic [11:0] s2_row;

  always_ff @(posedge core_clock) begin
    s1_minus <= triple(window[0], window[1], window[2]);
    s1_plus  <= triple(window[12], window[13], window[14]);
    for (int i = 0; i < 3; i++) s1_row[i] <= triple(window[3+3*i], window[4+3*i], window[5+3*i]);

    s2_minus <= s1_minus;
    s2_plus  <= s1_plus;
    s2_row   <= 12'(s1_row[0]) + 12'(s1_row[1]) + 12'(s1_row[2]);
  end

  // prefix sums over the rows of the event, modulo the widths of their differences
  logic [40:0] prefix, prefix_delay [3];

  // The last delay register is cleared in the cycle before row 0 reaches the adders, so that
  // the sums of an event start from zero without a mask in front of the adders. Between rows
  // the sums are cleared as well, for the zero row below.
  always_ff @(posedge core_clock) begin
    if (s2_valid) begin
      prefix[40:26] <= prefix_delay[2][40:26] + 15'(s2_row);
      prefix[25:13] <= prefix_delay[2][25:13] + 13'(s2_plus);
      prefix[12:0]  <= prefix_delay[2][12:0] + 13'(s2_minus);
    end else begin
      prefix <= 41'd0;
    end
    prefix_delay[0] <= prefix;
    prefix_delay[1] <= prefix_delay[0];
    if (s1_eta == 5'd0) prefix_delay[2] <= 41'd0;
    else                prefix_delay[2] <= prefix_delay[1];
  end

  // Row buffer: two memories so that a jet reads two rows a cycle. Rows before row 0 are read
  // from row 31 of the event's parity, which holds zeros. Every cycle without a row writes zeros
  // there for the parity of the next event, whose rows have not started, so the last jets of the
  // current event are not disturbed and no mask follows the memory.
  logic [7:0]  write_address, read_address_plus, read_address_minus;
  logic        read_enable;

  assign write_address = {p_parity ^ !p_valid, p_eta, p_position};

  logic [27:0] write_data_plus, write_data_minus, memory_data_plus, memory_data_minus;

  assign write_data_plus  = {prefix[40:26], prefix[25:13]};
  assign write_data_minus = {prefix[40:26], prefix[12:0]};

  // each 28-bit memory as an 18-bit and a 10-bit block in the 1024 x 18 mode
  for (genvar part = 0; part < 2; part++) begin : g_memory
    localparam int LOW = part == 0 ? 0 : 18;
    localparam int WIDTH = part == 0 ? 18 : 10;

    row_memory #(.WIDTH(WIDTH)) plus (
      .clock(core_clock),
      .write_enable(1'b1),
      .write_address,
      .write_data(write_data_plus[LOW +: WIDTH]),
      .read_enable,
      .read_address(read_address_plus),
      .read_data(memory_data_plus[LOW +: WIDTH])
    );

    row_memory #(.WIDTH(WIDTH)) minus (
      .clock(core_clock),
      .write_enable(1'b1),
      .write_address,
      .write_data(write_data_minus[LOW +: WIDTH]),
      .read_enable,
      .read_address(read_address_minus),
      .read_data(memory_data_minus[LOW +: WIDTH])
    );
  end

  // last row with every position written, and its event
  logic [4:0] written_eta;
  logic       written_parity;

  (* keep *) always_ff @(posedge core_clock or posedge core_reset)
    if (core_reset) begin
      written_eta    <= 5'd0;
      written_parity <= 1'b0;
    end else if (p_valid && p_position == 2'd3) begin
      written_eta    <= p_eta;
      written_parity <= p_parity;
    end

  // Scale and calibration of each row, kept until its jets are done. They are written at the
  // landing, because the bus holds them only up to the cycle in which the row is taken. The
  // parity of a row 0 is the one that it flips.
  logic [3:0]  write_slot, scale_slot, calibration_slot;
  logic [32:0] scale_memory [16];
  logic [11:0] calibration_memory [16];
  logic        landed_parity;

  assign landed_parity = row_parity ^ (landed_eta == 5'd0);
  assign write_slot    = landed_eta[3:0] + {landed_parity, 3'b000};

  always_ff @(posedge core_clock)
    if (landed_valid) begin
      scale_memory[write_slot]       <= landed_scale;
      calibration_memory[write_slot] <= landed_calibration;
    end

  lane_jet #(.LANE(LANE)) jet (
    .core_clock,
    .core_reset,
    .seed_valid,
    .seed_eta,
    .seed_parity,
    .seed_position,
    .seed_saturated,
    .written_eta,
    .written_parity,
    .read_enable,
    .read_address_plus,
    .read_address_minus,
    .memory_data_plus,
    .memory_data_minus,
    .scale_slot,
    .scale_row       (scale_memory[scale_slot]),
    .calibration_slot,
    .calibration_row (calibration_memory[calibration_slot]),
    .candidate_valid,
    .candidate_et,
    .candidate_eta,
    .candidate_phi,
    .candidate_pileup,
    .candidate_saturated
  );

endmodule
