const
  QueueCount: 2;
  CreditTotal: 2;
  OtherCreditTotal: 2;
  RingSize: 2;
  IndexRange: 4;
  FetchMax: 2;
  SlotCount: 2;
  OvertakeLimit: QueueCount - 1;

  -- cuts for runs with more queues
  ToggledQueues: QueueCount;
  PendingClearsOnly: false;

  -- false only for the variants that show why the claim and its bar on other queues are needed
  ClaimUsed: true;
  ClaimBars: true;

type
  Queue: 0..QueueCount - 1;
  QueueInput: 0..QueueCount;
  Index: 0..IndexRange - 1;
  Distance: 0..IndexRange;
  Credit: 0..CreditTotal;
  Amount: 0..FetchMax;
  Slots: 0..SlotCount;
  Setting: 0..1;

  VisitKind: enum { Bubble, Configuration, ProducerIndex, Retry, Poll, RoundRobin };

  Context: record
    credits: Credit;
    fetch: Index;
    known: Index;
    pending: boolean;
    setting: Setting;
  end;

  Visit: record
    kind: VisitKind;
    queue: Queue;
    write: boolean;
    setting: Setting;
    clearPending: boolean;
    value: Index;
    data: Context;
  end;

  Offer: record
    valid: boolean;
    queue: Queue;
    count: Amount;
  end;

var
  -- even context bank and poller flops
  Bank: array[Queue] of Context;
  Returned: array[Queue] of Credit;
  Active: array[Queue] of boolean;
  RoundLast: Queue;
  PollLast: Queue;
  PollBefore: boolean;
  ClaimValid: boolean;
  ClaimQueue: Queue;
  ClaimAmount: Amount;
  WriteBack: Visit;
  FetchOffer: Offer;
  IndexOfferValid: boolean;
  IndexOfferQueue: Queue;

  -- requesters
  ConfigValid: boolean;
  ConfigQueue: Queue;
  ConfigWrite: boolean;
  ConfigSetting: Setting;
  ConfigClearPending: boolean;
  IndexValid: boolean;
  IndexQueue: Queue;
  IndexValue: Index;

  -- partners
  ReadIssued: array[Queue] of boolean;
  Outstanding: array[Queue] of Credit;

  -- checker
  Configured: array[Queue] of Setting;
  Known: array[Queue] of Index;
  Pending: array[Queue] of boolean;
  TurnWait: 0..QueueCount;
  Overtaken: array[Queue] of 0..OvertakeLimit;

-- queue 0 holds CreditTotal credits and every other queue OtherCreditTotal
function CreditLimit(q: Queue): Credit;
begin
  if q = 0 then
    return CreditTotal;
  endif;
  return OtherCreditTotal;
end;

function Ahead(origin: Index; target: Index): Distance;
begin
  return (target + IndexRange - origin) % IndexRange;
end;

function Back(position: Index; shift: Index): Index;
begin
  return (position + IndexRange - shift) % IndexRange;
end;

function FetchSize(c: Context): Amount;
var limit: Distance;
begin
  limit := Ahead(c.fetch, c.known);
  if c.credits < limit then
    limit := c.credits;
  endif;
  if FetchMax < limit then
    limit := FetchMax;
  endif;
  return limit;
end;

function AnyActive(): boolean;
begin
  return exists q: Queue do Active[q] endexists;
end;

function NextActive(last: Queue): Queue;
var q: Queue;
begin
  q := last;
  for step: 1..QueueCount do
    q := (q + 1) % QueueCount;
    if Active[q] then
      return q;
    endif;
  endfor;
  error "pointer search with no active queue";
end;

-- a slot is held from the fetch's AR until its credit comes back
function OfferedTo(q: Queue): Amount;
begin
  if FetchOffer.valid & FetchOffer.queue = q then
    return FetchOffer.count;
  endif;
  return 0;
end;

function FreeSlots(): Slots;
var held: 0..QueueCount * CreditTotal;
begin
  held := 0;
  for q: Queue do
    held := held + Outstanding[q] - OfferedTo(q);
  endfor;
  assert held <= SlotCount "more slots held than exist";
  return SlotCount - held;
end;

-- the table of counted index reads holds a queue from its index offer until its result visit starts
function InFlight(q: Queue): boolean;
begin
  return (IndexOfferValid & IndexOfferQueue = q) | ReadIssued[q] | (IndexValid & IndexQueue = q);
