-- Ring node and register handshake

const
  TAGS: 3;
  REQUEST_ENTRIES: 3;
  RESPONSE_ENTRIES: 3;
  REQUESTS: 4;

  -- Release of ring_rst_n: 0 waits until the core side is idle with req seen low, 1 any time
  RING_RELEASE_RULE: 0;

  -- Release of rst_n: 0 waits until the ring side sees ack low, 1 any time
  CORE_RELEASE_RULE: 0;

  -- Controller silence: 0 ends after the node's own reset release, 1 at the ring_rst_n edge
  SILENCE_RULE: 0;

  -- Handshake response register: 0 kept through rst_n, 1 cleared by rst_n
  RESPONSE_DATA_RULE: 0;

type
  Tag: 0..TAGS-1;
  Id: 0..REQUESTS-1;
  Value: 0..1;
  Kind: enum { READ, WRITE };
  RequestCount: 0..REQUEST_ENTRIES;
  ResponseCount: 0..RESPONSE_ENTRIES;
  ChannelCount: 0..TAGS;

  RequestFlit: record
    id: Id;
    tag: Tag;
    kind: Kind;
    data: Value;
  end;

  ResponseFlit: record
    id: Id;
    tag: Tag;
    kind: Kind;
    data: Value;
  end;

  ResetState: enum { RUNNING, IN_RESET, RELEASING };
  RingPhase: enum { RING_IDLE, RING_REQUEST, RING_RELEASE };
  CorePhase: enum { CORE_IDLE, CORE_ACKNOWLEDGE };

  Outstanding: record
    valid: boolean;
    id: Id;
    kind: Kind;
  end;

  Ghost: record
    issued: boolean;
    kind: Kind;
    data: Value;
    applied: 0..1;
    everApplied: boolean;
    executions: 0..2;
    readValue: Value;
    responses: 0..1;
    abandoned: boolean;
  end;

var
  -- controller
  nextId: 0..REQUESTS;
  outstanding: array [Tag] of Outstanding;
  silent: boolean;

  -- ring links, oldest first
  toNode: array [ChannelCount] of RequestFlit;
  toNodeCount: ChannelCount;
  toController: array [ChannelCount] of ResponseFlit;
  toControllerCount: ChannelCount;

  -- ring side
  ringReset: ResetState;
  requestQueue: array [RequestCount] of RequestFlit;
  requestCount: RequestCount;
  responseQueue: array [ResponseCount] of ResponseFlit;
  responseCount: ResponseCount;
  ringPhase: RingPhase;
  req: boolean;
  ackSync: boolean;
  ackSeen: boolean;
  heldRequest: RequestFlit;

  -- core side
  coreReset: ResetState;
  corePhase: CorePhase;
  ack: boolean;
  reqSync: boolean;
  reqSeen: boolean;
  heldResponse: ResponseFlit;
  register: Value;

  -- reference
  ghost: array [Id] of Ghost;
  lastExecuted: 0..REQUESTS;

-- queue helpers

procedure PopRequestQueue();
begin
  for i: RequestCount do
    if i + 1 < requestCount then
      requestQueue[i] := requestQueue[i + 1];
    endif;
  end;
  requestCount := requestCount - 1;
  undefine requestQueue[requestCount];
end;

procedure PopResponseQueue();
begin
  for i: ResponseCount do
    if i + 1 < responseCount then
      responseQueue[i] := responseQueue[i + 1];
    endif;
  end;
  responseCount := responseCount - 1;
  undefine responseQueue[responseCount];
end;

procedure PopToNode();
begin
  for i: ChannelCount do
    if i + 1 < toNodeCount then
      toNode[i] := toNode[i + 1];
    endif;
  end;
  toNodeCount := toNodeCount - 1;
  undefine toNode[toNodeCount];
end;

procedure PopToController();
begin
  for i: ChannelCount do
    if i + 1 < toControllerCount then
      toController[i] := toController[i + 1];
    endif;
  end;
  toControllerCount := toControllerCount - 1;
  undefine toController[toControllerCount];
