// ============================================================================
// gsu_tb_link.sv : link controller model and response checker
// ============================================================================

module gsu_tb_link (
  input  logic         clk_core,
  input  logic         clk_link,
  input  logic         started,
  input  logic [31:0]  seed,
  input  logic         rst_core_n,
  input  logic         rst_link_n,
  input  logic [3:0]   rst_vault_n,

  // Request bus
  output logic         link_req_valid,
  input  logic         link_req_ready,
  output logic [511:0] link_req_data,
  output logic         link_req_last,

  // Response bus
  input  logic         link_rsp_valid,
  output logic         link_rsp_ready,
  input  logic [511:0] link_rsp_data,
  input  logic         link_rsp_last,
  input  logic         link_rsp_error,

  // Bank rule for the vault models
  output logic         bank_check_enable,
  output logic [4:0]   bank_shift,
  output logic [5:0]   bank_beats,

  // Reset markers, served by the bench top
  output int           reset_requests,
  output logic [511:0] reset_marker,
  input  int           reset_fired,
  input  int           reset_completions,
  output int           section_beats,
  output int           section_lines,

  // Reads counted in a window of vault addresses
  output logic [31:0]  watch_low,
  output logic [31:0]  watch_high,
  input  int           watch_reads,

  output int           limit_us,
  output logic         done
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int REQUEST_MAX  = 8192;
  localparam int RESPONSE_MAX = 8192;
  localparam int PACKET_MAX   = 65536;
  localparam int INTERVAL_MAX = 128;

  // Marker actions
  localparam int SETUP   = 1;
  localparam int BARRIER = 2;
  localparam int RESET   = 3;
  localparam int RESUME  = 4;
  localparam int END     = 5;
  localparam int HOLD    = 6;
  localparam int WATCH   = 7;
  localparam int TALLY   = 8;

  // Last clk_link edge after a reset input falls at which a port can still transfer
  localparam int CORE_WINDOW_EDGES = 4;
  localparam int LINK_WINDOW_EDGES = 3;

  // Edges after the clock restarts from a core reset with no transfer
  localparam int CORE_EXIT_EDGES = 3;

  // Outcome of a scatter's status line
  localparam logic [1:0] STATUS_NOT_SEEN = 2'd0;
  localparam logic [1:0] STATUS_CLEAN    = 2'd1;
  localparam logic [1:0] STATUS_ERROR    = 2'd2;

  // Longest stretch in clk_core cycles with no transfer on either bus
  localparam int STALL_CYCLES = 20000;

  // Vectors
  logic [543:0]  requests [REQUEST_MAX];
  logic [1183:0] responses [RESPONSE_MAX];
  string         test_name;
  string         cases_dir;

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("cases=%s", cases_dir))
      cases_dir = "tests/cases";
    for (int i = 0; i < REQUEST_MAX; i++)
      requests[i] = '0;
    for (int i = 0; i < RESPONSE_MAX; i++)
      responses[i] = '0;
    requests[0][527:520] = 8'hFF;
    responses[0][1183] = 1'b1;
    $readmemh({cases_dir, "/", test_name, ".req.hex"}, requests);
    $readmemh({cases_dir, "/", test_name, ".rsp.hex"}, responses);
    if (requests[0][527:520] != 8'd1) begin
      $display("BENCH FAIL no request vectors for test %s in %s", test_name, cases_dir);
      $finish;
    end
  end

  real period_ns;
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
  end

  // Driver state
  int           request_index;
  logic         holding;
  logic         mid_packet;
  logic         ended;
  int           gap_percent;
  int           stall_percent;
  int           stall_edges;
  int           stall_left;
  int           last_header_packet;
  longint       header_cycle [PACKET_MAX];

  // Checker state
  int           response_index;
  int           discard_below;
  int           lines_checked;
  int           elements_failed;
  int           status_failed;
  logic [1:0]   status_outcome [PACKET_MAX];

  // Reset tracking
  longint       cycle;
  logic         link_edge;
  logic         in_reset;
  logic         core_in_reset;
  logic         aborted;
  int           core_edges;
  int           link_edges;
  logic         window_closed;
  int           exit_edges;
  logic [3:0]   vault_previous;
  int           interval_count [4];
  longint       interval_assert [4][INTERVAL_MAX];
  longint       interval_release [4][INTERVAL_MAX];
  int           section_packet;

  // Reads owed to the watched window
  int           watch_base;
  int           watch_expected;

  // Values held at the last rising edge
  logic         sampled_rst_core_n;
  logic         sampled_rst_link_n;
  logic         sampled_ready;
  logic         sampled_rsp_valid;
  logic [511:0] sampled_rsp_data;
  logic         sampled_rsp_last;
  logic         sampled_rsp_error;

  // Configuration seen on the bus
  logic         config_pending;
  logic [4:0]   pending_bank_shift;
  logic [5:0]   pending_bank_beats;

  // Figures, by number
  longint       figure_first [5];
  longint       figure_last [5];
  int           figure_count [5];

  logic [63:0]  random_state;
  logic [63:0]  idle_state;
  longint       progress_cycle;

  initial begin
    link_req_valid = 1'b0;
    link_req_data = '0;
    link_req_last = 1'b0;
    link_rsp_ready = 1'b0;
    bank_check_enable = 1'b1;
    bank_shift = 5'd3;
    bank_beats = 6'd2;
    reset_requests = 0;
    reset_marker = '0;
    section_beats = 0;
    section_lines = 0;
    limit_us = 50;
    progress_cycle = 0;
    done = 1'b0;
    request_index = 0;
    holding = 1'b0;
    mid_packet = 1'b0;
    ended = 1'b0;
    gap_percent = 0;
    stall_percent = 0;
    stall_edges = 1;
    stall_left = 0;
    last_header_packet = -1;
    for (int i = 0; i < PACKET_MAX; i++)
      header_cycle[i] = 0;
    response_index = 0;
    discard_below = 0;
    lines_checked = 0;
    elements_failed = 0;
    status_failed = 0;
    for (int i = 0; i < PACKET_MAX; i++)
      status_outcome[i] = STATUS_NOT_SEEN;
    cycle = 0;
    link_edge = 1'b0;
    in_reset = 1'b0;
    core_in_reset = 1'b0;
    aborted = 1'b0;
    core_edges = 0;
    link_edges = 0;
    window_closed = 1'b0;
    exit_edges = 0;
    vault_previous = 4'hF;
    for (int v = 0; v < 4; v++) begin
      interval_count[v] = 0;
      for (int i = 0; i < INTERVAL_MAX; i++) begin
        interval_assert[v][i] = 0;
        interval_release[v][i] = 0;
      end
    end
    section_packet = 0;
    watch_low = '0;
    watch_high = '0;
    watch_base = 0;
    watch_expected = 0;
    sampled_rst_core_n = 1'b1;
    sampled_rst_link_n = 1'b1;
    sampled_ready = 1'b0;
    sampled_rsp_valid = 1'b0;
    sampled_rsp_data = '0;
    sampled_rsp_last = 1'b0;
    sampled_rsp_error = 1'b0;
    config_pending = 1'b0;
    pending_bank_shift = 5'd3;
    pending_bank_beats = 6'd2;
    for (int f = 0; f < 5; f++) begin
      figure_first[f] = 0;
      figure_last[f] = 0;
      figure_count[f] = 0;
    end
    random_state = 64'h9E3779B97F4A7C15;
    idle_state = 64'hD1B54A32D192ED03;
  end

  task automatic fail(string reason);
    $display("BENCH FAIL link at %0.2f ns: %s", $realtime, reason);
    $finish;
  endtask

  function automatic int next_percent();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return int'(random_state[31:0] % 100);
  endfunction

  // Idle bus contents, from a generator of their own so that gaps and stalls keep their sequence
  function automatic logic [63:0] next_idle_word();
    idle_state = idle_state ^ (idle_state << 13);
    idle_state = idle_state ^ (idle_state >> 7);
    idle_state = idle_state ^ (idle_state << 17);
    return idle_state;
  endfunction

  function automatic logic [511:0] idle_beat();
    logic [511:0] beat;
    for (int k = 0; k < 8; k++)
      beat[64*k +: 64] = next_idle_word();
    return beat;
  endfunction

  // Record fields
  function automatic int record_kind(int index);
    return int'(requests[index][527:520]);
  endfunction

  function automatic int record_packet(int index);
    return int'(requests[index][543:528]);
  endfunction

  function automatic int response_packet(int index);
    return int'(responses[index][1103:1088]);
  endfunction

  function automatic logic response_end(int index);
    return responses[index][1183];
  endfunction

  // An element of a packet may fail if a reset of its vault overlaps the packet's life
  function automatic logic may_fail(int packet, int vault);
    for (int i = 0; i < interval_count[vault]; i++) begin
      if (interval_assert[vault][i] <= cycle && interval_release[vault][i] >= header_cycle[packet])
        return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic logic idle();
    while (!response_end(response_index) && response_packet(response_index) < discard_below)
      response_index++;
    if (mid_packet)
      return 1'b0;
    return response_end(response_index) || response_packet(response_index) > last_header_packet;
  endfunction

  // Response line
  task automatic check_line(logic [511:0] data, logic last, logic error);
    logic [1183:0] expected;
    int            packet;
    int            count;
    int            width;
    int            failed;
    logic [63:0]   mask;
    logic [63:0]   got;
    logic [63:0]   value;
    logic [63:0]   alternative;
    logic          alternative_allowed;
    int            vault;
    int            index_vault;
    logic          tolerated;
    int            figure;

    void'(idle());
    if (response_end(response_index))
      fail($sformatf("line %h arrived with no line expected", data));
    expected = responses[response_index];
    packet = response_packet(response_index);
    if (packet > last_header_packet)
      fail($sformatf("line arrived before the header of packet %0d was sent", packet));

    // Scatter status
    if (expected[1124]) begin
      if (data != expected[511:0] || !last)
        fail($sformatf("packet %0d status line %h last %b, expected %h last 1",
                       packet, data, last, expected[511:0]));
      if (error) begin
        tolerated = 1'b0;
        for (int v = 0; v < 4; v++)
          if ((expected[1128 + v] || expected[1132 + v]) && may_fail(packet, v))
            tolerated = 1'b1;
        if (!tolerated)
          fail($sformatf("packet %0d status line has link_rsp_error with no vault reset", packet));
        status_failed++;
      end
      status_outcome[packet] = error ? STATUS_ERROR : STATUS_CLEAN;
    end else begin

      // Gather line, element by element
      count = int'(expected[1144:1140]);
      width = expected[1122] ? 64 : 32;
      mask = expected[1122] ? 64'hFFFF_FFFF_FFFF_FFFF : 64'h0000_0000_FFFF_FFFF;
      failed = 0;
      if (last != expected[1120])
        fail($sformatf("packet %0d line %0d link_rsp_last is %b", packet, lines_checked, last));
      for (int j = 0; j < 16; j++) begin
        if (j >= count)
          break;
        got = 64'(data >> (width * j)) & mask;
        value = 64'(expected[511:0] >> (width * j)) & mask;
        alternative = 64'(expected[1023:512] >> (width * j)) & mask;
        alternative_allowed = expected[1104 + j * width / 32];
        vault = int'(expected[1024 + 4 * j +: 2]);
        index_vault = int'(expected[1026 + 4 * j +: 2]);
        if (got == value)
          continue;

        // A cut scatter that reported no error must have written every element
        if (alternative_allowed && got == alternative) begin
          if (expected[1168] && status_outcome[int'(expected[1167:1152])] == STATUS_CLEAN)
            fail($sformatf("packet %0d element %0d reads %h, not written by scatter %0d, whose status line has no link_rsp_error",
                           packet, j, got, int'(expected[1167:1152])));
          continue;
        end
        if (got == 0 && (may_fail(packet, vault) || (expected[1123] && may_fail(packet, index_vault)))) begin
          failed++;
          continue;
        end
        fail($sformatf("packet %0d element %0d of line reads %h, expected %h%s", packet, j, got, value,
                       alternative_allowed ? $sformatf(" or %h", alternative) : ""));
      end
      if (count < 16 && (data >> (width * count)) != '0)
        fail($sformatf("packet %0d bytes beyond the last element are not zero: %h", packet, data));
      if (failed > 0 && !error)
        fail($sformatf("packet %0d line holds %0d failed elements without link_rsp_error", packet, failed));
      if (failed == 0 && error)
        fail($sformatf("packet %0d line has link_rsp_error with every element correct", packet));
      elements_failed += failed;
    end

    // Figures and triggers
    figure = int'(expected[1127:1125]);
    if (figure != 0) begin
      if (figure_count[figure] == 0)
        figure_first[figure] = cycle;
      figure_last[figure] = cycle;
      figure_count[figure]++;
    end
    if (packet >= section_packet)
      section_lines++;
    response_index++;
    lines_checked++;
  endtask

  // Request beat taken
  task automatic take_request();
    logic [543:0] record;
    int           figure;
    record = requests[request_index];
    if (record[512]) begin
      header_cycle[record_packet(request_index)] = cycle;
      last_header_packet = record_packet(request_index);
      if (record[518])
        watch_expected += int'(record[31:16]);

      // Configuration seen on the bus, enforced loosely until the unit drains
      if (record[3:0] == 4'hF) begin
        pending_bank_shift = record[44:40] < 3 ? 5'd3 : record[44:40] > 24 ? 5'd24 : record[44:40];
        pending_bank_beats = record[53:48] == 6'd0 ? 6'd1 : 6'((int'(record[53:48]) + 3) / 4);
        if (pending_bank_shift != bank_shift)
          bank_check_enable = 1'b0;
        if (pending_bank_beats < bank_beats)
          bank_beats = pending_bank_beats;
        config_pending = 1'b1;
      end
    end
    mid_packet = !record[513];
    figure = int'(record[517:514]);
    if (figure != 0) begin
      if (figure_count[figure] == 0)
        figure_first[figure] = cycle;
      figure_last[figure] = cycle;
      figure_count[figure]++;
    end
    section_beats++;
    request_index++;
    holding = 1'b0;
    progress_cycle = cycle;
  endtask

  // Markers ahead of the next beat
  task automatic serve_markers();
    logic [511:0] data;
    while (record_kind(request_index) == 1) begin
      data = requests[request_index][511:0];
      case (int'(data[7:0]))
        SETUP: begin
          gap_percent = int'(data[15:8]);
          stall_percent = int'(data[23:16]);
          limit_us = int'(data[63:32]);
          stall_edges = int'(data[95:64]);
        end
        BARRIER: begin
          if (!idle() || reset_completions != reset_requests) begin
            if (idle() && reset_fired != reset_requests)
              fail("reset trigger did not fire before the traffic drained");
            return;
          end
        end
        RESET: begin
          reset_marker = data;
          reset_requests++;
          section_packet = record_packet(request_index);
          section_beats = 0;
          section_lines = 0;
        end
        RESUME: begin
          if (reset_fired != reset_requests) begin
            if (idle())
              fail("reset trigger did not fire before the traffic drained");
            return;
          end

          // Beats after the resume marker wait until the reset window has closed
          if (in_reset && !aborted)
            return;
        end
        END: begin
          ended = 1'b1;
          return;
        end

        // Beats after a hold marker wait for a number of clk_link edges after rst_link_n falls
        HOLD: begin
          if (reset_fired != reset_requests || link_edges < int'(data[63:32]))
            return;
        end
        WATCH: begin
          watch_low = data[95:64];
          watch_high = data[127:96];
          watch_base = watch_reads;
          watch_expected = 0;
        end

        // Every element of a watched gather that was taken is read once
        TALLY: begin
          if (!idle())
            return;
          $display("BENCH watched reads %0d, expected %0d", watch_reads - watch_base, watch_expected);
          if (watch_reads - watch_base != watch_expected)
            fail($sformatf("%0d reads in the watched window, expected %0d from the watched gathers taken",
                           watch_reads - watch_base, watch_expected));
        end
        default:
          fail($sformatf("unknown marker %h", data[7:0]));
      endcase
      request_index++;
    end
    if (record_kind(request_index) != 0)
      fail($sformatf("request record %0d is malformed", request_index));
  endtask

  // Core or link reset: drop the packet and everything up to the resume marker
  task automatic abort_packets();
    int index;
    aborted = 1'b1;
    index = request_index;
    while (!(record_kind(index) == 1 && requests[index][7:0] == 8'(RESUME))) begin
      if (record_kind(index) != 0 && record_kind(index) != 1)
        fail("core or link reset with no resume marker after it");
      index++;
    end
    request_index = index;
    discard_below = record_packet(index);
    holding = 1'b0;
    mid_packet = 1'b0;
    link_req_valid = 1'b0;
  endtask

  // The forwarded clock may be narrower than half a core cycle, so its edges are caught as events
  always @(posedge clk_link)
    link_edge = 1'b1;

  always @(negedge clk_core) begin
    logic rose;
    logic offer;
    if (cycle == 0) begin
      random_state = random_state ^ {32'd0, seed};
      idle_state = idle_state ^ {seed, 32'd0};
    end
    cycle++;
    rose = link_edge;
    link_edge = 1'b0;

    // Vault reset intervals
    for (int v = 0; v < 4; v++) begin
      if (started && vault_previous[v] && !rst_vault_n[v]) begin
        if (interval_count[v] == INTERVAL_MAX)
          fail("too many vault resets");
        interval_assert[v][interval_count[v]] = cycle;
        interval_release[v][interval_count[v]] = 64'h7FFF_FFFF_FFFF_FFFF;
        interval_count[v]++;
      end
      if (started && !vault_previous[v] && rst_vault_n[v])
        interval_release[v][interval_count[v] - 1] = cycle;
    end
    vault_previous = rst_vault_n;

    if (started) begin

      // Transfers at the rising edge just passed
      if (rose) begin
        core_edges = sampled_rst_core_n ? 0 : core_edges + 1;
        link_edges = sampled_rst_link_n ? 0 : link_edges + 1;
        window_closed = (!sampled_rst_core_n && core_edges > CORE_WINDOW_EDGES)
                     || (!sampled_rst_link_n && link_edges > LINK_WINDOW_EDGES);
        if (window_closed || exit_edges > 0) begin
          if (link_req_valid && sampled_ready)
            fail($sformatf("request beat accepted at clk_link edge %0d after rst_core_n fell, %0d after rst_link_n fell, %0d after the core reset exit",
                           core_edges, link_edges, exit_edges > 0 ? CORE_EXIT_EDGES + 1 - exit_edges : 0));
          if (sampled_rsp_valid && link_rsp_ready)
            fail($sformatf("response line sent at clk_link edge %0d after rst_core_n fell, %0d after rst_link_n fell, %0d after the core reset exit",
                           core_edges, link_edges, exit_edges > 0 ? CORE_EXIT_EDGES + 1 - exit_edges : 0));
          if (exit_edges > 0 && sampled_rst_core_n && sampled_rst_link_n)
            exit_edges--;
        end else begin
          if (link_req_valid && sampled_ready)
            take_request();
          if (sampled_rsp_valid && link_rsp_ready) begin
            check_line(sampled_rsp_data, sampled_rsp_last, sampled_rsp_error);
            progress_cycle = cycle;
          end
        end
      end

      // Reset entry, end of the transfer window, and exit
      if (!in_reset && (!rst_core_n || !rst_link_n)) begin
        in_reset = 1'b1;
        core_in_reset = 1'b0;
        aborted = 1'b0;
      end
      if (in_reset && !rst_core_n) begin
        core_in_reset = 1'b1;
        config_pending = 1'b0;
        bank_check_enable = 1'b1;
        bank_shift = 5'd3;
        bank_beats = 6'd2;
      end
      if (in_reset && !aborted && (window_closed || (rst_core_n && rst_link_n)))
        abort_packets();
      if (in_reset && rst_core_n && rst_link_n) begin
        in_reset = 1'b0;
        exit_edges = core_in_reset ? CORE_EXIT_EDGES : 0;
      end

      // Configuration in force once every earlier descriptor has finished
      if (config_pending && idle()) begin
        bank_shift = pending_bank_shift;
        bank_beats = pending_bank_beats;
        bank_check_enable = 1'b1;
        config_pending = 1'b0;
      end

      // Next request beat, held until taken
      if (!holding && !ended) begin
        serve_markers();
        offer = !ended && record_kind(request_index) == 0;
        if (offer && next_percent() < gap_percent)
          offer = 1'b0;
        if (offer) begin
          link_req_valid = 1'b1;
          link_req_data = requests[request_index][511:0];
          link_req_last = requests[request_index][513];
          holding = 1'b1;
        end else begin
          link_req_valid = 1'b0;
          link_req_data = idle_beat();
          link_req_last = 1'(next_idle_word() >> 63);
        end
      end

      // Response stalls, each held for a number of clk_link edges
      if (rose) begin
        if (stall_left > 0) begin
          stall_left--;
        end else if (next_percent() < stall_percent) begin
          link_rsp_ready = 1'b0;
          stall_left = stall_edges - 1;
        end else begin
          link_rsp_ready = 1'b1;
        end
      end

      if (!done && cycle - progress_cycle > STALL_CYCLES)
        fail($sformatf("no transfer for %0d cycles, %0d lines checked, next line of packet %0d, last header sent of packet %0d, link_req_valid %b link_req_ready %b link_rsp_valid %b link_rsp_ready %b",
                       STALL_CYCLES, lines_checked, response_packet(response_index), last_header_packet,
                       link_req_valid, link_req_ready, link_rsp_valid, link_rsp_ready));

      // End of the run
      if (ended && !done && idle() && response_end(response_index) && reset_completions == reset_requests) begin
        report_figures();
        done = 1'b1;
      end
    end

    // Values held at the next rising edge
    #(period_ns / 4.0);
    sampled_rst_core_n = rst_core_n;
    sampled_rst_link_n = rst_link_n;
    sampled_ready = link_req_ready;
    sampled_rsp_valid = link_rsp_valid;
    sampled_rsp_data = link_rsp_data;
    sampled_rsp_last = link_rsp_last;
    sampled_rsp_error = link_rsp_error;
  end

  // Rate over the marked window, in GB/s
  task automatic report_figures();
    string names [5];
    real   rate;
    logic  below;
    below = 1'b0;
    names[0] = "";
    names[1] = "gather_gbps";
    names[2] = "scatter_gbps";
    names[3] = "gather64_gbps";
    names[4] = "gather16_gbps";
    for (int f = 1; f < 5; f++) begin
      if (figure_count[f] < 2)
        continue;
      rate = 64.0 * real'(figure_count[f] - 1) / (real'(figure_last[f] - figure_first[f]) * period_ns);
      $display("FIGURE %s %0.2f", names[f], rate);
      if (f != 3 && rate < 32.0 * 0.999)
        below = 1'b1;
    end
    $display("BENCH lines %0d, failed elements %0d, failed scatters %0d", lines_checked, elements_failed,
             status_failed);
    if (below)
      fail("strided rate below the 32 GB/s of the interface specification, section 6.2");
  endtask

endmodule
