`timescale 1ns/1ps

module cfr_tb;

  // REGISTER MAP
  localparam logic [11:0] CTRL            = 12'h000;
  localparam logic [11:0] STATUS          = 12'h001;
  localparam logic [11:0] UNDERRUN_COUNT  = 12'h002;
  localparam logic [11:0] PEAK_COUNT      = 12'h003;
  localparam logic [11:0] DROP_COUNT      = 12'h004;
  localparam logic [11:0] DISCARD_COUNT   = 12'h005;
  localparam logic [11:0] DELAY_DEPTH     = 12'h006;
  localparam logic [11:0] CAPTURE_POINTER = 12'h007;
  localparam logic [11:0] ID              = 12'h008;
  localparam logic [11:0] SCRATCH         = 12'h009;
  localparam logic [11:0] RING_T          = 12'h020;
  localparam logic [11:0] SHAPER_TAP      = 12'h040;
  localparam logic [11:0] PULSE_TABLE     = 12'h200;
  localparam logic [11:0] CAPTURE         = 12'h800;

  localparam logic [31:0] ID_VALUE = 32'h0CF2_0001;

  localparam logic [31:0] ENABLE      = 32'h1;
  localparam logic [31:0] CANCEL_EN   = 32'h2;
  localparam logic [31:0] CAPTURE_RUN = 32'h4;

  localparam int CPG_IDLE          = 0;
  localparam int PULSE_WRITE_ERROR = 1;
  localparam int FIFO_OVERFLOW     = 2;
  localparam int FIFO_UNDERFLOW    = 3;
  localparam int FIFO_RUNNING      = 4;
  localparam int CAPTURE_WRAPPED   = 5;
  localparam int DELAY_FILLED      = 6;

  // Meta words written by the vector generator
  localparam int META_SLOTS    = 0;
  localparam int META_HEAD     = 1;
  localparam int META_SAMPLES  = 2;
  localparam int META_FIRST    = 3;
  localparam int META_STARTED  = 4;
  localparam int META_DROPPED  = 5;
  localparam int META_GAPS     = 6;
  localparam int META_WINDOW   = 7;
  localparam int META_LENGTH   = 8;
  localparam int META_VARIANTS = 9;
  localparam int META_TRIGGER  = 10;
  localparam int META_PARAM_A  = 11;
  localparam int META_PARAM_B  = 12;
  localparam int META_PARAM_C  = 13;

  localparam int MAX_ERRORS      = 12;
  localparam int MAX_SLOTS       = 4096;
  localparam int MAX_SAMPLES     = 16384;
  localparam int SEARCH_SPAN     = 3000;
  localparam int RESET_NS        = 200;
  localparam int TRANSIT_CYCLES  = 3;
  localparam int THROUGHPUT_SPAN = 10000;
  localparam int ACK_CYCLES      = 24;       // clk_reg cycles to reg_ack outside resets
  localparam int TABLE_CYCLES    = 48;       // a pulse-table write that waits for the CPGs
  localparam int PORT_RETURN     = 6;        // clk_reg cycles from rst_reg_n rising until the port takes requests
  localparam int FIFO_ENTRIES    = 16;
  localparam int RESTART_CYCLES  = 48;       // clk_dac cycles until pd_valid returns
  localparam int DROP_CYCLES     = 4;        // clk_dac cycles until pd_valid falls after rst_core_n
  localparam int HELD_CYCLES     = 32;       // reg_ack of an access held across a reset
  localparam int PIPELINE_CYCLES = 66;       // transfer edge to the FIFO write of its centre sample
  localparam int START_EDGES     = 3;        // clk_dac edges from the fourth write to pd_valid
  localparam int STOP_WRITES     = 2;        // clk_core edges that still write after the reader stops
  localparam int HISTORY         = 4096;     // clock edges kept for the FIFO checks
  localparam real EDGE_TOLERANCE = 0.0005;   // ns, edges closer than this race

  // PORTS
  logic        clk_core;
  logic        clk_dac;
  logic        clk_reg;
  logic        rst_core_n;
  logic        rst_dac_n;
  logic        rst_reg_n;
  logic [9:0]  sym_i;
  logic [9:0]  sym_q;
  logic [1:0]  sym_ring;
  logic        sym_valid;
  logic        sym_ready;
  logic [31:0] pd_data;
  logic        pd_valid;
  logic        reg_req;
  logic        reg_we;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic        reg_ack;
  logic        test_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  cfr dut (
    .clk_core   (clk_core),
    .clk_dac    (clk_dac),
    .clk_reg    (clk_reg),
    .rst_core_n (rst_core_n),
    .rst_dac_n  (rst_dac_n),
    .rst_reg_n  (rst_reg_n),
    .sym_i      (sym_i),
    .sym_q      (sym_q),
    .sym_ring   (sym_ring),
    .sym_valid  (sym_valid),
    .sym_ready  (sym_ready),
    .pd_data    (pd_data),
    .pd_valid   (pd_valid),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata),
    .reg_ack    (reg_ack),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // RUN STATE
  string test_name;
  real   core_period;
  real   dac_period;
  real   reg_period;
  real   dac_phase;
  bit    dac_realign;
  bit    dac_stopped;
  int    errors;
  bit    finished;

  // CASE DATA
  logic [23:0] sym_mem   [0:MAX_SLOTS-1];
  logic [31:0] exp_mem   [0:MAX_SAMPLES-1];
  logic [31:0] var_mem   [0:MAX_SAMPLES-1];
  logic [31:0] var_obs   [0:MAX_SAMPLES-1];
  logic [31:0] meta      [0:15];
  logic [15:0] cfg       [0:27];
  logic [31:0] pulse_mem [0:511];
  logic [31:0] write_mem [0:63];
  string       case_name;
  int          case_slots;
  int          case_head;
  int          case_samples;
  int          case_first;
  int          var_start;
  int          var_length;
  int          var_count;
  int          var_matched;
  bit          judging;            // the first reset has acted
  bit          core_reset_held;    // rst_core_n was low at the previous clk_core edge too
  bit          dac_reset_held;
  bit          reg_reset_held;

  // SYMBOL SOURCE STATE
  bit      offering;           // the modulator has symbols for us
  bit      slot_locked;        // slot phase known from the last sym_ready
  bit      steady;             // sym_ready must pulse exactly every fourth cycle
  bit      ready_forbidden;    // CTRL.ENABLE is known to be 0
  bit      presenting;         // the driven symbol is the real one for this slot
  int      sym_ptr;
  int      since_ready;
  longint  core_cycle;
  int      underruns_seen;
  int      transfers;
  real     accept_time [0:MAX_SLOTS-1];
  bit      accepted    [0:MAX_SLOTS-1];

  // OUTPUT CHECKER STATE
  typedef enum int {PD_IDLE, PD_ALIGN, PD_SEARCH, PD_TRACK, PD_DONE} pd_mode_t;
  pd_mode_t    pd_mode;
  int          pd_index;
  int          last_index;
  bit          gap_allowed;
  bit          pd_prev_valid;
  logic [31:0] search_buf [0:3];
  int          search_count;
  int          restarts;
  int          skipped;
  int          compared;
  longint      dac_cycle;
  real         last_dac_edge;
  int          max_latency;
  bit          measure_throughput;
  int          throughput_cycles;
  int          throughput_valid;
  bit          throughput_done;
  bit          expect_valid;       // ENABLE is 1, so pd_valid must return after any stop
  int          invalid_run;
  int          valid_falls;
  int          search_lost;        // samples delivered in a session too short to be placed
  bit          watch_rise;
  real         rise_time;          // clk_dac edge that launched the first pd_valid after watch_rise
  bit          watch_slot;
  real         slot_time;          // clk_core edge that took the first sym_ready after watch_slot
  int          discards_mark;
  int          skipped_mark;
  int          lost_mark;
  int          falls_mark;

  // FIFO SESSION STATE
  // Stream samples are tied to clk_core edges through the slot edges, so the first write of a
  // session and the last write before a stop are known as edge numbers.
  typedef enum int {FALL_UNKNOWN, FALL_UNDERFLOW} fall_rule_t;
  real         core_edge_time [0:HISTORY-1];
  real         dac_edge_time  [0:HISTORY-1];
  longint      slot_edge      [0:MAX_SLOTS-1];   // clk_core edge that ended the slot
  int          slot_reference;                   // latest slot with a known edge, -1 for none
  longint      slot_seen_edge;                   // edge that saw the first sym_ready after watch_slot
  longint      rise_edge;                        // clk_dac edge of rise_time
  bit          session_open;                     // pd_valid rose, first sample not placed yet
  longint      session_rise;
  int          session_zeros;
  int          session_first;                    // stream index of the last placed session's first sample
  int          starts_checked;
  fall_rule_t  fall_rule;
  bit          stop_armed;                       // the test knows the last write of the next stop
  bit          stop_pending;                     // pd_valid fell, next session not placed yet
  bit          stop_known;
  longint      stop_write;                       // clk_core edge of the last write before the stop
  bit          discards_exact;
  int          discards_expected;

  // REGISTER PORT STATE
  int  core_accesses;
  bit  access_core;
  bit  access_pending;
  int  core_reset_edges;
  bit  ack_in_core_reset;
  int  depth;
  bit  holding;                    // reg_req stays high into the next access
  logic [31:0] rdata_seen;
  bit  ack_seen;
  real last_reg_edge;
  real reg_release_time;
  real reg_release_edge;

  // COMMON TASKS
  task automatic fail(input string message);
    errors++;
    if (errors <= MAX_ERRORS) begin
      $display("ERROR %0.1f ns [%s]: %s", $realtime, test_name, message);
    end
    if (errors >= MAX_ERRORS && !finished) begin
      finished = 1;
      $display("BENCH FAIL (%0d errors, stopped early)", errors);
      $finish(0);
    end
  endtask

  function automatic bit is_core_address(input logic [11:0] address);
    return (address <= 12'h007)
        || (address >= 12'h020 && address <= 12'h023)
        || (address >= 12'h040 && address <= 12'h057)
        || (address >= 12'h200 && address <= 12'h3FF);
  endfunction

  function automatic string sample_text(input logic [31:0] word);
    return $sformatf("(%0d, %0d)", $signed(word[15:0]), $signed(word[31:16]));
  endfunction

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic wait_dac(input int cycles);
    repeat (cycles) @(posedge clk_dac);
  endtask

  task automatic wait_reg(input int cycles);
    repeat (cycles) @(posedge clk_reg);
  endtask

  // CLOCKS
  task automatic run_core_clock();
    clk_core = 0;
    forever begin
      #(core_period / 2.0);
      clk_core = ~clk_core;
    end
  endtask

  task automatic run_reg_clock();
    clk_reg = 0;
    #(7.1);
    forever begin
      #(reg_period / 2.0);
      clk_reg = ~clk_reg;
    end
  endtask

  // Phase changes and stops only ever stretch the low phase, so clk_dac never glitches.
  task automatic run_dac_clock();
    clk_dac = 0;
    @(posedge clk_core);
    #(dac_phase);
    forever begin
      clk_dac = 1;
      #(dac_period / 2.0);
      clk_dac = 0;
      #(dac_period / 2.0);
      if (dac_stopped) begin
        wait (!dac_stopped);
      end
      if (dac_realign) begin
        @(posedge clk_core);
        #(dac_phase);
        dac_realign = 0;
      end
    end
  endtask

  task automatic set_dac_phase(input real phase);
    dac_phase = phase;
    dac_realign = 1;
    wait (!dac_realign);
    $display("NOTE clk_dac rises %0.3f ns after clk_core", phase);
  endtask

  // SYMBOL SOURCE
  // After each slot the next two cycles carry random data with a random valid, so a
  // transfer outside a slot shows up as a wrong sample or a bad slot count.
  always @(posedge clk_core) begin : symbol_source
    logic ready;
    logic valid;
    logic [23:0] word;
    ready = judging ? sym_ready : 1'b0;
    valid = sym_valid;
    core_cycle++;
    core_edge_time[core_cycle % HISTORY] = $realtime;

    if (!rst_core_n && core_reset_held && ready === 1'b1) begin
      fail("sym_ready high during core reset");
    end
    core_reset_held = !rst_core_n;
    if (ready_forbidden && ready === 1'b1) begin
      fail("sym_ready high while the block is disabled");
    end

    if (ready === 1'b1 && watch_slot) begin
      slot_time = $realtime;
      slot_seen_edge = core_cycle;
      watch_slot = 0;
    end
    if (ready === 1'b1) begin
      if (steady && slot_locked && since_ready != 3) begin
        fail($sformatf("sym_ready after %0d cycles, expected 4", since_ready + 1));
      end
      if (valid) begin
        if (!presenting) begin
          fail("symbol transferred outside its slot");
        end else if (offering && sym_ptr < case_slots) begin
          accept_time[sym_ptr] = $realtime;
          accepted[sym_ptr] = 1;
          slot_edge[sym_ptr] = core_cycle;
          slot_reference = sym_ptr;
          sym_ptr++;
        end
        transfers++;
      end else begin
        underruns_seen++;
        if (offering && sym_ptr < case_slots && sym_mem[sym_ptr][23]) begin
          accepted[sym_ptr] = 0;
          slot_edge[sym_ptr] = core_cycle;
          slot_reference = sym_ptr;
          sym_ptr++;
        end
      end
      since_ready = 0;
      slot_locked = offering;
    end else begin
      since_ready++;
      if (steady && slot_locked && since_ready > 3) begin
        fail("sym_ready missed a slot");
        slot_locked = 0;
      end
    end

    // next cycle
    presenting = 0;
    if (!offering) begin
      word = {1'b1, 23'($urandom)};
    end else if (slot_locked && since_ready < 2) begin
      word = 24'($urandom);
    end else begin
      word = (sym_ptr < case_slots) ? sym_mem[sym_ptr] : 24'h0;
      presenting = !word[23];
    end
    sym_valid <= #1 !word[23];
    sym_i <= #1 word[9:0];
    sym_q <= #1 word[19:10];
    sym_ring <= #1 word[21:20];
  end

  // OUTPUT CHECKER
  task automatic compare_sample(input int index, input logic [31:0] data);
    int slot;
    int latency;
    if (var_count > 0 && index >= var_start && index < var_start + var_length) begin
      var_obs[index - var_start] = data;
      if (index == var_start + var_length - 1) begin
        check_variants();
      end
    end else if (data !== exp_mem[index]) begin
      fail($sformatf("%s sample %0d: expected %s, got %s", case_name, index,
                     sample_text(exp_mem[index]), sample_text(data)));
    end
    compared++;

    // centre sample y[4(j+3)] of slot j
    if (index % 4 == 0) begin
      slot = index / 4 - 3 - case_head;
      if (slot >= 0 && slot < case_slots && accepted[slot]) begin
        latency = int'($ceil((last_dac_edge - accept_time[slot]) / core_period - 0.001))
                  - TRANSIT_CYCLES;
        if (latency > max_latency) begin
          max_latency = latency;
        end
      end
    end
  endtask

  task automatic check_variants();
    int best;
    int best_errors;
    int count;
    var_matched = -1;
    best = 0;
    best_errors = var_length + 1;
    for (int variant = 0; variant < var_count; variant++) begin
      count = 0;
      for (int k = 0; k < var_length; k++) begin
        if (var_obs[k] !== var_mem[variant * var_length + k]) begin
          count++;
        end
      end
      if (count == 0 && var_matched < 0) begin
        var_matched = variant;
      end
      if (count < best_errors) begin
        best_errors = count;
        best = variant;
      end
    end
    if (var_matched >= 0) begin
      $display("NOTE %s: samples %0d to %0d match version %0d of %0d", case_name, var_start,
               var_start + var_length - 1, var_matched, var_count);
    end else begin
      for (int k = 0; k < var_length; k++) begin
        if (var_obs[k] !== var_mem[best * var_length + k]) begin
          fail($sformatf("%s: no version of samples %0d to %0d matches; nearest %0d differs at %0d: expected %s, got %s",
                         case_name, var_start, var_start + var_length - 1, best, var_start + k,
                         sample_text(var_mem[best * var_length + k]), sample_text(var_obs[k])));
          break;
        end
      end
    end
  endtask

  // FIFO SESSIONS
  function automatic longint write_edge(input int index);
    return slot_edge[slot_reference] + PIPELINE_CYCLES + index - 4 * (slot_reference + 3 + case_head);
  endfunction

  function automatic bit edge_kept(input longint number);
    return number > 0 && number <= core_cycle && number > core_cycle - HISTORY;
  endfunction

  // Counts the clk_dac edges after a clk_core edge, up to and including a given clk_dac edge. An
  // edge that races the clk_core edge counts only in loose.
  task automatic edges_after(input longint core_edge, input longint dac_edge, output int strict,
                             output int loose);
    real reference;
    reference = core_edge_time[core_edge % HISTORY];
    strict = 0;
    loose = 0;
    for (longint k = dac_edge; k > dac_edge - 64 && k > 0; k--) begin
      if (dac_edge_time[k % HISTORY] > reference + EDGE_TOLERANCE) strict++;
      if (dac_edge_time[k % HISTORY] > reference - EDGE_TOLERANCE) loose++;
    end
  endtask

  // clear is 0 when a clk_core edge races the moment.
  task automatic first_core_edge_after(input real moment, output longint number, output bit clear);
    real next;
    number = core_cycle + 1;
    next = core_edge_time[core_cycle % HISTORY] + core_period;
    clear = (next > moment + EDGE_TOLERANCE || next < moment - EDGE_TOLERANCE);
    for (longint k = core_cycle; k > core_cycle - 8 && k > 0; k--) begin
      if (core_edge_time[k % HISTORY] > moment) number = k;
      if (core_edge_time[k % HISTORY] > moment - EDGE_TOLERANCE
          && core_edge_time[k % HISTORY] < moment + EDGE_TOLERANCE) begin
        clear = 0;
      end
    end
  endtask

  // The reader starts on four entries seen through a two-flop synchronizer, so pd_valid rises at
  // the third clk_dac edge after the write of the session's fourth sample. A reader that starts
  // on two or three entries rises one or two edges early.
  task automatic session_placed(input int first);
    longint fourth;
    int strict;
    int loose;
    if (!session_open) return;
    session_open = 0;
    session_first = first;
    if (slot_reference < 0) begin
      fail($sformatf("%s: a FIFO session starts at sample %0d with no slot edge to place it", case_name, first));
      return;
    end
    fourth = write_edge(first + 3);
    if (!edge_kept(fourth)) begin
      fail($sformatf("%s: the write of sample %0d is not in the edge history", case_name, first + 3));
      return;
    end
    edges_after(fourth, session_rise, strict, loose);
    starts_checked++;
    if (strict > START_EDGES || loose < START_EDGES) begin
      fail($sformatf("%s: pd_valid rose at clk_dac edge %0d after the write of sample %0d, the fourth of its session, expected edge %0d",
                     case_name, strict, first + 3, START_EDGES));
    end
    if (stop_pending) begin
      stop_pending = 0;
      if (stop_known) begin
        discards_expected += int'(write_edge(first) - stop_write - 1);
      end else begin
        discards_exact = 0;
      end
    end
  endtask

  task automatic search_restart();
    int found;
    found = -1;
    for (int k = last_index + 1; k < last_index + 1 + SEARCH_SPAN && k + 3 < case_samples; k++) begin
      if (exp_mem[k] === search_buf[0] && exp_mem[k + 1] === search_buf[1]
          && exp_mem[k + 2] === search_buf[2] && exp_mem[k + 3] === search_buf[3]) begin
        found = k;
        break;
      end
    end
    if (found < 0) begin
      fail($sformatf("%s: stream after restart matches no later sample (last matched %0d, got %s)",
                     case_name, last_index, sample_text(search_buf[0])));
      pd_mode = PD_IDLE;
    end else begin
      restarts++;
      skipped += found - last_index - 1;
      session_placed(found);
      for (int k = 0; k < 4; k++) begin
        compare_sample(found + k, search_buf[k]);
      end
      pd_index = found + 4;
      last_index = pd_index - 1;
      pd_mode = (pd_index >= case_samples) ? PD_DONE : PD_TRACK;
    end
  endtask

  always @(posedge clk_dac) begin : output_checker
    logic valid;
    logic [31:0] data;
    valid = judging ? pd_valid : 1'b0;
    data = judging ? pd_data : 32'h0;
    dac_cycle++;
    dac_edge_time[dac_cycle % HISTORY] = $realtime;

    if (!rst_dac_n && dac_reset_held && valid === 1'b1) begin
      fail("pd_valid high during dac reset");
    end
    dac_reset_held = !rst_dac_n;
    if (valid !== 1'b1 && data !== 32'h0) begin
      fail($sformatf("pd_data %h while pd_valid is low", data));
    end

    if (expect_valid && valid !== 1'b1 && rst_dac_n && rst_core_n) begin
      invalid_run++;
      if (invalid_run == RESTART_CYCLES + 1) begin
        fail($sformatf("pd_valid still low %0d clk_dac cycles after it fell or could start",
                       RESTART_CYCLES));
      end
    end else begin
      invalid_run = 0;
    end

    if (measure_throughput && !throughput_done) begin
      throughput_cycles++;
      if (valid === 1'b1) begin
        throughput_valid++;
      end
      if (throughput_cycles == THROUGHPUT_SPAN) begin
        throughput_done = 1;
      end
    end

    if (valid === 1'b1 && !pd_prev_valid && watch_rise) begin
      rise_time = last_dac_edge;
      rise_edge = dac_cycle - 1;
      watch_rise = 0;
    end

    // sessions and stops
    if (valid === 1'b1 && !pd_prev_valid) begin
      session_open = 1;
      session_rise = dac_cycle - 1;
      session_zeros = 0;
    end else if (valid !== 1'b1 && pd_prev_valid) begin
      if (stop_pending) begin
        discards_exact = 0;
      end
      stop_pending = 1;
      session_open = 0;
      if (stop_armed) begin
        stop_known = 1;
        stop_armed = 0;
      end else if (fall_rule == FALL_UNDERFLOW) begin
        first_core_edge_after(last_dac_edge, stop_write, stop_known);
        stop_write += STOP_WRITES - 1;
      end else begin
        stop_known = 0;
      end
    end

    if (valid === 1'b1) begin
      case (pd_mode)
        PD_ALIGN: begin
          if (data == 0) begin
            session_zeros++;
          end else begin
            session_placed(case_first - session_zeros);
            compare_sample(case_first, data);
            pd_index = case_first + 1;
            last_index = case_first;
            pd_mode = PD_TRACK;
            measure_throughput = 1;
          end
        end
        PD_SEARCH: begin
          search_buf[search_count] = data;
          search_count++;
          if (search_count == 4) begin
            search_restart();
          end
        end
        PD_TRACK: begin
          compare_sample(pd_index, data);
          last_index = pd_index;
          pd_index++;
          if (pd_index >= case_samples) begin
            pd_mode = PD_DONE;
          end
        end
        PD_DONE: begin
          if (data != 0) begin
            fail($sformatf("%s: sample %s after the end of the stream", case_name, sample_text(data)));
          end
        end
        default: ;
      endcase
    end else if (pd_prev_valid) begin
      valid_falls++;
      if (pd_mode == PD_TRACK || pd_mode == PD_SEARCH) begin
        if (!gap_allowed) begin
          fail($sformatf("%s: pd_valid fell during streaming after sample %0d", case_name, last_index));
        end
        if (pd_mode == PD_SEARCH) begin
          search_lost += search_count;
        end
        pd_mode = PD_SEARCH;
        search_count = 0;
      end
    end
    pd_prev_valid = (valid === 1'b1);
    last_dac_edge = $realtime;
  end

  // REGISTER PORT
  always @(posedge clk_reg) begin : register_monitor
    if (!rst_core_n) begin
      core_reset_edges++;
    end else begin
      core_reset_edges = 0;
    end
    if (judging) begin
      if (!rst_reg_n && reg_reset_held && reg_ack === 1'b1) begin
        fail("reg_ack high during reg reset");
      end
      if (reg_ack === 1'b1 && !reg_req) begin
        fail("reg_ack without a request");
      end
      if (reg_ack === 1'b1 && ack_seen) begin
        fail("reg_ack high for more than one cycle");
      end
      if (!rst_reg_n && reg_reset_held && reg_rdata !== 32'h0) begin
        fail("reg_rdata not 0 during reg reset");
      end else if (reg_ack !== 1'b1 && rst_reg_n && reg_reset_held == 0 && reg_rdata !== rdata_seen) begin
        fail($sformatf("reg_rdata changed from %h to %h without reg_ack", rdata_seen, reg_rdata));
      end
      // The core-in-reset flag crosses through a two-flop synchronizer and reg_ack is
      // registered, so an acknowledge already on its way may still show at the first
      // three clk_reg edges of a core reset.
      if (reg_ack === 1'b1 && access_pending && access_core && core_reset_edges > 0) begin
        ack_in_core_reset = 1;
        if (core_reset_edges >= 4) begin
          fail("core register access acknowledged while the core is in reset");
        end
      end
    end
    reg_reset_held = !rst_reg_n;
    ack_seen = (reg_ack === 1'b1);
    rdata_seen = reg_rdata;
    last_reg_edge = $realtime;
  end

  // done is 0 when the access was abandoned by a reg reset. With hold set, reg_req stays
  // high after reg_ack and the next call presents its access at once.
  task automatic reg_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] result, output bit done,
                            input int limit = ACK_CYCLES, input bit hold = 0);
    int waited;
    done = 0;
    result = 32'hDEAD_BEEF;
    if (!holding) begin
      @(posedge clk_reg);
      while (!rst_reg_n) @(posedge clk_reg);
      #1;
    end
    holding = 0;
    access_core = is_core_address(address);
    access_pending = 1;
    ack_in_core_reset = 0;
    reg_req = 1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    waited = 0;
    forever begin
      @(posedge clk_reg);
      if (!rst_reg_n) begin
        break;
      end
      if (reg_ack === 1'b1) begin
        result = reg_rdata;
        done = 1;
        break;
      end
      waited++;
      if (waited == limit) begin
        fail($sformatf("no reg_ack within %0d clk_reg cycles for the %s of %h", limit,
                       write ? "write" : "read", address));
      end
    end
    if (done && write && result !== 32'h0) begin
      fail($sformatf("reg_rdata %h in the reg_ack cycle of the write to %h, expected 0", result, address));
    end
    #1;
    access_pending = 0;
    if (hold && done) begin
      holding = 1;
    end else begin
      reg_req = 0;
      reg_we = 1'($urandom);
      reg_addr = 12'($urandom);
      reg_wdata = $urandom;
    end
    if (done && access_core) begin
      core_accesses++;
    end
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data,
                           input bit hold = 0, input int limit = ACK_CYCLES);
    logic [31:0] result;
    bit done;
    reg_access(1, address, data, result, done, limit, hold);
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data,
                          input bit hold = 0, input int limit = ACK_CYCLES);
    bit done;
    reg_access(0, address, 32'h0, data, done, limit, hold);
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected,
                            input logic [31:0] mask = 32'hFFFF_FFFF, input bit hold = 0,
                            input int limit = ACK_CYCLES);
    logic [31:0] data;
    reg_read(address, data, hold, limit);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("register %h reads %h, expected %h (mask %h)", address, data, expected, mask));
    end
  endtask

  task automatic status_expect(input int bit_index, input bit value);
    logic [31:0] data;
    reg_read(STATUS, data);
    if (data[bit_index] !== value) begin
      fail($sformatf("STATUS bit %0d is %b, expected %b (STATUS %h)", bit_index, data[bit_index],
                     value, data));
    end
  endtask

  // A request raised just after rst_reg_n rises is taken at the first clk_reg edge that lies
  // PORT_RETURN cycles after the rise. A rise close to an edge may move that by one cycle.
  task automatic port_return_read(input real rise, input real previous_edge);
    logic [31:0] data;
    bit done;
    real taken;
    real gap;
    int cycles;
    int slack;
    reg_access(0, SCRATCH, 0, data, done, ACK_CYCLES + PORT_RETURN + 2);
    if (!done) return;
    if (data !== 32'h0) fail($sformatf("SCRATCH reads %h after a reg reset", data));
    taken = $realtime - 1.0 - reg_period;
    cycles = int'($floor((taken - rise) / reg_period));
    gap = rise - previous_edge;
    if (previous_edge + reg_period - rise < gap) gap = previous_edge + reg_period - rise;
    slack = (gap < 2.0) ? 1 : 0;
    if (cycles > PORT_RETURN + slack || cycles < PORT_RETURN - slack) begin
      fail($sformatf("register port took a request %0d clk_reg cycles after rst_reg_n rose %0.1f ns from an edge, expected %0d",
                     cycles, gap, PORT_RETURN));
    end
  endtask

  // Between a mark and a check, with ENABLE held at 1, every sample that was not delivered was
  // either discarded or dropped from the FIFO when pd_valid fell, at most FIFO_ENTRIES a time.
  task automatic discard_mark();
    logic [31:0] data;
    reg_read(DISCARD_COUNT, data);
    discards_mark = data[15:0];
    skipped_mark = skipped;
    lost_mark = search_lost;
    falls_mark = valid_falls;
    discards_exact = 1;
    discards_expected = 0;
    stop_pending = 0;
    stop_armed = 0;
  endtask

  // Samples are discarded from the cycle in which ENABLE took effect, at most five cycles before
  // the slot of the first sym_ready, up to the first write, which leaves the FIFO at least
  // TRANSIT_CYCLES before the first pd_valid. The session needs a round trip between the
  // clocks, so at least one sample is discarded.
  task automatic discard_start_check();
    logic [31:0] data;
    int high;
    if (watch_slot || watch_rise) begin
      fail("start of the stream not seen");
      return;
    end
    high = int'($floor((rise_time - slot_time) / core_period + 0.01)) + 4 - TRANSIT_CYCLES;
    reg_read(DISCARD_COUNT, data);
    $display("NOTE DISCARD_COUNT %0d at the start of the stream, at most %0d", data[15:0], high);
    if (data[15:0] < 1 || data[15:0] > high) begin
      fail($sformatf("DISCARD_COUNT %0d at the start of the stream, expected 1 to %0d", data[15:0], high));
    end
  endtask

  // With exact set, every stop since the mark must have a known last write, and the count must be
  // the number of clk_core edges from each such write to the first write of the next session,
  // less one. Without it the count is only bounded by the samples that were not delivered.
  task automatic discard_check(input string label, input bit exact = 1);
    logic [31:0] data;
    int counted;
    int missing;
    int low;
    reg_read(DISCARD_COUNT, data);
    counted = data[15:0] - discards_mark;
    missing = skipped - skipped_mark;
    $display("NOTE %s: DISCARD_COUNT grew by %0d, %0d samples not delivered over %0d stops", label,
             counted, missing, valid_falls - falls_mark);
    if (exact) begin
      if (!discards_exact || stop_pending || session_open) begin
        fail($sformatf("%s: a stop left its last write unknown, so DISCARD_COUNT cannot be checked exactly",
                       label));
      end else if (counted != discards_expected) begin
        fail($sformatf("%s: DISCARD_COUNT grew by %0d, expected %0d", label, counted, discards_expected));
      end
    end else begin
      low = missing - (search_lost - lost_mark) - FIFO_ENTRIES * (valid_falls - falls_mark);
      if (low < 1 && valid_falls > falls_mark) low = 1;
      if (counted > missing || counted < low) begin
        fail($sformatf("%s: DISCARD_COUNT grew by %0d, expected %0d to %0d", label, counted, low, missing));
      end
    end
  endtask

  // Makes the number of bridge accesses since power-up odd or even.
  task automatic access_parity(input bit odd);
    logic [31:0] data;
    if ((core_accesses % 2) != odd) begin
      reg_read(DELAY_DEPTH, data);
    end
  endtask

  // RESETS
  task automatic reset_core(input int length_ns = RESET_NS);
    real asserted;
    rst_core_n = 0;
    slot_reference = -1;
    asserted = $realtime;
    expect_valid = 0;
    underruns_seen = 0;
    #1;
    if (sym_ready !== 1'b0) begin
      fail("sym_ready still high 1 ns after rst_core_n fell");
    end
    if (!dac_stopped) begin
      repeat (DROP_CYCLES) @(posedge clk_dac);
      #1;
      if (pd_valid !== 1'b0) begin
        fail($sformatf("pd_valid still high %0d clk_dac cycles after rst_core_n fell", DROP_CYCLES));
      end
    end
    #(asserted + length_ns - $realtime);
    rst_core_n = 1;
  endtask

  // The writer still writes at the first STOP_WRITES clk_core edges after the reader stops.
  task automatic reset_dac(input int length_ns = RESET_NS);
    longint first_edge;
    bit clear;
    if (pd_valid === 1'b1) begin
      first_core_edge_after($realtime, first_edge, clear);
      stop_write = first_edge + STOP_WRITES - 1;
      stop_armed = clear;
    end
    rst_dac_n = 0;
    #1;
    if (pd_valid !== 1'b0) begin
      fail("pd_valid still high 1 ns after rst_dac_n fell");
    end
    #(length_ns - 1);
    rst_dac_n = 1;
  endtask

  // The host's register master is reset with the port, so the request drops too.
  task automatic reset_reg(input int length_ns = RESET_NS);
    rst_reg_n = 0;
    reg_req = 0;
    holding = 0;
    #1;
    if (reg_ack !== 1'b0) begin
      fail("reg_ack still high 1 ns after rst_reg_n fell");
    end
    #(length_ns - 1);
    rst_reg_n = 1;
    reg_release_time = $realtime;
    reg_release_edge = last_reg_edge;
  endtask

  task automatic reset_all();
    expect_valid = 0;
    slot_reference = -1;
    underruns_seen = 0;
    rst_core_n = 0;
    rst_dac_n = 0;
    rst_reg_n = 0;
    reg_req = 0;
    holding = 0;
    #1;
    if (sym_ready !== 1'b0 || pd_valid !== 1'b0 || reg_ack !== 1'b0) begin
      fail("a port still takes transfers 1 ns after all resets fell");
    end
    #(RESET_NS - 1);
    rst_core_n = 1;
    rst_dac_n = 1;
    rst_reg_n = 1;
  endtask

  // CASES
  task automatic load_case(input string name);
    case_name = name;
    $readmemh({"tests/cases/", name, "_sym.hex"}, sym_mem);
    $readmemh({"tests/cases/", name, "_exp.hex"}, exp_mem);
    $readmemh({"tests/cases/", name, "_meta.hex"}, meta);
    $readmemh({"tests/cases/", name, "_cfg.hex"}, cfg);
    case_slots = meta[META_SLOTS];
    case_head = meta[META_HEAD];
    case_samples = meta[META_SAMPLES];
    case_first = meta[META_FIRST];
    var_start = meta[META_WINDOW];
    var_length = meta[META_LENGTH];
    var_count = meta[META_VARIANTS];
    var_matched = -1;
    if (var_count > 0) begin
      $readmemh({"tests/cases/", name, "_var.hex"}, var_mem);
    end
    if (case_slots == 0 || case_slots > MAX_SLOTS || case_samples > MAX_SAMPLES) begin
      fail($sformatf("case %s did not load", name));
    end
  endtask

  task automatic configure();
    for (int k = 0; k < 24; k++) begin
      reg_write(SHAPER_TAP + 12'(k), {16'h0, cfg[k]});
    end
    for (int k = 0; k < 4; k++) begin
      reg_write(RING_T + 12'(k), {16'h0, cfg[24 + k]}, k < 3);
    end
  endtask

  task automatic load_pulse(input string name);
    $readmemh({"tests/cases/pulse_", name, ".hex"}, pulse_mem);
    for (int k = 0; k < 512; k++) begin
      reg_write(PULSE_TABLE + 12'(k), pulse_mem[k], k < 511, TABLE_CYCLES);
    end
  endtask

  // Starts the loaded case from a clean pipeline: the block must be disabled and
  // flushed, or just out of reset.
  task automatic start_stream(input logic [31:0] control);
    for (int k = 0; k < MAX_SLOTS; k++) begin
      accepted[k] = 0;
    end
    sym_ptr = 0;
    slot_reference = -1;
    slot_locked = 0;
    pd_mode = PD_ALIGN;
    pd_prev_valid = 0;
    gap_allowed = 0;
    ready_forbidden = 0;
    offering = 1;
    reg_write(CTRL, control | ENABLE);
    expect_valid = 1;
    wait_core(8);
    steady = 1;
  endtask

  // Disables the block and waits until the delay line and the CPGs hold nothing
  // of the old stream.
  task automatic stop_stream(input logic [31:0] control = 0);
    gap_allowed = 1;
    expect_valid = 0;
    steady = 0;
    reg_write(CTRL, control & ~ENABLE);
    offering = 0;
    pd_mode = PD_IDLE;
    wait_core(12);
    ready_forbidden = 1;
    wait_core(depth + 160);
  endtask

  task automatic wait_index(input int index, input int limit = 40000);
    int waited;
    waited = 0;
    while (!(pd_mode == PD_DONE || (pd_mode == PD_TRACK && pd_index >= index))) begin
      @(posedge clk_dac);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: stream did not reach sample %0d (mode %s, index %0d)", case_name, index,
                       pd_mode.name(), pd_index));
        break;
      end
    end
  endtask

  task automatic wait_done(input int limit = 60000);
    wait_index(case_samples, limit);
  endtask

  task automatic expect_peak_counts();
    reg_expect(PEAK_COUNT, meta[META_STARTED], 32'h0000_FFFF);
    reg_expect(DROP_COUNT, meta[META_DROPPED], 32'h0000_FFFF);
  endtask

  task automatic clear_counters();
    reg_write(UNDERRUN_COUNT, 32'hFFFF_FFFF);
    reg_write(PEAK_COUNT, 0);
    reg_write(DROP_COUNT, 32'h1);
    reg_write(DISCARD_COUNT, 0);
    underruns_seen = 0;
  endtask

  // Power-up from whatever state the simulator starts in. The resets are first held
  // inactive for a few cycles and then asserted, so that every asynchronous reset sees a
  // falling edge, including those behind gated clocks that do not run in reset.
  task automatic power_up();
    logic [31:0] data;
    #(4 * reg_period);
    rst_core_n = 0;
    rst_dac_n = 0;
    rst_reg_n = 0;
    reg_req = 0;
    #1;
    judging = 1;
    #(RESET_NS + 12);
    rst_core_n = 1;
    rst_dac_n = 1;
    rst_reg_n = 1;
    ready_forbidden = 1;
    reg_read(DELAY_DEPTH, data, 0, ACK_CYCLES + PORT_RETURN + 1);
    depth = data[7:0];
    if (depth < 33 || data[31:8] != 0) begin
      fail($sformatf("DELAY_DEPTH reads %h", data));
      depth = 255;
    end
  endtask

  task automatic expect_reset_values();
    reg_expect(CTRL, 0);
    reg_expect(ID, ID_VALUE);
    reg_expect(SCRATCH, 0);
    for (int k = 0; k < 4; k++) begin
      reg_expect(RING_T + 12'(k), 32'h0000_FFFF);
    end
    reg_expect(SHAPER_TAP + 12, 0);
    reg_expect(SHAPER_TAP + 23, 0);
    reg_expect(UNDERRUN_COUNT, 0);
    reg_expect(PEAK_COUNT, 0);
    reg_expect(DROP_COUNT, 0);
    reg_expect(DISCARD_COUNT, 0);
    reg_expect(CAPTURE_POINTER, 0);
    reg_expect(STATUS, 32'h1, ~32'h40);
  endtask

  // Unlisted bits read 0 in every register, whatever was written to them. CTRL is written with
  // every combination of its three bits, so the block runs briefly on zero symbols.
  task automatic register_map_check();
    logic [31:0] data;
    logic [31:0] noise;
    logic [11:0] unused [8];
    ready_forbidden = 0;
    for (int value = 0; value < 8; value++) begin
      noise = $urandom & 32'hFFFF_FFF8;
      reg_write(CTRL, noise | value);
      reg_expect(CTRL, value);
      reg_read(STATUS, data);
      if (data[31:7] !== 0) fail($sformatf("STATUS reads %h with CTRL at %0d", data, value));
      reg_read(CAPTURE_POINTER, data);
      if (data[31:11] !== 0) fail($sformatf("CAPTURE_POINTER reads %h", data));
    end
    reg_write(CTRL, 32'hFFFF_FFF8);
    wait_core(12);
    ready_forbidden = 1;
    wait_core(depth + 160);

    for (int k = 0; k < 4; k++) begin
      reg_read(UNDERRUN_COUNT + 12'(k), data);
      if (data[31:16] !== 0) fail($sformatf("counter %h reads %h", UNDERRUN_COUNT + 12'(k), data));
    end
    reg_expect(DELAY_DEPTH, depth);
    reg_write(DELAY_DEPTH, 32'hFFFF_FFFF);
    reg_expect(DELAY_DEPTH, depth);
    reg_write(CAPTURE_POINTER, 32'hFFFF_FFFF);
    reg_read(CAPTURE_POINTER, data);
    if (data[31:11] !== 0) fail($sformatf("CAPTURE_POINTER reads %h", data));

    for (int k = 0; k < 4; k++) begin
      noise = $urandom;
      reg_write(RING_T + 12'(k), noise);
      reg_expect(RING_T + 12'(k), {16'h0, noise[15:0]});
    end
    for (int k = 0; k < 24; k += 5) begin
      noise = $urandom | 32'hFFFF_0000;
      reg_write(SHAPER_TAP + 12'(k), noise);
      reg_expect(SHAPER_TAP + 12'(k), {16'h0, noise[15:0]});
    end
    reg_expect(PULSE_TABLE, 0);
    reg_expect(PULSE_TABLE + 12'h1FF, 0);
    reg_expect(PULSE_TABLE + 12'($urandom_range(1, 510)), 0);

    unused[0] = 12'h00A;
    unused[1] = 12'h01F;
    unused[2] = 12'h024;
    unused[3] = 12'h03F;
    unused[4] = 12'h058;
    unused[5] = 12'h05F;
    unused[6] = 12'h1FF;
    unused[7] = 12'h400 + 12'($urandom_range(0, 12'h3FF));
    for (int k = 0; k < 8; k++) begin
      reg_write(unused[k], 32'hFFFF_FFFF);
      reg_expect(unused[k], 0);
    end
    clear_counters();
  endtask

  // WORKLOAD
  task automatic test_workload();
    logic [31:0] data;
    power_up();
    expect_reset_values();
    status_expect(DELAY_FILLED, 1);
    reg_write(SCRATCH, 32'hA5C3_0F96);
    reg_expect(SCRATCH, 32'hA5C3_0F96);
    reg_write(ID, 0);
    reg_expect(ID, ID_VALUE);
    reg_expect(12'h00A, 0);
    reg_expect(12'h7FF, 0);
    reg_write(CTRL, 32'hFFFF_FFF8);
    reg_expect(CTRL, 0);
    register_map_check();
    reg_expect(DISCARD_COUNT, 0);

    load_case("workload");
    configure();
    for (int k = 0; k < 24; k++) begin
      reg_expect(SHAPER_TAP + 12'(k), {16'h0, cfg[k]}, 32'hFFFF_FFFF, 1);
    end
    reg_expect(ID, ID_VALUE, 32'hFFFF_FFFF, 1);
    reg_expect(RING_T + 2, {16'h0, cfg[26]}, 32'hFFFF_FFFF, 1);
    reg_expect(SCRATCH, 32'hA5C3_0F96, 32'hFFFF_FFFF, 1);
    reg_expect(RING_T + 3, {16'h0, cfg[27]});
    load_pulse("b020");
    reg_expect(PULSE_TABLE + 12'd300, 0);
    status_expect(PULSE_WRITE_ERROR, 0);

    watch_slot = 1;
    watch_rise = 1;
    start_stream(CANCEL_EN);
    reg_expect(CTRL, ENABLE | CANCEL_EN);
    wait_index(case_first + 2000);
    status_expect(FIFO_RUNNING, 1);
    status_expect(DELAY_FILLED, 1);
    discard_start_check();
    discard_mark();
    wait_done();
    wait_core(200);
    expect_peak_counts();
    reg_expect(UNDERRUN_COUNT, 0);
    reg_read(STATUS, data);
    if (data[6:0] !== 7'b1010001) begin
      fail($sformatf("STATUS after the workload reads %h, expected 51", data));
    end
    discard_check("workload");
    clear_counters();
    reg_expect(PEAK_COUNT, 0);
    reg_expect(DROP_COUNT, 0);
    stop_stream();
    reg_expect(CTRL, 0);
    status_expect(FIFO_RUNNING, 0);

    if (!throughput_done) begin
      fail("throughput window did not complete");
    end
    $display("FIGURE throughput_pct %0.3f", 100.0 * throughput_valid / throughput_cycles);
    $display("FIGURE latency_cycles %0d", max_latency);
  endtask

  // CORE RESET
  task automatic test_reset_core();
    logic [31:0] data;
    real cycle_zero;
    real earliest;
    bit done;
    bit completed;
    bit late_ack;
    int target;
    real enable_acked;
    longint zero_edge;
    longint fourth;
    bit clear;
    int strict;
    int loose;
    power_up();
    load_case("workload");
    configure();
    load_pulse("b020");
    start_stream(CANCEL_EN);
    wait_index(case_first + 1200);

    // Mid-traffic, with a write of CTRL on its way. The write is performed after the
    // release and starts a session at once, so the delay-line rows from before the
    // reset would reach the port unless the fill counter holds them at zero. The taps
    // are back at zero, so every sample must be zero.
    fork
      begin
        reg_access(1, CTRL, ENABLE, data, done, HELD_CYCLES);
        enable_acked = $realtime;
        if (!done) fail("write pending across a core reset was not completed");
      end
      begin
        wait (access_pending);
        wait_core(3);
        gap_allowed = 1;
        steady = 0;
        slot_locked = 0;
        offering = 0;
        completed = !access_pending;
        reset_core();
        first_core_edge_after($realtime, zero_edge, clear);
        zero_edge++;
        if (!clear) fail("rst_core_n rose on a clk_core edge, so cycle 0 is not known");
        watch_rise = 1;
        watch_slot = 1;
        case_first = 0;
        for (int k = 0; k < 64; k++) exp_mem[k] = 0;
        pd_mode = PD_ALIGN;
        @(posedge clk_core);
        @(posedge clk_core);
        cycle_zero = $realtime;
      end
    join
    expect_valid = 1;
    if (completed || ack_in_core_reset) fail("the pending write was acknowledged too early for this test");
    reg_expect(CTRL, ENABLE);
    // The FIFO start level seen at the port. Cycle 0 begins at the second clk_core edge after
    // the release at the earliest, its sample is written at the end of cycle DEPTH + 2, and a
    // written word needs TRANSIT_CYCLES to reach pd_data. A reader that starts on fewer than
    // four entries raises pd_valid before that.
    wait (!watch_rise);
    earliest = cycle_zero + (depth + 3 + TRANSIT_CYCLES) * core_period;
    $display("NOTE first pd_valid %0.1f ns after the earliest allowed", rise_time - earliest);
    if (rise_time < earliest - 0.01) begin
      fail($sformatf("pd_valid rose %0.1f ns before the first sample written after the core reset could have reached it",
                     earliest - rise_time));
    end

    // The FIFO start at exact edges. ENABLE is set before cycle DEPTH + 2, so sample k, offered in
    // cycle DEPTH + 2 + k, is either discarded or written at the edge that ends its cycle. The
    // session's first write therefore follows DISCARD_COUNT discards, and pd_valid must rise at
    // the third clk_dac edge after the write of its fourth sample.
    reg_read(DISCARD_COUNT, data);
    fourth = zero_edge + depth + 3 + data[15:0] + 3;
    $display("NOTE %0d samples discarded after the core reset", data[15:0]);
    if (watch_slot || (slot_seen_edge - 1 - zero_edge) % 4 != 0) begin
      fail("the first sym_ready after the core reset is not in a slot counted from cycle 0");
    end
    if (!edge_kept(zero_edge + depth + 2) || enable_acked > core_edge_time[(zero_edge + depth + 2) % HISTORY]) begin
      fail("the write of ENABLE was acknowledged after cycle DEPTH + 2; the test lost its timing");
    end else if (!edge_kept(fourth) || fourth > core_cycle) begin
      fail($sformatf("DISCARD_COUNT %0d puts the fourth write after the first pd_valid", data[15:0]));
    end else begin
      edges_after(fourth, rise_edge, strict, loose);
      starts_checked++;
      if (strict > START_EDGES || loose < START_EDGES) begin
        fail($sformatf("pd_valid rose at clk_dac edge %0d after the fourth write that DISCARD_COUNT %0d implies, expected edge %0d",
                       strict, data[15:0], START_EDGES));
      end
    end
    gap_allowed = 0;
    wait_dac(depth + 40);
    if (pd_mode != PD_ALIGN) fail("non-zero output from delay-line rows written before the reset");
    reg_expect(RING_T, 32'h0000_FFFF);
    reg_expect(SHAPER_TAP + 12, 0);
    reg_expect(PEAK_COUNT, 0);
    reg_expect(DROP_COUNT, 0);
    reg_expect(CAPTURE_POINTER, 0);
    status_expect(DELAY_FILLED, 1);
    status_expect(FIFO_RUNNING, 1);

    // No access comes back after a core reset, whether the count of accesses so far is
    // odd or even. The source keeps offering a symbol, which must wait.
    for (int odd = 1; odd >= 0; odd--) begin
      access_parity(!odd);
      reg_write(CTRL, ENABLE | CANCEL_EN);
      wait_core(30);
      gap_allowed = 1;
      pd_mode = PD_IDLE;
      offering = 1;
      slot_locked = 0;
      reset_core();
      ready_forbidden = 1;
      wait_core(150);
      if (pd_valid !== 1'b0) fail("pd_valid high after a core reset with no enable");
      reg_expect(CTRL, 0);
      ready_forbidden = 0;
    end
    ready_forbidden = 1;
    offering = 0;

    // restart
    load_case("workload");
    configure();
    start_stream(CANCEL_EN);
    wait_index(case_first + 600);
    reg_expect(UNDERRUN_COUNT, underruns_seen, 32'h0000_FFFF);

    // A write at every core-cycle offset of its bridge transfer. The access waits for
    // the core, and what it wrote must be there afterwards.
    stop_stream(0);
    for (int offset = 0; offset < 32; offset++) begin
      target = 32'h3000 + offset;
      fork
        begin
          reg_access(1, RING_T + 1, target, data, done, HELD_CYCLES);
        end
        begin
          wait (access_pending);
          #(offset * core_period + 0.5);
          completed = !access_pending;
          reset_core();
        end
      join
      late_ack = ack_in_core_reset;
      reg_read(RING_T + 1, data);
      if (completed ? data !== 32'h0000_FFFF
                    : (data !== target && !(late_ack && data === 32'h0000_FFFF))) begin
        fail($sformatf("offset %0d: RING_T[1] reads %h after a core reset, expected %h", offset,
                       data, target));
      end
    end

    // accesses raised during the reset and in the first reg cycle after it
    reg_write(RING_T + 2, 32'h0000_1111);
    fork
      reset_core();
      begin
        #(RESET_NS / 4);
        reg_access(1, SHAPER_TAP + 5, 32'h0000_8001, data, done, HELD_CYCLES);
      end
    join
    reg_expect(SHAPER_TAP + 5, 32'h0000_8001);
    reg_expect(RING_T + 2, 32'h0000_FFFF);
    fork
      reset_core();
      begin
        @(posedge rst_core_n);
        reg_access(1, RING_T + 2, 32'h0000_2222, data, done, HELD_CYCLES);
      end
    join
    reg_expect(RING_T + 2, 32'h0000_2222);
    fork
      reset_core();
      begin
        @(posedge rst_core_n);
        reg_expect(RING_T + 2, 32'h0000_FFFF, 32'hFFFF_FFFF, 0, HELD_CYCLES);
      end
    join

    load_case("raw");
    configure();
    start_stream(0);
    wait_index(case_first + 600);
  endtask

  // DAC RESET
  task automatic test_reset_dac();
    power_up();
    load_case("raw");
    configure();
    start_stream(0);
    wait_index(case_first + 400);
    discard_mark();

    gap_allowed = 1;
    reset_dac();
    wait_index(last_index + 200);
    discard_check("one dac reset");

    // second reset at every clk_dac cycle of the restart handshake
    discard_mark();
    for (int offset = 0; offset < 14; offset++) begin
      reset_dac();
      wait_dac(offset + 1);
      #1;
      reset_dac();
      wait_dac(2);
      wait (pd_mode == PD_TRACK);
      wait_dac(20);
    end
    wait_index(last_index + 300);
    // A session cut short by the second reset writes samples that never reach the port, and how
    // many is not given at the port, so the count is only bounded here.
    discard_check("dac resets in the restart", 0);
    if (restarts < 15) begin
      fail($sformatf("only %0d restarts after 15 dac resets", restarts));
    end
    $display("NOTE %0d restarts, %0d samples not delivered", restarts, skipped);
    reg_expect(UNDERRUN_COUNT, 0);
    status_expect(FIFO_OVERFLOW, 0);
    status_expect(FIFO_UNDERFLOW, 0);
    status_expect(FIFO_RUNNING, 1);
  endtask

  // REG RESET
  // A replayed clear of UNDERRUN_COUNT would leave fewer underruns counted than the
  // bench saw after the clear was acknowledged.
  task automatic replay_check(input bit odd);
    logic [31:0] data;
    int low;
    int high;
    int before_clear;
    access_parity(!odd);
    before_clear = underruns_seen;
    reg_write(UNDERRUN_COUNT, 0);
    low = underruns_seen;
    wait_core(1300);
    reg_write(SCRATCH, 32'h1234_5678);
    reset_reg();
    port_return_read(reg_release_time, reg_release_edge);
    wait_core(60);
    high = underruns_seen;
    reg_read(UNDERRUN_COUNT, data);
    if (data[15:0] < high - low || data[15:0] > underruns_seen - before_clear) begin
      fail($sformatf("UNDERRUN_COUNT %0d after a reg reset, expected %0d to %0d", data[15:0],
                     high - low, underruns_seen - before_clear));
    end
  endtask

  task automatic test_reset_reg();
    logic [31:0] data;
    logic [31:0] previous;
    bit done;
    logic [31:0] target;
    power_up();
    load_case("steady");
    configure();
    start_stream(0);
    wait_index(case_first + 100);

    replay_check(1);
    replay_check(0);

    // A write to an unused ring entry at every core-cycle offset of its transfer: it
    // lands once with its own data or not at all, and nothing else changes.
    reg_read(RING_T + 3, previous);
    for (int offset = 0; offset < 32; offset++) begin
      target = 32'h0000_4000 + 32'(offset * 97);
      reg_write(SCRATCH, 32'hFFFF_0000 | offset);
      fork
        begin
          reg_access(1, RING_T + 3, target, data, done, HELD_CYCLES);
        end
        begin
          wait (access_pending);
          #(offset * core_period + 0.5);
          reset_reg();
        end
      join
      port_return_read(reg_release_time, reg_release_edge);
      reg_read(RING_T + 3, data);
      if (data !== target && data !== previous) begin
        fail($sformatf("offset %0d: RING_T[3] reads %h after a reg reset, expected %h or %h",
                       offset, data, previous, target));
      end
      previous = data;
      if (offset % 8 == 7) begin
        reg_expect(RING_T + 0, {16'h0, cfg[24]});
        reg_expect(RING_T + 1, {16'h0, cfg[25]});
        reg_expect(RING_T + 2, {16'h0, cfg[26]});
        reg_expect(SHAPER_TAP + 12'(offset % 24), {16'h0, cfg[offset % 24]});
      end
    end
    reg_expect(CTRL, ENABLE);
    wait_index(pd_index + 200);
    if (restarts != 0) fail("the output stream restarted during reg resets");
  endtask

  // ALL RESETS TOGETHER
  task automatic test_reset_all();
    logic [31:0] data;
    bit done;
    power_up();
    load_case("raw");
    configure();
    start_stream(0);
    wait_index(case_first + 500);

    gap_allowed = 1;
    steady = 0;
    offering = 0;
    ready_forbidden = 1;
    fork
      reset_all();
      begin
        @(posedge rst_reg_n);
        reg_expect(CTRL, 0, 32'hFFFF_FFFF, 0, ACK_CYCLES + PORT_RETURN + 1);
      end
    join
    expect_reset_values();

    // at every core-cycle offset of a write's transfer
    for (int offset = 0; offset < 24; offset++) begin
      fork
        begin
          reg_access(1, RING_T + 2, 32'h0000_5000 + offset, data, done, HELD_CYCLES);
        end
        begin
          wait (access_pending);
          #(offset * core_period + 0.5);
          reset_all();
        end
      join
      reg_read(RING_T + 2, data);
      if (data !== 32'h0000_5000 + offset && data !== 32'h0000_FFFF) begin
        fail($sformatf("offset %0d: RING_T[2] reads %h after all resets", offset, data));
      end
    end

    configure();
    start_stream(0);
    wait_index(case_first + 800);
  endtask

  // CLK_DAC PHASE
  task automatic test_phase();
    real phases [5];
    phases[0] = 0.0;
    phases[1] = 0.003;
    phases[2] = core_period / 2.0;
    phases[3] = core_period - 0.003;
    phases[4] = core_period / 4.0;
    power_up();
    load_case("raw");
    configure();
    for (int k = 0; k < 5; k++) begin
      set_dac_phase(phases[k]);
      start_stream(0);
      wait_index(case_first + 500);
      stop_stream();
    end
  endtask

  // PEAKS
  task automatic test_peaks();
    power_up();
    load_case("peaks");
    configure();
    load_pulse("b020");
    start_stream(CANCEL_EN);
    wait_done();
    wait_core(100);
    expect_peak_counts();
    stop_stream();
    clear_counters();

    load_case("burst");
    configure();
    start_stream(CANCEL_EN);
    wait_done();
    wait_core(100);
    expect_peak_counts();
    status_expect(CPG_IDLE, 1);
    stop_stream();
    clear_counters();

    // error unit at the edges of its rounding, one isolated peak at a time
    load_case("error");
    configure();
    start_stream(CANCEL_EN);
    wait_done();
    wait_core(100);
    expect_peak_counts();
  endtask

  // PULSE TABLE WRITES
  task automatic test_pulse();
    logic [31:0] data;
    int writes;
    real started;
    real took [0:31];
    power_up();
    load_case("pulse");
    $readmemh("tests/cases/pulse_wr.hex", write_mem);
    writes = meta[META_PARAM_C];
    configure();
    load_pulse("b020");
    start_stream(CANCEL_EN);

    // Cancellation goes off while peak A's pulse plays, and the table write that
    // follows must wait for the pulse to end.
    wait_index(meta[META_TRIGGER]);
    reg_write(CTRL, ENABLE);
    for (int k = 0; k < writes; k++) begin
      started = $realtime;
      reg_write(12'(write_mem[2 * k]), write_mem[2 * k + 1], 0, TABLE_CYCLES);
      took[k] = $realtime - started;
      if (k == 0) begin
        status_expect(CPG_IDLE, 1);
      end
    end
    $display("NOTE pulse-table write during the pulse took %0.1f ns, the next one %0.1f ns", took[0],
             took[1]);
    // The first write must have waited for the pulse, or the test missed its window.
    if (took[0] < took[1] + 2 * reg_period) begin
      fail("the first pulse-table write did not wait: the pulse had ended or the write went ahead");
    end
    status_expect(PULSE_WRITE_ERROR, 0);
    reg_write(CTRL, ENABLE | CANCEL_EN);

    // a write while enabled is refused
    reg_write(12'(write_mem[2 * writes]), write_mem[2 * writes + 1]);
    status_expect(PULSE_WRITE_ERROR, 1);
    reg_write(STATUS, 32'h0000_0002);
    status_expect(PULSE_WRITE_ERROR, 0);
    reg_expect(12'(write_mem[2 * writes]), 0);
    if (pd_index > meta[META_PARAM_B] - 120) begin
      fail("pulse test: table writes ran into peak B; the test lost its timing");
    end
    wait_done();
    wait_core(100);
    expect_peak_counts();
  endtask

  // CAPTURE
  task automatic capture_entry(input int entry, input int last_sample, input int pointer);
    logic [31:0] data;
    int age;
    int sample;
    reg_read(CAPTURE + 12'(entry), data);
    age = (pointer - 1 - entry + 4096) % 2048;
    sample = last_sample - age;
    if (sample >= 0 && data !== exp_mem[sample]) begin
      fail($sformatf("capture entry %0d: expected sample %0d %s, got %s", entry, sample,
                     sample_text(exp_mem[sample]), sample_text(data)));
    end
  endtask

  // Finds the last sample written by the stop from capture entry pointer - 1.
  task automatic capture_locate(input int pointer, input int near, output int last_sample);
    logic [31:0] newest [0:3];
    int entry;
    last_sample = -1;
    for (int k = 0; k < 4; k++) begin
      entry = (pointer - 1 - k + 2048) % 2048;
      reg_read(CAPTURE + 12'(entry), newest[k]);
    end
    for (int sample = near - 200; sample < near + 200; sample++) begin
      if (sample >= 3 && sample < case_samples && exp_mem[sample] === newest[0]
          && exp_mem[sample - 1] === newest[1] && exp_mem[sample - 2] === newest[2]
          && exp_mem[sample - 3] === newest[3]) begin
        last_sample = sample;
        break;
      end
    end
    if (last_sample < 0) begin
      fail($sformatf("capture: newest entries match no sample near %0d", near));
    end
  endtask

  task automatic test_capture();
    logic [31:0] data;
    logic [31:0] pointer;
    int last_sample;
    power_up();
    load_case("raw");
    configure();
    start_stream(0);
    wait_index(case_first + 100);

    reg_write(CTRL, ENABLE | CAPTURE_RUN);
    reg_expect(CAPTURE + 12'd0, 0);
    reg_expect(CAPTURE + 12'd2047, 0);
    status_expect(CAPTURE_WRAPPED, 0);
    wait_index(pd_index + 2200);
    status_expect(CAPTURE_WRAPPED, 1);
    reg_expect(CAPTURE + 12'd5, 0);

    reg_write(CTRL, ENABLE);
    reg_read(CAPTURE_POINTER, pointer);
    reg_expect(CAPTURE_POINTER, pointer);
    if (pointer[31:11] != 0) fail($sformatf("CAPTURE_POINTER reads %h", pointer));
    capture_locate(pointer, pd_index, last_sample);
    if (last_sample >= 0) begin
      for (int k = 4; k < 24; k++) capture_entry((pointer - 1 - k + 2048) % 2048, last_sample, pointer);
      for (int k = 0; k < 20; k++) capture_entry((pointer + k) % 2048, last_sample, pointer);
      for (int k = 0; k < 2048; k += 193) capture_entry(k, last_sample, pointer);
    end

    // restart clears the pointer and the wrap flag
    reg_write(CTRL, ENABLE | CAPTURE_RUN);
    status_expect(CAPTURE_WRAPPED, 0);
    reg_read(CAPTURE_POINTER, data);
    if (data > 200) fail($sformatf("CAPTURE_POINTER %0d just after a restart", data));
    reg_expect(CAPTURE + 12'd1, 0);
    wait_core(300);
    reg_write(CTRL, ENABLE);
    reg_read(CAPTURE_POINTER, pointer);
    if (pointer < 300 || pointer > 700) fail($sformatf("CAPTURE_POINTER %0d after about 400 samples", pointer));
    capture_locate(pointer, pd_index, last_sample);
    if (last_sample >= 0) begin
      for (int k = 0; k < 12; k++) capture_entry(k, last_sample, pointer);
      if (pointer > 1) begin
        capture_entry(pointer - 5, last_sample, pointer);
      end
    end
    status_expect(CAPTURE_WRAPPED, 0);
    wait_index(pd_index + 100);

    // the buffers keep their contents through both resets
    stop_stream(0);
    reset_reg();
    for (int k = 0; k < 4; k++) capture_entry(k, last_sample, pointer);
    reset_core();
    reg_expect(CAPTURE_POINTER, 0, 32'hFFFF_FFFF, 0, HELD_CYCLES);
    for (int k = 4; k < 8; k++) capture_entry(k, last_sample, pointer);
  endtask

  // COEFFICIENT SETS AND WRITES IN FLIGHT
  task automatic test_coeffs();
    string names [2];
    names[0] = "b005";
    names[1] = "b035";
    power_up();
    for (int k = 0; k < 2; k++) begin
      load_case({"rolloff_", names[k]});
      configure();
      load_pulse(names[k]);
      clear_counters();
      start_stream(CANCEL_EN);
      wait_done();
      wait_core(100);
      expect_peak_counts();
      stop_stream();
    end

    names[0] = "tapwrite";
    names[1] = "ringwrite";
    for (int k = 0; k < 2; k++) begin
      load_case(names[k]);
      configure();
      start_stream(CANCEL_EN);
      wait_index(meta[META_TRIGGER]);
      reg_write(12'(meta[META_PARAM_A]), meta[META_PARAM_B]);
      wait_done();
      if (var_matched < 0 && errors == 0) begin
        fail($sformatf("%s: the write window was never checked", case_name));
      end
      stop_stream();
    end
  endtask

  // FIFO, UNDERRUNS AND RESTARTS
  task automatic test_fifo();
    logic [31:0] data;
    power_up();
    load_case("underrun");
    configure();
    clear_counters();
    start_stream(0);
    wait_done();
    reg_expect(UNDERRUN_COUNT, meta[META_GAPS], 32'h0000_FFFF);
    status_expect(FIFO_UNDERFLOW, 0);

    // A disable and an enable straight after it: the new session starts once both
    // sides are clear. The zero slots in between leave no known stream to compare.
    pd_mode = PD_IDLE;
    gap_allowed = 1;
    steady = 0;
    reg_write(CTRL, 0, 1);
    reg_write(CTRL, ENABLE);
    wait_dac(RESTART_CYCLES + 8);
    if (pd_valid !== 1'b1) fail("pd_valid not back after a disable and enable in a row");
    status_expect(FIFO_RUNNING, 1);

    // A disable while the session is offered and the reader, held in reset, cannot
    // answer. Nothing may come out, and the next enable starts cleanly.
    stop_stream();
    rst_dac_n = 0;
    ready_forbidden = 0;
    reg_write(CTRL, ENABLE);
    wait_core(40);
    status_expect(FIFO_RUNNING, 0);
    reg_write(CTRL, 0);
    wait_core(20);
    ready_forbidden = 1;
    rst_dac_n = 1;
    wait_dac(RESTART_CYCLES + 8);
    if (pd_valid !== 1'b0) fail("pd_valid high after a session was withdrawn unanswered");
    status_expect(FIFO_RUNNING, 0);

    // disable and enable restart the FIFO
    load_case("raw");
    start_stream(0);
    wait_index(case_first + 300);
    status_expect(FIFO_RUNNING, 1);
    discard_mark();

    // clk_dac stopped: the FIFO overflows and the session restarts. Once the reader has been
    // frozen long enough the writer sees its pointer exactly, so it writes up to 16 samples past
    // the one that the last clk_dac edge put on pd_data.
    gap_allowed = 1;
    dac_stopped = 1;
    wait_core(60);
    if (pd_mode != PD_TRACK) fail("the stream was not tracked when clk_dac stopped");
    stop_write = write_edge(pd_index + FIFO_ENTRIES);
    stop_armed = 1;
    dac_stopped = 0;
    dac_realign = 1;
    wait_dac(40);
    wait_index(last_index + 100);
    status_expect(FIFO_OVERFLOW, 1);
    reg_write(STATUS, 32'h0000_0004);
    status_expect(FIFO_OVERFLOW, 0);
    discard_check("overflow");
    discard_mark();

    // clk_dac ten percent fast: the FIFO runs dry
    fall_rule = FALL_UNDERFLOW;
    dac_period = core_period * 0.9;
    wait_dac(300);
    dac_period = core_period;
    set_dac_phase(core_period / 3.0);
    wait_dac(40);
    wait_index(last_index + 200);
    fall_rule = FALL_UNKNOWN;
    status_expect(FIFO_UNDERFLOW, 1);
    reg_write(STATUS, 32'h0000_0008);
    status_expect(FIFO_UNDERFLOW, 0);
    status_expect(FIFO_OVERFLOW, 0);
    discard_check("underflow");
    $display("NOTE %0d restarts, %0d samples not delivered", restarts, skipped);
  endtask

  // Capture starts with the enable, so capture entry 0 holds the first sample offered while
  // enabled, and every sample from it up to the first one on pd_data was discarded.
  task automatic test_capture_start();
    logic [31:0] data;
    logic [31:0] pointer;
    int near;
    int last_sample;
    int offered_first;
    int counted;
    power_up();
    load_case("raw");
    configure();
    start_stream(CAPTURE_RUN);
    wait_index(case_first + 300);
    reg_write(CTRL, ENABLE);
    near = pd_index;
    reg_read(CAPTURE_POINTER, pointer);
    status_expect(CAPTURE_WRAPPED, 0);
    status_expect(FIFO_RUNNING, 1);
    capture_locate(pointer, near, last_sample);
    reg_read(DISCARD_COUNT, data);
    counted = data[15:0];
    if (restarts != 0) fail("the stream restarted before the discards of its start were counted");
    if (last_sample >= 0) begin
      offered_first = last_sample - int'(pointer) + 1;
      $display("NOTE first sample offered %0d, first on pd_data %0d, DISCARD_COUNT %0d", offered_first,
               session_first, counted);
      if (counted != session_first - offered_first) begin
        fail($sformatf("DISCARD_COUNT %0d at the start of the stream, expected %0d from capture entry 0",
                       counted, session_first - offered_first));
      end
    end
    wait_index(pd_index + 100);
  endtask

  // MAIN
  initial begin : main
    real limit_us;
    errors = 0;
    finished = 0;
    core_cycle = 0;
    dac_cycle = 0;
    underruns_seen = 0;
    transfers = 0;
    core_accesses = 0;
    access_core = 0;
    access_pending = 0;
    core_reset_edges = 0;
    ack_in_core_reset = 0;
    offering = 0;
    slot_locked = 0;
    steady = 0;
    ready_forbidden = 0;
    presenting = 0;
    sym_ptr = 0;
    since_ready = 0;
    case_slots = 0;
    case_samples = 0;
    case_head = 0;
    case_first = 0;
    var_count = 0;
    var_start = 0;
    var_length = 0;
    var_matched = -1;
    pd_mode = PD_IDLE;
    pd_index = 0;
    last_index = 0;
    gap_allowed = 0;
    pd_prev_valid = 0;
    search_count = 0;
    restarts = 0;
    skipped = 0;
    compared = 0;
    last_dac_edge = 0.0;
    max_latency = 0;
    measure_throughput = 0;
    throughput_cycles = 0;
    throughput_valid = 0;
    throughput_done = 0;
    depth = 255;
    holding = 0;
    rdata_seen = 0;
    ack_seen = 0;
    expect_valid = 0;
    invalid_run = 0;
    valid_falls = 0;
    search_lost = 0;
    watch_rise = 0;
    watch_slot = 0;
    rise_time = 0.0;
    slot_time = 0.0;
    last_reg_edge = 0.0;
    dac_stopped = 0;
    dac_realign = 0;
    slot_reference = -1;
    slot_seen_edge = 0;
    rise_edge = 0;
    session_open = 0;
    session_rise = 0;
    session_zeros = 0;
    session_first = 0;
    starts_checked = 0;
    fall_rule = FALL_UNKNOWN;
    stop_armed = 0;
    stop_pending = 0;
    stop_known = 0;
    stop_write = 0;
    discards_exact = 1;
    discards_expected = 0;
    for (int k = 0; k < HISTORY; k++) begin
      core_edge_time[k] = 0.0;
      dac_edge_time[k] = 0.0;
    end
    for (int k = 0; k < MAX_SLOTS; k++) begin
      accepted[k] = 0;
      accept_time[k] = 0.0;
    end

    judging = 0;
    core_reset_held = 0;
    dac_reset_held = 0;
    reg_reset_held = 0;
    rst_core_n = 1;
    rst_dac_n = 1;
    rst_reg_n = 1;
    sym_i = 0;
    sym_q = 0;
    sym_ring = 0;
    sym_valid = 0;
    reg_req = 0;
    reg_we = 0;
    reg_addr = 0;
    reg_wdata = 0;
    test_mode = 0;
    scan_en = 0;
    scan_in = 0;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 13.333;
    dac_period = core_period;
    reg_period = 50.0;
    // clk_dac phase against clk_core, one per run
    case (test_name)
      "workload":   dac_phase = core_period * 0.277;
      "reset_core": dac_phase = core_period * 0.613;
      "reset_dac":  dac_phase = core_period * 0.931;
      "reset_reg":  dac_phase = core_period * 0.152;
      "reset_all":  dac_phase = core_period * 0.449;
      "peaks":      dac_phase = core_period * 0.718;
      "pulse":      dac_phase = core_period * 0.051;
      "capture":    dac_phase = core_period * 0.384;
      "coeffs":     dac_phase = core_period * 0.857;
      "capture_start": dac_phase = core_period * 0.566;
      default:      dac_phase = core_period * 0.5;
    endcase
    if ($value$plusargs("dac_phase_ns=%f", dac_phase)) begin
      $display("NOTE clk_dac phase %0.3f ns from the command line", dac_phase);
    end

    fork
      run_core_clock();
      run_dac_clock();
      run_reg_clock();
    join_none

    limit_us = 3000.0;
    fork
      begin
        #(limit_us * 1000.0);
        $display("ERROR [%s]: watchdog after %0.0f us", test_name, limit_us);
        $display("BENCH FAIL");
        $finish(0);
      end
    join_none

    case (test_name)
      "workload":   test_workload();
      "reset_core": test_reset_core();
      "reset_dac":  test_reset_dac();
      "reset_reg":  test_reset_reg();
      "reset_all":  test_reset_all();
      "phase":      test_phase();
      "peaks":      test_peaks();
      "pulse":      test_pulse();
      "capture":    test_capture();
      "coeffs":     test_coeffs();
      "fifo":       test_fifo();
      "capture_start": test_capture_start();
      default:      fail({"unknown test ", test_name});
    endcase

    $display("NOTE %s: %0d samples compared, %0d symbols accepted, %0d underruns, %0d bridge accesses, %0t ns",
             test_name, compared, transfers, underruns_seen, core_accesses, $time);
    $display("NOTE %s: %0d FIFO starts checked against the write of their fourth sample", test_name,
             starts_checked);
    finished = 1;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish(0);
  end

endmodule
