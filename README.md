# Bukavu-RXE

Bukavu-RXE is the reverse-scan regex match-bounds engine of a DPI
coprocessor. Packets arrive on a 128-bit AXI4-Stream port, are staged by
flow, and are scanned by four match engine partitions (`rxe_engine`). A
forward DFA pass finds each match end, a reverse DFA pass walks the
buffered bytes back to the leftmost start, and an anchored pass records
capture offsets. Match records leave on a 64-bit valid/ready port, and
tables are loaded over APB3. The block is implemented on ASAP7 at
900 MHz as `rxe_top` with four `rxe_engine` partitions and 23 SRAM
macros.

![rxe_top final](runs/rxe_top_final.png)

*`rxe_top` routed and filled (run top-eco-2), M2 to M7 shown: the
L-shaped die with the neighbour's notch at the northeast, `u_engine0`
and `u_engine1` in the northwest quarter, `u_engine2` and `u_engine3`
mirrored in the southeast, the hub with the two staging SRAMs in the
southwest and the spine between the quarters. The placed view is in
`runs/rxe_top_placed.png`.*

## Targets and measured results

Figures come from commit `6cbc164` for `rxe_engine` (sign-off run
recorded in `runs/signoff.csv`, repeated with SIGNOFF PASS on the same
database at commit `3eda255`) and from commit `f70cac7` for `rxe_top`
(run top-eco-2 of `runs/runs.rst`, its first whole sign-off run,
recorded in `runs/signoff.csv`). The SRAM views are typical-only, so
timing and power that pass through them are estimates.

| Target | Specification | rxe_engine | rxe_top |
|---|---|---|---|
| Setup at SS, 1,111 ps, 5% OCV | no violation | +103 ps, routed, sign-off | +21.1 ps routed, sign-off (top-eco-2) |
| Hold at SS and FF | no violation | +22.0 ps SS, +5.3 ps FF | -1.0 ps FF, 3 `res_ready` paths, sign-off (top-eco-2) |
| DFA loop, `rd_out` to `addr_in` | one cycle | +319 ps forward, +349 ps reverse | -- |
| Ingress port budget | 445 ps each way | -- | in the SDC; the `sdc` check passes (top-eco-2) |
| Results port budget | 555 ps each way | -- | in the SDC; the `sdc` check passes (top-eco-2) |
| APB port budget | 4.5 ns each way | -- | in the SDC; the `sdc` check passes (top-eco-2) |
| SLVT share | at most 25% | 0% | 0.1% (71 cells), block 0.04% |
| Static IR drop | 3% per rail (1% + 2%) | 0.42% of 1% | 1.72% VDD, 1.88% VSS of 2% |
| Throughput, match-free | 3,600 MB/s | -- | 3,600 MB/s (bench workload) |
| Banned cells after the ECO | none | synthesized 0; frozen database has 2,857 FILLERxp5 | synthesized 0; final database has 3,765 FILLERxp5 |
| Cells | about 24,000 and 14,000 | 34,177 synthesized, 37,291 after the tree | 38,720 synthesized, 47,062 after the tree |
| Coverage, lines and branches | 90% each | 100%, 99.0% | 99.2%, 98.3% |
| Mutants caught | 85% and 70% | 90%, 90% | 86.7%, 90% |
| Flat timing across the hierarchy | no violation | matches the engine's sign-off (engine alone) | setup and partition crossings pass; port hold -7.7 ps SS, -21.0 ps FF against an engine-weighted clock mean (see open items) |
| Scan shift through every chain | every chain | 4 chains pass (final netlist) | 8 chains pass (top-cts-3 database) |
| Sign-off command | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF FAIL, 7 checks passed, 8 open (top-eco-2) |

## Status

`rxe_engine` is signed off: the sign-off command gives SIGNOFF PASS on
its routed database and GDS, with DRC, LVS, IR drop, power, every timing
mode and corner, equivalence, crossings, coverage and mutants.

`rxe_top` has reached GDS from the committed scripts. Its ECO stage
buffered `scan_mode`, repaired slew, setup and hold on the routed
database and routed the whole top again with no DRC or antenna
violation, and a last stage swapped 71 RVT cells to SLVT on the worst
setup paths without touching a wire (run top-eco-2). Its first whole
sign-off run gave SIGNOFF FAIL: 13 checks failed only on pending rows that had nothing left to hold, which are now removed, and 8 checks are open. The block as a whole is
**not signed off**, and every miss is listed in `signoff/pending`.

The RTL is frozen at commit `0c357c0` (design specification, section 15): the
clock trees and routing of both levels called for no RTL change.

Open items, in `signoff/pending` and the run records:

