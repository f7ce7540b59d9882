-- ============================================================================
-- message_ordering.m : descriptor, vault and response message ordering
-- ============================================================================

const
  VAULTS         : 2;
  BANKS          : 2;
  QUEUE_DEPTH    : 2;
  RETURN_SLOTS   : 3;
  DESCRIPTORS    : 2;
  ELEMENTS       : 2;
  QUEUED_DESCRIPTORS : 2;
  INDEX_WORDS    : 3;
  INDEX_QUEUE    : VAULTS;
  ORDER_DEPTH    : 3;
  STAGING_WORDS  : 2;
  ADDRESSES      : 4;

  -- Each index lands in a different vault under the two interleaves
  FIRST_INDEX    : 1;
  SECOND_INDEX   : 2;

  -- Design choices, each one switched off in a failing run of make model
  CONFIG_WAITS_FOR_ADDRESS_GEN : true;
  HOLDING_READ                 : true;
  INDEX_CREDITS                : true;
  INDEX_QUEUE_STALL            : true;

type
  Vault      : 0..VAULTS - 1;
  Bank       : 0..BANKS - 1;
  Address    : 0..ADDRESSES - 1;
  Cell       : 0..ADDRESSES - 1;
  Mapping    : 0..1;
  Desc       : 0..DESCRIPTORS - 1;
  DescCount  : 0..DESCRIPTORS;
  Elem       : 0..ELEMENTS - 1;
  Count      : 1..ELEMENTS;
  ElemCount  : 0..ELEMENTS;
  Value      : 0..DESCRIPTORS * ELEMENTS;
  Slot       : 0..RETURN_SLOTS - 1;
  SlotCount  : 0..RETURN_SLOTS;
  OrderCount : 0..ORDER_DEPTH;
  WordCount  : 0..STAGING_WORDS;
  IndexCount : 0..INDEX_WORDS;
  IndexQueueCount : 0..INDEX_QUEUE;
  VaultMask  : 1..(1 << VAULTS) - 1;

  Kind  : enum { GATHER, SCATTER, INDEXED, CONFIG };
  Stage : enum { QUEUED, SENT, DONE };

  Descriptor : record
    kind    : Kind;
    count   : Count;
    address : array [Elem] of Address;
    mapping : Mapping;
    dropped : boolean;
    old     : boolean;
  end;

  -- Ghost state of one element, for the properties only
  Element : record
    generated : boolean;
    queued    : boolean;
    executed  : boolean;
    failed    : boolean;
    cell      : Cell;
    value     : Value;
  end;

  Item : record
    valid  : boolean;
    index  : boolean;
    desc   : Desc;
    elem   : Elem;
    bank   : Bank;
    cell   : Cell;
    write  : boolean;
    fault  : boolean;
    stage  : Stage;
    data   : Value;
  end;

  Returned : record
    desc  : Desc;
    elem  : Elem;
    data  : Value;
    fault : boolean;
  end;

  StagingWord : record
    size     : Count;
    elements : array [Elem] of Returned;
  end;

  IndexWord : record
    valid : boolean;
    desc  : Desc;
    word  : Elem;
    value : Address;
    fault : boolean;
  end;

  OrderEntry : record
    vault : Vault;
    desc  : Desc;
    elem  : Elem;
  end;

var
  -- Link and packet parser
  descriptor     : array [Desc] of Descriptor;
  element        : array [Desc] of array [Elem] of Element;
  received       : DescCount;
  parser_busy    : boolean;
  receive_mapping : Mapping;
  link_resets    : 0..1;
  vault_resets   : 0..1;

  -- Descriptor queue and engine
  descriptor_queue : array [0..QUEUED_DESCRIPTORS - 1] of Desc;
  queued_count   : 0..QUEUED_DESCRIPTORS;
  engine_word    : ElemCount;
  mapping        : Mapping;

  -- Address generation and steering
  generate_valid : boolean;
  generate_desc  : Desc;
  generate_elem  : ElemCount;
  skid           : array [Vault] of Item;
  order          : array [0..ORDER_DEPTH - 1] of OrderEntry;
  order_count    : OrderCount;

  -- Index path
  index_vector   : array [Elem] of Address;
  index_credits  : IndexCount;
  index_queue    : array [0..INDEX_QUEUE - 1] of IndexWord;
  index_queue_count : IndexQueueCount;
  index_buffer   : array [0..INDEX_WORDS - 1] of IndexWord;

  -- Partitions, in allocation order
  partition      : array [Vault] of array [Slot] of Item;
  occupancy      : array [Vault] of SlotCount;

  -- Vault memory, holding the number of the last writer
  memory         : array [Cell] of Value;

  -- Staging and egress
  holding        : array [Vault] of Returned;
  holding_valid  : array [Vault] of boolean;
  staging        : array [Vault] of array [0..STAGING_WORDS - 1] of StagingWord;
  staging_count  : array [Vault] of WordCount;
  staging_taken  : array [Vault] of ElemCount;
  line_valid     : boolean;
  line_desc      : Desc;
  line_error     : boolean;

  -- Responses the link must see, in order
  expected       : array [Desc] of Desc;
  expected_count : DescCount;

