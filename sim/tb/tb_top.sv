`timescale 1ps/1ps
// testbench arithmetic mixes int and longint freely, and its waits are computed
/* verilator lint_off WIDTHEXPAND */
/* verilator lint_off WIDTHTRUNC */
/* verilator lint_off ZERODLY */

`ifndef CORE_RESET_REQUEST
`define CORE_RESET_REQUEST dut.core_reset_request
`endif
`ifndef LANE_LEFT_RESET_REQUEST
`define LANE_LEFT_RESET_REQUEST dut.lane_left_reset_request
`endif
`ifndef LANE_RIGHT_RESET_REQUEST
`define LANE_RIGHT_RESET_REQUEST dut.lane_right_reset_request
`endif
`ifndef PLL_RIGHT_RESET
`define PLL_RIGHT_RESET dut.pll_right_reset
`endif
`ifndef INPUT_DELAY_SETTING
`define INPUT_DELAY_SETTING dut.input_delay
`endif

// domain resets as the Ethernet cases see them, in the bit order of RESET_CONTROL
`ifndef DOMAIN_RESETS
`define DOMAIN_RESETS {dut.phy_receive_reset, dut.eth_reset, dut.lane_right_reset, dut.lane_left_reset, dut.core_reset}
`endif

module tb_top;
  import tb_line_pkg::*;

  parameter int MAX_WORDS = 1 << 20;
  parameter int MAX_EVENTS = 1 << 14;

  // first bunch clock rising edge, and crossing X starts at ORIGIN + X * BUNCH_PERIOD
  localparam longint ORIGIN = 10000;
  localparam int CELL = BUNCH_PERIOD / 3;

  function automatic longint crossing_time(input longint crossing_index);
    return ORIGIN + crossing_index * BUNCH_PERIOD;
  endfunction

  function automatic longint bit_time(input longint bit_index);
    return ORIGIN + bit_offset(bit_index);
  endfunction

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) return 0;
    $fclose(handle);
    return 1;
  endfunction

  // case settings
  string  bits_file, links_file, scenario;
  int     word_count, warmup, event_count, slot, first_crossing, preamble_frames;
  int     skew [32];
  int     final_rd [32];
  int     drift_amplitude [32];
  longint drift_period [32];
  int     timing_phase, reset_event, reset_length, recovery_frames, start_delay, xcheck_length;
  bit     xcheck_mode;
  logic [319:0] input_words [MAX_WORDS];

  // board cases: crossings are counted from t_ref(0)
  bit     board_case;
  int     bcr_lead, filler_frames, accept_count, end_crossing, check_from_event;
  longint accept_at [$];
  longint clock_stop_at, clock_restore_at;
  string  accepts_file, edge_log, timeline_file;

  // schedule moves: the kind of crossing reset that moves the schedule onto the links' own, the
  // first event that starts after it, and the INPUT_DELAY it applies
  string  move_kind;
  int     move_event, move_delay;

  initial begin
    int handle, items;
    if (!$value$plusargs("bits=%s", bits_file)) $fatal(1, "+bits missing");
    if (!$value$plusargs("links=%s", links_file)) $fatal(1, "+links missing");
    if (!$value$plusargs("words=%d", word_count)) $fatal(1, "+words missing");
    if (!$value$plusargs("warmup=%d", warmup)) $fatal(1, "+warmup missing");
    if (!$value$plusargs("events=%d", event_count)) $fatal(1, "+events missing");
    if (!$value$plusargs("slot=%d", slot)) $fatal(1, "+slot missing");
    if (!$value$plusargs("first_crossing=%d", first_crossing)) $fatal(1, "+first_crossing missing");
    if ($value$plusargs("geographic_slot=%d", items)) slot = items;
    if (!$value$plusargs("preamble_frames=%d", preamble_frames)) preamble_frames = 0;
    if ($value$plusargs("event_limit=%d", items) && items < event_count) event_count = items;
    if (!$value$plusargs("scenario=%s", scenario)) scenario = "none";
    if (!$value$plusargs("timing_phase=%d", timing_phase)) timing_phase = 0;
    if (!$value$plusargs("reset_event=%d", reset_event)) reset_event = event_count / 3;
    if (!$value$plusargs("reset_length=%d", reset_length)) reset_length = 500;
    if (!$value$plusargs("recovery_frames=%d", recovery_frames)) recovery_frames = 8;
    if (!$value$plusargs("start=%d", start_delay)) start_delay = 2000;
    if (!$value$plusargs("xcheck_length=%d", xcheck_length)) xcheck_length = 5000;
    xcheck_mode = $test$plusargs("xcheck");
    board_case = $value$plusargs("bcr_lead=%d", bcr_lead);
    if (!$value$plusargs("filler_frames=%d", filler_frames)) filler_frames = 0;
    if (!$value$plusargs("end_crossing=%d", end_crossing)) end_crossing = 0;
    if (!$value$plusargs("clock_stop_at=%d", clock_stop_at)) clock_stop_at = -1;
    if (!$value$plusargs("clock_restore_at=%d", clock_restore_at)) clock_restore_at = -1;
    if (!$value$plusargs("check_from_event=%d", check_from_event)) check_from_event = 0;
    if (!$value$plusargs("edge_log=%s", edge_log)) edge_log = "";
    if (!$value$plusargs("timeline=%s", timeline_file)) timeline_file = "";
    if (!$value$plusargs("move=%s", move_kind)) move_kind = "";
    if (!$value$plusargs("move_event=%d", move_event)) move_event = 1;
    if (!$value$plusargs("input_delay=%d", move_delay)) move_delay = 0;
    if (scenario == "schedule_move" && move_kind != "first" && move_kind != "orbit" && move_kind != "input_delay")
      $fatal(1, "schedule_move needs +move=first, orbit or input_delay");
    if (move_delay < 0 || move_delay > 105 || move_delay % 3 != 0 || (move_delay != 0 && move_kind != "input_delay"))
      $fatal(1, "input delay %0d: whole crossings below 108, and only for +move=input_delay", move_delay);
    if (scenario == "schedule_move" && (move_event < 1 || move_event >= event_count))
      $fatal(1, "move event %0d out of range", move_event);
    if ($value$plusargs("accepts=%s", accepts_file)) begin
      longint at;
      if (!$value$plusargs("accept_count=%d", accept_count)) $fatal(1, "+accept_count missing");
      handle = $fopen(accepts_file, "r");
      if (handle == 0) $fatal(1, "cannot read %s", accepts_file);
      while ($fscanf(handle, "%d\n", at) == 1) accept_at.push_back(at);
      $fclose(handle);
      if (accept_at.size() != accept_count) $fatal(1, "%s holds %0d accepts, %0d expected", accepts_file,
                                                    accept_at.size(), accept_count);
    end
    if (clock_stop_at >= 0 && clock_restore_at <= clock_stop_at) $fatal(1, "clock restored before it stops");

    if (!file_exists(bits_file)) $fatal(1, "cannot read %s", bits_file);
    if (!file_exists(links_file)) $fatal(1, "cannot read %s", links_file);
    if (word_count < 1 || word_count > MAX_WORDS) $fatal(1, "%0d input words, limit %0d", word_count, MAX_WORDS);
    if (longint'(word_count) * 10 < longint'(warmup + event_count - filler_frames) * FRAME_BITS)
      $fatal(1, "%0d input words cannot hold %0d frames", word_count, warmup + event_count - filler_frames);
    if (slot < 0 || slot > 35) $fatal(1, "slot %0d out of range", slot);

    handle = $fopen(links_file, "r");
    for (int link = 0; link < 32; link++) begin
      items = $fscanf(handle, "%d %d %d %d\n", skew[link], drift_amplitude[link], drift_period[link], final_rd[link]);
      if (items != 4) $fatal(1, "%s: line %0d unreadable", links_file, link + 1);
      if (skew[link] < 0 || skew[link] > 14) $fatal(1, "link %0d skew %0d out of range", link, skew[link]);
      if (drift_amplitude[link] != 0 && drift_period[link] < 1)
        $fatal(1, "link %0d drift period %0d", link, drift_period[link]);
    end
    $fclose(handle);

    // all ones is no valid line word, so it marks a file that ended early
    input_words[word_count - 1] = '1;
    $readmemh(bits_file, input_words, 0, word_count - 1);
    if (input_words[word_count - 1] === '1) $fatal(1, "%s holds fewer than %0d words", bits_file, word_count);
    if (filler_frames > 0 && word_count * 10 % FRAME_BITS != 0)
      $fatal(1, "filler frames need a stream of whole frames");
  end

  // clocks
  logic bunch_clock = 1'b0;
  logic holdover_clock = 1'b0;
  logic eth_clock = 1'b0;

  longint clock_stop_time = 64'h7FFF_FFFF_FFFF_FFFF;
  longint clock_restore_time = 64'h7FFF_FFFF_FFFF_FFFF;

  // a stopped bunch clock stays low and comes back with a rising edge on the crossing grid
  initial begin
    #(ORIGIN);
    forever begin
      if (now() >= clock_stop_time && now() < clock_restore_time) begin
        wait_until(clock_restore_time);
        $display("bunch clock restarts at %0t", $time);
      end
      bunch_clock = 1'b1;
      #(BUNCH_PERIOD / 2);
      bunch_clock = 1'b0;
      #(BUNCH_PERIOD / 2);
      if (now() >= clock_stop_time && now() < clock_restore_time)
        $display("bunch clock stops at %0t", $time);
    end
  end

  // holdover 40 ppm fast; the PHY model sets the receive clock against the Ethernet oscillator
  initial begin
    #(3217);
    forever begin
      holdover_clock = 1'b1;
      #12474;
      holdover_clock = 1'b0;
      #12475;
    end
  end

  always #4000 eth_clock = !eth_clock;

  // event plan, fixed once the board is ready
  bit     streams_ready = 1'b0;
  bit     plan_ready = 1'b0;
  longint bcr_crossing = -1;
  longint rebase_crossing = -1;
  longint frame0_crossing, event0_crossing, event0_bit;
  longint event0_time = 0;
  longint origin_seen = 0;
  int     exclude_first = 1 << 30;
  int     exclude_last = -1;
  longint free_first_bit = 0;
  longint free_last_bit = 0;
  longint reset_start_time, reset_end_time;
  int     scenario_failures = 0;
  bit     finish = 1'b0;
  bit     traffic_checked = 1'b0;

  function automatic longint event_crossing(input int event_index);
    return event0_crossing + 36 * longint'(event_index);
  endfunction

  // timing pair: marker, crossing reset and accept, three cells a crossing
  logic timing_rx = 1'b0;

  function automatic longint tb_crossing_number(input longint crossing_index);
    longint base;
    base = (rebase_crossing >= 0 && crossing_index >= rebase_crossing) ? rebase_crossing : bcr_crossing;
    if (base < 0 || crossing_index < base) return -1;
    return (crossing_index - base) % ORBIT_CROSSINGS;
  endfunction

  int accepts_sent = 0;

  function automatic bit board_accept(input longint crossing_index);
    if (!plan_ready || accepts_sent >= accept_at.size()) return 1'b0;
    if (crossing_index - event0_crossing != accept_at[accepts_sent]) return 1'b0;
    accepts_sent++;
    return 1'b1;
  endfunction

  initial begin
    longint cell_time, number;
    logic [2:0] cells;
    for (longint crossing_index = 0; ; crossing_index++) begin
      number = tb_crossing_number(crossing_index);
      cells[0] = 1'b1;
      cells[1] = number == 0;
      // accept every fourth own crossing at the default offset of 400, or the board case's list
      if (board_case) cells[2] = board_accept(crossing_index);
      else cells[2] = number >= 400 && (number - 400 - slot) % 144 == 0;
      for (int j = 0; j < 3; j++) begin
        cell_time = crossing_time(crossing_index) + (j * BUNCH_PERIOD + 1) / 3 + timing_phase;
        wait_until(cell_time);
        timing_rx = cells[j];
      end
    end
  end

  // link transmitters
  logic [31:0] link_rx;

  // a preamble frame carries zero towers and a valid header; the last tower of the last preamble frame
  // is chosen so that the running disparity is negative where the case's own stream starts
  function automatic logic [540:0] preamble_frame(input int link, input int crossing, input logic [7:0] last_tower,
                                              input bit rd_in);
    logic [7:0]  bytes [FRAME_SYMBOLS];
    logic [15:0] crc;
    logic [10:0] coded;
    logic [539:0] bits;
    bit rd;
    bytes[0] = 8'hBC;
    bytes[1] = crossing[7:0];
    bytes[2] = {link[3:0], crossing[11:8]};
    bytes[3] = {7'b0, link[4]};
    for (int s = 6; s < FRAME_SYMBOLS; s++) bytes[s] = 8'h00;
    bytes[FRAME_SYMBOLS - 1] = last_tower;
    crc = 16'hFFFF;
    for (int s = 1; s < 4; s++) crc = crc16(crc, bytes[s]);
    for (int s = 6; s < FRAME_SYMBOLS; s++) crc = crc16(crc, bytes[s]);
    bytes[4] = crc[7:0];
    bytes[5] = crc[15:8];
    rd = rd_in;
    for (int s = 0; s < FRAME_SYMBOLS; s++) begin
      coded = encode(int'(bytes[s]), s == 0, rd);
      rd = coded[10];
      bits[10 * s +: 10] = coded[9:0];
    end
    return {rd, bits};
  endfunction

  for (genvar link = 0; link < 32; link++) begin : transmitter
    logic level = 1'b0;
    assign link_rx[link] = level;

    initial begin
      longint first_bit, start_time, bit_start, preamble_bits, stream_end;
      logic [540:0] frame;
      int crossing, tower;
      bit rd;
      real drift;
      wait (streams_ready);
      preamble_bits = longint'(preamble_frames) * FRAME_BITS;
      first_bit = frame0_crossing * 15 + skew[link] - preamble_bits;
      start_time = bit_time(first_bit);
      rd = 1'b0;
      stream_end = preamble_bits + longint'(word_count) * 10;
      for (longint n = 0; n < stream_end + longint'(filler_frames) * FRAME_BITS; n++) begin
        if (n >= stream_end && (n - stream_end) % FRAME_BITS == 0) begin
          if (n == stream_end) rd = final_rd[link];
          crossing = (first_crossing + 36 * int'((longint'(word_count) * 10 + n - stream_end) / FRAME_BITS))
                     % ORBIT_CROSSINGS;
          frame = preamble_frame(link, crossing, 8'h00, rd);
          rd = frame[540];
        end
        if (n < preamble_bits && n % FRAME_BITS == 0) begin
          crossing = (first_crossing + ORBIT_CROSSINGS * 8 - 36 * (preamble_frames - int'(n / FRAME_BITS))) % ORBIT_CROSSINGS;
          tower = 0;
          frame = preamble_frame(link, crossing, 8'(tower), rd);
          while (n + FRAME_BITS == preamble_bits && frame[540] && tower < 255) begin
            tower++;
            frame = preamble_frame(link, crossing, 8'(tower), rd);
          end
          rd = frame[540];
        end
        bit_start = bit_time(first_bit + n);
        if (drift_amplitude[link] != 0) begin
          drift = 0.5 * drift_amplitude[link]
                  * (1.0 - $cos(6.283185307179586 * real'(bit_start - start_time) / real'(drift_period[link])));
          bit_start = bit_start + longint'(drift);
        end
        wait_until(bit_start);
        if (n < preamble_bits) level = frame[int'(n % FRAME_BITS)];
        else if (n >= stream_end) level = frame[int'((n - stream_end) % FRAME_BITS)];
        else level = input_words[(n - preamble_bits) / 10][link * 10 + int'((n - preamble_bits) % 10)];
      end
    end
  end

  // board
  logic       rgmii_rx_clock, rgmii_rx_control;
  logic [3:0] rgmii_rx_data;
  logic [1:0] link_tx;
  logic       rgmii_tx_clock, rgmii_tx_control, mdio_clock, phy_reset_n;
  logic [3:0] rgmii_tx_data, led;
  wire        mdio_data;
  logic [5:0] geographic_address;

  pullup (mdio_data);
  mdio_phy phy_management (.mdio_clock, .mdio_data);
  assign geographic_address = 6'(slot);

`ifdef STANDIN
  standin_board dut (
`else
  jet_board_top dut (
`endif
    .bunch_clock, .holdover_clock, .eth_clock,
    .link_rx, .link_tx, .timing_rx,
    .rgmii_rx_clock, .rgmii_rx_data, .rgmii_rx_control,
    .rgmii_tx_clock, .rgmii_tx_data, .rgmii_tx_control,
    .mdio_clock, .mdio_data, .phy_reset_n,
    .geographic_address, .led
  );

