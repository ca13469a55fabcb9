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

The picture is the routed design of release 1.3 (`make picture` on
its `6_final.odb`): the wavelet and assembler in the west third, lanes 0 and 1
along the north edge and lane 2 along the south edge, each lane's two banks
facing each other across a 20 um channel, and the header SRAM at the east
edge.

## Release 1.3

Release 1.3 is commit `f47c35e`. It refuses a `BUDGET` write that strobes
only bytes 1 to 3 when the new value is out of range, which release 1.2
answered with OKAY, and since that change is in the base layers, both
configurations were laid out again. Each layout was built in one checkout
and signed off by one `make signoff`, which rebuilt nothing and ran every
own check and the whole sign-off (runs/release_1_3.rst):

- `SIGNOFF PASS paulownia_fbc: 30 passed; not applicable: frozen, antenna, rebuilt, levels`,
  with `record` compared against runs/signoff.csv (19 of 19), the lock
  passed and all nine own checks passed
- `SIGNOFF PASS paulownia_fbc_l4: 30 passed; not applicable: frozen, antenna, rebuilt, levels`,
  with `record` 20 of 20 and all nine own checks passed

A fresh clone of `f47c35e`, with `build/` linked to an empty folder and the
locked limits beside it, then built every stage, the views and the own
checks in one `make signoff` of 2 h 23 min on 7 cores (`CPUS=8-14`), partly
beside other runs, and ended `SIGNOFF PASS paulownia_fbc: 30 passed` with
all nine own checks passed and every recorded figure equal (19 of 19). CI
(`.ci/run` with an empty `HOME`, in a fresh clone of `f47c35e` on
`CPUS=0-7`) passed: 10 passed, 0 failed, 882 s.

What changed since release 1.2:

- Every `BUDGET` write is judged and loaded by the value that it forms,
  byte 0 from the register when its strobe is clear. The locked bench's
  `budget_range` run failed on release 1.2 and passes now.
- `make signoff` fails, with a FAIL line after the sign-off verdict, when
  an own check fails or cannot run, the timing report among them, and
  chooses `--release` only when none failed and signoff/pending is empty.
- The four-state simulation builds each configuration's own top. It had
  always built four lanes.
- After the clock tree no register stays more than 40 um from its leaf
  buffer. At four lanes the worst clock slew at TT fell from 80.1 ps to
  38.2 ps, within the 60 ps limit.
- The four-lane flow makes one ECO round, since each round reroutes the
  whole layout.

Open, in `signoff/pending`:

- The workload power is 29.29 mW against release 1.1's 29.10 mW plus the
  spares' 0.0006 mW of leakage, 0.6% over (release 1.2: 1.2% over). The
  56 spare flops are sinks of the `clk` tree, so that a fix that uses one
  changes no clock wire, and their clock pins and the tree's extra buffers
  cost about 0.3 mW (runs/release_1_2.rst). With their clock pins tied,
  the flow's own checks stopped on them as unclocked registers, so the
  release keeps them clocked, and with them on the tree the target cannot
  be met.
- The layout has 919 hold cells against release 1.1's 872 (release 1.2:
  760). The rise is in register-to-register hold, 258 cells against 101,
  all but five of them placed by the post-tree repair, and its cause was
  not found.

With these items open, the release run is `signoff run` and not
`signoff run --release`.

## Four-lane configuration

`paulownia_fbc_l4` is the same RTL with four lanes, eight 64x64 banks and
the header SRAM, at one tile every 24 cycles in frames of two tiles or more
(2.27 Gsample/s). You build it with `make CONFIG=l4` targets and sign it
off with `make signoff CONFIG=l4`. Its results go to the flow variant `l4`
and `build/l4/`, and its sign-off configuration is
`signoff/paulownia_fbc_l4.toml` with the design description
`design_l4.json` (define `FBC_LANES=4`). The outline, die 193.158 x
122.040 um and core 188.838 x 117.720 um, is in the specification's
Four-lane configuration section.

![Routed four-lane layout](doc/layout_l4.png)

It is signed off at release 1.3 (`f47c35e`), as listed above. Its figures
beside the three-lane release's:

