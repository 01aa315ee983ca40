-- ============================================================================
-- gre_messages.m   Tag, generation, timeout and reset messages of one plane
-- ============================================================================

const
  TAG_COUNT           : 2;
  GEN_COUNT           : 2;
  -- LIFETIME takes two values. The reset value is 3 and not 2, so that a
  -- read ended by a port reset can still be answered after a quiet period
  -- of the lower value, once two more allocations of its tag have brought
  -- its one-bit generation round. With 2 that answer is always ahead of the
  -- new reads' answers in the response FIFO, and is dropped.
  LIFETIME_LOW        : 1;
  LIFETIME_RESET      : 3;
  ROW_COUNT           : 3;
  SLOT_COUNT          : 2;
  EPOCH_COUNT         : 2;
  REQ_DEPTH           : 2;
  RSP_DEPTH           : 2;
  NET_SIZE            : 3;
  CORE_RESETS         : 1;
  PORT_RESETS         : 1;

  -- Protocol rules. Each is as specified, and a change brings back the
  -- failure that it prevents. The quiet period ends one unit after its
  -- latest deadline because a response that reached mac_rx just inside its
  -- lifetime can still be in the response FIFO at that deadline.
  QUIET_MARGIN        : 1;
  QUIET_ENFORCED      : 1;
  CORE_RESET_QUIET    : LIFETIME_RESET + QUIET_MARGIN;
  QUIET_KEEPS_EARLIER : 1;
  QUIET_KEEPS_ENDED   : 1;
  DUPLICATES          : 0;
  TIMER_STOPS_AT_MATCH: 1;
  LIFETIME_FROM_ALLOC : 1;
  PARSER_RESYNC       : 1;

type
  TagId    : 0..TAG_COUNT-1;
  Gen      : 0..GEN_COUNT-1;
  Units    : 0..LIFETIME_RESET;
  Quiet    : 0..LIFETIME_RESET + QUIET_MARGIN;
  RowId    : 0..ROW_COUNT-1;
  RowCount : 0..ROW_COUNT;
  SlotId   : 0..SLOT_COUNT-1;
  Epoch    : 0..EPOCH_COUNT-1;
  NetIndex : scalarset(NET_SIZE);

  ReadId : record
    epoch : Epoch;
    row   : RowId;
  end;

  Request : record
    tag    : TagId;
    gen    : Gen;
    source : ReadId;
    left   : Units;
  end;

  NetKind : enum { NET_REQUEST, NET_RESPONSE };

  NetEntry : record
    kind   : NetKind;
    tag    : TagId;
    gen    : Gen;
    source : ReadId;
    left   : Units;
  end;

  RxWord : enum { RX_HEADER, RX_DATA, RX_LAST };

  RxFrame : record
    active : boolean;
    next   : RxWord;
    tag    : TagId;
    gen    : Gen;
    source : ReadId;
  end;

  ParseState : enum { PARSE_START, PARSE_FRAME, PARSE_DROP };

  RspKind : enum { RSP_HEADER, RSP_DATA, RSP_END };

  RspWord : record
    kind   : RspKind;
    tag    : TagId;
    gen    : Gen;
    source : ReadId;
    failed : boolean;
  end;

  AsmState : enum { ASM_IDLE, ASM_MATCHED, ASM_DATA, ASM_DROP };

  TagState : enum { TAG_FREE, TAG_WAIT, TAG_MATCHED };

  Tag : record
    state  : TagState;
    gen    : Gen;
    slot   : SlotId;
    source : ReadId;
    left   : Units;
  end;

  SlotState : enum { SLOT_FREE, SLOT_PENDING, SLOT_VALID };

  Slot : record
    state   : SlotState;
    owner   : ReadId;
    written : boolean;
    data    : ReadId;
    failed  : boolean;
  end;

