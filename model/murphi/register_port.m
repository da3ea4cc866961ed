-- FAULT selects one deliberately broken rule, 0 for the design as specified:
-- 1 front end takes a request while it still sees ack_x high
-- 2 engine acknowledges a waiting access after req_x has fallen
-- 3 engine takes a request right after its own reset
const
  FAULT : 0;
  CLK_PER_CFG : 2;                   -- clk edges at least between two cfg_clk edges

type
  Value : 0..1;
  Count : 0..2;
  Id : 0..2;
  Edges : 0..4;
  Address : enum { CAL, CTRL, FILL };
  RequesterState : enum { RQ_IDLE, RQ_REQ, RQ_DROP };
  FrontState : enum { FE_IDLE, FE_BUSY, FE_DONE };
  EngineState : enum { E_IDLE, E_FILLWAIT, E_COR, E_ACK };
  Sync : record
    middle : boolean;
    view : boolean;
  end;

var
  -- REQUESTER AT THE PINS
  requester : RequesterState;
  cfg_req : boolean;
  pin_we : boolean;
  pin_address : Address;
  pin_data : Value;
  transfer : Id;

  -- RESET PINS
  cfg_reset_pin : boolean;
  core_reset_pin : boolean;
  cfg_edges_in_cfg_reset : Edges;
  cfg_edges_in_core_reset : Edges;
  clk_edges_in_core_reset : Edges;

  -- CFG DOMAIN FRONT END
  cfg_reset_sync : Sync;             -- view is the front end's reset
  front : FrontState;
  req_x : boolean;
  cfg_ack : boolean;
  cfg_rdata : Value;
  hold_we : boolean;
  hold_address : Address;
  hold_data : Value;
  hold_id : Id;
  ack_sync : Sync;
  reset_view : Sync;                 -- core reset seen in cfg_clk

  -- CORE DOMAIN ENGINE
  clk_edges : 0..CLK_PER_CFG;        -- clk edges since the last cfg_clk edge
  core_reset_sync : Sync;            -- view is the engine's reset
  engine : EngineState;
  ack_x : boolean;
  must_see_low : boolean;
  engine_we : boolean;
  engine_address : Address;
  engine_data : Value;
  engine_id : Id;
  engine_rdata : Value;
  cor_done : boolean;
  req_sync : Sync;

  -- REGISTERS
  cal : Value;
  ctrl : Value;
  fill_value : Value;
  fill_busy : boolean;
  fill_data : Value;

  -- CHECKER STATE
  performs : Count;
  read_value : Value;
  reset_seen : boolean;              -- core reset during the requester's transfer
  old_valid : boolean;               -- transfer abandoned by a cfg reset
  old_id : Id;
  old_performs : Count;
  old_reset_seen : boolean;
  quiet : boolean;                   -- no further reset asserts

procedure forget_old();
begin
  old_valid := false;
  old_id := 0;
  old_performs := 0;
  old_reset_seen := false;
end;

-- CHECKS ON EACH PERFORMED ACCESS
-- Once the requester's transfer is performed, an abandoned one may no longer be.
procedure perform(id : Id; value : Value);
begin
  if requester = RQ_REQ & id = transfer then
    assert performs = 0 | reset_seen "transfer performed twice without a core reset";
    if performs < 2 then performs := performs + 1; endif;
    read_value := value;
    forget_old();
  elsif old_valid & id = old_id then
    assert old_performs = 0 | old_reset_seen "abandoned transfer performed twice";
    if old_performs < 2 then old_performs := old_performs + 1; endif;
  else
    assert false "access performed that no requester waits for";
  endif;
end;

procedure engine_idle();
begin
  engine := E_IDLE;
  undefine engine_we;
  undefine engine_address;
  undefine engine_data;
  undefine engine_id;
  cor_done := false;
end;

-- Holding registers and read data matter only while a level that refers to them is in flight.
procedure forget_idle_data();
begin
  if !req_x & !req_sync.middle & !req_sync.view & engine = E_IDLE then
    undefine hold_we;
    undefine hold_address;
    undefine hold_data;
    undefine hold_id;
  endif;
  if engine = E_IDLE & !ack_x & !ack_sync.middle & !ack_sync.view then
    undefine engine_rdata;
  endif;
end;

function increment(edges : Edges) : Edges;
begin
  return (edges < 4 ? edges + 1 : 4);
end;

-- REQUESTER
ruleset we : boolean; address : Address; data : Value do
  rule "requester raises cfg_req"
    requester = RQ_IDLE & !cfg_reset_pin
  ==>
    requester := RQ_REQ;
    cfg_req := true;
    pin_we := we;
    pin_address := address;
    pin_data := (we ? data : 0);
    for i : Id do
      if i != transfer & !(old_valid & i = old_id) then transfer := i; endif;
    endfor;
    performs := 0;
    undefine read_value;
    reset_seen := core_reset_pin | core_reset_sync.view;
  end;
