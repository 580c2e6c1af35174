-- ============================================================================
-- irp_pipe.m
-- Buffer and request pipeline, cycle by cycle
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
  VC_COUNT      : 2;
  SLOT_COUNT    : 3;
  CREDIT_MAX    : 2;
  SEQ_COUNT     : 3;
  ROUTE_CYCLES  : 3;
  HEAD_BOUND    : 6;
  REFUSAL_LIMIT : 3;
  MISS_LIMIT    : 6;
  AGE_LIMIT     : 2;
  STOP_CYCLES   : 2;
  REWIND_HOLD   : 2;

type
  vc_t     : 0..VC_COUNT-1;
  slot_t   : 0..SLOT_COUNT-1;
  seq_t    : 0..SEQ_COUNT-1;
  credit_t : 0..CREDIT_MAX;

  flit_t : record
    vc   : vc_t;
    seq  : seq_t;
    head : boolean;
    tail : boolean;
  end;

  stage_t : record
    valid  : boolean;
    slot   : slot_t;
    flit   : flit_t;
    poison : boolean;
  end;

  meta_t : record
    next      : slot_t;
    head      : boolean;
    tail      : boolean;
    route     : 0..ROUTE_CYCLES+1;
    late      : boolean;
    presented : boolean;
  end;

  list_t : record
    first      : slot_t;
    last       : slot_t;
    count      : 0..CREDIT_MAX;
    spec       : slot_t;
    spec_valid : boolean;
    passed     : boolean;
    age        : 0..AGE_LIMIT;
  end;

  request_t : record
    valid  : boolean;
    vc     : vc_t;
    slot   : slot_t;
    rpt    : boolean;
    poison : boolean;
    oldest : boolean;
    flit   : flit_t;
  end;

  outcome_t : enum { NONE, GRANTED, REFUSED, FORCED, IGNORED };

  phase_t : enum { RUN, STOP, TAILS };

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  -- link partner
  partner_credit : array[vc_t] of credit_t;
  partner_seq    : array[vc_t] of seq_t;
  partner_open   : array[vc_t] of boolean;

  -- receive and write pipeline
  rx          : record
                  valid : boolean;
                  flit  : flit_t;
                  retry : boolean;
                end;
  wp          : stage_t;
  wt          : stage_t;
  port_credit : array[vc_t] of credit_t;
  credit_out  : record
                  valid : boolean;
                  vc    : vc_t;
                end;

  -- buffer and lists
  mem        : array[slot_t] of flit_t;
  meta       : array[slot_t] of meta_t;
  free_entry : array[slot_t] of slot_t;
  free_first : slot_t;
  free_count : 0..SLOT_COUNT;
  list       : array[vc_t] of list_t;

  -- request pipeline
  turn    : vc_t;
  req     : request_t;
  prev    : request_t;
  xb      : stage_t;

  -- rewound flits: cycles until due, waiting, and the earlier of two refusals
  rewind_hold    : array[vc_t] of 0..REWIND_HOLD;
  rewind_pending : array[vc_t] of boolean;
  rewind_first   : vc_t;

  -- allocator
  last_vc      : vc_t;
  last_outcome : outcome_t;
  refusals     : array[vc_t] of 0..REFUSAL_LIMIT;

  -- open packets, crossbar side
  open_packet : array[vc_t] of boolean;
  sink_seq    : array[vc_t] of seq_t;

  -- reset sequencer
  phase      : phase_t;
  stop_count : 0..STOP_CYCLES;

  -- progress
  misses  : array[vc_t] of 0..MISS_LIMIT;
  tracked : array[vc_t] of boolean;
  latency : array[vc_t] of 0..HEAD_BOUND;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function credit_of(v : vc_t) : credit_t;
begin
  if v = 0 then
    return 2;
  end;
  return 1;
end;

-- Position in the VC list, or CREDIT_MAX when the slot is not in it.
function position_of(v : vc_t; s : slot_t) : 0..CREDIT_MAX;
var
  cursor : slot_t;
begin
  if list[v].count = 0 then
    return CREDIT_MAX;
  end;
  cursor := list[v].first;
  for i : 0..CREDIT_MAX-1 do
    if i < list[v].count then
      if cursor = s then
        return i;
      end;
      if i + 1 < list[v].count then
        cursor := meta[cursor].next;
      end;
    end;
  end;
  return CREDIT_MAX;
end;

function spec_position(v : vc_t) : 0..CREDIT_MAX;
begin
  if !list[v].spec_valid then
    return list[v].count;
  end;
  return position_of(v, list[v].spec);