end;

-- a queue with known requests and credits to fetch them
function Waiting(q: Queue): boolean;
begin
  return Active[q] & Known[q] > 0 & Outstanding[q] < CreditLimit(q);
end;

-- index values of a queue are held relative to its fetch pointer
procedure Rebase(q: Queue; shift: Index);
begin
  Bank[q].fetch := Back(Bank[q].fetch, shift);
  Bank[q].known := Back(Bank[q].known, shift);
  if WriteBack.kind != Bubble & WriteBack.queue = q then
    WriteBack.data.fetch := Back(WriteBack.data.fetch, shift);
    WriteBack.data.known := Back(WriteBack.data.known, shift);
    if WriteBack.kind = ProducerIndex then
      WriteBack.value := Back(WriteBack.value, shift);
    endif;
  endif;
  if IndexValid & IndexQueue = q then
    IndexValue := Back(IndexValue, shift);
  endif;
  Known[q] := Back(Known[q], shift);
end;

startstate "reset"
begin
  for q: Queue do
    Bank[q].credits := CreditLimit(q);
    Bank[q].fetch := 0;
    Bank[q].known := 0;
    Bank[q].pending := false;
    Bank[q].setting := 0;
    Returned[q] := 0;
    Active[q] := true;
    ReadIssued[q] := false;
    Outstanding[q] := 0;
    Configured[q] := 0;
    Known[q] := 0;
    Pending[q] := false;
    Overtaken[q] := 0;
  endfor;
  RoundLast := QueueCount - 1;
  PollLast := QueueCount - 1;
  PollBefore := false;
  ClaimValid := false;
  undefine ClaimQueue;
  undefine ClaimAmount;
  undefine WriteBack;
  WriteBack.kind := Bubble;
  undefine FetchOffer;
  FetchOffer.valid := false;
  IndexOfferValid := false;
  undefine IndexOfferQueue;
  TurnWait := 0;

  ConfigValid := false;
  undefine ConfigQueue;
  undefine ConfigWrite;
  undefine ConfigSetting;
  undefine ConfigClearPending;
  IndexValid := false;
  undefine IndexQueue;
  undefine IndexValue;
end;

-- requests and software
ruleset q: Queue do
  -- configuration accesses go to queue 0 only, because those of queue 1 take the same paths and would double the run
  -- a write either sets the field or clears the pending bit, as a rewrite of the whole context can while a read is out
  -- with PendingClearsOnly, only writes that clear a set pending bit arrive
  ruleset write: boolean; setting: Setting; clearPending: boolean do
    rule "configuration access arrives"
      !ConfigValid & q = 0 & (write | !clearPending) & (setting = 0 | (write & !clearPending)) &
      (!PendingClearsOnly | (write & clearPending & Pending[q]))
    ==>
    begin
      ConfigValid := true;
      ConfigQueue := q;
      ConfigWrite := write;
      if write then
        ConfigClearPending := clearPending;
        if !clearPending then
          ConfigSetting := setting;
        endif;
      endif;
    end;
  endruleset;

  -- the producer runs at most a ring ahead of the fetch pointer
  ruleset value: Index do
    rule "producer index arrives"
      !IndexValid & ReadIssued[q] & Known[q] <= value & value <= RingSize
    ==>
    begin
      IndexValid := true;
      IndexQueue := q;
      IndexValue := value;
      ReadIssued[q] := false;
    end;
  endruleset;

  rule "software toggles active bit"
    q < ToggledQueues
  ==>
  begin
    Active[q] := !Active[q];
    Overtaken[q] := 0;
  end;
endruleset;

