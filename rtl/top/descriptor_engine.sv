// ============================================================================
// descriptor_engine.sv : descriptor sequencing, index fetches, configuration
// ============================================================================

module descriptor_engine
  import gsu_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         link_rst_core,

  input  logic         descriptor_valid,
  output logic         descriptor_ready,
  input  logic [161:0] descriptor_data,
  input  logic         descriptor_stale,

  output logic         config_apply,
  output logic [3:0]   config_vault_shift,
  output logic [4:0]   config_bank_shift,
  output logic [5:0]   config_busy,

  output logic         resp_valid,
  input  logic         resp_ready,
  output logic [3:0]   resp_opcode,
  output logic         resp_size,
  output logic [15:0]  resp_count,
  output logic         resp_discard,

  output logic         job_valid,
  input  logic         job_ready,
  output logic         job_write,
  output logic         job_stale,
  output logic         job_indexed,
  output logic         job_size,
  output logic [15:0]  job_count,
  output logic [31:0]  job_stride,
  output logic [33:0]  job_base,

  output logic         fetch_valid,
  input  logic         fetch_ready,
  output logic [2:0]   fetch_count,
  output logic [33:0]  fetch_address,
  output logic [7:0]   fetch_slot,

  input  logic [1:0]   credit_return,
  input  logic         address_gen_idle,
  input  logic         steer_idle,
  input  logic [3:0]   req_empty
);

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_DECIDE,
    STATE_RESPONSE,
    STATE_DRAIN,
    STATE_JOB,
    STATE_FETCH,
    STATE_CONFIG
  } state_t;

  localparam int SETTLE_CYCLES = 4;

  state_t state;

  // Descriptor registers
  logic         descriptor_take;
  logic         descriptor_gated_clk;
  logic [3:0]   opcode;
  logic         size;
  logic [15:0]  count;
  logic [31:0]  stride;
  logic [33:0]  base;
  logic [33:3]  index_base;
  logic         stale;
  logic         opcode_gather;
  logic         opcode_scatter;
  logic         opcode_indexed;

  assign descriptor_ready = !rst && (state == STATE_IDLE);
  assign descriptor_take  = descriptor_valid && descriptor_ready;

  gsu_clock_gate u_descriptor_gate (
    .clk         (clk),
    .enable      (descriptor_take),
    .test_enable (scan_en),
    .gated_clk   (descriptor_gated_clk)
  );

  always_ff @(posedge descriptor_gated_clk) begin
    opcode     <= descriptor_data[HDR_OP_LSB +: 4];
    size       <= descriptor_data[HDR_SIZE_BIT];
    count      <= descriptor_data[HDR_COUNT_LSB +: 16];
    stride     <= descriptor_data[HDR_STRIDE_LSB +: 32];
    base       <= descriptor_data[HDR_BASE_LSB +: 34];
    index_base <= descriptor_data[HDR_INDEX_LSB + 3 +: 31];
  end

  assign opcode_gather  = (opcode == OP_GATHER_STRIDED) || (opcode == OP_GATHER_INDEXED);
  assign opcode_scatter = (opcode == OP_SCATTER_STRIDED) || (opcode == OP_SCATTER_INDEXED);
  assign opcode_indexed = (opcode == OP_GATHER_INDEXED) || (opcode == OP_SCATTER_INDEXED);

  // A descriptor held here while the link domain is in reset was received
  // before that reset.
  always_ff @(posedge clk) begin
    if (rst) begin
      stale <= 1'b0;
    end else if (descriptor_take) begin
      stale <= descriptor_stale || link_rst_core;
    end else if (link_rst_core) begin
      stale <= 1'b1;
    end
  end

  // Index credits
  // One credit for each index buffer word. A fetch takes one, and address_gen
  // gives it back when it reads the word.
  logic [8:0]  credits;
  logic [15:0] fetch_words_left;
  logic [33:0] fetch_next_address;
  logic [7:0]  fetch_next_slot;
  logic [2:0]  fetch_group;
  logic        fetch_take;

  // Fetch groups
  // Every group but the last has four fetches and waits for four credits,
  // which keeps the credit compare off the address adder.
  logic fetch_tail;
  logic fetch_credit_ok;

  assign fetch_tail      = fetch_words_left[15:2] == 14'd0;
  assign fetch_group     = fetch_tail ? fetch_words_left[2:0] : 3'd4;
  assign fetch_credit_ok = credits[8:2] != 7'd0;

  // Both credit sums are formed before the late fetch_take picks one.
  logic [8:0] credits_after_return;
  logic [8:0] credits_after_fetch;

  assign credits_after_return = credits + 9'(credit_return[0]) + 9'(credit_return[1]);
  assign credits_after_fetch  = credits_after_return - 9'(fetch_group);

  assign fetch_valid   = (state == STATE_FETCH) && fetch_credit_ok && (fetch_group != 3'd0);
  assign fetch_count   = fetch_group;
  assign fetch_address = fetch_next_address;
  assign fetch_slot    = fetch_next_slot;
  assign fetch_take    = fetch_valid && fetch_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      credits         <= 9'd256;
      fetch_next_slot <= '0;
    end else begin
      credits <= fetch_take ? credits_after_fetch : credits_after_return;
      if (fetch_take) begin
        fetch_next_slot <= fetch_next_slot + 8'(fetch_group);
      end
    end
  end

  // Configuration drain
  // The partitions report req_empty from a register, so the drain must hold
  // for a few cycles before the new mapping is applied.
  logic       drained;
  logic [2:0] settle;

  assign drained = address_gen_idle && steer_idle && (credits == 9'd256) && (req_empty == 4'hF);

  always_ff @(posedge clk) begin
    if (rst || (state != STATE_CONFIG) || !drained) begin
      settle <= '0;
    end else if (settle != 3'(SETTLE_CYCLES)) begin
      settle <= settle + 3'd1;
    end
  end

  assign config_apply       = (state == STATE_CONFIG) && (settle == 3'(SETTLE_CYCLES));
  assign config_vault_shift = stride[CFG_VAULT_SHIFT_LSB - HDR_STRIDE_LSB +: 4];
  assign config_bank_shift  = stride[CFG_BANK_SHIFT_LSB - HDR_STRIDE_LSB +: 5];
  assign config_busy        = stride[CFG_BUSY_LSB - HDR_STRIDE_LSB +: 6];

  // Response record
  always_ff @(posedge clk) begin
    if (rst) begin
      resp_valid <= 1'b0;
    end else if (resp_valid && resp_ready) begin
      resp_valid <= 1'b0;
    end else if ((state == STATE_DECIDE) && (opcode_gather || (opcode_scatter && !stale))) begin
      resp_valid <= 1'b1;
    end
  end

  assign resp_opcode  = opcode;
  assign resp_size    = size;
  assign resp_count   = count;
  assign resp_discard = stale;

  // Job hand-over
  assign job_valid   = state == STATE_JOB;
  assign job_write   = opcode_scatter;
  assign job_stale   = stale;
  assign job_indexed = opcode_indexed;
  assign job_size    = size;
  assign job_count   = count;
  assign job_stride  = stride;
  assign job_base    = base;

  // Sequencer
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= STATE_IDLE;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (descriptor_take) begin
            state <= STATE_DECIDE;
          end
        end
        STATE_DECIDE: begin
          if (opcode == OP_CONFIG) begin
            state <= STATE_CONFIG;
          end else if (opcode_gather || (opcode_scatter && !stale)) begin
            state <= STATE_RESPONSE;
          end else begin
            state <= STATE_IDLE;
          end
        end
        STATE_RESPONSE: begin
          if (resp_valid && resp_ready) begin
            state <= opcode_indexed ? STATE_DRAIN : STATE_JOB;
          end
        end
        STATE_DRAIN: begin
          if (address_gen_idle) begin
            state <= STATE_JOB;
          end
        end
        STATE_JOB: begin
          if (job_ready) begin
            state <= opcode_indexed ? STATE_FETCH : STATE_IDLE;
          end
        end
        STATE_FETCH: begin
          if (fetch_take && (fetch_words_left == 16'(fetch_group))) begin
            state <= STATE_IDLE;
          end
        end
        STATE_CONFIG: begin
          if (config_apply) begin
            state <= STATE_IDLE;
          end
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // Fetch progress
  always_ff @(posedge clk) begin
    if ((state == STATE_JOB) && job_ready) begin
      fetch_words_left   <= size ? count : 16'((17'(count) + 17'd1) >> 1);
      fetch_next_address <= {index_base, 3'b000};
    end else if (fetch_take) begin
      fetch_words_left   <= fetch_words_left - 16'(fetch_group);
      fetch_next_address <= fetch_next_address + 34'd32;
    end
  end

  // Checks
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (credits <= 9'd256) else $error("descriptor_engine index credits above 256");
    end
  end

endmodule
