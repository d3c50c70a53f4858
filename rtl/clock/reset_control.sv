module reset_control #(
  parameter int POWER_ON_CYCLES = 1024,
  parameter int PLL_RESET_CYCLES = 125,
  parameter int LOCK_STABLE_CYCLES = 250,
  parameter int STEP_CYCLES = 8,
  parameter int PHY_RESET_CYCLES = 1250000,
  parameter int REQUEST_CYCLES = 125,
  parameter int BLOCK_CYCLES = 32
) (
  input  logic       eth_clock,
  input  logic       core_clock,
  input  logic       lane_left_clock,
  input  logic       lane_right_clock,
  input  logic       rgmii_rx_clock,

  input  logic       pll_left_lock,
  input  logic       right_clocks_ready,
  input  logic       left_reference_running,
  input  logic       lanes_hold,

  input  logic [5:0] reset_request,

  output logic       core_retained_block,
  input  logic       core_retained_block_ack,
  output logic       core_hold_done,

  output logic       pll_left_reset,
  output logic       edge_left_stop,
  output logic       divider_left_reset,

  output logic       power_on_reset,
  output logic       core_power_on_reset,
  output logic       core_reset,
  output logic       output_reset,
  output logic       lane_left_reset,
  output logic       lane_right_reset,
  output logic       eth_reset,
  output logic       phy_receive_reset,
  output logic       phy_reset_n,

  output logic       clocks_left_ready,
  output logic       core_ready,
  output logic       lane_left_ready,
  output logic       lane_right_ready,
  output logic       eth_ready
);

  localparam int POWER_ON_BITS = $clog2(POWER_ON_CYCLES + 1);
  localparam int WAIT_LONGEST = LOCK_STABLE_CYCLES > PLL_RESET_CYCLES ? LOCK_STABLE_CYCLES
                                                                      : PLL_RESET_CYCLES;
  localparam int WAIT_BITS = $clog2((WAIT_LONGEST > STEP_CYCLES ? WAIT_LONGEST : STEP_CYCLES) + 1);
  localparam int PHY_BITS = $clog2(PHY_RESET_CYCLES + 1);

  // power-on counter
  // It has no reset: its flip-flops start at zero after configuration, which the initial
  // value states for synthesis and simulation alike. The hold starts low and rises on the first
  // Ethernet edge, so every asynchronous reset behind it sees an edge even before its own clock
  // runs; a reset that is high from time zero is never applied by an edge-triggered model.
  /* verilator lint_off PROCASSINIT */
  logic [POWER_ON_BITS-1:0] power_on_count = '0;
  logic                     power_on_hold = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge eth_clock) begin
    if (power_on_count != POWER_ON_BITS'(POWER_ON_CYCLES)) power_on_count <= power_on_count + 1'b1;
    power_on_hold <= power_on_count != POWER_ON_BITS'(POWER_ON_CYCLES);
  end

  assign power_on_reset = power_on_hold;

  // register requests: bits 0 to 4 hold the core, left lane, right lane, Ethernet and PHY
  // receive domains for REQUEST_CYCLES after the request, bit 5 restarts the PHY reset
  localparam int REQUEST_BITS = $clog2(REQUEST_CYCLES + 1);

  logic [REQUEST_BITS-1:0] request_count [5];
  logic [4:0]              request_active;

  always_ff @(posedge eth_clock or posedge power_on_reset) begin
    if (power_on_reset) begin
      for (int i = 0; i < 5; i++) request_count[i] <= '0;
    end else begin
      for (int i = 0; i < 5; i++)
        if (reset_request[i]) request_count[i] <= REQUEST_BITS'(REQUEST_CYCLES);
        else if (request_count[i] != '0) request_count[i] <= request_count[i] - 1'b1;
    end
  end

  always_comb
    for (int i = 0; i < 5; i++) request_active[i] = request_count[i] != '0;

  logic [PHY_BITS-1:0] phy_count;

  always_ff @(posedge eth_clock or posedge power_on_reset) begin
    if (power_on_reset) begin
      phy_count <= '0;
      phy_reset_n <= 1'b0;
    end else if (reset_request[5]) begin
      phy_count <= '0;
      phy_reset_n <= 1'b0;
    end else if (phy_count != PHY_BITS'(PHY_RESET_CYCLES)) begin
      phy_count <= phy_count + 1'b1;
    end else begin
      phy_reset_n <= 1'b1;
    end
  end

  // left sequencer: PLL_L takes its reference from the PLL that drives the right side, so it
  // starts once that PLL runs and the select is settled
  // The divider is released while the edge clock is stopped, so every CLKDIVF and gearbox of
  // the side starts on the same edge clock cycle. The start level is registered because the two
  // PLLs sit at opposite corners of the die.
  logic left_locked;

  bit_synchronizer left_lock_sync (
    .clock(eth_clock),
    .data_in(pll_left_lock),
    .data_out(left_locked)
  );

  typedef enum logic [2:0] {
    SIDE_RESET,
    SIDE_LOCK,
    SIDE_STOP,
    SIDE_RELEASE,
    SIDE_START,
    SIDE_READY
  } side_state_t;

  side_state_t left_state;
  logic [WAIT_BITS-1:0] left_wait;
  logic right_reference_running;

  always_ff @(posedge eth_clock or posedge power_on_reset) begin
    if (power_on_reset) right_reference_running <= 1'b0;
    else right_reference_running <= left_reference_running;
  end

  always_ff @(posedge eth_clock or posedge power_on_reset) begin
    if (power_on_reset) begin
      left_state <= SIDE_RESET;
      left_wait <= '0;
    end else begin
      left_wait <= left_wait + 1'b1;
      case (left_state)
        SIDE_RESET:
          if (!right_reference_running) left_wait <= '0;
          else if (left_wait == WAIT_BITS'(PLL_RESET_CYCLES)) begin
            left_state <= SIDE_LOCK;
            left_wait <= '0;
          end
        SIDE_LOCK:
          if (!left_locked) left_wait <= '0;
          else if (left_wait == WAIT_BITS'(LOCK_STABLE_CYCLES)) begin
            left_state <= SIDE_STOP;
            left_wait <= '0;
          end
        SIDE_STOP, SIDE_RELEASE, SIDE_START:
          if (left_wait == WAIT_BITS'(STEP_CYCLES)) begin
            left_state <= side_state_t'(left_state + 1'b1);
            left_wait <= '0;
          end
        default: left_wait <= '0;
      endcase
      if (!right_reference_running
          || (left_state != SIDE_RESET && left_state != SIDE_LOCK && !left_locked)) begin
        left_state <= SIDE_RESET;
        left_wait <= '0;
      end
    end
  end

  always_ff @(posedge eth_clock or posedge power_on_reset) begin
    if (power_on_reset) begin
      pll_left_reset <= 1'b1;
      edge_left_stop <= 1'b0;
      divider_left_reset <= 1'b1;
      clocks_left_ready <= 1'b0;
    end else begin
      pll_left_reset <= left_state == SIDE_RESET;
      edge_left_stop <= left_state == SIDE_STOP || left_state == SIDE_RELEASE;
      divider_left_reset <= left_state != SIDE_RELEASE && left_state != SIDE_START
                            && left_state != SIDE_READY;
      clocks_left_ready <= left_state == SIDE_READY;
    end
  end

  // core hold with the retained-write block
  // The block goes up first, and the hold follows on the core's acknowledge or after
  // BLOCK_CYCLES, because a stopped core clock cannot write. An acknowledge counts only if it
  // has been seen low since the last block was lifted, so a stale one is never taken. The block
  // is lifted once the core reports ready again after the release.
  typedef enum logic [1:0] {
    CORE_RUN,
    CORE_BLOCK,
    CORE_HOLD,
    CORE_RELEASE
  } core_state_t;

  localparam int BLOCK_BITS = $clog2(BLOCK_CYCLES + 1);

  core_state_t core_state;
  logic [BLOCK_BITS-1:0] block_count;
  logic core_hold_wanted, block_acknowledged, acknowledge_cleared;

  bit_synchronizer acknowledge_sync (
    .clock(eth_clock),
    .data_in(core_retained_block_ack),
    .data_out(block_acknowledged)
  );

  assign core_hold_wanted = !right_clocks_ready || request_active[0];

  always_ff @(posedge eth_clock or posedge power_on_reset) begin
    if (power_on_reset) begin
      core_state <= CORE_HOLD;
      block_count <= '0;
      acknowledge_cleared <= 1'b0;
    end else begin
      if (core_state == CORE_RUN || core_state == CORE_BLOCK) begin
        if (!block_acknowledged) acknowledge_cleared <= 1'b1;
      end else begin
        acknowledge_cleared <= 1'b0;
      end
      case (core_state)
        CORE_RUN: begin
          block_count <= '0;
          if (core_hold_wanted) core_state <= CORE_BLOCK;
        end
        CORE_BLOCK: begin
          block_count <= block_count + 1'b1;
          if ((block_acknowledged && acknowledge_cleared) || block_count == BLOCK_BITS'(BLOCK_CYCLES))
            core_state <= CORE_HOLD;
        end
        CORE_HOLD:
          if (!core_hold_wanted && !core_ready) core_state <= CORE_RELEASE;
        default:
          if (core_hold_wanted) core_state <= CORE_HOLD;
          else if (core_ready) core_state <= CORE_RUN;
      endcase
    end
  end

  // domain holds, registered so that the asynchronous assertion is free of glitches
  logic hold_core, hold_lane_right, hold_lane_left, hold_eth, hold_phy_receive;

  always_ff @(posedge eth_clock or posedge power_on_reset) begin
    if (power_on_reset) begin
      core_retained_block <= 1'b1;
      core_hold_done <= 1'b1;
      hold_core <= 1'b1;
      hold_lane_right <= 1'b1;
      hold_lane_left <= 1'b1;
      hold_eth <= 1'b1;
      hold_phy_receive <= 1'b1;
    end else begin
      core_retained_block <= core_state != CORE_RUN || core_hold_wanted;
      core_hold_done <= core_state == CORE_HOLD;
      hold_core <= core_state == CORE_HOLD;
      hold_lane_right <= !right_clocks_ready || lanes_hold || request_active[2];
      hold_lane_left <= left_state != SIDE_READY || lanes_hold || request_active[1];
      hold_eth <= request_active[3];
      hold_phy_receive <= request_active[4];
    end
  end

  // release in each domain
  reset_synchronizer core_power_on_release (
    .clock(core_clock),
    .reset_in(power_on_reset),
    .reset_out(core_power_on_reset)
  );

  reset_synchronizer core_release (
    .clock(core_clock),
    .reset_in(hold_core),
    .reset_out(core_reset)
  );

  // the output path runs on the right lane clock but follows the core hold
  reset_synchronizer output_release (
    .clock(lane_right_clock),
    .reset_in(hold_core),
    .reset_out(output_reset)
  );

  reset_synchronizer lane_right_release (
    .clock(lane_right_clock),
    .reset_in(hold_lane_right),
    .reset_out(lane_right_reset)
  );

  reset_synchronizer lane_left_release (
    .clock(lane_left_clock),
    .reset_in(hold_lane_left),
    .reset_out(lane_left_reset)
  );

  // The Ethernet reset is synchronous to its own clock, one edge after the hold, so every path
  // from it and from the registers it clears is timed as an ordinary Ethernet path.
  always_ff @(posedge eth_clock or posedge power_on_reset) begin
    if (power_on_reset) eth_reset <= 1'b1;
    else eth_reset <= hold_eth;
  end

  reset_synchronizer phy_receive_release (
    .clock(rgmii_rx_clock),
    .reset_in(hold_phy_receive),
    .reset_out(phy_receive_reset)
  );

  // ready levels back in the Ethernet domain
  bit_synchronizer #(.WIDTH(3)) ready_sync (
    .clock(eth_clock),
    .data_in({!core_reset, !lane_left_reset, !lane_right_reset}),
    .data_out({core_ready, lane_left_ready, lane_right_ready})
  );

  assign eth_ready = !eth_reset;

endmodule
