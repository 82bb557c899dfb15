-- rows 0 and 1 sit in receive bank 0 and row 2 in bank 1, so that a post
-- can find its new row in the bank of its tail
const
  ROWS: 3;
  CONTEXTS: 2;
  SEQ_VALUES: 10;

type
  Key: 0..1;
  RowIndex: 0..ROWS-1;
  RowCount: 0..ROWS;
  Seq: 0..SEQ_VALUES-1;
  Level: 1..2;
  ContextIndex: 0..CONTEXTS-1;
  ContextCount: 0..CONTEXTS;

  SlotKind: enum { Empty, NodeSlot, LeafSlot };
  Slot: record
    kind: SlotKind;
    tail: RowIndex;
  end;

  ReceiveRow: record
    valid: boolean;
    key: Key;
    seq: Seq;
    next: RowIndex;
  end;

  Stage: enum { Hash, ReadBin, ReadNode, ReadTail, Walk, Decide };
  Context: record
    stage: Stage;
    key: Key;
    view: Seq;
    holdsBin: boolean;
    holdsNode: boolean;
    level: Level;
    tail: RowIndex;
    current: RowIndex;
    previous: RowIndex;
    found: boolean;
    foundSeq: Seq;
    foundNext: RowIndex;
    sibling: RowIndex;
    visible: array [RowIndex] of boolean;
  end;

  UpdateStage: enum { Idle, PostBin, PostNode, PostTail, PostWrite, PostSecondHalf,
                      ReclaimBin, ReclaimWrite };
  RemovalCase: enum { ToMarker, Collapse, HeadUnlink, InsideUnlink, TailUnlink };
  Removal: record
    kind: RemovalCase;
    level: Level;
    taken: RowIndex;
    takenNext: RowIndex;
    previous: RowIndex;
    tail: RowIndex;
    sibling: RowIndex;
  end;

  GhostReceive: record
    row: RowIndex;
    seq: Seq;
    key: Key;
  end;

var
  depthLimit: Level;

  binSlot: Slot;
  nodeFree: boolean;
  node: array [Key] of Slot;
  rows: array [RowIndex] of ReceiveRow;
  rowFree: array [RowIndex] of boolean;
  counter: Seq;

  contexts: array [ContextIndex] of Context;
  contextCount: ContextCount;

  update: UpdateStage;
  postKey: Key;
  postLevel: Level;
  postTail: RowIndex;
  postNew: RowIndex;
  postBinSlot: Slot;
  postNodeRead: boolean;
  postTailRead: boolean;
  postTailRow: ReceiveRow;
  removalPending: boolean;
  removal: Removal;

  ghost: array [RowIndex] of GhostReceive;
  ghostCount: RowCount;

-- per-cycle scratch, cleared at the end of every cycle
  portBusy: array [0..3] of boolean;
  hitRow: array [RowIndex] of boolean;
  hitBin: boolean;
  hitNode: boolean;
  freedRow: array [RowIndex] of boolean;
  nodeFreed: boolean;

function bankOf(r: RowIndex): 2..3;
begin
  if r = 2 then return 3; else return 2; endif;
end;

function memoryOf(s: Stage; c: Context): 0..3;
begin
  switch s
  case ReadBin: return 0;
  case ReadNode: return 1;
  case ReadTail: return bankOf(c.tail);
  else return bankOf(c.current);
  endswitch;
end;

function sameLeaf(a: Key; b: Key): boolean;
begin
  return depthLimit = 1 | a = b;
end;

procedure clearWalk(var c: Context);
begin
  undefine c.current;
  undefine c.previous;
  c.found := false;
  undefine c.foundSeq;
  undefine c.foundNext;
end;

procedure restartFromBin(var c: Context);
begin
  c.stage := ReadBin;
  c.holdsBin := false;
  c.holdsNode := false;
  undefine c.level;
  undefine c.tail;
  undefine c.sibling;
  clearWalk(c);
end;

procedure restartFromTail(var c: Context);
begin
  c.stage := ReadTail;
  clearWalk(c);
end;

-- a freed row keeps its contents until the edge, so reads in the same
-- cycle still see them
procedure freeRow(r: RowIndex);
begin
  freedRow[r] := true;
  hitRow[r] := true;
end;

procedure writeRow(r: RowIndex);
begin
  hitRow[r] := true;
  portBusy[bankOf(r)] := true;
end;

procedure writeLeafSlot(level: Level; k: Key; s: Slot);
begin
  if level = 1 then
    binSlot := s;
    hitBin := true;
    portBusy[0] := true;
  else
    node[k] := s;
    hitNode := true;
    portBusy[1] := true;
  endif;
