# clf: injection-background cluster classifier

`clf` is the logic block of the endcap calorimeter trigger ASIC that marks
injection background. It takes the sector's 16 x 16 crystal map at eight
crystals a cycle, calibrates each crystal from one SRAM bank per lane, finds
local-maximum clusters with a 3 x 3 window, classifies them against a
background table indexed by turns since injection, and sends cluster records
and the frame's clean energy sum to the trigger link. It is built flat in
IHP SG13G2 at 140 MHz with nine 256 x 32 SRAM macros. Revision B, a
dead-crystal mask, follows as an ECO.

![Routed block](runs/clf_routed.png)

The picture is the routed layout of revision A, the same in the second full
pass and the Release 1.0 run: banks 0 to 3 along the north edge, banks 7 to 4
along the south edge, bank 8 on the east edge, crystal stream pins on the
west edge, link pins on the east, and the TopMetal1 supply straps across the
die.

## Status

Release 1.0: both revisions are **signed off**. A fresh clone of commit
`d1c481e` ran `make signoff` with 8 threads in 140 minutes. It rebuilt
revision A (RTL of `0df7287`) and revision B (an ECO of 39 cells on revision
A's routed database) to GDS, and each got SIGNOFF PASS against the locked
limits, with all six of the project's own checks passing and its hand-off
views written. Runs with `--release` passed too (runs, Release 1.0).
`signoff/pending` has no open row.

## Release 1.0

The figures of this README and of `doc/` come from the Release 1.0 run of
commit `d1c481e`. The release closes these items:

- both revisions signed off with the locked outline goal and the block's
  1.5% share of the static drop;
- hand-off views of both revisions: GDS, netlist, abstract with antenna data
  on every signal pin, Liberty per corner, sign-off's SPEF, SDC for `func`
  and `shift`, sign-off's timing reports, the `clk` to `aclk` alignment
  reports, and full-load and idle power;
- the integration notes' alignment window for the two clock pins (`aclk` at
  most 74 ps late and 164 ps early);
- each revision's own checks in a folder of its own.

These stay open or weak:

- Hold margins are thin: +0.023 ns inside the block and +0.037 ns at the
  bank inputs, at the fast corner.