var
  -- core domain
  tags          : array [TagId] of Tag;
  slots         : array [SlotId] of Slot;
  next_row      : RowCount;
  retired       : RowCount;
  head          : SlotId;
  epoch         : Epoch;
  asm_state     : AsmState;
  asm_tag       : TagId;
  lifetime      : Units;
  quiet         : Quiet;

  -- crossing FIFOs
  req_fifo      : array [0..REQ_DEPTH-1] of Request;
  req_count     : 0..REQ_DEPTH;
  rsp_fifo      : array [0..RSP_DEPTH-1] of RspWord;
  rsp_count     : 0..RSP_DEPTH;

  -- reset handshake
  hs_active     : boolean;
  core_seen     : boolean;
  port_seen     : boolean;
  port_cause    : boolean;
  core_resets   : 0..CORE_RESETS;
  port_resets   : 0..PORT_RESETS;

  -- port domain and network
  mac_held      : boolean;
  held          : Request;
  parse         : ParseState;
  rx            : RxFrame;
  rx_spanned    : boolean;
  net           : array [NetIndex] of NetEntry;

-- ============================================================================
-- Helpers
-- ============================================================================

function same_read(a: ReadId; b: ReadId): boolean;
begin
  return a.epoch = b.epoch & a.row = b.row;
end;

function rx_busy(): boolean;
begin
  return rx.active | rsp_count > 0;
end;

function net_full(): boolean;
begin
  return forall i: NetIndex do !isundefined(net[i].kind) endforall;
end;

procedure net_put(kind: NetKind; request: Request);
var placed: boolean;
begin
  placed := false;
  for i: NetIndex do
    if !placed & isundefined(net[i].kind) then
      net[i].kind := kind;
      net[i].tag := request.tag;
      net[i].gen := request.gen;
      net[i].source := request.source;
      net[i].left := request.left;
      placed := true;
    endif;
  endfor;
  assert placed "network entry available";
end;

procedure rsp_header(tag: TagId; gen: Gen);
begin
  assert rsp_count < RSP_DEPTH "response FIFO overflow";
  undefine rsp_fifo[rsp_count];
  rsp_fifo[rsp_count].kind := RSP_HEADER;
  rsp_fifo[rsp_count].tag := tag;
  rsp_fifo[rsp_count].gen := gen;
  rsp_count := rsp_count + 1;
end;

procedure rsp_data(source: ReadId);
begin
  assert rsp_count < RSP_DEPTH "response FIFO overflow";
  undefine rsp_fifo[rsp_count];
  rsp_fifo[rsp_count].kind := RSP_DATA;
  rsp_fifo[rsp_count].source := source;
  rsp_count := rsp_count + 1;
end;

procedure rsp_end(failed: boolean);
begin
  assert rsp_count < RSP_DEPTH "response FIFO overflow";
  undefine rsp_fifo[rsp_count];
  rsp_fifo[rsp_count].kind := RSP_END;
  rsp_fifo[rsp_count].failed := failed;
  rsp_count := rsp_count + 1;
end;

procedure rsp_pop();
begin
  for i := 0 to RSP_DEPTH-2 do
    rsp_fifo[i] := rsp_fifo[i+1];
  endfor;
  undefine rsp_fifo[RSP_DEPTH-1];
  rsp_count := rsp_count - 1;
end;

procedure req_pop();
begin
  for i := 0 to REQ_DEPTH-2 do
    req_fifo[i] := req_fifo[i+1];
  endfor;
  undefine req_fifo[REQ_DEPTH-1];
  req_count := req_count - 1;
end;

procedure clear_fifos();
begin
  for i := 0 to REQ_DEPTH-1 do
    undefine req_fifo[i];
  endfor;
  req_count := 0;
  for i := 0 to RSP_DEPTH-1 do
    undefine rsp_fifo[i];
  endfor;
  rsp_count := 0;
end;

-- Latest deadline of the quiet period
procedure hold_quiet(units: Units);
begin
  if quiet < units + QUIET_MARGIN then
    quiet := units + QUIET_MARGIN;
  endif;
