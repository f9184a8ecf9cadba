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
the size check counts 41,190 against its ceiling of 42,000. No layout
of the new RTL has been signed off yet (section Status), so the layout
figures below are those of release 1.0, whose top had 16 descriptors
per engine.

The tables below are those of release 1.0. Release 1.0 does not
rebuild from its commit: `make signoff` in a fresh clone of commit
`15e707e`, on another machine of the same kind, signed off both
partition builds and then stopped in the top's threshold swap with a
hold miss of -1.7 ps at FF, so the top and its ECO were never built
(record `runs/rebuild_1_0.rst`). Its signed-off databases exist only in
the build cache where they were made. Release 1.0.1 replaces it; its
tables will stand here once one `make signoff` of its commit in a
clean clone has signed off both levels of both builds (section Status).

Two builds stand: the frozen build, on the kit as installed, and the
late kit update ECO build (no sub-x1 drive, no `FILLERxp5`, wire
capacitance raised by 10% on M1 to M3 and 6% on M4 to M7). The SRAM
views are typical-only, so timing and power that pass through them are
estimates.

Every figure below comes from one `make signoff` run in a clean clone
of the repository with `build/` linked to a folder that was empty when
the clone's rebuild began (`runs/clean_rebuild.rst`, section Whole make
signoff), recorded with `--record` in `runs/signoff.csv`. The frozen
build's records are at commit `6450e0d`: `rxe_engine` (run
clean-engine, whose outputs equal those of engine-route-1 and whose
figures equal its record) and `rxe_top` (run clean-top). Report
excerpts of the top are in `runs/rxe_top_signoff_excerpts.txt`.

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
| Throughput, match-free | 3,600 MB/s | -- | 3,600 MB/s (bench workload); runs of 24 packets of 64 bytes per engine 1,924 MB/s, 3,600 MB/s on the current RTL (bench `staging`) |
| Banned cells | none after the kit update | 2,857 FILLERxp5 (banned by the update) | 3,813 FILLERxp5 (banned by the update) |
| Cells | about 24,000 and 14,000 | 34,177 synthesized, 37,433 in the final database | 38,421 synthesized, 48,283 in the final database, 48,821 signal nets routed; 44,198 synthesized on the current RTL (40,515 counted by the size check) |
| Coverage, lines and branches | 90% each | 100%, 99.0% | 99.2%, 98.3% |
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

The RTL changed after release 1.0: staging now lists 64 packets per
engine, each of which can be sent, in the order of the design
specification, section 1.2 (section Targets and measured results). The
layout of the current RTL has not been signed off. The partition, whose
RTL is unchanged, was built again from commit `4593639` in a clone with
`build/` linked to an empty folder, through its GDS, views and kit ECO,
and its sign-off runs without `--record` give SIGNOFF PASS with its
recorded figures compared and passed: `rxe_engine` 28 checks passed,
`rxe_engine_eco` 29 (the project's banned-cell check fails on the listed
2,857 `FILLERxp5` of the frozen partition).

