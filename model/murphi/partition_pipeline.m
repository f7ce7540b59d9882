-- ============================================================================
-- partition_pipeline.m : partition pick, bank busy and retire by cycle
-- ============================================================================

const
  QUEUE_DEPTH    : 3;
  BANKS          : 2;
  RETURN_SLOTS   : 4;
  BUSY           : 6;
  READ_LATENCY   : 3;

  -- Design choices, each one switched off in a failing run of make model
  ROUND_BUSY     : true;
  BANK_BYPASS    : true;
  CREDIT_HOLD    : true;

  BEAT_SLOTS     : 4;
  BUSY_BEATS     : (BUSY + 3) / 4;
  BUSY_LOAD      : 4 * BUSY_BEATS;
  DRAIN_LIMIT    : 64;

type
  Entry      : 0..QUEUE_DEPTH - 1;
  Bank       : 0..BANKS - 1;
  Slot       : 0..RETURN_SLOTS - 1;
  SlotCount  : 0..RETURN_SLOTS;
  EntryCount : 0..QUEUE_DEPTH;
  Phase      : 0..BEAT_SLOTS - 1;
  Stage      : 1..READ_LATENCY;
  Timer      : 0..BUSY_LOAD;
  Spacing    : 0..BUSY_BEATS;

  Request : record
    valid : boolean;
    bank  : Bank;
    write : boolean;
    slot  : Slot;
  end;

  Beat : array [Phase] of Request;

  Partition : record
    -- Input register and request queue
    input_valid : boolean;
    input_bank  : Bank;
    input_write : boolean;
    queue       : array [Entry] of Request;
    older       : array [Entry] of array [Entry] of boolean;
    ready       : array [Entry] of boolean;

    -- Bank table
    timer       : array [Bank] of Timer;

    -- Gearbox and vault
    phase       : Phase;
    gearbox     : Beat;
    vault_pipe  : array [Stage] of Beat;

    -- Return buffer, numbered from the retire pointer
    filled      : array [Slot] of boolean;
    occupancy   : SlotCount;

    -- Credits held by the top
    credits     : EntryCount;

    -- Vault port spacing, for the property only
    spacing     : array [Bank] of Spacing;
  end;

var
  state : Partition;

-- ----------------------------------------------------------------------------
-- Functions and procedures
-- ----------------------------------------------------------------------------

function queue_count(p : Partition) : EntryCount;
var n : EntryCount;
begin
  n := 0;
  for i : Entry do
    if p.queue[i].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

function bank_ready(p : Partition; b : Bank) : boolean;
begin
  return p.timer[b] = 0;
end;

function empty(p : Partition) : boolean;
begin
  return !p.input_valid & queue_count(p) = 0 & p.occupancy = 0;
end;

procedure clear_request(var r : Request);
begin
  r.valid := false;
  undefine r.bank;
  undefine r.write;
  undefine r.slot;
end;

procedure clear_beat(var b : Beat);
begin
  for k : Phase do
    clear_request(b[k]);
  end;
end;

function owners(p : Partition; s : Slot) : 0..QUEUE_DEPTH + (READ_LATENCY + 1) * BEAT_SLOTS;
var n : 0..QUEUE_DEPTH + (READ_LATENCY + 1) * BEAT_SLOTS;
begin
  n := 0;
  for i : Entry do
    if p.queue[i].valid & p.queue[i].slot = s then
      n := n + 1;
    end;
  end;
  for k : Phase do
    if p.gearbox[k].valid & p.gearbox[k].slot = s then
      n := n + 1;
    end;
    for t : Stage do
      if p.vault_pipe[t][k].valid & p.vault_pipe[t][k].slot = s then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

-- The model numbers return slots from the retire pointer, so a retire moves
-- every slot number down by one. The RTL keeps a circular pointer instead,
-- and the model would only hold four rotated copies of each state.
procedure retire_head(var p : Partition);
begin
  for s : Slot do
    if s < RETURN_SLOTS - 1 then
      p.filled[s] := p.filled[s + 1];
    else
      p.filled[s] := false;
    end;
  end;
  for i : Entry do
    if p.queue[i].valid then
      p.queue[i].slot := p.queue[i].slot - 1;
    end;
  end;
  for k : Phase do
    if p.gearbox[k].valid then
      p.gearbox[k].slot := p.gearbox[k].slot - 1;
    end;
    for s : Stage do
      if p.vault_pipe[s][k].valid then
        p.vault_pipe[s][k].slot := p.vault_pipe[s][k].slot - 1;
      end;
    end;
  end;
  p.occupancy := p.occupancy - 1;
