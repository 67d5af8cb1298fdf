# A budget on a misspelt port
set_input_delay -clock clk -max 400 [get_ports desc_vaild]
