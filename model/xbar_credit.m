const
  SLICES: 2;
  REQUESTS: 3;
  OTHER_REQUESTS: 1;
  XQ_DEPTH: 2;
  IN_DEPTH: 2;
  PULSE_STAGES: 2;

  -- must equal (SLICES + 1) ^ SLICES and 2 ^ SLICES
  SEND_CHOICES: 9;
  FLAG_CHOICES: 4;

type
  slice_t: 0..SLICES-1;
  seq_t: 0..REQUESTS-1;
  xq_count_t: 0..XQ_DEPTH;
  in_count_t: 0..IN_DEPTH;
  stage_t: 1..PULSE_STAGES;
  send_choice_t: 0..SEND_CHOICES-1;
  flag_choice_t: 0..FLAG_CHOICES-1;

  -- place counts the older responses of the pair still ahead
  message_t: record
    src: slice_t;
    seq: seq_t;
    dest: slice_t;
    reprobed: boolean;
    place: 0..XQ_DEPTH;
  end;

  reg_t: record
    full: boolean;
    msg: message_t;
  end;

  xq_t: record
    count: xq_count_t;
    slot: array [0..XQ_DEPTH-1] of message_t;
  end;

  fifo_t: record
    count: in_count_t;
    slot: array [0..IN_DEPTH-1] of message_t;
  end;

  pulses_t: array [stage_t] of boolean;

var
  drained: boolean;
  next_seq: array [slice_t] of 0..REQUESTS;
  open: array [slice_t] of array [seq_t] of boolean;

  -- request network
  req_out: array [slice_t] of reg_t;
  req_credit: array [slice_t] of array [slice_t] of xq_count_t;
  req_credit_pulse: array [slice_t] of array [slice_t] of pulses_t;
  req_xq: array [slice_t] of array [slice_t] of xq_t;
  req_rr: array [slice_t] of slice_t;
  req_fifo_credit: array [slice_t] of in_count_t;
  req_fifo_pulse: array [slice_t] of pulses_t;
  req_in: array [slice_t] of reg_t;
  req_fifo: array [slice_t] of fifo_t;

  -- home remap stages
  stage1: array [slice_t] of reg_t;
  stage2: array [slice_t] of reg_t;
  reprobe: array [slice_t] of reg_t;

  -- response network
  rsp_out: array [slice_t] of reg_t;
  rsp_credit: array [slice_t] of array [slice_t] of xq_count_t;
  rsp_credit_pulse: array [slice_t] of array [slice_t] of pulses_t;
  rsp_xq: array [slice_t] of array [slice_t] of xq_t;
  rsp_rr: array [slice_t] of slice_t;
  rsp_fifo_credit: array [slice_t] of in_count_t;
  rsp_fifo_pulse: array [slice_t] of pulses_t;
  rsp_in: array [slice_t] of reg_t;
  rsp_fifo: array [slice_t] of fifo_t;

-- queues

procedure xq_push(var q: xq_t; m: message_t);
begin
  if q.count = XQ_DEPTH then
    error "message pushed into a full crosspoint queue";
  end;
  q.slot[q.count] := m;
  q.count := q.count + 1;
end;

procedure xq_pop(var q: xq_t);
begin
  for i: 0..XQ_DEPTH-2 do
    if i + 1 < q.count then
      q.slot[i] := q.slot[i + 1];
    end;
  end;
  q.count := q.count - 1;
  undefine q.slot[q.count];
end;

procedure fifo_push(var q: fifo_t; m: message_t);
begin
  if q.count = IN_DEPTH then
    error "message pushed into a full slice input fifo";
  end;
  q.slot[q.count] := m;
  q.count := q.count + 1;
end;

procedure fifo_pop(var q: fifo_t);
begin
  for i: 0..IN_DEPTH-2 do
    if i + 1 < q.count then
      q.slot[i] := q.slot[i + 1];
    end;
  end;
  q.count := q.count - 1;
  undefine q.slot[q.count];
end;

procedure clear_reg(var r: reg_t);
begin
  r.full := false;
  undefine r.msg;
end;

procedure load_reg(var r: reg_t; m: message_t);
begin
  if r.full then
    error "message written into a busy register";
  end;
  r.full := true;
  r.msg := m;
end;

-- credit pulse shift registers

function pulse_count(p: pulses_t): 0..PULSE_STAGES;
var n: 0..PULSE_STAGES;
begin
  n := 0;
  for i: stage_t do
    if p[i] then
      n := n + 1;
    end;
  end;
  return n;
end;

