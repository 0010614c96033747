`timescale 1ns/1ps

module throughput_tb;

  localparam int GRANULE = 32;
  localparam real PERIOD = 0.833;
  localparam int LANES = 32;
  localparam int UNITS = 1024 / GRANULE;
  localparam int DESC_WIDTH = 2 + UNITS;
  localparam int TABLE_ENTRIES = 512 / DESC_WIDTH;
  localparam int BEAT_WORDS = 512 / GRANULE;
  localparam int RECEIVER_DEPTH = 64;
  localparam int WARP_STRIDE = 34816;
  localparam int TABLE_OFFSET = 64;
  localparam int PAYLOAD_OFFSET = 2048;
  localparam int REGISTERS = 256;
  localparam int SHORT = 16;
  localparam logic [11:0] ADDRESS_CTRL = 12'h004;
  localparam logic [11:0] ADDRESS_SAVE_BASE_LO = 12'h008;
  localparam logic [11:0] ADDRESS_SAVE_BASE_HI = 12'h00C;
  localparam logic [11:0] ADDRESS_ERROR = 12'h014;
  localparam logic [39:0] SAVE_BASE = 40'h00_0040_0000;

  // Limits in cycles, each a FAIL when passed
  localparam int ACK_LIMIT = 20;
  localparam int PREPARATION_LIMIT = 12000;
  localparam int CASE_LIMIT = 6000;
  localparam int MISMATCH_LINES = 8;

  localparam int FULL_PACKED = 0;
  localparam int MIXED = 1;

  // Warps whose images the measured restores replay, of 256 registers and of 16
  localparam int PREPARED [17] = '{2, 3, 4, 5, 6, 7, 8, 20, 21, 22, 23, 24, 25, 26, 27, 28, 29};
  localparam int PREPARED_SHORT [8] = '{40, 41, 42, 43, 44, 45, 46, 47};

  // PORTS
  logic         core_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         rr_valid = 1'b0;
  logic         rr_ready;
  logic [511:0] rr_data = '0;
  logic [7:0]   rr_index = '0;
  logic         wb_valid;
  logic         wb_ready = 1'b0;
  logic [511:0] wb_data;
  logic [7:0]   wb_index;
  logic         sv_valid;
  logic [511:0] sv_data;
  logic [39:0]  sv_addr;
  logic         sv_first;
  logic         sv_last;
  logic         sv_credit = 1'b0;
  logic         rs_valid = 1'b0;
  logic         rs_ready;
  logic [511:0] rs_data = '0;
  logic         cmd_valid = 1'b0;
  logic         cmd_ready;
  logic         cmd_restore = 1'b0;
  logic [5:0]   cmd_warp = '0;
  logic [8:0]   cmd_count = '0;
  logic         cmd_done;
  logic         csr_req = 1'b0;
  logic         csr_write = 1'b0;
  logic [11:0]  csr_addr = '0;
  logic [31:0]  csr_wdata = '0;
  logic         csr_ack;
  logic [31:0]  csr_rdata;
  logic [15:0]  scan_out;

  cse #(
    .GRANULE (GRANULE)
  ) dut (
    .core_clk    (core_clk),
    .rst_n       (rst_n),
    .rr_valid    (rr_valid),
    .rr_ready    (rr_ready),
    .rr_data     (rr_data),
    .rr_index    (rr_index),
    .wb_valid    (wb_valid),
    .wb_ready    (wb_ready),
    .wb_data     (wb_data),
    .wb_index    (wb_index),
    .sv_valid    (sv_valid),
    .sv_data     (sv_data),
    .sv_addr     (sv_addr),
    .sv_first    (sv_first),
    .sv_last     (sv_last),
    .sv_credit   (sv_credit),
    .rs_valid    (rs_valid),
    .rs_ready    (rs_ready),
    .rs_data     (rs_data),
    .cmd_valid   (cmd_valid),
    .cmd_ready   (cmd_ready),
    .cmd_restore (cmd_restore),
    .cmd_warp    (cmd_warp),
    .cmd_count   (cmd_count),
    .cmd_done    (cmd_done),
    .csr_req     (csr_req),
    .csr_write   (csr_write),
    .csr_addr    (csr_addr),
    .csr_wdata   (csr_wdata),
    .csr_ack     (csr_ack),
    .csr_rdata   (csr_rdata),
    .scan_en     (1'b0),
    .scan_in     ('0),
    .scan_out    (scan_out)
  );

  always #(PERIOD / 2) core_clk = ~core_clk;

  // BENCH STATE
  // Cycle n starts at rising edge n. At each edge the bench first reads the outputs of the cycle that
  // ends there, then sets the inputs of the cycle that starts, so every input changes after the edge.
  int    cycle = 0;
  string case_label = "power-up";
  int    failures = 0;
  int    mismatches = 0;
  bit    unknown_seen = 1'b0;

  int    reset_first = 0;
  int    reset_edges = 1;

  typedef struct {
    bit restore;
    int warp;
    int count;
  } request_t;

  // Cycles are those of the handshakes, -1 until seen. A register beat is rr for a save and wb for a
  // restore, and the header, table and payload beats are those of sv for a save and rs for a restore.
  typedef struct {
    bit restore;
    int warp;
    int count;
    int taken;
    int first_beat;
    int last_beat;
    int beats;
    int header_beat;
    int table_first;
    int table_last;
    int payload_first;
    int payload_last;
    int stream_beats;
    bit header_sent;
    int done;
  } command_t;

  command_t commands [$];
  int       done_next = 0;

  // command source
  request_t requests [$];
  bit       source_pending = 1'b0;
  request_t source_request;

  // register file
  int       file_saves [$];
  bit       file_active = 1'b0;
  int       file_command = 0;
  int       file_register = 0;
  bit       file_half = 1'b0;

  // write-back port
  int       writeback_restores [$];

  // restore stream source
  int           stream_restores [$];
  bit           stream_active = 1'b0;
  int           stream_command = 0;
  int           stream_beat = 0;
  int           stream_tables = 0;
  logic [511:0] stream_image [$];

  // save stream receiver and the memory behind it
  int           receiver_owed = 0;
  bit           receiver_fresh = 1'b0;
  logic [511:0] memory [logic [39:0]];

  // register port requester
  bit           csr_pending = 1'b0;
  bit           csr_next_write = 1'b0;
  logic [11:0]  csr_next_addr = '0;
  logic [31:0]  csr_next_data = '0;
  bit           csr_acked = 1'b0;
  logic [31:0]  csr_read_data = '0;

  int           warp_contents [64];

  function automatic bit reset_low(int number);
    return number >= reset_first && number < reset_first + reset_edges;
  endfunction

  function automatic int high_cycle(int offset);
    return reset_first + reset_edges + offset;
  endfunction

  function automatic void fail(string text);
    $display("THROUGHPUT granule %0d FAIL %s (%s)", GRANULE, text, case_label);
    failures++;
  endfunction

  function automatic logic [39:0] area(int warp);
    return SAVE_BASE + 40'(warp * WARP_STRIDE);
  endfunction

  // REGISTER CONTENTS
  // A full packed register has 32 distinct nonzero lanes. A mixed warp steps through twelve kinds by
  // register and warp: three zero, three uniform, and six packed ones, with every lane, one lane, every
  // other lane, the low half, a scattered mask, and all lanes equal but one.
  function automatic logic [31:0] lane_value(int warp, int number, int lane);
    logic [31:0] tag;
    logic [31:0] mask;
    logic [31:0] common;
    tag = {8'(warp + 1), 8'(number), 8'(lane * 29 + number), 8'(lane)};
    if (warp_contents[warp] == FULL_PACKED) return tag;
    common = {8'(warp + 1), 8'(number), 16'hE001};
    case ((number * 7 + warp * 3) % 12)
      0, 1, 2: return 32'd0;
      3, 4, 5: return common;
      6: mask = '1;
      7: mask = 32'd1 << ((number + warp) % LANES);
      8: mask = 32'h5555_5555 << (number % 2);
      9: mask = 32'h0000_FFFF;
      10: mask = (32'(number) * 32'h9E37_79B9) ^ (32'(warp) * 32'h85EB_CA6B) ^ 32'h0000_0100;
      default: return (lane == (number % 2) * (LANES - 1)) ? common + 32'd1 : common;
    endcase
    return mask[lane] ? tag : 32'd0;
  endfunction

  function automatic logic [511:0] register_beat(int warp, int number, bit half);
    logic [511:0] beat;
    for (int lane = 0; lane < 16; lane++) beat[32*lane +: 32] = lane_value(warp, number, 16 * half + lane);
    return beat;
  endfunction

  // EXPECTED IMAGE
  // The save area of these contents, beat by beat (Interface specification, section Save area in memory)
  function automatic void expected_image(int warp, int count, ref logic [511:0] beats [$]);
    logic [31:0]  words [$];
    logic [511:0] table_beat;
    logic [511:0] header;
    int           tables;
    int           payload_beats;
    beats.delete();
    tables = (count + TABLE_ENTRIES - 1) / TABLE_ENTRIES;
    for (int table_index = 0; table_index < tables; table_index++) begin
      table_beat = '0;
      for (int entry = 0; entry < TABLE_ENTRIES; entry++) begin
        int          number;
        logic [31:0] mask;
        logic [1:0]  class_code;
        bit          uniform;
        number = table_index * TABLE_ENTRIES + entry;
        if (number >= count) continue;
        mask = '0;
        uniform = 1'b1;
        for (int lane = 0; lane < LANES; lane++) begin
          mask[lane] = lane_value(warp, number, lane) != 32'd0;
          if (lane_value(warp, number, lane) != lane_value(warp, number, 0)) uniform = 1'b0;
        end
        if (mask == '0) begin
          class_code = 2'b00;
        end else if (uniform) begin
          class_code = 2'b01;
          mask = '1;
          words.push_back(lane_value(warp, number, 0));
        end else begin
          class_code = 2'b10;
          for (int lane = 0; lane < LANES; lane++) if (mask[lane]) words.push_back(lane_value(warp, number, lane));
        end
        table_beat[entry*DESC_WIDTH +: DESC_WIDTH] = {class_code, mask};
      end
      beats.push_back(table_beat);
    end
    payload_beats = (words.size() + BEAT_WORDS - 1) / BEAT_WORDS;
    header = '0;
    header[7:0] = 8'(GRANULE);
    header[13:8] = 6'(warp);
    header[24:16] = 9'(count);
    header[45:32] = 14'(words.size());
    header[57:48] = 10'(payload_beats);
    beats.push_front(header);
    for (int beat = 0; beat < payload_beats; beat++) begin
      logic [511:0] payload;
      payload = '0;
      for (int word = 0; word < BEAT_WORDS; word++) begin
        if (BEAT_WORDS * beat + word < words.size()) payload[GRANULE*word +: GRANULE] = words[BEAT_WORDS * beat + word];
      end
      beats.push_back(payload);
    end
  endfunction

  function automatic logic [39:0] image_address(int warp, int count, int index);
    int tables;
    tables = (count + TABLE_ENTRIES - 1) / TABLE_ENTRIES;
    if (index == 0) return area(warp);
    if (index <= tables) return area(warp) + 40'(TABLE_OFFSET + 64 * (index - 1));
    return area(warp) + 40'(PAYLOAD_OFFSET + 64 * (index - 1 - tables));
  endfunction

  // Every beat of a save's image in memory against the expected one
  function automatic void check_image(int warp, int count);
    logic [511:0] beats [$];
    int           wrong;
    expected_image(warp, count, beats);
    wrong = 0;
    foreach (beats[index]) begin
      logic [39:0] address;
      address = image_address(warp, count, index);
      if (!memory.exists(address)) begin
        fail($sformatf("image of warp %0d has no beat at 0x%010h", warp, address));
        wrong++;
      end else if (memory[address] !== beats[index]) begin
        if (wrong < MISMATCH_LINES) fail($sformatf("image of warp %0d differs at 0x%010h", warp, address));
        wrong++;
      end
      if (wrong >= MISMATCH_LINES) break;
    end
  endfunction

  function automatic void note_stream_beat(int id, int offset, int seen);
    if (offset == 0) begin
      commands[id].header_beat = seen;
    end else if (offset < PAYLOAD_OFFSET) begin
      if (commands[id].table_first < 0) commands[id].table_first = seen;
      commands[id].table_last = seen;
    end else begin
      if (commands[id].payload_first < 0) commands[id].payload_first = seen;
      commands[id].payload_last = seen;
    end
  endfunction

  // OBSERVE
  // Outputs and the bench's own inputs of the cycle that ended at this edge
  function automatic void observe(int seen);
    if (seen > high_cycle(2) && !unknown_seen
        && $isunknown({rr_ready, wb_valid, sv_valid, rs_ready, cmd_ready, cmd_done, csr_ack})) begin
      fail($sformatf("a handshake output is unknown in cycle %0d", seen));
      unknown_seen = 1'b1;
    end

    // register read beats
    if (rr_valid && rr_ready === 1'b1 && file_command < commands.size()) begin
      if (commands[file_command].first_beat < 0) commands[file_command].first_beat = seen;
      commands[file_command].last_beat = seen;
      commands[file_command].beats++;
      file_half = !file_half;
      if (!file_half) file_register++;
      if (file_register == commands[file_command].count) file_active = 1'b0;
    end

    // write-back beats against the registers saved
    if (wb_valid === 1'b1 && wb_ready) begin
      if (writeback_restores.size() == 0) begin
        fail($sformatf("write-back beat of register %0d with no restore in the engine in cycle %0d", wb_index, seen));
      end else begin
        int number;
        bit half;
        int id;
        id = writeback_restores[0];
        number = commands[id].beats / 2;
        half = commands[id].beats % 2;
        if (wb_index !== 8'(number) || wb_data !== register_beat(commands[id].warp, number, half)) begin
          if (mismatches < MISMATCH_LINES)
            fail($sformatf("write-back beat %0d of warp %0d has index %0d and %s data, where register %0d half %0d was saved",
                           commands[id].beats, commands[id].warp, wb_index,
                           (wb_data === register_beat(commands[id].warp, number, half)) ? "the saved" : "other",
                           number, half));
          mismatches++;
        end
        if (commands[id].first_beat < 0) commands[id].first_beat = seen;
        commands[id].last_beat = seen;
        commands[id].beats++;
        if (commands[id].beats == 2 * commands[id].count) void'(writeback_restores.pop_front());
      end
    end

    // restore stream beats
    if (rs_valid && rs_ready === 1'b1 && stream_command < commands.size()) begin
      note_stream_beat(stream_command, (stream_beat == 0) ? 0 : (stream_beat <= stream_tables) ? TABLE_OFFSET : PAYLOAD_OFFSET,
                       seen);
      commands[stream_command].stream_beats++;
      stream_beat++;
      if (stream_beat == stream_image.size()) stream_active = 1'b0;
    end

    // save stream beats, drained at once into memory
    if (sv_valid === 1'b1) begin
      receiver_owed++;
      if (sv_addr[5:0] !== 6'd0) fail($sformatf("save stream beat at unaligned address 0x%010h", sv_addr));
      memory[sv_addr] = sv_data;
      for (int id = done_next; id < commands.size(); id++) begin
        logic [39:0] offset;
        offset = sv_addr - area(commands[id].warp);
        if (commands[id].restore || offset >= 40'(WARP_STRIDE)) continue;
        if (offset == 0) commands[id].header_sent = 1'b1;
        note_stream_beat(id, int'(offset), seen);
      end
    end

    // completions, in command order
    if (cmd_done === 1'b1) begin
      if (done_next >= commands.size()) begin
        fail($sformatf("cmd_done with no command in the engine in cycle %0d", seen));
      end else begin
        command_t command;
        command = commands[done_next];
        if (command.beats != 2 * command.count)
          fail($sformatf("cmd_done of the %s of warp %0d after %0d of its %0d register beats", command.restore ? "restore" : "save",
                         command.warp, command.beats, 2 * command.count));
        if (!command.restore && !command.header_sent)
          fail($sformatf("cmd_done of the save of warp %0d before its header beat", command.warp));
        if (command.restore && command.stream_beats == 0)
          fail($sformatf("cmd_done of the restore of warp %0d before its image", command.warp));
        commands[done_next].done = seen;
        done_next++;
      end
    end

    // command handshake
    if (cmd_valid && cmd_ready === 1'b1) begin
      command_t command;
      command = '{restore: source_request.restore, warp: source_request.warp, count: source_request.count, taken: seen,
                  first_beat: -1, last_beat: -1, beats: 0, header_beat: -1, table_first: -1, table_last: -1,
                  payload_first: -1, payload_last: -1, stream_beats: 0, header_sent: 1'b0, done: -1};
      commands.push_back(command);
      if (command.restore) begin
        stream_restores.push_back(commands.size() - 1);
        writeback_restores.push_back(commands.size() - 1);
      end else begin
        file_saves.push_back(commands.size() - 1);
      end
      source_pending = 1'b0;
    end

    // register port
    if (csr_req && csr_ack === 1'b1) begin
      csr_pending = 1'b0;
      csr_acked = 1'b1;
      csr_read_data = csr_rdata;
    end
  endfunction

  // DRIVE
  // Inputs of the cycle that starts at this edge. Peers that share rst_n drop their work while it is low.
  function automatic void drive(int number);
    bit low;
    low = reset_low(number);
    rst_n <= !low;

    if (!source_pending && requests.size() > 0) begin
      source_request = requests.pop_front();
      source_pending = 1'b1;
    end
    cmd_valid <= source_pending;
    cmd_restore <= source_request.restore;
    cmd_warp <= 6'(source_request.warp);
    cmd_count <= 9'(source_request.count);

    if (low) begin
      commands.delete();
      done_next = 0;
      writeback_restores.delete();
      file_saves.delete();
      file_active = 1'b0;
    end else if (!file_active && file_saves.size() > 0) begin
      file_command = file_saves.pop_front();
      file_register = 0;
      file_half = 1'b0;
      file_active = 1'b1;
    end
    rr_valid <= file_active;
    rr_index <= 8'(file_register);
    rr_data <= file_active ? register_beat(commands[file_command].warp, file_register, file_half) : '0;

    // The source replays the save area of the restore's warp, sized by the header it holds.
    if (low) begin
      stream_restores.delete();
      stream_active = 1'b0;
    end else if (!stream_active && stream_restores.size() > 0) begin
      int          warp;
      int          count;
      int          beats;
      logic [39:0] address;
      stream_command = stream_restores.pop_front();
      warp = commands[stream_command].warp;
      stream_image.delete();
      if (memory.exists(area(warp))) begin
        count = memory[area(warp)][24:16];
        stream_tables = (count + TABLE_ENTRIES - 1) / TABLE_ENTRIES;
        beats = 1 + stream_tables + memory[area(warp)][57:48];
      end else begin
        fail($sformatf("no header in the save area of warp %0d", warp));
        count = 0;
        stream_tables = 0;
        beats = 1;
      end
      for (int index = 0; index < beats; index++) begin
        address = image_address(warp, count, index);
        stream_image.push_back(memory.exists(address) ? memory[address] : '0);
      end
      stream_beat = 0;
      stream_active = 1'b1;
    end
    rs_valid <= stream_active;
    rs_data <= stream_active ? stream_image[stream_beat] : '0;
    wb_ready <= 1'b1;

    if (low) begin
      receiver_owed = 0;
      receiver_fresh = 1'b1;
    end else if (receiver_fresh) begin
      receiver_owed += RECEIVER_DEPTH;
      receiver_fresh = 1'b0;
    end
    sv_credit <= receiver_owed > 0;
    if (receiver_owed > 0) receiver_owed--;

    csr_req <= csr_pending;
    csr_write <= csr_next_write;
    csr_addr <= csr_next_addr;
    csr_wdata <= csr_next_data;
  endfunction

  task automatic tick();
    @(posedge core_clk);
    cycle++;
    observe(cycle - 1);
    drive(cycle);
  endtask

  task automatic run_to(int number);
    while (cycle < number) tick();
  endtask

  // SCENARIO STEPS
  task automatic csr_access(bit write, logic [11:0] address, logic [31:0] value);
    int start;
    csr_pending = 1'b1;
    csr_acked = 1'b0;
    csr_next_write = write;
    csr_next_addr = address;
    csr_next_data = value;
    start = cycle;
    while (!csr_acked && cycle < start + ACK_LIMIT) tick();
    if (!csr_acked) begin
      fail($sformatf("access to 0x%03h not acknowledged within %0d cycles", address, ACK_LIMIT));
      csr_pending = 1'b0;
    end
  endtask

  // A reset, the register writes, and all of the receiver's first credits, so that no command of an
  // earlier step is left in the engine or on a peer.
  task automatic restart();
    requests.delete();
    source_pending = 1'b0;
    unknown_seen = 1'b0;
    reset_first = cycle + 1;
    reset_edges = 4;
    run_to(high_cycle(2));
    csr_access(1'b1, ADDRESS_SAVE_BASE_LO, SAVE_BASE[31:0]);
    csr_access(1'b1, ADDRESS_SAVE_BASE_HI, 32'(SAVE_BASE[39:32]));
    csr_access(1'b1, ADDRESS_CTRL, 32'd1);
    run_to(high_cycle(RECEIVER_DEPTH + 4));
  endtask

  task automatic run_commands(int limit);
    int start;
    int total;
    start = cycle;
    total = requests.size();
    while ((done_next < total || requests.size() > 0 || source_pending) && cycle < start + limit) tick();
    if (done_next < total) fail($sformatf("%0d of %0d commands done after %0d cycles", done_next, total, limit));
  endtask

  task automatic check_error_register();
    csr_access(1'b0, ADDRESS_ERROR, 32'd0);
    if (csr_read_data !== 32'd0) fail($sformatf("ERROR reads 0x%08h", csr_read_data));
  endtask

  function automatic request_t save(int warp, int count = REGISTERS);
    return '{restore: 1'b0, warp: warp, count: count};
  endfunction

  function automatic request_t restore(int warp, int count = REGISTERS);
    return '{restore: 1'b1, warp: warp, count: count};
  endfunction

  // PREPARATION
  // Saves that leave the images for the measured restores in memory
  task automatic prepare();
    case_label = "preparation";
    restart();
    foreach (PREPARED[index]) requests.push_back(save(PREPARED[index]));
    foreach (PREPARED_SHORT[index]) requests.push_back(save(PREPARED_SHORT[index], SHORT));
    run_commands(PREPARATION_LIMIT);
    foreach (PREPARED[index]) check_image(PREPARED[index], REGISTERS);
    foreach (PREPARED_SHORT[index]) check_image(PREPARED_SHORT[index], SHORT);
    check_error_register();
  endtask

  // MEASUREMENT
  // The window opens at the first register beat of the first command, or at its header beat on the
  // restore stream, and closes at the last register beat of the last command.
  task automatic measure(string name, bit from_header, request_t planned [$]);
    int registers;
    int opened;
    int closed;
    case_label = name;
    mismatches = 0;
    restart();
    requests = planned;
    foreach (requests[index]) if (!requests[index].restore) memory.delete(area(requests[index].warp));
    run_commands(CASE_LIMIT);

    foreach (commands[index]) begin
      logic [511:0] header;
      header = memory.exists(area(commands[index].warp)) ? memory[area(commands[index].warp)] : '0;
      $display("THROUGHPUT granule %0d detail %s command %0d %s warp %0d registers %0d words %0d %s", GRANULE, name, index,
               commands[index].restore ? "restore" : "save", commands[index].warp, commands[index].count, header[45:32],
               $sformatf("taken %0d first_beat %0d last_beat %0d header_beat %0d table_first %0d table_last %0d payload_first %0d payload_last %0d done %0d",
                         commands[index].taken, commands[index].first_beat, commands[index].last_beat,
                         commands[index].header_beat, commands[index].table_first, commands[index].table_last,
                         commands[index].payload_first, commands[index].payload_last, commands[index].done));
      if (!commands[index].restore) check_image(commands[index].warp, commands[index].count);
    end
    if (mismatches > MISMATCH_LINES) fail($sformatf("%0d write-back beats differ from the registers saved", mismatches));
    check_error_register();
    if (commands.size() != planned.size() || done_next != commands.size()) return;

    registers = 0;
    foreach (commands[index]) registers += commands[index].count;
    opened = from_header ? commands[0].header_beat : commands[0].first_beat;
    closed = commands[commands.size() - 1].last_beat;
    if (opened < 0 || closed < opened) begin
      fail($sformatf("no measurement window, from cycle %0d to %0d", opened, closed));
      return;
    end
    $display("THROUGHPUT granule %0d case %s registers %0d cycles %0d per_register %.2f", GRANULE, name, registers,
             closed - opened, real'(closed - opened) / real'(registers));
  endtask

  initial begin
    foreach (warp_contents[warp]) warp_contents[warp] = FULL_PACKED;
    foreach (warp_contents[warp]) if (warp inside {3, 4, [24:27]}) warp_contents[warp] = MIXED;

    prepare();

    measure("save_then_save", 1'b0, '{save(10), save(11)});
    measure("save_then_restore", 1'b0, '{save(12), restore(2)});
    measure("restore_then_restore_mixed", 1'b0, '{restore(3), restore(4)});
    measure("restore_then_restore_packed", 1'b0, '{restore(5), restore(6)});
    measure("restore_then_save", 1'b0, '{restore(7), save(13)});
    measure("one_restore_packed_from_header", 1'b1, '{restore(8)});
    measure("four_saves", 1'b0, '{save(14), save(15), save(16), save(17)});
    measure("four_restores_packed", 1'b0, '{restore(20), restore(21), restore(22), restore(23)});
    measure("four_restores_mixed", 1'b0, '{restore(24), restore(25), restore(26), restore(27)});
    measure("alternating", 1'b0, '{save(18), restore(28), save(19), restore(29)});
    measure("eight_saves_short", 1'b0, '{save(30, SHORT), save(31, SHORT), save(32, SHORT), save(33, SHORT),
                                          save(34, SHORT), save(35, SHORT), save(36, SHORT), save(37, SHORT)});
    measure("eight_restores_short", 1'b0, '{restore(40, SHORT), restore(41, SHORT), restore(42, SHORT), restore(43, SHORT),
                                             restore(44, SHORT), restore(45, SHORT), restore(46, SHORT), restore(47, SHORT)});

    $display("THROUGHPUT granule %0d cycles %0d failures %0d", GRANULE, cycle, failures);
    $display("THROUGHPUT END");
    $finish;
  end

endmodule
