# Clock-domain crossings of the APB bridge, the same in every mode

# The pclk half holds the request toggle and the access fields stable until
# the toggle returns, and the clk half samples the toggle through a two-flop
# synchronizer. Bounding the fields and the toggle to one clk period lets the
# fields settle before the synchronized toggle is used.
set pclk_fields [get_cells -hierarchical {*apb_bridge?request$* *apb_bridge?access_write$*
  *apb_bridge?access_slice$* *apb_bridge?access_address* *apb_bridge?access_wdata*}]
set_max_delay 1000 -ignore_clock_latency -from $pclk_fields -to [get_clocks clk]
set_false_path -hold -from $pclk_fields -to [get_clocks clk]

# The clk half loads the read data only as it raises the acknowledge, and no
# reset clears it, so the data holds until the next request is acknowledged.
# The same bound applies in this direction.
set clk_fields [get_cells -hierarchical {*apb_bridge?ack$* *apb_bridge?read_data*}]
set_max_delay 1000 -ignore_clock_latency -from $clk_fields -to [get_clocks pclk]
set_false_path -hold -from $clk_fields -to [get_clocks pclk]
