-- Every position and sequence number is held relative to the last checkpoint,
-- and the DRAM array is rotated with them, so that the ring has one canonical
-- form.
--
-- Faults, resets and bad segments stop once calm is set. Every state is also
-- reachable before that, so the liveness property asks that from every state a
-- checkpoint can still be reached without any further fault. Stuck journal
-- words are the exception: they appear when calm is set and fail at every read
-- after it, and flash faults go on after a map-out until the next checkpoint,
-- so that a replay meets the mapped index.

const
  RING: 4;
  WORDS: 8;
  SEGMENTS: 3;
  CHANNELS: 2;
  RRB_SLOTS: 2;
  CHANNEL_WORDS: 2;
  POSTED_WRITES: 2;
  DESCRIPTORS: 2;
  EXTENT_MAX: 2;
  EXTENT_TARGET: 1;
  CKPT_INTERVAL: 3;
  CKPT_FREE: 1;
  JOURNAL_RECORDS: 5;
  MAP_ENTRIES: 1;

  -- rules that the model adds to the specification, false restores the old text
  PAD_AT_TARGET: true;
  PAD_LAST_WORD_ONLY: true;
  DRAM_WRITE_ORDER: true;
  DROP_DONE_IN_RECOVERY: true;
  LINK_RESET_RETX: true;
  RECOVERY_ENDS_AT_INIT: true;
  RRB_FREE_AT_DRAM_INIT: true;
  REPLAY_KEEPS_RECORD: true;
  DUPLICATE_DROP: true;
  RETX_FOLLOWS_EXPECTED: true;
  JOURNAL_DOUBLE_FALLBACK: true;
  STALE_READ_DISCARD: true;
  JOURNAL_MAP_OUT: true;
  REPLAY_PASSES_MAPPED: true;

  TAG_OLD: 0;
  TAG_FILL: 1;
  TAG_TOP: 10;
  SEQ_OLD: 4;
  NO_INDEX: JOURNAL_RECORDS;

type
  beat_t: 0..RING-1;
  beat_count_t: 0..RING;
  word_t: 0..WORDS;
  seq_t: 0..SEGMENTS;
  fifo_seq_t: 0..SEQ_OLD;
  len_t: 2..3;
  pos_t: 0..3;
  tag_t: 0..TAG_TOP;
  seg_t: 0..SEGMENTS-1;
  seg_count_t: 0..SEGMENTS;
  ext_t: 0..RING-2;
  ext_count_t: 0..RING-1;
  ch_t: scalarset(CHANNELS);
  slot_count_t: 0..RRB_SLOTS;
  cb_count_t: 0..CHANNEL_WORDS;
  posted_count_t: 0..POSTED_WRITES;
  rec_t: enum { REC_IDLE, REC_INIT, REC_RELEASE, REC_REPLAY };
  jidx_t: 0..JOURNAL_RECORDS-1;
  jref_t: 0..NO_INDEX;
  map_count_t: 0..JOURNAL_RECORDS;

  beat_data_t: record
    lo: tag_t;
    hi: tag_t;
  end;

  segment_t: record
    hdr: seq_t;
    len: len_t;
    start: word_t;
    written: boolean;
    padded: boolean;
  end;

  extent_t: record
    last_beat: beat_t;
    last_seg: seg_t;
  end;

  posted_t: record
    addr: beat_t;
    data: beat_data_t;
  end;

var
  -- link and ingress FIFO
  link_next: seq_t;
  fifo_valid: boolean;
  fifo_seq: fifo_seq_t;
  fifo_len: len_t;
  fifo_bad: boolean;
  retx_valid: boolean;
  retx_seq: seq_t;

  -- sequence check and packer
  expected: seq_t;
  expected_known: boolean;
  dropping: boolean;
  seg_open: boolean;
  open_hdr: seq_t;
  open_len: len_t;
  open_pos: pos_t;
  open_start: word_t;
  pack_valid: boolean;
  pack_tag: tag_t;
  wp: word_t;
  wq_valid: boolean;
  wq_beat: beat_t;
  wq_data: beat_data_t;
  wb: beat_count_t;

  -- descriptors, extents and journal after the checkpoint
  segs: array [seg_t] of segment_t;
  nsegs: seg_count_t;
  ext: array [ext_t] of extent_t;
  nclosed: ext_count_t;
  ncommit: ext_count_t;
  nretired: ext_count_t;

  -- ghost, set only without the fallback: the extent's bounds or its record
  -- hold fields read from a journal word with a double error
  jused: array [ext_t] of boolean;
  stale_fetch: boolean;
  stale_idx: jref_t;

  -- journal indices counted from the checkpoint's record, rotated with it
  stuck: array [jidx_t] of boolean;
  mapped: array [jidx_t] of boolean;
  suspect: jref_t;
  map_full: boolean;

  -- ghost: index at which each retired extent's record was appended
  appended: array [ext_t] of jref_t;

  -- ghost: the waiting dram interrupt comes only from a fetch that the rewind
  -- of the recovery before it discarded
  pending_discarded: boolean;

  -- read scheduler, read return and channels
  rd_beat: beat_count_t;
  rrb_used: slot_count_t;
  rrb_drop: slot_count_t;
  cb_n: array [ch_t] of cb_count_t;
  ch_ext: array [ch_t] of ext_count_t;
  ch_pos: array [ch_t] of cb_count_t;
  ch_done: array [ch_t] of ext_count_t;
  chan_stop: boolean;

  -- recovery
  rec: rec_t;
  pend_dram: boolean;
  pend_flash: boolean;
  dram_fault_seen: boolean;
  nand_fault_seen: boolean;

  -- DRAM controller
  mem: array [beat_t] of beat_data_t;
  posted: array [0..POSTED_WRITES-1] of posted_t;
  posted_n: posted_count_t;
  rdq: array [0..RRB_SLOTS-1] of beat_data_t;
  rdq_n: slot_count_t;
  dram_fault: boolean;
  dram_init_req: boolean;
  dram_init_done: boolean;

  -- flash controllers
  nand_pages: array [ch_t] of ext_count_t;
  nand_fault: boolean;
  nand_init_req: boolean;
  nand_init_done: boolean;

  calm: boolean;
  progress: boolean;

