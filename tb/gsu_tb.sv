// ============================================================================
// gsu_tb.sv : self-checking top-level testbench of gsu_top
// ============================================================================

module gsu_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // Reset trigger kinds of a reset marker
  localparam int AFTER_DELAY         = 0;
  localparam int HALF_SENT_LINE      = 1;
  localparam int VAULT_READ_IN_RANGE = 2;
  localparam int REQUEST_BEATS       = 3;

  // Minimum reset lengths in clk_core cycles
  localparam int CORE_RESET_CYCLES  = 16;
  localparam int LINK_RESET_CYCLES  = 16;
  localparam int VAULT_RESET_CYCLES = 32;

  // scan_clk pulses of the scan rounds, 3 and 2 mod 4
  localparam int SCAN_PULSES_FIRST  = 23;
  localparam int SCAN_PULSES_SECOND = 14;

  // Clocks, resets and test inputs
  logic          clk_core;
  logic          scan_clk;
  logic          rst_core_n;
  logic          rst_link_n;
  logic [3:0]    rst_vault_n;
  logic          scan_mode;
  logic          scan_en;
  logic [55:0]   scan_in;
  logic [55:0]   scan_out;
  logic          clk_link_out;

  // Link
  logic          link_req_valid;
  logic          link_req_ready;
  logic [511:0]  link_req_data;
  logic          link_req_last;
  logic          link_rsp_valid;
  logic          link_rsp_ready;
  logic [511:0]  link_rsp_data;
  logic          link_rsp_last;
  logic          link_rsp_error;

  // Die-switch bus
  logic [287:0]  dsw_in;
  logic [287:0]  dsw_out;

  // Vaults
  logic [3:0]    clk_vault_out;
  logic [3:0]    vault_cmd_valid [4];
  logic [3:0]    vault_cmd_write [4];
  logic [3:0]    vault_cmd_size [4];
  logic [127:0]  vault_cmd_addr [4];
  logic [23:0]   vault_cmd_tag [4];
  logic [255:0]  vault_wr_data [4];
  logic [31:0]   vault_wr_strb [4];
  logic          vault_rd_valid [4];
  logic [255:0]  vault_rd_data [4];
  logic [23:0]   vault_rd_tag [4];

  // Bench control
  real           period_ns;
  logic [31:0]   seed;
  logic          started;
  int            reset_requests;
  logic [511:0]  reset_marker;
  int            reset_fired;
  int            reset_completions;
  int            section_beats;
  int            section_lines;
  int            limit_us;
  logic          done;
  logic          bank_check_enable;
  logic [4:0]    bank_shift;
  logic [5:0]    bank_beats;
  logic [3:0]    range_arm;
  logic [31:0]   range_low;
  logic [31:0]   range_high;
  logic [3:0]    range_hit;
  int            read_commands [4];
  int            write_commands [4];
  logic [31:0]   watch_low;
  logic [31:0]   watch_high;
  int            watch_reads [4];
  int            watch_total;
  longint        dsw_checked;
  logic          core_clock_enable;
  logic          scan_clock_enable;
  logic          idle_check;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  gsu_top dut (
    .clk_core            (clk_core),
    .scan_clk            (scan_clk),
    .rst_core_n          (rst_core_n),
    .rst_link_n          (rst_link_n),
    .rst_vault0_n        (rst_vault_n[0]),
    .rst_vault1_n        (rst_vault_n[1]),
    .rst_vault2_n        (rst_vault_n[2]),
    .rst_vault3_n        (rst_vault_n[3]),
    .scan_mode           (scan_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in),
    .scan_out            (scan_out),
    .clk_link_out        (clk_link_out),
    .link_req_valid      (link_req_valid),
    .link_req_ready      (link_req_ready),
    .link_req_data       (link_req_data),
    .link_req_last       (link_req_last),
    .link_rsp_valid      (link_rsp_valid),
    .link_rsp_ready      (link_rsp_ready),
    .link_rsp_data       (link_rsp_data),
    .link_rsp_last       (link_rsp_last),
    .link_rsp_error      (link_rsp_error),
    .dsw_in              (dsw_in),
    .dsw_out             (dsw_out),
    .clk_vault0_out      (clk_vault_out[0]),
    .vault0_cmd_valid    (vault_cmd_valid[0]),
    .vault0_cmd_write    (vault_cmd_write[0]),
    .vault0_cmd_size     (vault_cmd_size[0]),
    .vault0_cmd_addr     (vault_cmd_addr[0]),
    .vault0_cmd_tag      (vault_cmd_tag[0]),
    .vault0_wr_data      (vault_wr_data[0]),
    .vault0_wr_strb      (vault_wr_strb[0]),
    .vault0_rd_valid     (vault_rd_valid[0]),
    .vault0_rd_data      (vault_rd_data[0]),
    .vault0_rd_tag       (vault_rd_tag[0]),
    .clk_vault1_out      (clk_vault_out[1]),
    .vault1_cmd_valid    (vault_cmd_valid[1]),
    .vault1_cmd_write    (vault_cmd_write[1]),
    .vault1_cmd_size     (vault_cmd_size[1]),
    .vault1_cmd_addr     (vault_cmd_addr[1]),
    .vault1_cmd_tag      (vault_cmd_tag[1]),
    .vault1_wr_data      (vault_wr_data[1]),
    .vault1_wr_strb      (vault_wr_strb[1]),
    .vault1_rd_valid     (vault_rd_valid[1]),
    .vault1_rd_data      (vault_rd_data[1]),
    .vault1_rd_tag       (vault_rd_tag[1]),
    .clk_vault2_out      (clk_vault_out[2]),
    .vault2_cmd_valid    (vault_cmd_valid[2]),
    .vault2_cmd_write    (vault_cmd_write[2]),
    .vault2_cmd_size     (vault_cmd_size[2]),
    .vault2_cmd_addr     (vault_cmd_addr[2]),
    .vault2_cmd_tag      (vault_cmd_tag[2]),
    .vault2_wr_data      (vault_wr_data[2]),
    .vault2_wr_strb      (vault_wr_strb[2]),
    .vault2_rd_valid     (vault_rd_valid[2]),
    .vault2_rd_data      (vault_rd_data[2]),
    .vault2_rd_tag       (vault_rd_tag[2]),
    .clk_vault3_out      (clk_vault_out[3]),
    .vault3_cmd_valid    (vault_cmd_valid[3]),
    .vault3_cmd_write    (vault_cmd_write[3]),
    .vault3_cmd_size     (vault_cmd_size[3]),
    .vault3_cmd_addr     (vault_cmd_addr[3]),
    .vault3_cmd_tag      (vault_cmd_tag[3]),
    .vault3_wr_data      (vault_wr_data[3]),
    .vault3_wr_strb      (vault_wr_strb[3]),
    .vault3_rd_valid     (vault_rd_valid[3]),
    .vault3_rd_data      (vault_rd_data[3]),
    .vault3_rd_tag       (vault_rd_tag[3])
  );

  // ==========================================================================
  // Bench models
  // ==========================================================================

  gsu_tb_link u_link (
    .clk_core            (clk_core),
    .clk_link            (clk_link_out),
    .started             (started),
    .seed                (seed),
    .rst_core_n          (rst_core_n),
    .rst_link_n          (rst_link_n),
    .rst_vault_n         (rst_vault_n),
    .link_req_valid      (link_req_valid),
    .link_req_ready      (link_req_ready),
    .link_req_data       (link_req_data),
    .link_req_last       (link_req_last),
    .link_rsp_valid      (link_rsp_valid),
    .link_rsp_ready      (link_rsp_ready),
    .link_rsp_data       (link_rsp_data),
    .link_rsp_last       (link_rsp_last),
    .link_rsp_error      (link_rsp_error),
    .bank_check_enable   (bank_check_enable),
    .bank_shift          (bank_shift),
    .bank_beats          (bank_beats),
    .reset_requests      (reset_requests),
    .reset_marker        (reset_marker),
    .reset_fired         (reset_fired),
    .reset_completions   (reset_completions),
    .section_beats       (section_beats),
    .section_lines       (section_lines),
    .watch_low           (watch_low),
    .watch_high          (watch_high),
    .watch_reads         (watch_total),
    .limit_us            (limit_us),
    .done                (done)
  );

  for (genvar v = 0; v < 4; v++) begin : g_vault
    gsu_tb_vault #(
      .VAULT (v)
    ) u_vault (
      .clk_core          (clk_core),
      .clk_vault         (clk_vault_out[v]),
      .started           (started),
      .rst_core_n        (rst_core_n),
      .rst_vault_n       (rst_vault_n[v]),
      .cmd_valid         (vault_cmd_valid[v]),
      .cmd_write         (vault_cmd_write[v]),
      .cmd_size          (vault_cmd_size[v]),
      .cmd_addr          (vault_cmd_addr[v]),
      .cmd_tag           (vault_cmd_tag[v]),
      .wr_data           (vault_wr_data[v]),
      .wr_strb           (vault_wr_strb[v]),
      .rd_valid          (vault_rd_valid[v]),
      .rd_data           (vault_rd_data[v]),
      .rd_tag            (vault_rd_tag[v]),
      .bank_check_enable (bank_check_enable),
      .bank_shift        (bank_shift),
      .bank_beats        (bank_beats),
      .range_arm         (range_arm[v]),
      .range_low         (range_low),
      .range_high        (range_high),
      .range_hit         (range_hit[v]),
      .watch_low         (watch_low),
      .watch_high        (watch_high),
      .watch_reads       (watch_reads[v]),
      .read_commands     (read_commands[v]),
      .write_commands    (write_commands[v])
    );
  end

  assign watch_total = watch_reads[0] + watch_reads[1] + watch_reads[2] + watch_reads[3];

  gsu_tb_dsw u_dsw (
    .clk_core            (clk_core),
    .scan_mode           (scan_mode),
    .seed                (seed),
    .dsw_in              (dsw_in),
    .dsw_out             (dsw_out),
    .checked             (dsw_checked)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // clk_core stops low and restarts on its own grid
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    if (!$value$plusargs("seed=%d", seed))
      seed = 32'd1;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    core_clock_enable = 1'b1;
    clk_core = 1'b0;
    forever begin
      #(period_ns / 2.0);
      if (clk_core || core_clock_enable)
        clk_core = ~clk_core;
    end
  end

  // scan_clk runs at 100 MHz in every run, also while scan_mode is low, where the unit must ignore
  // it. Its edges are offset from every clk_core edge and sampling point.
  localparam real SCAN_PERIOD_NS = 10.0;
  localparam real SCAN_OFFSET_NS = 0.3;

  initial begin
    scan_clock_enable = 1'b1;
    scan_clk = 1'b0;
    #(SCAN_OFFSET_NS);
    forever begin
      #(SCAN_PERIOD_NS / 2.0);
      if (scan_clk || scan_clock_enable)
        scan_clk = ~scan_clk;
    end
  end

  // Chain inputs carry noise, because shift is never enabled
  always @(negedge clk_core)
    scan_in = 56'({$urandom, $urandom});

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic fail(string reason);
    $display("BENCH FAIL at %0.2f ns: %s", $realtime, reason);
    $finish;
  endtask

  // Reset inputs change a quarter period after a rising edge, away from every sampling point
  task automatic quarter_after_edge();
    @(posedge clk_core);
    #(period_ns / 4.0);
  endtask

  task automatic serve_reset(logic [511:0] marker);
    logic [7:0] mask;
    int         trigger;
    int         delay;
    int         vault;
    int         lengths [6];
    int         elapsed;
    logic       pending;
    mask = marker[15:8];
    trigger = int'(marker[23:16]);
    delay = int'(marker[63:32]);
    vault = int'(marker[129:128]);

    // Trigger
    case (trigger)
      AFTER_DELAY:
        repeat (delay) @(posedge clk_core);
      HALF_SENT_LINE:
        while (section_lines < delay)
          @(posedge clk_core);
      VAULT_READ_IN_RANGE: begin
        range_low = marker[95:64];
        range_high = marker[127:96];
        range_arm[vault] = 1'b1;
        while (!range_hit[vault])
          @(posedge clk_core);
        range_arm = '0;
      end
      REQUEST_BEATS:
        while (section_beats < delay)
          @(posedge clk_core);
      default:
        fail($sformatf("unknown reset trigger %0d", trigger));
    endcase

    // Settling time after the trigger
    repeat (int'(marker[223:192])) @(posedge clk_core);

    // Phase against clk_vault0 and clk_link
    if (marker[31]) begin
      @(posedge clk_vault_out[0]);
      repeat (int'(marker[25:24])) @(posedge clk_core);
    end
    quarter_after_edge();

    // Assert together, release each at its own length
    lengths[0] = CORE_RESET_CYCLES;
    lengths[1] = LINK_RESET_CYCLES;
    for (int v = 0; v < 4; v++)
      lengths[2 + v] = marker[191:160] > 32'(VAULT_RESET_CYCLES) ? int'(marker[191:160]) : VAULT_RESET_CYCLES;
    if (mask[0])
      rst_core_n = 1'b0;
    if (mask[1])
      rst_link_n = 1'b0;
    for (int v = 0; v < 4; v++)
      if (mask[2 + v])
        rst_vault_n[v] = 1'b0;
    reset_fired++;
    $display("BENCH reset %b asserted at %0.2f ns", mask, $realtime);
    elapsed = 0;
    pending = 1'b1;
    while (pending) begin
      quarter_after_edge();
      elapsed++;
      pending = 1'b0;
      for (int r = 0; r < 6; r++)
        if (mask[r] && elapsed == lengths[r])
          $display("BENCH reset %b released at %0.2f ns", 8'(1 << r), $realtime);
      if (mask[0] && elapsed >= lengths[0])
        rst_core_n = 1'b1;
      if (mask[1] && elapsed >= lengths[1])
        rst_link_n = 1'b1;
      for (int v = 0; v < 4; v++)
        if (mask[2 + v] && elapsed >= lengths[2 + v])
          rst_vault_n[v] = 1'b1;
      for (int r = 0; r < 6; r++)
        if (mask[r] && elapsed < lengths[r])
          pending = 1'b1;
    end
    reset_completions++;
  endtask

  // ==========================================================================
  // Divided clock phase
  // ==========================================================================

  // Divided clock edges are numbered by time from edge 0, the clk_core edge at which rst_core_n
  // or a fallen scan_mode is first seen, because without delays they rise in the same time step
  // as clk_core.
  localparam int LINK_FIRST_EDGE  = 6;
  localparam int VAULT_FIRST_EDGE = 6;

  logic          core_released;
  realtime       release_time;
  int            release_count;
  int            link_edges_seen;
  int            vault_edges_seen [4];

  initial begin
    core_released = 1'b0;
    release_time = 0.0;
    release_count = 0;
    link_edges_seen = 0;
    for (int v = 0; v < 4; v++)
      vault_edges_seen[v] = 0;
  end

  // A scan exit restarts the count like a core reset release
  always @(posedge scan_mode)
    core_released = 1'b0;

  always @(posedge clk_core) begin
    if (!rst_core_n || scan_mode)
      core_released = 1'b0;
    else if (!core_released) begin
      core_released = 1'b1;
      release_time = $realtime;
      release_count++;
      link_edges_seen = 0;
      for (int v = 0; v < 4; v++)
        vault_edges_seen[v] = 0;
    end
  end

  function automatic int edge_number(realtime now);
    return int'((now - release_time) / period_ns);
  endfunction

  task automatic check_phase(string name, int number, int seen, int first, int divide);
    if (seen < 2)
      $display("BENCH phase %s edge %0d at clk_core edge %0d after release %0d", name, seen, number,
               release_count);
    if (number < first || (number - first) % divide != 0)
      fail($sformatf("%s rising edge at clk_core edge %0d after release %0d, expected %0d plus a multiple of %0d",
                     name, number, release_count, first, divide));
    if (seen == 0 && number != first)
      fail($sformatf("first %s rising edge at clk_core edge %0d after release %0d, expected %0d",
                     name, number, release_count, first));
  endtask

  always @(posedge clk_link_out) begin
    if (release_count > 0 && core_released) begin
      check_phase("clk_link_out", edge_number($realtime), link_edges_seen, LINK_FIRST_EDGE, 2);
      link_edges_seen++;
    end
  end

  for (genvar v = 0; v < 4; v++) begin : g_phase
    always @(posedge clk_vault_out[v]) begin
      if (release_count > 0 && core_released) begin
        check_phase($sformatf("clk_vault%0d_out", v), edge_number($realtime), vault_edges_seen[v],
                    VAULT_FIRST_EDGE, 4);
        vault_edges_seen[v]++;
      end
    end
  end

  // ==========================================================================
  // Divided clock waveform
  // ==========================================================================

  // A high phase of clk_vaultN_out lasts at least two clk_core cycles, also where a core reset
  // stops the divider, and a low phase at least two. clk_link_out is high for half a cycle and low
  // for at least one and a half. Phases that begin before the first release of rst_core_n, or
  // overlap a change of scan_mode, are not judged, because the forwarded clocks change source there.
  localparam real WIDTH_MARGIN_NS = 0.001;

  realtime       scan_change_time;
  realtime       width_start_time;
  realtime       link_rise_time;
  realtime       link_fall_time;
  realtime       vault_rise_time [4];
  realtime       vault_fall_time [4];

  initial begin
    scan_change_time = 0.0;
    width_start_time = -1.0;
    link_rise_time = -1.0;
    link_fall_time = -1.0;
    for (int v = 0; v < 4; v++) begin
      vault_rise_time[v] = -1.0;
      vault_fall_time[v] = -1.0;
    end
  end

  always @(scan_mode)
    scan_change_time = $realtime;

  always @(posedge rst_core_n)
    if (width_start_time < 0.0)
      width_start_time = $realtime;

  task automatic check_width(string name, string level, realtime start, realtime shortest);
    if (scan_mode || width_start_time < 0.0 || start < width_start_time || start < scan_change_time)
      return;
    if ($realtime - start < shortest - WIDTH_MARGIN_NS)
      fail($sformatf("%s %s phase of %0.3f ns from %0.3f ns, expected at least %0.3f ns", name, level,
                     $realtime - start, start, shortest));
  endtask

  always @(posedge clk_link_out) begin
    check_width("clk_link_out", "low", link_fall_time, 1.5 * period_ns);
    link_rise_time = $realtime;
  end

  always @(negedge clk_link_out) begin
    check_width("clk_link_out", "high", link_rise_time, 0.5 * period_ns);
    link_fall_time = $realtime;
  end

  for (genvar v = 0; v < 4; v++) begin : g_width
    always @(posedge clk_vault_out[v]) begin
      check_width($sformatf("clk_vault%0d_out", v), "low", vault_fall_time[v], 2.0 * period_ns);
      vault_rise_time[v] = $realtime;
    end

    always @(negedge clk_vault_out[v]) begin
      check_width($sformatf("clk_vault%0d_out", v), "high", vault_rise_time[v], 2.0 * period_ns);
      vault_fall_time[v] = $realtime;
    end
  end

  // ==========================================================================
  // Scan mode entry and exit
  // ==========================================================================

  // Edge of the scan exit up to which the divided clock edges are counted
  localparam int EXIT_COUNT_EDGE = 40;

  task automatic stop_core_clock();
    core_clock_enable = 1'b0;
    if (clk_core)
      @(negedge clk_core);
    #(period_ns);
  endtask

  task automatic stop_scan_clock();
    scan_clock_enable = 1'b0;
    if (scan_clk)
      @(negedge scan_clk);
    #(SCAN_PERIOD_NS / 4.0);
  endtask

  // scan_mode changes only while scan_clk is stopped low, and falls only while clk_core is stopped
  // low as well. scan_en stays low, so no register takes chain data and a netlist leaves scan mode
  // in the same state as the RTL, which has no chains.
  task automatic scan_round(int pulses, logic core_running);
    int expected;

    // Entry, with clk_core stopped, or running and high at the switch
    stop_scan_clock();
    if (core_running) begin
      @(posedge clk_core);
      #(period_ns / 4.0);
    end else begin
      stop_core_clock();
    end
    scan_mode = 1'b1;
    $display("BENCH scan_mode raised at %0.2f ns with clk_core %s", $realtime, core_running ? "running" : "stopped");

    // scan_clk pulses
    #(SCAN_PERIOD_NS / 4.0);
    scan_clock_enable = 1'b1;
    repeat (pulses) @(posedge scan_clk);
    stop_scan_clock();
    if (core_running)
      stop_core_clock();

    // Exit, then restart clk_core once scan_mode has settled
    scan_mode = 1'b0;
    $display("BENCH scan_mode lowered at %0.2f ns after %0d scan_clk pulses", $realtime, pulses);
    #(2.0 * period_ns);
    core_clock_enable = 1'b1;
    scan_clock_enable = 1'b1;

    // Every divided edge up to the count edge, none missing
    @(posedge clk_core);
    repeat (EXIT_COUNT_EDGE) @(posedge clk_core);
    #(period_ns / 4.0);
    expected = (EXIT_COUNT_EDGE - LINK_FIRST_EDGE) / 2 + 1;
    if (link_edges_seen != expected)
      fail($sformatf("clk_link_out rose %0d times up to edge %0d of the scan exit, expected %0d", link_edges_seen,
                     EXIT_COUNT_EDGE, expected));
    expected = (EXIT_COUNT_EDGE - VAULT_FIRST_EDGE) / 4 + 1;
    for (int v = 0; v < 4; v++)
      if (vault_edges_seen[v] != expected)
        fail($sformatf("clk_vault%0d_out rose %0d times up to edge %0d of the scan exit, expected %0d", v,
                       vault_edges_seen[v], EXIT_COUNT_EDGE, expected));
  endtask

  // An idle unit sends no response line and no command beat
  always @(posedge clk_core) begin
    if (idle_check && !scan_mode) begin
      if (link_rsp_valid !== 1'b0)
        fail($sformatf("link_rsp_valid is %b in the idle unit around a scan round", link_rsp_valid));
      for (int v = 0; v < 4; v++)
        if (vault_cmd_valid[v] !== 4'd0 || vault_wr_data[v] !== '0 || vault_wr_strb[v] !== '0)
          fail($sformatf("vault%0d_cmd_valid is %b, with strobes %h, in the idle unit around a scan round", v,
                         vault_cmd_valid[v], vault_wr_strb[v]));
    end
  end

  // ==========================================================================
  // Run sequence
  // ==========================================================================

  initial begin
    started = 1'b0;
    reset_fired = 0;
    reset_completions = 0;
    range_arm = '0;
    range_low = '0;
    range_high = '0;
    rst_core_n = 1'b0;
    rst_link_n = 1'b0;
    rst_vault_n = '0;

    // Power-on reset, then judge outputs only once it has acted
    idle_check = 1'b0;
    repeat (VAULT_RESET_CYCLES + 8) @(posedge clk_core);
    #(period_ns / 4.0);
    rst_core_n = 1'b1;
    rst_link_n = 1'b1;
    rst_vault_n = '1;
    repeat (24) @(posedge clk_core);

    // Scan rounds from the idle unit, before any traffic
    idle_check = 1'b1;
    scan_round(SCAN_PULSES_FIRST, 1'b0);
    scan_round(SCAN_PULSES_SECOND, 1'b1);
    idle_check = 1'b0;
    repeat (48) @(posedge clk_core);
    started = 1'b1;

    // Reset markers from the request stream
    forever begin
      while (reset_requests == reset_fired)
        @(posedge clk_core);
      serve_reset(reset_marker);
    end
  end

  // ==========================================================================
  // Watchdog and end of run
  // ==========================================================================

  initial begin
    while (!done) begin
      @(posedge clk_core);
      if ($realtime > real'(limit_us) * 1000.0)
        fail($sformatf("watchdog, run still busy after %0d us", limit_us));
    end
    for (int v = 0; v < 4; v++)
      if (read_commands[v] == 0 && write_commands[v] == 0)
        fail($sformatf("vault %0d received no command", v));
    for (int v = 0; v < 4; v++)
      $display("BENCH vault %0d reads %0d writes %0d", v, read_commands[v], write_commands[v]);
    $display("BENCH dsw cycles checked %0d", dsw_checked);

    // The verdict is printed an eighth of a period after the edge, where no other process of the
    // testbench or the unit runs, so that it stays the last line before the simulator's own report
    #(period_ns / 8.0);
    $display("BENCH PASS");
    $finish;
  end

endmodule