-- ----------------------------------------------------------------------------
-- Address map
-- ----------------------------------------------------------------------------

-- Mapping 0 is the 8-byte vault interleave and mapping 1 the 16-byte one.
-- Both place the four addresses on the four cells, in different orders.
function vault_of(m : Mapping; a : Address) : Vault;
begin
  if m = 0 then
    return a % 2;
  else
    return a / 2;
  end;
end;

function bank_of(m : Mapping; a : Address) : Bank;
begin
  if m = 0 then
    return a / 2;
  else
    return a % 2;
  end;
end;

function cell_of(m : Mapping; a : Address) : Cell;
begin
  return vault_of(m, a) * BANKS + bank_of(m, a);
end;

-- The index vector is two 8-byte words. At 8-byte interleave they lie in
-- both vaults, at 16-byte interleave both lie in vault 0.
function index_vault(m : Mapping; w : Elem) : Vault;
begin
  if m = 0 then
    return w;
  else
    return 0;
  end;
end;

function writer(d : Desc; e : Elem) : Value;
begin
  return d * ELEMENTS + e + 1;
end;

-- ----------------------------------------------------------------------------
-- Functions and procedures
-- ----------------------------------------------------------------------------

procedure clear_item(var x : Item);
begin
  x.valid := false;
  undefine x.index;
  undefine x.desc;
  undefine x.elem;
  undefine x.bank;
  undefine x.cell;
  undefine x.write;
  undefine x.fault;
  undefine x.stage;
  undefine x.data;
end;

procedure clear_index_word(var x : IndexWord);
begin
  x.valid := false;
  undefine x.desc;
  undefine x.word;
  undefine x.value;
  undefine x.fault;
end;

function queued_in(v : Vault) : SlotCount;
var n : SlotCount;
begin
  n := 0;
  for s : Slot do
    if s < occupancy[v] & partition[v][s].stage = QUEUED then
      n := n + 1;
    end;
  end;
  return n;
end;

procedure pop_partition(v : Vault);
begin
  for s : Slot do
    if s < RETURN_SLOTS - 1 then
      partition[v][s] := partition[v][s + 1];
    else
      clear_item(partition[v][s]);
    end;
  end;
  occupancy[v] := occupancy[v] - 1;
end;

procedure pop_descriptor();
begin
  for i : 0..QUEUED_DESCRIPTORS - 1 do
    if i + 1 < queued_count then
      descriptor_queue[i] := descriptor_queue[i + 1];
    else
      undefine descriptor_queue[i];
    end;
  end;
  queued_count := queued_count - 1;
end;

procedure push_descriptor(d : Desc);
begin
  descriptor_queue[queued_count] := d;
  queued_count := queued_count + 1;
  if descriptor[d].kind != CONFIG then
    expected[expected_count] := d;
    expected_count := expected_count + 1;
  end;
end;

procedure pop_expected();
begin
  for i : Desc do
    if i + 1 < expected_count then
      expected[i] := expected[i + 1];
    else
      undefine expected[i];
    end;
  end;
  expected_count := expected_count - 1;
end;

function free_index_slot() : boolean;
begin
  return exists i : 0..INDEX_WORDS - 1 do !index_buffer[i].valid end;
end;