procedure pulse_shift(var p: pulses_t; var arrive: boolean);
var i: stage_t;
begin
  arrive := p[PULSE_STAGES];
  i := PULSE_STAGES;
  while i > 1 do
    p[i] := p[i - 1];
    i := i - 1;
  end;
  p[1] := false;
end;

procedure pulse_send(var p: pulses_t);
begin
  if p[1] then
    error "two credit pulses in one cycle on one wire";
  end;
  p[1] := true;
end;

-- one choice digit per slice

function power(base: 0..8; e: 0..8): 0..4096;
var r: 0..4096;
    n: 0..8;
begin
  r := 1;
  n := e;
  while n > 0 do
    r := r * base;
    n := n - 1;
  end;
  return r;
end;

function digit(c: 0..4095; base: 0..8; index: slice_t): 0..7;
begin
  return (c / power(base, index)) % base;
end;

-- slice 0 sends enough requests to stall a home
function budget(s: slice_t): 0..REQUESTS;
begin
  if s = 0 then
    return REQUESTS;
  end;
  return OTHER_REQUESTS;
end;

-- ghost checks

function matches(r: reg_t; s: slice_t; k: seq_t): 0..1;
begin
  if r.full then
    if r.msg.src = s & r.msg.seq = k then
      return 1;
    end;
  end;
  return 0;
end;

function copies(s: slice_t; k: seq_t): 0..64;
var n: 0..64;
begin
  n := 0;
  for a: slice_t do
    n := n + matches(req_out[a], s, k) + matches(req_in[a], s, k) + matches(stage1[a], s, k)
           + matches(stage2[a], s, k) + matches(reprobe[a], s, k) + matches(rsp_out[a], s, k)
           + matches(rsp_in[a], s, k);
    for i: 0..IN_DEPTH-1 do
      if i < req_fifo[a].count then
        if req_fifo[a].slot[i].src = s & req_fifo[a].slot[i].seq = k then n := n + 1; end;
      end;
      if i < rsp_fifo[a].count then
        if rsp_fifo[a].slot[i].src = s & rsp_fifo[a].slot[i].seq = k then n := n + 1; end;
      end;
    end;
    for b: slice_t do
      for i: 0..XQ_DEPTH-1 do
        if i < req_xq[a][b].count then
          if req_xq[a][b].slot[i].src = s & req_xq[a][b].slot[i].seq = k then n := n + 1; end;
        end;
        if i < rsp_xq[a][b].count then
          if rsp_xq[a][b].slot[i].src = s & rsp_xq[a][b].slot[i].seq = k then n := n + 1; end;
        end;
      end;
    end;
  end;
  return n;
end;

-- older request of the pair still on its way
function older_request_behind(m: message_t): boolean;
begin
  if req_out[m.src].full then
    if req_out[m.src].msg.dest = m.dest & req_out[m.src].msg.seq < m.seq then
      return true;
    end;
  end;
  for i: 0..XQ_DEPTH-1 do
    if i < req_xq[m.dest][m.src].count then
      if req_xq[m.dest][m.src].slot[i].seq < m.seq then
        return true;
      end;
    end;
  end;
  return false;
end;

-- older request of the pair in rsp_out[h] still in the home pipeline
function overtaken(h: slice_t): boolean;
var m: message_t;
begin
  m := rsp_out[h].msg;
  return (reprobe[h].full & reprobe[h].msg.src = m.src & reprobe[h].msg.seq < m.seq)
       | (stage1[h].full & stage1[h].msg.src = m.src & stage1[h].msg.seq < m.seq)
       | (stage2[h].full & stage2[h].msg.src = m.src & stage2[h].msg.seq < m.seq);
end;

function all_done(): boolean;
begin
  for s: slice_t do
    if next_seq[s] != budget(s) then
      return false;
    end;
    for k: seq_t do
      if open[s][k] then
        return false;
      end;
    end;
  end;
  return true;
end;

function finished(): boolean;
begin
  if !all_done() then
    return false;
  end;
  for s: slice_t do
    if pulse_count(req_fifo_pulse[s]) + pulse_count(rsp_fifo_pulse[s]) > 0 then
      return false;
    end;
    for d: slice_t do
      if pulse_count(req_credit_pulse[s][d]) + pulse_count(rsp_credit_pulse[s][d]) > 0 then
        return false;
      end;
    end;
  end;
  return true;
end;