end;

procedure idleUpdate();
begin
  update := Idle;
  undefine postKey;
  undefine postLevel;
  undefine postTail;
  undefine postNew;
  undefine postBinSlot;
  postNodeRead := false;
  postTailRead := false;
  undefine postTailRow;
end;

procedure rereadPost();
begin
  update := PostBin;
  undefine postLevel;
  undefine postTail;
  undefine postBinSlot;
  postNodeRead := false;
  postTailRead := false;
  undefine postTailRow;
end;

function ghostIndexOf(r: RowIndex): RowCount;
begin
  for i: RowIndex do
    if i < ghostCount & ghost[i].row = r then return i; endif;
  endfor;
  return ROWS;
end;

-- sequences only compare with each other, so they are kept as ranks
procedure normalise();
var
  used: array [Seq] of boolean;
  rank: array [Seq] of Seq;
  n: Seq;
begin
  for v: Seq do used[v] := false; endfor;
  used[counter] := true;
  for r: RowIndex do
    if rows[r].valid then used[rows[r].seq] := true; endif;
  endfor;
  for c: ContextIndex do
    if c < contextCount then
      used[contexts[c].view] := true;
      if contexts[c].found then used[contexts[c].foundSeq] := true; endif;
    endif;
  endfor;
  for i: RowIndex do
    if i < ghostCount then used[ghost[i].seq] := true; endif;
  endfor;
  if postTailRead then
    if postTailRow.valid then used[postTailRow.seq] := true; endif;
  endif;
  n := 0;
  for v: Seq do
    rank[v] := n;
    if used[v] & v < SEQ_VALUES - 1 then n := n + 1; endif;
  endfor;
  counter := rank[counter];
  for r: RowIndex do
    if rows[r].valid then rows[r].seq := rank[rows[r].seq]; endif;
  endfor;
  for c: ContextIndex do
    if c < contextCount then
      contexts[c].view := rank[contexts[c].view];
      if contexts[c].found then contexts[c].foundSeq := rank[contexts[c].foundSeq]; endif;
    endif;
  endfor;
  for i: RowIndex do
    if i < ghostCount then ghost[i].seq := rank[ghost[i].seq]; endif;
  endfor;
  if postTailRead then
    if postTailRow.valid then postTailRow.seq := rank[postTailRow.seq]; endif;
  endif;
end;

startstate "reset"
begin
  undefine depthLimit;
  binSlot.kind := Empty;
  undefine binSlot.tail;
  nodeFree := true;
  undefine node;
  for r: RowIndex do
    rows[r].valid := false;
    undefine rows[r].key;
    undefine rows[r].seq;
    undefine rows[r].next;
    rowFree[r] := true;
  endfor;
  counter := 0;
  undefine contexts;
  contextCount := 0;
  idleUpdate();
  removalPending := false;
  undefine removal;
  undefine ghost;
  ghostCount := 0;
  for m: 0..3 do portBusy[m] := false; endfor;
  for r: RowIndex do
    hitRow[r] := false;
    freedRow[r] := false;
  endfor;
  hitBin := false;
  hitNode := false;
  nodeFreed := false;
end;

ruleset limit: Level do
  rule "depth limit set" isundefined(depthLimit) ==>
  begin
    depthLimit := limit;
  end;
endruleset;

-- header: 0 none, 1 key 0, 2 key 1; command: 0 none, 1 post key 0,
-- 2 post key 1, 3 marker reclaim
ruleset header: 0..2; command: 0..3 do
rule "clock edge" !isundefined(depthLimit) ==>
var
  decided: boolean;
  taken: RowIndex;
  data: ReceiveRow;
  slot: Slot;
  newRow: RowIndex;
  freeFound: boolean;
  twoCycles: boolean;
  restart: boolean;
  receiveHit: boolean;
  expectedFound: boolean;
  expected: RowIndex;
  startCount: ContextCount;
  oldestDeciding: boolean;
  position: RowCount;
  holdDecision: boolean;