`ifdef RESET_TREE
  // A flip-flop of the reset tree that starts at 1 gives the resets behind it no rising edge, so
  // their flip-flops would take the reset only at their first clock edge, after one edge on
  // random values, which the device never does: there every flip-flop starts at its set or reset
  // value. In a run with random start values the stages of the reset tree therefore start
  // deasserted, and the power-on reset rises through every one of them.
  initial begin
    {dut.resets.hold_core, dut.resets.hold_lane_right, dut.resets.hold_lane_left, dut.resets.hold_eth,
     dut.resets.hold_phy_receive, dut.resets.pll_left_reset, dut.resets.divider_left_reset} = '0;
    {dut.resets.core_power_on_release.chain, dut.resets.core_release.chain, dut.resets.output_release.chain,
     dut.resets.lane_right_release.chain, dut.resets.lane_left_release.chain,
     dut.resets.phy_receive_release.chain, dut.timing_reset_sync.chain} = '0;
    {dut.clock_sequence.right_supervisor.pll_reset, dut.clock_sequence.holdover_supervisor.pll_reset,
     dut.clock_sequence.divider_right_reset} = '0;
    dut.core.core_reset_held = 1'b0;
    {dut.g_bank_reset[0].core_copy, dut.g_bank_reset[1].core_copy, dut.g_bank_reset[2].core_copy,
     dut.g_bank_reset[3].core_copy} = '0;
    {dut.g_bank_reset[0].lane_copy, dut.g_bank_reset[1].lane_copy, dut.g_bank_reset[2].lane_copy,
     dut.g_bank_reset[3].lane_copy} = '0;
  end

  for (genvar unit = 0; unit < 20; unit++) begin : unit_reset_start
    initial dut.core.g_unit_reset[unit].unit_reset = 1'b0;
  end

  for (genvar link = 0; link < 32; link++) begin : link_reset_start
    initial begin
      dut.links[link].receiver.link_reset = 1'b0;
      dut.links[link].receiver.datapath.fifo.fifo_reset = 1'b0;
    end
  end
`endif

  // PHY on the RGMII pins, and the monitor of resets and register accesses
  logic [4:0] domain_reset;
  logic       bus_connected, bus_request, bus_write, bus_done;
  logic [15:0] bus_address;
  logic [31:0] bus_write_data, bus_read_data;
  logic [2:0] bus_status;
  bit         phy_active, phy_done;
  int         phy_captured, force_count, force_domain, force_step;
  bit         force_release;

