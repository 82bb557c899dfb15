-- sequence space at reduced width: four quarters of eight values with the
-- first five reserved (2 * WILD_ENTRIES + 1, as 128 covers 2 * 48 + 1); the
-- middle then lies inside the reserved block, so a pass is due as soon as
-- the counter enters a quarter
const
  SEQ_SPACE: 32;
  HALF_SPACE: 16;
  QUARTER: 8;
  RESERVED: 5;
  MIDDLE: 4;
  EXACT_ROWS: 1;
  WILD_ENTRIES: 2;
  RECEIVES: 3;
  CONTEXTS: 2;
  KEYS: 2;
  ADVANCE_STEP: 2;

type
  Seq: 0..SEQ_SPACE-1;
  Quarter: 0..3;
  Key: 0..KEYS-1;
  Handle: scalarset(RECEIVES);
  RowIndex: 0..EXACT_ROWS-1;
  RowCount: 0..EXACT_ROWS;
  EntryIndex: 0..WILD_ENTRIES-1;
  EntryCount: 0..WILD_ENTRIES;
  ContextIndex: 0..CONTEXTS-1;
  ContextCount: 0..CONTEXTS;
  GhostIndex: 0..RECEIVES-1;
  GhostCount: 0..RECEIVES;

  CommandKind: enum { PostExact, PostWild, Configure, Resume, Advance };
  PassState: enum { NoPass, PassPending, PassWild, PassRows };
  Winner: enum { NoWinner, ExactWinner, WildWinner };

  Command: record
    kind: CommandKind;
    key: Key;
    any: boolean;
    treeUpdate: boolean;
  end;

  ExactRow: record
    valid: boolean;
    taken: boolean;
    key: Key;
    seq: Seq;
    handle: Handle;
    stale: boolean;
  end;

  WildEntry: record
    key: Key;
    any: boolean;
    seq: Seq;
    oldSeq: Seq;
    handle: Handle;
  end;

  Context: record
    key: Key;
    view: Seq;
    stale: boolean;
    vector: array [EntryIndex] of boolean;
    visible: GhostCount;
  end;

  GhostReceive: record
    handle: Handle;
    wild: boolean;
    key: Key;
    any: boolean;
  end;

var
  fifoFull: boolean;
  fifo: Command;

  rows: array [RowIndex] of ExactRow;
  order: array [RowIndex] of RowIndex;
  orderCount: RowCount;
  wild: array [EntryIndex] of WildEntry;
  wildCount: EntryCount;

  contexts: array [ContextIndex] of Context;
  contextCount: ContextCount;
  removalFull: boolean;
  removal: Handle;

  counter: Seq;
  rejecting: boolean;
  configHold: boolean;
  quiet: boolean;
  pass: PassState;
  passQuarter: Quarter;
  passRow: RowIndex;
  passDone: Quarter;

  ghost: array [GhostIndex] of GhostReceive;
  ghostCount: GhostCount;
  ghostRejected: boolean;

-- sequence arithmetic
function older(a: Seq; b: Seq): boolean;
var distance: 0..SEQ_SPACE-1;
begin
  distance := (b + SEQ_SPACE - a) % SEQ_SPACE;
  return distance >= 1 & distance <= HALF_SPACE - 1;
end;

function quarterOf(s: Seq): Quarter;
begin
  return s / QUARTER;
end;

function offsetOf(s: Seq): 0..QUARTER-1;
begin
  return s % QUARTER;
end;

function nextSeq(s: Seq): Seq;
var n: Seq;
begin
  n := (s + 1) % SEQ_SPACE;
  if offsetOf(n) < RESERVED then
    n := quarterOf(n) * QUARTER + RESERVED;
  endif;
  return n;
end;

function previousQuarter(q: Quarter): Quarter;
begin
  return (q + 3) % 4;
end;

-- the last postable value of the pass quarter may be given out, and the
-- counter may not then leave the quarter while the pass has not ended
function postHeld(): boolean;
begin
  return pass != NoPass & quarterOf(nextSeq(counter)) != passQuarter;
end;

