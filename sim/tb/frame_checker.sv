`timescale 1ps/1ps
// testbench arithmetic mixes int and longint freely, and its waits are computed
/* verilator lint_off WIDTHEXPAND */
/* verilator lint_off WIDTHTRUNC */
/* verilator lint_off ZERODLY */

module frame_checker
  import tb_line_pkg::*;
#(
  parameter int LINK = 0,
  parameter int MAX_EVENTS = 1 << 14
) (
  input  logic   line,
  input  longint origin,
  input  logic   armed,
  input  longint event0_bit,
  input  int     exclude_first,
  input  int     exclude_last,
  input  longint free_first_bit,
  input  longint free_last_bit,
  input  logic   finish,
  output int     passed,
  output int     failed,
  output int     excluded,
  output int     latency_low,
  output int     latency_high,
  output logic   report_done
);

  localparam int LATENCY_FIRST = 900;
  localparam int EDGE_TOLERANCE = 200;
  localparam int DETAIL_LIMIT = 6;

  // expected frames and check modes
  localparam int MODE_NONE = 0;
  localparam int MODE_FULL = 1;
  localparam int MODE_TOLERANT = 2;
  localparam int MODE_LOG = 3;

  logic [8:0] expected [MAX_EVENTS * 2 * FRAME_SYMBOLS];
  logic [2:0] mode [MAX_EVENTS];
  int         log_handle = 0;
  string      log_prefix;
  bit         seen [MAX_EVENTS];
  int         event_count;
  string      expected_file, mode_file;

  // decode columns, entry {valid, k, byte, rd_out}
  logic [10:0] column [2][1024];
  logic        column_valid [2][1024];

  initial begin
    logic [10:0] coded;
    int limit;
    for (int rd = 0; rd < 2; rd++)
      for (int code = 0; code < 1024; code++) column_valid[rd][code] = 1'b0;
    for (int rd = 0; rd < 2; rd++)
      for (int value = 0; value < 512; value++) begin
        if (value >= 256 && !is_control(value - 256)) continue;
        coded = encode(value & 255, value >= 256, rd[0]);
        if (column_valid[rd][coded[9:0]]) $fatal(1, "checker: code %03h twice in column %0d", coded[9:0], rd);
        column_valid[rd][coded[9:0]] = 1'b1;
        column[rd][coded[9:0]] = {value >= 256, 8'(value), coded[10]};
      end

    if (!$value$plusargs("events=%d", event_count)) $fatal(1, "checker: +events missing");
    if (!$value$plusargs("checker_expected=%s", expected_file))
      if (!$value$plusargs("expected=%s", expected_file)) $fatal(1, "checker: +expected missing");
    if (!$value$plusargs("modes=%s", mode_file)) $fatal(1, "checker: +modes missing");
    if (event_count < 1 || event_count > MAX_EVENTS) $fatal(1, "checker: %0d events, limit %0d", event_count, MAX_EVENTS);
    for (int e = 0; e < MAX_EVENTS; e++) begin
      mode[e] = 3'd7;
      seen[e] = 1'b0;
    end
    expected[event_count * 2 * FRAME_SYMBOLS - 1] = 9'h1FF;
    $readmemh(expected_file, expected, 0, event_count * 2 * FRAME_SYMBOLS - 1);
    $readmemh(mode_file, mode, 0, event_count - 1);
    if (expected[event_count * 2 * FRAME_SYMBOLS - 1] === 9'h1FF)
      $fatal(1, "checker: %s holds fewer than %0d events", expected_file, event_count);
    for (int e = 0; e < event_count; e++)
      if (mode[e] > 3'd3) $fatal(1, "checker: no check mode for event %0d", e);
    if ($value$plusargs("frame_log=%s", log_prefix)) begin
      log_handle = $fopen($sformatf("%s_%0d.txt", log_prefix, LINK), "w");
      if (log_handle == 0) $fatal(1, "checker: cannot write %s_%0d.txt", log_prefix, LINK);
    end
    if ($value$plusargs("event_limit=%d", limit) && limit < event_count) event_count = limit;
  end

  // edge phase against the bunch grid
  int     bad_edges = 0;
  int     worst_deviation = 0;
  longint worst_edge_time = 0;

  always @(line) begin
    longint thirds, remainder, deviation;
    thirds = (now() - origin) * 3;
    remainder = thirds % UI_THIRDS;
    deviation = (remainder < UI_THIRDS / 2) ? remainder : remainder - UI_THIRDS;
    deviation = deviation / 3;
    if (deviation < 0) deviation = -deviation;
    if (armed && now() > origin && deviation > EDGE_TOLERANCE) begin
      bad_edges++;
      if (deviation > worst_deviation) begin
        worst_deviation = int'(deviation);
        worst_edge_time = now();
      end
    end
  end

  // sampler and frame decoder
  logic [9:0] window;
  bit         locked;
  int         bit_in_symbol, symbol;
  longint     frame_start;
  bit         rd;
  logic [7:0] data [FRAME_SYMBOLS];
  bit         control [FRAME_SYMBOLS];
  bit         code_error [FRAME_SYMBOLS];
  int         frame_passed, frame_failed, missing;
  int         details;
  int         edges_at_last_frame;
  int         unknown_bits, unknown_at_last_frame;

  assign passed = frame_passed;
  assign failed = frame_failed + missing;

  task automatic report(input string message);
    frame_failed++;
    if (details < DETAIL_LIMIT) $display("output %0d: %s", LINK, message);
    else if (details == DETAIL_LIMIT) $display("output %0d: further failures not shown", LINK);
    details++;
  endtask

  function automatic string symbol_text(input bit k, input logic [7:0] value);
    return $sformatf("%s%02h", k ? "K" : "D", value);
  endfunction

  task automatic decode_symbol(input logic [9:0] code, input int index);
    if (column_valid[rd][code]) begin
      control[index] = column[rd][code][9];
      data[index] = column[rd][code][8:1];
      code_error[index] = 1'b0;
      rd = column[rd][code][0];
    end else begin
      control[index] = 1'b0;
      data[index] = 8'h00;
      code_error[index] = 1'b1;
      if (column_valid[!rd][code]) rd = column[!rd][code][0];
      else if (ones(code) != 5) rd = ones(code) > 5;
    end
  endtask

  // payload fields by position, for the report of a mismatching frame
  function automatic int field_width(input int position);
    if (position < 288) return position % 36 == 0 ? 14 : position % 36 == 14 ? 5 : position % 36 == 19 ? 6 : 11;
    if (LINK == 0) return position < 368 ? 20 : 16;
    return position < 364 ? 19 : position < 380 ? 16 : 4;
  endfunction

  function automatic string field_name(input int position);
    int slot;
    slot = position / 36 + 8 * LINK;
    if (position < 288)
      case (position % 36)
        0:  return $sformatf("jet %0d ET", slot);
        14: return $sformatf("jet %0d eta", slot);
        19: return $sformatf("jet %0d phi", slot);
        default: return $sformatf("jet %0d pileup", slot);
      endcase
    if (LINK == 0)
      case (position)
        288: return "Ex";
        308: return "Ey";
        328: return "Hx";
        348: return "Hy";
        default: return "spare";
      endcase
    case (position)
      288: return "SumET";
      307: return "MET";
      326: return "HT";
      345: return "MHT";
      364: return "status";
      default: return "spare";
    endcase
  endfunction

  function automatic string field_differences(input int base, input bit tolerant);
    logic [383:0] got, want;
    string text, name, separator;
    int position, width, count;
    for (int k = 0; k < 48; k++) begin
      got[8 * k +: 8] = data[6 + k];
      want[8 * k +: 8] = expected[base + 6 + k][7:0];
    end
    text = "";
    count = 0;
    position = 0;
    while (position < 384) begin
      name = field_name(position);
      width = field_width(position);
      if (((got ^ want) >> position) & ((384'(1) << width) - 1) && !(tolerant && name == "status")) begin
        separator = count == 0 ? "" : "; ";
        if (count < 4)
          text = {text, $sformatf("%s%s %0h, expected %0h", separator, name,
                                  (got >> position) & ((384'(1) << width) - 1),
                                  (want >> position) & ((384'(1) << width) - 1))};
        count++;
      end
      position += width;
    end
    if (count > 4) text = {text, $sformatf("; %0d fields differ", count)};
    return text;
  endfunction

  task automatic check_frame(input int event_index, input bit tolerant);
    logic [8:0] want;
    logic [7:0] mask;
    logic [15:0] crc;
    int base, count_got, count_want;
    string mismatch;
    mismatch = "";
    base = (event_index * 2 + LINK) * FRAME_SYMBOLS;

    for (int s = 0; s < FRAME_SYMBOLS && mismatch == ""; s++) begin
      want = expected[base + s];
      mask = 8'hFF;
      if (tolerant && LINK == 1) begin
        if (s == 4 || s == 5) mask = 8'h00;
        if (s == 51) mask = 8'h0F;
        if (s == 52) mask = 8'hF8;
      end
      if (code_error[s])
        mismatch = $sformatf("symbol %0d is a code or disparity error, expected %s", s,
                             symbol_text(want[8], want[7:0]));
      else if (control[s] != want[8] || (data[s] & mask) != (want[7:0] & mask))
        mismatch = $sformatf("symbol %0d is %s, expected %s", s, symbol_text(control[s], data[s]),
                             symbol_text(want[8], want[7:0]));
    end

    // status-tolerant events: the bad-link count may exceed the model's, and the crc must hold
    if (mismatch == "" && tolerant && LINK == 1) begin
      count_got = int'({data[52][2:0], data[51][7:5]});
      count_want = int'({expected[base + 52][2:0], expected[base + 51][7:5]});
      crc = 16'hFFFF;
      for (int s = 1; s < 4; s++) crc = crc16(crc, data[s]);
      for (int s = 6; s < FRAME_SYMBOLS; s++) crc = crc16(crc, data[s]);
      if (count_got < count_want || count_got > 32)
        mismatch = $sformatf("bad-link count %0d, expected at least %0d", count_got, count_want);
      else if (data[51][4] != (count_got != 0))
        mismatch = $sformatf("input error bit %0d with bad-link count %0d", data[51][4], count_got);
      else if (crc != {data[5], data[4]})
        mismatch = $sformatf("crc %04h, computed %04h", {data[5], data[4]}, crc);
    end

    if (mismatch == "") frame_passed++;
    else if (field_differences(base, tolerant) != "")
      report($sformatf("event %0d: %s (%s)", event_index, mismatch, field_differences(base, tolerant)));
    else report($sformatf("event %0d: %s", event_index, mismatch));
  endtask

  // frames compared outside the testbench, one line each: event, then the 54 symbols as {k, byte}
  // with xxx for a code or disparity error
  task automatic log_frame(input int event_index);
    frame_passed++;
    if (log_handle == 0) $fatal(1, "checker: event %0d is logged, but +frame_log is missing", event_index);
    $fwrite(log_handle, "%0d", event_index);
    for (int s = 0; s < FRAME_SYMBOLS; s++)
      if (code_error[s]) $fwrite(log_handle, " xxx");
      else $fwrite(log_handle, " %0d%02h", control[s], data[s]);
    $fwrite(log_handle, "\n");
  endtask

  function automatic longint event_of(input longint start);
    longint offset;
    offset = start - event0_bit - LATENCY_FIRST + FRAME_BITS / 2;
    return offset >= 0 ? offset / FRAME_BITS : -((-offset + FRAME_BITS - 1) / FRAME_BITS);
  endfunction

  function automatic bit free(input longint start);
    return start >= free_first_bit && start < free_last_bit;
  endfunction

  task automatic frame_done();
    longint event_index, latency;
    bit new_edges, new_unknowns;
    new_edges = bad_edges != edges_at_last_frame;
    new_unknowns = unknown_bits != unknown_at_last_frame;
    edges_at_last_frame = bad_edges;
    unknown_at_last_frame = unknown_bits;

    event_index = event_of(frame_start);
    latency = frame_start - event0_bit - event_index * FRAME_BITS;
    if (!armed || free(frame_start) || event_index < 0 || event_index >= event_count) return;
    if (mode[event_index] == MODE_NONE) return;
    if (seen[event_index]) begin
      report($sformatf("event %0d: second frame at t_ref + %0d line bits", event_index, latency));
      return;
    end
    seen[event_index] = 1'b1;

    if (latency < latency_low) latency_low = int'(latency);
    if (latency > latency_high) latency_high = int'(latency);

    if (latency != LATENCY_FIRST)
      report($sformatf("event %0d: frame starts at t_ref + %0d line bits, expected %0d (last bit ends at %0d, expected %0d)",
                       event_index, latency, LATENCY_FIRST, latency + FRAME_BITS, LATENCY_FIRST + FRAME_BITS));
    else if (new_edges)
      report($sformatf("event %0d: a line edge %0d ps off the bit grid at %0t", event_index,
                       worst_deviation, worst_edge_time));
    else if (new_unknowns)
      report($sformatf("event %0d: unknown level on the line", event_index));
    else if (event_index >= exclude_first && event_index <= exclude_last)
      excluded++;
    else if (mode[event_index] == MODE_LOG)
      log_frame(int'(event_index));
    else
      check_frame(int'(event_index), mode[event_index] == MODE_TOLERANT);
  endtask

  initial begin
    longint n, sample_time;
    logic [9:0] code;
    frame_passed = 0;
    frame_failed = 0;
    excluded = 0;
    details = 0;
    latency_low = 1 << 30;
    latency_high = -(1 << 30);
    edges_at_last_frame = 0;
    unknown_bits = 0;
    unknown_at_last_frame = 0;
    locked = 1'b0;
    window = '0;

    wait (origin > 0);
    n = 0;
    forever begin
      sample_time = origin + bit_offset(n) + 832;
      wait_until(sample_time);
      if (line !== 1'b0 && line !== 1'b1 && armed) unknown_bits++;
      window = {line === 1'b1, window[9:1]};

      // Every comma starts a frame, on the grid or off it, as a receiver realigns on it. Idles
      // therefore never make up a frame, and a grid taken from the undefined frame of a
      // schedule move does not hide the first frame on the new grid.
      if (window == COMMA_NEGATIVE || window == COMMA_POSITIVE) begin
        locked = 1'b1;
        frame_start = n - 9;
        rd = window == COMMA_POSITIVE;
        decode_symbol(window, 0);
        symbol = 1;
        bit_in_symbol = 0;
      end else if (locked) begin
        bit_in_symbol++;
        if (bit_in_symbol == 10) begin
          bit_in_symbol = 0;
          code = window;
          if (symbol == 0) begin
            frame_start = n - 9;
            locked = 1'b0;
            if (armed && !free(frame_start) && event_of(frame_start) >= 0
                && event_of(frame_start) < event_count)
              report($sformatf("no comma at t_ref(0) + %0d line bits, alignment lost",
                               frame_start - event0_bit));
          end
          if (locked) begin
            decode_symbol(code, symbol);
            symbol++;
            if (symbol == FRAME_SYMBOLS) begin
              frame_done();
              symbol = 0;
            end
          end
        end
      end
      n++;
    end
  end

  // frames that never arrived
  initial begin
    missing = 0;
    report_done = 1'b0;
    wait (finish);
    for (int e = 0; e < event_count; e++)
      if (mode[e] != MODE_NONE && !seen[e] && !free(event0_bit + longint'(e) * FRAME_BITS + LATENCY_FIRST)) begin
        missing++;
        if (missing <= DETAIL_LIMIT) $display("output %0d: event %0d: no frame at t_ref + %0d line bits", LINK, e, LATENCY_FIRST);
      end
    // the count reaches the testbench through a continuous assignment, which is left a
    // picosecond to settle; read in the same time step it could still miss these frames
    #1 report_done = 1'b1;
  end

endmodule

/* verilator lint_on WIDTHEXPAND */
/* verilator lint_on WIDTHTRUNC */
/* verilator lint_on ZERODLY */
