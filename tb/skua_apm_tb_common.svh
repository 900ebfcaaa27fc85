  // failures and the end of a run
  int errors;
  int watchdog_limit = 200000;

  function automatic void fail(string message);
    errors++;
    if (errors > 20) return;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    if (errors == 20) begin
      $display("BENCH FAIL: too many failures, run stopped");
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("cycle %0d: %s", cycle, message);
  endfunction

  always @(negedge core_clk) begin
    if (cycle > watchdog_limit) begin
      $display("BENCH FAIL: watchdog at cycle %0d", cycle);
      $finish;
    end
  end

  // own generator, so that a run repeats from its seed on any simulator
  int unsigned random_state = 32'h1234_5678;

  function automatic void seed_random(int seed);
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101);
    if (random_state == 0) random_state = 1;
  endfunction

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % limit);
  endfunction

  // expected queue pairs, each with the words it may still show while a change is in flight
  qp_t qp_history [1024][$];
  logic [127:0] template_history [1024][$];
  int qp_landed [1024][$];
  int template_landed [1024][$];
  int tx_seen [4][1024];
  int rx_seen [1024];
  port_regs_t port_regs [4];
  logic [127:0] gid_table [256];
  bit gid_known [256];

  function automatic qp_t qp_now(int q);
    return qp_history[q][qp_history[q].size() - 1];
  endfunction

  function automatic logic [127:0] template_now(int q);
    return template_history[q][template_history[q].size() - 1];
  endfunction

  function automatic logic [127:0] expected_template(qp_t qp);
    return template_of(qp.primary, qp.valid, qp.state, port_regs[av_port(qp.primary)]);
  endfunction

  localparam int NOT_LANDED = 32'h7FFF_FFFF;

  function automatic void expect_qp(int q, qp_t qp);
    qp_history[q].push_back(qp);
    template_history[q].push_back(expected_template(qp));
    qp_landed[q].push_back(NOT_LANDED);
    template_landed[q].push_back(NOT_LANDED);
  endfunction

  // a rebuild writes the qp and migrates one left armed on a dead port
  function automatic void expect_rebuild(int q);
    qp_t next;
    next = leave_armed(qp_now(q), port_up);
    if (next != qp_now(q)) begin
      expect_qp(q, next);
      return;
    end
    template_history[q].push_back(expected_template(next));
    template_landed[q].push_back(NOT_LANDED);
  endfunction

  // a request accepted after a change has certainly been written sees that change or a later one
  function automatic void mark_landed(int q);
    qp_landed[q][qp_landed[q].size() - 1] = cycle;
    template_landed[q][template_landed[q].size() - 1] = cycle;
  endfunction

  function automatic int first_allowed(int landed [$], int seen, int request_cycle);
    int index;
    index = seen;
    for (int i = seen; i < landed.size(); i++) if (landed[i] <= request_cycle) index = i;
    return index;
  endfunction

  // once a change has certainly landed, only the last words stay allowed
  function automatic void settle(int q);
    qp_t last;
    logic [127:0] last_template;
    last = qp_now(q);
    last_template = template_now(q);
    qp_history[q].delete();
    template_history[q].delete();
    qp_landed[q].delete();
    template_landed[q].delete();
    qp_history[q].push_back(last);
    template_history[q].push_back(last_template);
    qp_landed[q].push_back(0);
    template_landed[q].push_back(0);
    for (int p = 0; p < 4; p++) tx_seen[p][q] = 0;
    rx_seen[q] = 0;
  endfunction

  function automatic void settle_all();
    for (int q = 0; q < 1024; q++) settle(q);
  endfunction

  // the sweep leaves every qp invalid, migrated and zero
  function automatic void reset_shadow();
    for (int q = 0; q < 1024; q++) begin
      qp_history[q].delete();
      template_history[q].delete();
      qp_landed[q].delete();
      template_landed[q].delete();
      qp_history[q].push_back('0);
      template_history[q].push_back('0);
      qp_landed[q].push_back(0);
      template_landed[q].push_back(0);
      for (int p = 0; p < 4; p++) tx_seen[p][q] = 0;
      rx_seen[q] = 0;
    end
    for (int p = 0; p < 4; p++) port_regs[p] = '0;
  endfunction

  // random words
  function automatic logic [63:0] random_av(int port, bit allow_grh);
    return make_av(16'(random_word()), 4'(random_word()), 7'(random_word()), 6'(random_word()),
                   2'(port), 8'(random_word()), 8'(random_below(16)), 7'(random_word()),
                   5'(random_word()), allow_grh ? 1'(random_word()) : 1'b0);
  endfunction

  // an alternate path that never shares the primary's DLID
  function automatic logic [63:0] random_alternate(logic [63:0] primary, int port, bit allow_grh);
    logic [63:0] alternate;
    alternate = random_av(port, allow_grh);
    if (av_dlid(alternate) == av_dlid(primary)) alternate[15:0] = ~primary[15:0];
    return alternate;
  endfunction

  function automatic port_regs_t random_port_regs();
    port_regs_t regs;
    regs.lid = 16'(random_word());
    regs.lmc = 3'(random_word());
    regs.traffic_class = 8'(random_word());
    regs.hop_limit = 8'(random_word());
    regs.flow_label = 20'(random_word());
    regs.sl2vl = {random_word(), random_word()};
    return regs;
  endfunction

  function automatic logic [127:0] random_gid();
    return {random_word(), random_word(), random_word(), random_word()};
  endfunction

  // a raced outcome decided after the fact replaces every allowed word
  function automatic void force_expect(int q, qp_t qp);
    qp_history[q].delete();
    template_history[q].delete();
    qp_landed[q].delete();
    template_landed[q].delete();
    qp_history[q].push_back(qp);
    template_history[q].push_back(expected_template(qp));
    qp_landed[q].push_back(0);
    template_landed[q].push_back(0);
    for (int p = 0; p < 4; p++) tx_seen[p][q] = 0;
    rx_seen[q] = 0;
  endfunction

  function automatic void remove_from_pools(int q);
    foreach (tx_pool[i]) begin
      if (tx_pool[i] == q) begin
        tx_pool.delete(i);
        break;
      end
    end
    foreach (rx_pool[i]) begin
      if (rx_pool[i] == q) begin
        rx_pool.delete(i);
        break;
      end
    end
  endfunction
