module register_bus #(
  parameter logic [31:0] BUILD_ID = 32'h0
) (
  input  logic         clock,
  input  logic         power_on_reset,
  input  logic         reset,

  // from register_protocol
  input  logic         bus_request,
  input  logic         bus_write,
  input  logic [15:0]  bus_address,
  input  logic [31:0]  bus_write_data,
  output logic         bus_done,
  output logic [2:0]   bus_status,
  output logic [31:0]  bus_read_data,
  input  logic         response_sent,

  // board and network
  input  logic [5:0]   geographic_address,
  output logic [31:0]  ip_address,
  output logic [47:0]  mac_address,
  output logic [5:0]   reset_request,
  input  logic [20:0]  clock_status,
  input  logic [31:0]  clock_events,
  output logic         clock_events_clear,

  // counters and MDIO of the ethernet side
  input  logic [31:0]  rx_dropped,
  output logic         rx_dropped_clear,
  input  logic [31:0]  tx_frames,
  output logic         tx_frames_clear,
  input  logic [31:0]  mdio_command_status,
  input  logic [15:0]  mdio_read_data,
  output logic         mdio_command_write,
  output logic [31:0]  mdio_command,

  // ethernet-domain decoders of other units
  output logic         readout_access_strobe,
  output logic         playback_memory_strobe,
  output logic         spy_memory_strobe,
  output logic         unit_access_write,
  output logic [15:0]  unit_access_address,
  output logic [31:0]  unit_access_write_data,
  input  logic [31:0]  readout_access_read_data,
  input  logic         readout_access_done,
  input  logic [31:0]  playback_memory_read_data,
  input  logic         playback_memory_done,
  input  logic [31:0]  spy_memory_read_data,
  input  logic         spy_memory_done,

  // handshakes, index 0 core, 1 lane left, 2 lane right, 3 PHY receive
  output logic [7:0]   request_tag,
  output logic [3:0]   request_write,
  output logic [63:0]  request_address,
  output logic [127:0] request_write_data,
  input  logic [7:0]   acknowledge_tag,
  input  logic [3:0]   result_cut,
  input  logic [127:0] result_data,
  input  logic [3:0]   target_ready
);

  typedef enum logic [2:0] {
    LOCAL, HANDSHAKE, READOUT, PLAYBACK_MEMORY, SPY_MEMORY, UNMAPPED
  } target_t;

  logic        held_write;
  logic [15:0] held_address;
  logic [31:0] held_write_data;

  // address map, decoded from the held address and registered before it is used
  target_t target;
  logic [1:0] domain;
  logic writable;

  always_comb begin
    target = UNMAPPED;
    domain = 2'd0;
    writable = 1'b0;
    if (held_address[15:8] == 8'h00) begin
      case (held_address[7:0])
        8'h00, 8'h01, 8'h02, 8'h03, 8'h04, 8'h06, 8'h11, 8'h12, 8'h18: target = LOCAL;
        8'h05, 8'h07, 8'h08, 8'h10, 8'h15, 8'h16, 8'h17: begin
          target = LOCAL;
          writable = 1'b1;
        end
        8'h13, 8'h14: begin
          target = HANDSHAKE;
          domain = 2'd3;
          writable = 1'b1;
        end
        default: ;
      endcase
    end else if (held_address[15:8] == 8'h01) begin
      domain = 2'd0;
      if ((held_address[7:0] >= 8'h10 && held_address[7:0] <= 8'h19)
          || (held_address[7:0] >= 8'h23 && held_address[7:0] <= 8'h2C)
          || (held_address[7:0] >= 8'h40 && held_address[7:0] <= 8'h57)
          || (held_address[7:0] >= 8'h80 && held_address[7:0] <= 8'hC7)) begin
        target = HANDSHAKE;
        writable = 1'b1;
      end else if ((held_address[7:0] >= 8'h20 && held_address[7:0] <= 8'h22)
                   || held_address[7:0] == 8'h2D || held_address[7:0] == 8'h2E) begin
        target = HANDSHAKE;
      end
    end else if (held_address[15:9] == 7'b0000010) begin
      domain = held_address[8] ? 2'd2 : 2'd1;
      if (held_address[3:0] <= 4'd8) target = HANDSHAKE;
      writable = held_address[3:0] >= 4'd1 && held_address[3:0] <= 4'd7;
    end else if (held_address[15:8] == 8'h06) begin
      case (held_address[7:0])
        8'h00, 8'h02: begin
          target = HANDSHAKE;
          writable = 1'b1;
        end
        8'h01: target = HANDSHAKE;
        8'h03, 8'h04, 8'h05, 8'h06, 8'h07: begin
          target = READOUT;
          writable = 1'b1;
        end
        default: ;
      endcase
    end else if (held_address == 16'h0800 || held_address == 16'h0900) begin
      target = HANDSHAKE;
      writable = 1'b1;
    end else if (held_address == 16'h0801 || held_address == 16'h0901) begin
      target = HANDSHAKE;
    end else if (held_address >= 16'h4000 && held_address <= 16'h6FFF) begin
      target = PLAYBACK_MEMORY;
      writable = 1'b1;
    end else if (held_address >= 16'h8000 && held_address <= 16'hB3FF) begin
      target = SPY_MEMORY;
    end
  end

  // requesters
  logic [3:0]  issue, requester_done, settled, ready;
  logic [11:0] requester_status;
  logic [127:0] requester_read_data;

  genvar index;
  generate
    for (index = 0; index < 4; index++) begin : requester
      handshake_requester handshake (
        .clock,
        .power_on_reset,
        .reset,
        .issue(issue[index]),
        .write(held_write),
        .address(held_address),
        .write_data(held_write_data),
        .done(requester_done[index]),
        .status(requester_status[3*index +: 3]),
        .read_data(requester_read_data[32*index +: 32]),
        .settled(settled[index]),
        .ready(ready[index]),
        .request_tag(request_tag[2*index +: 2]),
        .access_write(request_write[index]),
        .access_address(request_address[16*index +: 16]),
        .access_write_data(request_write_data[32*index +: 32]),
        .acknowledge_tag(acknowledge_tag[2*index +: 2]),
        .result_cut(result_cut[index]),
        .result_data(result_data[32*index +: 32]),
        .target_ready(target_ready[index])
      );
    end
  endgenerate

  // board identity, sampled on the first edge after the power-on reset
  logic        identity_sampled;
  logic [5:0]  geographic_held;
  logic [31:0] eth_scratch;

  always_ff @(posedge clock or posedge power_on_reset) begin
    if (power_on_reset) identity_sampled <= 1'b0;
    else identity_sampled <= 1'b1;
  end

  assign mac_address = {16'h024C, 32'h314A4200 + 32'(geographic_held)};

  // access sequencing
  typedef enum logic [2:0] { IDLE, DECODE, DISPATCH, SETTLE, WAIT_DOMAIN, WAIT_UNIT } state_t;
  state_t state;
  logic [1:0] held_domain;
  target_t held_target;
  logic held_writable;
  logic ethernet_reset_pending;

  logic local_write;
  assign local_write = state == DISPATCH && held_write && held_target == LOCAL && held_writable;

  always_ff @(posedge clock) begin
    if (!identity_sampled) geographic_held <= geographic_address;
  end

  // A written IP_ADDRESS is put in use once the response to its request has left, so that the
  // response still goes out from the old address.
  logic [31:0] ip_register;
  logic        ip_change_pending;

  always_ff @(posedge clock or posedge power_on_reset) begin
    if (power_on_reset) begin
      ip_register <= 32'd0;
      ip_address <= 32'd0;
      ip_change_pending <= 1'b0;
      eth_scratch <= 32'd0;
    end else if (!identity_sampled) begin
      ip_register <= 32'hC0A82464 + 32'(geographic_address);
      ip_address <= 32'hC0A82464 + 32'(geographic_address);
    end else begin
      if (local_write && held_address[7:0] == 8'h10) begin
        ip_register <= held_write_data;
        ip_change_pending <= 1'b1;
      end else if (response_sent && ip_change_pending) begin
        ip_address <= ip_register;
        ip_change_pending <= 1'b0;
      end
      if (local_write && held_address[7:0] == 8'h08) eth_scratch <= held_write_data;
    end
  end

  // local read data, the value before any update in this cycle
  logic [31:0] local_read_data;

  always_comb begin
    case (held_address[7:0])
      8'h00: local_read_data = 32'h4C314A42;
      8'h01: local_read_data = BUILD_ID;
      8'h02: local_read_data = 32'h0000010C;
      8'h03: local_read_data = {26'd0, geographic_held};
      8'h04: local_read_data = {28'd0, ready};
      8'h06: local_read_data = {11'd0, clock_status};
      8'h07: local_read_data = clock_events;
      8'h08: local_read_data = eth_scratch;
      8'h10: local_read_data = ip_register;
      8'h11: local_read_data = 32'h0000024C;
      8'h12: local_read_data = mac_address[31:0];
      8'h15: local_read_data = rx_dropped;
      8'h16: local_read_data = tx_frames;
      8'h17: local_read_data = mdio_command_status;
      8'h18: local_read_data = {16'd0, mdio_read_data};
      default: local_read_data = 32'd0;
    endcase
  end

  assign clock_events_clear = local_write && held_address[7:0] == 8'h07;
  assign rx_dropped_clear = local_write && held_address[7:0] == 8'h15;
  assign tx_frames_clear = local_write && held_address[7:0] == 8'h16;
  assign mdio_command_write = local_write && held_address[7:0] == 8'h17;
  assign mdio_command = held_write_data;

  // units in the ethernet domain take the access fields as they are held
  assign unit_access_write = held_write;
  assign unit_access_address = held_address;
  assign unit_access_write_data = held_write_data;

  logic unit_done;
  logic [31:0] unit_read_data;

  always_comb begin
    case (held_target)
      READOUT: begin
        unit_done = readout_access_done;
        unit_read_data = readout_access_read_data;
      end
      PLAYBACK_MEMORY: begin
        unit_done = playback_memory_done;
        unit_read_data = playback_memory_read_data;
      end
      default: begin
        unit_done = spy_memory_done;
        unit_read_data = spy_memory_read_data;
      end
    endcase
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      state <= IDLE;
      held_domain <= 2'd0;
      held_target <= UNMAPPED;
      held_writable <= 1'b0;
      held_write <= 1'b0;
      held_address <= 16'd0;
      held_write_data <= 32'd0;
      issue <= 4'd0;
      readout_access_strobe <= 1'b0;
      playback_memory_strobe <= 1'b0;
      spy_memory_strobe <= 1'b0;
      bus_done <= 1'b0;
      bus_status <= 3'd0;
      bus_read_data <= 32'd0;
      reset_request <= 6'd0;
      ethernet_reset_pending <= 1'b0;
    end else begin
      issue <= 4'd0;
      readout_access_strobe <= 1'b0;
      playback_memory_strobe <= 1'b0;
      spy_memory_strobe <= 1'b0;
      bus_done <= 1'b0;
      reset_request <= 6'd0;

      // the ethernet reset waits until the response of its request has left
      if (response_sent && ethernet_reset_pending) begin
        reset_request[3] <= 1'b1;
        ethernet_reset_pending <= 1'b0;
      end

      case (state)
        IDLE: if (bus_request) begin
          held_write <= bus_write;
          held_address <= bus_address;
          held_write_data <= bus_write_data;
          state <= DECODE;
        end

        DECODE: begin
          held_domain <= domain;
          held_target <= target;
          held_writable <= writable;
          state <= DISPATCH;
        end

        DISPATCH: begin
          state <= IDLE;
          if (held_target == UNMAPPED || (held_write && !held_writable)) begin
            bus_done <= 1'b1;
            bus_status <= 3'd2;
            bus_read_data <= 32'd0;
          end else if (held_target == LOCAL) begin
            bus_done <= 1'b1;
            bus_status <= 3'd0;
            bus_read_data <= held_write ? 32'd0 : local_read_data;
            if (held_write && held_address[7:0] == 8'h05) begin
              reset_request <= {held_write_data[5:4], 1'b0, held_write_data[2:0]};
              if (held_write_data[3]) ethernet_reset_pending <= 1'b1;
            end
          end else if (held_target == HANDSHAKE) begin
            state <= SETTLE;
          end else begin
            state <= WAIT_UNIT;
            readout_access_strobe <= held_target == READOUT;
            playback_memory_strobe <= held_target == PLAYBACK_MEMORY;
            spy_memory_strobe <= held_target == SPY_MEMORY;
          end
        end

        // after an ethernet reset no domain is accessed until every earlier access has settled
        SETTLE: if (&settled) begin
          issue[held_domain] <= 1'b1;
          state <= WAIT_DOMAIN;
        end

        WAIT_DOMAIN: if (requester_done[held_domain]) begin
          bus_done <= 1'b1;
          bus_status <= requester_status[3*held_domain +: 3];
          bus_read_data <= held_write ? 32'd0 : requester_read_data[32*held_domain +: 32];
          state <= IDLE;
        end

        WAIT_UNIT: if (unit_done) begin
          bus_done <= 1'b1;
          bus_status <= 3'd0;
          bus_read_data <= held_write ? 32'd0 : unit_read_data;
          state <= IDLE;
        end

        default: state <= IDLE;
      endcase
    end
  end

endmodule
