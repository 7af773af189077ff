-- ============================================================================
-- credits.m : notice credits, dispatch and memory-test mode changes
-- ============================================================================
--
-- One rule firing is one rising edge of mesh_clk. The ruleset parameters are
-- the environment in that cycle: what the sender does, which banks retire an
-- update, which bank engines finish, and the synchronised tst_mbist_mode.

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
  QUEUE_DEPTH   : 4;      -- ingress queue, cut down from 8 (NTC_CREDITS)
  UPD_DEPTH     : 2;      -- bank credits, cut down from 8
  BANKS         : 2;      -- cut down from 4
  STOP_WAIT     : 8;      -- cycles from stopping dispatch to bist_mode
  CREDIT_MERGE  : true;   -- grant and returns share one owed-credit counter
  MID_RUN_RESET : true;   -- reset may arrive in any cycle

type
  bank_t     : 0..BANKS-1;
  dest_t     : 0..BANKS;                     -- BANKS marks an index mismatch
  tag_t      : 0..QUEUE_DEPTH+UPD_DEPTH;     -- age rank among a bank's notices
  send_t     : 0..BANKS+1;                   -- 0 none, 1..BANKS bank, BANKS+1 mismatch
  mask_t     : 0..(1 << BANKS) - 1;          -- one bit per bank
  queue_n_t  : 0..QUEUE_DEPTH;
  credit_t   : 0..UPD_DEPTH;

  notice_t : record
    valid : boolean;
    dest  : dest_t;
    tag   : tag_t;
  end;

  slot_t : record
    valid : boolean;
    tag   : tag_t;
  end;

  entry_t : record
    dest : dest_t;
    tag  : tag_t;
  end;

  top_state_t  : enum { T_START, T_INIT, T_FUNC, T_STOP, T_BMODE, T_BRUN, T_BDONE, T_EXIT };
  bank_state_t : enum { B_UNINIT, B_INIT, B_READY, B_BMODE, B_BRUN, B_BDONE };

  bank_rec_t : record
    state       : bank_state_t;
    bin_q       : slot_t;                          -- bank input register
    pend        : array [0..UPD_DEPTH-1] of tag_t;
    pend_n      : credit_t;
    credit_q    : boolean;                         -- bank ntc_credit register
    init_done_q : boolean;
    idle_q      : boolean;
    done_q      : boolean;
  end;

  state_t : record
    -- sender
    send_credits : queue_n_t;

    -- spine ingress
    in_q       : notice_t;                         -- notice input register
    iq         : array [0..QUEUE_DEPTH-1] of entry_t;
    iq_n       : queue_n_t;
    owed       : queue_n_t;
    credit_q   : boolean;                          -- ntc_credit port register
    granted    : boolean;

    -- spine per-bank side
    bank_credits : array [bank_t] of credit_t;
    dsp_q        : array [bank_t] of slot_t;       -- spine-side bank port register
    ret_q        : array [bank_t] of boolean;      -- spine register of bank ntc_credit

    -- banks
    bank : array [bank_t] of bank_rec_t;

    -- top control
    top          : top_state_t;
    stop_count   : 0..STOP_WAIT;
    bist_mode_q  : boolean;
    init_start_q : boolean;
    bist_start_q : boolean;
    pin          : boolean;                        -- synchronised tst_mbist_mode
    tested       : boolean;                        -- a test finished since pin low
  end;

var
  S : state_t;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function bit(v : mask_t; b : bank_t) : boolean;
begin
  return ((v >> b) & 1) = 1;
end;

function all_init_done(s : state_t) : boolean;
begin
  return forall b : bank_t do s.bank[b].init_done_q endforall;
end;

function all_idle(s : state_t) : boolean;
begin
  return forall b : bank_t do s.bank[b].idle_q endforall;
end;

function all_done(s : state_t) : boolean;
begin
  return forall b : bank_t do s.bank[b].done_q endforall;
end;

-- Notices of bank b from oldest to newest: pending queue, bank input
-- register, spine register, ingress queue, input register.
function in_flight(s : state_t; b : bank_t) : tag_t;
var n : 0..QUEUE_DEPTH+UPD_DEPTH+1;
begin
  n := s.bank[b].pend_n;
  if s.bank[b].bin_q.valid then n := n + 1; endif;
  if s.dsp_q[b].valid then n := n + 1; endif;
  for i : 0..QUEUE_DEPTH-1 do
    if i < s.iq_n & s.iq[i].dest = b then n := n + 1; endif;
  endfor;
  if s.in_q.valid & s.in_q.dest = b then n := n + 1; endif;
  return n;
end;

