package skua_apm_tb_pkg;

  // migration states
  localparam logic [1:0] MIGRATED = 2'd0;
  localparam logic [1:0] REARM = 2'd1;
  localparam logic [1:0] ARMED = 2'd2;

  // walk kinds
  localparam logic [1:0] WALK_MIGRATE = 2'd0;
  localparam logic [1:0] WALK_REARM = 2'd1;
  localparam logic [1:0] WALK_REBUILD = 2'd2;
  localparam logic [1:0] WALK_REPORT = 2'd3;

  // qp command opcodes and results
  localparam logic [2:0] OP_READ = 3'd1;
  localparam logic [2:0] OP_LOAD = 3'd2;
  localparam logic [2:0] OP_LOAD_ALT = 3'd3;
  localparam logic [2:0] OP_SET_STATE = 3'd4;
  localparam logic [2:0] OP_BUILD = 3'd5;
  localparam logic [2:0] OP_MIGRATE = 3'd6;
  localparam logic [1:0] RESULT_DONE = 2'd0;
  localparam logic [1:0] RESULT_STALE = 2'd1;
  localparam logic [1:0] RESULT_NO_EFFECT = 2'd2;

  // receive verdicts and posts
  localparam logic [1:0] VERDICT_ACCEPT = 2'd0;
  localparam logic [1:0] VERDICT_MIGRATE = 2'd1;
  localparam logic [1:0] VERDICT_REJECT = 2'd2;
  localparam logic [1:0] VERDICT_INVALID = 2'd3;
  localparam int POST_NONE = 0;
  localparam int POST_MIGRATE = 1;
  localparam int POST_ARM = 2;

  // event kinds
  localparam logic [3:0] EVENT_WALK_END = 4'd1;
  localparam logic [3:0] EVENT_PORT_CHANGE = 4'd2;
  localparam logic [3:0] EVENT_PENDING = 4'd3;
  localparam logic [3:0] EVENT_QP_REPORT = 4'd4;

  // axi responses
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // register map
  localparam logic [11:0] REG_CONFIG = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_WALK_CMD = 12'h008;
  localparam logic [11:0] REG_QP_CMD = 12'h010;
  localparam logic [11:0] REG_QP_COUNT = 12'h014;
  localparam logic [11:0] REG_QP_STATE = 12'h018;
  localparam logic [11:0] REG_QP_AV0 = 12'h020;
  localparam logic [11:0] REG_QP_ST = 12'h030;
  localparam logic [11:0] REG_QP_TPL0 = 12'h040;
  localparam logic [11:0] REG_GID_CMD = 12'h050;
  localparam logic [11:0] REG_GID_DATA0 = 12'h060;
  localparam logic [11:0] REG_EVT_DATA = 12'h070;
  localparam logic [11:0] REG_EVT_STATUS = 12'h074;
  localparam logic [11:0] REG_EVT_ENABLE = 12'h078;
  localparam logic [11:0] REG_PORT_LID = 12'h100;
  localparam logic [11:0] REG_PORT_GRH = 12'h104;
  localparam logic [11:0] REG_PORT_FLOW = 12'h108;
  localparam logic [11:0] REG_PORT_SL2VL0 = 12'h10C;
  localparam logic [11:0] REG_PORT_SL2VL1 = 12'h110;

  typedef int int_queue_t [$];

  function automatic logic [11:0] port_reg(int port, logic [11:0] base);
    return base + 12'(port * 32);
  endfunction

  typedef struct packed {
    logic [15:0] lid;
    logic [2:0] lmc;
    logic [7:0] traffic_class;
    logic [7:0] hop_limit;
    logic [19:0] flow_label;
    logic [63:0] sl2vl;
  } port_regs_t;

  // one queue pair as its AV and ST words hold it
  typedef struct packed {
    logic [63:0] alternate;
    logic [63:0] primary;
    logic valid;
    logic [1:0] state;
    logic [1:0] primary_port;
    logic [1:0] alternate_port;
    logic [7:0] count;
    logic unreported;
  } qp_t;

  typedef struct packed {
    logic [9:0] qpn;
    logic [1:0] port;
    logic [15:0] slid;
    logic grh;
    logic [127:0] sgid;
    logic migreq;
  } rx_request_t;

  // address vector fields
  function automatic logic [15:0] av_dlid(logic [63:0] av);
    return av[15:0];
  endfunction

  function automatic logic [3:0] av_sl(logic [63:0] av);
    return av[19:16];
  endfunction

  function automatic logic [6:0] av_path_bits(logic [63:0] av);
    return av[26:20];
  endfunction

  function automatic logic [5:0] av_static_rate(logic [63:0] av);
    return av[32:27];
  endfunction

  function automatic logic [1:0] av_port(logic [63:0] av);
    return av[34:33];
  endfunction

  function automatic logic [7:0] av_sgid_index(logic [63:0] av);
    return av[42:35];
  endfunction

  function automatic logic [7:0] av_dgid_index(logic [63:0] av);
    return av[50:43];
  endfunction

  function automatic logic [6:0] av_pkey_index(logic [63:0] av);
    return av[57:51];
  endfunction

  function automatic logic [4:0] av_ack_timeout(logic [63:0] av);
    return av[62:58];
  endfunction

  function automatic logic av_grh(logic [63:0] av);
    return av[63];
  endfunction

  function automatic logic [63:0] make_av(logic [15:0] dlid, logic [3:0] sl, logic [6:0] path_bits,
                                          logic [5:0] static_rate, logic [1:0] port,
                                          logic [7:0] sgid_index, logic [7:0] dgid_index,
                                          logic [6:0] pkey_index, logic [4:0] ack_timeout, logic grh);
    return {grh, ack_timeout, pkey_index, dgid_index, sgid_index, port, static_rate, path_bits, sl, dlid};
  endfunction

  // transmit template, a pure function of the primary path, state and port registers
  function automatic logic [127:0] template_of(logic [63:0] av, logic valid, logic [1:0] state,
                                               port_regs_t regs);
    logic [127:0] word;
    logic [15:0] mask;
    word = '0;
    if (!valid) return word;
    mask = (16'd1 << regs.lmc) - 16'd1;
    word[3:0] = regs.sl2vl[4 * av_sl(av) +: 4];
    word[7:4] = av_sl(av);
    word[9:8] = av_grh(av) ? 2'b11 : 2'b10;
    word[25:10] = av_dlid(av);
    word[41:26] = (regs.lid & ~mask) | ({9'd0, av_path_bits(av)} & mask);
    if (av_grh(av)) begin
      word[49:42] = regs.traffic_class;
      word[69:50] = regs.flow_label;
      word[77:70] = regs.hop_limit;
    end
    word[85:78] = av_sgid_index(av);
    word[93:86] = av_dgid_index(av);
    word[95:94] = av_port(av);
    word[101:96] = av_static_rate(av);
    word[108:102] = av_pkey_index(av);
    word[113:109] = av_ack_timeout(av);
    word[114] = (state == MIGRATED) || (state == 2'd3);
    word[115] = 1'b1;
    return word;
  endfunction

  function automatic logic [15:0] st_word(qp_t qp);
    return {qp.unreported, qp.count, qp.alternate_port, qp.primary_port, qp.state, qp.valid};
  endfunction

  function automatic qp_t qp_of_words(logic [127:0] av_word, logic [15:0] st);
    qp_t qp;
    qp.primary = av_word[63:0];
    qp.alternate = av_word[127:64];
    qp.valid = st[0];
    qp.state = st[2:1];
    qp.primary_port = st[4:3];
    qp.alternate_port = st[6:5];
    qp.count = st[14:7];
    qp.unreported = st[15];
    return qp;
  endfunction

  function automatic logic is_armed(qp_t qp);
    return qp.valid && qp.state == ARMED;
  endfunction

  function automatic logic is_rearm(qp_t qp);
    return qp.valid && qp.state == REARM;
  endfunction

  function automatic logic is_migrated(qp_t qp);
    return qp.state == MIGRATED || qp.state == 2'd3;
  endfunction

  // swap paths, count the migration and leave it unreported
  function automatic qp_t migrate_qp(qp_t qp);
    qp_t next;
    next = qp;
    next.primary = qp.alternate;
    next.alternate = qp.primary;
    next.primary_port = qp.alternate_port;
    next.alternate_port = qp.primary_port;
    next.state = MIGRATED;
    next.count = qp.count + 8'd1;
    next.unreported = 1'b1;
    return next;
  endfunction

  // firmware LOAD keeps the count and the unreported bit
  function automatic qp_t load_qp_words(qp_t old, logic [63:0] primary, logic [63:0] alternate,
                                        logic valid, logic [1:0] state);
    qp_t next;
    next = old;
    next.primary = primary;
    next.alternate = alternate;
    next.primary_port = av_port(primary);
    next.alternate_port = av_port(alternate);
    next.valid = valid;
    next.state = state;
    return next;
  endfunction

  // firmware LOAD_ALT keeps the primary path, state and count
  function automatic qp_t load_alternate_words(qp_t old, logic [63:0] alternate);
    qp_t next;
    next = old;
    next.alternate = alternate;
    next.alternate_port = av_port(alternate);
    return next;
  endfunction

  // a lane that writes a qp and leaves it armed on a dead port with a live alternate migrates it at once
  function automatic qp_t leave_armed(qp_t qp, logic [3:0] port_status);
    if (is_armed(qp) && !port_status[qp.primary_port] && port_status[qp.alternate_port])
      return migrate_qp(qp);
    return qp;
  endfunction

  // a report lane clears the unreported bit, and a migration in the same pass sets it again
  function automatic qp_t report_qp(qp_t qp, logic [3:0] port_status);
    qp_t next;
    next = qp;
    next.unreported = 1'b0;
    return leave_armed(next, port_status);
  endfunction

  // receive path selection
  function automatic logic rx_match(qp_t qp, rx_request_t request, logic alternate);
    logic [63:0] av;
    av = alternate ? qp.alternate : qp.primary;
    return qp.valid && request.port == av_port(av) && request.slid == av_dlid(av);
  endfunction

  function automatic logic rx_select_alternate(qp_t qp, rx_request_t request);
    logic match_primary;
    logic match_alternate;
    match_primary = rx_match(qp, request, 1'b0);
    match_alternate = rx_match(qp, request, 1'b1);
    return match_alternate && (!match_primary || (qp.state == ARMED && request.migreq));
  endfunction

  // verdict once the selected path's remote gid is known
  function automatic logic [1:0] rx_verdict(qp_t qp, rx_request_t request, logic [127:0] remote_gid);
    logic select_alternate;
    logic [63:0] selected;
    logic gid_ok;
    if (!qp.valid) return VERDICT_INVALID;
    select_alternate = rx_select_alternate(qp, request);
    selected = select_alternate ? qp.alternate : qp.primary;
    gid_ok = av_grh(selected) ? (request.grh && request.sgid == remote_gid) : !request.grh;
    if (!select_alternate && rx_match(qp, request, 1'b0) && gid_ok) return VERDICT_ACCEPT;
    if (select_alternate && gid_ok && qp.state == ARMED && request.migreq) return VERDICT_MIGRATE;
    return VERDICT_REJECT;
  endfunction

  function automatic int rx_post(qp_t qp, rx_request_t request, logic [1:0] verdict);
    if (verdict == VERDICT_MIGRATE) return POST_MIGRATE;
    if (verdict == VERDICT_ACCEPT && qp.state == REARM && !request.migreq) return POST_ARM;
    return POST_NONE;
  endfunction

  // event words
  function automatic logic [31:0] walk_end_event(logic [1:0] kind, logic [3:0] ports, int done, int skipped);
    return {EVENT_WALK_END, kind, ports, 11'(done), 11'(skipped)};
  endfunction

  function automatic logic [31:0] port_change_event(int port, logic up);
    return {EVENT_PORT_CHANGE, 25'd0, up, 2'(port)};
  endfunction

  function automatic logic [31:0] pending_event();
    return {EVENT_PENDING, 28'd0};
  endfunction

  function automatic logic [31:0] qp_report_event(logic [7:0] count, logic [1:0] port, int qpn);
    return {EVENT_QP_REPORT, 8'd0, count, port, 10'(qpn)};
  endfunction

  function automatic string state_name(logic [1:0] state);
    case (state)
      MIGRATED: return "migrated";
      REARM: return "rearm";
      ARMED: return "armed";
      default: return "unused";
    endcase
  endfunction

endpackage
