  // review case 3: a receive MIGRATE posted while a rebuild walk's lane holds the qp is queued, not lost;
  // one qp on port 2 per trial, with the post swept across the lane's hold
  task automatic review_rebuild_race();
    int delay;
    int index;
    rx_request_t requests [$];
    logic [31:0] words [$];
    string done_counts;
    logic [63:0] primary;
    logic [63:0] alternate;
    primary = random_av(2, 1'b1);
    alternate = random_alternate(primary, 3, 1'b1);
    done_counts = "";
    for (int trial = 0; trial < 12; trial++) begin
      load_qp(1, primary, alternate, 1'b1, ARMED);
      quiesce();
      delay = trial;
      requests.delete();
      requests.push_back(packet_on(1, qp_now(1).alternate, 1'b1));
      fork
        walk_command(WALK_REBUILD, 4'b0000, 2);
        begin
          wait_cycles(delay);
          rx_send(requests);
        end
      join
      await_walk_end(WALK_REBUILD, 3000, words);
      quiesce();
      if (qp_now(1).state != MIGRATED) fail($sformatf("trial %0d: receive check on qp 1 gave no MIGRATE", trial));
      check_qp(1, $sformatf("review case 3, post %0d cycles after the rebuild command", delay));
      index = walk_end_index(words, WALK_REBUILD);
      if (words.size() != 2 || count_word(words, pending_event()) != 1 || index < 0
          || words[index][25:22] != 4'b0100 || words[index][21:11] > 1 || words[index][10:0] != 0)
        fail($sformatf("trial %0d events %p", trial, words));
      else done_counts = $sformatf("%s %0d", done_counts, words[index][21:11]);
    end
    $display("review case 3: rebuild walk counts, receive check 0 to 11 cycles after the command write began:%s",
             done_counts);
  endtask

  // review case 1: twelve back-to-back MigReq receive checks on bank 0 with the lanes idle
  task automatic review_twelve_migrations();
    rx_request_t requests [$];
    logic [31:0] words [$];
    int limit;
    for (int i = 0; i < 12; i++) load_armed_qp(4 * i, 0, 1, 1);
    quiesce();
    collect_events(words);
    rx_clear_stats();
    for (int i = 0; i < 12; i++) requests.push_back(packet_on(4 * i, qp_now(4 * i).alternate, 1'b1));
    rx_send(requests);
    rx_drain();
    limit = cycle + 100;
    while (rx_req_ready !== 1'b1 && cycle < limit) @(negedge core_clk);
    if (rx_req_ready !== 1'b1) fail("rx_req_ready did not return after twelve migrations");
    if (rx_verdicts[VERDICT_MIGRATE] != 12) fail($sformatf("%0d of 12 MIGRATE verdicts", rx_verdicts[VERDICT_MIGRATE]));
    quiesce();
    for (int i = 0; i < 12; i++) check_qp(4 * i, "review case 1");
    expect_events('{pending_event()}, "review case 1");
  endtask

  // review case 2: a qp armed by a receive check as its primary port fails ends migrated,
  // and so does an armed qp loaded onto a dead port
  task automatic review_arm_then_down();
    rx_request_t requests [$];
    logic [31:0] words [$];
    logic [63:0] primary;
    logic [63:0] alternate;
    qp_t original [8];
    qp_t next;
    int done;
    int first;
    int delays [5];
    int irq_cycle;
    delays = '{0, 4, 9, 16, 40};
    write_reg(REG_EVT_ENABLE, 32'h1);
    for (int round = 0; round < 5; round++) begin
      first = 100 + 8 * round;
      requests.delete();
      for (int i = 0; i < 8; i++) begin
        primary = random_av(0, 1'b1);
        alternate = random_alternate(primary, 1, 1'b1);
        load_qp(first + i, primary, alternate, 1'b1, REARM);
        original[i] = qp_now(first + i);
        requests.push_back(packet_on(first + i, primary, 1'b0));
      end
      quiesce();
      collect_events(words);
      rx_send(requests);
      wait_cycles(delays[round]);
      port_change(0, 1'b0);
      wait_irq(3000, irq_cycle);
      rx_drain();
      quiesce();
      collect_events(words);
      for (int i = 0; i < 8; i++) begin
        next = original[i];
        next.state = ARMED;
        force_expect(first + i, migrate_qp(next));
        check_qp(first + i, $sformatf("review case 2, port down %0d cycles after the arm checks", delays[round]));
      end
      done = -1;
      foreach (words[i]) if (words[i][31:22] == {EVENT_WALK_END, WALK_MIGRATE, 4'b0001}) done = int'(words[i][21:11]);
      if (words.size() < 2 || words[0] != port_change_event(0, 1'b0) || done < 0 || done > 8
          || count_word(words, pending_event()) != (done < 8 ? 1 : 0) || words.size() != (done < 8 ? 3 : 2))
        fail($sformatf("review case 2 events %p", words));
      $display("review case 2: port 0 down %0d cycles after the arm checks, %0d of 8 migrated by the walk",
               delays[round], done);
      port_change(0, 1'b1);
      wait_cycles(4);
      expect_events('{port_change_event(0, 1'b1)}, "port 0 up");
    end

    // a load of an armed qp onto the dead port, behind the scan and after the walk
    port_change(0, 1'b0);
    wait_cycles(30);
    primary = random_av(0, 1'b1);
    load_qp(2, primary, random_alternate(primary, 1, 1'b1), 1'b1, ARMED);
    await_walk_end(WALK_MIGRATE, 3000, words);
    if (words.size() != 3 || words[0] != port_change_event(0, 1'b0) || count_word(words, pending_event()) != 1
        || count_word(words, walk_end_event(WALK_MIGRATE, 4'b0001, 0, 0)) != 1)
      fail($sformatf("review case 2 load events %p", words));
    primary = random_av(0, 1'b1);
    load_qp(1022, primary, random_alternate(primary, 1, 1'b1), 1'b1, ARMED);
    quiesce();
    if (!is_migrated(qp_now(2)) || !is_migrated(qp_now(1022))) fail("bench: loaded qps not expected migrated");
    check_qp(2, "review case 2, load behind the scan");
    check_qp(1022, "review case 2, load after the walk");
    expect_events('{pending_event()}, "review case 2, load after the walk");
    port_change(0, 1'b1);
    wait_cycles(4);
    expect_events('{port_change_event(0, 1'b1)}, "port 0 up");
  endtask

  // review case 5: a report walk waiting for event space does not hold up a failover
  task automatic review_report_and_failover();
    rx_request_t requests [$];
    logic [31:0] words [$];
    logic [31:0] status;
    logic [31:0] word;
    bit expected [1024];
    bit reported [1024];
    int total;
    int fall_cycle;
    int irq_cycle;
    int limit;
    int failover [$];
    for (int q = 600; q < 665; q++) load_armed_qp(q, 0, 1, 16);
    for (int q = 700; q < 800; q++) load_armed_qp(q, 3, 2, 25);
    quiesce();
    for (int q = 600; q < 664; q++) requests.push_back(packet_on(q, qp_now(q).alternate, 1'b1));
    rx_send(requests);
    rx_drain();
    quiesce();
    collect_events(words);
    write_reg(REG_EVT_ENABLE, 32'h1);
    total = 0;
    for (int q = 0; q < 1024; q++) begin
      expected[q] = qp_now(q).unreported || (q >= 700 && q < 800) || q == 664;
      if (expected[q]) total++;
    end

    // the report walk stops at 12 entries
    walk_command(WALK_REPORT, 4'b0000, 0);
    limit = cycle + 3000;
    do read_reg(REG_EVT_STATUS, status); while (status[4:0] < 12 && cycle < limit);
    wait_cycles(100);
    expect_reg(REG_EVT_STATUS, 32'd12, 32'h0000_FF1F, "report walk holding 12 entries");

    // a receive migration beside the reports still posts its pending event
    requests.delete();
    requests.push_back(packet_on(664, qp_now(664).alternate, 1'b1));
    rx_send(requests);
    rx_drain();
    wait_cycles(20);
    expect_reg(REG_EVT_STATUS, 32'd13, 32'h0000_FF1F, "pending event beside the reports");

    // the failover preempts it, within the bound, and its summary events find room
    failover = range_of(700, 799, 1);
    expect_migration_of(failover);
    port_change(3, 1'b0);
    fall_cycle = cycle;
    wait_irq(3000, irq_cycle);
    $display("review case 5: failover of 100 qps beside a waiting report walk ended after %0d cycles",
             irq_cycle - fall_cycle);
    if (irq_cycle - fall_cycle > 2100) fail("failover held up by the report walk");
    expect_reg(REG_EVT_STATUS, 32'd15, 32'h0000_FF1F, "queue after the failover");
    for (int i = 0; i < 12; i++) begin
      read_event(word);
      if (word[31:28] != EVENT_QP_REPORT) fail($sformatf("event %0d %h, expected a report", i, word));
      else reported[word[9:0]] = 1'b1;
    end
    expect_event(pending_event(), "pending event kept beside the report walk");
    expect_event(port_change_event(3, 1'b0), "port change kept beside the report walk");
    expect_event(walk_end_event(WALK_MIGRATE, 4'b1000, 100, 0), "walk end kept beside the report walk");

    // the report walk restarts and lists every unreported qp once
    limit = cycle + 20000;
    forever begin
      read_event(word);
      if (cycle > limit) begin
        fail("report walk never ended");
        break;
      end
      if (word == 0) continue;
      if (word[31:28] == EVENT_WALK_END) begin
        if (word != walk_end_event(WALK_REPORT, 4'b0000, total, 0))
          fail($sformatf("report walk end %h, expected %h", word, walk_end_event(WALK_REPORT, 4'b0000, total, 0)));
        break;
      end
      if (word[31:28] != EVENT_QP_REPORT) fail($sformatf("unexpected event %h", word));
      else if (reported[word[9:0]]) fail($sformatf("qp %0d reported twice", word[9:0]));
      else reported[word[9:0]] = 1'b1;
    end
    quiesce();
    for (int q = 0; q < 1024; q++) begin
      if (reported[q] != expected[q]) fail($sformatf("qp %0d reported %0d, expected %0d", q, reported[q], expected[q]));
      if (reported[q]) force_expect(q, report_qp(qp_now(q), port_up));
    end
    check_qp(700, "review case 5");
    tx_sweep(failover);
    port_change(3, 1'b1);
    wait_cycles(4);
    expect_events('{port_change_event(3, 1'b1)}, "port 3 up");
  endtask

  // a core reset with the bench idle, ready again once the sweep has ended; both reset edges come in the
  // same cfg_clk phase, so that every trial meets the register front end alike
  task automatic core_reset_idle();
    cfg_tick();
    core_rst_n = 1'b0;
    core_fall = cycle;
    core_rise = -1;
    port_up = 4'hF;
    wait_cycles(8);
    reset_shadow();
    forget_data_registers();
    cfg_tick();
    core_rst_n = 1'b1;
    core_rise = cycle;
    tx_ready_seen = '0;
    rx_ready_seen = 1'b0;
    while (!(tx_req_ready === 4'hF && rx_req_ready === 1'b1)) begin
      @(negedge core_clk);
      if (cycle > core_rise + 300) begin
        fail("readies never rose after reset");
        return;
      end
    end
  endtask

  // paths of the report walk cases, primary on port 0 and alternate on port 1
  localparam logic [63:0] CASE_PRIMARY = 64'h0000_0000_0000_1234;
  localparam logic [63:0] CASE_ALTERNATE = 64'h0000_0002_0000_5678;

  // from a core reset, the given number of qps from 0 migrated from port 0 to port 1 and unreported, then
  // the given ports down in one cycle, with the walk ends and port changes queued
  task automatic unreported_behind_summaries(int qps, logic [3:0] down);
    logic [1:0] result;
    core_reset_idle();
    expect_reg(REG_STATUS, 32'h0000_0F01, 32'h0000_7FFF, "status before a report walk case");
    for (int i = 0; i < 2; i++) begin
      write_reg(REG_QP_AV0 + 12'(4 * i), CASE_PRIMARY[32 * i +: 32]);
      written_av[i] = CASE_PRIMARY[32 * i +: 32];
    end
    for (int i = 0; i < 2; i++) begin
      write_reg(REG_QP_AV0 + 12'(8 + 4 * i), CASE_ALTERNATE[32 * i +: 32]);
      written_av[2 + i] = CASE_ALTERNATE[32 * i +: 32];
    end
    write_reg(REG_QP_STATE, {29'd0, 1'b1, ARMED});
    written_state = {29'd0, 1'b1, ARMED};
    for (int q = 0; q < qps; q++) begin
      expect_qp(q, load_qp_words(qp_now(q), CASE_PRIMARY, CASE_ALTERNATE, 1'b1, ARMED));
      qp_command(OP_LOAD, q, result);
      if (result !== RESULT_DONE) fail($sformatf("LOAD qp %0d result %0d", q, result));
    end
    expect_migration_of(range_of(0, qps - 1, 1));
    walk_command(WALK_MIGRATE, 4'b0001, 0);
    wait_walks_idle(4000);
    @(negedge core_clk);
    port_up = ~down;
    wait_walks_idle(4000);
    settle_all();
    expect_reg(REG_EVT_STATUS, 32'($countones(down) + 2), 32'h0000_FF1F, "summaries queued before a report walk");
  endtask

  // a report candidate that starts in the cycle a summary event takes the sixteenth entry keeps its
  // report. Sixteen unreported qps and four queued summaries, then a port-up swept across the report walk,
  // so that in one trial it posts as a candidate starts with 8 reports queued and 3 reserved
  task automatic review_report_last_entry();
    logic [1:0] result;
    logic [31:0] words [$];
    logic [31:0] status;
    logic [31:0] data;
    int reports [16];
    int index;
    int dropped;
    string drops;
    string what;
    drops = "";
    dropped = 0;
    for (int offset = 0; offset <= 60; offset++) begin
      unreported_behind_summaries(16, 4'b1100);

      // report walk with port 2 rising offset cycles after the command's response
      walk_command(WALK_REPORT, 4'b0000, 0);
      wait_cycles(offset);
      port_up[2] = 1'b1;
      await_walk_end(WALK_REPORT, 6000, words);
      read_reg(REG_EVT_STATUS, status);

      // every qp reported once, every posted event read or counted
      what = $sformatf("last entry, port 2 up %0d cycles after the report command", offset);
      for (int q = 0; q < 16; q++) reports[q] = count_word(words, qp_report_event(8'd1, 2'd1, q));
      index = walk_end_index(words, WALK_REPORT);
      if (words.size() < 4 || words[0] != walk_end_event(WALK_MIGRATE, 4'b0001, 16, 0)
          || words[1] != port_change_event(2, 1'b0) || words[2] != port_change_event(3, 1'b0)
          || words[3] != walk_end_event(WALK_MIGRATE, 4'b1100, 0, 0))
        fail($sformatf("%s: first events %p", what, words));
      if (index < 0 || words[index] != walk_end_event(WALK_REPORT, 4'b0000, 16, 0))
        fail($sformatf("%s: report walk end missing or wrong, events %p", what, words));
      if (count_word(words, port_change_event(2, 1'b1)) + int'(status[15:8]) != 1 || status[4:0] != 0)
        fail($sformatf("%s: port change read %0d times, EVT_STATUS %h", what,
                       count_word(words, port_change_event(2, 1'b1)), status));
      if (words.size() + int'(status[15:8]) != 22)
        fail($sformatf("%s: %0d events read and %0d dropped of 22", what, words.size(), status[15:8]));
      for (int q = 0; q < 16; q++) begin
        if (reports[q] != 1) fail($sformatf("%s: qp %0d reported %0d times", what, q, reports[q]));
        if (reports[q] == 0) begin
          qp_command(OP_READ, q, result);
          read_reg(REG_QP_ST, data);
          if (data[15] !== 1'b1) fail($sformatf("%s: qp %0d has no report and reads ST %h", what, q, data));
        end
      end
      if (status[15:8] != 0) begin
        dropped++;
        drops = $sformatf("%s %0d", drops, offset);
      end
    end
    $display("last entry: port 2 up 0 to 60 cycles after the report command, port change dropped at%s",
             dropped == 0 ? " none" : drops);
  endtask

  // a receive migration's pending event, held while port changes post, is still posted when a report is
  // pushed in the last port change's cycle. Eight unreported qps and ports 1 to 3 down, then a report walk,
  // with qp 8 migrated by a receive check swept across the walk's first pushes and ports 1 to 3 rising
  // together 14 cycles after the check
  task automatic review_pending_behind_ports();
    rx_request_t requests [$];
    logic [31:0] words [$];
    logic [31:0] expected [$];
    logic [31:0] status;
    int extra;
    int index;
    int reported;
    string what;
    reported = 0;
    for (int send = 0; send < 12; send++) begin
      unreported_behind_summaries(8, 4'b1110);
      expected = '{walk_end_event(WALK_MIGRATE, 4'b0001, 8, 0), port_change_event(1, 1'b0),
                   port_change_event(2, 1'b0), port_change_event(3, 1'b0),
                   walk_end_event(WALK_MIGRATE, 4'b1110, 0, 0)};
      expect_events(expected, "pending behind port changes, before the report walk");
      load_qp(8, CASE_PRIMARY, CASE_ALTERNATE, 1'b1, ARMED);
      requests.delete();
      requests.push_back(packet_on(8, CASE_ALTERNATE, 1'b1));
      walk_command(WALK_REPORT, 4'b0000, 0);
      wait_cycles(send);
      rx_send(requests);
      wait_cycles(14);
      port_up[3:1] = 3'b111;
      await_walk_end(WALK_REPORT, 4000, words);
      rx_drain();
      read_reg(REG_EVT_STATUS, status);

      // qp 8 is reported too when the scan reaches it after the migration
      what = $sformatf("pending behind port changes, receive check %0d cycles after the report command", send);
      extra = count_word(words, qp_report_event(8'd1, 2'd1, 8));
      reported += extra;
      index = walk_end_index(words, WALK_REPORT);
      if (index < 0 || words[index] != walk_end_event(WALK_REPORT, 4'b0000, 8 + extra, 0))
        fail($sformatf("%s: report walk end missing or wrong, events %p", what, words));
      if (count_word(words, pending_event()) != 1)
        fail($sformatf("%s: %0d pending events for one receive migration, events %p", what,
                       count_word(words, pending_event()), words));
      for (int p = 1; p < 4; p++)
        if (count_word(words, port_change_event(p, 1'b1)) != 1)
          fail($sformatf("%s: port %0d up not posted once", what, p));
      for (int q = 0; q < 8; q++)
        if (count_word(words, qp_report_event(8'd1, 2'd1, q)) != 1)
          fail($sformatf("%s: qp %0d not reported once", what, q));
      if (words.size() != 13 + extra || status[15:0] != 0)
        fail($sformatf("%s: %0d events read, EVT_STATUS %h", what, words.size(), status));
    end
    what = "pending behind port changes: receive check 0 to 11 cycles after the report command";
    $display("%s, qp 8 reported in %0d of 12", what, reported);
  endtask

  // review case 4: a core reset while an AXI read is accepted and unanswered
  task automatic review_reset_read();
    write_reg(REG_EVT_ENABLE, 32'h6);
    core_reset_during_transfer(1'b0, REG_QP_STATE, 32'd0);
    core_reset_release(16);
    core_reset_during_transfer(1'b1, REG_EVT_ENABLE, 32'h2);
    core_reset_release(16);
    write_reg(REG_EVT_ENABLE, 32'h3);
    expect_reg(REG_EVT_ENABLE, 32'h3, 32'hF, "access after two resets");
    expect_reg(REG_STATUS, 32'h0000_0F01, 32'h0000_7FFF, "status after two resets");
  endtask

  function automatic void expect_migrated_to(int q, int port, logic [7:0] count);
    qp_t qp;
    qp = qp_now(q);
    if (!qp.valid || qp.state != MIGRATED || qp.primary_port != 2'(port) || qp.count != count || !qp.unreported)
      fail($sformatf("bench: qp %0d not expected migrated to port %0d with count %0d", q, port, count));
  endfunction

  // events whose order the walker leaves free
  task automatic expect_event_set(logic [31:0] words [$], logic [31:0] expected [$], string what);
    bit same;
    same = words.size() == expected.size();
    foreach (expected[i]) if (count_word(words, expected[i]) != count_word(expected, expected[i])) same = 1'b0;
    if (!same) fail($sformatf("%s: events %p, expected %p in any order", what, words, expected));
  endtask

  // a lane of any kind that writes a qp left armed on a dead primary port with a live alternate migrates
  // it in the same pass. Ports 0 and 1 fall in one cycle and the migrate walk skips qps 40 and 41, whose
  // alternate is down too. Port 1 then returns without a walk.
  task automatic review_same_pass();
    logic [1:0] result;
    logic [31:0] words [$];
    logic [31:0] expected [$];
    logic [63:0] primary;
    int qpns [$];
    core_reset_idle();
    set_random_ports();

    // qp 46 migrated once onto port 0, so that it is unreported
    primary = random_av(1, 1'b1);
    load_qp(46, primary, random_alternate(primary, 0, 1'b1), 1'b1, ARMED);
    expect_qp(46, migrate_qp(qp_now(46)));
    qp_command(OP_MIGRATE, 46, result);
    if (result !== RESULT_DONE) fail($sformatf("MIGRATE of qp 46 result %0d", result));

    for (int q = 40; q < 42; q++) begin
      primary = random_av(0, 1'b1);
      load_qp(q, primary, random_alternate(primary, 1, 1'b1), 1'b1, ARMED);
    end
    expect_events('{pending_event()}, "same pass, before the ports fall");

    // ports 0 and 1 down
    @(negedge core_clk);
    port_up = 4'hC;
    wait_cycles(8);
    wait_walks_idle(4000);
    expect_events('{port_change_event(0, 1'b0), port_change_event(1, 1'b0),
                    walk_end_event(WALK_MIGRATE, 4'b0011, 0, 2)}, "same pass, ports 0 and 1 down");

    // armed behind the walk while the alternate port is down
    set_state_qp(46, ARMED, 8'd1);
    for (int q = 42; q < 44; q++) begin
      primary = random_av(0, 1'b1);
      load_qp(q, primary, random_alternate(primary, 1, 1'b1), 1'b1, ARMED);
    end

    // port 1 up
    @(negedge core_clk);
    port_up = 4'hE;
    wait_cycles(30);
    expect_events('{port_change_event(1, 1'b1)}, "same pass, port 1 up");

    // LOAD_ALT and BUILD
    load_alternate_qp(40, random_alternate(qp_now(40).primary, 1, 1'b1), 8'd0);
    build_qp(41);
    wait_cycles(100);
    for (int q = 40; q < 42; q++) begin
      expect_migrated_to(q, 1, 8'd1);
      check_qp(q, "same pass, LOAD_ALT and BUILD");
    end
    expect_events('{pending_event()}, "same pass, LOAD_ALT and BUILD");

    // stale commands write nothing
    load_alternate_qp(42, random_alternate(qp_now(42).primary, 1, 1'b1), 8'd1);
    set_state_qp(43, ARMED, 8'd1);
    wait_cycles(20);
    for (int q = 42; q < 44; q++) check_qp(q, "same pass, stale commands");
    collect_events(words);
    if (words.size() != 0) fail($sformatf("same pass, stale commands: events %p", words));

    // report walk, in which qp 46 is reported with the words it had and migrated
    qpns = '{40, 41, 46};
    expected.delete();
    foreach (qpns[i]) begin
      expected.push_back(qp_report_event(qp_now(qpns[i]).count, qp_now(qpns[i]).primary_port, qpns[i]));
      expect_qp(qpns[i], report_qp(qp_now(qpns[i]), port_up));
    end
    expected.push_back(walk_end_event(WALK_REPORT, 4'b0000, 3, 0));
    expected.push_back(pending_event());
    walk_command(WALK_REPORT, 4'b0000, 0);
    await_walk_end(WALK_REPORT, 4000, words);
    expect_event_set(words, expected, "same pass, report walk");
    expect_migrated_to(46, 1, 8'd2);
    foreach (qpns[i]) check_qp(qpns[i], "same pass, report walk");

    // qp 46 stays unreported
    expected = '{qp_report_event(qp_now(46).count, qp_now(46).primary_port, 46),
                 walk_end_event(WALK_REPORT, 4'b0000, 1, 0)};
    expect_qp(46, report_qp(qp_now(46), port_up));
    walk_command(WALK_REPORT, 4'b0000, 0);
    await_walk_end(WALK_REPORT, 4000, words);
    if (words != expected) fail($sformatf("same pass, second report walk: events %p, expected %p", words, expected));

    // rebuild walk of port 0, which counts qps 42 and 43 as rebuilt
    for (int q = 42; q < 44; q++) expect_rebuild(q);
    walk_command(WALK_REBUILD, 4'b0000, 0);
    await_walk_end(WALK_REBUILD, 4000, words);
    expect_event_set(words, '{walk_end_event(WALK_REBUILD, 4'b0001, 2, 0), pending_event()},
                     "same pass, rebuild walk");
    quiesce();
    for (int q = 42; q < 44; q++) expect_migrated_to(q, 1, 8'd1);
    qpns = '{40, 41, 42, 43, 46};
    foreach (qpns[i]) check_qp(qpns[i], "same pass, rebuild walk");
    tx_sweep(qpns);

    @(negedge core_clk);
    port_up = 4'hF;
    wait_cycles(4);
    expect_events('{port_change_event(0, 1'b1)}, "same pass, port 0 up");
  endtask

  task automatic run_review_cases();
    watchdog_limit = 400000;
    start_run();
    set_random_ports();
    set_random_gids();
    review_rebuild_race();
    review_twelve_migrations();
    review_arm_then_down();
    review_report_and_failover();
    review_reset_read();
    review_report_last_entry();
    review_pending_behind_ports();
    review_same_pass();
  endtask
