# ----------------------------------------------------------------------------
# amphibole_acq_fast.limits.toml
# Sign-off limits of the specification, speed grade 1,636.80 MHz
# ----------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 160000                          # twice the estimate of 80,000 placed cells

[limits]
ir_drop_pct = 3                         # static drop on each rail

[routing]
top_layer        = "M7"                 # signals on M1 to M7
top_supply_layer = "M9"                 # M8 and M9 for power only

[power]
macro_mw.fakeram7_256x256 = 1.5         # each snapshot macro
macro_mw.fakeram_256x64   = 0.6         # each smaller macro
macro_mw.fakeram7_128x64  = 0.6
macro_mw.fakeram7_256x32  = 0.6

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

[timing]
max_delay_ns = 0.61094                 # crossing bounds of at most one core period of the fast grade

[[timing.clock]]
name           = ["clk_core"]
modes          = ["func"]
period_ns      = 0.61094                # 1,636.80 MHz, 40 x the sample rate
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name           = ["clk_ring"]
modes          = ["func"]
period_ns      = 4.0                    # 250 MHz, asynchronous to clk_core
uncertainty_ns = [0.008, 0.120]

[[timing.clock]]
name           = ["clk_core"]
modes          = ["shift"]
period_ns      = 10.0                   # 100 MHz scan shift
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name           = ["clk_ring"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.120]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

[[timing.port]]
name      = ["ring_*"]
modes     = ["func"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name     = ["smp_*"]
modes    = ["func"]
input_ns = [0.0, 0.305]

[[timing.port]]
name      = ["res_*"]
modes     = ["func"]
input_ns  = [0.0, 0.305]
output_ns = [0.0, 0.270]

[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 0.305]
output_ns = [0.0, 0.270]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# ----------------------------------------------------------------------------
# Throughput
# ----------------------------------------------------------------------------

[[goal]]
figure = "bench_pass_cycles"            # FIGURE pass_cycles of the workload run
max    = 82500

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Bounding box of the notched outline fixed at RTL freeze for 63% utilization:
# 296.568 x 268.920 um, notch 118.584 x 94.230 um.
[[goal]]
figure = "die_area_um2"
min    = 79753.0
max    = 79753.2

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# Power on the workload at TT at 1,636.80 MHz, sign-off's power_mw with the
# fixed macro power above included (63.384 mW at 1,473.12 MHz in release 1.2).
[[goal]]
figure = "power_mw"
max    = 75.0
