const
  CHIPS: 2;

  -- the three-chip run is cut down to finish within five minutes
  LAST_STEP: CHIPS = 2 ? 4 : 3;
  FRAMES: CHIPS = 2 ? 2 : 1;
  MIN_FRAMES: CHIPS = 2 ? 0 : 1;
  ROUTER_FRAMES: CHIPS = 2 ? 3 : 1;
  FRAME_SINKS: CHIPS = 2 ? 2 : 1;
  OWED_CREDITS: CHIPS = 2;

  DISABLE_STEP: 1;
  ENABLE_STEP: 3;
  RESERVED: 2;
  QUEUE_ENTRIES: FRAMES + RESERVED;
  ROUTER_ENTRIES: ROUTER_FRAMES + RESERVED;
  BUFFER_ENTRIES: 2 * FRAMES + RESERVED;
  FIFO_ENTRIES: 2 * FRAMES + RESERVED;

type
  Chip: 0..CHIPS-1;
  Step: 0..LAST_STEP;
  Position: 0..CHIPS-2;
  Kind: enum { Token, Frame };

  Flit: record
    kind: Kind;
    step: Step;
    origin: Chip;
  end;

  Fifo: record
    count: 0..FIFO_ENTRIES;
    entry: array [0..FIFO_ENTRIES-1] of Flit;
  end;

  -- one direction of a link: egress queue, router, frame buffer
  Link: record
    queue: Fifo;
    credits: 0..ROUTER_ENTRIES;
    router: Fifo;
    router_credits: 0..BUFFER_ENTRIES;
    buffer: Fifo;
    owed: 0..BUFFER_ENTRIES;
    last_token: Step;
    any_step: boolean;
    closing: boolean;
  end;

  Enables: array [Chip] of boolean;

  Barrier: record
    running: boolean;
    released: Step;
    active: array [Step] of Enables;
    edge: Step;
    marked: boolean;
    sent: array [Chip] of 0..FRAMES;
    lane_step: Step;
    lane_position: Position;
    armed: boolean;
    go: boolean;
    target: Step;
    shadow: Enables;
  end;

  Request: enum { Untried, Armed, Refused, Going, Cancelled };

var
  link: array [Chip] of array [Chip] of Link;
  chip: array [Chip] of Barrier;
  change: 0..2;
  request: array [Chip] of Request;

-- fifo

procedure Push(var fifo: Fifo; flit: Flit);
begin
  assert fifo.count < FIFO_ENTRIES "fifo overflow";
  fifo.entry[fifo.count] := flit;
  fifo.count := fifo.count + 1;
end;

procedure Pop(var fifo: Fifo);
begin
  for i: 0..FIFO_ENTRIES-2 do
    if i + 1 < fifo.count then
      fifo.entry[i] := fifo.entry[i + 1];
    end;
  end;
  fifo.count := fifo.count - 1;
  undefine fifo.entry[fifo.count];
end;

function Holds(var fifo: Fifo; kind: Kind; step: Step): boolean;
begin
  return exists i: 0..FIFO_ENTRIES-1 do
    i < fifo.count & fifo.entry[i].kind = kind & fifo.entry[i].step = step
  end;
end;

function HoldsUpTo(var fifo: Fifo; kind: Kind; step: Step): boolean;
begin
  return exists i: 0..FIFO_ENTRIES-1 do
    i < fifo.count & fifo.entry[i].kind = kind & fifo.entry[i].step <= step
  end;
end;

function HeadIs(var fifo: Fifo; kind: Kind; step: Step): boolean;
begin
  return fifo.count > 0 & fifo.entry[0].kind = kind & fifo.entry[0].step = step;
end;

function TwoSteps(var fifo: Fifo): boolean;
begin
  return forall i: 0..FIFO_ENTRIES-1 do
    i >= fifo.count |
    fifo.entry[i].step = fifo.entry[0].step |
    fifo.entry[i].step = fifo.entry[fifo.count - 1].step
  end;
end;

function Tokens(var fifo: Fifo): 0..FIFO_ENTRIES;
var total: 0..FIFO_ENTRIES;
begin
  total := 0;
  for i: 0..FIFO_ENTRIES-1 do
    if i < fifo.count then
      if fifo.entry[i].kind = Token then
        total := total + 1;
      end;
    end;
  end;
  return total;