endruleset;

rule "requester sees cfg_ack"
  requester = RQ_REQ & cfg_ack
==>
  assert performs > 0 "acknowledge of a transfer that was not performed";
  assert pin_we | cfg_rdata = read_value "read returns other data than the register held";
  assert !pin_we | cfg_rdata = 0 "write returns nonzero data";
  requester := RQ_DROP;
  cfg_req := false;
end;

rule "requester sees cfg_ack fall"
  requester = RQ_DROP & !cfg_ack
==>
  requester := RQ_IDLE;
  undefine pin_we;
  undefine pin_address;
  undefine pin_data;
end;

-- CFG_CLK EDGE
-- Every cfg_clk flop takes its new value from the values before the edge.
rule "cfg_clk edge"
  clk_edges = CLK_PER_CFG
==>
  var in_reset : boolean;
  var sees_ack : boolean;
  var sees_core_reset : boolean;
begin
  in_reset := cfg_reset_sync.view;
  sees_ack := ack_sync.view;
  sees_core_reset := reset_view.view;

  cfg_reset_sync.view := cfg_reset_sync.middle;
  cfg_reset_sync.middle := cfg_reset_pin;
  ack_sync.view := ack_sync.middle;
  ack_sync.middle := ack_x;
  reset_view.view := reset_view.middle;
  reset_view.middle := core_reset_pin;
  if cfg_reset_pin then cfg_edges_in_cfg_reset := increment(cfg_edges_in_cfg_reset); endif;
  if core_reset_pin then cfg_edges_in_core_reset := increment(cfg_edges_in_core_reset); endif;
  clk_edges := 0;

  if in_reset then
    front := FE_IDLE;
    req_x := false;
    cfg_ack := false;
    undefine cfg_rdata;
  elsif front = FE_IDLE then
    if cfg_req & !sees_core_reset & (FAULT = 1 | !sees_ack) then
      hold_we := pin_we;
      hold_address := pin_address;
      hold_data := pin_data;
      hold_id := transfer;
      req_x := true;
      front := FE_BUSY;
    endif;
  elsif front = FE_BUSY then
    if sees_ack then
      assert !isundefined(engine_rdata) "acknowledge with no access behind it";
      req_x := false;
      cfg_ack := true;
      cfg_rdata := engine_rdata;
      front := FE_DONE;
    elsif sees_core_reset then
      req_x := false;
      front := FE_IDLE;
    endif;
  else
    if !cfg_req then
      cfg_ack := false;
      undefine cfg_rdata;
      front := FE_IDLE;
    endif;
  endif;
  forget_idle_data();
end;

-- CLK EDGE
-- The COR finishes an access and a fill ends at an edge of the environment's
-- choice, since a bank can stay busy for any number of cycles. A cut fill
-- leaves the calibration word old or new, and a cut read-modify-write has
-- either written or not.
ruleset cor_ready : boolean; fill_ends : boolean; cut_lands : boolean do
  rule "clk edge"
    true
  ==>
    var in_reset : boolean;
    var sees_req : boolean;
  begin
    in_reset := core_reset_sync.view;
    sees_req := req_sync.view;

    core_reset_sync.view := core_reset_sync.middle;
    core_reset_sync.middle := core_reset_pin;
    req_sync.view := req_sync.middle;
    req_sync.middle := req_x;
    if core_reset_pin then clk_edges_in_core_reset := increment(clk_edges_in_core_reset); endif;
    if clk_edges < CLK_PER_CFG then clk_edges := clk_edges + 1; endif;

    if in_reset then
      if fill_busy & cut_lands then cal := fill_data; endif;
      fill_busy := false;
      undefine fill_data;
      if engine = E_COR & !cor_done & cut_lands & engine_we then
        if engine_address = CAL then
          cal := engine_data;
        else
          fill_value := engine_data;
        endif;
        perform(engine_id, 0);
      endif;
      ack_x := false;
      must_see_low := true;
      engine_idle();
      ctrl := 0;
      fill_value := 0;
    else
      if fill_busy & fill_ends then
        cal := fill_data;
        fill_busy := false;
        undefine fill_data;
      endif;
      if must_see_low & !sees_req then
        must_see_low := false;
      endif;

      switch engine
      case E_IDLE:
        if sees_req & (FAULT = 3 | !must_see_low) then
          engine_we := hold_we;
          engine_address := hold_address;
          engine_data := hold_data;
          engine_id := hold_id;
          if hold_address = CTRL then
            if hold_we then
              ctrl := hold_data;
              engine_rdata := 0;
              perform(hold_id, 0);
            else
              engine_rdata := ctrl;
              perform(hold_id, ctrl);
            endif;
            ack_x := true;
            engine := E_ACK;
          elsif hold_address = FILL & !hold_we then
            engine_rdata := fill_value;
            perform(hold_id, fill_value);
            ack_x := true;
            engine := E_ACK;
          elsif fill_busy then
            engine := E_FILLWAIT;
          else
            engine := E_COR;
            cor_done := false;
          endif;
        endif;
      case E_FILLWAIT:
        if !sees_req & FAULT != 2 then
          engine_idle();
        elsif !fill_busy then
          engine := E_COR;
          cor_done := false;
        endif;
      case E_COR:
        if cor_done then
          if sees_req | FAULT = 2 then
            ack_x := true;
            engine := E_ACK;
          else
            engine_idle();
          endif;
        elsif cor_ready then
          if engine_address = CAL then
            if engine_we then
              cal := engine_data;
              engine_rdata := 0;
              perform(engine_id, 0);
            else
              engine_rdata := cal;
              perform(engine_id, cal);
            endif;
          else
            fill_busy := true;
            fill_data := engine_data;
            fill_value := engine_data;
            engine_rdata := 0;
            perform(engine_id, 0);
          endif;
          cor_done := true;
        endif;
      case E_ACK:
        if !sees_req then
          ack_x := false;
          engine_idle();
          undefine engine_rdata;
        endif;
      endswitch;
    endif;
    forget_idle_data();
  end;
