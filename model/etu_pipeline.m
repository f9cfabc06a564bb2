-- step side of one chip, cycle by cycle: barrier, one input lane and one
-- output lane with their two links, and a partner chip on both links

const
  LINKS: 2;
  LAST_STEP: 4;
  FRAMES: 1;
  EGRESS_QUEUE: 6;
  SPACE_LIMIT: 1;
  EGRESS_CREDITS: 4;
  RESERVED: 2;
  BUFFER_ENTRIES: 4;
  LANE_CREDITS: 2;
  PARTNER_QUEUE: 5;
  SCENARIOS: 5;
  PLANS: (FRAMES + 1) * (FRAMES + 1);

type
  Link: 0..LINKS-1;
  Step: 0..LAST_STEP+1;
  PartnerStep: -1..LAST_STEP;
  Tag: 0..3;
  FrameCount: 0..FRAMES;
  Kind: enum { Idle, Token, Frame };
  Plan: 0..PLANS-1;
  Scenario: 0..SCENARIOS-1;

  Flit: record
    kind: Kind;
    step: Step;
  end;

  Enables: record
    link: array [Link] of boolean;
    local: boolean;
  end;

  Barrier: record
    started: boolean;
    last: Step;
    next: Step;
    active: array [Tag] of Enables;
    expected: array [Link] of Step;
    fresh: array [Link] of boolean;
    marked: boolean;
    edge_pending: boolean;
    edge_newer: boolean;
    edge_request: boolean;
    edge_step: Step;
    current: Step;
    release: boolean;
    token_send: array [Link] of boolean;
    token_step: Step;
    released: array [Link] of boolean;
  end;

  Decoded: record
    flit: Flit;
    over: boolean;
    tag: Tag;
  end;

  Entry: record
    step: Step;
    tag: Tag;
  end;

  Port: record
    -- ingress
    ingress: Flit;
    decode: Decoded;
    tag: Tag;
    count: FrameCount;
    owed: 0..BUFFER_ENTRIES+2;
    credit_out: boolean;
    -- frame buffer and its step index table
    entry: array [0..BUFFER_ENTRIES-1] of Entry;
    fill: 0..BUFFER_ENTRIES;
    tag_count: array [Tag] of 0..BUFFER_ENTRIES;
    head_tag: Tag;
    closed: array [Tag] of boolean;
    lane_tag: Tag;
    freed: boolean;
    newest: 0..BUFFER_ENTRIES;
    ahead: boolean;
    -- egress
    repeater: boolean;
    repeater_step: Step;
    queue: array [0..EGRESS_QUEUE-1] of Flit;
    queue_fill: 0..EGRESS_QUEUE;
    select: Flit;
    egress: Flit;
    occupancy: 0..EGRESS_QUEUE+1;
    space: boolean;
    credits: 0..EGRESS_CREDITS;
    credit_in: boolean;
  end;

  LaneFlit: record
    valid: boolean;
    link: Link;
    step: Step;
    tag: Tag;
  end;

  LocalIn: record
    ready: boolean;
    open: boolean;
    count: array [Link] of FrameCount;
    take: boolean;
    flit: boolean;
    link: Link;
    step: Step;
    last: boolean;
    tag: Tag;
    write: boolean;
    write_link: Link;
    write_step: Step;
    mark: boolean;
  end;

  LocalOut: record
    released: boolean;
    released_tag: Tag;
    tag: Tag;
    phase: 0..1;
    credits: 0..LANE_CREDITS;
    drain: 0..LANE_CREDITS;
    delivered: boolean;
    edge_tag: Tag;
    lanes_clear: boolean;
    fetch: LaneFlit;
    halfway: LaneFlit;
    fifo: array [0..LANE_CREDITS-1] of LaneFlit;
    fifo_fill: 0..LANE_CREDITS;
    credit_return: boolean;
    out_valid: boolean;
    out_edge: boolean;
    out_step: Step;
    out_flit: LaneFlit;
    lane_step: Step;
  end;

  PartnerLink: record
    plan: FrameCount;
    frames: FrameCount;
    received: FrameCount;
    produced: array [Step] of FrameCount;
    got: PartnerStep;
    queue: array [0..PARTNER_QUEUE-1] of Flit;
    queue_fill: 0..PARTNER_QUEUE;
    credits: 0..BUFFER_ENTRIES;
    owed: 0..EGRESS_CREDITS;
  end;

  Partner: record
    released: PartnerStep;
    edge: PartnerStep;
    marked: boolean;
    link: array [Link] of PartnerLink;
  end;

  Cores: record
    step: PartnerStep;
    marked: boolean;
    plan: array [Link] of FrameCount;
    sent: array [Link] of array [Step] of FrameCount;
    frames: array [Link] of FrameCount;
    delivered: array [Link] of array [Step] of FrameCount;
  end;

  State: record
    scenario: Scenario;
    barrier: Barrier;
    port: array [Link] of Port;
    local_in: LocalIn;
    local_out: LocalOut;
    partner: Partner;
    cores: Cores;
    finished: boolean;
  end;

