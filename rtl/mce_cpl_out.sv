// Host completion sender with its retire FIFO.
// Retired writes queue here in sequence order and leave on up_cpl_ while a credit is held. A
// silent entry (a write discarded by a host reset) leaves the FIFO without a transfer. Each entry
// that leaves reports its sequence number as done, which releases the reads and the group table.
module mce_cpl_out import mce_pkg::*; (
  input  logic clk,
  input  logic rst_n,

  output logic space,
  input  logic push,
  input  logic [HDR_TAG_W-1:0] push_tag,
  input  logic [1:0] push_cause,
  input  logic push_silent,

  output logic up_cpl_ready,
  output logic up_cpl_valid,
  output logic [UP_CPL_W-1:0] up_cpl_data,
  input  logic up_cpl_credit,
  input  logic up_cpl_rx_ready,

  output logic done_valid,
  output logic [SEQ_W-1:0] done_seq,

  output logic log_poison,
  output logic [HDR_TAG_W-1:0] log_tag,
  output logic [1:0] log_cause
);

  localparam int DEPTH = 4;
  localparam int PTR_W = $clog2(DEPTH);
  localparam int FILL_W = $clog2(DEPTH + 1);

  logic [DEPTH-1:0][HDR_TAG_W-1:0] fifo_tag;
  logic [DEPTH-1:0][1:0] fifo_cause;
  logic [DEPTH-1:0] fifo_silent;
  logic [PTR_W-1:0] wr_ptr;
  logic [PTR_W-1:0] rd_ptr;
  logic [FILL_W-1:0] count;
  logic [SEND_CREDIT_W-1:0] credits;
  logic [SEQ_W-1:0] seq;
  logic filled;
  logic can_send;
  logic send;
  logic [SEND_CREDIT_W-1:0] credits_more;
  logic [SEND_CREDIT_W-1:0] credits_less;
  logic skip;
  logic pop;
  logic [1:0] cause;

  // retire FIFO
  assign space = count != FILL_W'(DEPTH);
  assign filled = count != '0;

  // The free slot at the write pointer is loaded in every cycle, so push only moves the pointer.
  always_ff @(posedge clk) begin
    if (space) begin
      fifo_tag[wr_ptr] <= push_tag;
      fifo_cause[wr_ptr] <= push_cause;
      fifo_silent[wr_ptr] <= push_silent;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_ptr <= '0;
      rd_ptr <= '0;
      count <= '0;
    end else begin
      if (push) begin
        wr_ptr <= wr_ptr + 1'b1;
      end
      if (pop) begin
        rd_ptr <= rd_ptr + 1'b1;
      end
      count <= count + FILL_W'(push) - FILL_W'(pop);
    end
  end

  // credit sender
  // Everything but the receiver's ready comes from flops, so the late pin only selects between
  // prepared values.
  assign can_send = filled && !fifo_silent[rd_ptr] && (credits != '0) && up_cpl_ready;
  assign send = can_send && up_cpl_rx_ready;
  assign skip = filled && fifo_silent[rd_ptr];
  assign pop = send || skip;
  assign cause = fifo_cause[rd_ptr];
  assign credits_more = credits + 1'b1;
  assign credits_less = credits - 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      up_cpl_ready <= 1'b0;
      up_cpl_valid <= 1'b0;
      credits <= '0;
    end else begin
      up_cpl_ready <= 1'b1;
      up_cpl_valid <= send;
      if (!up_cpl_rx_ready) begin
        credits <= '0;
      end else if (up_cpl_credit && !can_send && credits != '1) begin
        credits <= credits_more;
      end else if (!up_cpl_credit && can_send) begin
        credits <= credits_less;
      end
    end
  end

  // The head entry is loaded in every cycle, and valid marks the cycles that carry it.
  always_ff @(posedge clk) begin
    up_cpl_data <= '0;
    up_cpl_data[CPL_TAG_LSB +: HDR_TAG_W] <= fifo_tag[rd_ptr];
    up_cpl_data[CPL_POISON_BIT] <= cause != CAUSE_NONE;
    up_cpl_data[CPL_CAUSE_LSB +: 2] <= cause;
  end

  // done sequence numbers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seq <= '0;
      done_valid <= 1'b0;
      done_seq <= '0;
    end else begin
      if (pop) begin
        seq <= seq + 1'b1;
      end
      done_valid <= pop;
      done_seq <= seq;
    end
  end

  // error log
  assign log_poison = up_cpl_valid && up_cpl_data[CPL_POISON_BIT];
  assign log_tag = up_cpl_data[CPL_TAG_LSB +: HDR_TAG_W];
  assign log_cause = up_cpl_data[CPL_CAUSE_LSB +: 2];

endmodule
