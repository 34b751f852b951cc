`timescale 1ns/100fs

package stb_ref_pkg;

  // SNOOP TYPES
  localparam logic [1:0] SNOOP_INV      = 2'd0;
  localparam logic [1:0] SNOOP_READ     = 2'd1;
  localparam logic [1:0] SNOOP_EVICT    = 2'd2;
  localparam logic [1:0] SNOOP_RESERVED = 2'd3;

  // Loads hold only a snoop that removes the line. A READ leaves the line in place, so a load of it
  // returns the line's data whenever it reads.
  function automatic bit loads_hold(logic [1:0] kind);
    return kind == SNOOP_INV || kind == SNOOP_EVICT;
  endfunction

  // REGISTER MAP
  localparam logic [5:0] REG_ID        = 6'd0;
  localparam logic [5:0] REG_CTRL      = 6'd1;
  localparam logic [5:0] REG_TIMEOUT   = 6'd2;
  localparam logic [5:0] REG_STATUS    = 6'd3;
  localparam logic [5:0] REG_STORES    = 6'd4;
  localparam logic [5:0] REG_LOADS     = 6'd5;
  localparam logic [5:0] REG_SNOOPS    = 6'd6;
  localparam logic [5:0] REG_NACKS     = 6'd7;
  localparam logic [5:0] REG_REPLAYS   = 6'd8;
  localparam logic [5:0] REG_COMMITS   = 6'd9;
  localparam logic [5:0] REG_PROTOCOL  = 6'd10;
  localparam int         REG_COUNT     = 11;

  localparam logic [31:0] ID_UPPER_VALUE  = 32'h5354_0100;
  localparam logic [31:0] CTRL_RESET      = 32'h0000_0001;
  localparam logic [31:0] CTRL_MASK       = 32'h0000_0001;
  localparam logic [31:0] TIMEOUT_RESET   = 32'h0000_0400;
  localparam logic [31:0] TIMEOUT_MASK    = 32'h0000_ffff;

  // PORT TIMING
  localparam int LOAD_LATENCY     = 3;   // accept to response sample
  localparam int SNOOP_LATENCY    = 3;   // accept to response sample, unheld
  localparam int SNOOP_SLOTS      = 4;
  localparam int FILL_CREDITS     = 4;
  localparam int EVD_CREDIT_LIMIT = 8;
  localparam int ACQUIRE_ENTRIES  = 16;
  localparam int EPOCH_LIMIT      = 8;
  localparam int COMMIT_TO_CLEAR  = 4;   // accept edge to the edge after which a lone store is committed
  localparam int SAME_WORD_STEP   = 4;   // pick spacing of stores to one word

  // LINE STATES
  typedef enum int {
    LINE_ABSENT,
    LINE_FILLING,
    LINE_OWNED,
    LINE_SHARED
  } line_state_t;

  // TRANSACTIONS
  typedef struct {
    logic [39:4]  addr;
    logic [1:0]   way;
    logic [15:0]  mask;
    logic [127:0] data;
    logic         fence;
    int unsigned  earliest;
  } store_t;

  typedef struct {
    logic [39:4] addr;
    logic [1:0]  way;
    logic        acq;
    int unsigned earliest;
  } load_t;

  typedef struct {
    logic [39:6] addr;
    logic [1:0]  way;
    logic [1:0]  kind;
    int unsigned earliest;
    bit          expect_set;        // a test fixes the answer
    bit          expect_nack;
    int unsigned expect_edge;       // response sample edge, 0 for any
    int unsigned expect_beats_from; // first beat sample edge, 0 for any
    bit          retry;             // sent again after a NACK
    int          slot_choice;       // slot the L2 picks, -1 for the lowest free one
  } snoop_t;

  // RECORDS
  class load_record;
    load_t        request;
    logic [5:0]   id;
    int           port;
    int unsigned  serial;
    int unsigned  accept_edge;
    logic [127:0] values [$];   // the word's successive values from acceptance on
    bit           known;
    bit           exact;
  endclass

  class acquire_record;
    logic [5:0]   id;
    logic [39:6]  line;
    int unsigned  service_edge;
    int unsigned  release_serial;  // youngest store in the queue at service
    int unsigned  release_edge;    // its accepting edge
  endclass

  class snoop_record;
    snoop_t       request;
    logic [1:0]   id;
    int unsigned  sent_edge;
    bit           answered;
    bit           nack;
    int unsigned  answer_edge;
    int unsigned  free_edge;       // slot free, 0 while busy
    bit           complete;
    int           beats;
    logic [127:0] line_data [4];
    bit           line_known [4];
    int unsigned  min_ack_edge;    // earliest ACK the holders allow
    int unsigned  holding_loads [$];   // load set, INV and EVICT only
    bit           load_set_taken;
    bit           may_hold;        // a holder may exist
    bit           exact;           // no holder and no other response due
    int           rivals;          // other slots open when it was sent
    bit           timeout_uncertain;
    int unsigned  timeout_value;
    bit           expect_kind_set;
    bit           expect_nack;
    int unsigned  expect_edge;
    int unsigned  expect_beats_from;
    int unsigned  last_beat_edge;
  endclass

  class fill_group;
    logic [7:0]   set;
    logic [1:0]   way;
    logic [39:14] tag;
    logic [127:0] data [4];
    int           sent;
    int           credited;
    snoop_record  evict_snoop;     // eviction whose reads must come first
  endclass

  class fill_beat;
    fill_group    group;
    int           word;
    int unsigned  earliest;
    int unsigned  sent_edge;
  endclass

  // RANDOM NUMBERS
  // Own generator, so that both simulators draw the same stimulus whatever seeds $urandom.
  class stb_random;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9e37_79b9_7f4a_7c15;
      if (state == 0)
        state = 64'h1;
      repeat (4) void'(next());
    endfunction

    function bit [31:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[63:32] ^ state[31:0];
    endfunction

    function int unsigned below(int unsigned limit);
      if (limit == 0)
        return 0;
      return next() % limit;
    endfunction

    function bit chance(int unsigned percent);
      return below(100) < percent;
    endfunction

    function logic [127:0] word128();
      return {next(), next(), next(), next()};
    endfunction

    function logic [15:0] mask16();
      logic [15:0] mask;
      case (below(4))
        0: mask = 16'hffff;
        1: mask = 16'h00ff << (8 * below(2));
        default: mask = next();
      endcase
      if (mask == 0)
        mask = 16'h0001;
      return mask;
    endfunction
  endclass

  // ARRAY IMAGE
  // The array as the ports must see it. A word counts only once the bench has filled it,
  // because every simulation may start the banks with random contents.
  class stb_ref_model;
    logic [127:0] image [4096];
    bit           known [4096];
    int unsigned  last_store_edge [4096];
    logic [39:14] tag   [1024];
    line_state_t  state [1024];

    function new();
      for (int i = 0; i < 4096; i++) begin
        image[i] = '0;
        known[i] = 0;
        last_store_edge[i] = 0;
      end
      for (int i = 0; i < 1024; i++) begin
        tag[i] = '0;
        state[i] = LINE_ABSENT;
      end
    endfunction

    static function int word_index(logic [7:0] set, logic [1:0] way, logic [1:0] word);
      return {set, way, word};
    endfunction

    static function int line_index(logic [7:0] set, logic [1:0] way);
      return {set, way};
    endfunction

    function logic [39:6] line_addr(logic [7:0] set, logic [1:0] way);
      return {tag[line_index(set, way)], set};
    endfunction

    function logic [39:4] word_addr(logic [7:0] set, logic [1:0] way, logic [1:0] word);
      return {tag[line_index(set, way)], set, word};
    endfunction

    function void fill_word(logic [7:0] set, logic [1:0] way, logic [1:0] word, logic [127:0] data);
      int index;
      index = word_index(set, way, word);
      image[index] = data;
      known[index] = 1;
    endfunction

    function void store(logic [39:4] addr, logic [1:0] way, logic [15:0] mask, logic [127:0] data,
                        int unsigned edge_number);
      int index;
      index = word_index(addr[13:6], way, addr[5:4]);
      for (int b = 0; b < 16; b++)
        if (mask[b])
          image[index][8*b +: 8] = data[8*b +: 8];
      last_store_edge[index] = edge_number;
    endfunction

    function logic [127:0] read(logic [39:4] addr, logic [1:0] way);
      return image[word_index(addr[13:6], way, addr[5:4])];
    endfunction

    function bit is_known(logic [39:4] addr, logic [1:0] way);
      return known[word_index(addr[13:6], way, addr[5:4])];
    endfunction

    function void forget_line(logic [7:0] set, logic [1:0] way);
      for (int w = 0; w < 4; w++)
        known[word_index(set, way, w[1:0])] = 0;
    endfunction

    // Words whose stores may not have reached the array when a core reset dropped the queue
    function int forget_stored_since(int unsigned edge_number);
      int count;
      count = 0;
      for (int i = 0; i < 4096; i++)
        if (last_store_edge[i] != 0 && last_store_edge[i] >= edge_number && known[i]) begin
          known[i] = 0;
          count++;
        end
      return count;
    endfunction
  endclass

  // SAME-WORD CHAIN TIMING
  // Earliest commit schedule of stores to one word with no other traffic: a pick needs the entry
  // present and the older store of the word committed.
  class stb_chain_timing;
    int unsigned pick [$];
    int unsigned release_edge [$];

    function void add(int unsigned accept_edge);
      int unsigned p;
      int unsigned r;
      p = accept_edge + 1;
      if (pick.size() > 0 && pick[$] + SAME_WORD_STEP > p)
        p = pick[$] + SAME_WORD_STEP;
      pick.push_back(p);
      r = p + 4;
      if (release_edge.size() > 0 && release_edge[$] + 1 > r)
        r = release_edge[$] + 1;
      release_edge.push_back(r);
    endfunction

    function int unsigned released_by(int unsigned edge_number);
      int unsigned count;
      count = 0;
      foreach (release_edge[i])
        if (release_edge[i] <= edge_number)
          count++;
      return count;
    endfunction
  endclass

endpackage
