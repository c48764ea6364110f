include = "signoff/delgany.limits.toml"
design = "design.json"

# Time-outs at four times the tools' own: the drc deck of the extra rules
# runs on one core and took 10,408 s of its 180 min on run 21's GDS; on run
# 27's, beside a detailed route on 12 threads, it had not ended at 180 min.
patience = 4

# The routed chip after the timing ECO; the ECO itself reads sign-off's
# extraction of the flow's own final database (-D stage=base).
[vars]
stage = "eco"

[files]
synth = "build/flow/results/ihp-sg13g2/delgany/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/delgany/$stage/6_final.odb"
gds = "build/gds/$stage/delgany.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Corners, with the pad library beside the cells
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# Memories
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

# Tester timing in scan shift, against CLK at the pins
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [2.0, 10.0]
output_ns = [0.0, 10.0]
load_ff = 10000

# Output pads at the board load
[[timing.macro_pin]]
name = ["u_pad_rx_credit/pad", "u_pad_tx_clk/pad", "u_pad_tx_valid/pad", "u_pad_tx_data*/pad", "u_pad_spi_miso/pad", "u_pad_irq/pad", "u_pad_bist_pass/pad"]
reason = "The 16 mA pad's Liberty limit is 2.1 pF, below the 10 pF board load that every output drives, while its delay tables run to 15 pF. The pads' outside pins are therefore held to their tables."

# Crossings, as the plan's clocking section lists them
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_rx_fifo.wr_gray_q", "u_core.u_rx_fifo.rd_gray_q", "u_core.u_tx_fifo.wr_gray_q", "u_core.u_tx_fifo.rd_gray_q"]
reason = "FIFO Gray pointers, three copies each, every copy on its own two-flop chain before the vote"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_copy*.u_scheduler.state_q"]
to = ["u_core.u_link_rx.u_init_sync_*"]
reason = "init_done of each scheduler copy into RX_CLK, one two-flop chain per copy, voted in link_rx"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_spi_slave.command_toggle_q"]
reason = "SPI command toggle, three registers, each on its own two-flop chain into csr"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_link_tx.parity_toggle*"]
reason = "tx_fifo parity errors as a toggle in RX_CLK, synchronized into csr"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.link_disagree_toggle_q"]
reason = "disagreement of the link's voted registers as a toggle in RX_CLK, synchronized into csr for its counter"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_spi_slave.disagree"]
reason = "registered disagreement flag of the SPI self-voting registers, a level synchronized into csr for its counter"

[[crossing]]
scheme = "synchroniser"
from = ["SPI_CS_N"]
to = ["u_core.u_csr.u_cs_n_sync*"]
reason = "chip select seen in CLK, which arms the SPI slave once it has been high after a core reset"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_rx_fifo.g_entry*.entry_q", "u_core.u_tx_fifo.g_entry*.entry_q"]
reason = "FIFO words, written before the write pointer moves and read only once the synchronized pointer shows them"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi_slave.command_write", "u_core.u_spi_slave.command_addr", "u_core.u_spi_slave.command_data"]
reason = "SPI command registers, loaded with the toggle and held until the next command, used by csr only after the toggle has crossed"

[[crossing]]
scheme = "other"
from = ["u_core.u_csr.read_data"]
to = ["u_core.u_spi_slave.miso"]
reason = "SPI holding register, loaded by csr in the turnaround byte at least six SCK periods before its first bit is shifted out, and held to the end of the frame"

[[crossing]]
scheme = "reset"
modes = ["func", "bist"]
from = ["RST_N"]
reason = "chip reset, asserted at once and released through the per-copy and link reset synchronizers"

[[crossing]]
scheme = "reset"
modes = ["func", "bist"]
from = ["u_core.u_csr.u_ctrl.copy*_q", "u_core.u_clock_reset.g_core_reset*.u_sync.stage2_q", "u_core.u_clock_reset.g_link_reset*.u_sync.stage2_q"]
to = ["u_core.u_clock_reset.g_link_reset*", "u_core.u_rx_fifo.g_reset*", "u_core.u_tx_fifo.g_reset*"]
reason = "CSR link reset and the side resets of the FIFOs, each asserted at once and released through reset synchronizers of the other clock"

[[crossing]]
scheme = "other"
modes = ["func", "bist"]
from = ["u_core.u_clock_reset.g_core_reset*.u_sync.stage2_q", "u_core.u_csr.u_armed.copy*_q"]
to = ["u_core.u_spi_slave.*"]
reason = "SPI slave resets, which have no synchronizer because SCK runs only inside a frame. The frame logic stays in reset until SPI_CS_N falls, which is timed as recovery against SCK, and the toggle and command registers load their reset value while the frame logic is held."

[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["RST_N"]
reason = "in TEST_MODE the reset synchronizers are bypassed and RST_N is every flip-flop's reset, held inactive by the tester while it shifts and captures"

# Scan
[[inserted]]
hold = { SCAN_EN = 0 }
reason = "Scan flip-flops and chains are added after synthesis. The chains use the RX_DATA and TX_DATA pads, which keep their function while SCAN_EN is low."

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches of the scan chains, added where a chain passes from one clock branch to another; transparent while the launching branch is low, and read only through SCD in shift"

# BIST with a planted memory fault. The bench binds tb/bist_fault_probe.sv
# into every macro model, where it also watches the macro pins.
[[extra_bench]]
top = "bist_fault_tb"
files = ["tb/bist_fault_pkg.sv", "tb/bist_fault_probe.sv", "tb/bist_fault_tb.sv"]
plusargs = [
    "+fault=none",
    "+fault=stuck +fault_macro=2 +fault_row=77 +fault_bit=41 +fault_value=1",
    "+fault=stuck +fault_macro=7 +fault_row=300 +fault_bit=13 +fault_value=0",
    "+fault=coupling +fault_macro=4 +fault_row=450 +fault_aggressor=12 +fault_bit=63",
    "+fault=coupling +fault_macro=1 +fault_row=200 +fault_aggressor=199 +fault_bit=0",
]

# The kit's extra rules are left out, as sign-off leaves them out at a
# release of this size. Their deck 0 runs on one core for about 2 h 30 min
# (run 31, which passed all six decks), longer than the rest of the run, and
# the run of record with them took 6 h 10 min.
[decks]
extra_rules = false

# Power on the sustained workload, fed at the core supply pads
[power]
workload = "test=workload,seed=1"
# Each core supply pad feeds the core ring through the pad ring's own rails.
# The feed points lie on the core ring opposite each pad's centre, VDD on the
# outer ring and VSS on the inner one. They follow the pad table and the ring
# of the power grid script, so they must move with either.
sources.VDD = [["TopMetal1", 337.88, 1043.0], ["TopMetal2", 1806.0, 337.88], ["TopMetal1", 2413.96, 1697.0], ["TopMetal2", 2024.0, 2413.96], ["TopMetal2", 2242.0, 2413.96]]
sources.VSS = [["TopMetal1", 352.88, 1152.0], ["TopMetal2", 1915.0, 352.88], ["TopMetal1", 2398.96, 1806.0], ["TopMetal2", 2133.0, 2398.96], ["TopMetal2", 2351.0, 2398.96]]
