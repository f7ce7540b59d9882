// ============================================================================
// link_ingress.sv : request beat capture, crossing and packet parse
// ============================================================================

module link_ingress
  import gsu_pkg::*;
(
  input  logic         clk_core,
  input  logic         clk_link_tree,
  input  logic         core_rst,
  input  logic         link_rst,
  input  logic         link_rst_core,
  input  logic         link_phase,
  input  logic         scan_en,

  input  logic         link_req_valid,
  output logic         link_req_ready,
  input  logic [511:0] link_req_data,

  output logic         header_valid,
  input  logic         header_ready,
  output logic [161:0] header_data,
  output logic         header_stale,

  output logic         scatter_in_valid,
  input  logic         scatter_in_ready,
  output logic [511:0] scatter_in_data
);

  localparam int FIFO_DEPTH = 3;

  // Link domain capture
  logic         link_ready_reg;
  logic         link_beat_valid;
  logic [511:0] link_beat_data;
  logic         accept_ok;

  assign link_req_ready = link_ready_reg && !link_rst;

  always_ff @(posedge clk_link_tree) begin
    if (link_rst) begin
      link_ready_reg  <= 1'b0;
      link_beat_valid <= 1'b0;
    end else begin
      link_ready_reg  <= accept_ok;
      link_beat_valid <= link_req_valid && link_req_ready;
    end
  end

  logic capture_clk;

  gsu_clock_gate u_capture_gate (
    .clk         (clk_link_tree),
    .enable      (link_req_valid && link_req_ready),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    link_beat_data <= link_req_data;
  end

  // Packet parse
  // The beat is read in the clk_core cycle after the clk_link edge that
  // loaded it, so the crossing is a one-cycle path with link_phase low. A
  // beat taken on the edge at which the link reset takes effect is read in
  // the first cycle of that reset. It is still framed by the parser, which
  // that reset clears on the same edge, and kept with a stale mark.
  logic         capture;
  logic [3:0]   beat_opcode;
  logic         beat_size;
  logic [15:0]  beat_count;
  logic         opcode_known;
  logic         opcode_scatter;
  logic         opcode_config;
  logic [13:0]  scatter_lines;
  logic [13:0]  lines_remaining;
  logic         beat_is_data;
  logic         beat_is_header;

  assign capture        = link_beat_valid && !link_phase && !core_rst;
  assign beat_opcode    = link_beat_data[3:0];
  assign beat_size      = link_beat_data[4];
  assign beat_count     = link_beat_data[31:16];
  assign opcode_scatter = (beat_opcode == OP_SCATTER_STRIDED) || (beat_opcode == OP_SCATTER_INDEXED);
  assign opcode_config  = beat_opcode == OP_CONFIG;
  assign opcode_known   = (beat_opcode == OP_GATHER_STRIDED) || (beat_opcode == OP_GATHER_INDEXED) ||
                          opcode_scatter;
  assign beat_is_data   = lines_remaining != 14'd0;

  // A configuration beat has no count field, so only descriptors are
  // dropped for a count of zero.
  assign beat_is_header = !beat_is_data && ((opcode_known && (beat_count != 16'd0)) || opcode_config);

  // Lines of a scatter are count/8 rounded up for 8-byte elements and
  // count/16 for 4-byte ones.
  always_comb begin
    if (beat_size) begin
      scatter_lines = {1'b0, beat_count[15:3]} + {13'd0, beat_count[2:0] != 3'd0};
    end else begin
      scatter_lines = {2'b0, beat_count[15:4]} + {13'd0, beat_count[3:0] != 4'd0};
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_rst || link_rst_core) begin
      lines_remaining <= '0;
    end else if (capture) begin
      if (beat_is_data) begin
        lines_remaining <= lines_remaining - 14'd1;
      end else if (beat_is_header && opcode_scatter) begin
        lines_remaining <= scatter_lines;
      end
    end
  end

  // Beat FIFO
  // Entries stay in place and load through their own clock gates, and the
  // head is picked by a one-hot read pointer.
  logic [FIFO_DEPTH-1:0] entry_header;
  logic [FIFO_DEPTH-1:0] entry_data;
  logic [FIFO_DEPTH-1:0] entry_stale;
  logic [511:0]          entry_beat [FIFO_DEPTH];
  logic [FIFO_DEPTH-1:0] entry_valid;
  logic [FIFO_DEPTH-1:0] read_onehot;
  logic [FIFO_DEPTH-1:0] write_onehot;
  logic                  head_header;
  logic                  head_data;
  logic                  head_stale;
  logic                  push;
  logic                  pop;
  logic [1:0]            occupancy;

  assign entry_valid = entry_header | entry_data;
  assign head_header = |(entry_header & read_onehot);
  assign head_data   = |(entry_data & read_onehot);
  assign head_stale  = |(entry_stale & read_onehot);
  assign push        = capture && (beat_is_data || beat_is_header);

  // A stale data line is dropped at the head, because staging empties its
  // scatter buffer in the link reset and the stale scatter takes no line.
  assign pop = (head_header && header_ready) || (head_data && (scatter_in_ready || head_stale));

  always_comb begin
    occupancy = 2'd0;
    for (int i = 0; i < FIFO_DEPTH; i++) begin
      occupancy = occupancy + 2'(entry_valid[i]);
    end
  end

  // Every beat held while the link domain is in reset was taken before
  // that reset, so it stays and is marked stale.
  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      entry_header  <= '0;
      entry_data    <= '0;
      entry_stale   <= '0;
      read_onehot   <= FIFO_DEPTH'(1);
      write_onehot  <= FIFO_DEPTH'(1);
    end else begin
      for (int i = 0; i < FIFO_DEPTH; i++) begin
        if (push && write_onehot[i]) begin
          entry_header[i] <= !beat_is_data;
          entry_data[i]   <= beat_is_data;
          entry_stale[i]  <= link_rst_core;
        end else begin
          if (pop && read_onehot[i]) begin
            entry_header[i] <= 1'b0;
            entry_data[i]   <= 1'b0;
          end
          if (link_rst_core) begin
            entry_stale[i] <= 1'b1;
          end
        end
      end
      if (push) begin
        write_onehot <= {write_onehot[FIFO_DEPTH-2:0], write_onehot[FIFO_DEPTH-1]};
      end
      if (pop) begin
        read_onehot <= {read_onehot[FIFO_DEPTH-2:0], read_onehot[FIFO_DEPTH-1]};
      end
    end
  end

  for (genvar i = 0; i < FIFO_DEPTH; i++) begin : g_entry
    logic         entry_clk;
    logic [511:0] stored;

    gsu_clock_gate u_entry_gate (
      .clk         (clk_core),
      .enable      (push && write_onehot[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= link_beat_data;
    end

    assign entry_beat[i] = stored;
  end

  // Head beat
  logic [511:0] head_beat;

  always_comb begin
    head_beat = '0;
    for (int i = 0; i < FIFO_DEPTH; i++) begin
      head_beat = head_beat | ({512{read_onehot[i]}} & entry_beat[i]);
    end
  end

  // Link ready
  // Two beats can still arrive after the one that this decision admits, so
  // a beat is invited only while at most one entry will be held.
  logic [1:0] occupancy_next;

  assign occupancy_next = occupancy + 2'(push) - 2'(pop);

  always_ff @(posedge clk_core) begin
    if (core_rst || link_rst_core) begin
      accept_ok <= 1'b0;
    end else begin
      accept_ok <= occupancy_next <= 2'd1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!core_rst) begin
      assert (!(push && !pop && (occupancy == 2'(FIFO_DEPTH))))
        else $error("link_ingress beat FIFO overflow");
    end
  end

  // Outputs
  assign header_valid     = head_header;
  assign header_data      = head_beat[161:0];
  assign header_stale     = head_stale;
  assign scatter_in_valid = head_data && !head_stale;
  assign scatter_in_data  = head_beat;

endmodule
