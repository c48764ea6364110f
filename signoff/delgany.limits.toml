# Delgany-MC sign-off limits, from the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 62000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"

[decks]
density = true

[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

# Core clock: 117.5 MHz in func and bist, 25 MHz scan shift
[[timing.clock]]
name = "CLK"
modes = ["func", "bist"]
period_ns = 8.511
uncertainty_ns = [0.05, 0.2553]

[[timing.clock]]
name = "CLK"
modes = ["shift"]
period_ns = 40
uncertainty_ns = [0.05, 1.2]

# Host link clock and its forwarded copy
[[timing.clock]]
name = "RX_CLK"
modes = ["func", "bist"]
period_ns = 10
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "TX_CLK"
modes = ["func", "bist"]
period_ns = 10
uncertainty_ns = [0.05, 0.3]

# SPI clock, 10 MHz at most
[[timing.clock]]
name = "SCK"
modes = ["func", "bist"]
period_ns = 100
uncertainty_ns = [0.05, 3.0]

# Receive link and transmit credit: 1.0 to 4.0 ns after RX_CLK rises
[[timing.port]]
name = "RX_DATA*"
modes = ["func", "bist"]
input_ns = [1.0, 4.0]
against = "pin"

[[timing.port]]
name = "RX_VALID"
modes = ["func", "bist"]
input_ns = [1.0, 4.0]
against = "pin"

[[timing.port]]
name = "TX_CREDIT"
modes = ["func", "bist"]
input_ns = [1.0, 4.0]
against = "pin"

# Transmit link and receive credit: 3.0 ns setup, 1.0 ns hold at TX_CLK, 10 pF
[[timing.port]]
name = "TX_DATA*"
modes = ["func", "bist"]
output_ns = [-1.0, 3.0]
load_ff = 10000
against = "pin"

[[timing.port]]
name = "TX_VALID"
modes = ["func", "bist"]
output_ns = [-1.0, 3.0]
load_ff = 10000
against = "pin"

[[timing.port]]
name = "RX_CREDIT"
modes = ["func", "bist"]
output_ns = [-1.0, 3.0]
load_ff = 10000
against = "pin"

# SPI: inputs settle 35 ns after SCK falls, MISO needed 35 ns before SCK rises
[[timing.port]]
name = "SPI_MOSI"
modes = ["func", "bist"]
input_ns = [0.0, 35.0]
against = "pin"

[[timing.port]]
name = "SPI_CS_N"
modes = ["func", "bist"]
input_ns = [0.0, 35.0]
against = "pin"

[[timing.port]]
name = "SPI_MISO"
modes = ["func", "bist"]
output_ns = [0.0, 35.0]
load_ff = 10000
against = "pin"

# Forwarded clock and status outputs drive the same 10 pF board load
[[timing.port]]
name = "TX_CLK"
modes = ["func", "bist"]
load_ff = 10000
against = "pin"

[[timing.port]]
name = "IRQ"
modes = ["func", "bist"]
load_ff = 10000
against = "pin"

[[timing.port]]
name = "BIST_PASS"
modes = ["func", "bist"]
load_ff = 10000
against = "pin"

# Sustained workload: both links at full rate with the scrubber running
[[goal]]
figure = "bench_link_rate_pct"
min = 99

# Outline fixed at RTL freeze: 46% starting utilization on the L gives a
# core side of 2026.08 um and a square die of 2751.84 um
[[goal]]
figure = "die_area_um2"
min = 7570000
max = 7575000