-- choices that change nothing are left out to keep the rule count down
function choice_useful(sends: send_choice_t; takes: flag_choice_t; reprobes: flag_choice_t): boolean;
var d: 0..7;
begin
  for s: slice_t do
    d := digit(sends, SLICES + 1, s);
    if d > 0 then
      if next_seq[s] = budget(s) then
        return false;
      end;
      if req_credit[s][d - 1] = 0 then
        return false;
      end;
    end;
    if digit(takes, 2, s) = 1 & rsp_fifo[s].count = 0 & !rsp_in[s].full then
      return false;
    end;
    if digit(reprobes, 2, s) = 1 then
      if !stage2[s].full then
        return false;
      end;
      if stage2[s].msg.reprobed then
        return false;
      end;
    end;
  end;
  return true;
end;

startstate "reset"
begin
  assert SEND_CHOICES = power(SLICES + 1, SLICES) & FLAG_CHOICES = power(2, SLICES)
    "choice counts do not match SLICES";
  drained := false;
  undefine req_out;
  undefine req_in;
  undefine req_fifo;
  undefine req_xq;
  undefine stage1;
  undefine stage2;
  undefine reprobe;
  undefine rsp_out;
  undefine rsp_in;
  undefine rsp_fifo;
  undefine rsp_xq;
  for s: slice_t do
    next_seq[s] := 0;
    for k: seq_t do
      open[s][k] := false;
    end;
    req_out[s].full := false;
    req_in[s].full := false;
    stage1[s].full := false;
    stage2[s].full := false;
    reprobe[s].full := false;
    rsp_out[s].full := false;
    rsp_in[s].full := false;
    req_rr[s] := 0;
    rsp_rr[s] := 0;
    req_fifo_credit[s] := IN_DEPTH;
    rsp_fifo_credit[s] := IN_DEPTH;
    req_fifo[s].count := 0;
    rsp_fifo[s].count := 0;
    for i: stage_t do
      req_fifo_pulse[s][i] := false;
      rsp_fifo_pulse[s][i] := false;
    end;
    for d: slice_t do
      req_credit[s][d] := XQ_DEPTH;
      rsp_credit[s][d] := XQ_DEPTH;
      req_xq[s][d].count := 0;
      rsp_xq[s][d].count := 0;
      for i: stage_t do
        req_credit_pulse[s][d][i] := false;
        rsp_credit_pulse[s][d][i] := false;
      end;
    end;
  end;
end;