end;

-- reset each side of the handshake

procedure ResetRingSide();
begin
  undefine requestQueue;
  requestCount := 0;
  undefine responseQueue;
  responseCount := 0;
  ringPhase := RING_IDLE;
  req := false;
  ackSync := false;
  ackSeen := false;
end;

procedure ResetCoreSide();
begin
  corePhase := CORE_IDLE;
  ack := false;
  reqSync := false;
  reqSeen := false;
  register := 0;
  if RESPONSE_DATA_RULE = 1 then
    heldResponse.data := 0;
  endif;
end;

procedure Restart();
begin
  nextId := 0;
  for t: Tag do
    outstanding[t].valid := false;
    undefine outstanding[t].id;
    undefine outstanding[t].kind;
  end;
  silent := false;
  undefine toNode;
  toNodeCount := 0;
  undefine toController;
  toControllerCount := 0;
  ringReset := RUNNING;
  ResetRingSide();
  undefine heldRequest;
  coreReset := RUNNING;
  ResetCoreSide();
  undefine heldResponse;
  for i: Id do
    undefine ghost[i];
    ghost[i].issued := false;
  end;
  lastExecuted := 0;
end;

-- rule guards

function FreeTag(): boolean;
begin
  return exists t: Tag do !outstanding[t].valid end;
end;

function CanIssue(): boolean;
begin
  return !silent & nextId < REQUESTS & FreeTag() & toNodeCount < TAGS;
end;

function RingRunning(): boolean;
begin
  return ringReset = RUNNING;
end;

function CoreRunning(): boolean;
begin
  return coreReset = RUNNING;
end;

function RingHandshakeStep(): boolean;
begin
  if !RingRunning() then
    return false;
  endif;
  if ackSync != ack | ackSeen != ackSync then
    return true;
  endif;
  switch ringPhase
  case RING_IDLE:
    return requestCount > 0 | ackSeen;
  case RING_REQUEST:
    return ackSeen;
  case RING_RELEASE:
    return !ackSeen;
  endswitch;
  return false;
end;

function CoreHandshakeStep(): boolean;
begin
  if !CoreRunning() then
    return false;
  endif;
  if reqSync != req | reqSeen != reqSync then
    return true;
  endif;
  switch corePhase
  case CORE_IDLE:
    return reqSeen;
  case CORE_ACKNOWLEDGE:
    return !reqSeen;
  endswitch;
  return false;
end;

function RingReleaseAllowed(): boolean;
begin
  if RING_RELEASE_RULE = 1 then
    return true;
  endif;
  return !ack & !reqSync & !reqSeen & corePhase = CORE_IDLE;
end;

function CoreReleaseAllowed(): boolean;
begin
  if CORE_RELEASE_RULE = 1 then
    return true;
  endif;
  return !ackSync & !ackSeen;
end;

function SilenceCanEnd(): boolean;
begin
  if SILENCE_RULE = 1 then
    return silent & ringReset != IN_RESET;
  endif;
  return silent & ringReset = RUNNING;
end;

function Progress(): boolean;
begin
  return CanIssue()
    | (toNodeCount > 0)
    | (RingRunning() & responseCount > 0)
    | (toControllerCount > 0)
    | RingHandshakeStep()
    | CoreHandshakeStep()
    | (ringReset = IN_RESET & RingReleaseAllowed())
    | ringReset = RELEASING
    | (coreReset = IN_RESET & CoreReleaseAllowed())
    | coreReset = RELEASING
    | SilenceCanEnd();
end;

function RunComplete(): boolean;
begin
  return nextId = REQUESTS
    & (forall t: Tag do !outstanding[t].valid end)
    & toNodeCount = 0 & toControllerCount = 0
    & requestCount = 0 & responseCount = 0
    & RingRunning() & CoreRunning() & !silent
    & ringPhase = RING_IDLE & corePhase = CORE_IDLE
    & !req & !ack & !reqSync & !reqSeen & !ackSync & !ackSeen;
