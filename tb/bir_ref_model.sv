// ============================================================================
// bir_ref_model.sv    transaction model and scoreboard of the slice
// ============================================================================

package bir_ref_model_pkg;

  // --------------------------------------------------------------------------
  // Header and message
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic [20:0] rsvd;
    logic [1:0]  len;
    logic [2:0]  port;
    logic [3:0]  ldid;
    logic [11:0] tag;
    logic [33:0] addr;
    logic [3:0]  opcode;
  } hdr_t;

  // Links 0-7 are hosts and 8-15 devices, in both directions
  typedef struct {
    int     link;
    int     cls;
    hdr_t   hdr;
    longint cycle;
  } msg_t;

  localparam int K_REQ = 0;
  localparam int K_RSP = 1;
  localparam int K_CMP = 2;
  localparam int K_SNP = 3;

  localparam int E_NONE = 0;
  localparam int E_REQ  = 1;
  localparam int E_SNP  = 2;

  localparam int V_RETRY  = 0;
  localparam int V_ALLOC  = 1;
  localparam int V_WAIT   = 2;
  localparam int V_RETIRE = 3;
  localparam int V_ERROR  = 4;

  localparam bit [3:0] OP_REQ     = 4'h1;
  localparam bit [3:0] OP_CMP     = 4'h2;
  localparam bit [3:0] OP_GO      = 4'h1;
  localparam bit [3:0] OP_HOLD    = 4'h2;
  localparam bit [3:0] OP_RELEASE = 4'h3;

  // Error kinds, as ERROR_STATUS bit and ERROR_INFO code
  localparam int UNEXPECTED_RSP  = 0;
  localparam int UNEXPECTED_CMP  = 1;
  localparam int ROUTE_MISS      = 2;
  localparam int ROUTE_MISMATCH  = 3;
  localparam int MISROUTED       = 4;
  localparam int BAD_OPCODE      = 5;
  localparam int BAD_LENGTH      = 6;
  localparam int CREDIT_OVERFLOW = 7;
  localparam int HEADER_OVERRUN  = 8;
  localparam int NUM_KINDS       = 9;

  function automatic string kind_name(int kind);
    case (kind)
      UNEXPECTED_RSP:  return "UNEXPECTED_RSP";
      UNEXPECTED_CMP:  return "UNEXPECTED_CMP";
      ROUTE_MISS:      return "ROUTE_MISS";
      ROUTE_MISMATCH:  return "ROUTE_MISMATCH";
      MISROUTED:       return "MISROUTED";
      BAD_OPCODE:      return "BAD_OPCODE";
      BAD_LENGTH:      return "BAD_LENGTH";
      CREDIT_OVERFLOW: return "CREDIT_OVERFLOW";
      HEADER_OVERRUN:  return "HEADER_OVERRUN";
      default:         return "none";
    endcase
  endfunction

  function automatic string msg_text(msg_t m);
    string side;
    side = (m.link < 8) ? $sformatf("host%0d", m.link) : $sformatf("dev%0d", m.link - 8);
    return $sformatf("%s.%0d op=%h addr=%h tag=%h ldid=%0d port=%0d len=%0d rsvd=%h @%0d",
                     side, m.cls, m.hdr.opcode, m.hdr.addr, m.hdr.tag, m.hdr.ldid,
                     m.hdr.port, m.hdr.len, m.hdr.rsvd, m.cycle);
  endfunction

  // --------------------------------------------------------------------------
  // Line hash
  // --------------------------------------------------------------------------
  function automatic bit [12:0] line_fold(bit [33:0] line);
    bit [20:0] upper;
    upper = line[33:13];
    return line[12:0] ^ (upper[12:0] ^ {5'b0, upper[20:13]});
  endfunction

  function automatic bit [1:0] line_slice(bit [33:0] line);
    bit [12:0] x;
    x = line_fold(line);
    return x[3:2];
  endfunction

  function automatic bit [7:0] line_set(bit [33:0] line);
    bit [12:0] x;
    x = line_fold(line);
    return x[12:5];
  endfunction

  function automatic int line_bank(bit [33:0] line, int num_banks);
    bit [12:0] x;
    bit [23:0] v;
    x = line_fold(line);
    v = {line[33:13], x[4], x[1:0]};
    return int'(v % 24'(num_banks));
  endfunction

  // Inverse of the hash for 8 banks: slice, bank select, set and upper bits
  function automatic bit [33:0] make_line(bit [1:0] slice, bit [2:0] bank_select, bit [7:0] set,
                                          bit [20:0] upper);
    bit [12:0] x;
    bit [12:0] f;
    x = {set, bank_select[2], slice, bank_select[1:0]};
    f = upper[12:0] ^ {5'b0, upper[20:13]};
    return {upper, x ^ f};
  endfunction

  // Any line with its low bits fixed so that it hashes to the given slice
  function automatic bit [33:0] force_slice(bit [33:0] line, bit [1:0] slice);
    bit [12:0] f;
    f = line[25:13] ^ {5'b0, line[33:26]};
    line[3:2] = f[3:2] ^ slice;
    return line;
  endfunction

  // --------------------------------------------------------------------------
  // Lookup
  // --------------------------------------------------------------------------
  class bir_lookup;
    int     serial;
    int     link;
    int     cls;
    int     kind;
    hdr_t   hdr;
    longint arrive;
    int     route_host;
    bit     done;
    int     verdict;
    int     set_key;
    int     form;
    bit [33:0] base;
    int     lines;
  endclass

  // --------------------------------------------------------------------------
  // Table entry
  // --------------------------------------------------------------------------
  typedef struct {
    int       kind;
    bit [11:0] id;
    int       host;
    int       dev;
    bit [3:0] ldid;
    bit [3:0] opcode;
    bit [1:0] len;
    int       form;
    int       wkind;
    bit [11:0] wid;
    int       whost;
    int       wdev;
    bit [3:0] wldid;
    bit [3:0] wopcode;
    bit [1:0] wlen;
    int       wform;
  } entry_t;

  // Undo record for one tentative verdict
  typedef struct {
    bir_lookup look;
    bit        had_entry;
    entry_t    entry;
    int        fill;
    int        owed_size;
    int        errors_kind;
  } undo_t;

  // ==========================================================================
  // Model
  // ==========================================================================
  class bir_ref_model;

    int        num_banks = 8;
    bit        blk = 0;
    bit [1:0]  slice_id = 0;
    bit [31:0] route [128];
    longint    now = 0;

    entry_t    entries [bit [33:0]];
    int        fill [int];
    bir_lookup pend [int][$];
    bir_lookup queue_list [32][$];
    msg_t      owed [$];
    undo_t     undo_stack [$];
    int        serial = 0;
    int        form_serial = 0;
    bit [33:0] form_base [int];
    int        form_lines [int];
    bir_lookup form_parts [int][$];
    int        max_depth = 4;
    bit [33:0] trace_line = '1;

    // Counts since the last clear
    int        errors [NUM_KINDS];
    int        error_total = 0;
    int        last_error_link = 0;
    int        last_error_kind = 0;
    int        error_status = 0;
    int        bank_finals = 0;
    int        verdicts [5];
    longint    arrivals = 0;

    function new();
      foreach (route[i]) route[i] = 0;
      clear_counts();
    endfunction

    function void fail(string text);
      $display("BENCH FAIL model @%0d: %s", now, text);
      $finish;
    endfunction

    function void clear_counts();
      foreach (errors[i]) errors[i] = 0;
      foreach (verdicts[i]) verdicts[i] = 0;
      error_total = 0;
      bank_finals = 0;
    endfunction

    // Core reset: every entry, lookup and register goes
    function void reset();
      entries.delete();
      fill.delete();
      pend.delete();
      foreach (queue_list[i]) queue_list[i].delete();
      owed.delete();
      form_parts.delete();
      foreach (route[i]) route[i] = 0;
      slice_id = 0;
      error_status = 0;
      last_error_link = 0;
      last_error_kind = 0;
      clear_counts();
    endfunction

    function int set_key(bit [33:0] line);
      return line_bank(line, num_banks) * 256 + int'(line_set(line));
    endfunction

    function void error(int kind, int link);
      errors[kind]++;
      error_total++;
      error_status |= (1 << kind);
      last_error_link = link;
      last_error_kind = kind;
    endfunction

    // ------------------------------------------------------------------------
    // Arrival and link checks
    // ------------------------------------------------------------------------
    function int kind_of(int link, int cls);
      if (link < 8) return (cls == 0) ? K_REQ : K_RSP;
      return (cls == 0) ? K_CMP : K_SNP;
    endfunction

    function int link_check(bir_lookup look);
      bit [3:0] op;
      bit opcode_ok;
      op = look.hdr.opcode;
      case (look.kind)
        K_REQ: opcode_ok = (op == OP_REQ);
        K_RSP: opcode_ok = (op >= 4'h4 && op <= 4'h6);
        K_CMP: opcode_ok = (op == OP_CMP);
        default: opcode_ok = (op >= 4'h8 && op <= 4'hA);
      endcase
      if (!opcode_ok) return BAD_OPCODE;
      if (look.hdr.len == 2'd3) return BAD_LENGTH;
      if (look.hdr.len != 2'd0) begin
        if (!blk) return BAD_LENGTH;
        if (look.kind == K_REQ || look.kind == K_CMP) return BAD_LENGTH;
        if (look.hdr.len == 2'd1 && look.hdr.addr[0]) return BAD_LENGTH;
        if (look.hdr.len == 2'd2 && look.hdr.addr[1:0] != 2'b00) return BAD_LENGTH;
      end
      if (line_slice(look.hdr.addr) != slice_id) return MISROUTED;
      if (look.kind == K_SNP && !route[(look.link - 8) * 16 + look.hdr.ldid][31]) return ROUTE_MISS;
      return -1;
    endfunction

    // Returns the error kind found at the link, or -1 for a bank lookup
    function int arrive(int link, int cls, hdr_t hdr);
      bir_lookup look;
      int err;
      look = new;
      look.serial = serial++;
      look.link = link;
      look.cls = cls;
      look.kind = kind_of(link, cls);
      look.hdr = hdr;
      look.arrive = now;
      arrivals++;
      err = link_check(look);
      if (err >= 0) begin
        error(err, link);
        return err;
      end
      if (hdr.addr == trace_line) $display("  trace @%0d arrive link %0d class %0d op %h tag %h", now, link, cls,
                                            hdr.opcode, hdr.tag);
      if (look.kind == K_SNP) look.route_host = int'(route[(link - 8) * 16 + hdr.ldid][2:0]);
      look.base = hdr.addr;
      look.lines = form_size(hdr.len);
      look.form = 0;
      if (look.lines > 1) begin
        form_serial++;
        look.form = form_serial;
        form_base[look.form] = hdr.addr;
        form_lines[look.form] = look.lines;
      end

      // a Blk form is one lookup for each line, in line order
      for (int i = 0; i < look.lines; i++) begin
        bir_lookup part;
        if (i == 0) begin
          part = look;
        end else begin
          part = new;
          part.serial = serial++;
          part.link = link;
          part.cls = cls;
          part.kind = look.kind;
          part.hdr = hdr;
          part.hdr.addr = look.base + 34'(i);
          part.arrive = now;
          part.route_host = look.route_host;
          part.form = look.form;
          part.base = look.base;
          part.lines = look.lines;
        end
        part.set_key = set_key(part.hdr.addr);
        if (look.form != 0) form_parts[look.form].push_back(part);
        pend[part.set_key].push_back(part);
        queue_list[link * 2 + cls].push_back(part);
      end
      return -1;
    endfunction

    function int form_size(bit [1:0] len);
      return (len == 2'd0) ? 1 : (len == 2'd1) ? 2 : 4;
    endfunction

    // Every line of a BISnp form holds its SNP entry, allocated or promoted. The
    // entry is read through a copy, because a member read of a missing key adds it.
    function bit snoop_form_complete(int form);
      for (int i = 0; i < form_lines[form]; i++) begin
        bit [33:0] line;
        entry_t    e;
        line = form_base[form] + 34'(i);
        if (!entries.exists(line)) return 0;
        e = entries[line];
        if (e.kind != E_SNP || e.form != form) return 0;
      end
      return 1;
    endfunction

    // No line of a BIRsp form still holds the SNP entry that it answers
    function bit answer_form_complete(bir_lookup look, int form, int dev);
      for (int i = 0; i < look.lines; i++) begin
        bit [33:0] line;
        entry_t    e;
        line = look.base + 34'(i);
        if (!entries.exists(line)) continue;
        e = entries[line];
        if (e.kind == E_SNP && e.form == form && e.id == look.hdr.tag && e.dev == dev) return 0;
      end
      return 1;
    endfunction

    // Every other line of a BIRsp form has retired. A line dropped as
    // UNEXPECTED_RSP never retires, so its form is never answered.
    function bit answer_form_retired(bir_lookup look);
      foreach (form_parts[look.form][i]) begin
        bir_lookup part;
        part = form_parts[look.form][i];
        if (part == look) continue;
        if (!part.done || part.verdict != V_RETIRE) return 0;
      end
      return 1;
    endfunction

    // A header sent without a credit
    function void overrun(int link);
      error(HEADER_OVERRUN, link);
    endfunction

    // ------------------------------------------------------------------------
    // Verdicts
    // ------------------------------------------------------------------------
    function msg_t answer(int host, bit [3:0] op, bit [11:0] tag, int dev, bit [33:0] line);
      msg_t m;
      m.link = host;
      m.cls = 0;
      m.hdr = '0;
      m.hdr.opcode = op;
      m.hdr.addr = line;
      m.hdr.tag = tag;
      m.hdr.port = 3'(dev);
      m.cycle = now;
      return m;
    endfunction

    function msg_t snoop(int host, bit [3:0] op, bit [11:0] tag, bit [3:0] ldid, int dev,
                         bit [33:0] line, bit [1:0] len);
      msg_t m;
      m.link = host;
      m.cls = 1;
      m.hdr = '0;
      m.hdr.opcode = op;
      m.hdr.addr = line;
      m.hdr.tag = tag;
      m.hdr.ldid = ldid;
      m.hdr.port = 3'(dev);
      m.hdr.len = len;
      m.cycle = now;
      return m;
    endfunction

    // Retire an entry and promote its waiter
    function void retire(bit [33:0] line, int key, ref msg_t outs[$]);
      entry_t e;
      e = entries[line];
      if (e.wkind == E_NONE) begin
        entries.delete(line);
        fill[key]--;
        return;
      end
      if (e.wkind == E_REQ) begin
        outs.push_back(answer(e.whost, OP_RELEASE, e.wid, e.wdev, line));
        e.kind = E_REQ;
        e.id = e.wid;
        e.host = e.whost;
        e.dev = e.wdev;
        e.ldid = 0;
        e.opcode = 0;
        e.len = 0;
        e.form = 0;
        e.wkind = E_NONE;
        entries[line] = e;
        return;
      end
      e.kind = E_SNP;
      e.id = e.wid;
      e.dev = e.wdev;
      e.ldid = e.wldid;
      e.opcode = e.wopcode;
      e.len = e.wlen;
      e.form = e.wform;
      e.wkind = E_NONE;
      e.wform = 0;
      entries[line] = e;
      if (e.form == 0)
        outs.push_back(snoop(e.host, e.opcode, e.id, e.ldid, e.dev, line, e.len));
      else if (snoop_form_complete(e.form))
        outs.push_back(snoop(e.host, e.opcode, e.id, e.ldid, e.dev, form_base[e.form], e.len));
    endfunction

    // A CMP or RSP of another line of the set that would free its way. The slice
    // may have applied it already, so its way counts as free for an allocation.
    function int freeing_lookups(int key, bit [33:0] line);
      bir_lookup list [$];
      bit [33:0] counted [$];
      int n;
      n = 0;
      list = pend[key];
      foreach (list[i]) begin
        bir_lookup look;
        entry_t e;
        bit again;
        look = list[i];
        if (look.done || look.hdr.addr == line) continue;
        if (look.kind != K_CMP && look.kind != K_RSP) continue;
        if (!entries.exists(look.hdr.addr)) continue;
        e = entries[look.hdr.addr];
        if (e.wkind != E_NONE || e.id != look.hdr.tag) continue;
        if (look.kind == K_CMP && (e.kind != E_REQ || e.dev != look.link - 8)) continue;
        if (look.kind == K_RSP && e.kind != E_SNP) continue;
        if (!eligible(look)) continue;
        again = 0;
        foreach (counted[j]) if (counted[j] == look.hdr.addr) again = 1;
        if (again) continue;
        counted.push_back(look.hdr.addr);
        n++;
      end
      return n;
    endfunction

    function bit set_full(int key, bit [33:0] line);
      if (fill[key] < 2) return 0;
      return fill[key] - freeing_lookups(key, line) >= 2;
    endfunction

    // Applies the verdict of one lookup; a retry changes nothing
    function int apply(bir_lookup look, ref msg_t outs[$], output int err);
      bit [33:0] line;
      int key;
      bit hit;
      entry_t e;
      msg_t m;
      line = look.hdr.addr;
      key = look.set_key;
      hit = entries.exists(line);
      err = -1;
      if (hit) e = entries[line];
      if (!fill.exists(key)) fill[key] = 0;
      case (look.kind)
        K_REQ: begin
          if (!hit) begin
            if (set_full(key, line)) return V_RETRY;
            e = '{default: 0};
            e.kind = E_REQ;
            e.id = look.hdr.tag;
            e.host = look.link;
            e.dev = int'(look.hdr.port);
            entries[line] = e;
            fill[key]++;
            outs.push_back(answer(look.link, OP_GO, look.hdr.tag, int'(look.hdr.port), line));
            return V_ALLOC;
          end
          if (e.wkind != E_NONE) return V_RETRY;
          e.wkind = E_REQ;
          e.wid = look.hdr.tag;
          e.whost = look.link;
          e.wdev = int'(look.hdr.port);
          entries[line] = e;
          outs.push_back(answer(look.link, OP_HOLD, look.hdr.tag, int'(look.hdr.port), line));
          return V_WAIT;
        end
        K_SNP: begin
          if (!hit) begin
            if (set_full(key, line)) return V_RETRY;
            e = '{default: 0};
            e.kind = E_SNP;
            e.id = look.hdr.tag;
            e.host = look.route_host;
            e.dev = look.link - 8;
            e.ldid = look.hdr.ldid;
            e.opcode = look.hdr.opcode;
            e.len = look.hdr.len;
            e.form = look.form;
            entries[line] = e;
            fill[key]++;
            if (look.form == 0 || snoop_form_complete(look.form))
              outs.push_back(snoop(look.route_host, look.hdr.opcode, look.hdr.tag, look.hdr.ldid,
                                   look.link - 8, look.base, look.hdr.len));
            return V_ALLOC;
          end
          if (e.host != look.route_host) begin
            err = ROUTE_MISMATCH;
            return V_ERROR;
          end
          if (e.wkind != E_NONE) return V_RETRY;
          e.wkind = E_SNP;
          e.wid = look.hdr.tag;
          e.wdev = look.link - 8;
          e.wldid = look.hdr.ldid;
          e.wopcode = look.hdr.opcode;
          e.wlen = look.hdr.len;
          e.wform = look.form;
          entries[line] = e;
          return V_WAIT;
        end
        K_RSP: begin
          if (!hit || e.kind != E_SNP || e.id != look.hdr.tag) begin
            err = UNEXPECTED_RSP;
            return V_ERROR;
          end
          m.link = 8 + e.dev;
          m.cls = 0;
          m.hdr = '0;
          m.hdr.opcode = look.hdr.opcode;
          m.hdr.addr = look.base;
          m.hdr.tag = look.hdr.tag;
          m.hdr.ldid = look.hdr.ldid;
          m.hdr.port = 3'(look.link);
          m.hdr.len = look.hdr.len;
          m.cycle = now;
          retire(line, key, outs);
          if (look.form == 0 || (answer_form_complete(look, e.form, e.dev) && answer_form_retired(look)))
            outs.push_back(m);
          return V_RETIRE;
        end
        default: begin
          if (!hit || e.kind != E_REQ || e.id != look.hdr.tag || e.dev != look.link - 8) begin
            err = UNEXPECTED_CMP;
            return V_ERROR;
          end
          retire(line, key, outs);
          return V_RETIRE;
        end
      endcase
    endfunction

    // First open lookup of its link and class for its line
    function bit eligible(bir_lookup look);
      bir_lookup list [$];
      if (look.done) return 0;
      list = pend[look.set_key];
      foreach (list[i]) begin
        bir_lookup other;
        other = list[i];
        if (other.serial >= look.serial) continue;
        if (!other.done && other.link == look.link && other.cls == look.cls &&
            other.hdr.addr == look.hdr.addr) return 0;
      end
      return 1;
    endfunction

    // Tentative verdict with an undo record; returns the verdict
    function int try_apply(bir_lookup look, ref msg_t outs[$]);
      undo_t u;
      int v;
      int err;
      u.look = look;
      u.had_entry = entries.exists(look.hdr.addr);
      if (u.had_entry) u.entry = entries[look.hdr.addr];
      u.fill = fill.exists(look.set_key) ? fill[look.set_key] : 0;
      u.owed_size = owed.size();
      outs.delete();
      v = apply(look, outs, err);
      if (v == V_RETRY) return v;
      u.errors_kind = err;
      undo_stack.push_back(u);
      look.done = 1;
      look.verdict = v;
      return v;
    endfunction

    function void undo_last();
      undo_t u;
      u = undo_stack.pop_back();
      if (u.had_entry) entries[u.look.hdr.addr] = u.entry;
      else if (entries.exists(u.look.hdr.addr)) entries.delete(u.look.hdr.addr);
      fill[u.look.set_key] = u.fill;
      while (owed.size() > u.owed_size) void'(owed.pop_back());
      u.look.done = 0;
    endfunction

    // Makes the tentative verdicts final: counts, errors, open lists
    function void commit_all();
      foreach (undo_stack[i]) begin
        undo_t u;
        u = undo_stack[i];
        bank_finals++;
        verdicts[u.look.verdict]++;
        if (u.look.hdr.addr == trace_line)
          $display("  trace @%0d verdict %0d link %0d op %h tag %h", now, u.look.verdict, u.look.link,
                   u.look.hdr.opcode, u.look.hdr.tag);
        if (u.errors_kind >= 0) error(u.errors_kind, u.look.link);
        prune(u.look);
      end
      undo_stack.delete();
    endfunction

    function void prune(bir_lookup look);
      bir_lookup keep [$];
      bir_lookup list [$];
      int queue;
      list = pend[look.set_key];
      foreach (list[i]) if (!list[i].done) keep.push_back(list[i]);
      if (keep.size() == 0) pend.delete(look.set_key);
      else pend[look.set_key] = keep;
      queue = look.link * 2 + look.cls;
      keep.delete();
      foreach (queue_list[queue][i]) if (!queue_list[queue][i].done) keep.push_back(queue_list[queue][i]);
      queue_list[queue] = keep;
    endfunction

    function bit same_msg(msg_t a, msg_t b);
      return a.link == b.link && a.cls == b.cls && a.hdr == b.hdr;
    endfunction

    // Answers to one host for one line leave in verdict order
    function bit answer_blocked(msg_t m, int earlier);
      if (m.link >= 8 || m.cls != 0) return 0;
      for (int i = 0; i < earlier; i++)
        if (owed[i].link == m.link && owed[i].cls == 0 && owed[i].hdr.addr == m.hdr.addr) return 1;
      return 0;
    endfunction

    // Only lookups of the observed line change its outcome; a full set is
    // handled by the freeing lookups above. A Blk header depends on each of its lines.
    function bit relevant(bir_lookup look, msg_t m);
      return look.hdr.addr >= m.hdr.addr && look.hdr.addr < m.hdr.addr + 34'(form_size(m.hdr.len));
    endfunction

    // Search for up to depth earlier verdicts that let one lookup produce m
    function bit search(msg_t m, int depth);
      bir_lookup cands [$];
      for (int i = 0; i < form_size(m.hdr.len); i++) begin
        int key;
        bir_lookup list [$];
        key = set_key(m.hdr.addr + 34'(i));
        if (!pend.exists(key)) continue;
        list = pend[key];
        foreach (list[j]) if (eligible(list[j])) cands.push_back(list[j]);
      end
      foreach (cands[i]) begin
        msg_t outs [$];
        int v;
        int hit;
        if (depth > 0 && !relevant(cands[i], m)) continue;
        v = try_apply(cands[i], outs);
        if (v == V_RETRY) continue;
        hit = -1;
        foreach (outs[j]) if (hit < 0 && same_msg(outs[j], m)) hit = j;
        if (depth == 0) begin
          if (hit >= 0) begin
            outs.delete(hit);
            foreach (outs[j]) owed.push_back(outs[j]);
            return 1;
          end
        end else if (hit < 0) begin
          foreach (outs[j]) owed.push_back(outs[j]);
          if (search(m, depth - 1)) return 1;
        end
        undo_last();
      end
      return 0;
    endfunction

    // ------------------------------------------------------------------------
    // Observation of one outgoing header
    // ------------------------------------------------------------------------
    function void observe(msg_t m);
      if (m.hdr.addr == trace_line) $display("  trace @%0d observe %s", now, msg_text(m));
      foreach (owed[i]) begin
        if (same_msg(owed[i], m)) begin
          if (answer_blocked(m, i)) fail({"answer overtook an earlier answer for its line: ", msg_text(m)});
          owed.delete(i);
          return;
        end
      end
      for (int depth = 0; depth <= max_depth; depth++) begin
        if (search(m, depth)) begin
          if (answer_blocked(m, owed.size())) fail({"answer overtook an earlier answer for its line: ", msg_text(m)});
          commit_all();
          return;
        end
      end
      dump_line(m.hdr.addr);
      fail({"unexpected header ", msg_text(m)});
    endfunction

    // ------------------------------------------------------------------------
    // Settling lookups whose verdict shows at no port
    // ------------------------------------------------------------------------
    // Every lookup of one link and class has its final verdict. Only verdicts that
    // show at no port are applied here, since headers of earlier verdicts elsewhere
    // may still be on their way out.
    function void settle_queue(int link, int cls);
      bir_lookup list [$];
      list = queue_list[link * 2 + cls];
      foreach (list[i]) begin
        msg_t outs [$];
        int v;
        if (!eligible(list[i])) continue;
        v = try_apply(list[i], outs);
        if (v == V_RETRY) continue;
        if (outs.size() != 0) undo_last();
      end
      commit_all();
    endfunction

    // Applies every open lookup that can take a verdict now
    function void settle_all();
      bit progress;
      do begin
        bir_lookup list [$];
        progress = 0;
        foreach (pend[k]) begin
          bir_lookup part [$];
          part = pend[k];
          foreach (part[i]) list.push_back(part[i]);
        end
        list.sort() with (item.serial);
        foreach (list[i]) begin
          msg_t outs [$];
          if (!eligible(list[i])) continue;
          if (try_apply(list[i], outs) == V_RETRY) continue;
          foreach (outs[j]) owed.push_back(outs[j]);
          progress = 1;
        end
        commit_all();
      end while (progress);
    endfunction

    function int open_count();
      int n;
      n = 0;
      foreach (pend[k]) begin
        bir_lookup part [$];
        part = pend[k];
        n += part.size();
      end
      return n;
    endfunction

    function int open_on(int link, int cls);
      return queue_list[link * 2 + cls].size();
    endfunction

    function void check_settled(string where);
      if (owed.size() != 0) begin
        foreach (owed[i]) $display("  missing: %s", msg_text(owed[i]));
        fail($sformatf("%s: %0d expected headers never left the slice", where, owed.size()));
      end
      if (open_count() != 0) begin
        foreach (pend[k]) begin
          bir_lookup part [$];
          part = pend[k];
          foreach (part[i])
            $display("  open lookup: link %0d class %0d addr %h tag %h", part[i].link, part[i].cls,
                     part[i].hdr.addr, part[i].hdr.tag);
        end
        fail($sformatf("%s: %0d lookups have no final verdict", where, open_count()));
      end
    endfunction

    function int oldest_owed_age();
      int age;
      age = 0;
      foreach (owed[i]) if (int'(now - owed[i].cycle) > age) age = int'(now - owed[i].cycle);
      return age;
    endfunction

    function bit entry_live(bit [33:0] line);
      return entries.exists(line);
    endfunction

    function int live_entries();
      return entries.num();
    endfunction

    function void dump_line(bit [33:0] line);
      int key;
      key = set_key(line);
      $display("  line %h bank %0d set %0d fill %0d", line, key / 256, key % 256,
               fill.exists(key) ? fill[key] : 0);
      foreach (entries[l]) begin
        if (set_key(l) != key) continue;
        $display("  entry %h kind %0d id %h host %0d dev %0d ldid %0d waiter %0d (id %h host %0d dev %0d)",
                 l, entries[l].kind, entries[l].id, entries[l].host, entries[l].dev, entries[l].ldid,
                 entries[l].wkind, entries[l].wid, entries[l].whost, entries[l].wdev);
      end
      if (pend.exists(key)) begin
        bir_lookup list [$];
        list = pend[key];
        foreach (list[i])
          $display("  open lookup link %0d class %0d op %h addr %h tag %h since %0d", list[i].link,
                   list[i].cls, list[i].hdr.opcode, list[i].hdr.addr, list[i].hdr.tag, list[i].arrive);
      end
      foreach (owed[i]) if (set_key(owed[i].hdr.addr) == key) $display("  owed %s", msg_text(owed[i]));
    endfunction

  endclass

endpackage