| Figure | Three lanes | Four lanes |
|---|---|---|
| Setup at SS, `func` | +118.1 ps | +158.5 ps |
| Hold at FF, `func` and `shift` | +5.0 ps | +5.1 ps |
| Insertion at SS, `clk` and `ctl_clk` | 275.1, 257.0 ps | 287.9, 278.8 ps |
| Skew of `clk` at SS (own script) | 49.7 ps | 53.2 ps |
| Worst port register, SS and FF | +21.0, -14.1 ps | -17.3, +22.3 ps |
| Clock slew at TT | 39.5 ps | 38.2 ps |
| Cells synthesized, placed | 52,632, 53,643 | 63,484, 64,415 |
| Cell area, die area | 8,184.8, 19,805 um2 | 9,758.8, 23,573 um2 |
| Hold cells | 919 | 1,013 |
| IR drop, VDD and VSS | 1.11%, 0.95% | 0.81%, 0.77% |
| Workload power at TT | 29.29 mW | 36.59 mW |
| SLVT share | 1.5% | 1.4% |
| Spare cells | 560, within 27.5 um | 640, within 27.5 um |
| Router and deck | clean | clean |
| Bench | 32 cycles a tile | 24 cycles a tile, equal to the model on RTL and both netlists |

## Release 1.2

Release 1.2 is commit `859a491` (runs/release_1_2.rst). It added the
spare cells and the setup margin kept by hold repair, and was signed off by
one `make signoff` from a fresh clone in 2 hours 10 minutes. It answers
OKAY to a `BUDGET` write that strobes only bytes 1 to 3, so it fails the
locked bench's `budget_range` run and no longer signs off. To build it,
check out `859a491` in a work tree of its own, link its `build/` to an
empty folder, and run `make gds views` there.

## Release 1.1

Release 1.1 is commit `2d39996`, with its runs/signoff.csv renewed in
`1424e5f`; it took the hold repair of release 1.0 back to its causes
(runs/release_1_1.rst). Its clean-checkout run of 2d39996 ended on `record`
alone, and `signoff run --record` on that build passed. It left setup at
+47.1 ps and four port registers at +25.3 ps open. To build it, check out
`1424e5f`, the commit that holds its record, in a work tree of its own,
link its `build/` to an empty folder, and run `make signoff` there, for
example `git worktree add ../paulownia-1.1 1424e5f`.

## Release 1.0

Release 1.0 is commit `0309dfb`, signed off by one `make signoff` from a
fresh clone (3 hours 1 minute, `SIGNOFF PASS`, runs/closure.rst). It stays
buildable: check the commit out in a work tree of its own, link its
`build/` to an empty folder, and run `make signoff` there, for example
`git worktree add ../paulownia-1.0 0309dfb`.

## Targets and results

