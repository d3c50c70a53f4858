module drop_count_check (
  input logic         core_clock,
  input logic         core_reset,
  input logic         timing_reset,
  input logic         l1a_own,
  input logic [11:0]  l1a_crossing,
  input logic         readout_enable,
  input logic [31:0]  accept_number,
  input logic [5:0]   slot,
  input logic [5:0]   geographic_address,
  input logic         eth_ready,
  input logic [3:0]   read_pointer,
  input logic [15:0]  lookup_match,
  input logic         check_final,
  input logic [127:0] ring_data
);
  localparam int RECORD_WORDS = 8;
  localparam int PART_WORD = 4;

  // power-on reset in the first cycle only, the core reset with it and free afterwards
  logic first = 1'b1;
  always_ff @(posedge core_clock) first <= 1'b0;
  always_comb if (first) assume (core_reset);

  // an own accept at most once a crossing
  logic [1:0] since_accept = 2'd3;
  always_ff @(posedge core_clock)
    if (l1a_own) since_accept <= 2'd0;
    else if (since_accept != 2'd3) since_accept <= since_accept + 2'd1;
  always_comb if (l1a_own) assume (since_accept >= 2'd2);

  logic [11:0]  lookup_crossing, check_crossing;
  logic [3:0]   check_slot, ring_slot, write_pointer_gray, occupancy;
  logic [6:0]   ring_word;
  logic         record_write, copy_start, copy_busy, copy_discard, commit_held, lookup_lost;
  logic         record_dropped;
  logic [9:0]   record_address;
  logic [127:0] record_data;

  accept_copy #(.RECORD_WORDS(RECORD_WORDS), .PART_WORD(PART_WORD)) copy (
    .core_power_on_reset(first),
    .*
  );

  // drops as the copy reports them, and the counts of the committed records
  logic [16:0] decided = '0, reported = '0;
  always_ff @(posedge core_clock) decided <= decided + 17'(record_dropped);

  // count in each record's part 0 header, and the same count in its part 1 header
  logic [15:0] written [8];
  logic [15:0] count;
  assign count = {record_data[87:80], record_data[95:88]};

  always_ff @(posedge core_clock)
    if (record_write && record_address[6:0] == 7'd0) written[record_address[9:7]] <= count;

  always_comb
    if (record_write && record_address[6:0] == 7'(PART_WORD)) assert (count == written[record_address[9:7]]);

  // drops decided before each copy started, oldest first; a core reset ends every copy
  logic [16:0] mark [2];
  logic [1:0]  marks;
  logic [16:0] committing;

  always_ff @(posedge core_clock)
    if (core_reset) marks <= 2'd0;
    else begin
      if (commit_held || copy_discard) mark[0] <= mark[1];
      if (copy_start) mark[marks - 2'(commit_held || copy_discard)] <= decided;
      marks <= marks + 2'(copy_start) - 2'(commit_held || copy_discard);
    end

  always_ff @(posedge core_clock)
    if (commit_held) committing <= mark[0];

  // A committed record moves the Gray pointer. It must carry exactly the drops decided before its
  // copy started that no earlier record carries, and the waiting count must hold every other drop.
  logic [3:0]  gray_before, pointer_before;
  logic [16:0] reported_now;
  logic        moved;

  always_ff @(posedge core_clock) gray_before <= write_pointer_gray;

  gray_to_binary decode (.gray(gray_before), .binary(pointer_before));

  assign moved = !first && write_pointer_gray != gray_before;
  assign reported_now = reported + (moved ? 17'(written[pointer_before[2:0]]) : 17'd0);

  always_ff @(posedge core_clock) reported <= reported_now;

  always_comb begin
    if (moved) assert (reported_now == committing);
    if (!first) assert (decided == reported_now + 17'(copy.drops_pending));
  end
endmodule
