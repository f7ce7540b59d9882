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
  // Two lane groups are held, and each partition takes its oldest waiting
  // lane every cycle. Lanes of one vault leave in element order because the
  // older group is always served first.
  localparam int GROUPS = 2;

  logic [LANES-1:0]   pending [GROUPS];
  logic [1:0]         group_vault [GROUPS][LANES];
  logic [ENTRY_W-1:0] group_entry [GROUPS][LANES];
  logic               older;
  logic [4:0]         credit [VAULTS];
  logic [VAULTS-1:0]  send;
  logic [LANES-1:0]   sent [GROUPS];
  logic [LANES-1:0]   pending_after [GROUPS];
  logic [GROUPS-1:0]  held_after;
  logic               write_group;
  logic               order_free;
  logic               lane_transfer;
  logic               lane_has_data;
  logic [ENTRY_W-1:0] head_entry [VAULTS];

  // Oldest waiting lane of each partition
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      sent[g] = '0;
    end
    for (int p = 0; p < VAULTS; p++) begin
      logic found;
      logic [0:0] group;
      logic [1:0] lane;

      found = 1'b0;
      group = older;
      lane  = 2'd0;
      for (int age = 0; age < GROUPS; age++) begin
        logic [0:0] g;

        g = older ^ 1'(age);
        for (int k = 0; k < LANES; k++) begin
          if (!found && pending[g][k] && (group_vault[g][k] == 2'(p))) begin
            found = 1'b1;
            group = g;
            lane  = 2'(k);
          end
        end
      end

      send[p]       = found && (credit[p] != 5'd0);
      head_entry[p] = group_entry[group][lane];
      if (send[p]) begin
        sent[group][lane] = 1'b1;
      end
    end
    for (int g = 0; g < GROUPS; g++) begin
      pending_after[g] = pending[g] & ~sent[g];
      held_after[g]    = pending_after[g] != '0;
    end
  end

  // A new group goes into the register that is free after this cycle. When
  // the older group leaves, the pointer moves to the other register first.
  assign write_group   = held_after[older] ? !older : older;
  assign order_free    = (order_valid == 4'd0) || order_ready;
  assign lane_has_data = (lane_valid != 4'd0) && !lane_index;
  assign lane_ready    = !rst && !(held_after[0] && held_after[1]) && (order_free || !lane_has_data);
  assign lane_transfer = (lane_valid != 4'd0) && lane_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending[0] <= '0;
      pending[1] <= '0;
      older      <= 1'b0;
    end else begin
      for (int g = 0; g < GROUPS; g++) begin
        if (lane_transfer && (write_group == 1'(g))) begin
          pending[g] <= lane_valid;
        end else begin
          pending[g] <= pending_after[g];
        end
      end
      if (!held_after[older] && held_after[!older]) begin
        older <= !older;
      end
    end
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic               group_clk;
    logic [1:0]         vault_held [LANES];
    logic [ENTRY_W-1:0] entry_held [LANES];

    gsu_clock_gate u_group_gate (
      .clk         (clk),
      .enable      (lane_transfer && (write_group == 1'(g))),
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
  assign idle = (req_valid == 4'd0) && (pending[0] == '0) && (pending[1] == '0);

  // Checks
  always_ff @(posedge clk) begin
    if (!rst) begin
      for (int p = 0; p < VAULTS; p++) begin
        assert (credit[p] <= 5'(QUEUE_DEPTH)) else $error("steer_xbar credit %0d above queue depth", p);
      end
      assert (!(lane_transfer && held_after[write_group])) else $error("steer_xbar write over a held group");
    end
  end

endmodule