var
  now: State;

-- enables of each scenario, the same on every chip

function Active(scenario: Scenario; step: Step): Enables;
var enables: Enables;
begin
  enables.link[0] := true;
  enables.link[1] := true;
  enables.local := true;
  if scenario = 1 & step >= 1 & step < 3 then
    enables.link[1] := false;
  end;
  if scenario = 2 & step >= 1 & step < 4 then
    enables.link[0] := false;
  end;
  if scenario = 3 & step < 2 then
    enables.link[1] := false;
  end;
  if scenario = 3 & step = 2 then
    enables.local := false;
  end;
  if scenario = 4 & step >= 1 & step < 4 then
    enables.link[0] := false;
    enables.link[1] := false;
  end;
  return enables;
end;

-- token s runs on a link active in step s-1 or s
function ActiveLink(scenario: Scenario; step: Step; link: Link): boolean;
var enables: Enables;
begin
  enables := Active(scenario, step);
  return enables.link[link];
end;

function ActiveLocal(scenario: Scenario; step: Step): boolean;
var enables: Enables;
begin
  enables := Active(scenario, step);
  return enables.local;
end;

function Carries(scenario: Scenario; link: Link; step: Step): boolean;
begin
  if step >= 1 then
    if ActiveLink(scenario, step - 1, link) then
      return true;
    end;
  end;
  return ActiveLink(scenario, step, link);
end;

function Before(tag: Tag): Tag;
begin
  return (tag + 3) % 4;
end;

function After(tag: Tag): Tag;
begin
  return (tag + 1) % 4;
end;

procedure ClearFlit(var flit: Flit);
begin
  flit.kind := Idle;
  undefine flit.step;
end;

procedure ClearLane(var flit: LaneFlit);
begin
  flit.valid := false;
  undefine flit.link;
  undefine flit.step;
  undefine flit.tag;
end;

-- partner

-- frames of a step on each link, as the step's plan chooses them

function Planned(plan: Plan; link: Link; step: Step): FrameCount;
begin
  if !ActiveLink(now.scenario, step, link) then
    return 0;
  elsif link = 0 then
    return plan % (FRAMES + 1);
  else
    return plan / (FRAMES + 1);
  end;
end;

function PartnerProducing(): boolean;
begin
  return now.partner.released >= 0 & now.partner.edge = now.partner.released &
    !now.partner.marked;
end;

function PartnerEdgeOk(): boolean;
begin
  alias p: now.partner do
    if p.edge < 0 then
      return p.released >= 0;
    end;
    return p.edge < p.released &
      forall link: Link do
        !ActiveLink(now.scenario, p.edge, link) | p.link[link].got >= p.edge + 1
      end;
  end;
end;

function PartnerReleaseOk(): boolean;
begin
  alias p: now.partner do
    return p.marked & p.released < LAST_STEP &
      forall link: Link do
        (p.released < 0 | !Carries(now.scenario, link, p.released) | p.link[link].got >= p.released) &
        p.link[link].queue_fill < PARTNER_QUEUE
      end;
  end;
end;

function EdgeDelivered(ready: boolean): boolean;
begin
  return now.local_out.out_valid & now.local_out.out_edge & ready;
end;

-- a frame of the step is still on its way to the lane
function FrameBehind(link: Link; step: Step): boolean;
begin
  alias p: now.port[link] do
    alias q: now.partner.link[link] do
      return now.partner.released <= step |
        (p.ingress.kind = Frame & p.ingress.step = step) |
        (p.decode.flit.kind = Frame & p.decode.flit.step = step) |
        (exists i: 0..BUFFER_ENTRIES-1 do i < p.fill & p.entry[i].step = step end) |
        (exists i: 0..PARTNER_QUEUE-1 do
           i < q.queue_fill & q.queue[i].kind = Frame & q.queue[i].step = step end);
    end;
  end;
end;

-- Frames after a token whose step this chip has not yet released are hidden
-- from the lane. While the partner runs ahead of a link enabled again, they
-- would share a tag with a step that the lane still streams.
function Visible(link: Link): boolean;
begin
  alias p: now.port[link] do
    return p.fill > 0 & !(p.ahead & p.fill = p.newest);
  end;
end;

function Finished(): boolean;
begin
  return now.barrier.started & now.barrier.last = LAST_STEP &
    now.cores.step = LAST_STEP &
    now.partner.released = LAST_STEP & now.partner.edge = LAST_STEP;
end;

-- one clock cycle