-- Tags are age ranks, so the notices of one bank in path order must carry
-- 0, 1, 2 ... without a gap or a swap.
function in_order(s : state_t; b : bank_t) : boolean;
var next : 0..QUEUE_DEPTH+UPD_DEPTH+1;
begin
  next := 0;
  for i : 0..UPD_DEPTH-1 do
    if i < s.bank[b].pend_n then
      if s.bank[b].pend[i] != next then return false; endif;
      next := next + 1;
    endif;
  endfor;
  if s.bank[b].bin_q.valid then
    if s.bank[b].bin_q.tag != next then return false; endif;
    next := next + 1;
  endif;
  if s.dsp_q[b].valid then
    if s.dsp_q[b].tag != next then return false; endif;
    next := next + 1;
  endif;
  for i : 0..QUEUE_DEPTH-1 do
    if i < s.iq_n & s.iq[i].dest = b then
      if s.iq[i].tag != next then return false; endif;
      next := next + 1;
    endif;
  endfor;
  if s.in_q.valid & s.in_q.dest = b then
    if s.in_q.tag != next then return false; endif;
  endif;
  return true;
end;

function drained(s : state_t) : boolean;
begin
  return s.iq_n = 0
       & !s.in_q.valid
       & forall b : bank_t do
           !s.dsp_q[b].valid & !s.bank[b].bin_q.valid & s.bank[b].pend_n = 0
         endforall;
end;

-- Each retirement moves every younger notice of its bank one rank up.
procedure age(var s : state_t; b : bank_t);
begin
  for i : 0..UPD_DEPTH-1 do
    if i < s.bank[b].pend_n then s.bank[b].pend[i] := s.bank[b].pend[i] - 1; endif;
  endfor;
  if s.bank[b].bin_q.valid then s.bank[b].bin_q.tag := s.bank[b].bin_q.tag - 1; endif;
  if s.dsp_q[b].valid then s.dsp_q[b].tag := s.dsp_q[b].tag - 1; endif;
  for i : 0..QUEUE_DEPTH-1 do
    if i < s.iq_n & s.iq[i].dest = b then s.iq[i].tag := s.iq[i].tag - 1; endif;
  endfor;
  if s.in_q.valid & s.in_q.dest = b then s.in_q.tag := s.in_q.tag - 1; endif;
end;

-- ----------------------------------------------------------------------------
-- Reset
-- ----------------------------------------------------------------------------

procedure reset(var s : state_t; pin : boolean);
begin
  undefine s;
  s.send_credits := 0;

  s.in_q.valid := false;
  s.iq_n       := 0;
  s.owed       := 0;
  s.credit_q   := false;
  s.granted    := false;

  for b : bank_t do
    s.bank_credits[b]      := UPD_DEPTH;
    s.dsp_q[b].valid       := false;
    s.ret_q[b]             := false;
    s.bank[b].state        := B_UNINIT;
    s.bank[b].bin_q.valid  := false;
    s.bank[b].pend_n       := 0;
    s.bank[b].credit_q     := false;
    s.bank[b].init_done_q  := false;
    s.bank[b].idle_q       := false;
    s.bank[b].done_q       := false;
  endfor;

  s.top          := T_START;
  s.stop_count   := 0;
  s.bist_mode_q  := false;
  s.init_start_q := false;
  s.bist_start_q := false;
  s.pin          := pin;
  s.tested       := false;
end;

ruleset pin : boolean do
  startstate "reset"
  begin
    reset(S, pin);
  end;
endruleset;

ruleset pin : boolean do
  rule "mesh_rst_n"
    MID_RUN_RESET
  ==>
  begin
    reset(S, pin);
  end;
endruleset;

-- ----------------------------------------------------------------------------
-- One clock edge
-- ----------------------------------------------------------------------------

