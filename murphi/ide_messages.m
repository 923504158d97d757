-- Receive checker message model

const
  NumStreams: 2;
  NumSubs: 1;
  NumKeySets: 2;
  CtrMax: 2;        -- counter values 0..CtrMax, CtrMax means exhausted
  NumTlps: 2;       -- TLPs inside the core at one time
  HoldDepth: 2;     -- awaiting verdict
  OutDepth: 2;      -- passed, waiting for pt_
  RecDepth: 1;

  -- Rule added after model checking. Set it to false to replay the
  -- counterexample listed in the findings of doc/models.rst.
  UnlockWaitsForVerdicts: true;

  -- The drain check is only meaningful without core reset, which empties
  -- every buffer. The model is run once with and once without it.
  CoreResetEnabled: true;

type
  Stream: scalarset(NumStreams);
  Sub: scalarset(NumSubs);
  KeySet: scalarset(NumKeySets);
  Id: scalarset(NumTlps);
  Count: 0..CtrMax;
  Age: 0..NumTlps;

  Place: enum { Free, Held, Passed };

  Tlp: record
    place: Place;
    stream: Stream;
    sub: Sub;
    keySet: KeySet;
    used: Count;        -- counter the classifier consumed
    rekeyed: boolean;   -- a key was installed in its slot before the verdict
    age: Age;           -- TLPs in the core that arrived earlier
    overtaken: boolean; -- a younger TLP of its sub-stream was released
    tainted: boolean;   -- arrived after a late failure of its stream
  end;

  -- record contents beyond the stream being known are not checked
  ErrorRecord: record
    known: boolean;
  end;

  KeySlot: record
    valid: boolean;
    ctr: Count;
    floor: Count;       -- lowest counter the installed key may use, kept while valid
  end;

  StreamState: record
    locked: boolean;
    purge: boolean;
    enabled: boolean;
  end;

var
  tlp: array[Id] of Tlp;
  hold: array[1..HoldDepth] of Id;
  holdCount: 0..HoldDepth;
  out: array[1..OutDepth] of Id;
  outCount: 0..OutDepth;
  recs: array[1..RecDepth] of ErrorRecord;
  recCount: 0..RecDepth;
  slot: array[Stream] of array[Sub] of array[KeySet] of KeySlot;
  streams: array[Stream] of StreamState;

function InCore(): 0..NumTlps;
var
  n: 0..NumTlps;
begin
  n := 0;
  for i: Id do
    if tlp[i].place != Free then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function HeldInSlot(s: Stream; u: Sub; k: KeySet): boolean;
begin
  for i: Id do
    if tlp[i].place = Held then
      if tlp[i].stream = s & tlp[i].sub = u & tlp[i].keySet = k then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function HeldInStream(s: Stream): boolean;
begin
  for i: Id do
    if tlp[i].place = Held then
      if tlp[i].stream = s then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

-- a record that finds the queue full is dropped, verdicts never wait
procedure AddRecord(known: boolean);
begin
  if recCount = RecDepth then
    return;
  endif;
  recCount := recCount + 1;
  recs[recCount].known := known;
end;

procedure LockStream(s: Stream; late: boolean; age: Age);
begin
  streams[s].locked := true;
  streams[s].enabled := false;
  if late then
    streams[s].purge := true;

    -- mark every younger TLP of the stream still in the core
    for i: Id do
      if tlp[i].place != Free then
        if tlp[i].stream = s & tlp[i].age > age then
          tlp[i].tainted := true;
        endif;
      endif;
    endfor;
  endif;
end;

procedure FreeTlp(i: Id);
begin
  for j: Id do
    if tlp[j].place != Free then
      if tlp[j].age > tlp[i].age then
        tlp[j].age := tlp[j].age - 1;
      endif;
    endif;
  endfor;
  tlp[i].place := Free;
  undefine tlp[i].stream;
  undefine tlp[i].sub;
  undefine tlp[i].keySet;
  undefine tlp[i].used;
  undefine tlp[i].rekeyed;
  undefine tlp[i].age;
  undefine tlp[i].overtaken;
  undefine tlp[i].tainted;