- top router patches: the ECO wrote its database after extraction, which
  drops the router's patch shapes, so the routing check counts 27,501
  Min_Area misses on M2; the scripts now write the database first, but
  the ECO has not been rerun;
- top DRC: 10 M2 wires of the database are lost from the GDS, where
  KLayout's DEF reader joins paths with short-edged end segments, and the
  deck finds V1 enclosure and M2 and M3 corner spacing markers (37,712
  V1.M2.EN.2 on a fifth of the die) that the partition does not have,
  most likely from the same lost patches;
- top `rtl`: 339 registers' next states differ from the RTL and 1,096
  have no partner, although the final netlist is proved equal to the
  synthesized one and passes the bench from random starts; not yet
  explained;
- flat timing of the block (`make flat-timing`, run top-eco-2): setup and
  every partition crossing pass, but port hold misses by 21.0 ps at FF,
  because its port budgets count from a clock mean that includes the
  engines' registers, unlike sign-off; the script must take the top's
  own mean;
- top port register skew: the east result registers are clocked 90.6 ps
  after the mean of the top's registers, against 55.5 ps, because the
  tree reaches them through 230 um of repair-buffered wire; it needs a
  rebuilt clock tree and route;
- top hold at FF: -1.0 ps on three `res_ready` paths after the SLVT
  swap, and 1.98 ns slew on the `scan_mode` net, which the ECO buffered
  at its pin only;
- the hand-off views of the top (`make handoff`) were not rebuilt from
  this database at the time of writing;
- the late kit update ECO at both levels (banned drives, the 10% and 6%
  wire capacitance increases), and with it the 2,857 FILLERxp5 cells of
  the frozen partition (the top's fill has 3,765 more);
- the engine is 55% above its planned cell count after its tree at
  `CONTEXTS` 4, the smallest accepted value, and the block is near
  196,000 instances against the 110,000 planned (design specification,
  section 13);
- twelve surviving mutants, each studied and explained in the bench notes
  (`tb/README.rst`, section 6), with no test at the pins that shows them;
- neither SDC limits the slew on clock paths, so no project clock-slew
  script exists; the kit's Liberty limits and the sign-off command's
  clock slew bar apply.

## Tools

The project needs the machine's `signoff` command, which is its
sign-off: only a `SIGNOFF PASS` of that command is signed off. It also
uses OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, Yosys
(with `read_slang`), Verilator 5, Icarus Verilog, KLayout and Python 3
(standard library only). `.ci/run` checks that they are present and
installs the Debian packages that can fill a gap.

## Building and testing

The test command is

    make ci

which `.ci/run` calls. It regenerates the test vectors and compares them
with the committed ones, runs the sign-off command's lock, design, bench,
coverage and mutant checks at both levels, elaborates and runs the engine bench
at 4, 12 and 16 contexts, runs the four-state reset check, takes the
partition through global placement with the flow's own checks, runs the
sign-off command's early checks on the placed partition and on the
top's synthesized netlist, runs the floorplan, scan and banned-cell
checks, and shows each project check (flat timing too) failing on its
bad input. It ends
with a line `N passed, N failed`.

Other targets:

| target              | result                                                      |
|---------------------|-------------------------------------------------------------|
| `make place-engine` | partition through detailed placement (`build/rxe_engine/`)  |
| `make engine-views` | abstract LEF and Liberty per corner of the partition        |
| `make place-top`    | top level through detailed placement (`build/rxe_top/`)     |
| `make final-engine` | partition routed, filled and streamed to GDS                |
| `make final-top`    | top routed, ECO, SLVT swap, filled and streamed to GDS      |
| `make handoff`      | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels     |
| `make flat-timing`  | flat timing of the block from both levels' sign-off outputs |
| `make signoff`      | every level rebuilt and judged, with the project checks     |
| `make checks`       | floorplan, Vt share, banned-cell and scan checks            |

`build/` holds every product and can be a link to a cache folder. Each
stage is redone when the content of its inputs changes.

## Layout of the repository

| folder        | content                                                        |
|---------------|----------------------------------------------------------------|
| `doc/`        | design specification, interface specification, review table    |
| `rtl/`        | SystemVerilog: `common/` wrappers, `engine/`, `top/`, `models/` |
| `tb/`         | top and engine testbenches, four-state reset bench             |
| `model/`      | table compiler, reference model and vector generator           |
| `tests/`      | generated vectors (`cases/`), four-state check, context runs   |
| `constraints/`| SDC by level and mode                                          |
| `flow/`       | synthesis settings and the Tcl stages of both levels           |
| `checks/`     | the project's own checks and their targets                     |
| `signoff/`    | sign-off configurations, locked limits, open items             |
| `runs/`       | run table, run records, layout pictures                        |
