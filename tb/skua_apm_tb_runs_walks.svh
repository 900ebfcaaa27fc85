  int all_qpns [$];

  task automatic expect_events(logic [31:0] expected [$], string what);
    logic [31:0] words [$];
    collect_events(words);
    if (words != expected) fail($sformatf("%s: events %p, expected %p", what, words, expected));
  endtask

  // waits for the events of walks in progress
  task automatic await_expected(logic [31:0] expected [$], int limit_cycles, string what);
    logic [31:0] words [$];
    await_events(expected.size(), limit_cycles, words);
    if (words != expected) fail($sformatf("%s: events %p, expected %p", what, words, expected));
  endtask

  task automatic port_change(int port, logic up);
    @(negedge core_clk);
    port_up[port] = up;
  endtask

  function automatic void expect_state_change(int qpns [$], logic [1:0] state);
    qp_t next;
    foreach (qpns[i]) begin
      next = qp_now(qpns[i]);
      next.state = state;
      expect_qp(qpns[i], leave_armed(next, port_up));
    end
  endfunction

  // a port-down joins a running walk, held to the bound (DR-8)
  task automatic walks_join();
    int fall_cycle;
    int irq_cycle;
    expect_migration_of(all_qpns);
    write_reg(REG_EVT_ENABLE, 32'h1);
    tx_start_random(4);
    port_change(0, 1'b0);
    fall_cycle = cycle;
    wait_cycles(400);
    port_change(1, 1'b0);
    wait_irq(4000, irq_cycle);
    $display("port 1 down 400 cycles into the walk of port 0: walk ended after %0d cycles", irq_cycle - fall_cycle);
    if (irq_cycle - fall_cycle > 2100)
      fail($sformatf("failover with a joining port took %0d cycles, bound 2100", irq_cycle - fall_cycle));
    quiesce();
    expect_events('{port_change_event(0, 1'b0), port_change_event(1, 1'b0),
                    walk_end_event(WALK_MIGRATE, 4'b0011, 1024, 0)}, "joined walk");
    tx_sweep(all_qpns);
    check_qp(1, "joined walk");
    check_qp(1022, "joined walk");
    port_change(0, 1'b1);
    port_change(1, 1'b1);
    wait_cycles(4);
    expect_events('{port_change_event(0, 1'b1), port_change_event(1, 1'b1)}, "ports 0 and 1 up");
  endtask

  // a port-down preempts a rearm walk, which restarts and counts each qp once
  task automatic walks_preempt_rearm();
    int lower [$];
    int upper [$];
    lower = range_of(0, 511, 1);
    upper = range_of(512, 1023, 1);
    expect_state_change(lower, REARM);
    tx_start_random(4);
    walk_command(WALK_REARM, 4'b0000, 0);
    wait_cycles(300);
    port_change(3, 1'b0);
    await_expected('{port_change_event(3, 1'b0), walk_end_event(WALK_MIGRATE, 4'b1000, 0, 0),
                     walk_end_event(WALK_REARM, 4'b0001, 512, 0)}, 8000, "rearm walk preempted by port 3");
    tx_drain();
    port_change(3, 1'b1);
    expect_state_change(upper, REARM);
    walk_command(WALK_REARM, 4'b0000, 1);
    await_expected('{port_change_event(3, 1'b1), walk_end_event(WALK_REARM, 4'b0010, 512, 0)}, 8000,
                   "rearm walk of port 1");
    quiesce();
    tx_sweep(all_qpns);
  endtask

  // receive checks on the primary path arm every qp
  task automatic arm_by_receive(int qpns [$]);
    rx_request_t requests [$];
    rx_clear_stats();
    foreach (qpns[i]) requests.push_back(packet_on(qpns[i], qp_now(qpns[i]).primary, 1'b0));
    rx_send(requests);
    rx_drain();
    quiesce();
    if (rx_arm_posts != qpns.size()) fail($sformatf("%0d arm posts for %0d qps", rx_arm_posts, qpns.size()));
  endtask

  // two port-downs in one cycle, one walk, held to the bound (DR-8)
  task automatic walks_two_ports();
    int fall_cycle;
    int irq_cycle;
    logic [1:0] response;
    logic [31:0] words [$];
    arm_by_receive(all_qpns);
    expect_migration_of(all_qpns);
    tx_start_random(4);
    @(negedge core_clk);
    port_up[3:2] = 2'b00;
    fall_cycle = cycle;

    // a firmware walk waits for the failover, and a second one meanwhile is refused
    walk_command(WALK_REBUILD, 4'b0000, 0);
    expect_reg(REG_STATUS, 32'h0000_13C3, 32'h0000_1FFF, "firmware walk pending behind the failover");
    axi_write(REG_WALK_CMD, {22'd0, 2'd1, 6'd0, WALK_REARM}, response);
    if (response !== RESP_SLVERR) fail($sformatf("WALK_CMD while one is pending answered %b", response));

    wait_irq(4000, irq_cycle);
    $display("ports 2 and 3 down in one cycle: walk ended after %0d cycles", irq_cycle - fall_cycle);
    if (irq_cycle - fall_cycle > 2100)
      fail($sformatf("failover of two ports took %0d cycles, bound 2100", irq_cycle - fall_cycle));
    await_walk_end(WALK_REBUILD, 4000, words);
    quiesce();
    if (words.size() != 4 || count_word(words, port_change_event(2, 1'b0)) != 1
        || count_word(words, port_change_event(3, 1'b0)) != 1
        || words[2] != walk_end_event(WALK_MIGRATE, 4'b1100, 1024, 0)
        || words[3] != walk_end_event(WALK_REBUILD, 4'b0001, 512, 0))
      fail($sformatf("events after two port-downs: %p", words));
    tx_sweep(all_qpns);
    rx_sweep(all_qpns);
    @(negedge core_clk);
    port_up[3:2] = 2'b11;
    wait_cycles(4);
    collect_events(words);
    if (words.size() != 2 || count_word(words, port_change_event(2, 1'b1)) != 1
        || count_word(words, port_change_event(3, 1'b1)) != 1)
      fail($sformatf("events after two port-ups: %p", words));
  endtask

  // templates follow SET_STATE and a port register change once rebuilt (DR-10)
  task automatic walks_rebuild();
    int lower [$];
    int upper [$];
    logic [31:0] words [$];
    lower = range_of(0, 511, 1);
    upper = range_of(512, 1023, 1);

    // set_state to rearm clears MigReq; a stale count changes nothing
    foreach (all_qpns[i]) if (all_qpns[i] % 300 == 3) begin
      set_state_qp(all_qpns[i], REARM, qp_now(all_qpns[i]).count - 8'd1);
      set_state_qp(all_qpns[i], REARM, qp_now(all_qpns[i]).count);
    end
    quiesce();
    tx_sweep(all_qpns);

    // a new LID and LMC on port 0 reach the templates only through the rebuild walk
    set_port(0, random_port_regs());
    tx_sweep(all_qpns);
    foreach (lower[i]) expect_rebuild(lower[i]);
    tx_start_random(4);
    walk_command(WALK_REBUILD, 4'b0000, 0);
    await_expected('{walk_end_event(WALK_REBUILD, 4'b0001, 512, 0)}, 8000, "rebuild walk of port 0");
    quiesce();
    tx_sweep(all_qpns);
    check_qp(3, "rebuilt");

    // a rebuild preempted by a port-down rebuilds again after it
    set_port(1, random_port_regs());
    foreach (upper[i]) expect_rebuild(upper[i]);
    tx_start_random(4);
    walk_command(WALK_REBUILD, 4'b0000, 1);
    wait_cycles(200);
    port_change(2, 1'b0);
    await_events(3, 8000, words);
    quiesce();
    if (words.size() != 3 || words[0] != port_change_event(2, 1'b0)
        || words[1] != walk_end_event(WALK_MIGRATE, 4'b0100, 0, 0)
        || words[2][31:22] != {EVENT_WALK_END, WALK_REBUILD, 4'b0010} || words[2][10:0] != 0
        || words[2][21:11] < 512 || words[2][21:11] > 1024)
      fail($sformatf("events after a preempted rebuild: %p", words));
    tx_sweep(all_qpns);
    port_change(2, 1'b1);
    wait_cycles(4);
    expect_events('{port_change_event(2, 1'b1)}, "port 2 up");
  endtask

  // a receive-triggered mass migration, then a report walk lists each qp once (DR-9, DR-13)
  int pending_seen;

  task automatic walks_report();
    rx_request_t requests [$];
    rx_request_t late [$];
    logic [31:0] word;
    bit reported [1024];
    int count;
    int limit;
    qp_t next;
    for (int q = 0; q < 1024; q++) if (qp_now(q).state == MIGRATED) begin
      next = qp_now(q);
      next.state = REARM;
      expect_qp(q, next);
    end
    walk_command(WALK_REARM, 4'b0000, 2);
    await_expected('{walk_end_event(WALK_REARM, 4'b0100, 510, 0)}, 8000, "rearm walk of port 2");
    walk_command(WALK_REARM, 4'b0000, 3);
    await_expected('{walk_end_event(WALK_REARM, 4'b1000, 510, 0)}, 8000, "rearm walk of port 3");
    quiesce();
    arm_by_receive(all_qpns);

    // the remote side migrates every qp but the last 48
    rx_clear_stats();
    for (int q = 0; q < 976; q++) requests.push_back(packet_on(q, qp_now(q).alternate, 1'b1));
    rx_send(requests);
    rx_drain();
    quiesce();
    if (rx_migrations != 976) fail($sformatf("%0d receive migrations of 976", rx_migrations));
    expect_events('{pending_event()}, "receive mass migration");

    // report walk read back to back while it runs; each of the last 48 qps migrates once the previous
    // pending event is read, at shifting phases against the report pushes
    write_reg(REG_EVT_ENABLE, 32'hF);
    walk_command(WALK_REPORT, 4'b0000, 0);
    pending_seen = 0;
    fork
      for (int i = 0; i < 48; i++) begin
        while (pending_seen < i) @(negedge core_clk);
        wait_cycles(20 + i % 12);
        late.delete();
        late.push_back(packet_on(976 + i, qp_now(976 + i).alternate, 1'b1));
        rx_send(late);
      end
    join_none
    count = 0;
    limit = cycle + 40000;
    forever begin
      read_event(word);
      if (cycle > limit) begin
        fail("report walk never ended");
        break;
      end
      if (word == 0) continue;
      if (word == pending_event()) begin
        pending_seen++;
        continue;
      end
      if (word[31:28] == EVENT_WALK_END) begin
        if (word != walk_end_event(WALK_REPORT, 4'b0000, 1024, 0)) fail($sformatf("report walk end %h", word));
        break;
      end
      if (word[31:28] != EVENT_QP_REPORT || word[27:20] != 0) begin
        fail($sformatf("unexpected event %h during the report walk", word));
        continue;
      end
      if (reported[word[9:0]]) fail($sformatf("qp %0d reported twice", word[9:0]));
      reported[word[9:0]] = 1'b1;
      count++;
      next = qp_now(int'(word[9:0]));
      if (word != qp_report_event(next.count, next.primary_port, int'(word[9:0])))
        fail($sformatf("report %h for qp %0d, expected %h", word, word[9:0],
                       qp_report_event(next.count, next.primary_port, int'(word[9:0]))));
    end
    if (count != 1024) fail($sformatf("report walk listed %0d of 1024 qps", count));
    if (pending_seen != 48) fail($sformatf("%0d pending events for 48 receive migrations during the report walk",
                                           pending_seen));
    rx_drain();
    expect_reg(REG_EVT_STATUS, 32'd0, 32'h0000_FF1F, "queue after the report walk");
    for (int q = 0; q < 1024; q++) if (reported[q]) force_expect(q, report_qp(qp_now(q), port_up));
    check_qp(0, "reported");
    check_qp(603, "reported");

    // nothing is left to report
    walk_command(WALK_REPORT, 4'b0000, 0);
    await_expected('{walk_end_event(WALK_REPORT, 4'b0000, 0, 0)}, 4000, "second report walk");
  endtask

  // summary events beyond 16 are dropped and counted; back-to-back reads lose and repeat none (DR-13)
  task automatic walks_overflow();
    logic [31:0] expected [$];
    logic [31:0] word;
    write_reg(REG_EVT_STATUS, 32'd0);
    for (int i = 0; i < 6; i++) begin
      port_change(2, 1'b0);
      expected.push_back(port_change_event(2, 1'b0));
      wait_cycles(8);
      wait_walks_idle(4000);
      expected.push_back(walk_end_event(WALK_MIGRATE, 4'b0100, 0, 0));
      port_change(2, 1'b1);
      expected.push_back(port_change_event(2, 1'b1));
      wait_cycles(8);
    end
    expect_reg(REG_EVT_STATUS, 32'h0000_0210, 32'h0000_FF1F, "full queue with two events dropped");
    if (evt_irq !== 1'b1) fail("evt_irq low with a full queue");
    for (int i = 0; i < 16; i++) begin
      read_event(word);
      if (word != expected[i]) fail($sformatf("event %0d of a full queue %h, expected %h", i, word, expected[i]));
    end
    expect_event(32'd0, "queue emptied by 16 reads");
    expect_reg(REG_EVT_STATUS, 32'h0000_0200, 32'h0000_FF1F, "overflow count kept");
    write_reg(REG_EVT_STATUS, 32'd1);
    expect_reg(REG_EVT_STATUS, 32'h0000_0000, 32'h0000_FF1F, "overflow count cleared");
    wait_cycles(4);
    if (evt_irq !== 1'b0) fail("evt_irq high with an empty queue");
  endtask

  // ports that fall just before a walk ends keep it scanning, held to the bound from the last join (R3-3)
  task automatic walks_late_joins();
    int fall_cycle;
    int join_cycle;
    int irq_cycle;
    int migrated_by;
    int scan_bound;
    int join_at [3];
    int last_first [$];
    logic [31:0] words [$];

    // port 0 holds every qp, and the last rows, still in flight when port 1 falls, keep their alternates off it
    for (int q = 0; q < 1024; q++) load_armed_qp(q, 0, q < 768 ? 1 + q % 3 : 2 + q % 2, 64);
    quiesce();
    write_reg(REG_EVT_ENABLE, 32'h1);
    expect_migration_of(all_qpns);
    tx_start_random(4);
    port_change(0, 1'b0);
    fall_cycle = cycle;
    walk_command(WALK_REBUILD, 4'b0000, 1);

    // ports 1, 2 and 3 join just before the walk would end, and every qp of port 0 has migrated in the
    // failover time
    join_at = '{1520, 1770, 2020};
    migrated_by = 6 * 1024 / lanes + 20;

    // no qp is left armed at the last join, so only 256 rows of scan at 2.5 cycles remain
    scan_bound = 5 * 256 / 2 + 20;
    fork
      begin
        for (int p = 1; p < 4; p++) begin
          while (cycle < fall_cycle + join_at[p - 1]) @(negedge core_clk);
          if (evt_irq !== 1'b0) fail($sformatf("walk ended before port %0d fell", p));
          port_up[p] = 1'b0;
          join_cycle = cycle;
        end
        wait_cycles(4);
        expect_reg(REG_STATUS, 32'h0000_10F3, 32'h0000_1FFF, "firmware walk pending after the last join");
      end
      // the walk migrates in qp order, so the last qps are looked up first
      begin
        foreach (all_qpns[i]) last_first.push_front(all_qpns[i]);
        while (cycle < fall_cycle + migrated_by) @(negedge core_clk);
        settle_all();
        tx_sweep(last_first);
        tx_start_random(4);
      end
      wait_irq(4000, irq_cycle);
    join
    $display("ports 1, 2 and 3 down %0d, %0d and %0d cycles into the walk of port 0: walk ended after %0d cycles",
             join_at[0], join_at[1], join_at[2], irq_cycle - fall_cycle);
    $display("late joins: walk ended %0d cycles after the last join, bound %0d", irq_cycle - join_cycle, scan_bound);
    if (irq_cycle - join_cycle > scan_bound)
      fail($sformatf("walk ended %0d cycles after the last join, bound %0d", irq_cycle - join_cycle, scan_bound));

    // one walk end for the four ports, and only then the firmware walk
    await_walk_end(WALK_REBUILD, 4000, words);
    quiesce();
    if (words.size() != 6 || words[0] != port_change_event(0, 1'b0) || words[1] != port_change_event(1, 1'b0)
        || words[2] != port_change_event(2, 1'b0) || words[3] != port_change_event(3, 1'b0)
        || words[4] != walk_end_event(WALK_MIGRATE, 4'b1111, 1024, 0)
        || words[5] != walk_end_event(WALK_REBUILD, 4'b0010, 256, 0))
      fail($sformatf("events after three late joins: %p", words));
    tx_sweep(all_qpns);
    rx_sweep(all_qpns);
    check_qp(0, "late joins");
    check_qp(1023, "late joins");
    @(negedge core_clk);
    port_up = 4'hF;
    wait_cycles(4);
    expect_events('{port_change_event(0, 1'b1), port_change_event(1, 1'b1), port_change_event(2, 1'b1),
                    port_change_event(3, 1'b1)}, "ports up after the late joins");
  endtask

  task automatic run_walks();
    watchdog_limit = 200000;
    start_run();
    set_random_ports();
    set_random_gids();
    tx_pool_all();
    tx_start_random(4);
    for (int q = 0; q < 1024; q++) load_armed_qp(q, q < 512 ? 0 : 1, q < 512 ? 2 : 3, 64);
    quiesce();
    all_qpns = range_of(0, 1023, 1);
    walks_join();
    walks_preempt_rearm();
    walks_two_ports();
    walks_rebuild();
    walks_report();
    walks_overflow();
    walks_late_joins();
  endtask

  // a failover of one bank's qps, held to one qp per 3 cycles (DR-12)
  task automatic single_bank_failover(int qpns [$], int port);
    int fall_cycle;
    int irq_cycle;
    expect_migration_of(qpns);
    tx_start_random(4);
    port_change(port, 1'b0);
    fall_cycle = cycle;
    wait_irq(4000, irq_cycle);
    $display("single-bank failover of bank %0d, 256 qps: %0d cycles", qpns[0] % 4, irq_cycle - fall_cycle);
    if (irq_cycle - fall_cycle > 3 * 256 + 20)
      fail($sformatf("single-bank failover took %0d cycles, more than 3 a qp plus 20", irq_cycle - fall_cycle));
    quiesce();
    expect_events('{port_change_event(port, 1'b0), walk_end_event(WALK_MIGRATE, 4'(1 << port), 256, 0)},
                  "single-bank failover");
    tx_sweep(qpns);
    rx_sweep(qpns);
    check_qp(qpns[qpns.size() - 1], "single-bank failover");
    port_change(port, 1'b1);
    wait_cycles(4);
    expect_events('{port_change_event(port, 1'b1)}, "port up after a single-bank failover");
  endtask

  // two-bank and single-bank failovers (DR-11, DR-12)
  task automatic run_banks();
    int two_bank [$];
    int bank [4][$];
    int fall_cycle;
    int irq_cycle;
    watchdog_limit = 100000;
    start_run();
    set_random_ports();
    set_random_gids();
    tx_pool_all();
    tx_start_random(4);
    for (int q = 0; q < 1024; q++) begin
      bank[q % 4].push_back(q);
      case (q % 4)
        0, 2: load_armed_qp(q, 0, 3, 64);
        1: load_armed_qp(q, 1, 3, 64);
        default: load_armed_qp(q, 2, 1, 64);
      endcase
    end
    quiesce();
    write_reg(REG_EVT_ENABLE, 32'h1);

    // banks 0 and 2: every qp migrates once
    two_bank = bank[0];
    foreach (bank[2][i]) two_bank.push_back(bank[2][i]);
    expect_migration_of(two_bank);
    tx_start_random(4);
    port_change(0, 1'b0);
    fall_cycle = cycle;
    wait_irq(4000, irq_cycle);
    $display("two-bank failover of 512 qps: %0d cycles", irq_cycle - fall_cycle);
    quiesce();
    expect_events('{port_change_event(0, 1'b0), walk_end_event(WALK_MIGRATE, 4'b0001, 512, 0)}, "two-bank failover");
    tx_sweep(two_bank);
    rx_sweep(two_bank);
    check_qp(0, "two-bank failover");
    check_qp(1022, "two-bank failover");
    port_change(0, 1'b1);
    wait_cycles(4);
    expect_events('{port_change_event(0, 1'b1)}, "port 0 up");

    // banks 1 and 3 alone
    single_bank_failover(bank[1], 1);
    single_bank_failover(bank[3], 2);

    // banks 0 and 2 alone, rearmed by a walk and a receive check each
    expect_state_change(two_bank, REARM);
    walk_command(WALK_REARM, 4'b0000, 0);
    await_expected('{walk_end_event(WALK_REARM, 4'b0001, 512, 0)}, 4000, "rearm walk of port 0");
    quiesce();
    arm_by_receive(bank[0]);
    single_bank_failover(bank[0], 3);
    arm_by_receive(bank[2]);
    single_bank_failover(bank[2], 3);
  endtask