`ifdef STANDIN
  assign domain_reset = '0;
`else
  assign domain_reset = `DOMAIN_RESETS;
`endif

`ifdef REGISTER_BUS
  assign bus_connected = 1'b1;
  assign bus_request = `REGISTER_BUS.bus_request;
  assign bus_write = `REGISTER_BUS.bus_write;
  assign bus_address = `REGISTER_BUS.bus_address;
  assign bus_write_data = `REGISTER_BUS.bus_write_data;
  assign bus_done = `REGISTER_BUS.bus_done;
  assign bus_status = `REGISTER_BUS.bus_status;
  assign bus_read_data = `REGISTER_BUS.bus_read_data;
`else
  assign {bus_connected, bus_request, bus_write, bus_address, bus_write_data, bus_done, bus_status, bus_read_data} = '0;
`endif

  // Until the power-on reset has reached the Ethernet flip-flops they hold their start values, which
  // a run with random start values makes random, so the Ethernet lines are watched only from the
  // second Ethernet edge after the Ethernet reset has asserted. +phy_early starts the PHY model's
  // frames once the Ethernet and PHY receive domains first leave reset, rather than once the event
  // plan is fixed.
  bit eth_watched = 1'b0;
  bit phy_start = 1'b0;

  initial begin
`ifdef STANDIN
    eth_watched = 1'b1;
`else
    wait (domain_reset[3] === 1'b1);
    repeat (2) @(posedge eth_clock);
    eth_watched = 1'b1;
`endif
  end

  initial begin
    if ($test$plusargs("phy_early")) begin
      wait (eth_watched);
      wait (domain_reset[3] === 1'b0 && domain_reset[4] === 1'b0);
      $display("PHY model starts at %0t, as the Ethernet domains leave the power-on reset", $time);
    end else begin
      wait (plan_ready);
    end
    phy_start = 1'b1;
  end

  rgmii_phy phy (
    .start(phy_start), .listening(eth_watched), .origin(event0_time), .gate(traffic_checked), .eth_clock, .bus_request,
    .domain_reset,
    .rx_clock(rgmii_rx_clock), .rx_data(rgmii_rx_data), .rx_control(rgmii_rx_control),
    .tx_clock(rgmii_tx_clock), .tx_data(rgmii_tx_data), .tx_control(rgmii_tx_control),
    .active(phy_active), .done(phy_done), .captured(phy_captured),
    .force_count, .force_domain, .force_step, .force_release
  );

  // A reset requested through RESET_CONTROL asserts a few cycles after the write and ends 1 us
  // after it, while the register protocol issues its next access some 30 cycles after the write and
  // answers the accesses to a domain in reset every 30 to 40 cycles. To place an access in the
  // cycle before an assertion, or in the first cycle after a release, the testbench holds the
  // request line of RESET_CONTROL instead, which keeps the domain in reset until 1 us after the
  // line falls. Two accesses to the domain give the spacing of the ones that follow, and the
  // delays from the line to the reset edges are learned at the previous force.
  longint assert_delay [5] = '{0, 0, 0, 0, 0};
  longint release_delay [5] = '{1_000_000, 1_000_000, 1_000_000, 1_000_000, 1_000_000};

  function automatic bit in_domain(input logic [15:0] address, input int domain);
    if (domain == 4) return address == 16'h0013 || address == 16'h0014;
    return address[15:8] == (domain == 0 ? 8'h01 : domain == 1 ? 8'h04 : 8'h05);
  endfunction

  // accesses to each domain, sampled as the monitor samples them
  int     access_count [5] = '{0, 0, 0, 0, 0};
  longint access_time [5];

  always @(posedge eth_clock)
    if (bus_request)
      for (int d = 0; d < 5; d++)
        if (d != 3 && in_domain(bus_address, d)) begin
          access_count[d]++;
          access_time[d] = now();
        end

  // an access that does not come within 20 us leaves time_seen at -1, so that a held line is never
  // left waiting for an access that waits for the reset to end
  task automatic next_access(input int domain, output longint time_seen);
    int seen;
    longint deadline;
    seen = access_count[domain];
    deadline = now() + 20_000_000;
    while (access_count[domain] == seen && now() < deadline) @(posedge eth_clock);
    time_seen = access_count[domain] == seen ? -1 : access_time[domain];
  endtask

  task automatic hold_request(input int domain, input bit level);
    $display("reset request line of domain %0d %s at %0t", domain, level ? "held" : "dropped", $time);
`ifdef RESET_REQUESTS
    if (level) force `RESET_REQUESTS = 6'(1 << domain);
    else release `RESET_REQUESTS;
`endif
  endtask

  // the reset asserts step cycles after the cycle that follows the third access to the domain, or
  // to the core for an Ethernet reset
  task automatic forced_assertion(input int domain, input int step);
    longint first, second, start;
    next_access(domain == 3 ? 0 : domain, first);
    next_access(domain == 3 ? 0 : domain, second);
    if (second < 0) begin
      $display("no accesses to time the reset of domain %0d at %0t", domain, $time);
      return;
    end
    wait_until(2 * second - first + 8000 * (1 + step) - assert_delay[domain]);
    start = now();
    hold_request(domain, 1'b1);
    wait (domain_reset[domain]);
    assert_delay[domain] = now() - start;
    wait_until(start + 8000);
    hold_request(domain, 1'b0);
  endtask

  // the reset is held from the first access of the request, and the line falls so that the release
  // comes 2 - step half cycles before an access to the domain; half cycles, because the release
  // lands on an edge of the domain's own clock
  task automatic forced_release(input int domain, input int step);
    longint first, second, spacing, predicted, start, fall;
    do @(posedge eth_clock); while (!bus_request);
    start = now();
    hold_request(domain, 1'b1);
    next_access(domain, first);
    next_access(domain, second);
    if (second < 0) begin
      $display("no accesses to time the release of domain %0d at %0t", domain, $time);
      hold_request(domain, 1'b0);
      return;
    end
    spacing = second - first;
    predicted = second + spacing;
    while (predicted - 4000 * (2 - step) - release_delay[domain] < now() + 8000) predicted += spacing;
    wait_until(predicted - 4000 * (2 - step) - release_delay[domain]);
    fall = now();
    hold_request(domain, 1'b0);
    wait (!domain_reset[domain]);
    release_delay[domain] = now() - fall;
    if (now() < start) $display("forced release of domain %0d came before its force", domain);
  endtask

`ifndef STANDIN
  initial
    for (int armed = 0; ; armed++) begin
      wait (force_count > armed);
      if (force_release) fork forced_release(force_domain, force_step); join_none
      else fork forced_assertion(force_domain, force_step); join_none
    end
`endif

  // a retained write must never meet an asserted core reset
  int retained_write_faults = 0;

`ifdef RETAINED_WRITE_ENABLE
  always @(posedge dut.core_clock)
    if (dut.core_reset && `RETAINED_WRITE_ENABLE === 1'b1) begin
      if (retained_write_faults == 0) $display("retained write enable high during a core reset at %0t", $time);
      retained_write_faults++;
    end
`endif

  register_monitor monitor (
    .eth_clock, .listening(eth_watched), .domain_reset, .connected(bus_connected), .bus_request, .bus_write, .bus_address,
    .bus_write_data, .bus_done, .bus_status, .bus_read_data
  );

  // line edges of both output links, for the checks that do not follow the bunch grid
  for (genvar output_link = 0; output_link < 2; output_link++) begin : edge_logger
    int handle = 0;
    initial begin
      if (edge_log != "") begin
        wait (plan_ready);
        handle = $fopen($sformatf("%s_%0d.txt", edge_log, output_link), "w");
        if (handle == 0) $fatal(1, "cannot write %s_%0d.txt", edge_log, output_link);
        $fwrite(handle, "%0d %0b\n", now(), link_tx[output_link]);
      end
    end
    always @(link_tx[output_link]) if (handle != 0) $fwrite(handle, "%0d %0b\n", now(), link_tx[output_link]);
  end

  // output links
  int passed [2], failed [2], excluded [2], latency_low [2], latency_high [2];
  logic [1:0] report_done;

  for (genvar output_link = 0; output_link < 2; output_link++) begin : output_check
    frame_checker #(.LINK(output_link), .MAX_EVENTS(MAX_EVENTS)) check (
      .line(link_tx[output_link]),
      .origin(origin_seen),
      .armed(plan_ready && !xcheck_mode),
      .event0_bit,
      .exclude_first, .exclude_last,
      .free_first_bit, .free_last_bit,
      .finish,
      .passed(passed[output_link]),
      .failed(failed[output_link]),
      .excluded(excluded[output_link]),
      .latency_low(latency_low[output_link]),
      .latency_high(latency_high[output_link]),
      .report_done(report_done[output_link])
    );
  end

  // control outputs must be known once the reset tree has released
  localparam int CONTROL_OUTPUTS = 14;
  logic [CONTROL_OUTPUTS-1:0] control_outputs;
  logic [CONTROL_OUTPUTS-1:0] unknown_seen = '0;
  bit   xcheck_armed = 1'b0;

  assign control_outputs = {link_tx, rgmii_tx_clock, rgmii_tx_data, rgmii_tx_control, mdio_clock,
                            phy_reset_n, led};

  function automatic string control_name(input int index);
    if (index >= 12) return $sformatf("link_tx[%0d]", index - 12);
    if (index == 11) return "rgmii_tx_clock";
    if (index >= 7) return $sformatf("rgmii_tx_data[%0d]", index - 7);
    if (index == 6) return "rgmii_tx_control";
    if (index == 5) return "mdio_clock";
    if (index == 4) return "phy_reset_n";
    return $sformatf("led[%0d]", index);
  endfunction

  always @(control_outputs or xcheck_armed) begin
    if (xcheck_armed)
      for (int i = 0; i < CONTROL_OUTPUTS; i++)
        if (control_outputs[i] !== 1'b0 && control_outputs[i] !== 1'b1 && !unknown_seen[i]) begin
          unknown_seen[i] = 1'b1;
          $display("%s is %b at %0t", control_name(i), control_outputs[i], $time);
        end
  end

  // scenarios
  function automatic bit restarts_core();
    return scenario == "core_reset" || scenario == "relock";
  endfunction

  function automatic int first_event_after(input longint crossing_index);
    for (int e = 0; e < event_count; e++)
      if (event_crossing(e) >= crossing_index) return e;
    return event_count;
  endfunction

  task automatic plan_scenario();
    longint reset_crossing, recovery_crossing;
    reset_crossing = event_crossing(reset_event) + 17;
    reset_start_time = crossing_time(reset_crossing) + 3001;
    reset_end_time = reset_start_time + longint'(reset_length) * 1000;

    if (restarts_core()) begin
      // frames from the reset until the core has its crossing reset again are not checked
      exclude_first = first_event_after(reset_crossing - 96 + 1);
      exclude_last = event_count - 1;
      free_first_bit = reset_crossing * 15 - FRAME_BITS - 15;
      free_last_bit = 64'h3FFF_FFFF_FFFF_FFFF;
    end else if (scenario == "lane_left_reset" || scenario == "lane_right_reset") begin
      // towers of the reset side are zeroed until the links have realigned
      recovery_crossing = (reset_end_time - ORIGIN) / BUNCH_PERIOD + 1 + 36 * longint'(recovery_frames);
      exclude_first = first_event_after(reset_crossing - 37 + 1);
      exclude_last = first_event_after(recovery_crossing) - 1;
    end else if (scenario != "none" && scenario != "requested_core_reset" && scenario != "schedule_move") begin
      $fatal(1, "unknown scenario %s", scenario);
    end
    if (scenario != "none" && scenario != "requested_core_reset" && scenario != "schedule_move"
        && exclude_first >= event_count)
      $fatal(1, "scenario %s at event %0d comes after the last event", scenario, reset_event);
  endtask

  // the crossing reset that restarts the core keeps the crossing numbers modulo 36; after a
  // relock the links realign as well, so their towers are compared only after the recovery frames.
  // A board case keeps its numbering, because the readout looks events up by their header
  // crossings, and the core waits for the next crossing reset of the orbit. Until then it sends
  // error frames on a grid of its own, so the line is free up to the frame of the first event
  // that starts after that crossing reset.
  task automatic restart_timing();
    longint timing_crossing, links_crossing, next_crossing;
    next_crossing = (now() - ORIGIN) / BUNCH_PERIOD + 2;
    if (board_case) begin
      timing_crossing = bcr_crossing;
      while (timing_crossing < next_crossing) timing_crossing += ORBIT_CROSSINGS;
      timing_crossing += 3;
    end else begin
      rebase_crossing = next_crossing;
      while ((rebase_crossing - bcr_crossing) % 36 != 0) rebase_crossing++;
      timing_crossing = rebase_crossing + 3;
    end
    links_crossing = scenario == "relock" ? (now() - ORIGIN) / BUNCH_PERIOD + 36 * longint'(recovery_frames) : 0;
    exclude_last = first_event_after(timing_crossing > links_crossing ? timing_crossing : links_crossing) - 1;
    free_last_bit = event_crossing(first_event_after(timing_crossing)) * 15 + 900 - (board_case ? 0 : FRAME_BITS / 2);
  endtask

  initial begin
    if (scenario != "none" && scenario != "requested_core_reset" && scenario != "schedule_move") begin
      wait (plan_ready);
      wait_until(reset_start_time);
      if (scenario == "core_reset") force `CORE_RESET_REQUEST = 1'b1;
      if (scenario == "lane_left_reset") force `LANE_LEFT_RESET_REQUEST = 1'b1;
      if (scenario == "lane_right_reset") force `LANE_RIGHT_RESET_REQUEST = 1'b1;
      if (scenario == "relock") force `PLL_RIGHT_RESET = 1'b1;
      wait_until(reset_end_time);
      if (scenario == "core_reset") release `CORE_RESET_REQUEST;
      if (scenario == "lane_left_reset") release `LANE_LEFT_RESET_REQUEST;
      if (scenario == "lane_right_reset") release `LANE_RIGHT_RESET_REQUEST;
      if (scenario == "relock") release `PLL_RIGHT_RESET;

      if (restarts_core()) begin
        wait_until(now() + BUNCH_PERIOD);
`ifdef TB_READY
        wait (`TB_READY);
