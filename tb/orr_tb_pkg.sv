// -----------------------------------------------------------------------------
// orr_tb_pkg.sv
// Stimulus, air and ring records of the testbench
// -----------------------------------------------------------------------------

package orr_tb_pkg;

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------

  localparam logic [7:0]  ADDRESS_ID            = 8'h00;
  localparam logic [7:0]  ADDRESS_CONTROL       = 8'h01;
  localparam logic [7:0]  ADDRESS_THRESHOLD     = 8'h02;
  localparam logic [7:0]  ADDRESS_CONF_SHIFT    = 8'h03;
  localparam logic [7:0]  ADDRESS_STATUS        = 8'h04;
  localparam logic [7:0]  ADDRESS_WINDOWS       = 8'h10;
  localparam logic [7:0]  ADDRESS_TOO_SOON      = 8'h11;
  localparam logic [7:0]  ADDRESS_NO_BUFFER     = 8'h12;
  localparam logic [7:0]  ADDRESS_CLEAN         = 8'h13;
  localparam logic [7:0]  ADDRESS_CORRECTED     = 8'h14;
  localparam logic [7:0]  ADDRESS_FAILED        = 8'h15;
  localparam logic [7:0]  ADDRESS_OVERFLOW      = 8'h16;
  localparam logic [7:0]  ADDRESS_SENT          = 8'h17;
  localparam logic [7:0]  ADDRESS_RESOLVE_MAX   = 8'h18;
  localparam logic [7:0]  ADDRESS_SIG_INDEX     = 8'h20;
  localparam logic [7:0]  ADDRESS_SIG_CENTROID0 = 8'h21;
  localparam logic [7:0]  ADDRESS_SIG_CRC       = 8'h25;

  localparam logic [31:0] ID_VALUE              = 32'h4F52_5231;
  localparam logic [15:0] THRESHOLD_RESET       = 16'h0200;
  localparam logic [4:0]  CONF_SHIFT_RESET      = 5'h0D;

  // Ring status bits
  localparam logic [7:0]  STATUS_EXECUTED       = 8'h01;
  localparam logic [7:0]  STATUS_REFUSED        = 8'h02;
  localparam logic [7:0]  STATUS_UNMAPPED       = 8'h04;

  function automatic bit is_config(logic [7:0] address);
    return address == ADDRESS_CONTROL || address == ADDRESS_THRESHOLD || address == ADDRESS_CONF_SHIFT;
  endfunction

  function automatic bit is_mapped(logic [7:0] address);
    return address <= ADDRESS_STATUS
        || (address >= ADDRESS_WINDOWS && address <= ADDRESS_RESOLVE_MAX)
        || (address >= ADDRESS_SIG_INDEX && address <= ADDRESS_SIG_CRC);
  endfunction

  // ---------------------------------------------------------------------------
  // Random numbers
  // ---------------------------------------------------------------------------

  // xorshift32, so that every simulator draws the same stimulus
  class orr_random;
    logic [31:0] state;

    function new(logic [31:0] seed);
      state = (seed == 0) ? 32'h1234_5678 : seed;
    endfunction

    function logic [31:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      return state;
    endfunction

    // Uniform draw
    function int range(int low, int high);
      return low + int'(next() % (high - low + 1));
    endfunction
  endclass

  // Small fixed noise of one air sample, -2 to 2
  function automatic int air_noise(longint position, int salt);
    logic [31:0] hash;

    hash = 32'(position) * 32'h9E37_79B1 + 32'(salt) * 32'h85EB_CA6B;
    hash = hash ^ (hash >> 15);
    hash = hash * 32'h2C1B_3C6D;
    hash = hash ^ (hash >> 12);
    return int'(hash % 5) - 2;
  endfunction

  // ---------------------------------------------------------------------------
  // Mode S messages, bit k of the message in bit k of the vector
  // ---------------------------------------------------------------------------

  function automatic logic [23:0] parity_of(logic [111:0] message, int length);
    logic [23:0] register;

    register = '0;
    for (int k = 0; k < length - 24; k++) begin
      if (register[23] != message[k]) begin
        register = (register << 1) ^ 24'hFFF409;
      end
      else begin
        register = register << 1;
      end
    end
    return register;
  endfunction

  function automatic int format_of(logic [111:0] message);
    return int'({message[0], message[1], message[2], message[3], message[4]});
  endfunction

  function automatic int length_of(logic [111:0] message);
    return (format_of(message) < 16) ? 56 : 112;
  endfunction

  // Parity field of a message filled in from its other bits
  function automatic logic [111:0] with_parity(logic [111:0] message);
    logic [23:0] parity;
    int          length;

    length = length_of(message);
    parity = parity_of(message, length);
    for (int k = 0; k < 24; k++) begin
      message[length - 24 + k] = parity[23 - k];
    end
    return message;
  endfunction

  // Random payload with valid parity, every bit pattern allowed; 56-bit formats below DF16
  function automatic logic [111:0] make_message(int form, orr_random random);
    logic [111:0] message;
    logic [31:0]  draw;

    message = '0;
    for (int k = 0; k < 5; k++) begin
      message[k] = form[4 - k];
    end
    for (int k = 5; k < length_of(message) - 24; k++) begin
      draw       = random.next();
      message[k] = draw[11];
    end
    return with_parity(message);
  endfunction

  // Message typed as hex, first bit sent at the left, 14 or 28 digits
  function automatic logic [111:0] message_from_hex(logic [111:0] value, int digits);
    logic [111:0] message;

    message = '0;
    for (int k = 0; k < 4 * digits; k++) begin
      message[k] = value[4 * digits - 1 - k];
    end
    return message;
  endfunction

  function automatic logic [111:0] message_hex(logic [111:0] message);
    logic [111:0] value;
    int           length;

    length = length_of(message);
    value  = '0;
    for (int k = 0; k < length; k++) begin
      value[length - 1 - k] = message[k];
    end
    return value;
  endfunction

  // ---------------------------------------------------------------------------
  // Preamble rule of the specification, section 4.2
  // ---------------------------------------------------------------------------

  // Chip sums of start s at s + 0, 4, 8, ... 36, in that order
  function automatic bit preamble_rule(int chip[10], int threshold);
    int pulses;
    int quiet;

    pulses = chip[0] + chip[2] + chip[7] + chip[9];
    quiet  = chip[1] + chip[3] + chip[5] + chip[8];
    if (pulses < threshold || pulses <= 4 * quiet) begin
      return 1'b0;
    end
    if (8 * chip[0] < pulses || 8 * chip[2] < pulses || 8 * chip[7] < pulses || 8 * chip[9] < pulses) begin
      return 1'b0;
    end
    foreach (chip[c]) begin
      if ((c == 1 || c == 3 || c == 4 || c == 5 || c == 6 || c == 8) && 8 * chip[c] >= pulses) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // ---------------------------------------------------------------------------
  // Replies on air
  // ---------------------------------------------------------------------------

  localparam int SHAPED_LIMIT = 8;

  // Chip levels in percent of the pulse: the chip that the true bit pulses and the other one
  typedef struct {
    int bit_number;
    int right;
    int wrong;
  } orr_shaped_bit_t;

  typedef struct {
    logic [111:0]    message;
    int              amplitude_i;
    int              amplitude_q;
    int              shaped_count;
    orr_shaped_bit_t shaped[SHAPED_LIMIT];
  } orr_reply_t;

  // Level in percent of each of the reply's chips, preamble first
  function automatic void reply_chips(orr_reply_t reply, ref int level[240]);
    int length;
    int chip;

    length = length_of(reply.message);
    foreach (level[c]) begin
      level[c] = 0;
    end

    // Preamble pulses at 0, 1.0, 3.5 and 4.5 us
    level[0] = 100;
    level[2] = 100;
    level[7] = 100;
    level[9] = 100;

    for (int k = 0; k < length; k++) begin
      level[16 + 2 * k]     = reply.message[k] ? 100 : 0;
      level[16 + 2 * k + 1] = reply.message[k] ? 0 : 100;
    end

    for (int s = 0; s < reply.shaped_count; s++) begin
      chip            = 16 + 2 * reply.shaped[s].bit_number;
      level[chip]     = reply.message[reply.shaped[s].bit_number] ? reply.shaped[s].right : reply.shaped[s].wrong;
      level[chip + 1] = reply.message[reply.shaped[s].bit_number] ? reply.shaped[s].wrong : reply.shaped[s].right;
    end
  endfunction

  // Amplitude parts of a magnitude |I| + |Q| at one of sixteen phases
  function automatic void phase_parts(int magnitude, int phase, output int part_i, output int part_q);
    int cosine[16];
    int sine[16];
    int sum;

    cosine = '{1024, 946, 724, 392, 0, -392, -724, -946, -1024, -946, -724, -392, 0, 392, 724, 946};
    sine   = '{0, 392, 724, 946, 1024, 946, 724, 392, 0, -392, -724, -946, -1024, -946, -724, -392};

    sum    = ((cosine[phase % 16] < 0) ? -cosine[phase % 16] : cosine[phase % 16])
           + ((sine[phase % 16] < 0) ? -sine[phase % 16] : sine[phase % 16]);
    part_i = (magnitude * cosine[phase % 16]) / sum;
    part_q = (magnitude * sine[phase % 16]) / sum;
  endfunction

  // ---------------------------------------------------------------------------
  // Air: replies summed per sample, noise and clipping added when read
  // ---------------------------------------------------------------------------

  localparam int SPACING_SAMPLES = 224;

  function automatic int clip10(int value);
    if (value > 511) begin
      return 511;
    end
    if (value < -512) begin
      return -512;
    end
    return value;
  endfunction

  function automatic int magnitude_of(logic [9:0] value_i, logic [9:0] value_q);
    int part_i;
    int part_q;

    part_i = int'($signed(value_i));
    part_q = int'($signed(value_q));
    return ((part_i < 0) ? -part_i : part_i) + ((part_q < 0) ? -part_q : part_q);
  endfunction

  // Role of a reply on air: alone or first of a pair, or second of a pair
  localparam int ROLE_A = 0;
  localparam int ROLE_B = 1;

  class orr_air;
    int           sum_i[$];
    int           sum_q[$];
    longint       length;
    logic [111:0] sent_message[$];
    longint       sent_position[$];
    int           sent_role[$];
    orr_random    random;

    function new(orr_random random);
      this.random = random;
      length      = 0;
    endfunction

    function void add(longint position, int value_i, int value_q);
      while (longint'(sum_i.size()) <= position) begin
        sum_i.push_back(0);
        sum_q.push_back(0);
      end
      sum_i[position] = sum_i[position] + value_i;
      sum_q[position] = sum_q[position] + value_q;
      if (position + 1 > length) begin
        length = position + 1;
      end
    endfunction

    function void sample(longint position, output logic [9:0] value_i, output logic [9:0] value_q);
      int part_i;
      int part_q;

      part_i  = (position < longint'(sum_i.size())) ? sum_i[position] : 0;
      part_q  = (position < longint'(sum_q.size())) ? sum_q[position] : 0;
      value_i = 10'(clip10(part_i + air_noise(position, 1)));
      value_q = 10'(clip10(part_q + air_noise(position, 2)));
    endfunction

    function orr_reply_t make(int form, int magnitude, int phase);
      return make_typed(make_message(form, random), magnitude, phase);
    endfunction

    function orr_reply_t make_typed(logic [111:0] message, int magnitude, int phase);
      orr_reply_t reply;

      reply.message      = message;
      reply.shaped_count = 0;
      phase_parts(magnitude, phase, reply.amplitude_i, reply.amplitude_q);
      return reply;
    endfunction

    function void reply(longint position, orr_reply_t reply);
      int level[240];

      reply_chips(reply, level);
      for (int c = 0; c < 240; c++) begin
        if (level[c] != 0) begin
          for (int s = 0; s < 4; s++) begin
            add(position + 4 * c + s, reply.amplitude_i * level[c] / 100, reply.amplitude_q * level[c] / 100);
          end
        end
      end
    endfunction

    function void record(longint position, orr_reply_t reply, int role);
      sent_message.push_back(reply.message);
      sent_position.push_back(position);
      sent_role.push_back(role);
    endfunction

    // Starts at which the detector fires on the air as it stands, hold-off included
    function void fires(longint first, longint last, int threshold, output longint found[$]);
      logic [9:0] value_i;
      logic [9:0] value_q;
      int         magnitude[$];
      int         chip_sum[$];
      int         chip[10];
      bit         fired;
      longint     last_fire;

      found.delete();
      for (longint position = first; position <= last + 39; position++) begin
        sample(position, value_i, value_q);
        magnitude.push_back(magnitude_of(value_i, value_q));
      end
      for (int k = 0; k + 3 < magnitude.size(); k++) begin
        chip_sum.push_back(magnitude[k] + magnitude[k + 1] + magnitude[k + 2] + magnitude[k + 3]);
      end

      fired     = 1'b0;
      last_fire = 0;
      for (int k = 0; k <= int'(last - first); k++) begin
        for (int c = 0; c < 10; c++) begin
          chip[c] = chip_sum[k + 4 * c];
        end
        if (preamble_rule(chip, threshold) && !(fired && first + k - last_fire <= 7)) begin
          found.push_back(first + k);
          fired     = 1'b1;
          last_fire = first + k;
        end
      end
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Reply B inside reply A, by the rule alone
  // ---------------------------------------------------------------------------

  localparam int SWEEP_LEAD   = 48;
  localparam int SWEEP_RATIOS = 5;

  // Reply A of one format at every phase and reply B at ratio times its magnitude, B at every offset 8 to 64
  // and every phase. Counts by ratio the pairs in which the detector fires within a sample of B's first one,
  // and of these the pairs in which it fires on that sample.
  class orr_overlap_sweep;
    int     pairs[SWEEP_RATIOS + 1];
    int     fired[SWEEP_RATIOS + 1];
    int     exact[SWEEP_RATIOS + 1];
    int     misses[SWEEP_RATIOS + 1];
    string  first_miss[SWEEP_RATIOS + 1];
    longint salt;

    function new();
      foreach (pairs[r]) begin
        pairs[r]      = 0;
        fired[r]      = 0;
        exact[r]      = 0;
        misses[r]     = 0;
        first_miss[r] = "";
      end
      salt = 0;
    endfunction

    // Sample values of one reply, from its first sample on
    function void reply_samples(orr_reply_t reply, int span, ref int part_i[$], ref int part_q[$]);
      int level[240];

      reply_chips(reply, level);
      part_i.delete();
      part_q.delete();
      for (int t = 0; t < span; t++) begin
        part_i.push_back(reply.amplitude_i * level[t / 4] / 100);
        part_q.push_back(reply.amplitude_q * level[t / 4] / 100);
      end
    endfunction

    function void run(int form, int magnitude_a, int threshold, orr_random random);
      orr_reply_t reply_a;
      orr_reply_t reply_b;
      int         a_i[$];
      int         a_q[$];
      int         b_i[$];
      int         b_q[$];
      int         magnitude[SWEEP_LEAD + 64 + 45];
      int         chip_sum[SWEEP_LEAD + 64 + 45];
      int         chip[10];
      int         span;
      int         value_i;
      int         value_q;
      int         start_b;
      int         hit;
      bit         held;
      int         last_fire;

      reply_a.message      = make_message(form, random);
      reply_a.shaped_count = 0;
      reply_b.message      = make_message(17, random);
      reply_b.shaped_count = 0;
      span                 = 64 + 44;

      for (int phase_a = 0; phase_a < 16; phase_a++) begin
        phase_parts(magnitude_a, phase_a, reply_a.amplitude_i, reply_a.amplitude_q);
        reply_samples(reply_a, span, a_i, a_q);
        for (int ratio = 1; ratio <= SWEEP_RATIOS; ratio++) begin
          for (int phase_b = 0; phase_b < 16; phase_b++) begin
            phase_parts(ratio * magnitude_a, phase_b, reply_b.amplitude_i, reply_b.amplitude_q);
            reply_samples(reply_b, span, b_i, b_q);
            for (int offset = 8; offset <= 64; offset++) begin
              salt++;
              start_b = SWEEP_LEAD + offset;

              // Air: noise before A, A from SWEEP_LEAD on, B from start_b on, noise and clipping as on air
              for (int t = 0; t < start_b + 44; t++) begin
                value_i = 0;
                value_q = 0;
                if (t >= SWEEP_LEAD) begin
                  value_i = a_i[t - SWEEP_LEAD];
                  value_q = a_q[t - SWEEP_LEAD];
                end
                if (t >= start_b) begin
                  value_i = value_i + b_i[t - start_b];
                  value_q = value_q + b_q[t - start_b];
                end
                value_i      = clip10(value_i + air_noise(salt * 256 + t, 1));
                value_q      = clip10(value_q + air_noise(salt * 256 + t, 2));
                magnitude[t] = ((value_i < 0) ? -value_i : value_i) + ((value_q < 0) ? -value_q : value_q);
                if (t >= 3) begin
                  chip_sum[t - 3] = magnitude[t - 3] + magnitude[t - 2] + magnitude[t - 1] + magnitude[t];
                end
              end

              // Detector from before A up to a sample past B, with its hold-off
              hit       = -2;
              held      = 1'b0;
              last_fire = 0;
              for (int start = SWEEP_LEAD - 8; start <= start_b + 1; start++) begin
                for (int c = 0; c < 10; c++) begin
                  chip[c] = chip_sum[start + 4 * c];
                end
                if (preamble_rule(chip, threshold) && !(held && start - last_fire <= 7)) begin
                  held      = 1'b1;
                  last_fire = start;
                  if (start >= start_b - 1 && hit == -2) begin
                    hit = start - start_b;
                  end
                end
              end

              pairs[ratio]++;
              if (hit != -2) begin
                fired[ratio]++;
                exact[ratio] += int'(hit == 0);
              end
              else begin
                misses[ratio]++;
                if (first_miss[ratio] == "") begin
                  first_miss[ratio] = $sformatf("DF%0d A %0d at phase %0d, B at phase %0d and offset %0d", form,
                                                magnitude_a, phase_a, phase_b, offset);
                end
              end
            end
          end
        end
      end
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Test cases: a header line naming the columns, then one item per line
  // ---------------------------------------------------------------------------

  // Space, tab, line feed or carriage return, by code as simulators differ on escapes
  function automatic bit is_space(byte code);
    return code == 8'd32 || code == 8'd9 || code == 8'd10 || code == 8'd13;
  endfunction

  function automatic void split_words(string line, output string words[$]);
    int first;

    words.delete();
    first = -1;
    for (int k = 0; k <= line.len(); k++) begin
      if (k == line.len() || is_space(line[k])) begin
        if (first >= 0) begin
          words.push_back(line.substr(first, k - 1));
          first = -1;
        end
      end
      else if (first < 0) begin
        first = k;
      end
    end
  endfunction

  class orr_cases;
    string path;
    string columns[$];
    string lines[$];
    int    line_number[$];
    string problem;

    function new(string path);
      int    file;
      string line;
      string words[$];
      int    number;

      this.path = path;
      number    = 0;
      problem   = "";
      file      = $fopen(path, "r");
      if (file == 0) begin
        problem = $sformatf("cannot read test cases %s", path);
        return;
      end

      line = "";
      while ($fgets(line, file) != 0) begin
        number++;
        split_words(line, words);
        if (words.size() == 0) begin
        end
        else if (columns.size() == 0) begin
          columns = words;
        end
        else if (words.size() != columns.size()) begin
          problem = $sformatf("%s: %0d fields where the header names %0d: %s", path, words.size(), columns.size(), line);
        end
        else begin
          lines.push_back(line);
          line_number.push_back(number);
        end
        line = "";
      end
      $fclose(file);

      if (problem == "" && lines.size() == 0) begin
        problem = $sformatf("%s holds no test case", path);
      end
    endfunction

    function int count();
      return lines.size();
    endfunction

    function string text(int row, string column);
      string words[$];

      split_words(lines[row], words);
      foreach (columns[c]) begin
        if (columns[c] == column) begin
          return words[c];
        end
      end
      if (problem == "") begin
        problem = $sformatf("%s has no column %s", path, column);
      end
      return "0";
    endfunction

    function int number(int row, string column);
      return text(row, column).atoi();
    endfunction

    // Message in hex with its parity, first bit sent at the left; a wrong parity is a problem of the file
    function logic [111:0] message(int row, string column);
      string        digits;
      logic [111:0] value;
      logic [111:0] result;

      digits = text(row, column);
      value  = '0;
      void'($sscanf(digits, "%h", value));
      result = message_from_hex(value, digits.len());
      if (digits.len() != length_of(result) / 4) begin
        problem = $sformatf("%s line %0d: %0d hex digits for DF%0d", path, line_number[row], digits.len(), format_of(result));
      end
      else if (with_parity(result) !== result) begin
        problem = $sformatf("%s line %0d: parity of %s should read %h", path, line_number[row], digits,
                            message_hex(with_parity(result)) & ((112'd1 << 24) - 1));
      end
      return result;
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Ring frames
  // ---------------------------------------------------------------------------

  typedef struct {
    bit         valid;
    logic [7:0] data;
    int         frame;
    int         index;
  } orr_ring_entry_t;

  typedef struct {
    logic [7:0] in_bytes[7];
    logic [7:0] out_bytes[7];
    int         length;
    int         out_count;
    bit         disturbed;
    bit         finished;
    longint     edge_of[7];
    realtime    first_time;
    realtime    last_time;
  } orr_ring_frame_t;

  typedef struct {
    bit          write;
    logic [7:0]  address;
    logic [31:0] value;
    int          id;
  } orr_register_access_t;

  class orr_ring;
    event                 tick;
    orr_register_access_t access_queue[$];
    logic [31:0]          access_value[$];
    bit                   access_refused[$];
    bit                   access_done[$];
    orr_ring_entry_t      queue[$];
    orr_ring_entry_t release_queue[$];
    orr_ring_frame_t frames[$];
    orr_ring_entry_t driven_last;
    orr_ring_entry_t driven_before;

    function new();
      driven_last   = '{valid: 1'b0, data: 8'h00, frame: -1, index: 0};
      driven_before = driven_last;
    endfunction

    // Bytes of a frame and one idle cycle; a release frame goes out on the first edge the ring leaves reset
    function int enqueue(logic [7:0] header, logic [7:0] address, logic [31:0] data, logic [7:0] status, int length,
                         bit at_release);
      orr_ring_frame_t frame;
      orr_ring_entry_t entry;
      int              id;

      frame.in_bytes  = '{header, address, data[7:0], data[15:8], data[23:16], data[31:24], status};
      frame.out_bytes = '{default: 8'h00};
      frame.edge_of   = '{default: 0};
      frame.length    = length;
      frame.out_count = 0;
      frame.disturbed = 1'b0;
      frame.finished  = 1'b0;
      id              = frames.size();
      frames.push_back(frame);

      for (int k = 0; k < length; k++) begin
        entry.valid = 1'b1;
        entry.data  = frame.in_bytes[k];
        entry.frame = id;
        entry.index = k;
        if (at_release) begin
          release_queue.push_back(entry);
        end
        else begin
          queue.push_back(entry);
        end
      end

      entry.valid = 1'b0;
      entry.frame = -1;
      entry.index = 0;
      queue.push_back(entry);
      return id;
    endfunction

    // Next byte to drive
    function orr_ring_entry_t next(bit released, bit garbage, logic [31:0] draw, longint next_edge, realtime now);
      orr_ring_entry_t entry;
      orr_ring_frame_t frame;

      if (released) begin
        while (release_queue.size() > 0) begin
          queue.push_front(release_queue.pop_back());
        end
      end

      if (queue.size() > 0) begin
        entry = queue.pop_front();
      end
      else begin
        entry.valid = garbage && draw[20];
        entry.data  = draw[7:0];
        entry.frame = -1;
        entry.index = 0;
      end

      if (entry.valid && entry.frame >= 0) begin
        frame                      = frames[entry.frame];
        frame.edge_of[entry.index] = next_edge;
        if (entry.index == 0) begin
          frame.first_time = now;
        end
        frame.last_time     = now;
        frames[entry.frame] = frame;
      end

      driven_before = driven_last;
      driven_last   = entry;
      return entry;
    endfunction

    // Output byte of a passing byte; exact is 0 where the node fills it in, either where a cut frame may leave it
    function void expected_byte(orr_ring_frame_t frame, int index, output logic [7:0] value, output bit exact,
                                output bit either);
      logic [7:0] header;

      header = frame.in_bytes[0];
      value  = frame.in_bytes[index];
      exact  = 1'b1;
      either = 1'b0;

      if (header[6]) begin
        return;
      end
      if (header[5:0] != 6'd0) begin
        if (index == 0) begin
          value = {header[7:6], header[5:0] - 6'd1};
        end
        return;
      end

      if (index == 0) begin
        value  = {header[7], 1'b1, 6'd0};
        either = (frame.length < 7);
      end
      else if ((index >= 2 && index <= 5 && !header[7]) || index == 6) begin
        exact = 1'b0;
      end
    endfunction

    // The byte seen two edges back against the port now; returns a complaint or an empty string
    function string check(logic out_valid, logic [7:0] out_data, bit ring_ran);
      orr_ring_entry_t entry;
      orr_ring_frame_t frame;
      bit              passes;
      logic [7:0]      value;
      bit              exact;
      bit              either;
      string           complaint;

      complaint = "";
      entry     = driven_before;
      passes    = entry.valid && ring_ran;

      if (out_valid !== passes) begin
        complaint = $sformatf("ring_out_valid is %b, expected %b (byte %0d of frame %0d)", out_valid, passes,
                              entry.index, entry.frame);
      end

      if (entry.valid && entry.frame >= 0) begin
        frame = frames[entry.frame];
        if (passes && out_valid === 1'b1) begin
          frame.out_bytes[entry.index] = out_data;
          frame.out_count              = frame.out_count + 1;
          expected_byte(frame, entry.index, value, exact, either);
          if (exact && out_data !== value && !(either && out_data === frame.in_bytes[entry.index])) begin
            complaint = $sformatf("ring byte %0d of frame %0d (header %h): expected %h, got %h", entry.index,
                                  entry.frame, frame.in_bytes[0], value, out_data);
          end
        end
        else begin
          frame.disturbed = 1'b1;
        end
        if (entry.index == frame.length - 1) begin
          frame.finished = 1'b1;
        end
        frames[entry.frame] = frame;
      end
      return complaint;
    endfunction

    // Register access
    task access(bit write, logic [7:0] address, logic [31:0] value, output logic [31:0] result, output bit refused);
      int id;

      id = access_done.size();
      access_done.push_back(1'b0);
      access_value.push_back(32'd0);
      access_refused.push_back(1'b0);
      access_queue.push_back('{write: write, address: address, value: value, id: id});
      while (!access_done[id]) begin
        @(tick);
      end
      result  = access_value[id];
      refused = access_refused[id];
    endtask

    function void access_served(int id, logic [31:0] value, bit refused);
      access_value[id]   = value;
      access_refused[id] = refused;
      access_done[id]    = 1'b1;
    endfunction

    function bit finished(int id);
      return frames[id].finished;
    endfunction

    function logic [31:0] data_of(int id);
      return {frames[id].out_bytes[5], frames[id].out_bytes[4], frames[id].out_bytes[3], frames[id].out_bytes[2]};
    endfunction

    // Addressed frame status
    function string status_check(int id, logic [7:0] expected, logic [7:0] alternative, output bit complete);
      logic [7:0] status;

      complete = !frames[id].disturbed && frames[id].out_count == frames[id].length;
      if (!complete) begin
        return $sformatf("frame %0d to %h came back with %0d of %0d bytes", id, frames[id].in_bytes[1],
                         frames[id].out_count, frames[id].length);
      end
      status = frames[id].out_bytes[6];
      if (status !== expected && status !== alternative) begin
        return $sformatf("frame %0d to %h: status expected %h, got %h", id, frames[id].in_bytes[1], expected, status);
      end
      return "";
    endfunction
  endclass

endpackage
