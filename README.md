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

*`rxe_top` from its final GDS (run top-eco-5), drawn by
`flow/common/floorplan_picture.py`: the L-shaped die with the
neighbour's notch at the northeast, the four `rxe_engine` partitions
with their bank and history SRAMs, the two staging SRAMs of the hub in
the southwest, and the spine between the quarters, over the top's
routing in grey. The routed metal is in `runs/rxe_top_final.png`, the
placed view in `runs/rxe_top_placed.png`, and the partition in
`runs/rxe_engine_floorplan.png`.*

## Targets and measured results

Two builds stand: the frozen build, on the kit as installed, and the
late kit update ECO build (no sub-x1 drive, no `FILLERxp5`, wire
capacitance raised by 10% on M1 to M3 and 6% on M4 to M7). The SRAM
views are typical-only, so timing and power that pass through them are
estimates.

### Frozen build

Figures come from commit `6cbc164` for `rxe_engine` (run
engine-route-1, sign-off recorded in `runs/signoff.csv`, repeated whole
with SIGNOFF PASS and the same figures at commit `de05427`, and again
with `--release` at commit `48418d7`) and from commit `087e619` for
`rxe_top` (run top-eco-5 of `runs/runs.rst`, whole sign-off run recorded
at that commit).

| Target | Specification | rxe_engine | rxe_top |
|---|---|---|---|
| Setup at SS, 1,111 ps, 5% OCV | no violation | +103 ps, sign-off | +8.9 ps, sign-off (top-eco-5) |
| Hold at SS and FF | no violation | +22.0 ps SS, +5.3 ps FF | +25.9 ps SS, +6.4 ps FF, both modes (top-eco-5) |
| DFA loop, `rd_out` to `addr_in` | one cycle | +319 ps forward, +349 ps reverse | +319.5 ps in `u_engine3`, flat at SS with sign-off derates (top-eco-5) |
| Port budgets (ingress 445 ps, results 555 ps, APB 4.5 ns, shift 40%) | in the SDC | in the SDC | in the SDC; the `sdc` check passes (top-eco-5) |
| Port register clock arrival | within 55.5 ps of the mean | passes | 47.2 ps at SS, `clocks` passes (top-eco-5) |
| SLVT share | at most 25% | 0% | 51 cells swapped (top-eco-5), well under 1% |
| Static IR drop | 3% per rail (1% + 2%) | 0.42% of 1% | 1.88% of 2% (top-eco-5) |
| Throughput, match-free | 3,600 MB/s | -- | 3,600 MB/s (bench workload) |
| Banned cells | none after the kit update | 2,857 FILLERxp5 (banned by the update) | 3,803 FILLERxp5 (banned by the update) |
| Cells | about 24,000 and 14,000 | 34,177 synthesized, 37,291 after the tree | 38,421 synthesized, 48,685 nets routed |
| Coverage, lines and branches | 90% each | 100%, 99.0% | 99.2%, 98.3% |
| Mutants caught | 85% and 70% | 90%, 90% | passes (top-eco-5) |
| Flat timing across the hierarchy | no violation | matches the engine's sign-off (engine alone) | fails: SS setup -73.8 ps on `scan_in[6]` into `u_engine3` in the functional mode; FF hold -3.6 ps inside `u_engine3` and -3.0 ps from `u_engine1`, 19 endpoints (top-eco-5). Passes on the frozen top rebuilt with the hold stage of commit `e3b4f83` and the threshold swap of `f3727aa` (run clean-top, the flow's final files): setup +7.7 ps SS, hold +5.5 ps FF |
| Scan shift through every chain | every chain | 4 chains pass | 8 chains of 3,723 to 3,731 flops pass (top-eco-5 netlist) |
| Outline | 21,100 and 204,000 um2 | 21,022.6 um2 | 203,793 um2 |
| Sign-off command | SIGNOFF PASS | SIGNOFF PASS, also with `--release` | SIGNOFF PASS, 29 passed (top-eco-5, whole run at commit `087e619`); with `--release` SIGNOFF PASS, 30 passed (commit `bd4e2c1`) |

