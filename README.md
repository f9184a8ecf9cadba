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

*`rxe_top` from its final GDS (run clean-top, the frozen top rebuilt
from a clean checkout), drawn by `flow/common/floorplan_picture.py`: the
L-shaped die with the neighbour's notch at the northeast, the four
`rxe_engine` partitions with their bank and history SRAMs, the two
staging SRAMs of the hub in the southwest, and the spine between the
quarters, over the top's routing in grey. The routed metal of the same
GDS is in `runs/rxe_top_final.png`, the placed view in
`runs/rxe_top_placed.png` (top-place-4), and the partition in
`runs/rxe_engine_floorplan.png`.*

## Targets and measured results

The RTL has changed since release 1.0 (design specification, sections
1.2, 4.4 and 15). Staging lists 64 packets per engine, where it took 12,
and every one of them can be sent, one current packet per context at a
time, in the order of section 1.2. Runs of 64-byte packets to one
engine hold 3.6 GB/s, on one flow per run as well as on many (bench
`staging`, two segments with the 3,600 MB/s bar, and 3,840 bytes taken
by one engine while paused), and traffic in which a parked context
holds the oldest packets of its engine scans at 3,359 MB/s (bench
`context_order`, bar 2,650 MB/s), in `runs/staging_descriptors.rst` and
`runs/staging_order.rst`. The top synthesizes to 44,841 cells, of which
the size check counts 41,190 against its ceiling of 42,000.

The last signed-off layout is release 1.0's (declared at commit
`3cdb095`, records at `6450e0d` for `rxe_top` and `0c0cb7d` for
`rxe_top_eco`), whose staging takes only 12 packets per engine: runs of
64-byte packets to one engine scan at 1,924 MB/s on it. The tables
below are release 1.0's. No layout of the current RTL has been signed
off; the section Status gives the furthest one and where it stopped.

Two builds stand: the frozen build, on the kit as installed, and the
late kit update ECO build (no sub-x1 drive, no `FILLERxp5`, wire
capacitance raised by 10% on M1 to M3 and 6% on M4 to M7). The SRAM
views are typical-only, so timing and power that pass through them are
estimates.

Every figure below comes from one `make signoff` run in a clean clone
of release 1.0's commit `f9113c6` with `build/` linked to a folder that
was empty when the clone's rebuild began (`runs/clean_rebuild.rst`,
section Whole make signoff), recorded with `--record` in
`runs/signoff.csv`. The frozen build's records are at commit `6450e0d`:
`rxe_engine` (run clean-engine, whose outputs equal those of
engine-route-1 and whose figures equal its record) and `rxe_top` (run
clean-top). Report excerpts of the top are in
`runs/rxe_top_signoff_excerpts.txt`. Release 1.0 did not rebuild from
its commit on another machine (record `runs/rebuild_1_0.rst`); its
signed-off databases existed only in the build cache where they were
made.

### Frozen build

