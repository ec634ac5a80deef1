# clf: injection-background cluster classifier

`clf` is the logic block of the endcap calorimeter trigger ASIC that marks
injection background. It takes the sector's 16 x 16 crystal map at eight
crystals a cycle, calibrates each crystal from one SRAM bank per lane, finds
local-maximum clusters with a 3 x 3 window, classifies them against a
background table indexed by turns since injection, and sends cluster records
and the frame's clean energy sum to the trigger link. It is built flat in
IHP SG13G2 at 140 MHz with nine 256 x 32 SRAM macros, and again at 150 MHz
as a speed grade (`clf150`) on the same outline, pins and RTL. Revision B, a
dead-crystal mask, follows as an ECO in both grades.

![Routed block](runs/clf_routed_1_2.png)

The picture is the routed layout of revision A at 140 MHz in the Release
1.2 run: banks 0 to 3 along the north edge, banks 7 to 4 along the south
edge, bank 8 on the east edge, crystal stream pins on the west edge, link
pins on the east, and the TopMetal1 supply straps across the die.

## Status

Release 1.2 is signed off. Its release run, `make signoff` from a clean
clone of commit `a5d1911` with an empty build folder, built all four levels
(`clf`, `clf_revb`, `clf150`, `clf150_revb`) and gave SIGNOFF PASS for each.
Every own check of the four passed, the views of all four were written, and
the grade's abstracts match the 140 MHz ones (`make check-dropin`). The
figures equal the sign-off record, which came from an earlier build of the
same flow (runs, Release 1.2). Release 1.1 (commit `bbb491c`) stays
buildable from its commit. `signoff/pending` has no open row.

## Release 1.2

The figures below come from the Release 1.2 run (runs, Release 1.2). The
RTL is that of the freeze. Both grades read the same constraint files,
with the period as their one difference, and the same flow scripts, with the
grade's settings in `flow/clf150.mk`.

| figure | 140 MHz, A | 150 MHz, A | 140 MHz, B | 150 MHz, B |
|---|---|---|---|---|
| setup, slow corner | +0.139 ns | +0.080 ns | +0.137 ns | +0.082 ns |
| hold inside the block, fast corner | +0.031 ns | +0.040 ns | +0.037 ns | +0.040 ns |
| hold at the bank inputs, fast and slow corner | +0.098, +0.329 ns | +0.068, +0.248 ns | +0.099, +0.331 ns | +0.068, +0.247 ns |
| clock-pin slew, typical corner | 107.1 ps | 120.1 ps | 107.1 ps | 120.1 ps |
| clock insertion, slow corner | 2.384 ns | 2.441 ns | 2.385 ns | 2.441 ns |
| spread between registers, slow corner | 0.555 ns | 0.539 ns | 0.555 ns | 0.539 ns |
| idle over full-load cell power | 13.35% | 13.53% | 13.39% | 13.57% |
| full-load power | 34.1 mW | 36.5 mW | 34.0 mW | 36.4 mW |
| placed standard cells | 53,236 | 53,170 | 53,275 | 53,208 |
| cells added or moved by the ECO | | | 39 and 0 | 37 and 0 |

The grade closes with these changes:

- setup repair without the buffering move, which strung 45 `sg13g2_buf_1`
  cells in series on one gate enable at 150 MHz (runs, First build of the
  150 MHz grade);
- the flow times `scan_en` and `test_mode` at the 40 ns shift period, so that
  its repair never chases them (design review DR-23), in both grades;
- the slew repair after detailed routing uses only strong buffers and lifts
  the fanout bound, in both grades, after the 140 MHz rebuild failed with the
  earlier repair (runs, Release 1.2);
- `make views` checks that the three timing models are in corner order on
  every delay arc (`scripts/view_corners.py`), so that no view carries
  another corner's delays.

No clock leaf is skewed on purpose, no gate copy was added and the RTL is
unchanged (DR-21, DR-22). These stay open or weak:

