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

![rxe_top floorplan](runs/rxe_top_floorplan.png)

*`rxe_top` from its final GDS (run top-eco-2), drawn by
`flow/common/floorplan_picture.py`: the L-shaped die with the
neighbour's notch at the northeast, the four `rxe_engine` partitions
with their bank and history SRAMs, the two staging SRAMs of the hub in
the southwest, and the spine between the quarters, over the top's
routing in grey. The routed metal is in `runs/rxe_top_final.png`, the
placed view in `runs/rxe_top_placed.png`, and the partition in
`runs/rxe_engine_floorplan.png`.*

## Targets and measured results

Figures come from commit `6cbc164` for `rxe_engine` (run
engine-route-1, sign-off recorded in `runs/signoff.csv`, repeated whole
with SIGNOFF PASS and the same figures on the same database at commit
`de05427`) and from commit `f70cac7` for `rxe_top` (run top-eco-2 of
`runs/runs.rst`, its last whole sign-off run, recorded in
`runs/signoff.csv`). Flat timing and the scan shift simulation of the
top were run at commit `217b216` on the sign-off outputs of top-eco-2.
The SRAM views are typical-only, so timing and power that pass through
them are estimates.

| Target | Specification | rxe_engine | rxe_top |
|---|---|---|---|
| Setup at SS, 1,111 ps, 5% OCV | no violation | +103 ps, routed, sign-off | +21.1 ps routed, sign-off (top-eco-2) |
| Hold at SS and FF | no violation | +22.0 ps SS, +5.3 ps FF | -1.0 ps FF, 3 `res_ready` paths, sign-off (top-eco-2) |
| DFA loop, `rd_out` to `addr_in` | one cycle | +319 ps forward, +349 ps reverse | +319.5 ps in `u_engine3`, flat at SS with sign-off derates |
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
| Flat timing across the hierarchy | no violation | matches the engine's sign-off (engine alone) | setup, every partition crossing and SS hold pass; hold -1.0 ps at FF on the 3 `res_ready` paths that sign-off also finds |
| Scan shift through every chain | every chain | 4 chains pass (final netlist) | 8 chains of 3,725 to 3,731 flops pass (top-eco-2 netlist) |
| Outline | 21,100 and 204,000 um2 | 21,022.6 um2 | 203,793 um2 |
| Sign-off command | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF FAIL, 7 checks passed, 8 open (top-eco-2) |

## Status

`rxe_engine` is signed off: the sign-off command gives SIGNOFF PASS on
its routed database and GDS, with DRC, LVS, IR drop, power, every timing
mode and corner, equivalence, crossings, coverage and mutants.

`rxe_top` has reached GDS from the committed scripts once (run
top-eco-2), and its last whole sign-off run gave SIGNOFF FAIL with 8
checks open. The block as a whole is **not signed off**, and every miss
is listed in `signoff/pending`. Two ECO runs on the routed top followed
(top-eco-3 and top-eco-4). Neither reached GDS, so no sign-off run of
them exists, and the figures above stay those of top-eco-2.

The RTL is frozen at commit `0c357c0` (design specification, section
15). No design fault has been found since.

What is closed since top-eco-2, in the scripts:

- the ECO writes its routed database before the extraction that drops the
  router's patch shapes;
- the GDS of both levels is streamed from a DEF copy with short wire ends
  apart, so KLayout no longer joins them and drops 10 M2 pieces; the top's
  last GDS so streamed held every wire of its database;
- `scan_mode` gets a repeater every 80 um, and the ECO's slew count with
  it free fell to 2 (top-eco-3);
- the flat timing check counts the port budgets from the top's own
  registers, as sign-off does;
- the synthesis of the top maps register arrays to flops before Yosys
  reshapes them, and the top's flops follow the partition chains in each
  scan chain, so that every partition scan input keeps its RTL driver;
  on a placed trial database of these scripts, `equiv` and `rtl` proved
  every register, macro input and output. These two changes need a full
  run of the top, which has started from them in the build cache but
  has not been routed.

Open items, in `signoff/pending` and the run records:

- top port register skew (90.6 ps against 55.5 ps, top-eco-2): the output
  stage on the east edge is clocked 40 to 90 ps after the mean. A branch
  of its own in the ECO (top-eco-4) came 106 ps late, because its trial
  nets were timed without parasitics; the trials now model them, but the
  model still reads about 50 ps early against the routed branch;
- top hold at FF: -1.0 ps on three `res_ready` paths (top-eco-2); the
  swap's guard is now 5 ps, not yet through sign-off;
- top `equiv` and `rtl`, `lvs`, `drc`, `routing`, `electrical`: fixed in
  the scripts as listed above, not yet through sign-off;
- the late kit update ECO: the partition's ECO database is built with no
  FILLERxp5 (3,499 cells moved into one-site gaps, 63 hold buffers, 8,829
  nets rerouted, setup +38.6 ps and hold +8.6 ps at the new capacitance in
  the flow); its sign-off and the top's ECO are not done;
- the hand-off views of the top (`make handoff`) were not rebuilt from
  a signed-off database; the hand-off SDC files source the sign-off
  command's port budget helper, which a receiving team does not have;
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
bad input. After the vectors, four lanes run side by side (the top's
function checks, the engine's function checks and self-tests, the
engine flow, and the top's synthesis), which took 11 minutes on a clean
clone. It ends with a line `N passed, N failed`.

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
| `make build/rxe_top/reports/floorplan.png` | floorplan picture of the top from its final GDS |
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
