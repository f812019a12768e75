-- Same-line ordering, message level

const
  REQUESTS: 3;
  LINES: 2;
  TAGS: 3;
  BUFFERS: 2;
  QUEUE_ENTRIES: 2;
  MEDIA_ENTRIES: 6;

  -- Rules under test, which run.sh turns off once to see each check fail
  WRITE_WAITS_FOR_READ: true;
  WAIT_ON_OLDER_ONLY: true;

type
  RequestId: 0..REQUESTS-1;
  RequestCount: 0..REQUESTS;
  Line: 0..LINES-1;
  Tag: 0..TAGS-1;
  Buffer: 0..BUFFERS-1;
  MediaIndex: 0..MEDIA_ENTRIES-1;
  MediaCount: 0..MEDIA_ENTRIES;

  -- Version 0 is the initial line, version r+1 the data of request r
  Version: 0..REQUESTS;

  Kind: enum { READ, FULL_WRITE, PARTIAL_WRITE };

  Phase: enum {
    IDLE,
    OFFERED,
    QUEUED,
    READ_TWEAK,
    READ_MEDIA,
    WRITE_HELD,
    PARTIAL_TWEAK,
    PARTIAL_MEDIA,
    WRITE_ISSUE,
    DONE
  };

  MediaOp: enum { MEDIA_READ, MEDIA_WRITE };

  Request: record
    phase: Phase;
    kind: Kind;
    line: Line;
    has_data: boolean;
    has_tag: boolean;
    tag: Tag;
    buffer: Buffer;
    expected: Version;
  end;

  MediaEntry: record
    op: MediaOp;
    line: Line;
    tag: Tag;
    data: Version;
  end;

  MediaReturn: record
    valid: boolean;
    data: Version;
  end;

var
  requests: array [RequestId] of Request;
  issued: RequestCount;
  tag_busy: array [Tag] of boolean;
  buffer_busy: array [Buffer] of boolean;
  media: array [MediaIndex] of MediaEntry;
  media_count: MediaCount;
  returns: array [Tag] of MediaReturn;
  memory: array [Line] of Version;
  last_write: array [Line] of Version;
  hash_collides: boolean;

-- Request predicates
function IsWrite(r: RequestId): boolean;
begin
  return requests[r].kind != READ;
end;

function Accepted(r: RequestId): boolean;
begin
  return requests[r].phase != IDLE & requests[r].phase != OFFERED;
end;

function ReadIssued(r: RequestId): boolean;
begin
  return requests[r].phase = READ_MEDIA | requests[r].phase = DONE;
end;

function WriteIssued(r: RequestId): boolean;
begin
  return requests[r].phase = DONE;
end;

function PartialReadIssued(r: RequestId): boolean;
begin
  return requests[r].phase = PARTIAL_MEDIA
       | requests[r].phase = WRITE_ISSUE
       | requests[r].phase = DONE;
end;

-- The line hash may join both lines
function Matches(a: RequestId; b: RequestId): boolean;
begin
  return requests[a].line = requests[b].line | hash_collides;
end;

-- Hazard rule over older requests only
function Blocked(y: RequestId): boolean;
begin
  return exists x: RequestId do
    x != y & (x < y | !WAIT_ON_OLDER_ONLY) & Accepted(x) & Matches(x, y)
    & ((IsWrite(x) & !WriteIssued(x))
       | (WRITE_WAITS_FOR_READ & IsWrite(y) & !IsWrite(x) & !ReadIssued(x)))
  end;
end;

function QueueCount(): RequestCount;
var count: RequestCount;
begin
  count := 0;
  for r: RequestId do
    if requests[r].phase = QUEUED then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

function FreeTagExists(): boolean;
begin
  return exists t: Tag do !tag_busy[t] end;
end;

function FreeBufferExists(): boolean;
begin
  return exists b: Buffer do !buffer_busy[b] end;
end;

-- Allocate the lowest free tag
procedure TakeTag(r: RequestId);
var taken: boolean;
begin
  taken := false;
  for t: Tag do
    if !taken & !tag_busy[t] then
      tag_busy[t] := true;
      requests[r].tag := t;
      requests[r].has_tag := true;
      taken := true;
    endif;
  endfor;
  assert taken "no free tag";
end;

