-- Classifier counter pipeline

const
  NumSlots: 2;
  CtrMax: 3;

  -- Rules added after model checking. Set one back to its first value to
  -- replay the counterexample listed in the findings of doc/models.rst.
  KeyCheckAtDecision: true;   -- false samples the valid bit with beat 0
  StatusInCounterWord: false; -- true puts the status bit in the counter word

type
  Slot: scalarset(NumSlots);
  Count: 0..CtrMax;

  Word: record
    ctr: Count;
    status: boolean;
  end;

  Update: record
    valid: boolean;
    slot: Slot;
    value: Count;
  end;

  InputKind: enum { InEmpty, InBeat0, InBeat1 };
  ReadOwner: enum { RdNone, RdClassifier, RdRmw, RdFirmware };
  RmwState: enum { RmwIdle, RmwWantRead, RmwWaitData, RmwWantWrite };
  FwState: enum { FwIdle, FwWantPreset, FwWantRead, FwWaitData };

var
  ram: array[Slot] of Word;
  keyValid: array[Slot] of boolean;

  -- input register
  inKind: InputKind;
  inSlot: Slot;
  inFail: boolean;

  -- decision stage
  decValid: boolean;
  decSlot: Slot;
  decFail: boolean;
  decKey: boolean;

  -- SRAM read data, valid for one cycle
  readOwner: ReadOwner;
  readData: Word;

  -- in-flight counter updates
  wb: Update;
  pend: Update;

  -- status read-modify-write
  rmwState: RmwState;
  rmwSlot: Slot;
  rmwData: Word;

  -- firmware access
  fwState: FwState;
  fwSlot: Slot;
  fwValue: Count;

  -- sequential reference
  expected: array[Slot] of Count;

function InFlight(s: Slot; var value: Count): boolean;
begin
  if wb.valid then
    if wb.slot = s then
      value := wb.value;
      return true;
    endif;
  endif;
  if pend.valid then
    if pend.slot = s then
      value := pend.value;
      return true;
    endif;
  endif;
  return false;
end;

function Newest(s: Slot): Count;
var
  value: Count;
begin
  if InFlight(s, value) then
    return value;
  endif;
  return ram[s].ctr;
end;

procedure ClearUpdate(var u: Update);
begin
  u.valid := false;
  undefine u.slot;
  undefine u.value;
end;

procedure WriteBack(var u: Update);
begin
  ram[u.slot].ctr := u.value;
  ClearUpdate(u);
end;

-- one core_clk cycle
ruleset stall: boolean do
rule "clock"
  !stall | inKind = InBeat0
==>
var
  portBusy: boolean;
  update: Update;
  used: Count;
  nextOwner: ReadOwner;
  nextData: Word;
