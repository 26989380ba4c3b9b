// ============================================================================
// csc_tb.sv : self-checking testbench of csc_top
// ============================================================================

`timescale 1ns/1ps

module csc_tb;

  import csc_pkg::*;

  // ==========================================================================
  // Limits and settings
  // ==========================================================================
  localparam int HIT_LATENCY_LIMIT    = 9;

  // shared word at a reader, interface specification section 6.4
  localparam int SHARED_SETTLE        = 7;
  localparam int SHARED_EARLIEST      = 10;
  localparam int PATCH_DEPTH          = 5;
  localparam int UPDATE_LATENCY_LIMIT = 11;
  localparam int RUN_CYCLE_LIMIT      = 60000;

  // run limits
  localparam int QUIET_CYCLE_LIMIT    = 3000;
  localparam int INIT_TIMEOUT         = 2000;

  // resets, interface specification section 7
  localparam int CORE_RESET_GRACE     = 6;
  localparam int REGISTER_RESET_GRACE = 4;
  localparam int RESET_MINIMUM        = 16;
  localparam int INIT_LIMIT           = 300;

  localparam int HIT_NO   = 0;
  localparam int HIT_YES  = 1;
  localparam int HIT_ANY  = 2;

  localparam int DATA_CONTEXT = 0;
  localparam int DATA_ZERO    = 1;
  localparam int DATA_EITHER  = 2;

  localparam logic [7:0] REG_CTRL       = 8'h00;
  localparam logic [7:0] REG_STATUS     = 8'h04;
  localparam logic [7:0] REG_SHARE      = 8'h08;
  localparam logic [7:0] REG_CONN_INVAL = 8'h0C;
  localparam logic [7:0] REG_ECC_INJECT = 8'h10;
  localparam logic [7:0] REG_HIT_COUNT  = 8'h20;
  localparam logic [7:0] REG_MISS_COUNT = 8'h30;
  localparam logic [7:0] REG_ECC_CORR   = 8'h40;
  localparam logic [7:0] REG_ECC_DET    = 8'h44;

  localparam logic [1:0] AXI_OKAY   = 2'b00;
  localparam logic [1:0] AXI_SLVERR = 2'b10;

  real    period_ns;
  string  test_name;
  int     seed;
  longint edge_count = 0;

  // ==========================================================================
  // Clock
  // ==========================================================================
  logic clk = 1'b0;
  real  half_high;
  real  half_low;

  initial begin
    period_ns = 0.943;
    void'($value$plusargs("period_ns=%f", period_ns));
    half_high = $floor(period_ns * 500.0) / 1000.0;
    half_low = period_ns - half_high;
    forever begin
      #(half_low);
      clk = 1'b1;
      #(half_high);
      clk = 1'b0;
    end
  end

  // ==========================================================================
  // Design
  // ==========================================================================
  logic         rst_n;
  logic         s_axi_aresetn;
  logic         scan_en;
  logic         test_mode;
  logic [11:0]  scan_in;
  logic [11:0]  scan_out;

  logic         lk_valid   [NUM_STAGES];
  logic         lk_ready   [NUM_STAGES];
  logic [19:0]  lk_conn_id [NUM_STAGES];
  logic [1:0]   lk_opcode  [NUM_STAGES];
  logic [111:0] lk_wdata   [NUM_STAGES];

  logic         rsp_valid   [NUM_STAGES];
  logic [19:0]  rsp_conn_id [NUM_STAGES];
  logic         rsp_hit     [NUM_STAGES];
  logic         rsp_err     [NUM_STAGES];
  logic [111:0] rsp_data    [NUM_STAGES];

  logic         fill_valid;
  logic         fill_ready;
  logic [6:0]   fill_tag;
  logic [19:0]  fill_conn_id;
  logic [511:0] fill_data;

  logic         mem_valid;
  logic         mem_ready;
  logic         mem_op;
  logic [6:0]   mem_tag;
  logic [19:0]  mem_conn_id;
  logic [3:0]   mem_mask;
  logic [511:0] mem_data;

  logic         s_axi_awvalid;
  logic         s_axi_awready;
  logic [7:0]   s_axi_awaddr;
  logic         s_axi_wvalid;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  logic         s_axi_bvalid;
  logic         s_axi_bready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid;
  logic         s_axi_arready;
  logic [7:0]   s_axi_araddr;
  logic         s_axi_rvalid;
  logic         s_axi_rready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         csr_phase;

  csc_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .s_axi_aresetn  (s_axi_aresetn),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .lk0_valid      (lk_valid[0]),
    .lk0_ready      (lk_ready[0]),
    .lk0_conn_id    (lk_conn_id[0]),
    .lk0_opcode     (lk_opcode[0]),
    .lk0_wdata      (lk_wdata[0]),
    .lk1_valid      (lk_valid[1]),
    .lk1_ready      (lk_ready[1]),
    .lk1_conn_id    (lk_conn_id[1]),
    .lk1_opcode     (lk_opcode[1]),
    .lk1_wdata      (lk_wdata[1]),
    .lk2_valid      (lk_valid[2]),
    .lk2_ready      (lk_ready[2]),
    .lk2_conn_id    (lk_conn_id[2]),
    .lk2_opcode     (lk_opcode[2]),
    .lk2_wdata      (lk_wdata[2]),
    .lk3_valid      (lk_valid[3]),
    .lk3_ready      (lk_ready[3]),
    .lk3_conn_id    (lk_conn_id[3]),
    .lk3_opcode     (lk_opcode[3]),
    .lk3_wdata      (lk_wdata[3]),
    .rsp0_valid     (rsp_valid[0]),
    .rsp0_conn_id   (rsp_conn_id[0]),
    .rsp0_hit       (rsp_hit[0]),
    .rsp0_err       (rsp_err[0]),
    .rsp0_data      (rsp_data[0]),
    .rsp1_valid     (rsp_valid[1]),
    .rsp1_conn_id   (rsp_conn_id[1]),
    .rsp1_hit       (rsp_hit[1]),
    .rsp1_err       (rsp_err[1]),
    .rsp1_data      (rsp_data[1]),
    .rsp2_valid     (rsp_valid[2]),
    .rsp2_conn_id   (rsp_conn_id[2]),
    .rsp2_hit       (rsp_hit[2]),
    .rsp2_err       (rsp_err[2]),
    .rsp2_data      (rsp_data[2]),
    .rsp3_valid     (rsp_valid[3]),
    .rsp3_conn_id   (rsp_conn_id[3]),
    .rsp3_hit       (rsp_hit[3]),
    .rsp3_err       (rsp_err[3]),
    .rsp3_data      (rsp_data[3]),
    .fill_valid     (fill_valid),
    .fill_ready     (fill_ready),
    .fill_tag       (fill_tag),
    .fill_conn_id   (fill_conn_id),
    .fill_data      (fill_data),
    .mem_valid      (mem_valid),
    .mem_ready      (mem_ready),
    .mem_op         (mem_op),
    .mem_tag        (mem_tag),
    .mem_conn_id    (mem_conn_id),
    .mem_mask       (mem_mask),
    .mem_data       (mem_data),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .csr_phase      (csr_phase)
  );

  // ==========================================================================
  // Failure reporting
  // ==========================================================================
  bit    finished = 1'b0;
  int    error_count = 0;
  string first_error = "";
  string error_log [$];
  longint error_edge [$];

  function automatic void fail(string message);
    error_count++;
    error_log.push_back(message);
    error_edge.push_back(edge_count);
  endfunction

  always @(negedge clk) begin
    while (error_log.size() > 0) begin
      if (first_error == "") begin
        first_error = error_log[0];
      end
      if (error_count <= 20 || error_log.size() == 1) begin
        $display("MISMATCH edge %0d: %s", error_edge[0], error_log[0]);
      end
      void'(error_log.pop_front());
      void'(error_edge.pop_front());
    end
  end

  // ==========================================================================
  // Memory of the DMA engine
  // ==========================================================================
  logic [511:0] memory [int];

  function automatic logic [111:0] memory_initial(logic [19:0] conn, int stage);
    logic [127:0] value;
    logic [31:0]  state;
    state = {12'd0, conn} * 32'd4 + 32'(stage) + 32'd1;
    value = '0;
    for (int part = 0; part < 4; part++) begin
      state = state * 32'd1103515245 + 32'd12345;
      value[32*part +: 32] = state;
    end
    return value[111:0];
  endfunction

  function automatic logic [511:0] memory_beat(logic [19:0] conn);
    logic [511:0] beat;
    if (memory.exists(int'(conn))) begin
      return memory[int'(conn)];
    end
    beat = '0;
    for (int stage = 0; stage < NUM_STAGES; stage++) begin
      beat[SLOT_W*stage +: CTX_W] = memory_initial(conn, stage);
    end
    return beat;
  endfunction

  function automatic logic [111:0] memory_slot(logic [19:0] conn, int stage);
    logic [511:0] beat;
    beat = memory_beat(conn);
    return beat[SLOT_W*stage +: CTX_W];
  endfunction

  // ==========================================================================
  // Model state
  // ==========================================================================

  // core copies of CTRL and SHARE, and the registers
  logic       core_enable;
  logic [1:0] core_owner;
  logic [3:0] core_readers;
  logic       reg_enable;
  logic [1:0] reg_owner;
  logic [3:0] reg_readers;

  function automatic int key_of(int stage, logic [19:0] conn);
    return (stage << 20) | int'(conn);
  endfunction

  function automatic bit is_reader(int stage);
    return (stage != int'(core_owner)) && core_readers[stage];
  endfunction

  // contexts, versions since the last core reset, residency
  logic [111:0] context_of [int];
  logic [111:0] versions [int][$];
  int           answered_version [int];
  bit           present [int];
  int           open_requests [int];
  bit           noisy [int];
  bit           reader_context [int];
  bit           conn_touched [int];
  bit           stage_touched [int];
  int           set_conns [SETS];
  int           stage_set_conns [NUM_STAGES][SETS];

  // shared word history per connection
  longint       shared_edge [int][$];
  logic [55:0]  shared_word [int][$];
  int           shared_seen [int];

  // reader lookups held to the owner write a set distance before them
  int           shared_watch_distance [int];
  int           shared_watch_newest [int];

  // figures
  longint       window_start = -1;
  longint       window_end = -1;
  longint       accepted_hits_window [NUM_STAGES];
  int           hit_latency_max = 0;
  int           update_latency_max = 0;

  // responses since the counters were cleared
  int           hit_responses [NUM_STAGES];
  int           miss_responses [NUM_STAGES];

  // ECC expectation
  logic [111:0] ecc_flip [int];
  int           ecc_key = -1;
  bit           ecc_may_detect = 1'b0;
  bit           ecc_detect_keys [int];
  bit           last_err [NUM_STAGES];
  bit           last_hit [NUM_STAGES];

  typedef struct {
    logic [19:0]  conn;
    logic [1:0]   opcode;
    longint       accepted;
    logic [111:0] data;
    bit           reader;
    int           hit_rule;
    int           data_rule;
    int           version;
    longint       serial;
  } pending_t;

  pending_t pending [NUM_STAGES][$];
  longint   serial_count = 0;

  function automatic void context_start(int stage, logic [19:0] conn);
    int key;
    key = key_of(stage, conn);
    if (!context_of.exists(key)) begin
      context_of[key] = memory_slot(conn, stage);
      versions[key].push_back(context_of[key]);
    end
  endfunction

  // A write-back carries one of the contexts that the stage held, and none
  // older than a write whose response has already left: such a write came
  // before the drop, since a request after it waits for a fill that the
  // memory link sends behind the write-back.
  function automatic int version_index(int key, logic [111:0] value, bit low_only);
    if (!versions.exists(key)) begin
      return -1;
    end
    for (int index = versions[key].size() - 1; index >= 0; index--) begin
      if (low_only ? (versions[key][index][55:0] == value[55:0]) : (versions[key][index] == value)) begin
        return index;
      end
    end
    return -1;
  endfunction

  function automatic void shared_start(logic [19:0] conn);
    logic [111:0] owner_slot;
    if (!shared_edge.exists(int'(conn))) begin
      owner_slot = memory_slot(conn, int'(core_owner));
      if (context_of.exists(key_of(int'(core_owner), conn))) begin
        owner_slot = context_of[key_of(int'(core_owner), conn)];
      end
      shared_edge[int'(conn)].push_back(-1000000);
      shared_word[int'(conn)].push_back(owner_slot[111:56]);
    end
  endfunction

  function automatic void touch(int stage, logic [19:0] conn);
    int key;
    key = key_of(stage, conn);
    if (!conn_touched.exists(int'(conn))) begin
      conn_touched[int'(conn)] = 1'b1;
      set_conns[conn[7:0]]++;
    end
    if (!stage_touched.exists(key)) begin
      stage_touched[key] = 1'b1;
      stage_set_conns[stage][conn[7:0]]++;
    end
  endfunction

  function automatic bit residency_exact(int stage, logic [19:0] conn);
    return stage_set_conns[stage][conn[7:0]] <= WAYS
        && set_conns[conn[7:0]] <= DIR_WAYS
        && !noisy.exists(int'(conn));
  endfunction

  function automatic void model_core_reset();
    context_of.delete();
    versions.delete();
    answered_version.delete();
    present.delete();
    open_requests.delete();
    noisy.delete();
    reader_context.delete();
    conn_touched.delete();
    stage_touched.delete();
    shared_edge.delete();
    shared_word.delete();
    shared_seen.delete();
    shared_watch_distance.delete();
    shared_watch_newest.delete();
    for (int set = 0; set < SETS; set++) begin
      set_conns[set] = 0;
      for (int stage = 0; stage < NUM_STAGES; stage++) begin
        stage_set_conns[stage][set] = 0;
      end
    end
    for (int stage = 0; stage < NUM_STAGES; stage++) begin
      pending[stage].delete();
    end
  endfunction

  // A lookup transferred at this edge
  function automatic void accept_lookup(int stage, logic [19:0] conn, logic [1:0] opcode,
                                        logic [111:0] wdata);
    pending_t entry;
    int       key;
    bit       held;
    bit       exact;
    logic [111:0] stored;

    key = key_of(stage, conn);
    touch(stage, conn);
    context_start(stage, conn);
    held = present.exists(key);
    exact = residency_exact(stage, conn);
    if (!open_requests.exists(key)) begin
      open_requests[key] = 0;
    end

    entry.conn = conn;
    entry.opcode = opcode;
    entry.accepted = edge_count;
    entry.reader = is_reader(stage);
    if (entry.reader) begin
      reader_context[key] = 1'b1;
    end
    entry.serial = serial_count++;
    entry.data_rule = DATA_CONTEXT;
    entry.version = -1;
    if (!held) begin
      entry.hit_rule = HIT_NO;
    end else if (exact && open_requests[key] == 0) begin
      entry.hit_rule = HIT_YES;
    end else begin
      entry.hit_rule = HIT_ANY;
    end

    if (opcode == OP_WRITE) begin
      if (stage == int'(core_owner)) begin
        shared_start(conn);
      end
      stored = wdata;
      if (entry.reader) begin
        stored[111:56] = context_of[key][111:56];
      end
      context_of[key] = stored;
      versions[key].push_back(stored);
      entry.version = versions[key].size() - 1;
      if (stage == int'(core_owner)) begin
        shared_edge[int'(conn)].push_back(edge_count);
        shared_word[int'(conn)].push_back(wdata[111:56]);
      end
    end
    entry.data = context_of[key];

    if (opcode == OP_EVICT) begin
      if (!held) begin
        entry.data_rule = DATA_ZERO;
      end else if (!exact) begin
        entry.data_rule = DATA_EITHER;
      end
      present.delete(key);
    end else begin
      present[key] = 1'b1;
    end

    if (entry.hit_rule != HIT_YES) begin
      open_requests[key]++;
    end
    pending[stage].push_back(entry);
  endfunction

  // Reader word 1 (interface specification, section 6.4): from the owner write
  // transferred at least SHARED_SETTLE edges before the lookup or a later one,
  // from no write later than SHARED_EARLIEST edges before the response, and
  // never older than the reader returned before
  function automatic void check_shared(int stage, pending_t entry, logic [55:0] word, bit hit);
    int     conn;
    int     key;
    int     chosen;
    int     size;
    bit     settled;
    longint answered;
    string  rule_message;

    conn = int'(entry.conn);
    key = key_of(stage, entry.conn);
    shared_start(entry.conn);
    size = shared_edge[conn].size();
    answered = edge_count - 1;
    chosen = -1;
    rule_message = "";
    for (int index = size - 1; index >= 0; index--) begin
      settled = (index + 1 == size) || (shared_edge[conn][index + 1] > entry.accepted - SHARED_SETTLE);
      if (shared_word[conn][index] == word && shared_edge[conn][index] <= answered - SHARED_EARLIEST && settled) begin
        chosen = index;
        break;
      end
    end
    if (chosen < 0) begin
      string found;
      int    matched;
      found = "no owner write";
      matched = -1;
      for (int index = 0; index < size; index++) begin
        if (shared_word[conn][index] == word) begin
          found = $sformatf("owner write %0d of %0d, at edge %0d", index, size - 1, shared_edge[conn][index]);
          matched = index;
        end
      end
      rule_message = $sformatf("stage %0d conn %05h hit %0d lookup at edge %0d answered at edge %0d: shared word %014h is from %s; newest %014h at edge %0d, previous at edge %0d",
                               stage, entry.conn, hit, entry.accepted, answered, word, found, shared_word[conn][size - 1],
                               shared_edge[conn][size - 1], (size > 1) ? shared_edge[conn][size - 2] : 0);
      chosen = matched;
    end else begin
      if (shared_seen.exists(key) && chosen < shared_seen[key]) begin
        fail($sformatf("stage %0d conn %05h lookup at edge %0d: shared word went back to an older owner write",
                       stage, entry.conn, entry.accepted));
      end
      if (!shared_seen.exists(key) || chosen > shared_seen[key]) begin
        shared_seen[key] = chosen;
      end
    end

    // A holding reader's lookup that still returns an older word was in L5 at
    // edge accepted + PATCH_DEPTH without the update, so the update reached
    // the reader bank's input register after that edge.
    if (hit && chosen >= 0) begin
      for (int index = chosen + 1; index < size; index++) begin
        if (shared_edge[conn][index] <= entry.accepted) begin
          int latency;
          latency = int'(entry.accepted - shared_edge[conn][index]) + PATCH_DEPTH;
          if (latency > update_latency_max) begin
            update_latency_max = latency;
          end
          if (latency > UPDATE_LATENCY_LIMIT) begin
            fail($sformatf("update latency: owner write %0d of conn %05h at edge %0d had not reached reader bank %0d after %0d cycles (limit %0d); its hit accepted at edge %0d returned owner write %0d",
                           index, entry.conn, shared_edge[conn][index], stage, latency, UPDATE_LATENCY_LIMIT,
                           entry.accepted, chosen));
          end
        end
      end
    end

    // A watched reader returns the newest owner write made at least the
    // watched distance before its lookup, or a later one, and never goes
    // back to an older word, whatever the other rules allowed.
    if (shared_watch_distance.exists(key)) begin
      int required;
      int returned;
      required = 0;
      returned = -1;
      for (int index = 0; index < size; index++) begin
        if (shared_edge[conn][index] <= entry.accepted - shared_watch_distance[key]) begin
          required = index;
        end
        if (shared_word[conn][index] == word) begin
          returned = index;
        end
      end
      if (returned < required) begin
        fail($sformatf("stage %0d conn %05h lookup at edge %0d returned owner write %0d, but owner write %0d was transferred at edge %0d, %0d cycles before the lookup (at most %0d allowed)",
                       stage, entry.conn, entry.accepted, returned, required, shared_edge[conn][required],
                       entry.accepted - shared_edge[conn][required], shared_watch_distance[key] - 1));
      end else if (shared_watch_newest.exists(key) && returned < shared_watch_newest[key]) begin
        fail($sformatf("stage %0d conn %05h lookup at edge %0d returned owner write %0d after a response with owner write %0d",
                       stage, entry.conn, entry.accepted, returned, shared_watch_newest[key]));
      end
      if (!shared_watch_newest.exists(key) || returned > shared_watch_newest[key]) begin
        shared_watch_newest[key] = returned;
      end
    end

    if (rule_message != "") begin
      fail(rule_message);
    end
  endfunction

  function automatic void check_response(int stage);
    pending_t entry;
    int       found;
    int       key;
    int       latency;
    logic [19:0]  conn;
    logic [111:0] data;
    bit           hit;
    bit           err;
    bit           zero_answer;

    conn = rsp_conn_id[stage];
    data = rsp_data[stage];
    if (ecc_flip.exists(key_of(stage, conn))) begin
      data = data ^ ecc_flip[key_of(stage, conn)];
      ecc_flip.delete(key_of(stage, conn));
    end
    hit = rsp_hit[stage];
    err = rsp_err[stage];
    last_err[stage] = err;
    last_hit[stage] = hit;
    if (hit) begin
      hit_responses[stage]++;
    end else begin
      miss_responses[stage]++;
    end

    found = -1;
    for (int index = 0; index < pending[stage].size(); index++) begin
      if (pending[stage][index].conn == conn) begin
        found = index;
        break;
      end
    end
    if (found < 0) begin
      fail($sformatf("stage %0d: response for conn %05h that has no outstanding request", stage, conn));
      return;
    end
    entry = pending[stage][found];
    pending[stage].delete(found);
    key = key_of(stage, conn);
    if (entry.version >= 0 && (!answered_version.exists(key) || entry.version > answered_version[key])) begin
      answered_version[key] = entry.version;
    end
    if (entry.hit_rule != HIT_YES && open_requests.exists(key)) begin
      open_requests[key]--;
    end

    latency = int'(edge_count - 1 - entry.accepted);
    if (hit && entry.accepted > window_start && entry.accepted <= window_end) begin
      accepted_hits_window[stage]++;
    end
    if (hit) begin
      if (latency > hit_latency_max) begin
        hit_latency_max = latency;
      end
      if (latency > HIT_LATENCY_LIMIT) begin
        string later;
        later = "none";
        for (int index = found; index < pending[stage].size(); index++) begin
          if (pending[stage][index].conn == conn) begin
            later = $sformatf("edge %0d", pending[stage][index].accepted);
            break;
          end
        end
        fail($sformatf("stage %0d conn %05h: a hit left at edge %0d, %0d cycles after the oldest outstanding request to it (opcode %0d, accepted at edge %0d; the next one at %s), so it is late or passed that request",
                       stage, conn, edge_count - 1, latency, entry.opcode, entry.accepted, later));
      end
    end

    if (entry.hit_rule == HIT_YES && !hit) begin
      fail($sformatf("stage %0d conn %05h opcode %0d at edge %0d: expected a hit on a held line",
                     stage, conn, entry.opcode, entry.accepted));
    end
    if (entry.hit_rule == HIT_NO && hit) begin
      fail($sformatf("stage %0d conn %05h opcode %0d at edge %0d: hit on a line that is not held",
                     stage, conn, entry.opcode, entry.accepted));
    end

    if (err && !(ecc_may_detect && key == ecc_key) && !ecc_detect_keys.exists(key)) begin
      fail($sformatf("stage %0d conn %05h opcode %0d at edge %0d: unexpected rsp_err",
                     stage, conn, entry.opcode, entry.accepted));
    end

    zero_answer = entry.data_rule == DATA_ZERO
               || (entry.data_rule == DATA_EITHER && !hit && data == '0);
    if (zero_answer) begin
      if (data != '0 || hit) begin
        fail($sformatf("stage %0d conn %05h evict at edge %0d of a line not held: expected zero data and no hit, saw hit %0d data %028h",
                       stage, conn, entry.accepted, hit, data));
      end
      return;
    end

    if (data[55:0] != entry.data[55:0]) begin
      fail($sformatf("stage %0d conn %05h opcode %0d at edge %0d: word 0 expected %014h saw %014h (hit %0d)",
                     stage, conn, entry.opcode, entry.accepted, entry.data[55:0], data[55:0], hit));
    end
    if (entry.reader) begin
      check_shared(stage, entry, data[111:56], hit);
    end else if (data[111:56] != entry.data[111:56]) begin
      fail($sformatf("stage %0d conn %05h opcode %0d at edge %0d: word 1 expected %014h saw %014h (hit %0d)",
                     stage, conn, entry.opcode, entry.accepted, entry.data[111:56], data[111:56], hit));
    end
  endfunction

  // ==========================================================================
  // Lookup drivers
  // ==========================================================================
  typedef struct {
    logic [19:0]  conn;
    logic [1:0]   opcode;
    logic [111:0] wdata;
  } request_t;

  request_t send_queue [NUM_STAGES][$];
  bit       presenting [NUM_STAGES];

  function automatic logic [111:0] random_context();
    return {$urandom(), $urandom(), $urandom(), $urandom()};
  endfunction

  task automatic send(int stage, logic [19:0] conn, logic [1:0] opcode, logic [111:0] wdata);
    request_t request;
    request.conn = conn;
    request.opcode = opcode;
    request.wdata = wdata;
    send_queue[stage].push_back(request);
  endtask

  task automatic send_read(int stage, logic [19:0] conn);
    send(stage, conn, OP_READ, '0);
  endtask

  task automatic send_write(int stage, logic [19:0] conn);
    send(stage, conn, OP_WRITE, random_context());
  endtask

  task automatic send_evict(int stage, logic [19:0] conn);
    send(stage, conn, OP_EVICT, '0);
  endtask

  // ==========================================================================
  // DMA engine
  // ==========================================================================
  typedef struct {
    logic [6:0]   tag;
    logic [19:0]  conn;
    logic [511:0] data;
    longint       due;
    bit           stale;
    bit           fault;
  } beat_t;

  beat_t  beats [$];
  bit     index_outstanding [STAGING_ENTRIES];
  int     refetch_percent = 50;
  bit     beat_presented = 1'b0;
  beat_t  beat_current;
  int     beat_delay_min = 4;
  int     beat_delay_max = 40;
  int     fill_idle_percent = 10;
  bit     hold_stale_beats = 1'b0;
  longint stale_release_edge = 0;
  int     mem_ready_percent = 80;
  bit     mem_ready_forced_low = 1'b0;
  bit     beat_held [int];
  longint fill_requests = 0;
  int     fill_requests_of [int];
  longint write_backs = 0;
  int     write_backs_of [int];
  longint beat_edge [int];
  int     fault_beats_returned = 0;
  longint stale_beats_returned = 0;
  int     epoch_seen = -1;
  int     epoch_before_reset = -1;
  bit     core_reset_alone = 1'b0;

  function automatic void mem_transfer();
    logic [511:0] beat;
    beat_t        entry;
    logic [111:0] slot;
    int           key;
    int           version;
    if (mem_op == MEM_OP_FILL) begin
      fill_requests++;
      if (mem_mask != 4'b1111) begin
        fail($sformatf("fill request for conn %05h with mask %b", mem_conn_id, mem_mask));
      end
      if (mem_data != '0) begin
        fail($sformatf("fill request for conn %05h with non-zero data", mem_conn_id));
      end
      if (index_outstanding[mem_tag[5:0]]) begin
        fail($sformatf("fill request for conn %05h with tag %02h reuses a staging entry whose beat is still due",
                       mem_conn_id, mem_tag));
      end
      if (int'(mem_tag[5:0]) >= TRACKER_ENTRIES) begin
        fail($sformatf("fill request for conn %05h names staging entry %0d, not a fill entry",
                       mem_conn_id, mem_tag[5:0]));
      end
      if (!conn_touched.exists(int'(mem_conn_id))) begin
        fail($sformatf("fill request for conn %05h that no stage asked for since the core reset",
                       mem_conn_id));
      end
      if (epoch_seen < 0) begin
        epoch_seen = int'(mem_tag[6]);
        if (core_reset_alone && epoch_before_reset >= 0 && epoch_seen == epoch_before_reset) begin
          fail($sformatf("fill request tag %02h: reset epoch did not change at the core reset", mem_tag));
        end
      end else if (int'(mem_tag[6]) != epoch_seen) begin
        fail($sformatf("fill request tag %02h: reset epoch changed without a core reset", mem_tag));
      end
      index_outstanding[mem_tag[5:0]] = 1'b1;
      if (!fill_requests_of.exists(int'(mem_conn_id))) begin
        fill_requests_of[int'(mem_conn_id)] = 0;
      end
      fill_requests_of[int'(mem_conn_id)]++;
      entry.tag = mem_tag;
      entry.conn = mem_conn_id;
      entry.data = memory_beat(mem_conn_id);
      entry.due = edge_count + beat_delay_min + $urandom_range(beat_delay_max - beat_delay_min);
      entry.stale = 1'b0;
      entry.fault = 1'b0;
      beats.push_back(entry);
    end else begin
      write_backs++;
      if (!$onehot(mem_mask)) begin
        fail($sformatf("write-back of conn %05h with mask %b", mem_conn_id, mem_mask));
      end
      beat = memory_beat(mem_conn_id);
      for (int stage = 0; stage < NUM_STAGES; stage++) begin
        if (mem_mask[stage]) begin
          slot = mem_data[SLOT_W*stage +: CTX_W];
          key = key_of(stage, mem_conn_id);
          write_backs_of[key] = write_backs_of.exists(key) ? write_backs_of[key] + 1 : 1;
          if (mem_data[SLOT_W*stage + CTX_W +: 16] != '0) begin
            fail($sformatf("write-back of conn %05h slot %0d: bits above the context are not zero",
                           mem_conn_id, stage));
          end
          // a line cached while the stage was a reader keeps that word 1
          // after a change of SHARE
          version = version_index(key, slot, is_reader(stage) || reader_context.exists(key));
          if (version < 0) begin
            fail($sformatf("write-back of conn %05h slot %0d: %028h is no context this stage held since the core reset",
                           mem_conn_id, stage, slot));
          end else if (answered_version.exists(key) && version < answered_version[key]) begin
            fail($sformatf("write-back of conn %05h slot %0d carries write %0d, but write %0d was already answered",
                           mem_conn_id, stage, version, answered_version[key]));
          end
          beat[SLOT_W*stage +: SLOT_W] = {16'd0, slot};
        end
      end
      memory[int'(mem_conn_id)] = beat;
    end
  endfunction

  function automatic void beats_to_stale();
    for (int index = 0; index < beats.size(); index++) begin
      beats[index].stale = 1'b1;
      // inverted, so that a stale beat taken by mistake shows at once
      beats[index].data = ~beats[index].data;
    end
    if (beat_presented) begin
      beat_current.stale = 1'b1;
      beat_current.data = ~beat_current.data;
    end
  endfunction

  // ==========================================================================
  // Register master state
  // ==========================================================================
  bit          register_rose = 1'b0;
  int          register_resets = 0;
  logic        snap_awready;
  logic        snap_wready;
  logic        snap_bvalid;
  logic [1:0]  snap_bresp;
  logic        snap_arready;
  logic        snap_rvalid;
  logic [31:0] snap_rdata;
  logic [1:0]  snap_rresp;

  // ==========================================================================
  // Sampling at the rising edge
  // ==========================================================================
  int     core_reset_edges = 0;
  int     register_reset_edges = 0;
  longint last_response_edge = 0;
  bit     in_core_reset;
  bit     judging = 1'b0;
  longint core_release_edge = -1;
  bit     ready_seen [NUM_STAGES];
  longint lookups_blocked_after = -1;

  always @(posedge clk) begin
    edge_count++;
    core_reset_edges = rst_n ? 0 : core_reset_edges + 1;
    register_reset_edges = s_axi_aresetn ? 0 : register_reset_edges + 1;

    // no transfer while the logic behind a port is in reset (interface
    // specification, sections 7.1 and 7.2)
    in_core_reset = core_reset_edges > CORE_RESET_GRACE || !judging;
    if (in_core_reset && judging) begin
      for (int stage = 0; stage < NUM_STAGES; stage++) begin
        if (lk_ready[stage] !== 1'b0) begin
          fail($sformatf("lk%0d_ready is not low during the core reset", stage));
        end
        if (rsp_valid[stage] !== 1'b0) begin
          fail($sformatf("rsp%0d_valid is not low during the core reset", stage));
        end
      end
      if (fill_ready !== 1'b0) begin
        fail("fill_ready is not low during the core reset");
      end
      if (mem_valid !== 1'b0) begin
        fail("mem_valid is not low during the core reset");
      end
    end
    if (register_reset_edges > REGISTER_RESET_GRACE && judging) begin
      if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0
          || s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0) begin
        fail("an AXI ready or valid is not low during the register reset");
      end
      if (csr_phase !== 1'b0) begin
        fail("csr_phase is not low while the clock divider is held");
      end
    end

    // every lk_ready rises within INIT_LIMIT cycles of the core release
    if (core_release_edge >= 0 && judging && core_enable) begin
      for (int stage = 0; stage < NUM_STAGES; stage++) begin
        if (!ready_seen[stage] && lk_ready[stage] === 1'b1) begin
          ready_seen[stage] = 1'b1;
        end else if (!ready_seen[stage] && edge_count - core_release_edge == INIT_LIMIT + 1) begin
          fail($sformatf("lk%0d_ready still low %0d cycles after rst_n rose", stage, INIT_LIMIT));
        end
      end
    end

    // lookups
    for (int stage = 0; stage < NUM_STAGES; stage++) begin
      if (lk_valid[stage] && lk_ready[stage] === 1'b1 && presenting[stage]) begin
        if (lookups_blocked_after >= 0 && edge_count > lookups_blocked_after) begin
          fail($sformatf("lookup accepted on stage %0d while ENABLE is 0", stage));
        end
        accept_lookup(stage, lk_conn_id[stage], lk_opcode[stage], lk_wdata[stage]);
        presenting[stage] = 1'b0;
        void'(send_queue[stage].pop_front());
      end
    end

    // responses
    if (!in_core_reset) begin
      for (int stage = 0; stage < NUM_STAGES; stage++) begin
        if (rsp_valid[stage] === 1'b1) begin
          check_response(stage);
          last_response_edge = edge_count;
        end else if (rsp_valid[stage] !== 1'b0 && core_reset_edges == 0 && edge_count > 20) begin
          fail($sformatf("rsp%0d_valid is unknown", stage));
        end
      end
    end

    // memory link
    if (!in_core_reset && mem_valid === 1'b1 && mem_ready) begin
      mem_transfer();
    end

    // fill link
    if (beat_presented && fill_valid && fill_ready === 1'b1 && judging) begin
      if (beat_current.fault) begin
        fault_beats_returned++;
      end else begin
        index_outstanding[beat_current.tag[5:0]] = 1'b0;
        beat_edge[int'(beat_current.conn)] = edge_count;
      end
      if (beat_current.stale) begin
        stale_beats_returned++;
      end
      beat_presented = 1'b0;
    end

    // lookups accepted and requests made until now are lost with the core
    if (core_reset_edges == CORE_RESET_GRACE) begin
      core_reset_acts();
    end

    // register clock
    register_rose = (csr_phase === 1'b1);
    snap_awready = s_axi_awready;
    snap_wready = s_axi_wready;
    snap_bvalid = s_axi_bvalid;
    snap_bresp = s_axi_bresp;
    snap_arready = s_axi_arready;
    snap_rvalid = s_axi_rvalid;
    snap_rdata = s_axi_rdata;
    snap_rresp = s_axi_rresp;

    if (edge_count > RUN_CYCLE_LIMIT) begin
      finish_run("watchdog: the run took too many cycles");
    end
  end

  // ==========================================================================
  // Driving at the falling edge
  // ==========================================================================
  always @(negedge clk) begin
    // lookups
    for (int stage = 0; stage < NUM_STAGES; stage++) begin
      if (!presenting[stage] && send_queue[stage].size() > 0) begin
        lk_valid[stage] <= 1'b1;
        lk_conn_id[stage] <= send_queue[stage][0].conn;
        lk_opcode[stage] <= send_queue[stage][0].opcode;
        lk_wdata[stage] <= send_queue[stage][0].wdata;
        presenting[stage] = 1'b1;
      end else if (!presenting[stage]) begin
        lk_valid[stage] <= 1'b0;
      end
    end

    // memory link ready
    if (mem_ready_forced_low) begin
      mem_ready <= 1'b0;
    end else begin
      mem_ready <= ($urandom_range(99) < mem_ready_percent);
    end

    // fill link: any due beat, in any order
    if (!beat_presented) begin
      fill_valid <= 1'b0;
      if (beats.size() > 0 && $urandom_range(99) >= fill_idle_percent) begin
        int candidates [$];
        candidates.delete();
        for (int index = 0; index < beats.size(); index++) begin
          if (beats[index].due <= edge_count
              && !(beats[index].stale && hold_stale_beats && edge_count < stale_release_edge)
              && !(!beats[index].stale && !beats[index].fault && beat_held.exists(int'(beats[index].conn)))) begin
            candidates.push_back(index);
          end
        end
        if (candidates.size() > 0) begin
          int pick;
          pick = candidates[$urandom_range(candidates.size() - 1)];
          beat_current = beats[pick];
          beats.delete(pick);
          // a write-back transferred after the request may or may not be seen
          if (!beat_current.stale && !beat_current.fault && $urandom_range(99) < refetch_percent) begin
            beat_current.data = memory_beat(beat_current.conn);
          end
          beat_presented = 1'b1;
          fill_valid <= 1'b1;
          fill_tag <= beat_current.tag;
          fill_conn_id <= beat_current.conn;
          fill_data <= beat_current.data;
        end
      end
    end
  end

  // ==========================================================================
  // Register master
  // ==========================================================================
  // One process plays the AXI master. It changes its outputs at falling clk
  // edges and judges the handshakes on the snapshots taken at clk edges on
  // which clk_reg rose.
  typedef struct {
    bit          write;
    logic [7:0]  address;
    logic [31:0] value;
    logic [3:0]  strobe;
    int          address_delay;
    int          data_delay;
    int          response_delay;
  } axi_request_t;

  axi_request_t axi_requests [$];
  axi_request_t axi_current;
  int           axi_requested = 0;
  int           axi_done = 0;
  bit           axi_active = 1'b0;
  bit           axi_address_done;
  bit           axi_data_done;
  int           axi_ticks;
  logic [31:0]  axi_values [int];
  logic [1:0]   axi_responses [int];
  bit           axi_abandoned [int];
  longint       axi_write_edge = -1;

  always @(negedge clk) begin
    if (axi_active && !s_axi_aresetn) begin
      axi_abandoned[axi_done] = 1'b1;
      axi_responses[axi_done] = 2'bxx;
      axi_done++;
      axi_active = 1'b0;
    end else if (axi_active && register_rose) begin
      axi_ticks++;
      if (axi_current.write) begin
        // the later of the two channels sets the write's edge
        if (s_axi_awvalid && snap_awready === 1'b1) begin
          axi_address_done = 1'b1;
          axi_write_edge = edge_count;
        end
        if (s_axi_wvalid && snap_wready === 1'b1) begin
          axi_data_done = 1'b1;
          axi_write_edge = edge_count;
        end
        if (s_axi_bready && snap_bvalid === 1'b1) begin
          if (!(axi_address_done && axi_data_done)) begin
            fail($sformatf("AXI write to %02h answered before both channels transferred", axi_current.address));
          end
          axi_responses[axi_done] = snap_bresp;
          axi_active = 1'b0;
        end
      end else begin
        if (s_axi_arvalid && snap_arready === 1'b1) begin
          axi_address_done = 1'b1;
        end
        if (s_axi_rready && snap_rvalid === 1'b1) begin
          axi_values[axi_done] = snap_rdata;
          axi_responses[axi_done] = snap_rresp;
          axi_active = 1'b0;
        end
      end
      if (axi_active && axi_ticks > 200) begin
        fail($sformatf("AXI access to %02h got no response", axi_current.address));
        axi_responses[axi_done] = 2'bxx;
        axi_active = 1'b0;
      end
      if (!axi_active) begin
        axi_done++;
      end
    end else if (!axi_active && axi_requests.size() > 0 && s_axi_aresetn) begin
      axi_current = axi_requests.pop_front();
      axi_active = 1'b1;
      axi_address_done = 1'b0;
      axi_data_done = 1'b0;
      axi_ticks = 0;
    end

    // Address and data are free to change once transferred, so they then
    // carry other values and a port that samples them late reads those
    if (axi_active && axi_current.write) begin
      s_axi_awaddr <= axi_address_done ? (axi_current.address ^ 8'h84) : axi_current.address;
      s_axi_wdata <= axi_data_done ? ~axi_current.value : axi_current.value;
      s_axi_wstrb <= axi_data_done ? ~axi_current.strobe : axi_current.strobe;
      s_axi_awvalid <= !axi_address_done && axi_ticks >= axi_current.address_delay;
      s_axi_wvalid <= !axi_data_done && axi_ticks >= axi_current.data_delay;
      s_axi_bready <= axi_ticks >= axi_current.response_delay;
      s_axi_arvalid <= 1'b0;
      s_axi_rready <= 1'b0;
    end else if (axi_active) begin
      s_axi_araddr <= axi_address_done ? (axi_current.address ^ 8'h84) : axi_current.address;
      s_axi_arvalid <= !axi_address_done && axi_ticks >= axi_current.address_delay;
      s_axi_rready <= axi_ticks >= axi_current.response_delay;
      s_axi_awvalid <= 1'b0;
      s_axi_wvalid <= 1'b0;
      s_axi_bready <= 1'b0;
    end else begin
      s_axi_awvalid <= 1'b0;
      s_axi_wvalid <= 1'b0;
      s_axi_bready <= 1'b0;
      s_axi_arvalid <= 1'b0;
      s_axi_rready <= 1'b0;
    end
  end

  task automatic axi_access(bit write, logic [7:0] address, logic [31:0] value, logic [3:0] strobe,
                            int address_delay, int data_delay, int response_delay,
                            output logic [31:0] read_value, output logic [1:0] response,
                            output bit abandoned);
    axi_request_t request;
    int           ticket;
    request.write = write;
    request.address = address;
    request.value = value;
    request.strobe = strobe;
    request.address_delay = address_delay;
    request.data_delay = data_delay;
    request.response_delay = response_delay;
    ticket = axi_requested;
    axi_requested++;
    axi_requests.push_back(request);
    wait (axi_done > ticket);
    read_value = axi_values.exists(ticket) ? axi_values[ticket] : 32'hxxxx_xxxx;
    response = axi_responses[ticket];
    abandoned = axi_abandoned.exists(ticket);
  endtask

  task automatic axi_write(input logic [7:0] address, input logic [31:0] value,
                           output logic [1:0] response);
    logic [31:0] ignored;
    bit          abandoned;
    axi_access(1'b1, address, value, 4'b1111, 0, 0, 0, ignored, response, abandoned);
  endtask

  task automatic axi_read(input logic [7:0] address, output logic [31:0] value,
                          output logic [1:0] response);
    bit abandoned;
    axi_access(1'b0, address, 32'd0, 4'b0000, 0, 0, 0, value, response, abandoned);
  endtask

  task automatic write_register(logic [7:0] address, logic [31:0] value, logic [1:0] expected);
    logic [1:0] response;
    axi_write(address, value, response);
    if (response !== expected) begin
      fail($sformatf("AXI write of %08h to %02h: response %b, expected %b", value, address, response, expected));
    end
  endtask

  task automatic check_register(logic [7:0] address, logic [31:0] expected, logic [31:0] mask);
    logic [31:0] value;
    logic [1:0]  response;
    axi_read(address, value, response);
    if (response !== AXI_OKAY) begin
      fail($sformatf("AXI read of %02h: response %b", address, response));
    end else if ((value & mask) !== (expected & mask)) begin
      fail($sformatf("AXI read of %02h: %08h, expected %08h under mask %08h", address, value, expected, mask));
    end
  endtask

  task automatic read_register(logic [7:0] address, output logic [31:0] value);
    logic [1:0] response;
    axi_read(address, value, response);
    if (response !== AXI_OKAY) begin
      fail($sformatf("AXI read of %02h: response %b", address, response));
    end
  endtask

  // ==========================================================================
  // Sequencing tasks
  // ==========================================================================
  task automatic cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  function automatic int outstanding();
    int total;
    total = 0;
    for (int stage = 0; stage < NUM_STAGES && !finished; stage++) begin
      total += pending[stage].size() + send_queue[stage].size();
    end
    return total;
  endfunction

  // One process judges when every request is answered and the links are
  // quiet; a run waits for it with drain()
  int    drain_requested = 0;
  int    drain_served = 0;
  string drain_where;
  int    drain_quiet = 0;

  always @(negedge clk) begin
    if (drain_served < drain_requested) begin
      if (outstanding() > 0) begin
        drain_quiet = 0;
        if (edge_count - last_response_edge > QUIET_CYCLE_LIMIT) begin
          for (int stage = 0; stage < NUM_STAGES && !finished; stage++) begin
            if (pending[stage].size() > 0) begin
              $display("  stage %0d oldest outstanding: conn %05h opcode %0d accepted at edge %0d",
                       stage, pending[stage][0].conn, pending[stage][0].opcode, pending[stage][0].accepted);
            end
            if (send_queue[stage].size() > 0) begin
              $display("  stage %0d has %0d requests not accepted (lk_ready %b)",
                       stage, send_queue[stage].size(), lk_ready[stage]);
            end
          end
          $display("  DMA engine: %0d beats due, beat presented %0d, fill_ready %b, mem_valid %b, mem_ready %b",
                   beats.size(), beat_presented, fill_ready, mem_valid, mem_ready);
          finish_run($sformatf("%s: %0d requests got no response for %0d cycles",
                               drain_where, outstanding(), QUIET_CYCLE_LIMIT));
        end
      end else if (mem_valid === 1'b1 || beats.size() > 0 || beat_presented) begin
        drain_quiet = 0;
        if (edge_count - last_response_edge > QUIET_CYCLE_LIMIT) begin
          finish_run($sformatf("%s: the links did not go quiet", drain_where));
        end
      end else begin
        drain_quiet++;
        if (drain_quiet >= 40) begin
          drain_served++;
        end
      end
    end
  end

  task automatic drain(string where);
    int ticket;
    drain_where = where;
    last_response_edge = edge_count;
    drain_quiet = 0;
    drain_requested++;
    ticket = drain_requested;
    wait (drain_served >= ticket);
    $display("drained: %s, edge %0d", where, edge_count);
  endtask

  task automatic wait_ready(string where);
    int waited;
    waited = 0;
    while (!(lk_ready[0] === 1'b1 && lk_ready[1] === 1'b1 && lk_ready[2] === 1'b1 && lk_ready[3] === 1'b1)
           && waited < INIT_TIMEOUT) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= INIT_TIMEOUT) begin
      finish_run($sformatf("%s: lk_ready did not rise after the reset", where));
    end
  endtask

  task automatic clear_counters();
    for (int stage = 0; stage < NUM_STAGES && !finished; stage++) begin
      write_register(REG_HIT_COUNT + 8'(4 * stage), 32'd0, AXI_OKAY);
      write_register(REG_MISS_COUNT + 8'(4 * stage), 32'd0, AXI_OKAY);
      hit_responses[stage] = 0;
      miss_responses[stage] = 0;
    end
  endtask

  task automatic check_counters(string where);
    cycles(20);
    for (int stage = 0; stage < NUM_STAGES && !finished; stage++) begin
      logic [31:0] value;
      read_register(REG_HIT_COUNT + 8'(4 * stage), value);
      if (value !== 32'(hit_responses[stage])) begin
        fail($sformatf("%s: HIT_COUNT of stage %0d reads %0d, %0d hits were answered", where, stage, value, hit_responses[stage]));
      end
      read_register(REG_MISS_COUNT + 8'(4 * stage), value);
      if (value !== 32'(miss_responses[stage])) begin
        fail($sformatf("%s: MISS_COUNT of stage %0d reads %0d, %0d responses without hit were answered", where, stage, value, miss_responses[stage]));
      end
    end
  endtask

  // Power-on: both resets fall together after two cycles, so that an
  // asynchronous reset sees an edge
  task automatic power_on();
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    for (int stage = 0; stage < NUM_STAGES && !finished; stage++) begin
      lk_valid[stage] = 1'b0;
      lk_conn_id[stage] = '0;
      lk_opcode[stage] = OP_READ;
      lk_wdata[stage] = '0;
      presenting[stage] = 1'b0;
    end
    fill_valid = 1'b0;
    fill_tag = '0;
    fill_conn_id = '0;
    fill_data = '0;
    mem_ready = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_rready = 1'b0;
    reg_enable = 1'b1;
    reg_owner = SHARE_OWNER_RESET;
    reg_readers = SHARE_READERS_RESET;
    core_enable = 1'b1;
    core_owner = SHARE_OWNER_RESET;
    core_readers = SHARE_READERS_RESET;
    model_core_reset();
    for (int stage = 0; stage < NUM_STAGES; stage++) begin
      hit_responses[stage] = 0;
      miss_responses[stage] = 0;
      accepted_hits_window[stage] = 0;
      last_err[stage] = 1'b0;
    end
    for (int index = 0; index < STAGING_ENTRIES; index++) begin
      index_outstanding[index] = 1'b0;
    end
    cycles(2);
    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    // outputs are judged once the resets have acted
    cycles(CORE_RESET_GRACE + 2);
    judging = 1'b1;
    cycles(RESET_MINIMUM);
    s_axi_aresetn = 1'b1;
    cycles(3);
    rst_n = 1'b1;
    core_release_edge = edge_count;
    for (int stage = 0; stage < NUM_STAGES; stage++) begin
      ready_seen[stage] = 1'b0;
    end
    wait_ready("power-on");
    last_response_edge = edge_count;
  endtask

  function automatic void core_reset_acts();
    epoch_before_reset = epoch_seen;
    epoch_seen = -1;
    core_reset_alone = s_axi_aresetn;
    model_core_reset();
    beats_to_stale();
    core_enable = reg_enable;
    core_owner = reg_owner;
    core_readers = reg_readers;
  endfunction

  // Core reset alone, asserted between clock edges
  task automatic core_reset(int length);
    @(negedge clk);
    #(period_ns * 0.2);
    rst_n = 1'b0;
    $display("core reset falls after edge %0d", edge_count);
    repeat ((length < RESET_MINIMUM) ? RESET_MINIMUM : length) @(negedge clk);
    rst_n = 1'b1;
    core_release_edge = edge_count;
    for (int stage = 0; stage < NUM_STAGES; stage++) begin
      ready_seen[stage] = 1'b0;
    end
    $display("core reset rises after edge %0d", edge_count);
  endtask

  // Register reset alone, asserted between clock edges
  task automatic register_reset(int length);
    @(negedge clk);
    #(period_ns * 0.3);
    s_axi_aresetn = 1'b0;
    register_resets++;
    $display("register reset falls after edge %0d", edge_count);
    // CTRL and SHARE are loaded from the core's copies at the release
    reg_enable = core_enable;
    reg_owner = core_owner;
    reg_readers = core_readers;
    for (int stage = 0; stage < NUM_STAGES && !finished; stage++) begin
      hit_responses[stage] = 0;
      miss_responses[stage] = 0;
    end
    repeat ((length < RESET_MINIMUM) ? RESET_MINIMUM : length) @(negedge clk);
    s_axi_aresetn = 1'b1;
  endtask

  // SHARE takes effect only while the cache is disabled
  task automatic set_share(logic [1:0] owner, logic [3:0] readers);
    write_register(REG_CTRL, 32'd0, AXI_OKAY);
    reg_enable = 1'b0;
    core_enable = 1'b0;
    write_register(REG_SHARE, {24'd0, readers, 2'd0, owner}, AXI_OKAY);
    reg_owner = owner;
    reg_readers = readers;
    core_owner = owner;
    core_readers = readers;
    shared_edge.delete();
    shared_word.delete();
    shared_seen.delete();
    shared_watch_distance.delete();
    shared_watch_newest.delete();
    write_register(REG_CTRL, 32'd1, AXI_OKAY);
    reg_enable = 1'b1;
    core_enable = 1'b1;
  endtask

  // ==========================================================================
  // Connection sets
  // ==========================================================================
  function automatic logic [19:0] conn_at(int set, int tag);
    return {12'(tag), 8'(set)};
  endfunction

  // ==========================================================================
  // Run end
  // ==========================================================================
  task automatic finish_run(string reason);
    if (finished) begin
      return;
    end
    finished = 1'b1;
    if (reason != "") begin
      fail(reason);
    end
    foreach (error_log[index]) begin
      if (first_error == "") begin
        first_error = error_log[index];
      end
      if (index < 20) begin
        $display("MISMATCH edge %0d: %s", error_edge[index], error_log[index]);
      end
    end
    if (error_count == 0) begin
      $display("run %s: %0d edges, %0d fill requests, %0d write-backs, %0d stale beats returned",
               test_name, edge_count, fill_requests, write_backs, stale_beats_returned);
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("run %s: %0d mismatches", test_name, error_count);
      $display("BENCH FAIL %s", first_error);
      $error("%s", first_error);
      $finish;
    end
  endtask

  // ==========================================================================
  // Run: workload
  // ==========================================================================
  int workload_tag = 1;

  function automatic logic [19:0] workload_conn(int index);
    // sixteen sets, four connections each, so that every way is in use
    return conn_at(16 + 9 * (index % 16), workload_tag + index / 16);
  endfunction

  function automatic logic [19:0] workload_pick();
    // half of the lookups go to the first-filled connection of each set
    if ($urandom_range(1) == 0) begin
      return workload_conn($urandom_range(15));
    end
    return workload_conn($urandom_range(63));
  endfunction

  // The owner writes 14 of every 25 lookups (three blind writes and eleven
  // read-write pairs), the other stages one in two
  task automatic workload_stage_ops(int stage, int count);
    int total;
    int units [$];
    logic [19:0] conn;
    total = 0;
    while (total < count) begin
      units.delete();
      for (int unit = 0; unit < 14 && !finished; unit++) begin
        units.push_back((stage == int'(core_owner) && unit < 3) ? 1 : 2);
      end
      units.shuffle();
      foreach (units[unit]) begin
        conn = workload_pick();
        if (units[unit] == 2) begin
          send_read(stage, conn);
        end
        send_write(stage, conn);
        total += units[unit];
      end
    end
  endtask

  task automatic run_workload();
    int     window;
    real    lowest;
    real    lowest_held;
    real    held_rate [MISS_ENTRIES];
    logic [19:0] probe;

    // warm-up: every stage fills and dirties the working set
    for (int index = 0; index < 64 && !finished; index++) begin
      for (int stage = 0; stage < NUM_STAGES && !finished; stage++) begin
        send_read(stage, workload_conn(index));
      end
    end
    drain("workload fill");
    for (int index = 0; index < 64 && !finished; index++) begin
      for (int stage = 0; stage < NUM_STAGES && !finished; stage++) begin
        send_write(stage, workload_conn(index));
      end
    end
    drain("workload dirty");
    clear_counters();

    // sustained window at one lookup per cycle on every stage
    window = 2000;
    for (int stage = 0; stage < NUM_STAGES && !finished; stage++) begin
      workload_stage_ops(stage, window + 40);
    end
    cycles(8);
    window_start = edge_count;
    window_end = edge_count + window;
    cycles(window);
    drain("workload window");

    // probes: the owner writes one connection while both readers look it up
    // every cycle, which measures the update latency exactly
    for (int probe_index = 0; probe_index < 24 && !finished; probe_index++) begin
      probe = workload_conn($urandom_range(63));
      for (int step = 0; step < 24 && !finished; step++) begin
        send_read(2, probe);
        send_read(3, probe);
        send_read(0, workload_pick());
        if (step == 4) begin
          send_write(1, probe);
        end else begin
          send_read(1, workload_pick());
        end
      end
    end
    drain("workload probes");
    check_counters("workload");
    hits_under_held_misses(held_rate);

    lowest = 1000.0;
    for (int stage = 0; stage < NUM_STAGES && !finished; stage++) begin
      real rate;
      rate = real'(accepted_hits_window[stage]) / real'(window);
      $display("stage %0d: %0d hit lookups accepted in %0d cycles", stage, accepted_hits_window[stage], window);
      if (rate < lowest) begin
        lowest = rate;
      end
    end
    $display("hit rate without misses outstanding: %0.3f lookups per cycle", held_rate[0]);
    lowest_held = 1000.0;
    for (int held = 1; held < MISS_ENTRIES; held++) begin
      if (held_rate[held] < lowest_held) lowest_held = held_rate[held];
    end
    $display("hit rate with misses outstanding: %0.3f lookups per cycle, the lowest with 1 to %0d held",
             lowest_held, MISS_ENTRIES - 1);
    $display("FIGURE lookups_per_cycle %0.3f", lowest);
    $display("FIGURE hit_latency_max %0d", hit_latency_max);
    $display("FIGURE update_latency_max %0d", update_latency_max);
  endtask

  // Reader 2 hits eight held lines in every cycle while 0 to 3 of its misses
  // wait for beats that the DMA engine holds. A free miss entry must leave
  // the port at one lookup per cycle, with at most two cycles of ramp.
  localparam int HELD_MISS_HITS = 200;
  localparam int HELD_MISS_RAMP = 2;

  task automatic hits_under_held_misses(output real rate [MISS_ENTRIES]);
    logic [19:0] miss;
    longint      start;
    int          took;
    int          polls;
    bit          due;
    for (int held = 0; held < MISS_ENTRIES && !finished; held++) begin
      for (int index = 0; index < held && !finished; index++) begin
        miss = conn_at(1 + index, 900 + held);
        beat_held[int'(miss)] = 1'b1;
        send_read(2, miss);
      end
      polls = 0;
      do begin
        cycles(1);
        polls++;
        due = 1'b1;
        for (int index = 0; index < held; index++) begin
          if (!bank_beat_due(conn_at(1 + index, 900 + held))) due = 1'b0;
        end
      end while (!due && polls < 200 && !finished);
      cycles(10);
      for (int step = 0; step < HELD_MISS_HITS && !finished; step++) begin
        send_read(2, workload_conn(step % 8));
      end
      wait (send_queue[2].size() < HELD_MISS_HITS || finished);
      start = edge_count;
      wait (send_queue[2].size() == 0 || finished);
      took = int'(edge_count - start) + 1;
      rate[held] = real'(HELD_MISS_HITS) / real'(took);
      $display("hit rate with %0d misses outstanding: %0d hits in %0d cycles, %0.3f lookups per cycle",
               held, HELD_MISS_HITS, took, rate[held]);
      if (took > HELD_MISS_HITS + HELD_MISS_RAMP) begin
        fail($sformatf("hit rate: stage 2 took %0d hits in %0d cycles with %0d misses outstanding, %0.3f lookups per cycle",
                       HELD_MISS_HITS, took, held, rate[held]));
      end
      beat_held.delete();
      wait_answers("hits under held misses");
    end
  endtask

  // The same mix with the owner at stage 3 and then at stage 2, so that banks
  // 0 and 1 take updates as readers. The connections are fresh, because a
  // change of SHARE moves no data.
  task automatic workload_owner(logic [1:0] owner, logic [3:0] readers, int tag, int window);
    logic [19:0] probe;
    logic [19:0] conn;
    logic [19:0] neighbour;
    set_share(owner, readers);
    workload_tag = tag;
    for (int index = 0; index < 64 && !finished; index++) begin
      for (int stage = 0; stage < NUM_STAGES && !finished; stage++) begin
        send_read(stage, workload_conn(index));
      end
    end
    drain("workload owner fill");

    // fills that only the owner and one reader wait for, in sets whose every
    // way the other readers hold
    for (int index = 0; index < 16 && !finished; index++) begin
      send_read(int'(owner), conn_at(16 + 9 * index, tag + 4));
      send_read((int'(owner) + 2) % NUM_STAGES, conn_at(16 + 9 * index, tag + 4));
    end
    drain("workload owner partial fills");
    for (int index = 0; index < 16 && !finished; index++) begin
      send_write(int'(owner), conn_at(16 + 9 * index, tag + 4));
    end
    cycles(12);
    for (int index = 0; index < 64 && !finished; index++) begin
      for (int stage = 0; stage < NUM_STAGES && !finished; stage++) begin
        send_read(stage, workload_conn(index));
      end
    end
    drain("workload owner partial fills, read-back");

    for (int stage = 0; stage < NUM_STAGES && !finished; stage++) begin
      workload_stage_ops(stage, window);
    end
    drain("workload owner window");

    // every reader writes a line of an odd set 0 to 12 cycles after the
    // owner's write, so that the update meets the write in the buffer, in
    // the pending-update table and in the read-modify-write
    for (int offset = 0; offset <= 12 && window > 0 && !finished; offset++) begin
      conn = conn_at(161 + 2 * offset, tag + 5);
      neighbour = conn_at(161 + 2 * offset, tag + 6);
      for (int stage = 0; stage < NUM_STAGES && !finished; stage++) begin
        send_read(stage, conn);
        send_read(stage, neighbour);
      end
      drain("workload owner reader writes warm-up");
      send_write(int'(owner), conn);
      for (int step = 0; step < 16 && !finished; step++) begin
        for (int stage = 0; stage < NUM_STAGES && !finished; stage++) begin
          if (readers[stage] && stage != int'(owner)) begin
            if (step == offset) begin
              send_write(stage, conn);
            end else begin
              send_read(stage, neighbour);
            end
          end
        end
      end
      cycles(30);
      for (int stage = 0; stage < NUM_STAGES && !finished; stage++) begin
        send_read(stage, conn);
      end
      drain("workload owner reader writes");
    end

    for (int probe_index = 0; probe_index < window / 50 && !finished; probe_index++) begin
      probe = workload_conn($urandom_range(63));
      for (int step = 0; step < 24 && !finished; step++) begin
        for (int stage = 0; stage < NUM_STAGES && !finished; stage++) begin
          if (stage == int'(owner)) begin
            if (step == 4) begin
              send_write(stage, probe);
            end else begin
              send_read(stage, workload_pick());
            end
          end else if (readers[stage]) begin
            send_read(stage, probe);
          end else begin
            send_read(stage, workload_pick());
          end
        end
      end
    end
    drain("workload owner probes");
  endtask

  // ==========================================================================
  // Run: write_read (write then read of one connection, DR-01)
  // ==========================================================================
  task automatic run_write_read();
    logic [19:0] target;
    logic [19:0] other_set;
    logic [19:0] same_set;
    logic [19:0] fresh;

    for (int stage = 0; stage < NUM_STAGES && !finished; stage++) begin
      target = conn_at(40 + stage, 1);
      other_set = conn_at(60 + stage, 1);
      same_set = conn_at(40 + stage, 2);
      send_read(stage, target);
      send_read(stage, other_set);
      send_read(stage, same_set);
    end
    drain("write_read warm-up");

    for (int round = 0; round < 2 && !finished; round++) begin
      for (int interval = 1; interval <= 4 && !finished; interval++) begin
        for (int variant = 0; variant < 4 && !finished; variant++) begin
          for (int stage = 0; stage < NUM_STAGES && !finished; stage++) begin
            target = conn_at(40 + stage, 1);
            other_set = conn_at(60 + stage, 1);
            same_set = conn_at(40 + stage, 2);
            fresh = conn_at(80 + stage, 16 + 4 * interval + variant + 32 * round);
            case (variant)
              0: begin
                // write, fillers in another set, read
                send_write(stage, target);
                for (int step = 1; step < interval && !finished; step++) send_read(stage, other_set);
                send_read(stage, target);
              end
              1: begin
                // fillers in the same set, another way
                send_write(stage, target);
                for (int step = 1; step < interval && !finished; step++) send_read(stage, same_set);
                send_read(stage, target);
              end
              2: begin
                // write, write, read
                send_write(stage, target);
                for (int step = 1; step < interval && !finished; step++) send_write(stage, same_set);
                send_write(stage, target);
                send_read(stage, target);
              end
              default: begin
                // the same on a connection that misses
                send_write(stage, fresh);
                for (int step = 1; step < interval && !finished; step++) send_read(stage, other_set);
                send_read(stage, fresh);
                send_write(stage, fresh);
                send_read(stage, fresh);
              end
            endcase
          end
          cycles(12);
        end
      end
      drain("write_read");
    end

    // every stage writes and reads one connection in the same cycles
    for (int interval = 1; interval <= 4 && !finished; interval++) begin
      target = conn_at(100, interval);
      for (int stage = 0; stage < NUM_STAGES && !finished; stage++) begin
        send_read(stage, target);
      end
      drain("write_read shared warm-up");
      for (int stage = 0; stage < NUM_STAGES && !finished; stage++) begin
        send_write(stage, target);
        for (int step = 1; step < interval && !finished; step++) send_read(stage, conn_at(101, stage));
        send_read(stage, target);
        send_write(stage, target);
        send_read(stage, target);
      end
      drain("write_read all stages");
    end
    check_counters("write_read");

    // write buffer at the full port rate, then reader buffers and pending
    // updates of owner 3
    drain_rate();
    set_share(2'd3, 4'b0111);
    buffer_sweep(3);
    update_pairs();
    bank_merge_during_drain();
  endtask

  // ==========================================================================
  // Run: miss_chain (misses, chaining, hit under miss, DR-07)
  // ==========================================================================
  task automatic run_miss_chain();
    logic [19:0] conn;
    beat_delay_min = 20;
    beat_delay_max = 200;

    // update order cases alone, also run at the end
    if ($test$plusargs("update_behind_chain")) begin
      $display("miss_chain +update_behind_chain: updates behind a chain replay alone, the other miss_chain cases not run");
      update_behind_chain_replay();
      check_counters("miss_chain");
      return;
    end
    if ($test$plusargs("update_behind_fill")) begin
      $display("miss_chain +update_behind_fill: updates behind their own FILL alone, the other miss_chain cases not run");
      update_behind_fill();
      check_counters("miss_chain");
      return;
    end
    if ($test$plusargs("update_behind_own_fill")) begin
      $display("miss_chain +update_behind_own_fill: updates behind a reader's own FILL and its chain alone, the other miss_chain cases not run");
      update_behind_own_fill();
      check_counters("miss_chain");
      return;
    end
    if ($test$plusargs("messages_behind_replay")) begin
      $display("miss_chain +messages_behind_replay: updates while FILLs wait behind a chain replay alone, the other miss_chain cases not run");
      messages_behind_replay();
      check_counters("miss_chain");
      return;
    end

    // chains of five requests to each missing connection
    for (int index = 0; index < 10 && !finished; index++) begin
      for (int stage = 0; stage < NUM_STAGES && !finished; stage++) begin
        conn = conn_at(2 + index, 1 + stage);
        send_read(stage, conn);
        send_write(stage, conn);
        send_read(stage, conn);
        send_write(stage, conn);
        send_evict(stage, conn);
        send_read(stage, conn);
      end
    end
    drain("miss_chain chains");

    // hits under misses: held connections answer while fills are due
    for (int stage = 0; stage < NUM_STAGES && !finished; stage++) begin
      for (int index = 0; index < 4 && !finished; index++) begin
        send_read(stage, conn_at(30 + index, 1));
      end
    end
    drain("miss_chain warm-up");
    for (int index = 0; index < 16 && !finished; index++) begin
      for (int stage = 0; stage < NUM_STAGES && !finished; stage++) begin
        send_read(stage, conn_at(40 + index, 2 + stage));
        send_write(stage, conn_at(30 + index % 4, 1));
        send_read(stage, conn_at(30 + (index + 1) % 4, 1));
        send_read(stage, conn_at(40 + index, 2 + stage));
      end
    end
    drain("miss_chain hit under miss");

    // more missing connections than miss entries, every stage on the same ones
    beat_delay_min = 4;
    beat_delay_max = 120;
    for (int index = 0; index < 3 * MISS_ENTRIES && !finished; index++) begin
      for (int stage = 0; stage < NUM_STAGES && !finished; stage++) begin
        conn = conn_at(70 + index, 5);
        if ((index + stage) % 3 == 0) begin
          send_write(stage, conn);
        end else begin
          send_read(stage, conn);
        end
      end
    end
    drain("miss_chain many misses");

    // one connection missed by all stages at offsets 0 to 5
    for (int offset = 0; offset <= 5 && !finished; offset++) begin
      conn = conn_at(120 + offset, 3);
      for (int stage = 0; stage < NUM_STAGES && !finished; stage++) begin
        for (int step = 0; step < offset * stage && !finished; step++) begin
          send_read(stage, conn_at(30 + stage % 4, 1));
        end
        send_read(stage, conn);
        send_write(stage, conn);
      end
      drain("miss_chain shared fill");
    end

    // the owner writes every cycle while the other stages miss (DR-07); the
    // readers read each written connection 11 and 14 cycles later
    for (int index = 0; index < 32 && !finished; index++) begin
      send_read(1, conn_at(140 + index, 1));
      send_read(2, conn_at(140 + index, 1));
      send_read(3, conn_at(140 + index, 1));
    end
    drain("miss_chain burst warm-up");
    for (int round = 0; round < 4 && !finished; round++) begin
      for (int index = 0; index < 32 && !finished; index++) begin
        send_write(1, conn_at(140 + index, 1));
        send_read(0, conn_at(180 + index % 16, 10 + 8 * round + index / 16));
      end
      for (int step = 0; step < 11 && !finished; step++) begin
        send_read(2, conn_at(200, 1 + round));
        send_read(3, conn_at(200, 5 + round));
      end
      for (int index = 0; index < 32 && !finished; index++) begin
        send_read(2, conn_at(140 + index, 1));
      end
      for (int step = 0; step < 3 && !finished; step++) begin
        send_read(3, conn_at(200, 5 + round));
      end
      for (int index = 0; index < 32 && !finished; index++) begin
        send_read(3, conn_at(140 + index, 1));
      end
    end
    drain("miss_chain owner burst");
    run_fill_count();
    victim_order();
    victim_write_during_fill();
    evict_in_chain();
    bank_victim_fill_window();
    update_behind_chain_replay();
    update_behind_fill();
    update_behind_own_fill();
    messages_behind_replay();
    check_counters("miss_chain");
  endtask

  // Owner updates while reader 2 replays a chain. Stages 1 to 3 hold eight
  // lines and stages 1 and 3 a ninth, which reader 2 does not hold. Reader 2
  // makes a chain of three requests to one connection and a lone miss to
  // another, whose beats arrive on consecutive cycles, so the second FILL
  // waits in its inbound queue while the chain replays. The owner then
  // writes the eight lines and the ninth, at another offset from the first
  // beat each round, while reader 3 reads the ninth in every cycle. Every
  // reader lookup 10 or more cycles after an owner write must return it,
  // which holds the update to 11 cycles from the owner's pin. The eight
  // updates that reader 2 takes leave its inbound queue ahead of the lone
  // FILL, which waits for the replay, so the ninth behind them reaches
  // reader 3 within 8 cycles. +update_behind_chain selects the case.
  localparam int REPLAY_FIRST_OFFSET = 24;
  localparam int REPLAY_LAST_OFFSET  = 40;

  task automatic update_behind_chain_replay();
    logic [19:0] lines [8];
    logic [19:0] ninth;
    logic [19:0] chained;
    logic [19:0] lone;
    int          polls;
    longint      first_beat;
    foreach (lines[index]) begin
      lines[index] = conn_at(1 + index, 800);
    end
    ninth = conn_at(9, 800);
    for (int stage = 1; stage < NUM_STAGES && !finished; stage++) begin
      foreach (lines[index]) begin
        send_read(stage, lines[index]);
      end
      if (stage != 2) begin
        send_read(stage, ninth);
      end
    end
    wait_answers("update behind a replay warm-up");
    use_fixed_links(30);
    refetch_percent = 0;
    for (int offset = REPLAY_FIRST_OFFSET; offset <= REPLAY_LAST_OFFSET && !finished; offset++) begin
      chained = conn_at(10 + offset, 810);
      lone = conn_at(60 + offset, 810);
      beat_held[int'(chained)] = 1'b1;
      beat_held[int'(lone)] = 1'b1;
      for (int step = 0; step < 3 && !finished; step++) begin
        send_read(2, chained);
      end
      send_read(2, lone);
      polls = 0;
      while (!(bank_beat_due(chained) && bank_beat_due(lone)) && polls < 200 && !finished) begin
        cycles(1);
        polls++;
      end
      // the beats are due on consecutive edges, the chain's first
      foreach (beats[index]) begin
        if (beats[index].conn == chained) beats[index].due = edge_count + 4;
        if (beats[index].conn == lone) beats[index].due = edge_count + 5;
      end
      beat_held.delete();
      while (!beat_edge.exists(int'(chained)) && !finished) begin
        cycles(1);
      end
      first_beat = beat_edge[int'(chained)];
      while (edge_count < first_beat + offset - 9 && !finished) begin
        cycles(1);
      end
      for (int stage = 2; stage < NUM_STAGES; stage++) begin
        foreach (lines[index]) begin
          shared_watch_distance[key_of(stage, lines[index])] = UPDATE_LATENCY_LIMIT - 1;
        end
        shared_watch_distance[key_of(stage, ninth)] = UPDATE_LATENCY_LIMIT - 1;
      end
      foreach (lines[index]) begin
        send_write(1, lines[index]);
      end
      send_write(1, ninth);
      for (int step = 0; step < 38 && !finished; step++) begin
        send_read(3, ninth);
      end
      for (int round = 0; round < 3 && !finished; round++) begin
        foreach (lines[index]) begin
          send_read(2, lines[index]);
        end
      end
      wait_answers("update behind a replay");
      shared_watch_distance.delete();
      shared_watch_newest.delete();
    end
    $display("update behind a replay: update latency at most %0d cycles in this run", update_latency_max);
    use_random_links();
    drain("update behind a replay");
  endtask

  // Owner updates of a line whose FILL waits in reader 2's inbound queue.
  // The owner holds each lone connection, so its writes are hits. Reader 2
  // makes a chain of three requests to one connection and a lone miss to
  // another, whose beats arrive on consecutive cycles, so the lone FILL
  // waits while the chain replays. The owner writes the lone line once, at
  // another offset from its beat each round, and reader 2 then reads it in
  // every cycle; every lookup 10 or more cycles after the write must
  // return it. Writes up to offset 21 reach reader 2 as flagged updates,
  // sent while the directory still tracks the fill. Later ones are sent
  // after the FILL, unflagged: at offsets 22 to 24 they reach the inbound
  // queue while the FILL still waits there, and from 25 on after it has
  // left. An unflagged update that passed its FILL would find the way
  // reserved and be dropped. +update_behind_fill selects the case.
  localparam int FILL_FIRST_OFFSET = -4;
  localparam int FILL_LAST_OFFSET  = 30;

  task automatic update_behind_fill();
    logic [19:0] chained;
    logic [19:0] lone;
    int          polls;
    longint      lone_due;

    // owner copies of the lone lines
    use_fixed_links(30);
    refetch_percent = 0;
    for (int offset = FILL_FIRST_OFFSET; offset <= FILL_LAST_OFFSET && !finished; offset++) begin
      send_read(1, conn_at(60 + offset, 830));
    end
    wait_answers("update behind a fill warm-up");

    for (int offset = FILL_FIRST_OFFSET; offset <= FILL_LAST_OFFSET && !finished; offset++) begin
      chained = conn_at(20 + offset, 840);
      lone = conn_at(60 + offset, 830);
      beat_held[int'(chained)] = 1'b1;
      beat_held[int'(lone)] = 1'b1;
      for (int step = 0; step < 3 && !finished; step++) begin
        send_read(2, chained);
      end
      send_read(2, lone);
      polls = 0;
      while (!(bank_beat_due(chained) && bank_beat_due(lone)) && polls < 200 && !finished) begin
        cycles(1);
        polls++;
      end
      // the beats are due on consecutive edges, the chain's first
      lone_due = edge_count + 5;
      foreach (beats[index]) begin
        if (beats[index].conn == chained) beats[index].due = lone_due - 1;
        if (beats[index].conn == lone) beats[index].due = lone_due;
      end
      beat_held.delete();
      while (edge_count < lone_due + offset && !finished) begin
        cycles(1);
      end

      shared_watch_distance[key_of(2, lone)] = UPDATE_LATENCY_LIMIT - 1;
      send_write(1, lone);
      for (int step = 0; step < 48 && !finished; step++) begin
        send_read(2, lone);
      end
      wait_answers("update behind a fill");
      shared_watch_distance.delete();
      shared_watch_newest.delete();
    end
    $display("update behind a fill: update latency at most %0d cycles in this run", update_latency_max);
    use_random_links();
    drain("update behind a fill");
  endtask

  // Beats of the given connections, held by the DMA engine, are sent on
  // consecutive edges in list order once every one has been requested
  task automatic release_beats(string where, logic [19:0] conns [$], output longint first);
    int polls;
    bit due;
    polls = 0;
    do begin
      cycles(1);
      polls++;
      due = 1'b1;
      foreach (conns[order]) begin
        if (!bank_beat_due(conns[order])) due = 1'b0;
      end
    end while (!due && polls < 200 && !finished);
    if (!due) begin
      fail($sformatf("%s: the fill requests of %0d connections were not all made", where, conns.size()));
    end

    // a connection filled before keeps the edge of its last beat
    foreach (conns[order]) begin
      beat_edge.delete(int'(conns[order]));
    end
    foreach (beats[index]) begin
      foreach (conns[order]) begin
        if (beats[index].conn == conns[order]) beats[index].due = edge_count + 4 + order;
      end
    end
    beat_held.delete();
    polls = 0;
    while (!beat_edge.exists(int'(conns[conns.size() - 1])) && polls < 200 && !finished) begin
      cycles(1);
      polls++;
    end
    first = beat_edge.exists(int'(conns[0])) ? beat_edge[int'(conns[0])] : edge_count;
    foreach (conns[order]) begin
      if (!beat_edge.exists(int'(conns[order])) || beat_edge[int'(conns[order])] != first + order) begin
        fail($sformatf("%s: beat %0d of %0d did not arrive %0d edges after the first, at edge %0d",
                       where, order, conns.size(), order, first));
      end
    end
  endtask

  // A request queued on return is transferred at the target edge if its
  // port is ready. The wait ends after the falling edge, so that the lookup
  // driver has already run in that cycle whichever process the simulator
  // wakes first.
  task automatic wait_edge(longint target);
    while (edge_count < target - 2 && !finished) begin
      cycles(1);
    end
    #(period_ns * 0.25);
  endtask

  // Owner updates behind a reader's own FILL. Stages 1 to 3 hold eight
  // lines, each in a set of its own, and stages 1 and 3 hold one more line
  // for each round, which reader 2 does not. Reader 2 fills its miss table
  // with a chain of reads and writes to one connection and a miss of that
  // line, whose beats arrive on consecutive edges, so the line's FILL waits
  // in the inbound queue while the chain replays. The owner writes the line
  // at another offset from the chain's beat each round, and the eight lines
  // on the next eight edges, while reader 3 reads the eight lines in turn in
  // every cycle. The line's update must not pass its FILL at reader 2, nor
  // hold back the updates of the eight lines: every lookup of reader 3 made
  // 10 or more cycles after an owner write must return it. The FILL waits
  // longer behind a longer chain, so the last offset grows with
  // MISS_ENTRIES. +update_behind_own_fill selects the case.
  localparam int OWN_FILL_FIRST_OFFSET = 20;
  localparam int OWN_FILL_LAST_OFFSET  = 22 + MISS_ENTRIES;

  task automatic update_behind_own_fill();
    logic [19:0] lines [8];
    logic [19:0] chained;
    logic [19:0] line;
    logic [19:0] order [$];
    longint      first_beat;
    int          latency_before;

    // lines of reader 3's lookups, and the owner's copies of each round's line
    foreach (lines[index]) begin
      lines[index] = conn_at(240 + index, 850);
    end
    use_fixed_links(30);
    refetch_percent = 0;
    for (int stage = 1; stage < NUM_STAGES && !finished; stage++) begin
      foreach (lines[index]) begin
        send_read(stage, lines[index]);
      end
    end
    for (int offset = OWN_FILL_FIRST_OFFSET; offset <= OWN_FILL_LAST_OFFSET && !finished; offset++) begin
      send_read(1, conn_at(101 + offset - OWN_FILL_FIRST_OFFSET, 852));
      send_read(3, conn_at(101 + offset - OWN_FILL_FIRST_OFFSET, 852));
    end
    wait_answers("update behind its own fill warm-up");
    foreach (lines[index]) begin
      if (!residency_exact(3, lines[index])) begin
        fail($sformatf("update behind its own fill: conn %05h is not known to be held by stage 3", lines[index]));
      end
    end

    latency_before = update_latency_max;
    update_latency_max = 0;
    for (int offset = OWN_FILL_FIRST_OFFSET; offset <= OWN_FILL_LAST_OFFSET && !finished; offset++) begin
      chained = conn_at(120 + offset - OWN_FILL_FIRST_OFFSET, 851);
      line = conn_at(101 + offset - OWN_FILL_FIRST_OFFSET, 852);
      beat_held[int'(chained)] = 1'b1;
      beat_held[int'(line)] = 1'b1;
      for (int step = 0; step < MISS_ENTRIES - 1 && !finished; step++) begin
        if (step % 2 == 0) begin
          send_read(2, chained);
        end else begin
          send_write(2, chained);
        end
      end
      send_read(2, line);
      order = '{chained, line};
      release_beats("update behind its own fill", order, first_beat);

      wait_edge(first_beat + offset);
      foreach (lines[index]) begin
        shared_watch_distance[key_of(3, lines[index])] = UPDATE_LATENCY_LIMIT - 1;
      end
      send_write(1, line);
      foreach (lines[index]) begin
        send_write(1, lines[index]);
      end
      wait_edge(first_beat + offset + 2);
      for (int step = 0; step < 40 && !finished; step++) begin
        send_read(3, lines[step % 8]);
      end
      wait_answers("update behind its own fill");
      shared_watch_distance.delete();
      shared_watch_newest.delete();
    end
    $display("update behind its own fill: owner writes %0d to %0d cycles after the chain's beat, update latency at most %0d cycles in this case",
             OWN_FILL_FIRST_OFFSET, OWN_FILL_LAST_OFFSET, update_latency_max);
    if (latency_before > update_latency_max) begin
      update_latency_max = latency_before;
    end
    use_random_links();
    drain("update behind its own fill");
  endtask

  // Owner updates while FILLs of other connections wait behind a replay.
  // Stages 1 to 3 hold eight lines, each in a set of its own. Reader 2 fills
  // its miss table with a chain of reads and writes to one connection and
  // two or three misses of others, whose beats arrive on the edges after the
  // chain's, so their FILLs wait in the inbound queue while the chain
  // replays. The owner writes the eight lines on consecutive edges, at
  // another offset from the chain's beat each round, so that the updates
  // reach reader 2 while two or three FILLs wait there. Reader 3's updates
  // must not be held back by the messages queued at reader 2. Reader 3 reads
  // the last line, which any hold delays most, in every cycle, so that its
  // latency is measured exactly, and then each line once; every lookup 10 or
  // more cycles after an owner write must return it. +messages_behind_replay
  // selects the case.
  localparam int MESSAGES_FIRST_OFFSET = 14 + MISS_ENTRIES;
  localparam int MESSAGES_LAST_OFFSET  = 26 + MISS_ENTRIES;

  task automatic messages_behind_replay();
    logic [19:0] lines [8];
    logic [19:0] chained;
    logic [19:0] order [$];
    longint      first_beat;
    int          round;
    int          latency_before;

    foreach (lines[index]) begin
      lines[index] = conn_at(248 + index, 860);
    end
    use_fixed_links(30);
    refetch_percent = 0;
    for (int stage = 1; stage < NUM_STAGES && !finished; stage++) begin
      foreach (lines[index]) begin
        send_read(stage, lines[index]);
      end
    end
    wait_answers("messages behind a replay warm-up");
    foreach (lines[index]) begin
      if (!residency_exact(3, lines[index])) begin
        fail($sformatf("messages behind a replay: conn %05h is not known to be held by stage 3", lines[index]));
      end
    end

    // The other misses reuse three sets, whose clean lines reader 2 drops
    // as victims in later rounds
    latency_before = update_latency_max;
    update_latency_max = 0;
    round = 0;
    for (int misses = 2; misses <= 3 && !finished; misses++) begin
      for (int offset = MESSAGES_FIRST_OFFSET; offset <= MESSAGES_LAST_OFFSET && !finished; offset++) begin
        chained = conn_at(186 + round, 861);
        order = '{chained};
        for (int index = 0; index < misses; index++) begin
          order.push_back(conn_at(212 + index, 861 + round));
        end
        foreach (order[index]) begin
          beat_held[int'(order[index])] = 1'b1;
        end
        for (int step = 0; step < MISS_ENTRIES - misses && !finished; step++) begin
          if (step % 2 == 0) begin
            send_read(2, chained);
          end else begin
            send_write(2, chained);
          end
        end
        for (int index = 1; index <= misses; index++) begin
          send_read(2, order[index]);
        end
        release_beats("messages behind a replay", order, first_beat);

        wait_edge(first_beat + offset);
        foreach (lines[index]) begin
          shared_watch_distance[key_of(3, lines[index])] = UPDATE_LATENCY_LIMIT - 1;
        end
        foreach (lines[index]) begin
          send_write(1, lines[index]);
        end
        wait_edge(first_beat + offset + 2);
        for (int step = 0; step < 24 && !finished; step++) begin
          send_read(3, lines[7]);
        end
        foreach (lines[index]) begin
          send_read(3, lines[index]);
        end
        wait_answers("messages behind a replay");
        shared_watch_distance.delete();
        shared_watch_newest.delete();
        round++;
      end
    end
    $display("messages behind a replay: owner writes %0d to %0d cycles after the chain's beat, update latency at most %0d cycles in this case",
             MESSAGES_FIRST_OFFSET, MESSAGES_LAST_OFFSET, update_latency_max);
    if (latency_before > update_latency_max) begin
      update_latency_max = latency_before;
    end
    use_random_links();
    drain("messages behind a replay");
  endtask

  task automatic expect_hit(string where, int stage, logic [19:0] conn, bit expected);
    send_read(stage, conn);
    wait_answers(where);
    if (last_hit[stage] !== expected) begin
      fail($sformatf("%s: stage %0d conn %05h hit %b, expected %b", where, stage, conn,
                     last_hit[stage], expected));
    end
  endtask

  // Seven lines of one set, missed one at a time in a bank that makes no
  // other miss: the rotating position moves on at every miss, so the
  // first three lines are the victims of the last three
  task automatic victim_order();
    for (int line = 0; line < 7 && !finished; line++) begin
      for (int stage = 0; stage < NUM_STAGES && !finished; stage++) begin
        send_read(stage, conn_at(96 + stage, 40 + line));
      end
      wait_answers("victim order fill");
    end
    for (int line = 6; line >= 0 && !finished; line--) begin
      for (int stage = 0; stage < NUM_STAGES && !finished; stage++) begin
        expect_hit("victim order", stage, conn_at(96 + stage, 40 + line), line >= 3);
      end
    end
  endtask

  // Every stage fills four lines of a set in turn, makes one miss in
  // another set and misses on a fifth line of the first set. A full set
  // takes its victims from the rotating position, so the fifth line's
  // victim is the third line, whose way stays reserved until the fill has
  // passed L2. Stage s writes the victim once, 12 - s cycles before the
  // time at which the fifth miss was answered in a first round, which
  // places the writes around the fill's entry into the pipeline, and the
  // write must be found on read-back. A round makes nine misses, so the
  // victim moves on by one way a round and four rounds reserve every way.
  // The fifth miss takes miss entry 0 after a lone miss, and the last
  // entry while a chain of three requests to the other connection holds
  // the rest.
  task automatic victim_write_during_fill();
    longint start;
    int     latency [NUM_STAGES];
    int     tag;
    use_fixed_links(20);
    refetch_percent = 0;
    tag = 60;
    for (int chained = 0; chained < 2 && !finished; chained++) begin
      for (int round = 0; round <= WAYS && !finished; round++) begin
        for (int line = 0; line < WAYS && !finished; line++) begin
          for (int stage = 0; stage < NUM_STAGES && !finished; stage++) begin
            send_read(stage, conn_at(100 + stage, tag + line));
          end
        end
        for (int stage = 0; stage < NUM_STAGES && !finished; stage++) begin
          send_read(stage, conn_at(104 + stage, tag));
        end
        wait_answers("victim write warm-up");
        for (int stage = 0; stage < NUM_STAGES && !finished; stage++) begin
          send_read(stage, conn_at(108 + stage, tag));
          if (chained) begin
            send_write(stage, conn_at(108 + stage, tag));
            send_read(stage, conn_at(108 + stage, tag));
          end
        end
        if (chained) begin
          cycles(30);
        end else begin
          wait_answers("victim write, lone miss");
        end
        for (int stage = 0; stage < NUM_STAGES && !finished; stage++) begin
          send_read(stage, conn_at(100 + stage, tag + WAYS));
        end
        start = edge_count;
        if (round == 0) begin
          for (int stage = 0; stage < NUM_STAGES && !finished; stage++) begin
            latency[stage] = 0;
          end
          for (int step = 0; step < 400 && !finished && outstanding() > 0; step++) begin
            cycles(1);
            for (int stage = 0; stage < NUM_STAGES; stage++) begin
              if (latency[stage] == 0 && pending[stage].size() == 0 && send_queue[stage].size() == 0) begin
                latency[stage] = int'(edge_count - start);
              end
            end
          end
          wait_answers("victim write, fill time");
          tag += WAYS + 1;
          continue;
        end
        for (int step = 0; step < 200 && !finished; step++) begin
          for (int stage = 0; stage < NUM_STAGES && !finished; stage++) begin
            if (step == latency[stage] - 12 + stage) begin
              send_write(stage, conn_at(100 + stage, tag + 2));
            end
          end
          cycles(1);
        end
        wait_answers("victim write during a fill");
        for (int line = 0; line <= WAYS && !finished; line++) begin
          for (int stage = 0; stage < NUM_STAGES && !finished; stage++) begin
            send_read(stage, conn_at(100 + stage, tag + line));
          end
        end
        wait_answers("victim write read-back");
        tag += WAYS + 1;
      end
    end
    use_random_links();
  endtask

  // A read, an evict and a read of one missing connection chain in the
  // miss table; after the evict's replay the last read leads the chain
  // again and is retried from its own entry, behind none or one other
  // misses that took the lowest entries first
  task automatic evict_in_chain();
    use_fixed_links(40);
    for (int ahead = 0; ahead < MISS_ENTRIES - 2 && !finished; ahead++) begin
      for (int stage = 0; stage < NUM_STAGES && !finished; stage++) begin
        for (int index = 0; index < ahead && !finished; index++) begin
          send_read(stage, conn_at(126 + stage, 80 + 4 * ahead + index));
        end
        send_read(stage, conn_at(130 + stage, 80 + ahead));
        send_evict(stage, conn_at(130 + stage, 80 + ahead));
        send_read(stage, conn_at(130 + stage, 80 + ahead));
      end
      wait_answers("evict in a chain");
    end
    use_random_links();
  endtask

  // ==========================================================================
  // Run: conflict (conflict misses and victims, DR-04)
  // ==========================================================================
  task automatic run_conflict();
    logic [19:0] conn;

    // every stage fills and dirties four ways of its own set
    for (int stage = 0; stage < NUM_STAGES && !finished; stage++) begin
      for (int way = 0; way < 4 && !finished; way++) begin
        send_write(stage, conn_at(90 + stage, 1 + way));
      end
    end
    drain("conflict fill");

    // a fifth connection takes a victim; every old one is then written and
    // read at once, so the victim must miss and come back with its data
    for (int round = 0; round < 6 && !finished; round++) begin
      for (int stage = 0; stage < NUM_STAGES && !finished; stage++) begin
        send_read(stage, conn_at(90 + stage, 5 + round));
        for (int way = 0; way < 4 && !finished; way++) begin
          conn = conn_at(90 + stage, 1 + (way + round) % 4);
          send_write(stage, conn);
          if (way % 2 == round % 2) begin
            send_read(stage, conn);
          end
        end
        for (int way = 0; way < 4 && !finished; way++) begin
          send_read(stage, conn_at(90 + stage, 1 + way));
        end
      end
      drain("conflict victims");
    end

    // a reader drops a victim while the owner keeps writing it
    for (int round = 0; round < 8 && !finished; round++) begin
      for (int way = 0; way < 4 && !finished; way++) begin
        send_read(2, conn_at(110, 1 + way));
        send_read(3, conn_at(110, 1 + way));
        send_write(1, conn_at(110, 1 + way));
      end
      send_read(2, conn_at(110, 5 + round % 2));
      send_read(3, conn_at(110, 6 - round % 2));
      for (int step = 0; step < 20 && !finished; step++) begin
        send_write(1, conn_at(110, 1 + step % 4));
        send_read(2, conn_at(110, 1 + (step + round) % 4));
        send_read(3, conn_at(110, 1 + (step + 2) % 4));
      end
      drain("conflict reader victims");
    end

    // random traffic over eight connections of one set on every stage
    for (int step = 0; step < 300 && !finished; step++) begin
      for (int stage = 0; stage < NUM_STAGES && !finished; stage++) begin
        conn = conn_at(120, 1 + $urandom_range(7));
        case ($urandom_range(9))
          0, 1, 2, 3: send_read(stage, conn);
          9:          send_evict(stage, conn);
          default:    send_write(stage, conn);
        endcase
      end
    end
    drain("conflict random");
    run_directory_victims();
    check_counters("conflict");
  endtask

  // ==========================================================================
  // Run: evict_inclusion (evictions, inclusion, CONN_INVAL, DR-05)
  // ==========================================================================
  task automatic forget_everywhere(logic [19:0] conn);
    for (int stage = 0; stage < NUM_STAGES && !finished; stage++) begin
      present.delete(key_of(stage, conn));
    end
  endtask

  longint inval_edge = -1;
  int     inval_polls = 0;

  task automatic write_conn_inval(logic [19:0] conn);
    write_register(REG_CONN_INVAL, {12'd0, conn}, AXI_OKAY);
    inval_edge = axi_write_edge;
  endtask

  task automatic wait_inval(logic [19:0] conn);
    logic [31:0] status;
    inval_polls = 0;
    do begin
      read_register(REG_STATUS, status);
      inval_polls++;
    end while (status[1] === 1'b1 && inval_polls < 100);
    if (status[1] !== 1'b0) begin
      fail($sformatf("STATUS.INVAL_BUSY stays set after CONN_INVAL of %05h", conn));
    end
  endtask

  task automatic conn_inval(logic [19:0] conn, bit quiet);
    write_conn_inval(conn);
    wait_inval(conn);
    if (quiet) begin
      forget_everywhere(conn);
    end
  endtask

  task automatic run_evict_inclusion();
    logic [19:0] conn;
    logic [19:0] held_clean;
    logic [19:0] held_dirty;

    // evict of a dirty line, a clean line, an absent line and a pending line
    for (int stage = 0; stage < NUM_STAGES && !finished; stage++) begin
      held_clean = conn_at(10 + stage, 1);
      held_dirty = conn_at(10 + stage, 2);
      send_read(stage, held_clean);
      send_write(stage, held_dirty);
    end
    drain("evict warm-up");
    for (int stage = 0; stage < NUM_STAGES && !finished; stage++) begin
      held_clean = conn_at(10 + stage, 1);
      held_dirty = conn_at(10 + stage, 2);
      conn = conn_at(10 + stage, 3);
      send_evict(stage, held_dirty);
      send_evict(stage, held_clean);
      send_evict(stage, held_dirty);
      send_evict(stage, conn_at(10 + stage, 9));
      send_read(stage, conn);
      send_evict(stage, conn);
      send_write(stage, conn);
      send_evict(stage, conn);
      send_read(stage, held_dirty);
      send_read(stage, held_clean);
      send_read(stage, conn);
    end
    drain("evict opcodes");

    // the owner drops a connection while a reader misses on it (DR-05)
    for (int offset = -3; offset <= 10 && !finished; offset++) begin
      for (int reader = 2; reader <= 3 && !finished; reader++) begin
        conn = conn_at(20 + offset + 3, reader);
        send_write(1, conn);
      end
      drain("DR-05 warm-up");
      for (int reader = 2; reader <= 3 && !finished; reader++) begin
        conn = conn_at(20 + offset + 3, reader);
        for (int step = 0; step < ((offset < 0) ? -offset : 0) && !finished; step++) begin
          send_read(1, conn_at(19, 1));
        end
        send_evict(1, conn);
        for (int step = 0; step < ((offset > 0) ? offset : 0) && !finished; step++) begin
          send_read(reader, conn_at(19, 1));
        end
        send_read(reader, conn);
        send_write(reader, conn);
        send_read(reader, conn);
      end
      drain("DR-05");
    end

    // twelve connections in one directory set overflow its eight ways
    for (int stage = 0; stage < NUM_STAGES && !finished; stage++) begin
      for (int index = 0; index < 3 && !finished; index++) begin
        send_write(stage, conn_at(119, 1 + 3 * stage + index));
      end
    end
    drain("inclusion fill");
    for (int stage = 0; stage < NUM_STAGES && !finished; stage++) begin
      for (int index = 0; index < 3 && !finished; index++) begin
        send_read(stage, conn_at(119, 1 + 3 * stage + index));
      end
    end
    drain("inclusion read-back");
    for (int step = 0; step < 200 && !finished; step++) begin
      for (int stage = 0; stage < NUM_STAGES && !finished; stage++) begin
        conn = conn_at(119, 1 + $urandom_range(11));
        case ($urandom_range(9))
          0, 1, 2, 3: send_read(stage, conn);
          9:          send_evict(stage, conn);
          default:    send_write(stage, conn);
        endcase
      end
    end
    drain("inclusion random");

    // CONN_INVAL of a line held dirty by every stage, then of an absent line
    conn = conn_at(51, 1);
    for (int stage = 0; stage < NUM_STAGES && !finished; stage++) begin
      send_write(stage, conn);
    end
    drain("CONN_INVAL warm-up");
    conn_inval(conn, 1'b1);
    for (int stage = 0; stage < NUM_STAGES && !finished; stage++) begin
      send_read(stage, conn);
      send_read(stage, conn);
    end
    drain("CONN_INVAL read-back");
    conn_inval(conn_at(52, 9), 1'b1);

    // CONN_INVAL against traffic on the same connection
    conn = conn_at(53, 1);
    noisy[int'(conn)] = 1'b1;
    for (int step = 0; step < 60 && !finished; step++) begin
      for (int stage = 0; stage < NUM_STAGES && !finished; stage++) begin
        case ($urandom_range(4))
          0, 1:    send_read(stage, conn);
          2:       send_evict(stage, conn);
          default: send_write(stage, conn);
        endcase
      end
    end
    cycles(10);
    conn_inval(conn, 1'b0);
    $display("CONN_INVAL under traffic: INVAL_BUSY clear at STATUS read %0d, edge %0d, %0d cycles after the write, with %0d requests outstanding",
             inval_polls, edge_count, edge_count - inval_edge, outstanding());
    drain("CONN_INVAL under traffic");
    run_inval_against_fills();
    check_counters("evict_inclusion");
    run_directory();
    run_inval_against_waiting_misses();
  endtask

  // ==========================================================================
  // Run: shared_race (DR-02, DR-03, DR-07, DR-15 to DR-17)
  // ==========================================================================
  task automatic run_shared_race();
    logic [19:0] conn;
    logic [19:0] filler;

    // the owner writes while both readers wait for their fills
    beat_delay_min = 60;
    beat_delay_max = 80;
    refetch_percent = 0;
    for (int index = 0; index < 8 && !finished; index++) begin
      conn = conn_at(20 + index, 1);
      if (index % 4 == 1) begin
        send_read(1, conn);
        drain("pending fill warm-up");
      end
      send_read(2, conn);
      send_read(3, conn);
      if (index >= 4) begin
        // the owner misses in the same cycle, and its write chains behind
        send_read(1, conn);
        cycles(index - 3);
      end else begin
        cycles(4 + 4 * index);
      end
      send_write(1, conn);
      cycles(100);
      send_read(2, conn);
      send_read(3, conn);
      drain("update against a pending fill");
    end
    // every stage reads, reads and writes one missing connection at once
    for (int index = 0; index < 4 && !finished; index++) begin
      conn = conn_at(28 + index, 1);
      for (int stage = 0; stage < NUM_STAGES && !finished; stage++) begin
        for (int step = 0; step < index && !finished; step++) begin
          send_read(stage, conn_at(28 + index, 2));
        end
        send_read(stage, conn);
        send_read(stage, conn);
        send_write(stage, conn);
      end
      cycles(100);
      send_read(2, conn);
      send_read(3, conn);
      drain("one missing connection on every stage");
    end

    // every stage writes a connection in the same cycle, around the cycles
    // in which its fill beat arrives
    beat_delay_min = 40;
    beat_delay_max = 40;
    mem_ready_percent = 100;
    fill_idle_percent = 0;
    for (int offset = 30; offset < 70 && !finished; offset += 2) begin
      conn = conn_at(100 + offset, 7);
      for (int stage = 0; stage < NUM_STAGES && !finished; stage++) begin
        send_read(stage, conn);
      end
      cycles(offset);
      for (int stage = 0; stage < NUM_STAGES && !finished; stage++) begin
        send_write(stage, conn);
      end
      cycles(100);
      send_read(2, conn);
      send_read(3, conn);
      drain("writes of every stage around the fill");
    end
    mem_ready_percent = 80;
    fill_idle_percent = 10;
    beat_delay_min = 4;
    beat_delay_max = 40;
    refetch_percent = 50;

    // owner and reader write one connection at offsets -10 to 10 (DR-02)
    filler = conn_at(49, 1);
    for (int stage = 0; stage < NUM_STAGES && !finished; stage++) begin
      send_read(stage, filler);
    end
    for (int offset = -10; offset <= 10 && !finished; offset++) begin
      conn = conn_at(30 + offset + 10, 1);
      for (int stage = 1; stage < NUM_STAGES && !finished; stage++) begin
        send_read(stage, conn);
      end
      drain("DR-02 warm-up");
      for (int step = 0; step < ((offset > 0) ? offset : 0) && !finished; step++) begin
        send_read(1, filler);
      end
      send_write(1, conn);
      for (int step = 0; step < ((offset < 0) ? -offset : 0) && !finished; step++) begin
        send_read(2, filler);
      end
      send_write(2, conn);
      for (int step = 0; step < ((offset < 0) ? 0 : offset) && !finished; step++) begin
        send_read(3, filler);
      end
      send_write(3, conn);
      for (int step = 0; step < 14 && !finished; step++) begin
        for (int stage = 1; stage < NUM_STAGES && !finished; stage++) begin
          send_read(stage, filler);
        end
      end
      for (int stage = 1; stage < NUM_STAGES && !finished; stage++) begin
        send_read(stage, conn);
      end
      drain("DR-02");
    end

    // owner write misses while the readers hold the line (DR-03)
    beat_delay_min = 150;
    beat_delay_max = 250;
    for (int index = 0; index < 4 && !finished; index++) begin
      conn = conn_at(70 + index, 1);
      for (int stage = 1; stage < NUM_STAGES && !finished; stage++) begin
        send_read(stage, conn);
      end
      drain("DR-03 warm-up");
      send_evict(1, conn);
      drain("DR-03 owner drop");
      for (int step = 0; step < 3 && !finished; step++) begin
        send_read(1, filler);
      end
      send_write(1, conn);
      for (int step = 0; step < 30 && !finished; step++) begin
        send_read(2, conn);
        send_read(3, conn);
      end
      drain("DR-03");
    end
    beat_delay_min = 4;
    beat_delay_max = 40;

    // DR-15: a bank rejoins a fill that is older than its own write-back;
    // the DMA engine returns what memory held when the request was taken
    refetch_percent = 0;
    for (int variant = 0; variant < 7 && !finished; variant++) begin
      conn = conn_at(80 + variant, 1);
      if (variant == 0) begin
        send_write(0, conn);
      end else begin
        send_write(1, conn);
      end
      drain("DR-15 warm-up");
      mem_ready_forced_low = 1'b1;
      cycles(2);
      send_read(3, conn);
      if (variant == 0) begin
        cycles(10);
        send_evict(0, conn);
        cycles(10);
        send_read(0, conn);
      end else begin
        for (int step = 0; step < variant - 1 && !finished; step++) begin
          send_read(1, filler);
        end
        send_evict(1, conn);
        cycles(12);
        send_read(2, conn);
      end
      cycles(30);
      mem_ready_forced_low = 1'b0;
      drain("DR-15");
      send_read(3, conn);
      send_read(0, conn);
      drain("DR-15 read-back");
    end
    refetch_percent = 50;

    // DR-16: updates against reads in flight and against reader writes
    conn = conn_at(90, 1);
    for (int stage = 1; stage < NUM_STAGES && !finished; stage++) begin
      send_read(stage, conn);
    end
    drain("DR-16 warm-up");
    for (int step = 0; step < 24 && !finished; step++) begin
      send_read(2, conn);
      if (step == 6) begin
        send_write(1, conn);
      end else begin
        send_read(1, filler);
      end
    end
    drain("DR-16 reads in flight");
    cycles(40);
    send_read(2, conn);
    send_read(3, conn);
    drain("DR-16 later read");
    for (int offset = 0; offset <= 12 && !finished; offset++) begin
      conn = conn_at(91 + offset, 1);
      for (int stage = 1; stage < NUM_STAGES && !finished; stage++) begin
        send_read(stage, conn);
        send_read(stage, conn_at(91 + offset, 2));
      end
      drain("DR-16 warm-up");
      send_write(1, conn);
      for (int step = 0; step < 16 && !finished; step++) begin
        if (step == offset) begin
          send_write(2, conn);
          send_write(3, conn);
        end else begin
          send_read(2, conn_at(91 + offset, 2));
          send_read(3, conn_at(91 + offset, 2));
        end
      end
      cycles(30);
      send_read(2, conn);
      send_read(3, conn);
      drain("DR-16 reader writes");
    end

    // DR-17: owner writes every cycle while stage 0 misses; the readers
    // read each connection 11 and 12 cycles after the owner's write
    for (int index = 0; index < 48 && !finished; index++) begin
      for (int stage = 1; stage < NUM_STAGES && !finished; stage++) begin
        send_read(stage, conn_at(130 + index, 1));
      end
    end
    drain("DR-17 warm-up");
    for (int round = 0; round < 3 && !finished; round++) begin
      for (int step = 0; step < 11 && !finished; step++) begin
        send_read(2, filler);
      end
      for (int step = 0; step < 12 && !finished; step++) begin
        send_read(3, filler);
      end
      for (int index = 0; index < 48 && !finished; index++) begin
        send_write(1, conn_at(130 + index, 1));
        send_read(0, conn_at(130 + index, 4 + round));
        send_read(2, conn_at(130 + index, 1));
        send_read(3, conn_at(130 + index, 1));
      end
      drain("DR-17");
    end
    check_counters("shared_race");
    run_fill_races();
    owner_write_after_chained_evicts();
  endtask

  // ==========================================================================
  // Run: ecc (ECC_INJECT on a hit, a fill and a victim)
  // ==========================================================================
  // Codeword position of data bit d: the d-th position from 3 up that is
  // not a power of two (bank document, SEC-DED)
  function automatic logic [5:0] secded_position(int index);
    int count;
    count = 0;
    for (int place = 3; place < 64; place++) begin
      if ((place & (place - 1)) != 0) begin
        if (count == index) begin
          return 6'(place);
        end
        count++;
      end
    end
    return '0;
  endfunction

  // Check bits whose syndrome has odd overall parity and names data bit d
  function automatic logic [6:0] miscorrect_mask(int index);
    logic [5:0] place;
    place = secded_position(index);
    return {~^place, place};
  endfunction

  task automatic inject(int stage, logic [13:0] mask);
    write_register(REG_ECC_INJECT, {14'd0, 2'(stage), 2'd0, mask}, AXI_OKAY);
  endtask

  task automatic ecc_counts(output int corrected, output int detected);
    logic [31:0] value;
    read_register(REG_ECC_CORR, value);
    corrected = int'(value);
    read_register(REG_ECC_DET, value);
    detected = int'(value);
  endtask

  task automatic expect_counts(string where, int corrected_before, int detected_before,
                               int corrected_low, int corrected_high,
                               int detected_low, int detected_high);
    int corrected;
    int detected;
    cycles(20);
    ecc_counts(corrected, detected);
    if (corrected - corrected_before < corrected_low || corrected - corrected_before > corrected_high) begin
      fail($sformatf("%s: ECC_CORR rose by %0d, expected %0d to %0d", where,
                     corrected - corrected_before, corrected_low, corrected_high));
    end
    if (detected - detected_before < detected_low || detected - detected_before > detected_high) begin
      fail($sformatf("%s: ECC_DET rose by %0d, expected %0d to %0d", where,
                     detected - detected_before, detected_low, detected_high));
    end
  endtask

  task automatic expect_err(string where, int stage, bit expected);
    if (last_err[stage] !== expected) begin
      fail($sformatf("%s: rsp%0d_err %b, expected %b", where, stage, last_err[stage], expected));
    end
  endtask

  // A reader's stored entry with check bit index flipped takes an owner update
  task automatic ecc_reader_update(int stage, int index, logic [19:0] conn);
    int corrected;
    int detected;
    for (int other = 0; other < NUM_STAGES && !finished; other++) begin
      if (other == int'(core_owner) || is_reader(other)) begin
        send_read(other, conn);
      end
    end
    drain("ecc update warm-up");
    ecc_counts(corrected, detected);
    inject(stage, 14'd1 << index);
    send_write(stage, conn);
    drain("ecc update reader write");
    send_write(int'(core_owner), conn);
    drain("ecc update owner write");
    for (int other = 0; other < NUM_STAGES && !finished; other++) begin
      if (is_reader(other)) begin
        send_read(other, conn);
      end
    end
    drain("ecc update read");
    expect_err($sformatf("ecc update of stage %0d, check bit %0d", stage, index), stage, 1'b0);
    expect_counts($sformatf("ecc update of stage %0d, check bit %0d", stage, index), corrected, detected,
                  (index < 7) ? 1 : 0, 1, 0, 0);
  endtask

  // The same with two flipped check bits of word 0, which the update's read
  // detects once and then writes anew with the stored data bits
  task automatic ecc_reader_update_detected(int stage, logic [6:0] mask, logic [19:0] conn);
    int    corrected;
    int    detected;
    string where;
    where = $sformatf("ecc update of stage %0d, word 0 check bits %07b", stage, mask);
    for (int other = 0; other < NUM_STAGES && !finished; other++) begin
      if (other == int'(core_owner) || is_reader(other)) begin
        send_read(other, conn);
      end
    end
    drain("ecc detected update warm-up");
    inject(stage, {7'd0, mask});
    send_write(stage, conn);
    drain("ecc detected update reader write");
    ecc_counts(corrected, detected);
    send_write(int'(core_owner), conn);
    drain("ecc detected update owner write");
    expect_counts(where, corrected, detected, 0, 0, 1, 1);

    // the entry was written anew, so neither read counts
    ecc_counts(corrected, detected);
    for (int round = 0; round < 2 && !finished; round++) begin
      send_read(stage, conn);
      drain("ecc detected update read");
      expect_err($sformatf("%s, read %0d", where, round), stage, 1'b0);
    end
    expect_counts($sformatf("%s, reads after the update", where), corrected, detected, 0, 0, 0, 0);
  endtask

  localparam int ECC_BURST_LINES = 12;

  // Every bank holds lines stored with the mask, read in one burst
  task automatic ecc_burst(int lines, logic [13:0] mask, int tag, int corrected_words, int detected_words);
    int          corrected;
    int          detected;
    logic [19:0] conn;
    for (int index = 0; index < lines && !finished; index++) begin
      for (int stage = 0; stage < NUM_STAGES && !finished; stage++) begin
        send_read(stage, conn_at(200 + index, tag));
      end
    end
    drain("ecc burst warm-up");
    for (int index = 0; index < lines && !finished; index++) begin
      for (int stage = 0; stage < NUM_STAGES && !finished; stage++) begin
        conn = conn_at(200 + index, tag);
        inject(stage, mask);
        send_write(stage, conn);
        wait_answers("ecc burst write");
        if (detected_words > 0) begin
          ecc_detect_keys[key_of(stage, conn)] = 1'b1;
        end
      end
    end
    ecc_counts(corrected, detected);
    for (int index = 0; index < lines && !finished; index++) begin
      for (int stage = 0; stage < NUM_STAGES && !finished; stage++) begin
        send_read(stage, conn_at(200 + index, tag));
      end
    end
    drain("ecc burst reads");
    for (int stage = 0; stage < NUM_STAGES && !finished; stage++) begin
      expect_err($sformatf("ecc burst %04h", mask), stage, detected_words > 0);
    end
    expect_counts($sformatf("ecc burst of %0d lines a bank, mask %04h", lines, mask), corrected, detected,
                  NUM_STAGES * lines * corrected_words, NUM_STAGES * lines * corrected_words,
                  NUM_STAGES * lines * detected_words, NUM_STAGES * lines * detected_words);
    for (int index = 0; index < lines && !finished; index++) begin
      for (int stage = 0; stage < NUM_STAGES && !finished; stage++) begin
        send_evict(stage, conn_at(200 + index, tag));
      end
    end
    drain("ecc burst drop");
    ecc_detect_keys.delete();
  endtask

  task automatic run_ecc();
    int          corrected;
    int          detected;
    logic [19:0] conn;

    for (int index = 0; index < 4 && !finished; index++) begin
      send_read(0, conn_at(32 + index, 1));
    end
    send_read(3, conn_at(36, 1));
    send_read(1, conn_at(36, 1));
    drain("ecc warm-up");

    // a hit, one flipped check bit of word 0: corrected
    conn = conn_at(32, 1);
    ecc_counts(corrected, detected);
    inject(0, 14'b00000000000001);
    send_write(0, conn);
    drain("ecc hit corrected write");
    send_read(0, conn);
    drain("ecc hit corrected read");
    expect_err("ecc hit corrected", 0, 1'b0);
    expect_counts("ecc hit corrected", corrected, detected, 1, 1, 0, 0);

    // a hit, two flipped check bits of word 1: detected
    conn = conn_at(33, 1);
    ecc_counts(corrected, detected);
    inject(0, 14'b00000110000000);
    ecc_key = key_of(0, conn);
    ecc_may_detect = 1'b1;
    send_write(0, conn);
    drain("ecc hit detected write");
    send_read(0, conn);
    drain("ecc hit detected read");
    expect_err("ecc hit detected", 0, 1'b1);
    expect_counts("ecc hit detected", corrected, detected, 0, 0, 1, 1);
    send_write(0, conn);
    drain("ecc rewrite");
    ecc_may_detect = 1'b0;
    send_read(0, conn);
    drain("ecc rewrite read");
    expect_err("ecc rewrite", 0, 1'b0);

    // a reader's write keeps word 1, one flipped check bit there: corrected
    conn = conn_at(36, 1);
    ecc_counts(corrected, detected);
    inject(3, 14'b00000010000000);
    send_write(3, conn);
    drain("ecc reader write");
    send_read(3, conn);
    drain("ecc reader read");
    expect_err("ecc reader", 3, 1'b0);
    expect_counts("ecc reader", corrected, detected, 1, 1, 0, 0);

    // a fill, corrected and detected
    conn = conn_at(40, 1);
    ecc_counts(corrected, detected);
    inject(0, 14'b00000000001000);
    send_read(0, conn);
    drain("ecc fill corrected miss");
    expect_err("ecc fill corrected miss", 0, 1'b0);
    send_read(0, conn);
    drain("ecc fill corrected read");
    expect_err("ecc fill corrected", 0, 1'b0);
    expect_counts("ecc fill corrected", corrected, detected, 1, 2, 0, 0);

    conn = conn_at(41, 1);
    ecc_counts(corrected, detected);
    inject(0, 14'b00000000000101);
    ecc_key = key_of(0, conn);
    ecc_may_detect = 1'b1;
    send_read(0, conn);
    drain("ecc fill detected miss");
    send_read(0, conn);
    drain("ecc fill detected read");
    expect_err("ecc fill detected", 0, 1'b1);
    expect_counts("ecc fill detected", corrected, detected, 0, 0, 1, 2);
    send_write(0, conn);
    drain("ecc fill rewrite");
    ecc_may_detect = 1'b0;

    // a victim, corrected: four new connections push it out of its set
    conn = conn_at(44, 1);
    send_read(0, conn);
    drain("ecc victim warm-up");
    ecc_counts(corrected, detected);
    inject(0, 14'b00000000010000);
    send_write(0, conn);
    drain("ecc victim write");
    for (int way = 0; way < 4 && !finished; way++) begin
      send_read(0, conn_at(44, 2 + way));
    end
    drain("ecc victim corrected");
    expect_counts("ecc victim corrected", corrected, detected, 1, 1, 0, 0);
    send_read(0, conn);
    drain("ecc victim corrected read-back");
    expect_err("ecc victim corrected read-back", 0, 1'b0);

    // a victim, detected: the write-back still carries the stored data bits
    conn = conn_at(45, 1);
    send_read(0, conn);
    drain("ecc victim warm-up");
    ecc_counts(corrected, detected);
    inject(0, 14'b00011000000000);
    send_write(0, conn);
    drain("ecc victim write");
    for (int way = 0; way < 4 && !finished; way++) begin
      send_read(0, conn_at(45, 2 + way));
    end
    drain("ecc victim detected");
    expect_counts("ecc victim detected", corrected, detected, 0, 0, 1, 1);
    send_read(0, conn);
    drain("ecc victim detected read-back");
    expect_err("ecc victim detected read-back", 0, 1'b0);

    // every check bit alone, read twice from the macro: each read corrects
    // the word and counts it, and the data is the stored context
    for (int index = 0; index < 14 && !finished; index++) begin
      int stage;
      stage = index % NUM_STAGES;
      conn = conn_at(60 + index, 1);
      send_read(stage, conn);
      drain("ecc check bit warm-up");
      ecc_counts(corrected, detected);
      inject(stage, 14'd1 << index);
      send_write(stage, conn);
      drain("ecc check bit write");
      send_read(stage, conn);
      drain("ecc check bit first read");
      expect_err($sformatf("ecc check bit %0d first read", index), stage, 1'b0);
      send_read(stage, conn);
      drain("ecc check bit second read");
      expect_err($sformatf("ecc check bit %0d second read", index), stage, 1'b0);
      expect_counts($sformatf("ecc check bit %0d", index), corrected, detected, 2, 2, 0, 0);
    end

    // pairs of check bits of one word whose Hamming bits name a data bit:
    // detected, and the data bits are returned as stored
    for (int index = 0; index < 6 && !finished; index++) begin
      int          stage;
      logic [13:0] mask;
      stage = (index + 1) % NUM_STAGES;
      mask = (index < 3) ? (14'b11 << (2 * index)) : (14'b101 << (7 + index - 3));
      conn = conn_at(76 + index, 1);
      send_read(stage, conn);
      drain("ecc pair warm-up");
      ecc_counts(corrected, detected);
      inject(stage, mask);
      ecc_key = key_of(stage, conn);
      ecc_may_detect = 1'b1;
      send_write(stage, conn);
      drain("ecc pair write");
      send_read(stage, conn);
      drain("ecc pair read");
      expect_err($sformatf("ecc pair %b", mask), stage, 1'b1);
      expect_counts($sformatf("ecc pair %b", mask), corrected, detected, 0, 0, 1, 1);
      send_write(stage, conn);
      drain("ecc pair rewrite");
      ecc_may_detect = 1'b0;
    end

    // a reader's stored entry with one flipped check bit takes an owner
    // update: the update reads the macro, corrects and counts word 0, and
    // writes the entry anew, so the reader then reads it clean
    for (int index = 0; index < 14 && !finished; index++) begin
      ecc_reader_update(2 + index % 2, index, conn_at(84 + index, 1));
    end

    // the same with two flipped check bits of word 0: the update read counts
    // one detected word and no corrected one
    for (int index = 0; index < 4 && !finished; index++) begin
      ecc_reader_update_detected(2 + index % 2, (index < 2) ? 7'b0000011 : 7'b1000100, conn_at(98 + index, 1));
    end

    // a victim's read for its write-back corrects every single flipped bit
    for (int index = 0; index < 14 && !finished; index += 3) begin
      conn = conn_at(104 + index, 1);
      send_read(1, conn);
      drain("ecc victim bit warm-up");
      ecc_counts(corrected, detected);
      inject(1, 14'd1 << index);
      send_write(1, conn);
      drain("ecc victim bit write");
      for (int way = 0; way < 4 && !finished; way++) begin
        send_read(1, conn_at(104 + index, 2 + way));
      end
      drain("ecc victim bit");
      expect_counts($sformatf("ecc victim check bit %0d", index), corrected, detected, 1, 1, 0, 0);
      send_read(1, conn);
      drain("ecc victim bit read-back");
      expect_err($sformatf("ecc victim check bit %0d read-back", index), 1, 1'b0);
    end

    // three or more flipped check bits whose syndrome has odd parity and
    // names a data bit: the code corrects that bit, so a read from the macro
    // returns it inverted, for every data bit of both words. Word 1 is
    // tried in stages 0 and 1 only, because a reader's write keeps the
    // stored word 1 and so would store the inverted bit.
    for (int round = 0; round < 28 && !finished; round++) begin
      for (int stage = 0; stage < NUM_STAGES && !finished; stage++) begin
        send_read(stage, conn_at(120 + round, 1));
      end
    end
    drain("ecc miscorrection warm-up");
    for (int round = 0; round < 56 && !finished; round++) begin
      conn = conn_at(120 + round % 28, 1);
      ecc_counts(corrected, detected);
      for (int stage = 0; stage < NUM_STAGES && !finished; stage++) begin
        int           data_bit;
        logic [111:0] value;
        data_bit = 2 * (round % 28) + stage % 2;
        inject(stage, (stage < 2) ? {miscorrect_mask(data_bit), 7'd0} : {7'd0, miscorrect_mask(data_bit)});
        // the named bit is stored as 1 in the first pass and as 0 in the
        // second, so the inverted bit is seen at both values
        value = random_context();
        value[((stage < 2) ? 56 : 0) + data_bit] = (round < 28);
        send(stage, conn, OP_WRITE, value);
        cycles(10);
      end
      cycles(20);
      for (int stage = 0; stage < NUM_STAGES && !finished; stage++) begin
        ecc_flip[key_of(stage, conn)] = 112'd1 << ((stage < 2) ? 56 : 0) << (2 * (round % 28) + stage % 2);
        send_read(stage, conn);
      end
      cycles(20);
      for (int stage = 0; stage < NUM_STAGES && !finished; stage++) begin
        if (ecc_flip.exists(key_of(stage, conn))) begin
          fail($sformatf("ecc miscorrection in stage %0d: no read answered", stage));
          ecc_flip.delete(key_of(stage, conn));
        end
        if (stage != 1) begin
          send_write(stage, conn);
        end
      end
      cycles(12);
      send_write(1, conn);
      // the owner's rewrite may meet a reader's row before its rewrite, and
      // that update read counts too
      expect_counts($sformatf("ecc miscorrection round %0d", round), corrected, detected, 4, 6, 0, 0);
    end

    // the same in a reader's word 0 at an owner update: the update read
    // corrects the named data bit and writes the entry anew with it
    for (int index = 0; index < 8 && !finished; index++) begin
      int          stage;
      int          bit_index;
      int          key;
      logic [111:0] stored;
      int          picks [8] = '{50, 0, 27, 55, 13, 41, 6, 34};
      stage = 2 + index % 2;
      bit_index = picks[index];
      conn = conn_at(150 + index, 1);
      key = key_of(stage, conn);
      for (int other = 1; other < NUM_STAGES && !finished; other++) begin
        send_read(other, conn);
      end
      drain("ecc update miscorrection warm-up");
      ecc_counts(corrected, detected);
      inject(stage, {7'd0, miscorrect_mask(bit_index)});
      send_write(stage, conn);
      drain("ecc update miscorrection reader write");
      send_write(1, conn);
      drain("ecc update miscorrection owner write");
      stored = context_of[key];
      stored[bit_index] = ~stored[bit_index];
      context_of[key] = stored;
      versions[key].push_back(stored);
      send_read(stage, conn);
      drain("ecc update miscorrection read");
      expect_err($sformatf("ecc update miscorrection of bit %0d", bit_index), stage, 1'b0);
      expect_counts($sformatf("ecc update miscorrection of bit %0d", bit_index), corrected, detected, 1, 1, 0, 0);
    end

    // every bank reads twelve lines on consecutive cycles, two detected
    // words a read and then two corrected words a read, and each word
    // counts once
    ecc_burst(ECC_BURST_LINES, 14'h0183, 5, 0, 2);
    ecc_burst(ECC_BURST_LINES, 14'h0081, 6, 2, 0);

    // banks 0 and 1 as readers of owner 3 take the same updates
    set_share(2'd3, 4'b0111);
    for (int index = 0; index < 14 && !finished; index++) begin
      ecc_reader_update(index % 2, index, conn_at(84 + index, 2));
    end
    for (int index = 0; index < 4 && !finished; index++) begin
      ecc_reader_update_detected(index % 2, (index < 2) ? 7'b0011000 : 7'b1100000, conn_at(98 + index, 2));
    end
    set_share(SHARE_OWNER_RESET, SHARE_READERS_RESET);

    // the counters clear on a write
    write_register(REG_ECC_CORR, 32'd0, AXI_OKAY);
    write_register(REG_ECC_DET, 32'd0, AXI_OKAY);
    check_register(REG_ECC_CORR, 32'd0, 32'hFFFF_FFFF);
    check_register(REG_ECC_DET, 32'd0, 32'hFFFF_FFFF);
    check_counters("ecc");
  endtask

  // ==========================================================================
  // Run: backpressure (memory and fill link back-pressure, DR-08)
  // ==========================================================================
  task automatic random_traffic(int steps, int conns, int set_base, int evict_percent);
    logic [19:0] conn;
    int          choice;
    for (int step = 0; step < steps && !finished; step++) begin
      for (int stage = 0; stage < NUM_STAGES && !finished; stage++) begin
        choice = $urandom_range(conns - 1);
        conn = conn_at(set_base + choice % 64, 1 + choice / 64);
        choice = $urandom_range(99);
        if (choice < evict_percent) begin
          send_evict(stage, conn);
        end else if (choice < 50) begin
          send_write(stage, conn);
        end else begin
          send_read(stage, conn);
        end
      end
    end
  endtask

  // A beat of the other epoch that names the staging entry of an outstanding
  // fill is a fault of the DMA engine: it must be dropped, and the fill's own
  // beat must still be installed and the request answered
  task automatic fault_beat_of_other_epoch();
    logic [19:0] conn;
    beat_t       fault;
    int          polls;
    int          returned;
    conn = conn_at(250, 40);
    use_fixed_links(30);
    refetch_percent = 0;
    beat_held[int'(conn)] = 1'b1;
    send_read(0, conn);
    polls = 0;
    while (!bank_beat_due(conn) && polls < 200 && !finished) begin
      cycles(1);
      polls++;
    end
    fault.tag = 7'h00;
    foreach (beats[index]) begin
      if (beats[index].conn == conn) fault.tag = beats[index].tag ^ 7'h40;
    end
    fault.conn = conn;
    fault.data = ~memory_beat(conn);
    fault.due = edge_count;
    fault.stale = 1'b0;
    fault.fault = 1'b1;
    returned = fault_beats_returned;
    beats.push_back(fault);
    $display("fault beat: tag %02h sent while the fill of %05h with tag %02h waits", fault.tag, conn,
             fault.tag ^ 7'h40);
    polls = 0;
    while (fault_beats_returned == returned && polls < 200 && !finished) begin
      cycles(1);
      polls++;
    end
    if (fault_beats_returned == returned) begin
      fail($sformatf("fault beat: tag %02h was not taken on the fill link", fault.tag));
    end
    cycles(4);
    beat_held.delete();
    wait_answers("fault beat of the other epoch");
    use_random_links();
    drain("fault beat of the other epoch");
  endtask

  task automatic run_backpressure();
    // every stage holds sixteen dirty lines
    for (int index = 0; index < 16 && !finished; index++) begin
      for (int stage = 0; stage < NUM_STAGES && !finished; stage++) begin
        send_write(stage, conn_at(64 + index, 1 + stage));
      end
    end
    drain("backpressure warm-up");

    // mem_ready low for 160 cycles while 64 dirty lines are evicted and
    // 24 connections miss
    mem_ready_forced_low = 1'b1;
    for (int index = 0; index < 16 && !finished; index++) begin
      for (int stage = 0; stage < NUM_STAGES && !finished; stage++) begin
        send_evict(stage, conn_at(64 + index, 1 + stage));
        if (index < 6) begin
          send_read(stage, conn_at(128 + index, 1 + stage));
        end
      end
    end
    cycles(160);
    mem_ready_forced_low = 1'b0;
    drain("backpressure release");
    for (int index = 0; index < 16 && !finished; index++) begin
      for (int stage = 0; stage < NUM_STAGES && !finished; stage++) begin
        send_read(stage, conn_at(64 + index, 1 + stage));
      end
    end
    drain("backpressure read-back");

    // slow memory and slow beats, with gaps on the fill link
    beat_delay_min = 60;
    beat_delay_max = 300;
    fill_idle_percent = 60;
    mem_ready_percent = 30;
    random_traffic(150, 128, 0, 20);
    drain("backpressure slow links");

    // mem_ready low for 120 cycles in the middle of random traffic
    beat_delay_min = 4;
    beat_delay_max = 60;
    fill_idle_percent = 10;
    mem_ready_percent = 80;
    random_traffic(200, 128, 0, 20);
    cycles(60);
    mem_ready_forced_low = 1'b1;
    cycles(120);
    mem_ready_forced_low = 1'b0;
    drain("backpressure pause");
    fault_beat_of_other_epoch();
    check_counters("backpressure");
  endtask

  // ==========================================================================
  // Run: core_reset (core reset alone, DR-09, DR-19, DR-20)
  // ==========================================================================
  task automatic core_reset_and_check(string where, int length);
    logic [31:0] status;
    fork
      core_reset(length);
      begin
        // the register domain keeps running during the core reset
        cycles(8);
        read_register(REG_STATUS, status);
        if (status[2] !== 1'b1 || status[0] !== 1'b0) begin
          fail($sformatf("%s: STATUS %08h during the core reset", where, status));
        end
        write_register(REG_CONN_INVAL, 32'h0000_0101, AXI_SLVERR);
      end
    join
    // STATUS and a refused CONN_INVAL in the first cycles after the reset
    read_register(REG_STATUS, status);
    if (status[0] !== 1'b0 || status[1] !== 1'b0) begin
      fail($sformatf("%s: STATUS %08h right after the core reset, expected INIT_DONE and INVAL_BUSY clear",
                     where, status));
    end
    write_register(REG_CONN_INVAL, 32'h0000_0101, AXI_SLVERR);
    wait_ready(where);
    last_response_edge = edge_count;
  endtask

  task automatic shared_owner_check(string where);
    logic [19:0] conn;
    // the core's SHARE decides whose writes reach the readers
    for (int index = 0; index < 4 && !finished; index++) begin
      conn = conn_at(200 + index, 1);
      for (int stage = 0; stage < NUM_STAGES && !finished; stage++) begin
        send_read(stage, conn);
      end
    end
    drain(where);
    for (int index = 0; index < 4 && !finished; index++) begin
      conn = conn_at(200 + index, 1);
      send_write(index % 2, conn);
    end
    cycles(20);
    for (int index = 0; index < 4 && !finished; index++) begin
      conn = conn_at(200 + index, 1);
      for (int stage = 0; stage < NUM_STAGES && !finished; stage++) begin
        send_read(stage, conn);
      end
    end
    drain(where);
  endtask

  task automatic run_core_reset();
    // the pressure case alone, since core_reset runs every other case
    if ($test$plusargs("bank_update_pressure")) begin
      set_share(2'd3, 4'b0111);
      buffer_pressure();
      return;
    end
    set_share(2'd0, 4'b1100);

    // fills outstanding when the core reset arrives
    beat_delay_min = 60;
    beat_delay_max = 240;
    random_traffic(200, 96, 0, 10);
    cycles(160);
    if (beats.size() == 0 && !beat_presented) begin
      fail("core_reset: no fill was outstanding at the core reset");
    end
    hold_stale_beats = 1'b1;
    stale_release_edge = edge_count + 300;
    core_reset_and_check("core reset", 6);
    // requests held on every lk port from the first cycle after the reset
    drain("core reset traffic");
    if (stale_beats_returned == 0) begin
      fail("core_reset: no stale beat was returned after the core reset");
    end
    shared_owner_check("core reset owner");

    // two core resets in a row with fills outstanding (DR-19)
    beat_delay_min = 100;
    beat_delay_max = 300;
    random_traffic(60, 64, 0, 0);
    cycles(80);
    stale_release_edge = edge_count + 3000;
    core_reset(4);
    cycles(20);
    core_reset_and_check("second core reset", 4);
    beat_delay_min = 4;
    beat_delay_max = 40;
    random_traffic(150, 64, 0, 10);
    cycles(300);
    stale_release_edge = edge_count;
    drain("two core resets");

    // a core reset cancels an armed ECC injection
    inject(0, 14'b00000110000011);
    core_reset_and_check("armed core reset", RESET_MINIMUM);
    for (int index = 0; index < 4 && !finished; index++) begin
      send_write(0, conn_at(220 + index, 1));
    end
    drain("armed core reset writes");
    cycles(20);
    for (int index = 0; index < 4 && !finished; index++) begin
      send_read(0, conn_at(220 + index, 1));
    end
    drain("armed core reset reads");

    // every staging entry waits for a beat at the core reset, and the beats
    // return only after new misses were made, which must wait for them
    beat_delay_min = 500;
    beat_delay_max = 600;
    mem_ready_percent = 100;
    for (int index = 0; index < MISS_ENTRIES && !finished; index++) begin
      for (int stage = 0; stage < NUM_STAGES && !finished; stage++) begin
        send_read(stage, conn_at(230 + index, 1 + stage));
      end
    end
    cycles(60);
    stale_release_edge = edge_count + 200;
    core_reset_and_check("core reset with every staging entry due", RESET_MINIMUM);
    beat_delay_min = 4;
    beat_delay_max = 40;
    mem_ready_percent = 80;
    for (int index = 0; index < 3 && !finished; index++) begin
      for (int stage = 0; stage < NUM_STAGES && !finished; stage++) begin
        send_read(stage, conn_at(240 + index, 1 + stage));
      end
    end
    drain("misses behind every staging entry");
    stale_release_edge = edge_count;

    // one more reset with a request waiting, then the counters
    random_traffic(20, 32, 0, 0);
    cycles(30);
    core_reset_and_check("third core reset", 3);
    drain("third core reset");
    clear_counters();
    random_traffic(100, 64, 0, 10);
    drain("after resets");
    check_counters("core_reset");
    shared_owner_check("owner after resets");
    core_reset_disabled();
    blocked_fill_cases();
  endtask

  // A core reset while CTRL.ENABLE is 0 (DR-20): the core's copy reloads
  // from the register, so the lookup ports stay closed after the sets are
  // cleared, with requests waiting, until ENABLE is written again
  task automatic core_reset_disabled();
    logic [31:0] status;
    int          polls;
    write_register(REG_CTRL, 32'd0, AXI_OKAY);
    reg_enable = 1'b0;
    core_enable = 1'b0;
    lookups_blocked_after = edge_count + 7;
    random_traffic(20, 32, 0, 0);
    core_reset(RESET_MINIMUM);
    for (int stage = 0; stage < NUM_STAGES && !finished; stage++) begin
      send_read(stage, conn_at(250, 1 + stage));
    end
    polls = 0;
    do begin
      read_register(REG_STATUS, status);
      polls++;
    end while (status[0] !== 1'b1 && polls < 100);
    if (status[0] !== 1'b1 || status[2] !== 1'b0) begin
      fail($sformatf("disabled core reset: STATUS %08h, expected INIT_DONE and the core out of reset", status));
    end
    cycles(100);
    for (int stage = 0; stage < NUM_STAGES && !finished; stage++) begin
      if (lk_ready[stage] !== 1'b0) begin
        fail($sformatf("lk%0d_ready is high after a core reset while ENABLE is 0", stage));
      end
    end
    check_register(REG_CTRL, 32'd0, 32'hFFFF_FFFF);
    write_register(REG_CTRL, 32'd1, AXI_OKAY);
    reg_enable = 1'b1;
    core_enable = 1'b1;
    lookups_blocked_after = -1;
    drain("disabled core reset");
    shared_owner_check("owner after a disabled core reset");
    tracker_entry_cases();
  endtask

  // ==========================================================================
  // Run: reg_reset (register reset alone, DR-10, DR-18, DR-20)
  // ==========================================================================
  task automatic run_reg_reset();
    logic [31:0] value;
    logic [1:0]  response;

    set_share(2'd0, 4'b1100);
    random_traffic(300, 96, 0, 10);
    cycles(150);
    register_reset(5);
    // AXI read in the first cycle after the register reset: SHARE and CTRL
    // show the core's copies (owner 0)
    axi_read(REG_SHARE, value, response);
    if (response !== AXI_OKAY || value !== 32'h0000_00C0) begin
      fail($sformatf("SHARE after the register reset reads %08h response %b, expected 000000c0", value, response));
    end
    check_register(REG_CTRL, 32'd1, 32'hFFFF_FFFF);
    check_register(REG_CONN_INVAL, 32'd0, 32'hFFFF_FFFF);
    drain("register reset traffic");
    // the core keeps owner 0 across the register reset
    shared_owner_check("register reset owner");

    // SHARE is refused while enabled
    write_register(REG_SHARE, 32'h0000_0032, AXI_SLVERR);
    check_register(REG_SHARE, 32'h0000_00C0, 32'hFFFF_FFFF);

    // a SHARE write racing the register reset's assertion (DR-18): the core
    // then holds the old or the new SHARE, never a mix, and the registers
    // show it after the release
    for (int offset = 0; offset < 8 && !finished; offset++) begin
      logic [31:0] old_share;
      logic [31:0] new_share;
      logic [31:0] seen;
      core_reset_and_check("register race core reset", RESET_MINIMUM);
      old_share = {24'd0, reg_readers, 2'd0, reg_owner};
      new_share = (offset % 2 == 0) ? 32'h0000_0033 : 32'h0000_00C1;
      write_register(REG_CTRL, 32'd0, AXI_OKAY);
      reg_enable = 1'b0;
      core_enable = 1'b0;
      fork
        begin
          logic [1:0] ignored;
          axi_write(REG_SHARE, new_share, ignored);
        end
        begin
          cycles(1 + offset / 2);
          #(period_ns * 0.25 * (offset % 4));
          register_reset(RESET_MINIMUM);
        end
      join
      cycles(4);
      read_register(REG_SHARE, seen);
      if (seen !== old_share && seen !== new_share) begin
        fail($sformatf("SHARE write racing the register reset left %08h, neither %08h nor %08h",
                       seen, old_share, new_share));
      end
      $display("register reset race %0d: SHARE %08h before, %08h written, %08h after", offset, old_share, new_share, seen);
      check_register(REG_CTRL, 32'd0, 32'hFFFF_FFFF);
      reg_owner = seen[1:0];
      reg_readers = seen[7:4];
      core_owner = seen[1:0];
      core_readers = seen[7:4];
      shared_edge.delete();
      shared_word.delete();
      shared_seen.delete();
      write_register(REG_CTRL, 32'd1, AXI_OKAY);
      reg_enable = 1'b1;
      core_enable = 1'b1;
      // every stage writes and reads fresh connections under the SHARE seen
      for (int index = 0; index < 4 && !finished; index++) begin
        for (int stage = 0; stage < NUM_STAGES && !finished; stage++) begin
          send_write(stage, conn_at(210 + index, 1 + offset));
        end
      end
      cycles(30);
      for (int index = 0; index < 4 && !finished; index++) begin
        for (int stage = 0; stage < NUM_STAGES && !finished; stage++) begin
          send_read(stage, conn_at(210 + index, 1 + offset));
        end
      end
      drain("register reset race");
    end

    // a core reset alone reloads the core copies from the registers
    core_reset_and_check("core reset after register reset", 4);
    shared_owner_check("owner after core reset");
    clear_counters();
    random_traffic(100, 64, 0, 10);
    drain("reg_reset counters");
    check_counters("reg_reset");
  endtask

  // ==========================================================================
  // Run: regmap (register map)
  // ==========================================================================
  task automatic axi_write_split(logic [7:0] address, logic [31:0] value, int address_delay,
                                 int data_delay, int response_delay, logic [1:0] expected);
    logic [31:0] ignored;
    logic [1:0]  response;
    bit          abandoned;
    axi_access(1'b1, address, value, 4'b1111, address_delay, data_delay, response_delay,
               ignored, response, abandoned);
    if (response !== expected) begin
      fail($sformatf("AXI write of %08h to %02h: response %b, expected %b", value, address, response, expected));
    end
  endtask

  task automatic write_strobed(logic [7:0] address, logic [31:0] value, logic [3:0] strobe,
                               logic [1:0] expected);
    logic [31:0] ignored;
    logic [1:0]  response;
    bit          abandoned;
    axi_access(1'b1, address, value, strobe, 0, 0, 0, ignored, response, abandoned);
    if (response !== expected) begin
      fail($sformatf("AXI write of %08h strobe %b to %02h: response %b, expected %b",
                     value, strobe, address, response, expected));
    end
  endtask

  task automatic run_regmap();
    logic [31:0] value;
    logic [1:0]  response;
    logic [7:0]  unmapped [6] = '{8'h14, 8'h18, 8'h1C, 8'h48, 8'h80, 8'hFC};
    longint      blocked_from;

    // reset values
    check_register(REG_CTRL, 32'h0000_0001, 32'hFFFF_FFFF);
    check_register(REG_STATUS, 32'h0000_0001, 32'hFFFF_FFFF);
    check_register(REG_SHARE, 32'h0000_00C1, 32'hFFFF_FFFF);
    check_register(REG_CONN_INVAL, 32'd0, 32'hFFFF_FFFF);
    check_register(REG_ECC_INJECT, 32'd0, 32'hFFFF_FFFF);
    for (int stage = 0; stage < NUM_STAGES && !finished; stage++) begin
      check_register(REG_HIT_COUNT + 8'(4 * stage), 32'd0, 32'hFFFF_FFFF);
      check_register(REG_MISS_COUNT + 8'(4 * stage), 32'd0, 32'hFFFF_FFFF);
    end
    check_register(REG_ECC_CORR, 32'd0, 32'hFFFF_FFFF);
    check_register(REG_ECC_DET, 32'd0, 32'hFFFF_FFFF);

    // unmapped addresses, and address bits 1:0 ignored
    foreach (unmapped[index]) begin
      axi_read(unmapped[index], value, response);
      if (response !== AXI_SLVERR || value !== 32'd0) begin
        fail($sformatf("read of unmapped %02h: %08h response %b", unmapped[index], value, response));
      end
      write_register(unmapped[index], 32'hFFFF_FFFF, AXI_SLVERR);
    end
    check_register(8'h0B, 32'h0000_00C1, 32'hFFFF_FFFF);

    // late read responses, the address changing after its transfer
    for (int index = 0; index < 8 && !finished; index++) begin
      logic [7:0] address;
      logic [31:0] expected;
      bit          mapped;
      bit          abandoned;
      mapped = (index % 2 == 0);
      address = (index % 4 < 2) ? REG_SHARE : REG_CTRL;
      expected = (index % 4 < 2) ? 32'h0000_00C1 : 32'h0000_0001;
      if (!mapped) begin
        address = address ^ 8'h84;
        expected = 32'd0;
      end
      axi_access(1'b0, address, 32'd0, 4'b0000, index / 4, 0, 2 + index, value, response, abandoned);
      if (response !== (mapped ? AXI_OKAY : AXI_SLVERR) || value !== expected) begin
        fail($sformatf("late read of %02h: %08h response %b, expected %08h response %b",
                       address, value, response, expected, mapped ? AXI_OKAY : AXI_SLVERR));
      end
    end
    check_register(8'h01, 32'h0000_0001, 32'hFFFF_FFFF);

    // read-only STATUS ignores writes
    write_register(REG_STATUS, 32'hFFFF_FFFF, AXI_OKAY);
    check_register(REG_STATUS, 32'h0000_0001, 32'hFFFF_FFFF);

    // SHARE only while disabled; unlisted bits read zero; strobes
    write_register(REG_SHARE, 32'h0000_0032, AXI_SLVERR);
    check_register(REG_SHARE, 32'h0000_00C1, 32'hFFFF_FFFF);
    write_register(REG_CTRL, 32'hFFFF_FFFE, AXI_OKAY);
    check_register(REG_CTRL, 32'd0, 32'hFFFF_FFFF);
    write_register(REG_SHARE, 32'hFFFF_FF32, AXI_OKAY);
    check_register(REG_SHARE, 32'h0000_0032, 32'hFFFF_FFFF);
    write_strobed(REG_SHARE, 32'h0000_00C1, 4'b0000, AXI_OKAY);
    check_register(REG_SHARE, 32'h0000_0032, 32'hFFFF_FFFF);
    write_strobed(REG_SHARE, 32'hFFFF_FFC1, 4'b0001, AXI_OKAY);
    check_register(REG_SHARE, 32'h0000_00C1, 32'hFFFF_FFFF);
    write_register(REG_CTRL, 32'd1, AXI_OKAY);
    check_register(REG_CTRL, 32'd1, 32'hFFFF_FFFF);

    // ECC_INJECT reads back its fields; strobes pick bytes; a zero mask
    // leaves an arm without effect
    write_register(REG_ECC_INJECT, 32'hFFFF_FFFF, AXI_OKAY);
    check_register(REG_ECC_INJECT, 32'h0003_3FFF, 32'hFFFF_FFFF);
    write_strobed(REG_ECC_INJECT, 32'h0001_0000, 4'b0100, AXI_OKAY);
    check_register(REG_ECC_INJECT, 32'h0001_3FFF, 32'hFFFF_FFFF);
    write_strobed(REG_ECC_INJECT, 32'h0000_0000, 4'b0011, AXI_OKAY);
    check_register(REG_ECC_INJECT, 32'h0001_0000, 32'hFFFF_FFFF);
    for (int stage = 0; stage < NUM_STAGES && !finished; stage++) begin
      write_register(REG_ECC_INJECT, {14'd0, 2'(stage), 16'd0}, AXI_OKAY);
    end

    // channel orders: address first, data first, late response
    axi_write_split(REG_ECC_CORR, 32'd0, 0, 3, 0, AXI_OKAY);
    axi_write_split(REG_ECC_DET, 32'd0, 4, 0, 0, AXI_OKAY);
    axi_write_split(REG_ECC_CORR, 32'd0, 1, 1, 6, AXI_OKAY);
    axi_write_split(8'h14, 32'd5, 2, 0, 3, AXI_SLVERR);

    // the counters follow the responses; a write clears them only with a strobe
    for (int stage = 0; stage < NUM_STAGES && !finished; stage++) begin
      for (int index = 0; index < 3 + stage && !finished; index++) begin
        send_read(stage, conn_at(5 + index, 1));
        send_read(stage, conn_at(5 + index, 1));
        send_write(stage, conn_at(5 + index, 1));
      end
    end
    drain("regmap traffic");
    check_counters("regmap");
    write_strobed(REG_HIT_COUNT, 32'd0, 4'b0000, AXI_OKAY);
    check_counters("regmap no strobe");
    clear_counters();
    check_counters("regmap cleared");

    // CONN_INVAL reads back the connection and takes writes
    conn_inval(conn_at(5, 1), 1'b1);
    check_register(REG_CONN_INVAL, {12'd0, conn_at(5, 1)}, 32'hFFFF_FFFF);
    check_register(REG_STATUS, 32'h0000_0001, 32'hFFFF_FFFF);
    for (int stage = 0; stage < NUM_STAGES && !finished; stage++) begin
      send_read(stage, conn_at(5, 1));
    end
    drain("regmap after CONN_INVAL");

    // ENABLE 0 stops the lookup ports within 6 cycles of the write
    random_traffic(60, 64, 0, 10);
    cycles(20);
    write_register(REG_CTRL, 32'd0, AXI_OKAY);
    blocked_from = edge_count + 7;
    lookups_blocked_after = blocked_from;
    cycles(40);
    for (int stage = 0; stage < NUM_STAGES && !finished; stage++) begin
      if (lk_ready[stage] !== 1'b0) begin
        fail($sformatf("lk%0d_ready is high while ENABLE is 0", stage));
      end
    end
    write_register(REG_CTRL, 32'd1, AXI_OKAY);
    lookups_blocked_after = -1;
    drain("regmap enable");
    check_counters("regmap enable");
  endtask

  // ==========================================================================
  // Run: evict_inclusion, continued (joined fills, full directory sets,
  // updates against fills)
  // ==========================================================================
  task automatic use_fixed_links(int delay);
    beat_delay_min = delay;
    beat_delay_max = delay;
    mem_ready_percent = 100;
    fill_idle_percent = 0;
  endtask

  task automatic use_random_links();
    beat_delay_min = 4;
    beat_delay_max = 40;
    mem_ready_percent = 80;
    fill_idle_percent = 10;
    refetch_percent = 50;
  endtask

  // The bank that starts a joined fill, a reader from variant 6 on, and the
  // number of other lines each bank holds in the set
  function automatic int join_first(int variant);
    return (variant < 6) ? variant % NUM_STAGES : 2 + variant % 2;
  endfunction

  function automatic int join_holds(int stage, int variant);
    if (variant >= 6 && stage == join_first(variant)) begin
      return (variant / 2) % 4;
    end
    return (stage + variant) % 4;
  endfunction

  task automatic run_directory();
    logic [19:0] conn;
    logic [19:0] members [9];
    int          holds [NUM_STAGES][$];

    // every stage joins one fill, each bank with another number of ways in
    // use, so that the directory records a different way for each bank;
    // the owner's updates, reads of the neighbours and CONN_INVAL of an
    // absent and then of the joined connection must reach the right way
    beat_delay_min = 30;
    beat_delay_max = 60;
    for (int variant = 0; variant < 12 && !finished; variant++) begin
      int set;
      set = 150 + variant;
      conn = conn_at(set, 1);
      for (int stage = 0; stage < NUM_STAGES && !finished; stage++) begin
        for (int index = 0; index < join_holds(stage, variant) && !finished; index++) begin
          send_write(stage, conn_at(set, 2 + index));
        end
      end
      drain("join warm-up");
      send_read(join_first(variant), conn);
      cycles(3);
      for (int turn = 0; turn < NUM_STAGES && !finished; turn++) begin
        if ((turn + variant) % NUM_STAGES != join_first(variant)) begin
          send_read((turn + variant) % NUM_STAGES, conn);
        end
        cycles(variant % 3);
      end
      send_write(variant % 2, conn);
      drain("join fill");
      send_write(1, conn);
      send_write(0, conn);
      for (int index = 0; index < 3 && !finished; index++) begin
        send_write(1, conn_at(set, 2 + index));
      end
      cycles(12);
      for (int stage = 0; stage < NUM_STAGES && !finished; stage++) begin
        send_read(stage, conn);
        for (int index = 0; index < join_holds(stage, variant) && !finished; index++) begin
          send_read(stage, conn_at(set, 2 + index));
        end
      end
      drain("join updates");
      conn_inval(conn_at(set, 9), 1'b1);
      for (int stage = 0; stage < NUM_STAGES && !finished; stage++) begin
        send_read(stage, conn);
        for (int index = 0; index < join_holds(stage, variant) && !finished; index++) begin
          send_read(stage, conn_at(set, 2 + index));
        end
      end
      drain("join absent CONN_INVAL");
      conn_inval(conn, 1'b1);
      for (int stage = 0; stage < NUM_STAGES && !finished; stage++) begin
        send_read(stage, conn);
        for (int index = 0; index < join_holds(stage, variant) && !finished; index++) begin
          send_read(stage, conn_at(set, 2 + index));
        end
      end
      drain("join CONN_INVAL");
    end

    // eight connections fill a directory set without an eviction, and a
    // ninth and tenth evict others from every bank that holds them; the
    // owner then writes what it held and the readers read it back
    for (int round = 0; round < 8 && !finished; round++) begin
      int set;
      int free_stage;
      set = 170 + round;
      free_stage = round % NUM_STAGES;
      for (int index = 0; index < 9; index++) begin
        members[index] = conn_at(set, 1 + index);
      end
      for (int stage = 0; stage < NUM_STAGES; stage++) begin
        holds[stage].delete();
      end
      holds[0] = '{0, 1, 2};
      holds[1] = '{3, 4, 5, 6};
      holds[2] = '{7, 3, 4, 5};
      holds[3] = '{3, 4, 5, 6};
      if (free_stage != 0) begin
        void'(holds[free_stage].pop_back());
      end
      for (int stage = 0; stage < NUM_STAGES && !finished; stage++) begin
        foreach (holds[stage][index]) begin
          if (stage == 1 || (stage == 0 && index == 0)) begin
            send_write(stage, members[holds[stage][index]]);
          end else begin
            send_read(stage, members[holds[stage][index]]);
          end
        end
      end
      drain("directory set warm-up");
      for (int stage = 0; stage < NUM_STAGES && !finished; stage++) begin
        foreach (holds[stage][index]) begin
          send_read(stage, members[holds[stage][index]]);
        end
      end
      drain("directory set of eight");
      beat_delay_min = 20 + 10 * (round % 3);
      beat_delay_max = beat_delay_min + 40;
      if (free_stage == 1) begin
        send_write(1, members[8]);
      end else begin
        send_read(free_stage, members[8]);
      end
      if (free_stage != 0) begin
        send_read(0, conn_at(set, 10));
      end
      cycles(round % 4);
      for (int index = 0; index < NUM_STAGES && !finished; index++) begin
        send_write(1, members[3 + index]);
      end
      cycles(14);
      for (int stage = 0; stage < NUM_STAGES && !finished; stage++) begin
        foreach (holds[stage][index]) begin
          send_read(stage, members[holds[stage][index]]);
        end
      end
      drain("directory eviction");
      for (int index = 0; index < 9 && !finished; index++) begin
        send_write(1, members[index]);
      end
      cycles(14);
      for (int index = 0; index < 9 && !finished; index++) begin
        send_read(2, members[index]);
        send_read(3, members[8 - index]);
      end
      drain("directory evictions, read-back");
    end
    use_random_links();

    // a write of a held line, then its evict 1 to 5 cycles later, so that
    // the dirty flag is read just after it was set; then a full set whose
    // lines are all written just before two misses choose victims
    for (int stage = 0; stage < NUM_STAGES && !finished; stage++) begin
      for (int index = 0; index < 6 && !finished; index++) begin
        send_read(stage, conn_at(190 + index, 1 + stage));
      end
      send_read(stage, conn_at(197, 1 + stage));
    end
    drain("dirty warm-up");
    for (int interval = 1; interval <= 5 && !finished; interval++) begin
      for (int stage = 0; stage < NUM_STAGES && !finished; stage++) begin
        conn = conn_at(189 + interval, 1 + stage);
        send_write(stage, conn);
        for (int step = 1; step < interval && !finished; step++) begin
          send_read(stage, conn_at(197, 1 + stage));
        end
        send_evict(stage, conn);
        send_read(stage, conn);
      end
      drain("write then evict");
    end
    for (int round = 0; round < 4 && !finished; round++) begin
      for (int stage = 0; stage < NUM_STAGES && !finished; stage++) begin
        for (int way = 0; way < 4 && !finished; way++) begin
          send_read(stage, conn_at(200 + round, 1 + 8 * stage + way));
        end
      end
      drain("victim warm-up");
      for (int stage = 0; stage < NUM_STAGES && !finished; stage++) begin
        for (int way = 0; way < 4 && !finished; way++) begin
          send_write(stage, conn_at(200 + round, 1 + 8 * stage + (way + round) % 4));
        end
        send_read(stage, conn_at(200 + round, 5 + 8 * stage));
        send_read(stage, conn_at(200 + round, 6 + 8 * stage));
        for (int way = 0; way < 6 && !finished; way++) begin
          send_read(stage, conn_at(200 + round, 1 + 8 * stage + way));
        end
      end
      drain("victims just written");
    end

    use_random_links();
    check_counters("directory");
  endtask

  // ==========================================================================
  // Run: shared_race, continued (owner updates and drops against fills)
  // ==========================================================================
  task automatic run_fill_races();
    logic [19:0] conn;

    // the owner holds a connection and writes it at every offset from the
    // readers' misses until after their fills, with fixed link timing
    for (int offset = 0; offset < 48 && !finished; offset++) begin
      send_read(1, conn_at(210 + offset % 40, 1 + offset / 40));
    end
    for (int offset = 0; offset < 40 && !finished; offset += 3) begin
      send_read(1, conn_at(250, 1 + offset));
    end
    for (int offset = 0; offset < 26 && !finished; offset += 2) begin
      send_write(1, conn_at(230 + offset / 2, 3));
    end
    drain("fill races warm-up");
    use_fixed_links(30);
    refetch_percent = 0;
    for (int offset = 0; offset < 48 && !finished; offset++) begin
      conn = conn_at(210 + offset % 40, 1 + offset / 40);
      send_read(2, conn);
      send_read(3, conn);
      cycles(offset);
      send_write(1, conn);
      cycles(14);
      send_read(2, conn);
      send_read(3, conn);
      drain("update against a fill");
    end

    // the same while a reader's miss waits for a way of a fully reserved set
    for (int offset = 0; offset < 40 && !finished; offset += 3) begin
      conn = conn_at(250, 1 + offset);
      for (int way = 0; way < 4 && !finished; way++) begin
        send_read(2, conn_at(250, 60 + 4 * offset + way));
      end
      send_read(2, conn);
      send_read(3, conn);
      cycles(offset);
      send_write(1, conn);
      cycles(14);
      send_read(2, conn);
      send_read(3, conn);
      drain("update against a waiting miss");
    end

    // the owner drops a dirty line at every offset after a reader's miss,
    // and reads it again, while the reader's fill is due (a refill behind the
    // write-back)
    use_fixed_links(50);
    for (int offset = 0; offset < 26 && !finished; offset += 2) begin
      conn = conn_at(230 + offset / 2, 3);
      send_read(2 + (offset / 2) % 2, conn);
      cycles(offset);
      send_evict(1, conn);
      send_read(1, conn);
      cycles(14);
      send_read(2, conn);
      send_read(3, conn);
      drain("owner drop against a fill");
    end
    use_random_links();
    run_reader_fills();
    check_counters("fill races");
  endtask

  // The owner writes a connection that no stage holds, evicts it twice and
  // writes it again, all chained behind the miss. The replayed first evict
  // writes the first word back and the second finds nothing, so the last
  // write misses again and its word must still reach the readers from 7
  // cycles after it on, with no return to the first word.
  task automatic owner_write_after_chained_evicts();
    logic [19:0] conn;
    logic [19:0] filler;
    int          size;
    conn = conn_at(244, 30);
    filler = conn_at(245, 30);
    send_read(1, filler);
    drain("chained evicts warm-up");
    use_fixed_links(30);
    refetch_percent = 0;
    for (int stage = 2; stage < NUM_STAGES; stage++) begin
      shared_watch_distance[key_of(stage, conn)] = SHARED_SETTLE;
    end
    send_write(1, conn);
    send_read(1, filler);
    send_evict(1, conn);
    send_evict(1, conn);
    for (int step = 0; step < 3 && !finished; step++) begin
      send_read(1, filler);
    end
    send_write(1, conn);
    wait (send_queue[1].size() == 0 || finished);
    cycles(32);
    for (int step = 0; step < 64 && !finished; step++) begin
      send_read(2, conn);
      send_read(3, conn);
    end
    wait_answers("chained evicts, reads");
    cycles(150);
    send_read(2, conn);
    send_read(3, conn);
    wait_answers("chained evicts, later reads");
    size = shared_edge[int'(conn)].size();
    $display("chained evicts: owner writes at edges %0d and %0d", shared_edge[int'(conn)][size - 2],
             shared_edge[int'(conn)][size - 1]);
    for (int stage = 2; stage < NUM_STAGES; stage++) begin
      shared_watch_distance.delete(key_of(stage, conn));
    end
    use_random_links();
    drain("chained evicts");
  endtask

  // ==========================================================================
  // Run: conflict, continued (directory victims behind outstanding fills)
  // ==========================================================================
  // Directory ways 0 to k-1 wait for fills when a ninth connection needs a
  // way, so the directory's victim is way k. The owner and both readers hold
  // the victim, whose tag is odd, and must drop it, so the owner's next write
  // and the readers' reads of it miss and return the owner's word.
  function automatic int victim_holder(int way);
    return (way < WAYS) ? 0 : 3;
  endfunction

  task automatic run_directory_victims();
    logic [19:0] victim;
    int          set;

    for (int victim_way = 2; victim_way < DIR_WAYS && !finished; victim_way++) begin
      set = 56 + victim_way;
      victim = conn_at(set, 1);

      // ways 0 to k-1, then the victim, then the rest of the set
      for (int way = 0; way < victim_way && !finished; way++) begin
        send_read(victim_holder(way), conn_at(set, 2 + way));
      end
      drain("directory victim ways below");
      for (int stage = 1; stage < NUM_STAGES && !finished; stage++) begin
        send_read(stage, victim);
      end
      drain("directory victim held");
      for (int way = victim_way + 1; way < DIR_WAYS && !finished; way++) begin
        send_read((way <= victim_way + 3) ? 2 : 0, conn_at(set, 2 + way));
      end
      drain("directory victim ways above");

      // free ways 0 to k-1 and refill them with fills held outstanding
      for (int way = 0; way < victim_way && !finished; way++) begin
        send_evict(victim_holder(way), conn_at(set, 2 + way));
      end
      drain("directory victim ways freed");
      use_fixed_links(150);
      for (int way = 0; way < victim_way && !finished; way++) begin
        send_read(victim_holder(way), conn_at(set, 10 + way));
      end
      cycles(30);
      send_read(1, conn_at(set, 20));
      drain("directory victim evicted");
      use_random_links();

      send_write(1, victim);
      cycles(12);
      send_read(2, victim);
      send_read(3, victim);
      drain("directory victim read-back");
    end
  endtask

  // ==========================================================================
  // Run: evict_inclusion, continued (CONN_INVAL against fills)
  // ==========================================================================
  task automatic run_inval_against_fills();
    logic [31:0] status;
    logic [19:0] conn;
    logic [19:0] neighbour;
    logic [19:0] filling;

    // CONN_INVAL waits while a fill of its connection is outstanding; the DMA
    // engine holds the reader's beat back for 100 cycles after the write
    conn = conn_at(56, 1);
    send_read(1, conn);
    send_read(3, conn);
    drain("CONN_INVAL against a fill warm-up");
    beat_held[int'(conn)] = 1'b1;
    send_read(2, conn);
    cycles(40);
    write_register(REG_CONN_INVAL, {12'd0, conn}, AXI_OKAY);
    cycles(100);
    read_register(REG_STATUS, status);
    if (status[1] !== 1'b1) begin
      fail($sformatf("CONN_INVAL of %05h finished while a fill of it was outstanding", conn));
    end
    beat_held.delete();
    wait_inval(conn);
    drain("CONN_INVAL against a fill");
    forget_everywhere(conn);
    send_write(1, conn);
    cycles(12);
    send_read(2, conn);
    send_read(3, conn);
    drain("CONN_INVAL against a fill read-back");

    // but not for a fill of another connection of the set, which holds
    // directory way 0 while the invalidated one holds way 1
    conn = conn_at(57, 1);
    neighbour = conn_at(57, 2);
    filling = conn_at(57, 3);
    send_read(0, neighbour);
    drain("CONN_INVAL beside a fill, way 0");
    send_read(0, conn);
    drain("CONN_INVAL beside a fill, way 1");
    send_evict(0, neighbour);
    drain("CONN_INVAL beside a fill, way 0 freed");
    beat_held[int'(filling)] = 1'b1;
    send_read(3, filling);
    cycles(40);
    conn_inval(conn, 1'b1);
    beat_held.delete();
    drain("CONN_INVAL beside a fill");
    send_read(0, conn);
    drain("CONN_INVAL beside a fill read-back");
  endtask

  // CONN_INVAL of a connection whose requests wait for a fill that has not
  // begun: it must wait for that fill, then drop the connection everywhere
  // and write the writer's dirty context back, so the next request of every
  // stage misses. The held beats return hold cycles after the write, and a
  // writer of -1 means that no stage wrote the connection.
  task automatic inval_check_waiting(string where, logic [19:0] conn, int writer, int hold);
    logic [31:0] status;
    int          key;
    int          earlier;
    key = key_of((writer < 0) ? 0 : writer, conn);
    earlier = write_backs_of.exists(key) ? write_backs_of[key] : 0;
    write_conn_inval(conn);
    $display("%s: CONN_INVAL of %05h written at edge %0d", where, conn, inval_edge);
    cycles(hold);
    read_register(REG_STATUS, status);
    if (status[1] !== 1'b1) begin
      fail($sformatf("%s: INVAL_BUSY clear %0d cycles after CONN_INVAL of %05h, whose requests still wait for their fill (STATUS %08h)",
                     where, hold, conn, status));
    end
    beat_held.delete();
    stale_release_edge = edge_count;
    wait_answers(where);
    wait_inval(conn);
    cycles(20);
    if (writer >= 0 && (write_backs_of.exists(key) ? write_backs_of[key] : 0) == earlier) begin
      fail($sformatf("%s: no write-back of stage %0d's dirty context of %05h after CONN_INVAL", where, writer, conn));
    end
    forget_everywhere(conn);
    for (int stage = 0; stage < NUM_STAGES && !finished; stage++) begin
      send_read(stage, conn);
    end
    wait_answers(where);
  endtask

  function automatic longint accepted_edge(int stage, logic [19:0] conn);
    for (int index = pending[stage].size() - 1; index >= 0; index--) begin
      if (pending[stage][index].conn == conn) begin
        return pending[stage][index].accepted;
      end
    end
    return -1;
  endfunction

  // A lookup that reaches L2 with no free miss entry waits in its bank and
  // enters again once an entry frees. Stage 0 keeps three misses and looks
  // up a fourth connection and then the invalidated one on the next edge,
  // so the fourth takes the last entry and the invalidated one waits in the
  // bank until the held beats return, 100 cycles after the CONN_INVAL write.
  task automatic inval_against_held_lookup(bit write);
    logic [19:0] conn;
    logic [19:0] last_entry;
    longint      last_edge;
    longint      conn_edge;
    longint      closed_edge;
    int          waited;
    string       where;

    where = write ? "CONN_INVAL against a held write" : "CONN_INVAL against a held read";
    use_fixed_links(30);
    refetch_percent = 0;
    for (int index = 0; index < MISS_ENTRIES - 1 && !finished; index++) begin
      conn = conn_at(65 + index, 730 + write);
      beat_held[int'(conn)] = 1'b1;
      send_read(0, conn);
    end
    waited = 0;
    while (beats.size() < MISS_ENTRIES - 1 && waited < 200 && !finished) begin
      cycles(1);
      waited++;
    end

    // the lookup edges, and the cycle in which lk0_ready fell
    last_entry = conn_at(68, 730 + write);
    conn = conn_at(69, 730 + write);
    beat_held[int'(last_entry)] = 1'b1;
    send_read(0, last_entry);
    if (write) begin
      send_write(0, conn);
    end else begin
      send_read(0, conn);
    end
    waited = 0;
    while (send_queue[0].size() > 0 && waited < 20 && !finished) begin
      cycles(1);
      waited++;
    end
    if (send_queue[0].size() > 0) begin
      fail($sformatf("%s: stage 0's lookup of %05h not accepted within 20 cycles of the lookup of %05h (lk0_ready %b), so it cannot wait in the bank",
                     where, conn, last_entry, lk_ready[0]));
      beat_held.delete();
      wait_answers(where);
      use_random_links();
      drain(where);
      return;
    end
    last_edge = accepted_edge(0, last_entry);
    conn_edge = accepted_edge(0, conn);
    closed_edge = -1;
    for (int step = 0; step < 3 && !finished; step++) begin
      if (closed_edge < 0 && lk_ready[0] === 1'b0) begin
        closed_edge = edge_count + 1;
      end
      cycles(1);
    end
    $display("%s: stage 0 lookups of %05h and %05h accepted at edges %0d and %0d, lk0_ready low from edge %0d",
             where, last_entry, conn, last_edge, conn_edge, closed_edge);
    if (conn_edge != last_edge + 1) begin
      fail($sformatf("%s: the lookups of %05h and %05h were accepted at edges %0d and %0d, not on consecutive edges",
                     where, last_entry, conn, last_edge, conn_edge));
    end

    inval_check_waiting(where, conn, write ? 0 : -1, 100);
    if (conn_edge >= inval_edge) begin
      fail($sformatf("%s: the lookup of %05h at edge %0d was not accepted before the CONN_INVAL write at edge %0d",
                     where, conn, conn_edge, inval_edge));
    end
    use_random_links();
    drain(where);
  endtask

  task automatic run_inval_against_waiting_misses();
    logic [19:0] conn;

    // a tracker entry that waits for a directory way: eight fills of one
    // directory set are held in stages 0 and 1, and stages 2 and 3 then
    // write and read a ninth connection of the set
    use_fixed_links(30);
    refetch_percent = 0;
    for (int index = 0; index < DIR_WAYS && !finished; index++) begin
      conn = conn_at(62, 700 + index);
      beat_held[int'(conn)] = 1'b1;
      send_read((index < DIR_WAYS / 2) ? 0 : 1, conn);
    end
    cycles(40);
    conn = conn_at(62, 720);
    send_write(2, conn);
    cycles(1);
    send_read(3, conn);
    cycles(30);
    inval_check_waiting("CONN_INVAL against a miss waiting for a directory way", conn, 2, 40);
    use_random_links();
    drain("CONN_INVAL against a miss waiting for a directory way");

    // misses queued at the banks behind a tracker full of entries whose beats
    // of the earlier epoch are still due
    conn = conn_at(63, 720);
    reserve_entries(TRACKER_ENTRIES);
    send_read(0, conn);
    cycles(1);
    send_write(1, conn);
    cycles(1);
    send_read(3, conn);
    cycles(20);
    inval_check_waiting("CONN_INVAL against misses waiting for a tracker entry", conn, 1, 40);
    release_entries("CONN_INVAL against misses waiting for a tracker entry");

    // the same with C's MISS in bank 0's out queue, behind three others
    conn = conn_at(64, 720);
    reserve_entries(TRACKER_ENTRIES);
    for (int index = 1; index <= 3 && !finished; index++) begin
      send_read(0, conn_at(64 + index, 720));
    end
    send_write(0, conn);
    cycles(22);
    inval_check_waiting("CONN_INVAL against a MISS queued behind three in its bank", conn, 0, 40);
    release_entries("CONN_INVAL against a MISS queued behind three in its bank");

    inval_against_held_lookup(1'b0);
    inval_against_held_lookup(1'b1);
  endtask

  // ==========================================================================
  // Run: shared_race, continued (ways of reader fills, joins around REFRESH)
  // ==========================================================================
  task automatic run_reader_fills();
    logic [19:0] conn;
    int          first;
    int          second;

    // a reader's own fill records the reader's way, so that the owner's
    // later updates reach the line; each reader fills all four ways of a set
    for (int stage = 2; stage < NUM_STAGES && !finished; stage++) begin
      for (int index = 0; index < WAYS && !finished; index++) begin
        send_read(stage, conn_at(60 + stage, 20 + index));
      end
    end
    drain("reader fills");
    for (int stage = 2; stage < NUM_STAGES && !finished; stage++) begin
      for (int index = 0; index < WAYS && !finished; index++) begin
        send_write(1, conn_at(60 + stage, 20 + index));
      end
    end
    cycles(12);
    for (int stage = 2; stage < NUM_STAGES && !finished; stage++) begin
      for (int index = 0; index < WAYS && !finished; index++) begin
        send_read(stage, conn_at(60 + stage, 20 + index));
      end
    end
    drain("reader fills, updates");

    // stage 0 and reader 2 share a fill while reader 3 holds every way of
    // the set; only the waiting banks become present, so the owner's next
    // write changes none of reader 3's lines
    use_fixed_links(30);
    for (int variant = 0; variant < 2 && !finished; variant++) begin
      conn = conn_at(64 + variant, 1);
      first = (variant == 0) ? 0 : 2;
      second = (variant == 0) ? 2 : 0;
      for (int index = 0; index < WAYS && !finished; index++) begin
        send_read(3, conn_at(64 + variant, 20 + index));
      end
      drain("partial join warm-up");
      send_read(first, conn);
      cycles(4);
      send_read(second, conn);
      drain("partial join");
      send_write(1, conn);
      cycles(12);
      send_read(2, conn);
      for (int index = 0; index < WAYS && !finished; index++) begin
        send_read(3, conn_at(64 + variant, 20 + index));
      end
      drain("partial join, updates");
    end

    // the owner holds a dirty word; reader 2 misses, and reader 3 joins the
    // fill at every offset around its REFRESH, the answer and the FILL, in
    // the second pass just after another owner write. Fills held back by
    // the DMA engine keep tracker entries 0 to MISS_ENTRIES busy meanwhile,
    // every miss entry of stage 0 and one of stage 1.
    for (int variant = 0; variant < 2 && !finished; variant++) begin
      for (int offset = 24; offset < 58 && !finished; offset++) begin
        send_write(1, conn_at(offset, 9 + variant));
      end
    end
    drain("reader join warm-up");
    for (int index = 0; index <= MISS_ENTRIES && !finished; index++) begin
      beat_held[int'(conn_at(70 + index, 12))] = 1'b1;
      send_read((index < MISS_ENTRIES) ? 0 : 1, conn_at(70 + index, 12));
    end
    cycles(40);
    for (int variant = 0; variant < 2 && !finished; variant++) begin
      for (int offset = 24; offset < 58 && !finished; offset++) begin
        conn = conn_at(offset, 9 + variant);
        send_read(2, conn);
        if (variant == 1) begin
          cycles(offset - 3);
          send_write(1, conn);
          cycles(3);
        end else begin
          cycles(offset);
        end
        send_read(3, conn);
        cycles(16);
        send_read(2, conn);
        send_read(3, conn);
        cycles(60);
      end
    end
    beat_held.delete();
    drain("reader joins around the REFRESH");
    use_random_links();
  endtask

  // ==========================================================================
  // Run: miss_chain, continued (one fill per miss, CONN_INVAL in a burst)
  // ==========================================================================
  function automatic logic [19:0] lone_conn(int index);
    // the last one is the highest connection ID
    return (index == TRACKER_ENTRIES) ? 20'hFFFFF : conn_at(220 + index % 32, 1 + index / 32);
  endfunction

  task automatic run_fill_count();
    int requests_before [TRACKER_ENTRIES + 1];
    int count;

    // a lone miss without a dirty drop makes exactly one fill request; every
    // miss entry of every stage waits at once, so every tracker entry is used
    beat_delay_min = 60;
    beat_delay_max = 80;
    for (int index = 0; index <= TRACKER_ENTRIES && !finished; index++) begin
      requests_before[index] = fill_requests_of.exists(int'(lone_conn(index)))
                             ? fill_requests_of[int'(lone_conn(index))] : 0;
      send_read(index % NUM_STAGES, lone_conn(index));
    end
    drain("lone misses");
    beat_delay_min = 4;
    beat_delay_max = 120;
    for (int index = 0; index <= TRACKER_ENTRIES && !finished; index++) begin
      count = fill_requests_of.exists(int'(lone_conn(index))) ? fill_requests_of[int'(lone_conn(index))] : 0;
      if (count - requests_before[index] != 1) begin
        fail($sformatf("a lone miss of conn %05h made %0d fill requests", lone_conn(index),
                       count - requests_before[index]));
      end
    end

    // other directory work gets its turn after eight updates, so a CONN_INVAL
    // ends while the owner still writes every cycle (lines that only the
    // owner holds, already dirty)
    for (int index = 0; index < 16 && !finished; index++) begin
      send_write(1, conn_at(230 + index, 2));
    end
    drain("owner burst warm-up");
    for (int round = 0; round < 25 && !finished; round++) begin
      for (int index = 0; index < 16 && !finished; index++) begin
        send_write(1, conn_at(230 + index, 2));
      end
    end
    cycles(40);
    conn_inval(conn_at(229, 1), 1'b1);
    if (send_queue[1].size() == 0) begin
      fail("CONN_INVAL ended only after the owner's burst of writes");
    end
    drain("CONN_INVAL in an owner burst");
  endtask

  // ==========================================================================
  // Run: core_reset, continued (cases at chosen fill tracker entries)
  // ==========================================================================
  // A fill takes the lowest free tracker entry, and an entry whose beat of
  // the last epoch is still due stays reserved after a core reset. Misses
  // made just before a core reset, with their beats held back, therefore
  // move the next fill to the entry chosen.
  int reserve_round = 0;

  // Chosen entries, spread over the tracker (10, 11, 12 and 22 of 32)
  localparam int ENTRY_JOIN_WAY     = TRACKER_ENTRIES / 4 + 2;
  localparam int ENTRY_JOIN_EARLY   = TRACKER_ENTRIES / 4 + 3;
  localparam int ENTRY_DROP         = TRACKER_ENTRIES / 4 + 4;
  localparam int ENTRY_JOIN_LATE    = 3 * TRACKER_ENTRIES / 4 - 2;

  task automatic reserve_entries(int count);
    int polls;
    beat_delay_min = 200;
    beat_delay_max = 300;
    mem_ready_percent = 100;
    reserve_round++;
    for (int index = 0; index < count && !finished; index++) begin
      send_read(index % NUM_STAGES, conn_at(index, 3000 + reserve_round));
    end
    polls = 0;
    while (beats.size() < count && polls < 200) begin
      cycles(1);
      polls++;
    end
    if (beats.size() < count) begin
      fail($sformatf("reserve_entries: %0d of %0d fill requests made", beats.size(), count));
    end
    hold_stale_beats = 1'b1;
    stale_release_edge = edge_count + 1000000;
    core_reset_and_check($sformatf("core reset with %0d tracker entries reserved", count), RESET_MINIMUM);
    use_fixed_links(30);
    refetch_percent = 0;
  endtask

  task automatic release_entries(string where);
    stale_release_edge = edge_count;
    use_random_links();
    drain(where);
  endtask

  // drain() would wait for the held beats, so wait for the answers alone
  task automatic wait_answers(string where);
    int waited;
    waited = 0;
    while (outstanding() > 0 && waited < 2000 && !finished) begin
      cycles(1);
      waited++;
    end
    if (outstanding() > 0) begin
      fail($sformatf("%s: %0d requests got no response", where, outstanding()));
    end
    cycles(20);
  endtask

  // Reader 2 misses, reader 3 joins at every offset around the REFRESH, just
  // after another owner write
  task automatic reader_join_sweep(int owner, int tag);
    logic [19:0] conn;
    for (int offset = 30; offset < 58 && !finished; offset++) begin
      send_write(owner, conn_at(offset, tag));
    end
    wait_answers("reader join sweep warm-up");
    for (int offset = 30; offset < 58 && !finished; offset++) begin
      conn = conn_at(offset, tag);
      send_read(2, conn);
      cycles(offset - 3);
      send_write(owner, conn);
      cycles(3);
      send_read(3, conn);
      cycles(16);
      send_read(2, conn);
      send_read(3, conn);
      wait_answers("reader join sweep");
    end
  endtask

  task automatic tracker_entry_cases();
    logic [19:0] conn;

    // every fill entry in flight at once
    reserve_entries(TRACKER_ENTRIES);
    release_entries("every fill entry in flight");

    // reader 3 joins the fill of reader 2 in way 2, after two misses
    // elsewhere moved its victim choice on from way 0
    reserve_entries(ENTRY_JOIN_WAY);
    send_read(3, conn_at(200, 201));
    send_read(3, conn_at(201, 201));
    wait_answers("join way warm-up");
    conn = conn_at(202, 201);
    send_read(2, conn);
    cycles(4);
    send_read(3, conn);
    wait_answers("join way");
    send_write(0, conn);
    cycles(12);
    send_read(2, conn);
    send_read(3, conn);
    wait_answers("join way, update");
    release_entries("join way");

    // joins around the REFRESH
    reserve_entries(ENTRY_JOIN_EARLY);
    reader_join_sweep(0, 202);
    release_entries("reader joins, early entry");
    reserve_entries(ENTRY_JOIN_LATE);
    reader_join_sweep(0, 203);
    release_entries("reader joins, late entry");

    // reader 2 drops a line while stage 1's fill of it is due and puts
    // another line in its way; the owner's next write must not reach it
    reserve_entries(ENTRY_DROP);
    for (int index = 0; index < WAYS && !finished; index++) begin
      send_read(2, conn_at(210, 201 + index));
    end
    wait_answers("drop during a fill warm-up");
    conn = conn_at(210, 201);
    use_fixed_links(80);
    send_read(1, conn);
    cycles(15);
    send_evict(2, conn);
    cycles(5);
    send_read(2, conn_at(210, 205));
    wait_answers("drop during a fill");
    send_write(0, conn);
    cycles(12);
    for (int index = 1; index <= WAYS && !finished; index++) begin
      send_read(2, conn_at(210, 201 + index));
    end
    wait_answers("drop during a fill, update");
    release_entries("drop during a fill");

    // at every tracker entry, stage 0 drops its dirty line while reader 3's
    // fill request waits on the memory link and rejoins the fill (DR-15);
    // a lone miss then takes the same entry and makes one fill request
    for (int entry = 0; entry < TRACKER_ENTRIES && !finished; entry++) begin
      logic [19:0] lone;
      int          earlier;
      reserve_entries(entry);
      conn = conn_at(220, 201 + entry);
      send_write(0, conn);
      wait_answers("rejoin warm-up");
      mem_ready_forced_low = 1'b1;
      cycles(2);
      send_read(3, conn);
      cycles(10);
      send_evict(0, conn);
      cycles(10);
      send_read(0, conn);
      cycles(30);
      mem_ready_forced_low = 1'b0;
      wait_answers("rejoin");
      send_read(3, conn);
      send_read(0, conn);
      wait_answers("rejoin, read-back");
      lone = conn_at(221, 201 + entry);
      earlier = fill_requests_of.exists(int'(lone)) ? fill_requests_of[int'(lone)] : 0;
      send_read(1, lone);
      wait_answers("lone miss after a rejoin");
      if (fill_requests_of[int'(lone)] - earlier != 1) begin
        fail($sformatf("a lone miss at tracker entry %0d after a rejoin made %0d fill requests", entry,
                       fill_requests_of[int'(lone)] - earlier));
      end
      release_entries("rejoin");
    end

    write_pressure();

    // stage 1 as a reader: stage 0 and reader 2 share a fill while reader 1
    // holds every way of the set
    set_share(2'd3, 4'b0111);
    reserve_entries(ENTRY_JOIN_LATE);
    for (int index = 0; index < WAYS && !finished; index++) begin
      send_read(1, conn_at(230, 201 + index));
    end
    wait_answers("partial join warm-up");
    conn = conn_at(230, 210);
    send_read(0, conn);
    cycles(4);
    send_read(2, conn);
    wait_answers("partial join");
    send_write(3, conn);
    cycles(12);
    send_read(2, conn);
    for (int index = 0; index < WAYS && !finished; index++) begin
      send_read(1, conn_at(230, 201 + index));
    end
    wait_answers("partial join, update");
    release_entries("partial join");
    buffer_pressure();
    buffer_sweep(0);
    update_merge();
  endtask

  // After a core reset a bank fills ways 0, 1, 2 and 3 in turn, so every
  // fourth miss of bank 0 lands in way 0. Bank 0, the owner here, then reads
  // and writes those lines alone, so its write buffer stays full of way-0
  // entries and writes merge into entries that are being drained.
  task automatic write_pressure();
    logic [19:0] line;
    core_reset_and_check("write pressure core reset", RESET_MINIMUM);
    for (int index = 0; index < 64 && !finished; index++) begin
      send_read(0, conn_at(index, 310));
    end
    drain("write pressure fill");
    for (int step = 0; step < 800 && !finished; step++) begin
      line = conn_at(4 * $urandom_range(15), 310);
      if (step % 2 == 1) begin
        send_read(0, line);
      end else begin
        send_write(0, line);
      end
    end
    drain("write pressure");
    for (int index = 0; index < 16 && !finished; index++) begin
      send_read(0, conn_at(4 * index, 310));
    end
    drain("write pressure read-back");
  endtask

  // After a core reset a bank fills ways 0, 1, 2 and 3 in turn, so every
  // fourth miss of reader bank 0 lands in way 0. Its reads of those lines
  // leave the macro few idle cycles, so the owner's updates wait in the
  // pending-update table and their read-modify-writes fill the write buffer
  // with way-0 entries, which later updates patch. Bank 0 also writes the
  // lines, which once lost an update behind an older pending one. With
  // +bank_update_pressure it only reads, and the updates then wait longer
  // than the interface specification allows (a listed miss), so only that
  // plusarg selects it.
  task automatic buffer_pressure();
    logic [19:0] line;
    bit          with_writes;
    longint      start;
    with_writes = !$test$plusargs("bank_update_pressure");
    core_reset_and_check("buffer pressure core reset", RESET_MINIMUM);
    for (int index = 0; index < 64 && !finished; index++) begin
      send_read(0, conn_at(index, 300));
    end
    for (int index = 0; index < 16 && !finished; index++) begin
      send_read(3, conn_at(4 * index, 300));
    end
    drain("buffer pressure fill");
    for (int step = 0; step < 800 && !finished; step++) begin
      line = conn_at(4 * $urandom_range(15), 300);
      if (with_writes && step % 4 != 3) begin
        send_write(0, line);
      end else begin
        send_read(0, line);
      end
      send_write(3, conn_at(4 * $urandom_range(15), 300));
    end

    // the pressure reached depends on how fast bank 0's port takes lookups
    start = edge_count;
    wait (send_queue[0].size() == 0 || finished);
    $display("buffer pressure: bank 0 took 800 lookups in %0d cycles, update latency at most %0d",
             edge_count - start, update_latency_max);
    drain("buffer pressure");
    for (int index = 0; index < 16 && !finished; index++) begin
      send_read(0, conn_at(4 * index, 300));
    end
    drain("buffer pressure read-back");
  endtask

  // Readers 0 and 1 each write 32 lines of one way in turn, every line
  // again only after the other 31, with a read of another line of that way
  // between writes. Reader writes read the macro, so the buffer of each
  // bank fills with distinct lines, and the owner's writes of the same
  // lines patch entries anywhere in the buffer, some of them on their way
  // to the macro. Offset 0 takes way 0 and sets 4k, offset 3 way 3 and
  // sets 4k + 3, so that every set and way bit is seen at both values.
  task automatic buffer_sweep(int offset);
    logic [19:0] line;
    core_reset_and_check("buffer sweep core reset", RESET_MINIMUM);
    for (int index = 0; index < 128 && !finished; index++) begin
      send_read(0, conn_at(index, 320));
      send_read(1, conn_at(index, 320));
    end
    for (int index = 0; index < 32 && !finished; index++) begin
      send_read(int'(core_owner), conn_at(4 * index + offset, 320));
    end
    drain("buffer sweep fill");
    for (int step = 0; step < 320 && !finished; step++) begin
      for (int stage = 0; stage < 2 && !finished; stage++) begin
        line = conn_at(4 * ((step + 8 * stage) % 32) + offset, 320);
        send_write(stage, line);
        send_read(stage, conn_at(4 * ((step + 16) % 32) + offset, 320));
      end
      if (step % 2 == 0) begin
        send_write(int'(core_owner), conn_at(4 * ((step + 28) % 32) + offset, 320));
      end else begin
        send_read(int'(core_owner), conn_at(4 * ((step + 20) % 32) + offset, 320));
      end
      send_read(int'(core_owner), conn_at(4 * ((step + 12) % 32) + offset, 320));
    end
    drain("buffer sweep");
    for (int index = 0; index < 32 && !finished; index++) begin
      send_read(0, conn_at(4 * index + offset, 320));
      send_read(1, conn_at(4 * index + offset, 320));
    end
    drain("buffer sweep read-back");
  endtask

  // Reader 0 reads its way-0 lines in every cycle it can, while owner 3
  // writes each of them three times in a row. The updates find no buffer
  // entry, wait in the pending-update table for idle cycles of the macro,
  // and merge there, so the newest of the three must be the one stored.
  task automatic update_merge();
    logic [19:0] line;
    core_reset_and_check("update merge core reset", RESET_MINIMUM);
    for (int index = 0; index < 64 && !finished; index++) begin
      send_read(0, conn_at(index, 330));
    end
    for (int index = 0; index < 16 && !finished; index++) begin
      send_read(int'(core_owner), conn_at(4 * index, 330));
    end
    drain("update merge fill");
    for (int step = 0; step < 480 && !finished; step++) begin
      send_read(0, conn_at(4 * $urandom_range(15), 330));
      line = conn_at(4 * ((step / 3) % 16), 330);
      send_write(int'(core_owner), line);
    end
    drain("update merge");
    for (int index = 0; index < 16 && !finished; index++) begin
      send_read(0, conn_at(4 * index, 330));
      send_read(2, conn_at(4 * index, 330));
    end
    drain("update merge read-back");
  endtask

  // The same busy reader macro, with owner 3 writing two lines in turn,
  // each twice (A, B, A, B): the second word of each line merges into the
  // entry that its first took, while the other line's entry also waits
  task automatic update_pairs();
    logic [19:0] line;
    core_reset_and_check("update pairs core reset", RESET_MINIMUM);
    for (int index = 0; index < 64 && !finished; index++) begin
      send_read(0, conn_at(index, 350));
    end
    for (int index = 0; index < 16 && !finished; index++) begin
      send_read(int'(core_owner), conn_at(4 * index, 350));
    end
    drain("update pairs fill");
    for (int step = 0; step < 256 && !finished; step++) begin
      send_read(0, conn_at(4 * $urandom_range(15), 350));
      line = conn_at(4 * ((2 * (step / 4) + step % 2) % 16), 350);
      send_write(int'(core_owner), line);
    end
    drain("update pairs");
    for (int index = 0; index < 16 && !finished; index++) begin
      send_read(0, conn_at(4 * index, 350));
      send_read(2, conn_at(4 * index, 350));
    end
    drain("update pairs read-back");
  endtask

  // Bank 0, neither owner nor reader, writes 64 held lines of its data
  // macro 0 in turn at the full port rate. Its writes read nothing, so the
  // write buffer must drain one entry a cycle into the macro to keep the
  // port open (specification, section 3).
  task automatic drain_rate();
    longint start;
    int     took;
    core_reset_and_check("drain rate core reset", RESET_MINIMUM);
    for (int index = 0; index < 256 && !finished; index++) begin
      send_read(0, conn_at(index, 360));
    end
    drain("drain rate fill");
    for (int index = 0; index < 64 && !finished; index++) begin
      send_write(0, conn_at(4 * index, 360));
    end
    drain("drain rate dirty");
    for (int step = 0; step < 192 && !finished; step++) begin
      send_write(0, conn_at(4 * (step % 64), 360));
    end
    start = edge_count;
    wait (send_queue[0].size() == 0 || finished);
    took = int'(edge_count - start);
    $display("drain rate: bank 0 took 192 writes of one data macro in %0d cycles", took);
    if (took > 200) begin
      fail($sformatf("drain rate: bank 0 took 192 writes of one data macro in %0d cycles", took));
    end
    drain("drain rate");
  endtask

  // ==========================================================================
  // Bank cases
  // ==========================================================================

  // Waits until a stage has no request to a connection outstanding
  task automatic bank_wait_conn(int stage, logic [19:0] conn, int limit);
    int  waited;
    bit  open;
    waited = 0;
    open = 1'b1;
    while (open && waited < limit && !finished) begin
      open = 1'b0;
      foreach (send_queue[stage][index]) begin
        if (send_queue[stage][index].conn == conn) open = 1'b1;
      end
      foreach (pending[stage][index]) begin
        if (pending[stage][index].conn == conn) open = 1'b1;
      end
      if (open) begin
        cycles(1);
        waited++;
      end
    end
  endtask

  // Victim writes around the fill of the last miss entry. After a core
  // reset every bank fills the four ways of a fresh set in turn (lines 0 to
  // 3 at ways 0 to 3), makes a chain of three requests to a connection of
  // another set (miss entries 0 to 2 and one victim), and 16 cycles later
  // misses on a fifth line of the first set. That miss takes miss entry 3
  // and the way of line 1 (way 1), which stays reserved until its fill has
  // passed L2: a reserved way never hits, and a request to the victim
  // accepted after the miss waits for a new fill (interface specification,
  // section 6.2). No stage is a reader, so that every bank's fill takes the
  // same path. The fifth miss's beat is held until the chain has been
  // answered, then sent alone, and line 1 is written once, each round at
  // another cycle after that beat around the fill's entry into the bank,
  // and read back: the write must be stored whatever cycle it meets. Every
  // round makes eight misses in each bank (four lines, the chain, the fifth
  // line, line 1 again and a line of the other set), so each round starts
  // at the same rotating position.
  localparam int BANK_FILL_ROUNDS = 4;
  localparam int BANK_FILL_FIRST  = 7;

  function automatic bit bank_beat_due(logic [19:0] conn);
    foreach (beats[index]) begin
      if (!beats[index].stale && beats[index].conn == conn) return 1'b1;
    end
    return beat_presented && !beat_current.stale && beat_current.conn == conn;
  endfunction

  task automatic bank_victim_fill_window();
    logic [19:0] line [NUM_STAGES];
    logic [19:0] chain [NUM_STAGES];
    logic [19:0] fifth [NUM_STAGES];
    int          waited;
    drain("bank victim window start");
    set_share(2'd1, 4'b0000);
    use_fixed_links(8);
    refetch_percent = 0;
    core_reset_and_check("bank victim window core reset", RESET_MINIMUM);
    for (int round = 0; round < BANK_FILL_ROUNDS && !finished; round++) begin
      for (int stage = 0; stage < NUM_STAGES && !finished; stage++) begin
        line[stage] = conn_at(150 + 8 * round + stage, 501);
        chain[stage] = conn_at(154 + 8 * round + stage, 600);
        fifth[stage] = conn_at(150 + 8 * round + stage, 500 + WAYS);
        for (int index = 0; index < WAYS; index++) begin
          send_read(stage, conn_at(150 + 8 * round + stage, 500 + index));
        end
      end
      wait_answers("bank victim window lines");
      for (int stage = 0; stage < NUM_STAGES && !finished; stage++) begin
        send_read(stage, chain[stage]);
        send_write(stage, chain[stage]);
        send_read(stage, chain[stage]);
        beat_held[int'(fifth[stage])] = 1'b1;
      end
      cycles(16);
      for (int stage = 0; stage < NUM_STAGES && !finished; stage++) begin
        send_read(stage, fifth[stage]);
      end
      for (int stage = 0; stage < NUM_STAGES && !finished; stage++) begin
        bank_wait_conn(stage, chain[stage], 1000);
        waited = 0;
        while (!bank_beat_due(fifth[stage]) && waited < 1000 && !finished) begin
          cycles(1);
          waited++;
        end
      end
      cycles(8);
      // one beat at a time; the write of line 1 follows its transfer
      for (int stage = 0; stage < NUM_STAGES && !finished; stage++) begin
        beat_held.delete(int'(fifth[stage]));
        waited = 0;
        while (bank_beat_due(fifth[stage]) && waited < 1000 && !finished) begin
          cycles(1);
          waited++;
        end
        cycles(BANK_FILL_FIRST + round);
        send_write(stage, line[stage]);
        bank_wait_conn(stage, fifth[stage], 1000);
        cycles(4);
      end
      wait_answers("bank victim window fill");
      // line 1 read back and a line of the other set: eight misses a round
      for (int stage = 0; stage < NUM_STAGES && !finished; stage++) begin
        send_read(stage, conn_at(154 + 8 * round + stage, 601));
        send_read(stage, line[stage]);
      end
      wait_answers("bank victim window read-back");
    end
    use_random_links();
    drain("bank victim window end");
    set_share(SHARE_OWNER_RESET, SHARE_READERS_RESET);
  endtask

  // Writes that merge into a buffer entry on its way to the macro. After a
  // core reset a reader bank fills 64 lines, so that lines 4k sit in way 0
  // and lines 4k + 1 in way 1. A reader's write reads its macro (or the
  // buffer) at L3, so a burst of writes and reads of way-0 lines keeps data
  // macro 0 busy in every cycle and its buffer entries wait, the lowest
  // numbered first. The burst then writes a way-1 line, another way-0 line
  // and the way-1 line again: the first write of the way-1 line takes the
  // lowest free entry (entries 2 to 12, one a round, above the waiting
  // way-0 ones) and is chosen at once for the drain of macro 1, and the
  // second merges into that entry while it sits in the drain's first
  // register (bank micro-architecture document, section 3.1: the drain is
  // then dropped and the entry chosen again). The line is read back and
  // must hold the second write (interface specification, section 6.1).
  task automatic bank_merge_during_drain();
    int          reader;
    logic [19:0] line;
    reader = 0;
    while (reader < NUM_STAGES - 1 && !is_reader(reader)) reader++;
    core_reset_and_check("bank merge during a drain core reset", RESET_MINIMUM);
    for (int index = 0; index < 64 && !finished; index++) begin
      send_read(reader, conn_at(index, 370));
    end
    drain("bank merge during a drain fill");
    for (int count = 4; count <= 14 && !finished; count++) begin
      line = conn_at(4 * count + 1, 370);
      for (int index = 0; index < count - 1 && !finished; index++) begin
        if (index > 0) begin
          send_read(reader, conn_at(4 * ((index + 8) % 16), 370));
        end
        send_write(reader, conn_at(4 * index, 370));
      end
      send_write(reader, line);
      send_write(reader, conn_at(4 * (count - 1), 370));
      send_write(reader, line);
      for (int index = 0; index < 12 && !finished; index++) begin
        send_read(reader, conn_at(4 * (index % 16), 370));
      end
      wait_answers("bank merge during a drain");
      send_read(reader, line);
      wait_answers("bank merge during a drain read-back");
    end
  endtask

  // ==========================================================================
  // Run: core_reset, continued (a fill waiting for a blocked bank)
  // ==========================================================================
  // The DMA engine holds the memory link, so the write-back entries run out
  // and the blocked bank, neither owner nor reader, stops with two FILLs and
  // an INVAL in its inbound queue. Its message list holds them with
  // dch_ready high, since such a bank never queues more than MISS_ENTRIES
  // FILLs and one INVAL, so the fill at the chosen tracker entry, which that
  // bank shares with a reader, is sent and waits in the bank. Nothing else
  // is left for the directory, so the owner's port takes its write hits in
  // consecutive cycles, with no owner hold (specification, section 5.2). The
  // case no longer makes a tracker action wait for a bank's dch_ready.
  localparam int BLOCKED_DIRTY_LINES  = 60;
  localparam int BLOCKED_OWNER_WRITES = 64;

  task automatic blocked_fill(int blocked, int joining, int holding, int entry, int tag);
    logic [19:0] shared_line;
    logic [19:0] waiting;
    logic [19:0] first;
    logic [19:0] second;
    logic [19:0] dropped;
    int          owner;
    longint      start;
    int          took;

    owner = int'(core_owner);
    shared_line = conn_at(200, tag);
    waiting = conn_at(201, tag);
    first = conn_at(202, tag);
    second = conn_at(203, tag);
    dropped = conn_at(204, tag);

    // Lines held. The owner writes its line now, so that its later writes
    // send no dirty notice, which would wait behind their updates.
    reserve_entries(entry - 2);
    send_write(owner, shared_line);
    cycles(12);
    send_read(holding, shared_line);
    send_read(blocked, dropped);
    for (int index = 0; index < BLOCKED_DIRTY_LINES && !finished; index++) begin
      send_write(blocked, conn_at(index, tag));
    end
    wait_answers("blocked fill warm-up");

    // two fills of the blocked bank just below the chosen entry
    beat_held[int'(first)] = 1'b1;
    beat_held[int'(second)] = 1'b1;
    beat_held[int'(waiting)] = 1'b1;
    send_read(blocked, first);
    cycles(6);
    send_read(blocked, second);
    cycles(6);
    send_read(blocked, waiting);
    send_read(joining, waiting);
    cycles(40);

    // write-backs take every write-back entry and stop the bank
    mem_ready_forced_low = 1'b1;
    for (int index = 0; index < BLOCKED_DIRTY_LINES && !finished; index++) begin
      send_evict(blocked, conn_at(index, tag));
    end
    cycles(300);

    // its inbound queue fills
    beat_held.delete(int'(first));
    cycles(20);
    write_register(REG_CONN_INVAL, {12'd0, dropped}, AXI_OKAY);
    cycles(20);
    beat_held.delete(int'(second));
    cycles(20);

    // owner write hits while the shared fill waits
    beat_held.delete(int'(waiting));
    cycles(40);
    for (int step = 0; step < BLOCKED_OWNER_WRITES && !finished; step++) begin
      send_write(owner, shared_line);
    end
    start = edge_count;
    wait (send_queue[owner].size() == 0 || finished);
    took = int'(edge_count - start);
    if (took > BLOCKED_OWNER_WRITES) begin
      fail($sformatf("blocked fill: owner %0d took %0d write hits in %0d cycles while the only other directory work was a fill waiting for bank %0d",
                     owner, BLOCKED_OWNER_WRITES, took, blocked));
    end
    cycles(20);
    for (int step = 0; step < 4 && !finished; step++) begin
      send_read(holding, shared_line);
    end
    cycles(20);

    // memory link released
    mem_ready_forced_low = 1'b0;
    wait_answers("blocked fill");
    wait_inval(dropped);
    forget_everywhere(dropped);
    release_entries("blocked fill");
  endtask

  task automatic blocked_fill_cases();
    // entry 3 waits for bank 1, entry 12 for bank 2
    set_share(2'd0, 4'b1100);
    blocked_fill(1, 2, 3, 3, 410);
    set_share(2'd0, 4'b1010);
    blocked_fill(2, 1, 3, 12, 411);
  endtask

  // ==========================================================================
  // Run selection
  // ==========================================================================
  bit started = 1'b0;

  task automatic complete_run();
    drain("end of run");
    // no run but ecc injects, so no word is ever corrected or detected
    if (test_name != "ecc") begin
      check_register(REG_ECC_CORR, 32'd0, 32'hFFFF_FFFF);
      check_register(REG_ECC_DET, 32'd0, 32'hFFFF_FFFF);
    end
    finish_run("");
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    case (test_name)
      "workload", "write_read", "miss_chain", "conflict", "evict_inclusion", "shared_race",
      "ecc", "backpressure", "core_reset", "reg_reset", "regmap": begin
        power_on();
        started = 1'b1;
      end
      default: finish_run($sformatf("unknown test %s", test_name));
    endcase
  end

  initial begin
    wait (started);
    if (test_name == "workload") begin
      run_workload();
      workload_owner(2'd3, 4'b0111, 9, 2000);
      workload_owner(2'd2, 4'b1011, 17, 0);
      complete_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "write_read") begin
      run_write_read();
      complete_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "miss_chain") begin
      run_miss_chain();
      complete_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "conflict") begin
      run_conflict();
      complete_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "evict_inclusion") begin
      run_evict_inclusion();
      complete_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "shared_race") begin
      run_shared_race();
      complete_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "ecc") begin
      run_ecc();
      complete_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "backpressure") begin
      run_backpressure();
      complete_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "core_reset") begin
      run_core_reset();
      complete_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "reg_reset") begin
      run_reg_reset();
      complete_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "regmap") begin
      run_regmap();
      complete_run();
    end
  end

endmodule
