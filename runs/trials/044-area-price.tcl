# Trial of run 044: the 900 MHz grade with its release 1.1 value of one setting.
set repair_area_price {}
