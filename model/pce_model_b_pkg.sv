// ============================================================================
// pce_model_b_pkg.sv    Reference model of revision B
// ============================================================================

// Derived from the locked pce_model_pkg with one change. The uncorrectable
// flag of a beat also holds those of the earlier beats of its group symbol.

package pce_model_b_pkg;

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------

  localparam int NUM_BEAMS   = pce_pkg::NUM_BEAMS;
  localparam int NUM_GROUPS  = 3;
  localparam int NUM_OUTPUTS = 4;
  localparam int WINDOW_LEN  = 1024;
  localparam int WINDOW_BEATS = WINDOW_LEN / 4;
  // Symbol starts of one beam that can be live at once
  localparam int LIVE_STARTS = 4;
  // Samples kept per beam, well past the 2,047 that a window can reach back
  localparam int STORE_DEPTH = 8192;

  typedef struct packed {
    logic [31:0] data;
    logic        corrected;
    logic        uncorrectable;
  } ecc_result_t;

  // --------------------------------------------------------------------------
  // Error correction code
  // --------------------------------------------------------------------------

  // Data bits that each check bit covers, and the data bit at each position
  logic [31:0] check_mask [6];
  int          data_bit_at [64];

  function automatic void build_code_tables();
    int position;
    int n;
    for (int j = 0; j < 6; j++) begin
      check_mask[j] = '0;
    end
    for (int p = 0; p < 64; p++) begin
      data_bit_at[p] = -1;
    end
    position = 0;
    n = 0;
    while (n < 32) begin
      position++;
      if ((position & (position - 1)) != 0) begin
        data_bit_at[position] = n;
        for (int j = 0; j < 6; j++) begin
          check_mask[j][n] = 1'(position >> j);
        end
        n++;
      end
    end
  endfunction

  function automatic logic [5:0] check_bits(logic [31:0] data);
    logic [5:0] checks;
    for (int j = 0; j < 6; j++) begin
      checks[j] = ^(data & check_mask[j]);
    end
    return checks;
  endfunction

  function automatic logic [38:0] ecc_encode(logic [31:0] data);
    logic [5:0] checks;
    logic       overall;
    checks = check_bits(data);
    overall = (^data) ^ (^checks);
    return {overall, checks, data};
  endfunction

  function automatic ecc_result_t ecc_decode(logic [38:0] code);
    ecc_result_t result;
    logic [5:0]  syndrome;
    logic        overall;
    int          bit_index;

    syndrome = check_bits(code[31:0]) ^ code[37:32];
    overall = ^code;
    result.data = code[31:0];
    result.corrected = 1'b0;
    result.uncorrectable = 1'b0;

    if (overall) begin
      if (syndrome > 6'd38) begin
        result.uncorrectable = 1'b1;
      end else begin
        result.corrected = 1'b1;
        bit_index = data_bit_at[syndrome];
        if (bit_index >= 0) begin
          result.data[bit_index] = ~result.data[bit_index];
        end
      end
    end else if (syndrome != 6'd0) begin
      result.uncorrectable = 1'b1;
    end
    return result;
  endfunction

  // --------------------------------------------------------------------------
  // Sine table and derotation
  // --------------------------------------------------------------------------

  function automatic int sine_entry(int i);
    real value;
    value = 32767.0 * $sin(2.0 * 3.14159265358979323846 * (real'(i) + 0.5) / 1024.0);
    return $rtoi(value + 0.5);
  endfunction

  int sine_table [256];

  function automatic void build_sine_table();
    for (int i = 0; i < 256; i++) begin
      sine_table[i] = sine_entry(i);
    end
  endfunction

  function automatic void sine_cosine(logic [9:0] angle, output int sine, output int cosine);
    int i;
    i = int'(angle[7:0]);
    case (angle[9:8])
      2'd0: begin
        sine = sine_table[i];
        cosine = sine_table[255 - i];
      end
      2'd1: begin
        sine = sine_table[255 - i];
        cosine = -sine_table[i];
      end
      2'd2: begin
        sine = -sine_table[i];
        cosine = -sine_table[255 - i];
      end
      default: begin
        sine = -sine_table[255 - i];
        cosine = sine_table[i];
      end
    endcase
  endfunction

  function automatic logic [15:0] saturate16(longint value);
    if (value > 32767) begin
      return 16'sh7FFF;
    end
    if (value < -32768) begin
      return 16'sh8000;
    end
    return value[15:0];
  endfunction

  function automatic logic [31:0] derotate(logic [31:0] sample, logic [9:0] angle);
    longint in_i;
    longint in_q;
    longint product_i;
    longint product_q;
    int     sine;
    int     cosine;

    in_i = longint'($signed(sample[15:0]));
    in_q = longint'($signed(sample[31:16]));
    sine_cosine(angle, sine, cosine);
    product_i = in_i * cosine + in_q * sine + 64'sd16384;
    product_q = in_q * cosine - in_i * sine + 64'sd16384;
    return {saturate16(product_q >>> 15), saturate16(product_i >>> 15)};
  endfunction

  // Phase of a sample that lies distance samples after the slot reference
  function automatic logic [23:0] phase_at(logic [23:0] phase, logic [23:0] freq, longint distance);
    longint sum;
    sum = longint'(phase) + longint'($signed(freq)) * distance;
    return sum[23:0];
  endfunction

  // --------------------------------------------------------------------------
  // Self-test against independently computed values
  // --------------------------------------------------------------------------

  int self_test_errors;

  function automatic void check_sine(int i, int value);
    if (sine_table[i] != value) begin
      $display("model self-test: sine %0d is %0d, expected %0d", i, sine_table[i], value);
      self_test_errors++;
    end
  endfunction

  function automatic void check_sine_sum(int value);
    int sum;
    sum = 0;
    for (int i = 0; i < 256; i++) begin
      sum += sine_table[i];
    end
    if (sum != value) begin
      $display("model self-test: sine sum is %0d, expected %0d", sum, value);
      self_test_errors++;
    end
  endfunction

  function automatic void check_encode(logic [31:0] data, logic [38:0] code);
    if (ecc_encode(data) != code) begin
      $display("model self-test: code of %h is %h, expected %h", data, ecc_encode(data), code);
      self_test_errors++;
    end
  endfunction

  function automatic void check_decode(logic [38:0] code, logic [31:0] data, logic corrected, logic uncorrectable);
    ecc_result_t result;
    result = ecc_decode(code);
    if (result != {data, corrected, uncorrectable}) begin
      $display("model self-test: decode of %h is %h %b %b", code, result.data, result.corrected, result.uncorrectable);
      self_test_errors++;
    end
  endfunction

  function automatic void check_derotate(logic [31:0] sample, logic [9:0] angle, logic [31:0] result);
    if (derotate(sample, angle) != result) begin
      $display("model self-test: %h at angle %0d gives %h, expected %h", sample, angle, derotate(sample, angle), result);
      self_test_errors++;
    end
  endfunction

  function automatic void check_phase(logic [23:0] phase, logic [23:0] freq, longint distance, logic [23:0] result);
    if (phase_at(phase, freq, distance) != result) begin
      $display("model self-test: phase %h %h %0d gives %h", phase, freq, distance, phase_at(phase, freq, distance));
      self_test_errors++;
    end
  endfunction

  // The values below come from the Python cross-check, which also reads them
  function automatic int self_test();
    self_test_errors = 0;
    build_code_tables();
    build_sine_table();

    check_sine(0, 101);
    check_sine(1, 302);
    check_sine(64, 12632);
    check_sine(127, 23099);
    check_sine(128, 23241);
    check_sine(200, 30885);
    check_sine(255, 32767);
    check_sine_sum(5340196);

    check_encode(32'h00000000, 39'h0000000000);
    check_encode(32'hffffffff, 39'h18ffffffff);
    check_encode(32'h12345678, 39'h6d12345678);
    check_encode(32'h80007fff, 39'h2d80007fff);
    check_encode(32'hdeadbeef, 39'h63deadbeef);

    check_decode(39'h6d12345678, 32'h12345678, 1'b0, 1'b0);
    check_decode(39'h6d12345679, 32'h12345678, 1'b1, 1'b0);
    check_decode(39'h6d92345678, 32'h12345678, 1'b1, 1'b0);
    check_decode(39'h6c12345678, 32'h12345678, 1'b1, 1'b0);
    check_decode(39'h2d12345678, 32'h12345678, 1'b1, 1'b0);
    check_decode(39'h6d12345458, 32'h12345458, 1'b0, 1'b1);
    check_decode(39'h6d1634567b, 32'h1634567b, 1'b0, 1'b1);

    check_derotate(32'h7fff7fff, 10'd0, 32'h7f997fff);
    check_derotate(32'h80008000, 10'd128, 32'h008e8000);
    check_derotate(32'h80008000, 10'd384, 32'h7fff008e);
    check_derotate(32'h12345678, 10'd1, 32'h116856a2);
    check_derotate(32'hfedc0123, 10'd300, 32'hff37fe98);
    check_derotate(32'h7fff0000, 10'd700, 32'hcc7d8ad4);
    check_derotate(32'h00018000, 10'd1023, 32'hff9c8001);
    check_derotate(32'h80007fff, 10'd511, 32'h7f9a8000);

    check_phase(24'h123456, 24'h000555, 1000, 24'h27085e);
    check_phase(24'hffffff, 24'hffe555, 66558, 24'hea8955);
    check_phase(24'h000000, 24'h800000, 3, 24'h800000);

    return self_test_errors;
  endfunction

  // --------------------------------------------------------------------------
  // Random numbers
  // --------------------------------------------------------------------------

  // Own generator, so that every simulator draws the same stimulus
  class pce_random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E3779B97F4A7C15 + 64'h2545F4914F6CDD1D;
      if (state == 0) begin
        state = 64'h1;
      end
      void'(next());
    endfunction

    function longint unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state;
    endfunction

    function logic [31:0] word();
      longint unsigned value;
      value = next();
      return value[63:32];
    endfunction

    // Uniform in low to high, both included
    function int range(int low, int high);
      longint unsigned span;
      span = longint'(high - low + 1);
      return low + int'(next() % span);
    endfunction

    // True with the given percentage
    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // Expected group symbol
  // --------------------------------------------------------------------------

  class group_symbol;
    int           beam;
    int           group;
    int           number;
    longint       start;
    logic [15:0]  distance;
    logic [9:0]   offset;
    logic [23:0]  freq;
    logic [23:0]  phase;
    logic [127:0] data [WINDOW_BEATS];
    logic [1:0]   flags [WINDOW_BEATS];
  endclass

  // Expected group symbols of one beam and group, in symbol order
  class symbol_queue;
    group_symbol entries [$];

    function int size();
      return entries.size();
    endfunction

    function void put(group_symbol symbol);
      int position;
      position = entries.size();
      while (position > 0 && entries[position - 1].start > symbol.start) begin
        position--;
      end
      entries.insert(position, symbol);
    endfunction

    function group_symbol take();
      return entries.pop_front();
    endfunction
  endclass

  // Symbol start waiting for its window, one per group
  typedef struct {
    longint      start;
    logic [15:0] distance;
    bit          set;
    int          group;
    int          number;
  } candidate_t;

  class candidate_queue;
    candidate_t entries [$];

    function int size();
      return entries.size();
    endfunction

    function void add(candidate_t entry);
      entries.push_back(entry);
    endfunction

    function candidate_t get(int index);
      return entries[index];
    endfunction

    function void remove(int index);
      entries.delete(index);
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // Stream model
  // --------------------------------------------------------------------------

  class pce_model;

    // Packet state of the input stream
    bit          in_packet;
    logic [2:0]  packet_beam;
    bit          packet_config;
    longint      dropped_beats;
    longint      dropped_starts;

    // Beam state
    longint      sample_count [NUM_BEAMS];
    logic [15:0] slot_reference [NUM_BEAMS];
    bit          active_set [NUM_BEAMS];
    int          symbol_count [NUM_BEAMS];
    logic [38:0] pending_mask [NUM_BEAMS];
    bit          mask_armed [NUM_BEAMS];
    logic [38:0] store [NUM_BEAMS][STORE_DEPTH];

    // Context sets
    bit          context_enable [NUM_BEAMS][2][NUM_GROUPS];
    logic [9:0]  context_offset [NUM_BEAMS][2][NUM_GROUPS];
    logic [23:0] context_freq [NUM_BEAMS][2][NUM_GROUPS];
    logic [23:0] context_phase [NUM_BEAMS][2][NUM_GROUPS];

    // Windows in progress and expected group symbols
    candidate_queue waiting [NUM_BEAMS];
    symbol_queue    expected [NUM_BEAMS][NUM_GROUPS];

    function new();
      reset();
    endfunction

    function void reset();
      in_packet = 1'b0;
      packet_beam = '0;
      packet_config = 1'b0;
      dropped_beats = 0;
      dropped_starts = 0;
      for (int b = 0; b < NUM_BEAMS; b++) begin
        sample_count[b] = 0;
        slot_reference[b] = '0;
        active_set[b] = 1'b0;
        symbol_count[b] = 0;
        pending_mask[b] = '0;
        mask_armed[b] = 1'b0;
        waiting[b] = new();
        for (int s = 0; s < 2; s++) begin
          for (int g = 0; g < NUM_GROUPS; g++) begin
            context_enable[b][s][g] = 1'b0;
            context_offset[b][s][g] = '0;
            context_freq[b][s][g] = '0;
            context_phase[b][s][g] = '0;
          end
        end
        for (int g = 0; g < NUM_GROUPS; g++) begin
          expected[b][g] = new();
        end
      end
    endfunction

    // One beat accepted at the input port
    function void accept(logic [127:0] tdata, logic tlast, logic [2:0] tdest, logic [2:0] tuser);
      if (!in_packet) begin
        packet_beam = tdest;
        packet_config = tuser[0];
      end
      in_packet = !tlast;

      // Beats for a beam that the build lacks change nothing
      if (int'(packet_beam) >= NUM_BEAMS) begin
        dropped_beats++;
        return;
      end

      if (packet_config) begin
        command(int'(packet_beam), tdata);
      end else begin
        samples(int'(packet_beam), tdata, tuser[1] | tuser[2], tuser[2]);
      end
      resolve(int'(packet_beam));
    endfunction

    function void command(int beam, logic [127:0] tdata);
      int shadow;
      int group;
      shadow = active_set[beam] ? 0 : 1;
      group = int'(tdata[5:4]);
      case (tdata[1:0])
        2'd0: begin
          if (group < NUM_GROUPS) begin
            context_enable[beam][shadow][group] = tdata[8];
            context_offset[beam][shadow][group] = tdata[73:64];
            context_freq[beam][shadow][group] = tdata[97:74];
            context_phase[beam][shadow][group] = tdata[121:98];
          end
        end
        2'd1: begin
          pending_mask[beam] = tdata[102:64];
          mask_armed[beam] = 1'b1;
        end
        default: begin
        end
      endcase
    endfunction

    function void samples(int beam, logic [127:0] tdata, bit symbol_start, bit slot_start);
      candidate_t  entry;
      logic [38:0] code;
      longint      index;

      // Slot start swaps the sets before the start is recorded
      if (slot_start) begin
        active_set[beam] = !active_set[beam];
        slot_reference[beam] = sample_count[beam][15:0];
      end

      // A start that finds four live ones makes no group symbol
      if (symbol_start && live_starts(beam) >= LIVE_STARTS) begin
        dropped_starts++;
      end else if (symbol_start) begin
        for (int g = 0; g < NUM_GROUPS; g++) begin
          entry.start = sample_count[beam];
          entry.distance = sample_count[beam][15:0] - slot_reference[beam];
          entry.set = active_set[beam];
          entry.group = g;
          entry.number = symbol_count[beam];
          waiting[beam].add(entry);
        end
      end
      if (symbol_start) begin
        symbol_count[beam]++;
      end

      for (int k = 0; k < 4; k++) begin
        code = ecc_encode(tdata[32*k +: 32]);
        if (k == 0 && mask_armed[beam]) begin
          code = code ^ pending_mask[beam];
          mask_armed[beam] = 1'b0;
        end
        index = sample_count[beam] % STORE_DEPTH;
        store[beam][index] = code;
        sample_count[beam]++;
      end
    endfunction

    // Starts with an enabled group whose window is not yet written. A start stays live until its
    // groups have started, which comes later, so this count is never above the live count.
    function int live_starts(int beam);
      candidate_t entry;
      int         count;
      int         last_number;
      count = 0;
      last_number = -1;
      for (int i = 0; i < waiting[beam].size(); i++) begin
        entry = waiting[beam].get(i);
        if (context_enable[beam][entry.set ? 1 : 0][entry.group] && entry.number != last_number) begin
          count++;
          last_number = entry.number;
        end
      end
      return count;
    endfunction

    // A window is decided, with the context then in effect, once its last sample has arrived
    function void resolve(int beam);
      candidate_t entry;
      int         set;
      int         group;
      longint     window_end;
      int         index;

      index = 0;
      while (index < waiting[beam].size()) begin
        entry = waiting[beam].get(index);
        set = entry.set ? 1 : 0;
        group = entry.group;
        window_end = entry.start + longint'(context_offset[beam][set][group]) + WINDOW_LEN;
        if (sample_count[beam] >= window_end) begin
          if (context_enable[beam][set][group]) begin
            make_group_symbol(beam, entry);
          end
          waiting[beam].remove(index);
        end else begin
          index++;
        end
      end
    endfunction

    function void make_group_symbol(int beam, candidate_t entry);
      group_symbol  symbol;
      int           set;
      int           position;
      ecc_result_t  result;
      logic [23:0]  angle;
      logic [31:0]  output_sample;
      longint       index;

      set = entry.set ? 1 : 0;
      symbol = new();
      symbol.beam = beam;
      symbol.group = entry.group;
      symbol.number = entry.number;
      symbol.offset = context_offset[beam][set][entry.group];
      symbol.start = entry.start + longint'(symbol.offset);
      symbol.distance = entry.distance + 16'(symbol.offset);
      symbol.freq = context_freq[beam][set][entry.group];
      symbol.phase = context_phase[beam][set][entry.group];

      for (int b = 0; b < WINDOW_BEATS; b++) begin
        symbol.data[b] = '0;
        symbol.flags[b] = '0;
        for (int k = 0; k < 4; k++) begin
          position = 4 * b + k;
          index = (symbol.start + position) % STORE_DEPTH;
          result = ecc_decode(store[beam][index]);
          angle = phase_at(symbol.phase, symbol.freq, longint'(symbol.distance) + position);
          output_sample = derotate(result.data, angle[23:14]);
          symbol.data[b][32*k +: 32] = output_sample;
          symbol.flags[b][0] = symbol.flags[b][0] | result.corrected;
          symbol.flags[b][1] = symbol.flags[b][1] | result.uncorrectable;
        end
        // Uncorrectable flag held to the last beat
        if (b > 0) begin
          symbol.flags[b][1] = symbol.flags[b][1] | symbol.flags[b - 1][1];
        end
      end

      expected[beam][entry.group].put(symbol);
    endfunction

    function int expected_count();
      int count;
      count = 0;
      for (int b = 0; b < NUM_BEAMS; b++) begin
        for (int g = 0; g < NUM_GROUPS; g++) begin
          count += expected[b][g].size();
        end
      end
      return count;
    endfunction

  endclass

endpackage
