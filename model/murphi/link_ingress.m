-- FAULT selects one deliberately broken rule, 0 for the design as specified:
-- 1 no timeout while a link owes only the CRC beat of its last pass
-- 2 the packer emits a row without the final status of the next row
-- 3 the header of a packet's CRC beat is checked like a data beat's
const
  FAULT : 0;
  LINKS : 2;                         -- link 0 on half 0, link 1 on half 1
  ROWS : 2;
  LAYERS : 1;
  BEATS : 2;                         -- data beats per packet
  DEPTH : 2;                         -- link FIFO entries
  STROBES : 4;                       -- strobes in one run
  FAULTS : 1;                        -- module faults in one run
  CRC_HEADERS : 1;                   -- CRC beats with another header in one run
  WRAP : false;                      -- let the strobe count come round to a tag still in use
  PASSES : ROWS * LAYERS;
  SLOTS : LINKS * BEATS;             -- slots of an input pass

type
  Link : 0..LINKS-1;
  Serial : 0..STROBES;               -- strobe number, the tag is Serial % 4
  Pass : 0..PASSES-1;
  Beat : 0..BEATS-1;
  SlotIndex : 0..SLOTS-1;
  Position : 0..PASSES+LAYERS;       -- input passes, then one flush slot per layer
  Behaviour : enum { NORMAL, SHORT, LONG, NO_TLAST, SKIP, SILENT, DEAD };
  Mode : enum { IDLE, SYNC, DATA, CRC, PAD, DONE };

  Header : record
    tag : 0..3;
    row : 0..ROWS-1;
    layer : 0..LAYERS-1;
  end;

  WireBeat : record
    valid : boolean;
    serial : Serial;                 -- strobe of the module's packet
    header : Header;
    beat : Beat;                     -- module column pair of a data beat
    last : boolean;
  end;

  Entry : record
    pad : boolean;
    serial : Serial;
    pass : Pass;
    beat : Beat;
  end;

  Module : record
    serial : Serial;                 -- strobe whose packets it sends
    pass : Pass;
    beat : 0..BEATS+1;
    behaviour : Behaviour;
    dead : boolean;
  end;

  Ingress : record
    mode : Mode;
    serial : Serial;                 -- reading it collects
    pass : Pass;
    beat : 0..BEATS;                 -- data beats taken of this packet
    final : 0..PASSES;               -- passes with final status
    first : Header;                  -- header of the packet being read
    previous : Header;               -- beat taken before
    previous_last : boolean;
    fifo : array [0..DEPTH-1] of Entry;
    count : 0..DEPTH;
    pad_all : boolean;               -- padding runs to the end of the reading
    pad_pass : Pass;
    pad_beat : Beat;
  end;

var
  strobes : Serial;
  queue : array [0..1] of Serial;
  queued : 0..2;
  open : boolean;
  reading : Serial;
  position : Position;
  slot : SlotIndex;
  modules : array [Link] of Module;
  wire : array [Link] of WireBeat;
  links : array [Link] of Ingress;
  busy : array [Pass] of boolean;    -- packer row slot of each row and layer
  written : array [Pass] of boolean;
  tracking : boolean;
  tracked : Serial;                  -- reading whose rows the packer emits
  emitted : 0..PASSES;
  faults : 0..FAULTS;
  crc_headers : 0..CRC_HEADERS;
  lost : boolean;                    -- a link left a reading on a failed check
  closed : boolean;                  -- the timeout closed a link

-- FUNCTIONS
function row_of(pass : Pass) : 0..ROWS-1;
begin
  return pass / LAYERS;
end;

function layer_of(pass : Pass) : 0..LAYERS-1;
begin
  return pass % LAYERS;
end;

function header_of(serial : Serial; pass : Pass) : Header;
  var header : Header;
begin
  header.tag := serial % 4;
  header.row := row_of(pass);
  header.layer := layer_of(pass);
  return header;
end;

-- Row written by the slots of position p, or -1 when p windows nothing.
function windowed(p : Position) : -1..PASSES-1;
begin
  if p < LAYERS then return -1; endif;
  if p < PASSES then return p - LAYERS; endif;
  return PASSES - LAYERS + (p - PASSES);
end;

-- Final status of pass q of reading t at link m.
function final(m : Link; t : Serial; q : Pass) : boolean;
begin
  if links[m].mode = IDLE then return false; endif;
  if links[m].serial = t then return q < links[m].final; endif;
  return links[m].serial > t;
end;

-- No row header that covers the pass may have left.
procedure make_final(m : Link);
  var q : Pass;
