# Trial of run 044: the 900 MHz grade with its release 1.1 value of one setting.
set port_buffers_in_regions 0