`endif
        restart_timing();
        if (exclude_last + 1 >= event_count) begin
          scenario_failures++;
          $display("scenario %s: the board was ready again only at %0t, after the last event", scenario, $time);
        end
      end
      $display("scenario %s: reset from %0t for %0d ns, events %0d to %0d not compared", scenario,
               reset_start_time, reset_length, exclude_first, exclude_last);
    end
  end

  // A core reset written to RESET_CONTROL comes when the PHY model's frame is executed, so the
  // events it takes out are planned from the reset edge itself, as for a forced core reset.
  bit requested_reset_seen = 1'b0;

  initial begin
    longint reset_crossing;
    if (scenario == "requested_core_reset") begin
      wait (plan_ready);
      @(posedge domain_reset[0]);
      requested_reset_seen = 1'b1;
      reset_start_time = now();
      reset_crossing = (now() - ORIGIN) / BUNCH_PERIOD;
      exclude_first = first_event_after(reset_crossing - 96 + 1);
      exclude_last = event_count - 1;
      free_first_bit = reset_crossing * 15 - FRAME_BITS - 15;
      free_last_bit = 64'h3FFF_FFFF_FFFF_FFFF;
      wait (!domain_reset[0]);
      reset_end_time = now();
      wait_until(now() + BUNCH_PERIOD);
`ifdef TB_READY
      wait (`TB_READY);
`endif
      restart_timing();
      if (exclude_first == 0 || exclude_last + 1 >= event_count) begin
        scenario_failures++;
        $display("scenario %s: the reset at %0t leaves no event compared before or after it", scenario,
                 reset_start_time);
      end
      $display("scenario %s: core reset from %0t to %0t, events %0d to %0d not compared", scenario,
               reset_start_time, reset_end_time, exclude_first, exclude_last);
    end
  end

  longint end_time;

  // a clock stop keeps its frames out of the bunch-grid check until the events after the first BCR
  // that follows the switch back, and the line edges show the frames in between
  task automatic plan_board();
    int handle;
    if (end_crossing > 0 && crossing_time(event0_crossing + end_crossing) > end_time)
      end_time = crossing_time(event0_crossing + end_crossing);
    if (clock_stop_at >= 0) begin
      clock_stop_time = crossing_time(event0_crossing + clock_stop_at) + 1;
      clock_restore_time = crossing_time(event0_crossing + clock_restore_at);
      free_first_bit = (event0_crossing + clock_stop_at) * 15 - FRAME_BITS - 15;
      free_last_bit = event0_bit + longint'(check_from_event) * FRAME_BITS + 900 - FRAME_BITS / 2;
    end
    if (timeline_file != "") begin
      handle = $fopen(timeline_file, "w");
      if (handle == 0) $fatal(1, "cannot write %s", timeline_file);
      $fwrite(handle, "origin_ps %0d\nevent0_ps %0d\nevent0_crossing %0d\nbcr_crossing %0d\n", ORIGIN,
              crossing_time(event0_crossing), event0_crossing, bcr_crossing);
      if (clock_stop_at >= 0)
        $fwrite(handle, "clock_stop_ps %0d\nclock_restore_ps %0d\n", clock_stop_time + BUNCH_PERIOD / 2 - 1,
                clock_restore_time);
      $fclose(handle);
    end
  endtask

  // A crossing reset in the last crossing numbered 0 on the links' schedule that comes at least
  // three crossings before event move_event moves the board onto that schedule. Before it, the
  // board runs on a schedule of its own: none at all for the first crossing reset, one 7 crossings
  // off for an orbit error, and one without the links' INPUT_DELAY, which is set half an orbit
  // before the regular crossing reset that applies it. Frames before event move_event are left to
  // check_move.py, which reads the line edges.
  longint move_crossing = -1;

  task automatic plan_move();
    longint earliest;
    int handle;
    earliest = bcr_crossing;
    move_crossing = event_crossing(move_event) - 3;
    while ((move_crossing - bcr_crossing) % 36 != 0) move_crossing--;
    if (move_kind == "first") bcr_crossing = move_crossing;
    if (move_kind == "orbit") begin
      bcr_crossing = earliest + 7;
      rebase_crossing = move_crossing;
    end
    if (move_kind == "input_delay") bcr_crossing = move_crossing - ORBIT_CROSSINGS;
    if (bcr_crossing < earliest || (move_kind != "first" && move_crossing < bcr_crossing + 36 * 4))
      $fatal(1, "the crossing reset of the move at %0t comes too early: more preamble frames are needed",
             crossing_time(move_crossing));
    free_first_bit = 0;
    free_last_bit = event0_bit + longint'(move_event) * FRAME_BITS + 900 - FRAME_BITS / 2;
    if (timeline_file != "") begin
      handle = $fopen(timeline_file, "w");
      if (handle == 0) $fatal(1, "cannot write %s", timeline_file);
      $fwrite(handle, "origin_ps %0d\nevent0_crossing %0d\nmove_crossing %0d\nmove_event %0d\nevents %0d\n",
              ORIGIN, event0_crossing, move_crossing, move_event, event_count);
      $fclose(handle);
    end
    $display("schedule move (%s): crossing reset at %0t, the first one at %0t, events from %0d compared", move_kind,
             crossing_time(move_crossing), crossing_time(bcr_crossing), move_event);
  endtask

`ifndef STANDIN
  // INPUT_DELAY is forced where the settings hand it to the timing unit and playback, half an orbit
  // before the crossing reset that applies it
  initial begin
    if (scenario == "schedule_move" && move_kind == "input_delay") begin
      wait (plan_ready);
      wait_until(crossing_time(move_crossing - ORBIT_CROSSINGS / 2));
      force `INPUT_DELAY_SETTING = 7'(move_delay);
      $display("INPUT_DELAY %0d from %0t", move_delay, $time);
    end
  end
`endif

  // run
  int     total_passed, total_failed;

  initial begin
    longint ready_time, numbering_base;
    #(longint'(start_delay) * 1000);

    // streams start now, on crossings whose number will be the slot modulo 36
    origin_seen = ORIGIN;
    numbering_base = (now() - ORIGIN) / BUNCH_PERIOD + 2;
    frame0_crossing = numbering_base + (slot == 0 ? 36 : slot) + move_delay / 3 + 36 * longint'(preamble_frames);
    event0_crossing = frame0_crossing + 36 * longint'(warmup);
    event0_bit = event0_crossing * 15;
    event0_time = crossing_time(event0_crossing);
    streams_ready = 1'b1;

`ifdef TB_READY
    wait (`TB_READY);
`endif
    ready_time = now();

    // the crossing reset goes out once the board can take it; a board case numbers t_ref(0) with
    // bcr_lead, so that the header crossings of its events lie its input latency before them
    bcr_crossing = (ready_time - ORIGIN) / BUNCH_PERIOD + 2;
    if (board_case) begin
      longint earliest;
      earliest = bcr_crossing;
      bcr_crossing = event0_crossing - bcr_lead;
      while (bcr_crossing < earliest) bcr_crossing += ORBIT_CROSSINGS;
    end
    while ((bcr_crossing - numbering_base) % 36 != 0) bcr_crossing++;
    if (scenario == "schedule_move") plan_move();
    if (!xcheck_mode && scenario != "schedule_move" && bcr_crossing + 3 > event0_crossing)
      $fatal(1, "board ready at %0t, too late for event 0 at %0t: more preamble frames are needed", ready_time,
             crossing_time(event0_crossing));
    plan_scenario();
    if (xcheck_mode) end_time = ready_time + longint'(xcheck_length) * 1000;
    else end_time = bit_time(event0_bit + longint'(event_count - 1) * FRAME_BITS + 1440) + 2 * BUNCH_PERIOD;
    if (board_case) plan_board();
    plan_ready = 1'b1;
    xcheck_armed = xcheck_mode;
    $display("board ready at %0t, crossing reset at %0t, event 0 starts at %0t", ready_time,
             crossing_time(bcr_crossing), crossing_time(event0_crossing));
    wait_until(end_time);
    traffic_checked = 1'b1;
    if (phy_active && !xcheck_mode) begin
      wait (phy_done);
      $display("PHY model: frame list done at %0t, %0d frames captured", $time, phy_captured);
    end

    if (!xcheck_mode) begin
      finish = 1'b1;
      wait (report_done == 2'b11);
    end

    if (xcheck_mode) begin
      total_failed = 0;
      for (int i = 0; i < CONTROL_OUTPUTS; i++) total_failed += int'(unknown_seen[i]);
      total_passed = CONTROL_OUTPUTS - total_failed;
      $display("control outputs watched for unknown levels from %0t to %0t", ready_time, $time);
    end else begin
      total_passed = passed[0] + passed[1];
      if (scenario == "requested_core_reset" && !requested_reset_seen) begin
        scenario_failures++;
        $display("scenario %s: no core reset seen", scenario);
      end
      total_failed = failed[0] + failed[1] + scenario_failures + (retained_write_faults > 0);
      if (accepts_sent != accept_at.size()) begin
        total_failed++;
        $display("timing pair: %0d of %0d accepts sent", accepts_sent, accept_at.size());
      end else if (board_case) begin
        $display("timing pair: %0d accepts sent", accepts_sent);
      end
`ifdef STANDIN
      total_failed += dut.error_count;
`endif
      for (int o = 0; o < 2; o++) begin
        if (latency_low[o] > latency_high[o])
          $display("output %0d: no frame checked", o);
        else if (latency_low[o] == latency_high[o])
          $display("output %0d: first bit at t_ref + %0d line bits, last bit ends at t_ref + %0d line bits",
                   o, latency_low[o], latency_low[o] + FRAME_BITS);
        else
          $display("output %0d: first bit between t_ref + %0d and t_ref + %0d line bits", o,
                   latency_low[o], latency_high[o]);
        if (excluded[o] > 0) $display("output %0d: %0d frames on time but not compared", o, excluded[o]);
      end
      $display("%0d events in %0.1f us of simulated time from event 0, one every %0d line bits",
               event_count, real'(end_time - crossing_time(event0_crossing)) / 1.0e6, FRAME_BITS);
    end
    $display("%0d passed, %0d failed", total_passed, total_failed);
    if (total_failed != 0 || total_passed == 0) begin
`ifdef VERILATOR
      $stop;
`else
      $fatal(0);
`endif
    end
    $finish(0);
  end

`ifdef RIGHT_LANE_CLOCK
  // phase of the right lane clock in line bits modulo 4, reported at each change, so that a
  // relock run shows which divider phases it went through
  int right_lane_phase = -1;

  always @(posedge `RIGHT_LANE_CLOCK) begin
    int phase;
    phase = int'(((now() - ORIGIN) * 3 + UI_THIRDS / 2) / UI_THIRDS % 4);
    if (phase != right_lane_phase) begin
      right_lane_phase = phase;
      $display("right lane clock rises on line bits %0d modulo 4 from %0t", phase, $time);
    end
  end
`endif

  // simulated-time watchdog, longer by +eth_time_limit (in us) while the PHY model has frames to send
  initial begin
    longint eth_limit;
    if (!$value$plusargs("eth_time_limit=%d", eth_limit)) eth_limit = 2000;
    wait (plan_ready);
    wait_until(end_time + 50_000_000 + (phy_active ? eth_limit * 1_000_000 : 0));
    $display("time-out at %0t", $time);
    $display("0 passed, 1 failed");
`ifdef VERILATOR
    $stop;
`else
    $fatal(0);
`endif
  end

endmodule

/* verilator lint_on WIDTHEXPAND */
/* verilator lint_on WIDTHTRUNC */
/* verilator lint_on ZERODLY */
