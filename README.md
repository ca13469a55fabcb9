# Paulownia-FBC

Paulownia-FBC is a video encoder's reference-frame compressor. It takes
reconstructed 10-bit 4:2:0 frames as 8x8 tiles, transforms each tile with a
two-level integer 5/3 wavelet, codes it bitplane by bitplane over 2x2 quads
of coefficients, and cuts the code at a fixed budget of 16 to 64 bytes per
tile, so that motion search can fetch any tile at a known address. It is one
flat block, `paulownia_fbc`, in ASAP7 at 850 MHz, with three coder lanes, six
1R1W 64x64 register files for the lanes' tile slots and a single-port 256x64
SRAM for the length headers.

![Routed layout](doc/layout.png)

The picture is the routed design of release 1.0 (`make picture` on
`6_final.odb`): the wavelet and assembler in the west third, lanes 0 and 1
along the north edge and lane 2 along the south edge, each lane's two banks
facing each other across a 20 um channel, and the header SRAM at the east
edge.

## Release 1.0

Release 1.0 is commit `0309dfb`. A fresh clone of it, with `build/` linked
to an empty folder, built every stage, the hand-off views and the own
checks, and signed off in one `make signoff` of 3 hours 1 minute on 8 cores, ending
`SIGNOFF PASS paulownia_fbc: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels`.
The clone was made at the parent commit `71bb072` and moved to `0309dfb`,
which changes only `flow/eco.tcl`, while detailed route ran, before the ECO
stage read it. The run is recorded in [runs/closure.rst](runs/closure.rst),
and CI passed on the commit (7 passed, 0 failed, 862 s). `lock` was not
applicable in the clone, which has no copy of the locked limits beside it;
it passes in this checkout. The RTL is frozen
at commit `ee29eb8`, and the outline with it: a die of 178.038 x 111.240 um
and a core of 173.718 x 106.920 um, which the netlist fills to 54.0% with
the macros.

Nothing is open in sign-off: `signoff/pending` does not exist, and every
check passed or had nothing to judge. The ECO stage held every endpoint to
5 ps of hold at FF as it measured before routing again, and the reroute
left the worst at 3.8 ps (see runs/closure.rst).

## Targets and results

Every figure is from the release run of `0309dfb`.

| Target | Specified | Measured | Source |
|---|---|---|---|
| Clock `clk` | 850 MHz (1176 ps) | setup slack +84.1 ps at SS (`func`), sign-off | release run |
| Hold | >= 0 at every corner | +3.8 ps worst at FF in `func` and `shift` (sign-off), after the ECO's 31 hold buffers | release run |
| Scan enable in `shift` | 530 ps budget against 100 MHz | setup +8.24 ns (SS), hold +21.0 ps (FF), clock gates' test enables +202.9 ps hold (FF), worst slew 293.2 ps (SS) in a tree of 302 buffers | `make timing-report`, release run |
| Lane throughput (`lane_tile_cycles`) | at most 96 cycles a tile per lane | 96 (32 x 3 lanes), goal met | sign-off bench and goals |
| Sample rate (`gsample_per_s`) | at least 1.5 Gsample/s | 1.7, goal met | sign-off bench and goals |
| Outline (`die_area_um2`) | at most 19,805 um2 | 19,805 (178.038 x 111.240 um), goal met | sign-off placement and goals |
| Cells | about 50,000 | 49,033 logic cells, 52,956 synthesized, 57,941 placed | sign-off size and placement |
| Core | 1.6:1, 54% with macros | 173.718 x 106.920 um (1.62:1), 54.00% at the floorplan, 57.3% routed | floorplan and sign-off |
| SLVT share | at most 35% | 1.3% | `make vt-share` |
| Scan | 16 chains | 16 chains of 690 to 691 flops, shift simulated on the final netlist (34 checks passed) | `make scan-shift` |
| Insertion delay | 350 ps (`clk`), 420 ps (`ctl_clk`) | 277.7 ps, 258.8 ps at SS (extracted) | `make clock-report` |
| Skew | 80 ps | 52.5 ps (own script, SS), 50.2 ps (sign-off) | `make clock-report`, sign-off |
| Port registers against the mean arrival | 25 ps (DR-11) | 23.1 ps at SS, 22.6 ps at FF | `make clock-report` |
| Static IR drop | 2% per rail | 0.81% (5.69 mV) at 29.36 mW | sign-off ir and power |
| Signals on M1 to M7, power on M8 and M9 | | signals to M7 (133 um on M7), grid to M9; router and deck clean | sign-off routing and drc |
| Bench | every tile equal to the model | 12 of 12 runs, on RTL and both netlists from random starts | sign-off bench and gatesim |
| Coverage | 90% lines and branches | 100% lines, 99.6% branches | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 20 of 20 | sign-off mutants |
| Withdrawn 128x64 shape | absent | absent from the kit copy, every build output, the GDS and every hand-off view | `make check-withdrawn`, `make views` |