endruleset;

-- RESETS
rule "core reset asserts"
  !core_reset_pin & !quiet
==>
  core_reset_pin := true;
  cfg_edges_in_core_reset := 0;
  clk_edges_in_core_reset := 0;
  reset_seen := true;
  old_reset_seen := true;
end;

-- Minimum length, three cfg_clk cycles and the clk cycles to reset every core register.
rule "core reset releases"
  core_reset_pin & cfg_edges_in_core_reset >= 3 & clk_edges_in_core_reset >= 3
==>
  core_reset_pin := false;
  cfg_edges_in_core_reset := 0;
  clk_edges_in_core_reset := 0;
end;

-- The system that drives cfg_rst_n abandons its transfer.
rule "cfg reset asserts"
  !cfg_reset_pin & !quiet
==>
  cfg_reset_pin := true;
  cfg_edges_in_cfg_reset := 0;
  if requester = RQ_REQ then
    old_valid := true;
    old_id := transfer;
    old_performs := performs;
    old_reset_seen := reset_seen;
  endif;
  performs := 0;
  undefine read_value;
  reset_seen := false;
  requester := RQ_IDLE;
  cfg_req := false;
  undefine pin_we;
  undefine pin_address;
  undefine pin_data;
end;

-- Minimum length four cfg_clk cycles. An access already sent to a COR
-- ends within about twenty clk cycles, well inside them.
rule "cfg reset releases"
  cfg_reset_pin & cfg_edges_in_cfg_reset >= 4 & engine != E_COR
==>
  cfg_reset_pin := false;
  cfg_edges_in_cfg_reset := 0;
end;

rule "resets end for good"
  !quiet
==>
  quiet := true;
end;

-- START
startstate
  requester := RQ_IDLE;
  cfg_req := false;
  transfer := 0;
  cfg_reset_pin := false;
  core_reset_pin := false;
  cfg_edges_in_cfg_reset := 0;
  cfg_edges_in_core_reset := 0;
  clk_edges_in_core_reset := 0;
  cfg_reset_sync.middle := false;
  cfg_reset_sync.view := false;
  front := FE_IDLE;
  req_x := false;
  cfg_ack := false;
  undefine hold_we;
  undefine hold_address;
  undefine hold_data;
  undefine hold_id;
  ack_sync.middle := false;
  ack_sync.view := false;
  reset_view.middle := false;
  reset_view.view := false;
  clk_edges := 0;
  core_reset_sync.middle := false;
  core_reset_sync.view := false;
  ack_x := false;
  must_see_low := false;
  engine_idle();
  req_sync.middle := false;
  req_sync.view := false;
  cal := 0;
  ctrl := 0;
  fill_value := 0;
  fill_busy := false;
  performs := 0;
  reset_seen := false;
  old_valid := false;
  old_id := 0;
  old_performs := 0;
  old_reset_seen := false;
  quiet := false;
end;

-- PROPERTIES
invariant "no acknowledge without a request"
  requester = RQ_IDLE & !cfg_reset_pin -> !cfg_ack;

invariant "cfg_ack low from the third cfg_clk edge of a cfg reset"
  cfg_reset_pin & cfg_edges_in_cfg_reset >= 3 -> !cfg_ack & !req_x;

liveness "port returns to idle once resets end"
  quiet & !core_reset_pin & !cfg_reset_pin & !core_reset_sync.view & !cfg_reset_sync.view
  & requester = RQ_IDLE & front = FE_IDLE & engine = E_IDLE & !req_x & !ack_x;