begin
  q := links[m].final;
  if tracking & tracked = links[m].serial then
    for x : -1..1 do
      if row_of(q) + x >= 0 & row_of(q) + x < ROWS then
        assert (row_of(q) + x) * LAYERS + layer_of(q) >= emitted "row released before the final status of a pass it covers";
      endif;
    endfor;
  else
    assert !tracking | tracked < links[m].serial "final status of a reading whose rows have left";
  endif;
  links[m].final := links[m].final + 1;
end;

procedure push(m : Link; pad : boolean; serial : Serial; pass : Pass; beat : Beat);
begin
  assert links[m].count < DEPTH "FIFO overflow";
  links[m].fifo[links[m].count].pad := pad;
  links[m].fifo[links[m].count].serial := serial;
  links[m].fifo[links[m].count].pass := pass;
  links[m].fifo[links[m].count].beat := beat;
  links[m].count := links[m].count + 1;
end;

procedure end_packet(m : Link);
begin
  links[m].beat := 0;
  undefine links[m].first;
end;

-- Pass p is final from data beat b on (b = BEATS: only its CRC beat is missing).
procedure pad_pass(m : Link; b : 0..BEATS);
begin
  make_final(m);
  end_packet(m);
  if b < BEATS then
    links[m].mode := PAD;
    links[m].pad_all := false;
    links[m].pad_pass := links[m].pass;
    links[m].pad_beat := b;
  elsif links[m].pass = PASSES - 1 then
    links[m].mode := DONE;
  else
    links[m].pass := links[m].pass + 1;
    links[m].mode := DATA;
  endif;
end;

-- Every pass of the reading from the current one on is final and padded.
procedure pad_rest(m : Link; b : 0..BEATS);
begin
  while links[m].final < PASSES do
    make_final(m);
  endwhile;
  end_packet(m);
  if b < BEATS then
    links[m].mode := PAD;
    links[m].pad_all := true;
    links[m].pad_pass := links[m].pass;
    links[m].pad_beat := b;
  elsif links[m].pass = PASSES - 1 then
    links[m].mode := DONE;
  else
    links[m].mode := PAD;
    links[m].pad_all := true;
    links[m].pad_pass := links[m].pass + 1;
    links[m].pad_beat := 0;
  endif;
end;

procedure take_sample(m : Link; beat : WireBeat);
begin
  push(m, false, beat.serial, links[m].pass, beat.beat);
  links[m].first := beat.header;
  links[m].beat := links[m].beat + 1;
  if links[m].beat = BEATS then links[m].mode := CRC; endif;
end;

-- Closure by the timeout pads the rest of the reading the link collects.
procedure close(m : Link);
begin
  closed := true;
  switch links[m].mode
  case SYNC: pad_rest(m, 0);
  case DATA: pad_rest(m, links[m].beat);
  case CRC: pad_rest(m, BEATS);
  else
  endswitch;
end;

-- STROBES
-- With WRAP false, a strobe waits while its tag is still in use, by an open
-- or queued reading or by packets a module has yet to send. A link would
-- otherwise take packets of one strobe for a reading four strobes away.
-- The sequencer opens a queued reading before the next strobe arrives.
function oldest() : Serial;
  var serial : Serial;
begin
  serial := strobes;
  if open then serial := reading; endif;
  if !open & queued > 0 then serial := queue[0]; endif;
  for m : Link do
    if !modules[m].dead & modules[m].serial < serial then serial := modules[m].serial; endif;
  endfor;
  return serial;
end;

rule "strobe"
  strobes < STROBES & (open | queued = 0) & (WRAP | strobes - oldest() < 4)
==>
  if queued < 2 then
    queue[queued] := strobes;
    queued := queued + 1;
  endif;
  strobes := strobes + 1;
end;

rule "sequencer opens reading"
  !open & queued > 0
==>
  open := true;
  reading := queue[0];
  if queued = 2 then
    queue[0] := queue[1];
  else
    undefine queue[0];
  endif;
  undefine queue[1];
  queued := queued - 1;
  position := 0;
  slot := 0;
  if !tracking then
    tracking := true;
    tracked := reading;
    emitted := 0;
  endif;
end;

-- MODULES
-- A module sends the packets of every strobe in pass order. At a packet it
-- may misbehave while the run's fault budget lasts.
ruleset m : Link; behaviour : Behaviour do
  rule "module starts packet"
    !modules[m].dead & modules[m].serial < strobes & isundefined(modules[m].behaviour)
    & (behaviour = NORMAL | faults < FAULTS)
  ==>
    if behaviour != NORMAL then faults := faults + 1; endif;
    switch behaviour
    case DEAD:
      modules[m].dead := true;
    case SILENT:
      modules[m].serial := modules[m].serial + 1;
      modules[m].pass := 0;
    case SKIP:
      if modules[m].pass < PASSES - 1 then
        modules[m].pass := modules[m].pass + 1;
      endif;
      modules[m].behaviour := NORMAL;
    else
      modules[m].behaviour := behaviour;
    endswitch;
    modules[m].beat := 0;
  end;
