const
  WORDS: 12;
  TRACKER_CYCLES: 8;
  HOPS: 4;
  LEAD: 18;
  GAP: 22;

  -- nonzero selects one broken rule
  BROKEN: 0;

  -- broken 1 takes a cycle out of the trackers, broken 2 one out of the gap
  CHAIN: 1 + 1 + TRACKER_CYCLES + HOPS - (BROKEN = 1 ? 1 : 0);
  ISSUE: GAP - (BROKEN = 2 ? 1 : 0) - LEAD - 1;

type
  Bank: 0..1;
  Word: 0..WORDS - 1;
  Element: 0..2 * WORDS;
  Pass: 0..1;
  Stage: 0..CHAIN - 1;

  Entry: enum { NONE, RE, PASS_START };

  ChainWord: record
    kind: Entry;
    bank: Bank;
    word: Word;
    high: boolean;
    pass: Pass;
  end;

  Access: record
    valid: boolean;
    bank: Bank;
    word: Word;
    pass: Pass;
  end;

  BankState: enum { FREE, FILLING, FULL, PASSES };

  -- 0 not written, 1 written by the FFT, 2 and 3 written back by pass 0 and 1
  Progress: 0..3;

  Ingest: enum { AT_START, TAKING, DROPPING };

  Engine: enum { WAIT, LEADING, READING };

  Action: enum { GAP_CYCLE, NEXT_WORD, EARLY_START, WRONG_WORD };

var
  bank_state: array [Bank] of BankState;
  newer: array [Bank] of boolean;
  progress: array [Bank] of array [Word] of Progress;

  ingest: Ingest;
  ingest_bank: Bank;
  element: Element;
  ingest_write: Access;
  aligned: boolean;

  engine: Engine;
  engine_bank: Bank;
  engine_pass: Pass;
  count: 0..2 * WORDS + LEAD;

  read_register: Access;
  read_high: boolean;
  chain: array [Stage] of ChainWord;
  pair: ChainWord;
  write_back: Access;

-- bank ports

procedure port(b: Bank; var used: boolean);
begin
  assert !used "two accesses to one bank in one cycle";
  used := true;
end;

function free_bank(): boolean;
begin
  return exists b: Bank do bank_state[b] = FREE end;
end;

procedure take_bank();
var chosen: Bank;
begin
  chosen := bank_state[0] = FREE ? 0 : 1;
  for w: Word do
    assert progress[chosen][w] = 3 | progress[chosen][w] = 0 "FFT writes a bank under passes";
    progress[chosen][w] := 0;
  end;
  bank_state[chosen] := FILLING;
  ingest_bank := chosen;
end;

procedure drop_symbol();
begin
  if ingest = TAKING then
    bank_state[ingest_bank] := FREE;
    for w: Word do
      progress[ingest_bank][w] := 0;
    end;
  end;
  undefine ingest_bank;
  aligned := false;
end;

