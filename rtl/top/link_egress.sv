// ============================================================================
// link_egress.sv : response line merge and link response port
// ============================================================================

module link_egress
  import gsu_pkg::*;
(
  input  logic         clk_core,
  input  logic         clk_link_tree,
  input  logic         core_rst,
  input  logic         link_rst,
  input  logic         link_rst_core,
  input  logic         link_phase,
  input  logic         scan_en,

  // Element order records
  input  logic [3:0]   order_valid,
  output logic         order_ready,
  input  logic [7:0]   order_vault,
  input  logic [3:0]   order_write,
  input  logic [3:0]   order_last,

  // Response records
  input  logic         resp_valid,
  output logic         resp_ready,
  input  logic [3:0]   resp_opcode,
  input  logic         resp_size,
  input  logic [15:0]  resp_count,
  input  logic         resp_discard,

  // Read-ahead fill from staging
  output logic [15:0]  ahead_fill,
  input  logic [7:0]   ahead_push,
  input  logic [7:0]   ahead_error,
  input  logic [511:0] ahead_data,

  // Link response bus
  output logic         link_rsp_valid,
  input  logic         link_rsp_ready,
  output logic [511:0] link_rsp_data,
  output logic         link_rsp_last,
  output logic         link_rsp_error
);

  localparam int ORDER_ROWS  = 64;
  localparam int ORDER_DEPTH = 4 * ORDER_ROWS;
  localparam int RESP_DEPTH  = 16;
  localparam int AHEAD_DEPTH = 8;

  // Every element's direction also follows from its response record
  logic unused_order_write;
  assign unused_order_write = ^order_write;

  // Merge results used by the FIFOs below
  logic       lane_take [4];
  logic [2:0] taken;
  logic [4:0] taken_onehot;
  logic [1:0] ahead_pop [VAULTS];
  logic       resp_load;
  logic       line_pop;

  // ==========================================================================
  // Element order FIFO
  // ==========================================================================

  // Record n is kept in bank n mod 4, so four records can be written and
  // four read in one cycle with one port on each bank. The two rows at the
  // head are held in a window register, and the four records from the head
  // in lane_record, which the merge reads directly.
  logic [2:0] order_store [4][ORDER_ROWS];
  logic [2:0] window [8];
  logic [2:0] window_next [8];
  logic [5:0] head_row;
  logic [3:0] head_onehot;
  logic [3:0] head_onehot_next;
  logic [7:0] order_tail;
  logic [7:0] order_tail_next;
  logic [8:0] order_fill;
  logic [8:0] order_fill_pushed;
  logic [8:0] order_fill_next;
  logic       row_advance;
  logic       order_accept;
  logic [2:0] order_arrivals;

  logic [3:0] bank_write;
  logic [5:0] bank_row [4];
  logic [2:0] bank_record [4];

  assign order_accept      = order_ready && (order_valid != 4'd0);
  assign order_arrivals    = 3'(order_valid[0]) + 3'(order_valid[1]) + 3'(order_valid[2]) + 3'(order_valid[3]);
  assign order_tail_next   = order_tail + (order_accept ? 8'(order_arrivals) : 8'd0);
  assign order_fill_pushed = order_fill + (order_accept ? 9'(order_arrivals) : 9'd0);

  // Head step
  // The take count arrives late in the cycle, so the head is kept as a row
  // and a one-hot offset, the fill has its own register, and the count only
  // selects among results formed in advance. The head moves to the next row
  // when the takes, a prefix of the lanes, reach lane 3 - offset.
  always_comb begin
    row_advance      = 1'b0;
    head_onehot_next = '0;
    for (int o = 0; o < 4; o++) begin
      row_advance = row_advance || (head_onehot[o] && lane_take[3 - o]);
      for (int t = 0; t <= 4; t++) begin
        head_onehot_next[(o + t) % 4] = head_onehot_next[(o + t) % 4] || (head_onehot[o] && taken_onehot[t]);
      end
    end
  end

  always_comb begin
    order_fill_next = '0;
    for (int t = 0; t <= 4; t++) begin
      order_fill_next = order_fill_next | ({9{taken_onehot[t]}} & (order_fill_pushed - 9'(t)));
    end
  end

  // Bank writes
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      logic [1:0] lane;

      lane           = 2'(b) - order_tail[1:0];
      bank_write[b]  = order_accept && order_valid[lane];
      bank_row[b]    = order_tail[7:2] + 6'(b < 32'(order_tail[1:0]));
      bank_record[b] = {order_last[lane], order_vault[2*lane +: 2]};
    end
  end

  always_ff @(posedge clk_core) begin
    for (int b = 0; b < 4; b++) begin
      if (bank_write[b]) begin
        order_store[b][bank_row[b]] <= bank_record[b];
      end
    end
  end

  // Refill row
  // The row two past the head is read through a row pointer held as two
  // one-hot halves (row / 8 and row mod 8), which moves by at most one row in
  // a cycle. Split this way, the late row_advance loads 16 pointer flops
  // instead of 64.
  logic [7:0] refill_high;
  logic [7:0] refill_low;
  logic [2:0] refill_record [4];

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      refill_high <= 8'b0000_0001;
      refill_low  <= 8'b0000_0100;
    end else if (row_advance) begin
      refill_low <= {refill_low[6:0], refill_low[7]};
      if (refill_low[7]) begin
        refill_high <= {refill_high[6:0], refill_high[7]};
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      refill_record[b] = '0;
      for (int r = 0; r < ORDER_ROWS; r++) begin
        refill_record[b] = refill_record[b] | ({3{refill_high[r / 8] && refill_low[r % 8]}} & order_store[b][r]);
      end
    end
  end

  // Head rows
  // The window and the refill row are read as they stand after this cycle's
  // bank writes, because the window copied its rows before those writes.
  logic [2:0] row_records [12];
  logic [2:0] head_records [8];
  logic [2:0] lane_record [4];
  logic [2:0] lane_record_next [4];

  always_comb begin
    for (int j = 0; j < 3; j++) begin
      for (int b = 0; b < 4; b++) begin
        if (bank_write[b] && (bank_row[b] == head_row + 6'(j))) begin
          row_records[4*j + b] = bank_record[b];
        end else if (j < 2) begin
          row_records[4*j + b] = window[4*j + b];
        end else begin
          row_records[4*j + b] = refill_record[b];
        end
      end
    end
  end

  // Records from the head, through the one-hot offset
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      head_records[i] = '0;
      for (int o = 0; o < 4; o++) begin
        head_records[i] = head_records[i] | ({3{head_onehot[o]}} & row_records[o + i]);
      end
    end
  end

  // Window and lane records
  // lane_record equals the window read at the head offset. Its next value
  // is taken from records already aligned to the head, so no offset select
  // follows the merge's pick.
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      window_next[i] = row_advance ? row_records[4 + i] : row_records[i];
    end
    for (int k = 0; k < 4; k++) begin
      lane_record_next[k] = '0;
      for (int t = 0; t <= 4; t++) begin
        lane_record_next[k] = lane_record_next[k] | ({3{taken_onehot[t]}} & head_records[t + k]);
      end
    end
  end

  always_ff @(posedge clk_core) begin
    for (int i = 0; i < 8; i++) begin
      window[i] <= window_next[i];
    end
    for (int k = 0; k < 4; k++) begin
      lane_record[k] <= lane_record_next[k];
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      head_row    <= '0;
      head_onehot <= 4'b0001;
      order_tail  <= '0;
      order_fill  <= '0;
      order_ready <= 1'b0;
    end else begin
      if (row_advance) begin
        head_row <= head_row + 6'd1;
      end
      head_onehot <= head_onehot_next;
      order_tail  <= order_tail_next;
      order_fill  <= order_fill_next;
      order_ready <= order_fill_pushed <= 9'(ORDER_DEPTH - 4);
    end
  end

  // ==========================================================================
  // Response record FIFO
  // ==========================================================================

  logic [3:0]            resp_store_opcode [RESP_DEPTH];
  logic                  resp_store_size [RESP_DEPTH];
  logic [15:0]           resp_store_count [RESP_DEPTH];
  logic [RESP_DEPTH-1:0] resp_store_discard;
  logic [3:0]            resp_head;
  logic [3:0]            resp_tail;
  logic [4:0]            resp_fill;
  logic [4:0]            resp_fill_next;
  logic                  resp_push;

  logic [3:0]            head_opcode;
  logic                  head_size;
  logic [15:0]           head_count;
  logic                  head_discard;

  assign resp_push      = resp_valid && resp_ready;
  assign resp_fill_next = resp_fill + 5'(resp_push) - 5'(resp_load);

  // Head record, read through a decoded head pointer
  always_comb begin
    head_opcode  = '0;
    head_size    = 1'b0;
    head_count   = '0;
    head_discard = 1'b0;
    for (int i = 0; i < RESP_DEPTH; i++) begin
      logic chosen;

      chosen       = resp_head == 4'(i);
      head_opcode  = head_opcode | ({4{chosen}} & resp_store_opcode[i]);
      head_size    = head_size | (chosen & resp_store_size[i]);
      head_count   = head_count | ({16{chosen}} & resp_store_count[i]);
      head_discard = head_discard | (chosen & resp_store_discard[i]);
    end
  end

  for (genvar i = 0; i < RESP_DEPTH; i++) begin : g_record
    logic        record_clk;
    logic [3:0]  opcode_held;
    logic        size_held;
    logic [15:0] count_held;

    gsu_clock_gate u_record_gate (
      .clk         (clk_core),
      .enable      (resp_push && (resp_tail == 4'(i))),
      .test_enable (scan_en),
      .gated_clk   (record_clk)
    );

    always_ff @(posedge record_clk) begin
      opcode_held <= resp_opcode;
      size_held   <= resp_size;
      count_held  <= resp_count;
    end

    assign resp_store_opcode[i] = opcode_held;
    assign resp_store_size[i]   = size_held;
    assign resp_store_count[i]  = count_held;
  end

  // Every record held when the link domain enters reset, or received while
  // it is held, belongs to a descriptor from before the reset.
  always_ff @(posedge clk_core) begin
    if (link_rst_core) begin
      resp_store_discard <= '1;
    end else if (resp_push) begin
      resp_store_discard[resp_tail] <= resp_discard;
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      resp_head  <= '0;
      resp_tail  <= '0;
      resp_fill  <= '0;
      resp_ready <= 1'b0;
    end else begin
      resp_fill  <= resp_fill_next;
      resp_ready <= resp_fill_next != 5'(RESP_DEPTH);
      if (resp_push) begin
        resp_tail <= resp_tail + 4'd1;
      end
      if (resp_load) begin
        resp_head <= resp_head + 4'd1;
      end
    end
  end

  // ==========================================================================
  // Read-ahead
  // ==========================================================================

  localparam int HALF_ROWS = AHEAD_DEPTH / 2;

  logic [3:0]  ahead_count [VAULTS];
  logic [2:0]  ahead_head [VAULTS];
  logic [2:0]  ahead_tail [VAULTS];
  logic [64:0] ahead_half [VAULTS][2];

  for (genvar w = 0; w < VAULTS; w++) begin : g_ahead

    logic [1:0]  push;
    logic [3:0]  count_option [3];
    logic [2:0]  head_option [3];
    logic [64:0] push_older;
    logic [64:0] push_newer;
    logic [2:0]  tail_next;
    logic [1:0]  head_row_next;
    logic [HALF_ROWS-1:0] row_select [2];
    logic [64:0] half_input [2];
    logic [64:0] half_head [2];

    assign push          = ahead_push[2*w +: 2];
    assign push_older    = {ahead_error[2*w], ahead_data[128*w +: 64]};
    assign push_newer    = {ahead_error[2*w + 1], ahead_data[128*w + 64 +: 64]};
    assign tail_next     = ahead_tail[w] + 3'd1;
    assign head_row_next = ahead_head[w][2:1] + 2'd1;

    // Row selects are decoded before the data, so each half reads its head
    // through one AND-OR level instead of a pointer-indexed mux. Past an odd
    // head, the even half's next element is one row further on.
    always_comb begin
      for (int r = 0; r < HALF_ROWS; r++) begin
        row_select[0][r] = ahead_head[w][0] ? (head_row_next == 2'(r)) : (ahead_head[w][2:1] == 2'(r));
        row_select[1][r] = ahead_head[w][2:1] == 2'(r);
      end
    end

    // Element n is kept in half n mod 2, so two elements pushed or taken in
    // one cycle always fall in different halves.
    assign half_input[0] = ahead_tail[w][0] ? push_newer : push_older;
    assign half_input[1] = ahead_tail[w][0] ? push_older : push_newer;

    for (genvar h = 0; h < 2; h++) begin : g_half
      logic [64:0] entry [HALF_ROWS];

      for (genvar r = 0; r < HALF_ROWS; r++) begin : g_row
        logic        load;
        logic        entry_clk;
        logic [64:0] stored;

        assign load = ((push != 2'd0) && (ahead_tail[w] == 3'(2*r + h))) ||
                      ((push == 2'd2) && (tail_next == 3'(2*r + h)));

        gsu_clock_gate u_entry_gate (
          .clk         (clk_core),
          .enable      (load),
          .test_enable (scan_en),
          .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
          stored <= half_input[h];
        end

        assign entry[r] = stored;
      end

      // Head of the half
      always_comb begin
        half_head[h] = '0;
        for (int r = 0; r < HALF_ROWS; r++) begin
          half_head[h] = half_head[h] | ({65{row_select[h][r]}} & entry[r]);
        end
      end
    end

    assign ahead_half[w][0] = half_head[0];
    assign ahead_half[w][1] = half_head[1];

    // Fill and head after each pop count
    // The pop count is known only at the end of the merge's pick, so it
    // selects among results formed from the registers and the push. It is
    // at most two, so bit 1 alone marks a pop of two.
    always_comb begin
      for (int p = 0; p < 3; p++) begin
        count_option[p] = ahead_count[w] + 4'(push) - 4'(p);
        head_option[p]  = ahead_head[w] + 3'(p);
      end
    end

    always_ff @(posedge clk_core) begin
      if (core_rst) begin
        ahead_count[w] <= '0;
        ahead_head[w]  <= '0;
        ahead_tail[w]  <= '0;
      end else begin
        if (ahead_pop[w][1]) begin
          ahead_count[w] <= count_option[2];
          ahead_head[w]  <= head_option[2];
        end else if (ahead_pop[w][0]) begin
          ahead_count[w] <= count_option[1];
          ahead_head[w]  <= head_option[1];
        end else begin
          ahead_count[w] <= count_option[0];
          ahead_head[w]  <= head_option[0];
        end
        ahead_tail[w]  <= ahead_tail[w] + 3'(push);
      end
    end

    assign ahead_fill[4*w +: 4] = ahead_count[w];

    always_ff @(posedge clk_core) begin
      if (!core_rst) begin
        assert (ahead_count[w] + 4'(push) <= 4'(AHEAD_DEPTH))
          else $error("link_egress read-ahead %0d overflow", w);
        assert (4'(ahead_pop[w]) <= ahead_count[w])
          else $error("link_egress read-ahead %0d underflow", w);
      end
    end

  end

  // ==========================================================================
  // Merge, stage 1: pick the elements of this cycle
  // ==========================================================================

  logic        active;
  logic        active_scatter;
  logic        active_size;
  logic        active_discard;
  logic [3:0]  active_opcode;
  logic [15:0] active_count;
  logic        status_pending;
  logic [3:0]  line_position;
  logic        line_open;
  logic [1:0]  line_credit;

  logic [1:0]  lane_vault [4];
  logic        lane_last [4];
  logic        lane_present [4];
  logic [1:0]  lane_rank [4];
  logic        lane_ready [4];
  logic        lane_room [4];
  logic [64:0] lane_element [4];

  logic        writes_line;
  logic        line_free;
  logic [4:0]  line_elements;
  logic        output_open;
  logic        took_last;
  logic        line_end;
  logic        status_issue;
  logic        credit_take;

  assign writes_line   = active && !active_discard && !active_scatter;

  // The entry that the link took is counted free in the cycle before it is
  // popped, because its first chunks are written two cycles later. Without
  // this the two entries give one line every three cycles.
  assign line_free     = (line_credit != 2'd0) || line_pop;
  assign line_elements = active_size ? 5'd8 : 5'd16;
  assign output_open   = !writes_line || line_open || line_free;

  // Lane records
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      lane_vault[k]   = lane_record[k][1:0];
      lane_last[k]    = lane_record[k][2];
      lane_present[k] = order_fill > 9'(k);
      lane_rank[k]    = 2'd0;
      for (int j = 0; j < k; j++) begin
        lane_rank[k] = lane_rank[k] + 2'(lane_vault[j] == lane_vault[k]);
      end
    end
  end

  // Element availability
  // A vault gives at most its two head elements in one cycle.
  logic [VAULTS-1:0] vault_has_one;
  logic [VAULTS-1:0] vault_has_two;

  always_comb begin
    for (int w = 0; w < VAULTS; w++) begin
      vault_has_one[w] = ahead_count[w] != 4'd0;
      vault_has_two[w] = ahead_count[w] >= 4'd2;
    end
    for (int k = 0; k < 4; k++) begin
      lane_ready[k] = ((lane_rank[k] == 2'd0) && vault_has_one[lane_vault[k]]) ||
                      ((lane_rank[k] == 2'd1) && vault_has_two[lane_vault[k]]);
      lane_room[k]  = !writes_line || ((5'(line_position) + 5'(k)) < line_elements);
    end
  end

  // Lane elements
  // Each lane ORs the eight half heads under a one-hot select, so the
  // vault choice and the first or second choice make one AND-OR level.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      lane_element[k] = '0;
      for (int w = 0; w < VAULTS; w++) begin
        for (int h = 0; h < 2; h++) begin
          logic chosen;

          chosen          = (lane_vault[k] == 2'(w)) && ((ahead_head[w][0] ^ lane_rank[k][0]) == 1'(h));
          lane_element[k] = lane_element[k] | ({65{chosen}} & ahead_half[w][h]);
        end
      end
    end
  end

  // Take a prefix of the lanes, ending at the descriptor's last element
  always_comb begin
    logic open;

    open      = active && output_open;
    took_last = 1'b0;
    for (int k = 0; k < 4; k++) begin
      lane_take[k] = open && lane_present[k] && lane_ready[k] && lane_room[k];
      open         = lane_take[k] && !lane_last[k];
      took_last    = took_last || (lane_take[k] && lane_last[k]);
    end
  end

  // Take count, from the prefix of taken lanes
  assign taken_onehot[0] = !lane_take[0];
  assign taken_onehot[1] = lane_take[0] && !lane_take[1];
  assign taken_onehot[2] = lane_take[1] && !lane_take[2];
  assign taken_onehot[3] = lane_take[2] && !lane_take[3];
  assign taken_onehot[4] = lane_take[3];
  assign taken           = {taken_onehot[4], taken_onehot[2] || taken_onehot[3], taken_onehot[1] || taken_onehot[3]};

  always_comb begin
    for (int w = 0; w < VAULTS; w++) begin
      ahead_pop[w] = 2'd0;
      for (int k = 0; k < 4; k++) begin
        ahead_pop[w] = ahead_pop[w] + 2'(lane_take[k] && (lane_vault[k] == 2'(w)));
      end
    end
  end

  assign line_end     = writes_line && (taken != 3'd0) &&
                        (took_last || ((5'(line_position) + 5'(taken)) == line_elements));
  assign status_issue = status_pending && line_free;
  assign resp_load    = !active && !status_pending && (resp_fill != 5'd0);
  assign credit_take  = (writes_line && (taken != 3'd0) && !line_open) || status_issue;

  // Descriptor state
  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      active         <= 1'b0;
      active_discard <= 1'b0;
      status_pending <= 1'b0;
      line_position  <= '0;
      line_open      <= 1'b0;
      line_credit    <= 2'd2;
    end else if (link_rst_core) begin
      active_discard <= 1'b1;
      status_pending <= 1'b0;
      line_position  <= '0;
      line_open      <= 1'b0;
      line_credit    <= 2'd2;
      if (took_last) begin
        active <= 1'b0;
      end else if (resp_load) begin
        active <= 1'b1;
      end
    end else begin
      line_credit <= line_credit - 2'(credit_take) + 2'(line_pop);
      if (resp_load) begin
        active         <= 1'b1;
        active_discard <= head_discard;
      end else if (took_last) begin
        active         <= 1'b0;
        status_pending <= active_scatter && !active_discard;
      end else if (status_issue) begin
        status_pending <= 1'b0;
      end
      if (line_end) begin
        line_position <= '0;
        line_open     <= 1'b0;
      end else if (writes_line && (taken != 3'd0)) begin
        line_position <= line_position + 4'(taken);
        line_open     <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (resp_load) begin
      active_opcode  <= head_opcode;
      active_size    <= head_size;
      active_count   <= head_count;
      active_scatter <= (head_opcode == OP_SCATTER_STRIDED) || (head_opcode == OP_SCATTER_INDEXED);
    end
  end

  // Stage registers
  logic [3:0]  stage_lane;
  logic [3:0]  stage_error;
  logic [63:0] stage_data [4];
  logic [3:0]  stage_slot [4];
  logic        stage_size;
  logic        stage_scatter;
  logic        stage_line_end;
  logic        stage_last;
  logic        stage_status;
  logic [31:0] stage_status_word;

  always_ff @(posedge clk_core) begin
    if (core_rst || link_rst_core) begin
      stage_lane     <= '0;
      stage_error    <= '0;
      stage_line_end <= 1'b0;
      stage_status   <= 1'b0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        stage_lane[k]  <= lane_take[k] && writes_line;
        stage_error[k] <= lane_take[k] && !active_discard && lane_element[k][64];
      end
      stage_line_end <= line_end;
      stage_status   <= status_issue;
    end
  end

  always_ff @(posedge clk_core) begin
    for (int k = 0; k < 4; k++) begin
      stage_data[k] <= lane_element[k][63:0];
      stage_slot[k] <= line_position + 4'(k);
    end
    stage_size        <= active_size;
    stage_scatter     <= active_scatter;
    stage_last        <= took_last;
    stage_status_word <= {active_count, 12'd0, active_opcode};
  end

  // ==========================================================================
  // Merge, stage 2: line assembly
  // ==========================================================================

  // Two line entries, one assembled while the other waits for the link.
  // Chunks that no element writes are filled with zero as the line closes.
  logic [511:0] entry_data [2];
  logic [15:0]  entry_written [2];
  logic [1:0]   entry_complete;
  logic [1:0]   entry_error;
  logic [1:0]   entry_last;
  logic         write_entry;
  logic         read_entry;
  logic         scatter_error;

  logic [15:0]  chunk_write;
  logic [31:0]  chunk_value [16];
  logic         stage_close;

  assign stage_close = stage_line_end || stage_status;

  // The lanes of a stage hold different slots, so at most one lane hits a
  // chunk and the lanes are simply ORed.
  always_comb begin
    for (int c = 0; c < 16; c++) begin
      logic [31:0] lane_value;

      chunk_write[c] = 1'b0;
      lane_value     = '0;
      for (int k = 0; k < 4; k++) begin
        logic hit;

        hit            = stage_lane[k] && (stage_size ? (stage_slot[k] == 4'(c / 2)) : (stage_slot[k] == 4'(c)));
        chunk_write[c] = chunk_write[c] || hit;
        lane_value     = lane_value | ({32{hit}} & ((stage_size && (c % 2 == 1)) ? stage_data[k][63:32] : stage_data[k][31:0]));
      end
      chunk_value[c] = ((c == 0) && stage_status) ? stage_status_word : lane_value;
    end
    chunk_write[0] = chunk_write[0] || stage_status;
  end

  // Zero fill at line close
  logic [15:0] chunk_fill;

  assign chunk_fill = {16{stage_close}} & ~entry_written[write_entry] & ~chunk_write;

  for (genvar e = 0; e < 2; e++) begin : g_line
    for (genvar c = 0; c < 16; c++) begin : g_chunk
      logic        chunk_clk;
      logic [31:0] chunk;

      gsu_clock_gate u_chunk_gate (
        .clk         (clk_core),
        .enable      ((chunk_write[c] || chunk_fill[c]) && (write_entry == 1'(e))),
        .test_enable (scan_en),
        .gated_clk   (chunk_clk)
      );

      always_ff @(posedge chunk_clk) begin
        chunk <= chunk_value[c];
      end

      assign entry_data[e][32*c +: 32] = chunk;
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_rst || link_rst_core) begin
      entry_written[0] <= '0;
      entry_written[1] <= '0;
      entry_complete <= '0;
      entry_error    <= '0;
      entry_last     <= '0;
      write_entry    <= 1'b0;
      read_entry     <= 1'b0;
      scatter_error  <= 1'b0;
    end else begin
      if (line_pop) begin
        entry_written[read_entry]  <= '0;
        entry_complete[read_entry] <= 1'b0;
        entry_error[read_entry]    <= 1'b0;
        read_entry                 <= !read_entry;
      end

      // Both entries can be complete with the write pointer on the one
      // being popped, so the entry is only touched when something is written.
      if (chunk_write != 16'd0) begin
        entry_written[write_entry] <= entry_written[write_entry] | chunk_write;
      end
      if (stage_status) begin
        entry_error[write_entry] <= scatter_error;
        scatter_error            <= 1'b0;
      end else if (stage_error != 4'd0) begin
        if (stage_scatter) begin
          scatter_error <= 1'b1;
        end else begin
          entry_error[write_entry] <= 1'b1;
        end
      end

      if (stage_close) begin
        entry_complete[write_entry] <= 1'b1;
        entry_last[write_entry]     <= stage_last || stage_status;
        write_entry                 <= !write_entry;
      end
    end
  end

  // ==========================================================================
  // Link crossing
  // ==========================================================================

  // The offered line is a core register that the link register loads at a
  // clk_link edge, a one-cycle path. The link side tells the core that it
  // took the line through link_took, and the core drops the line in the
  // cycle after that edge, which is the one cycle with link_phase low.
  logic         offer_valid;
  logic [511:0] offer_data;
  logic         link_load;
  logic         link_took;
  logic         line_valid;

  assign offer_valid = entry_complete[read_entry];

  always_comb begin
    for (int c = 0; c < 16; c++) begin
      offer_data[32*c +: 32] = entry_data[read_entry][32*c +: 32];
    end
  end

  assign line_pop  = link_took && !link_phase;
  assign link_load = offer_valid && (!line_valid || link_rsp_ready);

  // The line register keeps its valid bit through the first link cycle of a
  // link reset, so the port masks it to offer nothing while in reset.
  always_ff @(posedge clk_link_tree) begin
    if (link_rst) begin
      line_valid <= 1'b0;
      link_took  <= 1'b0;
    end else begin
      link_took <= link_load;
      if (link_load) begin
        line_valid <= 1'b1;
      end else if (link_rsp_ready) begin
        line_valid <= 1'b0;
      end
    end
  end

  assign link_rsp_valid = line_valid && !link_rst;

  logic line_clk;

  gsu_clock_gate u_line_gate (
    .clk         (clk_link_tree),
    .enable      (link_load),
    .test_enable (scan_en),
    .gated_clk   (line_clk)
  );

  always_ff @(posedge line_clk) begin
    link_rsp_data  <= offer_data;
    link_rsp_last  <= entry_last[read_entry];
    link_rsp_error <= entry_error[read_entry];
  end

endmodule