endruleset;

-- A packet's tlast beat may carry the header of the module's next packet, at
-- most CRC_HEADERS times in a run. It is no fault, since that header is not
-- checked.
ruleset m : Link; other : boolean do
  rule "module sends beat"
    !wire[m].valid & !isundefined(modules[m].behaviour)
    & (!other | (crc_headers < CRC_HEADERS & modules[m].beat > 0
                 & (modules[m].behaviour = NORMAL & modules[m].beat = BEATS
                    | modules[m].behaviour = SHORT & modules[m].beat = BEATS - 1
                    | modules[m].behaviour = LONG & modules[m].beat = BEATS + 1)))
  ==>
    var data_beats : 0..BEATS+1;
  begin
    switch modules[m].behaviour
    case SHORT: data_beats := BEATS - 1;
    case LONG: data_beats := BEATS + 1;
    else data_beats := BEATS;
    endswitch;
    wire[m].valid := true;
    wire[m].serial := modules[m].serial;
    wire[m].header := header_of(modules[m].serial, modules[m].pass);
    wire[m].beat := (modules[m].beat < BEATS ? modules[m].beat : BEATS - 1);
    wire[m].last := modules[m].beat = data_beats;
    if other then
      crc_headers := crc_headers + 1;
      if modules[m].pass = PASSES - 1 then
        wire[m].header := header_of(modules[m].serial + 1, 0);
      else
        wire[m].header := header_of(modules[m].serial, modules[m].pass + 1);
      endif;
    endif;
    if modules[m].beat < data_beats - 1 | (modules[m].beat = data_beats - 1 & modules[m].behaviour != NO_TLAST) then
      modules[m].beat := modules[m].beat + 1;
    else
      undefine modules[m].beat;
      undefine modules[m].behaviour;
      if modules[m].pass = PASSES - 1 then
        modules[m].pass := 0;
        modules[m].serial := modules[m].serial + 1;
      else
        modules[m].pass := modules[m].pass + 1;
      endif;
    endif;
  end;
endruleset;

-- INGRESS
ruleset m : Link do
  -- A link collects the open reading once it has finished the one before.
  rule "link starts collecting"
    open & (links[m].mode = IDLE | (links[m].mode = DONE & links[m].serial < reading))
  ==>
    links[m].mode := SYNC;
    links[m].serial := reading;
    links[m].pass := 0;
    links[m].beat := 0;
    links[m].final := 0;
  end;

  rule "link pads"
    links[m].mode = PAD & links[m].count < DEPTH
  ==>
    push(m, true, links[m].serial, links[m].pad_pass, links[m].pad_beat);
    if links[m].pad_beat < BEATS - 1 then
      links[m].pad_beat := links[m].pad_beat + 1;
    else
      links[m].pad_beat := 0;
      if links[m].pad_pass = PASSES - 1 then
        links[m].mode := DONE;
      elsif links[m].pad_all then
        links[m].pad_pass := links[m].pad_pass + 1;
      else
        links[m].pass := links[m].pad_pass + 1;
        links[m].mode := DATA;
      endif;
      if links[m].mode != PAD then
        undefine links[m].pad_all;
        undefine links[m].pad_pass;
        undefine links[m].pad_beat;
      endif;
    endif;
  end;

  -- tready is 1 while the link collects a reading and its FIFO has room, and
  -- after the last data beat of a packet whatever the FIFO holds.
  rule "link takes beat"
    wire[m].valid
    & (links[m].mode = CRC | ((links[m].mode = SYNC | links[m].mode = DATA) & links[m].count < DEPTH))
  ==>
    var beat : WireBeat;
    var starts : boolean;
    var expected : boolean;
  begin
    beat := wire[m];
    undefine wire[m];
    wire[m].valid := false;
    if isundefined(links[m].previous_last) then
      starts := true;
    else
      starts := links[m].previous_last | beat.header != links[m].previous;
    endif;
    expected := beat.header = header_of(links[m].serial, links[m].pass);
    links[m].previous := beat.header;
    links[m].previous_last := beat.last;

    switch links[m].mode
    case SYNC:
      if starts & expected then
        links[m].mode := DATA;
        if beat.last then
          pad_pass(m, 0);
        else
          take_sample(m, beat);
        endif;
      endif;
    case DATA:
      if links[m].beat = 0 then
        if !expected then
          lost := true;
          pad_rest(m, 0);
        elsif beat.last then
          pad_pass(m, 0);
        else
          take_sample(m, beat);
        endif;
      elsif beat.last & (FAULT != 3 | beat.header = links[m].first) then
        pad_pass(m, links[m].beat);
      elsif beat.header != links[m].first then
        lost := true;
        pad_rest(m, links[m].beat);
      else
        take_sample(m, beat);
      endif;
    case CRC:
      if beat.last & (FAULT != 3 | beat.header = links[m].first) then
        pad_pass(m, BEATS);
      elsif beat.header != links[m].first then
        lost := true;
        pad_rest(m, BEATS);
      endif;
    endswitch;
  end;