begin
  holdDecision := false;
  startCount := contextCount;
  oldestDeciding := contextCount > 0;
  if oldestDeciding then
    oldestDeciding := contexts[0].stage = Decide;
  endif;

  -- write group of this cycle
  if removalPending then
    alias x: removal do
    switch x.kind
    case ToMarker:
      rows[x.taken].valid := false;
      undefine rows[x.taken].key;
      undefine rows[x.taken].seq;
      undefine rows[x.taken].next;
      writeRow(x.taken);
    case Collapse:
      slot.kind := LeafSlot;
      slot.tail := x.sibling;
      binSlot := slot;
      hitBin := true;
      portBusy[0] := true;
      nodeFreed := true;
      hitNode := true;
      freeRow(x.taken);
    case HeadUnlink:
      rows[x.tail].next := x.takenNext;
      writeRow(x.tail);
      freeRow(x.taken);
    case InsideUnlink:
      rows[x.previous].next := x.takenNext;
      writeRow(x.previous);
      freeRow(x.taken);
    case TailUnlink:
      rows[x.previous].next := x.takenNext;
      writeRow(x.previous);
      slot.kind := LeafSlot;
      slot.tail := x.previous;
      writeLeafSlot(x.level, rows[x.taken].key, slot);
      freeRow(x.taken);
    endswitch;
    endalias;
    removalPending := false;
    undefine removal;

    -- a removal that touches rows the post has read makes it read them again
    if update = PostNode | update = PostTail | update = PostWrite then
      if hitBin | (postNodeRead & hitNode)
         | (postTailRead & hitRow[postTail]) then
        rereadPost();
      endif;
    endif;
    if update = PostSecondHalf then
      assert !(hitBin | hitNode | hitRow[postTail] | hitRow[postNew])
        "removal writes a row of a half-written post";
    endif;

  elsif update = PostSecondHalf then
    rows[postTail].next := postNew;
    writeRow(postTail);
    counter := counter + 1;
    ghost[ghostCount].row := postNew;
    ghost[ghostCount].seq := rows[postNew].seq;
    ghost[ghostCount].key := postKey;
    ghostCount := ghostCount + 1;
    idleUpdate();

  elsif update = PostWrite then
    -- new row from the bank that does not hold the tail where it can be
    freeFound := false;
    for r: RowIndex do
      if rowFree[r] & !freeFound then
        if !postTailRead | !postTailRow.valid | bankOf(r) != bankOf(postTail) then
          freeFound := true;
          newRow := r;
        endif;
      endif;
    endfor;
    if !freeFound then
      for r: RowIndex do
        if rowFree[r] & !freeFound then
          freeFound := true;
          newRow := r;
        endif;
      endfor;
    endif;
    if postTailRead & !postTailRow.valid then
      freeFound := true;
      newRow := postTail;
    endif;

    if freeFound then
      twoCycles := false;
      rowFree[newRow] := false;
      rows[newRow].valid := true;
      rows[newRow].key := postKey;
      rows[newRow].seq := counter;
      rows[newRow].next := newRow;
      writeRow(newRow);
      slot.kind := LeafSlot;
      slot.tail := newRow;
      if postTailRead & !postTailRow.valid then
        -- marker row reused, slot unchanged
      elsif postTailRead & (postLevel = 2 | sameLeaf(postTailRow.key, postKey)) then
        rows[newRow].next := postTailRow.next;
        writeLeafSlot(postLevel, postKey, slot);
        if bankOf(newRow) = bankOf(postTail) then
          twoCycles := true;
        else
          rows[postTail].next := newRow;
          writeRow(postTail);
        endif;
      elsif postTailRead then
        assert nodeFree "node pool exhausted";
        nodeFree := false;
        node[postTailRow.key].kind := LeafSlot;
        node[postTailRow.key].tail := postTail;
        node[postKey] := slot;
        hitNode := true;
        portBusy[1] := true;
        binSlot.kind := NodeSlot;
        undefine binSlot.tail;
        hitBin := true;
        portBusy[0] := true;
      else
        writeLeafSlot(postLevel, postKey, slot);
      endif;
      postNew := newRow;
      if twoCycles then
        holdDecision := true;
        update := PostSecondHalf;
      else
        counter := counter + 1;
        ghost[ghostCount].row := newRow;
        ghost[ghostCount].seq := rows[newRow].seq;
        ghost[ghostCount].key := postKey;
        ghostCount := ghostCount + 1;
        idleUpdate();
      endif;
    endif;

  elsif update = ReclaimWrite then
    if binSlot.kind = LeafSlot & !rowFree[binSlot.tail] & !rows[binSlot.tail].valid then
      freeRow(binSlot.tail);
      binSlot.kind := Empty;
      undefine binSlot.tail;
      hitBin := true;
      portBusy[0] := true;
    endif;
    idleUpdate();
  endif;

  -- context reads in age order
  for c: ContextIndex do
    if c < startCount then
      alias ctx: contexts[c] do
      if ctx.stage = Hash then
        ctx.stage := ReadBin;
      elsif ctx.stage != Decide & !portBusy[memoryOf(ctx.stage, ctx)] then
        portBusy[memoryOf(ctx.stage, ctx)] := true;
        switch ctx.stage
        case ReadBin:
          ctx.holdsBin := true;
          switch binSlot.kind
          case Empty:
            ctx.stage := Decide;
          case NodeSlot:
            ctx.holdsNode := true;
            ctx.stage := ReadNode;
          case LeafSlot:
            ctx.level := 1;
            ctx.tail := binSlot.tail;
            ctx.stage := ReadTail;
          endswitch;
        case ReadNode:
          if node[ctx.key].kind = Empty then
            ctx.stage := Decide;
          else
            ctx.level := 2;
            ctx.tail := node[ctx.key].tail;
            ctx.sibling := node[1 - ctx.key].tail;
            ctx.stage := ReadTail;
          endif;
        case ReadTail:
          data := rows[ctx.tail];
          if !data.valid then
            assert ctx.level = 1 "empty marker below level 1";
            ctx.stage := Decide;
          elsif data.next = ctx.tail then
            ctx.current := ctx.tail;
            if data.key = ctx.key & data.seq < ctx.view then
              ctx.found := true;
              ctx.foundSeq := data.seq;
              ctx.foundNext := data.next;
            endif;
            ctx.stage := Decide;
          else
            ctx.previous := ctx.tail;
            ctx.current := data.next;
            ctx.stage := Walk;
          endif;
        case Walk:
          data := rows[ctx.current];
          assert data.valid "walk reaches an invalid row";
          if data.seq >= ctx.view then
            ctx.stage := Decide;
          elsif data.key = ctx.key then
            ctx.found := true;
            ctx.foundSeq := data.seq;
            ctx.foundNext := data.next;
            ctx.stage := Decide;
          elsif ctx.current = ctx.tail then
            ctx.stage := Decide;
          else
            ctx.previous := ctx.current;
            ctx.current := data.next;
          endif;
        endswitch;
      endif;
      endalias;
    endif;
  endfor;

  -- update engine reads
  switch update
  case PostBin, ReclaimBin:
    if !portBusy[0] then
      portBusy[0] := true;
      if update = ReclaimBin then
        update := ReclaimWrite;
      else
        postBinSlot := binSlot;
        postLevel := 1;
        switch binSlot.kind
        case Empty:
          update := PostWrite;
        case NodeSlot:
          update := PostNode;
        case LeafSlot:
          postTail := binSlot.tail;
          update := PostTail;
        endswitch;
      endif;
    endif;
  case PostNode:
    if !portBusy[1] then
      portBusy[1] := true;
      postNodeRead := true;
      postLevel := 2;
      if node[postKey].kind = Empty then
        update := PostWrite;
      else
        postTail := node[postKey].tail;
        update := PostTail;
      endif;
    endif;
  case PostTail:
    if !portBusy[bankOf(postTail)] then
      portBusy[bankOf(postTail)] := true;
      postTailRead := true;
      postTailRow := rows[postTail];
      update := PostWrite;
    endif;
  else
  endswitch;

  -- no decision in the first cycle of a two-cycle write group, so that
  -- no removal is due while its second cycle is pending
  decided := false;
  if oldestDeciding & !holdDecision then
    alias ctx: contexts[0] do
      receiveHit := (!isundefined(ctx.tail) & hitRow[ctx.tail])
        | (!isundefined(ctx.current) & hitRow[ctx.current])
        | (!isundefined(ctx.previous) & hitRow[ctx.previous]);
      if !((ctx.holdsBin & hitBin) | (ctx.holdsNode & hitNode) | receiveHit) then
        decided := true;

        expectedFound := false;
        for i: RowIndex do
          if i < ghostCount & !expectedFound then
            if ctx.visible[ghost[i].row] & ghost[i].key = ctx.key then
              expectedFound := true;
              expected := ghost[i].row;
            endif;
          endif;
        endfor;

        if ctx.found then
          taken := ctx.current;
          assert expectedFound "ownership: header takes a receive that it does not see";
          assert taken = expected "order: header takes a receive that is not the oldest visible match";
          assert ctx.foundSeq = ghost[ghostIndexOf(taken)].seq
            "data: handle does not belong to the taken receive";

          removalPending := true;
          removal.taken := taken;
          removal.takenNext := ctx.foundNext;
          removal.tail := ctx.tail;
          removal.level := ctx.level;
          if ctx.tail = taken & ctx.foundNext = taken then
            if ctx.level = 1 then
              removal.kind := ToMarker;
            else
              removal.kind := Collapse;
              removal.sibling := ctx.sibling;
            endif;
          elsif ctx.previous = ctx.tail then
            removal.kind := HeadUnlink;
          elsif taken = ctx.tail then
            removal.kind := TailUnlink;
            removal.previous := ctx.previous;
          else
            removal.kind := InsideUnlink;
            removal.previous := ctx.previous;
          endif;

          position := ghostIndexOf(taken);
          for i: RowIndex do
            if i >= position & i + 1 < ghostCount then
              ghost[i] := ghost[i + 1];
            endif;
          endfor;
          ghostCount := ghostCount - 1;
          undefine ghost[ghostCount];
          for c: ContextIndex do
            if c < contextCount then contexts[c].visible[taken] := false; endif;
          endfor;
        else
          assert !expectedFound "order: header misses a visible matching receive";
        endif;
      endif;
    endalias;
  endif;

  -- restart on conflict
  for c: ContextIndex do
    if c < startCount & !(c = 0 & decided) then
      alias ctx: contexts[c] do
      receiveHit := (!isundefined(ctx.tail) & hitRow[ctx.tail])
        | (!isundefined(ctx.current) & hitRow[ctx.current])
        | (!isundefined(ctx.previous) & hitRow[ctx.previous]);
      if (ctx.holdsBin & hitBin) | (ctx.holdsNode & hitNode) then
        restartFromBin(ctx);
      elsif receiveHit then
        restartFromTail(ctx);
      endif;
      endalias;
    endif;
  endfor;

  if decided then
    for c: ContextIndex do
      if c + 1 < contextCount then contexts[c] := contexts[c + 1]; endif;
    endfor;
    contextCount := contextCount - 1;
    undefine contexts[contextCount];
  endif;

  -- header accepted at this edge
  if header != 0 & startCount < CONTEXTS then
    alias ctx: contexts[contextCount] do
      ctx.stage := Hash;
      ctx.key := header - 1;
      ctx.view := counter;
      ctx.holdsBin := false;
      ctx.holdsNode := false;
      clearWalk(ctx);
      for r: RowIndex do ctx.visible[r] := false; endfor;
      for i: RowIndex do
        if i < ghostCount then ctx.visible[ghost[i].row] := true; endif;
      endfor;
    endalias;
    contextCount := contextCount + 1;
  endif;

  -- command taken by the update engine
  if update = Idle then
    if command = 1 | command = 2 then
      if ghostCount < ROWS then
        update := PostBin;
        postKey := command - 1;
      endif;
    elsif command = 3 then
      if binSlot.kind = LeafSlot then
        if !rows[binSlot.tail].valid then
          update := ReclaimBin;
        endif;
      endif;
    endif;
  endif;

  for r: RowIndex do
    if freedRow[r] then
      rowFree[r] := true;
      rows[r].valid := false;
      undefine rows[r].key;
      undefine rows[r].seq;
      undefine rows[r].next;
    endif;
  endfor;
  if nodeFreed then
    nodeFree := true;
    undefine node;
  endif;

  for m: 0..3 do portBusy[m] := false; endfor;
  for r: RowIndex do
    hitRow[r] := false;
    freedRow[r] := false;
  endfor;
  hitBin := false;
  hitNode := false;
  nodeFreed := false;
  normalise();
