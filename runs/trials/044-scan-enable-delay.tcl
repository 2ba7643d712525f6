# Trial of run 044: the 900 MHz grade with its release 1.1 value of one setting.
set scan_enable_delay [expr {$core_period / 2}]