ruleset sends: send_choice_t; takes: flag_choice_t; reprobes: flag_choice_t do
  rule "clk"
    !finished() & choice_useful(sends, takes, reprobes)
  ==>
  var
    req_credit_arrive: array [slice_t] of array [slice_t] of boolean;
    rsp_credit_arrive: array [slice_t] of array [slice_t] of boolean;
    req_fifo_arrive: array [slice_t] of boolean;
    rsp_fifo_arrive: array [slice_t] of boolean;
    req_grant_ok: array [slice_t] of boolean;
    rsp_grant_ok: array [slice_t] of boolean;
    m: message_t;
    g: slice_t;
    found: boolean;
    stall: boolean;
    new_reprobe: reg_t;
    d: 0..7;
  begin
    -- counters decide with their start-of-cycle value, pulses add at the end
    for s: slice_t do
      req_grant_ok[s] := req_fifo_credit[s] > 0;
      rsp_grant_ok[s] := rsp_fifo_credit[s] > 0;
      pulse_shift(req_fifo_pulse[s], req_fifo_arrive[s]);
      pulse_shift(rsp_fifo_pulse[s], rsp_fifo_arrive[s]);
      for t: slice_t do
        pulse_shift(req_credit_pulse[s][t], req_credit_arrive[s][t]);
        pulse_shift(rsp_credit_pulse[s][t], rsp_credit_arrive[s][t]);
      end;
    end;

    -- source turns a response into an edge record
    for s: slice_t do
      if digit(takes, 2, s) = 1 then
        if rsp_fifo[s].count > 0 then
          m := rsp_fifo[s].slot[0];
          fifo_pop(rsp_fifo[s]);
        else
          m := rsp_in[s].msg;
          clear_reg(rsp_in[s]);
        end;
        if !open[m.src][m.seq] then
          error "response consumed for a request that is not open";
        end;
        open[m.src][m.seq] := false;
        pulse_send(rsp_fifo_pulse[s]);
      end;
      if rsp_in[s].full then
        fifo_push(rsp_fifo[s], rsp_in[s].msg);
        clear_reg(rsp_in[s]);
      end;
    end;

    -- response arbiter per source slice
    for s: slice_t do
      found := false;
      for i: slice_t do
        if !found & rsp_xq[s][(rsp_rr[s] + i) % SLICES].count > 0 then
          g := (rsp_rr[s] + i) % SLICES;
          found := true;
        end;
      end;
      if found & rsp_grant_ok[s] then
        m := rsp_xq[s][g].slot[0];
        xq_pop(rsp_xq[s][g]);
        if m.src != s | m.dest != g then
          error "response delivered to the wrong source";
        end;
        if m.place != 0 then
          error "response overtook an older response of the same pair";
        end;
        for i: 0..XQ_DEPTH-1 do
          if i < rsp_xq[s][g].count then
            rsp_xq[s][g].slot[i].place := rsp_xq[s][g].slot[i].place - 1;
          end;
        end;
        if rsp_out[g].full then
          if rsp_out[g].msg.src = s then
            rsp_out[g].msg.place := rsp_out[g].msg.place - 1;
          end;
        end;
        load_reg(rsp_in[s], m);
        pulse_send(rsp_credit_pulse[g][s]);
        rsp_fifo_credit[s] := rsp_fifo_credit[s] - 1;
        rsp_rr[s] := (g + 1) % SLICES;
      end;
    end;

    -- xbar_rsp_out crosses the spine
    for h: slice_t do
      if rsp_out[h].full then
        xq_push(rsp_xq[rsp_out[h].msg.src][h], rsp_out[h].msg);
        clear_reg(rsp_out[h]);
      end;
    end;

    -- home remap
    for h: slice_t do
      stall := false;
      if stage2[h].full & digit(reprobes, 2, h) = 0 then
        stall := rsp_credit[h][stage2[h].msg.src] = 0;
      end;
      if !stall then
        clear_reg(new_reprobe);
        if stage2[h].full then
          m := stage2[h].msg;
          if m.dest != h then
            error "request answered by the wrong home";
          end;
          if digit(reprobes, 2, h) = 1 then
            m.reprobed := true;
            load_reg(new_reprobe, m);
          else
            undefine m.reprobed;
            m.place := rsp_xq[m.src][h].count;
            if rsp_credit[h][m.src] = 0 then
              error "response sent without a credit";
            end;
            rsp_credit[h][m.src] := rsp_credit[h][m.src] - 1;
            load_reg(rsp_out[h], m);
          end;
        end;
        clear_reg(stage2[h]);
        if stage1[h].full then
          load_reg(stage2[h], stage1[h].msg);
          clear_reg(stage1[h]);
        end;
        if reprobe[h].full then
          load_reg(stage1[h], reprobe[h].msg);
          clear_reg(reprobe[h]);
        elsif req_fifo[h].count > 0 then
          load_reg(stage1[h], req_fifo[h].slot[0]);
          fifo_pop(req_fifo[h]);
          pulse_send(req_fifo_pulse[h]);
        elsif req_in[h].full then
          load_reg(stage1[h], req_in[h].msg);
          clear_reg(req_in[h]);
          pulse_send(req_fifo_pulse[h]);
        end;
        if new_reprobe.full then
          load_reg(reprobe[h], new_reprobe.msg);
        end;
      end;
      if req_in[h].full then
        fifo_push(req_fifo[h], req_in[h].msg);
        clear_reg(req_in[h]);
      end;
    end;

    -- request arbiter per home slice
    for h: slice_t do
      found := false;
      for i: slice_t do
        if !found & req_xq[h][(req_rr[h] + i) % SLICES].count > 0 then
          g := (req_rr[h] + i) % SLICES;
          found := true;
        end;
      end;
      if found & req_grant_ok[h] then
        m := req_xq[h][g].slot[0];
        xq_pop(req_xq[h][g]);
        if m.src != g | m.dest != h then
          error "request delivered to the wrong home";
        end;
        if older_request_behind(m) then
          error "request overtook an older request of the same pair";
        end;
        load_reg(req_in[h], m);
        pulse_send(req_credit_pulse[g][h]);
        req_fifo_credit[h] := req_fifo_credit[h] - 1;
        req_rr[h] := (g + 1) % SLICES;
      end;
    end;

    -- xbar_req_out crosses the spine
    for s: slice_t do
      if req_out[s].full then
        xq_push(req_xq[req_out[s].msg.dest][s], req_out[s].msg);
        clear_reg(req_out[s]);
      end;
    end;

    -- sampler sends the next request of the source
    for s: slice_t do
      d := digit(sends, SLICES + 1, s);
      if d > 0 then
        m.src := s;
        m.seq := next_seq[s];
        m.dest := d - 1;
        m.reprobed := false;
        undefine m.place;
        if req_credit[s][m.dest] = 0 then
          error "request sent without a credit";
        end;
        req_credit[s][m.dest] := req_credit[s][m.dest] - 1;
        load_reg(req_out[s], m);
        open[s][m.seq] := true;
        next_seq[s] := next_seq[s] + 1;
      end;
    end;

    -- returned credits
    for s: slice_t do
      if req_fifo_arrive[s] then
        if req_fifo_credit[s] = IN_DEPTH then
          error "request fifo credit overflow";
        end;
        req_fifo_credit[s] := req_fifo_credit[s] + 1;
      end;
      if rsp_fifo_arrive[s] then
        if rsp_fifo_credit[s] = IN_DEPTH then
          error "response fifo credit overflow";
        end;
        rsp_fifo_credit[s] := rsp_fifo_credit[s] + 1;
      end;
      for t: slice_t do
        if req_credit_arrive[s][t] then
          if req_credit[s][t] = XQ_DEPTH then
            error "request crosspoint credit overflow";
          end;
          req_credit[s][t] := req_credit[s][t] + 1;
        end;
        if rsp_credit_arrive[s][t] then
          if rsp_credit[s][t] = XQ_DEPTH then
            error "response crosspoint credit overflow";
          end;
          rsp_credit[s][t] := rsp_credit[s][t] + 1;
        end;
      end;
    end;
  end;
