# ----------------------------------------------------------------------------
# rxd_1200.limits.toml : sign-off limits of the rxd block, 1,200 MHz grade
# ----------------------------------------------------------------------------

# The limits of rxd.limits.toml with core_clk at 1,200 MHz (0.833 ns) at the
# same slow corner. Uncertainty, the port budgets in ns, scan shift at
# 100 MHz, the ring clock, the outline and every other bar are unchanged.

kind  = "block"
kit   = "asap7"
cells = 80000                       # planned size (the size check allows 1.5 times it)

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"                    # M8 and M9 carry the power grid

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram_256x64  = 2.0

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

[timing]
max_delay_ns = 0.833                # crossings and asynchronous inputs

[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 0.833
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = "ring_clk"
modes          = ["func"]
period_ns      = 8.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.027]

# ----------------------------------------------------------------------------
# Ports, functional mode
# ----------------------------------------------------------------------------

# West: headers in, defers out
[[timing.port]]
name      = "hdr*"
modes     = ["func"]
input_ns  = [0.0, 0.360]

[[timing.port]]
name      = "dfr*"
modes     = ["func"]
output_ns = [0.0, 0.410]

# East: dispatch results and completions
[[timing.port]]
name      = "res*"
modes     = ["func"]
output_ns = [0.0, 0.410]

[[timing.port]]
name      = "cpl*"
modes     = ["func"]
input_ns  = [0.0, 0.450]
output_ns = [0.0, 0.450]

# North: context updates
[[timing.port]]
name      = "upd*"
modes     = ["func"]
input_ns  = [0.0, 0.450]
output_ns = [0.0, 0.450]

# South: register ring
[[timing.port]]
name      = "ring_in*"
modes     = ["func"]
input_ns  = [0.0, 3.2]

[[timing.port]]
name      = "ring_out*"
modes     = ["func"]
output_ns = [0.0, 3.2]

# ----------------------------------------------------------------------------
# Ports, scan shift mode
# ----------------------------------------------------------------------------

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]

# ----------------------------------------------------------------------------
# Drivers and loads, every mode
# ----------------------------------------------------------------------------

[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# ----------------------------------------------------------------------------
# Goals from the bench workload
# ----------------------------------------------------------------------------

[[goal]]
figure = "bench_latency_cycles"
min    = 12
max    = 12

[[goal]]
figure = "bench_pipes"
min    = 2
max    = 6

[[goal]]
figure = "bench_headers_per_kcycle"
min    = 1500

[[goal]]
figure = "throughput_ratio"
value  = "bench_headers_per_kcycle / (2000 - 1000 / bench_pipes)"
min    = 0.99

# ----------------------------------------------------------------------------
# Outline at RTL freeze: N = 3, 63% utilisation, 1.6:1 with west and east short
# ----------------------------------------------------------------------------

[[goal]]
figure = "die_area_um2"
max    = 93850

[[goal]]
figure = "core_aspect"
value  = "core_width_um / core_height_um"
min    = 1.59
max    = 1.61
