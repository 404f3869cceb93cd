-- One rule firing is one clk_core cycle, and its parameters are the inputs of
-- that cycle. Every stage reads the registers as they were at the start of the
-- cycle, and the W stage writes them at its end. Sequence numbers, beats and
-- journal indices wrap at the model sizes, and every cycle ends by rotating
-- them so that the checkpoint is at zero. Stuck journal words appear when
-- calm is set and fail at every read after it.

const
  CHANNELS: 2;
  QUEUE: 3;
  RING: 4;
  JOURNAL: 4;
  SEQS: 4;
  DESCRIPTORS: 3;
  CKPT_INTERVAL: 2;
  CKPT_FREE: 1;
  MAP_ENTRIES: 1;

  -- rules that the model adds to the specification, false restores the old text
  COMMIT_ONE_AT_A_TIME: true;
  IRQ_AFTER_COMMIT: true;
  JOURNAL_PORT_ORDER: true;
  REPLAY_KEEPS_RECORD: true;
  REPLAY_TO_JOURNAL_END: true;
  JOURNAL_DOUBLE_FALLBACK: true;
  STALE_READ_DISCARD: true;
  JOURNAL_MAP_OUT: true;

  NO_INDEX: JOURNAL;

type
  seq_t: 0..SEQS-1;
  beat_t: 0..RING-1;
  jidx_t: 0..JOURNAL-1;
  qn_t: 0..QUEUE;
  ch_t: 0..CHANNELS-1;
  len_t: 1..2;
  retire_t: 0..2;
  recs_t: 0..JOURNAL-1;
  held_t: 0..DESCRIPTORS;
  irq_t: enum { IRQ_NONE, IRQ_FLASH, IRQ_DRAM };
  jref_t: 0..NO_INDEX;
  map_count_t: 0..JOURNAL;

  bounds_t: record
    first: seq_t;
    last: seq_t;
    start: beat_t;
    stop: beat_t;
  end;

  record_t: record
    b: bounds_t;
    ckpt: boolean;
  end;

  -- want is the record that a sequential commit would write (ghost)
  extent_t: record
    beats: len_t;
    nseg: len_t;
    replay: boolean;
    rd: bounds_t;
    want: bounds_t;
  end;

  p1_t: record
    ext: extent_t;
    oldest: seq_t;
    jidx: jidx_t;
    recs: recs_t;
    cbeat: beat_t;
    wbeat: beat_t;
    ckpt_beat: beat_t;
  end;

  p2_t: record
    rec: record_t;
    want: bounds_t;
    replay: boolean;
    jidx: jidx_t;
    retire: retire_t;
    recs: recs_t;
  end;

var
  -- commit and checkpoint registers
  oldest_seq: seq_t;
  jidx: jidx_t;
  jend: jidx_t;
  recs: recs_t;
  commit_beat: beat_t;
  write_beat: beat_t;
  ckpt_seq: seq_t;
  ckpt_beat: beat_t;
  ckpt_idx: jidx_t;
  held: held_t;
  journal: array [jidx_t] of record_t;

  -- extents sent to the channels and page-done counts
  xq: array [0..QUEUE-1] of extent_t;
  xn: qn_t;
  xs: qn_t;
  xr: qn_t;
  cnt: array [ch_t] of qn_t;
  nand_edge: boolean;

  -- pipeline
  p1_valid: boolean;
  p1: p1_t;
  p2_valid: boolean;
  p2: p2_t;

  -- interrupts, replay reads and register reads on the journal port
  irq: irq_t;
  rp_left: qn_t;
  rp_idx: jidx_t;
  rr_valid: boolean;
  rr_idx: jidx_t;
  rr_data: bounds_t;
  rc_valid: boolean;
  rc_idx: jidx_t;
  rc_data: bounds_t;
  read_discarded: boolean;
  reg_pending: boolean;

  -- ghost state of a sequential commit unit
  gj: array [jidx_t] of record_t;
  g_seq: seq_t;
  g_first: seq_t;
  g_jidx: jidx_t;
  g_ckpt_seq: seq_t;
  g_ckpt_beat: beat_t;
  g_ckpt_idx: jidx_t;

  -- the waiting interrupt comes only from a read that a rewind discarded
  irq_discarded: boolean;

  -- failed journal words
  stuck: array [jidx_t] of boolean;
  mapped: array [jidx_t] of boolean;
  suspect: jref_t;
  map_full: boolean;

  -- ghost: index of the last failure that an upset caused, whose next
  -- counted read sees the rewritten record and is clean
  upset_at: jref_t;

  calm: boolean;
  progress: boolean;

