// Line buffer of the slice: 64 lines in two 64x256 memories and their headers in flip-flops.
// A line is written in its slot's cycle and its header two cycles later, once the base has been
// added and registered. Lines leave in order, issued or dropped, at most once every two cycles and
// never in a write cycle, so the memories see one access per cycle. The head register mirrors the
// oldest header and moves on in the cycle after the oldest line leaves. In that cycle the issue
// stage takes the leaving line's header from it, or straight from the translate stage when the
// header is only just arriving.
module mce_line_buffer
  import mce_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // line write
  input  logic write,
  input  logic [DATA_W-1:0] write_data,
  output logic [LINE_W-1:0] write_line,

  // header, two cycles after the line, announced one cycle ahead
  input  logic base_valid,
  input  logic [LINE_W-1:0] base_line,
  input  logic header_valid,
  input  logic [LINE_W-1:0] header_line,
  input  logic [LINE_ADDR_W-1:0] header_addr,
  input  logic [WID_W-1:0] header_wid,
  input  logic [TIME_W-1:0] header_time,

  // the oldest line leaves
  input  logic read,
  input  logic drop,
  output logic consumed_last,
  output logic [DATA_W-1:0] read_data,
  output logic [LINE_ADDR_W-1:0] issue_addr,
  output logic [WID_W-1:0] issue_wid,
  output logic [TIME_W-1:0] issue_time,

  // state
  output logic [LINE_W:0] line_count,
  output logic lines_waiting,
  output logic head_valid,
  output logic [WID_W-1:0] head_wid,
  output logic head_expired,

  // timeout
  input  logic [TIME_W-1:0] now,
  input  logic [TIMEOUT_W-1:0] timeout
);

  localparam int HEADER_W = LINE_ADDR_W + WID_W + TIME_W;

  logic [LINE_ADDR_W-1:0] head_addr;
  logic [TIME_W-1:0] head_time;
  logic [LINE_W-1:0] head_line;
  logic [LINES-1:0] head_select;
  logic head_arriving;
  logic arrive_at_head;
  logic arrive_after_head;
  logic [HEADER_W-1:0] queue_head;
  logic consume;
  logic [TIME_W-1:0] head_age;
  logic [HEADER_W-1:0] header_word;
  logic [HEADER_W-1:0] header_queue [LINES];
  logic [LINES-1:0] entry_clk;

  assign consume = read || drop;
  assign lines_waiting = (line_count != '0);

  // memories
  mce_sram_64x256 u_line_low (
    .clk(clk),
    .scan_en(scan_en),
    .enable(write || read),
    .write(write),
    .address(write ? write_line : head_line),
    .write_data(write_data[DATA_W/2-1:0]),
    .read_data(read_data[DATA_W/2-1:0])
  );

  mce_sram_64x256 u_line_high (
    .clk(clk),
    .scan_en(scan_en),
    .enable(write || read),
    .write(write),
    .address(write ? write_line : head_line),
    .write_data(write_data[DATA_W-1:DATA_W/2]),
    .read_data(read_data[DATA_W-1:DATA_W/2])
  );

  // pointers and fill level
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_line <= '0;
      head_line <= '0;
      head_select <= LINES'(1);
      line_count <= '0;
      consumed_last <= 1'b0;
    end else begin
      if (write) begin
        write_line <= write_line + 1'b1;
      end
      if (consume) begin
        head_line <= head_line + 1'b1;
        head_select <= {head_select[LINES-2:0], head_select[LINES-1]};
      end
      line_count <= line_count + (LINE_W+1)'(write) - (LINE_W+1)'(consume);
      consumed_last <= consume;
    end
  end

  // header queue, one clock gate per entry
  assign header_word = {header_time, header_wid, header_addr};

  for (genvar entry = 0; entry < LINES; entry++) begin : g_header
    mce_clock_gate u_entry_gate (
      .clk(clk),
      .enable(header_valid && (header_line == LINE_W'(entry))),
      .test_enable(scan_en),
      .gclk(entry_clk[entry])
    );

    logic [HEADER_W-1:0] stored;

    always_ff @(posedge entry_clk[entry]) begin
      stored <= header_word;
    end

    assign header_queue[entry] = stored;
  end

  // The head entry is picked with a one-hot copy of the head pointer, which keeps the 64-way
  // select to an AND-OR tree.
  always_comb begin
    queue_head = '0;
    for (int entry = 0; entry < LINES; entry++) begin
      queue_head = queue_head | (head_select[entry] ? header_queue[entry] : '0);
    end
  end

  // Head register. In the cycle after a line leaves, every line still counted was written at
  // least two cycles earlier, so its header is in the queue or arriving now. Whether an arriving
  // header belongs to the head is decided one cycle ahead, for the head as it stands and for the
  // next one, because the compare would otherwise steer 70 bits late in the cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrive_at_head <= 1'b0;
      arrive_after_head <= 1'b0;
    end else begin
      arrive_at_head <= base_valid && (base_line == head_line);
      arrive_after_head <= base_valid && (base_line == head_line + 1'b1);
    end
  end

  assign head_arriving = consumed_last ? arrive_after_head : arrive_at_head;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (consumed_last) begin
      head_valid <= lines_waiting;
    end else if (head_arriving) begin
      head_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (consumed_last) begin
      {head_time, head_wid, head_addr} <= head_arriving ? header_word : queue_head;
    end else if (head_arriving) begin
      {head_time, head_wid, head_addr} <= header_word;
    end
  end

  // header of the line that left in the previous cycle
  assign {issue_time, issue_wid, issue_addr} = arrive_at_head ? header_word : {head_time, head_wid, head_addr};

  // head timeout, one cycle behind and never for a head about to change
  assign head_age = now - head_time;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_expired <= 1'b0;
    end else begin
      head_expired <= head_valid && !consume && !consumed_last && (head_age >= TIME_W'(timeout));
    end
  end

endmodule
