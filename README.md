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

![rxe_top placed](runs/rxe_top_placed.png)

*`rxe_top` after detailed placement (run top-place-4): the L-shaped die
with the neighbour's notch at the northeast, `u_engine0` and `u_engine1`
in the northwest quarter, `u_engine2` and `u_engine3` mirrored in the
southeast, the hub with the two staging SRAMs in the southwest and the
output stage at the east end of the spine.*

## Targets and measured results

Figures come from commit `6cbc164` for `rxe_engine` (sign-off run
recorded in `runs/signoff.csv`, repeated with SIGNOFF PASS on the same
database at commit `3eda255`) and from commit `3eda255` for `rxe_top`
(runs top-cts-3 and top-route-1 of `runs/runs.rst`; the route scripts
landed at commit `fcce533`). The SRAM views are typical-only, so
timing and power that pass through them are estimates.

| Target | Specification | rxe_engine | rxe_top |
|---|---|---|---|
| Setup at SS, 1,111 ps, 5% OCV | no violation | +103 ps, routed, sign-off | -5.4 ps routed, flow extraction (top-route-1) |
| Hold at SS and FF | no violation | +22.0 ps SS, +5.3 ps FF | -9.9 ps FF routed, flow extraction (top-route-1) |
| DFA loop, `rd_out` to `addr_in` | one cycle | +319 ps forward, +349 ps reverse | -- |
| Ingress port budget | 445 ps each way | -- | in the SDC; judged by the early check |
| Results port budget | 555 ps each way | -- | in the SDC; judged by the early check |
| APB port budget | 4.5 ns each way | -- | in the SDC; judged by the early check |
| SLVT share | at most 25% | 0% | 0% (global route) |
| Static IR drop | 3% per rail (1% + 2%) | 0.42% of 1% | not run |
| Throughput, match-free | 3,600 MB/s | -- | 3,600 MB/s (bench workload) |
| Banned cells after the ECO | none | synthesized 0; frozen database has 2,857 FILLERxp5 | synthesized 0 |
| Cells | about 24,000 and 14,000 | 34,177 synthesized, 37,291 after the tree | 38,720 synthesized, 47,062 after the tree |
| Coverage, lines and branches | 90% each | 100%, 99.0% | 99.2%, 98.3% |
| Mutants caught | 85% and 70% | 90%, 90% | 86.7%, 85% |
| Flat timing across the hierarchy | no violation | matches the engine's sign-off (engine alone) | not run: no routed top |
| Scan shift through every chain | every chain | 4 chains pass (final netlist) | 8 chains pass (top-cts-3 database) |
| Sign-off command | SIGNOFF PASS | SIGNOFF PASS | not run whole |

## Status

`rxe_engine` is signed off: the sign-off command gives SIGNOFF PASS on
its routed database and GDS, with DRC, LVS, IR drop, power, every timing
mode and corner, equivalence, crossings, coverage and mutants.

`rxe_top` met setup after its clock tree (run top-cts-3) and reached
global route with no overflow and setup within 14 ps. Its first detailed
route (run top-route-1) ended with no DRC or antenna violation, and
routed timing missed by 5.4 ps of setup and 9.9 ps of hold. The ECO
stage repaired both (9 resized cells, 55 hold buffers), but its
incremental route restarted as a full reroute and was stopped. The top
has no GDS yet, so the block as a whole is **not signed off**, and
every check that needs the routed top is listed in `signoff/pending`.

The RTL is frozen at commit `0c357c0` (design specification, section 15): the
clock trees and routing of both levels called for no RTL change.

Open items, in `signoff/pending` and the run records:

- the top's ECO (an incremental route that keeps to the changed nets),
  fill, GDS and whole sign-off run, and
  with them the flat timing of the block (`make flat-timing`, which has
  run on the engine alone);
- the late kit update ECO at both levels (banned drives, the 10% and 6%
  wire capacitance increases), and with it the 2,857 FILLERxp5 cells of
  the frozen partition;
- the engine is 55% above its planned cell count after its tree at
  `CONTEXTS` 4, the smallest accepted value, and the block is near
  196,000 instances against the 110,000 planned (design specification,
  section 13);
- the top GDS merge adds the shapes of every standard cell that the
  engine's GDS also holds a second time on the same place (seen on a
  trial database); the geometry is equal, and no sign-off run has read
  such a GDS yet;
- surviving mutants: the top's scanned-byte step during reset and the
  first stage of the APB reset synchronizer cannot be seen at the pins
  under the interface's rules (16-cycle minimum reset, a release latency
  bounded only from above); the top's `found` = 0 case on engine 0 wants
  new vectors, and the engine run's five survivors have not been
  studied;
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
| `make final-top`    | top routed, ECO, filled and streamed to GDS                 |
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