end;

-- enables

function Partner(self: Chip; position: Position): Chip;
begin
  if position < self then
    return position;
  else
    return position + 1;
  end;
end;

function Initial(self: Chip): Enables;
var enables: Enables;
begin
  for other: Chip do
    enables[other] := other != self;
  end;
  return enables;
end;

-- change 0 disables the link between chips 0 and 1, change 1 enables it again
function Shadow(self: Chip; number: 0..1): Enables;
var enables: Enables;
begin
  enables := Initial(self);
  if number = 0 & self <= 1 then
    enables[1 - self] := false;
  end;
  return enables;
end;

function Target(number: 0..1): Step;
begin
  if number = 0 then
    return DISABLE_STEP;
  else
    return ENABLE_STEP;
  end;
end;

function Started(self: Chip): boolean;
begin
  return !isundefined(chip[self].released);
end;

function Carries(self: Chip; other: Chip; step: Step): boolean;
begin
  if step > 0 then
    if chip[self].active[step - 1][other] then
      return true;
    end;
  end;
  return chip[self].active[step][other];
end;

-- the three-chip run returns credits at once
procedure ReturnCredit(var path: Link);
begin
  if OWED_CREDITS then
    path.owed := path.owed + 1;
  else
    path.router_credits := path.router_credits + 1;
  end;
end;

-- barrier

function Releasable(self: Chip): boolean;
var next: Step;
begin
  if !chip[self].running then
    return false;
  end;
  if !Started(self) then
    next := 0;
  else
    if chip[self].released = LAST_STEP then
      return false;
    end;
    next := chip[self].released + 1;
  end;
  if chip[self].armed & !chip[self].go & chip[self].target = next then
    return false;
  end;
  if next = 0 then
    return true;
  end;
  if isundefined(chip[self].edge) then
    return false;
  end;
  if chip[self].edge != next - 1 | !chip[self].marked then
    return false;
  end;
  for other: Chip do
    if other != self then
      if Carries(self, other, next - 1) then
        if isundefined(link[other][self].last_token) then
          return false;
        end;
        if link[other][self].last_token < next - 1 then
          return false;
        end;
      end;
    end;
  end;
  return true;
end;

procedure Release(self: Chip);
var next: Step;
var token: Flit;
begin
  if !Started(self) then
    next := 0;
    chip[self].active[0] := Initial(self);
  else
    next := chip[self].released + 1;
    chip[self].active[next] := chip[self].active[next - 1];
  end;

  -- enable change
  if chip[self].armed & chip[self].target = next then
    assert chip[self].go "release at an armed target before go";
    chip[self].active[next] := chip[self].shadow;
    chip[self].armed := false;
    chip[self].go := false;
    undefine chip[self].target;
    undefine chip[self].shadow;
  end;
  chip[self].released := next;

  -- the token after the closing token is taken with any step, whether the closing
  -- token arrives before this release or after it
  for other: Chip do
    if other != self & next > 0 then
      if chip[self].active[next - 1][other] & !chip[self].active[next][other] then
        if link[other][self].last_token >= next then
          link[other][self].any_step := true;
        else
          link[other][self].closing := true;
        end;
      end;
    end;
  end;

  -- partners
  for other: Chip do
    if other != self then
      if Started(other) & chip[other].released >= next then
        assert chip[self].active[next][other] = chip[other].active[next][self]
          "the two ends of a link disagree on its enable";
      end;
      if chip[self].active[next][other] & Started(other) then
        if chip[other].active[chip[other].released][self] then
          assert next <= chip[other].released + 1 "a partner more than one step behind";
        end;
      end;
    end;
  end;

  -- tokens
  token.kind := Token;
  token.step := next;
  undefine token.origin;
  for other: Chip do
    if other != self then
      if Carries(self, other, next) then
        assert link[self][other].queue.count < QUEUE_ENTRIES "no room for a token";
        Push(link[self][other].queue, token);
        assert Tokens(link[self][other].queue) <= 2 "three tokens in an egress queue";
      end;
    end;
  end;
