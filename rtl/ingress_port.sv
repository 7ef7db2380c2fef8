module ingress_port #(
  parameter int TAG_WIDTH = 13
) (
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 scan_en,
  input  logic                 accept_enable,

  input  logic [255:0]         tdata,
  input  logic [TAG_WIDTH-1:0] tuser,
  input  logic                 tlast,
  input  logic                 tvalid,
  output logic                 tready,

  output logic                 head_valid,
  output logic [255:0]         head_data,
  output logic [TAG_WIDTH-1:0] head_tag,
  output logic                 head_last,
  output logic                 head_first,
  output logic                 head_tag_error,
  output logic                 head_discarded,
  input  logic                 head_pop
);

  logic                 ready;
  logic                 resync;
  logic                 skip;
  logic                 discard;
  logic                 drop_head;
  logic                 pop;
  logic                 push;
  logic [1:0]           count;
  logic [1:0]           count_next;
  logic                 write_pointer;
  logic                 read_pointer;
  logic                 next_first;
  logic [1:0]           entry_load;
  logic [255:0]         entry_data [2];
  logic [TAG_WIDTH-1:0] entry_tag [2];
  logic [1:0]           entry_last;
  logic [1:0]           entry_first;
  logic [1:0]           entry_discard;
  logic [TAG_WIDTH-10:0] page_tag;

  assign tready = ready & reset_n;
  assign push = tvalid & tready;

  // a first beat after reset at an offset other than 0 ends a page begun before the
  // reset, so it and the beats up to tlast are marked here and dropped at the head
  assign discard = (resync & (tuser[8:0] != 9'd0)) | skip;

  // two entries loaded straight from the pins
  for (genvar entry = 0; entry < 2; entry++) begin : entries
    logic [255:0]         data;
    logic [TAG_WIDTH-1:0] tag;
    logic                 last;
    logic                 first;
    logic                 dropped;

    assign entry_load[entry] = push & (write_pointer == entry[0]);

    gated_register #(.WIDTH(256 + TAG_WIDTH + 3)) entry_register (
      .clk        (clk),
      .enable     (entry_load[entry]),
      .test_enable(scan_en),
      .d          ({tdata, tuser, tlast, next_first, discard}),
      .q          ({data, tag, last, first, dropped})
    );

    assign entry_data[entry] = data;
    assign entry_tag[entry] = tag;
    assign entry_last[entry] = last;
    assign entry_first[entry] = first;
    assign entry_discard[entry] = dropped;
  end

  // occupancy and registered ready
  assign drop_head = (count != 2'd0) & entry_discard[read_pointer];
  assign pop = head_pop | drop_head;
  assign head_discarded = drop_head;

  always_comb begin
    count_next = count;
    if (push && !pop) begin
      count_next = count + 2'd1;
    end else if (!push && pop) begin
      count_next = count - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count <= '0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      next_first <= 1'b1;
      resync <= 1'b1;
      skip <= 1'b0;
      ready <= 1'b0;
    end else begin
      count <= count_next;
      if (push) begin
        write_pointer <= !write_pointer;
        next_first <= tlast;
        resync <= 1'b0;
        skip <= discard & !tlast;
      end
      if (pop) begin
        read_pointer <= !read_pointer;
      end
      ready <= accept_enable & (count_next != 2'd2);
    end
  end

  // head of the port
  assign head_valid = (count != 2'd0) & !entry_discard[read_pointer];
  assign head_data = entry_data[read_pointer];
  assign head_tag = entry_tag[read_pointer];
  assign head_last = entry_last[read_pointer];
  assign head_first = entry_first[read_pointer];

  // page tag check
  always_ff @(posedge clk) begin
    if (head_pop && head_first) begin
      page_tag <= head_tag[TAG_WIDTH-1:9];
    end
  end

  assign head_tag_error = !head_first & (head_tag[TAG_WIDTH-1:9] != page_tag);

endmodule