end;

-- A rewound VC waits until its flit is due, and a repeat is held back in
-- the cycle after a request of its own VC.
function eligible(v : vc_t) : boolean;
var
  s : slot_t;
begin
  if !list[v].spec_valid | rewind_hold[v] > 0 then
    return false;
  end;
  s := list[v].spec;
  if !meta[s].head then
    return true;
  end;
  return meta[s].route = 0 & !(meta[s].presented & req.valid & req.vc = v);
end;

function first_evaluation(v : vc_t) : boolean;
begin
  return eligible(v) & meta[list[v].spec].head
       & !meta[list[v].spec].presented;
end;

function rewind_due(v : vc_t) : boolean;
begin
  return eligible(v) & rewind_pending[v];
end;

-- head in its cycle 6, head in its cycle 5, due rewound flit, aged VC, then
-- round-robin
function choose() : vc_t;
var
  v : vc_t;
begin
  for step : 0..VC_COUNT-1 do
    v := (turn + step) % VC_COUNT;
    if first_evaluation(v) & (list[v].passed | meta[list[v].spec].late) then
      return v;
    end;
  end;
  for step : 0..VC_COUNT-1 do
    v := (turn + step) % VC_COUNT;
    if first_evaluation(v) then
      return v;
    end;
  end;
  if forall w : vc_t do rewind_due(w) end then
    return rewind_first;
  end;
  for w : vc_t do
    if rewind_due(w) then
      return w;
    end;
  end;
  for step : 0..VC_COUNT-1 do
    v := (turn + step) % VC_COUNT;
    if eligible(v) & list[v].age = AGE_LIMIT then
      return v;
    end;
  end;
  for step : 0..VC_COUNT-1 do
    v := (turn + step) % VC_COUNT;
    if eligible(v) then
      return v;
    end;
  end;
  error "no eligible VC";
  return 0;
end;

function rx_flits(v : vc_t) : 0..1;
begin
  if rx.valid then
    if rx.flit.vc = v then
      return 1;
    end;
  end;
  return 0;
end;

function xb_flits(v : vc_t) : 0..1;
begin
  if xb.valid then
    if xb.flit.vc = v then
      return 1;
    end;
  end;
  return 0;
end;

function credit_flits(v : vc_t) : 0..1;
begin
  if credit_out.valid then
    if credit_out.vc = v then
      return 1;
    end;
  end;
  return 0;
end;

function in_free_list(s : slot_t) : 0..SLOT_COUNT;
var
  count : 0..SLOT_COUNT;
begin
  count := 0;
  for i : 0..SLOT_COUNT-1 do
    if i < free_count then
      if free_entry[(free_first + i) % SLOT_COUNT] = s then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

function in_lists(s : slot_t) : 0..SLOT_COUNT;
var
  count : 0..SLOT_COUNT;
begin
  count := 0;
  for v : vc_t do
    if position_of(v, s) != CREDIT_MAX then
      count := count + 1;
    end;
  end;
  return count;
end;

function being_written(s : slot_t) : boolean;
begin
  return (wp.valid & wp.slot = s) | (wt.valid & wt.slot = s);
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

startstate
begin
  undefine rx;
  undefine wp;
  undefine wt;
  undefine credit_out;
  undefine mem;
  undefine meta;
  undefine list;
  undefine req;
  undefine prev;
  undefine xb;
  undefine rewind_first;
  rx.valid := false;
  wp.valid := false;
  wt.valid := false;
  credit_out.valid := false;
  req.valid := false;
  prev.valid := false;
  xb.valid := false;

  for v : vc_t do
    partner_credit[v] := credit_of(v);
    partner_seq[v] := 0;
    partner_open[v] := false;
    port_credit[v] := credit_of(v);
    list[v].count := 0;
    list[v].spec_valid := false;
    list[v].passed := false;
    list[v].age := 0;
    rewind_hold[v] := 0;
    rewind_pending[v] := false;
    refusals[v] := 0;
    open_packet[v] := false;
    sink_seq[v] := 0;
    misses[v] := 0;
    tracked[v] := false;
    latency[v] := 0;
  end;

  for s : slot_t do
    free_entry[s] := s;
  end;
  free_first := 0;
  free_count := SLOT_COUNT;

  turn := 0;
  last_vc := 0;
  last_outcome := NONE;
  phase := RUN;
  stop_count := 0;
end;

-- ----------------------------------------------------------------------------
-- One core cycle
-- ----------------------------------------------------------------------------