-- tags

function word_tag(s: seq_t; i: pos_t): tag_t;
begin
  return 2 + 3 * s + i;
end;

function rebase_tag(t: tag_t; ds: seg_count_t): tag_t;
begin
  if t < 2 then
    return t;
  end;
  if (t - 2) / 3 < ds then
    return TAG_OLD;
  end;
  return t - 3 * ds;
end;

function rebase_data(d: beat_data_t; ds: seg_count_t): beat_data_t;
var r: beat_data_t;
begin
  r.lo := rebase_tag(d.lo, ds);
  r.hi := rebase_tag(d.hi, ds);
  return r;
end;

function old_data(): beat_data_t;
var r: beat_data_t;
begin
  r.lo := TAG_OLD;
  r.hi := TAG_OLD;
  return r;
end;

-- what the block has put in the stream at a word position
function expect_word(w: word_t): tag_t;
begin
  for j: seg_t do
    if j < nsegs then
      if segs[j].start <= w & w < segs[j].start + segs[j].len then
        return word_tag(segs[j].hdr, w - segs[j].start);
      end;
    end;
  end;
  return TAG_FILL;
end;

function expect_beat(b: beat_t): beat_data_t;
var r: beat_data_t;
begin
  r.lo := expect_word(2 * b);
  r.hi := expect_word(2 * b + 1);
  return r;
end;

-- journal indices

function nmapped(): map_count_t;
var n: map_count_t;
begin
  n := 0;
  for i: jidx_t do
    if mapped[i] then
      n := n + 1;
    end;
  end;
  return n;
end;

-- index of the record of extent x, the (x+1)-th index after the checkpoint's
-- that is not mapped out
function rec_index(x: ext_count_t): jref_t;
var n: ext_count_t;
begin
  n := 0;
  for i: jidx_t do
    if i > 0 & !mapped[i] then
      if n = x then
        return i;
      end;
      if n < RING - 1 then
        n := n + 1;
      end;
    end;
  end;
  return NO_INDEX;
end;

-- index that a fetch or commit read of extent x's record reads
function read_index(x: ext_count_t): jref_t;
begin
  if x < nretired & !REPLAY_PASSES_MAPPED then
    -- release 1.2 replay pointer
    return x + 1;
  end;
  return rec_index(x);
end;

-- replay reads of retired extents' records
procedure replay_read(x: ext_count_t; i: jref_t; commit_read: boolean);
var passed: boolean;
begin
  if x < nretired then
    assert i != NO_INDEX "replay reads outside the records";
    assert !mapped[i] "replay reads a mapped journal index";
    assert i = appended[x] "replay reads another index than the record's own";
    passed := exists m: jidx_t do m > 0 & m < i & mapped[m] end;

    -- A cover never met is an error, and it stops the liveness check that the
    -- run without the map-out needs, so that run takes any replay read.
    passed := passed | !JOURNAL_MAP_OUT;
    cover "replay fetch passes a mapped index" passed & !commit_read;
    cover "replayed commit passes a mapped index" passed & commit_read;
  end;
end;

function stuck_at(i: jref_t): boolean;
begin
  return i != NO_INDEX & stuck[i];
end;

-- whether a fetch or commit read of index i may meet a double error (bad) or
-- may read clean
function read_allowed(i: jref_t; bad: boolean): boolean;
begin
  return bad ? stuck_at(i) | !calm : !stuck_at(i);
end;

procedure journal_clean(i: jref_t);
begin
  if suspect = i then
    suspect := NO_INDEX;
  end;
end;

