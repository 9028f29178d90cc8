// -----------------------------------------------------------------------------
// orr_model.sv
// Bit- and cycle-exact reference model of orr
// -----------------------------------------------------------------------------

package orr_model_pkg;

  // ---------------------------------------------------------------------------
  // Shared types
  // ---------------------------------------------------------------------------

  typedef struct packed {
    logic [159:0] data;
    longint       cycle;
  } orr_word_t;

  typedef struct {
    logic [7:0]         index;
    logic signed [13:0] ci[4];
    logic signed [13:0] cq[4];
    logic [15:0]        crc;
  } orr_signature_t;

  typedef struct {
    longint start;
    int     buffer;
    int     index;
    bit     has_reply_b;
    int     offset;
  } orr_window_t;

  // ---------------------------------------------------------------------------
  // Sizes and schedule
  // ---------------------------------------------------------------------------

  localparam int     WINDOW_LENGTH    = 1024;
  localparam int     HISTORY_LENGTH   = 2048;
  localparam int     BUFFERS          = 3;
  localparam int     ELIGIBLE_COUNT   = 40;
  localparam int     COUNT_LIMIT      = 63;
  localparam int     REPLY_B_FIRST    = 8;
  localparam int     REPLY_B_LAST     = 64;
  localparam int     SPACING          = 224;
  localparam int     MESSAGE_BITS     = 112;
  localparam int     PARITY_FIRST     = 88;
  localparam int     LOWEST           = 5;
  localparam int     CONFIDENCE_LIMIT = 63;

  localparam longint WINDOW_LAST      = 1023;
  localparam longint RESOLVE_CYCLES   = 3082;
  localparam longint DEMOD_LANES4     = 3582;
  localparam longint DEMOD_LANES2     = 4062;
  localparam longint SLOT_CYCLES      = 300;
  localparam longint PORT_CYCLES      = 5;
  localparam int     LIST_CAPACITY    = 258;
  localparam longint NEVER            = 64'sh3FFF_FFFF_FFFF_FFFF;

  // Counter events
  localparam int     COUNT_WINDOWS    = 0;
  localparam int     COUNT_TOO_SOON   = 1;
  localparam int     COUNT_NO_BUFFER  = 2;
  localparam int     COUNT_CLEAN      = 3;
  localparam int     COUNT_CORRECTED  = 4;
  localparam int     COUNT_FAILED     = 5;
  localparam int     COUNT_OVERFLOW   = 6;
  localparam int     COUNT_SENT       = 7;
  localparam int     COUNT_RESOLVE    = 8;
  localparam int     COUNTERS         = 9;
  localparam int     COUNTER_LIMIT    = 65535;

  // ---------------------------------------------------------------------------
  // Model
  // ---------------------------------------------------------------------------

  class orr_model;

    // Results
    int             lanes;
    orr_word_t      words[$];
    bit             dropped[$];
    orr_signature_t signatures[$];
    longint         signature_cycle[$];
    int unsigned    windows;
    int unsigned    too_soon;
    int unsigned    no_buffer;
    int unsigned    clean;
    int unsigned    corrected;
    int unsigned    failed;
    int unsigned    overflow;
    int unsigned    sent;
    int unsigned    resolve_max;
    longint         busy_until;

    // Core configuration
    bit             core_enable;
    int             core_threshold;
    int             core_conf_shift;

    // Time and counter events
    longint         now;
    longint         clear_edge;
    longint         event_edge[$];
    int             event_kind[$];
    int unsigned    event_count[COUNTERS];

    // Capture
    longint         sample_number;
    int             history_i[HISTORY_LENGTH];
    int             history_q[HISTORY_LENGTH];
    int             magnitude[64];
    int             chip_sum[64];
    bit             fired;
    longint         last_fire;
    bit             window_opened;
    longint         last_window_start;
    bit             last_window_reply_b;
    int             next_index;
    orr_window_t    capturing[$];

    // Buffers
    bit             buffer_free[BUFFERS];
    int             buffer_count[BUFFERS];
    longint         buffer_release[BUFFERS];

    // Window in resolution
    int             window_i[WINDOW_LENGTH];
    int             window_q[WINDOW_LENGTH];
    int             label_cluster[WINDOW_LENGTH];
    int             centroid_i[4];
    int             centroid_q[4];

    // Reply in demodulation
    logic [111:0]   reply_bits;
    int             reply_confidence[MESSAGE_BITS];

    // Candidate list occupancy
    longint         words_pushed;
    longint         undecided_edge[$];
    longint         undecided_serial[$];
    longint         held_edge[$];
    longint         last_move_edge;
    longint         last_move_write_edge;

    // -------------------------------------------------------------------------
    // Construction, reset and configuration
    // -------------------------------------------------------------------------

    function new(int lanes = 4);
      this.lanes = lanes;
      now        = 0;
      core_reset_at(0);
    endfunction

    // Results at this cycle and later go with the rest of the core
    function void core_reset_at(longint cycle);
      while (words.size() > 0 && words[words.size() - 1].cycle >= cycle) begin
        void'(words.pop_back());
        void'(dropped.pop_back());
        words_pushed--;
      end

      while (signatures.size() > 0 && signature_cycle[signature_cycle.size() - 1] >= cycle) begin
        void'(signatures.pop_back());
        void'(signature_cycle.pop_back());
      end

      core_enable         = 1'b1;
      core_threshold      = 'h200;
      core_conf_shift     = 'hD;

      event_edge.delete();
      event_kind.delete();
      for (int k = 0; k < COUNTERS; k++) begin
        event_count[k] = 0;
      end
      clear_edge          = cycle - 1;
      refresh_counters();
      busy_until          = cycle;

      sample_number       = 0;
      fired               = 1'b0;
      last_fire           = 0;
      window_opened       = 1'b0;
      last_window_start   = 0;
      last_window_reply_b = 1'b0;
      next_index          = 0;
      capturing.delete();

      for (int b = 0; b < BUFFERS; b++) begin
        buffer_free[b]    = 1'b1;
        buffer_count[b]   = 0;
        buffer_release[b] = NEVER;
      end

      undecided_edge.delete();
      undecided_serial.delete();
      held_edge.delete();
      last_move_edge       = -1;
      last_move_write_edge = -1;
    endfunction

    // Without a cycle, reset and clear act at the latest cycle the model was given
    function void core_reset();
      core_reset_at(now + 1);
    endfunction

    function void set_config(bit enable, logic [15:0] threshold, logic [4:0] conf_shift);
      core_enable     = enable;
      core_threshold  = int'(threshold);
      core_conf_shift = int'(conf_shift);
    endfunction

    // -------------------------------------------------------------------------
    // Time and counters
    // -------------------------------------------------------------------------

    // Counters show every known event after the last clear, future ones included
    function void advance(longint cycle);
      if (cycle > now) begin
        now = cycle;
      end
    endfunction

    function void clear_counters_at(longint cycle);
      longint kept_edge[$];
      int     kept_kind[$];

      advance(cycle);

      for (int k = 0; k < COUNTERS; k++) begin
        event_count[k] = 0;
      end

      foreach (event_edge[e]) begin
        if (event_edge[e] > cycle) begin
          kept_edge.push_back(event_edge[e]);
          kept_kind.push_back(event_kind[e]);
          event_count[event_kind[e]]++;
        end
      end
      event_edge = kept_edge;
      event_kind = kept_kind;

      if (cycle > clear_edge) begin
        clear_edge = cycle;
      end
      refresh_counters();
    endfunction

    function void clear_counters();
      clear_counters_at(now);
    endfunction

    function void count_event(int kind, longint cycle);
      if (cycle > busy_until) begin
        busy_until = cycle;
      end

      if (cycle > clear_edge) begin
        event_edge.push_back(cycle);
        event_kind.push_back(kind);
        event_count[kind]++;
        refresh_counters();
      end
    endfunction

    function int unsigned counter_value(int kind);
      return (event_count[kind] > COUNTER_LIMIT) ? COUNTER_LIMIT : event_count[kind];
    endfunction

    function void refresh_counters();
      windows     = counter_value(COUNT_WINDOWS);
      too_soon    = counter_value(COUNT_TOO_SOON);
      no_buffer   = counter_value(COUNT_NO_BUFFER);
      clean       = counter_value(COUNT_CLEAN);
      corrected   = counter_value(COUNT_CORRECTED);
      failed      = counter_value(COUNT_FAILED);
      overflow    = counter_value(COUNT_OVERFLOW);
      sent        = counter_value(COUNT_SENT);
      resolve_max = (counter_value(COUNT_RESOLVE) > 0) ? int'(RESOLVE_CYCLES) : 0;
    endfunction

    // -------------------------------------------------------------------------
    // Capture and window rules
    // -------------------------------------------------------------------------

    function void sample(longint cycle, logic signed [9:0] i, logic signed [9:0] q);
      longint start;
      int     pulses;
      int     quiet;

      advance(cycle);

      // Sample and magnitude
      history_i[history_slot(sample_number)] = int'(i);
      history_q[history_slot(sample_number)] = int'(q);
      magnitude[chip_slot(sample_number)]    = absolute(int'(i)) + absolute(int'(q));

      if (sample_number >= 3) begin
        chip_sum[chip_slot(sample_number - 3)] = magnitude[chip_slot(sample_number - 3)]
                                               + magnitude[chip_slot(sample_number - 2)]
                                               + magnitude[chip_slot(sample_number - 1)]
                                               + magnitude[chip_slot(sample_number)];
      end

      // Buffer release and counts
      for (int b = 0; b < BUFFERS; b++) begin
        if (!buffer_free[b] && buffer_release[b] <= cycle) begin
          buffer_free[b]    = 1'b1;
          buffer_count[b]   = 0;
          buffer_release[b] = NEVER;
        end

        if (buffer_free[b] && buffer_count[b] < COUNT_LIMIT) begin
          buffer_count[b]++;
        end
      end

      // Preamble detector
      if (sample_number >= 39 && core_enable) begin
        start  = sample_number - 39;
        pulses = chip_sum[chip_slot(start)]
               + chip_sum[chip_slot(start + 8)]
               + chip_sum[chip_slot(start + 28)]
               + chip_sum[chip_slot(start + 36)];
        quiet  = chip_sum[chip_slot(start + 4)]
               + chip_sum[chip_slot(start + 12)]
               + chip_sum[chip_slot(start + 20)]
               + chip_sum[chip_slot(start + 32)];

        if (pulses >= core_threshold && pulses > 4 * quiet && pulses_even(start, pulses) && gaps_quiet(start, pulses)
            && !(fired && start - last_fire <= 7)) begin
          fired     = 1'b1;
          last_fire = start;
          window_rules(start, cycle);
        end
      end

      // Window completion
      if (capturing.size() > 0 && capturing[0].start + WINDOW_LAST == sample_number) begin
        resolve(capturing.pop_front(), cycle);
      end

      sample_number++;
    endfunction

    function void window_rules(longint start, longint cycle);
      longint      distance;
      int          chosen;
      orr_window_t window;

      distance = start - last_window_start;

      // Reply B
      if (window_opened && !last_window_reply_b && distance >= longint'(REPLY_B_FIRST) && distance <= longint'(REPLY_B_LAST)) begin
        capturing[capturing.size() - 1].has_reply_b = 1'b1;
        capturing[capturing.size() - 1].offset      = int'(distance);
        last_window_reply_b                         = 1'b1;
        return;
      end

      // Spacing
      if (window_opened && distance < longint'(SPACING)) begin
        count_event(COUNT_TOO_SOON, cycle);
        return;
      end

      // Lowest eligible buffer
      chosen = -1;
      for (int b = BUFFERS - 1; b >= 0; b--) begin
        if (buffer_free[b] && buffer_count[b] >= ELIGIBLE_COUNT) begin
          chosen = b;
        end
      end

      if (chosen < 0) begin
        count_event(COUNT_NO_BUFFER, cycle);
        return;
      end

      // New window
      window.start        = start;
      window.buffer       = chosen;
      window.index        = next_index;
      window.has_reply_b  = 1'b0;
      window.offset       = 0;
      capturing.push_back(window);

      buffer_free[chosen]    = 1'b0;
      buffer_release[chosen] = NEVER;
      next_index             = (next_index + 1) % 256;
      window_opened          = 1'b1;
      last_window_start      = start;
      last_window_reply_b    = 1'b0;
      count_event(COUNT_WINDOWS, cycle);
    endfunction

    // -------------------------------------------------------------------------
    // Window resolution from its completion cycle
    // -------------------------------------------------------------------------

    function void resolve(orr_window_t window, longint completion);
      int             winner;
      int             margin;
      int             crc;
      int             sample_b_i;
      int             sample_b_q;
      longint         demod_end;
      orr_signature_t signature;

      // Window samples
      for (int t = 0; t < WINDOW_LENGTH; t++) begin
        window_i[t] = history_i[history_slot(window.start + longint'(t))];
        window_q[t] = history_q[history_slot(window.start + longint'(t))];
      end

      // Start centroids
      centroid_i[0] = 0;
      centroid_q[0] = 0;
      centroid_i[1] = 16 * window_i[2];
      centroid_q[1] = 16 * window_q[2];

      if (window.has_reply_b) begin
        sample_b_i = 16 * window_i[window.offset + 2];
        sample_b_q = 16 * window_q[window.offset + 2];
        if (preamble_pulse(window.offset + 2)) begin
          centroid_i[2] = saturate14(sample_b_i - centroid_i[1]);
          centroid_q[2] = saturate14(sample_b_q - centroid_q[1]);
        end
        else begin
          centroid_i[2] = sample_b_i;
          centroid_q[2] = sample_b_q;
        end
      end
      else begin
        centroid_i[2] = 0;
        centroid_q[2] = 0;
      end

      if (window.has_reply_b) begin
        centroid_i[3] = saturate14(centroid_i[1] + centroid_i[2]);
        centroid_q[3] = saturate14(centroid_q[1] + centroid_q[2]);
      end
      else begin
        centroid_i[3] = saturate14(2 * centroid_i[1]);
        centroid_q[3] = saturate14(2 * centroid_q[1]);
      end

      // Three passes, labels on the last
      crc = 'hFFFF;
      for (int pass = 0; pass < 3; pass++) begin
        for (int t = 0; t < WINDOW_LENGTH; t++) begin
          centroid_step(window_i[t], window_q[t], winner, margin);
          if (pass == 2) begin
            label_cluster[t] = winner;
            crc              = label_crc(crc, 4 * margin + winner);
          end
        end
      end

      // Signature
      signature.index = window.index[7:0];
      for (int k = 0; k < 4; k++) begin
        signature.ci[k] = centroid_i[k][13:0];
        signature.cq[k] = centroid_q[k][13:0];
      end
      signature.crc = crc[15:0];
      signatures.push_back(signature);
      signature_cycle.push_back(completion + RESOLVE_CYCLES);
      count_event(COUNT_RESOLVE, completion + RESOLVE_CYCLES);

      // Replies
      demod_end = completion + ((lanes == 2) ? DEMOD_LANES2 : DEMOD_LANES4);

      reply(window, 1'b0, demod_end + SLOT_CYCLES);
      if (window.has_reply_b) begin
        reply(window, 1'b1, demod_end + 2 * SLOT_CYCLES);
      end

      // Free for samples accepted from reply B's slot end on, with or without reply B
      buffer_release[window.buffer] = demod_end + 2 * SLOT_CYCLES;
      if (buffer_release[window.buffer] > busy_until) begin
        busy_until = buffer_release[window.buffer];
      end
    endfunction

    // -------------------------------------------------------------------------
    // Clustering
    // -------------------------------------------------------------------------

    function void centroid_step(int sample_i, int sample_q, output int winner, output int margin);
      int distance[4];
      int least;
      int second;
      int gap;

      for (int k = 0; k < 4; k++) begin
        distance[k] = absolute(sample_i - (centroid_i[k] >>> 4))
                    + absolute(sample_q - (centroid_q[k] >>> 4));
      end

      // Winner, lowest k on a tie
      winner = 0;
      least  = distance[0];
      for (int k = 1; k < 4; k++) begin
        if (distance[k] < least) begin
          winner = k;
          least  = distance[k];
        end
      end

      // Margin
      second = 'h7FFF_FFFF;
      for (int k = 0; k < 4; k++) begin
        if (k != winner && distance[k] < second) begin
          second = distance[k];
        end
      end
      gap = second - least;

      if (gap < 4) begin
        margin = 0;
      end
      else if (gap < 16) begin
        margin = 1;
      end
      else if (gap < 64) begin
        margin = 2;
      end
      else begin
        margin = 3;
      end

      // Step of 1/16
      centroid_i[winner] = centroid_i[winner] + ((16 * sample_i - centroid_i[winner]) >>> 4);
      centroid_q[winner] = centroid_q[winner] + ((16 * sample_q - centroid_q[winner]) >>> 4);
    endfunction

    function int label_crc(int crc, int label);
      int feedback;

      for (int b = 3; b >= 0; b--) begin
        feedback = ((crc >> 15) ^ (label >> b)) & 1;
        crc      = (crc << 1) & 'hFFFF;
        if (feedback != 0) begin
          crc = crc ^ 'h1021;
        end
      end
      return crc;
    endfunction

    // -------------------------------------------------------------------------
    // Demodulation and correction of one reply
    // -------------------------------------------------------------------------

    function void reply(orr_window_t window, bit reply_b, longint slot_end);
      int           offset;
      int           reference_i;
      int           reference_q;
      int           other_i;
      int           other_q;
      int           other_mask;
      int           chip[2];
      int           projection;
      int           y_i;
      int           y_q;
      int           t;
      int           difference;
      int           chosen[LOWEST];
      bit           taken[MESSAGE_BITS];
      logic [111:0] flipped;
      logic [111:0] best_bits;
      int           flip_sum;
      int           best_sum;
      int           best_pattern;
      int           syndrome;
      int           form;
      int           kind;
      longint       start;
      orr_word_t    word;

      // References
      offset      = reply_b ? window.offset : 0;
      reference_i = (reply_b ? centroid_i[2] : centroid_i[1]) >>> 4;
      reference_q = (reply_b ? centroid_q[2] : centroid_q[1]) >>> 4;
      other_i     = (reply_b ? centroid_i[1] : centroid_i[2]) >>> 4;
      other_q     = (reply_b ? centroid_q[1] : centroid_q[2]) >>> 4;
      other_mask  = reply_b ? 1 : 2;

      // Chips and confidences, with CONF_SHIFT as it stood at completion
      for (int k = 0; k < MESSAGE_BITS; k++) begin
        for (int half = 0; half < 2; half++) begin
          chip[half] = 0;
          for (int s = 0; s < 4; s++) begin
            t   = offset + 64 + 8 * k + 4 * half + s;
            y_i = window_i[t];
            y_q = window_q[t];
            if ((label_cluster[t] & other_mask) != 0) begin
              y_i = y_i - other_i;
              y_q = y_q - other_q;
            end
            projection = y_i * reference_i + y_q * reference_q;
            chip[half] = chip[half] + projection;
          end
        end

        difference          = absolute(chip[0] - chip[1]) >> core_conf_shift;
        reply_bits[k]       = (chip[0] > chip[1]);
        reply_confidence[k] = (difference > CONFIDENCE_LIMIT) ? CONFIDENCE_LIMIT : difference;
      end

      // Five lowest confidences, then bit number
      for (int k = 0; k < MESSAGE_BITS; k++) begin
        taken[k] = 1'b0;
      end
      for (int q = 0; q < LOWEST; q++) begin
        chosen[q] = -1;
        for (int k = 0; k < MESSAGE_BITS; k++) begin
          if (!taken[k] && (chosen[q] < 0 || reply_confidence[k] < reply_confidence[chosen[q]])) begin
            chosen[q] = k;
          end
        end
        taken[chosen[q]] = 1'b1;
      end

      // Syndrome and flip patterns
      syndrome     = mode_s_syndrome(reply_bits);
      best_pattern = -1;
      best_sum     = 0;
      best_bits    = reply_bits;

      if (syndrome == 0 && reply_bits[0]) begin
        best_pattern = 0;
        kind         = COUNT_CLEAN;
      end
      else begin
        for (int pattern = 1; pattern < 32; pattern++) begin
          flipped  = reply_bits;
          flip_sum = 0;
          for (int q = 0; q < LOWEST; q++) begin
            if (pattern[q]) begin
              flipped[chosen[q]] = !flipped[chosen[q]];
              flip_sum           = flip_sum + reply_confidence[chosen[q]];
            end
          end

          form = downlink_format(flipped);
          if (mode_s_syndrome(flipped) == 0 && (form == 17 || form == 18)) begin
            if (best_pattern < 0 || flip_sum < best_sum) begin
              best_pattern = pattern;
              best_sum     = flip_sum;
              best_bits    = flipped;
            end
          end
        end
        kind = (best_pattern < 0) ? COUNT_FAILED : COUNT_CORRECTED;
      end

      count_event(kind, slot_end);
      if (kind == COUNT_FAILED) begin
        return;
      end

      // Entry
      start = window.start + longint'(offset);
      for (int k = 0; k < MESSAGE_BITS; k++) begin
        word.data[159 - k] = best_bits[k];
      end
      word.data[47:40] = window.index[7:0];
      word.data[39:23] = start[16:0];
      word.data[22]    = reply_b;
      word.data[21:17] = best_pattern[4:0];
      word.data[16:11] = reply_confidence[chosen[0]][5:0];
      word.data[10:0]  = 11'(absolute(reference_i) + absolute(reference_q));
      word.cycle       = slot_end + PORT_CYCLES;

      words.push_back(word);
      dropped.push_back(1'b0);
      undecided_edge.push_back(slot_end);
      undecided_serial.push_back(words_pushed);
      words_pushed++;
      if (word.cycle > busy_until) begin
        busy_until = word.cycle;
      end
    endfunction

    function int mode_s_syndrome(logic [111:0] bits);
      int remainder;
      int parity;

      remainder = 0;
      for (int k = 0; k < PARITY_FIRST; k++) begin
        if (((remainder >> 23) & 1) != int'(bits[k])) begin
          remainder = ((remainder << 1) ^ 'hFFF409) & 'hFF_FFFF;
        end
        else begin
          remainder = (remainder << 1) & 'hFF_FFFF;
        end
      end

      parity = 0;
      for (int k = PARITY_FIRST; k < MESSAGE_BITS; k++) begin
        parity = (parity << 1) | int'(bits[k]);
      end
      return remainder ^ parity;
    endfunction

    function int downlink_format(logic [111:0] bits);
      return int'({bits[0], bits[1], bits[2], bits[3], bits[4]});
    endfunction

    // -------------------------------------------------------------------------
    // Candidate list capacity
    // -------------------------------------------------------------------------

    // Calling rule: from core reset on, report every move in order with downlink_move(cycle), or report none.
    // Drops are final for writes before the latest cycle given to downlink_move or held_at, which may run every cycle.
    function void settle(longint cycle);
      longint write_edge;
      longint serial;
      longint position;

      while (undecided_edge.size() > 0 && undecided_edge[0] <= cycle) begin
        write_edge = undecided_edge.pop_front();
        serial     = undecided_serial.pop_front();

        if (held_edge.size() >= LIST_CAPACITY) begin
          position = serial - (words_pushed - longint'(words.size()));
          if (position >= 0) begin
            dropped[position] = 1'b1;
          end
          count_event(COUNT_OVERFLOW, write_edge);
        end
        else begin
          held_edge.push_back(write_edge);
        end
      end
    endfunction

    function void downlink_move(longint cycle);
      settle(cycle);

      if (held_edge.size() > 0) begin
        last_move_edge       = cycle;
        last_move_write_edge = held_edge.pop_front();
        count_event(COUNT_SENT, cycle);
      end
    endfunction

    function int unsigned held_at(longint cycle);
      int unsigned held;

      settle(cycle - 1);

      held = held_edge.size();
      for (int k = held_edge.size() - 1; k >= 0 && held_edge[k] >= cycle; k--) begin
        held--;
      end

      // Move at this same cycle already reported
      if (last_move_edge >= cycle && last_move_write_edge < cycle) begin
        held++;
      end
      return held;
    endfunction

    // -------------------------------------------------------------------------
    // Arithmetic helpers
    // -------------------------------------------------------------------------

    function int absolute(int value);
      return (value < 0) ? -value : value;
    endfunction

    function logic [5:0] chip_slot(longint number);
      return number[5:0];
    endfunction

    function logic [10:0] history_slot(longint number);
      return number[10:0];
    endfunction

    function int saturate14(int value);
      if (value > 8191) begin
        return 8191;
      end
      if (value < -8192) begin
        return -8192;
      end
      return value;
    endfunction

    // Every pulse chip carries at least an eighth of the pulse sum
    function bit pulses_even(longint start, int pulses);
      return 8 * chip_sum[chip_slot(start)]      >= pulses
          && 8 * chip_sum[chip_slot(start + 8)]  >= pulses
          && 8 * chip_sum[chip_slot(start + 28)] >= pulses
          && 8 * chip_sum[chip_slot(start + 36)] >= pulses;
    endfunction

    // Every quiet chip holds less than half the mean pulse chip
    function bit gaps_quiet(longint start, int pulses);
      return 8 * chip_sum[chip_slot(start + 4)]  < pulses
          && 8 * chip_sum[chip_slot(start + 12)] < pulses
          && 8 * chip_sum[chip_slot(start + 16)] < pulses
          && 8 * chip_sum[chip_slot(start + 20)] < pulses
          && 8 * chip_sum[chip_slot(start + 24)] < pulses
          && 8 * chip_sum[chip_slot(start + 32)] < pulses;
    endfunction

    function bit preamble_pulse(int offset);
      return (offset >= 0  && offset <= 3)
          || (offset >= 8  && offset <= 11)
          || (offset >= 28 && offset <= 31)
          || (offset >= 36 && offset <= 39);
    endfunction

  endclass

  // ---------------------------------------------------------------------------
  // Configuration transfer from the ring to the core
  // ---------------------------------------------------------------------------

  typedef struct {
    longint      cycle;
    bit          enable;
    logic [15:0] threshold;
    logic [4:0]  conf_shift;
    bit          clear;
  } orr_landing_t;

  // Steps of a transfer as the interface document gives them (section 4.2). Each crossing is
  // seen at the second edge of the receiving clock strictly after the edge that
  // changed it, and the core acts on the third.
  class orr_config_link;

    // Results: core edge of each load, in order
    orr_landing_t landings[$];

    // Ring registers and writes waiting for their ring edge
    bit           ring_enable;
    logic [15:0]  ring_threshold;
    logic [4:0]   ring_conf_shift;
    longint       write_edge[$];
    bit           write_enable[$];
    logic [15:0]  write_threshold[$];
    logic [4:0]   write_conf_shift[$];
    bit           write_clear[$];

    // Ring side
    bit           pending;
    bit           pending_clear;
    bit           started;
    bit           request;
    bit           request_before;
    realtime      request_time;
    bit           acknowledge_first;
    bit           acknowledge_seen;
    bit           held_enable;
    logic [15:0]  held_threshold;
    logic [4:0]   held_conf_shift;
    bit           held_clear;

    // Core side
    bit           request_first;
    bit           request_seen;
    bit           acknowledge;
    bit           acknowledge_before;
    realtime      acknowledge_time;

    function new();
      ring_enable     = 1'b1;
      ring_threshold  = 16'h0200;
      ring_conf_shift = 5'd13;
      forget();
    endfunction

    // Idle handshake, nothing waiting; the ring registers stay as they are
    function void forget();
      landings.delete();
      write_edge.delete();
      write_enable.delete();
      write_threshold.delete();
      write_conf_shift.delete();
      write_clear.delete();
      pending            = 1'b0;
      pending_clear      = 1'b0;
      started            = 1'b0;
      request            = 1'b0;
      request_before     = 1'b0;
      request_time       = 0;
      acknowledge_first  = 1'b0;
      acknowledge_seen   = 1'b0;
      held_clear         = 1'b0;
      request_first      = 1'b0;
      request_seen       = 1'b0;
      acknowledge        = 1'b0;
      acknowledge_before = 1'b0;
      acknowledge_time   = 0;
    endfunction

    // Registers after a write accepted at ring edge accept_edge, told before that edge
    function void write(longint accept_edge, bit enable, logic [15:0] threshold, logic [4:0] conf_shift, bit clear);
      write_edge.push_back(accept_edge);
      write_enable.push_back(enable);
      write_threshold.push_back(threshold);
      write_conf_shift.push_back(conf_shift);
      write_clear.push_back(clear);
    endfunction

    // Registers set without a transfer, as after a ring reset
    function void set_registers(bit enable, logic [15:0] threshold, logic [4:0] conf_shift);
      ring_enable     = enable;
      ring_threshold  = threshold;
      ring_conf_shift = conf_shift;
    endfunction

    function void ring_edge(longint number, realtime moment);
      bit start;
      bit accepted;
      bit accepted_clear;
      bit acknowledge_now;
      bit request_next;

      // Step 2: start where a write waits and no transfer is in progress
      start = pending && !started && !request && !acknowledge_seen;
      if (start) begin
        held_enable     = ring_enable;
        held_threshold  = ring_threshold;
        held_conf_shift = ring_conf_shift;
        held_clear      = pending_clear;
      end

      // Step 1: writes accepted at this edge
      accepted       = 1'b0;
      accepted_clear = 1'b0;
      while (write_edge.size() > 0 && write_edge[0] <= number) begin
        void'(write_edge.pop_front());
        ring_enable     = write_enable.pop_front();
        ring_threshold  = write_threshold.pop_front();
        ring_conf_shift = write_conf_shift.pop_front();
        accepted        = 1'b1;
        accepted_clear  = accepted_clear || write_clear.pop_front();
      end

      // Steps 3 and 5: request one edge after the start, dropped one edge after the acknowledge is seen
      request_next  = request ? !acknowledge_seen : started;
      pending       = accepted || (pending && !start);
      pending_clear = accepted_clear || (pending_clear && !start);
      started       = start;

      // Steps 5 and 7: the acknowledge as the ring sees it
      acknowledge_now   = (moment > acknowledge_time) ? acknowledge : acknowledge_before;
      acknowledge_seen  = acknowledge_first;
      acknowledge_first = acknowledge_now;

      if (request_next != request) begin
        request_before = request;
        request_time   = moment;
        request        = request_next;
      end
    endfunction

    // The load at the next core edge is known after this one
    function void core_edge(longint number, realtime moment);
      bit           request_now;
      bit           acknowledge_next;
      orr_landing_t landing;

      // Step 4: load at the third edge after the request, acknowledge from the same edge
      request_now      = (moment > request_time) ? request : request_before;
      acknowledge_next = request_seen;
      request_seen     = request_first;
      request_first    = request_now;

      // Step 6: acknowledge dropped at the third edge after the request fell
      if (acknowledge_next != acknowledge) begin
        acknowledge_before = acknowledge;
        acknowledge_time   = moment;
        acknowledge        = acknowledge_next;
      end

      if (request_seen && !acknowledge) begin
        landing.cycle      = number + 1;
        landing.enable     = held_enable;
        landing.threshold  = held_threshold;
        landing.conf_shift = held_conf_shift;
        landing.clear      = held_clear;
        landings.push_back(landing);
      end
    endfunction

  endclass

endpackage