| Target | Specification | rxe_engine | rxe_top |
|---|---|---|---|
| Setup at SS, 1,111 ps, 5% OCV | no violation | +103 ps | +7.7 ps (`u_staging` to `u_distributor`) |
| Hold at SS and FF | no violation | +22.0 ps SS, +5.3 ps FF | +26.4 ps SS, +6.7 ps FF (`res_ready` into the merge), both modes |
| DFA loop, `rd_out` to `addr_in` | one cycle | +319 ps forward, +349 ps reverse | +319.5 ps in `u_engine3`, flat at SS with sign-off derates |
| Port budgets (ingress 445 ps, results 555 ps, APB 4.5 ns, shift 40%) | in the SDC | in the SDC | in the SDC; the `sdc` check passes |
| Port register clock arrival | within 55.5 ps of the mean | 11.7 ps at SS | 49.4 ps SS, 52.8 ps TT, 54.4 ps FF |
| SLVT share | at most 25% | 0% | 0.2% (118 of 48,283 cells), 0.1% of the block |
| Static IR drop | 3% per rail (1% + 2%) | 0.42% of 1% | 1.88% of 2% (VSS), 1.72% (VDD) |
| Throughput, match-free | 3,600 MB/s | -- | 3,600 MB/s on the bench workload; 1,924 MB/s on runs of 24 packets of 64 bytes per engine (bench `staging`), a miss: release 1.0's staging takes 12 packets per engine. The current RTL, not yet signed off as a layout, gives 3,600 MB/s on those runs |
| Banned cells | none after the kit update | 2,857 FILLERxp5 (banned by the update) | 3,813 FILLERxp5 (banned by the update) |
| Cells | about 24,000 and 14,000 | 34,177 synthesized, 37,433 in the final database | 38,421 synthesized, 48,283 in the final database, 48,821 signal nets routed; 44,841 synthesized on the current RTL (41,190 counted by the size check) |
| Coverage, lines and branches | 90% each | 100%, 99.0% | 99.2%, 98.3%; 99.3%, 98.4% on the current RTL |
| Mutants caught | 85% and 70% | 90%, 90% | 86.7% (26 of 30), 90% of control; the same on the current RTL |
| Flat timing across the hierarchy | no violation | matches the engine's sign-off (engine alone) | passes in both modes: setup +7.7 ps SS, hold +5.5 ps FF (inside each partition) |
| Scan shift through every chain | every chain | 4 chains pass | 8 chains of 3,723 to 3,731 flops pass |
| Outline | 21,100 and 204,000 um2 | 21,022.6 um2 | 203,793 um2 |
| Sign-off command | SIGNOFF PASS | SIGNOFF PASS, 27 passed; with `--release` SIGNOFF PASS, 28 passed | SIGNOFF PASS, 28 passed; with `--release` SIGNOFF PASS, 29 passed |

### Kit update ECO build

The partition ECO (run clean-engine-eco, whose views equal those
recorded as `rxe_engine_eco` at commit `142017c`, and whose figures
the run recorded again unchanged) and the top ECO (run clean-top-eco,
recorded at commit `0c0cb7d`) come from the same `make signoff` run.
Report excerpts of the top ECO are in
`runs/rxe_top_eco_signoff_excerpts.txt`.

| Target | Specification | rxe_engine ECO | rxe_top ECO |
|---|---|---|---|
| Setup at SS, 1,111 ps, 5% OCV | no violation | +89.7 ps | +3.5 ps (`u_staging` to `u_distributor`) |
| Hold at SS and FF | no violation | +26.7 ps SS, +8.55 ps FF | +25.5 ps SS, +8.0 ps FF, both modes |
| Port register clock arrival | within 55.5 ps of the mean | 12.2 ps at SS | 36.0 ps SS, 39.3 ps TT, 40.4 ps FF |
| Slew | 320 ps | 298.6 ps worst at SS | 319.1 ps worst at SS |
| Static IR drop | 3% per rail (1% + 2%) | 0.43% of 1% | 1.89% of 2% (VSS), 1.72% (VDD) |
| SLVT share | at most 25% | 0% | 0.4% (184 of 48,322 cells), 0.1% of the block |
| Banned cells | none | none (netlist and database) | none (netlist and database) |
| Frozen outline, pins, pin order, ports, logic | unchanged | unchanged (`frozen` check) | unchanged (`frozen` check) |
| Flat timing across the hierarchy | no violation | -- | passes in both modes: setup +3.5 ps SS, hold +8.0 ps FF (+8.6 ps inside each partition); DFA loop +302.1 ps in `u_engine3` |
| Scan shift through every chain | every chain | 4 chains pass | 8 chains of 3,723 to 3,731 flops pass (ECO netlists of both levels) |
| Sign-off command | SIGNOFF PASS | SIGNOFF PASS, 28 passed; with `--release` SIGNOFF PASS, 29 passed | SIGNOFF PASS, 29 passed; with `--release` SIGNOFF PASS, 30 passed (record compared and passed) |

## Status

### Current RTL

The RTL is that of commit `6c5a3b8`, unchanged since. The sign-off
command's function checks (`lock`, `design`, `bench`, `coverage`,
`mutants`; `signoff run signoff/rxe_top.toml --only ...`) pass on it at
commit `56348cc`, and `.ci/run` with an empty `HOME` in a fresh clone
passed at commit `ac5f708` (15 passed, 9.7 minutes).

Its layout was built from empty folders on 2026-12-30 (run record
`runs/staging_order.rst`, sections 6 and 7):