function used(w: beat_t; c: beat_t): beat_t;
begin
  return (w + RING - c) % RING;
end;

function jdist(a: jidx_t; b: jidx_t): jidx_t;
begin
  return (a + JOURNAL - b) % JOURNAL;
end;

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

-- where a sequential journal puts the record after the one at i
function next_record(i: jidx_t): jidx_t;
var j: jidx_t;
begin
  j := (i + 1) % JOURNAL;
  while mapped[j] & j != g_ckpt_idx do
    j := (j + 1) % JOURNAL;
  end;
  return j;
end;

-- records stored from first up to but not including stop
function records_between(first: jidx_t; stop: jidx_t): qn_t;
var
  i: jidx_t;
  n: qn_t;
begin
  n := 0;
  i := first;
  while i != stop do
    if !mapped[i] & n < QUEUE then
      n := n + 1;
    end;
    i := (i + 1) % JOURNAL;
  end;
  return n;
end;

procedure journal_clean(i: jidx_t);
begin
  if suspect = i then
    suspect := NO_INDEX;
  end;
  if upset_at = i then
    upset_at := NO_INDEX;
  end;
end;

-- a double error in a commit read or replay read that no rewind discards
procedure journal_failure(i: jidx_t);
begin
  if !stuck[i] then
    upset_at := i;
  end;
  if JOURNAL_MAP_OUT then
    if suspect != i then
      suspect := i;
    elsif nmapped() < MAP_ENTRIES then
      assert stuck[i] "journal word mapped out after an upset";
      mapped[i] := true;
      suspect := NO_INDEX;
    else
      map_full := true;
    end;
  end;
end;

-- records between two indices, from first up to but not including stop
procedure forget_records(first: jidx_t; stop: jidx_t);
var i: jidx_t;
begin
  i := first;
  while i != stop do
    undefine journal[i];
    undefine gj[i];
    i := (i + 1) % JOURNAL;
  end;
end;

procedure clear_pipe();
begin
  p1_valid := false;
  undefine p1;
  p2_valid := false;
  undefine p2;
end;

procedure clear_replay_reads();
begin
  rp_left := 0;
  undefine rp_idx;
  rr_valid := false;
  undefine rr_idx;
  undefine rr_data;
  rc_valid := false;
  undefine rc_idx;
  undefine rc_data;
  read_discarded := false;
end;

procedure take_flash_irq();
var n: qn_t;
begin
  -- replays already queued are read again, uncommitted extents are sent
  -- again after them
  for i: 0..QUEUE-1 do
    if i + xr < xn then
      xq[i] := xq[i + xr];
    else
      undefine xq[i];
    end;
  end;
  xn := xn - xr;
  n := records_between((ckpt_idx + 1) % JOURNAL, REPLAY_TO_JOURNAL_END ? jend : jidx);
  assert n + xn <= QUEUE "replay does not fit the extent queue";
  jidx := (ckpt_idx + 1) % JOURNAL;
  recs := 0;
  commit_beat := ckpt_beat;
  for k: ch_t do
    cnt[k] := 0;
  end;
  xs := 0;
  xr := 0;
  clear_replay_reads();
  rp_left := n;
  rp_idx := jidx;
  g_jidx := next_record(g_ckpt_idx);
  g_first := (g_ckpt_seq + 1) % SEQS;
end;

procedure take_dram_irq();
begin
  forget_records((ckpt_idx + 1) % JOURNAL, jend);
  jidx := (ckpt_idx + 1) % JOURNAL;
  jend := jidx;
  recs := 0;
  commit_beat := ckpt_beat;
  write_beat := ckpt_beat;
  oldest_seq := (ckpt_seq + 1) % SEQS;
  held := 0;
  for k: ch_t do
    cnt[k] := 0;
  end;
  undefine xq;
  xn := 0;
  xs := 0;
  xr := 0;
  if STALE_READ_DISCARD then
    clear_replay_reads();
  else
    -- a replay read already on the journal port is still decoded
    rp_left := 0;
    undefine rp_idx;
    read_discarded := rr_valid | rc_valid;
  end;
  g_seq := (g_ckpt_seq + 1) % SEQS;
  g_first := g_seq;
  g_jidx := next_record(g_ckpt_idx);
end;

-- rotation to the checkpoint