ruleset send : send_t; retire : mask_t; finish : mask_t; pin_next : boolean do
  rule "mesh_clk"
    (send = 0 | S.send_credits > 0)
    & forall b : bank_t do
        (bit(retire, b) -> (S.bank[b].state = B_READY & S.bank[b].pend_n > 0))
        & (bit(finish, b) -> (S.bank[b].state = B_INIT | S.bank[b].state = B_BRUN))
      endforall
  ==>
  var
    O         : state_t;
    wanted    : boolean;
    dispatch  : boolean;
    departs   : boolean;
    head_bank : bank_t;
    grant     : boolean;
    dest      : dest_t;
    credits   : queue_n_t;
  begin
    O := S;
    wanted := O.pin & !O.tested;

    -- sender
    credits := O.send_credits;
    if send > 0 then
      credits := credits - 1;
    endif;
    if O.credit_q then
      assert credits < QUEUE_DEPTH "credit pulse while the sender holds every credit";
      credits := credits + 1;
    endif;
    S.send_credits := credits;

    if send > 0 then
      dest := send - 1;
      S.in_q.valid := true;
      S.in_q.dest  := dest;
      if dest < BANKS then
        S.in_q.tag := in_flight(O, dest);
      else
        undefine S.in_q.tag;
      endif;
    else
      S.in_q.valid := false;
      undefine S.in_q.dest;
      undefine S.in_q.tag;
    endif;

    -- ingress head leaves by dispatch or mismatch drop
    dispatch := false;
    departs  := false;
    if O.top = T_FUNC & O.iq_n > 0 then
      if O.iq[0].dest = BANKS then
        departs := true;
      else
        head_bank := O.iq[0].dest;
        if O.bank_credits[head_bank] > 0 then
          departs  := true;
          dispatch := true;
        endif;
      endif;
    endif;

    if departs then
      for i : 0..QUEUE_DEPTH-2 do
        if i + 1 < O.iq_n then
          S.iq[i] := O.iq[i + 1];
        else
          undefine S.iq[i];
        endif;
      endfor;
      undefine S.iq[QUEUE_DEPTH-1];
      S.iq_n := O.iq_n - 1;
    endif;

    if O.in_q.valid then
      assert S.iq_n < QUEUE_DEPTH "notice into a full ingress queue";
      S.iq[S.iq_n].dest := O.in_q.dest;
      if O.in_q.dest < BANKS then
        S.iq[S.iq_n].tag := O.in_q.tag;
      endif;
      S.iq_n := S.iq_n + 1;
    endif;

    -- credits to the sender
    grant := O.top = T_INIT & all_init_done(O) & !O.granted;
    if grant then
      S.granted := true;
    endif;

    if CREDIT_MERGE then
      S.credit_q := O.owed > 0;
      S.owed := O.owed
              - (O.owed > 0 ? 1 : 0)
              + (departs ? 1 : 0)
              + (grant ? QUEUE_DEPTH : 0);
    else
      S.credit_q := O.owed > 0 | departs;
      S.owed := O.owed
              - (O.owed > 0 ? 1 : 0)
              + (grant ? QUEUE_DEPTH : 0);
    endif;

    -- spine per-bank side
    for b : bank_t do
      S.dsp_q[b].valid := false;
      undefine S.dsp_q[b].tag;
      if dispatch then
        if head_bank = b then
          S.dsp_q[b].valid  := true;
          S.dsp_q[b].tag    := O.iq[0].tag;
          S.bank_credits[b] := O.bank_credits[b] - 1;
        endif;
      endif;

      if O.ret_q[b] then
        assert S.bank_credits[b] < UPD_DEPTH "bank credit beyond UPD_DEPTH";
        S.bank_credits[b] := S.bank_credits[b] + 1;
      endif;
      S.ret_q[b] := O.bank[b].credit_q;
    endfor;

    -- banks
    for b : bank_t do
      S.bank[b].bin_q := O.dsp_q[b];

      if bit(retire, b) then
        for i : 0..UPD_DEPTH-2 do
          if i + 1 < O.bank[b].pend_n then
            S.bank[b].pend[i] := O.bank[b].pend[i + 1];
          else
            undefine S.bank[b].pend[i];
          endif;
        endfor;
        undefine S.bank[b].pend[UPD_DEPTH-1];
        S.bank[b].pend_n := O.bank[b].pend_n - 1;
      endif;
      S.bank[b].credit_q := bit(retire, b);

      if O.bank[b].bin_q.valid then
        assert O.bank[b].state = B_READY "notice into a bank that is not ready";
        assert S.bank[b].pend_n < UPD_DEPTH "notice into a full pending queue";
        S.bank[b].pend[S.bank[b].pend_n] := O.bank[b].bin_q.tag;
        S.bank[b].pend_n := S.bank[b].pend_n + 1;
      endif;

      if O.init_start_q then
        assert O.bank[b].state = B_UNINIT "init start to a bank that is not waiting";
      endif;
      if O.bist_start_q then
        assert O.bank[b].state = B_BMODE "bist start to a bank outside bist mode";
      endif;

      switch O.bank[b].state
        case B_UNINIT:
          if O.init_start_q then
            S.bank[b].state := B_INIT;
          elsif O.bist_mode_q then
            S.bank[b].state := B_BMODE;
          endif;
        case B_INIT:
          assert !O.bist_mode_q "bist mode during initialisation";
          if bit(finish, b) then
            S.bank[b].state := B_READY;
          endif;
        case B_READY:
          if O.bist_mode_q then
            assert O.bank[b].pend_n = 0 & !O.bank[b].bin_q.valid
              "bist mode with updates in the bank";
            S.bank[b].state := B_BMODE;
          endif;
        case B_BMODE:
          if !O.bist_mode_q then
            S.bank[b].state := B_UNINIT;
          elsif O.bist_start_q then
            S.bank[b].state := B_BRUN;
          endif;
        case B_BRUN:
          if !O.bist_mode_q then
            S.bank[b].state := B_UNINIT;
          elsif bit(finish, b) then
            S.bank[b].state := B_BDONE;
          endif;
        case B_BDONE:
          if !O.bist_mode_q then
            S.bank[b].state := B_UNINIT;
          endif;
      endswitch;

      S.bank[b].init_done_q := O.bank[b].state = B_READY;
      S.bank[b].done_q      := O.bank[b].state = B_BDONE;
      S.bank[b].idle_q      := O.bank[b].state != B_INIT
                             & O.bank[b].pend_n = 0
                             & !O.bank[b].bin_q.valid;
    endfor;

    -- top control
    S.init_start_q := false;
    S.bist_start_q := false;
    switch O.top
      case T_START:
        if wanted then
          S.top := T_STOP;
          S.stop_count := 0;
        else
          S.init_start_q := true;
          S.top := T_INIT;
        endif;
      case T_INIT:
        if all_init_done(O) then
          S.top := T_FUNC;
        endif;
      case T_FUNC:
        if wanted then
          S.top := T_STOP;
          S.stop_count := 0;
        endif;
      case T_STOP:
        if !wanted then
          S.top := all_init_done(O) ? T_FUNC : T_EXIT;
        elsif O.stop_count = STOP_WAIT & all_idle(O) then
          S.bist_mode_q := true;
          S.top := T_BMODE;
        elsif O.stop_count < STOP_WAIT then
          S.stop_count := O.stop_count + 1;
        endif;
      case T_BMODE:
        if !O.pin then
          S.bist_mode_q := false;
          S.top := T_EXIT;
        else
          S.bist_start_q := true;
          S.top := T_BRUN;
        endif;
      case T_BRUN:
        if !O.pin then
          S.bist_mode_q := false;
          S.top := T_EXIT;
        elsif all_done(O) then
          S.tested := true;
          S.top := T_BDONE;
        endif;
      case T_BDONE:
        if !O.pin then
          S.bist_mode_q := false;
          S.top := T_EXIT;
        endif;
      case T_EXIT:
        S.init_start_q := true;
        S.top := T_INIT;
    endswitch;
    if S.top != T_STOP then
      S.stop_count := 0;
    endif;

    if !O.pin then
      S.tested := false;
    endif;
    S.pin := pin_next;

    -- age ranks after the retirements of this edge
    for b : bank_t do
      if bit(retire, b) then
        assert O.bank[b].pend[0] = 0 "update retired out of order";
        age(S, b);
      endif;
    endfor;
  end;
