module event_image
  import board_pkg::*;
#(
  // registers between the row assembly and the lanes; reads are delayed to keep k = 31 + 4 eta
  parameter int DISTRIBUTION_STAGES = 2,
  // copies of the read request, copy c for links 32c/REQUEST_COPIES and up (1, 2 or 4)
  parameter int REQUEST_COPIES = 1
) (
  input  logic         core_clock,
  input  logic         core_reset,

  input  logic [6:0]   event_cycle,
  input  logic         timing_valid,

  output logic [REQUEST_COPIES-1:0]   read_enable,
  output logic [5*REQUEST_COPIES-1:0] read_slot,
  input  logic [511:0] read_data,
  input  logic [31:0]  read_missing,
  input  logic [31:0]  read_zeroed,
  input  logic [31:0]  read_bad,

  // rows of the settings banks, {CAL[eta], SCALE[eta][2], SCALE[eta][1], SCALE[eta][0]}
  input  logic         table_write_enable,
  input  logic         table_write_bank,
  input  logic [4:0]   table_write_row,
  input  logic [44:0]  table_write_data,
  input  logic         table_bank,

  output logic         row_valid,
  output logic         row_sums_valid,
  output logic [4:0]   row_eta,
  output logic [511:0] row_towers,
  output logic [32:0]  row_scale,
  output logic [11:0]  row_calibration,
  output logic [511:0] row_far_towers,

  output logic         row_cyclic_valid,
  output logic [4:0]   row_cyclic_eta,
  output logic [3:0]   row_cyclic,

  output logic [31:0]  bad_link_mask,
  output logic [5:0]   bad_link_count,
  output logic [11:0]  event_crossing,
  output logic         event_crossing_valid
);

  localparam int HOLD_STAGES = 2 - DISTRIBUTION_STAGES;
  localparam int STATUS_SLOT = ETA_COUNT;

  if (DISTRIBUTION_STAGES < 0 || DISTRIBUTION_STAGES > 2) begin : g_stages_check
    $error("event_image: DISTRIBUTION_STAGES must be 0, 1 or 2");
  end

  if (REQUEST_COPIES != 1 && REQUEST_COPIES != 2 && REQUEST_COPIES != 4) begin : g_copies_check
    $error("event_image: REQUEST_COPIES must be 1, 2 or 4");
  end

  // Read requests: slot eta leaves at k = 26 + 4 eta and the status slot at k = 122. Each FIFO
  // registers the request and reads a cycle later (27 + 4 eta, 123), with the data one cycle after.
  // The request is decided at k = 24 + 4 eta and registered once in the middle of the image
  // before its copies take it.
  localparam int REQUEST_CYCLE = ROW_READ_CYCLE - 1;

  logic [6:0] ahead_cycle, slot_offset;
  logic       event_active, request_now;
  logic       early_request, early_enable;
  logic [4:0] early_slot;

  assign ahead_cycle = (event_cycle >= 7'(EVENT_CYCLES - 2)) ? event_cycle - 7'(EVENT_CYCLES - 2)
                                                             : event_cycle + 7'd2;
  assign slot_offset = (ahead_cycle >= 7'(REQUEST_CYCLE)) ? ahead_cycle - 7'(REQUEST_CYCLE)
                                                         : ahead_cycle + 7'(EVENT_CYCLES - REQUEST_CYCLE);
  assign request_now = timing_valid && slot_offset[1:0] == 2'd0 && slot_offset <= 7'(ROW_PERIOD * STATUS_SLOT);

  always_ff @(posedge core_clock or posedge core_reset)
    if (core_reset) begin
      event_active  <= 1'b0;
      early_request <= 1'b0;
      early_enable  <= 1'b0;
      early_slot    <= 5'd0;
    end else begin
      if (!timing_valid) event_active <= 1'b0;
      else if (request_now && slot_offset == 7'd0) event_active <= 1'b1;
      early_request <= request_now;
      early_enable  <= request_now && (slot_offset == 7'd0 || event_active);
      if (request_now) early_slot <= slot_offset[6:2];
    end

  // The request copies, the image's own copy and the settings index have the same inputs as each
  // other and as the request registers in the FIFOs. keep stops synthesis from merging them,
  // which would leave one register driving flip-flops on both edges of the die. A copy is kept
  // only when it is a variable of its own, assigned in an always block of its own with the
  // attribute. The copies have no reset, so that no reset net has to reach them across the die.
  // They follow registers that are reset, and they hold the reset values one cycle later.
  (* keep *) logic       request_enable_own;
  (* keep *) logic [4:0] request_slot_own;
  (* keep *) logic [4:0] settings_slot;
  (* keep *) logic       settings_take;

  for (genvar c = 0; c < REQUEST_COPIES; c++) begin : g_request_copy
    (* keep *) logic       enable_copy;
    (* keep *) logic [4:0] slot_copy;

    (* keep *) always_ff @(posedge core_clock) enable_copy <= early_enable;
    (* keep *) always_ff @(posedge core_clock) slot_copy <= early_slot;

    assign read_enable[c]      = enable_copy;
    assign read_slot[5*c +: 5] = slot_copy;
  end

  (* keep *) always_ff @(posedge core_clock) request_enable_own <= early_enable;
  (* keep *) always_ff @(posedge core_clock) request_slot_own <= early_slot;
  (* keep *) always_ff @(posedge core_clock)
    if (early_request && early_slot != 5'(STATUS_SLOT)) settings_slot <= early_slot;
  (* keep *) always_ff @(posedge core_clock) settings_take <= early_request && early_slot != 5'(STATUS_SLOT);

  // Settings of the row, from the bank that the event took at its row 0 request. The banks sit in
  // distributed RAM with rows at {eta[4:3], bank, eta[2:0]}, written a cycle after the settings
  // block sends a row. The row is read at k = 26 + 4 eta and held until the bus register takes
  // it at the end of 30 + 4 eta.
  logic        event_bank;
  logic        table_bank_held;
  logic [4:0]  table_row_held;
  logic [44:0] table_data_held;
  logic [44:0] settings_table [48];
  logic [44:0] settings_read, row_settings;

  initial
    for (int row = 0; row < 24; row++)
      for (int bank = 0; bank < 2; bank++)
        settings_table[16*(row / 8) + 8*bank + row % 8] =
          {tables_pkg::CALIBRATION_DEFAULT[12*row +: 12], tables_pkg::SCALE_DEFAULT[33*row +: 33]};

  // The write strobe has no reset, like the banks it writes, and starts low from the
  // configuration, so the first core edge writes no row.
  /* verilator lint_off PROCASSINIT */
  logic table_enable_held = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge core_clock) begin
    table_enable_held <= table_write_enable;
    table_bank_held   <= table_write_bank;
    table_row_held    <= table_write_row;
    table_data_held   <= table_write_data;
  end

  always_ff @(posedge core_clock)
    if (table_enable_held)
      settings_table[{table_row_held[4:3], table_bank_held, table_row_held[2:0]}] <= table_data_held;

  always_ff @(posedge core_clock or posedge core_reset)
    if (core_reset) event_bank <= 1'b0;
    else if (request_now && slot_offset == 7'd0) event_bank <= table_bank;

  always_ff @(posedge core_clock)
    if (settings_take) settings_read <= settings_table[{settings_slot[4:3], event_bank, settings_slot[2:0]}];

  // the FIFOs read a cycle after the request and their data arrive a cycle after the read
  logic       read_valid;
  logic [4:0] read_row, data_slot;

  always_ff @(posedge core_clock or posedge core_reset)
    if (core_reset) begin
      read_valid <= 1'b0;
      read_row   <= 5'd0;
    end else begin
      read_valid <= request_enable_own;
      read_row   <= request_slot_own;
    end

  always_ff @(posedge core_clock or posedge core_reset)
    if (core_reset) data_slot <= 5'd0;
    else data_slot <= read_row;

  // optional hold registers in front of the assembly; row_pipe[h] marks a row in hold stage h,
  // and row_pipe[0] a row on read_data
  logic                 row_read;
  logic [HOLD_STAGES:0] row_pipe;
  logic                 hold_valid;
  logic [4:0]           hold_slot;
  logic [511:0]         hold_data;
  logic [31:0]          hold_missing;

  assign row_read = read_valid && read_row != 5'(STATUS_SLOT);

  always_ff @(posedge core_clock or posedge core_reset)
    if (core_reset) row_pipe <= '0;
    else begin
      row_pipe[0] <= row_read;
      for (int h = 1; h <= HOLD_STAGES; h++) row_pipe[h] <= row_pipe[h-1];
    end

  assign hold_valid = row_pipe[HOLD_STAGES];

  if (HOLD_STAGES == 0) begin : g_direct
    assign hold_slot    = data_slot;
    assign hold_data    = read_data;
    assign hold_missing = read_missing;
  end else begin : g_hold
    logic [4:0]   slot [HOLD_STAGES];
    logic [511:0] data [HOLD_STAGES];
    logic [31:0]  missing [HOLD_STAGES];

    always_ff @(posedge core_clock) begin
      slot[0]    <= data_slot;
      data[0]    <= read_data;
      missing[0] <= read_missing;
      for (int h = 1; h < HOLD_STAGES; h++) begin
        slot[h]    <= slot[h-1];
        data[h]    <= data[h-1];
        missing[h] <= missing[h-1];
      end
    end

    assign hold_slot    = slot[HOLD_STAGES-1];
    assign hold_data    = data[HOLD_STAGES-1];
    assign hold_missing = missing[HOLD_STAGES-1];
  end

  // Only the bus, the last register before the lanes, is loaded once a row, at k = 30 + 4 eta,
  // and holds the row for four cycles. The registers in front of it take their input every
  // cycle, so no enable has to reach the FIFOs on the edges of the die. The bus takes its load
  // enable from a copy per link, so that no single flip-flop drives 512 enables across the die.
  logic        row_track;
  logic [31:0] bus_load;

  always_ff @(posedge core_clock or posedge core_reset)
    if (core_reset) row_track <= 1'b0;
    else row_track <= row_read;

  // Controls that every link needs are copied in two levels, first for each bank of eight links
  // and then for each link, so that no flip-flop drives more than eight copies across the die.
  // A bank copy takes the input of the register that it stands in for, so the link copies keep
  // their cycle.
  logic [3:0] bank_load, bank_far, bank_first, bank_row;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    (* keep *) logic load, far, first, row;

    (* keep *) always_ff @(posedge core_clock) load <= row_track;
    (* keep *) always_ff @(posedge core_clock) far <= DISTRIBUTION_STAGES == 2 ? row_read : row_track;
    (* keep *) always_ff @(posedge core_clock) first <= request_enable_own && request_slot_own == 5'd0;
    (* keep *) always_ff @(posedge core_clock)
      row <= request_enable_own && request_slot_own != 5'(STATUS_SLOT);

    assign bank_load[bank]  = load;
    assign bank_far[bank]   = far;
    assign bank_first[bank] = first;
    assign bank_row[bank]   = row;
  end

  for (genvar link = 0; link < 32; link++) begin : g_bus_load
    (* keep *) logic load_copy;
    (* keep *) always_ff @(posedge core_clock) load_copy <= bank_load[link / 8];
    assign bus_load[link] = load_copy;
  end

  // row assembly (stage 0) and the distribution registers; link L gives phi 2L and 2L+1, and a
  // missing entry reads as zeros
  logic         stage_valid [DISTRIBUTION_STAGES+1];
  logic [4:0]   stage_eta [DISTRIBUTION_STAGES+1];
  logic [511:0] stage_towers [DISTRIBUTION_STAGES+1];

  always_ff @(posedge core_clock or posedge core_reset)
    if (core_reset)
      for (int d = 0; d <= DISTRIBUTION_STAGES; d++) stage_valid[d] <= 1'b0;
    else begin
      stage_valid[0] <= hold_valid;
      for (int d = 1; d <= DISTRIBUTION_STAGES; d++) stage_valid[d] <= stage_valid[d-1];
    end

  always_ff @(posedge core_clock) begin
    if (hold_valid) stage_eta[0] <= hold_slot;
    // written as reset over enable so that the zeros use the flip-flop reset
    for (int link = 0; link < 32; link++)
      if (DISTRIBUTION_STAGES == 0) begin
        if (bus_load[link] && hold_missing[link]) stage_towers[0][16*link +: 16] <= 16'd0;
        else if (bus_load[link]) stage_towers[0][16*link +: 16] <= hold_data[16*link +: 16];
      end else begin
        if (hold_missing[link]) stage_towers[0][16*link +: 16] <= 16'd0;
        else stage_towers[0][16*link +: 16] <= hold_data[16*link +: 16];
      end
    for (int d = 1; d <= DISTRIBUTION_STAGES; d++) begin
      if (stage_valid[d-1]) stage_eta[d] <= stage_eta[d-1];
      for (int link = 0; link < 32; link++)
        if (d < DISTRIBUTION_STAGES || bus_load[link])
          stage_towers[d][16*link +: 16] <= stage_towers[d-1][16*link +: 16];
    end
  end

  // settings bus register
  if (DISTRIBUTION_STAGES == 0) begin : g_settings_direct
    always_ff @(posedge core_clock) if (hold_valid) row_settings <= settings_read;
  end else begin : g_settings_staged
    always_ff @(posedge core_clock) if (stage_valid[DISTRIBUTION_STAGES-1]) row_settings <= settings_read;
  end

  // Far copies. Lanes 0, 1, 6 and 7 take columns from links 12-19 and 28-31 on the right half
  // of the die, and lanes 8, 9, 14 and 15 from links 0-3 and 12-15 on the left. Those links
  // get a second register chain from the row assembly, which the lanes use in place of the bus,
  // so that the bus of a link stays beside the lanes of its own half and the copy can be placed
  // on the way across. The copy is loaded once a row, a cycle before the bus with
  // two distribution stages, and only the cycle in which the lanes take the bus (k = 31 + 4 eta)
  // has to match it. The own load enable keeps it from being merged with the bus registers.
  function automatic bit far_link(int link);
    far_link = 1'b0;
    for (int lane = 0; lane < 16; lane++)
      for (int column = 0; column < 18; column++)
        if ((((4 * lane - 7 + column + 64) % 64) / 2 == link) && ((link < 16) != (lane < 8)))
          far_link = 1'b1;
  endfunction

  for (genvar link = 0; link < 32; link++) begin : g_far
    if (!far_link(link)) begin : g_none
      assign row_far_towers[16*link +: 16] = 16'd0;
    end else if (DISTRIBUTION_STAGES == 0) begin : g_bus
      assign row_far_towers[16*link +: 16] = stage_towers[0][16*link +: 16];
    end else begin : g_copy
      (* keep *) logic far_load;
      logic [15:0] far [DISTRIBUTION_STAGES];

      (* keep *) always_ff @(posedge core_clock) far_load <= bank_far[link / 8];

      always_ff @(posedge core_clock) begin
        if (far_load) far[0] <= stage_towers[0][16*link +: 16];
        for (int d = 1; d < DISTRIBUTION_STAGES; d++) far[d] <= far[d-1];
      end

      assign row_far_towers[16*link +: 16] = far[DISTRIBUTION_STAGES-1];
    end
  end

  // The energy sums take the row flag from a copy of their own, because it enables the load of
  // all 512 row bits there, while the lanes land the other one across the die. The copy has no
  // reset, which keeps it apart from the flag it copies.
  (* keep *) logic sums_valid;

  if (DISTRIBUTION_STAGES == 0) begin : g_sums_direct
    (* keep *) always_ff @(posedge core_clock) sums_valid <= hold_valid;
  end else begin : g_sums_staged
    (* keep *) always_ff @(posedge core_clock) sums_valid <= stage_valid[DISTRIBUTION_STAGES-1];
  end

  assign row_sums_valid  = sums_valid;
  assign row_valid       = stage_valid[DISTRIBUTION_STAGES];
  assign row_eta         = stage_eta[DISTRIBUTION_STAGES];
  assign row_towers      = stage_towers[DISTRIBUTION_STAGES];
  assign row_scale       = row_settings[32:0];
  assign row_calibration = row_settings[44:33];

  // Cyclic flags. The row on the bus (k = 31 to 34) is compared with the value of phi = 60+i in
  // cycle i. The four values come from the row at k = 29, one register on links 30 and 31, and
  // reach the comparators through a shift register and a copy for each quarter of the row, so
  // that no path crosses the die in one cycle. The flags leave with the bus at k = 39.
  logic [511:0] early_towers;
  logic [31:0]  early_missing;
  logic [4:0]   early_eta;
  logic         early_valid;

  if (HOLD_STAGES == 0) begin : g_early_stage
    assign early_towers  = stage_towers[0];
    assign early_missing = '0;
    assign early_eta     = stage_eta[0];
    assign early_valid   = stage_valid[0];
  end else begin : g_early_hold
    assign early_towers  = g_hold.data[0];
    assign early_missing = g_hold.missing[0];
    assign early_eta     = g_hold.slot[0];
    assign early_valid   = row_pipe[1];
  end

  logic [8:0]  cyclic_track;
  logic [31:0] seam_values;
  logic [4:0]  cyclic_eta [9];
  logic [63:0] equal;
  logic [15:0] quarter;
  logic [3:0]  region_all;
  logic        seam_all;
  logic [2:0]  flags;

  logic [7:0] seam_copy [8];

  for (genvar r = 0; r < 8; r++) begin : g_seam_copy
    (* keep *) logic [7:0] value_copy;
    (* keep *) always_ff @(posedge core_clock) value_copy <= seam_values[7:0];
    assign seam_copy[r] = value_copy;
  end

  // cyclic_track[n] is set at k = 30 + n, and cyclic_eta[n] holds the row of k = 29 at k = 30 + n
  always_ff @(posedge core_clock or posedge core_reset)
    if (core_reset) cyclic_track <= '0;
    else cyclic_track <= {cyclic_track[7:0], early_valid};

  always_ff @(posedge core_clock) begin
    if (early_valid)
      for (int i = 0; i < 4; i++)
        seam_values[8*i +: 8] <= early_missing[30 + i/2] ? 8'd0 : early_towers[8*(60 + i) +: 8];
    else
      seam_values <= {8'd0, seam_values[31:8]};

    cyclic_eta[0] <= early_eta;
    for (int n = 1; n < 9; n++) cyclic_eta[n] <= cyclic_eta[n-1];


    for (int phi = 0; phi < 64; phi++)
      equal[phi] <= row_towers[8*phi +: 8] == seam_copy[phi / 8];

    for (int j = 0; j < 16; j++) begin
      quarter[j] <= 1'b1;
      for (int i = 0; i < 4; i++)
        if (!(equal[4*j + i] | equal[(4*j + i + 1) % 64] | equal[(4*j + i + 2) % 64]
              | equal[(4*j + i + 3) % 64]))
          quarter[j] <= 1'b0;
    end

    for (int r = 0; r < 4; r++) region_all[r] <= &quarter[4*r +: 4];
    seam_all <= &region_all;

    // seam_all holds the result for the value of phi = 60+i at k = 35 + i
    if (cyclic_track[5]) flags[0] <= seam_all;
    if (cyclic_track[6]) flags[1] <= seam_all;
    if (cyclic_track[7]) flags[2] <= seam_all;
    if (cyclic_track[8]) begin
      row_cyclic     <= {seam_all, flags};
      row_cyclic_eta <= cyclic_eta[8];
    end
  end

  always_ff @(posedge core_clock or posedge core_reset)
    if (core_reset) row_cyclic_valid <= 1'b0;
    else row_cyclic_valid <= cyclic_track[8];

  // Bad links of the event: missing or zeroed rows, and a bad or missing status entry. Each link
  // accumulates its rows next to its FIFO with row flags of its own, which relay the copies of
  // its bank. The accumulator has no reset, because the first row 0 after a reset loads it.
  logic [31:0] link_first, link_row;
  logic [31:0] bad_rows;
  logic        status_read, status_group, status_side;

  always_ff @(posedge core_clock or posedge core_reset)
    if (core_reset) begin
      status_read  <= 1'b0;
      status_group <= 1'b0;
      status_side  <= 1'b0;
    end else begin
      status_read  <= read_valid && read_row == 5'(STATUS_SLOT);
      status_group <= status_read;
      status_side  <= status_group;
    end

  for (genvar link = 0; link < 32; link++) begin : g_link_flags
    (* keep *) logic first_copy, row_copy;
    (* keep *) always_ff @(posedge core_clock) first_copy <= bank_first[link / 8];
    (* keep *) always_ff @(posedge core_clock) row_copy <= bank_row[link / 8];
    assign link_first[link] = first_copy;
    assign link_row[link]   = row_copy;
  end

  always_ff @(posedge core_clock)
    for (int link = 0; link < 32; link++)
      if (link_first[link])
        bad_rows[link] <= read_missing[link] | read_zeroed[link];
      else if (link_row[link])
        bad_rows[link] <= bad_rows[link] | read_missing[link] | read_zeroed[link];

  // Counts and the lowest good link, in groups of four links at k = 124, for each half of the
  // links at 125, and for the event at 126. The first two steps run every cycle and are only
  // sampled after the status read, so that no enable has to reach both edges of the die.
  logic [31:0] status_bad, group_mask, side_mask;
  logic [2:0]  group_count [8];
  logic [7:0]  group_good;
  logic [11:0] group_crossing [8];
  logic [4:0]  side_count [2];
  logic [1:0]  side_good;
  logic [11:0] side_crossing [2];

  assign status_bad = bad_rows | read_missing | read_bad;

  always_ff @(posedge core_clock) begin
    group_mask <= status_bad;
    for (int g = 0; g < 8; g++) begin
      group_count[g]    <= 3'(status_bad[4*g]) + 3'(status_bad[4*g+1])
                         + 3'(status_bad[4*g+2]) + 3'(status_bad[4*g+3]);
      group_good[g]     <= 1'b0;
      group_crossing[g] <= 12'd0;
      for (int i = 3; i >= 0; i--)
        if (!status_bad[4*g + i]) begin
          group_good[g]     <= 1'b1;
          group_crossing[g] <= read_data[16*(4*g + i) + 4 +: 12];
        end
    end

    side_mask <= group_mask;
    for (int s = 0; s < 2; s++) begin
      side_count[s]    <= (5'(group_count[4*s]) + 5'(group_count[4*s+1]))
                        + (5'(group_count[4*s+2]) + 5'(group_count[4*s+3]));
      side_good[s]     <= |group_good[4*s +: 4];
      side_crossing[s] <= 12'd0;
      for (int g = 3; g >= 0; g--)
        if (group_good[4*s + g]) side_crossing[s] <= group_crossing[4*s + g];
    end
  end

  always_ff @(posedge core_clock or posedge core_reset)
    if (core_reset) begin
      bad_link_mask        <= 32'd0;
      bad_link_count       <= 6'd0;
      event_crossing       <= 12'd0;
      event_crossing_valid <= 1'b0;
    end else if (status_side) begin
      bad_link_mask        <= side_mask;
      bad_link_count       <= 6'(side_count[0]) + 6'(side_count[1]);
      event_crossing_valid <= |side_good;
      event_crossing       <= side_good[0] ? side_crossing[0] : side_good[1] ? side_crossing[1] : 12'd0;
    end

endmodule
