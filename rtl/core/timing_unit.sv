module timing_unit
  import board_pkg::*;
#(
  // core cycles from the pin to timing_sample for a bit centred on the falling edge
  parameter int CAPTURE_LATENCY = 1
) (
  input  logic        core_clock,
  input  logic        timing_reset,
  input  logic        core_reset,

  input  logic [1:0]  timing_sample,
  input  logic        holdover,
  input  logic        clocks_ready,
  input  logic        crossing_reference_sample,
  input  logic [5:0]  geographic_address,

  input  logic        sample_edge_rising,
  input  logic [1:0]  slot_delay,
  input  logic [11:0] bcr_offset,
  input  logic [11:0] accept_offset,
  input  logic [6:0]  input_delay,
  input  logic        slot_override_enable,
  input  logic [5:0]  slot_override,

  output logic [6:0]  event_cycle,
  output logic [11:0] crossing,
  output logic [1:0]  sub_crossing,
  output logic [5:0]  slot,
  output logic        timing_valid,
  output logic        frame_marker,
  output logic        l1a_own,
  output logic [11:0] l1a_crossing,
  output logic [5:0]  l1a_slot,
  output logic        l1a_seen,
  output logic        l1a_unmatched,
  output logic        marker_error,
  output logic [15:0] orbit_error_count,
  output logic [15:0] reference_error_count,
  output logic [15:0] accept_count
);

  // slot from the geographic address pins, which are static but asynchronous
  logic [5:0] address_meta, address_sync;
  logic [5:0] slot_selected;

  always_ff @(posedge core_clock) begin
    address_meta <= geographic_address;
    address_sync <= address_meta;
  end

  always_comb begin
    if (slot_override_enable && slot_override < 6'd36)
      slot_selected = slot_override;
    else if (address_sync < 6'd36)
      slot_selected = address_sync;
    else
      slot_selected = 6'd0;
  end

  // receiver: timing pair and crossing phase, kept running through a core reset
  logic [1:0] decode_delay;
  logic       phase_locked, decode_now, bcr_bit, l1a_bit;

  timing_receiver #(.CAPTURE_LATENCY(CAPTURE_LATENCY)) receiver (
    .core_clock,
    .timing_reset,
    .timing_sample,
    .crossing_reference_sample,
    .holdover,
    .clocks_ready,
    .sample_edge_rising,
    .slot_delay,
    .timing_valid,
    .sub_crossing,
    .phase_locked,
    .decode_delay,
    .decode_now,
    .bcr_bit,
    .l1a_bit,
    .marker_error,
    .l1a_seen,
    .l1a_unmatched,
    .reference_error_count
  );

  logic [1:0] sub_next;
  assign sub_next = (sub_crossing == 2'd2) ? 2'd0 : sub_crossing + 2'd1;

  // a crossing reset takes effect at the crossing edge after its decode
  logic [1:0] load_delay;
  assign load_delay = decode_delay + 2'd1;

  // settings that the next crossing reset applies
  logic [11:0] written_offset;
  logic [6:0]  written_delay;
  logic [5:0]  written_slot;
  logic [1:0]  written_load_delay;
  logic        written_change;
  logic [11:0] change_history;
  logic        settled;

  assign written_change = {bcr_offset, input_delay, slot_selected, load_delay}
                          != {written_offset, written_delay, written_slot, written_load_delay};

  always_ff @(posedge core_clock) begin
    written_offset <= bcr_offset;
    written_delay <= input_delay;
    written_slot <= slot_selected;
    written_load_delay <= load_delay;
    change_history <= {change_history[10:0], written_change};
  end

  // The stages below need twelve cycles to follow a write, so their results enter the next set
  // only once the settings have stood that long. A crossing reset then never applies a mix of
  // old and new values, and a register written less than 15 cycles before it waits for the next.
  assign settled = change_history == '0;

  // constants of the schedule
  logic [12:0] bcr_load_sum;
  logic [11:0] bcr_load;
  logic [11:0] bcr_load_mod36_stage [0:7];
  logic [5:0]  bcr_load_mod36;
  logic [5:0]  bcr_phase;
  logic [7:0]  bcr_frame_cycle;
  logic [6:0]  bcr_event_cycle;
  logic [11:0] accept_mod36_stage [0:7];
  logic [6:0]  accept_key_sum;
  logic [5:0]  accept_key;

  assign bcr_load_sum = {1'b0, written_offset} + 13'(written_load_delay);

  always_ff @(posedge core_clock) begin
    bcr_load <= (bcr_load_sum >= 13'(ORBIT_CROSSINGS)) ? 12'(bcr_load_sum - 13'(ORBIT_CROSSINGS))
                                                       : bcr_load_sum[11:0];
    bcr_load_mod36_stage[0] <= bcr_load;
    accept_mod36_stage[0] <= accept_offset;
  end

  // modulo 36 by shift and subtract, one step a stage
  genvar step;
  generate
    for (step = 0; step < 7; step++) begin : modulo_step
      localparam logic [11:0] DIVISOR = 12'(36 << (6 - step));
      always_ff @(posedge core_clock) begin
        bcr_load_mod36_stage[step + 1] <= (bcr_load_mod36_stage[step] >= DIVISOR)
                                          ? bcr_load_mod36_stage[step] - DIVISOR : bcr_load_mod36_stage[step];
        accept_mod36_stage[step + 1] <= (accept_mod36_stage[step] >= DIVISOR)
                                        ? accept_mod36_stage[step] - DIVISOR : accept_mod36_stage[step];
      end
    end
  endgenerate

  assign bcr_load_mod36 = bcr_load_mod36_stage[7][5:0];
  assign accept_key_sum = 7'(accept_mod36_stage[7][5:0]) + 7'(decode_delay);

  always_ff @(posedge core_clock) begin
    bcr_phase <= (bcr_load_mod36 >= written_slot) ? bcr_load_mod36 - written_slot
                                                  : bcr_load_mod36 + 6'd36 - written_slot;
    bcr_frame_cycle <= {1'b0, bcr_phase, 1'b0} + {2'b00, bcr_phase};
    bcr_event_cycle <= (bcr_frame_cycle >= {1'b0, written_delay}) ? 7'(bcr_frame_cycle - {1'b0, written_delay})
                                                                  : 7'(bcr_frame_cycle + 8'd108 - {1'b0, written_delay});
  end

  // accept offset in use
  // The key and the offset change together once the modulo stages hold a value that the register
  // has kept for nine cycles, so no L1A takes its own test and its crossing number from two values.
  // The offset follows a cycle after the key, as the crossing number follows the test.
  logic        accept_changed;
  logic [6:0]  accept_change_history;
  logic        accept_settled;
  logic        accept_key_taken;
  logic [11:0] accept_offset_used;

  assign accept_changed = accept_offset != accept_mod36_stage[0];
  assign accept_settled = !accept_changed && accept_change_history == '0;

  always_ff @(posedge core_clock) begin
    accept_change_history <= {accept_change_history[5:0], accept_changed};
    if (accept_settled)
      accept_key <= (accept_key_sum >= 7'd36) ? 6'(accept_key_sum - 7'd36) : accept_key_sum[5:0];
    accept_key_taken <= accept_settled;
    if (accept_key_taken)
      accept_offset_used <= (accept_mod36_stage[0] >= 12'(ORBIT_CROSSINGS)) ? accept_mod36_stage[0] - 12'(ORBIT_CROSSINGS)
                                                                           : accept_mod36_stage[0];
  end

  // next set, applied whole at a crossing reset
  logic [11:0] next_load;
  logic [5:0]  next_phase;
  logic [6:0]  next_event_cycle;
  logic [5:0]  next_slot;

  always_ff @(posedge core_clock) begin
    if (settled) begin
      next_load <= bcr_load;
      next_phase <= bcr_phase;
      next_event_cycle <= bcr_event_cycle;
      next_slot <= written_slot;
    end
  end

  // crossing counter and the own phase (crossing - slot) mod 36
  logic [11:0] crossing_next;
  logic [5:0]  crossing_phase;
  logic [5:0]  crossing_phase_next;

  assign crossing_next = (crossing == 12'(ORBIT_CROSSINGS - 1)) ? 12'd0 : crossing + 12'd1;
  assign crossing_phase_next = (crossing_phase == 6'd35) ? 6'd0 : crossing_phase + 6'd1;

  logic bcr_pending;
  logic bcr_seen;
  logic bcr_apply;

  assign bcr_apply = bcr_pending || (decode_now && bcr_bit);

  always_ff @(posedge core_clock or posedge core_reset) begin
    if (core_reset) begin
      crossing <= 12'd0;
      crossing_phase <= 6'd0;
      bcr_pending <= 1'b0;
      bcr_seen <= 1'b0;
      timing_valid <= 1'b0;
      orbit_error_count <= '0;
    end else begin
      // counter steps on the cycle before sub-crossing 0, so it reads x during crossing x
      if (decode_now && bcr_bit && sub_next != 2'd0) bcr_pending <= 1'b1;

      if (sub_next == 2'd0 && phase_locked) begin
        if (bcr_apply) begin
          bcr_pending <= 1'b0;
          if (bcr_seen && crossing_next != next_load && orbit_error_count != 16'hFFFF)
            orbit_error_count <= orbit_error_count + 16'd1;
          crossing <= next_load;
          crossing_phase <= next_phase;
          bcr_seen <= 1'b1;
          timing_valid <= 1'b1;
        end else begin
          crossing <= crossing_next;
          crossing_phase <= crossing_phase_next;
        end
      end
    end
  end

  // event cycle: loaded at a crossing reset, counted modulo 108 otherwise
  // 108 cycles are 36 crossings and an orbit is 99 of them, so the count stays in step
  logic       event_load;
  logic [6:0] event_cycle_next;

  assign event_load = (sub_next == 2'd0) && phase_locked && bcr_apply;
  assign event_cycle_next = event_load ? next_event_cycle
                          : (event_cycle == 7'd107) ? 7'd0 : event_cycle + 7'd1;

  // the slot in use changes with the schedule, and shows the next set while no schedule runs
  always_ff @(posedge core_clock or posedge core_reset) begin
    if (core_reset) begin
      event_cycle <= 7'd0;
      frame_marker <= 1'b0;
      slot <= 6'd0;
    end else begin
      event_cycle <= event_cycle_next;
      frame_marker <= timing_valid && (event_cycle_next == 7'd0);
      if (event_load || !timing_valid) slot <= next_slot;
    end
  end

  // level-1 accept of an own crossing
  // the accepted crossing is own when the own phase of the decode crossing is delay + offset
  // modulo 36, and its record carries the slot in use at that test
  logic        accept_pending;
  logic [11:0] accept_decoded;
  logic [5:0]  accept_slot;
  logic [12:0] accepted_sum;

  assign accepted_sum = {1'b0, accept_decoded} + 13'(ORBIT_CROSSINGS) - {1'b0, accept_offset_used};

  always_ff @(posedge core_clock or posedge core_reset) begin
    if (core_reset) begin
      accept_pending <= 1'b0;
      accept_decoded <= 12'd0;
      accept_slot <= 6'd0;
      l1a_own <= 1'b0;
      l1a_crossing <= 12'd0;
      l1a_slot <= 6'd0;
      accept_count <= '0;
    end else begin
      accept_pending <= decode_now && timing_valid && l1a_bit && crossing_phase == accept_key;
      accept_decoded <= (crossing >= 12'(decode_delay)) ? crossing - 12'(decode_delay)
                                                       : crossing + 12'(ORBIT_CROSSINGS) - 12'(decode_delay);
      accept_slot <= slot;
      l1a_own <= accept_pending;
      if (accept_pending) begin
        l1a_crossing <= (accepted_sum >= 13'(ORBIT_CROSSINGS)) ? 12'(accepted_sum - 13'(ORBIT_CROSSINGS))
                                                               : accepted_sum[11:0];
        l1a_slot <= accept_slot;
        if (accept_count != 16'hFFFF) accept_count <= accept_count + 16'd1;
      end
    end
  end

endmodule