- the partition, whose RTL is that of release 1.0, and its kit ECO, in
  the working checkout at commit `a248e61`. `make signoff-engine` and
  `make signoff-engine-eco` with `--record` give SIGNOFF PASS (28 and 29
  checks passed) with figures equal to those recorded, so
  `runs/signoff.csv` did not change; the project checks pass but the
  listed banned-cell row of the frozen partition;
- the top, in a clean clone whose stages from the clock tree on ran at
  commit `380a19a` and then `8f862d8`: placed setup +1.0 ps at SS; the
  clock tree with the two far register leaves moved onto near branches
  (design specification, section 9); global route with no overflow,
  setup -3.8 ps and hold -66.2 ps; detailed route with 0 violations and
  no antenna violation; the ECO stage, after its whole reroute (0
  violations), at setup -19.1 ps (`u_staging` to `release_q`) and hold
  -87.3 ps (`res_ready` into the output stage); the hold loop met its
  +7 ps target in its first pass (6,714 hold buffers at its 20 ps
  margin, every signal net routed again with 0 violations; extracted
  hold +12.9 ps, setup -28.0 ps); the threshold swap (148 cells to SLVT)
  ended at setup +12.4 ps at SS, hold +10.1 ps and the latest port
  register 47.2 ps after the mean (FF), every aim of the design
  specification, section 6.6, met on the flow's extraction; then fill,
  final database and GDS (`runs/rxe_top_order_final.png`). The verdict
  of its sign-off run was not read before the build folders were lost.

A `make signoff` of commit `564e3e8` from a clean checkout failed on
items outside the pending list (`runs/staging_order.rst`, section 8):
the `clocks` check of both top levels (85.8 ps of slew at TT at flops
behind the staging lists' entry gates, against 60 ps; 86.7 ps after the
kit ECO), the `electrical` check of `rxe_top_eco` (one pin at 335.6 ps
at SS, against 320 ps) and the `record` check of both top levels, whose
recorded figures are release 1.0's (cell area, synthesized cells and
timed endpoints of the current RTL are 35%, 17% and 50% higher).
Commits `c3f93c5` and `855bc37` change the flow for the first two: the
frozen top's ECO stage and the hold stages of both tops split each
entry-gate clock net whose worst flop reads more than 64 ps at SS on
the routed extraction, each half on a BUFx12f, and the slew repairs of
both tops' closing stages act at 90% of the limit.
The record can only be renewed by a whole sign-off run with `--record`
of each top level that passes.

The chain was built again from empty folders on 2026-12-31 in the
working checkout (`runs/staging_order.rst`, section 8): the partition
and its kit ECO, whose sign-off runs give SIGNOFF PASS (29 and 30
checks passed; the project checks pass but the listed banned-cell row
of the frozen partition), and the top through its detailed route (0
violations, 539,151 um of wire). On its routed extraction the ECO stage
read the entry gates' worst flop at 90.1 ps at SS and split 131 of the
256 gated nets with 262 BUFx12f cells; after its whole reroute 47
register clock pins still read over 60 ps at TT, behind gates with a
tree delay buffer on their nets. The hold loop, which splits those too
since commit `855bc37`, split 37 nets in its first pass and 3 and 1 in
the next two, and its passes' extractions read the entry gates' worst
flop at 64.9 and 65.3 ps at SS (about 45 to 53 ps at TT by the ratios
read on the global route), against 107.7 ps before it. Extracted hold
was +1.3 ps after the first pass and +3.2 ps after the second, under
the +7 ps target, and +19.9 ps after the third, which met it, with
setup at -32.9 ps for the threshold swap after the loop to take back;
the swap was running when this was written. Commit `9a97862` allows a
fourth pass and keeps the finished passes of a build for its next run. Whether the `clocks` check passes is open
until the top is signed off.

Not done for the current RTL: a SIGNOFF PASS of `rxe_top` and of
`rxe_top_eco`, and with them new `record` figures in
`runs/signoff.csv`; the top's late kit update ECO on this build; one
`make signoff` of all four levels with `--record`, the four runs with
`--release`, and the hand-off sets.

### Release 1.0

