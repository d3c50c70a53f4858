`timescale 1ps / 1ps

module tb_ethernet;

  localparam int ETH_PERIOD_PS = 8000;
  localparam int PHY_DELAY_PS = 2000;
  localparam int ETH_RESET_CYCLES = 125;
  localparam int PHY_RESET_CYCLES = 20;

  // clocks: the PHY receive clock runs at +ppm against eth_clock, in femtoseconds
  logic eth_clock = 1'b0;
  logic rgmii_rx_clock = 1'b0;
  int   ppm = 0;

  always #(ETH_PERIOD_PS / 2) eth_clock = !eth_clock;

  initial begin
    longint half_fs, edge_fs;
    void'($value$plusargs("ppm=%d", ppm));
    half_fs = longint'(ETH_PERIOD_PS) * 500 * (1000000 - ppm) / 1000000;
    edge_fs = 1700000;
    #1700;
    forever begin
      rgmii_rx_clock = !rgmii_rx_clock;
      edge_fs += half_fs;
      #(edge_fs / 1000 - $time);
    end
  end

  // device
  logic        eth_reset = 1'b1;
  logic        phy_receive_reset = 1'b1;
  logic [3:0]  rgmii_rx_data = '0;
  logic        rgmii_rx_control = 1'b0;
  logic        rgmii_tx_clock, rgmii_tx_control;
  logic [3:0]  rgmii_tx_data;
  logic        mdio_clock, mdio_data_out, mdio_data_enable, mdio_line;
  logic [47:0] mac_address;
  logic [31:0] ip_address;

  logic        request_valid, request_done = 1'b0;
  logic [10:0] request_length, request_read_address = '0;
  logic [47:0] request_source_mac;
  logic [31:0] request_source_ip;
  logic [15:0] request_source_port;
  logic [7:0]  request_read_data;

  logic [1:0]  send = '0, sent;
  logic        readout_read_done;
  logic [47:0] destination_mac [2];
  logic [31:0] destination_ip [2];
  logic [15:0] source_port [2], destination_port [2];
  logic [10:0] payload_length [2], payload_address [2];
  logic [7:0]  payload_data [2];
  logic [7:0]  payload [2][2048];

  logic        rx_frames_clear = 1'b0, rx_fcs_errors_clear = 1'b0;
  logic        rx_dropped_clear = 1'b0, tx_frames_clear = 1'b0;
  logic [31:0] rx_frame_count, rx_fcs_error_count, rx_dropped_count, tx_frame_count;
  logic        mdio_command_write = 1'b0;
  logic [31:0] mdio_command_write_data = '0, mdio_command;
  logic [15:0] mdio_read_data;
  logic        frame_accepted;

  ethernet_top dut (
    .eth_clock,
    .eth_reset,
    .rgmii_rx_clock,
    .phy_receive_reset,
    .rgmii_rx_data,
    .rgmii_rx_control,
    .rgmii_tx_clock,
    .rgmii_tx_data,
    .rgmii_tx_control,
    .mdio_clock,
    .mdio_data_out,
    .mdio_data_enable,
    .mdio_data_in(mdio_line),
    .mac_address,
    .ip_address,
    .request_valid,
    .request_length,
    .request_source_mac,
    .request_source_ip,
    .request_source_port,
    .request_read_address,
    .request_read_data,
    .request_done,
    .response_send(send[0]),
    .response_destination_mac(destination_mac[0]),
    .response_destination_ip(destination_ip[0]),
    .response_source_port(source_port[0]),
    .response_destination_port(destination_port[0]),
    .response_payload_length(payload_length[0]),
    .response_payload_address(payload_address[0]),
    .response_payload_data(payload_data[0]),
    .response_sent(sent[0]),
    .readout_send(send[1]),
    .readout_destination_mac(destination_mac[1]),
    .readout_destination_ip(destination_ip[1]),
    .readout_source_port(source_port[1]),
    .readout_destination_port(destination_port[1]),
    .readout_payload_length(payload_length[1]),
    .readout_payload_address(payload_address[1]),
    .readout_payload_data(payload_data[1]),
    .readout_read_done,
    .readout_sent(sent[1]),
    .rx_frames_clear,
    .rx_fcs_errors_clear,
    .rx_frame_count,
    .rx_fcs_error_count,
    .rx_dropped_clear,
    .rx_dropped_count,
    .tx_frames_clear,
    .tx_frame_count,
    .mdio_command_write,
    .mdio_command_write_data,
    .mdio_command,
    .mdio_read_data,
    .frame_accepted
  );

  int log_file;

  // Every drive of the testbench lands 1 ps after a clock edge, so no edge sees a race.

  // UDP sources: payload read one cycle after its address, the response's send held until sent
  // and the readout's until its last byte has been read
  always_ff @(posedge eth_clock) begin
    for (int s = 0; s < 2; s++) payload_data[s] <= payload[s][payload_address[s]];
  end

  logic readout_done_seen = 1'b0;

  always @(negedge eth_clock) readout_done_seen = readout_read_done;

  always @(posedge eth_clock) begin
    #1;
    send = send & ~{readout_done_seen, sent[0]};
    readout_done_seen = 1'b0;
    if (eth_reset) send = '0;
  end

  // no unknown control output once the resets have been released
  logic        released = 1'b0;
  logic [12:0] control;

  always @(posedge eth_clock) begin
    #1;
    control = {rgmii_tx_clock, rgmii_tx_control, rgmii_tx_data, mdio_clock, mdio_data_enable, request_valid, sent,
               mdio_command[31], frame_accepted};
    if (released && ^control === 1'bx) $fwrite(log_file, "FAIL unknown control output %b at %0t ps\n", control, $time);
  end

  // A source's payload address may step only while its own datagram is read, once from 0 to its
  // length, because the readout sender fetches ahead on every step. A fault is logged once until
  // the address is back at 0.
  logic [10:0] address_before [2];
  logic [1:0]  address_done = '0, address_reported = '0;

  always @(negedge eth_clock) begin
    for (int s = 0; s < 2; s++) begin
      if (eth_reset || !released) begin
        address_done[s] = 1'b0;
      end else if (payload_address[s] == address_before[s] + 11'd1) begin
        if ((!send[s] || address_done[s]) && !address_reported[s]) begin
          address_reported[s] = 1'b1;
          $fwrite(log_file, "FAIL payload address of source %0d stepped to %0d outside its datagram at %0t ps\n",
                  s, payload_address[s], $time);
        end
        if (payload_address[s] == payload_length[s]) address_done[s] = 1'b1;
      end else if (payload_address[s] != address_before[s]) begin
        if (payload_address[s] != 11'd0 || (send[s] && address_before[s] != payload_length[s]))
          $fwrite(log_file, "FAIL payload address of source %0d went from %0d to %0d at %0t ps\n",
                  s, address_before[s], payload_address[s], $time);
      end
      if (!send[s]) address_done[s] = 1'b0;
      if (payload_address[s] == 11'd0) address_reported[s] = 1'b0;
      address_before[s] = payload_address[s];
    end
  end

  // register request consumer
  logic hold = 1'b0;

  initial begin
    forever begin
      @(posedge eth_clock);
      #1;
      if (request_valid && !hold && !eth_reset) begin
        logic [7:0] bytes [2048];
        int length;
        length = int'(request_length);
        for (int i = 0; i < length; i++) begin
          request_read_address = 11'(i);
          @(posedge eth_clock);
          #1 bytes[i] = request_read_data;
        end
        $fwrite(log_file, "REQ %0d %012x %08x %0d ", length, request_source_mac, request_source_ip,
                request_source_port);
        for (int i = 0; i < length; i++) $fwrite(log_file, "%02x", bytes[i]);
        $fwrite(log_file, "\n");
        request_done = 1'b1;
        @(posedge eth_clock);
        #1 request_done = 1'b0;
      end
    end
  end

  // transmit PHY: samples 2 ns after each edge of the edge-aligned clock
  logic [7:0] tx_bytes [4096];
  int         tx_count = 0;
  logic       tx_error_seen = 1'b0;
  logic [3:0] tx_low;
  logic       tx_enable_sample = 1'b0;

  int tx_gap = 0, tx_gap_before = 0;

  always @(posedge rgmii_tx_clock) begin
    #(PHY_DELAY_PS);
    tx_low = rgmii_tx_data;
    tx_enable_sample = rgmii_tx_control;
    if (rgmii_tx_control && tx_count == 0) tx_gap_before = tx_gap;
    tx_gap = rgmii_tx_control ? 0 : tx_gap + 1;
    if (!rgmii_tx_control && tx_count > 0) begin
      $fwrite(log_file, "TX %0d %0d ", tx_error_seen, tx_gap_before);
      for (int i = 0; i < tx_count; i++) $fwrite(log_file, "%02x", tx_bytes[i]);
      $fwrite(log_file, "\n");
      tx_count = 0;
      tx_error_seen = 1'b0;
    end
  end

  always @(negedge rgmii_tx_clock) begin
    #(PHY_DELAY_PS);
    if (tx_enable_sample) begin
      if (tx_count < 4096) tx_bytes[tx_count] = {rgmii_tx_data, tx_low};
      tx_count++;
      if (!rgmii_tx_control) tx_error_seen = 1'b1;
    end
  end

  // MDIO PHY: registers read back what was written, others read 0xA000 + address
  logic        phy_drive = 1'b0, phy_value = 1'b1;
  logic [15:0] phy_registers [1024];
  logic [1023:0] phy_written = '0;

  assign mdio_line = mdio_data_enable ? mdio_data_out : (phy_drive ? phy_value : 1'b1);

  initial begin
    int ones, index;
    logic [11:0] header;
    logic [15:0] value;
    forever begin
      ones = 0;
      while (ones < 32) begin
        @(posedge mdio_clock);
        ones = mdio_line ? ones + 1 : 0;
      end
      do @(posedge mdio_clock); while (mdio_line);
      @(posedge mdio_clock);
      if (!mdio_line) begin
        $fwrite(log_file, "FAIL MDIO start bits\n");
        continue;
      end
      for (int i = 11; i >= 0; i--) begin
        @(posedge mdio_clock);
        header[i] = mdio_line;
      end
      index = {header[9:0]};
      if (header[11:10] == 2'b01) begin
        repeat (2) @(posedge mdio_clock);
        for (int i = 15; i >= 0; i--) begin
          @(posedge mdio_clock);
          value[i] = mdio_line;
        end
        phy_registers[index] = value;
        phy_written[index] = 1'b1;
        $fwrite(log_file, "MDIOW %0x %0x %04x\n", header[9:5], header[4:0], value);
      end else begin
        // the first turnaround bit is left to the pull-up, the second is driven 0
        value = phy_written[index] ? phy_registers[index] : {6'b101000, header[9:0]};
        @(posedge mdio_clock);
        #100000 phy_drive = 1'b1;
        phy_value = 1'b0;
        for (int i = 15; i >= 0; i--) begin
          @(posedge mdio_clock);
          #100000 phy_value = value[i];
        end
        @(posedge mdio_clock);
        #100000 phy_drive = 1'b0;
      end
    end
  end

  `include "rgmii_drive.svh"

  // the PHY receive reset asserts between edges and releases just after one, as a reset
  // synchronizer does, and the Ethernet reset is a register that changes just after an edge
  task automatic pulse_phy_reset(input int cycles);
    #(PHY_DELAY_PS / 2) phy_receive_reset = 1'b1;
    repeat (cycles) @(posedge rgmii_rx_clock);
    #1 phy_receive_reset = 1'b0;
  endtask

  task automatic pulse_eth_reset(input int cycles, input logic [1:0] send_after);
    @(posedge eth_clock);
    #1 eth_reset = 1'b1;
    repeat (cycles) @(posedge eth_clock);
    #1 eth_reset = 1'b0;
    send = send_after;
  endtask

  // command interpreter
  int stimulus, opcode, count;
  logic [7:0] frame [4096];

  initial begin
    string stimulus_path, log_path;
    int gap, error_at, phy_reset_at, eth_reset_at, source, value, second, cycles, mask;
    logic [31:0] mac_high, mac_low, field;

    if (!$value$plusargs("stimulus=%s", stimulus_path)) $fatal(1, "no +stimulus");
    if (!$value$plusargs("log=%s", log_path)) $fatal(1, "no +log");
    stimulus = $fopen(stimulus_path, "r");
    log_file = $fopen(log_path, "w");
    if (stimulus == 0 || log_file == 0) $fatal(1, "cannot open the stimulus or the log");
    count = $fscanf(stimulus, "%h %h %h", mac_high, mac_low, field);
    mac_address = {mac_high[15:0], mac_low};
    ip_address = field;

    repeat (20) @(posedge eth_clock);
    #1 eth_reset = 1'b0;
    @(posedge rgmii_rx_clock);
    #1 phy_receive_reset = 1'b0;
    repeat (2) @(posedge eth_clock);
    released = 1'b1;
    if ($test$plusargs("plant_unknown")) force dut.mdio.mdio_clock = 1'bx;

    forever begin
      count = $fscanf(stimulus, "%h", opcode);
      if (count != 1 || opcode == 0) break;
      case (opcode)
        1: begin
          count = $fscanf(stimulus, "%h %h %h %h %h", gap, error_at, phy_reset_at, eth_reset_at, value);
          for (int i = 0; i < value; i++) count = $fscanf(stimulus, "%h", frame[i]);
          repeat (gap) drive_byte(8'h00, 1'b0, 1'b0);
          for (int i = 0; i < value; i++) begin
            if (i == phy_reset_at) fork pulse_phy_reset(PHY_RESET_CYCLES); join_none
            if (i == eth_reset_at) fork pulse_eth_reset(ETH_RESET_CYCLES, 2'b00); join_none
            drive_byte(frame[i], 1'b1, i == error_at);
          end
          drive_byte(8'h00, 1'b0, 1'b0);
        end
        2: begin
          count = $fscanf(stimulus, "%h", cycles);
          repeat (cycles) @(posedge eth_clock);
        end
        3: begin
          count = $fscanf(stimulus, "%h %h %h %h %h", source, value, mac_high, mac_low, field);
          while (send[source]) @(posedge eth_clock);
          payload_length[source] = 11'(value);
          destination_mac[source] = {mac_high[15:0], mac_low};
          destination_ip[source] = field;
          count = $fscanf(stimulus, "%h", field);
          source_port[source] = field[15:0];
          count = $fscanf(stimulus, "%h", field);
          destination_port[source] = field[15:0];
          for (int i = 0; i < value; i++) begin
            count = $fscanf(stimulus, "%h", field);
            payload[source][i] = field[7:0];
          end
        end
        4: begin
          count = $fscanf(stimulus, "%h", mask);
          @(posedge eth_clock);
          #1 send = send | 2'(mask);
        end
        5: begin
          count = $fscanf(stimulus, "%h", value);
          hold = value != 0;
        end
        6: begin
          count = $fscanf(stimulus, "%h %h", value, second);
          @(posedge eth_clock);
          #1 mdio_command_write = 1'b1;
          mdio_command_write_data = value;
          @(posedge eth_clock);
          #1 mdio_command_write = 1'b0;
          repeat (200) @(posedge eth_clock);
          if (second != 0) begin
            #1 mdio_command_write = 1'b1;
            mdio_command_write_data = second;
            @(posedge eth_clock);
            #1 mdio_command_write = 1'b0;
          end
          @(posedge eth_clock);
          #1 field = mdio_command;
          while (mdio_command[31]) @(posedge eth_clock);
          $fwrite(log_file, "MDIO %08x %04x\n", field, mdio_read_data);
        end
        7: $fwrite(log_file, "COUNT %0d %0d %0d %0d\n", rx_frame_count, rx_fcs_error_count,
                   rx_dropped_count, tx_frame_count);
        8: begin
          count = $fscanf(stimulus, "%h %h", cycles, mask);
          pulse_eth_reset(cycles, 2'(mask));
        end
        9: begin
          count = $fscanf(stimulus, "%h", cycles);
          @(posedge rgmii_rx_clock);
          pulse_phy_reset(cycles);
        end
        10: begin
          count = $fscanf(stimulus, "%h", cycles);
          repeat (cycles) @(posedge eth_clock);
          while (send != 0 || rgmii_tx_control || (request_valid && !hold)) @(posedge eth_clock);
          repeat (100) @(posedge eth_clock);
        end
        11: begin
          @(posedge eth_clock);
          #1 rx_dropped_clear = 1'b1;
          tx_frames_clear = 1'b1;
          @(posedge eth_clock);
          #1 rx_dropped_clear = 1'b0;
          tx_frames_clear = 1'b0;
          @(posedge rgmii_rx_clock);
          #1 rx_frames_clear = 1'b1;
          rx_fcs_errors_clear = 1'b1;
          @(posedge rgmii_rx_clock);
          #1 rx_frames_clear = 1'b0;
          rx_fcs_errors_clear = 1'b0;
          repeat (4) @(posedge eth_clock);
        end
        default: $fatal(1, "unknown command %0d", opcode);
      endcase
    end
    $fwrite(log_file, "DONE\n");
    $fclose(log_file);
    $display("tb_ethernet finished at %0t ps", $time);
    $finish;
  end

endmodule
