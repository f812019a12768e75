-- Front end, hazard queue and write buffer, cycle by cycle

const
  REQUESTS: 3;
  LINES: 2;
  TAGS: 3;
  BUFFERS: 2;
  QUEUE_ENTRIES: 2;
  MEDIA_ENTRIES: 4;

  -- Rules under test, which run.sh turns off once to see each check fail
  WRITE_WAITS_FOR_READ: true;
  CAPTURE_BYPASS: true;

  -- Events, at most one per cycle
  EVENT_NONE: 0;
  EVENT_WRITE_DATA: 1;
  EVENT_TWEAK: 2;
  EVENT_ENCRYPT: EVENT_TWEAK + TAGS;
  EVENT_MEDIA: EVENT_ENCRYPT + BUFFERS;
  EVENTS: EVENT_MEDIA + MEDIA_ENTRIES;

type
  RequestId: 0..REQUESTS-1;
  RequestCount: 0..REQUESTS;
  Line: 0..LINES-1;
  Tag: 0..TAGS-1;
  Buffer: 0..BUFFERS-1;
  QueueIndex: 0..QUEUE_ENTRIES-1;
  MediaIndex: 0..MEDIA_ENTRIES-1;
  MediaCount: 0..MEDIA_ENTRIES;
  Event: 0..EVENTS-1;
  Version: 0..REQUESTS;

  Kind: enum { READ, FULL_WRITE, PARTIAL_WRITE };
  Offer: enum { NO_OFFER, OFFER_READ, OFFER_FULL_WRITE, OFFER_PARTIAL_WRITE };

  TagState: enum {
    TAG_FREE,
    TAG_READ_QUEUED,
    TAG_READ_TWEAK,
    TAG_READ_ISSUE,
    TAG_READ_MEDIA,
    TAG_PARTIAL_TWEAK,
    TAG_PARTIAL_ISSUE,
    TAG_PARTIAL_MEDIA,
    TAG_PARTIAL_MERGE
  };

  BufferState: enum {
    BUFFER_FREE,
    BUFFER_QUEUED,
    BUFFER_HELD,
    BUFFER_ENCRYPT,
    BUFFER_PARTIAL_TAG,
    BUFFER_PARTIAL_READ,
    BUFFER_REENCRYPT,
    BUFFER_ISSUE,
    BUFFER_SEND
  };

  MediaOp: enum { MEDIA_READ, MEDIA_WRITE };

  StageRegister: record
    valid: boolean;
    id: RequestId;
  end;

  TagEntry: record
    state: TagState;
    id: RequestId;
  end;

  BufferEntry: record
    state: BufferState;
    id: RequestId;
    has_data: boolean;
    tag: Tag;
  end;

  QueueEntry: record
    valid: boolean;
    id: RequestId;
    wait_buffer: array [Buffer] of boolean;
    wait_tag: array [Tag] of boolean;
  end;

  MediaPort: record
    valid: boolean;
    op: MediaOp;
    index: 0..TAGS+BUFFERS-1;
    id: RequestId;
  end;

  MediaEntry: record
    op: MediaOp;
    id: RequestId;
    tag: Tag;
  end;

var
  host_port: StageRegister;
  check_stage: StageRegister;
  queue: array [QueueIndex] of QueueEntry;
  tags: array [Tag] of TagEntry;
  buffers: array [Buffer] of BufferEntry;
  media_port: MediaPort;
  media: array [MediaIndex] of MediaEntry;
  media_count: MediaCount;
  memory: array [Line] of Version;

  -- Checker state, not hardware
  issued: RequestCount;
  kind: array [RequestId] of Kind;
  line: array [RequestId] of Line;
  expected: array [RequestId] of Version;
  read_reached: array [RequestId] of boolean;
  write_reached: array [RequestId] of boolean;
  last_write: array [Line] of Version;

-- Table predicates
function ReadPending(t: Tag): boolean;
begin
  return tags[t].state = TAG_READ_QUEUED
       | tags[t].state = TAG_READ_TWEAK
       | tags[t].state = TAG_READ_ISSUE;
end;

