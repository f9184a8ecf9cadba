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

![rxe_engine placed](runs/rxe_engine_placed.png)

*`rxe_engine` after detailed placement (run record
`runs/engine_place_1.rst`): forward banks top left, reverse banks bottom
left, the loop logic between each pair, history SRAM on the east edge.*

## Targets and measured results

STATUS_TABLE

## Status

STATUS_TEXT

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
checks, and shows each project check failing on its bad input. It ends
with a line `N passed, N failed`.

Other targets:

| target              | result                                                      |
|---------------------|-------------------------------------------------------------|
| `make place-engine` | partition through detailed placement (`build/rxe_engine/`)  |
| `make engine-views` | abstract LEF and Liberty per corner of the partition        |
| `make place-top`    | top level through detailed placement (`build/rxe_top/`)     |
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
