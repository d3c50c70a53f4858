module output_framer
  import board_pkg::*;
  import line_code_pkg::encode_8b10b, line_code_pkg::crc16_byte;
#(
  parameter int SLOTS = 12,
  parameter bit PILEUP = (SLOTS > 12)
) (
  input  logic                             core_clock,
  input  logic                             core_reset,
  input  logic [6:0]                       event_cycle,

  // held from event cycle 174 until the next event's
  input  logic [SLOTS*JET_ET_BITS-1:0]     jet_et,
  input  logic [SLOTS*5-1:0]               jet_eta,
  input  logic [SLOTS*6-1:0]               jet_phi,
  // pileup is not sent in the first release
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SLOTS*JET_PILEUP_BITS-1:0] jet_pileup,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                             jet_overflow,
  input  logic                             jet_saturated,
  input  logic [SUM_BITS-1:0]              sum_et,
  input  logic [COMPONENT_BITS-1:0]        ex,
  input  logic [COMPONENT_BITS-1:0]        ey,
  input  logic [SUM_BITS-1:0]              met,
  input  logic [SUM_BITS-1:0]              ht,
  input  logic [COMPONENT_BITS-1:0]        hx,
  input  logic [COMPONENT_BITS-1:0]        hy,
  input  logic [SUM_BITS-1:0]              mht,
  input  logic                             tower_saturated,

  // sampled at event cycle 174
  input  logic [5:0]                       bad_link_count,
  input  logic                             input_error,
  input  logic                             holdover,
  input  logic                             playback,
  input  logic [11:0]                      event_crossing,
  // at least one link of the event was good
  input  logic                             event_crossing_valid,
  input  logic                             error_frames,
  input  logic [11:0]                      crossing,
  input  logic                             timing_valid,

  // payload as sent, from event cycle 175 to the next 174
  output logic [2*PAYLOAD_BITS-1:0]        frame_payload,

  output logic                             frame_strobe,
  output logic [5:0]                       frame_symbol_index,
  output logic [19:0]                      frame_code,

  // payload chunk r of both links, {link 1, link 0}, in the r-th cycle of payload_chunk_valid
  output logic                             payload_chunk_valid,
  output logic [127:0]                     payload_chunk,
  output logic                             payload_error
);

  localparam int LINKS = 2;
  localparam int SLOTS_PER_LINK = 8;
  localparam int JET_FIELD_BITS = 36;
  localparam int CHUNK_BITS = 64;
  localparam int CHUNKS = PAYLOAD_BITS / CHUNK_BITS;
  localparam logic [6:0] FLAGS_OUTPUT = 7'd1;
  localparam logic [6:0] FLAGS_ERROR = 7'd3;

  // Schedule in event cycles. The frame is latched at 174 while its first payload chunk is
  // loaded. Chunk r is loaded at 174 + r, its share of the CRC is formed at 175 + r and
  // folded into the CRC at 176 + r, after the header at 175, so the CRC is complete at 182.
  // Symbol s is prepared at 174 + 2s, encoded at 175 + 2s and on the port at 176 + 2s.
  localparam logic [6:0] LATCH_CYCLE = 7'(RESULT_CYCLE - EVENT_CYCLES);
  localparam logic [6:0] CRC_HEADER_CYCLE = LATCH_CYCLE + 7'd1;
  localparam logic [6:0] CRC_LAST_CYCLE = CRC_HEADER_CYCLE + 7'(CHUNKS);

  // payload of both links, from the held results
  logic [PAYLOAD_BITS-1:0] payload [LINKS];
  logic [STATUS_BITS-1:0]  status;

  always_comb begin
    for (int link = 0; link < LINKS; link++) begin
      payload[link] = '0;
      for (int slot = 0; slot < SLOTS_PER_LINK; slot++) begin
        int rank;
        rank = SLOTS_PER_LINK * link + slot;
        if (rank < SLOTS) begin
          payload[link][JET_FIELD_BITS*slot +: JET_ET_BITS] = jet_et[JET_ET_BITS*rank +: JET_ET_BITS];
          payload[link][JET_FIELD_BITS*slot + 14 +: 5] = jet_eta[5*rank +: 5];
          payload[link][JET_FIELD_BITS*slot + 19 +: 6] = jet_phi[6*rank +: 6];
          if (PILEUP)
            payload[link][JET_FIELD_BITS*slot + 25 +: JET_PILEUP_BITS] =
              jet_pileup[JET_PILEUP_BITS*rank +: JET_PILEUP_BITS];
        end
      end
    end
    payload[0][288 +: COMPONENT_BITS] = ex;
    payload[0][308 +: COMPONENT_BITS] = ey;
    payload[0][328 +: COMPONENT_BITS] = hx;
    payload[0][348 +: COMPONENT_BITS] = hy;
    payload[1][288 +: SUM_BITS] = sum_et;
    payload[1][307 +: SUM_BITS] = met;
    payload[1][326 +: SUM_BITS] = ht;
    payload[1][345 +: SUM_BITS] = mht;
    payload[1][364 +: STATUS_BITS] = status;
  end

  // Schedule decodes, registered a cycle ahead so that the enables of the wide registers start
  // from flip-flops. They follow the event cycle of the cycle before, which steps by one
  // except at a crossing reset that moves the schedule. The symbols prepared between a move
  // and the next latch are never sent, because the output path needs a whole frame of strobes
  // on the new schedule first. keep stops synthesis from sharing them with the other units'
  // decodes.
  logic latch, even_cycle, crc_header_now, crc_loading, crc_folding, pick_restart;

  (* keep *) always_ff @(posedge core_clock) begin
    latch <= event_cycle == LATCH_CYCLE - 7'd1;
    even_cycle <= event_cycle[0];
    crc_header_now <= event_cycle == CRC_HEADER_CYCLE - 7'd1;
    crc_loading <= event_cycle >= LATCH_CYCLE - 7'd1 && event_cycle < CRC_LAST_CYCLE - 7'd2;
    crc_folding <= event_cycle >= CRC_HEADER_CYCLE && event_cycle < CRC_LAST_CYCLE;
    pick_restart <= event_cycle == LATCH_CYCLE - 7'd2;
  end

  // schedule move
  logic [6:0] cycle_before;
  logic       moved;

  always_ff @(posedge core_clock or posedge core_reset) begin
    if (core_reset) cycle_before <= 7'(EVENT_CYCLES - 1);
    else cycle_before <= event_cycle;
  end

  assign moved = event_cycle != ((cycle_before == 7'(EVENT_CYCLES - 1)) ? 7'd0 : cycle_before + 7'd1);

  // frame latch
  // An event sends results only if the crossing counter was valid at its k = 0 and stayed
  // valid, with no core reset and no schedule move, up to the latch at 174. Two events
  // overlap, so one flag follows each: the newer from the last k = 0, the older from the one
  // before.
  logic                   error_frame, running, results_wanted;
  logic                   timing_since_newer, timing_since_older;
  logic [11:0]            frame_crossing;
  logic [6:0]             frame_flags;
  logic [8:0]             status_inputs;

  assign status = {4'b0000, jet_saturated, jet_overflow, tower_saturated, status_inputs};
  // an event without a good link has no results and goes out as an error frame
  assign results_wanted = !error_frames && timing_valid && timing_since_older && event_crossing_valid;

  always_ff @(posedge core_clock or posedge core_reset) begin
    if (core_reset) begin
      timing_since_newer <= 1'b0;
      timing_since_older <= 1'b0;
    end else if (event_cycle == 7'd0) begin
      timing_since_newer <= timing_valid;
      timing_since_older <= timing_since_newer && timing_valid && !moved;
    end else if (moved) begin
      timing_since_newer <= 1'b0;
      timing_since_older <= 1'b0;
    end else begin
      timing_since_newer <= timing_since_newer && timing_valid;
      timing_since_older <= timing_since_older && timing_valid;
    end
  end

  always_ff @(posedge core_clock or posedge core_reset) begin
    if (core_reset) begin
      running <= 1'b0;
      error_frame <= 1'b1;
      frame_crossing <= '0;
      frame_flags <= FLAGS_ERROR;
      status_inputs <= '0;
    end else if (latch) begin
      running <= 1'b1;
      error_frame <= !results_wanted;
      if (results_wanted) begin
        frame_crossing <= event_crossing;
        frame_flags <= FLAGS_OUTPUT;
      end else begin
        frame_crossing <= timing_valid ? crossing : 12'd0;
        frame_flags <= FLAGS_ERROR;
      end
      status_inputs <= {playback, holdover, bad_link_count, input_error};
    end
  end

  assign frame_payload = error_frame ? '0 : {payload[1], payload[0]};

  // Payload chunks of eight bytes: during the CRC cycles chunk r goes to the CRC, and during
  // the payload symbols the chunk register shifts out one byte a symbol and reloads after
  // its eighth.
  logic                  prepare, encode, payload_symbol, last_header_symbol, chunk_reload;
  logic [5:0]            prepare_symbol, prepare_symbol_next;
  logic [CHUNKS-1:0]     chunk_pick;
  logic [CHUNK_BITS-1:0] chunk_selected [LINKS];
  logic [CHUNK_BITS-1:0] chunk [LINKS];

  // chunk_pick is one-hot and set a cycle ahead; an error frame has a zero payload, and its
  // share of the CRC is cleared further on
  for (genvar link = 0; link < LINKS; link++) begin : g_chunk
    always_comb begin
      chunk_selected[link] = '0;
      for (int index = 0; index < CHUNKS; index++)
        chunk_selected[link] |= chunk_pick[index] ? payload[link][CHUNK_BITS*index +: CHUNK_BITS] : '0;
    end
  end

  // header bytes 1 to 3 of each link, as h[23:0] = {flags, link, crossing}
  function automatic logic [23:0] header_low(input logic [11:0] crossing_number, input logic link,
                                             input logic [6:0] flags);
    return {flags, 4'b0000, link, crossing_number};
  endfunction

  // The CRC steps are written as explicit XOR matrices, built here from crc16_byte, because
  // synthesis turns the byte-by-byte form into trees about twice as deep. Column i of an
  // effect table is the CRC change caused by input bit i alone.
  localparam int HEADER_INPUTS = 24;
  localparam int STEP_INPUTS = CHUNK_BITS + 16;

  function automatic logic [16*STEP_INPUTS-1:0] step_effects();
    logic [16*STEP_INPUTS-1:0] effects;
    logic [15:0]               value;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      value = crc16_byte(16'h0000, 8'(1) << bit_index);
      for (int byte_index = CHUNK_BITS/8 - 1; byte_index >= 0; byte_index--) begin
        effects[16*(8*byte_index + bit_index) +: 16] = value;
        value = crc16_byte(value, 8'h00);
      end
    end
    for (int state_bit = 0; state_bit < 16; state_bit++) begin
      value = 16'(1) << state_bit;
      for (int byte_index = 0; byte_index < CHUNK_BITS/8; byte_index++) value = crc16_byte(value, 8'h00);
      effects[16*(CHUNK_BITS + state_bit) +: 16] = value;
    end
    return effects;
  endfunction

  function automatic logic [16*HEADER_INPUTS-1:0] header_effects();
    logic [16*HEADER_INPUTS-1:0] effects;
    logic [15:0]                 value;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      value = crc16_byte(16'h0000, 8'(1) << bit_index);
      for (int byte_index = HEADER_INPUTS/8 - 1; byte_index >= 0; byte_index--) begin
        effects[16*(8*byte_index + bit_index) +: 16] = value;
        value = crc16_byte(value, 8'h00);
      end
    end
    return effects;
  endfunction

  function automatic logic [15:0] header_initial();
    logic [15:0] value;
    value = 16'hFFFF;
    for (int byte_index = 0; byte_index < HEADER_INPUTS/8; byte_index++) value = crc16_byte(value, 8'h00);
    return value;
  endfunction

  // the effect tables turned into one input mask per CRC bit
  function automatic logic [16*STEP_INPUTS-1:0] step_masks();
    logic [16*STEP_INPUTS-1:0] effects;
    effects = step_effects();
    for (int output_bit = 0; output_bit < 16; output_bit++)
      for (int index = 0; index < STEP_INPUTS; index++)
        step_masks[STEP_INPUTS*output_bit + index] = effects[16*index + output_bit];
  endfunction

  function automatic logic [16*HEADER_INPUTS-1:0] header_masks();
    logic [16*HEADER_INPUTS-1:0] effects;
    effects = header_effects();
    for (int output_bit = 0; output_bit < 16; output_bit++)
      for (int index = 0; index < HEADER_INPUTS; index++)
        header_masks[HEADER_INPUTS*output_bit + index] = effects[16*index + output_bit];
  endfunction

  localparam logic [16*STEP_INPUTS-1:0]   STEP_MASKS = step_masks();
  localparam logic [16*HEADER_INPUTS-1:0] HEADER_MASKS = header_masks();
  localparam logic [15:0]                 HEADER_INITIAL = header_initial();

  // CRC of header bytes 1 to 3 from the initial value
  function automatic logic [15:0] crc_header(input logic [HEADER_INPUTS-1:0] header);
    for (int output_bit = 0; output_bit < 16; output_bit++)
      crc_header[output_bit] = HEADER_INITIAL[output_bit]
                             ^ (^(header & HEADER_MASKS[HEADER_INPUTS*output_bit +: HEADER_INPUTS]));
  endfunction

  // CRC after eight more bytes, from the state and the chunk
  function automatic logic [15:0] crc_chunk(input logic [15:0] crc, input logic [CHUNK_BITS-1:0] bytes);
    for (int output_bit = 0; output_bit < 16; output_bit++)
      crc_chunk[output_bit] = ^({crc, bytes} & STEP_MASKS[STEP_INPUTS*output_bit +: STEP_INPUTS]);
  endfunction

  // symbol preparation on even event cycles, encoding on odd ones
  logic [2:0]  byte_count;
  logic        symbol_k;
  logic [7:0]  symbol_byte [LINKS];
  logic [7:0]  symbol_byte_next [LINKS];
  logic [15:0] frame_crc [LINKS];
  logic [15:0] chunk_share [LINKS];
  logic [LINKS-1:0] disparity;
  logic [9:0]  code [LINKS];
  logic [LINKS-1:0] disparity_next;

  // The symbol and chunk enables are registered a cycle ahead too. The registers that they
  // read change only in preparing cycles, which alternate, so their values a cycle ahead are
  // their values in the cycle of use.
  logic prepare_ahead, loading_ahead, chunk_load, chunk_shift;

  assign prepare_ahead = event_cycle[0] && (running || latch || event_cycle == LATCH_CYCLE - 7'd1);
  assign loading_ahead = event_cycle >= LATCH_CYCLE - 7'd1 && event_cycle < CRC_LAST_CYCLE - 7'd2;

  (* keep *) always_ff @(posedge core_clock) begin
    prepare     <= prepare_ahead;
    chunk_load  <= loading_ahead || (prepare_ahead && chunk_reload);
    chunk_shift <= !loading_ahead && prepare_ahead && !chunk_reload && payload_symbol;
  end

  assign encode = !even_cycle && running;
  assign prepare_symbol_next = latch ? 6'd1 : prepare_symbol + 6'd1;

  // the first payload chunk is loaded while symbol 5 is prepared
  assign chunk_reload = last_header_symbol || (payload_symbol && byte_count == 3'd7);

  for (genvar link = 0; link < LINKS; link++) begin : g_link
    logic [39:0] header;
    assign header = {frame_crc[link], header_low(frame_crossing, 1'(link), frame_flags)};
    always_comb begin
      if (latch) symbol_byte_next[link] = K28_5;
      else if (payload_symbol) symbol_byte_next[link] = error_frame ? 8'h00 : chunk[link][7:0];
      else begin
        case (prepare_symbol[2:0])
          3'd1: symbol_byte_next[link] = header[7:0];
          3'd2: symbol_byte_next[link] = header[15:8];
          3'd3: symbol_byte_next[link] = header[23:16];
          3'd4: symbol_byte_next[link] = header[31:24];
          default: symbol_byte_next[link] = header[39:32];
        endcase
      end
    end
    assign {disparity_next[link], code[link]} = encode_8b10b(symbol_byte[link], symbol_k, disparity[link]);
  end

  always_ff @(posedge core_clock or posedge core_reset) begin
    if (core_reset) begin
      chunk_pick <= CHUNKS'(1);
      prepare_symbol <= '0;
      payload_symbol <= 1'b0;
      last_header_symbol <= 1'b0;
      byte_count <= '0;
      symbol_k <= 1'b0;
      for (int link = 0; link < LINKS; link++) begin
        chunk[link] <= '0;
        frame_crc[link] <= '0;
        chunk_share[link] <= '0;
        symbol_byte[link] <= '0;
      end
    end else begin
      // CRC, which is linear: the payload chunk's share is formed a cycle before the state
      // takes it, so that neither step is a deep XOR tree
      for (int link = 0; link < LINKS; link++) begin
        chunk_share[link] <= error_frame ? '0 : crc_chunk(16'h0000, chunk[link]);
        if (crc_header_now)
          frame_crc[link] <= crc_header(header_low(frame_crossing, 1'(link), frame_flags));
        else if (crc_folding)
          frame_crc[link] <= crc_chunk(frame_crc[link], '0) ^ chunk_share[link];
      end

      // symbol bytes
      if (prepare) begin
        prepare_symbol <= prepare_symbol_next;
        payload_symbol <= prepare_symbol_next >= 6'(HEADER_SYMBOLS);
        last_header_symbol <= prepare_symbol_next == 6'(HEADER_SYMBOLS - 1);
        symbol_k <= latch;
        for (int link = 0; link < LINKS; link++) symbol_byte[link] <= symbol_byte_next[link];
      end

      // chunks, which the CRC cycles use before the payload symbols do
      if (pick_restart) chunk_pick <= CHUNKS'(1);
      if (crc_loading) begin
        chunk_pick <= {chunk_pick[CHUNKS-2:0], chunk_pick[CHUNKS-1]};
      end else if (prepare && chunk_reload) begin
        chunk_pick <= {chunk_pick[CHUNKS-2:0], chunk_pick[CHUNKS-1]};
        byte_count <= '0;
      end else if (prepare && payload_symbol) begin
        byte_count <= byte_count + 3'd1;
      end
      if (chunk_load)
        for (int link = 0; link < LINKS; link++) chunk[link] <= chunk_selected[link];
      else if (chunk_shift)
        for (int link = 0; link < LINKS; link++) chunk[link] <= chunk[link] >> 8;
    end
  end

  // chunk taps for the spy
  assign payload_chunk_valid = event_cycle >= CRC_HEADER_CYCLE && event_cycle < CRC_LAST_CYCLE;
  assign payload_chunk = {chunk[1], chunk[0]};
  assign payload_error = error_frame;

  // The symbol index of a strobe follows from the event cycle, not from the latch, so that the
  // strobes agree with a moved schedule from the cycle after the move. An encoding cycle is
  // odd, and its strobe comes at the even cycle after it.
  localparam logic [6:0] FIRST_ENCODE_CYCLE = LATCH_CYCLE + 7'd1;

  logic [5:0] encode_symbol;

  assign encode_symbol = (event_cycle >= FIRST_ENCODE_CYCLE)
                         ? 6'((event_cycle - FIRST_ENCODE_CYCLE) >> 1)
                         : 6'((event_cycle + 7'(EVENT_CYCLES) - FIRST_ENCODE_CYCLE) >> 1);

  // 8b/10b with the running disparity carried from frame to frame, RD- after reset
  always_ff @(posedge core_clock or posedge core_reset) begin
    if (core_reset) begin
      disparity <= '0;
      frame_strobe <= 1'b0;
      frame_symbol_index <= '0;
      frame_code <= '0;
    end else begin
      frame_strobe <= encode;
      if (encode) begin
        for (int link = 0; link < LINKS; link++) frame_code[10*link +: 10] <= code[link];
        disparity <= disparity_next;
        frame_symbol_index <= encode_symbol;
      end
    end
  end

endmodule