end;

startstate "reset"
begin
  Restart();
end;

-- controller sends a request

ruleset kind: Kind; data: Value do
  rule "controller sends a request"
    CanIssue() & (kind = WRITE | data = 0)
  ==>
  var
    tag: Tag;
    found: boolean;
    flit: RequestFlit;
  begin
    found := false;
    for t: Tag do
      if !found & !outstanding[t].valid then
        found := true;
        tag := t;
      endif;
    end;
    outstanding[tag].valid := true;
    outstanding[tag].id := nextId;
    outstanding[tag].kind := kind;

    flit.id := nextId;
    flit.tag := tag;
    flit.kind := kind;
    if kind = WRITE then
      flit.data := data;
    else
      undefine flit.data;
    endif;
    toNode[toNodeCount] := flit;
    toNodeCount := toNodeCount + 1;

    ghost[nextId].issued := true;
    ghost[nextId].kind := kind;
    if kind = WRITE then
      ghost[nextId].data := data;
    endif;
    ghost[nextId].applied := 0;
    ghost[nextId].everApplied := false;
    ghost[nextId].executions := 0;
    ghost[nextId].responses := 0;
    ghost[nextId].abandoned := false;
    nextId := nextId + 1;
  end;
end;

-- ring delivers a request flit with hop count zero

rule "node takes a request flit"
  toNodeCount > 0
==>
begin
  assert RingRunning() "request flit reaches a node in reset";
  assert requestCount < REQUEST_ENTRIES "request queue overflow";
  requestQueue[requestCount] := toNode[0];
  requestCount := requestCount + 1;
  PopToNode();
end;

-- ring side of the handshake, one ring_clk cycle

rule "ring side handshake cycle"
  RingHandshakeStep()
==>
var
  flit: ResponseFlit;
begin
  switch ringPhase
  case RING_IDLE:
    assert !ackSeen "acknowledge seen with no request";
    if requestCount > 0 then
      heldRequest := requestQueue[0];
      req := true;
      ringPhase := RING_REQUEST;
    endif;
  case RING_REQUEST:
    if ackSeen then
      assert responseCount < RESPONSE_ENTRIES "response queue overflow";
      assert heldResponse.id = heldRequest.id "acknowledge belongs to the held request";
      flit := heldResponse;
      flit.tag := heldRequest.tag;
      responseQueue[responseCount] := flit;
      responseCount := responseCount + 1;
      PopRequestQueue();
      req := false;
      ringPhase := RING_RELEASE;
    endif;
  case RING_RELEASE:
    if !ackSeen then
      ringPhase := RING_IDLE;
    endif;
  endswitch;
  ackSeen := ackSync;
  ackSync := ack;
end;

-- core side of the handshake, one clk cycle

rule "core side handshake cycle"
  CoreHandshakeStep()
==>
begin
  switch corePhase
  case CORE_IDLE:
    if reqSeen then
      assert heldRequest.id >= lastExecuted "requests execute in order";
      lastExecuted := heldRequest.id;
      heldResponse.id := heldRequest.id;
      heldResponse.kind := heldRequest.kind;
      if heldRequest.kind = WRITE then
        register := heldRequest.data;
        heldResponse.data := heldRequest.data;
      else
        heldResponse.data := register;
      endif;
      undefine heldResponse.tag;
      assert ghost[heldRequest.id].applied = 0 "request executed at most once between core resets";
      ghost[heldRequest.id].applied := 1;
      ghost[heldRequest.id].everApplied := true;
      if ghost[heldRequest.id].executions < 2 then
        ghost[heldRequest.id].executions := ghost[heldRequest.id].executions + 1;
      endif;
      ghost[heldRequest.id].readValue := heldResponse.data;
      ack := true;
      corePhase := CORE_ACKNOWLEDGE;
    endif;
  case CORE_ACKNOWLEDGE:
    if !reqSeen then
      ack := false;
      corePhase := CORE_IDLE;
    endif;
  endswitch;
  reqSeen := reqSync;
  reqSync := req;