-- one firing is one cycle of clk_sys
ruleset action: Action; align: boolean; masked_in: boolean; start: boolean do
  rule "cycle"
    action = GAP_CYCLE | action = NEXT_WORD | ingest != AT_START
  ==>
  var
    used: array [Bank] of boolean;
    next_chain: array [Stage] of ChainWord;
    next_pair: ChainWord;
    next_write_back: Access;
    next_read: Access;
    next_ingest_write: Access;
    selected: ChainWord;
    issue: boolean;
    last_write_back: boolean;
    handover: boolean;
    handover_bank: Bank;
  begin
    for b: Bank do
      used[b] := false;
    end;
    undefine next_read;
    next_read.valid := false;
    undefine next_ingest_write;
    next_ingest_write.valid := false;
    undefine next_write_back;
    next_write_back.valid := false;
    handover := false;

    -- ingest write of the pair taken before
    if ingest_write.valid then
      port(ingest_write.bank, used[ingest_write.bank]);
      assert bank_state[ingest_write.bank] = FILLING | bank_state[ingest_write.bank] = FREE
        "FFT writes a bank under passes";
      if bank_state[ingest_write.bank] = FILLING then
        progress[ingest_write.bank][ingest_write.word] := 1;
        if ingest_write.word = WORDS - 1 then
          bank_state[ingest_write.bank] := FULL;
          newer[ingest_write.bank] := exists b: Bank do b != ingest_write.bank & bank_state[b] = FULL end;
        end;
      end;
    end;

    -- write-back
    last_write_back := false;
    if write_back.valid then
      port(write_back.bank, used[write_back.bank]);
      assert bank_state[write_back.bank] = PASSES "write-back into a bank not under passes";
      assert progress[write_back.bank][write_back.word] = write_back.pass + 1 "write-back out of order";
      progress[write_back.bank][write_back.word] := write_back.pass + 2;
      -- broken 3 hands the bank over after the last read instead
      if write_back.pass = 1 & write_back.word = WORDS - 1 & BROKEN != 3 then
        handover := true;
        handover_bank := write_back.bank;
      end;
    end;

    -- pass read
    if engine = READING & count % 2 = 0 then
      port(engine_bank, used[engine_bank]);
      assert progress[engine_bank][count / 2] = engine_pass + 1
        "read of a word before its write by the FFT or by the previous pass";
      next_read.valid := true;
      next_read.bank := engine_bank;
      next_read.word := count / 2;
      next_read.pass := engine_pass;
      if BROKEN = 3 & engine_pass = 1 & count = 2 * (WORDS - 1) then
        handover := true;
        handover_bank := engine_bank;
      end;
    end;

    -- chain output register
    undefine selected;
    selected.kind := NONE;
    if read_register.valid then
      selected.kind := RE;
      selected.bank := read_register.bank;
      selected.word := read_register.word;
      selected.pass := read_register.pass;
      selected.high := read_high;
    end;

    -- sequencer issues PASS_START
    issue := false;
    if engine = WAIT & count >= ISSUE then
      if !isundefined(engine_bank) & engine_pass = 0 then
        issue := true;
        engine_pass := 1;
      else
        for b: Bank do
          if !issue & start
             -- broken 4 starts on a bank still filling
             & (bank_state[b] = FULL | (BROKEN = 4 & bank_state[b] = FILLING))
             & !(exists o: Bank do o != b & bank_state[o] = FULL & !newer[o] end) then
            issue := true;
            engine_bank := b;
            engine_pass := 0;
            if bank_state[b] = FULL then
              bank_state[b] := PASSES;
            end;
            undefine newer[b];
            for o: Bank do
              if o != b & bank_state[o] = FULL then
                newer[o] := false;
              end;
            end;
          end;
        end;
      end;
    end;
    if issue then
      assert selected.kind = NONE "PASS_START meets an RE in the chain output register";
      undefine selected;
      selected.kind := PASS_START;
      selected.pass := engine_pass;
      engine := LEADING;
      count := 0;
    elsif engine = LEADING then
      if count = LEAD - 1 then
        engine := READING;
        count := 0;
      else
        count := count + 1;
      end;
    elsif engine = READING then
      if count = 2 * (WORDS - 1) then
        engine := WAIT;
        count := 1;
        if engine_pass = 1 then
          undefine engine_bank;
          undefine engine_pass;
        end;
      else
        count := count + 1;
      end;
    elsif engine = WAIT & count < ISSUE then
      count := count + 1;
    end;

    -- chain, pairing at the top and the write-back register
    next_chain[0] := selected;
    for s: Stage do
      if s > 0 then
        next_chain[s] := chain[s - 1];
      end;
    end;
    undefine next_pair;
    next_pair.kind := NONE;
    if chain[CHAIN - 1].kind = RE then
      if !chain[CHAIN - 1].high then
        next_pair := chain[CHAIN - 1];
      else
        assert pair.kind = RE & pair.word = chain[CHAIN - 1].word & pair.bank = chain[CHAIN - 1].bank
          "second RE without its first";
        next_write_back.valid := true;
        next_write_back.bank := pair.bank;
        next_write_back.word := pair.word;
        next_write_back.pass := pair.pass;
      end;
    end;

    -- read register holds a word for its two halves
    if next_read.valid then
      read_register := next_read;
      read_high := false;
    elsif read_register.valid & !read_high then
      read_high := true;
    else
      undefine read_register;
      read_register.valid := false;
      undefine read_high;
    end;

    chain := next_chain;
    pair := next_pair;
    write_back := next_write_back;

    -- FFT ingest
    switch action
    case NEXT_WORD:
      if ingest = AT_START then
        if aligned & masked_in & !free_bank() then
          -- fft_ready low, the word waits
        else
          element := 1;
          if aligned & masked_in then
            take_bank();
            ingest := TAKING;
          else
            ingest := DROPPING;
          end;
        end;
      else
        element := element + 1;
      end;
      if ingest = TAKING & element % 2 = 0 & element > 0 then
        next_ingest_write.valid := true;
        next_ingest_write.bank := ingest_bank;
        next_ingest_write.word := element / 2 - 1;
      end;
      if element = 2 * WORDS then
        ingest := AT_START;
        element := 0;
        undefine ingest_bank;
      end;

    case EARLY_START:
      drop_symbol();
      ingest := DROPPING;
      element := 1;

    -- the words after a wrong one are discarded like gaps up to the next symbol start
    case WRONG_WORD:
      drop_symbol();
      ingest := AT_START;
      element := 0;

    case GAP_CYCLE:
    end;
    ingest_write := next_ingest_write;

    if align then
      aligned := true;
    end;

    -- a bank goes back to the FFT in the cycle after its last write-back of pass 1
    if handover then
      bank_state[handover_bank] := FREE;
      undefine newer[handover_bank];
    end;
  end;
end;

startstate
begin
  undefine progress;
  undefine newer;
  for b: Bank do
    bank_state[b] := FREE;
    for w: Word do
      progress[b][w] := 0;
    end;
  end;
  ingest := AT_START;
  undefine ingest_bank;
  element := 0;
  undefine ingest_write;
  ingest_write.valid := false;
  aligned := false;
  engine := WAIT;
  undefine engine_bank;
  undefine engine_pass;
  count := ISSUE;
  undefine read_register;
  read_register.valid := false;
  undefine read_high;
  undefine chain;
  for s: Stage do
    chain[s].kind := NONE;
  end;
  undefine pair;
  pair.kind := NONE;
  undefine write_back;
  write_back.valid := false;
end;

invariant "a bank under passes is never taken by the FFT"
  ingest = TAKING -> bank_state[ingest_bank] = FILLING;

cover "FFT fills a bank while passes run on the other"
  ingest = TAKING & exists b: Bank do bank_state[b] = PASSES end;

cover "a symbol waits for a free bank"
  ingest = AT_START & aligned & !free_bank();

cover "reads and write-backs of one bank overlap"
  engine = READING & write_back.valid & write_back.bank = engine_bank;

cover "one bank waits for passes while the other is under them"
  exists b: Bank do bank_state[b] = FULL end & exists b: Bank do bank_state[b] = PASSES end;

liveness "every buffered symbol gets both passes"
  forall b: Bank do bank_state[b] != FULL & bank_state[b] != PASSES end;