function WritePending(b: Buffer): boolean;
begin
  return buffers[b].state != BUFFER_FREE & buffers[b].state != BUFFER_SEND;
end;

function InMediaPort(op: MediaOp; index: 0..TAGS+BUFFERS-1): boolean;
begin
  return media_port.valid & media_port.op = op & media_port.index = index;
end;

function FreeTagCount(): 0..TAGS;
var count: 0..TAGS;
begin
  count := 0;
  for t: Tag do
    if tags[t].state = TAG_FREE then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

function PartialWantsTag(): boolean;
begin
  return exists b: Buffer do buffers[b].state = BUFFER_PARTIAL_TAG end;
end;

procedure Init();
begin
  host_port.valid := false;
  undefine host_port.id;
  check_stage.valid := false;
  undefine check_stage.id;
  for q: QueueIndex do
    queue[q].valid := false;
    undefine queue[q].id;
    undefine queue[q].wait_buffer;
    undefine queue[q].wait_tag;
  endfor;
  for t: Tag do
    tags[t].state := TAG_FREE;
    undefine tags[t].id;
  endfor;
  for b: Buffer do
    buffers[b].state := BUFFER_FREE;
    undefine buffers[b].id;
    undefine buffers[b].has_data;
    undefine buffers[b].tag;
  endfor;
  media_port.valid := false;
  undefine media_port.op;
  undefine media_port.index;
  undefine media_port.id;
  undefine media;
  media_count := 0;
  issued := 0;
  undefine kind;
  undefine line;
  undefine expected;
  undefine read_reached;
  undefine write_reached;
  for l: Line do
    memory[l] := 0;
    last_write[l] := 0;
  endfor;
end;

startstate "reset"
begin
  Init();
end;

-- Check same-line order as a request reaches media
procedure CheckOrder(y: RequestId; op: MediaOp);
begin
  for x: RequestId do
    if x < y & line[x] = line[y] then
      if kind[x] = READ then
        assert op = MEDIA_READ | read_reached[x]
          "write reached media before an older read of its line";
      else
        assert write_reached[x]
          "request reached media before an older write of its line";
      endif;
    endif;
  endfor;
end;

