module core_registers
  import board_pkg::*;
(
  input  logic         core_clock,
  input  logic         core_power_on_reset,
  input  logic         core_reset,
  input  logic         timing_reset,

  input  logic [6:0]   event_cycle,
  input  logic         timing_valid,

  // handshake with the ethernet domain
  input  logic [1:0]   request_tag,
  input  logic         request_write,
  input  logic [15:0]  request_address,
  input  logic [31:0]  request_write_data,
  output logic [1:0]   acknowledge_tag,
  output logic         result_cut,
  output logic [31:0]  result_data,
  output logic         ready,

  input  logic         core_retained_block,
  output logic         core_retained_block_ack,

  // settings in use
  output logic [7:0]   seed_threshold,
  output logic [13:0]  ht_threshold,
  output logic [6:0]   input_delay,
  output logic [11:0]  accept_offset,
  output logic [11:0]  bcr_offset,
  output logic         slot_override_enable,
  output logic [5:0]   slot_override,
  output logic         sample_edge_rising,
  output logic [1:0]   timing_slot_delay,
  output logic         table_write_enable,
  output logic         table_write_bank,
  output logic [4:0]   table_write_row,
  output logic [44:0]  table_write_data,
  output logic         table_bank,

  // status
  input  logic [3:0]   timing_status,
  input  logic [11:0]  crossing_counter,
  input  logic [5:0]   slot,
  input  logic [10:0]  latency_start,
  input  logic [31:0]  link_bad_mask,
  input  logic [31:0]  link_missing_mask,

  // counter increments, core domain
  input  logic         orbit_error,
  input  logic         latency_miss,
  input  logic         event_sent,
  input  logic         error_frame_sent,
  input  logic         input_error_event,

  // counter increments, timing receiver
  input  logic         timing_error,
  input  logic         accept,
  input  logic         accept_own,
  input  logic         accept_lost,
  input  logic         accept_unmatched,

  // decoders of other units on the core handshake
  output logic         readout_access_strobe,
  output logic         playback_access_strobe,
  output logic         unit_access_write,
  output logic [15:0]  unit_access_address,
  output logic [31:0]  unit_access_write_data,
  input  logic [31:0]  readout_access_read_data,
  input  logic [31:0]  playback_access_read_data
);

  // retained-write block
  // The handshake target stops at block_seen. The retained write stages take the block one
  // edge later, so a write executed in the cycle before the block was seen still lands.
  (* async_reg = "true" *) logic block_first, block_seen;
  logic block_late;

  always_ff @(posedge core_clock or posedge core_power_on_reset) begin
    if (core_power_on_reset) begin
      block_first <= 1'b0;
      block_seen <= 1'b0;
      block_late <= 1'b0;
    end else begin
      block_first <= core_retained_block;
      block_seen <= block_first;
      block_late <= block_seen;
    end
  end

  assign core_retained_block_ack = block_late;

  // handshake target
  logic        access_strobe, access_write;
  logic [15:0] access_address;
  logic [31:0] access_write_data, access_read_data;

  handshake_target #(
    .SETTLE_EDGES(2)
  ) target (
    .clock(core_clock),
    .power_on_reset(core_power_on_reset),
    .reset(core_reset),
    .block(block_seen),
    .request_tag,
    .request_write,
    .request_address,
    .request_write_data,
    .acknowledge_tag,
    .result_cut,
    .result_data,
    .ready,
    .access_strobe,
    .access_write,
    .access_address,
    .access_write_data,
    .access_read_data
  );

  // decode
  logic [7:0] offset;
  logic core_range, settings_range, scratch_address, write_strobe;

  assign offset = access_address[7:0];
  assign core_range = access_address[15:8] == 8'h01;
  assign settings_range = core_range && ((offset >= 8'h10 && offset <= 8'h17) || offset == 8'h19
                                         || (offset >= 8'h40 && offset <= 8'h57)
                                         || (offset >= 8'h80 && offset <= 8'hC7));
  assign scratch_address = core_range && offset == 8'h18;
  assign write_strobe = access_strobe && access_write;

  logic readout_range;

  // the accept counters live in the readout, which decides what is lost
  assign readout_range = access_address[15:8] == 8'h06
                         || (access_address >= 16'h0126 && access_address <= 16'h0129);
  assign readout_access_strobe = access_strobe && readout_range;
  assign playback_access_strobe = access_strobe && access_address[15:9] == 7'b0000100;
  assign unit_access_write = access_write;
  assign unit_access_address = access_address;
  assign unit_access_write_data = access_write_data;

  // settings
  logic [15:0] settings_read_data;

  settings settings_block (
    .core_clock,
    .power_on_reset(core_power_on_reset),
    .event_cycle,
    .timing_valid,
    .write_block(block_late),
    .write_enable(write_strobe && settings_range),
    .write_address(offset),
    .write_data(access_write_data[15:0]),
    .read_data(settings_read_data),
    .read_address(offset),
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
    .table_bank
  );

  // scratch register, retained like the settings
  logic        scratch_pending;
  logic [31:0] scratch_data_held, core_scratch;

  always_ff @(posedge core_clock) begin
    scratch_data_held <= access_write_data;
  end

  always_ff @(posedge core_clock or posedge core_power_on_reset) begin
    if (core_power_on_reset) begin
      scratch_pending <= 1'b0;
      core_scratch <= 32'd0;
    end else begin
      scratch_pending <= write_strobe && scratch_address && !block_late;
      if (scratch_pending && !block_late) core_scratch <= scratch_data_held;
    end
  end

  // counters
  // The clears are registered, so they act a cycle after the strobe and the strobe does not reach
  // the enables of the 32-bit counters in the same cycle.
  logic clear_orbit, clear_timing, clear_latency, clear_accept, clear_own, clear_lost;
  logic clear_unmatched, clear_events, clear_error_frames, clear_input_errors;

  always_ff @(posedge core_clock or posedge core_power_on_reset) begin
    if (core_power_on_reset) begin
      {clear_orbit, clear_timing, clear_latency, clear_accept, clear_own} <= '0;
      {clear_lost, clear_unmatched, clear_events, clear_error_frames, clear_input_errors} <= '0;
    end else begin
      clear_orbit <= write_strobe && access_address == 16'h0123;
      clear_timing <= write_strobe && access_address == 16'h0124;
      clear_latency <= write_strobe && access_address == 16'h0125;
      clear_accept <= write_strobe && access_address == 16'h0126;
      clear_own <= write_strobe && access_address == 16'h0127;
      clear_lost <= write_strobe && access_address == 16'h0128;
      clear_unmatched <= write_strobe && access_address == 16'h0129;
      clear_events <= write_strobe && access_address == 16'h012A;
      clear_error_frames <= write_strobe && access_address == 16'h012B;
      clear_input_errors <= write_strobe && access_address == 16'h012C;
    end
  end

  logic [31:0] orbit_errors, timing_errors, accept_count, accept_own_count, accept_lost_count;
  logic [31:0] accept_unmatched_count, event_count, error_frame_count, input_error_events;
  logic [15:0] latency_misses;

  event_counter orbit_counter (.clock(core_clock), .reset(core_reset), .increment(orbit_error),
                               .clear(clear_orbit), .count(orbit_errors));
  event_counter #(.WIDTH(16)) latency_counter (.clock(core_clock), .reset(core_reset),
                                               .increment(latency_miss), .clear(clear_latency),
                                               .count(latency_misses));
  event_counter event_counter_block (.clock(core_clock), .reset(core_reset), .increment(event_sent),
                                     .clear(clear_events), .count(event_count));
  event_counter error_frame_counter (.clock(core_clock), .reset(core_reset),
                                     .increment(error_frame_sent), .clear(clear_error_frames),
                                     .count(error_frame_count));
  event_counter input_error_counter (.clock(core_clock), .reset(core_reset),
                                     .increment(input_error_event), .clear(clear_input_errors),
                                     .count(input_error_events));

  event_counter timing_error_counter (.clock(core_clock), .reset(timing_reset),
                                      .increment(timing_error), .clear(clear_timing),
                                      .count(timing_errors));
  event_counter accept_counter (.clock(core_clock), .reset(timing_reset), .increment(accept),
                                .clear(clear_accept), .count(accept_count));
  event_counter accept_own_counter (.clock(core_clock), .reset(timing_reset), .increment(accept_own),
                                    .clear(clear_own), .count(accept_own_count));
  event_counter accept_lost_counter (.clock(core_clock), .reset(timing_reset),
                                     .increment(accept_lost), .clear(clear_lost),
                                     .count(accept_lost_count));
  event_counter accept_unmatched_counter (.clock(core_clock), .reset(timing_reset),
                                          .increment(accept_unmatched), .clear(clear_unmatched),
                                          .count(accept_unmatched_count));

  // Read pipeline on the stable access fields: the settings read and the other sources, then
  // the addressed one. A read returns the register two core cycles before the execution, and
  // the target waits SETTLE_EDGES edges with stable fields so that the pipeline holds it.
  logic [15:0] settings_word;
  logic [31:0] other_word, read_word;
  logic        timing_address, other_timing, read_timing;

  assign timing_address = access_address == 16'h0124 || (access_address >= 16'h0126 && access_address <= 16'h0129);

  always_ff @(posedge core_clock) begin
    settings_word <= settings_read_data;
    other_timing <= timing_address;
    read_timing <= other_timing && !settings_range;
    if (readout_range) other_word <= readout_access_read_data;
    else if (access_address[15:9] == 7'b0000100) other_word <= playback_access_read_data;
    else begin
      case (access_address)
        16'h0118: other_word <= core_scratch;
        16'h0120: other_word <= {28'd0, timing_status};
        16'h0121: other_word <= {20'd0, crossing_counter};
        16'h0122: other_word <= {26'd0, slot};
        16'h0123: other_word <= orbit_errors;
        16'h0124: other_word <= timing_errors;
        16'h0125: other_word <= {latency_misses, 5'd0, latency_start};
        16'h0126: other_word <= accept_count;
        16'h0127: other_word <= accept_own_count;
        16'h0128: other_word <= accept_lost_count;
        16'h0129: other_word <= accept_unmatched_count;
        16'h012A: other_word <= event_count;
        16'h012B: other_word <= error_frame_count;
        16'h012C: other_word <= input_error_events;
        16'h012D: other_word <= link_bad_mask;
        16'h012E: other_word <= link_missing_mask;
        default: other_word <= 32'd0;
      endcase
    end
    read_word <= settings_range ? {16'd0, settings_word} : other_word;
  end

  // The timing reset clears its counters at any point of a cycle and leaves the target running,
  // so the sample in other_word can hold part of a clear. A read of one of them returns 0, the
  // value after the reset, when the reset is seen on the edge after that sample.
  logic timing_reset_seen;

  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge core_clock or posedge core_power_on_reset)
    if (core_power_on_reset) timing_reset_seen <= 1'b1;
    else timing_reset_seen <= timing_reset;
  /* verilator lint_on SYNCASYNCNET */

  assign access_read_data = (read_timing && timing_reset_seen) ? 32'd0 : read_word;

endmodule
