// Directed check that the ready outputs stay low while the engine is in reset, at both granules.
`timescale 1ns/1ps

module reset_ready_bench #(
  parameter int GRANULE = 32
) (
  output logic finished
);

  localparam real PERIOD = 0.833;
  localparam int UNITS = 1024 / GRANULE;
  localparam int DESC_WIDTH = 2 + UNITS;
  localparam int TABLE_ENTRIES = 512 / DESC_WIDTH;
  localparam int BEAT_WORDS = 512 / GRANULE;
  localparam int RECEIVER_DEPTH = 64;
  localparam int WARP_STRIDE = 34816;
  localparam logic [11:0] ADDRESS_CTRL = 12'h004;
  localparam logic [11:0] ADDRESS_SAVE_BASE_LO = 12'h008;
  localparam logic [11:0] ADDRESS_SAVE_BASE_HI = 12'h00C;
  localparam logic [39:0] SAVE_BASE = 40'h00_0010_0000;

  // The held save of the command check
  localparam int HELD_WARP = 2;
  localparam int HELD_COUNT = 3;

  // Limits in cycles, each a FAIL when passed
  localparam int ACK_LIMIT = 20;
  localparam int TAKE_LIMIT = 200;
  localparam int DONE_LIMIT = 400;
  localparam int QUIET_CYCLES = 20;

  localparam int PORTS = 3;
  localparam int CMD = 0;
  localparam int RR = 1;
  localparam int RS = 2;
  localparam string PORT_NAMES [PORTS] = '{"cmd_ready", "rr_ready", "rs_ready"};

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
  string trial_label = "power-up";
  int    failures = 0;

  // reset schedule
  int    reset_first = -1;
  int    reset_edges = 0;
  bit    watching = 1'b0;

  // ready counts over the watched resets
  int    trials = 0;
  int    high_in_l1 [PORTS];
  int    high_in_window [PORTS];
  bit    window_high [PORTS];

  // other faults, by the check whose trial showed them
  int    check = CMD;
  int    check_failures [PORTS];

  // held save outcomes
  int    held_trials = 0;
  int    held_taken_after_e2 = 0;
  int    held_done_once = 0;

  typedef struct {
    bit restore;
    int warp;
    int count;
    bit held;
  } command_t;

  // command source
  bit       source_pending = 1'b0;
  int       source_from = 0;
  command_t source_command;
  bit       source_retry_l1 = 1'b0;
  int       source_taken = -1;
  int       held_taken [$];
  int       held_done = 0;
  int       held_lost_in_l1 = 0;

  command_t engine [$];

  // register file
  int       file_saves [$];
  bit       file_active = 1'b0;
  int       file_count = 0;
  int       file_register = 0;
  bit       file_half = 1'b0;

  // restore stream source
  command_t stream_images [$];
  bit       stream_active = 1'b0;
  command_t stream_image;
  int       stream_beat = 0;

  // save stream receiver
  int       receiver_owed = 0;
  bit       receiver_fresh = 1'b0;
  bit       held_header = 1'b0;

  // register port requester
  bit           csr_pending = 1'b0;
  logic [11:0]  csr_next_addr = '0;
  logic [31:0]  csr_next_data = '0;
  bit           csr_acked = 1'b0;
  int           csr_ack_cycle = 0;

  // CYCLE NAMES
  function automatic bit reset_low(int number);
    return reset_first >= 0 && number >= reset_first && number < reset_first + reset_edges;
  endfunction

  function automatic int low_cycle(int offset);
    return reset_first + offset;
  endfunction

  function automatic int high_cycle(int offset);
    return reset_first + reset_edges + offset;
  endfunction

  function automatic string cycle_name(int number);
    if (number < reset_first + reset_edges) return $sformatf("L%0d", number - reset_first);
    return $sformatf("E%0d", number - reset_first - reset_edges);
  endfunction

  function automatic void fault(string text);
    $display("RESET-READY granule %0d FAIL %s (%s)", GRANULE, text, trial_label);
    failures++;
  endfunction

  function automatic void fail(string text);
    fault(text);
    check_failures[check]++;
  endfunction

  // DATA
  // Registers cycle through zero, uniform and packed.
  function automatic logic [511:0] register_beat(int number, bit half);
    logic [511:0] beat;
    beat = '0;
    for (int lane = 0; lane < 16; lane++) begin
      int whole_lane;
      whole_lane = 16 * half + lane;
      case (number % 3)
        0: beat[32*lane +: 32] = 32'd0;
        1: beat[32*lane +: 32] = 32'(number + 1);
        default: beat[32*lane +: 32] = (whole_lane % 3 == 0) ? 32'd0 : 32'((number << 8) | whole_lane);
      endcase
    end
    return beat;
  endfunction

  function automatic int image_tables(int count);
    return (count + TABLE_ENTRIES - 1) / TABLE_ENTRIES;
  endfunction

  // The image holds packed registers with every word stored, and its beats are the header, the table and
  // then the payload.
  function automatic int image_beats(int count);
    return 1 + image_tables(count) + (count * UNITS + BEAT_WORDS - 1) / BEAT_WORDS;
  endfunction

  function automatic logic [511:0] image_beat(command_t image, int index);
    logic [511:0] beat;
    int           words;
    beat = '0;
    words = image.count * UNITS;
    if (index == 0) begin
      beat[7:0] = 8'(GRANULE);
      beat[13:8] = 6'(image.warp);
      beat[24:16] = 9'(image.count);
      beat[45:32] = 14'(words);
      beat[57:48] = 10'((words + BEAT_WORDS - 1) / BEAT_WORDS);
    end else if (index <= image_tables(image.count)) begin
      for (int entry = 0; entry < TABLE_ENTRIES; entry++) begin
        if ((index - 1) * TABLE_ENTRIES + entry < image.count) begin
          beat[entry*DESC_WIDTH +: DESC_WIDTH] = {2'b10, {UNITS{1'b1}}};
        end
      end
    end else begin
      for (int word = 0; word < BEAT_WORDS; word++) begin
        beat[word*GRANULE +: GRANULE] = GRANULE'(64 * index + word + 1);
      end
    end
    return beat;
  endfunction

  // OBSERVE
  // Outputs and the bench's own inputs of the cycle that ended at this edge
  function automatic void observe(int seen);
    bit ready [PORTS];
    ready[CMD] = cmd_ready;
    ready[RR] = rr_ready;
    ready[RS] = rs_ready;

    // ready outputs around a watched reset
    if (watching) begin
      for (int port = 0; port < PORTS; port++) begin
        if (ready[port] === 1'b1 && seen == low_cycle(1)) high_in_l1[port]++;
        if (ready[port] !== 1'b0 && seen >= low_cycle(2) && seen <= high_cycle(2)) begin
          fault($sformatf("%s %s in cycle %s", PORT_NAMES[port], (ready[port] === 1'b1) ? "high" : "unknown",
                          cycle_name(seen)));
          window_high[port] = 1'b1;
        end
      end
    end

    // completions, in command order
    if (cmd_done === 1'b1) begin
      if (engine.size() == 0) begin
        fail($sformatf("cmd_done with no command in the engine in cycle %s", cycle_name(seen)));
      end else begin
        command_t done;
        done = engine.pop_front();
        if (done.held) begin
          held_done++;
          if (!held_header) fail("cmd_done of the held save before its header beat");
        end
      end
    end
    if (reset_first >= 0 && seen == low_cycle(2)) engine.delete();

    // command handshake
    if (cmd_valid && cmd_ready === 1'b1) begin
      bit lost;
      lost = reset_first >= 0 && seen >= low_cycle(0) && seen <= high_cycle(1);
      source_taken = seen;
      if (source_command.held) begin
        if (source_retry_l1 && seen == low_cycle(1)) begin
          held_lost_in_l1++;
        end else begin
          held_taken.push_back(seen);
          source_pending = 1'b0;
        end
      end else begin
        source_pending = 1'b0;
      end
      if (!lost) begin
        engine.push_back(source_command);
        if (source_command.restore) stream_images.push_back(source_command);
        else file_saves.push_back(source_command.count);
      end
    end

    // register read beats
    if (rr_valid && rr_ready === 1'b1) begin
      file_half = !file_half;
      if (!file_half) file_register++;
      if (file_register == file_count) file_active = 1'b0;
    end

    // restore stream beats
    if (rs_valid && rs_ready === 1'b1) begin
      stream_beat++;
      if (stream_beat == image_beats(stream_image.count)) stream_active = 1'b0;
    end

    // save stream beats, drained at once
    if (sv_valid === 1'b1) begin
      receiver_owed++;
      if (sv_addr === SAVE_BASE + 40'(HELD_WARP * WARP_STRIDE) && sv_data[7:0] === 8'(GRANULE)
          && sv_data[13:8] === 6'(HELD_WARP) && sv_data[24:16] === 9'(HELD_COUNT))
        held_header = 1'b1;
    end

    // register port
    if (csr_req && csr_ack === 1'b1) begin
      csr_pending = 1'b0;
      csr_acked = 1'b1;
      csr_ack_cycle = seen;
    end
  endfunction

  // DRIVE
  // Inputs of the cycle that starts at this edge. Peers that share rst_n drop their work while it is low.
  function automatic void drive(int number);
    bit low;
    low = reset_low(number);
    rst_n <= !low;

    cmd_valid <= source_pending && number >= source_from;
    cmd_restore <= source_command.restore;
    cmd_warp <= 6'(source_command.warp);
    cmd_count <= 9'(source_command.count);

    if (low) begin
      file_saves.delete();
      file_active = 1'b0;
    end else if (!file_active && file_saves.size() > 0) begin
      file_count = file_saves.pop_front();
      file_register = 0;
      file_half = 1'b0;
      file_active = 1'b1;
    end
    rr_valid <= file_active;
    rr_index <= 8'(file_register);
    rr_data <= register_beat(file_register, file_half);

    if (low) begin
      stream_images.delete();
      stream_active = 1'b0;
    end else if (!stream_active && stream_images.size() > 0) begin
      stream_image = stream_images.pop_front();
      stream_beat = 0;
      stream_active = 1'b1;
    end
    rs_valid <= stream_active;
    rs_data <= stream_active ? image_beat(stream_image, stream_beat) : '0;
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
    csr_write <= 1'b1;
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
  // A step changes the bench state after an edge, so it acts from the next cycle on.
  task automatic csr_write_word(logic [11:0] address, logic [31:0] value);
    int start;
    csr_pending = 1'b1;
    csr_acked = 1'b0;
    csr_next_addr = address;
    csr_next_data = value;
    start = cycle;
    while (!csr_acked && cycle < start + ACK_LIMIT) tick();
    if (!csr_acked) begin
      fail($sformatf("write to 0x%03h not acknowledged within %0d cycles", address, ACK_LIMIT));
      csr_pending = 1'b0;
    end
  endtask

  task automatic configure();
    csr_write_word(ADDRESS_SAVE_BASE_LO, SAVE_BASE[31:0]);
    csr_write_word(ADDRESS_SAVE_BASE_HI, 32'(SAVE_BASE[39:32]));
    csr_write_word(ADDRESS_CTRL, 32'd1);
  endtask

  task automatic schedule_reset(int first, int edges);
    reset_first = first;
    reset_edges = edges;
  endtask

  task automatic present(bit restore, int warp, int count, int from, bit held);
    source_command = '{restore: restore, warp: warp, count: count, held: held};
    source_from = from;
    source_pending = 1'b1;
    source_taken = -1;
  endtask

  task automatic present_and_wait(bit restore, int warp, int count);
    present(restore, warp, count, cycle + 1, 1'b0);
    while (source_pending && cycle < source_from + TAKE_LIMIT) tick();
    if (source_pending) begin
      fail($sformatf("%s of warp %0d not taken within %0d cycles", restore ? "restore" : "save", warp, TAKE_LIMIT));
      source_pending = 1'b0;
      source_taken = cycle;
    end
  endtask

  // A plain reset leaves no work of an earlier trial behind. Only a trial's own reset is watched.
  task automatic restart();
    watching = 1'b0;
    source_pending = 1'b0;
    schedule_reset(cycle + 1, 4);
    run_to(high_cycle(2));
    configure();
  endtask

  task automatic watch_reset(int first, int edges, string label);
    trial_label = label;
    schedule_reset(first, edges);
    watching = 1'b1;
    trials++;
    for (int port = 0; port < PORTS; port++) window_high[port] = 1'b0;
  endtask

  task automatic close_trial();
    for (int port = 0; port < PORTS; port++) high_in_window[port] += window_high[port];
  endtask

  // COMMAND CHECK
  // The command source does not share rst_n. A save presented from L1 is held through the reset and
  // must be taken after E2 and completed once. Presented from L0, it is taken in L1 and lost, as the
  // Interface specification allows, and the source presents it again from L2.
  task automatic command_trial(int number, bit from_l0, int load, int offset, int edges);
    int    start;
    int    anchor;
    string loaded;
    check = CMD;
    restart();
    anchor = csr_ack_cycle;
    loaded = $sformatf("no command in the engine, L0 %0d cycles after the CTRL acknowledge", offset);
    if (load == 1) begin
      present_and_wait(1'b0, 7, 12);
      anchor = source_taken;
      loaded = $sformatf("a save of warp 7 in the engine, L0 %0d cycles after its handshake", offset);
    end
    if (load == 2) begin
      present_and_wait(1'b1, 4, 8);
      anchor = source_taken;
      loaded = $sformatf("a restore of warp 4 in the engine, L0 %0d cycles after its handshake", offset);
    end
    watch_reset(anchor + offset, edges, $sformatf("command trial %0d, save presented from %s, %s, %0d edges low",
                                                        number, from_l0 ? "L0" : "L1", loaded, edges));
    held_taken.delete();
    held_done = 0;
    held_header = 1'b0;
    held_lost_in_l1 = 0;
    present(1'b0, HELD_WARP, HELD_COUNT, from_l0 ? low_cycle(0) : low_cycle(1), 1'b1);
    source_retry_l1 = from_l0;
    held_trials++;

    // reset and restart of the register port
    run_to(high_cycle(1));
    configure();
    start = cycle;
    while (source_pending && cycle < start + TAKE_LIMIT) tick();
    run_to(high_cycle(2) + 1);
    close_trial();
    start = cycle;
    while (held_done == 0 && cycle < start + DONE_LIMIT) tick();
    start = cycle;
    while (cycle < start + QUIET_CYCLES) tick();
    source_retry_l1 = 1'b0;

    // outcome
    if (from_l0 && held_lost_in_l1 != 1) fail($sformatf("held save presented from L0 taken %0d times in L1", held_lost_in_l1));
    foreach (held_taken[index]) begin
      if (held_taken[index] <= high_cycle(2)) fail($sformatf("held save taken in cycle %s", cycle_name(held_taken[index])));
    end
    if (held_taken.size() == 0) fail($sformatf("held save not taken within %0d cycles of E2", TAKE_LIMIT));
    if (held_taken.size() > 1) fail($sformatf("held save taken %0d times", held_taken.size()));
    if (held_done == 0) fail($sformatf("held save has no cmd_done within %0d cycles", DONE_LIMIT));
    if (held_done > 1) fail($sformatf("held save has %0d cmd_done pulses", held_done));
    if (held_taken.size() == 1 && held_taken[0] > high_cycle(2)) held_taken_after_e2++;
    if (held_done == 1 && held_taken.size() == 1) held_done_once++;
  endtask

  // REGISTER READ CHECK
  // A save of eight registers is taking beats when the reset starts. The register file withdraws
  // rr_valid from L0.
  task automatic register_trial(int number, int offset, int edges);
    check = RR;
    restart();
    present_and_wait(1'b0, 5, 8);
    watch_reset(source_taken + offset, edges, $sformatf("register trial %0d, save of warp 5, L0 %0d cycles after its handshake, %0d edges low",
                                                         number, offset, edges));
    run_to(high_cycle(2) + 2);
    close_trial();
  endtask

  // RESTORE STREAM CHECK
  // A restore of sixteen packed registers is on the restore stream when the reset starts. The source
  // withdraws rs_valid from L0.
  task automatic stream_trial(int number, int offset, int edges);
    check = RS;
    restart();
    present_and_wait(1'b1, 3, 16);
    watch_reset(source_taken + offset, edges, $sformatf("stream trial %0d, restore of warp 3, L0 %0d cycles after its handshake, %0d edges low",
                                                         number, offset, edges));
    run_to(high_cycle(2) + 2);
    close_trial();
  endtask

  // RESULTS
  function automatic void report();
    for (int port = 0; port < PORTS; port++) begin
      bit    pass;
      string extra;
      pass = high_in_l1[port] > 0 && high_in_window[port] == 0 && check_failures[port] == 0;
      extra = "";
      if (port == CMD) begin
        pass = pass && held_taken_after_e2 == held_trials && held_done_once == held_trials;
        extra = $sformatf(" held_saves %0d taken_after_E2 %0d done_once %0d", held_trials, held_taken_after_e2,
                          held_done_once);
      end
      if (high_in_l1[port] == 0) begin
        trial_label = "all trials";
        fault($sformatf("%s never high in cycle L1, so the check did not exercise it", PORT_NAMES[port]));
      end
      $display("RESET-READY granule %0d %s trials %0d high_in_L1 %0d high_in_L2_to_E2 %0d%s %s", GRANULE,
               PORT_NAMES[port], trials, high_in_l1[port], high_in_window[port], extra, pass ? "PASS" : "FAIL");
    end
    $display("RESET-READY granule %0d cycles %0d failures %0d", GRANULE, cycle, failures);
  endfunction

  // Offsets of L0 from the handshake, at least 2 as the bench sees a handshake one edge late
  localparam int IDLE_OFFSETS [3] = '{2, 3, 5};
  localparam int LOADED_OFFSETS [5] = '{2, 4, 7, 11, 17};
  localparam int REGISTER_OFFSETS = 25;
  localparam int STREAM_OFFSETS = 32;

  initial begin
    int number;
    finished = 1'b0;
    number = 0;
    for (int from_l0 = 0; from_l0 < 2; from_l0++) begin
      for (int index = 0; index < 3; index++) begin
        command_trial(number, from_l0, 0, IDLE_OFFSETS[index], 4 + number % 3);
        number++;
      end
      for (int load = 1; load <= 2; load++) begin
        for (int index = 0; index < 5; index++) begin
          command_trial(number, from_l0, load, LOADED_OFFSETS[index], 4 + number % 3);
          number++;
        end
      end
    end
    for (int index = 0; index < REGISTER_OFFSETS; index++) register_trial(index, 2 + index, 4 + index % 3);
    for (int index = 0; index < STREAM_OFFSETS; index++) stream_trial(index, 2 + 2 * index, 4 + index % 3);
    report();
    finished = 1'b1;
  end

endmodule

module reset_ready_tb;

  logic finished_32;
  logic finished_64;

  reset_ready_bench #(.GRANULE(32)) u_granule_32 (.finished(finished_32));
  reset_ready_bench #(.GRANULE(64)) u_granule_64 (.finished(finished_64));

  initial begin
    wait (finished_32 === 1'b1 && finished_64 === 1'b1);
    $display("RESET-READY END");
    $finish;
  end

endmodule
