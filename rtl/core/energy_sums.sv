module energy_sums
  import board_pkg::*;
  import tables_pkg::COS_TABLE, tables_pkg::SIN_TABLE, tables_pkg::TRIG_BITS;
(
  input  logic                              core_clock,
  input  logic                              core_reset,
  input  logic [6:0]                        event_cycle,

  input  logic                              row_valid,
  input  logic [4:0]                        row_eta,
  input  logic [PHI_COUNT*TOWER_BITS-1:0]   row_towers,

  input  logic [LANE_COUNT-1:0]             candidate_valid,
  input  logic [LANE_COUNT*JET_ET_BITS-1:0] candidate_et,
  // a lane owns phi 4*lane to 4*lane+3, so only the two low bits are read
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [LANE_COUNT*6-1:0]           candidate_phi,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [LANE_COUNT-1:0]             candidate_saturated,
  input  logic [JET_ET_BITS-1:0]            ht_threshold,

  output logic [SUM_BITS-1:0]               sum_et,
  output logic [COMPONENT_BITS-1:0]         ex,
  output logic [COMPONENT_BITS-1:0]         ey,
  output logic [SUM_BITS-1:0]               met,
  output logic [SUM_BITS-1:0]               ht,
  output logic [COMPONENT_BITS-1:0]         hx,
  output logic [COMPONENT_BITS-1:0]         hy,
  output logic [SUM_BITS-1:0]               mht,
  output logic                              tower_saturated
);

  localparam logic [SUM_BITS-1:0] SUM_SATURATED = '1;
  localparam int SHIFT = 9;
  localparam int SUM_WIDTH = 35;
  localparam logic [6:0] RESULT_LOAD_CYCLE = 7'(RESULT_CYCLE - 1 - EVENT_CYCLES);
  localparam logic [6:0] WINDOW_FIRST = 7'd59;
  localparam logic [6:0] WINDOW_LAST = 7'(CANDIDATE_LAST_CYCLE - EVENT_CYCLES);

  function automatic logic signed [TRIG_BITS-1:0] cosine(input int phi);
    return $signed(COS_TABLE[TRIG_BITS*phi +: TRIG_BITS]);
  endfunction

  function automatic logic signed [TRIG_BITS-1:0] sine(input int phi);
    return $signed(SIN_TABLE[TRIG_BITS*phi +: TRIG_BITS]);
  endfunction

  // floor(sum / 512) fits 20 bits when the bits above it repeat its sign; the low bits are
  // shifted out
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic out_of_range(input logic signed [SUM_WIDTH-1:0] sum);
    logic [SUM_WIDTH-COMPONENT_BITS-SHIFT:0] top;
    top = sum[SUM_WIDTH-1 : COMPONENT_BITS+SHIFT-1];
    return (top != '0) && (top != '1);
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // saturation to 20 bits from the flags taken with the raw component
  function automatic logic [COMPONENT_BITS-1:0] saturated(input logic [COMPONENT_BITS-1:0] raw,
                                                          input logic over, input logic negative);
    if (!over) return raw;
    return negative ? {1'b1, {(COMPONENT_BITS-1){1'b0}}} : {1'b0, {(COMPONENT_BITS-1){1'b1}}};
  endfunction

  // Towers. The table has COS[31-m] = COS[32+m] = -COS[m], COS[63-m] = COS[m], and SIN[31-m]
  // = SIN[m], SIN[32+m] = SIN[63-m] = -SIN[m], so for m in 0..15 the four towers at m, 31-m,
  // 32+m and 63-m fold into one term of Ex and one of Ey. The bus holds a row for four cycles,
  // and one quarter of the m range is taken from it in each of them, so the row is not copied.
  localparam int QUARTER_M = 4;
  localparam int QUARTER_TOWERS = 4 * QUARTER_M;

  function automatic int fold_phi(input int quarter, input int position);
    int m;
    m = QUARTER_M * quarter + position % QUARTER_M;
    case (position / QUARTER_M)
      0: return m;
      1: return 31 - m;
      2: return 32 + m;
      default: return 63 - m;
    endcase
  endfunction

  // The quarter count is 0 in the first cycle of every row, because rows arrive four cycles
  // apart, so row_valid only has to start it.
  logic [1:0]            row_quarter;
  logic                  row_last;
  logic [TOWER_BITS-1:0] quarter_tower [QUARTER_TOWERS];
  logic [1:0]            quarter;
  logic                  quarter_valid, quarter_first, quarter_last;

  always_ff @(posedge core_clock or posedge core_reset) begin
    if (core_reset) begin
      row_quarter <= '0;
      row_last <= 1'b0;
    end else begin
      row_quarter <= (row_valid || row_quarter != '0) ? row_quarter + 2'd1 : 2'd0;
      if (row_valid) row_last <= row_eta == 5'(ETA_COUNT - 1);
    end
  end

  always_ff @(posedge core_clock) begin
    for (int position = 0; position < QUARTER_TOWERS; position++)
      case (row_quarter)
        2'd0: quarter_tower[position] <= row_towers[TOWER_BITS*fold_phi(0, position) +: TOWER_BITS];
        2'd1: quarter_tower[position] <= row_towers[TOWER_BITS*fold_phi(1, position) +: TOWER_BITS];
        2'd2: quarter_tower[position] <= row_towers[TOWER_BITS*fold_phi(2, position) +: TOWER_BITS];
        default: quarter_tower[position] <= row_towers[TOWER_BITS*fold_phi(3, position) +: TOWER_BITS];
      endcase
  end

  always_ff @(posedge core_clock or posedge core_reset) begin
    if (core_reset) begin
      quarter <= '0;
      quarter_valid <= 1'b0;
      quarter_first <= 1'b0;
      quarter_last <= 1'b0;
    end else begin
      quarter <= row_quarter;
      quarter_valid <= row_valid || row_quarter != '0;
      quarter_first <= row_valid && row_eta == 5'd0;
      quarter_last <= row_quarter == 2'd3 && row_last;
    end
  end

  // fold: U = T[m] - T[32+m], V = T[63-m] - T[31-m], A = U + V for Ex, B = U - V for Ey
  logic signed [TOWER_BITS:0]   fold_u [QUARTER_M];
  logic signed [TOWER_BITS:0]   fold_v [QUARTER_M];
  logic [TOWER_BITS:0]          pair_sum [2*QUARTER_M];
  logic [TOWER_BITS+2:0]        quad_sum [QUARTER_M/2];
  logic [1:0]                   fold_quarter;
  logic [4:0]                   fold_valid, fold_first, fold_last;
  logic [2:0]                   fold_saturated;

  always_ff @(posedge core_clock) begin
    for (int i = 0; i < QUARTER_M; i++) begin
      fold_u[i] <= $signed({1'b0, quarter_tower[i]}) - $signed({1'b0, quarter_tower[2*QUARTER_M + i]});
      fold_v[i] <= $signed({1'b0, quarter_tower[3*QUARTER_M + i]}) - $signed({1'b0, quarter_tower[QUARTER_M + i]});
      pair_sum[2*i] <= quarter_tower[i] + quarter_tower[QUARTER_M + i];
      pair_sum[2*i+1] <= quarter_tower[2*QUARTER_M + i] + quarter_tower[3*QUARTER_M + i];
    end
    fold_quarter <= quarter;
  end

  always_ff @(posedge core_clock) begin
    for (int i = 0; i < QUARTER_M/2; i++)
      quad_sum[i] <= (TOWER_BITS+3)'(pair_sum[4*i]) + (TOWER_BITS+3)'(pair_sum[4*i+1])
                   + (TOWER_BITS+3)'(pair_sum[4*i+2]) + (TOWER_BITS+3)'(pair_sum[4*i+3]);
  end

  always_ff @(posedge core_clock or posedge core_reset) begin
    if (core_reset) begin
      fold_valid <= '0;
      fold_first <= '0;
      fold_last <= '0;
      fold_saturated <= '0;
    end else begin
      fold_saturated[0] <= 1'b0;
      for (int position = 0; position < QUARTER_TOWERS; position++)
        if (quarter_tower[position] == TOWER_BITS'(TOWER_SATURATED)) fold_saturated[0] <= 1'b1;
      fold_saturated[2:1] <= fold_saturated[1:0];
      fold_valid <= {fold_valid[3:0], quarter_valid};
      fold_first <= {fold_first[3:0], quarter_first};
      fold_last <= {fold_last[3:0], quarter_last};
    end
  end

  // Products and the row quarter's share. The folded terms and their factors go straight
  // into the multipliers, whose own input and output registers stand for the operand and
  // product registers. The products are added in pairs as they leave the output registers,
  // because the route from the DSP row leaves no time for more than one carry chain.
  localparam int FOLD_STAGES = 5;

  logic [QUARTER_M*2*TRIG_BITS-1:0] cos_products, sin_products;
  logic signed [2*TRIG_BITS:0]     cos_pair [2];
  logic signed [2*TRIG_BITS:0]     sin_pair [2];
  logic [TOWER_BITS+3:0]           quarter_sum;
  logic signed [2*TRIG_BITS+1:0]   quarter_x, quarter_y;

  // the factors are wires because Icarus drops the processes of a generate block in which a
  // port is connected to a function call
  for (genvar i = 0; i < QUARTER_M; i++) begin : g_tower_product
    logic signed [TOWER_BITS+1:0]  fold_a, fold_b;
    logic signed [TRIG_BITS-1:0]   cos_factor, sin_factor;
    logic signed [TRIG_BITS-1:0]   quarter_cos [4];
    logic signed [TRIG_BITS-1:0]   quarter_sin [4];
    logic signed [2*TRIG_BITS-1:0] cos_product, sin_product;

    for (genvar phase = 0; phase < 4; phase++) begin : g_phase
      assign quarter_cos[phase] = cosine(QUARTER_M * phase + i);
      assign quarter_sin[phase] = sine(QUARTER_M * phase + i);
    end

    assign fold_a = fold_u[i] + fold_v[i];
    assign fold_b = fold_u[i] - fold_v[i];
    assign cos_factor = quarter_cos[fold_quarter];
    assign sin_factor = quarter_sin[fold_quarter];

    registered_multiplier #(
      .A_BITS(TOWER_BITS+2), .B_BITS(TRIG_BITS), .A_SIGNED(1'b1), .B_SIGNED(1'b1)
    ) cos_multiplier (
      .core_clock (core_clock),
      .a       (fold_a),
      .b       (cos_factor),
      .product (cos_product)
    );

    registered_multiplier #(
      .A_BITS(TOWER_BITS+2), .B_BITS(TRIG_BITS), .A_SIGNED(1'b1), .B_SIGNED(1'b1)
    ) sin_multiplier (
      .core_clock (core_clock),
      .a       (fold_b),
      .b       (sin_factor),
      .product (sin_product)
    );

    assign cos_products[2*TRIG_BITS*i +: 2*TRIG_BITS] = cos_product;
    assign sin_products[2*TRIG_BITS*i +: 2*TRIG_BITS] = sin_product;
  end

  function automatic logic signed [2*TRIG_BITS:0] product_pair(input logic [QUARTER_M*2*TRIG_BITS-1:0] products,
                                                                input int pair);
    return (2*TRIG_BITS+1)'($signed(products[2*TRIG_BITS*(2*pair) +: 2*TRIG_BITS]))
         + (2*TRIG_BITS+1)'($signed(products[2*TRIG_BITS*(2*pair+1) +: 2*TRIG_BITS]));
  endfunction

  always_ff @(posedge core_clock) begin
    for (int pair = 0; pair < 2; pair++) begin
      cos_pair[pair] <= product_pair(cos_products, pair);
      sin_pair[pair] <= product_pair(sin_products, pair);
    end
    quarter_x <= (2*TRIG_BITS+2)'(cos_pair[0]) + (2*TRIG_BITS+2)'(cos_pair[1]);
    quarter_y <= (2*TRIG_BITS+2)'(sin_pair[0]) + (2*TRIG_BITS+2)'(sin_pair[1]);
    quarter_sum <= (TOWER_BITS+4)'(quad_sum[0]) + (TOWER_BITS+4)'(quad_sum[1]);
  end

  // event totals, with SumET and the saturation complete two cycles before the components
  localparam int SHARE_STAGE = 2;

  logic signed [SUM_WIDTH-1:0] tower_x, tower_y;
  logic [SUM_BITS-1:0]         tower_sum;
  logic                        tower_any_saturated, tower_done;

  always_ff @(posedge core_clock or posedge core_reset) begin
    if (core_reset) begin
      tower_x <= '0;
      tower_y <= '0;
      tower_sum <= '0;
      tower_any_saturated <= 1'b0;
      tower_done <= 1'b0;
    end else begin
      tower_done <= fold_valid[FOLD_STAGES-1] && fold_last[FOLD_STAGES-1];
      if (fold_valid[FOLD_STAGES-1]) begin
        tower_x <= (fold_first[FOLD_STAGES-1] ? '0 : tower_x) + SUM_WIDTH'(quarter_x);
        tower_y <= (fold_first[FOLD_STAGES-1] ? '0 : tower_y) + SUM_WIDTH'(quarter_y);
      end
      if (fold_valid[SHARE_STAGE]) begin
        tower_sum <= (fold_first[SHARE_STAGE] ? '0 : tower_sum) + SUM_BITS'(quarter_sum);
        tower_any_saturated <= (!fold_first[SHARE_STAGE] && tower_any_saturated) || fold_saturated[SHARE_STAGE];
      end
    end
  end

  // Jets. Every candidate of the window whose ET reaches the threshold adds its ET and its
  // two products; each lane has its own multipliers so that the last candidate at cycle 156
  // is in the totals at 162.
  //
  // The ports land beside the sums, so every route from the sixteen lanes ends in a
  // flip-flop. Whether a landed candidate counts is decided in the cycle after the landing,
  // and a candidate that does not count enters its multipliers with an ET of zero, so the
  // products need no clearing after the array. The window flag is decoded a cycle ahead and
  // lands with the ports. keep stops synthesis from sharing these flip-flops and decodes with
  // the sorter's.
  localparam int PRODUCT_BITS = JET_ET_BITS + TRIG_BITS + 1;

  logic                              window_open;
  logic [LANE_COUNT-1:0]             landed_valid, landed_saturated;
  logic [LANE_COUNT*JET_ET_BITS-1:0] landed_et;
  logic [2*LANE_COUNT-1:0]           landed_column;
  logic [LANE_COUNT*PRODUCT_BITS-1:0] jet_x, jet_y;
  logic [4:0]                        jet_first, jet_last;

  // A candidate counts when {valid, window, ET} reaches {1, 1, max(HT_THRESHOLD, 1)}, so the
  // decision is one carry chain in front of the multipliers. The window flag and the threshold
  // are copied once for every four lanes, beside their chains. The threshold changes at k = 50
  // and is taken a cycle later here, before the window opens.
  logic [3:0]             group_window;
  logic [JET_ET_BITS-1:0] group_floor [4];
  logic [LANE_COUNT-1:0]  counts;

  for (genvar group = 0; group < 4; group++) begin : g_window
    (* keep *) logic                   window_copy;
    (* keep *) logic [JET_ET_BITS-1:0] floor_copy;
    (* keep *) always_ff @(posedge core_clock) window_copy <= window_open;
    (* keep *) always_ff @(posedge core_clock) floor_copy <= (ht_threshold == '0) ? JET_ET_BITS'(1) : ht_threshold;
    assign group_window[group] = window_copy;
    assign group_floor[group] = floor_copy;
  end

  always_comb
    for (int lane = 0; lane < LANE_COUNT; lane++)
      counts[lane] = {landed_valid[lane], group_window[lane / 4], landed_et[lane*JET_ET_BITS +: JET_ET_BITS]}
                     >= {2'b11, group_floor[lane / 4]};

  // the ET of a candidate that does not count is zero from here on
  logic [LANE_COUNT*JET_ET_BITS-1:0] counted_et;

  always_comb
    for (int lane = 0; lane < LANE_COUNT; lane++)
      counted_et[lane*JET_ET_BITS +: JET_ET_BITS] = counts[lane] ? landed_et[lane*JET_ET_BITS +: JET_ET_BITS] : '0;

  (* keep *) always_ff @(posedge core_clock or posedge core_reset) begin
    if (core_reset) begin
      window_open <= 1'b0;
      landed_valid <= '0;
    end else begin
      if (WINDOW_LAST < WINDOW_FIRST)
        window_open <= (event_cycle >= WINDOW_FIRST - 7'd1) || (event_cycle < WINDOW_LAST)
                       || (event_cycle == 7'(EVENT_CYCLES - 1));
      else
        window_open <= (event_cycle >= WINDOW_FIRST - 7'd1) && (event_cycle < WINDOW_LAST);
      landed_valid <= candidate_valid;
    end
  end

  (* keep *) always_ff @(posedge core_clock) begin
    landed_et <= candidate_et;
    landed_saturated <= candidate_saturated;
    for (int lane = 0; lane < LANE_COUNT; lane++)
      landed_column[2*lane +: 2] <= candidate_phi[6*lane +: 2];
  end

  for (genvar lane = 0; lane < LANE_COUNT; lane++) begin : g_lane
    logic signed [TRIG_BITS-1:0]    jet_cos, jet_sin;
    logic signed [TRIG_BITS-1:0]    lane_cos [4];
    logic signed [TRIG_BITS-1:0]    lane_sin [4];
    logic signed [PRODUCT_BITS-1:0] x_product, y_product;

    // the four table entries of the lane are constants, so that the index arithmetic of the
    // table lookup does not end up in a multiplier
    for (genvar column_index = 0; column_index < 4; column_index++) begin : g_column
      assign lane_cos[column_index] = cosine(4*lane + column_index);
      assign lane_sin[column_index] = sine(4*lane + column_index);
    end

    assign jet_cos = lane_cos[landed_column[2*lane +: 2]];
    assign jet_sin = lane_sin[landed_column[2*lane +: 2]];

    registered_multiplier #(
      .A_BITS(JET_ET_BITS+1), .B_BITS(TRIG_BITS), .A_SIGNED(1'b1), .B_SIGNED(1'b1)
    ) x_multiplier (
      .core_clock (core_clock),
      .a          ({1'b0, counted_et[lane*JET_ET_BITS +: JET_ET_BITS]}),
      .b          (jet_cos),
      .product    (x_product)
    );

    registered_multiplier #(
      .A_BITS(JET_ET_BITS+1), .B_BITS(TRIG_BITS), .A_SIGNED(1'b1), .B_SIGNED(1'b1)
    ) y_multiplier (
      .core_clock (core_clock),
      .a          ({1'b0, counted_et[lane*JET_ET_BITS +: JET_ET_BITS]}),
      .b          (jet_sin),
      .product    (y_product)
    );

    localparam int BASE = PRODUCT_BITS * lane;

    assign jet_x[BASE +: PRODUCT_BITS] = x_product;
    assign jet_y[BASE +: PRODUCT_BITS] = y_product;
  end

  function automatic logic signed [PRODUCT_BITS:0] lane_pair(input logic [LANE_COUNT*PRODUCT_BITS-1:0] products,
                                                             input int pair);
    return (PRODUCT_BITS+1)'($signed(products[PRODUCT_BITS*(2*pair) +: PRODUCT_BITS]))
         + (PRODUCT_BITS+1)'($signed(products[PRODUCT_BITS*(2*pair+1) +: PRODUCT_BITS]));
  endfunction

  (* keep *) always_ff @(posedge core_clock or posedge core_reset) begin
    if (core_reset) begin
      jet_first <= '0;
      jet_last <= '0;
    end else begin
      jet_first <= {jet_first[3:0], event_cycle == WINDOW_FIRST};
      jet_last <= {jet_last[3:0], event_cycle == WINDOW_LAST};
    end
  end

  // The products are added in lane pairs and then in parts of three, three and two pairs,
  // and the three parts go into the totals, so that no step adds more than three terms. ET
  // and saturation are added in lane pairs from the landing registers and then in halves of
  // eight lanes, two cycles ahead of the products, and go into their totals two cycles earlier.
  localparam int PAIRS = LANE_COUNT / 2;

  logic signed [PRODUCT_BITS:0]     pair_x [PAIRS];
  logic signed [PRODUCT_BITS:0]     pair_y [PAIRS];
  logic signed [PRODUCT_BITS+2:0]   part_x [3];
  logic signed [PRODUCT_BITS+2:0]   part_y [3];
  logic [JET_ET_BITS:0]             pair_et [PAIRS];
  logic [JET_ET_BITS+2:0]           half_et [2];
  logic [PAIRS-1:0]                 pair_saturated;
  logic [1:0]                       half_saturated;

  always_ff @(posedge core_clock) begin
    for (int pair = 0; pair < PAIRS; pair++) begin
      pair_x[pair] <= lane_pair(jet_x, pair);
      pair_y[pair] <= lane_pair(jet_y, pair);
      pair_et[pair] <= (JET_ET_BITS+1)'(counted_et[2*pair*JET_ET_BITS +: JET_ET_BITS])
                     + (JET_ET_BITS+1)'(counted_et[(2*pair+1)*JET_ET_BITS +: JET_ET_BITS]);
      pair_saturated[pair] <= (counts[2*pair] && landed_saturated[2*pair])
                              || (counts[2*pair+1] && landed_saturated[2*pair+1]);
    end

    for (int part = 0; part < 2; part++) begin
      part_x[part] <= (PRODUCT_BITS+3)'(pair_x[3*part]) + (PRODUCT_BITS+3)'(pair_x[3*part+1])
                    + (PRODUCT_BITS+3)'(pair_x[3*part+2]);
      part_y[part] <= (PRODUCT_BITS+3)'(pair_y[3*part]) + (PRODUCT_BITS+3)'(pair_y[3*part+1])
                    + (PRODUCT_BITS+3)'(pair_y[3*part+2]);
    end
    part_x[2] <= (PRODUCT_BITS+3)'(pair_x[6]) + (PRODUCT_BITS+3)'(pair_x[7]);
    part_y[2] <= (PRODUCT_BITS+3)'(pair_y[6]) + (PRODUCT_BITS+3)'(pair_y[7]);

    for (int half = 0; half < 2; half++) begin
      half_et[half] <= (JET_ET_BITS+3)'(pair_et[4*half]) + (JET_ET_BITS+3)'(pair_et[4*half+1])
                     + (JET_ET_BITS+3)'(pair_et[4*half+2]) + (JET_ET_BITS+3)'(pair_et[4*half+3]);
      half_saturated[half] <= pair_saturated[4*half +: 4] != '0;
    end
  end

  localparam int HT_WIDTH = 25;

  logic signed [SUM_WIDTH-1:0] jets_x, jets_y;
  logic [HT_WIDTH-1:0]         jets_et;
  logic                        jets_saturated, jets_done;

  always_ff @(posedge core_clock or posedge core_reset) begin
    if (core_reset) begin
      jets_x <= '0;
      jets_y <= '0;
      jets_et <= '0;
      jets_saturated <= 1'b0;
      jets_done <= 1'b0;
    end else begin
      jets_x <= (jet_first[4] ? '0 : jets_x) + SUM_WIDTH'(part_x[0]) + SUM_WIDTH'(part_x[1]) + SUM_WIDTH'(part_x[2]);
      jets_y <= (jet_first[4] ? '0 : jets_y) + SUM_WIDTH'(part_y[0]) + SUM_WIDTH'(part_y[1]) + SUM_WIDTH'(part_y[2]);
      jets_et <= (jet_first[2] ? '0 : jets_et) + HT_WIDTH'(half_et[0]) + HT_WIDTH'(half_et[1]);
      jets_saturated <= (!jet_first[2] && jets_saturated) || half_saturated != '0;
      jets_done <= jet_last[4];
    end
  end

  // Magnitudes. MET starts at k = 133 and is ready at 144, MHT starts at 162, so both share
  // one block. MET is kept from the end of its run until the copy to the outputs.
  logic [SUM_BITS-1:0] magnitude_value, met_value;
  logic                magnitude_done, met_running;

  magnitude #(.SUM_WIDTH(SUM_WIDTH)) u_magnitude (
    .core_clock       (core_clock),
    .core_reset       (core_reset),
    .start            (tower_done || jets_done),
    .x_sum            (jets_done ? jets_x : tower_x),
    .y_sum            (jets_done ? jets_y : tower_y),
    .force_saturation (jets_done ? jets_saturated : tower_any_saturated),
    .result           (magnitude_value),
    .done             (magnitude_done)
  );

  always_ff @(posedge core_clock or posedge core_reset) begin
    if (core_reset) begin
      met_running <= 1'b0;
      met_value <= '0;
    end else begin
      if (tower_done || jets_done) met_running <= !jets_done;
      if (magnitude_done && met_running) met_value <= magnitude_value;
    end
  end

  // results of the event, held until the copy to the outputs; the clamps are applied there
  logic [SUM_BITS-1:0]       tower_sum_result;
  logic [HT_WIDTH-1:0]       ht_result;
  logic [COMPONENT_BITS-1:0] ex_result, ey_result, hx_result, hy_result;
  logic [3:0]                component_over, component_negative;
  logic                      tower_saturated_result, ht_saturated_result;

  always_ff @(posedge core_clock or posedge core_reset) begin
    if (core_reset) begin
      tower_sum_result <= '0;
      ex_result <= '0;
      ey_result <= '0;
      tower_saturated_result <= 1'b0;
      ht_result <= '0;
      ht_saturated_result <= 1'b0;
      hx_result <= '0;
      hy_result <= '0;
      component_over <= '0;
      component_negative <= '0;
    end else begin
      if (tower_done) begin
        tower_sum_result <= tower_any_saturated ? SUM_SATURATED : tower_sum;
        ex_result <= tower_x[COMPONENT_BITS+SHIFT-1 : SHIFT];
        ey_result <= tower_y[COMPONENT_BITS+SHIFT-1 : SHIFT];
        component_over[1:0] <= {out_of_range(tower_y), out_of_range(tower_x)};
        component_negative[1:0] <= {tower_y[SUM_WIDTH-1], tower_x[SUM_WIDTH-1]};
        tower_saturated_result <= tower_any_saturated;
      end
      if (jets_done) begin
        ht_result <= jets_et;
        ht_saturated_result <= jets_saturated;
        hx_result <= jets_x[COMPONENT_BITS+SHIFT-1 : SHIFT];
        hy_result <= jets_y[COMPONENT_BITS+SHIFT-1 : SHIFT];
        component_over[3:2] <= {out_of_range(jets_y), out_of_range(jets_x)};
        component_negative[3:2] <= {jets_y[SUM_WIDTH-1], jets_x[SUM_WIDTH-1]};
      end
    end
  end

  // the copy is decoded a cycle ahead so that its enable starts from a flip-flop
  logic result_load;

  (* keep *) always_ff @(posedge core_clock or posedge core_reset)
    if (core_reset) result_load <= 1'b0;
    else result_load <= event_cycle == RESULT_LOAD_CYCLE - 7'd1;

  always_ff @(posedge core_clock or posedge core_reset) begin
    if (core_reset) begin
      sum_et <= '0;
      ex <= '0;
      ey <= '0;
      met <= '0;
      ht <= '0;
      hx <= '0;
      hy <= '0;
      mht <= '0;
      tower_saturated <= 1'b0;
    end else if (result_load) begin
      sum_et <= tower_sum_result;
      ex <= saturated(ex_result, component_over[0], component_negative[0]);
      ey <= saturated(ey_result, component_over[1], component_negative[1]);
      met <= met_value;
      ht <= (ht_saturated_result || ht_result > HT_WIDTH'(SUM_SATURATED)) ? SUM_SATURATED : SUM_BITS'(ht_result);
      hx <= saturated(hx_result, component_over[2], component_negative[2]);
      hy <= saturated(hy_result, component_over[3], component_negative[3]);
      mht <= magnitude_value;
      tower_saturated <= tower_saturated_result;
    end
  end

endmodule
