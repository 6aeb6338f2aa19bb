# Metal-only change list for flow/common/eco_metal.tcl (format in eco/slice_trial.changes).
#
# Trial of the recipes for a used spare flop and clock gate (specification, Spare cells;
# review rows SC2 and SC6) on spare group 13 of the slice, in the tracker's busy and stale
# registers. Two shadow registers are built from the group and read by nothing but the scan
# chain, so the function is unchanged:
#   shadow_0 = u_tracker.busy[118]'s QN net _00778_, reset value 0: D = NAND2(rst_n, x)
#   shadow_1 = u_tracker.busy[121]'s QN net _00781_, reset value 1: D = NOR2(x, INV(rst_n))
# Both are gated by the group's clock gate on the enable u_tracker.stale[118]'s QN net
# _01033_. A gated register with a synchronous reset must clock during reset, so the gate's
# enable is the enable OR the reset: NAND2(INV(e), rst_n).
#
# The nets were read from slice-route-14's final database:
#   clk_tap_261_out  feeds the nearest ungated leaf buffer, clk_leaf_121 (1.4 um away)
#   net9714          the nearest scan_en branch (place9716, 2.6 um away)
#   net13570         the nearest branch of the slice's local reset rst_n, active low
#                    (load_slew13572, 13.1 um away; the inverse of u_station.bc_out_rst_n's QN)
#   _00777_          u_tracker.busy[117]'s QN, which feeds u_tracker.stale[118]'s SI in a chain

# clock gate: the leaf buffer's input clock, the enable OR the reset, and scan_en
net eco_spare_13_en_n
net eco_spare_13_en
net eco_spare_13_gclk
connect spare_13_inv_1/A _01033_
connect spare_13_inv_1/Y eco_spare_13_en_n
connect spare_13_nand_1/A eco_spare_13_en_n
connect spare_13_nand_1/B net13570
connect spare_13_nand_1/Y eco_spare_13_en
connect spare_13_gate/ENA eco_spare_13_en
connect spare_13_gate/SE net9714
connect spare_13_gate/CLK clk_tap_261_out
connect spare_13_gate/GCLK eco_spare_13_gclk

# shadow_0: reset value 0
net eco_spare_13_d0
connect spare_13_nand_0/A net13570
connect spare_13_nand_0/B _00778_
connect spare_13_nand_0/Y eco_spare_13_d0
connect spare_13_flop_0/D eco_spare_13_d0
connect spare_13_flop_0/CLK eco_spare_13_gclk
connect spare_13_flop_0/SE net9714

# shadow_1: reset value 1
net eco_spare_13_rst
net eco_spare_13_d1
connect spare_13_inv_0/A net13570
connect spare_13_inv_0/Y eco_spare_13_rst
connect spare_13_nor_0/A _00781_
connect spare_13_nor_0/B eco_spare_13_rst
connect spare_13_nor_0/Y eco_spare_13_d1
connect spare_13_flop_1/D eco_spare_13_d1
connect spare_13_flop_1/CLK eco_spare_13_gclk
connect spare_13_flop_1/SE net9714

# scan: both flops spliced between u_tracker.busy[117] and u_tracker.stale[118]
net eco_spare_13_scan_0
net eco_spare_13_scan_1
connect spare_13_flop_0/SI _00777_
connect spare_13_flop_0/QN eco_spare_13_scan_0
connect spare_13_flop_1/SI eco_spare_13_scan_0
connect spare_13_flop_1/QN eco_spare_13_scan_1
connect u_tracker.stale[118]$_SDFF_PN0_/SI eco_spare_13_scan_1
