// ============================================================================
// staging.sv : gather return FIFOs and scatter line buffer
// ============================================================================

module staging
  import gsu_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         link_rst_core,

  // Returned elements, one lane a vault
  input  logic [3:0]   element_valid,
  input  logic [3:0]   element_error,
  input  logic [255:0] element_data,

  // Read-ahead fill
  input  logic [15:0]  ahead_fill,
  output logic [7:0]   ahead_push,
  output logic [7:0]   ahead_error,
  output logic [511:0] ahead_data,

  // Scatter lines
  input  logic         scatter_in_valid,
  output logic         scatter_in_ready,
  input  logic [511:0] scatter_in_data,
  output logic         scatter_out_valid,
  input  logic         scatter_out_ready,
  output logic [511:0] scatter_out_data
);

  localparam int AHEAD_DEPTH  = 8;
  localparam int GATHER_WORDS = 128;
  localparam int SCATTER_LINES = 128;

  logic [VAULTS-1:0] gather_busy;
  logic [127:0]      read_word [VAULTS];

  logic              scatter_hold_valid;
  logic [511:0]      scatter_hold_data;
  logic [7:0]        scatter_count;
  logic [6:0]        scatter_write_pointer;
  logic [6:0]        scatter_read_pointer;
  logic              scatter_read_pending;
  logic              scatter_write;
  logic              scatter_read;
  logic              scatter_take;
  logic              scatter_hold_next;
  logic              scatter_pop;
  logic              scatter_out_free;
  logic              scatter_commit;

  // ==========================================================================
  // Gather return FIFOs
  // ==========================================================================

  for (genvar w = 0; w < VAULTS; w++) begin : g_vault

    logic        arrive;
    logic        arrive_error;
    logic [63:0] arrive_data;

    logic        hold_valid;
    logic        hold_error;
    logic [63:0] hold_data;

    logic [7:0]  word_count;
    logic [6:0]  write_pointer;
    logic [6:0]  read_pointer;
    logic        read_pending;
    logic [1:0]  read_pending_error;
    logic [1:0]  word_error [GATHER_WORDS];

    logic [3:0]  room;
    logic        straight;
    logic        gather_write;
    logic        gather_read;
    logic [1:0]  push_count;
    logic        hold_load;
    logic        hold_clear;

    logic        sram_enable;
    logic        sram_write;
    logic [7:0]  sram_address;
    logic [127:0] sram_write_data;

    assign arrive       = element_valid[w];
    assign arrive_error = element_error[w];
    assign arrive_data  = element_data[64*w +: 64];

    // Room counts only the read-ahead's registered fill, so the pops of this
    // cycle are not seen until the next one.
    assign room     = 4'(AHEAD_DEPTH) - ahead_fill[4*w +: 4];
    assign straight = (word_count == 8'd0) && !read_pending;

    // Element routing
    // With no word in the SRAM, elements go straight to the read-ahead and
    // the holding register only covers a full read-ahead. A held element is
    // moved on as soon as there is room, so a lone element never waits for
    // a partner to make up its word.
    always_comb begin
      gather_write = 1'b0;
      push_count   = 2'd0;
      hold_load    = 1'b0;
      hold_clear   = 1'b0;

      if (straight) begin
        if (hold_valid && arrive) begin
          if (room >= 4'd2) begin
            push_count = 2'd2;
            hold_clear = 1'b1;
          end else if (room == 4'd1) begin
            push_count = 2'd1;
            hold_load  = 1'b1;
          end else begin
            gather_write = 1'b1;
            hold_clear   = 1'b1;
          end
        end else if (hold_valid) begin
          if (room != 4'd0) begin
            push_count = 2'd1;
            hold_clear = 1'b1;
          end
        end else if (arrive) begin
          if (room != 4'd0) begin
            push_count = 2'd1;
          end else begin
            hold_load = 1'b1;
          end
        end
      end else begin
        if (read_pending) begin
          push_count = 2'd2;
        end
        if (arrive && hold_valid) begin
          gather_write = 1'b1;
          hold_clear   = 1'b1;
        end else if (arrive) begin
          hold_load = 1'b1;
        end
      end
    end

    // A read reserves read-ahead room for both elements of its word
    assign gather_read = (word_count != 8'd0) && !gather_write &&
                         (room >= (read_pending ? 4'd4 : 4'd2));

    assign gather_busy[w] = gather_write || gather_read;

    // Read-ahead fill
    assign ahead_push[2*w +: 2] = push_count;

    always_comb begin
      if (straight) begin
        ahead_data[128*w +: 64]      = hold_valid ? hold_data : arrive_data;
        ahead_data[128*w + 64 +: 64] = arrive_data;
        ahead_error[2*w]             = hold_valid ? hold_error : arrive_error;
        ahead_error[2*w + 1]         = arrive_error;
      end else begin
        ahead_data[128*w +: 128]     = read_word[w];
        ahead_error[2*w +: 2]        = read_pending_error;
      end
    end

    // Holding register
    logic hold_clk;

    gsu_clock_gate u_hold_gate (
      .clk         (clk),
      .enable      (hold_load),
      .test_enable (scan_en),
      .gated_clk   (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      hold_data  <= arrive_data;
      hold_error <= arrive_error;
    end

    // FIFO pointers
    always_ff @(posedge clk) begin
      if (rst) begin
        hold_valid    <= 1'b0;
        word_count    <= '0;
        write_pointer <= '0;
        read_pointer  <= '0;
        read_pending  <= 1'b0;
      end else begin
        if (hold_load) begin
          hold_valid <= 1'b1;
        end else if (hold_clear) begin
          hold_valid <= 1'b0;
        end
        word_count   <= word_count + 8'(gather_write) - 8'(gather_read);
        read_pending <= gather_read;
        if (gather_write) begin
          write_pointer <= write_pointer + 7'd1;
        end
        if (gather_read) begin
          read_pointer <= read_pointer + 7'd1;
        end
      end
    end

    // Element error bits
    always_ff @(posedge clk) begin
      if (gather_write) begin
        word_error[write_pointer] <= {arrive_error, hold_error};
      end
    end

    // The read side ORs the rows under a decoded pointer instead of a
    // 128-way multiplexer.
    logic [15:0] read_low;
    logic [7:0]  read_high;
    logic [1:0]  read_word_error;

    always_comb begin
      for (int i = 0; i < 16; i++) begin
        read_low[i] = read_pointer[3:0] == 4'(i);
      end
      for (int i = 0; i < 8; i++) begin
        read_high[i] = read_pointer[6:4] == 3'(i);
      end
      read_word_error = '0;
      for (int i = 0; i < GATHER_WORDS; i++) begin
        read_word_error = read_word_error | ({2{read_low[i % 16] & read_high[i / 16]}} & word_error[i]);
      end
    end

    always_ff @(posedge clk) begin
      if (gather_read) begin
        read_pending_error <= read_word_error;
      end
    end

    // SRAM port
    // Fixed priority: gather write, gather read, scatter write, scatter read
    assign sram_enable = gather_write || gather_read || scatter_write || scatter_read;
    assign sram_write  = gather_write || scatter_write;

    always_comb begin
      if (gather_write) begin
        sram_address = {1'b0, write_pointer};
      end else if (gather_read) begin
        sram_address = {1'b0, read_pointer};
      end else if (scatter_write) begin
        sram_address = {1'b1, scatter_write_pointer};
      end else begin
        sram_address = {1'b1, scatter_read_pointer};
      end
    end

    assign sram_write_data = gather_write ? {arrive_data, hold_data} : scatter_hold_data[128*w +: 128];

    gsu_sram_256x128 u_sram (
      .clk        (clk),
      .enable     (sram_enable),
      .write      (sram_write),
      .address    (sram_address),
      .write_data (sram_write_data),
      .read_data  (read_word[w])
    );

    // Checks
    always_ff @(posedge clk) begin
      if (!rst) begin
        assert (!(gather_write && (word_count == 8'(GATHER_WORDS))))
          else $error("staging gather FIFO %0d overflow", w);
        assert (!(arrive && hold_valid && hold_load && (push_count == 2'd0)))
          else $error("staging holding register %0d overwritten", w);
      end
    end

  end

  // ==========================================================================
  // Scatter line buffer
  // ==========================================================================

  // A scatter line needs all four ports in one cycle
  assign scatter_write = scatter_hold_valid && (scatter_count != 8'(SCATTER_LINES)) &&
                         (gather_busy == '0);

  // Speculative read
  // The next line is read while the current one is still in use, because a
  // read takes two cycles to reach the output register. The read data is
  // kept only if the output register is free in the cycle it arrives, and
  // the pointer moves only then, so a line that is not kept is read again.
  assign scatter_pop      = scatter_out_valid && scatter_out_ready;
  assign scatter_out_free = !scatter_out_valid || scatter_pop;
  assign scatter_commit   = scatter_read_pending && scatter_out_free;

  assign scatter_read = (scatter_count != 8'd0) && !scatter_write && (gather_busy == '0) &&
                        !scatter_read_pending;

  assign scatter_take      = scatter_in_valid && scatter_in_ready;
  assign scatter_hold_next = scatter_take || (scatter_hold_valid && !scatter_write);

  // Line buffer state
  // A link reset empties the buffer, because every line in it belongs to a
  // scatter received before the reset.
  always_ff @(posedge clk) begin
    if (rst || link_rst_core) begin
      scatter_hold_valid    <= 1'b0;
      scatter_in_ready      <= 1'b0;
      scatter_count         <= '0;
      scatter_write_pointer <= '0;
      scatter_read_pointer  <= '0;
      scatter_read_pending  <= 1'b0;
      scatter_out_valid     <= 1'b0;
    end else begin
      scatter_hold_valid   <= scatter_hold_next;
      scatter_in_ready     <= !scatter_hold_next;
      scatter_count        <= scatter_count + 8'(scatter_write) - 8'(scatter_commit);
      scatter_read_pending <= scatter_read;
      if (scatter_write) begin
        scatter_write_pointer <= scatter_write_pointer + 7'd1;
      end
      if (scatter_commit) begin
        scatter_read_pointer <= scatter_read_pointer + 7'd1;
      end
      if (scatter_out_free) begin
        scatter_out_valid <= scatter_commit;
      end
    end
  end

  // Line registers
  logic scatter_in_clk;
  logic scatter_out_clk;

  gsu_clock_gate u_scatter_in_gate (
    .clk         (clk),
    .enable      (scatter_take),
    .test_enable (scan_en),
    .gated_clk   (scatter_in_clk)
  );

  always_ff @(posedge scatter_in_clk) begin
    scatter_hold_data <= scatter_in_data;
  end

  gsu_clock_gate u_scatter_out_gate (
    .clk         (clk),
    .enable      (scatter_commit),
    .test_enable (scan_en),
    .gated_clk   (scatter_out_clk)
  );

  always_ff @(posedge scatter_out_clk) begin
    scatter_out_data <= {read_word[3], read_word[2], read_word[1], read_word[0]};
  end

endmodule
