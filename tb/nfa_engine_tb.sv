// ---------------------------------------------------------------------------
// nfa_engine_tb.sv: self-checking testbench of the engine
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

module nfa_engine_tb;

  import nfa_model_pkg::*;
  import nfa_tb_pkg::*;

  // =========================================================================
  // Run settings
  // =========================================================================
  localparam real RESET_NS    = 50.0;
  localparam int  APB_TIMEOUT = 100;
  localparam real WATCHDOG_NS = 2_000_000.0;

  // Set before the clocks start, since a random fill must not start them
  string test_name;
  int    seed;
  int    sram_fault;
  int    message_limit  = 40;
  real   clk_period     = 1.0;
  real   pclk_period    = 10.0;
  real   pclk_phase     = 0.1;
  bit    settings_ready = 1'b0;

  // =========================================================================
  // Design under test
  // =========================================================================
  logic        clk;
  logic        pclk;
  logic        rst_n;
  logic        presetn;

  logic [63:0] s_axis_tdata;
  logic [7:0]  s_axis_tkeep;
  logic        s_axis_tlast;
  logic        s_axis_tvalid;
  logic        s_axis_tready;

  logic [63:0] m_axis_tdata;
  logic        m_axis_tlast;
  logic        m_axis_tvalid;
  logic        m_axis_tready;

  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [19:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  logic        scan_en;
  logic [19:0] scan_in;
  logic [19:0] scan_out;

  nfa_engine dut (
    .clk           (clk),
    .pclk          (pclk),
    .rst_n         (rst_n),
    .presetn       (presetn),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tkeep  (s_axis_tkeep),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // =========================================================================
  // Clocks
  // =========================================================================
  initial begin
    clk = 1'b0;
    wait (settings_ready);
    forever #(clk_period / 2.0) clk = ~clk;
  end

  // pclk may run faster during set-up, as it is asynchronous. By default
  // it is then the inverted clk, so that its edges fall on clk edges and add
  // no time steps to the simulation; +pclk_setup_ns gives a period instead.
  real pclk_setup_period = 0.0;
  real pclk_current      = 10.0;
  bit  pclk_locked       = 1'b0;
  bit  pclk_setup        = 1'b0;

  // Back from set-up, the edges leave the clk edges again, at a fixed offset
  // of under half a clk period after a clk rising edge.
  initial begin
    bit  was_locked;
    real offset;
    pclk = 1'b0;
    wait (settings_ready);
    offset     = 0.1 + 0.1 * real'(int'((pclk_phase - 0.1) * 10.0) % 4);
    was_locked = 1'b0;
    #(pclk_phase);
    forever begin
      if (pclk_locked) begin
        @(clk);
        if (pclk_locked)
          pclk = ~clk;
        was_locked = 1'b1;
      end else begin
        if (was_locked) begin
          @(posedge clk);
          #(offset);
        end
        was_locked = 1'b0;
        #(pclk_current / 2.0) pclk = ~pclk;
      end
    end
  end

  task automatic pclk_fast();
    pclk_setup   = 1'b1;
    pclk_locked  = pclk_setup_period <= 0.0;
    pclk_current = pclk_locked ? clk_period : pclk_setup_period;
  endtask

  task automatic pclk_normal();
    pclk_setup   = 1'b0;
    pclk_locked  = 1'b0;
    pclk_current = pclk_period;
  endtask

  // =========================================================================
  // Failures
  // =========================================================================
  int error_count;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= message_limit)
      $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    else if (error_count == message_limit + 1)
      $display("BENCH FAIL: further messages suppressed");
  endfunction

  function automatic void note(string message);
    $display("[%0.3f ns] %s", $realtime, message);
  endfunction

  // =========================================================================
  // Model and scoreboard state
  // =========================================================================
  nfa_model     model;
  random_source random;
  random_source sink_random;
  random_source source_random;

  typedef struct {
    match_event_t match;
    int           serial;
    bit           optional;
    longint       due;
  } expected_t;

  typedef struct {
    longint           accept_cycle;
    longint           issue_cycle;
    bit               timed;
    int               total;
    int               seen;
    longint           first_cycle;
    logic [TILES-1:0] tiles_waiting;
  } byte_record_t;

  expected_t    expected [TILES][$];
  longint       tile_last_cycle [TILES];
  byte_record_t byte_records [int];
  int           pending_events;
  int           byte_serial;
  int           events_received;
  bit           next_sop;
  bit           beat_opens_packet;
  longint       converter_free_cycle;
  longint       cycle;

  // latency bookkeeping
  bit           latency_checks;
  bit           latency_all_bytes;
  int           latency_max;
  int           latency_count;
  int           kth_checks;
  longint       first_event_cycle;
  longint       last_event_cycle;
  realtime      first_event_time;
  realtime      last_issue_time;

  // bytes whose class word is known in every SRAM
  bit           class_known [256];

  // work conservation of the match stream
  typedef struct {
    int     tile;
    int     serial;
    longint deadline;
  } flow_watch_t;

  bit           flow_armed;
  int           flow_frontier;
  int           flow_quiet;
  int           flow_checks;
  longint       tile_due [TILES];
  flow_watch_t  flow_watches [$];

  // ENABLE at a packet boundary
  bit           disable_barrier;
  int           packets_started;

  // =========================================================================
  // Reset observation
  // =========================================================================
  int  core_low_edges;
  int  apb_low_edges;
  bit  core_judge;
  bit  apb_judge;
  bit  core_in_reset;
  bit  apb_in_reset;

  assign core_in_reset = !rst_n && core_low_edges >= 4;
  assign apb_in_reset  = !presetn && apb_low_edges >= 3;

  always @(posedge clk) begin
    core_low_edges <= rst_n ? 0 : core_low_edges + 1;
    if (!rst_n && core_low_edges >= 3)
      core_judge <= 1'b1;
    cycle <= cycle + 1;
  end

  always @(posedge pclk) begin
    apb_low_edges <= presetn ? 0 : apb_low_edges + 1;
    if (!presetn && apb_low_edges >= 2)
      apb_judge <= 1'b1;
  end

  // Old events may still leave until the reset acts, a prefix per tile
  always @(negedge rst_n) begin
    for (int t = 0; t < TILES; t++)
      for (int i = 0; i < expected[t].size(); i++)
        expected[t][i].optional = 1'b1;
    flow_armed = 1'b0;
    flow_quiet = 0;
  end

  always @(posedge rst_n) begin
    for (int t = 0; t < TILES; t++) begin
      expected[t].delete();
      tile_due[t] = 0;
    end
    flow_watches.delete();
    byte_records.delete();
    pending_events       = 0;
    next_sop             = 1'b1;
    beat_opens_packet    = 1'b1;
    converter_free_cycle = 0;
    model.reset();
  end

  // =========================================================================
  // Stream source
  // =========================================================================
  beat_t beat_queue [$];
  int    source_idle_percent;
  bit    source_packet_open;
  bit    source_stopped;

  always @(posedge clk) begin : stream_source
    bit accepted;
    bit last;

    accepted = s_axis_tvalid && (s_axis_tready === 1'b1);
    if (accepted && beat_queue.size() > 0) begin
      source_packet_open = !beat_queue[0].last;
      void'(beat_queue.pop_front());
    end

    if (!rst_n) begin
      // a parser drops the rest of a packet that the reset cut
      if (source_packet_open) begin
        while (beat_queue.size() > 0) begin
          last = beat_queue[0].last;
          void'(beat_queue.pop_front());
          if (last)
            break;
        end
        source_packet_open = 1'b0;
      end
      if (core_low_edges < 4 || beat_queue.size() == 0) begin
        s_axis_tvalid <= 1'b0;
      end else begin
        s_axis_tvalid <= 1'b1;
        s_axis_tdata  <= beat_queue[0].data;
        s_axis_tkeep  <= beat_queue[0].keep;
        s_axis_tlast  <= beat_queue[0].last;
      end
    end else if (s_axis_tvalid && !accepted) begin
      s_axis_tvalid <= 1'b1;
    end else if (beat_queue.size() > 0 && !source_stopped &&
                 !source_random.chance(source_idle_percent)) begin
      s_axis_tvalid <= 1'b1;
      s_axis_tdata  <= beat_queue[0].data;
      s_axis_tkeep  <= beat_queue[0].keep;
      s_axis_tlast  <= beat_queue[0].last;
    end else begin
      s_axis_tvalid <= 1'b0;
      s_axis_tdata  <= 64'(source_random.next());
      s_axis_tkeep  <= 8'(source_random.next());
      s_axis_tlast  <= source_random.chance(50);
    end
  end

  task automatic send_packet(byte_string_t packet, bit gaps);
    beat_list_t beats;
    beats = packet_beats(packet, random, gaps);
    foreach (beats[i])
      beat_queue.push_back(beats[i]);
  endtask

  task automatic send_text(string text, bit gaps = 0);
    send_packet(text_bytes(text), gaps);
  endtask

  // =========================================================================
  // Host sink
  // =========================================================================
  typedef enum {SINK_READY, SINK_RANDOM, SINK_ALTERNATE, SINK_STOPPED} sink_mode_t;
  sink_mode_t sink_mode;
  int         sink_ready_percent;

  always @(posedge clk) begin
    case (sink_mode)
      SINK_READY:     m_axis_tready <= 1'b1;
      SINK_RANDOM:    m_axis_tready <= sink_random.chance(sink_ready_percent);
      SINK_ALTERNATE: m_axis_tready <= !m_axis_tready;
      default:        m_axis_tready <= 1'b0;
    endcase
  end

  // =========================================================================
  // Stream monitor and scoreboard
  // =========================================================================
  function automatic void take_beat(beat_t beat);
    logic [7:0] value;
    longint     issue;
    bit         converter_idle;
    bit         backlog_free;

    if (beat_opens_packet) begin
      packets_started++;
      if (disable_barrier)
        fail("a packet began after CTRL.ENABLE was cleared");
    end
    beat_opens_packet = beat.last;

    converter_idle = converter_free_cycle <= cycle + 1;
    backlog_free   = pending_events == 0;
    issue          = converter_idle ? cycle + 1 : converter_free_cycle;

    for (int lane = 0; lane < 8; lane++) begin
      if (beat.keep[lane]) begin
        byte_record_t record;
        value = beat.data[lane*8 +: 8];
        if (!class_known[value])
          fail($sformatf("bench error: byte %h sent without a class word", value));
        model.consume(value, next_sop);
        next_sop = 1'b0;

        record.accept_cycle = cycle;
        record.issue_cycle  = issue;
        record.timed        = latency_all_bytes ||
                              (latency_checks && converter_idle && backlog_free && issue == cycle + 1);
        record.total        = 0;
        record.seen         = 0;
        record.first_cycle  = -1;
        record.tiles_waiting = '0;
        for (int t = 0; t < TILES; t++) begin
          if (model.byte_events[t].size() > 0 && expected[t].size() > 0)
            flow_watches.push_back('{t, byte_serial, issue + longint'(FIRST_EVENT_EDGES)});
          for (int k = 0; k < model.byte_events[t].size(); k++) begin
            tile_due[t] = (k == 0 && tile_due[t] < issue + longint'(FIRST_EVENT_EDGES)) ?
                          issue + longint'(FIRST_EVENT_EDGES) + 1 : tile_due[t] + 1;
            expected[t].push_back('{model.byte_events[t][k], byte_serial, 1'b0, tile_due[t]});
          end
          record.total += model.byte_events[t].size();
          record.tiles_waiting[t] = model.byte_events[t].size() > 0;
        end
        pending_events += record.total;
        if (record.total > 0)
          byte_records[byte_serial] = record;
        last_issue_time = $realtime + real'(issue - cycle) * clk_period;
        byte_serial++;
        issue++;
      end
    end
    converter_free_cycle = issue;

    if (beat.last)
      next_sop = 1'b1;
  endfunction

  function automatic void take_event(logic [63:0] data, logic last);
    match_event_t match;
    int           tile;
    int           distance;
    expected_t    head;

    events_received++;
    match = decode_event(data);
    tile  = int'(match.tile);
    if (data[63:44] != '0)
      fail($sformatf("reserved event bits set: %h", data));
    if (last !== 1'b1)
      fail("m_axis_tlast low on an event");

    if (expected[tile].size() == 0) begin
      fail($sformatf("extra event: %s", event_text(match)));
      return;
    end
    head = expected[tile].pop_front();
    pending_events--;
    if (head.match != match) begin
      fail($sformatf("event mismatch in tile %0d: got %s, expected %s",
                     tile, event_text(match), event_text(head.match)));
      return;
    end

    // tag wrap bound
    distance = int'(16'(model.tag[tile] - match.tag));
    if (distance > TAG_DISTANCE_LIMIT)
      fail($sformatf("event tag %0d is %0d packets behind", match.tag, distance));

    if (first_event_cycle < 0) begin
      first_event_cycle = cycle;
      first_event_time  = $realtime;
    end
    last_event_cycle = cycle;

    if (byte_records.exists(head.serial)) begin
      byte_record_t record;
      int           latency;
      record = byte_records[head.serial];
      record.seen++;
      if (record.seen == 1) begin
        record.first_cycle = cycle;
        latency = int'(cycle - record.issue_cycle);
        if (record.timed) begin
          latency_count++;
          if (latency > latency_max)
            latency_max = latency;
          if (latency > LATENCY_LIMIT)
            fail($sformatf("first event of byte %0d after %0d cycles: %s",
                           head.serial, latency, event_text(match)));
        end
      end else begin
        kth_checks++;
        if (cycle - record.first_cycle < longint'(record.seen - 1))
          fail($sformatf("event %0d of byte %0d only %0d cycles after the first",
                         record.seen, head.serial, cycle - record.first_cycle));
      end

      // The round-robin merge serves every waiting tile within one turn of
      // the eight, so a timed byte's events of each tile follow closely.
      if (record.timed) begin
        if (record.tiles_waiting[tile] && cycle - record.issue_cycle > longint'(LATENCY_LIMIT + TILES))
          fail($sformatf("first event of tile %0d for byte %0d after %0d cycles: %s", tile,
                         head.serial, cycle - record.issue_cycle, event_text(match)));
        if (!record.tiles_waiting[tile] && cycle - tile_last_cycle[tile] > longint'(2 * TILES))
          fail($sformatf("tile %0d waited %0d cycles between events of byte %0d: %s", tile,
                         cycle - tile_last_cycle[tile], head.serial, event_text(match)));
        record.tiles_waiting[tile] = 1'b0;
        tile_last_cycle[tile]      = cycle;
      end
      if (record.seen == record.total)
        byte_records.delete(head.serial);
      else
        byte_records[head.serial] = record;
    end
  endfunction

  // -------------------------------------------------------------------------
  // Work conservation
  // -------------------------------------------------------------------------
  // The halt is not seen at the ports. A byte that reaches a tile before the
  // tile's earlier events have left may wait in the snapshot queue and halt
  // the stream, so bytes after it are judged only once the stream has been
  // quiet long enough to empty the converter.
  localparam int FLOW_QUIET_CYCLES = 16;
  localparam int FLOW_ALL          = 32'h7FFF_FFFF;

  function automatic void flow_check();
    bit due;
    if (!flow_armed || m_axis_tready !== 1'b1)
      return;
    due = 1'b0;
    for (int t = 0; t < TILES; t++) begin
      if (expected[t].size() > 0 && expected[t][0].serial < flow_frontier &&
          expected[t][0].due <= cycle && !due) begin
        due = 1'b1;
        flow_checks++;
        if (m_axis_tvalid !== 1'b1)
          fail($sformatf("m_axis_tvalid low with tile %0d's event due for %0d cycles: %s", t,
                         cycle - expected[t][0].due + 1, event_text(expected[t][0].match)));
      end
    end
  endfunction

  function automatic void flow_resolve();
    flow_watch_t watch;
    while (flow_watches.size() > 0 && flow_watches[0].deadline <= cycle) begin
      watch = flow_watches.pop_front();
      if (expected[watch.tile].size() > 0 && expected[watch.tile][0].serial < watch.serial &&
          watch.serial + 1 < flow_frontier)
        flow_frontier = watch.serial + 1;
    end
  endfunction

  function automatic void flow_arm(bit beat_taken);
    if (!rst_n || core_in_reset || m_axis_tready !== 1'b1) begin
      flow_armed = 1'b0;
      flow_quiet = 0;
    end else if (beat_taken || pending_events > 0) begin
      flow_quiet = 0;
    end else if (flow_quiet < FLOW_QUIET_CYCLES) begin
      flow_quiet++;
    end else begin
      flow_armed    = 1'b1;
      flow_frontier = FLOW_ALL;
    end
  endfunction

  // a held event stays as it is until the host takes it
  logic        held_valid;
  logic [63:0] held_data;

  always @(posedge clk) begin : stream_hold
    if (core_judge && rst_n && held_valid && m_axis_tvalid !== 1'b1)
      fail("m_axis_tvalid fell before the event was taken");
    else if (core_judge && rst_n && held_valid && m_axis_tdata !== held_data)
      fail($sformatf("m_axis_tdata changed from %h to %h while held", held_data, m_axis_tdata));
    held_valid <= rst_n && m_axis_tvalid === 1'b1 && m_axis_tready !== 1'b1;
    held_data  <= m_axis_tdata;
  end

  always @(posedge clk) begin : stream_monitor
    bit beat_taken;
    if (core_judge) begin
      if ($isunknown(s_axis_tready) || $isunknown(m_axis_tvalid))
        fail($sformatf("unknown stream control: tready %b tvalid %b", s_axis_tready, m_axis_tvalid));
      if (m_axis_tvalid === 1'b1 && ($isunknown(m_axis_tlast) || $isunknown(m_axis_tdata)))
        fail("unknown match event data");
      if (core_in_reset && s_axis_tready === 1'b1)
        fail("s_axis_tready high while the core is in reset");
      if (core_in_reset && m_axis_tvalid === 1'b1)
        fail("m_axis_tvalid high while the core is in reset");

      flow_check();
      if (m_axis_tvalid === 1'b1 && m_axis_tready && !core_in_reset)
        take_event(m_axis_tdata, m_axis_tlast);

      // beats taken during a reset belong to the cut packet
      beat_taken = s_axis_tvalid && s_axis_tready === 1'b1 && rst_n;
      if (beat_taken) begin
        beat_t beat;
        beat.data = s_axis_tdata;
        beat.keep = s_axis_tkeep;
        beat.last = s_axis_tlast;
        take_beat(beat);
      end
      flow_resolve();
      flow_arm(beat_taken);
    end
  end

  // =========================================================================
  // APB master
  // =========================================================================
  typedef struct {
    logic [31:0] data;
    bit          error;
    bit          aborted;
    int          wait_cycles;
    realtime     start_time;
    realtime     end_time;
  } apb_result_t;

  bit apb_busy;

  task automatic apb_transfer(bit write, logic [19:0] address, logic [31:0] data,
                              output apb_result_t result);
    result = '{default: '0};
    wait (!apb_busy);
    apb_busy = 1'b1;
    @(posedge pclk);
    result.start_time = $realtime;
    apb_psel    <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite  <= write;
    apb_paddr   <= address;
    apb_pwdata  <= write ? data : random.next();
    @(posedge pclk);
    apb_penable <= 1'b1;
    forever begin
      @(posedge pclk);
      if (!presetn) begin
        result.aborted = 1'b1;
        break;
      end
      if (apb_pready === 1'b1) begin
        result.data  = apb_prdata;
        result.error = apb_pslverr;
        break;
      end
      result.wait_cycles++;
      if (result.wait_cycles > APB_TIMEOUT) begin
        fail($sformatf("APB access to %h never completed", address));
        result.aborted = 1'b1;
        break;
      end
    end
    result.end_time = $realtime;
    apb_psel    <= 1'b0;
    apb_penable <= 1'b0;
    apb_busy = 1'b0;
  endtask

  always @(posedge pclk) begin : apb_monitor
    if (apb_judge) begin
      if (apb_in_reset && apb_pready === 1'b1)
        fail("apb_pready high while the APB reset is active");
      if (apb_psel && apb_penable && !apb_in_reset) begin
        if ($isunknown(apb_pready))
          fail("unknown apb_pready");
        else if (apb_pready && $isunknown(apb_pslverr))
          fail("unknown apb_pslverr");
        else if (apb_pready && !apb_pwrite && !apb_pslverr && $isunknown(apb_prdata))
          fail($sformatf("unknown read data from %h", apb_paddr));
      end
    end
  end

  // -------------------------------------------------------------------------
  // Checked accesses
  // -------------------------------------------------------------------------
  task automatic write_ok(logic [19:0] address, logic [31:0] data, string what = "");
    apb_result_t result;
    apb_transfer(1'b1, address, data, result);
    if (result.aborted || result.error)
      fail($sformatf("write %h = %h refused %s", address, data, what));
  endtask

  task automatic read_word(logic [19:0] address, output logic [31:0] data);
    apb_result_t result;
    apb_transfer(1'b0, address, '0, result);
    if (result.aborted || result.error)
      fail($sformatf("read of %h refused", address));
    data = result.data;
  endtask

  task automatic read_expect(logic [19:0] address, logic [31:0] expected_value,
                             logic [31:0] mask = '1, string what = "");
    logic [31:0] data;
    read_word(address, data);
    if ((data & mask) !== (expected_value & mask))
      fail($sformatf("read %h %s: got %h, expected %h (mask %h)", address, what, data, expected_value, mask));
  endtask

  task automatic expect_refused(bit write, logic [19:0] address, logic [31:0] data, string what);
    apb_result_t result;
    apb_transfer(write, address, data, result);
    if (!result.aborted && !result.error)
      fail($sformatf("%s %h accepted %s", write ? "write" : "read", address, what));
  endtask

  // pclk-domain registers answer in the access phase
  task automatic read_fast(logic [19:0] address, output logic [31:0] data);
    apb_result_t result;
    apb_transfer(1'b0, address, '0, result);
    if (result.aborted || result.error || result.wait_cycles != 0)
      fail($sformatf("read of %h: error %0d, %0d wait cycles", address, result.error, result.wait_cycles));
    data = result.data;
  endtask

  task automatic read_status(output logic [31:0] status);
    read_word(ADDR_STATUS, status);
  endtask

  task automatic wait_status(int bit_index, bit value, int limit, string what);
    logic [31:0] status;
    for (int i = 0; i < limit; i++) begin
      read_status(status);
      if (status[bit_index] == value)
        return;
    end
    fail($sformatf("STATUS bit %0d never became %0d (%s)", bit_index, value, what));
  endtask

  // =========================================================================
  // Configuration through APB, mirrored into the model
  // =========================================================================
  task automatic tile_write(int tile, logic [11:0] word, logic [31:0] data);
    if (tile < 0) begin
      write_ok(tile_all_address(word), data, "TILE_ALL");
      for (int t = 0; t < TILES; t++)
        model.write_tile_word(t, word, data);
    end else begin
      write_ok(tile_address(tile, word), data, "TILE");
      model.write_tile_word(tile, word, data);
    end
  endtask

  task automatic forget_classes();
    for (int b = 0; b < 256; b++)
      class_known[b] = 1'b0;
  endtask

  task automatic class_write(int tile, int index, logic [31:0] data);
    if (tile < 0) begin
      write_ok(class_all_address(index), data, "CLASS_ALL");
      class_known[index] = 1'b1;
      for (int t = 0; t < TILES; t++)
        model.write_class(t, index, data);
    end else begin
      write_ok(class_address(tile, index), data, "CLASS");
      model.write_class(tile, index, data);
    end
  endtask

  function automatic logic [31:0] class_expected(int tile, int index);
    logic [31:0] value;
    value = model.read_class(tile, index);
    if (tile == sram_fault && index == int'(SRAM_FAULT_ADDRESS))
      value[SRAM_FAULT_BIT] = 1'b1;
    return value;
  endfunction

  // Every word of every tile, since configuration has no reset
  task automatic load_rules(rule_set rules);
    longint start_cycle;
    int     accesses;

    start_cycle = cycle;
    pclk_fast();
    for (int s = 0; s < STATES; s++)
      tile_write(-1, 12'(s), rules.template_state[s]);
    for (int l = 0; l < LINKS; l++)
      tile_write(-1, LINK_BASE + 12'(l),
                 rules.template_word.exists(LINK_BASE + 12'(l)) ? rules.template_word[LINK_BASE + 12'(l)] : '0);
    for (int u = 0; u < UNITS; u++) begin
      tile_write(-1, UNIT_BASE + 12'(u),
                 rules.template_word.exists(UNIT_BASE + 12'(u)) ? rules.template_word[UNIT_BASE + 12'(u)] : '0);
      tile_write(-1, BOUNDS_BASE + 12'(u),
                 rules.template_word.exists(BOUNDS_BASE + 12'(u)) ? rules.template_word[BOUNDS_BASE + 12'(u)] : '0);
    end
    foreach (rules.tile_writes[i])
      tile_write(rules.tile_writes[i].tile, rules.tile_writes[i].word, rules.tile_writes[i].data);
    accesses = STATES + LINKS + 2 * UNITS + rules.tile_writes.size();
    load_classes(rules);
    pclk_normal();
    note($sformatf("configuration: %0d tile words and %0d class words in %0d cycles",
                   accesses, rules.alphabet.size(), cycle - start_cycle));
  endtask

  task automatic load_classes(rule_set rules);
    pclk_fast();
    for (int b = 0; b < 256; b++)
      if (rules.class_used[b])
        class_write(-1, b, rules.common_class[b]);
    foreach (rules.class_writes[i])
      class_write(rules.class_writes[i].tile, rules.class_writes[i].index, rules.class_writes[i].data);
    pclk_normal();
  endtask

  // random words of every window, unmapped tile words included
  task automatic check_readback(int count);
    logic [11:0] word;
    int          tile;
    int          index;
    bit          was_setup;
    was_setup = pclk_setup;
    pclk_fast();
    for (int i = 0; i < count; i++) begin
      tile = random.range(0, TILES - 1);
      case (random.range(0, 5))
        0, 1:    word = 12'(random.range(0, STATES - 1));
        2:       word = LINK_BASE + 12'(random.range(0, LINKS - 1));
        3:       word = UNIT_BASE + 12'(random.range(0, 3 * UNITS - 1));
        default: word = 12'(random.range(STATES, 4095));
      endcase
      read_expect(tile_address(tile, word), model.read_tile_word(tile, word), '1,
                  $sformatf("tile %0d word %h", tile, word));
      index = random.range(0, 255);
      while (!class_known[index] && index != int'(SRAM_FAULT_ADDRESS))
        index = (index + 1) % 256;
      if (class_known[index])
        read_expect(class_address(tile, index), class_expected(tile, index), '1,
                    $sformatf("class %0d byte %h", tile, index));
    end
    if (!was_setup)
      pclk_normal();
  endtask

  // =========================================================================
  // Engine control
  // =========================================================================
  task automatic start_engine();
    disable_barrier = 1'b0;
    write_ok(ADDR_CTRL, 32'h1, "ENABLE");
  endtask

  task automatic stop_engine();
    write_ok(ADDR_CTRL, 32'h0, "ENABLE clear");
    disable_barrier = 1'b1;
    wait_status(STATUS_BUSY, 1'b0, 400, "idle after ENABLE clear");
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // Wait for the source to empty and every expected event to leave
  task automatic drain(int limit = 100000);
    int waited;
    waited = 0;
    while ((beat_queue.size() > 0 || pending_events > 0) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("drain timed out: %0d beats unsent, %0d events missing", beat_queue.size(), pending_events));
      for (int t = 0; t < TILES; t++)
        if (expected[t].size() > 0)
          fail($sformatf("missing in tile %0d: %s", t, event_text(expected[t][0].match)));
    end
    wait_cycles(16);
  endtask

  // Resets of the minimum length, from any phase of the clocks
  realtime core_reset_fall;
  realtime core_reset_rise;

  task automatic core_reset_pulse();
    rst_n = 1'b0;
    core_reset_fall = $realtime;
    #(RESET_NS);
    rst_n = 1'b1;
    core_reset_rise = $realtime;
  endtask

  // A core reset reaches the APB side through both synchronizers
  function automatic real core_reset_seen_ns();
    return 3.0 * clk_period + 4.0 * pclk_current;
  endfunction

  task automatic apb_reset_pulse();
    presetn = 1'b0;
    #(RESET_NS);
    presetn = 1'b1;
  endtask

  task automatic power_up();
    fork
      core_reset_pulse();
      apb_reset_pulse();
    join
    wait_cycles(4);
    @(posedge pclk);
    @(posedge pclk);
    @(posedge pclk);
  endtask

  task automatic check_id();
    logic [31:0] data;
    read_fast(ADDR_ID, data);
    if (data !== ID_VALUE)
      fail($sformatf("ID reads %h, expected %h", data, ID_VALUE));
    read_fast(ADDR_PSTATUS, data);
    if (data !== 32'h0)
      fail($sformatf("PSTATUS reads %h out of reset", data));
  endtask

  task automatic random_traffic(rule_set rules, int packets, int maximum_length, bit gaps);
    for (int p = 0; p < packets; p++)
      send_packet(random_packet(rules, random, maximum_length), gaps && random.chance(50));
  endtask

  // =========================================================================
  // Run 1: directed rules
  // =========================================================================
  // Classes of the directed rules
  localparam int C_A = 0, C_B = 1, C_C = 2, C_D = 3, C_X = 4, C_DIGIT = 5, C_Y = 6, C_ANY = 7;
  localparam int C_S = 8, C_H = 9, C_DASH = 10, C_K = 11, C_L = 12, C_M = 13, C_N = 14;
  localparam int C_0 = 15, C_1 = 16, C_2 = 17, C_3 = 18, C_Q = 19;

  // bursts on the unused classes
  localparam logic [7:0] BURST_BOTH      = 8'hF0;
  localparam logic [7:0] BURST_ALONE     = 8'hF1;
  localparam logic [7:0] BURST_GAP       = 8'hF2;
  localparam int         BURST_GAP_BYTES = 40;

  // link decode: tiles and their link pairs {into 245, into 253}
  localparam int LINK_DECODE_TILES [4]    = '{3, 0, 5, 4};
  localparam int LINK_DECODE_PAIRS [4][2] = '{'{0, 1}, '{2, 3}, '{5, 6}, '{7, 4}};

  function automatic rule_set directed_rules();
    rule_set rules;
    string   lanes;
    rules = new();
    lanes = "klmn";

    // bit 31 is set everywhere and must not matter
    for (int b = 0; b < 256; b++) begin
      logic [31:0] value;
      value         = 32'h8000_0000;
      value[C_ANY]  = 1'b1;
      value[C_A]    = (b == "a");
      value[C_B]    = (b == "b");
      value[C_C]    = (b == "c");
      value[C_D]    = (b == "d");
      value[C_X]    = (b == "x");
      value[C_DIGIT] = (b >= "0" && b <= "9");
      value[C_Y]    = (b == "y");
      value[C_S]    = (b == "S");
      value[C_H]    = (b == "H");
      value[C_DASH] = (b == "-");
      value[C_K]    = (b == "k");
      value[C_L]    = (b == "l");
      value[C_M]    = (b == "m");
      value[C_N]    = (b == "n");
      value[C_0]    = (b == "0");
      value[C_1]    = (b == "1");
      value[C_2]    = (b == "2");
      value[C_3]    = (b == "3");
      value[C_Q]    = (b == "q");
      rules.common_class[b] = value;
    end

    // States without a rule start on every byte and accept, but on classes
    // 20 to 30, which only the burst bytes have, so a class bit stuck open
    // shows as events.
    for (int s = CHAIN_BITS; s < STATES - CHAIN_BITS; s++)
      rules.add_state(-1, s, state_word(20 + (s + 6) % 11, 0, 0, 1, 1));

    // chain lanes on every tile: the top four states start on k l m n, 0..3
    // accept digits 0..3
    for (int k = 0; k < CHAIN_BITS; k++) begin
      rules.add_state(-1, STATES - CHAIN_BITS + k, state_word(C_K + k, 0, 0, 1, 0));
      rules.add_state(-1, k, state_word(C_0 + k, 0, 0, 0, 1));
    end

    // tile 0: a(b|c)d with a separator, c reached and left by links
    rules.add_state(0, 5, state_word(C_A, 0, 0, 1, 0));
    rules.add_state(0, 6, state_word(C_B));
    rules.add_state(0, 7, state_word(C_D, 0, 0, 0, 1));
    rules.add_state(0, 8, state_word(EMPTY_CLASS));
    rules.add_state(0, 9, state_word(C_C));
    rules.add_word(0, LINK_BASE + 0, link_word(5, 9));
    rules.add_word(0, LINK_BASE + 1, link_word(9, 7));

    // tile 0: x[0-9]{2,3}y with a repetition unit
    rules.add_state(0, 10, state_word(C_X, 0, 0, 1, 0));
    rules.add_state(0, 11, state_word(C_DIGIT, 1));
    rules.add_state(0, 12, state_word(EMPTY_CLASS));
    rules.add_state(0, 13, state_word(C_Y, 0, 0, 0, 1));
    rules.add_word(0, UNIT_BASE + 0, link_word(11, 13));
    rules.add_word(0, BOUNDS_BASE + 0, bounds_word(2, 3));

    // tile 0: x.{2}y unrolled, overlapping instances
    rules.add_state(0, 20, state_word(C_X, 0, 0, 1, 0));
    rules.add_state(0, 21, state_word(C_ANY));
    rules.add_state(0, 22, state_word(C_ANY));
    rules.add_state(0, 23, state_word(C_Y, 0, 0, 0, 1));

    // tile 0: ^SSH- anchored
    rules.add_state(0, 30, state_word(C_S, 0, 1, 0, 0));
    rules.add_state(0, 31, state_word(C_S));
    rules.add_state(0, 32, state_word(C_H));
    rules.add_state(0, 33, state_word(C_DASH, 0, 0, 0, 1));

    // tile 0: ab+c with a self loop
    rules.add_state(0, 40, state_word(C_A, 0, 0, 1, 0));
    rules.add_state(0, 41, state_word(C_B, 1));
    rules.add_state(0, 42, state_word(C_C, 0, 0, 0, 1));

    // tile 1: x.{2}y on a unit, which loses overlapping instances
    rules.add_state(1, 10, state_word(C_X, 0, 0, 1, 0));
    rules.add_state(1, 11, state_word(C_ANY, 1));
    rules.add_state(1, 12, state_word(EMPTY_CLASS));
    rules.add_state(1, 13, state_word(C_Y, 0, 0, 0, 1));
    rules.add_word(1, UNIT_BASE + 2, link_word(11, 13));
    rules.add_word(1, BOUNDS_BASE + 2, bounds_word(2, 2));

    // tile 1: abc, ab, bb and a one-byte anchored rule
    rules.add_state(1, 20, state_word(C_A, 0, 0, 1, 0));
    rules.add_state(1, 21, state_word(C_B));
    rules.add_state(1, 22, state_word(C_C, 0, 0, 0, 1));
    rules.add_state(1, 30, state_word(C_A, 0, 0, 1, 0));
    rules.add_state(1, 31, state_word(C_B, 0, 0, 0, 1));
    rules.add_state(1, 40, state_word(C_B, 0, 0, 1, 0));
    rules.add_state(1, 41, state_word(C_B, 0, 0, 0, 1));
    rules.add_state(1, 50, state_word(C_A, 0, 1, 0, 1));

    // tile 5: a(b|c)d laid out without a separator, for contrast
    rules.add_state(5, 20, state_word(C_A, 0, 0, 1, 0));
    rules.add_state(5, 21, state_word(C_B));
    rules.add_state(5, 22, state_word(C_C));
    rules.add_state(5, 23, state_word(C_D, 0, 0, 0, 1));
    rules.add_word(5, LINK_BASE + 0, link_word(20, 22));
    rules.add_word(5, LINK_BASE + 1, link_word(21, 23));

    // tile 6: follow links from sources beyond STATES and into such
    // destinations, all inert
    rules.add_state(6, 30, state_word(C_Q, 0, 0, 1, 1));
    rules.add_state(6, 40, state_word(C_Y, 0, 0, 0, 1));
    rules.add_word(6, LINK_BASE + 0, link_word(STATES, 40));
    rules.add_word(6, LINK_BASE + 1, link_word(511, 40));
    rules.add_word(6, LINK_BASE + 2, link_word(30, STATES));
    rules.add_word(6, LINK_BASE + 3, link_word(STATES + 38, 40));
    rules.add_word(6, LINK_BASE + 4, link_word(30, STATES + 34));
    rules.add_word(6, LINK_BASE + 5, link_word(30, 40));
    rules.add_word(6, LINK_BASE + 6, link_word(30, 41, 0));
    rules.add_word(6, LINK_BASE + 7, link_word(30, 511));

    // tile 1: a run of H fills the snapshot queue, each snapshot with the
    // states 120 to 131 and 176, the last drained alone
    for (int s = 120; s <= 131; s++)
      rules.add_state(1, s, state_word(C_H, 0, 0, 1, 1));
    rules.add_state(1, 176, state_word(C_H, 0, 0, 1, 1));

    // tiles 2 to 4: follow links from sources high and low in the state
    // range, and destinations that differ from other states in one bit
    rules.add_state(2, 215, state_word(C_H, 0, 0, 1, 0));
    rules.add_state(2, 60, state_word(C_Q, 0, 0, 0, 1));
    rules.add_word(2, LINK_BASE + 3, link_word(215, 60));
    rules.add_state(2, 101, state_word(C_D, 0, 0, 1, 0));
    rules.add_state(2, 205, state_word(C_Q, 0, 0, 0, 1));
    rules.add_word(2, LINK_BASE + 1, link_word(101, 205));
    rules.add_state(3, 101, state_word(C_D, 0, 0, 1, 0));
    rules.add_state(3, 42, state_word(C_Q, 0, 0, 0, 1));
    rules.add_state(3, 170, state_word(C_Q, 0, 0, 0, 1));
    rules.add_word(3, LINK_BASE + 4, link_word(101, 42));
    rules.add_state(4, 101, state_word(C_D, 0, 0, 1, 0));
    rules.add_state(4, 33, state_word(C_Q, 0, 0, 0, 1));
    rules.add_word(4, LINK_BASE + 6, link_word(101, 33));

    // tiles 0, 3, 4 and 5: each link index once into state 245 from d and
    // once into 253 (245 with bit 3 set) from H, both accepting on q, so
    // that a destination decode of 245 that misses or answers 253 shows;
    // tile 5's link 4 lands on 251
    foreach (LINK_DECODE_TILES[i]) begin
      int t;
      t = LINK_DECODE_TILES[i];
      rules.add_state(t, 101, state_word(C_D, 0, 0, 1, 0));
      rules.add_state(t, 215, state_word(C_H, 0, 0, 1, 0));
      rules.add_state(t, 245, state_word(C_Q, 0, 0, 0, 1));
      rules.add_state(t, 253, state_word(C_Q, 0, 0, 0, 1));
      rules.add_word(t, LINK_BASE + 12'(LINK_DECODE_PAIRS[i][0]), link_word(101, 245));
      rules.add_word(t, LINK_BASE + 12'(LINK_DECODE_PAIRS[i][1]), link_word(215, 253));
    end
    rules.add_state(5, 251, state_word(C_Q, 0, 0, 0, 1));
    rules.add_word(5, LINK_BASE + 4, link_word(101, 251));

    // tile 7: different class map for one byte
    rules.add_class(7, "q", 32'h0000_0001 | (32'h1 << C_ANY));
    rules.add_state(7, 30, state_word(C_A, 0, 0, 1, 1));

    // bursts: 22 events in tile 0 and 19 in tile 1, or 21 in tile 0 alone
    rules.add_class(0, BURST_BOTH, 32'h1 << 20);
    rules.add_class(1, BURST_BOTH, 32'h1 << 25);
    rules.add_class(0, BURST_ALONE, 32'h1 << 22);
    rules.use_byte(BURST_BOTH);
    rules.use_byte(BURST_ALONE);
    rules.use_byte(BURST_GAP);
    return rules;
  endfunction

  task automatic run_directed();
    rule_set      rules;
    string        texts [$];
    byte_string_t packet;

    texts = '{"abd", "acd", "abcd", "abbd", "ab", "d", "x12y", "x123y", "x1y", "x1234y", "xqqy",
              "xxzy", "xzxzzy", "GET /SSH-2.0", "SSH-2.0", "xSSH-", "abc", "xabc", "bb", "bbb",
              "abbbc", "a", "b", "a", "k0", "l1", "m2", "n3", "k0123", "klmn0123", "n3k0",
              "qy", "qqy", "q", "x99y0x12y", "aaaaaaaaaaaaaaaaaaaaaaaaaaaaaaaaaaaaaa",
              "Hq", "dq", "HHHHHH"};

    rules = directed_rules();
    foreach (texts[i])
      rules.use_text(texts[i]);
    load_rules(rules);
    check_readback(24);

    // window errors
    pclk_fast();
    expect_refused(1'b0, class_all_address(3), '0, "CLASS_ALL read");
    expect_refused(1'b0, tile_all_address(3), '0, "TILE_ALL read");
    expect_refused(1'b0, 20'h00008, '0, "unmapped");
    expect_refused(1'b1, 20'h12400, 32'h1, "unmapped");
    expect_refused(1'b0, 20'h20000, '0, "unmapped");
    expect_refused(1'b1, 20'h64000, 32'h1, "unmapped");
    read_expect(ADDR_CTRL, 32'h0, '1, "CTRL after reset");
    read_expect(tile_address(0, 12'h81C), 32'h0, '1, "unused tile word");
    read_expect(tile_address(3, 12'hFFF), 32'h0, '1, "unused tile word");
    pclk_normal();

    start_engine();
    read_expect(ADDR_STATUS, 32'h1, 32'h1, "ENABLE");
    latency_checks = 1'b1;

    // one packet at a time, so the first event of each byte is timed
    foreach (texts[i]) begin
      send_text(texts[i], 1'b0);
      drain();
    end

    // same again with sparse tkeep and empty beats, back to back
    foreach (texts[i])
      send_text(texts[i], 1'b1);
    drain();

    // empty packets between one-byte packets
    for (int i = 0; i < 12; i++) begin
      beat_t empty;
      empty = '{default: '0};
      empty.last = 1'b1;
      beat_queue.push_back(empty);
      send_text((i % 2) ? "a" : "b", 1'b0);
    end
    drain();

    // long packet across many beats, source pausing
    source_idle_percent = 40;
    send_text("abd--x12y--acd--SSH---xzxzzy--k0--klmn0123--ab--bb--abc--x1234y--qy", 1'b1);
    drain();
    source_idle_percent = 0;

    // Tile 0 shares the merge with tile 1 until its buffers fill. The gap is
    // timed so that its next burst reaches it as the last event of the first
    // moves on, while tile 1 runs dry and the match queue is nearly empty.
    // The lone burst ahead of it leaves tile 1 first in the round robin.
    packet = '{BURST_ALONE};
    send_packet(packet, 1'b0);
    drain();
    packet = '{BURST_BOTH};
    repeat (BURST_GAP_BYTES)
      packet.push_back(BURST_GAP);
    packet.push_back(BURST_ALONE);
    send_packet(packet, 1'b0);
    drain();
    note($sformatf("%0d events checked, %0d timed first events (max %0d cycles)",
                   events_received, latency_count, latency_max));
    if (latency_count == 0)
      fail("no first event was timed");
  endtask

  // =========================================================================
  // Runs 2 and 3: random rules and traffic, host backpressure past seed 1
  // =========================================================================
  task automatic run_random(bit backpressure);
    rule_generator generator;
    rule_set       rules;

    generator = new(random);
    rules     = generator.build();
    load_rules(rules);
    check_readback(16);

    if (backpressure) begin
      sink_mode           = SINK_RANDOM;
      sink_ready_percent  = 55;
      source_idle_percent = 15;
    end else begin
      source_idle_percent = 5;
    end

    start_engine();
    random_traffic(rules, 110, 30, 1'b1);
    drain(200000);
    note($sformatf("%0d bytes, %0d events checked", byte_serial, events_received));
    if (events_received < 500)
      fail($sformatf("random traffic gave only %0d events", events_received));
  endtask

  // =========================================================================
  // Run 4: halts with host backpressure every other cycle
  // =========================================================================
  task automatic run_halt();
    rule_set     rules;
    int          halts_seen;
    logic [31:0] status;
    string       texts [$];

    rules = new();
    for (int b = 0; b < 256; b++) begin
      rules.common_class[b]    = '0;
      rules.common_class[b][0] = (b == "a");
      rules.common_class[b][1] = (b == "b");
      rules.common_class[b][2] = (b == "c");
      rules.common_class[b][3] = (b == "x");
      rules.common_class[b][4] = 1'b1;
      rules.common_class[b][5] = (b[0] == 1'b1);
    end
    rules.use_text("abcxqz");

    // abc, ab, bb and xabc in tile 0
    rules.add_state(0, 10, state_word(0, 0, 0, 1, 0));
    rules.add_state(0, 11, state_word(1));
    rules.add_state(0, 12, state_word(2, 0, 0, 0, 1));
    rules.add_state(0, 20, state_word(0, 0, 0, 1, 0));
    rules.add_state(0, 21, state_word(1, 0, 0, 0, 1));
    rules.add_state(0, 30, state_word(1, 0, 0, 1, 0));
    rules.add_state(0, 31, state_word(1, 0, 0, 0, 1));
    rules.add_state(0, 40, state_word(3, 0, 0, 1, 0));
    rules.add_state(0, 41, state_word(0));
    rules.add_state(0, 42, state_word(1));
    rules.add_state(0, 43, state_word(2, 0, 0, 0, 1));

    // xabc again in tile 4 through chain lane 2 from tile 3
    rules.add_state(3, STATES - 2, state_word(3, 0, 0, 1, 0));
    rules.add_state(4, 2, state_word(0));
    rules.add_state(4, 3, state_word(1));
    rules.add_state(4, 4, state_word(2, 0, 0, 0, 1));

    // every byte in tile 2, odd bytes in tile 6: keep the queue full
    rules.add_state(2, 100, state_word(4, 0, 0, 1, 1));
    rules.add_state(6, 100, state_word(5, 0, 0, 1, 1));

    load_rules(rules);
    sink_mode = SINK_ALTERNATE;
    start_engine();

    texts = '{"xabc", "abc", "ab", "bb", "xabcxabc", "zxabcz", "qqxabcabcbb", "xxabcc", "abab"};
    for (int p = 0; p < 100; p++) begin
      string text;
      text = "";
      repeat (random.range(1, 5))
        text = {text, texts[random.range(0, texts.size() - 1)]};
      send_text(text, random.chance(30));
    end

    halts_seen = 0;
    while (beat_queue.size() > 0) begin
      read_status(status);
      if (status[STATUS_HALT])
        halts_seen++;
    end
    drain(200000);
    note($sformatf("%0d bytes, %0d events checked, HALT seen in %0d STATUS reads",
                   byte_serial, events_received, halts_seen));
    if (halts_seen == 0)
      fail("STATUS.HALT never seen under alternating backpressure");
  endtask

  // =========================================================================
  // Run 5: every state accepting, walks, bursts, link and unit sweeps
  // =========================================================================
  // Tile-specific class words give each tile its own view of one broadcast
  // configuration, so the costly state words are written once.
  localparam logic [7:0]  SWEEP_START = 8'h01;
  localparam logic [7:0]  SWEEP_BURST = 8'h03;
  localparam logic [7:0]  LINK_START  = 8'h10;
  localparam logic [7:0]  LINK_STEP   = 8'h11;
  localparam logic [7:0]  UNIT_START  = 8'h30;
  localparam logic [7:0]  UNIT_STEP   = 8'h31;
  localparam logic [7:0]  WALK_FIRST  = 8'h40;
  localparam logic [7:0]  GROUP_FIRST = 8'h60;
  localparam int          GROUPS      = 7;
  localparam logic [31:0] ALL_CLASSES = 32'h7FFF_FFFF;
  localparam int          LINK_ROUNDS = 4;
  localparam int          UNIT_SOURCE = 200;

  // destinations: walking ones, the top states, beyond STATES, bit patterns
  localparam int LINK_TARGETS [32] = '{1, 2, 4, 8, 16, 32, 64, 128, 256,
                                       STATES - 8, STATES - 7, STATES - 6, STATES - 5,
                                       STATES - 4, STATES - 3, STATES - 2, STATES - 1,
                                       STATES, STATES + 1, STATES + 2, STATES + 3,
                                       507, 511, 426, 341, 170, 85, 0, 240, 204, 51, 127};

  // repetition bounds {m, n}, unit u of tile t takes entry 4t + u
  localparam int UNIT_BOUNDS [32][2] = '{'{1, 1}, '{2, 2}, '{1, 2}, '{3, 5},
                                         '{255, 255}, '{254, 255}, '{253, 253}, '{250, 252},
                                         '{128, 128}, '{127, 129}, '{64, 64}, '{63, 65},
                                         '{0, 0}, '{0, 1}, '{9, 8}, '{255, 254},
                                         '{16, 16}, '{15, 17}, '{32, 32}, '{31, 33},
                                         '{4, 4}, '{8, 8}, '{6, 7}, '{11, 13},
                                         '{200, 201}, '{240, 241}, '{191, 192}, '{100, 100},
                                         '{2, 3}, '{1, 1}, '{5, 5}, '{17, 17}};

  // states 0 and 1 alone on class 30, the rest spread over classes 0-29
  function automatic int walk_class(int state);
    return state < 2 ? 30 : state % 30;
  endfunction

  function automatic int link_class(int tile);
    return (5 * tile + 1) % 30;
  endfunction

  // Burst byte g opens four classes in each tile, from 3t upwards, so the
  // seven bytes start 28 of the 30 classes of every tile.
  function automatic logic [31:0] group_vector(int tile, int group);
    logic [31:0] vector;
    vector = '0;
    for (int j = 0; j < 4; j++)
      vector[(3 * tile + 4 * group + j) % 30] = 1'b1;
    return vector;
  endfunction

  // walk byte that opens states k and k+1 (one byte per class pair)
  function automatic logic [7:0] walk_byte(int k);
    if (k == 1)
      return WALK_FIRST;
    if (k == STATES - 1)
      return WALK_FIRST + 8'd31;
    return WALK_FIRST + 8'd1 + 8'(k % 30);
  endfunction

  function automatic logic [31:0] walk_vector(int k);
    logic [31:0] vector;
    vector = 32'h1 << walk_class(k);
    if (k + 1 < STATES)
      vector = vector | 32'h1 << walk_class(k + 1);
    return vector;
  endfunction

  // Tile t opens 8 - t classes, so the tiles run out of events one after
  // another while tile 0 still sends, and each turn of the merge is used.
  function automatic logic [31:0] tile_classes(int tile);
    logic [31:0] vector;
    vector = '0;
    for (int j = 0; j < TILES - tile; j++)
      vector[(tile + 8 * j) % 30] = 1'b1;
    return vector;
  endfunction

  // One class word per tile for a byte: tile 0's, the others' alike, or
  // with spread set, tile t's own classes (link_class(t) or tile_classes(t)).
  typedef enum {SPREAD_NONE, SPREAD_LINK, SPREAD_TILE} spread_t;

  task automatic class_write_tiles(logic [7:0] index, logic [31:0] tile0, logic [31:0] others,
                                   spread_t spread = SPREAD_NONE);
    logic [31:0] data;
    for (int t = 0; t < TILES; t++) begin
      case (spread)
        SPREAD_LINK: data = 32'h1 << link_class(t);
        SPREAD_TILE: data = (t == 0) ? tile0 : tile_classes(t);
        default:     data = (t == 0) ? tile0 : others;
      endcase
      class_write(t, index, data | (32'(t % 2) << 31));
    end
    class_known[index] = 1'b1;
  endtask

  // links, units and bounds of one tile
  task automatic check_tile_words(int tile);
    logic [11:0] word;
    for (int w = 0; w < LINKS + 2 * UNITS; w++) begin
      word = (w < LINKS) ? LINK_BASE + 12'(w) : UNIT_BASE + 12'(w - LINKS);
      read_expect(tile_address(tile, word), model.read_tile_word(tile, word), '1,
                  $sformatf("tile %0d word %h", tile, word));
    end
  endtask

  task automatic run_state_sweep();
    int           halts_seen;
    logic [31:0]  status;
    byte_string_t packet;

    // every state anchored and accepting, even states self-looping
    pclk_fast();
    for (int s = 0; s < STATES; s++)
      tile_write(-1, 12'(s), state_word(walk_class(s), s % 2 == 0, 1, 0, 1));
    for (int w = 0; w < LINKS + 2 * UNITS; w++)
      tile_write(-1, (w < LINKS) ? LINK_BASE + 12'(w) : UNIT_BASE + 12'(w - LINKS), '0);
    class_write_tiles(SWEEP_START, 32'h1 << 30, '0);
    class_write_tiles(SWEEP_BURST, ALL_CLASSES, '0, SPREAD_TILE);
    class_write_tiles(LINK_START, '0, '0, SPREAD_LINK);
    class_write(-1, LINK_STEP, ALL_CLASSES);
    for (int k = 1; k < STATES; k++)
      if (!class_known[walk_byte(k)])
        class_write(-1, walk_byte(k), walk_vector(k));
    for (int g = 0; g < GROUPS; g++) begin
      for (int t = 0; t < TILES; t++)
        class_write(t, GROUP_FIRST + 8'(g), group_vector(t, g));
      class_known[GROUP_FIRST + 8'(g)] = 1'b1;
    end
    check_tile_words(random.range(0, TILES - 1));
    check_readback(4);
    start_engine();
    pclk_normal();

    // Walk in tile 0: each byte opens states k and k+1 and is sent twice.
    // The first moves the pair by a shift, the second keeps state k only
    // through its self loop, so even states stay and odd ones drop.
    packet = '{SWEEP_START};
    for (int k = 1; k < STATES; k++)
      repeat (2)
        packet.push_back(walk_byte(k));
    send_packet(packet, 1'b0);
    drain();

    // isolated burst: first event timed, later ones spaced
    latency_checks = 1'b1;
    packet = '{SWEEP_BURST};
    send_packet(packet, 1'b0);
    drain();
    latency_checks = 1'b0;

    // back-to-back bursts fill the snapshot queues and hold the stream
    halts_seen = 0;
    for (int g = 0; g < 3; g++) begin
      packet = '{GROUP_FIRST + 8'(g)};
      send_packet(packet, 1'b0);
    end
    packet = '{GROUP_FIRST + 8'd3, GROUP_FIRST + 8'd4};
    send_packet(packet, 1'b1);
    while (beat_queue.size() > 0 || pending_events > 100) begin
      read_status(status);
      if (status[STATUS_HALT])
        halts_seen++;
    end
    drain(200000);

    sink_mode          = SINK_RANDOM;
    sink_ready_percent = 40;
    packet = '{GROUP_FIRST + 8'd5};
    send_packet(packet, 1'b0);
    packet = '{GROUP_FIRST + 8'd6};
    send_packet(packet, 1'b0);
    drain(200000);
    sink_mode = SINK_READY;
    note($sformatf("walk and bursts: %0d events, %0d timed first events (max %0d cycles), %0d spacing checks, HALT seen %0d",
                   events_received, latency_count, latency_max, kth_checks, halts_seen));
    if (halts_seen == 0)
      fail("STATUS.HALT never seen during accept bursts");
    if (latency_count == 0)
      fail("no first event was timed");

    // Follow links: each tile starts its own class at sop and opens every
    // state on the next byte, so a link that lands on a wrong state shows.
    for (int round = 0; round < LINK_ROUNDS; round++) begin
      pclk_fast();
      stop_engine();
      for (int t = 0; t < TILES; t++) begin
        for (int l = 0; l < LINKS; l++) begin
          int source;
          int target;
          source = link_class(t) + 30 * ((l + round) % 9);
          if ((l + t + round) % 3 == 1)
            source = source ^ (1 << ((l + 2 * t + round) % 9));
          target = LINK_TARGETS[(t + 8 * round + 3 * l) % 32];
          tile_write(t, LINK_BASE + 12'(l), link_word(source, target, (l + t + round) % 8 != 7));
        end
      end
      if (round == LINK_ROUNDS - 1)
        check_tile_words(round);
      start_engine();
      pclk_normal();
      packet = '{LINK_START, LINK_STEP};
      send_packet(packet, 1'b0);
      drain();
    end

    // Repetition units at both bounds and past saturation. The source takes
    // class 30 from states 0 and 1, so that it alone runs on every byte.
    pclk_fast();
    stop_engine();
    for (int l = 0; l < LINKS; l++)
      tile_write(-1, LINK_BASE + 12'(l), '0);
    tile_write(-1, 12'h000, state_word(EMPTY_CLASS));
    tile_write(-1, 12'h001, state_word(EMPTY_CLASS));
    tile_write(-1, 12'(UNIT_SOURCE), state_word(30, 1, 1, 0, 1));
    for (int u = 0; u < UNITS; u++)
      tile_write(-1, UNIT_BASE + 12'(u), link_word(UNIT_SOURCE, UNIT_SOURCE + 3 + 2 * u));
    for (int t = 0; t < TILES; t++)
      for (int u = 0; u < UNITS; u++)
        tile_write(t, BOUNDS_BASE + 12'(u),
                   bounds_word(UNIT_BOUNDS[4 * t + u][0], UNIT_BOUNDS[4 * t + u][1]));
    class_write(-1, UNIT_START, 32'h1 << 30);
    class_write(-1, UNIT_STEP, 32'h6A80_0000);
    check_tile_words(7);
    start_engine();
    pclk_normal();
    packet = '{UNIT_START};
    repeat (299)
      packet.push_back(UNIT_STEP);
    send_packet(packet, 1'b0);
    packet = '{UNIT_START, UNIT_STEP, UNIT_STEP, UNIT_STEP, UNIT_STEP, UNIT_STEP};
    send_packet(packet, 1'b1);
    drain();

    pclk_fast();
    stop_engine();
    check_tile_words(random.range(0, TILES - 1));
    check_readback(6);
    note($sformatf("%0d bytes, %0d events checked", byte_serial, events_received));
  endtask

  // =========================================================================
  // Run 6: APB while streaming, refusals and ENABLE at a packet boundary
  // =========================================================================
  // Opens a packet of two bytes with ENABLE = 1, holds its tlast beat back
  // and clears ENABLE, so that only the open packet keeps STATUS.BUSY up.
  task automatic open_packet(rule_set rules, logic [7:0] last_byte);
    beat_t       beat;
    logic [31:0] status;

    start_engine();
    beat      = '{default: '0};
    beat.data = {48'd0, rules.alphabet[1], rules.alphabet[2]};
    beat.keep = 8'h03;
    beat_queue.push_back(beat);
    while (beat_queue.size() > 0)
      @(posedge clk);
    source_stopped = 1'b1;
    beat      = '{default: '0};
    beat.data = {56'd0, last_byte};
    beat.keep = 8'h01;
    beat.last = 1'b1;
    beat_queue.push_back(beat);
    write_ok(ADDR_CTRL, 32'h0, "ENABLE clear in an open packet");
    disable_barrier = 1'b1;
    wait_cycles(20);
    read_status(status);
    if (status[STATUS_ENABLE] || !status[STATUS_BUSY])
      fail($sformatf("STATUS %h with a packet open and ENABLE clear", status));
  endtask

  // One access against the end of an open packet. The tlast beat is let go
  // `offset` clk cycles after a pclk edge, and the access starts on the next
  // pclk edge, so every call sees the same clock phases.
  task automatic busy_edge_access(rule_set rules, int offset, bit write, logic [19:0] address,
                                  logic [31:0] data, output apb_result_t result);
    open_packet(rules, rules.alphabet[0]);
    pclk_normal();
    repeat (2)
      @(posedge pclk);
    fork
      begin
        wait_cycles(offset);
        @(negedge clk);
        source_stopped = 1'b0;
      end
      apb_transfer(write, address, data, result);
    join
    pclk_fast();
    wait_status(STATUS_BUSY, 1'b0, 400, "idle after the open packet");
    if (result.aborted)
      fail($sformatf("access at offset %0d aborted", offset));
  endtask

  // Tile write against the end of an open packet: refused with no effect,
  // or accepted with its effect, nothing else.
  task automatic busy_edge_write(rule_set rules, int tile, logic [11:0] word, int offset,
                                 output bit accepted);
    apb_result_t result;
    logic [31:0] old_value;
    logic [31:0] new_value;

    old_value = model.read_tile_word(tile, word);
    new_value = old_value ^ 32'h100;
    busy_edge_access(rules, offset, 1'b1, tile_address(tile, word), new_value, result);
    accepted = !result.error;
    if (accepted)
      model.write_tile_word(tile, word, new_value);
    read_expect(tile_address(tile, word), accepted ? new_value : old_value, '1,
                $sformatf("after a write %s at offset %0d", accepted ? "accepted" : "refused", offset));
  endtask

  // Class and tile accesses while a packet is open with ENABLE = 0 are
  // refused. The first access decided after BUSY falls is accepted: the
  // release of the tlast beat is searched for the last offset at which a
  // tile write is still accepted, and STATUS reads at that offset and the
  // next must show BUSY falling between them.
  task automatic run_open_packet(rule_set rules, int probe, int every_state);
    logic [31:0] status;
    logic [31:0] before_state;
    logic [31:0] before_class;
    apb_result_t result;
    int          accepted_offset;
    int          refused_offset;
    int          offset;
    bit          accepted;
    bit          accepted_seen;
    bit          refused_seen;

    pclk_fast();
    before_state = model.read_tile_word(7, 12'(every_state));
    before_class = class_expected(7, probe);
    open_packet(rules, 8'(probe));
    expect_refused(1'b1, tile_address(7, 12'(every_state)), state_word(EMPTY_CLASS), "TILE write in an open packet");
    expect_refused(1'b0, tile_address(7, 12'(every_state)), '0, "TILE read in an open packet");
    expect_refused(1'b1, tile_all_address(12'(every_state)), before_state, "TILE_ALL write in an open packet");
    expect_refused(1'b1, class_address(7, probe), '0, "CLASS write in an open packet");
    expect_refused(1'b0, class_address(7, probe), '0, "CLASS read in an open packet");
    expect_refused(1'b1, class_all_address(probe), ALL_CLASSES, "CLASS_ALL write in an open packet");
    expect_refused(1'b1, ADDR_BIST, 32'h1, "BIST start in an open packet");
    read_status(status);
    if (status[STATUS_ENABLE] || !status[STATUS_BUSY] || status[STATUS_BIST_RUNNING])
      fail($sformatf("STATUS %h after refusals in an open packet", status));

    // the held byte is matched with the configuration unchanged
    source_stopped = 1'b0;
    wait_status(STATUS_BUSY, 1'b0, 400, "idle after the open packet");
    while (pending_events > 0)
      @(posedge clk);
    read_expect(tile_address(7, 12'(every_state)), before_state, '1, "after refusals in an open packet");
    read_expect(tile_address(2, 12'(every_state)), model.read_tile_word(2, 12'(every_state)), '1,
                "after refusals in an open packet");
    read_expect(class_address(7, probe), before_class, '1, "after refusals in an open packet");
    read_expect(class_address(4, probe), class_expected(4, probe), '1, "after refusals in an open packet");

    // Bisect the release offset. At 0 the packet ends long before the access;
    // at 120 the access, at most 12 pclk cycles with its setup, has ended.
    accepted_offset = 0;
    refused_offset  = 120;
    accepted_seen   = 1'b0;
    refused_seen    = 1'b0;
    while (refused_offset - accepted_offset > 1) begin
      offset = (accepted_offset + refused_offset) / 2;
      busy_edge_write(rules, 7, 12'(every_state), offset, accepted);
      if (accepted) begin
        accepted_offset = offset;
        accepted_seen   = 1'b1;
      end else begin
        refused_offset = offset;
        refused_seen   = 1'b1;
      end
    end
    if (!accepted_seen)
      busy_edge_write(rules, 7, 12'(every_state), accepted_offset, accepted_seen);
    if (!refused_seen) begin
      busy_edge_write(rules, 7, 12'(every_state), refused_offset, accepted);
      refused_seen = !accepted;
    end
    if (!accepted_seen || !refused_seen)
      fail($sformatf("no accepted write before offset %0d and refused one at %0d",
                     accepted_offset, refused_offset));

    busy_edge_access(rules, accepted_offset, 1'b0, ADDR_STATUS, '0, result);
    if (result.error || result.data[STATUS_BUSY])
      fail($sformatf("STATUS %h (error %0d) where a tile write was accepted", result.data, result.error));
    busy_edge_access(rules, refused_offset, 1'b0, ADDR_STATUS, '0, result);
    if (result.error || !result.data[STATUS_BUSY])
      fail($sformatf("STATUS %h (error %0d) where a tile write was refused", result.data, result.error));
    note($sformatf("open packet: tile write accepted up to a tlast release at %0d cycles", accepted_offset));

    // rule word back
    tile_write(7, 12'(every_state), before_state);
    pclk_normal();
  endtask

  task automatic run_apb_stream();
    rule_generator generator;
    rule_set       rules;
    logic [31:0]   status;
    logic [31:0]   before_tile;
    logic [31:0]   before_class;
    int            probe;
    int            started;
    int            waited;

    generator = new(random);
    rules     = generator.build();
    rules.add_state(7, 236, state_word(30, 0, 0, 1, 1));
    load_rules(rules);
    probe = rules.alphabet[0];
    start_engine();
    random_traffic(rules, 14, 40, 1'b1);
    source_idle_percent = 20;

    // refusals while ENABLE = 1
    before_tile  = model.read_tile_word(3, 12'h041);
    before_class = class_expected(3, probe);
    expect_refused(1'b0, class_address(3, probe), '0, "CLASS read while enabled");
    expect_refused(1'b1, class_address(3, probe), ~before_class, "CLASS write while enabled");
    expect_refused(1'b1, class_all_address(probe), ~before_class, "CLASS_ALL write while enabled");
    expect_refused(1'b0, class_all_address(probe), '0, "CLASS_ALL read while enabled");
    expect_refused(1'b0, tile_address(3, 12'h041), '0, "TILE read while enabled");
    expect_refused(1'b1, tile_address(3, 12'h041), ~before_tile, "TILE write while enabled");
    expect_refused(1'b1, tile_all_address(12'h041), ~before_tile, "TILE_ALL write while enabled");
    expect_refused(1'b1, tile_address(3, LINK_BASE), link_word(1, 2), "link write while enabled");
    expect_refused(1'b1, ADDR_BIST, 32'h1, "BIST start while enabled");
    expect_refused(1'b0, 20'h0001C, '0, "unmapped");
    read_expect(ADDR_CTRL, 32'h1, '1, "CTRL while streaming");
    read_expect(ADDR_STATUS, 32'h1, 32'h1, "ENABLE while streaming");
    check_id();
    drain(200000);

    // ENABLE cleared in the middle of a long packet
    source_idle_percent = 50;
    started = packets_started;
    send_packet(random_packet(rules, random, 20), 1'b0);
    begin
      byte_string_t long_packet;
      long_packet = random_packet(rules, random, 20);
      while (long_packet.size() < 160)
        long_packet.push_back(rules.alphabet[random.range(0, rules.alphabet.size() - 1)]);
      send_packet(long_packet, 1'b1);
    end
    random_traffic(rules, 4, 20, 1'b0);
    while (packets_started < started + 2)
      @(posedge clk);
    wait_cycles(30);
    write_ok(ADDR_CTRL, 32'h0, "ENABLE clear mid-packet");
    disable_barrier = 1'b1;
    if (beat_opens_packet)
      fail("ENABLE clear did not land inside the long packet");
    waited = 0;
    while (!beat_opens_packet && waited < 5000) begin
      @(posedge clk);
      waited++;
    end
    if (!beat_opens_packet)
      fail("the packet in progress was not completed after ENABLE clear");
    wait_cycles(100);
    if (beat_queue.size() == 0)
      fail("no packet was left waiting at the boundary");
    read_expect(ADDR_STATUS, 32'h0, 32'h1, "ENABLE clear");
    wait_status(STATUS_BUSY, 1'b0, 400, "idle at the boundary");
    source_idle_percent = 0;
    start_engine();
    drain(200000);

    // halted by host backpressure, then ENABLE cleared: BUSY refuses
    sink_mode = SINK_STOPPED;
    random_traffic(rules, 10, 30, 1'b0);
    wait_status(STATUS_HALT, 1'b1, 400, "halt with the host stopped");
    write_ok(ADDR_CTRL, 32'h0, "ENABLE clear while halted");
    disable_barrier = 1'b1;
    read_status(status);
    if (status[STATUS_ENABLE] || !status[STATUS_BUSY] || !status[STATUS_HALT])
      fail($sformatf("STATUS %h while halted with ENABLE clear", status));
    expect_refused(1'b1, tile_address(3, 12'h041), ~before_tile, "TILE write while busy");
    expect_refused(1'b0, tile_address(3, 12'h041), '0, "TILE read while busy");
    expect_refused(1'b1, class_address(3, probe), ~before_class, "CLASS write while busy");
    expect_refused(1'b1, class_all_address(probe), ~before_class, "CLASS_ALL write while busy");
    expect_refused(1'b1, tile_all_address(12'h041), ~before_tile, "TILE_ALL write while busy");
    expect_refused(1'b1, ADDR_BIST, 32'h1, "BIST start while busy");
    sink_mode = SINK_READY;
    while (!beat_opens_packet)
      @(posedge clk);
    wait_status(STATUS_BUSY, 1'b0, 400, "idle after the halt");
    while (pending_events > 0)
      @(posedge clk);

    // nothing refused took effect
    pclk_fast();
    read_expect(tile_address(3, 12'h041), before_tile, '1, "after refused writes");
    read_expect(class_address(3, probe), before_class, '1, "after refused writes");
    read_expect(class_address(5, probe), class_expected(5, probe), '1, "after refused writes");
    read_expect(tile_address(6, 12'h041), model.read_tile_word(6, 12'h041), '1, "after refused writes");
    read_expect(tile_address(3, LINK_BASE), model.read_tile_word(3, LINK_BASE), '1, "after refused writes");

    run_open_packet(rules, probe, 236);

    // refusals while BIST runs
    write_ok(ADDR_BIST, 32'h1, "BIST start");
    read_status(status);
    if (!status[STATUS_BIST_RUNNING] || status[STATUS_BIST_DONE])
      fail($sformatf("STATUS %h just after BIST start", status));
    expect_refused(1'b1, ADDR_CTRL, 32'h1, "ENABLE while BIST runs");
    expect_refused(1'b1, class_address(2, 7), 32'h5, "CLASS write while BIST runs");
    expect_refused(1'b0, class_address(2, 7), '0, "CLASS read while BIST runs");
    expect_refused(1'b1, tile_address(2, 12'h007), 32'h5, "TILE write while BIST runs");
    expect_refused(1'b1, ADDR_BIST, 32'h1, "BIST start while BIST runs");
    read_expect(ADDR_STATUS, 32'h0, 32'h1, "ENABLE refused during BIST");
    wait_status(STATUS_BIST_DONE, 1'b1, 2000, "BIST done");
    forget_classes();
    read_expect(ADDR_STATUS, 32'h08, 32'hFF0D, "fault-free BIST");
    read_expect(tile_address(2, 12'h007), model.read_tile_word(2, 12'h007), '1, "after BIST");

    // class maps reloaded after BIST, matching unchanged
    load_classes(rules);
    check_readback(8);
    start_engine();
    random_traffic(rules, 14, 40, 1'b1);
    drain(200000);
    note($sformatf("%0d bytes, %0d events checked", byte_serial, events_received));
  endtask

  // =========================================================================
  // Run 7: core reset alone in mid-traffic
  // =========================================================================
  task automatic core_reset_in_traffic(rule_set rules, int round);
    logic [31:0] data;
    apb_result_t result;
    int          polls;
    bit          seen;

    random_traffic(rules, 9, 40, 1'b1);
    wait_cycles(random.range(40, 300));
    @(posedge pclk);
    #(random.range(0, 9) * 1.0);

    if (round == 0) begin
      // during the reset: pclk registers answer, PSTATUS shows it
      fork
        core_reset_pulse();
        begin
          seen = 1'b0;
          repeat (4) begin
            read_fast(ADDR_PSTATUS, data);
            seen = seen | data[0];
          end
          if (!seen)
            fail("PSTATUS.CORE_RESET never read as 1 around the core reset");
          read_fast(ADDR_ID, data);
          if (data !== ID_VALUE)
            fail("ID read after core reset");
        end
      join
      wait_cycles(10);
      result.error = 1'b1;
    end else if (round == 2) begin
      // core accesses begun in the reset end with an error
      fork
        core_reset_pulse();
        begin
          apb_transfer(1'b0, ADDR_CTRL, '0, result);
          if (!result.aborted && !result.error)
            fail("CTRL read begun in a core reset completed without error");
          if (!rst_n) begin
            apb_transfer(1'b1, tile_address(2, 12'h010), 32'h1F, result);
            if (!result.aborted && !result.error)
              fail("TILE write begun in a core reset completed without error");
          end
        end
      join
      wait_cycles(10);
      result.error = 1'b1;
    end else begin
      // access in the first cycle after the reset
      core_reset_pulse();
      apb_transfer(1'b1, ADDR_CTRL, 32'h1, result);
      if (result.aborted)
        fail("first access after core reset aborted");
    end

    polls = 0;
    do begin
      read_fast(ADDR_PSTATUS, data);
      polls++;
    end while (data[0] !== 1'b0 && polls < 20);
    if (data[0] !== 1'b0)
      fail("PSTATUS.CORE_RESET stuck after the core reset");
    read_status(data);
    if (data[STATUS_ENABLE] != !result.error)
      fail($sformatf("first write after core reset: error %0d, STATUS %h", result.error, data));
    if (data[15:2] != '0)
      fail($sformatf("STATUS %h after core reset", data));
    if (result.error)
      start_engine();
    drain(200000);
  endtask

  task automatic run_core_reset();
    rule_generator generator;
    rule_set       rules;

    generator = new(random);
    rules     = generator.build();
    rules.add_state(5, 236, state_word(30, 0, 0, 1, 1));
    load_rules(rules);
    start_engine();
    source_idle_percent = 10;

    // configuration survives each reset, so nothing is rewritten
    for (int round = 0; round < 4; round++)
      core_reset_in_traffic(rules, round);
    random_traffic(rules, 10, 30, 1'b1);
    drain(200000);
    stop_engine();
    check_readback(6);
    note($sformatf("%0d bytes, %0d events checked", byte_serial, events_received));
  endtask

  // =========================================================================
  // Run 8: APB reset alone in mid-traffic
  // =========================================================================
  task automatic run_apb_reset();
    rule_generator generator;
    rule_set       rules;
    logic [31:0]   data;
    apb_result_t   result;

    generator = new(random);
    rules     = generator.build();
    rules.add_state(4, 236, state_word(30, 0, 0, 1, 1));
    load_rules(rules);
    start_engine();
    source_idle_percent = 10;

    for (int round = 0; round < 4; round++) begin
      random_traffic(rules, 8, 40, 1'b1);
      wait_cycles(random.range(20, 200));

      // reset lands inside a core-side access
      fork
        begin
          if (round % 2)
            apb_transfer(1'b1, ADDR_CTRL, 32'h1, result);
          else
            apb_transfer(1'b0, ADDR_STATUS, '0, result);
        end
        begin
          repeat (1 + round) @(posedge pclk);
          #(0.3 + round);
          apb_reset_pulse();
        end
      join
      if (!result.aborted && result.error)
        fail("core access refused around an APB reset");

      // access in the first cycle after, waits out the synchronizer
      apb_transfer(1'b0, ADDR_STATUS, '0, result);
      if (result.aborted || result.error || result.data[STATUS_ENABLE] !== 1'b1)
        fail($sformatf("first access after APB reset: error %0d data %h", result.error, result.data));
      read_fast(ADDR_PSTATUS, data);
      if (data !== 32'h0)
        fail("PSTATUS after APB reset");
    end

    // an APB reset in a CTRL clear: either outcome, then consistent
    fork
      apb_transfer(1'b1, ADDR_CTRL, 32'h0, result);
      begin
        repeat (2) @(posedge pclk);
        apb_reset_pulse();
      end
    join
    read_status(data);
    if (!data[STATUS_ENABLE]) begin
      disable_barrier = 1'b0;
      note("CTRL clear took effect across the APB reset");
      wait_status(STATUS_BUSY, 1'b0, 400, "idle");
      start_engine();
    end
    check_id();
    drain(200000);
    stop_engine();
    check_readback(6);
    note($sformatf("%0d bytes, %0d events checked", byte_serial, events_received));
  endtask

  // =========================================================================
  // Run 9: resets swept over a core-side access, from a random start
  // =========================================================================
  task automatic sweep_point(int kind, int offset, logic [11:0] word);
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] data;
    apb_result_t result;
    apb_result_t first;
    int          tries;

    old_value = model.read_tile_word(1, word);
    new_value = state_word(random.range(0, 31), random.chance(50), random.chance(50),
                           random.chance(50), random.chance(50));

    fork
      apb_transfer(1'b1, tile_address(1, word), new_value, result);
      begin
        @(posedge pclk);
        wait_cycles(offset);
        case (kind)
          0: core_reset_pulse();
          1: apb_reset_pulse();
          default: begin
            fork
              core_reset_pulse();
              apb_reset_pulse();
            join
          end
        endcase
      end
    join
    // a core reset seen by the APB side ends the access with an error
    if (kind != 1 && !result.aborted && !result.error &&
        result.end_time > core_reset_fall + core_reset_seen_ns() && result.end_time < core_reset_rise)
      fail($sformatf("write completed without error %0.1f ns into a core reset (offset %0d)",
                     result.end_time - core_reset_fall, offset));

    // First cycle after the reset: any answer, but an answer. The reads
    // that follow run on the fast set-up clock to keep the sweep short.
    pclk_fast();
    apb_transfer(1'b0, tile_address(1, word), '0, first);
    if (first.aborted)
      fail($sformatf("first access after reset kind %0d offset %0d aborted", kind, offset));

    // the cut write either landed or not, nothing else
    tries = 0;
    do begin
      apb_transfer(1'b0, tile_address(1, word), '0, result);
      tries++;
    end while ((result.error || result.aborted) && tries < 20);
    if (result.error || result.aborted)
      fail($sformatf("tile word unreadable after reset kind %0d offset %0d", kind, offset));
    data = result.data;
    if (data !== old_value && data !== new_value)
      fail($sformatf("tile word %h after reset kind %0d offset %0d, neither old %h nor new %h",
                     data, kind, offset, old_value, new_value));
    if (!first.aborted && !first.error && first.data !== data)
      fail("first read after reset disagrees with the next");
    model.write_tile_word(1, word, data);
    pclk_normal();
  endtask

  task automatic run_reset_sweep();
    rule_generator generator;
    rule_set       rules;
    apb_result_t   result;
    longint        access_start;
    int            access_cycles;

    // random start: inputs toggle with no reset applied yet
    rst_n   = 1'b1;
    presetn = 1'b1;
    repeat (150) begin
      @(posedge clk);
      apb_psel      <= random.chance(50);
      apb_penable   <= random.chance(50);
      apb_pwrite    <= random.chance(50);
      apb_paddr     <= 20'(random.next());
      apb_pwdata    <= random.next();
      m_axis_tready <= random.chance(50);
    end
    apb_psel    <= 1'b0;
    apb_penable <= 1'b0;
    #(random.range(0, 99) * 0.1);
    power_up();
    check_id();

    generator = new(random);
    rules     = generator.build();
    rules.add_state(1, 236, state_word(30, 0, 0, 1, 1));
    load_rules(rules);

    // length of one undisturbed core-side write
    @(posedge pclk);
    access_start = cycle;
    apb_transfer(1'b1, tile_address(1, 12'h0F0), state_word(3), result);
    access_cycles = int'(cycle - access_start);
    model.write_tile_word(1, 12'h0F0, state_word(3));
    note($sformatf("core-side write takes %0d clk cycles", access_cycles));

    // each kind in every clk cycle, from the setup cycle to past completion
    pclk_normal();
    for (int kind = 0; kind < 3; kind++)
      for (int offset = 0; offset <= access_cycles + 2; offset++)
        sweep_point(kind, offset, 12'h0F0 + 12'(offset % 8));

    // both resets together in traffic, then matching as before
    start_engine();
    random_traffic(rules, 15, 40, 1'b1);
    wait_cycles(200);
    fork
      core_reset_pulse();
      apb_reset_pulse();
    join
    wait_cycles(6);
    @(posedge pclk);
    do
      apb_transfer(1'b1, ADDR_CTRL, 32'h1, result);
    while (result.error || result.aborted);
    random_traffic(rules, 15, 40, 1'b1);
    drain(200000);
    stop_engine();
    check_readback(8);
    note($sformatf("%0d bytes, %0d events checked", byte_serial, events_received));
  endtask

  // =========================================================================
  // Run 10: memory BIST with an injected fault
  // =========================================================================
  task automatic run_bist();
    rule_generator generator;
    rule_set       rules;
    logic [31:0]   status;
    logic [7:0]    fail_expected;
    logic [31:0]   data;

    fail_expected = '0;
    if (sram_fault >= 0 && sram_fault < TILES)
      fail_expected[sram_fault] = 1'b1;
    else
      fail("run needs +sram_fault=N with N in 0..7");

    generator = new(random);
    rules     = generator.build();
    rules.use_byte(SRAM_FAULT_ADDRESS);
    load_rules(rules);
    read_expect(class_address(sram_fault, SRAM_FAULT_ADDRESS),
                class_expected(sram_fault, SRAM_FAULT_ADDRESS), '1, "faulty word");
    start_engine();
    random_traffic(rules, 10, 30, 1'b1);
    drain(200000);
    stop_engine();

    // start, then collide with class and tile accesses
    write_ok(ADDR_BIST, 32'h1, "BIST start");
    expect_refused(1'b1, class_address(sram_fault, 3), 32'h3, "CLASS write after BIST start");
    expect_refused(1'b0, class_address(0, 3), '0, "CLASS read during BIST");
    expect_refused(1'b1, class_all_address(3), 32'h3, "CLASS_ALL write during BIST");
    expect_refused(1'b0, tile_address(0, 12'h003), '0, "TILE read during BIST");
    expect_refused(1'b1, tile_all_address(12'h003), 32'h3, "TILE_ALL write during BIST");
    expect_refused(1'b1, ADDR_BIST, 32'h1, "second BIST start");
    expect_refused(1'b1, ADDR_CTRL, 32'h1, "ENABLE during BIST");
    read_status(status);
    if (!status[STATUS_BIST_RUNNING] || status[STATUS_BIST_DONE] || status[STATUS_ENABLE])
      fail($sformatf("STATUS %h during BIST", status));
    wait_status(STATUS_BIST_DONE, 1'b1, 2000, "BIST done");
    forget_classes();
    read_status(status);
    if (status[STATUS_BIST_RUNNING] || status[15:8] !== fail_expected)
      fail($sformatf("STATUS %h after BIST, expected fail bits %b", status, fail_expected));
    read_expect(tile_address(0, 12'h003), model.read_tile_word(0, 12'h003), '1, "tile word after BIST");

    // reload and match again
    load_classes(rules);
    check_readback(8);
    read_expect(class_address(sram_fault, SRAM_FAULT_ADDRESS),
                class_expected(sram_fault, SRAM_FAULT_ADDRESS), '1, "faulty word after reload");
    read_expect(ADDR_STATUS, status, 32'hFF0C, "BIST result kept");
    start_engine();
    random_traffic(rules, 10, 30, 1'b1);
    drain(200000);

    // a core reset in the middle of a second BIST clears it
    stop_engine();
    write_ok(ADDR_BIST, 32'h1, "second BIST start");
    wait_cycles(300);
    read_expect(ADDR_STATUS, 32'h04, 32'h0C, "BIST running");
    core_reset_pulse();
    do
      read_fast(ADDR_PSTATUS, data);
    while (data[0]);
    forget_classes();
    read_expect(ADDR_STATUS, 32'h0, 32'hFF1F, "STATUS after reset in BIST");
    load_classes(rules);
    start_engine();
    random_traffic(rules, 8, 30, 1'b1);
    drain(200000);
    note($sformatf("%0d bytes, %0d events checked", byte_serial, events_received));
  endtask

  // =========================================================================
  // Run 11: power virus
  // =========================================================================
  task automatic run_virus();
    localparam int VIRUS_BYTES  = 20000;
    localparam int PACKET_BYTES = 2000;
    int  span;
    real rate;

    pclk_fast();
    for (int s = 0; s < STATES; s++)
      tile_write(-1, 12'(s), state_word(s % 2, 0, 0, 1, 0));
    for (int l = 0; l < LINKS; l++)
      tile_write(-1, LINK_BASE + 12'(l), '0);
    for (int u = 0; u < UNITS; u++) begin
      tile_write(-1, UNIT_BASE + 12'(u), '0);
      tile_write(-1, BOUNDS_BASE + 12'(u), '0);
    end
    tile_write(0, 12'h000, state_word(0, 0, 0, 1, 1));
    tile_write(0, 12'h001, state_word(1, 0, 0, 1, 1));
    class_write(-1, 'h55, 32'h1);
    class_write(-1, 'hAA, 32'h2);
    pclk_normal();

    start_engine();
    latency_all_bytes = 1'b1;
    first_event_cycle = -1;
    for (int p = 0; p < VIRUS_BYTES / PACKET_BYTES; p++)
      for (int b = 0; b < PACKET_BYTES / 8; b++)
        beat_queue.push_back('{64'hAA55_AA55_AA55_AA55, 8'hFF, b == PACKET_BYTES / 8 - 1});
    drain(200000);

    span = int'(last_event_cycle - first_event_cycle) + 1;
    rate = real'(events_received) / real'(span);
    $display("FIGURE bytes_per_cycle %0.4f", rate);
    $display("FIGURE match_latency_cycles %0d", latency_max);
    $display("FIGURE virus_start_ns %0.1f", first_event_time);
    $display("FIGURE virus_end_ns %0.1f", last_issue_time);
    if (events_received != VIRUS_BYTES)
      fail($sformatf("virus gave %0d events for %0d bytes", events_received, VIRUS_BYTES));
    if (rate < 0.995)
      fail($sformatf("virus throughput %0.4f bytes per cycle", rate));
    if (latency_max > LATENCY_LIMIT)
      fail($sformatf("virus match latency %0d cycles", latency_max));
  endtask

  // =========================================================================
  // Main
  // =========================================================================
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "directed";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 1.0;
    if (!$value$plusargs("sram_fault=%d", sram_fault))
      sram_fault = -1;

    // pclk keeps its 10 ns where the APB side is under test
    pclk_period       = 10.0;
    pclk_setup_period = 0.0;
    void'($value$plusargs("pclk_ns=%f", pclk_period));
    void'($value$plusargs("pclk_setup_ns=%f", pclk_setup_period));
    void'($value$plusargs("message_limit=%d", message_limit));
    pclk_current = pclk_period;

    random        = new(seed * 7919 + test_name.len());
    sink_random   = new(seed * 104729 + 1);
    source_random = new(seed * 1299709 + 2);
    pclk_phase    = 0.1 + real'(random.range(0, 90)) * 0.1;
    model         = new();

    // bench state starts known also where the simulator fills it at random
    error_count          = 0;
    cycle                = 0;
    core_low_edges       = 0;
    apb_low_edges        = 0;
    core_judge           = 1'b0;
    apb_judge            = 1'b0;
    pending_events       = 0;
    byte_serial          = 0;
    events_received      = 0;
    converter_free_cycle = 0;
    latency_checks       = 1'b0;
    latency_all_bytes    = 1'b0;
    latency_max          = 0;
    latency_count        = 0;
    kth_checks           = 0;
    last_event_cycle     = 0;
    first_event_time     = 0;
    last_issue_time      = 0;
    disable_barrier      = 1'b0;
    packets_started      = 0;
    source_idle_percent  = 0;
    source_packet_open   = 1'b0;
    source_stopped       = 1'b0;
    sink_ready_percent   = 100;
    apb_busy             = 1'b0;
    core_reset_fall      = 0;
    core_reset_rise      = 0;
    held_valid           = 1'b0;
    flow_armed           = 1'b0;
    flow_frontier        = FLOW_ALL;
    flow_quiet           = 0;
    flow_checks          = 0;
    for (int t = 0; t < TILES; t++)
      tile_due[t] = 0;
    forget_classes();

    // quiet inputs
    rst_n          = 1'b0;
    presetn        = 1'b0;
    s_axis_tvalid  = 1'b0;
    s_axis_tdata   = '0;
    s_axis_tkeep   = '0;
    s_axis_tlast   = 1'b0;
    m_axis_tready  = 1'b0;
    apb_psel       = 1'b0;
    apb_penable    = 1'b0;
    apb_pwrite     = 1'b0;
    apb_paddr      = '0;
    apb_pwdata     = '0;
    scan_en        = 1'b0;
    scan_in        = '0;
    sink_mode      = SINK_READY;
    next_sop       = 1'b1;
    beat_opens_packet = 1'b1;
    first_event_cycle = -1;
    settings_ready = 1'b1;
    note($sformatf("test %s seed %0d clk %0.3f ns pclk %0.3f ns", test_name, seed, clk_period, pclk_period));

    fork
      begin
        #(WATCHDOG_NS);
        fail("watchdog expired");
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    if (test_name != "both_resets") begin
      power_up();
      check_id();
    end

    case (test_name)
      "directed":     run_directed();
      "random":       run_random(seed != 1);
      "halts":        run_halt();
      "many_accepts": run_state_sweep();
      "apb":          run_apb_stream();
      "core_reset":   run_core_reset();
      "apb_reset":    run_apb_reset();
      "both_resets":  run_reset_sweep();
      "bist":         run_bist();
      "virus":        run_virus();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase

    // nothing left over or extra
    wait_cycles(30);
    for (int t = 0; t < TILES; t++)
      if (expected[t].size() > 0)
        fail($sformatf("%0d events of tile %0d never arrived, first %s",
                       expected[t].size(), t, event_text(expected[t][0].match)));

    note($sformatf("%0d events, %0d cycles, %0d with an event due", events_received, cycle, flow_checks));
    $display("FIGURE cycles %0d", cycle);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  end

endmodule
