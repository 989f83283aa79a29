// =================================================================
// lenok_bench_pkg.sv  bench messages, L2 models and scoreboard
// =================================================================

package lenok_bench_pkg;

  // =================================================================
  // Sizes and codes
  // =================================================================

  localparam int NUM_L2       = 16;
  localparam int NUM_BANKS    = 8;
  localparam int NUM_WAYS     = 4;
  localparam int NUM_ENTRIES  = 24;
  localparam int MAX_VERSION  = 4095;
  localparam int MAX_COUNT    = 15;

  // A request may still see an entry as held this many cycles after the
  // port event that ends it, while the end travels into the bank.
  localparam int END_SLACK    = 32;

  // Longest wait of a request's messages for the other lane's requests to its
  // set, after which the request is checked on the directory as it stands
  localparam int ORDER_SLACK  = 64;

  localparam int OP_ACQUIRE   = 0;
  localparam int OP_RELEASE   = 1;
  localparam int OP_READ      = 2;
  localparam int OP_CLEAN     = 3;

  localparam int ACQ_CURRENT  = 0;
  localparam int ACQ_STALE    = 1;
  localparam int REL_ACK      = 2;
  localparam int READ_MEMORY  = 3;
  localparam int FORWARD      = 4;
  localparam int PULL         = 5;
  localparam int RECALL       = 6;
  localparam int RETRY        = 7;
  localparam int CLEAN_ACK    = 8;

  // Outcome kinds of the interface specification, section 4.2
  localparam int K_ACQ_MISS     = 0;
  localparam int K_ACQ_CURRENT  = 1;
  localparam int K_ACQ_STALE    = 2;
  localparam int K_READ_MEMORY  = 3;
  localparam int K_FORWARD      = 4;
  localparam int K_MERGE        = 5;
  localparam int K_CLEAN_MISS   = 6;
  localparam int K_CLEAN        = 7;
  localparam int K_ALLOCATE     = 8;
  localparam int K_EVICT        = 9;
  localparam int K_WRAP         = 10;
  localparam int K_SOLE         = 11;
  localparam int K_OWNER_RECALL = 12;
  localparam int K_CONCURRENT   = 13;

  typedef struct packed {
    logic [31:0] reserved;
    logic [11:0] seen;
    logic [37:0] line;
    logic [7:0]  txn;
    logic [3:0]  src;
    logic [1:0]  op;
  } request_t;

  typedef struct packed {
    logic        flag_b;
    logic        flag_a;
    logic [7:0]  tag;
    logic [15:0] owners;
    logic [11:0] version;
    logic [37:0] line;
    logic [7:0]  txn;
    logic [3:0]  req;
    logic [3:0]  dest;
    logic [3:0]  code;
  } response_t;

  // =================================================================
  // Address and data functions
  // =================================================================

  function automatic int region_of(logic [37:0] line);
    return int'(line[37:6]);
  endfunction

  function automatic int bank_of(logic [37:0] line);
    return int'(line[8:6]);
  endfunction

  function automatic int set_key_of(logic [37:0] line);
    return int'(line[16:6]);
  endfunction

  function automatic int region_set_key(int region);
    return region & 32'h7FF;
  endfunction

  function automatic logic [37:0] region_base(int region);
    return {region[31:0], 6'd0};
  endfunction

  function automatic logic [37:0] make_line(int bank, int set_index, int tag, int index);
    logic [37:0] line;
    line        = '0;
    line[5:0]   = index[5:0];
    line[8:6]   = bank[2:0];
    line[16:9]  = set_index[7:0];
    line[37:17] = tag[20:0];
    return line;
  endfunction

  // Contents of a line that no L2 has written back (the reference model uses the same rule)
  function automatic logic [511:0] memory_line_initial(logic [37:0] line);
    logic [511:0] data;
    logic [63:0]  wide;
    for (int i = 0; i < 64; i++) begin
      wide            = 64'(line) * 31 + 64'(i) * 7;
      data[i*8 +: 8]  = wide[7:0];
    end
    return data;
  endfunction

  function automatic logic [511:0] byte_mask_bits(logic [63:0] mask);
    logic [511:0] bits;
    for (int i = 0; i < 64; i++) begin
      bits[i*8 +: 8] = {8{mask[i]}};
    end
    return bits;
  endfunction

  // Bytes that a port must ignore are driven with random values
  function automatic logic [255:0] random_beat();
    logic [255:0] value;
    for (int i = 0; i < 8; i++) begin
      value[i*32 +: 32] = $urandom;
    end
    return value;
  endfunction

  function automatic int popcount16(logic [15:0] value);
    int count;
    count = 0;
    for (int i = 0; i < 16; i++) begin
      count += int'(value[i]);
    end
    return count;
  endfunction

  function automatic string code_name(int code);
    case (code)
      ACQ_CURRENT: return "ACQ_CURRENT";
      ACQ_STALE:   return "ACQ_STALE";
      REL_ACK:     return "REL_ACK";
      READ_MEMORY: return "READ_MEMORY";
      FORWARD:     return "FORWARD";
      PULL:        return "PULL";
      RECALL:      return "RECALL";
      RETRY:       return "RETRY";
      CLEAN_ACK:   return "CLEAN_ACK";
      default:     return $sformatf("CODE%0d", code);
    endcase
  endfunction

  function automatic string op_name(int op);
    case (op)
      OP_ACQUIRE: return "ACQUIRE";
      OP_RELEASE: return "RELEASE";
      OP_READ:    return "READ";
      default:    return "CLEAN";
    endcase
  endfunction

  function automatic string response_text(response_t m);
    return $sformatf("%s dest=%0d req=%0d txn=%0h line=%h version=%0d owners=%h tag=%h flag_a=%0d flag_b=%0d",
                     code_name(int'(m.code)), m.dest, m.req, m.txn, m.line, m.version, m.owners, m.tag,
                     m.flag_a, m.flag_b);
  endfunction

  function automatic string request_text(request_t r);
    return $sformatf("%s src=%0d txn=%0h line=%h seen=%0d", op_name(int'(r.op)), r.src, r.txn, r.line,
                     r.seen);
  endfunction

  // =================================================================
  // Error count shared by every check
  // =================================================================

  // The first 40 failures of each case are printed
  class check_log;
    static int    errors       = 0;
    static int    printed      = 0;
    static string case_name    = "startup";
    static string printed_case = "startup";

    static function void fail(string text);
      errors++;
      if (case_name != printed_case) begin
        printed      = 0;
        printed_case = case_name;
      end
      printed++;
      if (printed <= 40) begin
        $display("CHECK FAIL [%s] t=%0t %s", case_name, $realtime, text);
      end
    endfunction

    static function void expect_equal(string what, longint seen, longint wanted);
      if (seen != wanted) begin
        fail($sformatf("%s: got %0h, expected %0h", what, seen, wanted));
      end
    endfunction
  endclass

  // =================================================================
  // Records of the scoreboard
  // =================================================================

  class request_record;
    request_t msg;
    int       lane;
    int       bank;
    int       set_key;
    longint   accept_tick;
    longint   order;
  endclass

  class observed_message;
    response_t msg;
    int        port;
    longint    tick;
    longint    serial;
  endclass

  class entry_record;
    int            kind;
    int            bank;
    int            number;
    int            region;
    int            victim;
    bit            has_victim;
    request_record origin;
    logic [15:0]   targets;
    int            answers_owed;
    bit            answers_done;
    longint        answers_tick;
    bit            ended;
    longint        end_tick;
    bit            released;
    longint        release_tick;
    longint        start_tick;
    logic [511:0]  merged;
    logic [63:0]   valid;
    bit            beat0_seen;
  endclass

  class expectation;
    response_t     msg;
    int            bank;
    int            lane;
    bit            ordered;
    bit            check_tag;
    entry_record   entry;
    string         cause;
  endclass

  class pull_event;
    logic [7:0]   tag;
    logic [255:0] data;
    logic [31:0]  mask;
    logic         beat;
    logic         last;
    logic         done;
    longint       tick;
  endclass

  class reply_event;
    logic [255:0] data;
    logic [31:0]  mask;
    logic [3:0]   dest;
    logic [7:0]   txn;
    logic [37:0]  addr;
    logic         beat;
    logic         last;
    longint       tick;
  endclass

  class pull_answer;
    logic [7:0]   tag;
    logic         done;
    logic         done_last;
    int           beats;
    logic [255:0] data [2];
    logic [31:0]  mask [2];
    logic         beat [2];
    int           sent;
    longint       ready_tick;
  endclass

  // =================================================================
  // Scoreboard: directory, in-flight entries and expected messages
  // =================================================================

  class slice_model;

    // Directory of every bank, keyed by region
    int            version_of [int];
    logic [15:0]   owners_of  [int];
    int            count_of   [int];
    int            set_used   [int];

    // Accepted requests not yet explained, per bank and lane
    request_record pending [NUM_BANKS][2][$];

    observed_message pool [$];
    expectation      outstanding [$];
    entry_record     entries [$];
    pull_event       answers [$];
    reply_event      replies [$];

    longint        last_serial [NUM_BANKS][NUM_L2][2];
    longint        request_sequence;
    longint        now;

    // Statistics read by the tests
    int            resolved_count;
    int            retry_count;
    int            kind_count [14];
    int            latency_max;
    int            latency_samples;
    bit            measure_latency;
    int            victim_region;
    bit            victim_valid;

    function new();
      clear();
    endfunction

    function void clear();
      version_of.delete();
      owners_of.delete();
      count_of.delete();
      set_used.delete();
      for (int b = 0; b < NUM_BANKS; b++) begin
        for (int l = 0; l < 2; l++) begin
          pending[b][l].delete();
          for (int d = 0; d < NUM_L2; d++) begin
            last_serial[b][d][l] = -1;
          end
        end
      end
      pool.delete();
      outstanding.delete();
      entries.delete();
      answers.delete();
      replies.delete();
      request_sequence = 0;
      victim_valid     = 0;
    endfunction

    // =================================================================
    // Port events
    // =================================================================

    function void request_accepted(int lane, request_t msg, longint tick);
      request_record record;
      record             = new();
      record.msg         = msg;
      record.lane        = lane;
      record.bank        = bank_of(msg.line);
      record.set_key     = set_key_of(msg.line);
      record.accept_tick = tick;
      record.order       = request_sequence++;
      if (int'(msg.src[0]) != lane) begin
        check_log::fail($sformatf("bench sent L2 %0d on lane %0d", msg.src, lane));
      end
      pending[record.bank][lane].push_back(record);
    endfunction

    function void response_seen(int port, response_t msg, longint tick, longint serial);
      observed_message item;
      if (int'(msg.dest[0]) != port) begin
        check_log::fail($sformatf("response port %0d carries %s", port, response_text(msg)));
      end
      if (msg.code > CLEAN_ACK) begin
        check_log::fail($sformatf("undefined response code: %s", response_text(msg)));
      end
      item        = new();
      item.msg    = msg;
      item.port   = port;
      item.tick   = tick;
      item.serial = serial;
      if (!match_outstanding(item)) begin
        pool.push_back(item);
      end
    endfunction

    function void answer_accepted(pull_event item);
      answers.push_back(item);
    endfunction

    function void reply_accepted(reply_event item);
      replies.push_back(item);
    endfunction

    // =================================================================
    // Directory queries
    // =================================================================

    function bit present(int region);
      return version_of.exists(region);
    endfunction

    function int classify(request_record h);
      int          region;
      logic [15:0] others;
      region = region_of(h.msg.line);
      case (int'(h.msg.op))
        OP_ACQUIRE: begin
          if (!present(region)) return K_ACQ_MISS;
          return (int'(h.msg.seen) == version_of[region]) ? K_ACQ_CURRENT : K_ACQ_STALE;
        end
        OP_READ: begin
          if (!present(region)) return K_READ_MEMORY;
          others = owners_of[region] & ~(16'd1 << h.msg.src);
          if (others == 0) return K_READ_MEMORY;
          if (popcount16(others) == 1) return K_FORWARD;
          return K_MERGE;
        end
        OP_CLEAN: begin
          return present(region) ? K_CLEAN : K_CLEAN_MISS;
        end
        default: begin
          if (!present(region)) begin
            return (used_ways(region) < NUM_WAYS) ? K_ALLOCATE : K_EVICT;
          end
          if (version_of[region] == MAX_VERSION) return K_WRAP;
          others = owners_of[region] & ~(16'd1 << h.msg.src);
          if (others == 0) return K_SOLE;
          if (count_of[region] == MAX_COUNT ||
              int'(h.msg.seen) > version_of[region] - count_of[region]) return K_OWNER_RECALL;
          return K_CONCURRENT;
        end
      endcase
    endfunction

    function int used_ways(int region);
      int key;
      key = region_set_key(region);
      return set_used.exists(key) ? set_used[key] : 0;
    endfunction

    function void add_region(int region, int version, logic [15:0] owners, int count);
      int key;
      key = region_set_key(region);
      if (!present(region)) begin
        set_used[key] = used_ways(region) + 1;
      end
      version_of[region] = version;
      owners_of[region]  = owners;
      count_of[region]   = count;
    endfunction

    function void remove_region(int region);
      int key;
      key = region_set_key(region);
      if (present(region)) begin
        set_used[key] = used_ways(region) - 1;
        version_of.delete(region);
        owners_of.delete(region);
        count_of.delete(region);
      end
    endfunction

    // Regions of one set, found by a scan (only evictions need it)
    function void set_members(int key, ref int members [$]);
      members.delete();
      foreach (version_of[region]) begin
        if (region_set_key(region) == key) begin
          members.push_back(region);
        end
      end
    endfunction

    function bit needs_entry(int kind);
      return kind == K_MERGE || kind == K_EVICT || kind == K_WRAP || kind == K_OWNER_RECALL;
    endfunction

    function bit recall_kind(int kind);
      return kind == K_EVICT || kind == K_WRAP || kind == K_OWNER_RECALL;
    endfunction

    // =================================================================
    // In-flight entries seen from the ports
    // =================================================================

    function bit holds(entry_record e, int region);
      return e.region == region || (e.has_victim && e.victim == region);
    endfunction

    // The entry may still have been held when h was performed. A recall entry is
    // held until its release is acknowledged, a merge until beat 1 is accepted.
    function bit possibly_live(entry_record e, request_record h);
      return !e.released || e.release_tick + END_SLACK >= h.accept_tick;
    endfunction

    // The entry was surely held when h was performed, which happened before observed_tick
    function bit surely_live(entry_record e, request_record h, longint observed_tick);
      bit started_before;
      started_before = (e.origin.lane == h.lane) || (e.start_tick <= h.accept_tick);
      return started_before && (!e.ended || e.end_tick >= observed_tick);
    endfunction

    function bit region_possibly_held(request_record h, int region);
      foreach (entries[i]) begin
        if (entries[i].bank == h.bank && holds(entries[i], region) && possibly_live(entries[i], h)) return 1;
      end
      return 0;
    endfunction

    function bit region_surely_held(request_record h, int region, longint observed_tick);
      foreach (entries[i]) begin
        if (entries[i].bank == h.bank && holds(entries[i], region) &&
            surely_live(entries[i], h, observed_tick)) return 1;
      end
      return 0;
    endfunction

    function bit table_possibly_full(request_record h);
      int count;
      count = 0;
      foreach (entries[i]) begin
        if (entries[i].bank == h.bank && possibly_live(entries[i], h)) begin
          count += entries[i].has_victim ? 2 : 1;
        end
      end
      foreach (pending[h.bank][1 - h.lane][i]) begin
        if (pending[h.bank][1 - h.lane][i].msg.op inside {OP_READ, OP_RELEASE}) count++;
      end
      return count >= NUM_ENTRIES;
    endfunction

    function bit table_surely_full(request_record h, longint observed_tick);
      int count;
      count = 0;
      foreach (entries[i]) begin
        if (entries[i].bank == h.bank && surely_live(entries[i], h, observed_tick)) count++;
      end
      return count >= NUM_ENTRIES;
    endfunction

    function bit retry_permitted(request_record h, int kind);
      int region;
      int members [$];
      bit all_held;
      region = region_of(h.msg.line);
      if (region_possibly_held(h, region)) return 1;
      if (needs_entry(kind) && table_possibly_full(h)) return 1;
      if (kind == K_EVICT) begin
        set_members(region_set_key(region), members);
        all_held = 1;
        foreach (members[i]) begin
          if (!region_possibly_held(h, members[i])) all_held = 0;
        end
        if (all_held) return 1;
      end
      return 0;
    endfunction

    // =================================================================
    // Matching observed messages
    // =================================================================

    function bit same_identity(response_t a, response_t b);
      if (a.code != b.code || a.dest != b.dest) return 0;
      if (a.code == RECALL) return a.line == b.line && a.flag_a == b.flag_a;
      return a.req == b.req && a.txn == b.txn && a.line == b.line;
    endfunction

    function void compare_fields(expectation e, observed_message o);
      response_t want;
      response_t got;
      want = e.msg;
      got  = o.msg;
      if (got.code != RECALL && (got.req != want.req || got.txn != want.txn)) begin
        check_log::fail($sformatf("%s: req/txn: got %s, expected %s", e.cause, response_text(got),
                                  response_text(want)));
      end
      if (got.version != want.version || got.owners != want.owners || got.flag_a != want.flag_a ||
          got.flag_b != want.flag_b || got.line != want.line) begin
        check_log::fail($sformatf("%s: got %s, expected %s", e.cause, response_text(got), response_text(want)));
      end
      if (e.check_tag && got.tag != want.tag) begin
        check_log::fail($sformatf("%s: tag %h, expected %h: %s", e.cause, got.tag, want.tag,
                                  response_text(got)));
      end
      if (!e.check_tag && got.tag != 0) begin
        check_log::fail($sformatf("%s: tag must be 0: %s", e.cause, response_text(got)));
      end
      if (e.ordered) begin
        check_order(e.bank, int'(got.dest), e.lane, o, e.cause);
      end
      if (e.entry != null && want.code == REL_ACK) begin
        e.entry.released     = 1;
        e.entry.release_tick = o.tick;
      end
    endfunction

    function void check_order(int bank, int dest, int lane, observed_message o, string cause);
      if (o.serial < last_serial[bank][dest][lane]) begin
        check_log::fail($sformatf("%s: %s overtook a later message from bank %0d to L2 %0d", cause,
                                  response_text(o.msg), bank, dest));
      end else begin
        last_serial[bank][dest][lane] = o.serial;
      end
    endfunction

    function bit match_outstanding(observed_message o);
      foreach (outstanding[i]) begin
        if (same_identity(outstanding[i].msg, o.msg) &&
            (!outstanding[i].check_tag || outstanding[i].msg.tag == o.msg.tag || o.msg.code != RECALL)) begin
          compare_fields(outstanding[i], o);
          outstanding.delete(i);
          return 1;
        end
      end
      return 0;
    endfunction

    // Look for e in the pool, else keep it outstanding. A message of the same
    // request with another code or destination is reported in its place.
    function void expect_message(expectation e);
      foreach (pool[i]) begin
        if (same_identity(e.msg, pool[i].msg) &&
            (!e.check_tag || e.msg.tag == pool[i].msg.tag || e.msg.code != RECALL)) begin
          compare_fields(e, pool[i]);
          pool.delete(i);
          return;
        end
      end
      if (e.msg.code != RECALL) begin
        foreach (pool[i]) begin
          if (pool[i].msg.code != RECALL && pool[i].msg.req == e.msg.req && pool[i].msg.txn == e.msg.txn &&
              pool[i].msg.line == e.msg.line && (pool[i].msg.dest == e.msg.dest || pool[i].msg.code != e.msg.code)) begin
            check_log::fail($sformatf("%s: got %s, expected %s", e.cause, response_text(pool[i].msg),
                                      response_text(e.msg)));
            pool.delete(i);
            return;
          end
        end
      end
      outstanding.push_back(e);
    endfunction

    function expectation make_expectation(request_record h, int code, int dest, string cause);
      expectation e;
      e              = new();
      e.msg          = '0;
      e.msg.code     = code[3:0];
      e.msg.dest     = dest[3:0];
      e.msg.req      = h.msg.src;
      e.msg.txn      = h.msg.txn;
      e.msg.line     = h.msg.line;
      e.bank         = h.bank;
      e.lane         = h.lane;
      e.ordered      = 1;
      e.check_tag    = 0;
      e.cause        = $sformatf("%s (%s)", request_text(h.msg), cause);
      return e;
    endfunction

    function int find_identity(request_record h, bit want_retry);
      foreach (pool[i]) begin
        if (pool[i].msg.code != RECALL && pool[i].msg.req == h.msg.src && pool[i].msg.txn == h.msg.txn &&
            pool[i].msg.line == h.msg.line && ((pool[i].msg.code == RETRY) == want_retry)) begin
          return i;
        end
      end
      return -1;
    endfunction

    // RECALL in the pool that can start the entry of h
    function int find_recall(request_record h, int kind);
      int region;
      int members [$];
      region = region_of(h.msg.line);
      foreach (pool[i]) begin
        if (pool[i].msg.code == RECALL && int'(pool[i].msg.tag[7:5]) == h.bank) begin
          if (kind == K_EVICT) begin
            if (pool[i].msg.flag_a && region_set_key(region_of(pool[i].msg.line)) == region_set_key(region) &&
                region_of(pool[i].msg.line) != region) return i;
          end else if (region_of(pool[i].msg.line) == region && pool[i].msg.flag_a == (kind == K_WRAP)) begin
            return i;
          end
        end
      end
      return -1;
    endfunction

    function bit recall_reached(int index, int dest);
      foreach (pool[i]) begin
        if (pool[i].msg.code == RECALL && pool[i].msg.tag == pool[index].msg.tag &&
            pool[i].msg.line == pool[index].msg.line && int'(pool[i].msg.dest) == dest) return 1;
      end
      return 0;
    endfunction

    // =================================================================
    // Resolution of accepted requests in performance order
    // =================================================================

    function void update();
      bit progress;
      do begin
        progress = 0;
        for (int b = 0; b < NUM_BANKS; b++) begin
          for (int l = 0; l < 2; l++) begin
            if (pending[b][l].size() > 0 && lane_may_go(b, l)) begin
              if (resolve(pending[b][l][0])) begin
                void'(pending[b][l].pop_front());
                progress = 1;
              end
            end
          end
        end
        if (consume_answers()) progress = 1;
        if (consume_replies()) progress = 1;
      end while (progress);
    endfunction

    // =================================================================
    // Order of the two lanes on one set
    // =================================================================

    // The ports do not show in which order a bank performed requests of both
    // lanes to one set, because the lanes take turns for its last credit. The
    // head of a lane therefore waits for the other lane's requests to its set
    // that can have been performed before it, and goes first only when its
    // messages fit the directory as it stands. A request that changes the
    // directory lets one that only reads it, and fits, go first.
    function bit lane_may_go(int b, int l);
      request_record h;
      request_record g;
      int            index;
      longint        tick;
      bit            fits;
      h     = pending[b][l][0];
      index = first_message(h);
      if (index < 0) return 1;
      tick = pool[index].tick;
      if (now > tick + ORDER_SLACK) return 1;
      fits = fits_directory(h);
      foreach (pending[b][1 - l][i]) begin
        g = pending[b][1 - l][i];
        if (g.set_key != h.set_key || g.accept_tick >= tick) continue;
        if (first_message(g) < 0) begin
          if (!fits || changes_directory(h)) return 0;
        end else if (fits_directory(g)) begin
          if (!fits) return 0;
          if (changes_directory(h) && !changes_directory(g)) return 0;
        end
        if (changes_directory(g)) break;
      end
      return 1;
    endfunction

    // Pool index of the first message that h caused, or -1
    function int first_message(request_record h);
      int index;
      index = find_identity(h, 1);
      if (index < 0) index = find_identity(h, 0);
      if (index >= 0) return index;
      foreach (pool[i]) begin
        if (pool[i].msg.code == RECALL && int'(pool[i].msg.tag[7:5]) == h.bank &&
            region_set_key(region_of(pool[i].msg.line)) == h.set_key) return i;
      end
      return -1;
    endfunction

    function bit changes_directory(request_record h);
      if (find_identity(h, 1) >= 0) return 0;
      return h.msg.op inside {OP_RELEASE, OP_CLEAN} || classify(h) == K_MERGE;
    endfunction

    // The first message of h agrees with the directory as it stands
    function bit fits_directory(request_record h);
      int          kind;
      int          region;
      int          index;
      response_t   got;
      logic [15:0] own;
      logic [15:0] others;
      region = region_of(h.msg.line);
      kind   = classify(h);
      own    = 16'd1 << h.msg.src;
      if (find_identity(h, 1) >= 0) return retry_permitted(h, kind);
      if (recall_kind(kind)) return find_recall(h, kind) >= 0;
      index = find_identity(h, 0);
      if (index < 0) return 0;
      got = pool[index].msg;
      case (kind)
        K_ACQ_MISS:    return got.code == ACQ_STALE && got.version == 0 && got.owners == 0 && got.flag_a;
        K_ACQ_CURRENT: return got.code == ACQ_CURRENT && int'(got.version) == version_of[region] &&
                              got.owners == owners_of[region];
        K_ACQ_STALE:   return got.code == ACQ_STALE && int'(got.version) == version_of[region] &&
                              got.owners == owners_of[region];
        K_READ_MEMORY: return got.code == READ_MEMORY;
        K_FORWARD, K_MERGE: begin
          others = owners_of[region] & ~own;
          return got.code == ((kind == K_FORWARD) ? FORWARD : PULL) && others[got.dest];
        end
        K_CLEAN_MISS:  return got.code == CLEAN_ACK && got.version == 0 && got.owners == 0;
        K_CLEAN:       return got.code == CLEAN_ACK && int'(got.version) == version_of[region] &&
                              got.owners == (owners_of[region] & ~own);
        K_ALLOCATE:    return got.code == REL_ACK && got.version == 1 && got.owners == own;
        K_SOLE:        return got.code == REL_ACK && int'(got.version) == version_of[region] + 1 && got.owners == own;
        default:       return got.code == REL_ACK && int'(got.version) == version_of[region] + 1 &&
                              got.owners == (owners_of[region] | own);
      endcase
    endfunction

    function bit resolve(request_record h);
      int          kind;
      bit          retry_ok;
      int          retry_index;
      int          identity;
      int          recall_index;
      int          region;
      expectation  e;
      region      = region_of(h.msg.line);
      kind        = classify(h);
      retry_ok    = retry_permitted(h, kind);
      retry_index = find_identity(h, 1);

      // RETRY
      if (retry_index >= 0) begin
        e = make_expectation(h, RETRY, int'(h.msg.src), "RETRY");
        if (!retry_ok) begin
          check_log::fail($sformatf("%s answered RETRY with region free and an entry free (outcome kind %0d, accepted at cycle %0d)",
                                    request_text(h.msg), kind, h.accept_tick));
          describe_bank(h);
        end
        compare_fields(e, pool[retry_index]);
        pool.delete(retry_index);
        retry_count++;
        resolved_count++;
        return 1;
      end

      identity = find_identity(h, 0);
      if (!recall_kind(kind)) begin
        if (identity < 0) return 0;
        check_performed(h, kind, pool[identity].tick);
        perform(h, kind, pool[identity]);
        return 1;
      end

      // Releases that start with a recall
      recall_index = find_recall(h, kind);
      if (recall_index < 0) begin
        if (identity >= 0) begin
          check_log::fail($sformatf("%s acknowledged without the recall that it needs: %s",
                                    request_text(h.msg), response_text(pool[identity].msg)));
          pool.delete(identity);
          resolved_count++;
          return 1;
        end
        return 0;
      end
      if (retry_ok && identity < 0 && !(kind != K_OWNER_RECALL && recall_reached(recall_index, int'(h.msg.src)))) begin
        return 0;
      end
      check_performed(h, kind, pool[recall_index].tick);
      start_recall(h, kind, recall_index);
      return 1;
    endfunction

    function void describe_bank(request_record h);
      foreach (entries[i]) begin
        if (entries[i].bank == h.bank) begin
          $display("  entry %0d kind %0d region %h victim %h ended %0d end %0d start %0d answers %0d/%0d for %s",
                   entries[i].number, entries[i].kind, region_base(entries[i].region),
                   entries[i].has_victim ? region_base(entries[i].victim) : 38'd0, entries[i].ended,
                   entries[i].end_tick, entries[i].start_tick, entries[i].answers_done, entries[i].answers_owed,
                   request_text(entries[i].origin.msg));
        end
      end
      foreach (pending[h.bank][1 - h.lane][i]) begin
        $display("  other lane: %s accepted %0d", request_text(pending[h.bank][1 - h.lane][i].msg),
                 pending[h.bank][1 - h.lane][i].accept_tick);
      end
    endfunction

    function void check_performed(request_record h, int kind, longint observed_tick);
      if (region_surely_held(h, region_of(h.msg.line), observed_tick)) begin
        check_log::fail($sformatf("%s performed while its region is held by an in-flight entry (RETRY expected)",
                                  request_text(h.msg)));
      end
      if (needs_entry(kind) && table_surely_full(h, observed_tick)) begin
        check_log::fail($sformatf("%s took an in-flight entry while all %0d were held (RETRY expected)",
                                  request_text(h.msg), NUM_ENTRIES));
      end
    endfunction

    function void perform(request_record h, int kind, observed_message first);
      int          region;
      logic [15:0] others;
      logic [15:0] owners;
      int          version;
      int          count;
      expectation  e;
      entry_record entry;
      region = region_of(h.msg.line);
      resolved_count++;
      kind_count[kind]++;
      if (measure_latency && kind == K_ACQ_CURRENT) begin
        latency_samples++;
        if (int'(first.tick - h.accept_tick) > latency_max) latency_max = int'(first.tick - h.accept_tick);
      end
      case (kind)
        K_ACQ_MISS: begin
          e            = make_expectation(h, ACQ_STALE, int'(h.msg.src), "not in directory");
          e.msg.flag_a = 1;
          expect_message(e);
        end
        K_ACQ_CURRENT, K_ACQ_STALE: begin
          e             = make_expectation(h, (kind == K_ACQ_CURRENT) ? ACQ_CURRENT : ACQ_STALE, int'(h.msg.src),
                                           "acquire");
          e.msg.version = version_of[region][11:0];
          e.msg.owners  = owners_of[region];
          expect_message(e);
        end
        K_READ_MEMORY: begin
          expect_message(make_expectation(h, READ_MEMORY, int'(h.msg.src), "no other owner"));
        end
        K_FORWARD: begin
          others = owners_of[region] & ~(16'd1 << h.msg.src);
          for (int n = 0; n < NUM_L2; n++) begin
            if (others[n]) expect_message(make_expectation(h, FORWARD, n, "one other owner"));
          end
        end
        K_MERGE: begin
          others             = owners_of[region] & ~(16'd1 << h.msg.src);
          entry              = new_entry(h, kind, region, first);
          entry.targets      = others;
          entry.answers_owed = popcount16(others);
          if (first.msg.code != PULL) begin
            check_log::fail($sformatf("%s: merge expected, first message %s", request_text(h.msg),
                                      response_text(first.msg)));
          end
          for (int n = 0; n < NUM_L2; n++) begin
            if (others[n]) begin
              e           = make_expectation(h, PULL, n, "merge");
              e.msg.tag   = entry.number[7:0] | 8'(h.bank << 5);
              e.check_tag = 1;
              e.entry     = entry;
              expect_message(e);
            end
          end
        end
        K_CLEAN_MISS: begin
          expect_message(make_expectation(h, CLEAN_ACK, int'(h.msg.src), "clean, not in directory"));
        end
        K_CLEAN: begin
          owners_of[region] = owners_of[region] & ~(16'd1 << h.msg.src);
          if (owners_of[region] == 0) count_of[region] = 0;
          e             = make_expectation(h, CLEAN_ACK, int'(h.msg.src), "clean");
          e.msg.version = version_of[region][11:0];
          e.msg.owners  = owners_of[region];
          expect_message(e);
        end
        K_ALLOCATE: begin
          add_region(region, 1, 16'd1 << h.msg.src, 1);
          e             = make_expectation(h, REL_ACK, int'(h.msg.src), "release allocates");
          e.msg.version = 12'd1;
          e.msg.owners  = 16'd1 << h.msg.src;
          e.msg.flag_a  = (h.msg.seen == 0);
          expect_message(e);
        end
        K_SOLE, K_CONCURRENT: begin
          version = version_of[region];
          owners  = owners_of[region];
          count   = count_of[region];
          e             = make_expectation(h, REL_ACK, int'(h.msg.src),
                                           (kind == K_SOLE) ? "release, no other owner" : "concurrent release");
          if (kind == K_SOLE) begin
            e.msg.flag_a = (int'(h.msg.seen) == version);
            count        = (owners == 0) ? 1 : ((count < MAX_COUNT) ? count + 1 : MAX_COUNT);
            owners       = 16'd1 << h.msg.src;
          end else begin
            count        = (count < MAX_COUNT) ? count + 1 : MAX_COUNT;
            owners       = owners | (16'd1 << h.msg.src);
          end
          version = version + 1;
          add_region(region, version, owners, count);
          e.msg.version = version[11:0];
          e.msg.owners  = owners;
          expect_message(e);
        end
        default: begin
        end
      endcase
    endfunction

    function entry_record new_entry(request_record h, int kind, int region, observed_message first);
      entry_record entry;
      entry            = new();
      entry.kind       = kind;
      entry.bank       = h.bank;
      entry.number     = int'(first.msg.tag[4:0]);
      entry.region     = region;
      entry.origin     = h;
      entry.start_tick = first.tick;
      entry.merged     = '0;
      entry.valid      = '0;
      if (int'(first.msg.tag[7:5]) != h.bank) begin
        check_log::fail($sformatf("%s: tag %h names bank %0d", response_text(first.msg), first.msg.tag,
                                  first.msg.tag[7:5]));
      end
      if (entry.number >= NUM_ENTRIES) begin
        check_log::fail($sformatf("%s: tag %h names entry %0d of %0d", response_text(first.msg), first.msg.tag,
                                  entry.number, NUM_ENTRIES));
      end
      entries.push_back(entry);
      return entry;
    endfunction

    function void start_recall(request_record h, int kind, int recall_index);
      observed_message first;
      entry_record     entry;
      expectation      e;
      int              region;
      int              members [$];
      first  = pool[recall_index];
      region = region_of(h.msg.line);
      resolved_count++;
      kind_count[kind]++;
      if (kind == K_EVICT && region_surely_held(h, region_of(first.msg.line), first.tick)) begin
        check_log::fail($sformatf("eviction for %s chose region %h, which another entry holds",
                                  request_text(h.msg), first.msg.line));
      end
      entry  = new_entry(h, kind, region, first);
      if (kind == K_OWNER_RECALL) begin
        entry.targets = owners_of[region] & ~(16'd1 << h.msg.src);
      end else begin
        entry.targets = 16'hFFFF;
      end
      if (kind == K_EVICT) begin
        entry.has_victim = 1;
        entry.victim     = region_of(first.msg.line);
        victim_region    = entry.victim;
        victim_valid     = 1;
        if (!present(entry.victim)) begin
          check_log::fail($sformatf("eviction for %s recalls region %h, which is not in the directory",
                                    request_text(h.msg), first.msg.line));
        end
      end
      entry.answers_owed = popcount16(entry.targets);
      for (int n = 0; n < NUM_L2; n++) begin
        if (entry.targets[n]) begin
          e             = make_expectation(h, RECALL, n,
                                           (kind == K_EVICT) ? "eviction" : ((kind == K_WRAP) ? "version wrap" :
                                                                             "owner recall"));
          e.msg.req     = 0;
          e.msg.txn     = 0;
          e.msg.line    = region_base(entry.has_victim ? entry.victim : region);
          e.msg.flag_a  = (kind != K_OWNER_RECALL);
          e.msg.tag     = 8'(entry.number) | 8'(h.bank << 5);
          e.check_tag   = 1;
          e.entry       = entry;
          expect_message(e);
        end
      end
    endfunction

    // =================================================================
    // Owner answers and reply beats
    // =================================================================

    // The entry that an answer names is the latest one with its tag started before it
    function entry_record entry_for_answer(pull_event a);
      entry_record found;
      found = null;
      foreach (entries[i]) begin
        if (entries[i].bank == int'(a.tag[7:5]) && entries[i].number == int'(a.tag[4:0]) &&
            !entries[i].answers_done && entries[i].start_tick <= a.tick &&
            (found == null || entries[i].start_tick > found.start_tick)) found = entries[i];
      end
      return found;
    endfunction

    // Two entries with one tag must not be held at the same time
    function void check_tag_reuse(entry_record entry, longint free_tick);
      foreach (entries[i]) begin
        if (entries[i] != entry && entries[i].bank == entry.bank && entries[i].number == entry.number &&
            entries[i].start_tick > entry.start_tick && entries[i].start_tick <= free_tick) begin
          check_log::fail($sformatf("entry %0d of bank %0d reused at cycle %0d while held for %s until cycle %0d",
                                    entry.number, entry.bank, entries[i].start_tick, request_text(entry.origin.msg),
                                    free_tick));
        end
      end
    endfunction

    function bit consume_answers();
      bit          progress;
      entry_record entry;
      progress = 0;
      for (int i = 0; i < answers.size(); i++) begin
        entry = entry_for_answer(answers[i]);
        if (entry != null) begin
          apply_answer(entry, answers[i]);
          answers.delete(i);
          i--;
          progress = 1;
        end
      end
      return progress;
    endfunction

    function void apply_answer(entry_record entry, pull_event a);
      if (entry.kind == K_MERGE) begin
        if (a.done) begin
          check_log::fail($sformatf("recall done with tag %h, which names a merge", a.tag));
          return;
        end
        for (int i = 0; i < 32; i++) begin
          if (a.mask[i]) begin
            entry.merged[(int'(a.beat) * 32 + i) * 8 +: 8] = a.data[i*8 +: 8];
            entry.valid[int'(a.beat) * 32 + i]             = 1;
          end
        end
        if (a.last) entry.answers_owed--;
      end else begin
        if (!a.done) begin
          check_log::fail($sformatf("pull beat with tag %h, which names a recall", a.tag));
          return;
        end
        entry.answers_owed--;
      end
      if (entry.answers_owed == 0) begin
        entry.answers_done = 1;
        entry.answers_tick = a.tick;
        if (entry.kind != K_MERGE) check_tag_reuse(entry, a.tick);
        finish_answers(entry);
      end
    endfunction

    function void finish_answers(entry_record entry);
      request_record h;
      expectation    e;
      int            region;
      int            version;
      int            count;
      h      = entry.origin;
      region = entry.region;
      if (entry.kind == K_MERGE) return;
      entry.ended    = 1;
      entry.end_tick = entry.answers_tick;
      e              = make_expectation(h, REL_ACK, int'(h.msg.src), "release after its recall");
      e.ordered      = 0;
      e.entry        = entry;
      case (entry.kind)
        K_OWNER_RECALL: begin
          version       = version_of[region] + 1;
          count         = owners_of[region][h.msg.src] ? ((count_of[region] < MAX_COUNT) ? count_of[region] + 1 :
                                                          MAX_COUNT) : 1;
          e.msg.flag_a  = (int'(h.msg.seen) == version_of[region]);
          e.msg.flag_b  = 1;
          add_region(region, version, 16'd1 << h.msg.src, count);
        end
        K_WRAP: begin
          e.msg.flag_b  = 1;
          add_region(region, 1, 16'd0, 0);
        end
        default: begin
          remove_region(entry.victim);
          add_region(region, 1, 16'd1 << h.msg.src, 1);
          e.msg.flag_a  = (h.msg.seen == 0);
        end
      endcase
      e.msg.version = version_of[region][11:0];
      e.msg.owners  = owners_of[region];
      expect_message(e);
    endfunction

    function bit consume_replies();
      bit          progress;
      entry_record entry;
      progress = 0;
      for (int i = 0; i < replies.size(); i++) begin
        entry = null;
        foreach (entries[j]) begin
          if (entries[j].kind == K_MERGE && !entries[j].ended && entries[j].origin.msg.src == replies[i].dest &&
              entries[j].origin.msg.txn == replies[i].txn && entries[j].origin.msg.line == replies[i].addr) begin
            entry = entries[j];
          end
        end
        if (entry != null && entry.answers_done) begin
          check_reply(entry, replies[i]);
          replies.delete(i);
          i--;
          progress = 1;
        end
      end
      return progress;
    endfunction

    function void check_reply(entry_record entry, reply_event r);
      logic [255:0] data_want;
      logic [31:0]  mask_want;
      logic [255:0] bits;
      data_want = entry.merged[int'(r.beat) * 256 +: 256];
      mask_want = entry.valid[int'(r.beat) * 32 +: 32];
      bits      = byte_mask_bits({32'd0, mask_want})[255:0];
      if (r.tick <= entry.answers_tick) begin
        check_log::fail($sformatf("reply to L2 %0d txn %h sent before the last pull answer", r.dest, r.txn));
      end
      if ((r.data & ~byte_mask_bits({32'd0, r.mask})[255:0]) != '0) begin
        check_log::fail($sformatf("reply beat %0d to L2 %0d txn %h: bytes outside reply_mask %h are not 0", r.beat,
                                  r.dest, r.txn, r.mask));
      end
      if (r.mask != mask_want || (r.data & bits) != (data_want & bits)) begin
        check_log::fail($sformatf("reply beat %0d to L2 %0d txn %h line %h: mask %h data %h, expected mask %h data %h",
                                  r.beat, r.dest, r.txn, r.addr, r.mask, r.data & bits, mask_want,
                                  data_want & bits));
      end
      if (r.beat == 0) begin
        if (entry.beat0_seen) check_log::fail($sformatf("second beat 0 of the reply to L2 %0d txn %h", r.dest, r.txn));
        entry.beat0_seen = 1;
      end else begin
        if (!entry.beat0_seen) check_log::fail($sformatf("beat 1 before beat 0 of the reply to L2 %0d txn %h", r.dest,
                                                         r.txn));
        entry.ended        = 1;
        entry.end_tick     = r.tick;
        entry.released     = 1;
        entry.release_tick = r.tick;
        check_tag_reuse(entry, r.tick);
      end
    endfunction

    // =================================================================
    // End of a test: nothing may be left unexplained
    // =================================================================

    function int open_items();
      int count;
      count = pool.size() + outstanding.size() + answers.size() + replies.size();
      for (int b = 0; b < NUM_BANKS; b++) begin
        count += pending[b][0].size() + pending[b][1].size();
      end
      foreach (entries[i]) begin
        if (!entries[i].released) count++;
      end
      return count;
    endfunction

    function void report_open(string where);
      foreach (pool[i]) begin
        check_log::fail($sformatf("%s: unexpected message %s", where, response_text(pool[i].msg)));
      end
      foreach (outstanding[i]) begin
        check_log::fail($sformatf("%s: missing message %s, caused by %s", where, response_text(outstanding[i].msg),
                                  outstanding[i].cause));
      end
      for (int b = 0; b < NUM_BANKS; b++) begin
        for (int l = 0; l < 2; l++) begin
          foreach (pending[b][l][i]) begin
            check_log::fail($sformatf("%s: no answer to %s accepted at cycle %0d", where,
                                      request_text(pending[b][l][i].msg), pending[b][l][i].accept_tick));
          end
        end
      end
      foreach (entries[i]) begin
        if (!entries[i].released) begin
          check_log::fail($sformatf("%s: entry %0d of bank %0d for %s not finished (%0d answers owed)", where,
                                    entries[i].number, entries[i].bank, request_text(entries[i].origin.msg),
                                    entries[i].answers_owed));
        end
      end
      foreach (answers[i]) begin
        check_log::fail($sformatf("%s: pull answer with tag %h matches no entry", where, answers[i].tag));
      end
      foreach (replies[i]) begin
        check_log::fail($sformatf("%s: reply beat to L2 %0d txn %h line %h matches no merge", where, replies[i].dest,
                                  replies[i].txn, replies[i].addr));
      end
    endfunction

    // Drop entries that ended before every unexplained request was accepted
    function void prune(longint tick);
      longint oldest;
      oldest = tick;
      for (int b = 0; b < NUM_BANKS; b++) begin
        for (int l = 0; l < 2; l++) begin
          if (pending[b][l].size() > 0 && pending[b][l][0].accept_tick < oldest) oldest = pending[b][l][0].accept_tick;
        end
      end
      for (int i = 0; i < entries.size(); i++) begin
        if (entries[i].released && entries[i].release_tick + 2 * END_SLACK < oldest) begin
          entries.delete(i);
          i--;
        end
      end
    endfunction

  endclass

  // =================================================================
  // Sixteen L2s, memory and the traffic they send
  // =================================================================

  class l2_system;

    slice_model    model;

    // Memory and L2 copies
    logic [511:0]  memory     [logic [37:0]];
    int            adopted    [longint];
    bit            permission [longint];
    logic [511:0]  dirty_data [longint];
    logic [63:0]   dirty_mask [longint];
    logic [511:0]  read_data  [longint];
    logic [255:0]  reply_data [longint];
    logic [31:0]   reply_mask [longint];

    // Transactions in flight, keyed by L2 and txn
    bit            txn_busy    [int];
    request_t      txn_request [int];
    int            txn_next    [NUM_L2];
    int            busy_count  [NUM_L2];

    // Traffic waiting for the ports
    request_t      lane_queue [2][$];
    request_t      offer      [2];
    bit            offer_valid [2];
    pull_answer    answer_queue [$];
    request_t      resend_queue [$];

    // Behaviour of the L2s
    bit            resend_retry;
    int            answer_delay_max;
    bit            hold_recall_done;
    bit            hold_pull_answers;
    bit            answer_open [256];
    bit            interleave_answers;
    bit            swap_beats;
    int            completed;
    int            read_results;

    // Port counts since the last core reset
    int            request_total;
    int            response_total;
    int            pull_total;
    int            reply_total;
    int            retry_total;
    longint        serial;
    longint        now;

    function new();
      model = new();
      clear_l2s();
      memory.delete();
      resend_retry       = 1;
      answer_delay_max   = 0;
      hold_recall_done   = 0;
      hold_pull_answers  = 0;
      interleave_answers = 0;
      swap_beats         = 0;
      serial             = 0;
      completed          = 0;
      read_results       = 0;
    endfunction

    function void clear_l2s();
      adopted.delete();
      permission.delete();
      dirty_data.delete();
      dirty_mask.delete();
      read_data.delete();
      reply_data.delete();
      reply_mask.delete();
      txn_busy.delete();
      txn_request.delete();
      for (int n = 0; n < NUM_L2; n++) begin
        txn_next[n]   = 0;
        busy_count[n] = 0;
      end
      lane_queue[0].delete();
      lane_queue[1].delete();
      offer_valid[0] = 0;
      offer_valid[1] = 0;
      answer_queue.delete();
      resend_queue.delete();
      request_total  = 0;
      response_total = 0;
      pull_total     = 0;
      reply_total    = 0;
      retry_total    = 0;
    endfunction

    // =================================================================
    // Memory and L2 state
    // =================================================================

    function logic [511:0] memory_get(logic [37:0] line);
      if (!memory.exists(line)) memory[line] = memory_line_initial(line);
      return memory[line];
    endfunction

    function longint region_key(int l2, logic [37:0] line);
      return longint'(region_of(line)) * 16 + l2;
    endfunction

    function longint line_key(int l2, logic [37:0] line);
      return longint'(line) * 16 + l2;
    endfunction

    function int seen_of(int l2, logic [37:0] line);
      longint key;
      key = region_key(l2, line);
      return adopted.exists(key) ? adopted[key] : 0;
    endfunction

    function bit may_write(int l2, logic [37:0] line);
      return permission.exists(region_key(l2, line));
    endfunction

    function void write_byte(int l2, logic [37:0] line, int index, logic [7:0] value);
      longint key;
      key = line_key(l2, line);
      if (!may_write(l2, line)) begin
        check_log::fail($sformatf("bench error: L2 %0d writes line %h without write permission", l2, line));
      end
      if (!dirty_data.exists(key)) begin
        dirty_data[key] = '0;
        dirty_mask[key] = '0;
      end
      dirty_data[key][index*8 +: 8] = value;
      dirty_mask[key][index]        = 1;
    endfunction

    function logic [511:0] copy_of(int l2, logic [37:0] line);
      logic [511:0] data;
      logic [511:0] bits;
      longint       key;
      data = memory_get(line);
      key  = line_key(l2, line);
      if (dirty_data.exists(key)) begin
        bits = byte_mask_bits(dirty_mask[key]);
        data = (data & ~bits) | (dirty_data[key] & bits);
      end
      return data;
    endfunction

    function void write_back_line(int l2, logic [37:0] line);
      longint key;
      key = line_key(l2, line);
      if (dirty_data.exists(key)) begin
        memory[line] = copy_of(l2, line);
        dirty_data.delete(key);
        dirty_mask.delete(key);
      end
    endfunction

    // Write back every dirty line of one region held by one L2
    function void write_back_region(int l2, int region, bit drop);
      longint keys [$];
      foreach (dirty_data[key]) begin
        if (int'(key % 16) == l2 && region_of(38'(key / 16)) == region) keys.push_back(key);
      end
      foreach (keys[i]) begin
        write_back_line(l2, 38'(keys[i] / 16));
      end
      permission.delete(longint'(region) * 16 + l2);
      if (drop) begin
        adopted.delete(longint'(region) * 16 + l2);
        keys.delete();
        foreach (read_data[key]) begin
          if (int'(key % 16) == l2 && region_of(38'(key / 16)) == region) keys.push_back(key);
        end
        foreach (keys[i]) begin
          read_data.delete(keys[i]);
        end
      end
    endfunction

    // The rule of the interface specification, section 4.5, after a core reset
    function void core_reset();
      longint keys [$];
      foreach (dirty_data[key]) keys.push_back(key);
      foreach (keys[i]) write_back_line(int'(keys[i] % 16), 38'(keys[i] / 16));
      clear_l2s();
      model.clear();
    endfunction

    // =================================================================
    // Requests
    // =================================================================

    function int free_txn(int l2);
      for (int k = 0; k < 256; k++) begin
        txn_next[l2] = (txn_next[l2] + 1) % 256;
        if (!txn_busy.exists(l2 * 256 + txn_next[l2])) return txn_next[l2];
      end
      return -1;
    endfunction

    function int send(int l2, int op, logic [37:0] line, int seen, int txn = -1);
      request_t r;
      if (txn < 0) txn = free_txn(l2);
      if (txn_busy.exists(l2 * 256 + txn)) begin
        check_log::fail($sformatf("bench error: L2 %0d reuses txn %h", l2, txn));
      end
      if (op == OP_CLEAN) write_back_region(l2, region_of(line), 0);
      r                           = '0;
      r.op                        = op[1:0];
      r.src                       = l2[3:0];
      r.txn                       = txn[7:0];
      r.line                      = line;
      r.seen                      = seen[11:0];
      txn_busy[l2 * 256 + txn]    = 1;
      txn_request[l2 * 256 + txn] = r;
      busy_count[l2]++;
      lane_queue[l2 % 2].push_back(r);
      return txn;
    endfunction

    // Requests of one lane to one set still unexplained (the other lane's must not race them)
    function int lane_set_load(int lane, int set_key);
      int count;
      count = 0;
      foreach (lane_queue[lane][i]) begin
        if (set_key_of(lane_queue[lane][i].line) == set_key) count++;
      end
      if (offer_valid[lane] && set_key_of(offer[lane].line) == set_key) count++;
      foreach (model.pending[set_key % 8][lane][i]) begin
        if (model.pending[set_key % 8][lane][i].set_key == set_key) count++;
      end
      return count;
    endfunction

    function int busy_total();
      int count;
      count = 0;
      for (int n = 0; n < NUM_L2; n++) count += busy_count[n];
      return count;
    endfunction

    function void finish_txn(int l2, int txn, string why);
      if (!txn_busy.exists(l2 * 256 + txn)) begin
        check_log::fail($sformatf("%s for L2 %0d txn %h, which is not in flight", why, l2, txn));
        return;
      end
      txn_busy.delete(l2 * 256 + txn);
      busy_count[l2]--;
      completed++;
    endfunction

    // =================================================================
    // Port events
    // =================================================================

    function void request_accepted(int lane, longint tick);
      model.request_accepted(lane, offer[lane], tick);
      offer_valid[lane] = 0;
      request_total++;
    endfunction

    function void response_accepted(int port, response_t m, longint tick);
      int       dest;
      int       region;
      int       txn_key;
      request_t r;
      dest   = int'(m.dest);
      region = region_of(m.line);
      response_total++;
      if (m.code == RETRY) retry_total++;
      model.response_seen(port, m, tick, serial++);
      case (int'(m.code))
        ACQ_CURRENT, ACQ_STALE: begin
          adopted[region_key(dest, m.line)] = int'(m.version);
          if ((m.owners & ~(16'd1 << dest)) == 0) permission[region_key(dest, m.line)] = 1;
          else permission.delete(region_key(dest, m.line));
          finish_txn(dest, int'(m.txn), code_name(int'(m.code)));
        end
        REL_ACK: begin
          if (m.flag_a) adopted[region_key(dest, m.line)] = int'(m.version);
          permission[region_key(dest, m.line)] = 1;
          finish_txn(dest, int'(m.txn), "REL_ACK");
        end
        READ_MEMORY: begin
          read_data[line_key(dest, m.line)] = memory_get(m.line);
          read_results++;
          finish_txn(dest, int'(m.txn), "READ_MEMORY");
        end
        FORWARD: begin
          read_data[line_key(int'(m.req), m.line)] = copy_of(dest, m.line);
          read_results++;
          finish_txn(int'(m.req), int'(m.txn), "FORWARD");
        end
        PULL: begin
          queue_pull_answer(dest, m, tick);
        end
        RECALL: begin
          if (m.line[5:0] != 0) check_log::fail($sformatf("RECALL line is not a region base: %s", response_text(m)));
          write_back_region(dest, region, m.flag_a);
          queue_recall_done(m, tick);
        end
        RETRY: begin
          txn_key = int'(m.dest) * 256 + int'(m.txn);
          r       = '0;
          if (txn_request.exists(txn_key)) r = txn_request[txn_key];
          finish_txn(dest, int'(m.txn), "RETRY");
          if (resend_retry && r.line == m.line) begin
            if (r.op inside {OP_ACQUIRE, OP_RELEASE}) r.seen = seen_of(dest, r.line)[11:0];
            resend_queue.push_back(r);
          end
        end
        CLEAN_ACK: begin
          finish_txn(dest, int'(m.txn), "CLEAN_ACK");
        end
        default: begin
        end
      endcase
    endfunction

    function void queue_pull_answer(int owner, response_t m, longint tick);
      pull_answer   a;
      logic [511:0] data;
      logic [63:0]  mask;
      longint       key;
      a      = new();
      a.tag  = m.tag;
      a.done = 0;
      key    = line_key(owner, m.line);
      data   = dirty_data.exists(key) ? dirty_data[key] : '0;
      mask   = dirty_mask.exists(key) ? dirty_mask[key] : '0;
      data   = (data & byte_mask_bits(mask)) | ({random_beat(), random_beat()} & ~byte_mask_bits(mask));
      a.beats = 0;
      for (int b = 0; b < 2; b++) begin
        if (mask[b*32 +: 32] != 0) begin
          a.data[a.beats] = data[b*256 +: 256];
          a.mask[a.beats] = mask[b*32 +: 32];
          a.beat[a.beats] = b[0];
          a.beats++;
        end
      end
      if (a.beats == 0) begin
        a.data[0] = random_beat();
        a.mask[0] = '0;
        a.beat[0] = 0;
        a.beats   = 1;
      end
      if (swap_beats && a.beats == 2 && ($urandom % 2) == 1) begin
        a.data[0] = data[256 +: 256];
        a.mask[0] = mask[32 +: 32];
        a.beat[0] = 1;
        a.data[1] = data[0 +: 256];
        a.mask[1] = mask[0 +: 32];
        a.beat[1] = 0;
      end
      a.sent       = 0;
      a.ready_tick = tick + 1 + ((answer_delay_max > 0) ? ($urandom % (answer_delay_max + 1)) : 0);
      answer_queue.push_back(a);
    endfunction

    function void queue_recall_done(response_t m, longint tick);
      pull_answer a;
      a            = new();
      a.tag        = m.tag;
      a.done       = 1;
      a.beats      = 1;
      a.data[0]    = random_beat();
      a.mask[0]    = $urandom;
      a.beat[0]    = 1'($urandom);
      a.done_last  = 1'($urandom);
      a.sent       = 0;
      a.ready_tick = tick + 1 + ((answer_delay_max > 0) ? ($urandom % (answer_delay_max + 1)) : 0);
      answer_queue.push_back(a);
    endfunction

    // Next pull beat to offer: the oldest ready answer, or a random one when answers interleave
    function bit next_pull(output pull_event item);
      int candidates [$];
      int pick;
      pull_answer a;
      foreach (answer_queue[i]) begin
        if (answer_queue[i].ready_tick <= now && !(answer_queue[i].done && hold_recall_done) &&
            !(!answer_queue[i].done && hold_pull_answers && !answer_open[answer_queue[i].tag])) begin
          candidates.push_back(i);
          if (!interleave_answers) break;
        end
      end
      if (candidates.size() == 0) return 0;
      pick      = interleave_answers ? candidates[$urandom % candidates.size()] : candidates[0];
      a         = answer_queue[pick];
      item      = new();
      item.tag  = a.tag;
      item.data = a.data[a.sent];
      item.mask = a.mask[a.sent];
      item.beat = a.beat[a.sent];
      item.done = a.done;
      item.last = a.done ? a.done_last : (a.sent == a.beats - 1);
      a.sent++;
      if (a.sent == a.beats) answer_queue.delete(pick);
      return 1;
    endfunction

    function void pull_accepted(pull_event item, longint tick);
      item.tick = tick;
      pull_total++;
      model.answer_accepted(item);
    endfunction

    function void reply_accepted(reply_event r);
      longint key;
      logic [511:0] data;
      logic [511:0] bits;
      reply_total++;
      model.reply_accepted(r);
      key = line_key(int'(r.dest), r.addr);
      if (r.beat == 0) begin
        reply_data[key] = r.data;
        reply_mask[key] = r.mask;
      end else begin
        data = memory_get(r.addr);
        if (reply_mask.exists(key)) begin
          bits                 = byte_mask_bits({32'd0, reply_mask[key]});
          data[255:0]          = (data[255:0] & ~bits[255:0]) | (reply_data[key] & bits[255:0]);
        end
        bits               = byte_mask_bits({32'd0, r.mask});
        data[511:256]      = (data[511:256] & ~bits[255:0]) | (r.data & bits[255:0]);
        read_data[key]     = data;
        read_results++;
        finish_txn(int'(r.dest), int'(r.txn), "reply");
      end
    endfunction

    function bit idle();
      return lane_queue[0].size() == 0 && lane_queue[1].size() == 0 && !offer_valid[0] && !offer_valid[1] &&
             answer_queue.size() == 0 && resend_queue.size() == 0 && busy_total() == 0 && model.open_items() == 0;
    endfunction

  endclass

endpackage