endruleset;

-- SEQUENCER
-- Slot s of an input pass takes beat s / LINKS of link s % LINKS. A flush
-- pass has a single slot here.
rule "admit slot"
  open
  & (position >= PASSES | links[slot % LINKS].count > 0)
  & (slot != 0 | windowed(position) < 0 | !busy[windowed(position)])
==>
  var m : Link;
  var w : -1..PASSES-1;
begin
  w := windowed(position);
  if slot = 0 & w >= 0 then busy[w] := true; endif;

  if position < PASSES then
    m := slot % LINKS;
    assert links[m].fifo[0].serial = reading "sample of another reading admitted";
    assert links[m].fifo[0].pass = position & links[m].fifo[0].beat = slot / LINKS "sample of another pass or column admitted";
    for i : 0..DEPTH-2 do
      if i + 1 < links[m].count then
        links[m].fifo[i] := links[m].fifo[i + 1];
      else
        undefine links[m].fifo[i];
      endif;
    endfor;
    undefine links[m].fifo[DEPTH - 1];
    links[m].count := links[m].count - 1;
  endif;

  if position >= PASSES | slot = SLOTS - 1 then
    if w >= 0 then written[w] := true; endif;
    slot := 0;
    if position = PASSES + LAYERS - 1 then
      open := false;
      undefine reading;
      undefine position;
      undefine slot;
    else
      position := position + 1;
    endif;
  else
    slot := slot + 1;
  endif;
end;

-- The timeout is free to expire in any cycle its timer runs, which covers
-- every TIMEOUT value and module delay. A beat waiting at the port with
-- tready high is taken within cycles, so that link is not silent.
ruleset m : Link do
  rule "timeout closes link"
    (links[m].mode = SYNC | links[m].mode = DATA | links[m].mode = CRC) & !wire[m].valid
    & ((open & position < PASSES & slot % LINKS = m & links[m].count = 0
        & (slot != 0 | windowed(position) < 0 | !busy[windowed(position)]))
       | (FAULT != 1 & links[m].mode = CRC & links[m].pass = PASSES - 1
          & (!open | links[m].serial < reading | position >= PASSES)))
  ==>
    close(m);
  end;
endruleset;

-- PACKER
-- A row leaves once it is written and every link has the final status of
-- it and of the next row of its layer.
rule "packer emits row"
  tracking & busy[emitted] & written[emitted]
  & forall m : Link do
      final(m, tracked, emitted) & (row_of(emitted) = ROWS - 1 | FAULT = 2 | final(m, tracked, emitted + LAYERS))
    endforall
==>
  busy[emitted] := false;
  written[emitted] := false;
  if emitted = PASSES - 1 then
    if open & reading > tracked then
      tracked := reading;
      emitted := 0;
    else
      tracking := false;
      undefine tracked;
      undefine emitted;
    endif;
  else
    emitted := emitted + 1;
  endif;
end;

-- START
startstate
  strobes := 0;
  undefine queue;
  queued := 0;
  open := false;
  undefine reading;
  undefine position;
  undefine slot;
  for m : Link do
    modules[m].serial := 0;
    modules[m].pass := 0;
    undefine modules[m].beat;
    undefine modules[m].behaviour;
    modules[m].dead := false;
    undefine wire[m];
    wire[m].valid := false;
    undefine links[m];
    links[m].mode := IDLE;
    links[m].count := 0;
  endfor;
  for q : Pass do
    busy[q] := false;
    written[q] := false;
  endfor;
  tracking := false;
  undefine tracked;
  undefine emitted;
  faults := 0;
  crc_headers := 0;
  lost := false;
  closed := false;
end;

-- PROPERTIES
invariant "no module sends beyond its strobes"
  forall m : Link do modules[m].serial <= strobes endforall;

-- A late CRC beat after a closure is the first beat of a packet, so its
-- header is checked then. With the header of the next reading's first packet
-- it is taken as that packet, and the link loses the reading.
invariant "a reading is left on a check only after a module fault or a closure"
  lost -> faults > 0 | closed;

-- Every other rule advances a bounded count, so the only cycle is this one and
-- a state without a successor is a deadlock.
rule "run complete"
  strobes = STROBES & !open & queued = 0 & !tracking
==>
end;