-- A double error in a fetch or commit read that no rewind discards. Upsets
-- leave the suspect alone here to keep the state count down, because they
-- end before a word sticks. The pipeline model checks the suspect under upsets.
procedure journal_failure(i: jref_t);
begin
  assert i != NO_INDEX "journal read outside the records";
  if JOURNAL_MAP_OUT & stuck[i] then
    if suspect != i then
      suspect := i;
    elsif nmapped() < MAP_ENTRIES then
      mapped[i] := true;
      suspect := NO_INDEX;
    else
      map_full := true;
    end;
  end;
end;

function rotate_index(i: jref_t; d: jidx_t): jref_t;
begin
  return i = NO_INDEX ? NO_INDEX : (i + JOURNAL_RECORDS - d) % JOURNAL_RECORDS;
end;

-- extents

function seg_last_word(j: seg_t): word_t;
begin
  return segs[j].start + segs[j].len - 1;
end;

function seg_aligned(j: seg_t): boolean;
begin
  return seg_last_word(j) % 2 = 1 | segs[j].padded;
end;

function open_first_beat(): beat_count_t;
begin
  return nclosed = 0 ? 0 : ext[nclosed - 1].last_beat + 1;
end;

function open_first_seg(): seg_count_t;
begin
  return nclosed = 0 ? 0 : ext[nclosed - 1].last_seg + 1;
end;

function ext_first_beat(e: ext_t): beat_t;
begin
  return e = 0 ? 0 : ext[e - 1].last_beat + 1;
end;

function ext_first_seg(e: ext_t): seg_t;
begin
  return e = 0 ? 0 : ext[e - 1].last_seg + 1;
end;

function ext_beats(e: ext_t): beat_count_t;
begin
  return ext[e].last_beat - ext_first_beat(e) + 1;
end;

function oldest(): seg_count_t;
begin
  return nretired = 0 ? 0 : ext[nretired - 1].last_seg + 1;
end;

-- an extent closes when its record is staged, so it waits for a free index
function can_stage(): boolean;
begin
  return nclosed < RING - 1 & rec_index(nclosed) != NO_INDEX;
end;

procedure close_extent(j: seg_t);
begin
  assert nclosed < RING - 1 "extent table overflow";
  assert rec_index(nclosed) != NO_INDEX "record staged in a full journal";
  assert seg_last_word(j) / 2 - open_first_beat() + 1 <= EXTENT_MAX "extent longer than a page";
  ext[nclosed].last_beat := seg_last_word(j) / 2;
  ext[nclosed].last_seg := j;
  jused[nclosed] := false;
  nclosed := nclosed + 1;
end;

-- A beat past the write pointer is never read before it is written again, so
-- its old contents are dropped to keep one state for it. Posted writes are
-- left alone because, without the ordering rule, they may still land there.
procedure forget_unwritten();
begin
  for a: beat_t do
    if a >= wb then
      mem[a] := old_data();
    end;
  end;
end;

-- close at the first aligned written end that reaches the target
procedure form_extents();
var done: boolean;
begin
  done := false;
  while !done do
    done := true;
    for j: seg_t do
      if done & j < nsegs & j >= open_first_seg() & can_stage() then
        if segs[j].written & seg_aligned(j)
           & seg_last_word(j) / 2 - open_first_beat() + 1 >= EXTENT_TARGET then
          close_extent(j);
          done := false;
        end;
      end;
    end;
  end;
end;

-- checkpoint at extent e

procedure rebase(e: ext_t);
var
  db: beat_count_t;
  ds: seg_count_t;
  ne: ext_count_t;
  dj: jidx_t;
  old_mem: array [beat_t] of beat_data_t;
  old_stuck: array [jidx_t] of boolean;
  old_mapped: array [jidx_t] of boolean;