-- one firing is one clock cycle
-- credit is the queue plus one of a credit return, which also frees its slot, the taken flags are the read
-- master's ready signals, and repoll tells a poll visit that its interval has passed
ruleset credit: QueueInput; fetchTaken: boolean; indexTaken: boolean; repoll: boolean do
  rule "clock"
    (credit = 0 | Outstanding[credit - 1] > OfferedTo(credit - 1)) &
    (!fetchTaken | FetchOffer.valid) &
    (!indexTaken | IndexOfferValid) &
    (!repoll | WriteBack.kind = Poll)
  ==>
  var c: Context;
  var q: Queue;
  var want: Amount;
  var size: Amount;
  var next: Visit;
  var fetchFree: boolean;
  var indexFree: boolean;
  var slotsLeft: Slots;
  var fetched: boolean;
  var waits: boolean;
  var claimant: boolean;
  var polled: boolean;
  var counted: boolean;
  begin
    -- resources seen by this cycle
    fetchFree := !FetchOffer.valid | fetchTaken;
    indexFree := !IndexOfferValid | indexTaken;
    slotsLeft := FreeSlots();
    counted := WriteBack.kind = Poll & InFlight(WriteBack.queue);
    if FetchOffer.valid then
      assert FetchOffer.count <= slotsLeft "fetch offered without its slots";
      slotsLeft := slotsLeft - FetchOffer.count;
    endif;

    -- arbitration
    undefine next;
    if ConfigValid then
      next.kind := Configuration;
      next.queue := ConfigQueue;
      next.write := ConfigWrite;
      if ConfigWrite then
        next.clearPending := ConfigClearPending;
        if !ConfigClearPending then
          next.setting := ConfigSetting;
        endif;
      endif;
      ConfigValid := false;
      undefine ConfigQueue;
      undefine ConfigWrite;
      undefine ConfigSetting;
      undefine ConfigClearPending;
    elsif IndexValid then
      next.kind := ProducerIndex;
      next.queue := IndexQueue;
      next.value := IndexValue;
      IndexValid := false;
      undefine IndexQueue;
      undefine IndexValue;
    elsif ClaimValid & fetchFree & ClaimAmount <= slotsLeft & WriteBack.kind != Retry then
      cover "retry visit wins over a due poll visit"
        AnyActive() & !PollBefore & indexFree;
      next.kind := Retry;
      next.queue := ClaimQueue;
    elsif AnyActive() & !PollBefore & indexFree then
      next.kind := Poll;
      next.queue := NextActive(PollLast);
      PollLast := next.queue;
    elsif AnyActive() & !ClaimValid then
      next.kind := RoundRobin;
      next.queue := NextActive(RoundLast);
      RoundLast := next.queue;
    else
      next.kind := Bubble;
    endif;
    PollBefore := next.kind = Poll;

    -- index beats alone never hold off the other visits for long
    if next.kind = Retry | next.kind = Poll | next.kind = RoundRobin | !AnyActive() then
      TurnWait := 0;
    elsif next.kind = ProducerIndex then
      assert TurnWait < QueueCount "visits starved by producer-index beats";
      TurnWait := TurnWait + 1;
    endif;

    -- write-back stage, with the return counter folded in
    want := 0;
    size := 0;
    fetched := false;
    waits := false;
    claimant := false;
    polled := false;
    if WriteBack.kind != Bubble then
      q := WriteBack.queue;
      c := WriteBack.data;
      c.credits := c.credits + Returned[q];
      Returned[q] := 0;

      switch WriteBack.kind
      case Configuration:
        if WriteBack.write & WriteBack.clearPending then
          cover "pending bit cleared while a read is out" InFlight(q);
          c.pending := false;
          Pending[q] := false;
        elsif WriteBack.write then
          c.setting := WriteBack.setting;
          Configured[q] := WriteBack.setting;
        else
          assert c.setting = Configured[q] "configuration read returned an old value";
        endif;

      case ProducerIndex:
        c.pending := false;
        Pending[q] := false;
        if Active[q] & WriteBack.value <= RingSize then
          Known[q] := WriteBack.value;
        endif;
        if Active[q] & Ahead(c.fetch, WriteBack.value) <= RingSize then
          c.known := WriteBack.value;
        endif;

      case Retry, RoundRobin:
        if Active[q] then
          want := FetchSize(c);
        endif;
        claimant := ClaimValid & ClaimQueue = q;
        if want > 0 & fetchFree & want <= slotsLeft & (!ClaimValid | claimant | !ClaimBars) then
          fetched := true;
          size := want;
          c.fetch := (c.fetch + size) % IndexRange;
          c.credits := c.credits - size;
          Outstanding[q] := Outstanding[q] + size;
        elsif want > 0 then
          waits := true;
          cover "fetch waits with a slot free"
            fetchFree & 0 < slotsLeft & (!ClaimValid | claimant);
          cover "retry visit still cannot fetch"
            WriteBack.kind = Retry;
        endif;

      case Poll:
        assert indexFree "poll visit with the index offer register full";
        if Active[q] & !c.pending & c.known = c.fetch & repoll then
          if FetchOffer.valid & FetchOffer.queue = q then
            cover "index read held back by a fetch of its queue" true;
          elsif counted then
            cover "index read held back by the table of counted reads" true;
          else
            polled := true;
            c.pending := true;
            Pending[q] := true;
          endif;
        endif;
      endswitch;

      assert c.fetch = size "fetch pointer lost an update";
      assert c.known = Known[q] "producer index lost an update";
      assert c.pending = Pending[q] "index-read pending bit lost an update";
      assert c.setting = Configured[q] "configuration write lost";
    endif;

    -- context read, bypassed from the write-back of the same queue
    if next.kind != Bubble then
      if WriteBack.kind != Bubble & WriteBack.queue = next.queue then
        next.data := c;
      else
        next.data := Bank[next.queue];
      endif;
    endif;
    if WriteBack.kind != Bubble then
      Bank[q] := c;
    endif;
    WriteBack := next;

    -- read master and staging
    if indexTaken then
      assert !FetchOffer.valid | FetchOffer.queue != IndexOfferQueue | fetchTaken
        "index read overtakes a fetch of its queue";
      ReadIssued[IndexOfferQueue] := true;
      IndexOfferValid := false;
      undefine IndexOfferQueue;
    endif;
    if polled then
      IndexOfferValid := true;
      IndexOfferQueue := q;
    endif;
    if fetchTaken then
      undefine FetchOffer;
      FetchOffer.valid := false;
    endif;
    if fetched then
      FetchOffer.valid := true;
      FetchOffer.queue := q;
      FetchOffer.count := size;
    endif;

    -- claim, which ends at a visit of its queue that fetches or wants nothing, or when its queue turns inactive
    if ClaimValid then
      if !Active[ClaimQueue] | (claimant & !waits) then
        cover "claim ends as its queue turns inactive" !Active[ClaimQueue];
        ClaimValid := false;
        undefine ClaimQueue;
        undefine ClaimAmount;
      elsif claimant then
        ClaimAmount := want;
      endif;
    elsif waits & ClaimUsed then
      ClaimValid := true;
      ClaimQueue := q;
      ClaimAmount := want;
      RoundLast := q;
    endif;

    -- fetches that pass a waiting queue
    if fetched then
      for other: Queue do
        if other = q then
          Overtaken[other] := 0;
        elsif Waiting(other) then
          assert Overtaken[other] < OvertakeLimit "waiting queue overtaken too often";
          Overtaken[other] := Overtaken[other] + 1;
          cover "waiting queue overtaken up to the limit" Overtaken[other] = OvertakeLimit;
        endif;
      endfor;
    endif;

    -- a return in the cycle of a fold stays in the counter
    if credit != 0 then
      Returned[credit - 1] := Returned[credit - 1] + 1;
      Outstanding[credit - 1] := Outstanding[credit - 1] - 1;
    endif;

    if fetched then
      Rebase(q, size);
    endif;
  end;
