// APB slave of the top, with the top's register file and error log.
// The pclk half decodes an access, answers errors itself and hands every other access to the clk half
// with a four-phase request and acknowledge, holding the access fields stable until the acknowledge.
// The clk half reads or writes the top's registers at once, or sends a configuration slot to a slice
// and waits for its acceptance (write) or its read data on the configuration read lanes (read).
module mce_apb_bridge (
  input  logic pclk,
  input  logic presetn,
  input  logic apb_psel,
  // verilator lint_off UNUSEDSIGNAL
  input  logic apb_penable,
  // verilator lint_on UNUSEDSIGNAL
  input  logic apb_pwrite,
  input  logic [15:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic apb_pready,
  output logic apb_pslverr,
  input  logic clk,
  input  logic rst_n,
  input  logic core_rst_n,
  input  logic test_mode,
  input  logic scan_en,
  output logic [mce_pkg::WIN_BASE_W-1:0] win_base,
  output logic [mce_pkg::GROUPS*mce_pkg::SLICES-1:0] group_masks,
  input  logic log_empty,
  input  logic log_outside,
  input  logic log_poison,
  input  logic [15:0] log_tag,
  input  logic [1:0] log_cause,
  input  logic [mce_pkg::WID_W:0] window_used,
  output logic cfg_valid,
  output logic cfg_write,
  output logic [2:0] cfg_slice,
  output logic [8:0] cfg_addr,
  output logic [31:0] cfg_wdata,
  input  logic cfg_accept,
  input  logic [mce_pkg::CFG_RD_W-1:0] cfg_rd_north,
  input  logic [mce_pkg::CFG_RD_W-1:0] cfg_rd_south
);

  import mce_pkg::*;

  localparam logic [31:0] TOP_ID = 32'h4D43_4501;
  localparam int ERRORS = 3;

  // resets
  logic pclk_rst_n;
  logic pclk_core_rst_n;
  logic pclk_link_rst_n;
  logic clk_apb_rst_n;
  logic clk_link_rst_n;

  mce_reset_sync u_pclk_reset_sync (
    .clk(pclk),
    .async_rst_n(presetn),
    .test_mode(test_mode),
    .rst_n_out(pclk_rst_n)
  );

  mce_reset_sync u_pclk_core_reset_sync (
    .clk(pclk),
    .async_rst_n(rst_n),
    .test_mode(test_mode),
    .rst_n_out(pclk_core_rst_n)
  );

  mce_reset_sync u_clk_apb_reset_sync (
    .clk(clk),
    .async_rst_n(presetn),
    .test_mode(test_mode),
    .rst_n_out(clk_apb_rst_n)
  );

  // Either reset puts both halves of the handshake in reset. The core
  // registers and the slice slot below follow core_rst_n alone.
  assign pclk_link_rst_n = pclk_rst_n & pclk_core_rst_n;
  assign clk_link_rst_n = core_rst_n & clk_apb_rst_n;

  // address decode
  logic top_space;
  logic slice_space;
  logic top_hit;
  logic slice_hit;
  logic top_read_only;
  logic slice_read_only;
  logic access_error;

  assign top_space = apb_paddr[15:12] == 4'h0;
  assign slice_space = apb_paddr[15:12] == 4'h1;
  assign top_hit = top_space && apb_paddr[11:8] == 4'h0 && (apb_paddr[7] || apb_paddr[6:5] == 2'b00);
  assign slice_hit = slice_space && (!apb_paddr[8] || (apb_paddr[7:5] == 3'b000 && apb_paddr[4:2] <= 3'd4));
  assign top_read_only = apb_paddr[11:2] == 10'h000 || apb_paddr[11:2] == 10'h001 || apb_paddr[11:2] == 10'h003 || apb_paddr[11:2] == 10'h007;
  assign slice_read_only = apb_paddr[8:2] == 7'h44;
  assign access_error = apb_paddr[1:0] != 2'b00 || !(top_hit || slice_hit) || (apb_pwrite && ((top_space && top_read_only) || (slice_space && slice_read_only)));

  // pclk half
  logic busy;
  logic launch;
  logic request;
  logic ack;
  logic ack_sync;
  logic access_write;
  logic access_slice;
  logic [11:2] access_address;
  logic [31:0] access_wdata;
  logic [31:0] read_data;

  // Like the request synchronizer below, this one resets high, so that a
  // launch waits for a low acknowledge that really came through it.
  mce_sync #(
    .RESET_VALUE(1'b1)
  ) u_ack_sync (
    .clk(pclk),
    .rst_n(pclk_link_rst_n),
    .d(ack),
    .q(ack_sync)
  );

  // An access starts on psel alone, so one whose setup phase fell inside
  // the APB reset is still served once the reset ends.
  assign launch = apb_psel && !busy && !apb_pready && pclk_core_rst_n && !access_error && !ack_sync;

  always_ff @(posedge pclk) begin
    if (!pclk_rst_n) begin
      busy <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else if (apb_pready) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
    end else if (busy) begin
      if (!pclk_core_rst_n) begin
        busy <= 1'b0;
        apb_pready <= 1'b1;
        apb_pslverr <= 1'b1;
        apb_prdata <= '0;
      end else if (ack_sync) begin
        busy <= 1'b0;
        apb_pready <= 1'b1;
        apb_prdata <= access_write ? '0 : read_data;
      end
    end else if (apb_psel) begin
      if (!pclk_core_rst_n || access_error) begin
        apb_pready <= 1'b1;
        apb_pslverr <= 1'b1;
        apb_prdata <= '0;
      end else if (launch) begin
        busy <= 1'b1;
      end
    end
  end

  // request and access fields, held until the acknowledge returns
  always_ff @(posedge pclk) begin
    if (!pclk_link_rst_n) begin
      request <= 1'b0;
      access_write <= 1'b0;
      access_slice <= 1'b0;
      access_address <= '0;
      access_wdata <= '0;
    end else if (launch) begin
      request <= 1'b1;
      access_write <= apb_pwrite;
      access_slice <= slice_space;
      access_address <= apb_paddr[11:2];
      access_wdata <= apb_pwdata;
    end else if (busy && ack_sync) begin
      request <= 1'b0;
    end
  end

  // clk half
  logic request_sync;
  logic armed;
  logic access_live;
  logic access_start;
  logic top_access;
  logic top_write;
  logic slice_start;
  logic slice_reading;
  logic slice_done;
  logic [CFG_RD_W-1:0] slice_return;
  logic [31:0] top_read_data;

  // resets high, so that the clk half arms only on a low request that came through
  mce_sync #(
    .RESET_VALUE(1'b1)
  ) u_request_sync (
    .clk(clk),
    .rst_n(clk_link_rst_n),
    .d(request),
    .q(request_sync)
  );

  assign access_start = clk_link_rst_n && armed && request_sync && !ack && !cfg_valid && !slice_reading;
  assign top_access = access_start && !access_slice;
  assign top_write = top_access && access_write;
  assign slice_start = access_start && access_slice;
  assign slice_return = cfg_slice[2] ? cfg_rd_south : cfg_rd_north;
  assign slice_done = (cfg_valid && cfg_accept && cfg_write) || (slice_reading && slice_return[CFG_RD_W-1]);

  // After a reset the clk half takes no request until it has seen the request
  // low, because a high request may be left from before the reset on the
  // pclk side, which can enter its own reset later. The slice slot is reset by
  // core_rst_n alone, so a slot already offered stays valid until accepted,
  // and when it ends after presetn it acknowledges nothing.
  always_ff @(posedge clk) begin
    if (!clk_link_rst_n) begin
      armed <= 1'b0;
      access_live <= 1'b0;
      ack <= 1'b0;
    end else begin
      if (!request_sync)
        armed <= 1'b1;
      if (slice_start)
        access_live <= 1'b1;
      else if (slice_done)
        access_live <= 1'b0;
      if (top_access || (slice_done && access_live))
        ack <= 1'b1;
      else if (!request_sync)
        ack <= 1'b0;
    end
  end

  // The read data has no reset. An acknowledge already on its way to the pclk half when rst_n
  // falls still ends the access normally, and it must return the data that was read.
  always_ff @(posedge clk) begin
    if (top_access && !access_write)
      read_data <= top_read_data;
    else if (slice_reading && slice_return[CFG_RD_W-1])
      read_data <= slice_return[31:0];
  end

  // slice configuration slot
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      cfg_valid <= 1'b0;
      cfg_write <= 1'b0;
      cfg_slice <= '0;
      cfg_addr <= '0;
      cfg_wdata <= '0;
      slice_reading <= 1'b0;
    end else begin
      if (slice_start) begin
        cfg_valid <= 1'b1;
        cfg_write <= access_write;
        cfg_slice <= access_address[11:9];
        cfg_addr <= {access_address[8:2], 2'b00};
        cfg_wdata <= access_wdata;
      end else if (cfg_accept) begin
        cfg_valid <= 1'b0;
      end
      if (cfg_valid && cfg_accept && !cfg_write)
        slice_reading <= 1'b1;
      else if (slice_return[CFG_RD_W-1])
        slice_reading <= 1'b0;
    end
  end

  // top register file
  logic [ERRORS-1:0] error_event;
  logic [ERRORS-1:0] error_clear;
  logic [COUNT_W-1:0] error_count [ERRORS];
  logic [17:0] last_poison;
  logic config_enable;
  logic config_clk;
  logic group_select;
  logic [4:0] group_index;
  logic [2:0] register_index;

  assign group_select = access_address[7];
  assign group_index = access_address[6:2];
  assign register_index = access_address[4:2];
  assign error_event = {log_poison, log_outside, log_empty};
  assign error_clear[0] = top_write && !group_select && register_index == 3'd4;
  assign error_clear[1] = top_write && !group_select && register_index == 3'd5;
  assign error_clear[2] = top_write && !group_select && register_index == 3'd6;

  always_ff @(posedge clk) begin
    for (int i = 0; i < ERRORS; i++) begin
      if (!core_rst_n)
        error_count[i] <= '0;
      else if (error_clear[i])
        error_count[i] <= COUNT_W'(error_event[i]);
      else if (error_event[i] && error_count[i] != '1)
        error_count[i] <= error_count[i] + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n)
      last_poison <= '0;
    else if (log_poison)
      last_poison <= {log_cause, log_tag};
  end

  // WIN_BASE and the group masks change only on an APB write, so their clock is gated
  assign config_enable = !core_rst_n || (top_write && (group_select || register_index == 3'd2));

  mce_clock_gate u_config_clock_gate (
    .clk(clk),
    .enable(config_enable),
    .test_enable(scan_en),
    .gclk(config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!core_rst_n) begin
      win_base <= '0;
      group_masks <= '0;
    end else begin
      if (top_write && !group_select && register_index == 3'd2)
        win_base <= access_wdata[WIN_BASE_W-1:0];
      for (int g = 0; g < GROUPS; g++) begin
        if (top_write && group_select && group_index == 5'(g))
          group_masks[g*SLICES +: SLICES] <= access_wdata[SLICES-1:0];
      end
    end
  end

  // top register read
  always_comb begin
    top_read_data = '0;
    if (group_select) begin
      top_read_data[SLICES-1:0] = group_masks[group_index*SLICES +: SLICES];
    end else begin
      case (register_index)
        3'd0: top_read_data = TOP_ID;
        3'd1: top_read_data = 32'(WINDOW);
        3'd2: top_read_data[WIN_BASE_W-1:0] = win_base;
        3'd3: top_read_data[WID_W:0] = window_used;
        3'd4: top_read_data[COUNT_W-1:0] = error_count[0];
        3'd5: top_read_data[COUNT_W-1:0] = error_count[1];
        3'd6: top_read_data[COUNT_W-1:0] = error_count[2];
        default: top_read_data[17:0] = last_poison;
      endcase
    end
  end

endmodule