- Setup at 150 MHz is +0.080 ns, and global routing reads the frame sum's
  adder paths 0.18 ns short, so detailed routing of the grade starts from
  -0.2 ns at global routing rather than -0.1 ns.
- At 140 MHz the rebuilt layouts narrow the alignment window of the two
  clock pins: `aclk` may arrive at most 78 ps after `clk`, against 146 ps in
  Release 1.1 (integration notes, Clocks).
- OpenROAD's antenna check at a chip top reads the abstract's gate and
  diffusion areas but not its partial metal areas. In a small chip top, a
  Metal2 wire into `scan_en` passed it at 158.6 and broke the kit's rule at
  243.2 in the merged GDS, so the chip must run the kit's antenna deck
  (runs, Chip-level antenna trial of the block abstract; integration notes,
  Views). The abstract gives each gate area on the pin's own layer and the
  whole net's metal on each layer, where the layer on which the gate is
  joined would be more exact. An antenna diode beside each block input would
  free the chip from the block's metal, but it changes the layout of all
  four levels, and it was not made in this release.
- The items still open from Release 1.1, below.

## Release 1.1

The figures of this section come from the Release 1.1 run, the clean clone
of commit `fa75840` (repeated with the same figures from a clean clone of
`df55a21`), as do those of `doc/` that name no other run. The
release rebuilds both revisions with the kit's standard-cell Liberty
(revision 0.1.4) in the flow, the views and sign-off, with the RTL of
`0df7287` and the same locked limits (runs, Release 1.1).

| figure | Release 1.0, A | Release 1.1, A | Release 1.1, B |
|---|---|---|---|
| setup, slow corner | +0.160 ns (+0.051 ns with 0.1.4) | +0.173 ns | +0.174 ns |
| hold inside the block, fast corner | +0.023 ns (-0.000 ns with 0.1.4) | +0.026 ns | +0.028 ns |
| hold at the bank inputs, fast corner | +0.037 ns | +0.105 ns | +0.105 ns |
| clock-pin slew, typical corner | 144.5 ps | 115.7 ps | 115.7 ps |
| clock insertion, slow corner | 2.470 ns | 2.483 ns | 2.481 ns |
| spread between registers, slow corner | 0.74 ns | 0.590 ns | 0.588 ns |
| idle over full-load cell power | 13.57% | 13.63% | 13.66% |
| placed standard cells | 52,035 | 53,184 | 53,222 |
| cells added or moved by the ECO | 39 and 0 (B) | | 38 and 0 |

The release closes these items:

- every step reads the kit's Liberty, and a cross-check times the final
  layout with the platform's older copy (`make liberty-cross-check`);
- a slew and hold repair on the extracted wires after detailed routing,
  which brings hold to at least +20 ps at the fast corner inside the block
  and at the bank inputs;
- fine gate copies of at most four registers, which bring the clock-pin
  slew under 135 ps;
- delay cells below the gates at early branch buffers and leaves, which
  bring the spread between registers from 0.760 to 0.590 ns, and the
  removal of the buffer chains that setup repair strings, which gives
  65 ps of setup (runs, Clock spread);
- a check of every bank enable against the specification's rule
  (`make check-banks`), which catches the power-only mutant survivors, and
  bench tests for three survivors of seed 5;
- revision B's mask logic drawn at seeds 2 to 8, with every mask mutant
  caught or proved equivalent;
- the integration notes' alignment window for the two clock pins measured
  again with the kit's files (`aclk` at most 146 ps late and 170 ps early,
  where Release 1.0 gave 74 and 164 ps).

These stay open or weak:

- Hold is +0.026 ns inside the block at the fast corner, 6 ps above the
  release's target. It is set by the routed repair's 40 ps margin, of which
  sign-off reads 13 ps less than the flow; the narrower spread did not
  raise it.