Every figure is from the three-lane release run of release 1.3
(`e2bcaec`, whose flow and RTL equal `f47c35e`'s), with release 1.1's
(`2d39996`) beside it where release 1.2 was to move it.

| Target | Specified | Measured | Source |
|---|---|---|---|
| Clock `clk` | 850 MHz (1176 ps) | setup slack +118.1 ps at SS (`func`); 1.1: +47.1 | sign-off |
| Setup margin kept by hold repair | +59 ps at SS (5% of the period) | +118.1 ps; the ECO took no hold cell off a setup path | sign-off, ECO log |
| Hold | >= 0 at every corner, 5 ps at FF | +5.0 ps at FF in `func` and `shift`, +9.1 ps at SS; 1.1: +5.0 and +4.2 | sign-off |
| Hold cells | at most 1.1's 872 | 919 (870 after the tree, 28 after global route, 21 in two ECO rounds), missed (open) | flow logs, `make hold-breakdown` |
| Spare cells | about 1% of the placed cells | 560 in 28 clusters, 69.8 um2, 0.0006 mW leakage, every register within 27.5 um of a cluster | `make spare-map`, sign-off power |
| Placed cells, cell area | at most 1.1's plus the spares' | 53,643 (53,381 + 560 = 53,941), 8,184.8 um2 (8,138.2 + 69.8 = 8,208.0) | sign-off placement |
| Workload power | at most 1.1's plus the spares' leakage | 29.29 mW against 29.10 mW, missed (open); leakage 0.102 mW | sign-off power |
| Scan enable in `shift` | 530 ps budget against 100 MHz | setup +8.34 ns (SS), hold +35.3 ps (FF), clock gates' test enables +185.4 ps hold (FF), worst slew 220.6 ps (SS) in a tree of 310 buffers | `make timing-report` |
| Lane throughput (`lane_tile_cycles`) | at most 96 cycles a tile per lane | 96 (32 x 3 lanes) in frames of two tiles or more, goal met | sign-off bench and goals |
| Sample rate (`gsample_per_s`) | at least 1.5 Gsample/s | 1.7 in frames of two tiles or more, goal met; frames of one tile run at about 41 cycles a tile, 1.3 (doc/specification.rst, Data flow) | sign-off bench and goals |
| Outline (`die_area_um2`) | at most 19,805 um2 | 19,805 (178.038 x 111.240 um), goal met | sign-off placement and goals |
| Cells | about 50,000 | 48,712 logic cells, 52,632 synthesized, 53,643 placed | sign-off size and placement |
| Core | 1.6:1, 54% with macros | 173.718 x 106.920 um (1.62:1), 54.00% at the floorplan | floorplan and sign-off |
| SLVT share | at most 35% | 1.5% | `make vt-share` |
| Scan | 16 chains | 16 chains of 690 to 691 flops, stitched again by clock arrival, shift simulated on the final netlist (35 checks passed); the 56 spare flops are on no chain | `make scan-shift` |
| Insertion delay | 350 ps (`clk`), 420 ps (`ctl_clk`) | 275.1 ps, 257.0 ps at SS (extracted) | `make clock-report` |
| Skew | 80 ps | 49.7 ps (own script), 49.7 ps (sign-off), SS | `make clock-report`, sign-off |
| Port registers against the mean arrival | 25 ps (DR-11) | +21.0 ps at SS, -14.1 ps at FF; 1.1: +25.3 ps | `make clock-report` |
| Static IR drop | 2% per rail | VDD 1.11% (7.76 mV) at an output buffer by the east edge, VSS 0.95% (6.62 mV) | sign-off ir and power |
| Routing | signals on M2 to M7 | router and deck clean | sign-off routing and drc |
| Bench | every tile equal to the model | every run on RTL and both netlists from random starts | sign-off bench and gatesim |
| Equivalence | RTL, synthesized and final netlists | every register, with the spares in | sign-off rtl and equiv |
| Coverage | 90% lines and branches | 100% lines, 99.6% branches | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 20 of 20 | sign-off mutants |
| Wall time of `make signoff` | | 2 h 23 min in one clean run of `f47c35e` on 7 cores, partly beside other runs (1.2: 2 h 10 min on 8 cores) | fresh-clone run |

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
| `make ci` | The test command: model tests, case regeneration, sign-off's lock, design, bench, coverage and mutants checks, the four-state simulation of both configurations, the flow through placement with its checks, sign-off's size, placement and goals checks on the placed layout, and sign-off's early check. It ends with `ci: N passed, M failed`. |
| `make flow` | Kit copy, synthesis, floorplan, placement, the floorplan and scan check, and the withdrawn-shape check |
| `make gds views` | Every stage to the GDS, and the hand-off views in `build/views/` |
| `make signoff` | Every stage to GDS and the views, the project's own checks (router violations, scan shift on the final netlist, four-state simulation, withdrawn shape, clock insertion, skew and port registers, SLVT share, utilization with the lanes' channel density, the spare cells, the timing report), then the whole `signoff run`, with `--release` when signoff/pending holds no item and every own check passed. A failed own check adds a FAIL line after the verdict and makes the run fail |
| `make timing-report` | Setup and hold of the final layout in each mode at each corner, one corner a session, and the scan enable tree in `shift` |
| `make scan-shift` | Shifts a pattern through all 16 chains of the placed netlist |
| `make fourstate` | The four-state reset simulation of the configuration's top (`CONFIG=base` or `l4`) |
| `make hold-breakdown` | Sorts the final layout's hold cells by the paths that they repair, with their area, power and the hold slack without them, after `make signoff` |
| `make spare-map` | Writes the spare map of the final layout (to `build/spare_map.rst` unless `SPARE_MAP` names another file, with the cell list beside it as `.csv`) and checks that every spare cell is placed, tied and unloaded, and every register within 30 um of a cluster |
| `make picture` | Writes `doc/layout.png` (`doc/layout_l4.png` with `CONFIG=l4`) from the latest database |

Each stage is redone only when the content of its inputs (RTL, constraints,
hook scripts, settings and the kit copy) differs from those it last ran
with. `build/` holds every result and is not committed.