Release 1.0 was declared at commit `3cdb095`. Its RTL, constraints,
flow and ECO scripts are those of commit `f9113c6`, at which one `make
signoff` run in a clean clone (`build/` linked to a folder that was
empty when the clone's rebuild began) built and signed off both levels
of both builds: four SIGNOFF PASS verdicts, records at commits
`6450e0d` (`rxe_top`) and `0c0cb7d` (`rxe_top_eco`), the partition's
records unchanged. The release runs (`signoff run CONFIG --release`,
each in a folder of its own) on the same databases all give SIGNOFF
PASS with the recorded figures compared and passed: `rxe_engine` (28
checks passed), `rxe_engine_eco` (29), `rxe_top` (29) and `rxe_top_eco`
(30) (`runs/clean_rebuild.rst`, section Release runs). They ran in the
clean clone, which has no locked copy of the limits beside it, so their
`lock` check was not applicable; the `lock` check alone, run at commit
`3cdb095` beside the locked copy, passes on all four configurations.
Flat timing across the hierarchy passes in both modes at SS and FF for
both builds, and the scan shift simulation passes all 8 chains of each.
The frozen databases hold `FILLERxp5` fill cells, which the late kit
update bans; the ECO databases have none. `make handoff` in the same
clone built the hand-off sets of both builds (`doc/integration.rst`,
section 8). Release 1.0 did not rebuild from its commit on another
machine (record `runs/rebuild_1_0.rst`), and its databases existed only
in the build cache where they were made.

Release 1.0.1, a clean rebuild of release 1.0's RTL with flow changes
for repeatable closure (the clock tree's mirroring in a session of its
own, the hold loop judged on each pass's extraction, one threshold swap
for both tops; design specification, section 6.6), was not declared.
Its frozen top reached a sign-off run that failed only on the `record`
check, which compares with release 1.0's figures, and the rebuild
stopped when the RTL changed (record `runs/clean_rebuild_1_0_1.rst`).
Its flow changes carry over to the current build.

Four design faults have been found since the RTL was frozen at commit
`0c357c0` (design specification, section 15). Staging took 12 packets
per engine, so runs of short packets to one engine scanned at about 1.9
GB/s where the specification gives 3.6 GB/s, which commit `1e10637`
mends. Its eight-entry pick window then hid a packet of another context
behind eight packets of a parked context, which commit `daa2e37` mends,
with three more (`78adfc8`, `b4fcabb` and `aaf3ef7`) for its timing.
The list that replaced the window could make a context's newest packet
current ahead of its older ones once the list wrapped, and fed a younger
context while a context's next packet was loaded, which commits
`65c2597`, `7bab2de` and `6c5a3b8` mend (`runs/staging_order.rst`).
Release 1.0's signed-off layout holds the first fault.

### Open items

In `signoff/pending` and the run records:

- the layout and sign-off of the current RTL (section Current RTL). The
  chain from empty folders took about 5 hours 40 minutes on this
  machine through the top's final GDS, with two restarts of the top's
  stages (from the clock tree, and of the hold loop), and the build
  folders have not always reached the next session's machine;
- the frozen databases hold `FILLERxp5` fill cells (2,857 in the
  partition, 3,813 in release 1.0's top), which the late kit update
  bans; the banned-cell check fails on them, as listed in
  `signoff/pending`, and the ECO databases have none;
- the frozen top's first hold pass adds thousands of BUFx2 cells at its
  20 ps margin (about 5,060 in the 1.0.1 rebuild, 6,714 on the current
  RTL), and then routes every signal net again; on the build of
  2026-12-31 its first two passes each routed every signal net again
  (about 75 minutes each) and left extracted hold at +1.3 and +3.2 ps,
  under the +7 ps target, because a pass that splits gated clock nets
  moves their flops' clock edges after its repair;
- release 1.0's kit ECO database holds a second BUFx4 on the
  `scan_in[6]` wire beside the one that the frozen hold stage placed,
  and its frozen top's latest port register reads 54.4 ps at FF, 1.1 ps
  inside the 55.5 ps bar; the current flow fixes both, and the
  databases of release 1.0 stay as they were signed off;
- two top sign-off runs do not fit in the machine's memory beside each
  other and a third top run, and the out-of-memory killer stopped both
  top release runs of release 1.0 once (`runs/clean_rebuild.rst`);
- the engine is 55% above its planned cell count after its tree at
  `CONTEXTS` 4, the smallest accepted value, and the block is near
  196,000 instances against the 110,000 planned (design specification,
  section 13);
- the top bench's order segment in `short_packets` no longer reaches
  the staging sweep's threshold once the loading mark is in; the staging
  order bench (`tests/staging`) does, and fails without it
  (`tests/cases/README.rst`, section 7, lists the limits of the three
  order checks);
- twelve surviving mutants, each studied and explained in the bench notes
  (`tb/README.rst`, section 6), with no test at the pins that shows them;
- neither SDC limits the slew on clock paths; the kit's Liberty limits
  and the sign-off command's clock slew bar (60 ps at TT) apply, and the
  frozen top's ECO stage splits entry-gate clock nets on its routed
  extraction at SS, whose guard stands for the TT bar by the ratios read
  on one global route (`runs/staging_order.rst`, section 8);
- every ECO step of the frozen top's flow (the output stage's clock
  branch, the `scan_mode` repeaters and the `scan_in[6]` repeater in
  the ECO stage, the partition clock repeaters of the hold stage, which
  added three, and the threshold swap) acted on the current layout, so
  no ECO script has been set aside; the hold stage's chains added no
  buffer on it and stay for the kit ECO and later builds.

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
checks, and shows each project check (flat timing and the hold loop
too) failing on its bad input. After the vectors, four lanes run side by side (the top's
function checks, the engine's function checks and self-tests, the
engine flow, and the top's synthesis), which took 10 minutes on a clean
clone at commit `db1c3bb`, with an empty `HOME`, beside the detailed
route of a top. It ends with a line `N passed, N failed`.

Other targets:

| target              | result                                                      |
|---------------------|-------------------------------------------------------------|
| `make place-engine` | partition through detailed placement (`build/rxe_engine/`)  |
| `make engine-views` | abstract LEF and Liberty per corner of the partition        |
| `make place-top`    | top level through detailed placement (`build/rxe_top/`)     |
| `make final-engine` | partition routed, filled and streamed to GDS                |
| `make final-top`    | top routed, ECO, hold stage in passes until its extraction meets the margin, SLVT swap, filled and streamed to GDS |
| `make handoff`      | hand-off sets (GDS, netlist, SPEF per corner, SDC per mode, pin order, limits; LEF and Liberty of the partition) of the frozen and ECO builds |
| `make eco-engine`, `make eco-kit-top` | late kit update ECO of the partition and of the top |
| `make flat-timing`  | flat timing of the block from both levels' sign-off outputs |
| `make build/rxe_top/reports/floorplan.png` | floorplan picture of the top from its final GDS |
| `make signoff`      | every level of both builds rebuilt and judged, with the project checks (floorplan, banned cells, Vt share, scan shift, flat timing) |
| `make checks`       | floorplan, Vt share, banned-cell and scan checks            |

`build/` holds every product and can be a link to a cache folder. Each
stage is redone when the content of its inputs changes. Thread counts
are pinned per stage (`TOP_THREADS` 8, `TOP_ROUTE_THREADS` 12,
`TOP_ECO_THREADS` 12, `TOP_FINAL_THREADS` 12, `ENGINE_THREADS` 8,
`ECO_THREADS` 3, `ECO_TOP_THREADS` 8), so that a rebuild repeats its
runs; release 1.0's databases were made with the top's first three at
3, 8 and 10. `TOP_HOLD_PASSES` (4) bounds the hold stage's passes on
both tops; a pass whose stage hash and stamp match is taken from an
earlier run instead of run again (`flow/common/hold_loop.sh`).

## Layout of the repository

| folder        | content                                                        |
|---------------|----------------------------------------------------------------|
| `doc/`        | design specification, interface specification, review table    |
| `rtl/`        | SystemVerilog: `common/` wrappers, `engine/`, `top/`, `models/` |
| `tb/`         | top and engine testbenches, four-state reset bench             |
| `model/`      | table compiler, reference model and vector generator           |
| `tests/`      | generated vectors (`cases/`), four-state check, staging order bench, context runs |
| `constraints/`| SDC by level and mode                                          |
| `flow/`       | synthesis settings and the Tcl stages of both levels           |
| `checks/`     | the project's own checks and their targets                     |
| `signoff/`    | sign-off configurations, locked limits, open items             |
| `runs/`       | run table, run records, layout pictures                        |