-- every rule is the same under a shift of whole quarters, so the state is
-- kept with the counter in quarter 1
procedure rotate();
var shift: Seq;
begin
  shift := ((5 - quarterOf(counter)) % 4) * QUARTER;
  if shift != 0 then
    counter := (counter + shift) % SEQ_SPACE;
    for r: RowIndex do
      if rows[r].valid then
        rows[r].seq := (rows[r].seq + shift) % SEQ_SPACE;
      endif;
    endfor;
    for i: EntryIndex do
      if i < wildCount then
        wild[i].seq := (wild[i].seq + shift) % SEQ_SPACE;
        wild[i].oldSeq := (wild[i].oldSeq + shift) % SEQ_SPACE;
      endif;
    endfor;
    for c: ContextIndex do
      if c < contextCount then
        contexts[c].view := (contexts[c].view + shift) % SEQ_SPACE;
      endif;
    endfor;
    if pass != NoPass then
      passQuarter := (passQuarter + shift / QUARTER) % 4;
    endif;
    passDone := (passDone + shift / QUARTER) % 4;
  endif;
end;

-- only order, quarter and the reserved blocks matter below the counter, so
-- the live values of each postable range are packed against its top
procedure packRange(low: Seq; high: Seq);
var
  used: array [Seq] of boolean;
  moved: array [Seq] of Seq;
  top: Seq;
begin
  for v: Seq do
    used[v] := false;
  endfor;
  for r: RowIndex do
    if rows[r].valid then used[rows[r].seq] := true; endif;
  endfor;
  for i: EntryIndex do
    if i < wildCount then
      used[wild[i].seq] := true;
      used[wild[i].oldSeq] := true;
    endif;
  endfor;
  for c: ContextIndex do
    if c < contextCount then used[contexts[c].view] := true; endif;
  endfor;
  top := high;
  for v := high to low by -1 do
    moved[v] := top;
    if used[v] then top := top - 1; endif;
  endfor;
  for r: RowIndex do
    if rows[r].valid then
      if rows[r].seq >= low & rows[r].seq <= high then
        rows[r].seq := moved[rows[r].seq];
      endif;
    endif;
  endfor;
  for i: EntryIndex do
    if i < wildCount then
      if wild[i].seq >= low & wild[i].seq <= high then
        wild[i].seq := moved[wild[i].seq];
      endif;
      if wild[i].oldSeq >= low & wild[i].oldSeq <= high then
        wild[i].oldSeq := moved[wild[i].oldSeq];
      endif;
    endif;
  endfor;
  for c: ContextIndex do
    if c < contextCount then
      if contexts[c].view >= low & contexts[c].view <= high then
        contexts[c].view := moved[contexts[c].view];
      endif;
    endif;
  endfor;
end;

procedure canonical();
begin
  rotate();
  packRange(RESERVED, QUARTER - 1);
  if offsetOf(counter) > RESERVED then
    packRange(QUARTER + RESERVED, counter - 1);
  endif;
end;

procedure checkPassStart();
begin
  if pass = NoPass & offsetOf(counter) > MIDDLE & passDone != quarterOf(counter) then
    pass := PassPending;
    passQuarter := quarterOf(counter);
  endif;
end;

function matches(headerKey: Key; entryKey: Key; any: boolean): boolean;
begin
  return any | headerKey = entryKey;
end;

-- ghost list of untaken receives in commit order
function handleUsed(h: Handle): boolean;
begin
  for r: RowIndex do
    if rows[r].valid & rows[r].handle = h then return true; endif;
  endfor;
  for i: GhostIndex do
    if i < ghostCount & ghost[i].handle = h then return true; endif;
  endfor;
  return false;
end;

procedure ghostAppend(h: Handle; isWild: boolean; k: Key; any: boolean);
begin
  assert ghostCount < RECEIVES "ghost list overflow";
  ghost[ghostCount].handle := h;
  ghost[ghostCount].wild := isWild;
  ghost[ghostCount].key := k;
  ghost[ghostCount].any := any;
  ghostCount := ghostCount + 1;
end;

-- a header sees a prefix of the ghost list, which shrinks as receives
-- inside it are taken
procedure ghostRemove(h: Handle);
var found: boolean;
begin
  found := false;
  for i: GhostIndex do
    if i < ghostCount then
      if found then
        ghost[i - 1] := ghost[i];
      elsif ghost[i].handle = h then
        found := true;
        for c: ContextIndex do
          if c < contextCount & i < contexts[c].visible then
            contexts[c].visible := contexts[c].visible - 1;
          endif;
        endfor;
      endif;
    endif;
  endfor;
  assert found "taken receive is not in the ghost list";
  ghostCount := ghostCount - 1;
  undefine ghost[ghostCount];
