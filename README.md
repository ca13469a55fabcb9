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

The picture is the routed design of release 1.1 (`make picture` on
its `6_final.odb`): the wavelet and assembler in the west third, lanes 0 and 1
along the north edge and lane 2 along the south edge, each lane's two banks
facing each other across a 20 um channel, and the header SRAM at the east
edge.

## Release 1.1

Release 1.1 is commit `2d39996`. It takes the hold repair of release 1.0
back to its causes, with the RTL, outline, pins, modes and targets of 1.0
and the testbench as locked. A fresh clone of it, with `build/` linked to
an empty folder, built every stage, the hand-off views and the own checks
in one `make signoff` of 2 hours 21 minutes on 8 cores. It ended
`SIGNOFF FAIL paulownia_fbc (not signed off): 29 passed; failed: record`,
with the lock compared. Every other sign-off check passed, and of the own
checks all but `clocks` (below). `record` failed
because the release moved two of the figures that runs/signoff.csv held
from 1.0, as it set out to: cell area from 8,447 to 8,138 um2 and setup
slack from +84.1 to +47.1 ps. `signoff run --record` on the same build then
renewed runs/signoff.csv (commit 1424e5f), and ended `SIGNOFF PASS paulownia_fbc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record`. A clean
run of the commit with the renewed file was not made. CI passed on the
release's flow (7 passed, 0 failed, 843 s, on 8622d20) and on the release
documents (7 passed, 0 failed, 712 s, on 322bacd).

What changed since release 1.0 (runs/release_1_1.rst):

- The scan chains are stitched again once the clock tree is built, leaf
  clock net by leaf clock net from the latest arrival, so that a shift
  path rarely ends on a flop clocked later than the one that launches it.
  Each chain keeps its flops, its ports and its length.
- Hold repair may use the delay cells `HB1xp67` and `HB4xp67`, keeps a
  floor of 59 ps of setup slack at SS in its own view of the timing, and
  works to margins measured on release 1.0 (runs/hold_margin.rst).
- The post-tree and post-route repairs read the constraints after the
  parasitics, as sign-off does.
- The ECO measures the routed layout again after each route and repairs in
  up to three rounds until every endpoint has 5 ps of hold at FF in `func`
  and `shift`. It routes only the nets that it touched, with the clock
  trunks' rule lifted while the router runs (runs/route_readback.rst).

Open, each in `signoff/pending`:

- Setup slack at SS is +47.1 ps, under the +59 ps (5% of the period) that
  this release was to keep. The post-tree repair put an `HB4xp67`
  (76 ps at SS) on `m_pay_tready`'s path ahead of a fanout of 20, for hold
  on another branch. The setup floor held in the post-tree estimate, which
  read that path about 20 ps better than the extraction. Since the
  release, the ECO takes such a cell off and repairs hold at the endpoints
  instead (92c5d1e). On the release's routed layout sign-off then read
  +123.4 ps, with every other check as before; no clean-checkout run of it
  was made.
- Four of the packer's `m_pay_tdata` and `m_pay_tuser` output registers
  are +25.1 to +25.3 ps from the clock's mean arrival at SS, over the 25 ps
  of DR-11 (`make clock-report`). Sign-off's clocks check passed, and it
  reports a port skew of 26.8 ps (27.1 ps at 1.0).

## Release 1.0

Release 1.0 is commit `0309dfb`, signed off by one `make signoff` from a
fresh clone (3 hours 1 minute, `SIGNOFF PASS`, runs/closure.rst). It stays
buildable: check the commit out in a work tree of its own, link its
`build/` to an empty folder, and run `make signoff` there, for example
`git worktree add ../paulownia-1.0 0309dfb`.

## Targets and results

Every figure is from the release run of `2d39996`, with release 1.0's
(`0309dfb`) beside it where this release was to move it.

| Target | Specified | Measured | Source |
|---|---|---|---|
| Clock `clk` | 850 MHz (1176 ps) | setup slack +47.1 ps at SS (`func`), sign-off; 1.0: +84.1 | release run |
| Setup margin kept by hold repair | +59 ps at SS (5% of the period) | +47.1 ps, missed (open) | release run |
| Hold | >= 0 at every corner, 5 ps at FF | +5.0 ps at FF in `func` and `shift`, +4.2 ps at SS (sign-off); 1.0: +3.8 ps at FF | release run |
| Hold cells | at most 1,336, a quarter of 1.0's | 872 (1.0: 5,445), 0.043 mW of the workload power (1.0: 0.353 mW) | `make hold-breakdown` |
| Placed cells, cell area, power | below 1.0's | 53,381 cells (57,941), 8,138.2 um2 (8,445.6), 29.10 mW (29.36), leakage 0.101 mW (0.106) | sign-off placement and power |
| Scan enable in `shift` | 530 ps budget against 100 MHz | setup +8.19 ns (SS), hold +36.7 ps (FF), clock gates' test enables +224.1 ps hold (FF), worst slew 243.0 ps (SS) in a tree of 302 buffers | `make timing-report` |
| Lane throughput (`lane_tile_cycles`) | at most 96 cycles a tile per lane | 96 (32 x 3 lanes), goal met | sign-off bench and goals |
| Sample rate (`gsample_per_s`) | at least 1.5 Gsample/s | 1.7, goal met | sign-off bench and goals |
| Outline (`die_area_um2`) | at most 19,805 um2 | 19,805 (178.038 x 111.240 um), goal met | sign-off placement and goals |
| Cells | about 50,000 | 49,033 logic cells, 52,956 synthesized, 53,381 placed | sign-off size and placement |
| Core | 1.6:1, 54% with macros | 173.718 x 106.920 um (1.62:1), 54.00% at the floorplan | floorplan and sign-off |
| SLVT share | at most 35% | 1.4% | `make vt-share` |
| Scan | 16 chains | 16 chains of 690 to 691 flops, stitched again by clock arrival, shift simulated on the final netlist (34 checks passed) | `make scan-shift` |
| Insertion delay | 350 ps (`clk`), 420 ps (`ctl_clk`) | 277.5 ps, 259.7 ps at SS (extracted) | `make clock-report` |
| Skew | 80 ps | 52.1 ps (own script and sign-off, SS) | `make clock-report`, sign-off |
| Port registers against the mean arrival | 25 ps (DR-11) | +25.3 ps at SS on four packer output registers, missed (open); 1.0: 23.1 ps | `make clock-report` |
| Static IR drop | 2% per rail | 0.99% (6.91 mV) at 29.10 mW | sign-off ir and power |
| Routing | signals on M2 to M7 | router and deck clean | sign-off routing and drc |
| Bench | every tile equal to the model | every run on RTL and both netlists from random starts | sign-off bench and gatesim |
| Equivalence | RTL, synthesized and final netlists | every register | sign-off rtl and equiv |
| Coverage | 90% lines and branches | 100% lines, 99.6% branches | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 20 of 20 | sign-off mutants |
| Wall time of `make signoff` | | 2 h 21 min on 8 cores (1.0: 3 h 1 min) | release run |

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
| `make hold-breakdown` | Sorts the final layout's hold cells by the paths that they repair, with their area, power and the hold slack without them, after `make signoff` |
| `make picture` | Writes `doc/layout.png` from the latest database |

Each stage is redone only when the content of its inputs (RTL, constraints,
hook scripts, settings and the kit copy) differs from those it last ran
with. `build/` holds every result and is not committed.
