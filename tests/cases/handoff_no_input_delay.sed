# Request inputs without their delay
/^set_input_delay .*{req_valid req_fill/d
