module lane_seed #(
  parameter int LANE = 0
) (
  input  logic        core_clock,
  input  logic        core_reset,

  // verilator lint_off UNUSEDSIGNAL
  // only the seam lane uses the window position
  input  logic [1:0]  window_position,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [71:0] window_towers,

  // the same position three cycles later, as it leaves the third max stage
  input  logic        entry_valid,
  input  logic [1:0]  entry_position,
  input  logic [4:0]  entry_eta,
  input  logic        entry_parity,

  // verilator lint_off UNUSEDSIGNAL
  // only the seam lane uses the cyclic flags
  input  logic        cyclic_valid,
  input  logic [4:0]  cyclic_eta,
  input  logic [3:0]  cyclic_flags,
  // verilator lint_on UNUSEDSIGNAL

  input  logic [7:0]  seed_threshold,

  output logic        seed_valid,
  output logic [4:0]  seed_eta,
  output logic        seed_parity,
  output logic [1:0]  seed_position,
  output logic        seed_saturated
);

  localparam bit SEAM = (LANE == 15);

  function automatic logic [7:0] larger(input logic [7:0] a, input logic [7:0] b);
    return (a > b) ? a : b;
  endfunction

  logic [7:0] tower [9];
  always_comb
    for (int i = 0; i < 9; i++) tower[i] = window_towers[8*i +: 8];

  // row maxima around one seed position a cycle; the schedule registers are the same in
  // every lane, and keep stops synthesis from merging them across lanes
  logic       m4_valid, m4_parity;
  logic [1:0] m4_position;
  logic [4:0] m4_eta;

  (* keep *) always_ff @(posedge core_clock or posedge core_reset)
    if (core_reset) m4_valid <= 1'b0;
    else            m4_valid <= entry_valid;

  (* keep *) always_ff @(posedge core_clock)
    {m4_position, m4_eta, m4_parity} <= {entry_position, entry_eta, entry_parity};

  logic [7:0] m1_left [2], m1_right [2], m1_seed;
  logic [7:0] m2_left, m2_right, m2_seed;
  logic [7:0] m3_side, m3_seed;
  logic       m3_left_ok, m3_right_ok;
  logic [7:0] m4_row_max, m4_seed;
  logic       m4_ok_strict;

  always_ff @(posedge core_clock) begin
    m1_left[0]  <= larger(tower[0], tower[1]);
    m1_left[1]  <= larger(tower[2], tower[3]);
    m1_right[0] <= larger(tower[5], tower[6]);
    m1_right[1] <= larger(tower[7], tower[8]);
    m1_seed     <= tower[4];

    m2_left  <= larger(m1_left[0], m1_left[1]);
    m2_right <= larger(m1_right[0], m1_right[1]);
    m2_seed  <= m1_seed;

    m3_side     <= larger(m2_left, m2_right);
    m3_left_ok  <= m2_seed >= m2_left;
    m3_right_ok <= m2_seed > m2_right;
    m3_seed     <= m2_seed;

    m4_row_max   <= larger(m3_side, m3_seed);
    m4_ok_strict <= m3_left_ok & m3_right_ok;
    m4_seed      <= m3_seed;
  end

  // relaxed right side of a seam seed, for rows that turn out cyclic at its value
  logic m4_ok_relaxed;

  if (SEAM) begin : g_seam
    logic [3:0] m1_greater, m1_equal;
    logic [1:0] m1_position;
    logic       m2_relaxed, m3_relaxed;

    always_ff @(posedge core_clock) begin
      m1_position <= window_position;
      for (int d = 0; d < 4; d++) begin
        m1_greater[d] <= tower[4] > tower[5+d];
        m1_equal[d]   <= tower[4] == tower[5+d];
      end

      // right neighbour d+1 of seed 60+position wraps when position+d+1 >= 4
      m2_relaxed <= 1'b1;
      for (int d = 0; d < 4; d++)
        if (!(m1_greater[d] || (m1_equal[d] && (32'(m1_position) + d >= 3))))
          m2_relaxed <= 1'b0;
      m3_relaxed    <= m2_relaxed;
      m4_ok_relaxed <= m3_left_ok & m3_relaxed;
    end
  end else begin : g_plain
    assign m4_ok_relaxed = 1'b0;
  end

  // The positions leave the row stage one a cycle, so the same position of row r-k was written
  // 4k entries back. A seed is compared with the four rows below it when it enters, as two
  // pairs: pair r is the larger row maximum of rows r and r-1 (row 0 alone), and the seed is
  // compared with pairs r-1 and r-3. Only one position of a row can pass its own row test,
  // because the four seeds lie in each other's window, so the history keeps one record per row:
  // that seed (or none), its position and its test bits. Each record is compared with the four
  // rows above it as their positions enter, and the records move down one row after the last
  // position of a row.
  logic [2:1] below_ok;
  logic [4:1] above_ok, above_kept;

  logic [7:0] forming_seed;
  logic [1:0] forming_position;
  logic       forming_strict, forming_relaxed, forming_saturated;
  logic [7:0] history_seed [1:5];
  logic [1:0] history_position [1:5];
  logic [5:1] history_strict, history_relaxed, history_saturated;

  // Row maxima and pairs in LUT RAM, written at a rotating address once per entry. The read
  // address runs one entry ahead, counted from the stage before, so that every read is
  // registered and lands in the cycle of its entry.
  logic [3:0] entry_next, entry_address;
  logic [7:0] row_max_memory [16], pair_memory [16];
  logic [7:0] row_max_below, pair, pair_below [1:2];

  (* keep *) always_ff @(posedge core_clock or posedge core_reset)
    if (core_reset) entry_next <= 4'd0;
    else            entry_next <= entry_next + 4'(entry_valid);

  (* keep *) always_ff @(posedge core_clock) entry_address <= entry_next;

  assign pair = (m4_eta == 5'd0 || m4_row_max >= row_max_below) ? m4_row_max : row_max_below;

  always_ff @(posedge core_clock) begin
    if (m4_valid) begin
      row_max_memory[entry_address] <= m4_row_max;
      pair_memory[entry_address]    <= pair;
    end
    row_max_below <= row_max_memory[entry_next - 4'd4];
    pair_below[1] <= pair_memory[entry_next - 4'd4];
    pair_below[2] <= pair_memory[entry_next - 4'd12];
  end

  // rows below row 0 belong to the event before
  always_comb begin
    for (int k = 1; k <= 2; k++) below_ok[k] = m4_seed >= pair_below[k] || m4_eta < 5'(2*k-1);
    for (int k = 1; k <= 4; k++) above_ok[k] = history_seed[k] > m4_row_max;
    for (int k = 1; k <= 4; k++)
      above_kept[k] = !m4_valid || history_position[k] != m4_position || above_ok[k];
  end

  // Rows 20 to 23 are decided in the drain, which has no seed values at hand, so their
  // threshold is applied on entry (k = 116 at the earliest).
  logic [7:0] threshold;
  logic       entry_threshold_ok;

  // Each lane keeps its own copy of the threshold, because all sixteen would otherwise read one
  // register and its zero test across the die. The settings load it at k = 50 and the lanes use
  // it from k = 57, so the copy is a cycle late without effect.
  (* keep *) always_ff @(posedge core_clock)
    threshold <= (seed_threshold == 8'd0) ? 8'd1 : seed_threshold;

  assign entry_threshold_ok = m4_eta < 5'd20 || m4_seed >= threshold;

  logic entry_strict, entry_relaxed, entry_passes, row_end, history_shift;

  assign entry_strict  = m4_ok_strict & (&below_ok) & entry_threshold_ok;
  assign entry_relaxed = m4_ok_relaxed & (&below_ok) & entry_threshold_ok;
  assign entry_passes  = entry_strict | entry_relaxed;
  assign row_end       = m4_valid && m4_position == 2'd3;

  // the record of the row that is entering
  always_ff @(posedge core_clock)
    if (m4_valid && (m4_position == 2'd0 || entry_passes)) begin
      forming_seed      <= m4_seed;
      forming_position  <= m4_position;
      forming_strict    <= entry_strict;
      forming_relaxed   <= entry_relaxed;
      forming_saturated <= m4_seed == 8'd255;
    end

  always_ff @(posedge core_clock) begin
    if (row_end) begin
      history_seed[1]      <= entry_passes ? m4_seed : forming_seed;
      history_position[1]  <= entry_passes ? m4_position : forming_position;
      history_strict[1]    <= entry_passes ? entry_strict : forming_strict;
      history_relaxed[1]   <= entry_passes ? entry_relaxed : forming_relaxed;
      history_saturated[1] <= entry_passes ? m4_seed == 8'd255 : forming_saturated;
    end else begin
      history_strict[1]  <= history_strict[1] & above_kept[1];
      history_relaxed[1] <= history_relaxed[1] & above_kept[1];
    end

    if (history_shift) begin
      for (int k = 2; k <= 5; k++) history_seed[k] <= history_seed[k-1];
      for (int k = 2; k <= 5; k++) history_position[k] <= history_position[k-1];
      for (int k = 2; k <= 5; k++) begin
        history_strict[k]    <= history_strict[k-1] & above_kept[k-1];
        history_relaxed[k]   <= history_relaxed[k-1] & above_kept[k-1];
        history_saturated[k] <= history_saturated[k-1];
      end
    end else begin
      for (int k = 2; k <= 4; k++) begin
        history_strict[k]  <= history_strict[k] & above_kept[k];
        history_relaxed[k] <= history_relaxed[k] & above_kept[k];
      end
    end
  end

  // The token is the cycle after the last position of a row, when the record of seed row r-4
  // has left the fourth row. After row 23 the records of rows 20 to 23 move out one a cycle, so
  // that the rows are decided without waiting for the gap rows of the schedule.
  logic       row_token, token_decides, token_parity;
  logic [4:0] token_eta;
  logic [3:0] drain_step;

  (* keep *) always_ff @(posedge core_clock or posedge core_reset)
    if (core_reset) begin
      row_token  <= 1'b0;
      drain_step <= 4'd0;
    end else begin
      row_token  <= m4_valid && m4_position == 2'd3;
      drain_step <= {drain_step[2:0], row_token && token_eta == 5'd23};
    end

  (* keep *) always_ff @(posedge core_clock) begin
    token_eta    <= m4_eta;
    token_parity <= m4_parity;
  end

  assign token_decides = row_token && token_eta >= 5'd4;
  assign history_shift = row_end || (row_token && token_eta == 5'd23) || drain_step[2:0] != 3'd0;

  // row being decided and, in the seam lane, its cyclic flags
  logic [4:0] decide_eta, next_eta;
  logic       decide_parity, decide_drain, decide_ok, decide_saturated;
  logic [1:0] decide_position;
  logic [3:0] row_cyclic;
  logic [7:0] decide_seed;

  assign next_eta = row_token ? token_eta - 5'd4 : decide_eta + 5'd1;

  if (SEAM) begin : g_cyclic
    logic [3:0] cyclic_table [8];
    always_ff @(posedge core_clock)
      if (cyclic_valid) cyclic_table[cyclic_eta[2:0]] <= cyclic_flags;
    assign row_cyclic = cyclic_table[next_eta[2:0]];
  end else begin : g_no_cyclic
    assign row_cyclic = 4'd0;
  end

  always_ff @(posedge core_clock or posedge core_reset)
    if (core_reset)
      decide_ok <= 1'b0;
    else
      decide_ok <= (token_decides || drain_step != 4'd0)
                && (row_cyclic[history_position[5]] ? history_relaxed[5] : history_strict[5]);

  (* keep *) always_ff @(posedge core_clock) begin
    decide_drain <= drain_step != 4'd0;
    if (row_token || drain_step != 4'd0) decide_eta <= next_eta;
    if (row_token) decide_parity <= token_parity;
  end

  always_ff @(posedge core_clock) begin
    decide_position  <= history_position[5];
    decide_saturated <= history_saturated[5];
    decide_seed      <= history_seed[5];
  end

  logic pass;

  assign pass = decide_ok & (decide_drain || decide_seed >= threshold);

  logic       c_parity, c_saturated;
  logic [3:0] c_pass;
  logic [4:0] c_eta;

  always_ff @(posedge core_clock or posedge core_reset)
    if (core_reset) c_pass <= 4'd0;
    else            c_pass <= pass ? 4'b0001 << decide_position : 4'd0;

  (* keep *) always_ff @(posedge core_clock) begin
    c_eta    <= decide_eta;
    c_parity <= decide_parity;
  end

  always_ff @(posedge core_clock) c_saturated <= decide_saturated;

  // At most one position passes, since the four seeds share a window. A window tower of 255
  // needs a seed of at least 255, so the window of a local maximum is saturated exactly when
  // its seed is.
  always_ff @(posedge core_clock or posedge core_reset)
    if (core_reset) begin
      seed_valid     <= 1'b0;
      seed_eta       <= 5'd0;
      seed_parity    <= 1'b0;
      seed_position  <= 2'd0;
      seed_saturated <= 1'b0;
    end else begin
      seed_valid     <= c_pass != 4'd0;
      seed_eta       <= c_eta;
      seed_parity    <= c_parity;
      seed_position  <= 2'd0;
      seed_saturated <= c_pass != 4'd0 && c_saturated;
      for (int c = 3; c > 0; c--)
        if (c_pass[c]) seed_position <= 2'(c);
    end

endmodule
