`timescale 1ns / 1ps
// verilator lint_off ZERODLY

module kainji_eq_tb;

  localparam int MAX_CLOCKS = 65536;
  localparam int MAX_PACKET_WORDS = 16384;
  localparam int MAX_DECISIONS = 65536;
  localparam int MAX_RESPONSES = 16384;
  localparam int WATCHDOG_MARGIN = 2000;
  localparam int DETAIL_LIMIT = 10;

  localparam int INIT_CLOCKS = 256;
  localparam int LATENCY = 281;
  localparam int GUARD_ADVANCES = 24;
  localparam logic [7:0] GUARD_ADDRESS = 8'h08;
  localparam logic [7:0] SOFT_ADDRESS = 8'h02;
  localparam logic [1:0] SOFT_RESET = 2'd2;
  localparam int TIME_MASK = 32'h00FF_FFFF;

  // A flag that is this many pulses overdue is reported as missing, so a flag a few
  // pulses late is still matched to its burst and reported as a latency error.
  localparam int FLAG_SLACK = 64;

  localparam int RSP_MORE = 0;
  localparam int RSP_LAST = 1;
  localparam int RSP_GUARD = 2;
  localparam int RSP_SOFT = 3;

  // dut ports
  logic        clk;
  logic        rst_n;
  logic        scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;
  logic        smp_valid;
  logic [95:0] smp_data;
  logic        dec_valid;
  logic [15:0] dec_data;
  logic [79:0] dec_soft;
  logic        dec_first;
  logic        dec_last;
  logic        pkt_valid;
  logic        pkt_ready;
  logic [31:0] pkt_data;
  logic        pkt_last;
  logic        rsp_valid;
  logic        rsp_ready;
  logic [31:0] rsp_data;
  logic        rsp_last;

  kainji_eq dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .smp_valid (smp_valid),
    .smp_data  (smp_data),
    .dec_valid (dec_valid),
    .dec_data  (dec_data),
    .dec_soft  (dec_soft),
    .dec_first (dec_first),
    .dec_last  (dec_last),
    .pkt_valid (pkt_valid),
    .pkt_ready (pkt_ready),
    .pkt_data  (pkt_data),
    .pkt_last  (pkt_last),
    .rsp_valid (rsp_valid),
    .rsp_ready (rsp_ready),
    .rsp_data  (rsp_data),
    .rsp_last  (rsp_last)
  );

  // case files
  logic [31:0]  count_mem [0:3];
  logic [103:0] stim_mem  [0:MAX_CLOCKS-1];
  logic [95:0]  pkt_mem   [0:MAX_PACKET_WORDS-1];
  logic [103:0] dec_mem   [0:MAX_DECISIONS-1];
  logic [63:0]  rsp_mem   [0:MAX_RESPONSES-1];

  typedef struct packed {
    int start;
    int delimiter;
    int last_word;
    int latency;
  } burst_t;

  // run control
  real   period;
  string test_name;
  string cases_root;
  string case_dir;
  int    clocks;
  int    packet_words;
  int    decision_words;
  int    response_words;
  int    clock;
  int    errors;

  // reset synchronizer mirror
  bit sync_first;
  bit sync_second;
  bit in_reset;
  bit was_in_reset;
  bit armed;
  bit checking;
  int since_reset;

  // advancing cycles and time base
  bit adv;
  bit dec_expected;
  int time_base;
  int pulse_index;
  int advancing_cycles;

  // packet channel
  int          packet_next;
  int          offer_from;
  logic [31:0] packet [0:3];
  int          collected;
  int          packet_size;
  bit          execute_pending;

  // bursts
  burst_t waiting_first [$];
  burst_t waiting_last [$];
  bit     previous_valid;
  int     previous_start;
  int     previous_last;
  int     bursts_seen;
  int     latency_min;
  int     latency_max;

  // decisions and responses
  int          decision_index;
  int          response_index;
  int          response_kinds [$];
  bit          rsp_holding;
  logic [31:0] rsp_held_data;
  logic        rsp_held_last;
  bit          guard_seen;
  int          recall_worst;
  int          writeback_worst;
  logic [1:0]  soft_code;
  logic [1:0]  soft_reads [$];
  logic        first_held;
  logic        last_held;

  function automatic int wrap24(int value);
    logic signed [23:0] bits;
    bits = value[23:0];
    return int'(bits);
  endfunction

  function automatic void mismatch(string text);
    errors++;
    if (errors <= DETAIL_LIMIT)
      $display("MISMATCH clock %0d: %s", clock, text);
    else if (errors == DETAIL_LIMIT + 1)
      $display("further mismatches are only counted");
  endfunction

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("mismatches %0d", errors);
      $display("BENCH FAIL");

      // The simulator stops at the first $error, so it is raised once, after the verdict.
      $error("%0d mismatches", errors);
    end
    $finish;
  endtask

  task automatic abandon(string text);
    errors++;
    $display("%s", text);
    finish_run();
  endtask

  // case loading
  task automatic load_case(output bit loaded);
    int fd;

    loaded = 1'b0;
    case_dir = {cases_root, "/", test_name, "/"};
    fd = $fopen({case_dir, "count.hex"}, "r");
    if (fd == 0) begin
      abandon({"cannot open ", case_dir, "count.hex"});
      return;
    end
    $fclose(fd);
    $readmemh({case_dir, "count.hex"}, count_mem);

    clocks = int'(count_mem[0]);
    packet_words = int'(count_mem[1]);
    decision_words = int'(count_mem[2]);
    response_words = int'(count_mem[3]);
    if (clocks <= 0 || clocks > MAX_CLOCKS || packet_words < 0 || packet_words > MAX_PACKET_WORDS
        || decision_words < 0 || decision_words > MAX_DECISIONS
        || response_words < 0 || response_words > MAX_RESPONSES) begin
      abandon($sformatf("case %s is empty or too large for the bench", test_name));
      return;
    end

    $readmemh({case_dir, "stim.hex"}, stim_mem);
    if (packet_words > 0)
      $readmemh({case_dir, "pkt.hex"}, pkt_mem);
    if (decision_words > 0)
      $readmemh({case_dir, "dec.hex"}, dec_mem);
    if (response_words > 0)
      $readmemh({case_dir, "rsp.hex"}, rsp_mem);
    loaded = 1'b1;
  endtask

  // inputs for the current clock
  task automatic drive_clock();
    logic [95:0] word;

    {rsp_ready, rst_n, smp_valid, smp_data} = stim_mem[clock][98:0];

    word = packet_next < packet_words ? pkt_mem[packet_next] : '0;
    if (packet_next < packet_words && clock >= offer_from && clock >= int'(word[63:40])) begin
      pkt_valid = 1'b1;
      pkt_data = word[31:0];
      pkt_last = word[32];
    end else begin
      pkt_valid = 1'b0;
      pkt_data = '0;
      pkt_last = 1'b0;
    end
  endtask

  // announcement checks in the execute clock
  task automatic announce(logic [31:0] header, logic [31:0] body);
    int     lane;
    int     start;
    int     preamble;
    int     payload;
    int     lead;
    int     previous_lead;
    burst_t burst;

    lane = int'(header[27:24]);
    start = int'(header[23:0]);
    preamble = int'(body[23:16]);
    payload = int'(body[15:0]);
    lead = (start - time_base) & TIME_MASK;

    if (previous_valid && wrap24(time_base - previous_last) > 0)
      previous_valid = 1'b0;

    // bad, late, far
    if (preamble < 16 || payload < 2)
      return;
    if (lead < 16 || lead > (1 << 23))
      return;

    // order, overlap
    // A running burst's start lies behind T and reads a lead above 2^23, so only a burst
    // still waiting to start can put an announcement out of order.
    if (previous_valid) begin
      previous_lead = (previous_start - time_base) & TIME_MASK;
      if (previous_lead <= (1 << 23) && lead < previous_lead)
        return;
      if (wrap24(previous_last - start) >= 0)
        return;
    end


    // accepted
    burst.start = start;
    burst.delimiter = (start + preamble) & TIME_MASK;
    burst.last_word = (burst.delimiter + payload - (lane == 0 ? 1 : 0)) & TIME_MASK;
    burst.latency = 0;
    waiting_first.push_back(burst);
    previous_valid = 1'b1;
    previous_start = burst.start;
    previous_last = burst.last_word;
  endtask

  task automatic execute_packet();
    logic [3:0] kind;
    logic [7:0] address;

    kind = packet[0][31:28];
    address = packet[0][7:0];
    case (kind)
      4'd1: if (packet_size == 2) announce(packet[0], packet[1]);
      4'd2: if (packet_size == 2 && address == SOFT_ADDRESS) soft_code = packet[1][1:0];
      4'd3: if (packet_size == 1) begin
        if (address == GUARD_ADDRESS) begin
          response_kinds.push_back(RSP_GUARD);
        end else if (address == SOFT_ADDRESS) begin
          response_kinds.push_back(RSP_SOFT);
          soft_reads.push_back(soft_code);
        end else begin
          response_kinds.push_back(RSP_LAST);
        end
      end
      4'd5: if (packet_size == 1) begin
        response_kinds.push_back(RSP_MORE);
        response_kinds.push_back(RSP_LAST);
      end
      default: ;
    endcase
  endtask

  task automatic take_packet_word();
    logic [95:0] word;

    word = pkt_mem[packet_next];
    if (clock != int'(word[87:64]))
      mismatch($sformatf("packet word %0d taken, expected in clock %0d", packet_next, word[87:64]));
    packet_next++;
    offer_from = clock + 1;

    // words taken while the decoder is held in reset are lost
    if (!armed || in_reset)
      return;
    if (collected < 4)
      packet[collected] = word[31:0];
    collected++;
    if (word[32]) begin
      packet_size = collected;
      collected = 0;
      execute_pending = 1'b1;
    end
  endtask

  // burst flags and latency
  task automatic record_latency(int latency);
    if (latency != LATENCY)
      mismatch($sformatf("latency %0d advancing cycles, expected %0d", latency, LATENCY));
    if (bursts_seen == 0) begin
      latency_min = latency;
      latency_max = latency;
    end else if (latency != latency_min || latency != latency_max) begin
      mismatch($sformatf("latency %0d differs from earlier bursts (%0d)", latency, latency_min));
    end
    if (latency < latency_min)
      latency_min = latency;
    if (latency > latency_max)
      latency_max = latency;
    bursts_seen++;
  endtask

  // A far announcement leads by up to 2^23 words, so only a word behind the pulse count
  // by less than that can be overdue.
  function automatic bit overdue(int word, int latency);
    int behind;

    behind = pulse_index - word + 1;
    return behind > latency + FLAG_SLACK && behind < (1 << 22);
  endfunction

  task automatic check_flags();
    burst_t burst;
    int     latency;

    if (dec_first) begin
      if (waiting_first.size() == 0) begin
        mismatch($sformatf("dec_first on pulse %0d with no accepted burst", pulse_index));
      end else begin
        burst = waiting_first.pop_front();
        burst.latency = wrap24(pulse_index - burst.delimiter) + 1;
        record_latency(burst.latency);
        waiting_last.push_back(burst);
      end
    end else if (waiting_first.size() > 0 && overdue(waiting_first[0].delimiter, LATENCY)) begin
      mismatch($sformatf("no dec_first for delimiter word %0d", waiting_first[0].delimiter));
      void'(waiting_first.pop_front());
    end

    if (dec_last) begin
      if (waiting_last.size() == 0) begin
        mismatch($sformatf("dec_last on pulse %0d with no burst open", pulse_index));
      end else begin
        burst = waiting_last.pop_front();
        latency = wrap24(pulse_index - burst.last_word) + 1;
        if (latency != burst.latency)
          mismatch($sformatf("dec_last of last word %0d after %0d cycles, dec_first after %0d",
                             burst.last_word, latency, burst.latency));
      end
    end else if (waiting_last.size() > 0
                 && overdue(waiting_last[0].last_word, waiting_last[0].latency)) begin
      mismatch($sformatf("no dec_last for last word %0d", waiting_last[0].last_word));
      void'(waiting_last.pop_front());
    end
  endtask

  // soft values within -15..15, signed as their decisions
  task automatic check_soft_range();
    logic signed [4:0] value;

    for (int lane = 0; lane < 16; lane++) begin
      value = dec_soft[lane*5 +: 5];
      if (dec_data[lane] ? value < 0 : (value >= 0 || value == -16))
        mismatch($sformatf("dec pulse %0d lane %0d soft value %0d with decision %b",
                           decision_index, lane, value, dec_data[lane]));
    end
  endtask

  task automatic check_decision();
    logic [103:0] expected;

    if (decision_index < decision_words) begin
      expected = dec_mem[decision_index];
      if (dec_first !== expected[96] || dec_last !== expected[97])
        mismatch($sformatf("dec pulse %0d first/last %b%b, expected %b%b", decision_index,
                           dec_first, dec_last, expected[96], expected[97]));
      if (expected[98] && dec_data !== expected[15:0])
        mismatch($sformatf("dec pulse %0d dec_data %h, expected %h", decision_index,
                           dec_data, expected[15:0]));
      if (expected[98] && dec_soft !== expected[95:16])
        mismatch($sformatf("dec pulse %0d dec_soft %h, expected %h", decision_index,
                           dec_soft, expected[95:16]));
      if (expected[98])
        check_soft_range();
    end else if (decision_index == decision_words) begin
      mismatch($sformatf("more than %0d dec pulses", decision_words));
    end
    decision_index++;

    check_flags();
    pulse_index++;
  endtask

  // responses
  task automatic take_guard(logic [31:0] value);
    int recall;
    int writeback;

    recall = int'(value[7:0]);
    writeback = int'(value[15:8]);
    if (recall > GUARD_ADVANCES)
      mismatch($sformatf("GUARD recall time %0d exceeds the guard", recall));
    if (writeback > GUARD_ADVANCES)
      mismatch($sformatf("GUARD writeback time %0d exceeds the guard", writeback));
    if (recall > recall_worst)
      recall_worst = recall;
    if (writeback > writeback_worst)
      writeback_worst = writeback;
    guard_seen = 1'b1;
  endtask

  task automatic check_soft_read(logic [31:0] value, logic [1:0] code);
    if (value !== {30'd0, code})
      mismatch($sformatf("SOFT read %h, expected %0d from the writes since reset", value, code));
  endtask

  task automatic check_response();
    logic [63:0] expected;
    int          kind;

    if (response_index < response_words) begin
      expected = rsp_mem[response_index];
      if (rsp_data !== expected[31:0] || rsp_last !== expected[32])
        mismatch($sformatf("response %0d is %h last %b, expected %h last %b", response_index,
                           rsp_data, rsp_last, expected[31:0], expected[32]));
      if (clock != int'(expected[63:40]))
        mismatch($sformatf("response %0d taken, expected in clock %0d", response_index, expected[63:40]));
    end else if (response_index == response_words) begin
      mismatch($sformatf("more than %0d response words", response_words));
    end
    response_index++;

    if (response_kinds.size() == 0) begin
      mismatch("response word with no read outstanding");
      return;
    end
    kind = response_kinds.pop_front();
    if (rsp_last !== (kind != RSP_MORE))
      mismatch($sformatf("rsp_last %b, expected %0d for this read", rsp_last, kind != RSP_MORE));
    if (kind == RSP_GUARD)
      take_guard(rsp_data);
    if (kind == RSP_SOFT)
      check_soft_read(rsp_data, soft_reads.pop_front());
  endtask

  // outputs and handshakes as they are just before the edge
  task automatic observe_clock();
    bit transfer;

    in_reset = !sync_second;
    if (in_reset)
      armed = 1'b1;

    // dec_valid is a plain register and shows the cycle before reset once more, while
    // pkt_ready and rsp_valid are blocked from the first reset clock.
    if (checking) begin
      if (dec_valid !== dec_expected)
        mismatch($sformatf("dec_valid %b, expected %b", dec_valid, dec_expected));
      if (in_reset && pkt_ready !== 1'b0)
        mismatch("pkt_ready high in reset");
      else if (!in_reset && since_reset < INIT_CLOCKS && pkt_ready !== 1'b0)
        mismatch($sformatf("pkt_ready high in clock %0d after reset", since_reset));
      if (in_reset && rsp_valid !== 1'b0)
        mismatch("rsp_valid high in reset");

      if (rsp_holding && !in_reset) begin
        if (rsp_valid !== 1'b1)
          mismatch("rsp_valid dropped before the transfer");
        else if (rsp_data !== rsp_held_data || rsp_last !== rsp_held_last)
          mismatch("rsp_data or rsp_last changed while stalled");
      end
      rsp_holding = rsp_valid === 1'b1 && rsp_ready === 1'b0 && !in_reset;
      rsp_held_data = rsp_data;
      rsp_held_last = rsp_last;

      // burst marks between pulses
      if (dec_valid !== 1'b1 && (dec_first !== first_held || dec_last !== last_held))
        mismatch($sformatf("dec_first/dec_last %b%b between pulses, expected %b%b", dec_first,
                           dec_last, first_held, last_held));

      if (dec_valid === 1'b1)
        check_decision();
      if (rsp_valid === 1'b1 && rsp_ready === 1'b1)
        check_response();
    end

    if (in_reset) begin
      first_held = 1'b0;
      last_held = 1'b0;
    end else if (dec_valid === 1'b1) begin
      first_held = dec_first;
      last_held = dec_last;
    end

    // packets
    if (execute_pending) begin
      execute_pending = 1'b0;
      if (!in_reset)
        execute_packet();
    end
    if (pkt_valid === 1'b1 && pkt_ready === 1'b1)
      take_packet_word();

    // samples and time base
    transfer = armed && !in_reset && smp_valid;
    if (checking && adv && !in_reset && clock < clocks - 1)
      advancing_cycles++;
    dec_expected = adv && !in_reset;
    time_base = in_reset ? 0 : (time_base + int'(adv)) & TIME_MASK;
    adv = transfer;

    // reset
    if (in_reset) begin
      since_reset = 0;
      pulse_index = 0;
      collected = 0;
      execute_pending = 1'b0;
      previous_valid = 1'b0;
      waiting_first.delete();
      waiting_last.delete();
      response_kinds.delete();
      soft_reads.delete();
      soft_code = SOFT_RESET;
    end else begin
      since_reset++;
    end

    was_in_reset = in_reset;
    checking = armed;
    sync_second = sync_first;
    sync_first = rst_n;
  endtask

  task automatic run_case();
    for (clock = 0; clock < clocks; clock++) begin
      drive_clock();
      #(period / 2.0);
      observe_clock();
      clk = 1'b1;
      #(period / 2.0);
      clk = 1'b0;
    end
  endtask

  task automatic report_figures();
    int symbols;

    if (bursts_seen == 0)
      return;
    if (advancing_cycles > 0) begin
      symbols = 16 * decision_index;
      if (symbols % advancing_cycles == 0)
        $display("FIGURE symbols_per_advance %0d", symbols / advancing_cycles);
      else
        $display("FIGURE symbols_per_advance %0.3f", real'(symbols) / real'(advancing_cycles));
    end
    $display("FIGURE latency_advances %0d", latency_max);
    $display("FIGURE latency_spread_advances %0d", latency_max - latency_min);
    if (guard_seen)
      $display("FIGURE recall_advances %0d", recall_worst > writeback_worst ? recall_worst : writeback_worst);
  endtask

  initial begin
    bit loaded;

    // Every variable is set here, because gate-level runs start the bench's own
    // state from random values as well.
    clk = 1'b0;
    rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    smp_valid = 1'b0;
    smp_data = '0;
    pkt_valid = 1'b0;
    pkt_data = '0;
    pkt_last = 1'b0;
    rsp_ready = 1'b0;

    // The mirror starts out of reset and nothing is judged until it has seen the block
    // enter reset.
    clock = 0;
    errors = 0;
    sync_first = 1'b1;
    sync_second = 1'b1;
    in_reset = 1'b0;
    was_in_reset = 1'b0;
    armed = 1'b0;
    checking = 1'b0;
    since_reset = 0;
    adv = 1'b0;
    dec_expected = 1'b0;
    time_base = 0;
    pulse_index = 0;
    advancing_cycles = 0;
    packet_next = 0;
    offer_from = 0;
    collected = 0;
    packet_size = 0;
    execute_pending = 1'b0;
    previous_valid = 1'b0;
    previous_start = 0;
    previous_last = 0;
    bursts_seen = 0;
    latency_min = 0;
    latency_max = 0;
    decision_index = 0;
    response_index = 0;
    rsp_holding = 1'b0;
    rsp_held_data = '0;
    rsp_held_last = 1'b0;
    guard_seen = 1'b0;
    recall_worst = 0;
    writeback_worst = 0;
    soft_code = SOFT_RESET;
    first_held = 1'b0;
    last_held = 1'b0;

    period = 1.0;
    void'($value$plusargs("period_ns=%f", period));
    cases_root = "tests/cases";
    void'($value$plusargs("cases=%s", cases_root));
    test_name = "";
    if (!$value$plusargs("test=%s", test_name)) begin
      abandon("no +test=NAME given");
    end else begin
      load_case(loaded);
      if (loaded) begin
        fork
          run_case();
          begin
            #((clocks + WATCHDOG_MARGIN) * period);
            mismatch($sformatf("watchdog: still running after %0d clocks", clocks + WATCHDOG_MARGIN));
          end
        join_any

        // totals
        if (decision_index != decision_words)
          mismatch($sformatf("%0d dec pulses, expected %0d", decision_index, decision_words));
        if (response_index != response_words)
          mismatch($sformatf("%0d response words, expected %0d", response_index, response_words));
        if (packet_next != packet_words)
          mismatch($sformatf("%0d packet words taken, expected %0d", packet_next, packet_words));

        report_figures();
        finish_run();
      end
    end
  end

endmodule
