/cmd_ready_q *<= 1.b0;/d