begin
  db := ext[e].last_beat + 1;
  ds := ext[e].last_seg + 1;
  ne := e + 1;
  dj := rec_index(e);

  for i: jidx_t do
    old_stuck[i] := stuck[i];
    old_mapped[i] := mapped[i];
  end;
  for i: jidx_t do
    stuck[i] := old_stuck[(i + dj) % JOURNAL_RECORDS];
    mapped[i] := old_mapped[(i + dj) % JOURNAL_RECORDS];
  end;
  suspect := rotate_index(suspect, dj);
  stale_idx := rotate_index(stale_idx, dj);

  for j: seg_t do
    if j + ds < nsegs then
      segs[j] := segs[j + ds];
      assert segs[j].hdr >= ds "segment number behind the checkpoint";
      segs[j].hdr := segs[j].hdr - ds;
      segs[j].start := segs[j].start - 2 * db;
    else
      undefine segs[j];
    end;
  end;
  nsegs := nsegs - ds;

  for x: ext_t do
    if x + ne < nclosed then
      ext[x].last_beat := ext[x + ne].last_beat - db;
      ext[x].last_seg := ext[x + ne].last_seg - ds;
      jused[x] := jused[x + ne];
    else
      undefine ext[x];
      jused[x] := false;
    end;
    if x + ne < nretired then
      appended[x] := rotate_index(appended[x + ne], dj);
    else
      undefine appended[x];
    end;
  end;
  nclosed := nclosed - ne;
  ncommit := ncommit - ne;
  nretired := nretired - ne;

  if seg_open then
    open_start := open_start - 2 * db;
    open_hdr := open_hdr - ds;
  end;
  if pack_valid then
    pack_tag := rebase_tag(pack_tag, ds);
  end;
  wp := wp - 2 * db;
  wb := wb - db;
  if wq_valid then
    wq_beat := wq_beat - db;
    wq_data := rebase_data(wq_data, ds);
  end;
  rd_beat := rd_beat - db;
  for k: ch_t do
    ch_ext[k] := ch_ext[k] - ne;
    ch_done[k] := ch_done[k] - ne;
  end;

  for a: beat_t do
    old_mem[a] := mem[a];
  end;
  for a: beat_t do
    mem[a] := rebase_data(old_mem[(a + db) % RING], ds);
  end;
  for c: 0..POSTED_WRITES-1 do
    if c < posted_n then
      posted[c].addr := (posted[c].addr + RING - db) % RING;
      posted[c].data := rebase_data(posted[c].data, ds);
    end;
  end;
  for c: 0..RRB_SLOTS-1 do
    if c < rdq_n then
      rdq[c] := rebase_data(rdq[c], ds);
    end;
  end;

  forget_unwritten();
  expected := expected - ds;
  link_next := link_next >= ds ? link_next - ds : 0;
  if fifo_valid & fifo_seq != SEQ_OLD then
    fifo_seq := fifo_seq >= ds ? fifo_seq - ds : SEQ_OLD;
  end;
  if retx_valid then
    assert retx_seq >= ds "retransmission request behind the checkpoint";
    retx_seq := retx_seq - ds;
  end;
  progress := calm;
end;

-- packer and rewind

procedure clear_channels();
begin
  for k: ch_t do
    cb_n[k] := 0;
    ch_pos[k] := 0;
    ch_ext[k] := 0;
    ch_done[k] := 0;
  end;
end;

procedure clear_ingress();
begin
  seg_open := false;
  undefine open_hdr;
  undefine open_len;
  undefine open_pos;
  undefine open_start;
  pack_valid := false;
  undefine pack_tag;
  wq_valid := false;
  undefine wq_beat;
  undefine wq_data;
  wp := 0;
  wb := 0;
end;

procedure clear_after_checkpoint();
begin
  clear_ingress();
  undefine segs;
  nsegs := 0;
  undefine ext;
  for x: ext_t do
    jused[x] := false;
  end;
  nclosed := 0;
  ncommit := 0;
  nretired := 0;
  undefine appended;
  rd_beat := 0;
  clear_channels();
end;

procedure place_word(t: tag_t);
begin
  if wp % 2 = 0 then
    pack_valid := true;
    pack_tag := t;
  else
    wq_valid := true;
    wq_beat := wp / 2;
    wq_data.lo := pack_tag;
    wq_data.hi := t;
    pack_valid := false;
    undefine pack_tag;
  end;
  wp := wp + 1;
end;

function pad_forced(): boolean;
begin
  return PAD_AT_TARGET & pack_valid & !seg_open
       & (wp - 1) / 2 - open_first_beat() + 1 >= EXTENT_TARGET;
end;

-- recovery

procedure start_flash_recovery();
begin
  chan_stop := true;
  rrb_drop := rrb_drop + rrb_used;
  rrb_used := 0;
  for x: ext_t do
    if x >= nretired then
      undefine ext[x];
      jused[x] := false;
    end;
  end;
  nclosed := nretired;
  ncommit := 0;
  rd_beat := 0;
  clear_channels();
  form_extents();
  nand_init_req := true;
  rec := REC_INIT;
end;

procedure start_dram_recovery();
begin
  chan_stop := true;
  if RRB_FREE_AT_DRAM_INIT then
    rrb_drop := 0;
  else
    rrb_drop := rrb_drop + rrb_used;
  end;
  rrb_used := 0;
  clear_after_checkpoint();
  forget_unwritten();
  expected := 0;
  expected_known := true;
  dropping := true;
  retx_valid := true;
  retx_seq := 0;
  dram_init_req := true;
  nand_init_req := true;
  rec := REC_INIT;
end;

procedure serve_pending();
begin
  if pend_dram then
    assert !pending_discarded "second recovery for a fetch that a rewind discarded";
    pend_dram := false;
    start_dram_recovery();
  elsif pend_flash then
    pend_flash := false;
    start_flash_recovery();
  end;
end;

function recovering(): boolean;
begin
  return rec = REC_INIT | rec = REC_RELEASE
       | (rec = REC_REPLAY & !RECOVERY_ENDS_AT_INIT);
end;

-- the record that the scheduler fetches next, RING - 1 when none is due
function next_fetch(): beat_count_t;
begin
  for x: ext_t do
    if x < nclosed then
      if ext_first_beat(x) = rd_beat then
        return x;
      end;
    end;
  end;
  return RING - 1;