- The spread between registers is 0.590 ns at the slow corner. Its late
  end is under the large regions, where the clock passes the kit's only
  gate cell twice; smaller regions would cost more idle power than the
  specification allows. The balance runs on placement parasitics, and
  routing spreads the tree stage's 0.380 ns out again.
- The technology LEF, cell LEF and cell GDS stay the platform's. The block's
  DEF names the platform's via rule and can be read only with the platform's
  technology LEF (runs, Standard-cell views of the platform and the kit).
- Three mutants survive at the default draw beyond those that the bank
  check catches (runs, Surviving mutants).
- At N = 4 the seed queue's drop rules and the frame-end term of its bypass
  are never used, which a proof on the RTL now shows for every input stream
  (runs, Seed queue proof, `make formal`). They serve smaller N, and no
  test can reach them at this size. The proof's harnesses join the units
  as `clf` does, which was checked by reading only, and it covers neither
  scan shift nor the netlists.
- Scan shift needs `aclk` equal to `clk`, so the chip must bypass its
  divider in shift.
- The ECO's fallback for a full clock leaf was never exercised.
- The abstract's antenna data has been tried in a small chip top since
  (Release 1.2, below).

## Release 1.0

Release 1.0, a clean clone of commit `d1c481e`, gave SIGNOFF PASS for both
revisions with the platform's copy of the standard-cell Liberty (revision
0.1.3), with hand-off views and every own check passing (runs, Release
1.0). It stays buildable from that commit. With the kit's revision 0.1.4 on
its layout, hold read -0.1 ps (revision B -0.4 ps) at the fast corner
(runs, Timing with the kit's Liberty), which Release 1.1 fixes.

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
uncertainty. The Release 1.1 figures of the 140 MHz grade are compared with
the Release 1.2 run in runs, Release 1.2.

### Revision A

| target | limit | measured | source |
|---|---|---|---|
| core clock, setup, slow corner | 7.142 ns, slack >= 0 | +0.139 ns | Release 1.2 run |
| hold, every corner | slack >= 0, at least +20 ps at the fast corner | +0.031 ns fast, +0.135 ns slow; bank inputs +0.098 ns fast, +0.329 ns slow | Release 1.2 run, `make timing-report` for the banks |
| AXI clock | 14.284 ns, synchronous with `clk` | met in every mode and corner | Release 1.2 run |
| uncertainty, port budgets, derates, modes | as locked | sdc, constrained, exceptions and clocks pass in `func` and `shift`; port skew 0.194 ns | Release 1.2 run |
| full scan, 8 chains | 8 chains | 8 chains of 831 or 832 flops, one lockup latch; shift simulation passes | Release 1.2 run, `scripts/scan_shift.sh` |
| clock gating throughout | region and register gates | 26 region gates in RTL and 80 fine gates from synthesis, both cloned in the tree | Release 1.1 run |
| outline | about 1.5:1, 50% | 1.52, 49.7% at the floorplan, 53.8% placed, 58.2% routed | Release 1.2 run |
| pins by side, layers, macro orientation | as required | passes | `make check-floorplan` |
| static IR drop | 3% per rail, block share 1.5% | 0.065% (0.77 mV) with feeds at the chip's strap crossings | Release 1.2 run |
| DRC, LVS | clean | clean (SRAMs as the kit's black boxes) | Release 1.2 run |
| clock insertion delay | 2.7 ns | 2.384 ns slow; clock-pin slew 107.1 ps against 135 ps (limit 150 ps) at the typical corner; 0.555 ns between registers | Release 1.2 run, `scripts/clock_insertion.sh` |
| idle power | 15% of full load | 13.35% (4.36 mW over 32.64 mW) | Release 1.2 run, `scripts/idle_power.sh` |
| full-load power | | 34.1 mW over the workload stream | Release 1.2 run |
| latency | 15 cycles | 13 | Release 1.2 run, bench workload |
| frame interval | 32 cycles | 32 | Release 1.2 run, bench workload |
| sign-off | SIGNOFF PASS | SIGNOFF PASS from a clean clone of `a5d1911` | Release 1.2 run |

### Revision B

| target | limit | measured | source |
|---|---|---|---|
| setup, slow corner | slack >= 0 | +0.137 ns | Release 1.2 run |
| hold, every corner | slack >= 0, at least +20 ps at the fast corner | +0.037 ns fast, +0.135 ns slow; bank inputs +0.099 ns fast, +0.331 ns slow | Release 1.2 run, `make timing-report VARIANT=revb` for the banks |
| frozen clock tree, macros, pins | unchanged | frozen check passes, 8 new clock sinks allowed | Release 1.2 run |
| cells added or moved | 400 | 39 added, 0 moved, 92 nets routed again | Release 1.2 run, `eco_cells` |
| new flops on existing leaves and chains | as required | 8 flops on the window flags' leaves, chains of 831 to 835 | Release 1.2 run, ECO log, `scripts/scan_shift.sh` |
| equivalence with the revision B RTL | | passes | Release 1.2 run |
| clock insertion delay | 2.7 ns | 2.385 ns slow | Release 1.2 run, `scripts/clock_insertion.sh` |
| idle power | 15% of full load | 13.39% (4.36 mW over 32.55 mW) | Release 1.2 run, `scripts/idle_power.sh` |
| full-load power | | 34.0 mW | Release 1.2 run |
| DRC, LVS, static IR drop | clean, clean, 1.5% | clean, clean, 0.064% | Release 1.2 run |
| latency, frame interval | 15, 32 cycles | 13, 32 | Release 1.2 run, bench workload |
| sign-off | SIGNOFF PASS | as revision A | Release 1.2 run |

### 150 MHz grade, revision A (`clf150`)

| target | limit | measured | source |
|---|---|---|---|
| core clock, setup, slow corner | 6.666 ns, slack >= 0 | +0.080 ns | Release 1.2 run |
| hold, every corner | slack >= 0, at least +20 ps at the fast corner | +0.040 ns fast, +0.147 ns slow; bank inputs +0.068 ns fast, +0.248 ns slow | Release 1.2 run, `make timing-report GRADE=150` for the banks |
| AXI clock | 13.332 ns, synchronous with `clk` | met in every mode and corner | Release 1.2 run |
| uncertainty, port budgets, derates, modes | as at 140 MHz | sdc, constrained, exceptions and clocks pass in `func` and `shift`; port skew 0.200 ns | Release 1.2 run |
| full scan, 8 chains | 8 chains | 6,650 flops on 8 chains; shift simulation passes | Release 1.2 run, `scripts/scan_shift.sh` |
| outline, pins, layers, supply straps | equal to `clf` | abstract equal to `clf`'s in size, pins, layers and shapes | `make check-dropin` |
| static IR drop | block share 1.5% | 0.052% | Release 1.2 run |
| DRC, LVS | clean | clean | Release 1.2 run |
| clock insertion delay | 2.7 ns | 2.441 ns slow; clock-pin slew 120.1 ps against 135 ps (limit 150 ps) at the typical corner; 0.539 ns between registers | Release 1.2 run, `scripts/clock_insertion.sh` |
| idle power | 15% of full load | 13.53% (4.72 mW over 34.90 mW) | Release 1.2 run, `scripts/idle_power.sh` |
| latency, frame interval | 15, 32 cycles | 13, 32 | Release 1.2 run, bench workload at 6.666 ns |
| sign-off | SIGNOFF PASS | SIGNOFF PASS from a clean clone of `a5d1911` | Release 1.2 run |

### 150 MHz grade, revision B (`clf150_revb`)

| target | limit | measured | source |
|---|---|---|---|
| setup, slow corner | slack >= 0 | +0.082 ns | Release 1.2 run |
| hold, every corner | slack >= 0, at least +20 ps at the fast corner | +0.040 ns fast, +0.147 ns slow; bank inputs +0.068 ns fast, +0.247 ns slow | Release 1.2 run, `make timing-report GRADE=150 VARIANT=revb` for the banks |
| frozen clock tree, macros, pins | unchanged | frozen check passes, 8 new clock sinks allowed | Release 1.2 run |
| cells added or moved | 400 | 37 added, 0 moved, 100 nets routed again | Release 1.2 run, `eco_cells` |
| clock insertion delay | 2.7 ns | 2.441 ns slow; clock-pin slew 120.1 ps | Release 1.2 run |
| idle power | 15% of full load | 13.57% (4.72 mW over 34.81 mW) | Release 1.2 run, `scripts/idle_power.sh` |
| DRC, LVS, static IR drop | clean, clean, 1.5% | clean, clean, 0.052% | Release 1.2 run |
| sign-off | SIGNOFF PASS | SIGNOFF PASS from a clean clone of `a5d1911` | Release 1.2 run |

## Tools

The project needs these tools as installed on the build machine:

- `signoff`, the sign-off command. Only its verdict SIGNOFF PASS counts as
  signed off. The project neither wraps nor repeats its checks.
- OpenROAD-flow-scripts with OpenROAD and the `ihp-sg13g2` platform
  (`$FLOW_HOME`), and the IHP SG13G2 kit with its SRAM macros (`$PDK_ROOT`).
- Yosys (with `read_slang`), Verilator, Icarus Verilog, KLayout, Python 3 and GNU patch.
- SymbiYosys with yosys-abc and Yices, for `make formal` only.

## Layout of the repository

| path | contents |
|---|---|
| `rtl/` | the RTL, one module per file, top `clf` |
| `model/` | the reference model used by the bench, and the seed-count search |
| `tb/` | the self-checking testbench (twelve runs), and the bank enable check built around it |
| `eco/` | revision B's changes to the RTL and the bench, as patches |
| `designs/` | the design descriptions of revision B and of the 150 MHz grade's two levels |
| `constraints/` | SDC for the `func` and `shift` modes, the flow's copy, and the 150 MHz grade's period |
| `flow/` | the flow's settings and Tcl hooks (floorplan, macros, pins, grid, scan, clock, revision B's ECO), and the 150 MHz grade's settings |
| `scripts/` | the project's own checks and the CI script |
| `tests/cases/` | bad inputs that each own check must fail on |
| `formal/` | proofs on the RTL of the seed queue at N = 4 |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | table of runs and records of the runs that decided something |

## Use

    make                 # both revisions to GDS, the views, reports and picture
    make GRADE=150       # the same for the 150 MHz grade
    make signoff         # all four levels, both grades side by side (8 and 7 threads), each revision
                         # with signoff run, the own checks and the hand-off views, then check-dropin
    make signoff-grade GRADE=150 NUM_CORES=7 # one grade's two levels
    make revb            # revision B: the ECO on revision A's routed database
    make ci-flow         # through global placement, with the flow's checks
    make check-floorplan # floorplan and scan targets on the placed design
    make check-banks     # bank enables of the RTL over every bench run
    make check-cases     # each own check on its bad input
    make check-dropin    # the 150 MHz grade's abstracts against the 140 MHz grade's, after both sign-off runs
    make endpoint-classes GRADE=150 # failing setup endpoints by class, with sign-off's constraints
    make liberty-cross-check # the final layout timed with the platform's older Liberty, after sign-off
    make formal          # the seed queue's proofs on the RTL (SymbiYosys)
    make antenna-trial   # the abstract in a small chip top: OpenROAD's antenna check and the kit's deck
    scripts/ci.sh        # the test command that CI runs

Build results go to `build/`, which is not committed. `make signoff` writes
the hand-off views of revision A to `build/views` and of revision B to
`build/views/revb`, and those of the 150 MHz grade to `build/views_clf150`
and `build/views_clf150/revb` (integration notes, Views).
