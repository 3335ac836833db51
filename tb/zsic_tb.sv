module zsic_tb;
  import zsic_pkg::*;
  import zsic_tb_pkg::*;

  logic tx_valid = 1'b0;
  logic tx_ready;
  logic [31:0] tx_data = '0;
  logic tx_first = 1'b0;
  logic bt_valid;
  logic bt_ready = 1'b0;
  logic [127:0] bt_data;
  logic bt_first;
  logic pb_valid = 1'b0;
  logic pb_ready;
  logic [95:0] pb_data = '0;
  logic pb_first = 1'b0;
  logic [3:0] pb_symbol = '0;
  logic rx_valid = 1'b0;
  logic rx_ready;
  logic [127:0] rx_data = '0;
  logic [9:0] rx_tone = '0;
  logic rx_first = 1'b0;
  logic [3:0] rx_symbol = '0;
  logic cl_valid;
  logic cl_ready = 1'b0;
  logic [127:0] cl_data;
  logic [9:0] cl_tone;
  logic cl_first;
  logic [3:0] cl_symbol;
  logic csr_req = 1'b0;
  logic csr_we = 1'b0;
  logic [15:0] csr_addr = '0;
  logic [31:0] csr_wdata = '0;
  logic csr_ack;
  logic [31:0] csr_rdata;
  logic ref_clk = 1'b0;
  logic core_clk_out;
  logic rst_n = 1'b0;
  logic reg_clk = 1'b0;
  logic reg_rst_n = 1'b0;
  logic scan_clk = 1'b0;
  logic scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;
  logic test_mode = 1'b0;

  zsic dut (.*);

  // the register port runs on scan_clk in test mode
  logic port_clk;

  assign port_clk = test_mode ? scan_clk : reg_clk;

  // clocks
  // +period_ns is not read: the bench also runs for each partition, whose first clock is its own
  // 1.0 ns clk, and that clock comes from the PLL at the 38.4 MHz reference given here
  real ref_period_ns = 26.042;

  initial begin
    forever #(ref_period_ns / 2.0) ref_clk = ~ref_clk;
  end

  // reg_clk is held low in test mode, so that the register port can only work on scan_clk
  initial forever #(REG_PERIOD_NS / 2.0) reg_clk = !reg_clk && !test_mode;

  initial forever #(SCAN_PERIOD_NS / 2.0) scan_clk = ~scan_clk;

  longint cycle = 0;

  always @(posedge core_clk_out) cycle <= cycle + 1;

  // register clock edges of power-up
  int register_edges = 0;

  always @(posedge port_clk) begin
    if (register_edges < POWER_UP_RUN_EDGES)
      register_edges++;
  end

  // core clock period, from the PLL_CTRL and PLL_FRAC defaults, or scan_clk in test mode
  real core_period_ns = 1.0;
  realtime core_edge = 0.0;
  int core_periods = 0;

  // set while PLL_CTRL.ENABLE is low, until the first edge after it is set again
  bit clock_stopped = 1'b0;

  always @(posedge core_clk_out) begin
    realtime period;

    if (core_edge == 0.0 && !test_mode && register_edges < POWER_UP_RUN_EDGES)
      fail($sformatf("core_clk_out started after %0d register clock edges, before core_run was low", register_edges));
    period = $realtime - core_edge;
    if (monitors_on && core_edge > 0.0) begin
      if (period < core_period_ns * (1.0 - PERIOD_TOLERANCE) || period > core_period_ns * (1.0 + PERIOD_TOLERANCE))
        fail($sformatf("core_clk_out period %0.4f ns, expected %0.4f ns", period, core_period_ns));
      if (test_mode && scan_clk !== 1'b1)
        fail("core_clk_out rose apart from scan_clk in test mode");
      core_periods++;
    end
    core_edge = $realtime;
  end

  // the PLL output starts before lock, which takes 32 reference cycles
  always @(posedge port_clk) begin
    if (monitors_on && !clock_stopped && $realtime - (core_edge > 0.0 ? core_edge : 1000.0) > 4 * core_period_ns + REG_PERIOD_NS) begin
      fail($sformatf("no core_clk_out edge since %t", core_edge));
      core_edge = $realtime;
    end
  end

  // run selection and data
  string test = "workload";
  string traffic = "base";
  string expected_name = "base";
  int seed = 1;
  int errors = 0;
  bit monitors_on = 1'b0;
  bit finishing = 1'b0;

  // Stream ports are sampled at a falling edge of core_clk_out for the rising edge that follows.
  // Until the core reset synchronizer and the register after it are loaded the ports show their
  // power-up state, so a handshake at one of the first power_up_edges rising edges is neither counted
  // nor judged.
  int power_up_edges = POWER_UP_SYNC_EDGES;
  logic ports_live;
  logic ports_judged;

  assign ports_live = cycle >= power_up_edges;
  assign ports_judged = monitors_on && ports_live;

  // design assertions
  // These are off until a stream port first reads ready after the power-up edges, which is once the
  // core has left its first reset. Before that a partition's pipelined rst_n can read high while its
  // registers hold their power-up state. Later resets leave them on.
  initial begin
    $assertoff;
    do
      @(negedge core_clk_out);
    while (!ports_live || (tx_ready | pb_ready | rx_ready) !== 1'b1);
    $asserton;
  end

  logic [162:0] rx_words [RX_MAX];
  logic [100:0] pb_words [PB_MAX];
  logic [127:0] cl_expected [RX_MAX];
  logic [32:0] tx_words [TX_MAX];
  logic [127:0] bt_expected [TX_MAX];
  logic [127:0] bt_expected_after_reset [TX_MAX];
  logic [127:0] checkpoints [CHECK_MAX];
  logic [31:0] settings [SETTING_WORDS];

  task automatic fail(input string message);
    errors++;
    // the verdicts at the end are printed whatever came before them
    if (errors <= 60 || finishing)
      $display("ERROR at %t, core cycle %0d: %s", $realtime, cycle, message);
  endtask

  // marker mismatches are all counted, and only the first few are printed
  int marker_errors = 0;

  task automatic marker_fail(input string message);
    marker_errors++;
    if (marker_errors <= MARKER_REPORTS)
      fail(message);
  endtask

  function automatic bit offer(input int percent);
    return percent >= 100 || int'($urandom_range(99)) < percent;
  endfunction

  // scripted stalls and gaps
  // Windows are in core clock edges, [from, until). A sink's ready is low in its window. A source
  // raises no new word in its window, which a requested gap opens at an edge from gap_after at
  // which the source is free to send, so that its valid really drops for that many cycles. That
  // edge has the requested phase if the port takes a word at the phase before it within
  // PHASE_SEARCH_CYCLES, and is otherwise the first free edge. Admission runs on a free-running
  // phase, so the edge count modulo the tone interval gives every phase of it.
  longint stall_from [STREAMS] = '{default: 0};
  longint stall_until [STREAMS] = '{default: 0};
  longint gap_after [STREAMS] = '{default: 0};
  int gap_length [STREAMS] = '{default: 0};
  int gap_phase [STREAMS] = '{default: 0};
  int gaps_placed [STREAMS][TONE_CYCLES][GAP_LENGTHS];
  bit toggling [STREAMS] = '{default: 1'b0};
  longint toggle_start [STREAMS] = '{default: 0};
  bit toggle_low [TOGGLE_PERIOD];
  bit cl_third = 1'b0;
  bit scripted = 1'b0;
  string stream_names [STREAMS] = '{"tx_", "pb_", "rx_", "bt_", "cl_"};

  initial begin
    int position;

    position = 0;
    for (int combination = 0; combination < TOGGLE_COMBINATIONS; combination++) begin
      for (int run = 0; run < 4; run++) begin
        repeat (combination[run] ? 2 : 1) begin
          toggle_low[position] = run % 2 == 0;
          position++;
        end
      end
    end
    while (position < TOGGLE_PERIOD)
      toggle_low[position++] = 1'b0;
    for (int stream = 0; stream < STREAMS; stream++)
      for (int phase = 0; phase < TONE_CYCLES; phase++)
        for (int length = 0; length < GAP_LENGTHS; length++)
          gaps_placed[stream][phase][length] = 0;
  end

  function automatic bit sink_low(input int stream, input longint at);
    if (at >= stall_from[stream] && at < stall_until[stream])
      return 1'b1;
    if (toggling[stream] && at >= toggle_start[stream] && toggle_low[(at - toggle_start[stream]) % TOGGLE_PERIOD])
      return 1'b1;
    return stream == STREAM_CL && cl_third && at % TONE_CYCLES != 0;
  endfunction

  // called only where the source would otherwise raise its valid for edge at
  function automatic bit source_held(input int stream, input longint at);
    if (gap_length[stream] != 0 && at >= gap_after[stream]
        && (at % TONE_CYCLES == gap_phase[stream] || at >= gap_after[stream] + PHASE_SEARCH_CYCLES)) begin
      stall_from[stream] = at;
      stall_until[stream] = at + gap_length[stream];
      gaps_placed[stream][at % TONE_CYCLES][gap_length[stream] - 1]++;
      gap_length[stream] = 0;
    end
    return at >= stall_from[stream] && at < stall_until[stream];
  endfunction

  // transmit samples and basis terms
  int tx_count = 0;
  int tx_sent = 0;
  int tx_percent = 100;
  bit tx_enable = 1'b0;
  bit tx_paced = 1'b0;
  int tx_pace = 0;
  bit tx_fire = 1'b0;
  bit tx_after_reset = 1'b1;
  int tx_refused = 0;
  int bt_percent = 100;
  int bt_count = 0;
  int bt_marked = 0;

  typedef struct {
    int index;
    bit after_reset;
    bit first;
  } sample_t;

  sample_t bt_queue [$];

  always @(negedge core_clk_out) begin
    if (tx_fire) begin
      bt_queue.push_back('{tx_sent, tx_after_reset, tx_first});
      tx_after_reset = 1'b0;
      tx_sent++;
      tx_valid = 1'b0;
    end

    if (tx_paced && tx_pace < 200000)
      tx_pace += 12288;

    if (!tx_valid && tx_enable && tx_sent < tx_count && !source_held(STREAM_TX, cycle + 1)) begin
      if (tx_paced ? tx_pace >= 100000 : offer(tx_percent)) begin
        if (tx_paced)
          tx_pace -= 100000;
        tx_valid = 1'b1;
        {tx_first, tx_data} = tx_words[tx_sent];
      end
    end
    tx_fire = tx_valid && tx_ready && ports_live;
    tx_refused = (tx_valid && !tx_ready && ports_live) ? tx_refused + 1 : 0;
  end

  // counted at the edges themselves, since the two streams are driven in separate blocks
  int tx_outstanding = 0;
  int tx_outstanding_max = 0;

  always @(posedge core_clk_out) begin
    if (cycle >= power_up_edges) begin
      tx_outstanding += int'(tx_valid && tx_ready) - int'(bt_valid && bt_ready);
      if (tx_outstanding > tx_outstanding_max)
        tx_outstanding_max = tx_outstanding;
      if (monitors_on && tx_outstanding > TX_OUTSTANDING_MAX)
        fail($sformatf("%0d samples outstanding at tx_ and bt_, more than %0d", tx_outstanding, TX_OUTSTANDING_MAX));
    end
  end

  always @(negedge core_clk_out) begin
    sample_t sample;
    logic [127:0] expected;

    bt_ready = !sink_low(STREAM_BT, cycle + 1) && offer(bt_percent);
    if (ports_judged && bt_valid && bt_ready) begin
      if (bt_queue.size() == 0) begin
        fail("bt_ word with no transmit sample");
      end else begin
        sample = bt_queue.pop_front();
        expected = sample.after_reset ? bt_expected_after_reset[sample.index] : bt_expected[sample.index];
        if (bt_data !== expected)
          fail($sformatf("bt_data of sample %0d is %h, expected %h", sample.index, bt_data, expected));
        if (bt_first !== sample.first)
          marker_fail($sformatf("bt_first of sample %0d is %b, expected %b", sample.index, bt_first, sample.first));
        bt_count++;
        bt_marked += sample.first;
      end
    end
  end

  // per-tone basis vectors
  int pb_count = 0;
  int pb_sent = 0;
  int pb_percent = 100;
  bit pb_enable = 1'b0;
  bit pb_fire = 1'b0;
  int pb_blocked = 0;

  // stalls are counted from the first tone of the steady window, and the count at its last tone kept
  bit steady_open = 1'b0;
  longint pb_stalls = 0;
  longint pb_stalls_steady = 0;

  // the vector at pb_hold_at waits until the tone at pb_hold_until has been accepted and
  // LEAD_CYCLES have passed
  int pb_hold_at = -1;
  int pb_hold_until = -1;
  longint pb_release = -1;
  int pb_catch_at = -1;
  longint pb_held_accepted = -1;
  longint pb_catch_accepted = -1;
  longint pb_dropped_by = -1;

  always @(negedge core_clk_out) begin
    bit held;

    if (pb_fire) begin
      if (pb_sent == pb_hold_at)
        pb_held_accepted = cycle;
      if (pb_sent == pb_catch_at - 1)
        pb_dropped_by = cycle;
      if (pb_sent == pb_catch_at)
        pb_catch_accepted = cycle;
      pb_sent++;
      pb_valid = 1'b0;
    end

    held = pb_sent == pb_hold_at && (pb_release < 0 || cycle < pb_release);
    if (!pb_valid && pb_enable && pb_sent < pb_count && !held && !source_held(STREAM_PB, cycle + 1)
        && offer(pb_percent)) begin
      pb_valid = 1'b1;
      {pb_first, pb_symbol, pb_data} = pb_words[pb_sent];
    end
    pb_fire = pb_valid && pb_ready && ports_live;
    pb_blocked = (pb_valid && !pb_ready) ? pb_blocked + 1 : 0;
    if (steady_open && pb_valid && !pb_ready)
      pb_stalls++;
  end

  // received tones
  int rx_count = 0;
  int rx_sent = 0;
  int rx_limit = 0;
  int rx_percent = 100;
  bit rx_enable = 1'b0;
  bit rx_fire = 1'b0;
  int rx_refused = 0;

  typedef struct {
    int position;
    longint accepted;
    bit seen;
  } tone_t;

  tone_t cl_queue [$];

  longint rx_hold_accepted = -1;
  int rx_catch_at = -1;
  longint rx_catch_accepted = -1;

  // symbols received whole in stride order, and the cycles from their first tone to their last
  bit stride_run = 1'b0;
  longint stride_start = 0;
  int stride_symbols = 0;
  longint stride_cycles = 0;

  always @(negedge core_clk_out) begin
    int slot;

    // the handshake edge has already been counted in cycle by this falling edge
    if (rx_fire) begin
      cl_queue.push_back('{rx_sent, cycle, 1'b0});
      if (rx_sent == pb_hold_until) begin
        rx_hold_accepted = cycle;
        pb_release = cycle + LEAD_CYCLES - 1;
      end
      if (rx_sent == rx_catch_at)
        rx_catch_accepted = cycle;

      slot = rx_sent % TONES;
      if (slot == 0) begin
        stride_run = 1'b1;
        stride_start = cycle;
      end
      if (int'(rx_tone) != (slot % GROUPS) * GROUP_TONES + slot / GROUPS)
        stride_run = 1'b0;
      if (slot == TONES - 1 && stride_run) begin
        stride_symbols++;
        stride_cycles += cycle - stride_start;
        $display("stride symbol at tone %0d: %0d cycles over %0d tone intervals", rx_sent - slot,
                 cycle - stride_start, TONES - 1);
      end

      rx_sent++;
      rx_valid = 1'b0;
    end

    if (!rx_valid && rx_enable && rx_sent < rx_count && rx_sent < rx_limit
        && pb_sent >= int'(rx_words[rx_sent][162:143]) && !source_held(STREAM_RX, cycle + 1) && offer(rx_percent)) begin
      rx_valid = 1'b1;
      {rx_first, rx_symbol, rx_tone, rx_data} = rx_words[rx_sent][142:0];
    end
    rx_fire = rx_valid && rx_ready && ports_live;
    rx_refused = (rx_valid && !rx_ready && ports_live) ? rx_refused + 1 : 0;
  end

  // cleaned tones
  int cl_percent = 100;
  bit cl_hold = 1'b0;
  int cl_count = 0;
  int latency_max = 0;
  int steady_from = 0;
  longint steady_first = 0;
  longint steady_last = 0;
  int steady_tones = 0;
  longint progress = 0;

  always @(negedge core_clk_out) begin
    int latency;
    tone_t tone;

    cl_ready = !cl_hold && !sink_low(STREAM_CL, cycle + 1) && offer(cl_percent);
    if (ports_judged && cl_valid) begin
      if (cl_queue.size() == 0) begin
        fail("cl_valid with no received tone in flight");
      end else begin
        if (!cl_queue[0].seen) begin
          cl_queue[0].seen = 1'b1;
          latency = int'(cycle - cl_queue[0].accepted);
          if (cl_queue[0].position >= steady_from && latency > latency_max)
            latency_max = latency;
        end
        if (cl_ready) begin
          tone = cl_queue.pop_front();
          if (cl_data !== cl_expected[tone.position])
            fail($sformatf("cl_data of tone %0d (symbol %0d, tone index %0d) is %h, expected %h",
                           tone.position, rx_words[tone.position][141:138], rx_words[tone.position][137:128],
                           cl_data, cl_expected[tone.position]));
          if ({cl_first, cl_symbol, cl_tone} !== rx_words[tone.position][142:128])
            marker_fail($sformatf("markers of tone %0d are first %b symbol %0d tone %0d, expected first %b symbol %0d tone %0d",
                                  tone.position, cl_first, cl_symbol, cl_tone, rx_words[tone.position][142],
                                  rx_words[tone.position][141:138], rx_words[tone.position][137:128]));
          if (tone.position == steady_from) begin
            steady_first = cycle + 1;
            steady_open = 1'b1;
          end
          if (tone.position > steady_from) begin
            steady_last = cycle + 1;
            steady_tones = tone.position - steady_from;
            pb_stalls_steady = pb_stalls;
          end
          cl_count++;
          progress = cycle;
        end
      end
    end
  end

  // core reset windows
  // pll_off stands for the PLL being unlocked at power-up or stopped by ENABLE, until LOCK reads 1
  logic reset_source;
  bit pll_off = 1'b1;
  realtime reset_from = 0.0;
  realtime reset_until = 0.0;
  realtime reset_released = 0.0;
  realtime reset_fell = 0.0;

  assign reset_source = !rst_n || !reg_rst_n || (pll_force_unlock && !test_mode) || pll_off;

  // called by the reset tasks just before they drive a source low or high
  function automatic void source_falls();
    if (!reset_source) begin
      reset_fell = $realtime;
      reset_from = $realtime + CORE_RESET_ENTRY_NS;
    end
  endfunction

  function automatic void source_rises(input real exit_ns = CORE_RESET_EXIT_NS);
    reset_released = $realtime;
    reset_until = $realtime + exit_ns;
  endfunction

  always @(posedge port_clk) begin
    if (pll_force_unlock && !test_mode)
      source_rises(LOCK_RESET_EXIT_NS);
  end

  // Tones and samples still in flight when the core is surely in reset are lost, so the queues
  // are emptied in every cycle of that window.
  always @(negedge core_clk_out) begin
    if ($realtime >= reset_from && (reset_source || $realtime < reset_until)) begin
      cl_queue.delete();
      bt_queue.delete();
      tx_outstanding = 0;
      tx_after_reset = 1'b1;
      if (ports_judged && (tx_ready || pb_ready || rx_ready || bt_valid || cl_valid)) begin
        if (reset_source)
          fail($sformatf("stream port active %0.1f ns after a core reset source fell (tx_ready %b pb_ready %b rx_ready %b bt_valid %b cl_valid %b)",
                         $realtime - reset_fell, tx_ready, pb_ready, rx_ready, bt_valid, cl_valid));
        else
          fail($sformatf("stream port active %0.1f ns after a core reset source rose, before %0.1f ns (tx_ready %b pb_ready %b rx_ready %b bt_valid %b cl_valid %b)",
                         $realtime - reset_released, reset_until - reset_released, tx_ready, pb_ready, rx_ready,
                         bt_valid, cl_valid));
      end
    end
  end

  // With core_clk stopped the stream ports are sampled on the register clock instead.
  bit quiet_check = 1'b0;
  int quiet_misses = 0;

  always @(negedge port_clk) begin
    if (quiet_check && (tx_ready || pb_ready || rx_ready || bt_valid || cl_valid)) begin
      if (quiet_misses == 0)
        fail($sformatf("stream port active with the PLL stopped and CORE_RESET set (tx_ready %b pb_ready %b rx_ready %b bt_valid %b cl_valid %b)",
                       tx_ready, pb_ready, rx_ready, bt_valid, cl_valid));
      quiet_misses++;
    end
  end

  // register port protocol
  logic req_at_edge = 1'b0;
  logic ack_last = 1'b0;
  logic [31:0] rdata_last = '0;

  always @(posedge port_clk) req_at_edge <= csr_req;

  always @(negedge port_clk) begin
    if (monitors_on && reg_rst_n) begin
      if (csr_ack && !ack_last && !req_at_edge)
        fail("csr_ack rose with no request");
      if (!csr_ack && ack_last && req_at_edge)
        fail("csr_ack fell while csr_req was high");
      if (csr_ack && ack_last && csr_rdata !== rdata_last)
        fail("csr_rdata changed while csr_ack was high");
    end
    ack_last = csr_ack;
    rdata_last = csr_rdata;
  end

  bit csr_busy = 1'b0;
  int ack_cycles = 0;
  realtime request_sampled = 0.0;

  // with now set the request rises at once, so that an access can begin in the first cycle after a
  // reset, and linger keeps the request high for that many cycles after csr_ack
  task automatic csr_access(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit done, input bit now = 1'b0,
                            input int linger = 0);
    int waited;

    while (csr_busy)
      @(negedge port_clk);
    csr_busy = 1'b1;
    done = 1'b0;
    rdata = '0;
    if (!now)
      @(negedge port_clk);
    if (reg_rst_n && csr_ack)
      fail($sformatf("csr_ack high before the request to %h", address));

    csr_we = write;
    csr_addr = address;
    csr_wdata = wdata;
    csr_req = 1'b1;
    request_sampled = REG_PERIOD_NS * ($floor($realtime / REG_PERIOD_NS - 0.5) + 1.5);
    waited = 0;
    while (reg_rst_n) begin
      @(negedge port_clk);
      if (!reg_rst_n)
        break;
      if (csr_ack) begin
        rdata = csr_rdata;
        done = 1'b1;
        ack_cycles = waited + 1;
        repeat (linger) begin
          @(negedge port_clk);
          if (reg_rst_n && (!csr_ack || csr_rdata !== rdata))
            fail($sformatf("csr_ack %b, csr_rdata %h with the request to %h still high", csr_ack, csr_rdata, address));
        end
        break;
      end
      if (++waited > CSR_TIMEOUT_CYCLES) begin
        fail($sformatf("no csr_ack for the access to %h", address));
        break;
      end
    end
    csr_req = 1'b0;

    waited = 0;
    while (done && reg_rst_n && csr_ack) begin
      @(negedge port_clk);
      if (++waited > CSR_TIMEOUT_CYCLES) begin
        fail($sformatf("csr_ack stuck high after the access to %h", address));
        break;
      end
    end
    csr_busy = 1'b0;
  endtask

  task automatic csr_read(input logic [15:0] address, output logic [31:0] rdata);
    bit done;
    csr_access(1'b0, address, '0, rdata, done);
    if (!done)
      fail($sformatf("read of %h not completed", address));
  endtask

  task automatic csr_write(input logic [15:0] address, input logic [31:0] wdata);
    logic [31:0] unused;
    bit done;
    csr_access(1'b1, address, wdata, unused, done);
    if (!done)
      fail($sformatf("write of %h not completed", address));
  endtask

  task automatic csr_check(input logic [15:0] address, input logic [31:0] expected,
                           input logic [31:0] mask, input string what);
    logic [31:0] value;
    csr_read(address, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, address, value,
                     expected, mask));
  endtask

  // lock does not hold the core in reset in test mode
  task automatic wait_core_up(input string what);
    logic [31:0] value;
    logic [31:0] mask;
    int polls;

    mask = test_mode ? PLL_CORE_RESET : PLL_LOCK | PLL_CORE_RESET;
    polls = 0;
    do begin
      csr_read(REG_PLL_STATUS, value);
      polls++;
    end while ((value & mask) != (PLL_LOCK & mask) && polls < 2000);
    if (polls >= 2000)
      fail($sformatf("core domain not out of reset after %s", what));
    repeat (4)
      @(negedge core_clk_out);
  endtask

  // Polls PLL_STATUS from before lock returns until CORE_RESET clears. CORE_RESET must read 1 while
  // LOCK reads 0, and clear no sooner than LOCK_RELEASE_MIN_NS after the last read of LOCK 0 and no
  // later than LOCK_RELEASE_MAX_NS after the first read of LOCK 1.
  task automatic lock_release(input string what);
    logic [31:0] value;
    realtime unlocked;
    realtime locked;
    bit done;
    int polls;

    unlocked = -1.0;
    locked = -1.0;
    polls = 0;
    forever begin
      @(negedge port_clk);
      csr_access(1'b0, REG_PLL_STATUS, '0, value, done, 1'b1);
      if (!done) begin
        fail($sformatf("%s: PLL_STATUS read not completed", what));
        break;
      end

      if (!(value & PLL_LOCK)) begin
        if (locked >= 0.0)
          fail($sformatf("%s: LOCK fell again %0.1f ns after it was read 1", what, request_sampled - locked));
        if (!(value & PLL_CORE_RESET))
          fail($sformatf("%s: CORE_RESET clear with LOCK 0", what));
        unlocked = request_sampled;
        locked = -1.0;
      end else begin
        if (unlocked < 0.0) begin
          fail($sformatf("%s: LOCK already 1 at the first read, so the release cannot be timed", what));
          unlocked = request_sampled;
        end
        if (locked < 0.0) begin
          locked = request_sampled;
          pll_off = 1'b0;
          reset_released = unlocked;
          reset_until = unlocked + LOCK_RUN_NS;
        end
        if (!(value & PLL_CORE_RESET)) begin
          if (request_sampled - unlocked < LOCK_RELEASE_MIN_NS)
            fail($sformatf("%s: CORE_RESET clear %0.1f ns after the last read of LOCK 0, before the minimum", what,
                           request_sampled - unlocked));
          $display("%s: LOCK read 1 %0.1f ns and CORE_RESET clear %0.1f ns after the last read of LOCK 0", what,
                   locked - unlocked, request_sampled - unlocked);
          break;
        end
        if (request_sampled - locked > LOCK_RELEASE_MAX_NS) begin
          fail($sformatf("%s: CORE_RESET still set %0.1f ns after LOCK was read 1", what, request_sampled - locked));
          break;
        end
      end
      if (++polls > 2000) begin
        fail($sformatf("%s: PLL not locked", what));
        break;
      end
    end
    pll_off = 1'b0;
    repeat (4)
      @(negedge core_clk_out);
  endtask

  // ENABLE low stops core_clk, and the core must stay in reset until the PLL has locked again.
  // The transmit stream is left idle, so that tx_ready would show an open port.
  task automatic pll_stop(input string what);
    logic [31:0] value;
    logic [31:0] status;
    bit done;

    tx_enable = 1'b0;
    while (tx_valid || bt_queue.size() != 0)
      @(negedge core_clk_out);
    source_falls();
    clock_stopped = 1'b1;
    pll_off = 1'b1;
    csr_write(REG_PLL_CTRL, PLL_CTRL_RESET & ~PLL_ENABLE);

    // the setting reaches the PLL 3 cycles after the write, and lock then falls at the next
    // reference edge and passes its synchronizer
    repeat (12)
      @(negedge port_clk);
    core_edge = 0.0;
    csr_check(REG_PLL_STATUS, PLL_LOCK_LOST | PLL_CORE_RESET, PLL_LOCK | PLL_LOCK_LOST | PLL_CORE_RESET,
              {what, ", PLL stopped"});
    quiet_check = 1'b1;
    quiet_misses = 0;

    csr_access(1'b0, REG_ID, '0, value, done, 1'b1);
    if (!done || value != 0 || ack_cycles != 1)
      fail($sformatf("%s: ID read with the core in reset returns %h after %0d cycles (done %0d)", what, value,
                     ack_cycles, done));
    csr_access(1'b1, REG_CONTROL, '0, value, done, 1'b1);
    if (!done || ack_cycles != 1)
      fail($sformatf("%s: CONTROL write with the core in reset acknowledged after %0d cycles (done %0d)", what,
                     ack_cycles, done));

    #(PLL_STOP_NS);
    csr_read(REG_PLL_STATUS, status);
    quiet_check = 1'b0;
    if ((status & (PLL_LOCK | PLL_CORE_RESET)) != PLL_CORE_RESET)
      fail($sformatf("%s: PLL_STATUS reads %h after %0.0f ns stopped", what, status, PLL_STOP_NS));
    $display("%s: stream ports sampled active in %0d register clock cycles while stopped", what, quiet_misses);

    csr_write(REG_PLL_CTRL, PLL_CTRL_RESET);
    wait (core_edge > 0.0);
    clock_stopped = 1'b0;
    lock_release(what);
    tx_after_reset = 1'b1;
    tx_enable = 1'b1;

    csr_check(REG_ID, ID_VALUE, '1, {what, ", ID after the restart"});
    csr_check(REG_CONTROL, CONTROL_RESET, '1, {what, ", CONTROL after the write in reset"});
    csr_check(REG_DIAG_LOAD, DIAG_LOAD_RESET, '1, {what, ", DIAG_LOAD after the restart"});
    csr_check(REG_PLL_STATUS, PLL_LOCK | PLL_LOCK_LOST, '1, {what, ", PLL_STATUS after the restart"});
    csr_write(REG_PLL_STATUS, PLL_LOCK_LOST);
    csr_check(REG_PLL_STATUS, PLL_LOCK, '1, {what, ", LOCK_LOST cleared"});
  endtask

  task automatic wait_lock_lost(input string what);
    logic [31:0] value;
    int polls;

    polls = 0;
    do begin
      csr_read(REG_PLL_STATUS, value);
      polls++;
    end while (!(value & PLL_LOCK_LOST) && polls < 20);
    if (polls >= 20)
      fail($sformatf("LOCK_LOST not set after %s", what));
  endtask

  // resets
  task automatic core_reset_pulse(input real length_ns);
    source_falls();
    rst_n = 1'b0;
    #(length_ns);
    source_rises();
    rst_n = 1'b1;
  endtask

  task automatic reg_reset_pulse(input real length_ns);
    source_falls();
    reg_rst_n = 1'b0;
    csr_req = 1'b0;
    #(length_ns);
    source_rises();
    reg_rst_n = 1'b1;
  endtask

  task automatic both_resets();
    fork
      core_reset_pulse(CORE_RESET_MIN_NS);
      reg_reset_pulse(REG_RESET_MIN_NS);
    join
  endtask

  task automatic wait_pb_settled();
    int waited;
    waited = 0;
    while (pb_blocked < 32 && pb_sent < pb_count && waited < 20000) begin
      @(negedge core_clk_out);
      waited++;
    end
  endtask

  // Polls PLL_STATUS and ID until the core is up. CORE_RESET must be set for every read sampled
  // from 40 ns after the fall to 120 ns after the release, and clear for every read sampled after
  // 160 ns, which allows a cycle for the read data. An ID read while it is set is acknowledged in
  // one cycle and reads zero.
  task automatic core_reset_release(input string what);
    logic [31:0] value;
    realtime since;
    bit status_set;
    bit done;
    bit id_turn;
    int polls;

    id_turn = 1'b0;
    polls = 0;
    forever begin
      @(negedge port_clk);
      csr_access(1'b0, id_turn ? REG_ID : REG_PLL_STATUS, '0, value, done, 1'b1);
      since = request_sampled - reset_released;
      status_set = request_sampled - reset_fell >= CORE_RESET_STATUS_ENTRY_NS && since <= CORE_RESET_STATUS_SET_NS;
      if (!done) begin
        fail($sformatf("%s: access %0.1f ns after the release not completed", what, since));
      end else if (id_turn) begin
        if (status_set && (value != 0 || ack_cycles != 1))
          fail($sformatf("%s: ID read %0.1f ns after the release, with CORE_RESET set, returns %h after %0d cycles",
                         what, since, value, ack_cycles));
        if (since > CORE_RESET_STATUS_CLEAR_NS && value != ID_VALUE)
          fail($sformatf("%s: ID read %0.1f ns after the release returns %h", what, since, value));
      end else begin
        if (status_set && !(value & PLL_CORE_RESET))
          fail($sformatf("%s: CORE_RESET clear %0.1f ns after the release", what, since));
        if (since > CORE_RESET_STATUS_CLEAR_NS && (value & PLL_CORE_RESET))
          fail($sformatf("%s: CORE_RESET still set %0.1f ns after the release", what, since));
        if ((value & (PLL_LOCK | PLL_CORE_RESET)) == PLL_LOCK && request_sampled - reset_fell >= CORE_RESET_STATUS_ENTRY_NS)
          break;
      end
      id_turn = !id_turn;
      if (++polls > 200) begin
        fail($sformatf("core domain not out of reset after %s", what));
        break;
      end
    end
    repeat (4)
      @(negedge core_clk_out);
  endtask

  // called as the resets rise, so that the write is sampled in the first cycle after them
  task automatic first_access_after_core_reset(input string what);
    logic [31:0] unused;
    bit done;

    csr_access(1'b1, REG_DIAG_LOAD, 32'h0000_0123, unused, done, 1'b1);
    if (!done)
      fail($sformatf("first access after %s not completed", what));
    core_reset_release(what);
    csr_check(REG_DIAG_LOAD, DIAG_LOAD_RESET, '1, {what, ", write while CORE_RESET was set"});
    csr_write(REG_DIAG_LOAD, 32'h0000_0123);
    csr_check(REG_DIAG_LOAD, 32'h0000_0123, '1, {what, ", first write with the core up"});
    csr_write(REG_DIAG_LOAD, DIAG_LOAD_RESET);
  endtask

  // reg_rst_n also resets the core, so the read in the first cycle after it returns zero
  task automatic reg_reset_with_access(input string what);
    logic [31:0] value;
    bit done;

    reg_reset_pulse(REG_RESET_MIN_NS);
    csr_access(1'b0, REG_DIAG_LOAD, '0, value, done, 1'b1);
    if (!done || value !== 0)
      fail($sformatf("first read after %s returns %h (done %0d), expected zero", what, value, done));
    core_reset_release(what);
    csr_check(REG_DIAG_LOAD, DIAG_LOAD_RESET, '1, {what, ", DIAG_LOAD after the core reset"});
    csr_check(REG_PLL_CTRL, PLL_CTRL_RESET, '1, what);
    csr_check(REG_PLL_STATUS, PLL_LOCK, PLL_LOCK | PLL_LOCK_LOST | PLL_CORE_RESET, what);
  endtask

  task automatic lock_loss_pulse(input real length_ns);
    source_falls();
    pll_force_unlock = 1'b1;
    #(length_ns);
    pll_force_unlock = 1'b0;
  endtask

  // sweeps of resets and lock loss over a register access
  localparam int SWEEP_CYCLES = 8;
  localparam int SWEEP_PHASES = 3;

  typedef enum int {SWEEP_REG, SWEEP_BOTH, SWEEP_CORE, SWEEP_LOCK} sweep_t;

  task automatic disturb(input sweep_t kind, input int offset, input int phase);
    repeat (offset)
      @(negedge port_clk);
    #(REG_PERIOD_NS * phase / SWEEP_PHASES);
    case (kind)
      SWEEP_REG: reg_reset_pulse(REG_RESET_MIN_NS);
      SWEEP_CORE: core_reset_pulse(CORE_RESET_MIN_NS);
      SWEEP_LOCK: lock_loss_pulse(LOCK_LOSS_MIN_NS);
      default: both_resets();
    endcase
  endtask

  task automatic sweep(input sweep_t kind);
    logic [31:0] initial_value;
    logic [31:0] value;
    logic [31:0] wdata;
    bit write;
    bit done;
    string what;

    for (int offset = 0; offset < SWEEP_CYCLES; offset++) begin
      for (int phase = 0; phase < SWEEP_PHASES; phase++) begin
        what = $sformatf("%s at reg_clk cycle %0d phase %0d of an access", kind.name(), offset, phase);
        initial_value = 32'h0000_0300 + offset * SWEEP_PHASES + phase;
        wdata = 32'h0000_0500 + offset * SWEEP_PHASES + phase;
        write = phase[0] ^ offset[0];
        csr_write(REG_DIAG_LOAD, initial_value);
        csr_check(REG_DIAG_LOAD, initial_value, '1, {what, ", set up"});

        @(negedge port_clk);
        fork
          csr_access(write, write ? REG_DIAG_LOAD : REG_ID, wdata, value, done, 1'b1);
          disturb(kind, offset, phase);
        join

        if (kind == SWEEP_CORE || kind == SWEEP_LOCK) begin
          if (!done)
            fail({what, ": access not acknowledged"});
          if (!write && done && value != ID_VALUE && value != 0)
            fail($sformatf("%s: ID reads %h", what, value));
        end else begin
          csr_access(1'b0, REG_DIAG_LOAD, '0, value, done, 1'b1);
          if (!done || value != 0)
            fail($sformatf("%s: first read after the reset returns %h (done %0d), expected zero", what, value, done));
        end

        if (kind == SWEEP_LOCK)
          wait_lock_lost(what);
        core_reset_release(what);
        if (kind == SWEEP_LOCK) begin
          csr_write(REG_PLL_STATUS, PLL_LOCK_LOST);
          csr_check(REG_PLL_STATUS, 0, PLL_LOCK_LOST, {what, ", LOCK_LOST cleared"});
        end
        csr_check(REG_DIAG_LOAD, DIAG_LOAD_RESET, '1, {what, ", DIAG_LOAD after the core reset"});

        csr_write(REG_DIAG_LOAD, wdata ^ 32'h0000_0800);
        csr_check(REG_DIAG_LOAD, wdata ^ 32'h0000_0800, '1, {what, ", later write"});
      end
    end
    csr_write(REG_DIAG_LOAD, DIAG_LOAD_RESET);
  endtask

  // checkpoints
  int checkpoint_count = 0;

  task automatic drain(input int position);
    rx_limit = position;
    while (rx_sent < position || rx_valid || cl_queue.size() != 0)
      @(negedge core_clk_out);
  endtask

  // the transmit stream is stopped and drained over the sweeps and restarts as after a reset
  task automatic sweeps();
    tx_enable = 1'b0;
    while (tx_valid || bt_queue.size() != 0)
      @(negedge core_clk_out);
    case (test)
      "reset_min": begin
        sweep(SWEEP_REG);
        sweep(SWEEP_BOTH);
      end
      "pll": begin
        sweep(SWEEP_LOCK);
        sweep(SWEEP_CORE);
      end
      default: fail($sformatf("no sweep in test %s", test));
    endcase
    tx_after_reset = 1'b1;
    tx_enable = 1'b1;
  endtask

  task automatic checkpoint(input logic [127:0] step);
    int position;
    int op;
    logic [15:0] address;
    logic [31:0] data;
    logic [31:0] mask;

    position = int'(step[127:96]);
    op = int'(step[95:80]);
    address = step[79:64];
    data = step[63:32];
    mask = step[31:0];
    drain(position);
    case (op)
      OP_READ: csr_check(address, data, mask, $sformatf("checkpoint at tone %0d", position));
      OP_WRITE: csr_write(address, data);
      OP_CORE_RESET: begin
        wait_pb_settled();
        core_reset_pulse(CORE_RESET_MIN_NS);
        first_access_after_core_reset($sformatf("the core reset at tone %0d", position));
      end
      OP_REG_RESET: reg_reset_with_access($sformatf("the register reset at tone %0d", position));
      OP_BOTH_RESETS: begin
        wait_pb_settled();
        repeat (200)
          @(negedge core_clk_out);
        both_resets();
        first_access_after_core_reset($sformatf("both resets at tone %0d", position));
        csr_check(REG_PLL_CTRL, PLL_CTRL_RESET, '1, "PLL_CTRL after both resets");
      end
      OP_SWEEP: sweeps();
      OP_PLL_STOP: pll_stop($sformatf("the PLL stop at tone %0d", position));
      default: fail($sformatf("unknown checkpoint operation %0d", op));
    endcase
  endtask

  // traffic shapes
  task automatic random_phases();
    int choices [5] = '{100, 90, 60, 25, 5};
    forever begin
      repeat (1000 + $urandom_range(2000))
        @(negedge core_clk_out);
      if (!scripted) begin
        tx_percent = choices[$urandom_range(4)];
        bt_percent = choices[$urandom_range(4)];
        pb_percent = choices[$urandom_range(4)];
        rx_percent = choices[$urandom_range(4)];
        cl_percent = choices[$urandom_range(4)];
      end
    end
  endtask

  // scripted port sections
  function automatic longint edge_at_phase(input int phase);
    longint at;
    at = cycle + 2;
    return at + (phase - at % TONE_CYCLES + TONE_CYCLES) % TONE_CYCLES;
  endfunction

  // Random phases keep their own timer and leave the rates alone while a section runs.
  task automatic script_begin();
    scripted = 1'b1;
    @(negedge core_clk_out);
    tx_percent = 100;
    bt_percent = 100;
    pb_percent = 100;
    rx_percent = 100;
    cl_percent = 100;
  endtask

  function automatic bit tx_backed_up();
    return tx_sent != 0 && tx_refused >= REFUSED_CYCLES;
  endfunction

  function automatic bit rx_backed_up();
    return rx_sent - cl_count >= LANE_FIFO_TONES && rx_refused >= REFUSED_CYCLES;
  endfunction

  // tx_valid and pb_valid are high from the first cycle after the power-up reset, with bt_ready
  // and cl_ready low until tx_ and rx_ are backed up
  longint bt_released = -1;
  longint cl_released = -1;

  task automatic stalled_from_reset();
    int taken;

    taken = 0;
    for (int waited = 0; bt_released < 0 || cl_released < 0; waited++) begin
      @(negedge core_clk_out);
      if (bt_released < 0 && tx_backed_up()) begin
        bt_released = cycle;
        taken = tx_sent;
        stall_until[STREAM_BT] = 0;
      end
      if (cl_released < 0 && rx_backed_up()) begin
        cl_released = cycle;
        stall_until[STREAM_CL] = 0;
      end
      if (waited == SCRIPT_LIMIT_CYCLES) begin
        fail($sformatf("with bt_ready and cl_ready low from reset, tx_ refused for %0d cycles after %0d samples and rx_ for %0d cycles after %0d tones",
                       tx_refused, tx_sent, rx_refused, rx_sent));
        stall_until[STREAM_BT] = 0;
        stall_until[STREAM_CL] = 0;
        break;
      end
    end
    $display("from reset: bt_ready released in cycle %0d after %0d samples, cl_ready in cycle %0d after %0d tones",
             bt_released, taken, cl_released, rx_sent);
  endtask

  // one stall of each sink and one gap of each source, of each length, starting at each phase
  task automatic port_sweep(input string what);
    longint at;
    longint start;
    int tones;
    int words;
    int waited;

    start = cycle;
    tones = cl_count;
    words = bt_count;
    for (int stream = 0; stream < STREAMS; stream++) begin
      for (int length = 1; length <= GAP_LENGTHS; length++) begin
        for (int phase = 0; phase < TONE_CYCLES; phase++) begin
          at = edge_at_phase(phase);
          if (stream == STREAM_BT || stream == STREAM_CL) begin
            stall_from[stream] = at;
            stall_until[stream] = at + length;
          end else begin
            gap_after[stream] = at;
            gap_phase[stream] = phase;
            gap_length[stream] = length;
          end
          waited = 0;
          while (gap_length[stream] != 0 && waited < SCRIPT_LIMIT_CYCLES) begin
            @(negedge core_clk_out);
            waited++;
          end
          if (gap_length[stream] != 0) begin
            fail($sformatf("%s: no %0d-cycle gap placed on %s in %0d cycles", what, length, stream_names[stream], waited));
            gap_length[stream] = 0;
          end
          repeat (SETTLE_CYCLES)
            @(negedge core_clk_out);
        end
      end
    end
    $display("%s: cycles %0d to %0d, %0d stalls and gaps, %0d tones and %0d basis-term words out", what, start, cycle,
             STREAMS * GAP_LENGTHS * TONE_CYCLES, cl_count - tones, bt_count - words);
  endtask

  // The same sweep with the cleaned tones backed up into admission and cl_ready high in one cycle
  // of three, so that a cl_ stall reaches rx_ within its length.
  task automatic backed_up_sweep(input string what);
    int waited;

    stall_from[STREAM_CL] = 0;
    stall_until[STREAM_CL] = UNTIL_RELEASED;
    waited = 0;
    while (!rx_backed_up() && waited < SCRIPT_LIMIT_CYCLES) begin
      @(negedge core_clk_out);
      waited++;
    end
    if (!rx_backed_up())
      fail($sformatf("%s: rx_ refused for only %0d cycles with %0d tones in flight and cl_ready low", what, rx_refused,
                     rx_sent - cl_count));
    cl_third = 1'b1;
    stall_until[STREAM_CL] = 0;
    port_sweep(what);
    cl_third = 1'b0;
  endtask

  // cl_ready and bt_ready follow the toggle pattern, half a period apart, while every source runs at
  // full rate, which must still take one tone per interval
  task automatic toggle_readies(input string what);
    longint start;
    int accepted;
    int tones;
    int words;
    int window;
    real interval;

    start = edge_at_phase(0);
    toggle_start[STREAM_CL] = start;
    toggle_start[STREAM_BT] = start + TOGGLE_PERIOD / 2;
    toggling[STREAM_CL] = 1'b1;
    toggling[STREAM_BT] = 1'b1;
    while (cycle < start)
      @(negedge core_clk_out);
    accepted = rx_sent;
    tones = cl_count;
    words = bt_count;
    window = TOGGLE_ROUNDS * TOGGLE_PERIOD;
    repeat (window)
      @(negedge core_clk_out);
    toggling[STREAM_CL] = 1'b0;
    toggling[STREAM_BT] = 1'b0;
    interval = real'(window) / (rx_sent - accepted == 0 ? 1 : rx_sent - accepted);
    $display("%s: cycles %0d to %0d, %0d tones accepted (%0.3f cycles a tone), %0d tones and %0d basis-term words out",
             what, start, cycle, rx_sent - accepted, interval, cl_count - tones, bt_count - words);
    if (rx_sent - accepted < window / TONE_CYCLES - 1)
      fail($sformatf("%s: %0d tones accepted in %0d cycles, below one per tone interval", what, rx_sent - accepted, window));
  endtask

  task automatic port_sections(input int second_at);
    stalled_from_reset();
    for (int pass = 0; pass < 2; pass++) begin
      if (pass == 1) begin
        scripted = 1'b0;
        wait (rx_sent >= second_at);
      end
      script_begin();
      port_sweep($sformatf("port sweep at full rate from tone %0d", rx_sent));
      backed_up_sweep($sformatf("port sweep backed up from tone %0d", rx_sent));
      toggle_readies($sformatf("ready toggles from tone %0d", rx_sent));
    end
    scripted = 1'b0;
    for (int stream = STREAM_TX; stream <= STREAM_RX; stream++)
      $display("%s gaps placed at phase 0, 1, 2 (lengths 1, 2, 3): %0d %0d %0d, %0d %0d %0d, %0d %0d %0d", stream_names[stream],
               gaps_placed[stream][0][0], gaps_placed[stream][0][1], gaps_placed[stream][0][2],
               gaps_placed[stream][1][0], gaps_placed[stream][1][1], gaps_placed[stream][1][2],
               gaps_placed[stream][2][0], gaps_placed[stream][2][1], gaps_placed[stream][2][2]);
  endtask

  task automatic background_reads();
    logic [15:0] address;
    logic [31:0] expected;
    logic [31:0] value;
    bit done;

    forever begin
      repeat (200 + $urandom_range(800))
        @(negedge port_clk);
      case ($urandom_range(2))
        0: {address, expected} = {REG_ID, ID_VALUE};
        1: {address, expected} = {REG_CONTROL, CONTROL_RESET};
        default: {address, expected} = {REG_PLL_FRAC, PLL_FRAC_RESET};
      endcase
      csr_access(1'b0, address, '0, value, done, 1'b0, $urandom_range(3));
      if (!done || value !== expected)
        fail($sformatf("background read of %h returns %h (done %0d), expected %h", address, value, done, expected));
    end
  endtask

  task automatic flow_shape();
    wait (rx_enable);
    wait (rx_sent >= 12 * TONES + 500);
    cl_hold = 1'b1;
    repeat (2 * TONES * TONE_CYCLES)
      @(negedge core_clk_out);
    if (rx_sent > 12 * TONES + 600)
      fail($sformatf("%0d tones accepted while cl_ready was low", rx_sent - 12 * TONES - 500));
    cl_hold = 1'b0;
    wait (rx_sent >= 16 * TONES);
    pb_percent = 15;
    wait (rx_sent >= 20 * TONES);
    pb_percent = 100;
  endtask

  // The core reset comes with both streams inside one symbol, and the received stream then starts the
  // next symbol ahead of its basis vectors, with every stream at full rate.
  int marked_at_reset [2];

  task automatic mid_traffic_resets();
    logic [31:0] value;
    bit done;
    int percents [3];
    longint lead;

    wait (rx_sent >= int'(settings[SETTING_RESET_AT]) && pb_sent >= int'(settings[SETTING_RESET_PB_AT]));
    @(negedge core_clk_out);
    percents = '{pb_percent, rx_percent, cl_percent};
    pb_percent = 100;
    rx_percent = 100;
    cl_percent = 100;
    core_reset_pulse(CORE_RESET_MIN_NS);
    marked_at_reset[0] = bt_marked;
    first_access_after_core_reset("the core reset in mid-traffic");

    wait (rx_sent >= int'(settings[SETTING_FULL_RATE_UNTIL]));
    pb_percent = percents[0];
    rx_percent = percents[1];
    cl_percent = percents[2];
    lead = pb_held_accepted - rx_hold_accepted;
    if (rx_hold_accepted < 0 || pb_held_accepted < 0 || lead < LEAD_CYCLES || lead > LEAD_MAX_CYCLES)
      fail($sformatf("first tone at %0d accepted in cycle %0d and its first vector in cycle %0d, not %0d to %0d cycles apart",
                     pb_hold_until, rx_hold_accepted, pb_held_accepted, LEAD_CYCLES, LEAD_MAX_CYCLES));
    if (rx_catch_accepted < 0 || pb_catch_accepted < 0 || pb_catch_accepted > rx_catch_accepted)
      fail($sformatf("first vector of the next symbol accepted in cycle %0d, after its first tone in cycle %0d",
                     pb_catch_accepted, rx_catch_accepted));
    $display("after the core reset: first tone %0d cycles ahead of its first vector, whose symbol was taken in %0d cycles, and the next symbol's first vector %0d cycles ahead of its first tone",
             lead, pb_dropped_by - pb_held_accepted + 1, rx_catch_accepted - pb_catch_accepted);

    wait (rx_sent >= int'(settings[SETTING_REG_RESET_AT]) && pb_sent >= int'(settings[SETTING_REG_RESET_PB_AT]));
    @(negedge port_clk);
    fork
      csr_access(1'b0, REG_ID, '0, value, done, 1'b1);
      begin
        repeat (2)
          @(negedge port_clk);
        reg_reset_with_access("the register reset in mid-access");
      end
    join
    marked_at_reset[1] = bt_marked;
  endtask

  task automatic mid_traffic_lock_loss();
    wait (rx_sent >= int'(settings[SETTING_RESET_AT]));
    @(negedge core_clk_out);
    lock_loss_pulse(LOCK_LOSS_MIN_NS);
    wait_lock_lost("the loss of lock in mid-traffic");
    core_reset_release("the loss of lock in mid-traffic");
    csr_check(REG_DIAG_LOAD, DIAG_LOAD_RESET, '1, "the loss of lock in mid-traffic");
    csr_write(REG_PLL_STATUS, PLL_LOCK_LOST);
    csr_check(REG_PLL_STATUS, PLL_LOCK, '1, "the loss of lock in mid-traffic, LOCK_LOST cleared");
  endtask

  // watchdog
  real timeout_ns = 1.0e6;

  initial begin
    #1;
    #(timeout_ns);
    $display("BENCH FAIL watchdog at %t in test %s: %0d of %0d tones received, %0d cleaned", $realtime,
             test, rx_sent, rx_count, cl_count);
    $finish;
  end

  always @(negedge core_clk_out) begin
    if (monitors_on && cl_queue.size() != 0 && !cl_hold && cycle - progress > 40000) begin
      fail("no cleaned tone for 40000 cycles");
      progress = cycle;
    end
    if (cl_queue.size() == 0)
      progress = cycle;
  end

  // main sequence
  longint start_cycle;

  initial begin
    $timeformat(-9, 1, " ns", 0);
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    case (test)
      "order": begin
        traffic = "order";
        expected_name = "order";
      end
      "pivot": begin
        traffic = "pivot";
        expected_name = "pivot";
      end
      "resets": begin
        traffic = "resets";
        expected_name = "resets";
      end
      "control": expected_name = "control";
      "solver": begin
        traffic = "solver";
        expected_name = "solver";
      end
      "scan": begin
        test_mode = 1'b1;
        pll_force_unlock = 1'b1;
        pll_off = 1'b0;
      end
      default: ;
    endcase
    power_up_edges = test_mode ? POWER_UP_RUN_EDGES + POWER_UP_SYNC_EDGES : POWER_UP_SYNC_EDGES;
    core_period_ns = test_mode ? SCAN_PERIOD_NS
                     : ref_period_ns / (real'(PLL_CTRL_RESET[14:8]) + real'(PLL_FRAC_RESET[15:0]) / 65536.0);

    $readmemh({"tests/cases/tb_", traffic, "_rx.hex"}, rx_words);
    $readmemh({"tests/cases/tb_", traffic, "_pb.hex"}, pb_words);
    $readmemh({"tests/cases/tb_", expected_name, "_cl.hex"}, cl_expected);
    $readmemh("tests/cases/tb_samples_tx.hex", tx_words);
    $readmemh("tests/cases/tb_samples_bt.hex", bt_expected);
    $readmemh("tests/cases/tb_samples_bt_reset.hex", bt_expected_after_reset);
    for (int n = 0; n < CHECK_MAX; n++)
      checkpoints[n] = '0;
    $readmemh({"tests/cases/tb_", test, "_checks.hex"}, checkpoints);
    $readmemh({"tests/cases/tb_", test, "_settings.hex"}, settings);
    rx_count = int'(settings[SETTING_TONES]);
    pb_count = int'(settings[SETTING_VECTORS]);
    if (settings[SETTING_PB_HOLD_AT] != 0) begin
      pb_hold_at = int'(settings[SETTING_PB_HOLD_AT]);
      pb_hold_until = int'(settings[SETTING_PB_HOLD_UNTIL]);
      pb_catch_at = int'(settings[SETTING_CATCH_PB_AT]);
      rx_catch_at = int'(settings[SETTING_CATCH_RX_AT]);
    end
    tx_count = TX_MAX;
    while (checkpoint_count < CHECK_MAX && checkpoints[checkpoint_count][95:80] != 0)
      checkpoint_count++;
    $display("test %s seed %0d: %0d tones, %0d vectors, %0d checkpoints", test, seed, rx_count, pb_count,
             checkpoint_count);

    // traffic shape before reset
    case (test)
      "workload": begin
        tx_paced = 1'b1;
        steady_from = int'(settings[SETTING_STEADY_FROM]);
        timeout_ns = 200.0e3;
      end
      "stalls": timeout_ns = 400.0e3;
      "flow": begin
        pb_enable = 1'b1;
        tx_percent = 30;
        timeout_ns = 250.0e3;
      end
      "resets": begin
        tx_percent = 50;
        rx_percent = 90;
        cl_percent = 80;
        timeout_ns = 600.0e3;
      end
      "order": timeout_ns = 200.0e3;
      "scan": timeout_ns = 300.0e3;
      "pivot": begin
        cl_percent = 70;
        tx_percent = 20;
        timeout_ns = 200.0e3;
      end
      default: timeout_ns = 200.0e3;
    endcase

    if (test == "stalls") begin
      scripted = 1'b1;
      stall_until[STREAM_BT] = UNTIL_RELEASED;
      stall_until[STREAM_CL] = UNTIL_RELEASED;
      tx_enable = 1'b1;
      pb_enable = 1'b1;
      rx_enable = 1'b1;
      fork
        port_sections(22 * TONES);
      join_none
    end

    // power-up resets at their minimum length, then the PLL locks
    fork
      #(CORE_RESET_MIN_NS) rst_n = 1'b1;
      #(REG_RESET_MIN_NS) reg_rst_n = 1'b1;
    join
    source_rises();
    monitors_on = 1'b1;
    if (test_mode)
      wait_core_up("power-up");
    else
      lock_release("power-up");
    start_cycle = cycle;

    tx_enable = 1'b1;
    pb_enable = 1'b1;
    case (test)
      "stalls": fork
        random_phases();
        background_reads();
      join_none
      "flow": fork
        flow_shape();
        begin
          repeat (4 * TONES * TONE_CYCLES)
            @(negedge core_clk_out);
          if (pb_sent != 2 * TONES || pb_ready)
            fail($sformatf("pb_ accepted %0d vectors with no tone received, expected %0d", pb_sent, 2 * TONES));
          rx_enable = 1'b1;
        end
      join_none
      "resets": fork
        mid_traffic_resets();
      join_none
      "pll": fork
        mid_traffic_lock_loss();
      join_none
      default: ;
    endcase
    if (test != "flow")
      rx_enable = 1'b1;

    for (int n = 0; n < checkpoint_count; n++)
      checkpoint(checkpoints[n]);
    drain(rx_count);

    repeat (200)
      @(negedge core_clk_out);
    tx_enable = 1'b0;
    bt_percent = 100;
    repeat (200)
      @(negedge core_clk_out);
    if (bt_queue.size() != 0)
      fail($sformatf("%0d basis-term words missing", bt_queue.size()));
    finishing = 1'b1;
    if (cl_count == 0 || bt_count == 0 || bt_marked == 0)
      fail($sformatf("no traffic checked (%0d tones, %0d basis-term words, %0d of them marked)", cl_count, bt_count,
                     bt_marked));
    if (marker_errors > MARKER_REPORTS)
      fail($sformatf("%0d marker mismatches in all", marker_errors));
    if (test == "resets" && (bt_marked <= marked_at_reset[0] || bt_marked <= marked_at_reset[1] || marked_at_reset[1] <= marked_at_reset[0]))
      fail($sformatf("marked basis-term words %0d, %0d at the two resets, %0d at the end", marked_at_reset[0],
                     marked_at_reset[1], bt_marked));
    if ((test == "solver" || test == "order") && stride_symbols == 0)
      fail("no symbol received in stride order");
    if (stride_symbols != 0)
      $display("stride symbols %0d, %0.2f cycles a tone", stride_symbols, real'(stride_cycles) / (stride_symbols * (TONES - 1)));
    if (core_periods == 0)
      fail("no core_clk_out period checked");

    $display("tones cleaned %0d, basis-term words %0d, largest latency %0d cycles, at most %0d samples outstanding",
             cl_count, bt_count, latency_max, tx_outstanding_max);
    if (test == "workload") begin
      if (steady_tones == 0)
        fail("no steady window");
      else
        $display("FIGURE tone_interval_cycles %0.3f", real'(steady_last - steady_first) / steady_tones);
      $display("steady window %0d cycles over %0d tone intervals, %0.6f cycles a tone", steady_last - steady_first,
               steady_tones, real'(steady_last - steady_first) / (steady_tones == 0 ? 1 : steady_tones));
      $display("FIGURE pb_stall_cycles %0d", pb_stalls_steady);
      if (pb_stalls_steady == 0)
        fail("pb_valid never waited for pb_ready in the steady window, so the history banks did not bind");
      $display("FIGURE latency_cycles %0d", latency_max);
      if (latency_max > LATENCY_LIMIT)
        fail($sformatf("latency %0d cycles over the limit of %0d", latency_max, LATENCY_LIMIT));
      if (latency_max != LATENCY_PIPELINE)
        fail($sformatf("latency %0d cycles at full rate, expected the pipeline's %0d", latency_max, LATENCY_PIPELINE));
      if (steady_tones != 0 && steady_last - steady_first > longint'(TONE_CYCLES) * steady_tones)
        fail($sformatf("%0d cycles over %0d tone intervals, more than %0d cycles a tone", steady_last - steady_first,
                       steady_tones, TONE_CYCLES));
    end
    $display("FIGURE cycles %0d", cycle - start_cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL with %0d errors", errors);
    $finish;
  end

endmodule