procedure FreeTag(r: RequestId);
begin
  assert requests[r].has_tag "tag freed twice";
  assert tag_busy[requests[r].tag] "free tag freed";
  tag_busy[requests[r].tag] := false;
  requests[r].has_tag := false;
  undefine requests[r].tag;
end;

procedure TakeBuffer(r: RequestId);
var taken: boolean;
begin
  taken := false;
  for b: Buffer do
    if !taken & !buffer_busy[b] then
      buffer_busy[b] := true;
      requests[r].buffer := b;
      taken := true;
    endif;
  endfor;
  assert taken "no free buffer line";
end;

-- Check same-line order as a request reaches media
procedure CheckOrder(y: RequestId; op: MediaOp);
begin
  for x: RequestId do
    if x < y & requests[x].line = requests[y].line then
      if requests[x].kind = READ then
        assert op = MEDIA_READ | ReadIssued(x)
          "write reached media before an older read of its line";
      else
        assert WriteIssued(x)
          "request reached media before an older write of its line";
      endif;
    endif;
  endfor;
end;

procedure SendToMedia(y: RequestId; op: MediaOp; data: Version);
begin
  CheckOrder(y, op);
  assert media_count < MEDIA_ENTRIES "media scheduler overflow";
  media[media_count].op := op;
  media[media_count].line := requests[y].line;
  if op = MEDIA_READ then
    media[media_count].tag := requests[y].tag;
  else
    media[media_count].data := data;
  endif;
  media_count := media_count + 1;
end;

procedure Init(collides: boolean);
begin
  for r: RequestId do
    requests[r].phase := IDLE;
    undefine requests[r].kind;
    undefine requests[r].line;
    undefine requests[r].has_data;
    requests[r].has_tag := false;
    undefine requests[r].tag;
    undefine requests[r].buffer;
    undefine requests[r].expected;
  endfor;
  issued := 0;
  for t: Tag do
    tag_busy[t] := false;
    returns[t].valid := false;
    undefine returns[t].data;
  endfor;
  for b: Buffer do
    buffer_busy[b] := false;
  endfor;
  undefine media;
  media_count := 0;
  for l: Line do
    memory[l] := 0;
    last_write[l] := 0;
  endfor;
  hash_collides := collides;
end;

ruleset collides: boolean do
  startstate "reset"
    Init(collides);
  endstartstate;
end;

-- Host presents its next request
ruleset kind: Kind; line: Line do
  rule "host request"
    issued < REQUESTS & (issued = 0 | requests[issued - 1].phase != OFFERED)
  ==>
  begin
    requests[issued].phase := OFFERED;
    requests[issued].kind := kind;
    requests[issued].line := line;
    if kind != READ then
      requests[issued].has_data := false;
    endif;
    issued := issued + 1;
  end;
end;

-- Front end accepts in order
ruleset y: RequestId do
  rule "front end accepts"
    requests[y].phase = OFFERED
    & (!Blocked(y) | QueueCount() < QUEUE_ENTRIES)
    & (IsWrite(y) -> FreeBufferExists())
    & (!IsWrite(y) -> FreeTagExists())
  ==>
  var blocked: boolean;
  begin
    blocked := Blocked(y);
    requests[y].expected := last_write[requests[y].line];
    if IsWrite(y) then
      last_write[requests[y].line] := y + 1;
      TakeBuffer(y);
    endif;
    if !IsWrite(y) then
      TakeTag(y);
    endif;
    if blocked then
      requests[y].phase := QUEUED;
    elsif IsWrite(y) then
      requests[y].phase := WRITE_HELD;
    else
      requests[y].phase := READ_TWEAK;
    endif;
  end;
end;

-- Hazard queue releases a request
ruleset y: RequestId do
  rule "hazard queue releases"
    requests[y].phase = QUEUED & !Blocked(y)
  ==>
  begin
    if IsWrite(y) then
      requests[y].phase := WRITE_HELD;
    else
      requests[y].phase := READ_TWEAK;
    endif;
  end;
end;

-- Host write data arrives in write order
ruleset y: RequestId do
  rule "host write data"
    Accepted(y) & IsWrite(y) & !requests[y].has_data
    & !(exists x: RequestId do x < y & IsWrite(x) & !requests[x].has_data end)
  ==>
  begin
    requests[y].has_data := true;
  end;
end;