-- One clock edge, every decision taken from the state before it
ruleset offer: Offer; offer_line: Line; ready: boolean; event: Event do
  rule "clock"
    (offer = NO_OFFER -> offer_line = 0)
    & (offer != NO_OFFER -> issued < REQUESTS)
  ==>
  var
    old_tags: array [Tag] of TagEntry;
    old_buffers: array [Buffer] of BufferEntry;
    old_queue: array [QueueIndex] of QueueEntry;
    old_media: array [MediaIndex] of MediaEntry;
    old_media_count: MediaCount;
    handshake: boolean;
    check_moves: boolean;
    check_blocked: boolean;
    check_buffer: array [Buffer] of boolean;
    check_tag: array [Tag] of boolean;
    free_queue: QueueIndex;
    queue_full: boolean;
    partial_buffer: Buffer;
    partial_gets_tag: boolean;
    partial_tag: Tag;
    read_tag: Tag;
    read_gets_tag: boolean;
    new_buffer: Buffer;
    buffer_free: boolean;
    release: array [QueueIndex] of boolean;
    port_moves: boolean;
    port_loads: boolean;
    load_op: MediaOp;
    load_index: 0..TAGS+BUFFERS-1;
    load_id: RequestId;
    found: boolean;
    y: RequestId;
    entry: MediaIndex;
    buffer: Buffer;
    tag: Tag;
  begin
    old_tags := tags;
    old_buffers := buffers;
    old_queue := queue;
    old_media := media;
    old_media_count := media_count;
    handshake := media_port.valid & ready;

    -- Tag allocator, partial writes first
    partial_gets_tag := false;
    for b: Buffer do
      if !partial_gets_tag & old_buffers[b].state = BUFFER_PARTIAL_TAG then
        for t: Tag do
          if !partial_gets_tag & old_tags[t].state = TAG_FREE then
            partial_gets_tag := true;
            partial_buffer := b;
            partial_tag := t;
          endif;
        endfor;
      endif;
    endfor;
    read_gets_tag := false;
    for t: Tag do
      if !read_gets_tag & old_tags[t].state = TAG_FREE & !(partial_gets_tag & partial_tag = t) then
        read_gets_tag := true;
        read_tag := t;
      endif;
    endfor;

    -- Buffer line and queue entry for the check stage
    buffer_free := false;
    for b: Buffer do
      if !buffer_free & old_buffers[b].state = BUFFER_FREE then
        buffer_free := true;
        new_buffer := b;
      endif;
    endfor;
    queue_full := true;
    for q: QueueIndex do
      if queue_full & !old_queue[q].valid then
        queue_full := false;
        free_queue := q;
      endif;
    endfor;

    -- Hazard compare in the check stage
    check_moves := false;
    check_blocked := false;
    if check_stage.valid then
      y := check_stage.id;
      for b: Buffer do
        check_buffer[b] := WritePending(b) & line[old_buffers[b].id] = line[y];
        if CAPTURE_BYPASS & handshake & media_port.op = MEDIA_WRITE & media_port.index = TAGS + b then
          check_buffer[b] := false;
        endif;
        check_blocked := check_blocked | check_buffer[b];
      endfor;
      for t: Tag do
        check_tag[t] := WRITE_WAITS_FOR_READ & kind[y] != READ
                      & ReadPending(t) & line[old_tags[t].id] = line[y];
        if CAPTURE_BYPASS & handshake & media_port.op = MEDIA_READ & media_port.index = t then
          check_tag[t] := false;
        endif;
        check_blocked := check_blocked | check_tag[t];
      endfor;
      check_moves := !(check_blocked & queue_full)
                   & (kind[y] != READ -> buffer_free)
                   & (kind[y] = READ -> read_gets_tag);
    endif;

    -- Queue entries whose waits have all cleared
    for q: QueueIndex do
      release[q] := old_queue[q].valid
        & !(exists b: Buffer do old_queue[q].wait_buffer[b] end)
        & !(exists t: Tag do old_queue[q].wait_tag[t] end);
    endfor;

    -- Media port arbiter, reads before writes
    port_moves := !media_port.valid | handshake;
    port_loads := false;
    if port_moves then
      for t: Tag do
        if !port_loads
           & (old_tags[t].state = TAG_READ_ISSUE | old_tags[t].state = TAG_PARTIAL_ISSUE)
           & !InMediaPort(MEDIA_READ, t) then
          port_loads := true;
          load_op := MEDIA_READ;
          load_index := t;
          load_id := old_tags[t].id;
        endif;
      endfor;
      for b: Buffer do
        if !port_loads & old_buffers[b].state = BUFFER_ISSUE & !InMediaPort(MEDIA_WRITE, TAGS + b) then
          port_loads := true;
          load_op := MEDIA_WRITE;
          load_index := TAGS + b;
          load_id := old_buffers[b].id;
        endif;
      endfor;
    endif;

    -- Media completes the oldest request of a line
    if event >= EVENT_MEDIA then
      entry := event - EVENT_MEDIA;
      if entry < old_media_count
         & !(exists j: MediaIndex do j < entry & line[old_media[j].id] = line[old_media[entry].id] end) then
        y := old_media[entry].id;
        if old_media[entry].op = MEDIA_WRITE then
          memory[line[y]] := y + 1;
        else
          tag := old_media[entry].tag;
          if old_tags[tag].state = TAG_FREE | old_tags[tag].id != y then
            error "media return on a tag that waits for none";
          endif;
          assert memory[line[y]] = expected[y] "read or merge saw stale or later data";
          if old_tags[tag].state = TAG_READ_MEDIA then
            tags[tag].state := TAG_FREE;
            undefine tags[tag].id;
          elsif old_tags[tag].state = TAG_PARTIAL_MEDIA then
            tags[tag].state := TAG_PARTIAL_MERGE;
            for b: Buffer do
              if old_buffers[b].state = BUFFER_PARTIAL_READ & old_buffers[b].id = y then
                buffers[b].state := BUFFER_REENCRYPT;
              endif;
            endfor;
          else
            error "media return on a tag that waits for none";
          endif;
        endif;
        for j: MediaIndex do
          if j >= entry & j < media_count - 1 then
            media[j] := media[j + 1];
          endif;
        endfor;
        media_count := media_count - 1;
        undefine media[media_count];
      endif;
    endif;

    -- Media port handshake
    if handshake then
      y := media_port.id;
      CheckOrder(y, media_port.op);
      assert media_count < MEDIA_ENTRIES "media scheduler overflow";
      media[media_count].op := media_port.op;
      media[media_count].id := y;
      if media_port.op = MEDIA_READ then
        media[media_count].tag := media_port.index;
        read_reached[y] := true;
        if old_tags[media_port.index].state = TAG_READ_ISSUE then
          tags[media_port.index].state := TAG_READ_MEDIA;
        else
          tags[media_port.index].state := TAG_PARTIAL_MEDIA;
        endif;
      else
        write_reached[y] := true;
        buffers[media_port.index - TAGS].state := BUFFER_SEND;
      endif;
      media_count := media_count + 1;
      for q: QueueIndex do
        if old_queue[q].valid then
          if media_port.op = MEDIA_READ then
            queue[q].wait_tag[media_port.index] := false;
          else
            queue[q].wait_buffer[media_port.index - TAGS] := false;
          endif;
        endif;
      endfor;
    endif;

    -- Load the media port
    if port_moves then
      media_port.valid := port_loads;
      if port_loads then
        media_port.op := load_op;
        media_port.index := load_index;
        media_port.id := load_id;
      else
        undefine media_port.op;
        undefine media_port.index;
        undefine media_port.id;
      endif;
    endif;

    -- Write buffer steps without an event
    for b: Buffer do
      if old_buffers[b].state = BUFFER_SEND then
        buffers[b].state := BUFFER_FREE;
        undefine buffers[b].id;
        undefine buffers[b].has_data;
        undefine buffers[b].tag;
      elsif old_buffers[b].state = BUFFER_HELD & old_buffers[b].has_data then
        if kind[old_buffers[b].id] = FULL_WRITE then
          buffers[b].state := BUFFER_ENCRYPT;
        else
          buffers[b].state := BUFFER_PARTIAL_TAG;
        endif;
      endif;
    endfor;
    if partial_gets_tag then
      tags[partial_tag].state := TAG_PARTIAL_TWEAK;
      tags[partial_tag].id := old_buffers[partial_buffer].id;
      buffers[partial_buffer].state := BUFFER_PARTIAL_READ;
      buffers[partial_buffer].tag := partial_tag;
    endif;

    -- Release from the hazard queue
    for q: QueueIndex do
      if release[q] then
        y := old_queue[q].id;
        found := false;
        if kind[y] = READ then
          for t: Tag do
            if old_tags[t].state = TAG_READ_QUEUED & old_tags[t].id = y then
              tags[t].state := TAG_READ_TWEAK;
              found := true;
            endif;
          endfor;
        else
          for b: Buffer do
            if old_buffers[b].state = BUFFER_QUEUED & old_buffers[b].id = y then
              buffers[b].state := BUFFER_HELD;
              found := true;
            endif;
          endfor;
        endif;
        assert found "released request holds no tag or buffer line";
        queue[q].valid := false;
        undefine queue[q].id;
        undefine queue[q].wait_buffer;
        undefine queue[q].wait_tag;
      endif;
    endfor;

    -- Check stage allocates and queues
    if check_moves then
      y := check_stage.id;
      expected[y] := last_write[line[y]];
      if kind[y] = READ then
        tags[read_tag].id := y;
        if check_blocked then
          tags[read_tag].state := TAG_READ_QUEUED;
        else
          tags[read_tag].state := TAG_READ_TWEAK;
        endif;
      else
        last_write[line[y]] := y + 1;
        buffers[new_buffer].id := y;
        buffers[new_buffer].has_data := false;
        if check_blocked then
          buffers[new_buffer].state := BUFFER_QUEUED;
        else
          buffers[new_buffer].state := BUFFER_HELD;
        endif;
      endif;
      if check_blocked then
        queue[free_queue].valid := true;
        queue[free_queue].id := y;
        for b: Buffer do
          queue[free_queue].wait_buffer[b] := check_buffer[b];
        endfor;
        for t: Tag do
          queue[free_queue].wait_tag[t] := check_tag[t];
        endfor;
      endif;
    endif;

    -- Host write data reaches the oldest write without it
    if event = EVENT_WRITE_DATA then
      found := false;
      for b: Buffer do
        if old_buffers[b].state != BUFFER_FREE & !old_buffers[b].has_data then
          if !found | old_buffers[b].id < y then
            found := true;
            y := old_buffers[b].id;
          endif;
        endif;
      endfor;
      for b: Buffer do
        if found & old_buffers[b].state != BUFFER_FREE & old_buffers[b].id = y then
          buffers[b].has_data := true;
        endif;
      endfor;
    endif;

    -- Round units finish a tweak or a line
    if event >= EVENT_TWEAK & event < EVENT_ENCRYPT then
      tag := event - EVENT_TWEAK;
      if old_tags[tag].state = TAG_READ_TWEAK then
        tags[tag].state := TAG_READ_ISSUE;
      elsif old_tags[tag].state = TAG_PARTIAL_TWEAK then
        tags[tag].state := TAG_PARTIAL_ISSUE;
      endif;
    endif;
    if event >= EVENT_ENCRYPT & event < EVENT_MEDIA then
      buffer := event - EVENT_ENCRYPT;
      if old_buffers[buffer].state = BUFFER_ENCRYPT then
        buffers[buffer].state := BUFFER_ISSUE;
      elsif old_buffers[buffer].state = BUFFER_REENCRYPT then
        tags[old_buffers[buffer].tag].state := TAG_FREE;
        undefine tags[old_buffers[buffer].tag].id;
        undefine buffers[buffer].tag;
        buffers[buffer].state := BUFFER_ISSUE;
      endif;
    endif;

    -- Host port feeds the check stage
    if check_moves | !check_stage.valid then
      check_stage := host_port;
      if offer != NO_OFFER then
        host_port.valid := true;
        host_port.id := issued;
        line[issued] := offer_line;
        if offer = OFFER_READ then
          kind[issued] := READ;
        elsif offer = OFFER_FULL_WRITE then
          kind[issued] := FULL_WRITE;
        else
          kind[issued] := PARTIAL_WRITE;
        endif;
        read_reached[issued] := false;
        write_reached[issued] := false;
        issued := issued + 1;
      else
        host_port.valid := false;
        undefine host_port.id;
      endif;
    endif;
  end;
