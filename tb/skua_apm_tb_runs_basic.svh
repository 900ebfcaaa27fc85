  // armed qps with random paths; upper AV words repeat within a group of qps on the same ports,
  // which saves register writes
  logic [31:0] group_primary_upper;
  logic [31:0] group_alternate_upper;
  int group_key = -1;

  task automatic load_armed_qp(int q, int primary_port, int alternate_port, int group_size);
    logic [63:0] primary;
    logic [63:0] alternate;
    int key;
    primary = random_av(primary_port, 1'b1);
    alternate = random_alternate(primary, alternate_port, 1'b1);
    key = (q / group_size) * 16 + primary_port * 4 + alternate_port;
    if (key != group_key || group_size == 1) begin
      group_key = key;
      group_primary_upper = primary[63:32];
      group_alternate_upper = alternate[63:32];
    end else begin
      primary[63:32] = group_primary_upper;
      alternate[63:32] = group_alternate_upper;
    end
    load_qp(q, primary, alternate, 1'b1, ARMED);
  endtask

  function automatic void expect_migration_of(int qpns [$]);
    foreach (qpns[i]) expect_qp(qpns[i], migrate_qp(qp_now(qpns[i])));
  endfunction

  function automatic int_queue_t range_of(int first, int last, int step);
    int_queue_t qpns;
    for (int q = first; q <= last; q += step) qpns.push_back(q);
    return qpns;
  endfunction

  // a packet on the alternate path with MigReq tells an armed qp from a migrated one and checks the
  // alternate AV
  task automatic rx_sweep(int qpns [$]);
    rx_request_t requests [$];
    foreach (qpns[i]) begin
      qp_t qp;
      qp = qp_now(qpns[i]);
      requests.push_back(packet_on(qpns[i], qp.alternate, 1'b1));
    end
    rx_send(requests);
    rx_drain();
  endtask

  // the stated failover load, which also gives the activity for power (DR-7, DR-11)
  task automatic run_workload();
    int fall_cycle;
    int irq_cycle;
    int failover;
    int all [$];
    watchdog_limit = 120000;
    start_run();
    set_random_ports();
    set_random_gids();
    write_reg(REG_EVT_ENABLE, 32'h1);

    // load under lookup traffic
    tx_pool_all();
    tx_start_random(4);
    for (int q = 0; q < 1024; q++) load_armed_qp(q, 0, 1, 64);
    tx_drain();
    settle_all();
    note("1024 qps loaded");
    check_qp(0, "loaded");
    check_qp(1023, "loaded");

    // failover of port 0 while every port looks up a random qp every 4 cycles
    all = range_of(0, 1023, 1);
    expect_migration_of(all);
    tx_clear_stats();
    tx_start_random(4);
    wait_cycles(40);
    @(negedge core_clk);
    port_up[0] = 1'b0;
    fall_cycle = cycle;
    $display("FIGURE failover_start_ns %0.0f", $realtime);
    wait_irq(4000, irq_cycle);
    failover = irq_cycle - fall_cycle;
    $display("FIGURE failover_cycles %0d", failover);
    if (failover > 2100) fail($sformatf("failover took %0d cycles, bound 2100", failover));
    wait_cycles(60);
    $display("FIGURE failover_end_ns %0.0f", $realtime);
    tx_drain();
    settle_all();
    note($sformatf("lookups during the failover %0d %0d %0d %0d, latency %0d to %0d", tx_responses[0],
                   tx_responses[1], tx_responses[2], tx_responses[3], tx_latency_min[0], tx_latency_max[0]));

    // one walk end with every qp migrated
    expect_event(port_change_event(0, 1'b0), "port 0 down");
    expect_event(walk_end_event(WALK_MIGRATE, 4'b0001, 1024, 0), "failover walk end");
    expect_event(32'd0, "queue empty after the failover");
    wait_cycles(4);
    if (evt_irq !== 1'b0) fail("evt_irq stays high with the queue empty");

    // swapped paths, migrated state and MigReq in every template
    tx_sweep(all);
    rx_sweep(all);
    check_qp(0, "migrated");
    check_qp(5, "migrated");
    check_qp(514, "migrated");
    check_qp(1023, "migrated");
  endtask

  task automatic run_latency();
    int latency;
    rx_request_t requests [$];
    watchdog_limit = 30000;
    start_run();
    set_random_ports();

    // the GID macro holds no defined value after reset, so the receive checks below need their GIDs
    set_random_gids();
    for (int q = 0; q < 8; q++) load_armed_qp(q, q % 4, (q + 1) % 4, 1);
    settle_all();

    // one lookup at a time on each port
    tx_clear_stats();
    for (int p = 0; p < 4; p++) begin
      for (int q = 0; q < 8; q++) begin
        tx_list[p].push_back(q);
        tx_mode[p] = TX_LIST;
        wait_cycles(2);
        tx_drain();
      end
    end
    latency = 0;
    for (int p = 0; p < 4; p++) begin
      if (tx_latency_max[p] > latency) latency = tx_latency_max[p];
      if (tx_latency_min[p] != 4 || tx_latency_max[p] != 4)
        fail($sformatf("tx%0d uncontended latency %0d to %0d, expected 4", p, tx_latency_min[p], tx_latency_max[p]));
    end
    $display("FIGURE lookup_latency_cycles %0d", latency);
    if (latency > 5) fail($sformatf("lookup latency %0d over the bound of 5", latency));

    // one receive check at a time
    rx_clear_stats();
    for (int q = 0; q < 8; q++) begin
      requests.delete();
      requests.push_back(packet_on(q, qp_now(q).primary, 1'b1));
      rx_send(requests);
      rx_drain();
    end
    if (rx_latency_min != 6 || rx_latency_max != 6 || rx_verdicts[VERDICT_ACCEPT] != 8)
      fail($sformatf("uncontended receive latency %0d to %0d, expected 6", rx_latency_min, rx_latency_max));
    register_map();
    invalid_qp_commands();
  endtask

  // answers of the register map outside its normal use
  task automatic register_map();
    logic [31:0] data;
    logic [1:0] response;
    logic [127:0] gid;
    axi_read(12'h7F0, data, response);
    if (response !== RESP_SLVERR || data !== 32'd0) fail($sformatf("unmapped read answered %b %h", response, data));
    axi_write(12'h7F0, 32'hFFFF_FFFF, response);
    if (response !== RESP_SLVERR) fail($sformatf("unmapped write answered %b", response));
    write_reg(REG_CONFIG, 32'd0);
    expect_reg(REG_CONFIG, 32'h0004_0000, 32'h0007_FF00, "CONFIG after a write");
    expect_reg(REG_WALK_CMD, 32'd0, 32'hFFFF_FFFF, "WALK_CMD read");
    axi_write(REG_QP_CMD, 32'h0001_0007, response);
    if (response !== RESP_SLVERR) fail($sformatf("QP_CMD opcode 7 answered %b", response));
    axi_write(REG_QP_CMD, 32'h0001_0000, response);
    if (response !== RESP_SLVERR) fail($sformatf("QP_CMD opcode 0 answered %b", response));
    expect_reg(REG_EVT_ENABLE, 32'hF, 32'hFFFF_FFFF, "EVT_ENABLE after reset");

    // a gid written and read back through GID_DATA
    gid = random_gid();
    set_gid(77, gid);
    for (int i = 0; i < 4; i++) write_reg(REG_GID_DATA0 + 12'(4 * i), 32'd0);
    write_reg(REG_GID_CMD, 32'd77);
    wait_gid_command();
    for (int i = 0; i < 4; i++) expect_reg(REG_GID_DATA0 + 12'(4 * i), gid[32 * i +: 32], 32'hFFFF_FFFF, "GID read back");
  endtask

  // SET_STATE of an invalid QP answers NO_EFFECT whatever QP_COUNT holds, and MIGRATE of one changes nothing
  task automatic invalid_qp_commands();
    logic [1:0] result;
    logic [63:0] primary;
    logic [63:0] alternate;
    logic [31:0] words [$];
    int qpns [$];

    // qp 300 as the sweep left it, count 0; qp 7 loaded invalid after one migration, count 1
    expect_qp(7, migrate_qp(qp_now(7)));
    qp_command(OP_MIGRATE, 7, result);
    if (result !== RESULT_DONE) fail($sformatf("MIGRATE of armed qp 7 result %0d", result));
    primary = random_av(2, 1'b1);
    alternate = random_alternate(primary, 3, 1'b1);
    load_qp(7, primary, alternate, 1'b0, ARMED);
    qpns = '{300, 7};

    // a matching count and a stale one
    foreach (qpns[i]) begin
      for (int stale = 0; stale < 2; stale++) set_state_qp(qpns[i], REARM, qp_now(qpns[i]).count + 8'(stale));
      qp_command(OP_MIGRATE, qpns[i], result);
      if (result !== RESULT_NO_EFFECT)
        fail($sformatf("MIGRATE of invalid qp %0d result %0d, expected NO_EFFECT", qpns[i], result));
    end
    quiesce();
    foreach (qpns[i]) check_qp(qpns[i], "commands on an invalid qp");
    tx_sweep(qpns);
    collect_events(words);
    if (words.size() != 1 || words[0] != pending_event())
      fail($sformatf("events after commands on invalid qps: %p, expected one pending event", words));
  endtask
