module accept_copy #(
  parameter int JETS = 12,
  // words of a record and the word of the part 1 header; a proof shortens the record
  parameter int RECORD_WORDS = 106,
  parameter int PART_WORD = 57
) (
  input  logic         core_clock,
  input  logic         core_reset,
  input  logic         core_power_on_reset,
  input  logic         timing_reset,

  input  logic         l1a_own,
  input  logic [11:0]  l1a_crossing,
  input  logic         readout_enable,
  // own accepts counted up to this one, valid the cycle after l1a_own
  input  logic [31:0]  accept_number,
  input  logic [5:0]   slot,
  input  logic [5:0]   geographic_address,
  input  logic         eth_ready,
  input  logic [3:0]   read_pointer,

  output logic [11:0]  lookup_crossing,
  input  logic [15:0]  lookup_match,
  output logic [3:0]   check_slot,
  output logic [11:0]  check_crossing,
  input  logic         check_final,
  output logic [3:0]   ring_slot,
  output logic [6:0]   ring_word,
  input  logic [127:0] ring_data,

  output logic         record_write,
  output logic [9:0]   record_address,
  output logic [127:0] record_data,
  output logic [3:0]   write_pointer_gray,
  output logic [3:0]   occupancy,

  output logic         copy_start,
  output logic         copy_busy,
  output logic         copy_discard,
  // copy_commit registered in the power-on reset, the one view of a commit for every user
  output logic         commit_held,
  // outcomes of the decision, a cycle after it, and a drop a cycle later in the power-on reset
  output logic         lookup_lost,
  output logic         record_dropped
);

  localparam logic [15:0] PART0_FOLLOWING = 16'd896;
  localparam logic [15:0] PART1_FOLLOWING = 16'd768;

  // accept registered while the ring compares every tag
  logic        request;
  logic [11:0] request_crossing, header_crossing;

  assign lookup_crossing = l1a_crossing;

  always_ff @(posedge core_clock or posedge core_reset)
    if (core_reset) request <= 1'b0;
    else request <= l1a_own && readout_enable;

  always_ff @(posedge core_clock)
    if (l1a_own) request_crossing <= l1a_crossing;

  // decision: lost on a miss or an overlap, dropped when the derandomizer cannot take it
  logic       copying, tail, checking, checked, settled, check_passed, copy_commit, hit, full;
  logic       timing_reset_sampled, start_torn, check_torn;
  logic [3:0] hit_slot;
  logic [3:0] occupancy_next;
  logic [3:0] write_pointer;

  assign hit = lookup_match != 16'd0;
  assign copy_busy = copying || tail || checking || checked || settled;

  always_comb begin
    hit_slot = 4'd0;
    for (int index = 0; index < 16; index++)
      if (lookup_match[index]) hit_slot = 4'(index);
  end

  // The commit and every drop are registered once in the power-on reset of the pointer and the
  // waiting drops before they move them, so that a core reset asserted at any point of a cycle
  // moves them whole or not at all. The slot written and the occupancy count a registered commit
  // before the pointer has moved.
  logic       dropped_decided, in_check;
  logic [3:0] write_slot;

  always_ff @(posedge core_clock or posedge core_power_on_reset)
    if (core_power_on_reset) begin
      commit_held    <= 1'b0;
      record_dropped <= 1'b0;
    end else begin
      commit_held    <= copy_commit;
      record_dropped <= dropped_decided;
    end

  assign write_slot = write_pointer + 4'(commit_held);

  // The next copy can start while the last one is still being checked, so a record not yet
  // committed already counts against the space. Its first write comes after that commit.
  assign in_check = tail || checking || checked || settled || copy_commit || commit_held;

  always_ff @(posedge core_clock) occupancy <= write_slot - read_pointer;

  assign occupancy_next = occupancy + 4'(in_check);
  assign full = occupancy_next >= 4'd8;

  logic lost_now, dropped_now;

  assign lost_now = request && (copying || !hit);
  assign dropped_now = request && !copying && hit && (full || !eth_ready);
  assign copy_start = request && !copying && hit && !full && eth_ready;

  always_ff @(posedge core_clock or posedge core_reset)
    if (core_reset) begin
      lookup_lost     <= 1'b0;
      dropped_decided <= 1'b0;
    end else begin
      lookup_lost     <= lost_now;
      dropped_decided <= dropped_now;
    end

  // Copy: word w is addressed in the ring, arrives four cycles later and is written the cycle
  // after. The tag is checked once the last word has been read, and the record is committed
  // with its last write.
  logic [6:0]  word;
  logic [6:0]  word_delayed [4];
  logic [31:0] header_accept;
  logic [15:0] header_dropped, drops_pending;
  logic [5:0]  header_slot;
  logic [3:0]  word_valid;

  always_ff @(posedge core_clock or posedge core_reset)
    if (core_reset) begin
      copying      <= 1'b0;
      tail         <= 1'b0;
      checking     <= 1'b0;
      word         <= 7'd0;
      word_valid   <= 4'b0000;
      checked      <= 1'b0;
      settled      <= 1'b0;
      check_passed <= 1'b0;
      record_write <= 1'b0;
      copy_commit  <= 1'b0;
      copy_discard <= 1'b0;
    end else begin
      if (copy_start) begin
        copying <= 1'b1;
        word    <= 7'd0;
      end else if (copying) begin
        word <= word + 7'd1;
        if (word == 7'(RECORD_WORDS - 1)) copying <= 1'b0;
      end
      tail         <= copying && word == 7'(RECORD_WORDS - 1);
      checking     <= tail;
      checked      <= checking;
      settled      <= checked;
      if (checking) check_passed <= check_final && !check_torn;
      word_valid   <= {word_valid[2:0], copying};
      record_write <= word_valid[3];
      copy_commit  <= settled && check_passed;
      copy_discard <= settled && !check_passed;
    end

  // A timing reset clears the accept counters at any point of a cycle, so the accept number
  // that a copy takes at its start can be torn. The reset is sampled once on the edge after the
  // start, when it is still asserted if it met that start, and such a copy is discarded.
  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge core_clock) timing_reset_sampled <= timing_reset;
  /* verilator lint_on SYNCASYNCNET */

  always_ff @(posedge core_clock or posedge core_reset)
    if (core_reset) begin
      start_torn <= 1'b0;
      check_torn <= 1'b0;
    end else begin
      if (copying && word == 7'd1) start_torn <= timing_reset_sampled;
      if (copying && word == 7'(RECORD_WORDS - 1)) check_torn <= start_torn;
    end

  // A drop stays in drops_pending until the record that carries it is committed. A copy that
  // starts while the record before it is checked leaves out the count of that record, and takes
  // it over if that record is discarded, which is known before its own header is written.
  logic [15:0] check_dropped, start_dropped;

  assign start_dropped = drops_pending - (in_check ? check_dropped : 16'd0);

  // the tail of one copy overlaps the start of the next, so the check keeps its own copy
  always_ff @(posedge core_clock) begin
    if (copy_start) begin
      ring_slot      <= hit_slot;
      header_crossing <= request_crossing;
      header_accept  <= accept_number;
      header_slot    <= slot;
    end
    if (copy_start) header_dropped <= start_dropped;
    else if (copying && copy_discard) header_dropped <= header_dropped + check_dropped;
    if (copying && word == 7'(RECORD_WORDS - 1)) begin
      check_slot     <= ring_slot;
      check_crossing <= header_crossing;
      check_dropped  <= header_dropped;
    end
  end

  assign ring_word = word;

  // header of part 0 or 1, byte k in bits 8k+7:8k, fields big-endian
  function automatic logic [127:0] header(input logic part);
    logic [15:0] following;
    following = part ? PART1_FOLLOWING : PART0_FOLLOWING;
    return {following[7:0], following[15:8], 8'(JETS), 2'b00, geographic_address,
            header_dropped[7:0], header_dropped[15:8], header_crossing[7:0], 4'd0, header_crossing[11:8],
            header_accept[7:0], header_accept[15:8], header_accept[23:16], header_accept[31:24],
            2'b00, header_slot, 7'd0, part, 8'h01, 8'h00};
  endfunction

  always_ff @(posedge core_clock) begin
    word_delayed[0] <= word;
    word_delayed[1] <= word_delayed[0];
    word_delayed[2] <= word_delayed[1];
    word_delayed[3] <= word_delayed[2];
    record_address <= {write_slot[2:0], word_delayed[3]};
    if (word_delayed[3] == 7'd0) record_data <= header(1'b0);
    else if (word_delayed[3] == 7'(PART_WORD)) record_data <= header(1'b1);
    else record_data <= ring_data;
  end

  // pointer and carried drop count survive a core reset
  logic [3:0]  write_pointer_next;
  logic [16:0] pending_sum;

  assign write_pointer_next = write_pointer + 4'd1;
  assign pending_sum = {1'b0, drops_pending} + 17'(record_dropped) - {1'b0, commit_held ? check_dropped : 16'd0};

  always_ff @(posedge core_clock or posedge core_power_on_reset)
    if (core_power_on_reset) begin
      write_pointer      <= 4'd0;
      write_pointer_gray <= 4'd0;
      drops_pending      <= 16'd0;
    end else begin
      if (commit_held) begin
        write_pointer      <= write_pointer_next;
        write_pointer_gray <= write_pointer_next ^ (write_pointer_next >> 1);
      end
      drops_pending <= pending_sum[16] ? 16'hFFFF : pending_sum[15:0];
    end

endmodule