end;

function StepDelivered(self: Chip; step: Step): boolean;
begin
  for other: Chip do
    if other != self then
      if chip[self].active[step][other] then
        if HoldsUpTo(link[other][self].queue, Frame, step) |
           HoldsUpTo(link[other][self].router, Frame, step) |
           HoldsUpTo(link[other][self].buffer, Frame, step) then
          return false;
        end;
        if isundefined(chip[other].edge) then
          return false;
        end;
        if chip[other].edge < step | (chip[other].edge = step & !chip[other].marked) then
          return false;
        end;
      end;
    end;
  end;
  return true;
end;

function TokenOnItsWay(sender: Chip; waiting: Chip; step: Step): boolean;
begin
  if !isundefined(link[sender][waiting].last_token) then
    if link[sender][waiting].last_token >= step then
      return true;
    end;
  end;
  if !Started(sender) then
    return true;
  end;
  if chip[sender].released < step then
    return true;
  end;
  return Holds(link[sender][waiting].queue, Token, step) |
         Holds(link[sender][waiting].router, Token, step);
end;

function LocalReady(self: Chip): boolean;
begin
  return forall other: Chip do
    other = self | link[self][other].queue.count + 3 <= QUEUE_ENTRIES
  end;
end;

-- a lane streams a step once it is released, because the step's enables are not known before
function LaneReady(self: Chip): boolean;
begin
  return Started(self) & chip[self].lane_step <= chip[self].released;
end;

function LaneActive(self: Chip): boolean;
begin
  return chip[self].active[chip[self].lane_step][Partner(self, chip[self].lane_position)];
end;

function Finished(): boolean;
begin
  return forall self: Chip do
    Started(self) & chip[self].released = LAST_STEP &
    !isundefined(chip[self].edge) & chip[self].edge = LAST_STEP & chip[self].marked
  end;
end;

-- start

startstate "reset"
  for self: Chip do
    chip[self].running := false;
    chip[self].marked := false;
    chip[self].lane_step := 0;
    chip[self].lane_position := 0;
    chip[self].armed := false;
    chip[self].go := false;
    request[self] := Untried;
    for other: Chip do
      if other != self then
        link[self][other].queue.count := 0;
        link[self][other].credits := ROUTER_ENTRIES;
        link[self][other].router.count := 0;
        link[self][other].router_credits := BUFFER_ENTRIES;
        link[self][other].buffer.count := 0;
        link[self][other].owed := 0;
        link[self][other].any_step := true;
        link[self][other].closing := false;
      end;
    end;
  end;
  change := 0;
end;