function rs(v: seq_t; d: seq_t): seq_t;
begin
  return (v + SEQS - d) % SEQS;
end;

function rb(v: beat_t; d: beat_t): beat_t;
begin
  return (v + RING - d) % RING;
end;

function rj(v: jidx_t; d: jidx_t): jidx_t;
begin
  return (v + JOURNAL - d) % JOURNAL;
end;

function rr(v: jref_t; d: jidx_t): jref_t;
begin
  return v = NO_INDEX ? NO_INDEX : (v + JOURNAL - d) % JOURNAL;
end;

procedure rot_bounds(var b: bounds_t; ds: seq_t; db: beat_t);
begin
  if !isundefined(b.first) then
    b.first := rs(b.first, ds);
    b.last := rs(b.last, ds);
    b.start := rb(b.start, db);
    b.stop := rb(b.stop, db);
  end;
end;

procedure rot_extent(var e: extent_t; ds: seq_t; db: beat_t);
begin
  rot_bounds(e.rd, ds, db);
  rot_bounds(e.want, ds, db);
end;

procedure normalize();
var
  ds: seq_t;
  db: beat_t;
  dj: jidx_t;
  old_journal: array [jidx_t] of record_t;
  old_gj: array [jidx_t] of record_t;
  old_stuck: array [jidx_t] of boolean;
  old_mapped: array [jidx_t] of boolean;
begin
  ds := g_ckpt_seq;
  db := g_ckpt_beat;
  dj := g_ckpt_idx;

  oldest_seq := rs(oldest_seq, ds);
  ckpt_seq := rs(ckpt_seq, ds);
  g_seq := rs(g_seq, ds);
  g_first := rs(g_first, ds);
  g_ckpt_seq := 0;
  commit_beat := rb(commit_beat, db);
  write_beat := rb(write_beat, db);
  ckpt_beat := rb(ckpt_beat, db);
  g_ckpt_beat := 0;
  jidx := rj(jidx, dj);
  jend := rj(jend, dj);
  ckpt_idx := rj(ckpt_idx, dj);
  g_jidx := rj(g_jidx, dj);
  g_ckpt_idx := 0;

  suspect := rr(suspect, dj);
  upset_at := rr(upset_at, dj);

  for i: jidx_t do
    old_journal[i] := journal[i];
    old_gj[i] := gj[i];
    old_stuck[i] := stuck[i];
    old_mapped[i] := mapped[i];
  end;
  for i: jidx_t do
    stuck[i] := old_stuck[(i + dj) % JOURNAL];
    mapped[i] := old_mapped[(i + dj) % JOURNAL];
    journal[i] := old_journal[(i + dj) % JOURNAL];
    rot_bounds(journal[i].b, ds, db);
    gj[i] := old_gj[(i + dj) % JOURNAL];
    rot_bounds(gj[i].b, ds, db);
  end;

  for i: 0..QUEUE-1 do
    if i < xn then
      rot_extent(xq[i], ds, db);
    end;
  end;
  if p1_valid then
    rot_extent(p1.ext, ds, db);
    p1.oldest := rs(p1.oldest, ds);
    p1.jidx := rj(p1.jidx, dj);
    p1.cbeat := rb(p1.cbeat, db);
    p1.wbeat := rb(p1.wbeat, db);
    p1.ckpt_beat := rb(p1.ckpt_beat, db);
  end;
  if p2_valid then
    rot_bounds(p2.rec.b, ds, db);
    rot_bounds(p2.want, ds, db);
    p2.jidx := rj(p2.jidx, dj);
  end;
  if rp_left > 0 then
    rp_idx := rj(rp_idx, dj);
  end;
  if rr_valid then
    rr_idx := rj(rr_idx, dj);
    rot_bounds(rr_data, ds, db);
  end;
  if rc_valid then
    rc_idx := rj(rc_idx, dj);
    rot_bounds(rc_data, ds, db);
  end;
end;