procedure Cycle(ready: boolean; core_plan: Plan; partner_plan: Plan; hold: 0..LINKS+1);
var n: State;
var tag: Tag;
var carries: array [Link] of boolean;
var delivered: array [Link] of boolean;
var tokens_ok: boolean;
var mark_ok: boolean;
var advance: boolean;
var out_free: boolean;
var edge_sent: boolean;
var edge_go: boolean;
var send: array [Link] of boolean;
var full: array [Link] of boolean;
var arrived: array [Link] of boolean;
var accepted: array [Link] of boolean;
var frame_write: array [Link] of boolean;
var read: array [Link] of boolean;
var discard: array [Link] of boolean;
var step_done: boolean;
var lane_released: boolean;
var done: array [Link] of boolean;
var match: array [Link] of boolean;
var stale: array [Link] of boolean;
var act: array [Link] of boolean;
var operate: boolean;
var operate_link: Link;
var candidate: LaneFlit;
var moved: boolean;
var drain_left: 0..LANE_CREDITS;
var distance: Tag;
var settled: boolean;
var window: boolean;
var new_step: Step;
var new_active: Enables;
var write: boolean;
var flit: Flit;
var load: boolean;
var total: 0..BUFFER_ENTRIES+4;
var lookup: Enables;
var closing: Tag;
var count_next: array [Tag] of 0..BUFFER_ENTRIES;
var pop: boolean;
var core: 0..3;
var production: 0..3;
var release_ok: boolean;
var edge_ok: boolean;
begin
  n := now;

  -- barrier test, from registers
  tag := now.barrier.last % 4;
  for link: Link do
    carries[link] := now.barrier.active[tag].link[link] |
      now.barrier.active[Before(tag)].link[link];
    delivered[link] := now.barrier.expected[link] != now.barrier.last;
  end;
  tokens_ok := forall link: Link do !carries[link] | delivered[link] end;
  mark_ok := !now.barrier.active[tag].local | now.barrier.marked;
  advance := !now.barrier.release & !now.barrier.edge_newer & now.barrier.next <= LAST_STEP &
    (!now.barrier.started | (tokens_ok & mark_ok));

  -- local output register
  out_free := !now.local_out.out_valid | ready;
  edge_sent := now.local_out.out_valid & now.local_out.out_edge & ready;
  edge_go := now.barrier.edge_request & now.local_out.lanes_clear &
    !(now.local_out.out_valid & now.local_out.out_edge);

  -- cores take the local output
  if now.local_out.out_valid & ready then
    if now.local_out.out_edge then
      alias c: n.cores do
        assert now.local_out.out_step = now.cores.step + 1 "edge beats out of order";
        if now.local_out.out_step >= 1 then
          for link: Link do
            if ActiveLink(now.scenario, now.local_out.out_step - 1, link) then
              assert now.partner.released >= now.local_out.out_step
                "edge beat before the partner closed the step";
              assert now.cores.delivered[link][now.local_out.out_step - 1] =
                now.partner.link[link].produced[now.local_out.out_step - 1]
                "edge beat ahead of a frame of the step before";
            end;
            c.delivered[link][now.local_out.out_step - 1] := 0;
            n.partner.link[link].produced[now.local_out.out_step - 1] := 0;
          end;
        end;
        c.step := now.local_out.out_step;
        c.marked := false;
        for link: Link do
          if ActiveLocal(now.scenario, now.local_out.out_step) then
            c.plan[link] := Planned(core_plan, link, now.local_out.out_step);
          end;
        end;
      end;
    elsif now.local_out.out_flit.valid then
      alias f: now.local_out.out_flit do
        assert f.tag = f.step % 4 "frame delivered under a wrong tag";
        assert ActiveLink(now.scenario, f.step, f.link) "frame of an inactive step delivered";
        assert f.step + 1 > now.cores.step "frame delivered after the edge that follows its step";
        n.cores.delivered[f.link][f.step] := now.cores.delivered[f.link][f.step] + 1;
      end;
    end;
  end;

  -- links: egress send, ingress decode outputs
  for link: Link do
    alias p: now.port[link] do
      if p.select.kind = Token then
        send[link] := p.credits >= 1;
      elsif p.select.kind = Frame then
        send[link] := p.credits > RESERVED;
      else
        send[link] := false;
      end;
      full[link] := p.fill = BUFFER_ENTRIES;
      assert p.decode.flit.kind = Idle | !full[link] "frame buffer overrun";
      arrived[link] := p.decode.flit.kind = Token & !full[link];
      frame_write[link] := p.decode.flit.kind = Frame & !p.decode.over & !full[link];
      assert p.decode.flit.kind != Frame | !p.decode.over "ingress limit reached";
    end;
  end;

  -- output lane decision, from the registered heads and tables
  alias lo: now.local_out do
    lane_released := lo.released & (lo.released_tag + 4 - lo.tag) % 4 != 3;
    for link: Link do
      act[link] := now.barrier.active[lo.tag].link[link];
      match[link] := Visible(link) & now.port[link].head_tag = lo.tag;
      stale[link] := Visible(link) & now.port[link].head_tag = Before(lo.tag);
      done[link] := !match[link] & !stale[link] &
        (!act[link] | now.port[link].closed[lo.tag]);
      read[link] := false;
      discard[link] := false;
    end;
    step_done := false;
    operate := false;
    if lane_released then
      assert lo.lane_step <= now.barrier.last & lo.tag = lo.lane_step % 4 "lane step unknown";
      assert now.barrier.active[lo.tag] = Active(now.scenario, lo.lane_step)
        "lane read a stale enable";
      if lo.phase = 0 & !done[0] then
        operate := true;
        operate_link := 0;
      elsif !done[1] then
        operate := true;
        operate_link := 1;
        n.local_out.phase := 1;
      elsif lo.drain = 0 & !lo.delivered then
        for link: Link do
          assert !act[link] | !FrameBehind(link, lo.lane_step) "lane left a frame of its step behind";
        end;
        step_done := true;
        n.local_out.phase := 0;
        n.local_out.tag := After(lo.tag);
        n.local_out.lane_step := lo.lane_step + 1;
      else
        n.local_out.phase := 1;
      end;
    end;
    if operate then
      if act[operate_link] & match[operate_link] then
        read[operate_link] := lo.credits > 0;
      elsif stale[operate_link] | match[operate_link] then
        discard[operate_link] := true;
      end;
    end;
  end;
  for link: Link do
    assert !discard[link] "frame discarded";
  end;

  -- output lane pipeline
  alias lo: n.local_out do
    ClearLane(lo.fetch);
    for link: Link do
      if read[link] then
        alias e: now.port[link].entry[0] do
          assert now.port[link].head_tag = e.tag "head tag lost";
          lo.fetch.valid := true;
          lo.fetch.link := link;
          lo.fetch.step := e.step;
          lo.fetch.tag := now.local_out.tag;
        end;
      end;
    end;
    lo.halfway := now.local_out.fetch;

    -- east end
    if now.local_out.fifo_fill > 0 then
      candidate := now.local_out.fifo[0];
    else
      candidate := now.local_out.halfway;
    end;
    moved := false;
    if out_free then
      if edge_go then
        lo.out_valid := true;
        lo.out_edge := true;
        lo.out_step := now.barrier.edge_step;
        ClearLane(lo.out_flit);
      elsif candidate.valid then
        lo.out_valid := true;
        lo.out_edge := false;
        undefine lo.out_step;
        lo.out_flit := candidate;
        moved := true;
      else
        lo.out_valid := false;
        lo.out_edge := false;
        undefine lo.out_step;
        ClearLane(lo.out_flit);
      end;
    end;
    if moved & now.local_out.fifo_fill > 0 then
      for i: 0..LANE_CREDITS-2 do
        lo.fifo[i] := now.local_out.fifo[i + 1];
      end;
      ClearLane(lo.fifo[LANE_CREDITS - 1]);
      lo.fifo_fill := now.local_out.fifo_fill - 1;
    end;
    if now.local_out.halfway.valid & !(moved & now.local_out.fifo_fill = 0) then
      assert lo.fifo_fill < LANE_CREDITS "lane fifo overrun";
      lo.fifo[lo.fifo_fill] := now.local_out.halfway;
      lo.fifo_fill := lo.fifo_fill + 1;
    end;
    lo.credit_return := moved;

    -- credits, drain and delivered steps
    lo.credits := now.local_out.credits + (now.local_out.credit_return ? 1 : 0) -
      ((read[0] | read[1]) ? 1 : 0);
    if step_done then
      lo.drain := LANE_CREDITS - lo.credits;
      lo.delivered := true;
    elsif now.local_out.drain > 0 then
      lo.drain := now.local_out.drain - (now.local_out.credit_return ? 1 : 0);
    end;
    if now.local_out.delivered & now.local_out.drain = 0 then
      lo.delivered := false;
    end;

    -- the lanes have delivered the step of the last edge beat sent in the
    -- next cycle: the lane has left it, and its last flit moves now or has
    -- moved; lanes may be up to three tags on and never behind it
    distance := (now.local_out.tag + 4 - now.local_out.edge_tag) % 4;
    drain_left := now.local_out.drain;
    if now.local_out.credit_return & now.local_out.drain > 0 then
      drain_left := now.local_out.drain - 1;
    end;
    settled := !now.local_out.delivered | drain_left = 0 | (drain_left = 1 & moved);
    lo.lanes_clear := distance >= 2 | (distance = 1 & settled);
    if edge_sent then
      lo.edge_tag := now.barrier.edge_step % 4;
    end;
    if now.barrier.release then
      lo.released := true;
      lo.released_tag := now.barrier.last % 4;
    end;
  end;

  -- frame buffers
  for link: Link do
    alias b: n.port[link] do
      pop := read[link] | discard[link];
      for t: Tag do
        count_next[t] := now.port[link].tag_count[t];
      end;
      if pop then
        for i: 0..BUFFER_ENTRIES-2 do
          b.entry[i] := now.port[link].entry[i + 1];
        end;
        undefine b.entry[BUFFER_ENTRIES - 1];
        b.fill := now.port[link].fill - 1;
        count_next[now.port[link].head_tag] := count_next[now.port[link].head_tag] - 1;
      end;
      if frame_write[link] then
        alias d: now.port[link].decode do
          assert d.tag = d.flit.step % 4 "frame filed under a wrong step";
          b.entry[b.fill].step := d.flit.step;
          b.entry[b.fill].tag := d.tag;
          b.fill := b.fill + 1;
          count_next[d.tag] := count_next[d.tag] + 1;
        end;
      end;
      b.tag_count := count_next;
      -- head tag follows the counts: the next tag in step order that holds frames
      if count_next[now.port[link].head_tag] = 0 then
        if count_next[After(now.port[link].head_tag)] > 0 then
          b.head_tag := After(now.port[link].head_tag);
        elsif count_next[(now.port[link].head_tag + 2) % 4] > 0 then
          b.head_tag := (now.port[link].head_tag + 2) % 4;
        elsif count_next[Before(now.port[link].head_tag)] > 0 then
          b.head_tag := Before(now.port[link].head_tag);
        end;
      end;
      -- a token closes the step before it, unless the lane has already passed that step
      if arrived[link] then
        closing := Before(now.port[link].decode.flit.step % 4);
        if (closing + 4 - now.port[link].lane_tag) % 4 != 3 then
          b.closed[closing] := true;
        end;
      end;
      if step_done then
        b.closed[now.port[link].lane_tag] := false;
        b.lane_tag := After(now.port[link].lane_tag);
      end;
      b.freed := pop;
      if arrived[link] then
        b.newest := 0;
      else
        b.newest := now.port[link].newest + (frame_write[link] ? 1 : 0) -
          (pop & now.port[link].fill = now.port[link].newest ? 1 : 0);
      end;
    end;
  end;

  -- ingress pipeline and credits owed
  for link: Link do
    alias p: n.port[link] do
      alias i: now.port[link].ingress do
        ClearFlit(p.decode.flit);
        undefine p.decode.tag;
        p.decode.over := false;
        if i.kind = Token then
          p.decode.flit := i;
          p.tag := i.step % 4;
          p.count := 0;
        elsif i.kind = Frame then
          p.decode.flit := i;
          p.decode.tag := now.port[link].tag;
          p.decode.over := now.port[link].count >= FRAMES;
          if now.port[link].count < FRAMES then
            p.count := now.port[link].count + 1;
          end;
        end;
      end;
      total := now.port[link].owed + (arrived[link] ? 1 : 0) + (now.port[link].freed ? 1 : 0);
      p.credit_out := total > 0;
      p.owed := total - (p.credit_out ? 1 : 0);
      ClearFlit(p.ingress);
    end;
  end;

  -- egress: repeater, queue with its bypass, select and egress registers
  for link: Link do
    alias p: n.port[link] do
      write := false;
      if now.port[link].repeater then
        write := true;
        flit.kind := Token;
        flit.step := now.port[link].repeater_step;
      end;
      if now.local_in.write & now.local_in.write_link = link then
        assert !write "token and frame written in one cycle";
        write := true;
        flit.kind := Frame;
        flit.step := now.local_in.write_step;
      end;
      load := now.port[link].select.kind = Idle | send[link];
      if send[link] then
        p.egress := now.port[link].select;
      else
        ClearFlit(p.egress);
      end;
      if load then
        if now.port[link].queue_fill > 0 then
          p.select := now.port[link].queue[0];
          for i: 0..EGRESS_QUEUE-2 do
            p.queue[i] := now.port[link].queue[i + 1];
          end;
          ClearFlit(p.queue[EGRESS_QUEUE - 1]);
          p.queue_fill := now.port[link].queue_fill - 1;
        elsif write then
          p.select := flit;
          write := false;
        else
          ClearFlit(p.select);
        end;
      end;
      if write then
        assert p.queue_fill < EGRESS_QUEUE "egress queue overrun";
        p.queue[p.queue_fill] := flit;
        p.queue_fill := p.queue_fill + 1;
      end;
      p.occupancy := p.queue_fill + (p.select.kind != Idle ? 1 : 0);
      p.space := p.occupancy <= SPACE_LIMIT;
      p.credits := now.port[link].credits - (send[link] ? 1 : 0) +
        (now.port[link].credit_in ? 1 : 0);
      if send[link] & now.port[link].select.kind = Frame then
        assert p.credits >= RESERVED "frame took a reserved credit";
      end;
      -- ahead: the partner's last token is beyond the step of the last token
      -- build, until the barrier has released the token's step
      if arrived[link] then
        p.ahead := now.port[link].decode.flit.step > now.barrier.token_step;
      elsif now.barrier.released[link] then
        p.ahead := false;
      end;
      p.repeater := now.barrier.token_send[link];
      if now.barrier.token_send[link] then
        p.repeater_step := now.barrier.token_step;
      else
        undefine p.repeater_step;
      end;
    end;
  end;

  -- local input: input register and lane register
  core := 0;
  if now.cores.step >= 0 & !now.cores.marked & now.local_in.ready &
     ActiveLocal(now.scenario, now.cores.step) then
    if now.cores.frames[0] < now.cores.plan[0] then
      core := 1;
    elsif now.cores.frames[1] < now.cores.plan[1] then
      core := 2;
    else
      core := 3;
    end;
  end;
  alias li: n.local_in do
    li.take := false;
    li.flit := false;
    li.last := false;
    undefine li.link;
    undefine li.step;
    undefine li.tag;
    if core != 0 then
      li.take := true;
      li.tag := now.barrier.current % 4;
      if core = 3 then
        li.last := true;
        n.cores.marked := true;
        for link: Link do
          n.cores.frames[link] := 0;
          n.cores.plan[link] := 0;
        end;
      else
        li.flit := true;
        li.link := core - 1;
        li.step := now.cores.step;
        n.cores.frames[core - 1] := now.cores.frames[core - 1] + 1;
        n.cores.sent[core - 1][now.cores.step] := now.cores.sent[core - 1][now.cores.step] + 1;
      end;
    end;

    li.write := false;
    undefine li.write_link;
    undefine li.write_step;
    li.mark := false;
    if now.local_in.take then
      lookup := now.barrier.active[now.local_in.tag];
      li.mark := now.local_in.last & lookup.local;
      if now.local_in.flit then
        assert now.local_in.tag = now.local_in.step % 4 "beat filed under a wrong step";
        assert lookup = Active(now.scenario, now.local_in.step) "beat read a stale enable";
        assert lookup.link[now.local_in.link] & lookup.local "lane flit dropped";
        assert now.local_in.count[now.local_in.link] < FRAMES "egress limit reached";
        li.write := true;
        li.write_link := now.local_in.link;
        li.write_step := now.local_in.step;
        li.count[now.local_in.link] := now.local_in.count[now.local_in.link] + 1;
      end;
    end;
    if edge_sent then
      assert !now.local_in.take "beat in flight at an edge beat";
      for link: Link do
        li.count[link] := 0;
      end;
    end;
    li.open := edge_sent | (now.local_in.open & core != 3);
    li.ready := li.open & forall link: Link do now.port[link].space end;
  end;

  -- barrier: token arrivals, all-arrived test and advance, token build
  alias b: n.barrier do
    for link: Link do
      alias p: now.port[link] do
        window := now.barrier.started &
          now.barrier.active[Before(tag)].link[link] & !now.barrier.active[tag].link[link];
        accepted[link] := arrived[link] &
          (now.barrier.fresh[link] | p.decode.flit.step = now.barrier.expected[link]);
        assert !arrived[link] | accepted[link] "token with a wrong step";
        if accepted[link] then
          b.expected[link] := p.decode.flit.step + 1;
          b.fresh[link] := window & p.decode.flit.step = now.barrier.expected[link];
        elsif now.barrier.release & window & delivered[link] then
          b.fresh[link] := true;
        end;
        b.released[link] := !accepted[link] & now.barrier.expected[link] = now.barrier.next;
      end;
    end;

    if advance then
      assert !now.local_in.mark "mark at a release";
      new_step := now.barrier.next;
      new_active := Active(now.scenario, new_step);
      for link: Link do
        if new_active.link[link] & !now.barrier.active[tag].link[link] &
           now.barrier.fresh[link] & !accepted[link] then
          b.expected[link] := new_step;
        end;
      end;
      b.last := new_step;
      b.next := new_step + 1;
      b.started := true;
      b.active[new_step % 4] := new_active;
      b.marked := false;
      b.release := true;
    else
      b.release := false;
      if now.local_in.mark then
        b.marked := true;
      end;
    end;

    -- edge beats of at most two released steps wait, oldest first
    if edge_sent then
      b.current := now.barrier.edge_step;
      b.edge_request := false;
      if now.barrier.edge_newer then
        b.edge_step := now.barrier.last;
        b.edge_newer := false;
      else
        b.edge_pending := false;
      end;
    elsif now.barrier.edge_pending & !now.barrier.edge_request then
      b.edge_request := true;
    end;
    if advance then
      if b.edge_pending then
        b.edge_newer := true;
      else
        b.edge_pending := true;
        b.edge_step := new_step;
        b.edge_request := !edge_sent;
      end;
    end;

    for link: Link do
      b.token_send[link] := now.barrier.release & carries[link];
    end;
    if now.barrier.release then
      b.token_step := now.barrier.last;
    end;
  end;

  -- partner production: the step's frames link by link, then its mark
  production := 0;
  if PartnerProducing() then
    if now.partner.link[0].frames < now.partner.link[0].plan then
      production := 1;
    elsif now.partner.link[1].frames < now.partner.link[1].plan then
      production := 2;
    else
      production := 3;
    end;
  end;
  if production = 1 | production = 2 then
    if now.partner.link[production - 1].queue_fill = PARTNER_QUEUE then
      production := 0;
    end;
  end;

  -- partner, per link
  for link: Link do
    alias q: n.partner.link[link] do
      alias p: now.partner.link[link] do
        -- our egress flit
        alias f: now.port[link].egress do
          if f.kind = Token then
            assert f.step > p.got & Carries(now.scenario, link, f.step) "token out of sequence";
            if f.step >= 1 then
              assert p.received = now.cores.sent[link][f.step - 1] "egress frame lost";
              n.cores.sent[link][f.step - 1] := 0;
            end;
            q.got := f.step;
            q.received := 0;
            q.owed := q.owed + 1;
          elsif f.kind = Frame then
            assert p.got >= 0 & f.step = p.got "frame outside its step";
            q.received := p.received + 1;
            q.owed := q.owed + 1;
          end;
        end;

        -- credits both ways, link 0 may hold back an egress credit
        if p.owed > 0 & !(hold = LINKS + 1 & link = 0) then
          n.port[link].credit_in := true;
          q.owed := q.owed - 1;
        else
          n.port[link].credit_in := false;
        end;
        if now.port[link].credit_out then
          q.credits := q.credits + 1;
        end;

        -- send into our ingress, unless the link holds its flit this cycle
        if p.queue_fill > 0 & hold != link + 1 then
          if (p.queue[0].kind = Token & p.credits >= 1) |
             (p.queue[0].kind = Frame & p.credits > RESERVED) then
            n.port[link].ingress := p.queue[0];
            q.credits := q.credits - 1;
            for i: 0..PARTNER_QUEUE-2 do
              q.queue[i] := p.queue[i + 1];
            end;
            ClearFlit(q.queue[PARTNER_QUEUE - 1]);
            q.queue_fill := p.queue_fill - 1;
          end;
        end;

        if production = link + 1 then
          flit.kind := Frame;
          flit.step := now.partner.edge;
          q.queue[q.queue_fill] := flit;
          q.queue_fill := q.queue_fill + 1;
          q.frames := p.frames + 1;
          q.produced[now.partner.edge] := p.frames + 1;
        end;
      end;
    end;
  end;

  -- partner: mark, release, edge
  alias q: n.partner do
    if production = 3 then
      q.marked := true;
      for link: Link do
        q.link[link].frames := 0;
        q.link[link].plan := 0;
      end;
    elsif PartnerReleaseOk() then
      q.released := now.partner.released + 1;
      q.marked := false;
      for link: Link do
        if Carries(now.scenario, link, q.released) then
          flit.kind := Token;
          flit.step := q.released;
          assert q.link[link].queue_fill < PARTNER_QUEUE "partner queue overrun";
          q.link[link].queue[q.link[link].queue_fill] := flit;
          q.link[link].queue_fill := q.link[link].queue_fill + 1;
        end;
      end;
    elsif PartnerEdgeOk() then
      q.edge := now.partner.edge + 1;
      for link: Link do
        q.link[link].plan := Planned(partner_plan, link, q.edge);
      end;
    end;
  end;

  now := n;