end;

-- ----------------------------------------------------------------------------
-- One clk_core cycle
-- ----------------------------------------------------------------------------

procedure step(var p : Partition; send : boolean; send_bank : Bank;
               send_write : boolean; response_ready : boolean);
var
  grant       : Entry;
  granted     : boolean;
  grant_bank  : Bank;
  next_timer  : array [Bank] of Timer;
  free_entry  : Entry;
  has_free    : boolean;
  credit      : boolean;
  next_count  : EntryCount;
  beat_bank   : array [Bank] of boolean;
  returning   : Beat;
begin

  -- Oldest ready pick from the registered ready vector
  granted := false;
  undefine grant;
  for i : Entry do
    if p.ready[i] & (forall j : Entry do (j != i & p.ready[j]) -> p.older[i][j] end) then
      assert !granted "two grants in one cycle";
      granted := true;
      grant := i;
    end;
  end;

  assert (exists i : Entry do p.queue[i].valid & bank_ready(p, p.queue[i].bank) end) -> granted
    "an entry was ready and no grant was made";

  -- Same-bank order and bank check at the grant
  undefine grant_bank;
  if granted then
    assert p.queue[grant].valid "grant of an empty entry";
    grant_bank := p.queue[grant].bank;
    assert bank_ready(p, grant_bank) "grant to a busy bank";
    for j : Entry do
      if j != grant & p.queue[j].valid & p.queue[j].bank = grant_bank then
        assert p.queue[j].slot > p.queue[grant].slot
          "same-bank entries issued out of age order";
      end;
    end;
  end;

  -- Bank table
  for b : Bank do
    if granted & b = grant_bank then
      if ROUND_BUSY then
        next_timer[b] := BUSY_LOAD - 1;
      else
        next_timer[b] := BUSY - 1;
      end;
    elsif p.timer[b] > 0 then
      next_timer[b] := p.timer[b] - 1;
    else
      next_timer[b] := 0;
    end;
  end;

  -- Ready vector for the next cycle, with the grant bypass
  for i : Entry do
    if p.queue[i].valid & !(granted & i = grant) then
      p.ready[i] := p.timer[p.queue[i].bank] <= 1
                    & !(BANK_BYPASS & granted & p.queue[i].bank = grant_bank);
    else
      p.ready[i] := false;
    end;
  end;

  -- Gearbox slot for this phase
  if granted then
    p.gearbox[p.phase] := p.queue[grant];
    clear_request(p.queue[grant]);
    for j : Entry do
      p.older[grant][j] := false;
      p.older[j][grant] := false;
    end;
  end;

  -- Queue allocation from the input register
  has_free := false;
  undefine free_entry;
  for i : Entry do
    if !has_free & !p.queue[i].valid then
      has_free := true;
      free_entry := i;
    end;
  end;
  if p.input_valid then
    assert has_free "request queue overflow";
    assert p.occupancy < RETURN_SLOTS "return buffer overflow";
    p.queue[free_entry].valid := true;
    p.queue[free_entry].bank := p.input_bank;
    p.queue[free_entry].write := p.input_write;
    p.queue[free_entry].slot := p.occupancy;
    for j : Entry do
      p.older[j][free_entry] := p.queue[j].valid & j != free_entry;
      p.older[free_entry][j] := false;
    end;
    p.ready[free_entry] := p.timer[p.input_bank] <= 1
                           & !(BANK_BYPASS & granted & p.input_bank = grant_bank);
    p.occupancy := p.occupancy + 1;
  end;

  -- Retire in allocation order
  if response_ready & p.filled[0] then
    retire_head(p);
  end;

  -- Vault edge after the fourth phase
  if p.phase = BEAT_SLOTS - 1 then

    -- Read beat of the command beat sent three vault cycles ago
    returning := p.vault_pipe[READ_LATENCY];
    for k : Phase do
      if returning[k].valid then
        assert !p.filled[returning[k].slot] "read beat into a filled slot";
        p.filled[returning[k].slot] := true;
      end;
    end;
    for s := READ_LATENCY to 2 by -1 do
      p.vault_pipe[s] := p.vault_pipe[s - 1];
    end;

    -- Command beat at the vault port
    for b : Bank do
      beat_bank[b] := false;
    end;
    for k : Phase do
      if p.gearbox[k].valid then
        assert !beat_bank[p.gearbox[k].bank] "two commands to one bank in one beat";
        assert p.spacing[p.gearbox[k].bank] >= BUSY_BEATS
          "same-bank commands closer than the bank busy time";
        beat_bank[p.gearbox[k].bank] := true;
        if p.gearbox[k].write then
          assert !p.filled[p.gearbox[k].slot] "write completion into a filled slot";
          p.filled[p.gearbox[k].slot] := true;
        end;
      end;
    end;
    for b : Bank do
      if beat_bank[b] then
        p.spacing[b] := 1;
      elsif p.spacing[b] < BUSY_BEATS then
        p.spacing[b] := p.spacing[b] + 1;
      end;
    end;

    -- Reads wait in the vault, writes are complete
    for k : Phase do
      if p.gearbox[k].valid & !p.gearbox[k].write then
        p.vault_pipe[1][k].valid := true;
        p.vault_pipe[1][k].slot := p.gearbox[k].slot;
        undefine p.vault_pipe[1][k].bank;
        undefine p.vault_pipe[1][k].write;
      else
        clear_request(p.vault_pipe[1][k]);
      end;
    end;
    clear_beat(p.gearbox);
  end;

  -- Credit to the top
  next_count := queue_count(p);
  if CREDIT_HOLD then
    -- Return a credit only when both the queue and the return buffer can
    -- take one more request, because the top may send against every credit
    -- while rsp_ready is held low.
    credit := p.credits + next_count < QUEUE_DEPTH
              & p.credits + p.occupancy < RETURN_SLOTS;
  else
    credit := granted;
  end;

  -- Top's side of the request port
  p.input_valid := send;
  if send then
    p.input_bank := send_bank;
    p.input_write := send_write;
    p.credits := p.credits - 1;
  else
    undefine p.input_bank;
    undefine p.input_write;
  end;
  if credit then
    p.credits := p.credits + 1;
  end;

  p.timer := next_timer;
  p.phase := (p.phase + 1) % BEAT_SLOTS;
