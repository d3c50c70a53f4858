module output_core
  import board_pkg::*;
(
  input  logic        core_clock,
  input  logic        core_reset,

  input  logic [6:0]  event_cycle,
  input  logic        timing_valid,
  input  logic        frame_strobe,
  input  logic [5:0]  frame_symbol_index,
  input  logic [19:0] frame_code,

  output logic [1:0]  frame_disparity,
  output logic [5:0]  phase_code,
  output logic        feeding,
  output logic [15:0] schedule_error_count
);

  // symbol s of a frame is on the port at k = FRAME_PORT_CYCLE + 2s, which is every even k
  localparam int FIRST_STROBE = FRAME_PORT_CYCLE % EVENT_CYCLES;

  function automatic logic [1:0] gray(input logic [1:0] value);
    return value ^ (value >> 1);
  endfunction

  // schedule check
  logic [6:0] strobe_offset;
  logic       strobe_expected;
  logic       strobe_good;

  assign strobe_offset = (event_cycle >= 7'(FIRST_STROBE)) ? event_cycle - 7'(FIRST_STROBE)
                                                          : event_cycle + 7'(EVENT_CYCLES - FIRST_STROBE);
  assign strobe_expected = !strobe_offset[0];
  assign strobe_good = strobe_expected ? frame_strobe && frame_symbol_index == strobe_offset[6:1]
                                       : !frame_strobe;

  // A crossing reset that moves the schedule stops the feed at once, so that the lane side
  // completes the frame it is sending and waits for a whole frame of strobes on the new
  // schedule. The strobes in the cycle of the move and the one after it were decided on the
  // old schedule and are not counted as errors.
  logic [6:0] cycle_before;
  logic       moved, moved_before;

  assign moved = event_cycle != ((cycle_before == 7'(EVENT_CYCLES - 1)) ? 7'd0 : cycle_before + 7'd1);

  logic [6:0] good_run;

  always_ff @(posedge core_clock or posedge core_reset) begin
    if (core_reset) begin
      cycle_before <= 7'(EVENT_CYCLES - 1);
      moved_before <= 1'b0;
      good_run <= '0;
      feeding <= 1'b0;
      schedule_error_count <= '0;
    end else begin
      cycle_before <= event_cycle;
      moved_before <= moved;
      if (moved || moved_before) begin
        good_run <= '0;
        feeding <= 1'b0;
      end else if (!strobe_good) begin
        good_run <= '0;
        feeding <= 1'b0;
        if (timing_valid && schedule_error_count != 16'hFFFF)
          schedule_error_count <= schedule_error_count + 16'd1;
      end else if (good_run == 7'(EVENT_CYCLES - 1)) begin
        feeding <= 1'b1;
      end else begin
        good_run <= good_run + 7'd1;
      end
    end
  end

  // framer disparity
  // The framer carries its running disparity from frame to frame. Its value after each symbol
  // goes into the buffer with the symbol, so that the lane side can end the idles before a
  // frame on the disparity that the frame's first symbol assumes.
  logic [1:0] disparity;

  // the framer sends valid codes only, so the balance of a code gives the disparity after it
  function automatic logic disparity_after(input logic [9:0] code, input logic rd);
    logic [3:0] ones;
    ones = 4'(code[0]) + 4'(code[1]) + 4'(code[2]) + 4'(code[3]) + 4'(code[4])
         + 4'(code[5]) + 4'(code[6]) + 4'(code[7]) + 4'(code[8]) + 4'(code[9]);
    if (ones > 4'd5) return 1'b1;
    if (ones < 4'd5) return 1'b0;
    return rd;
  endfunction

  assign frame_disparity = {disparity_after(frame_code[19:10], disparity[1]),
                            disparity_after(frame_code[9:0], disparity[0])};

  always_ff @(posedge core_clock or posedge core_reset) begin
    if (core_reset) disparity <= '0;
    else if (frame_strobe) disparity <= frame_disparity;
  end

  // phase code for the lane side: {feeding, k < 4, gray(k mod 4), gray(free count mod 4)}
  // Only the free count is sampled on every lane edge; one bit of it changes per core cycle.
  // The other fields are read on the lane edge that lies in the middle of a core cycle. The
  // code has no reset, so a core reset reaches it on a core edge and never at that lane edge.
  logic [1:0] free_count;

  always_ff @(posedge core_clock or posedge core_reset)
    if (core_reset) free_count <= 2'd0;
    else free_count <= free_count + 2'd1;

  always_ff @(posedge core_clock)
    phase_code <= {feeding, event_cycle < 7'd4, gray(event_cycle[1:0]), gray(free_count)};

endmodule
