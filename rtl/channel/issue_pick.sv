// ============================================================================
// issue_pick.sv : oldest-ready pick over the request queue
// ============================================================================

module issue_pick #(
  parameter int QUEUE_DEPTH = gsu_pkg::QUEUE_DEPTH
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic [QUEUE_DEPTH-1:0] entry_valid,
  input  logic [QUEUE_DEPTH-1:0] bank_blocked,
  input  logic                   issue_enable,
  input  logic                   alloc_valid,
  input  logic [QUEUE_DEPTH-1:0] alloc_select,
  output logic [QUEUE_DEPTH-1:0] grant,
  output logic [QUEUE_DEPTH-1:0] issue_select,
  output logic                   issue_valid
);

  localparam int PAIRS = QUEUE_DEPTH * (QUEUE_DEPTH - 1) / 2;

  function automatic int pair_index(int lower, int upper);
    return lower * (2 * QUEUE_DEPTH - lower - 1) / 2 + upper - lower - 1;
  endfunction

  logic [PAIRS-1:0]       lower_is_older;
  logic [QUEUE_DEPTH-1:0] older [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] ready;
  logic [QUEUE_DEPTH-1:0] older_ready;

  // Age matrix
  // One bit per pair of entries. A new entry is younger than every entry
  // present, so only its own row and column change.
  always_ff @(posedge clk) begin
    for (int lower = 0; lower < QUEUE_DEPTH; lower++) begin
      for (int upper = lower + 1; upper < QUEUE_DEPTH; upper++) begin
        if (alloc_valid && alloc_select[lower]) begin
          lower_is_older[pair_index(lower, upper)] <= 1'b0;
        end else if (alloc_valid && alloc_select[upper]) begin
          lower_is_older[pair_index(lower, upper)] <= 1'b1;
        end
      end
    end
  end

  always_comb begin
    for (int row = 0; row < QUEUE_DEPTH; row++) begin
      for (int column = 0; column < QUEUE_DEPTH; column++) begin
        if (row < column) begin
          older[row][column] = lower_is_older[pair_index(row, column)];
        end else if (row > column) begin
          older[row][column] = !lower_is_older[pair_index(column, row)];
        end else begin
          older[row][column] = 1'b0;
        end
      end
    end
  end

  // Ready vector
  assign ready = entry_valid & ~bank_blocked & {QUEUE_DEPTH{issue_enable}};

  // Oldest ready entry
  always_comb begin
    for (int column = 0; column < QUEUE_DEPTH; column++) begin
      older_ready[column] = 1'b0;
      for (int row = 0; row < QUEUE_DEPTH; row++) begin
        older_ready[column] = older_ready[column] | (ready[row] & older[row][column]);
      end
    end
  end

  assign grant = ready & ~older_ready;

  // Issue register
  // issue_valid is taken from the ready vector, which is nonempty exactly
  // when the grant is, to keep the reduction off the pick path.
  always_ff @(posedge clk) begin
    if (reset) begin
      issue_select <= '0;
      issue_valid  <= 1'b0;
    end else begin
      issue_select <= grant;
      issue_valid  <= |ready;
    end
  end

endmodule
