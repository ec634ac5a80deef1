# clf: injection-background cluster classifier

`clf` is the logic block of the endcap calorimeter trigger ASIC that marks
injection background. It takes the sector's 16 x 16 crystal map at eight
crystals a cycle, calibrates each crystal from one SRAM bank per lane, finds
local-maximum clusters with a 3 x 3 window, classifies them against a
background table indexed by turns since injection, and sends cluster records
and the frame's clean energy sum to the trigger link. It is built flat in
IHP SG13G2 at 140 MHz with nine 256 x 32 SRAM macros. Revision B, a
dead-crystal mask, follows as an ECO.

![Placed block](runs/clf_placed.png)

The picture is the first placement (runs, first placement): banks 0 to 3
along the north edge, banks 7 to 4 along the south edge, bank 8 on the east
edge, crystal stream pins on the west edge and link pins on the east.

## Status

The block is **not signed off**. No routed layout of the current RTL exists
yet, so `make signoff` has not been run. The open items, with their figures,
are in `signoff/pending`.

## Targets

Figures come from the run named beside them (see `runs/`). Figures that rest
on estimated parasitics say so.

| target | limit | measured | source |
|---|---|---|---|
| core clock, slow corner | 7.142 ns | placed WNS -0.33 ns; +0.04 ns after the trial tree (placement parasitics) | first placement, RTL `b516dbc` |
| AXI clock | 14.284 ns, synchronous with `clk` | in the same runs, no miss | first placement |
| uncertainty, port budgets, modes | as locked | `signoff run --early` passes sdc, constrained and exceptions in func and shift | CI early run |
| full scan, 8 chains | 8 chains | 8 chains of 804 flops, one lockup latch; shift simulation passes | `scripts/scan_shift.sh` on the trial tree |
| clock gating throughout | region and register gates | 25 region gates in RTL, 85 gates after synthesis | trial synthesis |
| outline | about 1.5:1, 50% | 1877.28 x 1232.28 um core (1.52), 50.0% at floorplan, 51.7% placed | `scripts/utilization.tcl` |
| pins by side, layers, macro orientation | as required | passes | `make check-floorplan` |
| static IR drop | 3% per rail (block share 1.5%) | not yet measured | |
| clock insertion delay | 2.7 ns | 3.10 ns (miss) | trial tree, placement parasitics |
| idle power | 15% of full load | 28.8% (miss) | trial tree, placement parasitics |
| latency | 15 cycles | 13 | bench workload run |
| frame interval | 32 cycles | 32 | bench workload run |
| sign-off | SIGNOFF PASS | not run on a routed layout | |
| revision B | all of the above | not started | |

## Tools

The project needs these tools as installed on the build machine:

- `signoff`, the sign-off command. Only its verdict SIGNOFF PASS counts as
  signed off. The project neither wraps nor repeats its checks.
- OpenROAD-flow-scripts with OpenROAD and the `ihp-sg13g2` platform
  (`$FLOW_HOME`), and the IHP SG13G2 kit with its SRAM macros (`$PDK_ROOT`).
- Yosys (with `read_slang`), Verilator, Icarus Verilog, KLayout and Python 3.

## Layout of the repository

| path | contents |
|---|---|
| `rtl/` | the RTL, one module per file, top `clf` |
| `model/` | the reference model used by the bench, and the seed-count search |
| `tb/` | the self-checking testbench, twelve runs |
| `constraints/` | SDC for the `func` and `shift` modes, and the flow's copy |
| `flow/` | the flow's settings and Tcl hooks (floorplan, macros, pins, grid, scan, clock) |
| `scripts/` | the project's own checks and the CI script |
| `tests/cases/` | bad inputs that each own check must fail on |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | table of runs and records of the runs that decided something |

## Use

    make                 # synthesis through the trial clock tree, reports and picture
    make ci-flow         # through global placement, with the flow's checks
    make check-floorplan # floorplan and scan targets on the placed design
    scripts/ci.sh        # the test command that CI runs

Build results go to `build/`, which is not committed.
