// Write-combining cache reference model

package wcc_ref_pkg;

  import wcc_pkg::*;

  typedef logic [ADDR_W-1:0] line_addr_t;
  typedef logic [LINE_W-1:0] line_t;
  typedef logic [MASK_W-1:0] mask_t;

  // one accepted host request
  typedef struct {
    longint          seq;
    int              tag;
    logic [OP_W-1:0] opcode;
    line_addr_t      addr;
    line_t           data;
    mask_t           be;
    longint          accept_cycle;
    bit              legal;
    bit              may_halt;
    bit              must_halt;
  } request_t;

  // one executed change to a line
  typedef struct {
    longint seq;
    line_t  data;
    mask_t  mask;
  } effect_t;

  // one line accepted by media_wr
  typedef struct {
    longint cycle;
    line_t  data;
    mask_t  mask;
  } copy_t;

  // a media write waiting for the responses that it may contain
  typedef struct {
    longint     cycle;
    longint     bound;
    line_addr_t addr;
    line_t      data;
    mask_t      mask;
  } media_check_t;

  function automatic logic [7:0] byte_of(line_t line, int index);
    return line[8*index +: 8];
  endfunction

  // The word index of a legal atomic, or -1
  function automatic int atomic_word(mask_t be);
    for (int k = 0; k < MASK_W / 8; k++) begin
      if (be == (mask_t'(8'hff) << (8 * k))) begin
        return k;
      end
    end
    return -1;
  endfunction

  function automatic bit is_atomic(logic [OP_W-1:0] opcode);
    return opcode == OP_ADD || opcode == OP_SWAP || opcode == OP_CAS;
  endfunction

  function automatic bit is_legal(logic [OP_W-1:0] opcode, mask_t be);
    if (opcode == OP_WRITE) begin
      return be != '0;
    end
    if (opcode == OP_READ) begin
      return 1'b1;
    end
    if (is_atomic(opcode)) begin
      return atomic_word(be) >= 0;
    end
    return 1'b0;
  endfunction

  function automatic string status_name(logic [STATUS_W-1:0] status);
    case (status)
      ST_OK: return "OK";
      ST_ABSENT: return "ABSENT";
      ST_HALTED: return "HALTED";
      default: return "ERROR";
    endcase
  endfunction

  function automatic string opcode_name(logic [OP_W-1:0] opcode);
    case (opcode)
      OP_WRITE: return "WRITE";
      OP_READ: return "READ";
      OP_ADD: return "ADD";
      OP_SWAP: return "SWAP";
      OP_CAS: return "CAS";
      default: return $sformatf("opcode %0d", opcode);
    endcase
  endfunction

  function automatic string request_name(request_t request);
    if (request.legal) begin
      return opcode_name(request.opcode);
    end
    return {"malformed ", opcode_name(request.opcode)};
  endfunction

  // Per-line state with the newest values, their history since the cache was last emptied, and the media image
  class line_state;
    line_t     data;
    mask_t     written;
    mask_t     cached;
    longint    since[MASK_W];
    effect_t   effects[$];
    int        chosen[MASK_W];
    copy_t     copies[$];
    line_t     image;
    mask_t     image_mask;

    function new();
      data = '0;
      written = '0;
      cached = '0;
      image = '0;
      image_mask = '0;
      foreach (since[b]) begin
        since[b] = 0;
        chosen[b] = -1;
      end
    endfunction

    // Forget the history once every held byte is known to be on the media
    function void empty_cache();
      for (int b = 0; b < MASK_W; b++) begin
        if (image_mask[b]) begin
          data[8*b +: 8] = image[8*b +: 8];
        end
        chosen[b] = -1;
      end
      written = image_mask;
      cached = '0;
      effects.delete();
      copies.delete();
    endfunction

    // A byte with mask 0 is allowed when its newest value reached the media after it was written
    function bit on_media(int b);
      if (!written[b] || !cached[b]) begin
        return 1'b1;
      end
      for (int i = copies.size() - 1; i >= 0; i--) begin
        if (copies[i].cycle <= since[b]) begin
          break;
        end
        if (copies[i].mask[b] && byte_of(copies[i].data, b) == byte_of(data, b)) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction
  endclass

  class wcc_ref;
    line_state    lines[line_addr_t];
    request_t     outstanding[int];
    int           bank_queue[BANKS][$];
    longint       last_ordered_accept[BANKS];
    media_check_t media_pending[$];
    longint       next_seq;
    bit           halt_possible;
    bit           halt_certain;
    longint       now;

    // results
    int     errors;
    string  first_error;
    longint media_writes;
    longint halted_responses;
    longint responses;
    longint status_count[4];
    longint media_bytes_checked;
    longint media_checks_dropped;
    longint flush_bytes_checked;

    function new();
      next_seq = 0;
      halt_possible = 1'b0;
      halt_certain = 1'b0;
      now = 0;
      errors = 0;
      first_error = "";
      media_writes = 0;
      halted_responses = 0;
      responses = 0;
      foreach (status_count[i]) begin
        status_count[i] = 0;
      end
      media_bytes_checked = 0;
      media_checks_dropped = 0;
      flush_bytes_checked = 0;
    endfunction

    function void error(string text);
      errors++;
      if (errors == 1) begin
        first_error = text;
      end
      $display("ERROR cycle %0d: %s", now, text);
    endfunction

    function line_state line_of(line_addr_t addr);
      if (!lines.exists(addr)) begin
        lines[addr] = new();
      end
      return lines[addr];
    endfunction

    function int pending_count();
      return outstanding.num();
    endfunction

    function bit is_outstanding(int tag);
      return outstanding.exists(tag);
    endfunction

    function longint oldest_pending_seq();
      longint oldest = next_seq;
      for (int k = 0; k < BANKS; k++) begin
        if (bank_queue[k].size() > 0) begin
          int head = bank_queue[k][0];
          if (outstanding[head].seq < oldest) begin
            oldest = outstanding[head].seq;
          end
        end
      end
      return oldest;
    endfunction

    // Halt state, as far as the bench can know it
    function void set_halt_possible();
      halt_possible = 1'b1;
      foreach (outstanding[tag]) begin
        outstanding[tag].may_halt = 1'b1;
      end
    endfunction

    function void clear_halt_possible();
      halt_possible = 1'b0;
      halt_certain = 1'b0;
    endfunction

    function void set_halt_certain();
      set_halt_possible();
      halt_certain = 1'b1;
    endfunction

    // Record a request accepted at the host port
    function void accept(int tag, logic [OP_W-1:0] opcode, line_addr_t addr, line_t data, mask_t be, longint cycle);
      request_t request;
      now = cycle;
      if (outstanding.exists(tag)) begin
        error($sformatf("bench reused tag %0d while outstanding", tag));
        return;
      end
      request.seq = next_seq;
      request.tag = tag;
      request.opcode = opcode;
      request.addr = addr;
      request.data = data;
      request.be = be;
      request.accept_cycle = cycle;
      request.legal = is_legal(opcode, be);
      request.may_halt = halt_possible;
      request.must_halt = halt_certain;
      next_seq++;
      outstanding[tag] = request;
      bank_queue[addr[1:0]].push_back(tag);
    endfunction

    // Check one response transfer and apply its request
    function void respond(int tag, logic [STATUS_W-1:0] status, line_t data, mask_t mask, longint cycle,
                          output request_t request, output bit known);
      int bank;
      int position;
      string what;
      now = cycle;
      responses++;
      status_count[status]++;
      known = outstanding.exists(tag);
      if (!known) begin
        error($sformatf("response with tag %0d, which is not outstanding (status %s)", tag, status_name(status)));
        return;
      end
      request = outstanding[tag];
      what = $sformatf("%s tag %0d addr 0x%0h accepted at cycle %0d", opcode_name(request.opcode), tag, request.addr,
                       request.accept_cycle);
      bank = request.addr[1:0];

      // per-bank order
      position = -1;
      foreach (bank_queue[bank][i]) begin
        if (bank_queue[bank][i] == tag) begin
          position = i;
        end
      end
      // HALTED and ERROR answers given at the host port carry no order, so only executed requests are held to it
      if (status == ST_OK || status == ST_ABSENT) begin
        if (request.accept_cycle < last_ordered_accept[bank]) begin
          error($sformatf("bank %0d order: %s answered %s after a later request, accepted at cycle %0d", bank, what,
                          status_name(status), last_ordered_accept[bank]));
        end
        last_ordered_accept[bank] = request.accept_cycle;
      end
      if (position >= 0) begin
        bank_queue[bank].delete(position);
      end
      outstanding.delete(tag);

      check_status(request, status, data, mask, what);
      drain_media();
    endfunction

    function void check_status(request_t request, logic [STATUS_W-1:0] status, line_t data, mask_t mask, string what);
      if (status != ST_OK && (data != '0 || mask != '0)) begin
        error($sformatf("%s answered %s with nonzero data or mask", what, status_name(status)));
      end
      if (status == ST_HALTED) begin
        halted_responses++;
        if (!request.may_halt) begin
          error($sformatf("%s answered HALTED while intake was not halted", what));
        end
        return;
      end
      if (request.must_halt && request.legal) begin
        error($sformatf("%s answered %s, but it was accepted after the halt took effect", what, status_name(status)));
        return;
      end
      if (!request.legal) begin
        if (status != ST_ERROR) begin
          error($sformatf("%s with byte enables 0x%0h answered %s instead of ERROR", what, request.be, status_name(status)));
        end
        return;
      end
      if (status == ST_ERROR) begin
        error($sformatf("legal %s answered ERROR", what));
        return;
      end
      if (request.opcode == OP_WRITE) begin
        if (status != ST_OK) begin
          error($sformatf("%s answered %s", what, status_name(status)));
          return;
        end
        if (data != '0 || mask != '0) begin
          error($sformatf("%s answered OK with nonzero data or mask", what));
        end
        apply_write(request);
        return;
      end
      if (request.opcode == OP_READ) begin
        if (status != ST_OK) begin
          error($sformatf("%s answered %s", what, status_name(status)));
          return;
        end
        check_read(request, data, mask, what);
        return;
      end
      check_atomic(request, status, data, mask, what);
    endfunction

    function void apply_write(request_t request);
      line_state line = line_of(request.addr);
      effect_t effect;
      for (int b = 0; b < MASK_W; b++) begin
        if (request.be[b]) begin
          line.data[8*b +: 8] = byte_of(request.data, b);
          line.written[b] = 1'b1;
          line.cached[b] = 1'b1;
          line.since[b] = request.accept_cycle;
        end
      end
      effect.seq = request.seq;
      effect.data = request.data;
      effect.mask = request.be;
      line.effects.push_back(effect);
    endfunction

    function void check_read(request_t request, line_t data, mask_t mask, string what);
      line_state line;
      int held_wrong;
      int value_wrong;
      int zero_wrong;
      int media_wrong;
      held_wrong = -1;
      value_wrong = -1;
      zero_wrong = -1;
      media_wrong = -1;
      line = null;
      if (lines.exists(request.addr)) begin
        line = lines[request.addr];
      end
      for (int b = MASK_W - 1; b >= 0; b--) begin
        if (mask[b]) begin
          if (line == null || !line.written[b] || !line.cached[b]) begin
            held_wrong = b;
          end else if (byte_of(data, b) != byte_of(line.data, b)) begin
            value_wrong = b;
          end
        end else begin
          if (byte_of(data, b) != 8'd0) begin
            zero_wrong = b;
          end
          if (line != null && !line.on_media(b)) begin
            media_wrong = b;
          end
        end
      end
      if (held_wrong >= 0) begin
        error($sformatf("%s returned byte %0d as held, but no write since the cache was last emptied holds it", what,
                        held_wrong));
      end
      if (value_wrong >= 0) begin
        error($sformatf("%s byte %0d is 0x%02h, expected 0x%02h", what, value_wrong, byte_of(data, value_wrong),
                        byte_of(line.data, value_wrong)));
      end
      if (zero_wrong >= 0) begin
        error($sformatf("%s byte %0d has mask 0 but data 0x%02h", what, zero_wrong, byte_of(data, zero_wrong)));
      end
      if (media_wrong >= 0) begin
        error($sformatf("%s byte %0d has mask 0, but its newest value 0x%02h (written at cycle %0d) has not been accepted by media_wr",
                        what, media_wrong, byte_of(line.data, media_wrong), line.since[media_wrong]));
      end
    endfunction

    function void check_atomic(request_t request, logic [STATUS_W-1:0] status, line_t data, mask_t mask, string what);
      line_state line;
      int k;
      bit held;
      bit maybe_absent;
      logic [63:0] old_word;
      logic [63:0] operand;
      logic [63:0] new_word;
      effect_t effect;
      k = atomic_word(request.be);
      line = null;
      if (lines.exists(request.addr)) begin
        line = lines[request.addr];
      end
      held = 1'b1;
      maybe_absent = 1'b0;
      for (int b = 8 * k; b < 8 * k + 8; b++) begin
        if (line == null || !line.written[b] || !line.cached[b]) begin
          held = 1'b0;
        end
        if (line == null || line.on_media(b)) begin
          maybe_absent = 1'b1;
        end
      end
      if (status == ST_ABSENT) begin
        if (!maybe_absent) begin
          error($sformatf("%s word %0d answered ABSENT, but all 8 bytes are held and none has reached the media", what, k));
        end
        return;
      end
      if (!held) begin
        error($sformatf("%s word %0d answered OK, but the cache cannot hold all 8 bytes", what, k));
        return;
      end
      old_word = line.data[64*k +: 64];
      if (mask != (mask_t'(8'hff) << (8 * k))) begin
        error($sformatf("%s answered OK with mask 0x%0h", what, mask));
      end
      if (data[64*k +: 64] != old_word) begin
        error($sformatf("%s returned 0x%016h, expected 0x%016h", what, data[64*k +: 64], old_word));
      end
      if ((data & ~(line_t'(64'hffff_ffff_ffff_ffff) << (64 * k))) != '0) begin
        error($sformatf("%s returned nonzero data outside word %0d", what, k));
      end
      operand = request.data[64*k +: 64];
      new_word = old_word;
      if (request.opcode == OP_ADD) begin
        new_word = old_word + operand;
      end
      if (request.opcode == OP_SWAP) begin
        new_word = operand;
      end
      if (request.opcode == OP_CAS && old_word == operand) begin
        new_word = request.data[64*(k^1) +: 64];
      end
      if (new_word == old_word && request.opcode == OP_CAS) begin
        return;
      end
      line.data[64*k +: 64] = new_word;
      for (int b = 8 * k; b < 8 * k + 8; b++) begin
        line.since[b] = request.accept_cycle;
      end
      effect.seq = request.seq;
      effect.data = '0;
      effect.data[64*k +: 64] = new_word;
      effect.mask = request.be;
      line.effects.push_back(effect);
    endfunction

    // Record a media write, and check it once every request accepted before it has answered
    function void media_write(line_addr_t addr, line_t data, mask_t mask, longint cycle);
      line_state line = line_of(addr);
      copy_t copy;
      media_check_t check;
      now = cycle;
      media_writes++;
      copy.cycle = cycle;
      copy.data = data;
      copy.mask = mask;
      line.copies.push_back(copy);
      for (int b = 0; b < MASK_W; b++) begin
        if (mask[b]) begin
          line.image[8*b +: 8] = byte_of(data, b);
          line.image_mask[b] = 1'b1;
        end
      end
      check.cycle = cycle;
      check.bound = next_seq;
      check.addr = addr;
      check.data = data;
      check.mask = mask;
      media_pending.push_back(check);
      drain_media();
    endfunction

    function void drain_media();
      longint oldest = oldest_pending_seq();
      while (media_pending.size() > 0 && media_pending[0].bound <= oldest) begin
        check_media(media_pending.pop_front());
      end
    endfunction

    // Each byte must be a version newer than the last one written for it, from a request accepted before the write
    function void check_media(media_check_t check);
      line_state line = lines[check.addr];
      string what;
      what = $sformatf("media write of addr 0x%0h at cycle %0d", check.addr, check.cycle);
      if (check.mask == '0) begin
        error($sformatf("%s has mask 0", what));
      end
      for (int b = 0; b < MASK_W; b++) begin
        if (check.mask[b]) begin
          int found;
          int older;
          found = -1;
          older = -1;
          for (int i = line.chosen[b] + 1; i < line.effects.size(); i++) begin
            if (line.effects[i].seq >= check.bound) begin
              break;
            end
            if (line.effects[i].mask[b] && byte_of(line.effects[i].data, b) == byte_of(check.data, b)) begin
              found = i;
              break;
            end
          end
          if (found < 0) begin
            for (int i = 0; i <= line.chosen[b] && i < line.effects.size(); i++) begin
              if (line.effects[i].mask[b] && byte_of(line.effects[i].data, b) == byte_of(check.data, b)) begin
                older = i;
              end
            end
            if (older >= 0) begin
              error($sformatf("%s byte %0d carries 0x%02h, a value older than one already written to the media", what, b,
                              byte_of(check.data, b)));
            end else begin
              error($sformatf("%s byte %0d carries 0x%02h, which no OK request accepted before it wrote", what, b,
                              byte_of(check.data, b)));
            end
            return;
          end
          line.chosen[b] = found;
          media_bytes_checked++;
        end
      end
    endfunction

    // Compare the media with every byte the cache could hold, at flush done with nothing outstanding
    function void flush_check();
      int wrong_lines;
      if (outstanding.num() != 0) begin
        error($sformatf("flush check with %0d requests outstanding", outstanding.num()));
      end
      drain_media();
      wrong_lines = 0;
      foreach (lines[addr]) begin
        line_state line = lines[addr];
        for (int b = 0; b < MASK_W; b++) begin
          if (line.cached[b]) begin
            flush_bytes_checked++;
            if (!line.image_mask[b] || byte_of(line.image, b) != byte_of(line.data, b)) begin
              wrong_lines++;
              if (wrong_lines <= 4) begin
                error($sformatf("flush done, but for addr 0x%0h byte %0d the media holds 0x%02h (written %0b), expected 0x%02h",
                                addr, b, byte_of(line.image, b), line.image_mask[b], byte_of(line.data, b)));
              end
              break;
            end
          end
        end
        line.empty_cache();
      end
      if (wrong_lines > 4) begin
        error($sformatf("flush done with %0d lines missing from the media", wrong_lines));
      end
    endfunction

    // A core reset discards the requests in flight and every line not yet on the media
    function void core_reset(longint cycle);
      now = cycle;
      media_checks_dropped += media_pending.size();
      media_pending.delete();
      outstanding.delete();
      for (int k = 0; k < BANKS; k++) begin
        bank_queue[k].delete();
        last_ordered_accept[k] = -1;
      end
      foreach (lines[addr]) begin
        lines[addr].empty_cache();
      end
      media_writes = 0;
      halted_responses = 0;
      clear_halt_possible();
    endfunction
  endclass

endpackage