-- Read gets its tweak and issues its media read
ruleset y: RequestId do
  rule "read media request"
    requests[y].phase = READ_TWEAK
  ==>
  begin
    SendToMedia(y, MEDIA_READ, 0);
    requests[y].phase := READ_MEDIA;
  end;
end;

-- Full write encrypts and issues its media write
ruleset y: RequestId do
  rule "full write media request"
    requests[y].phase = WRITE_HELD & requests[y].has_data & requests[y].kind = FULL_WRITE
  ==>
  begin
    SendToMedia(y, MEDIA_WRITE, y + 1);
    buffer_busy[requests[y].buffer] := false;
    undefine requests[y].buffer;
    requests[y].phase := DONE;
  end;
end;

-- Partial write takes a tracker tag
ruleset y: RequestId do
  rule "partial write takes tag"
    requests[y].phase = WRITE_HELD & requests[y].has_data
    & requests[y].kind = PARTIAL_WRITE & FreeTagExists()
  ==>
  begin
    TakeTag(y);
    requests[y].phase := PARTIAL_TWEAK;
  end;
end;

ruleset y: RequestId do
  rule "partial write media read"
    requests[y].phase = PARTIAL_TWEAK
  ==>
  begin
    SendToMedia(y, MEDIA_READ, 0);
    requests[y].phase := PARTIAL_MEDIA;
  end;
end;

ruleset y: RequestId do
  rule "partial write media write"
    requests[y].phase = WRITE_ISSUE
  ==>
  begin
    SendToMedia(y, MEDIA_WRITE, y + 1);
    buffer_busy[requests[y].buffer] := false;
    undefine requests[y].buffer;
    requests[y].phase := DONE;
  end;
end;

-- Media completes the oldest request of a line
ruleset i: MediaIndex do
  rule "media completes"
    i < media_count
    & !(exists j: MediaIndex do j < i & media[j].line = media[i].line end)
  ==>
  begin
    if media[i].op = MEDIA_WRITE then
      memory[media[i].line] := media[i].data;
    else
      assert !returns[media[i].tag].valid "second media return on one tag";
      returns[media[i].tag].valid := true;
      returns[media[i].tag].data := memory[media[i].line];
    endif;
    for j: MediaIndex do
      if j >= i & j < media_count - 1 then
        media[j] := media[j + 1];
      endif;
    endfor;
    media_count := media_count - 1;
    undefine media[media_count];
  end;
end;

-- Tracker takes a media return by tag
ruleset t: Tag do
  rule "media return"
    returns[t].valid
  ==>
  var found: boolean;
  begin
    found := false;
    for y: RequestId do
      if requests[y].has_tag & requests[y].tag = t then
        if requests[y].phase = READ_MEDIA then
          assert returns[t].data = requests[y].expected "read returned stale or later data";
          FreeTag(y);
          requests[y].phase := DONE;
          found := true;
        elsif requests[y].phase = PARTIAL_MEDIA then
          assert returns[t].data = requests[y].expected "partial write merged stale or later data";
          FreeTag(y);
          requests[y].phase := WRITE_ISSUE;
          found := true;
        endif;
      endif;
    endfor;
    if !found then
      error "media return on a tag that waits for none";
    endif;
    returns[t].valid := false;
    undefine returns[t].data;
  end;
end;

-- Start again once every request has finished
ruleset collides: boolean do
  rule "all done"
    issued = REQUESTS & media_count = 0
    & (forall r: RequestId do requests[r].phase = DONE end)
  ==>
  begin
    for l: Line do
      assert memory[l] = last_write[l] "media does not hold the last write";
    endfor;
    Init(collides);
  end;
end;

invariant "tag ownership"
  forall a: RequestId do forall b: RequestId do
    (a != b & requests[a].has_tag & requests[b].has_tag) -> requests[a].tag != requests[b].tag
  end end
  & forall a: RequestId do requests[a].has_tag -> tag_busy[requests[a].tag] end;

invariant "buffer ownership"
  forall a: RequestId do forall b: RequestId do
    (a != b & !isundefined(requests[a].buffer) & !isundefined(requests[b].buffer))
      -> requests[a].buffer != requests[b].buffer
  end end
  & forall a: RequestId do
    !isundefined(requests[a].buffer) -> buffer_busy[requests[a].buffer]
  end;

invariant "hazard queue bound"
  QueueCount() <= QUEUE_ENTRIES;