end;
endruleset;

-- every state can drain
liveness "pipeline drains"
  contextCount = 0 & update = Idle & !removalPending;

-- tree shape
function listHolds(tail: RowIndex; r: RowIndex): boolean;
var
  at: RowIndex;
  steps: 0..ROWS;
begin
  at := tail;
  steps := 0;
  while steps < ROWS do
    if at = r then return true; endif;
    if !rows[at].valid then return false; endif;
    at := rows[at].next;
    if at = tail then return false; endif;
    steps := steps + 1;
  endwhile;
  return false;
end;

invariant "every ghost receive is in the tree"
  forall i: RowIndex do
    i >= ghostCount
    | (rows[ghost[i].row].valid & rows[ghost[i].row].seq = ghost[i].seq
       & ((binSlot.kind = LeafSlot & listHolds(binSlot.tail, ghost[i].row))
          | (binSlot.kind = NodeSlot & node[ghost[i].key].kind = LeafSlot
             & listHolds(node[ghost[i].key].tail, ghost[i].row))))
  endforall;

invariant "split node has two leaves"
  binSlot.kind != NodeSlot
  | (!nodeFree & node[0].kind = LeafSlot & node[1].kind = LeafSlot
     & rows[node[0].tail].valid & rows[node[1].tail].valid);

invariant "no row is lost"
  forall r: RowIndex do
    rowFree[r]
    | (removalPending & removal.taken = r)
    | (binSlot.kind = LeafSlot & listHolds(binSlot.tail, r))
    | (binSlot.kind = NodeSlot
       & (listHolds(node[0].tail, r) | listHolds(node[1].tail, r)))
  endforall;