startstate
begin
  oldest_seq := 1;
  jidx := 1;
  jend := 1;
  recs := 0;
  commit_beat := 0;
  write_beat := 0;
  ckpt_seq := 0;
  ckpt_beat := 0;
  ckpt_idx := 0;
  held := 0;
  undefine journal;
  undefine gj;
  journal[0].b.first := 0;
  journal[0].b.last := 0;
  journal[0].b.start := RING - 1;
  journal[0].b.stop := RING - 1;
  journal[0].ckpt := true;
  gj[0] := journal[0];
  undefine xq;
  xn := 0;
  xs := 0;
  xr := 0;
  for k: ch_t do
    cnt[k] := 0;
  end;
  nand_edge := true;
  clear_pipe();
  irq := IRQ_NONE;
  irq_discarded := false;
  clear_replay_reads();
  reg_pending := false;
  g_seq := 1;
  g_first := 1;
  g_jidx := 1;
  g_ckpt_seq := 0;
  g_ckpt_beat := 0;
  g_ckpt_idx := 0;
  for i: jidx_t do
    stuck[i] := false;
    mapped[i] := false;
  end;
  suspect := NO_INDEX;
  map_full := false;
  upset_at := NO_INDEX;
  calm := false;
  progress := false;
end;

-- push: 0 none, else beats and segments of a new extent
-- fault: 0 none, 1 flash, 2 DRAM, 3 double error in the journal read decoded
-- in this cycle (the commit read in J, else the replay read in capture)
ruleset pulse0: boolean; pulse1: boolean; send: boolean; push: 0..4;
        fault: 0..3; reg: boolean do
rule "clock"
  (nand_edge | (!pulse0 & !pulse1))
  & (!pulse0 | cnt[0] < xs) & (!pulse1 | cnt[1] < xs)
  & (fault = 0 | (!calm & irq = IRQ_NONE))
  & (fault != 3 | p1_valid | rc_valid)
  & (fault != 3 | ((!p1_valid | p1.jidx != upset_at) & (!rc_valid | rc_idx != upset_at)))
  & (!reg | !reg_pending)
==>
var
  s_oldest: seq_t;
  s_jidx: jidx_t;
  s_recs: recs_t;
  s_cbeat: beat_t;
  s_wbeat: beat_t;
  s_ckpt_beat: beat_t;
  s_held: held_t;
  n1: p1_t;
  n1_valid: boolean;
  n2: p2_t;
  n2_valid: boolean;
  commit: boolean;
  beats: len_t;
  nseg: len_t;
  append: boolean;
  replay_req: boolean;
  insert: extent_t;
  take: boolean;
  discarded_double: boolean;
  commit_fail: boolean;
  replay_fail: boolean;
  step_append: boolean;
  step_replay: boolean;
