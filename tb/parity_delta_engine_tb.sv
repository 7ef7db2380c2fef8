`timescale 1ns / 1ps

module parity_delta_engine_tb;

  localparam int NUM_BANKS = 8;
  localparam int NUM_SLOTS = NUM_BANKS / 2;
  localparam int PAGE_BEATS = 512;
  localparam int CLEAR_CYCLES = 256;
  localparam int FIFO_BEATS = 256;
  localparam int BEAT_BYTES = 32;
  localparam int HOST = 0;
  localparam int GC = 1;

  // acceptance to dispatch, with margin for the input skid
  localparam int SETTLE = 16;

  // first clk edge that may carry a transfer, counted from the first edge with rst_n high
  localparam int FIRST_READY_EDGE = 2 + CLEAR_CYCLES + 1;

  localparam int OP_OPEN = 1;
  localparam int OP_CLOSE = 2;
  localparam int OP_RELEASE = 3;

  localparam int KIND_ACK = 1;
  localparam int KIND_REFUSED = 2;
  localparam int KIND_CLOSED = 3;
  localparam int KIND_DRAINED = 4;
  localparam int KIND_ABORTED = 5;

  localparam int STATE_FREE = 0;
  localparam int STATE_OPEN = 1;
  localparam int STATE_CLOSED = 2;
  localparam int STATE_DRAINING = 3;
  localparam int STATE_DRAINED = 4;
  localparam int STATE_ABORTING = 5;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONFIG = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_SLOT_STATE = 12'h010;
  localparam logic [11:0] REG_SLOT_COUNT = 12'h040;
  localparam logic [11:0] REG_COUNTERS = 12'h080;
  localparam logic [31:0] ID_VALUE = 32'h5044_4501;

  localparam int COUNTER_ERR_SLOT = 0;
  localparam int COUNTER_ERR_TAG = 1;
  localparam int COUNTER_PATCH_SKIPPED = 2;
  localparam int COUNTER_CMD_REFUSED = 3;
  localparam int COUNTER_HOST_PAGES = 4;
  localparam int COUNTER_GC_PAGES = 5;
  localparam int COUNTER_DISCARDED = 6;
  localparam int NUM_COUNTERS = 7;

  localparam int TAG_SLOT = 1;
  localparam int TAG_REMOVE = 2;
  localparam int TAG_PATCH = 3;
  localparam int TAG_PATCH_SLOT = 4;
  localparam int TAG_PATCH_STRIPE = 5;

  class page_desc;
    int slot;
    bit remove;
    bit patch;
    int patch_slot;
    int patch_stripe;
    int offsets[$];
    int gaps[$];
    int tag_errors[$];
    int gap_percent;
    int gap_max;
    bit undecided;
    bit full_rate;
    int stop_at = -1;
    longint first_cycle = -1;
    longint last_cycle = -1;

    function int beats();
      return offsets.size();
    endfunction

    function int refs();
      int mask = 1 << slot;
      if (patch) mask |= 1 << patch_slot;
      return mask;
    endfunction
  endclass

  typedef struct {
    int refs;
    int beats;
    longint sixth_cycle;
    bit complete;
    longint complete_cycle;
    bit sure;
  } page_record;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic apb_pclk = 1'b0;
  logic apb_presetn = 1'b0;

  logic [255:0] host_tdata = '0;
  logic [12:0] host_tuser = '0;
  logic host_tlast = 1'b0;
  logic host_tvalid = 1'b0;
  wire host_tready;

  logic [255:0] gc_tdata = '0;
  logic [32:0] gc_tuser = '0;
  logic gc_tlast = 1'b0;
  logic gc_tvalid = 1'b0;
  wire gc_tready;

  wire [255:0] parity_tdata;
  wire [35:0] parity_tuser;
  wire parity_tlast;
  wire parity_tvalid;
  logic parity_tready = 1'b0;

  logic cmd_valid = 1'b0;
  logic [63:0] cmd_data = '0;
  wire cmd_ready;
  wire cmd_rsp_valid;
  wire [63:0] cmd_rsp_data;
  logic cmd_rsp_ready = 1'b0;

  logic [11:0] apb_paddr = '0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;

  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;
  logic test_mode = 1'b0;

  parity_delta_engine dut (
    .clk(clk),
    .rst_n(rst_n),
    .apb_pclk(apb_pclk),
    .apb_presetn(apb_presetn),
    .host_tdata(host_tdata),
    .host_tuser(host_tuser),
    .host_tlast(host_tlast),
    .host_tvalid(host_tvalid),
    .host_tready(host_tready),
    .gc_tdata(gc_tdata),
    .gc_tuser(gc_tuser),
    .gc_tlast(gc_tlast),
    .gc_tvalid(gc_tvalid),
    .gc_tready(gc_tready),
    .parity_tdata(parity_tdata),
    .parity_tuser(parity_tuser),
    .parity_tlast(parity_tlast),
    .parity_tvalid(parity_tvalid),
    .parity_tready(parity_tready),
    .cmd_valid(cmd_valid),
    .cmd_data(cmd_data),
    .cmd_ready(cmd_ready),
    .cmd_rsp_valid(cmd_rsp_valid),
    .cmd_rsp_data(cmd_rsp_data),
    .cmd_rsp_ready(cmd_rsp_ready),
    .apb_paddr(apb_paddr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .test_mode(test_mode)
  );

  // run settings
  string test_name = "";
  int seed = 1;
  real clk_period_ns = 0.937;
  real clk_high_ns = 0.468;
  real clk_low_ns = 0.469;
  longint unsigned rng_state = 64'h9E37_79B9_7F4A_7C15;
  int errors = 0;
  bit finished = 1'b0;

  // clk domain view
  longint cycle = 0;
  int edges_high = 0;
  bit judge = 1'b0;
  int reset_edges_low = 0;
  int first_ready_edge[3] = '{0, 0, 0};
  int first_fire_edge[3] = '{0, 0, 0};
  longint ready_cycle = 0;
  longint watchdog_cycles = 800000;

  // stream drivers
  page_desc port_queue_host[$];
  page_desc port_queue_gc[$];
  page_desc port_page[2] = '{null, null};
  int port_beat[2] = '{0, 0};
  int port_gap[2] = '{0, 0};
  bit port_presenting[2] = '{0, 0};
  bit port_pause[2] = '{0, 0};
  bit port_accepted[2] = '{0, 0};
  bit port_auto[2] = '{0, 0};
  bit port_fresh[2] = '{1, 1};
  bit drop_traffic_request = 1'b0;
  int claim[NUM_SLOTS];
  int blocked[NUM_SLOTS];

  // output side drivers
  int parity_ready_percent = 100;
  int parity_ready_on = 0;
  int parity_ready_off = 0;
  int parity_ready_phase = 0;
  longint parity_take_limit = -1;
  int rsp_ready_percent = 100;
  int rsp_hold_low = 0;

  // command driver
  bit cmd_busy = 1'b0;
  bit cmd_request = 1'b0;
  logic [63:0] cmd_request_word = '0;
  int cmd_request_allowed = -1;
  bit cmd_accepted_flag = 1'b0;
  bit cmd_outstanding = 1'b0;
  logic [63:0] cmd_word = '0;
  int cmd_allowed = 0;
  bit cmd_effect_done = 1'b0;
  longint cmd_accept_host_beats = 0;
  longint drained_event_cycle = 0;
  longint drained_event_host_beats = 0;
  int drained_event_host_pages = 0;
  bit event_waits_response[NUM_SLOTS];
  longint slot_closed_cycle[NUM_SLOTS];
  longint cmd_accept_cycle = 0;
  bit cmd_response_flag = 1'b0;
  logic [63:0] cmd_response_word = '0;
  bit cmd_lost = 1'b0;
  bit drop_command_request = 1'b0;

  // a command held back until a given beat of a given page is presented, and then for a number of cycles
  bit cmd_trigger_armed = 1'b0;
  page_desc cmd_trigger_page = null;
  int cmd_trigger_beat = 0;
  int cmd_trigger_delay = 0;

  // slot model
  int slot_state[NUM_SLOTS];
  bit close_pending[NUM_SLOTS];
  bit release_pending[NUM_SLOTS];
  int slot_handle[NUM_SLOTS];
  int slot_stripe[NUM_SLOTS];
  int slot_expected[NUM_SLOTS];
  int slot_received[NUM_SLOTS];
  int hold_count[NUM_SLOTS];
  logic [255:0] model_mem[NUM_SLOTS][PAGE_BEATS];
  logic [255:0] frozen_mem[NUM_SLOTS][PAGE_BEATS];
  int frozen_handle[NUM_SLOTS];
  int frozen_stripe[NUM_SLOTS];
  bit frozen_this_epoch[NUM_SLOTS];
  bit output_expected[NUM_SLOTS];
  logic [63:0] expected_events[NUM_SLOTS][$];
  int counter_model[NUM_COUNTERS];
  int release_over_count = 0;

  // ingress framing, one entry per port
  bit port_resync[2];
  bit port_discarding[2];
  longint discarded_beats[2] = '{0, 0};
  longint discard_first_cycle[2];
  longint discard_last_cycle[2];
  bit in_page[2];
  logic [23:0] page_tag[2];
  int page_slot[2];
  bit page_remove[2];
  bit page_patch[2];
  int page_patch_slot[2];
  int page_patch_stripe[2];
  bit page_applied[2];
  bit page_patch_applied[2];
  int page_beats_seen[2];
  bit page_undecided[2];

  // a page that starts while the other port holds the grant is checked once that page has ended
  bit page_waits[2];
  bit page_deferred[2];
  int deferred_offset[2][$];
  logic [255:0] deferred_data[2][$];
  bit deferred_tag_error[2][$];
  bit deferred_last[2][$];
  page_record unsure_host[$];
  page_record unsure_gc[$];
  longint port_busy_cycle[2];
  longint port_tlast_cycle[2];
  longint beats_total = 0;
  longint port_beats_total[2] = '{0, 0};
  int pages_started = 0;
  int pages_finished[2] = '{0, 0};

  // a page whose slot check may fall either side of a command, settled by the slot's CLOSED event
  bit undecided_active = 1'b0;
  bit undecided_complete = 1'b0;
  int undecided_port = 0;
  int undecided_slot = 0;
  bit undecided_remove = 1'b0;
  int undecided_beats = 0;
  logic [255:0] undecided_mem[PAGE_BEATS];
  int undecided_dropped = 0;
  int undecided_applied = 0;

  // pages that must be accepted at one beat per cycle
  bit full_rate_active = 1'b0;
  int full_rate_port = 0;
  int full_rate_beats = 0;
  longint full_rate_first_cycle = 0;
  int full_rate_pages = 0;

  // host stalls while a drain runs, on beats whose page offsets have risen by one for NUM_BANKS beats
  bit stall_watch = 1'b0;
  int steady_stalls = 0;

  // rate windows, in clk cycles and beats
  int window_first_page = -1;
  int window_last_page = -1;
  longint window_start_cycle = 0;
  longint window_end_cycle = 0;
  longint window_start_beats = 0;
  longint window_end_beats = 0;
  real window_start_ns = 0.0;
  real window_end_ns = 0.0;

  // output side
  bit out_active = 1'b0;
  int out_slot = 0;
  int out_offset = 0;
  int pages_output = 0;
  longint parity_taken = 0;
  int drain_balance[NUM_SLOTS];
  logic [63:0] event_log[$];
  int out_page_slot_log[$];

  // handshake stability
  bit last_parity_stall = 1'b0;
  logic [292:0] last_parity_bits = '0;
  bit last_rsp_stall = 1'b0;
  logic [63:0] last_rsp_bits = '0;

  // apb
  bit apb_busy = 1'b0;
  bit apb_done = 1'b0;
  bit apb_abort = 1'b0;
  bit apb_in_access = 1'b0;
  logic [31:0] apb_rdata_seen = '0;
  bit apb_slverr_seen = 1'b0;
  bit apb_judge = 1'b0;
  bit apb_last_ready = 1'b0;
  longint apb_setup_cycle = 0;
  bit apb_setup_in_reset = 1'b0;
  longint apb_done_cycle = 0;
  longint pclk_edges = 0;
  longint apb_setup_edge = 0;
  longint apb_done_edge = 0;
  int apb_timeout_cycles = 60;

  // apb_pclk cycles from the setup edge to the completion of an access cut by rst_n
  localparam int APB_RESET_BOUND = 8;

  // random mix
  bit mix_stop = 1'b0;
  int mix_pages = 0;

  // workload
  int workload_quota[NUM_SLOTS];
  int workload_pages_left = 0;
  int workload_pages_total = 0;
  int workload_last_slot[2] = '{0, 0};

  function automatic int unsigned rand32();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 7;
    rng_state ^= rng_state << 17;
    return rng_state[63:32];
  endfunction

  function automatic int rand_range(int low, int high);
    return low + int'(rand32() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(rand32() % 100) < percent;
  endfunction

  function automatic logic [255:0] rand_beat();
    logic [255:0] value;
    for (int i = 0; i < 8; i++) value[32*i +: 32] = rand32();
    return value;
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("ERROR at cycle %0d (%.3f ns): %s", cycle, $realtime, message);
    if (errors >= 12 && !finished) begin
      finished = 1'b1;
      $display("BENCH FAIL after %0d errors", errors);
      $finish;
    end
  endfunction

  function automatic void bump(int index);
    if (counter_model[index] < 16'hFFFF) counter_model[index]++;
  endfunction

  // clocks
  initial begin
    string text;
    if ($value$plusargs("period_ns=%s", text)) clk_period_ns = text.atoreal();
    if ($value$plusargs("test=%s", text)) test_name = text;
    if ($value$plusargs("seed=%d", seed)) begin
    end
    rng_state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) * 64'h0000_0001_0000_01B3);
    clk_high_ns = $floor(clk_period_ns * 500.0 + 0.5) / 1000.0;
    clk_low_ns = clk_period_ns - clk_high_ns;
    clk = 1'b0;
    forever begin
      #(clk_low_ns) clk = 1'b1;
      #(clk_high_ns) clk = 1'b0;
    end
  end

  initial begin
    #3.3;
    forever begin
      apb_pclk = 1'b1;
      #5.0 apb_pclk = 1'b0;
      #5.0;
    end
  end

  // stream driving
  function automatic int next_gap(page_desc page, int index);
    if (index < page.gaps.size()) return page.gaps[index];
    if (page.gap_percent > 0 && chance(page.gap_percent)) return rand_range(1, page.gap_max);
    return 0;
  endfunction

  function automatic logic [32:0] beat_tag(page_desc page, int index);
    logic [32:0] tag = '0;
    int error_kind = index < page.tag_errors.size() ? page.tag_errors[index] : 0;
    tag[8:0] = page.offsets[index];
    tag[11:9] = page.slot;
    tag[12] = page.remove;
    tag[13] = page.patch;
    tag[16:14] = page.patch_slot;
    tag[32:17] = page.patch_stripe;
    case (error_kind)
      TAG_SLOT: tag[11:9] = tag[11:9] ^ 3'd1;
      TAG_REMOVE: tag[12] = ~tag[12];
      TAG_PATCH: tag[13] = ~tag[13];
      TAG_PATCH_SLOT: tag[16:14] = tag[16:14] ^ 3'd2;
      TAG_PATCH_STRIPE: tag[32:17] = tag[32:17] ^ 16'h0101;
      default: ;
    endcase
    return tag;
  endfunction

  function automatic page_desc pop_port_queue(int p);
    if (p == HOST) return port_queue_host.size() > 0 ? port_queue_host.pop_front() : null;
    return port_queue_gc.size() > 0 ? port_queue_gc.pop_front() : null;
  endfunction

  function automatic int port_queue_size(int p);
    return p == HOST ? port_queue_host.size() : port_queue_gc.size();
  endfunction

  function automatic void present_beat(int p);
    page_desc page = port_page[p];
    int index = port_beat[p];
    logic [32:0] tag = beat_tag(page, index);
    bit last = index == page.beats() - 1;
    if (p == HOST) begin
      host_tdata = rand_beat();
      host_tuser = tag[12:0];
      host_tlast = last;
    end else begin
      gc_tdata = rand_beat();
      gc_tuser = tag;
      gc_tlast = last;
    end
  endfunction

  function automatic void drive_port(int p);
    if (port_accepted[p]) begin
      port_accepted[p] = 1'b0;
      port_presenting[p] = 1'b0;
      port_beat[p]++;
      if (port_beat[p] >= port_page[p].beats()) port_page[p] = null;
      else port_gap[p] = next_gap(port_page[p], port_beat[p]);
    end
    if (!port_presenting[p]) begin
      if (port_page[p] == null) begin
        port_page[p] = pop_port_queue(p);
        if (port_page[p] == null && port_auto[p]) port_page[p] = workload_page(p);
        if (port_page[p] != null) begin
          port_beat[p] = 0;
          port_gap[p] = next_gap(port_page[p], 0);

          // a source reset with the engine begins its first page at offset 0
          if (port_fresh[p]) port_page[p].offsets[0] = 0;
          port_fresh[p] = 1'b0;
        end
      end
      if (port_page[p] != null && !(port_pause[p] && port_beat[p] > 0) && port_beat[p] != port_page[p].stop_at) begin
        if (port_gap[p] > 0) port_gap[p]--;
        else begin
          present_beat(p);
          port_presenting[p] = 1'b1;
        end
      end
    end
    if (p == HOST) host_tvalid = port_presenting[p];
    else gc_tvalid = port_presenting[p];
  endfunction

  function automatic void drive_parity_ready();
    bit ready;
    if (parity_ready_on > 0) begin
      ready = parity_ready_phase < parity_ready_on;
      parity_ready_phase = (parity_ready_phase + 1) % (parity_ready_on + parity_ready_off);
    end else ready = parity_ready_percent >= 100 || chance(parity_ready_percent);
    if (parity_take_limit >= 0 && parity_taken >= parity_take_limit) ready = 1'b0;
    parity_tready = ready;
  endfunction

  function automatic void drive_response_ready();
    if (rsp_hold_low > 0) begin
      rsp_hold_low--;
      cmd_rsp_ready = 1'b0;
    end else cmd_rsp_ready = rsp_ready_percent >= 100 || chance(rsp_ready_percent);
  endfunction

  always @(negedge clk) begin
    if (drop_traffic_request) begin
      drop_traffic_request = 1'b0;
      port_queue_host.delete();
      port_queue_gc.delete();
      for (int p = 0; p < 2; p++) begin
        port_page[p] = null;
        port_presenting[p] = 1'b0;
        port_accepted[p] = 1'b0;
        port_pause[p] = 1'b0;
        port_fresh[p] = 1'b1;
      end
    end
    if (drop_command_request) begin
      drop_command_request = 1'b0;
      cmd_trigger_armed = 1'b0;
      cmd_trigger_delay = 0;
      cmd_valid = 1'b0;
      cmd_request = 1'b0;
      cmd_accepted_flag = 1'b0;
    end
    drive_port(HOST);
    drive_port(GC);
    if (cmd_accepted_flag) begin
      cmd_accepted_flag = 1'b0;
      cmd_valid = 1'b0;
    end
    if (cmd_trigger_armed) begin
      for (int p = 0; p < 2; p++)
        if (port_page[p] == cmd_trigger_page && port_beat[p] == cmd_trigger_beat && port_presenting[p]) cmd_trigger_armed = 1'b0;
    end else if (cmd_trigger_delay > 0) cmd_trigger_delay--;
    if (!cmd_valid && cmd_request && !cmd_trigger_armed && cmd_trigger_delay == 0) begin
      cmd_request = 1'b0;
      cmd_valid = 1'b1;
      cmd_data = cmd_request_word;
    end
    drive_parity_ready();
    drive_response_ready();
  end

  // slot model
  function automatic bit applicable(int s);
    return s < NUM_SLOTS && slot_state[s] == STATE_OPEN && !close_pending[s] && !release_pending[s];
  endfunction

  function automatic logic [63:0] event_word(int kind, int s, int cause);
    logic [63:0] word = '0;
    word[3:0] = kind;
    word[6:4] = s;
    word[7] = cause;
    word[15:8] = slot_handle[s];
    word[31:16] = slot_stripe[s];
    word[41:32] = slot_received[s];
    return word;
  endfunction

  function automatic void model_close(int s, int cause);
    slot_closed_cycle[s] = cycle;
    if (cause == 1 && cmd_outstanding && cmd_word[6:4] == s && expected_events[s].size() == 0) event_waits_response[s] = 1'b1;
    slot_state[s] = STATE_CLOSED;
    close_pending[s] = 1'b0;
    release_pending[s] = 1'b0;
    expected_events[s].push_back(event_word(KIND_CLOSED, s, cause));
    expected_events[s].push_back(event_word(KIND_DRAINED, s, 0));
    output_expected[s] = 1'b1;
  endfunction

  function automatic void model_abort(int s);
    slot_closed_cycle[s] = cycle;
    if (cmd_outstanding && cmd_word[6:4] == s && expected_events[s].size() == 0) event_waits_response[s] = 1'b1;
    slot_state[s] = STATE_ABORTING;
    release_pending[s] = 1'b0;
    expected_events[s].push_back(event_word(KIND_ABORTED, s, 0));
  endfunction

  // a pending RELEASE wins over the count
  function automatic void count_check(int s);
    if (slot_state[s] != STATE_OPEN || slot_received[s] != slot_expected[s]) return;
    if (release_pending[s]) release_over_count++;
    else model_close(s, 0);
  endfunction

  // a RELEASE acknowledged as OPEN was taken before the page end that the model closed the slot on
  function automatic void revoke_count_close(int s);
    if (expected_events[s].size() != 2 || expected_events[s][0][3:0] != KIND_CLOSED || expected_events[s][0][7] ||
        (out_active && out_slot == s)) begin
      fail($sformatf("RELEASE of slot %0d acknowledged as OPEN after its CLOSED event or parity", s));
      return;
    end
    expected_events[s].delete();
    output_expected[s] = 1'b0;
    slot_state[s] = STATE_OPEN;
  endfunction

  function automatic void hold_end_check(int s);
    if (hold_count[s] != 0 || slot_state[s] != STATE_OPEN) return;
    if (close_pending[s]) model_close(s, 1);
    else if (release_pending[s]) model_abort(s);
  endfunction

  function automatic void freeze(int s);
    if (frozen_this_epoch[s]) return;
    for (int i = 0; i < PAGE_BEATS; i++) begin
      frozen_mem[s][i] = model_mem[s][i];
      model_mem[s][i] = '0;
    end
    frozen_handle[s] = slot_handle[s];
    frozen_stripe[s] = slot_stripe[s];
    frozen_this_epoch[s] = 1'b1;
  endfunction

  function automatic void clear_slot_memory(int s);
    for (int i = 0; i < PAGE_BEATS; i++) model_mem[s][i] = '0;
  endfunction

  function automatic void model_reset();
    for (int s = 0; s < NUM_SLOTS; s++) begin
      slot_state[s] = STATE_FREE;
      close_pending[s] = 1'b0;
      release_pending[s] = 1'b0;
      slot_received[s] = 0;
      hold_count[s] = 0;
      frozen_this_epoch[s] = 1'b0;
      output_expected[s] = 1'b0;
      expected_events[s].delete();
      event_waits_response[s] = 1'b0;
      slot_closed_cycle[s] = -1000;
      clear_slot_memory(s);
      claim[s] = -1;
      workload_quota[s] = 0;
    end
    for (int i = 0; i < NUM_COUNTERS; i++) counter_model[i] = 0;
    undecided_active = 1'b0;
    full_rate_active = 1'b0;
    for (int p = 0; p < 2; p++) begin
      port_resync[p] = 1'b1;
      port_discarding[p] = 1'b0;
      in_page[p] = 1'b0;
      page_undecided[p] = 1'b0;
      page_deferred[p] = 1'b0;
      deferred_offset[p].delete();
      deferred_data[p].delete();
      deferred_tag_error[p].delete();
      deferred_last[p].delete();
      port_busy_cycle[p] = 0;
      port_tlast_cycle[p] = 0;
    end
    unsure_host.delete();
    unsure_gc.delete();
    if (cmd_outstanding || cmd_busy) cmd_lost = 1'b1;
    cmd_outstanding = 1'b0;
    out_active = 1'b0;
    for (int s = 0; s < NUM_SLOTS; s++) drain_balance[s] = 0;
    last_parity_stall = 1'b0;
    last_rsp_stall = 1'b0;
    edges_high = 0;
    ready_cycle = 0;
    for (int i = 0; i < 3; i++) begin
      first_ready_edge[i] = 0;
      first_fire_edge[i] = 0;
    end
  endfunction

  function automatic int state_code_set(int s);
    case (slot_state[s])
      STATE_FREE: return 1 << STATE_FREE;
      STATE_OPEN: return 1 << STATE_OPEN;
      STATE_CLOSED: return (1 << STATE_CLOSED) | (1 << STATE_DRAINING) | (1 << STATE_DRAINED);
      STATE_DRAINED: return 1 << STATE_DRAINED;
      STATE_ABORTING: return (1 << STATE_ABORTING) | (1 << STATE_FREE);
      default: return 0;
    endcase
  endfunction

  // allowed outcomes as a mask, bit state for ACK and bit 8 + state for REFUSED
  function automatic int auto_allowed(logic [63:0] word);
    int op = word[3:0];
    int s = word[6:4];
    int states;
    int mask = 0;
    bit pending;
    if (s >= NUM_SLOTS) return 1 << 8;
    states = state_code_set(s);
    pending = close_pending[s] || release_pending[s];

    // a slot that the model closed at the end of a hold is still OPEN, with its command pending,
    // until the last write of that page
    if (slot_state[s] != STATE_OPEN && cycle < slot_closed_cycle[s] + 32) begin
      states |= 1 << STATE_OPEN;
      pending = 1'b1;
    end
    for (int code = 0; code < 8; code++) begin
      bit ack = 1'b0;
      if (!states[code]) continue;
      case (op)
        OP_OPEN: ack = code == STATE_FREE && word[41:32] != 0;
        OP_CLOSE: ack = code == STATE_OPEN && !pending;
        OP_RELEASE: ack = (code == STATE_OPEN && !pending) || code == STATE_DRAINED;
        default: ack = 1'b0;
      endcase
      mask |= ack ? (1 << code) : (1 << (8 + code));
    end
    return mask;
  endfunction

  // the engine acts on a command when it takes it, and its response may wait on cmd_rsp_ready,
  // so the model acts at acceptance too whenever the outcome is already certain
  function automatic void accept_command(logic [63:0] word);
    int s = word[6:4];
    cmd_outstanding = 1'b1;
    cmd_word = word;
    cmd_accept_cycle = cycle;
    cmd_accept_host_beats = port_beats_total[HOST];
    cmd_allowed = cmd_request_allowed >= 0 ? cmd_request_allowed : auto_allowed(word);
    cmd_effect_done = 1'b1;
    if (cmd_allowed[15:8] == 0) begin
      command_effect(word, s < NUM_SLOTS && slot_state[s] == STATE_DRAINED ? STATE_DRAINED : STATE_OPEN);
    end else if (cmd_allowed[7:0] == 0) bump(COUNTER_CMD_REFUSED);
    else cmd_effect_done = 1'b0;
  endfunction

  function automatic void command_effect(logic [63:0] word, int state);
    int op = word[3:0];
    int s = word[6:4];
    case (op)
      OP_OPEN: begin
        slot_state[s] = STATE_OPEN;
        slot_handle[s] = word[15:8];
        slot_stripe[s] = word[31:16];
        slot_expected[s] = word[41:32];
        slot_received[s] = 0;
        close_pending[s] = 1'b0;
        release_pending[s] = 1'b0;
        frozen_this_epoch[s] = 1'b0;
        workload_quota[s] = word[41:32];
      end
      OP_CLOSE: begin
        if (slot_state[s] == STATE_OPEN) begin
          if (hold_count[s] > 0) close_pending[s] = 1'b1;
          else model_close(s, 1);
        end
      end
      OP_RELEASE: begin
        if (state == STATE_DRAINED) slot_state[s] = STATE_FREE;
        else if (slot_state[s] == STATE_OPEN) begin
          if (hold_count[s] > 0) release_pending[s] = 1'b1;
          else model_abort(s);
        end
      end
      default: ;
    endcase
  endfunction

  function automatic void take_response(logic [63:0] word);
    int kind = word[3:0];
    int s = word[6:4];
    event_log.push_back(word);
    if (kind == KIND_ACK || kind == KIND_REFUSED) begin
      int state = word[47:42];
      int bit_index = (kind == KIND_REFUSED ? 8 : 0) + state;
      if (!cmd_outstanding) begin
        fail($sformatf("response %h with no command outstanding", word));
        return;
      end
      if (word[6:4] != cmd_word[6:4] || word[7] != 1'b0 || word[41:8] != '0 || word[63:48] != cmd_word[63:48])
        fail($sformatf("response %h to command %h has wrong slot, id or unused fields", word, cmd_word));
      if (state > 7 || !cmd_allowed[bit_index])
        fail($sformatf("response %h to command %h: kind %0d state %0d not expected (allowed mask %h)",
                       word, cmd_word, kind, state, cmd_allowed));
      else if (!cmd_effect_done && kind == KIND_ACK) begin
        if (cmd_word[3:0] == OP_RELEASE && state == STATE_OPEN && slot_state[s] == STATE_CLOSED) revoke_count_close(s);
        command_effect(cmd_word, state);
      end
      else if (!cmd_effect_done) bump(COUNTER_CMD_REFUSED);
      for (int i = 0; i < NUM_SLOTS; i++) event_waits_response[i] = 1'b0;
      cmd_outstanding = 1'b0;
      cmd_response_word = word;
      cmd_response_flag = 1'b1;
    end else if (kind >= KIND_CLOSED && kind <= KIND_ABORTED) begin
      logic [63:0] expected;
      if (s >= NUM_SLOTS) begin
        fail($sformatf("event %h for a slot out of range", word));
        return;
      end
      if (expected_events[s].size() == 0) begin
        fail($sformatf("event %h not expected (slot %0d in state %0d)", word, s, slot_state[s]));
        return;
      end
      if (event_waits_response[s]) fail($sformatf("event %h sent ahead of the response to command %h", word, cmd_word));
      if (undecided_active && s == undecided_slot && kind == KIND_CLOSED) settle_undecided(word);
      expected = expected_events[s].pop_front();
      if (word !== expected) fail($sformatf("event %h, expected %h", word, expected));
      case (expected[3:0])
        KIND_DRAINED: begin
          drained_event_cycle = cycle;
          drained_event_host_beats = port_beats_total[HOST];
          drained_event_host_pages = pages_finished[HOST];
          freeze(s);
          slot_state[s] = STATE_DRAINED;
          pair_drain(s, 1);
        end
        KIND_ABORTED: begin
          clear_slot_memory(s);
          slot_state[s] = STATE_FREE;
        end
        default: ;
      endcase
    end else fail($sformatf("response or event %h of unknown kind", word));
  endfunction

  // the received count of the CLOSED event tells whether the page passed its slot check
  function automatic void settle_undecided(logic [63:0] word);
    int s = undecided_slot;
    int p = undecided_port;
    int dropped_count = slot_received[s];
    int applied_count = (slot_received[s] + (undecided_remove ? 1023 : 1)) & 1023;
    undecided_active = 1'b0;
    if (word[41:32] == applied_count && undecided_complete) begin
      undecided_applied++;
      for (int i = 0; i < PAGE_BEATS; i++) model_mem[s][i] ^= undecided_mem[i];
      slot_received[s] = applied_count;
      foreach (expected_events[s][i]) begin
        expected_events[s][i][41:32] = applied_count;
        if (expected_events[s][i][3:0] == KIND_CLOSED && applied_count == slot_expected[s]) expected_events[s][i][7] = 1'b0;
      end
      return;
    end
    if (word[41:32] != dropped_count)
      fail($sformatf("CLOSED event %h of slot %0d: received %0d fits neither the page dropped (%0d) nor applied and ended (%0d)",
                     word, s, word[41:32], dropped_count, applied_count));
    undecided_dropped++;
    for (int i = 0; i < undecided_beats; i++) bump(COUNTER_ERR_SLOT);
    if (page_undecided[p]) begin
      page_undecided[p] = 1'b0;
      page_applied[p] = 1'b0;
    end
  endfunction

  // events of different slots may leave in any order, so DRAINED events pair with parity pages per slot
  function automatic void pair_drain(int s, int step);
    drain_balance[s] += step;
    if (drain_balance[s] > 1 || drain_balance[s] < -1)
      fail($sformatf("slot %0d: DRAINED events less parity pages is %0d", s, drain_balance[s]));
  endfunction

  function automatic void take_parity(logic [255:0] data, logic [35:0] tag, bit last);
    int offset = tag[8:0];
    int s = tag[11:9];
    parity_taken++;
    if (!out_active) begin
      if (offset != 0) fail($sformatf("parity page starts at offset %0d", offset));
      if (s >= NUM_SLOTS || !output_expected[s]) begin
        fail($sformatf("parity page of slot %0d, which is not closed", s));
        return;
      end
      if (undecided_active && s == undecided_slot) fail($sformatf("parity page of slot %0d ahead of its CLOSED event", s));
      freeze(s);
      out_active = 1'b1;
      out_slot = s;
      out_offset = 0;
      pair_drain(s, -1);
      out_page_slot_log.push_back(s);
    end
    if (s != out_slot || offset != out_offset) begin
      fail($sformatf("parity beat slot %0d offset %0d, expected slot %0d offset %0d", s, offset, out_slot, out_offset));
      out_offset = offset;
    end
    if (tag[19:12] != frozen_handle[out_slot][7:0] || tag[35:20] != frozen_stripe[out_slot][15:0])
      fail($sformatf("parity tag %h has handle or stripe other than %h/%h", tag, frozen_handle[out_slot], frozen_stripe[out_slot]));
    if (last != (out_offset == PAGE_BEATS - 1)) fail($sformatf("parity_tlast %0d at offset %0d", last, out_offset));
    if (data !== frozen_mem[out_slot][out_offset])
      fail($sformatf("parity slot %0d offset %0d is %h, expected %h", out_slot, out_offset, data, frozen_mem[out_slot][out_offset]));
    out_offset++;
    if (out_offset >= PAGE_BEATS) begin
      out_active = 1'b0;
      output_expected[out_slot] = 1'b0;
      pages_output++;
    end
  endfunction

  // ingress
  function automatic void push_record(int p, int refs);
    page_record record;
    record.refs = refs;
    record.beats = 0;
    record.sixth_cycle = 0;
    record.complete = 1'b0;
    record.complete_cycle = 0;
    record.sure = 1'b0;
    if (p == HOST) unsure_host.push_back(record);
    else unsure_gc.push_back(record);
  endfunction

  function automatic void update_record(int p, bit last);
    page_record record;
    if (p == HOST) record = unsure_host[unsure_host.size() - 1];
    else record = unsure_gc[unsure_gc.size() - 1];
    record.beats++;
    if (record.beats == 6) record.sixth_cycle = cycle;
    if (last) begin
      record.complete = 1'b1;
      record.complete_cycle = cycle;
    end
    if (p == HOST) unsure_host[unsure_host.size() - 1] = record;
    else unsure_gc[unsure_gc.size() - 1] = record;
  endfunction

  // a page counts as dispatched once its port has been granted for SETTLE cycles
  function automatic bit record_sure(int p, page_record record);
    int other = 1 - p;
    if (record.beats >= 6 && cycle >= record.sixth_cycle + SETTLE) return 1'b1;
    if (!record.complete || cycle < record.complete_cycle + SETTLE) return 1'b0;
    if (cycle >= port_busy_cycle[other] + SETTLE) return 1'b1;
    return port_tlast_cycle[other] > record.complete_cycle && cycle >= port_tlast_cycle[other] + SETTLE;
  endfunction

  // a later page of the same port being dispatched means every earlier one was
  function automatic void update_sure();
    for (int i = unsure_host.size() - 1; i >= 0; i--) begin
      if (!unsure_host[i].sure && !record_sure(HOST, unsure_host[i])) continue;
      for (int j = 0; j <= i; j++) unsure_host[j].sure = 1'b1;
      break;
    end
    for (int i = unsure_gc.size() - 1; i >= 0; i--) begin
      if (!unsure_gc[i].sure && !record_sure(GC, unsure_gc[i])) continue;
      for (int j = 0; j <= i; j++) unsure_gc[j].sure = 1'b1;
      break;
    end
    while (unsure_host.size() > 0 && unsure_host[0].sure && unsure_host[0].complete) void'(unsure_host.pop_front());
    while (unsure_gc.size() > 0 && unsure_gc[0].sure && unsure_gc[0].complete) void'(unsure_gc.pop_front());
  endfunction

  function automatic void slot_check(int p);
    int s = page_slot[p];
    int ps = page_patch_slot[p];
    page_applied[p] = !page_undecided[p] && applicable(s);
    page_patch_applied[p] = page_applied[p] && page_patch[p] && ps != s && applicable(ps) && slot_stripe[ps] == page_patch_stripe[p];
    if (page_patch[p] && !page_patch_applied[p]) bump(COUNTER_PATCH_SKIPPED);
    if (page_undecided[p]) begin
      undecided_active = 1'b1;
      undecided_complete = 1'b0;
      undecided_port = p;
      undecided_slot = s;
      undecided_remove = page_remove[p];
      undecided_beats = 0;
      for (int i = 0; i < PAGE_BEATS; i++) undecided_mem[i] = '0;
    end
    if (page_applied[p]) hold_count[s]++;
    if (page_patch_applied[p]) hold_count[ps]++;
  endfunction

  function automatic void apply_beat(int p, int offset, logic [255:0] data, bit tag_error, bit last);
    int s = page_slot[p];
    int ps = page_patch_slot[p];
    if (tag_error) bump(COUNTER_ERR_TAG);
    else if (page_undecided[p]) begin
      undecided_mem[offset] ^= data;
      undecided_beats++;
    end else if (page_applied[p]) begin
      model_mem[s][offset] ^= data;
      if (page_patch_applied[p]) model_mem[ps][offset] ^= data;
    end else bump(COUNTER_ERR_SLOT);
    if (!last) return;

    // page end
    if (page_undecided[p]) undecided_complete = 1'b1;
    page_undecided[p] = 1'b0;
    bump(p == HOST ? COUNTER_HOST_PAGES : COUNTER_GC_PAGES);
    if (page_applied[p]) begin
      slot_received[s] = (slot_received[s] + (page_remove[p] ? 1023 : 1)) & 1023;
      hold_count[s]--;
    end
    if (page_patch_applied[p]) begin
      slot_received[ps] = (slot_received[ps] + 1023) & 1023;
      hold_count[ps]--;
    end
    if (page_applied[p]) count_check(s);
    if (page_patch_applied[p]) count_check(ps);
    if (page_applied[p]) hold_end_check(s);
    if (page_patch_applied[p]) hold_end_check(ps);
  endfunction

  function automatic void resolve_deferred(int p);
    page_deferred[p] = 1'b0;
    slot_check(p);
    while (deferred_offset[p].size() > 0)
      apply_beat(p, deferred_offset[p].pop_front(), deferred_data[p].pop_front(), deferred_tag_error[p].pop_front(),
                 deferred_last[p].pop_front());
  endfunction

  function automatic void accept_beat(int p, logic [255:0] data, logic [32:0] tag, bit last);
    int offset = tag[8:0];
    int s;
    int ps;
    bit tag_error = 1'b0;
    beats_total++;
    port_beats_total[p]++;

    // a page resumed after rst_n away from offset 0 is discarded up to its tlast
    if (port_resync[p]) begin
      port_resync[p] = 1'b0;
      port_discarding[p] = offset != 0;
      if (port_discarding[p]) discard_first_cycle[p] = cycle;
    end
    if (port_discarding[p]) begin
      discarded_beats[p]++;
      discard_last_cycle[p] = cycle;
      bump(COUNTER_DISCARDED);
      if (last) port_discarding[p] = 1'b0;
      return;
    end
    if (port_page[p] != null && port_page[p].first_cycle < 0) port_page[p].first_cycle = cycle;
    if (port_page[p] != null && last) port_page[p].last_cycle = cycle;

    if (!in_page[p]) begin
      if (page_deferred[p]) resolve_deferred(p);
      in_page[p] = 1'b1;
      page_tag[p] = tag[32:9];
      page_slot[p] = tag[11:9];
      page_remove[p] = tag[12];
      page_patch[p] = tag[13];
      page_patch_slot[p] = tag[16:14];
      page_patch_stripe[p] = tag[32:17];
      page_beats_seen[p] = 0;
      s = page_slot[p];
      ps = page_patch_slot[p];
      page_undecided[p] = port_page[p] != null && port_page[p].undecided;
      page_deferred[p] = page_waits[p];
      if (!page_deferred[p]) slot_check(p);
      if (port_page[p] != null && port_page[p].full_rate) begin
        full_rate_active = 1'b1;
        full_rate_port = p;
        full_rate_beats = 0;
        full_rate_first_cycle = cycle;
      end
      push_record(p, (1 << s) | (page_patch[p] ? (1 << ps) : 0));
      if (pages_started == window_first_page) begin
        window_start_cycle = cycle;
        window_start_beats = beats_total - 1;
        window_start_ns = $realtime;
      end
      if (pages_started == window_last_page) begin
        window_end_cycle = cycle;
        window_end_beats = beats_total - 1;
        window_end_ns = $realtime;
      end
      pages_started++;
    end else if (tag[32:9] != page_tag[p]) tag_error = 1'b1;
    s = page_slot[p];
    ps = page_patch_slot[p];
    page_beats_seen[p]++;
    if (page_deferred[p]) begin
      deferred_offset[p].push_back(offset);
      deferred_data[p].push_back(data);
      deferred_tag_error[p].push_back(tag_error);
      deferred_last[p].push_back(last);
    end else apply_beat(p, offset, data, tag_error, last);
    update_record(p, last);
    port_busy_cycle[p] = cycle;
    if (full_rate_active && p == full_rate_port) full_rate_beats++;
    if (full_rate_active && p == full_rate_port && last) begin
      full_rate_active = 1'b0;
      full_rate_pages++;
      if (cycle - full_rate_first_cycle != full_rate_beats - 1)
        fail($sformatf("page of %0d beats on slot %0d took %0d cycles from its first beat to its last, expected %0d",
                       full_rate_beats, page_slot[p], cycle - full_rate_first_cycle + 1, full_rate_beats));
    end
    if (last) begin
      in_page[p] = 1'b0;
      pages_finished[p]++;
      port_tlast_cycle[p] = cycle;
      if (s < NUM_SLOTS && claim[s] == p) claim[s] = -1;
      if (page_patch[p] && ps < NUM_SLOTS && claim[ps] == p) claim[ps] = -1;
    end
  endfunction

  function automatic bit nothing_expected();
    if (cmd_outstanding) return 1'b0;
    for (int s = 0; s < NUM_SLOTS; s++) if (expected_events[s].size() > 0) return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit no_output_expected();
    if (out_active) return 1'b0;
    for (int s = 0; s < NUM_SLOTS; s++) if (output_expected[s]) return 1'b0;
    return 1'b1;
  endfunction

  // a stall caused by an offset jump can reach tready a few beats later, so the beats just after a jump are left out
  function automatic bit steady_beat(page_desc page, int index);
    if (index < NUM_BANKS || index >= page.beats()) return 1'b0;
    for (int i = index - NUM_BANKS + 1; i <= index; i++) if (page.offsets[i] != page.offsets[i - 1] + 1) return 1'b0;
    return 1'b1;
  endfunction

  // clk edge monitor, reading the values from before the edge
  always @(posedge clk) begin
    bit clearing;
    bit host_fire;
    bit gc_fire;
    cycle++;
    if (cycle == watchdog_cycles && !finished) begin
      $display("ERROR watchdog: test %s still running after %0d cycles", test_name, cycle);
      finished = 1'b1;
      $display("BENCH FAIL");
      $finish;
    end
    if (!rst_n) begin
      reset_edges_low++;
      if (reset_edges_low == 3) judge = 1'b1;
    end else if (edges_high < 1000000) edges_high++;
    clearing = !rst_n || edges_high < FIRST_READY_EDGE;
    if (judge) begin
      if (clearing && (host_tready || gc_tready || cmd_ready))
        fail($sformatf("ready high during reset or memory clearing (edge %0d after reset): host %b gc %b cmd %b",
                       edges_high, host_tready, gc_tready, cmd_ready));
      if (!rst_n && (parity_tvalid || cmd_rsp_valid)) fail("valid output high during reset");
      if (rst_n) begin
        if (host_tready && first_ready_edge[0] == 0) first_ready_edge[0] = edges_high;
        if (gc_tready && first_ready_edge[1] == 0) first_ready_edge[1] = edges_high;
        if (cmd_ready && first_ready_edge[2] == 0) first_ready_edge[2] = edges_high;
        if (edges_high == FIRST_READY_EDGE) ready_cycle = cycle;
      end
    end
    if (judge && rst_n && !clearing) begin
      host_fire = host_tvalid && host_tready;
      gc_fire = gc_tvalid && gc_tready;

      // sources hold valid and data until taken
      if (last_parity_stall && (!parity_tvalid || {parity_tdata, parity_tuser, parity_tlast} !== last_parity_bits))
        fail("parity beat changed or withdrawn before it was taken");
      if (last_rsp_stall && (!cmd_rsp_valid || cmd_rsp_data !== last_rsp_bits))
        fail("response changed or withdrawn before it was taken");
      last_parity_stall = parity_tvalid && !parity_tready;
      last_parity_bits = {parity_tdata, parity_tuser, parity_tlast};
      last_rsp_stall = cmd_rsp_valid && !cmd_rsp_ready;
      last_rsp_bits = cmd_rsp_data;

      if (cmd_ready && cmd_outstanding) fail("cmd_ready high while a response is still to be taken");
      if (cmd_rsp_valid && nothing_expected()) fail($sformatf("cmd_rsp_valid high with nothing to report (%h)", cmd_rsp_data));
      if (parity_tvalid && no_output_expected()) fail("parity_tvalid high with no slot closed");

      page_waits[HOST] = in_page[GC];
      page_waits[GC] = in_page[HOST];
      if (cmd_rsp_valid && cmd_rsp_ready) take_response(cmd_rsp_data);

      // a command acts on the edge that accepts it, ahead of the slot check of a first beat taken on that edge
      if (cmd_valid && cmd_ready) begin
        if (first_fire_edge[2] == 0) first_fire_edge[2] = edges_high;
        accept_command(cmd_data);
        cmd_accepted_flag = 1'b1;
      end

      // a waiting page is dispatched after the other page's last beat, so it sees the commands of the edge after that beat
      for (int p = 0; p < 2; p++) if (page_deferred[p] && !in_page[1 - p]) resolve_deferred(p);

      if (host_fire) begin
        if (first_fire_edge[0] == 0) first_fire_edge[0] = edges_high;
        accept_beat(HOST, host_tdata, {20'd0, host_tuser}, host_tlast);
        port_accepted[HOST] = 1'b1;
      end
      if (gc_fire) begin
        if (first_fire_edge[1] == 0) first_fire_edge[1] = edges_high;
        accept_beat(GC, gc_tdata, gc_tuser, gc_tlast);
        port_accepted[GC] = 1'b1;
      end
      if (stall_watch && host_tvalid && !host_tready && port_page[HOST] != null && steady_beat(port_page[HOST], port_beat[HOST]))
        steady_stalls++;
      if (parity_tvalid && parity_tready) take_parity(parity_tdata, parity_tuser, parity_tlast);
      for (int p = 0; p < 2; p++) if (in_page[p]) port_busy_cycle[p] = cycle;
      update_sure();
    end
  end

  // outputs must fall with rst_n, without a clock edge
  always @(negedge rst_n) begin
    model_reset();
    reset_edges_low = 0;
    if (judge) begin
      #0.002;
      if (host_tready || gc_tready || cmd_ready || parity_tvalid || cmd_rsp_valid)
        fail($sformatf("ready or valid still high after rst_n fell: %b%b%b%b%b",
                       host_tready, gc_tready, cmd_ready, parity_tvalid, cmd_rsp_valid));
    end
  end

  always @(negedge apb_presetn) begin
    if (apb_judge) begin
      #0.002;
      if (apb_pready) fail("apb_pready high after apb_presetn fell");
    end
  end

  // apb monitor
  always @(posedge apb_pclk) begin
    pclk_edges++;
    if (!apb_presetn) apb_judge = 1'b1;
    if (apb_judge) begin
      if (!apb_presetn && apb_pready) fail("apb_pready high during apb_presetn");
      if (apb_pready && !(apb_psel && apb_penable)) fail("apb_pready high outside an access phase");
      if (apb_pready && apb_last_ready) fail("apb_pready high for two cycles");
      apb_last_ready = apb_pready;
      if (apb_presetn && apb_psel && apb_penable && apb_pready) begin
        apb_done = 1'b1;
        apb_rdata_seen = apb_prdata;
        apb_slverr_seen = apb_pslverr;
        apb_done_cycle = cycle;
        apb_done_edge = pclk_edges;
      end
    end
  end

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit slverr, output bit completed);
    int waited = 0;
    while (apb_busy) @(negedge apb_pclk);
    apb_busy = 1'b1;
    apb_abort = 1'b0;
    @(negedge apb_pclk);
    apb_done = 1'b0;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    apb_setup_cycle = cycle;
    apb_setup_edge = pclk_edges + 1;
    apb_setup_in_reset = !rst_n;
    @(negedge apb_pclk);
    apb_penable = 1'b1;
    apb_in_access = 1'b1;
    completed = 1'b0;
    while (!apb_done && !apb_abort) begin
      @(negedge apb_pclk);
      waited++;
      if (waited > apb_timeout_cycles) begin
        fail($sformatf("apb access to %h never completed", address));
        break;
      end
    end
    completed = apb_done && !apb_abort;
    rdata = apb_rdata_seen;
    slverr = apb_slverr_seen;
    apb_in_access = 1'b0;
    if (!apb_abort) begin
      apb_psel = 1'b0;
      apb_penable = 1'b0;
    end
    apb_done = 1'b0;
    apb_busy = 1'b0;
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] rdata, output bit slverr);
    bit completed;
    apb_access(1'b0, address, '0, rdata, slverr, completed);
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] wdata, output bit slverr);
    logic [31:0] rdata;
    bit completed;
    apb_access(1'b1, address, wdata, rdata, slverr, completed);
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] value);
    bit slverr;
    apb_read(address, value, slverr);
    if (slverr) fail($sformatf("read of %h completed with pslverr", address));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask);
    logic [31:0] value;
    read_register(address, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("register %h reads %h, expected %h (mask %h)", address, value, expected, mask));
  endtask

  task automatic expect_slverr(input bit write, input logic [11:0] address);
    logic [31:0] rdata;
    bit slverr;
    bit completed;
    apb_access(write, address, 32'hFFFF_FFFF, rdata, slverr, completed);
    if (!slverr) fail($sformatf("%s of %h completed without pslverr", write ? "write" : "read", address));
  endtask

  task automatic clear_counter(input int index);
    bit slverr;
    apb_write(REG_COUNTERS + 12'(4 * index), rand32(), slverr);
    if (slverr) fail($sformatf("counter write %0d completed with pslverr", index));
    counter_model[index] = 0;
  endtask

  task automatic check_counters();
    for (int i = 0; i < NUM_COUNTERS; i++) expect_register(REG_COUNTERS + 12'(4 * i), counter_model[i], 32'hFFFF_FFFF);
  endtask

  task automatic check_slot_registers(input int s, input int code, input bit held);
    logic [31:0] expected = '0;
    expected[2:0] = code;
    expected[3] = close_pending[s];
    expected[4] = release_pending[s];
    expected[5] = held;
    expected[15:8] = slot_handle[s];
    expected[31:16] = slot_stripe[s];
    if (code == STATE_FREE) expect_register(REG_SLOT_STATE + 12'(4 * s), expected, 32'h0000_00FF);
    else expect_register(REG_SLOT_STATE + 12'(4 * s), expected, 32'hFFFF_FFFF);
    if (code != STATE_FREE)
      expect_register(REG_SLOT_COUNT + 12'(4 * s), {6'd0, 10'(slot_expected[s]), 6'd0, 10'(slot_received[s])}, 32'hFFFF_FFFF);
  endtask

  // clk domain waiting
  task automatic cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  function automatic int queue_refs(int p, int s);
    if (p == HOST) begin
      foreach (port_queue_host[i]) if (port_queue_host[i].refs() & (1 << s)) return 1;
    end else begin
      foreach (port_queue_gc[i]) if (port_queue_gc[i].refs() & (1 << s)) return 1;
    end
    return 0;
  endfunction

  function automatic bit page_idle_or_paused(int p, int s);
    if (port_page[p] == null || !(port_page[p].refs() & (1 << s))) return 1'b1;
    return port_beat[p] > 0 && (port_pause[p] || port_beat[p] == port_page[p].stop_at) && !port_presenting[p] && !port_accepted[p];
  endfunction

  // no page that names the slot may reach dispatch while its command is in flight
  function automatic bit guard_clear(int s);
    for (int p = 0; p < 2; p++) begin
      if (queue_refs(p, s)) return 1'b0;
      if (!page_idle_or_paused(p, s)) return 1'b0;
      if (port_page[p] != null && port_beat[p] == 0 && (port_page[p].refs() & (1 << s))) return 1'b0;
    end
    foreach (unsure_host[i]) if (!unsure_host[i].sure && (unsure_host[i].refs & (1 << s))) return 1'b0;
    foreach (unsure_gc[i]) if (!unsure_gc[i].sure && (unsure_gc[i].refs & (1 << s))) return 1'b0;
    return 1'b1;
  endfunction

  task automatic command(input logic [63:0] word, input int allowed, output logic [63:0] response);
    int s = word[6:4];
    int waited = 0;
    bit guarded = s < NUM_SLOTS;
    while (cmd_busy) @(negedge clk);
    cmd_busy = 1'b1;
    if (guarded) begin
      blocked[s]++;
      while (!guard_clear(s)) begin
        @(negedge clk);
        waited++;
        if (waited == 200000) fail($sformatf("command %h waits for traffic on its slot", word));
      end
    end
    cmd_lost = 1'b0;
    cmd_response_flag = 1'b0;
    cmd_request_allowed = allowed;
    cmd_request_word = word;
    cmd_request = 1'b1;
    waited = 0;
    while (!cmd_response_flag && !cmd_lost) begin
      @(negedge clk);
      waited++;
      if (waited == 100000) begin
        fail($sformatf("no response to command %h", word));
        break;
      end
    end
    response = cmd_response_flag ? cmd_response_word : '0;
    cmd_response_flag = 1'b0;
    if (guarded) begin
      cycles(SETTLE);
      blocked[s]--;
    end
    cmd_busy = 1'b0;
  endtask

  function automatic logic [63:0] command_word(int op, int s, int handle, int stripe, int expected, int id);
    logic [63:0] word = '0;
    word[3:0] = op;
    word[6:4] = s;
    word[15:8] = handle;
    word[31:16] = stripe;
    word[41:32] = expected;
    word[63:48] = id;
    return word;
  endfunction

  int command_id = 1;

  task automatic expect_command(input int op, input int s, input int handle, input int stripe, input int expected,
                                input int kind, input int state);
    logic [63:0] response;
    command(command_word(op, s, handle, stripe, expected, command_id), 1 << ((kind == KIND_REFUSED ? 8 : 0) + state), response);
    command_id = (command_id + 7) & 16'hFFFF;
  endtask

  task automatic auto_command(input int op, input int s, input int handle, input int stripe, input int expected,
                              output logic [63:0] response);
    command(command_word(op, s, handle, stripe, expected, command_id), -1, response);
    command_id = (command_id + 7) & 16'hFFFF;
  endtask

  task automatic open_slot(input int s, input int handle, input int stripe, input int expected);
    expect_command(OP_OPEN, s, handle, stripe, expected, KIND_ACK, STATE_FREE);
  endtask

  task automatic close_slot(input int s);
    expect_command(OP_CLOSE, s, 0, 0, 0, KIND_ACK, STATE_OPEN);
  endtask

  task automatic release_slot(input int s);
    logic [63:0] response;
    auto_command(OP_RELEASE, s, 0, 0, 0, response);
    if (response[3:0] != KIND_ACK) fail($sformatf("RELEASE of slot %0d refused (%h)", s, response));
  endtask

  // pages
  function automatic page_desc new_page(int s, int length);
    page_desc page = new();
    page.slot = s;
    page.remove = 1'b0;
    page.patch = 1'b0;
    page.patch_slot = 0;
    page.patch_stripe = 0;
    page.gap_percent = 0;
    page.gap_max = 1;
    for (int i = 0; i < length; i++) page.offsets.push_back(i % PAGE_BEATS);
    return page;
  endfunction

  function automatic page_desc random_offsets_page(int s, int length);
    page_desc page = new_page(s, 0);
    for (int i = 0; i < length; i++) page.offsets.push_back(rand_range(0, PAGE_BEATS - 1));
    return page;
  endfunction

  function automatic page_desc patch_page(int s, int patch_slot, int patch_stripe, int length);
    page_desc page = new_page(s, length);
    page.patch = 1'b1;
    page.patch_slot = patch_slot;
    page.patch_stripe = patch_stripe;
    return page;
  endfunction

  function automatic void queue_page(int p, page_desc page);
    if (p == HOST) port_queue_host.push_back(page);
    else port_queue_gc.push_back(page);
  endfunction

  function automatic bit port_idle(int p);
    return port_queue_size(p) == 0 && port_page[p] == null && !port_presenting[p];
  endfunction

  task automatic wait_ports_idle(input int limit);
    int waited = 0;
    while (!(port_idle(HOST) && port_idle(GC) && !in_page[HOST] && !in_page[GC] && !page_deferred[HOST] && !page_deferred[GC])) begin
      @(negedge clk);
      waited++;
      if (waited == limit) begin
        fail("stream traffic did not finish");
        break;
      end
    end
  endtask

  task automatic wait_port_beats(input int p, input longint count);
    longint target = port_beats_total[p] + count;
    int waited = 0;
    while (port_beats_total[p] < target) begin
      @(negedge clk);
      waited++;
      if (waited == 100000) begin
        fail("stream stopped");
        break;
      end
    end
  endtask

  task automatic pause_port(input int p);
    int waited = 0;
    port_pause[p] = 1'b1;
    while (!(port_page[p] != null && port_beat[p] > 0 && !port_presenting[p] && !port_accepted[p])) begin
      @(negedge clk);
      waited++;
      if (waited == 20000) begin
        fail("port never paused");
        break;
      end
    end
  endtask

  task automatic wait_quiet(input int limit);
    int waited = 0;
    while (!(nothing_expected() && no_output_expected() && !cmd_busy)) begin
      @(negedge clk);
      waited++;
      if (waited == limit) begin
        fail($sformatf("events or parity pages still outstanding after %0d cycles", limit));
        for (int s = 0; s < NUM_SLOTS; s++)
          $display("  slot %0d state %0d events %0d output %0d", s, slot_state[s], expected_events[s].size(), output_expected[s]);
        break;
      end
    end
  endtask

  task automatic wait_slot_state(input int s, input int state, input int limit);
    int waited = 0;
    while (slot_state[s] != state) begin
      @(negedge clk);
      waited++;
      if (waited == limit) begin
        fail($sformatf("slot %0d never reached state %0d (at %0d)", s, state, slot_state[s]));
        break;
      end
    end
  endtask

  // close every open slot, let every drain and abort finish, and free the slots
  task automatic settle_all_slots();
    wait_ports_idle(400000);
    for (int s = 0; s < NUM_SLOTS; s++)
      if (slot_state[s] == STATE_OPEN && !close_pending[s] && !release_pending[s]) close_slot(s);
    wait_quiet(200000);
    for (int s = 0; s < NUM_SLOTS; s++) if (slot_state[s] == STATE_DRAINED) release_slot(s);
    wait_quiet(20000);
  endtask

  task automatic wait_ready();
    logic [31:0] status;
    bit slverr;
    int tries = 0;
    while (edges_high < FIRST_READY_EDGE + 2) @(negedge clk);
    do begin
      apb_read(REG_STATUS, status, slverr);
      tries++;
    end while ((slverr || !status[0]) && tries < 20);
    if (slverr || !status[0]) fail("STATUS.ready never read 1 after reset");
  endtask

  task automatic initial_reset();
    rst_n = 1'b0;
    apb_presetn = 1'b0;
    parity_tready = 1'b1;
    cmd_rsp_ready = 1'b1;
    model_reset();
    for (int s = 0; s < NUM_SLOTS; s++) blocked[s] = 0;
    repeat (4) @(posedge apb_pclk);
    #2.0 apb_presetn = 1'b1;
    @(posedge clk);
    #(clk_period_ns * 0.3) rst_n = 1'b1;
    wait_ready();
  endtask

  task automatic finish_run();
    if (finished) return;
    finished = 1'b1;
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL with %0d errors", errors);
    $finish;
  endtask

  task automatic report_rate(string name, int first_page, int last_page);
    real bytes;
    real nanoseconds;
    if (window_end_cycle <= window_start_cycle) begin
      fail($sformatf("rate window for %s was never closed", name));
      return;
    end
    bytes = real'(window_end_beats - window_start_beats) * BEAT_BYTES;
    nanoseconds = real'(window_end_cycle - window_start_cycle) * clk_period_ns;
    $display("%s: %0d beats in %0d cycles, pages %0d to %0d", name, window_end_beats - window_start_beats,
             window_end_cycle - window_start_cycle, first_page, last_page);
    $display("FIGURE %s %.3f", name, bytes / nanoseconds);
  endtask

  `include "tb/parity_delta_engine_tests.svh"

endmodule