-- An access at the vault must come after every older access to its cell and
-- before every younger write to it.
procedure check_order(d : Desc; e : Elem);
var c : Cell;
begin
  c := element[d][e].cell;
  assert !element[d][e].failed "failed element reached the vault";
  for d2 : Desc do
    for e2 : Elem do
      if (d2 != d | e2 != e) & element[d2][e2].generated & element[d2][e2].cell = c then
        if d2 < d | (d2 = d & e2 < e) then
          assert element[d2][e2].executed | element[d2][e2].failed
            "access overtook an older access to its address";
        elsif descriptor[d2].kind = SCATTER then
          assert !element[d2][e2].executed
            "younger write reached the vault first";
        end;
      end;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Reset
-- ----------------------------------------------------------------------------

startstate "core reset"
begin
  for d : Desc do
    undefine descriptor[d];
    for e : Elem do
      element[d][e].generated := false;
      element[d][e].queued := false;
      element[d][e].executed := false;
      element[d][e].failed := false;
      undefine element[d][e].cell;
      undefine element[d][e].value;
    end;
  end;
  received := 0;
  parser_busy := false;
  receive_mapping := 0;
  link_resets := 1;
  vault_resets := 1;

  undefine descriptor_queue;
  queued_count := 0;
  engine_word := 0;
  mapping := 0;

  generate_valid := false;
  undefine generate_desc;
  undefine generate_elem;
  for v : Vault do
    clear_item(skid[v]);
  end;
  undefine order;
  order_count := 0;

  index_vector[0] := FIRST_INDEX;
  index_vector[1] := SECOND_INDEX;
  index_credits := INDEX_WORDS;
  for i : 0..INDEX_QUEUE - 1 do
    clear_index_word(index_queue[i]);
  end;
  index_queue_count := 0;
  for i : 0..INDEX_WORDS - 1 do
    clear_index_word(index_buffer[i]);
  end;

  for v : Vault do
    for s : Slot do
      clear_item(partition[v][s]);
    end;
    occupancy[v] := 0;
    undefine holding[v];
    holding_valid[v] := false;
    undefine staging[v];
    staging_count[v] := 0;
    staging_taken[v] := 0;
  end;
  for c : Cell do
    memory[c] := 0;
  end;

  line_valid := false;
  undefine line_desc;
  undefine line_error;
  undefine expected;
  expected_count := 0;
end;

-- ----------------------------------------------------------------------------
-- Link requests
-- ----------------------------------------------------------------------------

-- Idle address fields are held at 0 so that each packet has one encoding.
ruleset kind : Kind; count : Count; first : Address; second : Address do
rule "header beat"
  received < DESCRIPTORS & !parser_busy & queued_count < QUEUED_DESCRIPTORS
  & (count = 1 -> second = 0)
  & ((kind = INDEXED | kind = CONFIG) -> (first = 0 & second = 0))
  & (kind = CONFIG -> count = 1)
==>
begin
  descriptor[received].kind := kind;
  descriptor[received].count := count;
  descriptor[received].address[0] := first;
  descriptor[received].address[1] := second;
  if kind = INDEXED | kind = CONFIG then
    undefine descriptor[received].address;
  elsif count = 1 then
    undefine descriptor[received].address[1];
  end;
  descriptor[received].mapping := receive_mapping;
  descriptor[received].dropped := false;
  descriptor[received].old := false;
  if kind = CONFIG then
    receive_mapping := 1 - receive_mapping;
  end;
  if kind = SCATTER then
    parser_busy := true;
  else
    push_descriptor(received);
    received := received + 1;
  end;
end;
end;

rule "scatter data line"
  parser_busy & queued_count < QUEUED_DESCRIPTORS
==>
begin
  parser_busy := false;
  push_descriptor(received);
  received := received + 1;
end;

rule "link reset"
  link_resets > 0
==>
begin
  link_resets := 0;
  if parser_busy then
    descriptor[received].dropped := true;
    parser_busy := false;
    received := received + 1;
  end;
  for d : Desc do
    if d < received then
      descriptor[d].old := true;
    end;
  end;
  line_valid := false;
  undefine line_desc;
  undefine line_error;
  undefine expected;
  expected_count := 0;
end;

-- ----------------------------------------------------------------------------
-- Descriptor engine
-- ----------------------------------------------------------------------------

rule "apply configuration"
  queued_count > 0 & descriptor[descriptor_queue[0]].kind = CONFIG
  & (forall v : Vault do !skid[v].valid & queued_in(v) = 0 end)
  & (CONFIG_WAITS_FOR_ADDRESS_GEN -> !generate_valid)
