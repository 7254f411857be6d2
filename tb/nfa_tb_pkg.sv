// ---------------------------------------------------------------------------
// nfa_tb_pkg.sv: testbench register map, rule and traffic generators
// ---------------------------------------------------------------------------
package nfa_tb_pkg;

  import nfa_model_pkg::*;

  // =========================================================================
  // Register map
  // =========================================================================
  localparam logic [19:0] ADDR_ID        = 20'h00000;
  localparam logic [19:0] ADDR_PSTATUS   = 20'h00004;
  localparam logic [19:0] ADDR_CTRL      = 20'h00010;
  localparam logic [19:0] ADDR_STATUS    = 20'h00014;
  localparam logic [19:0] ADDR_BIST      = 20'h00018;
  localparam logic [19:0] ADDR_CLASS     = 20'h10000;
  localparam logic [19:0] ADDR_CLASS_ALL = 20'h12000;
  localparam logic [19:0] ADDR_TILE      = 20'h40000;
  localparam logic [19:0] ADDR_TILE_ALL  = 20'h60000;

  localparam logic [31:0] ID_VALUE = {16'h4E46, 4'(TILES - 1), 12'(STATES)};

  localparam int STATUS_ENABLE       = 0;
  localparam int STATUS_BUSY         = 1;
  localparam int STATUS_BIST_RUNNING = 2;
  localparam int STATUS_BIST_DONE    = 3;
  localparam int STATUS_HALT         = 4;

  localparam int LATENCY_LIMIT     = 12;
  localparam int FIRST_EVENT_EDGES = 9;

  // Stuck bit of the SRAM model's fault; class 31 is ignored by the tiles,
  // so the fault is seen by BIST and by reads but never by matching.
  localparam logic [7:0] SRAM_FAULT_ADDRESS = 8'hA5;
  localparam int         SRAM_FAULT_BIT     = 31;

  // Tile index of an instance path: the index of g_tile[N], else the last [N]
  function automatic int instance_index(string path);
    int found;
    int value;
    found = -1;
    for (int i = 0; i + 1 < path.len(); i++) begin
      if (path[i] == "[" && path[i+1] >= "0" && path[i+1] <= "9") begin
        value = 0;
        for (int j = i + 1; j < path.len() && path[j] >= "0" && path[j] <= "9"; j++)
          value = value * 10 + (path[j] - "0");
        if (i >= 6 && path.substr(i - 6, i - 1) == "g_tile")
          return value;
        found = value;
      end
    end
    return found;
  endfunction

  function automatic logic [19:0] class_address(int tile, int index);
    return ADDR_CLASS + 20'(tile * 'h400) + 20'(index * 4);
  endfunction

  function automatic logic [19:0] class_all_address(int index);
    return ADDR_CLASS_ALL + 20'(index * 4);
  endfunction

  function automatic logic [19:0] tile_address(int tile, logic [11:0] word);
    return ADDR_TILE + 20'(tile * 'h4000) + {6'd0, word, 2'd0};
  endfunction

  function automatic logic [19:0] tile_all_address(logic [11:0] word);
    return ADDR_TILE_ALL + {6'd0, word, 2'd0};
  endfunction

  // =========================================================================
  // Word encoders
  // =========================================================================
  function automatic logic [31:0] state_word(int class_index, bit self_loop = 0,
                                            bit anchored = 0, bit every = 0, bit accept = 0);
    return {23'd0, accept, every, anchored, self_loop, 5'(class_index)};
  endfunction

  function automatic logic [31:0] link_word(int source, int destination, bit enable = 1);
    return {enable, 6'd0, 9'(destination), 7'd0, 9'(source)};
  endfunction

  function automatic logic [31:0] bounds_word(int minimum, int maximum);
    return {16'd0, 8'(maximum), 8'(minimum)};
  endfunction

  // =========================================================================
  // Reproducible random numbers, the same in every simulator
  // =========================================================================
  class random_source;
    protected logic [63:0] value;

    function new(longint seed);
      value = 64'(seed) * 64'h9E37_79B9_7F4A_7C15 + 64'h2545_F491_4F6C_DD1D;
      if (value == '0)
        value = 64'd1;
    endfunction

    function logic [31:0] next();
      value = value ^ (value >> 12);
      value = value ^ (value << 25);
      value = value ^ (value >> 27);
      return 32'((value * 64'h2545_F491_4F6C_DD1D) >> 32);
    endfunction

    // uniform in [low, high]
    function int range(int low, int high);
      return low + int'(next() % 32'(high - low + 1));
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction
  endclass

  // =========================================================================
  // Configuration and sample strings of one rule set
  // =========================================================================
  typedef struct {
    int          tile;
    logic [11:0] word;
    logic [31:0] data;
  } tile_write_t;

  typedef struct {
    int          tile;
    int          index;
    logic [31:0] data;
  } class_write_t;

  typedef logic [7:0] byte_string_t[$];

  class rule_set;
    logic [31:0]  common_class   [256];
    bit           class_used     [256];
    logic [31:0]  template_state [STATES];
    logic [31:0]  template_word  [logic [11:0]];
    tile_write_t  tile_writes    [$];
    class_write_t class_writes   [$];
    byte_string_t samples        [$];
    logic [7:0]   alphabet       [$];

    function new();
      for (int b = 0; b < 256; b++) begin
        common_class[b] = '0;
        class_used[b]   = 1'b0;
      end
      for (int s = 0; s < STATES; s++)
        template_state[s] = state_word(EMPTY_CLASS);
    endfunction

    // tile -1 is the template written to every tile
    function void add_state(int tile, int state, logic [31:0] data);
      if (tile < 0)
        template_state[state] = data;
      else
        tile_writes.push_back('{tile, 12'(state), data});
    endfunction

    function void add_word(int tile, logic [11:0] word, logic [31:0] data);
      if (tile < 0)
        template_word[word] = data;
      else
        tile_writes.push_back('{tile, word, data});
    endfunction

    function logic [31:0] state_of(int tile, int state);
      for (int i = tile_writes.size() - 1; i >= 0; i--)
        if (tile >= 0 && tile_writes[i].tile == tile && tile_writes[i].word == 12'(state))
          return tile_writes[i].data;
      return template_state[state];
    endfunction

    function void add_class(int tile, int index, logic [31:0] data);
      class_writes.push_back('{tile, index, data});
    endfunction

    // only bytes with a written class word may appear in traffic
    function void use_byte(logic [7:0] value);
      if (!class_used[value]) begin
        class_used[value] = 1'b1;
        alphabet.push_back(value);
      end
    endfunction

    function void use_text(string text);
      for (int i = 0; i < text.len(); i++)
        use_byte(text[i]);
    endfunction
  endclass

  // =========================================================================
  // Random rule generator
  // =========================================================================
  // Rules are built once as a template for all tiles; each tile then gets a
  // few words and class entries of its own, which keeps set-up short.
  class rule_generator;
    random_source random;
    rule_set      rules;

    protected bit in_class    [31][256];
    protected int class_bytes [31][$];
    protected int link_count;
    protected int unit_count;
    protected int tile;

    typedef enum {ATOM_LITERAL, ATOM_PLUS, ATOM_ALTERNATION, ATOM_COUNTED, ATOM_UNROLLED} atom_kind_t;

    localparam int TEMPLATE_LINKS = LINKS - 1;
    localparam int TEMPLATE_UNITS = UNITS - 1;
    localparam int RULE_END       = STATES - 30;

    function new(random_source random);
      this.random = random;
      rules       = new();
    endfunction

    protected function logic [7:0] pick_byte(int class_index);
      return 8'(class_bytes[class_index][random.range(0, class_bytes[class_index].size() - 1)]);
    endfunction

    // mostly narrow classes, so that events stay near one per byte
    protected function int pick_class();
      int roll;
      roll = random.range(0, 99);
      if (roll < 60)
        return random.range(0, 15);
      else if (roll < 97)
        return random.range(16, 29);
      return 30;
    endfunction

    // Small alphabet so that rules meet the traffic often
    protected function void build_classes();
      int size;
      while (rules.alphabet.size() < 24)
        rules.use_byte(8'(random.next()));

      for (int c = 0; c < 31; c++)
        for (int b = 0; b < 256; b++)
          in_class[c][b] = 0;

      for (int c = 0; c < 31; c++) begin
        if (c < 16)
          in_class[c][rules.alphabet[c]] = 1;
        else if (c == 30)
          for (int b = 0; b < 256; b++)
            in_class[c][b] = 1;
        else begin
          size = random.range(2, 4);
          for (int k = 0; k < size; k++)
            in_class[c][rules.alphabet[random.range(0, rules.alphabet.size() - 1)]] = 1;
        end
      end

      for (int c = 0; c < 31; c++) begin
        class_bytes[c].delete();
        for (int b = 0; b < 256; b++)
          if (in_class[c][b] && rules.class_used[b])
            class_bytes[c].push_back(b);
      end

      // bit 31 is set at random: the tile must ignore it
      for (int b = 0; b < 256; b++) begin
        rules.common_class[b]     = '0;
        rules.common_class[b][31] = random.chance(30);
        for (int c = 0; c < 31; c++)
          rules.common_class[b][c] = in_class[c][b];
      end
    endfunction

    // ----------------------------------------------------------------------
    // One rule from a start state; returns the next free state
    // ----------------------------------------------------------------------
    protected function int place_rule(int first, output byte_string_t sample);
      int         state;
      int         atoms;
      int         previous_ends [$];
      bit         at_start;
      bit         anchored;
      atom_kind_t kind;

      sample.delete();
      state    = first;
      atoms    = random.range(2, 6);
      anchored = random.chance(20);
      at_start = 1;

      for (int a = 0; a < atoms && state + 6 < RULE_END; a++) begin
        int class_index;
        int counted_source;

        kind = atom_kind_t'(random.range(0, 4));
        if (kind == ATOM_ALTERNATION && link_count + 2 > TEMPLATE_LINKS)
          kind = ATOM_LITERAL;
        if (kind == ATOM_COUNTED && (unit_count >= TEMPLATE_UNITS || at_start))
          kind = ATOM_PLUS;

        case (kind)
          ATOM_LITERAL, ATOM_PLUS: begin
            class_index = pick_class();
            emit_entry(state, class_index, kind == ATOM_PLUS, at_start, anchored, previous_ends);
            sample.push_back(pick_byte(class_index));
            if (kind == ATOM_PLUS)
              repeat (random.range(0, 2))
                sample.push_back(pick_byte(class_index));
            previous_ends = '{state};
            state++;
          end

          ATOM_UNROLLED: begin
            int copies;
            copies      = random.range(2, 3);
            class_index = random.chance(25) ? 30 : pick_class();
            for (int k = 0; k < copies; k++) begin
              emit_entry(state, class_index, 0, at_start && k == 0, anchored, previous_ends);
              sample.push_back(pick_byte(class_index));
              previous_ends = '{state};
              state++;
            end
          end

          ATOM_ALTERNATION: begin
            int branch_class [2];
            int second;
            branch_class[0] = pick_class();
            branch_class[1] = pick_class();

            emit_entry(state, branch_class[0], 0, at_start, anchored, previous_ends);
            state++;
            rules.add_state(tile, state, state_word(EMPTY_CLASS));
            state++;

            // second branch is reached by a link, or is a start state itself
            second = state;
            if (at_start)
              rules.add_state(tile, second, state_word(branch_class[1], 0, anchored, !anchored, 0));
            else begin
              rules.add_state(tile, second, state_word(branch_class[1]));
              foreach (previous_ends[i])
                add_link(previous_ends[i], second);
            end
            state++;

            sample.push_back(pick_byte(branch_class[random.range(0, 1)]));
            previous_ends = '{second - 2, second};
          end

          ATOM_COUNTED: begin
            int minimum;
            int maximum;
            class_index    = pick_class();
            counted_source = state;
            emit_entry(state, class_index, 1, 0, anchored, previous_ends);
            state++;
            rules.add_state(tile, state, state_word(EMPTY_CLASS));
            state++;
            minimum = random.range(1, 3);
            maximum = minimum + random.range(0, 2);
            rules.add_word(tile, UNIT_BASE + 12'(unit_count), link_word(counted_source, state));
            rules.add_word(tile, BOUNDS_BASE + 12'(unit_count), bounds_word(minimum, maximum));
            unit_count++;
            repeat (random.range(minimum, maximum))
              sample.push_back(pick_byte(class_index));

            // the destination is the next literal, entered by the unit only
            class_index = pick_class();
            rules.add_state(tile, state, state_word(class_index));
            sample.push_back(pick_byte(class_index));
            previous_ends = '{state};
            state++;
          end
        endcase
        at_start = 0;
      end

      // accept on every end, the alternation's too
      foreach (previous_ends[i])
        rules.add_state(tile, previous_ends[i], rules.template_state[previous_ends[i]] | 32'h100);
      return state;
    endfunction

    // entry state of an atom: from the previous ends by shift or link
    protected function void emit_entry(int state, int class_index, bit self_loop, bit at_start,
                                       bit anchored, int previous_ends[$]);
      rules.add_state(tile, state, state_word(class_index, self_loop,
                                              at_start && anchored, at_start && !anchored, 0));
      foreach (previous_ends[i])
        if (previous_ends[i] != state - 1)
          add_link(previous_ends[i], state);
    endfunction

    protected function void add_link(int source, int destination);
      if (link_count < TEMPLATE_LINKS) begin
        rules.add_word(tile, LINK_BASE + 12'(link_count), link_word(source, destination));
        link_count++;
      end
    endfunction

    // ----------------------------------------------------------------------
    // Rule crossing into the next tile through chain lane `lane`
    // ----------------------------------------------------------------------
    protected function void place_chain_rule(int lane);
      byte_string_t sample;
      int class_index;
      int last_here;

      last_here = STATES - CHAIN_BITS + lane;
      for (int s = last_here - 2; s <= last_here; s++) begin
        class_index = pick_class();
        rules.add_state(tile, s, state_word(class_index, 0, 0, s == last_here - 2, 0));
        sample.push_back(pick_byte(class_index));
      end
      if (lane < CHAIN_BITS - 1)
        rules.add_state(tile, last_here + 1, state_word(EMPTY_CLASS));

      for (int s = lane; s < lane + 2; s++) begin
        class_index = pick_class();
        rules.add_state(tile, s, state_word(class_index, 0, 0, 0, s == lane + 1));
        sample.push_back(pick_byte(class_index));
      end
      rules.samples.push_back(sample);
    endfunction

    // ----------------------------------------------------------------------
    // Whole rule set
    // ----------------------------------------------------------------------
    function rule_set build();
      byte_string_t sample;
      int state;

      build_classes();

      // template
      tile       = -1;
      link_count = 0;
      unit_count = 0;
      state      = CHAIN_BITS + 2;
      while (state + 6 < RULE_END) begin
        state = place_rule(state, sample);
        if (sample.size() > 0)
          rules.samples.push_back(sample);
        state = state + random.range(0, 2);
      end
      place_chain_rule(random.range(0, CHAIN_BITS - 1));

      // an out-of-range link source and junk in unused bits, both inert
      if (link_count < TEMPLATE_LINKS)
        rules.add_word(tile, LINK_BASE + 12'(link_count),
                       link_word(random.range(STATES, 511), random.range(0, STATES - 1)));
      rules.add_state(tile, STATES - 16, {23'h7F_FFFF & random.next(), 9'h0_1F});

      // each tile's own words
      for (int t = 0; t < TILES; t++) begin
        repeat (random.range(1, 3)) begin
          state = random.range(CHAIN_BITS, RULE_END);
          rules.add_state(t, state, rules.template_state[state] ^ (32'h1 << random.range(0, 8)));
        end
        case (random.range(0, 2))
          0: rules.add_word(t, LINK_BASE + 12'(LINKS - 1),
                            link_word(random.range(0, STATES - 1), random.range(STATES, 511)));
          1: rules.add_word(t, LINK_BASE + 12'(LINKS - 1),
                            link_word(random.range(0, RULE_END), random.range(0, RULE_END)));
          default: rules.add_word(t, LINK_BASE + 12'(LINKS - 1), {7'h3F, 9'h1FF, 7'h7F, 9'h0});
        endcase
        rules.add_word(t, UNIT_BASE + 12'(UNITS - 1),
                       link_word(random.range(0, RULE_END), random.range(0, RULE_END), random.chance(70)));
        rules.add_word(t, BOUNDS_BASE + 12'(UNITS - 1),
                       (random.next() & 32'hFFFF_0000) | bounds_word(random.range(0, 3), random.range(0, 5)));
        repeat (random.range(1, 2))
          rules.add_class(t, rules.alphabet[random.range(0, rules.alphabet.size() - 1)], random.next());
      end
      return rules;
    endfunction
  endclass

  // =========================================================================
  // Packets
  // =========================================================================
  typedef struct {
    logic [63:0] data;
    logic [7:0]  keep;
    bit          last;
  } beat_t;

  typedef beat_t beat_list_t[$];

  // Pack a packet into beats; sparse lanes and empty beats when `gaps` is set
  function automatic beat_list_t packet_beats(byte_string_t packet, random_source random,
                                              bit gaps);
    beat_list_t beats;
    beat_t      beat;
    int         index;
    int         lane;

    index = 0;
    beat  = '{default: '0};
    lane  = 0;
    while (index < packet.size()) begin
      if (gaps && random.chance(30) && lane < 8) begin
        lane++;
      end else begin
        beat.data[lane*8 +: 8] = packet[index];
        beat.keep[lane]        = 1'b1;
        index++;
        lane++;
      end
      if (lane == 8 || index == packet.size()) begin
        if (index == packet.size() && !(gaps && random.chance(15)))
          beat.last = 1;
        beats.push_back(beat);
        if (gaps && !beat.last && random.chance(8)) begin
          beat_t empty;
          empty = '{default: '0};
          empty.data = 64'(random.next());
          beats.push_back(empty);
        end
        beat = '{default: '0};
        lane = 0;
      end
    end

    // tkeep = 0 with tlast ends a packet with no byte
    if (beats.size() == 0 || !beats[$].last) begin
      beat      = '{default: '0};
      beat.last = 1;
      beats.push_back(beat);
    end
    return beats;
  endfunction

  // Traffic from samples and alphabet filler
  function automatic byte_string_t random_packet(rule_set rules, random_source random,
                                                 int maximum_length);
    byte_string_t packet;
    int length;

    length = random.chance(15) ? 1 : random.range(2, maximum_length);
    while (packet.size() < length) begin
      if (random.chance(45) && rules.samples.size() > 0) begin
        byte_string_t sample;
        sample = rules.samples[random.range(0, rules.samples.size() - 1)];
        foreach (sample[i])
          packet.push_back(sample[i]);
      end else begin
        packet.push_back(rules.alphabet[random.range(0, rules.alphabet.size() - 1)]);
      end
    end
    return packet;
  endfunction

  function automatic byte_string_t text_bytes(string text);
    byte_string_t packet;
    for (int i = 0; i < text.len(); i++)
      packet.push_back(text[i]);
    return packet;
  endfunction

endpackage
