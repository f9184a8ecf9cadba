# Match engine partition (rxe_engine), placed four times in rxe_top.
# Limits from the partition hand-off specification. The partition's own port
# budgets, utilization, channel widths, skew and the SLVT share are the
# project's to derive and measure; they are not bars of this file.

kind = "block"
kit = "asap7"

# Planned size: about 24,000 instances; this is a ceiling of twice that.
cells = 48000

[limits]
# Static IR drop at most 3% per rail, shared: 1% inside the partition,
# 2% for the top level from its supply sources to the partition pins.
ir_drop_pct = 1.0

[routing]
# Partitions use M1 to M6.
top_layer = "M6"
top_supply_layer = "M6"

# Core clock: 900 MHz at SS (0.63 V, 100 C) in the functional mode.
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.027]

# Scan shift at 100 MHz.
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# SRAM power for IR analysis; these macros have no characterized power.
[power.macro_mw]
fakeram_256x128 = 4.0
fakeram_256x64 = 4.0

# Outline at RTL freeze: the core at 52% starting utilization of the
# synthesized cells and macros (119.88 x 170.10 um) with its margins. The
# ECO keeps this outline.
[[goal]]
figure = "die_area_um2"
max = 21100