end;

procedure PopHold();
begin
  for n: 1..HoldDepth do
    if n < holdCount then
      hold[n] := hold[n + 1];
    endif;
  endfor;
  undefine hold[holdCount];
  holdCount := holdCount - 1;
end;

procedure PopOut();
begin
  for n: 1..OutDepth do
    if n < outCount then
      out[n] := out[n + 1];
    endif;
  endfor;
  undefine out[outCount];
  outCount := outCount - 1;
end;

procedure CoreReset();
begin
  for i: Id do
    if tlp[i].place != Free then
      FreeTlp(i);
    endif;
  endfor;
  for n := 1 to HoldDepth do
    undefine hold[n];
  endfor;
  holdCount := 0;
  for n := 1 to OutDepth do
    undefine out[n];
  endfor;
  outCount := 0;
  for n := 1 to RecDepth do
    undefine recs[n];
  endfor;
  recCount := 0;
  for s: Stream do
    streams[s].locked := false;
    streams[s].purge := false;
    streams[s].enabled := false;

    -- counters and keys sit in SRAM and survive
    for u: Sub do
      for k: KeySet do
        slot[s][u][k].valid := false;
        undefine slot[s][u][k].floor;
      endfor;
    endfor;
  endfor;
end;

-- TLP arrives at the classifier. The rules below follow the beat-0 checks
-- in priority order, and every stream of the model is in the stream table.
rule "TLP without IDE prefix"
  holdCount < HoldDepth
==>
begin
  AddRecord(false);
end;

rule "TLP of unknown stream"
  holdCount < HoldDepth
==>
begin
  AddRecord(false);
end;

ruleset s: Stream do
  rule "TLP with bad sub-stream"
    holdCount < HoldDepth
  ==>
  begin
    AddRecord(true);
    LockStream(s, false, 0);
  end;

  rule "TLP with MAC-present bit clear"
    holdCount < HoldDepth
  ==>
  begin
    if !streams[s].locked then
      AddRecord(true);
      LockStream(s, false, 0);
    endif;
  end;

  ruleset u: Sub; k: KeySet; i: Id do
    rule "TLP arrives"
      holdCount < HoldDepth & tlp[i].place = Free
    ==>
    var
      c: Count;
    begin
      if streams[s].locked then
        -- dropped and counted, no record
      elsif !slot[s][u][k].valid | slot[s][u][k].ctr = CtrMax then
        AddRecord(true);
        LockStream(s, false, 0);
      else
        -- consume the counter
        c := slot[s][u][k].ctr;
        assert c >= slot[s][u][k].floor "counter reused under the same key";
        slot[s][u][k].ctr := c + 1;
        slot[s][u][k].floor := c + 1;

        tlp[i].place := Held;
        tlp[i].stream := s;
        tlp[i].sub := u;
        tlp[i].keySet := k;
        tlp[i].used := c;
        tlp[i].rekeyed := false;
        tlp[i].age := InCore() - 1;
        tlp[i].overtaken := false;
        tlp[i].tainted := false;
        holdCount := holdCount + 1;
        hold[holdCount] := i;
      endif;
    end;
  end;
end;

-- GHASH verdict for the oldest held TLP, which shows the counter the
-- transmitter used and whether the length matched
ruleset tag: Count; lengthOk: boolean do
rule "verdict"
  holdCount > 0 & outCount < OutDepth
==>
var
  i: Id;
  s: Stream;
begin
  i := hold[1];
  if tlp[i].place != Held then
    error "verdict for a TLP that is not held";
  endif;
  s := tlp[i].stream;
  assert !tlp[i].rekeyed "key changed under a classified TLP";
  PopHold();

  if streams[s].purge then
    -- purged by an earlier late failure, no record
    FreeTlp(i);
  elsif tag != tlp[i].used then
    AddRecord(true);
    LockStream(s, true, tlp[i].age);
    FreeTlp(i);
  elsif !lengthOk then
    AddRecord(true);
    LockStream(s, true, tlp[i].age);
    FreeTlp(i);
  else
    tlp[i].place := Passed;
    outCount := outCount + 1;
    out[outCount] := i;
  endif;