end;

-- ============================================================================
-- Commit and tag release
-- ============================================================================

procedure commit(slot: SlotId; failed: boolean);
begin
  assert slots[slot].state = SLOT_PENDING "slot committed twice in one allocation";
  if !failed then
    assert slots[slot].written "good commit without data";
    assert same_read(slots[slot].data, slots[slot].owner) "committed data from another read";
  endif;
  slots[slot].state := SLOT_VALID;
  slots[slot].failed := failed;
end;

procedure free_tag(t: TagId);
begin
  tags[t].state := TAG_FREE;
  undefine tags[t].slot;
  undefine tags[t].source;
  undefine tags[t].left;
end;

procedure reset_core();
begin
  for t: TagId do
    undefine tags[t];
    tags[t].state := TAG_FREE;
    tags[t].gen := 0;
  endfor;
  for s: SlotId do
    undefine slots[s];
    slots[s].state := SLOT_FREE;
  endfor;
  next_row := 0;
  retired := 0;
  head := 0;
  asm_state := ASM_IDLE;
  undefine asm_tag;
end;

-- ============================================================================
-- Core response path (assembler)
-- ============================================================================

procedure assemble(word: RspWord);
begin
  switch asm_state
  case ASM_IDLE:
    if word.kind = RSP_HEADER then
      if tags[word.tag].state = TAG_WAIT & tags[word.tag].gen = word.gen then
        tags[word.tag].state := TAG_MATCHED;
        asm_state := ASM_MATCHED;
        asm_tag := word.tag;
      elsif tags[word.tag].state = TAG_MATCHED & tags[word.tag].gen = word.gen then
        error "second header for a matched tag";
      else
        asm_state := ASM_DROP;
      endif;
    else
      error "payload or frame end without a header";
    endif;

  case ASM_MATCHED:
    assert tags[asm_tag].state = TAG_MATCHED "frame goes on for a released tag";
    if word.kind = RSP_DATA then
      alias slot: slots[tags[asm_tag].slot] do
        assert slot.state = SLOT_PENDING "data written into a committed slot";
        assert same_read(slot.owner, tags[asm_tag].source) "tag and slot disagree";
        slot.written := true;
        slot.data := word.source;
      end;
      asm_state := ASM_DATA;
    elsif word.kind = RSP_END then
      -- frame ended before its payload (gap or short frame)
      commit(tags[asm_tag].slot, true);
      free_tag(asm_tag);
      asm_state := ASM_IDLE;
      undefine asm_tag;
    else
      error "header inside a matched frame";
    endif;

  case ASM_DATA:
    assert tags[asm_tag].state = TAG_MATCHED "frame goes on for a released tag";
    if word.kind = RSP_END then
      commit(tags[asm_tag].slot, word.failed);
      free_tag(asm_tag);
      asm_state := ASM_IDLE;
      undefine asm_tag;
    else
      error "unexpected word after the payload";
    endif;

  case ASM_DROP:
    if word.kind = RSP_END then
      asm_state := ASM_IDLE;
    elsif word.kind = RSP_HEADER then
      error "header inside a dropped frame";
    endif;
  endswitch;
end;

-- ============================================================================
-- Port receive path (parser)
-- ============================================================================

function needs_push(word: RxWord): boolean;
begin
  if port_seen then
    return false;
  endif;
  switch parse
  case PARSE_START:
    return word = RX_HEADER;
  case PARSE_FRAME:
    return true;
  else
    return false;
  endswitch;
end;

