`timescale 1ns/1ps
// Four-state check of the spare-flop trial (eco/slice_flop_trial.changes) on a gate netlist
// of mce_slice: with rst_n held low, the two shadow registers built from spare group 13
// must come out of an all-X start at their reset values, 0 and 1, through the group's clock
// gate. Every other input is left open (X or Z), so that no value but the reset can settle
// them.
module flop_trial_tb;

  localparam int CYCLES_IN_RESET = 8;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int failures = 0;

  always #0.5 clk = !clk;

  mce_slice dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .test_mode(1'b0)
  );

  task automatic expect_value(input string name, input logic value, input logic wanted);
    if (value !== wanted) begin
      $display("FLOPTRIAL FAIL %s is %b after %0d cycles in reset, expected %b", name, value,
               CYCLES_IN_RESET, wanted);
      failures++;
    end else begin
      $display("FLOPTRIAL %s is %b", name, value);
    end
  endtask

  initial begin
    repeat (CYCLES_IN_RESET) @(posedge clk);
    #0.25;
    // QN is the register's value (specification, Spare cells)
    expect_value("spare_13_flop_0 (reset value 0)", dut.spare_13_flop_0.QN, 1'b0);
    expect_value("spare_13_flop_1 (reset value 1)", dut.spare_13_flop_1.QN, 1'b1);
    expect_value("u_station.bc_out_rst_n (the slice's local reset)", dut.bc_out_rst_n, 1'b0);
    if (failures == 0) begin
      $display("FLOPTRIAL PASS");
    end
    $finish;
  end

endmodule
