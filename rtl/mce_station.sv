// Station register of a slice: broadcast bus and reset eastward, return lanes westward
module mce_station
  import mce_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [2:0] slice_id,

  // broadcast from the west
  input  logic bc_in_valid,
  input  logic [1:0] bc_in_kind,
  input  logic [WID_W-1:0] bc_in_wid,
  input  logic [GROUP_W-1:0] bc_in_group,
  input  logic [SLICES-1:0] bc_in_mask,
  input  logic [OFFSET_W-1:0] bc_in_offset,
  input  logic [DATA_W-1:0] bc_in_data,

  // broadcast to the east and into the slice
  output logic bc_out_valid,
  output logic [1:0] bc_out_kind,
  output logic [WID_W-1:0] bc_out_wid,
  output logic [GROUP_W-1:0] bc_out_group,
  output logic [SLICES-1:0] bc_out_mask,
  output logic [OFFSET_W-1:0] bc_out_offset,
  output logic [DATA_W-1:0] bc_out_data,
  output logic bc_out_rst_n,

  // slots addressed to this slice
  output logic slot_write,
  output logic slot_cfg_write,
  output logic slot_cfg_read,

  // return lanes
  // the east neighbour's lane 3 ends here
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [LANES*LANE_W-1:0] rt_in_lanes,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [CFG_RD_W-1:0] rt_in_cfg,
  input  logic [LANE_W-1:0] own_lane,
  input  logic [CFG_RD_W-1:0] own_cfg,
  output logic [LANES*LANE_W-1:0] rt_out_lanes,
  output logic [CFG_RD_W-1:0] rt_out_cfg
);

  logic data_clk;
  logic mine;

  // reset travels with the broadcast
  always_ff @(posedge clk) begin
    bc_out_rst_n <= rst_n;
  end

  // The valid bit is cleared by the incoming reset, so a slot never leaves the station while the
  // registered reset beside it is asserted.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bc_out_valid <= 1'b0;
    end else begin
      bc_out_valid <= bc_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    bc_out_kind <= bc_in_kind;
    bc_out_wid <= bc_in_wid;
    bc_out_group <= bc_in_group;
    bc_out_mask <= bc_in_mask;
    bc_out_offset <= bc_in_offset;
  end

  // line data loads only with a slot
  mce_clock_gate u_data_gate (
    .clk(clk),
    .enable(bc_in_valid),
    .test_enable(scan_en),
    .gclk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    bc_out_data <= bc_in_data;
  end

  // Slot decode. The slice's own mask bit is picked a cycle early, because slice_id is a tie at
  // the top and reaches the pin with the broadcast's input budget.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mine <= 1'b0;
    end else begin
      mine <= bc_in_valid && bc_in_mask[slice_id];
    end
  end

  assign slot_write = mine && (bc_out_kind == SLOT_WRITE);
  assign slot_cfg_write = mine && (bc_out_kind == SLOT_CFG_WRITE);
  assign slot_cfg_read = mine && (bc_out_kind == SLOT_CFG_READ);

  // Return lanes shift up by one, own report on lane 0. They are cleared from the incoming reset
  // as well, a cycle before the slice enters reset, so that a report or line credit of the slice's
  // last cycle before its reset always meets a station in reset, even with a two-cycle reset.
  always_ff @(posedge clk) begin
    if (!rst_n || !bc_out_rst_n) begin
      rt_out_lanes <= '0;
      rt_out_cfg <= '0;
    end else begin
      rt_out_lanes <= {rt_in_lanes[(LANES-1)*LANE_W-1:0], own_lane};
      rt_out_cfg <= rt_in_cfg | own_cfg;
    end
  end

endmodule
