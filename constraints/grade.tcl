# SPEED GRADES

# Core period in ps of the grade that RPC_GRADE names. The reset and crossing bounds are one core period and
# the scan ports' budgets in functional mode half of one, so both follow it.
set core_period [dict get {900mhz 1111 1ghz 1000} $::env(RPC_GRADE)]
