module lane_registers #(
  parameter logic [31:0] CLEARED_COUNT = '0
) (
  input  logic        lane_clock,
  input  logic        lane_power_on_reset,
  input  logic        lane_reset,

  // handshake with the ethernet domain
  input  logic [1:0]  request_tag,
  input  logic        request_write,
  input  logic [15:0] request_address,
  input  logic [31:0] request_write_data,
  output logic [1:0]  acknowledge_tag,
  output logic        result_cut,
  output logic [31:0] result_data,
  output logic        ready,

  // sixteen links, link k in bit k, and one-cycle event pulses from each receiver
  input  logic [15:0]     aligned,
  input  logic [15:0]     zeroed,
  input  logic [16*7-1:0] delay_tap,
  input  logic [15:0]     code_error,
  input  logic [15:0]     disparity_error,
  input  logic [15:0]     crc_error,
  input  logic [15:0]     comma_error,
  input  logic [15:0]     realignment
);

  localparam int TYPES = 5;
  localparam int PENDING_BITS = 5;

  logic        access_strobe, access_write;
  logic [15:0] access_address;
  logic [31:0] access_write_data, access_read_data;

  handshake_target #(
    .SETTLE_EDGES(2)
  ) target (
    .clock(lane_clock),
    .power_on_reset(lane_power_on_reset),
    .reset(lane_reset),
    .block(1'b0),
    .request_tag,
    .request_write,
    .request_address,
    .request_write_data,
    .acknowledge_tag,
    .result_cut,
    .result_data,
    .ready,
    .access_strobe,
    .access_write,
    .access_address,
    .access_write_data,
    .access_read_data
  );

  logic [3:0] link, offset;
  assign link = access_address[7:4];
  assign offset = access_address[3:0];

  // Pulses are registered here and the clear one edge after its execution, so a pulse in the
  // cycle of the execution still meets the clear and is lost, as the register map requires.
  logic [TYPES-1:0] events [16];

  always_ff @(posedge lane_clock or posedge lane_reset)
    if (lane_reset) for (int l = 0; l < 16; l++) events[l] <= '0;
    else
      for (int l = 0; l < 16; l++)
        events[l] <= {realignment[l], comma_error[l], crc_error[l], disparity_error[l], code_error[l]};

  // offsets 1 to 4 and 7 hold a counter, 5 and 6 read 0
  logic [TYPES-1:0] type_select;

  always_comb begin
    type_select = '0;
    case (offset)
      4'd1: type_select[0] = 1'b1;
      4'd2: type_select[1] = 1'b1;
      4'd3: type_select[2] = 1'b1;
      4'd4: type_select[3] = 1'b1;
      4'd7: type_select[4] = 1'b1;
      default: ;
    endcase
  end

  // clear, one cycle after the execution
  logic [TYPES-1:0] clear_type;
  logic [15:0]      clear_link;
  logic             clear, clear_at_visit, clear_at_update, clear_at_write;
  logic [3:0]       visit_link, update_link, write_link;

  // the link comparisons are made a cycle ahead, against the updater's next position
  always_ff @(posedge lane_clock) begin
    clear_type <= type_select;
    for (int l = 0; l < 16; l++) clear_link[l] <= link == 4'(l);
    clear_at_visit <= link == visit_link + 4'd1;
    clear_at_update <= link == visit_link;
    clear_at_write <= link == update_link;
  end

  always_ff @(posedge lane_clock or posedge lane_reset) begin
    if (lane_reset) clear <= 1'b0;
    else clear <= access_strobe && access_write;
  end

  // round-robin updater
  logic       update_valid, write_valid;

  always_ff @(posedge lane_clock or posedge lane_reset) begin
    if (lane_reset) begin
      visit_link <= '0;
      update_valid <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      visit_link <= visit_link + 4'd1;
      update_valid <= 1'b1;
      write_valid <= update_valid;
    end
  end

  always_ff @(posedge lane_clock) begin
    update_link <= visit_link;
    write_link <= update_link;
  end

  logic [31:0] bus_counts [TYPES];
  logic [15:0] stale [TYPES];

  genvar t;
  generate
    for (t = 0; t < TYPES; t++) begin : counter_type
      logic [15:0] clear_now;
      logic        clear_type_now, clear_visit, clear_update, clear_write;
      assign clear_type_now = clear && clear_type[t];
      assign clear_now = clear_type_now ? clear_link : '0;
      assign clear_visit = clear_type_now && clear_at_visit;
      assign clear_update = clear_type_now && clear_at_update;
      assign clear_write = clear_type_now && clear_at_write;

      // Pulses collect in a pending count per link until the updater visits the link. A visit
      // comes exactly every 16 cycles and takes the count, and the pulse of the visit cycle
      // starts the next one, so a count holds at most 16 events and five bits never wrap.
      logic [PENDING_BITS-1:0] pending [16];

      always_ff @(posedge lane_clock or posedge lane_reset) begin
        if (lane_reset) begin
          for (int l = 0; l < 16; l++) pending[l] <= '0;
        end else begin
          for (int l = 0; l < 16; l++)
            if (clear_now[l]) pending[l] <= '0;
            else if (visit_link == 4'(l)) pending[l] <= PENDING_BITS'(events[l][t]);
            else pending[l] <= pending[l] + PENDING_BITS'(events[l][t]);
        end
      end

      // A stale word reads as CLEARED_COUNT (0 on the board) and is not added to. A clear and the
      // lane reset mark the word, and the updater's next write replaces it, so no sweep is needed.
      // A testbench sets CLEARED_COUNT near 0xFFFFFFFF to reach saturation quickly.
      logic write_clear;
      assign write_clear = write_valid && !clear_write;

      always_ff @(posedge lane_clock or posedge lane_reset) begin
        if (lane_reset) stale[t] <= '1;
        else stale[t] <= (stale[t] & ~(write_clear ? 16'd1 << write_link : 16'd0)) | clear_now;
      end

      (* ram_style = "distributed" *) logic [31:0] counts [16];
      logic [31:0]             update_base, write_count;
      logic [PENDING_BITS-1:0] update_pending;
      logic                    update_stale;
      logic [32:0]             sum, stale_sum, chosen;

      // read
      always_ff @(posedge lane_clock) begin
        update_base <= counts[visit_link];
        update_stale <= stale[t][visit_link] || clear_visit;
        update_pending <= clear_visit ? '0 : pending[visit_link];
      end

      // add, and drop the update when a clear reaches the link in flight
      assign sum = {1'b0, update_base} + 33'(update_pending);
      assign stale_sum = {1'b0, CLEARED_COUNT} + 33'(update_pending);
      assign chosen = update_stale ? stale_sum : sum;

      always_ff @(posedge lane_clock) begin
        if (clear_update) write_count <= CLEARED_COUNT;
        else write_count <= chosen[32] ? '1 : chosen[31:0];
      end

      // A clear in the write cycle leaves the word stale, so the old count written here is ignored.
      always_ff @(posedge lane_clock)
        if (write_valid) counts[write_link] <= write_count;

      assign bus_counts[t] = counts[link];
    end
  endgenerate

  // Read pipeline on the stable access fields: the addressed word of each counter memory, then
  // the register value. Neither stage has a reset, because the target takes the result an edge
  // after the execution and a half-cleared value must not reach it then. A read returns the
  // memory one lane cycle before its execution.
  logic [31:0] count_first;
  logic        stale_first;
  logic [1:0]  status_first;
  logic [6:0]  tap_first;
  logic [31:0] read_word;

  always_ff @(posedge lane_clock) begin
    count_first <= '0;
    stale_first <= 1'b0;
    for (int k = 0; k < TYPES; k++)
      if (type_select[k]) begin
        count_first <= bus_counts[k];
        stale_first <= stale[k][link];
      end
    status_first <= {zeroed[link], aligned[link]};
    tap_first <= delay_tap[7*link +: 7];

    if (offset == 4'd0) read_word <= {30'd0, status_first};
    else if (offset == 4'd8) read_word <= {25'd0, tap_first};
    else read_word <= stale_first ? CLEARED_COUNT : count_first;
  end

  assign access_read_data = read_word;

  // register_bus has already chosen the side, and a clear ignores its data
  /* verilator lint_off UNUSEDSIGNAL */
  logic unused;
  assign unused = ^{access_address[15:8], access_write_data};
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
