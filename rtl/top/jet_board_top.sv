module jet_board_top
  import board_pkg::*;
#(
  parameter logic [31:0] BUILD_ID = 32'h0,
  parameter bit READOUT_AND_PLAYBACK = 1'b1
) (
  input  logic        bunch_clock,
  input  logic        holdover_clock,
  input  logic        eth_clock,

  input  logic [31:0] link_rx,
  output logic [1:0]  link_tx,
  input  logic        timing_rx,

  input  logic        rgmii_rx_clock,
  input  logic [3:0]  rgmii_rx_data,
  input  logic        rgmii_rx_control,
  output logic        rgmii_tx_clock,
  output logic [3:0]  rgmii_tx_data,
  output logic        rgmii_tx_control,
  output logic        mdio_clock,
  inout  wire         mdio_data,
  output logic        phy_reset_n,

  input  logic [5:0]  geographic_address,
  output logic [3:0]  led
);

  // clocks
  logic core_clock, crossing_reference;
  logic edge_right_clock, lane_right_clock, edge_left_clock, lane_left_clock;
  logic pll_right_lock, pll_holdover_lock, pll_left_lock;
  logic pll_right_reset, pll_holdover_reset, pll_left_reset, select_holdover;
  logic edge_right_stop, edge_left_stop, divider_right_reset, divider_left_reset;

  clock_generation clocks (
    .bunch_clock,
    .holdover_clock,
    .pll_right_reset,
    .pll_holdover_reset,
    .pll_left_reset,
    .select_holdover,
    .edge_right_stop,
    .edge_left_stop,
    .divider_right_reset,
    .divider_left_reset,
    .core_clock,
    .crossing_reference,
    .edge_right_clock,
    .lane_right_clock,
    .edge_left_clock,
    .lane_left_clock,
    .pll_right_lock,
    .pll_holdover_lock,
    .pll_left_lock
  );

  // bunch clock monitor, reference select and holdover
  logic        power_on_reset, core_hold_done, right_clocks_ready, left_reference_running, holdover;
  logic        lanes_hold;
  logic        output_phase_locked;
  logic [1:0]  output_bit_phase;
  logic [20:0] clock_status;
  logic [31:0] clock_events;
  logic        clock_events_clear;

  clock_control clock_sequence (
    .eth_clock,
    .power_on_reset,
    .bunch_clock,
    .pll_right_lock,
    .pll_holdover_lock,
    .pll_left_lock,
    .core_hold_done,
    .right_clocks_ready,
    .left_reference_running,
    .holdover,
    .lanes_hold,
    .pll_right_reset,
    .pll_holdover_reset,
    .select_holdover,
    .edge_right_stop,
    .divider_right_reset,
    .output_phase_measured(output_phase_locked),
    .output_bit_shift(output_bit_phase),
    .clock_events_clear,
    .clock_status,
    .clock_events
  );

  // resets
  // RESET_CONTROL drives the requests; the named single requests stay forceable by a testbench.
  logic core_reset_request, lane_left_reset_request, lane_right_reset_request, eth_reset_request;
  logic [5:0] register_reset_request, reset_request;

  assign core_reset_request = 1'b0;
  assign lane_left_reset_request = 1'b0;
  assign lane_right_reset_request = 1'b0;
  assign eth_reset_request = 1'b0;
  assign reset_request = register_reset_request
                         | {2'b00, eth_reset_request, lane_right_reset_request,
                            lane_left_reset_request, core_reset_request};

  logic core_power_on_reset, core_reset, output_reset;
  logic lane_left_reset, lane_right_reset, eth_reset, phy_receive_reset;
  logic clocks_left_ready, core_ready, lane_left_ready, lane_right_ready, eth_ready;
  logic core_retained_block, core_retained_block_ack;

  reset_control resets (
    .eth_clock,
    .core_clock,
    .lane_left_clock,
    .lane_right_clock,
    .rgmii_rx_clock,
    .pll_left_lock,
    .right_clocks_ready,
    .left_reference_running,
    .lanes_hold,
    .reset_request,
    .core_retained_block,
    .core_retained_block_ack,
    .core_hold_done,
    .pll_left_reset,
    .edge_left_stop,
    .divider_left_reset,
    .power_on_reset,
    .core_power_on_reset,
    .core_reset,
    .output_reset,
    .lane_left_reset,
    .lane_right_reset,
    .eth_reset,
    .phy_receive_reset,
    .phy_reset_n,
    .clocks_left_ready,
    .core_ready,
    .lane_left_ready,
    .lane_right_ready,
    .eth_ready
  );

  // holdover level, retained-write block and right side ready in the core
  logic holdover_core, retained_block_core, right_clocks_ready_core;

  bit_synchronizer #(.WIDTH(3)) core_level_sync (
    .clock(core_clock),
    .data_in({holdover, core_retained_block, right_clocks_ready}),
    .data_out({holdover_core, retained_block_core, right_clocks_ready_core})
  );

  // counters retained over a core reset: cleared at power-on and while PLL_R is unlocked
  logic timing_reset;

  reset_synchronizer timing_reset_sync (
    .clock(core_clock),
    .reset_in(core_power_on_reset || !pll_right_lock),
    .reset_out(timing_reset)
  );

  // timing pair, two samples per core cycle
  logic [1:0] timing_sample;

  IDDRX1F timing_capture (
    .D(timing_rx),
    .SCLK(core_clock),
    .RST(1'b0),
    .Q0(timing_sample[0]),
    .Q1(timing_sample[1])
  );

  // geographic address straps, static but asynchronous to the core
  logic [5:0] geographic_address_core;

  bit_synchronizer #(.WIDTH(6)) address_sync (
    .clock(core_clock),
    .data_in(geographic_address),
    .data_out(geographic_address_core)
  );

  // settings, written through the core registers
  logic [7:0]                    seed_threshold;
  logic [13:0]                   ht_threshold;
  logic [6:0]                    input_delay;
  logic [11:0]                   accept_offset, bcr_offset;
  logic                          slot_override_enable, sample_edge_rising;
  logic [5:0]                    slot_override;
  logic [1:0]                    timing_slot_delay;
  logic                          table_write_enable, table_write_bank, table_bank;
  logic [4:0]                    table_write_row;
  logic [44:0]                   table_write_data;

  // event timing
  logic [6:0]  event_cycle;
  logic [11:0] crossing, l1a_crossing;
  logic [1:0]  sub_crossing;
  logic [5:0]  slot, l1a_slot;
  logic        timing_valid, frame_marker, l1a_own, l1a_seen, l1a_unmatched, marker_error;
  logic [15:0] orbit_error_count, reference_error_count, accept_count;

  // The crossing reference reaches the timing unit as data and is sampled by its first flip-flop.
  // Its receiver takes the timing reset, so accepts and markers are still seen in a core reset.
  timing_unit timing (
    .core_clock,
    .timing_reset,
    .core_reset,
    .timing_sample,
    .holdover(holdover_core),
    .clocks_ready(right_clocks_ready_core),
    .crossing_reference_sample(crossing_reference),
    .geographic_address(geographic_address_core),
    .sample_edge_rising,
    .slot_delay(timing_slot_delay),
    .bcr_offset,
    .accept_offset,
    .input_delay,
    .slot_override_enable,
    .slot_override,
    .event_cycle,
    .crossing,
    .sub_crossing,
    .slot,
    .timing_valid,
    .frame_marker,
    .l1a_own,
    .l1a_crossing,
    .l1a_slot,
    .l1a_seen,
    .l1a_unmatched,
    .marker_error,
    .orbit_error_count,
    .reference_error_count,
    .accept_count
  );

  // Reset copies for the banks of eight links. The core reset of a bank's FIFOs and the lane
  // reset of its receivers each come from a register beside the bank, so that no reset net
  // runs along a whole edge of the die. keep holds the copies apart.
  logic [3:0] bank_core_reset, bank_lane_reset;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank_reset
    (* keep *) logic core_copy, lane_copy;

    (* keep *) always_ff @(posedge core_clock or posedge core_reset)
      if (core_reset) core_copy <= 1'b1;
      else            core_copy <= 1'b0;

    if (bank < 2) begin : g_left
      (* keep *) always_ff @(posedge lane_left_clock or posedge lane_left_reset)
        if (lane_left_reset) lane_copy <= 1'b1;
        else                 lane_copy <= 1'b0;
    end else begin : g_right
      (* keep *) always_ff @(posedge lane_right_clock or posedge lane_right_reset)
        if (lane_right_reset) lane_copy <= 1'b1;
        else                  lane_copy <= 1'b0;
    end

    assign bank_core_reset[bank] = core_copy;
    assign bank_lane_reset[bank] = lane_copy;
  end

  // link receivers: 0-15 on the left edge clock, 16-31 on the right
  logic [3:0]   deskew_read_enable;
  logic [19:0]  deskew_read_slot;
  logic [511:0] deskew_read_data;
  logic [31:0]  deskew_read_missing, deskew_read_zeroed, deskew_read_bad;
  logic [31:0]  link_aligned;
  logic [32*7-1:0]  link_delay_tap;
  logic [31:0]      link_code_error, link_disparity_error, link_crc_error, link_comma_error;
  logic [31:0]      link_realignment;

  // decode tables, one block RAM for the two links of a pair, which share a bank and a lane clock
  localparam int ENTRY_BITS = line_code_pkg::DECODE_ENTRY_BITS;

  logic [9:0] symbol_code [LINK_COUNT];
  logic [ENTRY_BITS-1:0] symbol_entry [LINK_COUNT];

  genvar pair;
  generate
    for (pair = 0; pair < LINK_COUNT / 2; pair++) begin : decode_pairs
      decode_table decode (
        .lane_clock(pair >= LINK_COUNT / 4 ? lane_right_clock : lane_left_clock),
        .code_a(symbol_code[2 * pair]),
        .code_b(symbol_code[2 * pair + 1]),
        .entry_a(symbol_entry[2 * pair]),
        .entry_b(symbol_entry[2 * pair + 1])
      );
    end
  endgenerate

  genvar link;
  generate
    for (link = 0; link < LINK_COUNT; link++) begin : links
      localparam bit RIGHT = link >= LINK_COUNT / 2;

      logic [5:0] eye_width_unused;

      link_input receiver (
        .link_rx(link_rx[link]),
        .edge_clock(RIGHT ? edge_right_clock : edge_left_clock),
        .lane_clock(RIGHT ? lane_right_clock : lane_left_clock),
        .lane_reset(bank_lane_reset[link / 8]),
        .link_number(5'(link)),
        .symbol_code(symbol_code[link]),
        .symbol_entry(symbol_entry[link]),
        .core_clock,
        .core_reset(bank_core_reset[link / 8]),
        .read_enable(deskew_read_enable[link / 8]),
        .read_slot(deskew_read_slot[5 * (link / 8) +: 5]),
        .read_data(deskew_read_data[16*link +: 16]),
        .read_missing(deskew_read_missing[link]),
        .read_zeroed(deskew_read_zeroed[link]),
        .read_bad(deskew_read_bad[link]),
        .aligned(link_aligned[link]),
        .delay_tap(link_delay_tap[7*link +: 7]),
        .eye_width(eye_width_unused),
        .code_error(link_code_error[link]),
        .disparity_error(link_disparity_error[link]),
        .crc_error(link_crc_error[link]),
        .comma_error(link_comma_error[link]),
        .realignment(link_realignment[link])
      );
    end
  endgenerate

  // The readout and playback take the row read request one cycle late, because the deskew
  // FIFOs answer two cycles after the request and those units expect the data one cycle after.
  logic       image_request_enable;
  logic [4:0] image_request_slot;

  always_ff @(posedge core_clock) begin
    image_request_enable <= deskew_read_enable[0];
    image_request_slot <= deskew_read_slot[4:0];
  end

  // playback in front of the event image, spy behind it
  logic [511:0] image_read_data;
  logic [31:0]  image_read_missing, image_read_zeroed, image_read_bad;
  logic         results_played, playback_active;
  logic         payload_chunk_valid, payload_error;
  logic [127:0] payload_chunk;
  logic         playback_access_strobe_core, readout_access_strobe_core, unit_access_write_core;
  logic [15:0]  unit_access_address_core;
  logic [31:0]  unit_access_write_data_core;
  logic [31:0]  playback_read_data_core, readout_read_data_core;
  logic         memory_access_strobe, memory_access_done;
  logic         playback_memory_strobe, spy_memory_strobe, readout_access_strobe_eth;
  logic         unit_access_write_eth;
  logic [15:0]  unit_access_address_eth;
  logic [31:0]  unit_access_write_data_eth, memory_read_data;

  assign memory_access_strobe = playback_memory_strobe || spy_memory_strobe;

  // READOUT_AND_PLAYBACK = 0 leaves out playback, spy and readout, for a place-and-route check of
  // the rest when the whole design does not fit the device
  if (READOUT_AND_PLAYBACK) begin : g_playback
    playback_spy_top playback_spy (
      .core_clock,
      .core_reset,
      .core_power_on_reset,
      .retained_block(retained_block_core),
      .core_access_strobe(playback_access_strobe_core),
      .core_access_write(unit_access_write_core),
      .core_access_address(unit_access_address_core),
      .core_access_write_data(unit_access_write_data_core),
      .core_access_read_data(playback_read_data_core),
      .event_cycle,
      .timing_valid,
      .crossing,
      .input_delay,
      .accept_own(l1a_own),
      .read_enable(image_request_enable),
      .read_slot(image_request_slot),
      .deskew_read_data,
      .deskew_read_missing,
      .deskew_read_zeroed,
      .deskew_read_bad,
      .image_read_data,
      .image_read_missing,
      .image_read_zeroed,
      .image_read_bad,
      .results_played,
      .playback_active,
      .payload_chunk_valid,
      .payload_chunk,
      .payload_error,
      .eth_clock,
      .eth_reset,
      .eth_access_strobe(memory_access_strobe),
      .eth_access_write(unit_access_write_eth),
      .eth_access_address(unit_access_address_eth),
      .eth_access_write_data(unit_access_write_data_eth),
      .eth_access_read_data(memory_read_data),
      .eth_access_done(memory_access_done)
    );
  end else begin : g_no_playback
    assign image_read_data = deskew_read_data;
    assign image_read_missing = deskew_read_missing;
    assign image_read_zeroed = deskew_read_zeroed;
    assign image_read_bad = deskew_read_bad;
    assign results_played = 1'b0;
    assign playback_active = 1'b0;
    assign playback_read_data_core = 32'd0;
    assign memory_read_data = 32'd0;

    always_ff @(posedge eth_clock) memory_access_done <= memory_access_strobe;
  end

  // core: holdover forces error frames
  logic        frame_strobe;
  logic [5:0]  frame_symbol_index;
  logic [19:0] frame_code;
  logic [31:0] bad_link_mask;
  logic [5:0]  bad_link_count;
  logic [6:0]  jet_count_unused;
  logic        candidate_lost_unused;
  logic         row_valid, event_crossing_valid;
  logic [4:0]   row_eta;
  logic [511:0] row_towers;
  logic [11:0]  event_crossing;
  logic [767:0] frame_payload;

  core_top #(
    .SLOTS(12)
  ) core (
    .core_clock,
    .core_reset,
    .event_cycle,
    .timing_valid,
    .crossing,
    .error_frames(holdover_core),
    .holdover(holdover_core),
    .playback(results_played),
    .deskew_read_enable,
    .deskew_read_slot,
    .deskew_read_data(image_read_data),
    .deskew_read_missing(image_read_missing),
    .deskew_read_zeroed(image_read_zeroed),
    .deskew_read_bad(image_read_bad),
    .seed_threshold,
    .ht_threshold,
    .table_write_enable,
    .table_write_bank,
    .table_write_row,
    .table_write_data,
    .table_bank,
    .frame_strobe,
    .frame_symbol_index,
    .frame_code,
    .row_valid,
    .row_eta,
    .row_towers,
    .event_crossing,
    .event_crossing_valid,
    .frame_payload,
    .bad_link_mask,
    .bad_link_count,
    .jet_count(jet_count_unused),
    .candidate_lost(candidate_lost_unused),
    .payload_chunk_valid,
    .payload_chunk,
    .payload_error
  );

  // output links on the right edge clock
  logic        output_feeding_core, output_schedule_valid;
  logic        output_feeding_lane;
  logic [15:0] output_schedule_errors, output_phase_errors, output_schedule_jumps;

  output_path outputs (
    .core_clock,
    .core_reset,
    .event_cycle,
    .timing_valid,
    .frame_strobe,
    .frame_symbol_index,
    .frame_code,
    .lane_right_clock,
    .edge_right_clock,
    .output_reset,
    .gearbox_reset(divider_right_reset),
    .link_tx,
    .feeding_core(output_feeding_core),
    .schedule_error_count(output_schedule_errors),
    .phase_locked(output_phase_locked),
    .schedule_valid(output_schedule_valid),
    .feeding_lane(output_feeding_lane),
    .bit_phase(output_bit_phase),
    .phase_error_count(output_phase_errors),
    .schedule_jump_count(output_schedule_jumps)
  );

  // core status for the registers: counts as pulses, masks per event
  logic        payload_chunk_valid_last, orbit_error_pulse, latency_miss;
  logic        frame_started;
  logic [15:0] orbit_errors_last, schedule_errors_last;
  logic [1:0]  row_data_delay;
  logic [31:0] missing_in_event, link_missing_mask;

  assign frame_started = payload_chunk_valid && !payload_chunk_valid_last;

  always_ff @(posedge core_clock or posedge core_reset) begin
    if (core_reset) begin
      payload_chunk_valid_last <= 1'b0;
      orbit_errors_last <= '0;
      schedule_errors_last <= '0;
      orbit_error_pulse <= 1'b0;
      latency_miss <= 1'b0;
      row_data_delay <= '0;
      missing_in_event <= '0;
      link_missing_mask <= '0;
    end else begin
      payload_chunk_valid_last <= payload_chunk_valid;
      orbit_errors_last <= orbit_error_count;
      schedule_errors_last <= output_schedule_errors;
      orbit_error_pulse <= orbit_error_count != orbit_errors_last;
      latency_miss <= output_schedule_errors != schedule_errors_last;
      row_data_delay <= {row_data_delay[0], deskew_read_enable[0]};
      if (event_cycle == 7'd0) begin
        link_missing_mask <= missing_in_event;
        missing_in_event <= '0;
      end else if (row_data_delay[1]) begin
        missing_in_event <= missing_in_event | image_read_missing;
      end
    end
  end

  // register handshakes: index 0 core, 1 lane left, 2 lane right, 3 PHY receive
  logic [7:0]   request_tag, acknowledge_tag;
  logic [3:0]   request_write, result_cut, target_ready;
  logic [63:0]  request_address;
  logic [127:0] request_write_data, result_data;

  core_registers core_register_block (
    .core_clock,
    .core_power_on_reset,
    .core_reset,
    .timing_reset,
    .event_cycle,
    .timing_valid,
    .request_tag(request_tag[1:0]),
    .request_write(request_write[0]),
    .request_address(request_address[15:0]),
    .request_write_data(request_write_data[31:0]),
    .acknowledge_tag(acknowledge_tag[1:0]),
    .result_cut(result_cut[0]),
    .result_data(result_data[31:0]),
    .ready(target_ready[0]),
    .core_retained_block,
    .core_retained_block_ack,
    .seed_threshold,
    .ht_threshold,
    .input_delay,
    .accept_offset,
    .bcr_offset,
    .slot_override_enable,
    .slot_override,
    .sample_edge_rising,
    .timing_slot_delay,
    .table_write_enable,
    .table_write_bank,
    .table_write_row,
    .table_write_data,
    .table_bank,
    .timing_status({holdover_core, playback_active, holdover_core || !timing_valid, timing_valid}),
    .crossing_counter(timing_valid ? crossing : 12'd0),
    .slot,
    .latency_start(11'd0),
    .link_bad_mask(bad_link_mask),
    .link_missing_mask,
    .orbit_error(orbit_error_pulse),
    .latency_miss,
    .event_sent(frame_started && !payload_error),
    .error_frame_sent(frame_started && payload_error),
    .input_error_event(frame_started && bad_link_count != 6'd0),
    .timing_error(marker_error),
    .accept(1'b0),
    .accept_own(1'b0),
    .accept_lost(1'b0),
    .accept_unmatched(1'b0),
    .readout_access_strobe(readout_access_strobe_core),
    .playback_access_strobe(playback_access_strobe_core),
    .unit_access_write(unit_access_write_core),
    .unit_access_address(unit_access_address_core),
    .unit_access_write_data(unit_access_write_data_core),
    .readout_access_read_data(readout_read_data_core),
    .playback_access_read_data(playback_read_data_core)
  );

  lane_registers lane_left_registers (
    .lane_clock(lane_left_clock),
    .lane_power_on_reset(power_on_reset),
    .lane_reset(lane_left_reset),
    .request_tag(request_tag[3:2]),
    .request_write(request_write[1]),
    .request_address(request_address[31:16]),
    .request_write_data(request_write_data[63:32]),
    .acknowledge_tag(acknowledge_tag[3:2]),
    .result_cut(result_cut[1]),
    .result_data(result_data[63:32]),
    .ready(target_ready[1]),
    .aligned(link_aligned[15:0]),
    .zeroed(16'd0),
    .delay_tap(link_delay_tap[16*7-1:0]),
    .code_error(link_code_error[15:0]),
    .disparity_error(link_disparity_error[15:0]),
    .crc_error(link_crc_error[15:0]),
    .comma_error(link_comma_error[15:0]),
    .realignment(link_realignment[15:0])
  );

  lane_registers lane_right_registers (
    .lane_clock(lane_right_clock),
    .lane_power_on_reset(power_on_reset),
    .lane_reset(lane_right_reset),
    .request_tag(request_tag[5:4]),
    .request_write(request_write[2]),
    .request_address(request_address[47:32]),
    .request_write_data(request_write_data[95:64]),
    .acknowledge_tag(acknowledge_tag[5:4]),
    .result_cut(result_cut[2]),
    .result_data(result_data[95:64]),
    .ready(target_ready[2]),
    .aligned(link_aligned[31:16]),
    .zeroed(16'd0),
    .delay_tap(link_delay_tap[32*7-1:16*7]),
    .code_error(link_code_error[31:16]),
    .disparity_error(link_disparity_error[31:16]),
    .crc_error(link_crc_error[31:16]),
    .comma_error(link_comma_error[31:16]),
    .realignment(link_realignment[31:16])
  );

  logic [31:0] rx_frame_count, rx_fcs_error_count;
  logic        rx_frames_clear, rx_fcs_errors_clear;

  phy_receive_registers phy_receive_register_block (
    .rgmii_rx_clock,
    .power_on_reset,
    .phy_receive_reset,
    .request_tag(request_tag[7:6]),
    .request_write(request_write[3]),
    .request_address(request_address[63:48]),
    .request_write_data(request_write_data[127:96]),
    .acknowledge_tag(acknowledge_tag[7:6]),
    .result_cut(result_cut[3]),
    .result_data(result_data[127:96]),
    .ready(target_ready[3]),
    .rx_frames(rx_frame_count),
    .rx_fcs_errors(rx_fcs_error_count),
    .rx_frames_clear,
    .rx_fcs_errors_clear
  );

  // readout of own accepted events
  logic [5:0]  geographic_address_eth;
  logic        readout_send, readout_read_done, readout_sent;
  logic [47:0] readout_destination_mac;
  logic [31:0] readout_destination_ip, readout_read_data_eth;
  logic [15:0] readout_source_port, readout_destination_port;
  logic [10:0] readout_payload_length, readout_payload_address;
  logic [7:0]  readout_payload_data;
  logic        readout_access_done;
  logic [31:0] readout_access_read_data;

  bit_synchronizer #(.WIDTH(6)) address_sync_eth (
    .clock(eth_clock),
    .data_in(geographic_address),
    .data_out(geographic_address_eth)
  );

  // Ethernet retained writes need no block: the Ethernet reset of RESET_CONTROL takes effect
  // after the response, when no write is in flight.
  if (READOUT_AND_PLAYBACK) begin : g_readout
    readout_top #(
      .JETS(12)
    ) readout (
      .core_clock,
      .core_reset,
      .core_power_on_reset,
      .timing_reset,
      .event_cycle,
      .slot(l1a_slot),
      .geographic_address(geographic_address_core),
      .deskew_read_enable(image_request_enable),
      .deskew_read_slot(image_request_slot),
      .deskew_read_missing(image_read_missing),
      .deskew_read_zeroed(image_read_zeroed),
      .deskew_read_bad(image_read_bad),
      .row_valid,
      .row_eta,
      .row_towers,
      .event_crossing,
      .event_crossing_valid,
      .frame_payload,
      .l1a_seen,
      .l1a_unmatched,
      .l1a_own,
      .l1a_crossing,
      .core_retained_block(retained_block_core),
      .core_access_strobe(readout_access_strobe_core),
      .core_access_write(unit_access_write_core),
      .core_access_address(unit_access_address_core),
      .core_access_write_data(unit_access_write_data_core),
      .core_access_read_data(readout_read_data_core),
      .eth_clock,
      .eth_reset,
      .eth_power_on_reset(power_on_reset),
      .eth_ready,
      .eth_retained_block(1'b0),
      .eth_access_strobe(readout_access_strobe_eth),
      .eth_access_write(unit_access_write_eth),
      .eth_access_address(unit_access_address_eth),
      .eth_access_write_data(unit_access_write_data_eth),
      .eth_access_read_data(readout_read_data_eth),
      .send(readout_send),
      .destination_mac(readout_destination_mac),
      .destination_ip(readout_destination_ip),
      .source_port(readout_source_port),
      .destination_port(readout_destination_port),
      .payload_length(readout_payload_length),
      .payload_address(readout_payload_address),
      .payload_data(readout_payload_data),
      .read_done(readout_read_done),
      .sent(readout_sent)
    );
  end else begin : g_no_readout
    assign readout_read_data_core = 32'd0;
    assign readout_read_data_eth = 32'd0;
    assign readout_send = 1'b0;
    assign readout_destination_mac = '0;
    assign readout_destination_ip = '0;
    assign readout_source_port = '0;
    assign readout_destination_port = '0;
    assign readout_payload_length = '0;
    assign readout_payload_data = '0;
  end

  // the readout's Ethernet decoder answers in the strobe cycle; the bus takes it one cycle later
  always_ff @(posedge eth_clock) begin
    readout_access_done <= readout_access_strobe_eth;
    readout_access_read_data <= readout_read_data_eth;
  end

  // Ethernet MAC side, register protocol and register bus
  logic        request_valid, request_done;
  logic [10:0] request_length, request_read_address;
  logic [47:0] request_source_mac, board_mac_address;
  logic [31:0] request_source_ip, board_ip_address;
  logic [15:0] request_source_port;
  logic [7:0]  request_read_data;
  logic        response_send, response_sent, response_frame_sent;
  logic [47:0] response_destination_mac;
  logic [31:0] response_destination_ip;
  logic [15:0] response_source_port, response_destination_port;
  logic [10:0] response_payload_length, response_payload_address;
  logic [7:0]  response_payload_data;
  logic [31:0] rx_dropped_count, tx_frame_count, mdio_command_status, mdio_command_write_data;
  logic        rx_dropped_clear, tx_frames_clear, mdio_command_write, frame_accepted;
  logic [15:0] mdio_read_data;
  logic        mdio_data_out, mdio_data_enable;
  logic        bus_request, bus_write, bus_done;
  logic [15:0] bus_address;
  logic [31:0] bus_write_data, bus_read_data;
  logic [2:0]  bus_status;

  assign mdio_data = mdio_data_enable ? mdio_data_out : 1'bz;

  ethernet_top ethernet (
    .eth_clock,
    .eth_reset,
    .rgmii_rx_clock,
    .phy_receive_reset,
    .rgmii_rx_data,
    .rgmii_rx_control,
    .rgmii_tx_clock,
    .rgmii_tx_data,
    .rgmii_tx_control,
    .mdio_clock,
    .mdio_data_out,
    .mdio_data_enable,
    .mdio_data_in(mdio_data),
    .mac_address(board_mac_address),
    .ip_address(board_ip_address),
    .request_valid,
    .request_length,
    .request_source_mac,
    .request_source_ip,
    .request_source_port,
    .request_read_address,
    .request_read_data,
    .request_done,
    .response_send,
    .response_destination_mac,
    .response_destination_ip,
    .response_source_port,
    .response_destination_port,
    .response_payload_length,
    .response_payload_address,
    .response_payload_data,
    .response_sent(response_frame_sent),
    .readout_send,
    .readout_destination_mac,
    .readout_destination_ip,
    .readout_source_port,
    .readout_destination_port,
    .readout_payload_length,
    .readout_payload_address,
    .readout_payload_data,
    .readout_read_done,
    .readout_sent,
    .rx_frames_clear,
    .rx_fcs_errors_clear,
    .rx_frame_count,
    .rx_fcs_error_count,
    .rx_dropped_clear,
    .rx_dropped_count,
    .tx_frames_clear,
    .tx_frame_count,
    .mdio_command_write,
    .mdio_command_write_data,
    .mdio_command(mdio_command_status),
    .mdio_read_data,
    .frame_accepted
  );

  register_protocol protocol (
    .clock(eth_clock),
    .power_on_reset,
    .reset(eth_reset),
    .request_valid,
    .request_length,
    .request_source_mac,
    .request_source_ip,
    .request_source_port,
    .request_read_address,
    .request_read_data,
    .request_done,
    .send(response_send),
    .destination_mac(response_destination_mac),
    .destination_ip(response_destination_ip),
    .source_port(response_source_port),
    .destination_port(response_destination_port),
    .payload_length(response_payload_length),
    .payload_address(response_payload_address),
    .payload_data(response_payload_data),
    .sent(response_frame_sent),
    .response_sent,
    .bus_request,
    .bus_write,
    .bus_address,
    .bus_write_data,
    .bus_done,
    .bus_status,
    .bus_read_data
  );

  register_bus #(
    .BUILD_ID(BUILD_ID)
  ) bus (
    .clock(eth_clock),
    .power_on_reset,
    .reset(eth_reset),
    .bus_request,
    .bus_write,
    .bus_address,
    .bus_write_data,
    .bus_done,
    .bus_status,
    .bus_read_data,
    .response_sent,
    .geographic_address(geographic_address_eth),
    .ip_address(board_ip_address),
    .mac_address(board_mac_address),
    .reset_request(register_reset_request),
    .clock_status,
    .clock_events,
    .clock_events_clear,
    .rx_dropped(rx_dropped_count),
    .rx_dropped_clear,
    .tx_frames(tx_frame_count),
    .tx_frames_clear,
    .mdio_command_status,
    .mdio_read_data,
    .mdio_command_write,
    .mdio_command(mdio_command_write_data),
    .readout_access_strobe(readout_access_strobe_eth),
    .playback_memory_strobe,
    .spy_memory_strobe,
    .unit_access_write(unit_access_write_eth),
    .unit_access_address(unit_access_address_eth),
    .unit_access_write_data(unit_access_write_data_eth),
    .readout_access_read_data,
    .readout_access_done,
    .playback_memory_read_data(memory_read_data),
    .playback_memory_done(memory_access_done),
    .spy_memory_read_data(memory_read_data),
    .spy_memory_done(memory_access_done),
    .request_tag,
    .request_write,
    .request_address,
    .request_write_data,
    .acknowledge_tag,
    .result_cut,
    .result_data,
    .target_ready
  );

  // status and counters that no register reads
  logic pending_unused;
  assign pending_unused = ^{clocks_left_ready, core_ready, lane_left_ready, lane_right_ready,
                            output_schedule_valid,
                            sub_crossing, frame_marker, reference_error_count, accept_count,
                            output_feeding_core, output_feeding_lane, output_phase_errors,
                            output_schedule_jumps, jet_count_unused, candidate_lost_unused};

  // status lights: PLL_R locked to the bunch clock, holdover, core running, a frame for the board
  // in the last 50 ms
  logic [22:0] frame_light_count;
  logic [31:0] link_aligned_eth;

  bit_synchronizer #(.WIDTH(32)) aligned_sync (
    .clock(eth_clock),
    .data_in(link_aligned),
    .data_out(link_aligned_eth)
  );

  always_ff @(posedge eth_clock or posedge power_on_reset) begin
    if (power_on_reset) frame_light_count <= '0;
    else if (frame_accepted) frame_light_count <= 23'd6250000;
    else if (frame_light_count != '0) frame_light_count <= frame_light_count - 23'd1;
  end

  always_ff @(posedge eth_clock or posedge power_on_reset) begin
    if (power_on_reset) led <= 4'd0;
    else led <= {frame_light_count != '0, &link_aligned_eth, holdover,
                 clock_status[2] && !select_holdover};
  end

endmodule
