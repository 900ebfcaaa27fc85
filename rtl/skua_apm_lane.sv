module skua_apm_lane
  import skua_apm_pkg::*;
(
  input logic clk,
  input logic reset,
  input logic test_mode,

  // command
  input logic start,
  input logic [1:0] start_source,
  input logic [2:0] start_code,
  input logic [9:0] start_qpn,
  input logic [3:0] start_ports,

  // evaluation inputs
  input logic [3:0] port_up,
  input port_cfg_t [3:0] port_cfg,
  input logic [7:0] fw_count,
  input logic [2:0] fw_state,
  input logic [127:0] fw_av,

  // bank access
  output logic read_req,
  output logic write_req,
  output logic [9:0] qpn,
  input logic read_gnt,
  input logic write_gnt,
  input logic [127:0] av_rdata,
  input logic [15:0] st_rdata,

  // forwarding offer and write data, valid from the cycle after evaluation until retire_ack
  output logic offer_valid,
  output logic [127:0] offer_av,
  output logic [127:0] offer_tpl,
  output logic [15:0] offer_st,

  // retire
  output logic idle,
  output logic [1:0] source,
  output logic retire_valid,
  input logic retire_ack,
  output logic retire_done,
  output logic retire_skipped,
  output logic retire_migrated,
  output logic retire_report,
  output logic [1:0] retire_result,
  output logic [31:0] retire_event
);

  typedef enum logic [2:0] {
    LANE_IDLE,
    LANE_READ,
    LANE_DATA,
    LANE_SELECT,
    LANE_EVALUATE,
    LANE_WRITE,
    LANE_RETIRE
  } lane_state_t;

  lane_state_t state;
  logic [2:0] code;
  logic [3:0] ports;
  logic [127:0] read_av;
  logic [15:0] read_st;
  logic select_clk;
  logic evaluate_clk;

  // evaluation results
  logic write_needed;
  logic done;
  logic skipped;
  logic migrated_outside;
  logic report;
  logic [1:0] result;
  logic [127:0] new_av;
  logic [127:0] new_tpl;
  logic [15:0] new_st;

  // pipeline
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= LANE_IDLE;
    end else begin
      case (state)
        LANE_IDLE: begin
          if (start) begin
            state <= LANE_READ;
          end
        end
        LANE_READ: begin
          if (read_gnt) begin
            state <= LANE_DATA;
          end
        end
        LANE_DATA: begin
          state <= LANE_SELECT;
        end
        LANE_SELECT: begin
          state <= LANE_EVALUATE;
        end
        LANE_EVALUATE: begin
          state <= write_needed ? LANE_WRITE : LANE_RETIRE;
        end
        LANE_WRITE: begin
          if (write_gnt) begin
            state <= LANE_RETIRE;
          end
        end
        LANE_RETIRE: begin
          if (retire_ack) begin
            state <= start ? LANE_READ : LANE_IDLE;
          end
        end
        default: begin
          state <= LANE_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      source <= start_source;
      code <= start_code;
      qpn <= start_qpn;
      ports <= start_ports;
    end
  end

  assign idle = state == LANE_IDLE;
  assign read_req = state == LANE_READ;
  assign write_req = state == LANE_WRITE;
  assign retire_valid = state == LANE_RETIRE;

  // read data from the bank register
  skua_apm_clock_gate u_select_gate (
    .clk(clk),
    .enable(state == LANE_SELECT),
    .test_mode(test_mode),
    .gated_clk(select_clk)
  );

  always_ff @(posedge select_clk) begin
    read_av <= av_rdata;
    read_st <= st_rdata;
  end

  // evaluate and build
  always_comb begin
    av_t read_primary;
    av_t read_alternate;
    st_t current;
    av_t base_primary;
    av_t base_alternate;
    logic base_valid;
    logic [1:0] base_state;
    logic [1:0] base_primary_port;
    logic [1:0] base_alternate_port;
    logic is_walk;
    logic is_receive;
    logic is_firmware;
    logic is_load;
    logic is_load_alternate;
    logic armed;
    logic rearm;
    logic migrated;
    logic count_match;
    logic primary_up;
    logic alternate_up;
    logic migrate;
    logic clear_unreported;
    template_t primary_template;
    template_t alternate_template;
    template_t chosen_template;
    st_t next;

    read_primary = av_t'(read_av[63:0]);
    read_alternate = av_t'(read_av[127:64]);
    current = st_t'(read_st);

    is_walk = source == SOURCE_WALK;
    is_receive = source == SOURCE_RECEIVE;
    is_firmware = source == SOURCE_FIRMWARE;
    is_load = is_firmware && code == OP_LOAD;
    is_load_alternate = is_firmware && code == OP_LOAD_ALT;

    armed = current.valid && current.state == STATE_ARMED;
    rearm = current.valid && current.state == STATE_REARM;
    migrated = current.valid && current.state[1] == current.state[0];
    count_match = current.count == fw_count;

    // words before a migration
    base_primary = is_load ? av_t'(fw_av[63:0]) : read_primary;
    base_alternate = (is_load || is_load_alternate) ? av_t'(fw_av[127:64]) : read_alternate;
    base_valid = is_load ? fw_state[2] : current.valid;
    base_primary_port = is_load ? base_primary.port : current.primary_port;
    base_alternate_port = (is_load || is_load_alternate) ? base_alternate.port : current.alternate_port;
    primary_up = port_up[base_primary_port];
    alternate_up = port_up[base_alternate_port];

    // operation
    base_state = current.state;
    write_needed = 1'b0;
    done = 1'b0;
    skipped = 1'b0;
    report = 1'b0;
    result = RESULT_DONE;
    migrate = 1'b0;
    clear_unreported = 1'b0;
    if (is_walk) begin
      case (code[1:0])
        WALK_MIGRATE: begin
          migrate = armed && ports[current.primary_port] && alternate_up;
          skipped = armed && ports[current.primary_port] && !alternate_up;
          write_needed = migrate;
          done = migrate;
        end
        WALK_REARM: begin
          write_needed = migrated && ports[current.alternate_port];
          base_state = STATE_REARM;
          done = write_needed;
        end
        WALK_REBUILD: begin
          write_needed = current.valid && ports[current.primary_port];
          done = write_needed;
        end
        default: begin
          write_needed = current.valid && current.unreported;
          clear_unreported = 1'b1;
          report = write_needed;
          done = write_needed;
        end
      endcase
    end else if (is_receive) begin
      if (code[0] == POST_ARM) begin
        write_needed = rearm;
        base_state = STATE_ARMED;
      end else begin
        write_needed = armed;
        migrate = armed;
      end
    end else begin
      case (code)
        OP_LOAD: begin
          write_needed = 1'b1;
          base_state = fw_state[1:0];
        end
        OP_LOAD_ALT: begin
          write_needed = count_match;
          result = count_match ? RESULT_DONE : RESULT_STALE;
        end
        OP_SET_STATE: begin
          write_needed = current.valid && count_match;
          base_state = fw_state[1:0];
          if (!current.valid) begin
            result = RESULT_NO_EFFECT;
          end else if (!count_match) begin
            result = RESULT_STALE;
          end
        end
        OP_MIGRATE: begin
          migrate = armed && alternate_up;
          write_needed = migrate;
          result = migrate ? RESULT_DONE : RESULT_NO_EFFECT;
        end
        OP_BUILD: begin
          write_needed = 1'b1;
        end
        default: begin
          result = RESULT_NO_EFFECT;
        end
      endcase
    end

    // a lane that writes the QP and leaves it armed on a dead port with a live alternate migrates it
    // in the same pass; only a MIGRATE walk's own migrations are counted in its walk
    if (write_needed && base_valid && base_state == STATE_ARMED && !primary_up && alternate_up) begin
      migrate = 1'b1;
    end
    migrated_outside = migrate && !(is_walk && code[1:0] == WALK_MIGRATE);

    // new words
    next.valid = base_valid;
    next.state = migrate ? STATE_MIGRATED : base_state;
    next.primary_port = migrate ? base_alternate_port : base_primary_port;
    next.alternate_port = migrate ? base_primary_port : base_alternate_port;
    next.count = migrate ? current.count + 8'd1 : current.count;
    next.unreported = migrate || (current.unreported && !clear_unreported);
    new_st = next;
    new_av = migrate ? {base_primary, base_alternate} : {base_alternate, base_primary};

    // both templates are built in parallel and picked by the late migrate decision
    primary_template = build_template(base_primary, 1'b1, STATE_MIGRATED, port_cfg[base_primary.port]);
    alternate_template = build_template(base_alternate, 1'b1, STATE_MIGRATED, port_cfg[base_alternate.port]);
    chosen_template = migrate ? alternate_template : primary_template;
    chosen_template.migreq = next.state[1] == next.state[0];
    new_tpl = base_valid ? chosen_template : 128'd0;
  end

  // evaluation results
  skua_apm_clock_gate u_evaluate_gate (
    .clk(clk),
    .enable(state == LANE_EVALUATE),
    .test_mode(test_mode),
    .gated_clk(evaluate_clk)
  );

  always_ff @(posedge evaluate_clk) begin
    offer_av <= new_av;
    offer_tpl <= new_tpl;
    offer_st <= new_st;
    retire_done <= done;
    retire_skipped <= skipped;
    retire_migrated <= migrated_outside;
    retire_report <= report;
    retire_result <= result;
    retire_event <= {EVENT_QP_REPORT, 8'd0, read_st[14:7], read_st[4:3], qpn};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      offer_valid <= 1'b0;
    end else if (state == LANE_EVALUATE) begin
      offer_valid <= write_needed;
    end else if (retire_valid && retire_ack) begin
      offer_valid <= 1'b0;
    end
  end

endmodule
