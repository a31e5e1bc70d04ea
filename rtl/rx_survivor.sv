// ============================================================================
// rx_survivor.sv  Survivor banks, traceback passes and step stream
// ============================================================================

module rx_survivor (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        dec_valid,
  input  logic [8:0]  dec_pair,
  input  logic [31:0] dec_decisions,
  input  logic [15:0] dec_side,
  input  logic [3:0]  dec_best_state,

  input  logic        rx_accept,
  input  logic [8:0]  rx_accept_pair,
  output logic        rx_room,

  output logic        surv0_dp_req,
  output logic        surv0_dp_write,
  output logic [5:0]  surv0_dp_addr,
  output logic [63:0] surv0_dp_wdata,
  output logic [63:0] surv0_dp_wmask,
  input  logic [63:0] surv0_rdata,

  output logic        surv1_dp_req,
  output logic        surv1_dp_write,
  output logic [5:0]  surv1_dp_addr,
  output logic [63:0] surv1_dp_wdata,
  output logic [63:0] surv1_dp_wmask,
  input  logic [63:0] surv1_rdata,

  output logic        surv2_dp_req,
  output logic        surv2_dp_write,
  output logic [5:0]  surv2_dp_addr,
  output logic [63:0] surv2_dp_wdata,
  output logic [63:0] surv2_dp_wmask,
  input  logic [63:0] surv2_rdata,

  output logic        surv3_dp_req,
  output logic        surv3_dp_write,
  output logic [5:0]  surv3_dp_addr,
  output logic [63:0] surv3_dp_wdata,
  output logic [63:0] surv3_dp_wmask,
  input  logic [63:0] surv3_rdata,

  output logic        step_valid,
  output logic [8:0]  step_pair,
  output logic [2:0]  step_subset,
  output logic [15:0] step_side,
  input  logic        step_ready
);

  localparam logic [1:0] IDLE   = 2'd0;
  localparam logic [1:0] MERGE  = 2'd1;
  localparam logic [1:0] HOLD   = 2'd2;
  localparam logic [1:0] DECODE = 2'd3;

  // Predecessor of t for decision d = {u2, u1}
  function automatic logic [3:0] predecessor(input logic [3:0] t, input logic [1:0] d);
    return {t[2] ^ d[1], t[1] ^ d[0] ^ d[1], t[0] ^ t[3] ^ d[1], t[3]};
  endfunction

  // Block b of every symbol lives in bank b mod 4, and the global block
  // count modulo 16 equals the block index in the symbol, so all positions
  // below are kept modulo 16 blocks and compared by their distance.
  logic [3:0] next_decode;
  logic [3:0] next_pass;
  logic [6:0] next_word;

  // --------------------------------------------------------------------------
  // Bank writes
  // --------------------------------------------------------------------------

  // A decision word is written with the odd step of its pair. A side word
  // is written in the cycle after its fourth step, which never carries a
  // decision write.
  logic [31:0] even_decisions;
  logic        even_clk;
  logic        decision_write;
  logic        side_flush;
  logic [3:0]  side_block;
  logic [2:0]  side_word;
  logic [63:0] side_data;
  logic [63:0] write_data;

  clock_gate u_even_gate (
    .clock       (clk),
    .enable      (dec_valid & ~dec_pair[0]),
    .test_enable (scan_en),
    .gated_clock (even_clk)
  );

  always_ff @(posedge even_clk or negedge rst_n) begin
    if (!rst_n)
      even_decisions <= 32'd0;
    else
      even_decisions <= dec_decisions;
  end

  for (genvar s = 0; s < 4; s++) begin : g_slot
    logic        slot_clk;
    logic [15:0] side;

    clock_gate u_slot_gate (
      .clock       (clk),
      .enable      (dec_valid & (dec_pair[1:0] == 2'(s))),
      .test_enable (scan_en),
      .gated_clock (slot_clk)
    );

    always_ff @(posedge slot_clk or negedge rst_n) begin
      if (!rst_n)
        side <= 16'd0;
      else
        side <= dec_side;
    end

    assign side_data[16*s +: 16] = side;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      side_flush <= 1'b0;
      side_block <= 4'd0;
      side_word  <= 3'd0;
    end else begin
      side_flush <= dec_valid & (dec_pair[1:0] == 2'd3);
      side_block <= dec_pair[8:5];
      side_word  <= dec_pair[4:2];
    end
  end

  assign decision_write = dec_valid & dec_pair[0];
  assign write_data     = side_flush ? side_data : {dec_decisions, even_decisions};

  // --------------------------------------------------------------------------
  // Pass requests
  // --------------------------------------------------------------------------

  // Pass k is requested two cycles after the last step of block k, when the
  // ACS best state is ready. The pass that decodes block 15 alone follows
  // pass 15 on the engine and is numbered 0.
  logic       block_end;
  logic       block_end_late;
  logic [3:0] end_block;
  logic [3:0] late_block;
  logic       pass_pending;
  logic [3:0] pending_state;
  logic [3:0] fresh_state;
  logic       final_ready;
  logic       pass_ready;
  logic       engine_free;
  logic       pass_start;
  logic [3:0] start_state;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_end      <= 1'b0;
      block_end_late <= 1'b0;
      end_block      <= 4'd0;
      late_block     <= 4'd0;
    end else begin
      block_end      <= dec_valid & (dec_pair[4:0] == 5'd31) & (dec_pair[8:5] != 4'd0);
      block_end_late <= block_end;
      end_block      <= dec_pair[8:5];
      late_block     <= end_block;
    end
  end

  assign fresh_state = (next_pass == 4'd15) ? 4'd0 : dec_best_state;
  assign final_ready = next_pass == 4'd0;
  assign pass_ready  = final_ready | pass_pending | block_end_late;
  assign pass_start  = engine_free & pass_ready;
  assign start_state = final_ready ? 4'd0 : pass_pending ? pending_state : fresh_state;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_pending  <= 1'b0;
      pending_state <= 4'd0;
      next_pass     <= 4'd1;
    end else begin
      if (pass_start)
        pass_pending <= 1'b0;
      else if (block_end_late)
        pass_pending <= 1'b1;
      if (block_end_late & ~pass_pending)
        pending_state <= fresh_state;
      if (pass_start)
        next_pass <= next_pass + 4'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Traceback engine
  // --------------------------------------------------------------------------

  // A pass merges through its own block, then decodes the block before it
  // into one half of the reversal buffer. The decode waits in HOLD while
  // that half still holds steps the stream has not taken.
  logic [1:0] phase;
  logic [3:0] engine_block;
  logic [3:0] engine_word;
  logic [3:0] engine_state;
  logic       engine_first;
  logic [1:0] reversal_full;
  logic       decode_free;
  logic       read_issue;
  logic       read_decode;
  logic [1:0] read_bank;

  assign decode_free = ~reversal_full[~engine_block[0]];
  assign engine_free = (phase == IDLE) | ((phase == DECODE) & (engine_word == 4'd0));
  assign read_issue  = (phase == MERGE) | (phase == DECODE);
  assign read_decode = phase == DECODE;
  assign read_bank   = read_decode ? 2'(engine_block - 4'd1) : engine_block[1:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase        <= IDLE;
      engine_block <= 4'd0;
      engine_word  <= 4'd15;
      engine_state <= 4'd0;
      engine_first <= 1'b0;
      next_decode  <= 4'd0;
    end else begin
      if (read_issue)
        engine_word <= engine_word - 4'd1;
      if (read_issue)
        engine_first <= 1'b0;
      if (read_decode & (engine_word == 4'd0))
        next_decode <= engine_block;

      if (pass_start) begin
        engine_block <= next_pass;
        engine_word  <= 4'd15;
        engine_state <= start_state;
        engine_first <= 1'b1;
        if (!final_ready)
          phase <= MERGE;
        else if (!reversal_full[1])
          phase <= DECODE;
        else
          phase <= HOLD;
      end else begin
        case (phase)
          MERGE: begin
            if (engine_word == 4'd0)
              phase <= decode_free ? DECODE : HOLD;
          end
          HOLD: begin
            if (decode_free)
              phase <= DECODE;
          end
          DECODE: begin
            if (engine_word == 4'd0)
              phase <= IDLE;
          end
          default: begin
            phase <= IDLE;
          end
        endcase
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read tags and capture registers
  // --------------------------------------------------------------------------

  // Three tag stages to the read data and one to the selected word
  logic        tag_valid  [1:4];
  logic        tag_decode [1:4];
  logic        tag_first  [1:4];
  logic [1:0]  tag_bank   [1:4];
  logic [3:0]  tag_word   [1:4];
  logic        side_issue;
  logic [1:0]  side_flight;
  logic [63:0] bank_rdata [4];
  logic [63:0] captured   [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 1; i <= 4; i++) begin
        tag_valid[i]  <= 1'b0;
        tag_decode[i] <= 1'b0;
        tag_first[i]  <= 1'b0;
        tag_bank[i]   <= 2'd0;
        tag_word[i]   <= 4'd0;
      end
      side_flight <= 2'd0;
    end else begin
      tag_valid[1]  <= read_issue;
      tag_decode[1] <= read_decode;
      tag_first[1]  <= engine_first;
      tag_bank[1]   <= read_bank;
      tag_word[1]   <= engine_word;
      for (int i = 2; i <= 4; i++) begin
        tag_valid[i]  <= tag_valid[i-1];
        tag_decode[i] <= tag_decode[i-1];
        tag_first[i]  <= tag_first[i-1];
        tag_bank[i]   <= tag_bank[i-1];
        tag_word[i]   <= tag_word[i-1];
      end
      side_flight <= {side_flight[0], side_issue};
    end
  end

  assign bank_rdata[0] = surv0_rdata;
  assign bank_rdata[1] = surv1_rdata;
  assign bank_rdata[2] = surv2_rdata;
  assign bank_rdata[3] = surv3_rdata;

  for (genvar b = 0; b < 4; b++) begin : g_capture
    logic        capture_clk;
    logic        capture_load;
    logic [63:0] word;

    assign capture_load = (tag_valid[2] & (tag_bank[2] == 2'(b))) | (side_flight[1] & (next_word[4:3] == 2'(b)));

    clock_gate u_capture_gate (
      .clock       (clk),
      .enable      (capture_load),
      .test_enable (scan_en),
      .gated_clock (capture_clk)
    );

    always_ff @(posedge capture_clk or negedge rst_n) begin
      if (!rst_n)
        word <= 64'd0;
      else
        word <= bank_rdata[b];
    end

    assign captured[b] = word;
  end

  // --------------------------------------------------------------------------
  // Trace and reversal buffer
  // --------------------------------------------------------------------------

  // Two steps per word, odd step first, stored by step position
  logic        select_clk;
  logic [63:0] selected;
  logic [3:0]  trace_state;
  logic [3:0]  state_in;
  logic [3:0]  state_mid;
  logic [63:0] trace_word;
  logic [1:0]  odd_decision;
  logic [1:0]  even_decision;
  logic        reversal_write;
  logic        reversal_half;
  logic [2:0]  reversal [64];

  // The banks sit in two channels, so the bank select is registered before
  // the trace step. The wires from both channels then have a cycle of their
  // own and the two-step trace loop stays local.
  clock_gate u_select_gate (
    .clock       (clk),
    .enable      (tag_valid[3]),
    .test_enable (scan_en),
    .gated_clock (select_clk)
  );

  always_ff @(posedge select_clk or negedge rst_n) begin
    if (!rst_n)
      selected <= 64'd0;
    else
      selected <= captured[tag_bank[3]];
  end

  assign trace_word     = selected;
  assign state_in       = tag_first[4] ? engine_state : trace_state;
  assign odd_decision   = trace_word[32 + 2*state_in +: 2];
  assign state_mid      = predecessor(state_in, odd_decision);
  assign even_decision  = trace_word[2*state_mid +: 2];
  assign reversal_write = tag_valid[4] & tag_decode[4];
  assign reversal_half  = tag_bank[4][0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      trace_state <= 4'd0;
    else if (tag_valid[4])
      trace_state <= predecessor(state_mid, even_decision);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int e = 0; e < 64; e++)
        reversal[e] <= 3'd0;
    end else if (reversal_write) begin
      reversal[{reversal_half, tag_word[4], 1'b1}] <= {odd_decision, state_in[3]};
      reversal[{reversal_half, tag_word[4], 1'b0}] <= {even_decision, state_mid[3]};
    end
  end

  // --------------------------------------------------------------------------
  // Side reads and step stream
  // --------------------------------------------------------------------------

  // One side word is read ahead. Its first step goes out straight from the
  // capture register and the other three wait in side_rest, which frees the
  // capture register before the bank is read again.
  logic [3:0]  stream_block;
  logic [4:0]  stream_step;
  logic        side_busy;
  logic        side_landed;
  logic [47:0] side_rest;
  logic        rest_clk;
  logic        step_clk;
  logic        step_load;
  logic        step_word_start;
  logic        step_available;
  logic [63:0] side_captured;
  logic [3:0]  bank_writing;
  logic [15:0] lane_side;

  assign next_word       = {stream_block, stream_step[4:2]} + 7'(stream_step[1:0] != 2'd0);
  assign side_issue      = ~side_busy & (next_word[6:3] != next_decode) & ~bank_writing[next_word[4:3]];
  assign side_captured   = captured[stream_block[1:0]];
  assign step_word_start = stream_step[1:0] == 2'd0;
  assign step_available  = reversal_full[stream_block[0]] & (~step_word_start | side_landed);
  assign step_load       = step_available & (~step_valid | step_ready);

  assign lane_side = (stream_step[1:0] == 2'd1) ? side_rest[15:0]
                   : (stream_step[1:0] == 2'd2) ? side_rest[31:16]
                   : (stream_step[1:0] == 2'd3) ? side_rest[47:32]
                   :                              side_captured[15:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_block  <= 4'd0;
      stream_step   <= 5'd0;
      side_busy     <= 1'b0;
      side_landed   <= 1'b0;
      step_valid    <= 1'b0;
      reversal_full <= 2'b00;
    end else begin
      step_valid <= step_load | (step_valid & ~step_ready);
      if (side_issue)
        side_busy <= 1'b1;
      if (side_flight[1])
        side_landed <= 1'b1;
      if (step_load & step_word_start) begin
        side_busy   <= 1'b0;
        side_landed <= 1'b0;
      end
      if (step_load)
        stream_step <= stream_step + 5'd1;
      if (step_load & (stream_step == 5'd31))
        stream_block <= stream_block + 4'd1;

      if (reversal_write & (tag_word[4] == 4'd0))
        reversal_full[reversal_half] <= 1'b1;
      if (step_load & (stream_step == 5'd31))
        reversal_full[stream_block[0]] <= 1'b0;
    end
  end

  clock_gate u_step_gate (
    .clock       (clk),
    .enable      (step_load),
    .test_enable (scan_en),
    .gated_clock (step_clk)
  );

  clock_gate u_rest_gate (
    .clock       (clk),
    .enable      (step_load & step_word_start),
    .test_enable (scan_en),
    .gated_clock (rest_clk)
  );

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      step_pair   <= 9'd0;
      step_subset <= 3'd0;
      step_side   <= 16'd0;
    end else begin
      step_pair   <= {stream_block, stream_step};
      step_subset <= reversal[{stream_block[0], stream_step}];
      step_side   <= lane_side;
    end
  end

  always_ff @(posedge rest_clk or negedge rst_n) begin
    if (!rst_n)
      side_rest <= 48'd0;
    else
      side_rest <= side_captured[63:16];
  end

  // --------------------------------------------------------------------------
  // Bank requests
  // --------------------------------------------------------------------------

  logic       bank_req       [4];
  logic       bank_write     [4];
  logic [5:0] bank_addr      [4];
  logic       decision_here  [4];
  logic       side_here      [4];
  logic       trace_here     [4];
  logic       side_read_here [4];

  for (genvar b = 0; b < 4; b++) begin : g_bank
    assign decision_here[b]  = decision_write & (dec_pair[6:5] == 2'(b));
    assign side_here[b]      = side_flush & (side_block[1:0] == 2'(b));
    assign trace_here[b]     = read_issue & (read_bank == 2'(b));
    assign side_read_here[b] = side_issue & (next_word[4:3] == 2'(b));

    assign bank_writing[b] = decision_here[b] | side_here[b];
    assign bank_req[b]     = bank_writing[b] | trace_here[b] | side_read_here[b];
    assign bank_write[b]   = bank_writing[b];
    assign bank_addr[b]    = decision_here[b] ? {2'b00, dec_pair[4:1]}
                           : side_here[b]     ? {3'b010, side_word}
                           : trace_here[b]    ? {2'b00, engine_word}
                           :                    {3'b010, next_word[2:0]};
  end

  assign surv0_dp_req   = bank_req[0];
  assign surv0_dp_write = bank_write[0];
  assign surv0_dp_addr  = bank_addr[0];
  assign surv0_dp_wdata = write_data;
  assign surv0_dp_wmask = {64{1'b1}};

  assign surv1_dp_req   = bank_req[1];
  assign surv1_dp_write = bank_write[1];
  assign surv1_dp_addr  = bank_addr[1];
  assign surv1_dp_wdata = write_data;
  assign surv1_dp_wmask = {64{1'b1}};

  assign surv2_dp_req   = bank_req[2];
  assign surv2_dp_write = bank_write[2];
  assign surv2_dp_addr  = bank_addr[2];
  assign surv2_dp_wdata = write_data;
  assign surv2_dp_wmask = {64{1'b1}};

  assign surv3_dp_req   = bank_req[3];
  assign surv3_dp_write = bank_write[3];
  assign surv3_dp_addr  = bank_addr[3];
  assign surv3_dp_wdata = write_data;
  assign surv3_dp_wmask = {64{1'b1}};

  // --------------------------------------------------------------------------
  // Room for the front end
  // --------------------------------------------------------------------------

  // A pair admitted now reaches the banks after the whole front end, and
  // the back end may stop at any time, so a pair is admitted only if what
  // it writes is already free: the decode reads of the block four back are
  // done, the side word it replaces has gone to the stream (which also
  // empties that bank's capture register before the next merge), and a
  // block end finds every earlier pass started. rx_room is registered and
  // fft_ready is registered from it, so besides the pair that can be
  // accepted now the check covers the two after it.
  logic [8:0] accepted_next;
  logic [8:0] room_base;

  function automatic logic admissible(input logic [8:0] pair, input logic [3:0] decode,
                                      input logic [6:0] word, input logic [3:0] pass);
    logic [3:0] block_lead;
    logic [6:0] word_lead;
    block_lead = pair[8:5] - decode;
    word_lead  = pair[8:2] - word;
    return (block_lead <= 4'd3) & (word_lead <= 7'd31)
         & ((pair[4:0] != 5'd31) | (pair[8:5] == 4'd0) | (pair[8:5] == pass));
  endfunction

  assign room_base = rx_accept ? rx_accept_pair + 9'd1 : accepted_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accepted_next <= 9'd0;
      rx_room       <= 1'b0;
    end else begin
      accepted_next <= room_base;
      rx_room       <= admissible(room_base, next_decode, next_word, next_pass)
                     & admissible(room_base + 9'd1, next_decode, next_word, next_pass)
                     & admissible(room_base + 9'd2, next_decode, next_word, next_pass);
    end
  end

  // --------------------------------------------------------------------------
  // Invariants
  // --------------------------------------------------------------------------

  logic [3:0] write_lead;
  logic [6:0] side_lead;
  logic [6:0] next_read;

  assign write_lead = dec_pair[8:5] - next_decode;
  assign next_read  = next_word + 7'(side_busy);
  assign side_lead  = {side_block, side_word} - next_read;

  // Only the assertions sample rst_n on the clock
  /* verilator lint_off SYNCASYNCNET */
  always @(posedge clk) begin
    if (rst_n) begin
      // The decode never writes a half the stream has not emptied
      assert (!(reversal_write & reversal_full[reversal_half]));

      // No bank word is overwritten before its decode read or its side read
      assert (!(decision_write & (write_lead > 4'd3)));
      assert (!(side_flush & (side_lead > 7'd31)));

      // One access per bank and cycle
      for (int b = 0; b < 4; b++) begin
        assert (!(bank_writing[b] & (trace_here[b] | side_read_here[b])));
        assert (!(trace_here[b] & side_read_here[b]));
      end

      // A side word waiting in a capture register is not replaced by a trace read
      assert (!(read_issue & side_busy & (read_bank == next_word[4:3])));

      // At most one pass waits, and passes start in block order
      assert (!(block_end_late & (pass_pending | final_ready | (late_block != next_pass))));
    end
  end
  /* verilator lint_on SYNCASYNCNET */

endmodule
