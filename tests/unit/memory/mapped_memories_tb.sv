`timescale 1ps/1ps
/* verilator lint_off WIDTHEXPAND */
/* verilator lint_off WIDTHTRUNC */

// Each memory pattern in RTL against its synthesized netlist with the RAM output registers moved,
// on one clock. The two ports of a pattern never meet on one word in a cycle, because the RTL
// and the block RAM differ there by design.
module mapped_memories_tb;
  logic clock = 1'b0;
  always #4000 clock = !clock;

  int state = 11;

  function automatic int draw(input int limit);
    state = state * 1103515245 + 12345;
    return int'((state >>> 8) & 32'h7FFF_FFFF) % limit;
  endfunction

  function automatic logic [31:0] random_word();
    return {16'(draw(1 << 16)), 16'(draw(1 << 16))};
  endfunction

  // playback: the Ethernet port writes and reads, the core port reads lines of four words
  logic        playback_write;
  logic [2:0]  playback_banks, playback_core_banks;
  logic [11:0] playback_address;
  logic [31:0] playback_data;
  logic [9:0]  playback_line;
  logic [95:0]  playback_eth [2];
  logic [383:0] playback_core [2];

  playback_pattern playback_rtl (
    .eth_clock(clock), .eth_write(playback_write), .eth_bank_enable(playback_banks), .eth_address(playback_address),
    .eth_write_data(playback_data), .eth_data(playback_eth[0]), .core_clock(clock),
    .core_bank_enable(playback_core_banks), .core_line(playback_line), .core_data(playback_core[0])
  );
  playback_pattern_netlist playback_netlist (
    .eth_clock(clock), .eth_write(playback_write), .eth_bank_enable(playback_banks), .eth_address(playback_address),
    .eth_write_data(playback_data), .eth_data(playback_eth[1]), .core_clock(clock),
    .core_bank_enable(playback_core_banks), .core_line(playback_line), .core_data(playback_core[1])
  );

  // spy: the core port writes lines of eight words, the Ethernet port reads
  logic [11:0]  spy_address;
  logic [2:0]   spy_banks;
  logic [8:0]   spy_line;
  logic [255:0] spy_data;
  logic [95:0]  spy_eth [2];

  spy_pattern spy_rtl (
    .eth_clock(clock), .eth_address(spy_address), .eth_data(spy_eth[0]), .core_clock(clock),
    .core_bank_enable(spy_banks), .core_line(spy_line), .core_write_data(spy_data)
  );
  spy_pattern_netlist spy_netlist (
    .eth_clock(clock), .eth_address(spy_address), .eth_data(spy_eth[1]), .core_clock(clock),
    .core_bank_enable(spy_banks), .core_line(spy_line), .core_write_data(spy_data)
  );

  // readout: 128-bit words in two banks of 512
  logic         readout_write;
  logic [9:0]   readout_write_address, readout_read_address;
  logic [127:0] readout_data;
  logic [127:0] readout_out [2];

  readout_pattern readout_rtl (
    .clock, .write_enable(readout_write), .write_address(readout_write_address), .write_data(readout_data),
    .read_address(readout_read_address), .read_data(readout_out[0])
  );
  readout_pattern_netlist readout_netlist (
    .clock, .write_enable(readout_write), .write_address(readout_write_address), .write_data(readout_data),
    .read_address(readout_read_address), .read_data(readout_out[1])
  );

  // stimulus after each falling edge, within small windows so that reads meet earlier writes
  always @(negedge clock) begin
    playback_write = draw(2) == 0;
    playback_banks = 3'(draw(8));
    playback_address = 12'(draw(128));
    playback_data = random_word();
    playback_core_banks = 3'(draw(8));
    playback_line = 10'(draw(32));
    if (playback_write && playback_address[11:2] == playback_line) playback_core_banks = 3'b000;

    spy_banks = 3'(draw(8));
    spy_line = 9'(draw(16));
    for (int i = 0; i < 8; i++) spy_data[32 * i +: 32] = random_word();
    spy_address = 12'(draw(128));
    if (spy_banks != 3'b000 && spy_address[11:3] == spy_line) spy_address = {spy_line + 9'd1, spy_address[2:0]};

    readout_write = draw(2) == 0;
    readout_write_address = {draw(2) == 0, 9'(draw(48))};
    readout_read_address = {draw(2) == 0, 9'(draw(48))};
    for (int i = 0; i < 4; i++) readout_data[32 * i +: 32] = random_word();
    if (readout_write && readout_read_address == readout_write_address) readout_read_address ^= 10'd1;
  end

  // compare after each rising edge
  int checks = 0;
  int errors [4] = '{0, 0, 0, 0};
  int cycles = 0;

  task automatic compare(input int index, input string name, input logic [383:0] rtl, input logic [383:0] netlist);
    checks++;
    if (rtl !== netlist) begin
      errors[index]++;
      if (errors[index] <= 3) $display("%s: netlist %h, RTL %h at %0t", name, netlist, rtl, $time);
    end
  endtask

  always @(posedge clock) begin
    #1000;
    cycles++;
    // the first cycles hold the unknown contents of the RTL registers before their first load
    if (cycles > 4) begin
      compare(0, "playback Ethernet port", 384'(playback_eth[0]), 384'(playback_eth[1]));
      compare(1, "playback core port", playback_core[0], playback_core[1]);
      compare(2, "spy Ethernet port", 384'(spy_eth[0]), 384'(spy_eth[1]));
      compare(3, "readout", 384'(readout_out[0]), 384'(readout_out[1]));
    end
  end

  initial begin
    int limit;
    if (!$value$plusargs("cycles=%d", limit)) limit = 20000;
    wait (cycles == limit);
    $display("%0d checks of three memory patterns in RTL against their netlists, errors: playback Ethernet %0d, playback core %0d, spy %0d, readout %0d",
             checks, errors[0], errors[1], errors[2], errors[3]);
    if (errors.sum() == 0 && checks > 0) $display("PASS mapped_memories_tb");
    else $display("FAIL mapped_memories_tb");
    $finish;
  end
endmodule

/* verilator lint_on WIDTHTRUNC */
/* verilator lint_on WIDTHEXPAND */