-- Inputs of the cycle: a link flit on VC arrival (VC_COUNT for none), whether
-- a new head needs the parity retry, whether the allocator has resources for
-- the request it answers, whether a flit rewound now is due one cycle later,
-- and a core reset request to the sequencer.
ruleset arrival : 0..VC_COUNT; tail : boolean; retry : boolean;
        resources : boolean; slow : boolean; reset : boolean do
  rule "clock"
    (arrival = VC_COUNT -> (!tail & !retry))
    & (slow -> (!resources & prev.valid & phase = RUN
                & !(prev.rpt & last_vc = prev.vc & last_outcome = GRANTED)
                & !(!prev.rpt & last_vc = prev.vc & last_outcome = REFUSED)))
    & (arrival < VC_COUNT
       -> (phase = RUN & partner_credit[arrival] > 0
           & (partner_open[arrival] -> (tail & !retry))))
    & (!resources -> (prev.valid & refusals[prev.vc] < REFUSAL_LIMIT))
    & (reset -> (phase = RUN & arrival = VC_COUNT))
  ==>
  var
    outcome  : outcome_t;
    data     : flit_t;
    xb_next  : stage_t;
    wp_next  : stage_t;
    s        : slot_t;
    v        : vc_t;
    position : 0..CREDIT_MAX;
    chosen   : vc_t;
    first    : boolean;
    taken    : boolean;
    due      : array[slot_t] of boolean;
    next_req : request_t;
  begin
    undefine xb_next;
    undefine wp_next;
    undefine next_req;
    xb_next.valid := false;
    wp_next.valid := false;
    next_req.valid := false;

    -- ------------------------------------------------------------------
    -- Credit return seen by the partner
    -- ------------------------------------------------------------------

    if credit_out.valid then
      assert partner_credit[credit_out.vc] < credit_of(credit_out.vc)
        "credit beyond the partition";
      partner_credit[credit_out.vc] := partner_credit[credit_out.vc] + 1;
    end;
    credit_out.valid := false;
    undefine credit_out.vc;

    -- ------------------------------------------------------------------
    -- Crossbar output and slot release
    -- ------------------------------------------------------------------

    if xb.valid & xb.poison then
      v := xb.flit.vc;
      assert open_packet[v] "poisoned tail for a closed packet";
      open_packet[v] := false;

    elsif xb.valid then
      v := xb.flit.vc;
      assert xb.flit.seq = sink_seq[v] "flit lost, duplicated or out of order";
      if open_packet[v] then
        assert !xb.flit.head "head inside an open packet";
      else
        assert xb.flit.head "body without a head";
      end;
      open_packet[v] := !xb.flit.tail;
      sink_seq[v] := (sink_seq[v] + 1) % SEQ_COUNT;

      if phase = RUN then
        free_entry[(free_first + free_count) % SLOT_COUNT] := xb.slot;
        free_count := free_count + 1;
        undefine mem[xb.slot];
        undefine meta[xb.slot];

        credit_out.valid := true;
        credit_out.vc := v;
        port_credit[v] := port_credit[v] + 1;
      end;
    end;

    -- ------------------------------------------------------------------
    -- Allocator answer to the previous cycle's request
    -- ------------------------------------------------------------------

    if !prev.valid then
      outcome := NONE;
    elsif prev.rpt & last_vc = prev.vc & last_outcome = GRANTED then
      outcome := IGNORED;
    elsif !prev.rpt & last_vc = prev.vc & last_outcome = REFUSED then
      outcome := FORCED;
    elsif resources then
      outcome := GRANTED;
    else
      outcome := REFUSED;
    end;

    if outcome = GRANTED then
      refusals[prev.vc] := 0;
    elsif outcome = REFUSED then
      refusals[prev.vc] := refusals[prev.vc] + 1;
    end;

    if prev.valid then
      last_vc := prev.vc;
    else
      last_vc := 0;
    end;
    last_outcome := outcome;

    -- ------------------------------------------------------------------
    -- Port takes the answer
    -- ------------------------------------------------------------------

    if prev.valid & phase != RUN then
      v := prev.vc;
      if outcome = GRANTED & prev.poison then
        xb_next.valid := true;
        xb_next.poison := true;
        xb_next.flit.vc := v;
        xb_next.flit.head := false;
        xb_next.flit.tail := true;
      elsif outcome = GRANTED then
        if !prev.oldest then
          error "granted flit is not the oldest of its VC";
        end;
        xb_next.valid := true;
        xb_next.slot := prev.slot;
        xb_next.flit := prev.flit;
        xb_next.poison := false;
      end;

    elsif prev.valid then
      v := prev.vc;

      -- progress count
      if outcome = GRANTED then
        misses[v] := 0;
      elsif misses[v] = MISS_LIMIT then
        error "VC refused without end";
      else
        misses[v] := misses[v] + 1;
      end;

      if outcome = GRANTED then
        if list[v].count = 0 then
          error "grant for an empty VC";
        end;
        if list[v].first != prev.slot then
          error "granted flit is not the oldest of its VC";
        end;

        -- The macro is written at the end of the cycle, so a read of the
        -- slot being written comes from the write-through register.
        if wt.valid & wt.slot = prev.slot then
          data := wt.flit;
        elsif isundefined(mem[prev.slot].vc) then
          error "read of a slot not yet written";
        else
          data := mem[prev.slot];
        end;
        xb_next.valid := true;
        xb_next.slot := prev.slot;
        xb_next.flit := data;
        xb_next.poison := false;

        -- unlink
        if list[v].spec_valid & list[v].spec = prev.slot then
          if list[v].count > 1 then
            list[v].spec := meta[prev.slot].next;
          else
            list[v].spec_valid := false;
            undefine list[v].spec;
          end;
        end;
        if list[v].count > 1 then
          list[v].first := meta[prev.slot].next;
        else
          undefine list[v].first;
          undefine list[v].last;
        end;
        undefine meta[prev.slot].next;
        list[v].count := list[v].count - 1;

        if req.valid & req.vc = v & req.slot = prev.slot then
          error "granted flit presented again";
        end;

      else
        position := position_of(v, prev.slot);
        if position = CREDIT_MAX then
          error "refusal of a flit not in its list";
        end;

        -- rewind
        if position < spec_position(v) then
          assert position = 0 "rewind to a flit behind the oldest of its VC";
          list[v].spec := prev.slot;
          list[v].spec_valid := true;
          assert !rewind_pending[v] "rewind of a VC whose rewound flit waits";
          if exists w : vc_t do rewind_pending[w] end then
            rewind_first := 1 - v;
          end;
          rewind_pending[v] := true;
          if slow then
            rewind_hold[v] := 2;
          else
            rewind_hold[v] := 1;
          end;
        end;
      end;
    end;

    -- ------------------------------------------------------------------
    -- Buffer write through the write-through register
    -- ------------------------------------------------------------------

    if wt.valid then
      mem[wt.slot] := wt.flit;
    end;

    -- ------------------------------------------------------------------
    -- Route pipeline
    -- ------------------------------------------------------------------

    for slot : slot_t do
      due[slot] := false;
      if !isundefined(meta[slot].route) then
        if meta[slot].route > 0 then
          meta[slot].route := meta[slot].route - 1;
          due[slot] := meta[slot].route = 0;
        end;
      end;
    end;

    -- ------------------------------------------------------------------
    -- Slot allocation and list append from the input register
    -- ------------------------------------------------------------------

    if rx.valid then
      if free_count = 0 then
        error "no free slot for a credited flit";
      end;
      s := free_entry[free_first];
      undefine free_entry[free_first];
      free_first := (free_first + 1) % SLOT_COUNT;
      free_count := free_count - 1;

      v := rx.flit.vc;
      meta[s].head := rx.flit.head;
      meta[s].tail := rx.flit.tail;
      meta[s].late := rx.retry;
      meta[s].presented := false;
      if rx.flit.head then
        if rx.retry then
          meta[s].route := ROUTE_CYCLES + 1;
        else
          meta[s].route := ROUTE_CYCLES;
        end;
      else
        meta[s].route := 0;
      end;

      if list[v].count = 0 then
        list[v].first := s;
      else
        meta[list[v].last].next := s;
      end;
      list[v].last := s;
      list[v].count := list[v].count + 1;
      if !list[v].spec_valid then
        list[v].spec := s;
        list[v].spec_valid := true;
      end;

      wp_next.valid := true;
      wp_next.slot := s;
      wp_next.flit := rx.flit;
      wp_next.poison := false;
    end;

    wt := wp;
    wp := wp_next;
    if !wt.valid then
      undefine wt;
      wt.valid := false;
    end;
    if !wp.valid then
      undefine wp;
      wp.valid := false;
    end;

    -- ------------------------------------------------------------------
    -- Request for the next cycle
    -- ------------------------------------------------------------------

    if phase = TAILS then
      -- one poisoned tail in flight per VC, so none is presented twice
      for w : vc_t do
        if !next_req.valid & open_packet[w]
           & !(req.valid & req.vc = w) & !(xb_next.valid & xb_next.flit.vc = w)
        then
          next_req.valid := true;
          next_req.vc := w;
          next_req.rpt := false;
          next_req.poison := true;
        end;
      end;

    elsif phase = STOP | reset then
      -- requests stop, and the head bound no longer applies
      for w : vc_t do
        list[w].passed := false;
        list[w].age := 0;
        tracked[w] := false;
      end;

    elsif exists w : vc_t do eligible(w) end then
      chosen := choose();
      s := list[chosen].spec;
      next_req.valid := true;
      next_req.vc := chosen;
      next_req.slot := s;
      next_req.rpt := meta[s].head & meta[s].presented;
      next_req.poison := false;

      -- head latency
      for w : vc_t do
        if tracked[w] then
          if w = chosen then
            assert latency[w] + 1 <= HEAD_BOUND "head requested after cycle 6";
            tracked[w] := false;
          end;
        end;
      end;

      -- Aging and passed heads. Only a head in its first evaluation or a
      -- due rewound flit may pass an aged VC.
      first := first_evaluation(chosen);
      taken := rewind_due(chosen);
      for w : vc_t do
        list[w].passed := w != chosen & first_evaluation(w);
        if w = chosen | !eligible(w) then
          list[w].age := 0;
        elsif list[w].age < AGE_LIMIT then
          list[w].age := list[w].age + 1;
        elsif !first & !taken then
          error "aged VC passed over";
        end;
      end;

      if meta[s].head then
        meta[s].presented := true;
        meta[s].late := false;
      end;
      if taken then
        rewind_pending[chosen] := false;
        undefine rewind_first;
      end;
      if list[chosen].count > 1 & s != list[chosen].last then
        list[chosen].spec := meta[s].next;
      else
        list[chosen].spec_valid := false;
        undefine list[chosen].spec;
      end;
      -- A head taken in the cycle its route arrives leaves the round-robin
      -- pointer where it was.
      if !(first & due[s]) then
        turn := (chosen + 1) % VC_COUNT;
      end;
    else
      for w : vc_t do
        list[w].passed := false;
        list[w].age := 0;
      end;
    end;

    for w : vc_t do
      if tracked[w] then
        if latency[w] + 1 >= HEAD_BOUND then
          error "head not requested by cycle 6";
        end;
        latency[w] := latency[w] + 1;
      else
        latency[w] := 0;
      end;
    end;

    prev := req;
    req := next_req;
    if !prev.valid then
      undefine prev;
      prev.valid := false;
    end;
    if !req.valid then
      undefine req;
      req.valid := false;
    end;
    xb := xb_next;
    if !xb.valid then
      undefine xb;
      xb.valid := false;
    end;

    -- ------------------------------------------------------------------
    -- Link input
    -- ------------------------------------------------------------------

    undefine rx;
    rx.valid := false;
    if arrival < VC_COUNT then
      if port_credit[arrival] = 0 then
        error "flit arrived without a credit";
      end;
      port_credit[arrival] := port_credit[arrival] - 1;
      partner_credit[arrival] := partner_credit[arrival] - 1;

      rx.valid := true;
      rx.flit.vc := arrival;
      rx.flit.seq := partner_seq[arrival];
      rx.flit.head := !partner_open[arrival];
      rx.flit.tail := tail;
      rx.retry := retry;
      partner_seq[arrival] := (partner_seq[arrival] + 1) % SEQ_COUNT;
      partner_open[arrival] := !tail;

      -- A head with no earlier flit of its VC waiting must meet the bound.
      if rx.flit.head & list[arrival].count = 0 & phase = RUN then
        tracked[arrival] := true;
        latency[arrival] := 1;
      end;
    end;

    -- ------------------------------------------------------------------
    -- Core reset sequencer
    -- ------------------------------------------------------------------

    -- From the reset request on, only the request still to be answered
    -- and the flit on the crossbar are kept. The request takes its flit
    -- and its place in the list along, and the tables are cleared at once
    -- to keep the state space small.
    if reset then
      if prev.valid then
        if wt.valid & wt.slot = prev.slot then
          prev.flit := wt.flit;
        elsif isundefined(mem[prev.slot].vc) then
          error "read of a slot not yet written";
        else
          prev.flit := mem[prev.slot];
        end;
        prev.oldest := list[prev.vc].count > 0 & list[prev.vc].first = prev.slot;
        prev.poison := false;
      end;

      undefine rx;
      rx.valid := false;
      undefine wp;
      wp.valid := false;
      undefine wt;
      wt.valid := false;
      undefine credit_out;
      credit_out.valid := false;
      undefine mem;
      undefine meta;
      undefine list;
      undefine free_entry;
      for slot : slot_t do
        free_entry[slot] := slot;
      end;
      free_first := 0;
      free_count := SLOT_COUNT;
      turn := 0;
      for w : vc_t do
        list[w].count := 0;
        list[w].spec_valid := false;
        list[w].passed := false;
        list[w].age := 0;
        rewind_hold[w] := 0;
        rewind_pending[w] := false;
        port_credit[w] := 0;
        partner_credit[w] := 0;
        misses[w] := 0;
      end;
      undefine rewind_first;
      phase := STOP;
      stop_count := STOP_CYCLES;

    elsif phase = STOP & stop_count > 1 then
      stop_count := stop_count - 1;

    elsif phase = STOP then
      -- core enters reset
      if prev.valid | xb.valid then
        error "granted flit lost in reset";
      end;
      assert !req.valid "request presented into reset";

      -- The partner's stored flits are lost. It is taken to start a new
      -- packet on every VC once lnk_rdy_o rises. The refusal bound counts
      -- refusals of one waiting flit, so it restarts with the emptied buffer.
      for w : vc_t do
        partner_open[w] := false;
        sink_seq[w] := partner_seq[w];
        refusals[w] := 0;
      end;
      stop_count := 0;
      phase := TAILS;

    elsif phase = TAILS
          & !req.valid & !prev.valid & !xb.valid
          & forall w : vc_t do !open_packet[w] end then
      -- lnk_rdy_o rises and the credits are returned. Flit numbers are a
      -- checking aid only, and restart with the empty port.
      for w : vc_t do
        partner_credit[w] := credit_of(w);
        port_credit[w] := credit_of(w);
        partner_seq[w] := 0;
        sink_seq[w] := 0;
      end;
      phase := RUN;
    end;

    -- idle state to canonical values
    if last_outcome = NONE | !prev.valid then
      last_vc := 0;
      last_outcome := NONE;
    end;
    for w : vc_t do
      if rewind_hold[w] > 0 then
        rewind_hold[w] := rewind_hold[w] - 1;
      end;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Invariants