end;

-- wildcard list compaction
procedure removeWild(position: EntryIndex);
begin
  for i: EntryIndex do
    if i > position & i < wildCount then
      wild[i - 1] := wild[i];
    endif;
  endfor;
  wildCount := wildCount - 1;
  undefine wild[wildCount];
  for c: ContextIndex do
    if c < contextCount then
      for i: EntryIndex do
        if i >= position & i < WILD_ENTRIES - 1 then
          contexts[c].vector[i] := contexts[c].vector[i + 1];
        endif;
      endfor;
      contexts[c].vector[WILD_ENTRIES - 1] := false;
    endif;
  endfor;
end;

function exactLive(): RowCount;
var n: RowCount;
begin
  n := 0;
  for r: RowIndex do
    if rows[r].valid & !rows[r].taken then n := n + 1; endif;
  endfor;
  return n;
end;

function anyPosted(): boolean;
begin
  return wildCount > 0 | exists r: RowIndex do rows[r].valid endexists;
end;

procedure popFifo();
begin
  fifoFull := false;
  undefine fifo;
end;

startstate "reset"
begin
  fifoFull := false;
  undefine fifo;
  for r: RowIndex do
    rows[r].valid := false;
    rows[r].taken := false;
    undefine rows[r].key;
    undefine rows[r].seq;
    undefine rows[r].handle;
    undefine rows[r].stale;
  endfor;
  undefine order;
  orderCount := 0;
  undefine wild;
  wildCount := 0;
  undefine contexts;
  contextCount := 0;
  removalFull := false;
  undefine removal;
  counter := QUARTER + RESERVED;
  rejecting := false;
  quiet := false;
  configHold := false;
  pass := NoPass;
  undefine passQuarter;
  undefine passRow;
  passDone := 1;
  undefine ghost;
  ghostCount := 0;
  ghostRejected := false;
end;

-- host commands
ruleset k: Key; any: boolean do
  rule "host posts exact" !quiet & !fifoFull & !any ==>
  begin
    fifoFull := true;
    fifo.kind := PostExact;
    fifo.key := k;
  end;

  rule "host posts wildcard" !quiet & !fifoFull ==>
  begin
    fifoFull := true;
    fifo.kind := PostWild;
    fifo.key := k;
    fifo.any := any;
  end;
endruleset;

ruleset treeUpdate: boolean do
  rule "host configures" !quiet & !fifoFull ==>
  begin
    fifoFull := true;
    fifo.kind := Configure;
    fifo.treeUpdate := treeUpdate;
  end;
endruleset;

rule "host resumes" !quiet & !fifoFull ==>
begin
  fifoFull := true;
  fifo.kind := Resume;
end;

rule "host advances" !quiet & !fifoFull ==>
begin
  fifoFull := true;
  fifo.kind := Advance;
end;

-- header acceptance
ruleset k: Key do
  rule "header accepted" !quiet & !configHold & contextCount < CONTEXTS ==>
  var c: ContextIndex;
  begin
    c := contextCount;
    contexts[c].key := k;
    contexts[c].view := counter;
    contexts[c].stale := false;
    for i: EntryIndex do
      contexts[c].vector[i] := i < wildCount & matches(k, wild[i].key, wild[i].any);
    endfor;
    contexts[c].visible := ghostCount;
    contextCount := contextCount + 1;
  end;
endruleset;

-- decision of the oldest header
rule "header decided" contextCount > 0 & !removalFull ==>
var
  exactFound: boolean;
  walkEnded: boolean;
  exactRow: RowIndex;
  wildFound: boolean;
  wildPosition: EntryIndex;
  wildSeq: Seq;
  winner: Winner;
  winnerHandle: Handle;
  expectedFound: boolean;
  expected: Handle;
  r: RowIndex;