### Kit update ECO build

Figures come from commit `142017c` for the partition ECO (recorded as
`rxe_engine_eco`, repeated with `--release` at commit `087e619`) and
from commit `40a3c7a` for the top ECO (run top-kit-eco-9, whole sign-off
run recorded as `rxe_top_eco`, flat timing on its outputs and the scan
shift simulation of its netlist; record `runs/top_kit_eco.rst`).

| Target | Specification | rxe_engine ECO | rxe_top ECO |
|---|---|---|---|
| Setup at SS, 1,111 ps, 5% OCV | no violation | +89.7 ps | +3.3 ps |
| Hold at SS and FF | no violation | +8.55 ps FF | +26.0 ps SS, +7.1 ps FF, both modes |
| Port register clock arrival | within 55.5 ps of the mean | passes | 52.7 ps SS, 53.5 ps TT, 52.9 ps FF |
| Slew | 320 ps | passes | 316 ps worst at SS |
| Static IR drop | 3% per rail (1% + 2%) | passes | 1.89% of 2% |
| Banned cells | none | none (netlist and database) | none (netlist and database) |
| Frozen outline, pins, pin order, ports, logic | unchanged | unchanged | unchanged |
| Flat timing across the hierarchy | no violation | -- | passes: setup +3.3 ps SS, hold +7.1 ps FF, +8.6 ps inside each partition, both modes (-2.5 ps inside `u_engine3` on top-kit-eco-7, before the clock repeaters) |
| Scan shift through every chain | every chain | 4 chains pass | 8 chains of 3,723 to 3,731 flops pass (top-kit-eco-9 netlists) |
| Sign-off command | SIGNOFF PASS | SIGNOFF PASS, also with `--release` | SIGNOFF PASS, 30 passed (top-kit-eco-9, commit `40a3c7a`); with `--release` SIGNOFF PASS, 31 passed (commit `40a3c7a`) |

## Status

`rxe_engine` is signed off: the sign-off command gives SIGNOFF PASS on
its routed database and GDS, with DRC, LVS, IR drop, power, every timing
mode and corner, equivalence, crossings, coverage and mutants, and again
with the release bars (`--release`). Its late kit update ECO also gives
SIGNOFF PASS with no banned instance, with and without the release bars.
Rebuilt from a clean clone with `build/` empty, the partition's outputs
were the same as those signed off, and its sign-off gave SIGNOFF PASS
(`runs/clean_rebuild.rst`).

`rxe_top` is signed off on its frozen build: the whole sign-off run on
the database of run top-eco-5, recorded at commit `087e619`, gives
SIGNOFF PASS with 29 checks passed, and its release run (`--release`)
at commit `bd4e2c1` gives SIGNOFF PASS with 30 checks passed. The
frozen database still holds 3,803 `FILLERxp5`, which the late kit update
bans, and flat timing across its hierarchy fails (setup at SS and hold
at FF).

Since commit `e3b4f83` the frozen top's hold stage carries the fixes
that closed flat timing on the ECO build (a repeater on the `scan_in[6]`
wire, clock repeaters at the far partitions' clock pins, and a derate on
the partitions during hold repair), so `make` builds a frozen top that
differs from top-eco-5. Rebuilt so in a clean clone (run clean-top),
flat timing on the flow's final files passed in both modes. The sign-off
command's timing checks alone (`--only timing`) then failed `clocks`:
the output stage's clock branch came out later than in top-eco-5, and a
port register arrived 62.7 ps after the mean against 55.5. The frozen
threshold swap now takes the leaf clock buffers of late port registers,
and the branch's own buffers after them, to SLVT (commit `f3727aa`); on
the rebuilt GDS the eight timing checks pass, with setup +7.7 ps at SS,
hold +6.7 ps at FF and the latest port register at 54.4 ps at FF. A
whole sign-off run has not been made on it.