==>
var d : Desc;
begin
  d := descriptor_queue[0];
  for d2 : Desc do
    for e : Elem do
      if d2 < d & !descriptor[d2].dropped & descriptor[d2].kind != CONFIG
         & e < descriptor[d2].count then
        assert element[d2][e].queued
          "configuration applied with an earlier element before its queue";
      end;
    end;
  end;
  mapping := 1 - mapping;
  pop_descriptor();
end;

rule "index fetch"
  queued_count > 0 & descriptor[descriptor_queue[0]].kind = INDEXED
  & engine_word < descriptor[descriptor_queue[0]].count
  & !skid[index_vault(mapping, engine_word)].valid
  & (INDEX_CREDITS -> index_credits > 0)
==>
var v : Vault;
begin
  v := index_vault(mapping, engine_word);
  skid[v].valid := true;
  skid[v].index := true;
  skid[v].desc := descriptor_queue[0];
  skid[v].elem := engine_word;
  skid[v].bank := engine_word;
  skid[v].write := false;
  skid[v].fault := false;
  if INDEX_CREDITS then
    index_credits := index_credits - 1;
  end;
  engine_word := engine_word + 1;
end;

rule "descriptor to address generation"
  queued_count > 0 & descriptor[descriptor_queue[0]].kind != CONFIG & !generate_valid
  & (descriptor[descriptor_queue[0]].kind = INDEXED
     -> engine_word = descriptor[descriptor_queue[0]].count)
==>
begin
  generate_valid := true;
  generate_desc := descriptor_queue[0];
  generate_elem := 0;
  engine_word := 0;
  pop_descriptor();
end;

-- ----------------------------------------------------------------------------
-- Address generation and steer_xbar
-- ----------------------------------------------------------------------------

function index_ready() : boolean;
begin
  return exists i : 0..INDEX_WORDS - 1 do
    index_buffer[i].valid & index_buffer[i].desc = generate_desc
    & index_buffer[i].word = generate_elem
  end;
end;

-- A failed index word reads as zero, so its element is steered to the vault
-- of the array base and carries req_error.
function next_address() : Address;
var a : Address;
begin
  if descriptor[generate_desc].kind = INDEXED then
    for i : 0..INDEX_WORDS - 1 do
      if index_buffer[i].valid & index_buffer[i].desc = generate_desc
         & index_buffer[i].word = generate_elem then
        if index_buffer[i].fault then
          a := 0;
        else
          a := index_buffer[i].value;
        end;
      end;
    end;
  else
    a := descriptor[generate_desc].address[generate_elem];
  end;
  return a;
end;

rule "element address"
  generate_valid & order_count < ORDER_DEPTH
  & (descriptor[generate_desc].kind = INDEXED -> index_ready())
  & !skid[vault_of(mapping, next_address())].valid
==>
var
  d       : Desc;
  e       : Elem;
  a       : Address;
  v       : Vault;
  failed  : boolean;
begin
  d := generate_desc;
  e := generate_elem;
  a := next_address();
  failed := false;
  if descriptor[d].kind = INDEXED then
    for i : 0..INDEX_WORDS - 1 do
      if index_buffer[i].valid & index_buffer[i].desc = d & index_buffer[i].word = e then
        failed := index_buffer[i].fault;
        clear_index_word(index_buffer[i]);
      end;
    end;
    if INDEX_CREDITS then
      index_credits := index_credits + 1;
    end;
  end;

  assert mapping = descriptor[d].mapping
    "element steered with a configuration received after it";

  v := vault_of(mapping, a);

  skid[v].valid := true;
  skid[v].index := false;
  skid[v].desc := d;
  skid[v].elem := e;
  skid[v].bank := bank_of(mapping, a);
  skid[v].cell := cell_of(mapping, a);
  skid[v].write := descriptor[d].kind = SCATTER;
  skid[v].fault := failed;
  element[d][e].generated := true;
  element[d][e].cell := cell_of(mapping, a);
  element[d][e].failed := failed;

  order[order_count].vault := v;
  order[order_count].desc := d;
  order[order_count].elem := e;
  order_count := order_count + 1;

  if e + 1 = descriptor[d].count then
    generate_valid := false;
    undefine generate_desc;
    undefine generate_elem;
  else
    generate_elem := e + 1;
  end;
end;

-- ----------------------------------------------------------------------------
-- Partitions
-- ----------------------------------------------------------------------------