end;

function fetch_index(): jref_t;
begin
  return next_fetch() < RING - 1 ? read_index(next_fetch()) : NO_INDEX;
end;

-- A fetch of the next record may be in the journal when an interrupt
-- arrives. It is decoded while the recovery runs.
procedure note_fetch_in_flight();
begin
  if next_fetch() < RING - 1 then
    replay_read(next_fetch(), fetch_index(), false);
    stale_fetch := true;
    stale_idx := fetch_index();
  end;
end;

procedure dram_interrupt();
begin
  if recovering() then
    pend_dram := true;
    pending_discarded := false;
  else
    note_fetch_in_flight();
    start_dram_recovery();
  end;
end;

procedure flash_interrupt();
begin
  chan_stop := true;
  if recovering() then
    pend_flash := true;
  else
    note_fetch_in_flight();
    start_flash_recovery();
  end;
end;

-- a fetch or commit read that met a double error
procedure journal_fault(commit_read: boolean);
begin
  if recovering() then
    pend_dram := true;
    pending_discarded := false;
  else
    if commit_read then
      note_fetch_in_flight();
    end;
    start_dram_recovery();
  end;
end;

procedure core_reset();
begin
  link_next := 0;
  fifo_valid := false;
  undefine fifo_seq;
  undefine fifo_len;
  undefine fifo_bad;
  retx_valid := false;
  undefine retx_seq;
  expected := 0;
  expected_known := true;
  dropping := false;
  clear_after_checkpoint();
  rrb_used := 0;
  rrb_drop := 0;
  chan_stop := true;
  pend_dram := false;
  pend_flash := false;
  dram_fault_seen := false;
  nand_fault_seen := false;
  stale_fetch := false;
  stale_idx := NO_INDEX;
  pending_discarded := false;
  for i: jidx_t do
    mapped[i] := false;
  end;
  suspect := NO_INDEX;
  map_full := false;
  nand_init_req := true;
  dram_init_req := true;
  rec := REC_INIT;

  -- a new stream starts, so nothing in DRAM belongs to it
  for a: beat_t do
    mem[a] := old_data();
  end;
  for c: 0..POSTED_WRITES-1 do
    if c < posted_n then
      posted[c].data := old_data();
    end;
  end;
  for c: 0..RRB_SLOTS-1 do
    if c < rdq_n then
      rdq[c] := old_data();
    end;
  end;
end;

procedure take_done(k: ch_t);
begin
  if DROP_DONE_IN_RECOVERY & rec != REC_IDLE & rec != REC_REPLAY then
    return;
  end;
  if ch_done[k] < ch_ext[k] then
    ch_done[k] := ch_done[k] + 1;
  else
    error "page done with no page outstanding";
  end;
end;

startstate
begin
  for a: beat_t do
    mem[a] := old_data();
  end;
  undefine posted;
  posted_n := 0;
  undefine rdq;
  rdq_n := 0;
  dram_fault := false;
  dram_init_done := false;
  for k: ch_t do
    nand_pages[k] := 0;
  end;
  nand_fault := false;
  nand_init_done := false;
  for i: jidx_t do
    stuck[i] := false;
  end;
  calm := false;
  progress := false;
  core_reset();
end;

-- link

ruleset l: len_t; bad: boolean do
  rule "link sends a segment"
    !fifo_valid & link_next < SEGMENTS & (!bad | !calm)
  ==>
  begin
    fifo_valid := true;
    fifo_seq := link_next;
    fifo_len := l;
    fifo_bad := bad;
    link_next := link_next + 1;
  end;
end;

rule "link takes the retransmission request"
  retx_valid
==>
begin
  link_next := retx_seq;
  retx_valid := false;
  undefine retx_seq;
end;

-- ingress

rule "ingress takes a header"
  fifo_valid & !seg_open & (wp % 2 = 0 | !wq_valid) & wp < WORDS
  & nsegs - oldest() < DESCRIPTORS & !pad_forced()
==>
begin
  if fifo_bad then
    dropping := true;
    retx_valid := true;
    retx_seq := expected;
  elsif expected_known & fifo_seq != expected then
    if DUPLICATE_DROP & (fifo_seq = SEQ_OLD | fifo_seq < expected) then
      -- duplicate of a segment already taken
    elsif !dropping then
      dropping := true;
      retx_valid := true;
      retx_seq := expected;
    end;
  else
    assert fifo_seq = nsegs "header number differs from the one the descriptors imply";
    if RETX_FOLLOWS_EXPECTED & retx_valid then
      retx_seq := fifo_seq + 1;
    end;
    seg_open := true;
    open_hdr := fifo_seq;
    open_len := fifo_len;
    open_start := wp;
    open_pos := 1;
    expected := fifo_seq + 1;
    expected_known := true;
    dropping := false;
    place_word(word_tag(fifo_seq, 0));
  end;
  fifo_valid := false;
  undefine fifo_seq;
  undefine fifo_len;
  undefine fifo_bad;
