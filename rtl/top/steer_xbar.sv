// ============================================================================
// steer_xbar.sv : vault steering, skid FIFOs and partition credits
// ============================================================================

module steer_xbar
  import gsu_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic [3:0]   vault_shift,

  input  logic [3:0]   lane_valid,
  output logic         lane_ready,
  input  logic         lane_write,
  input  logic         lane_size,
  input  logic         lane_index,
  input  logic [3:0]   lane_error,
  input  logic [3:0]   lane_last,
  input  logic [135:0] lane_address,
  input  logic [255:0] lane_data,
  input  logic [31:0]  lane_tag,

  output logic [3:0]   order_valid,
  input  logic         order_ready,
  output logic [7:0]   order_vault,
  output logic [3:0]   order_write,
  output logic [3:0]   order_last,

  output logic [3:0]   req_valid,
  output logic [3:0]   req_write,
  output logic [3:0]   req_size,
  output logic [3:0]   req_index,
  output logic [3:0]   req_error,
  output logic [127:0] req_addr,
  output logic [255:0] req_data,
  output logic [31:0]  req_tag,
  input  logic [3:0]   req_credit,

  output logic         idle
);

  localparam int LANES   = 4;
  localparam int ENTRY_W = 100;

  // Vault select
  // The decoded shift trails vault_shift by one cycle. A configuration is
  // applied only while no lane is in flight, so no lane sees the lag.
  logic [9:0]  shift_onehot;
  logic [31:0] low_mask;
  logic [1:0]  lane_vault [LANES];
  logic [31:0] lane_vault_address [LANES];

  always_ff @(posedge clk) begin
    for (int s = 0; s < 10; s++) begin
      shift_onehot[s] <= vault_shift == 4'(s + VAULT_SHIFT_MIN);
    end
    for (int i = 0; i < 32; i++) begin
      low_mask[i] <= 5'(i) < {1'b0, vault_shift};
    end
  end

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      lane_vault[k] = 2'd0;
      for (int s = 0; s < 10; s++) begin
        lane_vault[k] = lane_vault[k] | ({2{shift_onehot[s]}} & lane_address[34*k + s + VAULT_SHIFT_MIN +: 2]);
      end
      for (int i = 0; i < 32; i++) begin
        lane_vault_address[k][i] = low_mask[i] ? lane_address[34*k + i] : lane_address[34*k + i + 2];
      end

      // Every access is aligned to its element size
      lane_vault_address[k][1:0] = 2'b00;
      lane_vault_address[k][2]   = lane_vault_address[k][2] && !lane_size;
    end
  end

  // Lane entries
  // An index fetch carries its index slot in the data field, because a read
  // has no write data.
  logic [ENTRY_W-1:0] lane_entry [LANES];

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      lane_entry[k] = {lane_write, lane_size, lane_index, lane_error[k], lane_vault_address[k],
                       lane_index ? {56'd0, lane_tag[8*k +: 8]} : lane_data[64*k +: 64]};
    end
  end

  // Group buffer
  // Three lane groups are held, and each partition takes its oldest waiting
  // lane every cycle. Lanes of one vault leave in element order because an
  // older group is always served first. A new group goes into a register
  // that is empty at the start of the cycle, so that ready does not wait for
  // this cycle's sends; the third register keeps the full rate while a
  // register that empties in this cycle takes a group only in the next.
  localparam int GROUPS = 3;

  logic [LANES-1:0]   pending [GROUPS];
  logic [1:0]         group_vault [GROUPS][LANES];
  logic [ENTRY_W-1:0] group_entry [GROUPS][LANES];
  logic [GROUPS-1:0]  ahead [GROUPS];
  logic [GROUPS-1:0]  held;
  logic [GROUPS-1:0]  write_onehot;
  logic [4:0]         credit [VAULTS];
  logic [VAULTS-1:0]  send;
  logic [LANES-1:0]   sent [GROUPS];
  logic [LANES-1:0]   pending_after [GROUPS];
  logic               order_free;
  logic               lane_transfer;
  logic               lane_has_data;
  logic [ENTRY_W-1:0] head_entry [VAULTS];

  // Oldest waiting lane of each partition. ahead[a][b] is set when group a
  // was written ahead of group b; among held groups it is a total order.
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      sent[g] = '0;
    end
    for (int p = 0; p < VAULTS; p++) begin
      logic [LANES-1:0]  match [GROUPS];
      logic [LANES-1:0]  first [GROUPS];
      logic [LANES-1:0]  win [GROUPS];
      logic [GROUPS-1:0] any;
      logic              blocked;

      for (int g = 0; g < GROUPS; g++) begin
        for (int k = 0; k < LANES; k++) begin
          match[g][k] = pending[g][k] && (group_vault[g][k] == 2'(p));
        end
        any[g] = match[g] != '0;
        for (int k = 0; k < LANES; k++) begin
          first[g][k] = match[g][k];
          for (int j = 0; j < k; j++) begin
            first[g][k] = first[g][k] && !match[g][j];
          end
        end
      end
      for (int g = 0; g < GROUPS; g++) begin
        blocked = 1'b0;
        for (int o = 0; o < GROUPS; o++) begin
          if (o != g) begin
            blocked = blocked || (any[o] && ahead[o][g]);
          end
        end
        win[g] = blocked ? '0 : first[g];
      end

      send[p]       = (any != '0) && (credit[p] != 5'd0);
      head_entry[p] = '0;
      for (int g = 0; g < GROUPS; g++) begin
        for (int k = 0; k < LANES; k++) begin
          head_entry[p] = head_entry[p] | ({ENTRY_W{win[g][k]}} & group_entry[g][k]);
          if (win[g][k] && (credit[p] != 5'd0)) begin
            sent[g][k] = 1'b1;
          end
        end
      end
    end
    for (int g = 0; g < GROUPS; g++) begin
      pending_after[g] = pending[g] & ~sent[g];
    end
  end

  // The first register that is empty at the start of the cycle takes the
  // new group
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      held[g] = pending[g] != '0;
    end
    write_onehot = '0;
    for (int g = GROUPS - 1; g >= 0; g--) begin
      if (!held[g]) begin
        write_onehot = GROUPS'(1) << g;
      end
    end
  end

  assign order_free    = (order_valid == 4'd0) || order_ready;
  assign lane_has_data = (lane_valid != 4'd0) && !lane_index;
  assign lane_ready    = !rst && (held != '1) && (order_free || !lane_has_data);
  assign lane_transfer = (lane_valid != 4'd0) && lane_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int g = 0; g < GROUPS; g++) begin
        pending[g] <= '0;
        for (int o = 0; o < GROUPS; o++) begin
          ahead[g][o] <= g < o;
        end
      end
    end else begin
      for (int g = 0; g < GROUPS; g++) begin
        if (lane_transfer && write_onehot[g]) begin
          pending[g] <= lane_valid;
        end else begin
          pending[g] <= pending_after[g];
        end
      end
      // The written group becomes the youngest
      if (lane_transfer) begin
        for (int g = 0; g < GROUPS; g++) begin
          for (int o = 0; o < GROUPS; o++) begin
            if (write_onehot[o] && (g != o)) begin
              ahead[g][o] <= 1'b1;
              ahead[o][g] <= 1'b0;
            end
          end
        end
      end
    end
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic               group_clk;
    logic [1:0]         vault_held [LANES];
    logic [ENTRY_W-1:0] entry_held [LANES];

    gsu_clock_gate u_group_gate (
      .clk         (clk),
      .enable      (lane_transfer && write_onehot[g]),
      .test_enable (scan_en),
      .gated_clk   (group_clk)
    );

    always_ff @(posedge group_clk) begin
      for (int k = 0; k < LANES; k++) begin
        vault_held[k] <= lane_vault[k];
        entry_held[k] <= lane_entry[k];
      end
    end

    for (genvar k = 0; k < LANES; k++) begin : g_lane
      assign group_vault[g][k] = vault_held[k];
      assign group_entry[g][k] = entry_held[k];
    end
  end

  // Credits and wire stage
  for (genvar p = 0; p < VAULTS; p++) begin : g_partition

    always_ff @(posedge clk) begin
      if (rst) begin
        credit[p]    <= 5'(QUEUE_DEPTH);
        req_valid[p] <= 1'b0;
      end else begin
        credit[p]    <= credit[p] - 5'(send[p]) + 5'(req_credit[p]);
        req_valid[p] <= send[p];
      end
    end

    always_ff @(posedge clk) begin
      if (send[p]) begin
        req_write[p]          <= head_entry[p][99];
        req_size[p]           <= head_entry[p][98];
        req_index[p]          <= head_entry[p][97];
        req_error[p]          <= head_entry[p][96];
        req_addr[32*p +: 32]  <= head_entry[p][95:64];
        req_data[64*p +: 64]  <= head_entry[p][63:0];
        req_tag[8*p +: 8]     <= head_entry[p][97] ? head_entry[p][7:0] : 8'd0;
      end
    end

  end

  // Order records
  always_ff @(posedge clk) begin
    if (rst) begin
      order_valid <= '0;
    end else if (lane_transfer && lane_has_data) begin
      order_valid <= lane_valid;
    end else if (order_ready) begin
      order_valid <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (lane_transfer && lane_has_data) begin
      for (int k = 0; k < LANES; k++) begin
        order_vault[2*k +: 2] <= lane_vault[k];
      end
      order_write <= {LANES{lane_write}};
      order_last  <= lane_last;
    end
  end

  // Drain status
  assign idle = (req_valid == 4'd0) && (held == '0);

  // Checks
  always_ff @(posedge clk) begin
    if (!rst) begin
      for (int p = 0; p < VAULTS; p++) begin
        assert (credit[p] <= 5'(QUEUE_DEPTH)) else $error("steer_xbar credit %0d above queue depth", p);
      end
      assert (!(lane_transfer && ((held & write_onehot) != '0))) else $error("steer_xbar write over a held group");
      for (int g = 0; g < GROUPS; g++) begin
        for (int o = 0; o < GROUPS; o++) begin
          if ((g != o) && held[g] && held[o]) begin
            assert (ahead[g][o] != ahead[o][g]) else $error("steer_xbar group age order broken");
          end
        end
      end
    end
  end

endmodule
