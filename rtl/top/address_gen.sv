// ============================================================================
// address_gen.sv : four-lane element and index fetch addresses
// ============================================================================

module address_gen
  import gsu_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         link_rst_core,

  input  logic         job_valid,
  output logic         job_ready,
  input  logic         job_write,
  input  logic         job_stale,
  input  logic         job_indexed,
  input  logic         job_size,
  input  logic [15:0]  job_count,
  input  logic [31:0]  job_stride,
  input  logic [33:0]  job_base,

  input  logic         fetch_valid,
  output logic         fetch_ready,
  input  logic [2:0]   fetch_count,
  input  logic [33:0]  fetch_address,
  input  logic [7:0]   fetch_slot,

  input  logic [1:0]   head_present,
  input  logic [1:0]   read_error,
  output logic [1:0]   read_take,
  output logic         read_hold,
  input  logic [127:0] read_data,

  input  logic         scatter_out_valid,
  output logic         scatter_out_ready,
  input  logic [511:0] scatter_out_data,

  output logic [3:0]   lane_valid,
  input  logic         lane_ready,
  output logic         lane_write,
  output logic         lane_size,
  output logic         lane_index,
  output logic [3:0]   lane_error,
  output logic [3:0]   lane_last,
  output logic [135:0] lane_address,
  output logic [255:0] lane_data,
  output logic [31:0]  lane_tag,

  output logic         idle
);

  localparam int LANES = 4;

  // Job registers
  logic        job_active;
  logic        job_take;
  logic        job_gated_clk;
  logic        active_write;
  logic        active_indexed;
  logic        active_size;
  logic        active_stale;
  logic        odd_tail;
  logic [33:0] active_base;
  logic [33:0] stride_multiple [LANES + 1];
  logic [33:0] stride_extended;
  logic [33:0] accumulator;
  logic [15:0] elements_left;
  logic [15:0] words_left;
  logic [3:0]  line_position;
  logic        stage3_valid;

  assign job_ready       = !rst && !job_active && !stage3_valid;
  assign job_take        = job_valid && job_ready;
  assign stride_extended = {{2{job_stride[31]}}, job_stride};

  gsu_clock_gate u_job_gate (
    .clk         (clk),
    .enable      (job_take),
    .test_enable (scan_en),
    .gated_clk   (job_gated_clk)
  );

  // Job capture
  always_ff @(posedge job_gated_clk) begin
    active_write       <= job_write;
    active_indexed     <= job_indexed;
    active_size        <= job_size;
    odd_tail           <= !job_size && job_count[0];
    active_base        <= job_base;
    stride_multiple[0] <= '0;
    stride_multiple[1] <= stride_extended;
    stride_multiple[2] <= {stride_extended[32:0], 1'b0};
    stride_multiple[3] <= stride_extended + {stride_extended[32:0], 1'b0};
    stride_multiple[4] <= {stride_extended[31:0], 2'b0};
  end

  // Index word stage
  // The take is the index buffer read of cycle 3, and the words reach the
  // adders one cycle later.
  logic [3:0]  stage3_lanes;
  logic [3:0]  stage3_last;
  logic [3:0]  stage3_position;
  logic        stage3_pop;
  logic        stage3_go;
  logic        stage3_advance;
  logic        line_ok;
  logic        take_allowed;
  logic        line_limit;
  logic [1:0]  take_words;
  logic [2:0]  take_elements;
  logic [3:0]  take_lanes;
  logic [3:0]  take_last;
  logic        take_pop;
  logic        take_final;
  logic        words_one;
  logic        take_two;
  logic        words_two;
  logic [15:0] words_left_less_one;
  logic [15:0] words_left_less_two;
  logic [3:0]  position_plus [5];
  logic [4:0]  line_end;

  assign line_ok      = !active_write || active_stale || scatter_out_valid;
  assign stage3_go        = stage3_valid && line_ok;
  assign stage3_advance   = stage3_go && lane_ready;
  assign read_hold    = stage3_valid && !stage3_advance;
  assign take_allowed = job_active && active_indexed && (!stage3_valid || stage3_advance);

  // A scatter group never spans two data lines.
  assign line_limit = active_write && (active_size ? (line_position[2:0] == 3'd7) : (line_position == 4'd14));

  assign take_two     = head_present[1] && !words_one && !line_limit;
  assign read_take[0] = take_allowed && head_present[0];
  assign read_take[1] = read_take[0] && take_two;
  assign take_words   = take_two ? 2'd2 : 2'd1;

  // Take arithmetic
  // The group is worked out as if the take happens, because the take itself
  // arrives late in the cycle and only enables the registers.
  assign words_one           = words_left == 16'd1;
  assign words_two           = words_left == 16'd2;
  assign words_left_less_one = words_left - 16'd1;
  assign words_left_less_two = words_left - 16'd2;

  always_comb begin
    for (int n = 0; n <= LANES; n++) begin
      position_plus[n] = line_position + 4'(n);
      line_end[n]      = active_size ? (position_plus[n][2:0] == 3'd0) : (position_plus[n] == 4'd0);
    end
  end

  always_comb begin
    take_final = take_two ? words_two : words_one;
    if (active_size) begin
      take_elements = {1'b0, take_words};
    end else if (take_final && odd_tail) begin
      take_elements = {take_words, 1'b0} - 3'd1;
    end else begin
      take_elements = {take_words, 1'b0};
    end
    take_lanes = 4'b0;
    take_last  = 4'b0;
    for (int k = 0; k < LANES; k++) begin
      take_lanes[k] = 3'(k) < take_elements;
      take_last[k]  = take_final && (3'(k) == take_elements - 3'd1);
    end
    take_pop = active_write && (take_final || line_end[take_elements]);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage3_valid <= 1'b0;
    end else if (read_take[0]) begin
      stage3_valid <= 1'b1;
    end else if (stage3_advance) begin
      stage3_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_take[0]) begin
      stage3_lanes    <= take_lanes;
      stage3_last     <= take_last;
      stage3_position <= line_position;
      stage3_pop      <= take_pop;
    end
  end

  // Strided groups
  logic        strided_go;
  logic [3:0]  strided_lanes;
  logic [3:0]  strided_last;
  logic        strided_final;
  logic        strided_pop;

  assign strided_go    = job_active && !active_indexed && lane_ready && line_ok;
  assign strided_final = elements_left <= 16'd4;

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      strided_lanes[k] = 16'(k) < elements_left;
      strided_last[k]  = strided_final && (16'(k + 1) == elements_left);
    end
    if (active_size) begin
      strided_pop = active_write && (strided_final || (line_position[2:0] == 3'd4));
    end else begin
      strided_pop = active_write && (strided_final || (line_position == 4'd12));
    end
  end

  // Job progress
  always_ff @(posedge clk) begin
    if (rst) begin
      job_active   <= 1'b0;
      active_stale <= 1'b0;
    end else begin
      if (job_take) begin
        job_active   <= 1'b1;
        active_stale <= job_write && (job_stale || link_rst_core);
      end else begin
        if ((strided_go && strided_final) || (read_take[0] && take_final)) begin
          job_active <= 1'b0;
        end
        if (link_rst_core && active_write) begin
          active_stale <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (job_take) begin
      accumulator   <= job_base;
      elements_left <= job_count;
      words_left    <= job_size ? job_count : 16'((17'(job_count) + 17'd1) >> 1);
      line_position <= '0;
    end else if (strided_go) begin
      accumulator   <= accumulator + stride_multiple[4];
      elements_left <= strided_final ? 16'd0 : elements_left - 16'd4;
      line_position <= line_position + 4'd4;
    end else if (read_take[0]) begin
      words_left    <= take_two ? words_left_less_two : words_left_less_one;
      line_position <= position_plus[take_elements];
    end
  end

  // Lane operands
  // Strided lanes add a stride multiple to the running address, indexed
  // lanes add the scaled index to the base.
  logic [33:0] lane_offset [LANES];
  logic [33:0] lane_sum [LANES];
  logic [33:0] lane_start;
  logic [3:0]  word_error;
  logic [3:0]   data_start;
  logic [3:0]   rotate_amount;
  logic [511:0] line_rotated;
  logic [63:0]  lane_line_data [LANES];

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      if (!active_indexed) begin
        lane_offset[k] = stride_multiple[k];
      end else if (active_size) begin
        lane_offset[k] = (k < 2) ? {read_data[64*(k % 2) +: 31], 3'b000} : 34'd0;
      end else begin
        lane_offset[k] = {read_data[32*k +: 32], 2'b00};
      end
      word_error[k] = active_size ? ((k < 2) && read_error[k % 2]) : read_error[k / 2];
    end
  end

  // Lane address adders
  assign lane_start = active_indexed ? active_base : accumulator;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_adder
    gsu_prefix_adder #(
      .WIDTH (34)
    ) u_adder (
      .left  (lane_start),
      .right (lane_offset[lane]),
      .sum   (lane_sum[lane])
    );
  end

  // Line rotate
  // The line is turned once so that the group's first element sits in lane
  // 0, which is cheaper than a separate element mux for each lane. The
  // largest step goes first, so each later step only builds the chunks that
  // the lanes can still reach.
  assign data_start    = active_indexed ? stage3_position : line_position;
  assign rotate_amount = active_size ? {data_start[2:0], 1'b0} : data_start;

  always_comb begin
    line_rotated = scatter_out_data;
    for (int stage = 3; stage >= 0; stage--) begin
      if (rotate_amount[stage]) begin
        line_rotated = 512'({line_rotated, line_rotated} >> (32 << stage));
      end
    end
    for (int k = 0; k < LANES; k++) begin
      if (active_size) begin
        lane_line_data[k] = line_rotated[64*k +: 64];
      end else begin
        lane_line_data[k] = {32'd0, line_rotated[32*k +: 32]};
      end
    end
  end

  // Index fetch lanes
  logic [3:0]  fetch_lanes;
  logic [33:0] fetch_lane_address [LANES];
  logic [7:0]  fetch_lane_slot [LANES];

  assign fetch_ready = lane_ready && !stage3_go && !rst;

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      fetch_lanes[k]        = 3'(k) < fetch_count;
      fetch_lane_address[k] = fetch_address + 34'(8 * k);
      fetch_lane_slot[k]    = fetch_slot + 8'(k);
    end
  end

  // Lane register
  logic element_load;
  logic fetch_load;

  assign element_load      = stage3_advance || strided_go;
  assign fetch_load        = fetch_valid && fetch_ready;
  assign scatter_out_ready = !active_stale && !link_rst_core &&
                             ((stage3_advance && stage3_pop) || (strided_go && strided_pop));

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_valid <= '0;
    end else if (lane_ready) begin
      if (stage3_advance) begin
        lane_valid <= stage3_lanes;
      end else if (strided_go) begin
        lane_valid <= strided_lanes;
      end else if (fetch_load) begin
        lane_valid <= fetch_lanes;
      end else begin
        lane_valid <= '0;
      end
    end
  end

  logic lane_clk;

  gsu_clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (lane_ready && (element_load || fetch_load)),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  always_ff @(posedge lane_clk) begin
    if (element_load) begin
      lane_write <= active_write;
      lane_size  <= active_size;
      lane_index <= 1'b0;
      lane_last  <= stage3_advance ? stage3_last : strided_last;
      for (int k = 0; k < LANES; k++) begin
        lane_error[k]         <= active_stale || (active_indexed && word_error[k]);
        lane_address[34*k +: 34] <= lane_sum[k];
        lane_data[64*k +: 64] <= (active_write && !active_stale) ? lane_line_data[k] : 64'd0;
        lane_tag[8*k +: 8]    <= 8'd0;
      end
    end else begin
      lane_write <= 1'b0;
      lane_size  <= 1'b1;
      lane_index <= 1'b1;
      lane_last  <= '0;
      lane_error <= '0;
      for (int k = 0; k < LANES; k++) begin
        lane_address[34*k +: 34] <= fetch_lane_address[k];
        lane_data[64*k +: 64] <= 64'd0;
        lane_tag[8*k +: 8]    <= fetch_lane_slot[k];
      end
    end
  end

  assign idle = !job_active && !stage3_valid && (lane_valid == 4'd0);

  // Checks
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(job_active && active_indexed && strided_go)) else $error("address_gen strided group in an indexed job");
      assert (!(stage3_advance && !lane_ready)) else $error("address_gen index words lost");
    end
  end

endmodule
