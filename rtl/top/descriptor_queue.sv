// ============================================================================
// descriptor_queue.sv : 64-entry descriptor queue in SRAM
// ============================================================================

module descriptor_queue (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         link_rst_core,

  input  logic         header_valid,
  output logic         header_ready,
  input  logic [161:0] header_data,
  input  logic         header_stale,

  output logic         descriptor_valid,
  input  logic         descriptor_ready,
  output logic [161:0] descriptor_data,
  output logic         descriptor_stale
);

  localparam int ENTRIES = 64;

  logic [5:0]         write_pointer;
  logic [5:0]         read_pointer;
  logic [6:0]         entry_count;
  logic [ENTRIES-1:0] entry_stale;
  logic               read_pending;
  logic               read_pending_stale;
  logic               output_valid;
  logic               output_stale;
  logic [161:0]       output_data;

  logic               write_now;
  logic               read_now;
  logic               pop;
  logic               output_gated_clk;
  logic [255:0]       sram_read_data;

  // Port arbitration
  assign header_ready = !rst && (entry_count != 7'(ENTRIES));
  assign write_now    = header_valid && header_ready;
  assign pop          = output_valid && descriptor_ready;
  assign read_now     = !write_now && (entry_count != 7'd0) && !read_pending && (!output_valid || pop);

  gsu_sram_64x256 u_sram (
    .clk        (clk),
    .enable     (write_now || read_now),
    .write      (write_now),
    .address    (write_now ? write_pointer : read_pointer),
    .write_data ({94'd0, header_data}),
    .read_data  (sram_read_data)
  );

  // Pointers and occupancy
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      entry_count   <= '0;
      read_pending  <= 1'b0;
    end else begin
      read_pending <= read_now;
      if (write_now) begin
        write_pointer <= write_pointer + 6'd1;
      end
      if (read_now) begin
        read_pointer <= read_pointer + 6'd1;
      end
      if (write_now && !read_now) begin
        entry_count <= entry_count + 7'd1;
      end else if (read_now && !write_now) begin
        entry_count <= entry_count - 7'd1;
      end
    end
  end

  // Stale marks
  // Every descriptor held here while the link domain is in reset counts as
  // received before that reset, so its response is discarded. A header
  // that waited in link_ingress through the reset brings its mark along.
  always_ff @(posedge clk) begin
    if (rst) begin
      entry_stale        <= '0;
      read_pending_stale <= 1'b0;
    end else begin
      if (link_rst_core) begin
        entry_stale <= '1;
      end else if (write_now) begin
        entry_stale[write_pointer] <= header_stale;
      end
      read_pending_stale <= entry_stale[read_pointer] || link_rst_core;
    end
  end

  // Output register
  always_ff @(posedge clk) begin
    if (rst) begin
      output_valid <= 1'b0;
      output_stale <= 1'b0;
    end else if (read_pending) begin
      output_valid <= 1'b1;
      output_stale <= read_pending_stale || link_rst_core;
    end else begin
      if (pop) begin
        output_valid <= 1'b0;
      end
      if (link_rst_core) begin
        output_stale <= 1'b1;
      end
    end
  end

  gsu_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (scan_en),
    .gated_clk   (output_gated_clk)
  );

  always_ff @(posedge output_gated_clk) begin
    output_data <= sram_read_data[161:0];
  end

  assign descriptor_valid = output_valid;
  assign descriptor_data  = output_data;
  assign descriptor_stale = output_stale;

  // Unused SRAM bits
  logic unused_sram_bits;
  assign unused_sram_bits = ^sram_read_data[255:162];

endmodule
