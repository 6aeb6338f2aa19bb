// Target slice of the multicast write engine, hardened once and placed eight times
module mce_slice
  import mce_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [2:0] slice_id,

  // broadcast bus
  input  logic bc_in_valid,
  input  logic [1:0] bc_in_kind,
  input  logic [WID_W-1:0] bc_in_wid,
  input  logic [GROUP_W-1:0] bc_in_group,
  input  logic [SLICES-1:0] bc_in_mask,
  input  logic [OFFSET_W-1:0] bc_in_offset,
  input  logic [DATA_W-1:0] bc_in_data,
  output logic bc_out_valid,
  output logic [1:0] bc_out_kind,
  output logic [WID_W-1:0] bc_out_wid,
  output logic [GROUP_W-1:0] bc_out_group,
  output logic [SLICES-1:0] bc_out_mask,
  output logic [OFFSET_W-1:0] bc_out_offset,
  output logic [DATA_W-1:0] bc_out_data,
  output logic bc_out_rst_n,

  // return lanes and configuration read data
  input  logic [LANES*LANE_W-1:0] rt_in_lanes,
  input  logic [CFG_RD_W-1:0] rt_in_cfg,
  output logic [LANES*LANE_W-1:0] rt_out_lanes,
  output logic [CFG_RD_W-1:0] rt_out_cfg,

  // downstream write link
  output logic dn_wr_ready,
  output logic dn_wr_valid,
  output logic [DN_HDR_W-1:0] dn_wr_hdr,
  output logic [DATA_W-1:0] dn_wr_data,
  input  logic dn_wr_credit,
  input  logic dn_wr_rx_ready,

  // downstream completion link
  input  logic dn_cpl_ready,
  input  logic dn_cpl_valid,
  input  logic [DN_CPL_W-1:0] dn_cpl_data,
  output logic dn_cpl_credit,
  output logic dn_cpl_rx_ready,

  // scan
  input  logic scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic test_mode,
  input  logic [SLICE_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SLICE_CHAINS-1:0] scan_out
);

  logic local_rst_n;
  logic slot_write;
  logic slot_cfg_write;
  logic slot_cfg_read;
  logic [LANE_W-1:0] own_lane;
  logic [CFG_RD_W-1:0] own_cfg;

  logic [TIME_W-1:0] now;
  logic [TIMEOUT_W-1:0] timeout;

  logic base_enable;
  logic base_write;
  logic [GROUP_W-1:0] base_group;
  logic [LINE_ADDR_W-1:0] base_write_data;
  logic [LINE_ADDR_W-1:0] base_read_data;

  logic [LINE_W-1:0] write_line;
  logic base_valid;
  logic [LINE_W-1:0] base_line;
  logic header_valid;
  logic [LINE_W-1:0] header_line;
  logic [LINE_ADDR_W-1:0] header_addr;
  logic [WID_W-1:0] header_wid;
  logic [TIME_W-1:0] header_time;

  logic consumed_last;
  logic [DATA_W-1:0] read_data;
  logic [LINE_W:0] line_count;
  logic lines_waiting;
  logic head_valid;
  logic [WID_W-1:0] head_wid;
  logic head_expired;
  logic [LINE_ADDR_W-1:0] issue_addr;
  logic [WID_W-1:0] issue_wid;
  logic [TIME_W-1:0] issue_time;

  logic issue;
  logic drop;
  logic issued;
  logic [TAG_W-1:0] issued_tag;
  logic killed;
  logic inflight;
  logic [TAG_W-1:0] inflight_tag;
  logic tag_available;
  logic [TAG_W-1:0] tag_next;

  logic [TAG_W:0] free_tags;
  logic event_timeout;
  logic event_target_error;
  logic event_late;

  // The chains are stitched after placement, which replaces these ties.
  assign scan_out = '0;

  mce_station u_station (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .slice_id(slice_id),
    .bc_in_valid(bc_in_valid),
    .bc_in_kind(bc_in_kind),
    .bc_in_wid(bc_in_wid),
    .bc_in_group(bc_in_group),
    .bc_in_mask(bc_in_mask),
    .bc_in_offset(bc_in_offset),
    .bc_in_data(bc_in_data),
    .bc_out_valid(bc_out_valid),
    .bc_out_kind(bc_out_kind),
    .bc_out_wid(bc_out_wid),
    .bc_out_group(bc_out_group),
    .bc_out_mask(bc_out_mask),
    .bc_out_offset(bc_out_offset),
    .bc_out_data(bc_out_data),
    .bc_out_rst_n(bc_out_rst_n),
    .slot_write(slot_write),
    .slot_cfg_write(slot_cfg_write),
    .slot_cfg_read(slot_cfg_read),
    .rt_in_lanes(rt_in_lanes),
    .rt_in_cfg(rt_in_cfg),
    .own_lane(own_lane),
    .own_cfg(own_cfg),
    .rt_out_lanes(rt_out_lanes),
    .rt_out_cfg(rt_out_cfg)
  );

  assign local_rst_n = bc_out_rst_n;

  mce_slice_cfg u_cfg (
    .clk(clk),
    .rst_n(local_rst_n),
    .slot_cfg_write(slot_cfg_write),
    .slot_cfg_read(slot_cfg_read),
    .address(bc_out_offset[8:2]),
    .write_data(bc_out_data[31:0]),
    .base_enable(base_enable),
    .base_write(base_write),
    .base_group(base_group),
    .base_write_data(base_write_data),
    .base_read_data(base_read_data),
    .line_count(line_count),
    .free_tags(free_tags),
    .event_timeout(event_timeout),
    .event_target_error(event_target_error),
    .event_late(event_late),
    .timeout(timeout),
    .read_result(own_cfg)
  );

  mce_translate u_translate (
    .clk(clk),
    .rst_n(local_rst_n),
    .scan_en(scan_en),
    .slot_write(slot_write),
    .slot_group(bc_out_group),
    .slot_offset(bc_out_offset),
    .slot_wid(bc_out_wid),
    .slot_line(write_line),
    .now(now),
    .cfg_enable(base_enable),
    .cfg_write(base_write),
    .cfg_group(base_group),
    .cfg_write_data(base_write_data),
    .base_read_data(base_read_data),
    .base_valid(base_valid),
    .base_line(base_line),
    .header_valid(header_valid),
    .header_line(header_line),
    .header_addr(header_addr),
    .header_wid(header_wid),
    .header_time(header_time)
  );

  mce_line_buffer u_line_buffer (
    .clk(clk),
    .rst_n(local_rst_n),
    .scan_en(scan_en),
    .write(slot_write),
    .write_data(bc_out_data),
    .write_line(write_line),
    .base_valid(base_valid),
    .base_line(base_line),
    .header_valid(header_valid),
    .header_line(header_line),
    .header_addr(header_addr),
    .header_wid(header_wid),
    .header_time(header_time),
    .read(issue),
    .drop(drop),
    .consumed_last(consumed_last),
    .read_data(read_data),
    .issue_addr(issue_addr),
    .issue_wid(issue_wid),
    .issue_time(issue_time),
    .line_count(line_count),
    .lines_waiting(lines_waiting),
    .head_valid(head_valid),
    .head_wid(head_wid),
    .head_expired(head_expired),
    .now(now),
    .timeout(timeout)
  );

  mce_dn_write u_dn_write (
    .clk(clk),
    .rst_n(local_rst_n),
    .scan_en(scan_en),
    .slot_write(slot_write),
    .lines_waiting(lines_waiting),
    .consumed_last(consumed_last),
    .drop(drop),
    .issue_addr(issue_addr),
    .read_data(read_data),
    .tag_available(tag_available),
    .tag_next(tag_next),
    .issue(issue),
    .issued(issued),
    .issued_tag(issued_tag),
    .killed(killed),
    .inflight(inflight),
    .inflight_tag(inflight_tag),
    .dn_wr_ready(dn_wr_ready),
    .dn_wr_valid(dn_wr_valid),
    .dn_wr_hdr(dn_wr_hdr),
    .dn_wr_data(dn_wr_data),
    .dn_wr_credit(dn_wr_credit),
    .dn_wr_rx_ready(dn_wr_rx_ready)
  );

  mce_tracker u_tracker (
    .clk(clk),
    .rst_n(local_rst_n),
    .scan_en(scan_en),
    .issue(issue),
    .issued(issued),
    .issued_tag(issued_tag),
    .killed(killed),
    .inflight(inflight),
    .inflight_tag(inflight_tag),
    .tag_available(tag_available),
    .tag_next(tag_next),
    .slot_write(slot_write),
    .consumed_last(consumed_last),
    .head_valid(head_valid),
    .head_expired(head_expired),
    .head_wid(head_wid),
    .issue_wid(issue_wid),
    .issue_time(issue_time),
    .drop(drop),
    .own_lane(own_lane),
    .now(now),
    .timeout(timeout),
    .free_tags(free_tags),
    .event_timeout(event_timeout),
    .event_target_error(event_target_error),
    .event_late(event_late),
    .dn_cpl_ready(dn_cpl_ready),
    .dn_cpl_valid(dn_cpl_valid),
    .dn_cpl_data(dn_cpl_data),
    .dn_cpl_credit(dn_cpl_credit),
    .dn_cpl_rx_ready(dn_cpl_rx_ready)
  );

endmodule
