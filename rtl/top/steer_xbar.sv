// ============================================================================
// steer_xbar.sv : vault steering, skid FIFOs and partition credits
// ============================================================================

module steer_xbar
  import gsu_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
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

  localparam int LANES      = 4;
  localparam int SKID_DEPTH = 5;
  localparam int ENTRY_W    = 100;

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

  // Flow control
  logic [3:0] count [VAULTS];
  logic [4:0] credit [VAULTS];
  logic [VAULTS-1:0] send;
  logic [VAULTS-1:0] room;
  logic       order_free;
  logic       lane_transfer;
  logic       lane_has_data;

  always_comb begin
    for (int p = 0; p < VAULTS; p++) begin
      send[p] = (count[p] != 4'd0) && (credit[p] != 5'd0);
      room[p] = (count[p] - 4'(send[p])) <= 4'(SKID_DEPTH - LANES);
    end
  end

  assign order_free    = (order_valid == 4'd0) || order_ready;
  assign lane_has_data = (lane_valid != 4'd0) && !lane_index;
  assign lane_ready    = !rst && (&room) && (order_free || !lane_has_data);
  assign lane_transfer = (lane_valid != 4'd0) && lane_ready;

  // Skid FIFOs
  // Lane data is written into free entries whether or not the group is
  // taken, and only the pointers wait for lane_ready, which arrives late.
  logic [VAULTS-1:0] hit [LANES];
  logic [3:0]        rank_onehot [LANES][VAULTS];
  logic [2:0]        write_total [VAULTS];

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      for (int p = 0; p < VAULTS; p++) begin
        hit[k][p] = lane_valid[k] && (lane_vault[k] == 2'(p));
      end
    end
    for (int p = 0; p < VAULTS; p++) begin
      write_total[p] = 3'd0;
      for (int k = 0; k < LANES; k++) begin
        rank_onehot[k][p] = 4'd1 << write_total[p];
        write_total[p]    = write_total[p] + 3'(hit[k][p]);
      end
    end
  end

  logic [SKID_DEPTH-1:0] head_onehot [VAULTS];
  logic [SKID_DEPTH-1:0] tail_onehot [VAULTS];
  logic [SKID_DEPTH-1:0] occupied [VAULTS];
  logic [ENTRY_W-1:0]    skid_entry [VAULTS][SKID_DEPTH];
  logic [ENTRY_W-1:0]    head_entry [VAULTS];

  for (genvar p = 0; p < VAULTS; p++) begin : g_skid

    // Entry writes
    // Entry e is the j-th free slot when the tail sits j places before it.
    for (genvar e = 0; e < SKID_DEPTH; e++) begin : g_entry
      logic [LANES-1:0] lane_select;

      always_comb begin
        for (int k = 0; k < LANES; k++) begin
          lane_select[k] = 1'b0;
          for (int j = 0; j < LANES; j++) begin
            lane_select[k] = lane_select[k] ||
                             (hit[k][p] && rank_onehot[k][p][j] && tail_onehot[p][(e - j + SKID_DEPTH) % SKID_DEPTH]);
          end
        end
      end

      always_ff @(posedge clk) begin
        for (int k = 0; k < LANES; k++) begin
          if (lane_select[k] && !occupied[p][e]) begin
            skid_entry[p][e] <= lane_entry[k];
          end
        end
      end

      always_ff @(posedge clk) begin
        if (rst) begin
          occupied[p][e] <= 1'b0;
        end else if (lane_transfer && (lane_select != '0)) begin
          assert (!occupied[p][e]) else $error("steer_xbar write over a held entry");
          occupied[p][e] <= 1'b1;
        end else if (send[p] && head_onehot[p][e]) begin
          occupied[p][e] <= 1'b0;
        end
      end
    end

    // Head read
    always_comb begin
      head_entry[p] = '0;
      for (int e = 0; e < SKID_DEPTH; e++) begin
        head_entry[p] = head_entry[p] | ({ENTRY_W{head_onehot[p][e]}} & skid_entry[p][e]);
      end
    end

    // Pointers, occupancy and credits
    always_ff @(posedge clk) begin
      if (rst) begin
        head_onehot[p] <= SKID_DEPTH'(1);
        tail_onehot[p] <= SKID_DEPTH'(1);
        count[p]       <= '0;
        credit[p]      <= 5'(QUEUE_DEPTH);
      end else begin
        if (send[p]) begin
          head_onehot[p] <= {head_onehot[p][SKID_DEPTH-2:0], head_onehot[p][SKID_DEPTH-1]};
        end
        case (lane_transfer ? write_total[p] : 3'd0)
          3'd1:    tail_onehot[p] <= {tail_onehot[p][SKID_DEPTH-2:0], tail_onehot[p][SKID_DEPTH-1]};
          3'd2:    tail_onehot[p] <= {tail_onehot[p][SKID_DEPTH-3:0], tail_onehot[p][SKID_DEPTH-1:SKID_DEPTH-2]};
          3'd3:    tail_onehot[p] <= {tail_onehot[p][SKID_DEPTH-4:0], tail_onehot[p][SKID_DEPTH-1:SKID_DEPTH-3]};
          3'd4:    tail_onehot[p] <= {tail_onehot[p][SKID_DEPTH-5:0], tail_onehot[p][SKID_DEPTH-1:SKID_DEPTH-4]};
          default: tail_onehot[p] <= tail_onehot[p];
        endcase
        count[p]  <= count[p] + (lane_transfer ? 4'(write_total[p]) : 4'd0) - 4'(send[p]);
        credit[p] <= credit[p] - 5'(send[p]) + 5'(req_credit[p]);
      end
    end

    // Wire stage
    always_ff @(posedge clk) begin
      if (rst) begin
        req_valid[p] <= 1'b0;
      end else begin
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
  always_comb begin
    idle = (req_valid == 4'd0);
    for (int p = 0; p < VAULTS; p++) begin
      idle = idle && (count[p] == 4'd0);
    end
  end

  // Checks
  always_ff @(posedge clk) begin
    if (!rst) begin
      for (int p = 0; p < VAULTS; p++) begin
        assert (count[p] <= 4'(SKID_DEPTH)) else $error("steer_xbar skid FIFO %0d overflow", p);
        assert (credit[p] <= 5'(QUEUE_DEPTH)) else $error("steer_xbar credit %0d above queue depth", p);
      end
    end
  end

endmodule
