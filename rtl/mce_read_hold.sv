// Host read receiver that holds each read behind the earlier writes to its group.
// A read's header lands in its queue slot as it arrives, and its address is decoded one cycle
// later. In the cycle after that the read looks up its group's last write, so a write that
// arrived in the same cycle already counts. The read then waits until that write is done, and it
// latches its release, so later sequence numbers can never hold it again. Reads leave in arrival
// order on up_rdo_.
module mce_read_hold import mce_pkg::*; (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic up_rd_ready,
  input  logic up_rd_valid,
  input  logic [UP_HDR_W-1:0] up_rd_hdr,
  output logic up_rd_credit,
  output logic up_rd_rx_ready,

  output logic up_rdo_ready,
  output logic up_rdo_valid,
  output logic [UP_HDR_W-1:0] up_rdo_hdr,
  input  logic up_rdo_credit,
  input  logic up_rdo_rx_ready,

  input  logic [WIN_BASE_W-1:0] win_base,
  input  logic [GROUPS-1:0] group_valid,
  input  logic [GROUPS-1:0][SEQ_W-1:0] group_seq,
  input  logic [GROUPS-1:0] group_done,
  input  logic done_valid,
  input  logic [SEQ_W-1:0] done_seq
);

  localparam int DEPTH = UP_RD_DEPTH;
  localparam int PTR_W = $clog2(DEPTH);
  localparam int FILL_W = $clog2(DEPTH + 1);
  localparam int ADDR_MSB = HDR_ADDR_LSB + HDR_ADDR_W - 1;
  localparam int KEEP_LSB = HDR_ADDR_LSB + GROUP_LSB;
  localparam int KEEP_W = ADDR_MSB - KEEP_LSB + 1;

  // receiver state
  logic rx_ready_q;
  logic ready_q;
  logic flush;
  logic accept;
  logic grant;
  logic [FILL_W-1:0] owed;
  logic [PTR_W-1:0] tail;
  logic [PTR_W-1:0] rd_ptr;
  logic [DEPTH-1:0] rd_sel;
  logic [UP_HDR_W-1:0] head_hdr;

  // input register
  logic in_valid;
  logic [PTR_W-1:0] in_slot;
  logic [KEEP_W-1:0] in_addr;
  logic enter;

  // lookup stage
  logic look_valid;
  logic [PTR_W-1:0] look_slot;
  logic [GROUP_W-1:0] look_group;
  logic look_inside;
  logic [SEQ_W-1:0] look_seq;
  logic look_free;

  // queue
  logic [DEPTH-1:0][UP_HDR_W-1:0] slot_hdr;
  logic [DEPTH-1:0] slot_valid;
  logic [DEPTH-1:0] slot_looked;
  logic [DEPTH-1:0] slot_released;
  logic [DEPTH-1:0][SEQ_W-1:0] slot_seq;

  // sender
  logic [SEND_CREDIT_W-1:0] credits;
  logic can_send;
  logic send;
  logic out_clk;

  // credit receiver
  assign flush = !ready_q;
  assign accept = up_rd_valid && up_rd_ready && ready_q && rx_ready_q;
  // The credit for an entry freed by a send is registered in the send cycle, which keeps the
  // engine's share of the host's credit loop at four cycles.
  assign grant = rx_ready_q && ready_q && up_rd_ready && ((owed != 0) || send);
  assign enter = in_valid && !flush;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_ready_q <= 1'b0;
      ready_q <= 1'b0;
      owed <= FILL_W'(DEPTH);
      up_rd_credit <= 1'b0;
    end else begin
      rx_ready_q <= 1'b1;
      ready_q <= up_rd_ready;
      up_rd_credit <= grant;
      if (flush) begin
        owed <= FILL_W'(DEPTH);
      end else begin
        if (grant && !send) begin
          owed <= owed - 1'b1;
        end else if (!grant && send) begin
          owed <= owed + 1'b1;
        end
      end
    end
  end

  assign up_rd_rx_ready = rx_ready_q;

  // slot reservation on arrival, and the input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail <= '0;
      rd_ptr <= '0;
      rd_sel <= DEPTH'(1);
      in_valid <= 1'b0;
    end else begin
      if (flush) begin
        tail <= rd_ptr;
      end else if (accept) begin
        tail <= tail + 1'b1;
      end
      if (send) begin
        rd_ptr <= rd_ptr + 1'b1;
        rd_sel <= {rd_sel[DEPTH-2:0], rd_sel[DEPTH-1]};
      end
      in_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    in_slot <= tail;
    in_addr <= up_rd_hdr[ADDR_MSB:KEEP_LSB];
  end

  // decode
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      look_valid <= 1'b0;
    end else begin
      look_valid <= enter;
    end
  end

  always_ff @(posedge clk) begin
    look_slot <= in_slot;
    look_group <= in_addr[0 +: GROUP_W];
    look_inside <= in_addr[WIN_BASE_LSB - KEEP_LSB +: WIN_BASE_W] == win_base;
  end

  // group lookup, with the write that is done in this cycle counted as done
  assign look_seq = group_seq[look_group];
  assign look_free = !look_inside || !group_valid[look_group] || group_done[look_group];

  // queue slots
  for (genvar k = 0; k < DEPTH; k++) begin : gen_slot
    logic hdr_clk;
    logic looked_now;
    logic [UP_HDR_W-1:0] hdr_q;

    mce_clock_gate u_hdr_gate (
      .clk(clk),
      .enable(accept && (tail == PTR_W'(k))),
      .test_enable(scan_en),
      .gclk(hdr_clk)
    );

    always_ff @(posedge hdr_clk) begin
      hdr_q <= up_rd_hdr;
    end

    assign slot_hdr[k] = hdr_q;

    assign looked_now = look_valid && (look_slot == PTR_W'(k));

    always_ff @(posedge clk) begin
      if (!rst_n || flush) begin
        slot_valid[k] <= 1'b0;
        slot_looked[k] <= 1'b0;
        slot_released[k] <= 1'b0;
      end else if (enter && (in_slot == PTR_W'(k))) begin
        slot_valid[k] <= 1'b1;
        slot_looked[k] <= 1'b0;
        slot_released[k] <= 1'b0;
      end else if (looked_now) begin
        slot_looked[k] <= 1'b1;
        slot_released[k] <= look_free;
      end else begin
        if (send && rd_sel[k]) begin
          slot_valid[k] <= 1'b0;
        end
        if (slot_looked[k] && done_valid && (slot_seq[k] == done_seq)) begin
          slot_released[k] <= 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (looked_now) begin
        slot_seq[k] <= look_seq;
      end
    end
  end

  // read sender
  assign can_send = !flush && ((slot_valid & slot_looked & slot_released & rd_sel) != '0) &&
                    (credits != '0) && up_rdo_ready;
  assign send = can_send && up_rdo_rx_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      up_rdo_ready <= 1'b0;
      up_rdo_valid <= 1'b0;
      credits <= '0;
    end else begin
      up_rdo_ready <= 1'b1;
      up_rdo_valid <= send;
      if (!up_rdo_rx_ready) begin
        credits <= '0;
      end else begin
        if (up_rdo_credit && !can_send && credits != '1) begin
          credits <= credits + 1'b1;
        end else if (!up_rdo_credit && can_send) begin
          credits <= credits - 1'b1;
        end
      end
    end
  end

  mce_clock_gate u_out_gate (
    .clk(clk),
    .enable(send),
    .test_enable(scan_en),
    .gclk(out_clk)
  );

  always_comb begin
    head_hdr = '0;
    for (int k = 0; k < DEPTH; k++) begin
      head_hdr = head_hdr | (slot_hdr[k] & {UP_HDR_W{rd_sel[k]}});
    end
  end

  always_ff @(posedge out_clk) begin
    up_rdo_hdr <= head_hdr;
  end

endmodule
