`timescale 1ps/1ps
// testbench arithmetic mixes int and longint freely, and its waits are computed
/* verilator lint_off WIDTHEXPAND */
/* verilator lint_off WIDTHTRUNC */

module rgmii_phy
  import tb_line_pkg::now, tb_line_pkg::wait_until;
(
  input  logic       start,
  input  logic       listening,
  input  longint     origin,
  input  logic       gate,
  input  logic       eth_clock,
  input  logic       bus_request,
  input  logic [4:0] domain_reset,

  output logic       rx_clock,
  output logic [3:0] rx_data,
  output logic       rx_control,

  input  logic       tx_clock,
  input  logic [3:0] tx_data,
  input  logic       tx_control,

  output bit         active,
  output bit         done,
  output int         captured,

  // a frame flagged to force a reset hands its domain and step to the testbench
  output int         force_count,
  output int         force_domain,
  output int         force_step,
  output bit         force_release
);
  localparam int MAX_BYTES = 2048;
  localparam longint NOMINAL_RELEASE = 1_100_000;
  localparam longint NOMINAL_LATENCY = 600_000;

  // flag bits of the frame list
  localparam int FLAG_MEASURE = 1;
  localparam int FLAG_TRIGGER = 2;
  localparam int FLAG_GATE = 4;
  localparam int FLAG_FORCE = 8;
  localparam int FLAG_AT = 131072;

  string  frames_file, capture_file;
  int     ppm, settle_ns, capture_handle;
  longint phase;
  longint clock_delay = 2000;
  localparam longint TRANSMIT_DELAY = 2000;

  initial begin
    if (!$value$plusargs("phy_ppm=%d", ppm)) ppm = -100;
    if (!$value$plusargs("phy_phase=%d", phase)) phase = 1511;
    if (!$value$plusargs("phy_settle=%d", settle_ns)) settle_ns = 20000;
    if ($value$plusargs("phy_clock_delay=%d", clock_delay) && (clock_delay < 0 || clock_delay > 3900))
      $fatal(1, "phy_clock_delay %0d out of range", clock_delay);
    captured = 0;
    force_count = 0;
    force_domain = 0;
    force_step = 0;
    force_release = 1'b0;
    active = $value$plusargs("phy_frames=%s", frames_file);
    if (ppm < -1000 || ppm > 1000) $fatal(1, "phy_ppm %0d out of range", ppm);
    if (active) begin
      if (!$value$plusargs("phy_capture=%s", capture_file)) $fatal(1, "+phy_capture missing");
      capture_handle = $fopen(capture_file, "w");
      if (capture_handle == 0) $fatal(1, "cannot write %s", capture_file);
      $fdisplay(capture_handle, "ppm %0d", ppm);
    end
  end

  // slot k is half a receive clock period; data change at its start and the clock edge follows
  // 2 ns later, so the clock arrives centred in the data as the board expects
  function automatic longint slot_time(input longint k);
    longint scale;
    scale = 1_000_000 + ppm;
    return phase + (k * 64'sd4_000_000_000 + scale / 2) / scale;
  endfunction

  function automatic longint byte_time();
    return (64'sd8_000_000_000 + (1_000_000 + ppm) / 2) / (1_000_000 + ppm);
  endfunction

  // transmit capture state
  logic [3:0] low_nibble;
  logic       enable_sample = 1'b0;
  bit         capturing = 1'b0;
  bit         capture_error;
  longint     capture_start;
  longint     capture_end = 0;
  string      capture_hex;

  // frame being sent
  logic [7:0] frame_data [MAX_BYTES];
  int     frame_length, error_position, gap_bytes, position;
  bit     pending = 1'b0;
  bit     sending = 1'b0;
  longint pending_start, frame_start, frame_end;
  longint end_slot = -1_000_000;
  int     frames_sent = 0;
  logic [7:0] current_byte = 8'h00;
  bit     current_valid = 1'b0;
  bit     current_error = 1'b0;

  initial begin
    rx_clock = 1'b0;
    rx_data = 4'h0;
    rx_control = 1'b0;
    for (longint k = 0; ; k++) begin
      wait_until(slot_time(k));
      if (k % 2 == 0) begin
        if (sending && position == frame_length) begin
          sending = 1'b0;
          frame_end = slot_time(k);
          end_slot = k / 2;
          frames_sent++;
        end
        if (!sending && pending && now() >= pending_start && k / 2 - end_slot >= gap_bytes) begin
          pending = 1'b0;
          sending = 1'b1;
          position = 0;
          frame_start = slot_time(k);
        end
        current_valid = sending;
        current_byte = sending ? frame_data[position] : 8'h00;
        current_error = sending && position == error_position;
        if (sending) position++;
        rx_data = current_byte[3:0];
        rx_control = current_valid;
      end else begin
        rx_data = current_byte[7:4];
        rx_control = current_valid ^ current_error;
      end
      wait_until(slot_time(k) + clock_delay);
      rx_clock = k % 2 == 0;
    end
  end

  // latency from the end of a request to its first bus access, and from the end of a reset
  // request to the release of its domain; both time the aligned requests
  longint latency = -1;
  longint measure_from = -1;
  longint trigger_end [5];
  longint release_delay [5];
  bit     trigger_armed [5];

  initial
    for (int d = 0; d < 5; d++) begin
      trigger_end[d] = -1;
      release_delay[d] = -1;
      trigger_armed[d] = 1'b0;
    end

  always @(posedge eth_clock)
    if (bus_request && measure_from >= 0) begin
      latency = now() - measure_from;
      measure_from = -1;
    end

  for (genvar d = 0; d < 5; d++) begin : release_watch
    always @(negedge domain_reset[d])
      if (trigger_armed[d]) begin
        release_delay[d] = now() - trigger_end[d];
        trigger_armed[d] = 1'b0;
      end
  end

  function automatic int hex_value(input byte character);
    if (character >= "0" && character <= "9") return character - "0";
    if (character >= "a" && character <= "f") return character - "a" + 10;
    if (character >= "A" && character <= "F") return character - "A" + 10;
    return -1;
  endfunction

  // frame list: board frames to wait for, time-out in ns, flags, gap in bytes, RX_ER byte, extra delay
  // in ns, reset alignment, wire bytes
  initial begin
    int handle, items, line, wait_frames, timeout_ns, flags, delay_ns, align, high, low, domain, step;
    longint entered, target, delay, measured;
    string hex;
    done = 1'b0;
    if (active) begin
      handle = $fopen(frames_file, "r");
      if (handle == 0) $fatal(1, "cannot read %s", frames_file);
      wait (start);
      line = 0;
      while (!$feof(handle)) begin
        items = $fscanf(handle, "%d %d %d %d %d %d %d %s\n", wait_frames, timeout_ns, flags, gap_bytes,
                        error_position, delay_ns, align, hex);
        if (items <= 0) break;
        line++;
        if (items != 8 || hex.len() % 2 != 0 || hex.len() / 2 > MAX_BYTES || hex.len() == 0)
          $fatal(1, "%s: line %0d unreadable", frames_file, line);
        frame_length = hex.len() / 2;
        for (int i = 0; i < frame_length; i++) begin
          high = hex_value(hex[2 * i]);
          low = hex_value(hex[2 * i + 1]);
          if (high < 0 || low < 0) $fatal(1, "%s: line %0d holds a character that is not hex", frames_file, line);
          frame_data[i] = 8'(high * 16 + low);
        end

        if (flags & FLAG_GATE) wait (gate);
        entered = now();
        while (captured < wait_frames && now() < entered + longint'(timeout_ns) * 1000) wait_until(now() + 8000);
        if (captured < wait_frames) $fdisplay(capture_handle, "timeout %0d %0d %0d", line - 1, captured, wait_frames);
        // a frame marked at goes no earlier than its delay after the origin, t_ref(0) of a board case
        if (flags & FLAG_AT) wait_until(origin + longint'(delay_ns) * 1000);
        else wait_until(now() + longint'(delay_ns) * 1000);
        pending_start = now();

        // an aligned frame ends so that its first access lands step Ethernet cycles after the
        // release of the reset that the last trigger frame requested
        if (align >= 0) begin
          domain = align / 100;
          step = align % 100 - 50;
          if (domain > 4 || trigger_end[domain] < 0) $fatal(1, "%s: line %0d aligns to no reset request", frames_file, line);
          delay = release_delay[domain] >= 0 ? release_delay[domain] : NOMINAL_RELEASE;
          measured = latency >= 0 ? latency : NOMINAL_LATENCY;
          target = trigger_end[domain] + delay + longint'(step) * 8000 - measured - longint'(frame_length) * byte_time();
          $fdisplay(capture_handle, "align %0d %0d %0d %0d %0d %0d %0d", line - 1, domain, step, target,
                    release_delay[domain], latency, target < now());
          pending_start = target;
        end

        pending = 1'b1;
        wait (frames_sent == line);
        $fdisplay(capture_handle, "rx %0d %0d %0d %0d", line - 1, frame_start, frame_end, frame_length);
        if (flags & FLAG_MEASURE) measure_from = frame_end;
        if (flags & FLAG_FORCE) begin
          force_domain = flags / 16 % 16;
          force_step = flags / 256 % 256 - 16;
          force_release = flags / 65536 % 2;
          force_count++;
        end
        if (flags & FLAG_TRIGGER) begin
          domain = flags / 16 % 16;
          trigger_end[domain] = frame_end;
          trigger_armed[domain] = 1'b1;
        end
      end
      $fclose(handle);

      // the board is quiet for the settle time before the list counts as done; a frame still being
      // captured after that time holds the loop, which then steps a cycle at a time
      forever begin
        target = (capture_end > frame_end ? capture_end : frame_end) + longint'(settle_ns) * 1000;
        if (!capturing && now() >= target) break;
        wait_until(target > now() ? target : now() + 8000);
      end
      $fdisplay(capture_handle, "done %0d %0d", now(), captured);
      $fclose(capture_handle);
      done = 1'b1;
    end
  end

  // transmit capture, sampled 2 ns after each clock edge as the PHY delays the clock
  always @(posedge tx_clock) if (listening) begin
    #(TRANSMIT_DELAY);
    low_nibble = tx_data;
    enable_sample = tx_control;
    if (!enable_sample && capturing) begin
      capturing = 1'b0;
      capture_end = now() - TRANSMIT_DELAY;
      captured++;
      if (active) $fdisplay(capture_handle, "tx %0d %0d %0d %s", capture_start, capture_end, capture_error, capture_hex);
    end
  end

  always @(negedge tx_clock) if (listening) begin
    #(TRANSMIT_DELAY);
    if (enable_sample) begin
      if (!capturing) begin
        capturing = 1'b1;
        capture_error = 1'b0;
        capture_start = now() - TRANSMIT_DELAY - 4000;
        capture_hex = "";
      end
      capture_hex = {capture_hex, $sformatf("%02x", {tx_data, low_nibble})};
      if (tx_control != enable_sample) capture_error = 1'b1;
    end else if (tx_control && active) begin
      $fdisplay(capture_handle, "txerror %0d", now() - TRANSMIT_DELAY);
    end
  end

endmodule

/* verilator lint_on WIDTHEXPAND */
/* verilator lint_on WIDTHTRUNC */