## Hand-off

`make views` (part of `make signoff`) writes the hand-off views into
`build/views/`, which is not committed: the GDS, the netlist without
physical-only cells, the abstract LEF with its M9 supply pins, a Liberty
timing model and SPEF for SS, TT and FF, and the SDC of `func` and `shift`.
The Liberty models are estimates, because the SRAMs have typical Liberty
views only. The integration guide, [doc/integration.rst](doc/integration.rst),
gives the pins, clock insertion delays, port budgets, reset sequence, the use
of `ctl_phase`, supply and power, scan, and the kit setup script
(`flow/setup_kit.py`), with the macro power figures used.

## Using the repository

The specification is [doc/specification.rst](doc/specification.rst), the
ports and registers are in [doc/interface.rst](doc/interface.rst), and the
design review's findings and what covers them are in
[doc/design_review.rst](doc/design_review.rst).

| Folder | Contents |
|---|---|
| `rtl/` | Verilog of every unit, one module per file, and the behavioural models of the two SRAMs in `rtl/models/` |
| `tb/` | The self-checking top-level testbench |
| `model/` | The reference model and the generator of the bench's cases |
| `tests/cases/` | The bench's cases, generated by `model/make_cases.py` |
| `tests/fourstate/`, `tests/scan/` | Four-state reset simulation and scan shift simulation |
| `constraints/` | SDC by mode (`func`, `shift`) and the implementation SDC |
| `flow/` | OpenROAD-flow-scripts settings, hook scripts, the kit setup script and the own checks |
| `signoff/` | Sign-off configuration and the locked limits |
| `runs/` | The table of runs and a record of each run that decided something |

You need the tools of this machine image: OpenROAD-flow-scripts in
`/opt/orfs/flow`, Yosys with `read_slang`, OpenROAD, Verilator 5, Icarus
Verilog, Python 3, `pngquant` for the picture, and `signoff`, the sign-off
command. Only `SIGNOFF PASS` from `signoff run signoff/paulownia_fbc.toml`
signs the block off.

| Command | What it does |
|---|---|
| `make ci` | The test command: model tests, case regeneration, sign-off's lock, design, bench, coverage and mutants checks, the four-state simulation, the flow through placement with its checks, sign-off's size, placement and goals checks on the placed layout, and sign-off's early check. It ends with `ci: N passed, M failed`. |
| `make flow` | Kit copy, synthesis, floorplan, placement, the floorplan and scan check, and the withdrawn-shape check |
| `make gds views` | Every stage to the GDS, and the hand-off views in `build/views/` |
| `make signoff` | Every stage to GDS and the views, the project's own checks (router violations, scan shift on the final netlist, four-state simulation, withdrawn shape, clock insertion, skew and port registers, SLVT share, utilization with the lanes' channel density), the timing report, then the whole `signoff run`, whose verdict is the last line |
| `make timing-report` | Setup and hold of the final layout in each mode at each corner, one corner a session, and the scan enable tree in `shift` |
| `make scan-shift` | Shifts a pattern through all 16 chains of the placed netlist |
| `make fourstate` | The four-state reset simulation |
| `make picture` | Writes `doc/layout.png` from the latest database |

Each stage is redone only when the content of its inputs (RTL, constraints,
hook scripts, settings and the kit copy) differs from those it last ran
with. `build/` holds every result and is not committed.
