// ============================================================================
// gsu_tb_vault.sv : vault controller model with protocol checks
// ============================================================================

module gsu_tb_vault #(
  parameter int VAULT   = 0,
  parameter bit PRELOAD = 1'b1
) (
  input  logic         clk_core,
  input  logic         clk_vault,
  input  logic         started,
  input  logic         rst_core_n,
  input  logic         rst_vault_n,

  // Command beat
  input  logic [3:0]   cmd_valid,
  input  logic [3:0]   cmd_write,
  input  logic [3:0]   cmd_size,
  input  logic [127:0] cmd_addr,
  input  logic [23:0]  cmd_tag,
  input  logic [255:0] wr_data,
  input  logic [31:0]  wr_strb,

  // Read beat
  output logic         rd_valid,
  output logic [255:0] rd_data,
  output logic [23:0]  rd_tag,

  // Bank rule in force, from the link model
  input  logic         bank_check_enable,
  input  logic [4:0]   bank_shift,
  input  logic [5:0]   bank_beats,

  // Reset trigger on a read in an address range
  input  logic         range_arm,
  input  logic [31:0]  range_low,
  input  logic [31:0]  range_high,
  output logic         range_hit,

  // Reads counted in a window of vault addresses
  input  logic [31:0]  watch_low,
  input  logic [31:0]  watch_high,
  output int           watch_reads,

  output int           read_commands,
  output int           write_commands
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int PRELOAD_MAX = 40000;

  // Last clk_vault edge after a reset input falls at which a command beat still counts
  localparam int CORE_WINDOW_EDGES  = 4;
  localparam int VAULT_WINDOW_EDGES = 3;

  // Edges after the clock restarts from a core reset with no command beat
  localparam int CORE_EXIT_EDGES = 3;

  // Sparse memory of 8-byte words
  logic [63:0] words [logic [28:0]];

  function automatic logic [63:0] initial_word(logic [28:0] word);
    logic [63:0] value;
    value = {33'd0, 2'(VAULT), word} + 64'd1;
    value = value * 64'h9E3779B97F4A7C15;
    value = value ^ (value >> 29);
    return value | 64'h0000_0001_0000_0001;
  endfunction

  function automatic logic [63:0] read_word(logic [28:0] word);
    if (words.exists(word))
      return words[word];
    return initial_word(word);
  endfunction

  // Preload
  logic [127:0] preload [PRELOAD_MAX];
  string        test_name;
  string        cases_dir;

  initial begin
    if (PRELOAD) begin
      if (!$value$plusargs("test=%s", test_name))
        test_name = "workload";
      if (!$value$plusargs("cases=%s", cases_dir))
        cases_dir = "tests/cases";
      $readmemh({cases_dir, "/", test_name, ".mem.hex"}, preload);
      for (int i = 0; i < PRELOAD_MAX; i++) begin
        if (preload[i][127])
          break;
        if (!preload[i][126]) begin
          $display("BENCH FAIL vault %0d preload record %0d is malformed", VAULT, i);
          $finish;
        end
        if (preload[i][97:96] == 2'(VAULT))
          words[preload[i][95:67]] = preload[i][63:0];
      end
    end
  end

  // Timing of the bench
  real period_ns;
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
  end

  // State
  logic         vault_edge;
  logic         sampled_rst_core_n;
  logic         sampled_rst_vault_n;
  logic [3:0]   sampled_valid;
  logic [3:0]   sampled_write;
  logic [3:0]   sampled_size;
  logic [127:0] sampled_addr;
  logic [23:0]  sampled_tag;
  logic [255:0] sampled_data;
  logic [31:0]  sampled_strb;
  logic         stage1_valid;
  logic [255:0] stage1_data;
  logic [23:0]  stage1_tag;
  logic         stage2_valid;
  logic [255:0] stage2_data;
  logic [23:0]  stage2_tag;
  longint       beat;
  longint       bank_free [16];
  int           exit_edges;
  int           core_edges;
  int           vault_edges;
  logic         window_closed;
  logic         exit_pending;

  initial begin
    vault_edge = 1'b0;
    sampled_rst_core_n = 1'b0;
    sampled_rst_vault_n = 1'b0;
    sampled_valid = '0;
    sampled_write = '0;
    sampled_size = '0;
    sampled_addr = '0;
    sampled_tag = '0;
    sampled_data = '0;
    sampled_strb = '0;
    stage1_valid = 1'b0;
    stage1_data = '0;
    stage1_tag = '0;
    stage2_valid = 1'b0;
    stage2_data = '0;
    stage2_tag = '0;
    beat = 0;
    exit_edges = 0;
    core_edges = 0;
    vault_edges = 0;
    window_closed = 1'b0;
    exit_pending = 1'b0;
    for (int b = 0; b < 16; b++)
      bank_free[b] = 0;
    rd_valid = 1'b0;
    rd_data = '0;
    rd_tag = '0;
    range_hit = 1'b0;
    read_commands = 0;
    write_commands = 0;
    watch_reads = 0;
  end

  task automatic fail(string reason);
    $display("BENCH FAIL vault %0d at %0.2f ns: %s", VAULT, $realtime, reason);
    $finish;
  endtask

  // Idle read beat contents
  logic [63:0] idle_state;
  initial idle_state = 64'h2545F4914F6CDD1D + 64'(VAULT);

  function automatic logic [63:0] next_idle_word();
    idle_state = idle_state ^ (idle_state << 13);
    idle_state = idle_state ^ (idle_state >> 7);
    idle_state = idle_state ^ (idle_state << 17);
    return idle_state;
  endfunction

  task automatic drive_idle();
    rd_valid = 1'b0;
    for (int k = 0; k < 4; k++)
      rd_data[64*k +: 64] = next_idle_word();
    rd_tag = 24'(next_idle_word());
  endtask

  task automatic forget_banks();
    for (int b = 0; b < 16; b++)
      bank_free[b] = 0;
  endtask

  task automatic clear_pipeline();
    stage1_valid = 1'b0;
    stage2_valid = 1'b0;
    drive_idle();
    forget_banks();
  endtask

  // One command beat, taken at a rising edge of clk_vault
  task automatic take_beat(output logic reads, output logic [255:0] data);
    logic [31:0]  address;
    logic [63:0]  word;
    logic [63:0]  lane;
    logic [7:0]   strobe;
    logic [31:0]  half;
    logic [3:0]   bank;
    logic [15:0]  banks_used;
    reads = 1'b0;
    data = '0;
    banks_used = '0;
    for (int k = 0; k < 4; k++) begin
      address = sampled_addr[32*k +: 32];
      lane = sampled_data[64*k +: 64];
      strobe = sampled_strb[8*k +: 8];

      // Empty slot
      if (!sampled_valid[k]) begin
        if (lane != '0 || strobe != '0)
          fail($sformatf("empty slot %0d carries data %h strobes %h", k, lane, strobe));
        continue;
      end

      // Alignment and bank spacing
      if (sampled_size[k] ? address[2:0] != 3'd0 : address[1:0] != 2'd0)
        fail($sformatf("slot %0d address %h is not aligned to its size", k, address));
      bank = 4'(address >> bank_shift);
      if (bank_check_enable) begin
        if (banks_used[bank] || beat < bank_free[bank])
          fail($sformatf("slot %0d bank %0d reused within %0d beats, beat addresses %h valid %b",
                         k, bank, bank_beats, sampled_addr, sampled_valid));
        bank_free[bank] = beat + longint'(bank_beats);
      end
      banks_used[bank] = 1'b1;

      // Execute in slot order
      word = read_word(address[31:3]);
      if (sampled_write[k]) begin
        write_commands++;
        if (sampled_size[k]) begin
          if (strobe != 8'hFF)
            fail($sformatf("8-byte write in slot %0d has strobes %h", k, strobe));
          words[address[31:3]] = lane;
        end else begin
          if (strobe != 8'h0F)
            fail($sformatf("4-byte write in slot %0d has strobes %h", k, strobe));
          if (address[2])
            words[address[31:3]] = {lane[31:0], word[31:0]};
          else
            words[address[31:3]] = {word[63:32], lane[31:0]};
        end
      end else begin
        read_commands++;
        reads = 1'b1;
        if (range_arm && address >= range_low && address < range_high)
          range_hit = 1'b1;
        if (address >= watch_low && address < watch_high)
          watch_reads++;

        // The upper half of a 4-byte lane carries the inverted element, which the unit must ignore
        if (sampled_size[k]) begin
          data[64*k +: 64] = word;
        end else begin
          half = address[2] ? word[63:32] : word[31:0];
          data[64*k +: 64] = {~half, half};
        end
      end
    end
  endtask

  always @(posedge clk_vault)
    vault_edge = 1'b1;

  // Beat processing at each falling edge of clk_core
  always @(negedge clk_core) begin
    logic         rose;
    logic         reads;
    logic [255:0] data;
    rose = vault_edge;
    vault_edge = 1'b0;

    if (started && rose) begin
      beat++;

      // Edges since each reset input fell
      core_edges = sampled_rst_core_n ? 0 : core_edges + 1;
      vault_edges = sampled_rst_vault_n ? 0 : vault_edges + 1;
      window_closed = (!sampled_rst_core_n && core_edges > CORE_WINDOW_EDGES)
                   || (!sampled_rst_vault_n && vault_edges > VAULT_WINDOW_EDGES);
      if (sampled_rst_core_n && exit_pending) begin
        exit_pending = 1'b0;
        exit_edges = CORE_EXIT_EDGES;
      end

      // Read beat, three clk_vault cycles after its command
      if (stage2_valid) begin
        rd_valid = 1'b1;
        rd_data = stage2_data;
        rd_tag = stage2_tag;
      end else begin
        drive_idle();
      end
      stage2_valid = stage1_valid;
      stage2_data = stage1_data;
      stage2_tag = stage1_tag;
      stage1_valid = 1'b0;

      // Command beat, executed up to the last edge of each reset window
      if (window_closed) begin
        if (sampled_valid != '0)
          fail($sformatf("command beat %b at clk_vault edge %0d after rst_core_n fell, %0d after rst_vault%0d_n fell",
                         sampled_valid, core_edges, vault_edges, VAULT));
      end else if (sampled_rst_core_n && exit_edges > 0) begin
        if (sampled_valid != '0)
          fail($sformatf("command beat %b at clk_vault edge %0d after the core reset exit",
                         sampled_valid, CORE_EXIT_EDGES + 1 - exit_edges));
        exit_edges--;
      end else if (sampled_valid != '0) begin
        take_beat(reads, data);
        stage1_valid = reads;
        stage1_data = data;
        stage1_tag = sampled_tag;
      end

      // The controller is reset on the last edge of its window and drops every pending read beat
      if (!sampled_rst_vault_n && vault_edges >= VAULT_WINDOW_EDGES)
        clear_pipeline();

      // The unit forgets its bank timers in a core reset, so the controller does too
      if (!sampled_rst_core_n && core_edges >= CORE_WINDOW_EDGES)
        forget_banks();
      if (sampled_rst_core_n && exit_edges > 0)
        forget_banks();
    end

    // The clock may stop in a core reset, so the exit is armed on the input itself
    if (!rst_core_n)
      exit_pending = 1'b1;
    if (!range_arm)
      range_hit = 1'b0;

    // Values held at the next rising edge
    #(period_ns / 4.0);
    sampled_rst_core_n = rst_core_n;
    sampled_rst_vault_n = rst_vault_n;
    sampled_valid = cmd_valid;
    sampled_write = cmd_write;
    sampled_size = cmd_size;
    sampled_addr = cmd_addr;
    sampled_tag = cmd_tag;
    sampled_data = wr_data;
    sampled_strb = wr_strb;
  end

endmodule