end;

rule "ingress takes a payload word"
  seg_open & (wp % 2 = 0 | !wq_valid) & wp < WORDS
==>
begin
  place_word(word_tag(open_hdr, open_pos));
  open_pos := open_pos + 1;
  if open_pos = open_len then
    segs[nsegs].hdr := open_hdr;
    segs[nsegs].len := open_len;
    segs[nsegs].start := open_start;
    segs[nsegs].written := false;
    segs[nsegs].padded := false;
    nsegs := nsegs + 1;
    seg_open := false;
    undefine open_hdr;
    undefine open_len;
    undefine open_pos;
    undefine open_start;
  end;
end;

rule "ingress pads a lone word"
  pack_valid & !wq_valid & (!seg_open | !PAD_LAST_WORD_ONLY)
==>
begin
  assert !seg_open "filler word inside a segment";
  wq_valid := true;
  wq_beat := (wp - 1) / 2;
  wq_data.lo := pack_tag;
  wq_data.hi := TAG_FILL;
  pack_valid := false;
  undefine pack_tag;
  segs[nsegs - 1].padded := true;
  wp := wp + 1;
end;

-- DRAM write port

rule "dram accepts a write beat"
  wq_valid & !dram_init_req & !dram_init_done & posted_n < POSTED_WRITES
  & wq_beat <= RING - 2
==>
begin
  assert nclosed = 0 | wq_beat > ext[nclosed - 1].last_beat
    "write into an extent that is not checkpointed";
  assert wq_beat < open_first_beat() + EXTENT_MAX "extent longer than a page";

  -- with the ordering rule a posted write cannot be told from an applied one
  if DRAM_WRITE_ORDER then
    mem[wq_beat] := wq_data;
  else
    posted[posted_n].addr := wq_beat;
    posted[posted_n].data := wq_data;
    posted_n := posted_n + 1;
  end;
  wb := wq_beat + 1;
  wq_valid := false;
  undefine wq_beat;
  undefine wq_data;

  for j: seg_t do
    if j < nsegs then
      if !segs[j].written & seg_last_word(j) / 2 < wb then
        segs[j].written := true;
      end;
    end;
  end;
  form_extents();
end;

ruleset c: 0..POSTED_WRITES-1 do
  rule "dram drains a posted write"
    c < posted_n & (c = 0 | !DRAM_WRITE_ORDER)
  ==>
  begin
    mem[posted[c].addr] := posted[c].data;
    for i: 0..POSTED_WRITES-2 do
      if i >= c & i + 1 < posted_n then
        posted[i] := posted[i + 1];
      end;
    end;
    posted_n := posted_n - 1;
    undefine posted[posted_n];
  end;
end;

-- read scheduler and DRAM read port

function newest_posted(a: beat_t): posted_count_t;
var r: posted_count_t;
begin
  r := POSTED_WRITES;
  for c: 0..POSTED_WRITES-1 do
    if c < posted_n then
      if posted[c].addr = a then
        r := c;
      end;
    end;
  end;
  return r;
end;

function reads_open(): boolean;
begin
  return (rec = REC_IDLE | rec = REC_REPLAY) & !dram_init_req & !dram_init_done;
end;

function channel_room(): boolean;
begin
  for k: ch_t do
    if cb_n[k] + rrb_used >= CHANNEL_WORDS then
      return false;
    end;
  end;
  return true;
end;

-- A double error is chosen when a journal word is read, as for a returned
-- beat. Nothing but a read sees the word, so this stands for an upset at any
-- earlier time and for a record written through ECC_INJECT.
rule "read scheduler fetches a record with a double error"
  reads_open() & next_fetch() < RING - 1 & read_allowed(fetch_index(), true)
==>
begin
  replay_read(next_fetch(), fetch_index(), false);
  if JOURNAL_DOUBLE_FALLBACK then
    journal_failure(fetch_index());
    journal_fault(false);
  else
    jused[next_fetch()] := true;
  end;
end;

-- choice POSTED_WRITES returns memory
ruleset c: 0..POSTED_WRITES do
  rule "dram accepts a read request"
    reads_open() & nclosed > 0 & rd_beat <= ext[nclosed - 1].last_beat
    & rrb_used + rrb_drop < RRB_SLOTS & rdq_n < RRB_SLOTS & channel_room()
    & (c = POSTED_WRITES
       ? newest_posted(rd_beat) = POSTED_WRITES
       : (c < posted_n
          & (DRAM_WRITE_ORDER ? newest_posted(rd_beat) = c : posted[c].addr = rd_beat)))
    & !stuck_at(fetch_index())
  ==>
  begin
    assert rd_beat < wb "read of a beat whose write was not accepted";
    if next_fetch() < RING - 1 then
      replay_read(next_fetch(), fetch_index(), false);
      journal_clean(fetch_index());
    end;
    if c = POSTED_WRITES then
      rdq[rdq_n] := mem[rd_beat];
    else
      rdq[rdq_n] := posted[c].data;
    end;
    rdq_n := rdq_n + 1;
    rrb_used := rrb_used + 1;
    rd_beat := rd_beat + 1;
  end;
