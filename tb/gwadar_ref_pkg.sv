// Gwadar-CXP reference model

`timescale 1ns/1ps

package gwadar_ref_pkg;

  import phy_stim_pkg::*;

  localparam int MAX_CONTEXTS = 16;
  localparam int MAX_PAYLOAD_WORDS = 128;

  // Pixel formats
  typedef enum int {
    MONO8 = 0,
    MONO10P = 1,
    MONO12P = 2,
    MONO16 = 3,
    RGB8 = 4
  } format_t;

  // Faults put on a packet by the bench
  typedef enum int {
    FAULT_NONE,
    FAULT_CRC,
    FAULT_ERR_FLAG,
    FAULT_KCODE,
    FAULT_EARLY_EOP,
    FAULT_LATE_EOP,
    FAULT_TYPE_MISMATCH,
    FAULT_HEADER_LATE,
    FAULT_OTHER_TYPE,
    FAULT_OVERSIZE,
    FAULT_LOCK,
    FAULT_HEADER_ERR,
    FAULT_PARTIAL_K,
    FAULT_IMAGE_HEADER_K,
    FAULT_CUT,
    FAULT_NO_ROOM,
    FAULT_MARKER_ABORT,
    FAULT_HEADER_WORD_K
  } fault_t;

  // What the chip makes of a packet
  typedef enum int {
    FATE_GOOD,
    FATE_DROPPED,
    FATE_LOST,
    FATE_IGNORED
  } fate_t;

  // Expected output beat of one context
  typedef struct packed {
    logic [31:0] frame;
    logic [31:0] sample;
    logic        anchor;
    logic        frame_end;
    logic        line_start;
    logic [47:0] data;
  } beat_t;

  // IRQ_STATUS bits
  localparam int IRQ_CRC = 0;
  localparam int IRQ_OVERFLOW = 1;
  localparam int IRQ_OVERSIZE = 2;
  localparam int IRQ_TAG_LOSS = 3;
  localparam int IRQ_DISCARD = 4;
  localparam int IRQ_FRAME_ERROR = 5;
  localparam int IRQ_LOCK_LOST = 6;
  localparam int IRQ_FRAME_DONE = 7;

  function automatic logic [31:0] pfnc_code(format_t format);
    case (format)
      MONO8: return 32'h0108_0001;
      MONO10P: return 32'h010A_0046;
      MONO12P: return 32'h010C_0047;
      MONO16: return 32'h0110_0007;
      default: return 32'h0218_0014;
    endcase
  endfunction

  function automatic int samples_per_pixel(format_t format);
    return (format == RGB8) ? 3 : 1;
  endfunction

  function automatic int sample_bits(format_t format);
    case (format)
      MONO10P: return 10;
      MONO12P: return 12;
      MONO16: return 16;
      default: return 8;
    endcase
  endfunction

  // Update CRC-32/ISO-HDLC by one byte (reflected, polynomial 0xEDB88320)
  function automatic logic [31:0] crc32_byte(logic [31:0] crc, logic [7:0] data);
    logic [31:0] value;
    value = crc ^ {24'd0, data};
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      value = value[0] ? ((value >> 1) ^ 32'hEDB8_8320) : (value >> 1);
    end
    return value;
  endfunction

  // Hash for sample values
  function automatic logic [31:0] mix32(logic [31:0] value);
    logic [31:0] x;
    x = value ^ 32'h9E37_79B9;
    x = x ^ (x >> 16);
    x = x * 32'h7FEB_352D;
    x = x ^ (x >> 15);
    x = x * 32'h846C_A68B;
    x = x ^ (x >> 16);
    return x;
  endfunction

  // One frame of one stream
  class Frame;
    static int serial = 0;
    int id;
    int sid;
    format_t format;
    int xsize;
    int ysize;
    int line;
    int total;
    logic [31:0] code;
    logic [31:0] reserved;
    int samples[$];
    logic [7:0] data[$];

    function new(int id, int sid, format_t format, int xsize, int ysize);
        logic [63:0] accumulator;
      int accumulated;
      int bits;

      this.id = id;
      this.sid = sid;
      this.format = format;
      this.xsize = xsize;
      this.ysize = ysize;
      line = xsize * samples_per_pixel(format);
      total = line * ysize;
      code = pfnc_code(format);
      reserved = 32'h5EED_0000 | id;
      bits = sample_bits(format);

      // Draw samples
      for (int index = 0; index < total; index++) begin
        samples.push_back(int'(mix32(id * 32'h0100_0193 + index) & ((32'd1 << bits) - 1)));
      end

      // Pack little endian, first sample in the low bits
      accumulator = 0;
      accumulated = 0;
      foreach (samples[index]) begin
        accumulator = accumulator | (64'(samples[index]) << accumulated);
        accumulated += bits;
        while (accumulated >= 8) begin
          data.push_back(accumulator[7:0]);
          accumulator = accumulator >> 8;
          accumulated -= 8;
        end
      end
      if (accumulated > 0) begin
        data.push_back(accumulator[7:0]);
      end

      // Pad to whole words
      while (data.size() % 4 != 0) begin
        data.push_back(8'h00);
      end
    endfunction

    // Number frames in the order they are made
    static function Frame make(int sid, format_t format, int xsize, int ysize);
      Frame frame;
      serial++;
      frame = new(serial, sid, format, xsize, ysize);
      return frame;
    endfunction
  endclass

  typedef int size_list_t[$];

  // Payload sizes in words, one per packet in turn
  function automatic size_list_t sizes_of(int first, int second = 0, int third = 0);
    size_list_t sizes;
    sizes.push_back(first);
    if (second > 0) begin
      sizes.push_back(second);
    end
    if (third > 0) begin
      sizes.push_back(third);
    end
    return sizes;
  endfunction

  // One stream packet
  class Packet;
    Frame frame;
    int sid;
    logic [7:0] tag;
    bit header;
    logic [31:0] words[$];
    bit word_is_k[$];
    logic [7:0] data[$];
    int data_words;
    fault_t fault;
    fate_t fate;
    int idle_before;
    int link;
    longint start_slot;
    longint end_slot;
    int length;

    function new();
        frame = null;
      sid = 0;
      tag = 0;
      header = 0;
      data_words = 0;
      fault = FAULT_NONE;
      fate = FATE_GOOD;
      idle_before = 0;
      link = 0;
      start_slot = 0;
      end_slot = 0;
      length = 0;
    endfunction

    function void add_word(logic [31:0] word, bit is_k);
        words.push_back(word);
      word_is_k.push_back(is_k);
    endfunction
  endclass

  // Chip configuration as the model sees it
  int num_contexts = 8;
  int tile_samples = 2048;
  bit bind_enable [MAX_CONTEXTS];
  int bind_leader [MAX_CONTEXTS];
  int bind_sid [MAX_CONTEXTS];

  // Context state
  bit ctx_open [MAX_CONTEXTS];
  format_t ctx_format [MAX_CONTEXTS];
  int ctx_line [MAX_CONTEXTS];
  int ctx_total [MAX_CONTEXTS];
  int ctx_issued [MAX_CONTEXTS];
  logic [63:0] ctx_residual [MAX_CONTEXTS];
  int ctx_residual_bits [MAX_CONTEXTS];
  bit ctx_loss_pending [MAX_CONTEXTS];
  Frame ctx_frame [MAX_CONTEXTS];
  int ctx_emitted [MAX_CONTEXTS];
  int ctx_line_samples [MAX_CONTEXTS][$];
  bit ctx_resync [MAX_CONTEXTS];
  bit ctx_anchor_pending [MAX_CONTEXTS];

  // Expected output per context
  beat_t expected [MAX_CONTEXTS][$];

  // Expected counters
  int crc_errors [4];
  int overflow_drops [4];
  int oversize_drops [4];
  int lock_losses [4];
  int group_loss [4];
  bit group_loss_run [4];
  int unmatched;
  int discarded;
  int frames_done [MAX_CONTEXTS];
  int short_frames [MAX_CONTEXTS];
  int flagged [MAX_CONTEXTS];
  logic [7:0] irq_events;
  int model_errors;

  // Reference routines, kept as class methods so that each exists once
  class Model;

    // Split a frame into packets of at most sizes[i] payload words each
    static function void packetize(Frame frame, int sizes[$], bit markers, ref Packet packets[$]);
      int data_words;
      int marker_count[];
      int kind[$];
      int item_word[$];
      Packet current;
      int capacity;
      int item_length;
      int bits;

      data_words = frame.data.size() / 4;
      bits = sample_bits(frame.format);
      marker_count = new[data_words + 1];
      foreach (marker_count[word]) begin
        marker_count[word] = 0;
      end
      if (markers) begin
        for (int line = 0; line < frame.ysize; line++) begin
          longint start_bit;
          start_bit = longint'(line) * frame.line * bits;
          marker_count[start_bit / 32]++;
        end
      end

      // List items: 0 header, 1 line marker, 2 data word
      kind.push_back(0);
      item_word.push_back(0);
      for (int word = 0; word < data_words; word++) begin
        for (int marker = 0; marker < marker_count[word]; marker++) begin
          kind.push_back(1);
          item_word.push_back(word);
        end
        kind.push_back(2);
        item_word.push_back(word);
      end

      // Fill packets
      current = null;
      capacity = 0;
      foreach (kind[item]) begin
        item_length = (kind[item] == 0) ? 5 : (kind[item] == 1) ? 2 : 1;
        if (current == null || current.words.size() + item_length > capacity) begin
          if (current != null && current.words.size() == 0) begin
            $fatal(1, "packetize: payload size %0d too small", capacity);
          end
          current = new();
          current.frame = frame;
            current.sid = frame.sid;
          capacity = sizes[packets.size() % sizes.size()];
          if (capacity > MAX_PAYLOAD_WORDS) begin
            $fatal(1, "packetize: payload size %0d above the limit", capacity);
          end
          packets.push_back(current);
        end
        case (kind[item])
          0: begin
            current.header = 1;
            current.add_word(32'h7C7C_7C7C, 1);
            current.add_word(32'h0101_0101, 0);
            current.add_word({16'(frame.ysize), 16'(frame.xsize)}, 0);
            current.add_word(frame.code, 0);
            current.add_word(frame.reserved, 0);
          end
          1: begin
            current.add_word(32'h7C7C_7C7C, 1);
            current.add_word(32'h0202_0202, 0);
          end
          default: begin
            logic [31:0] word;
            for (int byte_index = 0; byte_index < 4; byte_index++) begin
              word[byte_index * 8 +: 8] = frame.data[item_word[item] * 4 + byte_index];
              current.data.push_back(frame.data[item_word[item] * 4 + byte_index]);
            end
            current.add_word(word, 0);
            current.data_words++;
          end
        endcase
      end
    endfunction

    // Append one byte and fold it into the CRC
    static function void put_byte(ref phy_byte_t bytes[$], ref logic [31:0] crc, input logic k,
                                     input logic err, input logic [7:0] value, input bit in_crc);
      phy_byte_t entry;
      entry.k = k;
      entry.err = err;
      entry.data = value;
      bytes.push_back(entry);
      if (in_crc) begin
        crc = crc32_byte(crc, value);
      end
    endfunction

    // Build the link byte stream of one packet, SOP to EOP
    static function void packet_bytes(Packet packet, ref phy_byte_t bytes[$]);
      logic [31:0] crc;
      logic [31:0] payload[$];
      bit payload_k[$];
      logic [7:0] type_code;
      logic [31:0] check;
      int size;
      int sent_words;
      int fault_word;

      payload = packet.words;
      payload_k = packet.word_is_k;

      // Shape the payload for the fault
      if (packet.fault == FAULT_HEADER_LATE) begin
        int place;
        place = (payload.size() > 2) ? 2 : payload.size();
        payload.insert(place, 32'h7C7C_7C7C);
        payload_k.insert(place, 1);
        payload.insert(place + 1, 32'h0101_0101);
        payload_k.insert(place + 1, 0);
        for (int word = 0; word < 3; word++) begin
          payload.insert(place + 2 + word, 32'h0001_0010);
          payload_k.insert(place + 2 + word, 0);
        end
      end
      if (packet.fault == FAULT_OVERSIZE) begin
        while (payload.size() <= MAX_PAYLOAD_WORDS) begin
          payload.push_back(32'hA5A5_0000 | payload.size());
          payload_k.push_back(0);
        end
      end
      size = payload.size();
      sent_words = size;
      if (packet.fault == FAULT_EARLY_EOP) begin
        sent_words = size - 1;
      end
      if (packet.fault == FAULT_LATE_EOP) begin
        sent_words = size + 1;
        payload.push_back(32'h1234_5678);
        payload_k.push_back(0);
      end
      fault_word = size / 2;

      crc = 32'hFFFF_FFFF;

      // Start of packet
      for (int index = 0; index < 4; index++) begin
        put_byte(bytes, crc, 1, 0, 8'hFB, 0);
      end

      // Packet type
      type_code = (packet.fault == FAULT_OTHER_TYPE) ? 8'h04 : 8'h01;
      for (int index = 0; index < 4; index++) begin
        logic [7:0] value;
        value = type_code;
        if (packet.fault == FAULT_TYPE_MISMATCH && index == 3) begin
          value = 8'h02;
        end
        put_byte(bytes, crc, 0, 0, value, 0);
      end

      // Header word
      put_byte(bytes, crc, 0, 0, 8'(packet.sid), 1);
      put_byte(bytes, crc, 0, packet.fault == FAULT_HEADER_ERR, packet.tag, 1);
      put_byte(bytes, crc, 0, 0, 8'(size >> 8), 1);
      put_byte(bytes, crc, 0, 0, 8'(size), 1);

      // Payload; a cut packet stops in the middle, without CRC and EOP
      if (packet.fault == FAULT_CUT) begin
        sent_words = size / 2;
      end
      for (int word = 0; word < sent_words; word++) begin
        for (int byte_index = 0; byte_index < 4; byte_index++) begin
          logic k;
          logic err;
          logic [7:0] value;
          k = payload_k[word];
          err = 0;
          value = payload[word][byte_index * 8 +: 8];
          if (word == fault_word && byte_index == 1) begin
            if (packet.fault == FAULT_ERR_FLAG) begin
              err = 1;
            end
            if (packet.fault == FAULT_KCODE) begin
              k = 1;
              value = 8'hBC;
            end
          end
          if (packet.fault == FAULT_PARTIAL_K && word == fault_word && byte_index < 2) begin
            k = 1;
            value = 8'h7C;
          end
          if (packet.fault == FAULT_IMAGE_HEADER_K && word == 3 && byte_index == 2) begin
            k = 1;
          end
          if (packet.fault == FAULT_HEADER_WORD_K && word == 2) begin
            k = 1;
            value = 8'h7C;
          end

          // Follow a K28.3 word with a word that is no marker, then flag a byte as bad
          if (packet.fault == FAULT_MARKER_ABORT) begin
            if (word == fault_word) begin
              k = 1;
              value = 8'h7C;
            end
            if (word == fault_word + 1) begin
              value = 8'h03;
            end
            if (word == fault_word + 2 && byte_index == 1) begin
              err = 1;
            end
          end
          put_byte(bytes, crc, k, err, value, 1);
        end
      end

      if (packet.fault == FAULT_CUT) begin
        return;
      end

      // CRC, least significant byte first
      check = ~crc;
      if (packet.fault == FAULT_CRC) begin
        check = check ^ 32'h0000_0100;
      end
      for (int index = 0; index < 4; index++) begin
        put_byte(bytes, crc, 0, 0, check[index * 8 +: 8], 0);
      end

      // End of packet
      for (int index = 0; index < 4; index++) begin
        put_byte(bytes, crc, 1, 0, 8'hFD, 0);
      end
    endfunction

    // Forget every context and counter
    static function void model_reset();
      for (int ctx = 0; ctx < MAX_CONTEXTS; ctx++) begin
        bind_enable[ctx] = 0;
        bind_leader[ctx] = 0;
        bind_sid[ctx] = 0;
        ctx_state_reset(ctx);
        expected[ctx].delete();
      end
      counters_reset();
      for (int group = 0; group < 4; group++) begin
        group_loss_run[group] = 0;
      end
      model_errors = 0;
    endfunction

    // Core reset: contexts lose their frames, expectations stay with the bench
    static function void ctx_state_reset(int ctx);
      ctx_open[ctx] = 0;
      ctx_format[ctx] = MONO8;
      ctx_line[ctx] = 0;
      ctx_total[ctx] = 0;
      ctx_issued[ctx] = 0;
      ctx_residual[ctx] = 0;
      ctx_residual_bits[ctx] = 0;
      ctx_loss_pending[ctx] = 0;
      ctx_frame[ctx] = null;
      ctx_emitted[ctx] = 0;
      ctx_line_samples[ctx].delete();
      ctx_resync[ctx] = 0;
      ctx_anchor_pending[ctx] = 0;
    endfunction

    static function void counters_reset();
      for (int link = 0; link < 4; link++) begin
        crc_errors[link] = 0;
        overflow_drops[link] = 0;
        oversize_drops[link] = 0;
        lock_losses[link] = 0;
        group_loss[link] = 0;
      end
      unmatched = 0;
      discarded = 0;
      for (int ctx = 0; ctx < MAX_CONTEXTS; ctx++) begin
        frames_done[ctx] = 0;
        short_frames[ctx] = 0;
        flagged[ctx] = 0;
      end
      irq_events = 0;
    endfunction

    static function void bind_context(int ctx, bit enable, int leader, int sid);
      bind_enable[ctx] = enable;
      bind_leader[ctx] = leader;
      bind_sid[ctx] = sid;
    endfunction

    // Lowest enabled context bound to the group and stream, or -1
    static function int lookup(int leader, int sid);
      for (int ctx = 0; ctx < num_contexts; ctx++) begin
        if (bind_enable[ctx] && bind_leader[ctx] == leader && bind_sid[ctx] == sid) begin
          return ctx;
        end
      end
      return -1;
    endfunction

    // Mark the next frame of a context as the point where checking resumes
    static function void resync(int ctx);
      ctx_resync[ctx] = 1;
    endfunction

    // Close one line into beats of three samples
    static function void flush_line(int ctx, bit last);
      int count;
      count = ctx_line_samples[ctx].size();
      for (int first = 0; first < count; first += 3) begin
        beat_t beat;
        beat.data = 0;
        for (int lane = 0; lane < 3; lane++) begin
          if (first + lane < count) begin
            beat.data[lane * 16 +: 16] = 16'(ctx_line_samples[ctx][first + lane]);
          end
        end
        beat.line_start = (first == 0);
        beat.frame_end = last && (first + 3 >= count);
        beat.anchor = 0;
        beat.frame = (ctx_frame[ctx] != null) ? ctx_frame[ctx].id : 0;
        beat.sample = ctx_emitted[ctx] - count + first;
        if (first == 0 && ctx_anchor_pending[ctx]) begin
          beat.anchor = 1;
          ctx_anchor_pending[ctx] = 0;
        end
        expected[ctx].push_back(beat);
      end
      ctx_line_samples[ctx].delete();
    endfunction

    static function void emit(int ctx, int value);
      ctx_line_samples[ctx].push_back(value);
      ctx_emitted[ctx]++;
      if (ctx_line_samples[ctx].size() == ctx_line[ctx]) begin
        flush_line(ctx, ctx_emitted[ctx] == ctx_total[ctx]);
      end
    endfunction

    // Close an open frame with zeros up to the end of its line
    static function void close_frame(int ctx);
      int remainder;
      int pad;
      if (!ctx_open[ctx]) begin
        return;
      end
      remainder = ctx_issued[ctx] % ctx_line[ctx];
      pad = (remainder != 0) ? ctx_line[ctx] - remainder : (ctx_issued[ctx] > 0) ? ctx_line[ctx] : 0;
      ctx_total[ctx] = ctx_issued[ctx] + pad;
      for (int index = 0; index < pad; index++) begin
        emit(ctx, 0);
      end
      ctx_issued[ctx] = ctx_total[ctx];
      ctx_open[ctx] = 0;
      short_frames[ctx]++;
      irq_events[IRQ_FRAME_ERROR] = 1;
    endfunction

    static function bit header_valid(Packet packet);
      int spp;
      int line;
      logic [31:0] code;
      code = packet.words[3];
      if (code != pfnc_code(MONO8) && code != pfnc_code(MONO10P) && code != pfnc_code(MONO12P) &&
          code != pfnc_code(MONO16) && code != pfnc_code(RGB8)) begin
        return 0;
      end
      spp = (code == pfnc_code(RGB8)) ? 3 : 1;
      line = int'(packet.words[2][15:0]) * spp;
      return line >= 1 && line <= tile_samples / 2 && packet.words[2][31:16] >= 1;
    endfunction

    static function format_t format_of(logic [31:0] code);
      if (code == pfnc_code(MONO10P)) return MONO10P;
      if (code == pfnc_code(MONO12P)) return MONO12P;
      if (code == pfnc_code(MONO16)) return MONO16;
      if (code == pfnc_code(RGB8)) return RGB8;
      return MONO8;
    endfunction

    // Apply one packet of a group, in tag order, as the scheduler does
    static function void deliver(Packet packet, int leader);
      int ctx;
      int bits;
      bit excess;
      logic [63:0] mask;

      if (packet.fate == FATE_IGNORED) begin
        return;
      end

      // Lost packet: every context of the group closes at its next packet
      if (packet.fate == FATE_LOST) begin
        for (int index = 0; index < num_contexts; index++) begin
          if (bind_enable[index] && bind_leader[index] == leader) begin
            ctx_loss_pending[index] = 1;
          end
        end
        group_loss_run[leader] = 1;
        return;
      end

      // Count the skip that the reassembler makes on this packet
      if (group_loss_run[leader]) begin
        group_loss[leader]++;
        group_loss_run[leader] = 0;
        irq_events[IRQ_TAG_LOSS] = 1;
      end

      ctx = lookup(leader, packet.sid);
      if (ctx < 0) begin
        unmatched++;
        irq_events[IRQ_DISCARD] = 1;
        return;
      end

      // Close a frame cut short
      if (ctx_loss_pending[ctx] || (packet.header && packet.fate == FATE_GOOD && ctx_open[ctx] &&
                                    ctx_issued[ctx] < ctx_total[ctx])) begin
        close_frame(ctx);
      end
      ctx_loss_pending[ctx] = 0;

      // Start a frame
      if (packet.header && packet.fate == FATE_GOOD) begin
        if (!header_valid(packet)) begin
          ctx_open[ctx] = 0;
          irq_events[IRQ_FRAME_ERROR] = 1;
          return;
        end
        ctx_open[ctx] = 1;
        ctx_format[ctx] = format_of(packet.words[3]);
        ctx_line[ctx] = int'(packet.words[2][15:0]) * samples_per_pixel(ctx_format[ctx]);
        ctx_total[ctx] = ctx_line[ctx] * int'(packet.words[2][31:16]);
        ctx_issued[ctx] = 0;
        ctx_residual[ctx] = 0;
        ctx_residual_bits[ctx] = 0;
        ctx_frame[ctx] = packet.frame;
        ctx_emitted[ctx] = 0;
        ctx_line_samples[ctx].delete();
        if (ctx_resync[ctx]) begin
          ctx_anchor_pending[ctx] = 1;
          ctx_resync[ctx] = 0;
        end
      end else if (!ctx_open[ctx]) begin
        discarded++;
        irq_events[IRQ_DISCARD] = 1;
        return;
      end

      if (packet.fate == FATE_DROPPED) begin
        flagged[ctx]++;
      end

      // Unpack the data words, zeros for a dropped packet
      bits = sample_bits(ctx_format[ctx]);
      mask = (64'd1 << bits) - 1;
      excess = 0;
      for (int index = 0; index < packet.data_words * 4; index++) begin
        logic [7:0] value;
        value = (packet.fate == FATE_DROPPED) ? 8'h00 : packet.data[index];
        ctx_residual[ctx] = ctx_residual[ctx] | (64'(value) << ctx_residual_bits[ctx]);
        ctx_residual_bits[ctx] += 8;
        while (ctx_residual_bits[ctx] >= bits) begin
          int sample;
          sample = int'(ctx_residual[ctx] & mask);
          ctx_residual[ctx] = ctx_residual[ctx] >> bits;
          ctx_residual_bits[ctx] -= bits;
          if (ctx_issued[ctx] < ctx_total[ctx]) begin
            if (packet.fate == FATE_GOOD && packet.frame == ctx_frame[ctx] &&
                packet.frame.samples[ctx_issued[ctx]] != sample) begin
              $display("MODEL ERROR: frame %0d sample %0d unpacks to %0h, drawn %0h", packet.frame.id,
                       ctx_issued[ctx], sample, packet.frame.samples[ctx_issued[ctx]]);
              model_errors++;
            end
            emit(ctx, sample);
            ctx_issued[ctx]++;
          end else begin
            excess = 1;
          end
        end
      end
      if (excess) begin
        irq_events[IRQ_FRAME_ERROR] = 1;
      end

      // Frame done
      if (ctx_issued[ctx] == ctx_total[ctx]) begin
        ctx_open[ctx] = 0;
        frames_done[ctx]++;
        irq_events[IRQ_FRAME_DONE] = 1;
      end
    endfunction

    // Put a fault on a packet and derive its fate
    static function void set_fault(Packet packet, fault_t fault);
      packet.fault = fault;
      if (fault == FAULT_NONE) begin
        packet.fate = FATE_GOOD;
      end else if (fault == FAULT_OTHER_TYPE) begin
        packet.fate = FATE_IGNORED;
      end else begin
        packet.fate = FATE_LOST;
      end
    endfunction

    // Count the link events that a packet's fault causes
    static function void count_link_events(Packet packet);
      case (packet.fault)
        FAULT_NONE, FAULT_OTHER_TYPE: begin
        end
        FAULT_OVERSIZE: begin
          oversize_drops[packet.link]++;
          irq_events[IRQ_OVERSIZE] = 1;
        end
        FAULT_NO_ROOM: begin
          overflow_drops[packet.link]++;
          irq_events[IRQ_OVERFLOW] = 1;
        end
        default: begin
          crc_errors[packet.link]++;
          irq_events[IRQ_CRC] = 1;
        end
      endcase
      if (packet.fate == FATE_DROPPED) begin
        overflow_drops[packet.link]++;
        irq_events[IRQ_OVERFLOW] = 1;
      end
    endfunction

    // Bytes still queued on every channel
    static function int queued_bytes();
      int total;
      total = 0;
      for (int channel = 0; channel < NUM_CHANNELS; channel++) begin
        total += channel_queue[channel].size();
      end
      return total;
    endfunction

    // Beats still expected over every context
    static function int expected_beats();
      int total;
      total = 0;
      for (int ctx = 0; ctx < MAX_CONTEXTS; ctx++) begin
        total += expected[ctx].size();
      end
      return total;
    endfunction

  endclass

  // A camera: one tag sequence over the links of its group
  class Camera;
    int leader;
    int links[$];
    logic [7:0] next_tag;
    int next_link;
    real rate_msps;
    int gap_slots;
    real clock_slot;
    longint last_start;
    bit stagger;
    bit stagger_set;
    longint stagger_until;
    int pause_link;
    int pause_slots;
    Packet history[$];

    function new(int leader, int links[$], logic [7:0] first_tag);
        this.leader = leader;
      this.links = links;
      next_tag = first_tag;
      next_link = 0;
      rate_msps = 0.0;
      gap_slots = 2;
      clock_slot = 0.0;
      last_start = 0;
      stagger = 1;
      stagger_set = 0;
      stagger_until = 0;
      pause_link = -1;
      pause_slots = 0;
    endfunction

    // Next free slot of a link, counted in its rising edges
    function longint link_tail(int link);
        return longint'(edge_count[link]) + 1 + channel_queue[link].size();
    endfunction

    // Start a burst from the present time
    function void begin_burst(real rate_msps, bit stagger);
        longint now;
      now = 0;
      foreach (links[index]) begin
        if (link_tail(links[index]) > now) begin
          now = link_tail(links[index]);
        end
      end
      this.rate_msps = rate_msps;
      this.stagger = stagger;
      stagger_set = 0;
      clock_slot = real'(now);
      last_start = now;
    endfunction

    // Send one packet on the next link of the round
    function void send(Packet packet);
        phy_byte_t bytes[$];
      longint start;
      longint tail;
      int link;
      real samples;

      // A packet of another type carries no tag of the sequence
      packet.tag = next_tag;
      if (packet.fault != FAULT_OTHER_TYPE) begin
        next_tag = next_tag + 1;
      end
      link = links[next_link];
      next_link = (next_link + 1) % links.size();
      packet.link = link;
      Model::packet_bytes(packet, bytes);
      packet.length = bytes.size();

      // Pick the start slot
      tail = link_tail(link);
      start = tail + gap_slots;
      if (longint'(clock_slot) > start) begin
        start = longint'(clock_slot);
      end
      if (last_start > start) begin
        start = last_start;
      end
      if (stagger_set && start < stagger_until) begin
        start = stagger_until;
      end
      start += packet.idle_before;
      if (link == pause_link) begin
        start += pause_slots;
        pause_link = -1;
      end
      for (longint slot = tail; slot < start; slot++) begin
        channel_queue[link].push_back(IDLE_BYTE);
      end
      foreach (bytes[index]) begin
        channel_queue[link].push_back(bytes[index]);
      end
      packet.start_slot = start;
      packet.end_slot = start + bytes.size();
      last_start = start;

      // The first packet after a reset must commit before any other
      if (stagger && !stagger_set) begin
        stagger_set = 1;
        stagger_until = packet.end_slot + 64;
      end

      // Advance the camera's own clock at its sample rate. The wait behind the
      // first packet shifts the clock too, so the camera never bursts to catch up.
      if (rate_msps > 0.0 && packet.frame != null) begin
        samples = real'(packet.data_words) * 32.0 / real'(sample_bits(packet.frame.format));
        clock_slot = clock_slot + samples * 125.0 / rate_msps;
      end
      if (stagger_set && clock_slot < real'(stagger_until)) begin
        clock_slot = real'(stagger_until);
      end

      Model::count_link_events(packet);
      Model::deliver(packet, leader);
      history.push_back(packet);
    endfunction

    // Make a camera on consecutive links
    static function Camera make(int leader, int first_link, int link_count, int first_tag);
      Camera camera;
      int links[$];
      for (int link = first_link; link < first_link + link_count; link++) begin
        links.push_back(link);
      end
      camera = new(leader, links, 8'(first_tag));
      return camera;
    endfunction

    // Take the round to another set of links, from its first
    function void use_links(int links[$]);
      this.links = links;
      next_link = 0;
    endfunction

    function void send_all(Packet packets[$]);
      foreach (packets[index]) begin
        send(packets[index]);
      end
    endfunction

    // Send the packets of two streams, one of each in turn
    function void send_streams(Packet first[$], Packet second[$]);
      for (int index = 0; index < first.size() || index < second.size(); index++) begin
        if (index < first.size()) begin
          send(first[index]);
        end
        if (index < second.size()) begin
          send(second[index]);
        end
      end
    endfunction

    // Packetize one frame and send it
    function void send_frame(Frame frame, size_list_t sizes, bit markers);
      Packet packets[$];
      Model::packetize(frame, sizes, markers, packets);
      send_all(packets);
    endfunction

    // Packetize two frames and send them interleaved
    function void send_frames(Frame first_frame, size_list_t first_sizes, bit first_markers, Frame second_frame,
                              size_list_t second_sizes, bit second_markers);
      Packet first[$];
      Packet second[$];
      Model::packetize(first_frame, first_sizes, first_markers, first);
      Model::packetize(second_frame, second_sizes, second_markers, second);
      send_streams(first, second);
    endfunction

    // Interleave two streams; the first packet of the first stream, from index
    // `from` on, that goes to `link` is marked lost to a lock drop, and the
    // link's next packet waits 24 slots so that lock can return before it
    function Packet send_streams_lock(Packet first[$], Packet second[$], int link, int from);
      Packet lost;
      lost = null;
      for (int index = 0; index < first.size() || index < second.size(); index++) begin
        if (index < first.size()) begin
          if (lost == null && index >= from && links[next_link] == link) begin
            Model::set_fault(first[index], FAULT_LOCK);
            lost = first[index];
          end
          send(first[index]);
          if (lost == first[index]) begin
            pause_link = link;
            pause_slots = 24;
          end
        end
        if (index < second.size()) begin
          send(second[index]);
        end
      end
      return lost;
    endfunction
  endclass

endpackage
