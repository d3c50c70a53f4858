module readout_top #(
  parameter int JETS = 12
) (
  // core domain
  input  logic         core_clock,
  input  logic         core_reset,
  input  logic         core_power_on_reset,
  input  logic         timing_reset,

  input  logic [6:0]   event_cycle,
  input  logic [5:0]   slot,
  input  logic [5:0]   geographic_address,

  input  logic         deskew_read_enable,
  input  logic [4:0]   deskew_read_slot,
  input  logic [31:0]  deskew_read_missing,
  input  logic [31:0]  deskew_read_zeroed,
  input  logic [31:0]  deskew_read_bad,
  input  logic         row_valid,
  input  logic [4:0]   row_eta,
  input  logic [511:0] row_towers,
  input  logic [11:0]  event_crossing,
  input  logic         event_crossing_valid,
  input  logic [767:0] frame_payload,

  input  logic         l1a_seen,
  input  logic         l1a_unmatched,
  input  logic         l1a_own,
  input  logic [11:0]  l1a_crossing,

  input  logic         core_retained_block,
  input  logic         core_access_strobe,
  input  logic         core_access_write,
  input  logic [15:0]  core_access_address,
  input  logic [31:0]  core_access_write_data,
  output logic [31:0]  core_access_read_data,

  // Ethernet domain
  input  logic         eth_clock,
  input  logic         eth_reset,
  input  logic         eth_power_on_reset,
  input  logic         eth_ready,

  input  logic         eth_retained_block,
  input  logic         eth_access_strobe,
  input  logic         eth_access_write,
  input  logic [15:0]  eth_access_address,
  input  logic [31:0]  eth_access_write_data,
  output logic [31:0]  eth_access_read_data,

  output logic         send,
  output logic [47:0]  destination_mac,
  output logic [31:0]  destination_ip,
  output logic [15:0]  source_port,
  output logic [15:0]  destination_port,
  output logic [10:0]  payload_length,
  input  logic [10:0]  payload_address,
  output logic [7:0]   payload_data,
  input  logic         read_done,
  input  logic         sent
);

  // Ethernet state seen from the core
  logic       eth_ready_core;
  logic [3:0] read_gray, read_gray_core, read_pointer_core;
  logic [3:0] flush_gray, flush_gray_core, flush_count_core;

  bit_synchronizer #(.WIDTH(9)) eth_to_core (
    .clock(core_clock),
    .data_in({eth_ready, read_gray, flush_gray}),
    .data_out({eth_ready_core, read_gray_core, flush_gray_core})
  );

  gray_to_binary read_pointer_decode (
    .gray(read_gray_core),
    .binary(read_pointer_core)
  );

  gray_to_binary flush_count_decode (
    .gray(flush_gray_core),
    .binary(flush_count_core)
  );

  // event ring
  logic [11:0]  lookup_crossing, check_crossing;
  logic [15:0]  lookup_match;
  logic [3:0]   check_slot, ring_slot;
  logic         check_final;
  logic [6:0]   ring_word;
  logic [127:0] ring_data;

  event_ring ring (
    .core_clock,
    .core_reset,
    .event_cycle,
    .deskew_read_enable,
    .deskew_read_slot,
    .deskew_read_missing,
    .deskew_read_zeroed,
    .deskew_read_bad,
    .row_valid,
    .row_eta,
    .row_towers,
    .event_crossing,
    .event_crossing_valid,
    .frame_payload,
    .lookup_crossing,
    .lookup_match,
    .check_slot,
    .check_crossing,
    .check_final,
    .read_slot(ring_slot),
    .read_word(ring_word),
    .read_data(ring_data)
  );

  // accept lookup and copy into the derandomizer
  logic         readout_enable;
  logic [31:0]  accept_count, own_count, lost_count, unmatched_count, accept_number;
  logic [3:0]   accept_clear;
  logic         record_write;
  logic [9:0]   record_write_address;
  logic [127:0] record_write_data;
  logic [3:0]   write_gray, occupancy;
  logic         copy_start, copy_busy, copy_discard, commit_held, lookup_lost, record_dropped;

  accept_copy #(.JETS(JETS)) copy (
    .core_clock,
    .core_reset,
    .core_power_on_reset,
    .timing_reset,
    .l1a_own,
    .l1a_crossing,
    .readout_enable,
    .accept_number,
    .slot,
    .geographic_address,
    .eth_ready(eth_ready_core),
    .read_pointer(read_pointer_core),
    .lookup_crossing,
    .lookup_match,
    .check_slot,
    .check_crossing,
    .check_final,
    .ring_slot,
    .ring_word,
    .ring_data,
    .record_write,
    .record_address(record_write_address),
    .record_data(record_write_data),
    .write_pointer_gray(write_gray),
    .occupancy,
    .copy_start,
    .copy_busy,
    .copy_discard,
    .commit_held,
    .lookup_lost,
    .record_dropped
  );

  accept_counters counters (
    .core_clock,
    .timing_reset,
    .l1a_seen,
    .l1a_unmatched,
    .l1a_own,
    .lookup_lost,
    .copy_start,
    .copy_busy,
    .commit_held,
    .copy_discard,
    .clear(accept_clear),
    .accept_count,
    .own_count,
    .lost_count,
    .unmatched_count,
    .accept_number
  );

  // Records flushed by an Ethernet reset are counted in the core. The count seen survives a
  // core reset, so that no flush is counted twice.
  logic [3:0] flush_seen, dropped_increment;

  always_ff @(posedge core_clock or posedge core_power_on_reset)
    if (core_power_on_reset) begin
      flush_seen        <= 4'd0;
      dropped_increment <= 4'd0;
    end else begin
      flush_seen        <= flush_count_core;
      dropped_increment <= (flush_count_core - flush_seen) + 4'(record_dropped);
    end

  readout_core_registers core_registers (
    .core_clock,
    .core_reset,
    .core_power_on_reset,
    .retained_write_block(core_retained_block),
    .access_strobe(core_access_strobe),
    .access_write(core_access_write),
    .access_address(core_access_address),
    .access_write_data(core_access_write_data),
    .access_read_data(core_access_read_data),
    .readout_enable,
    .occupancy,
    .dropped_increment,
    .accept_clear,
    .accept_count,
    .own_count,
    .lost_count,
    .unmatched_count
  );

  // Derandomizer: eight records of 106 words, 128 words apart. One bank of 1,024 words maps to
  // the 1024 x 18 mode, whose read data all leave on port B, so every bit can use the block's
  // output register and no bank multiplexer is needed.
  logic [9:0]   record_read_address;
  logic [127:0] record_read_data;

  readout_memory #(.WIDTH(128), .DEPTH(1024), .BANK_DEPTH(1024)) derandomizer (
    .write_clock(core_clock),
    .write_enable(record_write),
    .write_address(record_write_address),
    .write_data(record_write_data),
    .read_clock(eth_clock),
    .read_address(record_read_address),
    .read_data(record_read_data)
  );

  // record sender and Ethernet registers
  logic        record_sent;
  logic [47:0] destination_mac_setting;
  logic [31:0] destination_ip_setting;
  logic [15:0] destination_port_setting;

  record_sender sender (
    .eth_clock,
    .eth_reset,
    .eth_power_on_reset,
    .write_pointer_gray(write_gray),
    .read_pointer_gray(read_gray),
    .flush_count_gray(flush_gray),
    .record_address(record_read_address),
    .record_data(record_read_data),
    .destination_mac_setting,
    .destination_ip_setting,
    .destination_port_setting,
    .send,
    .destination_mac,
    .destination_ip,
    .source_port,
    .destination_port,
    .payload_length,
    .payload_address,
    .payload_data,
    .read_done,
    .sent,
    .record_sent
  );

  readout_eth_registers eth_registers (
    .eth_clock,
    .eth_reset,
    .eth_power_on_reset,
    .retained_write_block(eth_retained_block),
    .access_strobe(eth_access_strobe),
    .access_write(eth_access_write),
    .access_address(eth_access_address),
    .access_write_data(eth_access_write_data),
    .access_read_data(eth_access_read_data),
    .record_sent,
    .destination_ip(destination_ip_setting),
    .destination_port(destination_port_setting),
    .destination_mac(destination_mac_setting)
  );

endmodule
