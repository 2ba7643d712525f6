# Utrecht-RPC, level rpc_1ghz (flat): the 1 GHz speed grade of the same block

kind = "block"
kit = "asap7"
cells = 100000                     # ceiling: twice the planned 50,000

[limits]
ir_drop_pct = 3.0                  # per rail

[routing]
top_layer = "M7"                   # signal routing M1 to M7

[power]
macro_mw.fakeregfile_128x64 = 4.0  # each queue SRAM
macro_mw.fakeram_256x64 = 4.0      # each staging SRAM

[timing]
max_delay_ns = 1.0                 # crossings and asynchronous inputs: one core period

# CLOCKS

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.0                    # 1 GHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 4.0                    # 250 MHz, asynchronous to core_clk
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["core_clk", "ring_clk"]
modes = ["shift"]
period_ns = 10.0                   # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.035]

# PORT BUDGETS, FUNCTIONAL MODE

# The outside share of each path, the same as at 900 MHz; the scan ports keep half a period.

[[timing.port]]
name = ["setup_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["rast_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.450]

[[timing.port]]
name = ["disp_*"]
modes = ["func"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]

[[timing.port]]
name = ["ret_*"]
modes = ["func"]
input_ns = [0.0, 0.600]

[[timing.port]]
name = ["hub_*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = ["fe_*"]
modes = ["func"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]

[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 1.600]
output_ns = [0.0, 1.600]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
optional = true                    # scan ports may be held or gated in functional mode

# PORT BUDGETS, SCAN SHIFT

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# DRIVERS AND LOADS

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# THROUGHPUT, FROM THE SUSTAINED WORKLOAD

[[goal]]
figure = "bench_quads_per_cycle"
min = 4.0

[[goal]]
figure = "bench_prims_per_cycle"
min = 1.0

# OUTLINE, FROM RTL FREEZE

[[goal]]
figure = "die_area_um2"
max = 21686                        # the outline of the 900 MHz grade, kept so that the abstract is the same
