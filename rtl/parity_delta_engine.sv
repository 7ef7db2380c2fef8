module parity_delta_engine #(
  parameter int NUM_BANKS = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         apb_pclk,
  input  logic         apb_presetn,

  input  logic [255:0] host_tdata,
  input  logic [12:0]  host_tuser,
  input  logic         host_tlast,
  input  logic         host_tvalid,
  output logic         host_tready,

  input  logic [255:0] gc_tdata,
  input  logic [32:0]  gc_tuser,
  input  logic         gc_tlast,
  input  logic         gc_tvalid,
  output logic         gc_tready,

  output logic [255:0] parity_tdata,
  output logic [35:0]  parity_tuser,
  output logic         parity_tlast,
  output logic         parity_tvalid,
  input  logic         parity_tready,

  input  logic         cmd_valid,
  input  logic [63:0]  cmd_data,
  output logic         cmd_ready,
  output logic         cmd_rsp_valid,
  output logic [63:0]  cmd_rsp_data,
  input  logic         cmd_rsp_ready,

  input  logic [11:0]  apb_paddr,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  // a counter write clears the counter whatever the data
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  apb_pwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         scan_en,
  // chains are stitched in the netlist
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out,
  input  logic         test_mode
);

  localparam int NUM_SLOTS = NUM_BANKS / 2;
  localparam int NUM_PAIRS = NUM_BANKS / 2;

  assign scan_out = '0;

  // resets
  logic reset_n;
  logic apb_reset_n;

  reset_sync core_reset (
    .clk        (clk),
    .reset_in_n (rst_n),
    .test_mode  (test_mode),
    .reset_out_n(reset_n)
  );

  // parity_tvalid gets a synchronizer of its own, to keep the core reset's buffer tree off its path to the north edge
  logic parity_reset_n;

  reset_sync parity_reset (
    .clk        (clk),
    .reset_in_n (rst_n),
    .test_mode  (test_mode),
    .reset_out_n(parity_reset_n)
  );

  reset_sync apb_reset (
    .clk        (apb_pclk),
    .reset_in_n (apb_presetn),
    .test_mode  (test_mode),
    .reset_out_n(apb_reset_n)
  );

  // ingress
  logic         memory_ready;
  logic         host_head_valid;
  logic [255:0] host_head_data;
  logic [12:0]  host_head_tag;
  logic         host_head_last;
  logic         host_head_first;
  logic         host_head_tag_error;
  logic         host_head_discarded;
  logic         host_pop;
  logic         gc_head_valid;
  logic [255:0] gc_head_data;
  logic [32:0]  gc_head_tag;
  logic         gc_head_last;
  logic         gc_head_first;
  logic         gc_head_tag_error;
  logic         gc_head_discarded;
  logic         gc_pop;

  ingress_port #(
    .TAG_WIDTH(13)
  ) host_port (
    .clk           (clk),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .accept_enable (memory_ready),
    .tdata         (host_tdata),
    .tuser         (host_tuser),
    .tlast         (host_tlast),
    .tvalid        (host_tvalid),
    .tready        (host_tready),
    .head_valid    (host_head_valid),
    .head_data     (host_head_data),
    .head_tag      (host_head_tag),
    .head_last     (host_head_last),
    .head_first    (host_head_first),
    .head_tag_error(host_head_tag_error),
    .head_discarded(host_head_discarded),
    .head_pop      (host_pop)
  );

  ingress_port #(
    .TAG_WIDTH(33)
  ) gc_port (
    .clk           (clk),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .accept_enable (memory_ready),
    .tdata         (gc_tdata),
    .tuser         (gc_tuser),
    .tlast         (gc_tlast),
    .tvalid        (gc_tvalid),
    .tready        (gc_tready),
    .head_valid    (gc_head_valid),
    .head_data     (gc_head_data),
    .head_tag      (gc_head_tag),
    .head_last     (gc_head_last),
    .head_first    (gc_head_first),
    .head_tag_error(gc_head_tag_error),
    .head_discarded(gc_head_discarded),
    .head_pop      (gc_pop)
  );

  logic         beat_valid;
  logic [255:0] beat_data;
  logic [32:0]  beat_tag;
  logic         beat_last;
  logic         beat_first;
  logic         beat_tag_error;
  logic         beat_gc;
  logic         beat_pop;
  logic         beat_lock;
  logic         page_active;

  page_arbiter arbiter (
    .clk           (clk),
    .reset_n       (reset_n),
    .host_valid    (host_head_valid),
    .host_data     (host_head_data),
    .host_tag      (host_head_tag),
    .host_last     (host_head_last),
    .host_first    (host_head_first),
    .host_tag_error(host_head_tag_error),
    .host_pop      (host_pop),
    .gc_valid      (gc_head_valid),
    .gc_data       (gc_head_data),
    .gc_tag        (gc_head_tag),
    .gc_last       (gc_head_last),
    .gc_first      (gc_head_first),
    .gc_tag_error  (gc_head_tag_error),
    .gc_pop        (gc_pop),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_tag      (beat_tag),
    .beat_last     (beat_last),
    .beat_first    (beat_first),
    .beat_tag_error(beat_tag_error),
    .beat_gc       (beat_gc),
    .beat_pop      (beat_pop),
    .beat_lock     (beat_lock),
    .page_active   (page_active)
  );

  // commands and slot state
  logic                       exec_valid;
  logic [3:0]                 exec_opcode;
  logic [2:0]                 exec_slot;
  logic [7:0]                 exec_handle;
  logic [15:0]                exec_stripe;
  logic [9:0]                 exec_expected;
  logic                       exec_fire;
  logic                       exec_ack;
  logic [2:0]                 exec_state;
  logic [NUM_SLOTS-1:0]       event_closed;
  logic [NUM_SLOTS-1:0]       event_cause;
  logic [NUM_SLOTS-1:0]       event_drained;
  logic [NUM_SLOTS-1:0]       event_aborted;
  logic [NUM_SLOTS-1:0]       event_pending;
  logic                       count_refused;
  logic                       page_begin;
  logic                       page_finish;
  logic [2:0]                 page_slot;
  logic                       page_remove;
  logic                       page_patch;
  logic [2:0]                 page_patch_slot;
  logic                       ingress_op_valid;
  logic [2:0]                 ingress_op_slot;
  logic [NUM_SLOTS-1:0]       slot_accepting;
  logic [NUM_SLOTS-1:0][15:0] slot_stripe;
  logic [NUM_SLOTS-1:0][2:0]  slot_state;
  logic [NUM_SLOTS-1:0]       slot_close_pending;
  logic [NUM_SLOTS-1:0]       slot_release_pending;
  logic [NUM_SLOTS-1:0]       slot_held;
  logic [NUM_SLOTS-1:0][7:0]  slot_handle;
  logic [NUM_SLOTS-1:0][9:0]  slot_received;
  logic [NUM_SLOTS-1:0][9:0]  slot_expected;

  command_unit #(
    .NUM_BANKS(NUM_BANKS)
  ) commands (
    .clk           (clk),
    .reset_n       (reset_n),
    .accept_enable (memory_ready),
    .cmd_valid     (cmd_valid),
    .cmd_data      (cmd_data),
    .cmd_ready     (cmd_ready),
    .cmd_rsp_valid (cmd_rsp_valid),
    .cmd_rsp_data  (cmd_rsp_data),
    .cmd_rsp_ready (cmd_rsp_ready),
    .exec_valid    (exec_valid),
    .exec_opcode   (exec_opcode),
    .exec_slot     (exec_slot),
    .exec_handle   (exec_handle),
    .exec_stripe   (exec_stripe),
    .exec_expected (exec_expected),
    .exec_fire     (exec_fire),
    .exec_ack      (exec_ack),
    .exec_state    (exec_state),
    .event_closed  (event_closed),
    .event_cause   (event_cause),
    .event_drained (event_drained),
    .event_aborted (event_aborted),
    .slot_handle   (slot_handle),
    .slot_stripe   (slot_stripe),
    .slot_received (slot_received),
    .event_pending (event_pending),
    .refused       (count_refused)
  );
  logic                       drain_start;
  logic [2:0]                 drain_start_slot;
  logic                       drain_start_abort;
  logic [7:0]                 drain_start_handle;
  logic [15:0]                drain_start_stripe;
  logic                       drain_busy;
  logic [2:0]                 drain_slot;
  logic                       drain_done;

  stripe_table #(
    .NUM_BANKS(NUM_BANKS)
  ) stripes (
    .clk                 (clk),
    .reset_n             (reset_n),
    .exec_valid          (exec_valid),
    .exec_opcode         (exec_opcode),
    .exec_slot           (exec_slot),
    .exec_handle         (exec_handle),
    .exec_stripe         (exec_stripe),
    .exec_expected       (exec_expected),
    .exec_fire           (exec_fire),
    .exec_ack            (exec_ack),
    .exec_state          (exec_state),
    .page_begin          (page_begin),
    .page_finish         (page_finish),
    .page_slot           (page_slot),
    .page_remove         (page_remove),
    .page_patch          (page_patch),
    .page_patch_slot     (page_patch_slot),
    .ingress_op_valid    (ingress_op_valid),
    .ingress_op_slot     (ingress_op_slot),
    .slot_accepting      (slot_accepting),
    .slot_state          (slot_state),
    .slot_close_pending  (slot_close_pending),
    .slot_release_pending(slot_release_pending),
    .slot_held           (slot_held),
    .slot_handle         (slot_handle),
    .slot_stripe         (slot_stripe),
    .slot_received       (slot_received),
    .slot_expected       (slot_expected),
    .drain_start         (drain_start),
    .drain_start_slot    (drain_start_slot),
    .drain_start_abort   (drain_start_abort),
    .drain_start_handle  (drain_start_handle),
    .drain_start_stripe  (drain_start_stripe),
    .drain_busy          (drain_busy),
    .drain_done          (drain_done),
    .event_closed        (event_closed),
    .event_cause         (event_cause),
    .event_drained       (event_drained),
    .event_aborted       (event_aborted),
    .event_pending       (event_pending)
  );

  // drain
  logic                 drain_op_valid;
  logic [NUM_BANKS-1:0] drain_op_bank;
  logic [7:0]           drain_op_address;
  logic                 drain_op_output;
  logic                 drain_op_urgent;
  logic                 drain_op_take;
  logic                 credit_return;

  drain_engine #(
    .NUM_BANKS(NUM_BANKS)
  ) drain (
    .clk          (clk),
    .reset_n      (reset_n),
    .start        (drain_start),
    .start_slot   (drain_start_slot),
    .start_abort  (drain_start_abort),
    .busy         (drain_busy),
    .slot         (drain_slot),
    .done         (drain_done),
    .op_valid     (drain_op_valid),
    .op_bank      (drain_op_bank),
    .op_address   (drain_op_address),
    .op_output    (drain_op_output),
    .op_urgent    (drain_op_urgent),
    .op_take      (drain_op_take),
    .credit_return(credit_return)
  );

  // dispatch and transport
  logic                        count_slot_beat;
  logic                        count_tag_beat;
  logic                        count_patch_skipped;
  logic                        count_host_page;
  logic                        count_gc_page;
  logic [NUM_PAIRS-1:0]        transport_ingress_valid;
  logic [NUM_PAIRS-1:0]        transport_ingress_upper;
  logic [NUM_PAIRS-1:0][7:0]   transport_ingress_address;
  logic [NUM_PAIRS-1:0][255:0] transport_ingress_data;
  logic [NUM_PAIRS-1:0]        transport_drain_valid;
  logic [NUM_PAIRS-1:0]        transport_drain_upper;
  logic [NUM_PAIRS-1:0][7:0]   transport_drain_address;
  logic [NUM_PAIRS-1:0]        transport_drain_output;

  dispatch #(
    .NUM_BANKS(NUM_BANKS)
  ) dispatcher (
    .clk                      (clk),
    .reset_n                  (reset_n),
    .scan_en                  (scan_en),
    .memory_ready             (memory_ready),
    .beat_valid               (beat_valid),
    .beat_data                (beat_data),
    .beat_tag                 (beat_tag),
    .beat_last                (beat_last),
    .beat_first               (beat_first),
    .beat_tag_error           (beat_tag_error),
    .beat_gc                  (beat_gc),
    .beat_pop                 (beat_pop),
    .beat_lock                (beat_lock),
    .slot_accepting           (slot_accepting),
    .slot_stripe              (slot_stripe),
    .exec_fire                (exec_fire),
    .page_begin               (page_begin),
    .page_finish              (page_finish),
    .page_slot                (page_slot),
    .page_remove              (page_remove),
    .page_patch               (page_patch),
    .page_patch_slot          (page_patch_slot),
    .ingress_op_valid         (ingress_op_valid),
    .ingress_op_slot          (ingress_op_slot),
    .drain_valid              (drain_op_valid),
    .drain_bank               (drain_op_bank),
    .drain_address            (drain_op_address),
    .drain_output             (drain_op_output),
    .drain_urgent             (drain_op_urgent),
    .drain_take               (drain_op_take),
    .count_slot_beat          (count_slot_beat),
    .count_tag_beat           (count_tag_beat),
    .count_patch_skipped      (count_patch_skipped),
    .count_host_page          (count_host_page),
    .count_gc_page            (count_gc_page),
    .transport_ingress_valid  (transport_ingress_valid),
    .transport_ingress_upper  (transport_ingress_upper),
    .transport_ingress_address(transport_ingress_address),
    .transport_ingress_data   (transport_ingress_data),
    .transport_drain_valid    (transport_drain_valid),
    .transport_drain_upper    (transport_drain_upper),
    .transport_drain_address  (transport_drain_address),
    .transport_drain_output   (transport_drain_output)
  );

  // bank slices
  logic [NUM_BANKS-1:0]        return_valid;
  logic [NUM_BANKS-1:0][255:0] return_data;

  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : banks
    bank_slice #(
      .UPPER(1'(bank % 2))
    ) slice (
      .clk            (clk),
      .reset_n        (reset_n),
      .scan_en        (scan_en),
      .ingress_valid  (transport_ingress_valid[bank / 2]),
      .ingress_upper  (transport_ingress_upper[bank / 2]),
      .ingress_address(transport_ingress_address[bank / 2]),
      .ingress_data   (transport_ingress_data[bank / 2]),
      .drain_valid    (transport_drain_valid[bank / 2]),
      .drain_upper    (transport_drain_upper[bank / 2]),
      .drain_address  (transport_drain_address[bank / 2]),
      .drain_output   (transport_drain_output[bank / 2]),
      .return_valid   (return_valid[bank]),
      .return_data    (return_data[bank])
    );
  end

  // parity output
  parity_fifo #(
    .NUM_BANKS(NUM_BANKS)
  ) fifo (
    .clk          (clk),
    .reset_n      (reset_n),
    .output_reset_n(parity_reset_n),
    .scan_en      (scan_en),
    .return_valid (return_valid),
    .return_data  (return_data),
    .page_push    (drain_start & !drain_start_abort),
    .page_slot    (drain_start_slot),
    .page_handle  (drain_start_handle),
    .page_stripe  (drain_start_stripe),
    .parity_tdata (parity_tdata),
    .parity_tuser (parity_tuser),
    .parity_tlast (parity_tlast),
    .parity_tvalid(parity_tvalid),
    .parity_tready(parity_tready),
    .credit_return(credit_return)
  );

  // registers
  logic        request;
  logic [11:0] request_address;
  logic        request_write;
  logic        acknowledge;
  logic [31:0] response_data;
  logic        response_error;
  logic        core_ready;

  apb_slave apb (
    .apb_pclk       (apb_pclk),
    .reset_n        (apb_reset_n),
    .apb_paddr      (apb_paddr),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .request        (request),
    .request_address(request_address),
    .request_write  (request_write),
    .acknowledge    (acknowledge),
    .response_data  (response_data),
    .response_error (response_error),
    .core_ready     (core_ready)
  );

  register_file #(
    .NUM_BANKS(NUM_BANKS)
  ) registers (
    .clk                 (clk),
    .reset_n             (reset_n),
    .request             (request),
    .request_address     (request_address),
    .request_write       (request_write),
    .acknowledge         (acknowledge),
    .response_data       (response_data),
    .response_error      (response_error),
    .core_ready          (core_ready),
    .memory_ready        (memory_ready),
    .drain_busy          (drain_busy),
    .drain_slot          (drain_slot),
    .page_active         (page_active),
    .slot_state          (slot_state),
    .slot_close_pending  (slot_close_pending),
    .slot_release_pending(slot_release_pending),
    .slot_held           (slot_held),
    .slot_handle         (slot_handle),
    .slot_stripe         (slot_stripe),
    .slot_received       (slot_received),
    .slot_expected       (slot_expected),
    .count_slot_beat     (count_slot_beat),
    .count_tag_beat      (count_tag_beat),
    .count_patch_skipped (count_patch_skipped),
    .count_refused       (count_refused),
    .count_host_page     (count_host_page),
    .count_gc_page       (count_gc_page),
    .count_discarded     ({host_head_discarded, gc_head_discarded})
  );

endmodule