- The worst clock-pin slew is 144.5 ps against sign-off's 150 ps.
- The block is closed and signed off with the platform's copy of the kit's
  Liberty (revision 0.1.3). The kit's revision 0.1.4 gives pin capacitance as
  a range, and with it the worst hold slack reads -0.1 ps (revision B
  -0.4 ps) at the fast corner and the worst setup slack +51 ps at the slow
  corner (runs, Timing with the kit's Liberty).
- Five mutants survive at the default draw (runs, mutant survivors), and no
  mutant was drawn in revision B's mask logic.
- At N = 4 no stream reaches the seed queue's frame-end bypass or its drop
  rules. A bounded check found none, and an unbounded proof did not finish.
- Scan shift needs `aclk` equal to `clk`, so the chip must bypass its
  divider in shift.
- The ECO's fallback for a full clock leaf was never exercised.
- The abstract's antenna data has not been tried in a chip-level antenna
  check.

## RTL freeze

The RTL of revision A is frozen at commit `0df7287`. Later changes to `rtl/`
need a reason from a report, a review or a failing test. Revision B changes
the RTL only through the patch in `eco/`, applied to a copy.

| figure at freeze | value |
|---|---|
| standard cells after scan insertion | 704,690 um2 (floorplan database) |
| macros, nine banks | 445,396 um2 |
| core | 1877.28 x 1232.28 um, 2,313,335 um2, ratio 1.52 |
| die | 1886.88 x 1247.40 um, 2,353,694 um2, ratio 1.51 |
| utilization at the floorplan | 49.7% |

The die area is held by a goal in the locked limits of each revision
(`signoff/clf.limits.toml` and `signoff/clf_revb.limits.toml`), which also
hold the block's 1.5% share of the static IR drop.

## Targets

Figures come from the run named beside them (see `runs/`). Timing is from
sign-off with extracted parasitics, 5% derates and the specification's
uncertainty.

### Revision A

| target | limit | measured | source |
|---|---|---|---|
| core clock, setup, slow corner | 7.142 ns, slack >= 0 | +0.160 ns (registers to registers +0.491 ns) | Release 1.0 run |
| hold, every corner | slack >= 0 | +0.023 ns fast, +0.046 ns slow; bank inputs +0.037 ns fast, +0.131 ns slow | Release 1.0 run |
| AXI clock | 14.284 ns, synchronous with `clk` | met in every mode and corner | Release 1.0 run |
| uncertainty, port budgets, derates, modes | as locked | sdc, constrained, exceptions and clocks pass in `func` and `shift`; port skew 0.349 ns | Release 1.0 run |
| full scan, 8 chains | 8 chains | 8 chains of 831 or 832 flops, one lockup latch; shift simulation passes | Release 1.0 run, `scripts/scan_shift.sh` |
| clock gating throughout | region and register gates | 26 region gates in RTL and 80 fine gates from synthesis, both cloned in the tree | Release 1.0 run |
| outline | about 1.5:1, 50% | 1.52, 49.7% at the floorplan, 53.7% placed, 57.4% routed | Release 1.0 run |
| pins by side, layers, macro orientation | as required | passes | `make check-floorplan` |
| static IR drop | 3% per rail, block share 1.5% | 0.059% (0.70 mV) with feeds at the chip's strap crossings | Release 1.0 run |
| DRC, LVS | clean | clean (SRAMs as the kit's black boxes) | Release 1.0 run |
| clock insertion delay | 2.7 ns | 2.470 ns slow; clock-pin slew 144.5 ps against 150 ps at the typical corner | Release 1.0 run, `scripts/clock_insertion.sh` |
| idle power | 15% of full load | 13.57% (4.22 mW over 31.10 mW) | Release 1.0 run, `scripts/idle_power.sh` |
| full-load power | | 32.1 mW over the workload stream | Release 1.0 run |
| latency | 15 cycles | 13 | Release 1.0 run, bench workload |
| frame interval | 32 cycles | 32 | Release 1.0 run, bench workload |
| sign-off | SIGNOFF PASS | SIGNOFF PASS | Release 1.0 run |

### Revision B

| target | limit | measured | source |
|---|---|---|---|
| setup, slow corner | slack >= 0 | +0.163 ns | Release 1.0 run |
| hold, every corner | slack >= 0 | +0.023 ns fast | Release 1.0 run |
| frozen clock tree, macros, pins | unchanged | frozen check passes, 8 new clock sinks allowed | Release 1.0 run |
| cells added or moved | 400 | 39 added, 0 moved, 96 nets routed again | Release 1.0 run, `eco_cells` |
| new flops on existing leaves and chains | as required | 8 flops on the window flags' leaves, chains of 831 to 834 | Release 1.0 run, ECO log, `scripts/scan_shift.sh` |
| equivalence with the revision B RTL | | passes | Release 1.0 run |
| clock insertion delay | 2.7 ns | 2.468 ns slow | Release 1.0 run, `scripts/clock_insertion.sh` |
| idle power | 15% of full load | 13.61% (4.22 mW over 31.01 mW) | Release 1.0 run, `scripts/idle_power.sh` |
| full-load power | | 32.0 mW | Release 1.0 run |
| DRC, LVS, static IR drop | clean, clean, 1.5% | clean, clean, 0.059% | Release 1.0 run |
| latency, frame interval | 15, 32 cycles | 13, 32 | Release 1.0 run, bench workload |
| sign-off | SIGNOFF PASS | SIGNOFF PASS | Release 1.0 run |

## Tools

The project needs these tools as installed on the build machine:

- `signoff`, the sign-off command. Only its verdict SIGNOFF PASS counts as
  signed off. The project neither wraps nor repeats its checks.
- OpenROAD-flow-scripts with OpenROAD and the `ihp-sg13g2` platform
  (`$FLOW_HOME`), and the IHP SG13G2 kit with its SRAM macros (`$PDK_ROOT`).
- Yosys (with `read_slang`), Verilator, Icarus Verilog, KLayout, Python 3 and GNU patch.

## Layout of the repository

| path | contents |
|---|---|
| `rtl/` | the RTL, one module per file, top `clf` |
| `model/` | the reference model used by the bench, and the seed-count search |
| `tb/` | the self-checking testbench (twelve runs), and the bank enable check built around it |
| `eco/` | revision B's changes to the RTL and the bench, as patches |
| `designs/` | the design description of revision B |
| `constraints/` | SDC for the `func` and `shift` modes, and the flow's copy |
| `flow/` | the flow's settings and Tcl hooks (floorplan, macros, pins, grid, scan, clock, revision B's ECO) |
| `scripts/` | the project's own checks and the CI script |
| `tests/cases/` | bad inputs that each own check must fail on |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | table of runs and records of the runs that decided something |

## Use

    make                 # both revisions to GDS, the views, reports and picture
    make signoff         # both revisions, then signoff run, the own checks and the hand-off views of each
    make revb            # revision B: the ECO on revision A's routed database
    make ci-flow         # through global placement, with the flow's checks
    make check-floorplan # floorplan and scan targets on the placed design
    make check-banks     # bank enables of the RTL over every bench run
    make check-cases     # each own check on its bad input
    make liberty-cross-check # the final layout timed with the platform's older Liberty, after sign-off
    scripts/ci.sh        # the test command that CI runs

Build results go to `build/`, which is not committed. `make signoff` writes
the hand-off views of revision A to `build/views` and of revision B to
`build/views/revb` (integration notes, Views).