procedure receive(word: RxWord; failed: boolean);
begin
  if port_seen then
    -- FIFO held by the handshake: drop, but keep track of frame ends
    if PARSER_RESYNC = 1 then
      if word = RX_LAST then
        parse := PARSE_START;
      else
        parse := PARSE_DROP;
      endif;
    endif;
  else
    switch parse
    case PARSE_START:
      if word = RX_HEADER then
        rsp_header(rx.tag, rx.gen);
        parse := PARSE_FRAME;
      elsif word = RX_DATA then
        -- a payload word fails the header check
        parse := PARSE_DROP;
      endif;
    case PARSE_FRAME:
      if word = RX_DATA then
        rsp_data(rx.source);
      elsif word = RX_LAST then
        rsp_end(failed);
        parse := PARSE_START;
      else
        error "header word inside a frame";
      endif;
    case PARSE_DROP:
      if word = RX_LAST then
        parse := PARSE_START;
      endif;
    endswitch;
  endif;
end;

procedure receive_gap();
begin
  if parse = PARSE_FRAME then
    if !port_seen then
      rsp_end(true);
    endif;
    parse := PARSE_DROP;
  endif;
end;

-- ============================================================================
-- Start state
-- ============================================================================

startstate "power on"
begin
  reset_core();
  epoch := 0;
  lifetime := LIFETIME_RESET;
  quiet := 0;
  clear_fifos();
  hs_active := false;
  core_seen := false;
  port_seen := false;
  port_cause := false;
  core_resets := CORE_RESETS;
  port_resets := PORT_RESETS;
  mac_held := false;
  undefine held;
  parse := PARSE_START;
  undefine rx;
  rx.active := false;
  rx_spanned := false;
  for i: NetIndex do
    undefine net[i];
  endfor;
end;

-- ============================================================================
-- Core rules
-- ============================================================================

ruleset t: TagId do
  rule "dispatch row"
    !core_seen & (quiet = 0 | QUIET_ENFORCED = 0) & next_row < ROW_COUNT
    & slots[next_row % SLOT_COUNT].state = SLOT_FREE
    & tags[t].state = TAG_FREE & req_count < REQ_DEPTH
  ==>
  var slot: SlotId;
  begin
    slot := next_row % SLOT_COUNT;
    slots[slot].state := SLOT_PENDING;
    slots[slot].owner.epoch := epoch;
    slots[slot].owner.row := next_row;
    slots[slot].written := false;

    tags[t].state := TAG_WAIT;
    tags[t].gen := (tags[t].gen + 1) % GEN_COUNT;
    tags[t].slot := slot;
    tags[t].source := slots[slot].owner;
    tags[t].left := lifetime;

    undefine req_fifo[req_count];
    req_fifo[req_count].tag := t;
    req_fifo[req_count].gen := tags[t].gen;
    req_fifo[req_count].source := slots[slot].owner;
    req_fifo[req_count].left := lifetime;
    req_count := req_count + 1;

    next_row := next_row + 1;
  end;

  rule "tag timeout"
    (tags[t].state = TAG_WAIT
     | (TIMER_STOPS_AT_MATCH = 0 & tags[t].state = TAG_MATCHED))
    & tags[t].left = 0
    -- a header match in the same cycle wins
    & !(!core_seen & asm_state = ASM_IDLE & rsp_count > 0
        & rsp_fifo[0].kind = RSP_HEADER & rsp_fifo[0].tag = t
        & rsp_fifo[0].gen = tags[t].gen)
  ==>
  begin
    commit(tags[t].slot, true);
    free_tag(t);
  end;
end;

rule "assemble response word"
  !core_seen & rsp_count > 0
==>
begin
  assemble(rsp_fifo[0]);
  rsp_pop();
end;

rule "retire head row"
  slots[head].state = SLOT_VALID
==>
begin
  assert slots[head].owner.epoch = epoch & slots[head].owner.row = retired
    "retirement out of index order";
  undefine slots[head];
  slots[head].state := SLOT_FREE;
  head := (head + 1) % SLOT_COUNT;
  retired := retired + 1;
end;

-- ============================================================================
-- Resets and the crossing handshake
-- ============================================================================

rule "core reset"
  core_resets > 0
==>
begin
  core_resets := core_resets - 1;
  reset_core();
  epoch := epoch + 1;
  lifetime := LIFETIME_RESET;
  quiet := CORE_RESET_QUIET;
  hs_active := true;
  core_seen := true;