begin
  alias header: contexts[0] do

  assert !header.stale "lookup runs under a stale tree setting";

  exactFound := false;
  walkEnded := false;
  for i: RowIndex do
    if i < orderCount & !exactFound & !walkEnded then
      r := order[i];
      if !older(rows[r].seq, header.view) then
        walkEnded := true;
      elsif !rows[r].taken & rows[r].key = header.key then
        exactFound := true;
        exactRow := r;
      endif;
    endif;
  endfor;

  wildFound := false;
  for i: EntryIndex do
    if !wildFound & header.vector[i] then
      assert i < wildCount "match vector names an empty entry";
      wildFound := true;
      wildPosition := i;
    endif;
  endfor;

  -- an exact candidate renumbered by a running pass meets the new wildcard
  -- sequence, any other candidate the old one
  winner := NoWinner;
  if exactFound & wildFound then
    if pass != NoPass & quarterOf(rows[exactRow].seq) = passQuarter
       & offsetOf(rows[exactRow].seq) < RESERVED then
      wildSeq := wild[wildPosition].seq;
    else
      wildSeq := wild[wildPosition].oldSeq;
    endif;
    if older(rows[exactRow].seq, wildSeq) then
      winner := ExactWinner;
    else
      winner := WildWinner;
    endif;
  elsif exactFound then
    winner := ExactWinner;
  elsif wildFound then
    winner := WildWinner;
  endif;

  expectedFound := false;
  for i: GhostIndex do
    if i < header.visible & !expectedFound then
      if (ghost[i].wild & matches(header.key, ghost[i].key, ghost[i].any))
         | (!ghost[i].wild & ghost[i].key = header.key) then
        expectedFound := true;
        expected := ghost[i].handle;
      endif;
    endif;
  endfor;

  switch winner
  case NoWinner:
    assert !expectedFound "order: header misses a visible matching receive";
  case ExactWinner:
    winnerHandle := rows[exactRow].handle;
    assert expectedFound "ownership: header takes a receive that it does not see";
    assert winnerHandle = expected "order: header takes a receive that is not the oldest visible match";
    rows[exactRow].taken := true;
    removalFull := true;
    removal := winnerHandle;
    ghostRemove(winnerHandle);
  case WildWinner:
    winnerHandle := wild[wildPosition].handle;
    assert matches(header.key, wild[wildPosition].key, wild[wildPosition].any)
      "ownership: wildcard entry does not match the header";
    assert expectedFound "ownership: header takes a receive that it does not see";
    assert winnerHandle = expected "order: header takes a receive that is not the oldest visible match";
    ghostRemove(winnerHandle);
    removeWild(wildPosition);
  endswitch;

  endalias;

  for c: ContextIndex do
    if c + 1 < contextCount then
      contexts[c] := contexts[c + 1];
    endif;
  endfor;
  contextCount := contextCount - 1;
  undefine contexts[contextCount];
  canonical();
end;

-- update engine: removals go ahead of commands
rule "removal written" removalFull ==>
var found: boolean;
begin
  found := false;
  for r: RowIndex do
    if rows[r].valid & rows[r].handle = removal then
      if !rows[r].taken then
        error "removal of a receive that no header took";
      endif;
      found := true;
      for i: RowIndex do
        if i < orderCount & order[i] = r then
          for j: RowIndex do
            if j >= i & j + 1 < orderCount then
              order[j] := order[j + 1];
            endif;
          endfor;
        endif;
      endfor;
      orderCount := orderCount - 1;
      undefine order[orderCount];
      rows[r].valid := false;
      rows[r].taken := false;
      undefine rows[r].key;
      undefine rows[r].seq;
      undefine rows[r].handle;
      undefine rows[r].stale;
    endif;
  endfor;
  if !found then
    error "removal names no posted receive";
  endif;
  removalFull := false;
  undefine removal;
  canonical();
end;

function commandWaits(): boolean;
begin
  switch fifo.kind
  case PostExact, PostWild:
    return postHeld();
  case Advance:
    return pass != NoPass;
  else
    return false;
  endswitch;
end;

function postRejected(): boolean;
begin
  switch fifo.kind
  case PostExact:
    return rejecting | exactLive() = EXACT_ROWS;
  case PostWild:
    return rejecting | wildCount = WILD_ENTRIES;
  else
    return false;
  endswitch;
end;