begin
  s_oldest := oldest_seq;
  s_jidx := jidx;
  s_recs := recs;
  s_cbeat := commit_beat;
  s_wbeat := write_beat;
  s_ckpt_beat := ckpt_beat;
  s_held := held;

  -- a pointer on a mapped index steps on at the end of the cycle
  step_append := mapped[jidx];
  step_replay := false;
  if rp_left > 0 then
    step_replay := mapped[rp_idx];
  end;

  -- journal port
  append := p2_valid;
  replay_req := rp_left > 0 & !rr_valid & !rc_valid & irq = IRQ_NONE & !step_replay;
  if !JOURNAL_PORT_ORDER then
    assert !(append & replay_req) "append and replay read meet on the journal port";
    assert !(replay_req & reg_pending) "replay read and register read meet on the journal port";
  end;

  -- W stage
  if p2_valid then
    assert p2.jidx = g_jidx "record written at another index than the next one";
    assert p2.rec.b = p2.want "record does not hold its extent";
    assert p2.want.first = g_first "extent missing from the commit order";
    if !isundefined(gj[p2.jidx].ckpt) then
      assert p2.replay & gj[p2.jidx].b = p2.rec.b "live journal record overwritten";
    end;
    journal[p2.jidx] := p2.rec;
    gj[p2.jidx] := p2.rec;
    g_jidx := next_record(g_jidx);
    g_first := (p2.want.last + 1) % SEQS;
    jidx := (p2.jidx + 1) % JOURNAL;
    if !p2.replay then
      jend := jidx;
    end;
    if p2.retire > 0 then
      oldest_seq := (p2.rec.b.last + 1) % SEQS;
    end;
    assert held >= p2.retire "descriptor retired that is not held";
    held := held - p2.retire;
    commit_beat := (p2.rec.b.stop + 1) % RING;
    if p2.rec.ckpt then
      forget_records(g_ckpt_idx, p2.jidx);
      recs := 0;
      ckpt_seq := p2.rec.b.last;
      ckpt_beat := (p2.rec.b.stop + 1) % RING;
      ckpt_idx := p2.jidx;
      g_ckpt_seq := p2.rec.b.last;
      g_ckpt_beat := (p2.rec.b.stop + 1) % RING;
      g_ckpt_idx := p2.jidx;
      progress := calm;
    else
      recs := p2.recs + 1;
    end;
  end;

  -- J stage
  n2_valid := p1_valid;
  if p1_valid then
    if p1.ext.replay & REPLAY_KEEPS_RECORD then
      n2.rec.b := p1.ext.rd;
      n2.retire := 0;
    else
      n2.rec.b.first := p1.oldest;
      n2.rec.b.last := (p1.oldest + p1.ext.nseg - 1) % SEQS;
      n2.rec.b.start := p1.cbeat;
      n2.rec.b.stop := (p1.cbeat + p1.ext.beats - 1) % RING;
      n2.retire := p1.ext.nseg;
    end;
    n2.rec.ckpt := p1.recs + 1 >= CKPT_INTERVAL
                 | RING - 1 - used(p1.wbeat, p1.ckpt_beat) <= CKPT_FREE
                 | (JOURNAL_MAP_OUT
                    ? jdist(p1.jidx, ckpt_idx) + nmapped() >= JOURNAL - 1
                    : p1.recs + 1 >= JOURNAL - 1);
    n2.want := p1.ext.want;
    n2.replay := p1.ext.replay;
    n2.jidx := p1.jidx;
    n2.recs := p1.recs;
  else
    undefine n2;
  end;

  -- a commit read with a double error writes nothing
  commit_fail := false;
  if p1_valid then
    commit_fail := fault = 3 | stuck[p1.jidx];
    if !commit_fail then
      journal_clean(p1.jidx);
    end;
  end;
  if commit_fail then
    if JOURNAL_DOUBLE_FALLBACK then
      journal_failure(p1.jidx);
      n2_valid := false;
      undefine n2;
    else
      n2.rec.b.last := (n2.rec.b.last + 1) % SEQS;
    end;
  end;

  -- C stage
  commit := xs > 0 & cnt[0] > 0 & cnt[1] > 0 & !step_append
          & !(COMMIT_ONE_AT_A_TIME & (p1_valid | p2_valid))
          & !(IRQ_AFTER_COMMIT & irq != IRQ_NONE);
  n1_valid := commit;
  if commit then
    n1.ext := xq[0];
    n1.oldest := s_oldest;
    n1.jidx := s_jidx;
    n1.recs := s_recs;
    n1.cbeat := s_cbeat;
    n1.wbeat := s_wbeat;
    n1.ckpt_beat := s_ckpt_beat;
    for i: 0..QUEUE-2 do
      if i + 1 < xn then
        xq[i] := xq[i + 1];
      end;
    end;
    xn := xn - 1;
    undefine xq[xn];
    xs := xs - 1;
    if xr > 0 then
      xr := xr - 1;
    end;
    for k: ch_t do
      cnt[k] := cnt[k] - 1;
    end;
  else
    undefine n1;
  end;

  -- D stage
  if pulse0 then
    cnt[0] := cnt[0] + 1;
  end;
  if pulse1 then
    cnt[1] := cnt[1] + 1;
  end;

  p1_valid := n1_valid;
  p1 := n1;
  p2_valid := n2_valid;
  p2 := n2;

  -- a replay read with a double error is never queued
  replay_fail := false;
  if rc_valid then
    replay_fail := (fault = 3 & !p1_valid) | stuck[rc_idx];
    if !read_discarded then
      if !replay_fail then
        journal_clean(rc_idx);
      elsif JOURNAL_DOUBLE_FALLBACK then
        journal_failure(rc_idx);
      end;
    end;
  end;
  discarded_double := replay_fail & read_discarded;
  if replay_fail then
    if JOURNAL_DOUBLE_FALLBACK then
      rc_valid := false;
      undefine rc_idx;
      undefine rc_data;
      read_discarded := false;
    else
      rc_data.stop := (rc_data.stop + 1) % RING;
    end;
  end;

  -- a read that was on the port at a rewind is dropped
  if rc_valid & read_discarded then
    rc_valid := false;
    undefine rc_idx;
    undefine rc_data;
    read_discarded := false;
  end;

  -- replay record into the extent queue, after the replays already there
  if rc_valid then
    insert.replay := true;
    insert.rd := rc_data;
    insert.want := gj[rc_idx].b;
    insert.beats := (rc_data.stop + RING - rc_data.start) % RING + 1;
    insert.nseg := 1;
    assert rc_data = insert.want "replay read returns another record";
    assert xn < QUEUE "extent queue overflow";
    for i: 0..QUEUE-1 do
      if QUEUE - 1 - i > xr & QUEUE - 1 - i <= xn then
        xq[QUEUE - 1 - i] := xq[QUEUE - 2 - i];
      end;
    end;
    xq[xr] := insert;
    xr := xr + 1;
    xn := xn + 1;
    rc_valid := false;
    undefine rc_idx;
    undefine rc_data;
  end;
  if rr_valid then
    rc_valid := true;
    rc_idx := rr_idx;
    rc_data := rr_data;
    rr_valid := false;
    undefine rr_idx;
    undefine rr_data;
  end;
  if replay_req & !append then
    rr_valid := true;
    rr_idx := rp_idx;
    rr_data := journal[rp_idx].b;
    rp_left := rp_left - 1;
    rp_idx := (rp_idx + 1) % JOURNAL;
    if rp_left = 0 then
      undefine rp_idx;
    end;
  end;
  if reg_pending & !append & !(replay_req & !append) then
    reg_pending := false;
  end;
  if reg then
    reg_pending := true;
  end;

  -- pages go out in queue order, replays first
  if send & xs < xn & (xs < xr | (rp_left = 0 & !rr_valid & !rc_valid)) then
    xs := xs + 1;
  end;

  -- scheduler closes an extent of new data
  if push > 0 then
    beats := (push - 1) / 2 + 1;
    nseg := (push - 1) % 2 + 1;
    if xn < QUEUE & used(s_wbeat, s_ckpt_beat) + beats <= RING - 1
       & s_held + nseg <= DESCRIPTORS & irq = IRQ_NONE & rp_left = 0
       & !rr_valid & !rc_valid then
      assert used(write_beat, g_ckpt_beat) + beats <= RING - 1 "write over a beat after the checkpoint";
      xq[xn].beats := beats;
      xq[xn].nseg := nseg;
      xq[xn].replay := false;
      undefine xq[xn].rd;
      xq[xn].want.first := g_seq;
      xq[xn].want.last := (g_seq + nseg - 1) % SEQS;
      xq[xn].want.start := write_beat;
      xq[xn].want.stop := (write_beat + beats - 1) % RING;
      xn := xn + 1;
      write_beat := (write_beat + beats) % RING;
      held := held + nseg;
      g_seq := (g_seq + nseg) % SEQS;
    end;
  end;

  if step_append & jidx = s_jidx then
    jidx := (jidx + 1) % JOURNAL;
  end;
  if step_replay & rp_left > 0 then
    rp_idx := (rp_idx + 1) % JOURNAL;
  end;

  -- device interrupts
  if fault = 2 | ((fault = 3 | commit_fail | replay_fail) & JOURNAL_DOUBLE_FALLBACK) then
    irq_discarded := discarded_double & (irq = IRQ_NONE | irq_discarded);
    irq := IRQ_DRAM;
  elsif fault = 1 then
    irq := IRQ_FLASH;
  end;
  take := irq != IRQ_NONE & (!IRQ_AFTER_COMMIT | (!p1_valid & !p2_valid));
  if take then
    assert !irq_discarded "recovery started by a read that a rewind discarded";
    irq_discarded := false;
    if irq = IRQ_FLASH then
      take_flash_irq();
    else
      take_dram_irq();
    end;
    irq := IRQ_NONE;
  end;

  nand_edge := !nand_edge;
  normalize();
end;
end;

-- Stuck words appear only while nothing after the checkpoint is written, at 1
-- or 2, or at both for a full map. The property holds once the first
-- checkpoint after calm is taken, and the records before it lie at 1 and 2
-- unless one of them is mapped out.
ruleset first: jref_t; second: jref_t do
  rule "environment settles"
    !calm
    & (first = NO_INDEX
       ? second = NO_INDEX
       : (first = 1 | first = 2) & (second = NO_INDEX | (first = 1 & second = 2))
         & xn = 0 & write_beat = ckpt_beat & !p1_valid & !p2_valid & irq = IRQ_NONE
         & rp_left = 0 & !rr_valid & !rc_valid)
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

invariant "page counts within the queue"
  forall k: ch_t do cnt[k] <= xs end & xs <= xn;

invariant "descriptors within the table"
  held <= DESCRIPTORS;

-- MAP_FULL tells the host that the journal has failed
liveness "a checkpoint can always be reached"
  calm & (progress | map_full);