ruleset v : Vault do

  rule "queue allocation"
    skid[v].valid & queued_in(v) < QUEUE_DEPTH & occupancy[v] < RETURN_SLOTS
  ==>
  begin
    partition[v][occupancy[v]] := skid[v];
    partition[v][occupancy[v]].stage := QUEUED;
    occupancy[v] := occupancy[v] + 1;
    if !skid[v].index then
      element[skid[v].desc][skid[v].elem].queued := true;
    end;
    clear_item(skid[v]);
  end;

  -- Bank timing is left to the pipeline model. Here any entry may issue
  -- whose bank has no older entry still queued, and its command beat is sent
  -- at once.
  ruleset s : Slot do
    rule "issue"
      s < occupancy[v] & partition[v][s].stage = QUEUED
      & (forall t : Slot do
           t < s -> !(partition[v][t].stage = QUEUED
                      & partition[v][t].bank = partition[v][s].bank)
         end)
    ==>
    begin
      alias x : partition[v][s] do
        if x.fault then
          x.stage := DONE;
          x.data := 0;
        elsif x.index then
          x.data := index_vector[x.elem];
          x.stage := SENT;
        else
          check_order(x.desc, x.elem);
          element[x.desc][x.elem].executed := true;
          if x.write then
            memory[x.cell] := writer(x.desc, x.elem);
            x.data := 0;
            x.stage := DONE;
          else
            x.data := memory[x.cell];
            element[x.desc][x.elem].value := memory[x.cell];
            x.stage := SENT;
          end;
        end;
      end;
    end;

    -- The model lets read beats return in any order. Data lands in the slot
    -- of its entry, so command order adds nothing here.
    rule "read beat"
      s < occupancy[v] & partition[v][s].stage = SENT
    ==>
    begin
      partition[v][s].stage := DONE;
    end;
  end;

  rule "vault reset"
    vault_resets > 0
  ==>
  begin
    vault_resets := 0;
    for s : Slot do
      if s < occupancy[v]
         & partition[v][s].stage = SENT then
        partition[v][s].stage := DONE;
        partition[v][s].fault := true;
        partition[v][s].data := 0;
        if !partition[v][s].index then
          element[partition[v][s].desc][partition[v][s].elem].failed := true;
        end;
      end;
    end;
  end;

  -- Gather FIFO of the vault, with its holding register
  rule "element return"
    occupancy[v] > 0 & partition[v][0].stage = DONE & !partition[v][0].index
    & (staging_count[v] < STAGING_WORDS
       | (!holding_valid[v]
          & partition[v][0].elem + 1 < descriptor[partition[v][0].desc].count))
  ==>
  var r : Returned;
  begin
    r.desc := partition[v][0].desc;
    r.elem := partition[v][0].elem;
    r.data := partition[v][0].data;
    r.fault := partition[v][0].fault;
    if holding_valid[v] then
      staging[v][staging_count[v]].size := 2;
      staging[v][staging_count[v]].elements[0] := holding[v];
      staging[v][staging_count[v]].elements[1] := r;
      staging_count[v] := staging_count[v] + 1;
      holding_valid[v] := false;
      undefine holding[v];
    elsif r.elem + 1 = descriptor[r.desc].count then
      staging[v][staging_count[v]].size := 1;
      staging[v][staging_count[v]].elements[0] := r;
      undefine staging[v][staging_count[v]].elements[1];
      staging_count[v] := staging_count[v] + 1;
    else
      holding[v] := r;
      holding_valid[v] := true;
    end;
    pop_partition(v);
  end;

end;

-- ----------------------------------------------------------------------------
-- Index return path
-- ----------------------------------------------------------------------------

-- Index words from several partitions can arrive in one cycle.
ruleset mask : VaultMask do
rule "index return"
  (forall v : Vault do
     ((mask >> v) & 1) = 1
     -> (occupancy[v] > 0 & partition[v][0].stage = DONE & partition[v][0].index)
   end)
  & (INDEX_QUEUE_STALL -> index_queue_count = 0)
==>
begin
  for v : Vault do
    if ((mask >> v) & 1) = 1 then
      assert index_queue_count < INDEX_QUEUE "index write queue overflow";
      index_queue[index_queue_count].valid := true;
      index_queue[index_queue_count].desc := partition[v][0].desc;
      index_queue[index_queue_count].word := partition[v][0].elem;
      index_queue[index_queue_count].value := partition[v][0].data;
      index_queue[index_queue_count].fault := partition[v][0].fault;
      index_queue_count := index_queue_count + 1;
      pop_partition(v);
    end;
  end;