end;

ruleset sent: boolean do
  rule "port reset"
    port_resets > 0
  ==>
  begin
    port_resets := port_resets - 1;

    -- the MAC may or may not have taken the frame before its own reset
    if mac_held then
      if sent & !net_full() then
        if LIFETIME_FROM_ALLOC = 0 then
          held.left := lifetime;
        endif;
        if held.left > 0 then
          net_put(NET_REQUEST, held);
        endif;
      endif;
      mac_held := false;
      undefine held;
    endif;

    parse := PARSE_START;
    hs_active := true;
    port_seen := true;
    port_cause := true;
  end;
end;

rule "port side sees reset"
  hs_active & !port_seen
==>
begin
  port_seen := true;
  if PARSER_RESYNC = 1 & parse = PARSE_FRAME then
    parse := PARSE_DROP;
  endif;
end;

rule "core side sees reset"
  hs_active & !core_seen
==>
begin
  core_seen := true;
  if port_cause then
    if QUIET_KEEPS_EARLIER = 1 then
      hold_quiet(lifetime);
    else
      quiet := lifetime + QUIET_MARGIN;
    endif;

    for t: TagId do
      if tags[t].state != TAG_FREE then
        if QUIET_KEEPS_ENDED = 1 then
          hold_quiet(tags[t].left);
        endif;
        commit(tags[t].slot, true);
        free_tag(t);
      endif;
    endfor;
  endif;
  asm_state := ASM_IDLE;
  undefine asm_tag;
end;

rule "handshake completes"
  hs_active & core_seen & port_seen & !mac_held
==>
begin
  clear_fifos();
  hs_active := false;
  core_seen := false;
  port_seen := false;
  port_cause := false;
end;

-- ============================================================================
-- Port transmit and the network
-- ============================================================================

rule "request to mac_tx"
  !port_seen & !mac_held & req_count > 0
==>
begin
  mac_held := true;
  held := req_fifo[0];
  req_pop();
end;

rule "MAC takes request"
  mac_held & !net_full()
==>
begin
  if LIFETIME_FROM_ALLOC = 0 then
    held.left := lifetime;
  endif;

  -- the network answers only within the lifetime
  if held.left > 0 then
    net_put(NET_REQUEST, held);
  endif;
  mac_held := false;
  undefine held;
end;

ruleset i: NetIndex do
  rule "remote answers"
    !isundefined(net[i].kind) & net[i].kind = NET_REQUEST
  ==>
  begin
    net[i].kind := NET_RESPONSE;
  end;

  rule "remote answers twice"
    DUPLICATES = 1 & !isundefined(net[i].kind) & net[i].kind = NET_REQUEST
    & !net_full()
  ==>
  var copy: Request;
  begin
    copy.tag := net[i].tag;
    copy.gen := net[i].gen;
    copy.source := net[i].source;
    copy.left := net[i].left;
    net_put(NET_RESPONSE, copy);
  end;

  rule "network drops"
    !isundefined(net[i].kind)
  ==>
  begin
    undefine net[i];
  end;

  rule "response frame starts"
    !isundefined(net[i].kind) & net[i].kind = NET_RESPONSE & !rx.active
    & (!needs_push(RX_HEADER) | rsp_count < RSP_DEPTH)
  ==>
  begin
    rx.active := true;
    rx.tag := net[i].tag;
    rx.gen := net[i].gen;
    rx.source := net[i].source;
    undefine net[i];
    receive(RX_HEADER, false);
    rx.next := RX_DATA;
  end;
end;

rule "payload word"
  rx.active & rx.next = RX_DATA
  & (!needs_push(RX_DATA) | rsp_count < RSP_DEPTH)
==>
begin
  receive(RX_DATA, false);
  rx.next := RX_LAST;
end;