The top's late kit update ECO is signed off too: the whole sign-off run
on the database of run top-kit-eco-9, recorded at commit `40a3c7a`,
gives SIGNOFF PASS with 30 checks passed and no banned instance in the
netlist or the database, and flat timing across the hierarchy passes in
both modes at SS and FF. Flat timing had found hold misses at FF inside
`u_engine3` and from `u_engine1` into the merge; they came from the slow
clock edge that the top's long wires gave the far partitions' clock
pins, and from the partition's timing view, whose clock-to-output arcs
read about 11 ps late. The top's hold stage now drives those two clock
pins from a repeater next to the pin and derates the partitions' arcs
during its hold repair (`runs/top_kit_eco.rst`, section Flat hold:
causes). The ECO hand-off set of both levels is built (`make
handoff-eco`). The top ECO's release run (`--release`) on the same
database gives SIGNOFF PASS with 31 checks passed, so every sign-off
configuration of both builds now passes with the release bars.

Release 1.0 is not declared: `make signoff` has not been run whole from
a clean checkout with `build/` empty, which the release asks for.

The RTL is frozen at commit `0c357c0` (design specification, section
15). No design fault has been found since.

Open items, in `signoff/pending` and the run records:

- flat timing of the frozen build (top-eco-5): setup -73.8 ps at SS on
  `scan_in[6]` into `u_engine3`, from a 330 um wire whose slow edge the
  partition's timing view does not model, and hold at FF -3.6 ps inside
  `u_engine3` and -3.0 ps from `u_engine1`. The frozen top that `make`
  now builds passes it on the flow's files; on its sign-off outputs it
  has not run yet;
- one `make signoff` from a clean checkout with `build/` empty has not
  been run whole. A clean clone has rebuilt the partition and its ECO
  with the same outputs as those signed off, and the frozen top to GDS
  (run clean-top), and started the top's kit ECO on it. The top's clock
  tree stage does not repeat exactly (up to four cells take the other
  orientation), so a rebuilt top has to be judged on its own. Its sign-off
  runs take about four hours, the two top runs one after another, since
  two of them do not fit in the machine's memory together
  (`runs/clean_rebuild.rst`);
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
engine flow, and the top's synthesis), which took 13 minutes on a clean
clone at commit `d33df44`, beside a sign-off run. It ends with a line `N passed, N failed`.

Other targets:

| target              | result                                                      |
|---------------------|-------------------------------------------------------------|
| `make place-engine` | partition through detailed placement (`build/rxe_engine/`)  |
| `make engine-views` | abstract LEF and Liberty per corner of the partition        |
| `make place-top`    | top level through detailed placement (`build/rxe_top/`)     |
| `make final-engine` | partition routed, filled and streamed to GDS                |
| `make final-top`    | top routed, ECO, hold stage, SLVT swap, filled and streamed to GDS |
| `make handoff`      | hand-off sets (GDS, netlist, SPEF per corner, SDC per mode, pin order, limits; LEF and Liberty of the partition) of the frozen and ECO builds |
| `make eco-engine`, `make eco-kit-top` | late kit update ECO of the partition and of the top |
| `make flat-timing`  | flat timing of the block from both levels' sign-off outputs |
| `make build/rxe_top/reports/floorplan.png` | floorplan picture of the top from its final GDS |
| `make signoff`      | every level rebuilt and judged, with the project checks     |
| `make checks`       | floorplan, Vt share, banned-cell and scan checks            |

`build/` holds every product and can be a link to a cache folder. Each
stage is redone when the content of its inputs changes. Thread counts
are pinned per stage (`TOP_THREADS`, `TOP_ROUTE_THREADS`,
`TOP_ECO_THREADS`, `TOP_FINAL_THREADS`, `ENGINE_THREADS`, `ECO_THREADS`,
`ECO_TOP_THREADS`) to those of the runs that made the recorded
databases.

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
