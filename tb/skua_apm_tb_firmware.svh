  task automatic wait_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic release_core_reset();
    @(negedge core_clk);
    core_rst_n = 1'b1;
    core_rise = cycle;
    tx_ready_seen = '0;
    rx_ready_seen = 1'b0;
  endtask

  task automatic release_cfg_reset();
    @(negedge core_clk);
    cfg_rst_n = 1'b1;
    cfg_rise = cycle;
  endtask

  // stops new requests and waits for every answer
  task automatic tx_drain();
    int limit;
    limit = cycle + 2000;
    for (int p = 0; p < 4; p++) tx_mode[p] = TX_IDLE;
    while (tx_req_valid != 0 || tx_pending_qpn[0].size() + tx_pending_qpn[1].size() + tx_pending_qpn[2].size()
           + tx_pending_qpn[3].size() > 0) begin
      @(negedge core_clk);
      if (cycle > limit) begin
        fail("transmit responses missing");
        return;
      end
    end
    @(negedge core_clk);
  endtask

  // every listed qp looked up through the four ports, against the settled words
  task automatic tx_sweep(int qpns [$]);
    for (int i = 0; i < qpns.size(); i++) tx_list[i % 4].push_back(qpns[i]);
    for (int p = 0; p < 4; p++) tx_mode[p] = TX_LIST;
    while (tx_list[0].size() + tx_list[1].size() + tx_list[2].size() + tx_list[3].size() > 0)
      @(negedge core_clk);
    tx_drain();
  endtask

  task automatic rx_drain();
    int limit;
    limit = cycle + 5000;
    rx_mode = RX_LIST;
    while (rx_list.size() > 0 || rx_req_valid || rx_pending.size() > 0) begin
      @(negedge core_clk);
      if (cycle > limit) begin
        fail("receive responses missing");
        return;
      end
    end
    @(negedge core_clk);
  endtask

  task automatic rx_send(rx_request_t requests [$]);
    foreach (requests[i]) rx_list.push_back(requests[i]);
    rx_mode = RX_LIST;
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, output logic [1:0] response);
    axi_is_write = 1'b1;
    axi_address = address;
    axi_data = data;
    axi_done = 1'b0;
    axi_start = 1'b1;
    wait (axi_done);
    response = axi_response;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    axi_is_write = 1'b0;
    axi_address = address;
    axi_done = 1'b0;
    axi_start = 1'b1;
    wait (axi_done);
    data = axi_data;
    response = axi_response;
  endtask

  task automatic write_reg(logic [11:0] address, logic [31:0] data);
    logic [1:0] response;
    axi_write(address, data, response);
    if (response !== RESP_OKAY) fail($sformatf("write %h = %h answered %b", address, data, response));
  endtask

  task automatic read_reg(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    axi_read(address, data, response);
    if (response !== RESP_OKAY) fail($sformatf("read %h answered %b", address, response));
  endtask

  task automatic expect_reg(logic [11:0] address, logic [31:0] expected, logic [31:0] mask, string what);
    logic [31:0] data;
    read_reg(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, address, data, expected, mask));
  endtask

  // qp commands; the data registers are written only when their value changes
  logic [31:0] written_av [4];
  logic [31:0] written_state;
  logic [31:0] written_count;

  function automatic void forget_data_registers();
    for (int i = 0; i < 4; i++) written_av[i] = '0;
    written_state = '0;
    written_count = '0;
  endfunction

  task automatic set_av_register(int index, logic [31:0] value);
    if (written_av[index] !== value) begin
      write_reg(REG_QP_AV0 + 12'(4 * index), value);
      written_av[index] = value;
    end
  endtask

  task automatic set_state_register(logic [31:0] value);
    if (written_state !== value) begin
      write_reg(REG_QP_STATE, value);
      written_state = value;
    end
  endtask

  task automatic set_count_register(logic [31:0] value);
    if (written_count !== value) begin
      write_reg(REG_QP_COUNT, value);
      written_count = value;
    end
  endtask

  task automatic start_qp_command(logic [2:0] op, int q);
    write_reg(REG_QP_CMD, {6'd0, 10'(q), 13'd0, op});
  endtask

  task automatic wait_qp_command(input logic [2:0] op, input int q, output logic [1:0] result);
    logic [31:0] data;
    int polls;
    polls = 0;
    do begin
      read_reg(REG_QP_CMD, data);
      polls++;
      if (polls > 400) begin
        fail($sformatf("qp command %0d on qp %0d stays busy", op, q));
        result = 2'bxx;
        return;
      end
    end while (data[28]);
    if (data[2:0] != op || data[25:16] != 10'(q))
      fail($sformatf("QP_CMD reads op %0d qp %0d, expected op %0d qp %0d", data[2:0], data[25:16], op, q));
    result = data[30:29];
  endtask

  task automatic qp_command(input logic [2:0] op, input int q, output logic [1:0] result);
    start_qp_command(op, q);
    wait_qp_command(op, q, result);
    if (op != OP_READ) mark_landed(q);
  endtask

  task automatic set_load_registers(logic [63:0] primary, logic [63:0] alternate, logic valid, logic [1:0] state);
    set_av_register(0, primary[31:0]);
    set_av_register(1, primary[63:32]);
    set_av_register(2, alternate[31:0]);
    set_av_register(3, alternate[63:32]);
    set_state_register({29'd0, valid, state});
  endtask

  // firmware LOAD of a whole qp, expected to apply the leave-armed rule with the ports as they stand
  task automatic load_qp(int q, logic [63:0] primary, logic [63:0] alternate, logic valid, logic [1:0] state);
    logic [1:0] result;
    set_load_registers(primary, alternate, valid, state);
    expect_qp(q, leave_armed(load_qp_words(qp_now(q), primary, alternate, valid, state), port_up));
    qp_command(OP_LOAD, q, result);
    if (result !== RESULT_DONE) fail($sformatf("LOAD qp %0d result %0d", q, result));
  endtask

  // firmware LOAD_ALT and SET_STATE with the count that firmware read, where a stale count writes nothing
  task automatic load_alternate_qp(int q, logic [63:0] alternate, logic [7:0] count);
    logic [1:0] result;
    logic [1:0] expected;
    set_av_register(2, alternate[31:0]);
    set_av_register(3, alternate[63:32]);
    set_count_register(32'(count));
    expected = count == qp_now(q).count ? RESULT_DONE : RESULT_STALE;
    if (expected == RESULT_DONE) expect_qp(q, leave_armed(load_alternate_words(qp_now(q), alternate), port_up));
    qp_command(OP_LOAD_ALT, q, result);
    if (result !== expected)
      fail($sformatf("LOAD_ALT qp %0d with QP_COUNT %0d result %0d, expected %0d", q, count, result, expected));
  endtask

  task automatic set_state_qp(int q, logic [1:0] state, logic [7:0] count);
    logic [1:0] result;
    logic [1:0] expected;
    qp_t next;
    set_count_register(32'(count));
    set_state_register({29'd0, 1'b1, state});
    next = qp_now(q);
    if (!next.valid) expected = RESULT_NO_EFFECT;
    else if (count != next.count) expected = RESULT_STALE;
    else expected = RESULT_DONE;
    if (expected == RESULT_DONE) begin
      next.state = state;
      expect_qp(q, leave_armed(next, port_up));
    end
    qp_command(OP_SET_STATE, q, result);
    if (result !== expected)
      fail($sformatf("SET_STATE qp %0d with QP_COUNT %0d result %0d, expected %0d", q, count, result, expected));
  endtask

  task automatic build_qp(int q);
    logic [1:0] result;
    expect_rebuild(q);
    qp_command(OP_BUILD, q, result);
    if (result !== RESULT_DONE) fail($sformatf("BUILD qp %0d result %0d", q, result));
  endtask

  // firmware READ; the data registers then hold the qp
  task automatic read_qp(input int q, output qp_t qp, output logic [127:0] template_word);
    logic [1:0] result;
    logic [31:0] data;
    logic [127:0] av_word;
    qp_command(OP_READ, q, result);
    if (result !== RESULT_DONE) fail($sformatf("READ qp %0d result %0d", q, result));
    for (int i = 0; i < 4; i++) begin
      read_reg(REG_QP_AV0 + 12'(4 * i), data);
      av_word[32 * i +: 32] = data;
      written_av[i] = data;
    end
    read_reg(REG_QP_ST, data);
    qp = qp_of_words(av_word, data[15:0]);
    if (data[31:16] != 0) fail($sformatf("QP_ST of qp %0d has high bits %h", q, data));
    for (int i = 0; i < 4; i++) begin
      read_reg(REG_QP_TPL0 + 12'(4 * i), data);
      template_word[32 * i +: 32] = data;
    end
    read_reg(REG_QP_COUNT, written_count);
    read_reg(REG_QP_STATE, written_state);
    if (written_count[7:0] != qp.count || written_state[2:0] != {qp.valid, qp.state})
      fail($sformatf("READ qp %0d: QP_COUNT %h QP_STATE %h disagree with ST %h", q, written_count, written_state,
                     st_word(qp)));
  endtask

  function automatic string qp_text(qp_t qp);
    return $sformatf("pri %h alt %h st %h", qp.primary, qp.alternate, st_word(qp));
  endfunction

  // READ compared with the settled words
  task automatic check_qp(int q, string what);
    qp_t qp;
    logic [127:0] template_word;
    read_qp(q, qp, template_word);
    if (qp !== qp_now(q))
      fail($sformatf("%s: qp %0d reads %s, expected %s", what, q, qp_text(qp), qp_text(qp_now(q))));
    if (template_word !== template_now(q))
      fail($sformatf("%s: qp %0d template %h, expected %h", what, q, template_word, template_now(q)));
  endtask

  // port registers and the gid table
  task automatic set_port(int p, port_regs_t regs);
    write_reg(port_reg(p, REG_PORT_LID), {13'd0, regs.lmc, regs.lid});
    write_reg(port_reg(p, REG_PORT_GRH), {16'd0, regs.hop_limit, regs.traffic_class});
    write_reg(port_reg(p, REG_PORT_FLOW), {12'd0, regs.flow_label});
    write_reg(port_reg(p, REG_PORT_SL2VL0), regs.sl2vl[31:0]);
    write_reg(port_reg(p, REG_PORT_SL2VL1), regs.sl2vl[63:32]);
    port_regs[p] = regs;
  endtask

  task automatic set_random_ports();
    for (int p = 0; p < 4; p++) set_port(p, random_port_regs());
  endtask

  task automatic wait_gid_command();
    logic [31:0] data;
    int polls;
    polls = 0;
    do begin
      read_reg(REG_GID_CMD, data);
      polls++;
      if (polls > 100) begin
        fail("GID command stays busy");
        return;
      end
    end while (data[9]);
  endtask

  task automatic set_gid(int index, logic [127:0] gid);
    for (int i = 0; i < 4; i++) write_reg(REG_GID_DATA0 + 12'(4 * i), gid[32 * i +: 32]);
    write_reg(REG_GID_CMD, {23'd0, 1'b1, 8'(index)});
    wait_gid_command();
    gid_table[index] = gid;
    gid_known[index] = 1'b1;
  endtask

  // random gids for the indices that random address vectors use
  task automatic set_random_gids();
    for (int index = 0; index < 16; index++) set_gid(index, random_gid());
  endtask

  // events
  task automatic read_event(output logic [31:0] word);
    read_reg(REG_EVT_DATA, word);
  endtask

  task automatic expect_event(logic [31:0] expected, string what);
    logic [31:0] word;
    read_event(word);
    if (word !== expected) fail($sformatf("%s: event %h, expected %h", what, word, expected));
  endtask

  // reads events until a walk end of the given kind has arrived, then any that follow within a short wait
  task automatic await_walk_end(input logic [1:0] kind, input int limit_cycles, output logic [31:0] words [$]);
    logic [31:0] word;
    int limit;
    bit ended;
    words.delete();
    limit = cycle + limit_cycles;
    ended = 1'b0;
    while (!ended && cycle < limit) begin
      read_event(word);
      if (word != 0) words.push_back(word);
      if (word[31:28] == EVENT_WALK_END && word[27:26] == kind) ended = 1'b1;
    end
    if (!ended) fail($sformatf("no walk end of kind %0d, events %p", kind, words));
    wait_cycles(60);
    do begin
      read_event(word);
      if (word != 0) words.push_back(word);
    end while (word != 0 && words.size() < 80);
  endtask

  function automatic int walk_end_index(logic [31:0] words [$], logic [1:0] kind);
    foreach (words[i]) if (words[i][31:28] == EVENT_WALK_END && words[i][27:26] == kind) return i;
    return -1;
  endfunction

  task automatic walk_command(logic [1:0] kind, logic [3:0] ports, int port);
    write_reg(REG_WALK_CMD, {22'd0, 2'(port), ports, 2'd0, kind});
  endtask

  // waits for a walk that has started to end; STATUS may show no walk for a cycle while one hands over to another
  task automatic wait_walks_idle(int limit_cycles);
    logic [31:0] status;
    int limit;
    int idle_polls;
    limit = cycle + limit_cycles;
    idle_polls = 0;
    do begin
      read_reg(REG_STATUS, status);
      if (status[1] || status[12]) idle_polls = 0;
      else idle_polls++;
      if (cycle > limit) begin
        fail($sformatf("walk still active, status %h", status));
        return;
      end
    end while (idle_polls < 3);
  endtask

  // reads events until the given number has arrived, then any that follow within a short wait
  task automatic await_events(input int count, input int limit_cycles, output logic [31:0] words [$]);
    logic [31:0] word;
    int limit;
    words.delete();
    limit = cycle + limit_cycles;
    while (words.size() < count && cycle < limit) begin
      read_event(word);
      if (word != 0) words.push_back(word);
    end
    wait_cycles(60);
    do begin
      read_event(word);
      if (word != 0) words.push_back(word);
    end while (word != 0 && words.size() < 80);
  endtask

  task automatic wait_irq(int limit_cycles, output int seen_cycle);
    int limit;
    limit = cycle + limit_cycles;
    while (evt_irq !== 1'b1) begin
      @(negedge core_clk);
      if (cycle > limit) begin
        fail("evt_irq never rose");
        seen_cycle = -1;
        return;
      end
    end
    seen_cycle = cycle;
  endtask

  int lanes;

  // a run starts with both resets from time zero and waits for the sweep to end
  task automatic start_run();
    logic [31:0] data;
    reset_shadow();
    forget_data_registers();
    for (int index = 0; index < 256; index++) begin
      gid_table[index] = '0;
      gid_known[index] = 1'b0;
    end
    while (cycle < 12) @(negedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    core_rise = cycle;
    cfg_rise = cycle;
    tx_ready_seen = '0;
    rx_ready_seen = 1'b0;
    while (!(tx_req_ready === 4'hF && rx_req_ready === 1'b1)) begin
      @(negedge core_clk);
      if (cycle > core_rise + 300) begin
        fail("readies never rose after reset");
        return;
      end
    end
    read_reg(REG_CONFIG, data);
    lanes = int'(data[2:0]);
    if (lanes < 2 || lanes > 4 || data[18:8] != 11'd1024) fail($sformatf("CONFIG reads %h", data));
    expect_reg(REG_STATUS, 32'h0000_0F01, 32'h0000_7FFF, "status after reset");
  endtask

  // stops the traffic, lets the lanes retire and keeps only the final words
  task automatic quiesce();
    tx_drain();
    rx_drain();
    rx_mode = RX_IDLE;
    wait_cycles(40);
    settle_all();
  endtask

  task automatic collect_events(output logic [31:0] words [$]);
    logic [31:0] word;
    words.delete();
    do begin
      read_event(word);
      if (word != 0) words.push_back(word);
    end while (word != 0 && words.size() < 80);
  endtask

  function automatic int count_word(logic [31:0] words [$], logic [31:0] word);
    int count;
    count = 0;
    foreach (words[i]) if (words[i] == word) count++;
    return count;
  endfunction

  task automatic finish_run();
    tx_drain();
    rx_drain();
    wait_cycles(20);
    if (rx_ambiguous > 0) note($sformatf("%0d receive verdicts fit words with and without a post", rx_ambiguous));
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d failures", errors);
    $finish;
  endtask
