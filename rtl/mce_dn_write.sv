// Credit sender of the downstream write link. It issues the oldest buffered line when it holds a
// write credit and a free target tag, at most once every two cycles and never in a write cycle.
// The line is read in the issue cycle and lands in the output register at the end of the next,
// together with the tag and the line's target address.
module mce_dn_write
  import mce_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // line buffer
  input  logic slot_write,
  input  logic lines_waiting,
  input  logic consumed_last,
  input  logic drop,
  input  logic [LINE_ADDR_W-1:0] issue_addr,
  input  logic [DATA_W-1:0] read_data,

  // target tags
  input  logic tag_available,
  input  logic [TAG_W-1:0] tag_next,

  // issue pipeline
  output logic issue,
  output logic issued,
  output logic [TAG_W-1:0] issued_tag,
  output logic killed,
  output logic inflight,
  output logic [TAG_W-1:0] inflight_tag,

  // downstream write link
  output logic dn_wr_ready,
  output logic dn_wr_valid,
  output logic [DN_HDR_W-1:0] dn_wr_hdr,
  output logic [DATA_W-1:0] dn_wr_data,
  input  logic dn_wr_credit,
  input  logic dn_wr_rx_ready
);

  logic [SEND_CREDIT_W-1:0] credits;
  logic issued_rx_ready;
  logic send;
  logic out_clk;
  logic [TAG_W-1:0] out_tag;
  logic [LINE_ADDR_W-1:0] out_addr;

  // issue decision
  assign issue = lines_waiting && !slot_write && !consumed_last && !drop && (credits != '0) && tag_available;

  // credits, counted only while the receiver is ready
  always_ff @(posedge clk) begin
    if (!rst_n || !dn_wr_rx_ready) begin
      credits <= '0;
    end else if (dn_wr_credit && !issue && credits != '1) begin
      credits <= credits + 1'b1;
    end else if (!dn_wr_credit && issue) begin
      credits <= credits - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dn_wr_ready <= 1'b0;
    end else begin
      dn_wr_ready <= 1'b1;
    end
  end

  // issue stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued <= 1'b0;
    end else begin
      issued <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      issued_tag <= tag_next;
      issued_rx_ready <= dn_wr_rx_ready;
    end
  end

  // A write whose receiver dropped rx_ready after the credit was spent is not sent, because the
  // credit belonged to the receiver's earlier life. The tracker takes it as failed one cycle
  // later, when its tag is still in the output register.
  assign send = issued && issued_rx_ready && dn_wr_rx_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      killed <= 1'b0;
    end else begin
      killed <= issued && !send;
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dn_wr_valid <= 1'b0;
    end else begin
      dn_wr_valid <= send;
    end
  end

  mce_clock_gate u_out_gate (
    .clk(clk),
    .enable(issued),
    .test_enable(scan_en),
    .gclk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_tag <= issued_tag;
    out_addr <= issue_addr;
    dn_wr_data <= read_data;
  end

  assign dn_wr_hdr = {(DN_HDR_W-DN_TAG_LSB-TAG_W)'(0), out_tag, out_addr};

  // Tags decided but not yet seen on the link. With no new issue in the cycle after a kill, the
  // tag shown here is also the killed one.
  assign inflight = issued || dn_wr_valid;
  assign inflight_tag = issued ? issued_tag : out_tag;

endmodule
