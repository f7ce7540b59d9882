// ============================================================================
// bank_table.sv : bank busy timers and per-entry bank check
// ============================================================================

module bank_table #(
  parameter int QUEUE_DEPTH = gsu_pkg::QUEUE_DEPTH
) (
  input  logic                        clk,
  input  logic                        reset,
  input  logic [5:0]                  busy_cycles,
  input  logic [QUEUE_DEPTH-1:0][3:0] entry_bank,
  input  logic                        alloc_valid,
  input  logic [QUEUE_DEPTH-1:0]      alloc_select,
  input  logic [3:0]                  alloc_bank,
  input  logic                        issue_valid,
  input  logic [QUEUE_DEPTH-1:0]      issue_select,
  output logic [QUEUE_DEPTH-1:0]      bank_blocked
);

  localparam int PAIRS = QUEUE_DEPTH * (QUEUE_DEPTH - 1) / 2;

  function automatic int pair_index(int lower, int upper);
    return lower * (2 * QUEUE_DEPTH - lower - 1) / 2 + upper - lower - 1;
  endfunction

  logic [4:0]             busy_beats;
  logic [6:0]             rounded_cycles;
  logic [5:0]             timer_load;
  logic [5:0]             timer [16];
  logic [15:0]            busy_next;
  logic [3:0]             issued_bank;
  logic                   alloc_busy;
  logic [PAIRS-1:0]       same_bank;
  logic [QUEUE_DEPTH-1:0] blocked_by_last;
  logic [QUEUE_DEPTH-1:0] entry_busy;

  // Timer load value
  // A bank stays blocked for 4 * ceil(busy / 4) cycles from its grant. The
  // timer is loaded one cycle after the grant and read one cycle ahead by the
  // per-entry register, hence the offset of two. A busy time of zero is taken
  // as one, because the bypass assumes a block of at least four cycles.
  always_comb begin
    busy_beats = {1'b0, busy_cycles[5:2]} + {4'b0000, |busy_cycles[1:0]};
    if (busy_beats == 5'd0) begin
      busy_beats = 5'd1;
    end
    rounded_cycles = {busy_beats, 2'b00};
  end

  always_ff @(posedge clk) begin
    timer_load <= 6'(rounded_cycles - 7'd2);
  end

  // Bank of last cycle's grant
  always_comb begin
    issued_bank = 4'd0;
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      issued_bank = issued_bank | (entry_bank[entry] & {4{issue_select[entry]}});
    end
  end

  // Busy timers
  for (genvar bank = 0; bank < 16; bank++) begin : g_timer
    always_ff @(posedge clk) begin
      if (reset) begin
        timer[bank] <= 6'd0;
      end else if (issue_valid && issued_bank == 4'(bank)) begin
        timer[bank] <= timer_load;
      end else if (timer[bank] != 6'd0) begin
        timer[bank] <= timer[bank] - 6'd1;
      end
    end

    assign busy_next[bank] = |timer[bank][5:1];
  end

  // Same-bank pairs
  always_ff @(posedge clk) begin
    for (int lower = 0; lower < QUEUE_DEPTH; lower++) begin
      for (int upper = lower + 1; upper < QUEUE_DEPTH; upper++) begin
        if (alloc_valid && alloc_select[lower]) begin
          same_bank[pair_index(lower, upper)] <= alloc_bank == entry_bank[upper];
        end else if (alloc_valid && alloc_select[upper]) begin
          same_bank[pair_index(lower, upper)] <= alloc_bank == entry_bank[lower];
        end
      end
    end
  end

  // Bypass of last cycle's grant
  always_comb begin
    for (int column = 0; column < QUEUE_DEPTH; column++) begin
      blocked_by_last[column] = 1'b0;
      for (int row = 0; row < QUEUE_DEPTH; row++) begin
        if (row < column) begin
          blocked_by_last[column] = blocked_by_last[column] | (issue_select[row] & same_bank[pair_index(row, column)]);
        end else if (row > column) begin
          blocked_by_last[column] = blocked_by_last[column] | (issue_select[row] & same_bank[pair_index(column, row)]);
        end
      end
    end
  end

  // Per-entry busy register
  // It covers grants up to two cycles back, so the pick loop sees only this
  // register and the bypass.
  assign alloc_busy = busy_next[alloc_bank] | (issue_valid & (issued_bank == alloc_bank));

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      if (alloc_valid && alloc_select[entry]) begin
        entry_busy[entry] <= alloc_busy;
      end else begin
        entry_busy[entry] <= busy_next[entry_bank[entry]] | blocked_by_last[entry];
      end
    end
  end

  assign bank_blocked = entry_busy | blocked_by_last;

endmodule
