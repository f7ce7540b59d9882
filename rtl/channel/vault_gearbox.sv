// ============================================================================
// vault_gearbox.sv : command beat packing and read beat unpacking
// ============================================================================

module vault_gearbox (
  input  logic            core_clock,
  input  logic            vault_clock,
  input  logic            core_reset,
  input  logic            vault_reset,
  input  logic            vault_down,
  input  logic [1:0]      vault_phase,
  input  logic            scan_en,

  // Issued element
  input  logic            issue_valid,
  input  logic [31:2]     issue_addr,
  input  logic            issue_size,
  input  logic            issue_write,
  input  logic [63:0]     issue_data,
  input  logic [5:0]      issue_slot,

  // Beat outcome and read returns
  output logic            beat_decide,
  output logic            beat_sent,
  output logic [3:0]      beat_valid,
  output logic [3:0]      beat_write,
  output logic [3:0][5:0] beat_slot,
  output logic            unpack_valid,
  output logic [5:0]      unpack_slot,
  output logic [63:0]     unpack_data,

  // Vault interface
  output logic [3:0]      vault_cmd_valid,
  output logic [3:0]      vault_cmd_write,
  output logic [3:0]      vault_cmd_size,
  output logic [127:0]    vault_cmd_addr,
  output logic [23:0]     vault_cmd_tag,
  output logic [255:0]    vault_wr_data,
  output logic [31:0]     vault_wr_strb,
  input  logic            vault_rd_valid,
  input  logic [255:0]    vault_rd_data,
  input  logic [23:0]     vault_rd_tag
);

  logic [31:0]      aligned_addr;
  logic [63:0]      lane_data;
  logic [3:0]       build_size;
  logic [3:0][31:0] build_addr;
  logic [3:0][63:0] build_data;
  logic [3:0]       slot_send;
  logic             stage_clock;
  logic             stage_valid;
  logic             stage_write;
  logic             stage_size;
  logic [31:0]      stage_addr;
  logic [5:0]       stage_tag;
  logic [63:0]      stage_data;
  logic             read_clock;
  logic             read_valid;
  logic [255:0]     read_data;
  logic [23:0]      read_tag;
  logic [3:0]       read_mask [5];
  logic [1:0]       lane;

  // Element in lane format
  assign aligned_addr = {issue_addr[31:3], issue_addr[2] & !issue_size, 2'b00};
  assign lane_data    = {issue_data[63:32] & {32{issue_size}}, issue_data[31:0]} & {64{issue_write}};

  // Beat under construction
  // Slots 1 to 3 are loaded at the end of their own phase in every vault
  // cycle, so a slot with no element is rewritten as empty. The phase 0
  // element is staged and moves into slot 0 with slot 1, because no register
  // read by the vault domain may change on a clk_vault edge. That keeps hold
  // off the same edge and keeps zero-delay simulation of the looped divided
  // clock exact.
  always_ff @(posedge core_clock) begin
    if (core_reset) begin
      stage_valid <= 1'b0;
      beat_valid  <= 4'd0;
    end else begin
      case (vault_phase)
        2'd0: stage_valid <= issue_valid;
        2'd1: beat_valid  <= {beat_valid[3:2], issue_valid, stage_valid};
        2'd2: beat_valid  <= {beat_valid[3], issue_valid, beat_valid[1:0]};
        default: beat_valid <= {issue_valid, beat_valid[2:0]};
      endcase
    end
  end

  gsu_clock_gate u_stage_gate (
    .clk         (core_clock),
    .enable      (vault_phase == 2'd0),
    .test_enable (scan_en),
    .gated_clk   (stage_clock)
  );

  always_ff @(posedge stage_clock) begin
    stage_write <= issue_write;
    stage_size  <= issue_size;
    stage_addr  <= aligned_addr;
    stage_tag   <= issue_slot;
    stage_data  <= lane_data;
  end

  for (genvar slot = 0; slot < 4; slot++) begin : g_build
    localparam logic [1:0] LOAD_PHASE = (slot == 0) ? 2'd1 : 2'(slot);

    logic        build_clock;
    logic        slot_write;
    logic        slot_size;
    logic [31:0] slot_addr;
    logic [5:0]  slot_tag;
    logic [63:0] slot_data;

    gsu_clock_gate u_build_gate (
      .clk         (core_clock),
      .enable      (vault_phase == LOAD_PHASE),
      .test_enable (scan_en),
      .gated_clk   (build_clock)
    );

    if (slot == 0) begin : g_staged
      always_ff @(posedge build_clock) begin
        slot_write <= stage_write;
        slot_size  <= stage_size;
        slot_addr  <= stage_addr;
        slot_tag   <= stage_tag;
        slot_data  <= stage_data;
      end
    end else begin : g_direct
      always_ff @(posedge build_clock) begin
        slot_write <= issue_write;
        slot_size  <= issue_size;
        slot_addr  <= aligned_addr;
        slot_tag   <= issue_slot;
        slot_data  <= lane_data;
      end
    end

    assign beat_write[slot] = slot_write;
    assign build_size[slot] = slot_size;
    assign build_addr[slot] = slot_addr;
    assign beat_slot[slot]  = slot_tag;
    assign build_data[slot] = slot_data;
  end

  // Beat outcome
  // Phase 0 ends on the clk_vault edge that sends the beat. vault_down in
  // that cycle carries the vault_reset value that the command register sees
  // on the same edge.
  assign beat_decide = vault_phase == 2'd0;
  assign beat_sent   = !vault_down;

  // Command register
  assign slot_send = beat_valid & {4{!vault_reset}};

  always_ff @(posedge vault_clock) begin
    for (int slot = 0; slot < 4; slot++) begin
      vault_cmd_valid[slot]         <= slot_send[slot];
      vault_cmd_write[slot]         <= slot_send[slot] & beat_write[slot];
      vault_cmd_size[slot]          <= slot_send[slot] & build_size[slot];
      vault_cmd_addr[32*slot +: 32] <= build_addr[slot] & {32{slot_send[slot]}};
      vault_cmd_tag[6*slot +: 6]    <= beat_slot[slot] & {6{slot_send[slot]}};
      vault_wr_data[64*slot +: 64]  <= build_data[slot] & {64{slot_send[slot]}};
      vault_wr_strb[8*slot +: 8]    <= {{4{build_size[slot]}}, 4'hF} & {8{slot_send[slot] & beat_write[slot]}};
    end
  end

  // Read beat register
  always_ff @(posedge vault_clock) begin
    read_valid <= vault_rd_valid & !vault_reset;
  end

  gsu_clock_gate u_read_gate (
    .clk         (vault_clock),
    .enable      (vault_rd_valid),
    .test_enable (scan_en),
    .gated_clk   (read_clock)
  );

  always_ff @(posedge read_clock) begin
    read_data <= vault_rd_data;
    read_tag  <= vault_rd_tag;
  end

  // Read slots of sent beats
  // A read beat reaches the read register 16 core cycles after its command
  // beat left. The read mask of each sent beat therefore moves through five
  // stages, and the last stage lines up with its read beat.
  always_ff @(posedge core_clock) begin
    if (core_reset || vault_down) begin
      for (int stage = 0; stage < 5; stage++) begin
        read_mask[stage] <= 4'd0;
      end
    end else if (beat_decide) begin
      read_mask[0] <= beat_valid & ~beat_write;
      for (int stage = 1; stage < 5; stage++) begin
        read_mask[stage] <= read_mask[stage-1];
      end
    end
  end

  // Unpack one lane a cycle
  // Lane k is taken in phase k + 1, while the read register holds the beat.
  assign lane = vault_phase - 2'd1;

  always_ff @(posedge core_clock) begin
    if (core_reset) begin
      unpack_valid <= 1'b0;
    end else begin
      unpack_valid <= read_valid & read_mask[4][lane] & !vault_down;
    end
  end

  always_ff @(posedge core_clock) begin
    unpack_slot <= read_tag[6*lane +: 6];
    unpack_data <= read_data[64*lane +: 64];
  end

endmodule
