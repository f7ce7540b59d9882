// ============================================================================
// request_queue.sv : queued subrequests awaiting issue
// ============================================================================

module request_queue #(
  parameter int QUEUE_DEPTH = gsu_pkg::QUEUE_DEPTH
) (
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        scan_en,
  input  logic                        alloc_valid,
  input  logic [31:2]                 alloc_addr,
  input  logic                        alloc_size,
  input  logic                        alloc_write,
  input  logic [63:0]                 alloc_data,
  input  logic [5:0]                  alloc_slot,
  input  logic [3:0]                  alloc_bank,
  output logic [QUEUE_DEPTH-1:0]      alloc_select,
  output logic [QUEUE_DEPTH-1:0]      entry_valid,
  output logic [QUEUE_DEPTH-1:0][3:0] entry_bank,
  input  logic [QUEUE_DEPTH-1:0]      grant,
  input  logic [QUEUE_DEPTH-1:0]      issue_select,
  output logic [31:2]                 issue_addr,
  output logic                        issue_size,
  output logic                        issue_write,
  output logic [63:0]                 issue_data,
  output logic [5:0]                  issue_slot
);

  logic [QUEUE_DEPTH-1:0][31:2] selected_addr;
  logic [QUEUE_DEPTH-1:0]       selected_size;
  logic [QUEUE_DEPTH-1:0]       selected_write;
  logic [QUEUE_DEPTH-1:0][63:0] selected_data;
  logic [QUEUE_DEPTH-1:0][5:0]  selected_slot;

  // Lowest free entry
  always_comb begin
    logic lower_free;
    lower_free = 1'b0;
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      alloc_select[entry] = !entry_valid[entry] && !lower_free;
      lower_free = lower_free | !entry_valid[entry];
    end
  end

  // Valid bits
  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= (entry_valid & ~grant) | (alloc_select & {QUEUE_DEPTH{alloc_valid}});
    end
  end

  // Entry payload
  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_entry
    logic        entry_clock;
    logic [31:2] entry_addr;
    logic        entry_size;
    logic        entry_write;
    logic [63:0] entry_data;
    logic [5:0]  entry_slot;
    logic [3:0]  entry_bank_stored;

    gsu_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (alloc_valid & alloc_select[entry]),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_addr        <= alloc_addr;
      entry_size        <= alloc_size;
      entry_write       <= alloc_write;
      entry_data        <= alloc_data;
      entry_slot        <= alloc_slot;
      entry_bank_stored <= alloc_bank;
    end

    assign entry_bank[entry]     = entry_bank_stored;
    assign selected_addr[entry]  = entry_addr & {30{issue_select[entry]}};
    assign selected_size[entry]  = entry_size & issue_select[entry];
    assign selected_write[entry] = entry_write & issue_select[entry];
    assign selected_data[entry]  = entry_data & {64{issue_select[entry]}};
    assign selected_slot[entry]  = entry_slot & {6{issue_select[entry]}};
  end

  // Issued entry
  assign issue_size  = |selected_size;
  assign issue_write = |selected_write;

  always_comb begin
    issue_addr = '0;
    issue_data = '0;
    issue_slot = '0;
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      issue_addr = issue_addr | selected_addr[entry];
      issue_data = issue_data | selected_data[entry];
      issue_slot = issue_slot | selected_slot[entry];
    end
  end

endmodule
