  // workload
  function automatic page_desc workload_page(int p);
    int other = 1 - p;
    int pick = -1;
    if (workload_pages_left <= 0) return null;
    for (int k = 0; k < NUM_SLOTS; k++) begin
      int s = (workload_last_slot[p] + k) % NUM_SLOTS;
      if (applicable(s) && workload_quota[s] > 0 && claim[s] != other && blocked[s] == 0) begin
        pick = s;
        break;
      end
    end
    if (pick < 0) return null;
    workload_quota[pick]--;
    workload_pages_left--;
    claim[pick] = p;
    workload_last_slot[p] = pick;
    return new_page(pick, PAGE_BEATS);
  endfunction

  task automatic test_workload();
    int pages_per_stripe = 4;
    int epoch = 0;
    longint start_cycle;
    if (!$value$plusargs("pages=%d", workload_pages_total)) workload_pages_total = 24;
    workload_pages_left = workload_pages_total;

    // the window runs from the first beat of the fifth page to the first beat of the second-to-last
    // page, so that both ports have a page waiting throughout and several drains fall inside it
    window_first_page = 4;
    window_last_page = workload_pages_total - 2;

    for (int s = 0; s < NUM_SLOTS; s++) begin
      open_slot(s, 8'h40 + epoch, 16'h1000 + epoch, pages_per_stripe);
      epoch++;
    end
    start_cycle = cycle;
    workload_last_slot[HOST] = 0;
    workload_last_slot[GC] = 1;
    port_auto[HOST] = 1'b1;
    port_auto[GC] = 1'b1;

    // reopen drained slots while pages remain
    while (pages_finished[HOST] + pages_finished[GC] < workload_pages_total) begin
      @(negedge clk);
      for (int s = 0; s < NUM_SLOTS; s++) begin
        if (slot_state[s] != STATE_DRAINED) continue;
        release_slot(s);
        if (workload_pages_left > 0) begin
          open_slot(s, 8'h40 + epoch, 16'h1000 + epoch, pages_per_stripe);
          epoch++;
        end
      end
    end
    port_auto[HOST] = 1'b0;
    port_auto[GC] = 1'b0;
    settle_all_slots();
    report_rate("ingress_gbps", window_first_page, window_last_page);
    if (window_end_beats - window_start_beats != window_end_cycle - window_start_cycle)
      fail($sformatf("ingress lost %0d cycles with both ports waiting", (window_end_cycle - window_start_cycle) - (window_end_beats - window_start_beats)));
    $display("FIGURE cycles %0d", cycle - start_cycle);
    $display("FIGURE workload_window_start_ns %.3f", window_start_ns);
    $display("FIGURE workload_window_end_ns %.3f", window_end_ns);
    check_counters();
  endtask

  function automatic page_desc full_rate_page(page_desc page);
    page.full_rate = 1'b1;
    return page;
  endfunction

  // patching pages
  task automatic test_patch();
    int pages = 0;
    logic [63:0] response;
    for (int s = 0; s < NUM_SLOTS; s++) open_slot(s, 8'h20 + s, 16'h0100 + s, 512);

    // every ordered pair, back to back on gc, host idle
    for (int s = 0; s < NUM_SLOTS; s++)
      for (int p = 0; p < NUM_SLOTS; p++)
        if (p != s) begin
          queue_page(GC, patch_page(s, p, 16'h0100 + p, PAGE_BEATS));
          pages++;
        end
    window_first_page = 1;
    window_last_page = pages - 1;
    wait_ports_idle(100000);
    report_rate("patch_gbps", window_first_page, window_last_page);

    // remove pages with a patch, and host pages beside them
    begin
      page_desc page = patch_page(0, 1, 16'h0101, 64);
      page.remove = 1'b1;
      page.offsets.delete();
      for (int i = 0; i < 64; i++) page.offsets.push_back(rand_range(0, PAGE_BEATS - 1));
      queue_page(GC, page);
      queue_page(HOST, random_offsets_page(1, 40));
      queue_page(GC, patch_page(2, 1, 16'h0101, 48));
    end
    wait_ports_idle(100000);
    check_slot_registers(0, STATE_OPEN, 1'b0);
    check_slot_registers(1, STATE_OPEN, 1'b0);

    // stale patch after the patch slot was reused, taken at one beat per cycle
    close_slot(1);
    wait_slot_state(1, STATE_DRAINED, 20000);
    release_slot(1);
    open_slot(1, 8'h31, 16'h0201, 512);
    queue_page(GC, full_rate_page(patch_page(0, 1, 16'h0101, 64)));
    wait_ports_idle(100000);
    check_slot_registers(1, STATE_OPEN, 1'b0);

    // stripe mismatch, patch slot equal to the slot, out of range and free
    queue_page(GC, full_rate_page(patch_page(2, 3, 16'h7777, 32)));
    queue_page(GC, full_rate_page(patch_page(2, 2, 16'h0102, 32)));
    queue_page(GC, full_rate_page(patch_page(2, 6, 16'h0106, 32)));
    wait_ports_idle(100000);
    close_slot(3);
    wait_slot_state(3, STATE_DRAINED, 20000);
    release_slot(3);
    queue_page(GC, full_rate_page(patch_page(2, 3, 16'h0103, 32)));
    wait_ports_idle(100000);
    check_counters();
    if (full_rate_pages != 5) fail($sformatf("%0d of 5 pages with a skipped patch were timed", full_rate_pages));
    $display("skipped patches: %0d pages timed", full_rate_pages);

    // patch slot with a close pending behind a paused host page
    open_slot(3, 8'h33, 16'h0203, 512);
    queue_page(HOST, new_page(3, 100));
    wait_port_beats(HOST, 50);
    pause_port(HOST);
    close_slot(3);
    queue_page(GC, patch_page(2, 3, 16'h0203, 32));
    cycles(40);
    port_pause[HOST] = 1'b0;
    wait_ports_idle(100000);
    wait_slot_state(3, STATE_DRAINED, 20000);
    release_slot(3);

    // a patch that brings the patch slot to its expected count closes it
    open_slot(3, 8'h34, 16'h0204, 1023);
    queue_page(GC, patch_page(2, 3, 16'h0204, PAGE_BEATS));
    wait_ports_idle(100000);
    wait_slot_state(3, STATE_DRAINED, 20000);
    release_slot(3);
    check_counters();

    settle_all_slots();
    check_counters();
    relocation_to_closed_slot();
    check_counters();
  endtask

  function automatic logic [31:0] count_word(int expected, int received);
    return {6'd0, 10'(expected), 6'd0, 10'(received)};
  endfunction

  task automatic expect_relocation_counts(input int dropped_pages, input int skipped, input int slot_0_count);
    expect_register(REG_COUNTERS + 12'(4 * COUNTER_ERR_SLOT), dropped_pages * PAGE_BEATS, 32'hFFFF_FFFF);
    expect_register(REG_COUNTERS + 12'(4 * COUNTER_PATCH_SKIPPED), skipped, 32'hFFFF_FFFF);
    expect_register(REG_SLOT_COUNT, count_word(512, slot_0_count), 32'hFFFF_FFFF);
    check_slot_registers(0, STATE_OPEN, 1'b0);
  endtask

  // a relocated page whose destination slot is not OPEN is dropped whole, its patch with it; sent again to an OPEN
  // slot, the same page is removed from the patch slot
  task automatic relocation_to_closed_slot();
    page_desc held;
    page_desc relocated;
    open_slot(0, 8'h2A, 100, 512);
    open_slot(2, 8'h2C, 16'h0402, 512);
    queue_page(HOST, new_page(0, PAGE_BEATS));
    queue_page(HOST, random_offsets_page(0, 64));
    wait_ports_idle(10000);
    clear_counter(COUNTER_ERR_SLOT);
    clear_counter(COUNTER_PATCH_SKIPPED);
    full_rate_pages = 0;

    // destination FREE, taken at one beat per cycle
    queue_page(GC, full_rate_page(patch_page(1, 0, 100, PAGE_BEATS)));
    wait_ports_idle(10000);
    cycles(SETTLE);
    expect_relocation_counts(1, 1, 2);
    if (full_rate_pages != 1) fail("relocated page to a FREE slot was not timed");

    // destination closed just before the page
    open_slot(1, 8'h2B, 16'h0401, 512);
    queue_page(HOST, random_offsets_page(1, 16));
    wait_ports_idle(10000);
    close_slot(1);
    queue_page(GC, patch_page(1, 0, 100, PAGE_BEATS));
    wait_ports_idle(10000);
    cycles(SETTLE);
    expect_relocation_counts(2, 2, 2);
    wait_slot_state(1, STATE_DRAINED, 20000);
    release_slot(1);

    // destination with a CLOSE pending behind a host page that stops in mid-page
    open_slot(1, 8'h2D, 16'h0403, 512);
    held = new_page(1, 100);
    held.stop_at = 50;
    queue_page(HOST, held);
    while (!(port_page[HOST] == held && port_beat[HOST] == 50 && !port_presenting[HOST] && !port_accepted[HOST])) @(negedge clk);
    cycles(SETTLE);
    close_slot(1);
    check_slot_registers(1, STATE_OPEN, 1'b1);
    relocated = patch_page(1, 0, 100, PAGE_BEATS);
    queue_page(GC, relocated);
    cycles(40);
    held.stop_at = -1;
    wait_ports_idle(10000);
    cycles(SETTLE);
    if (relocated.first_cycle < 0 || relocated.first_cycle > held.last_cycle)
      fail("relocated page did not start while the host page held slot 1");
    expect_relocation_counts(3, 3, 2);
    wait_slot_state(1, STATE_DRAINED, 20000);
    release_slot(1);

    // the same page to slot 2, OPEN
    queue_page(GC, patch_page(2, 0, 100, PAGE_BEATS));
    wait_ports_idle(10000);
    cycles(SETTLE);
    expect_relocation_counts(3, 3, 1);
    expect_register(REG_SLOT_COUNT + 12'(4 * 2), count_word(512, 1), 32'hFFFF_FFFF);
    check_counters();

    // slot 0's parity holds the host pages and the applied patch alone
    close_slot(0);
    close_slot(2);
    wait_quiet(20000);
    release_slot(0);
    release_slot(2);
  endtask

  // same word at short distances
  function automatic page_desc hit_page(int s, int word, int distance, bit by_gap);
    page_desc page = new_page(s, 0);
    page.offsets.push_back(word);
    page.gaps.push_back(0);
    if (by_gap) begin
      page.offsets.push_back(word);
      page.gaps.push_back(distance);
    end else begin
      for (int i = 0; i < distance; i++) begin
        page.offsets.push_back((word + 1 + i) % PAGE_BEATS);
        page.gaps.push_back(0);
      end
      page.offsets.push_back(word);
      page.gaps.push_back(0);
    end
    return page;
  endfunction

  task automatic ready_independence_check(input int count);
    for (int i = 0; i < count && !finished; i++) begin
      bit host_before;
      bit gc_before;
      bit cmd_before;
      @(negedge clk);
      #(clk_period_ns * 0.1);
      host_before = host_tready;
      gc_before = gc_tready;
      cmd_before = cmd_ready;
      host_tvalid = ~host_tvalid;
      gc_tvalid = ~gc_tvalid;
      cmd_valid = ~cmd_valid;
      #(clk_period_ns * 0.05);
      if (host_tready != host_before || gc_tready != gc_before || cmd_ready != cmd_before)
        fail("tready or cmd_ready follows the same cycle's valid");
      host_tvalid = ~host_tvalid;
      gc_tvalid = ~gc_tvalid;
      cmd_valid = ~cmd_valid;
      cycles(rand_range(3, 40));
    end
  endtask

  task automatic hazard_pair(input int first_port, input int s, input int word, input int distance, input bit patch);
    int second_port = 1 - first_port;
    int finished_before = pages_finished[first_port];
    page_desc first = new_page(s, 0);
    page_desc second;
    first.offsets.push_back((word + 3) % PAGE_BEATS);
    first.offsets.push_back(word);
    if (first_port == GC && patch) begin
      first.patch = 1'b1;
      first.patch_slot = (s + 1) % NUM_SLOTS;
      first.patch_stripe = 16'h0300 + first.patch_slot;
    end
    queue_page(first_port, first);
    while (pages_finished[first_port] == finished_before) @(negedge clk);
    second = new_page(patch && first_port == GC ? (s + 1) % NUM_SLOTS : s, 0);
    if (second_port == GC && patch) begin
      second.slot = (s + 1) % NUM_SLOTS;
      second.patch = 1'b1;
      second.patch_slot = s;
      second.patch_stripe = 16'h0300 + s;
    end
    second.offsets.push_back(word);
    second.offsets.push_back((word + 5) % PAGE_BEATS);
    second.gaps.push_back(distance);
    queue_page(second_port, second);
    wait_ports_idle(20000);
  endtask

  task automatic test_hazard();
    for (int s = 0; s < NUM_SLOTS; s++) open_slot(s, 8'h50 + s, 16'h0300 + s, 512);
    fork
      ready_independence_check(60);
    join_none

    for (int distance = 0; distance <= 9; distance++) begin
      int word = rand_range(0, PAGE_BEATS - 1);

      // within one page, by other beats and by tvalid gaps
      queue_page(HOST, hit_page(0, word, distance, 1'b0));
      queue_page(GC, hit_page(1, word, distance, 1'b1));
      wait_ports_idle(20000);

      // one bank, two words
      begin
        page_desc page = new_page(2, 0);
        page.offsets.push_back(word);
        for (int i = 0; i < distance; i++) page.offsets.push_back((word + 1 + i) % PAGE_BEATS);
        page.offsets.push_back((word + NUM_BANKS) % PAGE_BEATS);
        page.offsets.push_back(word);
        queue_page(HOST, page);
      end

      // patching pages on both of their words
      begin
        page_desc page = hit_page(2, word, distance, distance % 2 == 1);
        page.patch = 1'b1;
        page.patch_slot = 3;
        page.patch_stripe = 16'h0303;
        queue_page(GC, page);
      end
      wait_ports_idle(20000);

      // from one port to the other
      hazard_pair(HOST, 0, word, distance, 1'b0);
      hazard_pair(GC, 1, word, distance, 1'b0);
      hazard_pair(GC, 2, word, distance, 1'b1);
      hazard_pair(HOST, 3, word, distance, 1'b1);
    end

    // pages whose offsets repeat and jump, on both ports at once
    for (int round = 0; round < 24; round++) begin
      for (int p = 0; p < 2; p++) begin
        page_desc page = new_page(rand_range(0, NUM_SLOTS - 1), 0);
        int base = rand_range(0, PAGE_BEATS - 1);
        int length = rand_range(8, 96);
        for (int i = 0; i < length; i++) begin
          case (rand_range(0, 3))
            0: page.offsets.push_back(base);
            1: page.offsets.push_back((base + NUM_BANKS * rand_range(0, 3)) % PAGE_BEATS);
            2: page.offsets.push_back((base + rand_range(0, 9)) % PAGE_BEATS);
            default: page.offsets.push_back(rand_range(0, PAGE_BEATS - 1));
          endcase
          page.gaps.push_back(chance(70) ? 0 : rand_range(1, 9));
        end
        if (p == GC && chance(50)) begin
          page.patch = 1'b1;
          page.patch_slot = (page.slot + rand_range(1, NUM_SLOTS - 1)) % NUM_SLOTS;
          page.patch_stripe = 16'h0300 + page.patch_slot;
        end
        if (chance(30)) page.remove = 1'b1;
        queue_page(p, page);
      end
      if (round % 4 == 3) wait_ports_idle(40000);
    end
    wait_ports_idle(40000);
    settle_all_slots();
    check_counters();
  endtask

  // commands in every state
  task automatic status_expect(input logic [31:0] expected, input logic [31:0] mask);
    expect_register(REG_STATUS, expected, mask);
  endtask

  task automatic unguarded_command(input logic [63:0] word, input int allowed);
    int waited = 0;
    while (cmd_busy) @(negedge clk);
    cmd_busy = 1'b1;
    cmd_lost = 1'b0;
    cmd_response_flag = 1'b0;
    cmd_request_allowed = allowed;
    cmd_request_word = word;
    cmd_request = 1'b1;
    while (!cmd_response_flag && !cmd_lost && waited < 100000) begin
      @(negedge clk);
      waited++;
    end
    if (!cmd_response_flag && !cmd_lost) fail($sformatf("no response to command %h", word));
    cmd_response_flag = 1'b0;
    cmd_busy = 1'b0;
  endtask

  task automatic test_commands();
    logic [63:0] word;
    logic [63:0] response;
    longint take_mark;

    // FREE
    for (int s = 0; s < NUM_SLOTS; s++) check_slot_registers(s, STATE_FREE, 1'b0);
    expect_command(OP_CLOSE, 0, 0, 0, 0, KIND_REFUSED, STATE_FREE);
    expect_command(OP_RELEASE, 0, 0, 0, 0, KIND_REFUSED, STATE_FREE);
    expect_command(OP_OPEN, 0, 8'h11, 16'h2222, 0, KIND_REFUSED, STATE_FREE);
    for (int s = NUM_SLOTS; s < 8; s++) begin
      expect_command(OP_OPEN, s, 8'h11, 16'h2222, 3, KIND_REFUSED, 0);
      expect_command(OP_CLOSE, s, 0, 0, 0, KIND_REFUSED, 0);
      expect_command(OP_RELEASE, s, 0, 0, 0, KIND_REFUSED, 0);
    end
    for (int op = 0; op < 16; op++)
      if (op < OP_OPEN || op > OP_RELEASE) expect_command(op, 1, 8'h12, 16'h3333, 4, KIND_REFUSED, STATE_FREE);

    // reserved fields are ignored
    word = command_word(OP_OPEN, 0, 8'h11, 16'h2222, 3, 16'hBEEF);
    word[7] = 1'b1;
    word[47:42] = 6'h3F;
    command(word, 1 << STATE_FREE, response);
    check_slot_registers(0, STATE_OPEN, 1'b0);

    // OPEN, not held
    expect_command(OP_OPEN, 0, 8'h13, 16'h4444, 3, KIND_REFUSED, STATE_OPEN);
    queue_page(HOST, random_offsets_page(0, 24));
    wait_ports_idle(10000);
    close_slot(0);
    wait_slot_state(0, STATE_DRAINED, 20000);
    check_slot_registers(0, STATE_DRAINED, 1'b0);
    expect_command(OP_OPEN, 0, 8'h13, 16'h4444, 3, KIND_REFUSED, STATE_DRAINED);
    expect_command(OP_CLOSE, 0, 0, 0, 0, KIND_REFUSED, STATE_DRAINED);
    expect_command(OP_RELEASE, 0, 0, 0, 0, KIND_ACK, STATE_DRAINED);
    check_slot_registers(0, STATE_FREE, 1'b0);

    // RELEASE of an open slot aborts it, and the words are zero afterwards
    open_slot(1, 8'h21, 16'h5555, 9);
    queue_page(HOST, new_page(1, PAGE_BEATS));
    queue_page(GC, random_offsets_page(1, 30));
    wait_ports_idle(10000);
    check_slot_registers(1, STATE_OPEN, 1'b0);
    expect_command(OP_RELEASE, 1, 0, 0, 0, KIND_ACK, STATE_OPEN);
    wait_slot_state(1, STATE_FREE, 20000);
    open_slot(1, 8'h22, 16'h5556, 9);
    close_slot(1);
    wait_slot_state(1, STATE_DRAINED, 20000);
    release_slot(1);

    // OPEN and held: CLOSE is pending, and every command is refused while it is
    open_slot(2, 8'h31, 16'h6666, 5);
    queue_page(HOST, new_page(2, PAGE_BEATS));
    wait_port_beats(HOST, 100);
    pause_port(HOST);
    status_expect(32'h0000_0081, 32'hFFFF_FF8F);
    check_slot_registers(2, STATE_OPEN, 1'b1);
    expect_command(OP_OPEN, 2, 8'h31, 16'h6666, 5, KIND_REFUSED, STATE_OPEN);
    close_slot(2);
    check_slot_registers(2, STATE_OPEN, 1'b1);
    expect_command(OP_OPEN, 2, 8'h31, 16'h6666, 5, KIND_REFUSED, STATE_OPEN);
    expect_command(OP_CLOSE, 2, 0, 0, 0, KIND_REFUSED, STATE_OPEN);
    expect_command(OP_RELEASE, 2, 0, 0, 0, KIND_REFUSED, STATE_OPEN);
    cycles(700);
    port_pause[HOST] = 1'b0;
    wait_ports_idle(10000);
    wait_slot_state(2, STATE_DRAINED, 20000);
    release_slot(2);

    // RELEASE pending behind a paused page
    open_slot(2, 8'h32, 16'h6667, 5);
    queue_page(HOST, new_page(2, 200));
    wait_port_beats(HOST, 80);
    pause_port(HOST);
    expect_command(OP_RELEASE, 2, 0, 0, 0, KIND_ACK, STATE_OPEN);
    check_slot_registers(2, STATE_OPEN, 1'b1);
    expect_command(OP_CLOSE, 2, 0, 0, 0, KIND_REFUSED, STATE_OPEN);
    cycles(700);
    port_pause[HOST] = 1'b0;
    wait_ports_idle(10000);
    wait_slot_state(2, STATE_FREE, 20000);

    // CLOSE and RELEASE of the patch slot of a paused patching page
    open_slot(0, 8'h41, 16'h7770, 9);
    open_slot(3, 8'h43, 16'h7773, 9);
    queue_page(GC, patch_page(0, 3, 16'h7773, PAGE_BEATS));
    wait_port_beats(GC, 200);
    pause_port(GC);
    close_slot(3);
    check_slot_registers(3, STATE_OPEN, 1'b1);
    cycles(700);
    port_pause[GC] = 1'b0;
    wait_ports_idle(10000);
    wait_slot_state(3, STATE_DRAINED, 20000);
    release_slot(3);

    open_slot(1, 8'h51, 16'h7771, 9);
    queue_page(GC, patch_page(0, 1, 16'h7771, 300));
    wait_port_beats(GC, 150);
    pause_port(GC);
    expect_command(OP_RELEASE, 1, 0, 0, 0, KIND_ACK, STATE_OPEN);
    cycles(700);
    port_pause[GC] = 1'b0;
    wait_ports_idle(10000);
    wait_slot_state(1, STATE_FREE, 20000);
    close_slot(0);
    wait_slot_state(0, STATE_DRAINED, 20000);
    release_slot(0);

    // CLOSE pending, then the page end reaches the count: one CLOSED event, cause count
    open_slot(1, 8'h61, 16'h8881, 1);
    queue_page(HOST, new_page(1, 100));
    wait_port_beats(HOST, 40);
    pause_port(HOST);
    close_slot(1);
    port_pause[HOST] = 1'b0;
    wait_ports_idle(10000);
    wait_slot_state(1, STATE_DRAINED, 20000);
    release_slot(1);

    // CLOSE and the page end that reaches the count at nearly the same edge
    for (int delta = -4; delta <= 4; delta++) begin
      page_desc page = new_page(1, 20);
      open_slot(1, 8'h62, 16'h8882 + delta, 1);
      queue_page(HOST, page);
      wait_port_beats(HOST, 8);
      pause_port(HOST);
      cycles(SETTLE + 2);
      fork
        begin
          cycles(12 + delta);
          unguarded_command(command_word(OP_CLOSE, 1, 0, 0, 0, command_id),
                            (1 << STATE_OPEN) | (1 << (8 + STATE_CLOSED)) | (1 << (8 + STATE_DRAINING)));
        end
      join_none
      port_pause[HOST] = 1'b0;
      wait_ports_idle(10000);
      cycles(40);
      wait_slot_state(1, STATE_DRAINED, 20000);
      while (cmd_busy) @(negedge clk);
      release_slot(1);
      command_id++;
    end

    release_beside_count();
    release_at_page_end();
    close_beside_stalled_beat();

    // CLOSED, DRAINING and ABORTING held by a full FIFO
    for (int s = 0; s < NUM_SLOTS; s++) open_slot(s, 8'h70 + s, 16'h9990 + s, 9);
    queue_page(HOST, new_page(0, PAGE_BEATS));
    for (int s = 1; s < NUM_SLOTS; s++) queue_page(GC, random_offsets_page(s, 30));
    wait_ports_idle(10000);
    take_mark = parity_taken;
    parity_take_limit = take_mark;
    close_slot(0);
    cycles(600);
    status_expect(32'h0000_0003, 32'hFFFF_FFFF);
    check_slot_registers(0, STATE_DRAINING, 1'b0);
    expect_command(OP_OPEN, 0, 8'h70, 16'h9990, 9, KIND_REFUSED, STATE_DRAINING);
    expect_command(OP_CLOSE, 0, 0, 0, 0, KIND_REFUSED, STATE_DRAINING);
    expect_command(OP_RELEASE, 0, 0, 0, 0, KIND_REFUSED, STATE_DRAINING);
    close_slot(2);
    close_slot(1);
    cycles(40);
    check_slot_registers(1, STATE_CLOSED, 1'b0);
    check_slot_registers(2, STATE_CLOSED, 1'b0);
    expect_command(OP_OPEN, 1, 8'h71, 16'h9991, 9, KIND_REFUSED, STATE_CLOSED);
    expect_command(OP_CLOSE, 1, 0, 0, 0, KIND_REFUSED, STATE_CLOSED);
    expect_command(OP_RELEASE, 1, 0, 0, 0, KIND_REFUSED, STATE_CLOSED);
    expect_command(OP_RELEASE, 3, 0, 0, 0, KIND_ACK, STATE_OPEN);
    cycles(40);
    check_slot_registers(3, STATE_ABORTING, 1'b0);
    expect_command(OP_OPEN, 3, 8'h73, 16'h9993, 9, KIND_REFUSED, STATE_ABORTING);
    expect_command(OP_CLOSE, 3, 0, 0, 0, KIND_REFUSED, STATE_ABORTING);
    expect_command(OP_RELEASE, 3, 0, 0, 0, KIND_REFUSED, STATE_ABORTING);
    status_expect(32'h0000_0003, 32'hFFFF_FFFF);

    // slot 0 finishes, then the abort goes ahead of slot 1 and slot 1 ahead of slot 2
    parity_take_limit = take_mark + PAGE_BEATS;
    wait_slot_state(0, STATE_DRAINED, 20000);
    cycles(1500);
    check_slot_registers(3, STATE_FREE, 1'b0);
    check_slot_registers(1, STATE_DRAINING, 1'b0);
    check_slot_registers(2, STATE_CLOSED, 1'b0);
    status_expect(32'h0000_0013, 32'hFFFF_FFFF);
    parity_take_limit = -1;
    wait_quiet(20000);
    begin
      int n = out_page_slot_log.size();
      if (n < 3 || out_page_slot_log[n - 3] != 0 || out_page_slot_log[n - 2] != 1 || out_page_slot_log[n - 1] != 2)
        fail("parity pages of slots 0, 1 and 2 did not go out in that order");
    end
    for (int s = 0; s < 3; s++) release_slot(s);

    // responses held back by cmd_rsp_ready, with events queued behind them
    open_slot(0, 8'h80, 16'hAAA0, 2);
    open_slot(1, 8'h81, 16'hAAA1, 2);
    rsp_hold_low = 200;
    close_slot(0);
    rsp_hold_low = 150;
    close_slot(1);
    rsp_ready_percent = 30;
    wait_quiet(20000);
    rsp_ready_percent = 100;
    release_slot(0);
    release_slot(1);

    // a command taken while events wait for cmd_rsp_ready
    open_slot(2, 8'h82, 16'hAAA2, 2);
    close_slot(2);
    rsp_hold_low = 1500;
    cycles(700);
    open_slot(3, 8'h83, 16'hAAA3, 2);
    wait_quiet(20000);
    release_slot(2);
    release_slot(3);

    responses_held_while_all_drain();
    check_counters();
    commands_near_page_ends();
    check_counters();
  endtask

  // slot 0 expects 64 pages and takes five full pages at full rate, on host alone or alternating with gc. A CLOSE or
  // RELEASE of slot 0 is accepted on a chosen edge of page 3, or a few edges after it, so pages 4 and 5 are dropped
  int stream_round = 0;

  task automatic command_near_page_end(input int op, input int expected, input bit alternate, input int gap,
                                       input int beat, input int delay, input bit patch_after);
    page_desc pages[5];
    longint accepted;
    int mark = event_log.size();
    int closed = 0;
    int aborted = 0;
    string name = op == OP_CLOSE ? "CLOSE" : "RELEASE";
    string ports = alternate ? "alternating ports" : "host alone";
    stream_round++;
    open_slot(0, 8'hC4, 16'hC400 + stream_round, expected);
    if (patch_after) open_slot(1, 8'hC5, 16'hC500 + stream_round, 64);
    clear_counter(COUNTER_ERR_SLOT);
    clear_counter(COUNTER_PATCH_SKIPPED);

    for (int i = 0; i < 5; i++) pages[i] = new_page(0, PAGE_BEATS);
    if (gap > 0) pages[3].gaps.push_back(gap);
    if (alternate) begin
      queue_page(HOST, pages[0]);
      wait_port_beats(HOST, 4);
      queue_page(GC, pages[1]);
      queue_page(HOST, pages[2]);
      queue_page(GC, pages[3]);
      queue_page(HOST, pages[4]);
    end else foreach (pages[i]) queue_page(HOST, pages[i]);

    cmd_trigger_page = pages[2];
    cmd_trigger_beat = beat;
    cmd_trigger_delay = delay;
    cmd_trigger_armed = 1'b1;
    unguarded_command(command_word(op, 0, 0, 0, 0, command_id), 1 << STATE_OPEN);
    command_id = (command_id + 7) & 16'hFFFF;
    accepted = cmd_accept_cycle;

    // a patching page whose first beat follows the command
    if (patch_after) queue_page(GC, patch_page(1, 0, 16'hC400 + stream_round, PAGE_BEATS));

    wait_ports_idle(20000);
    wait_slot_state(0, op == OP_CLOSE ? STATE_DRAINED : STATE_FREE, 20000);
    wait_quiet(20000);

    // the command met the page edge it was meant for
    if (beat == PAGE_BEATS - 1 && accepted != pages[2].last_cycle + delay)
      fail($sformatf("%s accepted %0d edges after the last beat of page 3, meant for %0d", name, accepted - pages[2].last_cycle, delay));
    if (beat < PAGE_BEATS - 1 && (accepted <= pages[2].first_cycle || accepted >= pages[2].last_cycle))
      fail($sformatf("%s not accepted within page 3", name));
    $display("%s of slot 0 (expected %0d, %s) at edge %0d after the last beat of page 3, page 4 starting at edge %0d",
             name, expected, ports, accepted - pages[2].last_cycle,
             pages[3].first_cycle - pages[2].last_cycle);

    // pages 1 to 3 alone reach slot 0
    for (int i = mark; i < event_log.size(); i++) begin
      logic [63:0] word = event_log[i];
      if (word[6:4] != 0) continue;
      if (word[3:0] == KIND_CLOSED) begin
        closed++;
        if (!word[7] || word[41:32] != 3) fail($sformatf("CLOSED event %h of slot 0, expected cause command and 3 pages", word));
      end
      if (word[3:0] == KIND_ABORTED) begin
        aborted++;
        if (word[41:32] != 3) fail($sformatf("ABORTED event %h of slot 0, expected 3 pages", word));
      end
    end
    if (op == OP_CLOSE && (closed != 1 || aborted != 0)) fail($sformatf("%0d CLOSED and %0d ABORTED events after a CLOSE", closed, aborted));
    if (op == OP_RELEASE && (closed != 0 || aborted != 1)) fail($sformatf("%0d CLOSED and %0d ABORTED events after a RELEASE", closed, aborted));
    expect_register(REG_COUNTERS + 12'(4 * COUNTER_ERR_SLOT), 2 * PAGE_BEATS, 32'hFFFF_FFFF);
    expect_register(REG_COUNTERS + 12'(4 * COUNTER_PATCH_SKIPPED), patch_after, 32'hFFFF_FFFF);
    check_counters();
    if (slot_state[0] == STATE_DRAINED) release_slot(0);
    settle_all_slots();
  endtask

  task automatic commands_near_page_ends();
    // host alone: in mid-page with a patching page behind, on the last beat of page 3, on the edge after it, and on
    // the first beat of page 4 after a gap of two cycles
    command_near_page_end(OP_CLOSE, 64, 1'b0, 0, 256, 0, 1'b1);
    command_near_page_end(OP_CLOSE, 64, 1'b0, 0, PAGE_BEATS - 1, 0, 1'b0);
    command_near_page_end(OP_CLOSE, 64, 1'b0, 0, PAGE_BEATS - 1, 1, 1'b0);
    command_near_page_end(OP_CLOSE, 64, 1'b0, 2, PAGE_BEATS - 1, 1, 1'b0);
    command_near_page_end(OP_CLOSE, 64, 1'b0, 2, PAGE_BEATS - 1, 3, 1'b0);

    // page 4 waits on gc while page 3 runs on host
    command_near_page_end(OP_CLOSE, 64, 1'b1, 0, 256, 0, 1'b0);
    command_near_page_end(OP_CLOSE, 64, 1'b1, 0, PAGE_BEATS - 1, 0, 1'b0);
    command_near_page_end(OP_CLOSE, 64, 1'b1, 0, PAGE_BEATS - 1, 1, 1'b0);

    command_near_page_end(OP_RELEASE, 64, 1'b0, 0, 256, 0, 1'b0);
    command_near_page_end(OP_RELEASE, 64, 1'b0, 0, PAGE_BEATS - 1, 1, 1'b0);
    command_near_page_end(OP_RELEASE, 64, 1'b1, 0, PAGE_BEATS - 1, 0, 1'b0);

    // a pending RELEASE wins over the count that page 3 reaches
    command_near_page_end(OP_RELEASE, 3, 1'b0, 0, 256, 0, 1'b0);
    command_near_page_end(OP_RELEASE, 3, 1'b1, 0, 256, 0, 1'b0);
  endtask

  // RELEASE pending when the page end reaches the count, on the page slot and on the patch slot
  task automatic release_beside_count();
    open_slot(0, 8'h63, 16'h8890, 9);
    queue_page(HOST, new_page(0, PAGE_BEATS));
    wait_ports_idle(10000);

    // slot 0 stays DRAINING behind a full FIFO, so that the aborting slots wait where they can be read
    parity_take_limit = parity_taken;
    close_slot(0);

    open_slot(2, 8'h64, 16'h8892, 1);
    queue_page(HOST, new_page(2, 120));
    wait_port_beats(HOST, 60);
    pause_port(HOST);
    expect_command(OP_RELEASE, 2, 0, 0, 0, KIND_ACK, STATE_OPEN);
    check_slot_registers(2, STATE_OPEN, 1'b1);
    port_pause[HOST] = 1'b0;
    wait_ports_idle(10000);
    cycles(SETTLE);
    check_slot_registers(2, STATE_ABORTING, 1'b0);

    open_slot(1, 8'h65, 16'h8891, 9);
    open_slot(3, 8'h66, 16'h8893, 1023);
    queue_page(GC, patch_page(1, 3, 16'h8893, 150));
    wait_port_beats(GC, 60);
    pause_port(GC);
    expect_command(OP_RELEASE, 3, 0, 0, 0, KIND_ACK, STATE_OPEN);
    check_slot_registers(3, STATE_OPEN, 1'b1);
    port_pause[GC] = 1'b0;
    wait_ports_idle(10000);
    cycles(SETTLE);
    check_slot_registers(3, STATE_ABORTING, 1'b0);
    check_slot_registers(1, STATE_OPEN, 1'b0);
    check_slot_registers(0, STATE_DRAINING, 1'b0);

    parity_take_limit = -1;
    wait_quiet(20000);
    release_slot(0);
    close_slot(1);
    wait_slot_state(1, STATE_DRAINED, 20000);
    release_slot(1);
  endtask

  // RELEASE near the page end that reaches the count is refused after the close, or acknowledged with no CLOSED after it
  task automatic release_at_page_end();
    int acknowledged = 0;
    int refused = 0;
    for (int delta = -6; delta <= 8; delta++) begin
      int waited = 0;
      open_slot(1, 8'h67, 16'h8894 + delta, 1);
      queue_page(HOST, new_page(1, 20));
      wait_port_beats(HOST, 8);
      pause_port(HOST);
      cycles(SETTLE + 2);
      fork
        begin
          cycles(12 + delta);
          unguarded_command(command_word(OP_RELEASE, 1, 0, 0, 0, command_id),
                            (1 << STATE_OPEN) | (1 << (8 + STATE_CLOSED)) | (1 << (8 + STATE_DRAINING)));
        end
      join_none
      port_pause[HOST] = 1'b0;
      wait_ports_idle(10000);
      cycles(40);
      while (cmd_busy) @(negedge clk);
      while (slot_state[1] != STATE_FREE && slot_state[1] != STATE_DRAINED && waited < 20000) begin
        @(negedge clk);
        waited++;
      end
      if (slot_state[1] == STATE_DRAINED) begin
        refused++;
        release_slot(1);
      end else if (slot_state[1] == STATE_FREE) acknowledged++;
      else fail($sformatf("slot 1 neither aborted nor drained after a RELEASE at the page end (state %0d)", slot_state[1]));
      command_id++;
    end
    $display("RELEASE at the page end: %0d acknowledged and aborted, %0d refused after the close", acknowledged, refused);
    if (acknowledged == 0 || refused == 0) fail("RELEASE timings did not straddle the page end");
  endtask

  // CLOSE while the first beat of a page waits at dispatch behind three writes to its bank, made by a page on
  // the same slot or on another slot, and with or without the page reaching the count
  task automatic close_beside_stalled_beat();
    string stalls = "";
    open_slot(2, 8'h68, 16'h8896, 1000);
    undecided_dropped = 0;
    undecided_applied = 0;
    for (int other = 0; other < 2; other++) begin
      for (int delay = 0; delay < 14; delay++) begin
        int word = rand_range(0, PAGE_BEATS - 1);
        int base_count = other ? 0 : 1;
        bit reach = delay % 2 == 1;
        page_desc first = new_page(other ? 2 : 1, 0);
        page_desc second = new_page(1, 0);
        longint start_cycle;
        repeat (3) first.offsets.push_back(word);
        for (int i = 0; i < 40; i++) second.offsets.push_back((word + i) % PAGE_BEATS);
        second.undecided = 1'b1;
        open_slot(1, 8'h69, 16'h88A0 + 16 * other + delay, reach ? base_count + 1 : 1000);
        queue_page(HOST, first);
        queue_page(HOST, second);
        wait_port_beats(HOST, 1);
        start_cycle = cycle;
        cycles(delay);
        unguarded_command(command_word(OP_CLOSE, 1, 0, 0, 0, command_id), 1 << STATE_OPEN);
        command_id = (command_id + 7) & 16'hFFFF;
        wait_ports_idle(10000);
        stalls = {stalls, $sformatf(" %0d", port_tlast_cycle[HOST] - start_cycle + 1 - 43)};
        wait_slot_state(1, STATE_DRAINED, 20000);
        if (undecided_active) fail("CLOSED event of slot 1 never settled the page");
        release_slot(1);
      end
    end
    $display("CLOSE beside a stalled first beat: page dropped %0d times, applied %0d times, host stalls%s",
             undecided_dropped, undecided_applied, stalls);
    if (undecided_dropped == 0 || undecided_applied == 0) fail("CLOSE timings did not straddle the slot check");
    close_slot(2);
    wait_slot_state(2, STATE_DRAINED, 20000);
    release_slot(2);
    check_counters();
  endtask

  // every slot closes and drains while cmd_rsp_ready is low, behind a held response
  task automatic responses_held_while_all_drain();
    int taken_before;
    int pages_before;
    int ack_index = -1;
    int closed_index = -1;
    int tries = 0;
    bit all_drained = 1'b0;
    wait_quiet(20000);
    for (int s = 0; s < NUM_SLOTS; s++) open_slot(s, 8'h84 + s, 16'hAAB0 + s, s == 0 ? 5 : 1);
    rsp_ready_percent = 0;
    taken_before = event_log.size();
    pages_before = pages_output;
    for (int s = 0; s < NUM_SLOTS; s++) queue_page(s % 2 == 0 ? HOST : GC, random_offsets_page(s, 40));
    wait_ports_idle(10000);
    cycles(SETTLE);

    // an event occupies the output, so the ACK of the CLOSE waits behind it
    if (!cmd_rsp_valid) fail("no event waiting on cmd_rsp_ready");
    fork
      close_slot(0);
    join_none
    while (!all_drained && tries < 200) begin
      logic [31:0] value;
      all_drained = 1'b1;
      for (int s = 0; s < NUM_SLOTS; s++) begin
        read_register(REG_SLOT_STATE + 12'(4 * s), value);
        if (value[2:0] != STATE_DRAINED) all_drained = 1'b0;
      end
      tries++;
    end
    if (!all_drained) fail("slots did not all drain while cmd_rsp_ready was low");
    if (pages_output - pages_before != NUM_SLOTS)
      fail($sformatf("%0d parity pages while cmd_rsp_ready was low, expected %0d", pages_output - pages_before, NUM_SLOTS));
    if (event_log.size() != taken_before) fail("a response was taken while cmd_rsp_ready was low");

    rsp_ready_percent = 100;
    wait_quiet(20000);
    if (event_log.size() - taken_before != 2 * NUM_SLOTS + 1)
      fail($sformatf("%0d responses and events after cmd_rsp_ready rose, expected %0d", event_log.size() - taken_before, 2 * NUM_SLOTS + 1));
    for (int i = taken_before; i < event_log.size(); i++) begin
      if (event_log[i][3:0] == KIND_ACK && ack_index < 0) ack_index = i;
      if (event_log[i][3:0] == KIND_CLOSED && event_log[i][6:4] == 0 && closed_index < 0) closed_index = i;
    end
    if (ack_index < 0 || closed_index < ack_index) fail("CLOSED of slot 0 not after the ACK of its CLOSE");
    for (int s = 0; s < NUM_SLOTS; s++) release_slot(s);
  endtask

  // resets
  logic [31:0] reset_apb_data;
  bit reset_apb_slverr;
  bit reset_apb_done;
  bit reset_apb_completed;
  logic [63:0] lost_response;
  bit status_poll_stop;
  int status_normal_reads;

  task automatic status_poll();
    bit seen_normal = 1'b0;
    status_normal_reads = 0;
    while (!status_poll_stop) begin
      logic [31:0] status;
      bit slverr;
      bit completed;
      bit in_reset_at_setup;
      longint setup_cycle;
      @(negedge apb_pclk);
      apb_access(1'b0, REG_STATUS, '0, status, slverr, completed);
      in_reset_at_setup = apb_setup_in_reset;
      setup_cycle = apb_setup_cycle;
      if (!completed) continue;
      if (in_reset_at_setup && (!slverr || status != 0))
        fail($sformatf("STATUS read started in reset gave %h, pslverr %b", status, slverr));
      if (slverr && seen_normal) fail("pslverr after reads had completed normally");
      if (!slverr) begin
        seen_normal = 1'b1;
        status_normal_reads++;
        if (status[0] && (ready_cycle == 0 || apb_done_cycle < ready_cycle))
          fail("STATUS.ready read 1 before the memory clearing ended");
        if (!status[0] && ready_cycle != 0 && setup_cycle > ready_cycle + 2)
          fail("STATUS.ready read 0 after the memory clearing ended");
      end
    end
  endtask

  task automatic reset_round(input real fall_fraction, input real rise_fraction, input bit full_check);
    logic [63:0] response;
    int in_flight_ok;

    open_slot(0, 8'h90, 16'hB000, 1000);
    open_slot(1, 8'h91, 16'hB001, 1000);
    open_slot(2, 8'h92, 16'hB002, 1);
    parity_ready_percent = 60;
    queue_page(HOST, new_page(2, PAGE_BEATS));
    for (int i = 0; i < 3; i++) begin
      page_desc host_page = new_page(0, PAGE_BEATS);
      page_desc gc_page = random_offsets_page(1, PAGE_BEATS);
      gc_page.gap_percent = 10;
      gc_page.gap_max = 4;
      queue_page(HOST, host_page);
      queue_page(GC, gc_page);
    end
    while (!out_active) @(negedge clk);
    cycles(60);

    // a response held back, a second command waiting, and an APB write under way
    rsp_hold_low = 100000;
    fork
      auto_command(OP_OPEN, 3, 8'h93, 16'hB003, 5, lost_response);
    join_none
    while (!cmd_outstanding) @(negedge clk);
    cmd_request_word = command_word(OP_CLOSE, 0, 0, 0, 0, 16'h7777);
    cmd_request_allowed = -1;
    cmd_request = 1'b1;
    reset_apb_done = 1'b0;
    fork
      begin
        apb_access(1'b1, REG_COUNTERS, 32'h0, reset_apb_data, reset_apb_slverr, reset_apb_completed);
        reset_apb_done = 1'b1;
      end
    join_none
    while (!apb_in_access) @(negedge clk);
    if (!(in_page[HOST] || in_page[GC])) fail("reset round found no page in progress");
    @(posedge clk);
    #(clk_period_ns * fall_fraction) rst_n = 1'b0;
    drop_traffic_request = 1'b1;
    drop_command_request = 1'b1;
    rsp_hold_low = 0;
    parity_ready_percent = 100;

    // the access under way completes at once with pslverr
    while (!reset_apb_done) @(negedge apb_pclk);
    if (!reset_apb_slverr) fail("APB write under way when rst_n fell completed without pslverr");
    begin
      logic [31:0] data;
      bit slverr;
      apb_read(REG_ID, data, slverr);
      if (!slverr || data != 0) fail($sformatf("ID read in reset gave %h, pslverr %b", data, slverr));
      apb_write(REG_COUNTERS, 32'h0, slverr);
      if (!slverr) fail("write in reset completed without pslverr");
    end

    // traffic waiting on every port for the first cycle after reset
    while (cmd_busy) @(negedge clk);
    cycles(2);
    queue_page(HOST, new_page(1, 1));
    queue_page(GC, new_page(2, 1));
    fork
      open_slot(0, 8'hA0, 16'hC000, 1000);
    join_none
    status_poll_stop = 1'b0;
    fork
      status_poll();
    join_none
    cycles(40);
    @(posedge clk);
    #(clk_period_ns * rise_fraction) rst_n = 1'b1;

    while (edges_high < FIRST_READY_EDGE + 30) @(negedge clk);
    for (int i = 0; i < 3; i++) begin
      if (first_fire_edge[i] < FIRST_READY_EDGE || first_fire_edge[i] > FIRST_READY_EDGE + 4)
        fail($sformatf("port %0d first transfer at edge %0d after reset, expected %0d", i, first_fire_edge[i], FIRST_READY_EDGE));
    end
    if (first_ready_edge[2] != FIRST_READY_EDGE || (first_ready_edge[0] != FIRST_READY_EDGE && first_ready_edge[1] != FIRST_READY_EDGE))
      fail($sformatf("ready rose at edges %0d %0d %0d after reset, expected %0d",
                     first_ready_edge[0], first_ready_edge[1], first_ready_edge[2], FIRST_READY_EDGE));
    $display("reset round: first transfers at edges %0d %0d %0d, ready from %0d %0d %0d",
             first_fire_edge[0], first_fire_edge[1], first_fire_edge[2],
             first_ready_edge[0], first_ready_edge[1], first_ready_edge[2]);
    while (cmd_busy) @(negedge clk);
    while (status_normal_reads < 3) @(negedge clk);
    status_poll_stop = 1'b1;
    while (apb_busy) @(negedge apb_pclk);

    // a late copy of the write would clear the count made after reset
    cycles(300);
    check_counters();
    for (int s = 1; s < NUM_SLOTS; s++) check_slot_registers(s, STATE_FREE, 1'b0);
    check_slot_registers(0, STATE_OPEN, 1'b0);
    status_expect(32'h0000_0001, 32'hFFFF_FF8F);
    if (full_check) begin
      for (int s = 1; s < NUM_SLOTS; s++) open_slot(s, 8'hA0 + s, 16'hC000 + s, 1000);
      for (int s = 0; s < NUM_SLOTS; s++) close_slot(s);
    end
    settle_all_slots();
  endtask

  // every word of every slot holds data when rst_n falls, and every parity beat is zero afterwards
  task automatic reset_clears_memory();
    int pages_before;
    for (int s = 0; s < NUM_SLOTS; s++) open_slot(s, 8'hB8 + s, 16'hC100 + s, 1000);
    for (int s = 0; s < NUM_SLOTS; s++) queue_page(s % 2 == 0 ? HOST : GC, new_page(s, PAGE_BEATS));
    wait_ports_idle(20000);
    cycles(SETTLE);

    // a slot that is no longer held has had its last word written
    for (int s = 0; s < NUM_SLOTS; s++) check_slot_registers(s, STATE_OPEN, 1'b0);
    @(posedge clk);
    #(clk_period_ns * 0.4) rst_n = 1'b0;
    cycles(8);
    @(posedge clk);
    #(clk_period_ns * 0.3) rst_n = 1'b1;
    wait_ready();
    for (int s = 0; s < NUM_SLOTS; s++) check_slot_registers(s, STATE_FREE, 1'b0);

    pages_before = pages_output;
    for (int s = 0; s < NUM_SLOTS; s++) open_slot(s, 8'hBC + s, 16'hC200 + s, 1000);
    for (int s = 0; s < NUM_SLOTS; s++) close_slot(s);
    wait_quiet(20000);
    for (int s = 0; s < NUM_SLOTS; s++) release_slot(s);
    if (pages_output - pages_before != NUM_SLOTS)
      fail($sformatf("%0d parity pages after the memory clearing, expected %0d", pages_output - pages_before, NUM_SLOTS));
  endtask

  // a clear of DISCARDED_BEATS while the host tail is discarded at one beat per cycle, so its edge also counts a beat.
  // The edge is known only to lie within the access, and the beats counted after it must fit that span
  task automatic clear_during_discard();
    page_desc page = new_page(3, PAGE_BEATS);
    longint before_access;
    longint after_access;
    longint tail;
    logic [31:0] value;
    bit slverr;
    page.stop_at = 20;
    queue_page(HOST, page);
    while (!(port_page[HOST] == page && port_beat[HOST] == 20 && !port_presenting[HOST] && !port_accepted[HOST])) @(negedge clk);
    cycles(SETTLE);
    pulse_rst_n(6);
    wait_ready();

    page.stop_at = -1;
    wait_port_beats(HOST, 100);
    before_access = discarded_beats[HOST];
    apb_write(REG_COUNTERS + 12'(4 * COUNTER_DISCARDED), 32'h0, slverr);
    if (slverr) fail("DISCARDED_BEATS write completed with pslverr");
    after_access = discarded_beats[HOST];
    wait_ports_idle(10000);
    cycles(SETTLE);
    tail = discarded_beats[HOST];
    if (port_discarding[HOST] || tail - before_access < 2 * SETTLE)
      fail($sformatf("host tail ended %0d beats after the DISCARDED_BEATS write began", tail - before_access));

    // beats still in the port buffer when the access began are counted after it
    read_register(REG_COUNTERS + 12'(4 * COUNTER_DISCARDED), value);
    if (value < tail - after_access || value > tail - before_access + SETTLE)
      fail($sformatf("DISCARDED_BEATS reads %0d after a clear during the tail, expected %0d to %0d", value, tail - after_access,
                     tail - before_access + SETTLE));
    counter_model[COUNTER_DISCARDED] = value;
    check_counters();
    clear_counter(COUNTER_DISCARDED);
    check_counters();
  endtask

  task automatic test_reset_clk();
    reset_round(0.21, 0.62, 1'b0);
    reset_round(0.55, 0.15, 1'b0);
    reset_round(0.86, 0.47, 1'b1);
    check_counters();
    reset_clears_memory();
    check_counters();
    short_resets_during_access();
    reset_in_mid_page();
    check_counters();
    first_beat_is_tlast();
    check_counters();
    clear_during_discard();
  endtask

  task automatic pulse_rst_n(input int low_cycles);
    @(posedge clk);
    #(clk_period_ns * 0.4) rst_n = 1'b0;
    cycles(low_cycles);
    @(posedge clk);
    #(clk_period_ns * 0.3) rst_n = 1'b1;
  endtask

  // rst_n alone while the host source has stopped in mid-page and the gc source has two beats of its page taken.
  // Neither source is reset, so both send the rest of their pages afterwards, and the ports discard those tails
  task automatic reset_in_mid_page();
    page_desc host_page = new_page(1, PAGE_BEATS);
    page_desc gc_page = patch_page(2, 1, 16'hC301, PAGE_BEATS);
    page_desc gc_next = new_page(2, 0);
    longint host_discarded = discarded_beats[HOST];
    longint gc_discarded = discarded_beats[GC];
    open_slot(1, 8'hA8, 16'hC301, 1000);
    open_slot(2, 8'hA9, 16'hC302, 1000);
    host_page.stop_at = 100;
    gc_page.stop_at = 2;
    queue_page(HOST, host_page);
    while (!(port_page[HOST] == host_page && port_beat[HOST] == 100 && !port_presenting[HOST] && !port_accepted[HOST])) @(negedge clk);
    queue_page(GC, gc_page);
    while (!(port_page[GC] == gc_page && port_beat[GC] == 2 && !port_presenting[GC] && !port_accepted[GC])) @(negedge clk);
    cycles(SETTLE);

    pulse_rst_n(6);
    wait_ready();
    open_slot(1, 8'hAA, 16'hC303, 1);
    open_slot(2, 8'hAB, 16'hC304, 1);

    // both tails at once, each at one beat per cycle without the grant, and STATUS[7] low meanwhile
    host_page.stop_at = -1;
    gc_page.stop_at = -1;
    wait_port_beats(HOST, 100);
    status_expect(32'h0000_0001, 32'h0000_0081);

    // the beat after the gc tail starts a page, whatever its offset
    gc_next.offsets = {5, 6};
    for (int i = 0; i < 40; i++) gc_next.offsets.push_back(i);
    queue_page(GC, gc_next);
    wait_ports_idle(10000);
    cycles(SETTLE);
    if (discarded_beats[HOST] - host_discarded != PAGE_BEATS - 100 || discarded_beats[GC] - gc_discarded != PAGE_BEATS - 2)
      fail($sformatf("%0d host and %0d gc beats discarded after rst_n, expected %0d and %0d", discarded_beats[HOST] - host_discarded,
                     discarded_beats[GC] - gc_discarded, PAGE_BEATS - 100, PAGE_BEATS - 2));
    for (int p = 0; p < 2; p++)
      if (discard_last_cycle[p] - discard_first_cycle[p] + 1 != PAGE_BEATS - (p == HOST ? 100 : 2))
        fail($sformatf("port %0d took %0d cycles to discard its tail", p, discard_last_cycle[p] - discard_first_cycle[p] + 1));
    if (discard_first_cycle[HOST] != discard_first_cycle[GC])
      fail("host and gc tails did not start on the same edge");
    expect_register(REG_COUNTERS + 12'(4 * COUNTER_DISCARDED), 2 * PAGE_BEATS - 102, 32'hFFFF_FFFF);
    clear_counter(COUNTER_DISCARDED);
    expect_register(REG_COUNTERS + 12'(4 * COUNTER_DISCARDED), 0, 32'hFFFF_FFFF);
    check_slot_registers(1, STATE_OPEN, 1'b0);
    check_counters();

    // the next host page closes slot 1 on its count
    queue_page(HOST, new_page(1, PAGE_BEATS));
    wait_ports_idle(10000);
    wait_quiet(20000);
    expect_register(REG_COUNTERS + 12'(4 * COUNTER_HOST_PAGES), 1, 32'hFFFF_FFFF);
    expect_register(REG_COUNTERS + 12'(4 * COUNTER_GC_PAGES), 1, 32'hFFFF_FFFF);
    expect_register(REG_COUNTERS + 12'(4 * COUNTER_ERR_SLOT), 0, 32'hFFFF_FFFF);
    check_counters();
    release_slot(1);
    release_slot(2);
  endtask

  // the first beat after rst_n is also a tlast beat. Away from offset 0 it is a resumed tail of one beat and is discarded
  // alone, and at offset 0 it is a page of one beat. Either way the next page on the port is taken as a page
  task automatic first_beat_is_tlast();
    page_desc host_page = new_page(1, PAGE_BEATS);
    page_desc gc_page = new_page(2, 3);
    page_desc gc_next = new_page(2, 0);
    longint host_discarded;
    longint gc_discarded;

    // both sources stop before their tlast beat
    open_slot(1, 8'hC8, 16'hC311, 1000);
    open_slot(2, 8'hC9, 16'hC312, 1000);
    host_page.stop_at = PAGE_BEATS - 1;
    gc_page.stop_at = 2;
    queue_page(HOST, host_page);
    while (!(port_page[HOST] == host_page && port_beat[HOST] == PAGE_BEATS - 1 && !port_presenting[HOST] && !port_accepted[HOST]))
      @(negedge clk);
    queue_page(GC, gc_page);
    while (!(port_page[GC] == gc_page && port_beat[GC] == 2 && !port_presenting[GC] && !port_accepted[GC])) @(negedge clk);
    cycles(SETTLE);

    pulse_rst_n(6);
    wait_ready();
    open_slot(1, 8'hCA, 16'hC313, 1);
    open_slot(2, 8'hCB, 16'hC314, 1);
    host_discarded = discarded_beats[HOST];
    gc_discarded = discarded_beats[GC];

    // tails of one beat at offsets 511 and 2, each followed at once by a page that closes its slot
    host_page.stop_at = -1;
    gc_page.stop_at = -1;
    for (int i = 7; i < 47; i++) gc_next.offsets.push_back(i);
    queue_page(HOST, new_page(1, PAGE_BEATS));
    queue_page(GC, gc_next);
    wait_ports_idle(10000);
    cycles(SETTLE);
    if (discarded_beats[HOST] - host_discarded != 1 || discarded_beats[GC] - gc_discarded != 1)
      fail($sformatf("%0d host and %0d gc beats discarded after a one-beat tail, expected 1 and 1",
                     discarded_beats[HOST] - host_discarded, discarded_beats[GC] - gc_discarded));
    if (discard_first_cycle[HOST] != discard_first_cycle[GC])
      fail("host and gc one-beat tails did not start on the same edge");
    $display("one-beat tails: %0d host and %0d gc beats discarded, %0d cycles after ready",
             discarded_beats[HOST] - host_discarded, discarded_beats[GC] - gc_discarded, discard_first_cycle[HOST] - ready_cycle);
    expect_register(REG_COUNTERS + 12'(4 * COUNTER_DISCARDED), 2, 32'hFFFF_FFFF);
    expect_register(REG_COUNTERS + 12'(4 * COUNTER_HOST_PAGES), 1, 32'hFFFF_FFFF);
    expect_register(REG_COUNTERS + 12'(4 * COUNTER_GC_PAGES), 1, 32'hFFFF_FFFF);
    expect_register(REG_COUNTERS + 12'(4 * COUNTER_ERR_SLOT), 0, 32'hFFFF_FFFF);
    wait_slot_state(1, STATE_DRAINED, 20000);
    wait_slot_state(2, STATE_DRAINED, 20000);
    wait_quiet(20000);
    check_counters();
    release_slot(1);
    release_slot(2);

    // sources stopped between pages, then a page of one beat at offset 0 on each port
    pulse_rst_n(6);
    wait_ready();
    open_slot(1, 8'hCC, 16'hC315, 2);
    open_slot(2, 8'hCD, 16'hC316, 2);
    host_discarded = discarded_beats[HOST];
    gc_discarded = discarded_beats[GC];
    queue_page(HOST, new_page(1, 1));
    queue_page(GC, new_page(2, 1));
    wait_ports_idle(10000);
    cycles(SETTLE);
    if (discarded_beats[HOST] != host_discarded || discarded_beats[GC] != gc_discarded)
      fail("a one-beat page at offset 0 after rst_n was discarded");
    expect_register(REG_COUNTERS + 12'(4 * COUNTER_DISCARDED), 0, 32'hFFFF_FFFF);
    expect_register(REG_COUNTERS + 12'(4 * COUNTER_HOST_PAGES), 1, 32'hFFFF_FFFF);
    expect_register(REG_COUNTERS + 12'(4 * COUNTER_GC_PAGES), 1, 32'hFFFF_FFFF);
    expect_register(REG_SLOT_COUNT + 12'(4 * 1), count_word(2, 1), 32'hFFFF_FFFF);
    expect_register(REG_SLOT_COUNT + 12'(4 * 2), count_word(2, 1), 32'hFFFF_FFFF);
    check_slot_registers(1, STATE_OPEN, 1'b0);
    check_slot_registers(2, STATE_OPEN, 1'b0);

    // the next pages reach the count, and each parity page holds both pages of its slot
    gc_next = new_page(2, 0);
    for (int i = 5; i < 45; i++) gc_next.offsets.push_back(i);
    queue_page(HOST, new_page(1, PAGE_BEATS));
    queue_page(GC, gc_next);
    wait_ports_idle(10000);
    wait_slot_state(1, STATE_DRAINED, 20000);
    wait_slot_state(2, STATE_DRAINED, 20000);
    wait_quiet(20000);
    expect_register(REG_COUNTERS + 12'(4 * COUNTER_HOST_PAGES), 2, 32'hFFFF_FFFF);
    expect_register(REG_COUNTERS + 12'(4 * COUNTER_GC_PAGES), 2, 32'hFFFF_FFFF);
    expect_register(REG_COUNTERS + 12'(4 * COUNTER_DISCARDED), 0, 32'hFFFF_FFFF);
    check_counters();
    release_slot(1);
    release_slot(2);
  endtask

  // rst_n pulses of 5 ns, and of less than a clk period between apb_pclk edges, while an APB access waits on the clk
  // domain. The access ends within a few apb_pclk cycles, with pslverr if the clk domain had not taken its request, or
  // normally with the value from before the reset if it had, and the next one completes normally
  task automatic short_reset_during_access(input bit write, input int access_edge, input real start_ns, input real width_ns);
    logic [31:0] data;
    bit slverr;
    real rise_ns;
    int saved_timeout = apb_timeout_cycles;
    string kind = write ? "write" : "read";
    apb_timeout_cycles = 12;
    while (apb_busy) @(negedge apb_pclk);
    wait_ready();
    @(negedge apb_pclk);
    reset_apb_done = 1'b0;
    fork
      begin
        apb_access(write, write ? REG_COUNTERS : REG_ID, 32'h0, reset_apb_data, reset_apb_slverr, reset_apb_completed);
        reset_apb_done = 1'b1;
      end
    join_none

    // setup edge 15 ns from here, access edges every 10 ns after it
    #(15.0 + 10.0 * access_edge + start_ns) rst_n = 1'b0;
    #(width_ns) rst_n = 1'b1;
    rise_ns = $realtime;
    while (!reset_apb_done) @(negedge apb_pclk);
    if (!reset_apb_completed) fail($sformatf("%s under a %.1f ns rst_n pulse did not complete", kind, width_ns));
    else begin
      if (reset_apb_slverr ? (!write && reset_apb_data != 0) : (!write && reset_apb_data !== ID_VALUE))
        fail($sformatf("%s under a %.1f ns rst_n pulse completed with pslverr %b, data %h", kind, width_ns,
                       reset_apb_slverr, reset_apb_data));
      if (apb_done_edge - apb_setup_edge > APB_RESET_BOUND)
        fail($sformatf("%s under a %.1f ns rst_n pulse took %0d apb_pclk cycles", kind, width_ns, apb_done_edge - apb_setup_edge));
      $display("%s under a %.1f ns rst_n pulse at %.1f ns after access edge %0d: pslverr %b after %0d apb_pclk cycles",
               kind, width_ns, start_ns, access_edge, reset_apb_slverr, apb_done_edge - apb_setup_edge);
    end

    // an access that starts 20 clk cycles and 3 apb_pclk cycles after the rise completes normally
    while ($realtime < rise_ns + 20 * clk_period_ns + 30.0) @(negedge apb_pclk);
    apb_read(REG_ID, data, slverr);
    if (slverr || data !== ID_VALUE) fail($sformatf("first read after a short rst_n pulse gave %h, pslverr %b", data, slverr));
    apb_timeout_cycles = saved_timeout;

    // counts made after the reset stay, so the write was not applied late
    wait_ready();
    queue_page(HOST, new_page(3, 8));
    wait_ports_idle(10000);
    cycles(300);
    check_counters();
  endtask

  task automatic short_resets_during_access();
    for (int write = 1; write >= 0; write--) begin
      short_reset_during_access(write, 1, 1.0, 5.0);
      short_reset_during_access(write, 1, 1.0, 0.5);
      short_reset_during_access(write, 1, 2.0, 0.5);
      short_reset_during_access(write, 1, 3.0, 0.5);

      // later in the access, while the acknowledge crosses back
      short_reset_during_access(write, 2, 1.0, 5.0);
      short_reset_during_access(write, 3, 1.0, 5.0);
    end
  endtask

  task automatic test_reset_apb();
    logic [31:0] data;
    bit slverr;
    bit completed;
    int refused_before;

    open_slot(0, 8'hB0, 16'hD000, 2);
    open_slot(1, 8'hB1, 16'hD001, 2);
    parity_ready_percent = 70;
    for (int i = 0; i < 2; i++) begin
      page_desc gc_page = new_page(1, PAGE_BEATS);
      gc_page.gap_percent = 5;
      gc_page.gap_max = 3;
      queue_page(HOST, new_page(0, PAGE_BEATS));
      queue_page(GC, gc_page);
    end
    for (int i = 0; i < 3; i++) expect_command(OP_CLOSE, 3, 0, 0, 0, KIND_REFUSED, STATE_FREE);
    wait_port_beats(HOST, 100);

    // in the middle of an access
    fork
      apb_access(1'b0, REG_ID, '0, reset_apb_data, reset_apb_slverr, reset_apb_completed);
    join_none
    while (!apb_in_access) @(negedge apb_pclk);
    @(posedge apb_pclk);
    #2.5 apb_presetn = 1'b0;
    apb_abort = 1'b1;
    while (apb_busy) @(negedge apb_pclk);
    repeat (3) @(negedge apb_pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    repeat (2) @(posedge apb_pclk);
    #3.0 apb_presetn = 1'b1;
    apb_read(REG_ID, data, slverr);
    if (slverr || data !== ID_VALUE) fail($sformatf("first read after apb_presetn gave %h, pslverr %b", data, slverr));

    // between accesses
    wait_port_beats(HOST, 300);
    @(posedge apb_pclk);
    #7.0 apb_presetn = 1'b0;
    repeat (4) @(posedge apb_pclk);
    #1.0 apb_presetn = 1'b1;
    expect_register(REG_CONFIG, {24'd0, 4'(NUM_SLOTS), 4'(NUM_BANKS)}, 32'hFFFF_FFFF);

    // a counter write under way may have been applied or not, but not half
    refused_before = counter_model[COUNTER_CMD_REFUSED];
    fork
      apb_access(1'b1, REG_COUNTERS + 12'h00C, 32'h0, reset_apb_data, reset_apb_slverr, reset_apb_completed);
    join_none
    while (!apb_in_access) @(negedge apb_pclk);
    #1.5 apb_presetn = 1'b0;
    apb_abort = 1'b1;
    while (apb_busy) @(negedge apb_pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    repeat (2) @(posedge apb_pclk);
    #4.0 apb_presetn = 1'b1;
    read_register(REG_COUNTERS + 12'h00C, data);
    if (data != 0 && data != refused_before) fail($sformatf("CMD_REFUSED reads %0d after a cut write, expected 0 or %0d", data, refused_before));
    counter_model[COUNTER_CMD_REFUSED] = data;

    wait_ports_idle(40000);
    wait_quiet(40000);
    for (int s = 0; s < 2; s++) if (slot_state[s] == STATE_DRAINED) release_slot(s);
    settle_all_slots();
    check_counters();
  endtask

  // drains beside a full-rate host stream, at every phase of the stream against the banks
  task automatic drain_beside_stream();
    int worst = 0;
    int worst_steady = 0;
    open_slot(0, 8'hF0, 16'hE200, 1000);
    for (int phase = 0; phase < NUM_BANKS; phase++) begin
      int s = 1 + phase % (NUM_SLOTS - 1);
      longint close_cycle;
      longint close_beats;
      int close_pages;
      longint window;
      longint lost;
      open_slot(s, 8'hF0 + s, 16'hE200 + s, 9);
      queue_page(GC, random_offsets_page(s, 16));
      wait_ports_idle(10000);
      queue_page(HOST, new_page(0, PAGE_BEATS));
      queue_page(HOST, new_page(0, PAGE_BEATS));
      wait_port_beats(HOST, 40 + 3 * phase);
      steady_stalls = 0;
      stall_watch = 1'b1;
      close_slot(s);
      close_cycle = cmd_accept_cycle;
      close_beats = cmd_accept_host_beats;
      close_pages = pages_finished[HOST];
      wait_slot_state(s, STATE_DRAINED, 20000);
      stall_watch = 1'b0;

      // the drain issues its 512 reads inside the window, so it cannot have waited more than the rest of the
      // window, and only a wait of 16 cycles lets it take a cycle from the stream; one cycle may also go
      // where one host page follows another
      window = drained_event_cycle - close_cycle;
      lost = window - (drained_event_host_beats - close_beats) - (drained_event_host_pages - close_pages);
      if (lost < 0) lost = 0;
      if (lost > worst) worst = int'(lost);
      if (lost > (window - PAGE_BEATS) / 16)
        fail($sformatf("host stream lost %0d cycles in %0d while slot %0d drained", lost, window, s));

      // beats away from a page start may lose a cycle only to a drain that has waited 16 cycles
      if (steady_stalls > worst_steady) worst_steady = steady_stalls;
      if (steady_stalls > (window - PAGE_BEATS) / 16)
        fail($sformatf("host stream stalled %0d cycles on beats with rising offsets while slot %0d drained, %0d allowed in %0d cycles",
                       steady_stalls, s, (window - PAGE_BEATS) / 16, window));
      wait_ports_idle(10000);
      wait_quiet(20000);
      release_slot(s);
    end
    $display("drain beside a full-rate stream: at most %0d cycles lost and %0d stalls on rising offsets in %0d phases",
             worst, worst_steady, NUM_BANKS);
  endtask

  // output backpressure
  task automatic test_backpressure();
    longint mark;
    for (int round = 0; round < 2; round++) begin
      for (int s = 0; s < NUM_SLOTS; s++) open_slot(s, 8'hC0 + s + 4 * round, 16'hE000 + s, 9);
      for (int s = 0; s < NUM_SLOTS; s++) begin
        queue_page(s % 2 == 0 ? HOST : GC, new_page(s, PAGE_BEATS));
        queue_page(s % 2 == 0 ? GC : HOST, random_offsets_page(s, 60));
      end
      wait_ports_idle(40000);

      // every slot closes at once, with the output stopped
      parity_take_limit = parity_taken;
      for (int s = 0; s < NUM_SLOTS; s++) close_slot(s);
      cycles(1000);
      if (slot_state[0] == STATE_DRAINED) fail("slot drained with the output stopped and the FIFO too small for its page");

      // patterns that keep the FIFO near full
      parity_take_limit = -1;
      case (round)
        0: begin
          parity_ready_on = 1;
          parity_ready_off = 3;
        end
        default: begin
          parity_ready_on = 4;
          parity_ready_off = 4;
        end
      endcase
      cycles(700);
      parity_ready_on = 3;
      parity_ready_off = 1;
      cycles(500);
      parity_ready_on = 0;
      parity_ready_percent = 50;
      cycles(800);
      parity_ready_percent = 100;
      wait_quiet(40000);
      for (int s = 0; s < NUM_SLOTS; s++) release_slot(s);
    end

    // 256 beats still to go fit in the FIFO, so the drain completes with the output stopped
    open_slot(2, 8'hD2, 16'hE102, 9);
    queue_page(HOST, new_page(2, PAGE_BEATS));
    wait_ports_idle(10000);
    mark = parity_taken;
    parity_take_limit = mark + PAGE_BEATS - FIFO_BEATS;
    close_slot(2);
    while (parity_taken < parity_take_limit) @(negedge clk);
    cycles(2000);
    if (slot_state[2] != STATE_DRAINED) fail("drain did not complete with 256 beats left and the FIFO emptied to that");
    parity_take_limit = -1;
    wait_quiet(20000);
    release_slot(2);

    // with 312 beats left the drain must wait
    open_slot(3, 8'hD3, 16'hE103, 9);
    queue_page(GC, new_page(3, PAGE_BEATS));
    wait_ports_idle(10000);
    mark = parity_taken;
    parity_take_limit = mark + 200;
    close_slot(3);
    while (parity_taken < parity_take_limit) @(negedge clk);
    cycles(2000);
    if (slot_state[3] == STATE_DRAINED) fail("drain completed with more beats left than the FIFO holds");
    parity_take_limit = -1;
    wait_quiet(20000);
    release_slot(3);
    drain_beside_stream();
    settle_all_slots();
    check_counters();
  endtask

  // error counters
  task automatic test_errors();
    logic [31:0] value;
    longint setup_beats;
    longint done_beats;
    longint end_beats;
    bit slverr;

    open_slot(0, 8'hE0, 16'hF000, 1000);
    open_slot(1, 8'hE1, 16'hF001, 1000);

    // tag changes within a page
    begin
      page_desc page = random_offsets_page(0, 20);
      page.tag_errors = {0, 0, 0, TAG_SLOT, 0, 0, 0, TAG_REMOVE, 0, 0, TAG_SLOT};
      queue_page(HOST, page);
      page = random_offsets_page(1, 30);
      page.tag_errors = {0, 0, TAG_PATCH, 0, 0, TAG_PATCH_SLOT, 0, 0, 0, TAG_PATCH_STRIPE, 0, 0, TAG_SLOT, 0, 0, TAG_REMOVE};
      queue_page(GC, page);
      page = patch_page(0, 1, 16'hF001, 20);
      page.tag_errors = {0, 0, 0, 0, TAG_PATCH, 0, TAG_PATCH_STRIPE, TAG_PATCH_SLOT};
      queue_page(GC, page);
    end
    wait_ports_idle(10000);
    check_counters();

    // beats to slots that fail the check
    queue_page(HOST, random_offsets_page(2, 17));
    queue_page(GC, random_offsets_page(5, 9));
    queue_page(HOST, random_offsets_page(7, 4));
    queue_page(GC, random_offsets_page(4, 1));
    wait_ports_idle(10000);
    close_slot(1);
    queue_page(HOST, random_offsets_page(1, 11));
    wait_ports_idle(10000);
    wait_slot_state(1, STATE_DRAINED, 20000);
    queue_page(GC, random_offsets_page(1, 6));
    wait_ports_idle(10000);
    release_slot(1);
    open_slot(3, 8'hE3, 16'hF003, 1000);
    parity_take_limit = parity_taken;
    close_slot(0);
    expect_command(OP_RELEASE, 3, 0, 0, 0, KIND_ACK, STATE_OPEN);
    queue_page(GC, random_offsets_page(3, 5));
    wait_ports_idle(10000);
    parity_take_limit = -1;
    wait_quiet(20000);
    release_slot(0);
    check_counters();

    open_in_mid_page();

    // refused commands
    expect_command(OP_CLOSE, 2, 0, 0, 0, KIND_REFUSED, STATE_FREE);
    expect_command(9, 1, 0, 0, 0, KIND_REFUSED, STATE_FREE);
    expect_command(OP_OPEN, 6, 8'h01, 16'h0001, 1, KIND_REFUSED, 0);
    expect_command(OP_OPEN, 2, 8'h01, 16'h0001, 0, KIND_REFUSED, STATE_FREE);
    check_counters();

    // clear by write, whatever the data
    for (int i = 0; i < NUM_COUNTERS; i++) clear_counter(i);
    check_counters();

    // clear while the counter counts every cycle
    queue_page(HOST, new_page(6, 900));
    wait_port_beats(HOST, 200);
    setup_beats = beats_total;
    apb_write(REG_COUNTERS, 32'h1234_5678, slverr);
    done_beats = beats_total;
    wait_ports_idle(10000);
    end_beats = beats_total;
    cycles(SETTLE);
    read_register(REG_COUNTERS, value);
    if (value == 0 || value > end_beats - setup_beats + 8 || value + 8 < end_beats - done_beats)
      fail($sformatf("ERR_SLOT_BEATS cleared in traffic reads %0d, expected %0d to %0d",
                     value, end_beats - done_beats, end_beats - setup_beats));
    counter_model[COUNTER_ERR_SLOT] = value;
    check_counters();

    // the count stops at 0xFFFF
    if (!$test$plusargs("short")) begin
      queue_page(HOST, new_page(7, 65600));
      wait_ports_idle(80000);
      check_counters();
    end
  endtask

  // OPEN of slot 1 while a page for slot 1 goes on. The page failed its slot check at its first beat, so its later
  // beats are dropped as well and it does not count
  task automatic open_in_mid_page();
    page_desc page = new_page(1, PAGE_BEATS);
    longint accepted;
    check_slot_registers(1, STATE_FREE, 1'b0);
    clear_counter(COUNTER_ERR_SLOT);
    queue_page(HOST, page);
    wait_port_beats(HOST, 100);
    unguarded_command(command_word(OP_OPEN, 1, 8'hE6, 16'hF106, 1, command_id), 1 << STATE_FREE);
    command_id = (command_id + 7) & 16'hFFFF;
    accepted = cmd_accept_cycle;
    wait_ports_idle(10000);
    cycles(SETTLE);
    if (accepted < page.first_cycle + 100 || accepted >= page.last_cycle)
      fail($sformatf("OPEN accepted at beat %0d of the page, meant for beats 100 to 510", accepted - page.first_cycle));
    expect_register(REG_COUNTERS + 12'(4 * COUNTER_ERR_SLOT), PAGE_BEATS, 32'hFFFF_FFFF);
    expect_register(REG_SLOT_COUNT + 12'(4 * 1), count_word(1, 0), 32'hFFFF_FFFF);
    check_slot_registers(1, STATE_OPEN, 1'b0);
    check_counters();

    // a page that reaches the count closes the slot, whose parity then holds that page alone
    queue_page(GC, random_offsets_page(1, 40));
    wait_ports_idle(10000);
    wait_slot_state(1, STATE_DRAINED, 20000);
    wait_quiet(20000);
    release_slot(1);
    check_counters();
  endtask

  // registers
  task automatic test_registers();
    logic [31:0] value;
    bit slverr;
    logic [11:0] unmapped[$] = {12'h00C, 12'h020, 12'h024, 12'h03C, 12'h050, 12'h07C, 12'h09C, 12'h0FC,
                                12'h100, 12'h400, 12'hFFC, 12'h001, 12'h006, 12'h083};
    logic [11:0] read_only[$];

    expect_register(REG_ID, ID_VALUE, 32'hFFFF_FFFF);
    expect_register(REG_CONFIG, {24'd0, 4'(NUM_SLOTS), 4'(NUM_BANKS)}, 32'hFFFF_FFFF);
    expect_register(REG_STATUS, 32'h0000_0001, 32'hFFFF_FF8F);
    for (int s = 0; s < NUM_SLOTS; s++) begin
      expect_register(REG_SLOT_STATE + 12'(4 * s), 32'h0, 32'h0000_00FF);
      expect_register(REG_SLOT_COUNT + 12'(4 * s), 32'h0, 32'hFC00_FC00);
    end
    check_counters();

    foreach (unmapped[i]) begin
      expect_slverr(1'b0, unmapped[i]);
      expect_slverr(1'b1, unmapped[i]);
    end
    read_only = {REG_ID, REG_CONFIG, REG_STATUS};
    for (int s = 0; s < NUM_SLOTS; s++) begin
      read_only.push_back(REG_SLOT_STATE + 12'(4 * s));
      read_only.push_back(REG_SLOT_COUNT + 12'(4 * s));
    end
    foreach (read_only[i]) expect_slverr(1'b1, read_only[i]);
    expect_register(REG_ID, ID_VALUE, 32'hFFFF_FFFF);
    expect_register(REG_CONFIG, {24'd0, 4'(NUM_SLOTS), 4'(NUM_BANKS)}, 32'hFFFF_FFFF);

    // fields of open slots
    for (int s = 0; s < NUM_SLOTS; s++) open_slot(s, 8'h5A ^ (s * 8'h33), 16'hA5C3 ^ (s * 16'h1111), 1023 - 7 * s);
    for (int s = 0; s < NUM_SLOTS; s++) begin
      page_desc page = random_offsets_page(s, 3);
      page.remove = s[0];
      queue_page(s % 2 == 0 ? HOST : GC, page);
      queue_page(s % 2 == 0 ? GC : HOST, random_offsets_page(s, 2));
    end
    queue_page(HOST, random_offsets_page(6, 5));
    queue_page(GC, random_offsets_page(5, 3));
    wait_ports_idle(10000);
    expect_command(OP_CLOSE, 5, 0, 0, 0, KIND_REFUSED, 0);
    for (int s = 0; s < NUM_SLOTS; s++) check_slot_registers(s, STATE_OPEN, 1'b0);
    check_counters();
    for (int i = 0; i < NUM_COUNTERS; i++) begin
      apb_write(REG_COUNTERS + 12'(4 * i), i % 2 == 0 ? 32'hFFFF_FFFF : 32'h0, slverr);
      if (slverr) fail("counter write completed with pslverr");
      counter_model[i] = 0;
    end
    check_counters();

    // status while a page is in progress and while a drain is stopped
    queue_page(GC, new_page(3, 64));
    wait_port_beats(GC, 20);
    pause_port(GC);
    status_expect(32'h0000_0081, 32'hFFFF_FF8F);
    port_pause[GC] = 1'b0;
    wait_ports_idle(10000);
    status_expect(32'h0000_0001, 32'hFFFF_FF8F);
    parity_take_limit = parity_taken;
    close_slot(2);
    cycles(400);
    status_expect(32'h0000_0023, 32'hFFFF_FFFF);
    parity_take_limit = -1;
    settle_all_slots();
    status_expect(32'h0000_0001, 32'hFFFF_FF8F);
    check_counters();
  endtask

  // random mixes
  function automatic page_desc mix_page(int p);
    int other = 1 - p;
    int s;
    int length;
    int style = rand_range(0, 99);
    bit applied;
    page_desc page;
    if (chance(8)) s = rand_range(NUM_SLOTS, 7);
    else begin
      s = rand_range(0, NUM_SLOTS - 1);
      if (claim[s] == other || blocked[s] > 0) return null;
    end
    applied = applicable(s);
    if (!applied && s < NUM_SLOTS && chance(75)) return null;
    if (style < 30) begin
      page = new_page(s, PAGE_BEATS);
    end else if (style < 70) begin
      page = random_offsets_page(s, rand_range(1, 24));
    end else begin
      int base = rand_range(0, PAGE_BEATS - 1);
      page = new_page(s, 0);
      length = rand_range(25, 160);
      for (int i = 0; i < length; i++)
        page.offsets.push_back(chance(80) ? (base + i) % PAGE_BEATS : rand_range(0, PAGE_BEATS - 1));
    end
    page.remove = chance(25);
    if (p == GC && applied && chance(35)) begin
      int ps = rand_range(0, NUM_SLOTS + 1);
      if (ps >= NUM_SLOTS || (claim[ps] != other && blocked[ps] == 0)) begin
        page.patch = 1'b1;
        page.patch_slot = ps;
        page.patch_stripe = ps < NUM_SLOTS && chance(85) ? slot_stripe[ps] : rand32() & 16'hFFFF;
      end
    end
    if (applied && page.beats() >= 3 && chance(15)) begin
      for (int i = 0; i < page.beats() - 1; i++) page.tag_errors.push_back(0);
      page.tag_errors[rand_range(1, page.beats() - 2)] = p == HOST ? rand_range(TAG_SLOT, TAG_REMOVE) : rand_range(TAG_SLOT, TAG_PATCH_STRIPE);
    end
    if (chance(50)) begin
      page.gap_percent = rand_range(3, 30);
      page.gap_max = rand_range(1, 9);
    end
    if (s < NUM_SLOTS) claim[s] = p;
    if (page.patch && page.patch_slot < NUM_SLOTS) claim[page.patch_slot] = p;
    mix_pages++;
    return page;
  endfunction

  task automatic mix_traffic(input int p);
    while (!mix_stop) begin
      @(negedge clk);
      if (port_queue_size(p) == 0 && port_page[p] == null && !in_page[p] && !port_presenting[p]) begin
        page_desc page = mix_page(p);
        if (page != null) queue_page(p, page);
        else cycles(rand_range(1, 20));
      end
    end
  endtask

  task automatic mix_held_command(input int op, input int s);
    logic [63:0] response;
    int holder = -1;
    int finished_before;
    for (int p = 0; p < 2; p++)
      if (port_page[p] != null && (port_page[p].refs() & (1 << s)) && port_beat[p] >= 7 &&
          port_beat[p] < port_page[p].beats() - 2)
        holder = p;
    if (holder >= 0) begin
      finished_before = pages_finished[holder];
      port_pause[holder] = 1'b1;
      while (pages_finished[holder] == finished_before &&
             !(port_page[holder] != null && port_beat[holder] > 0 && !port_presenting[holder] && !port_accepted[holder]))
        @(negedge clk);
      if (pages_finished[holder] != finished_before) begin
        port_pause[holder] = 1'b0;
        holder = -1;
      end
    end

    // decide on the state that the guard leaves, since a page end may have closed the slot meanwhile
    blocked[s]++;
    while (!guard_clear(s)) @(negedge clk);
    if (applicable(s)) auto_command(op, s, 0, 0, 0, response);
    blocked[s]--;
    if (holder >= 0) port_pause[holder] = 1'b0;
  endtask

  task automatic mix_commands();
    int handle = 8'h10;
    while (!mix_stop) begin
      int s = rand_range(0, NUM_SLOTS - 1);
      int action = rand_range(0, 99);
      logic [63:0] response;
      cycles(rand_range(10, 160));
      if (mix_stop) break;
      if (action >= 94) begin
        case (rand_range(0, 2))
          0: auto_command(rand_range(4, 15), s, 0, 0, 0, response);
          1: auto_command(rand_range(OP_OPEN, OP_RELEASE), rand_range(NUM_SLOTS, 7), handle, 1, 1, response);
          default: if (slot_state[s] == STATE_FREE) auto_command(OP_OPEN, s, handle, 1, 0, response);
        endcase
        continue;
      end
      case (slot_state[s])
        STATE_DRAINED: release_slot(s);
        STATE_FREE: if (action < 60) begin
          int expected;
          case (rand_range(0, 9))
            0: expected = 1023;
            1: expected = 700;
            2, 3: expected = rand_range(5, 12);
            default: expected = rand_range(1, 4);
          endcase
          open_slot(s, handle, rand32() & 16'hFFFF, expected);
          handle = (handle + 1) & 8'hFF;
        end
        STATE_OPEN: begin
          if (close_pending[s] || release_pending[s]) begin
            if (action < 20) auto_command(OP_CLOSE, s, 0, 0, 0, response);
          end else if (action < 14) mix_held_command(OP_CLOSE, s);
          else if (action < 20) mix_held_command(OP_RELEASE, s);
          else if (action < 26) auto_command(OP_OPEN, s, handle, 1, 1, response);
        end
        default: if (action < 20) auto_command(OP_CLOSE, s, 0, 0, 0, response);
      endcase
    end
  endtask

  task automatic mix_outputs();
    while (!mix_stop) begin
      cycles(rand_range(100, 700));
      case (rand_range(0, 5))
        0: parity_ready_percent = 0;
        1, 2: parity_ready_percent = rand_range(20, 90);
        default: parity_ready_percent = 100;
      endcase
      if (chance(40)) rsp_hold_low = rand_range(1, 40);
      rsp_ready_percent = chance(50) ? 100 : rand_range(40, 95);
    end
    parity_ready_percent = 100;
    rsp_ready_percent = 100;
  endtask

  task automatic mix_registers();
    while (!mix_stop) begin
      logic [31:0] value;
      int s = rand_range(0, NUM_SLOTS - 1);
      repeat (rand_range(20, 60)) @(negedge apb_pclk);
      read_register(REG_STATUS, value);
      if (value[31:8] != 0 || value[3:2] != 0 || !value[0]) fail($sformatf("STATUS reads %h", value));
      read_register(REG_SLOT_STATE + 12'(4 * s), value);
      if (value[7:6] != 0 || value[2:0] > STATE_ABORTING) fail($sformatf("SLOT_STATE[%0d] reads %h", s, value));
      read_register(REG_SLOT_COUNT + 12'(4 * s), value);
      if (value[31:26] != 0 || value[15:10] != 0) fail($sformatf("SLOT_COUNT[%0d] reads %h", s, value));
    end
  endtask

  task automatic test_random();
    int length;
    if (!$value$plusargs("cycles=%d", length)) length = 12000;
    for (int s = 0; s < NUM_SLOTS; s++) open_slot(s, 8'h01 + s, rand32() & 16'hFFFF, rand_range(2, 6));
    mix_stop = 1'b0;
    fork
      mix_traffic(HOST);
      mix_traffic(GC);
      mix_commands();
      mix_outputs();
      mix_registers();
    join_none
    cycles(length);
    mix_stop = 1'b1;
    while (cmd_busy) @(negedge clk);
    port_pause[HOST] = 1'b0;
    port_pause[GC] = 1'b0;
    cycles(20);
    while (apb_busy) @(negedge apb_pclk);
    parity_ready_percent = 100;
    rsp_ready_percent = 100;
    wait_ports_idle(40000);
    cycles(SETTLE);
    wait_quiet(60000);
    settle_all_slots();
    for (int s = 0; s < NUM_SLOTS; s++) if (slot_state[s] != STATE_FREE) fail($sformatf("slot %0d not free at the end", s));
    for (int s = 0; s < NUM_SLOTS; s++) check_slot_registers(s, STATE_FREE, 1'b0);
    check_counters();
    begin
      int kinds[8] = '{0, 0, 0, 0, 0, 0, 0, 0};
      int by_command = 0;
      foreach (event_log[i]) begin
        kinds[event_log[i][2:0]]++;
        if (event_log[i][3:0] == KIND_CLOSED && event_log[i][7]) by_command++;
      end
      $display("random mix: %0d pages, %0d beats, %0d parity pages, %0d acks, %0d refusals, %0d closed (%0d by command), %0d aborted, %0d counts reached under RELEASE",
               mix_pages, beats_total, pages_output, kinds[KIND_ACK], kinds[KIND_REFUSED], kinds[KIND_CLOSED], by_command,
               kinds[KIND_ABORTED], release_over_count);
    end
  endtask

  task automatic run_test();
    case (test_name)
      "workload": test_workload();
      "patch": test_patch();
      "hazard": test_hazard();
      "commands": test_commands();
      "reset_clk": test_reset_clk();
      "reset_apb": test_reset_apb();
      "backpressure": test_backpressure();
      "errors": test_errors();
      "registers": test_registers();
      "random": test_random();
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase
  endtask

  initial begin
    #0.1;
    initial_reset();
    run_test();
    wait_quiet(20000);
    finish_run();
  end