ruleset self: Chip do

  -- reset

  -- leaving reset and setting run are one step, since the links handle flits alike before and after run
  rule "set run"
    !chip[self].running
  ==>
  begin
    chip[self].running := true;
  end;

  -- barrier

  rule "release"
    Releasable(self)
  ==>
  begin
    Release(self);
  end;

  rule "edge beat"
    Started(self) &
    (isundefined(chip[self].edge) |
     (chip[self].edge < chip[self].released & chip[self].lane_step > chip[self].edge))
  ==>
  var next: Step;
  begin
    if isundefined(chip[self].edge) then
      next := 0;
    else
      next := chip[self].edge + 1;
      assert StepDelivered(self, next - 1) "edge beat ahead of a frame of the previous step";
    end;
    chip[self].edge := next;
    chip[self].marked := false;
    for other: Chip do
      if other != self then
        chip[self].sent[other] := 0;
      end;
    end;
  end;

  -- local cores

  ruleset other: Chip do
    rule "core frame"
      other != self & !isundefined(chip[self].edge) & !chip[self].marked &
      chip[self].active[chip[self].edge][other] &
      other < FRAME_SINKS & chip[self].sent[other] < FRAMES & LocalReady(self)
    ==>
    var frame: Flit;
    begin
      frame.kind := Frame;
      frame.step := chip[self].edge;
      frame.origin := self;
      Push(link[self][other].queue, frame);
      chip[self].sent[other] := chip[self].sent[other] + 1;
    end;
  end;

  rule "core mark"
    !isundefined(chip[self].edge) & !chip[self].marked & LocalReady(self) &
    forall other: Chip do
      other = self | other >= FRAME_SINKS | !chip[self].active[chip[self].edge][other] |
      chip[self].sent[other] >= MIN_FRAMES
    end
  ==>
  begin
    chip[self].marked := true;
    undefine chip[self].sent;
  end;

  -- links

  ruleset other: Chip do
    rule "egress"
      other != self & link[self][other].queue.count > 0 &
      ((link[self][other].queue.entry[0].kind = Token & link[self][other].credits > 0) |
       (link[self][other].queue.entry[0].kind = Frame & link[self][other].credits > RESERVED))
    ==>
    begin
      alias path: link[self][other] do
        assert path.router.count < ROUTER_ENTRIES "router overrun";
        Push(path.router, path.queue.entry[0]);
        Pop(path.queue);
        path.credits := path.credits - 1;
      end;
    end;

    -- the router holds flits for a chip whose link_in_reset is high
    rule "ingress"
      other != self & link[self][other].router.count > 0 &
      link[self][other].router_credits > 0 & chip[other].running
    ==>
    var flit: Flit;
    begin
      alias path: link[self][other] do
        flit := path.router.entry[0];
        Pop(path.router);
        path.credits := path.credits + 1;
        path.router_credits := path.router_credits - 1;
        if flit.kind = Token then
          if !path.any_step then
            assert flit.step = path.last_token + 1 "token out of sequence";
          end;
          path.last_token := flit.step;
          path.any_step := path.closing;
          path.closing := false;
          ReturnCredit(path);
        else
          assert path.buffer.count < BUFFER_ENTRIES "frame buffer overrun";
          assert !isundefined(path.last_token) "frame before the first token";
          assert flit.step = path.last_token "frame outside its step";
          assert flit.origin = self "frame on the wrong link";
          if Started(other) & flit.step <= chip[other].released then
            assert chip[other].active[flit.step][self] "frame of a step in which its link is off";
          end;
          Push(path.buffer, flit);
          assert path.buffer.count <= 2 * FRAMES & TwoSteps(path.buffer) "frame buffer over two steps";
        end;
      end;
    end;

    rule "credit return"
      other != self & link[self][other].owed > 0
    ==>
    begin
      link[self][other].owed := link[self][other].owed - 1;
      link[self][other].router_credits := link[self][other].router_credits + 1;
    end;
  end;

  -- local output lane

  rule "lane frame"
    LaneReady(self) & LaneActive(self) &
    HeadIs(link[Partner(self, chip[self].lane_position)][self].buffer, Frame, chip[self].lane_step)
  ==>
  begin
    alias path: link[Partner(self, chip[self].lane_position)][self] do
      if !isundefined(chip[self].edge) then
        assert path.buffer.entry[0].step >= chip[self].edge "frame after the edge that follows its step";
        assert path.buffer.entry[0].step <= chip[self].edge + 2 "lane tag out of range";
      end;
      Pop(path.buffer);
      ReturnCredit(path);
    end;
  end;

  rule "lane next"
    LaneReady(self) &
    (chip[self].lane_position < CHIPS - 2 | chip[self].lane_step < LAST_STEP) &
    (!LaneActive(self) |
     (!isundefined(link[Partner(self, chip[self].lane_position)][self].last_token) &
      link[Partner(self, chip[self].lane_position)][self].last_token > chip[self].lane_step &
      !HeadIs(link[Partner(self, chip[self].lane_position)][self].buffer, Frame, chip[self].lane_step)))
  ==>
  begin
    assert !HoldsUpTo(link[Partner(self, chip[self].lane_position)][self].buffer, Frame, chip[self].lane_step)
      "frame left behind by the lane";
    if chip[self].lane_position < CHIPS - 2 then
      chip[self].lane_position := chip[self].lane_position + 1;
    else
      chip[self].lane_position := 0;
      chip[self].lane_step := chip[self].lane_step + 1;
    end;
  end;

  -- software

  rule "enable arm"
    change < 2 & request[self] = Untried & chip[self].running & !chip[self].armed
  ==>
  begin
    if Started(self) & Target(change) <= chip[self].released then
      request[self] := Refused;
    else
      chip[self].armed := true;
      chip[self].go := false;
      chip[self].target := Target(change);
      chip[self].shadow := Shadow(self, change);
      request[self] := Armed;
    end;
  end;

  rule "enable go"
    change < 2 & request[self] = Armed &
    forall other: Chip do request[other] = Armed | request[other] = Going end
  ==>
  begin
    chip[self].go := true;
    request[self] := Going;
  end;

  rule "enable cancel"
    change < 2 & request[self] = Armed &
    (forall other: Chip do request[other] != Untried end) &
    (exists other: Chip do request[other] = Refused end)
  ==>
  begin
    chip[self].armed := false;
    chip[self].go := false;
    undefine chip[self].target;
    undefine chip[self].shadow;
    request[self] := Cancelled;
  end;