end;

-- response waits for an empty ring slot

rule "response takes an empty ring slot"
  RingRunning() & responseCount > 0
==>
begin
  assert toControllerCount < TAGS "response link overflow";
  toController[toControllerCount] := responseQueue[0];
  toControllerCount := toControllerCount + 1;
  PopResponseQueue();
end;

rule "controller takes a response"
  toControllerCount > 0
==>
var
  flit: ResponseFlit;
begin
  flit := toController[0];
  PopToController();
  assert outstanding[flit.tag].valid "response for a tag not outstanding";
  assert outstanding[flit.tag].id = flit.id "response for another request of the tag";
  assert outstanding[flit.tag].kind = flit.kind "response kind differs from the request";
  assert ghost[flit.id].responses = 0 "exactly one response per request";
  assert ghost[flit.id].everApplied "response for a request never executed";
  assert flit.data = ghost[flit.id].readValue "response data equals the register access";
  ghost[flit.id].responses := 1;
  outstanding[flit.tag].valid := false;
  undefine outstanding[flit.tag].id;
  undefine outstanding[flit.tag].kind;
end;

-- ring_rst_n on every slice together

rule "ring_rst_n asserted"
  ringReset = RUNNING
==>
begin
  ringReset := IN_RESET;
  ResetRingSide();
  undefine toNode;
  toNodeCount := 0;
  undefine toController;
  toControllerCount := 0;
  for t: Tag do
    if outstanding[t].valid then
      ghost[outstanding[t].id].abandoned := true;
    endif;
    outstanding[t].valid := false;
    undefine outstanding[t].id;
    undefine outstanding[t].kind;
  end;
  silent := true;
end;

rule "ring_rst_n released"
  ringReset = IN_RESET & RingReleaseAllowed()
==>
begin
  ringReset := RELEASING;
end;

rule "ring reset synchronizer releases the node"
  ringReset = RELEASING
==>
begin
  ringReset := RUNNING;
end;

rule "controller ends its silence"
  SilenceCanEnd()
==>
begin
  silent := false;
end;

-- rst_n alone

rule "rst_n asserted"
  coreReset = RUNNING
==>
begin
  coreReset := IN_RESET;
  ResetCoreSide();
  for i: Id do
    if ghost[i].issued then
      ghost[i].applied := 0;
    endif;
  end;
end;

rule "rst_n released"
  coreReset = IN_RESET & CoreReleaseAllowed()
==>
begin
  coreReset := RELEASING;
end;

rule "core reset synchronizer releases the handshake"
  coreReset = RELEASING
==>
begin
  coreReset := RUNNING;
end;

-- all requests answered or abandoned

rule "run complete"
  RunComplete()
==>
begin
  for i: Id do
    assert ghost[i].abandoned | ghost[i].responses = 1 "request answered unless a ring reset dropped it";
  end;
  Restart();
end;

invariant "never stuck"
  Progress() | RunComplete();

invariant "requests held somewhere"
  forall t: Tag do
    outstanding[t].valid ->
      ((exists i: ChannelCount do i < toNodeCount & toNode[i].tag = t end)
       | (exists i: RequestCount do i < requestCount & requestQueue[i].tag = t end)
       | (exists i: ResponseCount do i < responseCount & responseQueue[i].tag = t end)
       | (exists i: ChannelCount do i < toControllerCount & toController[i].tag = t end))
  end;

liveness "every run completes"
  RunComplete();

cover "read executed twice across rst_n"
  exists i: Id do ghost[i].issued & ghost[i].kind = READ & ghost[i].executions = 2 end;

cover "write executed twice across rst_n"
  exists i: Id do ghost[i].issued & ghost[i].kind = WRITE & ghost[i].executions = 2 end;

cover "write applied and dropped by ring_rst_n"
  exists i: Id do ghost[i].issued & ghost[i].kind = WRITE & ghost[i].everApplied & ghost[i].abandoned end;

cover "request queue full"
  requestCount = REQUEST_ENTRIES;