end;

ruleset scenario: Scenario do
  startstate "reset"
    undefine now;
    now.scenario := scenario;
    now.finished := false;

    alias b: now.barrier do
      b.started := false;
      b.last := 0;
      b.next := 0;
      for t: Tag do
        b.active[t].local := false;
        for link: Link do
          b.active[t].link[link] := false;
        end;
      end;
      for link: Link do
        b.expected[link] := 0;
        b.fresh[link] := true;
        b.token_send[link] := false;
        b.released[link] := false;
      end;
      b.token_step := 0;
      b.marked := false;
      b.edge_pending := false;
      b.edge_newer := false;
      b.edge_request := false;
      b.current := 0;
      b.release := false;
    end;

    for link: Link do
      alias p: now.port[link] do
        ClearFlit(p.ingress);
        ClearFlit(p.decode.flit);
        p.decode.over := false;
        p.tag := 0;
        p.count := 0;
        p.owed := 0;
        p.credit_out := false;
        p.fill := 0;
        for t: Tag do
          p.tag_count[t] := 0;
          p.closed[t] := false;
        end;
        p.head_tag := 0;
        p.lane_tag := 0;
        p.freed := false;
        p.newest := 0;
        p.ahead := false;
        p.repeater := false;
        for i: 0..EGRESS_QUEUE-1 do
          ClearFlit(p.queue[i]);
        end;
        p.queue_fill := 0;
        ClearFlit(p.select);
        ClearFlit(p.egress);
        p.occupancy := 0;
        p.space := true;
        p.credits := EGRESS_CREDITS;
        p.credit_in := false;
      end;
      alias q: now.partner.link[link] do
        q.frames := 0;
        for t: Step do
          q.produced[t] := 0;
        end;
        q.got := -1;
        q.received := 0;
        for i: 0..PARTNER_QUEUE-1 do
          ClearFlit(q.queue[i]);
        end;
        q.queue_fill := 0;
        q.credits := BUFFER_ENTRIES;
        q.owed := 0;
      end;
    end;
    now.partner.released := -1;
    now.partner.edge := -1;
    now.partner.marked := true;

    alias li: now.local_in do
      li.ready := false;
      li.open := false;
      for link: Link do
        li.count[link] := 0;
      end;
      li.take := false;
      li.flit := false;
      li.last := false;
      li.write := false;
      li.mark := false;
    end;

    alias lo: now.local_out do
      lo.released := false;
      lo.tag := 0;
      lo.phase := 0;
      lo.credits := LANE_CREDITS;
      lo.drain := 0;
      lo.delivered := false;
      lo.edge_tag := 3;
      lo.lanes_clear := false;
      ClearLane(lo.fetch);
      ClearLane(lo.halfway);
      for i: 0..LANE_CREDITS-1 do
        ClearLane(lo.fifo[i]);
      end;
      lo.fifo_fill := 0;
      lo.credit_return := false;
      lo.out_valid := false;
      lo.out_edge := false;
      ClearLane(lo.out_flit);
      lo.lane_step := 0;
    end;

    alias c: now.cores do
      c.step := -1;
      c.marked := false;
      for link: Link do
        c.frames[link] := 0;
        c.plan[link] := 0;
        for t: Step do
          c.delivered[link][t] := 0;
          c.sent[link][t] := 0;
        end;
      end;
    end;
  end;
