# An output left without its budget
unset_output_delay -clock clk [get_ports memb_ready]