end;

ruleset ded: boolean do
  rule "dram returns a beat"
    rdq_n > 0 & (!ded | !calm)
  ==>
  var
    d: beat_data_t;
    b: beat_count_t;
  begin
    d := rdq[0];
    for i: 0..RRB_SLOTS-2 do
      if i + 1 < rdq_n then
        rdq[i] := rdq[i + 1];
      end;
    end;
    rdq_n := rdq_n - 1;
    undefine rdq[rdq_n];

    if rrb_drop > 0 then
      rrb_drop := rrb_drop - 1;
    elsif rrb_used > 0 then
      b := rd_beat - rrb_used;
      rrb_used := rrb_used - 1;
      if ded then
        dram_interrupt();
      else
        assert d = expect_beat(b) "returned beat does not hold the segments of its extent";
        for k: ch_t do
          cb_n[k] := cb_n[k] + 1;
        end;
      end;
    end;
  end;
end;

-- NAND channels

ruleset k: ch_t do
  rule "channel sends a page word"
    cb_n[k] > 0 & !chan_stop & (rec = REC_IDLE | rec = REC_REPLAY)
    & !nand_init_req & !nand_init_done
  ==>
  begin
    assert ch_ext[k] < nclosed "page word without an extent";
    assert !jused[ch_ext[k]] "page word addressed by a journal record with a double error";
    cb_n[k] := cb_n[k] - 1;
    ch_pos[k] := ch_pos[k] + 1;
    if ch_pos[k] = ext_beats(ch_ext[k]) then
      ch_pos[k] := 0;
      ch_ext[k] := ch_ext[k] + 1;
      nand_pages[k] := nand_pages[k] + 1;
    end;
  end;

  rule "flash controller reports a page done"
    nand_pages[k] > 0
  ==>
  begin
    nand_pages[k] := nand_pages[k] - 1;
    take_done(k);
  end;

end;

rule "flash controller faults"
  !calm & !nand_fault & !nand_init_req & !nand_init_done
==>
begin
  nand_fault := true;
end;

-- Flash faults after calm stop at the first checkpoint after it, which is enough
-- for a replay to meet the mapped index and keeps the state count down.
rule "flash controller faults after a map-out"
  calm & !progress & nmapped() > 0 & nretired > 0
  & !nand_fault & !nand_init_req & !nand_init_done
==>
begin
  nand_fault := true;
end;

rule "flash controllers reinitialize"
  nand_init_req & !nand_init_done
==>
begin
  for k: ch_t do
    nand_pages[k] := 0;
  end;
  nand_fault := false;
  nand_init_done := true;
end;

rule "flash controllers end reinitialization"
  !nand_init_req & nand_init_done
==>
begin
  nand_init_done := false;
end;

rule "block samples the flash fault"
  nand_fault != nand_fault_seen
==>
begin
  nand_fault_seen := nand_fault;
  if nand_fault then
    flash_interrupt();
  end;
end;

-- commit and checkpoint

rule "extent closes after idle"
  can_stage() & exists j: seg_t do
    j < nsegs & j >= open_first_seg() & segs[j].written & seg_aligned(j)
    & (j + 1 = nsegs | !segs[j + 1].written)
  end
==>
begin
  for j: seg_t do
    if j < nsegs & j >= open_first_seg() then
      if segs[j].written & seg_aligned(j) & (j + 1 = nsegs | !segs[j + 1].written)
         & can_stage() then
        close_extent(j);
      end;
    end;
  end;
end;

ruleset bad: boolean do
  rule "extent commits"
    (rec = REC_IDLE | rec = REC_REPLAY) & ncommit < nclosed
    & forall k: ch_t do ch_done[k] > ncommit end & read_allowed(read_index(ncommit), bad)
  ==>
  var
    e: ext_t;
    i: jref_t;
  begin
    e := ncommit;
    i := read_index(e);
    replay_read(e, i, true);
    if bad & JOURNAL_DOUBLE_FALLBACK then
      journal_failure(i);
      journal_fault(true);
    else
      -- without the fallback the record is written back with the fields read
      if bad then
        jused[e] := true;
      else
        journal_clean(i);
      end;
      if e < nretired then
        if !REPLAY_KEEPS_RECORD then
          assert oldest() = ext_first_seg(e) "journal record does not follow the one before";
        end;
      else
        assert oldest() = ext_first_seg(e) "commit out of order";
        appended[e] := i;
        nretired := nretired + 1;
      end;
      ncommit := ncommit + 1;
      if ncommit >= CKPT_INTERVAL | RING - 1 - wb <= CKPT_FREE
         | i + nmapped() >= JOURNAL_RECORDS - 1 then
        assert !jused[e] "checkpoint taken from a journal record with a double error";
        rebase(e);
      end;
    end;
  end;