end;

-- each rule is one clock cycle with one choice of inputs

ruleset ready: boolean do
  ruleset core_plan: Plan do
    ruleset partner_plan: Plan do
      ruleset hold: 0..LINKS+1 do
        rule "cycle"
          (ready | now.local_out.out_valid) &
          (core_plan = 0 | EdgeDelivered(ready)) &
          (partner_plan = 0 | (!PartnerReleaseOk() & PartnerEdgeOk())) &
          (hold = 0 | (hold <= LINKS & now.partner.link[hold - 1].queue_fill > 0) |
           (hold = LINKS + 1 & now.partner.link[0].owed > 0))
        ==>
        begin
          Cycle(ready, core_plan, partner_plan, hold);
        end;
      end;
    end;
  end;
end;

invariant "at most two tokens in an egress queue"
  forall link: Link do
    (now.port[link].select.kind = Token ? 1 : 0) +
    (now.port[link].repeater ? 1 : 0) +
    (now.barrier.token_send[link] ? 1 : 0) +
    (now.port[link].queue_fill > 0 & now.port[link].queue[0].kind = Token ? 1 : 0) +
    (now.port[link].queue_fill > 1 & now.port[link].queue[1].kind = Token ? 1 : 0) +
    (now.port[link].queue_fill > 2 & now.port[link].queue[2].kind = Token ? 1 : 0) +
    (now.port[link].queue_fill > 3 & now.port[link].queue[3].kind = Token ? 1 : 0) +
    (now.port[link].queue_fill > 4 & now.port[link].queue[4].kind = Token ? 1 : 0) +
    (now.port[link].queue_fill > 5 & now.port[link].queue[5].kind = Token ? 1 : 0) <= 2
  end;

invariant "ingress credits conserved"
  forall link: Link do
    now.partner.link[link].credits + now.port[link].fill + now.port[link].owed +
    (now.port[link].credit_out ? 1 : 0) + (now.port[link].freed ? 1 : 0) +
    (now.port[link].ingress.kind != Idle ? 1 : 0) +
    (now.port[link].decode.flit.kind != Idle ? 1 : 0) = BUFFER_ENTRIES
  end;

invariant "egress credits conserved"
  forall link: Link do
    now.port[link].credits + (now.port[link].credit_in ? 1 : 0) +
    now.partner.link[link].owed + (now.port[link].egress.kind != Idle ? 1 : 0) = EGRESS_CREDITS
  end;

-- a finished run ticks on, so that the deadlock check (a state whose every
-- successor is itself) does not stop on it
rule "finished"
  Finished()
==>
begin
  now.finished := !now.finished;
end;
