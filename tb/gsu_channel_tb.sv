// ============================================================================
// gsu_channel_tb.sv : self-checking testbench of the partition alone
// ============================================================================

module gsu_channel_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int QUEUE_DEPTH        = gsu_pkg::QUEUE_DEPTH;
  localparam int SUBREQUESTS        = 3000;
  localparam int VAULT_RESETS       = 8;
  localparam int VAULT_RESET_CYCLES = 32;
  localparam int WATCHDOG_CYCLES    = 20000;

  // Word 2^13 and above of the vault is written in the vault_reset run and
  // never read, because a write cut by a reset has no single outcome.
  localparam logic [28:0] WRITE_REGION = 29'h2000;

  // Clocks, resets and test inputs
  logic          clk_core;
  logic          clk_vault;
  logic          core_rst;
  logic          div_clear;
  logic          vault_rst_n;
  logic          scan_mode;
  logic          scan_en;
  logic [9:0]    scan_in;
  logic [9:0]    scan_out;

  // Subrequests and returns
  logic          req_valid;
  logic          req_write;
  logic          req_size;
  logic          req_index;
  logic          req_error;
  logic [31:0]   req_addr;
  logic [63:0]   req_data;
  logic [7:0]    req_tag;
  logic          req_credit;
  logic          req_empty;
  logic          rsp_valid;
  logic          rsp_ready;
  logic          rsp_write;
  logic          rsp_index;
  logic          rsp_error;
  logic [63:0]   rsp_data;
  logic [7:0]    rsp_tag;
  logic [4:0]    cfg_bank_shift;
  logic [5:0]    cfg_busy;

  // Vault
  logic [3:0]    vault_cmd_valid;
  logic [3:0]    vault_cmd_write;
  logic [3:0]    vault_cmd_size;
  logic [127:0]  vault_cmd_addr;
  logic [23:0]   vault_cmd_tag;
  logic [255:0]  vault_wr_data;
  logic [31:0]   vault_wr_strb;
  logic          vault_rd_valid;
  logic [255:0]  vault_rd_data;
  logic [23:0]   vault_rd_tag;
  logic          range_hit;
  int            read_commands;
  int            write_commands;

  // Bench control
  real           period_ns;
  int unsigned   seed;
  string         test_name;
  logic          reset_run;
  logic          started;
  int            vault_resets;
  logic          resets_done;
  logic          divider_run;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  // The divided clock is looped straight back, as the top does
  gsu_channel dut (
    .clk_vault_out (clk_vault),
    .*
  );

  // ==========================================================================
  // Vault controller model
  // ==========================================================================

  gsu_tb_vault #(
    .VAULT   (0),
    .PRELOAD (1'b0)
  ) u_vault (
    .clk_core          (clk_core),
    .clk_vault         (clk_vault),
    .started           (started),
    .rst_core_n        (!core_rst),
    .rst_vault_n       (vault_rst_n),
    .cmd_valid         (vault_cmd_valid),
    .cmd_write         (vault_cmd_write),
    .cmd_size          (vault_cmd_size),
    .cmd_addr          (vault_cmd_addr),
    .cmd_tag           (vault_cmd_tag),
    .wr_data           (vault_wr_data),
    .wr_strb           (vault_wr_strb),
    .rd_valid          (vault_rd_valid),
    .rd_data           (vault_rd_data),
    .rd_tag            (vault_rd_tag),
    .bank_check_enable (1'b1),
    .bank_shift        (cfg_bank_shift),
    .bank_beats        ((cfg_busy + 6'd3) / 6'd4),
    .range_arm         (1'b0),
    .range_low         (32'd0),
    .range_high        (32'd0),
    .range_hit         (range_hit),
    .watch_low         (32'd0),
    .watch_high        (32'd0),
    .watch_reads       (),
    .read_commands     (read_commands),
    .write_commands    (write_commands)
  );

  // ==========================================================================
  // Clock, configuration and power-on reset
  // ==========================================================================

  task automatic fail(string reason);
    $display("BENCH FAIL at %0.2f ns: %s", $realtime, reason);
    $finish;
  endtask

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "traffic";
    if (test_name != "traffic" && test_name != "vault_reset" && test_name != "divider")
      fail({"unknown test ", test_name});
    reset_run = test_name == "vault_reset";
    divider_run = test_name == "divider";
    void'($urandom(seed));

    // The bank shift and busy time are those after a core reset in the
    // traffic run, and a coarser bank with an odd busy time in the other
    cfg_bank_shift = reset_run ? 5'd4 : gsu_pkg::BANK_SHIFT_RESET;
    cfg_busy = reset_run ? 6'd13 : gsu_pkg::BUSY_RESET;

    scan_mode = 1'b0;
    scan_en = 1'b0;
    clk_core = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk_core = ~clk_core;
    end
  end

  // The divider clear falls four cycles ahead of core_rst, as the top
  // drives them, so core_rst falls on the first clk_vault edge
  initial begin
    started = 1'b0;
    core_rst = 1'b1;
    div_clear = 1'b1;
    vault_rst_n = 1'b0;
    vault_resets = 0;
    resets_done = 1'b0;
    repeat (VAULT_RESET_CYCLES + 8) @(negedge clk_core);
    div_clear = 1'b0;
    repeat (4) @(negedge clk_core);
    core_rst = 1'b0;
    vault_rst_n = 1'b1;
    repeat (48) @(negedge clk_core);
    if (divider_run) begin
      divider_stops();
      $display("BENCH divider stops %0d restarts checked %0d", DIVIDER_STOPS, restarts_checked);
      #(period_ns / 8.0);
      $display("BENCH PASS");
      $finish;
    end
    started = 1'b1;

    // Vault resets in mid-traffic, each applied a quarter period after a
    // rising edge and held for the minimum length
    if (reset_run) begin
      for (int r = 0; r < VAULT_RESETS; r++) begin
        repeat ($urandom_range(400, 100)) @(posedge clk_core);
        #(period_ns / 4.0);
        vault_rst_n = 1'b0;
        vault_resets++;
        repeat (VAULT_RESET_CYCLES) @(posedge clk_core);
        #(period_ns / 4.0);
        vault_rst_n = 1'b1;
      end
    end
    resets_done = 1'b1;
  end

  // ==========================================================================
  // Divider stops
  // ==========================================================================

  // The divider run drives core_rst and div_clear as the top does in a core reset: div_clear rises
  // nine cycles after core_rst, and falls four cycles ahead of it. Each stop starts in a random
  // phase of clk_vault, and every fourth follows the release after 2, 6, 10 or 14 cycles, where
  // the top raises div_clear again at once.
  localparam int DIVIDER_STOPS = 64;

  int            restarts_checked;
  int            edges_after_clear;
  logic          restart_pending;

  task automatic divider_stops();
    restarts_checked = 0;
    for (int stop = 0; stop < DIVIDER_STOPS; stop++) begin
      if (stop % 4 == 3) begin
        repeat (2 + 4 * ((stop / 4) % 4)) @(negedge clk_core);
        core_rst = 1'b1;
        div_clear = 1'b1;
      end else begin
        repeat ($urandom_range(40, 12)) @(negedge clk_core);
        core_rst = 1'b1;
        repeat (9) @(negedge clk_core);
        div_clear = 1'b1;
      end
      repeat ($urandom_range(20, 8)) @(negedge clk_core);
      div_clear = 1'b0;
      restart_pending = 1'b1;
      edges_after_clear = 0;
      repeat (4) @(negedge clk_core);
      core_rst = 1'b0;
    end
    repeat (16) @(negedge clk_core);
  endtask

  // The divided clock rises first on the fourth clk_core edge after div_clear falls: port
  // register, clear register, then two counts.
  initial begin
    restart_pending = 1'b0;
    edges_after_clear = 0;
  end

  always @(posedge clk_core) begin
    if (restart_pending) begin
      edges_after_clear++;
      if (edges_after_clear > 4)
        fail("clk_vault did not restart on the fourth clk_core edge after div_clear fell");
    end
  end

  always @(posedge clk_vault) begin
    if (restart_pending) begin
      if (edges_after_clear != 4)
        fail($sformatf("clk_vault restarted on clk_core edge %0d after div_clear fell, expected 4",
                       edges_after_clear));
      restart_pending = 1'b0;
      restarts_checked++;
    end
  end

  // Every high and low phase of clk_vault lasts at least two clk_core cycles, from the first
  // release of div_clear on
  localparam real WIDTH_MARGIN_NS = 0.001;

  realtime       width_start_time;
  realtime       vault_rise_time;
  realtime       vault_fall_time;

  initial begin
    width_start_time = -1.0;
    vault_rise_time = -1.0;
    vault_fall_time = -1.0;
  end

  always @(negedge div_clear)
    if (width_start_time < 0.0)
      width_start_time = $realtime;

  always @(posedge clk_vault) begin
    if (width_start_time >= 0.0 && vault_fall_time >= width_start_time
        && $realtime - vault_fall_time < 2.0 * period_ns - WIDTH_MARGIN_NS)
      fail($sformatf("clk_vault low phase of %0.3f ns from %0.3f ns", $realtime - vault_fall_time,
                     vault_fall_time));
    vault_rise_time = $realtime;
  end

  always @(negedge clk_vault) begin
    if (width_start_time >= 0.0 && vault_rise_time >= width_start_time
        && $realtime - vault_rise_time < 2.0 * period_ns - WIDTH_MARGIN_NS)
      fail($sformatf("clk_vault high phase of %0.3f ns from %0.3f ns", $realtime - vault_rise_time,
                     vault_rise_time));
    vault_fall_time = $realtime;
  end

  // ==========================================================================
  // Subrequests, returns and credits
  // ==========================================================================

  typedef struct {
    logic        write;
    logic        index;
    logic        error;
    logic [7:0]  tag;
    logic [63:0] data;
    int          resets;
    logic        in_reset;
  } subrequest_t;

  subrequest_t   outstanding [$];
  logic [63:0]   shadow [logic [28:0]];
  int            credits;
  int            sent;
  int            returned;
  int            failed;
  int            quiet_cycles;
  int            stall_cycles;
  logic          rsp_taken;
  logic          credit_seen;
  logic          seen_write;
  logic          seen_index;
  logic          seen_error;
  logic [63:0]   seen_data;
  logic [7:0]    seen_tag;

  initial begin
    credits = QUEUE_DEPTH;
    sent = 0;
    returned = 0;
    failed = 0;
    quiet_cycles = 0;
    stall_cycles = 0;
    rsp_taken = 1'b0;
    credit_seen = 1'b0;
    req_valid = 1'b0;
    rsp_ready = 1'b0;
    scan_in = '0;
    idle_request();
  end

  function automatic logic [63:0] stored_word(logic [28:0] word);
    if (shadow.exists(word))
      return shadow[word];
    return u_vault.initial_word(word);
  endfunction

  // The unit must ignore every field while req_valid is low
  task automatic idle_request();
    req_valid = 1'b0;
    req_write = 1'($urandom);
    req_size = 1'($urandom);
    req_index = 1'($urandom);
    req_error = 1'($urandom);
    req_addr = $urandom;
    req_data = {$urandom, $urandom};
    req_tag = 8'($urandom);
  endtask

  // One subrequest, with its expected return
  task automatic send_request();
    subrequest_t expected;
    int          kind;
    logic [28:0] word;
    logic [63:0] value;

    kind = $urandom_range(99);
    word = 29'($urandom_range(255));
    req_valid = 1'b1;
    req_index = kind >= 50 && kind < 65;
    req_write = kind >= 65 && kind < 90;
    req_error = kind >= 90;
    req_size = req_index || kind < 30 || 1'($urandom);
    req_tag = 8'($urandom);
    req_data = {$urandom, $urandom};
    if (req_write && reset_run)
      word = word | WRITE_REGION;
    req_addr = {word, req_size ? 1'b0 : 1'($urandom), 2'b00};

    // Writes take effect in arrival order, because two accesses to one
    // address share a bank and issue oldest first
    value = stored_word(word);
    if (req_write && !req_error) begin
      if (req_size)
        value = req_data;
      else if (req_addr[2])
        value[63:32] = req_data[31:0];
      else
        value[31:0] = req_data[31:0];
      shadow[word] = value;
    end

    expected.write = req_write;
    expected.index = req_index;
    expected.error = req_error;
    expected.tag = req_tag;
    expected.resets = vault_resets;
    expected.in_reset = !vault_rst_n;
    if (req_write || req_error)
      expected.data = '0;
    else if (req_size)
      expected.data = value;
    else
      expected.data = {32'd0, req_addr[2] ? value[63:32] : value[31:0]};
    outstanding.push_back(expected);
    credits--;
    sent++;
  endtask

  // An element may fail only when a vault reset was asserted after it was
  // sent, or was still asserted when it was sent
  task automatic check_return();
    subrequest_t expected;
    logic        may_fail;

    if (outstanding.size() == 0)
      fail("return with no subrequest outstanding");
    expected = outstanding.pop_front();
    may_fail = expected.in_reset || vault_resets > expected.resets;
    if (seen_tag != expected.tag || seen_write != expected.write || seen_index != expected.index)
      fail($sformatf("return %0d has tag %h write %b index %b, expected tag %h write %b index %b",
                     returned, seen_tag, seen_write, seen_index, expected.tag, expected.write, expected.index));
    if (expected.error && !seen_error)
      fail($sformatf("return %0d of a failed element has no rsp_error", returned));
    if (seen_error && !expected.error && !may_fail)
      fail($sformatf("return %0d failed with no vault reset since it was sent", returned));
    if (seen_error && seen_data != '0)
      fail($sformatf("return %0d failed with data %h", returned, seen_data));
    if (!seen_error && seen_data != expected.data)
      fail($sformatf("return %0d tag %h has data %h, expected %h", returned, seen_tag, seen_data, expected.data));
    if (seen_error && !expected.error)
      failed++;
    returned++;
  endtask

  // Return stalls, some long enough to fill every return slot
  task automatic drive_ready();
    if (stall_cycles > 0) begin
      stall_cycles--;
      rsp_ready = 1'b0;
    end else if ($urandom_range(999) < 4) begin
      stall_cycles = $urandom_range(200, 40);
      rsp_ready = 1'b0;
    end else begin
      rsp_ready = $urandom_range(99) >= 20;
    end
  endtask

  always @(negedge clk_core) begin
    if (started) begin
      // Transfers of the last rising edge
      if (rsp_taken)
        check_return();
      if (credit_seen)
        credits++;
      if (credits > QUEUE_DEPTH)
        fail("more credits returned than subrequests sent");

      // Inputs for the next rising edge
      if (sent < SUBREQUESTS && credits > 0 && $urandom_range(99) < 85)
        send_request();
      else
        idle_request();
      drive_ready();
      scan_in = 10'($urandom);
    end

    // Outputs a quarter period before the rising edge
    #(period_ns / 4.0);
    rsp_taken = started && rsp_valid && rsp_ready;
    credit_seen = started && req_credit;
    seen_write = rsp_write;
    seen_index = rsp_index;
    seen_error = rsp_error;
    seen_data = rsp_data;
    seen_tag = rsp_tag;
  end

  // ==========================================================================
  // Watchdog and end of run
  // ==========================================================================

  initial begin
    wait (started);
    while (returned < SUBREQUESTS || !resets_done) begin
      @(posedge clk_core);
      quiet_cycles = rsp_taken ? 0 : quiet_cycles + 1;
      if (quiet_cycles > WATCHDOG_CYCLES)
        fail($sformatf("watchdog, %0d of %0d subrequests returned", returned, SUBREQUESTS));
    end

    // Every credit comes back once the queue drains
    repeat (64) @(posedge clk_core);
    if (outstanding.size() != 0 || credits != QUEUE_DEPTH || !req_empty)
      fail($sformatf("%0d returns outstanding, %0d credits of %0d, req_empty %b at the end",
                     outstanding.size(), credits, QUEUE_DEPTH, req_empty));
    if (read_commands == 0 || write_commands == 0)
      fail($sformatf("vault took %0d reads and %0d writes", read_commands, write_commands));
    if (reset_run && failed == 0)
      fail($sformatf("%0d vault resets failed %0d elements", vault_resets, failed));
    $display("BENCH %s returns %0d failed %0d vault reads %0d writes %0d resets %0d", test_name, returned,
             failed, read_commands, write_commands, vault_resets);

    // The verdict is printed an eighth of a period after the edge, where no
    // other process runs, so that it stays the last line of the run
    #(period_ns / 8.0);
    $display("BENCH PASS");
    $finish;
  end

endmodule