begin
  portBusy := false;
  ClearUpdate(update);
  nextOwner := RdNone;
  undefine nextData;

  -- take last cycle's read data
  if readOwner = RdRmw then
    rmwData := readData;
    rmwData.status := true;
    if !StatusInCounterWord then
      undefine rmwData.ctr;
    endif;
    rmwState := RmwWantWrite;
  elsif readOwner = RdFirmware then
    fwState := FwIdle;
    undefine fwSlot;
  endif;

  -- decide the counter, newest in-flight update first
  if decValid then
    if KeyCheckAtDecision then
      decKey := keyValid[decSlot];
    endif;
    if !decFail & decKey then
      if !InFlight(decSlot, used) then
        used := readData.ctr;
      endif;
      assert used = expected[decSlot] "TLP counter differs from the sequential model";
      if used < CtrMax then
        expected[decSlot] := used + 1;
        update.valid := true;
        update.slot := decSlot;
        update.value := used + 1;
      endif;
    endif;
  endif;

  -- classifier read
  if inKind = InBeat0 & !stall then
    portBusy := true;
    nextOwner := RdClassifier;
    nextData := ram[inSlot];
  endif;

  -- write-back, older register first
  if !portBusy & pend.valid then
    portBusy := true;
    WriteBack(pend);
  endif;
  if !portBusy & wb.valid then
    portBusy := true;
    WriteBack(wb);
  endif;

  -- status read-modify-write, a separate SRAM word unless the status
  -- shares the counter word
  if !portBusy & rmwState = RmwWantWrite then
    portBusy := true;
    if StatusInCounterWord then
      ram[rmwSlot].ctr := rmwData.ctr;
    endif;
    ram[rmwSlot].status := rmwData.status;
    rmwState := RmwIdle;
    undefine rmwSlot;
    undefine rmwData;
  endif;
  if !portBusy & rmwState = RmwWantRead then
    portBusy := true;
    nextOwner := RdRmw;
    nextData := ram[rmwSlot];
    rmwState := RmwWaitData;
  endif;

  -- firmware access
  if !portBusy & fwState = FwWantPreset then
    portBusy := true;
    ram[fwSlot].ctr := fwValue;
    if StatusInCounterWord then
      ram[fwSlot].status := false;
    endif;
    expected[fwSlot] := fwValue;
    fwState := FwIdle;
    undefine fwSlot;
    undefine fwValue;
  endif;
  if !portBusy & fwState = FwWantRead then
    portBusy := true;
    nextOwner := RdFirmware;
    nextData := ram[fwSlot];
    fwState := FwWaitData;
  endif;

  -- load the new update
  if update.valid then
    if wb.valid then
      assert !pend.valid "second pending register overwritten";
      pend := wb;
    endif;
    wb := update;
  endif;

  -- advance the input register
  decValid := false;
  undefine decSlot;
  undefine decFail;
  undefine decKey;
  if inKind = InBeat0 & !stall then
    decValid := true;
    decSlot := inSlot;
    decFail := inFail;
    if !KeyCheckAtDecision then
      decKey := keyValid[inSlot];
    endif;
    inKind := InBeat1;
    undefine inSlot;
    undefine inFail;
  elsif inKind = InBeat1 then
    inKind := InEmpty;
  endif;

  readOwner := nextOwner;
  readData := nextData;
end;
end;

-- link, firmware and gate-and-report requests between edges
ruleset s: Slot do
  ruleset fail: boolean do
    rule "beat 0 arrives"
      inKind = InEmpty
    ==>
    begin
      inKind := InBeat0;
      inSlot := s;
      inFail := fail;
    end;
  end;

  rule "firmware invalidates key"
    fwState = FwIdle & keyValid[s]
  ==>
  begin
    keyValid[s] := false;
  end;

  rule "firmware installs key"
    fwState = FwIdle & !keyValid[s]
  ==>
  begin
    keyValid[s] := true;
  end;

  -- a preset is refused while the key set is valid
  ruleset value: Count do
    rule "firmware presets counter"
      fwState = FwIdle & !keyValid[s]
    ==>
    begin
      fwState := FwWantPreset;
      fwSlot := s;
      fwValue := value;
    end;
  end;

  rule "firmware reads counter"
    fwState = FwIdle
  ==>
  begin
    fwState := FwWantRead;
    fwSlot := s;
  end;

  rule "status update requested"
    rmwState = RmwIdle
  ==>
  begin
    rmwState := RmwWantRead;
    rmwSlot := s;
  end;
end;

startstate "after reset"
begin
  for s: Slot do
    ram[s].ctr := 0;
    ram[s].status := false;
    keyValid[s] := false;
    expected[s] := 0;
  endfor;
  inKind := InEmpty;
  decValid := false;
  readOwner := RdNone;
  ClearUpdate(wb);
  ClearUpdate(pend);
  rmwState := RmwIdle;
  fwState := FwIdle;
end;

invariant "no write-back lost or applied twice"
  forall s: Slot do Newest(s) = expected[s] endforall;

liveness "pipeline drains"
  inKind = InEmpty & !decValid & !wb.valid & !pend.valid
  & rmwState = RmwIdle & fwState = FwIdle;