endruleset;

invariant "credits conserved"
  forall q: Queue do
    Bank[q].credits + Returned[q] + Outstanding[q] = CreditLimit(q)
  endforall;

invariant "configuration writes take effect"
  forall q: Queue do
    Bank[q].setting = Configured[q]
  endforall;

invariant "producer index never behind the fetch pointer"
  forall q: Queue do
    Known[q] <= RingSize
  endforall;

invariant "at most one producer-index read per queue"
  forall q: Queue do
    (IndexOfferValid & IndexOfferQueue = q ? 1 : 0) + (ReadIssued[q] ? 1 : 0) + (IndexValid & IndexQueue = q ? 1 : 0) +
    (WriteBack.kind = ProducerIndex & WriteBack.queue = q ? 1 : 0) <= 1
  endforall;

invariant "pending bit set only while its read is out"
  forall q: Queue do
    Pending[q] -> (InFlight(q) | (WriteBack.kind = ProducerIndex & WriteBack.queue = q))
  endforall;

cover "configuration access and producer index wait together"
  ConfigValid & IndexValid;

cover "visits held off by one index beat per queue"
  TurnWait = QueueCount;

cover "producer index waits for an inactive queue"
  IndexValid & !Active[IndexQueue];

liveness "every queue drains, polls again and gets its credits back"
  forall q: Queue do
    Known[q] = 0 & !Pending[q] & Bank[q].credits + Returned[q] = CreditLimit(q)
  endforall;
