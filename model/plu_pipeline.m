-- grant pipeline of the lookup unit at 4 lanes and 4 banks, one clock rule per
-- cycle. SPAN (banks per copy) is set per run by make. word a sits at bank
-- position a mod SPAN, row a / SPAN, as in the full design.
--
-- left out to stay small:
-- only word 0 carries data. bank positions and rows are symmetric in the grant,
-- so one watched word stands for every word, and a request is built in canonical
-- form relative to it (new positions and rows in order of first use).
-- a table write to any other word is one abstract write that touches no watched
-- cell. the read register and crossbar stages carry only the result token,
-- because they never stall and feed nothing back.

const
  SPAN: 2;
  LANES: 4;
  BANKS: 4;
  ROWS: 4;
  COPIES: BANKS / SPAN;
  WORDS: ROWS * SPAN;
  WATCH: 0;
  FORCE_WAIT: 4;

type
  lane_t: 0..LANES-1;
  bank_t: 0..BANKS-1;
  copy_t: 0..COPIES-1;
  position_t: 0..SPAN-1;
  row_t: 0..ROWS-1;
  word_t: 0..WORDS-1;
  bit_t: 0..1;
  grants_t: 0..SPAN;
  wait_t: 0..FORCE_WAIT+SPAN;
  quiet_t: 0..SPAN+1;
  flight_t: 0..4;
  stage_t: 1..3;
  access_t: enum { none, read, write };
  offer_t: enum { no_write, watched_0, watched_1, other };
  lanes_t: array [lane_t] of boolean;
  banks_t: array [bank_t] of boolean;
  owners_t: array [bank_t] of lane_t;
  sources_t: array [lane_t] of bank_t;

var
  -- revision, fixed per run
  a1: boolean;

  -- active vector
  busy: boolean;
  pending: lanes_t;
  word: array [lane_t] of word_t;
  expect: array [lane_t] of bit_t;
  grants: grants_t;

  -- request lanes still being driven in this cycle
  filling: boolean;
  cursor: lane_t;

  -- write buffer
  wvalid: boolean;
  watched: boolean;
  wdata: bit_t;
  -- A1 wait count; it counts on past the force point so that the bound can be checked
  wwait: wait_t;

  -- bank command register, watched cell of each copy
  cell_op: array [copy_t] of access_t;
  cell_bit: array [copy_t] of bit_t;

  -- watched cell of each copy
  cell: array [copy_t] of bit_t;

  -- last grant of a vector on its way to result_valid
  token: array [stage_t] of boolean;

  -- port decode for the coming cycle
  ready: boolean;
  tready: boolean;

  -- checker state
  table: bit_t;
  inflight: flight_t;
  -- A0: cycles the buffered write has waited since the last vector was accepted
  quiet: quiet_t;

-- table map

function position(a: word_t): position_t;
begin
  return a % SPAN;
end;

function home(l: lane_t; a: word_t): bank_t;
begin
  return (l / SPAN) * SPAN + position(a);
end;

function partner(l: lane_t; a: word_t): bank_t;
begin
  return ((l / SPAN) ^ 1) * SPAN + position(a);
end;

-- a lane asks bank b: the first asker gets the bank, and a later asker for the
-- same word shares that read

procedure ask(l: lane_t; b: bank_t; var served: lanes_t; var owner: owners_t;
              var used: banks_t; var source: sources_t);
begin
  if !used[b] then
    used[b] := true;
    owner[b] := l;
  end;
  if word[owner[b]] = word[l] then
    served[l] := true;
    source[l] := b;
  end;
end;

-- home pass, partner pass with same-word merge, lanes left form the replay mask

procedure grant(var served: lanes_t; var owner: owners_t;
                var used: banks_t; var source: sources_t);
begin
  for i: bank_t do
    used[i] := false;
    undefine owner[i];
  end;
  for l: lane_t do
    served[l] := false;
    undefine source[l];
  end;

  -- home pass
  for l: lane_t do
    if pending[l] then
      ask(l, home(l, word[l]), served, owner, used, source);
    end;
  end;

  -- partner pass: a bank granted in the home pass only takes merges
  if COPIES > 1 then
    for l: lane_t do
      if pending[l] & !served[l] then
        ask(l, partner(l, word[l]), served, owner, used, source);
      end;
    end;
  end;
end;

function holds_lanes(): boolean;
begin
  return busy & exists l: lane_t do pending[l] end;
end;

function finishes(): boolean;
var
  served: lanes_t;
  owner: owners_t;
  used: banks_t;
  source: sources_t;
begin
  grant(served, owner, used, source);
  return forall l: lane_t do !pending[l] | served[l] end;
end;

function forcing(): boolean;
begin
  return a1 & wvalid & wwait >= FORCE_WAIT;
end;

procedure decode();
begin
  ready := (!forcing() | !holds_lanes()) & (!holds_lanes() | finishes());
  tready := !wvalid | !holds_lanes();
end;

-- canonical request: positions after 0 and rows of each position are used in order

function canonical(l: lane_t; p: position_t; r: row_t): boolean;
var
  top_position: position_t;
  top_row: row_t;
  seen: boolean;
begin
  top_position := 0;
  top_row := 0;
  seen := p = 0;
  for i: lane_t do
    if i < l & pending[i] then
      if position(word[i]) > top_position then
        top_position := position(word[i]);
      end;
      if position(word[i]) = p then
        seen := true;
        if word[i] / SPAN > top_row then
          top_row := word[i] / SPAN;
        end;
      end;
    end;
  end;
  if p > top_position + 1 then
    return false;
  end;
  if !seen then
    return r = 0;
  end;
  return r <= top_row + 1;
end;

