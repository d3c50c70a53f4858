module output_lane
  import board_pkg::*;
  import line_code_pkg::*;
#(
  // line bits from the edge on which the serializer takes a word to the start of its first bit
  parameter int SERIALIZER_LATENCY = 1,
  parameter int LOCK_WINDOWS = 8
) (
  input  logic        lane_clock,
  input  logic        output_reset,
  input  logic        gearbox_reset,

  input  logic [5:0]  phase_code,
  output logic [3:0]  read_address,
  input  logic [21:0] read_data,

  output logic [3:0]  word_link0,
  output logic [3:0]  word_link1,

  output logic        phase_locked,
  output logic        schedule_valid,
  output logic        feeding,
  output logic [1:0]  bit_phase,
  output logic [15:0] phase_error_count,
  output logic [15:0] schedule_jump_count
);

  // Positions are in line bits from T0, the edge clock bit boundary half a bit before t_ref.
  // Lane edges fall on whole bits and core edges half a bit after them (nominal), so in every
  // 20 bits the five lane edges sample the four core cycles at 0.5, 1.5, 2.5, 3.5 and 4.5 bits
  // into a cycle. The two samples 0.5 bit from a core edge find the core cycle that holds two
  // lane edges (the vernier); the sample 2.5 bits into a cycle is the safe slot.
  localparam int FRAME_BITS = FRAME_SYMBOLS * 10;
  localparam int LINE_START = FRAME_LINE_CYCLE * 5;
  localparam int WORD_LEAD = 4 + SERIALIZER_LATENCY;

  // a safe sample reading k = j (with its one-cycle delay) is seen on the edge at 5j + 16
  function automatic int reload_word_bit(input int k);
    return (5 * k + 16 + WORD_LEAD - LINE_START + 2 * FRAME_BITS) % FRAME_BITS;
  endfunction

  function automatic logic [1:0] gray_to_binary(input logic [1:0] value);
    return {value[1], value[1] ^ value[0]};
  endfunction

  // synchronizer
  (* async_reg = "true" *) logic [5:0] sample_first;
  (* async_reg = "true" *) logic [5:0] sample_second;
  logic [1:0] sample_third;

  always_ff @(posedge lane_clock) begin
    sample_first <= phase_code;
    sample_second <= sample_first;
    sample_third <= sample_second[1:0];
  end

  // The output reset asserts at any point of a lane cycle, while the gearbox runs on and reads
  // the schedule. The registers below therefore take it from one sample on the lane clock and
  // change only on an edge. It is released on an edge, so the sample releases them one edge
  // after the output reset itself.
  logic schedule_reset;

  always_ff @(posedge lane_clock or posedge gearbox_reset)
    if (gearbox_reset) schedule_reset <= 1'b1;
    else schedule_reset <= output_reset;

  // vernier
  logic [4:0] grid_position;
  logic [4:0] grid_next;
  logic [1:0] count_now, count_before;
  logic [4:0] repeat_grid;
  logic       repeat_seen, repeat_slot, safe_slot, edge_consistent;

  assign grid_next = (grid_position >= 5'd16) ? grid_position - 5'd16 : grid_position + 5'd4;
  assign count_now = gray_to_binary(sample_second[1:0]);
  assign count_before = gray_to_binary(sample_third[1:0]);
  assign repeat_seen = count_now == count_before;
  // the core cycle m that holds two lane edges puts the second one at 5m + 13 (mod 20)
  always_comb begin
    case (count_now)
      2'd0: repeat_grid = 5'd13;
      2'd1: repeat_grid = 5'd18;
      2'd2: repeat_grid = 5'd3;
      default: repeat_grid = 5'd8;
    endcase
  end

  assign repeat_slot = grid_next == 5'd3 || grid_next == 5'd8 || grid_next == 5'd13
                       || grid_next == 5'd18;
  assign safe_slot = grid_next == 5'd1 || grid_next == 5'd6 || grid_next == 5'd11
                     || grid_next == 5'd16;
  assign edge_consistent = repeat_slot ? repeat_seen && repeat_grid == grid_next : !repeat_seen;

  logic [3:0] good_windows;

  // the accepted grid is kept until the next output reset (core reset or loss of lock);
  // an inconsistent window is only counted, because re-measuring while running could move
  // the output by a bit when a vernier sample sits on a core edge
  always_ff @(posedge lane_clock or posedge gearbox_reset) begin
    if (gearbox_reset) begin
      grid_position <= '0;
      phase_locked <= 1'b0;
      good_windows <= '0;
      phase_error_count <= '0;
    end else if (schedule_reset) begin
      grid_position <= '0;
      phase_locked <= 1'b0;
      good_windows <= '0;
      phase_error_count <= '0;
    end else if (!phase_locked) begin
      grid_position <= (repeat_seen && !edge_consistent) ? repeat_grid : grid_next;
      if (!edge_consistent) begin
        good_windows <= '0;
      end else if (repeat_slot) begin
        good_windows <= good_windows + 4'd1;
        if (good_windows == 4'(LOCK_WINDOWS - 1)) phase_locked <= 1'b1;
      end
    end else begin
      grid_position <= grid_next;
      if (!edge_consistent && phase_error_count != 16'hFFFF)
        phase_error_count <= phase_error_count + 16'd1;
    end
  end

  // safe slot fields
  logic       sample_feeding, sample_window_zero;
  logic [1:0] sample_cycle;

  assign sample_feeding = sample_second[5];
  assign sample_window_zero = sample_second[4];
  assign sample_cycle = gray_to_binary(sample_second[3:2]);

  logic       held_safe, held_feeding, held_window_zero;
  logic [1:0] held_cycle;

  always_ff @(posedge lane_clock or posedge gearbox_reset) begin
    if (gearbox_reset) begin
      held_safe <= 1'b0;
      held_feeding <= 1'b0;
      held_window_zero <= 1'b0;
      held_cycle <= '0;
    end else if (schedule_reset) begin
      held_safe <= 1'b0;
      held_feeding <= 1'b0;
      held_window_zero <= 1'b0;
      held_cycle <= '0;
    end else begin
      held_safe <= phase_locked && safe_slot;
      held_feeding <= sample_feeding;
      held_window_zero <= sample_window_zero;
      held_cycle <= sample_cycle;
    end
  end

  // Frame grid in the word four bits after the one at (symbol, bits): whether its next symbol
  // boundary starts the first or the last symbol of a frame, the fill at which the gearbox
  // pushes a symbol onto that boundary, and the fill after a filler that ends on a boundary.
  // Written without adders because it sits between the schedule and the buffer address.
  function automatic logic [9:0] grid_flags(input logic [5:0] symbol, input logic [3:0] bits);
    logic       two_ahead;
    logic [3:0] offset;
    two_ahead = bits >= 4'd7;
    if (bits == 4'd6) offset = 4'd0;
    else if (two_ahead) offset = 4'(5'd16 - 5'(bits));
    else offset = 4'd6 - bits;
    return {two_ahead ? symbol == 6'(FRAME_SYMBOLS - 2) : symbol == 6'(FRAME_SYMBOLS - 1),
            two_ahead ? symbol == 6'(FRAME_SYMBOLS - 3) : symbol == 6'(FRAME_SYMBOLS - 2),
            offset + 4'd4, (offset >= 4'd4) ? offset : offset + 4'd10};
  endfunction

  // The safe sample is held for one edge before it is used, so the reload gives the word taken
  // one edge after the sample is seen and the word after that (constants of k).
  function automatic logic [29:0] reload_entry(input int k);
    int word_bit, following;
    word_bit = (reload_word_bit(k) + 4) % FRAME_BITS;
    following = (word_bit + 4) % FRAME_BITS;
    return {6'(word_bit / 10), 4'(word_bit % 10), 6'(following / 10), 4'(following % 10),
            grid_flags(6'(word_bit / 10), 4'(word_bit % 10))};
  endfunction

  localparam logic [29:0] RELOAD_0 = reload_entry(0);
  localparam logic [29:0] RELOAD_1 = reload_entry(1);
  localparam logic [29:0] RELOAD_2 = reload_entry(2);
  localparam logic [29:0] RELOAD_3 = reload_entry(3);

  logic [5:0] reload_symbol, reload_following_symbol;
  logic [3:0] reload_bit, reload_following_bit;
  logic [9:0] reload_flags;

  always_comb begin
    case (held_cycle)
      2'd0: {reload_symbol, reload_bit, reload_following_symbol, reload_following_bit,
             reload_flags} = RELOAD_0;
      2'd1: {reload_symbol, reload_bit, reload_following_symbol, reload_following_bit,
             reload_flags} = RELOAD_1;
      2'd2: {reload_symbol, reload_bit, reload_following_symbol, reload_following_bit,
             reload_flags} = RELOAD_2;
      default: {reload_symbol, reload_bit, reload_following_symbol, reload_following_bit,
                reload_flags} = RELOAD_3;
    endcase
  end

  // schedule: symbol and bit of the frame at the first bit of the word taken on the next edge
  logic [5:0] upcoming_symbol, following_symbol;
  logic [3:0] upcoming_bit, following_bit;

  always_comb begin
    if (upcoming_bit >= 4'd6) begin
      following_symbol = (upcoming_symbol == 6'(FRAME_SYMBOLS - 1)) ? 6'd0 : upcoming_symbol + 6'd1;
      following_bit = upcoming_bit - 4'd6;
    end else begin
      following_symbol = upcoming_symbol;
      following_bit = upcoming_bit + 4'd4;
    end
  end

  localparam logic [3:0] LAST_ENTRY = 4'((FRAME_SYMBOLS - 1) % 16);
  localparam logic [9:0] D21_5 = 10'h155;
  localparam logic [9:0] FILLER = 10'h2AA;

  logic       slot_first, slot_last;
  logic [3:0] grid_fill, filler_fill;

  // gearbox
  // The word that the serializer takes on the next edge is the low four bits of the stream
  // register with the last symbol read merged in at its position. The merge follows the
  // registers, so the buffer memory feeds only a register, and a symbol is still read on the
  // edge before its first bit is taken.
  typedef enum logic [1:0] {
    FILLING,
    NORMAL,
    COMPLETING
  } mode_t;

  mode_t       mode;
  logic [13:0] stream0, stream1;
  logic [9:0]  incoming0, incoming1;
  logic [3:0]  incoming_position;
  logic        incoming_fresh;
  logic [3:0]  fill;
  logic [3:0]  data_bits;
  logic [5:0]  push_symbol;
  logic        last_pushed;
  logic        rd_link0, rd_link1;
  logic        settled, steered;

  logic        switching, pushing, push_data, taking;
  logic        on_grid, idles_on_grid, rephasing, steering;
  logic [3:0]  remaining;
  logic [13:0] merged0, merged1;
  logic [9:0]  filler;

  // Once the schedule is known the idles follow the frame grid. An idle stream that is off the
  // grid is moved onto it with a filler of 1 to 13 bits, which is no symbol, and a receiver
  // realigns on the next comma. The idle in the slot of symbol 53 takes the line to the
  // disparity that the framer had after its own symbol 53. A frame start is taken only after
  // such an idle with a comma on the grid before it, so no symbol is ever cut.
  assign remaining = fill - 4'd4;
  assign pushing = fill < 4'd8;
  assign on_grid = fill == grid_fill;
  assign idles_on_grid = mode == FILLING && schedule_valid;
  assign rephasing = idles_on_grid && pushing && !on_grid;
  assign steering = idles_on_grid && pushing && on_grid && slot_last;
  assign switching = idles_on_grid && pushing && on_grid && slot_first && steered && feeding;
  assign push_data = mode == NORMAL || (mode == COMPLETING && !last_pushed);
  assign taking = pushing;

  assign filler = FILLER & ~(10'h3FF << (filler_fill - remaining));

  assign merged0 = stream0 | 14'({4'b0, incoming0} << incoming_position);
  assign merged1 = stream1 | 14'({4'b0, incoming1} << incoming_position);
  assign word_link0 = merged0[3:0];
  assign word_link1 = merged1[3:0];

  logic [3:0] data_left;
  assign data_left = (data_bits > 4'd4) ? data_bits - 4'd4 : 4'd0;

  // running disparity of the line
  // It follows the receiver's rules, which also cover a code in the wrong column (the
  // completed frame after a schedule jump). The code is classified on the edge after it is
  // taken and resolved on the next; symbols are at least two edges apart, so an idle symbol
  // always sees the disparity of every symbol before it.
  function automatic logic [6:0] columns_of(input logic [9:0] code);
    return 7'(decode_classify(code));
  endfunction

  function automatic logic disparity_after(input logic [6:0] columns, input logic rd);
    return 1'(resolve_disparity(columns, rd));
  endfunction

  logic [6:0] columns0, columns1;
  logic       columns_fresh;
  logic       rd_now0, rd_now1;

  assign rd_now0 = columns_fresh ? disparity_after(columns0, rd_link0) : rd_link0;
  assign rd_now1 = columns_fresh ? disparity_after(columns1, rd_link1) : rd_link1;

  function automatic logic [9:0] idle_code(input logic steer, input logic target, input logic rd);
    if (steer && target == rd) return D21_5;
    return rd ? K28_5_POSITIVE : K28_5_NEGATIVE;
  endfunction

  // The gearbox runs through a core reset and sends commas, so it only follows the serializer
  // reset of the divider start.
  always_ff @(posedge lane_clock or posedge gearbox_reset) begin
    if (gearbox_reset) begin
      stream0 <= '0;
      stream1 <= '0;
      incoming0 <= '0;
      incoming1 <= '0;
      incoming_position <= '0;
      incoming_fresh <= 1'b0;
      fill <= 4'd4;
      data_bits <= '0;
      columns0 <= '0;
      columns1 <= '0;
      columns_fresh <= 1'b0;
      rd_link0 <= 1'b0;
      rd_link1 <= 1'b0;
      settled <= 1'b0;
      steered <= 1'b0;
    end else begin
      columns0 <= columns_of(incoming0);
      columns1 <= columns_of(incoming1);
      columns_fresh <= incoming_fresh;
      rd_link0 <= rd_now0;
      rd_link1 <= rd_now1;
      incoming_fresh <= taking && !rephasing;
      stream0 <= merged0 >> 4;
      stream1 <= merged1 >> 4;

      if (taking) begin
        steered <= steering && settled;
        if (rephasing) settled <= 1'b0;
        else if (idles_on_grid) settled <= 1'b1;
        incoming_position <= remaining;
        if (rephasing) begin
          incoming0 <= filler;
          incoming1 <= filler;
          fill <= filler_fill;
          data_bits <= data_left;
        end else begin
          incoming0 <= (switching || push_data) ? read_data[9:0]
                     : idle_code(steering, read_data[20], rd_now0);
          incoming1 <= (switching || push_data) ? read_data[19:10]
                     : idle_code(steering, read_data[21], rd_now1);
          fill <= remaining + 4'd10;
          data_bits <= (switching || push_data) ? remaining + 4'd10 : data_left;
        end
      end else begin
        incoming0 <= '0;
        incoming1 <= '0;
        fill <= remaining;
        data_bits <= data_left;
      end
    end
  end

  // frame sequence and schedule reload
  // The next state is formed first, so the buffer address can be a register as well.
  mode_t      mode_next;
  logic [5:0] push_symbol_next;
  logic       last_pushed_next;
  logic       reloading, jumping;
  logic [5:0] next_symbol;
  logic [3:0] next_bit;
  logic       next_first, next_last;
  logic [3:0] next_grid_fill, next_filler_fill;

  assign reloading = phase_locked && held_safe && held_window_zero;
  assign jumping = reloading && schedule_valid
                   && {reload_symbol, reload_bit} != {upcoming_symbol, upcoming_bit};
  assign {next_symbol, next_bit} = reloading ? {reload_following_symbol, reload_following_bit}
                                             : {following_symbol, following_bit};
  assign {next_first, next_last, next_grid_fill, next_filler_fill}
    = reloading ? reload_flags : grid_flags(upcoming_symbol, upcoming_bit);

  always_comb begin
    mode_next = mode;
    push_symbol_next = push_symbol;
    last_pushed_next = last_pushed;

    if (switching) begin
      push_symbol_next = 6'd1;
      last_pushed_next = 1'b0;
      mode_next = NORMAL;
    end else if (pushing && push_data) begin
      push_symbol_next = (push_symbol == 6'(FRAME_SYMBOLS - 1)) ? 6'd0 : push_symbol + 6'd1;
      last_pushed_next = push_symbol == 6'(FRAME_SYMBOLS - 1);
    end

    // A frame being sent when the feed stops or the schedule jumps is completed, and ends when
    // its last symbol has left the buffer. A frame whose last symbol was pushed on this edge
    // is complete already.
    if (mode == NORMAL && (!feeding || jumping)) mode_next = COMPLETING;
    if (mode == COMPLETING && last_pushed && data_left == 4'd0 && !(pushing && push_data))
      mode_next = FILLING;
    if (!phase_locked) mode_next = FILLING;
  end

  always_ff @(posedge lane_clock or posedge gearbox_reset) begin
    if (gearbox_reset) begin
      mode <= FILLING;
      push_symbol <= '0;
      last_pushed <= 1'b0;
      read_address <= '0;
      upcoming_symbol <= '0;
      upcoming_bit <= '0;
      slot_first <= 1'b0;
      slot_last <= 1'b0;
      grid_fill <= '0;
      filler_fill <= '0;
      schedule_valid <= 1'b0;
      feeding <= 1'b0;
      bit_phase <= '0;
      schedule_jump_count <= '0;
    end else if (schedule_reset) begin
      mode <= FILLING;
      push_symbol <= '0;
      last_pushed <= 1'b0;
      read_address <= '0;
      upcoming_symbol <= '0;
      upcoming_bit <= '0;
      slot_first <= 1'b0;
      slot_last <= 1'b0;
      grid_fill <= '0;
      filler_fill <= '0;
      schedule_valid <= 1'b0;
      feeding <= 1'b0;
      bit_phase <= '0;
      schedule_jump_count <= '0;
    end else begin
      mode <= mode_next;
      push_symbol <= push_symbol_next;
      last_pushed <= last_pushed_next;
      // between frames only symbol 53, for its disparity, and the first symbol are read
      if (mode_next != FILLING) read_address <= push_symbol_next[3:0];
      else read_address <= next_last ? LAST_ENTRY : 4'd0;

      {upcoming_symbol, upcoming_bit} <= {next_symbol, next_bit};
      {slot_first, slot_last, grid_fill, filler_fill}
        <= {next_first, next_last, next_grid_fill, next_filler_fill};

      if (!phase_locked) begin
        schedule_valid <= 1'b0;
      end else if (held_safe) begin
        feeding <= held_feeding;
        if (held_window_zero) begin
          bit_phase <= held_cycle;
          schedule_valid <= 1'b1;
          if (jumping && schedule_jump_count != 16'hFFFF)
            schedule_jump_count <= schedule_jump_count + 16'd1;
        end
      end
    end
  end

endmodule
