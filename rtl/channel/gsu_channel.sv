// ============================================================================
// gsu_channel.sv : vault-channel partition
// ============================================================================

module gsu_channel #(
  parameter int QUEUE_DEPTH = gsu_pkg::QUEUE_DEPTH
) (
  // Clocks, resets and test
  input  logic         clk_core,
  input  logic         clk_vault,
  input  logic         core_rst,
  input  logic         div_clear,
  input  logic         vault_rst_n,
  input  logic         scan_mode,
  input  logic         scan_en,
  // Chains are stitched by the flow, so the scan inputs have no reader here.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [9:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [9:0]   scan_out,

  // Subrequests from the top
  input  logic         req_valid,
  input  logic         req_write,
  input  logic         req_size,
  input  logic         req_index,
  input  logic         req_error,
  input  logic [31:0]  req_addr,
  input  logic [63:0]  req_data,
  input  logic [7:0]   req_tag,
  output logic         req_credit,
  output logic         req_empty,

  // Returns to the top
  output logic         rsp_valid,
  input  logic         rsp_ready,
  output logic         rsp_write,
  output logic         rsp_index,
  output logic         rsp_error,
  output logic [63:0]  rsp_data,
  output logic [7:0]   rsp_tag,

  // Configuration
  input  logic [4:0]   cfg_bank_shift,
  input  logic [5:0]   cfg_busy,

  // Vault interface
  output logic [3:0]   vault_cmd_valid,
  output logic [3:0]   vault_cmd_write,
  output logic [3:0]   vault_cmd_size,
  output logic [127:0] vault_cmd_addr,
  output logic [23:0]  vault_cmd_tag,
  output logic [255:0] vault_wr_data,
  output logic [31:0]  vault_wr_strb,
  input  logic         vault_rd_valid,
  input  logic [255:0] vault_rd_data,
  input  logic [23:0]  vault_rd_tag,
  output logic         clk_vault_out
);

  // One return slot for each queue entry, one for the input register and
  // 25 for the cycles that a read holds its slot from allocation to retire.
  localparam int RETURN_DEPTH = QUEUE_DEPTH + 26;
  localparam int SPARE_RESET  = RETURN_DEPTH - QUEUE_DEPTH;

  logic                        vault_clock;
  logic [1:0]                  vault_phase;
  logic                        vault_reset;
  logic                        vault_down;
  logic [3:0]                  command_valid;
  logic [3:0]                  command_write;
  logic                        vault_quiet;

  logic                        request_valid;
  logic                        request_write;
  logic                        request_size;
  logic                        request_index;
  logic                        request_error;
  logic [31:0]                 request_addr;
  logic [63:0]                 request_data;
  logic [7:0]                  request_tag;
  logic [31:0]                 bank_select;
  logic [5:0]                  busy_cycles;
  logic [3:0]                  request_bank;
  logic                        queue_alloc;

  logic [5:0]                  alloc_slot;
  logic [QUEUE_DEPTH-1:0]      alloc_select;
  logic [QUEUE_DEPTH-1:0]      entry_valid;
  logic [QUEUE_DEPTH-1:0][3:0] entry_bank;
  logic [QUEUE_DEPTH-1:0]      bank_blocked;
  logic [QUEUE_DEPTH-1:0]      grant;
  logic [QUEUE_DEPTH-1:0]      issue_select;
  logic                        issue_valid;
  logic [31:2]                 issue_addr;
  logic                        issue_size;
  logic                        issue_write;
  logic [63:0]                 issue_data;
  logic [5:0]                  issue_slot;

  logic                        beat_decide;
  logic                        beat_sent;
  logic [3:0]                  beat_valid;
  logic [3:0]                  beat_write;
  logic [3:0][5:0]             beat_slot;
  logic                        unpack_valid;
  logic [5:0]                  unpack_slot;
  logic [63:0]                 unpack_data;
  logic                        retire;

  logic                        credit_next;
  logic [5:0]                  owed_credits;
  logic [5:0]                  spare_slots;

  assign scan_out = '0;

  // Clocks and vault reset
  vault_clock u_vault_clock (
    .clk_core           (clk_core),
    .clk_vault          (clk_vault),
    .scan_mode          (scan_mode),
    .div_clear          (div_clear),
    .core_rst           (core_rst),
    .vault_rst_n        (vault_rst_n),
    .vault_quiet        (vault_quiet),
    .clk_vault_out      (clk_vault_out),
    .vault_domain_clock (vault_clock),
    .vault_phase        (vault_phase),
    .vault_reset        (vault_reset),
    .vault_down         (vault_down)
  );

  // Input register
  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= req_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    request_write <= req_write;
    request_size  <= req_size;
    request_index <= req_index;
    request_error <= req_error;
    request_addr  <= req_addr;
    request_data  <= req_data;
    request_tag   <= req_tag;
    busy_cycles   <= cfg_busy;
  end

  // Bank select
  // The shift is decoded as it enters, so the bank is an AND-OR of the
  // address and not a barrel shift in front of the same-bank compare.
  always_ff @(posedge clk_core) begin
    bank_select <= 32'd1 << cfg_bank_shift;
  end

  always_comb begin
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      request_bank[bit_index] = |(bank_select & (request_addr >> bit_index));
    end
  end

  assign queue_alloc  = request_valid && !request_error;

  // Queue, bank check and pick
  request_queue #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_request_queue (
    .clk          (clk_core),
    .reset        (core_rst),
    .scan_en      (scan_en),
    .alloc_valid  (queue_alloc),
    .alloc_addr   (request_addr[31:2]),
    .alloc_size   (request_size),
    .alloc_write  (request_write),
    .alloc_data   (request_data),
    .alloc_slot   (alloc_slot),
    .alloc_bank   (request_bank),
    .alloc_select (alloc_select),
    .entry_valid  (entry_valid),
    .entry_bank   (entry_bank),
    .grant        (grant),
    .issue_select (issue_select),
    .issue_addr   (issue_addr),
    .issue_size   (issue_size),
    .issue_write  (issue_write),
    .issue_data   (issue_data),
    .issue_slot   (issue_slot)
  );

  bank_table #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_bank_table (
    .clk          (clk_core),
    .reset        (core_rst),
    .busy_cycles  (busy_cycles),
    .entry_bank   (entry_bank),
    .alloc_valid  (queue_alloc),
    .alloc_select (alloc_select),
    .alloc_bank   (request_bank),
    .issue_valid  (issue_valid),
    .issue_select (issue_select),
    .bank_blocked (bank_blocked)
  );

  issue_pick #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_issue_pick (
    .clk          (clk_core),
    .reset        (core_rst),
    .entry_valid  (entry_valid),
    .bank_blocked (bank_blocked),
    .issue_enable (!vault_down),
    .alloc_valid  (queue_alloc),
    .alloc_select (alloc_select),
    .grant        (grant),
    .issue_select (issue_select),
    .issue_valid  (issue_valid)
  );

  // Vault beats
  vault_gearbox u_vault_gearbox (
    .core_clock      (clk_core),
    .vault_clock     (vault_clock),
    .core_reset      (core_rst),
    .vault_reset     (vault_reset),
    .vault_down      (vault_down),
    .vault_phase     (vault_phase),
    .scan_en         (scan_en),
    .issue_valid     (issue_valid),
    .issue_addr      (issue_addr),
    .issue_size      (issue_size),
    .issue_write     (issue_write),
    .issue_data      (issue_data),
    .issue_slot      (issue_slot),
    .beat_decide     (beat_decide),
    .beat_sent       (beat_sent),
    .beat_valid      (beat_valid),
    .beat_write      (beat_write),
    .beat_slot       (beat_slot),
    .unpack_valid    (unpack_valid),
    .unpack_slot     (unpack_slot),
    .unpack_data     (unpack_data),
    .vault_cmd_valid (command_valid),
    .vault_cmd_write (command_write),
    .vault_cmd_size  (vault_cmd_size),
    .vault_cmd_addr  (vault_cmd_addr),
    .vault_cmd_tag   (vault_cmd_tag),
    .vault_wr_data   (vault_wr_data),
    .vault_wr_strb   (vault_wr_strb),
    .vault_rd_valid  (vault_rd_valid),
    .vault_rd_data   (vault_rd_data),
    .vault_rd_tag    (vault_rd_tag)
  );

  assign vault_cmd_valid = command_valid;
  assign vault_cmd_write = command_write;

  // Empty command beat, for the divider clear
  assign vault_quiet = !(|{command_valid, command_write, vault_cmd_size, vault_cmd_addr, vault_cmd_tag,
                           vault_wr_data, vault_wr_strb});

  // Returns
  return_buffer #(
    .RETURN_DEPTH (RETURN_DEPTH)
  ) u_return_buffer (
    .clk          (clk_core),
    .reset        (core_rst),
    .scan_en      (scan_en),
    .alloc_valid  (request_valid),
    .alloc_error  (request_error),
    .alloc_write  (request_write),
    .alloc_index  (request_index),
    .alloc_size   (request_size),
    .alloc_tag    (request_tag),
    .alloc_slot   (alloc_slot),
    .beat_decide  (beat_decide),
    .beat_sent    (beat_sent),
    .beat_valid   (beat_valid),
    .beat_write   (beat_write),
    .beat_slot    (beat_slot),
    .unpack_valid (unpack_valid),
    .unpack_slot  (unpack_slot),
    .unpack_data  (unpack_data),
    .vault_down   (vault_down),
    .rsp_valid    (rsp_valid),
    .rsp_ready    (rsp_ready),
    .rsp_write    (rsp_write),
    .rsp_index    (rsp_index),
    .rsp_error    (rsp_error),
    .rsp_data     (rsp_data),
    .rsp_tag      (rsp_tag),
    .retire       (retire)
  );

  // Credit return
  // A freed entry is credited only while a return slot is spare beyond the
  // credits the top already holds, so a subrequest sent against a credit
  // always finds a slot even when rsp_ready is held low.
  assign credit_next = owed_credits != 6'd0 && spare_slots != 6'd0;

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      owed_credits <= 6'd0;
      spare_slots  <= 6'(SPARE_RESET);
      req_credit   <= 1'b0;
    end else begin
      owed_credits <= owed_credits + 6'(issue_valid) + 6'(request_valid && request_error) - 6'(credit_next);
      spare_slots  <= spare_slots + 6'(retire) - 6'(credit_next);
      req_credit   <= credit_next;
    end
  end

  // Empty flag
  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      req_empty <= 1'b1;
    end else begin
      req_empty <= !req_valid && !request_valid && entry_valid == '0;
    end
  end

endmodule