procedure next_lane();
begin
  if cursor = LANES - 1 then
    filling := false;
    undefine cursor;
    decode();
  else
    cursor := cursor + 1;
  end;
end;

-- reset, per revision

ruleset rev: boolean do
startstate "reset"
  a1 := rev;
  busy := false;
  for l: lane_t do
    pending[l] := false;
    undefine word[l];
    undefine expect[l];
  end;
  undefine grants;
  filling := false;
  undefine cursor;
  wvalid := false;
  undefine watched;
  undefine wdata;
  undefine wwait;
  undefine quiet;
  for c: copy_t do
    cell_op[c] := none;
    undefine cell_bit[c];
    cell[c] := 0;
  end;
  for i: stage_t do
    token[i] := false;
  end;
  table := 0;
  inflight := 0;
  decode();
end;
end;

-- clock edge, with the table write and lookup request offered in this cycle

ruleset offer: offer_t; send: boolean do
rule "clock"
  !filling & (offer = no_write | tready) & (!send | ready)
==>
var
  served: lanes_t;
  owner: owners_t;
  used: banks_t;
  source: sources_t;
  holding: boolean;
  issue: boolean;
  done: boolean;
  next_op: array [copy_t] of access_t;
  next_bit: array [copy_t] of bit_t;
  b: bank_t;
  c: copy_t;
begin
  for k: copy_t do
    next_op[k] := none;
    undefine next_bit[k];
  end;
  for i: bank_t do
    used[i] := false;
  end;

  -- grant cycle of the active vector
  holding := holds_lanes();
  done := false;
  if busy then
    grant(served, owner, used, source);
    for l: lane_t do
      if served[l] then
        assert pending[l] "served lane was not pending";
        b := source[l];
        assert b = home(l, word[l]) | (COPIES > 1 & b = partner(l, word[l]))
          "lane served by a bank outside its two copies";
        assert word[owner[b]] = word[l] "lane merged into a read of another word";
        if word[l] = WATCH then
          c := b / SPAN;
          if next_op[c] = read then
            assert next_bit[c] = expect[l] "one read, two expected values";
          end;
          next_op[c] := read;
          next_bit[c] := expect[l];
        end;
      end;
    end;
    grants := grants + 1;
    done := forall l: lane_t do !pending[l] | served[l] end;
    assert done | grants < SPAN "vector not finished within B grant cycles";
    for l: lane_t do
      if served[l] then
        pending[l] := false;
        undefine word[l];
        undefine expect[l];
      end;
    end;
  end;

  -- write issue, only while no lane is pending
  issue := wvalid & !holding;
  if issue then
    for k: copy_t do
      if watched then
        b := k * SPAN + position(WATCH);
        assert !used[b] "write and read on one bank in one cycle";
        next_op[k] := write;
        next_bit[k] := wdata;
      end;
    end;
    assert forall i: bank_t do !used[i] end "write issued beside a read";
    if a1 then
      assert wwait <= FORCE_WAIT + SPAN "forced write waited too long";
    else
      assert quiet <= SPAN "write not issued after lookups paused";
    end;
  end;

  -- sram edge of the last cycle's commands
  for k: copy_t do
    if cell_op[k] = read then
      assert cell[k] = cell_bit[k] "lane read a stale or early word";
    elsif cell_op[k] = write then
      cell[k] := cell_bit[k];
    end;
    cell_op[k] := next_op[k];
    if next_op[k] = none then
      undefine cell_bit[k];
    else
      cell_bit[k] := next_bit[k];
    end;
  end;

  -- result pipeline
  if token[3] then
    assert inflight > 0 "result_valid without an accepted vector";
    inflight := inflight - 1;
  end;
  token[3] := token[2];
  token[2] := token[1];
  token[1] := busy & done;
  if busy & done then
    busy := false;
    undefine grants;
  end;

  -- write buffer
  if issue then
    if watched then
      table := wdata;
    end;
    wvalid := false;
    undefine watched;
    undefine wdata;
    undefine wwait;
    undefine quiet;
  elsif wvalid then
    if a1 then
      wwait := wwait + 1;
    elsif send then
      quiet := 0;
    else
      quiet := quiet + 1;
    end;
  end;
  if offer != no_write then
    assert !wvalid "write accepted into a full buffer";
    wvalid := true;
    watched := offer != other;
    if offer = watched_0 then
      wdata := 0;
    elsif offer = watched_1 then
      wdata := 1;
    end;
    if a1 then
      wwait := 0;
    else
      quiet := 0;
    end;
  end;

  -- acceptance edge, lanes follow
  if send then
    assert !busy "vector accepted while the active one still has lanes";
    busy := true;
    grants := 0;
    inflight := inflight + 1;
    filling := true;
    cursor := 0;
  else
    decode();
  end;
end;
end;

-- request lanes of the accepted vector

rule "lane off"
  filling
==>
begin
  next_lane();
end;

ruleset p: position_t; r: row_t do
rule "lane on"
  filling & canonical(cursor, p, r)
==>
var
  a: word_t;
begin
  a := r * SPAN + p;
  pending[cursor] := true;
  word[cursor] := a;
  if a = WATCH then
    expect[cursor] := table;
  end;
  next_lane();
end;
end;

-- checks across the state

invariant "one result_valid per accepted vector, in order"
  filling
  | inflight = (busy ? 1 : 0) + (token[1] ? 1 : 0) + (token[2] ? 1 : 0) + (token[3] ? 1 : 0);

invariant "copies of the watched word agree"
  forall k: copy_t do
    cell_op[k] = write | cell[k] = table
  end;

invariant "ready only when the active vector ends in this cycle"
  filling | !ready | !holds_lanes() | finishes();

liveness "lookup_ready rises again"
  ready;

liveness "a buffered write issues"
  !wvalid;
