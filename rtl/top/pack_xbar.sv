// ============================================================================
// pack_xbar.sv : partition return registers and return routing
// ============================================================================

module pack_xbar
  import gsu_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  // Partition returns
  input  logic [3:0]   rsp_valid,
  output logic [3:0]   rsp_ready,
  input  logic [3:0]   rsp_write,
  input  logic [3:0]   rsp_index,
  input  logic [3:0]   rsp_error,
  input  logic [255:0] rsp_data,
  input  logic [31:0]  rsp_tag,

  // Index returns
  output logic [3:0]   index_ret_valid,
  output logic [31:0]  index_ret_tag,
  output logic [255:0] index_ret_data,
  output logic [3:0]   index_ret_error,
  input  logic         index_ret_pause,

  // Elements and write completions to staging
  output logic [3:0]   element_valid,
  output logic [3:0]   element_error,
  output logic [255:0] element_data
);

  logic [3:0]   accept;
  logic [3:0]   return_empty;
  logic [255:0] return_data;

  assign accept = rsp_valid & rsp_ready;

  // Return port registers
  // The staging FIFO of a vault holds at least as many elements as the
  // order FIFO holds records, so only the index buffer can stop a return.
  // rsp_ready is the inverted pause register with no other term, because
  // this path crosses the strip to all four partitions. The partitions
  // share core_rst and return nothing while it is high.
  assign rsp_ready = {VAULTS{!index_ret_pause}};

  always_ff @(posedge clk) begin
    if (rst) begin
      element_valid   <= '0;
      index_ret_valid <= '0;
    end else begin
      element_valid   <= accept & ~rsp_index;
      index_ret_valid <= accept & rsp_index;
    end
  end

  always_ff @(posedge clk) begin
    return_empty  <= rsp_error | rsp_write;
    return_data   <= rsp_data;
    index_ret_tag <= rsp_tag;
    element_error <= rsp_error;
  end

  assign index_ret_data  = return_data;
  assign index_ret_error = element_error;

  // A failed element reads as zero and a write completion carries no data
  always_comb begin
    for (int p = 0; p < VAULTS; p++) begin
      element_data[64*p +: 64] = return_data[64*p +: 64] & {64{!return_empty[p]}};
    end
  end

endmodule
