// Reference model and stimulus helpers for the cluster testbench
package mxu_bench_pkg;

  // Sizes
  localparam int ROWS = 4;
  localparam int COLUMNS = 8;
  localparam int TILES = 8;
  localparam int CHANNELS = TILES * COLUMNS;
  localparam int MACS_PER_VECTOR = ROWS * COLUMNS * TILES;
  localparam int BANK_DEPTH = 256;
  localparam int DICTIONARY_SIZE = 16;
  localparam int SET_BEATS = CHANNELS / 2;
  localparam int DICTIONARY_BEATS = CHANNELS * DICTIONARY_SIZE / 8;
  localparam int DRAIN_WORDS = CHANNELS / 2;
  localparam int BEATS_PER_POSITION = CHANNELS / 8;
  localparam int LATENCY_LIMIT = 35;
  // Spacing of output beats within a drain, four words a beat at one word a cycle; after a long stall
  // at the end of an output tile the next one's first beat follows within it (specification, Throughput)
  localparam int STALL_REFILL_GAP = 4;
  localparam int SPINE_STAGES = 4;
  localparam int TILE_LATENCY = 16;

  // Reset lengths
  localparam int RESET_CORE_CYCLES = 20;
  localparam int RESET_APB_CYCLES = 4;
  localparam real APB_PERIOD_NS = 5.0;
  localparam int APB_RELEASE_CYCLES = 3;
  localparam int APB_RESET_ACCESS_CYCLES = 8;
  localparam int WGT_READY_CYCLES = 8;

  // Register map
  localparam bit [11:0] ADDRESS_ID = 12'h000;
  localparam bit [11:0] ADDRESS_CTRL = 12'h004;
  localparam bit [11:0] ADDRESS_STATUS = 12'h008;
  localparam bit [11:0] ADDRESS_SHAPE = 12'h010;
  localparam bit [11:0] ADDRESS_TILES = 12'h014;
  localparam bit [11:0] ADDRESS_REQUANT = 12'h018;
  localparam bit [11:0] ADDRESS_PARITY_LO = 12'h020;
  localparam bit [11:0] ADDRESS_PARITY_HI = 12'h024;
  localparam bit [11:0] ADDRESS_SCALE = 12'h100;

  localparam bit [31:0] ID_VALUE = 32'h4D58_0408;
  localparam bit [31:0] SHAPE_MASK = 32'h03FF_003F;
  localparam bit [31:0] TILES_MASK = 32'h0000_FFFF;
  localparam bit [31:0] REQUANT_MASK = 32'h0000_011F;
  localparam bit [31:0] SCALE_MASK = 32'h0000_FFFF;

  localparam bit [31:0] CTRL_START = 32'h1;
  localparam bit [31:0] CTRL_CLEAR = 32'h2;

  localparam int STATUS_BUSY = 0;
  localparam int STATUS_PENDING = 1;
  localparam int STATUS_PARITY = 2;
  localparam int STATUS_ACT_FRAMING = 3;
  localparam int STATUS_WGT_FORMAT = 4;
  localparam int STATUS_WGT_LENGTH = 5;

  // Value profiles of generated layers
  localparam int PROFILE_NORMAL = 0;
  localparam int PROFILE_SMALL = 1;

  class random_source;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h2545_F491_4F6C_DD1D;
      if (state == 0)
        state = 1;
      repeat (8)
        void'(next());
    endfunction

    // xorshift64, so both simulators draw the same sequence
    function bit [31:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[63:32];
    endfunction

    function int range(int low, int high);
      bit [31:0] span;
      if (high <= low)
        return low;
      span = 32'(high - low + 1);
      return low + int'(next() % span);
    endfunction

    function bit [63:0] next64();
      bit [63:0] value;
      value[31:0] = next();
      value[63:32] = next();
      return value;
    endfunction

    function real fraction(int low_percent, int high_percent);
      return range(low_percent, high_percent) / 100.0;
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction

    function bit [7:0] int8();
      case (range(0, 15))
        0: return 8'h80;
        1: return 8'h7F;
        default: return next()[7:0];
      endcase
    endfunction
  endclass

  function automatic bit [7:0] weight_byte(bit [1:0] trim, bit [3:0] index, bit spare = 1'b0);
    bit [6:0] low;
    low = {spare, index, trim};
    return {~^low, low};
  endfunction

  function automatic bit [31:0] random_word(random_source rng);
    bit [31:0] word;
    for (int row = 0; row < ROWS; row++)
      word[8*row +: 8] = weight_byte(2'(rng.range(0, 3)), 4'(rng.range(0, 15)));
    return word;
  endfunction

  // Requantizer
  function automatic int requantize(longint sum, int unsigned scale, int shift, bit relu);
    longint product;
    longint quotient;
    longint remainder;
    longint half;
    product = sum * longint'(scale);
    quotient = product;
    if (shift > 0) begin
      quotient = product >>> shift;
      remainder = product - (quotient <<< shift);
      half = 64'sd1 <<< (shift - 1);
      if (remainder > half || (remainder == half && quotient[0]))
        quotient = quotient + 1;
    end
    if (relu && quotient < 0)
      quotient = 0;
    if (quotient > 127)
      quotient = 127;
    if (quotient < -128)
      quotient = -128;
    return int'(quotient);
  endfunction

  function automatic int signed_byte(bit [7:0] value);
    return int'($signed(value));
  endfunction

  function automatic int clog2_long(longint value);
    int bits;
    bits = 0;
    while (value > 0) begin
      bits++;
      value = value >> 1;
    end
    return bits;
  endfunction

  typedef struct {
    bit [31:0] data;
    bit last;
    int gap;
    int layer;
    int tile;
    bit tile_first;
    bit tile_last;
    int drain_cycles;
  } vector_entry_t;

  typedef struct {
    bit [63:0] data;
    bit last;
    int gap;
  } weight_entry_t;

  typedef struct {
    bit [63:0] data;
    bit last;
    int layer;
    int tile;
    int position;
    int beat;
  } output_entry_t;

  typedef vector_entry_t vector_queue_t[$];
  typedef weight_entry_t weight_queue_t[$];
  typedef output_entry_t output_queue_t[$];

  typedef struct {
    bit [31:0] data;
    bit error;
    bit cut;
    bit core_low_at_start;
    bit core_fell;
    bit release_window;
    realtime start;
    int cycles;
  } apb_result_t;

  function automatic bit [31:0] apply_strobes(bit [31:0] old_value, bit [31:0] data, bit [3:0] strobe,
                                             bit [31:0] mask);
    bit [31:0] value;
    value = old_value;
    for (int i = 0; i < 4; i++)
      if (strobe[i])
        value[8*i +: 8] = data[8*i +: 8];
    return value & mask;
  endfunction

  // Registers as the host sees them, and the rules for each response
  class register_model;
    bit [31:0] shape;
    bit [31:0] tiles;
    bit [31:0] requant;
    bit [31:0] scale[CHANNELS];
    bit [15:0] layers_done;
    bit [CHANNELS-1:0] parity;
    bit act_framing;
    bit wgt_format;
    bit wgt_length;
    bit settled;
    bit pending;

    function new();
      core_reset();
      settled = 1'b0;
    endfunction

    function void core_reset();
      shape = 0;
      tiles = 0;
      requant = 0;
      foreach (scale[n])
        scale[n] = 0;
      layers_done = 0;
      parity = '0;
      act_framing = 0;
      wgt_format = 0;
      wgt_length = 0;
      pending = 0;
    endfunction

    function bit is_scale(bit [11:0] address);
      return address[11:2] >= ADDRESS_SCALE[11:2] && address[11:2] < ADDRESS_SCALE[11:2] + CHANNELS;
    endfunction

    function int scale_index(bit [11:0] address);
      return int'(address[11:2] - ADDRESS_SCALE[11:2]);
    endfunction

    // Expected read value and the bits known now. Returns 1 where the read must fail.
    function bit expected_read(bit [11:0] address, output bit [31:0] value, output bit [31:0] known);
      bit [11:0] word;
      word = {address[11:2], 2'b00};
      known = 32'hFFFF_FFFF;
      value = 0;
      if (is_scale(word)) begin
        value = scale[scale_index(word)];
        return 1'b0;
      end
      case (word)
        ADDRESS_ID: value = ID_VALUE;
        ADDRESS_CTRL: value = 0;
        ADDRESS_STATUS: begin
          value = {layers_done, 10'b0, wgt_length, wgt_format, act_framing, |parity, 1'b0, 1'b0};
          if (!settled)
            known = 32'h0000_FFC0;
        end
        ADDRESS_SHAPE: value = shape;
        ADDRESS_TILES: value = tiles;
        ADDRESS_REQUANT: value = requant;
        ADDRESS_PARITY_LO: begin
          value = parity[31:0];
          if (!settled)
            known = 32'h0;
        end
        ADDRESS_PARITY_HI: begin
          value = parity[63:32];
          if (!settled)
            known = 32'h0;
        end
        default: return 1'b1;
      endcase
      return 1'b0;
    endfunction

    // Returns 1 where the write must fail. The model changes only with commit set.
    function bit write(bit [11:0] address, bit [31:0] data, bit [3:0] strobe, bit commit);
      bit [11:0] word;
      word = {address[11:2], 2'b00};
      if (is_scale(word)) begin
        if (commit)
          scale[scale_index(word)] = apply_strobes(scale[scale_index(word)], data, strobe, SCALE_MASK);
        return 1'b0;
      end
      case (word)
        ADDRESS_SHAPE: if (commit) shape = apply_strobes(shape, data, strobe, SHAPE_MASK);
        ADDRESS_TILES: if (commit) tiles = apply_strobes(tiles, data, strobe, TILES_MASK);
        ADDRESS_REQUANT: if (commit) requant = apply_strobes(requant, data, strobe, REQUANT_MASK);
        ADDRESS_CTRL: begin
          if (strobe[0] && data[0] && pending)
            return 1'b1;
          if (commit && strobe[0] && data[1]) begin
            parity = '0;
            act_framing = 0;
            wgt_format = 0;
            wgt_length = 0;
          end
        end
        default: return 1'b1;
      endcase
      return 1'b0;
    endfunction

    // An access that starts in core reset must fail. One that a core reset cuts, or that starts
    // while the APB side may still see the core in reset, may fail instead of completing.
    function string judge_read(bit [11:0] address, apb_result_t result, bit expect_error,
                               bit [31:0] expected_value, bit [31:0] known);
      if (result.cut)
        return "";
      if (result.core_low_at_start)
        return result.error ? "" : $sformatf("read of %03h during core reset completed without an error", address);
      if (result.error && (result.core_fell || result.release_window))
        return "";
      if (result.error != expect_error)
        return $sformatf("read of %03h: apb_pslverr %0b, expected %0b", address, result.error, expect_error);
      if (!result.error && ((result.data ^ expected_value) & known) != 0)
        return $sformatf("read of %03h: %08h, expected %08h (mask %08h)", address, result.data, expected_value, known);
      return "";
    endfunction

    function string judge_write(bit [11:0] address, bit [31:0] data, bit [3:0] strobe, apb_result_t result,
                                bit expect_error);
      if (result.cut)
        return "";
      if (result.core_low_at_start)
        return result.error ? "" : $sformatf("write of %03h during core reset completed without an error", address);
      if (result.core_fell)
        return "";
      if (result.error && result.release_window)
        return "";
      if (result.error != expect_error)
        return $sformatf("write of %08h to %03h (strobes %04b): apb_pslverr %0b, expected %0b",
                         data, address, strobe, result.error, expect_error);
      if (!result.error)
        void'(write(address, data, strobe, 1'b1));
      return "";
    endfunction
  endclass

  // One layer: its shape and data, the exact sums, and its streams and results
  class layer_spec;
    int id;
    int positions;
    int sets;
    int tiles;
    int shift;
    bit relu;
    bit send_dictionary;
    bit reserved_header_bit;
    bit [15:0] scale[CHANNELS];
    bit [7:0] dictionary[CHANNELS * DICTIONARY_SIZE];
    bit [31:0] bank_word[];
    bit [31:0] vector[];
    int weight[];
    longint sum[];
    bit [CHANNELS-1:0] parity_flags;
    int misplaced_last;
    int missing_last;
    int packet_sets;
    int cut_beats;
    int dictionary_cut;
    bit header_cut;
    // Output tiles whose copy of a set differs from bank_word, by copy_key: whole copies of 64 words
    bit [31:0] copy_word[int];
    bit copy_differs[int];

    function new(int id, int positions, int sets, int tiles);
      this.id = id;
      this.positions = positions;
      this.sets = sets;
      this.tiles = tiles;
      shift = 0;
      relu = 0;
      send_dictionary = 1;
      reserved_header_bit = 0;
      parity_flags = '0;
      misplaced_last = -1;
      missing_last = -1;
      packet_sets = -1;
      cut_beats = 0;
      dictionary_cut = 0;
      header_cut = 0;
      bank_word = new[sets * CHANNELS];
      vector = new[tiles * sets * positions];
      weight = new[sets * ROWS * CHANNELS];
      sum = new[tiles * positions * CHANNELS];
    endfunction

    function bit streamed();
      return sets > BANK_DEPTH;
    endfunction

    function int stream_sets();
      return streamed() ? tiles * sets : sets;
    endfunction

    // Sets that the packet carries, which a malformed packet sets apart from stream_sets()
    function int carried_sets();
      return packet_sets < 0 ? stream_sets() : packet_sets;
    endfunction

    function int vector_count();
      return tiles * sets * positions;
    endfunction

    function int vector_index(int tile, int set, int position);
      return (tile * sets + set) * positions + position;
    endfunction

    function longint macs();
      return longint'(vector_count()) * MACS_PER_VECTOR;
    endfunction

    // The packet's last set ends after its first beats. The slot keeps source's words of source_set where
    // no beat came (specification, Sets cut short), so the layer's sums are taken over those. A resident
    // layer reads the slot in every output tile.
    function void cut_short(int beats, layer_spec source, int source_set);
      int set;
      set = sets - 1;
      cut_beats = beats;
      for (int beat = beats; beat < SET_BEATS; beat++)
        for (int half = 0; half < 2; half++)
          bank_word[set * CHANNELS + set_word(beat, half)] =
            source.bank_word[source_set * CHANNELS + set_word(beat, half)];
    endfunction

    // A streamed layer's last stream set ends after its first beats. Only the last output tile reads it,
    // from the slot that stream set g - 256 of the same packet left, so that tile gets a copy of its own.
    function void cut_stream(int beats);
      int last;
      int earlier;
      int key;
      last = stream_sets() - 1;
      earlier = last - BANK_DEPTH;
      cut_beats = beats;
      for (int beat = 0; beat < SET_BEATS; beat++)
        for (int half = 0; half < 2; half++) begin
          key = copy_key(tiles - 1, sets - 1, set_word(beat, half));
          copy_word[key] = beat < beats ? tile_word(tiles - 1, sets - 1, set_word(beat, half))
                                        : tile_word(earlier / sets, earlier % sets, set_word(beat, half));
        end
      copy_differs[(tiles - 1) * sets + sets - 1] = 1'b1;
    endfunction

    function int copy_key(int tile, int set, int channel);
      return (tile * sets + set) * CHANNELS + channel;
    endfunction

    // Word of channel's bank in output tile tile's copy of a set
    function bit [31:0] tile_word(int tile, int set, int channel);
      if (copy_word.exists(copy_key(tile, set, channel)))
        return copy_word[copy_key(tile, set, channel)];
      return bank_word[set * CHANNELS + channel];
    endfunction

    // The packet ends after its first dictionary beats and carries no set. The entries that no beat
    // reached keep source's, and every set is read from its slot as source left it.
    function void cut_dictionary(int beats, layer_spec source);
      dictionary_cut = beats;
      packet_sets = 0;
      for (int beat = beats; beat < DICTIONARY_BEATS; beat++)
        for (int half = 0; half < 2; half++)
          for (int i = 0; i < 4; i++)
            dictionary[dictionary_entry(beat, half, i)] = source.dictionary[dictionary_entry(beat, half, i)];
      for (int i = 0; i < sets * CHANNELS; i++)
        bank_word[i] = source.bank_word[i];
    endfunction

    // wgt_tlast on the header, with DICT set: no entry and no set is written
    function void cut_header(layer_spec source);
      cut_dictionary(0, source);
      header_cut = 1'b1;
    endfunction

    function void copy_dictionary(layer_spec previous);
      dictionary = previous.dictionary;
    endfunction

    function void random_dictionary(random_source rng, int profile);
      foreach (dictionary[i]) begin
        if (profile == PROFILE_SMALL)
          dictionary[i] = 8'(rng.range(-3, 3));
        else
          dictionary[i] = rng.int8();
      end
    endfunction

    function void random_weights(random_source rng, int profile);
      bit [1:0] trim;
      foreach (bank_word[i]) begin
        for (int row = 0; row < ROWS; row++) begin
          case (rng.range(0, 19))
            0, 1, 2, 3: trim = 2'b01;
            4, 5, 6: trim = 2'b10;
            7, 8, 9: trim = 2'b11;
            default: trim = 2'b00;
          endcase
          bank_word[i][8*row +: 8] = weight_byte(trim, 4'(rng.range(0, 15)));
        end
      end
    endfunction

    function void random_vectors(random_source rng, int profile);
      foreach (vector[i]) begin
        for (int row = 0; row < ROWS; row++) begin
          if (profile == PROFILE_SMALL)
            vector[i][8*row +: 8] = 8'(rng.range(-5, 5));
          else
            vector[i][8*row +: 8] = rng.int8();
        end
      end
    endfunction

    function void random_requant(random_source rng, int profile);
      foreach (scale[n]) begin
        case (rng.range(0, 19))
          0: scale[n] = 16'h0000;
          1: scale[n] = 16'h0001;
          2: scale[n] = 16'hFFFF;
          default: begin
            scale[n] = 16'(rng.next() >> 16);
            scale[n] = scale[n] >> rng.range(0, 12);
          end
        endcase
        if (profile == PROFILE_SMALL && rng.chance(70))
          scale[n] = 16'(rng.range(1, 7));
      end
      relu = rng.chance(40);
    endfunction

    function int decode(int set, int row, int channel);
      return decode_word(bank_word[set * CHANNELS + channel], row, channel);
    endfunction

    function int decode_word(bit [31:0] word, int row, int channel);
      bit [7:0] code;
      code = word[8*row +: 8];
      if (^code == 1'b0)
        return 0;
      case (code[1:0])
        2'b00: return signed_byte(dictionary[channel * DICTIONARY_SIZE + int'(code[5:2])]);
        2'b01: return 0;
        2'b10: return 1;
        default: return -1;
      endcase
    endfunction

    // Exact sums of every output tile, and the parity flags the reloads raise
    function void compute_sums();
      longint total;
      int activation[ROWS];
      int copy_weight[ROWS * CHANNELS];
      bit copied;
      parity_flags = '0;
      for (int set = 0; set < sets; set++)
        for (int row = 0; row < ROWS; row++)
          for (int channel = 0; channel < CHANNELS; channel++) begin
            weight[(set * ROWS + row) * CHANNELS + channel] = decode(set, row, channel);
            if (^bank_word[set * CHANNELS + channel][8*row +: 8] == 1'b0)
              parity_flags[channel] = 1'b1;
          end
      foreach (sum[i])
        sum[i] = 0;
      for (int tile = 0; tile < tiles; tile++)
        for (int set = 0; set < sets; set++) begin
          copied = copy_differs.exists(tile * sets + set);
          if (copied)
            for (int row = 0; row < ROWS; row++)
              for (int channel = 0; channel < CHANNELS; channel++) begin
                copy_weight[row * CHANNELS + channel] = decode_word(tile_word(tile, set, channel), row, channel);
                if (^tile_word(tile, set, channel)[8*row +: 8] == 1'b0)
                  parity_flags[channel] = 1'b1;
              end
          for (int position = 0; position < positions; position++) begin
            for (int row = 0; row < ROWS; row++)
              activation[row] = signed_byte(vector[vector_index(tile, set, position)][8*row +: 8]);
            for (int channel = 0; channel < CHANNELS; channel++) begin
              total = 0;
              for (int row = 0; row < ROWS; row++)
                total += longint'(activation[row] * (copied ? copy_weight[row * CHANNELS + channel]
                                                            : weight[(set * ROWS + row) * CHANNELS + channel]));
              sum[(tile * positions + position) * CHANNELS + channel] += total;
            end
          end
        end
    endfunction

    // Pick a shift that keeps the median channel inside INT8, with some spread
    function void choose_shift(random_source rng);
      longint largest;
      longint magnitude;
      largest = 1;
      foreach (sum[i]) begin
        magnitude = sum[i] < 0 ? -sum[i] : sum[i];
        if (magnitude > largest)
          largest = magnitude;
      end
      shift = clog2_long(largest) + 10 - 7 + rng.range(-3, 2);
      if (shift < 0)
        shift = 0;
      if (shift > 31)
        shift = 31;
      if (rng.chance(10))
        shift = rng.range(0, 3);
    endfunction

    function int result(int tile, int position, int channel);
      return requantize(sum[(tile * positions + position) * CHANNELS + channel],
                        int'(scale[channel]), shift, relu);
    endfunction

    function bit [63:0] output_beat(int tile, int position, int beat);
      bit [63:0] data;
      for (int i = 0; i < 8; i++)
        data[8*i +: 8] = 8'(result(tile, position, 8 * beat + i));
      return data;
    endfunction

    // Word of a set's beat: column beat div 4 of tile 2j + half, j = beat mod 4
    function int set_word(int beat, int half);
      return COLUMNS * (2 * (beat % 4) + half) + beat / 4;
    endfunction

    // Byte i of a dictionary beat's word: entry 4 g + i of column (beat div 4) mod 8, g = beat div 32
    function int dictionary_entry(int beat, int half, int i);
      return (COLUMNS * (2 * (beat % 4) + half) + (beat / 4) % COLUMNS) * DICTIONARY_SIZE
             + 4 * (beat / (4 * COLUMNS)) + i;
    endfunction

    // Stream beat b of stream set g, low word tile 2j and high word tile 2j+1, from the copy of the
    // output tile that reads it
    function bit [63:0] set_beat(int stream_set, int beat);
      int tile;
      int set;
      tile = stream_set / sets;
      set = stream_set % sets;
      return {tile_word(tile, set, set_word(beat, 1)), tile_word(tile, set, set_word(beat, 0))};
    endfunction

    function bit [63:0] dictionary_beat(int beat);
      bit [63:0] data;
      for (int half = 0; half < 2; half++)
        for (int i = 0; i < 4; i++)
          data[32 * half + 8 * i +: 8] = dictionary[dictionary_entry(beat, half, i)];
      return data;
    endfunction

    // The weight packet: header, dictionary if sent, then the sets in the order of use
    function weight_queue_t weight_beats(random_source rng, int gap_percent, int gap_max);
      weight_queue_t beats;
      weight_entry_t entry;
      int set_beats;
      entry.data = {55'h0, reserved_header_bit, 7'h0, send_dictionary};
      entry.last = header_cut;
      entry.gap = 0;
      beats.push_back(entry);
      if (header_cut)
        return beats;
      if (send_dictionary)
        for (int b = 0; b < (dictionary_cut > 0 ? dictionary_cut : DICTIONARY_BEATS); b++) begin
          entry.data = dictionary_beat(b);
          entry.gap = rng.chance(gap_percent) ? rng.range(1, gap_max) : 0;
          entry.last = b == dictionary_cut - 1;
          beats.push_back(entry);
        end
      for (int g = 0; g < carried_sets(); g++) begin
        set_beats = g == carried_sets() - 1 && cut_beats > 0 ? cut_beats : SET_BEATS;
        for (int b = 0; b < set_beats; b++) begin
          entry.data = g < stream_sets() ? set_beat(g, b) : {random_word(rng), random_word(rng)};
          entry.gap = rng.chance(gap_percent) ? rng.range(1, gap_max) : 0;
          entry.last = g == carried_sets() - 1 && b == set_beats - 1;
          beats.push_back(entry);
        end
      end
      return beats;
    endfunction

    // pair_gap holds back vector 1 of every set, so with P = 2 slot 1 waits for its vector
    function vector_queue_t vector_beats(random_source rng, int gap_percent, int gap_max, bit pair_gap);
      vector_queue_t vectors;
      vector_entry_t entry;
      for (int tile = 0; tile < tiles; tile++)
        for (int set = 0; set < sets; set++)
          for (int position = 0; position < positions; position++) begin
            entry.data = vector[vector_index(tile, set, position)];
            entry.tile_first = set == 0 && position == 0;
            entry.tile_last = set == sets - 1 && position == positions - 1;
            entry.last = entry.tile_last;
            if (vector_index(tile, set, position) == misplaced_last)
              entry.last = 1'b1;
            if (entry.tile_last && tile == missing_last)
              entry.last = 1'b0;
            entry.gap = rng.chance(gap_percent) ? rng.range(1, gap_max) : 0;
            if (pair_gap && position == 1)
              entry.gap = rng.range(3, 9);
            entry.layer = id;
            entry.tile = tile;
            entry.drain_cycles = DRAIN_WORDS * positions;
            vectors.push_back(entry);
          end
      return vectors;
    endfunction

    function output_queue_t output_beats();
      output_queue_t beats;
      output_entry_t entry;
      for (int tile = 0; tile < tiles; tile++)
        for (int position = 0; position < positions; position++)
          for (int beat = 0; beat < BEATS_PER_POSITION; beat++) begin
            entry.data = output_beat(tile, position, beat);
            entry.last = position == positions - 1 && beat == BEATS_PER_POSITION - 1;
            entry.layer = id;
            entry.tile = tile;
            entry.position = position;
            entry.beat = beat;
            beats.push_back(entry);
          end
      return beats;
    endfunction

    function bit [31:0] shape_value();
      return (32'(sets - 1) << 16) | 32'(positions - 1);
    endfunction

    function bit [31:0] requant_value();
      return (32'(relu) << 8) | 32'(shift);
    endfunction
  endclass

endpackage
