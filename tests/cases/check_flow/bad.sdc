# Lane constraints with a port that the lane lacks and an output left without its delay

source constraints/hje_lane.func.sdc

set_input_delay 100 -clock clk [get_ports job_abort]

unset_output_delay -clock clk -max [get_ports flush_done]
unset_output_delay -clock clk -min [get_ports flush_done]