end;

rule "next enable change"
  change < 2 &
  forall self: Chip do
    request[self] = Going | request[self] = Refused | request[self] = Cancelled
  end
==>
begin
  change := change + 1;
  for self: Chip do
    request[self] := Untried;
  end;
end;

-- keeps the deadlock check quiet once every chip has finished
rule "run complete"
  Finished()
==>
begin
end;

-- invariants

invariant "credits conserved"
  forall source: Chip do forall destination: Chip do
    source = destination |
    (link[source][destination].credits + link[source][destination].router.count = ROUTER_ENTRIES &
     link[source][destination].router_credits + link[source][destination].buffer.count +
       link[source][destination].owed = BUFFER_ENTRIES)
  end end;

invariant "a token at the head of an egress queue has a credit"
  forall source: Chip do forall destination: Chip do
    source = destination |
    link[source][destination].queue.count = 0 |
    link[source][destination].queue.entry[0].kind = Frame |
    link[source][destination].credits > 0
  end end;

invariant "every token that a chip waits for is on its way"
  forall waiting: Chip do forall sender: Chip do
    waiting = sender | !Started(waiting) | chip[waiting].released = LAST_STEP |
    !Carries(waiting, sender, chip[waiting].released) |
    TokenOnItsWay(sender, waiting, chip[waiting].released)
  end end;

-- scenarios that must be reached

cover "an enable change armed on one chip and refused on another"
  exists first: Chip do exists second: Chip do
    request[first] = Armed & request[second] = Refused
  end end;

cover "a link disabled and enabled again"
  exists self: Chip do
    self <= 1 & Started(self) & chip[self].released >= ENABLE_STEP &
    !chip[self].active[DISABLE_STEP][1 - self] & chip[self].active[ENABLE_STEP][1 - self]
  end;

cover "a token that reopens a link arrives before the enable takes effect here"
  exists self: Chip do exists other: Chip do
    self != other & Started(self) & chip[self].released < ENABLE_STEP &
    !isundefined(link[other][self].last_token) & link[other][self].last_token = ENABLE_STEP
  end end;

cover "a token kept before the first release"
  exists self: Chip do exists other: Chip do
    self != other & !Started(self) & !isundefined(link[other][self].last_token)
  end end;

cover "a token held by the router for a chip in reset"
  exists self: Chip do exists other: Chip do
    self != other & !chip[self].running & Tokens(link[other][self].router) > 0
  end end;

cover "a frame buffer with frames of two steps"
  exists self: Chip do exists other: Chip do
    self != other & link[other][self].buffer.count > 1 &
    link[other][self].buffer.entry[0].step != link[other][self].buffer.entry[link[other][self].buffer.count - 1].step
  end end;

cover "a frame held back by the reserved credits"
  exists self: Chip do exists other: Chip do
    self != other & link[self][other].queue.count > 0 &
    link[self][other].queue.entry[0].kind = Frame & link[self][other].credits = RESERVED
  end end;

cover "local input held by an egress queue"
  exists self: Chip do
    !isundefined(chip[self].edge) & !chip[self].marked & !LocalReady(self)
  end;

cover "two credits owed on one link"
  !OWED_CREDITS |
  exists self: Chip do exists other: Chip do
    self != other & link[self][other].owed >= 2
  end end;
