// ============================================================================
// config_regs.sv : vault and bank interleave, bank busy time
// ============================================================================

module config_regs
  import gsu_pkg::*;
(
  input  logic       clk,
  input  logic       rst,

  input  logic       config_apply,
  input  logic [3:0] config_vault_shift,
  input  logic [4:0] config_bank_shift,
  input  logic [5:0] config_busy,

  output logic [3:0] vault_shift,
  output logic [4:0] cfg_bank_shift,
  output logic [5:0] cfg_busy
);

  logic [3:0] vault_shift_clamped;
  logic [4:0] bank_shift_clamped;
  logic [5:0] busy_clamped;

  // Range clamps
  always_comb begin
    vault_shift_clamped = config_vault_shift;
    if (config_vault_shift < 4'(VAULT_SHIFT_MIN)) begin
      vault_shift_clamped = 4'(VAULT_SHIFT_MIN);
    end else if (config_vault_shift > 4'(VAULT_SHIFT_MAX)) begin
      vault_shift_clamped = 4'(VAULT_SHIFT_MAX);
    end
  end

  always_comb begin
    bank_shift_clamped = config_bank_shift;
    if (config_bank_shift < 5'(BANK_SHIFT_MIN)) begin
      bank_shift_clamped = 5'(BANK_SHIFT_MIN);
    end else if (config_bank_shift > 5'(BANK_SHIFT_MAX)) begin
      bank_shift_clamped = 5'(BANK_SHIFT_MAX);
    end
  end

  assign busy_clamped = (config_busy < 6'(BUSY_MIN)) ? 6'(BUSY_MIN) : config_busy;

  // Registers
  always_ff @(posedge clk) begin
    if (rst) begin
      vault_shift    <= VAULT_SHIFT_RESET;
      cfg_bank_shift <= BANK_SHIFT_RESET;
      cfg_busy       <= BUSY_RESET;
    end else if (config_apply) begin
      vault_shift    <= vault_shift_clamped;
      cfg_bank_shift <= bank_shift_clamped;
      cfg_busy       <= busy_clamped;
    end
  end

endmodule
