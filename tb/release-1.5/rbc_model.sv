`timescale 1ns/1ps

package rbc_model_pkg;

  localparam int PAGE_BEATS_MAX = 512;
  localparam int JOURNAL_DEPTH = 512;
  // cycles from a beat's acceptance to the scheduler's idle count, with margin
  localparam int IDLE_SLACK = 4;

  // segment words

  function automatic logic [63:0] header_word(int unsigned seq, int len);
    return {24'h0, 8'(len), seq};
  endfunction

  // payload words are never zero, so a zero high half can only be a filler
  function automatic logic [63:0] payload_word(int unsigned seq, int len, int index);
    logic [63:0] x;
    x = {seq, 8'(len), 8'(index), 16'h9E37};
    x = x ^ (x >> 29);
    x = x * 64'hBF58_476D_1CE4_E5B9;
    x = x ^ (x >> 32);
    x = x * 64'h94D0_49BB_1331_11EB;
    x = x ^ (x >> 29);
    if (x == 64'h0)
      x = 64'h1;
    return x;
  endfunction

  // extended hamming codes, r check bits

  int position_table[8][64];
  bit position_ready = 0;

  function automatic int data_position(int r, int i);
    if (!position_ready) begin
      for (int code = 6; code <= 7; code++) begin
        int count;
        count = 0;
        for (int p = 1; p < (1 << code) && count < 64; p++) begin
          if ((p & (p - 1)) != 0) begin
            position_table[code][count] = p;
            count++;
          end
        end
      end
      position_ready = 1;
    end
    return position_table[r][i];
  endfunction

  function automatic logic [71:0] hamming_encode(int r, int k, logic [63:0] d);
    logic [71:0] c;
    logic [6:0] check;
    logic parity;
    c = '0;
    check = '0;
    for (int i = 0; i < k; i++) begin
      c[i] = d[i];
      if (d[i])
        check = check ^ 7'(data_position(r, i));
    end
    for (int b = 0; b < r; b++)
      c[k + b] = check[b];
    parity = 1'b0;
    for (int i = 0; i < k + r; i++)
      parity = parity ^ c[i];
    c[k + r] = parity;
    return c;
  endfunction

  // status: 0 clean, 1 single (corrected or check-bit), 2 double
  function automatic int hamming_decode(int r, int k, logic [71:0] c, output logic [63:0] d);
    logic [6:0] syndrome;
    logic parity;
    d = '0;
    syndrome = '0;
    parity = 1'b0;
    for (int i = 0; i < k; i++) begin
      d[i] = c[i];
      if (c[i])
        syndrome = syndrome ^ 7'(data_position(r, i));
    end
    for (int b = 0; b < r; b++)
      if (c[k + b])
        syndrome = syndrome ^ 7'(1 << b);
    for (int i = 0; i <= k + r; i++)
      parity = parity ^ c[i];
    if (syndrome == 0 && !parity)
      return 0;
    if (!parity)
      return 2;
    for (int i = 0; i < k; i++)
      if (data_position(r, i) == int'(syndrome))
        d[i] = ~d[i];
    return 1;
  endfunction

  function automatic logic [71:0] secded72_encode(logic [63:0] d);
    return hamming_encode(7, 64, d);
  endfunction

  function automatic logic [143:0] beat_encode(logic [127:0] d);
    logic [63:0] even_bits;
    logic [63:0] odd_bits;
    logic [71:0] code0;
    logic [71:0] code1;
    logic [143:0] e;
    for (int i = 0; i < 64; i++) begin
      even_bits[i] = d[2 * i];
      odd_bits[i] = d[2 * i + 1];
    end
    code0 = secded72_encode(even_bits);
    code1 = secded72_encode(odd_bits);
    for (int j = 0; j < 72; j++) begin
      e[2 * j] = code0[j];
      e[2 * j + 1] = code1[j];
    end
    return e;
  endfunction

  // corrected counts single errors, one per codeword
  function automatic void beat_decode(input logic [143:0] e, output logic [127:0] d,
                                      output int corrected, output bit double_error);
    logic [71:0] code0;
    logic [71:0] code1;
    logic [63:0] even_bits;
    logic [63:0] odd_bits;
    int status0;
    int status1;
    for (int j = 0; j < 72; j++) begin
      code0[j] = e[2 * j];
      code1[j] = e[2 * j + 1];
    end
    status0 = hamming_decode(7, 64, code0, even_bits);
    status1 = hamming_decode(7, 64, code1, odd_bits);
    for (int i = 0; i < 64; i++) begin
      d[2 * i] = even_bits[i];
      d[2 * i + 1] = odd_bits[i];
    end
    corrected = (status0 == 1 ? 1 : 0) + (status1 == 1 ? 1 : 0);
    double_error = (status0 == 2) || (status1 == 2);
  endfunction

  // raw data bits of an encoded beat, without correction
  function automatic logic [127:0] beat_data(logic [143:0] e);
    logic [127:0] d;
    for (int i = 0; i < 64; i++) begin
      d[2 * i] = e[2 * i];
      d[2 * i + 1] = e[2 * i + 1];
    end
    return d;
  endfunction

  // dram contents as accepted at the port

  class rbc_dram_store;
    logic [143:0] mem[int unsigned];

    function void write(int unsigned addr, logic [143:0] data);
      mem[addr] = data;
    endfunction

    function bit holds(int unsigned addr);
      return mem.exists(addr);
    endfunction

    function bit peek_word(int unsigned addr, bit high, output logic [63:0] word);
      logic [127:0] d;
      word = '0;
      if (!mem.exists(addr))
        return 0;
      d = beat_data(mem[addr]);
      word = high ? d[127:64] : d[63:0];
      return 1;
    endfunction

    function void clear();
      mem.delete();
    endfunction
  endclass

  typedef struct {
    int unsigned seq;
    int len;
    bit certain;
    longint eop_word_count;
  } segment_t;

  typedef struct {
    longint start_beat;
    longint end_beat;
    int unsigned first_seq;
    int unsigned last_seq;
    int segments;
    bit committed;
    bit replay;
  } extent_t;

  typedef struct {
    int unsigned first_seq;
    int unsigned last_seq;
    int unsigned start_beat;
    int unsigned end_beat;
    bit checkpoint;
    bit valid;
    bit checkpoint_known;
    bit staged;
    logic [1:0][63:0] flip;
  } record_t;

  class rbc_model;

    // configuration
    int ckpt_interval;
    int extent_target;
    int extent_idle;
    int ring_log2;
    bit loose_checkpoints;

    rbc_dram_store dram;

    int errors;
    string first_error;

    // ingress check
    bit expected_known;
    int unsigned expected_seq;
    bit in_segment;
    bit dropping;
    int unsigned current_seq;
    int current_len;
    int current_count;
    longint words_accepted;
    int unsigned seq_errors;
    bit retx_pending;
    int unsigned retx_seq;
    int unsigned retx_oldest;
    bit duplicate;
    bit cut_pending;
    int unsigned cut_low;
    int unsigned cut_high;
    bit first_seen;
    int unsigned first_seq;

    // stream after the last checkpoint, in order
    segment_t stream[$];
    int placed;
    longint placed_end_word;
    bit pad_pending;
    logic [63:0] word_at[longint];
    int unsigned aligned_end_seq[longint];
    int unsigned start_seq_at[longint];
    int segments_at_end[longint];
    longint last_aligned_end;
    bit pad_after[int unsigned];
    longint write_front;
    longint pruned_word;

    // core cycle of each beat write, for the idle rule
    longint cycle;
    longint first_written_at[longint];
    longint written_at[longint];
    longint last_word_of[int unsigned];

    // extents, numbered from extent_base
    extent_t extents[$];
    longint extent_base;
    longint page_number[4];
    longint done_number[4];
    longint committed_number;
    longint nand_beat[4];
    int page_words[4];

    // commit, journal and checkpoint
    record_t journal[JOURNAL_DEPTH];
    int journal_next;
    int ckpt_record;
    int commits_since_ckpt;
    int records_since_ckpt;
    int unsigned commits;
    int unsigned ckpt_seq;
    longint ckpt_beat;
    longint committed_end;
    int descriptors;
    int unsigned oldest_seq;
    bit oldest_known;

    // registers that count
    int unsigned ecc_corrected;
    int unsigned ecc_double;
    int unsigned irq_status;
    bit fault_seen;

    // journal error injection and counts
    bit inject_armed;
    int inject_bank;
    logic [63:0] inject_mask;
    int injected_record;
    int unsigned journal_corrected;
    int unsigned journal_double;
    logic [1:0][56:0] journal_bits_seen;

    // replay stopped at a journal record with a double error
    bit journal_fault_pending;
    int journal_fault_record;
    longint journal_fault_start;
    longint journal_fault_end;

    // stuck journal cells belong to the SRAM, so a core reset keeps them
    logic [1:0][63:0] stuck_mask[JOURNAL_DEPTH];
    logic [1:0][63:0] stuck_value[JOURNAL_DEPTH];

    // map of failed indices and the suspect
    int map_index[4];
    bit map_valid[4];
    int suspect;
    bit suspect_valid;

    function new(rbc_dram_store store);
      dram = store;
      errors = 0;
      first_error = "";
      foreach (stuck_mask[i]) begin
        stuck_mask[i] = '0;
        stuck_value[i] = '0;
      end
      reset();
    endfunction

    function void fail(string message);
      if (errors == 0)
        first_error = message;
      errors++;
      $display("[%0t] model: %s", $time, message);
    endfunction

    function void reset();
      ckpt_interval = 4;
      extent_target = 256;
      extent_idle = 64;
      ring_log2 = 24;
      loose_checkpoints = 0;
      expected_known = 0;
      expected_seq = 0;
      in_segment = 0;
      dropping = 0;
      words_accepted = 0;
      seq_errors = 0;
      retx_pending = 0;
      retx_seq = 0;
      retx_oldest = 0;
      duplicate = 0;
      cut_pending = 0;
      first_seen = 0;
      first_seq = 0;
      stream.delete();
      placed = 0;
      placed_end_word = 0;
      pad_pending = 0;
      pad_after.delete();
      word_at.delete();
      aligned_end_seq.delete();
      start_seq_at.delete();
      segments_at_end.delete();
      segments_at_end[0] = 0;
      last_aligned_end = 0;
      write_front = -1;
      pruned_word = 0;
      first_written_at.delete();
      written_at.delete();
      last_word_of.delete();
      extents.delete();
      extent_base = 0;
      committed_number = 0;
      for (int k = 0; k < 4; k++) begin
        page_number[k] = 0;
        done_number[k] = 0;
        nand_beat[k] = 0;
        page_words[k] = 0;
      end
      foreach (journal[i]) begin
        journal[i].valid = 0;
        journal[i].checkpoint = 0;
        journal[i].checkpoint_known = 1;
        journal[i].staged = 0;
        journal[i].flip = '0;
      end
      journal_next = 0;
      ckpt_record = -1;
      commits_since_ckpt = 0;
      records_since_ckpt = 0;
      commits = 0;
      ckpt_seq = 0;
      ckpt_beat = 0;
      committed_end = 0;
      descriptors = 0;
      oldest_seq = 0;
      oldest_known = 0;
      ecc_corrected = 0;
      ecc_double = 0;
      irq_status = 0;
      fault_seen = 0;
      inject_armed = 0;
      inject_bank = 0;
      inject_mask = '0;
      injected_record = -1;
      journal_corrected = 0;
      journal_double = 0;
      journal_bits_seen = '0;
      journal_fault_pending = 0;
      journal_fault_record = -1;
      journal_fault_start = 0;
      journal_fault_end = 0;
      foreach (map_valid[i]) begin
        map_valid[i] = 0;
        map_index[i] = 0;
      end
      suspect = 0;
      suspect_valid = 0;
    endfunction

    function longint ring_beats();
      int log2;
      log2 = (ring_log2 >= 10 && ring_log2 <= 24) ? ring_log2 : 24;
      return longint'(1) << log2;
    endfunction

    function int effective_target();
      if (extent_target == 0)
        return 1;
      if (extent_target > 256)
        return 256;
      return extent_target;
    endfunction

    function int effective_interval();
      return ckpt_interval == 0 ? 1 : ckpt_interval;
    endfunction

    function int unsigned beat_address(longint beat);
      return int'(beat % ring_beats());
    endfunction

    function void count_seq_error();
      if (seq_errors < 16'hFFFF)
        seq_errors++;
      irq_status |= 32'h4;
      dropping = 1;
      in_segment = 0;
      request_retx(expected_seq);
    endfunction

    function void request_retx(int unsigned seq);
      if (!retx_pending)
        retx_oldest = seq;
      retx_pending = 1;
      retx_seq = seq;
    endfunction

    // serial number order modulo 2^32
    function bit seq_before(int unsigned a, int unsigned b);
      return int'(a - b) < 0;
    endfunction

    // ingress

    function void link_word(logic [63:0] data, bit sop, bit eop);
      int unsigned seq;
      int len;
      words_accepted++;
      seq = data[31:0];
      len = int'(data[39:32]);
      if (cut_pending)
        return;
      if (duplicate) begin
        if (!sop)
          return;
        duplicate = 0;
      end
      if (!in_segment) begin
        if (!sop) begin
          if (!dropping)
            count_seq_error();
          return;
        end
        if (expected_known && seq_before(seq, expected_seq)) begin
          duplicate = !eop;
          return;
        end
        // the expected number ends a drop, and a bad length then makes the segment an error
        if (dropping) begin
          if (!(expected_known && seq == expected_seq))
            return;
          dropping = 0;
        end
        if (len < 4 || len > 254 || (expected_known && seq != expected_seq)) begin
          count_seq_error();
          return;
        end
        expected_known = 1;
        expected_seq = seq;
        if (retx_pending)
          retx_seq = seq + 1;
        in_segment = 1;
        current_seq = seq;
        current_len = len;
        current_count = 1;
        if (eop)
          count_seq_error();
        return;
      end
      if (sop) begin
        count_seq_error();
        return;
      end
      current_count++;
      if (eop != (current_count == current_len)) begin
        count_seq_error();
        return;
      end
      if (eop) begin
        segment_t s;
        s.seq = current_seq;
        s.len = current_len;
        s.certain = 1;
        s.eop_word_count = words_accepted;
        stream.push_back(s);
        descriptors++;
        if (!oldest_known) begin
          oldest_known = 1;
          oldest_seq = current_seq;
        end
        if (!first_seen) begin
          first_seen = 1;
          first_seq = current_seq;
          ckpt_seq = current_seq - 1;
        end
        in_segment = 0;
        expected_seq = current_seq + 1;
      end
    endfunction

    function void note_first_header(int unsigned seq);
      if (!first_seen) begin
        first_seen = 1;
        first_seq = seq;
        ckpt_seq = seq - 1;
      end
    endfunction

    // the request may lag the accepted headers across the clock crossing
    function void retx_taken(int unsigned seq);
      if (cut_pending) begin
        link_reset_cut(seq);
        return;
      end
      if (!retx_pending)
        fail($sformatf("retransmission request from %08x taken, none expected", seq));
      else if (seq_before(seq, retx_oldest) || seq_before(retx_seq, seq))
        fail($sformatf("retransmission from %08x, expected %08x to %08x", seq, retx_oldest, retx_seq));
      retx_pending = 0;
    endfunction

    // a link reset loses what the fifo holds, so the latest segments may or may not be kept;
    // the request that follows names the first segment lost
    function void link_reset(int window);
      cut_high = in_segment ? current_seq : expected_seq;
      cut_low = cut_high;
      for (int i = stream.size() - 1; i >= placed; i--) begin
        if (stream[i].eop_word_count <= words_accepted - window)
          break;
        stream[i].certain = 0;
        cut_low = stream[i].seq;
      end
      cut_pending = expected_known;
      in_segment = 0;
      dropping = 0;
      duplicate = 0;
      retx_pending = 0;
    endfunction

    function void link_reset_cut(int unsigned seq);
      cut_pending = 0;
      if (seq_before(seq, cut_low) || seq_before(cut_high, seq))
        fail($sformatf("retransmission from %08x after a link reset, expected %08x to %08x", seq, cut_low, cut_high));
      for (int i = stream.size() - 1; i >= placed; i--) begin
        if (stream[i].certain)
          break;
        if (seq_before(stream[i].seq, seq))
          stream[i].certain = 1;
        else begin
          stream.delete(i);
          descriptors--;
        end
      end
      expected_known = 1;
      expected_seq = seq;
      dropping = 1;
    endfunction

    // stream placement, decided from dram contents once the beats are final

    function bit peek(longint word, output logic [63:0] data);
      return dram.peek_word(beat_address(word >> 1), word[0], data);
    endfunction

    function void place_segment(int index);
      segment_t s;
      longint w;
      s = stream[index];
      w = placed_end_word;
      if (!w[0])
        start_seq_at[w >> 1] = s.seq;
      word_at[w] = header_word(s.seq, s.len);
      for (int i = 1; i < s.len; i++)
        word_at[w + i] = payload_word(s.seq, s.len, i);
      last_word_of[s.seq] = w + s.len - 1;
      placed_end_word = w + s.len;
      placed = index + 1;
      if (placed_end_word[0])
        pad_pending = 1;
      else begin
        aligned_end_seq[placed_end_word >> 1] = s.seq;
        segments_at_end[placed_end_word >> 1] = placed;
        last_aligned_end = placed_end_word >> 1;
      end
    endfunction

    // places segments until word limit is covered; 0 if the stream ends first
    function bit resolve_until(longint limit);
      logic [63:0] data;
      while (placed_end_word <= limit) begin
        if (pad_pending) begin
          if (!peek(placed_end_word, data)) begin
            fail($sformatf("beat %0d read before it was written", placed_end_word >> 1));
            return 0;
          end
          pad_pending = 0;
          pad_after[stream[placed - 1].seq] = data == 64'h0;
          if (data != 64'h0 && (placed_end_word >> 1) - last_aligned_end >= 129)
            fail($sformatf("segment %08x ends in a low half %0d beats after the last aligned end, without a filler",
                           stream[placed - 1].seq, (placed_end_word >> 1) - last_aligned_end));
          if (data == 64'h0) begin
            word_at[placed_end_word] = 64'h0;
            placed_end_word++;
            aligned_end_seq[placed_end_word >> 1] = stream[placed - 1].seq;
            segments_at_end[placed_end_word >> 1] = placed;
            last_aligned_end = placed_end_word >> 1;
          end
          continue;
        end
        if (placed >= stream.size())
          return 0;
        if (!stream[placed].certain) begin
          if (!peek(placed_end_word, data) || data != header_word(stream[placed].seq, stream[placed].len)) begin
            while (stream.size() > placed && !stream[placed].certain) begin
              stream.delete(placed);
              descriptors--;
            end
            continue;
          end
          stream[placed].certain = 1;
        end
        place_segment(placed);
      end
      return 1;
    endfunction

    // every word that the link gave is now in dram
    function void resolve_all();
      logic [63:0] data;
      void'(resolve_until(64'h7FFF_FFFF_FFFF));
      if (pad_pending) begin
        if (peek(placed_end_word, data) && data == 64'h0) begin
          pad_after[stream[placed - 1].seq] = 1;
          word_at[placed_end_word] = 64'h0;
          placed_end_word++;
          pad_pending = 0;
          aligned_end_seq[placed_end_word >> 1] = stream[placed - 1].seq;
          segments_at_end[placed_end_word >> 1] = placed;
        end
      end
    endfunction

    function longint write_end_beat();
      return (placed_end_word + 1) >> 1;
    endfunction

    // dram port

    function void dram_write(int unsigned addr, logic [143:0] data);
      longint ring;
      longint beat;
      logic [127:0] d;
      ring = ring_beats();
      d = beat_data(data);
      if (beat_encode(d) !== data)
        fail($sformatf("dram write to %06x is not a clean codeword pair", addr));
      if (addr >= ring)
        fail($sformatf("dram write to %06x, outside a ring of %0d beats", addr, ring));
      beat = ckpt_beat + ((longint'(addr) - ckpt_beat) % ring + ring) % ring;
      if (loose_checkpoints) begin
        if (beat - committed_end > ring - 2 && beat >= committed_end)
          fail($sformatf("dram write to %06x fills the ring past the last commit", addr));
      end else if (beat - ckpt_beat > ring - 2) begin
        fail($sformatf("dram write to %06x, more than the ring size less one after the checkpoint beat %0d", addr, ckpt_beat));
      end
      if (beat > write_front)
        write_front = beat;
      if (!first_written_at.exists(beat))
        first_written_at[beat] = cycle;
      written_at[beat] = cycle;
    endfunction

    function void dram_read(int unsigned addr);
      longint ring;
      longint beat;
      ring = ring_beats();
      if (!dram.holds(addr)) begin
        fail($sformatf("dram read of %06x, never written since the last reinitialization", addr));
        return;
      end
      beat = ckpt_beat + ((longint'(addr) - ckpt_beat) % ring + ring) % ring;
      if (replay_poisoned(beat))
        fail($sformatf("dram read of %06x, beat %0d of the extent of journal record %0d, which has a double error",
                       addr, beat, journal_fault_record));
      if (loose_checkpoints)
        return;
      if (beat > write_front)
        fail($sformatf("dram read of %06x passes the accepted writes (front %0d)", addr, write_front));
    endfunction

    // nand ports

    function logic [31:0] expected_lane(int k, longint beat, output bit ok);
      logic [63:0] word;
      ok = resolve_until(2 * beat + 1);
      if (!ok)
        return '0;
      word = word_at[2 * beat + (k / 2)];
      return k[0] ? word[63:32] : word[31:0];
    endfunction

    function void nand_word(int k, logic [31:0] data, bit last);
      bit ok;
      logic [31:0] expected;
      longint beat;
      beat = nand_beat[k];
      if (replay_poisoned(beat)) begin
        fail($sformatf("nand%0d carries beat %0d (address %06x) of the extent of journal record %0d, which has a double error",
                       k, beat, beat_address(beat), journal_fault_record));
        return;
      end
      expected = expected_lane(k, beat, ok);
      if (!ok) begin
        fail($sformatf("nand%0d word for beat %0d, beyond the written stream", k, beat));
        return;
      end
      if (data !== expected) begin
        fail($sformatf("nand%0d beat %0d (address %06x): %08x, expected %08x", k, beat, beat_address(beat), data, expected));
        return;
      end
      page_words[k]++;
      nand_beat[k]++;
      if (last)
        page_end(k);
    endfunction

    // an aligned end that no segment followed within EXTENT_IDLE cycles closes the extent; the next
    // segment counts from the first write of its last beat, a filler that a link reset restored
    // from its last write
    function void check_idle_ends(longint start, longint finish, int k);
      longint next_beat;
      longint gap;
      for (longint b = start + 1; b < finish; b++) begin
        if (!segments_at_end.exists(b) || segments_at_end[b] >= stream.size())
          continue;
        if (!last_word_of.exists(stream[segments_at_end[b]].seq))
          continue;
        next_beat = last_word_of[stream[segments_at_end[b]].seq] >> 1;
        if (!written_at.exists(b - 1) || !first_written_at.exists(next_beat))
          continue;
        gap = first_written_at[next_beat] - written_at[b - 1];
        if (gap > extent_idle + IDLE_SLACK)
          fail($sformatf("nand%0d page %0d to %0d runs past the aligned end at %0d, after which no segment was written for %0d cycles (EXTENT_IDLE %0d)",
                         k, start, finish, b, gap, extent_idle));
      end
    endfunction

    function void page_end(int k);
      longint start;
      longint finish;
      longint index;
      finish = nand_beat[k];
      start = finish - page_words[k];
      page_words[k] = 0;
      index = page_number[k] - extent_base;
      page_number[k]++;
      if (index < extents.size()) begin
        if (extents[index].start_beat != start || extents[index].end_beat != finish)
          fail($sformatf("nand%0d page %0d holds beats %0d to %0d, other channels or the journal give %0d to %0d",
                         k, page_number[k] - 1, start, finish, extents[index].start_beat, extents[index].end_beat));
        return;
      end
      if (index != extents.size()) begin
        fail($sformatf("nand%0d page numbering lost", k));
        return;
      end
      new_extent(start, finish, k);
    endfunction

    function void new_extent(longint start, longint finish, int k);
      extent_t e;
      int target;
      int first_index;
      int last_index;
      target = effective_target();
      if (finish - start > PAGE_BEATS_MAX)
        fail($sformatf("nand%0d page of %0d beats", k, finish - start));
      if (extents.size() > 0 && extents[$].end_beat != start)
        fail($sformatf("nand%0d page starts at beat %0d, previous extent ended at %0d", k, start, extents[$].end_beat));
      if (extents.size() == 0 && start != ckpt_beat)
        fail($sformatf("nand%0d page starts at beat %0d, checkpoint at %0d", k, start, ckpt_beat));
      if (!segments_at_end.exists(finish)) begin
        fail($sformatf("nand%0d page ends at beat %0d, not at an aligned segment end", k, finish));
        return;
      end
      for (longint b = start + 1; b < finish; b++)
        if (segments_at_end.exists(b) && b - start >= target)
          fail($sformatf("nand%0d page %0d to %0d runs past the aligned end at %0d (target %0d)", k, start, finish, b, target));
      check_idle_ends(start, finish, k);
      first_index = segments_at_end.exists(start) ? segments_at_end[start] : 0;
      if (first_index >= stream.size()) begin
        fail($sformatf("nand%0d page at beat %0d holds no segment", k, start));
        return;
      end
      last_index = segments_at_end[finish];
      e.start_beat = start;
      e.end_beat = finish;
      e.first_seq = stream[first_index].seq;
      e.last_seq = aligned_end_seq[finish];
      e.segments = last_index - first_index;
      e.committed = 0;
      e.replay = 0;
      extents.push_back(e);
    endfunction

    function void nand_done(int k);
      longint smallest;
      if (done_number[k] >= page_number[k]) begin
        fail($sformatf("nand%0d page done before its last word", k));
        return;
      end
      done_number[k]++;
      smallest = done_number[0];
      for (int c = 1; c < 4; c++)
        if (done_number[c] < smallest)
          smallest = done_number[c];
      while (committed_number < smallest) begin
        commit(committed_number - extent_base);
        committed_number++;
      end
    endfunction

    function void commit(longint index);
      extent_t e;
      bit rule;
      longint free;
      e = extents[index];
      extents[index].committed = 1;
      commits++;
      commits_since_ckpt++;
      records_since_ckpt++;
      committed_end = e.end_beat;
      if (!e.replay) begin
        descriptors -= e.segments;
        oldest_seq = e.last_seq + 1;
        oldest_known = 1;
      end
      free = ring_beats() - 1 - (write_front + 1 - ckpt_beat);
      rule = commits_since_ckpt >= effective_interval() || distance_from_checkpoint(journal_next) >= 511 - map_count() ||
             free <= 512;
      if (!e.replay)
        count_fetch(journal_next, e);
      journal_clean_read(journal_next);
      journal[journal_next].first_seq = e.first_seq;
      journal[journal_next].last_seq = e.last_seq;
      journal[journal_next].start_beat = beat_address(e.start_beat);
      journal[journal_next].end_beat = beat_address(e.end_beat);
      journal[journal_next].checkpoint = rule;
      journal[journal_next].checkpoint_known = !loose_checkpoints;
      journal[journal_next].valid = 1;
      journal[journal_next].staged = 0;
      journal[journal_next].flip = '0;
      if (inject_armed) begin
        journal[journal_next].flip[inject_bank] = inject_mask;
        injected_record = journal_next;
        inject_armed = 0;
      end
      if (rule) begin
        ckpt_record = journal_next;
        ckpt_seq = e.last_seq;
        commits_since_ckpt = 0;
        records_since_ckpt = 0;
      end
      // without exact checkpoints every commit is taken as one for bookkeeping, which only weakens the checks
      if (rule || loose_checkpoints) begin
        ckpt_beat = e.end_beat;
        drop_before(index);
      end
      journal_next = index_after(journal_next);
    endfunction

    function void drop_before(longint index);
      int count;
      longint keys[$];
      for (longint i = 0; i <= index; i++) begin
        void'(extents.pop_front());
        extent_base++;
      end
      count = segments_at_end[ckpt_beat];
      for (int i = 0; i < count; i++)
        void'(stream.pop_front());
      placed -= count;
      foreach (segments_at_end[b])
        keys.push_back(b);
      foreach (keys[i]) begin
        if (keys[i] < ckpt_beat)
          segments_at_end.delete(keys[i]);
        else
          segments_at_end[keys[i]] -= count;
      end
      while (pruned_word < 2 * ckpt_beat) begin
        word_at.delete(pruned_word);
        pruned_word++;
      end
    endfunction

    // faults

    // the replay reads the records after the checkpoint in order, and the first with a double error
    // in either word ends it; recovery then takes the dram-fault path
    function void flash_fault();
      logic [56:0] fields;
      int index;
      int status[2];
      irq_status |= 32'h2;
      fault_seen = 1;
      index = ckpt_record;
      for (int i = 0; i < records_since_ckpt; i++) begin
        index = index_after(index);
        for (int bank = 0; bank < 2; bank++) begin
          status[bank] = journal_word(index, bank, fields);
          journal_count(status[bank], 1);
        end
        if (status[0] != 2 && status[1] != 2)
          journal_clean_read(index);
        if (status[0] == 2 || status[1] == 2) begin
          journal_failure(index);
          if (i >= extents.size() || !extents[i].committed || extents[i].first_seq != journal[index].first_seq)
            fail($sformatf("journal record %0d has no committed extent in the model", index));
          journal_fault_pending = 1;
          journal_fault_record = index;
          journal_fault_start = extents[i].start_beat;
          journal_fault_end = extents[i].end_beat;
          break;
        end
      end
      while (extents.size() > 0 && !extents[$].committed)
        void'(extents.pop_back());
      foreach (extents[i])
        extents[i].replay = 1;
      flash_rewind();
    endfunction

    function void flash_rewind();
      for (int k = 0; k < 4; k++) begin
        page_number[k] = extent_base;
        done_number[k] = extent_base;
        nand_beat[k] = ckpt_beat;
        page_words[k] = 0;
      end
      committed_number = extent_base;
      journal_next = index_after(ckpt_record);
      commits_since_ckpt = 0;
      records_since_ckpt = 0;
      committed_end = ckpt_beat;
    endfunction

    function void dram_fault();
      irq_status |= 32'h1;
      fault_seen = 1;
      extents.delete();
      flash_rewind();
      stream.delete();
      placed = 0;
      pad_pending = 0;
      placed_end_word = 2 * ckpt_beat;
      last_aligned_end = ckpt_beat;
      segments_at_end.delete();
      segments_at_end[ckpt_beat] = 0;
      descriptors = 0;
      oldest_seq = ckpt_seq + 1;
      in_segment = 0;
      duplicate = 0;
      cut_pending = 0;

      // before the first header after a core reset no segment is needed again
      if (expected_known) begin
        expected_seq = ckpt_seq + 1;
        dropping = 1;
        request_retx(ckpt_seq + 1);
      end
    endfunction

    function void journal_recovery();
      if (!journal_fault_pending)
        fail("dram-fault recovery after a replay, with no journal double error to start it");
      journal_fault_pending = 0;
      dram_fault();
    endfunction

    // the extent's beats stay barred until the recovery has finished, after which the link sends them again
    function void journal_fault_served();
      journal_fault_record = -1;
    endfunction

    // a journal word upset after its record was staged: the extent is barred from its fetch or commit
    // read on, and with recovery set the block must take the dram-fault path by itself
    function void journal_upset(int index, longint start, longint finish, bit recovery);
      journal_fault_record = index;
      journal_fault_start = start;
      journal_fault_end = finish;
      journal_fault_pending = recovery;
    endfunction

    function longint beat_of(int unsigned addr);
      longint ring;
      ring = ring_beats();
      return ckpt_beat + ((longint'(addr) - ckpt_beat) % ring + ring) % ring;
    endfunction

    function bit replay_poisoned(longint beat);
      return journal_fault_record >= 0 && beat >= journal_fault_start && beat < journal_fault_end;
    endfunction

    function void dram_reinitialized();
      longint keys[$];
      dram.clear();
      write_front = ckpt_beat - 1;
      foreach (first_written_at[b])
        if (b >= ckpt_beat)
          keys.push_back(b);
      foreach (keys[i]) begin
        first_written_at.delete(keys[i]);
        written_at.delete(keys[i]);
      end
    endfunction

    function int committed_after_checkpoint();
      int count;
      count = 0;
      foreach (extents[i])
        if (extents[i].committed)
          count++;
      return count;
    endfunction

    // ecc events at the dram read port

    function void ecc_event(int corrected, bit double_error);
      if (corrected > 0) begin
        ecc_corrected = (ecc_corrected + corrected > 16'hFFFF) ? 16'hFFFF : ecc_corrected + corrected;
        irq_status |= 32'h10;
      end
      if (double_error) begin
        if (ecc_double < 16'hFFFF)
          ecc_double++;
        dram_fault();
      end
    endfunction

    // journal words as stored, with the injected flips

    function void arm_injection(int bank, int first, int second);
      inject_armed = 1;
      inject_bank = bank;
      inject_mask = 64'h1 << first;
      if (second >= 0)
        inject_mask |= 64'h1 << second;
    endfunction

    function logic [56:0] record_fields(int index, int bank);
      record_t r;
      r = journal[index];
      if (bank == 0)
        return {r.checkpoint, 24'(r.start_beat), r.first_seq};
      return {r.valid, 24'(r.end_beat), r.last_seq};
    endfunction

    function logic [63:0] stored_word(int index, int bank);
      logic [71:0] code;
      code = hamming_encode(6, 57, 64'(record_fields(index, bank)));
      return stuck(index, bank, code[63:0] ^ journal[index].flip[bank]);
    endfunction

    function logic [63:0] stuck(int index, int bank, logic [63:0] word);
      return (word & ~stuck_mask[index][bank]) | (stuck_value[index][bank] & stuck_mask[index][bank]);
    endfunction

    // a cell that is let go keeps its value until the record is written again
    function void stick(int index, int bank, int position, logic value);
      stuck_mask[index][bank][position] = 1'b1;
      stuck_value[index][bank][position] = value;
    endfunction

    function void unstick(int index, int bank, int position);
      logic [71:0] code;
      code = hamming_encode(6, 57, 64'(record_fields(index, bank)));
      journal[index].flip[bank] = stored_word(index, bank) ^ code[63:0];
      stuck_mask[index][bank][position] = 1'b0;
    endfunction

    // The fetch of a new extent read the record as staged, with stuck cells and without the injected
    // flips. The staged checkpoint flag and valid bit are not specified and are taken as 0 and 1, which
    // does not matter for cells on other bits.
    function void count_fetch(int index, extent_t e);
      logic [71:0] code;
      logic [63:0] data;
      logic [56:0] fields[2];
      fields[0] = {1'b0, 24'(beat_address(e.start_beat)), e.first_seq};
      fields[1] = {1'b1, 24'(beat_address(e.end_beat)), e.last_seq};
      for (int bank = 0; bank < 2; bank++) begin
        code = hamming_encode(6, 57, 64'(fields[bank]));
        journal_count(hamming_decode(6, 57, 72'(stuck(index, bank, code[63:0])), data), 1);
      end
    endfunction

    // map of failed journal indices

    function bit mapped(int index);
      foreach (map_valid[i])
        if (map_valid[i] && map_index[i] == index)
          return 1;
      return 0;
    endfunction

    function int map_count();
      int count;
      count = 0;
      foreach (map_valid[i])
        count += map_valid[i];
      return count;
    endfunction

    function int index_after(int index);
      int next;
      next = (index + 1) % JOURNAL_DEPTH;
      while (mapped(next))
        next = (next + 1) % JOURNAL_DEPTH;
      return next;
    endfunction

    function int index_before(int index);
      int previous;
      previous = (index + JOURNAL_DEPTH - 1) % JOURNAL_DEPTH;
      while (mapped(previous))
        previous = (previous + JOURNAL_DEPTH - 1) % JOURNAL_DEPTH;
      return previous;
    endfunction

    function int distance_from_checkpoint(int index);
      return (index - ckpt_record + JOURNAL_DEPTH) % JOURNAL_DEPTH == 0 ? JOURNAL_DEPTH :
             (index - ckpt_record + JOURNAL_DEPTH) % JOURNAL_DEPTH;
    endfunction

    // a double error in a fetch or commit read that no rewind discarded
    function void journal_failure(int index);
      int free;
      if (!suspect_valid || suspect != index) begin
        suspect = index;
        suspect_valid = 1;
        return;
      end
      free = -1;
      for (int i = 3; i >= 0; i--)
        if (!map_valid[i])
          free = i;
      if (free < 0) begin
        irq_status |= 32'h100;
        return;
      end
      map_valid[free] = 1;
      map_index[free] = index;
      suspect_valid = 0;
      irq_status |= 32'h80;
      if (journal_next == index)
        journal_next = index_after(index);
    endfunction

    function void journal_clean_read(int index);
      if (suspect_valid && suspect == index)
        suspect_valid = 0;
    endfunction

    function logic [31:0] map_register(int pair);
      return {12'h0, map_valid[2 * pair + 1], 9'(map_index[2 * pair + 1]), map_valid[2 * pair],
              9'(map_index[2 * pair])};
    endfunction

    function void map_write(int pair, logic [31:0] data);
      map_index[2 * pair] = data[8:0];
      map_valid[2 * pair] = data[9];
      map_index[2 * pair + 1] = data[18:10];
      map_valid[2 * pair + 1] = data[19];
      if (mapped(journal_next))
        journal_next = index_after(journal_next);
    endfunction

    // the suspect index is compared only while the suspect is valid
    function logic [31:0] map_state_mask();
      return suspect_valid ? 32'h81FF_0007 : 32'h8000_0007;
    endfunction

    function logic [31:0] map_state();
      return {suspect_valid, 6'h0, 9'(suspect_valid ? suspect : 0), 13'h0, 3'(map_count())};
    endfunction

    // status as hamming_decode gives it, fields as the decoder returns them
    function int journal_word(int index, int bank, output logic [56:0] fields);
      logic [63:0] data;
      int status;
      status = hamming_decode(6, 57, 72'(stored_word(index, bank)), data);
      fields = data[56:0];
      journal_bits_seen[bank] |= record_fields(index, bank);
      return status;
    endfunction

    function void journal_count(int status, int reads);
      if (status == 1)
        journal_corrected = journal_corrected + reads > 16'hFFFF ? 16'hFFFF : journal_corrected + reads;
      if (status == 2) begin
        journal_double = journal_double + reads > 16'hFFFF ? 16'hFFFF : journal_double + reads;
        irq_status |= 32'h40;
      end
    endfunction

    function logic [31:0] journal_ecc();
      return {16'(journal_double), 16'(journal_corrected)};
    endfunction

    // registers

    function bit all_committed();
      return committed_end == write_end_beat() && !pad_pending && placed == stream.size();
    endfunction

    function int unsigned counts();
      return (32'(records_since_ckpt) << 16) | 32'(descriptors);
    endfunction

  endclass

endpackage