end;

-- The top stops sending and holds rsp_ready high. Every entry must then
-- return within a bound, which stands in for a liveness search that took
-- eight times as long as the safety search.
function drains(p : Partition) : boolean;
var copy : Partition;
begin
  copy := p;
  for n : 0..DRAIN_LIMIT do
    if empty(copy) then
      return true;
    end;
    step(copy, false, 0, false, true);
  end;
  return false;
end;

-- ----------------------------------------------------------------------------
-- Reset
-- ----------------------------------------------------------------------------

startstate "core reset"
begin
  state.input_valid := false;
  undefine state.input_bank;
  undefine state.input_write;
  for i : Entry do
    clear_request(state.queue[i]);
    state.ready[i] := false;
    for j : Entry do
      state.older[i][j] := false;
    end;
  end;
  for b : Bank do
    state.timer[b] := 0;
    state.spacing[b] := BUSY_BEATS;
  end;
  state.phase := 0;
  clear_beat(state.gearbox);
  for s : Stage do
    clear_beat(state.vault_pipe[s]);
  end;
  for s : Slot do
    state.filled[s] := false;
  end;
  state.occupancy := 0;
  state.credits := QUEUE_DEPTH;
end;

-- ----------------------------------------------------------------------------
-- Top's choice in each cycle
-- ----------------------------------------------------------------------------

ruleset send : boolean; send_bank : Bank; send_write : boolean; response_ready : boolean do
  rule "core cycle"
    (send -> state.credits > 0) & (!send -> (send_bank = 0 & !send_write))
  ==>
  begin
    step(state, send, send_bank, send_write, response_ready);
  end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "credits within the queue depth"
  state.credits + queue_count(state) + (state.input_valid ? 1 : 0) <= QUEUE_DEPTH;

invariant "ready vector matches the bank table"
  forall i : Entry do
    state.ready[i] -> (state.queue[i].valid & bank_ready(state, state.queue[i].bank))
  end;

invariant "every unfilled slot has exactly one owner"
  forall s : Slot do
    (s < state.occupancy & !state.filled[s]) -> owners(state, s) = 1
  end;

-- Checked at the start of a vault cycle only. The drain from any other state
-- passes through such a state, and every state on it is reachable.
invariant "partition drains when the top stops"
  (state.phase = 0 & !state.input_valid) -> drains(state);
