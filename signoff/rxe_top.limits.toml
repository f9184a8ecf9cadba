# Bukavu-RXE top level (rxe_top): four rxe_engine partitions, ingress
# distributor, packet staging, result merge, APB register file.
# Limits from the partition hand-off specification.

kind = "block"
kit = "asap7"

# Planned size of the top's own logic: about 14,000 instances; this is a
# ceiling of twice that. The partitions count at their own level.
cells = 28000

[limits]
# Static IR drop at most 3% per rail, shared: 2% for the top level,
# 1% inside each partition.
ir_drop_pct = 2.0

[routing]
# The top uses M1 to M7 for signals; M8 and M9 carry power only.
top_layer = "M7"
top_supply_layer = "M9"

# Core clock: 900 MHz at SS (0.63 V, 100 C) in the functional mode.
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.027]

# APB clock: 100 MHz, asynchronous to the core clock.
[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Scan shift at 100 MHz, every clock.
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Ingress (AXI4-Stream from the adjacent parser): 445 ps each way.
[[timing.port]]
name = ["in_*"]
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

# Results (valid/ready to the action block): 555 ps each way.
[[timing.port]]
name = ["res_*"]
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]

# APB3 on its own clock: 4.5 ns each way.
[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# Scan shift: every port against the 100 MHz shift clock, 40% each way.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Adjacent neighbours on every port.
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# SRAM power for IR analysis; these macros have no characterized power.
[power.macro_mw]
fakeram7_256x256 = 6.0
fakeram7_128x64 = 2.0

# Throughput: 3.6 GB/s on match-free traffic (four engines, one byte per
# cycle each at 900 MHz). The workload run prints
# 'FIGURE scan_mbytes_per_s N', N in MB/s at the 900 MHz core clock.
[[goal]]
figure = "bench_scan_mbytes_per_s"
min = 3600

# Outline at RTL freeze: the bounding box of the L-shaped die, set by the
# four partition outlines at 52% starting utilization, the 12 um channels
# and the spine. The ECO keeps this outline.
[[goal]]
figure = "die_area_um2"
max = 204000
