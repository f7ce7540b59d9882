// ============================================================================
// gsu_top.sv : stream gather-scatter unit top level
// ============================================================================

module gsu_top
  import gsu_pkg::*;
(
  // Clocks, resets and test
  input  logic         clk_core,
  input  logic         scan_clk,
  input  logic         rst_core_n,
  input  logic         rst_link_n,
  input  logic         rst_vault0_n,
  input  logic         rst_vault1_n,
  input  logic         rst_vault2_n,
  input  logic         rst_vault3_n,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [55:0]  scan_in,
  output logic [55:0]  scan_out,

  // Link request
  output logic         clk_link_out,
  input  logic         link_req_valid,
  output logic         link_req_ready,
  input  logic [511:0] link_req_data,
  input  logic         link_req_last,

  // Link response
  output logic         link_rsp_valid,
  input  logic         link_rsp_ready,
  output logic [511:0] link_rsp_data,
  output logic         link_rsp_last,
  output logic         link_rsp_error,

  // Die-switch bus
  input  logic [287:0] dsw_in,
  output logic [287:0] dsw_out,

  // Vault 0
  output logic         clk_vault0_out,
  output logic [3:0]   vault0_cmd_valid,
  output logic [3:0]   vault0_cmd_write,
  output logic [3:0]   vault0_cmd_size,
  output logic [127:0] vault0_cmd_addr,
  output logic [23:0]  vault0_cmd_tag,
  output logic [255:0] vault0_wr_data,
  output logic [31:0]  vault0_wr_strb,
  input  logic         vault0_rd_valid,
  input  logic [255:0] vault0_rd_data,
  input  logic [23:0]  vault0_rd_tag,

  // Vault 1
  output logic         clk_vault1_out,
  output logic [3:0]   vault1_cmd_valid,
  output logic [3:0]   vault1_cmd_write,
  output logic [3:0]   vault1_cmd_size,
  output logic [127:0] vault1_cmd_addr,
  output logic [23:0]  vault1_cmd_tag,
  output logic [255:0] vault1_wr_data,
  output logic [31:0]  vault1_wr_strb,
  input  logic         vault1_rd_valid,
  input  logic [255:0] vault1_rd_data,
  input  logic [23:0]  vault1_rd_tag,

  // Vault 2
  output logic         clk_vault2_out,
  output logic [3:0]   vault2_cmd_valid,
  output logic [3:0]   vault2_cmd_write,
  output logic [3:0]   vault2_cmd_size,
  output logic [127:0] vault2_cmd_addr,
  output logic [23:0]  vault2_cmd_tag,
  output logic [255:0] vault2_wr_data,
  output logic [31:0]  vault2_wr_strb,
  input  logic         vault2_rd_valid,
  input  logic [255:0] vault2_rd_data,
  input  logic [23:0]  vault2_rd_tag,

  // Vault 3
  output logic         clk_vault3_out,
  output logic [3:0]   vault3_cmd_valid,
  output logic [3:0]   vault3_cmd_write,
  output logic [3:0]   vault3_cmd_size,
  output logic [127:0] vault3_cmd_addr,
  output logic [23:0]  vault3_cmd_tag,
  output logic [255:0] vault3_wr_data,
  output logic [31:0]  vault3_wr_strb,
  input  logic         vault3_rd_valid,
  input  logic [255:0] vault3_rd_data,
  input  logic [23:0]  vault3_rd_tag
);

  // Packets are framed by opcode and count
  logic unused_link_req_last;
  assign unused_link_req_last = link_req_last;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic clk_core_tree;
  logic clk_link_tree;
  logic core_rst;
  logic link_rst;
  logic link_rst_core;
  logic div_clear;
  logic link_phase;
  logic link_quiet;

  clock_reset u_clock_reset (
    .clk_core      (clk_core),
    .scan_clk      (scan_clk),
    .scan_mode     (scan_mode),
    .rst_core_n    (rst_core_n),
    .rst_link_n    (rst_link_n),
    .link_quiet    (link_quiet),
    .clk_core_tree (clk_core_tree),
    .clk_link_tree (clk_link_tree),
    .clk_link_out  (clk_link_out),
    .core_rst      (core_rst),
    .link_rst      (link_rst),
    .link_rst_core (link_rst_core),
    .div_clear     (div_clear),
    .link_phase    (link_phase)
  );

  dsw_pipe u_dsw_pipe (
    .clk     (clk_core_tree),
    .dsw_in  (dsw_in),
    .dsw_out (dsw_out)
  );

  // ==========================================================================
  // Request side
  // ==========================================================================

  logic         header_valid;
  logic         header_ready;
  logic [161:0] header_data;
  logic         header_stale;

  logic         scatter_in_valid;
  logic         scatter_in_ready;
  logic [511:0] scatter_in_data;
  logic         scatter_out_valid;
  logic         scatter_out_ready;
  logic [511:0] scatter_out_data;

  logic         descriptor_valid;
  logic         descriptor_ready;
  logic [161:0] descriptor_data;
  logic         descriptor_stale;

  logic         config_apply;
  logic [3:0]   config_vault_shift;
  logic [4:0]   config_bank_shift;
  logic [5:0]   config_busy;
  logic [3:0]   vault_shift;
  logic [4:0]   cfg_bank_shift;
  logic [5:0]   cfg_busy;

  logic         resp_valid;
  logic         resp_ready;
  logic [3:0]   resp_opcode;
  logic         resp_size;
  logic [15:0]  resp_count;
  logic         resp_discard;

  logic         job_valid;
  logic         job_ready;
  logic         job_write;
  logic         job_stale;
  logic         job_indexed;
  logic         job_size;
  logic [15:0]  job_count;
  logic [31:0]  job_stride;
  logic [33:0]  job_base;

  logic         fetch_valid;
  logic         fetch_ready;
  logic [2:0]   fetch_count;
  logic [33:0]  fetch_address;
  logic [7:0]   fetch_slot;

  logic [3:0]   index_ret_valid;
  logic [31:0]  index_ret_tag;
  logic [255:0] index_ret_data;
  logic [3:0]   index_ret_error;
  logic         index_ret_pause;

  logic [1:0]   head_present;
  logic [1:0]   read_error;
  logic [1:0]   read_take;
  logic         read_hold;
  logic [127:0] read_data;
  logic [1:0]   credit_return;

  logic [3:0]   lane_valid;
  logic         lane_ready;
  logic         lane_write;
  logic         lane_size;
  logic         lane_index;
  logic [3:0]   lane_error;
  logic [3:0]   lane_last;
  logic [135:0] lane_address;
  logic [255:0] lane_data;
  logic [31:0]  lane_tag;

  logic         ingress_ready;

  logic         address_gen_idle;
  logic         steer_idle;

  logic [3:0]   order_valid;
  logic         order_ready;
  logic [7:0]   order_vault;
  logic [3:0]   order_write;
  logic [3:0]   order_last;

  logic [3:0]   req_valid;
  logic [3:0]   req_write;
  logic [3:0]   req_size;
  logic [3:0]   req_index;
  logic [3:0]   req_error;
  logic [127:0] req_addr;
  logic [255:0] req_data;
  logic [31:0]  req_tag;
  logic [3:0]   req_credit;
  logic [3:0]   req_empty;

  link_ingress u_link_ingress (
    .clk_core         (clk_core_tree),
    .clk_link_tree    (clk_link_tree),
    .core_rst         (core_rst),
    .link_rst         (link_rst),
    .link_rst_core    (link_rst_core),
    .link_phase       (link_phase),
    .scan_en          (scan_en),
    .link_req_valid   (link_req_valid),
    .link_req_ready   (ingress_ready),
    .link_req_data    (link_req_data),
    .header_valid     (header_valid),
    .header_ready     (header_ready),
    .header_data      (header_data),
    .header_stale     (header_stale),
    .scatter_in_valid (scatter_in_valid),
    .scatter_in_ready (scatter_in_ready),
    .scatter_in_data  (scatter_in_data)
  );

  descriptor_queue u_descriptor_queue (
    .clk              (clk_core_tree),
    .rst              (core_rst),
    .scan_en          (scan_en),
    .link_rst_core    (link_rst_core),
    .header_valid     (header_valid),
    .header_ready     (header_ready),
    .header_data      (header_data),
    .header_stale     (header_stale),
    .descriptor_valid (descriptor_valid),
    .descriptor_ready (descriptor_ready),
    .descriptor_data  (descriptor_data),
    .descriptor_stale (descriptor_stale)
  );

  descriptor_engine u_descriptor_engine (
    .clk                (clk_core_tree),
    .rst                (core_rst),
    .scan_en            (scan_en),
    .link_rst_core      (link_rst_core),
    .descriptor_valid   (descriptor_valid),
    .descriptor_ready   (descriptor_ready),
    .descriptor_data    (descriptor_data),
    .descriptor_stale   (descriptor_stale),
    .config_apply       (config_apply),
    .config_vault_shift (config_vault_shift),
    .config_bank_shift  (config_bank_shift),
    .config_busy        (config_busy),
    .resp_valid         (resp_valid),
    .resp_ready         (resp_ready),
    .resp_opcode        (resp_opcode),
    .resp_size          (resp_size),
    .resp_count         (resp_count),
    .resp_discard       (resp_discard),
    .job_valid          (job_valid),
    .job_ready          (job_ready),
    .job_write          (job_write),
    .job_stale          (job_stale),
    .job_indexed        (job_indexed),
    .job_size           (job_size),
    .job_count          (job_count),
    .job_stride         (job_stride),
    .job_base           (job_base),
    .fetch_valid        (fetch_valid),
    .fetch_ready        (fetch_ready),
    .fetch_count        (fetch_count),
    .fetch_address      (fetch_address),
    .fetch_slot         (fetch_slot),
    .credit_return      (credit_return),
    .address_gen_idle   (address_gen_idle),
    .steer_idle         (steer_idle),
    .req_empty          (req_empty)
  );

  config_regs u_config_regs (
    .clk                (clk_core_tree),
    .rst                (core_rst),
    .config_apply       (config_apply),
    .config_vault_shift (config_vault_shift),
    .config_bank_shift  (config_bank_shift),
    .config_busy        (config_busy),
    .vault_shift        (vault_shift),
    .cfg_bank_shift     (cfg_bank_shift),
    .cfg_busy           (cfg_busy)
  );

  index_buffer u_index_buffer (
    .clk             (clk_core_tree),
    .rst             (core_rst),
    .scan_en         (scan_en),
    .index_ret_valid (index_ret_valid),
    .index_ret_tag   (index_ret_tag),
    .index_ret_data  (index_ret_data),
    .index_ret_error (index_ret_error),
    .index_ret_pause (index_ret_pause),
    .head_present    (head_present),
    .read_error      (read_error),
    .read_take       (read_take),
    .read_hold       (read_hold),
    .read_data       (read_data),
    .credit_return   (credit_return)
  );

  address_gen u_address_gen (
    .clk               (clk_core_tree),
    .rst               (core_rst),
    .scan_en           (scan_en),
    .link_rst_core     (link_rst_core),
    .job_valid         (job_valid),
    .job_ready         (job_ready),
    .job_write         (job_write),
    .job_stale         (job_stale),
    .job_indexed       (job_indexed),
    .job_size          (job_size),
    .job_count         (job_count),
    .job_stride        (job_stride),
    .job_base          (job_base),
    .fetch_valid       (fetch_valid),
    .fetch_ready       (fetch_ready),
    .fetch_count       (fetch_count),
    .fetch_address     (fetch_address),
    .fetch_slot        (fetch_slot),
    .head_present      (head_present),
    .read_error        (read_error),
    .read_take         (read_take),
    .read_hold         (read_hold),
    .read_data         (read_data),
    .scatter_out_valid (scatter_out_valid),
    .scatter_out_ready (scatter_out_ready),
    .scatter_out_data  (scatter_out_data),
    .lane_valid        (lane_valid),
    .lane_ready        (lane_ready),
    .lane_write        (lane_write),
    .lane_size         (lane_size),
    .lane_index        (lane_index),
    .lane_error        (lane_error),
    .lane_last         (lane_last),
    .lane_address      (lane_address),
    .lane_data         (lane_data),
    .lane_tag          (lane_tag),
    .idle              (address_gen_idle)
  );

  steer_xbar u_steer_xbar (
    .clk          (clk_core_tree),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .vault_shift  (vault_shift),
    .lane_valid   (lane_valid),
    .lane_ready   (lane_ready),
    .lane_write   (lane_write),
    .lane_size    (lane_size),
    .lane_index   (lane_index),
    .lane_error   (lane_error),
    .lane_last    (lane_last),
    .lane_address (lane_address),
    .lane_data    (lane_data),
    .lane_tag     (lane_tag),
    .order_valid  (order_valid),
    .order_ready  (order_ready),
    .order_vault  (order_vault),
    .order_write  (order_write),
    .order_last   (order_last),
    .req_valid    (req_valid),
    .req_write    (req_write),
    .req_size     (req_size),
    .req_index    (req_index),
    .req_error    (req_error),
    .req_addr     (req_addr),
    .req_data     (req_data),
    .req_tag      (req_tag),
    .req_credit   (req_credit),
    .idle         (steer_idle)
  );

  // ==========================================================================
  // Response side
  // ==========================================================================

  logic [3:0]   rsp_valid;
  logic [3:0]   rsp_ready;
  logic [3:0]   rsp_write;
  logic [3:0]   rsp_index;
  logic [3:0]   rsp_error;
  logic [255:0] rsp_data;
  logic [31:0]  rsp_tag;

  logic [3:0]   element_valid;
  logic [3:0]   element_error;
  logic [255:0] element_data;

  logic         egress_valid;
  logic         egress_last;
  logic         egress_error;

  logic [15:0]  ahead_fill;
  logic [7:0]   ahead_push;
  logic [7:0]   ahead_error;
  logic [511:0] ahead_data;

  pack_xbar u_pack_xbar (
    .clk             (clk_core_tree),
    .rst             (core_rst),
    .rsp_valid       (rsp_valid),
    .rsp_ready       (rsp_ready),
    .rsp_write       (rsp_write),
    .rsp_index       (rsp_index),
    .rsp_error       (rsp_error),
    .rsp_data        (rsp_data),
    .rsp_tag         (rsp_tag),
    .index_ret_valid (index_ret_valid),
    .index_ret_tag   (index_ret_tag),
    .index_ret_data  (index_ret_data),
    .index_ret_error (index_ret_error),
    .index_ret_pause (index_ret_pause),
    .element_valid   (element_valid),
    .element_error   (element_error),
    .element_data    (element_data)
  );

  staging u_staging (
    .clk               (clk_core_tree),
    .rst               (core_rst),
    .scan_en           (scan_en),
    .link_rst_core     (link_rst_core),
    .element_valid     (element_valid),
    .element_error     (element_error),
    .element_data      (element_data),
    .ahead_fill        (ahead_fill),
    .ahead_push        (ahead_push),
    .ahead_error       (ahead_error),
    .ahead_data        (ahead_data),
    .scatter_in_valid  (scatter_in_valid),
    .scatter_in_ready  (scatter_in_ready),
    .scatter_in_data   (scatter_in_data),
    .scatter_out_valid (scatter_out_valid),
    .scatter_out_ready (scatter_out_ready),
    .scatter_out_data  (scatter_out_data)
  );

  link_egress u_link_egress (
    .clk_core       (clk_core_tree),
    .clk_link_tree  (clk_link_tree),
    .core_rst       (core_rst),
    .link_rst       (link_rst),
    .link_rst_core  (link_rst_core),
    .link_phase     (link_phase),
    .scan_en        (scan_en),
    .order_valid    (order_valid),
    .order_ready    (order_ready),
    .order_vault    (order_vault),
    .order_write    (order_write),
    .order_last     (order_last),
    .resp_valid     (resp_valid),
    .resp_ready     (resp_ready),
    .resp_opcode    (resp_opcode),
    .resp_size      (resp_size),
    .resp_count     (resp_count),
    .resp_discard   (resp_discard),
    .ahead_fill     (ahead_fill),
    .ahead_push     (ahead_push),
    .ahead_error    (ahead_error),
    .ahead_data     (ahead_data),
    .link_rsp_valid (egress_valid),
    .link_rsp_ready (link_rsp_ready),
    .link_rsp_data  (link_rsp_data),
    .link_rsp_last  (egress_last),
    .link_rsp_error (egress_error)
  );

  // Link control ports
  assign link_req_ready = ingress_ready;
  assign link_rsp_valid = egress_valid;

  // Quiet link ports, for the link divider clear
  assign link_quiet = !ingress_ready && !egress_valid;
  assign link_rsp_last  = egress_last & link_rsp_valid;
  assign link_rsp_error = egress_error & link_rsp_valid;

  // ==========================================================================
  // Partitions
  // ==========================================================================

  // The top's own chains are stitched by the flow, which connects these bits
  logic unused_scan_in;
  assign unused_scan_in = ^scan_in[15:0];
  assign scan_out[15:0] = '0;

  // Each partition's divided clock leaves on clk_vault_out and comes back on
  // its clk_vault input through this short loop, tapped for the port.
  gsu_channel u_channel0 (
    .clk_core        (clk_core_tree),
    .clk_vault       (clk_vault0_out),
    .core_rst        (core_rst),
    .div_clear       (div_clear),
    .vault_rst_n     (rst_vault0_n),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[25:16]),
    .scan_out        (scan_out[25:16]),
    .req_valid       (req_valid[0]),
    .req_write       (req_write[0]),
    .req_size        (req_size[0]),
    .req_index       (req_index[0]),
    .req_error       (req_error[0]),
    .req_addr        (req_addr[31:0]),
    .req_data        (req_data[63:0]),
    .req_tag         (req_tag[7:0]),
    .req_credit      (req_credit[0]),
    .req_empty       (req_empty[0]),
    .rsp_valid       (rsp_valid[0]),
    .rsp_ready       (rsp_ready[0]),
    .rsp_write       (rsp_write[0]),
    .rsp_index       (rsp_index[0]),
    .rsp_error       (rsp_error[0]),
    .rsp_data        (rsp_data[63:0]),
    .rsp_tag         (rsp_tag[7:0]),
    .cfg_bank_shift  (cfg_bank_shift),
    .cfg_busy        (cfg_busy),
    .vault_cmd_valid (vault0_cmd_valid),
    .vault_cmd_write (vault0_cmd_write),
    .vault_cmd_size  (vault0_cmd_size),
    .vault_cmd_addr  (vault0_cmd_addr),
    .vault_cmd_tag   (vault0_cmd_tag),
    .vault_wr_data   (vault0_wr_data),
    .vault_wr_strb   (vault0_wr_strb),
    .vault_rd_valid  (vault0_rd_valid),
    .vault_rd_data   (vault0_rd_data),
    .vault_rd_tag    (vault0_rd_tag),
    .clk_vault_out   (clk_vault0_out)
  );

  gsu_channel u_channel1 (
    .clk_core        (clk_core_tree),
    .clk_vault       (clk_vault1_out),
    .core_rst        (core_rst),
    .div_clear       (div_clear),
    .vault_rst_n     (rst_vault1_n),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[35:26]),
    .scan_out        (scan_out[35:26]),
    .req_valid       (req_valid[1]),
    .req_write       (req_write[1]),
    .req_size        (req_size[1]),
    .req_index       (req_index[1]),
    .req_error       (req_error[1]),
    .req_addr        (req_addr[63:32]),
    .req_data        (req_data[127:64]),
    .req_tag         (req_tag[15:8]),
    .req_credit      (req_credit[1]),
    .req_empty       (req_empty[1]),
    .rsp_valid       (rsp_valid[1]),
    .rsp_ready       (rsp_ready[1]),
    .rsp_write       (rsp_write[1]),
    .rsp_index       (rsp_index[1]),
    .rsp_error       (rsp_error[1]),
    .rsp_data        (rsp_data[127:64]),
    .rsp_tag         (rsp_tag[15:8]),
    .cfg_bank_shift  (cfg_bank_shift),
    .cfg_busy        (cfg_busy),
    .vault_cmd_valid (vault1_cmd_valid),
    .vault_cmd_write (vault1_cmd_write),
    .vault_cmd_size  (vault1_cmd_size),
    .vault_cmd_addr  (vault1_cmd_addr),
    .vault_cmd_tag   (vault1_cmd_tag),
    .vault_wr_data   (vault1_wr_data),
    .vault_wr_strb   (vault1_wr_strb),
    .vault_rd_valid  (vault1_rd_valid),
    .vault_rd_data   (vault1_rd_data),
    .vault_rd_tag    (vault1_rd_tag),
    .clk_vault_out   (clk_vault1_out)
  );

  gsu_channel u_channel2 (
    .clk_core        (clk_core_tree),
    .clk_vault       (clk_vault2_out),
    .core_rst        (core_rst),
    .div_clear       (div_clear),
    .vault_rst_n     (rst_vault2_n),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[45:36]),
    .scan_out        (scan_out[45:36]),
    .req_valid       (req_valid[2]),
    .req_write       (req_write[2]),
    .req_size        (req_size[2]),
    .req_index       (req_index[2]),
    .req_error       (req_error[2]),
    .req_addr        (req_addr[95:64]),
    .req_data        (req_data[191:128]),
    .req_tag         (req_tag[23:16]),
    .req_credit      (req_credit[2]),
    .req_empty       (req_empty[2]),
    .rsp_valid       (rsp_valid[2]),
    .rsp_ready       (rsp_ready[2]),
    .rsp_write       (rsp_write[2]),
    .rsp_index       (rsp_index[2]),
    .rsp_error       (rsp_error[2]),
    .rsp_data        (rsp_data[191:128]),
    .rsp_tag         (rsp_tag[23:16]),
    .cfg_bank_shift  (cfg_bank_shift),
    .cfg_busy        (cfg_busy),
    .vault_cmd_valid (vault2_cmd_valid),
    .vault_cmd_write (vault2_cmd_write),
    .vault_cmd_size  (vault2_cmd_size),
    .vault_cmd_addr  (vault2_cmd_addr),
    .vault_cmd_tag   (vault2_cmd_tag),
    .vault_wr_data   (vault2_wr_data),
    .vault_wr_strb   (vault2_wr_strb),
    .vault_rd_valid  (vault2_rd_valid),
    .vault_rd_data   (vault2_rd_data),
    .vault_rd_tag    (vault2_rd_tag),
    .clk_vault_out   (clk_vault2_out)
  );

  gsu_channel u_channel3 (
    .clk_core        (clk_core_tree),
    .clk_vault       (clk_vault3_out),
    .core_rst        (core_rst),
    .div_clear       (div_clear),
    .vault_rst_n     (rst_vault3_n),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[55:46]),
    .scan_out        (scan_out[55:46]),
    .req_valid       (req_valid[3]),
    .req_write       (req_write[3]),
    .req_size        (req_size[3]),
    .req_index       (req_index[3]),
    .req_error       (req_error[3]),
    .req_addr        (req_addr[127:96]),
    .req_data        (req_data[255:192]),
    .req_tag         (req_tag[31:24]),
    .req_credit      (req_credit[3]),
    .req_empty       (req_empty[3]),
    .rsp_valid       (rsp_valid[3]),
    .rsp_ready       (rsp_ready[3]),
    .rsp_write       (rsp_write[3]),
    .rsp_index       (rsp_index[3]),
    .rsp_error       (rsp_error[3]),
    .rsp_data        (rsp_data[255:192]),
    .rsp_tag         (rsp_tag[31:24]),
    .cfg_bank_shift  (cfg_bank_shift),
    .cfg_busy        (cfg_busy),
    .vault_cmd_valid (vault3_cmd_valid),
    .vault_cmd_write (vault3_cmd_write),
    .vault_cmd_size  (vault3_cmd_size),
    .vault_cmd_addr  (vault3_cmd_addr),
    .vault_cmd_tag   (vault3_cmd_tag),
    .vault_wr_data   (vault3_wr_data),
    .vault_wr_strb   (vault3_wr_strb),
    .vault_rd_valid  (vault3_rd_valid),
    .vault_rd_data   (vault3_rd_data),
    .vault_rd_tag    (vault3_rd_tag),
    .clk_vault_out   (clk_vault3_out)
  );

endmodule
