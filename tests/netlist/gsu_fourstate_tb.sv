// ============================================================================
// gsu_fourstate_tb.sv : four-state reset and divider phase testbench
// ============================================================================

`timescale 1ns/1ps

module gsu_fourstate_tb;

  localparam int WINDOW_EDGES = 64;
  localparam int MAX_RISES    = 64;

  // Clocks, resets and test
  logic          clk_core = 1'b0;
  logic          scan_clk = 1'b0;
  logic          rst_core_n = 1'b0;
  logic          rst_link_n = 1'b1;
  logic          rst_vault0_n = 1'b1;
  logic          rst_vault1_n = 1'b1;
  logic          rst_vault2_n = 1'b1;
  logic          rst_vault3_n = 1'b1;
  logic          scan_mode = 1'b0;
  logic          scan_en = 1'b0;
  logic [55:0]   scan_in = '0;
  wire  [55:0]   scan_out;

  // Link
  wire           clk_link_out;
  logic          link_req_valid = 1'b0;
  wire           link_req_ready;
  logic [511:0]  link_req_data = '0;
  logic          link_req_last = 1'b0;
  wire           link_rsp_valid;
  logic          link_rsp_ready = 1'b1;
  wire  [511:0]  link_rsp_data;
  wire           link_rsp_last;
  wire           link_rsp_error;

  // Die-switch bus
  logic [287:0]  dsw_in = '0;
  wire  [287:0]  dsw_out;

  // Vaults
  wire  [3:0]    clk_vault_out;
  wire  [3:0]    vault_cmd_valid [4];
  wire  [3:0]    vault_cmd_write [4];
  wire  [3:0]    vault_cmd_size [4];
  wire  [127:0]  vault_cmd_addr [4];
  wire  [23:0]   vault_cmd_tag [4];
  wire  [255:0]  vault_wr_data [4];
  wire  [31:0]   vault_wr_strb [4];
  logic          vault_rd_valid = 1'b0;
  logic [255:0]  vault_rd_data = '0;
  logic [23:0]   vault_rd_tag = '0;

  gsu_top dut (
    .clk_core         (clk_core),
    .scan_clk         (scan_clk),
    .rst_core_n       (rst_core_n),
    .rst_link_n       (rst_link_n),
    .rst_vault0_n     (rst_vault0_n),
    .rst_vault1_n     (rst_vault1_n),
    .rst_vault2_n     (rst_vault2_n),
    .rst_vault3_n     (rst_vault3_n),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .clk_link_out     (clk_link_out),
    .link_req_valid   (link_req_valid),
    .link_req_ready   (link_req_ready),
    .link_req_data    (link_req_data),
    .link_req_last    (link_req_last),
    .link_rsp_valid   (link_rsp_valid),
    .link_rsp_ready   (link_rsp_ready),
    .link_rsp_data    (link_rsp_data),
    .link_rsp_last    (link_rsp_last),
    .link_rsp_error   (link_rsp_error),
    .dsw_in           (dsw_in),
    .dsw_out          (dsw_out),
    .clk_vault0_out   (clk_vault_out[0]),
    .vault0_cmd_valid (vault_cmd_valid[0]),
    .vault0_cmd_write (vault_cmd_write[0]),
    .vault0_cmd_size  (vault_cmd_size[0]),
    .vault0_cmd_addr  (vault_cmd_addr[0]),
    .vault0_cmd_tag   (vault_cmd_tag[0]),
    .vault0_wr_data   (vault_wr_data[0]),
    .vault0_wr_strb   (vault_wr_strb[0]),
    .vault0_rd_valid  (vault_rd_valid),
    .vault0_rd_data   (vault_rd_data),
    .vault0_rd_tag    (vault_rd_tag),
    .clk_vault1_out   (clk_vault_out[1]),
    .vault1_cmd_valid (vault_cmd_valid[1]),
    .vault1_cmd_write (vault_cmd_write[1]),
    .vault1_cmd_size  (vault_cmd_size[1]),
    .vault1_cmd_addr  (vault_cmd_addr[1]),
    .vault1_cmd_tag   (vault_cmd_tag[1]),
    .vault1_wr_data   (vault_wr_data[1]),
    .vault1_wr_strb   (vault_wr_strb[1]),
    .vault1_rd_valid  (vault_rd_valid),
    .vault1_rd_data   (vault_rd_data),
    .vault1_rd_tag    (vault_rd_tag),
    .clk_vault2_out   (clk_vault_out[2]),
    .vault2_cmd_valid (vault_cmd_valid[2]),
    .vault2_cmd_write (vault_cmd_write[2]),
    .vault2_cmd_size  (vault_cmd_size[2]),
    .vault2_cmd_addr  (vault_cmd_addr[2]),
    .vault2_cmd_tag   (vault_cmd_tag[2]),
    .vault2_wr_data   (vault_wr_data[2]),
    .vault2_wr_strb   (vault_wr_strb[2]),
    .vault2_rd_valid  (vault_rd_valid),
    .vault2_rd_data   (vault_rd_data),
    .vault2_rd_tag    (vault_rd_tag),
    .clk_vault3_out   (clk_vault_out[3]),
    .vault3_cmd_valid (vault_cmd_valid[3]),
    .vault3_cmd_write (vault_cmd_write[3]),
    .vault3_cmd_size  (vault_cmd_size[3]),
    .vault3_cmd_addr  (vault_cmd_addr[3]),
    .vault3_cmd_tag   (vault_cmd_tag[3]),
    .vault3_wr_data   (vault_wr_data[3]),
    .vault3_wr_strb   (vault_wr_strb[3]),
    .vault3_rd_valid  (vault_rd_valid),
    .vault3_rd_data   (vault_rd_data),
    .vault3_rd_tag    (vault_rd_tag)
  );

  // clk_core stops low while core_running is cleared, as a tester stops it
  bit     core_running = 1'b1;

  always #0.5 clk_core = core_running & ~clk_core;

  // Run settings
  int     reset_cycles = 16;
  int     scan_cycles  = 24;
  int     seed         = 1;
  bit     random_start = 1'b0;
  bit     all_x_start = 1'b0;
  string  event_name   = "none";
  int     failures     = 0;

  // Flop state control
  // The included file is written by the run script from the netlists. It
  // declares the bit vectors and the tasks that hold and free the data input
  // of every flop, a task that prints the clock-control registers, and names
  // the core reset input of partition 0 and the div_clear input of every
  // partition.
  `include "gsu_fourstate_state.svh"

  // Edge count since the last release
  int     core_edges = 0;
  bit     observing = 1'b0;

  always @(posedge clk_core) begin
    core_edges <= core_edges + 1;
  end

  // Rising edges of the divided clocks
  bit     link_rose = 1'b0;
  bit     vault_rose [4];

  always @(posedge clk_link_out) link_rose = 1'b1;
  always @(posedge clk_vault_out[0]) vault_rose[0] = 1'b1;
  always @(posedge clk_vault_out[1]) vault_rose[1] = 1'b1;
  always @(posedge clk_vault_out[2]) vault_rose[2] = 1'b1;
  always @(posedge clk_vault_out[3]) vault_rose[3] = 1'b1;

  // Rise log, index 0 for clk_link_out and 1 to 4 for clk_vault0..3_out
  int     rise_count [5];
  int     rise_edge [5][MAX_RISES];

  function automatic string clock_name(input int clock);
    if (clock == 0) begin
      return "clk_link_out";
    end
    return $sformatf("clk_vault%0d_out", clock - 1);
  endfunction

  task automatic log_rise(input int clock, input bit rose);
    if (rose && rise_count[clock] < MAX_RISES) begin
      rise_edge[clock][rise_count[clock]] = core_edges;
      rise_count[clock] = rise_count[clock] + 1;
    end
  endtask

  // Unknown output ports
  // The fields of a response line are judged only while link_rsp_valid is
  // high. Between lines they carry the staging read path, which the SRAM
  // model sets to X in every cycle without a read. scan_out is left to the
  // scan flush, because once the chains are stitched it follows a chain's
  // last flop, which can be a data register without a reset. Ports are
  // judged from the sample on which core_rst, as partition 0 receives it, is
  // first low.
  localparam int PORT_GROUPS = 7 + 4 * 8;

  string  port_name [PORT_GROUPS];
  int     first_unknown [PORT_GROUPS];
  int     last_unknown [PORT_GROUPS];
  bit     checking_outputs = 1'b0;
  int     reset_end_edge = -1;

  task automatic report_unknown(input int group, input string port, input bit unknown);
    port_name[group] = port;
    if (unknown) begin
      if (first_unknown[group] < 0) begin
        first_unknown[group] = core_edges;
      end
      last_unknown[group] = core_edges;
    end
  endtask

  task automatic report_outputs;
    for (int g = 0; g < PORT_GROUPS; g++) begin
      if (first_unknown[g] >= 0) begin
        $display("UNKNOWN %s %s edges %0d to %0d", event_name, port_name[g], first_unknown[g], last_unknown[g]);
        failures = failures + 1;
      end
    end
  endtask

  task automatic check_outputs;
    report_unknown(0, "clk_link_out", $isunknown(clk_link_out));
    report_unknown(1, "link_req_ready", $isunknown(link_req_ready));
    report_unknown(2, "link_rsp_valid", $isunknown(link_rsp_valid));
    report_unknown(3, "link_rsp_last", link_rsp_valid === 1'b1 && $isunknown(link_rsp_last));
    report_unknown(4, "link_rsp_error", link_rsp_valid === 1'b1 && $isunknown(link_rsp_error));
    report_unknown(5, "link_rsp_data", link_rsp_valid === 1'b1 && $isunknown(link_rsp_data));
    report_unknown(6, "dsw_out", $isunknown(dsw_out));
    for (int v = 0; v < 4; v++) begin
      report_unknown(7 + 8 * v, $sformatf("clk_vault%0d_out", v), $isunknown(clk_vault_out[v]));
      report_unknown(8 + 8 * v, $sformatf("vault%0d_cmd_valid", v), $isunknown(vault_cmd_valid[v]));
      report_unknown(9 + 8 * v, $sformatf("vault%0d_cmd_write", v), $isunknown(vault_cmd_write[v]));
      report_unknown(10 + 8 * v, $sformatf("vault%0d_cmd_size", v), $isunknown(vault_cmd_size[v]));
      report_unknown(11 + 8 * v, $sformatf("vault%0d_cmd_addr", v), $isunknown(vault_cmd_addr[v]));
      report_unknown(12 + 8 * v, $sformatf("vault%0d_cmd_tag", v), $isunknown(vault_cmd_tag[v]));
      report_unknown(13 + 8 * v, $sformatf("vault%0d_wr_data", v), $isunknown(vault_wr_data[v]));
      report_unknown(14 + 8 * v, $sformatf("vault%0d_wr_strb", v), $isunknown(vault_wr_strb[v]));
    end
  endtask

  // Sampling at the falling clk_core edge
  always @(negedge clk_core) begin
    if (observing) begin
      log_rise(0, link_rose);
      for (int v = 0; v < 4; v++) begin
        log_rise(v + 1, vault_rose[v]);
      end
      if (checking_outputs && reset_end_edge < 0 && `FOURSTATE_CORE_RESET === 1'b0) begin
        reset_end_edge = core_edges;
      end
      if (checking_outputs && reset_end_edge >= 0) begin
        check_outputs();
      end
    end
    link_rose = 1'b0;
    for (int v = 0; v < 4; v++) begin
      vault_rose[v] = 1'b0;
    end
  end

  // Observation window after a release
  task automatic observe(input string name, input bit check);
    event_name = name;
    checking_outputs = check;
    for (int g = 0; g < PORT_GROUPS; g++) begin
      first_unknown[g] = -1;
    end
    for (int c = 0; c < 5; c++) begin
      rise_count[c] = 0;
    end
    reset_end_edge = -1;
    // Rises that scan_clk made while clk_core was stopped are dropped here,
    // because no falling clk_core edge has cleared them.
    link_rose = 1'b0;
    for (int v = 0; v < 4; v++) begin
      vault_rose[v] = 1'b0;
    end
    core_edges = 0;
    observing = 1'b1;
    repeat (WINDOW_EDGES) @(negedge clk_core);
    #0.1;
    observing = 1'b0;
    report_phase();
    if (check) begin
      report_reset_end();
      report_outputs();
    end
  endtask

  // End of the core reset
  task automatic report_reset_end;
    if (reset_end_edge < 0) begin
      $display("RESET_END %s none", event_name);
      failures = failures + 1;
    end else begin
      $display("RESET_END %s edge %0d", event_name, reset_end_edge);
    end
  endtask

  // First rising edge and steady period of each divided clock
  task automatic report_phase;
    int    period;
    int    expected;
    for (int c = 0; c < 5; c++) begin
      period = (c == 0) ? 2 : 4;
      if (rise_count[c] == 0) begin
        $display("PHASE %s %s first none", event_name, clock_name(c));
        failures = failures + 1;
        continue;
      end
      expected = (WINDOW_EDGES - rise_edge[c][0]) / period + 1;
      $display("PHASE %s %s first %0d rises %0d", event_name, clock_name(c), rise_edge[c][0], rise_count[c]);
      if (rise_count[c] != expected) begin
        $display("STEADY %s %s %0d rises where %0d were due", event_name, clock_name(c), rise_count[c], expected);
        failures = failures + 1;
      end
      for (int k = 1; k < rise_count[c]; k++) begin
        if (rise_edge[c][k] != rise_edge[c][0] + k * period) begin
          $display("STEADY %s %s rise %0d at edge %0d, due at %0d", event_name, clock_name(c), k,
                   rise_edge[c][k], rise_edge[c][0] + k * period);
          failures = failures + 1;
          break;
        end
      end
    end
  endtask

  // Start state
  // Every flop takes its start value through its held data input on one
  // scan_clk pulse. All of them sit behind the root scan mux, the
  // clock-control registers included. clk_core is stopped low meanwhile, so
  // that scan_mode changes with both mux inputs low. In the unknown start
  // only the clock-control and power-up registers take random values, and
  // every other flop takes X. In the all-X start every flop takes X.
  // The data inputs stay held until scan_mode has fallen. A vault clock mux
  // whose divider bit starts high makes a rising edge then, which must not
  // load the vault domain from logic that no reset has reached.
  task automatic load_start_state(input bit all_random, input bit all_x);
    core_running = 1'b0;
    #0.1;
    scan_mode = 1'b1;
    randomize_state_bits();
    if (all_random) begin
      hold_scanned_flops();
      hold_noscan_flops();
    end else if (all_x) begin
      hold_scanned_unknown();
      hold_noscan_unknown();
    end else begin
      hold_scanned_powerup();
      hold_noscan_powerup();
    end
    #0.1;
    scan_clk = 1'b1;
    #0.1;
    scan_clk = 1'b0;
    #0.1;
    scan_mode = 1'b0;
    #0.1;
    free_scanned_flops();
    free_noscan_flops();
    core_running = 1'b1;
  endtask

  // clk_core edges during a shift
  int     shift_core_edges = 0;
  bit     in_shift = 1'b0;

  always @(posedge clk_core) begin
    if (in_shift) begin
      shift_core_edges <= shift_core_edges + 1;
    end
  end

  // Scan shift with random chain contents
  // The scanned flops are held to fresh random values in every scan_clk
  // cycle, which stands for any chain data. Icarus evaluates the value of a
  // force once, so the force is issued again after each draw. scan_mode
  // changes only while scan_clk is stopped low, and clk_core is low at that
  // moment as well, so the root mux makes no edge of its own. With
  // stop_core set, clk_core stops before scan_mode rises and restarts after
  // it falls, so only scan_clk clocks the unit in between.
  task automatic shift_random(input bit stop_core);
    int  scan_edges;
    int  clear_edge;
    bit  clear_dropped;
    @(negedge clk_core);
    if (stop_core) begin
      core_running = 1'b0;
    end
    #0.2;
    shift_core_edges = 0;
    in_shift = 1'b1;
    scan_mode = 1'b1;
    #5 scan_en = 1'b1;
    scan_edges = 0;
    clear_edge = -1;
    clear_dropped = 1'b0;
    repeat (scan_cycles) begin
      randomize_state_bits();
      hold_scanned_flops();
      scan_in = {$random(seed), $random(seed)};
      #5 scan_clk = 1'b1;
      scan_edges = scan_edges + 1;
      #5;
      if (`FOURSTATE_DIV_CLEAR === '1) begin
        if (clear_edge < 0) begin
          clear_edge = scan_edges;
        end
      end else if (clear_edge >= 0) begin
        clear_dropped = 1'b1;
      end
      scan_clk = 1'b0;
    end
    free_scanned_flops();
    $display("CLEAR %s scan_clk edge %0d of %0d, %s, clk_core edges %0d", event_name, clear_edge,
             scan_edges, clear_dropped ? "dropped" : "held", shift_core_edges);
    report_clock_control();
    #5 scan_en = 1'b0;
    if (stop_core) begin
      #5 scan_mode = 1'b0;
      in_shift = 1'b0;
      #1 core_running = 1'b1;
    end else begin
      repeat (4) @(negedge clk_core);
      scan_mode = 1'b0;
      in_shift = 1'b0;
    end
  endtask

  // Sequence
  initial begin
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    void'($value$plusargs("scan_cycles=%d", scan_cycles));
    void'($value$plusargs("seed=%d", seed));
    random_start = $test$plusargs("random_start");
    all_x_start = $test$plusargs("all_x_start");
    dsw_in = {9{$random(seed)}};
    $display("RUN reset_cycles %0d scan_cycles %0d seed %0d start %s", reset_cycles, scan_cycles,
             seed, random_start ? "random" : all_x_start ? "all_X" : "unknown");

    load_start_state(random_start, all_x_start);

    // Core reset from power-up
    repeat (reset_cycles) @(posedge clk_core);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    observe("start", 1'b1);

    // Outputs are not judged after a shift, because the unit leaves it with
    // random state and SRAM contents that only a reset defines.
    event_name = "shift";
    shift_random(1'b0);
    observe("shift", 1'b0);

    event_name = "stopped";
    shift_random(1'b1);
    observe("stopped", 1'b0);

    // Core reset in operation, from the state that the shifts left
    @(negedge clk_core);
    rst_core_n = 1'b0;
    repeat (reset_cycles) @(posedge clk_core);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    observe("reset", 1'b1);

    if (failures == 0) begin
      $display("FOURSTATE PASS");
    end else begin
      $display("FOURSTATE FAIL %0d", failures);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #100000;
    $display("FOURSTATE FAIL watchdog");
    $finish;
  end

endmodule