end;
end;

rule "index buffer write"
  index_queue_count > 0 & free_index_slot()
==>
var placed : boolean;
begin
  placed := false;
  for i : 0..INDEX_WORDS - 1 do
    if !placed & !index_buffer[i].valid then
      index_buffer[i] := index_queue[0];
      placed := true;
    end;
  end;
  for i : 0..INDEX_QUEUE - 1 do
    if i < INDEX_QUEUE - 1 then
      index_queue[i] := index_queue[i + 1];
    else
      clear_index_word(index_queue[i]);
    end;
  end;
  index_queue_count := index_queue_count - 1;
end;

-- ----------------------------------------------------------------------------
-- Link egress
-- ----------------------------------------------------------------------------

rule "egress element"
  order_count > 0
  & (staging_count[order[0].vault] > 0 | (HOLDING_READ & holding_valid[order[0].vault]))
==>
var
  v : Vault;
  r : Returned;
  d : Desc;
begin
  v := order[0].vault;

  -- Straight through from the holding register when no word is queued
  if staging_count[v] > 0 then
    r := staging[v][0].elements[staging_taken[v]];
    if staging_taken[v] + 1 = staging[v][0].size then
      for w : 0..STAGING_WORDS - 1 do
        if w < STAGING_WORDS - 1 then
          staging[v][w] := staging[v][w + 1];
        else
          undefine staging[v][w];
        end;
      end;
      staging_count[v] := staging_count[v] - 1;
      staging_taken[v] := 0;
    else
      staging_taken[v] := staging_taken[v] + 1;
    end;
  else
    r := holding[v];
    holding_valid[v] := false;
    undefine holding[v];
  end;

  assert r.desc = order[0].desc & r.elem = order[0].elem
    "response element out of element order";
  d := r.desc;
  assert r.fault = element[d][r.elem].failed "element error flag wrong";
  assert descriptor[d].kind = SCATTER | r.fault | r.data = element[d][r.elem].value
    "gather element data wrong";
  assert !r.fault | r.data = 0 "failed element not read as zero";

  for i : 0..ORDER_DEPTH - 1 do
    if i < ORDER_DEPTH - 1 then
      order[i] := order[i + 1];
    else
      undefine order[i];
    end;
  end;
  order_count := order_count - 1;

  -- Response line
  if !descriptor[d].old then
    if !line_valid then
      line_valid := true;
      line_desc := d;
      line_error := false;
    end;
    assert line_desc = d "line holds elements of two descriptors";
    line_error := line_error | r.fault;
    if r.elem + 1 = descriptor[d].count then
      assert expected_count > 0 & expected[0] = d "response line out of descriptor order";
      assert line_error = (exists e : Elem do
                             e < descriptor[d].count & element[d][e].failed end)
        "line error flag wrong";
      pop_expected();
      line_valid := false;
      undefine line_desc;
      undefine line_error;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

function index_words_held() : 0..INDEX_WORDS + VAULTS * (RETURN_SLOTS + 1) + INDEX_QUEUE;
var n : 0..INDEX_WORDS + VAULTS * (RETURN_SLOTS + 1) + INDEX_QUEUE;
begin
  n := index_queue_count;
  for i : 0..INDEX_WORDS - 1 do
    if index_buffer[i].valid then
      n := n + 1;
    end;
  end;
  for v : Vault do
    if skid[v].valid & skid[v].index then
      n := n + 1;
    end;
    for s : Slot do
      if s < occupancy[v] & partition[v][s].index then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

invariant "every index fetch holds an index credit"
  INDEX_CREDITS -> index_credits + index_words_held() = INDEX_WORDS;

function quiet() : boolean;
begin
  return queued_count = 0 & !parser_busy & !generate_valid & order_count = 0
         & index_queue_count = 0 & expected_count = 0
         & (forall v : Vault do
              !skid[v].valid & occupancy[v] = 0 & !holding_valid[v] & staging_count[v] = 0
            end);
end;

-- Every rule moves an element forward or uses up a budget, so the state
-- graph has no cycle and a stuck state that is not quiet is a deadlock.
rule "link idle"
  quiet()
==>
begin
end;
