// Base table of the 32 groups and the target line address of each buffered line
module mce_translate
  import mce_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // write slot at the station
  input  logic slot_write,
  input  logic [GROUP_W-1:0] slot_group,
  input  logic [OFFSET_W-1:0] slot_offset,
  input  logic [WID_W-1:0] slot_wid,
  input  logic [LINE_W-1:0] slot_line,
  input  logic [TIME_W-1:0] now,

  // configuration access to the base table
  input  logic cfg_enable,
  input  logic cfg_write,
  input  logic [GROUP_W-1:0] cfg_group,
  input  logic [LINE_ADDR_W-1:0] cfg_write_data,
  output logic [LINE_ADDR_W-1:0] base_read_data,

  // line whose header follows in the next cycle
  output logic base_valid,
  output logic [LINE_W-1:0] base_line,

  // header of the line written two cycles earlier
  output logic header_valid,
  output logic [LINE_W-1:0] header_line,
  output logic [LINE_ADDR_W-1:0] header_addr,
  output logic [WID_W-1:0] header_wid,
  output logic [TIME_W-1:0] header_time
);

  logic [OFFSET_W-1:0] offset;
  logic [OFFSET_W:0] low_sum;
  logic [LINE_ADDR_W-OFFSET_W-1:0] high_base;
  logic [WID_W-1:0] base_wid;
  logic [TIME_W-1:0] base_time;

  // Write slots and configuration slots never share a cycle, so the slot address needs no
  // arbitration beyond this select.
  mce_sram_32x46 u_base (
    .clk(clk),
    .scan_en(scan_en),
    .enable(slot_write || cfg_enable),
    .write(cfg_write),
    .address(slot_write ? slot_group : cfg_group),
    .write_data(cfg_write_data),
    .read_data(base_read_data)
  );

  // base read stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      base_valid <= 1'b0;
    end else begin
      base_valid <= slot_write;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_write) begin
      offset <= slot_offset;
      base_line <= slot_line;
      base_wid <= slot_wid;
      base_time <= now;
    end
  end

  // The sum is registered before it fans out to the 64 header entries, because the base arrives
  // late from the memory.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_valid <= 1'b0;
    end else begin
      header_valid <= base_valid;
    end
  end

  // The offset has 20 bits, so the upper base bits only take the carry.
  assign low_sum = {1'b0, base_read_data[OFFSET_W-1:0]} + {1'b0, offset};
  assign high_base = base_read_data[LINE_ADDR_W-1:OFFSET_W];

  always_ff @(posedge clk) begin
    header_addr <= {low_sum[OFFSET_W] ? high_base + 1'b1 : high_base, low_sum[OFFSET_W-1:0]};
    header_line <= base_line;
    header_wid <= base_wid;
    header_time <= base_time;
  end

endmodule
