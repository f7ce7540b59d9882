// ============================================================================
// index_buffer.sv : fetched index words in two regfiles
// ============================================================================

module index_buffer (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic [3:0]   index_ret_valid,
  input  logic [31:0]  index_ret_tag,
  input  logic [255:0] index_ret_data,
  input  logic [3:0]   index_ret_error,
  output logic         index_ret_pause,

  output logic [1:0]   head_present,
  output logic [1:0]   read_error,
  input  logic [1:0]   read_take,
  input  logic         read_hold,
  output logic [127:0] read_data,
  output logic [1:0]   credit_return
);

  localparam int RETURNS     = 4;
  localparam int PAUSE_LEVEL = 1;

  // Write queue depth
  // A bank at PAUSE_LEVEL words can take four returns and drain one in each
  // of the two cycles before the pause stops the return ports, which ends at
  // PAUSE_LEVEL + 6 words.
  localparam int QUEUE_DEPTH_WORDS = PAUSE_LEVEL + 2 * (RETURNS - 1);

  // Return fields
  logic [7:0]  return_slot [RETURNS];
  logic [63:0] return_word [RETURNS];

  always_comb begin
    for (int r = 0; r < RETURNS; r++) begin
      return_slot[r] = index_ret_tag[8*r +: 8];
      return_word[r] = index_ret_data[64*r +: 64];
    end
  end

  // Slot decodes
  // Every slot lookup goes through a predecoded one-hot select and an AND-OR,
  // and the second head slot uses the first slot's select shifted by one.
  function automatic logic [255:0] slot_decode(input logic [7:0] slot);
    logic [15:0] low;
    logic [15:0] high;

    for (int i = 0; i < 16; i++) begin
      low[i]  = slot[3:0] == 4'(i);
      high[i] = slot[7:4] == 4'(i);
    end
    for (int x = 0; x < 256; x++) begin
      slot_decode[x] = low[x % 16] & high[x / 16];
    end
  endfunction

  // Word state
  // One present and one failed bit for each slot, kept in flops beside the
  // regfiles.
  logic [255:0] present;
  logic [255:0] failed;
  logic [7:0]   read_pointer;
  logic [7:0]   take_slot [2];
  logic [1:0]   take_count;
  logic [255:0] return_hit [RETURNS];
  logic [255:0] pointer_select;
  logic [255:0] captured;
  logic [255:0] released;

  assign take_slot[0] = read_pointer;
  assign take_slot[1] = read_pointer + 8'd1;
  assign take_count   = {1'b0, read_take[0]} + {1'b0, read_take[1]};

  always_comb begin
    pointer_select = slot_decode(read_pointer);
    captured       = '0;
    for (int r = 0; r < RETURNS; r++) begin
      return_hit[r] = slot_decode(return_slot[r]) & {256{index_ret_valid[r]}};
      captured      = captured | return_hit[r];
    end
    released = ({256{read_take[0]}} & pointer_select) |
               ({256{read_take[1]}} & {pointer_select[254:0], pointer_select[255]});
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      present      <= '0;
      read_pointer <= '0;
    end else begin
      present <= captured | (present & ~released);
      if (read_take[1]) begin
        read_pointer <= take_slot[1] + 8'd1;
      end else if (read_take[0]) begin
        read_pointer <= take_slot[1];
      end
    end
  end

  // No two returns of one cycle carry the same slot, so the error bits of
  // the hits are simply ORed.
  logic [255:0] failed_input;

  always_comb begin
    failed_input = '0;
    for (int r = 0; r < RETURNS; r++) begin
      failed_input = failed_input | (return_hit[r] & {256{index_ret_error[r]}});
    end
  end

  always_ff @(posedge clk) begin
    for (int x = 0; x < 256; x++) begin
      if (captured[x]) begin
        failed[x] <= failed_input[x];
      end
    end
  end

  // Head lookahead
  // The present bits of the next four slots are looked up before the take
  // is known and picked by it at the end, which keeps the late take signal
  // off the 256-way lookup.
  logic [3:0] candidate;
  logic [1:0] head_present_next;
  logic [1:0] failed_next;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      logic [7:0] slot;

      slot         = read_pointer + 8'(c);
      candidate[c] = 1'b0;
      for (int x = 0; x < 256; x++) begin
        candidate[c] = candidate[c] | (pointer_select[x] & present[(x + c) % 256]);
      end
      for (int r = 0; r < RETURNS; r++) begin
        candidate[c] = candidate[c] || (index_ret_valid[r] && (return_slot[r] == slot));
      end
    end
    for (int c = 0; c < 2; c++) begin
      failed_next[c] = 1'b0;
      for (int x = 0; x < 256; x++) begin
        failed_next[c] = failed_next[c] | (pointer_select[x] & failed[(x + c) % 256]);
      end
    end
    case (take_count)
      2'd1:    head_present_next = candidate[2:1];
      2'd2:    head_present_next = candidate[3:2];
      default: head_present_next = candidate[1:0];
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_present <= '0;
    end else begin
      head_present <= head_present_next;
    end
  end

  // Write queues and regfiles
  logic [1:0]  bank_take;
  logic [6:0]  bank_word [2];
  logic [1:0]  queue_hit;
  logic [63:0] queue_hit_word [2];
  logic [63:0] regfile_read_data [2];
  logic [4:0]  queue_count [2];
  logic [4:0]  queue_count_next [2];
  logic [63:0] held_word [2];
  logic [63:0] bank_data [2];
  logic [1:0]  held_from_queue;
  logic        held_swap;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic [QUEUE_DEPTH_WORDS-1:0] head_onehot;
    logic [QUEUE_DEPTH_WORDS-1:0] tail_onehot;
    logic [QUEUE_DEPTH_WORDS-1:0] live;
    logic [6:0]                   entry_word_address [QUEUE_DEPTH_WORDS];
    logic [63:0]                  entry_word [QUEUE_DEPTH_WORDS];
    logic [RETURNS-1:0]           arrive;
    logic [3:0]                   rank_onehot [RETURNS];
    logic [2:0]                   arrive_total;
    logic                         drain;
    logic [6:0]                   drain_address;
    logic [63:0]                  drain_word;
    logic [QUEUE_DEPTH_WORDS-1:0] match;
    logic [QUEUE_DEPTH_WORDS-1:0] write_select [RETURNS];

    // Bank read port
    // Bank b serves whichever of the two head slots has parity b.
    assign bank_word[b] = (read_pointer[0] == 1'(b)) ? take_slot[0][7:1] : take_slot[1][7:1];
    assign bank_take[b] = (read_pointer[0] == 1'(b)) ? read_take[0] : read_take[1];

    // Arrivals
    always_comb begin
      arrive_total = 3'd0;
      for (int r = 0; r < RETURNS; r++) begin
        arrive[r]      = index_ret_valid[r] && (return_slot[r][0] == 1'(b));
        rank_onehot[r] = 4'd1 << arrive_total;
        arrive_total   = arrive_total + 3'(arrive[r]);
      end
      for (int r = 0; r < RETURNS; r++) begin
        for (int e = 0; e < QUEUE_DEPTH_WORDS; e++) begin
          write_select[r][e] = 1'b0;
          for (int j = 0; j < RETURNS; j++) begin
            write_select[r][e] = write_select[r][e] ||
                                 (arrive[r] && rank_onehot[r][j] &&
                                  tail_onehot[(e - j + QUEUE_DEPTH_WORDS) % QUEUE_DEPTH_WORDS]);
          end
        end
      end
    end

    for (genvar e = 0; e < QUEUE_DEPTH_WORDS; e++) begin : g_entry
      logic        entry_clk;
      logic [6:0]  arrive_address;
      logic [63:0] arrive_word;
      logic [6:0]  held_address;
      logic [63:0] held_entry_word;

      always_comb begin
        arrive_address = '0;
        arrive_word    = '0;
        for (int r = 0; r < RETURNS; r++) begin
          arrive_address = arrive_address | ({7{write_select[r][e]}} & return_slot[r][7:1]);
          arrive_word    = arrive_word | ({64{write_select[r][e]}} & return_word[r]);
        end
      end

      gsu_clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (write_select[0][e] || write_select[1][e] || write_select[2][e] || write_select[3][e]),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        held_address    <= arrive_address;
        held_entry_word <= arrive_word;
      end

      assign entry_word_address[e] = held_address;
      assign entry_word[e]         = held_entry_word;
    end

    // Search
    // A word that is read from the queue is no longer matched, because its
    // slot can be fetched again before the stale entry drains.
    always_comb begin
      queue_hit_word[b] = '0;
      for (int e = 0; e < QUEUE_DEPTH_WORDS; e++) begin
        match[e]          = live[e] && (entry_word_address[e] == bank_word[b]);
        queue_hit_word[b] = queue_hit_word[b] | ({64{match[e]}} & entry_word[e]);
      end
      queue_hit[b] = match != '0;
    end

    // Drain
    assign drain               = queue_count[b] != 5'd0;
    assign queue_count_next[b] = queue_count[b] + 5'(arrive_total) - 5'(drain);

    always_comb begin
      drain_address = '0;
      drain_word    = '0;
      for (int e = 0; e < QUEUE_DEPTH_WORDS; e++) begin
        drain_address = drain_address | ({7{head_onehot[e]}} & entry_word_address[e]);
        drain_word    = drain_word | ({64{head_onehot[e]}} & entry_word[e]);
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        head_onehot    <= QUEUE_DEPTH_WORDS'(1);
        tail_onehot    <= QUEUE_DEPTH_WORDS'(1);
        live           <= '0;
        queue_count[b] <= '0;
      end else begin
        if (drain) begin
          head_onehot <= {head_onehot[QUEUE_DEPTH_WORDS-2:0], head_onehot[QUEUE_DEPTH_WORDS-1]};
        end
        case (arrive_total)
          3'd1:    tail_onehot <= {tail_onehot[QUEUE_DEPTH_WORDS-2:0], tail_onehot[QUEUE_DEPTH_WORDS-1]};
          3'd2:    tail_onehot <= {tail_onehot[QUEUE_DEPTH_WORDS-3:0], tail_onehot[QUEUE_DEPTH_WORDS-1:QUEUE_DEPTH_WORDS-2]};
          3'd3:    tail_onehot <= {tail_onehot[QUEUE_DEPTH_WORDS-4:0], tail_onehot[QUEUE_DEPTH_WORDS-1:QUEUE_DEPTH_WORDS-3]};
          3'd4:    tail_onehot <= {tail_onehot[QUEUE_DEPTH_WORDS-5:0], tail_onehot[QUEUE_DEPTH_WORDS-1:QUEUE_DEPTH_WORDS-4]};
          default: tail_onehot <= tail_onehot;
        endcase
        for (int e = 0; e < QUEUE_DEPTH_WORDS; e++) begin
          logic written;
          written = 1'b0;
          for (int r = 0; r < RETURNS; r++) begin
            written = written || write_select[r][e];
          end
          if (written) begin
            live[e] <= 1'b1;
          end else if ((drain && head_onehot[e]) || (bank_take[b] && match[e])) begin
            live[e] <= 1'b0;
          end
        end
        queue_count[b] <= queue_count_next[b];
      end
    end

    gsu_regfile_128x64 u_regfile (
      .clk           (clk),
      .write_enable  (drain),
      .write_address (drain_address),
      .write_data    (drain_word),
      .read_enable   (bank_take[b] && !queue_hit[b]),
      .read_address  (bank_word[b]),
      .read_data     (regfile_read_data[b])
    );

    // Held words
    // The regfile output lasts one cycle, so a word that address_gen can't
    // use yet is copied here and shown again.
    logic        held_clk;
    logic [63:0] held;

    gsu_clock_gate u_held_gate (
      .clk         (clk),
      .enable      (read_hold || (bank_take[b] && queue_hit[b])),
      .test_enable (scan_en),
      .gated_clk   (held_clk)
    );

    always_ff @(posedge held_clk) begin
      held <= read_hold ? bank_data[b] : queue_hit_word[b];
    end

    assign held_word[b] = held;

    always_ff @(posedge clk) begin
      if (rst) begin
        held_from_queue[b] <= 1'b0;
      end else begin
        held_from_queue[b] <= read_hold || (bank_take[b] && queue_hit[b]);
      end
    end

    assign bank_data[b] = held_from_queue[b] ? held_word[b] : regfile_read_data[b];
  end

  // Read data, oldest word low
  always_ff @(posedge clk) begin
    if (rst) begin
      held_swap     <= 1'b0;
      credit_return <= '0;
    end else begin
      if (!read_hold) begin
        held_swap <= read_pointer[0];
      end
      credit_return <= read_take;
    end
  end

  always_ff @(posedge clk) begin
    if (!read_hold) begin
      read_error <= failed_next;
    end
  end

  assign read_data = held_swap ? {bank_data[0], bank_data[1]} : {bank_data[1], bank_data[0]};

  // Pause
  // The returns accepted in the cycle before the pause rises still land, so
  // it rises as soon as a bank holds more than one word.
  always_ff @(posedge clk) begin
    if (rst) begin
      index_ret_pause <= 1'b0;
    end else begin
      index_ret_pause <= (queue_count_next[0] > 5'(PAUSE_LEVEL)) || (queue_count_next[1] > 5'(PAUSE_LEVEL));
    end
  end

  // Checks
  // A word captured for the next head slot must show on head_present one
  // cycle later, which holds the loop to cycle 3 for the read.
  logic [7:0] next_head_slot;
  logic       head_arrival;

  assign next_head_slot = read_pointer + 8'(take_count);

  always_ff @(posedge clk) begin
    if (rst) begin
      head_arrival <= 1'b0;
    end else begin
      head_arrival <= 1'b0;
      for (int r = 0; r < RETURNS; r++) begin
        if (index_ret_valid[r] && (return_slot[r] == next_head_slot)) begin
          head_arrival <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!head_arrival || head_present[0]) else $error("index_buffer head word late");
      assert (queue_count[0] <= 5'(QUEUE_DEPTH_WORDS)) else $error("index_buffer even write queue overflow");
      assert (queue_count[1] <= 5'(QUEUE_DEPTH_WORDS)) else $error("index_buffer odd write queue overflow");
      assert (!(read_take[0] && !head_present[0])) else $error("index_buffer read of an absent word");
      assert (!(read_take[1] && !(head_present[1] && read_take[0]))) else $error("index_buffer read out of order");
      assert (!(read_hold && (read_take != 2'd0))) else $error("index_buffer take during a hold");
    end
  end

endmodule