end;
end;

-- holding buffer releases to pt_ in verdict order
rule "release"
  outCount > 0
==>
var
  i: Id;
begin
  i := out[1];
  if tlp[i].place != Passed then
    error "release of a TLP without a passing verdict";
  endif;
  assert !tlp[i].overtaken "release out of arrival order in a sub-stream";
  assert !tlp[i].tainted "TLP released after a late failure of its stream";

  for j: Id do
    if tlp[j].place != Free & j != i then
      if tlp[j].stream = tlp[i].stream & tlp[j].sub = tlp[i].sub
         & tlp[j].age < tlp[i].age then
        tlp[j].overtaken := true;
      endif;
    endif;
  endfor;
  PopOut();
  FreeTlp(i);
end;

rule "firmware reads error record"
  recCount > 0
==>
begin
  for n: 1..RecDepth do
    if n < recCount then
      recs[n] := recs[n + 1];
    endif;
  endfor;
  undefine recs[recCount];
  recCount := recCount - 1;
end;

ruleset s: Stream do
  rule "firmware unlocks stream"
    !UnlockWaitsForVerdicts | !HeldInStream(s)
  ==>
  begin
    streams[s].locked := false;
    streams[s].purge := false;
    streams[s].enabled := true;
  end;

  ruleset u: Sub; k: KeySet do
    rule "firmware invalidates key"
      slot[s][u][k].valid
    ==>
    begin
      slot[s][u][k].valid := false;
      undefine slot[s][u][k].floor;
    end;

    -- install is refused while the slot is valid or has TLPs awaiting verdict
    rule "firmware installs key"
      !slot[s][u][k].valid & !HeldInSlot(s, u, k)
    ==>
    begin
      slot[s][u][k].valid := true;
      slot[s][u][k].floor := slot[s][u][k].ctr;
      for i: Id do
        if tlp[i].place = Held then
          if tlp[i].stream = s & tlp[i].sub = u & tlp[i].keySet = k then
            tlp[i].rekeyed := true;
          endif;
        endif;
      endfor;
    end;

    -- preset is refused while the key set is valid
    rule "firmware presets counter"
      !slot[s][u][k].valid & slot[s][u][k].ctr != 0
    ==>
    begin
      slot[s][u][k].ctr := 0;
    end;
  end;
end;

rule "core reset"
  CoreResetEnabled
==>
begin
  CoreReset();
end;

startstate "after reset"
begin
  for i: Id do
    tlp[i].place := Free;
  endfor;
  for s: Stream do
    for u: Sub do
      for k: KeySet do
        slot[s][u][k].valid := false;
        slot[s][u][k].ctr := 0;
      endfor;
    endfor;
  endfor;
  CoreReset();
end;

invariant "each TLP in exactly one place"
  forall i: Id do
    (tlp[i].place = Held)
      = (exists n: 1..HoldDepth do n <= holdCount & hold[n] = i endexists)
    & (tlp[i].place = Passed)
      = (exists n: 1..OutDepth do n <= outCount & out[n] = i endexists)
    & !(exists n: 1..HoldDepth do exists m: 1..HoldDepth do
          n < m & m <= holdCount & hold[n] = i & hold[m] = i endexists endexists)
    & !(exists n: 1..OutDepth do exists m: 1..OutDepth do
          n < m & m <= outCount & out[n] = i & out[m] = i endexists endexists)
  endforall;

invariant "held TLPs in arrival order"
  forall n: 1..HoldDepth do forall m: 1..HoldDepth do
    (n < m & m <= holdCount) -> tlp[hold[n]].age < tlp[hold[m]].age
  endforall endforall;

invariant "locked stream has its enables cleared"
  forall s: Stream do streams[s].locked -> !streams[s].enabled endforall;

liveness "core drains"
  holdCount = 0 & outCount = 0 & recCount = 0;