end;

-- a drained batch toggles a bit forever, so the stuttering check accepts it
rule "batch drained"
  finished()
==>
begin
  drained := !drained;
end;

-- credits, pulses and messages holding a credit add up to the depth
invariant "request crosspoint credits conserved"
  forall s: slice_t do forall d: slice_t do
    req_credit[s][d] + pulse_count(req_credit_pulse[s][d]) + req_xq[d][s].count
      + ((req_out[s].full & req_out[s].msg.dest = d) ? 1 : 0) = XQ_DEPTH
  endforall endforall;

invariant "response crosspoint credits conserved"
  forall h: slice_t do forall s: slice_t do
    rsp_credit[h][s] + pulse_count(rsp_credit_pulse[h][s]) + rsp_xq[s][h].count
      + ((rsp_out[h].full & rsp_out[h].msg.src = s) ? 1 : 0) = XQ_DEPTH
  endforall endforall;

invariant "request fifo credits conserved"
  forall d: slice_t do
    req_fifo_credit[d] + pulse_count(req_fifo_pulse[d]) + req_fifo[d].count
      + (req_in[d].full ? 1 : 0) = IN_DEPTH
  endforall;

invariant "response fifo credits conserved"
  forall s: slice_t do
    rsp_fifo_credit[s] + pulse_count(rsp_fifo_pulse[s]) + rsp_fifo[s].count
      + (rsp_in[s].full ? 1 : 0) = IN_DEPTH
  endforall;

invariant "no lost or duplicated message"
  forall s: slice_t do forall k: seq_t do
    copies(s, k) = (open[s][k] ? 1 : 0)
  endforall endforall;

liveness "every request answered" all_done();

-- corners the sizes must reach
cover "home stalled on its response output"
  exists h: slice_t do stage2[h].full & rsp_credit[h][stage2[h].msg.src] = 0 endexists;

cover "request crosspoint queue full"
  exists d: slice_t do exists s: slice_t do req_xq[d][s].count = XQ_DEPTH endexists endexists;

cover "response crosspoint queue full"
  exists s: slice_t do exists h: slice_t do rsp_xq[s][h].count = XQ_DEPTH endexists endexists;

cover "request fifo full"
  exists d: slice_t do req_fifo[d].count + (req_in[d].full ? 1 : 0) = IN_DEPTH endexists;

cover "response fifo full"
  exists s: slice_t do rsp_fifo[s].count + (rsp_in[s].full ? 1 : 0) = IN_DEPTH endexists;

cover "two sources collide at one home"
  exists d: slice_t do req_xq[d][0].count > 0 & req_xq[d][1].count > 0 endexists;

cover "two homes collide at one source"
  exists s: slice_t do rsp_xq[s][0].count > 0 & rsp_xq[s][1].count > 0 endexists;

cover "request arbiter out of fifo credits"
  exists d: slice_t do req_fifo_credit[d] = 0 & exists s: slice_t do req_xq[d][s].count > 0 endexists endexists;

cover "source out of crosspoint credits"
  exists s: slice_t do exists d: slice_t do req_credit[s][d] = 0 endexists endexists;

cover "younger request answered first after a re-probe"
  exists h: slice_t do rsp_out[h].full & overtaken(h) endexists;
