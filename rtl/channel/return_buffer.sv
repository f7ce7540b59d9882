// ============================================================================
// return_buffer.sv : in-order completion slots and return port
// ============================================================================

module return_buffer #(
  parameter int RETURN_DEPTH = gsu_pkg::QUEUE_DEPTH + 26
) (
  input  logic            clk,
  input  logic            reset,
  input  logic            scan_en,

  // Allocation in arrival order
  input  logic            alloc_valid,
  input  logic            alloc_error,
  input  logic            alloc_write,
  input  logic            alloc_index,
  input  logic            alloc_size,
  input  logic [7:0]      alloc_tag,
  output logic [5:0]      alloc_slot,

  // Command beat outcome
  input  logic            beat_decide,
  input  logic            beat_sent,
  input  logic [3:0]      beat_valid,
  input  logic [3:0]      beat_write,
  input  logic [3:0][5:0] beat_slot,

  // Read data
  input  logic            unpack_valid,
  input  logic [5:0]      unpack_slot,
  input  logic [63:0]     unpack_data,
  input  logic            vault_down,

  // Return port
  output logic            rsp_valid,
  input  logic            rsp_ready,
  output logic            rsp_write,
  output logic            rsp_index,
  output logic            rsp_error,
  output logic [63:0]     rsp_data,
  output logic [7:0]      rsp_tag,
  output logic            retire
);

  logic [RETURN_DEPTH-1:0] head;
  logic [RETURN_DEPTH-1:0] done;
  logic [RETURN_DEPTH-1:0] failed;
  logic [RETURN_DEPTH-1:0] read_pending;
  logic [RETURN_DEPTH-1:0] alloc_here;
  logic [RETURN_DEPTH-1:0] unpack_here;
  logic [RETURN_DEPTH-1:0] beat_write_here;
  logic [RETURN_DEPTH-1:0] beat_read_here;
  logic [RETURN_DEPTH-1:0][7:0]  head_tag_term;
  logic [RETURN_DEPTH-1:0]       head_write_term;
  logic [RETURN_DEPTH-1:0]       head_index_term;
  logic [RETURN_DEPTH-1:0]       head_size_term;
  logic [RETURN_DEPTH-1:0][63:0] head_data_term;
  logic                    head_done;
  logic                    head_write;
  logic                    head_index;
  logic                    head_failed;
  logic                    head_size;
  logic [7:0]              head_tag;
  logic [63:0]             head_data;
  logic                    output_free;

  // Tail pointer
  always_ff @(posedge clk) begin
    if (reset) begin
      alloc_slot <= 6'd0;
    end else if (alloc_valid) begin
      if (alloc_slot == 6'(RETURN_DEPTH - 1)) begin
        alloc_slot <= 6'd0;
      end else begin
        alloc_slot <= alloc_slot + 6'd1;
      end
    end
  end

  // Slot decode
  always_comb begin
    for (int slot = 0; slot < RETURN_DEPTH; slot++) begin
      alloc_here[slot]      = alloc_valid && alloc_slot == 6'(slot);
      unpack_here[slot]     = unpack_valid && unpack_slot == 6'(slot);
      beat_write_here[slot] = 1'b0;
      beat_read_here[slot]  = 1'b0;
      for (int lane = 0; lane < 4; lane++) begin
        if (beat_decide && beat_valid[lane] && beat_slot[lane] == 6'(slot)) begin
          beat_write_here[slot] = beat_write_here[slot] | beat_write[lane];
          beat_read_here[slot]  = beat_read_here[slot] | !beat_write[lane];
        end
      end
    end
  end

  // Slot state
  // A beat that is not sent fails all of its elements. A read that is still
  // waiting when the vault domain goes down fails too, unless its data lands
  // in the same cycle.
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < RETURN_DEPTH; slot++) begin
      if (reset) begin
        done[slot]         <= 1'b0;
        read_pending[slot] <= 1'b0;
      end else if (alloc_here[slot]) begin
        done[slot]         <= alloc_error;
        failed[slot]       <= alloc_error;
        read_pending[slot] <= 1'b0;
      end else if (retire && head[slot]) begin
        done[slot]         <= 1'b0;
        read_pending[slot] <= 1'b0;
      end else if ((beat_write_here[slot] || beat_read_here[slot]) && !beat_sent) begin
        done[slot]         <= 1'b1;
        failed[slot]       <= 1'b1;
      end else if (beat_write_here[slot]) begin
        done[slot]         <= 1'b1;
      end else if (beat_read_here[slot]) begin
        read_pending[slot] <= 1'b1;
      end else if (unpack_here[slot]) begin
        done[slot]         <= 1'b1;
        read_pending[slot] <= 1'b0;
      end else if (vault_down && read_pending[slot]) begin
        done[slot]         <= 1'b1;
        failed[slot]       <= 1'b1;
        read_pending[slot] <= 1'b0;
      end
    end
  end

  // Slot payload
  for (genvar slot = 0; slot < RETURN_DEPTH; slot++) begin : g_slot
    logic        tag_clock;
    logic        data_clock;
    logic [7:0]  slot_tag;
    logic        slot_write;
    logic        slot_index;
    logic        slot_size;
    logic [63:0] slot_data;

    gsu_clock_gate u_tag_gate (
      .clk         (clk),
      .enable      (alloc_here[slot]),
      .test_enable (scan_en),
      .gated_clk   (tag_clock)
    );

    always_ff @(posedge tag_clock) begin
      slot_tag   <= alloc_tag;
      slot_write <= alloc_write;
      slot_index <= alloc_index;
      slot_size  <= alloc_size;
    end

    gsu_clock_gate u_data_gate (
      .clk         (clk),
      .enable      (unpack_here[slot]),
      .test_enable (scan_en),
      .gated_clk   (data_clock)
    );

    always_ff @(posedge data_clock) begin
      slot_data <= unpack_data;
    end

    assign head_tag_term[slot]   = slot_tag & {8{head[slot]}};
    assign head_write_term[slot] = slot_write & head[slot];
    assign head_index_term[slot] = slot_index & head[slot];
    assign head_size_term[slot]  = slot_size & head[slot];
    assign head_data_term[slot]  = slot_data & {64{head[slot]}};
  end

  // Head slot
  assign head_done   = |(done & head);
  assign head_failed = |(failed & head);
  assign head_write  = |head_write_term;
  assign head_index  = |head_index_term;
  assign head_size   = |head_size_term;

  always_comb begin
    head_tag  = '0;
    head_data = '0;
    for (int slot = 0; slot < RETURN_DEPTH; slot++) begin
      head_tag  = head_tag | head_tag_term[slot];
      head_data = head_data | head_data_term[slot];
    end
  end

  // Retire
  assign output_free = !rsp_valid || rsp_ready;
  assign retire      = output_free && head_done;

  always_ff @(posedge clk) begin
    if (reset) begin
      head <= RETURN_DEPTH'(1);
    end else if (retire) begin
      head <= {head[RETURN_DEPTH-2:0], head[RETURN_DEPTH-1]};
    end
  end

  // Return register
  // Writes and failed elements return zero data, and a 4-byte read returns
  // only its low word.
  always_ff @(posedge clk) begin
    if (reset) begin
      rsp_valid <= 1'b0;
    end else if (output_free) begin
      rsp_valid <= head_done;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      rsp_write <= 1'b0;
      rsp_index <= 1'b0;
      rsp_error <= 1'b0;
      rsp_tag   <= '0;
    end else if (retire) begin
      rsp_write <= head_write;
      rsp_index <= head_index;
      rsp_error <= head_failed;
      rsp_tag   <= head_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (retire) begin
      rsp_data <= {head_data[63:32] & {32{head_size}}, head_data[31:0]} & {64{!head_write && !head_failed}};
    end
  end

endmodule