ruleset failed: boolean do
  rule "last word"
    rx.active & rx.next = RX_LAST
    & (!needs_push(RX_LAST) | rsp_count < RSP_DEPTH)
  ==>
  begin
    receive(RX_LAST, failed);
    undefine rx;
    rx.active := false;
  end;
end;

ruleset truncated: boolean do
  rule "valid gap inside frame"
    rx.active & rx.next != RX_HEADER
    & (parse != PARSE_FRAME | port_seen | rsp_count < RSP_DEPTH)
  ==>
  begin
    receive_gap();
    if truncated then
      undefine rx;
      rx.active := false;
    endif;
  end;
end;

-- ============================================================================
-- Firmware
-- ============================================================================

-- A plane that is stopped keeps the longest lifetime written meanwhile
rule "firmware writes LIFETIME"
  true
==>
begin
  if lifetime = LIFETIME_RESET then
    lifetime := LIFETIME_LOW;
  else
    lifetime := LIFETIME_RESET;
  endif;
  if core_seen then
    hold_quiet(lifetime);
  endif;
end;

-- ============================================================================
-- Time
-- ============================================================================

-- A response takes less than one time unit from mac_rx to the assembler, so a
-- busy receive path may see at most one tick before it drains.
rule "time passes"
  !(exists t: TagId do
      (tags[t].state = TAG_WAIT
       | (TIMER_STOPS_AT_MATCH = 0 & tags[t].state = TAG_MATCHED))
      & tags[t].left = 0
    endexists)
  & !(rx_busy() & rx_spanned)
==>
begin
  -- a matched read keeps its deadline, which a port reset may still need
  for t: TagId do
    if tags[t].state != TAG_FREE & tags[t].left > 0 then
      tags[t].left := tags[t].left - 1;
    endif;
  endfor;

  if LIFETIME_FROM_ALLOC = 1 then
    for k := 0 to REQ_DEPTH-1 do
      if k < req_count & req_fifo[k].left > 0 then
        req_fifo[k].left := req_fifo[k].left - 1;
      endif;
    endfor;
    if mac_held & held.left > 0 then
      held.left := held.left - 1;
    endif;
  endif;

  -- nothing reaches mac_rx later than its own lifetime after allocation
  for i: NetIndex do
    if !isundefined(net[i].kind) then
      if net[i].left <= 1 then
        undefine net[i];
      else
        net[i].left := net[i].left - 1;
      endif;
    endif;
  endfor;

  -- the unit count stands while the core side is stopped
  if !core_seen & quiet > 0 then
    quiet := quiet - 1;
  endif;

  rx_spanned := rx_busy();
end;

rule "receive path drains"
  rx_spanned & !rx_busy()
==>
begin
  rx_spanned := false;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "valid row holds its own data"
  forall s: SlotId do
    slots[s].state = SLOT_VALID & !slots[s].failed
    -> same_read(slots[s].data, slots[s].owner)
  endforall;

invariant "outstanding tag owns a pending slot"
  forall t: TagId do
    tags[t].state != TAG_FREE
    -> (slots[tags[t].slot].state = SLOT_PENDING
        & same_read(slots[tags[t].slot].owner, tags[t].source))
  endforall;

invariant "one tag per pending slot"
  forall t: TagId do forall u: TagId do
    (t != u & tags[t].state != TAG_FREE & tags[u].state != TAG_FREE)
    -> tags[t].slot != tags[u].slot
  endforall endforall;

invariant "pending slot has a tag or a commit under way"
  forall s: SlotId do
    slots[s].state = SLOT_PENDING & !core_seen
    -> exists t: TagId do
         tags[t].state != TAG_FREE & tags[t].slot = s
       endexists
  endforall;

invariant "matched tag is the assembler's"
  forall t: TagId do
    tags[t].state = TAG_MATCHED
    -> ((asm_state = ASM_MATCHED | asm_state = ASM_DATA) & asm_tag = t)
  endforall;

liveness "every row of the command retires"
  retired = ROW_COUNT;
