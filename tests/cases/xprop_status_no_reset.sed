/done_status_q <= STATUS_DONE;/d