end;

-- Only a DRAM-fault recovery rewinds the journal, and its dram_init_req stays
-- high until this fetch has been decoded.
ruleset bad: boolean do
  rule "journal decodes a fetch begun before the recovery"
    stale_fetch & read_allowed(stale_idx, bad)
  ==>
  var discarded: boolean;
  begin
    stale_fetch := false;
    discarded := dram_init_req;
    if discarded & STALE_READ_DISCARD then
      -- counted only
    elsif bad & JOURNAL_DOUBLE_FALLBACK then
      journal_failure(stale_idx);
      discarded := discarded & !pend_dram;
      dram_interrupt();
      pending_discarded := discarded;
    elsif !bad then
      journal_clean(stale_idx);
    end;
    stale_idx := NO_INDEX;
  end;
end;

-- DRAM controller status

rule "dram controller faults"
  !calm & !dram_fault & !dram_init_req & !dram_init_done
==>
begin
  dram_fault := true;
end;

rule "block samples the dram fault"
  dram_fault != dram_fault_seen
==>
begin
  dram_fault_seen := dram_fault;
  if dram_fault then
    dram_interrupt();
  end;
end;

rule "dram controller reinitializes"
  dram_init_req & !dram_init_done
==>
begin
  dram_fault := false;
  undefine rdq;
  rdq_n := 0;
  undefine posted;
  posted_n := 0;
  for a: beat_t do
    mem[a] := old_data();
  end;
  dram_init_done := true;
end;

rule "dram controller ends reinitialization"
  !dram_init_req & dram_init_done
==>
begin
  dram_init_done := false;
end;

-- recovery sequencing

rule "block sees every init done"
  rec = REC_INIT & (!dram_init_req | dram_init_done)
  & (!nand_init_req | nand_init_done) & !stale_fetch
==>
begin
  dram_init_req := false;
  nand_init_req := false;
  rec := REC_RELEASE;
end;

rule "recovery finishes"
  rec = REC_RELEASE & !dram_init_done & rrb_drop = 0
  & !nand_init_done
==>
begin
  chan_stop := false;
  if !RECOVERY_ENDS_AT_INIT & ncommit < nretired then
    rec := REC_REPLAY;
  else
    rec := REC_IDLE;
    serve_pending();
  end;
end;

rule "replay finishes"
  rec = REC_REPLAY & ncommit >= nretired
==>
begin
  rec := REC_IDLE;
  serve_pending();
end;

-- resets

rule "core reset"
  !calm
==>
begin
  core_reset();
end;

ruleset next: seg_t do
  rule "link reset"
    !calm & (seg_open | fifo_valid | retx_valid | next = link_next)
  ==>
  var s: word_t;
  begin
    fifo_valid := false;
    undefine fifo_seq;
    undefine fifo_len;
    undefine fifo_bad;
    retx_valid := false;
    undefine retx_seq;

    if seg_open then
      s := open_start;
      expected := open_hdr;
      if wq_valid then
        if wq_beat >= s / 2 then
          wq_valid := false;
          undefine wq_beat;
          undefine wq_data;
        end;
      end;
      if wb > s / 2 then
        wb := s / 2;
      end;
      if s % 2 = 1 then
        pack_valid := true;
        pack_tag := expect_word(s - 1);
      else
        pack_valid := false;
        undefine pack_tag;
      end;
      wp := s;
      seg_open := false;
      undefine open_hdr;
      undefine open_len;
      undefine open_pos;
      undefine open_start;
    end;

    forget_unwritten();
    if LINK_RESET_RETX then
      dropping := true;
      retx_valid := true;
      retx_seq := expected;
    else
      expected_known := false;
      dropping := false;
    end;
    link_next := next;
  end;
end;

-- Stuck words appear only while nothing after the checkpoint has been
-- written, at 1 or 2, or at both for a full map. The property holds once the
-- first checkpoint after calm is taken, and the records before it lie at 1
-- and 2 unless one of them is mapped out.
ruleset first: jref_t; second: jref_t do
  rule "environment settles"
    !calm
    & (first = NO_INDEX
       ? second = NO_INDEX
       : (first = 1 | first = 2) & (second = NO_INDEX | (first = 1 & second = 2))
         & nsegs = 0 & wp = 0 & !seg_open & rec = REC_IDLE)
  ==>
  begin
    calm := true;
    progress := false;
    if first != NO_INDEX then
      stuck[first] := true;
    end;
    if second != NO_INDEX then
      stuck[second] := true;
    end;
  end;
end;

invariant "descriptors within the table"
  nsegs - oldest() <= DESCRIPTORS;

invariant "no page word outside the ring"
  rd_beat <= wb;

-- MAP_FULL tells the host that the journal has failed
liveness "a checkpoint can always be reached"
  calm & (progress | map_full);