endruleset;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "sender credits fit the free ingress entries"
  S.send_credits + S.iq_n + (S.in_q.valid ? 1 : 0) <= QUEUE_DEPTH;

invariant "ingress credits are conserved"
  S.send_credits + (S.in_q.valid ? 1 : 0) + S.iq_n + S.owed + (S.credit_q ? 1 : 0)
    + (S.granted ? 0 : QUEUE_DEPTH) = QUEUE_DEPTH;

invariant "bank credits are conserved"
  forall b : bank_t do
    S.bank_credits[b] + (S.dsp_q[b].valid ? 1 : 0) + (S.bank[b].bin_q.valid ? 1 : 0)
      + S.bank[b].pend_n + (S.bank[b].credit_q ? 1 : 0) + (S.ret_q[b] ? 1 : 0) = UPD_DEPTH
  endforall;

invariant "notices of each bank in order with none lost"
  forall b : bank_t do in_order(S, b) endforall;

invariant "no credit before the first initialisation"
  !S.granted -> (S.send_credits = 0 & S.owed = 0 & !S.credit_q);

liveness "credits are granted after reset"
  S.granted;

liveness "held notices drain"
  drained(S);

-- ----------------------------------------------------------------------------
-- Reached situations
-- ----------------------------------------------------------------------------

cover "ingress queue full"
  S.iq_n = QUEUE_DEPTH;

cover "pending queue full"
  exists b : bank_t do S.bank[b].pend_n = UPD_DEPTH endexists;

cover "head waits for its bank credit"
  S.top = T_FUNC & S.iq_n > 0 & S.iq[0].dest < BANKS & S.bank_credits[S.iq[0].dest] = 0;

cover "notice held through a memory test"
  S.top = T_BRUN & S.iq_n > 0;

cover "test run with the pin high through reset"
  S.top = T_BRUN & !S.granted;

cover "notice sent before the grant ends"
  S.granted & S.owed > 0 & (S.in_q.valid | S.iq_n > 0);

cover "mismatch at the ingress head"
  S.iq_n > 0 & S.iq[0].dest = BANKS;