end;

-- Start again once every request has finished
rule "all done"
  issued = REQUESTS & !host_port.valid & !check_stage.valid & !media_port.valid & media_count = 0
  & (forall t: Tag do tags[t].state = TAG_FREE end)
  & (forall b: Buffer do buffers[b].state = BUFFER_FREE end)
==>
begin
  for l: Line do
    assert memory[l] = last_write[l] "media does not hold the last write";
  endfor;
  Init();
end;

invariant "tag ownership"
  forall a: Tag do forall c: Tag do
    (a != c & tags[a].state != TAG_FREE & tags[c].state != TAG_FREE) -> tags[a].id != tags[c].id
  end end;

invariant "buffer ownership"
  forall a: Buffer do forall c: Buffer do
    (a != c & buffers[a].state != BUFFER_FREE & buffers[c].state != BUFFER_FREE)
      -> buffers[a].id != buffers[c].id
  end end
  & forall b: Buffer do
    (buffers[b].state = BUFFER_PARTIAL_READ | buffers[b].state = BUFFER_REENCRYPT)
      -> (tags[buffers[b].tag].state != TAG_FREE & tags[buffers[b].tag].id = buffers[b].id)
  end;

invariant "hazard queue holds waiting requests"
  forall q: QueueIndex do
    queue[q].valid ->
      ((kind[queue[q].id] = READ
        & exists t: Tag do tags[t].state = TAG_READ_QUEUED & tags[t].id = queue[q].id end)
       | (kind[queue[q].id] != READ
        & exists b: Buffer do buffers[b].state = BUFFER_QUEUED & buffers[b].id = queue[q].id end))
  end;
