module accept_counters_check (
  input logic core_clock,
  input logic timing_reset,
  input logic l1a_seen, l1a_unmatched, l1a_own, lookup_lost,
  input logic copy_start, copy_busy, commit_held, copy_discard,
  input logic [3:0] clear
);
  logic [31:0] accept_count, own_count, lost_count, unmatched_count, accept_number;

  accept_counters counters (.*);

  logic [31:0] accept_before, own_before, lost_before, unmatched_before;
  logic [3:0]  clear_before, clear_earlier;
  logic        started = 1'b0, running = 1'b0;

  always_ff @(posedge core_clock) begin
    accept_before <= accept_count;
    own_before <= own_count;
    lost_before <= lost_count;
    unmatched_before <= unmatched_count;
    clear_earlier <= clear;
    clear_before <= clear_earlier;
    started <= !timing_reset;
    running <= started && !timing_reset;
  end

  // a counter moves only up, by at most 3, or to 0 two cycles after a clear
  always_comb
    if (running && !timing_reset) begin
      if (!clear_before[0]) assert (33'(accept_count) - 33'(accept_before) <= 33'd1);
      if (!clear_before[1]) assert (33'(own_count) - 33'(own_before) <= 33'd1);
      if (!clear_before[2]) assert (33'(lost_count) - 33'(lost_before) <= 33'd3);
      if (!clear_before[3]) assert (33'(unmatched_count) - 33'(unmatched_before) <= 33'd1);
    end
endmodule
