  // lookups and receive checks of a qp that a lane holds: old then new words, never back
  task automatic collide_forwarding();
    logic [1:0] result;
    for (int q = 704; q < 720; q++) load_armed_qp(q, 0, 1, 1);
    quiesce();
    tx_pool.delete();
    tx_pool.push_back(709);
    rx_pool.delete();
    rx_pool.push_back(709);
    tx_start_random(1);

    // receive checks on the bank in every cycle would starve the lane, so they come in one cycle of three
    rx_load_alternate = 0;
    rx_rate_permille = 330;
    rx_mode = RX_LOAD;
    wait_cycles(10);

    // firmware migrate
    expect_qp(709, migrate_qp(qp_now(709)));
    qp_command(OP_MIGRATE, 709, result);
    if (result !== RESULT_DONE) fail($sformatf("MIGRATE of armed qp 709 result %0d", result));
    wait_cycles(10);

    // set state to rearm, then the receive traffic arms it again (DR-10)
    set_state_qp(709, REARM, 8'd1);
    wait_cycles(30);
    rx_mode = RX_IDLE;
    rx_drain();
    wait_cycles(20);

    // load and build under lookups
    load_armed_qp(709, 1, 2, 1);
    wait_cycles(10);
    build_qp(709);
    wait_cycles(10);
    note($sformatf("qp 709 lookups %0d, receive checks %0d, arm posts %0d", tx_responses[0] + tx_responses[1] +
                   tx_responses[2] + tx_responses[3], rx_responses, rx_arm_posts));
    quiesce();
    check_qp(709, "after forwarding collisions");
  endtask

  // four ports, then two, on one TPL bank: round robin, no port waits for more than three others
  task automatic collide_banks();
    for (int p = 0; p < 4; p++)
      for (int i = 0; i < 48; i++) tx_list[p].push_back(706 + 4 * random_below(4));
    tx_clear_stats();
    for (int p = 0; p < 4; p++) tx_mode[p] = TX_LIST;
    while (tx_list[0].size() + tx_list[1].size() + tx_list[2].size() + tx_list[3].size() > 0) @(negedge core_clk);
    tx_drain();
    for (int p = 0; p < 4; p++) begin
      if (tx_responses[p] != 48) fail($sformatf("tx%0d answered %0d of 48 lookups", p, tx_responses[p]));
      if (tx_gap_max[p] > 4)
        fail($sformatf("tx%0d waited %0d cycles between answers on one bank", p, tx_gap_max[p]));
    end
    note($sformatf("four ports on bank 2: gaps %0d %0d %0d %0d, latency to %0d", tx_gap_max[0], tx_gap_max[1],
                   tx_gap_max[2], tx_gap_max[3], tx_latency_max[0]));
    for (int i = 0; i < 48; i++) begin
      tx_list[1].push_back(707 + 4 * random_below(4));
      tx_list[2].push_back(707 + 4 * random_below(4));
    end
    tx_clear_stats();
    tx_mode[1] = TX_LIST;
    tx_mode[2] = TX_LIST;
    while (tx_list[1].size() + tx_list[2].size() > 0) @(negedge core_clk);
    tx_drain();
    for (int p = 1; p < 3; p++)
      if (tx_gap_max[p] > 2) fail($sformatf("tx%0d waited %0d cycles between answers beside one other port", p,
                                            tx_gap_max[p]));
  endtask

  // the qp a migrate walk of port 2 reaches about a given cycle
  int walk_fall;

  function automatic int walk_position(int first, int last, int at_cycle);
    int position;
    position = first + (at_cycle - walk_fall - 16) * lanes / 6;
    if (position < first) position = first;
    if (position > last) position = last;
    return position;
  endfunction

  int taken [$];

  function automatic bit is_taken(int q);
    foreach (taken[i]) if (taken[i] == q) return 1'b1;
    return 1'b0;
  endfunction

  function automatic int pick_target(int first, int last, int ahead);
    int q;
    q = walk_position(first, last, cycle + ahead);
    while (is_taken(q) && q < last) q++;
    taken.push_back(q);
    remove_from_pools(q);
    return q;
  endfunction

  // firmware commands against a migrate walk on the same qp (DR-1)
  task automatic collide_firmware();
    int target [8];
    logic [1:0] result [8];
    qp_t original [8];
    qp_t read_back;
    logic [127:0] template_word;
    logic [63:0] new_alternate;
    logic [63:0] load_primary;
    logic [63:0] load_alternate;
    logic [63:0] late_alternate;
    logic [31:0] words [$];
    qp_t final_qp;
    qp_t other;
    int walk_done;
    int walk_open;
    int index;
    int irq_cycle;
    int qpns [$];

    taken.delete();
    for (int q = 0; q < 256; q++) load_armed_qp(q, 2, 3, 64);
    quiesce();
    collect_events(words);
    qpns = range_of(0, 255, 1);
    expect_migration_of(qpns);
    tx_pool = qpns;
    tx_start_random(2);

    // data registers ready before the walk: new alternate and the count firmware read
    new_alternate = random_av(3, 1'b1);
    set_av_register(2, new_alternate[31:0]);
    set_av_register(3, new_alternate[63:32]);
    set_count_register(32'd0);
    write_reg(REG_EVT_ENABLE, 32'h1);

    @(negedge core_clk);
    port_up[2] = 1'b0;
    walk_fall = cycle;

    // load_alt racing the walk
    target[0] = pick_target(0, 255, 10);
    original[0] = qp_history[target[0]][0];
    qp_command(OP_LOAD_ALT, target[0], result[0]);

    // set_state to rearm racing the walk
    set_state_register({29'd0, 1'b1, REARM});
    target[1] = pick_target(0, 255, 10);
    original[1] = qp_history[target[1]][0];
    qp_command(OP_SET_STATE, target[1], result[1]);

    // build racing the walk
    target[2] = pick_target(0, 255, 10);
    original[2] = qp_history[target[2]][0];
    qp_command(OP_BUILD, target[2], result[2]);

    // firmware migrate racing the walk
    target[3] = pick_target(0, 255, 10);
    original[3] = qp_history[target[3]][0];
    qp_command(OP_MIGRATE, target[3], result[3]);

    // load of armed words on the dead port racing the walk
    load_primary = random_av(2, 1'b1);
    load_alternate = random_alternate(load_primary, 3, 1'b1);
    set_load_registers(load_primary, load_alternate, 1'b1, ARMED);
    target[4] = pick_target(0, 255, 10);
    original[4] = qp_history[target[4]][0];
    qp_command(OP_LOAD, target[4], result[4]);

    // load_alt and set_state ahead of the walk
    late_alternate = load_alternate;
    target[5] = 255;
    taken.push_back(255);
    remove_from_pools(255);
    original[5] = qp_history[255][0];
    qp_command(OP_LOAD_ALT, 255, result[5]);
    set_state_register({29'd0, 1'b1, REARM});
    target[6] = 254;
    taken.push_back(254);
    remove_from_pools(254);
    original[6] = qp_history[254][0];
    qp_command(OP_SET_STATE, 254, result[6]);

    wait_irq(3000, irq_cycle);
    note($sformatf("walk of port 2 ended after %0d cycles; targets %0d %0d %0d %0d %0d; results %0d %0d %0d %0d %0d",
                   irq_cycle - walk_fall, target[0], target[1], target[2], target[3], target[4], result[0], result[1],
                   result[2], result[3], result[4]));

    // read-modify-write with a count read before the walk, after it
    target[7] = pick_target(0, 255, -1000000);
    original[7] = qp_history[target[7]][0];
    set_av_register(2, new_alternate[31:0]);
    set_av_register(3, new_alternate[63:32]);
    qp_command(OP_LOAD_ALT, target[7], result[7]);
    if (result[7] !== RESULT_STALE)
      fail($sformatf("LOAD_ALT after the migration of qp %0d result %0d", target[7], result[7]));
    quiesce();

    // each outcome is one of the two orders (DR-1)
    walk_done = 256;
    walk_open = 0;
    for (int i = 0; i < 8; i++) begin
      other = original[i];
      case (i)
        // a LOAD_ALT ahead of the walk migrates the qp itself, and the walk does not count it
        0, 5: begin
          other = load_alternate_words(original[i], (i == 0) ? new_alternate : late_alternate);
          if (result[i] == RESULT_DONE) begin
            final_qp = leave_armed(other, port_up);
            if (is_migrated(final_qp)) walk_done--;
          end else if (result[i] == RESULT_STALE) final_qp = migrate_qp(original[i]);
          else fail($sformatf("LOAD_ALT qp %0d result %0d", target[i], result[i]));
        end
        1, 6: begin
          other.state = REARM;
          if (result[i] == RESULT_DONE) begin
            final_qp = other;
            walk_done--;
          end else if (result[i] == RESULT_STALE) final_qp = migrate_qp(original[i]);
          else fail($sformatf("SET_STATE qp %0d result %0d", target[i], result[i]));
        end
        // BUILD leaves the same words in either order, so the walk count stays open by one
        2: begin
          if (result[i] != RESULT_DONE) fail($sformatf("BUILD qp %0d result %0d", target[i], result[i]));
          final_qp = migrate_qp(original[i]);
          walk_open++;
        end
        3: begin
          if (result[i] == RESULT_DONE) walk_done--;
          else if (result[i] != RESULT_NO_EFFECT) fail($sformatf("MIGRATE qp %0d result %0d", target[i], result[i]));
          final_qp = migrate_qp(original[i]);
        end
        4: begin
          if (result[i] != RESULT_DONE) fail($sformatf("LOAD qp %0d result %0d", target[i], result[i]));
          read_qp(target[i], read_back, template_word);
          other = load_qp_words(original[i], load_primary, load_alternate, 1'b1, ARMED);
          if (read_back.count == 8'd1) begin
            final_qp = migrate_qp(other);
            walk_done--;
          end else begin
            final_qp = migrate_qp(load_qp_words(migrate_qp(original[i]), load_primary, load_alternate, 1'b1, ARMED));
          end
        end
        7: final_qp = migrate_qp(original[i]);
      endcase
      force_expect(target[i], final_qp);
      check_qp(target[i], $sformatf("firmware command %0d against the walk", i));
    end

    // one walk end, one port change and one pending event for the migrations outside the walk
    collect_events(words);
    index = walk_end_index(words, WALK_MIGRATE);
    if (words.size() != 3 || count_word(words, port_change_event(2, 1'b0)) != 1 || index < 0
        || words[index][25:22] != 4'b0100 || words[index][10:0] != 0 || int'(words[index][21:11]) > walk_done
        || int'(words[index][21:11]) < walk_done - walk_open
        || count_word(words, pending_event()) != 1) begin
      fail($sformatf("events after the raced walk: %p, expected walk end with %0d to %0d migrated", words,
                     walk_done - walk_open, walk_done));
    end
    tx_sweep(qpns);
    @(negedge core_clk);
    port_up[2] = 1'b1;
  endtask

  // duplicate receive requests migrate or arm a qp once
  task automatic collide_duplicates();
    rx_request_t requests [$];
    logic [31:0] words [$];
    qp_t next;
    int qpns [$];
    for (int q = 600; q < 608; q++) load_armed_qp(q, 0, 1, 1);
    for (int q = 608; q < 612; q++) begin
      logic [63:0] primary;
      primary = random_av(1, 1'b1);
      load_qp(q, primary, random_alternate(primary, 2, 1'b1), 1'b1, REARM);
    end
    quiesce();
    collect_events(words);

    // unread summary events of other kinds do not hold back the pending event
    port_change(3, 1'b0);
    wait_cycles(8);
    wait_walks_idle(4000);
    port_change(3, 1'b1);
    rx_clear_stats();
    for (int q = 600; q < 608; q += 2) begin
      requests.push_back(packet_on(q, qp_now(q).alternate, 1'b1));
      requests.push_back(packet_on(q, qp_now(q).alternate, 1'b1));
      requests.push_back(packet_on(q + 1, qp_now(q + 1).alternate, 1'b1));
      requests.push_back(packet_on(q, qp_now(q).alternate, 1'b1));
      requests.push_back(packet_on(q + 1, qp_now(q + 1).alternate, 1'b1));
    end
    for (int q = 608; q < 612; q++)
      for (int i = 0; i < 3; i++) requests.push_back(packet_on(q, qp_now(q).primary, 1'b0));
    rx_send(requests);
    rx_drain();
    quiesce();
    if (rx_migrations != 8) fail($sformatf("%0d receive migrations, expected 8", rx_migrations));
    for (int q = 600; q < 612; q++) begin
      check_qp(q, "duplicate receive requests");
      qpns.push_back(q);
    end
    tx_sweep(qpns);
    expect_events('{port_change_event(3, 1'b0), walk_end_event(WALK_MIGRATE, 4'b1000, 0, 0),
                    port_change_event(3, 1'b1), pending_event()}, "duplicate receive requests");
  endtask

  // migration counts past 127, one qp in each bank, by firmware set_state and migrate
  task automatic collide_counts();
    logic [1:0] result;
    int qpns [$];
    qpns = '{720, 721, 722, 723};
    foreach (qpns[i]) load_armed_qp(qpns[i], i, (i + 1) % 4, 1);
    quiesce();
    for (int round = 0; round < 130; round++) begin
      foreach (qpns[i]) begin
        if (round > 0) set_state_qp(qpns[i], ARMED, qp_now(qpns[i]).count);
        expect_qp(qpns[i], migrate_qp(qp_now(qpns[i])));
        qp_command(OP_MIGRATE, qpns[i], result);
        if (result !== RESULT_DONE) fail($sformatf("MIGRATE of qp %0d result %0d", qpns[i], result));
      end
    end
    quiesce();
    foreach (qpns[i]) check_qp(qpns[i], "130 migrations");
    expect_events('{pending_event()}, "firmware migrations");
  endtask

  task automatic run_collisions();
    watchdog_limit = 60000;
    start_run();
    set_random_ports();
    set_random_gids();
    tx_pool_all();
    collide_forwarding();
    collide_banks();
    collide_firmware();
    collide_duplicates();
    collide_counts();
  endtask
