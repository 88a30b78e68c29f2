-- messages at the ports of the lookup unit: lookups, table writes, the MODE
-- round between hclk and clk, and a reset of either domain alone
--
-- left out: lane contents and timing of the pipeline (see plu_pipeline.m);
-- CONTROL is reduced to its counter clear; the counters to one flag.

const
  MODES: 3;
  RESET_MODE: 0;
  DEPTH: 2;

type
  mode_t: 0..MODES-1;
  depth_t: 0..DEPTH;
  hclk_state_t: enum { h_idle, h_request, h_release };

var
  -- clk side
  creset: boolean;
  req_seen: boolean;
  ack: boolean;
  received: boolean;
  rx_mode: mode_t;
  mode_valid: boolean;
  applied: mode_t;
  snap_mode: mode_t;
  snap_valid: boolean;
  snap_open: boolean;
  vectors: depth_t;
  wvalid: boolean;
  counted: boolean;

  -- hclk side
  hreset: boolean;
  mode_reg: mode_t;
  clear_pending: boolean;
  mode_busy: boolean;
  fresh: boolean;
  hstate: hclk_state_t;
  req: boolean;
  ack_seen: boolean;
  held_mode: mode_t;
  held_clear: boolean;

  -- checker state
  clear_due: boolean;
  cleared_since_launch: boolean;
  held_due: boolean;
  snap_stale: boolean;
  cut: boolean;

-- port decode

function draining(): boolean;
begin
  return received & (!mode_valid | rx_mode != applied);
end;

function open(): boolean;
begin
  return !creset & mode_valid & !draining();
end;

function clk_sampling(): boolean;
begin
  return !creset & req_seen & !ack;
end;

function hclk_sampling(): boolean;
begin
  return !hreset & hstate = h_request & ack_seen;
end;

-- resets; the status snapshot and the held copy are data registers without reset

procedure clk_reset();
begin
  creset := true;
  req_seen := false;
  ack := false;
  received := false;
  undefine rx_mode;
  mode_valid := false;
  undefine applied;
  vectors := 0;
  wvalid := false;
  counted := false;
end;

procedure hclk_reset();
begin
  hreset := true;
  mode_reg := RESET_MODE;
  clear_pending := true;
  mode_busy := true;
  fresh := false;
  hstate := h_idle;
  req := false;
  ack_seen := false;
end;

startstate "power-up"
  clk_reset();
  hclk_reset();
  undefine snap_mode;
  undefine snap_valid;
  undefine snap_open;
  undefine held_mode;
  undefine held_clear;
  clear_due := false;
  cleared_since_launch := false;
  held_due := false;
  snap_stale := false;
  cut := false;
end;

rule "rst_n asserted"
  true
==>
begin
  if req then
    cut := true;
  end;
  if !isundefined(snap_valid) then
    snap_stale := true;
  end;
  clk_reset();
end;

rule "rst_n released"
  creset
==>
begin
  creset := false;
end;

rule "hresetn asserted"
  true
==>
begin
  if req_seen then
    cut := true;
  end;
  clear_due := true;
  cleared_since_launch := true;
  hclk_reset();
end;

rule "hresetn released"
  hreset
==>
begin
  hreset := false;
end;

-- register writes

ruleset m: mode_t do
rule "MODE written"
  !hreset
==>
begin
  mode_reg := m;
  mode_busy := true;
  fresh := false;
end;
end;

rule "counter clear written"
  !hreset
==>
begin
  clear_pending := true;
  clear_due := true;
  cleared_since_launch := true;
end;

-- hclk side of the round

rule "round launched"
  !hreset & hstate = h_idle & !ack_seen & !req_seen & !ack
==>
begin
  assert !clk_sampling() "held copy reloaded while the clk side samples it";
  held_mode := mode_reg;
  held_clear := clear_pending;
  clear_pending := false;
  held_due := clear_due;
  cleared_since_launch := false;
  fresh := true;
  req := true;
  hstate := h_request;
end;

-- the slave acts on a new ack level in the same hclk cycle, before the
-- synchronizer output can change again
rule "ack seen at hclk"
  !hreset & ack_seen != ack & !hclk_sampling()
==>
begin
  ack_seen := ack;
  switch hstate
  case h_request:
    if !ack_seen then
      error "ack fell before it was seen high";
    end;
  case h_release:
    if ack_seen then
      error "second ack in one round";
    else
      hstate := h_idle;
    end;
  case h_idle:
    -- stale ack of a round cut by hresetn: wait for it to fall
  end;
end;

rule "status captured"
  hclk_sampling()
==>
begin
  if fresh & snap_valid & snap_mode = mode_reg & snap_open then
    assert snap_stale | (mode_valid & applied = mode_reg)
      "MODE_BUSY cleared while the unit runs another mode";
    mode_busy := false;
  end;
  req := false;
  hstate := h_release;
end;

-- clk side of the round

rule "req seen at clk"
  !creset & req_seen != req
==>
begin
  req_seen := req;
  if req_seen then
    if ack then
      error "new request while the last one is still acknowledged";
    end;
  elsif !ack then
    -- request withdrawn before capture: only a round cut by a reset
    assert cut "request withdrawn without an ack";
    cut := false;
  end;
end;

rule "round captured"
  clk_sampling() & !ack_seen
==>
begin
  assert !hclk_sampling() "status snapshot reloaded while the hclk side samples it";
  assert !held_due | held_clear "round after a counter clear does not carry it";
  if held_clear then
    counted := false;
    if !cleared_since_launch then
      clear_due := false;
    end;
  end;
  rx_mode := held_mode;
  received := true;
  if mode_valid then
    snap_mode := applied;
  else
    undefine snap_mode;
  end;
  snap_valid := mode_valid;
  snap_open := open();
  snap_stale := false;
  ack := true;
end;

rule "round released"
  !creset & !req_seen & ack
==>
begin
  ack := false;
end;

-- mode change after draining

rule "mode applied"
  !creset & draining() & vectors = 0 & !wvalid
==>
begin
  applied := rx_mode;
  mode_valid := true;
end;

-- lookup and table ports

rule "lookup accepted"
  open() & vectors < DEPTH
==>
begin
  vectors := vectors + 1;
  counted := true;
end;

rule "lookup result"
  !creset & vectors > 0
==>
begin
  assert mode_valid "result_valid without an applied mode";
  vectors := vectors - 1;
end;

rule "table write accepted"
  open() & !wvalid
==>
begin
  wvalid := true;
end;

rule "table write issued"
  !creset & wvalid
==>
begin
  assert mode_valid "table write issued without an applied mode";
  wvalid := false;
end;

-- checks across the state

invariant "no port accepts in reset"
  !creset | !open();

liveness "MODE reaches the unit"
  !creset & !hreset & mode_valid & applied = mode_reg & !mode_busy & open();

liveness "rounds keep running"
  hstate = h_request;
