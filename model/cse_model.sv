package cse_model_pkg;

  typedef logic [511:0]  beat_t;
  typedef logic [1023:0] vreg_t;   // lane l in bits [32*l+31:32*l]
  typedef vreg_t         vreg_q_t[$];
  typedef beat_t         beat_q_t[$];

  // SAVE AREA
  localparam longint unsigned ADDR_MASK      = (64'd1 << 40) - 64'd1;
  localparam int              TABLE_REGION   = 2048;
  localparam int              PAYLOAD_REGION = 32768;
  localparam int              WARP_STRIDE    = TABLE_REGION + PAYLOAD_REGION;
  localparam int              MAX_REGISTERS  = 256;
  localparam int              DESC_MACRO_BITS = 34;

  // STAGING RING AT GRANULE 32
  localparam int RING_SLOTS = 2048;
  localparam int ROW_SLOTS  = 32;

  // CLASS CODES
  localparam logic [1:0] CLASS_ZERO     = 2'b00;
  localparam logic [1:0] CLASS_UNIFORM  = 2'b01;
  localparam logic [1:0] CLASS_PACKED   = 2'b10;
  localparam logic [1:0] CLASS_RESERVED = 2'b11;

  // GEOMETRY
  function automatic int ceil_div(int a, int b);
    return (a + b - 1) / b;
  endfunction

  function automatic int units(int granule);
    return 1024 / granule;
  endfunction

  function automatic int descriptor_bits(int granule);
    return 2 + units(granule);
  endfunction

  function automatic int descriptors_per_beat(int granule);
    return 512 / descriptor_bits(granule);
  endfunction

  function automatic int words_per_beat(int granule);
    return 512 / granule;
  endfunction

  function automatic int table_beats(int granule, int count);
    return ceil_div(count, descriptors_per_beat(granule));
  endfunction

  function automatic int header_table_beats_max(int granule);
    return 1 + table_beats(granule, MAX_REGISTERS);
  endfunction

  function automatic int max_payload_words(int granule);
    return MAX_REGISTERS * units(granule);
  endfunction

  function automatic int payload_beats(int granule, int words);
    return ceil_div(words, words_per_beat(granule));
  endfunction

  // 16 fails here because its descriptor overflows the descriptor macro and its table the region
  function automatic bit granule_accepted(int granule);
    if (granule != 32 && granule != 64) return 0;
    if (descriptor_bits(granule) > DESC_MACRO_BITS) return 0;
    if (64 * header_table_beats_max(granule) > TABLE_REGION) return 0;
    if (64 * payload_beats(granule, max_payload_words(granule)) > PAYLOAD_REGION) return 0;
    return 1;
  endfunction

  function automatic bit granule_fits(int granule);
    return descriptor_bits(granule) <= DESC_MACRO_BITS &&
           64 * header_table_beats_max(granule) <= TABLE_REGION;
  endfunction

  // ADDRESS MAP
  function automatic longint unsigned area_address(longint unsigned base, int warp);
    return (base + longint'(warp) * WARP_STRIDE) & ADDR_MASK;
  endfunction

  function automatic longint unsigned table_address(longint unsigned base, int warp, int j);
    return (area_address(base, warp) + 64 + 64 * longint'(j)) & ADDR_MASK;
  endfunction

  function automatic longint unsigned payload_address(longint unsigned base, int warp, int k);
    return (area_address(base, warp) + TABLE_REGION + 64 * longint'(k)) & ADDR_MASK;
  endfunction

  // UNITS OF A REGISTER
  function automatic logic [63:0] unit_of(vreg_t r, int granule, int u);
    logic [63:0] v;
    v = '0;
    for (int b = 0; b < granule; b++) v[b] = r[granule * u + b];
    return v;
  endfunction

  function automatic void set_unit(ref vreg_t r, input int granule, input int u, input logic [63:0] v);
    for (int b = 0; b < granule; b++) r[granule * u + b] = v[b];
  endfunction

  function automatic logic [63:0] word_of(beat_t beat, int granule, int i);
    logic [63:0] v;
    v = '0;
    for (int b = 0; b < granule; b++) v[b] = beat[granule * i + b];
    return v;
  endfunction

  // CLASSING
  class reg_code;
    logic [1:0]  cls;
    logic [63:0] mask;
    logic [63:0] words[$];

    function int word_count();
      return words.size();
    endfunction
  endclass

  function automatic reg_code classify(vreg_t r, bit raw, int granule);
    reg_code     c;
    logic [63:0] first;
    bit          all_zero, all_same;
    int          n;
    c = new;
    n = units(granule);
    first = unit_of(r, granule, 0);
    all_zero = 1;
    all_same = 1;
    c.mask = '0;
    for (int u = 0; u < n; u++) begin
      logic [63:0] v;
      v = unit_of(r, granule, u);
      if (v != 0) begin
        all_zero = 0;
        c.mask[u] = 1'b1;
      end
      if (v != first) all_same = 0;
    end
    if (raw) begin
      c.cls = CLASS_PACKED;
      c.mask = '0;
      for (int u = 0; u < n; u++) begin
        c.mask[u] = 1'b1;
        c.words.push_back(unit_of(r, granule, u));
      end
    end else if (all_zero) begin
      c.cls = CLASS_ZERO;
      c.mask = '0;
    end else if (all_same) begin
      c.cls = CLASS_UNIFORM;
      c.mask = '0;
      for (int u = 0; u < n; u++) c.mask[u] = 1'b1;
      c.words.push_back(first);
    end else begin
      c.cls = CLASS_PACKED;
      for (int u = 0; u < n; u++)
        if (c.mask[u]) c.words.push_back(unit_of(r, granule, u));
    end
    return c;
  endfunction

  function automatic logic [65:0] descriptor_of(reg_code c, int granule);
    logic [65:0] d;
    d = '0;
    for (int u = 0; u < units(granule); u++) d[u] = c.mask[u];
    d[units(granule)]     = c.cls[0];
    d[units(granule) + 1] = c.cls[1];
    return d;
  endfunction

  function automatic beat_t make_header(int granule, int warp, int count, int words, int beats);
    beat_t h;
    h = '0;
    h[7:0]   = 8'(granule);
    h[13:8]  = 6'(warp);
    h[24:16] = 9'(count);
    h[45:32] = 14'(words);
    h[57:48] = 10'(beats);
    return h;
  endfunction

  // SAVE IMAGE
  class save_image;
    int              granule;
    int              warp;
    int              count;
    bit              raw;
    longint unsigned base;
    reg_code         codes[$];
    int              first_word[$];  // payload word index of each register's first stored word
    logic [63:0]     words[$];
    beat_t           header;
    beat_t           table_beats_q[$];
    beat_t           payload[$];

    function int payload_words();
      return words.size();
    endfunction
  endclass

  function automatic save_image build_image(vreg_t regs[$], int warp, bit raw, int granule,
                                            longint unsigned base);
    save_image img;
    int        per_beat, db, wpb;
    img = new;
    img.granule = granule;
    img.warp = warp;
    img.count = regs.size();
    img.raw = raw;
    img.base = base;
    per_beat = descriptors_per_beat(granule);
    db = descriptor_bits(granule);
    wpb = words_per_beat(granule);

    foreach (regs[i]) begin
      reg_code c;
      c = classify(regs[i], raw, granule);
      img.codes.push_back(c);
      img.first_word.push_back(img.words.size());
      foreach (c.words[w]) img.words.push_back(c.words[w]);
    end

    for (int j = 0; j < table_beats(granule, img.count); j++) begin
      beat_t t;
      t = '0;
      for (int e = 0; e < per_beat; e++) begin
        int i;
        logic [65:0] d;
        i = per_beat * j + e;
        if (i >= img.count) break;
        d = descriptor_of(img.codes[i], granule);
        for (int b = 0; b < db; b++) t[db * e + b] = d[b];
      end
      img.table_beats_q.push_back(t);
    end

    for (int k = 0; k < payload_beats(granule, img.words.size()); k++) begin
      beat_t p;
      p = '0;
      for (int i = 0; i < wpb; i++) begin
        int w;
        w = wpb * k + i;
        if (w >= img.words.size()) break;
        for (int b = 0; b < granule; b++) p[granule * i + b] = img.words[w][b];
      end
      img.payload.push_back(p);
    end

    img.header = make_header(granule, warp, img.count, img.words.size(), img.payload.size());
    return img;
  endfunction

  // RESTORE
  class restore_plan;
    bit    match;
    int    header_count;
    int    header_words;
    int    header_beats;
    int    take_table;
    int    take_payload;
    bit    err_header;
    bit    err_reserved;
    bit    err_length;
    int    table_words;
    vreg_t regs[$];
    bit    known[$];       // data of the register is defined
    int    first_word[$];  // payload word index of the register's first stored word
    logic [1:0]  cls[$];
    logic [63:0] mask[$];
  endclass

  function automatic bit header_matches(beat_t h, int warp, int count, int granule);
    int words;
    words = int'(h[45:32]);
    return int'(h[7:0]) == granule && int'(h[13:8]) == warp && int'(h[24:16]) == count &&
           words <= max_payload_words(granule) &&
           int'(h[57:48]) == payload_beats(granule, words);
  endfunction

  // beats holds the image as the stream delivers it: header, table beats, payload beats
  function automatic restore_plan plan_restore(beat_t beats[$], int warp, int count, int granule);
    restore_plan p;
    beat_t       h;
    int          per_beat, db, wpb, n, pos;
    p = new;
    h = beats[0];
    per_beat = descriptors_per_beat(granule);
    db = descriptor_bits(granule);
    wpb = words_per_beat(granule);
    n = units(granule);
    p.header_count = int'(h[24:16]);
    p.header_words = int'(h[45:32]);
    p.header_beats = int'(h[57:48]);
    p.match = header_matches(h, warp, count, granule);
    p.take_payload = p.header_beats;
    if (!p.match) begin
      p.err_header = 1;
      p.take_table = table_beats(granule, p.header_count);
      return p;
    end
    p.take_table = table_beats(granule, count);

    pos = 0;
    for (int i = 0; i < count; i++) begin
      beat_t       t;
      logic [65:0] d;
      logic [1:0]  cls;
      logic [63:0] mask;
      vreg_t       r;
      int          need;
      bit          defined;
      t = beats[1 + i / per_beat];
      d = '0;
      for (int b = 0; b < db; b++) d[b] = t[db * (i % per_beat) + b];
      mask = '0;
      for (int u = 0; u < n; u++) mask[u] = d[u];
      cls = {d[n + 1], d[n]};
      r = '0;
      need = 0;
      case (cls)
        CLASS_ZERO:     need = 0;
        CLASS_UNIFORM:  need = 1;
        CLASS_PACKED:   need = $countones(mask);
        CLASS_RESERVED: begin
          need = 0;
          p.err_reserved = 1;
        end
      endcase
      defined = (pos + need <= p.header_words);
      if (defined) begin
        int w;
        w = pos;
        for (int u = 0; u < n; u++) begin
          logic [63:0] v;
          v = '0;
          if (cls == CLASS_UNIFORM) v = word_of(beats[1 + p.take_table + pos / wpb], granule, pos % wpb);
          else if (cls == CLASS_PACKED && mask[u]) begin
            v = word_of(beats[1 + p.take_table + w / wpb], granule, w % wpb);
            w++;
          end
          set_unit(r, granule, u, v);
        end
      end
      p.regs.push_back(r);
      p.known.push_back(defined);
      p.first_word.push_back(pos);
      p.cls.push_back(cls);
      p.mask.push_back(mask);
      pos += need;
    end
    p.table_words = pos;
    p.err_length = (pos != p.header_words);
    return p;
  endfunction

  // FIRST ERROR
  // Flags in the bit order of ERROR. STRAY_BEAT belongs to no command, so a command's flags never hold it.
  localparam logic [4:0] FLAG_STRAY_BEAT = 5'h01;

  function automatic logic [31:0] error_info_word(bit no_command, bit restore, int warp, logic [4:0] flags);
    return {1'b1, 13'd0, no_command, restore, 2'd0, 6'(warp), 3'd0, flags};
  endfunction

  // ERROR_INFO after a cycle in which VALID was clear and the two commands in the engine raised these flags
  function automatic logic [31:0] first_error(logic [4:0] older_flags, bit older_restore, int older_warp,
                                              logic [4:0] younger_flags, bit younger_restore, int younger_warp,
                                              bit stray);
    if ((older_flags & ~FLAG_STRAY_BEAT) != 0)
      return error_info_word(0, older_restore, older_warp, older_flags & ~FLAG_STRAY_BEAT);
    if ((younger_flags & ~FLAG_STRAY_BEAT) != 0)
      return error_info_word(0, younger_restore, younger_warp, younger_flags & ~FLAG_STRAY_BEAT);
    if (stray) return error_info_word(1, 0, 0, FLAG_STRAY_BEAT);
    return 32'd0;
  endfunction

  // STATUS
  // ERROR_PENDING is formed from ERROR in the read path, so a STATUS read shows the ERROR value that a read
  // of ERROR presented in the same cycle returns.
  function automatic bit error_pending(logic [4:0] error);
    return |error;
  endfunction

  function automatic logic [15:0] status_word(bit busy, int commands, bit ring_save, bit ring_restore, int credits,
                                              logic [4:0] error);
    return {8'(credits), 2'd0, error_pending(error), ring_restore, ring_save, 2'(commands), busy};
  endfunction

  // STAGING SLOTS AT GRANULE 32
  // Every command starts at slot 0. Bank b holds slots 2b (bits 31:0) and 2b+1 (bits 63:32) of a row.
  function automatic int slot_of(int payload_word);
    return payload_word % RING_SLOTS;
  endfunction

  function automatic int bank_of_slot(int slot);
    return (slot % ROW_SLOTS) / 2;
  endfunction

  function automatic int row_of_slot(int slot);
    return slot / ROW_SLOTS;
  endfunction

endpackage
