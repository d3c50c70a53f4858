module accept_counters (
  input  logic        core_clock,
  input  logic        timing_reset,

  input  logic        l1a_seen,
  input  logic        l1a_unmatched,
  input  logic        l1a_own,
  input  logic        lookup_lost,
  input  logic        copy_start,
  input  logic        copy_busy,
  // a commit as the derandomizer pointer takes it, already registered in the power-on reset
  input  logic        commit_held,
  input  logic        copy_discard,

  // ACCEPT_COUNT, ACCEPT_OWN_COUNT, ACCEPT_LOST_COUNT, ACCEPT_UNMATCHED_COUNT
  input  logic [3:0]  clear,
  output logic [31:0] accept_count,
  output logic [31:0] own_count,
  output logic [31:0] lost_count,
  output logic [31:0] unmatched_count,
  // ACCEPT_OWN_COUNT with the own accept of the cycle before counted, for the record header
  output logic [31:0] accept_number
);

  // The own accepts and the copy events come from flip-flops in the core reset, which can be
  // asserted in any cycle. They are sampled here in the counters' own reset domain, so that a
  // reset in the cycle of an event changes a counter by 0 or 1 and never leaves it partly
  // updated. The other L1A pulses come from the timing receiver, which the core reset does not
  // reach, and count at once. The commit is taken from the register that moves the pointer, so
  // that a record counted as lost is never sent and a record sent is never lost.
  logic own_held, lookup_lost_held, copy_start_held, copy_busy_held, copy_discard_held;

  always_ff @(posedge core_clock or posedge timing_reset)
    if (timing_reset)
      {own_held, lookup_lost_held, copy_start_held, copy_busy_held, copy_discard_held} <= '0;
    else
      {own_held, lookup_lost_held, copy_start_held, copy_busy_held, copy_discard_held} <=
        {l1a_own, lookup_lost, copy_start, copy_busy, copy_discard};

  // A copy cut by a core reset never reports its end: the copier falls idle with copies
  // still in flight. Two can be in flight while one is checked and the next has started. A copy
  // that started before a timing reset is not counted, so its end takes nothing off.
  logic [1:0] in_flight, in_flight_started;
  logic       copy_cut, copy_ended;

  assign copy_cut = in_flight != 2'd0 && !copy_busy_held && !commit_held && !copy_discard_held;
  assign in_flight_started = in_flight + 2'(copy_start_held);
  assign copy_ended = (commit_held || copy_discard_held) && in_flight_started != 2'd0;

  always_ff @(posedge core_clock or posedge timing_reset)
    if (timing_reset) in_flight <= 2'd0;
    else if (copy_cut) in_flight <= 2'd0;
    else in_flight <= in_flight_started - 2'(copy_ended);

  // lost accepts are summed a cycle before they are counted
  logic [1:0] lost_increment;

  always_ff @(posedge core_clock or posedge timing_reset)
    if (timing_reset) lost_increment <= 2'd0;
    else lost_increment <= 2'(lookup_lost_held) + 2'(copy_discard_held) + (copy_cut ? in_flight : 2'd0);

  // A clear comes from a core register write, which the core reset can cut at any point of a
  // cycle, so it is registered once here before it reaches the 32 flip-flops of a counter.
  logic [3:0] clear_held;

  always_ff @(posedge core_clock or posedge timing_reset)
    if (timing_reset) clear_held <= 4'd0;
    else clear_held <= clear;

  // every counter stops at 0xFFFFFFFF, and a clear in the cycle of an increment wins
  logic [32:0] lost_sum;
  assign lost_sum = {1'b0, lost_count} + 33'(lost_increment);

  // a copy starts in the cycle after its own accept, before the count has moved
  assign accept_number = (own_held && !(&own_count)) ? own_count + 32'd1 : own_count;

  always_ff @(posedge core_clock or posedge timing_reset)
    if (timing_reset) begin
      accept_count    <= '0;
      own_count       <= '0;
      lost_count      <= '0;
      unmatched_count <= '0;
    end else begin
      if (clear_held[0]) accept_count <= '0;
      else if (l1a_seen && !(&accept_count)) accept_count <= accept_count + 32'd1;
      if (clear_held[1]) own_count <= '0;
      else if (own_held && !(&own_count)) own_count <= accept_number;
      if (clear_held[2]) lost_count <= '0;
      else if (lost_sum[32]) lost_count <= '1;
      else lost_count <= lost_sum[31:0];
      if (clear_held[3]) unmatched_count <= '0;
      else if (l1a_unmatched && !(&unmatched_count)) unmatched_count <= unmatched_count + 32'd1;
    end

endmodule