The top of commit `6c5a3b8` is being built from that partition in a
clean clone (`runs/staging_order.rst`, section Layout). Its global route
has no overflow, setup -20.4 ps and hold -35.9 ps, both on paths from
`res_ready` that the ECO and hold stages take, and 5,138 hold buffers,
drawn in `runs/rxe_top_order_placed.png`. Its detailed route ended
with no violation after 97 minutes and no antenna violation, drawn in
`runs/rxe_top_order_routed.png`. Its ECO stage was running when this was
Its ECO stage routed with no violation but stopped on its own
guard, with setup at -38.6 ps on the `in_tkeep` ports into `u_ingress`
and hold at -73.4 ps on `res_ready` (its first start, at a 20 ps hold
margin, stopped on the repair's buffer limit). Its ECO, hold loop,
threshold swap, finish, sign-off and kit ECO are still to run. The top of the earlier staging
(`aaf3ef7`) routed with no violation and went through its ECO stage, at
setup -1.9 ps and hold -75.6 ps on `res_ready` (`runs/staging_descriptors.rst`,
section Layout of the current packets), and was left there when the RTL
changed again. Until the new top is signed off, the signed-off layouts
are those of release 1.0, whose top takes only 12 packets per engine in
staging.

Release 1.0.1, a clean rebuild of release 1.0's RTL with the flow
changes below, was not declared, and its rebuild stopped with the RTL
change; the flow changes carry over to the current build. Its record is
`runs/clean_rebuild_1_0_1.rst`. It began again from empty folders at
commit `c8bad5e`, in two clean clones side by side: the partition, the
placed top, the clock tree, the global route and the detailed route (0
violations) are identical between the two clones, byte for byte in the
DEF. In the first clone both partition builds give SIGNOFF PASS with
their recorded figures unchanged, and the frozen top is built through
its GDS at commit `ad97cfe`:

- the ECO stage's extraction reads setup -6.6 ps and hold -74.3 ps;
- the hold loop met its +7 ps target in its first pass: the repair and
  BUFx2 chains at the five endpoints that the tool's repair left under
  its margin (10 buffers, six of them in front of
  `u_result_merge/credit_return_q`, fed from `res_ready`) gave +20.0 ps
  in the session, and once every signal net was
  routed again (one run, 0 violations) the extraction read +17.3 ps,
  setup -17.2 ps;
- the threshold swap (112 cells to SLVT) ended at setup +33.4 ps, hold
  +7.9 ps and the latest port register 47.2 ps after the mean.

A sign-off run of that database (`make signoff-top`, without
`--record`) gave SIGNOFF FAIL on the `record` check alone: 28 checks
passed, and the record compares the run with release 1.0's recorded
figures (cell area 6,590.4 against 6,241.9 um2, setup +34.1 against +7.7
ps), which only a run with `--record` replaces. It is not a sign-off.
Its figures meet every aim of the design specification, section 6.6:
setup +34.1 ps at SS, hold +8.7 ps at FF (+27.8 at TT, +40.2 at SS), and
the latest port register 47.1, 47.2 and 45.4 ps after the mean at SS,
TT and FF, against the 55.5 ps bar. Flat timing across the hierarchy
passes in both modes (setup +12.4 ps at SS, hold +5.5 ps at FF inside
`u_engine0`). Its project checks pass (scan
chains and shift, floorplan, Vt share) but the listed banned-cell row
of the frozen top, now 4,430 `FILLERxp5`. The kit ECO of the top, the
one `make signoff` with `--record` and the four `--release` runs are
not done yet.

The flow of release 1.0.1 took two more changes in this rebuild
(design specification, section 6.6): a bounded BUFx2 chain by
`insert_buffer -load_pins` at each endpoint that the tool's hold repair
leaves under its margin, in both hold stages; and the frozen top's hold
pass routes every signal net again from its guide, after the
incremental route of its changed nets stopped three times on DRT-1231
once the pass's 20 ps margin had added about 5,060 buffers. The kit
ECO's hold stage still routes only its changed nets.

The top of release 1.0 did not rebuild from its commit (record
`runs/rebuild_1_0.rst`): the flow swung by 5 to 15 ps between two builds
of one commit from the ECO stage on, the hold stage repaired on
estimated wires and was not judged again after its reroute (6.0 and
12.4 ps lower once extracted in two builds), and the release closed on
7.7 ps of setup, 6.7 ps of hold at FF and 1.1 ps of port register
clock arrival at FF. The flow of release 1.0.1 changes the top's stages
as follows:

- the clock tree stage mirrors its cells in a session of its own. Run in
  the session of its repairs, the mirroring flipped 1 to 6 buffers
  differently in each of five runs from one placed database; split off,
  three runs (two by hand and one by `make` in the clean clone) gave
  identical databases (record `runs/cts_repeat.rst`);
- both tops' hold stages run in passes, each judged on its own
  extraction, until hold at SS and FF reaches +7 ps, and fail after a
  third pass that does not (`flow/common/hold_loop.sh`, self-tested in
  `make check-selftest`);
- one threshold swap for both tops (`flow/common/top_closure.tcl`)
  loads SS, TT and FF, takes port register clock arrival within 48 ps
  of the mean at every corner, setup to +12 ps at SS, under a hold guard
  of +7 ps, and writes each sign-off aim as met or not met; the ECO
  stage stops if its extraction reads setup under -30 ps;
- the kit ECO's hold stage finds the frozen `scan_in[6]` repeater by its
  connection, so it no longer adds a second one.

The margins and their derivation are in the design specification,
section 6.6. Tried on release 1.0's own databases in folders of their
own (flow figures, not sign-off; record `runs/closure_trials.rst`):
the new swap on the frozen top's hold database gave setup +14.8 ps,
hold +8.6 ps and the latest port register 30.2, 40.1 and 47.3 ps after
the mean at SS, TT and FF (release 1.0: +7.7 ps, +6.7 ps, 49.4, 52.8 and
54.4 ps); on the kit ECO's hold database setup +14.2 ps and hold +8.0 ps.
The hold loop's trial on the frozen top's ECO database repeated release
1.0's stage in its first pass (+4.0 ps extracted from +10.0 ps in the
session, under the +7 ps target); its second pass was stopped by the
out-of-memory killer beside other runs before its extraction, so the
loop has not yet been seen to meet its target. The frozen top's first
pass now repairs with a 20 ps margin.