ruleset h: Handle do
  rule "post committed"
    fifoFull & !removalFull & !commandWaits() & !postRejected()
    & (fifo.kind = PostExact | fifo.kind = PostWild) & !handleUsed(h)
  ==>
  var r: RowIndex;
  begin
    assert !ghostRejected "a post commits after a rejected post without a resume";
    if fifo.kind = PostExact then
      r := 0;
      while rows[r].valid do r := r + 1; end;
      rows[r].valid := true;
      rows[r].taken := false;
      rows[r].key := fifo.key;
      rows[r].seq := counter;
      rows[r].handle := h;
      rows[r].stale := false;
      order[orderCount] := r;
      orderCount := orderCount + 1;
      ghostAppend(h, false, fifo.key, false);
    else
      wild[wildCount].key := fifo.key;
      wild[wildCount].any := fifo.any;
      wild[wildCount].seq := counter;
      wild[wildCount].oldSeq := counter;
      wild[wildCount].handle := h;
      wildCount := wildCount + 1;
      ghostAppend(h, true, fifo.key, fifo.any);
    endif;
    counter := nextSeq(counter);
    checkPassStart();
    canonical();
    popFifo();
  end;
endruleset;

rule "command executed" fifoFull & !removalFull & !commandWaits()
  & (postRejected() | (fifo.kind != PostExact & fifo.kind != PostWild))
==>
begin
  switch fifo.kind
  case PostExact, PostWild:
    rejecting := true;
    ghostRejected := true;
    popFifo();
  case Configure:
    if !fifo.treeUpdate then
      popFifo();
    elsif anyPosted() then
      popFifo();
    elsif contextCount > 0 then
      configHold := true;
    else
      for r: RowIndex do
        if rows[r].valid then rows[r].stale := true; endif;
      endfor;
      for c: ContextIndex do
        if c < contextCount then contexts[c].stale := true; endif;
      endfor;
      configHold := false;
      popFifo();
    endif;
  case Resume:
    rejecting := false;
    ghostRejected := false;
    popFifo();
  case Advance:
    for i := 1 to ADVANCE_STEP do
      counter := nextSeq(counter);
    endfor;
    checkPassStart();
    canonical();
    popFifo();
  else
    error "unexpected command";
  endswitch;
end;

-- renumbering pass
rule "pass starts" pass = PassPending
  & !exists c: ContextIndex do
      c < contextCount & quarterOf(contexts[c].view) = previousQuarter(passQuarter)
    endexists
==>
var base: Seq;
begin
  base := passQuarter * QUARTER;
  for i: EntryIndex do
    if i < wildCount then
      if quarterOf(wild[i].oldSeq) = previousQuarter(passQuarter) then
        wild[i].seq := base + 2 * i + 1;
      endif;
    endif;
  endfor;
  pass := PassRows;
  passRow := 0;
  canonical();
end;

rule "pass visits a row" pass = PassRows ==>
var
  base: Seq;
  renumbered: Seq;
begin
  base := passQuarter * QUARTER;
  alias row: rows[passRow] do
    if row.valid & quarterOf(row.seq) = previousQuarter(passQuarter) then
      -- one above the new sequence of the youngest old wildcard entry
      -- older than the row, so that entries taken since the pass began
      -- leave no gap in the ranking
      renumbered := base;
      for i: EntryIndex do
        if i < wildCount then
          if quarterOf(wild[i].oldSeq) = previousQuarter(passQuarter)
             & older(wild[i].oldSeq, row.seq) then
            renumbered := wild[i].seq + 1;
          endif;
        endif;
      endfor;
      row.seq := renumbered;
    endif;
  endalias;
  if passRow = EXACT_ROWS - 1 then
    for i: EntryIndex do
      if i < wildCount then
        wild[i].oldSeq := wild[i].seq;
      endif;
    endfor;
    passDone := passQuarter;
    pass := NoPass;
    undefine passQuarter;
    undefine passRow;
  else
    passRow := passRow + 1;
  endif;
  canonical();
end;

-- every live sequence lies behind the counter within half the space
invariant "sequences inside the compare window"
  (forall r: RowIndex do !rows[r].valid | older(rows[r].seq, counter) endforall)
  & (forall i: EntryIndex do
       i >= wildCount | (older(wild[i].seq, counter) & older(wild[i].oldSeq, counter))
     endforall)
  & (forall c: ContextIndex do
       c >= contextCount | contexts[c].view = counter | older(contexts[c].view, counter)
     endforall);

invariant "tree setting matches every posted receive"
  forall r: RowIndex do !rows[r].valid | !rows[r].stale endforall;

-- once the host and the NIC stop, every state must drain; the verifier
-- runs with stuck-state detection, so a state that cannot move is an error
rule "traffic stops" !quiet ==>
begin
  quiet := true;
end;

rule "drained" quiet & !fifoFull & contextCount = 0 & !removalFull & pass = NoPass ==>
begin
end;
