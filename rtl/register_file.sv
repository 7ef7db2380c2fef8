module register_file #(
  parameter int NUM_BANKS = 8
) (
  input  logic                           clk,
  input  logic                           reset_n,

  input  logic                           request,
  input  logic [11:0]                    request_address,
  input  logic                           request_write,
  output logic                           acknowledge,
  output logic [31:0]                    response_data,
  output logic                           response_error,
  output logic                           core_ready,

  input  logic                           memory_ready,
  input  logic                           drain_busy,
  input  logic [2:0]                     drain_slot,
  input  logic                           page_active,

  input  logic [NUM_BANKS/2-1:0][2:0]    slot_state,
  input  logic [NUM_BANKS/2-1:0]         slot_close_pending,
  input  logic [NUM_BANKS/2-1:0]         slot_release_pending,
  input  logic [NUM_BANKS/2-1:0]         slot_held,
  input  logic [NUM_BANKS/2-1:0][7:0]    slot_handle,
  input  logic [NUM_BANKS/2-1:0][15:0]   slot_stripe,
  input  logic [NUM_BANKS/2-1:0][9:0]    slot_received,
  input  logic [NUM_BANKS/2-1:0][9:0]    slot_expected,

  input  logic                           count_slot_beat,
  input  logic                           count_tag_beat,
  input  logic                           count_patch_skipped,
  input  logic                           count_refused,
  input  logic                           count_host_page,
  input  logic                           count_gc_page,
  input  logic [1:0]                     count_discarded
);

  localparam int NUM_SLOTS = NUM_BANKS / 2;
  localparam int NUM_COUNTERS = 7;
  localparam logic [31:0] ID_VALUE = 32'h5044_4501;
  localparam logic [11:0] SLOT_STATE_BASE = 12'h010;
  localparam logic [11:0] SLOT_COUNT_BASE = 12'h040;
  localparam logic [11:0] COUNTER_BASE = 12'h080;
  // the clk side reports ready this long after its reset so that a short reset is still seen in apb_pclk
  localparam int READY_DELAY = 16;

  logic                         request_sync;
  logic                         request_history;
  logic                         perform;
  logic                         mapped;
  logic                         writable;
  logic [31:0]                  read_value;
  logic [NUM_COUNTERS-1:0]      counter_select;
  logic [NUM_COUNTERS-1:0][1:0] counter_increment;
  logic [NUM_COUNTERS-1:0][15:0] counters;
  logic [4:0]                   ready_count;

  sync_cell request_cell (
    .clk     (clk),
    .data_in (request),
    .data_out(request_sync)
  );

  // reset state seen from apb_pclk
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ready_count <= '0;
      core_ready <= 1'b0;
    end else if (ready_count != 5'(READY_DELAY)) begin
      ready_count <= ready_count + 5'd1;
    end else begin
      core_ready <= 1'b1;
    end
  end

  // the history follows the request through reset, so a request already high is not taken
  assign perform = request_sync & !request_history;

  always_ff @(posedge clk) begin
    request_history <= request_sync;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      acknowledge <= 1'b0;
    end else if (perform) begin
      acknowledge <= 1'b1;
    end else if (!request_sync) begin
      acknowledge <= 1'b0;
    end
  end

  // address decode
  always_comb begin
    mapped = 1'b0;
    writable = 1'b0;
    read_value = '0;
    counter_select = '0;
    case (request_address)
      12'h000: begin
        mapped = 1'b1;
        read_value = ID_VALUE;
      end
      12'h004: begin
        mapped = 1'b1;
        read_value = {24'd0, 4'(NUM_SLOTS), 4'(NUM_BANKS)};
      end
      12'h008: begin
        mapped = 1'b1;
        read_value = {24'd0, page_active, drain_slot, 2'd0, drain_busy, memory_ready};
      end
      default: begin
      end
    endcase
    for (int slot = 0; slot < NUM_SLOTS; slot++) begin
      if (request_address == SLOT_STATE_BASE + 12'(4 * slot)) begin
        mapped = 1'b1;
        read_value = {slot_stripe[slot], slot_handle[slot], 2'd0, slot_held[slot], slot_release_pending[slot], slot_close_pending[slot], slot_state[slot]};
      end
      if (request_address == SLOT_COUNT_BASE + 12'(4 * slot)) begin
        mapped = 1'b1;
        read_value = {6'd0, slot_expected[slot], 6'd0, slot_received[slot]};
      end
    end
    for (int index = 0; index < NUM_COUNTERS; index++) begin
      if (request_address == COUNTER_BASE + 12'(4 * index)) begin
        mapped = 1'b1;
        writable = 1'b1;
        counter_select[index] = 1'b1;
        read_value = {16'd0, counters[index]};
      end
    end
  end

  // one sample of the registers per access
  always_ff @(posedge clk) begin
    if (perform) begin
      response_data <= read_value;
      response_error <= !mapped | (request_write & !writable);
    end
  end

  // counters, the clear before the increment; both ports can discard a beat in one cycle
  assign counter_increment[0] = {1'b0, count_slot_beat};
  assign counter_increment[1] = {1'b0, count_tag_beat};
  assign counter_increment[2] = {1'b0, count_patch_skipped};
  assign counter_increment[3] = {1'b0, count_refused};
  assign counter_increment[4] = {1'b0, count_host_page};
  assign counter_increment[5] = {1'b0, count_gc_page};
  assign counter_increment[6] = 2'(count_discarded[0]) + 2'(count_discarded[1]);

  for (genvar index = 0; index < NUM_COUNTERS; index++) begin : counter_bank
    logic        clear;
    logic [15:0] base;
    logic [16:0] sum;

    assign clear = perform & request_write & counter_select[index];
    assign base = clear ? 16'd0 : counters[index];
    assign sum = {1'b0, base} + 17'(counter_increment[index]);

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        counters[index] <= '0;
      end else if (sum[16]) begin
        counters[index] <= 16'hFFFF;
      end else begin
        counters[index] <= sum[15:0];
      end
    end
  end

endmodule