Release 1.0 was declared at commit `3cdb095`. Its
RTL, constraints, flow and ECO scripts are those of commit `f9113c6`,
at which one `make signoff` run in a clean clone (`build/` linked to a
folder that was empty when the clone's rebuild began) built and signed
off both levels of both builds: four SIGNOFF PASS verdicts, records at
commits `6450e0d` (`rxe_top`) and `0c0cb7d` (`rxe_top_eco`), the
partition's records unchanged. The commits since then change only
records, notes, the report excerpt generator and the recipes of
project checks that `make signoff` runs (the Vt share check and the ECO
build's scan shift simulation, commit `d85930e`). The release runs
(`signoff run CONFIG --release`, each in a folder of its own) on the
same databases all give SIGNOFF PASS with the recorded figures compared
and passed: `rxe_engine` (28 checks passed) and `rxe_engine_eco` (29)
at commit `f9113c6`, `rxe_top` (29) at a tree that differs from commit
`0c0cb7d` only in records and notes, and `rxe_top_eco` (30) at commit `d96ca2d`
(`runs/clean_rebuild.rst`, section Release runs). The release runs ran
in the clean clone, which has no locked copy of the limits beside it, so
their `lock` check was not applicable. The sign-off command's `lock`
check alone (`signoff run CONFIG --only lock`), run at commit `3cdb095`
in a checkout that has the locked copy beside it, passes on all four
configurations: the limits files in `signoff/` are the locked ones,
unchanged.

Release 1.0 was signed off at both levels of both builds, on the
databases of that clean clone; the paragraphs below describe them.

`rxe_engine` is signed off, and its build repeats (the 1.0.1 clean
clone gave identical outputs and SIGNOFF PASS, 27 checks passed): the
sign-off command gives SIGNOFF PASS on
its routed database and GDS, with DRC, LVS, IR drop, power, every timing
mode and corner, equivalence, crossings, coverage and mutants, and again
with the release bars (`--release`). Its late kit update ECO also gives
SIGNOFF PASS with no banned instance, with and without the release bars.

`rxe_top` of release 1.0 was signed off on the frozen database of run
clean-top, which `make` no longer builds: SIGNOFF PASS with 28 checks passed in `make signoff`,
and SIGNOFF PASS with the release bars (`--release`, 29 checks
passed). Flat timing across its hierarchy
passes in both modes at SS and FF, and the scan shift simulation passes all 8 chains. Its
database holds 3,813 `FILLERxp5`, which the late kit update bans; the
ECO build removes them.

The top's late kit update ECO of release 1.0 was signed off too: on the
database of run clean-top-eco, which `make signoff` built on clean-top,
the sign-off command gives SIGNOFF PASS with 29 checks passed, `frozen` among them
(outline, pins, pin order, ports and logic unchanged), and SIGNOFF PASS
with the release bars (`--release`, 30 checks passed), and the project's
checks find no banned instance in its netlist or database. Flat timing
across the ECO build's hierarchy passes in both modes at SS and FF, and
the scan shift simulation of the ECO netlists passes all 8 chains.
`make handoff` in the same clone (the frozen set beside the ECO's
sign-off run, the ECO set by `make handoff-eco` after a first start was
stopped to free memory) built the hand-off sets of both builds from these
databases (22 files each: GDS,
netlist, SPEF per corner and SDC per mode of both levels, the pin order,
the limits files, and the partition's LEF and Liberty per corner), with
every SDC file read back on its delivered netlist
(`doc/integration.rst`, section 8).

Earlier sign-off runs stand in the records: the frozen top of run
top-eco-5 (SIGNOFF PASS at commit `087e619`, but flat timing failed on
it) and the top ECO of run top-kit-eco-9 (SIGNOFF PASS at commit
`40a3c7a`). Since commit `e3b4f83` the frozen top's hold stage carries
the fixes that closed flat timing (a repeater on the `scan_in[6]` wire,
clock repeaters at the far partitions' clock pins, and a derate on the
partitions during hold repair), and since commit `f3727aa` its
threshold swap takes the late clock leaves of the output stage to SLVT,
so `make` builds neither of those databases again (`runs/runs.rst`,
`runs/clean_rebuild.rst`).

The RTL was frozen at commit `0c357c0` (design specification, section
15). Four design faults have been found since. Staging took 12 packets
per engine, so runs of short packets to one engine scanned at about 1.9
GB/s where the specification gives 3.6 GB/s, which commit `1e10637`
mends. Its eight-entry pick window then hid a packet of another context
behind eight packets of a parked context, which commit `daa2e37` mends,
with three more (`78adfc8`, `b4fcabb` and `aaf3ef7`) for its timing.
The list that replaced the window could make a context's newest packet
current ahead of its older ones once the list wrapped, and fed a younger
context while a context's next packet was loaded, which commits
`65c2597`, `7bab2de` and `6c5a3b8` mend (`runs/staging_order.rst`).

Open items, in `signoff/pending` and the run records:

- the frozen databases hold `FILLERxp5` fill cells (2,857 in the
  partition; 3,813 in release 1.0's top and 4,430 in the 1.0.1 top that
  `make` builds now), which the late kit update bans; the
  banned-cell check fails on them, as listed in `signoff/pending`, and
  the ECO databases have none;
- the layout of the current RTL: the top's ECO stage and later
  stages, its kit ECO, the four sign-off runs in one `make signoff`
  with `--record`, and the four runs with `--release`, are not done. The
  ECO stage routes every signal net again, and so does a hold pass that
  changes more than 300 cells, so the frozen top takes two or three
  full detailed routes. The whole chain
  takes longer than a session of the machine (about 10 hours from an
  empty folder by the stage times of the records, since the top's
  stages and sign-off runs go one after another for memory),
  so it resumes in the clone's kept build folder, and starts again if
  that folder is lost. Two clean clones of one commit of release 1.0's
  RTL have written
  identical DEF through the top's detailed route
  (`runs/clean_rebuild_1_0_1.rst`, section Second start);
- the frozen top's first hold pass adds about 5,060 BUFx2 cells at its
  20 ps margin (the top has 53,040 cells against 48,283 in release
  1.0), and its repair reports 136 of them in its summary line;
- release 1.0's kit ECO database holds a second BUFx4 on the
  `scan_in[6]` wire beside the one that the frozen hold stage placed,
  and its frozen top's latest port register reads 54.4 ps at FF, 1.1 ps
  inside the 55.5 ps bar; the flow of release 1.0.1 fixes both, and the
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
3, 8 and 10. `TOP_HOLD_PASSES` (3) bounds the hold stage's passes on
both tops.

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
