// ============================================================================
// tx_unpack.sv  Transmit tone-map fetch and framer bit unpacking
// ============================================================================

module tx_unpack (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Control and status
  input  logic        tx_enable,
  input  logic        tx_issue_hold,
  output logic        tx_map_invalid_set,
  output logic        tx_last_error_set,
  output logic        tx_busy,

  // Framer port
  input  logic [31:0] frm_tx_data,
  input  logic        frm_tx_last,
  input  logic        frm_tx_valid,
  output logic        frm_tx_ready,

  // Transmit tone map
  output logic        txmap_dp_req,
  output logic        txmap_dp_write,
  output logic [8:0]  txmap_dp_addr,
  output logic [31:0] txmap_dp_wdata,
  output logic [31:0] txmap_dp_wmask,
  /* verilator lint_off UNUSEDSIGNAL */
  // Spare bits 15 and 31 are not used by this revision
  input  logic [31:0] txmap_rdata,
  /* verilator lint_on UNUSEDSIGNAL */

  // Output stage credit (tx_gain)
  input  logic        tx_room,
  input  logic        tx_drained,

  // Pair bundle (tx_trellis, tx_gain), valid in the issue cycle
  output logic        pair_valid,
  output logic        pair_terminate,
  output logic        pair_last,
  output logic [22:0] pair_data,
  output logic [3:0]  pair_load0,
  output logic [3:0]  pair_load1,
  output logic [10:0] pair_gain0,
  output logic [10:0] pair_gain1
);

  // A map slot is held from the read request until its pair is issued. Four
  // slots cover the read latency at one pair per cycle, and the capture
  // register and the three queue entries can hold all four during a stall.
  localparam logic [2:0] MAP_SLOTS = 3'd4;

  // ==========================================================================
  // Tone-map fetch
  // ==========================================================================

  logic [8:0]  read_pair;
  logic [2:0]  map_slots;
  logic        map_read;
  logic        fetch_issued;
  logic        fetch_return;
  logic        issue;

  assign map_read = ~tx_issue_hold & (map_slots < MAP_SLOTS) & ((read_pair != 9'd0) | tx_enable);

  assign txmap_dp_req   = map_read;
  assign txmap_dp_write = 1'b0;
  assign txmap_dp_addr  = read_pair;
  assign txmap_dp_wdata = '0;
  assign txmap_dp_wmask = '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pair    <= '0;
      map_slots    <= '0;
      fetch_issued <= 1'b0;
      fetch_return <= 1'b0;
    end else begin
      read_pair    <= read_pair + {8'd0, map_read};
      map_slots    <= map_slots + {2'd0, map_read} - {2'd0, issue};
      fetch_issued <= map_read;
      fetch_return <= fetch_issued;
    end
  end

  // ==========================================================================
  // Map capture and queue
  // ==========================================================================

  // Entry layout: {gain1, load1, gain0, load0}, spare bits dropped
  logic        capture_clk;
  logic [29:0] capture;
  logic        capture_valid;
  logic [29:0] queue [3];
  logic [1:0]  queue_count;
  logic        head_from_capture;
  logic        capture_issued;
  logic        queue_push;
  logic        queue_pop;
  logic [29:0] head;
  logic        head_valid;

  // Capture register
  // Loaded on every returning read, stall or not, so that a control-port
  // read granted in a later idle cycle cannot replace the pair's word.
  clock_gate u_capture_gate (
    .clock       (clk),
    .enable      (fetch_return),
    .test_enable (scan_en),
    .gated_clock (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      capture <= '0;
    end else begin
      capture <= {txmap_rdata[30:16], txmap_rdata[14:0]};
    end
  end

  // Head selection
  assign head_from_capture = (queue_count == 2'd0);
  assign head              = head_from_capture ? capture : queue[0];
  assign head_valid        = ~head_from_capture | capture_valid;
  assign capture_issued    = issue & head_from_capture;
  assign queue_push        = capture_valid & fetch_return & ~capture_issued;
  assign queue_pop         = issue & ~head_from_capture;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
      queue_count   <= '0;
    end else begin
      capture_valid <= fetch_return | (capture_valid & ~capture_issued);
      queue_count   <= queue_count + {1'b0, queue_push} - {1'b0, queue_pop};
    end
  end

  // Queue entries
  for (genvar entry = 0; entry < 3; entry++) begin : g_queue
    logic        entry_clk;
    logic        entry_shift;
    logic        entry_fill;
    logic [1:0]  fill_position;
    logic [29:0] entry_source;
    logic [29:0] entry_value;

    assign fill_position = queue_count - {1'b0, queue_pop};
    assign entry_shift   = queue_pop & (entry + 1 < queue_count);
    assign entry_fill    = queue_push & (fill_position == entry);

    clock_gate u_entry_gate (
      .clock       (clk),
      .enable      (entry_shift | entry_fill),
      .test_enable (scan_en),
      .gated_clock (entry_clk)
    );

    if (entry == 2) begin : g_tail
      assign entry_source = capture;
    end else begin : g_body
      assign entry_source = entry_shift ? queue[entry + 1] : capture;
    end

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_value <= '0;
      end else begin
        entry_value <= entry_source;
      end
    end

    assign queue[entry] = entry_value;
  end

  // ==========================================================================
  // Effective loads and bit count
  // ==========================================================================

  function automatic logic [3:0] usable_load(input logic [3:0] load);
    if (load == 4'd0) begin
      return 4'd1;
    end
    if (load > 4'd12) begin
      return 4'd12;
    end
    return load;
  endfunction

  logic [8:0]  issue_pair;
  logic        terminate;
  logic        last;
  logic [3:0]  raw_load0;
  logic [3:0]  raw_load1;
  logic [3:0]  load0;
  logic [3:0]  load1;
  logic [3:0]  bounded_load1;
  logic        one_bit_pair;
  logic        replaced;
  logic [4:0]  pair_bits;

  // Pair index
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_pair <= '0;
    end else begin
      issue_pair <= issue_pair + {8'd0, issue};
    end
  end

  assign terminate = (issue_pair[8:1] == 8'hff);
  assign last      = terminate & issue_pair[0];

  assign raw_load0     = head[3:0];
  assign raw_load1     = head[18:15];
  assign load0         = usable_load(raw_load0);
  assign bounded_load1 = usable_load(raw_load1);
  assign one_bit_pair  = (load0 == 4'd1) & (bounded_load1 == 4'd1);

  // Pairs 510 and 511 need two coded bits on the second tone to terminate
  assign load1 = (terminate & one_bit_pair) ? 4'd2 : bounded_load1;

  assign replaced = (load0 != raw_load0) | (load1 != raw_load1);

  assign pair_bits = {1'b0, load0} + {1'b0, load1} - (terminate ? 5'd3 : 5'd1);

  // ==========================================================================
  // Framer words and bit window
  // ==========================================================================

  // Word order is word0, word1, then the pin register
  logic        pin_clk;
  logic [31:0] pin_word;
  logic        pin_last;
  logic        pin_valid;
  logic        word0_clk;
  logic        word1_clk;
  logic [31:0] word0;
  logic [31:0] word1;
  logic        word0_last;
  logic        word1_last;
  logic [1:0]  word_count;
  logic [4:0]  bit_offset;
  logic        last_seen;

  logic [1:0]  words_held;
  logic [5:0]  span;
  logic        fits;
  logic [31:0] first_word;
  logic [31:0] second_word;
  logic        first_last;
  logic        second_last;
  logic [63:0] window;
  logic [1:0]  pops;
  logic [1:0]  remaining;
  logic        load_word0;
  logic        load_word1;
  logic        next_pin_valid;
  logic [1:0]  next_word_count;
  logic        demand;
  logic        final_last;
  logic        last_error;

  assign words_held  = word_count + {1'b0, pin_valid};
  assign span        = {1'b0, bit_offset} + {1'b0, pair_bits};
  assign fits        = (words_held > 2'd1) | ((words_held == 2'd1) & (span <= 6'd32)) | (span == 6'd0);

  assign first_word  = (word_count != 2'd0) ? word0 : pin_word;
  assign second_word = (word_count == 2'd2) ? word1 : pin_word;
  assign first_last  = (word_count != 2'd0) ? word0_last : pin_last;
  assign second_last = (word_count == 2'd2) ? word1_last : pin_last;
  assign window      = {second_word, first_word};

  // Issue
  assign issue = head_valid & fits & tx_room & ~tx_issue_hold;

  // Words used up by the pair
  // The last pair of a symbol also drops the padding of its final word, so
  // that the next symbol starts on a word.
  always_comb begin
    pops = 2'd0;
    if (issue) begin
      pops = {1'b0, span[5]};
      if (last && (span[4:0] != 5'd0)) begin
        pops = pops + 2'd1;
      end
    end
  end

  assign remaining       = words_held - pops;
  assign next_word_count = (remaining > 2'd2) ? 2'd2 : remaining;
  assign load_word0      = (remaining != 2'd0) & ~((pops == 2'd0) & (word_count != 2'd0));
  assign load_word1      = (remaining > 2'd1) & ~((pops == 2'd0) & (word_count == 2'd2));
  assign next_pin_valid  = frm_tx_ready ? frm_tx_valid : (remaining == 2'd3);
  assign demand          = tx_enable | (read_pair != 9'd0) | (map_slots != 3'd0);

  // Pin register
  clock_gate u_pin_gate (
    .clock       (clk),
    .enable      (frm_tx_ready),
    .test_enable (scan_en),
    .gated_clock (pin_clk)
  );

  always_ff @(posedge pin_clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_word <= '0;
      pin_last <= 1'b0;
    end else begin
      pin_word <= frm_tx_data;
      pin_last <= frm_tx_last;
    end
  end

  // Held words
  clock_gate u_word0_gate (
    .clock       (clk),
    .enable      (load_word0),
    .test_enable (scan_en),
    .gated_clock (word0_clk)
  );

  always_ff @(posedge word0_clk or negedge rst_n) begin
    if (!rst_n) begin
      word0      <= '0;
      word0_last <= 1'b0;
    end else if ((pops == 2'd1) && (word_count == 2'd2)) begin
      word0      <= word1;
      word0_last <= word1_last;
    end else begin
      word0      <= pin_word;
      word0_last <= pin_last;
    end
  end

  clock_gate u_word1_gate (
    .clock       (clk),
    .enable      (load_word1),
    .test_enable (scan_en),
    .gated_clock (word1_clk)
  );

  always_ff @(posedge word1_clk or negedge rst_n) begin
    if (!rst_n) begin
      word1      <= '0;
      word1_last <= 1'b0;
    end else begin
      word1      <= pin_word;
      word1_last <= pin_last;
    end
  end

  // Last-word check
  // The word that ends a symbol is known only at pair 511, so the flag of
  // each used-up word is kept until the next word is used up or the symbol
  // ends.
  always_comb begin
    final_last = last_seen;
    if (pops == 2'd1) begin
      final_last = first_last;
    end
    if (pops == 2'd2) begin
      final_last = second_last;
    end
  end

  assign last_error = issue & (((pops != 2'd0) & last_seen) | ((pops == 2'd2) & first_last) | (last & ~final_last));

  // Window state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_valid    <= 1'b0;
      frm_tx_ready <= 1'b0;
      word_count   <= '0;
      bit_offset   <= '0;
      last_seen    <= 1'b0;
    end else begin
      pin_valid    <= next_pin_valid;
      frm_tx_ready <= demand & (~next_pin_valid | (next_word_count != 2'd2));
      word_count   <= next_word_count;
      if (issue) begin
        bit_offset <= last ? 5'd0 : span[4:0];
        if (last) begin
          last_seen <= 1'b0;
        end else if (pops != 2'd0) begin
          last_seen <= first_last;
        end
      end
    end
  end

  // ==========================================================================
  // Pair bundle
  // ==========================================================================

  assign pair_valid     = issue;
  assign pair_terminate = terminate;
  assign pair_last      = last;
  assign pair_data      = window[{1'b0, bit_offset} +: 23];
  assign pair_load0     = load0;
  assign pair_load1     = load1;
  assign pair_gain0     = head[14:4];
  assign pair_gain1     = head[29:19];

  // ==========================================================================
  // Status
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_map_invalid_set <= 1'b0;
      tx_last_error_set  <= 1'b0;
      tx_busy            <= 1'b0;
    end else begin
      tx_map_invalid_set <= issue & replaced;
      tx_last_error_set  <= last_error;
      tx_busy            <= (read_pair != 9'd0) | (map_slots != 3'd0) | ~tx_drained;
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      assert (!(queue_push && !queue_pop && (queue_count == 2'd3)));
      assert (!(frm_tx_ready && pin_valid && (remaining == 2'd3)));
      assert (map_slots <= MAP_SLOTS);
      assert (!(issue && (pops > words_held)));
    end
  end

endmodule
