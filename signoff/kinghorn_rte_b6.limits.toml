# Kinghorn-RTE: the specification's limits for the six-bank part kinghorn_rte_b6 (ASAP7).
kind = "block"
kit = "asap7"
cells = 36000                       # ceiling: twice the 18,000 cells planned after synthesis at six banks

[limits]
ir_drop_pct = 2.2                   # the block grid's share of the 3% static drop per rail

[routing]
top_layer = "M7"                    # signals on M1 to M7
top_supply_layer = "M9"             # M8 and M9 for power

[timing]
max_delay_ns = 1.12                 # bound on every crossing and asynchronous input

# Clocks: functional mode
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.12                    # three 1.12 ns slots per 84-byte packet at 200 Gb/s
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["fab_clk"]
modes = ["func"]
period_ns = 2.5                     # 400 MHz, asynchronous to core_clk
uncertainty_ns = [0.008, 0.035]

# Clocks: scan shift mode
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0                    # 100 MHz shift
uncertainty_ns = [0.008, 0.035]

# Ports: functional mode, by interface
[[timing.port]]
name = ["ack_*"]
modes = ["func"]
input_ns = [0.0, 0.56]              # the parser is across the die
output_ns = [0.0, 0.56]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["send_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["rtx_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["cpl_*"]
modes = ["func"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 50.0]             # resets and scan ports in functional mode
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Ports: scan shift mode
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Goals
[[goal]]
figure = "bench_line_rate_permille"   # FIGURE line_rate_permille, workload run
min = 990

[[goal]]
figure = "bench_max_ack_rtx_cycles"   # FIGURE ack_rtx_cycles, largest over the runs
max = 11

# Outline: 1.5:1 at 52% starting utilisation from the first synthesis at six banks,
# frozen with it (core 212.922 x 141.750 um, die 217.242 x 146.070 um)
[[goal]]
figure = "die_area_um2"
min = 31732
max = 31733