-- ----------------------------------------------------------------------------

invariant "slot free, listed or leaving, exactly once"
  phase = RUN ->
  forall s : slot_t do
    in_free_list(s) + in_lists(s)
      + ((xb.valid & xb.slot = s) ? 1 : 0) = 1
  end;

invariant "slot count matches the tables"
  phase = RUN ->
  free_count + list[0].count + list[1].count + (xb.valid ? 1 : 0)
    = SLOT_COUNT;

invariant "stored data belongs to its list position"
  phase = RUN ->
  forall v : vc_t do
    forall s : slot_t do
      position_of(v, s) != CREDIT_MAX
      -> ((isundefined(mem[s].vc) -> being_written(s))
          & (!isundefined(mem[s].vc)
             -> (mem[s].vc = v
                 & mem[s].seq
                   = (sink_seq[v] + xb_flits(v) + position_of(v, s))
                     % SEQ_COUNT)))
    end
  end;

invariant "free slots hold no data"
  phase = RUN ->
  forall s : slot_t do
    in_free_list(s) = 1 -> (isundefined(mem[s].vc) & !being_written(s))
  end;

invariant "no flit lost or duplicated"
  phase = RUN ->
  forall v : vc_t do
    (sink_seq[v] + xb_flits(v) + list[v].count + rx_flits(v)) % SEQ_COUNT
      = partner_seq[v]
  end;

invariant "credits conserved"
  phase = RUN ->
  forall v : vc_t do
    partner_credit[v] + credit_flits(v) + rx_flits(v) + list[v].count
      + xb_flits(v) = credit_of(v)
    & port_credit[v] = partner_credit[v] + credit_flits(v)
  end;

invariant "speculative pointer inside its list"
  forall v : vc_t do
    list[v].spec_valid -> position_of(v, list[v].spec) != CREDIT_MAX
  end;

-- Rumur checks that a drained state is reachable from every state.
liveness "port can drain"
  phase = RUN & !rx.valid & !xb.valid & !req.valid & !prev.valid
  & forall v : vc_t do list[v].count = 0 end;
